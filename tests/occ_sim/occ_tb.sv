// ===========================================================================
// occ_tb.sv: OCC and clock switch pulses on the netlist
// ===========================================================================

`timescale 1fs/1fs

module occ_tb;

  localparam longint NS = 1_000_000;

  // Source clocks: core, mem, fab
  localparam longint PERIOD [3] = '{1_111_000, 1_000_000, 2_500_000};
  localparam longint SCAN_HIGH = 5 * NS;
  localparam longint SCAN_LOW  = 5 * NS;

  // Tester waits
  localparam longint WARM_UP      = 50 * NS;
  localparam longint SETTLE       = 12_500_000;
  localparam longint CAPTURE_WAIT = 10 * NS;
  localparam int     CAPTURES     = 3;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

`include "occ_dut.svh"

  // ---------------------------------------------------------------------------
  // Random draws
  // ---------------------------------------------------------------------------

  longint unsigned state;

  function automatic longint draw(longint low, longint high);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return low + longint'(state % longint'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Source clocks
  // ---------------------------------------------------------------------------

  // A stretch lengthens one low phase, which shifts the phase of the clock
  longint stretch [3] = '{0, 0, 0};

  always begin
    #(PERIOD[0] / 2) clk_core = 1'b1;
    #(PERIOD[0] / 2) clk_core = 1'b0;
    if (stretch[0] != 0) begin
      #(stretch[0]);
      stretch[0] = 0;
    end
  end

  always begin
    #(PERIOD[1] / 2) clk_mem = 1'b1;
    #(PERIOD[1] / 2) clk_mem = 1'b0;
    if (stretch[1] != 0) begin
      #(stretch[1]);
      stretch[1] = 0;
    end
  end

  always begin
    #(PERIOD[2] / 2) clk_fab = 1'b1;
    #(PERIOD[2] / 2) clk_fab = 1'b0;
    if (stretch[2] != 0) begin
      #(stretch[2]);
      stretch[2] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge record
  // ---------------------------------------------------------------------------

  int edges;

  always @(clk_core) $fwrite(edges, "%0d clk_core %b\n", $time, clk_core);
  always @(clk_mem) $fwrite(edges, "%0d clk_mem %b\n", $time, clk_mem);
  always @(clk_fab) $fwrite(edges, "%0d clk_fab %b\n", $time, clk_fab);
  always @(clk_scan) $fwrite(edges, "%0d clk_scan %b\n", $time, clk_scan);
  always @(test_mode) $fwrite(edges, "%0d test_mode %b\n", $time, test_mode);
  always @(scan_en) $fwrite(edges, "%0d scan_en %b\n", $time, scan_en);

  // Each wake writes the value it finds, so a change and its undoing in one
  // time step show as the same value twice
  always @(posedge `CORE_ROOT or negedge `CORE_ROOT) $fwrite(edges, "%0d core_root %b\n", $time, `CORE_ROOT);
  always @(posedge `CORE_LEAF or negedge `CORE_LEAF) $fwrite(edges, "%0d core_leaf %b\n", $time, `CORE_LEAF);
  always @(posedge `MEM_ROOT or negedge `MEM_ROOT) $fwrite(edges, "%0d mem_root %b\n", $time, `MEM_ROOT);
  always @(posedge `MEM_LEAF or negedge `MEM_LEAF) $fwrite(edges, "%0d mem_leaf %b\n", $time, `MEM_LEAF);
  always @(posedge `FAB_ROOT or negedge `FAB_ROOT) $fwrite(edges, "%0d fab_root %b\n", $time, `FAB_ROOT);
  always @(posedge `FAB_LEAF or negedge `FAB_LEAF) $fwrite(edges, "%0d fab_leaf %b\n", $time, `FAB_LEAF);

  // ---------------------------------------------------------------------------
  // Tester
  // ---------------------------------------------------------------------------

  task automatic shift(int pulses);
    repeat (pulses) begin
      clk_scan = 1'b1;
      #(SCAN_HIGH);
      clk_scan = 1'b0;
      #(SCAN_LOW);
    end
  endtask

  longint seed;
  int trials;
  string path;

  initial begin
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("trials=%d", trials)
        || !$value$plusargs("edges=%s", path)) begin
      $fatal(1, "occ sim: +seed=N +trials=N +edges=FILE are required");
    end
    state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    void'(draw(0, 1));
    edges = $fopen(path, "w");
    if (edges == 0) $fatal(1, "occ sim: cannot write %s", path);
    $fwrite(edges, "0 seed %0d trials %0d\n", seed, trials);
    $display("occ sim: seed %0d, %0d trials", seed, trials);

    // Power-up state settles in func with the resets asserted
    #(WARM_UP);

    for (int trial = 0; trial < trials; trial++) begin
      for (int clock = 0; clock < 3; clock++) begin
        stretch[clock] = draw(1, PERIOD[clock] - 1);
      end
      $fwrite(edges, "%0d trial %0d %0d %0d %0d\n", $time, trial, stretch[0], stretch[1], stretch[2]);
      #(draw(15 * NS, 30 * NS));

      // Enter with clk_scan low
      test_mode = 1'b1;
      scan_en = 1'b1;
      rst_core_n = 1'b1;
      rst_mem_n = 1'b1;
      rst_fab_n = 1'b1;
      #(SETTLE + draw(0, 5 * NS));
      shift(int'(draw(1, 3)));

      // Captures, each followed by a shift of up to two bits
      for (int capture = 0; capture < CAPTURES; capture++) begin
        #(draw(100_000, 5 * NS));
        scan_en = 1'b0;
        #(CAPTURE_WAIT + draw(0, 3 * NS));
        shift(1);
        #(draw(100_000, 5 * NS));
        scan_en = 1'b1;
        #(SETTLE + draw(0, 5 * NS));
        shift(int'(draw(capture == CAPTURES - 1 ? 1 : 0, 2)));
      end

      // Leave with clk_scan low, then assert the resets
      #(draw(100_000, 5 * NS));
      test_mode = 1'b0;
      scan_en = 1'b0;
      #(SETTLE + draw(0, 5 * NS));
      rst_core_n = 1'b0;
      rst_mem_n = 1'b0;
      rst_fab_n = 1'b0;
      #(draw(15 * NS, 25 * NS));
    end

    $fwrite(edges, "%0d end\n", $time);
    $fclose(edges);
    $display("occ sim: %0d trials simulated to %0d ns", trials, $time / NS);
    $finish;
  end

endmodule
