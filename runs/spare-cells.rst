.. ===========================================================================
.. spare-cells.rst : release 1.4, the folded RTL and spare cells
.. ===========================================================================

#####################################################
Release 1.4: folded RTL, spare cells, new base layout
#####################################################

1. Change
=========

Release 1.4 has release 1.3's function. Release 1.3's patches are folded
into the tree, and both levels are laid out anew from the tree's RTL with
clusters of spare cells, so that a fix found after tape-out can be made in
metal alone. The cells, their placement and their checks are given in the
floorplan document, section 9, and in the specification, section 9. The
ports, clocks, supplies and SRAMs are release 1.3's.

2. Fold of release 1.3
======================

Commit 13c7397 applied the four patches of eco/ to rtl/, tb/, model/,
tests/cases/, design.json and designs/, and took eco/, the ECO's
configurations, make targets and scripts out of the tree. To show that the
fold equals release 1.3, ``make eco-tree`` was run in a checkout of commit
6f7d3f9, which writes the patched copy to build/eco/tree, and
``diff -rq`` compared it with a checkout of 13c7397:

==============  =====================  =================  ===========
Folder          Files in 13c7397       Files in the copy  Differences
==============  =====================  =================  ===========
rtl/            25                     25                 none
tb/             4                      4                  none
model/          3                      3                  none
tests/cases/    110                    110                none
==============  =====================  =================  ===========

design.json and designs/solver.json differ only in their paths, which in
the copy begin with build/eco/tree/. No later commit of release 1.4 changes
these four folders. The lock check of the sign-off command, which compares
the testbench and cases with the locked copy, passes on every run below.

3. Spare cells
==============

3.1 Grid
--------

Every standard cell of the solver must have a cluster within 150 um. 15 um
of that is kept for legalization and for the cells that repair and the tree
add later, so the grid is laid out for a radius r of 135 um: a staggered
(triangular) grid of sqrt(3) r by 1.5 r, 233.8 by 202.5 um, whose every
point of the core lies within r of a grid point. A grid point whose share
of the core holds logic gets a cluster at that share's cell nearest the
point. Cells, ports and points every 20 um along the rows that are still
farther than r from every anchor get more anchors, taken greedily from the
west at the nearest row point, since repair later puts buffers beside ports
and in edge rows (floorplan, section 9.3). Four clusters stand beside units.

3.2 Counts
----------

The following table gives the clusters of the release build (clean
checkout of commit ada7057, section 6), from the placement logs and the
spare check's report.

====================================  ==========  ==========
Figure                                solver      plumbago
====================================  ==========  ==========
Grid points with logic                80          no grid
Further anchors for cover             39          no grid
Clusters beside units                 4           5
Clusters                              123         5
Inverters, NAND2, NOR2 (2 each)       738         30
AOI21, OAI21, MUX2, XOR2, BUF         615         25
Scan flops (sg13g2_sdfrbpq_1)         123         5
Spare cells                           1,476       60
Tie cells (4 a cluster)               492         20
Leaf buffers of spare flops           66          2
Farthest standard cell from a         139.4 um    .
cluster
====================================  ==========  ==========

The units' clusters and the registers of each unit within 100 um of its
anchor: bank control (``u_bank.``) 129 and 117 of 252, the sequencer's
descriptor registers (``u_seq.desc_``) 24 of 24, the state hub (``u_array.u_hub.``)
65 of 330; at plumbago the AXI slave 57 of 91, the host bridge 52 of 86, the
power controller 17 of 17, its fault latch 2 of 2 and the sample register
63 of 100.

The spare cells and their ties come to 1,968 of the solver's 55,392
routed instances, about 3.6%, above the plan's estimate of about 1%: the
150 um reach over a die of 2.68 by 1.62 mm sets the grid, and twelve cells a
cluster set the count.

3.3 Clock slot of the spare flops
---------------------------------

The plan made each spare flop a sink of the free clock while the tree is
built and tied its clock pin after the tree. The clean checkout of commit
5cb971a built it so (129 clusters, with a leaf buffer beside each flop whose
leaf driver stood over 40 um away), and its sign-off failed on one item
alone, the power goal::

   FAIL  goals        1 of 2 items passed, 0 s
         fail power_mw: 40 (at most 39.5)
   SIGNOFF FAIL solver (not signed off): 28 passed; failed: goals

The same netlist with no spares drew 39.07 mW. The power breakdown
(``scripts/power_breakdown.py``) put the difference in the clock network:
9.71 against 8.73 mW, 1,808 clock cells against 1,671 (90 leaf buffers and
47 more buffers of the tree, most of them strong), and the trunk at 3.15
against 2.73 mW. The solver's free clock reaches only its 1,020 ungated
registers and 115 clock gates; the grid puts flops in the lanes and the
coefficient wrappers, where every register is gated, so the tree branched
into those regions for flops that never toggle.

Each try below was a solver layout of its own (4 threads), with the
sign-off command's power and slack checks alone:

==============================================================  ===========  ============
Try                                                             Power (mW)   Setup (ns)
==============================================================  ===========  ============
Flops as tree sinks, as planned (8 threads, commit 5cb971a)     40.000       +0.383
No spares                                                       39.069       .
As planned, with power recovery at global route                 39.681       +0.108
As planned, with power recovery after the tree                  40.118       +0.550
Tree without the flops; a leaf within 40 um, else a leaf        39.672       +0.464
buffer on the nearest leaf with room (116 buffers)
As before, and a move of up to 100 um to a leaf with room       39.510       +0.271
(97 buffers, some fed by another spare's buffer)
Nets into clock gates count as leaves, no buffer on a spare's   39.480       +0.424
buffer (78 buffers)
Taps on any net of the free clock, flop moved toward the tap,   39.111       +0.321
sg13g2_buf_1 (66 buffers)
As before, with synthesis at effort high (section 4)            39.156       +0.657
==============================================================  ===========  ============

The last is the design (floorplan, section 9.1.1): the tree is built without
the spare flops, whose clock pins are tied from the start, and each claims
a slot on a leaf of its free clock after the tree, as it stands within
40 um, by moving up to 100 um beside one, or through a leaf buffer of its
own. The spare check requires a leaf with fewer than 8 sinks within 50 um
for every spare flop on the routed layout, and all 123 have one. The power
recovery of the timing repair was left out: it cost setup slack and its
gain did not repeat.

4. Synthesis and the equivalence of continuous integration
==========================================================

Continuous integration proves the placed solver netlist against the RTL in
two steps, the synthesized netlist against the RTL with the stages of
synthesis as hints, then the placed netlist against the synthesized one. On
the folded RTL the first step gave no answer after 1,800 s (73 compare
points of the exponential unit's wide multiplier open). What the proof left
open, by the equivalence tool's own listing, was the data of five product
registers, 108 bits: u_exp.u_mul_wide.low_product and the partial products
of lanes 0 and 1. Three more stage files as hints left it open after another
1,800 s. Synthesis at effort high, which also builds at the default effort
and keeps the better netlist, gave a netlist that is proved in 50 s, with
42,460 cells against 42,884 and 42,444 synthesized cells by the sign-off's
count. The synthesis script holds the setting with its reason (tools/).
A netlist built with the option that leaves out the rewrites hardest to
prove was also proved in seconds, but had 45,942 cells and drew 41.37 mW.

5. What failed on the way
=========================

* A spare cell and its tie net of the same name stopped the gate-level
  netlist reader; tie cells and nets now have names of their own
  (spare_<k>_tielow_<i> and spare_<k>_low_<i>).
* Repair did not buffer scan_en where the clusters loaded it, because the
  port is under case analysis in the flow's constraints; the clusters take
  their scan enable from a branch of scan_en with room for one more load.
* The first grid covered the cells as placed, and 100 standard cells, then
  10 repeaters that repair added beside ports and in the edge rows, ended up
  beyond 150 um of every cluster. The cover now counts ports and points
  every 20 um along the rows, and the grid keeps a 15 um margin.
* A port that no row point reaches kept the greedy cover from ending; such a
  port's anchor is now the nearest row point, shared with its neighbours.
* With the flops as tree sinks, 27, then 50, then 97 of 129 spare flops had
  a leaf with room within 50 um; a skew bound on the tree's span of 50 um
  doubled the leaves (1,137 to 2,150) and was dropped, and leaf buffers
  brought all 129. That design then missed the power goal (section 3.3).
* The flat timing of both levels stopped on 1,698 drivers without
  parasitics: the open outputs of unused spares and the leaf buffers, whose
  nets have no load and no wire. The check now passes a driver without
  parasitics only if its net has no load. A copy of the solver's slow SPEF
  without the net of one loaded flop output was seen to fail it::

     FLOW-ERROR: 1 loaded drivers are left without parasitics: {u_solver/u_seq.first_q$_DFF_PN1_/Q}

6. Sign-off of the clean checkout
=================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran on a clean checkout of
commit ada7057 with the shared folder beside it, and wrote runs/signoff.csv.

It ended with SIGNOFF PASS at both levels and every own check passing, in
40 minutes. Excerpt of its log:

.. code-block:: text

   figures: bench_sub_interval_cycles=65 synth_cells=42444 ... power_mw=39.156 period_ns=8.333 setup_slack_ns=0.65717 hold_slack_ns=0.069549 ...
   SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_sub_interval_cycles=65 synth_cells=1227 ... power_mw=41.316 period_ns=8.333 setup_slack_ns=0.9982 hold_slack_ns=0.086278 ...
   SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record
   func     slow  setup  +0.578 tns    0.000  hold  +0.207 ...  clk 1.480/2.094/2.262 ...  pin 0.361 inside 1.900  gates 116 setup +1.377 hold +0.881  PASS
   func     fast  setup  +3.009 tns    0.000  hold  +0.060 ...  gates 116 setup +5.614 hold +0.296  PASS
   FLAT TIMING PASS
   sum VDD_SW at 1.25 x power: 2.60 mV, 0.217%                PASS
   sum VSS at 1.25 x power: 5.42 mV, 0.452%                   PASS
   sum VDD at 1.25 x power: 1.31 mV, 0.109%                   PASS
   BIST 17.65 mW against the workload's 39.16 mW              PASS
   pass  scan           28 chains of 294 to 306 flops (spread 3.9%), 306 of 306 flops here linked, 5 unused spare flops left out, ...
   pass  utilization    flat 50.7% (want 47 to 57), solver level 56.3%, cells 0.941 mm2, macros 1.487 mm2
   pass  leaves       123 of 123 spare flops with a free leaf of under 8 sinks within 50 um
   pass  leaves       5 of 5 spare flops with a free leaf of under 8 sinks within 50 um
   SIGN-OFF RUN: ALL PASSED

The solver's sign-off notes 18 spare flops whose RESET_B is timed in no
mode: their clock pins are tied, so no clock times the reset's recovery.
A change that clocks such a flop brings the pin under timing. The plumbago
spare beside the host bridge (spare_1) claimed a slot on an axi_clk leaf,
since the registers nearest its flop are the AXI slave's; its cluster's
reset is the host bridge's.

An earlier clean checkout, of commit a0d8aa1, also passed every check, but
246 of plumbago's 311 signal pins had moved from release 1.3's places, since
the pin placer follows the netlists. Commit ada7057 places them from a
table of release 1.3's pin places (floorplan, section 3); the solver's
layout is the same in both runs, and its figures are equal.

7. Release 1.3 and release 1.4
==============================

The following table compares release 1.3 (run 11 of run record
saturation-eco) with release 1.4 (section 6). Power is the sign-off's
workload power at the typical corner, instances are the routed cells
without fill.

==========================================  ======================  ======================
Figure                                      Release 1.3             Release 1.4
==========================================  ======================  ======================
Solver synthesized cells (synth_cells)      42,868                  42,444
Solver instances, routed                    53,961                  55,392 (2,034 spare,
                                                                    tie and leaf cells)
Solver cell area                            968,783 um2             986,530 um2
Solver wire length                          4,346.7 mm              4,340.4 mm
Solver power, workload                      39.20 mW                39.16 mW
Solver setup, slow / hold, fast             +0.364 / +0.073 ns      +0.657 / +0.070 ns
plumbago cells, cell area                   2,060, 34,435 um2       2,143, 35,472 um2
plumbago power, workload                    41.37 mW                41.32 mW
plumbago setup, slow / hold, fast           +1.280 / +0.096 ns      +0.998 / +0.086 ns
Flat timing setup / hold                    +0.395 / +0.059 ns      +0.578 / +0.060 ns
Flat latest clk arrival at a register       2.122 ns                2.262 ns
clk to the solver pin / inside              0.352 / 1.770 ns        0.361 / 1.900 ns
IR at 1.25x, summed: VSS, VDD_SW, VDD       0.431, 0.210, 0.111%    0.452, 0.217, 0.109%
Scan chains                                 28, 296 to 306 flops    28, 294 to 306 flops
Memory BIST power                           17.25 mW                17.65 mW
Flat utilization                            50.2% (release 1.2)     50.7%
==========================================  ======================  ======================

The spares cost the solver about 0.1 mW: 39.16 mW here against 39.07 mW for
the default-effort netlist with no spares (section 3.3). The later clock
arrival inside the solver (1.900 against 1.770 ns) stays within its 2.2 ns
share.

8. Release runs and continuous integration
==========================================

In the same checkout, with its new runs/signoff.csv, ``signoff run
--release`` ran on each level with its own --out, one after the other
(13 and 6 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

``signoff lock`` in that checkout, with the shared folder beside it:

.. code-block:: text

   pass files: 0 of 116 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Continuous integration (.ci/run) passed on a clean clone of commit ada7057
with an empty HOME in 4.5 minutes at THREADS=4. Its equivalence of the
placed solver netlist with the RTL ended EQUIVALENT in both steps, and the
flow-check demonstrations passed: the placed database with its spare clocks
tied passes the constrained-endpoint check, and a used spare with its clock
still tied and a functional flop with its clock tied are caught.

9. Picture
==========

.. image:: ../doc/images/solver_spares.png
   :width: 640

The routed solver of the release build with every spare cell and tie cell
highlighted (``make doc-images``, flow/spare_picture.tcl).
The clusters lie in rows across the whole core outside the macros and their
halos; a flop that moved to a leaf shows as a mark of its own beside its
cluster.
