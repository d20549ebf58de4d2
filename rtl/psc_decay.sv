// Scales one 4-bit level by a u1.8 factor, rounding half up and saturating at 15.
module psc_decay (
  input  logic [3:0] level,
  input  logic [8:0] factor,
  output logic [3:0] scaled
);

  logic [4:0] rounded;

  assign rounded = 5'(({9'd0, level} * {4'd0, factor} + 13'd128) >> 8);

  // Factors above 1.0 can push the result past 15
  assign scaled = rounded[4] ? 4'd15 : rounded[3:0];

endmodule
