diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -380,6 +380,7 @@
   logic [31:0] reg_rdata;
   logic        halt_sat_next;
   logic        halt;
+  logic        halt_q;
 
   assign reg_write     = request_q && hit_regs && write_q;
   assign ctrl_write    = reg_write && (offset == REG_CTRL);
@@ -438,6 +439,7 @@
     if (!rst_n) begin
       run_q          <= 1'b0;
       halt_sat_q     <= 1'b0;
+      halt_q         <= 1'b0;
       tables_valid_q <= 1'b0;
       bist_start_q   <= 1'b0;
       order_error_q  <= 1'b0;
@@ -452,8 +454,9 @@
       state_we     <= reg_write && state_hit && stopped;
 
       halt_sat_q <= halt_sat_next;
+      halt_q     <= halt;
 
-      if (halt) begin
+      if (halt_q) begin
         run_q <= 1'b0;
       end else if (ctrl_accepted) begin
         run_q <= wdata_q[CTRL_RUN];
