// ===========================================================================
// sch_reset_sync.sv: reset synchronizer with scan bypass
// ===========================================================================

module sch_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_n;
  logic released;

  // Asynchronous assertion, release after two edges
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  // Set rather than reset, so the inverted output of the first stage needs no inverter
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (released)
  );

  // In test mode the reset port drives the domain directly, so scan controls it
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B  (released),
    .Y  (rst_out_n)
  );

endmodule
