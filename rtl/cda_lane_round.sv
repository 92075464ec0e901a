// Normalize and round to a 16-bit mantissa

module cda_lane_round (
  input  logic [24:0]       value,
  output logic [15:0]       mantissa,
  output logic signed [5:0] shift,
  output logic              zero
);

  logic [31:0] stage [6];
  logic [4:0]  zeros;
  logic [16:0] rounded;

  assign stage[0] = {value, 7'd0};

  // Shift by halving spans where the top bits are zero
  for (genvar step = 0; step < 5; step++) begin : g_step
    localparam int SPAN = 32 >> (step + 1);
    logic empty;
    assign empty = ~|stage[step][31 -: SPAN];
    assign zeros[4 - step] = empty;
    assign stage[step + 1] = empty ? stage[step] << SPAN : stage[step];
  end

  // Round half up on the bit below the mantissa, renormalizing a carry out
  assign rounded = {1'b0, stage[5][31:16]} + {16'd0, stage[5][15]};
  assign zero = ~|value;
  assign mantissa = rounded[16] ? 16'h8000 : rounded[15:0];
  assign shift = 6'sd9 - $signed({1'b0, zeros}) + (rounded[16] ? 6'sd1 : 6'sd0);

endmodule
