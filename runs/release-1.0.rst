.. ===========================================================================
.. release-1.0.rst : release 1.0 of plumbago at three lanes
.. ===========================================================================

###########
Release 1.0
###########

1. Build
========

Release 1.0 is the three-lane design of commit 2c6f1a9. Its layouts come from
``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` on a clean checkout of that
commit (run record three-lanes, section 8), in which both levels gave
SIGNOFF PASS and every own check passed. The hand-off views were built in the
same checkout by ``make views`` and judged by the view checks of the same
run. The release bars of the sign-off command were then applied to those
layouts with ``signoff run --release``, each level in a run of its own.

2. Release runs
===============

``signoff run --release signoff/solver.toml`` and then
``signoff run --release signoff/plumbago.toml`` ran in that checkout, each
with its own output folder, and both passed. With the recorded figures in
place, the record check now compared each level's figures with
runs/signoff.csv and passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 247 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   PASS  drc          3 of 3 items passed, 425 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the release runs equal those of the sign-off runs: solver
setup +0.595 ns and hold +0.043 ns, plumbago +1.137 ns and +0.098 ns, die
4.879 mm2 against the goal of 4.95 mm2, throughput figure 65 against 76.

3. Sign-off reports
===================

The following lines are from the sign-off runs of the clean checkout.

.. code-block:: text

   solver
   PASS  bench        13 of 13 items passed, 32 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 320 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  lvs          11 of 11 items passed, 861 s
   PASS  drc          3 of 3 items passed, 2118 s
   SIGNOFF PASS solver: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

   plumbago
   PASS  slack        66 of 66 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  ir           3 of 3 items passed, 309 s
   PASS  lvs          10 of 10 items passed, 339 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  drc          3 of 3 items passed, 441 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record

4. Own checks
=============

The following lines are from the own checks of the same run.

.. code-block:: text

   FLAT TIMING PASS
     func slow: setup +0.606, hold +0.160, clk latest 2.158, pin 0.366, inside 1.792
     func fast: setup +3.237, hold +0.041
   IR SUM PASS
     sum VDD_SW at 1.25 x power: 3.62 mV, 0.301%
     sum VSS at 1.25 x power: 7.14 mV, 0.595%
     sum VDD at 1.25 x power: 1.32 mV, 0.110%
     BIST 33.71 mW against the workload's 57.41 mW
   chain check: 28 chains of 290 to 306 flops (spread 5.2%)
   scan: PASS (every chain of both levels shifts)
   xprop: PASS (no control output unknown after reset)
   isolation: cycle 30162: rail down: solver outputs and flops forced unknown
   isolation: cycle 30281: held sample kept and taken, then one zero sample while isolated
   isolation: cycle 60322: stepping after the second power-up: 8 samples and the states match
   isolation: PASS
   bist_netlist: cycle 36098: BIST_RESULT 0: all sixteen macros passed
   bist_netlist: PASS
   LEF CHECK PASS (tolerance 0.0025 um)
   LIBERTY CHECK PASS (tolerance 0.01 ns)
   UPF CHECK PASS

The isolation and BIST runs are exit criteria 2 and 3 of the requirements,
each run on the final netlists of both levels (make isolation-netlist,
make bist-netlist).

5. Views
========

``make views`` builds into build/views the merged GDS of plumbago, its LEF
abstract with the TopMetal2 supply taps, Liberty models at the slow, typical
and fast corners, the final netlist with scan, SPEF at each corner, the SDC of
the func, shift and standby modes and the UPF. The solver's views come from
``make solver-views``, and plumbago's sign-off takes the solver from them:
its levels check reads the solver's passing report, its macros check compares
the solver's LEF and Liberty with the layout, and its slack check times the
solver by its Liberty views. The integration notes give what a chip needs to
take plumbago the same way.

6. Open items and not checked
=============================

signoff/pending has no item, and the testbench has no pending list. Four
mutants survive at the solver and six at plumbago, within the bars (run
record three-lanes, section 8). The DRC deck's density rules did not run at
either level.
