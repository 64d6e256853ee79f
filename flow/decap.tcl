# =============================================================================
# decap.tcl : decoupling cells in the free rows before detailed routing
# =============================================================================

# Placed ahead of the router, the decap cells' Metal1 plates are seen as
# obstructions and routed around, so the kit's M1.b spacing holds. The
# placer fills every gap in one call, so fill cells close the gaps narrower
# than a decap cell here as well.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement
global_connect

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set decap_count 0
set decap_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(DECAP_CELLS)} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "decap cells %d, area %.0f um2" $decap_count $decap_area]
