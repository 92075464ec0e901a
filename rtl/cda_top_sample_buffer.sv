// Sample input buffer

module cda_top_sample_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [3:0]   lane_ready,

  input  logic         sample_valid,
  input  logic [191:0] sample_data,
  output logic         sample_ready,

  output logic         out_valid,
  output logic [191:0] out_data,
  input  logic         out_ready,

  output logic         empty
);

  logic         swept;
  logic         take;
  logic         send;
  logic         landed_valid;
  logic         landed_valid_next;
  logic         landed_clk;
  logic [191:0] landed_data;
  logic         ready_copy;
  logic         out_clk;

  // Hold the port closed after reset until every lane has raised slot_ready, which it does only at the
  // end of its initialization sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      swept <= 1'b0;
    end else if (&lane_ready) begin
      swept <= 1'b1;
    end
  end

  // Accept at the pins, send while the copy of the conditioner's ready is high
  assign take = sample_valid && sample_ready;
  assign send = landed_valid && ready_copy;
  assign landed_valid_next = take || (landed_valid && !ready_copy);

  always_ff @(posedge clk) begin
    if (reset) begin
      landed_valid <= 1'b0;
      out_valid <= 1'b0;
      ready_copy <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      landed_valid <= landed_valid_next;
      out_valid <= send;
      ready_copy <= out_ready;
      sample_ready <= swept && (!landed_valid_next || out_ready);
    end
  end

  // Landing register at the pins
  cda_clock_gate u_landed_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clk  (landed_clk)
  );

  always_ff @(posedge landed_clk) begin
    landed_data <= sample_data;
  end

  // Output register toward the conditioner
  cda_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= landed_data;
  end

  assign empty = !landed_valid && !out_valid;

endmodule
