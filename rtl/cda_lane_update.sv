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

  // Stored exponent biases; a stored exponent of 0 is zero
  localparam logic signed [9:0] D1_BIAS = 10'sd70;
  localparam logic signed [9:0] S_BIAS = 10'sd40;
  localparam logic signed [9:0] H_BIAS = 10'sd80;

  typedef struct packed {
    logic [ADDRESS_BITS-1:0] contact;
    logic                    index15;
    logic                    write;
    logic                    weighted;
    logic                    record;
  } tag_t;

  // Entry fields as the state keeps them
  typedef struct packed {
    logic [29:0]        t0;
    logic signed [18:0] a;
    logic [4:0]         count;
    logic               tau_negative;
    logic               ya_negative;
  } mean_t;

  typedef struct packed {
    logic [6:0]  exponent;
    logic [15:0] mantissa;
  } stored_t;

  typedef struct packed {
    logic        negative;
    logic [6:0]  exponent;
    logic [15:0] mantissa;
  } stored_signed_t;

  typedef struct packed {
    logic [15:0]       mantissa;
    logic [4:0]        zeros;
  } fixed_float_t;

  logic                      [LAST:0] valid /* verilator split_var */;
  logic                      [LAST:1] stage_clk;
  tag_t                      tag_next;
  tag_t  [LAST:3]            tag;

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
  logic [4:0] fill;
  logic       start;
  logic       started;
  logic       open;
  logic       fresh;

  assign fill = state_2[4:0];
  assign start = index_2 == 4'd0;
  assign started = |fill;
  assign open = start | started;
  // The first weighted sample of a fit moves the reference time to its own
  assign fresh = start | (fill == 5'd1 & ~noweight_2);
  assign dropped = valid[2] & ~open;
  assign release_credit = dropped & (&index_2);

  mean_t          mean_2;
  stored_t        d1_2;
  stored_t        s_2;
  stored_signed_t h_2;

  assign mean_2.t0 = fresh ? {time_2, 18'd0} : state_2[34:5];
  assign mean_2.a = start ? 19'sd0 : state_2[53:35];
  assign mean_2.count = start ? 5'd0 : fill - 5'd1;
  assign d1_2 = start ? {7'd75, 16'h8000} : state_2[76:54];
  assign s_2 = start ? {7'd25, 16'h8000} : state_2[99:77];
  assign h_2 = start ? '0 : state_2[123:100];

  // Elapsed time from t0 and sample minus mean, both ways round
  logic [30:0]        tau_forward;
  logic [30:0]        tau_backward;
  logic signed [19:0] y_scaled;
  logic signed [19:0] ya_forward;
  logic signed [19:0] ya_backward;

  assign tau_forward = {1'b0, time_2, 18'd0} - {1'b0, mean_2.t0};
  assign tau_backward = {1'b0, mean_2.t0} - {1'b0, time_2, 18'd0};
  assign y_scaled = {logval_2[15], logval_2, 3'd0};
  assign ya_forward = y_scaled - $signed({mean_2.a[18], mean_2.a});
  assign ya_backward = $signed({mean_2.a[18], mean_2.a}) - y_scaled;
  assign mean_2.tau_negative = tau_forward[30];
  assign mean_2.ya_negative = ya_forward[19];

  // Order v and d1 for their sum
  logic signed [9:0] v_exponent_2;
  logic signed [9:0] d1_exponent_2;
  logic              d1_larger;

  assign v_exponent_2 = -10'sd14 - $signed({5'd0, var_2[12:8]});
  assign d1_exponent_2 = $signed({3'd0, d1_2.exponent}) - D1_BIAS;
  assign d1_larger = d1_2.exponent != 7'd0 && d1_exponent_2 > v_exponent_2;

  assign tag_next.contact = contact_2;
  assign tag_next.index15 = &index_2;
  // A clamped sample leaves an open fit as it is, so it writes nothing
  assign tag_next.write = start | (started & ((&index_2) | ~noweight_2));
  assign tag_next.weighted = open & ~noweight_2;
  assign tag_next.record = open & (&index_2);

  // Carry the tag and the entry down the pipeline
  cda_lane_delay #(
    .WIDTH ($bits(tag_t)),
    .STAGES(LAST - 2)
  ) u_tag (
    .stage_clk(stage_clk[LAST:3]),
    .d        (tag_next),
    .taps     (tag)
  );

  mean_t [17:3] mean;

  cda_lane_delay #(
    .WIDTH ($bits(mean_t)),
    .STAGES(15)
  ) u_mean (
    .stage_clk(stage_clk[17:3]),
    .d        (mean_2),
    .taps     (mean)
  );

  stored_t [13:3] s_kept;

  cda_lane_delay #(
    .WIDTH ($bits(stored_t)),
    .STAGES(11)
  ) u_s_kept (
    .stage_clk(stage_clk[13:3]),
    .d        (s_2),
    .taps     (s_kept)
  );

  stored_signed_t [14:3] h_kept;

  cda_lane_delay #(
    .WIDTH ($bits(stored_signed_t)),
    .STAGES(12)
  ) u_h_kept (
    .stage_clk(stage_clk[14:3]),
    .d        (h_2),
    .taps     (h_kept)
  );

  logic [12:3][12:0] var_kept;

  cda_lane_delay #(
    .WIDTH (13),
    .STAGES(10)
  ) u_var (
    .stage_clk(stage_clk[12:3]),
    .d        (var_2),
    .taps     (var_kept)
  );

  stored_t [9:3] d1_kept;

  cda_lane_delay #(
    .WIDTH ($bits(stored_t)),
    .STAGES(7)
  ) u_d1 (
    .stage_clk(stage_clk[9:3]),
    .d        (d1_2),
    .taps     (d1_kept)
  );

  logic [15:0] s1_small;
  logic [4:0]  s1_distance;

  always_comb begin
    s1_small = d1_2.mantissa;
    s1_distance = v_exponent_2 - d1_exponent_2 > 10'sd23 ? 5'd24 : 5'(v_exponent_2 - d1_exponent_2);
    if (d1_2.exponent == 7'd0) begin
      s1_small = 16'd0;
      s1_distance = 5'd0;
    end else if (d1_larger) begin
      s1_small = {1'b1, var_2[7:0], 7'd0};
      s1_distance = d1_exponent_2 - v_exponent_2 > 10'sd23 ? 5'd24 : 5'(d1_exponent_2 - v_exponent_2);
    end
  end

  logic [29:0]       tau_magnitude_3;
  logic [19:0]       ya_magnitude_3;
  logic [15:0]       s1_big_3;
  logic [23:0]       s1_aligned_3;
  logic signed [9:0] s1_exponent_3;

  always_ff @(posedge stage_clk[3]) begin
    tau_magnitude_3 <= tau_forward[30] ? tau_backward[29:0] : tau_forward[29:0];
    ya_magnitude_3 <= ya_forward[19] ? ya_backward : ya_forward;
    s1_big_3 <= d1_larger ? d1_2.mantissa : {1'b1, var_2[7:0], 7'd0};
    s1_exponent_3 <= d1_larger ? d1_exponent_2 : v_exponent_2;
    s1_aligned_3 <= {s1_small, 8'd0} >> s1_distance;
  end

  // Stage 3: normalize elapsed time and sample minus mean, and sum v and d1
  fixed_float_t tau_3;
  fixed_float_t ya_3;

  cda_lane_normalize #(.WIDTH(30)) u_normalize_tau (
    .value   (tau_magnitude_3),
    .mantissa(tau_3.mantissa),
    .zeros   (tau_3.zeros)
  );

  cda_lane_normalize #(.WIDTH(20)) u_normalize_ya (
    .value   (ya_magnitude_3),
    .mantissa(ya_3.mantissa),
    .zeros   (ya_3.zeros)
  );

  logic [24:0] s1_total;
  logic [15:0] s1_mantissa;
  logic [1:0]  s1_increment;

  assign s1_total = {1'b0, s1_big_3, 8'd0} + {1'b0, s1_aligned_3};

  cda_lane_round_sum u_round_s1 (
    .value    (s1_total),
    .mantissa (s1_mantissa),
    .increment(s1_increment)
  );

  logic [15:0]       s1_mantissa_4;
  logic signed [9:0] s1_exponent_4;

  always_ff @(posedge stage_clk[4]) begin
    s1_mantissa_4 <= s1_mantissa;
    s1_exponent_4 <= s1_exponent_3 + $signed({8'd0, s1_increment});
  end

  fixed_float_t [14:4] tau;
  fixed_float_t [14:4] ya;

  cda_lane_delay #(
    .WIDTH ($bits(fixed_float_t)),
    .STAGES(11)
  ) u_tau (
    .stage_clk(stage_clk[14:4]),
    .d        (tau_3),
    .taps     (tau)
  );

  cda_lane_delay #(
    .WIDTH ($bits(fixed_float_t)),
    .STAGES(11)
  ) u_ya (
    .stage_clk(stage_clk[14:4]),
    .d        (ya_3),
    .taps     (ya)
  );

  // Exponents of the elapsed time and of the sample minus mean (18 and 13 fraction bits)
  function automatic logic signed [9:0] tau_exponent(input fixed_float_t value);
    return -10'sd4 - $signed({5'd0, value.zeros});
  endfunction

  function automatic logic signed [9:0] ya_exponent(input fixed_float_t value);
    return -10'sd9 - $signed({5'd0, value.zeros});
  endfunction

  // Take the top 16 bits of a product of two normalized mantissas
  function automatic logic [15:0] product_mantissa(input logic [31:0] product);
    return product[31] ? product[31:16] : product[30:15];
  endfunction

  function automatic logic signed [9:0] product_shift(input logic [31:0] product);
    return product[31] ? 10'sd16 : 10'sd15;
  endfunction

  // Stages 4 to 6: elapsed time squared and times sample minus mean
  logic [31:0] tau_tau_6;
  logic [31:0] tau_ya_6;

  cda_lane_multiplier u_tau_tau (
    .first_clk   (stage_clk[5]),
    .second_clk  (stage_clk[6]),
    .multiplicand(tau[4].mantissa),
    .multiplier  (tau[4].mantissa),
    .product     (tau_tau_6)
  );

  cda_lane_multiplier u_tau_ya (
    .first_clk   (stage_clk[5]),
    .second_clk  (stage_clk[6]),
    .multiplicand(tau[4].mantissa),
    .multiplier  (ya[4].mantissa),
    .product     (tau_ya_6)
  );

  // Stages 5 to 9: r = 1 / (v + d1)
  logic [15:0] r_mantissa;
  logic        r_low;

  cda_lane_reciprocal u_reciprocal_s1 (
    .stage_clk  (stage_clk[9:5]),
    .denominator(s1_mantissa_4),
    .gain       (r_mantissa),
    .gain_low   (r_low)
  );

  logic [9:5][9:0] s1_exponent;

  cda_lane_delay #(
    .WIDTH (10),
    .STAGES(5)
  ) u_s1_exponent (
    .stage_clk(stage_clk[9:5]),
    .d        (s1_exponent_4),
    .taps     (s1_exponent)
  );

  // Stage 6: normalize the two products
  logic [15:0]       tau_tau_mantissa_7;
  logic signed [9:0] tau_tau_exponent_7;
  logic              tau_tau_zero_7;
  logic [15:0]       tau_ya_mantissa_7;
  logic signed [9:0] tau_ya_exponent_7;
  logic              tau_ya_zero_7;

  always_ff @(posedge stage_clk[7]) begin
    tau_tau_mantissa_7 <= product_mantissa(tau_tau_6);
    tau_tau_exponent_7 <= 10'sd2 * tau_exponent(tau[6]) + product_shift(tau_tau_6);
    tau_tau_zero_7 <= ~tau[6].mantissa[15];
    tau_ya_mantissa_7 <= product_mantissa(tau_ya_6);
    tau_ya_exponent_7 <= tau_exponent(tau[6]) + ya_exponent(ya[6]) + product_shift(tau_ya_6);
    tau_ya_zero_7 <= ~tau[6].mantissa[15] | ~ya[6].mantissa[15];
  end

  logic [15:0]       tau_tau_mantissa_9;
  logic signed [9:0] tau_tau_exponent_9;
  logic              tau_tau_zero_9;
  logic [15:0]       tau_ya_mantissa_9;
  logic signed [9:0] tau_ya_exponent_9;
  logic              tau_ya_zero_9;
  logic [15:0]       tau_tau_mantissa_8;
  logic signed [9:0] tau_tau_exponent_8;
  logic              tau_tau_zero_8;
  logic [15:0]       tau_ya_mantissa_8;
  logic signed [9:0] tau_ya_exponent_8;
  logic              tau_ya_zero_8;

  always_ff @(posedge stage_clk[8]) begin
    tau_tau_mantissa_8 <= tau_tau_mantissa_7;
    tau_tau_exponent_8 <= tau_tau_exponent_7;
    tau_tau_zero_8 <= tau_tau_zero_7;
    tau_ya_mantissa_8 <= tau_ya_mantissa_7;
    tau_ya_exponent_8 <= tau_ya_exponent_7;
    tau_ya_zero_8 <= tau_ya_zero_7;
  end

  always_ff @(posedge stage_clk[9]) begin
    tau_tau_mantissa_9 <= tau_tau_mantissa_8;
    tau_tau_exponent_9 <= tau_tau_exponent_8;
    tau_tau_zero_9 <= tau_tau_zero_8;
    tau_ya_mantissa_9 <= tau_ya_mantissa_8;
    tau_ya_exponent_9 <= tau_ya_exponent_8;
    tau_ya_zero_9 <= tau_ya_zero_8;
  end

  // Stages 10 and 11: omega = d1 r, omega_bar = v r, r tau^2 and r tau (y - a)
  logic [31:0] omega_11;
  logic [31:0] omega_bar_11;
  logic [31:0] r_tau_tau_11;
  logic [31:0] r_tau_ya_11;

  cda_lane_multiplier u_omega (
    .first_clk   (stage_clk[10]),
    .second_clk  (stage_clk[11]),
    .multiplicand(d1_kept[9].mantissa),
    .multiplier  (r_mantissa),
    .product     (omega_11)
  );

  cda_lane_multiplier u_omega_bar (
    .first_clk   (stage_clk[10]),
    .second_clk  (stage_clk[11]),
    .multiplicand({1'b1, var_kept[9][7:0], 7'd0}),
    .multiplier  (r_mantissa),
    .product     (omega_bar_11)
  );

  cda_lane_multiplier u_r_tau_tau (
    .first_clk   (stage_clk[10]),
    .second_clk  (stage_clk[11]),
    .multiplicand(tau_tau_mantissa_9),
    .multiplier  (r_mantissa),
    .product     (r_tau_tau_11)
  );

  cda_lane_multiplier u_r_tau_ya (
    .first_clk   (stage_clk[10]),
    .second_clk  (stage_clk[11]),
    .multiplicand(tau_ya_mantissa_9),
    .multiplier  (r_mantissa),
    .product     (r_tau_ya_11)
  );

  logic signed [9:0] r_exponent_10;
  logic signed [9:0] r_exponent_11;
  logic signed [9:0] d1_exponent_10;
  logic signed [9:0] d1_exponent_11;
  logic              d1_zero_10;
  logic              d1_zero_11;
  logic signed [9:0] tau_tau_exponent_10;
  logic signed [9:0] tau_tau_exponent_11;
  logic              tau_tau_zero_10;
  logic              tau_tau_zero_11;
  logic signed [9:0] tau_ya_exponent_10;
  logic signed [9:0] tau_ya_exponent_11;
  logic              tau_ya_zero_10;
  logic              tau_ya_zero_11;

  always_ff @(posedge stage_clk[10]) begin
    r_exponent_10 <= (r_low ? -10'sd31 : -10'sd30) - $signed(s1_exponent[9]);
    d1_exponent_10 <= $signed({3'd0, d1_kept[9].exponent}) - D1_BIAS;
    d1_zero_10 <= d1_kept[9].exponent == 7'd0;
    tau_tau_exponent_10 <= tau_tau_exponent_9;
    tau_tau_zero_10 <= tau_tau_zero_9;
    tau_ya_exponent_10 <= tau_ya_exponent_9;
    tau_ya_zero_10 <= tau_ya_zero_9;
  end

  always_ff @(posedge stage_clk[11]) begin
    r_exponent_11 <= r_exponent_10;
    d1_exponent_11 <= d1_exponent_10;
    d1_zero_11 <= d1_zero_10;
    tau_tau_exponent_11 <= tau_tau_exponent_10;
    tau_tau_zero_11 <= tau_tau_zero_10;
    tau_ya_exponent_11 <= tau_ya_exponent_10;
    tau_ya_zero_11 <= tau_ya_zero_10;
  end

  // Stage 11: take the smaller share of the step, and order the terms of S and h
  logic signed [9:0] v_exponent_11;
  logic signed [9:0] omega_exponent;
  logic signed [9:0] omega_bar_exponent;
  logic              share_small;
  logic [15:0]       r_tau_tau_mantissa;
  logic signed [9:0] r_tau_tau_exponent;
  logic [15:0]       r_tau_ya_mantissa;
  logic signed [9:0] r_tau_ya_exponent;
  logic              r_tau_ya_negative;
  logic signed [9:0] s_exponent_11;
  logic signed [9:0] h_exponent_11;
  logic              h_zero_11;
  logic              s_swap;
  logic              h_swap;
  logic signed [9:0] s_distance;
  logic signed [9:0] h_distance;

  assign v_exponent_11 = -10'sd14 - $signed({5'd0, var_kept[11][12:8]});
  assign omega_exponent = d1_exponent_11 + r_exponent_11 + product_shift(omega_11);
  assign omega_bar_exponent = v_exponent_11 + r_exponent_11 + product_shift(omega_bar_11);
  // omega below 1/2 moves the mean by omega times the step, otherwise by the step less omega_bar times it
  assign share_small = d1_zero_11 | omega_exponent <= -10'sd17;

  assign r_tau_tau_mantissa = tau_tau_zero_11 ? 16'd0 : product_mantissa(r_tau_tau_11);
  assign r_tau_tau_exponent = r_exponent_11 + tau_tau_exponent_11 + product_shift(r_tau_tau_11);
  assign r_tau_ya_mantissa = tau_ya_zero_11 ? 16'd0 : product_mantissa(r_tau_ya_11);
  assign r_tau_ya_exponent = r_exponent_11 + tau_ya_exponent_11 + product_shift(r_tau_ya_11);
  assign r_tau_ya_negative = mean[11].tau_negative ^ mean[11].ya_negative;

  assign s_exponent_11 = $signed({3'd0, s_kept[11].exponent}) - S_BIAS;
  assign h_exponent_11 = $signed({3'd0, h_kept[11].exponent}) - H_BIAS;
  assign h_zero_11 = h_kept[11].exponent == 7'd0;
  assign s_swap = ~tau_tau_zero_11 & r_tau_tau_exponent > s_exponent_11;
  assign h_swap = h_zero_11 | (~tau_ya_zero_11 & (r_tau_ya_exponent > h_exponent_11
                  || (r_tau_ya_exponent == h_exponent_11 && r_tau_ya_mantissa > h_kept[11].mantissa)));
  assign s_distance = s_swap ? r_tau_tau_exponent - s_exponent_11 : s_exponent_11 - r_tau_tau_exponent;
  assign h_distance = h_swap ? r_tau_ya_exponent - h_exponent_11 : h_exponent_11 - r_tau_ya_exponent;

  logic [15:0]       share_mantissa_12;
  logic signed [9:0] share_exponent_12;
  logic              share_small_12;
  logic [15:0]       omega_mantissa_12;
  logic signed [9:0] omega_exponent_12;
  logic              omega_zero_12;
  logic [15:0]       s_big_12;
  logic [15:0]       s_small_12;
  logic [4:0]        s_distance_12;
  logic signed [9:0] s_exponent_12;
  logic [15:0]       h_big_12;
  logic [15:0]       h_small_12;
  logic [4:0]        h_distance_12;
  logic signed [9:0] h_exponent_12;
  logic              h_negative_12;
  logic              h_subtract_12;

  always_ff @(posedge stage_clk[12]) begin
    share_small_12 <= share_small;
    share_mantissa_12 <= share_small ? (d1_zero_11 ? 16'd0 : product_mantissa(omega_11))
                                     : product_mantissa(omega_bar_11);
    share_exponent_12 <= share_small ? omega_exponent : omega_bar_exponent;
    omega_mantissa_12 <= d1_zero_11 ? 16'd0 : product_mantissa(omega_11);
    omega_exponent_12 <= omega_exponent;
    omega_zero_12 <= d1_zero_11;

    s_big_12 <= s_swap ? r_tau_tau_mantissa : s_kept[11].mantissa;
    s_small_12 <= s_swap ? s_kept[11].mantissa : r_tau_tau_mantissa;
    s_exponent_12 <= s_swap ? r_tau_tau_exponent : s_exponent_11;
    s_distance_12 <= tau_tau_zero_11 || s_distance > 10'sd23 ? 5'd24 : 5'(s_distance);

    h_big_12 <= h_swap ? r_tau_ya_mantissa : h_kept[11].mantissa;
    h_small_12 <= h_swap ? (h_zero_11 ? 16'd0 : h_kept[11].mantissa) : r_tau_ya_mantissa;
    h_exponent_12 <= h_swap ? r_tau_ya_exponent : h_exponent_11;
    h_distance_12 <= h_zero_11 || tau_ya_zero_11 || h_distance > 10'sd23 ? 5'd24 : 5'(h_distance);
    h_negative_12 <= h_swap ? r_tau_ya_negative : h_kept[11].negative;
    h_subtract_12 <= r_tau_ya_negative != h_kept[11].negative;
  end

  // Stages 12 to 14: the share times the step, and the next d1 = v omega
  logic [31:0] share_tau_14;
  logic [31:0] share_ya_14;
  logic [31:0] d1_next_14;

  cda_lane_multiplier u_share_tau (
    .first_clk   (stage_clk[13]),
    .second_clk  (stage_clk[14]),
    .multiplicand(share_mantissa_12),
    .multiplier  (tau[12].mantissa),
    .product     (share_tau_14)
  );

  cda_lane_multiplier u_share_ya (
    .first_clk   (stage_clk[13]),
    .second_clk  (stage_clk[14]),
    .multiplicand(share_mantissa_12),
    .multiplier  (ya[12].mantissa),
    .product     (share_ya_14)
  );

  cda_lane_multiplier u_d1_next (
    .first_clk   (stage_clk[13]),
    .second_clk  (stage_clk[14]),
    .multiplicand({1'b1, var_kept[12][7:0], 7'd0}),
    .multiplier  (omega_mantissa_12),
    .product     (d1_next_14)
  );

  logic signed [9:0] share_tau_exponent_13;
  logic signed [9:0] share_ya_exponent_13;
  logic signed [9:0] d1_next_exponent_13;
  logic              d1_next_zero_13;
  logic              share_small_13;
  logic signed [9:0] share_tau_exponent_14;
  logic signed [9:0] share_ya_exponent_14;
  logic signed [9:0] d1_next_exponent_14;
  logic              d1_next_zero_14;
  logic              share_small_14;
  logic              share_zero_13;
  logic              share_zero_14;

  always_ff @(posedge stage_clk[13]) begin
    share_tau_exponent_13 <= share_exponent_12 + tau_exponent(tau[12]);
    share_ya_exponent_13 <= share_exponent_12 + ya_exponent(ya[12]);
    d1_next_exponent_13 <= -10'sd14 - $signed({5'd0, var_kept[12][12:8]}) + omega_exponent_12;
    d1_next_zero_13 <= omega_zero_12;
    share_small_13 <= share_small_12;
    share_zero_13 <= ~share_mantissa_12[15];
  end

  always_ff @(posedge stage_clk[14]) begin
    share_tau_exponent_14 <= share_tau_exponent_13;
    share_ya_exponent_14 <= share_ya_exponent_13;
    d1_next_exponent_14 <= d1_next_exponent_13;
    d1_next_zero_14 <= d1_next_zero_13;
    share_small_14 <= share_small_13;
    share_zero_14 <= share_zero_13;
  end

  // Stage 12: add the new terms to S and h
  logic [24:0]       s_total;
  logic [15:0]       s_mantissa;
  logic [1:0]        s_increment;
  logic [24:0]       h_aligned;
  logic [24:0]       h_total_13;
  logic signed [9:0] h_exponent_13;
  logic              h_negative_13;

  assign s_total = {1'b0, s_big_12, 8'd0} + ({1'b0, s_small_12, 8'd0} >> s_distance_12);
  assign h_aligned = {1'b0, h_small_12, 8'd0} >> h_distance_12;

  cda_lane_round_sum u_round_s (
    .value    (s_total),
    .mantissa (s_mantissa),
    .increment(s_increment)
  );

  logic [15:0]       s_mantissa_13;
  logic signed [9:0] s_exponent_13;

  always_ff @(posedge stage_clk[13]) begin
    s_mantissa_13 <= s_mantissa;
    s_exponent_13 <= s_exponent_12 + $signed({8'd0, s_increment});
    h_total_13 <= h_subtract_12 ? {1'b0, h_big_12, 8'd0} - h_aligned : {1'b0, h_big_12, 8'd0} + h_aligned;
    h_exponent_13 <= h_exponent_12 - 10'sd8;
    h_negative_13 <= h_negative_12;
  end

  // Stage 13: keep S in its stored range, saturating, and take the one the record uses
  logic signed [9:0] s_stored;
  stored_t           s_next;
  stored_t           s_final;

  assign s_stored = s_exponent_13 + S_BIAS;

  always_comb begin
    s_next = {s_stored[6:0], s_mantissa_13};
    if (s_stored > 10'sd127) begin
      s_next = {7'd127, 16'hFFFF};
    end else if (s_stored < 10'sd1) begin
      s_next = '0;
    end
  end

  assign s_final = tag[13].weighted ? s_next : s_kept[13];

  // Stage 13: normalize and round h
  logic [15:0]       h_mantissa;
  logic signed [5:0] h_shift;
  logic              h_zero;

  cda_lane_round u_round_h (
    .value   (h_total_13),
    .mantissa(h_mantissa),
    .shift   (h_shift),
    .zero    (h_zero)
  );

  stored_t           s_final_14;
  logic [15:0]       h_mantissa_14;
  logic signed [9:0] h_exponent_14;
  logic              h_negative_14;
  logic              h_zero_14;

  always_ff @(posedge stage_clk[14]) begin
    s_final_14 <= s_final;
    h_mantissa_14 <= h_mantissa;
    h_exponent_14 <= h_exponent_13 + 10'(h_shift);
    h_negative_14 <= h_negative_13;
    h_zero_14 <= h_zero;
  end

  // Stages 14 to 18: 1 / S for the record
  logic [15:0] s_reciprocal_mantissa;
  logic        s_reciprocal_low;

  cda_lane_reciprocal u_reciprocal_s (
    .stage_clk  (stage_clk[18:14]),
    .denominator(s_final.mantissa),
    .gain       (s_reciprocal_mantissa),
    .gain_low   (s_reciprocal_low)
  );

  // Stage 14: keep h in its stored range, flushing small values and saturating large ones
  logic signed [9:0] h_stored;
  stored_signed_t    h_next;
  stored_signed_t    h_final;

  assign h_stored = h_exponent_14 + H_BIAS;

  always_comb begin
    h_next = {h_negative_14, h_stored[6:0], h_mantissa_14};
    if (h_zero_14 || h_stored < 10'sd1) begin
      h_next = '0;
    end else if (h_stored > 10'sd127) begin
      h_next = {h_negative_14, 7'd127, 16'hFFFF};
    end
  end

  assign h_final = tag[14].weighted ? h_next : h_kept[14];

  // Stage 14: the share's steps as fixed point, and the truncated steps themselves
  function automatic logic [31:0] to_fixed(input logic [15:0] mantissa, input logic signed [9:0] shift);
    logic [16:0] halves;
    logic [4:0]  distance;
    if (shift >= 10'sd0) begin
      return 32'(mantissa) << shift[4:0];
    end
    distance = -shift > 10'sd31 ? 5'd31 : 5'(-shift);
    halves = {mantissa, 1'b0} >> distance;
    return 32'((18'(halves) + 18'd1) >> 1);
  endfunction

  logic [15:0]    share_tau_mantissa;
  logic [15:0]    share_ya_mantissa;
  logic [15:0]    d1_next_mantissa;
  logic signed [9:0] d1_next_exponent;
  logic signed [9:0] d1_next_stored;

  assign share_tau_mantissa = share_zero_14 ? 16'd0 : product_mantissa(share_tau_14);
  assign share_ya_mantissa = share_zero_14 ? 16'd0 : product_mantissa(share_ya_14);
  assign d1_next_mantissa = product_mantissa(d1_next_14);
  assign d1_next_exponent = d1_next_exponent_14 + product_shift(d1_next_14);
  assign d1_next_stored = d1_next_exponent + D1_BIAS;

  logic [31:0]       share_tau_15;
  logic [31:0]       share_ya_15;
  logic [29:0]       tau_step_15;
  logic [19:0]       ya_step_15;
  logic              share_small_15;
  stored_t           d1_next_15;
  stored_signed_t    h_final_15;

  always_ff @(posedge stage_clk[15]) begin
    share_tau_15 <= to_fixed(share_tau_mantissa, share_tau_exponent_14 + product_shift(share_tau_14) + 10'sd18);
    share_ya_15 <= to_fixed(share_ya_mantissa, share_ya_exponent_14 + product_shift(share_ya_14) + 10'sd13);
    tau_step_15 <= 30'({tau[14].mantissa, 14'd0} >> tau[14].zeros);
    ya_step_15 <= 20'({ya[14].mantissa, 4'd0} >> ya[14].zeros);
    share_small_15 <= share_small_14;
    if (d1_next_zero_14 || d1_next_stored < 10'sd1) begin
      d1_next_15 <= '0;
    end else if (d1_next_stored > 10'sd127) begin
      d1_next_15 <= {7'd127, d1_next_mantissa};
    end else begin
      d1_next_15 <= {d1_next_stored[6:0], d1_next_mantissa};
    end
    h_final_15 <= h_final;
  end

  // Stage 15: the steps of the mean and its time
  logic signed [32:0] t0_step;
  logic signed [22:0] a_step;
  logic signed [32:0] t0_step_16;
  logic signed [22:0] a_step_16;
  stored_t            d1_next_16;

  assign t0_step = share_small_15 ? $signed({1'b0, share_tau_15})
                                  : $signed({3'd0, tau_step_15}) - $signed({1'b0, share_tau_15});
  assign a_step = share_small_15 ? $signed(23'(share_ya_15))
                                 : $signed({3'd0, ya_step_15}) - $signed(23'(share_ya_15));

  always_ff @(posedge stage_clk[16]) begin
    t0_step_16 <= t0_step;
    a_step_16 <= a_step;
    d1_next_16 <= d1_next_15;
  end

  // Stage 16: move the mean and its time
  logic signed [32:0] t0_sum_17;
  logic signed [22:0] a_sum_17;
  stored_t            d1_next_17;

  always_ff @(posedge stage_clk[17]) begin
    t0_sum_17 <= mean[16].tau_negative ? $signed({3'd0, mean[16].t0}) - t0_step_16
                                       : $signed({3'd0, mean[16].t0}) + t0_step_16;
    a_sum_17 <= mean[16].ya_negative ? $signed({{4{mean[16].a[18]}}, mean[16].a}) - a_step_16
                                     : $signed({{4{mean[16].a[18]}}, mean[16].a}) + a_step_16;
    d1_next_17 <= d1_next_16;
  end

  // Stage 17: hold the mean and its time to their ranges, and count the sample
  logic [29:0]        t0_next;
  logic signed [18:0] a_next;
  logic [4:0]         count_next;

  always_comb begin
    t0_next = t0_sum_17[29:0];
    if (t0_sum_17 < 33'sd0) begin
      t0_next = 30'd0;
    end else if (t0_sum_17 > 33'sh3FFFFFFF) begin
      t0_next = 30'h3FFFFFFF;
    end
    a_next = a_sum_17[18:0];
    if (a_sum_17 > 23'sd262143) begin
      a_next = 19'sh3FFFF;
    end else if (a_sum_17 < -23'sd262144) begin
      a_next = -19'sh40000;
    end
  end

  assign count_next = mean[17].count == 5'd30 ? 5'd30 : mean[17].count + 5'd1;

  typedef struct packed {
    logic [29:0]        t0;
    logic signed [18:0] a;
    logic [4:0]         count;
    stored_t            d1;
  } result_t;

  result_t result_next;
  result_t [20:18] result;

  assign result_next.t0 = tag[17].weighted ? t0_next : mean[17].t0;
  assign result_next.a = tag[17].weighted ? a_next : mean[17].a;
  assign result_next.count = tag[17].weighted ? count_next : mean[17].count;
  assign result_next.d1 = d1_next_17;

  cda_lane_delay #(
    .WIDTH ($bits(result_t)),
    .STAGES(3)
  ) u_result (
    .stage_clk(stage_clk[20:18]),
    .d        (result_next),
    .taps     (result)
  );

  stored_t [20:15] s_entry;

  cda_lane_delay #(
    .WIDTH ($bits(stored_t)),
    .STAGES(6)
  ) u_s_entry (
    .stage_clk(stage_clk[20:15]),
    .d        (s_final_14),
    .taps     (s_entry)
  );

  stored_signed_t [20:16] h_entry;

  cda_lane_delay #(
    .WIDTH ($bits(stored_signed_t)),
    .STAGES(5)
  ) u_h_entry (
    .stage_clk(stage_clk[20:16]),
    .d        (h_final_15),
    .taps     (h_entry)
  );

  // Stages 19 and 20: c = h / S
  logic [18:15][9:0] s_reciprocal_exponent;

  cda_lane_delay #(
    .WIDTH (10),
    .STAGES(4)
  ) u_s_exponent (
    .stage_clk(stage_clk[18:15]),
    .d        ($signed({3'd0, s_final_14.exponent}) - S_BIAS),
    .taps     (s_reciprocal_exponent)
  );

  logic [31:0] c_20;

  cda_lane_multiplier u_c (
    .first_clk   (stage_clk[19]),
    .second_clk  (stage_clk[20]),
    .multiplicand(h_entry[18].mantissa),
    .multiplier  (s_reciprocal_mantissa),
    .product     (c_20)
  );

  // Stage 18: slope variance 2^16 / S in the variance format
  logic signed [9:0] r2_exponent;
  logic signed [9:0] quality_exponent;
  logic [12:0]       quality_19;
  logic [12:0]       quality_20;
  logic [12:0]       quality_21;
  logic signed [9:0] c_exponent_19;
  logic signed [9:0] c_exponent_20;
  logic              c_zero_19;
  logic              c_zero_20;
  logic              c_negative_19;
  logic              c_negative_20;

  assign r2_exponent = (s_reciprocal_low ? -10'sd31 : -10'sd30) - $signed(s_reciprocal_exponent[18]);
  assign quality_exponent = -10'sd30 - r2_exponent;

  always_ff @(posedge stage_clk[19]) begin
    quality_19 <= {quality_exponent[4:0], s_reciprocal_mantissa[14:7]};
    if (quality_exponent < 10'sd0) begin
      quality_19 <= {5'd0, 8'd255};
    end else if (quality_exponent > 10'sd31) begin
      quality_19 <= {5'd31, 8'd0};
    end
    c_exponent_19 <= $signed({3'd0, h_entry[18].exponent}) - H_BIAS + r2_exponent;
    c_zero_19 <= h_entry[18].exponent == 7'd0;
    c_negative_19 <= h_entry[18].negative;
  end

  always_ff @(posedge stage_clk[20]) begin
    quality_20 <= quality_19;
    c_exponent_20 <= c_exponent_19;
    c_zero_20 <= c_zero_19;
    c_negative_20 <= c_negative_19;
  end

  // Stage 20: c in log2 per raster step with 23 fraction bits, saturated to the slope's range
  logic signed [9:0] c_shift;
  logic [31:0]       c_magnitude;
  logic [19:0]       c_limited;

  assign c_shift = c_exponent_20 + product_shift(c_20) + 10'sd23;
  assign c_magnitude = c_zero_20 ? 32'd0 : (c_shift > 10'sd3 ? 32'hFFFFFFFF : to_fixed(product_mantissa(c_20), c_shift));

  always_comb begin
    c_limited = c_magnitude[19:0];
    if (c_negative_20 && c_magnitude > 32'h80000) begin
      c_limited = 20'h80000;
    end else if (!c_negative_20 && c_magnitude > 32'h7FFFF) begin
      c_limited = 20'h7FFFF;
    end
  end

  // Stage 20: next entry, empty after index 15 and the prior for a clamped first sample
  logic [127:0] updated_entry;
  logic [127:0] prior_entry;

  assign updated_entry = {4'd0, h_entry[20], s_entry[20], result[20].d1, result[20].a, result[20].t0,
                          result[20].count + 5'd1};
  assign prior_entry = {4'd0, 24'd0, 7'd25, 16'h8000, 7'd75, 16'h8000, 19'd0, result[20].t0, 5'd1};

  logic [16:0]             t0_rounded;

  // Round the mean time to 4 fraction bits for the record
  assign t0_rounded = 17'(result[20].t0[29:14]) + 17'(result[20].t0[13]);

  logic                    write_21;
  logic [ADDRESS_BITS-1:0] write_contact_21;
  logic [127:0]            write_data_21;
  logic signed [18:0]      final_a_21;
  logic [19:0]             final_c_magnitude_21;
  logic                    final_c_negative_21;
  logic [4:0]              final_count_21;
  logic [15:0]             final_t0_21;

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
    final_a_21 <= result[20].a;
    final_c_magnitude_21 <= c_limited;
    final_c_negative_21 <= c_negative_20 && c_limited != 20'd0;
    final_count_21 <= result[20].count;
    final_t0_21 <= t0_rounded[16] ? 16'hFFFF : t0_rounded[15:0];
    quality_21 <= quality_20;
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
    .c_magnitude(final_c_magnitude_21),
    .c_negative (final_c_negative_21),
    .count      (final_count_21),
    .quality    (quality_21),
    .t0         (final_t0_21),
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
