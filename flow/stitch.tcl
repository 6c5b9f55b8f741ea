# ===========================================================================
# stitch.tcl : scan chains of a level, ordered by placement
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set lockup_cell sg13g2_dllrq_1
set tie_cell    sg13g2_tiehi

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_buffer {inst}   { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] }
proc is_tie {inst}      { string match sg13g2_tie* [[$inst getMaster] getName] }

# What a net carries once buffers and inverters are passed: port, tie or
# logic. Repair turns a tie with many loads into inverter pairs.
proc source_kind {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port }
        }
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} { return none }
        set inst [$iterm getInst]
        if {[is_tie $inst]} { return tie }
        if {![is_repeater $inst]} { return logic }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

proc center_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_center {bterm} {
    global dbu
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Q of a flop, given a net of its own if nothing reads it yet
proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_q_[incr ::scan_nets]]
        $iterm connect $net
    }
    return $net
}

# ---------------------------------------------------------------------------
# Ports and flops
# ---------------------------------------------------------------------------

# A chain is made for scan_in[i] and scan_out[i] where the netlist ties
# scan_out[i] to a constant. The other pairs pass through a block, which
# holds their chain.
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set head [$block findBTerm "scan_in\[$index\]"]
    if {$head eq "NULL"} { flow_error "scan_out\[$index\] has no scan_in\[$index\]" }
    if {[source_kind [$bterm getNet]] ne "tie"} continue
    dict set chains $index [dict create in $head out $bterm]
}
if {![dict size $chains]} { flow_error "no scan_out port carries a constant, so there is no chain to stitch" }

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
    lappend flops $inst
}

# Clock domain of each flop, from the timer, with the clocks by period
set periods [lmap clock [all_clocks] { list [get_name $clock] [get_property $clock period] }]
set periods [lmap pair [lsort -real -index 1 $periods] { lindex $pair 0 }]
set domains {}
foreach name $periods {
    set clock [get_clocks $name]
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL" && ![dict exists $domains [$inst getName]]} {
            dict set domains [$inst getName] [get_name $clock]
        }
    }
}
set unclocked {}
foreach inst $flops {
    if {![dict exists $domains [$inst getName]]} { lappend unclocked [$inst getName] }
}
if {[llength $unclocked]} { flow_error "[llength $unclocked] scan flops have no clock, such as [lindex $unclocked 0]" }

# ---------------------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------------------

# A first stage takes a port or a constant and feeds the D pin of one flop
# alone. It stays right ahead of that flop in its chain, so that it never
# ends a chain and its output reaches no other cell: the crossings check
# fails a first stage with any other load.
set second {}
foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    set out  [[$inst findITerm Q] getNet]
    if {$data eq "NULL" || $out eq "NULL" || [source_kind $data] ni {port tie}} continue
    set loads [loads_of $out]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set next [[lindex $loads 0] getInst]
    if {[$next findITerm SCD] eq "NULL"} continue
    dict set second [$inst getName] $next
}
puts "stitch: [dict size $second] synchronizer first stages kept ahead of their second stage"

# Units are the pieces that the ordering moves: a flop, or a first stage
# with its second stage. Each is {domain entry_x entry_y exit_x exit_y flops}.
set followers [dict values $second]
set units {}
foreach inst $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $second [$inst getName]]} { lappend members [dict get $second [$inst getName]] }
    lassign [center_of [lindex $members 0]] x0 y0
    lassign [center_of [lindex $members end]] x1 y1
    lappend units [list [dict get $domains [$inst getName]] $x0 $y0 $x1 $y1 $members]
}

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------

# Nearest unit first. Walking back from the scan output, a unit is reached
# at its exit and left at its entry, and the walk is turned round at the end.
proc nearest_walk {units x y backward} {
    set order {}
    while {[llength $units]} {
        set best 0
        set least Inf
        set index 0
        foreach unit $units {
            if {$backward} {
                lassign $unit - - - ux uy
            } else {
                lassign $unit - ux uy
            }
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$distance < $least} {
                set least $distance
                set best $index
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order $unit
        if {$backward} {
            lassign $unit - x y
        } else {
            lassign $unit - - - x y
        }
    }
    expr {$backward ? [lreverse $order] : $order}
}

# A flop whose reset pin is driven, rather than tied off, is known after
# reset; a chain ends on one, so that its scan output is never unknown once
# reset is over.
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} { return 0 }
    set net [$pin getNet]
    expr {$net ne "NULL" && [source_kind $net] ni {tie none}}
}

# A reset flop can still turn unknown once reset is over, by loading data
# from a macro or from a flop without reset. A chain ends on one whose data
# input, up to the registers that feed it, comes from flops with reset, ports
# and constants alone.
proc fed_from_reset {net depth visited} {
    upvar $visited seen
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { return 1 }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 1 }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    if {[$master isSequential]} { return [has_reset $inst] }
    if {$depth == 0} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![fed_from_reset [$iterm getNet] [expr {$depth - 1}] seen]} { return 0 }
    }
    return 1
}

proc known_after_reset {inst} {
    if {![has_reset $inst]} { return 0 }
    set seen {}
    fed_from_reset [[$inst findITerm D] getNet] 12 seen
}

# The unit of a domain with a reset flop last that lies nearest the scan
# output, or an empty list if the stripe has none
proc closing_unit {units domain x y} {
    set near {}
    foreach unit $units {
        if {[lindex $unit 0] ne $domain} continue
        lassign $unit - - - ux uy
        lappend near [list [expr {abs($ux - $x) + abs($uy - $y)}] $unit]
    }
    foreach pair [lsort -real -index 0 $near] {
        set unit [lindex $pair 1]
        if {[known_after_reset [lindex $unit 5 end]]} { return $unit }
    }
    return {}
}

proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 5]] }
    return $count
}

# Cuts units sorted along one axis into parts of nearly equal flop counts
proc cut_units {units parts axis} {
    set sorted [lsort -real -index $axis $units]
    set total  [flop_count $units]
    set pieces {}
    set piece {}
    set count 0
    set part 1
    foreach unit $sorted {
        lappend piece $unit
        incr count [llength [lindex $unit 5]]
        if {$part < $parts && $count >= round($part * $total / double($parts))} {
            lappend pieces $piece
            set piece {}
            incr part
        }
    }
    lappend pieces $piece
    return $pieces
}

# Chains share the level's flops in upright stripes, matched to their ports
# from west to east.
set indices [lsort -command {apply {{a b} {
    global chains
    set xa [expr {[lindex [port_center [dict get $chains $a in]] 0] + [lindex [port_center [dict get $chains $a out]] 0]}]
    set xb [expr {[lindex [port_center [dict get $chains $b in]] 0] + [lindex [port_center [dict get $chains $b out]] 0]}]
    expr {$xa < $xb ? -1 : $xa > $xb}
}}} [dict keys $chains]]
set stripes [cut_units $units [llength $indices] 1]

# A stripe of datapath flops alone has no flop known after reset to end its chain
# on. It takes the one nearest its scan output from another stripe that
# keeps at least one more, in the domain of its last leg.
proc last_domain {stripe} {
    global periods
    set present [lsort -unique [lmap unit $stripe { lindex $unit 0 }]]
    set domain ""
    foreach name $periods {
        if {$name in $present} { set domain $name }
    }
    return $domain
}

proc reset_units {stripe domain} {
    lmap unit $stripe {
        if {[lindex $unit 0] ne $domain || ![known_after_reset [lindex $unit 5 end]]} continue
        set unit
    }
}

set stripe_of {}
foreach index $indices stripe $stripes { dict set stripe_of $index $stripe }
set borrowed 0
foreach index $indices {
    set stripe [dict get $stripe_of $index]
    set domain [last_domain $stripe]
    if {[llength [reset_units $stripe $domain]]} continue
    lassign [port_center [dict get $chains $index out]] tail_x tail_y
    set best {}
    set least Inf
    foreach donor $indices {
        if {$donor == $index} continue
        set offered [reset_units [dict get $stripe_of $donor] $domain]
        if {[llength $offered] < 2} continue
        foreach unit $offered {
            lassign $unit - - - ux uy
            set distance [expr {abs($ux - $tail_x) + abs($uy - $tail_y)}]
            if {$distance < $least} {
                set least $distance
                set best [list $donor $unit]
            }
        }
    }
    if {![llength $best]} { flow_error "chain $index has no flop known after reset to end on, and no other chain can spare one" }
    lassign $best donor unit
    set donated [dict get $stripe_of $donor]
    set found [lsearch -exact $donated $unit]
    dict set stripe_of $donor [lreplace $donated $found $found]
    dict lappend stripe_of $index $unit
    incr borrowed
}
set stripes [lmap index $indices { dict get $stripe_of $index }]
puts "stitch: $borrowed chains end on a flop with reset taken from a neighboring stripe"

# Within a chain, each clock domain is one leg, the domain of the shortest
# period first. With one domain the stripe is split into a west and an east
# leg. The first leg walks out from the scan input, the last walks back from
# the scan output, and a middle one goes on from where the leg before ended.
foreach index $indices stripe $stripes {
    set head [dict get $chains $index in]
    set tail [dict get $chains $index out]
    lassign [port_center $head] head_x head_y
    lassign [port_center $tail] tail_x tail_y
    set legs {}
    foreach unit $stripe { dict lappend legs [lindex $unit 0] $unit }
    set parts {}
    foreach name $periods {
        if {[dict exists $legs $name]} { lappend parts [dict get $legs $name] }
    }
    if {[llength $parts] == 1} {
        set parts [cut_units $stripe 2 1]
        if {$head_x > $tail_x} { set parts [lreverse $parts] }
    }

    # The chain closes on a flop with reset of the last leg's domain
    set last [expr {[llength $parts] - 1}]
    set closing [closing_unit $stripe [lindex $parts $last 0 0] $tail_x $tail_y]
    if {![llength $closing]} { flow_error "chain $index has no flop known after reset to end on" }
    set parts [lmap part $parts {
        set found [lsearch -exact $part $closing]
        expr {$found < 0 ? $part : [lreplace $part $found $found]}
    }]

    set order {}
    set x $head_x
    set y $head_y
    for {set number 0} {$number <= $last} {incr number} {
        if {$number == $last} {
            lassign $closing - close_x close_y
            set walk [nearest_walk [lindex $parts $number] $close_x $close_y 1]
            lappend walk $closing
        } else {
            set walk [nearest_walk [lindex $parts $number] $x $y 0]
        }
        lappend order {*}$walk
        lassign [lindex $walk end] - - - x y
    }
    dict set chains $index order $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# A lockup latch at each change of clock holds the last bit of one domain
# through the high phase of its clock, which is shared by the next domain:
# the faster clock comes first, so its falling edge never meets a rising
# edge of the slower one, which is a multiple of it in phase. The latch's
# reset is tied off and the repairs are kept off it.
proc add_lockup {number data gate} {
    global block db lockup_cell tie_cell
    set name  scan_lockup_$number
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
    set tie   [odb::dbInst_create $block [$db findMaster $tie_cell] ${name}_tie]
    set high  [odb::dbNet_create $block ${name}_high]
    set out   [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $gate
    [$latch findITerm Q] connect $out
    return $latch
}

proc place_beside {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The scan output is driven through the buffer that held the constant, or
# through a new one where an inverter or the tie cell itself drove the port.
# Repeaters and tie cells left without loads go.
proc drop_unloaded {inst} {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} return
    set input [expr {[is_repeater $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    if {$input ne "NULL"} {
        set driver [driver_of $input]
        if {$driver ne "NULL" && ([is_repeater [$driver getInst]] || [is_tie [$driver getInst]])} {
            drop_unloaded [$driver getInst]
        }
    }
}

proc drive_port {bterm net number} {
    global block db
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
        set old [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
        set source [driver_of $old]
        if {$source ne "NULL"} { drop_unloaded [$source getInst] }
        return $inst
    }
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$number]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    drop_unloaded $inst
    return $buffer
}

set scan_nets 0
set lockups 0
set reports $build/reports
file mkdir $reports
set table [open $reports/scan_chains.rpt w]
set list  [open $reports/scan_order.txt w]
puts $table [format "%-6s %-13s %-13s %6s %8s %10s  %s" chain input output flops lockups wire_um domains]

foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set head [dict get $chain in]
    set tail [dict get $chain out]
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$head getName]]
        $head connect $net
    }
    lassign [port_center $head] x y
    set wire 0.0
    set count 0
    set previous ""
    set passed {}
    foreach unit [dict get $chain order] {
        lassign $unit domain
        if {$previous ne "" && $domain ne [lindex $passed end]} {
            set gate [[[lindex $previous end] findITerm CLK] getNet]
            set latch [add_lockup [incr lockups] $net $gate]
            place_beside $latch [lindex $previous end]
            place_beside [$block findInst [$latch getName]_tie] [lindex $previous end]
            set_dont_touch [get_cells [list [$latch getName] [$latch getName]_tie]]
            set net [[$latch findITerm Q] getNet]
            puts $list "$index [$latch getName]"
        }
        foreach inst [lindex $unit 5] {
            [$inst findITerm SCD] connect $net
            lassign [center_of $inst] next_x next_y
            set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
            set x $next_x
            set y $next_y
            set net [output_net $inst]
            incr count
            puts $list "$index [$inst getName]"
        }
        if {$domain ne [lindex $passed end]} { lappend passed $domain }
        set previous [lindex $unit 5]
    }
    lassign [port_center $tail] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    set buffer [drive_port $tail $net $index]
    place_beside $buffer [lindex $previous end]
    puts $table [format "%-6s %-13s %-13s %6d %8d %10.0f  %s" $index [$head getName] [$tail getName] \
        $count [expr {[llength $passed] - 1}] $wire [join $passed ,]]
}
close $table
close $list

# New cells join the supply nets by the level's connection rules
global_connect

# Every scan input is on a net now
set open 0
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { incr open }
}
if {$open} { flow_error "$open scan inputs are left open after stitching" }
puts "stitch: [dict size $chains] chains over [llength $flops] flops, $lockups lockup latches"
