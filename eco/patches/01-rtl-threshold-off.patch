diff --git a/rtl/eqi_migrate.sv b/rtl/eqi_migrate.sv
index 729e48c..9d2c01a 100644
--- a/rtl/eqi_migrate.sv
+++ b/rtl/eqi_migrate.sv
@@ -9,6 +9,7 @@ module eqi_migrate
   input  logic                                      core_clk,
   input  logic                                      core_rst_n,
   input  logic                                      scan_en,
+  input  logic                                      migrate_on,
 
   input  logic                                      rdq_valid,
   input  logic [SET_W-1:0]                          rdq_set,
@@ -93,7 +94,9 @@ module eqi_migrate
     end
   end
 
-  assign can_alloc = |pool & ~upd_migrate;
+  // A threshold of zero turns migration off. The term joins the pool's
+  // flags, which come from registers, so the UPD decision gains no gate.
+  assign can_alloc = |pool & ~upd_migrate & migrate_on;
   assign granted   = first_free & {DQ{dec_migrate}};
   assign taken     = reclaim_queue & {DQ{reclaim_take}};
 
diff --git a/rtl/eqi_port.sv b/rtl/eqi_port.sv
index 83ee032..6eda80d 100644
--- a/rtl/eqi_port.sv
+++ b/rtl/eqi_port.sv
@@ -142,6 +142,7 @@ module eqi_port
 
   // ---------------------------------------------------------------- units
   logic [COUNT_W-1:0]                       threshold;
+  logic                                     migrate_on;
   logic [IDLE_W-1:0]                        idle_cycles;
 
   logic                                     dec_migrate;
@@ -256,10 +257,13 @@ module eqi_port
     .send            (send)
   );
 
+  assign migrate_on = |threshold;
+
   eqi_migrate u_migrate (
     .core_clk        (core_clk),
     .core_rst_n      (core_rst_n),
     .scan_en         (scan_en),
+    .migrate_on      (migrate_on),
     .rdq_valid       (rdq_valid),
     .rdq_set         (rdq_data[SET_LSB +: SET_W]),
     .dec_migrate     (dec_migrate),
