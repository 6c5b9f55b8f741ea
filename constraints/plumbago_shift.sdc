# ===========================================================================
# plumbago_shift.sdc : top level, scan shift
# ===========================================================================

# Scan shift runs at the tester rate of 20 MHz on both clock ports.
set core_period 50.0
set host_period 50.0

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

# Shift holds test_mode high, which forces every clock gate open, bypasses
# the reset synchronizers and releases isolation, and scan_en high, which
# selects the scan input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Shift runs at the production tester's rate, and every port keeps its
# functional share of the period there. These shares are the only place the
# shift figures are set: scripts/port_budgets.py writes the shift-mode
# budgets of the sign-off configuration from them.
array set share {
  edge_*    0.45
  sample_*  0.40
  s_axi_*   0.50
  rail_req  0.40
  fault_irq 0.40
  scan_*    0.45
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axi_clk]

# Edge port
set edge_inputs [get_ports {edge_valid edge_data[*]}]
set_input_delay  {*}$core -max [expr {$share(edge_*) * $core_period}] $edge_inputs
set_input_delay  {*}$core -min 0.0 $edge_inputs
set_output_delay {*}$core -max [expr {$share(edge_*) * $core_period}] [get_ports edge_ready]
set_output_delay {*}$core -min 0.0 [get_ports edge_ready]

# Sample port
set sample_outputs [get_ports {sample_valid sample_data[*]}]
set_input_delay  {*}$core -max [expr {$share(sample_*) * $core_period}] [get_ports sample_ready]
set_input_delay  {*}$core -min 0.0 [get_ports sample_ready]
set_output_delay {*}$core -max [expr {$share(sample_*) * $core_period}] $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# AXI port
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$host -max [expr {$share(s_axi_*) * $host_period}] $axi_inputs
set_input_delay  {*}$host -min 0.0 $axi_inputs
set_output_delay {*}$host -max [expr {$share(s_axi_*) * $host_period}] $axi_outputs
set_output_delay {*}$host -min 0.0 $axi_outputs

# Power control and fault outputs
set_output_delay {*}$core -max [expr {$share(rail_req) * $core_period}] [get_ports rail_req]
set_output_delay {*}$core -max [expr {$share(fault_irq) * $core_period}] [get_ports fault_irq]
set_output_delay {*}$core -min 0.0 [get_ports {rail_req fault_irq}]

# Scan port
set_input_delay  {*}$core -max [expr {$share(scan_*) * $core_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {$share(scan_*) * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# rail_good, rst_n and axi_rst_n have no clock outside. In test mode the
# resets bypass their synchronizers and reach every register, so the reset
# tree is bounded to one shift period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rail_good rst_n}]
set_max_delay $host_period -ignore_clock_latency -from [get_ports axi_rst_n]
# Asynchronous edges have no hold relation to either clock.
set_false_path -hold -from [get_ports {rail_good rst_n axi_rst_n}]
