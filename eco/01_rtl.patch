diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
index d179871..55aafc2 100644
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -111,6 +111,7 @@ module bank_ctrl
   localparam int CTRL_SWAP          = 1;
   localparam int CTRL_BIST_START    = 2;
   localparam int CTRL_TABLES_LOADED = 3;
+  localparam int CTRL_HALT_SAT      = 4;
 
   typedef enum logic [1:0] {
     SWAP_NONE,
@@ -148,6 +149,7 @@ module bank_ctrl
   // ---------------------------------------------------------------------------
 
   logic        run_q;
+  logic        halt_sat_q;
   logic        tables_valid_q;
   logic        bist_start_q;
   logic        order_error_q;
@@ -376,6 +378,8 @@ module bank_ctrl
   logic        reg_refused;
   logic [31:0] status_word;
   logic [31:0] reg_rdata;
+  logic        halt_sat_next;
+  logic        halt;
 
   assign reg_write     = request_q && hit_regs && write_q;
   assign ctrl_write    = reg_write && (offset == REG_CTRL);
@@ -388,6 +392,11 @@ module bank_ctrl
   assign state_refused = state_hit && !stopped;
   assign reg_refused   = write_q && (((offset == REG_CTRL) && ctrl_refused) || state_refused);
 
+  // The halt reads HALT_SAT as this cycle leaves it, so a write that sets RUN
+  // and HALT_SAT while a flag is set never starts a cycle.
+  assign halt_sat_next = ctrl_accepted ? wdata_q[CTRL_HALT_SAT] : halt_sat_q;
+  assign halt          = halt_sat_next && (saturated_q != 6'd0);
+
   assign status_word = {12'd0,
                         fifo_level,
                         saturated_q,
@@ -412,7 +421,7 @@ module bank_ctrl
       reg_rdata = state_words[state_select];
     end else begin
       case (offset)
-        REG_CTRL:        reg_rdata = {31'd0, run_q};
+        REG_CTRL:        reg_rdata = {27'd0, halt_sat_q, 3'd0, run_q};
         REG_STATUS:      reg_rdata = status_word;
         REG_BIST_RESULT: reg_rdata = {16'd0, bist_fail};
         REG_STEP_COUNT:  reg_rdata = step_count_q;
@@ -428,6 +437,7 @@ module bank_ctrl
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run_q          <= 1'b0;
+      halt_sat_q     <= 1'b0;
       tables_valid_q <= 1'b0;
       bist_start_q   <= 1'b0;
       order_error_q  <= 1'b0;
@@ -441,7 +451,11 @@ module bank_ctrl
       loop_clear   <= reg_write && (offset == REG_LOOP_MAX);
       state_we     <= reg_write && state_hit && stopped;
 
-      if (ctrl_accepted) begin
+      halt_sat_q <= halt_sat_next;
+
+      if (halt) begin
+        run_q <= 1'b0;
+      end else if (ctrl_accepted) begin
         run_q <= wdata_q[CTRL_RUN];
       end
 
