.. ===========================================================================
.. clock-gating.rst : clock gates in place of the hold multiplexers
.. ===========================================================================

################################
Clock gating of enable registers
################################

1. Before
=========

The figures below come from the sign-off of release 1.1 (commit ff48b54),
built from a clean checkout. The power table of the workload run and the
routed netlist of each level were read by ``scripts/power_breakdown.py``, and
the solver's synthesized netlist by ``scripts/hold_mux_count.py``. The paths
below are those of the release build, and the same commands are meant to be
run on the layout with the new clock gates.

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/solver/power/instances.tsv build/solver/6_route.v
   python3 scripts/power_breakdown.py build/signoff/plumbago/power/instances.tsv build/plumbago/6_route.v \
       --block u_solver=build/signoff/solver/power/instances.tsv
   python3 scripts/hold_mux_count.py build/solver/synth/solver.v

The sign-off reports the power of the workload as follows.

.. code-block:: text

   solver    annotated  100 % (at least 95), of 222201 pins
   solver    total      57.41 mW on the run test=workload, mode func, corner typ_1p20V_25C
   plumbago  total      59.59 mW on the run test=workload, mode func, corner typ_1p20V_25C
   note      activity comes from a run without cell delays, so glitch power is left out
   note      each solver counts with the 57.41 mW of its own run

1.1 Power by unit and class
---------------------------

A register is a flip-flop or latch, and a macro is an SRAM. The clock
network holds every cell whose output carries a clock, traced in the routed
netlist from the clock ports through buffers, inverters, delay cells, logic
gates and the clock pin of each integrated clock gate, up to the clock pins
of registers and macros. Logic is the rest, ties and fillers included. A
clock cell belongs to a unit when every register and macro it clocks is in
that unit, and to the clock trunk otherwise.

Synthesis names registers and macros by their hierarchy but not logic cells,
so a logic cell is placed in the unit of the registers its fan-out reaches
when they are all in one unit. Failing that, the unit of every register in
its fan-in decides, and then the unit of the nearest registers in its
fan-out. What is left is shared (0.362 mW). It is mostly logic at equal
distance from a lane's registers and the state hub's (0.19 mW) and buffers of
inputs common to several SRAM wrappers (0.15 mW), beside the reset and scan
enable trees and the fillers, which draw almost nothing. In the lane array
u_loop is the lane controller and u_hub the state hub.

The following table gives the solver's power by unit and class.

===============  =============  ==================  ==========  ==========  ==========
Unit             Register (mW)  Clock network (mW)  Macro (mW)  Logic (mW)  Total (mW)
===============  =============  ==================  ==========  ==========  ==========
u_array.u_hub    1.425          0.507               0.000       0.252       2.184
u_array.u_lane0  2.624          1.208               0.000       1.391       5.223
u_array.u_lane1  2.621          1.325               0.000       1.276       5.222
u_array.u_lane2  2.658          1.155               0.000       1.298       5.110
u_array.u_loop   0.636          0.015               0.000       0.381       1.032
u_bank           1.208          0.250               0.000       0.154       1.613
u_bist           0.699          0.124               0.000       0.022       0.845
u_coef_a0        0.030          0.008               0.001       0.001       0.041
u_coef_a1        0.035          0.010               0.001       0.001       0.047
u_coef_a2        0.030          0.010               0.001       0.002       0.044
u_coef_a3        0.030          0.010               0.001       0.001       0.043
u_coef_a4        0.034          0.010               0.001       0.002       0.047
u_coef_a5        0.031          0.009               0.001       0.003       0.044
u_coef_b0        0.580          0.207               0.346       0.027       1.160
u_coef_b1        0.572          0.281               0.353       0.026       1.232
u_coef_b2        0.561          0.245               0.347       0.060       1.213
u_coef_b3        0.539          0.266               0.347       0.059       1.211
u_coef_b4        0.555          0.203               0.349       0.084       1.190
u_coef_b5        0.537          0.226               0.349       0.129       1.241
u_eigen_a        0.072          0.027               0.007       0.010       0.116
u_eigen_b        0.622          0.222               0.104       0.021       0.970
u_exp            10.945         4.546               0.000       5.586       21.076
u_exp_table      0.281          0.099               0.043       0.057       0.480
u_seq            1.025          0.466               0.000       0.011       1.502
u_sincos_table   0.455          0.178               0.065       0.032       0.730
clock trunk      0.000          3.434               0.000       0.000       3.434
shared           0.000          0.000               0.000       0.362       0.362
total            28.805         15.041              2.317       11.250      57.413
===============  =============  ==================  ==========  ==========  ==========

The class totals reconcile with the sign-off to within 1 nW, as the script
prints them.

.. code-block:: text

   class totals against the sign-off (build/signoff/solver/report.json)
     class                 here  sign-off  difference
     register            28.805    28.805   +0.000000
     clock network       15.041    15.041   +0.000000
     macro                2.317     2.317   +0.000000
     logic               11.250    11.250   +0.000000
     total               57.413    57.413   +0.000000

Both sum the same per-instance figures, and the traced clock network is the
same set of 1,433 cells that the timer put in its clock group (compared
against ``power/clocks.log``). It reaches 8,051 clock pins, the 8,035 flops
and 16 SRAMs of ``CLOCK clk 8.333000067750618e-9 8051`` in that log. The
exponential unit takes 36.7% of the solver and the three lanes 27.1%. The
coefficient banks u_coef_a0 to u_coef_a5 sit nearly idle in the workload,
while u_coef_b0 to u_coef_b5 take about 1.2 mW each.

At plumbago the solver is a macro with no power of its own in the table, so
it is counted with the solver's run, as the sign-off does. The following
table gives plumbago by unit and class, and its totals reconcile in the same
way (59.587 mW).

===============  =============  ==================  ==========  ==========  ==========
Unit             Register (mW)  Clock network (mW)  Macro (mW)  Logic (mW)  Total (mW)
===============  =============  ==================  ==========  ==========  ==========
top              0.004          0.010               0.000       0.000       0.014
u_axi            0.206          0.044               0.000       0.022       0.272
u_bridge         0.385          0.179               0.000       0.018       0.583
u_power          0.089          0.014               0.000       0.000       0.103
u_rail_sync      0.011          0.000               0.000       0.000       0.011
u_rst_axi        0.005          0.000               0.000       0.000       0.005
u_rst_core       0.011          0.000               0.000       0.000       0.011
u_rst_link_axi   0.005          0.000               0.000       0.000       0.005
u_rst_link_core  0.011          0.000               0.000       0.000       0.011
u_rst_solver     0.011          0.000               0.000       0.000       0.011
u_sample         0.418          0.238               0.000       0.002       0.658
u_solver         0.000          0.023               57.413      0.000       57.437
clock trunk      0.000          0.469               0.000       0.000       0.469
total            1.155          0.977               57.413      0.043       59.587
===============  =============  ==================  ==========  ==========  ==========

The top row is the scan lockup latch, whose name has no hierarchy, and the
clock buffer that drives only that latch.

1.2 Hold multiplexers by unit
-----------------------------

For each flop the logic at most two cells back from D is read as a Boolean
function of its inputs, Q being one of them (Q_N counts as the inverse of Q),
from the cell functions of the liberty. The flop has a hold multiplexer when
D depends on Q and never inverts it. D is then h Q + h' g with h and g free
of Q, so the flop keeps its value under h and otherwise loads g, which a
clock gate enabled by h' and D = g replaces exactly. A flop loads every cycle
when Q reaches D through no logic at all. Other feedback is Q within two
cells but not as a hold (counters through XOR), and deeper feedback is Q
further back than two cells. The last column counts the flops whose
synthesized name carries an enable type ($_DFFE_PP_, $_DFFE_PN0P_), as a
cross-check.

The following table gives the solver's flops by unit. No latch was found, and
no window had more than the 16 inputs the script evaluates.

===============  =====  ========  ===========  ==============  ===============  =========
Unit             Flops  Hold mux  Every cycle  Other feedback  Deeper feedback  DFFE name
===============  =====  ========  ===========  ==============  ===============  =========
u_array.u_hub    330    316       10           0               4                320
u_array.u_lane0  605    498       94           0               13               511
u_array.u_lane1  605    505       94           0               6                511
u_array.u_lane2  605    498       94           0               13               511
u_array.u_loop   107    34        60           6               7                39
u_bank           246    130       51           63              2                190
u_bist           136    37        96           3               0                24
u_coef_a0        154    0         154          0               0                0
u_coef_a1        154    0         154          0               0                0
u_coef_a2        154    0         154          0               0                0
u_coef_a3        154    0         154          0               0                0
u_coef_a4        154    0         154          0               0                0
u_coef_a5        154    0         154          0               0                0
u_coef_b0        154    0         154          0               0                0
u_coef_b1        154    0         154          0               0                0
u_coef_b2        154    0         154          0               0                0
u_coef_b3        154    0         154          0               0                0
u_coef_b4        154    0         154          0               0                0
u_coef_b5        154    0         154          0               0                0
u_eigen_a        346    0         346          0               0                0
u_eigen_b        346    0         346          0               0                0
u_exp            2,126  1,641     466          3               16               1,653
u_exp_table      154    0         154          0               0                0
u_seq            235    225       1            7               2                229
u_sincos_table   346    0         346          0               0                0
total            8,035  3,884     4,006        82              63               3,988
===============  =====  ========  ===========  ==============  ===============  =========

The exponential unit, the lanes, the lane controller, the state hub and the
sequencer hold 3,717 hold multiplexers (3,774 by name), against the estimate of
about 4,200 that set the cell goal. The SRAM wrappers hold exactly 3,040 flops, none
with a hold. The five units above hold 819 flops that load every cycle, and
966 lie outside the wrappers once the bank controller (51) and the BIST (96)
are added, against the estimate of about 780.

The script prints the path from D back to the cell that takes Q for every
hold it counts.

.. code-block:: text

   hold multiplexers by structure, from D back to the cell that takes Q
        2638  inv_1 < a22oi_1
         644  o21ai_1 < nand2_1
         218  o21ai_1 < a22oi_1
         106  a21o_1
          84  or2_1
          46  o21ai_1 < inv_1
          32  a21o_1 < nor2b_1
          20  a22oi_1 < inv_1

The other 96 holds are spread over 28 more shapes, with 4 sg13g2_mux2_1
among them. Four holds were traced by hand in the netlist, as the following
table gives, and each is an enable hold.

===========================  =================  ====================================================
Register                     Structure          Function found
===========================  =================  ====================================================
u_bank.address_q[4]          inv_1 < a22oi_1    host_valid ? host_addr[4] : Q (select through _043511_)
u_array.u_lane0.acc_re[0]    o21ai_1 < nand2_1  Q while u_array.u_loop.acc_re_load is low, else sum
u_array.u_lane0.acc_re[41]   a21o_1             Q while acc_re_load is low, else sum
u_exp.f_e_q[0][6]            or2_1              Q + enable, a hold that loads a constant 1
===========================  =================  ====================================================

Count and name disagree on 146 flops. Of those with an enable name, 69 have
Q in the window but not as a hold. 59 of them are the counters
u_bank.step_count_q and subinterval_count_q, whose enable is folded into the
increment that an XOR adds to Q, and 4 are the FIFO pointers of u_seq. Another 56 have Q
three or more cells back (u_exp.real_q, the lanes' norm_count and term_left,
u_array.u_loop.gap). The script counts none of these 125. The other 21 are
counted with no enable name, 16 being the u_bist.fail bits and 5 single
registers such as u_exp.tag_q and u_array.u_loop.tag_reg.

1.3 Scripts and what they leave out
-----------------------------------

``tests/unit/hold_mux/run.sh`` runs the count on a hand-written netlist of
nine flops with five holds (mux2, a22oi with inverter, o21ai with nand2, or2
and mux2 through Q_N) beside a toggle, an inverted feedback, a hold three
cells back and a plain pipeline flop. It passes at 5, fails with
``--expect 6``, and fails at 4 when the inverter after the a22oi is made a
buffer. ``power_breakdown.py`` exits with an error when a class differs from
the sign-off by more than 1 uW or when the netlist does not hold the
instances of the power table. It did so when given the synthesized netlist
in place of the routed one (clock network 0.071 mW against 15.041 mW).

On this machine the solver's breakdown took 4.4 s, plumbago's 1.0 s and the
hold count 2.5 s, each on one thread.

The count reads only a window of two cells, so enables that synthesis merged
into counters or pushed further from D are not counted, and it depends on
synthesis keeping the mux next to D. On the routed netlist the same count
gives 3,874, because hold buffers lengthen some paths. The attribution of
logic and of clock leaves to units is a rule on connectivity and names, not
the RTL hierarchy, so a logic cell between a lane and the state hub goes to
whichever the rule picks. The power comes from the
sign-off run without cell delays, so glitch power is in neither table. The
hold count was not run at plumbago.

2. RTL
======

2.1 Clock gates
---------------

Every enabled register group of at least 8 flops in the exponential unit,
the lanes, the lane controller, the state hub and the sequencer went behind a
clock gate of its own in place of its hold multiplexers (specification,
section 6.5, which tables every gate, its enable, its registers and when it
opens). The SRAM wrappers were left as they were. Each gate is the project's
clock_gate wrapper around the kit's sg13g2_slgcp_1, with test_mode as its test
enable.

=====================  =====  ====================================================
Unit                   Gates  Grouping
=====================  =====  ====================================================
Exponential unit       29     The descriptor on the handshake, four gates by the
                              step's place in its group of four (enables
                              registered from step_next), and each mode's gain,
                              gain exponent, DIM and DRE/F results on their step
Lanes                  16     By the lane controller's count: mode capture,
                       each   exponents, coefficient hold, term, both
                              accumulators, and per row the scaling exponent and
                              the value exponents and mantissas (enables
                              registered in the lane controller from count_next)
Lane controller        1      LOOP_MAX
State hub              9      Each state row on a host write of that row or a
                              lane write of its slot, each sample slot, and the
                              broadcast register
Sequencer              9      The descriptor on issue (taken a cycle early from
                              the edge FIFO's next head), and each FIFO entry on
                              its write
=====================  =====  ====================================================

With the three lane gates and the sixteen wrapper gates of release 1.1 the
solver holds 115 gates, and plumbago's solver clock gate makes 116. The
synthesized solver holds 8,049 flops, 14 more than release 1.1 for the enables
taken a cycle early. No operand isolation was added: the goals were met by
the gates alone, and the power table was not searched for logic that
switches while its result is unused.

2.2 Two corrections found in sign-off
-------------------------------------

The first sign-off of the gated RTL, on the working build of commit 7ac6cd7,
passed every check of the solver but the record (run 1 of section 7). At
plumbago seven of the gate-level runs of the synthesized netlist failed from
random starts (seeds 1 and 2), where the solver is simulated from its RTL.
The failing runs differed from the first step (wrong samples, wrong final
states, two sub-intervals missing). plumbago drives the solver's reset from a
synchronizer whose output can start low, so the solver's rst_n never falls
in such a run, and an RTL register acts on its reset only at an edge of its
clock. A register with a reset behind a gate that is closed in reset, such as
a state row or the sequencer's first flag, never sees one and keeps its
random start value. Commit cd5ed50 opens the gates of reset registers while
rst_n is low. A copy of the sign-off's own build of that gate-level run
(plumbago's synthesized netlist with the solver's RTL, Verilator, random
starts) failed on the RTL of 7ac6cd7 from seeds 1 and 2 and passed from seed
3, as the sign-off did, and passed in every run from seeds 1 to 3 with the
RTL of cd5ed50.

The unit proofs of section 3.3 then found the exponential unit different
from release 1.1's: its descriptor and gain exponent gates held reset and
unreset registers together, so opening them in reset loaded the unreset
gain exponents from the table during reset, which ex_g_e shows at once.
Commit f6ac771 moves the unit's 13 reset flops (tag_q, mode_q, last_q and
the six real_q) back to the free clock with their enables, and those two
gates open only on their enables. A gate now holds either registers that
all have a reset or registers that have none.

2.3 Hold multiplexers after
---------------------------

``scripts/hold_mux_count.py`` on the synthesized solver of the release run
(section 5) counts the following, against section 1.2.

===============  =====  =====================  ====================
Unit             Flops  Hold mux, release 1.1  Hold mux, release 1.2
                 (1.2)
===============  =====  =====================  ====================
u_array.u_hub    330    316                    2
u_array.u_lane0  605    498                    3
u_array.u_lane1  605    505                    4
u_array.u_lane2  605    498                    6
u_array.u_loop   116    34                     16
u_exp            2,130  1,641                  11
u_seq            236    225                    9
five units       4,627  3,717                  51
===============  =====  =====================  ====================

Release 1.1's lane controller and exponential unit held 107 and 2,126 flops.
The holds left are the groups of fewer than 8 flops that the specification
names and the exponential unit's reset registers.

3. Function
===========

3.1 Testbench
-------------

The locked testbench passed unchanged at both levels, on the RTL and, in the
sign-off's gate-level runs, on the synthesized and final netlists from three
random starts and from all ones (20 of 20 runs at each level). The
throughput figure stays at 65 cycles.

3.2 Coverage and mutants
------------------------

==========================  ===================  ===================
Figure                      Release 1.1          Release 1.2
==========================  ===================  ===================
Solver lines, branches      99.10%, 97.97%       99.12%, 97.74%
plumbago lines, branches    98.36%, 96.89%       98.38%, 96.61%
Solver mutants caught       29 of 30, 20 of 20   29 of 30, 20 of 20
plumbago mutants caught     29 of 30, 19 of 20   29 of 30, 20 of 20
==========================  ===================  ===================

Release 1.1's coverage was taken again with this sign-off command on a
checkout of ff48b54 (``signoff run signoff/NAME.toml --only coverage`` at
each level), which gave the same unreached branches as release 1.2: nine in
the solver (three defaults of full case statements, the lanes' saturation of
an overflowing term and the lane controller's gap counter at its limit) and
17 at plumbago. The branch figures fell below release 1.1's, by 0.23 points
in the solver and 0.28 at plumbago, because the solver now has 399 branches
against 444 (plumbago 502 against 547): the hold branches that the gates
removed had all been covered, while the same branches stay unreached.
It stays open as a miss of the target "at or above release 1.1's".

Each level keeps one survivor. Solver 7 inverts the clock of the state hub's
row 0 gate, and plumbago 24 is release 1.1's plumbago 23 drawn again. Neither
has a test or a proof (tests/mutants/README.rst, sections 2 and 3).
``make mutant-proofs`` gave plumbago 24 no answer in 1,678 s.

3.3 Equivalence with release 1.1
--------------------------------

``make release-proof`` compares the changed units with release 1.1's at
their ports, from one cycle of reset, with test_mode low, registers free and
every output compared in every cycle. A clock edge at which rst_n ends is not
counted (``--race hold`` of tools/release_proof.sh), because the gates of
reset registers open in reset. The layout keeps the two apart: flat timing
at the fast corner shows the release of rst_n timed as a removal check at a gated state row (+1.886
ns) and as a clock gating check at the enables of the row gate (+1.318 ns)
and of the sequencer's descriptor gate (+1.138 ns).

=================  ===========  ==================================  =========
Scope              Changed      Verdict                             Run time
=================  ===========  ==================================  =========
exp_unit           yes          equivalent                          18 s
sequencer          yes          equivalent (edge FIFO inside)       37 s
state_hub          yes          equivalent                          1 s
lane_array         yes          no answer                           1,841 s
solver             2 lines      no answer (whole solver, release    1,444 s
                                RTL before cd5ed50)
=================  ===========  ==================================  =========

The lane array joins the lane controller, the three lanes and the state hub,
and the lanes' enables moved from the lanes into the controller, so no
smaller scope has the same ports on both sides. The run in the table left
unreset registers free to start as chosen after reset, with a budget of
2,400 s. An earlier run on the RTL before cd5ed50 gave no answer in 1,599 s,
and a later one with a budget of 5,400 s on six threads was stopped after
3,840 s without an answer, to free the machine for the release runs. Where no answer came, the locked testbench
stands. solver.sv changed only in passing test_mode to the units, and every
other module is unchanged. ``make release-proof-test`` proves a copy whose
state hub gates a slot's two rows together on a host write (review finding
P2) and gets a difference in 1 s.

4. Layout
=========

Both levels were rebuilt from synthesis with the outline, the macro places
and the flow settings of release 1.1; only the netlist changed. The figures
below are from the clean checkout of commit 4512d4e (section 5), read from
the flow's stage summaries in build/solver/reports and from the sign-off
reports.

=====================  =====================================================
Stage, solver          Result
=====================  =====================================================
Synthesis              42,667 cells, 8,049 registers, 115 sg13g2_slgcp_1
Placement              WNS +0.667 ns (slow), release 1.1 +0.494 ns
Clock tree             setup +0.827 ns (slow), hold +0.100 ns (fast);
                       registers 1.633 to 1.986 ns (mean 1.800) at the slow
                       corner, 0.769 to 0.981 ns at the fast corner
Global route           setup +0.283 ns, hold +0.002 ns, overflow 1
Detailed route         setup +0.690 ns, hold +0.060 ns, overflow 3, 0
                       router violations
=====================  =====================================================

``scripts/clock_gate_tree.py`` read the routed solver netlist and DEF of this
run. The tree builder put each gate a median of 9 um from the centroid of its
registers, whose mean distance from that centroid is 66 um (median over the
gates). Only three gates lie farther from the centroid than their registers do
on average: two lane gates of release 1.1 (217 and 287 um, for 116 registers
spread over 176 and 207 um) and mode 5's gain exponent gate (190 um, for 8
registers spread over 144 um). The tree does not reach the gates in its upper
levels: between the clk port and a gate's clock pin lie 5 to 10 cells (mean
8.3), against 11 to 14 to any register, so a gate sits at 42% to 82% of its
registers' clock depth (median 75%) with 1 to 6 buffer levels below it. The
registers' arrival spreads over 0.353 ns at the slow corner, and the
insertion and hold budgets are met (below). The SRAMs are still clocked ahead of their wrappers' registers by
0.596 to 0.739 ns at the slow corner and 0.258 to 0.323 ns at the fast one
(build/solver/reports/cts_macro_clock.rpt), as planned.

The routed solver of this run (``make doc-images``, doc/images/solver_routed.png):

.. image:: ../doc/images/solver_routed.png
   :width: 480

``make flat-timing`` timed both routed levels as one. Every mode passes at
both corners, and the clock gating checks at the enable pins of all 116
gates (115 in the solver and plumbago's solver clock gate) are timed for
setup and hold from clk in the func mode, with no exception on the paths
from registers. The release of rst_n reaches the enables of the gates of
reset registers through rst_n's own maximum delay, as every rst_n path does,
and is also timed there as a gating check (section 3.3).

.. code-block:: text

   func     slow  setup  +0.690  hold  +0.179  clk 1.331/2.027/2.118  pin 0.352 inside 1.767  gates 116 setup +1.310 hold +0.892  PASS
   func     fast  setup  +3.134  hold  +0.060  clk 0.566/0.841/0.881  pin 0.147 inside 0.734  gates 116 setup +5.536 hold +0.289  PASS
   FLAT TIMING PASS

The latest clock arrival at any sink is 2.224 ns from clk and 2.217 ns from
axi_clk at the slow corner, against 3.0 ns; the solver pin is reached in
0.352 ns against 0.8 ns, and the deepest solver sink 1.767 ns beyond it
against 2.2 ns. Hold is met on every path between gated and free registers,
since the worst hold of the flat timing, +0.060 ns, covers every path. With
BAD=1 the same target, given a solver with four times its capacitance and
one gate's enable made a false path, failed with "2 clock gating checks
untimed" beside the timing misses.

``make chain-check`` and ``make scan-sim`` passed: 28 chains of 294 to 306
flops (spread 3.9%), the solver's 27 of 294 to 299 within its own domain and
the top's one of 306 on the always-on rail, and the shift simulation brought
every bit of every chain out unchanged at both levels.

5. Sign-off
===========

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran on a clean checkout
of commit 4512d4e and ended with "SIGN-OFF RUN: ALL PASSED" in about 48
minutes. It rebuilt both levels to GDS, ran the sign-off command on each, the
BIST power run and every own check, and wrote the figures to runs/signoff.csv.

.. code-block:: text

   solver
   PASS  bench        13 of 13 items passed
   PASS  slack        36 of 36 items passed, 109 s
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 209 s
         note: survivor 7 (all): rtl/clock_gate.sv:12: u_array.u_hub.g_upper_sample.u_cg_sample1.clk inverted at pin CLK of u_array.u_hub.u_cg_row0.u_icg
   PASS  gatesim      20 of 20 items passed, 661 s
   PASS  drc          3 of 3 items passed, 1893 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=42667 cell_area_um2=9.654e+05 power_mw=39.102 setup_slack_ns=0.66637 hold_slack_ns=0.073782
   SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   plumbago
   PASS  slack        66 of 66 items passed, 43 s
   PASS  gatesim      20 of 20 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=1227 cell_area_um2=34435 power_mw=41.27 setup_slack_ns=1.2761 hold_slack_ns=0.095574
   SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record

   BIST 17.17 mW against the workload's 39.10 mW              PASS
   sum VDD_SW at 1.25 x power: 2.52 mV, 0.210%                PASS
   sum VSS at 1.25 x power: 5.16 mV, 0.430%                   PASS
   sum VDD at 1.25 x power: 1.33 mV, 0.111%                   PASS
   SIGN-OFF RUN: ALL PASSED

The goals check of the solver judges the two goals of signoff/solver.toml:
workload power 39.10 mW against at most 46.0 mW, and 42,667 synthesized cells
against at most 47,500. The record check was not applicable in this recording
run.

The release bars were then applied to the same layouts in that checkout:
``signoff run --release signoff/solver.toml`` and then
``signoff run --release signoff/plumbago.toml``, each with its own output
folder under build/signoff-release. Both passed, and the record check found
each level's figures equal to those that the recording run had written.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 290 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solver: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 488 s
   PASS  drc          3 of 3 items passed, 527 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

The commits after 4512d4e change documents, run records, the mutant proof
files, the Makefile's mutant proof targets, the tools' notes and the
equivalence check of continuous integration (section 7, run 10); none of
them is read or run by ``make signoff``.

6. Before and after
===================

Release 1.1's figures come from its clean-checkout sign-off (run record
release-1.1, whose figures equal those of run record three-lanes, section 8)
and section 1; placed WNS from run record three-lanes. Release 1.2's come
from sections 4 and 5. Power is the sign-off's workload power at the typical
corner, and an instance count is the routed level's cells.

====================================  ======================  ======================
Figure                                Release 1.1             Release 1.2
====================================  ======================  ======================
Power, workload, solver               57.41 mW                39.10 mW
Power, workload, plumbago             59.59 mW                41.27 mW
Solver power: register, clock,        28.81, 15.04, 11.25,    18.07, 8.38, 10.35,
logic, macro                          2.32 mW                 2.31 mW
Exponential unit, lanes (three)       21.08, 15.56 mW         12.50, 9.98 mW
Synthesized cells, solver             50,398                  42,667
Synthesized cells, plumbago           1,227                   1,227
Instances, routed, solver             62,069                  53,666
Instances, routed, plumbago           2,086                   2,060
Cell area, solver                     1,028,003 um2           965,395 um2
Cell area, plumbago                   34,553 um2              34,435 um2
Hold multiplexers, five units         3,717                   51
Placed WNS, solver (slow)             +0.494 ns               +0.667 ns
Sign-off WNS, solver / plumbago       +0.595 / +1.137 ns      +0.666 / +1.276 ns
Sign-off hold, solver / plumbago      +0.043 / +0.098 ns      +0.074 / +0.096 ns
Flat timing, setup / hold             +0.606 / +0.041 ns      +0.690 / +0.060 ns
Insertion, flat, clk / axi_clk        2.158 / 2.100 ns        2.224 / 2.217 ns
(latest, slow)
clk to the solver pin, inside (slow)  0.366, 1.792 ns         0.352, 1.767 ns
IR at 1.25x, summed: VDD_SW, VSS,     0.301%, 0.595%,         0.210%, 0.430%,
VDD                                   0.110%                  0.111%
BIST power against the workload       33.71 against 57.41 mW  17.17 against 39.10 mW
Scan chains                           28, 290 to 306 flops,   28, 294 to 306 flops,
                                      5.2%                    3.9%
Flat utilization                      51.6%                   50.2%
====================================  ======================  ======================

The solver's power fell by 18.31 mW (32%): 10.74 mW in registers, 6.66 mW in
the clock network and 0.90 mW in logic. Most of it is the exponential unit
(8.58 mW) and the lanes (5.58 mW), and the clock trunk fell from 3.43 to
2.17 mW. BIST power halved, because the exponential unit and the lanes idle
behind closed gates while the BIST runs. Insertion delay grew by up to
0.117 ns, the level of the new gates, and stays within every budget.

7. Runs
=======

The following runs decided something, in order. Each has a row in
runs/runs.csv under the record clock-gating.

===  ==================================  ==================================================
Run  Build                               Outcome
===  ==================================  ==================================================
1    Working build of commit 7ac6cd7,    Solver: every check passed but the record, which
     both levels to GDS and the sign-    compares with release 1.1 (39.10 mW, 42,785
     off command on each                 cells). plumbago: gate-level runs of the
                                         synthesized netlist failed from seeds 1 and 2
                                         in seven tests (section 2.2)
2    Copy of run 1's gate-level build    RTL of 7ac6cd7: fails from seeds 1 and 2 as in
     of plumbago, RTL solver             run 1. cd5ed50: 21 runs of seven tests pass;
                                         f6ac771: 30 runs of all ten tests pass
3    Release proofs                      Whole solver of 7ac6cd7: no answer in 1,444 s.
                                         Units of cd5ed50: the exponential unit, the
                                         sequencer and the state hub different, the
                                         exponential unit in the reset cycle and the
                                         others at the edge where the reset ends; with
                                         that edge uncounted the sequencer and hub equal
                                         and the exponential unit still different
                                         (section 2.2)
4    Clean checkout of commit d60c008    Stopped in the solver's DRC once run 3 called
                                         for f6ac771; every solver check before it passed
5    Release proofs of f6ac771           Exponential unit, sequencer and state hub
                                         equal; lane array no answer (section 3.3)
6    Release 1.1 coverage, checkout of   Solver 99.10% lines, 97.97% branches; plumbago
     ff48b54                             98.36%, 96.89%; the same branches unreached
7    Clean checkout of commit 4512d4e    SIGN-OFF RUN: ALL PASSED (section 5)
8    Release runs on run 7's layouts     Section 5
9    Mutant proofs                       Plumbago 24 no answer in 1,678 s; solver 2
                                         different in 1 s
10   Continuous integration on a clean   Failed: the placed solver against the RTL gave
     checkout of the tree of 5b87014     no answer in 1,800 s (74 compare points of the
                                         wide multiplier's products); release 1.1's
                                         placed solver took 55 s. The synthesized
                                         netlist against the RTL and the placed netlist
                                         against the synthesized one were each proven
                                         equal in under a minute, so the check now takes
                                         those two steps; one nand2 made a nor2 in the
                                         placed netlist fails the second
===  ==================================  ==================================================

8. Not checked
==============

The clock tree reaches the new gates mostly in its lower half, not its upper
levels (section 4). The lane array and the whole solver are not proven equal
to release 1.1, and the locked testbench stands for them. Solver mutant 7
and plumbago mutant 24 survive without a test or a proof. The branch
coverage of both levels is below release 1.1's by the removed hold branches
(section 3.2). No operand isolation was tried, and the power table was not
searched for logic that switches while its result is unused. The sign-off's
comparison of the final solver netlist with the RTL rests 353 of its 27,241
compare points, the state hub's rows among them, on 20,000 random cycles
rather than on a proof (its note in section 5's run); the project's own
check proves the placed netlist, not the final one. The DRC deck's density
rules did not run at either level. The power figures come from runs without
cell delays, so glitch power is in neither release's figures.
