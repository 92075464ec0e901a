// Conditioner variance unit

module cda_conditioner_variance (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:0]  stage_valid,
  input  logic [14:0] log_signal,
  input  logic        clamped,
  output logic [12:0] variance
);

  // round(1024 * (log2(1 / ln(2)^2) - 1))
  localparam logic [9:0] OFFSET = 10'd59;

  logic [10:0] difference;
  logic [9:0]  fraction;
  logic [4:0]  exponent;
  logic [4:0]  index;
  logic [11:0] base;
  logic [7:0]  slope;
  logic [2:0]  gated_clk;
  logic [4:0]  exponent_a;
  logic [11:0] base_a;
  logic [7:0]  slope_a;
  logic [4:0]  remainder_a;
  logic        clamped_a;
  logic [4:0]  exponent_b;
  logic [11:0] base_b;
  logic [12:0] product_b;
  logic        clamped_b;
  logic [8:0]  rounded;
  logic [7:0]  mantissa;

  // Gate each register stage on its valid
  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[stage]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk[stage])
    );
  end

  // Split OFFSET - log2(signal) into exponent and fraction. The exponent stays below 17, so it never saturates at 31.
  assign difference = {1'b0, OFFSET} - {1'b0, log_signal[9:0]};
  assign fraction = difference[9:0];
  assign exponent = log_signal[14:10] + 5'(difference[10]);

  // Look up the segment. Base and slope of 256 * (2^(i/32) - 1) have 4 fraction bits, as printed by model/conditioner.py --tables.
  assign index = fraction[9:5];

  always_comb begin
    case (index)
      5'd0: base = 12'd0;
      5'd1: base = 12'd90;
      5'd2: base = 12'd181;
      5'd3: base = 12'd275;
      5'd4: base = 12'd371;
      5'd5: base = 12'd469;
      5'd6: base = 12'd568;
      5'd7: base = 12'd671;
      5'd8: base = 12'd775;
      5'd9: base = 12'd882;
      5'd10: base = 12'd991;
      5'd11: base = 12'd1102;
      5'd12: base = 12'd1216;
      5'd13: base = 12'd1332;
      5'd14: base = 12'd1451;
      5'd15: base = 12'd1572;
      5'd16: base = 12'd1697;
      5'd17: base = 12'd1823;
      5'd18: base = 12'd1953;
      5'd19: base = 12'd2086;
      5'd20: base = 12'd2221;
      5'd21: base = 12'd2359;
      5'd22: base = 12'd2501;
      5'd23: base = 12'd2645;
      5'd24: base = 12'd2793;
      5'd25: base = 12'd2943;
      5'd26: base = 12'd3098;
      5'd27: base = 12'd3255;
      5'd28: base = 12'd3416;
      5'd29: base = 12'd3581;
      5'd30: base = 12'd3749;
      5'd31: base = 12'd3920;
    endcase
  end

  always_comb begin
    case (index)
      5'd0: slope = 8'd90;
      5'd1: slope = 8'd91;
      5'd2: slope = 8'd94;
      5'd3: slope = 8'd96;
      5'd4: slope = 8'd98;
      5'd5: slope = 8'd99;
      5'd6: slope = 8'd103;
      5'd7: slope = 8'd104;
      5'd8: slope = 8'd107;
      5'd9: slope = 8'd109;
      5'd10: slope = 8'd111;
      5'd11: slope = 8'd114;
      5'd12: slope = 8'd116;
      5'd13: slope = 8'd119;
      5'd14: slope = 8'd121;
      5'd15: slope = 8'd125;
      5'd16: slope = 8'd126;
      5'd17: slope = 8'd130;
      5'd18: slope = 8'd133;
      5'd19: slope = 8'd135;
      5'd20: slope = 8'd138;
      5'd21: slope = 8'd142;
      5'd22: slope = 8'd144;
      5'd23: slope = 8'd148;
      5'd24: slope = 8'd150;
      5'd25: slope = 8'd155;
      5'd26: slope = 8'd157;
      5'd27: slope = 8'd161;
      5'd28: slope = 8'd165;
      5'd29: slope = 8'd168;
      5'd30: slope = 8'd171;
      5'd31: slope = 8'd176;
    endcase
  end

  always_ff @(posedge gated_clk[0]) begin
    exponent_a <= exponent;
    base_a <= base;
    slope_a <= slope;
    remainder_a <= fraction[4:0];
    clamped_a <= clamped;
  end

  // Multiply the slope by the remainder
  always_ff @(posedge gated_clk[1]) begin
    exponent_b <= exponent_a;
    base_b <= base_a;
    product_b <= slope_a * remainder_a;
    clamped_b <= clamped_a;
  end

  // Interpolate the mantissa and keep it below 256
  assign rounded = 9'(({5'd0, base_b, 5'd0} + {9'd0, product_b} + 22'd256) >> 9);
  assign mantissa = rounded[8] ? 8'd255 : rounded[7:0];

  // Give a clamped sample the largest variance
  always_ff @(posedge gated_clk[2]) begin
    variance <= clamped_b ? 13'h0FF : {exponent_b, mantissa};
  end

endmodule
