.. ===========================================================================
.. release-1.1.rst : release 1.1 of plumbago at three lanes
.. ===========================================================================

###########
Release 1.1
###########

1. Build
========

Release 1.1 is commit ff48b54. Its RTL and UPF are those of release 1.0
(commit 2c6f1a9). It adds the macro pin activity rules and their checks in
the testbench, the reset sweep and the rotation case (run record
mutant-survivors), the shift-mode port budgets from one source, and the
locked die goal of the outline at freeze.

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran on a clean checkout of
that commit. It rebuilt both levels to GDS, ran the sign-off command on each
level, the BIST power run and every own check. The release bars were then
applied to the same layouts with ``signoff run --release``, each level in a
run of its own with its own output folder.

A first clean-checkout run, at commit 84e31ce, failed plumbago's gate-level
runs of the synthesized netlist from random starts (run record
mutant-survivors, section 3). Its solver sign-off and every own check
passed. The testbench models were corrected in ff48b54, and the run below is
the second, from a new checkout.

2. Sign-off runs
================

Both levels passed. The following lines are from the sign-off runs of the
clean checkout of ff48b54 (``make signoff`` took about 50 minutes on 8 threads,
most of it in the solver's DRC). With ``--record`` the run wrote the same
figures that runs/signoff.csv already held, so that file did not change.

.. code-block:: text

   solver
   PASS  bench        13 of 13 items passed, 28 s
   PASS  slack        36 of 36 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 192 s
         note: survivor 14 (all): rtl/lane.sv:120: u_array.u_lane1.dim_f_e[0] inverted
   PASS  gatesim      20 of 20 items passed, 539 s
   PASS  lvs          11 of 11 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1940 s
   SIGNOFF PASS solver: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

   plumbago
   PASS  slack        66 of 66 items passed, 38 s
   PASS  bench        14 of 14 items passed, 102 s
   PASS  gatesim      20 of 20 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 393 s
         note: survivor 23 (all): rtl/exp_unit.sv:164: u_solver.u_exp.step_next[4] stuck at 0
         note: survivor 98 (control): rtl/exp_unit.sv:347: u_solver.u_exp.place[1] stuck at 1
   PASS  drc          3 of 3 items passed, 429 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record

The following table gives the main figures of the run, which equal those of
release 1.0.

========================  ==================  ==================
Figure                    solver              plumbago
========================  ==================  ==================
Setup slack, slow         +0.595 ns           +1.137 ns
Hold slack, fast          +0.043 ns           +0.098 ns
Power                     57.41 mW            59.59 mW
Outline area              4.343 mm2           4.879 mm2
Mutants caught            29 of 30, 20 of 20  29 of 30, 19 of 20
Lines, branches covered   99.1%, 98.0%        98.4%, 96.9%
========================  ==================  ==================

3. Release runs
===============

``signoff run --release signoff/solver.toml`` and then
``signoff run --release signoff/plumbago.toml`` ran in that checkout, each
with its own output folder under build/signoff-release, and both passed. The
record check compared each level's figures with runs/signoff.csv.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 172 s
   PASS  drc          3 of 3 items passed, 724 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   PASS  mutants      2 of 2 items passed, 377 s
   PASS  drc          3 of 3 items passed, 411 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the release runs equal those of the sign-off runs, the die of
4,878,945 um2 among them, against the goal of 4,879,000 um2.

4. Own checks
=============

Every own check of ``make signoff`` passed, ``make budget-check`` among
them. The following lines are from the same run.

.. code-block:: text

   func     slow  setup  +0.606  hold  +0.160  clk 1.356/2.032/2.158  pin 0.366 inside 1.792  PASS
   func     fast  setup  +3.237  hold  +0.041  clk 0.578/0.853/0.914  pin 0.151 inside 0.763  PASS
   FLAT TIMING PASS
   sum VDD_SW at 1.25 x power: 3.62 mV, 0.301%                PASS
   sum VSS at 1.25 x power: 7.14 mV, 0.595%                   PASS
   sum VDD at 1.25 x power: 1.32 mV, 0.110%                   PASS
   BIST 33.71 mW against the workload's 57.41 mW              PASS
   scan: PASS
   xprop: PASS
   isolation: PASS
   bist_netlist: cycle 36098: BIST_RESULT 0: all sixteen macros passed
   LEF CHECK PASS (tolerance 0.0025 um)
   LIBERTY CHECK PASS (tolerance 0.01 ns)
   UPF CHECK PASS
   PASS signoff/plumbago.toml agrees with constraints/plumbago_shift.sdc
   PASS signoff/solver.toml agrees with constraints/solver_shift.sdc

5. Not checked
==============

The DRC deck's density rules did not run at either level. Plumbago mutant 23
and solver mutant 14 survive without a proof, and ``make mutant-proofs``,
which is not part of ``make signoff``, fails on them.
