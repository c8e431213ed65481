// ===========================================================================
// sch_occ.sv: on-block clock controller for at-speed capture
// ===========================================================================

module sch_occ (
  input  logic clk_source,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       test_mode_sync;
  logic       scan_en_sync;
  logic       scan_en_last;
  logic       trigger;
  logic [3:0] capture_delay;
  logic       capture_busy;
  logic       gate_enable;
  logic       gate_shut;
  logic       shift_wanted;
  logic       scan_select;
  logic       source_select;
  logic       source_selected;
  logic       scan_branch;
  logic       gated_source;

  // Mode inputs on the raw source clock
  sch_sync u_test_mode_sync (
    .clk (clk_source),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  sch_sync u_scan_en_sync (
    .clk (clk_source),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Capture trigger and pulse window
  assign trigger = test_mode_sync & scan_en_last & ~scan_en_sync;

  always_ff @(posedge clk_source) begin
    scan_en_last  <= scan_en_sync;
    capture_delay <= {capture_delay[2:0], trigger};
  end

  assign capture_busy = |capture_delay;

  // Stages 2 and 3 of the delay line open the gate for the two edges four and five cycles after the trigger.
  // The gate stays shut until the switch has been back on the source branch for a rising edge.
  assign gate_enable = source_selected & (~test_mode_sync | capture_delay[2] | capture_delay[3]);

  always_ff @(posedge clk_source) begin
    gate_shut <= ~gate_enable;
  end

  // Switch select
  assign shift_wanted = test_mode_sync & scan_en_sync & ~capture_busy;

  // The select moves on the falling edge, a full cycle after the gate has closed, so the gated branch is low
  // whenever it changes. Moving to the scan branch also waits for that cycle, which still fits the tester's
  // wait of the synchronizer depth plus two source cycles.
  always_ff @(negedge clk_source) begin
    scan_select <= shift_wanted & gate_shut;
  end

  assign source_select = ~scan_select;

  always_ff @(posedge clk_source) begin
    source_selected <= ~scan_select;
  end

  // scan_en falls while clk_scan is low, which cuts the scan branch at once for the capture pulse of clk_fab
  assign scan_branch = scan_select & scan_en;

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
