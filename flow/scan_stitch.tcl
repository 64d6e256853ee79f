# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]

write_db  $::env(RESULTS_DIR)/global_place.odb
write_def $::env(RESULTS_DIR)/global_place.def

# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set iterm [lindex [signal_inputs $inst] 0]
    } else {
      return ""
    }
  }
}

proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst   [$driver getInst]
  set inputs {}
  foreach iterm [signal_inputs $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {axis flops {order -increasing}} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] $axis] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer $order -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# A chain runs north through the west half of its flops and back south
# through the east half, so both of its ends lie near the south pins.
proc chain_order {flops} {
  set by_x [sort_by 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set chain [concat [sort_by 1 [lrange $by_x 0 [expr {$half - 1}]]] \
                    [sort_by 1 [lrange $by_x $half end] -decreasing]]

  # A chain must not end on a synchronizer flop, whose scan output would then
  # feed a port straight from a metastable stage.
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *u_sync_* [[lindex $chain $index] getName]] &&
        ![string match *reset_sync* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer flops"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    ring_clk { lappend ring_flops $inst }
    core_clk { lappend core_flops $inst }
    default  { error "[$inst getName] is clocked from '$root', not a clock port" }
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Chain 0 holds the ring_clk flops. The core_clk flops are cut into seven
# columns of equal count from west to east, one chain each.
set chains [list [chain_order $ring_flops]]
set core_sorted [sort_by 0 $core_flops]
set core_count  [llength $core_sorted]
for {set k 0} {$k < 7} {incr k} {
  set first [expr {$k * $core_count / 7}]
  set last  [expr {($k + 1) * $core_count / 7 - 1}]
  lappend chains [chain_order [lrange $core_sorted $first $last]]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]

for {set k 0} {$k < 8} {incr k} {
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$k\] or scan_out\[$k\] is missing"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach inst [lindex $chains $k] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # scan_out is tied low in the RTL. The tie cell, and any port buffer in
  # front of it, goes once nothing else reads it.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL"} {
    remove_unread $tie_net
  }
}

# -----------------------------------------------------------------------------
# Checks and snapshot
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  puts $report [format "chain %d  %5d flops  first %s  last %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "check_setup failed after stitching"
}

write_db  $::env(RESULTS_DIR)/stitched.odb
write_def $::env(RESULTS_DIR)/stitched.def
