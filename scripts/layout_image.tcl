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

# With every layer drawn the picture is mostly rails, fill and cell internals,
# so only Metal4 and Metal5 are kept, without the supply nets, fill cells and
# metal fill.
save_image -width 600 \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal4 true} \
  -display_option {Layers/Metal5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Shape\ Types/Fills false} \
  $::env(IMAGE_FILE)
