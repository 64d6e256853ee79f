# =============================================================================
# clock_tree.tcl : the derivative's clock gate outputs, then the tree script
# =============================================================================

# A clock gate comes in one size. In the derivative's denser rows one gate
# drove its two leaf buffers at 171 ps of slew, over the 150 ps limit, where
# the tree script only moves a gate's single buffer next to it. Each gate
# with several loads whose output or load pins read over CLOCK_SLEW_REPAIR
# at the placement estimate therefore gets a buffer of its own next to it,
# which drives all its loads. The tree script of the other layouts then
# runs unchanged.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_slew {name} {
  set pin [get_pins $name]
  expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

estimate_parasitics -placement
set buffered 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set worst [pin_slew [$inst getName]/GCLK]
  set loads {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set name [$iterm getInst]
      set name "[$name getName]/[[$iterm getMTerm] getName]"
      lappend loads [get_pins $name]
      set worst [expr {max($worst, [pin_slew $name])}]
    }
  }
  if {[llength $loads] < 2 || $worst <= $::env(CLOCK_SLEW_REPAIR)} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set location [list [expr {double($gate_x + [[$inst getMaster] getWidth]) / $dbu}] \
                     [expr {double($gate_y) / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
    -buffer_name clkbuf_gate -net_name clkbuf_gate
  puts [format "clock gate %s: %.1f ps at the estimate, %d loads buffered" [$inst getName] $worst [llength $loads]]
  incr buffered
}
puts "clock gates: $buffered gate outputs buffered"

source [file join [file dirname [file dirname [file normalize [info script]]]] flow clock_tree.tcl]
