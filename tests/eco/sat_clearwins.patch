diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
index d179871..c2a508d 100644
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -478,10 +478,10 @@ module bank_ctrl
       saturated_q <= 6'd0;
     end else begin
       for (int i = 0; i < 6; i++) begin
-        if (saturate[i]) begin
-          saturated_q[i] <= 1'b1;
-        end else if (reg_write && (offset == REG_STATUS) && wdata_q[10 + i]) begin
+        if (reg_write && (offset == REG_STATUS) && wdata_q[10 + i]) begin
           saturated_q[i] <= 1'b0;
+        end else if (saturate[i]) begin
+          saturated_q[i] <= 1'b1;
         end
       end
     end
