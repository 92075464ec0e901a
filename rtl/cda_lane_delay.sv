// Pipeline delay line

module cda_lane_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic [STAGES-1:0]            stage_clk,
  input  logic [WIDTH-1:0]             d,
  output logic [STAGES-1:0][WIDTH-1:0] taps
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [WIDTH-1:0] q;
    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        q <= d;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        q <= g_stage[stage-1].q;
      end
    end
    assign taps[stage] = q;
  end

endmodule
