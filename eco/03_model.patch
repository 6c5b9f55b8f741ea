diff --git a/model/solver_model.py b/model/solver_model.py
index ecd64c0..daf7c34 100644
--- a/model/solver_model.py
+++ b/model/solver_model.py
@@ -64,6 +64,17 @@ def sample_of(x):
     return sat16((x + (1 << 15)) >> 16)
 
 
+STATE_MAX = (1 << 31) - 1
+STATE_MIN = -(1 << 31)
+
+
+def saturation_flags(states):
+    """STATUS bits 15:10 (bit i here) that a state write of the lanes sets:
+    those states that the write leaves at an end of the range, whether sat32
+    clamped the sum or the exact sum is the end (specification, section 2.4)."""
+    return sum(1 << i for i, x in enumerate(states) if x in (STATE_MAX, STATE_MIN))
+
+
 # ---------------------------------------------------------------------------
 # Exponential unit
 # ---------------------------------------------------------------------------
@@ -223,6 +234,12 @@ class Solver:
         self.samples = []
         self.step_states = []
         self.saturations = 0
+        # STATUS.SATURATED0..5 as bits 0 to 5: sticky, set by the lanes' state
+        # writes alone, cleared by the host's write of 1 and by the solver
+        # reset. subinterval_flags holds the bits that each sub-interval's
+        # state writes set, in the order the sub-intervals ran.
+        self.saturated = 0
+        self.subinterval_flags = []
         self.exp_cache = {}
         self.coef_cache = {}
 
@@ -243,8 +260,17 @@ class Solver:
         self.exp_cache.clear()
 
     def set_state(self, i, value):
+        """Host write of STATEi: never sets a saturation flag."""
         self.states[i] = signed(value, 32)
 
+    def clear_saturated(self, mask):
+        """Host write of STATUS with bits 15:10 given as bits 5:0 of mask (W1C)."""
+        self.saturated &= ~mask & 0x3F
+
+    def reset_saturated(self):
+        """The solver reset, which every power-up applies, clears every flag."""
+        self.saturated = 0
+
     def swap(self, immediate=False):
         """Requests a swap. immediate models a request while stopped and idle."""
         if immediate:
@@ -365,6 +391,9 @@ class Solver:
             if new_states[-1] != acc:
                 self.saturations += 1
         self.states = new_states
+        flags = saturation_flags(new_states)
+        self.saturated |= flags
+        self.subinterval_flags.append(flags)
         return modes, lanes, ex
 
     # event port
@@ -384,7 +413,7 @@ class Solver:
             self.step_states.append(list(self.states))
             self.step_count += 1
         return [dict(descriptor, tag=tag, ex=ex, modes=modes, lanes=lanes,
-                     states=list(self.states))]
+                     states=list(self.states), saturated=self.subinterval_flags[-1])]
 
     def run_events(self, words):
         trace = []
@@ -473,6 +502,7 @@ def print_trace(case_dir, count):
                     number(lane["dzre_m"], 16), lane["dzre_e"],
                     number(lane["dzim_m"], 16), lane["dzim_e"]))
             print("  states " + "  ".join(number(x, 32) for x in entry["states"]))
+            print("  saturated %s" % format(entry["saturated"], "06b"))
             printed += 1
             if printed >= count:
                 return
