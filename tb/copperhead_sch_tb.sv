// ===========================================================================
// copperhead_sch_tb.sv: self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module copperhead_sch_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  localparam logic [11:0] ID_ADDRESS       = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] RING_BASE_LO     = 12'h010;
  localparam logic [11:0] RING_BASE_HI     = 12'h014;
  localparam logic [11:0] RING_LOG2        = 12'h018;
  localparam logic [11:0] CLASS_QUANTUM    = 12'h020;
  localparam logic [11:0] QUEUE_QUANTUM    = 12'h030;
  localparam logic [11:0] CHANNEL_BURST    = 12'h040;
  localparam logic [11:0] CLASS_BURST      = 12'h044;
  localparam logic [11:0] CHANNEL_RATE     = 12'h080;
  localparam logic [11:0] CHANNEL_BACKLOG  = 12'h100;
  localparam logic [11:0] CHANNEL_CREDIT   = 12'h180;
  localparam logic [11:0] CLASS_RATE       = 12'h200;
  localparam logic [31:0] ID_VALUE         = 32'h4353_4801;

  // Minimum assertion of each reset (interface specification, section 2)
  localparam realtime RESET_CORE_MIN_NS = 13.2;
  localparam realtime RESET_MEM_MIN_NS  = 7.5;
  localparam realtime RESET_FAB_MIN_NS  = 9.0;

  // Held well past every minimum where a reset only clears state for a run
  localparam realtime RESET_HOLD_NS     = 40.0;

  // Transfers sampled at the first FAB_RESET_ERROR_EDGES clk_fab edges after
  // rst_fab_n rises get the two-cycle ERROR, and every later one is served.
  localparam int      FAB_RESET_ERROR_EDGES = 0;
  localparam realtime FAB_PERIOD_NS         = 2.5;

  // Inputs change after the edge, clear of the design's gated clocks
  localparam realtime DRIVE_DELAY     = 0.1;
  localparam int      INIT_CYCLES     = 160;
  localparam int      READY_CYCLES    = 4;
  localparam int      TRACKER_ENTRIES = 64;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk_core;
  logic clk_mem;
  logic clk_fab;
  logic clk_scan;

  real     core_period_ns;
  realtime core_high_ns;
  realtime core_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    core_high_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    clk_core = 1'b0;
    clk_mem  = 1'b0;
    clk_fab  = 1'b0;
    clk_scan = 1'b0;
    fork
      forever begin
        #(core_low_ns)  clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
    join_none
  end

  always #0.5  clk_mem  = ~clk_mem;
  always #1.25 clk_fab  = ~clk_fab;

  // The test-mode run stops clk_scan low and then pulses it as the tester does
  bit scan_free;

  initial scan_free = 1'b1;

  always begin
    #5.0;
    if (scan_free) clk_scan = ~clk_scan;
  end

  // =========================================================================
  // Resets and ports
  // =========================================================================

  logic          rst_core_n;
  logic          rst_mem_n;
  logic          rst_fab_n;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic [575:0]  pt_in;
  logic [575:0]  pt_out;

  logic          enq_valid;
  logic          enq_ready;
  logic [47:0]   enq_data;
  logic          gnt_valid;
  logic          gnt_ready;
  logic [95:0]   gnt_data;
  logic          crd_valid;
  logic          crd_ready;
  logic [4:0]    crd_channel;
  logic [7:0]    crd_count;

  logic          cxl_req_valid;
  logic          cxl_req_ready;
  logic [127:0]  cxl_req_data;
  logic          cxl_rsp_valid;
  logic          cxl_rsp_ready;
  logic [127:0]  cxl_rsp_data;
  logic [6:0]    cxl_rsp_tag;

  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  initial begin
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    rst_fab_n  = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    pt_in      = '0;
    gnt_ready  = 1'b0;
  end

  // One slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // =========================================================================
  // Design and bench units
  // =========================================================================

  copperhead_sch dut (
    .clk_core      (clk_core),
    .clk_mem       (clk_mem),
    .clk_fab       (clk_fab),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_data      (enq_data),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_data      (gnt_data),
    .crd_valid     (crd_valid),
    .crd_ready     (crd_ready),
    .crd_channel   (crd_channel),
    .crd_count     (crd_count),
    .cxl_req_valid (cxl_req_valid),
    .cxl_req_ready (cxl_req_ready),
    .cxl_req_data  (cxl_req_data),
    .cxl_rsp_valid (cxl_rsp_valid),
    .cxl_rsp_ready (cxl_rsp_ready),
    .cxl_rsp_data  (cxl_rsp_data),
    .cxl_rsp_tag   (cxl_rsp_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );


  tb_cxl_memory u_memory (
    .clk       (clk_mem),
    .rst_n     (rst_mem_n),
    .req_valid (cxl_req_valid),
    .req_ready (cxl_req_ready),
    .req_data  (cxl_req_data),
    .rsp_valid (cxl_rsp_valid),
    .rsp_ready (cxl_rsp_ready),
    .rsp_data  (cxl_rsp_data),
    .rsp_tag   (cxl_rsp_tag)
  );

  tb_descriptor_writer u_writer (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enq_valid (enq_valid),
    .enq_ready (enq_ready),
    .enq_data  (enq_data),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_data  (gnt_data)
  );

  tb_credit_returner u_credits (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .crd_valid   (crd_valid),
    .crd_ready   (crd_ready),
    .crd_channel (crd_channel),
    .crd_count   (crd_count),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_data    (gnt_data)
  );

  tb_ahb_master u_ahb (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  tb_grant_scoreboard u_scoreboard (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_data    (enq_data),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_data    (gnt_data),
    .crd_valid   (crd_valid),
    .crd_ready   (crd_ready),
    .crd_channel (crd_channel),
    .crd_count   (crd_count)
  );

  // =========================================================================
  // Failure reporting
  // =========================================================================

  int    errors;
  string test_name;

  initial errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int all_errors();
    return errors + u_memory.errors + u_writer.errors + u_ahb.errors + u_scoreboard.errors + u_credits.errors;
  endfunction

  // =========================================================================
  // Port checks in every run
  // =========================================================================

  // Outputs are judged only once each reset has been asserted once, since
  // gate-level runs start from random state.
  bit core_seen_reset;
  bit mem_seen_reset;
  bit fab_seen_reset;
  bit test_active;
  bit stamping;
  int core_up_edges;
  int gnt_ready_percent;

  initial begin
    core_seen_reset   = 1'b0;
    mem_seen_reset    = 1'b0;
    fab_seen_reset    = 1'b0;
    test_active       = 1'b0;
    stamping          = 1'b0;
    core_up_edges     = 0;
    gnt_ready_percent = 100;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_seen_reset = 1'b1;
      core_up_edges   = 0;
      if (enq_ready !== 1'b0) fail("enq_ready not low during rst_core_n");
      if (gnt_valid !== 1'b0) fail("gnt_valid not low during rst_core_n");
      if (crd_ready !== 1'b0) fail("crd_ready not low during rst_core_n");
    end else if (core_seen_reset && !test_active) begin
      core_up_edges++;
      if (core_up_edges > READY_CYCLES && crd_ready !== 1'b1) fail("crd_ready low while the core is out of reset");
      if (core_up_edges > 1 && $isunknown({enq_ready, gnt_valid, crd_ready})) fail("core handshake output unknown");
    end
    gnt_ready <= #(DRIVE_DELAY) $urandom_range(99) < gnt_ready_percent;
  end

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      mem_seen_reset = 1'b1;
      if (cxl_req_valid !== 1'b0) fail("cxl_req_valid not low during rst_mem_n");
      if (cxl_rsp_ready !== 1'b0) fail("cxl_rsp_ready not low during rst_mem_n");
    end else if (mem_seen_reset && !test_active && $isunknown({cxl_req_valid, cxl_rsp_ready})) begin
      fail("CXL handshake output unknown");
    end
  end

  // Between transfers the slave must show OKAY with HREADYOUT high. Each
  // address phase is numbered by the clk_fab edges since rst_fab_n rose (0
  // while it is low).
  bit      ahb_data_phase;
  int      fab_edges_up;
  int      ahb_address_edge;
  realtime fab_edge_time;

  initial begin
    ahb_data_phase   = 1'b0;
    fab_edges_up     = 0;
    ahb_address_edge = 0;
    fab_edge_time    = 0.0;
  end

  always @(posedge clk_fab) begin
    fab_edge_time = $realtime;
    if (!rst_fab_n) fab_edges_up = 0;
    else if (fab_edges_up < 1000) fab_edges_up++;
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) ahb_address_edge = fab_edges_up;
    if (!rst_fab_n) begin
      fab_seen_reset = 1'b1;
      ahb_data_phase = 1'b0;
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout not high during rst_fab_n");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp not low during rst_fab_n");
    end else if (fab_seen_reset && !test_active) begin
      if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) fail("AHB slave not idle between transfers");
      if (ahb_data_phase && ahb_hreadyout === 1'b1) ahb_data_phase = 1'b0;
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) ahb_data_phase = 1'b1;
    end
  end

  // Once rst_fab_n is high the AHB outputs change only at clk_fab edges, also
  // when the pin itself rises.
  always @(ahb_hreadyout, ahb_hresp, ahb_hrdata) begin
    if (fab_seen_reset && !test_active && rst_fab_n === 1'b1 && $realtime != fab_edge_time)
      fail($sformatf("AHB outputs changed %0.3f ns after a clk_fab edge (hreadyout %b, hresp %b)",
                     $realtime - fab_edge_time, ahb_hreadyout, ahb_hresp));
  end

  // Ports are gated by the raw reset, so they fall before the next clock edge.
  always @(negedge rst_core_n) begin
    #0.01;
    if (core_seen_reset && (enq_ready !== 1'b0 || gnt_valid !== 1'b0 || crd_ready !== 1'b0))
      fail("core handshake outputs not low at once when rst_core_n asserts");
  end

  always @(negedge rst_mem_n) begin
    #0.01;
    if (mem_seen_reset && (cxl_req_valid !== 1'b0 || cxl_rsp_ready !== 1'b0))
      fail("CXL handshake outputs not low at once when rst_mem_n asserts");
  end

  always @(negedge rst_fab_n) begin
    #0.01;
    if (fab_seen_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("AHB outputs not idle at once when rst_fab_n asserts");
  end

  // -------------------------------------------------------------------------
  // Pass-through: a value launched at edge t is on pt_out after edge t+2,
  // judged once the clock controller has settled under the first reset
  // -------------------------------------------------------------------------

  logic [575:0] pt_launched [3];
  int           pt_edges;
  longint       pt_checked;

  initial begin
    pt_edges   = 0;
    pt_checked = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) pt_launched[i] = '0;
  end

  always @(posedge clk_core) begin
    logic [575:0] value;
    if (test_active) pt_edges = 0;
    else if (core_seen_reset) pt_edges++;
    if (pt_edges >= 16) begin
      if (pt_out !== pt_launched[2]) fail($sformatf("pt_out is not pt_in of two edges before (bits %h)", pt_out ^ pt_launched[2]));
      pt_checked++;
    end
    /*verilator unroll_disable*/
    for (int w = 0; w < 18; w++) value[32*w +: 32] = $urandom();
    pt_launched[2] = pt_launched[1];
    pt_launched[1] = pt_launched[0];
    pt_launched[0] = value;
    if (!stamping) pt_in <= #(DRIVE_DELAY) value;
  end

  // =========================================================================
  // Fetch probes, RTL runs only
  // =========================================================================

  // Netlists keep no internal names, so these probes are built only with
  // +define+RTL_PROBES, on the RTL. +define+RELEASE_1_0 leaves out the
  // intake give-up, which the RTL of release 1.0 does not have.
  longint drops_no_room;
  longint drops_skip;
  longint drops_release;
  longint drops_age;
  longint give_up_clashes;
  longint probed_cycles;

  initial begin
    drops_no_room   = 0;
    drops_skip      = 0;
    drops_release   = 0;
    drops_age       = 0;
    give_up_clashes = 0;
    probed_cycles   = 0;
  end

`ifdef RTL_PROBES
  localparam bit PROBES = 1'b1;

  logic [TRACKER_ENTRIES-1:0] discard_before;

  initial discard_before = '0;

  // Sampled between edges, so each sample is one cycle of the core
  always @(negedge clk_core) begin
    bit                         no_room;
    bit                         skip;
    bit                         given_up;
    bit                         age;
    bit                         age_due;
    logic [TRACKER_ENTRIES-1:0] discard;
    int                         queue;
    if (rst_core_n !== 1'b1 || core_up_edges <= READY_CYCLES || test_active || test_mode !== 1'b0) begin
      discard_before = '0;
    end else begin
`ifdef RELEASE_1_0
      given_up = 1'b0;
`else
      given_up = dut.u_core.u_fetch.beat_reclaim;
`endif
      // a row that takes a waiting row's buffer is not dropped
      no_room  = dut.u_core.u_fetch.beat_no_room && !given_up;
      skip     = dut.u_core.u_fetch.beat_skip_drop;
      age      = dut.u_core.u_fetch.check_give_up;
      // the age give-up that would be made if no intake drop stood beside it
      age_due  = dut.u_core.u_fetch.select_valid && dut.u_core.u_fetch.buffer_full[dut.u_core.u_fetch.select_id] &&
                 !dut.u_core.u_fetch.check_discard && dut.u_core.u_fetch.check_expired && !no_room && !skip;
      probed_cycles++;
      if (no_room) drops_no_room++;
      if (skip) drops_skip++;
      if (given_up) drops_release++;
      if (age) drops_age++;
      if (given_up && age_due) give_up_clashes++;

      // at most one drop reported per cycle
      if (int'(no_room) + int'(skip) + int'(given_up) + int'(age) > 1)
        fail($sformatf("drops in one cycle: no room %0d, dropped-queue skip %0d, intake give-up %0d, age give-up %0d",
                       no_room, skip, given_up, age));

      // every discarded line's queue is marked dropped and pending
      discard = dut.u_core.u_fetch.entry_discard;
      /*verilator unroll_disable*/
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (discard[e] && !discard_before[e]) begin
          queue = int'(dut.u_core.u_fetch.entry_queue[e]);
          if (dut.u_core.u_enqueue.dropped[queue] !== 1'b1 || dut.u_core.u_enqueue.pending[queue] !== 1'b1)
            fail($sformatf("line of tag %0d discarded with queue %0d not marked dropped and pending (dropped %b, pending %b)",
                           e, queue, dut.u_core.u_enqueue.dropped[queue], dut.u_core.u_enqueue.pending[queue]));
        end
      end
      discard_before = discard;
    end
  end

  function automatic int classes_ready(input int count);
    return $countones(dut.u_core.class_ready & ((128'(1) << count) - 128'(1)));
  endfunction

  function automatic int buffers_held();
    return $countones(dut.u_core.u_fetch.buffer_full);
  endfunction

  // release 1.0 keeps no stall flag
  function automatic int buffers_stalled();
`ifdef RELEASE_1_0
    return 0;
`else
    return $countones(dut.u_core.u_fetch.buffer_full & dut.u_core.u_fetch.buffer_stalled);
`endif
  endfunction
`else
  localparam bit PROBES = 1'b0;

  function automatic int classes_ready(input int count);
    return -1;
  endfunction

  function automatic int buffers_held();
    return -1;
  endfunction

  function automatic int buffers_stalled();
    return -1;
  endfunction
`endif

  // =========================================================================
  // First lines at the CXL ports
  // =========================================================================

  // A filled queue counts as ready at the first credit when a read of its
  // first line had ended at the port at least FIRST_LINE_SETTLE before it,
  // none was outstanding then, and the line was not read again before the
  // queue's first grant. A class without cached descriptors at the credit
  // can only be granted from a read that ends after it.
  localparam realtime FIRST_LINE_SETTLE = 30.0;

  bit      read_first [128];
  int      read_queue [128];
  int      read_beats [128];
  int      first_busy [512];
  realtime first_done [512];
  bit      first_again [512];
  bit      first_watch;

  function automatic void clear_first_lines();
    /*verilator unroll_disable*/
    for (int t = 0; t < 128; t++) begin
      read_first[t] = 1'b0;
      read_queue[t] = 0;
      read_beats[t] = 0;
    end
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) begin
      first_busy[q]  = 0;
      first_done[q]  = -1.0;
      first_again[q] = 1'b0;
    end
    first_watch = 1'b0;
  endfunction

  initial clear_first_lines();

  always @(posedge clk_mem) begin
    int tag;
    int queue;
    if (rst_mem_n && !test_active) begin
      if (cxl_req_valid === 1'b1 && cxl_req_ready === 1'b1) begin
        tag             = int'(cxl_req_data[70:64]);
        queue           = int'(cxl_req_data[79:71]);
        read_queue[tag] = queue;
        read_beats[tag] = 0;
        read_first[tag] = cxl_req_data[95:83] == 13'd0;
        if (read_first[tag]) begin
          first_busy[queue]++;
          if (first_watch && u_scoreboard.grants_of_queue[queue] == 0) first_again[queue] = 1'b1;
        end
      end
      if (cxl_rsp_valid === 1'b1 && cxl_rsp_ready === 1'b1) begin
        tag = int'(cxl_rsp_tag);
        read_beats[tag]++;
        if (read_beats[tag] == 4 && read_first[tag]) begin
          first_busy[read_queue[tag]]--;
          first_done[read_queue[tag]] = $realtime;
          read_first[tag] = 1'b0;
        end
      end
    end
  end

  // =========================================================================
  // Bench tasks
  // =========================================================================

  function automatic longint now_cycle();
    return u_scoreboard.cycle;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic mem_cycles(input int count);
    repeat (count) @(posedge clk_mem);
  endtask

  // Waits a random fraction of a nanosecond, so resets fall between edges.
  task automatic off_edge();
    #(real'($urandom_range(900) + 50) / 1000.0);
  endtask

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int status;
    u_ahb.write(address, data, status);
    if (status != OKAY) fail($sformatf("write of %h to %h ended with status %0d", data, address, status));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    u_ahb.read(address, data, status);
    if (status != OKAY) fail($sformatf("read of %h ended with status %0d", address, status));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, value));
  endtask

  task automatic set_ring(input logic [63:0] base, input int log2);
    reg_write(RING_BASE_LO, base[31:0]);
    reg_write(RING_BASE_HI, base[63:32]);
    reg_write(RING_LOG2, 32'(log2));
    u_writer.ring_base  = base;
    u_writer.ring_log2  = log2;
    u_memory.ring_base  = base;
    u_memory.ring_log2  = log2;
  endtask

  // Bench copies of the ring settings follow a core reset back to the register reset values.
  function automatic void ring_after_reset();
    u_writer.ring_base = '0;
    u_writer.ring_log2 = 3;
    u_memory.ring_base = '0;
    u_memory.ring_log2 = 3;
  endfunction

  task automatic wait_init(input string label);
    int waited;
    waited = 0;
    while (enq_ready !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > INIT_CYCLES + 1) begin
        fail($sformatf("%s: enq_ready still low %0d cycles after rst_core_n release", label, waited));
        return;
      end
    end
  endtask

  task automatic wait_status(input string label);
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      reg_read(STATUS, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 100);
    if (data !== 32'h1) fail($sformatf("%s: STATUS reads %h after the state-bank clear", label, data));
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic pulse_core_reset(input realtime length);
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_mem_reset(input realtime length);
    rst_mem_n = 1'b0;
    #(length);
    rst_mem_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input realtime length);
    rst_fab_n = 1'b0;
    #(length);
    rst_fab_n = 1'b1;
  endtask

  // Power-on: all three resets from time zero, released one by one.
  task automatic power_on();
    #(60.0);
    off_edge();
    rst_fab_n = 1'b1;
    off_edge();
    rst_mem_n = 1'b1;
    off_edge();
    rst_core_n = 1'b1;
    wait_init("power-on");
    wait_status("power-on");
  endtask

  task automatic enable();
    reg_write(CONTROL, 32'h1);
  endtask

  // -------------------------------------------------------------------------
  // Traffic tasks
  // -------------------------------------------------------------------------

  // The writer's queue empties at the edge that transfers the last
  // notification, which the scoreboard may take only later in that edge, so
  // the port must also have gone idle.
  task automatic drain(input int limit_cycles, input string label);
    int waited;
    waited = 0;
    while (u_scoreboard.pending_total() != 0 || u_writer.queued() != 0 || enq_valid === 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: %0d descriptors never granted", label, u_scoreboard.pending_total()));
        u_scoreboard.report_pending();
        return;
      end
    end
  endtask

  // Waits until every credit return and notification has crossed its port
  // and no channel holds both a credit and a notified descriptor, so that no
  // transfer can change a channel counter.
  task automatic settle(input int limit_cycles, input string label);
    int waited;
    waited = 0;
    while (u_credits.queued() != 0 || crd_valid === 1'b1 || u_writer.queued() != 0 || enq_valid === 1'b1 ||
           u_scoreboard.grantable_channels() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: %0d credit returns queued and %0d channels still grantable", label,
                       u_credits.queued(), u_scoreboard.grantable_channels()));
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic wait_grant_offered(input int limit_cycles, input string label);
    int waited;
    waited = 0;
    while (gnt_valid !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: no grant offered within %0d cycles", label, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_grants_of_channel(input int channel, input longint count, input int limit_cycles, input string label);
    int waited;
    waited = 0;
    while (u_scoreboard.grants_of_channel[channel] < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: channel %0d reached %0d grants, not %0d", label, channel,
                       u_scoreboard.grants_of_channel[channel], count));
        return;
      end
    end
  endtask

  function automatic int queue_of(input int channel, input int klass, input int index);
    return channel * 16 + klass * 4 + index;
  endfunction

  function automatic int bank_of(input int queue);
    return ((queue % 4) + (queue / 16) + ((queue / 4) % 4)) % 4;
  endfunction

  // =========================================================================
  // Expected results from the reference model
  // =========================================================================

  logic [127:0] register_table [256];
  logic [31:0]  unmapped_table [16];
  logic [63:0]  fetch_table [128];
  logic [31:0]  credit_table [32];
  logic [31:0]  drr_table [32];
  logic [31:0]  shaping_table [24];
  logic [31:0]  workload_table [16];
  logic [31:0]  order_table [64];

  task automatic load_cases();
    $readmemh("tests/cases/registers.memh", register_table);
    $readmemh("tests/cases/unmapped.memh", unmapped_table);
    $readmemh("tests/cases/fetch_order.memh", fetch_table);
    $readmemh("tests/cases/credits.memh", credit_table);
    $readmemh("tests/cases/drr.memh", drr_table);
    $readmemh("tests/cases/shaping.memh", shaping_table);
    $readmemh("tests/cases/workload.memh", workload_table);
    $readmemh("tests/cases/grant_order.memh", order_table);
    if (register_table[0][31:0] !== 32'hA5C3_5A3C || workload_table[0] !== 32'd400)
      fail("tests/cases could not be read");
  endtask

  // =========================================================================
  // Common setups
  // =========================================================================

  localparam logic [63:0] RING_BASE_VALUE = 64'h0000_0003_8000_0000;

  task automatic memory_latency(input real latency, input real jitter);
    u_memory.latency_ns = latency;
    u_memory.jitter_ns  = jitter;
  endtask

  task automatic credit_windows(input int window, input int first, input int last);
    /*verilator unroll_disable*/
    for (int c = first; c <= last; c++) u_credits.window_of[c] = window;
  endtask

  task automatic start_traffic(input int log2);
    enable();
    set_ring(RING_BASE_VALUE, log2);
    u_memory.check_address = 1'b1;
  endtask

  task automatic measure_rate(input realtime warmup_ns, input realtime window_ns, input int first, input int last,
                              output real total_mps, output real least_channel_mps);
    longint  start_grants [32];
    longint  total;
    realtime start_time;
    realtime span;
    real     channel_mps;
    #(warmup_ns);
    @(posedge clk_core);
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) start_grants[c] = u_scoreboard.grants_of_channel[c];
    start_time = $realtime;
    #(window_ns);
    @(posedge clk_core);
    span              = $realtime - start_time;
    total             = 0;
    least_channel_mps = 1.0e9;
    /*verilator unroll_disable*/
    for (int c = first; c <= last; c++) begin
      total      += u_scoreboard.grants_of_channel[c] - start_grants[c];
      channel_mps = real'(u_scoreboard.grants_of_channel[c] - start_grants[c]) * 1000.0 / span;
      if (channel_mps < least_channel_mps) least_channel_mps = channel_mps;
    end
    total_mps = real'(total) * 1000.0 / span;
  endtask

  // =========================================================================
  // Run fetch: R1, R3, second review cases 1 and 2, backlog register
  // =========================================================================

  task automatic run_fetch();
    watchdog_ns = 120_000.0;
    start_traffic(3);
    memory_latency(60.0, 40.0);
    credit_windows(64, 0, 12);
    credit_windows(64, 14, 31);

    fetch_one_line_ring();
    fetch_model_order();
    fetch_partial_line();
    fetch_same_bank();
    fetch_many_idle();
    fetch_backlog_register();
  endtask

  // R1 on the reset ring size of one line, with the grant port stalling
  task automatic fetch_one_line_ring();
    int queue;
    int given;
    int count;
    queue             = queue_of(10, 0, 3);
    given             = 0;
    gnt_ready_percent = 60;
    u_writer.length_of[queue] = 0;
    while (given < 60) begin
      if (u_writer.room(queue) > 0) begin
        count  = $urandom_range(u_writer.room(queue), 1);
        given += count;
        u_writer.add(queue, count);
      end
      core_cycles($urandom_range(40, 1));
    end
    drain(20000, "one-line ring");
    if (u_scoreboard.grants_of_queue[queue] != given)
      fail($sformatf("one-line ring: %0d grants of %0d", u_scoreboard.grants_of_queue[queue], given));
    gnt_ready_percent = 100;
  endtask

  // R1: the model's descriptors in ring order, through both rows and refills
  task automatic fetch_model_order();
    int queue;
    int count;
    int stored;
    int chunks [4] = '{3, 8, 13, 8};
    queue = int'(fetch_table[0]);
    count = int'(fetch_table[2]);
    set_ring(RING_BASE_VALUE, int'(fetch_table[1]));
    stored = 0;
    /*verilator unroll_disable*/
    foreach (chunks[i]) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < chunks[i]; n++) begin
        u_writer.store(queue, fetch_table[3 + stored]);
        stored++;
      end
      u_writer.notify(queue);
    end
    while (stored < count) begin
      if (u_writer.room(queue) >= 8) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < 8 && stored < count; n++) begin
          u_writer.store(queue, fetch_table[3 + stored]);
          stored++;
        end
        u_writer.notify(queue);
      end
      core_cycles(4);
    end
    drain(20000, "model order");
    if (u_scoreboard.grants_of_queue[queue] != count)
      fail($sformatf("model order: %0d grants of %0d", u_scoreboard.grants_of_queue[queue], count));
  endtask

  // Second review case 1: a line read while partly filled, then the tail moves inside it
  task automatic fetch_partial_line();
    int queue;
    int blocked;
    queue = queue_of(12, 1, 2);
    memory_latency(150.0, 0.0);

    u_writer.add_stale(queue, 8);
    u_writer.add(queue, 1);
    core_cycles(30);
    u_writer.add(queue, 1);
    drain(4000, "partial line, tail moves during the read");

    u_writer.add_stale(queue, 8);
    u_writer.add(queue, 1);
    drain(4000, "partial line, first descriptor");
    u_writer.add(queue, 1);
    drain(4000, "partial line, tail moves after the grant");

    // channel 13 never gets a credit here, so its line waits in the head cache
    blocked = queue_of(13, 2, 0);
    u_writer.add_stale(blocked, 8);
    u_writer.add(blocked, 2);
    core_cycles(400);
    u_writer.add(blocked, 3);
    core_cycles(400);
    if (u_scoreboard.grants_of_channel[13] != 0) fail("partial line: channel 13 granted without credit");
    u_credits.give(13, 5);
    drain(4000, "partial line, tail moves while the line waits");
    memory_latency(60.0, 40.0);
  endtask

  // R3: enqueue, refill and grant of one queue and its bank in the same cycles
  task automatic fetch_same_bank();
    int queues [4];
    queues[0] = queue_of(0, 0, 0);
    queues[1] = queue_of(1, 0, 3);
    queues[2] = queue_of(2, 1, 1);
    queues[3] = queue_of(3, 1, 0);
    set_ring(RING_BASE_VALUE, 5);
    /*verilator unroll_disable*/
    foreach (queues[i]) begin
      if (bank_of(queues[i]) != 0) fail("same bank: bench picked a queue of another bank");
      u_writer.length_of[queues[i]] = 0;
    end
    memory_latency(20.0, 10.0);
    /*verilator unroll_disable*/
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge clk_core);
      if (u_writer.queued() < 2) begin
        if (cycle % 2 == 0 && u_writer.room(queues[0]) > 0) u_writer.add(queues[0], 1);
        else begin
          int pick;
          pick = $urandom_range(3);
          if (u_writer.room(queues[pick]) > 1) u_writer.add(queues[pick], $urandom_range(2, 1));
        end
      end
    end
    drain(4000, "same bank");
    if (u_scoreboard.grants_of_queue[queues[0]] < 300)
      fail($sformatf("same bank: queue %0d granted only %0d times", queues[0], u_scoreboard.grants_of_queue[queues[0]]));
    memory_latency(60.0, 40.0);
  endtask

  // Second review case 2: many idle queues notified while the tracker is full
  task automatic fetch_many_idle();
    int queues [$];
    int counts [3] = '{10, 4, 18};
    /*verilator unroll_disable*/
    for (int q = 16 * 16; q < 16 * 16 + 200; q++) queues.push_back(q);
    memory_latency(400.0, 40.0);
    /*verilator unroll_disable*/
    foreach (counts[i]) begin
      /*verilator unroll_disable*/
      foreach (queues[n]) u_writer.add(queues[n], counts[i]);
      drain(30000, $sformatf("many idle queues, step %0d", i));
    end
    /*verilator unroll_disable*/
    foreach (queues[n]) begin
      if (u_scoreboard.grants_of_queue[queues[n]] != 32) begin
        fail($sformatf("many idle queues: queue %0d granted %0d of 32", queues[n], u_scoreboard.grants_of_queue[queues[n]]));
        break;
      end
    end
    memory_latency(60.0, 40.0);
  endtask

  // Bytes-only notifications and the backlog and credit registers
  task automatic fetch_backlog_register();
    int queue;
    queue = queue_of(13, 0, 0);
    u_writer.add(queue, 5);
    u_writer.notify(queue, 100);
    core_cycles(200);
    reg_expect(CHANNEL_BACKLOG + 12'(4 * 13), 32'(u_scoreboard.backlog[13]), "backlog before grants");
    u_credits.give(13, 5);
    drain(4000, "backlog");
    core_cycles(20);
    reg_expect(CHANNEL_BACKLOG + 12'(4 * 13), 32'd100, "backlog after grants");
    u_writer.store(queue, {48'h1234_5678_9ABC, 16'd512});
    u_writer.notify(queue, 0);
    u_credits.give(13, 1);
    drain(4000, "backlog floor");
    core_cycles(20);
    reg_expect(CHANNEL_BACKLOG + 12'(4 * 13), 32'd0, "backlog saturates at zero");

    // a grant and a bytes-only notification of the channel at one edge
    gnt_ready_percent = 0;
    u_writer.store(queue, {48'h1234_5678_9ABD, 16'd512});
    u_writer.notify(queue, 300);
    u_credits.give(13, 1);
    wait_grant_offered(4000, "backlog with a held grant");
    reg_expect(CHANNEL_BACKLOG + 12'(4 * 13), 32'd300, "backlog while the grant is held");
    @(negedge clk_core);
    u_writer.notify(queue, 0);
    gnt_ready_percent = 100;
    drain(4000, "backlog floor with a notification");
    if (u_scoreboard.last_grant_cycle != u_scoreboard.last_notification_cycle)
      fail($sformatf("backlog floor: grant at cycle %0d and notification at cycle %0d, not at one edge",
                     u_scoreboard.last_grant_cycle, u_scoreboard.last_notification_cycle));
    core_cycles(20);
    reg_expect(CHANNEL_BACKLOG + 12'(4 * 13), 32'd0, "backlog saturates at zero beside a notification");
    reg_expect(CHANNEL_CREDIT + 12'(4 * 13), 32'd0, "credits used up");
    reg_expect(CHANNEL_CREDIT + 12'(4 * 12), 32'(u_scoreboard.credit_held[12]), "credits held at rest");

    // 513 notifications of the largest byte count pass 2^32
    queue = queue_of(9, 0, 0);
    repeat (513) u_writer.notify(queue, 23'h7F_FFFF);
    drain(2000, "backlog ceiling");
    core_cycles(20);
    reg_expect(CHANNEL_BACKLOG + 12'(4 * 9), 32'hFFFF_FFFF, "backlog saturates at the top");
    u_writer.store(queue, {48'h1234_5678_9ABE, 16'd512});
    u_writer.notify(queue, 0);
    drain(4000, "backlog ceiling");
    core_cycles(20);
    reg_expect(CHANNEL_BACKLOG + 12'(4 * 9), 32'hFFFF_FDFF, "grant taken from a saturated backlog");
  endtask

  // =========================================================================
  // Run credits: R2 and credit returns meeting picks
  // =========================================================================

  task automatic run_credits();
    int channel;
    int per_class;
    int returns;
    watchdog_ns = 80_000.0;
    start_traffic(5);
    memory_latency(40.0, 20.0);

    channel   = int'(credit_table[0]);
    per_class = int'(credit_table[1]) / 4;
    returns   = int'(credit_table[2]);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) u_writer.add(queue_of(channel, k, k), per_class);
    core_cycles(400);
    if (u_scoreboard.grants_of_channel[channel] != 0) fail("one credit: grants before any credit");
    /*verilator unroll_disable*/
    for (int i = 0; i < returns; i++) begin
      u_credits.give(channel, int'(credit_table[3 + i][31:16]));
      core_cycles(300);
      if (u_scoreboard.grants_of_channel[channel] != longint'(credit_table[3 + i][15:0]))
        fail($sformatf("one credit: %0d grants after return %0d, model gives %0d",
                       u_scoreboard.grants_of_channel[channel], i, credit_table[3 + i][15:0]));
    end
    drain(2000, "one credit");

    // every channel backlogged in four classes, credits a few at a time
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) u_writer.keep_backlog(queue_of(c, k, (k + c) % 4), 12);
    end
    u_credits.pace_of[0] = 1;
    u_credits.pace_of[1] = 7;
    /*verilator unroll_disable*/
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(posedge clk_core);
      if ($urandom_range(99) < 40) u_credits.give($urandom_range(31, 2), $urandom_range(3, 1));
    end
    u_credits.stop_all();
    u_writer.stop_backlog();
    settle(8000, "credit stress");
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c += 5) begin
      reg_expect(CHANNEL_CREDIT + 12'(4 * c), 32'(u_scoreboard.credit_held[c]), $sformatf("credits held by channel %0d", c));
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) u_credits.give(c, 60);
    drain(6000, "credit stress");
  endtask

  // =========================================================================
  // Run drr: class and queue shares against the model
  // =========================================================================

  function automatic bit all_granted(input bit by_queue, input int channel, input int klass);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      if (by_queue ? (u_scoreboard.grants_of_queue[queue_of(channel, klass, i)] == 0)
                   : (u_scoreboard.bytes_of_class[channel * 4 + i] == 0)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drr_measure(input int base, input bit by_queue, input int channel, input int klass,
                             output longint measured [4]);
    longint skip;
    longint window;
    longint start [4];
    longint first;
    int     waited;
    skip    = longint'(drr_table[base + 2]);
    window  = longint'(drr_table[base + 3]);
    // The warm-up counts from the first grant of the last of the four queues
    // or classes: before it, the model's premise of four backlogged queues
    // does not hold. From seed 14, the window began with one queue still
    // waiting for its first line.
    waited = 0;
    while (!all_granted(by_queue, channel, klass)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("drr warm-up: not every %s of channel %0d was granted", by_queue ? "queue" : "class", channel));
        return;
      end
    end
    first = u_scoreboard.grants_of_channel[channel];
    wait_grants_of_channel(channel, first + skip, 20000, "drr warm-up");
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) start[i] = by_queue ? u_scoreboard.bytes_of_queue[queue_of(channel, klass, i)]
                                                    : u_scoreboard.bytes_of_class[channel * 4 + i];
    wait_grants_of_channel(channel, first + skip + window, 40000, "drr window");
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) measured[i] = (by_queue ? u_scoreboard.bytes_of_queue[queue_of(channel, klass, i)]
                                                        : u_scoreboard.bytes_of_class[channel * 4 + i]) - start[i];
  endtask

  // Queues of a class in a paced channel, with the lengths of the queue case
  task automatic drr_queue_setup(input int channel, input int klass);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      u_writer.length_of[queue_of(channel, klass, i)] = int'(drr_table[16 + 8 + i]);
      u_writer.keep_backlog(queue_of(channel, klass, i), 24);
    end
    u_credits.pace_of[channel] = int'(drr_table[16 + 1]);
  endtask

  task automatic drr_check(input int base, input longint measured [4], input string label);
    longint quantum [4];
    longint expected [4];
    longint max_length;
    longint measured_total;
    longint expected_total;
    longint error;
    longint limit;
    max_length     = 0;
    measured_total = 0;
    expected_total = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      quantum[i]  = longint'(drr_table[base + 4 + i]);
      expected[i] = longint'(drr_table[base + 12 + i]);
      if (longint'(drr_table[base + 8 + i]) > max_length) max_length = longint'(drr_table[base + 8 + i]);
      measured_total += measured[i];
      expected_total += expected[i];
    end
    note($sformatf("%s bytes %0d %0d %0d %0d, model %0d %0d %0d %0d", label, measured[0], measured[1], measured[2],
                   measured[3], expected[0], expected[1], expected[2], expected[3]));
    /*verilator unroll_disable*/
    for (int a = 0; a < 4; a++) begin
      /*verilator unroll_disable*/
      for (int b = a + 1; b < 4; b++) begin
        error = measured[a] * quantum[b] - measured[b] * quantum[a];
        if (error < 0) error = -error;
        limit = (quantum[a] + max_length) * quantum[b] + (quantum[b] + max_length) * quantum[a];
        if (error > limit) fail($sformatf("%s: shares of %0d and %0d off their quanta", label, a, b));
      end
      error = measured[a] * expected_total - expected[a] * measured_total;
      if (error < 0) error = -error;
      if (error > (quantum[a] + max_length) * expected_total)
        fail($sformatf("%s: share %0d is %0d bytes, model gives %0d", label, a, measured[a], expected[a]));
    end
  endtask

  // The class case runs in a second channel too, and the queue case in a
  // class other than 0 and then beside a class of one queue in its channel.
  localparam int DRR_CLASS_CHANNEL  = 4;
  localparam int DRR_QUEUE_CHANNEL  = 28;
  localparam int DRR_QUEUE_CLASS    = 1;
  localparam int DRR_SHARED_CHANNEL = 21;

  task automatic run_drr();
    longint class_bytes [4];
    longint queue_bytes [4];
    longint other_class_bytes [4];
    longint other_queue_bytes [4];
    longint shared_bytes [4];
    int     class_channel;
    int     queue_channel;
    int     queue;
    watchdog_ns = 60_000.0;
    start_traffic(5);
    memory_latency(30.0, 20.0);

    class_channel = int'(drr_table[0]);
    queue_channel = int'(drr_table[16]);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      reg_write(CLASS_QUANTUM + 12'(4 * i), drr_table[4 + i]);
      reg_write(QUEUE_QUANTUM + 12'(4 * i), drr_table[16 + 4 + i]);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      queue = queue_of(class_channel, i, 0);
      u_writer.length_of[queue] = int'(drr_table[8 + i]);
      u_writer.keep_backlog(queue, 24);
      queue = queue_of(queue_channel, 0, i);
      u_writer.length_of[queue] = int'(drr_table[16 + 8 + i]);
      u_writer.keep_backlog(queue, 24);
    end
    u_credits.pace_of[class_channel] = int'(drr_table[1]);
    u_credits.pace_of[queue_channel] = int'(drr_table[16 + 1]);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      queue = queue_of(DRR_CLASS_CHANNEL, i, 0);
      u_writer.length_of[queue] = int'(drr_table[8 + i]);
      u_writer.keep_backlog(queue, 24);
    end
    u_credits.pace_of[DRR_CLASS_CHANNEL] = int'(drr_table[1]);
    drr_queue_setup(DRR_QUEUE_CHANNEL, DRR_QUEUE_CLASS);

    fork
      drr_measure(0, 1'b0, class_channel, 0, class_bytes);
      drr_measure(16, 1'b1, queue_channel, 0, queue_bytes);
      drr_measure(0, 1'b0, DRR_CLASS_CHANNEL, 0, other_class_bytes);
      drr_measure(16, 1'b1, DRR_QUEUE_CHANNEL, DRR_QUEUE_CLASS, other_queue_bytes);
    join
    drr_check(0, class_bytes, "class shares");
    drr_check(16, queue_bytes, "queue shares");
    drr_check(0, other_class_bytes, $sformatf("class shares in channel %0d", DRR_CLASS_CHANNEL));
    drr_check(16, other_queue_bytes, $sformatf("queue shares in class %0d of channel %0d", DRR_QUEUE_CLASS,
                                               DRR_QUEUE_CHANNEL));

    // quanta written while in use: no grant may be lost
    reg_write(CLASS_QUANTUM, 32'h100);
    reg_write(QUEUE_QUANTUM + 12'd8, 32'h700);
    core_cycles(500);
    u_writer.stop_backlog();
    u_credits.stop_all();
    u_credits.give(class_channel, 255);
    u_credits.give(queue_channel, 255);
    u_credits.give(DRR_CLASS_CHANNEL, 255);
    u_credits.give(DRR_QUEUE_CHANNEL, 255);
    drain(8000, "drr");

    // queues of a class whose channel also serves a class of one queue
    reg_write(CLASS_QUANTUM, drr_table[4]);
    reg_write(QUEUE_QUANTUM + 12'd8, drr_table[16 + 4 + 2]);
    drr_queue_setup(DRR_SHARED_CHANNEL, 3);
    u_writer.length_of[queue_of(DRR_SHARED_CHANNEL, 2, 0)] = 512;
    u_writer.keep_backlog(queue_of(DRR_SHARED_CHANNEL, 2, 0), 24);
    drr_measure(16, 1'b1, DRR_SHARED_CHANNEL, 3, shared_bytes);
    drr_check(16, shared_bytes, $sformatf("queue shares in class 3 of channel %0d beside class 2", DRR_SHARED_CHANNEL));
    u_writer.stop_backlog();
    u_credits.stop_all();
    u_credits.give(DRR_SHARED_CHANNEL, 255);
    drain(8000, "drr, shared channel");
  endtask

  // =========================================================================
  // Run shaping: R6 at full grant rate, second review case 5, channel bucket
  // =========================================================================

  task automatic run_shaping();
    int      channel [3];
    int      klass [3];
    longint  rate [3];
    longint  burst [3];
    longint  length [3];
    longint  window;
    longint  start_bytes [3];
    longint  measured [3];
    longint  start_grants;
    int      queue;
    watchdog_ns = 90_000.0;
    start_traffic(5);
    memory_latency(400.0, 40.0);

    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      channel[i] = int'(shaping_table[8 * i]);
      klass[i]   = int'(shaping_table[8 * i + 1]);
      rate[i]    = longint'(shaping_table[8 * i + 2]);
      burst[i]   = longint'(shaping_table[8 * i + 3]);
      length[i]  = longint'(shaping_table[8 * i + 4]);
    end
    window = longint'(shaping_table[5]);
    reg_write(CLASS_BURST, 32'(burst[0]));
    reg_write(CHANNEL_BURST, 32'(burst[2]));
    reg_write(CLASS_RATE + 12'(4 * (channel[0] * 4 + klass[0])), 32'(rate[0]));
    reg_write(CLASS_RATE + 12'(4 * (channel[1] * 4 + klass[1])), 32'(rate[1]));
    reg_write(CHANNEL_RATE + 12'(4 * channel[2]), 32'(rate[2]));
    u_scoreboard.watch_class[channel[0] * 4 + klass[0]] = 1'b1;
    u_scoreboard.watch_class[channel[1] * 4 + klass[1]] = 1'b1;
    u_scoreboard.watch_channel[channel[2]]             = 1'b1;

    // every other channel busy in four classes, so grants run every cycle
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      if (c == channel[1]) continue;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        queue = queue_of(c, k, 0);
        u_writer.length_of[queue] = 512;
        if (c == channel[0] && k == klass[0]) u_writer.length_of[queue] = int'(length[0]);
        if (c == channel[2]) u_writer.length_of[queue] = int'(length[2]);
        u_writer.keep_backlog(queue, 24);
      end
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      queue = queue_of(channel[1], klass[1], j);
      u_writer.length_of[queue] = int'(length[1]);
      u_writer.keep_backlog(queue, 24);
    end
    credit_windows(64, 0, 31);

    core_cycles(1500);
    start_bytes[0] = u_scoreboard.bytes_of_class[channel[0] * 4 + klass[0]];
    start_bytes[1] = u_scoreboard.bytes_of_class[channel[1] * 4 + klass[1]];
    start_bytes[2] = u_scoreboard.bytes_of_channel[channel[2]];
    start_grants   = u_scoreboard.grants;
    core_cycles(int'(window));
    for (int c = 0; c < 32; c += 8) begin
      note($sformatf("grants of channels %0d to %0d: %0d %0d %0d %0d %0d %0d %0d %0d", c, c + 7,
                     u_scoreboard.grants_of_channel[c], u_scoreboard.grants_of_channel[c + 1],
                     u_scoreboard.grants_of_channel[c + 2], u_scoreboard.grants_of_channel[c + 3],
                     u_scoreboard.grants_of_channel[c + 4], u_scoreboard.grants_of_channel[c + 5],
                     u_scoreboard.grants_of_channel[c + 6], u_scoreboard.grants_of_channel[c + 7]));
    end
    if (u_scoreboard.grants - start_grants < window * 8 / 10)
      fail($sformatf("shaping: %0d grants in %0d cycles, not at full grant rate", u_scoreboard.grants - start_grants, window));
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      measured[i] = (i == 0 ? u_scoreboard.bytes_of_class[channel[0] * 4 + klass[0]] :
                     i == 1 ? u_scoreboard.bytes_of_class[channel[1] * 4 + klass[1]] :
                              u_scoreboard.bytes_of_channel[channel[2]]) - start_bytes[i];
      note($sformatf("shaped case %0d: %0d bytes in %0d cycles, bounds %0d to %0d", i, measured[i], window,
                     shaping_table[8 * i + 7], shaping_table[8 * i + 6]));
    end
    for (int i = 0; i < 3; i++) begin
      if (measured[i] > longint'(shaping_table[8 * i + 6]) || measured[i] < longint'(shaping_table[8 * i + 7]))
        fail($sformatf("shaping case %0d: %0d bytes in %0d cycles, model bounds %0d to %0d", i, measured[i], window,
                       shaping_table[8 * i + 7], shaping_table[8 * i + 6]));
    end
    u_scoreboard.check_windows(channel[0], klass[0], rate[0], burst[0], length[0], "class at full grant rate");
    u_scoreboard.check_windows(channel[1], klass[1], rate[1], burst[1], length[1], "class with four queues");
    u_scoreboard.check_windows(channel[2], 4, rate[2], burst[2], length[2], "shaped channel");

    // rates written while in use: no grant may be lost
    reg_write(CLASS_RATE + 12'(4 * (channel[0] * 4 + klass[0])), 32'h0);
    reg_write(CHANNEL_RATE + 12'(4 * channel[2]), 32'h0);
    reg_write(CLASS_RATE + 12'(4 * (channel[1] * 4 + klass[1])), 32'h0);
    u_writer.stop_backlog();
    drain(12000, "shaping");

    shaping_large_burst();
    shaping_every_bucket();

    // tracker full under the long reads of this run
    if (u_memory.max_outstanding != TRACKER_ENTRIES)
      fail($sformatf("tracker: %0d reads outstanding at most, not its %0d entries", u_memory.max_outstanding,
                     TRACKER_ENTRIES));
  endtask

  // A class bucket is filled beyond one maximum length and then spent at a
  // rate of one byte per 128 cycles. The class gets its whole burst and no more.
  localparam int LARGE_BURST = 32'h2_0000;

  task automatic shaping_large_burst();
    int     channel;
    int     klass;
    int     row;
    longint start_grants;
    longint granted;
    longint quiet;
    channel = 20;
    klass   = 1;
    row     = channel * 4 + klass;
    reg_write(CLASS_BURST, LARGE_BURST);
    reg_write(CLASS_RATE + 12'(4 * row), 32'hFFFF);
    core_cycles(4 * 128);
    reg_write(CLASS_RATE + 12'(4 * row), 32'h1);
    u_scoreboard.watch_class[row] = 1'b1;
    start_grants = u_scoreboard.grants_of_channel[channel];

    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      u_writer.length_of[queue_of(channel, klass, j)] = 512;
      u_writer.keep_backlog(queue_of(channel, klass, j), 24);
    end
    wait_grants_of_channel(channel, start_grants + 1, 4000, "large class burst");
    quiet = 0;
    while (quiet < 1500) begin
      granted = u_scoreboard.grants_of_channel[channel];
      @(posedge clk_core);
      quiet = u_scoreboard.grants_of_channel[channel] == granted ? quiet + 1 : 0;
    end
    granted = u_scoreboard.grants_of_channel[channel] - start_grants;
    note($sformatf("large class burst: %0d grants of 512 bytes", granted));
    if (granted < LARGE_BURST / 512 || granted > LARGE_BURST / 512 + 1)
      fail($sformatf("large class burst: %0d grants of 512 bytes from a bucket of %0d bytes, expected %0d or %0d",
                     granted, LARGE_BURST, LARGE_BURST / 512, LARGE_BURST / 512 + 1));
    u_scoreboard.check_windows(channel, klass, 1, LARGE_BURST, 512, "large class burst");

    reg_write(CLASS_RATE + 12'(4 * row), 32'h0);
    u_writer.stop_backlog();
    drain(12000, "large class burst");
  endtask

  // Every class bucket is shaped with one backlogged queue per class, and
  // then every channel bucket below the sum of its four classes. Each bucket
  // must hold its own bound and pass at least half its rate.
  localparam int EVERY_CLASS_RATE   = 64;
  localparam int EVERY_CHANNEL_RATE = 128;
  localparam int EVERY_BURST        = 32'h400;
  localparam int EVERY_WINDOW       = 4096;

  task automatic shaping_every_bucket();
    longint start_bytes [32];
    longint class_start [128];
    longint least;
    longint measured;
    reg_write(CLASS_BURST, EVERY_BURST);
    reg_write(CHANNEL_BURST, EVERY_BURST);
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) reg_write(CLASS_RATE + 12'(4 * row), EVERY_CLASS_RATE);
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) begin
      u_writer.length_of[queue_of(row / 4, row % 4, 0)] = 512;
      u_writer.keep_backlog(queue_of(row / 4, row % 4, 0), 8);
    end

    // class buckets
    core_cycles(600);
    u_scoreboard.clear_log();
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) begin
      u_scoreboard.watch_class[row] = 1'b1;
      class_start[row] = u_scoreboard.bytes_of_class[row];
    end
    core_cycles(EVERY_WINDOW);
    least = EVERY_CLASS_RATE * EVERY_WINDOW / 128 / 2;
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) begin
      measured = u_scoreboard.bytes_of_class[row] - class_start[row];
      if (measured < least)
        fail($sformatf("every class bucket: class %0d passed %0d bytes in %0d cycles, below %0d", row, measured,
                       EVERY_WINDOW, least));
      u_scoreboard.check_windows(row / 4, row % 4, EVERY_CLASS_RATE, EVERY_BURST, 512,
                                 $sformatf("every class bucket, class %0d", row));
    end

    // channel buckets, which the four classes keep busy, so each passes at
    // least half its rate
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) reg_write(CHANNEL_RATE + 12'(4 * c), EVERY_CHANNEL_RATE);
    core_cycles(600);
    u_scoreboard.clear_log();
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      u_scoreboard.watch_channel[c] = 1'b1;
      start_bytes[c] = u_scoreboard.bytes_of_channel[c];
    end
    core_cycles(EVERY_WINDOW);
    least = EVERY_CHANNEL_RATE * EVERY_WINDOW / 128 / 2;
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      measured = u_scoreboard.bytes_of_channel[c] - start_bytes[c];
      if (measured < least)
        fail($sformatf("every channel bucket: channel %0d passed %0d bytes in %0d cycles, below %0d", c, measured,
                       EVERY_WINDOW, least));
      u_scoreboard.check_windows(c, 4, EVERY_CHANNEL_RATE, EVERY_BURST, 512,
                                 $sformatf("every channel bucket, channel %0d", c));
    end
    u_writer.stop_backlog();
  endtask

  // =========================================================================
  // Run blocked: second review case 4, blocked channels and the others' rate
  // =========================================================================

  task automatic run_blocked();
    real total_mps;
    real least_mps;
    watchdog_ns = 60_000.0;
    start_traffic(5);
    memory_latency(400.0, 40.0);

    /*verilator unroll_disable*/
    for (int c = 28; c < 32; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++) u_writer.add(queue_of(c, k, j), 24);
      end
      u_credits.give(c, 48);
    end
    /*verilator unroll_disable*/
    for (int c = 28; c < 32; c++) wait_grants_of_channel(c, 48, 20000, "blocked channels");

    /*verilator unroll_disable*/
    for (int c = 0; c < 28; c++) u_writer.keep_backlog(queue_of(c, 0, 0), 24);
    credit_windows(64, 0, 27);
    measure_rate(3000.0, 6000.0, 0, 27, total_mps, least_mps);
    note($sformatf("28 open channels beside 4 blocked: %0.1f M/s, least channel %0.1f M/s", total_mps, least_mps));
    if (total_mps < 28.0 * 24.414)
      fail($sformatf("blocked channels slow the others: %0.1f M/s, need %0.1f", total_mps, 28.0 * 24.414));

    u_writer.stop_backlog();
    credit_windows(64, 28, 31);
    drain(30000, "blocked");
  endtask

  // =========================================================================
  // Run banks: R4, one active queue index in every class
  // =========================================================================

  task automatic run_banks();
    real total_mps;
    real least_mps;
    watchdog_ns = 60_000.0;
    start_traffic(5);
    memory_latency(400.0, 40.0);
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) u_writer.keep_backlog(queue_of(c, k, 0), 24);
    end
    credit_windows(64, 0, 31);
    measure_rate(3500.0, 6000.0, 0, 31, total_mps, least_mps);
    note($sformatf("queue index 0 in all 128 classes: %0.1f M/s", total_mps));
    if (total_mps < 781.25) fail($sformatf("one queue index in every class: %0.1f M/s, below 781", total_mps));
    u_writer.stop_backlog();
    drain(30000, "banks");
  endtask

  // =========================================================================
  // Run workload: sustained rate at 400 ns, one backlogged queue per channel
  // =========================================================================

  task automatic run_workload();
    real total_mps;
    real least_mps;
    int  backlog;
    watchdog_ns = 60_000.0;
    start_traffic(int'(workload_table[2]));
    memory_latency(real'(workload_table[0]), real'(workload_table[1]));
    backlog = int'(workload_table[3]);
    note($sformatf("backlog %0d per queue; model least backlog %0d for 781 M/s and %0d for 900 M/s",
                   backlog, workload_table[4], workload_table[5]));
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      u_writer.length_of[queue_of(c, 0, 0)] = int'(workload_table[10]);
      u_writer.keep_backlog(queue_of(c, 0, 0), backlog);
    end
    credit_windows(64, 0, 31);
    measure_rate(real'(workload_table[6]), real'(workload_table[7]), 0, 31, total_mps, least_mps);
    $display("FIGURE grant_mps %0d", $rtoi(total_mps));
    note($sformatf("%0.1f M/s in all, least channel %0.1f M/s, model %0.1f M/s", total_mps, least_mps,
                   real'(workload_table[11]) / 1000.0));
    if (total_mps * 1000.0 < real'(workload_table[8]))
      fail($sformatf("sustained rate %0.1f M/s below %0.2f", total_mps, real'(workload_table[8]) / 1000.0));
    if (least_mps * 1000.0 < real'(workload_table[9]))
      fail($sformatf("a channel reached only %0.1f M/s, below %0.3f", least_mps, real'(workload_table[9]) / 1000.0));
    u_writer.stop_backlog();
    drain(20000, "workload");
  endtask

  // =========================================================================
  // Reset tasks
  // =========================================================================

  int reset_queues [$];

  // Rings stay at the register reset values, so a core reset leaves them valid.
  task automatic start_reset_traffic();
    enable();
    u_memory.check_address = 1'b1;
    memory_latency(400.0, 60.0);
    reset_queues = {};
    /*verilator unroll_disable*/
    for (int c = 0; c < 24; c++) reset_queues.push_back(queue_of(c, c % 4, (c / 4) % 4));
    /*verilator unroll_disable*/
    foreach (reset_queues[i]) u_writer.keep_backlog(reset_queues[i], 8);
    credit_windows(32, 0, 31);
  endtask

  // AHB access until the core domain answers; ERROR is expected while its reset is on.
  task automatic enable_after_core_reset(input string label);
    int status;
    int tries;
    tries = 0;
    do begin
      u_ahb.write(CONTROL, 32'h1, status);
      tries++;
    end while (status != OKAY && tries < 40);
    if (status != OKAY) fail($sformatf("%s: CONTROL write still refused after the core reset", label));
  endtask

  // Core reset at a random phase, with accesses offered on every core port and
  // on the AHB slave in the first cycle after release.
  task automatic core_reset(input realtime length, input string label);
    int          status;
    logic [31:0] data;
    int          queue;
    queue = reset_queues[$urandom_range(reset_queues.size() - 1)];
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(length / 2.0);
    if (u_writer.room(queue) > 0) u_writer.add(queue, 1);
    u_credits.give(queue / 16, 3);
    #(length - length / 2.0);
    rst_core_n = 1'b1;
    u_ahb.read(ID_ADDRESS, data, status);
    if (status == OKAY && data !== ID_VALUE) fail($sformatf("%s: ID reads %h just after release", label, data));
    if (status != OKAY && status != ERROR) fail($sformatf("%s: first access after release ended with %0d", label, status));
    wait_init(label);
    enable_after_core_reset(label);
  endtask

  task automatic check_core_registers_reset(input string label);
    reg_expect(CLASS_QUANTUM + 12'd4, 32'h200, label);
    reg_expect(RING_LOG2, 32'h3, label);
    reg_expect(CHANNEL_RATE + 12'd8, 32'h0, label);
  endtask

  task automatic wait_reads_outstanding(input int count, input string label);
    int waited;
    waited = 0;
    while (u_memory.outstanding < count) begin
      @(posedge clk_mem);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: never %0d reads outstanding", label, count));
        return;
      end
    end
  endtask

  // Response beats taken by the block, counted on clk_mem
  longint beats_taken;

  initial beats_taken = 0;

  always @(posedge clk_mem) begin
    if (rst_mem_n && cxl_rsp_valid === 1'b1 && cxl_rsp_ready === 1'b1) beats_taken++;
  end

  task automatic wait_line_end(input string label);
    longint start;
    int     waited;
    start  = beats_taken;
    waited = 0;
    while (!(beats_taken > start && beats_taken % 4 == 0)) begin
      @(posedge clk_mem);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: no response line ended", label));
        return;
      end
    end
  endtask

  task automatic finish_reset_run(input string label);
    u_writer.stop_backlog();
    credit_windows(64, 0, 31);
    drain(30000, label);
  endtask

  // =========================================================================
  // Run reset_core: R7 with rst_core_n alone
  // =========================================================================

  task automatic run_reset_core();
    longint grants_before;
    int     status;
    logic [31:0] data;
    realtime     ended;
    watchdog_ns = 80_000.0;
    start_reset_traffic();

    // mid-traffic with reads outstanding, longer than the minimum
    reg_write(CLASS_QUANTUM + 12'd4, 32'h155);
    wait_reads_outstanding(12, "core reset");
    core_reset(3.0 * RESET_CORE_MIN_NS, "core reset mid-traffic");
    check_core_registers_reset("core reset mid-traffic");
    grants_before = u_scoreboard.grants;
    core_cycles(1500);
    if (u_scoreboard.grants == grants_before) fail("core reset mid-traffic: no grant after recovery");

    // minimum length, with reads outstanding whose tags must wait
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      wait_reads_outstanding(8, "core reset at minimum length");
      core_reset(RESET_CORE_MIN_NS, "core reset at minimum length");
      core_cycles(200);
    end

    // each cycle after a response line ends, while its beats cross to the core
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      wait_line_end("core reset in the response crossing");
      core_cycles(k);
      core_reset(RESET_CORE_MIN_NS, $sformatf("core reset %0d cycles after a line", k));
      core_cycles(150);
    end

    // each cycle of a register write crossing from the AHB slave
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          u_ahb.write(CLASS_QUANTUM + 12'd4, 32'h155, status);
          ended = $realtime;
        end
        begin
          fab_cycles(k + 1);
          core_reset(RESET_CORE_MIN_NS, $sformatf("core reset %0d fab cycles into a write", k));
        end
      join
      if (status != OKAY && status != ERROR) fail($sformatf("write crossing a core reset ended with %0d", status));
      reg_read(CLASS_QUANTUM + 12'd4, data);
      if (data !== 32'h200 && !(status == OKAY && data === 32'h155))
        fail($sformatf("core reset %0d fab cycles into a write: CLASS_QUANTUM1 reads %h", k, data));
      core_cycles(100);
    end

    grants_before = u_scoreboard.grants;
    core_cycles(1500);
    if (u_scoreboard.grants == grants_before) fail("core resets: traffic did not resume");
    finish_reset_run("reset_core");
  endtask

  // =========================================================================
  // Run reset_mem: R7 with rst_mem_n alone, second review case 3
  // =========================================================================

  task automatic mem_reset(input realtime length, input string label);
    off_edge();
    pulse_mem_reset(length);
    if (u_memory.outstanding != 0) fail($sformatf("%s: memory model kept reads over its reset", label));
  endtask

  // Eight queues of channels without credit hold all sixteen row buffers, so
  // the next line is dropped at its first beat. The mem reset falls while the
  // rest of that line is still on its way.
  task automatic mem_reset_dropped_line();
    int      victim;
    longint  responses;
    realtime started;
    enable();
    set_ring(RING_BASE_VALUE, 5);
    u_memory.check_address = 1'b1;
    memory_latency(20.0, 10.0);
    responses = longint'(u_memory.responses);
    /*verilator unroll_disable*/
    for (int c = 0; c < 8; c++) u_writer.add(queue_of(c, 0, 0), 16);
    while (u_memory.responses < responses + 16) @(posedge clk_mem);
    core_cycles(100);

    victim = queue_of(8, 0, 0);
    u_memory.rsp_gap_percent = 95;
    u_writer.add(victim, 8);
    started = $realtime;
    while (!(u_memory.sending && u_memory.queue_of_tag[u_memory.current_tag] == 9'(victim) && u_memory.beat >= 1)) begin
      @(posedge clk_mem);
      if ($realtime - started > 2000.0) begin
        fail("dropped line: no response began for the queue beyond the row buffers");
        return;
      end
    end
    // The rest of the line is held back until the reset: with gaps drawn at
    // random, the line ended within 10 ns from about one seed in a hundred.
    u_memory.rsp_gap_percent = 100;
    #(10.0);
    if (!(u_memory.sending && u_memory.queue_of_tag[u_memory.current_tag] == 9'(victim)))
      fail("dropped line: its response ended before the mem reset");
    mem_reset(RESET_MEM_MIN_NS, "mem reset during a dropped line");
    u_memory.rsp_gap_percent = 0;
    credit_windows(32, 0, 8);
    drain(20000, "dropped line after a mem reset");
    set_ring(64'h0, 3);
  endtask

  task automatic run_reset_mem();
    int     queue;
    longint sent;
    int     waited;
    watchdog_ns = 80_000.0;
    mem_reset_dropped_line();
    start_reset_traffic();

    // mid-traffic with reads outstanding
    wait_reads_outstanding(12, "mem reset");
    mem_reset(3.0 * RESET_MEM_MIN_NS, "mem reset mid-traffic");
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      wait_reads_outstanding(8, "mem reset at minimum length");
      mem_reset(RESET_MEM_MIN_NS, "mem reset at minimum length");
      core_cycles(300);
    end

    // in the middle of a response, after one, two and three beats
    /*verilator unroll_disable*/
    for (int b = 1; b < 4; b++) begin
      waited = 0;
      do begin
        @(posedge clk_mem);
        waited++;
      end while (!(u_memory.sending && u_memory.beat == b) && waited < 20000);
      if (waited >= 20000) fail($sformatf("mem reset: no response reached beat %0d", b));
      #0.3;
      pulse_mem_reset(RESET_MEM_MIN_NS);
      core_cycles(400);
    end

    // each cycle after a notification of an idle queue, while its read crosses to the mem side
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      queue = queue_of(24 + k % 8, k % 4, k / 4);
      if (u_writer.room(queue) >= 3) u_writer.add(queue, 3);
      sent = u_writer.sent;
      while (u_writer.sent == sent) @(posedge clk_core);
      mem_cycles(k);
      mem_reset(RESET_MEM_MIN_NS, $sformatf("mem reset %0d cycles after a notification", k));
      core_cycles(300);
    end

    // notification offered in the first cycle after release
    rst_mem_n = 1'b0;
    #(RESET_MEM_MIN_NS);
    u_writer.add(queue_of(31, 3, 3), 4);
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    core_cycles(600);
    finish_reset_run("reset_mem");
  endtask

  // =========================================================================
  // Run reset_mixed: rst_fab_n alone, resets together, random start state
  // =========================================================================

  task automatic run_reset_mixed();
    int          status;
    int          first_status;
    logic [31:0] data;
    logic [31:0] previous_value;
    longint      resets_before;
    longint      grants_before;
    watchdog_ns = 80_000.0;
    start_reset_traffic();
    core_cycles(1000);

    // rst_fab_n in each cycle of a register write crossing to the core
    resets_before = u_scoreboard.resets;
    reg_write(QUEUE_QUANTUM + 12'd4, 32'h280);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      reg_read(QUEUE_QUANTUM + 12'd4, previous_value);
      fork
        u_ahb.write(QUEUE_QUANTUM + 12'd4, 32'h300 + 32'(k), status);
        begin
          fab_cycles(k + 1);
          #0.4;
          pulse_fab_reset(RESET_FAB_MIN_NS);
        end
      join
      if (status != OKAY && status != ERROR && status != ABORTED)
        fail($sformatf("write crossing a fab reset ended with %0d", status));
      u_ahb.read(ID_ADDRESS, data, first_status);
      expect_fab_first_read(first_status, data, ID_VALUE, ahb_address_edge, u_ahb.last_waits,
                            $sformatf("fab reset %0d cycles into a write", k));
      reg_expect(ID_ADDRESS, ID_VALUE, $sformatf("fab reset %0d: second access after release", k));
      reg_read(QUEUE_QUANTUM + 12'd4, data);
      if (data !== previous_value && data !== 32'h300 + 32'(k))
        fail($sformatf("fab reset %0d: QUEUE_QUANTUM1 reads %h, neither %h nor %h", k, data, previous_value, 32'h300 + k));
    end
    if (u_scoreboard.resets != resets_before) fail("fab resets reached the core");
    grants_before = u_scoreboard.grants;
    core_cycles(500);
    if (u_scoreboard.grants == grants_before) fail("fab resets stopped the grants");

    // all three together at their minimum length, in mid-traffic
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) begin
      wait_reads_outstanding(8, "all resets");
      off_edge();
      rst_core_n = 1'b0;
      rst_mem_n  = 1'b0;
      rst_fab_n  = 1'b0;
      ring_after_reset();
      #(RESET_MEM_MIN_NS);
      rst_mem_n = 1'b1;
      #(RESET_FAB_MIN_NS - RESET_MEM_MIN_NS);
      rst_fab_n = 1'b1;
      #(RESET_CORE_MIN_NS - RESET_FAB_MIN_NS);
      rst_core_n = 1'b1;
      wait_init("all resets");
      enable_after_core_reset("all resets");
      check_core_registers_reset("all resets");
      core_cycles(600);
    end

    // core and mem together, then staggered releases
    wait_reads_outstanding(8, "core and mem resets");
    off_edge();
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    ring_after_reset();
    #(RESET_MEM_MIN_NS);
    rst_mem_n = 1'b1;
    #(RESET_CORE_MIN_NS - RESET_MEM_MIN_NS);
    off_edge();
    rst_core_n = 1'b1;
    wait_init("core and mem resets");
    enable_after_core_reset("core and mem resets");
    core_cycles(600);

    off_edge();
    rst_mem_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_FAB_MIN_NS);
    rst_fab_n = 1'b1;
    #(7.0);
    rst_mem_n = 1'b1;
    u_ahb.read(ID_ADDRESS, data, status);
    expect_fab_first_read(status, data, ID_VALUE, ahb_address_edge, u_ahb.last_waits, "mem and fab resets");
    core_cycles(600);

    finish_reset_run("reset_mixed");
  endtask

  // =========================================================================
  // First access after rst_fab_n
  // =========================================================================

  function automatic bit fab_refused_edge(input int sampled);
    return sampled >= 1 && sampled <= FAB_RESET_ERROR_EDGES;
  endfunction

  // First read after a fab reset: the two-cycle ERROR at a refused edge (the
  // master fails a shorter one), else OKAY with the register's value.
  task automatic expect_fab_first_read(input int status, input logic [31:0] data, input logic [31:0] expected,
                                       input int sampled, input int waits, input string label);
    if (fab_refused_edge(sampled)) begin
      if (status != ERROR)
        fail($sformatf("%s: read at clk_fab edge %0d after release ended with %0d, not ERROR", label, sampled, status));
    end else if (status != OKAY) begin
      fail($sformatf("%s: read at clk_fab edge %0d after release ended with %0d, not OKAY", label, sampled, status));
    end else if (data !== expected) begin
      fail($sformatf("%s: read at clk_fab edge %0d after release returned %h after %0d wait states, expected %h",
                     label, sampled, data, waits, expected));
    end
  endtask

  // First write after a fab reset, judged with the value read back after it
  task automatic expect_fab_first_write(input int status, input logic [31:0] previous, input logic [31:0] written,
                                        input logic [31:0] read_back, input int sampled, input string label);
    if (fab_refused_edge(sampled)) begin
      if (status != ERROR)
        fail($sformatf("%s: write at clk_fab edge %0d after release ended with %0d, not ERROR", label, sampled, status));
      if (read_back !== previous)
        fail($sformatf("%s: refused write at clk_fab edge %0d took effect (%h)", label, sampled, read_back));
    end else if (status != OKAY) begin
      fail($sformatf("%s: write at clk_fab edge %0d after release ended with %0d, not OKAY", label, sampled, status));
    end else if (read_back !== written) begin
      fail($sformatf("%s: write of %h at clk_fab edge %0d after release ended OKAY but the register reads %h",
                     label, written, sampled, read_back));
    end
  endtask

  // =========================================================================
  // Runs fab_release_edges and fab_reset_slow_access: rst_fab_n alone
  // =========================================================================

  // A 16-bit value other than the one given, for the quantum and rate registers
  function automatic logic [31:0] other_value(input logic [31:0] previous);
    logic [31:0] value;
    value = 32'($urandom_range(16'hFFFF, 16'h0001));
    if (value == previous) value = value ^ 32'h0000_0101;
    return value;
  endfunction

  // A release phase in ns, drawn in ps
  function automatic realtime random_phase(input int earliest, input int latest);
    return real'($urandom_range(latest, earliest)) / 1000.0;
  endfunction

  // rst_fab_n held for its minimum and released `phase` after a clk_fab edge.
  // The address phase of one transfer is sampled at the edge `at` counted
  // from the release, 0 being the last edge before it. The master stays out
  // of the reset, as one of another reset domain would.
  //
  // A read at edge 1 waits one cycle more than a read at edge 2 would
  // (interface specification, section 9), and is compared with a read at
  // edge 14, where clk_core stands as at edge 2: four clk_fab cycles are nine
  // clk_core cycles to within 1 ps. At a quarter of the clk_core phases the
  // crossing to the core hides a shift of one clk_fab cycle, so the release
  // follows an edge that clk_core follows by 0.65 to 1.0 ns.
  task automatic fab_release_case(input int at, input bit write, input logic [11:0] address, input realtime phase,
                                  input string label);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] read_back;
    int          status;
    int          sampled;
    int          waits;
    int          later_waits;
    bit          compared;
    realtime     edge_before;
    realtime     core_lead;

    previous = '0;
    if (write) reg_read(address, previous);
    value    = other_value(previous);
    compared = at == 1 && !write;

    // edge_before is the last clk_fab edge before the release
    do begin
      @(posedge clk_fab);
      edge_before = $realtime;
      if (!compared) break;
      @(posedge clk_core);
      core_lead = $realtime - edge_before;
    end while (core_lead < 0.65 || core_lead > 1.0);
    edge_before = edge_before + (compared ? 8.0 : 5.0) * FAB_PERIOD_NS;
    #(edge_before + phase - RESET_FAB_MIN_NS - $realtime);
    rst_fab_n           = 1'b0;
    u_ahb.follow_reset  = 1'b0;
    fork
      begin
        #(RESET_FAB_MIN_NS);
        rst_fab_n = 1'b1;
      end
      begin
        #(edge_before + FAB_PERIOD_NS * (real'(at) - 1.5) - $realtime);
        if (write) u_ahb.write(address, value, status);
        else u_ahb.read(address, data, status);
      end
    join
    u_ahb.follow_reset = 1'b1;
    sampled = ahb_address_edge;
    waits   = u_ahb.last_waits;
    if (sampled != at) fail($sformatf("%s: address phase sampled at edge %0d, not %0d", label, sampled, at));

    if (write) reg_read(address, read_back);
    if (at == 0) begin
      if (status != OKAY || waits != 0)
        fail($sformatf("%s: transfer sampled while rst_fab_n was low ended with %0d after %0d wait states, not idle",
                       label, status, waits));
      if (write && read_back !== previous)
        fail($sformatf("%s: write sampled while rst_fab_n was low took effect (%h)", label, read_back));
    end else if (write) begin
      expect_fab_first_write(status, previous, value, read_back, sampled, label);
    end else begin
      expect_fab_first_read(status, data, ID_VALUE, sampled, waits, label);
    end

    // Later read at edge 14
    if (compared) begin
      if ($realtime < edge_before + FAB_PERIOD_NS * 12.5) #(edge_before + FAB_PERIOD_NS * 12.5 - $realtime);
      u_ahb.read(ID_ADDRESS, data, status);
      later_waits = u_ahb.last_waits;
      if (ahb_address_edge != 14) fail($sformatf("%s: later read sampled at edge %0d, not 14", label, ahb_address_edge));
      else if (status != OKAY || data !== ID_VALUE) fail($sformatf("%s: later read ended with %0d, data %h", label, status, data));
      else if (waits != later_waits + 1)
        fail($sformatf("%s, release %0.3f ns after an edge: %0d wait states, not one more than the %0d at edge 14",
                       label, phase, waits, later_waits));
    end
    reg_expect(ID_ADDRESS, ID_VALUE, $sformatf("%s: next access", label));
    if (write) reg_write(address, previous);
  endtask

  task automatic run_fab_release_edges();
    longint  resets_before;
    int      index;
    realtime phase;
    watchdog_ns   = 40_000.0;
    resets_before = u_scoreboard.resets;
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int at = 0; at < 4; at++) begin
        index = (at + round) % 4;
        // ID read at edge 1: first half of the cycle in rounds 0 and 2, second half in round 1
        if (at == 1 && round == 1) phase = random_phase(1400, 2150);
        else if (at == 1) phase = random_phase(150, 1100);
        else phase = random_phase(150, 2150);
        fab_release_case(at, 1'b0, ID_ADDRESS, phase, $sformatf("ID read at release edge %0d", at));
        fab_release_case(at, 1'b1, CLASS_QUANTUM + 12'(4 * index), random_phase(150, 2150),
                         $sformatf("CLASS_QUANTUM%0d write at release edge %0d", index, at));
        fab_release_case(at, 1'b1, QUEUE_QUANTUM + 12'(4 * index), random_phase(150, 2150),
                         $sformatf("QUEUE_QUANTUM%0d write at release edge %0d", index, at));
      end
    end
    if (u_scoreboard.resets != resets_before) fail("fab release edges: the fab resets reached the core");
  endtask

  // The edge at which the slave next samples an address phase
  task automatic wait_address_phase(output realtime sampled);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) && waited < 100);
    if (waited >= 100) fail("no address phase within 100 clk_fab cycles");
    sampled = $realtime;
  endtask

  // rst_fab_n for its minimum, asserted `delay` after the address phase of a
  // class-rate access, while the core half waits for the shaper's visit to
  // the class. The access itself is abandoned.
  task automatic fab_reset_in_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                                     input realtime delay, output realtime released);
    logic [31:0] data;
    int          status;
    realtime     sampled;
    fork
      begin
        if (write) u_ahb.write(address, value, status);
        else u_ahb.read(address, data, status);
      end
      begin
        wait_address_phase(sampled);
        #(delay);
        rst_fab_n = 1'b0;
        #(RESET_FAB_MIN_NS);
        rst_fab_n = 1'b1;
        released = $realtime;
      end
    join
    if (status != OKAY && status != ERROR && status != ABORTED)
      fail($sformatf("class-rate access crossing a fab reset ended with %0d", status));
  endtask

  localparam logic [11:0] READ_RATE  = CLASS_RATE + 12'(4 * 14);
  localparam logic [11:0] WRITE_RATE = CLASS_RATE + 12'(4 * 106);

  task automatic run_fab_reset_slow_access();
    longint      resets_before;
    realtime     released;
    logic [31:0] data;
    logic [31:0] rate_before;
    logic [31:0] rate;
    logic [31:0] quantum_before;
    logic [31:0] quantum;
    logic [11:0] rate_address;
    logic [11:0] quantum_address;
    int          status;
    int          sampled;
    watchdog_ns   = 120_000.0;
    resets_before = u_scoreboard.resets;

    // read of CLASS_RATE14, reset 6.6 ns after its address phase
    reg_write(READ_RATE, 32'h10E);
    fab_reset_in_access(1'b0, READ_RATE, '0, 6.6, released);
    fab_cycles(7);
    u_ahb.read(ID_ADDRESS, data, status);
    expect_fab_first_read(status, data, ID_VALUE, ahb_address_edge, u_ahb.last_waits, "ID after a fab reset in a class-rate read");
    reg_expect(READ_RATE, 32'h10E, "class rate after a fab reset in its read");

    // write of CLASS_RATE106, reset 7.3 ns after its address phase, and the
    // read of ID sampled 18.7 ns after the release
    reg_read(WRITE_RATE, rate_before);
    fab_reset_in_access(1'b1, WRITE_RATE, 32'hFEF3, 7.3, released);
    #(released + 18.7 - 1.5 * FAB_PERIOD_NS - $realtime);
    u_ahb.read(ID_ADDRESS, data, status);
    expect_fab_first_read(status, data, ID_VALUE, ahb_address_edge, u_ahb.last_waits, "ID after a fab reset in a class-rate write");
    reg_read(WRITE_RATE, data);
    if (data !== rate_before && data !== 32'hFEF3)
      fail($sformatf("CLASS_RATE106 reads %h after a fab reset in its write, neither %h nor fef3", data, rate_before));

    // each of 20 cycles into a class-rate read, then a read of ID
    /*verilator unroll_disable*/
    for (int k = 1; k <= 20; k++) begin
      rate_address = CLASS_RATE + 12'(4 * $urandom_range(127));
      fab_reset_in_access(1'b0, rate_address, '0, FAB_PERIOD_NS * real'(k) + 0.4, released);
      fab_cycles(1 + k % 8);
      u_ahb.read(ID_ADDRESS, data, status);
      expect_fab_first_read(status, data, ID_VALUE, ahb_address_edge, u_ahb.last_waits,
                            $sformatf("ID after a fab reset %0d cycles into a class-rate read", k));
      reg_expect(ID_ADDRESS, ID_VALUE, $sformatf("fab reset %0d cycles into a class-rate read: second access", k));
    end

    // each of 19 cycles into a class-rate write, then a write of a queue quantum
    /*verilator unroll_disable*/
    for (int k = 2; k <= 20; k++) begin
      rate_address    = CLASS_RATE + 12'(4 * $urandom_range(127));
      quantum_address = QUEUE_QUANTUM + 12'(4 * (k % 4));
      reg_read(rate_address, rate_before);
      reg_read(quantum_address, quantum_before);
      rate    = other_value(rate_before);
      quantum = other_value(quantum_before);
      fab_reset_in_access(1'b1, rate_address, rate, FAB_PERIOD_NS * real'(k) + 0.4, released);
      fab_cycles(1 + k % 8);
      u_ahb.write(quantum_address, quantum, status);
      sampled = ahb_address_edge;
      reg_read(quantum_address, data);
      expect_fab_first_write(status, quantum_before, quantum, data, sampled,
                             $sformatf("QUEUE_QUANTUM%0d after a fab reset %0d cycles into a class-rate write", k % 4, k));
      reg_read(rate_address, data);
      if (data !== rate_before && data !== rate)
        fail($sformatf("class rate %h reads %h after a fab reset in its write, neither %h nor %h",
                       rate_address, data, rate_before, rate));
      reg_write(quantum_address, quantum_before);
      reg_write(rate_address, rate_before);
    end
    if (u_scoreboard.resets != resets_before) fail("fab reset in a slow access: the fab resets reached the core");
  endtask

  // =========================================================================
  // Run registers: reset values, read and write, ERROR responses
  // =========================================================================

  // CLASS_RATE goes through the shaper's bank, one access taking up to 260
  // core cycles, so only a sample is read and written.
  function automatic bit sampled_class_rate(input logic [11:0] offset);
    return offset < CLASS_RATE || offset == CLASS_RATE || offset == CLASS_RATE + 12'h4 ||
           offset == CLASS_RATE + 12'h100 || offset == CLASS_RATE + 12'h1FC;
  endfunction

  // A class rate is read or written when the bucket walk reaches its row, so
  // a list of class rates is read in walk order, each row at least WALK_GAP
  // rows after the one before, rather than up to a whole walk apart.
  localparam int WALK_GAP = 40;

  task automatic class_rates_expect(input int rows [$], input logic [31:0] values [$], input string label);
    int last;
    int best;
    last = -WALK_GAP;
    while (rows.size() != 0) begin
      best = 0;
      /*verilator unroll_disable*/
      foreach (rows[i]) begin
        if ((rows[i] - last - WALK_GAP + 256) % 128 < (rows[best] - last - WALK_GAP + 256) % 128) best = i;
      end
      reg_expect(CLASS_RATE + 12'(4 * rows[best]), values[best], label);
      last = rows[best];
      rows.delete(best);
      values.delete(best);
    end
  endtask

  task automatic run_registers();
    logic [127:0] entry;
    logic [15:0]  flags;
    logic [11:0]  offset;
    logic [31:0]  reset_value;
    logic [31:0]  mask;
    logic [31:0]  test_value;
    logic [31:0]  data;
    int           status;
    int           queue;
    int           rate_rows [$];
    logic [31:0]  rate_values [$];
    watchdog_ns = 150_000.0;

    // reset values
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      entry = register_table[i];
      flags = entry[127:112];
      if (flags == 16'hFFFF) break;
      if (flags[1]) continue;
      if (entry[107:96] >= CLASS_RATE) begin
        if (entry[103:96] % 16 == 0) begin
          rate_rows.push_back(int'(entry[107:96] - CLASS_RATE) / 4);
          rate_values.push_back(entry[95:64]);
        end
        continue;
      end
      reg_expect(entry[107:96], entry[95:64], "reset value");
    end
    class_rates_expect(rate_rows, rate_values, "reset value");

    // read and write
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      entry       = register_table[i];
      flags       = entry[127:112];
      offset      = entry[107:96];
      reset_value = entry[95:64];
      mask        = entry[63:32];
      test_value  = entry[31:0];
      if (flags == 16'hFFFF) break;
      if (flags[0]) begin
        reg_read(offset, data);
        reg_write(offset, ~data);
        reg_expect(offset, data, "read-only register ignores writes");
        continue;
      end
      if (!sampled_class_rate(offset)) continue;
      reg_write(offset, test_value);
      reg_expect(offset, test_value & mask, "write and read back");
      if (offset != RING_LOG2) begin
        reg_write(offset, 32'hFFFF_FFFF);
        reg_expect(offset, mask, "unused bits read zero");
      end
      reg_write(offset, reset_value);
      reg_expect(offset, reset_value, "restored");
    end

    // ERROR for addresses without a register and for sizes other than a word
    /*verilator unroll_disable*/
    for (int i = 0; i < 16 && unmapped_table[i] != 32'hFFFF_FFFF; i++) begin
      u_ahb.read(unmapped_table[i][11:0], data, status);
      if (status != ERROR) fail($sformatf("read of unmapped %h ended with %0d, not ERROR", unmapped_table[i][11:0], status));
      u_ahb.write(unmapped_table[i][11:0], 32'h1, status);
      if (status != ERROR) fail($sformatf("write of unmapped %h ended with %0d, not ERROR", unmapped_table[i][11:0], status));
    end
    /*verilator unroll_disable*/
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      u_ahb.call(1'b0, ID_ADDRESS, 3'(size), '0, 1'b1, 2'b10, data, status);
      if (status != ERROR) fail($sformatf("read of size %0d ended with %0d, not ERROR", size, status));
      u_ahb.call(1'b1, CONTROL, 3'(size), 32'h1, 1'b1, 2'b10, data, status);
      if (status != ERROR) fail($sformatf("write of size %0d ended with %0d, not ERROR", size, status));
    end
    reg_expect(CONTROL, 32'h0, "writes of other sizes ignored");

    // transfers not addressed to the slave
    u_ahb.call(1'b1, CONTROL, 3'b010, 32'h1, 1'b0, 2'b10, data, status);
    u_ahb.call(1'b1, CONTROL, 3'b010, 32'h1, 1'b1, 2'b00, data, status);
    reg_expect(CONTROL, 32'h0, "unselected and idle transfers ignored");

    // credits held, and their saturation
    u_credits.give(2, 100);
    core_cycles(100);
    reg_expect(CHANNEL_CREDIT + 12'd8, 32'd100, "credits returned");
    u_credits.give(2, 4100);
    core_cycles(100);
    reg_expect(CHANNEL_CREDIT + 12'd8, 32'd4095, "credits saturate");

    // picks start only when enabled
    start_traffic(4);
    reg_write(CONTROL, 32'h0);
    queue = queue_of(2, 1, 3);
    u_writer.add(queue, 6);
    core_cycles(600);
    if (u_scoreboard.grants != 0) fail("grants while CONTROL.enable is clear");
    reg_expect(CHANNEL_BACKLOG + 12'd8, 32'(u_scoreboard.backlog[2]), "backlog while disabled");
    enable();
    drain(3000, "enable");
    reg_expect(CHANNEL_CREDIT + 12'd8, 32'd4089, "credits after six grants");
    reg_expect(CHANNEL_BACKLOG + 12'd8, 32'd0, "backlog after the grants");

    // core in reset: ERROR until its release reaches the slave
    rst_core_n = 1'b0;
    ring_after_reset();
    fab_cycles(4);
    u_ahb.read(ID_ADDRESS, data, status);
    if (status != ERROR) fail($sformatf("read during rst_core_n ended with %0d, not ERROR", status));
    u_ahb.write(CONTROL, 32'h1, status);
    if (status != ERROR) fail($sformatf("write during rst_core_n ended with %0d, not ERROR", status));
    #(RESET_CORE_MIN_NS);
    rst_core_n = 1'b1;
    wait_init("registers");
    wait_status("registers");
    reg_expect(CONTROL, 32'h0, "CONTROL after core reset");
    reg_expect(CHANNEL_CREDIT + 12'd8, 32'd0, "credits after core reset");
    reg_expect(RING_BASE_HI, 32'h0, "ring base after core reset");
    rate_rows   = {};
    rate_values = {};
    /*verilator unroll_disable*/
    for (int n = 0; n < 128; n += 9) begin
      rate_rows.push_back(n);
      rate_values.push_back(32'h0);
    end
    class_rates_expect(rate_rows, rate_values, "class rate after core reset");
  endtask

  // =========================================================================
  // Run random: mixed traffic with stalls on every port
  // =========================================================================

  task automatic run_random();
    int queues [$];
    int queue;
    watchdog_ns = 80_000.0;
    start_traffic(4);
    memory_latency(120.0, 200.0);
    u_memory.req_stall_percent = 30;
    u_memory.rsp_gap_percent   = 30;
    u_writer.gap_percent       = 20;
    u_credits.gap_percent      = 20;
    gnt_ready_percent          = 70;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      reg_write(CLASS_QUANTUM + 12'(4 * i), 32'($urandom_range(2048, 64)));
      reg_write(QUEUE_QUANTUM + 12'(4 * i), 32'($urandom_range(2048, 64)));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      queue = $urandom_range(511);
      queues.push_back(queue);
      u_writer.length_of[queue] = 0;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      if (c % 3 == 0) reg_write(CHANNEL_RATE + 12'(4 * c), 32'($urandom_range(2048, 256)));
    end
    /*verilator unroll_disable*/
    for (int cycle = 0; cycle < 12000; cycle++) begin
      @(posedge clk_core);
      if ($urandom_range(99) < 25) begin
        queue = queues[$urandom_range(queues.size() - 1)];
        if (u_writer.room(queue) > 0) u_writer.add(queue, $urandom_range(u_writer.room(queue), 1));
      end
      if ($urandom_range(99) < 20) u_credits.give($urandom_range(31), $urandom_range(8, 1));
      if ($urandom_range(999) == 0) u_writer.notify(queue, $urandom_range(4000));
    end
    u_memory.req_stall_percent = 0;
    u_memory.rsp_gap_percent   = 0;
    credit_windows(64, 0, 31);
    drain(40000, "random");
  endtask


  // A test that follows another in one run starts with the bench units idle
  // and no read outstanding.
  task automatic quiet_start(input string label);
    int waited;
    u_writer.stop_backlog();
    u_credits.stop_all();
    waited = 0;
    while (u_credits.queued() != 0 || u_writer.queued() != 0 || u_memory.outstanding != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: the bench did not come to rest", label));
        return;
      end
    end
  endtask

  // =========================================================================
  // Run test_mode: tester sequence, OCC pulses and the return to func
  // =========================================================================

  // Waits of the tester sequence (specification, section 9.4)
  localparam realtime SWITCH_WAIT   = 12.5;
  localparam realtime CAPTURE_WAIT  = 10.0;
  localparam int      CAPTURE_EDGES = 9;
  localparam int      SHIFT_PULSES  = 16;

  localparam logic [63:0] STAMP_MARK = 64'h5CA7_0CC0_0000_57A3;

  // While stamping, pt_in carries the time of the last clk_core or clk_scan
  // rising edge, so pt_out tells when its two register stages were clocked.
  always @(posedge clk_core) if (stamping) pt_in <= #(0.05) stamp_of($realtime);
  always @(posedge clk_scan) if (stamping) pt_in <= #(0.05) stamp_of($realtime);

  function automatic logic [575:0] stamp_of(input realtime edge_time);
    logic [575:0] value;
    /*verilator unroll_disable*/
    for (int w = 0; w < 18; w++) value[32*w +: 32] = $urandom();
    value[63:0]   = STAMP_MARK;
    value[127:64] = 64'($rtoi(edge_time * 1000.0 + 0.5));
    return value;
  endfunction

  function automatic bit stamped(input logic [575:0] value, input realtime edge_time);
    return value[63:0] === STAMP_MARK && value[127:64] === 64'($rtoi(edge_time * 1000.0 + 0.5));
  endfunction

  // Rising edges of the clocks and changes of outputs driven by flops of each domain
  bit      edge_watch;
  realtime core_rises [$];
  realtime mem_rises [$];
  realtime fab_rises [$];
  realtime scan_rises [$];
  realtime pt_changes [$];
  realtime request_changes [$];
  realtime ahb_changes [$];

  initial edge_watch = 1'b0;

  always @(posedge clk_core) if (edge_watch) core_rises.push_back($realtime);
  always @(posedge clk_mem)  if (edge_watch) mem_rises.push_back($realtime);
  always @(posedge clk_fab)  if (edge_watch) fab_rises.push_back($realtime);
  always @(posedge clk_scan) if (edge_watch) scan_rises.push_back($realtime);
  always @(pt_out)           if (edge_watch) pt_changes.push_back($realtime);
  always @(cxl_req_data)     if (edge_watch) request_changes.push_back($realtime);
  always @({ahb_hreadyout, ahb_hresp, ahb_hrdata}) if (edge_watch) ahb_changes.push_back($realtime);

  function automatic bit listed(input realtime when, input realtime list [$]);
    /*verilator unroll_disable*/
    foreach (list[i]) if (list[i] == when) return 1'b1;
    return 1'b0;
  endfunction

  // Every change must fall on a rising edge of the domain's own clock or of clk_scan.
  function automatic void check_edges(input string label, input realtime changes [$], input realtime own [$]);
    /*verilator unroll_disable*/
    foreach (changes[i]) begin
      if (!listed(changes[i], own) && !listed(changes[i], scan_rises)) begin
        fail($sformatf("%s changed at %0.3f ns, on no rising edge of its clock or of clk_scan", label, changes[i]));
        return;
      end
    end
  endfunction

  function automatic void since(input realtime from, input realtime list [$], output realtime picked [$]);
    picked = {};
    /*verilator unroll_disable*/
    foreach (list[i]) if (list[i] > from) picked.push_back(list[i]);
  endfunction

  // Capture: exactly two changes, on consecutive rising edges of the source,
  // the second no later than its edge CAPTURE_EDGES after scan_en fell.
  task automatic check_two_pulses(input string label, input realtime from, input realtime changes [$],
                                  input realtime rises [$], input realtime period, output realtime second);
    realtime seen [$];
    realtime edges [$];
    int      first_edge;
    second = 0.0;
    since(from, changes, seen);
    since(from, rises, edges);
    first_edge = -1;
    /*verilator unroll_disable*/
    foreach (edges[i]) if (seen.size() != 0 && edges[i] == seen[0]) first_edge = i;
    if (seen.size() != 2) begin
      fail($sformatf("%s: %0d clock edges in the capture, not two", label, seen.size()));
    end else if (first_edge < 0 || first_edge + 1 >= edges.size() || edges[first_edge + 1] != seen[1]) begin
      fail($sformatf("%s: capture edges at %0.3f and %0.3f ns are not consecutive source edges", label, seen[0], seen[1]));
    end else if (seen[1] - seen[0] > period + 0.002 || seen[1] - seen[0] < period - 0.002) begin
      fail($sformatf("%s: capture edges %0.3f ns apart, not at full rate", label, seen[1] - seen[0]));
    end else if (first_edge + 2 > CAPTURE_EDGES) begin
      fail($sformatf("%s: second capture pulse at source edge %0d after scan_en fell, beyond %0d", label,
                     first_edge + 2, CAPTURE_EDGES));
    end else begin
      second = seen[1];
    end
  endtask

  task automatic scan_pulse();
    scan_in  = 16'($urandom());
    #(5.0);
    clk_scan = 1'b1;
    #(5.0);
    clk_scan = 1'b0;
  endtask

  task automatic run_test_mode();
    realtime     from;
    realtime     second;
    realtime     seen [$];
    realtime     shifted [$];
    logic [31:0] sequence_before;
    int          pulses_seen;
    bit          request_kept;
    bit          slave_kept;
    watchdog_ns = 30_000.0;
    quiet_start("test mode");

    // six line reads wait at the CXL port, to count the pulses of the mem OCC
    enable();
    set_ring(RING_BASE_VALUE, 5);
    u_memory.check_address = 1'b1;
    u_memory.tester_hold   = 1'b1;
    u_memory.tester_ready  = 1'b0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 6; c++) u_writer.add(queue_of(c, 0, 0), 8);
    core_cycles(400);
    if (cxl_req_valid !== 1'b1 || u_writer.queued() != 0) fail("test mode: no line read waits at the CXL port");
    sequence_before = cxl_req_data[127:96];

    // the bench's port checks stop, and clk_scan is taken over low
    gnt_ready_percent     = 0;
    u_scoreboard.paused   = 1'b1;
    test_active           = 1'b1;
    stamping              = 1'b1;
    edge_watch            = 1'b1;
    @(negedge clk_scan);
    scan_free = 1'b0;
    #(7.3);

    // step 1: enter with clk_scan low; the OCC gates shut within five source cycles
    from      = $realtime;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(SWITCH_WAIT);
    since(from + 6.0 * core_period_ns, pt_changes, seen);
    if (seen.size() != 0) fail($sformatf("test mode entry: core flops clocked %0.3f ns after test_mode rose", seen[0]));
    since(from + 6.0, request_changes, seen);
    if (seen.size() != 0) fail($sformatf("test mode entry: mem flops clocked %0.3f ns after test_mode rose", seen[0]));
    since(from, request_changes, seen);
    request_kept = seen.size() == 0;
    since(from, ahb_changes, seen);
    slave_kept = seen.size() == 0;
    u_memory.tester_ready = 1'b1;
    u_ahb.hold_refused(1'b1);
    #(3.0);

    // step 3 without a shift: capture from the functional state
    from    = $realtime;
    scan_en = 1'b0;
    #(CAPTURE_WAIT);
    check_two_pulses("core OCC, first capture", from, pt_changes, core_rises, core_period_ns, second);
    if (second != 0.0 && !stamped(pt_out, second - 2.0 * core_period_ns))
      fail($sformatf("core OCC, first capture: pt_out holds %h %0d, not pt_in of the first pulse (%0.3f ns)",
                     pt_out[63:0], pt_out[127:64], second - 2.0 * core_period_ns));
    // With scan chains, the source edges left in step 1 shift the flops
    // while scan_en is high. The request and the slave are then judged only
    // by when they change.
    if (request_kept) begin
      check_two_pulses("mem OCC, first capture", from, request_changes, mem_rises, 1.0, second);
      if (cxl_req_data[127:96] !== sequence_before + 32'd2)
        fail($sformatf("mem OCC, first capture: request sequence moved from %0d to %0d, not by two", sequence_before,
                       cxl_req_data[127:96]));
    end else begin
      since(from, request_changes, seen);
      if (seen.size() > 2 || (seen.size() == 2 && (seen[1] - seen[0] > 1.002 || seen[1] - seen[0] < 0.998)))
        fail($sformatf("mem OCC, first capture: %0d changes of the request, not two pulses at full rate", seen.size()));
    end
    since(from, ahb_changes, seen);
    if (seen.size() != 0) fail($sformatf("first capture: fab flops clocked at %0.3f ns without clk_scan", seen[0]));

    // step 4: one clk_scan pulse for the fab flops only
    from = $realtime;
    scan_pulse();
    since(from, ahb_changes, seen);
    if ((slave_kept && (seen.size() == 0 || ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b0)) ||
        (seen.size() != 0 && (seen[0] != scan_rises[$] || seen[$] != scan_rises[$])))
      fail("first capture: the fab flops did not take the refused transfer at the clk_scan pulse alone");
    since(from, pt_changes, seen);
    if (seen.size() != 0) fail("first capture: the clk_scan pulse for clk_fab reached core flops");
    since(from, request_changes, seen);
    if (seen.size() != 0) fail("first capture: the clk_scan pulse for clk_fab reached mem flops");

    // steps 5 and 2: shift, every core flop on clk_scan
    scan_en = 1'b1;
    #(SWITCH_WAIT);
    from = $realtime;
    repeat (SHIFT_PULSES) scan_pulse();
    since(from, pt_changes, shifted);
    pulses_seen = 0;
    /*verilator unroll_disable*/
    foreach (scan_rises[i]) if (scan_rises[i] > from && listed(scan_rises[i], shifted)) pulses_seen++;
    if (pulses_seen < SHIFT_PULSES / 2)
      fail($sformatf("shift: core flops clocked by %0d of %0d clk_scan pulses", pulses_seen, SHIFT_PULSES));

    // step 3 after a shift: the second stage holds the first pulse's sample
    from    = $realtime;
    scan_en = 1'b0;
    #(CAPTURE_WAIT);
    since(from, pt_changes, seen);
    if (seen.size() == 0 || seen.size() > 2) begin
      fail($sformatf("core OCC, capture after shift: %0d pass-through changes", seen.size()));
    end else begin
      second = seen[$];
      if (!stamped(pt_out, second - 2.0 * core_period_ns) ||
          (seen.size() == 2 && (seen[0] > second - core_period_ns + 0.002 || seen[0] < second - core_period_ns - 0.002)))
        fail($sformatf("core OCC, capture after shift: no pulse one full period before the last (%0d changes, last at %0.3f ns, pt_out stamp %h %0d)",
                       seen.size(), second, pt_out[63:0], pt_out[127:64]));
    end
    scan_pulse();

    // steps 5 and 6: leave with clk_scan low; func clocks resume
    u_ahb.hold_refused(1'b0);
    scan_en = 1'b1;
    #(SWITCH_WAIT);
    from      = $realtime;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(SWITCH_WAIT);
    core_cycles(40);
    since(from + SWITCH_WAIT, pt_changes, seen);
    if (seen.size() < 30) fail($sformatf("func after test mode: %0d core edges in 40 cycles", seen.size()));
    /*verilator unroll_disable*/
    for (int i = 1; i < seen.size(); i++) begin
      if (seen[i] - seen[i - 1] > core_period_ns + 0.002 || seen[i] - seen[i - 1] < core_period_ns - 0.002) begin
        fail($sformatf("func after test mode: core edges %0.3f ns apart at %0.3f ns", seen[i] - seen[i - 1], seen[i]));
        break;
      end
    end
    edge_watch = 1'b0;
    check_edges("pt_out", pt_changes, core_rises);
    check_edges("cxl_req_data", request_changes, mem_rises);
    check_edges("AHB outputs", ahb_changes, fab_rises);
    stamping  = 1'b0;
    scan_free = 1'b1;

    // all resets after test mode, then traffic again
    off_edge();
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    rst_fab_n  = 1'b0;
    ring_after_reset();
    u_memory.tester_hold = 1'b0;
    #(RESET_HOLD_NS);
    test_active         = 1'b0;
    u_scoreboard.paused = 1'b0;
    gnt_ready_percent   = 100;
    rst_fab_n = 1'b1;
    off_edge();
    rst_mem_n = 1'b1;
    off_edge();
    rst_core_n = 1'b1;
    wait_init("after test mode");
    enable_after_core_reset("after test mode");
    fab_release_hold();
    start_traffic(5);
    memory_latency(40.0, 20.0);
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) u_writer.add(queue_of(c, c % 4, 0), 6);
    credit_windows(64, 0, 31);
    drain(8000, "after test mode");
  endtask

  // A write sampled at the second clk_fab edge after rst_fab_n rises, while
  // the release is still passing the slave's reset synchronizer
  task automatic fab_release_hold();
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    int          sampled;
    reg_read(QUEUE_QUANTUM + 12'hC, previous);
    value = previous ^ 32'h0000_0A5A;
    @(posedge clk_fab);
    #(0.4);
    rst_fab_n = 1'b0;
    #(16.0 * 2.5);
    rst_fab_n = 1'b1;
    u_ahb.write(QUEUE_QUANTUM + 12'hC, value, status);
    sampled = ahb_address_edge;
    reg_read(QUEUE_QUANTUM + 12'hC, data);
    if (sampled != 2) fail($sformatf("fab release: write sampled at clk_fab edge %0d, not 2", sampled));
    expect_fab_first_write(status, previous, value, data, sampled, "fab release after test mode");
    reg_write(QUEUE_QUANTUM + 12'hC, previous);
  endtask


  // =========================================================================
  // Run grant_order: class order of each channel from reset, against the model
  // =========================================================================

  // Each watched channel's grants are compared in order with the model's
  // class sequence from class pointer 0.
  bit order_watch [32];
  int order_seen [32];
  int order_misses;

  initial begin
    order_misses = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      order_watch[c] = 1'b0;
      order_seen[c]  = 0;
    end
  end

  always @(posedge clk_core) begin
    int channel;
    int klass;
    if (rst_core_n && gnt_valid === 1'b1 && gnt_ready === 1'b1) begin
      channel = int'(gnt_data[72:68]);
      klass   = int'(gnt_data[67:66]);
      if (order_watch[channel] && order_seen[channel] < int'(order_table[0])) begin
        if (klass != int'(order_table[9 + order_seen[channel]])) begin
          fail($sformatf("grant order: grant %0d of channel %0d is class %0d, model gives class %0d",
                         order_seen[channel], channel, klass, order_table[9 + order_seen[channel]]));
          order_misses++;
          order_watch[channel] = 1'b0;
        end
        order_seen[channel]++;
      end
    end
  end

  task automatic order_queues(input int channel, input int count);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      u_writer.length_of[queue_of(channel, k, 0)] = int'(order_table[5 + k]);
      if (count > 0) u_writer.add(queue_of(channel, k, 0), count);
      else u_writer.keep_backlog(queue_of(channel, k, 0), 24);
    end
  endtask

  task automatic collect_order(input int channel, input string label);
    int waited;
    waited = 0;
    while (order_watch[channel] && order_seen[channel] < int'(order_table[0])) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: channel %0d reached %0d grants of %0d", label, channel, order_seen[channel], order_table[0]));
        return;
      end
    end
  endtask

  // A lone class right after a core reset, picked before the shaper has
  // visited its row, must be granted again six cycles later (recurrence of
  // section 4.2). The shaper visits row k about k cycles after the reset
  // walk and the first line arrives some 70 cycles after it, so the classes
  // are taken from the upper rows.
  localparam int RESET_CLASSES [4] = '{97, 104, 118, 127};
  localparam int RECURRENCE      = 6;

  task automatic reset_class_recurrence(input int row);
    int     queue;
    longint last_cycle;
    longint granted;
    queue = queue_of(row / 4, row % 4, 0);
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(RESET_HOLD_NS);
    rst_core_n = 1'b1;
    u_credits.give(row / 4, 16);
    u_writer.length_of[queue] = 512;
    u_writer.add(queue, 8);
    wait_init("class after reset");
    enable();
    granted = u_scoreboard.grants_of_queue[queue];
    wait_grants_of_channel(row / 4, 1, 2000, "class after reset");
    last_cycle = u_scoreboard.last_grant_cycle;
    /*verilator unroll_disable*/
    for (int n = 2; n <= 8; n++) begin
      wait_grants_of_channel(row / 4, n, 2000, "class after reset");
      if (u_scoreboard.last_grant_cycle - last_cycle != RECURRENCE) begin
        fail($sformatf("class %0d after reset: grants %0d and %0d are %0d cycles apart, not %0d", row, n - 1, n,
                       u_scoreboard.last_grant_cycle - last_cycle, RECURRENCE));
        break;
      end
      last_cycle = u_scoreboard.last_grant_cycle;
    end
    drain(2000, "class after reset");
  endtask

  localparam int ORDER_CHANNELS [3] = '{4, 29, 0};

  task automatic run_grant_order();
    watchdog_ns = 40_000.0;
    quiet_start("grant order");
    if (order_table[0] > 55 || order_table[1] !== 32'h200) fail("grant_order.memh does not fit the bench");
    memory_latency(10.0, 0.0);
    /*verilator unroll_disable*/
    foreach (RESET_CLASSES[i]) reset_class_recurrence(RESET_CLASSES[i]);

    // from here no channel has been picked since the reset, so every class
    // pointer is at its reset value
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(RESET_HOLD_NS);
    rst_core_n = 1'b1;
    wait_init("grant order");
    start_traffic(5);
    memory_latency(40.0, 20.0);

    // channels alone, all four classes filled before the first credit
    /*verilator unroll_disable*/
    foreach (ORDER_CHANNELS[i]) begin
      order_queues(ORDER_CHANNELS[i], 0);
      order_watch[ORDER_CHANNELS[i]] = 1'b1;
      core_cycles(1500);
      credit_windows(64, ORDER_CHANNELS[i], ORDER_CHANNELS[i]);
      collect_order(ORDER_CHANNELS[i], "grant order");
      u_writer.stop_backlog();
      drain(8000, "grant order");
      credit_windows(0, ORDER_CHANNELS[i], ORDER_CHANNELS[i]);
    end
    note($sformatf("grant order: %0d channels compared over %0d grants, %0d differ", $size(ORDER_CHANNELS),
                   order_table[0], order_misses));
  endtask

  // =========================================================================
  // Runs filled_8, filled_16, filled_32: classes filled before the first credit
  // =========================================================================

  // Classes 0 to 3 of channels 0 to N-1 are filled with no credit anywhere,
  // so the second lines of their queues wait in row buffers for channels
  // without credit. Every filled class must still be ready when the first
  // credit reaches the core, since a row held for a channel without credit
  // is given up to a line that needs its buffer.
  localparam int FILL_WAIT    = 1500;
  localparam int FILL_BACKLOG = 24;

  bit      fill_armed;
  bit      fill_credit_seen;
  longint  fill_credit_cycle;
  int      fill_channels;
  int      fill_probed_ready;
  longint  fill_drops [4];
  bit      fill_settled [512];

  initial begin
    fill_armed       = 1'b0;
    fill_credit_seen = 1'b0;
  end

  // first credit: the cycle in which the core takes it at the port
  always @(negedge clk_core) begin
    if (fill_armed && !fill_credit_seen && rst_core_n === 1'b1 && crd_valid === 1'b1 && crd_ready === 1'b1) begin
      fill_credit_seen  = 1'b1;
      fill_credit_cycle = now_cycle();
      fill_probed_ready = classes_ready(4 * fill_channels);
      fill_drops        = '{drops_no_room, drops_release, drops_age, drops_skip};
      /*verilator unroll_disable*/
      for (int q = 0; q < 512; q++)
        fill_settled[q] = first_busy[q] == 0 && first_done[q] >= 0.0 && first_done[q] <= $realtime - FIRST_LINE_SETTLE;
      first_watch = 1'b1;
    end
  end

  task automatic run_filled(input int channels);
    string   label;
    int      ready;
    longint  start_drops [4];
    int      waited;
    label         = $sformatf("filled_%0d", channels);
    fill_channels = channels;
    watchdog_ns   = 40_000.0;
    quiet_start(label);

    // from a core reset, with no channel picked since
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(RESET_HOLD_NS);
    rst_core_n = 1'b1;
    wait_init(label);
    start_traffic(5);
    memory_latency(40.0, 20.0);
    clear_first_lines();
    start_drops      = '{drops_no_room, drops_release, drops_age, drops_skip};
    fill_credit_seen = 1'b0;
    fill_armed       = 1'b1;

    // queue 0 of every class, lengths of the grant order case
    /*verilator unroll_disable*/
    for (int c = 0; c < channels; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        u_writer.length_of[queue_of(c, k, 0)] = int'(order_table[5 + k]);
        u_writer.add(queue_of(c, k, 0), FILL_BACKLOG);
      end
    end
    core_cycles(FILL_WAIT);
    credit_windows(64, 0, channels - 1);
    waited = 0;
    while (!fill_credit_seen && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!fill_credit_seen) fail($sformatf("%s: no credit reached the core", label));
    drain(20000, label);
    credit_windows(0, 0, channels - 1);
    fill_armed  = 1'b0;
    first_watch = 1'b0;

    // port view: first line in place at the credit and not read again
    ready = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < channels; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        if (fill_settled[queue_of(c, k, 0)] && !first_again[queue_of(c, k, 0)]) ready++;
      end
    end
    if (PROBES)
      note($sformatf("%s: %0d of %0d classes ready at the first credit (cycle %0d), %0d by the ports; before it %0d no-room drops, %0d releases, %0d age give-ups, %0d dropped-queue skips",
                     label, fill_probed_ready, 4 * channels, fill_credit_cycle, ready,
                     fill_drops[0] - start_drops[0], fill_drops[1] - start_drops[1], fill_drops[2] - start_drops[2],
                     fill_drops[3] - start_drops[3]));
    else
      note($sformatf("%s: %0d of %0d classes ready at the first credit by the ports (cycle %0d); drops not counted without RTL_PROBES",
                     label, ready, 4 * channels, fill_credit_cycle));
    if (ready != 4 * channels)
      fail($sformatf("%s: %0d of %0d filled classes had their first line in place at the first credit", label, ready,
                     4 * channels));
    if (PROBES && fill_probed_ready != 4 * channels)
      fail($sformatf("%s: %0d of %0d filled classes ready at the first credit", label, fill_probed_ready, 4 * channels));
  endtask

  // =========================================================================
  // Run give_up_clash: an intake give-up beside an expired row
  // =========================================================================

  // Rows of second lines of queues without credit fill the row buffers and
  // pass the age limit, while lines of further queues without credit keep
  // arriving one queue at a time. A line that finds every buffer held then
  // takes a waiting row now and again in the cycle in which the install
  // engine checks an expired row. Only one of the two give-ups may be
  // reported in that cycle, and once credits come every descriptor must be
  // granted once and in order. Such a meeting comes only a few times in 200
  // queues, so with the probes queues keep arriving until CLASH_TARGET
  // meetings are counted or CLASH_MOST queues are used, and at least one
  // must be counted.
  localparam int CLASH_AGE_WAIT = 700;
  localparam int CLASH_QUEUES   = 192;
  localparam int CLASH_MOST     = 384;
  localparam int CLASH_TARGET   = 4;
  localparam int CLASH_GAP      = 25;

  task automatic run_give_up_clash();
    longint clashes;
    int     queues;
    watchdog_ns = 80_000.0;
    quiet_start("give-up clash");
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(RESET_HOLD_NS);
    rst_core_n = 1'b1;
    wait_init("give-up clash");
    start_traffic(5);
    memory_latency(40.0, 0.0);
    clashes = give_up_clashes;

    // sixteen waiting rows, then one more queue every CLASH_GAP cycles
    /*verilator unroll_disable*/
    for (int c = 0; c < 8; c++) u_writer.add(queue_of(c, 0, 0), 16);
    core_cycles(CLASH_AGE_WAIT);
    queues = 0;
    while (queues < CLASH_QUEUES || (PROBES && queues < CLASH_MOST && give_up_clashes - clashes < CLASH_TARGET)) begin
      u_writer.add(queue_of(8, 0, 0) + queues, 16);
      queues++;
      core_cycles(CLASH_GAP);
    end
    core_cycles(CLASH_AGE_WAIT);

    credit_windows(64, 0, 31);
    drain(30000, "give-up clash");
    credit_windows(0, 0, 31);
    clashes = give_up_clashes - clashes;
    if (PROBES) begin
      note($sformatf("give-up clash: %0d rows given up to an arriving line beside an expired row, %0d queues", clashes,
                     queues));
      if (clashes == 0) fail("give-up clash: no row was given up to an arriving line beside an expired row");
    end else begin
      note("give-up clash: meetings with an expired row are counted only with RTL_PROBES");
    end
  endtask

  // =========================================================================
  // Run held_rows: rows held back by class buckets given up by age
  // =========================================================================

  // Queue 0 of class 0 on eight channels caches its first line while no
  // channel has credit, and its class bucket is then set to one byte per 128
  // cycles. Each queue gets 8 more descriptors and its channel credit, so its
  // one grant reads the second line, whose two rows wait in row buffers for
  // the class bucket. These 16 rows fill every buffer while their channels
  // have credit and channel tokens, so no arriving line may take one, and
  // queue 0 of channel 8 loses each line that it reads until the age limit
  // gives a row up, about 8 ticks of 64 cycles after the buffers fill. Its
  // 8 descriptors must be granted within HELD_LIMIT cycles of its
  // notification, and it must have lost a line first.
  // The classes lie 36 rows apart in the order of the bucket walk, so that a
  // rate write is served about 36 cycles after the one before it, not a whole
  // walk later.
  localparam int HELD_CHANNELS [8] = '{0, 9, 18, 27, 4, 13, 22, 31};
  localparam int HELD_OPEN         = 8;
  localparam int HELD_LIMIT        = 1000;

  task automatic run_held_rows();
    int     open_queue;
    int     queue;
    longint start_reads [512];
    longint start_age;
    longint waited;
    longint reads_before;
    int     held;
    int     stalled;
    watchdog_ns = 20_000.0;
    quiet_start("held rows");
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(RESET_HOLD_NS);
    rst_core_n = 1'b1;
    wait_init("held rows");
    start_traffic(5);
    memory_latency(40.0, 0.0);
    u_memory.in_order          = 1'b0;
    u_memory.req_stall_percent = 0;
    u_memory.rsp_gap_percent   = 0;
    gnt_ready_percent          = 100;
    open_queue = queue_of(HELD_OPEN, 0, 0);
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) start_reads[q] = longint'(u_memory.requests_of_queue[q]);

    // first lines, cached with no credit, then the class buckets
    /*verilator unroll_disable*/
    foreach (HELD_CHANNELS[i]) begin
      u_writer.length_of[queue_of(HELD_CHANNELS[i], 0, 0)] = 512;
      u_writer.add(queue_of(HELD_CHANNELS[i], 0, 0), 8);
    end
    /*verilator unroll_disable*/
    foreach (HELD_CHANNELS[i]) reg_write(CLASS_RATE + 12'(16 * HELD_CHANNELS[i]), 32'h1);
    waited = 0;
    while (u_memory.outstanding != 0 || waited < 40) begin
      @(posedge clk_core);
      waited++;
    end

    // second lines, read by the one grant that each bucket allows
    /*verilator unroll_disable*/
    foreach (HELD_CHANNELS[i]) begin
      u_writer.add(queue_of(HELD_CHANNELS[i], 0, 0), 8);
      credit_windows(64, HELD_CHANNELS[i], HELD_CHANNELS[i]);
    end
    credit_windows(64, HELD_OPEN, HELD_OPEN);
    waited = 0;
    while (u_memory.outstanding != 0 || waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    core_cycles(20);
    /*verilator unroll_disable*/
    foreach (HELD_CHANNELS[i]) begin
      queue = queue_of(HELD_CHANNELS[i], 0, 0);
      if (u_scoreboard.grants_of_queue[queue] != 1 || u_memory.requests_of_queue[queue] - start_reads[queue] != 2)
        fail($sformatf("held rows: queue %0d had %0d grants and %0d line reads, not 1 and 2", queue,
                       u_scoreboard.grants_of_queue[queue], u_memory.requests_of_queue[queue] - start_reads[queue]));
    end
    held    = buffers_held();
    stalled = buffers_stalled();
    if (PROBES && (held != 16 || stalled != 0))
      fail($sformatf("held rows: %0d row buffers full, %0d of them stalled, before the open queue", held, stalled));

    // the open queue
    start_age = drops_age;
    u_writer.length_of[open_queue] = 512;
    u_writer.add(open_queue, 8);
    waited = 0;
    while (u_scoreboard.grants_of_queue[open_queue] == 0 && waited < HELD_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    reads_before = u_memory.requests_of_queue[open_queue] - start_reads[open_queue];
    while (u_scoreboard.grants_of_queue[open_queue] < 8 && waited < HELD_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (PROBES)
      note($sformatf("held rows: open queue granted %0d of 8 after %0d cycles and %0d line reads; %0d buffers full, %0d stalled, %0d age give-ups",
                     u_scoreboard.grants_of_queue[open_queue], waited, reads_before, held, stalled, drops_age - start_age));
    else
      note($sformatf("held rows: open queue granted %0d of 8 after %0d cycles and %0d line reads; buffers not counted without RTL_PROBES",
                     u_scoreboard.grants_of_queue[open_queue], waited, reads_before));
    if (u_scoreboard.grants_of_queue[open_queue] < 8)
      fail($sformatf("held rows: queue %0d granted %0d of 8 descriptors in %0d cycles while rows held by class buckets filled the row buffers",
                     open_queue, u_scoreboard.grants_of_queue[open_queue], HELD_LIMIT));
    else if (reads_before < 2)
      fail($sformatf("held rows: queue %0d lost no line before its first grant, so the row buffers were not full", open_queue));
    if (PROBES && drops_age == start_age) fail("held rows: no row was given up by age");

    /*verilator unroll_disable*/
    foreach (HELD_CHANNELS[i]) reg_write(CLASS_RATE + 12'(16 * HELD_CHANNELS[i]), 32'h0);
    drain(8000, "held rows");
    /*verilator unroll_disable*/
    foreach (HELD_CHANNELS[i]) credit_windows(0, HELD_CHANNELS[i], HELD_CHANNELS[i]);
    credit_windows(0, HELD_OPEN, HELD_OPEN);
  endtask

  // A fab reset in the middle of a slow register read. Section 10.2 of the
  // specification requires the next access to be served afresh; the RTL
  // fails this (a listed miss, not one of design.json's runs).
  task automatic run_fab_reset_read();
    int          status;
    int          first_status;
    logic [31:0] data;
    watchdog_ns = 40_000.0;
    enable();
    reg_write(CLASS_RATE + 12'(4 * 70), 32'h1234);
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      fork
        u_ahb.read(CLASS_RATE + 12'(4 * 70), data, status);
        begin
          fab_cycles(k + 1);
          #0.4;
          pulse_fab_reset(RESET_FAB_MIN_NS);
        end
      join
      $display("k=%0d status %0d data %h at %0t", k, status, data, $realtime);
      u_ahb.read(ID_ADDRESS, data, first_status);
      $display("  first after: status %0d data %h waits %0d at %0t", first_status, data, u_ahb.last_waits, $realtime);
      if (first_status == OKAY && data !== ID_VALUE) fail($sformatf("fab reset %0d during a class rate read: ID reads %h", k, data));
      reg_expect(ID_ADDRESS, ID_VALUE, $sformatf("fab reset %0d: second access", k));
      reg_expect(CLASS_RATE + 12'(4 * 70), 32'h1234, $sformatf("fab reset %0d: class rate", k));
    end
  endtask

  // =========================================================================
  // Run in_flight: channel token reservations of picks in flight
  // =========================================================================

  // A shaped channel whose bucket stays at five maximum lengths holds tokens
  // for more picks than a lone channel can have in flight, so it must pass
  // as many grants as the same channel unshaped. The memory answers without
  // jitter and in the order the reads fall due, since random latencies alone
  // moved the grant count of a lone channel by up to 7% between two windows.
  // The count of a window also follows the class deficits at its start, and
  // a channel's second window passed 2% to 5% more grants than its first, so
  // every window starts from a core reset and the order of the two
  // alternates from channel to channel. Shaped and unshaped windows then
  // differ by less than 0.5% over random starts, and the bound of 99% fails a
  // loss of 2%.
  localparam int IN_FLIGHT_CHANNELS [3] = '{16, 8, 27};
  localparam int IN_FLIGHT_BURST        = 5 * 65536;
  localparam int IN_FLIGHT_WINDOW       = 3000;
  localparam int IN_FLIGHT_PERCENT      = 99;

  task automatic lone_channel_grants(input int channel, input bit shaped, output longint granted);
    longint start;
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(RESET_HOLD_NS);
    rst_core_n = 1'b1;
    wait_init("in flight");
    start_traffic(5);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      reg_write(CLASS_QUANTUM + 12'(4 * k), 32'hFFFF);
      reg_write(QUEUE_QUANTUM + 12'(4 * k), 32'hFFFF);
    end
    reg_write(CHANNEL_BURST, IN_FLIGHT_BURST);
    reg_write(CHANNEL_RATE + 12'(4 * channel), shaped ? 32'hFFFF : 32'h0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 2; j++) begin
        u_writer.length_of[queue_of(channel, k, j)] = 512;
        u_writer.keep_backlog(queue_of(channel, k, j), 24);
      end
    end
    credit_windows(64, channel, channel);
    core_cycles(600);
    start = u_scoreboard.grants_of_channel[channel];
    core_cycles(IN_FLIGHT_WINDOW);
    granted = u_scoreboard.grants_of_channel[channel] - start;
    u_writer.stop_backlog();
    drain(8000, "in flight");
    credit_windows(0, channel, channel);
  endtask

  task automatic run_in_flight();
    longint unshaped;
    longint shaped;
    watchdog_ns = 80_000.0;
    quiet_start("in flight");
    memory_latency(40.0, 0.0);
    u_memory.in_order = 1'b1;
    /*verilator unroll_disable*/
    foreach (IN_FLIGHT_CHANNELS[i]) begin
      if (i % 2 == 0) begin
        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b0, unshaped);
        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b1, shaped);
      end else begin
        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b1, shaped);
        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b0, unshaped);
      end
      note($sformatf("channel %0d alone: %0d grants unshaped, %0d shaped (%0.2f%%) with a bucket of %0d bytes in %0d cycles",
                     IN_FLIGHT_CHANNELS[i], unshaped, shaped, 100.0 * real'(shaped) / real'(unshaped),
                     IN_FLIGHT_BURST, IN_FLIGHT_WINDOW));
      if (shaped * 100 < unshaped * IN_FLIGHT_PERCENT)
        fail($sformatf("channel %0d: %0d grants shaped against %0d unshaped, below %0d%%, with tokens for every pick in flight",
                       IN_FLIGHT_CHANNELS[i], shaped, unshaped, IN_FLIGHT_PERCENT));
    end
    u_memory.in_order = 1'b0;
  endtask

  // =========================================================================
  // Run stale_tags: a tag is not reused before its read from before a core reset ends
  // =========================================================================

  // 48 reads are outstanding at a core reset, those of tags 32 and above
  // far slower than the rest. After the reset the core takes tags from 0
  // again, so the new read of tag 32 reaches the port while its old read is
  // still due; the memory model fails any request for a busy tag.
  localparam int  STALE_READS   = 48;
  localparam int  STALE_SLOW    = 32;
  localparam real STALE_SLOW_NS = 3000.0;

  task automatic run_stale_tags();
    longint requests_before;
    watchdog_ns = 30_000.0;
    quiet_start("stale tags");
    enable();
    u_memory.check_address = 1'b1;
    memory_latency(1000.0, 0.0);
    u_memory.slow_tag_from = STALE_SLOW;
    u_memory.slow_tag_ns   = STALE_SLOW_NS;
    /*verilator unroll_disable*/
    for (int q = 0; q < STALE_READS; q++) u_writer.add(queue_of(q % 32, q / 32, 1), 8);
    wait_reads_outstanding(STALE_READS, "stale tags");
    u_memory.slow_tag_ns = 0.0;
    off_edge();
    rst_core_n = 1'b0;
    ring_after_reset();
    #(RESET_CORE_MIN_NS);
    rst_core_n = 1'b1;
    wait_init("stale tags");
    enable_after_core_reset("stale tags");
    requests_before = longint'(u_memory.requests);
    /*verilator unroll_disable*/
    for (int q = 0; q < 40; q++) u_writer.add(queue_of(q % 32, 2 + q / 32, 2), 8);
    credit_windows(64, 0, 31);
    drain(8000, "stale tags, after the reset");
    if (u_memory.requests - requests_before < 40)
      fail($sformatf("stale tags: %0d reads after the reset, not 40", u_memory.requests - requests_before));
    if (u_memory.outstanding != 0) fail("stale tags: reads from before the reset still outstanding");
  endtask

  // =========================================================================
  // Runs fast_reads, slow_class, busy_bank, slow_rates: sustained rate and class shares
  // =========================================================================

  localparam real     RATE_FLOOR_MPS       = 781.25;
  localparam realtime FAST_WARMUP_NS       = 4_000.0;
  localparam realtime FAST_WINDOW_NS       = 8_000.0;
  localparam realtime SLOW_WARMUP_NS       = 6_000.0;
  localparam realtime SLOW_WINDOW_NS       = 24_000.0;
  localparam realtime BUSY_WARMUP_NS       = 20_000.0;
  localparam realtime BUSY_WINDOW_NS       = 30_000.0;
  localparam int      SLOW_CHANNEL         = 13;
  localparam int      SLOW_QUANTUM_A       = 4096;
  localparam int      SLOW_QUANTUM_B       = 128;
  localparam int      THROUGHPUT_LENGTH    = 512;

  // Enqueue refusals and notified backlog of the watched queues, per cycle
  bit     port_watch;
  int     watched [$];
  longint watch_cycles;
  longint watch_enq_low;
  longint watch_backlog_sum;
  int     watch_least_backlog;

  // Line reads of one queue and how far ahead of its grant index each starts
  int     ahead_queue;
  longint ahead_reads;
  longint ahead_short;

  initial begin
    port_watch  = 1'b0;
    watched     = {};
    ahead_queue = -1;
    ahead_reads = 0;
    ahead_short = 0;
  end

  function automatic void open_port_watch();
    watch_cycles        = 0;
    watch_enq_low       = 0;
    watch_backlog_sum   = 0;
    watch_least_backlog = 1 << 16;
    port_watch          = 1'b1;
  endfunction

  always @(posedge clk_core) begin
    int backlog;
    if (port_watch && rst_core_n === 1'b1) begin
      watch_cycles++;
      if (enq_ready !== 1'b1) watch_enq_low++;
      /*verilator unroll_disable*/
      foreach (watched[i]) begin
        backlog = u_scoreboard.unsent(watched[i]);
        watch_backlog_sum += backlog;
        if (backlog < watch_least_backlog) watch_least_backlog = backlog;
      end
    end
  end

  always @(posedge clk_mem) begin
    logic [15:0] distance;
    if (ahead_queue >= 0 && rst_mem_n === 1'b1 && cxl_req_valid === 1'b1 && cxl_req_ready === 1'b1 &&
        int'(cxl_req_data[79:71]) == ahead_queue) begin
      distance = cxl_req_data[95:80] - u_writer.granted[ahead_queue];
      ahead_reads++;
      if (!distance[15] && distance < 16'd8) ahead_short++;
    end
  end

  // -------------------------------------------------------------------------
  // fast_reads: fixed short read latency, replies in random order
  // -------------------------------------------------------------------------

  // Classes and indexes vary over the channels, so the queues spread over the banks.
  function automatic int fast_queue(input int channel);
    return queue_of(channel, channel % 4, (channel / 4) % 4);
  endfunction

  // Figures of a case are printed before any verdict, since the first failure ends the run.
  task automatic fast_reads_case(input real latency_ns, input bit in_order, output real grant_mps, output int reads,
                                 output int repeats);
    longint  grants_before;
    int      reads_before;
    int      repeats_before;
    realtime start_time;
    string   order;
    memory_latency(latency_ns, 0.0);
    u_memory.in_order = in_order;
    #(FAST_WARMUP_NS);
    @(posedge clk_core);
    grants_before  = u_scoreboard.grants;
    reads_before   = u_memory.requests;
    repeats_before = u_memory.repeated_reads;
    start_time     = $realtime;
    #(FAST_WINDOW_NS);
    @(posedge clk_core);
    grant_mps = real'(u_scoreboard.grants - grants_before) * 1000.0 / ($realtime - start_time);
    reads     = u_memory.requests - reads_before;
    repeats   = u_memory.repeated_reads - repeats_before;
    order     = in_order ? "request" : "random";
    note($sformatf("reads of %0.0f ns in %s order: %0.1f M/s of grants, %0d of %0d reads repeat a line (at most %0d)",
                   latency_ns, order, grant_mps, repeats, reads, reads / 10));
  endtask

  task automatic fast_reads_check(input real latency_ns, input real grant_mps, input int reads, input int repeats);
    if (grant_mps < RATE_FLOOR_MPS)
      fail($sformatf("reads of %0.0f ns: %0.1f M/s, below %0.2f", latency_ns, grant_mps, RATE_FLOOR_MPS));
    if (repeats * 10 > reads)
      fail($sformatf("reads of %0.0f ns: %0d of %0d reads repeat a line read before", latency_ns, repeats, reads));
  endtask

  task automatic run_fast_reads();
    int  queue;
    real short_mps;
    int  short_reads;
    int  short_repeats;
    real long_mps;
    int  long_reads;
    int  long_repeats;
    watchdog_ns = 2.0 * (FAST_WARMUP_NS + FAST_WINDOW_NS) + 40_000.0;
    quiet_start("fast reads");
    start_traffic(5);
    u_memory.clear_read_history();
    credit_windows(3400, 0, 31);
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      queue = fast_queue(c);
      u_writer.length_of[queue]      = THROUGHPUT_LENGTH;
      u_writer.notify_size_of[queue] = 8;
      u_writer.refill_step_of[queue] = 8;
      u_writer.keep_backlog(queue, 32);
    end
    fast_reads_case(20.0, 1'b0, short_mps, short_reads, short_repeats);
    fast_reads_case(60.0, 1'b0, long_mps, long_reads, long_repeats);
    fast_reads_check(20.0, short_mps, short_reads, short_repeats);
    fast_reads_check(60.0, long_mps, long_reads, long_repeats);
    u_writer.stop_backlog();
    u_memory.in_order = 1'b0;
    drain(20000, "fast reads");
    credit_windows(0, 0, 31);
  endtask

  // -------------------------------------------------------------------------
  // slow_class: two classes of one credit-paced channel, quanta 32 to 1
  // -------------------------------------------------------------------------

  task automatic run_slow_class();
    int      queue_a;
    int      queue_b;
    int      waited;
    longint  bytes_a;
    longint  bytes_b;
    longint  grants_a;
    longint  grants_b;
    longint  error;
    longint  limit;
    realtime window_start;
    watchdog_ns = SLOW_WARMUP_NS + SLOW_WINDOW_NS + 60_000.0;
    quiet_start("slow class");
    start_traffic(6);
    memory_latency(400.0, 0.0);
    reg_write(CLASS_QUANTUM, 32'(SLOW_QUANTUM_A));
    reg_write(CLASS_QUANTUM + 12'd4, 32'(SLOW_QUANTUM_B));
    reg_write(CHANNEL_RATE + 12'(4 * SLOW_CHANNEL), 32'h0);
    reg_write(CLASS_RATE + 12'(16 * SLOW_CHANNEL), 32'h0);
    reg_write(CLASS_RATE + 12'(16 * SLOW_CHANNEL + 4), 32'h0);
    queue_a = queue_of(SLOW_CHANNEL, 0, 0);
    queue_b = queue_of(SLOW_CHANNEL, 1, 0);
    u_writer.length_of[queue_a]      = THROUGHPUT_LENGTH;
    u_writer.length_of[queue_b]      = THROUGHPUT_LENGTH;
    u_writer.refill_step_of[queue_a] = 40;
    u_writer.refill_step_of[queue_b] = 40;
    u_writer.keep_backlog(queue_a, 64);
    u_writer.keep_backlog(queue_b, 64);
    u_credits.pace_of[SLOW_CHANNEL]        = 44;
    u_credits.pace_spread_of[SLOW_CHANNEL] = 12;

    // credits left by earlier runs are spent before the window opens
    #(SLOW_WARMUP_NS);
    waited = 0;
    while (u_scoreboard.credit_held[SLOW_CHANNEL] > 1) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("slow class: channel %0d still holds %0d credits", SLOW_CHANNEL,
                       u_scoreboard.credit_held[SLOW_CHANNEL]));
        break;
      end
    end

    @(posedge clk_core);
    bytes_a      = u_scoreboard.bytes_of_queue[queue_a];
    bytes_b      = u_scoreboard.bytes_of_queue[queue_b];
    grants_a     = u_scoreboard.grants_of_queue[queue_a];
    grants_b     = u_scoreboard.grants_of_queue[queue_b];
    ahead_reads  = 0;
    ahead_short  = 0;
    ahead_queue  = queue_a;
    window_start = $realtime;
    #(SLOW_WINDOW_NS);
    @(posedge clk_core);
    ahead_queue = -1;
    bytes_a  = u_scoreboard.bytes_of_queue[queue_a] - bytes_a;
    bytes_b  = u_scoreboard.bytes_of_queue[queue_b] - bytes_b;
    grants_a = u_scoreboard.grants_of_queue[queue_a] - grants_a;
    grants_b = u_scoreboard.grants_of_queue[queue_b] - grants_b;

    // interface specification, section 10: within one quantum plus one maximum length each
    error = bytes_a * SLOW_QUANTUM_B - bytes_b * SLOW_QUANTUM_A;
    if (error < 0) error = -error;
    limit = longint'(SLOW_QUANTUM_A + THROUGHPUT_LENGTH) * SLOW_QUANTUM_B +
            longint'(SLOW_QUANTUM_B + THROUGHPUT_LENGTH) * SLOW_QUANTUM_A;
    note($sformatf("grants A:B %0d:%0d in %0.0f ns (%0d:%0d bytes), quanta %0d:1 give B %0.1f grants, bound %0.1f",
                   grants_a, grants_b, $realtime - window_start, bytes_a, bytes_b, SLOW_QUANTUM_A / SLOW_QUANTUM_B,
                   real'(bytes_a) / real'(SLOW_QUANTUM_A / SLOW_QUANTUM_B) / real'(THROUGHPUT_LENGTH),
                   real'(limit) / real'(SLOW_QUANTUM_A) / real'(THROUGHPUT_LENGTH)));
    note($sformatf("line reads of A: %0d of %0d issued fewer than 8 descriptors ahead of its grant index",
                   ahead_short, ahead_reads));
    if (grants_a == 0) fail("slow class: class A was not granted in the window");
    if (error > limit)
      fail($sformatf("slow class: B's %0d bytes against A's %0d are off the quanta's ratio by more than the bound",
                     bytes_b, bytes_a));

    u_writer.stop_backlog();
    u_credits.stop_all();
    u_credits.give(SLOW_CHANNEL, 255);
    drain(30000, "slow class");
    reg_write(CLASS_QUANTUM, 32'h200);
    reg_write(CLASS_QUANTUM + 12'd4, 32'h200);
  endtask

  // -------------------------------------------------------------------------
  // busy_bank: half the queues in one state bank, one notification per descriptor
  // -------------------------------------------------------------------------

  // Channels 0 to 15 in bank 0 and the others 6, 5 and 5 over banks 1 to 3.
  // Channels 0 to 15 follow each other in the channel round robin, so bank 0
  // takes its P5 writes in runs of 16 as well as at its average load.
  function automatic int busy_queue(input int channel);
    int bank;
    int klass;
    if (channel < 16) bank = 0;
    else if (channel < 22) bank = 1;
    else if (channel < 27) bank = 2;
    else bank = 3;
    klass = channel % 4;
    return queue_of(channel, klass, (bank - channel - klass + 64) % 4);
  endfunction

  task automatic run_busy_bank();
    int      queue;
    int      in_bank [4];
    longint  grants_before;
    int      sent_before;
    realtime start_time;
    real     grant_mps;
    real     notify_mps;
    watchdog_ns = BUSY_WARMUP_NS + BUSY_WINDOW_NS + 40_000.0;
    quiet_start("busy bank");
    start_traffic(6);
    memory_latency(400.0, 0.0);
    u_memory.in_order = 1'b1;
    credit_windows(3400, 0, 31);
    watched = {};
    in_bank = '{0, 0, 0, 0};
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      queue = busy_queue(c);
      in_bank[bank_of(queue)]++;
      watched.push_back(queue);
      u_writer.length_of[queue]      = THROUGHPUT_LENGTH;
      u_writer.notify_size_of[queue] = 1;
      u_writer.keep_backlog(queue, 24);
    end
    if (in_bank[0] != 16 || in_bank[1] != 6 || in_bank[2] != 5 || in_bank[3] != 5)
      fail($sformatf("busy bank: queues per bank %0d %0d %0d %0d", in_bank[0], in_bank[1], in_bank[2], in_bank[3]));

    #(BUSY_WARMUP_NS);
    @(posedge clk_core);
    grants_before = u_scoreboard.grants;
    sent_before   = u_writer.sent;
    start_time    = $realtime;
    open_port_watch();
    #(BUSY_WINDOW_NS);
    @(posedge clk_core);
    port_watch = 1'b0;
    grant_mps  = real'(u_scoreboard.grants - grants_before) * 1000.0 / ($realtime - start_time);
    notify_mps = real'(u_writer.sent - sent_before) * 1000.0 / ($realtime - start_time);
    note($sformatf("16 of 32 queues in state bank 0: %0.1f M/s of grants, %0.1f M/s of notifications", grant_mps,
                   notify_mps));
    note($sformatf("enq_ready low in %0d of %0d cycles; notified backlog %0.1f descriptors a queue on average, least %0d",
                   watch_enq_low, watch_cycles, real'(watch_backlog_sum) / real'(watch_cycles * watched.size()),
                   watch_least_backlog));
    if (grant_mps < RATE_FLOOR_MPS)
      fail($sformatf("busy bank: %0.1f M/s, below %0.2f", grant_mps, RATE_FLOOR_MPS));

    u_writer.stop_backlog();
    u_memory.in_order = 1'b0;
    watched = {};
    drain(20000, "busy bank");
    credit_windows(0, 0, 31);
  endtask

  // -------------------------------------------------------------------------
  // slow_rates: class shares of a credit-paced channel at 10 to 16 M/s a class
  // -------------------------------------------------------------------------

  // Part one: classes of quanta 4096 and 128, one queue each, alone in their
  // channel, at one credit every RATES_PACES cycles, so that A runs at 13 to
  // 16 M/s. Each pace has a channel of its own, so that no pace inherits the
  // fetch marks of another. Part two: four classes of lengths 1 to 1,500,
  // one queue each, of a credit-paced channel beside twenty busy channels.
  // Its pace of one credit every 38 cycles puts the class of quantum 4096 at
  // about 14 M/s; at 44 to 96 cycles that class runs near 7 M/s. Every read
  // takes 400 ns, in request order. Both rates lie well below the per-queue
  // limit of 33.2 M/s (specification, section 7.2). Part three: the classes
  // of part one at one credit every REACH_PACE cycles, so that A runs near
  // 10 M/s, between the 13.5 M/s below which a queue is marked slow and the
  // 7.5 M/s below which its class is marked slower (specification, section
  // 7.5). Parts four and five: four contenders of a credit-paced channel,
  // at one credit every CROWD_PACE cycles (17.6 M/s for the channel), beside
  // busy channels whose credits never run out: four classes of quanta 4096,
  // 128, 512 and 700, one queue each, beside 24 busy channels (part four),
  // and four queues of one class, of queue quanta 4096, 1500, 64 and 1500,
  // beside 18 (part five). The contenders are kept nearly full with
  // notifications of four to eight descriptors, and every other channel's
  // queue at 40 descriptors. Each contender runs below the per-queue limit,
  // and the busy channels keep the row buffers nearly full, so that rows of
  // the paced channel, which has no credit most of the time, are given up
  // (interface specification, section 14.8, rule 6). Part six: three queues
  // of one class, of queue quanta 64, 1500 and 64 and lengths up to 234, at
  // one credit every 64 cycles (14.1 M/s), beside 21 busy channels, so that
  // the queue of quantum 1500 runs near 13 M/s while the other two are
  // granted at 0.5 M/s. Part seven: two classes of quanta 252 and 172 and
  // lengths up to 2,499, at one credit every 46 cycles (19.6 M/s), beside 24
  // busy channels, so that the class of quantum 172 runs near 8 M/s in
  // bursts at its channel's pace. In both the channel holds at most
  // CROWD_HOLD credits not yet granted, and its busy channels start at
  // CROWD_FIRST_BUSY, so that it holds no credit from earlier parts. A line
  // read one line ahead there comes back after the grants reach it
  // (specification, section 7.5).
  localparam int      RATES_PACE_COUNT     = 3;
  localparam int      RATES_PACES [RATES_PACE_COUNT]    = '{58, 62, 64};
  localparam int      RATES_CHANNELS [RATES_PACE_COUNT] = '{3, 4, 5};
  localparam realtime RATES_WARMUP_NS      = 5_000.0;
  localparam realtime RATES_WINDOW_NS      = 10_000.0;
  localparam int      RATES_QUANTUM_A      = 4096;
  localparam int      RATES_QUANTUM_B      = 128;
  localparam int      REACH_PACE           = 88;
  localparam int      REACH_CHANNEL        = 7;
  localparam int      MIXED_CHANNEL        = 6;
  localparam int      MIXED_QUANTA [4]     = '{512, 2048, 300, 4096};
  localparam int      MIXED_LONGEST        = 1500;
  localparam int      MIXED_PACE           = 38;
  localparam int      MIXED_FIRST_BUSY     = 12;
  localparam int      MIXED_BUSY_CHANNELS  = 20;
  localparam realtime MIXED_WARMUP_NS      = 8_000.0;
  localparam int      MIXED_GRANTS         = 1400;
  localparam int      CROWD_PACE           = 51;
  localparam int      CROWD_GRANTS         = 1200;
  localparam realtime CROWD_WARMUP_NS      = 8_000.0;
  localparam int      CROWD_BACKLOG        = 40;
  localparam int      CLASSES_CHANNEL      = 31;
  localparam int      CLASSES_QUANTA [4]   = '{4096, 128, 512, 700};
  localparam int      CLASSES_LONGEST      = 1500;
  localparam int      CLASSES_FIRST_BUSY   = 7;
  localparam int      CLASSES_BUSY         = 24;
  localparam int      QUEUES_CHANNEL       = 1;
  localparam int      QUEUES_QUANTA [4]    = '{4096, 1500, 64, 1500};
  localparam int      QUEUES_LONGEST       = 5731;
  localparam int      QUEUES_FIRST_BUSY    = 8;
  localparam int      QUEUES_BUSY          = 18;
  localparam int      CROWD_HOLD           = 2;
  localparam int      CROWD_FIRST_BUSY     = 7;
  localparam int      SHARED_CHANNEL       = 2;
  localparam int      SHARED_QUANTA [4]    = '{64, 1500, 64, 0};
  localparam int      SHARED_LONGEST       = 234;
  localparam int      SHARED_BUSY          = 21;
  localparam int      SHARED_PACE          = 64;
  localparam int      BURST_CHANNEL        = 0;
  localparam int      BURST_QUANTA [4]     = '{252, 172, 0, 0};
  localparam int      BURST_LONGEST        = 2499;
  localparam int      BURST_BUSY           = 24;
  localparam int      BURST_PACE           = 46;

  // Verdicts wait until every figure of the run has been printed, since the
  // first failure ends the run.
  string rate_misses [$];

  // Credits left by earlier runs are spent before a window opens
  task automatic spend_credits(input int channel, input string label, input int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (u_scoreboard.credit_held[channel] > 1) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: channel %0d still holds %0d credits", label, channel, u_scoreboard.credit_held[channel]));
        return;
      end
    end
  endtask

  // Worst window of two contenders over the scoreboard's grant log, for
  // windows that start at log entry first or later (interface specification,
  // section 10). The maximum length of a window is the longest length granted
  // to either contender in it or in its last grant before it, so a window
  // starts only after both have a grant in the log. The excess is the error
  // |bytes_i x quantum_j - bytes_j x quantum_i| less its bound; windows is 0
  // when none could be judged. Grants of the pair are counted from entry first.
  function automatic void pair_windows(input int queue_i, input int queue_j, input longint quantum_i,
                                       input longint quantum_j, input int first, output longint windows,
                                       output longint worst_excess, output int worst_from, output int worst_to,
                                       output longint worst_bytes_i, output longint worst_bytes_j,
                                       output longint worst_longest);
    int     pair [$];
    longint last_i;
    longint last_j;
    longint bytes_i;
    longint bytes_j;
    longint longest;
    longint length;
    longint error;
    longint limit;
    int     earlier;
    pair    = {};
    earlier = 0;
    /*verilator unroll_disable*/
    foreach (u_scoreboard.log_queue[e]) begin
      if (u_scoreboard.log_queue[e] == queue_i || u_scoreboard.log_queue[e] == queue_j) begin
        pair.push_back(e);
        if (e < first) earlier++;
      end
    end

    windows       = 0;
    worst_excess  = -(longint'(1) << 62);
    worst_from    = -1;
    worst_to      = -1;
    worst_bytes_i = 0;
    worst_bytes_j = 0;
    worst_longest = 0;
    last_i        = -1;
    last_j        = -1;
    /*verilator unroll_disable*/
    for (int a = 0; a < pair.size(); a++) begin
      if (pair[a] >= first && last_i >= 0 && last_j >= 0) begin
        bytes_i = 0;
        bytes_j = 0;
        longest = last_i > last_j ? last_i : last_j;
        /*verilator unroll_disable*/
        for (int b = a; b < pair.size(); b++) begin
          length = longint'(u_scoreboard.log_length[pair[b]]);
          if (u_scoreboard.log_queue[pair[b]] == queue_i) bytes_i += length;
          else bytes_j += length;
          if (length > longest) longest = length;
          error = bytes_i * quantum_j - bytes_j * quantum_i;
          if (error < 0) error = -error;
          limit = (quantum_i + longest) * quantum_j + (quantum_j + longest) * quantum_i;
          windows++;
          if (error - limit > worst_excess) begin
            worst_excess  = error - limit;
            worst_from    = a - earlier;
            worst_to      = b - earlier;
            worst_bytes_i = bytes_i;
            worst_bytes_j = bytes_j;
            worst_longest = longest;
          end
        end
      end
      if (u_scoreboard.log_queue[pair[a]] == queue_i) last_i = longint'(u_scoreboard.log_length[pair[a]]);
      else last_j = longint'(u_scoreboard.log_length[pair[a]]);
    end
  endfunction

  // Prints the worst window of one pair and keeps its verdict. The error is
  // shown in rounds: the two contenders' bytes over their quanta differ by it.
  task automatic pair_check(input int queue_i, input int queue_j, input longint quantum_i, input longint quantum_j,
                            input string name_i, input string name_j, input int first, input string label);
    longint windows;
    longint excess;
    int     from;
    int     to;
    longint bytes_i;
    longint bytes_j;
    longint longest;
    real    apart;
    real    allowed;
    pair_windows(queue_i, queue_j, quantum_i, quantum_j, first, windows, excess, from, to, bytes_i, bytes_j, longest);
    apart   = real'(bytes_i) / real'(quantum_i) - real'(bytes_j) / real'(quantum_j);
    allowed = real'(quantum_i + longest) / real'(quantum_i) + real'(quantum_j + longest) / real'(quantum_j);
    note($sformatf("%s: %0d windows; worst: grants %0d to %0d of the pair in the window, %0d:%0d bytes, %s ahead by %0.1f rounds, bound %0.1f",
                   label, windows, from, to, bytes_i, bytes_j, apart < 0.0 ? name_j : name_i, apart < 0.0 ? -apart : apart,
                   allowed));
    if (windows == 0) rate_misses.push_back($sformatf("%s: no window could be judged", label));
    else if (excess > 0)
      rate_misses.push_back($sformatf("%s: %0d:%0d bytes over grants %0d to %0d of the pair are off the quanta by more than the bound",
                                      label, bytes_i, bytes_j, from, to));
  endtask

  // Lines dropped by the fetch unit, as its probes see them
  function automatic string drops_seen(input longint since);
    if (!PROBES) return "";
    return $sformatf("; %0d lines dropped", drops_no_room + drops_release + drops_age - since);
  endfunction

  // The bound holds only while both contenders stay backlogged
  task automatic backlog_check(input string label);
    if (watch_least_backlog <= 0)
      rate_misses.push_back($sformatf("%s: a contender held no notified descriptor in the window", label));
  endtask

  // One pace of classes A and B. Their channel stays paced after it, and the
  // channel of the previous pace drains while this one warms up.
  task automatic rates_pace(input int pace, input int channel, input int previous);
    int      queue_a;
    int      queue_b;
    int      first;
    longint  bytes_a;
    longint  bytes_b;
    longint  grants_a;
    longint  grants_b;
    longint  others;
    longint  drops_start;
    realtime window_start;
    reg_write(CHANNEL_RATE + 12'(4 * channel), 32'h0);
    reg_write(CLASS_RATE + 12'(16 * channel), 32'h0);
    reg_write(CLASS_RATE + 12'(16 * channel + 4), 32'h0);
    spend_credits(channel, "slow rates");

    if (previous >= 0) begin
      u_writer.keep_backlog(queue_of(previous, 0, 0), 0);
      u_writer.keep_backlog(queue_of(previous, 1, 0), 0);
      u_credits.pace_of[previous] = 0;
      u_credits.give(previous, 2 * 64);
    end

    queue_a = queue_of(channel, 0, 0);
    queue_b = queue_of(channel, 1, 0);
    u_writer.length_of[queue_a]      = THROUGHPUT_LENGTH;
    u_writer.length_of[queue_b]      = THROUGHPUT_LENGTH;
    u_writer.refill_step_of[queue_a] = 1;
    u_writer.notify_size_of[queue_b] = 8;
    u_writer.refill_step_of[queue_b] = 8;
    u_writer.keep_backlog(queue_a, 64);
    u_writer.keep_backlog(queue_b, 64);
    u_scoreboard.watch_channel[channel] = 1'b1;
    u_credits.pace_spread_of[channel]   = 0;
    u_credits.pace_of[channel]          = pace;
    #(RATES_WARMUP_NS);

    @(posedge clk_core);
    first        = u_scoreboard.log_queue.size();
    bytes_a      = u_scoreboard.bytes_of_queue[queue_a];
    bytes_b      = u_scoreboard.bytes_of_queue[queue_b];
    grants_a     = u_scoreboard.grants_of_queue[queue_a];
    grants_b     = u_scoreboard.grants_of_queue[queue_b];
    others       = u_scoreboard.grants - u_scoreboard.grants_of_channel[channel];
    drops_start  = drops_no_room + drops_release + drops_age;
    ahead_reads  = 0;
    ahead_short  = 0;
    ahead_queue  = queue_a;
    watched      = {queue_a, queue_b};
    open_port_watch();
    window_start = $realtime;
    #(RATES_WINDOW_NS);
    @(posedge clk_core);
    port_watch  = 1'b0;
    ahead_queue = -1;
    bytes_a  = u_scoreboard.bytes_of_queue[queue_a] - bytes_a;
    bytes_b  = u_scoreboard.bytes_of_queue[queue_b] - bytes_b;
    grants_a = u_scoreboard.grants_of_queue[queue_a] - grants_a;
    grants_b = u_scoreboard.grants_of_queue[queue_b] - grants_b;
    others   = u_scoreboard.grants - u_scoreboard.grants_of_channel[channel] - others;

    note($sformatf("credit every %0d cycles: grants A:B %0d:%0d in %0.0f ns (%0d:%0d bytes), quanta %0d:1 give B %0.1f grants",
                   pace, grants_a, grants_b, $realtime - window_start, bytes_a, bytes_b,
                   RATES_QUANTUM_A / RATES_QUANTUM_B, real'(bytes_a) * real'(RATES_QUANTUM_B) /
                   real'(RATES_QUANTUM_A) / real'(THROUGHPUT_LENGTH)));
    note($sformatf("credit every %0d cycles: line reads of A: %0d of %0d issued fewer than 8 descriptors ahead of its grant index; least backlog %0d%s",
                   pace, ahead_short, ahead_reads, watch_least_backlog, drops_seen(drops_start)));
    backlog_check($sformatf("credit every %0d cycles", pace));

    // At these rates the class of A is not marked slower, and reads of 400 ns
    // are never cut, so a line read of A starts 9 or more descriptors ahead
    // of its grant index. The slower reach would start it 5 ahead.
    if (ahead_reads == 0)
      rate_misses.push_back($sformatf("credit every %0d cycles: no line read of A in the window", pace));
    else if (ahead_short != 0)
      rate_misses.push_back($sformatf("credit every %0d cycles: %0d of %0d line reads of A start fewer than 8 descriptors ahead of its grant index",
                                      pace, ahead_short, ahead_reads));
    if (others != 0)
      rate_misses.push_back($sformatf("credit every %0d cycles: %0d grants of other channels", pace, others));
    pair_check(queue_a, queue_b, RATES_QUANTUM_A, RATES_QUANTUM_B, "A", "B", first,
               $sformatf("credit every %0d cycles, A and B", pace));
  endtask

  // Busy channel i of a crowd: the channels from first on, leaving out the
  // paced channel, modulo 32
  function automatic int busy_channel(input int first, input int i, input int paced);
    int gap;
    gap = (paced - first + 32) % 32;
    return (i >= gap) ? (first + i + 1) % 32 : (first + i) % 32;
  endfunction

  // Two to four contenders of one credit-paced channel beside busy channels:
  // classes (by_queue 0) or queues of class 0 (by_queue 1). The DRR bound is
  // judged for every pair over CROWD_GRANTS grants of the channel.
  task automatic crowd_part(input string label, input bit by_queue, input int channel, input int quanta [4],
                            input int longest, input int first_busy, input int busy, input int count = 4,
                            input int pace = CROWD_PACE, input int hold = 0);
    int      contender [4];
    int      queue;
    int      c;
    int      first;
    longint  bytes_start [4];
    longint  grants_start [4];
    longint  channel_start;
    longint  drops_start;
    realtime window_start;
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      if (by_queue) begin
        reg_write(QUEUE_QUANTUM + 12'(4 * k), 32'(quanta[k]));
        contender[k] = queue_of(channel, 0, k);
      end else begin
        reg_write(CLASS_QUANTUM + 12'(4 * k), 32'(quanta[k]));
        contender[k] = queue_of(channel, k, 0);
      end
      reg_write(CLASS_RATE + 12'(16 * channel + 4 * k), 32'h0);
      u_writer.length_of[contender[k]]      = 0;
      u_writer.longest_of[contender[k]]     = longest;
      u_writer.longest_fifth_of[contender[k]] = 1'b1;
      u_writer.notify_size_of[contender[k]] = 8;
      u_writer.refill_step_of[contender[k]] = 4;
    end
    reg_write(CHANNEL_RATE + 12'(4 * channel), 32'h0);
    /*verilator unroll_disable*/
    for (int i = 0; i < busy; i++) begin
      c     = busy_channel(first_busy, i, channel);
      queue = fast_queue(c);
      reg_write(CHANNEL_RATE + 12'(4 * c), 32'h0);
      u_writer.length_of[queue]      = 0;
      u_writer.longest_of[queue]     = CLASSES_LONGEST;
      u_writer.notify_size_of[queue] = 8;
      u_writer.refill_step_of[queue] = 8;
      u_writer.keep_backlog(queue, CROWD_BACKLOG);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < busy; i++) u_credits.window_of[busy_channel(first_busy, i, channel)] = 3400;
    // the credits that the channel still holds from the start are spent on
    // the contenders before the pace begins
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) u_writer.keep_backlog(contender[k], 64);
    spend_credits(channel, label, 100000);
    u_scoreboard.watch_channel[channel] = 1'b1;
    channel_start = u_scoreboard.grants_of_channel[channel];
    u_credits.pace_of[channel]        = pace;
    u_credits.pace_spread_of[channel] = 0;
    u_credits.pace_hold_of[channel]   = hold;

    wait_grants_of_channel(channel, channel_start + 1, 20000, label);
    #(CROWD_WARMUP_NS);
    @(posedge clk_core);
    first = u_scoreboard.log_queue.size();
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      bytes_start[k]  = u_scoreboard.bytes_of_queue[contender[k]];
      grants_start[k] = u_scoreboard.grants_of_queue[contender[k]];
    end
    channel_start = u_scoreboard.grants_of_channel[channel];
    drops_start   = drops_no_room + drops_release + drops_age;
    watched       = {};
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) watched.push_back(contender[k]);
    open_port_watch();
    window_start  = $realtime;
    wait_grants_of_channel(channel, channel_start + CROWD_GRANTS, 200000, label);
    @(posedge clk_core);
    port_watch = 1'b0;

    note($sformatf("%s, credit every %0d cycles: %0d grants of channel %0d in %0.0f ns", label, pace,
                   u_scoreboard.grants_of_channel[channel] - channel_start, channel, $realtime - window_start));
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++)
      note($sformatf("%s: %s %0d (quantum %0d): %0d grants, %0d bytes", label, by_queue ? "queue" : "class", k,
                     quanta[k], u_scoreboard.grants_of_queue[contender[k]] - grants_start[k],
                     u_scoreboard.bytes_of_queue[contender[k]] - bytes_start[k]));
    note($sformatf("%s: least backlog %0d%s", label, watch_least_backlog, drops_seen(drops_start)));
    backlog_check(label);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      /*verilator unroll_disable*/
      for (int j = i + 1; j < count; j++) begin
        pair_check(contender[i], contender[j], quanta[i], quanta[j],
                   $sformatf("%s %0d", by_queue ? "queue" : "class", i),
                   $sformatf("%s %0d", by_queue ? "queue" : "class", j), first,
                   $sformatf("%s, %s %0d and %0d", label, by_queue ? "queues" : "classes", i, j));
      end
    end

    u_writer.stop_backlog();
    u_credits.stop_all();
    /*verilator unroll_disable*/
    for (int i = 0; i < busy; i++) u_credits.window_of[busy_channel(first_busy, i, channel)] = 0;
    u_credits.give(channel, 4 * 64);
    drain(60000, label);
    u_scoreboard.clear_log();
    watched = {};
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      u_writer.longest_of[contender[k]] = 0;
      u_writer.longest_fifth_of[contender[k]] = 1'b0;
      u_writer.length_of[contender[k]]  = THROUGHPUT_LENGTH;
      reg_write((by_queue ? QUEUE_QUANTUM : CLASS_QUANTUM) + 12'(4 * k), 32'h200);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < busy; i++) begin
      c = busy_channel(first_busy, i, channel);
      u_writer.longest_of[fast_queue(c)] = 0;
      u_writer.length_of[fast_queue(c)]  = THROUGHPUT_LENGTH;
    end
  endtask

  task automatic run_slow_rates();
    int      queue;
    int      mixed [4];
    int      first;
    longint  bytes_start [4];
    longint  grants_start [4];
    longint  channel_start;
    longint  drops_start;
    realtime window_start;
    watchdog_ns = (RATES_PACE_COUNT + 1) * (RATES_WARMUP_NS + RATES_WINDOW_NS) + 800_000.0;
    quiet_start("slow rates");
    rate_misses = {};
    start_traffic(6);
    memory_latency(400.0, 0.0);
    u_memory.in_order = 1'b1;
    gnt_ready_percent = 100;

    // part one: quanta 32 to 1, alone in the channel
    reg_write(CLASS_QUANTUM, 32'(RATES_QUANTUM_A));
    reg_write(CLASS_QUANTUM + 12'd4, 32'(RATES_QUANTUM_B));
    u_scoreboard.clear_log();
    /*verilator unroll_disable*/
    for (int p = 0; p < RATES_PACE_COUNT; p++)
      rates_pace(RATES_PACES[p], RATES_CHANNELS[p], p > 0 ? RATES_CHANNELS[p - 1] : -1);

    u_writer.stop_backlog();
    u_credits.stop_all();
    u_credits.give(RATES_CHANNELS[RATES_PACE_COUNT - 1], 2 * 64);
    drain(30000, "slow rates, part one");
    u_scoreboard.clear_log();
    watched = {};

    // part two: four classes beside twenty busy channels
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      reg_write(CLASS_QUANTUM + 12'(4 * k), 32'(MIXED_QUANTA[k]));
      reg_write(CLASS_RATE + 12'(16 * MIXED_CHANNEL + 4 * k), 32'h0);
      mixed[k] = queue_of(MIXED_CHANNEL, k, 0);
      u_writer.length_of[mixed[k]]      = 0;
      u_writer.longest_of[mixed[k]]     = MIXED_LONGEST;
      u_writer.notify_size_of[mixed[k]] = 8;
      u_writer.refill_step_of[mixed[k]] = 1 << k;
    end
    reg_write(CHANNEL_RATE + 12'(4 * MIXED_CHANNEL), 32'h0);
    /*verilator unroll_disable*/
    for (int c = MIXED_FIRST_BUSY; c < MIXED_FIRST_BUSY + MIXED_BUSY_CHANNELS; c++) begin
      queue = fast_queue(c);
      u_writer.length_of[queue]      = THROUGHPUT_LENGTH;
      u_writer.notify_size_of[queue] = 8;
      u_writer.refill_step_of[queue] = 8;
      u_writer.keep_backlog(queue, 64);
    end
    credit_windows(3400, MIXED_FIRST_BUSY, MIXED_FIRST_BUSY + MIXED_BUSY_CHANNELS - 1);
    spend_credits(MIXED_CHANNEL, "slow rates, part two");
    u_scoreboard.watch_channel[MIXED_CHANNEL] = 1'b1;
    channel_start = u_scoreboard.grants_of_channel[MIXED_CHANNEL];
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) u_writer.keep_backlog(mixed[k], 64);
    u_credits.pace_of[MIXED_CHANNEL]        = MIXED_PACE;
    u_credits.pace_spread_of[MIXED_CHANNEL] = 0;

    wait_grants_of_channel(MIXED_CHANNEL, channel_start + 1, 20000, "slow rates, part two");
    #(MIXED_WARMUP_NS);
    @(posedge clk_core);
    first = u_scoreboard.log_queue.size();
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      bytes_start[k]  = u_scoreboard.bytes_of_queue[mixed[k]];
      grants_start[k] = u_scoreboard.grants_of_queue[mixed[k]];
    end
    channel_start = u_scoreboard.grants_of_channel[MIXED_CHANNEL];
    drops_start   = drops_no_room + drops_release + drops_age;
    ahead_reads   = 0;
    ahead_short   = 0;
    ahead_queue   = mixed[3];
    watched       = {mixed[0], mixed[1], mixed[2], mixed[3]};
    open_port_watch();
    window_start  = $realtime;
    wait_grants_of_channel(MIXED_CHANNEL, channel_start + MIXED_GRANTS, 200000, "slow rates, part two");
    @(posedge clk_core);
    port_watch  = 1'b0;
    ahead_queue = -1;

    note($sformatf("four classes, credit every %0d cycles: %0d grants of channel %0d in %0.0f ns", MIXED_PACE,
                   u_scoreboard.grants_of_channel[MIXED_CHANNEL] - channel_start, MIXED_CHANNEL,
                   $realtime - window_start));
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      note($sformatf("four classes: class %0d (quantum %0d): %0d grants, %0d bytes", k, MIXED_QUANTA[k],
                     u_scoreboard.grants_of_queue[mixed[k]] - grants_start[k],
                     u_scoreboard.bytes_of_queue[mixed[k]] - bytes_start[k]));
    note($sformatf("four classes: line reads of class 3: %0d of %0d issued fewer than 8 descriptors ahead of its grant index; least backlog %0d%s",
                   ahead_short, ahead_reads, watch_least_backlog, drops_seen(drops_start)));
    backlog_check("four classes");
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      for (int j = i + 1; j < 4; j++) begin
        pair_check(mixed[i], mixed[j], MIXED_QUANTA[i], MIXED_QUANTA[j], $sformatf("class %0d", i),
                   $sformatf("class %0d", j), first, $sformatf("four classes, classes %0d and %0d", i, j));
      end
    end

    u_writer.stop_backlog();
    u_credits.stop_all();
    credit_windows(0, MIXED_FIRST_BUSY, MIXED_FIRST_BUSY + MIXED_BUSY_CHANNELS - 1);
    u_credits.give(MIXED_CHANNEL, 4 * 64);
    drain(60000, "slow rates, part two");
    u_scoreboard.clear_log();
    watched = {};

    // part three: quanta 32 to 1 at the slow reach
    reg_write(CLASS_QUANTUM, 32'(RATES_QUANTUM_A));
    reg_write(CLASS_QUANTUM + 12'd4, 32'(RATES_QUANTUM_B));
    rates_pace(REACH_PACE, REACH_CHANNEL, -1);
    u_writer.stop_backlog();
    u_credits.stop_all();
    u_credits.give(REACH_CHANNEL, 2 * 64);
    drain(30000, "slow rates, part three");

    // parts four and five: four classes, and four queues of one class, of a
    // credit-paced channel beside busy channels
    crowd_part("four classes beside 24 busy channels", 1'b0, CLASSES_CHANNEL, CLASSES_QUANTA, CLASSES_LONGEST,
               CLASSES_FIRST_BUSY, CLASSES_BUSY);
    crowd_part("four queues beside 18 busy channels", 1'b1, QUEUES_CHANNEL, QUEUES_QUANTA, QUEUES_LONGEST,
               QUEUES_FIRST_BUSY, QUEUES_BUSY);

    // parts six and seven: a fast queue beside queues of its class granted
    // rarely, and a class picked in bursts
    crowd_part("three queues beside 21 busy channels", 1'b1, SHARED_CHANNEL, SHARED_QUANTA, SHARED_LONGEST,
               CROWD_FIRST_BUSY, SHARED_BUSY, 3, SHARED_PACE, CROWD_HOLD);
    crowd_part("two classes beside 24 busy channels", 1'b0, BURST_CHANNEL, BURST_QUANTA, BURST_LONGEST,
               CROWD_FIRST_BUSY, BURST_BUSY, 2, BURST_PACE, CROWD_HOLD);

    // verdicts
    /*verilator unroll_disable*/
    foreach (rate_misses[i]) note($sformatf("miss: %s", rate_misses[i]));
    if (rate_misses.size() != 0)
      fail($sformatf("slow rates: %0d misses, the first: %s", rate_misses.size(), rate_misses[0]));

    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      u_writer.longest_of[mixed[k]] = 0;
      u_writer.length_of[mixed[k]]  = THROUGHPUT_LENGTH;
      reg_write(CLASS_QUANTUM + 12'(4 * k), 32'h200);
    end
    u_scoreboard.clear_log();
    u_memory.in_order = 1'b0;
    watched = {};

    // The busy channels keep the credits they were topped up with, and a
    // credit cannot be taken back, so a core reset clears them for the next test.
    pulse_core_reset(RESET_CORE_MIN_NS);
    wait_init("slow rates");
    enable_after_core_reset("slow rates");
  endtask

  // -------------------------------------------------------------------------
  // crowd_random: a probe, not a run of design.json
  // -------------------------------------------------------------------------

  // One random form of parts four and five of slow_rates, drawn from the
  // seed: two to four classes, or queues of one class, of quanta 16 to
  // 9,000, longest lengths of 1,500 or 64 to 9,000, one credit every 44 to
  // 96 cycles, beside 18 to 26 busy channels, with reads of 400 ns in
  // request order. +crowd_hold=N leaves out a paced credit while the channel
  // holds N not yet granted (0, the default, never). The run records (slow
  // queues beside busy channels) give the sweeps made with it.
  task automatic run_crowd_random();
    int quanta [4];
    int count;
    bit by_queue;
    int longest;
    int pace;
    int busy;
    int hold;
    watchdog_ns = 600_000.0;
    if (!$value$plusargs("crowd_hold=%d", hold)) hold = 0;
    quiet_start("crowd random");
    rate_misses = {};
    start_traffic(6);
    memory_latency(400.0, 0.0);
    u_memory.in_order = 1'b1;
    gnt_ready_percent = 100;
    count    = $urandom_range(4, 2);
    by_queue = 1'($urandom_range(1, 0));
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) quanta[k] = $urandom_range(9000, 16);
    longest  = $urandom_range(1, 0) == 0 ? 1500 : $urandom_range(9000, 64);
    pace     = $urandom_range(96, 44);
    busy     = $urandom_range(26, 18);
    note($sformatf("crowd random: %0d %s, quanta %0d %0d %0d %0d, longest %0d, credit every %0d cycles, %0d busy channels",
                   count, by_queue ? "queues" : "classes", quanta[0], quanta[1], quanta[2], quanta[3], longest, pace,
                   busy));
    crowd_part("crowd random", by_queue, 31, quanta, longest, 31 - busy, busy, count, pace, hold);
    /*verilator unroll_disable*/
    foreach (rate_misses[i]) note($sformatf("miss: %s", rate_misses[i]));
    if (rate_misses.size() != 0)
      fail($sformatf("crowd random: %0d misses, the first: %s", rate_misses.size(), rate_misses[0]));
    u_memory.in_order = 1'b0;
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  // A run names one test, or several separated by commas, which then follow
  // each other in one simulation.
  realtime watchdog_ns;
  realtime step_start;
  bit      run_started;
  string   steps [$];
  int      step_index;
  int      steps_known;
  bit      step_done;

  function automatic void split_steps(input string names);
    int first;
    first = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        steps.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Position of a test in the run, or -1
  function automatic int step_of(input string name);
    /*verilator unroll_disable*/
    foreach (steps[i]) begin
      if (steps[i] == name) begin
        steps_known++;
        return i;
      end
    end
    return -1;
  endfunction

  initial begin
    run_started = 1'b0;
    step_index  = -1;
    steps_known = 0;
    step_done   = 1'b0;
    step_start  = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "fetch";
    split_steps(test_name);
    watchdog_ns = 400_000.0;
    load_cases();
    power_on();
    run_started = 1'b1;
    #1;
    if (steps_known != steps.size()) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    /*verilator unroll_disable*/
    foreach (steps[i]) begin
      step_done  = 1'b0;
      step_start = $realtime;
      step_index = i;
      wait (step_done);
    end
    finish_run();
  end

  task automatic end_step();
    step_done = 1'b1;
  endtask

  // One process per test keeps each one's code apart for the compiler.
  initial begin int n; wait (run_started); n = step_of("fetch");       if (n >= 0) begin wait (step_index == n); run_fetch();       end_step(); end end
  initial begin int n; wait (run_started); n = step_of("credits");     if (n >= 0) begin wait (step_index == n); run_credits();     end_step(); end end
  initial begin int n; wait (run_started); n = step_of("drr");         if (n >= 0) begin wait (step_index == n); run_drr();         end_step(); end end
  initial begin int n; wait (run_started); n = step_of("shaping");     if (n >= 0) begin wait (step_index == n); run_shaping();     end_step(); end end
  initial begin int n; wait (run_started); n = step_of("blocked");     if (n >= 0) begin wait (step_index == n); run_blocked();     end_step(); end end
  initial begin int n; wait (run_started); n = step_of("banks");       if (n >= 0) begin wait (step_index == n); run_banks();       end_step(); end end
  initial begin int n; wait (run_started); n = step_of("reset_core");  if (n >= 0) begin wait (step_index == n); run_reset_core();  end_step(); end end
  initial begin int n; wait (run_started); n = step_of("reset_mem");   if (n >= 0) begin wait (step_index == n); run_reset_mem();   end_step(); end end
  initial begin int n; wait (run_started); n = step_of("reset_mixed"); if (n >= 0) begin wait (step_index == n); run_reset_mixed(); end_step(); end end
  initial begin int n; wait (run_started); n = step_of("registers");   if (n >= 0) begin wait (step_index == n); run_registers();   end_step(); end end
  initial begin int n; wait (run_started); n = step_of("workload");    if (n >= 0) begin wait (step_index == n); run_workload();    end_step(); end end
  initial begin int n; wait (run_started); n = step_of("random");      if (n >= 0) begin wait (step_index == n); run_random();      end_step(); end end
  initial begin int n; wait (run_started); n = step_of("test_mode");   if (n >= 0) begin wait (step_index == n); run_test_mode();   end_step(); end end
  initial begin int n; wait (run_started); n = step_of("grant_order"); if (n >= 0) begin wait (step_index == n); run_grant_order(); end_step(); end end
  initial begin int n; wait (run_started); n = step_of("in_flight");   if (n >= 0) begin wait (step_index == n); run_in_flight();   end_step(); end end
  initial begin int n; wait (run_started); n = step_of("stale_tags");  if (n >= 0) begin wait (step_index == n); run_stale_tags();  end_step(); end end
  initial begin int n; wait (run_started); n = step_of("filled_8");    if (n >= 0) begin wait (step_index == n); run_filled(8);     end_step(); end end
  initial begin int n; wait (run_started); n = step_of("filled_16");   if (n >= 0) begin wait (step_index == n); run_filled(16);    end_step(); end end
  initial begin int n; wait (run_started); n = step_of("filled_32");   if (n >= 0) begin wait (step_index == n); run_filled(32);    end_step(); end end
  initial begin int n; wait (run_started); n = step_of("give_up_clash"); if (n >= 0) begin wait (step_index == n); run_give_up_clash(); end_step(); end end
  initial begin int n; wait (run_started); n = step_of("fab_reset_read"); if (n >= 0) begin wait (step_index == n); run_fab_reset_read(); end_step(); end end
  initial begin int n; wait (run_started); n = step_of("fab_release_edges"); if (n >= 0) begin wait (step_index == n); run_fab_release_edges(); end_step(); end end
  initial begin int n; wait (run_started); n = step_of("fab_reset_slow_access"); if (n >= 0) begin wait (step_index == n); run_fab_reset_slow_access(); end_step(); end end
  initial begin int n; wait (run_started); n = step_of("held_rows");   if (n >= 0) begin wait (step_index == n); run_held_rows();   end_step(); end end
  initial begin int n; wait (run_started); n = step_of("fast_reads");  if (n >= 0) begin wait (step_index == n); run_fast_reads();  end_step(); end end
  initial begin int n; wait (run_started); n = step_of("slow_class");  if (n >= 0) begin wait (step_index == n); run_slow_class();  end_step(); end end
  initial begin int n; wait (run_started); n = step_of("busy_bank");   if (n >= 0) begin wait (step_index == n); run_busy_bank();   end_step(); end end
  initial begin int n; wait (run_started); n = step_of("slow_rates");  if (n >= 0) begin wait (step_index == n); run_slow_rates();  end_step(); end end
  initial begin int n; wait (run_started); n = step_of("crowd_random"); if (n >= 0) begin wait (step_index == n); run_crowd_random(); end_step(); end end

  task automatic finish_run();
    core_cycles(20);
    if (pt_checked < 100) fail("pass-through was not checked");
    if (PROBES)
      $display("fetch probes over %0d cycles: %0d no-room drops, %0d releases, %0d age give-ups, %0d dropped-queue skips, %0d releases beside an expired row",
               probed_cycles, drops_no_room, drops_release, drops_age, drops_skip, give_up_clashes);
    if (all_errors() != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, all_errors());
      $error("errors in run %s", test_name);
    end else begin
      $display("%s: %0d grants, %0d reads, %0d at most outstanding, %0d core resets", test_name, u_scoreboard.grants,
               u_memory.requests, u_memory.max_outstanding, u_scoreboard.resets);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime - step_start < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
