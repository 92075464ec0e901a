// Fit result record

module cda_lane_record #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic [23:22]             stage_clk,
  input  logic [ADDRESS_BITS-1:0]  contact,
  input  logic signed [18:0]       a,
  input  logic signed [19:0]       c,
  input  logic [4:0]               count,
  input  logic [15:0]              p22,
  input  logic [5:0]               p_exponent,
  input  logic [11:0]              origin,
  output logic [59:0]              record
);

  logic [ADDRESS_BITS-1:0] contact_22;
  logic [ADDRESS_BITS-1:0] contact_23;
  logic signed [18:0]      a_22;
  logic signed [18:0]      a_23;
  logic signed [19:0]      c_22;
  logic signed [19:0]      c_23;
  logic [4:0]              count_22;
  logic [4:0]              count_23;
  logic [15:0]             p22_21;
  logic [15:0]             p22_22;
  logic [5:0]              p_exponent_22;
  logic [5:0]              p_exponent_23;
  logic [11:0]             origin_22;
  logic [11:0]             origin_23;
  logic [31:0]             shift_high_23;
  logic [31:0]             shift_low_23;

  always_ff @(posedge stage_clk[22]) begin
    contact_22 <= contact;
    a_22 <= a;
    c_22 <= c;
    count_22 <= count;
    p22_21 <= p22;
    p_exponent_22 <= p_exponent;
    origin_22 <= origin;
  end

  always_ff @(posedge stage_clk[23]) begin
    contact_23 <= contact_22;
    a_23 <= a_22;
    c_23 <= c_22;
    count_23 <= count_22;
    p22_22 <= p22_21;
    p_exponent_23 <= p_exponent_22;
    origin_23 <= origin_22;
  end

  // Slope times the fit origin, in two products
  cda_lane_multiplier u_shift_high (
    .first_clk(stage_clk[22]),
    .second_clk(stage_clk[23]),
    .multiplicand(c[19:4]),
    .multiplier({4'd0, origin}),
    .product(shift_high_23)
  );

  cda_lane_multiplier u_shift_low (
    .first_clk(stage_clk[22]),
    .second_clk(stage_clk[23]),
    .multiplicand({12'd0, c[3:0]}),
    .multiplier({4'd0, origin}),
    .product(shift_low_23)
  );

  // Move the intercept back to the pulse and round
  logic signed [32:0] origin_shift;
  logic signed [32:0] intercept_sum;
  logic signed [19:0] intercept_wide;
  logic [15:0]        intercept;
  logic signed [16:0] slope_wide;
  logic [15:0]        slope;

  assign origin_shift = $signed({1'b0, shift_high_23[27:0], 4'd0}) + $signed({17'd0, shift_low_23[15:0]})
                      - (c_23[19] ? $signed({1'b0, origin_23, 20'd0}) : 33'sd0);
  assign intercept_sum = $signed({{4{a_23[18]}}, a_23, 10'd0}) - origin_shift + 33'sd4096;
  assign intercept_wide = intercept_sum[32:13];
  assign slope_wide = 17'(($signed({c_23[19], c_23}) + 21'sd8) >>> 4);

  always_comb begin
    intercept = intercept_wide[15:0];
    if (intercept_wide > 20'sd32767) begin
      intercept = 16'h7FFF;
    end else if (intercept_wide < -20'sd32768) begin
      intercept = 16'h8000;
    end
    slope = slope_wide[15:0];
    if (slope_wide > 17'sd32767) begin
      slope = 16'h7FFF;
    end
  end

  // Slope variance in the variance format
  logic [15:0]       p22_mantissa;
  logic [4:0]        p22_zeros;
  logic signed [9:0] quality_exponent;
  logic [12:0]       quality;

  cda_lane_normalize #(.WIDTH(16)) u_normalize_p22 (
    .value(p22_22),
    .mantissa(p22_mantissa),
    .zeros(p22_zeros)
  );

  assign quality_exponent = $signed({5'd0, p22_zeros}) + 10'sd48 - $signed({4'd0, p_exponent_23});

  always_comb begin
    quality = {quality_exponent[4:0], p22_mantissa[14:7]};
    if (p22_22 == 16'd0 || quality_exponent > 10'sd31) begin
      quality = {5'd31, 8'd0};
    end else if (quality_exponent < 10'sd0) begin
      quality = {5'd0, 8'd255};
    end
  end

  logic [9:0] contact_field;

  assign contact_field = 10'(contact_23);
  assign record = {quality, count_23, slope, intercept, contact_field};

endmodule
