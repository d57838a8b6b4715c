--- a/tb/eqi_ref_model.sv
+++ b/tb/eqi_ref_model.sv
@@ -14,6 +14,9 @@
   localparam int unsigned DEPTH_MAX   = (1 << DEPTH_W) - 1;
   localparam int unsigned STAT_MAX    = 32'hFFFF_FFFF;
 
+  // Flush mark of a dequeue event (release 2.1)
+  localparam int          DEQ_FLUSH_MARK = 19;
+
   // ------------------------------------------------------------------ registers
   localparam int REG_THRESHOLD  = 'h000;
   localparam int REG_IDLE       = 'h001;
@@ -120,6 +123,7 @@
     int unsigned seen_untracked;
     int unsigned seen_drops;
     int unsigned seen_holds;
+    int unsigned seen_flushes;
 
     // ---------------------------------------------------------------- table
     bit          valid [SETS][WAYS];
@@ -206,13 +210,14 @@
       seen_untracked       = 0;
       seen_drops           = 0;
       seen_holds           = 0;
+      seen_flushes         = 0;
       reset();
     endfunction
 
     function string summary();
-      return $sformatf("migrations %0d, blocked %0d, holds %0d, owner evictions %0d, reclaims %0d, untracked %0d, dropped dequeues %0d",
+      return $sformatf("migrations %0d, blocked %0d, holds %0d, owner evictions %0d, reclaims %0d, untracked %0d, dropped dequeues %0d, flushes %0d",
                        seen_migrations, seen_blocked, seen_holds, seen_owner_evictions, seen_reclaims,
-                       seen_untracked, seen_drops);
+                       seen_untracked, seen_drops, seen_flushes);
     endfunction
 
     // ==========================================================================
@@ -510,11 +515,16 @@
     // Dequeue, applied three cycles after the pins
     // ==========================================================================
 
+    // A flush event acts on nothing, not even DEQ_DROPPED.
     function void dequeue(bit qv, bit [DEQ_W-1:0] qd);
       int q;
       if (!qv) begin
         return;
       end
+      if (qd[DEQ_FLUSH_MARK]) begin
+        seen_flushes++;
+        return;
+      end
       q = qd[4:0];
       if (q >= QUEUES || depth[q] == 0) begin
         if (deq_dropped != STAT_MAX) begin
