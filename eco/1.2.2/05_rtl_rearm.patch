--- a/rtl/top/top_snap.sv
+++ b/rtl/top/top_snap.sv
@@ -73,13 +73,15 @@
   // Rollback sequence
   // --------------------------------------------------------------------------
 
-  // roll_phase is j in cycle t0+j (1 to 8), 0 when idle
+  // roll_phase is j in cycle t0+j (1 to 9), 0 when idle. The rollback ends
+  // in phase 9, so that the next event's first beat reaches each lane after
+  // the load of this restore has released its restore line.
   logic [3:0] roll_phase;
   logic       roll_last;
   logic       busy_next;
   logic       restore_zero;
 
-  assign roll_last = (roll_phase == 4'd8);
+  assign roll_last = (roll_phase == 4'd9);
   assign busy_next = event_now | (rollback_busy & ~roll_last);
 
   always_ff @(posedge clk) begin
