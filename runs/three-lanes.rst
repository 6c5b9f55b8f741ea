.. ===========================================================================
.. three-lanes.rst : closure of both levels at three lanes
.. ===========================================================================

##################################
Three lanes, both levels laid out
##################################

1. Cause
========

The second pass signed off both levels at six lanes with 83,967 placed
instances (81,918 in the solver and 2,049 at plumbago), 2.6 times the
requirements' estimate of about 32,000. The number of lanes is the
requirements' sizing parameter, and three is the legal value nearest that
size, so NUM_LANES was set to 3 and the frozen RTL reopened for that reason
(specification, section 8). Lane l serves rows and modes l and l + 3, only
u_lane0 to u_lane2 are built, and the solver's scan chains were counted again
from its new flop count.

2. First synthesis at three lanes
=================================

The following table gives the cells by unit from ``make unit-counts`` at
commit 5b982bd, with the exponential unit still on its four multipliers, next
to the six-lane counts of run record first_synthesis.

====================  =================  ===================  =======================  ==================
Unit                  Six lanes (cells)  Three lanes (cells)  Area (um2), three lanes  Flops, three lanes
====================  =================  ===================  =======================  ==================
lane, each            6,065              7,090 to 7,139       90,156 to 91,032         605
lanes, all            36,390             21,339               271,726                  1,815
exp_unit              25,372             24,480               321,880                  2,405
state_hub             2,287              2,135                33,211                   330
lane_ctrl             429                569                  9,260                    107
bank_ctrl             2,467              2,524                33,426                   246
mem_bist              1,081              1,118                16,094                   136
edge_fifo, sequencer  1,182              1,169                19,537                   235
solver, hierarchy     72,998             57,113               .                        8,314
====================  =================  ===================  =======================  ==================

A lane that serves two rows keeps one multiplier and its accumulators and
gains the second row's registers (173 flops), so three lanes hold 59% of the
cells of six. The flat solver netlist has 55,983 cells and 8,314 registers,
0.852 mm2 of cells beside the 1.487 mm2 of macros.

3. Floorplan
============

The die was derived again from the placed cell area, 1.014 mm2 in the solver
and 0.028 mm2 at plumbago, with the 1.487 mm2 of macros at 52% flat, which
gives 4.86 mm2 of core, about 2,790 x 1,745 um at 1.6:1. The floorplan
document, section 8.1, gives the derivation. The first floorplan at that size
placed with +0.634 ns of slack at the slow corner, and the flat figure over
the planned die was 52.2%.

Global routing of the solver with the adjustments of the six-lane layout
(0.65 on Metal2, 0.5 on Metal3 and 0.15 above) ended with an overflow of
5,132 tracks, 3,712 of them on Metal2 and 1,347 on Metal4. The detailed route
still ended with no violation. To see the real shortage, the same placement
was routed globally with other adjustments and with changes of the floorplan.

=============================================  ======================  ==========
Floorplan and adjustments (Metal2, 3, 4, 5)    Overflow (M2, M3, M4,   Total
                                               M5)
=============================================  ======================  ==========
Gaps 170 um, column 250 um; 0.65 0.5 .15 .15   3712, 70, 1347, 3       5,132
Same; 0.3 on every layer                       112, 4, 585, 4          705
Same; 0.5 0.4 .15 .15                          1472, 8, 863, 3         2,346
Gaps 190, column 210; 0.3 on every layer       221, 6, 664, 6          897
Gaps 200, column 190; 0.3 on every layer       488, 15, 1082, 26       1,611
Gaps 170, column 250; 0.3 0.3 0.05 0.05        5, 0, 8, 0              13
Same; 0.4 0.3 0.0 0.1                          11, 0, 0, 0             11
Soft blockages in the bank gaps; 0.3 all       103, 3, 297, 7          410
Soft blockages; 0.4 0.3 0.05 0.1               14, 0, 5, 0             19
Soft blockages; 0.3 0.3 0.0 0.1 (kept)         1, 0, 0, 0              1
Soft blockages; 0.25 0.3 0.0 0.1               .                       3
=============================================  ======================  ==========

At 0.3 on every layer the overflow lay in vertical tracks of the gaps between
bank columns, at the heights of the A banks of band 2 (x 1,450 to 1,650 um,
y 1,000 to 1,200 um) and of the B banks of band 1 (x 2,050 to 2,250 um,
y 500 to 700 um), and in the upright channel west of the banks. These carry
every wire between the lanes and the hub in the middle region and the
wrappers in the band channels. Widening the gaps at the cost of that channel
made it worse, so both are short of vertical tracks. Two changes cured it:
soft blockages over the bank gaps keep cells, and their Metal2 pins, out of
the throats, and Metal4, which holds no cell or macro pin, is no longer cut.
Metal2 and Metal3 keep the 30% cut that pin access needs. With both, global
routing ends with one track of overflow, at a macro corner of the upright
channel, and the detailed route has no violation. The experiments ran at
three or four threads; the kept setting gave the same figures at eight.

4. Throughput figure
====================

LOOP_MAX counted a gap only when the next results were already waiting at the
earlier state write. A late exponential unit therefore hid its own gaps: with
its results delayed to 65 cycles after acceptance, every gap was 66 cycles
and the figure read 0. LOOP_MAX now counts a gap when the next sub-interval
has entered the exponential unit by the earlier write (commit 95aadb5). A
scratch copy whose unit answers 81 cycles after acceptance now fails the
workload run:

.. code-block:: text

   FIGURE sub_interval_cycles 82
   BENCH FAIL [workload] t=1430764000 cycle=171678: LOOP_MAX 82 exceeds 76 cycles

5. First sign-off at three lanes
================================

The sign-off command ran on both levels of the layout of commit e7a7bcb,
before the exponential unit was rescheduled. Every check passed except the
record check, which compares with the six-lane figures of runs/signoff.csv,
and at plumbago the levels check, which follows the solver's verdict.

==============================  ===============  ===============
Figure                          solver           plumbago
==============================  ===============  ===============
Setup slack, worst (ns)         +0.475           +0.794
Hold slack, worst (ns)          +0.077           +0.094
Placed cells                    67,219           2,062
Power, workload (mW)            55.46            57.28
Static IR drop, own share       0.028%           0.413%
Die (um)                        2,684.6 x        2,799.8 x
                                1,617.8          1,742.6
==============================  ===============  ===============
