diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -453,10 +453,10 @@
 
       halt_sat_q <= halt_sat_next;
 
-      if (halt) begin
-        run_q <= 1'b0;
-      end else if (ctrl_accepted) begin
+      if (ctrl_accepted) begin
         run_q <= wdata_q[CTRL_RUN];
+      end else if (halt) begin
+        run_q <= 1'b0;
       end
 
       // BIST overwrites the tables, so it wins over TABLES_LOADED.
