# ===========================================================================
# place.tcl : global placement and placed timing of a level
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 3_grid
read_constraints $::env(FLOW_SDC)
check_constrained

set reports $build/reports
file mkdir $reports

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlygate*}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source flow/stitch.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Clusters come after the chains, which they stay off, and before the first
# repair, which buffers their resets and scan enable with the rest; the
# legalization below places them with every other cell.
source flow/spares.tcl
place_spares

# High fan-out nets (scan_en, test_mode, rst_n) and long wires get buffers,
# late paths are sized, then the cells are legalized.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# Failing endpoints by the unit that holds them, from the register names
set units {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= 0} continue
    set name [regsub {\$.*$} [get_full_name $pin] ""]
    set name [regsub {/[^/]*$} $name ""]
    set unit [expr {[string first . $name] < 0 ? "ports" : [join [lrange [split $name .] 0 end-1] .]}]
    dict lappend units $unit $slack
}
set out [open $reports/place_units.txt w]
puts $out [format "%-28s %9s %10s %10s" unit endpoints worst_ns total_ns]
dict for {unit slacks} $units {
    puts $out [format "%-28s %9d %10.3f %10.3f" $unit [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}
close $out

set wns  [sta::worst_slack_cmd max]
set tns  [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set area [sta::format_area [rsz::design_area] 0]
set summary [format "stage=place wns=%.3f tns=%.3f hold=%.3f area_um2=%s" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $area]
puts $summary
set out [open $reports/place_summary.txt w]
puts $out $summary
close $out

check_macros
check_supplies [split $::env(FLOW_SUPPLIES) ,]
save_stage 4_place
write_verilog $build/4_place.v
