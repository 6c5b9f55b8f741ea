.. ===========================================================================
.. integration.rst : notes for the chip team that integrates plumbago
.. ===========================================================================

###############################
plumbago-sse integration notes
###############################

1. Block
========

To the chip, plumbago is one hard block on two supplies and a common ground,
with the solver partition (u_solver) inside it. Gate-edge events enter on its
west edge, state samples leave on its east edge, and the host configures it
over AXI4-Lite on its south edge. The north edge carries supply taps only.
The solver and its sixteen SRAM macros sit on a switched rail that the board
removes in standby, while the AXI port, the registers, the power controller,
the fault latch and the sample register stay on the always-on rail.

The solver is built with three lanes. Release 1.6 runs the core at 135 MHz,
and the plant steps every 1.6 us (216 core cycles). Release 1.5 and the
releases before it run at 120 MHz and step every 2 us (240 core cycles).
Either step holds up to three sub-intervals, or two gate edges, without
running late (section 4 of the specification).

Figures of the final layout in sections 2 to 10 come from ``make signoff``
on a clean checkout of commit 4512d4e, release 1.2 (run record
clock-gating), and were measured at 120 MHz. The die is 2,799.8 x 1,742.6
um. Sections 11 to 15 list what changed for the chip in each release since
release 1.1.

2. Hand-off views
=================

2.1 Views of plumbago
---------------------

``make views`` builds the views below into build/views/ from the routed
layout of plumbago. Each corner is written in a session of its own, so that
no model takes another corner's clock to output.

==========  ===============================  ====================================
View        Files                            Contents
==========  ===============================  ====================================
GDS         plumbago.gds                     Layout of both levels, merged with
                                             the standard cells and both SRAM
                                             macros
LEF         plumbago.lef                     Abstract: outline, signal pins,
                                             TopMetal2 supply taps and
                                             obstructions
Liberty     plumbago_slow.lib,               Timing model at slow_1p08V_125C,
            plumbago_typical.lib,            typ_1p20V_25C and fast_1p32V_m40C,
            plumbago_fast.lib                with the clock insertion delay at
                                             the clock ports
Netlist     plumbago.v                       Final netlist of the routed top
                                             level, with scan, and u_solver as
                                             an instance of solver
SPEF        plumbago_slow.spef,              Extracted parasitics of the top
            plumbago_typical.spef,           level, one file per corner
            plumbago_fast.spef
SDC         plumbago_func.sdc,               Constraints of the modes func,
            plumbago_shift.sdc,              shift and standby
            plumbago_standby.sdc
UPF         plumbago.upf                     The supplies, the switched domain
                                             and its isolation
==========  ===============================  ====================================

The grid leaves a pin at both die edges of every TopMetal2 strap. These strap
ends feed nothing. They are taken off the abstract, which holds only the taps
of section 4.2.

The models are made from the functional constraints without their driving
cells, because a driver on clk would be counted into every arc. Their clock
tree arcs hold the insertion delay of section 5.2, and their setup and hold
arcs carry the block's derates of 5%. The extraction uses the kit's nominal
rules, and the slow and fast corners take the capacitance 12% up and down. The
kit characterizes the macros' fast corner at -55 C and the standard cells' at
-40 C, and the fast model uses the two together.

Each SDC is read on the routed layout with propagated clocks and written out
whole, so the chip needs neither the sources of the constraints nor the
procedures that they call. The isolation clamps are AND gates in the netlist
that clamp to 0, and the UPF describes them as the switched domain's
isolation, so that no second set is inserted. Both rails are 1.2 V, so the
block has no level shifters.

2.2 Views of the solver
-----------------------

The solver sits inside plumbago as a hardened partition, and the chip's
sign-off needs its views as well. ``make solver-views`` writes them into
build/solver/final/ from the routed partition: solver.lef, solver.v,
solver.sdc of the func mode, and solver_slow.lib, solver_typical.lib,
solver_fast.lib with the SPEF of each corner. ``make solver-finish`` writes
the partition's merged GDS, solver.gds, in the same folder. The two SRAM
macros are taken from the kit.

2.3 Checks of the views
-----------------------

The following table lists the checks that judge the views, and their results
on the final layout.

==========================  ==================================  ============================
Check                       Compares                            Result
==========================  ==================================  ============================
``make signoff-solver``     The solver's layout and RTL, by     SIGNOFF PASS, 29 checks
                            the sign-off command
``make signoff-plumbago``   plumbago's GDS and RTL, with the    SIGNOFF PASS, 30 checks
                            solver and both macros as blocks
``make lef-check``          LEF pins, taps and outline against  pass
                            the routed DEF and the merged GDS,
                            to half a manufacturing grid step
``make liberty-check``      Port timing and clock insertion of  pass, largest difference
                            each model against the routed       under 10 ps
                            block at its corner, to 10 ps
``make upf-check``          Supplies, switched domain and       pass
                            isolation rules of the UPF against
                            the LEF and the clamps of the RTL
                            and the netlists
``make flat-timing``        Both routed netlists timed as one,  pass, +0.690 ns setup,
                            every mode at the slow and fast     +0.060 ns hold; every
                            corners, and the clock gating       clock gating check timed
                            checks of every gate
``make ir-sum``             Drop of each rail summed over both  pass, 0.430% worst (VSS
                            levels (section 4.3)                at 1.25x)
``make chain-check``        Chain balance over both levels      pass, 3.9% spread
                            (section 10.2)
==========================  ==================================  ============================

The 10 ps of the Liberty check cover the model's interpolation between the
points of its tables. A model of another corner or from other parasitics is
off by far more. The LEF, Liberty and UPF checks, the flat timing and the IR
summation each have a failure run (``BAD=1``) that spoils a copy of their
input and must fail.

3. Integration without a waiver
===============================

The chip integrates plumbago as a hardened block, just as plumbago integrates
the solver. The following conditions let the chip's sign-off pass without a
waiver.

* The chip's sign-off configuration has a macro entry for plumbago with the
  LEF, the merged GDS and the three Liberty models of section 2.1. Its report
  entry points to plumbago's own sign-off run, which must pass on the same GDS
  and RTL.
* The solver and both SRAM macros have macro entries as well, since they sit
  inside the block.
* The chip's constraints declare axi_clk as a clock generated from clk,
  divided by two and in phase with it, and time plumbago by its models as
  they are. The clock arcs of the models already hold the block's insertion
  delay, and their setup and hold arcs carry the block's derates. The chip
  adds neither for the block.
* Each rail is fed at its ten TopMetal2 taps and nowhere else, and no wiring
  of the chip crosses the block.
* The chip reads plumbago.upf at the plumbago instance.

The sign-off command reads no UPF, and it judges neither flat timing nor the
models against the layout. ``make flat-timing``, ``make liberty-check`` and
``make upf-check`` must therefore pass on the views that are handed over.

4. Supplies
===========

4.1 Rails
---------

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

The block's grid covers its whole area on TopMetal1 and TopMetal2, with
TopMetal2 straps of the three rails across the die in the order VDD, VDD_SW,
VSS.

4.2 Taps
--------

Each rail is fed at five taps on its northernmost TopMetal2 strap and five on
its southernmost, thirty taps in all. A tap is 20 um long along its strap and
as wide as the strap (4 um). The taps of every rail stand at the same x
positions, at 10%, 30%, 50%, 70% and 90% of the die's width, snapped to the
manufacturing grid. The following table gives their positions in the final
layout.

=======  ============================  ============================
Rail     South taps, y (um)            North taps, y (um)
=======  ============================  ============================
VDD      21.34           1,701.34
VDD_SW   161.34         1,661.34
VSS      61.34           1,681.34
=======  ============================  ============================

The tap centres lie at x = 279.985, 839.950, 1,399.920, 1,959.890 and 2,519.855 um on every rail.

4.3 IR drop
-----------

The block's limit is 2% of 1.2 V per rail at 1.25 times the peak workload's
power, counted from the taps. The peak workload is three sub-intervals in
every step while the host loads the shadow banks, as in the testbench run
test=workload (600 such steps). Static drop scales with current, so the limit
is 1.6% at the workload's own power, shared as 1.0% inside the solver and 0.6%
at plumbago (section 5 of the floorplan document). Each level's sign-off run
measures its drop at the typical corner in the func mode. ``make ir-sum``
adds the worst node of the two levels per rail, which bounds the rail's drop
from above.

At 120 MHz the workload's power is 39.1 mW in the solver and 41.3 mW with
the solver's counted at plumbago (57.4 and 59.6 mW in release 1.1). The
following table gives the drop of each rail at each level and the sums.

=======  =====================  =====================  =====================  ======================
Rail     Solver                 plumbago               Sum                    Sum at 1.25 times
                                                                              the power
=======  =====================  =====================  =====================  ======================
VDD      not in the solver      1.06 mV, 0.088%        1.06 mV, 0.088%        1.33 mV, 0.111%
VDD_SW   0.31 mV, 0.025%        1.71 mV, 0.143%        2.02 mV, 0.168%        2.52 mV, 0.210%
VSS      0.31 mV, 0.025%        3.82 mV, 0.319%        4.13 mV, 0.344%        5.16 mV, 0.430%
Limit    1.0%, 12.0 mV          0.6%, 7.2 mV           1.6%, 19.2 mV          2.0%, 24.0 mV
=======  =====================  =====================  =====================  ======================

Memory BIST runs in groups so that its power stays below the workload's
(section 7 of the specification), and the same grid then holds. Only the
typical corner was run, and current density is not judged. The chip's drop
up to the taps is outside this budget and must come from the chip's.

Release 1.6 is held to the same limits at the workload's power at 135 MHz,
which is higher than at 120 MHz, so the power and drops of this section do
not hold for it.

5. Clocks
=========

5.1 Clock ports
---------------

The block has two functional clocks and one asynchronous input. The
following table gives release 1.6's periods, with release 1.5's beside them.

=========  =========  ===========  ========================  ================================
Signal     Period     Release 1.5  Source                    Use
=========  =========  ===========  ========================  ================================
clk        7.407 ns   8.333 ns     Chip clock                Core clock, 135 MHz (120 MHz)
axi_clk    14.814 ns  16.667 ns    Divided from clk outside  AXI port, 67.5 MHz (60 MHz),
                                   the block                 rising with every other rising
                                                             edge of clk
rail_good  none       none         Board                     Switched rail is up,
                                                             asynchronous, synchronized
                                                             inside
=========  =========  ===========  ========================  ================================

A part of release 1.6 may also run at release 1.5's clocks. A part closed at
135 MHz meets every budget at 120 MHz, since each budget is a fraction of the
period or independent of it.

Transfers between axi_clk and clk use no synchronizer and rely on the fixed
phase. The block is timed with the two clocks aligned at its ports. Any offset
between them at the ports comes out of the slack of the crossing paths inside,
which the models do not show. The chip must keep that offset, in either
direction, below the flat slack of those paths. For release 1.5, make
flat-timing reports the worst slack of all paths, +0.060 ns (hold, fast
corner), which bounds it from below, so an offset under 60 ps is safe. For
release 1.6 the bound is the worst slack of its own flat timing at 7.407 ns.

In shift mode both clock ports run at 20 MHz, so the chip must bypass its
divider in shift or drive axi_clk from the tester.

5.2 Insertion delay
-------------------

Insertion delay from either clock port to every register and macro clock pin
is limited to 3.0 ns at every corner (section 6.1 of the floorplan document).
The following table gives the earliest and latest arrival from each port, as
the models' clock tree arcs hold it. The chip balances its clock arrival at
the edge-capture and DAC-serializer neighbours against these figures.

=========  ============================  ============================
Corner     clk (ns)                      axi_clk (ns)
=========  ============================  ============================
slow       1.262 / 2.049                 2.071 / 2.080
typical    0.802 / 1.285                 1.279 / 1.285
fast       0.542 / 0.857                 0.862 / 0.865
=========  ============================  ============================

The flat timing measures the latest arrival at any sink as
2.224 ns from clk and 2.217 ns from axi_clk,
at the slow corner.

6. Port budgets
===============

A port budget is the share of the port's clock period that belongs to the
logic outside the block. It counts from the mean clock arrival at the block's
port registers. An input must arrive at its pin within the budget after that
arrival, and an output leaves the budget to the outside before the next edge.
The least delay is 0 in both directions. The following table gives the
budgets that the SDC of each mode times the block with, and release 1.5's
budgets in func and standby at 120 MHz.

========================  =======  ======  ===============  ===============  ===========
Ports                     Clock    Budget  func, standby    func, standby    shift
                                                            (release 1.5)
========================  =======  ======  ===============  ===============  ===========
``edge_``                 clk      45%     3.333 ns         3.750 ns         22.500 ns
``sample_``               clk      40%     2.963 ns         3.333 ns         20.000 ns
``s_axi_``                axi_clk  50%     7.407 ns         8.333 ns         25.000 ns
rail_req, fault_irq       clk      40%     2.963 ns         3.333 ns         20.000 ns
scan_in, scan_out         clk      45%     3.333 ns         3.750 ns         22.500 ns
========================  =======  ======  ===============  ===============  ===========

Scan shift runs at the production tester's rate of 20 MHz, and every port
keeps its functional share of the period there. Each level's shift SDC sets
these shares once. The shift-mode budgets of the sign-off configuration are
written from them (``make port-budgets``), and ``make budget-check`` fails
where the two differ.

Inside the solver partition the budgets of the func mode are set in
nanoseconds, because plumbago's clamps and wires keep their delay when the
clock gets faster. The edge and scan ports pass plumbago without a register,
and the host and sample ports meet plumbago's registers on clk. The
following table gives the delay outside each group of the solver's ports,
its parts and what the solver keeps of the 7.407 ns period, with release
1.5's share at 8.333 ns beside it.

========================  =======================================  ========  ========  =============
Solver ports              Parts of the delay outside               Outside   Solver    Release 1.5,
                                                                                       outside
========================  =======================================  ========  ========  =============
``edge_``, ``scan_``      Chip's 45% 3.333 ns, port buffer 0.170,  3.753 ns  3.654 ns  50%, 4.167 ns
                          clamp 0.200, wire to the die pin 0.050
``sample_``, ``host_``    Register 0.45 ns, clamp 0.20, wire of    2.20 ns   5.207 ns  30%, 2.500 ns
                          up to 1.2 mm 1.30, uncertainty 0.25
========================  =======================================  ========  ========  =============

In shift the solver's edge and scan ports keep 50% of the 50 ns period and
its other ports 30%, as in release 1.5.

rail_req and fault_irq change on clk edges and are used as levels. rst_n and
rail_good have no clock outside. The path from their pins is bounded to one
clk period (7.407 ns, 8.333 ns in release 1.5, 50 ns in shift), and the path
from axi_rst_n to one axi_clk period (14.814 ns, 16.667 ns in release 1.5,
50 ns in shift). test_mode and scan_en are static
in every mode.

The AXI4-Lite slave handles one access at a time and answers every access
with OKAY, SLVERR or DECERR as section 3 of the interface document gives, also
across a core reset and while the solver is off. A reset of the AXI domain
drops the response of an access in flight (section 6.2 of the
specification).

7. Resets
=========

rst_n resets the clk domain and axi_rst_n the axi_clk domain. Both are active
low, asserted asynchronously and released through a two-stage synchronizer,
so each needs two edges of its own clock to release. Either may be asserted
alone at any time, and section 6.2 of the specification and section 3.2 of
the interface document give what the other domain then sees. An access in the
first cycle after either reset ends is taken normally.

The power controller, isolation and rail_req have no defined state until
rst_n has been asserted once. The chip must therefore hold rst_n low while
VDD comes up.

8. Power sequencing
===================

8.1 Order of the rails
----------------------

VDD must be up before VDD_SW is switched on and must stay up until VDD_SW is
off, because the clamps and the power controller that guard the switched
domain are on VDD. VDD_SW is switched only through rail_req.

8.2 Power-up and power-down
---------------------------

The host starts power-up and power-down by writing POWER_CTRL (section 4.2 of
the interface document), and the power controller runs the sequence of
section 6.3 of the specification. The following table gives the handshake
with the board in core cycles, with the times at 135 MHz and, in
parentheses, at 120 MHz.

=============================  ==============================================
Event                          Timing
=============================  ==============================================
POWER_CTRL.ON set              rail_req rises once the synchronized rail_good
                               has been seen low
rail_good rises                Passes a two-stage synchronizer, then must stay
                               high for 64 cycles, 474 ns (533 ns)
Solver clock opens             After the 64 cycles, with the solver reset held
Solver reset released          4 cycles later
Isolation released             4 cycles after that, about 0.55 us (0.6 us)
                               after rail_good rose
POWER_CTRL.ON cleared          Isolation asserted, solver reset asserted,
                               solver clock stopped and rail_req dropped, in
                               that order, one cycle apart
=============================  ==============================================

The tables are invalid after power-up, and the host must reload them and set
CTRL.TABLES_LOADED before it can set RUN. The board may remove VDD_SW once
rail_req is low.

8.3 Isolation
-------------

Every signal that leaves the solver is clamped to 0 at plumbago by an AND gate
(``u_iso_*``) while isolation is asserted, and edge_valid into the solver is
gated by the same signal. The following table gives the clamps and what the
chip then sees.

======================================  ======  ===================================
Solver signal                           Clamp   At the chip's ports
======================================  ======  ===================================
edge_ready                              0       edge_ready low
sample_valid, sample_data               0       One all-zero sample after any
                                                sample still offered, then
                                                sample_valid low
host_done, host_rdata, host_error       0       Solver addresses get SLVERR and
                                                are not passed on
scan_out[27:1]                          0       scan_out[27:1] low
edge_valid (into the solver)            0       edge_valid ignored
======================================  ======  ===================================

The always-on registers keep working over AXI while the solver is off
(sections 4.1 and 6.4 of the specification give the edge and sample ports in
standby).

9. Board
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

10. Test
========

10.1 Modes
----------

The block has the following modes, each with its own constraints.

=======  =========  =======  ================================  ============
Mode     test_mode  scan_en  Clocks                            Solver rail
=======  =========  =======  ================================  ============
func     0          0        clk 135 MHz, axi_clk 67.5 MHz     on
shift    1          1        20 MHz on both clock ports        on
standby  0          0        clk 135 MHz, axi_clk 67.5 MHz     off
=======  =========  =======  ================================  ============

Release 1.5 runs func and standby at clk 120 MHz and axi_clk 60 MHz.

In test_mode the solver is held powered, clocked and out of isolation, as
section 7 of the specification gives, so VDD_SW must be supplied in shift.

10.2 Scan chains
----------------

The block has 28 scan chains, scan_in[n] to scan_out[n] for chain n, shifted
at 20 MHz. Chain 0 holds the always-on flops at plumbago and passes from the
clk flops to the axi_clk flops through a lockup latch. Chains 1 to 27 run
through the solver, so no chain leaves its supply domain. The chains must be
balanced within 10% in length. Each chain ends on a flop with a reset, so
scan_out is known after reset with test_mode low. The following table gives
the lengths in the final layout.

===========================  ==============================
Chains                       Length
===========================  ==============================
0, always-on                 306 flops and 1 lockup latch
1 to 27, solver              294 to 299 flops
Spread over all 28           3.9%
===========================  ==============================

10.3 Memory BIST
----------------

The memory BIST is started and read over AXI (CTRL.BIST_START and
BIST_RESULT). It runs only while the solver is stopped, leaves the tables
invalid and keeps its engine busy for 35,871 core cycles, 265.7 us at
135 MHz or 298.9 us at 120 MHz (section 7 of the specification).
STATUS.BIST_BUSY is set for one cycle more. In release 1.2 at 120 MHz, BIST
drew 17.2 mW against the workload's 39.1 mW in the solver (``make
bist-power``). BIST runs on the core clock, so release 1.6 measures its power
again at 135 MHz against the workload's.

11. Changes in release 1.2
==========================

Release 1.2 puts the solver's enabled register groups behind clock gates of
their own (specification, section 6.5). For the chip:

* Pins, outline, supplies, taps and the UPF are those of release 1.1. The
  LEF of this release, compared with one built from a checkout of ff48b54,
  differs only in the antenna figures of 277 of its 314 pins, which follow
  the top's new routing, so the chip's antenna check must read the new LEF.
  The netlist of plumbago's own logic is synthesized to the same 1,227
  cells.
* The timing models hold the same 311 pins and 424 arcs at each corner as
  release 1.1's.
* Power falls: the workload's power is 39.1 mW in the solver and 41.3 mW at
  plumbago, against 57.4 and 59.6 mW, and the memory BIST draws 17.2 mW
  against 33.7 mW. The drop of VDD_SW and VSS falls with it (section 4.3;
  VSS, the worst, 0.430% at 1.25 times the power, against 0.595%), and VDD
  stays at 0.111%.
* No pin gains or loses a timing arc. The arcs change in value only: the
  latest clock insertion from clk rises from 2.158 to 2.224 ns and from
  axi_clk from 2.100 to 2.217 ns at the slow corner in the flat timing,
  while the models' clock tree arcs of clk are 0.01 to 0.04 ns earlier and
  those of axi_clk up to 0.01 ns later (section 5.2). The chip balances
  against the new figures.
* The flat timing's worst hold is +0.060 ns (+0.041 ns before), so the
  allowed offset between axi_clk and clk at the ports grows to 60 ps
  (section 5.1).
* Scan chains keep their count and ports; their lengths are 294 to 306
  flops (section 10.2).

12. Changes in release 1.3
==========================

Release 1.3 adds the saturation flags, STATUS bits 15:10 of the solver's
registers (interface, section 4.3; specification, section 2.4), by an ECO on
release 1.2's routed solver. It is built from commit 6f7d3f9 and signed off
at both levels: the solver's ECO configuration freezes release 1.2's routed
solver outside the change, and plumbago's takes no [frozen] table, since its
layout is release 1.2's (run record saturation-eco, section 5). For the
chip:

* The software reads SATURATED0 to SATURATED5 in STATUS at 0x104 and clears
  them by writing 1. They read 0 after every power-up and core reset, so the
  host reads them before it turns the rail off. No interrupt is added, and
  fault_irq is unchanged.
* No pin, port, supply, tap or UPF rule changes. The LEF of plumbago and the
  solver's LEF are line for line those of release 1.2 (``scripts/view_diff.py``
  on the views of both releases), and plumbago's own netlist, placement and
  routing are release 1.2's. Only the merged GDS differs, by the solver's.
* The timing models keep every pin and arc. Values move where the ECO
  touched the solver: at the slow corner the largest change of a plumbago
  arc is 0.068 ns (clk to scan_out[4]) and of its minimum period 0.084 ns;
  in the solver's own model clk to scan_out[2] is 0.93 ns later, because the
  last flop of that chain also drives a new gate. The flat timing of both
  levels passes (+0.395 ns setup, +0.059 ns hold, against +0.690 and
  +0.060 ns in release 1.2).
* Power rises by 0.1 mW: 39.20 mW in the solver and 41.37 mW at plumbago on
  the workload (39.10 and 41.27 mW), and the memory BIST draws 17.25 mW. The
  summed drop of every rail is that of release 1.2 within 0.001 percentage
  points (VSS 0.431% at 1.25 times the power).
* The scan chains keep their count and ports, and 12 new flops join chains
  of the solver: the 28 chains hold 296 to 306 flops (section 10.2).

13. Changes in release 1.4
==========================

Release 1.4 has release 1.3's function on a new base layout of both levels,
laid out from the tree into which release 1.3's patches are folded, with
clusters of spare cells for later changes in metal alone (floorplan, section
9). It is built from commit ada7057 and signed off at both levels
under the same locked limits (clean checkout of commit ada7057, run record of the spare cells, section 6). ``make views`` builds its views into
build/views. For the chip:

* Pins, pin order, outline, supplies and the UPF are those of release 1.3,
  and the software sees no change. The die's signal pins are placed from a
  table of release 1.3's pin places (floorplan, section 3). Compared with
  release 1.3's views, built from a checkout of 6f7d3f9
  (``scripts/view_diff.py``), plumbago's LEF keeps every pin with the same
  shapes, and only the antenna figures of 215 of its 314 pins and the
  obstructions differ, since the routing is new. The chip's antenna check
  must read the new LEF.
* The timing models hold the same 311 pins at each corner. Of their 1,182
  tables, 139 at the slow corner, 79 at the typical and 108 at the fast one
  stand in one release's model alone, and the values move with the new
  placement, clock tree, scan chains and routing: the largest delay change
  is 0.52 ns at the slow corner (scan_out[27] from clk), and the largest
  setup constraint change 1.08 ns (scan_in[14]), both on scan paths. The
  flat timing of both levels gives +0.578 ns of setup and +0.060 ns of hold
  (+0.395 and +0.059 ns in release 1.3), which sets the allowed offset
  between axi_clk and clk at the ports (section 5.1). The latest clock
  insertion at the slow corner is 2.262 ns from clk and 2.197 ns from
  axi_clk (section 5.2). The chip balances against the new figures.
* The merged GDS and the netlists hold the spare clusters, 123
  in the solver and 5 at plumbago, each of eleven gates, one scan flop
  (sg13g2_sdfrbpq_1) and four tie cells. Their cells are named
  spare_<k>_inv_0 to spare_<k>_flop, their tie cells spare_<k>_tielow_<i>
  and spare_<k>_tiehigh_<i>, and their tie nets spare_<k>_low_<i> and
  spare_<k>_high_<i>, with k counted in each level. Every spare is unused.
  Its inputs are on tie cells and its output drives nothing, and a spare
  flop has its clock tied low, its reset and scan enable on the block's own
  nets and no place on a scan chain. The chip's test tools therefore see
  unscanned flops with a constant clock that drive nothing. The solver also
  holds 66 leaf buffers of the free clock and plumbago 2
  (clkbuf_spare_<k>_flop), whose nets have no load; they keep clock slots
  for spare flops and toggle with the clock. The sign-off notes the RESET_B
  pins of 18 of the solver's spare flops as timed in no mode, since their
  clocks are tied; a change that clocks a flop brings its reset under
  timing.
* The spares add their leakage, and the leaf buffers their clock power. The
  workload's power on the new layout is 39.16 mW in the solver and
  41.32 mW at plumbago (39.20 and 41.37 mW in release 1.3), and the
  memory BIST draws 17.65 mW. The summed drop of VSS, the worst rail,
  is 0.452% at 1.25 times the power (0.431% in release 1.3).
* The scan chains keep their count and ports, and no spare flop is on one.
  The 28 chains hold 294 to 306 flops (section 10.2).

14. Changes in release 1.5
==========================

Release 1.5 adds CTRL bit 4, HALT_SAT, with which the solver clears RUN
while a saturation flag is set (specification, section 2.5; interface,
sections 4 and 5). It is made in metal alone on release 1.4's routed solver,
with 17 of its spare cells (run record of the metal-only ECO), and is built
and signed off from commit 149c56b (same record, section 6). ``make
views`` builds its views into build/eco/views; release 1.4's stay
buildable as ``make base-views`` in this tree and from commit ada7057. For
the chip:

* The base layers of release 1.4 stand: every cell, its place and the fill
  are release 1.4's, and so are the pins, their order, the outline, the
  supplies, the clock tree (with one new sink) and the UPF. Only five masks
  of the solver differ from release 1.4: Metal1, Via1, Metal2, Via2 and
  Metal3. Metal1 changes where tie stubs to used spare inputs are cut. Via3
  and every layer above it are release 1.4's, which the sign-off's frozen
  check confirms layer by layer. plumbago's own layout is release 1.4's to
  the byte (``make eco-top-unchanged``), and its merged GDS differs only
  inside the solver.
* The software sees one new register bit: CTRL bit 4 reads back HALT_SAT and
  is 0 after the solver reset. A host that writes CTRL without bit 4 turns
  the halt off, since every accepted CTRL write loads it. The stop cycles
  are given in the specification, section 2.5.
* The LEF of plumbago is release 1.4's, line for line. The timing models
  hold the same 311 pins and 1,182 tables at each corner, and their values
  differ by at most 6.9 ps of delay at the slow corner (edge_ready from clk,
  which run_q drives), 3.7 ps at the typical and 2.0 ps at the fast one,
  with no constraint moving by more than 0.1 ps and no pin capacitance
  changing (``make eco-view-diff``, on the layouts of commit a237dc2 in the
  working tree, which equal those of the clean checkout). The flat timing of
  both levels gives +0.578 ns of setup and +0.060 ns of hold, and the latest
  clock insertion 2.262 ns from clk and 2.197 ns from axi_clk, all as in
  release 1.4.
* The spare cells that the ECO uses are listed in
  build/eco/solver/spares_used.txt and in the run record, section 4.2. spare_119_flop is the
  HALT_SAT register, on the free-clock leaf clknet_leaf_108_clk and on the
  scan chain between swap_step_q[4] and swap_step_q[2], so one chain of the
  solver gains a flop (section 10.2). The other 122 spare flops of the
  solver stay unused.
* The workload's power is 39.16 mW in the solver and 41.32 mW at plumbago,
  the memory BIST draws 17.66 mW, and the summed drop of VSS, the worst
  rail, is 0.452% at 1.25 times the power, all as in release 1.4 to the
  digits given.

15. Changes in release 1.6
==========================

Release 1.6 is release 1.5 closed at 135 MHz, a speed grade for rigs that
emulate converters switching faster. clk runs at 7.407 ns and axi_clk at
14.814 ns (67.5 MHz, in phase with clk), scan shift stays at 20 MHz, and the
plant step is 1.6 us, 216 core cycles (specification, sections 4.4 and 6.1).
Release 1.5's HALT_SAT is folded into the RTL at commit 36cd714, and every
register and port behaves cycle for cycle as in release 1.5. Both levels are
laid out anew from the tree. For the chip:

* The chip's constraints define clk at 7.407 ns and axi_clk at 14.814 ns,
  divided from clk and in phase with it. The port budgets are 45%, 40% and
  50% of the new periods, and the solver partition's budgets are set in
  nanoseconds (section 6). The Liberty models, SPEF and SDC of
  sections 2.1 and 2.2 are written from the new layout at these periods, and
  release 1.5's views do not apply to a part of release 1.6. The chip
  balances its clocks against the insertion of the new models.
* Release 1.6 is a new base layout of both levels, so every mask is new. It
  keeps release 1.4's outline of 2,799.8 x 1,742.6 um, its macro placement
  and plumbago's pin table (floorplan, section 3), so that the chip's routes
  to the pins and its grid taps (section 4.2) stay where they are. The
  obstructions and antenna figures of the LEF follow the new routing, and the
  chip's antenna check must read the new LEF.
* HALT_SAT is a register of bank_ctrl in the RTL, synthesized with the rest
  and on a scan chain like every other flop. It is no longer a patch of
  spare cells, and release 1.5's ECO masks do not apply. The spare clusters
  are placed by release 1.4's rules, and none of them is used.
* The software sees release 1.5's registers, reset values and cycle counts,
  HALT_SAT included. Edge times and the eigen bank's sigma, omega and b are
  given per step, so a rig that moves to the 1.6 us step computes its
  operating points and edge times again for that step (specification,
  section 2.2). The shortest real time constant is then 200.4 ns, against
  250.5 ns at 2 us.
* Waits in nanoseconds are recomputed at 7.407 ns. rail_good must stay high
  for 474 ns before the solver clock opens, isolation is released about
  0.55 us after rail_good rises (section 8.2), memory BIST keeps its engine
  busy for 265.7 us (section 10.3), and the paths from the asynchronous
  inputs are bounded to 7.407 ns and 14.814 ns (section 6).
* Power and IR drop are given at 135 MHz against the same limits of 2% per
  rail at 1.25 times the peak workload's power, shared as 1.0% in the solver
  and 0.6% at plumbago (section 4.3). The memory BIST's power is measured at
  135 MHz against the workload's. Release 1.5's 39.16 and 41.32 mW and its
  drops were measured at 120 MHz and do not hold for release 1.6.
* A part closed at 135 MHz meets every budget at 120 MHz, since each budget
  is a fraction of the period or independent of it. Such a part can run at
  release 1.5's clocks with the 2 us step.
* The testbench feeds events in real time only at 240 cycles a step, the
  2 us step at 120 MHz, and is locked at that pace. No real-time run of the
  216-cycle step is simulated. The 1.6 us step rests on the back-to-back
  figure, whose 65 cycles a sub-interval give 195 of the step's 216 cycles
  (specification, section 4.4).
* Release 1.5 stays buildable and signed off from commit 149c56b, with its
  views in build/eco/views of that checkout, and release 1.4 from ada7057.
  Each is signed off there against its own limits files.

The figures of the layout in sections 2 to 14 belong to the releases that
those sections name and were measured at 120 MHz. None of them is release
1.6's. The following table gives release 1.6's, from the clean-checkout
sign-off run of commit 70af89b (run record speed-grade, section 8).

=======================================  ==========================================
Figure                                   Release 1.6 at 135 MHz
=======================================  ==========================================
Setup and hold, solver (sign-off)        +0.293 ns, +0.062 ns
Setup and hold, plumbago (sign-off)      +0.818 ns, +0.225 ns
Flat setup and hold, every mode          +0.300 ns, +0.117 ns
Insertion, flat, clk and axi_clk         2.252 ns, 2.286 ns (latest register, slow)
clk to the solver pin, inside            0.343 ns, 1.910 ns (slow)
Workload power, solver and plumbago      44.99 mW, 47.20 mW
Memory BIST power, solver                19.48 mW
IR at 1.25x workload: VSS, VDD_SW, VDD   0.499%, 0.245%, 0.101%
Placed flat utilization                  51.5%
=======================================  ==========================================

16. Changes in release 1.7
==========================

Release 1.7 is release 1.6 with the resets of the host path mended. The
registers that pass an access between axi_clk and clk are no longer cleared
asynchronously, so a reset of one domain that asserts near a clock edge can
no longer answer a cut read with an earlier read's data or let the clk side
take an access again (specification, section 6.2). For the chip:

* Both resets are still asserted asynchronously and released through
  two-stage synchronizers, and either may be asserted alone at any time
  (section 7).
* After rst_n asserts, AWREADY, WREADY and ARREADY are low from the second
  rising edge of axi_clk, and an access not yet answered receives SLVERR
  with zero data. The readies can rise again from the third edge after
  rst_n is released, as in release 1.6 (interface, section 3.2).
* An access that the clk side takes up to the first rising edge of axi_clk
  after axi_rst_n asserts is completed on clk, with its response dropped.
  In release 1.6 the boundary was the assertion itself, blurred by the
  reset trees' delays. Software that resets the AXI domain alone must
  expect an access accepted just before it to take effect.
* Only plumbago's logic changed. The solver partition is laid out by
  release 1.6's flow and gives release 1.6's figures, and its views are
  written again by that flow. Plumbago is laid out anew from
  its new netlist with release 1.6's outline, pin table and grid, so its
  top-level masks, SPEF and netlist are new.
* Release 1.6 stays buildable and signed off from commit 70af89b.

The following table gives release 1.7's figures, from the clean-checkout
sign-off run of commit c80131a (run record host-reset, section 6).

=======================================  ==========================================
Figure                                   Release 1.7 at 135 MHz
=======================================  ==========================================
Setup and hold, solver (sign-off)        +0.293 ns, +0.062 ns
Setup and hold, plumbago (sign-off)      +0.562 ns, +0.226 ns
Flat setup and hold, every mode          +0.300 ns, +0.117 ns
Insertion, flat, clk and axi_clk         2.409 ns, 2.474 ns (latest register, slow)
clk to the solver pin, inside            0.368 ns, 1.910 ns (slow)
Workload power, solver and plumbago      44.99 mW, 47.28 mW
Memory BIST power, solver                19.48 mW
IR at 1.25x workload: VSS, VDD_SW, VDD   0.489%, 0.245%, 0.114%
Placed flat utilization                  51.5%
=======================================  ==========================================

17. Changes in release 1.8
==========================

Release 1.8 is release 1.7 with the reset views of the host path mended.
The AXI slave and the host bridge read each reset through one register, so
that an assertion in the cycle after a release can no longer leave a ready
open in IDLE or a channel open with its ready low (specification, section
6.2). For the chip:

* Pins, port budgets, clocks and supplies are unchanged. The readies are low
  from the second rising edge of axi_clk after rst_n asserts and rise again
  from the third after either reset's release, as in release 1.7
  (interface, section 3.2).
* The slave's reset views are registers on clk, so the AXI reset now stops
  the clk side taking an access from the first rising edge of clk after
  axi_rst_n asserts, in place of the first edge of axi_clk.
* An access that a ready still high at the second edge accepts is taken
  normally when rst_n has risen again before the first edge, as the AXI
  side's synchronizer sees it.
* Only plumbago's logic changed. The solver partition is laid out by the
  same flow with release 1.7's figures, and plumbago is laid out anew with
  the same outline, pin table and grid, so its top-level masks, SPEF and
  netlist are new.
* Release 1.7 stays buildable and signed off from commit c80131a.

The following table gives release 1.8's figures, from the clean-checkout
sign-off run of commit 449cb41 (run record reset-views, section 6).

=======================================  ==========================================
Figure                                   Release 1.8 at 135 MHz
=======================================  ==========================================
Setup and hold, solver (sign-off)        +0.293 ns, +0.062 ns
Setup and hold, plumbago (sign-off)      +0.570 ns, +0.204 ns
Flat setup and hold, every mode          +0.300 ns, +0.117 ns
Insertion, flat, clk and axi_clk         2.408 ns, 2.553 ns (latest register, slow)
clk to the solver pin, inside            0.367 ns, 1.910 ns (slow)
Workload power, solver and plumbago      44.99 mW, 47.21 mW
Memory BIST power, solver                19.48 mW
IR at 1.25x workload: VSS, VDD_SW, VDD   0.484%, 0.245%, 0.100%
Placed flat utilization                  51.5%
=======================================  ==========================================

18. Changes in release 1.9
==========================

Release 1.9 is release 1.8 with one view of the core reset in the host
path. The AXI slave reads the output of the clk synchronizer of rst_n, the
one that the host bridge reads, and the second synchronizer of rst_n on
axi_clk is removed, so that a short pulse of rst_n can no longer make the
bridge take a write that the slave answers SLVERR (specification, section
6.2). For the chip:

* Pins, port budgets, clocks and supplies are unchanged. rst_n now reaches
  one synchronizer only, on clk, and its bound stays one clk period.
* The readies are low from the second rising edge of axi_clk after rst_n
  asserts and rise again from the third after either reset's release, as in
  release 1.8 (interface, section 3.2).
* An access that a ready still high at the second edge accepts is taken
  normally when rst_n has risen again before the first edge, as the clk
  synchronizer sees it. Whatever the width of a pulse of rst_n, a write
  answered SLVERR leaves the registers as the reset left them and one
  answered OKAY has written them once.
* Only plumbago's logic changed. The solver partition is laid out by the
  same flow with release 1.8's figures, and plumbago is laid out anew with
  the same outline, pin table and grid, so its top-level masks, SPEF and
  netlist are new.
* Release 1.8 stays buildable and signed off from commit 449cb41.

The following table gives release 1.9's figures, from the clean-checkout
sign-off run of commit 85ea038 (run record core-reset-view, section 5).

=======================================  ==========================================
Figure                                   Release 1.9 at 135 MHz
=======================================  ==========================================
Setup and hold, solver (sign-off)        +0.293 ns, +0.062 ns
Setup and hold, plumbago (sign-off)      +0.800 ns, +0.222 ns
Flat setup and hold, every mode          +0.300 ns, +0.117 ns
Insertion, flat, clk and axi_clk         2.260 ns, 2.146 ns (latest register, slow)
clk to the solver pin, inside            0.350 ns, 1.910 ns (slow)
Workload power, solver and plumbago      44.99 mW, 47.19 mW
Memory BIST power, solver                19.48 mW
IR at 1.25x workload: VSS, VDD_SW, VDD   0.546%, 0.245%, 0.120%
Placed flat utilization                  51.5%
=======================================  ==========================================
