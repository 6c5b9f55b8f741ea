.. ===========================================================================
.. ir.rst : static IR drop of both levels and its feed points
.. ===========================================================================

##################################
Static IR drop of both levels
##################################

1. Cause
========

The limit is 2% of 1.2 V per rail at 1.25 times the workload's power, shared
as 1.0% inside the solver and 0.6% at plumbago at the workload's own power
(section 5 of the floorplan document). Each level's sign-off judges only its
own share, so the two have to be added per rail: VDD_SW and VSS through both
levels, VDD at plumbago alone.

Neither sign-off configuration had a power section, so each run fed its rails
over all of its pins on their top layer. At the solver those are the 109
VDD_SW and 110 VSS TopMetal1 pins, each held at the supply along its whole
1,660 um. At plumbago they are, besides the ten taps of each rail, a 2 um
stub that the grid leaves at both die edges of every TopMetal2 strap: 70
shapes on VDD, 66 on VDD_SW and 68 on VSS. Neither is how the chip is fed.

2. Feed points
==============

``scripts/ir_sum.py --write-sources`` now writes the power sections of both
configurations from the routed DEF files.

For the solver it takes the TopVia2 arrays of the VDD_SW and VSS special nets
of plumbago's DEF, moves them by u_solver's origin (10.08, 113.4 um, not
turned) and keeps those that land on a TopMetal1 pin of the same net in the
solver's DEF. For plumbago it takes the TopMetal2 tap pins that do not touch
the die's edge.

==========  ======  =================================  ==================================
Level       Rail    Before                             Set
==========  ======  =================================  ==================================
solver      VDD_SW  109 TopMetal1 pins, whole length   3,052 landing points
solver      VSS     110 TopMetal1 pins, whole length   2,970 landing points
plumbago    VDD     70 TopMetal2 pin shapes            10 taps, y 21.34 and 1761.34 um
plumbago    VDD_SW  66 TopMetal2 pin shapes            10 taps, y 161.34 and 1781.34 um
plumbago    VSS     68 TopMetal2 pin shapes            10 taps, y 61.34 and 1741.34 um
==========  ======  =================================  ==================================

The taps stand at x = 290.016, 870.048, 1450.080, 2030.112 and 2610.144 um on
the northernmost and southernmost strap of each rail. Sign-off validates both
configurations. ``make ir-sum`` checks that the configured points still match
the DEF files, and that each run was fed at them.

3. Results
==========

The whole sign-off run of the solver had passed its ir check before the feed
points were set, and so was fed over its pins:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 762 s
           note: static, with ideal supplies: VDD_SW over its 109 pin shapes on TopMetal1; VSS over its 110 pin shapes on TopMetal1

A run of the power and ir groups alone (``--only power,ir``, into ``build/flat/signoff_solver``) then
judged the same layout with the landing points:

.. code-block:: text

   PASS  power        3 of 3 items passed, 200 s
   PASS  ir           2 of 2 items passed, 576 s
           note: static, with ideal supplies: VDD_SW at the 3052 points of power.sources; VSS at the 2970 points of power.sources
   figures: power_mw=80.258

The power is that of the run test=workload in the func mode at the typical
corner. The following table gives the worst drop at a cell, read from the
voltage files, at that power.

========  ======  ====================  ====================  =======
Level     Rail    Fed over the pins     Fed at the landings   Share
========  ======  ====================  ====================  =======
solver    VDD_SW  0.398 mV (0.033%)     0.402 mV (0.034%)     1.0%
solver    VSS     0.385 mV (0.032%)     0.389 mV (0.032%)     1.0%
plumbago  all     not run               not run               0.6%
========  ======  ====================  ====================  =======

The TopMetal1 straps are stiff enough that feeding them every 60 um instead
of along their whole length adds only 4 uV.

plumbago has no sign-off run yet, so no rail can be summed and the script
fails:

.. code-block:: text

   share solver   VDD_SW 0.034% at workload power             PASS
   share solver   VSS    0.032% at workload power             PASS
   input plumbago                                             FAIL  build/signoff/plumbago/report.json is missing: the plumbago sign-off run has not been run
   sum VDD_SW at 1.25 x power                                 FAIL  missing plumbago (solver alone 0.503 mV)
   sum VSS at 1.25 x power                                    FAIL  missing plumbago (solver alone 0.486 mV)
   sum VDD at 1.25 x power                                    FAIL  missing plumbago
   BIST power against the workload's: not measured            FAIL  the sign-off power check runs only +test=workload; give --bist with a run whose workload is the BIST
   IR SUM FAIL

At 1.25 times the workload's power the solver alone takes 0.503 mV of the
24.0 mV on VDD_SW.

4. Memory BIST
==============

The floorplan document holds the grid good during BIST because BIST stays
below the workload's power. The sign-off power check measures one run, the
workload, and the bench's test=bist run gets no power figure. The comparison
is therefore not measured and its line fails. ``--bist FOLDER`` compares a
run whose power workload is the BIST, once one exists.

5. Failure runs
===============

With no report of either level, while the solver's whole run was still going,
the script failed on both inputs. Once that run had finished, ``make ir-sum``
on its folder failed on the feed as well, since the run predates the feed
points:

.. code-block:: text

   run  solver   VDD_SW fed over 109 pin shapes on TopMetal1  FAIL  the run predates the feed points; run power and ir again
   run  solver   VSS    fed over 110 pin shapes on TopMetal1  FAIL  the run predates the feed points; run power and ir again

The figures quoted above come from ``make ir-sum IR_SOLVER=build/flat/signoff_solver``. ``make ir-sum BAD=1`` sums a copy of the
solver's run with its worst VDD_SW terminal 24 mV lower, and fails on the
solver's share:

.. code-block:: text

   ir-sum: bad input, build/flat/ir_bad/signoff_solver with one VDD_SW terminal 24 mV below the run's lowest
   share solver   VDD_SW 2.034% at workload power             FAIL  over its 1.0%
   IR SUM FAIL

A made-up plumbago folder outside the repository, used once to try the
summation lines, gave no figure recorded here.

6. Not checked
==============

plumbago's drop, and with it every sum, awaits its sign-off run. The sum
adds the worst node of each level, which bounds the rail's drop from above.
Only the typical corner and the workload's activity were run, current
density is not judged, and the chip's drop up to the taps is outside the
budget. The feed points follow the present routed layouts; a rebuild that
moves the grid or the partition makes ``make ir-sum`` fail until they are
written again.
