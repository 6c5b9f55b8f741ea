# ===========================================================================
# spoil.tcl : placed database with one planted fault
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 4_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set fault $::env(FLOW_CHECKS_FAULT)

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc supply_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        error "[$inst getName] has no supply pin $name"
    }
    return $iterm
}

# The origin moves, so that any orientation keeps its shape. A fixed
# instance refuses to move, and is fixed again after.
proc move_by {inst dx dy} {
    set status [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

# ---------------------------------------------------------------------------
# Fault
# ---------------------------------------------------------------------------

set inst NULL
if {$::env(FLOW_CHECKS_INSTANCE) ne ""} {
    set inst [instance $::env(FLOW_CHECKS_INSTANCE)]
    set box  [$inst getBBox]
}

switch $fault {
    outside {
        # West edge 5 um beyond the core, still on the die
        move_by $inst [expr {[$core xMin] - 5 * $dbu - [$box xMin]}] 0
    }
    overlap {
        # Lower edge on the middle of the other macro
        set under [[instance $::env(FLOW_CHECKS_DETAIL)] getBBox]
        set half  [expr {[$under getDY] / 2 / $grid * $grid}]
        move_by $inst [expr {[$under xMin] - [$box xMin]}] [expr {[$under yMin] + $half - [$box yMin]}]
    }
    unfixed {
        $inst setPlacementStatus PLACED
    }
    off_grid {
        if {$grid < 2} { error "a manufacturing grid of $grid unit leaves nothing off it" }
        move_by $inst 1 0
    }
    open_pin {
        [supply_pin $inst $::env(FLOW_CHECKS_DETAIL)] disconnect
    }
    ground_pin {
        # A power pin on the ground net
        set ground [$block findNet [lindex [split $::env(FLOW_SUPPLIES) ,] 1]]
        set iterm  [supply_pin $inst $::env(FLOW_CHECKS_DETAIL)]
        $iterm disconnect
        $iterm connect $ground
    }
    spare_clocks {
        # The placed database as it stands: its spare flops' clock pins are
        # tied from the start.
    }
    clock_tied {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "[$inst getName] has no clock pin on a net" }
        set name [$inst getName]_clock_tie
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
        set net [odb::dbNet_create $block $name]
        [$tie findITerm L_LO] connect $net
        $tie setLocation {*}[$inst getOrigin]
        $tie setPlacementStatus PLACED
        $clock disconnect
        $clock connect $net
    }
    spare_used {
        # A spare flop that drives a gate input, as an ECO leaves it, with its
        # clock still tied low
        set gate [instance $::env(FLOW_CHECKS_DETAIL)]
        set load [$gate findITerm A]
        set name [$inst getName]_q
        set net [odb::dbNet_create $block $name]
        $gate setDoNotTouch 0
        [$load getNet] setDoNotTouch 0
        $load disconnect
        $load connect $net
        [$inst findITerm Q] connect $net
    }
    default {
        error "no fault $fault"
    }
}

if {$inst ne "NULL"} {
    set box [$inst getBBox]
    puts "spoiled: $fault [$inst getName] [$inst getPlacementStatus] at [$inst getOrigin], box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
write_db $::env(FLOW_CHECKS_OUT)/$::env(FLOW_CHECKS_COPY).odb
