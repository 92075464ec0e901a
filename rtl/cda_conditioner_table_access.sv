// Conditioner table access control

module cda_conditioner_table_access #(
  parameter int WORD_BITS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 beat_waiting,
  input  logic [WORD_BITS-1:0] beat_word [4],
  output logic                 issue,
  input  logic                 request,
  input  logic                 request_write,
  input  logic [1:0]           request_slot,
  input  logic [WORD_BITS:0]   request_contact,
  input  logic [31:0]          request_data,
  output logic [3:0]           table_enable,
  output logic [3:0]           table_write,
  output logic [WORD_BITS-1:0] table_address [4],
  output logic [63:0]          table_write_data,
  input  logic [63:0]          table_read_data [4],
  output logic                 done,
  output logic                 read_done,
  output logic [31:0]          read_entry
);

  logic                 write_pending;
  logic                 read_pending;
  logic                 held_clk;
  logic [1:0]           held_slot;
  logic [WORD_BITS-1:0] held_word;
  logic                 held_half;
  logic [31:0]          held_data;
  logic                 port_busy;
  logic [63:0]          old_word;

  // Track the second cycle of an access
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= request && request_write;
      read_pending <= request && !request_write;
    end
  end

  cda_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (request),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_slot <= request_slot;
    held_word <= request_contact[WORD_BITS:1];
    held_half <= request_contact[0];
    held_data <= request_data;
  end

  // Hold the beat while a register access owns the port
  assign port_busy = request || write_pending;
  assign issue = beat_waiting && !port_busy;

  // Drive the table ports
  for (genvar slot = 0; slot < 4; slot++) begin : g_port
    assign table_enable[slot] = issue || (request && request_slot == 2'(slot)) || (write_pending && held_slot == 2'(slot));
    assign table_write[slot] = write_pending;
    assign table_address[slot] = request ? request_contact[WORD_BITS:1] : write_pending ? held_word : beat_word[slot];
  end

  // Merge the new entry into the word that was read
  assign old_word = table_read_data[held_slot];
  assign table_write_data = held_half ? {held_data, old_word[31:0]} : {old_word[63:32], held_data};

  // Return the entry that was read
  assign done = write_pending || read_pending;
  assign read_done = read_pending;
  assign read_entry = held_half ? old_word[63:32] : old_word[31:0];

endmodule
