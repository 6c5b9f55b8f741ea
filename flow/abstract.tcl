# ===========================================================================
# abstract.tcl : LEF abstract and timing view of a placed level
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 4_place

set views $build/views
set top   $::env(FLOW_TOP)
file mkdir $views

# The views are timed without the driving cells of the SDC, since a driver on
# clk would be counted into every arc of the model and hide hold at the top.
set source [open $::env(FLOW_SDC)]
set copy   [open $views/${top}_views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

read_constraints $views/${top}_views_$corner.sdc
estimate_parasitics -placement

# Each corner is written in a session of its own, or every view would take
# the slow clock to output.
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$top.lef }
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
