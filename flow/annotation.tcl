# ===========================================================================
# annotation.tcl : parasitics check of every loaded driver
# ===========================================================================

# A driver with no load, such as the output of an unused spare cell or a
# leaf kept free for a spare flop, has no wire to extract and nothing to
# time. Every other driver must be annotated in full.
proc check_annotation {} {
    with_output_to_variable said { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $said -> unannotated] ||
        ![regexp {Found 0 partially unannotated drivers} $said]} {
        puts $said
        flow_error "nets are left without parasitics"
    }

    set unloaded 0
    set loaded {}
    set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $said] 1]
    foreach name [split [string trim $listing] "\n"] {
        set name [string trim $name]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            lappend loaded $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
            incr unloaded
        } else {
            lappend loaded $name
        }
    }

    if {$unloaded + [llength $loaded] != $unannotated || [llength $loaded]} {
        puts $said
        flow_error "[llength $loaded] loaded drivers are left without parasitics: [lrange $loaded 0 9]"
    }
    puts "check_annotation: $unloaded unannotated drivers have no load"
}
