diff --git a/rtl/sat_flags.sv b/rtl/sat_flags.sv
index 7e55130..8e62650 100644
--- a/rtl/sat_flags.sv
+++ b/rtl/sat_flags.sv
@@ -35,6 +35,8 @@ module sat_flags
 
   logic [NUM_STATES-1:0] lane_write;
   logic [NUM_STATES-1:0] lane_write_q;
+  logic [NUM_STATES-1:0] lane_write_qq;
+  logic [NUM_STATES-1:0] at_end_q;
 
   always_comb begin
     for (int r = 0; r < NUM_STATES; r++) begin
@@ -46,15 +48,19 @@ module sat_flags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lane_write_q <= '0;
+      lane_write_qq <= '0;
+      at_end_q <= '0;
     end else begin
       lane_write_q <= lane_write;
+      lane_write_qq <= lane_write_q;
+      for (int r = 0; r < NUM_STATES; r++)
+        at_end_q[r] <= (state_all[32*r +: 32] == STATE_MAX) || (state_all[32*r +: 32] == STATE_MIN);
     end
   end
 
   always_comb begin
     for (int r = 0; r < NUM_STATES; r++) begin
-      saturate[r] = lane_write_q[r]
-                 && ((state_all[32*r +: 32] == STATE_MAX) || (state_all[32*r +: 32] == STATE_MIN));
+      saturate[r] = lane_write_qq[r] && at_end_q[r];
     end
   end
 
