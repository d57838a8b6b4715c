--- a/rtl/eqi_pkg.sv
+++ b/rtl/eqi_pkg.sv
@@ -33,6 +33,7 @@
   localparam int DEQ_W             = 20;
   localparam int DEQ_QUEUE_LSB     = 0;
   localparam int DEQ_LEN_LSB       = 5;
+  localparam int DEQ_FLUSH         = 19;
 
   // ---------------------------------------------------------------- table
   localparam int SETS              = 256;
--- a/rtl/eqi_port.sv
+++ b/rtl/eqi_port.sv
@@ -48,7 +48,7 @@
       deq_valid <= 1'b0;
     end else begin
       in_valid  <= desc_in_valid;
-      deq_valid <= deq_in_valid;
+      deq_valid <= deq_in_valid & ~deq_in_data[DEQ_FLUSH];
     end
   end
 
