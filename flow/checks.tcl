# ===========================================================================
# checks.tcl : stage checks that stop the flow
# ===========================================================================

proc flow_error {text} {
    puts "FLOW-ERROR: $text"
    error $text
}

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

proc spare_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A net driven by a tie cell
proc spare_tied {net} {
    set driver [spare_driver $net]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

proc spare_loads {net} {
    if {$net eq "NULL"} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# An unused spare flop, told by its structure alone: D, SCD and the clock
# pin on tie nets and no load on Q. The name plays no part, so a spare that
# an ECO has used is a functional flop to every check.
proc unused_spare_flop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} { return 0 }
    foreach pin {D SCD CLK} {
        if {![spare_tied [[$inst findITerm $pin] getNet]]} { return 0 }
    }
    expr {[spare_loads [[$inst findITerm Q] getNet]] == 0}
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The timer only warns on a name that matches nothing, so its words are
# caught and turned into an error.
proc read_constraints {sdc} {
    with_output_to_variable said { read_sdc $sdc }
    puts -nonewline $said
    set missed [regexp -all -line {not found|matches nothing|no (port|pin|cell|net|clock) } $said]
    if {$missed} { flow_error "$missed constraints of $sdc match nothing" }
}

# Scan inputs stay open until the chains are stitched, and are left out. An
# input of a synchronizer first stage is timed by its delay bound alone, with
# hold cut, which the timer lists too: a finite setup slack passes it.
proc check_constrained {} {
    with_output_to_variable said { check_setup -verbose -unconstrained_endpoints -no_clock }
    set block [ord::get_db_block]
    set open 0
    set spare 0
    set found 0
    foreach line [split $said "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {[regexp {^(.+)/([^/]+)$} $name -> owner terminal]} {
            set inst [$block findInst $owner]
            if {$inst ne "NULL" && $terminal eq "SCD" && [[$inst findITerm SCD] getNet] eq "NULL"} {
                incr open
                continue
            }
            # An unused spare flop has its clock tied low once the tree
            # stands, so its pins are left out. The test is its structure,
            # and a spare that an ECO has used is checked like any flop.
            if {$inst ne "NULL" && [unused_spare_flop $inst]} {
                incr spare
                continue
            }
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [get_property $pin slack_max] ne "INF"} {
            puts "bounded: $name"
            continue
        }
        puts "unconstrained: $name"
        incr found
    }
    if {$open} { puts "check_constrained: $open scan inputs are not stitched yet" }
    if {$spare} { puts "check_constrained: $spare pins of unused spare flops left out" }
    if {$found} { flow_error "$found unconstrained endpoints or unclocked registers" }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every macro fixed, inside the core, on the manufacturing grid and apart
# from every other macro with its halo.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [block_instances] {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_error "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_error "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { flow_error "$name is off the manufacturing grid" }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach one $boxes {
        foreach other $boxes {
            lassign $one   name  ax0 ay0 ax1 ay1
            lassign $other other bx0 by0 bx1 by1
            if {[string compare $name $other] >= 0} continue
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                flow_error "$name overlaps $other"
            }
        }
    }
    puts "check_macros: [llength $boxes] macros fixed, inside the core and apart"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Every supply pin of every instance on a supply net, and each supply net
# joined in one piece.
proc check_supplies {nets {stage ""}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { flow_error "$open supply pins are not on a supply net" }
    foreach net $nets {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "check_supplies: every supply pin is connected"
}
