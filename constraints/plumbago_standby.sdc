# ===========================================================================
# plumbago_standby.sdc : top level, solver rail off
# ===========================================================================

# axi_clk is clk divided by two outside, in phase with it. Its period is
# written as exactly twice that of clk (14.814 ns, as the specification
# gives it), so that the timer finds the edges in phase.
set core_period 7.407
set host_period [expr {2 * $core_period}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name axi_clk -period $host_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds test_mode and scan_en low, which lets the clock gates
# close, keeps the reset synchronizers in the path and takes the scan
# multiplexers out of every path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# In standby the power controller holds isolation asserted and the solver
# clock gate closed, and the partition has no supply. Holding both here
# times the always-on logic alone, with every clamp output at 0.
set_case_analysis 1 [get_pins {u_power.iso_q*/Q}]
# The solver clock is stopped by the closed gate.
set_case_analysis 0 [get_pins {u_cg_solver.u_icg/GCLK}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axi_clk]

# The partition's budgets of the functional mode (3.753 ns at its edge and
# scan pins, 2.20 ns kept here on its host and sample paths) time nothing in
# this mode, since its clock is stopped and its outputs are clamped.

# Edge port
set edge_inputs [get_ports {edge_valid edge_data[*]}]
set_input_delay  {*}$core -max [expr {0.45 * $core_period}] $edge_inputs
set_input_delay  {*}$core -min 0.0 $edge_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports edge_ready]
set_output_delay {*}$core -min 0.0 [get_ports edge_ready]

# Sample port
set sample_outputs [get_ports {sample_valid sample_data[*]}]
set_input_delay  {*}$core -max [expr {0.40 * $core_period}] [get_ports sample_ready]
set_input_delay  {*}$core -min 0.0 [get_ports sample_ready]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# AXI port
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$host -max [expr {0.50 * $host_period}] $axi_inputs
set_input_delay  {*}$host -min 0.0 $axi_inputs
set_output_delay {*}$host -max [expr {0.50 * $host_period}] $axi_outputs
set_output_delay {*}$host -min 0.0 $axi_outputs

# Power control and fault outputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {rail_req fault_irq}]
set_output_delay {*}$core -min 0.0 [get_ports {rail_req fault_irq}]

# Scan port
set_input_delay  {*}$core -max [expr {0.45 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# rail_good, rst_n and axi_rst_n have no clock outside. In this mode they
# reach only the reset synchronizers and the first stage of the rail_good
# synchronizer, so the wire to them is bounded to one period of the receiving
# clock instead of a port budget. The synchronizers assert their outputs
# asynchronously, and those outputs clear asynchronously only registers that
# their own clock alone reads. Every register read by the other clock or
# across the host link clears synchronously, from a register that samples a
# synchronizer's output, so each such clear is timed like the other paths
# between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rail_good rst_n}]
set_max_delay $host_period -ignore_clock_latency -from [get_ports axi_rst_n]
# Asynchronous edges have no hold relation to either clock.
set_false_path -hold -from [get_ports {rail_good rst_n axi_rst_n}]
