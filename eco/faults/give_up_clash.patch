deliberate test bug (a design fault planted for the test): the age give-up no longer yields to an intake give-up in the same cycle, so two drops can be reported in one cycle and one discarded line's queue is not marked dropped
--- a/build/eco1/src/rtl/sch_fetch.sv
+++ b/build/eco1/src/rtl/sch_fetch.sv
@@ -540,7 +540,8 @@
   assign check_queue   = buffer_queue[select_id];
   assign check_expired = (buffer_age[select_id] == 4'(BUFFER_AGE_LIMIT)) && (buffers_free <= (BW+1)'(1));
   assign check_discard = select_valid && (dropped[check_queue] || entry_discard[check_tag]);
-  assign check_give_up = select_valid && !check_discard && check_expired && !beat_no_room && !beat_skip_drop;
+  assign check_give_up = select_valid && !check_discard && check_expired && !(beat_no_room && !reclaim_found) &&
+                         !beat_skip_drop;
   assign check_order   = !entry_older[check_tag] &&
                          (!check_row || entry_done[check_tag][0] || !entry_need[check_tag][0]);
   assign check_stage   = select_valid && !check_discard && !check_give_up && check_order &&
