// Conditioner log2 unit

module cda_conditioner_log2 #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [2:0]       stage_valid,
  input  logic [WIDTH-1:0] value,
  output logic [14:0]      log_value
);

  localparam int FRACTION_BITS = WIDTH - 1;
  localparam int REMAINDER_BITS = FRACTION_BITS - 5;

  // Rounding adds half an output unit (8) and one table unit, which centres the chord error
  localparam logic [24:0] ROUNDING = 25'd9 << 10;

  logic [3:0]               position;
  logic [WIDTH-1:0]         normalized;
  logic [FRACTION_BITS-1:0] fraction;
  logic [4:0]               index;
  logic [13:0]              base;
  logic [9:0]               slope;
  logic [3:0]               position_a;
  logic [13:0]              base_a;
  logic [9:0]               slope_a;
  logic [9:0]               remainder_a;
  logic [3:0]               position_b;
  logic [13:0]              base_b;
  logic [19:0]              product_b;
  logic [24:0]              total;
  logic [2:0]               gated_clk;

  // Gate each register stage on its valid
  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[stage]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk[stage])
    );
  end

  // Find the leading one
  always_comb begin
    position = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        position = 4'(bit_index);
      end
    end
  end

  // Normalize the mantissa. A zero value gives position 0 and fraction 0, the same as one.
  assign normalized = value << (4'(WIDTH - 1) - position);
  assign fraction = normalized[FRACTION_BITS-1:0];
  assign index = fraction[FRACTION_BITS-1 -: 5];

  // Look up the segment. Base and slope of log2(1 + i/32) have 14 fraction bits, as printed by model/conditioner.py --tables.
  always_comb begin
    case (index)
      5'd0: base = 14'd0;
      5'd1: base = 14'd727;
      5'd2: base = 14'd1433;
      5'd3: base = 14'd2118;
      5'd4: base = 14'd2784;
      5'd5: base = 14'd3432;
      5'd6: base = 14'd4062;
      5'd7: base = 14'd4676;
      5'd8: base = 14'd5274;
      5'd9: base = 14'd5858;
      5'd10: base = 14'd6428;
      5'd11: base = 14'd6984;
      5'd12: base = 14'd7527;
      5'd13: base = 14'd8059;
      5'd14: base = 14'd8578;
      5'd15: base = 14'd9086;
      5'd16: base = 14'd9584;
      5'd17: base = 14'd10071;
      5'd18: base = 14'd10549;
      5'd19: base = 14'd11017;
      5'd20: base = 14'd11476;
      5'd21: base = 14'd11926;
      5'd22: base = 14'd12368;
      5'd23: base = 14'd12802;
      5'd24: base = 14'd13228;
      5'd25: base = 14'd13646;
      5'd26: base = 14'd14057;
      5'd27: base = 14'd14461;
      5'd28: base = 14'd14858;
      5'd29: base = 14'd15249;
      5'd30: base = 14'd15634;
      5'd31: base = 14'd16012;
    endcase
  end

  always_comb begin
    case (index)
      5'd0: slope = 10'd727;
      5'd1: slope = 10'd706;
      5'd2: slope = 10'd685;
      5'd3: slope = 10'd666;
      5'd4: slope = 10'd648;
      5'd5: slope = 10'd630;
      5'd6: slope = 10'd614;
      5'd7: slope = 10'd598;
      5'd8: slope = 10'd584;
      5'd9: slope = 10'd570;
      5'd10: slope = 10'd556;
      5'd11: slope = 10'd543;
      5'd12: slope = 10'd532;
      5'd13: slope = 10'd519;
      5'd14: slope = 10'd508;
      5'd15: slope = 10'd498;
      5'd16: slope = 10'd487;
      5'd17: slope = 10'd478;
      5'd18: slope = 10'd468;
      5'd19: slope = 10'd459;
      5'd20: slope = 10'd450;
      5'd21: slope = 10'd442;
      5'd22: slope = 10'd434;
      5'd23: slope = 10'd426;
      5'd24: slope = 10'd418;
      5'd25: slope = 10'd411;
      5'd26: slope = 10'd404;
      5'd27: slope = 10'd397;
      5'd28: slope = 10'd391;
      5'd29: slope = 10'd385;
      5'd30: slope = 10'd378;
      5'd31: slope = 10'd372;
    endcase
  end

  always_ff @(posedge gated_clk[0]) begin
    position_a <= position;
    base_a <= base;
    slope_a <= slope;
    remainder_a <= 10'(fraction[REMAINDER_BITS-1:0]) << (10 - REMAINDER_BITS);
  end

  // Multiply the slope by the remainder
  always_ff @(posedge gated_clk[1]) begin
    position_b <= position_a;
    base_b <= base_a;
    product_b <= slope_a * remainder_a;
  end

  // Interpolate and round to 10 fraction bits
  assign total = {5'd0, product_b} + {base_b, 10'd0} + ROUNDING;

  always_ff @(posedge gated_clk[2]) begin
    log_value <= {1'b0, position_b, 10'd0} + 15'(total[24:14]);
  end

endmodule
