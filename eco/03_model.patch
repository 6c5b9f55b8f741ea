diff --git a/model/solver_model.py b/model/solver_model.py
index daf7c34..15b4e8b 100644
--- a/model/solver_model.py
+++ b/model/solver_model.py
@@ -67,6 +67,11 @@ def sample_of(x):
 STATE_MAX = (1 << 31) - 1
 STATE_MIN = -(1 << 31)
 
+# Sub-intervals that still run after the one whose state write sets the first
+# flag while HALT_SAT is set, by the row group of that flag, at three lanes
+# and with the events queued ahead (specification, section 2.5)
+HALT_FOLLOWING = {"rows 0 to 2": 2, "rows 3 to 5": 3}
+
 
 def saturation_flags(states):
     """STATUS bits 15:10 (bit i here) that a state write of the lanes sets:
@@ -240,6 +245,11 @@ class Solver:
         # state writes set, in the order the sub-intervals ran.
         self.saturated = 0
         self.subinterval_flags = []
+        # CTRL.HALT_SAT (release 1.5). following counts the sub-intervals
+        # still in flight after a flag stopped the run, None while none did.
+        self.halt_sat = False
+        self.following = None
+        self.events_taken = 0
         self.exp_cache = {}
         self.coef_cache = {}
 
@@ -268,8 +278,21 @@ class Solver:
         self.saturated &= ~mask & 0x3F
 
     def reset_saturated(self):
-        """The solver reset, which every power-up applies, clears every flag."""
+        """The solver reset, which every power-up applies, clears every flag
+        and HALT_SAT."""
         self.saturated = 0
+        self.halt_sat = False
+        self.following = None
+
+    def set_halt_sat(self, value):
+        """CTRL.HALT_SAT as an accepted CTRL write leaves it."""
+        self.halt_sat = bool(value)
+
+    @property
+    def halted(self):
+        """RUN is held clear: HALT_SAT and a flag are set, and no sub-interval
+        taken before the halt is still to run."""
+        return self.halt_sat and self.saturated != 0 and not self.following
 
     def swap(self, immediate=False):
         """Requests a swap. immediate models a request while stopped and idle."""
@@ -398,6 +421,13 @@ class Solver:
 
     # event port
     def run_event(self, word):
+        """Sub-intervals that the event runs, or None once the halt holds RUN
+        clear, in which case the event is not taken and stays queued."""
+        if not (self.halt_sat and self.saturated):
+            self.following = None
+        if self.halted:
+            return None
+        self.events_taken += 1
         descriptor = self.sequencer.event(word)
         if descriptor is None:
             return []
@@ -412,13 +442,30 @@ class Solver:
             self.samples.append([sample_of(x) for x in self.states])
             self.step_states.append(list(self.states))
             self.step_count += 1
+        self.count_halt(self.subinterval_flags[-1])
         return [dict(descriptor, tag=tag, ex=ex, modes=modes, lanes=lanes,
                      states=list(self.states), saturated=self.subinterval_flags[-1])]
 
+    def count_halt(self, flags):
+        if self.following:
+            self.following -= 1
+        elif self.halt_sat and flags:
+            group = "rows 0 to 2" if flags & 0x07 else "rows 3 to 5"
+            self.following = HALT_FOLLOWING[group]
+
+        # A swap still pending when the run stops takes effect at once.
+        if self.halted and self.swap_pending:
+            self.swap(immediate=True)
+
     def run_events(self, words):
+        """Runs the events in order up to the first that the halt leaves
+        queued; events_taken counts those taken."""
         trace = []
         for word in words:
-            trace.extend(self.run_event(word))
+            entries = self.run_event(word)
+            if entries is None:
+                break
+            trace.extend(entries)
         return trace
 
 
@@ -478,12 +525,17 @@ def number(value, bits):
     return "%s (%d)" % (hex_of(value, bits), value)
 
 
-def print_trace(case_dir, count):
+def print_trace(case_dir, count, halt_sat=False):
     solver = load_case(case_dir)
+    solver.set_halt_sat(halt_sat)
     events = read_hex(os.path.join(case_dir, "events.hex"))
     printed = 0
     for index, word in enumerate(events):
-        for entry in solver.run_event(word):
+        entries = solver.run_event(word)
+        if entries is None:
+            print("halted: %d of %d events taken" % (index, len(events)))
+            return
+        for entry in entries:
             print("sub-interval %d  event %d  step %d" % (printed, index, solver.step_count
                                                           - (1 if entry["last"] else 0)))
             print("  mode %d  dt %s  tag %d  first %d  last %d  ex %d" % (
@@ -509,11 +561,13 @@ def print_trace(case_dir, count):
 
 
 def main(argv):
+    halt_sat = "--halt-sat" in argv
+    argv = [arg for arg in argv if arg != "--halt-sat"]
     if len(argv) >= 2 and argv[0] == "trace":
         count = int(argv[2]) if len(argv) > 2 else 6
-        print_trace(argv[1], count)
+        print_trace(argv[1], count, halt_sat)
         return 0
-    print("usage: solver_model.py trace CASE_DIR [N]")
+    print("usage: solver_model.py trace CASE_DIR [N] [--halt-sat]")
     return 2
 
 
