diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
index d179871..c159197 100644
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -473,10 +473,8 @@ module bank_ctrl
 
   // Saturation flags, STATUS bits 15:10. A set wins over a clearing write in
   // the same cycle, as for ORDER_ERROR and SAMPLE_STALL.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      saturated_q <= 6'd0;
-    end else begin
+  always_ff @(posedge clk) begin
+    begin
       for (int i = 0; i < 6; i++) begin
         if (saturate[i]) begin
           saturated_q[i] <= 1'b1;
