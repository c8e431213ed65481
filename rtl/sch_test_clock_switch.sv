// ===========================================================================
// sch_test_clock_switch.sv: clk_fab to clk_scan switch
// ===========================================================================

module sch_test_clock_switch (
  input  logic clk_source,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_sync;
  logic gate_enable;
  logic gate_shut;
  logic scan_select;
  logic source_select;
  logic source_selected;
  logic scan_branch;
  logic gated_source;

  sch_sync u_test_mode_sync (
    .clk (clk_source),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  // The gate opens only once the switch has been back on clk_fab for a rising edge
  assign gate_enable = ~test_mode_sync & source_selected;

  always_ff @(posedge clk_source) begin
    gate_shut       <= ~gate_enable;
    source_selected <= ~scan_select;
  end

  // Select moves on the falling edge, a full cycle after the gate has closed
  always_ff @(negedge clk_source) begin
    scan_select <= test_mode_sync & gate_shut;
  end

  assign source_select = ~scan_select;

  // test_mode falls while clk_scan is low, which cuts the scan branch at once
  assign scan_branch = scan_select & test_mode;

  sch_clock_gate u_gate (
    .clk         (clk_source),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_source)
  );

  sch_clock_mux u_switch (
    .clk_a    (gated_source),
    .select_a (source_select),
    .clk_b    (clk_scan),
    .select_b (scan_branch),
    .clk_out  (clk_out)
  );

endmodule
