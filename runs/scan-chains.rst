.. ===========================================================================
.. scan-chains.rst : scan chains of both levels, stitched by placement
.. ===========================================================================

##############################################
Scan chains of both levels, stitched by placement
##############################################

1. Cause
========

The flops of both levels were swapped for scan flops after the floorplan, but
no chain was stitched: every SCD pin was open and the scan outputs carried
the RTL's constant. A sign-off run of the solver listed the gap as
structure and constraint failures:

.. code-block:: text

   fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
   fail undriven: 9129 undriven nets and pins not listed under [[allow]] what = "undriven": ...SCD, ...
   fail endpoints/shift: 9129 endpoints are unconstrained: ...SCD, ...

At plumbago the same check found the solver's scan outputs crossing the
clamps as unlisted asynchronous crossings, and a shift-mode [[crossing]]
entry for rail_good that matched nothing, since the crossings check does not
search a mode that only shifts.

2. Fix
======

``flow/stitch.tcl`` runs in the placement stage of both levels, right after
the first global placement, and is an input of the stage's content hash. It
finds the chains of a level as the scan_in and scan_out pairs whose output
the netlist ties to a constant, so the solver gets eleven and plumbago chain
0 alone, whose other ports pass through u_solver. Flops go to the chains in
upright stripes of equal flop count, matched to their ports from west to
east. Each chain walks out from its scan input to the nearest flop, and back
from its scan output, and the two legs meet at the far end of the stripe.

At plumbago each clock domain is a leg of its own, clk first and then
axi_clk. One sg13g2_dllrq_1 with RESET_B tied high, ``scan_lockup_1``, sits
at the change: it is open while clk is low and holds the last clk bit past
the next rising edge. The five synchronizer first stages (u_rail_sync and the
four reset synchronizers) are found by their input, a port or a constant,
and move with their second stage, so no chain ends on one and their outputs
reach nothing else. The buffer that held the constant drives each scan
output, and the tie cells and inverter pairs behind it are removed.

The sign-off configurations got these entries: an [[allow]] of the reserved
edge_data bits 30:21 at the solver, of the lockup latch and of the byte
offset bits of the AXI addresses at plumbago, and the shift-mode [[crossing]]
entry was removed. The [[inserted]] entries keep scan_en held at 0 and the
scan ports out of the comparison. ``scripts/check_floorplan.py`` now traces
each chain from its port and fails a spread over 10%, a break, an inversion
or an unlinked flop, and checks the fanout of the scan_en tree.
``tests/scan/run.sh`` shifts every chain in simulation.

3. Results
==========

3.1 Chains
----------

=========  ========================  =======  =======  ============
Level      Chains                    Flops    Lockups  Wire (mm)
=========  ========================  =======  =======  ============
solver     0 to 10 (plumbago 1-11)   825-826  0        15.6 to 19.6
plumbago   0                         304      1        9.0
=========  ========================  =======  =======  ============

The eleven solver chains hold 9,085 flops with a spread of 0.1%. Across all
twelve chains the spread is 63.2%, and ``make chain-check`` fails on it:

.. code-block:: text

   FAIL  scan           chain 0 holds 304 flops and chain 1 826, a spread of 63.2% over the 10% allowed

Chain 0 holds every always-on flop, and no chain may leave its domain, so
the twelve ports cannot be balanced. With SOLVER_CHAINS at 30 (TOP_CHAINS
31) the solver chains would hold 302 or 303 flops against 304, a spread of
0.7%; any count from 27 to 33 stays within 10%. The shift would then take
304 cycles a pattern instead of 826. The stitch script finds the ports by
query and needs no change for it.

The scan_en tree keeps a fanout of 8 at most at both levels, through 1,625
buffers and inverters at the solver and 53 at plumbago.

3.2 Timing
----------

The table gives the stage summaries of the solver without chains and with
them, from the same RTL in two build folders. Setup is at the slow corner,
hold at the fast one, and overflow in tracks over the adjusted capacity.

===================================  ==============  ==============
Figure                               Without chains  With chains
===================================  ==============  ==============
Place, setup WNS (ns)                +0.535          +0.590
Tree, setup / hold WNS (ns)          +0.810 / +0.100 +0.900 / +0.100
Global route repair, setup (ns)      +0.836          +0.608
Global route overflow                4,747           5,516
Route, setup / hold WNS (ns)         +0.643 / +0.059 +0.157 / +0.054
Router violations                    0               0
Area at route (um2)                  2,752,890       2,749,485
===================================  ==============  ==============

The chains add about 195 mm of wire and one scan input to every flop output.
The worst routed path is functional, u_array.u_loop.mul_coef_hold to the
partial products of lane 2, and the stage left it met without the routed
repair. A sign-off run of the slack group on the routed solver gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 134 s
   figures: period_ns=8.333 setup_slack_ns=0.24934 hold_slack_ns=0.069435

Shift mode passes at every corner, with 21.9 ns of setup at the slow corner.
The worst hold into a scan input there is 0.070 ns at the fast corner, from
u_exp.g_e_q[4][6] to u_array.u_lane4.g_e[5], the same path and figure as in
functional mode. The flop's SCD checks carry no condition on SCE, so the
functional constraints, which hold scan_en at 0, still time every shift link
and the hold repair after the tree pads them. An own timing of the tree
stage read the same hold slack, 0.055 ns, under either constraint file.

At plumbago the stages gave the following figures.

===================================  ==============  ==============
Figure                               Without chains  With chains
===================================  ==============  ==============
Tree, setup / hold WNS (ns)          -0.014 / +0.102 -0.122 / +0.100
Global route repair, setup (ns)      +0.180          +0.031
Route, setup / hold WNS (ns)         stopped         -0.059 / +0.125
===================================  ==============  ==============

The run without chains stopped at extraction with 12 shorts along the
partition's west edge (RCX-0577). In both runs the only failing endpoint is
u_solver/rst_n, where the partition's timing view asks 5.33 ns of setup for
its reset tree (5.41 ns without chains). Sign-off of the slack group fails it
alone and passes every shift item:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.07081 ns (at least 0), u_rst_core.stage2$_DFF_PN0_/Q to u_solver/rst_n; 1 of 697 endpoints miss, by 0.07081 ns in all

3.3 Checks
----------

The equivalence proof of the stitched solver passed with scan_en held at 0
(``make solver-equivalence``, 5 minutes). Sign-off of the structure and
crossings groups passed on the routed layouts of both levels, and of the sdc
and constrained groups at the solver and at plumbago:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 18 s
           note: unread inputs that are listed: 10
   PASS  structure    7 of 7 items passed, 1 s
           note: latches that are listed: 1
   PASS  constrained  19 of 19 items passed, 246 s

The shift simulation passed on the placed and the routed netlists of both
levels, and failed, as it must, with a link of chain 0 broken:

.. code-block:: text

   scan: chain 0: 304 flops: 1365 bits came out unchanged after 304 cycles
   scan: 17 of 17 power controller flops rose and fell while shifting
   scan: rail_req and the solver reset were checked at every change over 1668 shift cycles
   scan: PASS

   ERROR: scan: chain 0: 678 of 1365 bits differ after 304 cycles
   scan: FAIL (678 errors)

In a trial with test_mode dropped during the shift, which is not kept, the
bench reported rail_req and the solver reset low at the first shift cycle.
A trial with the kit's cell models unchanged, without the 0.1 ns on flop
outputs, also passed.

4. Not checked
==============

The twelve chains are not balanced, and will not be until the port count
changes. No whole sign-off run was made, the plumbago equivalence and rtl
checks were not run, and timing at plumbago is by the partition's views, not
flat. No capture cycle or ATPG pattern was simulated, only the shift. The
solver's scan pins were placed by the floorplan before the chains existed,
the inputs at the partition's south-west and south-east corners and the
outputs together near x = 1,050 um. The placed wire from a scan input to the
first flop of its chain is 0.26 to 1.72 mm long, and from the last flop to
the scan output 0.03 to 1.52 mm; pins placed after stitching would shorten
both.
