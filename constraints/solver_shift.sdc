# ===========================================================================
# solver_shift.sdc : solver partition, scan shift
# ===========================================================================

set shift_period 50.0

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

# Scan shift runs at the tester rate of 20 MHz.
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds test_mode high, which forces every clock gate open, and scan_en
# high, which selects the scan input of every scan flop.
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Shift runs at the production tester's rate, and every port keeps the share
# of the period that release 1.5 gave it in functional mode (the functional
# budgets are now in ns at 7.407 ns). These shares are the only place the
# shift figures are set: scripts/port_budgets.py writes the shift-mode
# budgets of the sign-off configuration from them.
array set share {
  *       0.30
  edge_*  0.50
  scan_*  0.50
}

# Edge port
set edge_inputs [get_ports {edge_valid edge_data[*]}]
set_input_delay  {*}$core -max [expr {$share(edge_*) * $shift_period}] $edge_inputs
set_input_delay  {*}$core -min 0.0 $edge_inputs
set_output_delay {*}$core -max [expr {$share(edge_*) * $shift_period}] [get_ports edge_ready]
set_output_delay {*}$core -min 0.0 [get_ports edge_ready]

# Sample port
set sample_outputs [get_ports {sample_valid sample_data[*]}]
set_input_delay  {*}$core -max [expr {$share(*) * $shift_period}] [get_ports sample_ready]
set_input_delay  {*}$core -min 0.0 [get_ports sample_ready]
set_output_delay {*}$core -max [expr {$share(*) * $shift_period}] $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# Host port
set host_inputs  [get_ports {host_valid host_write host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_done host_rdata[*] host_error}]
set_input_delay  {*}$core -max [expr {$share(*) * $shift_period}] $host_inputs
set_input_delay  {*}$core -min 0.0 $host_inputs
set_output_delay {*}$core -max [expr {$share(*) * $shift_period}] $host_outputs
set_output_delay {*}$core -min 0.0 $host_outputs

# Scan port
set_input_delay  {*}$core -max [expr {$share(scan_*) * $shift_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {$share(scan_*) * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n is released by a clk register of plumbago but reaches every register
# here, so its tree is bounded to one period from the pin instead of being
# timed as a port budget.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous and the release is bounded above, so no hold check.
set_false_path -hold -from [get_ports rst_n]
