// Leading-zero normalizer

module cda_lane_normalize #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]                          value,
  output logic [15:0]                               mantissa,
  output logic [(WIDTH > 32 ? 6 : 5)-1:0]           zeros
);

  localparam int STEPS = WIDTH > 32 ? 6 : 5;
  localparam int FRAME = 1 << STEPS;

  logic [FRAME-1:0] stage [STEPS + 1];

  assign stage[0] = {value, {(FRAME - WIDTH){1'b0}}};

  // Shift by halving spans where the top bits are zero
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    localparam int SPAN = FRAME >> (step + 1);
    logic empty;
    assign empty = ~|stage[step][FRAME-1 -: SPAN];
    assign zeros[STEPS - 1 - step] = empty;
    assign stage[step + 1] = empty ? stage[step] << SPAN : stage[step];
  end

  assign mantissa = stage[STEPS][FRAME-1 -: 16];

endmodule
