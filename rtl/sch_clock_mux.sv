// ===========================================================================
// sch_clock_mux.sv: two-input clock switch cell
// ===========================================================================

module sch_clock_mux (
  input  logic clk_a,
  input  logic select_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  // The selects are never high together while either clock runs
  AO22x1_ASAP7_75t_R u_switch (
    .A1 (clk_a),
    .A2 (select_a),
    .B1 (clk_b),
    .B2 (select_b),
    .Y  (clk_out)
  );

endmodule
