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
@@ -576,7 +591,44 @@
 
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
+  // for its queue to drain while its channel is stalled. The age give-up is
+  // held off in that cycle by beat_no_room, so one drop is reported. Rows that
+  // have not yet been found waiting are left alone, since a row that has just
+  // arrived may be the first line of a queue that caches nothing.
+  logic [CHANNELS-1:0]    channel_stalled;
+  logic [ROW_BUFFERS-1:0] reclaim_candidates;
+
+  always_ff @(posedge clk) begin
+    channel_stalled <= channel_stall;
+  end
+
+  for (genvar b = 0; b < ROW_BUFFERS; b++) begin : g_reclaim
+    assign reclaim_candidates[b] = buffer_full[b] && buffer_waiting[b] && buffer_stalled[b] &&
+                                   !(select_valid && select_id == BW'(b)) &&
+                                   (buffer_queue[b] != beat_queue);
+  end
+
+  always_comb begin
+    reclaim_found  = 1'b0;
+    reclaim_buffer = '0;
+    for (int i = ROW_BUFFERS - 1; i >= 0; i--) begin
+      if (reclaim_candidates[i]) begin
+        reclaim_found  = 1'b1;
+        reclaim_buffer = BW'(i);
+      end
+    end
+  end
+
+  assign reclaim_tag   = buffer_tag[reclaim_buffer];
+  assign reclaim_row   = buffer_row[reclaim_buffer];
+  assign reclaim_queue = buffer_queue[reclaim_buffer];
 
   // ---------------------------------------------------------------------------
   // Buffer flops
@@ -596,12 +648,26 @@
     logic close;
     logic leave;
     logic abandon;
+    logic reopen;
+    logic checked;
 
-    assign open    = beat_start && beat_want && buffer_found && (buffer_id == BW'(b));
+    assign open    = beat_start && beat_want && ((buffer_found && (buffer_id == BW'(b))) || reopen);
+    assign reopen  = beat_reclaim && (reclaim_buffer == BW'(b));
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
@@ -675,7 +741,8 @@
     assign sent_now  = fetch_req_valid && fetch_req_ready && (out_id == TW'(e));
     assign beat_here = beat_valid && (beat_tag == TW'(e));
     assign got_set   = beat_here && beat_number[0] && capture;
-    assign discard_set = (beat_here && (beat_no_room || beat_skip_drop));
+    assign discard_set = (beat_here && ((beat_no_room && !reclaim_found) || beat_skip_drop)) ||
+                         (beat_reclaim && reclaim_tag == TW'(e));
 
     always_comb begin
       done_set = '0;
@@ -688,6 +755,9 @@
       if (check_give_up && check_tag == TW'(e)) begin
         done_set[check_row] = 1'b1;
       end
+      if (beat_reclaim && reclaim_tag == TW'(e)) begin
+        done_set[reclaim_row] = 1'b1;
+      end
     end
 
     assign releasable[e] = entry_valid[e] && entry_beats[e] &&
