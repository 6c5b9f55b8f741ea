.. ===========================================================================
.. halt-eco.rst : release 1.5, HALT_SAT as a metal-only ECO
.. ===========================================================================

###############################################
Release 1.5: halt on saturation in metal alone
###############################################

1. Change
=========

Release 1.5 adds CTRL bit 4, HALT_SAT, with which the solver clears RUN
while a saturation flag is set (specification, section 2.5). It is made on
release 1.4's routed solver with spare cells alone: no cell is added,
removed, resized or moved, and only Metal1, Via1, Metal2, Via2 and Metal3
change. The RTL, testbench, model and case changes stand as patches in eco/,
applied by ``make eco-tree`` to a copy of the tree in build/eco/tree, so the
tree still builds release 1.4. plumbago's layout is release 1.4's and takes
the new solver views and GDS.

2. Dry run
==========

The patched copy was synthesized with release 1.4's script as the new
reference (``make eco-synth``). The sign-off's equivalence check of release
1.4's final solver netlist against it (``make eco-dry-run``) leaves open
exactly the three registers of the change, which scripts/eco_points.py
requires::

    unmatched registers u_bank.host_rdata[4]
    differs registers u_bank.run_q
    only in the synthesised netlist: u_bank.halt_sat_q

The patch is written as gates on named nets of release 1.4's routed netlist
in flow/solver/eco_patch.tsv. In release 1.4, run_q's next value is the
inverter _68528_ on net _34287_, its load term is _12411_ (ctrl_accepted)
with its complement _12410_, the CTRL offset decode is _12409_, and _01236_
is low for a register read that no window read overtakes. The following
table gives the patch.

==================  ========  ==============================================  ==========================
Cell                Type      Function                                        Output net
==================  ========  ==============================================  ==========================
spare_68_nor2_0     NOR2      saturated_q[0], saturated_q[1]                  eco_saturated_01_n
spare_68_nor2_1     NOR2      saturated_q[2], saturated_q[3]                  eco_saturated_23_n
spare_68_aoi21      AOI21     saturated_q[4] (both A inputs), saturated_q[5]  eco_saturated_45_n
spare_68_nand2_0    NAND2     the two pairs above                             eco_saturated_0123
spare_68_inv_0      INV                                                       eco_saturated_0123_n
spare_68_nand2_1    NAND2     any flag set                                    eco_saturated_near
spare_68_buf        BUF       drives the 862 um to bank_ctrl                  eco_saturated_any
spare_120_nand2_0   NAND2     _12411_, wdata_q[4]                             eco_halt_sat_load_n
spare_120_nand2_1   NAND2     _12410_, halt_sat_q                             eco_halt_sat_hold_n
spare_119_nand2_1   NAND2     HALT_SAT's next value                           eco_halt_sat_next
spare_119_flop      DFF       HALT_SAT (D eco_halt_sat_next)                  u_bank.halt_sat_q
spare_120_inv_0     INV       _34287_                                         eco_run_next_n
spare_120_aoi21     AOI21     run_q.D = next value and not (HALT_SAT next     eco_run_d
                              and any flag)
spare_119_nand2_0   NAND2     halt_sat_q, _12409_                             eco_read_halt_n
spare_119_nor2_0    NOR2      with _01236_: CTRL read of HALT_SAT             eco_read_halt
spare_119_nor2_1    NOR2      with _01618_, the old read data bit 4           eco_read_data4_n
spare_119_inv_0     INV       host_rdata[4].D                                 eco_read_data4
==================  ========  ==============================================  ==========================

run_q's D pin moves from _34287_ to eco_run_d and host_rdata[4]'s from
_01618_ to eco_read_data4. scripts/eco_patch.py applies the patch to the
routed netlist in memory and proves with a SAT solver, over the cones back
to registers, ports and macros, that the next states of run_q,
host_rdata[4] and the HALT_SAT flop equal the reference's, and that each
tapped net equals a reference net: _12409_, _12410_ and _12411_ equal
_05735_, _10493_ and _10494_, and _01236_ and _34287_ are the complements
of _03901_ and _33987_. _01618_, the old read data of bit 4, has no
reference net of its own and is covered by the proof of host_rdata[4]. The
register taps (the six flags, wdata_q[4] and swap_step_q[4]) are register
outputs matched by name. The CTRL read select of finding M6 takes two gates
(a NAND2 of HALT_SAT and _12409_, a NOR2 with _01236_), and bit 4's merge
two more (a NOR2 with _01618_ and an inverter). All four come from cluster
119, one of the two beside bank_ctrl, whose inverter drives host_rdata[4]
from about 100 um away; the grid cluster that the plan budgeted for the
select was not needed.

3. Spare flop, clock leaf and chain
===================================

scripts/eco_choose.py reads release 1.4's routed DEF (``make eco-choose``,
which also compares the result with the committed flow/solver/eco_spares.tsv):

* spare_119_flop, of a cluster beside bank_ctrl, 34.4 um from run_q. It
  takes the existing leaf clknet_leaf_108_clk, which had 7 sinks and a
  driver 6.9 um away, so no leaf buffer joins the tree. No other unused
  spare flop loses the last leaf that the spare rule allows it.
* The chain link from swap_step_q[4] to swap_step_q[2], on a chain of 298
  flops (the longest has 300), a detour of 22.6 um. Two nearer links were
  refused because the stub to their scan input reaches Via3.

4. Routing
==========

4.1 Method
----------

scripts/eco_route.py writes a copy of release 1.4's routed DEF in which every
net but the patch's new nets is special wiring, so the router can neither
move nor reroute it. A cut pin loses only its stub: the wires that, from the
pin's via inward, lead to no other pin. A tapped net keeps every shape, and
its new pins are routed as a branch net from an anchor pin of that net whose
stub lies below Via3 and leaves the pin free. The router routes the new nets
and branches on Metal2 and Metal3 (flow/eco_route.tcl), the script splices
their wires into release 1.4's DEF, and flow/eco_solver.tcl reads the result
into a new session, checks it whole (rules and wiring) and writes the
database, netlist and timing. The tools README says why the router's own
incremental session on the routed database was not used.

4.2 Result
----------

``make eco-audit`` compares the final DEF with release 1.4's, net by net and
shape by shape (scripts/eco_audit.py). On the clean checkout of section 6 it
passed with 39 nets rerouted and five masks changed:

.. code-block:: text

   nets rerouted 39; masks that differ (5): Metal1 Via1 Metal2 Via2 Metal3
   eco_audit: PASS

The following table counts the rerouted nets by kind.

=====================  ====  ==================================================
Kind                   Nets  What changed
=====================  ====  ==================================================
New                    17    routed whole on Metal2 and Metal3, with Via1 and
                               Via2 to the pins
Tapped                 12    every shape kept, a branch added (the six flags,
                               wdata_q[4], _01236_, _12409_, _12410_, _12411_,
                               the clock leaf)
Tapped and cut         3     the stub to run_q.D, host_rdata[4].D or
                               swap_step_q[2].SCD removed, a branch added
                               (_34287_, _01618_, swap_step_q[4])
Cut                    7     the stubs to the used spare inputs removed (the
                               tie nets of clusters 68, 119 and 120)
=====================  ====  ==================================================

Every component, pin, special net and blockage, and every other net, is as
release 1.4 has it. The stubs removed from the three tapped and cut nets
hold 17 shapes, and those of the seven tie nets 96, all below Via3.
``make eco-audit-test`` spoils three copies of the final DEF (a tapped net
without one via, a new wire on Metal4, an untouched net moved by 0.48 um),
and each fails. The final DEF, read into a new session, has no rule
violation and no wiring fault, and its slack is release 1.4's (+0.578 ns of
setup at the slow corner, +0.060 ns of hold at the fast one, from the
layout tool's own extraction). The worst new path ends at run_q with 3.08 ns
to spare, and host_rdata[4]'s with 0.81 ns; the limits report lists no slew,
capacitance or fanout violation, so no spare buffer pair was needed beyond
the buffer that drives the 862 um flag term.

The following table gives the used spares and their places (the origin of
each cell). The audit report lists each pin with its net.

==================  ============  ========  ========
Spare               Type          x (um)    y (um)
==================  ============  ========  ========
spare_119_flop      sdfrbpq_1       1412.2     321.3
spare_119_inv_0     inv_1           1455.4     321.3
spare_119_nand2_0   nand2_1         1460.2     321.3
spare_119_nand2_1   nand2_1         1462.1     321.3
spare_119_nor2_0    nor2_1          1465.9     321.3
spare_119_nor2_1    nor2_1          1467.8     321.3
spare_120_aoi21     a21oi_1         1445.3     362.9
spare_120_inv_0     inv_1           1431.8     362.9
spare_120_nand2_0   nand2_1         1434.7     362.9
spare_120_nand2_1   nand2_1         1436.6     362.9
spare_68_aoi21      a21oi_1         2014.1     642.6
spare_68_buf        buf_1           2027.5     642.6
spare_68_inv_0      inv_1           1998.7     642.6
spare_68_nand2_0    nand2_1         2001.6     642.6
spare_68_nand2_1    nand2_1         2005.4     642.6
spare_68_nor2_0     nor2_1          2007.4     642.6
spare_68_nor2_1     nor2_1          2009.3     642.6
==================  ============  ========  ========

.. image:: ../doc/images/solver_eco_window.png
   :width: 640

The picture shows the window of the routed solver that the ECO changed, with
the used spares in blue and the new wires in red, drawn 3 um wide. The whole
solver is in doc/images/solver_eco.png (``make eco-doc-images``).

5. What failed on the way
=========================

The first tries used the router's own incremental session on release 1.4's
routed database (tools/README.rst, section 3). It routed the patch in
seconds with no violation, but kept no layer: with the layer range set to
Metal2 and Metal3 it rerouted all 13,419 nets with wire above Metal3
(171,532 violations, stopped), and with upper layers given no capacity in
global routing it still joined eleven of the 14 tapped nets on their Metal4
wires (one also on Metal5), redrew the pin access of some tapped nets and
every cut tie net, and once moved a neighbouring net. The chain's first link
(subinterval_count_q[0] to step_count_q[3]) lost a Metal4 wire with its
stub, so scripts/eco_choose.py now refuses a link whose stub reaches Via3.

The routing copy then failed in these ways before it closed:

* DRT-0073, pins without an access point, 16 at first: a tie net's kept
  trunk lay over the cut pins of spare_120_mux2 and spare_119_mux2, and the
  first stub removal kept a dead via where several wires met. The stub is
  now removed by connection points, the multiplexer of HALT_SAT's load is
  made of three NAND2 (cluster 120's two and one of cluster 119), and
  cluster 68's buffer is used, so its tie net loses every load.
* Opens at the anchors: the router trims a branch's stub where, in the copy,
  it leads to nothing, so the final DEF keeps the stub and adds the branch.
* Overlaps where a branch was drawn along a kept wire: colinear segments of a
  net are merged into one.
* A same-net spacing fault beside wdata_q[4]'s output pin, where the branch
  met the kept stub: the patch names the scan input of u_coef_a0.dout_q[22]
  as that net's anchor.
* A path of the splice's own was shadowed by a loop variable, so one DEF was
  written under a wire's text as its name; found when a result did not
  change, and fixed before any record.

6. Sign-off
===========

A clean clone of commit a237dc2 ran ``make THREADS=8 SIGNOFF_FLAGS=--record
signoff``. It built release 1.4's levels from the tree (their final DEF and
netlist were byte for byte those of the working tree's earlier build), the
ECO and release 1.5's views. Before its own checks started, the clone was
advanced to commit 149c56b, which changes nothing but the audit's self-test
(it had not worked out the stubs before spoiling copies), so the layouts
and sign-off runs below are those of both commits. The run ended ``SIGN-OFF
RUN: ALL PASSED``:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 410 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 3645 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS solver-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS plumbago-eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco_points: PASS, the open points are exactly the change's 1 new and 2 changed registers
   eco_audit: PASS
   eco_audit self-test: PASS
   FLAT TIMING PASS
   eco-top-unchanged: plumbago's final DEF and routed netlist equal release 1.4's

The frozen check's items all report 0 changes: base_layers, pins,
pin_order, outline, clock_tree (with spare_119_flop excepted), the layers
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and
"0 frozen.except names that match no change". Its figures are 0 cells
added, removed, resized and moved and 39 nets rerouted, which the goals
check holds against 0, 0 and 100. The own checks that passed are the spare
choice, the patch proof, the dry run's points, the audit and its spoiled
copies, the locked testbench on the patched RTL, the seven variants, flat
timing in every mode and corner, the IR sum per rail, the scan shift
simulation through the new flop, the chain and floorplan checks, the
four-state reset run on the patched RTL, the isolation and BIST runs on the
final netlists, the views checks, the spare check and its spoiled copies,
the shift budgets and the comparison of plumbago with release 1.4. The
spare check judges the 17 used spares as logic from the ECO's list and
finds every one of the 123 spare flops with a free leaf of under 8 sinks
within 50 um. The solver's chains hold 294 to 300 flops, and the 28 chains
of the chip 294 to 306 (3.9%).

The following table compares release 1.5 with release 1.4 (the clean
checkout of ada7057, run record of the spare cells).

==========================================  ======================  ======================
Figure                                      Release 1.4             Release 1.5
==========================================  ======================  ======================
Solver setup / hold (sign-off)              +0.657 / +0.070 ns      +0.657 / +0.070 ns
plumbago setup / hold (sign-off)            +0.998 / +0.086 ns      +0.998 / +0.086 ns
Flat timing setup / hold                    +0.578 / +0.060 ns      +0.578 / +0.060 ns
Flat latest clk / axi_clk arrival           2.262 / 2.197 ns        2.262 / 2.197 ns
Workload power, solver / plumbago           39.16 / 41.32 mW        39.16 / 41.32 mW
Memory BIST power                           17.65 mW                17.66 mW
IR at 1.25x, summed: VSS, VDD_SW, VDD       0.452, 0.217, 0.109%    0.452, 0.217, 0.109%
Instances, solver / plumbago                55,392 / 2,143          55,392 / 2,143
Solver wire length                          4,340.4 mm              4,342.6 mm
Timed endpoints, solver                     38,348                  38,354
Synthesized cells of the reference          42,444                  42,109
Nets rerouted against release 1.4           .                       39
Masks that differ from release 1.4          .                       5
==========================================  ======================  ======================

Every timing, power and drop figure equals release 1.4's to the digits
shown: the new paths have slack to spare (3.08 ns at run_q), and the 17
spares switch little. The reference netlist, synthesized from the patched
RTL, has 335 fewer cells than release 1.4's, so synthesis restructured
some logic; the dry run's points show that no register but the three of the
change differs.

In the same checkout, ``signoff run --release`` then ran on each ECO
configuration with its own --out, one after the other (28 and 15 minutes),
and ``signoff lock`` with the shared folder beside it:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 508 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solver-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plumbago-eco: 31 passed; not applicable: frozen, rebuilt, faults
   pass files: 0 of 116 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Continuous integration (.ci/run) passed on a clean clone of commit 149c56b
with an empty HOME in 15.4 minutes at THREADS=4, while the sign-off run
shared the machine.

7. Function
===========

The testbench patch adds the run test=halt (specification, sections 2.4 and
2.5, interface, sections 4.3 and 5) and the halt case, written by
tests/cases/gen_cases.py from the patched model. It checks the read-back of
bit 4, the stop cycles of both row groups (RUN reads 0 from W + 3; the last
sample at W + 144 for rows 0 to 2 and W + 197 for rows 3 to 5, with the
states equal to the model's), CTRL writes of 0x11 and 0x01 with a flag set
(finding M1), writes while halted, sweeps of CTRL writes from W - 2 to W + 4
(finding M5: RUN reads 1 in W + 2 alone for 0x11 acting in W + 1), a pending
swap when the halt clears RUN, each flag alone, HALT_SAT written while
running, a restart by clearing the flags, axi_rst_n, rst_n and a power-down
each alone in mid-traffic, and the first access after each reset. The
stop cycles were measured first in a scratch bench of the patched copy.

The following table gives the runs of the sign-off command on the patched
copy, each with its own output folder.

=====================================================  ==========================
Run                                                    Result
=====================================================  ==========================
plumbago-eco, lock, design, bench                      PASS, 16 of 16
solver-eco, lock, design, bench                        PASS
make eco-bench-test, seven wrong variants              each fails test=halt
make eco-locked-bench, the locked testbench on the     PASS, 15 of 15, no
RTL patch alone                                        difference
plumbago-eco, coverage and mutants                     29 of 30, 20 of 20;
                                                       lines 98.4%, branches
                                                       96.7%
solver-eco, coverage and mutants                       30 of 30, 20 of 20
=====================================================  ==========================

The locked testbench never sets CTRL bit 4 (its CTRL writes are 0x0 to 0x5,
0x8, 0x9 and 0xFC00), so HALT_SAT stays 0 and the halt never acts; its two
CTRL reads expect 0 in bit 4, which the RTL gives. The surviving mutant is
plumbago 25, release 1.4's listed survivor (exp_unit, line 170), and the
mutants shown equivalent are release 1.4's (plumbago 95, solver 94 and 107).
Neither level's draw places a mutant in the new HALT_SAT logic, so the
mutant figures say nothing about it; the seven variants and eleven
single-point changes made by hand in a scratch copy, each of which
test=halt fails, stand in for that.

8. Not checked
==============

* The stop cycles are stated and tested for three lanes with events queued
  ahead. A six-lane build fails test=halt at once, and runs with a sample
  stall or with events fed in real time were not simulated with HALT_SAT.
* When HALT_SAT is written while the solver runs, the testbench bounds the
  sub-intervals that follow and does not predict them exactly. The sweeps
  place writes around the state write of rows 0 to 2 only.
* With the testbench's twelfth run the bench takes 36 to 45 s, and over 40 s
  the sign-off notes that gate-level simulation and mutants slow down.
* The audit counts an old segment as kept when a segment of the final DEF on
  the same line spans it, because the splice merges a branch drawn along a
  kept wire into one segment.
* The router's session reports some 12,400 violations of the held copy's
  special wires (off-grid and minimum-width shapes where a regular wire's
  patch becomes a special wire). They are not in the result: the final DEF
  is checked whole in a new session, with no violation and no wiring fault.
* Every accepted CTRL write loads HALT_SAT, so a host that writes SWAP or
  TABLES_LOADED without bit 4 turns the halt off (specification, section
  2.5); this is the RTL as reviewed, and the integration notes say so.
