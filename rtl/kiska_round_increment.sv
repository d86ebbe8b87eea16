// Round-half-up increment of the shrink, a module of its own so that
// synthesis maps its carry for its own delay rather than for the slack that
// the rest of the shrink leaves
module kiska_round_increment (
  input  logic [33:0] halved,
  output logic [32:0] rounded
);

  assign rounded = halved[33:1] + {32'd0, halved[0]};

endmodule
