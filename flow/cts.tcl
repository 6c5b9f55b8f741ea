# ===========================================================================
# cts.tcl : clock tree, SRAM clock advance and timing repair
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

# ---------------------------------------------------------------------------
# Design at both corners
# ---------------------------------------------------------------------------

# Repair must see hold at the fast corner and setup at the slow one, so both
# corners are loaded here, each with the views that read_timing_views takes.
read_db $build/4_place.odb
define_corners slow fast
foreach name {slow fast} {
    lassign [dict get $corners $name] cells srams
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros { read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$srams.lib }
    foreach stem $blocks { read_liberty -corner $name ${stem}_$name.lib }
}
set_wire_values
read_constraints $::env(FLOW_SDC)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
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

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a pin, from the timer's
# own report, since pin properties mix in data arriving through clock gates.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Register and macro clock pins of a clock. Clock gates, whose output is a
# clock again, are left out.
proc clock_sinks {clock} {
    set block [ord::get_db_block]
    set sinks {registers {} macros {}}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
            dict lappend sinks macros [get_full_name $pin]
        } elseif {1 ni [lmap output $outputs { sta::is_clock $output }]} {
            dict lappend sinks registers [get_full_name $pin]
        }
    }
    return $sinks
}

proc mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set times [clock_arrival $pin $scene]
        if {![llength $times]} continue
        lassign $times early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port that switches gets a buffer of its own between the pin and the
# logic, which sign-off asks for. The clock and the inputs held by case
# analysis are left out.
buffer_ports -inputs -outputs
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clock branches
# ---------------------------------------------------------------------------

# Every SRAM is clocked ahead of the registers of its wrapper, which drive
# its inputs and capture its read data. The advance is made by delaying the
# registers: their clock pins move behind a chain of buffers at the macro's
# clock pin, and the macro's own clock pins leave the net until the tree is
# built. The tree builder then balances the registers behind the chain with
# the rest, and the macro is hung on the chain once the tree stands.
set chain_cell   $::env(CTS_CHAIN_CELL)
set chain_length $::env(CTS_CHAIN_LENGTH)
set advance_aim  $::env(CTS_MACRO_ADVANCE)
if {$chain_length < 1} { flow_error "CTS_CHAIN_LENGTH must be 1 or more" }

set branches {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set name  [$inst getName]
    set pins  [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
    set net   [get_nets -of_objects [lindex $pins 0]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name [get_property $pin instance]] ne $name} { lappend loads $pin }
    }
    set registers [lmap pin $loads { get_full_name $pin }]

    lassign [[$block findITerm [get_full_name [lindex $pins 0]]] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set stem [string map {. _ / _} $name]_clock

    # Each buffer goes in ahead of the one before, so the chain is listed
    # from the clock gate down.
    set chain {}
    for {set stage 0} {$stage < $chain_length} {incr stage} {
        set buffer [insert_buffer -buffer_cell $chain_cell -load_pins $loads -location $location \
            -buffer_name ${stem}_delay -net_name ${stem}_delay]
        set chain [linsert $chain 0 [get_full_name $buffer]]
        set loads [get_pins [get_full_name $buffer]/A]
    }
    foreach buffer $chain { set_dont_touch [get_cells $buffer] }

    set pin_names [lmap pin $pins { get_full_name $pin }]
    foreach pin $pin_names { disconnect_pin [get_full_name $net] $pin }
    dict set branches $name [dict create pins $pin_names chain $chain registers $registers]
}
puts "cts: [dict size $branches] SRAM clock branches, each behind $chain_length $chain_cell"
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock nets too, so sink clusters
# hold 8 at most. Options of the layout tool's own, its skew bound among
# them, come with the tools' settings.
set tree_options {}
if {$::env(CTS_BUFFERS) ne ""} { lappend tree_options -buf_list [split $::env(CTS_BUFFERS) ,] }
if {[info exists ::env(CTS_TOOL_OPTIONS)]} { lappend tree_options {*}[split $::env(CTS_TOOL_OPTIONS) ,] }
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$tree_options
report_cts -out_file $reports/cts_tree.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock balance
# ---------------------------------------------------------------------------

# The tree builder balances each clock on its own, but clocks of one source
# (clk and axi_clk at the top) must reach their registers together. A clock
# whose registers come out earlier than the latest clock's is delayed at its
# port by buffers, one at a time, until the gap at the slow corner is under
# half a buffer.
set means {}
foreach clock [all_clocks] {
    set pins [dict get [clock_sinks $clock] registers]
    if {[llength $pins]} { dict set means [get_name $clock] [mean_arrival $pins slow] }
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
    set pins  [dict get [clock_sinks [get_clocks $name]] registers]
    set root  [get_full_name [get_nets -of_objects [lindex [get_property [get_clocks $name] sources] 0]]]
    set step  $::env(CTS_MAX_SKEW)
    set added {}
    while {$latest - $mean > $step / 2 && [llength $added] < 40} {
        set buffer [insert_buffer -buffer_cell $chain_cell -net $root \
            -buffer_name ${name}_root_delay -net_name ${name}_root_delay]
        lappend added [get_full_name $buffer]
        estimate_parasitics -placement
        set later [mean_arrival $pins slow]
        set step  [expr {$later - $mean}]
        set mean  $later
        if {$step <= 0.001} break
    }
    if {![llength $added]} continue
    foreach buffer $added { set_dont_touch [get_cells $buffer] }
    puts [format "cts: %s delayed by %d %s at its port, %.3f ns against %.3f ns" \
        $name [llength $added] $chain_cell $mean $latest]
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock taps
# ---------------------------------------------------------------------------

# The taps are, from the deepest up, the net into the register tree and the
# input nets of the chain, the first of which comes from the wrapper's clock
# gate. The macro goes on the deepest tap that still leaves it the advance at
# the slow corner, and on the gate's own net if none does. A tap whose fanout
# the macro pins would push over the limit is passed over.
dict for {name branch} $branches {
    set pins  [dict get $branch pins]
    set chain [dict get $branch chain]
    set registers [mean_arrival [dict get $branch registers] slow]
    set candidates [list [lindex $chain end]/X]
    foreach buffer [lreverse $chain] { lappend candidates $buffer/A }
    set tap ""
    foreach pin $candidates {
        set net [get_nets -of_objects [get_pins $pin]]
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        if {$fanout + [llength $pins] > $::env(CTS_CLUSTER_SIZE)} continue
        set tap [get_full_name $net]
        set advance [expr {$registers - [mean_arrival [list $pin] slow]}]
        if {$advance >= $advance_aim} break
    }
    if {$tap eq ""} { flow_error "$name: no net of its clock chain can take the macro clock pins" }
    foreach pin $pins { connect_pin $tap $pin }
    dict set branches $name tap $tap
    puts [format "cts: %s on %s, advance %.3f ns by the tree" $name $tap $advance]
}

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# The tree was built without the spare flops, whose clock pins stay tied, so
# they never toggle. Each now claims a slot on a leaf of its free clock near
# it, moving to one or getting a small leaf buffer where none is near, ahead
# of the timing repair (flow/spares.tcl).
source flow/spares.tcl
leave_spare_leaves

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# Advance of each SRAM over the registers of its wrapper
set out [open $reports/cts_macro_clock.rpt w]
puts $out [format "%-28s %-8s %-44s %9s %9s %9s" macro corner tap registers macro advance]
dict for {name branch} $branches {
    foreach scene {slow fast} {
        set registers [mean_arrival [dict get $branch registers] $scene]
        set macro [mean_arrival [dict get $branch pins] $scene]
        puts $out [format "%-28s %-8s %-44s %9.3f %9.3f %9.3f" $name $scene [dict get $branch tap] \
            $registers $macro [expr {$registers - $macro}]]
    }
}
close $out

# Insertion delay from each clock port to its registers and to the macro
# clock pins, by corner. The spread is that of the mean of early and late
# arrival, which leaves out the derates.
set out [open $reports/cts_latency.rpt w]
puts $out [format "%-8s %-8s %-10s %7s %9s %9s %9s %9s" corner clock sinks count earliest latest mean spread]
foreach clock [all_clocks] {
    set sinks [clock_sinks $clock]
    foreach scene {slow fast} {
        dict for {kind pins} $sinks {
            set early {}
            set late {}
            set middle {}
            foreach pin $pins {
                set times [clock_arrival $pin $scene]
                if {![llength $times]} continue
                lassign $times first last
                lappend early $first
                lappend late $last
                lappend middle [expr {($first + $last) / 2.0}]
            }
            if {![llength $middle]} continue
            puts $out [format "%-8s %-8s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $scene [get_name $clock] $kind \
                [llength $middle] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
                [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
        }
    }
}
close $out

foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 3 > $reports/cts_skew_$scene.rpt
    report_clock_skew -hold -scenes $scene -digits 3 >> $reports/cts_skew_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/cts_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -format full_clock_expanded \
        -digits 3 > $reports/cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

set summary "stage=cts"
foreach name {slow fast} {
    set scene [sta::find_scene $name]
    append summary [format " setup_%s=%.3f tns_%s=%.3f hold_%s=%.3f" \
        $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
append summary " area_um2=[sta::format_area [rsz::design_area] 0]"
puts $summary
set out [open $reports/cts_summary.txt w]
puts $out $summary
close $out

global_connect
check_supplies [split $::env(FLOW_SUPPLIES) ,]
save_stage 5_cts
