# ===========================================================================
# spares.tcl : spare-cell clusters for metal-only changes
# ===========================================================================

# Cluster gates, each input with the level of its tie
set spare_gates {
    inv_0   sg13g2_inv_1    {A 0}
    inv_1   sg13g2_inv_1    {A 0}
    nand2_0 sg13g2_nand2_1  {A 1 B 1}
    nand2_1 sg13g2_nand2_1  {A 1 B 1}
    nor2_0  sg13g2_nor2_1   {A 0 B 0}
    nor2_1  sg13g2_nor2_1   {A 0 B 0}
    aoi21   sg13g2_a21oi_1  {A1 1 A2 1 B1 1}
    oai21   sg13g2_o21ai_1  {A1 0 A2 0 B1 0}
    mux2    sg13g2_mux2_1   {A0 0 A1 0 S 0}
    xor2    sg13g2_xor2_1   {A 0 B 0}
    buf     sg13g2_buf_1    {A 1}
}
set spare_ties {0 sg13g2_tielo 1 sg13g2_tiehi}
set spare_tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# ---------------------------------------------------------------------------
# Queries of the placed level
# ---------------------------------------------------------------------------

proc spare_center {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && [$master findMTerm CLK] ne "NULL"
          && [$master findMTerm RESET_B] ne "NULL" && ![string match *gcp* [$master getName]]}
}

# The free clock behind a register's clock pin: clock gates are passed back
# to their own clock input, buffers and inverters to theirs.
proc spare_root_clock {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver [spare_driver $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
    return $net
}

# Reset and scan enable of the registers beside a point: the nets on the
# reset and scan enable pins of the nearest registers that still have room
# for one load under the fanout limit, so that repair need not touch them
# and an ECO finds them as the base left them. Where none has room, repair
# buffers the nearest.
proc spare_pin_net {registers x y pin} {
    set near [lsort -real -index 1 [lmap entry $registers {
        lassign $entry inst rx ry
        list $inst [expr {hypot($rx - $x, $ry - $y)}]
    }]]
    set refused {}
    foreach entry $near {
        set net [[[lindex $entry 0] findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $refused $net]} continue
        if {[$net getITermCount] > $::env(SPARE_FANOUT) || [spare_loads $net] >= $::env(SPARE_FANOUT) ||
            [spare_tied $net]} {
            dict set refused $net 1
            continue
        }
        return $net
    }
    # Every such net is full: the nearest one, for repair to buffer
    foreach entry $near {
        set net [[[lindex $entry 0] findITerm $pin] getNet]
        if {$net ne "NULL" && ![spare_tied $net]} { return $net }
    }
    flow_error "no $pin net near ($x, $y)"
}

# A place for the flop beside the nearest sink of its clock within reach of
# the cluster, so that the tree puts it on a leaf with functional sinks;
# the cluster's own place where the clock has no sink near
proc spare_flop_place {clock x y} {
    set best [list $x $y]
    set least $::env(SPARE_BESIDE)
    foreach iterm [$clock getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string first spare_ [$inst getName]] == 0} continue
        lassign [spare_center $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $least} {
            set least $distance
            set best [list $sx $sy]
        }
    }
    return $best
}

# The most frequent value of a list
proc spare_mode {values} {
    set counts {}
    foreach value $values { dict incr counts $value }
    set best ""
    set most 0
    dict for {value count} $counts {
        if {$count > $most} {
            set most $count
            set best $value
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------

# The nearest point of a row to a point
proc spare_row_point {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set least Inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set px [expr {min(max($x, $x0 + 30.0), $x1 - 30.0)}]
        set py [expr {($y0 + $y1) / 2.0}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $least} {
            set least $distance
            set best [list $px $py]
        }
    }
    return $best
}

# Grid anchors over the rows that hold logic. The grid is staggered (every
# other row shifted by half a pitch), with pitches of sqrt(3) and 1.5 times
# the reach less the legalization margin, so that every point of the core
# lies within that distance of a grid point. A grid point whose share of the
# core (the points nearer to it than to any other) holds logic gets a
# cluster at the cell of that share nearest the point. Cells and ports that
# are still too far from every anchor, where a share's logic lies off its
# point or a port's buffer will stand in the edge rows, each get one more
# anchor at the nearest row point, taken greedily, until all are covered.
proc spare_grid_anchors {cells reach core} {
    lassign $core x0 y0 x1 y1
    set dx [expr {sqrt(3.0) * $reach}]
    set dy [expr {1.5 * $reach}]
    set shares {}
    foreach entry $cells {
        lassign $entry inst x y
        if {$inst eq ""} continue
        # Nearest grid point: of the two rows around the cell, each row's
        # nearest point
        set row [expr {int(floor(($y - $y0) / $dy))}]
        set best {}
        set least Inf
        foreach j [list $row [expr {$row + 1}]] {
            set shift [expr {($j % 2) * $dx / 2.0}]
            set i [expr {round(($x - $x0 - $shift) / $dx)}]
            set gx [expr {$x0 + $shift + $i * $dx}]
            set gy [expr {$y0 + $j * $dy}]
            set distance [expr {hypot($x - $gx, $y - $gy)}]
            if {$distance < $least} {
                set least $distance
                set best [list $i $j $gx $gy]
            }
        }
        lassign $best i j gx gy
        set key [list $i $j]
        if {![dict exists $shares $key] || $least < [lindex [dict get $shares $key] 2]} {
            dict set shares $key [list $x $y $least]
        }
    }
    set anchors {}
    foreach key [lsort [dict keys $shares]] {
        lappend anchors [lrange [dict get $shares $key] 0 1]
    }
    set open {}
    foreach entry $cells {
        lassign $entry - x y
        set covered 0
        foreach anchor $anchors {
            lassign $anchor ax ay
            if {hypot($x - $ax, $y - $ay) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend open [list $x $y] }
    }
    set open [lsort -real -index 0 [lsort -real -index 1 $open]]
    set added 0
    while {[llength $open]} {
        # The row point nearest the first open point, which may be a port
        # whose buffer will stand in the edge rows beside it
        lassign [lindex $open 0] ox oy
        lassign [spare_row_point $ox $oy] ax ay
        # A port far from every row has its nearest row point in common with
        # its neighbours, whose buffers will crowd round that point too.
        set known 0
        foreach anchor $anchors {
            lassign $anchor kx ky
            if {hypot($kx - $ax, $ky - $ay) < 10.0} { set known 1 }
        }
        if {!$known} {
            lappend anchors [list $ax $ay]
            incr added
        }
        set left {}
        foreach point [lrange $open 1 end] {
            lassign $point x y
            if {hypot($x - $ax, $y - $ay) > $reach} { lappend left $point }
        }
        set open $left
    }
    puts "spares: staggered grid of [format %.1f $dx] by [format %.1f $dy] um, [expr {[llength $anchors] - $added}] grid points with logic, $added more anchors for cover"
    return $anchors
}

# Anchors beside a unit: the unit's register with the most of its registers
# within the distance, then the next such register at least half that
# distance from the unit's earlier anchors.
proc spare_unit_anchors {registers prefix count beside} {
    set members {}
    foreach entry $registers {
        if {[string first $prefix [[lindex $entry 0] getName]] == 0} { lappend members $entry }
    }
    if {![llength $members]} { flow_error "no register name starts with the spare unit $prefix" }
    set scored {}
    foreach entry $members {
        lassign $entry - x y
        set near 0
        foreach other $members {
            lassign $other - ox oy
            if {hypot($ox - $x, $oy - $y) <= $beside} { incr near }
        }
        lappend scored [list $x $y $near]
    }
    set scored [lsort -integer -decreasing -index 2 [lsort -real -index 0 [lsort -real -index 1 $scored]]]
    set anchors {}
    foreach candidate $scored {
        lassign $candidate x y near
        set apart 1
        foreach anchor $anchors {
            lassign $anchor ax ay
            if {hypot($x - $ax, $y - $ay) < $beside / 2.0} { set apart 0 }
        }
        if {!$apart} continue
        lappend anchors [list $x $y $near]
        if {[llength $anchors] == $count} break
    }
    if {[llength $anchors] < $count} { flow_error "only [llength $anchors] places beside $prefix for $count clusters" }
    puts "spares: $prefix: [llength $members] registers, anchors with [join [lmap a $anchors { lindex $a 2 }] {, }] of them within $beside um"
    return [lmap anchor $anchors { lrange $anchor 0 1 }]
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

# A tie net of the cluster with room for one load more at the level, made
# with its tie cell when none has room
proc spare_tie {prefix level x y {group gates}} {
    global spare_ties spare_tie_pins spare_tie_room
    set block [ord::get_db_block]
    set key [list $prefix $level $group]
    if {[dict exists $spare_tie_room $key]} {
        lassign [dict get $spare_tie_room $key] net room
        if {$room > 0} {
            dict set spare_tie_room $key [list $net [expr {$room - 1}]]
            return $net
        }
    }
    # Cells and nets get names of their own, since a netlist reader refuses
    # a cell named like a net.
    set kind [expr {$level ? "high" : "low"}]
    set index 0
    while {[$block findInst ${prefix}_tie${kind}_$index] ne "NULL"} { incr index }
    set master [dict get $spare_ties $level]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_tie${kind}_$index]
    set net [odb::dbNet_create $block ${prefix}_${kind}_$index]
    [$tie findITerm [dict get $spare_tie_pins $master]] connect $net
    spare_place $tie $x $y
    $tie setDoNotTouch 1
    dict set spare_tie_room $key [list $net [expr {$::env(SPARE_FANOUT) - 1}]]
    return $net
}

proc spare_place {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# One cluster at a point, its cells in a row from the point
proc spare_cluster {prefix x y flop_master clock reset enable} {
    global spare_gates spare_tie_room
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set spare_tie_room {}
    set cx $x
    foreach {role master inputs} $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
        spare_place $inst $cx $y
        set cx [expr {$cx + [[$inst getMaster] getWidth] / double($dbu)}]
        foreach {pin level} $inputs {
            [$inst findITerm $pin] connect [spare_tie $prefix $level $cx [expr {$y + 3.78}]]
        }
        $inst setDoNotTouch 1
    }
    # The flop is left free of dont_touch, since the tree builder stops at a
    # dont_touch flop.
    set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_flop]
    lassign [spare_flop_place $clock $x $y] fx fy
    spare_place $flop $fx [expr {$fy - 3.78}]
    # The flop's own tie-low net
    foreach pin {D SCD} {
        [$flop findITerm $pin] connect [spare_tie $prefix 0 $fx [expr {$fy - 3.78}] flop]
    }
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm SCE] connect $enable
    # The clock pin is tied as well: the tree is built without the spares,
    # and leave_spare_leaves finds each flop a leaf with room afterwards.
    [$flop findITerm CLK] connect [spare_tie $prefix 0 $fx [expr {$fy - 3.78}] flop]
    # Tie nets are dont_touch once every input is on them
    dict for {key value} $spare_tie_room { [lindex $value 0] setDoNotTouch 1 }
    return $flop
}

# Every cluster of the level, with a table of them in the reports
proc place_spares {} {
    global build
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
    set reach [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]

    # Standard cells and registers as placed, and the design's flop type
    set cells {}
    set registers {}
    set flop_types {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [spare_center $inst] x y
        lappend cells [list $inst $x $y]
        if {[spare_is_register $inst]} {
            lappend registers [list $inst $x $y]
            if {[$master findMTerm SCD] ne "NULL"} { lappend flop_types [$master getName] }
        }
    }
    # Rows count as cells to cover, every 20 um, since repair and the tree
    # later put buffers in rows that hold no logic yet (the edge rows along
    # a long port wire), and so do ports, whose buffers come beside them.
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 20.0}]} {
            lappend cells [list "" $x $y]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        lappend cells [list "" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set flop_master [spare_mode $flop_types]
    if {$flop_master eq ""} { flow_error "spares: no scan flop in the level" }

    set anchors {}
    if {$::env(SPARE_REACH) > 0} {
        foreach anchor [spare_grid_anchors $cells $reach $core] { lappend anchors [list grid {*}$anchor] }
    }
    foreach unit [split [string trim $::env(SPARE_UNITS)] ,] {
        lassign [split $unit :] prefix count
        foreach anchor [spare_unit_anchors $registers $prefix $count $::env(SPARE_BESIDE)] {
            lappend anchors [list $prefix {*}$anchor]
        }
    }

    file mkdir $build/reports
    set table [open $build/reports/spares.txt w]
    puts $table [format "%-10s %-22s %9s %9s  %-12s %-24s %s" cluster beside x_um y_um clock reset scan_enable]
    set index 0
    foreach anchor $anchors {
        lassign $anchor beside x y
        # A unit's clusters take their nets from the unit's registers, and
        # the clock that most of them have, traced back to its free root.
        set members $registers
        if {$beside ne "grid"} {
            set members [lmap entry $registers {
                expr {[string first $beside [[lindex $entry 0] getName]] == 0 ? $entry : [continue]}
            }]
        }
        set reset  [spare_pin_net $members $x $y RESET_B]
        set enable [spare_pin_net $registers $x $y SCE]
        set near [lsort -real -index 3 [lmap entry $members {
            lassign $entry inst rx ry
            list $inst $rx $ry [expr {hypot($rx - $x, $ry - $y)}]
        }]]
        set roots [lmap entry [lrange $near 0 15] { [spare_root_clock [[[lindex $entry 0] findITerm CLK] getNet]] getName }]
        set clock [$block findNet [spare_mode $roots]]
        set prefix spare_$index
        spare_cluster $prefix $x $y $flop_master $clock $reset $enable
        puts $table [format "%-10s %-22s %9.1f %9.1f  %-12s %-24s %s" $prefix $beside $x $y [$clock getName] \
            [$reset getName] [$enable getName]]
        incr index
    }
    close $table
    global_connect
    puts "spares: $index clusters of [expr {[llength $::spare_gates] / 3 + 1}] cells and their ties, flops of type $flop_master"
}

# ---------------------------------------------------------------------------
# After the clock tree
# ---------------------------------------------------------------------------

# The port net behind a clock net through buffers and inverters alone, or
# NULL where a clock gate or any other cell comes first
proc spare_free_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver [spare_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The nets of the free clocks: every net that a buffer or inverter drives,
# traced back to a port through buffers and inverters alone, with its
# driver's place, its number of loads, and whether it is a leaf. The free
# clock's sinks are the clock pins of ungated registers and of clock gates,
# so a leaf is a net into them, or a spare flop's own leaf.
proc spare_free_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} continue
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$output eq "NULL"} continue
        set root [spare_free_root $output]
        if {$root eq "NULL"} continue
        set leaf [string match clknet_spare_* [$output getName]]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
                ([spare_is_register [$iterm getInst]] ||
                 [string match *gcp* [[[$iterm getInst] getMaster] getName]])} { set leaf 1 }
        }
        dict set nets [$output getName] [list $output [$root getName] {*}[spare_center $inst] [spare_loads $output] $leaf]
    }
    return $nets
}

# The nearest net of a clock to a point within a distance that passes a
# test of its loads and leaf flag, as {name distance}, or {}
proc spare_nearest {nets clock x y reach test} {
    set best {}
    dict for {name entry} $nets {
        lassign $entry net root nx ny loads leaf
        if {$root ne $clock || ![expr $test]} continue
        set distance [expr {hypot($nx - $x, $ny - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} { set best [list $name $distance] }
    }
    return $best
}

proc spare_claim {nets name} {
    set entry [dict get $nets $name]
    dict set nets $name [lreplace $entry 4 4 [expr {[lindex $entry 4] + 1}]]
    return $nets
}

# A spare flop and its own tie cell to a new place
proc spare_move_flop {flop x y} {
    set tie [[spare_driver [[$flop findITerm D] getNet]] getInst]
    spare_place $flop $x $y
    spare_place $tie [expr {$x + 6.0}] $y
}

# The tree is built without the spare flops, whose clock pins are tied from
# the start: as sinks they cost the tree branches of strong buffers into
# regions that hold only gated registers, which clock around 0.9 mW (run
# record of the spare cells, section 3). Each unused spare flop now claims a
# slot on a leaf of its neighbours' free clock, so that a metal-only change
# can clock it:
#   1. a leaf with room under the fanout limit within SPARE_LEAF, as it is;
#   2. else a leaf with room within SPARE_BESIDE, beside whose driver the
#      flop and its tie cell move, legalized with the rest;
#   3. else a small leaf buffer (SPARE_LEAF_CELL) on the nearest net of that
#      clock with room for it and one more, leaf or not but no spare's own
#      leaf, with the flop moved toward it by SPARE_BESIDE at most and the
#      buffer beside the flop. The buffer's net has no load and keeps every
#      slot; later flops may claim it.
# The flop's clock pin stays tied, so it never toggles; a change that uses it
# moves the pin to the claimed leaf.
proc leave_spare_leaves {} {
    set block [ord::get_db_block]
    set registers {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![spare_is_register $inst]} continue
        if {[unused_spare_flop $inst]} {
            lappend flops $inst
        } else {
            lappend registers [list $inst {*}[spare_center $inst]]
        }
    }
    set nets [spare_free_nets]
    set counts {found 0 moved 0 added 0}
    foreach flop $flops {
        lassign [spare_center $flop] x y
        set near [lsort -real -index 1 [lmap entry $registers {
            lassign $entry inst rx ry
            list $inst [expr {hypot($rx - $x, $ry - $y)}]
        }]]
        set roots [lmap entry [lrange $near 0 15] { [spare_root_clock [[[lindex $entry 0] findITerm CLK] getNet]] getName }]
        set clock [spare_mode $roots]

        set best [spare_nearest $nets $clock $x $y $::env(SPARE_LEAF) {$leaf && $loads < $::env(SPARE_FANOUT)}]
        if {$best ne ""} {
            set nets [spare_claim $nets [lindex $best 0]]
            dict incr counts found
            continue
        }
        set best [spare_nearest $nets $clock $x $y $::env(SPARE_BESIDE) {$leaf && $loads < $::env(SPARE_FANOUT)}]
        if {$best ne ""} {
            lassign [dict get $nets [lindex $best 0]] net root lx ly
            spare_move_flop $flop $lx [expr {$ly - 3.78}]
            set nets [spare_claim $nets [lindex $best 0]]
            dict incr counts moved
            continue
        }
        set tap [spare_nearest $nets $clock $x $y Inf \
            {$loads < $::env(SPARE_FANOUT) - 1 && ![string match clknet_spare_* [$net getName]]}]
        if {$tap eq ""} { flow_error "spares: no net of $clock with room for [$flop getName]" }
        lassign [dict get $nets [lindex $tap 0]] net root tx ty
        set share [expr {min(1.0, $::env(SPARE_BESIDE) / max([lindex $tap 1], 1.0))}]
        set fx [expr {$x + $share * ($tx - $x)}]
        set fy [expr {$y + $share * ($ty - $y)}]
        spare_move_flop $flop $fx $fy
        set name [$flop getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_LEAF_CELL)] clkbuf_$name]
        set leaf [odb::dbNet_create $block clknet_$name]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        spare_place $buffer $fx [expr {$fy + 3.78}]
        $buffer setDoNotTouch 1
        set nets [spare_claim $nets [lindex $tap 0]]
        dict set nets clknet_$name [list $leaf $root $fx [expr {$fy + 3.78}] 1 1]
        dict incr counts added
    }
    global_connect
    puts "spares: [llength $flops] spare flops on leaves of their free clock: [dict get $counts found] beside a leaf with room within $::env(SPARE_LEAF) um, [dict get $counts moved] moved beside one, [dict get $counts added] given a leaf buffer"
}
