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

6. Exponential unit on two multipliers
======================================

The lanes' loop at three lanes is 65 cycles, so the exponential unit no
longer needs four multipliers to finish in 37 steps. Its 15 products a mode
were rescheduled onto two (commit 84e1fea), in groups of four steps with the
modes four steps apart, and its results stay bit-identical to the model on
the unit testbench (318,011 checks, and 10,000 descriptors at each of five
seeds and three tables). The schedule search gave 57 as the lowest last step,
so ex_valid rises 58 cycles after the handshake, against the 65 allowed. Each
figure below is from ``make unit-counts`` and, for the slack, from a routed
solver at the slow corner built for the comparison.

================================  ==============  ==============
Figure                            Four            Two
                                  multipliers     multipliers
================================  ==============  ==============
Cells                             24,375          19,402
Area (um2)                        320,825         264,641
Flops                             2,405           2,126
Last step, ex_valid after         36, 37 cycles   57, 58 cycles
Worst routed slack in u_exp (ns)  +0.435          +0.519
================================  ==============  ==============

Three changes came from the routed timing of the first two-multiplier
version: the sine-cosine word is held in a local copy for u_mul_wide, EA and
NPHI share one fraction select, and the D normalizer has its own parity flop.
One sampled mutant in the unit survived the top-level testbench (an operand
select bit of u_mul_main stuck at 0, which changes Im D by at most 2^-29 and
rarely reaches its 16-bit mantissa). The unit testbench catches it with its
exact probe of D (233 of 12,000 modes), but that bench is not part of the
sign-off command's draw.

With the new unit the solver's flops fell from 8,314 to 8,035, and its 27
chains hold 290 to 299 flops beside chain 0's 306 at plumbago, a spread of
5.2% (make chain-check).

7. Clock tree inside the solver
===============================

The flat timing script failed on the first layout with the new unit: the
latest register of the solver was clocked 2.215 ns after the partition's clk
pin at the slow corner, over the partition's 2.2 ns share of the 3.0 ns
(the whole was 2.566 ns, with 0.313 ns to the pin).

.. code-block:: text

   func     slow  setup  +0.392 ... clk 1.722/2.403/2.566 skew 0.844 ... pin 0.313 inside 2.215  FAIL (inside solver 2.215)
   FLAT TIMING FAIL

At the tree stage the registers' latest arrival was 2.379 ns. The tree
builder had taken small buffers for the many levels under the 8-sink
clusters. Three settings were tried at the tree stage alone.

=============================================  ==============  ======
Setting                                        Latest (slow)   Spread
=============================================  ==============  ======
All buffers and inverters, skew bound 0.15 ns  2.379 ns        0.171
Skew bound 0.3 ns                              1.925 ns        0.216
Strong buffers and inverters only (kept)       1.992 ns        0.187
=============================================  ==============  ======

The strong cells alone were kept, since they leave the skew bound as it was.
The SRAM advance stays at 0.559 to 0.687 ns at the tree stage.

8. Sign-off from a clean checkout
=================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran on a clean checkout of
commit 2c6f1a9 and rebuilt both levels to GDS in 45 minutes. The solver's
sign-off passed. plumbago's run refused to start, because a stray process of
an earlier run, stopped by hand, had written into its report folder
(``SIGNOFF ERROR: build/signoff/plumbago holds files that signoff did not
write``), and ``make ir-sum`` failed for want of that report. Once the stray
process was ended and the folder removed, ``make signoff-plumbago`` and
``make ir-sum`` were run again in the same checkout on the same layouts, and
both passed. Every other own check of that run passed.

.. code-block:: text

   SIGNOFF PASS solver: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING PASS
   sum VSS at 1.25 x power: 7.14 mV, 0.595%                   PASS
   BIST 33.71 mW against the workload's 57.41 mW              PASS
   IR SUM PASS
   LEF CHECK PASS (tolerance 0.0025 um)
   LIBERTY CHECK PASS (tolerance 0.01 ns)
   UPF CHECK PASS

The record check is not applicable in a recording run, which wrote these
figures to runs/signoff.csv. The following table sets them beside the six-lane
sign-off of run record second-pass.

=================================  =================  =================
Figure                             Six lanes          Three lanes
=================================  =================  =================
Cells, synthesized (solver)        70,287             50,398
Cells, routed (solver, plumbago)   81,918, 2,049      62,069, 2,086
Cell area, routed (solver)         1.27 mm2           1.03 mm2
Die                                2,900.2 x 1,810.6  2,799.8 x 1,742.6
                                   um, 5.25 mm2       um, 4.88 mm2
Flat utilization, placed           52.6%              51.6%
Power, workload (solver)           63.40 mW           57.41 mW
Setup slack, solver / plumbago     +0.585 / +1.038    +0.595 / +1.137
Hold slack, solver / plumbago      +0.038 / +0.089    +0.043 / +0.098
IR at 1.25x, VSS                   0.617%             0.595%
IR at 1.25x, VDD_SW                0.336%             0.301%
IR at 1.25x, VDD                   0.083%             0.110%
Global-route overflow (solver)     5,445              4
Throughput figure                  39 of 40           65 of 76
Scan chains                        31, 300 to 306     28, 290 to 306
=================================  =================  =================

Mutants were drawn again at three lanes. The solver kept 28 of 30 (18 of 20
control); its survivors are lane 1's dim_f_e bit 0, the sine-cosine table's
men_q reset and the BIST write during reads, which escape as at six lanes
(run record second-pass, section 4), and the u_mul_main operand select of
section 6. plumbago kept 27 of 30 (17 of 20 control), within the bars. Its
survivors are u_coef_a0.bist_wen_q and the u_coef_b0 clock gate enable, as
at six lanes, u_eigen_a.ren_q stuck at 1 (it only captures the written word
on writes, and every use follows a new read), and three in the new
exponential unit (a schedule compare of the u_mul_main operand selects, one
bit of its operand select and one bit of the sine-cosine index). The three
in the exponential unit were not analysed further, and no test was added for
them.

9. Not checked
==============

The DRC deck's density rules did not run at either level. The solver is a
black box in plumbago's DRC and LVS and is checked in its own run. plumbago's
slack check times the solver by its Liberty views, and the flat timing
script covers the paths through both netlists.
