# ===========================================================================
# place.tcl : global placement and placed timing of a level
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 3_grid
read_constraints $::env(FLOW_SDC)
check_constrained

# The tree will clock every SRAM ahead of its wrapper's registers. Until it
# stands, placement and repair see that advance as ideal latency on the
# macros' clock pins, or every read capture sits inside the repair margin.
set macro_clock_pins {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] in $macros} {
        lappend macro_clock_pins [get_pins [$inst getName]/A_CLK]
    }
}
if {[llength $macro_clock_pins] > 0} {
    set_clock_latency -[expr {double($::env(CTS_MACRO_ADVANCE))}] $macro_clock_pins
    puts [format "place: %d macro clock pins at an ideal latency of -%.3f ns" \
        [llength $macro_clock_pins] $::env(CTS_MACRO_ADVANCE)]
}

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

# SRAM read captures, with the planned advance
if {[llength $macro_clock_pins] > 0} {
    set macro_cells [lmap pin $macro_clock_pins { get_property $pin instance }]
    report_checks -path_delay max -from $macro_cells -group_path_count 16 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/place_reads.rpt
    report_checks -path_delay max -to $macro_cells -group_path_count 5 -digits 3 > $reports/place_macro_inputs.rpt
}

# Failing and near paths by unit and kind. The unit is the endpoint's
# register name less its last part; the kind comes from the start and end
# (register, SRAM read, SRAM input, port).
set near $::env(PLACE_NEAR)
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_cell [expr {[get_property $start is_port] ? "" : [get_property $start instance]}]
    set end_cell   [expr {[get_property $end is_port] ? "" : [get_property $end instance]}]
    set start_ref  [expr {$start_cell eq "" ? "" : [get_property $start_cell ref_name]}]
    set end_ref    [expr {$end_cell eq "" ? "" : [get_property $end_cell ref_name]}]
    if {$start_cell eq ""} {
        set kind input_port
    } elseif {$end_cell eq ""} {
        set kind output_port
    } elseif {$start_ref in $macros} {
        set kind sram_read
    } elseif {$end_ref in $macros} {
        set kind sram_input
    } else {
        set kind register
    }
    set name [expr {$end_cell eq "" ? "ports" : [regsub {\$.*$} [get_full_name $end_cell] ""]}]
    set unit [expr {[string first . $name] < 0 ? $name : [join [lrange [split $name .] 0 end-1] .]}]
    dict lappend groups [list $unit $kind] $slack
}
set out [open $reports/place_units.txt w]
puts $out [format "paths within %.3f ns of failing, by unit and kind" $near]
puts $out [format "%-36s %-12s %9s %10s" unit kind endpoints worst_ns]
foreach key [lsort -index 0 [dict keys $groups]] {
    set slacks [dict get $groups $key]
    puts $out [format "%-36s %-12s %9d %10.3f" {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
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
