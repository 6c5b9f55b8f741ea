.. ===========================================================================
.. floorplan.rst : die, regions, pins, power grid and clock budget
.. ===========================================================================

######################
plumbago-sse floorplan
######################

1. Die
======

plumbago is one rectangle of about 1.6:1. The solver partition fills its
north, 35 um of rows in from the west edge of the core, and the always-on rows
run along the south edge and up the west and east edges. The size of the die follows from the macro area, the cell area
and a flat utilization of 52%.

1.1 Macros
----------

The sixteen macros make up about two thirds of what is placed. The following
table gives their sizes from the SIZE statements of the kit's LEF views of the
two macros, which agree with the area lines of the kit's SRAM datasheets.

===============================  =====  ================  ============  ========
Macro                            Count  Size (um)         Area (um2)    Total
                                                                        (mm2)
===============================  =====  ================  ============  ========
RM_IHPSG13_1P_512x32_c2_bm_bist  13     416.64 x 191.34    79,719.90    1.0364
RM_IHPSG13_1P_512x64_c2_bm_bist  3      784.48 x 191.34   150,102.40    0.4503
All macros                       16                                     1.4867
===============================  =====  ================  ============  ========

Every signal pin of both macros lies on Metal2 along one long edge (y = 0 in
the LEF), 188 pins on the 512x32 (156 inputs, 32 outputs) and 348 on the
512x64 (284 inputs, 64 outputs). The supply pins VDD, VDDARRAY and VSS are
vertical Metal4 stripes. The LEFs obstruct Metal1 to Metal4 over the whole
macro, so Metal5 is the only signal layer that crosses a macro.

1.2 Cells
---------

The cell area is the plan's estimate of about 0.68 mm2 for about 32,000
instances, or 21 um2 per instance on average. The following table spreads it
over the units by their planned cell counts. Every figure in it is an
estimate, which the first synthesis replaced (section 8.7).

=========================  ========  ======  =========
Unit                       Level     Cells   Area
                                             (mm2)
=========================  ========  ======  =========
Sequencer                  solver     1,200  0.026
Lanes (6)                  solver    18,000  0.383
Exponential unit           solver     7,000  0.149
State hub                  solver     1,500  0.032
Bank control               solver     1,000  0.021
Memory BIST                solver     1,500  0.032
AXI slave and registers    plumbago   1,200  0.026
Always-on core logic       plumbago     800  0.017
Total                                32,200  0.684
=========================  ========  ======  =========

The unit estimates do not name the SRAM wrappers' own registers. Each wrapper
registers every macro input and captures every output bit (section 2 of the
units document), which is 152 registers for a 512x32 wrapper and 344 for a
512x64 wrapper, 3,008 in all. As scan flip-flops (sg13g2_sdfrbpq_1, 63.5 um2
in the kit's standard-cell Liberty) they take about 0.19 mm2. If the estimates
do not hold them, the cell area is about 0.87 mm2 and the die at 52% grows to
about 2,690 x 1,680 um.

1.3 Die size and utilization
----------------------------

The 52% is a flat figure, which counts the cells of both levels and the 16
macros over the die's core area. With 0.68 mm2 of cells and 1.487 mm2 of
macros the core needs about 4.17 mm2, which at 1.6:1 is about 2,580 x 1,615
um. The first estimate of the die, 2,600 x 1,620 um (4.21 mm2), rounds this
up. The first synthesis replaced the cell estimate, and the die was resized to
keep 52% (section 8.1).

The per-level figures follow from the flat one. They are computed from both
placed levels by the flat utilization script and are recorded, not targeted.

2. Regions
==========

2.1 Arrangement
---------------

The partition is placed with its north edge on the core's and 35 um of
always-on rows (FLOOR_WEST_ROWS) plus its halo to its west, so that the
always-on rows lie to its south, west and east. The following sketch shows the
order of the macros, north at the top. Both macros have their pins on the
south edge in R0, so MX turns them to the north, and each pair faces its
channel.

.. code-block:: text

   +-----------------------+-----------------------------------------+------+
   | u_exp_table      R0   | u_coef_b3    u_coef_b4    u_coef_b5  R0 |      |
   |   channel 2           |   wrappers of rows 3, 4, 5              |      |
   | u_sincos_table   MX   | u_coef_a3    u_coef_a4    u_coef_a5  MX |      |
   | u_eigen_b        R0   |   lane 0      lane 1      lane 2        | east |
   |   channel 1           |   state hub                             | rows |
   | u_eigen_a        MX   | u_coef_b0    u_coef_b1    u_coef_b2  R0 |      |
   |                       |   wrappers of rows 0, 1, 2              |      |
   | sequencer             | u_coef_a0    u_coef_a1    u_coef_a2  MX |      |
   +------------------------------ clk ------------------------------+      |
   | south rows: AXI slave, bridge, power controller, clamps                |
   +------------------------------------------------------------------------+

2.2 West column
---------------

The west column holds the sequencer and the exponential unit. Eigen bank A
faces eigen bank B across channel 1, and the sine-cosine table faces the
exponential table across channel 2. The exponential unit reads the active
eigen bank first and the two tables after it, so its first stages sit in
channel 1 and its table stages in channel 2. The sequencer sits in the
column's south-west corner, next to the partition's edge pins.

2.3 East region
---------------

The east region holds the coefficient banks in two bands. In each band the A
banks of three state rows face the B banks of the same rows across a channel
that holds their wrappers, band 1 for rows 0 to 2 and band 2 for rows 3 to 5.
The three lanes and the state hub lie in the middle region between the bands,
where the backs of two macro rows meet. Lane l stands in the column of rows l
and l + 3 and reaches the wrappers of both rows through the gaps between the
banks, which soft blockages keep free of cells. The samples leave the hub
eastward toward the sample register in the east rows.

A column of four banks around each lane does not fit. A 512x32 bank is
416.64 um wide with all its pins on that edge, and only R0 or MX is possible
under the horizontal Metal5 straps, so four banks facing one lane would need
two side by side on each side, 873 um a column and 2,620 um for three. With
the west column and the strips that is at least 3,520 um, against about
2,800 um for a die of 1.6:1 at 52%.

The top of channel 1 overlaps the foot of the middle region, and the upright
channel between the two regions takes the rest, so the exponential unit's
results (119 wires a mode) reach the lanes by short routes.

2.4 Estimated sizes
-------------------

The following table sizes the regions from the cell estimate of section 1.2,
at an assumed placement density of 60% in the channels. All figures are
estimates of the plan, and the built sizes of section 8.2 replace them. The
layout settings hold the channel heights and gap widths.

=========================  ===============  =================================
Item                       Estimate         Basis
=========================  ===============  =================================
Lane channel height        about 200 to     Three lanes (0.19 mm2 of cells)
                           250 um           over the width of three banks
                                            and their gaps
West channels, together    about 370 um     Sequencer and exponential unit
                                            (0.17 mm2) over 784 um
Hub routing per band       about 245 um of  About 510 wires on Metal2 and
                           gap width        Metal4 (0.48 um pitch) at half
                                            the tracks, shared by the bank
                                            gaps, the column gap and the
                                            row's east end
Partition                  about            Four macro rows with their
                           2,300 x 1,300    channels in each region, bank
                           um               control and BIST near their
                                            macros
Always-on L                about 300 um     The rest of the die. It holds
                           east, 320 um     about 0.04 mm2 of cells, so its
                           south            rows are sparse
=========================  ===============  =================================

The hub wires per band are the six state mantissas and their exponent (101),
the other band's dz (156 in and 156 out) and the three written states (96).

3. Pins
=======

Pins are placed as the data flows. The following table gives the die's pins
by edge, counted from the port table of the interface document.

======  =====  ==============================================================
Edge    Pins   Ports
======  =====  ==============================================================
West      34   edge_valid, edge_ready, edge_data
East      98   sample_valid, sample_ready, sample_data
South    147   clk, rst_n, axi_clk, axi_rst_n, the ``s_axi_`` channels (114),
               rail_req, rail_good, fault_irq, test_mode, scan_en, scan_in,
               scan_out
North      0   Supply taps only (section 4)
======  =====  ==============================================================

The ``edge_`` pins are placed on the west edge at the south end of the
partition, beside the sequencer. edge_valid passes its isolation gate and
edge_ready its clamp in the always-on rows just south of the partition. The
``sample_`` pins are placed on the east edge, and clk on the south edge
straight under the solver clock gate.

From release 1.4 the die's signal pins do not follow the netlist: each
stands where release 1.3 had it, as flow/plumbago/pins.tsv gives its layer,
centre and size (written by scripts/pin_table.py from release 1.3's final
DEF). A chip laid out against release 1.3 thus needs no new route to the
block. The floorplan stops on a port that the table lacks, a row of the
table that names no port, or a clk pin more than 5 um from the partition's
clock pin.

The partition has 240 signal pins. The ``edge_`` pins (34) are on its west
edge next to the sequencer, the ``sample_`` pins (98) on its east edge at the
height of the hub, and all others (108) on its south edge, with clk at the
middle.

3.1 Partition budgets
---------------------

The solver is timed on its own against a budget at each of its pins, which
stands for the part of the path that lies at plumbago. The edge and scan
ports pass plumbago without a register, so the delay outside the partition
is the chip's budget of 45% and plumbago's port buffer, clamp and wire. The
host and sample ports meet plumbago's registers on clk, and plumbago keeps
its register, clamp, wire and a share of the uncertainty. Up to release 1.5
both budgets were shares of the period (50% and 30%). Clamp and wire delays
do not shrink with the period, so from release 1.6 the budgets are set in
nanoseconds as the sums of the two tables below, at the slow corner. The
solver's functional SDC sets each sum as the delay outside its ports, and
the solver's sign-off configuration requires at least the same figures
(input_ns and output_ns). Shift mode keeps its shares of the 50 ns period.

The following table derives the budget of the edge and scan ports. The
Basis column says whether a part is read from the kit's slow Liberty or is
the plan's figure.

==================================  ============  ============  ==============
Part                                Release 1.6   Release 1.5   Basis
==================================  ============  ============  ==============
Period                              7.407 ns      8.333 ns      .
Chip's budget, 45% of the period    3.333         3.750         Chip
Port buffer                         0.170         .             Kit
Isolation clamp                     0.200         .             Plan
Wire to the die pin                 0.050         .             Plan
plumbago's part                     0.420         0.417 (5%)    .
Outside the partition               3.753 ns      4.167 ns      .
Share of the period                 50.7%         50%           .
==================================  ============  ============  ==============

The port buffer is sg13g2_buf_1 driving the port's 10 fF, 0.158 ns at 0.1 ns
input transition and 0.17 ns with 5% late derate. The kit's sg13g2_and2_1
takes 0.184 ns into 10 fF, which the plan's 0.20 ns for the clamp covers with
its derate. The wire is 50 to 220 um long, and its own RC delay is a few
picoseconds. Its capacitance slows the gates that drive it, which the 0.05 ns
covers. The top level routed at 8.333 ns bears the sum out. Its slow-corner
route report gives plumbago's part of edge_valid as 0.310 ns (buffer 0.107,
clamp 0.198), of edge_ready as 0.352 ns and of scan_out[26] as 0.392 ns.
edge_ready has the longest wire, because its die pin keeps release 1.3's
place about 160 um south of its partition pin.

The following table derives plumbago's share of the host and sample paths.

==================================  ============  ============  ==============
Part                                Release 1.6   Release 1.5   Basis
==================================  ============  ============  ==============
Period                              7.407 ns      8.333 ns      .
Register, clock to Q or setup       0.45          .             Plan, kit
Isolation clamp                     0.20          .             Plan
Buffered wire, up to 1.2 mm         1.30          .             Plan
Share of the setup uncertainty      0.25          .             Plan
plumbago's share                    2.20 ns       2.500 ns      .
Share of the period                 29.7%         30%           .
==================================  ============  ============  ==============

The register's 0.45 ns is the plan's figure for sg13g2_sdfrbpq_1, whose
clock to output is 0.44 ns and setup 0.34 ns in the kit (section 7.1). At
8.333 ns the 30% share left 0.30 ns beyond the parts. At 7.407 ns a bar of
30% would ask for 2.222 ns and refuse the budget of 2.20 ns, so the sign-off
bar is set in nanoseconds too.

4. Power grid
=============

Signals use Metal1 to Metal5 at both levels. The grid uses the layers below,
whose directions, pitches and sheet resistances are those of the kit's
technology LEF.

==========  ==========  ========  ==========  ====================================
Layer       Direction   Pitch     Sheet       Use in the grid
                        (um)      (ohm/sq)
==========  ==========  ========  ==========  ====================================
Metal1      horizontal  0.42      0.135       Cell rails at the 3.78 um row pitch,
                                              both levels
Metal4      vertical    0.48      0.103       SRAM supply pins (macro views)
Metal5      horizontal  0.42      0.103       Solver straps, crossing the SRAM
                                              pins
TopMetal1   vertical    3.28      0.021       Solver straps, which are the
                                              partition's supply pins, and
                                              plumbago straps in the always-on
                                              rows
TopMetal2   horizontal  4.00      0.0145      plumbago straps of VDD, VDD_SW and
                                              VSS across the whole die
==========  ==========  ========  ==========  ====================================

Inside the solver, VDD_SW feeds both VDD and VDDARRAY of every macro, and VSS
feeds its VSS. Of the 36 VDD stripes of a 512x32 macro, 32 stop 38.8 um from
the pin edge, and the VDDARRAY stripes start 45.5 um from it. The 512x64 is
alike, with 64 of its 68 VDD stripes stopping at 38.8 um. Every macro
therefore needs a VDD_SW Metal5 strap within 38.8 um of its pin edge, besides
the straps over its array, which a strap pitch below about 37 um over the
macros gives at any offset. Because Metal5 is also the only signal layer over
a macro, the strap pitch over the macro rows decides how many Metal5 tracks
are left there.

plumbago joins its TopMetal2 straps to the partition's TopMetal1 pins and to
its own TopMetal1 straps in the always-on rows, where VDD and VSS feed the
cells. Each of the three rails is fed on its northernmost and its southernmost
TopMetal2 strap, at five taps spread along the die on each, thirty taps in
all. Section 8.4 is to record their positions.

5. IR drop budget
=================

The limit is 2% per rail at 1.25 times the peak workload's power. Static drop
scales with current, so this is 1.6% at the workload's own power, which is the
power that the workload run's activity gives. The drop of a rail is the sum of
the drop at plumbago, from the taps to the partition's TopMetal1 pins and to
the always-on cells, and the drop inside the solver, from those pins to its
cells. The following table shares the limit between the two levels.

=======================================  =======  =======
Budget                                   Share    At 1.2 V
=======================================  =======  =======
Limit at 1.25 times the workload power   2.0%     24.0 mV
The same at the workload's power         1.6%     19.2 mV
Inside the solver                        1.0%     12.0 mV
At plumbago                              0.6%      7.2 mV
=======================================  =======  =======

The IR script reports each rail of each level against its share. Memory BIST
runs in groups so that its power stays below the workload's (section 7 of the
specification), and the same grid then holds during BIST. The chip's own drop
up to the taps is outside this budget.

6. Clocks
=========

6.1 Insertion delay
-------------------

Insertion delay from either clock port to every register and macro clock pin
is at most 3.0 ns at every corner, measured flat. A level's own sign-off
counts only its own registers, so the limit is split between the levels as
follows.

=============================================  ==========
Path                                           Budget
=============================================  ==========
clk port to the u_solver clk pin               0.8 ns
u_solver clk pin to every register and macro   2.2 ns
clk port to the always-on registers            3.0 ns
axi_clk port to the AXI slave and its          3.0 ns
staging registers
=============================================  ==========

The clk port, the solver clock gate (u_cg_solver) and the partition's clock
pin are placed together at the middle of the partition's south edge, with the
port on the die's south edge below them. The 0.8 ns covers the port's buffer,
the wire across the south arm (about 300 um in the plan, a strip of 100 um as
built) and the clock gate.
Inside the solver the tree branches at the lane clock gates and at the clock
gate of every SRAM wrapper.

axi_clk feeds only the AXI slave and its staging registers in the south rows.
Transfers between axi_clk and clk rely on their fixed phase, so the two trees
are balanced to the same arrival at the bridge, and the crossing paths see
only ordinary skew.

6.2 Macro clock advance
-----------------------

Every macro is clocked about 0.6 ns ahead of the registers that drive and
capture it. The advance is built by delaying the register branches rather than
by hurrying the macro branches, so the registers set the 2.2 ns inside the
solver and the macro clock pins arrive near 1.6 ns. The advance serves both
the read path and the macros' input hold (section 7). It is made of buffers
and shrinks with them at the fast corner to about half (the kit's sg13g2_buf_8
at 0.097 ns input transition and 187 fF takes 0.241 ns at the slow corner and
0.119 ns at the fast corner). Section 8.5 gives the advance as built.

6.3 Clock gating checks
-----------------------

Every clock gate (sg13g2_slgcp_1) latches its enable while the clock is low,
and the enable's setup is checked against the next rising edge, one whole
period after the register that launches it. The following table derives the
time left for the enable's logic at the slow corner. The flop and gate
figures come from the kit's standard-cell Liberty.

=============================================  ============  ============
Item                                           Release 1.6   Release 1.5
=============================================  ============  ============
Period                                          7.407 ns      8.333 ns
Setup uncertainty                              -0.250        -0.250
Enable register CLK to Q, 5% late derate       -0.462        -0.462
GATE setup of sg13g2_slgcp_1                   -0.191        -0.191
Left for logic, wire and the gate's offset      6.504 ns      7.430 ns
=============================================  ============  ============

The GATE setup is the larger of rise and fall at the smallest point of the
kit's table. A gate sits higher in the tree than the registers that launch
its enable, so its clock arrives earlier, and that difference also comes out
of the figure. Release 1.4's flat timing found the worst gating setup at
+1.377 ns over its 116 gates at 8.333 ns (run record spare-cells, section 6).
A gating check loses the full 0.926 ns of the shorter period, so the same
enables keep about +0.45 ns at 7.407 ns. Gating hold (+0.881 ns in the same
run) does not depend on the period.

6.4 AXI crossing
----------------

axi_clk runs at half the core clock (14.814 ns in release 1.6, 16.667 ns in
release 1.5) and rises with every other rising edge of clk. A path between
the two clocks is therefore timed between in-phase edges one core period
apart, in both directions, and a path inside axi_clk has the whole axi_clk
period. The following table derives the time left on a crossing path at the
slow corner, with the flop figures of section 7.1.

=============================================  ============  ============
Item                                           Release 1.6   Release 1.5
=============================================  ============  ============
Launch to capture, one clk period               7.407 ns      8.333 ns
Setup uncertainty                              -0.250        -0.250
Launch flop CLK to Q, 5% late derate           -0.462        -0.462
Capture flop setup                             -0.342        -0.342
Left for logic, wire and the trees' offset      6.353 ns      7.279 ns
=============================================  ============  ============

A crossing path loses 0.926 ns at 7.407 ns, as a core path does, and a path
inside axi_clk loses 1.852 ns. The two trees are balanced to the same arrival
at the bridge (section 6.1), so their offset there is the only extra cost.

7. SRAM timing
==============

7.1 Kit figures
---------------

The following table gives the figures used below. Macro figures come from the
kit's Liberty of each macro at the corner named, read at 0.107 ns clock and
data transition and, for A_DOUT, 10 fF of load. They match the kit's SRAM
datasheets where those give them. Hold and setup are the worse of rise and
fall over the pins named.

=======================================  ========  ========  ==================
Figure                                   512x32    512x64    Corner
=======================================  ========  ========  ==================
A_CLK to A_DOUT                          6.45 ns   6.48 ns   slow_1p08V_125C
A_CLK to A_DOUT                          2.36 ns   2.37 ns   fast_1p32V_m55C
A_DOUT max_capacitance                   64 fF     64 fF     all
A_CLK max_transition                     0.595 ns  0.595 ns  slow_1p08V_125C
A_CLK max_transition                     0.38 ns   0.38 ns   fast_1p32V_m55C
A_CLK minimum pulse width                0.4 ns    0.4 ns    slow_1p08V_125C
Hold of A_DIN and A_BM                   0.85 ns   0.99 ns   slow_1p08V_125C
Hold of A_ADDR                           0.85 ns   0.85 ns   slow_1p08V_125C
Hold of A_DIN and A_BM                   0.32 ns   0.37 ns   fast_1p32V_m55C
Hold of A_ADDR                           0.34 ns   0.34 ns   fast_1p32V_m55C
Setup of A_MEN (worst control pin)       0.45 ns   0.45 ns   slow_1p08V_125C
=======================================  ========  ========  ==================

The capture and driving registers are scan flip-flops. The following figures
of sg13g2_sdfrbpq_1 come from the kit's standard-cell Liberty.

==========================================  ===============  ===============
Figure                                      slow_1p08V_125C  fast_1p32V_m40C
==========================================  ===============  ===============
D setup, smallest table point               0.34 ns          0.13 ns
CLK to Q at 0.097 ns transition and 23 fF   0.44 ns          0.20 ns
==========================================  ===============  ===============

Note that the kit characterizes the macros' fast corner at -55 C and the
standard cells' at -40 C, and the fast-corner analysis uses the two together.

A_BIST_EN has no timing arc in the macros' Liberty. The rule of no access in
the cycle before and after its change is kept by the BIST's sequence
(section 7 of the specification) and checked by the bist run.

7.2 Read path
-------------

A read is captured at the macro's pin edge on the next clock edge. The
following table derives the margin at the slow corner with 250 ps of setup
uncertainty and 5% late derate on the macro's clock-to-output arc, at release
1.6's period of 7.407 ns and release 1.5's of 8.333 ns.

=================================  =========  =========  =========  =========
Item                               512x32     512x64     512x32     512x64
                                   7.407 ns   7.407 ns   8.333 ns   8.333 ns
=================================  =========  =========  =========  =========
Period                              7.407      7.407      8.333      8.333
Setup uncertainty                  -0.250     -0.250     -0.250     -0.250
A_CLK to A_DOUT, 5% late derate    -6.773     -6.804     -6.773     -6.804
Capture flop setup                 -0.342     -0.342     -0.342     -0.342
Left at a common clock             +0.042     +0.011     +0.968     +0.937
Macro clock advance                +0.600     +0.600     +0.600     +0.600
Left with the advance              +0.642     +0.611     +1.568     +1.537
=================================  =========  =========  =========  =========

The clock-to-output figures are the kit's 6.45 and 6.48 ns of section 7.1
with 5% added, and the capture setup is the fall constraint of
sg13g2_sdfrbpq_1's D pin at the smallest point of its table, 0.342 ns. Read
without rounding, the kit's A_CLK to A_DOUT tables at 0.107 ns and 10 fF give
6.447 ns for the 512x32 and 6.481 ns for the 512x64 (the rising output; the
falling one is 6.331 and 6.366 ns). With the derate that is 6.769 and
6.805 ns, which moves the margins at a common clock to +0.046 and +0.010 ns.

What is left pays for the wire from A_DOUT to the capture flop, slew, and the
derate on the unshared part of the two clock paths, which costs about 0.05 ns
for every 0.5 ns of unshared path. At 8.333 ns that left about 0.9 ns at a
common clock and about 1.5 ns with the advance. At 7.407 ns the read path
needs the advance. At a common clock 42 and 11 ps lie inside placement
repair's margin of 0.05 ns, and 20 to 40 ps of wire take the 512x64 reads
below zero. With the advance about 0.59 ns (512x32) and 0.56 ns (512x64) are
left after the clock derate, so every A_DOUT bit still goes straight into its
capture flop at the macro's pin edge. Placement times ideal clocks, so until
the tree is built, placement and its repair see the planned advance as ideal
latency on the macro clock pins, and the placed timing judges the read
captures with it.

7.3 Input hold
--------------

Every macro input is driven from a register inside its wrapper. The following
table derives the hold at the slow corner, where the macros' hold is largest,
with 50 ps of hold uncertainty and 5% early derate on the driving flop.

=============================================  ==========  ==========
Item                                           512x32      512x64
=============================================  ==========  ==========
Driving flop CLK to Q, 5% early derate          0.413 ns    0.413 ns
Worst input hold (A_DIN, A_BM, A_ADDR)         -0.849      -0.990
Hold uncertainty                               -0.050      -0.050
Slack at a common clock                        -0.486 ns   -0.627 ns
Macro clock advance                            +0.600      +0.600
Slack with the advance                         +0.114 ns   -0.027 ns
=============================================  ==========  ==========

The control inputs (A_MEN, A_WEN, A_REN) need about 0.4 ns and nearly meet
hold at a common clock, but the data and address inputs, most of the roughly
2,800 inputs of the sixteen macros, would miss it by about 0.5 to 0.6 ns.
With the advance the 512x32 inputs meet it with about 0.1 ns to spare, and the
512x64 data inputs are left about 30 ps short before wire delay, which hold
repair covers. At the fast corner the slack at a common clock is about
-0.23 ns and the advance is about 0.3 ns. None of this depends on the
period. Setup into the macros gives up the 0.6 ns and still leaves about
5.6 ns for the wire at 7.407 ns (6.5 ns at 8.333 ns, with A_MEN setup
0.45 ns, CLK to Q 0.46 ns late-derated and 0.25 ns of uncertainty), since
each input comes straight from its register.

8. As built
===========

The sections below give the measured figures of the placed and routed design
at three lanes. Each figure names the run record it comes from, and run
records are named as in the run table. Where a figure replaces an estimate of
the plan, the section says so.

8.1 Die and core
----------------

The die is derived from the first synthesis at three lanes and its placement
(run record three-lanes). Placed, the solver's cells take 1.014 mm2 and
plumbago's 0.028 mm2, beside 1.487 mm2 of macros. At 52% flat these need
4.86 mm2 of core, which at 1.6:1 is about 2,790 x 1,745 um. The die was set to
2,800 x 1,743 um in the layout settings, and the macro rows and channels of
section 8.2 fill it. The rescheduled exponential unit then took the solver's
placed cells to 0.956 mm2, and the flat figure to 51.6%, which the die was
left to carry. The following table gives the outline as placed.

======================================  ======================================
Figure                                  Value
======================================  ======================================
Die                                     2,799.8 x 1,742.6 um, 1.61:1,
                                        4.879 mm2
Core                                    2,779.7 x 1,719.9 um, 10 um margin
Solver partition                        2,684.6 x 1,617.8 um, at (55.2, 113.4)
Always-on rows                          92 um south, 35 um west, 40 um east
Flat utilization (cells and macros)     51.6%, 0.984 mm2 of cells and
                                        1.487 mm2 of macros (make
                                        chain-check)
======================================  ======================================

8.2 Partition and macro placement
---------------------------------

The partition's width is the west column (784.48 um), the upright channel,
three banks (416.64 um each), two bank gaps and 20 um at each edge. Its
height is set by the east region: four bank rows (191.34 um each), the two
band channels and the middle region, with 20 um at each edge. The west column
takes what it needs beyond its own 1,435 um in its two channels. The
following table gives the channels, each measured between macro edges, with a
10 um halo on each side that holds no rows.

=====================================  ==========  ==============================
Channel                                Built (um)  Holds
=====================================  ==========  ==============================
Sequencer, south-west corner           150         u_seq, edge port
Eigen A to eigen B                     310         u_exp, eigen wrappers
Sine-cosine to exponential table       310         u_exp, table wrappers
West column to east region (upright)   250         u_exp, u_bank, wires to lanes
Band 1 and band 2 channels (each)      215         coefficient wrappers of three
                                                   rows
Middle region, between the bands       360         u_lane0 to u_lane2, u_hub,
                                                   u_loop
Gaps between banks of a row            170         wires from the lanes and the
                                                   hub to the wrappers
=====================================  ==========  ==============================

The gaps between banks carry soft blockages, so that cells and their Metal2
pins stay out of the throats through which every wire between the middle
region and the band channels passes (run record three-lanes, section 3).

8.3 Pin positions
-----------------

The ``edge_`` pins of the die and of the partition stand at the same heights
on the west edge, with 35 um of always-on rows between them for the port
buffers and the edge_valid gate. The ``sample_`` pins leave the partition on
its east edge at the height of the middle region, and the die's on the east
edge beside them. All other pins are on the south edge, with clk at the
middle of the partition's south edge under the solver clock gate.

8.4 Grid and tap positions
--------------------------

Each rail is fed at five TopMetal2 taps, 20 um wide, on its southernmost and
on its northernmost TopMetal2 strap. The taps are spread evenly along the
die, with centres at x = 280.0, 840.0, 1,399.9, 1,959.9 and 2,519.9 um. The
following table gives the strap centres that hold them.

======  ==============  ==============
Rail    South (y, um)   North (y, um)
======  ==============  ==============
VDD     21.3            1,701.3
VSS     61.3            1,681.3
VDD_SW  161.3           1,661.3
======  ==============  ==============

VDD_SW's southernmost strap is the first that crosses the partition, since
the straps of that rail end where nothing below them draws from it.

8.5 Insertion delay by corner
-----------------------------

The following table gives the clock arrival inside the solver, from its clk
pin, on the routed partition with extracted parasitics, as the mean of early
and late arrival (reports of make solver-views, run record three-lanes).

=========  ==============  ========  ==============  ==============
Corner     Registers (ns)  Mean      SRAM clocks     SRAM advance
                           (ns)      (ns)            (ns)
=========  ==============  ========  ==============  ==============
slow       1.494 - 1.761   1.638     0.960 - 1.119   0.599 - 0.747
typical    0.939 - 1.103   1.030     0.610 - 0.719   .
fast       0.635 - 0.754   0.694     0.418 - 0.501   .
=========  ==============  ========  ==============  ==============

The registers stay within the partition's 2.2 ns. The tree is built from the
strong buffers and inverters alone, since with the small ones it reached
2.215 ns (run record three-lanes, section 7). At plumbago the clk port
reaches the u_solver pin in 0.366 ns at the slow corner (budget 0.8 ns). At
the tree stage its own registers were reached in 1.973 to 2.197 ns and the
axi_clk registers in 1.988 to 2.205 ns. Measured flat by make flat-timing, the latest clock pin of either
domain is reached in 2.158 ns at the slow corner, 1.792 ns of it inside the
partition, against the 3.0 ns limit.

8.6 IR drop by rail
-------------------

The following table gives the static drop of each rail from the sign-off
runs of both levels on the layouts of commit 2c6f1a9 (run record
three-lanes, section 8), at the workload's power, and the sum of the two
levels at 1.25 times it (make ir-sum). The solver's run is fed where
plumbago's TopMetal2 straps land on its TopMetal1 pins, so the two figures
add.

=======  ===============  ===============  ===============  ===============
Rail     solver           plumbago         Sum              Sum at 1.25x
=======  ===============  ===============  ===============  ===============
VDD      .                1.05 mV, 0.088%  1.05 mV, 0.088%  1.32 mV, 0.110%
VDD_SW   0.38 mV, 0.032%  2.51 mV, 0.209%  2.89 mV, 0.241%  3.62 mV, 0.301%
VSS      0.44 mV, 0.037%  5.27 mV, 0.439%  5.71 mV, 0.476%  7.14 mV, 0.595%
=======  ===============  ===============  ===============  ===============

Every rail stays under its shares (1.0% in the solver, 0.6% at plumbago) and
under 2% at 1.25 times the power. The workload draws 57.4 mW in the solver;
memory BIST draws 33.7 mW (make bist-power).

8.7 Utilization and cells
-------------------------

The following table gives the cell counts and areas of both levels. The
synthesized counts replace the plan's estimate of 32,200 cells and 0.68 mm2
(section 1.2), and the reasons are given by unit in run record three-lanes.

=============================================  =====================  ====================
Figure                                         Value                  Run record
=============================================  =====================  ====================
Solver cells, synthesized                      50,414, 0.790 mm2      three-lanes
plumbago cells, synthesized                    1,227, 0.024 mm2       three-lanes
Solver cells, placed                           0.956 mm2              three-lanes
Solver cells, routed (sign-off)                62,069, 1.028 mm2      three-lanes
plumbago cells, routed (sign-off)              2,086, 0.035 mm2       three-lanes
Instances of both levels, routed               64,155                 three-lanes
Flat utilization, both levels placed           51.6%                  three-lanes
=============================================  =====================  ====================

Timing repair at 7.407 ns will size up and buffer more cells than at
8.333 ns. The following table derives how much cell area the placed layout
can gain before the flat figure passes 52%, from the die of section 8.1 and
the macros of section 1.1, against release 1.4's placed layout, the last one
laid out from RTL (run record spare-cells, section 6).

=============================================  =====================================
Figure                                         Value
=============================================  =====================================
Die                                            2,799.8 x 1,742.6 um
Area of the flat figure                        2,779.8 x 1,722.6 um, 4.788 mm2,
                                               the die less its 10 um margin
Macros                                         1.487 mm2
Cells at 52% flat, 0.52 x 4.788 - 1.487        1.003 mm2
Cells of both levels placed, release 1.4       0.941 mm2, 50.7% flat
Headroom                                       0.062 mm2, 6.6% of release 1.4's
                                               cells
=============================================  =====================================

The flat figure of ``make chain-check`` counts the placed cells of both
levels, about 0.03 mm2 of them plumbago's, and leaves out the clock tree and
the hold buffers, which come after placement. It divides by the die less its
margin, not by the row core of section 8.1 (2,779.7 x 1,719.9 um), over
which the headroom would be 0.058 mm2.

8.8 Routed timing
-----------------

The following table gives the worst slack of each level from its sign-off
run on the layouts of commit 2c6f1a9, every mode and corner with extracted
parasitics and 5% OCV (run record three-lanes, section 8). Both levels routed
with no router violation and pass DRC and LVS.

=========  =============  =============  ====================
Level      Setup (ns)     Hold (ns)      Clock latency, skew
=========  =============  =============  ====================
solver     +0.595         +0.043         1.824 ns, 0.256 ns
plumbago   +1.137         +0.098         2.099 ns, 0.108 ns
=========  =============  =============  ====================

plumbago times the partition by its Liberty views. Timed flat through both
netlists (make flat-timing), every mode and corner meets, with +0.606 ns of
setup at the slow corner and +0.041 ns of hold at the fast corner.

8.9 Six-lane outline
--------------------

At six lanes the die was 2,900.2 x 1,810.6 um (5.25 mm2, 1.60:1) with 52.6%
flat utilization, and each band's channel was 330 um deep and held its three
lanes (run record second-pass). The three-lane die is 7% smaller, the band
channels hold only wrappers, and the lanes moved to the middle region beside
the hub.

9. Spare cells
==============

Both levels carry clusters of unused cells, from which a later change of
function can be made in metal alone on release 1.4's layout. The clusters are
made by the placement stage, placed and legalized with the other cells, and
judged by the checks of section 9.7.

9.1 Cluster
-----------

A cluster holds eleven gates and one scan flop, all of drive 1, and tie cells
of its own. The following table gives its cells, their names in cluster k and
the level to which each input is tied.

===================  ================  ==========================  ==================
Cell                 Type              Names                       Inputs
===================  ================  ==========================  ==================
Inverter (2)         sg13g2_inv_1      spare_<k>_inv_0, _inv_1     A low
NAND2 (2)            sg13g2_nand2_1    spare_<k>_nand2_0, _1       A, B high
NOR2 (2)             sg13g2_nor2_1     spare_<k>_nor2_0, _1        A, B low
AOI21                sg13g2_a21oi_1    spare_<k>_aoi21             A1, A2, B1 high
OAI21                sg13g2_o21ai_1    spare_<k>_oai21             A1, A2, B1 low
2:1 multiplexer      sg13g2_mux2_1     spare_<k>_mux2              A0, A1, S low
XOR2                 sg13g2_xor2_1     spare_<k>_xor2              A, B low
Buffer               sg13g2_buf_1      spare_<k>_buf               A high
Scan flop            sg13g2_sdfrbpq_1  spare_<k>_flop              D, SCD low
Tie-low (3)          sg13g2_tielo      spare_<k>_tielow_<i>        .
Tie-high             sg13g2_tiehi      spare_<k>_tiehigh_<i>       .
===================  ================  ==========================  ==================

Each tie cell drives a net of its own, spare_<k>_low_<i> or
spare_<k>_high_<i>. The kit's fanout limit of 8 binds a tie cell as it binds
any other, so the gates' 14 low inputs take two tie-low cells
(spare_<k>_tielow_0 and _1) and their 8 high inputs one tie-high
(spare_<k>_tiehigh_0). The flop has a tie-low cell of its own
(spare_<k>_tielow_2) for D, SCD and CLK, which makes four tie cells a
cluster. The flop is of the type that most of the level's scan flops have,
which is sg13g2_sdfrbpq_1 at both levels.

The gates, the tie cells and the tie nets are dont_touch, so that repair
neither removes nor resizes them. The flop is left free, because the clock
tree builder stops at a dont_touch flop. The following table gives the
flop's connections in the base layout.

=========  ===================================================================
Pin        Net
=========  ===================================================================
D, SCD     The flop's own tie-low net
RESET_B    The reset of the registers beside it
SCE        scan_en, or a buffer of it that repair added
CLK        The flop's own tie-low net, from the start
Q          None
=========  ===================================================================

Reset and scan enable are connected in the base layout, because a change in
metal alone cannot add a buffer to reach a leaf of those trees that is
already full. Both nets are static in function mode. The clock pin is tied
at every stage, so the spare never toggles, and the flop keeps a slot on a
leaf of the free clock near it for the change that uses it (section 9.6).
The flop is on no scan chain until a change stitches it in metal.

A cluster takes the reset of the nearest register whose reset net has room
for one more load; a cluster beside a unit (section 9.4) takes it from the
unit's registers. Its flop stands beside the nearest sink of the free clock
(an ungated register or a clock gate) within 100 um (SPARE_BESIDE), where
there is one.

9.1.1 Clock slot
^^^^^^^^^^^^^^^^

The plan made the spare flop a sink of the free clock while the tree is
built and tied its clock pin after it. Built that way, release 1.4's solver
drew 40.00 mW on the workload against a goal of at most 39.5 mW, and 39.07
mW with no spares: the tree had branched with its strong buffers into
regions that hold only gated registers, to reach flops that never toggle
(run record of the spare cells, section 3.3). The tree is therefore built
without the spare flops, and each claims a slot on a leaf of its
neighbours' free clock once the tree stands (flow/spares.tcl), in this order:

#. A leaf of that clock, that is a net into the clock pins of ungated
   registers or clock gates, with fewer than 8 loads and its driver within
   40 um (SPARE_LEAF), is claimed as it stands.
#. Else such a leaf within 100 um (SPARE_BESIDE): the flop and its tie cell
   move beside the leaf's driver and are legalized with the rest.
#. Else a leaf buffer (sg13g2_buf_1, SPARE_LEAF_CELL, named
   clkbuf_spare_<k>_flop) taps the nearest net of that clock with room for
   it and one more, and stands beside the flop, which moves up to 100 um
   toward the tap. Its own net (clknet_spare_<k>_flop) has no load and keeps
   all 8 slots.

Every claim takes one slot, so no two flops count on the same one. The
claims come before the timing repair after the tree, which sees the leaf
buffers' loads. The spare check then requires a leaf of the flop's free clock
with fewer than 8 sinks within 50 um on the routed layout (section 9.7).

9.2 Placement
-------------

The clusters are made in the placement stage after the scan chains are
stitched, so they stay off the chains, and before the first repair, so their
resets and scan enable are buffered with the rest. Every anchor is found by
query of the floorplan and the global placement, and none is typed into a
setting. A cluster's cells are put in a row from its anchor, and the
legalization that follows places them with every other cell. The rows are
cut at the macro halos, so no cluster lies in a halo. The solver's clusters
lie in its switched rows and plumbago's in the always-on rows. Each
cluster's anchor, clocks and nets are listed in the placement report
reports/spares.txt of the level's build.

9.3 Grid of the solver
----------------------

Every standard cell of the solver must have a cluster within 150 um
(SPARE_REACH). Of this, 15 um (SPARE_MARGIN) is kept for legalization and for
the cells that repair and the clock tree add later, so the grid is laid out
for a radius r of 135 um. Its points lie sqrt(3) r apart in rows 1.5 r apart,
and every other row is shifted by half a point pitch. This is a triangular
lattice, in which the share of each point (the part of the core nearer to it
than to any other point) is a regular hexagon with its corners at r from the
point, so every point of the core lies within r of a grid point. The
following table derives the pitches.

========================================  ==========
Item                                      Value
========================================  ==========
Reach (SPARE_REACH)                       150.0 um
Margin (SPARE_MARGIN)                     -15.0
Radius r                                  135.0 um
Point pitch, sqrt(3) r                    233.8 um
Row pitch, 1.5 r                          202.5 um
Shift of every other row                  116.9 um
========================================  ==========

The grid starts at the core's south-west corner. A grid point whose share
holds logic gets a cluster at the standard cell of that share nearest the
point. Where a macro or its halo cuts a share, that cell can lie well off the
point, and cells at the far side of the share can then be more than r from
it. Each cell that is still more than r from every anchor gets one more
anchor, taken greedily from the west, until every cell is covered.

9.4 Clusters beside units
-------------------------

Further clusters stand beside the units where a fix at register level is
likeliest. A unit is named by the prefix of its registers' names. Its first
cluster is anchored at the unit's register with the most of the unit's
registers within 100 um (SPARE_BESIDE), and a second at the next such
register at least 50 um from the first. The following table gives the units
of the solver and, for each cluster, the unit's registers within 100 um of
its anchor.

====================================  ====================  ========  ===================================
Unit                                  Name prefix           Clusters  Registers within 100 um
====================================  ====================  ========  ===================================
Bank control                          ``u_bank.``           2         129 and 117 of 252
Sequencer, descriptor registers       ``u_seq.desc_``       1         24 of 24
State hub                             ``u_array.u_hub.``    1         65 of 330
====================================  ====================  ========  ===================================

plumbago has no grid (SPARE_REACH is 0). Its always-on rows hold one cluster
beside each of the units in the following table.

====================================  ====================  ========  ==========
Unit                                  Name prefix           Clusters  Clock
====================================  ====================  ========  ==========
AXI slave                             ``u_axi.``            1         axi_clk
Host bridge                           ``u_bridge.``         1         clk
Power controller                      ``u_power.``          1         clk
Fault latch                           ``u_power.fault_``    1         clk
Sample register                       ``u_sample.``         1         clk
====================================  ====================  ========  ==========

9.5 Counts
----------

The following table gives the clusters of both levels. The solver's grid
figures depend on the placement and come from the release build of release
1.4 (clean checkout of commit ada7057, run record of the spare cells,
section 3). plumbago's follow from its settings.

==================================  ==========  ==========
Figure                              solver      plumbago
==================================  ==========  ==========
Grid points with logic              80          no grid
Further anchors for cover           39          no grid
Clusters beside units               4           5
Clusters                            123         5
Spare cells, 12 a cluster           1,476       60
Tie cells, 4 a cluster              492         20
Leaf buffers of spare flops         66          2
Farthest cell from a cluster        139.4 um    .
==================================  ==========  ==========

9.6 Use in a change
-------------------

A change in metal alone uses the spares as follows, and no cell moves.

* A gate's inputs are taken off the tie nets and connected to the logic, and
  its output is connected.
* A flop's clock pin is moved from its tie net to a leaf of the free clock
  with fewer than 8 sinks within 50 um, which the spare check requires for
  every spare flop (the leaf that the spare check names for it, or its own
  leaf buffer's net). Its D is connected to the logic, and it is stitched
  into a scan chain in metal, with SCD from the chain's previous flop and its
  Q to the next flop's SCD. Its reset and scan enable stay as they are.
* The change lists the spares it used in flow/solver/spares_used.txt or
  flow/plumbago/spares_used.txt, and every check then judges them as
  functional cells.
* The [frozen] table of the change's sign-off configuration keeps the base
  layers, the pins, the pin order and the outline of release 1.4's routed
  solver.

Release 1.5 is expected to be such a change, a fix of about a dozen gates
and one flop in bank control's register block, which the two clusters beside
bank control hold.

9.7 Checks
----------

The spare check (``make spare-check``, scripts/check_spares.py) runs among the
own checks of ``make signoff``. It lists the spares of each level by type,
domain and position, and fails on any breach of the rules in the following
table. ``make spare-check-test`` spoils a copy for each rule, and each copy
must fail.

========  ===================================================================
Level     Rule
========  ===================================================================
both      Every cluster is complete, and each unit of the settings has its
          clusters beside it
both      An unused spare has its data inputs on tie nets and no load on its
          output. An unused flop also has a driven reset, scan_en on its
          scan enable, and its clock pin tied
both      A used spare drives a load and every input of it is driven, and a
          used flop's clock is a clock leaf
both      Every spare lies in its domain's rows and outside every macro
          halo, and at plumbago outside the partition and its halo
solver    Every standard cell has a cluster within 150 um
both      On a routed layout, every spare flop has a leaf of the free clock
          of its neighbours (a net into clock pins of ungated registers or
          clock gates, or a spare's own leaf) with fewer than 8 sinks within
          50 um
========  ===================================================================

An unused spare is told by its structure (data inputs and clock on tie nets,
no load on its output), not by its name. The prefix ``spare_`` only helps a
reader find the cells. A spare that a change has used and listed is a
functional cell to the spare check. The stop check of constrained endpoints
(check_constrained) and the chain check leave out unused spares by the same
structure, with the reason beside the rule, and hold a used spare to every
rule of a functional flop. The demonstrations of the flow's stop checks
(``make flow-checks-test``) take a placed database with spares as a good
input, and a copy with a functional flop's clock tied as a bad input that
must fail.
