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

# The pins stand where release 1.3 had them, so that a chip laid out against
# that release needs no new routes to the block: FLOOR_PINS is a table of
# each signal pin's layer, centre and size, written by scripts/pin_table.py
# from release 1.3's final DEF. In that layout clk entered at the south edge
# straight under the gate and the partition's clock pin, the edge_ pins stood
# at the heights of the partition's, and the other pins were spread along
# their edges by the pin placer. A port without a row, or a row without a
# port, stops the floorplan.
set table [open $::env(FLOOR_PINS)]
set rows {}
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "name\t*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 6} { flow_error "$::env(FLOOR_PINS): a row of [llength $fields] fields: $line" }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
}
close $table
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $rows $name]} { flow_error "$::env(FLOOR_PINS) has no row for the port $name" }
    lassign [dict get $rows $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict unset rows $name
    incr placed
}
if {[dict size $rows]} { flow_error "$::env(FLOOR_PINS) names pins that are no ports: [dict keys $rows]" }
puts "floorplan: $placed pins placed from $::env(FLOOR_PINS)"

# The solver clock gate stands under the partition's clock pin, and clk's
# pin should stand under both.
set clk_bpin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_box  [lindex [$clk_bpin getBoxes] 0]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
if {abs($clk_x - $clock_x) > 5.0} {
    flow_error [format "clk's pin at x = %.2f um stands %.2f um off the partition's clock pin" $clk_x [expr {$clk_x - $clock_x}]]
}

save_stage 1_floorplan
