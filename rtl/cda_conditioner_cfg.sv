// Conditioner register decode

module cda_conditioner_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic        idle,
  input  logic        empty,
  output logic        table_request,
  input  logic        table_done,
  input  logic        table_read,
  input  logic [31:0] table_entry,
  output logic        ack,
  output logic [31:0] read_data
);

  logic        is_table;
  logic        is_status;
  logic        respond;
  logic        response_clk;
  logic [31:0] response;

  // Decode the address
  assign is_table = address[15:12] == 4'h1;
  assign is_status = address == 16'h3000;
  assign table_request = request && is_table;

  // Answer a table access when the port is done and anything else at once
  assign respond = (request && !is_table) || table_done;

  always_comb begin
    response = '0;
    if (table_read) begin
      response = table_entry;
    end else if (request && is_status && !write) begin
      response = {30'd0, empty, idle};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
    end else begin
      ack <= respond;
    end
  end

  cda_clock_gate u_gate (
    .clk        (clk),
    .enable     (respond),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data <= response;
  end

endmodule
