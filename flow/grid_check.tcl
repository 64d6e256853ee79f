# =============================================================================
# grid_check.tcl : supply pins and grid connectivity
# =============================================================================

set block [ord::get_db_block]

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins] > 0} {
  puts [join [lrange $open_pins 0 19] \n]
  error "[llength $open_pins] supply pins are not connected"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
