// Register port in the register clock

module cda_top_register_port (
  input  logic        reg_clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic start;
  logic finish;
  logic request_clk;
  logic read_clk;

  cda_sync u_acknowledge_sync (
    .clk(reg_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // Start only once the core has dropped the previous acknowledge. After a reset of this port alone,
  // that acknowledge can still be on its way through the synchronizer.
  assign start = reg_req && !request && !reg_ack && !acknowledge_sync;
  assign finish = request && acknowledge_sync;

  // Request level toward the core and the pin acknowledge
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the request for the core until the next start
  cda_clock_gate u_request_gate (
    .clk        (reg_clk),
    .enable     (start),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Take the read data while the core holds it behind its acknowledge
  cda_clock_gate u_read_gate (
    .clk        (reg_clk),
    .enable     (finish),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data;
  end

endmodule
