// Reciprocal of a normalized mantissa

module cda_lane_reciprocal (
  input  logic [4:0]   stage_clk,
  input  logic [15:0]  denominator,
  output logic [15:0]  gain,
  output logic         gain_low
);

  typedef logic [15:0] seed_table_t [128];

  // Round 2^24 / (257 + 2i), the reciprocal at the middle of each interval
  function automatic seed_table_t build_seed_table();
    seed_table_t table_value;
    for (int index = 0; index < 128; index++) begin
      table_value[index] = 16'((((1 << 25) / (257 + 2 * index)) + 1) >> 1);
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = build_seed_table();

  logic [15:0] denominator_0;
  logic [15:0] seed_0;
  logic [15:0] seed_2;
  logic [15:0] seed_1;
  logic [31:0] estimate_2;
  logic [15:0] residual;
  logic [31:0] refined_4;

  // Look up the seed
  always_ff @(posedge stage_clk[0]) begin
    denominator_0 <= denominator;
    seed_0 <= SEED[denominator[14:8]];
  end

  cda_lane_multiplier u_estimate (
    .first_clk   (stage_clk[1]),
    .second_clk  (stage_clk[2]),
    .multiplicand(denominator_0),
    .multiplier  (seed_0),
    .product     (estimate_2)
  );

  always_ff @(posedge stage_clk[1]) begin
    seed_1 <= seed_0;
  end

  always_ff @(posedge stage_clk[2]) begin
    seed_2 <= seed_1;
  end

  // Take 2 - d*x as the complement, one unit in the last place low
  assign residual = ~estimate_2[31:16];

  cda_lane_multiplier u_refine (
    .first_clk   (stage_clk[3]),
    .second_clk  (stage_clk[4]),
    .multiplicand(seed_2),
    .multiplier  (residual),
    .product     (refined_4)
  );

  // Normalize, and hold the one denominator that lands just below 1/2 at 1/2
  always_comb begin
    gain_low = 1'b1;
    gain = 16'h8000;
    if (refined_4[31]) begin
      gain = refined_4[31:16];
      gain_low = 1'b0;
    end else if (refined_4[30]) begin
      gain = refined_4[30:15];
    end
  end

endmodule
