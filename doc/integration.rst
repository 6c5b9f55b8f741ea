.. ===========================================================================
.. integration.rst : notes for the chip team that integrates plumbago
.. ===========================================================================

###############################
plumbago-sse integration notes
###############################

1. Block
========

To the chip, plumbago is one hard block on two supplies, with the solver
partition (u_solver) inside it. Gate-edge events enter on its west edge, state
samples leave on its east edge, and the host configures it over AXI4-Lite on
its south edge. The solver and its sixteen SRAM macros sit on a switched rail
that the board removes in standby, while the AXI port, the registers, the
fault latch and the sample register stay on the always-on rail. The die is
2,900 x 1,810 um as placed (section 8.1 of the floorplan).

2. Hand-off views
=================

The block is handed over in the views below. Both levels are routed, and
``make solver-finish``, ``make solver-views`` and ``make plumbago-finish``
build the views that exist. None of them is signed off yet.

==========  ===============================================  ========================
View        Contents                                         Status
==========  ===============================================  ========================
GDS         Layout of both levels, merged with the kit's     Built for the solver and
            SRAM macros                                      for plumbago with the
                                                             solver merged. DRC and
                                                             LVS not run
DEF         Routed layout of each level                      Built for both levels
LEF         Abstract: outline, signal pins, TopMetal2        Built for the solver.
            supply taps, obstructions                        Not yet built for
                                                             plumbago
Liberty     Timing model of the routed block at              Built for the solver at
            slow_1p08V_125C, typ_1p20V_25C and               all three corners. Not
            fast_1p32V_m40C                                  yet built for plumbago
Netlist     Final netlist of both levels, with scan          Built for the solver,
                                                             with scan flops but no
                                                             stitched chains. Not yet
                                                             built for plumbago
SPEF        Extracted parasitics, one file per corner        Built for the solver at
                                                             all three corners. Not
                                                             yet built for plumbago
SDC         Constraints of the modes func, shift and         Written for plumbago in
            standby                                          all three modes and for
                                                             the solver in func and
                                                             shift. The solver's
                                                             routed SDC is built
UPF         The two supplies, the switched domain and its    Written
            isolation
IR figures  Static drop of each rail at each level           Open, no IR script yet
==========  ===============================================  ========================

The timing model counts its arcs from the clk and axi_clk ports, so it
includes the block's insertion delay. The kit characterizes the macros' fast
corner at -55 C and the standard cells' at -40 C, and the fast view uses the
two together. The isolation clamps are AND gates in the netlist that clamp to
0. The UPF describes them as the switched domain's isolation, so that no
second set is inserted. Both rails are 1.2 V, so the block has no level
shifters.

3. Supplies
===========

The block has the following supplies.

=======  =======  ==================================  =========================
Supply   Voltage  Feeds                               Switched
=======  =======  ==================================  =========================
VDD      1.2 V    Always-on rows: AXI slave,          never
                  registers, power controller, fault
                  latch, sample register, clamps
VDD_SW   1.2 V    Solver partition with its 16        by the board's load
                  macros                              switch, under rail_req
VSS      0 V      Both, as one ground                 never
=======  =======  ==================================  =========================

Each rail is fed at five TopMetal2 taps on the north edge and five on the
south edge, thirty taps in all. Their positions are not yet recorded, and
section 8.4 of the floorplan is to list them. The block's grid covers its whole
area on TopMetal1 and TopMetal2, so no chip routing over it is planned.

The block's IR limit is 2% per rail at 1.25 times the peak workload's power,
counted from the taps (section 5 of the floorplan). The chip's own drop up to
the taps adds to it and must come from the chip's budget.

4. Clocks
=========

The block has two functional clocks and one asynchronous input.

=========  =========  ========================  ================================
Signal     Period     Source                    Use
=========  =========  ========================  ================================
clk        8.333 ns   Chip clock                Core clock, 120 MHz
axi_clk    16.667 ns  Divided from clk outside  AXI port, 60 MHz, rising with
                      the block                 every other rising edge of clk
rail_good  none       Board                     Switched rail is up,
                                                asynchronous, synchronized
                                                inside
=========  =========  ========================  ================================

Transfers between axi_clk and clk use no synchronizer and rely on the fixed
phase. The block is timed with the two clocks aligned at its ports, so any
offset between them at the ports comes out of the slack of the crossing
paths inside. The chip must keep that offset within the slack that the
block's sign-off reports. Sign-off has not run yet, and section 8.8 of the
floorplan gives the routed slack of each level. The chip's constraints must
declare axi_clk as a clock generated from clk, divided by 2.

Insertion delay from either port to every register and macro clock pin is
limited as section 6.1 of the floorplan gives, so that the chip can balance
the block against the edge-capture and DAC-serializer neighbors. Section 8.5 of the
floorplan gives the insertion measured on each level. The flat measurement is
still open.

In shift mode both clock ports run at 20 MHz, so the chip must bypass its
divider in shift or drive axi_clk from the tester.

5. Port budgets
===============

A port budget is the share of the port's clock period that belongs to the
logic outside the block. It counts from the mean clock arrival at the block's
port registers. An input must arrive at its pin within the budget after that
arrival, and an output leaves the budget to the outside before the next edge.
The least delay is 0 in both directions.

=============  =======  ======  ========  ==============
Ports          Clock    Budget  Delay     Modes
=============  =======  ======  ========  ==============
``edge_``      clk      45%     3.750 ns  func
``sample_``    clk      40%     3.333 ns  func, standby
``s_axi_``     axi_clk  50%     8.333 ns  func, standby
=============  =======  ======  ========  ==============

No budget is specified for the other ports, and the SDC of each mode gives the
delays that the block is timed with. rail_req and fault_irq change on clk
edges and are used as levels, test_mode and scan_en are static in every mode,
and the resets and rail_good are asynchronous.

The AXI4-Lite slave handles one access at a time and answers every access
with OKAY, SLVERR or DECERR as section 3 of the interface gives, also across a
core reset and while the solver is off. A reset of the AXI domain drops the
response of an access in flight (section 6.2 of the specification).

6. Resets
=========

rst_n resets the clk domain and axi_rst_n the axi_clk domain. Both are active
low, asserted asynchronously and released through a two-stage synchronizer,
so each needs two edges of its own clock to release. Either may be asserted
alone at any time, and section 6.2 of the specification and section 3.2 of the
interface give what the other domain then sees. An access in the first cycle
after either reset ends is taken normally.

The power controller, isolation and rail_req have no defined state until
rst_n has been asserted once. The chip must therefore hold rst_n low while VDD
comes up.

7. Power sequencing
===================

7.1 Order of the rails
----------------------

VDD must be up before VDD_SW is switched on and must stay up until VDD_SW is
off, because the clamps and the power controller that guard the switched
domain are on VDD. VDD_SW is switched only through rail_req.

7.2 Power-up and power-down
---------------------------

The host starts power-up and power-down by writing POWER_CTRL (section 4.2 of
the interface), and the power controller runs the sequence of section 6.3 of
the specification. At 120 MHz the controller needs rail_good high for
533 ns (64 cycles) after its synchronizer before it opens the solver clock,
and releases isolation 8 cycles later, about 0.6 us after rail_good rose.
The tables are then invalid, and the host must reload them and set
CTRL.TABLES_LOADED before it can set RUN.

Power-down asserts isolation, then the solver reset, then closes the solver
clock gate and then drops rail_req, one cycle apart. The board may remove
VDD_SW once rail_req is low.

7.3 Standby at the ports
------------------------

While the solver is off the ports behave as follows (sections 4.1 and 6.4 of
the specification).

================  ============================================================
Port              In standby
================  ============================================================
``edge_``         edge_ready low, edge_valid ignored
``sample_``       A sample already offered stays until it is taken, then one
                  all-zero sample is offered, then sample_valid stays low
``s_axi_``        Always-on registers work, solver addresses get SLVERR
================  ============================================================

8. Board
========

The board must meet the following conditions.

* rail_req is the enable of the load switch that feeds VDD_SW. rail_req is
  undefined until rst_n has first been asserted, so the enable must default to
  off (for example through a pull-down).
* rail_good comes from the load switch's power-good or from a supervisor of
  VDD_SW. It is high only while VDD_SW is within its operating range (1.08 V
  to 1.32 V in the kit's SRAM datasheets) and low whenever it is not.
* rail_good must go low after the switch opens, since power-up waits to see it
  low. A rail_good stuck high holds the controller in WAIT_LOW.
* A high pulse on rail_good shorter than 64 cycles restarts the wait, so a
  power-good that bounces delays power-up but does not release the reset.
* When rail_good falls while the solver is on, the controller asserts isolation
  after the two synchronizer stages, within about three core cycles, sets
  FAULT.RAIL_LOST and drops rail_req. rail_good should fall before VDD_SW
  leaves its range wherever the board can arrange it.
* In test_mode rail_req is held high and isolation is released, so VDD_SW must
  be supplied during every scan test.

9. Test
=======

9.1 Modes
---------

The block has the following modes, each with its own constraints.

=======  =========  =======  ================================  ============
Mode     test_mode  scan_en  Clocks                            Solver rail
=======  =========  =======  ================================  ============
func     0          0        clk 120 MHz, axi_clk 60 MHz       on
shift    1          1        20 MHz on both clock ports        on
standby  0          0        clk 120 MHz, axi_clk 60 MHz       off
=======  =========  =======  ================================  ============

In test_mode the solver is held powered, clocked and out of isolation, as
section 7 of the specification gives, so VDD_SW must be supplied in shift.

9.2 Scan chains
---------------

The block has 31 scan chains, scan_in[n] to scan_out[n] for chain n.
Chain 0 is the always-on chain at plumbago, and chains 1 to 30 run through the
solver, so no chain leaves its supply domain. The chain count is set so that
the solver's switched flops, split 30 ways, come to the length of the
always-on chain, and the chains are to be balanced within 10% in length.
Each chain ends on a flop with a reset, so scan_out is known after reset
with test_mode low. The lengths stand in the sign-off run's scan report.

9.3 Memory BIST
---------------

The memory BIST is started and read over AXI (CTRL.BIST_START and
BIST_RESULT). It runs only while the solver is stopped, takes about 300 us and
leaves the tables invalid. Section 7 of the specification gives its exact
length.

10. State of delivery
=====================

The following table gives what the chip team can take now and what is still
open.

===========================================  ==================================
Item                                         Status
===========================================  ==================================
RTL                                          Complete. Every testbench run
                                             passes
Reference model and top-level testbench      Built and passing
Constraints of the three modes               Written
Synthesis, floorplan, grid, placement,       Built. Both levels are routed
clock tree and routing scripts
Views of section 2                           Solver views and both layouts
                                             built, see section 2
IR figures of each rail                      Open
Power at the workload and during BIST        Open
Insertion delay of each clock at each        Measured on each level. Flat
corner                                       measurement open
Pin and tap positions                        Open
Scan chain lengths                           Open, chains not yet stitched
Netlist simulation with the solver forced    Passes on the RTL. Open on the
unknown                                      final netlist
Memory BIST on the final netlist             Passes on the RTL. Open on the
                                             final netlist
Sign-off of either level                     Open
===========================================  ==================================
