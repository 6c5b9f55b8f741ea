diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -421,7 +421,7 @@
       reg_rdata = state_words[state_select];
     end else begin
       case (offset)
-        REG_CTRL:        reg_rdata = {27'd0, halt_sat_q, 3'd0, run_q};
+        REG_CTRL:        reg_rdata = {31'd0, run_q};
         REG_STATUS:      reg_rdata = status_word;
         REG_BIST_RESULT: reg_rdata = {16'd0, bist_fail};
         REG_STEP_COUNT:  reg_rdata = step_count_q;
