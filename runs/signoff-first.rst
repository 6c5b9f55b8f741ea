.. ===========================================================================
.. signoff-first.rst : first whole sign-off of both levels
.. ===========================================================================

#################################
First whole sign-off, both levels
#################################

1. Run
======

Both levels were taken from the RTL of commit 9f6ce46 through synthesis,
floorplan, scan-flop swap, grid, placement, clock tree, routing and GDS
(``make solver-finish solver-views plumbago-finish``), with the scan flops
swapped but no chain stitched. The sign-off command then ran in full on each
level, the solver first (43 minutes, most of it DRC) and the top on the
solver's views (7 minutes).

.. code-block:: text

   signoff run signoff/solver.toml -j 8
   signoff run signoff/plumbago.toml -j 8

2. Results
==========

The following table gives the verdict of every check that did not pass on
both levels.

=============  ==========================  ====================================
Check          solver                      plumbago
=============  ==========================  ====================================
structure      fail: 9,129 open scan       fail: 304 open scan inputs,
               inputs, constant scan_out,  scan_out[0] constant
               reserved edge_data bits
constrained    fail: 9,129 scan inputs     fail: 304 scan inputs unconstrained
               unconstrained
crossings      pass                        fail: solver scan_out to the chip's
                                           scan_out unlisted
drc            pass (0)                    fail: 96 TopMetal2 pins off the
                                           5 nm grid at the supply taps
levels         n/a                         fail: the solver's run is FAIL
record         error: no runs/signoff.csv  error: no runs/signoff.csv
=============  ==========================  ====================================

Every other check passed on both levels, among them bench, gatesim, coverage,
mutants, equiv, rtl, slack, clocks, electrical, routing, antenna, grid, power,
ir and lvs. The main figures were:

==============================  ===============  ===============
Figure                          solver           plumbago
==============================  ===============  ===============
Setup slack, worst (ns)         +0.461           +0.170
Hold slack, worst (ns)          +0.131           +0.097
Clock latency (ns)              1.789            2.181
Clock skew (ns)                 0.253            0.151
Placed cells                    82,177           1,985
Power, workload (mW)            80.26            82.77 (all)
Static IR drop                  0.033%           0.554%
Router violations               0                0
DRC violations                  0                96
==============================  ===============  ===============

Some lines from the top's report:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 354 s
           fail rule/topmetal2_pin_Offgrid: 96 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2020.11, 1739.34) in plumbago ...
   PASS  ir           3 of 3 items passed, 228 s
   PASS  lvs          10 of 10 items passed, 260 s

3. Diagnosis and fixes
======================

The scan items follow from the chains not yet being stitched. The stitch by
location after global placement (runs/scan-chains.rst) closes them, apart
from the balance of chain 0 against the solver's chains.

The top's DRC markers are the supply tap pins. Each tap's centre was placed
at an even share of the die width, which falls off the 5 nm grid, and the
drawn pin shape kept it. The grid script now snaps the tap centre and half
width to the manufacturing grid.

4. Not checked
==============

The memory BIST power was not part of this run, since the power check runs
the workload alone. The record check has no baseline until a run with
--record is committed.

5. Second run of the solver, chains stitched
============================================

After the chains were stitched (runs/scan-chains.rst) and the top's tap pins
put on the grid, both levels were rebuilt from commit 2059aee and the solver
was signed off again with ``signoff run signoff/solver.toml -j 10 --record``,
which wrote the solver's rows of runs/signoff.csv.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 36 s
   PASS  constrained  19 of 19 items passed, 257 s
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  drc          3 of 3 items passed, 2184 s
   SIGNOFF PASS solver: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The following table gives the solver's figures of the two runs.

==============================  ===============  ===============
Figure                          First run        Second run
==============================  ===============  ===============
Setup slack, worst (ns)         +0.461           +0.249
Hold slack, worst (ns)          +0.131           +0.069
Clock latency (ns)              1.789            1.816
Clock skew (ns)                 0.253            0.293
Placed cells                    82,177           81,926
Power, workload (mW)            80.26            63.00
Static IR drop                  0.033%           0.030% (0.36 mV)
DRC and router violations       0 and 0          0 and 0
==============================  ===============  ===============

The chains cost 0.21 ns of setup on the worst functional path, which lies
between the lane controller's coefficient hold register and the partial
products of lane 2. The workload's power fell from 80.3 to 63.0 mW between
the runs. The testbench changed between them, and the cause of the drop was
not analysed, so the IR summation of runs/ir.rst still rests on the first
run's 80.3 mW.
