# ===========================================================================
# synth.tcl : gatesyn synthesis of one level
# ===========================================================================

# Inputs come from tools.mk: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_BOXES,
# SYNTH_KEEP, SYNTH_OUT and SYNTH_THREADS.
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The LEF views are those of layout and sign-off: the flow platform's copy of
# the kit where it has one, else the kit's SRAM folder.
proc macro_view {name kind} {
    global kit platform
    foreach folder [list $platform/$kind $kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    error "no $kind view $name"
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef [macro_view $macro.lef lef] }

# The first file sets the units, so the cells come before the macros. The
# SRAMs' Liberty is the kit's, as in layout.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

# Scan flops come in by the swap after the floorplan. The clock gates are
# placed by hand in the RTL and kept as written.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers must keep their polarity, names and number, so that the
# equivalence check and the sign-off register match pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set box_options {}
foreach box $::env(SYNTH_BOXES) { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$::env(SYNTH_FILES)

foreach module $::env(SYNTH_KEEP) { set_keep_hierarchy $module }

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# At the default effort the RTL of release 1.4 was built with products in
# the exponential unit and two lanes whose proof against the RTL stayed open
# after 1,800 s (108 bits undecided, with the stages as hints). Effort high
# builds at medium too and keeps the better netlist, and at 8.333 ns its
# netlist was proved in under a minute. At 7.407 ns it was not: 76 compare
# points, bits of a wide product, stayed open after 1,800 s. -provable leaves
# out the rewrites that are hardest to prove, and its netlist at 7.407 ns is
# proved in under a minute, for 5% more cells (45,133 against 42,999).
synthesize -effort high -provable -stages $out/stages

report_results          > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage       > $out/cells.rpt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
