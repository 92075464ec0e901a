// Result merger

module cda_top_merger (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic [3:0]  fit_valid,
  input  logic [59:0] fit_data [4],
  output logic [3:0]  fit_ready,

  input  logic [15:0] slope_fast,
  input  logic [15:0] slope_slow,
  input  logic [15:0] amp_min,
  input  logic [4:0]  min_count,

  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready
);

  logic [3:0]  head_valid;
  logic [59:0] head_data [4];
  logic [3:0]  pop;
  logic        push;
  logic [1:0]  last;
  logic [1:0]  grant;
  logic [1:0]  head_class [4];
  logic [59:0] selected;
  logic [63:0] incoming;
  logic        output_load;
  logic        output_clk;
  logic        spare_valid;
  logic        spare_clk;
  logic [63:0] spare_data;

  // Lane FIFOs
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cda_top_fit_fifo u_fifo (
      .clk        (clk),
      .reset      (reset),
      .test_enable(test_enable),
      .push       (fit_valid[lane]),
      .push_data  (fit_data[lane]),
      .pop        (pop[lane]),
      .head_valid (head_valid[lane]),
      .head_data  (head_data[lane]),
      .ready      (fit_ready[lane])
    );
  end

  // Grant the first waiting lane after the last one served
  always_comb begin
    grant = last;
    for (int step = 3; step >= 0; step--) begin
      if (head_valid[2'(last + 2'(step) + 2'd1)]) begin
        grant = 2'(last + 2'(step) + 2'd1);
      end
    end
  end

  // Take a record while the spare register is free
  assign push = !spare_valid && |head_valid;
  assign pop = push ? 4'(4'b0001 << grant) : 4'b0000;

  // Classify every lane's head record while the grant is decided, to keep the comparators off the grant path
  for (genvar lane = 0; lane < 4; lane++) begin : g_class
    cda_top_classifier u_classifier (
      .intercept (head_data[lane][25:10]),
      .slope     (head_data[lane][41:26]),
      .count     (head_data[lane][46:42]),
      .slope_fast(slope_fast),
      .slope_slow(slope_slow),
      .amp_min   (amp_min),
      .min_count (min_count),
      .class_code(head_class[lane])
    );
  end

  // Pack the granted record
  assign selected = head_data[grant];
  assign incoming = {selected[59:10], head_class[grant], grant, selected[9:0]};

  // Output register and its spare. result_ready only enables them, because it arrives late in the cycle.
  assign output_load = !result_valid || result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      spare_valid <= 1'b0;
      last <= 2'd3;
    end else begin
      if (output_load) begin
        result_valid <= spare_valid || push;
      end
      spare_valid <= !output_load && (spare_valid || push);
      if (push) begin
        last <= grant;
      end
    end
  end

  cda_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load && (spare_valid || push)),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    result_data <= spare_valid ? spare_data : incoming;
  end

  cda_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (push && !output_load),
    .test_enable(test_enable),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= incoming;
  end

endmodule
