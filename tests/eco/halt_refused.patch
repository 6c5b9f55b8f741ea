diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -394,7 +394,7 @@
 
   // The halt reads HALT_SAT as this cycle leaves it, so a write that sets RUN
   // and HALT_SAT while a flag is set never starts a cycle.
-  assign halt_sat_next = ctrl_accepted ? wdata_q[CTRL_HALT_SAT] : halt_sat_q;
+  assign halt_sat_next = ctrl_write ? wdata_q[CTRL_HALT_SAT] : halt_sat_q;
   assign halt          = halt_sat_next && (saturated_q != 6'd0);
 
   assign status_word = {12'd0,
