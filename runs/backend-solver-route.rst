.. ===========================================================================
.. backend-solver-route.rst : solver routing, port buffers and setup margin
.. ===========================================================================

##############################################
Solver routing, port buffers and setup margin
##############################################

1. Cause
========

The route stage (``make solver-route``) diodes the partition's inputs,
routes globally on Metal2 to Metal5, repairs on the global routes, repairs
antennas, fills the rows with sg13g2_fill cells and routes in detail on four
threads. Its timing reads the extracted layout with the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one, as sign-off does with the
kit's nominal rules. The stage ran on three placed databases of the solver
in turn, as placement moved on.

On the first database the layout routed clean, and one sign-off run of the
slack, clocks and electrical groups judged it. Slack and clocks passed, and
the electrical check failed on the ports:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 211 s
   PASS  clocks       10 of 10 items passed, 313 s
   FAIL  electrical   18 of 19 items passed, 211 s
           fail port_buffers: 100 ports meet logic with no buffer or pad between: edge_data[0], edge_data[10], edge_data[12], edge_data[13], edge_data[14] and 95 more
   figures: period_ns=8.333 setup_slack_ns=0.36861 hold_slack_ns=0.052097

The same run gave a clock latency of 1.789 ns at the slow corner, 0.208 ns of
skew, 0.093 ns of port skew and 54 ps of clock slew at the typical corner.

On the second database, with port buffers, the routed setup slack at the slow
corner came to +0.137 ns. Repair after the tree and on the global routes had
aimed at zero slack on estimated wires, and the detailed route and the scaled
extraction took 0.22 ns of it.

On the third database, placed after a change of the solver's constraints,
the global routes promised +0.479 ns and the routed layout missed by
0.329 ns. The worst paths ran from the SRAM capture registers into the lanes,
over wires that the detailed route made longer than their global routes:

.. code-block:: text

   4    0.166    0.852    0.971    2.865 v u_coef_b2.dout_q[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1    0.105    1.373    1.113    4.894 ^ _093973_/Y (sg13g2_a21oi_1)
                                 -0.329   slack (VIOLATED)

2. Fix
======

The clock tree stage now puts a buffer on every port that switches before the
tree (69 input and 132 output buffers), and both repairs aim at a setup
margin of 0.3 ns. Where the extracted layout still misses, the route stage
runs one more round of repair on the extracted parasitics, routes the nets
that it touched again, and extracts once more.

Before any of this, two sets of global-route adjustments were compared on the
first database. Both routed clean in the same time, and the stage keeps 0.65
on Metal2, 0.5 on Metal3 and 0.15 above.

=================================  ======================  ==================
Figure                             0.65 / 0.5 / 0.15       0.3 on every layer
=================================  ======================  ==================
Overflow over adjusted capacity    6,144 tracks            886 tracks
Tightest area                      120%                    108%
Setup WNS, slow, routed (ns)       +0.301                  +0.236
Hold WNS, fast, routed (ns)        +0.042                  +0.042
Detailed route, 4 threads          14.6 s                  15.0 s
Router violations                  0                       0
=================================  ======================  ==================

3. Results
==========

The following table gives the second database through the stage, without
and with the setup margin. Slack is at the slow corner for setup and the fast
corner for hold.

=================================  ==============  ==============
Figure                             Margin 0        Margin 0.3 ns
=================================  ==============  ==============
Setup WNS, global route (ns)       +0.370          +0.584
Setup WNS, after repair (ns)       +0.356          +0.446
Setup WNS, routed (ns)             +0.137          +0.443
Hold WNS, routed, fast (ns)        +0.061          +0.059
Overflow over adjusted capacity    5,197 tracks    6,301 tracks
Router violations                  0               0
Design area (um2)                  2,754,068       2,761,944
=================================  ==============  ==============

The third database, from which the partition's views now come, went through
the whole stage with the repair round on the routed layout.

=================================  ==============  ==============
Figure                             Routed          After repair
=================================  ==============  ==============
Setup WNS / TNS, slow (ns)         -0.329 / -1.86  +0.375 / 0.000
Setup WNS, fast (ns)               +2.886          +2.885
Hold WNS, slow (ns)                +0.184          +0.353
Hold WNS, fast (ns)                +0.062          +0.124
Overflow over adjusted capacity    2,024 tracks    2,024 tracks
Router violations                  0               0
Detailed route, 4 threads          16.8 s          3.8 s
Design area (um2)                  2,754,282       2,760,796
=================================  ==============  ==============

Its views (``make solver-views``, one session for each corner) give the
following figures. The insertion delay runs from the clk pin, as the mean of
early and late arrival.

=========  ==========  ==========  ===================  ===================
Corner     Setup WNS   Hold WNS    Registers (ns)       SRAM clocks (ns)
=========  ==========  ==========  ===================  ===================
slow       +0.375      +0.353      1.507 - 1.737        0.938 - 1.126
typical    +2.315      +0.213      0.944 - 1.095        0.586 - 0.721
fast       +2.897      +0.124      0.634 - 0.740        0.391 - 0.493
=========  ==========  ==========  ===================  ===================

The skew among the registers is 0.230 ns at the slow corner, 0.151 ns at the
typical one and 0.106 ns at the fast one. The mean at the slow corner is
1.621 ns against the partition's 2.2 ns. The checks of the stage found no
antenna violation after the detailed route, and check_placement passed.

4. Not checked
==============

Sign-off ran once, on the first routed layout, before the port buffers, the
setup margin and the repair on the routed layout. The port buffers were
checked only by a query of the routed layout, in which every port meets
nothing but buffers, inverters and its edge diode. For the first layout this
stage measured a slow-corner latency of 1.625 ns where sign-off measured
1.789 ns, so the latencies above read about 0.16 ns low against sign-off.
DRC and LVS of the merged GDS were not run.
