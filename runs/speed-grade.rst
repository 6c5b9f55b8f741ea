.. ===========================================================================
.. speed-grade.rst : release 1.6, the 135 MHz speed grade
.. ===========================================================================

#########################################
Release 1.6: the 135 MHz speed grade
#########################################

1. Change
=========

Release 1.6 is release 1.5 laid out again and closed at 135 MHz: clk at
7.407 ns, axi_clk at 14.814 ns in phase with it, and scan shift at 50 ns as
before. The plant step becomes 1.6 us, 216 cycles, which holds three
sub-intervals of at most 72 cycles (65 as built). Release 1.5's HALT_SAT
patches are now part of the tree. The outline, the macro placement and
plumbago's pin table are release 1.4's.

2. Fold
=======

The four patches of release 1.5 were applied whole, the hunks of both design
files included, so each bench list runs twelve tests with test=halt among
them. ``make fold-check`` exports commit 149c56b, applies its patches to the
copy and compares::

    fold_check: rtl/: 25 of 25 files equal
    fold_check: tb/: 4 of 4 files equal
    fold_check: model/: 3 of 3 files equal
    fold_check: tests/cases/: 119 of 119 files equal
    fold_check: design.json: clock clk period 8.333 -> 7.407 ns (target 8.333 -> 7.407 ns), the speed grade's
    fold_check: design.json: clock axi_clk period 16.667 -> 14.814 ns (target 16.667 -> 14.814 ns), the speed grade's
    fold_check: design.json: equal apart from the clock periods (12 bench runs)
    fold_check: designs/solver.json: clock clk period 8.333 -> 7.407 ns (target 8.333 -> 7.407 ns), the speed grade's
    fold_check: designs/solver.json: equal apart from the clock periods (12 bench runs)
    FOLD CHECK PASS: the tree equals 149c56b's patched copy (4 patches)

``make fold-check BAD=1`` changes one byte of bank_ctrl.sv in a copy and
fails. The seven wrong HALT_SAT variants moved to tests/halt_variants and
apply to the tree unchanged. ``make halt-variants`` runs all seven and each
fails test=halt; continuous integration runs halt_oldvalue alone.

The proof that release 1.5's final solver netlist equals the synthesized
fold was tried three ways. Neither direct comparison closed, because the
two netlists build the exponential unit's and the lanes' products
differently:

=============================================  ==========================  ======================================
Comparison                                     Check                       Result
=============================================  ==========================  ======================================
Release 1.5 final against the fold's netlist   equivalence script, step 2  open, 70 product points after 1,800 s
(effort high)                                  (gate against gate)
Release 1.5 final against the fold's netlist   equivalence script, step 2  open, 122 product points after 1,800 s
(provable build)
Release 1.5 final against the fold's netlist   sign-off equiv              fails, 250 lane product registers
(provable build)                                                           undecided
Release 1.5 final against release 1.5's        sign-off equiv              pass
reference netlist
Release 1.5's reference against the RTL        equivalence script, step 1  open, 76 product points after 1,800 s
Fold's netlist against the RTL                 equivalence script, step 1  pass, under a minute
=============================================  ==========================  ======================================

So release 1.5's final netlist is proven equal to its own reference and the
fold's netlist to the RTL, but the link between release 1.5's reference and
the RTL is not closed. ``make fold-proof`` runs the three steps, the second
with 9,000 s.

3. Constraints
==============

The partition budgets are written in ns at 7.407 ns (floorplan document,
section 3.1): 3.753 ns outside the solver for the edge and scan ports and
2.20 ns for the host and sample ports, and the solver configuration bars
them with input_ns and output_ns. A copy at 2.1 ns fails the solver's sdc
check. The solver's reset tree is bounded to 4.5 ns from rst_n (section 5).

4. Placed timing by group
=========================

Placement models the planned 0.6 ns SRAM clock advance as ideal latency on
the macros' clock pins. On the first placement at 7.407 ns the read
captures then had +0.349 ns at worst; the same layout without the latency
reads -0.251 ns there, which no repair at the cause could mend.

Every placement at 7.407 ns met every path at the slow corner with scan
flops, clock gates, derates and uncertainty in, so no group had to be fixed
in the RTL. The following table gives the paths within 0.5 ns of failing
(``place_units.txt``), by group, on the first placement and on the one that
was routed.

====================  ============  =====================  =====================
Group                 Kind          First placement        Final placement
====================  ============  =====================  =====================
SRAM read captures    register      219 ends, +0.349 ns    267 ends, +0.307 ns
Exponential unit      register      15 ends, +0.414 ns     33 ends, +0.300 ns
Exponential unit      reset         none                   12 ends, +0.461 ns
Lanes                 register      8 ends, +0.393 ns      5 ends, +0.442 ns
Sequencer             input port    1 end, +0.452 ns       none
Worst                                +0.349 ns              +0.300 ns
====================  ============  =====================  =====================

The first placement came from the synthesis of effort high and the second
from the provable build (section 5) with the 4.5 ns reset bound, whose
recovery paths now fall within the window.

5. Fixes on the way
===================

Each change below came from a report of the run before it.

=====  =========================================  ==========================================  ==========================================
Run    Report                                     Cause                                       Change
=====  =========================================  ==========================================  ==========================================
1      Flat timing: hold -0.023 ns, scan_in[0]    The top's hold repair measures port paths   Top-level hold margin 0.25 ns
       to the top's first scan flop, fast         against its own mean clock arrival, 0.08    (TOP_HOLD_MARGIN); flat hold +0.073 ns
                                                  ns later than the flat mean
2      Continuous integration: the synthesized    At 7.407 ns synthesis built a wide          Synthesis with -provable: proved in under
       netlist against the RTL open after         product in a form that the check could      a minute, 45,133 cells against 42,999
       1,800 s (76 product points)                not prove
3      plumbago's routed setup -0.575 ns,         The solver's reset tree, bounded only to    rst_n bounded to 4.5 ns in the solver's
       recovery at the solver's rst_n pin         one period, was strung out to 7 ns          constraints; plumbago +0.902 ns
4      Solver routed setup +0.013 ns against      A weak gate left driving 0.1 pF at the end  Repair round on the extracted layout
       +0.363 ns on global routes                 of a lane path after detailed routing       under 0.1 ns of slack; +0.299 ns
5      Solver workload power 46.35 mW, over the   The clock tree of sizes 8 and 16 alone      Tree buffers and inverters of size 4 too:
       46.0 mW goal                               drew 10.6 mW                                44.66 mW, clock 9.0 mW
6      Global route overflow (15 edges, then 3)   Horizontal tracks where the coefficient     Metal5 whole, a fifth of Metal3 held
                                                  read buses meet the lanes                   back: no overflow before repair
7      Sign-off clocks: 164 ps of clock slew at   A size-4 leaf buffer with a spare flop's    The tree builder bounds sink slew to
       five registers, typical corner (150 ps     leaf buffer added behind it                 0.15 ns at the slow corner: clocks pass,
       allowed)                                                                               44.99 mW
8      Sign-off parasitics: spare_51_low_1 has    Sign-off's extraction split the net at a    The net is routed once more in the
       partial parasitics at every corner         junction of two Metal2 segments and a       finished layout (ROUTE_AGAIN): the
                                                  via, where the layout tool's extraction     check passes, setup unchanged
                                                  joined it
=====  =========================================  ==========================================  ==========================================

A power recovery pass after the tree's repair (``repair_timing
-recover_power``) was tried for run 5 and changed no cell, so it was taken
out again. A lower setup margin for the tree's repair (0.15 ns) left the
power at 46.35 mW.

6. Read path and clock advance
==============================

The tree clocks each SRAM ahead of its wrapper's registers by 0.599 to
0.678 ns at the slow corner (0.640 ns on average, ``cts_macro_clock.rpt`` of
the clean-checkout run), against the planned 0.6 ns. With the extracted
parasitics of that routed solver, ``make solver-read-paths`` gives +0.385 ns
for the worst read capture (u_coef_b2) and +0.605 ns for the best of the 16
macros' worst captures (u_sincos_table), against about +0.64 and +0.61 ns
before wire by the floorplan document, section 7.2.

7. Sign-off
===========

A clean checkout of commit 70af89b ran
``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in 1 h 44 min::

    SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record
    FLAT TIMING PASS
    sum VDD_SW at 1.25 x power: 2.94 mV, 0.245%                PASS
    sum VSS at 1.25 x power: 5.99 mV, 0.499%                   PASS
    sum VDD at 1.25 x power: 1.21 mV, 0.101%                   PASS
    BIST 19.48 mW against the workload's 44.99 mW              PASS
    SIGN-OFF RUN: ALL PASSED

Every own check passed in that run: flat timing in every mode and corner,
the IR sum, the scan shift simulation, the chain and floorplan checks, the
four-state reset run, the isolation and BIST runs on the final netlists, the
views checks, the shift budgets, the spare check and its spoiled copies, and
all seven wrong HALT_SAT variants failing test=halt. runs/signoff.csv holds
the recorded figures. In the same checkout ``signoff run --release`` gave::

    SIGNOFF PASS solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

and ``signoff lock`` gave LOCK PASS (0 of 125 locked files missing or
changed).

The solver's global route has no overflow. The incremental global route
after the repairs on global routes reports five gcell edges at one track
over, which the detailed router cleared with no violation.

8. Before and after
===================

The following table compares release 1.5 at 120 MHz (clean checkout of
149c56b) with release 1.6 at 135 MHz (clean checkout of 70af89b).

=======================================  ============================  ============================
Figure                                   Release 1.5, 8.333 ns         Release 1.6, 7.407 ns
=======================================  ============================  ============================
Setup, solver, slow (sign-off)           +0.657 ns                     +0.293 ns
Hold, solver, fast (sign-off)            +0.070 ns                     +0.062 ns
Setup, plumbago, slow (sign-off)         +0.998 ns                     +0.818 ns
Hold, plumbago, fast (sign-off)          +0.086 ns                     +0.225 ns
Flat setup and hold                      +0.578 ns, +0.060 ns          +0.300 ns, +0.117 ns
Flat clock gating checks                 +1.377 ns, +0.296 ns          +0.789 ns, +0.255 ns
Workload power, solver                   39.16 mW                      44.99 mW
Workload power, plumbago                 41.32 mW                      47.20 mW
Memory BIST power, solver                17.66 mW                      19.48 mW
Synthesized cells, solver (sign-off)     42,109                        45,585
Cell area, solver                        0.987 mm2                     1.038 mm2
Placed flat utilization                  50.7%                         51.5%
Instances as routed                      57,535                        64,706
IR at 1.25x: VSS, VDD_SW, VDD            0.452%, 0.217%, 0.109%        0.499%, 0.245%, 0.101%
Insertion, flat, clk and axi_clk         2.262 ns, 2.197 ns            2.252 ns, 2.286 ns
clk to the solver pin, inside            0.361 ns, 1.900 ns            0.343 ns, 1.910 ns
Scan chains                              28 of 294 to 306 (3.9%)       28 of 291 to 306 (4.9%)
Coverage, solver and plumbago (lines)    99.14%, 98.41%                99.14%, 98.41%
Mutants, solver and plumbago             30 of 30, 29 of 30            30 of 30, 29 of 30
=======================================  ============================  ============================

The power grows by the clock's ratio (1.125) and 2% more, mostly in the
provable netlist's logic and the repair buffers.

.. image:: ../doc/images/solver_routed.png
   :width: 480

9. Not checked, not met
=======================

* Release 1.5's final netlist is not proven equal to the fold's synthesized
  netlist: the link from release 1.5's reference netlist to the RTL stayed
  open after 9,000 s with 71 product points undecided (section 2), and
  ``make fold-proof`` fails on it. The fold itself rests on
  ``make fold-check``, the locked testbench and the sign-off's equivalence
  and rtl checks of the new layout.
* The real-time feed is simulated at 240 cycles a step only. The 216-cycle
  step rests on the back-to-back figure of 65 cycles.
* The six-lane build was not run.
* ROUTE_AGAIN names its net by hand from a sign-off report. No stage of the
  flow reads the layout as sign-off's extraction does, so a net split there
  is found only at sign-off.
* The incremental global route after repair has five edges at one track
  over (section 7).
* The DRC deck's density rules did not run at either level.
* Three clean-checkout runs were stopped on the way: one during layout for
  the route setting of row 6, one on the clocks check (row 7) and one on
  the parasitics check (row 8) of section 5.
