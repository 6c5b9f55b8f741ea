# ===========================================================================
# floorplan.tcl : solver outline, macros, keep-outs and pins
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

# ---------------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------------

set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} { expr {round($value / $step) * $step} }

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# The edge of the master that holds its signal pins, read from the LEF shapes
proc pin_side {master} {
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
    }
    set gaps [dict create \
        bottom [tcl::mathfunc::max {*}$ys] \
        top    [expr {[$master getHeight] - [tcl::mathfunc::min {*}$ys]}] \
        left   [tcl::mathfunc::max {*}$xs] \
        right  [expr {[$master getWidth] - [tcl::mathfunc::min {*}$xs]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# Orientation that turns the pin edge of the master toward a side
proc facing {inst side} {
    set turns {bottom {bottom R0 top MX} top {bottom MX top R0}}
    set edge [pin_side [$inst getMaster]]
    if {![dict exists $turns $edge $side]} {
        flow_error "[$inst getName] has its pins on the $edge edge and cannot face $side"
    }
    dict get $turns $edge $side
}

proc macro_named {pattern master} {
    foreach inst [block_instances] {
        if {[regexp "^${pattern}\$" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    flow_error "no $master matches $pattern"
}

# ---------------------------------------------------------------------------
# Macros by role
# ---------------------------------------------------------------------------

set sram64 RM_IHPSG13_1P_512x64_c2_bm_bist
set sram32 RM_IHPSG13_1P_512x32_c2_bm_bist

set eigen_a  [macro_named {u_eigen_a[./]u_macro} $sram64]
set eigen_b  [macro_named {u_eigen_b[./]u_macro} $sram64]
set sincos   [macro_named {u_sincos_table[./]u_macro} $sram64]
set exptable [macro_named {u_exp_table[./]u_macro} $sram32]
foreach row {0 1 2 3 4 5} {
    set coef_a($row) [macro_named "u_coef_a${row}\[./\]u_macro" $sram32]
    set coef_b($row) [macro_named "u_coef_b${row}\[./\]u_macro" $sram32]
}

lassign [macro_size $eigen_a]    column_width macro_height
lassign [macro_size $coef_a(0)]  bank_width   bank_height

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set margin   $::env(FLOOR_MARGIN)
set edge     $::env(FLOOR_EDGE)
set halo     $::env(FLOOR_HALO)
set bank_gap $::env(FLOOR_BANK_GAP)

# West column, from the south: sequencer, eigen A, channel, eigen B, backs,
# sine-cosine table, channel, exponential table.
set west_height [expr {$::env(FLOOR_SEQUENCER) + 4 * $macro_height + \
    $::env(FLOOR_EIGEN) + $::env(FLOOR_BACKS) + $::env(FLOOR_TABLES)}]

# East region, from the south: A banks of rows 0-2, their wrappers, B banks,
# lanes and state hub, A banks of rows 3-5, their wrappers, B banks.
set east_height [expr {4 * $bank_height + 2 * $::env(FLOOR_BAND) + $::env(FLOOR_MIDDLE)}]

set inner_height [expr {max($west_height, $east_height)}]
set core_width   [snap [expr {2 * $edge + $column_width + $::env(FLOOR_COLUMN) + \
    3 * $bank_width + 2 * $bank_gap}] $site_width]
set core_height  [snap [expr {2 * $edge + $inner_height}] $row_height]
set margin_x     [snap $margin $site_width]
set margin_y     [snap $margin $row_height]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cell grid, as the platform's own pitches miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------

set x0 [expr {$margin_x + $edge}]
set y0 [expr {$margin_y + $edge}]

proc put {inst x y side} {
    global site_width row_height margin_y
    set x [snap $x $site_width]
    set y [expr {$margin_y + [snap [expr {$y - $margin_y}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $inst $side] -exact
    $inst setPlacementStatus FIRM
}

# The west column takes what the east region needs beyond it, in its two
# channels, so that both reach the north rows.
set spare [expr {($inner_height - $west_height) / 2.0}]
set eigen_channel  [expr {$::env(FLOOR_EIGEN) + $spare}]
set tables_channel [expr {$::env(FLOOR_TABLES) + $spare}]

set y [expr {$y0 + $::env(FLOOR_SEQUENCER)}]
put $eigen_a $x0 $y top
set y [expr {$y + $macro_height + $eigen_channel}]
put $eigen_b $x0 $y bottom
set y [expr {$y + $macro_height + $::env(FLOOR_BACKS)}]
put $sincos $x0 $y top
set y [expr {$y + $macro_height + $tables_channel}]
put $exptable $x0 $y bottom

# A and B banks of a row face each other across their band's channel. Lane
# l stands between the bands in the column of rows l and l + 3.
set east_x [expr {$x0 + $column_width + $::env(FLOOR_COLUMN)}]
foreach band {0 1} {
    set y [expr {$y0 + $band * (2 * $bank_height + $::env(FLOOR_BAND) + $::env(FLOOR_MIDDLE))}]
    foreach place {0 1 2} {
        set row [expr {3 * $band + $place}]
        set x [expr {$east_x + $place * ($bank_width + $bank_gap)}]
        put $coef_a($row) $x $y top
        put $coef_b($row) $x [expr {$y + $bank_height + $::env(FLOOR_BAND)}] bottom
    }
}

check_macros

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# A halo is kept on each macro as margins on its four sides.
set grow [expr {round($halo * $dbu)}]
foreach inst [block_instances] {
    odb::dbBox_create $inst $grow $grow $grow $grow
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(FLOOR_NARROW)

# Gaps between macros narrower than FLOOR_NARROW get a hard blockage, wider
# gaps a soft one, which keeps the placer out but lets buffers in. The gaps
# between banks of one row are kept free this way too, since every wire from
# the lanes and the hub to the band channels runs up or down through them.
set narrow [expr {round($::env(FLOOR_NARROW) * $dbu)}]
set insts [block_instances]
foreach one $insts {
    foreach other $insts {
        if {[string compare [$one getName] [$other getName]] >= 0} continue
        set a [$one getBBox]
        set b [$other getBBox]
        set xlo [expr {max([$a xMin], [$b xMin])}]
        set xhi [expr {min([$a xMax], [$b xMax])}]
        set ylo [expr {max([$a yMin], [$b yMin])}]
        set yhi [expr {min([$a yMax], [$b yMax])}]
        if {$xhi > $xlo && $ylo >= $yhi && $ylo - $yhi < $narrow} {
            set gap [odb::dbBlockage_create $block $xlo $yhi $xhi $ylo]
        } elseif {$yhi > $ylo && $xlo >= $xhi && $xlo - $xhi < 2 * $narrow} {
            set gap [odb::dbBlockage_create $block $xhi $ylo $xlo $yhi]
            if {$xlo - $xhi >= $narrow} { $gap setSoft }
        } elseif {$yhi > $ylo && $xlo >= $xhi && $xlo - $xhi < round(($bank_gap + $halo) * $dbu)} {
            set gap [odb::dbBlockage_create $block $xhi $ylo $xlo $yhi]
            $gap setSoft
        }
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The clock pin sits at the middle of the south edge, under plumbago's
# solver clock gate and clk port.
place_pin -pin_name clk -layer Metal4 -location [list [snap [expr {$die_width / 2}] 0.48] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary

set sequencer_top [expr {$y0 + $::env(FLOOR_SEQUENCER)}]
set hub_bottom [expr {$y0 + 2 * $bank_height + $::env(FLOOR_BAND)}]
set hub_top    [expr {$hub_bottom + $::env(FLOOR_MIDDLE)}]

set_io_pin_constraint -pin_names [get_ports {edge_valid edge_ready edge_data[*]}] \
    -region left:[expr {$margin_y}]-$sequencer_top
set_io_pin_constraint -pin_names [get_ports {sample_valid sample_ready sample_data[*]}] \
    -region right:[expr {$hub_bottom - $bank_height}]-[expr {$hub_top + $bank_height}]
set_io_pin_constraint -pin_names [get_ports {host_* rst_n test_mode scan_en scan_in[*] scan_out[*]}] \
    -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2 \
    -min_distance_in_tracks

save_stage 1_floorplan
