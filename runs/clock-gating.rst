.. ===========================================================================
.. clock-gating.rst : clock gates in place of the hold multiplexers
.. ===========================================================================

################################
Clock gating of enable registers
################################

1. Before
=========

The figures below come from the sign-off of release 1.1 (commit ff48b54),
built from a clean checkout. The power table of the workload run and the
routed netlist of each level were read by ``scripts/power_breakdown.py``, and
the solver's synthesized netlist by ``scripts/hold_mux_count.py``. The paths
below are those of the release build, and the same commands are meant to be
run on the layout with the new clock gates.

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/solver/power/instances.tsv build/solver/6_route.v
   python3 scripts/power_breakdown.py build/signoff/plumbago/power/instances.tsv build/plumbago/6_route.v \
       --block u_solver=build/signoff/solver/power/instances.tsv
   python3 scripts/hold_mux_count.py build/solver/synth/solver.v

The sign-off reports the power of the workload as follows.

.. code-block:: text

   solver    annotated  100 % (at least 95), of 222201 pins
   solver    total      57.41 mW on the run test=workload, mode func, corner typ_1p20V_25C
   plumbago  total      59.59 mW on the run test=workload, mode func, corner typ_1p20V_25C
   note      activity comes from a run without cell delays, so glitch power is left out
   note      each solver counts with the 57.41 mW of its own run

1.1 Power by unit and class
---------------------------

A register is a flip-flop or latch, and a macro is an SRAM. The clock
network holds every cell whose output carries a clock, traced in the routed
netlist from the clock ports through buffers, inverters, delay cells, logic
gates and the clock pin of each integrated clock gate, up to the clock pins
of registers and macros. Logic is the rest, ties and fillers included. A
clock cell belongs to a unit when every register and macro it clocks is in
that unit, and to the clock trunk otherwise.

Synthesis names registers and macros by their hierarchy but not logic cells,
so a logic cell is placed in the unit of the registers its fan-out reaches
when they are all in one unit. Failing that, the unit of every register in
its fan-in decides, and then the unit of the nearest registers in its
fan-out. What is left is shared (0.362 mW). It is mostly logic at equal
distance from a lane's registers and the state hub's (0.19 mW) and buffers of
inputs common to several SRAM wrappers (0.15 mW), beside the reset and scan
enable trees and the fillers, which draw almost nothing. In the lane array
u_loop is the lane controller and u_hub the state hub.

The following table gives the solver's power by unit and class.

===============  =============  ==================  ==========  ==========  ==========
Unit             Register (mW)  Clock network (mW)  Macro (mW)  Logic (mW)  Total (mW)
===============  =============  ==================  ==========  ==========  ==========
u_array.u_hub    1.425          0.507               0.000       0.252       2.184
u_array.u_lane0  2.624          1.208               0.000       1.391       5.223
u_array.u_lane1  2.621          1.325               0.000       1.276       5.222
u_array.u_lane2  2.658          1.155               0.000       1.298       5.110
u_array.u_loop   0.636          0.015               0.000       0.381       1.032
u_bank           1.208          0.250               0.000       0.154       1.613
u_bist           0.699          0.124               0.000       0.022       0.845
u_coef_a0        0.030          0.008               0.001       0.001       0.041
u_coef_a1        0.035          0.010               0.001       0.001       0.047
u_coef_a2        0.030          0.010               0.001       0.002       0.044
u_coef_a3        0.030          0.010               0.001       0.001       0.043
u_coef_a4        0.034          0.010               0.001       0.002       0.047
u_coef_a5        0.031          0.009               0.001       0.003       0.044
u_coef_b0        0.580          0.207               0.346       0.027       1.160
u_coef_b1        0.572          0.281               0.353       0.026       1.232
u_coef_b2        0.561          0.245               0.347       0.060       1.213
u_coef_b3        0.539          0.266               0.347       0.059       1.211
u_coef_b4        0.555          0.203               0.349       0.084       1.190
u_coef_b5        0.537          0.226               0.349       0.129       1.241
u_eigen_a        0.072          0.027               0.007       0.010       0.116
u_eigen_b        0.622          0.222               0.104       0.021       0.970
u_exp            10.945         4.546               0.000       5.586       21.076
u_exp_table      0.281          0.099               0.043       0.057       0.480
u_seq            1.025          0.466               0.000       0.011       1.502
u_sincos_table   0.455          0.178               0.065       0.032       0.730
clock trunk      0.000          3.434               0.000       0.000       3.434
shared           0.000          0.000               0.000       0.362       0.362
total            28.805         15.041              2.317       11.250      57.413
===============  =============  ==================  ==========  ==========  ==========

The class totals reconcile with the sign-off to within 1 nW, as the script
prints them.

.. code-block:: text

   class totals against the sign-off (build/signoff/solver/report.json)
     class                 here  sign-off  difference
     register            28.805    28.805   +0.000000
     clock network       15.041    15.041   +0.000000
     macro                2.317     2.317   +0.000000
     logic               11.250    11.250   +0.000000
     total               57.413    57.413   +0.000000

Both sum the same per-instance figures, and the traced clock network is the
same set of 1,433 cells that the timer put in its clock group (compared
against ``power/clocks.log``). It reaches 8,051 clock pins, the 8,035 flops
and 16 SRAMs of ``CLOCK clk 8.333000067750618e-9 8051`` in that log. The
exponential unit takes 36.7% of the solver and the three lanes 27.1%. The
coefficient banks u_coef_a0 to u_coef_a5 sit nearly idle in the workload,
while u_coef_b0 to u_coef_b5 take about 1.2 mW each.

At plumbago the solver is a macro with no power of its own in the table, so
it is counted with the solver's run, as the sign-off does. The following
table gives plumbago by unit and class, and its totals reconcile in the same
way (59.587 mW).

===============  =============  ==================  ==========  ==========  ==========
Unit             Register (mW)  Clock network (mW)  Macro (mW)  Logic (mW)  Total (mW)
===============  =============  ==================  ==========  ==========  ==========
top              0.004          0.010               0.000       0.000       0.014
u_axi            0.206          0.044               0.000       0.022       0.272
u_bridge         0.385          0.179               0.000       0.018       0.583
u_power          0.089          0.014               0.000       0.000       0.103
u_rail_sync      0.011          0.000               0.000       0.000       0.011
u_rst_axi        0.005          0.000               0.000       0.000       0.005
u_rst_core       0.011          0.000               0.000       0.000       0.011
u_rst_link_axi   0.005          0.000               0.000       0.000       0.005
u_rst_link_core  0.011          0.000               0.000       0.000       0.011
u_rst_solver     0.011          0.000               0.000       0.000       0.011
u_sample         0.418          0.238               0.000       0.002       0.658
u_solver         0.000          0.023               57.413      0.000       57.437
clock trunk      0.000          0.469               0.000       0.000       0.469
total            1.155          0.977               57.413      0.043       59.587
===============  =============  ==================  ==========  ==========  ==========

The top row is the scan lockup latch, whose name has no hierarchy, and the
clock buffer that drives only that latch.

1.2 Hold multiplexers by unit
-----------------------------

For each flop the logic at most two cells back from D is read as a Boolean
function of its inputs, Q being one of them (Q_N counts as the inverse of Q),
from the cell functions of the liberty. The flop has a hold multiplexer when
D depends on Q and never inverts it. D is then h Q + h' g with h and g free
of Q, so the flop keeps its value under h and otherwise loads g, which a
clock gate enabled by h' and D = g replaces exactly. A flop loads every cycle
when Q reaches D through no logic at all. Other feedback is Q within two
cells but not as a hold (counters through XOR), and deeper feedback is Q
further back than two cells. The last column counts the flops whose
synthesized name carries an enable type ($_DFFE_PP_, $_DFFE_PN0P_), as a
cross-check.

The following table gives the solver's flops by unit. No latch was found, and
no window had more than the 16 inputs the script evaluates.

===============  =====  ========  ===========  ==============  ===============  =========
Unit             Flops  Hold mux  Every cycle  Other feedback  Deeper feedback  DFFE name
===============  =====  ========  ===========  ==============  ===============  =========
u_array.u_hub    330    316       10           0               4                320
u_array.u_lane0  605    498       94           0               13               511
u_array.u_lane1  605    505       94           0               6                511
u_array.u_lane2  605    498       94           0               13               511
u_array.u_loop   107    34        60           6               7                39
u_bank           246    130       51           63              2                190
u_bist           136    37        96           3               0                24
u_coef_a0        154    0         154          0               0                0
u_coef_a1        154    0         154          0               0                0
u_coef_a2        154    0         154          0               0                0
u_coef_a3        154    0         154          0               0                0
u_coef_a4        154    0         154          0               0                0
u_coef_a5        154    0         154          0               0                0
u_coef_b0        154    0         154          0               0                0
u_coef_b1        154    0         154          0               0                0
u_coef_b2        154    0         154          0               0                0
u_coef_b3        154    0         154          0               0                0
u_coef_b4        154    0         154          0               0                0
u_coef_b5        154    0         154          0               0                0
u_eigen_a        346    0         346          0               0                0
u_eigen_b        346    0         346          0               0                0
u_exp            2,126  1,641     466          3               16               1,653
u_exp_table      154    0         154          0               0                0
u_seq            235    225       1            7               2                229
u_sincos_table   346    0         346          0               0                0
total            8,035  3,884     4,006        82              63               3,988
===============  =====  ========  ===========  ==============  ===============  =========

The exponential unit, the lanes, the lane controller, the state hub and the
sequencer hold 3,717 hold multiplexers (3,774 by name), against the estimate of
about 4,200 that set the cell goal. The SRAM wrappers hold exactly 3,040 flops, none
with a hold. The five units above hold 819 flops that load every cycle, and
966 lie outside the wrappers once the bank controller (51) and the BIST (96)
are added, against the estimate of about 780.

The script prints the path from D back to the cell that takes Q for every
hold it counts.

.. code-block:: text

   hold multiplexers by structure, from D back to the cell that takes Q
        2638  inv_1 < a22oi_1
         644  o21ai_1 < nand2_1
         218  o21ai_1 < a22oi_1
         106  a21o_1
          84  or2_1
          46  o21ai_1 < inv_1
          32  a21o_1 < nor2b_1
          20  a22oi_1 < inv_1

The other 96 holds are spread over 28 more shapes, with 4 sg13g2_mux2_1
among them. Four holds were traced by hand in the netlist, as the following
table gives, and each is an enable hold.

===========================  =================  ====================================================
Register                     Structure          Function found
===========================  =================  ====================================================
u_bank.address_q[4]          inv_1 < a22oi_1    host_valid ? host_addr[4] : Q (select through _043511_)
u_array.u_lane0.acc_re[0]    o21ai_1 < nand2_1  Q while u_array.u_loop.acc_re_load is low, else sum
u_array.u_lane0.acc_re[41]   a21o_1             Q while acc_re_load is low, else sum
u_exp.f_e_q[0][6]            or2_1              Q + enable, a hold that loads a constant 1
===========================  =================  ====================================================

Count and name disagree on 146 flops. Of those with an enable name, 69 have
Q in the window but not as a hold. 59 of them are the counters
u_bank.step_count_q and subinterval_count_q, whose enable is folded into the
increment that an XOR adds to Q, and 4 are the FIFO pointers of u_seq. Another 56 have Q
three or more cells back (u_exp.real_q, the lanes' norm_count and term_left,
u_array.u_loop.gap). The script counts none of these 125. The other 21 are
counted with no enable name, 16 being the u_bist.fail bits and 5 single
registers such as u_exp.tag_q and u_array.u_loop.tag_reg.

1.3 Scripts and what they leave out
-----------------------------------

``tests/unit/hold_mux/run.sh`` runs the count on a hand-written netlist of
nine flops with five holds (mux2, a22oi with inverter, o21ai with nand2, or2
and mux2 through Q_N) beside a toggle, an inverted feedback, a hold three
cells back and a plain pipeline flop. It passes at 5, fails with
``--expect 6``, and fails at 4 when the inverter after the a22oi is made a
buffer. ``power_breakdown.py`` exits with an error when a class differs from
the sign-off by more than 1 uW or when the netlist does not hold the
instances of the power table. It did so when given the synthesized netlist
in place of the routed one (clock network 0.071 mW against 15.041 mW).

On this machine the solver's breakdown took 4.4 s, plumbago's 1.0 s and the
hold count 2.5 s, each on one thread.

The count reads only a window of two cells, so enables that synthesis merged
into counters or pushed further from D are not counted, and it depends on
synthesis keeping the mux next to D. On the routed netlist the same count
gives 3,874, because hold buffers lengthen some paths. The attribution of
logic and of clock leaves to units is a rule on connectivity and names, not
the RTL hierarchy, so a logic cell between a lane and the state hub goes to
whichever the rule picks. The power comes from the
sign-off run without cell delays, so glitch power is in neither table. The
hold count was not run at plumbago.
