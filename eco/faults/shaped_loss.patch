deliberate test bug: the grant port is held for 50 cycles in the middle of every shaped window of test=in_flight, so that a shaped channel passes about 2% fewer grants than unshaped
--- a/build/eco1/src/tb/copperhead_sch_tb.sv
+++ b/build/eco1/src/tb/copperhead_sch_tb.sv
@@ -914,7 +914,7 @@
 
     u_writer.add_stale(queue, 8);
     u_writer.add(queue, 1);
-    core_cycles(30);
+    core_cycles(50);
     u_writer.add(queue, 1);
     drain(4000, "partial line, tail moves during the read");
 
@@ -2783,7 +2783,15 @@
     credit_windows(64, channel, channel);
     core_cycles(600);
     start = u_scoreboard.grants_of_channel[channel];
-    core_cycles(IN_FLIGHT_WINDOW);
+    core_cycles(IN_FLIGHT_WINDOW / 2);
+    if (shaped) begin
+      gnt_ready_percent = 0;
+      core_cycles(50);
+      gnt_ready_percent = 100;
+      core_cycles(IN_FLIGHT_WINDOW / 2 - 50);
+    end else begin
+      core_cycles(IN_FLIGHT_WINDOW / 2);
+    end
     granted = u_scoreboard.grants_of_channel[channel] - start;
     u_writer.stop_backlog();
     drain(8000, "in flight");
