diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index eacfa42..cb4229e 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -35,6 +35,17 @@ specification for each sub-interval. Its step 0 is one whole sub-interval
 that leaves a state of each row of lanes at an end, which the testbench
 repeats to place host accesses around both state writes.
 
+The halt case (release 1.5) is built the same way for the halt on saturation
+of section 2.5 of the specification. It comes in three parts, which the
+testbench queues one at a time on an idle solver. The first sub-interval of
+part 1 sets SATURATED0 in the state write of rows 0 to 2 and that of part 2
+sets SATURATED4 in the state write of rows 3 to 5, each with enough queued
+behind it that the most sub-intervals follow and the last of them ends a
+step. Part 3 sets no flag. The states after every sub-interval are written
+too, since a halt can leave the solver after any of them, beside those at
+which the model's halt stops parts 1 and 2. The point also holds mode 4,
+which clamps every state and which the testbench uses to set all six flags.
+
 The generator is ``tests/cases/gen_cases.py``. It takes about 6 s and writes
 every file below, each starting with a comment line that names the generator. The model
 is ``model/solver_model.py`` and the circuit integration and image builder are
@@ -107,6 +118,10 @@ saturation  6      11             Six uncoupled real modes with sigma 0 (V =
                                   Vinv = I): clamps at both ends, several in
                                   one sub-interval, exact hits of both ends,
                                   saturated states held and walked off again
+halt        13     16             Uncoupled real modes as in the saturation
+                                  case. A clamp of state 0 and one of state 4,
+                                  each the first sub-interval of a part with
+                                  more queued, then steps that set no flag
 ==========  =====  =============  ============================================
 
 The converters are listed below with their states in the order of the state
@@ -165,27 +180,33 @@ rotation    64 A    2048 V  32 A    256 V   8 A     1024 V
 Each file starts with a comment line, then a count N in the width of its data
 lines, then N data lines. The widths and contents are given below.
 
-=================  =====  ====================================================
-File               Width  Data line
-=================  =====  ====================================================
-tables/axi.hex     12     {addr[15:0], data[31:0]} writes of both tables
-NAME/axi.hex       12     {addr[15:0], data[31:0]} writes of one operating
-                          point into the shadow windows
-NAME/init.hex      8      Initial state x_i, i = 0 to 5
-NAME/events.hex    8      Edge event
-NAME/samples.hex   24     Sample after each step, state 5 in bits 95:80,
-                          state 0 in bits 15:0
-NAME/states.hex    48     States after each step, state 5 in bits 191:160,
-                          state 0 in bits 31:0
-NAME/flags.hex     4      Saturation flags that each sub-interval's state
-                          writes set (release 1.3), bit i for SATURATED<i>:
-                          state i left at 0x7FFF_FFFF or 0x8000_0000
-=================  =====  ====================================================
+==================  =====  ====================================================
+File                Width  Data line
+==================  =====  ====================================================
+tables/axi.hex      12     {addr[15:0], data[31:0]} writes of both tables
+NAME/axi.hex        12     {addr[15:0], data[31:0]} writes of one operating
+                           point into the shadow windows
+NAME/init.hex       8      Initial state x_i, i = 0 to 5
+NAME/events.hex     8      Edge event
+NAME/samples.hex    24     Sample after each step, state 5 in bits 95:80,
+                           state 0 in bits 15:0
+NAME/states.hex     48     States after each step, state 5 in bits 191:160,
+                           state 0 in bits 31:0
+NAME/flags.hex      4      Saturation flags that each sub-interval's state
+                           writes set (release 1.3), bit i for SATURATED<i>:
+                           state i left at 0x7FFF_FFFF or 0x8000_0000
+NAME/substates.hex  48     States after each sub-interval (halt case)
+NAME/halts.hex      48     States at which the model's halt stops parts 1
+                           and 2 (halt case)
+NAME/parts.hex      8      Events in each part (halt case), in the order of
+                           events.hex
+==================  =====  ====================================================
 
 The operating point is meant to be loaded into the shadow windows and swapped
-in while the solver is stopped. It covers only the modes that the events use.
-The axi.hex of the table case writes the whole exponential table first, so it
-has to be loaded last or followed by tables/axi.hex.
+in while the solver is stopped. It covers only the modes that the events use,
+with mode 4 besides in the halt case. The axi.hex of the table case writes the
+whole exponential table first, so it has to be loaded last or followed by
+tables/axi.hex.
 
 The swap case holds axi.hex (point A, 400 V and 20 ohm), axi_b.hex (point B,
 380 V and 12 ohm), init.hex, events.hex and swap_base.hex, whose one data line
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index ea0e6d7..eea993a 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -15,7 +15,7 @@ sys.path.insert(0, os.path.join(ROOT, "model"))
 
 from reference import (STEP_TIME, ImageReference, OperatingPoint, Reference, quantize,  # noqa: E402
                        run_model)
-from solver_model import STEP_TICKS, Solver, split_events  # noqa: E402
+from solver_model import STEP_TICKS, Sequencer, Solver, split_events  # noqa: E402
 from tables import make_exp_table, make_sincos_table  # noqa: E402
 
 HEADER = "// generated by tests/cases/gen_cases.py"
@@ -655,9 +655,9 @@ SATURATION_X0 = (1 << 30, -(1 << 31) + (1 << 27), (1 << 31) - 1 - SATURATION_EXA
                  (1 << 31) - (1 << 27), -(1 << 31) + SATURATION_EXACT)
 
 
-def saturation_case_writes():
+def saturation_case_writes(modes=SATURATION_GAINS):
     writes = []
-    for mode, gains in enumerate(SATURATION_GAINS):
+    for mode, gains in enumerate(modes):
         for r in range(6):
             for entry in range(13):
                 word = 0x4000 << 16 if entry < 12 and entry % 6 == r else 0
@@ -733,6 +733,112 @@ def write_saturation_case(directory, writes, events, solver):
     write_results(directory, solver)
 
 
+# ---------------------------------------------------------------------------
+# Halt case
+# ---------------------------------------------------------------------------
+
+# Uncoupled real modes as in the saturation case (release 1.5). Mode 0
+# clamps state 0 up and mode 1 state 4, each in a whole step from anywhere,
+# mode 2 holds every state, mode 3 walks states 0 and 4 down by 2^24 a step,
+# and mode 4 clamps every state, which the testbench uses to set all six
+# flags.
+HALT_DRIFT = (1 << 14, 10)
+HALT_GAINS = (
+    ((1, SATURATION_BIG),) + ((0, None),) * 5,
+    ((0, None),) * 4 + ((1, SATURATION_BIG), (0, None)),
+    ((0, None),) * 6,
+    ((-1, HALT_DRIFT), (0, None), (0, None), (0, None), (-1, HALT_DRIFT), (0, None)),
+    tuple((1 - 2 * (r % 2), SATURATION_BIG) for r in range(6)),
+)
+HALT_X0 = (1 << 30, 0x11111111, -0x22222222, 0x33333333, 1 << 30, -0x55555555)
+
+# The testbench queues each part at once on an idle solver, so a part holds
+# at most seven events and the edge FIFO never fills.
+HALT_PARTS = (6, 6, 7)
+
+
+def halt_events():
+    """Part 1 starts with a whole step of mode 0, whose state write of rows
+    0 to 2 sets SATURATED0, and queues a step of two sub-intervals and a
+    step of one behind it. Part 2 starts with a whole step of mode 1, whose
+    state write of rows 3 to 5 sets SATURATED4, and queues a step of three
+    and a step of one. Part 3 is seven steps of mode 3. Every sub-interval
+    after a flag's own moves state 4, so that its state write shows."""
+    return [END, edge(0, 3), edge(32768, 3), END, END, edge(0, 1),
+            END, edge(0, 3), edge(16384, 2), edge(32768, 3), END, END] + [END] * 7
+
+
+def sequenced(events):
+    """Sub-intervals that the events end, and the time in the step after them."""
+    sequencer = Sequencer()
+    count = sum(sequencer.event(word) is not None for word in events)
+    return count, sequencer.time
+
+
+def run_halt_case(exp_table, sincos_table):
+    solver = Solver(exp_table, sincos_table)
+    writes = saturation_case_writes(HALT_GAINS)
+    for addr, data in writes:
+        solver.axi_write(addr, data)
+    solver.swap(immediate=True)
+    for i, value in enumerate(HALT_X0):
+        solver.set_state(i, value)
+    events = halt_events()
+    trace = solver.run_events(events)
+
+    # What the testbench's run test=halt relies on
+    flags = solver.subinterval_flags
+    ends = [sum(HALT_PARTS[:n + 1]) for n in range(len(HALT_PARTS))]
+    parts = [sequenced(events[:end]) for end in ends]
+    subs = [count for count, _ in parts]
+    checks = dict(parts=ends[-1] == len(events) and max(HALT_PARTS) <= 7,
+                  part_ends=all(time == 0 for _, time in parts),
+                  first_flag=flags[0] == 0x01 and subs[0] >= 4,
+                  second_flag=flags[subs[0]] == 0x10 and subs[1] - subs[0] >= 5,
+                  no_other_flag=all(f == 0 for n, f in enumerate(flags) if n not in (0, subs[0])))
+    missing = [name for name, held in checks.items() if not held]
+    if missing:
+        raise ValueError("halt: the case lacks %s" % ", ".join(missing))
+    return writes, events, solver, [entry["states"] for entry in trace]
+
+
+def halt_stops(exp_table, sincos_table, writes, events):
+    """States at which the model's halt stops parts 1 and 2, each started
+    with HALT_SAT set and no flag and finished with HALT_SAT clear, as the
+    testbench runs them."""
+    solver = Solver(exp_table, sincos_table)
+    for addr, data in writes:
+        solver.axi_write(addr, data)
+    solver.swap(immediate=True)
+    for i, value in enumerate(HALT_X0):
+        solver.set_state(i, value)
+    stops = []
+    start = 0
+    for size in HALT_PARTS[:2]:
+        solver.clear_saturated(0x3F)
+        solver.set_halt_sat(True)
+        solver.events_taken = 0
+        solver.run_events(events[start:start + size])
+        if solver.events_taken == size:
+            raise ValueError("halt: the model ran a whole part without a halt")
+        stops.append(list(solver.states))
+        solver.set_halt_sat(False)
+        solver.run_events(events[start + solver.events_taken:start + size])
+        start += size
+    return stops
+
+
+def write_halt_case(directory, writes, events, solver, states, stops):
+    os.makedirs(directory, exist_ok=True)
+    write_hex(os.path.join(directory, "axi.hex"), 12, axi_values(writes))
+    write_hex(os.path.join(directory, "init.hex"), 8, HALT_X0)
+    write_hex(os.path.join(directory, "events.hex"), 8, events)
+    write_hex(os.path.join(directory, "parts.hex"), 8, HALT_PARTS)
+    write_hex(os.path.join(directory, "substates.hex"), 48, [state_word(s) for s in states])
+    write_hex(os.path.join(directory, "halts.hex"), 48, [state_word(s) for s in stops])
+    write_results(directory, solver)
+
+
 # ---------------------------------------------------------------------------
 # Runs
 # ---------------------------------------------------------------------------
@@ -896,6 +1002,16 @@ def generate(out_dir, perturb_exp=None, only=None, verbose=True):
             print("%-10s %5d steps  model only, flags %s" % (
                 "saturation", len(solver.samples),
                 " ".join(format(f, "02x") for f in solver.subinterval_flags)))
+
+    # And the halt case
+    if not only or "halt" in only:
+        writes, events, solver, states = run_halt_case(exp_table, sincos_table)
+        stops = halt_stops(exp_table, sincos_table, writes, events)
+        write_halt_case(os.path.join(out_dir, "halt"), writes, events, solver, states, stops)
+        if verbose:
+            print("%-10s %5d steps  model only, flags %s" % (
+                "halt", len(solver.samples),
+                " ".join(format(f, "02x") for f in solver.subinterval_flags)))
     return errors
 
 
diff --git a/tests/cases/halt/axi.hex b/tests/cases/halt/axi.hex
new file mode 100644
index 0000000..14d9b5e
--- /dev/null
+++ b/tests/cases/halt/axi.hex
@@ -0,0 +1,512 @@
+// generated by tests/cases/gen_cases.py
+0000000001fe
+400040000000
+400400000000
+400800000000
+400c00000000
+401000000000
+401400000000
+401840000000
+401c00000000
+402000000000
+402400000000
+402800000000
+402c00000000
+40300000f2f2
+480000000000
+480440000000
+480800000000
+480c00000000
+481000000000
+481400000000
+481800000000
+481c40000000
+482000000000
+482400000000
+482800000000
+482c00000000
+48300000f2f2
+500000000000
+500400000000
+500840000000
+500c00000000
+501000000000
+501400000000
+501800000000
+501c00000000
+502040000000
+502400000000
+502800000000
+502c00000000
+50300000f2f2
+580000000000
+580400000000
+580800000000
+580c40000000
+581000000000
+581400000000
+581800000000
+581c00000000
+582000000000
+582440000000
+582800000000
+582c00000000
+58300000f2f2
+600000000000
+600400000000
+600800000000
+600c00000000
+601040000000
+601400000000
+601800000000
+601c00000000
+602000000000
+602400000000
+602840000000
+602c00000000
+60300000f2f2
+680000000000
+680400000000
+680800000000
+680c00000000
+681000000000
+681440000000
+681800000000
+681c00000000
+682000000000
+682400000000
+682800000000
+682c40000000
+68300000f2f2
+100040000000
+100400000000
+104001120000
+104400000000
+100800000000
+100c00000000
+104801000000
+104c00000000
+101000000000
+101400000000
+105001000000
+105400000000
+101800000000
+101c00000000
+105801000000
+105c00000000
+102000000000
+102400000000
+106001000000
+106400000000
+102800000000
+102c00000000
+106801000000
+106c00000000
+404040000000
+404400000000
+404800000000
+404c00000000
+405000000000
+405400000000
+405840000000
+405c00000000
+406000000000
+406400000000
+406800000000
+406c00000000
+40700000f2f2
+484000000000
+484440000000
+484800000000
+484c00000000
+485000000000
+485400000000
+485800000000
+485c40000000
+486000000000
+486400000000
+486800000000
+486c00000000
+48700000f2f2
+504000000000
+504400000000
+504840000000
+504c00000000
+505000000000
+505400000000
+505800000000
+505c00000000
+506040000000
+506400000000
+506800000000
+506c00000000
+50700000f2f2
+584000000000
+584400000000
+584800000000
+584c40000000
+585000000000
+585400000000
+585800000000
+585c00000000
+586000000000
+586440000000
+586800000000
+586c00000000
+58700000f2f2
+604000000000
+604400000000
+604800000000
+604c00000000
+605040000000
+605400000000
+605800000000
+605c00000000
+606000000000
+606400000000
+606840000000
+606c00000000
+60700000f2f2
+684000000000
+684400000000
+684800000000
+684c00000000
+685000000000
+685440000000
+685800000000
+685c00000000
+686000000000
+686400000000
+686800000000
+686c40000000
+68700000f2f2
+108000000000
+108400000000
+10c001000000
+10c400000000
+108800000000
+108c00000000
+10c801000000
+10cc00000000
+109000000000
+109400000000
+10d001000000
+10d400000000
+109800000000
+109c00000000
+10d801000000
+10dc00000000
+10a040000000
+10a400000000
+10e001120000
+10e400000000
+10a800000000
+10ac00000000
+10e801000000
+10ec00000000
+408040000000
+408400000000
+408800000000
+408c00000000
+409000000000
+409400000000
+409840000000
+409c00000000
+40a000000000
+40a400000000
+40a800000000
+40ac00000000
+40b00000f2f2
+488000000000
+488440000000
+488800000000
+488c00000000
+489000000000
+489400000000
+489800000000
+489c40000000
+48a000000000
+48a400000000
+48a800000000
+48ac00000000
+48b00000f2f2
+508000000000
+508400000000
+508840000000
+508c00000000
+509000000000
+509400000000
+509800000000
+509c00000000
+50a040000000
+50a400000000
+50a800000000
+50ac00000000
+50b00000f2f2
+588000000000
+588400000000
+588800000000
+588c40000000
+589000000000
+589400000000
+589800000000
+589c00000000
+58a000000000
+58a440000000
+58a800000000
+58ac00000000
+58b00000f2f2
+608000000000
+608400000000
+608800000000
+608c00000000
+609040000000
+609400000000
+609800000000
+609c00000000
+60a000000000
+60a400000000
+60a840000000
+60ac00000000
+60b00000f2f2
+688000000000
+688400000000
+688800000000
+688c00000000
+689000000000
+689440000000
+689800000000
+689c00000000
+68a000000000
+68a400000000
+68a800000000
+68ac40000000
+68b00000f2f2
+110000000000
+110400000000
+114001000000
+114400000000
+110800000000
+110c00000000
+114801000000
+114c00000000
+111000000000
+111400000000
+115001000000
+115400000000
+111800000000
+111c00000000
+115801000000
+115c00000000
+112000000000
+112400000000
+116001000000
+116400000000
+112800000000
+112c00000000
+116801000000
+116c00000000
+40c040000000
+40c400000000
+40c800000000
+40cc00000000
+40d000000000
+40d400000000
+40d840000000
+40dc00000000
+40e000000000
+40e400000000
+40e800000000
+40ec00000000
+40f00000f2f2
+48c000000000
+48c440000000
+48c800000000
+48cc00000000
+48d000000000
+48d400000000
+48d800000000
+48dc40000000
+48e000000000
+48e400000000
+48e800000000
+48ec00000000
+48f00000f2f2
+50c000000000
+50c400000000
+50c840000000
+50cc00000000
+50d000000000
+50d400000000
+50d800000000
+50dc00000000
+50e040000000
+50e400000000
+50e800000000
+50ec00000000
+50f00000f2f2
+58c000000000
+58c400000000
+58c800000000
+58cc40000000
+58d000000000
+58d400000000
+58d800000000
+58dc00000000
+58e000000000
+58e440000000
+58e800000000
+58ec00000000
+58f00000f2f2
+60c000000000
+60c400000000
+60c800000000
+60cc00000000
+60d040000000
+60d400000000
+60d800000000
+60dc00000000
+60e000000000
+60e400000000
+60e840000000
+60ec00000000
+60f00000f2f2
+68c000000000
+68c400000000
+68c800000000
+68cc00000000
+68d000000000
+68d440000000
+68d800000000
+68dc00000000
+68e000000000
+68e400000000
+68e800000000
+68ec40000000
+68f00000f2f2
+1180c0000000
+118400000000
+11c0010a0000
+11c400000000
+118800000000
+118c00000000
+11c801000000
+11cc00000000
+119000000000
+119400000000
+11d001000000
+11d400000000
+119800000000
+119c00000000
+11d801000000
+11dc00000000
+11a0c0000000
+11a400000000
+11e0010a0000
+11e400000000
+11a800000000
+11ac00000000
+11e801000000
+11ec00000000
+410040000000
+410400000000
+410800000000
+410c00000000
+411000000000
+411400000000
+411840000000
+411c00000000
+412000000000
+412400000000
+412800000000
+412c00000000
+41300000f2f2
+490000000000
+490440000000
+490800000000
+490c00000000
+491000000000
+491400000000
+491800000000
+491c40000000
+492000000000
+492400000000
+492800000000
+492c00000000
+49300000f2f2
+510000000000
+510400000000
+510840000000
+510c00000000
+511000000000
+511400000000
+511800000000
+511c00000000
+512040000000
+512400000000
+512800000000
+512c00000000
+51300000f2f2
+590000000000
+590400000000
+590800000000
+590c40000000
+591000000000
+591400000000
+591800000000
+591c00000000
+592000000000
+592440000000
+592800000000
+592c00000000
+59300000f2f2
+610000000000
+610400000000
+610800000000
+610c00000000
+611040000000
+611400000000
+611800000000
+611c00000000
+612000000000
+612400000000
+612840000000
+612c00000000
+61300000f2f2
+690000000000
+690400000000
+690800000000
+690c00000000
+691000000000
+691440000000
+691800000000
+691c00000000
+692000000000
+692400000000
+692800000000
+692c40000000
+69300000f2f2
+120040000000
+120400000000
+124001120000
+124400000000
+1208c0000000
+120c00000000
+124801120000
+124c00000000
+121040000000
+121400000000
+125001120000
+125400000000
+1218c0000000
+121c00000000
+125801120000
+125c00000000
+122040000000
+122400000000
+126001120000
+126400000000
+1228c0000000
+122c00000000
+126801120000
+126c00000000
diff --git a/tests/cases/halt/events.hex b/tests/cases/halt/events.hex
new file mode 100644
index 0000000..f3c3f60
--- /dev/null
+++ b/tests/cases/halt/events.hex
@@ -0,0 +1,21 @@
+// generated by tests/cases/gen_cases.py
+00000013
+80000000
+00030000
+00038000
+80000000
+80000000
+00010000
+80000000
+00030000
+00024000
+00038000
+80000000
+80000000
+80000000
+80000000
+80000000
+80000000
+80000000
+80000000
+80000000
diff --git a/tests/cases/halt/flags.hex b/tests/cases/halt/flags.hex
new file mode 100644
index 0000000..7a4bf13
--- /dev/null
+++ b/tests/cases/halt/flags.hex
@@ -0,0 +1,18 @@
+// generated by tests/cases/gen_cases.py
+0010
+0001
+0000
+0000
+0000
+0010
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
diff --git a/tests/cases/halt/halts.hex b/tests/cases/halt/halts.hex
new file mode 100644
index 0000000..42b4aa6
--- /dev/null
+++ b/tests/cases/halt/halts.hex
@@ -0,0 +1,4 @@
+// generated by tests/cases/gen_cases.py
+000000000000000000000000000000000000000000000002
+aaaaaaab3f00000033333333ddddddde111111117effffff
+aaaaaaab7f3fffff33333333ddddddde111111117d3fffff
diff --git a/tests/cases/halt/init.hex b/tests/cases/halt/init.hex
new file mode 100644
index 0000000..0922feb
--- /dev/null
+++ b/tests/cases/halt/init.hex
@@ -0,0 +1,8 @@
+// generated by tests/cases/gen_cases.py
+00000006
+40000000
+11111111
+ddddddde
+33333333
+40000000
+aaaaaaab
diff --git a/tests/cases/halt/parts.hex b/tests/cases/halt/parts.hex
new file mode 100644
index 0000000..1887f5d
--- /dev/null
+++ b/tests/cases/halt/parts.hex
@@ -0,0 +1,5 @@
+// generated by tests/cases/gen_cases.py
+00000003
+00000006
+00000006
+00000007
diff --git a/tests/cases/halt/samples.hex b/tests/cases/halt/samples.hex
new file mode 100644
index 0000000..f8f26cc
--- /dev/null
+++ b/tests/cases/halt/samples.hex
@@ -0,0 +1,15 @@
+// generated by tests/cases/gen_cases.py
+00000000000000000000000d
+aaab40003333ddde11117fff
+aaab3f003333ddde11117f00
+aaab3e003333ddde11117e00
+aaab7fff3333ddde11117e00
+aaab7f403333ddde11117d40
+aaab7e403333ddde11117c40
+aaab7d403333ddde11117b40
+aaab7c403333ddde11117a40
+aaab7b403333ddde11117940
+aaab7a403333ddde11117840
+aaab79403333ddde11117740
+aaab78403333ddde11117640
+aaab77403333ddde11117540
diff --git a/tests/cases/halt/states.hex b/tests/cases/halt/states.hex
new file mode 100644
index 0000000..da0a6ba
--- /dev/null
+++ b/tests/cases/halt/states.hex
@@ -0,0 +1,15 @@
+// generated by tests/cases/gen_cases.py
+00000000000000000000000000000000000000000000000d
+aaaaaaab4000000033333333ddddddde111111117fffffff
+aaaaaaab3f00000033333333ddddddde111111117effffff
+aaaaaaab3e00000033333333ddddddde111111117dffffff
+aaaaaaab7fffffff33333333ddddddde111111117dffffff
+aaaaaaab7f3fffff33333333ddddddde111111117d3fffff
+aaaaaaab7e3fffff33333333ddddddde111111117c3fffff
+aaaaaaab7d3fffff33333333ddddddde111111117b3fffff
+aaaaaaab7c3fffff33333333ddddddde111111117a3fffff
+aaaaaaab7b3fffff33333333ddddddde11111111793fffff
+aaaaaaab7a3fffff33333333ddddddde11111111783fffff
+aaaaaaab793fffff33333333ddddddde11111111773fffff
+aaaaaaab783fffff33333333ddddddde11111111763fffff
+aaaaaaab773fffff33333333ddddddde11111111753fffff
diff --git a/tests/cases/halt/substates.hex b/tests/cases/halt/substates.hex
new file mode 100644
index 0000000..fc17f96
--- /dev/null
+++ b/tests/cases/halt/substates.hex
@@ -0,0 +1,18 @@
+// generated by tests/cases/gen_cases.py
+000000000000000000000000000000000000000000000010
+aaaaaaab4000000033333333ddddddde111111117fffffff
+aaaaaaab3f80000033333333ddddddde111111117f7fffff
+aaaaaaab3f00000033333333ddddddde111111117effffff
+aaaaaaab3e00000033333333ddddddde111111117dffffff
+aaaaaaab7fffffff33333333ddddddde111111117dffffff
+aaaaaaab7fbfffff33333333ddddddde111111117dbfffff
+aaaaaaab7fbfffff33333333ddddddde111111117dbfffff
+aaaaaaab7f3fffff33333333ddddddde111111117d3fffff
+aaaaaaab7e3fffff33333333ddddddde111111117c3fffff
+aaaaaaab7d3fffff33333333ddddddde111111117b3fffff
+aaaaaaab7c3fffff33333333ddddddde111111117a3fffff
+aaaaaaab7b3fffff33333333ddddddde11111111793fffff
+aaaaaaab7a3fffff33333333ddddddde11111111783fffff
+aaaaaaab793fffff33333333ddddddde11111111773fffff
+aaaaaaab783fffff33333333ddddddde11111111763fffff
+aaaaaaab773fffff33333333ddddddde11111111753fffff
