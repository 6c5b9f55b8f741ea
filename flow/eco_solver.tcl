# ===========================================================================
# eco_solver.tcl : functional ECO on the routed solver
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

set start   $::env(ECO_START)
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Start database at both corners
# ---------------------------------------------------------------------------

read_db $start/6_route.odb
define_corners slow fast
foreach name {slow fast} {
    lassign [dict get $corners $name] cells srams
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros { read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$srams.lib }
}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The sign-off's parasitics of the start layout
set extractions {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach name {slow fast} {
    read_spef -corner $name $::env(ECO_PARASITICS)/[dict get $extractions $name].spef
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlygate*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc timing_summary {stage} {
    global reports
    set summary "stage=$stage"
    foreach name {slow fast} {
        set scene [sta::find_scene $name]
        append summary [format " setup_%s=%.3f hold_%s=%.3f" \
            $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        report_checks -path_delay max -scenes $name -group_path_count 10 -digits 3 \
            -fields {slew cap fanout} > $reports/eco_${stage}_setup_$name.rpt
        report_checks -path_delay min -scenes $name -group_path_count 10 -digits 3 \
            > $reports/eco_${stage}_hold_$name.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${stage}_limits.rpt
    puts $summary
    set out [open $reports/eco_${stage}_summary.txt w]
    puts $out $summary
    close $out
}

timing_summary start

# Every start cell keeps its place, and the router keeps its wires unless a
# net's pins change.
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { lappend start_cells [$inst getName] }
}
set start_count [llength $start_cells]
set sorted_start [lsort $start_cells]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The patch names its new cells and flops and the nets that the changed
# registers no longer read.
source $::env(ECO_PATCH)

# Gates behind a dropped net that nothing else reads are removed, back to
# registers, macros and ports.
set removed {}
set touched {}
set queue $eco_dead_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver eq "" || [$driver isBlock] || [[$driver getMaster] isSequential]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isInputSignal]} { lappend inputs [$other getName] }
    }
    lappend removed [$driver getName]
    delete_instance [get_cells [$driver getName]]
    odb::dbNet_destroy $net
    lappend touched {*}$inputs
    lappend queue {*}$inputs
}
puts "eco: [llength $removed] gates removed that only the changed registers read"

# Nets whose pins changed lose their wires and are routed again.
foreach name [lsort -unique [concat $touched $eco_touched_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

save_stage eco_1_edit

# ---------------------------------------------------------------------------
# Placement and repair of the new cells
# ---------------------------------------------------------------------------

set statuses {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dict set statuses $name [$inst getPlacementStatus] }
}

# The start cells are locked, so the legalizer moves only the new ones into
# free sites, and they return to their own status after it.
proc place_new_cells {} {
    global block statuses
    foreach name [dict keys $statuses] { [$block findInst $name] setPlacementStatus LOCKED }
    detailed_placement
    foreach {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
    check_placement
}

# Only the nets of new cells (start nets that gained a new load among them)
# may be buffered, and only new cells resized, so the start cells and the
# other nets are held. The clock and reset leaves that the new flops joined
# stay as they are.
proc repair_new_nets {} {
    global block sorted_start start_cells eco_held_nets
    set nets {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact -sorted $sorted_start [$inst getName]] >= 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[lsearch -exact $eco_held_nets [$net getName]] < 0} { lappend nets [$net getName] }
        }
    }
    set_dont_touch [get_nets *]
    set_dont_touch [get_cells $start_cells]
    unset_dont_touch [get_nets [lsort -unique $nets]]
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    set delay_cells [split $::env(HOLD_DELAY_CELLS) ,]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $delay_cells
    place_new_cells
    unset_dont_touch [get_nets *]
    unset_dont_touch [get_cells $start_cells]
}

place_new_cells
save_stage eco_2_place

estimate_parasitics -placement
timing_summary place
repair_new_nets
save_stage eco_3_repair

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
foreach adjustment [split $::env(ROUTE_ADJUSTMENTS) ,] {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
timing_summary global

# Long new wires show only on global routes, so a second round repairs the
# same nets on them.
global_route -start_incremental
repair_new_nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary global_repair
save_stage eco_4_global

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

lassign [split $::env(ROUTE_LAYERS) -] bottom top

# The router cures the antenna violations of the nets that it routes, so no
# repair on global routes reroutes start nets. Routing stays below TopMetal1.
proc route_and_fill {} {
    global bottom top reports build
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/eco_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    check_antennas -report_file $reports/eco_antenna.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_supplies [split $::env(FLOW_SUPPLIES) ,]
    save_stage 6_route
    write_verilog $build/6_route.v
    return $violations
}

# The flow's own extraction, with capacitance scaled 12% up and down as at
# sign-off
proc read_extraction {} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_route_nominal.spef
    set source [open $build/6_route_nominal.spef]
    set nominal [read $source]
    close $source
    foreach {name scale} {slow 1.12 fast 0.88} {
        regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" text
        set spef [open $build/6_route_$name.spef w]
        puts -nonewline $spef $text
        close $spef
        read_spef -corner $name $build/6_route_$name.spef
    }
    file delete $build/6_route_nominal.spef
}

set violations [route_and_fill]
read_extraction
timing_summary route

# Global routes promised some new wires less than they got, so one round
# repairs the same nets on the extracted parasitics, and the nets that it
# touches are routed again.
remove_fillers
global_route -start_incremental
repair_new_nets
global_route -end_incremental
set violations [route_and_fill]
read_extraction
timing_summary route_repair

# ---------------------------------------------------------------------------
# Figures of the ECO
# ---------------------------------------------------------------------------

set added 0
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[lsearch -exact -sorted $sorted_start [$inst getName]] < 0} { incr added } else { incr kept }
}
set figures "start cells $start_count, kept $kept, removed [llength $removed], added $added, router violations $violations"
set out [open $reports/eco_figures.txt w]
puts $out $figures
close $out
puts "eco: $figures"

if {$violations} { flow_error "$violations router violations are left, listed in $reports/eco_route_drc.rpt" }
