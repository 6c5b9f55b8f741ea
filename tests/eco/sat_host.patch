diff --git a/rtl/sat_flags.sv b/rtl/sat_flags.sv
index 7e55130..495bad9 100644
--- a/rtl/sat_flags.sv
+++ b/rtl/sat_flags.sv
@@ -38,8 +38,8 @@ module sat_flags
 
   always_comb begin
     for (int r = 0; r < NUM_STATES; r++) begin
-      lane_write[r] = write && (r / LANES == int'(write_row))
-                   && !(state_we && (int'(state_index) == r));
+      lane_write[r] = (write && (r / LANES == int'(write_row)))
+                   || (state_we && (int'(state_index) == r));
     end
   end
 
