// Lane issue, hazard check, result credits and initialization sweep

module cda_lane_issue #(
  parameter int ADDRESS_BITS = 9,
  parameter int HAZARD_DEPTH = 21
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    head_valid,
  input  logic [ADDRESS_BITS-1:0]                 head_contact,
  input  logic [3:0]                              head_index,
  input  logic [HAZARD_DEPTH:1]                   stage_valid,
  input  logic [HAZARD_DEPTH:1][ADDRESS_BITS-1:0] stage_contact,
  input  logic                                    release_credit,
  input  logic                                    return_credit,
  input  logic                                    clear,
  output logic                                    issue,
  output logic                                    sweep,
  output logic [6:0]                              sweep_address
);

  localparam int CREDITS = 8;

  logic [HAZARD_DEPTH:1] match;
  logic                  hazard;
  logic [3:0]            credits;
  logic                  needs_credit;

  // Compare the head against every sample between its read and its write
  for (genvar stage = 1; stage <= HAZARD_DEPTH; stage++) begin : g_match
    assign match[stage] = stage_valid[stage] & (stage_contact[stage] == head_contact);
  end

  assign hazard = |match;
  assign needs_credit = &head_index;
  assign issue = head_valid & ~sweep & ~hazard & ~(needs_credit & (credits == 4'd0));

  // Count free entries of the result buffer, taken at issue of an index-15 sample
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits - {3'd0, issue & needs_credit} + {3'd0, release_credit} + {3'd0, return_credit};
    end
  end

  // Write every entry empty after reset and on a clear, all banks together
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= 1'b1;
      sweep_address <= 7'd0;
    end else if (clear) begin
      sweep <= 1'b1;
      sweep_address <= 7'd0;
    end else if (sweep) begin
      sweep <= sweep_address != 7'd127;
      sweep_address <= sweep_address + 7'd1;
    end
  end

endmodule
