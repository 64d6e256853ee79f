# =============================================================================
# views_abstract.tcl : LEF abstract and netlists of the final layout
# =============================================================================

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out   $::env(VIEWS_DIR)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The writer takes each pin's type from its port, which is SIGNAL on the
# clock ports too, so those ports get the clock type of their nets.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
  }
}

# Every layer in use is closed over the whole die, so the top routes over the
# block on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $out/rre.lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Cells without a signal pin (fill) are left out. Antenna diodes stay, since
# the GDS holds them and the top's LVS must find them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "netlist: left out [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $out/rre.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/rre_pg.v
