.. ===========================================================================
.. saturation-eco.rst : saturation flags as an ECO on release 1.2
.. ===========================================================================

####################################
Saturation flags as a functional ECO
####################################

1. Change
=========

Release 1.3 adds STATUS bits 15:10, SATURATED0 to SATURATED5 (specification,
section 2.4). A lane write of a row raises a one-cycle flag of each of its
states (u_array.u_sat.lane_write_q), the next cycle compares the hub's state
register with 0x7FFF_FFFF and 0x8000_0000, and a match sets the state's
sticky bit in the bank (u_bank.saturated_q). A clearing write of STATUS
clears a bit unless it is set in the same cycle. The states, samples, ports,
clocks and the 65-cycle loop are those of release 1.2, and plumbago is not
changed.

rtl/ stays as release 1.2 froze it. The RTL change is eco/01_rtl.patch (a new
module rtl/sat_flags.sv beside the state hub in the lane array, six sticky
bits in bank_ctrl.sv, the wiring in solver.sv). The testbench, the model and
the cases change by eco/02_bench.patch, eco/03_model.patch and
eco/04_cases.patch. ``scripts/eco_tree.py`` applies them in that order to a
copy of the tree in build/eco/tree, and a patch that does not apply stops the
build.

2. Dry run
==========

The copy's RTL was synthesized with the same script and settings as release
1.2's (``make eco-synth``).

==============================  ===========  ===========
Synthesis                       Release 1.2  ECO
==============================  ===========  ===========
Cells (synthesis report)        42,801       42,884
Registers                       8,049        8,061
synth_cells (sign-off figure)   42,667       42,868
==============================  ===========  ===========

``make eco-dry-run`` then counts the cones and runs the sign-off's equivalence
of release 1.2's final solver netlist against the new reference. The check
failed, as it must, and ``scripts/eco_points.py`` found its open points to be
exactly the patch's registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 49 s
         fail registers: 6 of 8065 registers' next states differ from the synthesised netlist:
              u_bank.host_rdata[10], u_bank.host_rdata[11], u_bank.host_rdata[12], ... and 1 more
         note: 12 registers of the synthesised netlist have no partner: u_array.u_sat.lane_write_q[0], ...
   eco_points: PASS, the open points are the patch's 12 new and 6 changed registers

Every point of the unchanged units was decided, so the reference needed no
fix in synthesis (finding E5). The cone report
(build/eco/patch/cones.rpt, written by ``scripts/eco_patch.py``) gives the
gates that each register's fan-in cone copies, with gates shared by cones
counted once in the total.

=======================================  =====  =======
Register                                 Gates  Kind
=======================================  =====  =======
u_array.u_sat.lane_write_q[0] to [5]     2      new
u_bank.saturated_q[0]                    29     new
u_bank.saturated_q[1] to [5]             28     new
u_bank.host_rdata[10]                    49     changed
u_bank.host_rdata[11] to [15]            48     changed
All cones, shared gates once             292
=======================================  =====  =======

A whole cone of a read data bit is the full read multiplexer of that bit
(216 to 226 gates). The copy stops instead at a reference net whose function
an existing layout net has, which 345 layout nets supply: the two netlists
are simulated on 16,384 random values of every register, port and macro
output, and a CaDiCaL proof over the two cones confirms each candidate. 103
candidates of equal simulated values were refuted by the proof. A net that a
new register reaches is never matched. The cone of a flag starts at the hub's
state registers and the hub's write decode (finding E2).

3. ECO stages
=============

``flow/eco_solver.tcl`` reads release 1.2's routed solver with the
sign-off's parasitics of that layout (``make eco-parasitics``), removes the
fill, sources the patch, removes the gates that only the old read data cones
fed, places the new cells in free sites with every start cell locked,
repairs only the nets of new cells (on placement, on global routes and on the
extracted layout), routes incrementally on Metal2 to Metal5 and fills the
rows again. Each step saves its database (eco_1_edit to eco_4_global, then
6_route). Each new flop becomes a scan flop, joins the nearest free-clock
leaf net that held fewer than 8 sinks and is placed at its centre, takes its
reset from the nearest reset leaf with room, and enters the nearest chain
link of a chain shorter than the longest (finding E4).

========================================  ===========  ========================
New flop                                  Chain        Clock leaf (sinks after)
========================================  ===========  ========================
u_array.u_sat.lane_write_q[0]             26           clknet_leaf_75_clk (8)
u_array.u_sat.lane_write_q[1]             2            clknet_leaf_80_clk (7)
u_array.u_sat.lane_write_q[2]             23           clknet_leaf_80_clk (8)
u_array.u_sat.lane_write_q[3]             17           clknet_leaf_59_clk (8)
u_array.u_sat.lane_write_q[4]             25           clknet_leaf_84_clk (8)
u_array.u_sat.lane_write_q[5]             4            clknet_leaf_64_clk (6)
u_bank.saturated_q[0]                     18           clknet_leaf_91_clk (8)
u_bank.saturated_q[1]                     7            clknet_leaf_88_clk (8)
u_bank.saturated_q[2]                     8            clknet_leaf_83_clk (8)
u_bank.saturated_q[3]                     13           clknet_leaf_90_clk (8)
u_bank.saturated_q[4]                     10           clknet_leaf_98_clk (7)
u_bank.saturated_q[5]                     10           clknet_leaf_98_clk (8)
========================================  ===========  ========================

The stage's own timing readings of the last round follow (the flow's
extraction, slow corner setup and fast corner hold).

.. code-block:: text

   stage=start         setup_slow=0.666  hold_fast=0.074   (sign-off parasitics of release 1.2)
   stage=place         setup_slow=-2.477 hold_fast=0.100   (before repair)
   stage=global_repair setup_slow=0.677  hold_fast=0.099
   stage=route         setup_slow=0.202  hold_fast=0.059
   stage=route_repair  setup_slow=0.395  hold_fast=0.059
   start cells 53682, kept 53581, removed 101, added 396, router violations 0

The picture marks the 396 new cells (red) and the 12 new flops (blue) on the
routed solver. They sit between the state hub and the bank's read logic in
the middle region. ``make eco-picture`` draws it
(``scripts/eco_picture.py``).

.. image:: ../doc/images/solver_eco.png
   :width: 640

4. Rounds
=========

The following rounds decided something, in order, failed ones included. Each
has a row in runs/runs.csv under the record saturation-eco.

===  ====================================  ==================================================
Run  Build                                 Outcome
===  ====================================  ==================================================
1    Cone copy of whole cones              567 gates, over the 500-cell goal before any
                                           buffer, because each read data bit copies its
                                           read multiplexer. Not laid out
2    Nets matched on 4,096 random          The read data bits copied no gate: their new
     vectors                               input matched the old one, since the STATUS term
                                           is rare. Nets that a new register reaches are
                                           never matched since
3    16,384 vectors, first layout          213 gates. Antenna repair on global routes put
                                           124 jumpers on 119 start nets, so it was dropped
                                           (the router cures the nets it routes). Setup
                                           +0.115 ns: new gates were placed by cells of the
                                           layout that share a name with reference gates
4    Placement by connected cells          Setup -0.376 ns after routing, through a start
                                           net that gained a far load while held: start
                                           nets that gain a load may be buffered since
5    Repair on global routes and on the    Setup +0.333 ns, 318 cells added
     extracted layout
6    Sign-off of run 5 (solver)            Failed: parasitics (65 nets of the new flops
                                           unrouted, because names lost their bit brackets
                                           in the database), fanout (reset leaves at 9 and
                                           10 loads), equiv and rtl (read data bits 15:10),
                                           gatesim (state reads lost bits 10 to 14); frozen,
                                           slack, drc and lvs passed. The own proof against
                                           release 1.2 found the same read data fault
7    Matches proven by SAT, names          292 gates, 396 cells added, 101 removed; setup
     escaped, reset and scan enable        +0.395 ns at the flow's extraction. equiv,
     leaves within the fanout limit        parasitics and electrical pass (84 s); the proof
                                           against release 1.2 equal in 2 s
8    Sign-off of run 7, working build      Solver: every check passed but the record
                                           (section 5); mutant 15 (the STATUS decode of
                                           the flags' clear stuck at 1) survived.
                                           plumbago: the frozen check refused to run
                                           (section 5); gate-level runs of test=bist from
                                           random start seed 2 saw flags set by steps on
                                           coefficient banks that nothing had loaded, and
                                           the testbench patch clears them unchecked there
9    Continuous integration on a clean     The late-set variant passed the testbench: in a
     clone                                 clone, build/ lies inside the repository, where
                                           git apply skipped every path of the patches
                                           without a word, so the copy was release 1.2's.
                                           The copy is now kept out of the repository and
                                           each patch must also apply in reverse
10   Mutants of the solver's ECO           Mutant 15 survived because only two flags were
     configuration                         set when other registers were written; a whole
                                           run of the case now sets all six first, and a
                                           CTRL write with bits 15:10 set follows. 30 of
                                           30 and 20 of 20 caught
11   Clean checkout of commit 382c1ab      Section 5.2
12   Release runs on run 11's layouts      Section 5.2
13   plumbago's ECO configuration          Section 5.1
     without a [frozen] table; clean
     checkout of commit 6f7d3f9
14   Release runs on run 13's layouts      Section 5
===  ====================================  ==================================================

5. Sign-off
===========

The clean checkout of commit 6f7d3f9 (run 13) ran
``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in 47 minutes and ended
with SIGN-OFF RUN: ALL PASSED: SIGNOFF PASS on both ECO configurations, and
every own check on the ECO's layouts passed (flat timing, IR sum, scan shift
and chain balance, floorplan, four-state reset, isolation and BIST on the
final netlists, the views' checks, the budgets, the ECO proof and the
unchanged top level). Every figure in its log equals run 11's, the figures
that it recorded included, so runs/signoff.csv is unchanged.

.. code-block:: text

   SIGNOFF PASS solver-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   SIGNOFF PASS plumbago-eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING PASS
   sum VSS at 1.25 x power: 5.17 mV, 0.431%                   PASS
   BIST 17.25 mW against the workload's 39.20 mW              PASS
   pass  scan           28 chains of 296 to 306 flops (spread 3.3%), 306 of 306 flops here linked, scan_en through 58 repeaters with fanout 8 at most
   ECO PROOF solver against release 1.2, flags free, read bits 15:10 compared: EQUIVALENT in 2 s
   eco-top-unchanged: plumbago's final DEF and routed netlist equal release 1.2's
   SIGN-OFF RUN: ALL PASSED

``signoff lock`` on the same checkout gave LOCK PASS (0 of 90 locked files
missing or changed, no pending row off the locked list), and continuous
integration (``.ci/run``) passed on a clean clone of that commit in 10.5
minutes.

The release runs on those layouts (run 14, ``signoff run --release``, each
with its own --out) gave SIGNOFF PASS on both, each with 31 checks: the
record check against runs/signoff.csv and the lock check among them, and at
plumbago the levels check.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solver-eco: 31 passed; not applicable: rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plumbago-eco: 31 passed; not applicable: frozen, rebuilt, faults

Excerpt of the solver's ECO sign-off of run 13 (signoff/solver-eco.toml):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 200 s
         note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  rtl          7 of 7 items passed, 673 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  power        3 of 3 items passed, 456 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: cells_added=396 cells_removed=101 cells_resized=0 cells_moved=0 nets_rerouted=1243
            synth_cells=42868 power_mw=39.2 setup_slack_ns=0.3644 hold_slack_ns=0.073242

The [frozen] table of the solver keeps the pins, their order, the outline, the
clock tree (the 12 new flops excepted) and the wires and vias of TopVia1,
TopMetal1, TopVia2 and TopMetal2.

========================  ======  ======
[frozen] figure           Goal    Solver
========================  ======  ======
cells_moved               <= 0    0
cells_added               <= 500  396
cells_removed             .       101
cells_resized             .       0
nets_rerouted             .       1,243
========================  ======  ======

5.1 The top level's configuration
---------------------------------

Cause: plumbago's ECO configuration of runs 11 and 12 carried a [frozen]
table whose start was release 1.2's routed top level. The ECO does not edit
plumbago's layout (``make eco-top-unchanged``: its final DEF and routed
netlist equal release 1.2's byte for byte), so that table compared a layout
with itself, and the sign-off command refused it ("frozen.start is the final
layout itself"). A comparison that can find nothing has no verdict to give,
so the refusal was right, and the 'tool:' reason of the pending row was not.
A [frozen] table belongs to the level that an ECO edits, here the solver
alone; plumbago's ECO configuration is the integration level's sign-off with
the solver's new views and GDS.

Fix: ``scripts/eco_config.py`` writes signoff/plumbago-eco.toml without a
[frozen] table, with a comment that the ECO leaves plumbago's layout as
release 1.2's and that ``make eco-top-unchanged`` shows it. The row
plumbago-eco:frozen left signoff/pending, which is now empty. The solver's
ECO configuration, rtl/, eco/, the flow and the base configurations are
unchanged (the generator writes signoff/solver-eco.toml byte for byte as
before), and ``make eco-top-unchanged`` stays among the ECO's own checks.

plumbago's verdict before (run 11, then run 12 at --release) and after (run
13, then run 14 at --release):

.. code-block:: text

   run 11  SIGNOFF OPEN plumbago-eco (not signed off): 29 passed; open: frozen; not applicable: lock, rebuilt, faults, record
   run 12  ERROR frozen       0 of 1 items passed, 1 s
   run 12  SIGNOFF FAIL plumbago-eco (not signed off): 30 passed; failed: frozen; not applicable: lock, rebuilt, faults
   run 13  N/A   frozen       the configuration freezes nothing
   run 13  SIGNOFF PASS plumbago-eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   run 14  SIGNOFF PASS plumbago-eco: 31 passed; not applicable: frozen, rebuilt, faults

5.2 Runs 11 and 12
------------------

The clean checkout of commit 382c1ab (run 11) ended SIGN-OFF RUN: ALL PASSED
with SIGNOFF PASS on the solver's ECO configuration (29 checks) and SIGNOFF
OPEN on plumbago's (29 checks passed, the frozen check open on its pending
row), and recorded runs/signoff.csv. The release runs on its layouts (run 12)
gave SIGNOFF PASS on the solver (30 checks, the record check among them) and
FAIL on plumbago on the frozen check alone. The lock check did not apply in
either run, since that checkout had no locked files beside it to compare;
runs 13 and 14 ran it (2 of 2 items passed at each level).

6. Before and after
===================

The following table compares the sign-off of release 1.2 (clean checkout of
4512d4e, runs/signoff.csv of that release) with that of release 1.3 (run 11).
The flat timing of release 1.2 was run again on its layouts in this tree
(``make flat-timing``), and its other own figures come from the run record
clock-gating.

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.3
==========================================  ======================  ======================
Solver synthesized cells (synth_cells)      42,667                  42,868
Solver placed instances                     53,666                  53,961
Solver cell area                            965,395 um2             968,783 um2
Solver wire length                          4,285.5 mm              4,346.7 mm
Solver power, workload                      39.10 mW                39.20 mW
Solver setup, slow / hold, fast             +0.666 / +0.074 ns      +0.364 / +0.073 ns
plumbago cells, cell area                   2,060, 34,435 um2       2,060, 34,435 um2
plumbago power, workload                    41.27 mW                41.37 mW
plumbago setup, slow / hold, fast           +1.276 / +0.096 ns      +1.280 / +0.096 ns
Flat timing setup / hold                    +0.690 / +0.060 ns      +0.395 / +0.059 ns
Flat latest clk arrival at a register       2.118 ns                2.122 ns
clk to the solver pin / inside              0.352 / 1.767 ns        0.352 / 1.770 ns
IR at 1.25x, summed: VSS, VDD_SW, VDD       0.430, 0.210, 0.111%    0.431, 0.210, 0.111%
Scan chains                                 28, 294 to 306 flops    28, 296 to 306 flops
Memory BIST power                           17.17 mW                17.25 mW
==========================================  ======================  ======================

The solver's worst setup path now ends at a new flag register. It starts at
the bank's address register and passes the old STATUS offset decode, whose
net now also reaches the six flags' clear logic, spread over the clock leaves
that had room. It keeps 0.364 ns at sign-off. The power rises by the twelve
flops and the new logic, and by the patched testbench's own reads of STATUS
during the workload (shadow writes 4,439 against 4,503, 1.4% fewer).

7. Function
===========

The patched testbench checks STATUS bits 15:10 against the model in every run
of every case: reads during a run must lie between the flags of the
sub-intervals certainly done and those possibly done, and exact checks follow
every run, precede every clearing write and follow every power-up. The model
writes one flags file for each case. No case of release 1.2 saturates. The new
case (tests/cases/saturation, 6 steps, 11 sub-intervals) clamps at both ends,
sets all six flags in one sub-interval, hits both ends exactly and walks
states off an end again. The new run test=saturation writes the ends into the
STATE registers from the host (no flag), sweeps reads and clearing writes of
STATUS over the cycles around both rows' state writes (49 probes), runs the
case one sub-interval at a time with exact checks and rotating clears, shows
that swap, RUN and BIST leave the flags, cycles the rail (bits read 0), cuts
rst_n alone into a step 11 times with a STATUS read taken in the first cycle
after the reset ends, and powers up twelve times with the first accepted
STATUS read checked.

The locked testbench, unchanged, passes on a copy patched with the RTL change
alone at both levels (10 of 10 runs each, ``make eco-locked-bench``): it
reports no difference, since every STATUS comparison it makes masks bits
15:10. The five wrong variants in tests/eco fail test=saturation, and
``make eco-bench-test`` shows the late-set variant failing through the
sign-off command.

The following table gives coverage and mutants of the ECO's configurations
(run 11) against release 1.2's.

==================================  ==============  ==============  ==============  ==============
Figure                              Solver 1.2      Solver 1.3      plumbago 1.2    plumbago 1.3
==================================  ==============  ==============  ==============  ==============
Lines covered                       99.12%          99.14%          98.38%          98.41%
Branches covered                    97.74%          97.78%          96.61%          96.66%
Mutants caught, all / control       29/30, 20/20    30/30, 20/20    29/30, 20/20    29/30, 20/20
==================================  ==============  ==============  ==============  ==============

coverage/uncovered.txt of both levels lists the same lines and branches as
release 1.2's, so every new line and branch is covered. The solver's mutants are all caught. plumbago's
one survivor is number 25, release 1.2's plumbago 24 in the exponential unit
drawn again (tests/mutants/README.rst), so no survivor lies in the new logic.

``make eco-proof`` proves the ECO's final solver netlist equal to release
1.2's with the six flags' values cut free and driven alike into both
netlists: every output, register and macro pin matches, the read data bits
15:10 included, so only the flags' own values are left out. scan_en is held
low and the scan outputs are not compared, since the chains took new flops.
The same proof with the flags kept as they are reports a difference.

.. code-block:: text

   ECO PROOF solver against release 1.2, flags free, read bits 15:10 compared: EQUIVALENT in 2 s

8. Lint warnings of the lane
============================

Verilator's lint prints five MULTIDRIVEN warnings for rtl/lane.sv
(scale_exp, value_re_e, value_im_e, value_re_m and value_im_m). They are not
real: in each generate loop over the lane's two rows, one always_ff block a
row writes only element [q] of the variable on that row's own gated clock,
and nothing else writes it. The lint looks at whole variables. Synthesis lint
under its chip rules refuses a second driver of any bit and passes both
levels (``make lint``), and fails a copy of lane.sv with a real second driver
(``make lint-test``). The equivalence checker also proved lane.sv equal to a
copy with one variable a row, in 1.1 s. No defect is listed.

9. Not checked
==============

The flags' own values (their set and clear
logic) have no partner in release 1.2 and are left out of the proof against
it; the sign-off's equiv and rtl checks prove them against release 1.3's RTL.
Neither proof covers scan mode, which the scan shift simulation exercises.
STATUS reads while a case runs with queued events are bounded by the
sub-intervals certainly and possibly done, not checked after each single
state write; the saturation run checks after each state write. The six-lane
build was not run. The solver's model arc from clk to scan_out[2] is 0.93 ns
later at the slow corner (the chain's last flop drives a new gate) and was
not repaired, since the shift budgets pass. The DRC deck's density rules did
not run.
