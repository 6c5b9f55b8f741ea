.. ===========================================================================
.. backend-clock-tree.rst : solver clock tree and SRAM clock advance
.. ===========================================================================

########################################
Solver clock tree and SRAM clock advance
########################################

1. Cause
========

The clock tree stage (``make solver-cts``) takes the SRAM clock pins off
their wrapper's gated clock, puts the wrapper's registers behind a chain of
sg13g2_buf_4 at the macro's clock pin, builds the tree, and then hangs the
macro on the chain so that it leads its registers by at least 0.6 ns at the
slow corner (section 6.2 of the floorplan document). The first tree, with one
chain stage and the tree builder's own choice of cells, met the advance but
put the registers at a mean of 2.165 ns at the slow corner, against the
2.2 ns that the partition may take. The tree builder had kept to one family
of buffers, and its log put the cost of that at 18% of the tree's latency.

With inverters allowed the registers came 0.48 ns earlier, but one chain
stage then left most SRAMs 0.48 to 0.50 ns ahead. A second stage brought
them back over 0.6 ns. In that run the chain was first listed from the
registers up, so the taps were tried in the wrong order and the coefficient
banks ended 0.44 to 0.47 ns ahead. The chain is now listed from the clock
gate down.

Hold repair at the fast corner pads the SRAM inputs, where the advance
shrinks to about 0.26 ns. With buffers alone it added 7,405 cells, which
crowd the rows along the macros' pin edges.

2. Fix
======

The tree may use sg13g2_buf_2 to 16 and sg13g2_inv_2 to 16, each wrapper
gets two chain stages, and the hold repair alone may use the kit's delay
cells (sg13g2_dlygate4sd1_1 to 3). Clusters hold 8 sinks at most, since the
kit's fanout limit of 8 binds the clock nets, and the skew bound is 0.15 ns.

3. Results
==========

Runs A to C used the first placed database of the solver (70,287 cells from
synthesis) with no setup margin. Run D used the second placed database, with
port buffers and a setup margin of 0.3 ns. All figures are estimates from the
placement, after timing repair, with the mean of early and late arrival.

======================================  =========  =========  =========  =========
Figure                                  A          B          C          D
======================================  =========  =========  =========  =========
Tree cells                              buffers    + inv.     + inv.     + inv.
Chain stages                            1          1          2          2
Register latency, mean, slow (ns)       2.165      1.685      1.747      1.940
Register latency, latest, slow (ns)     2.387      1.911      1.950      2.134
Register latency, mean, fast (ns)       0.998      0.813      0.840      0.969
Register spread, slow (ns)              0.201      0.215      0.174      0.172
SRAM clock, mean, slow (ns)             1.599      1.239      1.190      1.362
SRAM advance, slow (ns)                 0.59-0.77  0.48-0.66  0.60-0.68  0.60-0.72
SRAM advance, fast (ns)                 0.25-0.35  0.20-0.29  0.26-0.30  0.25-0.34
Setup WNS, slow (ns)                    +0.463     +0.717     +0.544     +0.775
Hold WNS, fast (ns)                     +0.100     +0.100     +0.100     +0.100
Hold cells added                        2,379      2,353      2,391      2,427
======================================  =========  =========  =========  =========

On the database of run D the hold repair was run once more without the delay
cells. The following table compares the two.

============================  ==============  ==============
Figure                        Buffers only    Delay cells
============================  ==============  ==============
Hold cells added              7,405           2,427
Of them delay cells           0               2,143
Design area (um2)             2,779,382       2,757,174
Setup WNS, slow (ns)          +0.775          +0.775
============================  ==============  ==============

The third placed database, which the partition's views now come from, gave
the following advance after routing, with extracted parasitics
(``reports/views_macro_clock_CORNER.rpt``).

=========  ==============  ==============
Corner     Advance (ns)    Register mean
=========  ==============  ==============
slow       0.596 - 0.772   1.621 ns
typical    0.370 - 0.469   1.016 ns
fast       0.244 - 0.301   0.682 ns
=========  ==============  ==============

4. Not checked
==============

u_coef_b0 ends 0.596 ns ahead at the slow corner after routing, 4 ps short of
the aim, which the tap can only reach in steps of one chain buffer. The tap is
chosen on estimated wires before timing repair, and repair moves the
registers' arrival by a few tens of picoseconds.
