.. ===========================================================================
.. second-pass.rst : sign-off of both levels from the frozen RTL
.. ===========================================================================

######################################
Second pass, both levels signed off
######################################

1. Cause
========

The first whole pass (run record signoff-first, then scan-chains) left four
items open: the chain balance (chain 0 of 304 flops against eleven solver
chains of 826), an unknown scan_out after power-up in the final-netlist
simulations, a setup miss of 0.071 ns at plumbago on the release of the
solver reset, and, once the chain count rose, a detailed route of plumbago
that did not converge.

2. Fixes
========

The following table gives each change, the commit that made it and what it
was seen to mend.

=====================================  =======  =============================================
Change                                 Commit   Effect
=====================================  =======  =============================================
30 solver chains, 31 scan ports        bb394ad  chains of 300 to 306 flops, spread 2.0%
Chains end on a flop known after       794b72d  scan_out known after power-up in the
reset                                           isolation and BIST netlist runs
Solver reset synchronizer at           95d436a  top setup from -0.071 ns to +1.038 ns
plumbago, rst_n alone in test_mode
35 um of rows west of the partition,   66381b3  plumbago route from 33 faults to none,
``edge_`` pins at the partition's               global overflow from 719 to 0
heights
=====================================  =======  =============================================

The stitch first ended each chain on any flop with a driven reset. The
final-netlist BIST run still found scan_out[25] and scan_out[23] unknown right
after the solver left reset (0xXX00000 at cycle 134 in the harness's print).
Those chains ended on u_bist.mismatch_q[1] and u_bist.mismatch_q[7], which have
a reset but load the compare of unwritten SRAM words on every cycle. The
stitch now takes the nearest flop whose data input, back to the registers that
feed it, comes from flops with reset, ports and constants alone. Four stripes
of datapath flops borrow such a flop from a neighbouring stripe.

The first build with the reset synchronizer failed the plumbago scan shift
run: chain 0 lost 161 of 323 bits and 13 of the 17 power controller flops
never toggled. The synchronizer's reset came from the power controller's reset
flop, which shifts in scan, so every shifted 1 cleared the synchronizer in the
middle of the chain. In test_mode its reset now comes from rst_n alone, and
the run passes.

The west gap was 10 um wide and held no rows, so the 34 ``edge_`` nets ran down
to their port buffers in the south strip and back up to the partition's pins.
With the 31 scan ports the detailed route of that floorplan ended with 367 to
114 violations per iteration and stopped at extraction on 33 shorts.

3. Results
==========

Both levels were built from a clean build folder with
``make THREADS=8 synth solver-finish solver-views plumbago-finish`` and then
signed off with ``signoff run -j 10 --record signoff/solver.toml`` (36
minutes, 28 checks) and ``signoff run -j 14 --record signoff/plumbago.toml``
(7 minutes, 30 checks). Both end in SIGNOFF PASS. The plumbago run was made
again after ``scripts/ir_sum.py --write-sources`` moved its tap points by up
to 3 nm, and the figures below are from that run.

==============================  ===============  ===============  =============
Figure                          solver           plumbago         First pass
==============================  ===============  ===============  =============
Setup slack, worst (ns)         +0.585           +1.038           -0.071 top
Hold slack, worst (ns)          +0.038           +0.089           +0.069
Clock latency (ns)              2.016            2.464            .
Clock skew (ns)                 0.271            0.189            .
Placed cells                    81,918           2,049            82,177, 1,985
Power, workload (mW)            63.40            65.23            63.0
Static IR drop, own share       0.038%           0.456%           .
DRC and router violations       0                0                0
Line and branch coverage        99.1%, 97.8%     98.4%, 96.8%     .
Mutants caught, all / control   29/30, 18/20     28/30, 18/20     27/30
==============================  ===============  ===============  =============

Some lines from the two reports:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 126 s
   PASS  drc          3 of 3 items passed, 2157 s
   SIGNOFF PASS solver: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

   PASS  slack        66 of 66 items passed, 34 s
           note: timed by the project's Liberty views as given, not flat: solver
   PASS  drc          3 of 3 items passed, 411 s
           note: density was not checked
   SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks ran on the same layouts, each ending in a pass:

==========================  =========================================================
Check                       Result
==========================  =========================================================
make flat-timing            every mode and corner met; worst +0.530 ns setup (func,
                            slow) and +0.045 ns hold (func, fast); clk at most
                            2.391 ns, axi_clk 2.482 ns, 0.313 ns to the u_solver pin
make ir-sum                 at 1.25x power VSS 0.617%, VDD_SW 0.336%, VDD 0.083%;
                            BIST 33.19 mW against the workload's 63.40 mW
make chain-check            31 chains of 300 to 306 flops, spread 2.0%;
                            flat utilization 52.6%
make scan-sim               every chain of both levels shifts; all 17 power
                            controller flops rose and fell
make solver-check           floorplan, pins, layers and 30 chains of the solver
make xprop                  no control output unknown after reset
make isolation-netlist      clamps hold, one zero sample, clean restart
make bist-netlist           BIST_RESULT 0 on all sixteen macros, 35,882 cycles
==========================  =========================================================

The BIST power comes from ``signoff run signoff/solver_bist.toml --only power``
on the same solver layout (``make bist-power``).

``make THREADS=8 signoff`` was then run on a clean checkout of commit 8762991,
which adds the saturation case of section 4 to the testbench. It rebuilt both
levels to GDS and gave the same layouts and figures as above, SIGNOFF PASS on
the solver (29 checks, the record check now comparing with runs/signoff.csv)
and on plumbago (31 checks), and a pass of every own check, in 55 minutes:

.. code-block:: text

   SIGNOFF PASS solver: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT TIMING PASS
   sum VSS at 1.25 x power: 7.40 mV, 0.617%                   PASS
   BIST 33.19 mW against the workload's 63.40 mW              PASS
   IR SUM PASS
   SIGN-OFF RUN: ALL PASSED

4. Mutant survivors
===================

Four mutants survived at each level, within the bars. Solver mutant 23, the
negative clamp of lane 4's rounded sample, is now caught by a directed
saturation case in the modes run (commit 8762991): no generated case
saturates a state, since the case generator stops on one. The others were
given a better test where the specification defines a difference, and still
survive for the reasons below. Plumbago mutants 92 and 101 (a read enable and
a clock gate enable stuck at 1) change power alone.

=======  ================================================  ====================================
Mutant   Change                                            Why no test catches it
=======  ================================================  ====================================
8        u_coef_a0.bist_wen_q inverted                     The kit's model writes and returns
                                                           the written word when both enables
                                                           are high, and the BIST drives the
                                                           expected word during reads, so every
                                                           read matches. A completed March C-
                                                           leaves all words zero either way.
                                                           Only a faulty memory would show it,
                                                           and the testbench may not reach
                                                           inside the design.
27       u_bridge.ack_q stuck at 1 where a solver access   A cut solver access ends 6 clk edges
         cut by axi_rst_n ends                             after it is taken, and the next
                                                           request cannot arrive before edge 7.
                                                           The new cases D and E of the resets
                                                           run cut a taken write and read; they
                                                           catch the mutant on a scratch copy
                                                           whose solver reads take one cycle
                                                           longer.
13       lane 1 dim_f_e bit 0 inverted on the hold side    The bit flips on each lane clock
         of its load mux (solver)                          edge without a capture, and it is
                                                           read 16, 18 and 20 edges after the
                                                           capture, always at its right value.
91       u_sincos_table.men_q never reset (solver)         One idle macro cycle after a reset;
                                                           every use of the read data follows
                                                           a new read.
99       BIST write enable high during reads (solver)      As mutant 8: the read writes back
                                                           the expected word.
=======  ================================================  ====================================

5. Not checked
==============

The DRC deck's density rules did not run at either level. The solver is a
black box in the top's DRC and LVS and is checked in its own run. The top's
slack check times the solver by its Liberty views; the flat timing script
covers the path through both netlists.
