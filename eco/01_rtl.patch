diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/lane.sv",
     "rtl/lane_ctrl.sv",
     "rtl/state_hub.sv",
+    "rtl/sat_flags.sv",
     "rtl/lane_array.sv",
     "rtl/bank_ctrl.sv",
     "rtl/mem_bist.sv",
diff -ruN a/designs/solver.json b/designs/solver.json
--- a/designs/solver.json
+++ b/designs/solver.json
@@ -14,6 +14,7 @@
     "rtl/lane.sv",
     "rtl/lane_ctrl.sv",
     "rtl/state_hub.sv",
+    "rtl/sat_flags.sv",
     "rtl/lane_array.sv",
     "rtl/bank_ctrl.sv",
     "rtl/mem_bist.sv",
diff -ruN a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -55,6 +55,7 @@
   output logic [2:0]        state_index,
   output logic [31:0]       state_wdata,
   input  logic [191:0]      state_all,
+  input  logic [5:0]        saturate,
 
   // Memory BIST
   output logic              bist_start,
@@ -151,6 +152,7 @@
   logic        bist_start_q;
   logic        order_error_q;
   logic        sample_stall_q;
+  logic [5:0]  saturated_q;
   logic        active_q;
   swap_t       swap_q;
   logic [31:0] step_count_q;
@@ -388,7 +390,7 @@
 
   assign status_word = {12'd0,
                         fifo_level,
-                        6'd0,
+                        saturated_q,
                         sample_stall_q,
                         order_error_q,
                         (bist_fail != 16'd0),
@@ -468,6 +470,22 @@
       end
     end
   end
+
+  // Saturation flags, STATUS bits 15:10. A set wins over a clearing write in
+  // the same cycle, as for ORDER_ERROR and SAMPLE_STALL.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_q <= 6'd0;
+    end else begin
+      for (int i = 0; i < 6; i++) begin
+        if (saturate[i]) begin
+          saturated_q[i] <= 1'b1;
+        end else if (reg_write && (offset == REG_STATUS) && wdata_q[10 + i]) begin
+          saturated_q[i] <= 1'b0;
+        end
+      end
+    end
+  end
 
   assign run        = run_q;
   assign bist_start = bist_start_q;
diff -ruN a/rtl/lane_array.sv b/rtl/lane_array.sv
--- a/rtl/lane_array.sv
+++ b/rtl/lane_array.sv
@@ -47,6 +47,7 @@
   input  logic [2:0]               state_index,
   input  logic [31:0]              state_wdata,
   output logic [NUM_STATES*32-1:0] state_all,
+  output logic [NUM_STATES-1:0]    saturate,
 
   // Sample port
   output logic                     sample_valid,
@@ -524,4 +525,21 @@
     .sample_data    (sample_data)
   );
 
+  // ===========================================================================
+  // Saturation flags
+  // ===========================================================================
+
+  sat_flags #(
+    .LANES (LANES)
+  ) u_sat (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .state_we    (state_we),
+    .state_index (state_index),
+    .write       (hub_write),
+    .write_row   (hub_write_row),
+    .state_all   (state_all),
+    .saturate    (saturate)
+  );
+
 endmodule
diff -ruN a/rtl/sat_flags.sv b/rtl/sat_flags.sv
--- /dev/null
+++ b/rtl/sat_flags.sv
@@ -0,0 +1,61 @@
+// ===========================================================================
+// sat_flags.sv : saturation set pulses of the six states
+// ===========================================================================
+
+// A lane write of a row leaves each of its states in the hub's state
+// register one cycle later. That cycle compares the register with the two
+// ends of the 32-bit range, so a clamped write and an exact hit of an end
+// both give a one-cycle set pulse for STATUS.SATURATED0 to SATURATED5. A host
+// write of a state gives none.
+module sat_flags
+  import plumbago_pkg::*;
+#(
+  parameter int LANES = NUM_LANES
+) (
+  input  logic                     clk,
+  input  logic                     rst_n,
+
+  // Host state write, as the state hub takes it
+  input  logic                     state_we,
+  input  logic [2:0]               state_index,
+
+  // Lane write of a row of states, as the state hub takes it
+  input  logic                     write,
+  input  logic                     write_row,
+
+  // The hub's state registers
+  input  logic [NUM_STATES*32-1:0] state_all,
+
+  // Set pulse of each state's sticky flag
+  output logic [NUM_STATES-1:0]    saturate
+);
+
+  localparam logic [31:0] STATE_MAX = 32'h7FFF_FFFF;
+  localparam logic [31:0] STATE_MIN = 32'h8000_0000;
+
+  logic [NUM_STATES-1:0] lane_write;
+  logic [NUM_STATES-1:0] lane_write_q;
+
+  always_comb begin
+    for (int r = 0; r < NUM_STATES; r++) begin
+      lane_write[r] = write && (r / LANES == int'(write_row))
+                   && !(state_we && (int'(state_index) == r));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_write_q <= '0;
+    end else begin
+      lane_write_q <= lane_write;
+    end
+  end
+
+  always_comb begin
+    for (int r = 0; r < NUM_STATES; r++) begin
+      saturate[r] = lane_write_q[r]
+                 && ((state_all[32*r +: 32] == STATE_MAX) || (state_all[32*r +: 32] == STATE_MIN));
+    end
+  end
+
+endmodule
diff -ruN a/rtl/solver.sv b/rtl/solver.sv
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -162,6 +162,7 @@
   logic [2:0]       state_index;
   logic [31:0]      state_wdata;
   logic [191:0]     state_all;
+  logic [5:0]       saturate;
 
   lane_array u_array (
     .clk          (clk),
@@ -198,6 +199,7 @@
     .state_index  (state_index),
     .state_wdata  (state_wdata),
     .state_all    (state_all),
+    .saturate     (saturate),
     .sample_valid (sample_valid),
     .sample_ready (sample_ready),
     .sample_data  (sample_data)
@@ -288,6 +290,7 @@
     .state_index     (state_index),
     .state_wdata     (state_wdata),
     .state_all       (state_all),
+    .saturate        (saturate),
     .bist_start      (bist_start),
     .bist_busy       (bist_busy),
     .bist_done       (bist_done),
