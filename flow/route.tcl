# ===========================================================================
# route.tcl : global route, antennas, fill and detailed route
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

# ---------------------------------------------------------------------------
# Design at both corners
# ---------------------------------------------------------------------------

# Both corners, with the views that read_timing_views takes
read_db $build/5_cts.odb
define_corners slow fast
foreach name {slow fast} {
    lassign [dict get $corners $name] cells srams
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros { read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$srams.lib }
    foreach stem $blocks { read_liberty -corner $name ${stem}_$name.lib }
}
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlygate*}

# Hold repair alone may use the delay cells. The SRAM data and address
# inputs need padding at the fast corner, where one delay cell does the work
# of a string of buffers that would crowd the rows at the macros' pin edges.
proc repair_hold {} {
    set delay_cells [split $::env(HOLD_DELAY_CELLS) ,]
    if {[llength $delay_cells]} { unset_dont_use $delay_cells }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    if {[llength $delay_cells]} { set_dont_use $delay_cells }
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

set diode   sg13g2_antennanp
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc timing_summary {stage} {
    global reports
    set summary "stage=$stage"
    foreach name {slow fast} {
        set scene [sta::find_scene $name]
        append summary [format " setup_%s=%.3f tns_%s=%.3f hold_%s=%.3f" \
            $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        report_checks -path_delay max -scenes $name -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup_$name.rpt
        report_checks -path_delay min -scenes $name -group_path_count 20 -digits 3 \
            > $reports/${stage}_hold_$name.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    append summary " area_um2=[sta::format_area [rsz::design_area] 0]"
    return $summary
}

proc write_summary {stage summary} {
    global reports
    puts $summary
    set out [open $reports/${stage}_summary.txt w]
    puts $out $summary
    close $out
}

# ---------------------------------------------------------------------------
# Diodes at the partition edge
# ---------------------------------------------------------------------------

# The antenna check sees a partition's edge only through its abstract, so a
# long wire at the next level into an input pin, or from an output to the
# gates it drives, can break the rule in the layout while both levels pass.
# A partition puts a diode beside each of its input pins, and a level that
# holds a block puts one beside each gate that the block drives.
proc add_diode {net x y} {
    global diode
    set index [llength [get_cells -quiet edge_diode_*]]
    set name  edge_diode_$index
    make_instance $name $diode
    connect_pin $net $name/A
    place_inst -name $name -location [list $x $y]
}

set before [llength [get_cells -quiet edge_diode_*]]
if {[llength $blocks]} {
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] in $macros} continue
        foreach output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_property $load instance]
                set owner [$block findInst [get_full_name $cell]]
                if {[[$owner getMaster] isBlock]} continue
                lassign [$owner getLocation] x y
                add_diode [get_full_name $net] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
            }
        }
    }
} else {
    foreach port [all_inputs] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_diode [get_full_name $net] $x $y
    }
}
puts "route: [expr {[llength [get_cells -quiet edge_diode_*]] - $before}] diodes at the partition edge"
global_connect
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Metal2 and Metal3 keep part of their tracks for pin access and vias.
# Metal4 holds no cell or macro pin and is left whole, since the vertical
# routes through the solver's bank gaps need all of it.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
foreach adjustment [split $::env(ROUTE_ADJUSTMENTS) ,] {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# Overflow is read from the congestion report: tracks over the adjusted
# capacity, summed over the gcell edges that it lists.
proc overflow_of {report} {
    if {![file exists $report]} { return 0 }
    set source [open $report]
    set text [read $source]
    close $source
    set tracks 0
    foreach {match count} [regexp -all -inline {congestion:([0-9]+)} $text] { incr tracks $count }
    return $tracks
}

file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $reports/route_congestion.rpt -verbose
set overflow [overflow_of $reports/route_congestion.rpt]
estimate_parasitics -global_routing
write_summary global "[timing_summary global] overflow=$overflow"

# Repairs on global routes move few cells, and the touched nets are routed
# again at the end of the session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
set overflow [overflow_of $reports/route_congestion_repair.rpt]
estimate_parasitics -global_routing
write_summary global_repair "[timing_summary global_repair] overflow=$overflow"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $diode -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
global_connect
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/route_antenna_global.rpt

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Decap cells break the kit's Metal1 rules, so the rows get plain fill.
filler_placement $fillers
global_connect
check_placement
check_supplies [split $::env(FLOW_SUPPLIES) ,]
save_stage 6_1_global

if {$::env(ROUTE_UNTIL) eq "global"} { exit }

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
lassign [split $::env(ROUTE_LAYERS) -] bottom top

proc route_in_detail {} {
    global bottom top reports
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/route_drc.rpt -verbose 1
    check_antennas -report_file $reports/route_antenna.rpt
    check_placement
    return [drt::detailed_route_num_drvs]
}

# The database and the DEF are written before extraction, which drops the
# router's patches. The kit's extraction rules are nominal, so each corner
# reads the result with its capacitance scaled 12% up or down, as sign-off
# does.
proc read_extraction {} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_route_nominal.spef
    set source [open $build/6_route_nominal.spef]
    set nominal [read $source]
    close $source
    foreach {name scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" text]} {
            flow_error "the extracted SPEF states no capacitance unit of 1 PF"
        }
        set spef [open $build/6_route_$name.spef w]
        puts -nonewline $spef $text
        close $spef
        read_spef -corner $name $build/6_route_$name.spef
    }
    file delete $build/6_route_nominal.spef
}

proc missed {} {
    set below [expr {$::env(ROUTE_REPAIR_BELOW) * 1e-9}]
    expr {[sta::worst_slack_scene [sta::find_scene slow] max] < $below ||
          [sta::worst_slack_scene [sta::find_scene fast] min] < $below}
}

set violations [route_in_detail]
save_stage 6_route
write_verilog $build/6_route.v
read_extraction
write_summary route "[timing_summary route] overflow=$overflow drc=$violations"

# ---------------------------------------------------------------------------
# Repair on the routed layout
# ---------------------------------------------------------------------------

# Long wires can come out of the detailed route slower than their global
# routes promised. Where the extracted layout comes within
# ROUTE_REPAIR_BELOW of a miss, one round of repair runs
# on the extracted parasitics, and the nets that it touched are routed again.
if {[missed]} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_hold
    detailed_placement
    global_route -end_incremental
    set violations [route_in_detail]
    filler_placement $fillers
    global_connect
    check_placement
    check_supplies [split $::env(FLOW_SUPPLIES) ,]
    save_stage 6_route
    write_verilog $build/6_route.v
    read_extraction
    write_summary route_repair "[timing_summary route_repair] overflow=$overflow drc=$violations"
}

# Nets named in ROUTE_AGAIN lose their wires and are routed once more in the
# finished layout. Sign-off's extraction read such a net of the solver as
# open at a junction of two Metal2 segments and a via, where the layout
# tool's own extraction and the layout are whole.
if {[info exists ::env(ROUTE_AGAIN)] && $::env(ROUTE_AGAIN) ne ""} {
    remove_fillers
    global_route -start_incremental
    foreach name [split $::env(ROUTE_AGAIN) ,] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { flow_error "ROUTE_AGAIN names $name, which is no net" }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set violations [route_in_detail]
    filler_placement $fillers
    global_connect
    check_placement
    check_supplies [split $::env(FLOW_SUPPLIES) ,]
    save_stage 6_route
    write_verilog $build/6_route.v
    read_extraction
    write_summary route_again "[timing_summary route_again] overflow=$overflow drc=$violations"
}

if {$violations} { flow_error "$violations router violations are left, listed in $reports/route_drc.rpt" }
