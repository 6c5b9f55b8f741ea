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
document), but after the tree they stood 1.8 ns apart at the slow corner:

.. code-block:: text

   corner   clock    sinks        count  earliest    latest      mean    spread
   slow     clk      registers      208     2.112     2.378     2.248     0.042
   slow     axi_clk  registers       96     0.413     0.463     0.438     0.007

Hold repair then added 241 cells.

2. Fix
======

After the tree, a clock whose registers come out earlier than the latest
clock's is delayed at its port by sg13g2_buf_4 cells, one at a time, until
the gap at the slow corner is under half a buffer. axi_clk took 15 of them.

.. code-block:: text

   cts: axi_clk delayed by 15 sg13g2_buf_4 at its port, 2.262 ns against 2.250 ns

3. Results
==========

The following table gives the tree stage on the placed plumbago, against the
routed views of the partition, before and after the balance. Figures are
estimates from the placement.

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

The partition's clock pin is reached in 0.365 ns, against the 0.8 ns from the
clk port that the floorplan allows.

The global route left 272 gcell edges with no free track, all along the
partition's west edge, where the die's edge pins and the partition's edge
pins lie about 10 um apart at different heights:

.. code-block:: text

   [INFO GRT-9011] Tightest area (14.4, 115.2) (43.2, 144.0) um: 241% of what detailed routing can fill; 0.1% of the die is above 100%.

The adjustments made no difference there (271 edges at 0.1 on every layer).
The detailed route found its way through the die's margin, so the stage no
longer stops on such edges and reports them instead. The routed top gave the
following figures, against the partition's Liberty views.

=================================  ==============
Figure                             Routed
=================================  ==============
Setup WNS / TNS, slow (ns)         +0.587 / 0.000
Hold WNS, slow (ns)                +0.222
Setup WNS, fast (ns)               +3.073
Hold WNS, fast (ns)                +0.080
Overflow over adjusted capacity    727 tracks
Router violations                  0
Detailed route, 4 threads          59.5 s
Diodes at the partition's outputs  144
=================================  ==============

The merged GDS holds the partition's routed layout under the cell solver.

4. Not checked
==============

Timing here is by the partition's views, not flat. Sign-off of plumbago, DRC
and LVS were not run. The edge pins at the die's west edge would route on
short straight wires if they were placed at the heights of the partition's
edge pins, which the floorplan does not yet do.
