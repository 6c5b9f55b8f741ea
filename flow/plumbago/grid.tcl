# ===========================================================================
# grid.tcl : plumbago power grid on VDD, VDD_SW and VSS
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 2_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [split $::env(FLOW_SUPPLIES) ,] always switched ground

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

add_global_connection -net $always   -pin_pattern {^VDD$} -power
add_global_connection -net $switched -inst_pattern {^u_solver$} -pin_pattern "^${switched}\$" -power
add_global_connection -net $ground   -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $always -ground $ground -secondary_power $switched

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Metal1 rails and TopMetal1 straps feed the always-on rows. TopMetal2 straps
# of all three rails cross the whole die, in the order VDD, VDD_SW, VSS.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) \
    -pitch $::env(GRID_TM1_PITCH) -offset [expr {$::env(GRID_TM1_PITCH) / 4}] \
    -nets [list $always $ground]
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(GRID_TM2_WIDTH) \
    -pitch $::env(GRID_TM2_PITCH) -offset [expr {$::env(GRID_TM2_PITCH) / 6}] \
    -nets [list $always $switched $ground] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

# The partition's TopMetal1 pins take vias from every TopMetal2 strap of
# their own rail that crosses them.
define_pdn_grid -name solver -macro -instances {^u_solver$} -grid_over_boundary
add_pdn_connect -grid solver -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $build/grid_failed_vias.rpt

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Each rail is fed at taps on its northernmost and southernmost TopMetal2
# strap, spread evenly along the die.
set layer  [[ord::get_db_tech] findLayer TopMetal2]
set die    [$block getDieArea]
set taps   $::env(GRID_TAPS)
# Tap edges are snapped to the manufacturing grid, which the drawn pin
# shapes must keep as the straps' centres do not.
set grid   [[ord::get_db_tech] getManufacturingGrid]
set half   [expr {$grid * round($::env(GRID_TAP_WIDTH) * $dbu / 2 / $grid)}]
foreach name [list $always $switched $ground] {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer && ![$wire isVia]} {
                lappend straps [list [$wire yMin] [$wire yMax]]
            }
        }
    }
    if {[llength $straps] == 0} { flow_error "$name has no TopMetal2 strap" }
    set straps [lsort -integer -index 0 $straps]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    foreach strap [list [lindex $straps 0] [lindex $straps end]] {
        lassign $strap low high
        for {set index 0} {$index < $taps} {incr index} {
            set middle [expr {$grid * round(([$die xMin] + ($index + 0.5) * [$die dx] / double($taps)) / $grid)}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [expr {$middle - $half}] $low [expr {$middle + $half}] $high
            $pin setPlacementStatus FIRM
        }
    }
    puts "taps: $name fed at [expr {2 * $taps}] points on TopMetal2"
}

check_supplies [list $always $switched $ground]
save_stage 3_grid
