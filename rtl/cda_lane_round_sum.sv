// Round a sum of two normalized mantissas

module cda_lane_round_sum (
  input  logic [24:0] value,
  output logic [15:0] mantissa,
  output logic [1:0]  increment
);

  logic [16:0] rounded;

  // The sum's leading one is bit 24 or bit 23; round half up on the bit below the mantissa
  assign rounded = value[24] ? {1'b0, value[24:9]} + {16'd0, value[8]} : {1'b0, value[23:8]} + {16'd0, value[7]};
  assign mantissa = rounded[16] ? 16'h8000 : rounded[15:0];
  assign increment = {1'b0, value[24]} + {1'b0, rounded[16]};

endmodule
