diff --git a/rtl/sat_flags.sv b/rtl/sat_flags.sv
index 7e55130..6bacb4e 100644
--- a/rtl/sat_flags.sv
+++ b/rtl/sat_flags.sv
@@ -54,7 +54,7 @@ module sat_flags
   always_comb begin
     for (int r = 0; r < NUM_STATES; r++) begin
       saturate[r] = lane_write_q[r]
-                 && ((state_all[32*r +: 32] == STATE_MAX) || (state_all[32*r +: 32] == STATE_MIN));
+                 && (state_all[32*r +: 32] == STATE_MAX);
     end
   end
 
