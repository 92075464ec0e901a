// Lane result buffer

module cda_lane_result (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        push,
  input  logic [59:0] record,
  output logic        pop,
  output logic        fit_valid,
  output logic [59:0] fit_data,
  input  logic        fit_ready
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][59:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       occupancy;
  logic             ready_q;
  logic             output_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    cda_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == 3'(index))),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk[index])
    );

    logic [59:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= record;
    end

    assign entry[index] = value;
  end

  // Send only while the registered ready is high
  assign pop = ready_q & (occupancy != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
      ready_q <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      occupancy <= occupancy + {3'd0, push} - {3'd0, pop};
      ready_q <= fit_ready;
      fit_valid <= pop;
    end
  end

  cda_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fit_data <= entry[read_pointer];
  end

endmodule
