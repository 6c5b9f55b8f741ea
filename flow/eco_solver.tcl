# ===========================================================================
# eco_solver.tcl : the ECO's routed solver from its final DEF
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Layout and its checks
# ---------------------------------------------------------------------------

# The corners come before any Liberty.
define_corners slow fast
foreach name {slow fast} {
    lassign [dict get $corners $name] cells srams
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros { read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$srams.lib }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef [macro_view $macro.lef lef] }
read_def $::env(ECO_FINAL)
set block [ord::get_db_block]

# The held copy's wires count as violations in the router's session, so the
# rules are checked here, on the whole layout, and any violation stops.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
detailed_route -check_only -output_drc $reports/eco_drc.rpt
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring -verbose]
check_placement
check_supplies [split $::env(FLOW_SUPPLIES) ,]
check_antennas -report_file $reports/eco_antenna.rpt

# Used spares are logic now and stay as placed.
set used {}
set source [open $::env(ECO_USED)]
foreach line [split [read $source] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_error "eco: no used spare $name" }
    $inst setDoNotTouch 1
    lappend used $name
}
close $source

save_stage 6_route
write_verilog $build/6_route.v

# ---------------------------------------------------------------------------
# Timing at both corners
# ---------------------------------------------------------------------------

set_wire_values
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The flow's own extraction, scaled 12% up and down as sign-off does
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

set summary "used spares [llength $used], rule violations $violations, wiring faults $faults"
foreach name {slow fast} {
    set scene [sta::find_scene $name]
    append summary [format " setup_%s=%.3f hold_%s=%.3f" \
        $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
foreach pin {u_bank.run_q$_DFFE_PN0P_/D u_bank.host_rdata[4]$_DFF_PN0_/D} {
    set name [string map {u_bank. "" $ _ / _ [ _ ] _} $pin]
    report_checks -path_delay max -through [get_pins $pin] -scenes slow -fields {slew cap fanout} \
        -digits 3 > $reports/eco_setup_$name.rpt
    report_checks -path_delay min -through [get_pins $pin] -scenes fast -digits 3 > $reports/eco_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
set out [open $reports/eco_summary.txt w]
puts $out $summary
close $out
puts "eco: $summary"

if {$violations || $faults} { flow_error "eco: $violations rule violations and $faults wiring faults, in $reports/eco_drc.rpt" }
