.. ===========================================================================
.. core-reset-view.rst : release 1.9, one view of the core reset
.. ===========================================================================

##############################################
Release 1.9: one view of the core reset
##############################################

1. Change
=========

Release 1.9 is release 1.8 with the AXI slave's view of the core reset
taken from the clk synchronizer u_rst_core, the one that the bridge reads.
The second synchronizer of rst_n on axi_clk, u_rst_core_axi, is removed.
Only the slave and its wiring at plumbago changed. The solver's RTL and every
flow setting are release 1.8's, so the solver is laid out again by the same
flow with the same result, and plumbago is laid out again from its new
netlist. No ECO script or patch was needed.

2. Cause
========

In release 1.8 two decisions about one access read two synchronizers of
rst_n. The bridge takes an access only while rst_q, its registered copy of
u_rst_core's output, is high, and the slave answers SLVERR when cut_q has
seen u_rst_core_axi's output low while waiting. Where a short pulse of rst_n
rises so that u_rst_core sees the rise before an axi_clk edge and
u_rst_core_axi after it, u_rst_core releases a whole axi_clk cycle earlier.
The bridge then takes a write that the slave accepted at the next edge,
while cut_q still records the reset, and the write acts but is answered
SLVERR. Any skew between the two synchronizers' inputs opens such a window,
and with none the two first stages sampling one rise can still resolve
apart. With the skew the other way round, a write is refused although
u_rst_core_axi saw the rise before the first edge, which is not what the
specification of release 1.8 said.

The host path reset test fed both synchronizers the same input delay, so it
could not show the split. Its new case 9, on release 1.8's units
(``make host-reset BAD=1``), printed among others::

    FAIL case 9 rise -0.295 ns, width 0.5 ns, rst_n at the clk synchronizer first by 0.1: write of 1 to IRQ_ENABLE answered SLVERR reached it 1 times, expected never
    FAIL case 9 rise -0.295 ns, width 0.5 ns, rst_n at the clk synchronizer first by 0.1: read of IRQ_ENABLE after the write answered SLVERR answered OKAY 0x00000001, expected OKAY 0x00000000

3. Mend
=======

Every view of the core reset in the host path now comes from u_rst_core's
output, so the bridge and the slave see a release at the same clk edge,
whatever the first stage resolved to. The following table gives the views.

=====================  ==========  ==============================  ==========================================
View                   Register    Samples                         Use
=====================  ==========  ==============================  ==========================================
Bridge's link clear    rst_q       u_rst_core's output, on clk     Takes an access only while high, as in
                                                                   release 1.8
Slave's core view      core_up_q   u_rst_core's output, on clk     Shuts the channels at the first clk edge
                                                                   after rst_n falls
Slave's core copy      core_rst_q  u_rst_core's output, on         Opens the channels with core_up_q, one
                                   axi_clk                         axi_clk edge after the release, and
                                                                   clears the request toggle
Cut flag               cut_q       u_rst_core's output and         SLVERR for an access that the core reset
                                   core_up_q, on axi_clk           meets while it waits
=====================  ==========  ==============================  ==========================================

Taking the slave's views from u_rst_core alone would open the channels one
axi_clk edge early after a release, since u_rst_core releases up to half an
axi_clk cycle before u_rst_core_axi did. The channels therefore open only
once core_rst_q has seen the release too, which keeps them shut until the
third axi_clk edge after rst_n rises, as before.

The cut reads core_up_q besides the synchronizer's output. A pulse that
falls just before a clk edge can be missed by the bridge's rst_q at that
edge while the always-on registers' asynchronous clear already holds them,
so the bridge takes a write that does not act. When the pulse is short,
u_rst_core's output can rise again half an axi_clk cycle later, before the
slave's next edge. core_up_q, like rst_q, samples the output low at the clk
edge after the missed one, and any low of that output lasts more than a clk
period, so the cut always sees what the bridge sees. An access that the
bridge takes after a release is never cut, because a low that the cut could
see before the take would have made the bridge drop the access first.

No other pair of decisions in the host path reads two synchronizers of one
reset. The slave's channel decision and the bridge's link_up both follow
u_rst_core, and after a release the channels open at the third axi_clk
edge, at least one clk edge after link_up has risen. The AXI reset has the
one synchronizer u_rst_axi, whose registered copy rst_q in the slave gives
both the slave's clear and the bridge's axi_clear.

The documents now judge the exception for an access accepted at the second
edge as u_rst_core sees rst_n, and state that a write answered SLVERR leaves
the registers as the reset left them and one answered OKAY has written them
once (specification, section 6.2, and interface, section 3.2).

4. Tests
========

The host path reset test wires the path as plumbago now does and runs 13
benches: the eleven of release 1.8 and two in which rst_n reaches the clk
synchronizer and the AXI-side synchronizer 0.1 ns apart, either way round
(in the mended wiring only the first delay has a synchronizer to reach). A
stand-in IRQ_ENABLE register, cleared by the core reset, feeds the bridge.
Case 9 presents a write of 1 to IRQ_ENABLE, pulses rst_n 0.5 to 7.5 ns wide
so that its rise crosses the edge at which the write's ready opens and the
clk edges beside it, in 0.01 ns steps near those edges, and reads
IRQ_ENABLE back. The following table gives the failed points, of 47,320 in
all (tests/unit/host_reset/README.rst has them by bench).

===========================  ============  ===========================================
Units                        Failed        Cases
===========================  ============  ===========================================
Release 1.9 (mended)         0             .
Release 1.8 (``BAD=1``)      48            8, 9, on the bench with rst_n at the clk
                                           synchronizer first
Release 1.7 (``BAD=1``)      11,066        7, 8, 9
Release 1.6 (``BAD=1``)      753           1 to 4, 7, 8, 9
===========================  ============  ===========================================

The sign-off draw on the new RTL leaves control mutant 101 (the slave's
clear stuck at 1, acting only in the bridge's clear of the request toggle),
besides release 1.6's 25. Plumbago 18 of release 1.8, in u_rst_core_axi's
test bypass, is gone with that synchronizer, and its patch is removed.
``make mutant-tests`` applies 101 to a copy, and the test fails on it::

    mutant-tests: plumbago_101 host_reset: 33588 passed, 13732 failed

Continuous integration runs the test (about 15 s).

5. Sign-off
===========

A clean checkout of commit 85ea038 ran
``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in 1 h 48 min::

    SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record
    FLAT TIMING PASS
    sum VDD_SW at 1.25 x power: 2.94 mV, 0.245%                PASS
    sum VSS at 1.25 x power: 6.55 mV, 0.546%                   PASS
    sum VDD at 1.25 x power: 1.44 mV, 0.120%                   PASS
    BIST 19.48 mW against the workload's 44.99 mW              PASS
    mutant-tests: plumbago_101 host_reset: 33588 passed, 13732 failed
    SIGN-OFF RUN: ALL PASSED

Every own check passed in that run. runs/signoff.csv holds the recorded
figures, committed as e27e975. In the same
checkout, at that commit, ``signoff run --release`` gave::

    SIGNOFF PASS solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

and ``signoff lock`` gave LOCK PASS.

The crossings check passes with u_rst_core's and u_rst_axi's first stages
each feeding their second stage alone. The paths from u_rst_core's output
into the slave's registers on axi_clk are timed as paths between related
clocks.

6. Before and after
===================

The following table compares release 1.8 (clean checkout of 449cb41) with
release 1.9 (clean checkout of 85ea038). The solver's figures are equal.

=======================================  ============================  ============================
Figure                                   Release 1.8                   Release 1.9
=======================================  ============================  ============================
Setup, solver, slow (sign-off)           +0.293 ns                     +0.293 ns
Hold, solver, fast (sign-off)            +0.062 ns                     +0.062 ns
Setup, plumbago, slow (sign-off)         +0.570 ns                     +0.800 ns
Hold, plumbago, fast (sign-off)          +0.204 ns                     +0.222 ns
Flat setup and hold                      +0.300 ns, +0.117 ns          +0.300 ns, +0.117 ns
Workload power, solver                   44.99 mW                      44.99 mW
Workload power, plumbago                 47.21 mW                      47.19 mW
Synthesized cells, plumbago              1,315                         1,261
Cell area, plumbago                      41,985 um2                    39,195 um2
Instances as routed, plumbago            2,639                         2,409
IR at 1.25x: VSS, VDD_SW, VDD            0.484%, 0.245%, 0.100%        0.546%, 0.245%, 0.120%
Insertion, flat, clk and axi_clk         2.408 ns, 2.553 ns            2.260 ns, 2.146 ns
clk to the solver pin, inside            0.367 ns, 1.910 ns            0.350 ns, 1.910 ns
Scan chains                              28 of 291 to 309 (5.8%)       28 of 291 to 307 (5.2%)
Coverage, plumbago (lines, branches)     98.44%, 96.40%                98.44%, 96.40%
Mutants, plumbago                        28 of 30, 19 of 20            29 of 30, 19 of 20
=======================================  ============================  ============================

Plumbago's worst setup path is still the edge port's input budget into the
solver (edge_data[0] to u_solver), placed and buffered anew. The two
registers of u_rst_core_axi and the host path's logic, which synthesis
mapped anew, account for the smaller cell count and area. The routed top
level also holds 139 fewer delay cells of hold repair and 64 fewer
inverters than release 1.8's (counted in the two final DEFs).

.. image:: ../doc/images/plumbago_routed.png
   :width: 480

7. Not checked, not met
=======================

* Case 9's synchronizers are ideal flops: a first stage that resolves late
  or either way, and a rise that meets a clock edge in the same time step,
  are argued above, not simulated. In the mended wiring the two skew benches
  differ only in u_rst_core's input delay.
* Case 9 writes IRQ_ENABLE alone. Reads, the other always-on registers and
  the solver's accesses after a short pulse rest on the same views and on
  cases 7 and 8.
* The gate-level benches delay only the data of the readies' and the
  state's flops, and run without the cells' timing and without skew
  between the synchronizers' inputs.
* At the first clk edge after rst_n asserts, the bridge can still take an
  access from registers that rst_n clears asynchronously (its busy flag and
  the always-on registers). The cut answers it SLVERR through the
  synchronizer's output or core_up_q, as section 3 argues. Argued, not
  simulated beyond the sweeps of cases 8 and 9.
