# ===========================================================================
# kit.tcl : process views, corner and shared stage steps
# ===========================================================================

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build     $::env(FLOW_BUILD)
set macros    {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks    [split [string trim $::env(FLOW_BLOCKS)] ,]

# Corner of the session, with the Liberty names of the cells and the SRAMs
set corner    [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corners   {
    slow    {slow_1p08V_125C  slow_1p08V_125C}
    typical {typ_1p20V_25C    typ_1p20V_25C}
    fast    {fast_1p32V_m40C  fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_corner sram_corner

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The LEF views are those that sign-off reads: the flow platform's copy of the
# kit where it has one, else the kit's own SRAM views. Its technology LEF
# names the via rules that the DEF files refer to.
proc macro_view {name kind} {
    global kit platform
    foreach folder [list $platform/$kind $kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    flow_error "no $kind view $name"
}

# A hardened block is named by the stem of its views: STEM.lef, STEM_CORNER.lib.
proc read_views {} {
    global platform macros blocks
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef [macro_view $macro.lef lef] }
    foreach stem $blocks { read_lef $stem.lef }
    read_timing_views
}

# The SRAMs' Liberty is the kit's own: the platform's copy of the 512x64
# gives A_DOUT a capacitance limit of 6.4e-14 pF, for which repair would put
# a buffer on every read data pin.
proc read_timing_views {} {
    global kit platform macros blocks corner cell_corner sram_corner
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
    foreach stem $blocks { read_liberty ${stem}_$corner.lib }
}

# Wire values fitted by the platform for this kit
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
}

# ---------------------------------------------------------------------------
# Stage results
# ---------------------------------------------------------------------------

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_timing_views
    set_wire_values
}

proc save_stage {name} {
    global build
    file mkdir $build
    write_db  $build/$name.odb
    write_def $build/$name.def
}
