# ===========================================================================
# views.tcl : hand-off views of a routed level, one corner
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 6_route

set top   $::env(FLOW_TOP)
set final $build/final
file mkdir $final

# ---------------------------------------------------------------------------
# Constraints of the model
# ---------------------------------------------------------------------------

# The model is timed without the driving cells of the SDC, since a driver on
# clk would be counted into every arc and hide hold at the next level.
set source [open $::env(FLOW_SDC)]
set copy   [open $final/${top}_model.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

set ::clock_tree_built 1
read_constraints $final/${top}_model.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's extraction rules are nominal. The slow and fast corners take the
# capacitance 12% up and down, as sign-off does.
set scales {slow 1.12 typical 1.0 fast 0.88}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/${top}_nominal.spef

set source [open $final/${top}_nominal.spef]
set text   [read $source]
close $source
file delete $final/${top}_nominal.spef
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $corner] PF" text]} {
    flow_error "the extracted SPEF states no capacitance unit of 1 PF"
}
set spef [open $final/${top}_$corner.spef w]
puts -nonewline $spef $text
close $spef
read_spef $final/${top}_$corner.spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Each corner is written in a session of its own, or every view would take
# the slow corner's clock to output.
write_timing_model -library_name ${top}_$corner -cell_name $top $final/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $final/$top.lef
    write_verilog $final/$top.v
    write_sdc $final/$top.sdc
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set reports $build/reports
file mkdir $reports
report_checks -path_delay min_max -group_path_count 5 -digits 3 > $reports/views_$corner.rpt

# Insertion delay to the registers and to the macro clock pins, by the
# mean of early and late arrival of the rising edge. Clock gates, whose
# output is a clock again, are left out.
set block [ord::get_db_block]
set sinks {registers {} macros {}}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict lappend sinks macros $pin
    } elseif {1 ni [lmap output $outputs { sta::is_clock $output }]} {
        dict lappend sinks registers $pin
    }
}
set out [open $reports/views_latency_$corner.rpt w]
puts $out [format "%-8s %-10s %7s %9s %9s %9s" corner sinks count lowest highest mean]
dict for {kind pins} $sinks {
    set times {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -digits 4 $pin }
        if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} continue
    puts $out [format "%-8s %-10s %7d %9.3f %9.3f %9.3f" $corner $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $out

# Advance of each SRAM over the registers of its own wrapper
set out [open $reports/views_macro_clock_$corner.rpt w]
puts $out [format "%-28s %-8s %9s %9s %9s" macro corner registers macro advance]
foreach macro [dict get $sinks macros] {
    set inst [get_property $macro instance]
    set wrapper [file rootname [get_full_name $inst]]
    set times {}
    foreach pin [concat [list $macro] [dict get $sinks registers]] {
        if {$pin ne $macro && ![string match $wrapper.* [get_full_name [get_property $pin instance]]]} continue
        with_output_to_variable text { report_arrival -digits 4 $pin }
        if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $times] < 2} continue
    set registers [lrange $times 1 end]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out [format "%-28s %-8s %9.3f %9.3f %9.3f" [get_full_name $inst] $corner $mean \
        [lindex $times 0] [expr {$mean - [lindex $times 0]}]]
}
close $out

puts [format "views: %s corner, setup %.3f, hold %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
