.. ===========================================================================
.. sram_liberty.rst : SRAM timing views of layout
.. ===========================================================================

#################
SRAM timing views
#################

1. Cause
========

Layout first read every view from the flow platform's copy of the kit, the
views that sign-off reads. In that copy the Liberty of the 512x64 gives
A_DOUT a capacitance limit of ``6.4e-14`` in a library whose unit is the pF,
where the kit's own file gives ``0.064`` (64 fF). Placement repair then put
buffers on the eigen banks' and the sine-cosine table's read data, which
stand in the read path that binds the clock (section 7.2 of the floorplan
document).

2. Fix
======

Layout and synthesis now read the SRAMs' Liberty from the kit and keep the
platform's LEF views, whose geometry and via rules sign-off needs. The
equivalence check reads the same files.

3. Results
==========

The following table compares the two placements of the solver, each from the
same netlist and settings.

==================================  ================  ================
Figure                              Platform Liberty  Kit Liberty
==================================  ================  ================
Solver WNS / TNS (ns)               +0.345 / 0.000    +0.428 / 0.000
Solver hold (ns)                    -0.760            -0.759
Buffers from repair of limits       520               510
Cells sized in setup repair         5,086             6,725
plumbago WNS / hold (ns)            +0.734 / +0.287   +0.530 / +0.285
==================================  ================  ================

The worst path is now the exponential table's read, from the macro to its
capture register, and after it the lane control's broadcast to the lanes:

.. code-block:: text

   clk 0.428 u_exp_table.u_macro -> u_exp_table.dout_q[31]$_DFF_P_
   clk 0.483 u_array.u_loop.shift_term[1]$_DFF_PN0_ -> u_array.u_lane3.term_operand[31]$_DFFE_PP_
   clk 0.484 u_array.u_loop.mul_d_other$_DFF_PN0_ -> u_array.u_lane2.partial_high[22]$_DFF_P_

Four of the 192 read data nets of the 512x64 macros still carry a buffer,
placed for wire length. plumbago's worst path is the edge port into the
partition (edge_valid to u_solver), against the partition's new view.

4. Not checked
==============

Sign-off still reads the platform's Liberty for the 512x64, so its electrical
check can report A_DOUT against the 6.4e-14 pF limit. That pin would need a
``[[timing.macro_pin]]`` entry with its reason once routed layouts are
judged.
