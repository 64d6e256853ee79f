# =============================================================================
# eco.tcl : last timing repairs on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# The SDC is read as sign-off reads it, so that the port budgets count from
# the mean arrival of the routed tree.
proc read_mode {mode} {
  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc router_markers {file} {
  set count 0
  set report [open $::env(REPORTS_DIR)/$file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

# Worst slack against the margin, in each mode that the ECO repairs
proc misses {mode} {
  set worst [lindex [corner_slack fast min] 0]
  if {$mode eq "shift"} {
    return [expr {$worst < $::env(ECO_HOLD_MARGIN)}]
  }
  set worst [expr {min($worst, [lindex [corner_slack slow min] 0])}]
  return [expr {$worst < $::env(ECO_HOLD_MARGIN) ||
                [lindex [corner_slack slow max] 0] < $::env(ECO_SETUP_MARGIN)}]
}

# Pins and places of every signal net, to find the nets that a repair touches
proc net_pins {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

read_mode shift
set shift_misses [misses shift]
set shift_hold   [lindex [corner_slack fast min] 0]

read_mode func
set func_misses [misses func]
report_stage route [list \
  [format "%-30s %8.3f ns" "shift hold WNS fast" $shift_hold] \
  [format "%-30s %8d" "router DRC markers" [router_markers 5_route_drc.rpt]] \
  [format "%-30s %8d" "antenna violations" [check_antennas]]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

if {$shift_misses || $func_misses} {
  set_dont_use $::env(DONT_USE_CELLS)

  remove_fillers
  set before [net_pins $block]
  global_route -start_incremental

  # Shift mode is repaired for hold alone, since its clock is 50 ns
  if {$shift_misses} {
    read_mode shift
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    read_mode func
  }
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  check_placement -verbose

  # The router keeps the wires of a net whose pins stay put, so only the
  # touched nets lose theirs.
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "ECO: $touched nets touched"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# -----------------------------------------------------------------------------
# Snapshot and result
# -----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
write_def $::env(RESULTS_DIR)/5_4_eco.def

if {$shift_misses || $func_misses} {
  read_mode shift
  set shift_hold [lindex [corner_slack fast min] 0]
  read_mode func
  report_stage eco [list \
    [format "%-30s %8.3f ns" "shift hold WNS fast" $shift_hold] \
    [format "%-30s %8d" "router DRC markers" [router_markers 5_4_eco_drc.rpt]] \
    [format "%-30s %8d" "antenna violations" [check_antennas]]]
}
