# =============================================================================
# layout_image.tcl : layout picture from a DEF
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

# With the layers drawn the picture is mostly rails and cell internals, and
# several times larger, so only the outlines of cells and macros are kept.
save_image -width 600 -display_option {Layers/* false} $::env(IMAGE_FILE)
