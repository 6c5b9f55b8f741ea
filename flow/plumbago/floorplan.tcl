# ===========================================================================
# floorplan.tcl : plumbago die, solver partition and pins
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
set_wire_values
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} { expr {round($value / $step) * $step} }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set margin_x    [snap $::env(FLOOR_MARGIN) $site_width]
set margin_y    [snap $::env(FLOOR_MARGIN) $row_height]
set core_width  [snap [expr {$::env(FLOOR_DIE_WIDTH)  - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$::env(FLOOR_DIE_HEIGHT) - 2 * $margin_y}] $row_height]
set die_width   [expr {$core_width  + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------------------
# Solver partition
# ---------------------------------------------------------------------------

# The partition fills the north of the core, FLOOR_WEST_ROWS in from its west
# edge. The always-on rows run along the south edge and up both side edges.
set solver [$block findInst u_solver]
if {$solver eq "NULL"} { flow_error "no instance u_solver" }
set solver_width  [expr {[[$solver getMaster] getWidth]  / double($dbu)}]
set solver_height [expr {[[$solver getMaster] getHeight] / double($dbu)}]

set solver_x [expr {$margin_x + [snap [expr {$::env(FLOOR_WEST_ROWS) + $::env(FLOOR_HALO)}] $site_width]}]
set solver_y [expr {$margin_y + floor(($core_height - $solver_height) / $row_height + 1e-6) * $row_height}]
place_macro -macro_name u_solver -location [list $solver_x $solver_y] -orientation R0 -exact
$solver setPlacementStatus FIRM

set grow [expr {round($::env(FLOOR_HALO) * $dbu)}]
odb::dbBox_create $solver $grow $grow $grow $grow
cut_rows -halo_width_x $::env(FLOOR_HALO) -halo_width_y $::env(FLOOR_HALO) -row_min_width 30

check_macros

# The solver clock gate sits under the partition's clock pin, so that the
# gated clock enters the partition on a short wire.
set clock_pin [[$solver findITerm clk] getMTerm]
set pin_box   [lindex [[lindex [$clock_pin getMPins] 0] getGeometry] 0]
set clock_x   [expr {$solver_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set gate      [$block findInst u_cg_solver.u_icg]
if {$gate eq "NULL"} { flow_error "no solver clock gate u_cg_solver.u_icg" }
set gate_x [snap [expr {$clock_x - [[$gate getMaster] getWidth] / 2.0 / $dbu}] $site_width]
set gate_y [expr {$solver_y - $::env(FLOOR_HALO) - 2 * $row_height}]
set gate_y [expr {$margin_y + [snap [expr {$gate_y - $margin_y}] $row_height]}]

# The gate takes its row's orientation, so that its rails meet the row's.
set gate_orient ""
foreach row [$block getRows] {
    if {abs([lindex [$row getOrigin] 1] - round($gate_y * $dbu)) < 2} { set gate_orient [$row getOrient] }
}
if {$gate_orient eq ""} { flow_error "no row at y = $gate_y for the solver clock gate" }
place_inst -name u_cg_solver.u_icg -location [list $gate_x $gate_y] -orientation $gate_orient -status FIRM

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# clk enters at the south edge straight under the gate and the partition's
# clock pin.
place_pin -pin_name clk -layer Metal4 -location [list [snap $clock_x 0.48] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary

# The die's edge_ pins stand at the heights of the partition's, 20 um wider
# on each side, so that each runs straight across the west rows.
set edge_low  Inf
set edge_high -Inf
foreach iterm [$solver getITerms] {
    if {![string match edge_* [[$iterm getMTerm] getName]]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set edge_low  [expr {min($edge_low,  $solver_y + [$box yMin] / double($dbu))}]
            set edge_high [expr {max($edge_high, $solver_y + [$box yMax] / double($dbu))}]
        }
    }
}
if {$edge_low == Inf} { flow_error "the partition has no edge_ pins" }
set edge_low  [expr {max($margin_y, $edge_low - 20.0)}]
set edge_high [expr {$edge_high + 20.0}]
set_io_pin_constraint -pin_names [get_ports {edge_valid edge_ready edge_data[*]}] \
    -region left:$edge_low-$edge_high
set_io_pin_constraint -pin_names [get_ports {sample_valid sample_ready sample_data[*]}] \
    -region right:*
set_io_pin_constraint -pin_names [get_ports {s_axi_* rail_* axi_clk rst_n axi_rst_n test_mode scan_* fault_irq}] \
    -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2 \
    -min_distance_in_tracks

save_stage 1_floorplan
