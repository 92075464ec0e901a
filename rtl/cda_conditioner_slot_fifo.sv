// Conditioner slot output FIFO

module cda_conditioner_slot_fifo #(
  parameter int POINTER_BITS = 4,
  parameter int WIDTH = 52
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             reserve,
  output logic             has_space,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             idle
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   credit;
  logic                    empty;
  logic                    pop;
  logic                    out_clk;

  // Store each entry on its own gated clock
  for (genvar slot_entry = 0; slot_entry < DEPTH; slot_entry++) begin : g_entry
    logic [WIDTH-1:0] stored;

    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(slot_entry)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[slot_entry])
    );

    always_ff @(posedge entry_clk[slot_entry]) begin
      stored <= write_data;
    end

    assign entry[slot_entry] = stored;
  end

  // Move the pointers
  assign empty = write_pointer == read_pointer;
  assign pop = ready && !empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(write);
      read_pointer <= read_pointer + (POINTER_BITS + 1)'(pop);
    end
  end

  // Count credits. A credit is taken when a beat issues to the table read and returned when its output leaves, so the FIFO never overflows.
  assign has_space = credit != '0;

  // Every credit is back and the output flops are empty: no beat is between the table read and the lane
  assign idle = (credit == (POINTER_BITS + 1)'(DEPTH)) && !out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= (POINTER_BITS + 1)'(DEPTH);
    end else begin
      credit <= credit - (POINTER_BITS + 1)'(reserve) + (POINTER_BITS + 1)'(pop);
    end
  end

  // Drive the lane from flops
  cda_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_pointer[POINTER_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

endmodule
