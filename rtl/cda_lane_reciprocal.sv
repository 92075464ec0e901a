// Reciprocal of the fit denominator

module cda_lane_reciprocal (
  input  logic [17:13] stage_clk,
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

  logic [15:0] denominator_13;
  logic [15:0] seed_13;
  logic [15:0] seed_15;
  logic [15:0] seed_14;
  logic [31:0] estimate_15;
  logic [15:0] residual;
  logic [31:0] refined_17;

  // Look up the seed
  always_ff @(posedge stage_clk[13]) begin
    denominator_13 <= denominator;
    seed_13 <= SEED[denominator[14:8]];
  end

  cda_lane_multiplier u_estimate (
    .first_clk   (stage_clk[14]),
    .second_clk  (stage_clk[15]),
    .multiplicand(denominator_13),
    .multiplier  (seed_13),
    .product     (estimate_15)
  );

  always_ff @(posedge stage_clk[14]) begin
    seed_14 <= seed_13;
  end

  always_ff @(posedge stage_clk[15]) begin
    seed_15 <= seed_14;
  end

  // Take 2 - d*x as the complement, one unit in the last place low
  assign residual = ~estimate_15[31:16];

  cda_lane_multiplier u_refine (
    .first_clk   (stage_clk[16]),
    .second_clk  (stage_clk[17]),
    .multiplicand(seed_15),
    .multiplier  (residual),
    .product     (refined_17)
  );

  // Normalize, and hold the one denominator that lands just below 1/2 at 1/2
  always_comb begin
    gain_low = 1'b1;
    gain = 16'h8000;
    if (refined_17[31]) begin
      gain = refined_17[31:16];
      gain_low = 1'b0;
    end else if (refined_17[30]) begin
      gain = refined_17[30:15];
    end
  end

endmodule
