// ===========================================================================
// sch_sync.sv: two-flop bit synchronizer
// ===========================================================================

module sch_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // Both stages store the inverse, so the pair needs no inverter
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
