# ===========================================================================
# plumbago.upf : power intent of plumbago and the solver partition
# ===========================================================================

upf_version 2.1

# ===========================================================================
# Domains
# ===========================================================================

# VDD_SW is switched on the board, so no power switch is placed on chip.
# PD_SOLVER covers the solver partition and is laid out as its own region.
create_power_domain PD_TOP    -elements {.}
create_power_domain PD_SOLVER -elements {u_solver}

# ===========================================================================
# Supplies
# ===========================================================================

create_supply_port VDD    -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS    -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set SS_AON -function {power VDD}    -function {ground VSS}
create_supply_set SS_SW  -function {power VDD_SW} -function {ground VSS}

associate_supply_set SS_AON -handle PD_TOP.primary
associate_supply_set SS_SW  -handle PD_SOLVER.primary

# ===========================================================================
# Power states
# ===========================================================================

add_port_state VDD    -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS    -state {GND 0.0}

create_pst plumbago_pst -supplies {VDD VDD_SW VSS}
add_pst_state run     -pst plumbago_pst -state {ON ON  GND}
add_pst_state standby -pst plumbago_pst -state {ON OFF GND}

# ===========================================================================
# Isolation
# ===========================================================================

# The clamps are already in the RTL as the iso_and instances u_iso_* at
# plumbago, so this strategy describes them and must not add a second cell.
set_isolation iso_solver_out \
    -domain           PD_SOLVER \
    -applies_to       outputs \
    -clamp_value      0 \
    -isolation_signal u_power/isolation \
    -isolation_sense  high \
    -isolation_supply SS_AON \
    -location         parent

# Both rails are 1.2 V, so no level shifter is needed.
