// ===========================================================================
// NAND2x1_ASAP7_75t_R.sv: nand cell model for project simulations
// ===========================================================================

module NAND2x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = ~(A & B);

endmodule
