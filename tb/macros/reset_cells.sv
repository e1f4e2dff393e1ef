// Reset bypass cell models

// Simulation models of the two kit cells that build the test-mode reset bypass, for the project's
// own simulator runs. Sign-off builds its own from the cells' Liberty, so the design descriptions
// do not list this file.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule
