# ===========================================================================
# grid.tcl : solver power grid on VDD_SW and VSS
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 2_scan

lassign [split $::env(FLOW_SUPPLIES) ,] supply ground

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

add_global_connection -net $supply -pin_pattern {^VDD$} -power
add_global_connection -net $supply -pin_pattern {^VDD!$}
add_global_connection -net $supply -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
add_global_connection -net $ground -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $supply -ground $ground

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The TopMetal1 straps are the supply pins of the partition, where
# plumbago's TopMetal2 straps land. Metal5 stays free for signals over the
# rows, since a strap there blocks the stacked vias of every rail under it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) \
    -pitch $::env(GRID_TM1_PITCH) -offset [expr {$::env(GRID_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 over the whole macro, so dense
# Metal5 straps cross each of them and climb to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(GRID_M5_WIDTH) \
    -pitch $::env(GRID_MACRO_M5_PITCH) -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/grid_failed_vias.rpt

check_supplies [list $supply $ground]
save_stage 3_grid
