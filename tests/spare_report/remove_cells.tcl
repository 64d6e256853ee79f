# =============================================================================
# remove_cells.tcl : database copy without some spare cells
# =============================================================================

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# The spares and their tie nets are don't-touch, so the flags are cleared
# before each removal
set removed 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_REMOVE) [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Tie nets left without driver and loads
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] &&
      [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

if {$removed == 0} {
  puts "error: no cell matches $::env(SPARE_REMOVE)"
  exit 1
}
write_db $::env(SPARE_REMOVED_DB)
puts "removed $removed cells matching $::env(SPARE_REMOVE)"
