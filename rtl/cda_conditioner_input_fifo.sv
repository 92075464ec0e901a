// Conditioner input FIFO

module cda_conditioner_input_fifo #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             ready
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;

  // Store each entry on its own gated clock
  for (genvar input_entry = 0; input_entry < DEPTH; input_entry++) begin : g_entry
    logic [WIDTH-1:0] stored;

    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 3'(input_entry)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[input_entry])
    );

    always_ff @(posedge entry_clk[input_entry]) begin
      stored <= push_data;
    end

    assign entry[input_entry] = stored;
  end

  // Move the pointers
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

  // Raise ready only with room for four more beats. The landing flop and the sender's two beats in flight were allowed by earlier ready, and a fourth is allowed by this one.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= count_next <= 3'(DEPTH - 4);
    end
  end

endmodule
