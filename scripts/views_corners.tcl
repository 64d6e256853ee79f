# =============================================================================
# views_corners.tcl : libraries and LEFs of the hand-off corners
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Slow is 1.08 V and 125 C with maximum RC, fast is 1.32 V and -40 C with
# minimum RC. The SRAMs have no -40 C view, so their -55 C one is taken.
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             {*}[lmap macro $macros {string cat $sram/lib/ $macro _slow_1p08V_125C.lib}]] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             {*}[lmap macro $macros {string cat $sram/lib/ $macro _fast_1p32V_m55C.lib}]]]

set cell_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                    {*}[lmap macro $macros {string cat $sram/lef/ $macro .lef}]]

proc corner_of_env {} {
  set corner $::env(VIEWS_CORNER)
  if {![dict exists $::corner_libs $corner]} {
    error "VIEWS_CORNER is $corner, not one of [dict keys $::corner_libs]"
  }
  return $corner
}
