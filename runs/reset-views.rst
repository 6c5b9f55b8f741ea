.. ===========================================================================
.. reset-views.rst : release 1.8, reset views of the host path
.. ===========================================================================

############################################
Release 1.8: reset views of the host path
############################################

1. Change
=========

Release 1.8 is release 1.7 with the reset views of the host path mended.
Only the AXI slave, the host bridge and the slave's wiring at plumbago
changed. The solver's RTL and every flow setting are release 1.7's, so the
solver is laid out again by the same flow with the same result, and
plumbago is laid out again from its new netlist. No ECO script or patch was
needed.

2. Cause
========

In release 1.7 the slave opened a channel when
``core_up = core_rst_n | core_rst_q`` was high, where core_rst_n is
u_rst_core_axi's output, which asserts asynchronously, and core_rst_q its
registered copy on axi_clk. In the cycle after the synchronizer's release
core_rst_q is still low, so core_up followed an assertion of rst_n at once,
and at the next edge write_ready_q (or read_ready_q) and state_q could load
different values from it. The slave's clear (``~rst_n & ~rst_q``) and the
bridge's link clear (``~rst_n & ~rst_q`` on clk) were formed the same way.
A split of the readies and the state is never undone, since the take
states wait for the handshake: either a ready rises in IDLE and accepts an
access that is never answered, or the state waits for a handshake that its
low ready never allows. The split of the clears is wiped at the next edge,
because the reset that caused it stays asserted, but it broke the rule that
no view that follows an assertion combinationally reaches more than one
register.

The host path reset test delays resets only at the ports of the units, so
it could not show a split inside the slave. Its new case 7 runs the slave's
gate netlist with the data of the readies' or the state's flops 0.1 or
0.2 ns late, asserts rst_n again around the third axi_clk edge after its
release, and on release 1.7's units (``make host-reset BAD=1``) printed,
among others::

    FAIL case 7 write offset -0.395 ns from release edge 3, gates, readies late 0.2: AWREADY 1 WREADY 1 ARREADY 0 after the edge 4 after the core reset reached the AXI side
    FAIL case 7 write offset -0.395 ns from release edge 3, gates, state late 0.2: write of 0x00000001 to 0x0010 never accepted

3. Mend
=======

The slave's views now come from registers on clk, its new core_clk port,
which samples the synchronizers' outputs. clk runs at twice axi_clk's rate
in phase, so a view changes only at a clock edge and still passes a release
on to the next axi_clk edge. The following table gives each view.

=====================  ==========  ==============================  ==========================================
View                   Register    Samples                         Edges
=====================  ==========  ==============================  ==========================================
Slave's clear          rst_q       u_rst_axi's output, on clk      Asserts at the first clk edge after
                                                                   axi_rst_n falls, releases half an axi_clk
                                                                   cycle after the synchronizer
Slave's channel        core_up_q   u_rst_core_axi's output, on     Asserts at the first clk edge after rst_n
decision                           clk                             falls, releases half an axi_clk cycle
                                                                   after the synchronizer
Bridge's link clear    rst_q       u_rst_core's output, on clk     Asserts at the first clk edge after rst_n
                                                                   falls, releases one clk edge after the
                                                                   synchronizer
Cut flag, core_down    cut_q,      u_rst_core_axi's output, on     Unchanged, one register each
                       core_rst_q  axi_clk
=====================  ==========  ==============================  ==========================================

The readies are still low from the second axi_clk edge after rst_n asserts
and rise again from the third after either reset's release. The AXI reset
now stops the clk side taking an access from the first clk edge after it
asserts, in place of the first axi_clk edge (specification, section 6.2).
The bridge's link clear releases one clk edge after u_rst_core, long before
the first access can reach it.

Two other forms were built first and dropped:

* A register loading the synchronizer's first stage (a new output of
  reset_sync) kept every edge, but gave the first stage two loads. The
  sign-off's crossings check refused it: "stage 1 of 2 (u_rst_axi.stage1)
  must feed one flip-flop of its own clock and nothing else".
* Registered copies on axi_clk alone release one axi_clk edge later. The
  testbench then failed test=resets and test=halt: "ARREADY 0 at axi_clk
  edge 3 after axi_rst_n rose, expected high from edge 3".

4. Tests
========

The host path reset test now has eleven benches: the six of release 1.7,
whose units see unequal reset tree delays at their ports, and five that run
the slave's synthesized netlist with the data of its readies' or its state's
flops 0.1 or 0.2 ns late (tests/unit/host_reset/README.rst). Two cases were
added: case 7 asserts rst_n again around the third axi_clk edge after its
release, and case 8 pulses rst_n low once, from 0.5 ns wide to past the
next axi_clk edge, with the request and acknowledge toggles at even and at
odd parity. Each waits with a write of IRQ_ENABLE or a read of ID. The
following table gives the failed points, of 22,143 in all.

===========================  ============  ===========================================
Units                        Failed        Cases
===========================  ============  ===========================================
Release 1.8 (mended)         0             .
Release 1.7 (``BAD=1``)      2,518         7 (split readies and state), 8
Release 1.6 (``BAD=1``)      580           1 to 4, 7, 8
===========================  ============  ===========================================

Case 8 also fails release 1.7 where rst_n rises again early in the cycle
after a ready opens: its bridge ended the link clear with u_rst_core's
output itself, so it took a write that the slave then answered SLVERR::

    FAIL case 8 write even, fall 14.155 ns, width 0.5 ns, AXI side late 0.2: write of 1 to IRQ_ENABLE answered SLVERR reached IRQ_ENABLE 1 times, expected never

The sign-off draw on the new RTL leaves plumbago 18 (as in release 1.7)
and control mutant 101 (the slave's clear stuck at 1, which acts only in
the bridge's clear of the request toggle), besides release 1.6's 25.
Control mutant 105 of release 1.7 no longer exists. ``make mutant-tests``
applies 18 and 101 to copies, and the test fails on both::

    mutant-tests: plumbago_18 host_reset: 22088 passed, 55 failed
    mutant-tests: plumbago_101 host_reset: 19951 passed, 2192 failed

Continuous integration runs the test (about 15 s).

5. Sign-off
===========

A clean checkout of commit 449cb41 ran
``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in 2 h 2 min::

    SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record
    FLAT TIMING PASS
    sum VDD_SW at 1.25 x power: 2.94 mV, 0.245%                PASS
    sum VSS at 1.25 x power: 5.81 mV, 0.484%                   PASS
    sum VDD at 1.25 x power: 1.20 mV, 0.100%                   PASS
    BIST 19.48 mW against the workload's 44.99 mW              PASS
    SIGN-OFF RUN: ALL PASSED

Every own check passed in that run, the host path mutants among them.
runs/signoff.csv holds the recorded figures. In the same checkout, at
commit 5b7aff1, which adds only that record, ``signoff run --release``
gave::

    SIGNOFF PASS solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults

and ``signoff lock`` gave LOCK PASS.

The crossings check passes with every synchronizer's first stage feeding
its second stage alone. The paths from the views on clk into the slave's
registers on axi_clk are timed as paths between related clocks.

6. Before and after
===================

The following table compares release 1.7 (clean checkout of c80131a) with
release 1.8 (clean checkout of 449cb41). The solver's figures are equal.

=======================================  ============================  ============================
Figure                                   Release 1.7                   Release 1.8
=======================================  ============================  ============================
Setup, solver, slow (sign-off)           +0.293 ns                     +0.293 ns
Hold, solver, fast (sign-off)            +0.062 ns                     +0.062 ns
Setup, plumbago, slow (sign-off)         +0.562 ns                     +0.570 ns
Hold, plumbago, fast (sign-off)          +0.226 ns                     +0.204 ns
Flat setup and hold                      +0.300 ns, +0.117 ns          +0.300 ns, +0.117 ns
Workload power, solver                   44.99 mW                      44.99 mW
Workload power, plumbago                 47.28 mW                      47.21 mW
Synthesized cells, plumbago              1,294                         1,315
Cell area, plumbago                      42,056 um2                    41,985 um2
Instances as routed, plumbago            2,529                         2,639
IR at 1.25x: VSS, VDD_SW, VDD            0.489%, 0.245%, 0.114%        0.484%, 0.245%, 0.100%
Insertion, flat, clk and axi_clk         2.409 ns, 2.474 ns            2.408 ns, 2.553 ns
clk to the solver pin, inside            0.368 ns, 1.910 ns            0.367 ns, 1.910 ns
Scan chains                              28 of 291 to 308 (5.5%)       28 of 291 to 309 (5.8%)
Coverage, plumbago (lines, branches)     98.44%, 96.40%                98.44%, 96.40%
Mutants, plumbago                        28 of 30, 19 of 20            28 of 30, 19 of 20
=======================================  ============================  ============================

Plumbago's worst setup path is still the edge port's input budget into the
solver (edge_data[0] to u_solver). Synthesis mapped the host path anew, with
more single inverters and buffers and fewer delay cells, which accounts for
the extra instances at a smaller cell area.

.. image:: ../doc/images/plumbago_routed.png
   :width: 480

7. Not checked, not met
=======================

* The gate-level benches delay only the data of the readies' and the
  state's flops, and the netlist runs without the cells' timing. Splits
  among the slave's other registers, and metastability, are shown by
  reasoning: every view is one register whose output settles for at least
  one clk period before an axi_clk edge uses it.
* At the first clk edge after rst_n asserts, the bridge's link registers can
  still load from registers that rst_n clears asynchronously (the bridge's
  busy flag and the always-on registers). What they load is never
  answered: the cut flag answers SLVERR, and from the next edge the link
  registers hold the reset response. Argued, not simulated.
