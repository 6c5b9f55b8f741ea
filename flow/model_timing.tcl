# ===========================================================================
# model_timing.tcl : port timing of the routed top or its model
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

set top  $::env(FLOW_TOP)
set work $::env(MODEL_DIR)
file mkdir $work

# Clocks of each port by the delay lines of an SDC
proc port_clocks {path} {
    set source [open $path]
    set text   [string map {"\\\n" ""} [read $source]]
    close $source
    set clocks {}
    foreach {-> clock port} [regexp -all -inline -line \
            {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $text] {
        if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} { dict lappend clocks $port $clock }
    }
    return $clocks
}

# Worst slack at every signal port but the clocks, by the probe constraints
proc port_table {path clocks} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set out [open $path w]
    foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set port [get_ports $name]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} continue
        set related [expr {[dict exists $clocks $name] ? [join [dict get $clocks $name] ,] : "-"}]
        puts $out [format "%-24s %-6s %-12s %s %s" $name $direction $related \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $out
    puts "model timing: [file tail $path] written"
}

# Clock tree delay from each clock port, earliest and latest, macros' own
# tree included. The model's clock tree arcs hold no derate, so neither
# side has one here.
proc latency_table {path} {
    unset_timing_derate
    with_output_to_variable text { report_clock_latency -include_internal_latency -digits 4 }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

if {$::env(MODEL_SIDE) eq "model"} {

    # -----------------------------------------------------------------------
    # Model
    # -----------------------------------------------------------------------

    read_liberty $::env(MODEL_LIBERTY)
    read_verilog $work/${top}_probe.v
    link_design ${top}_probe
    set ::clock_tree_built 1
    read_constraints $work/probe_$corner.sdc
    port_table $work/model_$corner.txt [port_clocks $work/probe_$corner.sdc]
    latency_table $work/model_latency_$corner.rpt
    exit
}

# ---------------------------------------------------------------------------
# Routed block
# ---------------------------------------------------------------------------

load_stage 6_route
read_spef -name routed $::env(VIEWS_DIR)/${top}_$corner.spef

# The functional constraints without the driving cells, as the model must
# have been made
set source [open $::env(FLOW_SDC)]
set copy   [open $work/constraints_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

set ::clock_tree_built 1
read_constraints $work/constraints_$corner.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $work/written_$corner.sdc

# ---------------------------------------------------------------------------
# Probe constraints
# ---------------------------------------------------------------------------

# Every port budget becomes a zero delay from its own clock edge, without
# reference pin or uncertainty, which the model's arcs do not hold. The case
# analysis on ports, the loads and the derates stay as the model was made.
# Its setup and hold arcs carry the derates already, and its clock to output
# arcs take them in the same way as the block's cells do.
set source [open $work/written_$corner.sdc]
set text   [string map {"\\\n" ""} [read $source]]
close $source
set probe [open $work/probe_$corner.sdc w]
set delays 0
foreach line [split $text "\n"] {
    regsub { -reference_pin \[get_pins \{[^\}]+\}\] } $line " " line
    if {[regexp {^(create_clock|set_propagated_clock|set_load|set_timing_derate) } $line] ||
        [regexp {^set_case_analysis \S+ \[get_ports } $line]} {
        puts $probe $line
    } elseif {[regexp {^set_(input|output)_delay \S+ (-clock \[get_clocks \{\S+\}\][^\[]*)(\[get_ports \{\S+\}\])$} \
            $line -> kind options ports]} {
        if {[string first -add_delay $options] < 0} { append options "-add_delay " }
        puts $probe "set_${kind}_delay 0.0 $options$ports"
        incr delays
    } elseif {[regexp {^set_(input|output)_delay|^set_case_analysis} $line]} {
        flow_error "unread constraint: $line"
    }
}
close $probe
if {!$delays} { flow_error "no port delays in $work/written_$corner.sdc" }

set libraries [lmap library [get_libs *] { get_name $library }]
set_mode probe
define_scene probe -mode probe -liberty $libraries -spef routed
read_constraints $work/probe_$corner.sdc
port_table $work/block_$corner.txt [port_clocks $work/probe_$corner.sdc]
latency_table $work/block_latency_$corner.rpt

# ---------------------------------------------------------------------------
# Wrapper of the model
# ---------------------------------------------------------------------------

# One instance of the model under ports of the same names, so that the
# probe constraints read alike on both sides
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
        dict set buses $base [list $direction $high]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set wrapper [open $work/${top}_probe.v w]
puts $wrapper "module ${top}_probe ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
    lassign $shape direction high
    puts $wrapper [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
puts $wrapper "  $top u_model ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
