# ===========================================================================
# handoff.tcl : chip hand-off views of the routed top, one corner
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 6_route

set top   $::env(FLOW_TOP)
set views $::env(VIEWS_DIR)
set work  $build/views
file mkdir $views $work

# ---------------------------------------------------------------------------
# Constraints of the model
# ---------------------------------------------------------------------------

# The model is timed without the driving cells of the SDC. A driver on clk
# would be counted into every arc and hide hold misses at the chip.
set source [open $::env(FLOW_SDC)]
set copy   [open $work/${top}_model.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

set ::clock_tree_built 1
read_constraints $work/${top}_model.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's extraction rules are nominal. The slow and fast corners take the
# capacitance 12% up and down, as sign-off does.
set scales {slow 1.12 typical 1.0 fast 0.88}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/${top}_nominal.spef

set source [open $work/${top}_nominal.spef]
set text   [read $source]
close $source
file delete $work/${top}_nominal.spef
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $corner] PF" text]} {
    flow_error "the extracted SPEF states no capacitance unit of 1 PF"
}
set spef [open $views/${top}_$corner.spef w]
puts -nonewline $spef $text
close $spef
unset text
read_spef $views/${top}_$corner.spef

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# One corner a session, or every model would take the slow corner's clock
# to output. The clock pins carry the insertion delay as clock tree arcs.
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

report_checks -path_delay min_max -group_path_count 5 -digits 3 > $work/model_$corner.rpt
puts [format "views: %s corner, setup %.3f, hold %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The abstract, the netlist and the constraints hold no corner and are
# written in the slow session alone.
if {$corner ne "slow"} { exit }

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The grid leaves a pin at both die edges of every TopMetal2 strap. Only the
# taps feed the block, so the strap ends are taken off the abstract to keep
# the chip from feeding them. The database is not saved.
set block [ord::get_db_block]
set die   [$block getDieArea]
set taps  0
foreach name [split $::env(FLOW_SUPPLIES) ,] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_error "no supply pin $name" }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
            odb::dbBPin_destroy $pin
        } else {
            incr taps
        }
    }
}
puts "views: $taps supply taps in the abstract"
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# ---------------------------------------------------------------------------
# Netlist and constraints of each mode
# ---------------------------------------------------------------------------

write_verilog $views/$top.v

# Each mode is read on the routed layout and written out whole, so the chip
# needs neither the sources of the SDC nor the procedures that they call. A mode
# needs a scene of its own, or the port budgets would be set from the clock
# arrivals of another mode.
read_spef -name routed $views/${top}_$corner.spef
set libraries [lmap library [get_libs *] { get_name $library }]
foreach mode [split $::env(VIEWS_MODES)] {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries -spef routed
    read_constraints $::env(VIEWS_SDC_STEM)_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views/${top}_$mode.sdc
}
