// Lane input buffer

module cda_lane_input #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_enable,
  input  logic                    hold,
  input  logic                    slot_valid,
  input  logic [9:0]              slot_contact,
  input  logic [3:0]              slot_index,
  input  logic [11:0]             slot_time,
  input  logic [15:0]             slot_logval,
  input  logic [12:0]             slot_var,
  input  logic                    slot_noweight,
  output logic                    slot_ready,
  output logic                    head_valid,
  output logic [ADDRESS_BITS-1:0] head_contact,
  output logic [3:0]              head_index,
  output logic [11:0]             head_time,
  output logic [15:0]             head_logval,
  output logic [12:0]             head_var,
  output logic                    head_noweight,
  input  logic                    pop,
  output logic                    empty
);

  // Five entries keep full rate with ready registered on both sides and two beats in flight
  localparam int DEPTH = 5;
  localparam int WIDTH = ADDRESS_BITS + 4 + 12 + 16 + 13 + 1;

  logic                        arrival_valid;
  logic [WIDTH-1:0]            arrival;
  logic                        arrival_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        entry_clk;
  logic [2:0]                  occupancy;
  logic [2:0]                  occupancy_next;
  logic [2:0]                  write_position;
  logic                        push;

  // Land the port on flops
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= slot_valid;
    end
  end

  cda_clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (slot_valid),
    .test_enable(scan_enable),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival <= {slot_contact[ADDRESS_BITS-1:0], slot_index, slot_time, slot_logval, slot_var, slot_noweight};
  end

  // Shift toward the head on a pop, so that the head is always entry 0
  assign push = arrival_valid;
  assign write_position = occupancy - {2'd0, pop};

  cda_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (push | pop),
    .test_enable(scan_enable),
    .gated_clk  (entry_clk)
  );

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] shifted;
    if (index == DEPTH - 1) begin : g_last
      assign shifted = entry[index];
    end else begin : g_inner
      assign shifted = pop ? entry[index + 1] : entry[index];
    end

    always_ff @(posedge entry_clk) begin
      entry[index] <= (push && write_position == 3'(index)) ? arrival : shifted;
    end
  end

  assign occupancy_next = occupancy + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 3'd0;
      slot_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;

      // Keep room for three more beats: the one on the wire now and two behind the falling ready
      slot_ready <= ~hold & ({1'b0, occupancy_next} + {3'd0, slot_valid} + 4'd3 <= 4'(DEPTH));
    end
  end

  assign head_valid = occupancy != 3'd0;

  // No sample waits in the input register or the buffer: every accepted sample has issued
  assign empty = ~arrival_valid & ~head_valid;
  assign {head_contact, head_index, head_time, head_logval, head_var, head_noweight} = entry[0];

endmodule
