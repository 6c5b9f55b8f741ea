.. ===========================================================================
.. early_signoff.rst : early sign-off of both levels
.. ===========================================================================

##############
Early sign-off
##############

1. Run
======

The early checks ran on the placed solver DEF and on the synthesized
plumbago netlist, with the partition's placed views as its Liberty:

.. code-block:: text

   signoff run signoff/solver.toml --early build/solver/4_place.def --out build/flow/early_solver
   signoff run signoff/plumbago.toml --early build/plumbago/synth/plumbago.v --out build/flow/early_plumbago

2. Results
==========

The following table gives the verdict of each group.

=============  ===================  ==========================================
Check          solver               plumbago
=============  ===================  ==========================================
lock           pass                 pass
placement      not applicable       not applicable (a netlist)
constrained    pass, 19 items       pass, 26 items
exceptions     pass, 3 items        pass, 3 items
sdc            fail, 12 of 20       fail, 18 of 30
=============  ===================  ==========================================

Every failing item of ``sdc`` is of one kind: the port has a budget, driver
and load in the SDC, but no ``[[timing.port]]`` entry of the configuration
gives the bar for it. The locked limits give port bars only for ``edge_*``,
``sample_*`` and ``s_axi_*`` at plumbago, in the functional and standby
modes, and none at the solver.

.. code-block:: text

   fail driver/func: clk, edge_data[0], edge_data[10] and 71 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
   fail load/func: edge_ready, host_done, host_error and 129 more: no [[timing.port]] gives load_ff (the SDC has 10)
   fail input_delay/func: ... host_addr[0] ... no [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns ...)

``constrained`` notes the 9,125 open scan inputs, which only an early run
allows, and that ``rst_n`` (and ``rail_good``, ``axi_rst_n`` at plumbago) is
timed by its delay bound alone.

3. Entries that close the gap
=============================

Copies of both configurations under ``build/flow`` with the following port
entries gave SIGNOFF PARTIAL, every early check passing. At the solver:

.. code-block:: toml

   [[timing.port]]
   name       = "edge_*"
   input_pct  = [0, 50]
   output_pct = [0, 50]
   driver     = "sg13g2_buf_4"
   load_ff    = 10

   [[timing.port]]
   name       = "scan_*"
   input_pct  = [0, 50]
   output_pct = [0, 50]
   driver     = "sg13g2_buf_4"
   load_ff    = 10

   [[timing.port]]
   name       = "*"
   input_pct  = [0, 30]
   output_pct = [0, 30]
   driver     = "sg13g2_buf_4"
   load_ff    = 10

At plumbago, after the locked entries:

.. code-block:: toml

   [[timing.port]]
   name       = "*"
   modes      = ["shift"]
   input_pct  = [0, 40]
   output_pct = [0, 40]

   [[timing.port]]
   name       = "edge_*"
   modes      = ["standby"]
   input_pct  = [0, 45]
   output_pct = [0, 45]

   [[timing.port]]
   name       = "scan_*"
   modes      = ["func", "standby"]
   input_pct  = [0, 45]
   output_pct = [0, 45]

   [[timing.port]]
   name       = "fault_irq"
   output_pct = [0, 40]

   [[timing.port]]
   name       = "rail_req"
   output_pct = [0, 40]

   [[timing.port]]
   name    = "*"
   driver  = "sg13g2_buf_4"
   load_ff = 10

The solver shares follow from plumbago: the edge and scan ports cross it
without a register (the chip's 45% and 5% for the port buffer, clamp and
wire), and the sample and host ports meet its registers, which keep 30%.
These entries are not in the committed configurations.

4. Not checked
==============

An early run has ideal clocks and no parasitics, so port budgets against the
mean clock arrival, slack and the scan ports' delays wait for a routed
layout with stitched chains.
