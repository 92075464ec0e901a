// Result classifier

module cda_top_classifier (
  input  logic signed [15:0] intercept,
  input  logic signed [15:0] slope,
  input  logic        [4:0]  count,
  input  logic signed [15:0] slope_fast,
  input  logic signed [15:0] slope_slow,
  input  logic signed [15:0] amp_min,
  input  logic        [4:0]  min_count,
  output logic        [1:0]  class_code
);

  // Count and MIN_COUNT compare unsigned, the rest signed
  always_comb begin
    if (count < min_count || intercept < amp_min) begin
      class_code = 2'd3;
    end else if (slope <= slope_fast) begin
      class_code = 2'd0;
    end else if (slope <= slope_slow) begin
      class_code = 2'd1;
    end else begin
      class_code = 2'd2;
    end
  end

endmodule
