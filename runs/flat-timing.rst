.. ===========================================================================
.. flat-timing.rst : both routed levels timed as one
.. ===========================================================================

###############################
Flat timing of both levels
###############################

1. Cause
========

Each level's sign-off sees the other only through a model. plumbago times the
partition by its timing views, whose arcs leave out every path inside it, and
counts the insertion delay of its own registers alone. The budget of section
6.1 of the floorplan document holds from either clock port to every register
and macro clock pin, 3.0 ns at every corner, with 0.8 ns to the partition's
clock pin and 2.2 ns inside. Only a flat run shows those figures and the paths
that cross the partition's edge.

2. Method
=========

``make flat-timing`` opens one session of the layout tool for each of the
slow and fast corners. Each session reads the kit's cell and SRAM Liberty of
its corner, the routed netlists of both levels, links plumbago with u_solver
as a hierarchical instance, and reads the top's extracted SPEF and the
solver's with ``-path u_solver``. Both SPEF files carry the capacitance
scaled by 1.12 (slow) or 0.88 (fast). The modes func, shift and standby are
read from their top-level SDC files in turn, the design being linked afresh
for each, with propagated clocks. A session stops if any driver is left
without parasitics or an SDC name matches nothing.

Insertion delay is the mean of early and late arrival of the rising source
edge at each register clock pin and each SRAM clock pin, as in the views
reports. Clock gates are no sinks. Skew is the spread of that figure over all
sinks of a clock, SRAMs included, so it holds the SRAM clock advance of
section 6.2 of the floorplan document. A line passes when setup and hold
slack are not negative, no sink is later than 3.0 ns, the u_solver clock pin
is reached within 0.8 ns, and no solver sink lies more than 2.2 ns beyond
it. Reports are in ``build/flat/CORNER/``: ``MODE.setup.rpt``,
``MODE.hold.rpt`` and ``MODE.latency.rpt``, and ``build/flat/flat_timing.rpt``
holds the summary lines.

The run read the solver's hand-off views of 06:52 and plumbago's routed
netlist and SPEF of 06:53, the builds in place when it ran.

3. Results
==========

Every mode passes at both corners. Slack is in ns, insertion delay is given
as min / mean / max over the sinks of each clock, in ns.

=======  ======  =========  ========  =====================  =====  =====================  =====  ============
Mode     Corner  Setup WNS  Hold WNS  clk insertion          Skew   axi_clk insertion      Skew   u_solver pin
=======  ======  =========  ========  =====================  =====  =====================  =====  ============
func     slow    +0.171     +0.253    1.356 / 2.040 / 2.187  0.832  2.175 / 2.188 / 2.201  0.026  0.379
shift    slow    +23.339    +0.253    1.356 / 2.040 / 2.187  0.832  2.175 / 2.188 / 2.201  0.026  0.379
standby  slow    +1.907     +0.297    2.024 / 2.110 / 2.187  0.164  2.175 / 2.188 / 2.201  0.026  stopped
func     fast    +3.036     +0.046    0.550 / 0.840 / 0.899  0.349  0.896 / 0.902 / 0.908  0.012  0.149
shift    fast    +24.184    +0.046    0.550 / 0.840 / 0.899  0.349  0.896 / 0.902 / 0.908  0.012  0.149
standby  fast    +4.204     +0.093    0.812 / 0.838 / 0.858  0.045  0.896 / 0.902 / 0.908  0.012  stopped
=======  ======  =========  ========  =====================  =====  =====================  =====  ============

TNS is 0.000 for setup and hold in every line. The slow corner's func latency
report gives the split by level:

.. code-block:: text

   clock    level     sinks        count      min     mean      max   spread
   axi_clk  plumbago  registers       96    2.175    2.188    2.201    0.026
   clk      plumbago  registers      208    2.024    2.110    2.187    0.164
   clk      solver    macros          16    1.356    1.446    1.544    0.188
   clk      solver    registers     9129    1.925    2.039    2.155    0.230

   clk      all sinks    9353  min 1.356  mean 2.040  max 2.187  skew 0.832 (limit 3.0 on max), latest late 2.297
   axi_clk  all sinks      96  min 2.175  mean 2.188  max 2.201  skew 0.026 (limit 3.0 on max), latest late 2.311
   u_solver/clk arrival 0.379 (limit 0.8), deepest solver sink 1.776 beyond it (limit 2.2)

The latest late arrival, with the 5% derate, stays 0.69 ns inside the 3.0 ns
budget. At the fast corner the deepest solver sink lies 0.750 ns beyond the
pin. At the slow corner the SRAM clock pins (1.356 to 1.544 ns) all arrive
ahead of the solver's registers (1.925 to 2.155 ns), as the planned advance
asks, and the registers of both levels spread over 0.262 ns.

The worst setup path at the slow corner is a recovery check from plumbago's
core reset synchronizer into the solver's BIST registers. The views time the
same path to the partition's rst_n pin, at 0.173 ns:

.. code-block:: text

   Startpoint: u_rst_core.stage2$_DFF_PN0_
   Endpoint: u_solver/u_bist.bist_ren$_DFF_PN0_
             (recovery check against rising-edge clock clk)
   Path Group: asynchronous
                                        0.171   slack (MET)

The worst hold at the fast corner is at the sample_data outputs, 0.046 ns
for sample_data[21], the same endpoint as in the route stage.

4. Flat against the views
=========================

The following table sets the flat figures of the func mode beside those of
plumbago's route stage, which timed the partition by its views. The views'
pin arrival is the tree stage's estimate.

==================================  ==============  ==============
Figure                              By the views    Flat
==================================  ==============  ==============
Setup WNS, slow (ns)                +0.173          +0.171
Hold WNS, slow (ns)                 +0.252          +0.253
Setup WNS, fast (ns)                +3.029          +3.036
Hold WNS, fast (ns)                 +0.089          +0.046
u_solver clk pin, slow / fast (ns)  0.383 / 0.161   0.379 / 0.149
Deepest solver sink, slow (ns)      1.737 inside    1.776 beyond
                                                    the pin
==================================  ==============  ==============

Hold at the sample outputs is 43 ps tighter flat. The output delays count
from the register nearest the mean clock arrival, and flat that register is
one of the solver's (u_solver/u_array.u_lane0.partial_low[10] at the fast
corner), whose late arrival is later than that of the top's own registers.
The budget is met either way.

5. Failure run
==============

``make flat-timing BAD=1`` reads a copy of the solver's SPEF with its
capacitance unit multiplied by four, and writes to ``build/flat/bad/``. The
run fails, as it must:

.. code-block:: text

   func     slow  setup -13.494 tns -24728.792  hold  -1.472 tns -153.611  ...  FAIL (setup -13.494, hold -1.472, clk insertion 4.275, inside solver 3.844)
   func     fast  setup  +1.146 tns    0.000  hold  -0.553 tns  -58.611  ...  FAIL (hold -0.553)
   FLAT TIMING FAIL

The standby lines still pass there, since the solver's clock is stopped in
that mode. A run pointed at a build with no routed netlist stopped in its
first session and failed as well.

6. Not checked
==============

The typical corner was not run. No scan input is connected in either routed
netlist (the tool reports 9,433 instances with an input on no net, all of
them SCD pins), so the shift mode timed the functional paths at the shift
rate and no chain. In standby the partition's clock is held stopped, so its
paths are not timed there. Coupling capacitance is counted to ground.
The layout is being rebuilt with stitched chains, and these figures hold
only for the builds named in section 2.
