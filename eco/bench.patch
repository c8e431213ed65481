diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -92,12 +92,12 @@
       "+test=credits,in_flight",
       "+test=drr,grant_order",
       "+test=shaping",
-      "+test=blocked",
-      "+test=banks",
-      "+test=reset_core,stale_tags",
-      "+test=reset_mem",
+      "+test=blocked,filled_8",
+      "+test=banks,filled_16",
+      "+test=reset_core,stale_tags,held_rows",
+      "+test=reset_mem,filled_32",
       "+test=reset_mixed,test_mode",
-      "+test=registers",
+      "+test=registers,give_up_clash",
       "+test=workload",
       "+test=random"
     ]
diff -ruN a/tb/copperhead_sch_tb.sv b/tb/copperhead_sch_tb.sv
--- a/tb/copperhead_sch_tb.sv
+++ b/tb/copperhead_sch_tb.sv
@@ -394,6 +394,183 @@
   end
 
   // =========================================================================
+  // Fetch probes, RTL runs only
+  // =========================================================================
+
+  // Netlists keep no internal names, so these probes are built only with
+  // +define+RTL_PROBES, on the RTL. +define+RELEASE_1_0 leaves out the
+  // intake give-up, which the RTL of release 1.0 does not have.
+  longint drops_no_room;
+  longint drops_skip;
+  longint drops_release;
+  longint drops_age;
+  longint give_up_clashes;
+  longint probed_cycles;
+
+  initial begin
+    drops_no_room   = 0;
+    drops_skip      = 0;
+    drops_release   = 0;
+    drops_age       = 0;
+    give_up_clashes = 0;
+    probed_cycles   = 0;
+  end
+
+`ifdef RTL_PROBES
+  localparam bit PROBES = 1'b1;
+
+  logic [TRACKER_ENTRIES-1:0] discard_before;
+
+  initial discard_before = '0;
+
+  // Sampled between edges, so each sample is one cycle of the core
+  always @(negedge clk_core) begin
+    bit                         no_room;
+    bit                         skip;
+    bit                         given_up;
+    bit                         age;
+    bit                         age_due;
+    logic [TRACKER_ENTRIES-1:0] discard;
+    int                         queue;
+    if (rst_core_n !== 1'b1 || core_up_edges <= READY_CYCLES || test_active || test_mode !== 1'b0) begin
+      discard_before = '0;
+    end else begin
+`ifdef RELEASE_1_0
+      given_up = 1'b0;
+`else
+      given_up = dut.u_core.u_fetch.beat_reclaim;
+`endif
+      // a row that takes a waiting row's buffer is not dropped
+      no_room  = dut.u_core.u_fetch.beat_no_room && !given_up;
+      skip     = dut.u_core.u_fetch.beat_skip_drop;
+      age      = dut.u_core.u_fetch.check_give_up;
+      // the age give-up that would be made if no intake drop stood beside it
+      age_due  = dut.u_core.u_fetch.select_valid && dut.u_core.u_fetch.buffer_full[dut.u_core.u_fetch.select_id] &&
+                 !dut.u_core.u_fetch.check_discard && dut.u_core.u_fetch.check_expired && !no_room && !skip;
+      probed_cycles++;
+      if (no_room) drops_no_room++;
+      if (skip) drops_skip++;
+      if (given_up) drops_release++;
+      if (age) drops_age++;
+      if (given_up && age_due) give_up_clashes++;
+
+      // at most one drop reported per cycle
+      if (int'(no_room) + int'(skip) + int'(given_up) + int'(age) > 1)
+        fail($sformatf("drops in one cycle: no room %0d, dropped-queue skip %0d, intake give-up %0d, age give-up %0d",
+                       no_room, skip, given_up, age));
+
+      // every discarded line's queue is marked dropped and pending
+      discard = dut.u_core.u_fetch.entry_discard;
+      /*verilator unroll_disable*/
+      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
+        if (discard[e] && !discard_before[e]) begin
+          queue = int'(dut.u_core.u_fetch.entry_queue[e]);
+          if (dut.u_core.u_enqueue.dropped[queue] !== 1'b1 || dut.u_core.u_enqueue.pending[queue] !== 1'b1)
+            fail($sformatf("line of tag %0d discarded with queue %0d not marked dropped and pending (dropped %b, pending %b)",
+                           e, queue, dut.u_core.u_enqueue.dropped[queue], dut.u_core.u_enqueue.pending[queue]));
+        end
+      end
+      discard_before = discard;
+    end
+  end
+
+  function automatic int classes_ready(input int count);
+    return $countones(dut.u_core.class_ready & ((128'(1) << count) - 128'(1)));
+  endfunction
+
+  function automatic int buffers_held();
+    return $countones(dut.u_core.u_fetch.buffer_full);
+  endfunction
+
+  // release 1.0 keeps no stall flag
+  function automatic int buffers_stalled();
+`ifdef RELEASE_1_0
+    return 0;
+`else
+    return $countones(dut.u_core.u_fetch.buffer_full & dut.u_core.u_fetch.buffer_stalled);
+`endif
+  endfunction
+`else
+  localparam bit PROBES = 1'b0;
+
+  function automatic int classes_ready(input int count);
+    return -1;
+  endfunction
+
+  function automatic int buffers_held();
+    return -1;
+  endfunction
+
+  function automatic int buffers_stalled();
+    return -1;
+  endfunction
+`endif
+
+  // =========================================================================
+  // First lines at the CXL ports
+  // =========================================================================
+
+  // A filled queue counts as ready at the first credit when a read of its
+  // first line had ended at the port at least FIRST_LINE_SETTLE before it,
+  // none was outstanding then, and the line was not read again before the
+  // queue's first grant. A class without cached descriptors at the credit
+  // can only be granted from a read that ends after it.
+  localparam realtime FIRST_LINE_SETTLE = 30.0;
+
+  bit      read_first [128];
+  int      read_queue [128];
+  int      read_beats [128];
+  int      first_busy [512];
+  realtime first_done [512];
+  bit      first_again [512];
+  bit      first_watch;
+
+  function automatic void clear_first_lines();
+    /*verilator unroll_disable*/
+    for (int t = 0; t < 128; t++) begin
+      read_first[t] = 1'b0;
+      read_queue[t] = 0;
+      read_beats[t] = 0;
+    end
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 512; q++) begin
+      first_busy[q]  = 0;
+      first_done[q]  = -1.0;
+      first_again[q] = 1'b0;
+    end
+    first_watch = 1'b0;
+  endfunction
+
+  initial clear_first_lines();
+
+  always @(posedge clk_mem) begin
+    int tag;
+    int queue;
+    if (rst_mem_n && !test_active) begin
+      if (cxl_req_valid === 1'b1 && cxl_req_ready === 1'b1) begin
+        tag             = int'(cxl_req_data[70:64]);
+        queue           = int'(cxl_req_data[79:71]);
+        read_queue[tag] = queue;
+        read_beats[tag] = 0;
+        read_first[tag] = cxl_req_data[95:83] == 13'd0;
+        if (read_first[tag]) begin
+          first_busy[queue]++;
+          if (first_watch && u_scoreboard.grants_of_queue[queue] == 0) first_again[queue] = 1'b1;
+        end
+      end
+      if (cxl_rsp_valid === 1'b1 && cxl_rsp_ready === 1'b1) begin
+        tag = int'(cxl_rsp_tag);
+        read_beats[tag]++;
+        if (read_beats[tag] == 4 && read_first[tag]) begin
+          first_busy[read_queue[tag]]--;
+          first_done[read_queue[tag]] = $realtime;
+          read_first[tag] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // =========================================================================
   // Bench tasks
   // =========================================================================
 
@@ -1805,6 +1982,28 @@
            offset == CLASS_RATE + 12'h100 || offset == CLASS_RATE + 12'h1FC;
   endfunction
 
+  // A class rate is read or written when the bucket walk reaches its row, so
+  // a list of class rates is read in walk order, each row at least WALK_GAP
+  // rows after the one before, rather than up to a whole walk apart.
+  localparam int WALK_GAP = 40;
+
+  task automatic class_rates_expect(input int rows [$], input logic [31:0] values [$], input string label);
+    int last;
+    int best;
+    last = -WALK_GAP;
+    while (rows.size() != 0) begin
+      best = 0;
+      /*verilator unroll_disable*/
+      foreach (rows[i]) begin
+        if ((rows[i] - last - WALK_GAP + 256) % 128 < (rows[best] - last - WALK_GAP + 256) % 128) best = i;
+      end
+      reg_expect(CLASS_RATE + 12'(4 * rows[best]), values[best], label);
+      last = rows[best];
+      rows.delete(best);
+      values.delete(best);
+    end
+  endtask
+
   task automatic run_registers();
     logic [127:0] entry;
     logic [15:0]  flags;
@@ -1815,6 +2014,8 @@
     logic [31:0]  data;
     int           status;
     int           queue;
+    int           rate_rows [$];
+    logic [31:0]  rate_values [$];
     watchdog_ns = 150_000.0;
 
     // reset values
@@ -1824,9 +2025,16 @@
       flags = entry[127:112];
       if (flags == 16'hFFFF) break;
       if (flags[1]) continue;
-      if (entry[107:96] >= CLASS_RATE && entry[103:96] % 16 != 0) continue;
+      if (entry[107:96] >= CLASS_RATE) begin
+        if (entry[103:96] % 16 == 0) begin
+          rate_rows.push_back(int'(entry[107:96] - CLASS_RATE) / 4);
+          rate_values.push_back(entry[95:64]);
+        end
+        continue;
+      end
       reg_expect(entry[107:96], entry[95:64], "reset value");
     end
+    class_rates_expect(rate_rows, rate_values, "reset value");
 
     // read and write
     /*verilator unroll_disable*/
@@ -1914,8 +2122,14 @@
     reg_expect(CONTROL, 32'h0, "CONTROL after core reset");
     reg_expect(CHANNEL_CREDIT + 12'd8, 32'd0, "credits after core reset");
     reg_expect(RING_BASE_HI, 32'h0, "ring base after core reset");
+    rate_rows   = {};
+    rate_values = {};
     /*verilator unroll_disable*/
-    for (int n = 0; n < 128; n += 9) reg_expect(CLASS_RATE + 12'(4 * n), 32'h0, "class rate after core reset");
+    for (int n = 0; n < 128; n += 9) begin
+      rate_rows.push_back(n);
+      rate_values.push_back(32'h0);
+    end
+    class_rates_expect(rate_rows, rate_values, "class rate after core reset");
   endtask
 
   // =========================================================================
@@ -2412,20 +2626,360 @@
   endtask
 
   // =========================================================================
+  // Runs filled_8, filled_16, filled_32: classes filled before the first credit
+  // =========================================================================
+
+  // Classes 0 to 3 of channels 0 to N-1 are filled with no credit anywhere,
+  // so the second lines of their queues wait in row buffers for channels
+  // without credit. Every filled class must still be ready when the first
+  // credit reaches the core, since a row held for a channel without credit
+  // is given up to a line that needs its buffer.
+  localparam int FILL_WAIT    = 1500;
+  localparam int FILL_BACKLOG = 24;
+
+  bit      fill_armed;
+  bit      fill_credit_seen;
+  longint  fill_credit_cycle;
+  int      fill_channels;
+  int      fill_probed_ready;
+  longint  fill_drops [4];
+  bit      fill_settled [512];
+
+  initial begin
+    fill_armed       = 1'b0;
+    fill_credit_seen = 1'b0;
+  end
+
+  // first credit: the cycle in which the core takes it at the port
+  always @(negedge clk_core) begin
+    if (fill_armed && !fill_credit_seen && rst_core_n === 1'b1 && crd_valid === 1'b1 && crd_ready === 1'b1) begin
+      fill_credit_seen  = 1'b1;
+      fill_credit_cycle = now_cycle();
+      fill_probed_ready = classes_ready(4 * fill_channels);
+      fill_drops        = '{drops_no_room, drops_release, drops_age, drops_skip};
+      /*verilator unroll_disable*/
+      for (int q = 0; q < 512; q++)
+        fill_settled[q] = first_busy[q] == 0 && first_done[q] >= 0.0 && first_done[q] <= $realtime - FIRST_LINE_SETTLE;
+      first_watch = 1'b1;
+    end
+  end
+
+  task automatic run_filled(input int channels);
+    string   label;
+    int      ready;
+    longint  start_drops [4];
+    int      waited;
+    label         = $sformatf("filled_%0d", channels);
+    fill_channels = channels;
+    watchdog_ns   = 40_000.0;
+    quiet_start(label);
+
+    // from a core reset, with no channel picked since
+    off_edge();
+    rst_core_n = 1'b0;
+    ring_after_reset();
+    #(RESET_MIN_NS);
+    rst_core_n = 1'b1;
+    wait_init(label);
+    start_traffic(5);
+    memory_latency(40.0, 20.0);
+    clear_first_lines();
+    start_drops      = '{drops_no_room, drops_release, drops_age, drops_skip};
+    fill_credit_seen = 1'b0;
+    fill_armed       = 1'b1;
+
+    // queue 0 of every class, lengths of the grant order case
+    /*verilator unroll_disable*/
+    for (int c = 0; c < channels; c++) begin
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 4; k++) begin
+        u_writer.length_of[queue_of(c, k, 0)] = int'(order_table[5 + k]);
+        u_writer.add(queue_of(c, k, 0), FILL_BACKLOG);
+      end
+    end
+    core_cycles(FILL_WAIT);
+    credit_windows(64, 0, channels - 1);
+    waited = 0;
+    while (!fill_credit_seen && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (!fill_credit_seen) fail($sformatf("%s: no credit reached the core", label));
+    drain(20000, label);
+    credit_windows(0, 0, channels - 1);
+    fill_armed  = 1'b0;
+    first_watch = 1'b0;
+
+    // port view: first line in place at the credit and not read again
+    ready = 0;
+    /*verilator unroll_disable*/
+    for (int c = 0; c < channels; c++) begin
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 4; k++) begin
+        if (fill_settled[queue_of(c, k, 0)] && !first_again[queue_of(c, k, 0)]) ready++;
+      end
+    end
+    if (PROBES)
+      note($sformatf("%s: %0d of %0d classes ready at the first credit (cycle %0d), %0d by the ports; before it %0d no-room drops, %0d releases, %0d age give-ups, %0d dropped-queue skips",
+                     label, fill_probed_ready, 4 * channels, fill_credit_cycle, ready,
+                     fill_drops[0] - start_drops[0], fill_drops[1] - start_drops[1], fill_drops[2] - start_drops[2],
+                     fill_drops[3] - start_drops[3]));
+    else
+      note($sformatf("%s: %0d of %0d classes ready at the first credit by the ports (cycle %0d); drops not counted without RTL_PROBES",
+                     label, ready, 4 * channels, fill_credit_cycle));
+    if (ready != 4 * channels)
+      fail($sformatf("%s: %0d of %0d filled classes had their first line in place at the first credit", label, ready,
+                     4 * channels));
+    if (PROBES && fill_probed_ready != 4 * channels)
+      fail($sformatf("%s: %0d of %0d filled classes ready at the first credit", label, fill_probed_ready, 4 * channels));
+  endtask
+
+  // =========================================================================
+  // Run give_up_clash: an intake give-up beside an expired row
+  // =========================================================================
+
+  // Rows of second lines of queues without credit fill the row buffers and
+  // pass the age limit, while lines of further queues without credit keep
+  // arriving one queue at a time. A line that finds every buffer held then
+  // takes a waiting row now and again in the cycle in which the install
+  // engine checks an expired row. Only one of the two give-ups may be
+  // reported in that cycle, and once credits come every descriptor must be
+  // granted once and in order. Such a meeting comes only a few times in 200
+  // queues, so with the probes queues keep arriving until CLASH_TARGET
+  // meetings are counted or CLASH_MOST queues are used, and at least one
+  // must be counted.
+  localparam int CLASH_AGE_WAIT = 700;
+  localparam int CLASH_QUEUES   = 192;
+  localparam int CLASH_MOST     = 384;
+  localparam int CLASH_TARGET   = 4;
+  localparam int CLASH_GAP      = 25;
+
+  task automatic run_give_up_clash();
+    longint clashes;
+    int     queues;
+    watchdog_ns = 80_000.0;
+    quiet_start("give-up clash");
+    off_edge();
+    rst_core_n = 1'b0;
+    ring_after_reset();
+    #(RESET_MIN_NS);
+    rst_core_n = 1'b1;
+    wait_init("give-up clash");
+    start_traffic(5);
+    memory_latency(40.0, 0.0);
+    clashes = give_up_clashes;
+
+    // sixteen waiting rows, then one more queue every CLASH_GAP cycles
+    /*verilator unroll_disable*/
+    for (int c = 0; c < 8; c++) u_writer.add(queue_of(c, 0, 0), 16);
+    core_cycles(CLASH_AGE_WAIT);
+    queues = 0;
+    while (queues < CLASH_QUEUES || (PROBES && queues < CLASH_MOST && give_up_clashes - clashes < CLASH_TARGET)) begin
+      u_writer.add(queue_of(8, 0, 0) + queues, 16);
+      queues++;
+      core_cycles(CLASH_GAP);
+    end
+    core_cycles(CLASH_AGE_WAIT);
+
+    credit_windows(64, 0, 31);
+    drain(30000, "give-up clash");
+    credit_windows(0, 0, 31);
+    clashes = give_up_clashes - clashes;
+    if (PROBES) begin
+      note($sformatf("give-up clash: %0d rows given up to an arriving line beside an expired row, %0d queues", clashes,
+                     queues));
+      if (clashes == 0) fail("give-up clash: no row was given up to an arriving line beside an expired row");
+    end else begin
+      note("give-up clash: meetings with an expired row are counted only with RTL_PROBES");
+    end
+  endtask
+
+  // =========================================================================
+  // Run held_rows: rows held back by class buckets given up by age
+  // =========================================================================
+
+  // Queue 0 of class 0 on eight channels caches its first line while no
+  // channel has credit, and its class bucket is then set to one byte per 128
+  // cycles. Each queue gets 8 more descriptors and its channel credit, so its
+  // one grant reads the second line, whose two rows wait in row buffers for
+  // the class bucket. These 16 rows fill every buffer while their channels
+  // have credit and channel tokens, so no arriving line may take one, and
+  // queue 0 of channel 8 loses each line that it reads until the age limit
+  // gives a row up, about 8 ticks of 64 cycles after the buffers fill. Its
+  // 8 descriptors must be granted within HELD_LIMIT cycles of its
+  // notification, and it must have lost a line first.
+  // The classes lie 36 rows apart in the order of the bucket walk, so that a
+  // rate write is served about 36 cycles after the one before it, not a whole
+  // walk later.
+  localparam int HELD_CHANNELS [8] = '{0, 9, 18, 27, 4, 13, 22, 31};
+  localparam int HELD_OPEN         = 8;
+  localparam int HELD_LIMIT        = 1000;
+
+  task automatic run_held_rows();
+    int     open_queue;
+    int     queue;
+    longint start_reads [512];
+    longint start_age;
+    longint waited;
+    longint reads_before;
+    int     held;
+    int     stalled;
+    watchdog_ns = 20_000.0;
+    quiet_start("held rows");
+    off_edge();
+    rst_core_n = 1'b0;
+    ring_after_reset();
+    #(RESET_MIN_NS);
+    rst_core_n = 1'b1;
+    wait_init("held rows");
+    start_traffic(5);
+    memory_latency(40.0, 0.0);
+    u_memory.in_order          = 1'b0;
+    u_memory.req_stall_percent = 0;
+    u_memory.rsp_gap_percent   = 0;
+    gnt_ready_percent          = 100;
+    open_queue = queue_of(HELD_OPEN, 0, 0);
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 512; q++) start_reads[q] = longint'(u_memory.requests_of_queue[q]);
+
+    // first lines, cached with no credit, then the class buckets
+    /*verilator unroll_disable*/
+    foreach (HELD_CHANNELS[i]) begin
+      u_writer.length_of[queue_of(HELD_CHANNELS[i], 0, 0)] = 512;
+      u_writer.add(queue_of(HELD_CHANNELS[i], 0, 0), 8);
+    end
+    /*verilator unroll_disable*/
+    foreach (HELD_CHANNELS[i]) reg_write(CLASS_RATE + 12'(16 * HELD_CHANNELS[i]), 32'h1);
+    waited = 0;
+    while (u_memory.outstanding != 0 || waited < 40) begin
+      @(posedge clk_core);
+      waited++;
+    end
+
+    // second lines, read by the one grant that each bucket allows
+    /*verilator unroll_disable*/
+    foreach (HELD_CHANNELS[i]) begin
+      u_writer.add(queue_of(HELD_CHANNELS[i], 0, 0), 8);
+      credit_windows(64, HELD_CHANNELS[i], HELD_CHANNELS[i]);
+    end
+    credit_windows(64, HELD_OPEN, HELD_OPEN);
+    waited = 0;
+    while (u_memory.outstanding != 0 || waited < 100) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    core_cycles(20);
+    /*verilator unroll_disable*/
+    foreach (HELD_CHANNELS[i]) begin
+      queue = queue_of(HELD_CHANNELS[i], 0, 0);
+      if (u_scoreboard.grants_of_queue[queue] != 1 || u_memory.requests_of_queue[queue] - start_reads[queue] != 2)
+        fail($sformatf("held rows: queue %0d had %0d grants and %0d line reads, not 1 and 2", queue,
+                       u_scoreboard.grants_of_queue[queue], u_memory.requests_of_queue[queue] - start_reads[queue]));
+    end
+    held    = buffers_held();
+    stalled = buffers_stalled();
+    if (PROBES && (held != 16 || stalled != 0))
+      fail($sformatf("held rows: %0d row buffers full, %0d of them stalled, before the open queue", held, stalled));
+
+    // the open queue
+    start_age = drops_age;
+    u_writer.length_of[open_queue] = 512;
+    u_writer.add(open_queue, 8);
+    waited = 0;
+    while (u_scoreboard.grants_of_queue[open_queue] == 0 && waited < HELD_LIMIT) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    reads_before = u_memory.requests_of_queue[open_queue] - start_reads[open_queue];
+    while (u_scoreboard.grants_of_queue[open_queue] < 8 && waited < HELD_LIMIT) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (PROBES)
+      note($sformatf("held rows: open queue granted %0d of 8 after %0d cycles and %0d line reads; %0d buffers full, %0d stalled, %0d age give-ups",
+                     u_scoreboard.grants_of_queue[open_queue], waited, reads_before, held, stalled, drops_age - start_age));
+    else
+      note($sformatf("held rows: open queue granted %0d of 8 after %0d cycles and %0d line reads; buffers not counted without RTL_PROBES",
+                     u_scoreboard.grants_of_queue[open_queue], waited, reads_before));
+    if (u_scoreboard.grants_of_queue[open_queue] < 8)
+      fail($sformatf("held rows: queue %0d granted %0d of 8 descriptors in %0d cycles while rows held by class buckets filled the row buffers",
+                     open_queue, u_scoreboard.grants_of_queue[open_queue], HELD_LIMIT));
+    else if (reads_before < 2)
+      fail($sformatf("held rows: queue %0d lost no line before its first grant, so the row buffers were not full", open_queue));
+    if (PROBES && drops_age == start_age) fail("held rows: no row was given up by age");
+
+    /*verilator unroll_disable*/
+    foreach (HELD_CHANNELS[i]) reg_write(CLASS_RATE + 12'(16 * HELD_CHANNELS[i]), 32'h0);
+    drain(8000, "held rows");
+    /*verilator unroll_disable*/
+    foreach (HELD_CHANNELS[i]) credit_windows(0, HELD_CHANNELS[i], HELD_CHANNELS[i]);
+    credit_windows(0, HELD_OPEN, HELD_OPEN);
+  endtask
+
+  // A fab reset in the middle of a slow register read. Section 10.2 of the
+  // specification requires the next access to be served afresh; the RTL
+  // fails this (a listed miss, not one of design.json's runs).
+  task automatic run_fab_reset_read();
+    int          status;
+    int          first_status;
+    logic [31:0] data;
+    watchdog_ns = 40_000.0;
+    enable();
+    reg_write(CLASS_RATE + 12'(4 * 70), 32'h1234);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 12; k++) begin
+      fork
+        u_ahb.read(CLASS_RATE + 12'(4 * 70), data, status);
+        begin
+          fab_cycles(k + 1);
+          #0.4;
+          pulse_fab_reset(RESET_MIN_NS);
+        end
+      join
+      $display("k=%0d status %0d data %h at %0t", k, status, data, $realtime);
+      u_ahb.read(ID_ADDRESS, data, first_status);
+      $display("  first after: status %0d data %h waits %0d at %0t", first_status, data, u_ahb.last_waits, $realtime);
+      if (first_status == OKAY && data !== ID_VALUE) fail($sformatf("fab reset %0d during a class rate read: ID reads %h", k, data));
+      reg_expect(ID_ADDRESS, ID_VALUE, $sformatf("fab reset %0d: second access", k));
+      reg_expect(CLASS_RATE + 12'(4 * 70), 32'h1234, $sformatf("fab reset %0d: class rate", k));
+    end
+  endtask
+
+  // =========================================================================
   // Run in_flight: channel token reservations of picks in flight
   // =========================================================================
 
   // A shaped channel whose bucket stays at five maximum lengths holds tokens
   // for more picks than a lone channel can have in flight, so it must pass
   // as many grants as the same channel unshaped. The memory answers without
-  // jitter, since random latencies alone moved the grant count of a lone
-  // channel by up to 7% between two windows.
+  // jitter and in the order the reads fall due, since random latencies alone
+  // moved the grant count of a lone channel by up to 7% between two windows.
+  // The count of a window also follows the class deficits at its start, and
+  // a channel's second window passed 2% to 5% more grants than its first, so
+  // every window starts from a core reset and the order of the two
+  // alternates from channel to channel. Shaped and unshaped windows then
+  // differ by less than 0.5% over random starts, and the bound of 99% fails a
+  // loss of 2%.
   localparam int IN_FLIGHT_CHANNELS [3] = '{16, 8, 27};
   localparam int IN_FLIGHT_BURST        = 5 * 65536;
-  localparam int IN_FLIGHT_WINDOW       = 2000;
+  localparam int IN_FLIGHT_WINDOW       = 3000;
+  localparam int IN_FLIGHT_PERCENT      = 99;
 
   task automatic lone_channel_grants(input int channel, input bit shaped, output longint granted);
     longint start;
+    off_edge();
+    rst_core_n = 1'b0;
+    ring_after_reset();
+    #(RESET_MIN_NS);
+    rst_core_n = 1'b1;
+    wait_init("in flight");
+    start_traffic(5);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 4; k++) begin
+      reg_write(CLASS_QUANTUM + 12'(4 * k), 32'hFFFF);
+      reg_write(QUEUE_QUANTUM + 12'(4 * k), 32'hFFFF);
+    end
+    reg_write(CHANNEL_BURST, IN_FLIGHT_BURST);
     reg_write(CHANNEL_RATE + 12'(4 * channel), shaped ? 32'hFFFF : 32'h0);
     /*verilator unroll_disable*/
     for (int k = 0; k < 4; k++) begin
@@ -2442,31 +2996,33 @@
     granted = u_scoreboard.grants_of_channel[channel] - start;
     u_writer.stop_backlog();
     drain(8000, "in flight");
+    credit_windows(0, channel, channel);
   endtask
 
   task automatic run_in_flight();
     longint unshaped;
     longint shaped;
-    watchdog_ns = 40_000.0;
+    watchdog_ns = 80_000.0;
     quiet_start("in flight");
-    start_traffic(5);
     memory_latency(40.0, 0.0);
-    /*verilator unroll_disable*/
-    for (int k = 0; k < 4; k++) begin
-      reg_write(CLASS_QUANTUM + 12'(4 * k), 32'hFFFF);
-      reg_write(QUEUE_QUANTUM + 12'(4 * k), 32'hFFFF);
-    end
-    reg_write(CHANNEL_BURST, IN_FLIGHT_BURST);
+    u_memory.in_order = 1'b1;
     /*verilator unroll_disable*/
     foreach (IN_FLIGHT_CHANNELS[i]) begin
-      lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b0, unshaped);
-      lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b1, shaped);
-      note($sformatf("channel %0d alone: %0d grants unshaped, %0d shaped with a bucket of %0d bytes in %0d cycles",
-                     IN_FLIGHT_CHANNELS[i], unshaped, shaped, IN_FLIGHT_BURST, IN_FLIGHT_WINDOW));
-      if (shaped * 100 < unshaped * 95)
-        fail($sformatf("channel %0d: %0d grants shaped against %0d unshaped, with tokens for every pick in flight",
-                       IN_FLIGHT_CHANNELS[i], shaped, unshaped));
+      if (i % 2 == 0) begin
+        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b0, unshaped);
+        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b1, shaped);
+      end else begin
+        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b1, shaped);
+        lone_channel_grants(IN_FLIGHT_CHANNELS[i], 1'b0, unshaped);
+      end
+      note($sformatf("channel %0d alone: %0d grants unshaped, %0d shaped (%0.2f%%) with a bucket of %0d bytes in %0d cycles",
+                     IN_FLIGHT_CHANNELS[i], unshaped, shaped, 100.0 * real'(shaped) / real'(unshaped),
+                     IN_FLIGHT_BURST, IN_FLIGHT_WINDOW));
+      if (shaped * 100 < unshaped * IN_FLIGHT_PERCENT)
+        fail($sformatf("channel %0d: %0d grants shaped against %0d unshaped, below %0d%%, with tokens for every pick in flight",
+                       IN_FLIGHT_CHANNELS[i], shaped, unshaped, IN_FLIGHT_PERCENT));
     end
+    u_memory.in_order = 1'b0;
   endtask
 
   // =========================================================================
@@ -2597,10 +3153,19 @@
   initial begin int n; wait (run_started); n = step_of("grant_order"); if (n >= 0) begin wait (step_index == n); run_grant_order(); end_step(); end end
   initial begin int n; wait (run_started); n = step_of("in_flight");   if (n >= 0) begin wait (step_index == n); run_in_flight();   end_step(); end end
   initial begin int n; wait (run_started); n = step_of("stale_tags");  if (n >= 0) begin wait (step_index == n); run_stale_tags();  end_step(); end end
+  initial begin int n; wait (run_started); n = step_of("filled_8");    if (n >= 0) begin wait (step_index == n); run_filled(8);     end_step(); end end
+  initial begin int n; wait (run_started); n = step_of("filled_16");   if (n >= 0) begin wait (step_index == n); run_filled(16);    end_step(); end end
+  initial begin int n; wait (run_started); n = step_of("filled_32");   if (n >= 0) begin wait (step_index == n); run_filled(32);    end_step(); end end
+  initial begin int n; wait (run_started); n = step_of("give_up_clash"); if (n >= 0) begin wait (step_index == n); run_give_up_clash(); end_step(); end end
+  initial begin int n; wait (run_started); n = step_of("fab_reset_read"); if (n >= 0) begin wait (step_index == n); run_fab_reset_read(); end_step(); end end
+  initial begin int n; wait (run_started); n = step_of("held_rows");   if (n >= 0) begin wait (step_index == n); run_held_rows();   end_step(); end end
 
   task automatic finish_run();
     core_cycles(20);
     if (pt_checked < 100) fail("pass-through was not checked");
+    if (PROBES)
+      $display("fetch probes over %0d cycles: %0d no-room drops, %0d releases, %0d age give-ups, %0d dropped-queue skips, %0d releases beside an expired row",
+               probed_cycles, drops_no_room, drops_release, drops_age, drops_skip, give_up_clashes);
     if (all_errors() != 0) begin
       $display("BENCH FAIL %s: %0d errors", test_name, all_errors());
       $error("errors in run %s", test_name);
diff -ruN a/tb/tb_cxl_memory.sv b/tb/tb_cxl_memory.sv
--- a/tb/tb_cxl_memory.sv
+++ b/tb/tb_cxl_memory.sv
@@ -32,6 +32,8 @@
   bit          check_address;
   int          slow_tag_from;
   real         slow_tag_ns;
+  // reads leave in the order they fall due, not at random among those due
+  bit          in_order;
 
   // In test mode the bench drives req_ready itself and no request is taken
   bit          tester_hold;
@@ -68,6 +70,7 @@
     check_address     = 1'b0;
     slow_tag_from     = 128;
     slow_tag_ns       = 0.0;
+    in_order          = 1'b0;
     tester_hold       = 1'b0;
     tester_ready      = 1'b0;
     requests          = 0;
@@ -163,13 +166,18 @@
   // A random read among those due is sent next, so reads complete out of order.
   task automatic pick_response();
     int candidates [$];
+    int oldest;
     candidates = {};
+    oldest     = -1;
     /*verilator unroll_disable*/
     for (int t = 0; t < 128; t++) begin
-      if (tag_busy[t] && due[t] <= $realtime) candidates.push_back(t);
+      if (tag_busy[t] && due[t] <= $realtime) begin
+        candidates.push_back(t);
+        if (oldest < 0 || due[t] < due[oldest]) oldest = t;
+      end
     end
     if (candidates.size() != 0) begin
-      current_tag = 7'(candidates[$urandom_range(candidates.size() - 1)]);
+      current_tag = 7'(in_order ? oldest : candidates[$urandom_range(candidates.size() - 1)]);
       sending     = 1'b1;
       beat        = 0;
     end
diff -ruN a/tests/bench_sweep/README.rst b/tests/bench_sweep/README.rst
--- a/tests/bench_sweep/README.rst
+++ b/tests/bench_sweep/README.rst
@@ -12,7 +12,11 @@
 from three random starts; the sweep looks for rarer misses on the RTL. Run it as
 ``make bench-sweep STARTS=N`` or ``tests/bench_sweep/run.sh N [RTL_FOLDER]``
 from the repository root; RTL_FOLDER replaces ``rtl/`` in the file list. Logs
-stand in ``build/bench_sweep/runs``.
+stand in ``build/bench_sweep/runs``. The bench is built with
+``+define+RTL_PROBES``, which adds the testbench's checks on internal signals
+of the fetch unit. These run on the RTL alone, since netlists keep no internal
+names. ``SWEEP_DEFINES`` adds defines, and ``+define+RELEASE_1_0`` leaves out
+the probe of the row-buffer release that the RTL of release 1.0 does not have.
 
 A run passes when its last line before the simulator's report is BENCH PASS
 and no line holds BENCH FAIL or %Error. A miss listed in ``listed`` (one row
diff -ruN a/tests/bench_sweep/run.sh b/tests/bench_sweep/run.sh
--- a/tests/bench_sweep/run.sh
+++ b/tests/bench_sweep/run.sh
@@ -24,6 +24,9 @@
 cases=tests/bench_sweep/cases
 jobs=${SWEEP_JOBS:-6}
 verilator=${SIM_TWO_STATE:-verilator}
+# The RTL bench is built with its fetch probes. SWEEP_DEFINES adds defines,
+# such as +define+RELEASE_1_0 for the RTL of release 1.0.
+defines="+define+RTL_PROBES ${SWEEP_DEFINES:-}"
 
 fail() { echo "bench_sweep: FAIL ($1)"; exit 1; }
 
@@ -74,7 +77,7 @@
     --x-initial unique --x-assign unique -j "$jobs" --output-groups "$jobs" \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     --Mdir "$work/obj" --top-module "$top" -o bench \
-    -Itb/macros -Itb -I"$rtl" tb/cells/*.sv $files > "$work/build.log" 2>&1 \
+    -Itb/macros -Itb -I"$rtl" $defines tb/cells/*.sv $files > "$work/build.log" 2>&1 \
     || { tail -20 "$work/build.log"; fail "the bench did not build"; }
 [ -x "$work/obj/bench" ] || fail "no bench was built"
 
