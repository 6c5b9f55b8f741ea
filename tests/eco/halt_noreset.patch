diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -437,7 +437,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run_q          <= 1'b0;
-      halt_sat_q     <= 1'b0;
       tables_valid_q <= 1'b0;
       bist_start_q   <= 1'b0;
       order_error_q  <= 1'b0;
