.. ===========================================================================
.. host-reset.rst : release 1.7, resets of the host path
.. ===========================================================================

#######################################
Release 1.7: resets of the host path
#######################################

1. Change
=========

Release 1.7 is release 1.6 with the resets of the host path mended. Only the
AXI slave, the host bridge and their wiring at plumbago changed. The solver's
RTL and every flow setting are release 1.6's, so the solver is laid out again
by the same flow with the same result, and plumbago is laid out again from
its new netlist. No ECO script or patch was needed.

2. Cause
========

Both resets assert asynchronously. In release 1.6, rst_n and axi_rst_n fed
two synchronizers (u_rst_link_axi and u_rst_link_core) whose outputs cleared,
asynchronously, the request toggle and the slave's link_up on axi_clk, and
the acknowledge, response and read data on clk. A third tree (u_rst_axi)
cleared the slave's staging registers. Each side sampled the other side's
registers in plain flip-flops, and nothing ordered those clears against the
sampling clock or against each other. A zero-delay simulation cannot show
this, and the locked testbench passed.

The host path reset test (``tests/unit/host_reset``) wires the slave, the
bridge and the synchronizers as plumbago does and delays each reset net by
0.2 ns at some of the units. On release 1.6's units it printed, among others::

    FAIL case 1 offset -0.5 ns from wait edge 3, clk side late 0.2: read of 0x0124 answered OKAY 0x5a5404ac (offered 0.500 ns after rst_n fell), expected SLVERR 0
    FAIL case 2 CTRL offset -0.5 ns, AXI side late 0.2: solver received a write of 0x00000002 to 0x0100 that no accepted access accounts for
    FAIL case 2 FAULT offset -0.6 ns, AXI side late 0.2: FAULT clear (fault_clear) that no accepted access accounts for

The first is a read cut by rst_n answered with the previous read's data, the
second and third an access taken again on clk after axi_rst_n.

3. Mend
=======

No register that the other clock reads is cleared asynchronously any more.
The following table gives how each group of the host path clears.

==================================  =========  ==================================================
Registers                           Clock      Clear
==================================  =========  ==================================================
Slave: sequencer, readies,          axi_clk    Synchronous, at an edge where u_rst_axi's output
responses, staging                             and its registered copy are both low
Request toggle                      axi_clk    Follows the acknowledge while the AXI side is in
                                               reset, 0 while both sides are
Acknowledge, response, read data,   clk        During the core reset the acknowledge follows the
owner flag                                     request, the response is SLVERR with zero data;
                                               during the AXI reset the owner flag clears
Cut flag                            axi_clk    Samples u_rst_core_axi's output while an access
                                               waits, and answers it SLVERR with zero data
AXI outputs                         none       Held low by u_rst_axi's output
Always-on registers, solver port    clk        Asynchronous from u_rst_core, as before; read
registers of the bridge                        on clk alone
==================================  =========  ==================================================

The first edge after a reset falls never clears a register read across the
link, because the registered copy is still high there, and the release keeps
its edge, because the synchronizer's output rises on an edge. The readies'
view of the core reset is formed the same way. u_rst_link_core is gone, and
u_rst_link_axi became u_rst_core_axi, fed by rst_n alone. The specification's
section 6.2 and the interface's section 3.2 give the edges. An access that
the clk side takes up to the first rising edge of axi_clk after axi_rst_n
asserts is now completed on clk, with its response dropped, since that edge
is the first at which the assertion is ordered against the clocks.

4. Tests
========

The host path reset test sweeps the assertion over the edges in six sets of
tree delays, through a read and a write cut by rst_n, axi_rst_n after a
completed CTRL write and after a FAULT write, axi_rst_n between a write's
handshake and the clk edge that takes it and while a solver access runs,
and every synchronizer in test_mode. ``make host-reset`` gives::

    host_reset: 1950 passed, 0 failed

and ``make host-reset BAD=1``, on release 1.6's units kept in
``tests/unit/host_reset/before``, fails at 158 points: the 22 of the defect
above with their write counterparts, and 130 where release 1.6 drops a write
that the clk side would take at the next edge. Continuous integration runs
the test.

The sign-off draw on the new RTL leaves two new survivors that the locked
testbench cannot reach: plumbago 18 (u_rst_core_axi's test_mode bypass
inverted) and control mutant 105 (the registered copy removed from the
slave's clear). ``make mutant-tests`` applies each to a copy and the host
path reset test fails on both (tests/mutants/README.rst, section 3)::

    mutant-tests: plumbago_18 caught: host_reset: FAIL case 6 test_mode offset 0.1 ns, equal delays: u_rst_core_axi gives rst_n_out 0 for rst_n_in 1 with test_mode high
    mutant-tests: plumbago_18 host_reset: 1920 passed, 30 failed
    mutant-tests: plumbago_105 caught: host_reset: FAIL case 4 offset 0.1 ns after the write handshake, equal delays: solver received the write taken before axi_rst_n 0 times, expected once
    mutant-tests: plumbago_105 host_reset: 1824 passed, 126 failed

5. Sign-off
===========

A clean checkout of commit c80131a ran
``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in 1 h 46 min::

    SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record
    FLAT TIMING PASS
    sum VDD_SW at 1.25 x power: 2.94 mV, 0.245%                PASS
    sum VSS at 1.25 x power: 5.87 mV, 0.489%                   PASS
    sum VDD at 1.25 x power: 1.37 mV, 0.114%                   PASS
    BIST 19.48 mW against the workload's 44.99 mW              PASS
    SIGN-OFF RUN: ALL PASSED

Every own check passed in that run, the host path mutants among them.
runs/signoff.csv holds the recorded figures. In the same checkout, at commit cf50e4c, which
adds only that record, ``signoff run --release`` gave::

    SIGNOFF PASS solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

and ``signoff lock`` gave LOCK PASS.

The sign-off's crossings check takes rst_n and axi_rst_n as reset inputs
that reach only synchronizer chains, and leaves the paths between clk and
axi_clk to timing, which times every clear of the link registers now.
Plumbago's mutant draw catches 28 of 30 and 19 of 20: the survivors are 18
and control 105 (section 4) and 25, release 1.6's survivor.

6. Before and after
===================

The following table compares release 1.6 (clean checkout of 70af89b) with
release 1.7 (clean checkout of c80131a). The solver's figures are equal.

=======================================  ============================  ============================
Figure                                   Release 1.6                   Release 1.7
=======================================  ============================  ============================
Setup, solver, slow (sign-off)           +0.293 ns                     +0.293 ns
Hold, solver, fast (sign-off)            +0.062 ns                     +0.062 ns
Setup, plumbago, slow (sign-off)         +0.818 ns                     +0.562 ns
Hold, plumbago, fast (sign-off)          +0.225 ns                     +0.226 ns
Flat setup and hold                      +0.300 ns, +0.117 ns          +0.300 ns, +0.117 ns
Workload power, solver                   44.99 mW                      44.99 mW
Workload power, plumbago                 47.20 mW                      47.28 mW
Synthesized cells, plumbago              1,194                         1,294
Cell area, plumbago                      39,746 um2                    42,056 um2
Instances as routed, plumbago            2,413                         2,529
IR at 1.25x: VSS, VDD_SW, VDD            0.499%, 0.245%, 0.101%        0.489%, 0.245%, 0.114%
Insertion, flat, clk and axi_clk         2.252 ns, 2.286 ns            2.409 ns, 2.474 ns
clk to the solver pin, inside            0.343 ns, 1.910 ns            0.368 ns, 1.910 ns
Scan chains                              28 of 291 to 306 (4.9%)       28 of 291 to 308 (5.5%)
Coverage, plumbago (lines, branches)     98.41%, 96.68%                98.44%, 96.40%
Mutants, plumbago                        29 of 30, 20 of 20            28 of 30, 19 of 20
=======================================  ============================  ============================

The hundred extra cells at plumbago are the registered copies, the cut
flag, the staging enables and the gates that hold the AXI outputs low.
Plumbago's worst setup path is the edge port's input budget into the
solver (edge_data[0] to u_solver), not the host path, and its slack moved
with the new placement.

.. image:: ../doc/images/plumbago_routed.png
   :width: 480

7. Not checked, not met
=======================

* The test models unequal tree delays at the ports of the units, not inside
  a unit. A split capture within one unit's register bank, or metastability,
  is shown only by reasoning (section 3).
* At the first clk edge after rst_n asserts, the bridge's link registers can
  still load from always-on registers that are clearing. What they load is
  never answered: the cut flag answers SLVERR, and from the next edge the
  link registers hold the reset response.
* Plumbago's branch coverage fell by 0.28 points: the take states' arm in
  which the handshake does not come is reached only by a master that drops
  its valid before the handshake (README, section 1).
* Release 1.6's open items stand (README, open list).
