.. ===========================================================================
.. sized_floorplan.rst : floorplan sized from the first synthesis
.. ===========================================================================

############################
Floorplan sized by the cells
############################

1. Cause
========

The first floorplan took the channel heights of the architecture plan, which
assumed 0.68 mm2 of cells on a die of 2,600 x 1,620 um. The solver netlist
has 1.02 mm2 before scan and 1.20 mm2 once placed. On that floorplan, a
partition of 2,234 x 1,349 um, global placement stopped at once, since the
cells needed 101.6% of the rows left between the macros.

2. Fix
======

The die was grown to hold the flat utilization of 52%, at the same ratio of
1.6: (1.23 mm2 of cells + 1.49 mm2 of macros) / 0.52 = 5.2 mm2 of core, so
2,900 x 1,810 um. The partition keeps the north-west corner and leaves the
always-on rows a strip of 100 um along the south edge and 80 um along the
east edge. Inside it the macro arrangement of the plan is unchanged, and the
channels take the cells of the units that face them at about 65% density.

The following table gives the channels, each measured between macro edges
(a 10 um halo on each side holds no rows).

=====================================  =========  =========  ======================
Channel                                Plan (um)  Now (um)   Holds
=====================================  =========  =========  ======================
Sequencer, south-west corner           150        150        u_seq, edge port
Eigen A to eigen B                     120        342        u_exp, eigen wrappers
Sine-cosine to exponential table       120        342        u_exp, table wrappers
West column to east region (upright)   60         300        u_exp, u_bank
Lanes 0-2 and lanes 3-5 (each)         200        330        u_laneN, coef wrappers
State hub, between the bands           120        194        u_hub, u_loop, u_bist
Gaps between banks of a row            40         195        hub to lane wiring
=====================================  =========  =========  ======================

The partition is 2,784 x 1,682 um, its core 2,764 x 1,659 um. Each
lane channel holds 1,640 x 310 um of rows for about 0.32 mm2 of lane and
wrapper cells, and the gaps between banks add rows where the hub reaches the
channels. The west column is set to 250 um per channel and takes the height
that the east region needs beyond it, 92 um more in each channel.

3. Results
==========

The solver ran through floorplan, scan swap, power grid and placement
(``make solver-place``), then plumbago with the placed partition's abstract
(``make plumbago-place``). Timing is at the slow corner with ideal clocks,
5% derates, 250 ps of setup uncertainty, scan flops and the clock gates.

====================================  ================  ==================
Figure                                Plan floorplan    Sized floorplan
====================================  ================  ==================
Partition (um)                        2,234 x 1,349     2,784 x 1,682
Die (um)                              2,600 x 1,620     2,900 x 1,810
Cells over rows, before placement     101.6%            40.2%
Solver WNS / TNS (ns)                 not placed        +0.345 / 0.000
Solver hold (ns)                      not placed        -0.760
Final overflow                        not placed        0.0991
Solver cells, placed                  .                 77,149
Partition utilization                 .                 58.8%
Flat utilization (both levels)        .                 52.7%
plumbago WNS / hold (ns)              .                 +0.734 / +0.287
====================================  ================  ==================

Placement added 520 buffers in repair of slew and fan-out (scan_en,
test_mode, rst_n and the BIST buses) and sized 5,086 cells in setup repair.
The worst setup paths lie in the exponential unit's multipliers and on the
lane control's broadcast to the lanes:

.. code-block:: text

   clk 0.345 u_exp.u_mul_front.sum[12]$_DFF_P_ -> u_exp.u_mul_main.low_product[47]$_DFF_P_
   clk 0.384 u_exp_table.u_macro -> u_exp_table.dout_q[30]$_DFF_P_
   clk 0.405 u_array.u_loop.mul_bus$_DFF_PN0_ -> u_array.u_lane4.partial_low[24]$_DFF_P_
   clk 0.435 u_array.u_loop.mul_d_other$_DFF_PN0_ -> u_array.u_lane4.partial_high[22]$_DFF_P_

The SRAM read path (``u_exp_table.u_macro`` to its capture register) has
0.38 ns left with ideal clocks. No endpoint fails, so the report by unit is
empty.

The hold figure is the SRAMs' input hold of 0.98 ns at the slow corner,
seen on every wrapper register that drives a macro:

.. code-block:: text

   clk -0.760 u_eigen_b.bist_bm_q[52]$_DFF_P_ -> u_eigen_b.u_macro

The clock tree must clock every macro about 0.6 ns ahead of its registers, as
planned, before hold repair is judged. The SRAM timing views were changed
after this run, which moved these figures (``sram_liberty.rst``).

The placed netlist was proved equal to the RTL (``make solver-equivalence``,
2 min 48 s), with scan_en held at 0, scan_out left out, registers matched
freely and the 16 macros compared at their pins.

4. Not checked
==============

Timing rests on ideal clocks and placement estimates of the wires. The scan
chains are not stitched, so their inputs are open and the equivalence copy
ties them low. A second placement seed gave +0.590 ns, so the figure moves by
a few tenths between draws. plumbago is timed against the partition's
placed timing model, with ideal clocks on both sides.
