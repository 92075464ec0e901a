// Two-stage 16x16 multiplier

module cda_lane_multiplier (
  input  logic        first_clk,
  input  logic        second_clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  localparam int LEVELS = 6;
  localparam int ROWS [LEVELS + 1] = '{16, 11, 8, 6, 4, 3, 2};

  logic [31:0] rows [LEVELS + 1][16] /* verilator split_var */;
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  // Form partial products
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_partial
    assign rows[0][bit_index] = {16'd0, multiplicand & {16{multiplier[bit_index]}}} << bit_index;
  end

  // Reduce three rows to two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = ROWS[level] / 3;
    localparam int PASSED = ROWS[level] % 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      assign x = rows[level][3 * group];
      assign y = rows[level][3 * group + 1];
      assign z = rows[level][3 * group + 2];
      assign rows[level + 1][2 * group] = x ^ y ^ z;
      assign rows[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar pass = 0; pass < PASSED; pass++) begin : g_pass
      assign rows[level + 1][2 * GROUPS + pass] = rows[level][3 * GROUPS + pass];
    end
  end

  always_ff @(posedge first_clk) begin
    sum_q <= rows[LEVELS][0];
    carry_q <= rows[LEVELS][1];
  end

  always_ff @(posedge second_clk) begin
    product <= sum_q + carry_q;
  end

endmodule
