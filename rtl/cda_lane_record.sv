// Fit result record

module cda_lane_record #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic [23:22]             stage_clk,
  input  logic [ADDRESS_BITS-1:0]  contact,
  input  logic signed [18:0]       a,
  input  logic [19:0]              c_magnitude,
  input  logic                     c_negative,
  input  logic [4:0]               count,
  input  logic [12:0]              quality,
  input  logic [15:0]              t0,
  output logic [59:0]              record
);

  logic [ADDRESS_BITS-1:0] contact_22;
  logic [ADDRESS_BITS-1:0] contact_23;
  logic signed [18:0]      a_22;
  logic signed [18:0]      a_23;
  logic signed [19:0]      c_22;
  logic signed [19:0]      c_23;
  logic                    c_negative_22;
  logic                    c_negative_23;
  logic [4:0]              count_22;
  logic [4:0]              count_23;
  logic [12:0]             quality_22;
  logic [12:0]             quality_23;
  logic [31:0]             shift_high_23;
  logic [31:0]             shift_low_23;

  always_ff @(posedge stage_clk[22]) begin
    contact_22 <= contact;
    a_22 <= a;
    c_22 <= c_negative ? -$signed(c_magnitude) : $signed(c_magnitude);
    c_negative_22 <= c_negative;
    count_22 <= count;
    quality_22 <= quality;
  end

  always_ff @(posedge stage_clk[23]) begin
    contact_23 <= contact_22;
    a_23 <= a_22;
    c_23 <= c_22;
    c_negative_23 <= c_negative_22;
    count_23 <= count_22;
    quality_23 <= quality_22;
  end

  // Slope times the mean time, in two products
  cda_lane_multiplier u_shift_high (
    .first_clk   (stage_clk[22]),
    .second_clk  (stage_clk[23]),
    .multiplicand(c_magnitude[19:4]),
    .multiplier  (t0),
    .product     (shift_high_23)
  );

  cda_lane_multiplier u_shift_low (
    .first_clk   (stage_clk[22]),
    .second_clk  (stage_clk[23]),
    .multiplicand({12'd0, c_magnitude[3:0]}),
    .multiplier  (t0),
    .product     (shift_low_23)
  );

  // Move the intercept back to the pulse and round
  logic [35:0]        shift;
  logic signed [37:0] intercept_sum;
  logic signed [20:0] intercept_wide;
  logic [15:0]        intercept;
  logic signed [16:0] slope_wide;
  logic [15:0]        slope;

  assign shift = {shift_high_23, 4'd0} + 36'(shift_low_23[19:0]);
  assign intercept_sum = c_negative_23 ? $signed({{5{a_23[18]}}, a_23, 14'd0}) + $signed({2'd0, shift}) + 38'sd65536
                                       : $signed({{5{a_23[18]}}, a_23, 14'd0}) - $signed({2'd0, shift}) + 38'sd65536;
  assign intercept_wide = intercept_sum[37:17];
  assign slope_wide = 17'(($signed({c_23[19], c_23}) + 21'sd8) >>> 4);

  always_comb begin
    intercept = intercept_wide[15:0];
    if (intercept_wide > 21'sd32767) begin
      intercept = 16'h7FFF;
    end else if (intercept_wide < -21'sd32768) begin
      intercept = 16'h8000;
    end
    slope = slope_wide[15:0];
    if (slope_wide > 17'sd32767) begin
      slope = 16'h7FFF;
    end
  end

  logic [9:0] contact_field;

  assign contact_field = 10'(contact_23);
  assign record = {quality_23, count_23, slope, intercept, contact_field};

endmodule
