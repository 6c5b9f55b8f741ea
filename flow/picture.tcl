# ===========================================================================
# picture.tcl : layout picture of a stage from its DEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply straps above Metal4 would hide the cells.
save_image -width 1600 \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
