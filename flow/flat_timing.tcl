# ===========================================================================
# flat_timing.tcl : both routed levels timed flat, one corner
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl
source flow/annotation.tcl

set out $build/$corner
file mkdir $out

# Budgets
set insertion_limit $::env(FLAT_INSERTION_NS)
set pin_limit       $::env(FLAT_SOLVER_PIN_NS)
set inside_limit    $::env(FLAT_SOLVER_INSIDE_NS)

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

# The partition's own timing views stay unread, so that the top links the
# routed solver netlist as a hierarchical instance instead of a model.
read_timing_views
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SOLVER_NETLIST)

set top_spef    $::env(FLAT_TOP_PARASITICS)_$corner.spef
set solver_spef $::env(FLAT_SOLVER_PARASITICS)_$corner.spef

# Spoiled copy for the failure run
set scale $::env(FLAT_CAP_SCALE)
if {$scale != 1} {
    set source [open $solver_spef]
    set text   [read $source]
    close $source
    if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> unit]} {
        flow_error "$solver_spef states no capacitance unit in PF"
    }
    regsub {\*C_UNIT [0-9.]+ PF} $text "*C_UNIT [expr {$unit * $scale}] PF" text
    set solver_spef $out/solver_scaled.spef
    set copy [open $solver_spef w]
    puts -nonewline $copy $text
    close $copy
    unset text
    puts "flat: solver capacitance scaled by $scale in $solver_spef"
}

# Linking again drops the last mode's constraints and parasitics, so every
# mode reads both files afresh.
proc load_design {} {
    global top_spef solver_spef
    link_design plumbago
    read_spef $top_spef
    read_spef -path u_solver $solver_spef
    check_annotation
}

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------

# Mean of early and late arrival of the rising source edge, and the late
# one, by clock. An inverted branch shows as a fall at the pin.
proc insertion {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set found {}
    foreach {-> clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        if {[string is double -strict $rise_early]} {
            dict set found $clock [list [expr {($rise_early + $rise_late) / 2.0}] $rise_late]
        } elseif {[string is double -strict $fall_early]} {
            dict set found $clock [list [expr {($fall_early + $fall_late) / 2.0}] $fall_late]
        }
    }
    return $found
}

# Registers and SRAMs, clock gates aside
proc clock_sinks {} {
    global macros
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell  [get_property $pin instance]
        set level [expr {[string match u_solver/* [get_full_name $cell]] ? "solver" : "plumbago"}]
        if {[get_property $cell ref_name] in $macros} {
            dict lappend sinks "$level macros" $pin
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        dict lappend sinks "$level registers" $pin
    }
    return $sinks
}

proc stats {times} {
    set count [llength $times]
    if {!$count} { return {0 - - - -} }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $count $low [expr {[tcl::mathop::+ {*}$times] / $count}] $high [expr {$high - $low}]
}

proc slack {kind} {
    set worst [sta::worst_slack_cmd $kind]
    if {abs($worst) > 1e-3} { return INF }
    format %+.3f [sta::time_sta_ui $worst]
}

proc negative_total {kind} {
    format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
}

# Clock gates: the enable pin of every integrated clock gate has a setup and
# a hold check on a path launched by clk, so no exception removes it. The
# worst slack of each kind over the gates, or the gates left untimed.
proc gate_checks {} {
    set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
    set untimed {}
    set worst [dict create max {} min {}]
    foreach gate $gates {
        set pin [get_pins [get_full_name $gate]/GATE]
        foreach kind {max min} {
            set paths [find_timing_paths -from [get_clocks clk] -to $pin -path_delay $kind -group_path_count 1]
            if {![llength $paths]} {
                lappend untimed "[get_full_name $gate] $kind"
                continue
            }
            dict lappend worst $kind [get_property [lindex $paths 0] slack]
        }
    }
    list [llength $gates] $untimed [dict get $worst max] [dict get $worst min]
}

# Spoiled constraint for the failure run: one gate's enable made false
proc spoil_gate {} {
    set gate [lindex [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] 0]
    set_false_path -to [get_pins [get_full_name $gate]/GATE]
    puts "flat: enable of [get_full_name $gate] made a false path"
}

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

set summary [open $out/summary.txt w]
foreach mode [split $::env(FLAT_MODES)] {
    load_design
    set ::clock_tree_built 1
    read_constraints $::env(FLAT_SDC_STEM)_$mode.sdc
    set_propagated_clock [all_clocks]
    if {$scale != 1 && $mode eq "func"} { spoil_gate }

    # Slack
    set setup     [slack max]
    set hold      [slack min]
    set setup_tns [negative_total max]
    set hold_tns  [negative_total min]
    set misses {}
    if {$setup ne "INF" && $setup < 0} { lappend misses "setup $setup" }
    if {$hold  ne "INF" && $hold  < 0} { lappend misses "hold $hold" }

    # Path reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $out/$mode.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $out/$mode.hold.rpt

    # Insertion delay by clock and group
    set by_clock {}
    set by_group {}
    set late     {}
    set stopped 0
    dict for {group pins} [clock_sinks] {
        foreach pin $pins {
            set times [insertion $pin]
            if {![dict size $times]} { incr stopped; continue }
            dict for {clock time} $times {
                dict lappend by_clock $clock [lindex $time 0]
                dict lappend by_group "$clock $group" [lindex $time 0]
                dict lappend late $clock [lindex $time 1]
            }
        }
    }

    set report [open $out/$mode.latency.rpt w]
    puts $report "Insertion delay, mean of early and late arrival, $mode mode, $corner corner (ns)"
    puts $report ""
    puts $report [format "%-8s %-9s %-10s %7s %8s %8s %8s %8s" clock level sinks count min mean max spread]
    foreach key [lsort [dict keys $by_group]] {
        puts $report [format "%-8s %-9s %-10s %7d %8.3f %8.3f %8.3f %8.3f" {*}$key \
            {*}[stats [dict get $by_group $key]]]
    }
    puts $report ""
    puts $report "Sinks with no clock arrival in this mode: $stopped"

    # Summary line
    set line [format "%-8s %-5s setup %7s tns %8s  hold %7s tns %8s" $mode $corner $setup $setup_tns $hold $hold_tns]
    foreach clock {clk axi_clk} {
        if {![dict exists $by_clock $clock]} {
            append line "  $clock -"
            lappend misses "$clock reaches no sink"
            continue
        }
        lassign [stats [dict get $by_clock $clock]] count low mean high spread
        append line [format "  %s %.3f/%.3f/%.3f skew %.3f" $clock $low $mean $high $spread]
        puts $report [format "%-8s all sinks %7d  min %.3f  mean %.3f  max %.3f  skew %.3f (limit %.1f on max), latest late %.3f" \
            $clock $count $low $mean $high $spread $insertion_limit [tcl::mathfunc::max {*}[dict get $late $clock]]]
        if {$high > $insertion_limit} { lappend misses [format "%s insertion %.3f" $clock $high] }
    }

    # Solver clock pin; in standby the closed gate stops it
    set pin_times [insertion [get_pins u_solver/clk]]
    if {[dict exists $pin_times clk]} {
        set arrival [lindex [dict get $pin_times clk] 0]
        set solver_sinks {}
        foreach kind {registers macros} {
            if {[dict exists $by_group "clk solver $kind"]} {
                lappend solver_sinks {*}[dict get $by_group "clk solver $kind"]
            }
        }
        set inside [expr {[lindex [stats $solver_sinks] 3] - $arrival}]
        append line [format "  pin %.3f inside %.3f" $arrival $inside]
        puts $report [format "u_solver/clk arrival %.3f (limit %.1f), deepest solver sink %.3f beyond it (limit %.1f)" \
            $arrival $pin_limit $inside $inside_limit]
        if {$arrival > $pin_limit} { lappend misses [format "solver pin %.3f" $arrival] }
        if {$inside > $inside_limit} { lappend misses [format "inside solver %.3f" $inside] }
    } else {
        append line "  pin stopped"
        puts $report "u_solver/clk: no clock arrival, the solver clock is stopped in this mode"
    }
    close $report

    # Clock gating checks, in the mode where every gate's enable acts
    if {$mode eq "func"} {
        lassign [gate_checks] gates untimed gate_setup gate_hold
        set gate_report [open $out/gates.rpt w]
        puts $gate_report "Clock gating checks at the GATE pin of every clock gate, $mode mode, $corner corner"
        puts $gate_report "gates $gates, setup checks [llength $gate_setup], hold checks [llength $gate_hold]"
        foreach item $untimed { puts $gate_report "untimed: $item" }
        if {[llength $gate_setup] && [llength $gate_hold]} {
            set gate_setup [tcl::mathfunc::min {*}$gate_setup]
            set gate_hold  [tcl::mathfunc::min {*}$gate_hold]
            puts $gate_report [format "worst setup %+.3f, worst hold %+.3f" $gate_setup $gate_hold]
            append line [format "  gates %d setup %+.3f hold %+.3f" $gates $gate_setup $gate_hold]
            if {$gate_setup < 0 || $gate_hold < 0} { lappend misses "clock gating check" }
        } else {
            append line "  gates $gates untimed"
        }
        close $gate_report
        if {!$gates} { lappend misses "no clock gate found" }
        if {[llength $untimed]} { lappend misses "[llength $untimed] clock gating checks untimed" }
    }

    if {[llength $misses]} {
        append line "  FAIL ([join $misses {, }])"
    } else {
        append line "  PASS"
    }
    puts $summary $line
    puts "flat: $line"
}
close $summary

if {$scale != 1} { file delete $solver_spef }
