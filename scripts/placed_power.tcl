# =============================================================================
# placed_power.tcl : typical-corner power of a placed layout
# =============================================================================

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set report_lines {}
set report_file  ""

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {verdict} {
  note $verdict
  if {$::report_file ne ""} {
    set handle [open $::report_file a]
    puts $handle [join $::report_lines \n]
    close $handle
    set ::report_lines {}
  }
  exit [expr {$verdict ne "PASS"}]
}

proc fail {message} {
  note "error: $message"
  finish FAIL
}

proc input_file {variable {required 1}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    if {$required} {
      fail "$variable names no file"
    }
    return ""
  }
  if {![file readable $::env($variable)]} {
    fail "$variable: $::env($variable) cannot be read"
  }
  return $::env($variable)
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {[info exists ::env(POWER_REPORT)] && $::env(POWER_REPORT) ne ""} {
  set report_file $::env(POWER_REPORT)
  close [open $report_file w]
}

set design_file [input_file POWER_DESIGN]
set netlist_out ""
if {[info exists ::env(POWER_NETLIST)]} {
  set netlist_out $::env(POWER_NETLIST)
}

set cell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set libs     [list $cell_lib]
foreach macro $macros {
  lappend libs $sram/lib/${macro}_typ_1p20V_25C.lib
}
set sdc_file $root/constraints/rre.sdc
foreach path [concat $libs [list $sdc_file]] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
if {$netlist_out eq ""} {
  if {$report_file eq ""} {
    fail "POWER_REPORT names no file"
  }
  set activity_file [input_file POWER_ACTIVITY]
  set spef_file     [input_file POWER_SPEF 0]
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_def $design_file
}

# The simulation runs the netlist of exactly this layout
if {$netlist_out ne ""} {
  write_verilog $netlist_out
  exit 0
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Buffers, inverters and clock gates reached from a clock port through
# their inputs
proc walk_tree {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [info exists ::clock_cells($name)]} {
      continue
    }
    if {[get_property $cell is_clock_gate]} {
      set ::clock_cells($name) gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set ::clock_cells($name) tree
      incr ::tree_cells
    } else {
      continue
    }
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[$output net] ne "NULL"} {
        walk_tree [$output net]
      }
    }
  }
}

# Clock gates hang on the clock ports before the tree is built, so only
# buffers and inverters show a tree.
array set clock_cells {}
set tree_cells 0
foreach port {core_clk ring_clk} {
  set before $tree_cells
  walk_tree [get_nets -of_objects [get_ports $port]]
  if {$tree_cells == $before} {
    fail "no clock tree on $port: the layout must be taken after clock tree synthesis"
  }
}

# -----------------------------------------------------------------------------
# Constraints, parasitics and activity
# -----------------------------------------------------------------------------

# Power is a figure of the functional mode at the period that CORE_PERIOD
# gives, with the clocks propagated through the trees.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set period [get_property [get_clocks core_clk] period]

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

if {[catch {read_saif -scope rre $activity_file} message]} {
  fail "$activity_file: $message"
}

# -----------------------------------------------------------------------------
# Power and activity by instance
# -----------------------------------------------------------------------------

set groups {
  registers "registers"
  tree      "clock tree buffers and inverters"
  gate      "clock gates"
  logic     "logic"
  buffer    "other buffers, inverters and delay cells"
  sram      "SRAMs"
  other     "tie, antenna, fill and decap"
}
foreach {group title} $groups {
  set sums($group) {0 0.0 0.0 0.0 0.0}
}

# Pins of one net carry one activity from the simulation, so pins that
# disagree show an activity file of another netlist.
set pin_count 0
array set origin_count {saif 0 clock 0 none 0}
array set net_activity {}
array set net_clash {}
set missing [open [file rootname $report_file]_unannotated.txt w]
set unmodelled {}

foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  set name [get_full_name $inst]
  if {$cell eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        lappend unmodelled "$name ([get_property $inst ref_name])"
        break
      }
    }
    continue
  }

  # group
  set cell_name [get_property $cell name]
  if {![info exists cell_kind($cell_name)]} {
    set inputs  [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]]
    set outputs [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set cell_kind($cell_name) sram
    } elseif {[get_property $cell is_clock_gate]} {
      set cell_kind($cell_name) gate
    } elseif {[get_property $cell is_sequential]} {
      set cell_kind($cell_name) registers
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set cell_kind($cell_name) buffer
    } elseif {$inputs > 0 && $outputs > 0} {
      set cell_kind($cell_name) logic
    } else {
      set cell_kind($cell_name) other
    }
  }
  set group $cell_kind($cell_name)
  if {[info exists clock_cells($name)]} {
    set group $clock_cells($name)
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  lassign $sums($group) cells sum_internal sum_switching sum_leakage sum_total
  set sums($group) [list [incr cells] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]

  # activity
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    lassign [get_property $pin activity] density duty origin
    switch $origin {
      saif - user { incr origin_count(saif) }
      clock       { incr origin_count(clock) ; continue }
      default     { incr origin_count(none) ; puts $missing [get_full_name $pin] ; continue }
    }
    set net [get_full_name [$pin net]]
    if {![info exists net_activity($net)]} {
      set net_activity($net) [list $density $duty]
    } elseif {$net_activity($net) ne [list $density $duty]} {
      set net_clash($net) 1
    }
  }
}
close $missing

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

note "placed power of $design_file (written by scripts/placed_power.tcl)"
note ""
note [format "%-12s %s" design $design_file]
note [format "%-12s %s" activity $activity_file]
note [format "%-12s %s" corner "typical, 1.20 V, 25 C"]
note [format "%-12s %s" clocks "core_clk [format %.2f $period] ns, ring_clk 50 ns, propagated, mode func"]
note [format "%-12s %s" parasitics $parasitics]
note ""

set missing_share [expr {$pin_count ? 100.0 * $origin_count(none) / $pin_count : 100.0}]
note [format "%-12s %d signal pins of modelled cells" pins $pin_count]
note [format "%-12s %d from the activity file, %d from the clocks, %d without (%.2f%%, at most 5%%)" \
  "" $origin_count(saif) $origin_count(clock) $origin_count(none) $missing_share]
note [format "%-12s %d nets annotated, %d with pins of unequal activity" nets \
  [array size net_activity] [array size net_clash]]
note ""

note [format "%-42s %7s %10s %10s %10s %10s %7s" group cells "internal" "switching" "leakage" "total" share]
note [format "%-42s %7s %10s %10s %10s %10s %7s" "" "" mW mW mW mW %]
set all {0 0.0 0.0 0.0 0.0}
foreach {group title} $groups {
  lassign $all cells internal switching leakage total
  lassign $sums($group) group_cells group_internal group_switching group_leakage group_total
  set all [list [expr {$cells + $group_cells}] [expr {$internal + $group_internal}] \
    [expr {$switching + $group_switching}] [expr {$leakage + $group_leakage}] [expr {$total + $group_total}]]
}
set total_w [lindex $all 4]
foreach {group title} [concat $groups {all total}] {
  if {$group eq "all"} {
    lassign $all cells internal switching leakage total
  } else {
    lassign $sums($group) cells internal switching leakage total
  }
  note [format "%-42s %7d %10.3f %10.3f %10.3f %10.3f %7.1f" $title $cells [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
    [expr {$total_w > 0 ? 100.0 * $total / $total_w : 0.0}]]
}
note ""

# The router's own groups follow, from its report_power
set handle [open $report_file a]
puts $handle [join $report_lines \n]
close $handle
set report_lines {}
report_power >> $report_file
note ""

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set failed 0
if {[llength $unmodelled] > 0} {
  note "error: [llength $unmodelled] cells with pins have no Liberty model, first [lindex $unmodelled 0]"
  set failed 1
}
if {$missing_share > 5.0} {
  note [format "error: %.2f%% of the pins have no activity (at most 5%%), listed in %s" \
    $missing_share [file rootname $report_file]_unannotated.txt]
  set failed 1
}
if {[array size net_clash] > 0} {
  note "error: [array size net_clash] nets have pins of unequal activity, so the activity is not this\
    layout's, first [lindex [lsort [array names net_clash]] 0]"
  set failed 1
}
if {$total_w <= 0.0} {
  note "error: no power"
  set failed 1
}

note [format "power_mw %.3f" [expr {1e3 * $total_w}]]
finish [expr {$failed ? "FAIL" : "PASS"}]
