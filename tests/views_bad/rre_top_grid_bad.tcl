# =============================================================================
# rre_top_grid_bad.tcl : trial top grid that breaks the supply checks
# =============================================================================

add_global_connection -net VDD -inst_pattern u_rre -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_rre -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Straps 6 um wide and 4 um apart, which TM2.bR forbids
define_pdn_grid -name top
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -spacing 4.0 -pitch 100.0 -offset 30.0 \
  -extend_to_boundary

define_pdn_grid -name block -macro -instances u_rre -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

# Westmost VSS strap of the block left without its TopVia2 arrays
set block [ord::get_db_block]
set inst  [$block findInst u_rre]
set west  ""
foreach mpin [[[$inst getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    set rect [$box getBox]
    [$inst getTransform] apply $rect
    if {$west eq "" || [$rect xMin] < [lindex $west 0]} {
      set west [list [$rect xMin] [$rect xMax]]
    }
  }
}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox xMin] >= [lindex $west 0] && [$sbox xMax] <= [lindex $west 1]} {
      odb::dbSBox_destroy $sbox
    }
  }
}
