--- a/rtl/sch_core.sv
+++ b/rtl/sch_core.sv
@@ -73,6 +73,7 @@
   logic [2:0]   inflight_total;
   logic [31:0]  token_one;
   logic [31:0]  token_two;
+  logic [31:0]  channel_stall;
   logic [127:0] class_token_ok;
   logic [31:0]  class_one;
   logic [31:0]  class_two;
@@ -340,6 +341,9 @@
     .descriptor  (descriptor)
   );
 
+  // stall flags for the row-buffer give-up
+  assign channel_stall = ~(credit_one & token_one);
+
   sch_fetch #(
     .TRACKER_ENTRIES (TRACKER_ENTRIES)
   ) u_fetch (
@@ -382,6 +386,7 @@
     .drop_queue       (drop_queue),
     .slow_valid       (slow_valid),
     .slow_queue       (slow_queue),
+    .channel_stall    (channel_stall),
     .write_valid      (write_valid),
     .write_bank       (write_bank),
     .write_row        (write_row),
--- a/rtl/sch_fetch.sv
+++ b/rtl/sch_fetch.sv
@@ -56,6 +56,9 @@
   output logic          slow_valid,
   output logic [8:0]    slow_queue,
 
+  // channels without credit or channel tokens for one pick
+  input  logic [31:0]   channel_stall,
+
   // head-cache row write
   output logic          write_valid,
   output logic [1:0]    write_bank,
@@ -446,6 +449,8 @@
   logic [2:0]             buffer_count [ROW_BUFFERS];
   logic [3:0]             buffer_age   [ROW_BUFFERS];
   logic [255:0]           buffer_data  [ROW_BUFFERS];
+  logic [ROW_BUFFERS-1:0] buffer_waiting;
+  logic [ROW_BUFFERS-1:0] buffer_stalled;
 
   logic          buffer_found;
   logic [BW-1:0] buffer_id;
@@ -469,20 +474,29 @@
   logic beat_start;
   logic beat_skip_drop;
   logic beat_no_room;
+  logic beat_reclaim;
+
+  // waiting row of a stalled channel, picked below
+  logic          reclaim_found;
+  logic [BW-1:0] reclaim_buffer;
+  logic [TW-1:0] reclaim_tag;
+  logic          reclaim_row;
+  logic [8:0]    reclaim_queue;
 
   assign beat_row       = beat_number[1];
   assign beat_start     = beat_valid && !beat_number[0];
   assign beat_want      = beat_needed && !entry_discard[beat_tag] && !dropped[beat_queue];
   assign beat_no_room   = beat_start && beat_want && !buffer_found;
   assign beat_skip_drop = beat_start && beat_needed && !entry_discard[beat_tag] && dropped[beat_queue];
+  assign beat_reclaim   = beat_no_room && reclaim_found;
 
   always_ff @(posedge clk) begin
     if (!rst_n || !mem_link_up) begin
       capture     <= 1'b0;
     end else if (beat_valid) begin
       if (beat_start) begin
-        capture    <= beat_want && buffer_found;
-        capture_id <= buffer_id;
+        capture    <= beat_want && (buffer_found || reclaim_found);
+        capture_id <= buffer_found ? buffer_id : reclaim_buffer;
       end else begin
         capture    <= 1'b0;
       end
@@ -541,8 +555,9 @@
       select_pointer <= '0;
       stage_valid    <= 1'b0;
     end else begin
-      // the buffer under check is not selected again in the same cycle
-      select_valid <= select_found;
+      // The buffer under check is not selected again in the same cycle. A
+      // buffer given up to an arriving row as it is selected is skipped.
+      select_valid <= select_found && !(beat_reclaim && reclaim_buffer == select_next);
       if (select_found) begin
         select_id      <= select_next;
         select_pointer <= select_next + BW'(1);
@@ -576,7 +591,99 @@
 
   // drops: from the intake (no buffer) or from a buffer given up
   assign drop_valid = beat_no_room || beat_skip_drop || check_give_up;
-  assign drop_queue = (beat_no_room || beat_skip_drop) ? beat_queue : check_queue;
+  assign drop_queue = beat_reclaim ? reclaim_queue :
+                      (beat_no_room || beat_skip_drop) ? beat_queue : check_queue;
+
+  // ---------------------------------------------------------------------------
+  // Reclaim pick
+  // ---------------------------------------------------------------------------
+  // A row that finds no free buffer takes the lowest buffer whose row waits
+  // for its queue to drain while its channel is stalled, leaving out the
+  // buffer under check and rows of the arriving row's own queue. The two
+  // lowest such buffers are picked and registered in the cycle before, to
+  // keep the pick off the drop path, and the first of them that still
+  // qualifies is taken. The age give-up is held off in that cycle by
+  // beat_no_room, so one drop is reported. Rows that have not yet been found
+  // waiting are left alone, since a row that has just arrived may be the
+  // first line of a queue that caches nothing.
+  logic [CHANNELS-1:0]    channel_stalled;
+  logic [ROW_BUFFERS-1:0] reclaim_waiting;
+  logic [ROW_BUFFERS-1:0] reclaim_first;
+  logic [ROW_BUFFERS-1:0] reclaim_second;
+  logic [ROW_BUFFERS-1:0] first_pick;
+  logic [ROW_BUFFERS-1:0] second_pick;
+  logic [BW-1:0]          first_buffer,  second_buffer;
+  logic [TW-1:0]          first_tag,     second_tag;
+  logic                   first_row,     second_row;
+  logic [8:0]             first_queue,   second_queue;
+  logic                   first_ready,   second_ready;
+  logic [ROW_BUFFERS-1:0] reclaim_pick;
+
+  typedef struct packed {
+    logic [BW-1:0] buffer;
+    logic [TW-1:0] tag;
+    logic          row;
+    logic [8:0]    queue;
+  } pick_t;
+
+  pick_t next_first;
+  pick_t next_second;
+
+  always_ff @(posedge clk) begin
+    channel_stalled <= channel_stall;
+  end
+
+  for (genvar b = 0; b < ROW_BUFFERS; b++) begin : g_reclaim
+    logic [ROW_BUFFERS-1:0] below;
+    assign below              = reclaim_waiting & (((ROW_BUFFERS)'(1) << b) - 1'b1);
+    assign reclaim_waiting[b] = buffer_full[b] && buffer_waiting[b] && buffer_stalled[b];
+    assign reclaim_first[b]   = reclaim_waiting[b] && below == '0;
+    assign reclaim_second[b]  = reclaim_waiting[b] && below != '0 && (below & (below - 1'b1)) == '0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_pick  <= '0;
+      second_pick <= '0;
+    end else begin
+      first_pick  <= reclaim_first;
+      second_pick <= reclaim_second;
+    end
+  end
+
+  always_comb begin
+    next_first  = '{default: '0};
+    next_second = '{default: '0};
+    for (int i = 0; i < ROW_BUFFERS; i++) begin
+      next_first.buffer  |= reclaim_first[i] ? BW'(i) : '0;
+      next_first.tag     |= reclaim_first[i] ? buffer_tag[i] : '0;
+      next_first.row     |= reclaim_first[i] && buffer_row[i];
+      next_first.queue   |= reclaim_first[i] ? buffer_queue[i] : '0;
+      next_second.buffer |= reclaim_second[i] ? BW'(i) : '0;
+      next_second.tag    |= reclaim_second[i] ? buffer_tag[i] : '0;
+      next_second.row    |= reclaim_second[i] && buffer_row[i];
+      next_second.queue  |= reclaim_second[i] ? buffer_queue[i] : '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    {first_buffer, first_tag, first_row, first_queue}     <= next_first;
+    {second_buffer, second_tag, second_row, second_queue} <= next_second;
+  end
+
+  // A picked row keeps its tag, row and queue while it waits, since an open
+  // clears its waiting flag.
+  assign first_ready  = |(first_pick & reclaim_waiting) && !(select_valid && select_id == first_buffer) &&
+                        first_queue != beat_queue;
+  assign second_ready = |(second_pick & reclaim_waiting) && !(select_valid && select_id == second_buffer) &&
+                        second_queue != beat_queue;
+
+  assign reclaim_found  = first_ready || second_ready;
+  assign reclaim_pick   = first_ready ? first_pick : second_pick;
+  assign reclaim_buffer = first_ready ? first_buffer : second_buffer;
+  assign reclaim_tag    = first_ready ? first_tag : second_tag;
+  assign reclaim_row    = first_ready ? first_row : second_row;
+  assign reclaim_queue  = first_ready ? first_queue : second_queue;
 
   // ---------------------------------------------------------------------------
   // Buffer flops
@@ -596,12 +703,26 @@
     logic close;
     logic leave;
     logic abandon;
+    logic reopen;
+    logic checked;
 
-    assign open    = beat_start && beat_want && buffer_found && (buffer_id == BW'(b));
+    assign open    = beat_start && beat_want && ((buffer_found && (buffer_id == BW'(b))) || reopen);
+    assign reopen  = beat_reclaim && reclaim_pick[b];
     assign close   = beat_valid && beat_number[0] && capture && (capture_id == BW'(b));
     assign leave   = select_valid && (select_id == BW'(b)) && (check_discard || check_give_up || check_stage);
     // a row cut short by the link going down is thrown away
     assign abandon = !mem_link_up && capture && (capture_id == BW'(b));
+    assign checked = select_valid && (select_id == BW'(b));
+
+    // channel stall and waiting flags
+    always_ff @(posedge clk) begin
+      buffer_stalled[b] <= channel_stalled[buffer_queue[b][8:4]];
+      if (!rst_n || open || leave || abandon) begin
+        buffer_waiting[b] <= 1'b0;
+      end else if (checked) begin
+        buffer_waiting[b] <= check_count > 4'd4;
+      end
+    end
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -675,7 +796,8 @@
     assign sent_now  = fetch_req_valid && fetch_req_ready && (out_id == TW'(e));
     assign beat_here = beat_valid && (beat_tag == TW'(e));
     assign got_set   = beat_here && beat_number[0] && capture;
-    assign discard_set = (beat_here && (beat_no_room || beat_skip_drop));
+    assign discard_set = (beat_here && ((beat_no_room && !reclaim_found) || beat_skip_drop)) ||
+                         (beat_reclaim && reclaim_tag == TW'(e));
 
     always_comb begin
       done_set = '0;
@@ -688,6 +810,9 @@
       if (check_give_up && check_tag == TW'(e)) begin
         done_set[check_row] = 1'b1;
       end
+      if (beat_reclaim && reclaim_tag == TW'(e)) begin
+        done_set[reclaim_row] = 1'b1;
+      end
     end
 
     assign releasable[e] = entry_valid[e] && entry_beats[e] &&
