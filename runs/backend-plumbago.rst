.. ===========================================================================
.. backend-plumbago.rst : plumbago clock balance and routing
.. ===========================================================================

##################################
plumbago clock balance and routing
##################################

1. Cause
========

At plumbago the tree builder sees the partition's clock pin as a sink with
the insertion delay of its routed timing view, so it delays the always-on clk
registers to meet the partition's own registers. It balances each clock on its
own, however, and left axi_clk at its short tree. The two clocks come from one
source in phase and must meet at the bridge (section 6.1 of the floorplan
document), but after the tree they stood 1.8 ns apart at the slow corner
(``reports/cts_latency.rpt``):

.. code-block:: text

   corner   clock    sinks        count  earliest    latest      mean    spread
   slow     clk      registers      208     2.112     2.378     2.248     0.042
   slow     axi_clk  registers       96     0.413     0.463     0.438     0.007

Hold repair then added 241 cells.

2. Fix
======

After the tree, a clock whose registers come out earlier than the latest
clock's is delayed at its port by sg13g2_buf_4 cells, one at a time, until
the gap at the slow corner is under half a buffer. The stage's log gives the
outcome:

.. code-block:: text

   cts: axi_clk delayed by 15 sg13g2_buf_4 at its port, 2.262 ns against 2.250 ns

3. Results
==========

The following table gives the tree stage on the placed plumbago, against the
views of the partition's second routed database, before and after the
balance. Figures are estimates from the placement.

=====================================  ==============  ==============
Figure                                 Not balanced    Balanced
=====================================  ==============  ==============
clk registers, mean, slow / fast (ns)  2.248 / 0.984   2.248 / 0.984
axi_clk registers, slow / fast (ns)    0.438 / 0.185   2.277 / 0.962
u_solver clk pin, slow / fast (ns)     0.365 / 0.157   0.365 / 0.157
Setup WNS, slow (ns)                   +0.396          +0.517
Hold WNS, fast (ns)                    +0.101          +0.100
Hold cells added                       241             32
Design area (um2)                      4,717,866       4,715,283
=====================================  ==============  ==============

Against the views of the third routed database, which the partition now
hands over, axi_clk took 14 buffers and the whole stage gave the following
figures.

=====================================  ==============
Figure                                 Value
=====================================  ==============
clk registers, mean, slow / fast (ns)  2.176 / 0.958
axi_clk registers, slow / fast (ns)    2.200 / 0.932
u_solver clk pin, slow / fast (ns)     0.383 / 0.161
Setup WNS / TNS, slow, routed (ns)     +0.173 / 0.000
Hold WNS, slow, routed (ns)            +0.252
Setup WNS, fast, routed (ns)           +3.029
Hold WNS, fast, routed (ns)            +0.089
Overflow over adjusted capacity        707 tracks
Router violations                      0
Detailed route, 4 threads              40.6 s
Diodes beside the partition's loads    144
=====================================  ==============

The partition's clock pin is reached in 0.383 ns, against the 0.8 ns from the
clk port that the floorplan allows. The merged GDS holds the partition's
routed layout under the cell solver.

All of the global route's overflow lies along the partition's west edge (x
under 51 um, y from 94 to 281 um), where the die's edge pins and the
partition's edge pins stand about 10 um apart at different heights. The
congestion report lists 189 gcell edges there, 134 of them with no capacity at
all, and no other adjustment of the layers changed that (0.1 on every layer
still left 434 tracks in a trial). The detailed route found its way through
the die's margin in this run, but an earlier run against the third database's
views, before the partition's routed repair, ended with 76 violations in the
same strip.

4. Not checked
==============

Timing here is by the partition's views, not flat. Sign-off of plumbago, DRC
and LVS were not run. The edge pins at the die's west edge would route on
short straight wires if they were placed at the heights of the partition's
edge pins, which the floorplan does not yet do.
