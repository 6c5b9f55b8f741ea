# ===========================================================================
# solver_func.sdc : solver partition, functional mode
# ===========================================================================

set core_period 7.407

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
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

# Functional mode holds test_mode and scan_en low, which lets the lane and
# bank clock gates close and takes the scan multiplexers out of every path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Budgets are set in ns, not as shares of the period, because plumbago's
# clamps and wires keep their delay when the clock gets faster.

# Edge and scan ports, through plumbago without a register
#   chip budget, 45% of 7.407      3.333
#   port buffer                    0.170
#   isolation clamp                0.200
#   wire to the die pin            0.050
#   sum                            3.753 ns
set passing_budget 3.753

# Host and sample ports, to and from plumbago's registers
#   clock to output or setup       0.45
#   isolation clamp                0.20
#   buffered wire, up to 1.2 mm    1.30
#   share of the uncertainty       0.25
#   sum                            2.20 ns
set plumbago_budget 2.20

# Edge port
set edge_inputs [get_ports {edge_valid edge_data[*]}]
set_input_delay  {*}$core -max $passing_budget $edge_inputs
set_input_delay  {*}$core -min 0.0 $edge_inputs
set_output_delay {*}$core -max $passing_budget [get_ports edge_ready]
set_output_delay {*}$core -min 0.0 [get_ports edge_ready]

# Sample port
set sample_outputs [get_ports {sample_valid sample_data[*]}]
set_input_delay  {*}$core -max $plumbago_budget [get_ports sample_ready]
set_input_delay  {*}$core -min 0.0 [get_ports sample_ready]
set_output_delay {*}$core -max $plumbago_budget $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# Host port
set host_inputs  [get_ports {host_valid host_write host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_done host_rdata[*] host_error}]
set_input_delay  {*}$core -max $plumbago_budget $host_inputs
set_input_delay  {*}$core -min 0.0 $host_inputs
set_output_delay {*}$core -max $plumbago_budget $host_outputs
set_output_delay {*}$core -min 0.0 $host_outputs

# Scan port
set_input_delay  {*}$core -max $passing_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $passing_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n is released by a clk register of plumbago but reaches every register
# here, so its tree is bounded from the pin instead of being timed as a port
# budget. plumbago takes 2.9 ns of the period before the pin (clock
# insertion to its synchronizer 2.3 ns, clock to output and test
# multiplexer 0.6 ns), which leaves the tree 4.5 ns. A bound of one period
# let repair string the tree out to 7 ns, and plumbago then missed recovery
# at this pin by 0.575 ns.
set reset_budget 4.5
set_max_delay $reset_budget -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous and the release is bounded above, so no hold check.
set_false_path -hold -from [get_ports rst_n]
