# ===========================================================================
# read_paths.tcl : SRAM read captures of the routed solver
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 6_route

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final/$::env(FLOW_TOP)_slow.spef

set reports $build/reports

# Worst read capture of each macro
set out [open $reports/route_reads.txt w]
puts $out [format "%-24s %-34s %9s" macro capture slack_ns]
set worst {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set name [$inst getName]
    set path [lindex [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 1] 0]
    if {$path eq ""} { flow_error "no read path from $name" }
    set slack [get_property $path slack]
    set capture [get_full_name [get_property [get_property $path endpoint] instance]]
    puts $out [format "%-24s %-34s %9.3f" $name $capture $slack]
    lappend worst $slack
}
puts $out [format "worst read capture %.3f ns over %d macros" [tcl::mathfunc::min {*}$worst] [llength $worst]]
close $out

report_checks -path_delay max -from [get_cells -filter "ref_name =~ RM_IHPSG13*"] -format full_clock_expanded \
    -digits 3 > $reports/route_reads.rpt
