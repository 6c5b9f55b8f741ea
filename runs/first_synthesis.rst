.. ===========================================================================
.. first_synthesis.rst : first synthesis of both levels
.. ===========================================================================

###############
First synthesis
###############

1. Run
======

Both levels were synthesized from the complete RTL at the slow corner
(1.08 V, 125 C) against ``solver_func.sdc`` and ``plumbago_func.sdc``, with
registers kept by name and polarity and the clock gates as written. The
netlist for layout is flat (``make solver-synth``, ``make plumbago-synth``).
The counts by unit come from a second run that keeps the unit modules
(``make unit-counts``). Scan flops are not yet in, so each flop adds
14.5 um2 after the swap.

2. Cells by unit
================

The following table gives the solver units against the first estimates of
the architecture plan. Areas are of standard cells, and a wrapper's area
leaves out its macro.

==================  ========  ==========  =====  ==============  ==========
Unit                Cells     Area um2    Flops  Instances       Plan cells
==================  ========  ==========  =====  ==============  ==========
lane                6,065     73,676      432    6               3,000
exp_unit            25,372    334,802     2,445  1               7,000
sequencer           377       5,059       48     1               1,200
edge_fifo           805       14,565      187    1               (in seq.)
state_hub           2,287     36,766      330    1               1,500
lane_ctrl           429       7,707       101    1               .
lane_array          113       1,152       0      1               .
bank_ctrl           2,467     33,080      246    1               1,000
mem_bist            1,081     15,790      136    1               1,500
sram_512x32         175       7,735       154    13              .
sram_512x64         364       17,118      346    3               .
solver glue         310       2,685       0      1               .
==================  ========  ==========  =====  ==============  ==========

The flat solver netlist holds 70,287 cells, 9,125 of them registers, and
1.023 mm2 of standard cells beside 1.487 mm2 of macros. The six lanes hold
36,390 cells, twice their estimate, and the exponential unit 25,372, three
and a half times its estimate (its multipliers are pipelined, 2,445 flops).
The whole partition is 2.3 times the planned 30,000 cells and stays under
the sign-off bar of 60,000 planned cells times 1.5.

The following table gives the units of plumbago, with the solver as a box.

==================  ========  ==========  =====
Unit                Cells     Area um2    Flops
==================  ========  ==========  =====
axi_slave           340       6,536       91
host_bridge         339       6,398       86
power_ctrl          121       1,698       17
sample_reg          337       6,829       100
reset_sync (4)      12        464         8
sync_2ff            2         98          2
iso_and clamps      165       1,505       0
==================  ========  ==========  =====

The flat plumbago netlist holds 1,189 cells and 304 registers in
22,405 um2, against about 2,000 planned.

3. Number of lanes
==================

At six lanes the lanes are 0.44 mm2 of the 1.02 mm2 of cells. Three lanes
would save about 0.22 mm2, but the exponential unit, not the lanes, is what
moved the total furthest from the plan. Six lanes fit the sized floorplan of
``sized_floorplan.rst`` at 52.7% flat utilization, so the count does not
call for NUM_LANES = 3.

4. Long paths
=============

The synthesis estimate of the layout meets the clock with 0.03 ns to spare.
Timed without layout repair, the netlist shows the following paths, each a
carry chain or a net of high fan-out that placement buffers.

=============================================  ===============================  ==========
Endpoint                                       Unit                             Slack (ns)
=============================================  ===============================  ==========
u_exp.u_mul_main.addend_q[61]                  exponential unit, multiplier     -1.636
u_array.u_lane1.partial_low[23]                lane 1, multiplier               -1.505
u_array.u_lane1.value_im_m[8]                  lane 1, dz register              -1.414
=============================================  ===============================  ==========

All of them meet after placement and repair (``sized_floorplan.rst``), so no
path needed a change of RTL. Synthesis left the buffering of 49 nets of high
fan-out to layout, the largest the 608 pins of ``u_coef_a0.bist_bm_q[0]``.

5. Not checked
==============

Counts by unit come from the run that keeps the modules, so they differ from
the flat netlist by a few percent (72,998 against 70,287 cells).
