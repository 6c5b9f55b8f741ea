# ===========================================================================
# spare_picture.tcl : routed layout with the spare clusters marked
# ===========================================================================
#
# Reads a level's final DEF and draws it with the signal routing hidden, so
# that the cells show, and every spare cell and its tie cells highlighted.
# Inputs: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (further LEF views).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The spares are found by their names, as the spare check finds them.
set spares [select -type Inst -name spare_* -highlight 0]
puts "spare_picture: $spares spare and tie cells highlighted"
if {$spares == 0} { error "spare_picture: no spare cells in $::env(PICTURE_DEF)" }

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 {*}$options $::env(PICTURE_PNG)
