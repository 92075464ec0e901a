// Fit update pipeline

module cda_lane_update #(
  parameter int ADDRESS_BITS = 9,
  parameter int HAZARD_DEPTH = 21
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_enable,
  input  logic                                      issue,
  input  logic [ADDRESS_BITS-1:0]                   issue_contact,
  input  logic [3:0]                                issue_index,
  input  logic [11:0]                               issue_time,
  input  logic [15:0]                               issue_logval,
  input  logic [12:0]                               issue_var,
  input  logic                                      issue_noweight,
  input  logic [127:0]                              read_data,
  output logic [HAZARD_DEPTH:1]                     stage_valid,
  output logic [HAZARD_DEPTH:1][ADDRESS_BITS-1:0]   stage_contact,
  output logic                                      write_enable,
  output logic [ADDRESS_BITS-1:0]                   write_address,
  output logic [127:0]                              write_data,
  output logic                                      dropped,
  output logic                                      release_credit,
  output logic                                      record_valid,
  output logic [59:0]                               record
);

  localparam int LAST = 23;

  typedef struct packed {
    logic [ADDRESS_BITS-1:0] contact;
    logic                    index15;
    logic                    write;
    logic                    weighted;
    logic                    record;
  } tag_t;

  // Fields that ride to the coefficient update
  typedef struct packed {
    logic signed [18:0] a;
    logic signed [19:0] c;
    logic [4:0]         count;
    logic [11:0]        origin;
    logic [15:0]        p22;
    logic [5:0]         p_exponent;
    logic               single;
    logic               earlier;
  } keep_t;

  logic                      [LAST:0] valid /* verilator split_var */;
  logic                      [LAST:1] stage_clk;
  tag_t                      tag_next;
  keep_t                     keep_next;
  tag_t  [LAST:3]            tag;
  keep_t [20:3]              keep;

  // Stage valid bits stay on the free-running clock
  assign valid[0] = issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid[LAST:1] <= '0;
    end else begin
      valid[LAST:1] <= valid[LAST-1:0];
    end
  end

  // Gate each data stage on the valid bit that loads it
  for (genvar stage = 1; stage <= LAST; stage++) begin : g_gate
    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[stage-1]),
      .test_enable(scan_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Stages 1 and 2: sample and bank read
  logic [ADDRESS_BITS-1:0] contact_1;
  logic [3:0]              index_1;
  logic [11:0]             time_1;
  logic [15:0]             logval_1;
  logic [12:0]             var_1;
  logic                    noweight_1;
  logic [ADDRESS_BITS-1:0] contact_2;
  logic [3:0]              index_2;
  logic [11:0]             time_2;
  logic [15:0]             logval_2;
  logic [12:0]             var_2;
  logic                    noweight_2;
  logic [127:0]            state_2;

  always_ff @(posedge stage_clk[1]) begin
    contact_1 <= issue_contact;
    index_1 <= issue_index;
    time_1 <= issue_time;
    logval_1 <= issue_logval;
    var_1 <= issue_var;
    noweight_1 <= issue_noweight;
  end

  always_ff @(posedge stage_clk[2]) begin
    contact_2 <= contact_1;
    index_2 <= index_1;
    time_2 <= time_1;
    logval_2 <= logval_1;
    var_2 <= var_1;
    noweight_2 <= noweight_1;
    state_2 <= read_data;
  end

  // Stage 2: decode the entry, or start from the prior at index 0
  logic        start;
  logic        started;
  logic        fresh;
  logic        open;
  logic [11:0] origin;

  assign start = index_2 == 4'd0;
  assign started = |state_2[4:0];
  assign open = start | started;
  // The fit is referred to its first weighted sample: an open fit with no weighted sample takes this sample's time
  assign fresh = start | (state_2[4:0] == 5'd1);
  assign origin = fresh ? time_2 : {state_2[109:106], state_2[12:5]};
  assign dropped = valid[2] & ~open;
  assign release_credit = dropped & (&index_2);

  logic [12:0] difference;
  logic [12:0] difference_negated;
  logic [15:0] q12_2;

  // Elapsed time is signed, since a sample can be earlier than the fit's first weighted sample
  assign difference = {1'b0, time_2} - {1'b0, origin};
  assign difference_negated = {1'b0, origin} - {1'b0, time_2};
  assign q12_2 = start ? 16'h0000 : state_2[83:68];

  logic [11:0] elapsed_3;
  logic        elapsed_negative_3;
  logic [15:0] p11_3;
  logic [15:0] q12_3;
  logic [15:0] det_3;
  logic [6:0]  det_exponent_3;
  logic [15:0] logval_3;
  logic [12:0] var_3;

  assign tag_next.contact = contact_2;
  assign tag_next.index15 = &index_2;
  // A clamped sample leaves an open fit as it is, so it writes nothing
  assign tag_next.write = start | (started & ((&index_2) | ~noweight_2));
  assign tag_next.weighted = open & ~noweight_2;
  assign tag_next.record = open & (&index_2);
  assign keep_next.a = start ? 19'sd0 : state_2[31:13];
  assign keep_next.c = start ? 20'sd0 : state_2[51:32];
  assign keep_next.count = start ? 5'd0 : state_2[4:0] - 5'd1;
  // A weighted sample earlier than the origin becomes the fit's origin
  assign keep_next.earlier = difference[12] & ~noweight_2;
  assign keep_next.origin = keep_next.earlier ? time_2 : origin;
  assign keep_next.p22 = start ? 16'h8000 : state_2[99:84];
  assign keep_next.p_exponent = start ? 6'd63 : state_2[105:100];
  // While every weighted sample shares one time, P11 lies below the shared exponent and comes from the determinant
  assign keep_next.single = difference == 13'd0 && q12_2 == 16'h0000 && keep_next.p22 == 16'h8000
                            && keep_next.p_exponent == 6'd63;

  // Carry the tag and the kept fields down the pipeline
  cda_lane_delay #(
    .WIDTH ($bits(tag_t)),
    .STAGES(LAST - 2)
  ) u_tag (
    .stage_clk(stage_clk[LAST:3]),
    .d        (tag_next),
    .taps     (tag)
  );

  cda_lane_delay #(
    .WIDTH ($bits(keep_t)),
    .STAGES(3)
  ) u_keep (
    .stage_clk(stage_clk[5:3]),
    .d        (keep_next),
    .taps     (keep[5:3])
  );

  always_ff @(posedge stage_clk[3]) begin
    elapsed_3 <= difference[12] ? difference_negated[11:0] : difference[11:0];
    elapsed_negative_3 <= difference[12];
    p11_3 <= start ? 16'h8000 : state_2[67:52];
    q12_3 <= q12_2;
    det_3 <= start ? 16'h8000 : (|state_2[127:121] ? {1'b1, state_2[120:110], 4'd0} : 16'd0);
    det_exponent_3 <= start ? 7'd127 : state_2[127:121];
    logval_3 <= logval_2;
    var_3 <= var_2;
  end

  // Stages 3 and 4: first products
  logic [8:0]  scale_mantissa_3;
  logic [31:0] qd_5;
  logic [31:0] pd_5;
  logic [31:0] cd_high_5;
  logic [31:0] cd_low_5;
  logic [31:0] vp11_5;
  logic [31:0] vq12_5;
  logic [31:0] vp22_5;
  logic [31:0] vdet_5;
  logic [31:0] dd_5;

  assign scale_mantissa_3 = {1'b1, var_3[7:0]};

  cda_lane_multiplier u_qd (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(q12_3),
    .multiplier({4'd0, elapsed_3}),
    .product(qd_5)
  );

  cda_lane_multiplier u_pd (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(keep[3].p22),
    .multiplier({4'd0, elapsed_3}),
    .product(pd_5)
  );

  cda_lane_multiplier u_cd_high (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(keep[3].c[19:4]),
    .multiplier({4'd0, elapsed_3}),
    .product(cd_high_5)
  );

  cda_lane_multiplier u_cd_low (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand({12'd0, keep[3].c[3:0]}),
    .multiplier({4'd0, elapsed_3}),
    .product(cd_low_5)
  );

  cda_lane_multiplier u_vp11 (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(p11_3),
    .multiplier({7'd0, scale_mantissa_3}),
    .product(vp11_5)
  );

  cda_lane_multiplier u_vq12 (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(q12_3),
    .multiplier({7'd0, scale_mantissa_3}),
    .product(vq12_5)
  );

  cda_lane_multiplier u_vp22 (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(keep[3].p22),
    .multiplier({7'd0, scale_mantissa_3}),
    .product(vp22_5)
  );

  cda_lane_multiplier u_vdet (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(det_3),
    .multiplier({7'd0, scale_mantissa_3}),
    .product(vdet_5)
  );

  cda_lane_multiplier u_dd (
    .first_clk(stage_clk[4]),
    .second_clk(stage_clk[5]),
    .multiplicand(det_3),
    .multiplier({4'd0, elapsed_3}),
    .product(dd_5)
  );

  logic [11:0] elapsed_4;
  logic [11:0] elapsed_5;
  logic        elapsed_negative_4;
  logic        elapsed_negative_5;
  logic [15:0] p11_4;
  logic [15:0] p11_5;
  logic [15:0] q12_4;
  logic [15:0] q12_5;
  logic [15:0] det_4;
  logic [15:0] det_5;
  logic [6:0]  det_exponent_4;
  logic [6:0]  det_exponent_5;
  logic [15:0] logval_4;
  logic [15:0] logval_5;
  logic [12:0] var_4;
  logic [12:0] var_5;

  always_ff @(posedge stage_clk[4]) begin
    elapsed_4 <= elapsed_3;
    elapsed_negative_4 <= elapsed_negative_3;
    p11_4 <= p11_3;
    q12_4 <= q12_3;
    det_4 <= det_3;
    det_exponent_4 <= det_exponent_3;
    logval_4 <= logval_3;
    var_4 <= var_3;
  end

  // Stage 4: sample minus intercept, with the sign correction of c times elapsed time
  logic signed [33:0] ya_5;
  logic signed [33:0] c_correction;

  assign c_correction = keep[4].c[19] ? $signed({2'd0, elapsed_4, 20'd0}) : 34'sd0;

  always_ff @(posedge stage_clk[5]) begin
    elapsed_5 <= elapsed_4;
    elapsed_negative_5 <= elapsed_negative_4;
    p11_5 <= p11_4;
    q12_5 <= q12_4;
    det_5 <= det_4;
    det_exponent_5 <= det_exponent_4;
    var_5 <= var_4;
    logval_5 <= logval_4;
    ya_5 <= $signed({{5{logval_4[15]}}, logval_4, 13'd0}) - $signed({{5{keep[4].a[18]}}, keep[4].a, 10'd0})
          + (elapsed_negative_4 ? -c_correction : c_correction);
  end

  // Rebase an earlier sample's intercept on the sample itself once the error is formed: a = y - g v e
  keep_t keep_rebased;

  always_comb begin
    keep_rebased = keep[5];
    if (keep[5].earlier) begin
      keep_rebased.a = {logval_5, 3'd0};
    end
  end

  cda_lane_delay #(
    .WIDTH ($bits(keep_t)),
    .STAGES(15)
  ) u_keep_late (
    .stage_clk(stage_clk[20:6]),
    .d        (keep_rebased),
    .taps     (keep[20:6])
  );

  // Stage 5: gain vector, prediction error and the variance block
  logic signed [28:0] u1;
  logic signed [28:0] u1_negated;
  logic signed [29:0] u2_negated;
  logic signed [29:0] pd_term;
  logic               variance_high;
  logic signed [9:0]  p_scale_5;
  logic signed [9:0]  v_scale_5;
  logic signed [9:0]  det_scale_5;

  // u1 = p11 - q12 t and u2 = p22 t - q12; before the origin u1 is a sum and u2 a negative sum
  assign u1 = elapsed_negative_5 ? $signed({3'd0, p11_5, 10'd0}) + $signed({1'b0, qd_5[27:0]})
                                 : $signed({3'd0, p11_5, 10'd0}) - $signed({1'b0, qd_5[27:0]});
  assign u1_negated = $signed({1'b0, qd_5[27:0]}) - $signed({3'd0, p11_5, 10'd0});
  assign pd_term = elapsed_negative_5 ? $signed({2'd0, pd_5[27:0]}) + $signed({4'd0, q12_5, 10'd0})
                                      : $signed({2'd0, pd_5[27:0]}) - $signed({4'd0, q12_5, 10'd0});
  assign u2_negated = $signed({4'd0, q12_5, 10'd0}) - $signed({2'd0, pd_5[27:0]});
  assign variance_high = vp11_5[24] | vq12_5[24] | vp22_5[24];
  assign p_scale_5 = $signed({4'd0, keep[5].p_exponent}) - 10'sd58;
  assign v_scale_5 = -10'sd7 - $signed({5'd0, var_5[12:8]});
  assign det_scale_5 = $signed({3'd0, det_exponent_5}) - 10'sd102;

  logic signed [28:0] u1_6;
  logic [27:0]        u1_magnitude_6;
  logic [28:0]        u2_magnitude_6;
  logic               u1_negative_6;
  logic               u2_negative_6;
  logic signed [33:0] error_6;
  logic [23:0]        v_block_6 [3];
  logic signed [9:0]  v_block_scale_6;
  logic [15:0]        vdet_6;
  logic               vdet_wide_6;
  logic signed [9:0]  vdet_scale_6;
  logic [27:0]        dd_6;
  logic [15:0]        det_6;
  logic signed [9:0]  det_scale_6;
  logic [11:0]        elapsed_6;
  logic               elapsed_negative_6;
  logic [12:0]        var_6;
  logic signed [33:0] cd_5;

  assign cd_5 = $signed({2'd0, cd_high_5[27:0], 4'd0}) + $signed({2'd0, cd_low_5});

  always_ff @(posedge stage_clk[6]) begin
    u1_6 <= u1;
    u1_negative_6 <= u1[28];
    u1_magnitude_6 <= u1[28] ? u1_negated[27:0] : u1[27:0];
    u2_negative_6 <= elapsed_negative_5 | pd_term[29];
    u2_magnitude_6 <= pd_term[29] & ~elapsed_negative_5 ? u2_negated[28:0] : pd_term[28:0];
    error_6 <= elapsed_negative_5 ? ya_5 + cd_5 : ya_5 - cd_5;
    v_block_6[0] <= variance_high ? vp11_5[24:1] : vp11_5[23:0];
    v_block_6[1] <= variance_high ? vq12_5[24:1] : vq12_5[23:0];
    v_block_6[2] <= variance_high ? vp22_5[24:1] : vp22_5[23:0];
    v_block_scale_6 <= p_scale_5 + v_scale_5 + {9'd0, variance_high};
    vdet_6 <= vdet_5[24] ? vdet_5[24:9] : vdet_5[23:8];
    vdet_wide_6 <= vdet_5[24];
    vdet_scale_6 <= v_scale_5 + det_scale_5 + (vdet_5[24] ? 10'sd9 : 10'sd8);
    dd_6 <= dd_5[27:0];
    det_6 <= det_5;
    det_scale_6 <= det_scale_5;
    elapsed_6 <= elapsed_5;
    elapsed_negative_6 <= elapsed_negative_5;
    var_6 <= var_5;
  end

  // Stages 5 and 6: determinant times elapsed time squared, split in two products
  logic [31:0] dtt_high_7;
  logic [31:0] dtt_low_7;

  cda_lane_multiplier u_dtt_high (
    .first_clk(stage_clk[6]),
    .second_clk(stage_clk[7]),
    .multiplicand(dd_5[27:12]),
    .multiplier({4'd0, elapsed_5}),
    .product(dtt_high_7)
  );

  cda_lane_multiplier u_dtt_low (
    .first_clk(stage_clk[6]),
    .second_clk(stage_clk[7]),
    .multiplicand({4'd0, dd_5[11:0]}),
    .multiplier({4'd0, elapsed_5}),
    .product(dtt_low_7)
  );

  // Stages 6 and 7: second gain term times elapsed time, split in two products
  logic [31:0] su_high_8;
  logic [31:0] su_low_8;

  cda_lane_multiplier u_su_high (
    .first_clk(stage_clk[7]),
    .second_clk(stage_clk[8]),
    .multiplicand(u2_magnitude_6[28:13]),
    .multiplier({4'd0, elapsed_6}),
    .product(su_high_8)
  );

  cda_lane_multiplier u_su_low (
    .first_clk(stage_clk[7]),
    .second_clk(stage_clk[8]),
    .multiplicand({3'd0, u2_magnitude_6[12:0]}),
    .multiplier({4'd0, elapsed_6}),
    .product(su_low_8)
  );

  // Stage 6: normalize the gain vector, take the error magnitude
  logic [15:0] u1_mantissa;
  logic [4:0]  u1_zeros;
  logic [15:0] u2_mantissa;
  logic [4:0]  u2_zeros;
  logic signed [33:0] error_negated;

  cda_lane_normalize #(.WIDTH(28)) u_normalize_u1 (
    .value(u1_magnitude_6),
    .mantissa(u1_mantissa),
    .zeros(u1_zeros)
  );

  cda_lane_normalize #(.WIDTH(29)) u_normalize_u2 (
    .value(u2_magnitude_6),
    .mantissa(u2_mantissa),
    .zeros(u2_zeros)
  );

  assign error_negated = -error_6;

  logic signed [28:0] u1_7;
  logic [15:0]        u1_mantissa_7;
  logic [15:0]        u2_mantissa_7;
  logic [4:0]         u1_zeros_7;
  logic [4:0]         u2_zeros_7;
  logic               u1_negative_7;
  logic               u2_negative_7;
  logic [31:0]        error_magnitude_7;
  logic               error_negative_7;
  logic [23:0]        v_block_7 [3];
  logic signed [9:0]  v_block_scale_7;
  logic signed [9:0]  block_base_7;
  logic               vdet_wide_7;
  logic [15:0]        vdet_7;
  logic signed [9:0]  vdet_scale_7;
  logic [27:0]        dd_7;
  logic [15:0]        det_7;
  logic signed [9:0]  det_scale_7;
  logic [12:0]        var_7;
  logic               elapsed_negative_7;

  always_ff @(posedge stage_clk[7]) begin
    u1_7 <= u1_6;
    u1_mantissa_7 <= u1_mantissa;
    u2_mantissa_7 <= u2_mantissa;
    u1_zeros_7 <= u1_zeros;
    u2_zeros_7 <= u2_zeros;
    u1_negative_7 <= u1_negative_6;
    u2_negative_7 <= u2_negative_6;
    error_magnitude_7 <= error_6[33] ? error_negated[31:0] : error_6[31:0];
    error_negative_7 <= error_6[33];
    v_block_7 <= v_block_6;
    v_block_scale_7 <= v_block_scale_6;
    block_base_7 <= v_block_scale_6 - det_scale_6 + 10'sd8;
    vdet_7 <= vdet_6;
    vdet_wide_7 <= vdet_wide_6;
    vdet_scale_7 <= vdet_scale_6;
    dd_7 <= dd_6;
    det_7 <= det_6;
    det_scale_7 <= det_scale_6;
    var_7 <= var_6;
    elapsed_negative_7 <= elapsed_negative_6;
  end

  // Stage 7: normalize the error, add the determinant terms
  logic [15:0] error_mantissa;
  logic [4:0]  error_zeros;

  cda_lane_normalize #(.WIDTH(32)) u_normalize_error (
    .value(error_magnitude_7),
    .mantissa(error_mantissa),
    .zeros(error_zeros)
  );

  logic signed [28:0] u1_8;
  logic [15:0]        u1_mantissa_8;
  logic [15:0]        u2_mantissa_8;
  logic [15:0]        error_mantissa_8;
  logic signed [9:0]  ue_base_8 [2];
  logic               u2_negative_8;
  logic [1:0]         sign_next;
  logic [39:0]        dtt_8;
  logic [27:0]        dd_8;
  logic [15:0]        det_8;
  logic signed [9:0]  det_scale_8;
  logic [23:0]        v_block_8 [3];
  logic signed [9:0]  v_block_scale_8;
  logic signed [9:0]  block_base_8;
  logic               vdet_wide_8;
  logic [15:0]        vdet_8;
  logic signed [9:0]  vdet_scale_8;
  logic [12:0]        var_8;
  logic               elapsed_negative_8;
  logic [4:0]         u2_zeros_8;

  // A single-time fit takes u1 = 1024 P11 from the determinant, P11 = det / 2^20
  always_ff @(posedge stage_clk[8]) begin
    u1_8 <= u1_7;
    if (keep[7].earlier) begin
      u1_mantissa_8 <= {1'b1, var_7[7:0], 7'd0};
    end else if (keep[7].single) begin
      u1_mantissa_8 <= det_7;
    end else begin
      u1_mantissa_8 <= u1_mantissa_7;
    end
    u2_mantissa_8 <= u2_mantissa_7;
    error_mantissa_8 <= error_mantissa;
    if (keep[7].earlier) begin
      ue_base_8[0] <= -10'sd21 - $signed({5'd0, var_7[12:8]}) - $signed({5'd0, error_zeros});
    end else if (keep[7].single) begin
      ue_base_8[0] <= det_scale_7 - 10'sd27 - $signed({5'd0, error_zeros});
    end else begin
      ue_base_8[0] <= $signed({4'd0, keep[7].p_exponent}) - 10'sd63 - $signed({5'd0, u1_zeros_7}) - $signed({5'd0, error_zeros});
    end
    ue_base_8[1] <= $signed({4'd0, keep[7].p_exponent}) - 10'sd62 - $signed({5'd0, u2_zeros_7}) - $signed({5'd0, error_zeros});
    u2_negative_8 <= u2_negative_7;
    dtt_8 <= {dtt_high_7[27:0], 12'd0} + {16'd0, dtt_low_7[23:0]};
    dd_8 <= dd_7;
    det_8 <= det_7;
    det_scale_8 <= det_scale_7;
    v_block_8 <= v_block_7;
    v_block_scale_8 <= v_block_scale_7;
    block_base_8 <= block_base_7;
    vdet_8 <= vdet_7;
    vdet_wide_8 <= vdet_wide_7;
    vdet_scale_8 <= vdet_scale_7;
    var_8 <= var_7;
    elapsed_negative_8 <= elapsed_negative_7;
    u2_zeros_8 <= u2_zeros_7;
  end

  assign sign_next = {u2_negative_7 ^ error_negative_7,
                      (keep[7].earlier | (u1_negative_7 & ~keep[7].single)) ^ error_negative_7};

  // Stages 8 and 9: error products
  logic [31:0] ue_10 [2];

  cda_lane_multiplier u_ue1 (
    .first_clk(stage_clk[9]),
    .second_clk(stage_clk[10]),
    .multiplicand(u1_mantissa_8),
    .multiplier(error_mantissa_8),
    .product(ue_10[0])
  );

  cda_lane_multiplier u_ue2 (
    .first_clk(stage_clk[9]),
    .second_clk(stage_clk[10]),
    .multiplicand(u2_mantissa_8),
    .multiplier(error_mantissa_8),
    .product(ue_10[1])
  );

  // Stage 8: denominator sum s = u1 + u2 t
  logic signed [43:0] su_term;
  logic signed [43:0] s_sum;

  assign su_term = $signed({3'd0, su_high_8[27:0], 13'd0}) + $signed({19'd0, su_low_8[24:0]});
  assign s_sum = u2_negative_8 ^ elapsed_negative_8 ? $signed({{5{u1_8[28]}}, u1_8, 10'd0}) - su_term
                                                    : $signed({{5{u1_8[28]}}, u1_8, 10'd0}) + su_term;

  // Stage 8: scale the determinant terms as one block and compare it with the variance block
  logic [39:0]       det_terms [3];
  logic [3:0]        det_merged;
  logic [2:0]        det_top;
  logic signed [9:0] block_difference;
  logic signed [9:0] block_difference_negated;

  assign det_terms[0] = dtt_8;
  assign det_terms[1] = {2'd0, dd_8, 10'd0};
  assign det_terms[2] = {4'd0, det_8, 20'd0};
  assign det_merged = det_terms[0][39:36] | det_terms[1][39:36] | det_terms[2][39:36];

  always_comb begin
    det_top = 3'd0;
    if (det_merged[3]) begin
      det_top = 3'd4;
    end else if (det_merged[2]) begin
      det_top = 3'd3;
    end else if (det_merged[1]) begin
      det_top = 3'd2;
    end else if (det_merged[0]) begin
      det_top = 3'd1;
    end
  end

  assign block_difference = block_base_8 - $signed({7'd0, det_top});
  assign block_difference_negated = $signed({7'd0, det_top}) - block_base_8;

  logic [40:0]        s_9;
  logic [23:0]        det_block_9 [3];
  logic [23:0]        v_block_9 [3];
  logic               v_block_larger_9;
  logic [4:0]         block_distance_9;
  logic signed [9:0]  block_scale_9;
  logic signed [9:0]  ue_base_9 [2];
  logic [15:0]        vdet_9;
  logic signed [9:0]  vdet_scale_9;
  logic [12:0]        var_9;
  logic               vdet_wide_9;
  logic [15:0]        u2_mantissa_9;
  logic [4:0]         u2_zeros_9;

  always_ff @(posedge stage_clk[9]) begin
    // A single-time fit takes s = P11 = det / 2^20, normalized already
    if (keep[8].single) begin
      s_9 <= {det_8, 25'd0};
    end else begin
      s_9 <= s_sum[43] ? 41'd0 : s_sum[40:0];
    end
    for (int term = 0; term < 3; term++) begin
      det_block_9[term] <= 24'(det_terms[term] >> (5'd12 + {2'd0, det_top}));
    end
    v_block_9 <= v_block_8;
    v_block_larger_9 <= ~block_difference[9];
    if (block_difference[9]) begin
      block_distance_9 <= block_difference_negated > 10'sd31 ? 5'd31 : block_difference_negated[4:0];
      block_scale_9 <= det_scale_8 - 10'sd8 + $signed({7'd0, det_top});
    end else begin
      block_distance_9 <= block_difference > 10'sd31 ? 5'd31 : block_difference[4:0];
      block_scale_9 <= v_block_scale_8;
    end
    ue_base_9 <= ue_base_8;
    vdet_9 <= vdet_8;
    vdet_scale_9 <= vdet_scale_8;
    var_9 <= var_8;
    vdet_wide_9 <= vdet_wide_8;
    u2_mantissa_9 <= u2_mantissa_8;
    u2_zeros_9 <= u2_zeros_8;
  end

  // Stage 9: normalize the denominator sum, add the covariance blocks
  logic [15:0] s_mantissa;
  logic [5:0]  s_zeros;
  logic [24:0] covariance_sum [3];

  cda_lane_normalize #(.WIDTH(41)) u_normalize_s (
    .value(s_9),
    .mantissa(s_mantissa),
    .zeros(s_zeros)
  );

  for (genvar term = 0; term < 3; term++) begin : g_sum
    assign covariance_sum[term] = v_block_larger_9
      ? {1'b0, v_block_9[term]} + {1'b0, det_block_9[term] >> block_distance_9}
      : {1'b0, det_block_9[term]} + {1'b0, v_block_9[term] >> block_distance_9};
  end

  logic [15:0]        s_mantissa_10;
  logic [5:0]         s_zeros_10;
  logic [24:0]        covariance_sum_10 [3];
  logic signed [9:0]  sum_scale_10;
  logic signed [9:0]  ue_base_10 [2];
  logic [15:0]        vdet_10;
  logic signed [9:0]  vdet_scale_10;
  logic [12:0]        var_10;
  logic               vdet_wide_10;
  logic [15:0]        u2_mantissa_10;
  logic [4:0]         u2_zeros_10;

  always_ff @(posedge stage_clk[10]) begin
    s_mantissa_10 <= s_mantissa;
    s_zeros_10 <= s_zeros;
    covariance_sum_10 <= covariance_sum;
    sum_scale_10 <= block_scale_9;
    ue_base_10 <= ue_base_9;
    vdet_10 <= vdet_9;
    vdet_scale_10 <= vdet_scale_9;
    var_10 <= var_9;
    vdet_wide_10 <= vdet_wide_9;
    u2_mantissa_10 <= u2_mantissa_9;
    u2_zeros_10 <= u2_zeros_9;
  end

  // Stage 10: compare the exponents of s and v, take the top of the sums and error products
  logic signed [9:0] s_scale;
  logic signed [9:0] v_scale_10;
  logic signed [9:0] scale_difference;
  logic signed [9:0] scale_difference_negated;
  logic              sum_high;
  logic [15:0]       s_value;

  // The determinant's scale comes back from that of v det: v det / 2^20 over v
  assign s_value = s_mantissa_10;
  assign s_scale = keep[10].single
    ? vdet_scale_10 + $signed({5'd0, var_10[12:8]}) - (vdet_wide_10 ? 10'sd22 : 10'sd21)
    : $signed({4'd0, keep[10].p_exponent}) - 10'sd53 - $signed({4'd0, s_zeros_10});
  assign v_scale_10 = -10'sd14 - $signed({5'd0, var_10[12:8]});
  assign scale_difference = s_scale - v_scale_10;
  assign scale_difference_negated = v_scale_10 - s_scale;
  assign sum_high = covariance_sum_10[0][24] | covariance_sum_10[1][24] | covariance_sum_10[2][24];

  logic [15:0]        s_mantissa_11;
  logic [15:0]        v_mantissa_11;
  logic               s_larger_11;
  logic [4:0]         scale_distance_11;
  logic signed [9:0]  larger_scale_11;
  logic [15:0]        sum_mantissa_11 [3];
  logic signed [9:0]  sum_scale_11;
  logic [15:0]        ue_top_11 [2];
  logic signed [9:0]  ue_scale_11 [2];
  logic [15:0]        vdet_11;
  logic signed [9:0]  vdet_scale_11;

  always_ff @(posedge stage_clk[11]) begin
    s_mantissa_11 <= s_value;
    v_mantissa_11 <= {1'b1, var_10[7:0], 7'd0};
    if (s_value == 16'd0) begin
      s_larger_11 <= 1'b0;
      scale_distance_11 <= 5'd16;
      larger_scale_11 <= v_scale_10;
    end else if (scale_difference[9]) begin
      s_larger_11 <= 1'b0;
      scale_distance_11 <= scale_difference_negated > 10'sd16 ? 5'd16 : scale_difference_negated[4:0];
      larger_scale_11 <= v_scale_10;
    end else begin
      s_larger_11 <= 1'b1;
      scale_distance_11 <= scale_difference > 10'sd16 ? 5'd16 : scale_difference[4:0];
      larger_scale_11 <= s_scale;
    end
    for (int term = 0; term < 3; term++) begin
      sum_mantissa_11[term] <= sum_high ? covariance_sum_10[term][24:9] : covariance_sum_10[term][23:8];
    end
    sum_scale_11 <= sum_scale_10 + (sum_high ? 10'sd9 : 10'sd8);
    for (int term = 0; term < 2; term++) begin
      ue_top_11[term] <= ue_10[term][31] ? ue_10[term][31:16] : ue_10[term][30:15];
      ue_scale_11[term] <= ue_base_10[term] + (ue_10[term][31] ? 10'sd16 : 10'sd15);
    end
    vdet_11 <= vdet_10;
    vdet_scale_11 <= vdet_scale_10;
  end

  // Stages 11 and 12: covariance terms of an earlier sample at its own time, v P11 = v s and v P12 = v u2, from the
  // top 12 bits of s and u2
  logic [31:0]       vs_12;
  logic [31:0]       vu_12;
  logic signed [9:0] vs_base_11;
  logic signed [9:0] vu_base_11;
  logic signed [9:0] vs_base_12;
  logic signed [9:0] vu_base_12;

  cda_lane_multiplier u_vs (
    .first_clk(stage_clk[11]),
    .second_clk(stage_clk[12]),
    .multiplicand({4'd0, s_value[15:4]}),
    .multiplier({7'd0, 1'b1, var_10[7:0]}),
    .product(vs_12)
  );

  cda_lane_multiplier u_vu (
    .first_clk(stage_clk[11]),
    .second_clk(stage_clk[12]),
    .multiplicand({4'd0, u2_mantissa_10[15:4]}),
    .multiplier({7'd0, 1'b1, var_10[7:0]}),
    .product(vu_12)
  );

  always_ff @(posedge stage_clk[11]) begin
    vs_base_11 <= v_scale_10 + 10'sd7 + s_scale;
    vu_base_11 <= $signed({4'd0, keep[10].p_exponent}) - 10'sd62 - $signed({5'd0, var_10[12:8]})
                - $signed({5'd0, u2_zeros_10});
  end

  always_ff @(posedge stage_clk[12]) begin
    vs_base_12 <= vs_base_11;
    vu_base_12 <= vu_base_11;
  end

  // Stage 11: denominator v + s
  logic [16:0]       denominator_sum;
  logic signed [9:0] denominator_scale;

  assign denominator_sum = s_larger_11
    ? {1'b0, s_mantissa_11} + {1'b0, v_mantissa_11 >> scale_distance_11}
    : {1'b0, v_mantissa_11} + {1'b0, s_mantissa_11 >> scale_distance_11};
  assign denominator_scale = larger_scale_11;

  // Gain operands that wait for the reciprocal
  typedef struct packed {
    logic signed [9:0]       denominator_scale;
    logic [1:0][15:0]        ue_top;
    logic [1:0][9:0]         ue_scale;
    logic [2:0][15:0]        sum_mantissa;
    logic signed [9:0]       sum_scale;
    logic [15:0]             vdet;
    logic signed [9:0]       vdet_scale;
  } wait_t;

  logic [15:0]             denominator_12;
  wait_t                   wait_next;
  wait_t [17:12]           waiting;
  logic [20:8][1:0]        gain_negative;

  always_ff @(posedge stage_clk[12]) begin
    denominator_12 <= denominator_sum[16] ? denominator_sum[16:1] : denominator_sum[15:0];
  end

  assign wait_next.denominator_scale = denominator_scale + {9'd0, denominator_sum[16]};
  assign wait_next.ue_top = {ue_top_11[1], ue_top_11[0]};
  assign wait_next.ue_scale = {ue_scale_11[1], ue_scale_11[0]};
  assign wait_next.sum_mantissa = {sum_mantissa_11[2], sum_mantissa_11[1], sum_mantissa_11[0]};
  assign wait_next.sum_scale = sum_scale_11;
  assign wait_next.vdet = vdet_11;
  assign wait_next.vdet_scale = vdet_scale_11;

  cda_lane_delay #(
    .WIDTH ($bits(wait_t)),
    .STAGES(1)
  ) u_wait (
    .stage_clk(stage_clk[12:12]),
    .d        (wait_next),
    .taps     (waiting[12:12])
  );

  // Stage 12: an earlier sample's covariance sums, v s, -v u2 and v P22 + det, on one exponent
  logic [15:0]       term_mantissa [3];
  logic signed [9:0] term_scale [3];
  logic signed [9:0] top_scale;
  logic signed [9:0] term_distance [3];
  wait_t             wait_rebased;

  assign term_mantissa[0] = vs_12[20] ? vs_12[20:5] : vs_12[19:4];
  assign term_scale[0] = vs_base_12 + (vs_12[20] ? 10'sd9 : 10'sd8);
  assign term_mantissa[1] = vu_12[20] ? vu_12[20:5] : vu_12[19:4];
  assign term_scale[1] = vu_base_12 + (vu_12[20] ? 10'sd9 : 10'sd8);
  assign term_mantissa[2] = waiting[12].sum_mantissa[2];
  assign term_scale[2] = waiting[12].sum_scale;

  always_comb begin
    top_scale = term_scale[0];
    if (term_scale[1] > top_scale) begin
      top_scale = term_scale[1];
    end
    if (term_scale[2] > top_scale) begin
      top_scale = term_scale[2];
    end
  end

  always_comb begin
    wait_rebased = waiting[12];
    if (keep[12].earlier) begin
      for (int term = 0; term < 3; term++) begin
        term_distance[term] = top_scale - term_scale[term];
        wait_rebased.sum_mantissa[term] = term_distance[term] > 10'sd15 ? 16'd0
                                        : term_mantissa[term] >> term_distance[term][3:0];
      end
      wait_rebased.sum_scale = top_scale;
    end else begin
      for (int term = 0; term < 3; term++) begin
        term_distance[term] = 10'sd0;
      end
    end
  end

  cda_lane_delay #(
    .WIDTH ($bits(wait_t)),
    .STAGES(5)
  ) u_wait_late (
    .stage_clk(stage_clk[17:13]),
    .d        (wait_rebased),
    .taps     (waiting[17:13])
  );

  cda_lane_delay #(
    .WIDTH (2),
    .STAGES(13)
  ) u_sign (
    .stage_clk(stage_clk[20:8]),
    .d        (sign_next),
    .taps     (gain_negative)
  );

  // Stages 12 to 16: reciprocal
  logic [15:0] gain;
  logic        gain_low;

  cda_lane_reciprocal u_reciprocal (
    .stage_clk  (stage_clk[17:13]),
    .denominator(denominator_12),
    .gain       (gain),
    .gain_low   (gain_low)
  );

  // Stage 17: gain products and their exponents
  logic signed [9:0] gain_scale;
  logic [31:0]       coefficient_product_19 [2];
  logic [31:0]       covariance_product_19 [3];
  logic [31:0]       det_product_19;

  assign gain_scale = (gain_low ? -10'sd31 : -10'sd30) - waiting[17].denominator_scale;

  for (genvar term = 0; term < 2; term++) begin : g_coefficient_product
    cda_lane_multiplier u_product (
      .first_clk(stage_clk[18]),
      .second_clk(stage_clk[19]),
      .multiplicand(waiting[17].ue_top[term]),
      .multiplier(gain),
      .product(coefficient_product_19[term])
    );
  end

  for (genvar term = 0; term < 3; term++) begin : g_covariance_product
    cda_lane_multiplier u_product (
      .first_clk(stage_clk[18]),
      .second_clk(stage_clk[19]),
      .multiplicand(waiting[17].sum_mantissa[term]),
      .multiplier(gain),
      .product(covariance_product_19[term])
    );
  end

  cda_lane_multiplier u_det_product (
    .first_clk(stage_clk[18]),
    .second_clk(stage_clk[19]),
    .multiplicand(waiting[17].vdet),
    .multiplier(gain),
    .product(det_product_19)
  );

  logic signed [9:0] coefficient_shift_18 [2];
  logic signed [9:0] coefficient_shift_19 [2];
  logic signed [9:0] p_exponent_base_18;
  logic signed [9:0] p_exponent_base_19;
  logic signed [9:0] det_exponent_base_18;
  logic signed [9:0] det_exponent_base_19;

  always_ff @(posedge stage_clk[18]) begin
    for (int term = 0; term < 2; term++) begin
      coefficient_shift_18[term] <= -10'sd13 - $signed(waiting[17].ue_scale[term]) - gain_scale;
    end
    p_exponent_base_18 <= gain_scale + waiting[17].sum_scale + 10'sd73;
    det_exponent_base_18 <= gain_scale + waiting[17].vdet_scale + 10'sd117;
  end

  always_ff @(posedge stage_clk[19]) begin
    coefficient_shift_19 <= coefficient_shift_18;
    p_exponent_base_19 <= p_exponent_base_18;
    det_exponent_base_19 <= det_exponent_base_18;
  end

  // Stage 19: scale the coefficient steps, pack covariance and determinant
  logic [19:0]       delta [2];
  logic              covariance_high;
  logic signed [9:0] p_exponent_sum;
  logic [15:0]       p_next [3];
  logic [5:0]        p_exponent_next;
  logic              det_high;
  logic signed [9:0] det_exponent_sum;
  logic [15:0]       det_next;
  logic [6:0]        det_exponent_next;

  for (genvar term = 0; term < 2; term++) begin : g_delta
    always_comb begin
      if (coefficient_product_19[term] == 32'd0) begin
        delta[term] = 20'd0;
      end else if (coefficient_shift_19[term] <= 10'sd11) begin
        delta[term] = 20'hFFFFF;
      end else begin
        delta[term] = 20'(coefficient_product_19[term] >> $unsigned(coefficient_shift_19[term]));
      end
    end
  end

  assign covariance_high = covariance_product_19[0][31] | covariance_product_19[1][31] | covariance_product_19[2][31];
  assign p_exponent_sum = p_exponent_base_19 + {9'd0, covariance_high};
  assign det_high = det_product_19[31];
  assign det_exponent_sum = det_exponent_base_19 + {9'd0, det_high};

  always_comb begin
    for (int term = 0; term < 3; term++) begin
      p_next[term] = covariance_high ? covariance_product_19[term][31:16] : covariance_product_19[term][30:15];
    end
    p_exponent_next = p_exponent_sum[5:0];
    if (p_exponent_sum < 10'sd0) begin
      p_next[0] = 16'd0;
      p_next[1] = 16'd0;
      p_next[2] = 16'd0;
      p_exponent_next = 6'd0;
    end else if (p_exponent_sum > 10'sd63) begin
      p_exponent_next = 6'd63;
    end
    // A single-time fit keeps P22 and P12, and P11 stays below the resolution of the shared exponent
    if (keep[19].single) begin
      p_next[0] = 16'd0;
      p_next[1] = 16'd0;
      p_next[2] = 16'h8000;
      p_exponent_next = 6'd63;
    end
    det_next = det_high ? det_product_19[31:16] : det_product_19[30:15];
    det_exponent_next = det_exponent_sum[6:0];
    if (det_exponent_sum < 10'sd0) begin
      det_next = 16'd0;
      det_exponent_next = 7'd0;
    end else if (det_exponent_sum > 10'sd127) begin
      det_exponent_next = 7'd127;
    end
  end

  logic [19:0] delta_20 [2];
  logic [15:0] p_20 [3];
  logic [5:0]  p_exponent_20;
  logic [12:0] det_20;
  logic [6:0]  det_exponent_20;
  logic [4:0]  count_20;

  always_ff @(posedge stage_clk[20]) begin
    delta_20 <= delta;
    p_20 <= p_next;
    p_exponent_20 <= p_exponent_next;
    det_20 <= det_next[15:3];
    det_exponent_20 <= det_exponent_next;
    count_20 <= keep[19].count == 5'd30 ? 5'd30 : keep[19].count + 5'd1;
  end

  // Stage 20: round the determinant to the 12 bits that the state keeps, carrying into its exponent
  logic [12:0] det_rounded;
  logic [10:0] det_stored;
  logic [6:0]  det_exponent_stored;

  assign det_rounded = {1'b0, det_20[12:1]} + {12'd0, det_20[0]};

  always_comb begin
    det_stored = det_rounded[10:0];
    det_exponent_stored = det_exponent_20;
    if (det_rounded[12]) begin
      if (det_exponent_20 == 7'd127) begin
        det_stored = 11'h7FF;
      end else begin
        det_stored = 11'd0;
        det_exponent_stored = det_exponent_20 + 7'd1;
      end
    end
  end

  // Stage 20: coefficient update with saturation
  logic signed [21:0] a_sum;
  logic signed [21:0] c_sum;
  logic signed [18:0] a_next;
  logic signed [19:0] c_next;

  assign a_sum = gain_negative[20][0] ? 22'($signed(keep[20].a)) - $signed({2'd0, delta_20[0]})
                                      : 22'($signed(keep[20].a)) + $signed({2'd0, delta_20[0]});
  assign c_sum = gain_negative[20][1] ? 22'($signed(keep[20].c)) - $signed({2'd0, delta_20[1]})
                                      : 22'($signed(keep[20].c)) + $signed({2'd0, delta_20[1]});

  always_comb begin
    a_next = a_sum[18:0];
    if (a_sum > 22'sd262143) begin
      a_next = 19'sh3FFFF;
    end else if (a_sum < -22'sd262144) begin
      a_next = -19'sh40000;
    end
    c_next = c_sum[19:0];
    if (c_sum > 22'sd524287) begin
      c_next = 20'sh7FFFF;
    end else if (c_sum < -22'sd524288) begin
      c_next = -20'sh80000;
    end
  end

  // Stage 20: next entry, empty after index 15 and the prior for a clamped first sample
  logic [127:0] updated_entry;
  logic [127:0] prior_entry;

  assign updated_entry = {det_exponent_stored, det_stored, keep[20].origin[11:8], p_exponent_20, p_20[2], p_20[1], p_20[0],
                          c_next, a_next, keep[20].origin[7:0], count_20 + 5'd1};
  assign prior_entry = {7'd127, 11'd0, keep[20].origin[11:8], 6'd63, 16'h8000, 16'h0000, 16'h8000, 20'd0, 19'd0,
                        keep[20].origin[7:0], 5'd1};

  logic                    write_21;
  logic [ADDRESS_BITS-1:0] write_contact_21;
  logic [127:0]            write_data_21;
  logic signed [18:0]      final_a_21;
  logic signed [19:0]      final_c_21;
  logic [4:0]              final_count_21;
  logic [15:0]             final_p22_21;
  logic [5:0]              final_p_exponent_21;
  logic [11:0]             final_origin_21;

  always_ff @(posedge stage_clk[21]) begin
    write_contact_21 <= tag[20].contact;
    write_21 <= tag[20].write;
    if (tag[20].index15) begin
      write_data_21 <= 128'd0;
    end else if (tag[20].weighted) begin
      write_data_21 <= updated_entry;
    end else begin
      write_data_21 <= prior_entry;
    end
    final_a_21 <= tag[20].weighted ? a_next : keep[20].a;
    final_c_21 <= tag[20].weighted ? c_next : keep[20].c;
    final_count_21 <= tag[20].weighted ? count_20 : keep[20].count;
    final_p22_21 <= tag[20].weighted ? p_20[2] : keep[20].p22;
    final_p_exponent_21 <= tag[20].weighted ? p_exponent_20 : keep[20].p_exponent;
    final_origin_21 <= keep[20].origin;
  end

  assign write_enable = valid[HAZARD_DEPTH] & write_21;
  assign write_address = write_contact_21;
  assign write_data = write_data_21;

  // Stages 21 to 23: result record
  cda_lane_record #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_record (
    .stage_clk  (stage_clk[23:22]),
    .contact    (write_contact_21),
    .a          (final_a_21),
    .c          (final_c_21),
    .count      (final_count_21),
    .p22        (final_p22_21),
    .p_exponent (final_p_exponent_21),
    .origin     (final_origin_21),
    .record     (record)
  );

  assign record_valid = valid[LAST] & tag[LAST].record;

  // Hazard view of the stages up to the write
  for (genvar stage = 1; stage <= HAZARD_DEPTH; stage++) begin : g_hazard
    assign stage_valid[stage] = valid[stage];
    if (stage == 1) begin : g_first
      assign stage_contact[stage] = contact_1;
    end else if (stage == 2) begin : g_second
      assign stage_contact[stage] = contact_2;
    end else begin : g_later
      assign stage_contact[stage] = tag[stage].contact;
    end
  end

endmodule
