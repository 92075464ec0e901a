// Class counters

module cda_top_class_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        record_taken,
  input  logic [1:0]  record_class,
  input  logic [3:0]  clear,
  output logic [31:0] count [4]
);

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_counter
    logic        increment;
    logic        counter_clk;
    logic [31:0] counter;

    assign increment = record_taken && record_class == 2'(class_index);

    // Count on a gated clock. A clear and a record in the same cycle leave 1.
    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (increment || clear[class_index] || reset),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    // Give each counter its own incrementer. One common incrementer behind the class mux maps to a carry chain
    // that misses the period.
    always_ff @(posedge counter_clk) begin
      if (reset) begin
        counter <= '0;
      end else if (clear[class_index]) begin
        counter <= 32'(increment);
      end else begin
        counter <= counter + 32'd1;
      end
    end

    assign count[class_index] = counter;
  end

endmodule
