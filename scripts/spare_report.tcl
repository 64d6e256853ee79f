# =============================================================================
# spare_report.tcl : spare cells by cluster, their ties and reach
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set errors 0
set report ""

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc say {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

proc error_line {message} {
  say "error: $message"
  incr ::errors
}

proc verdict {} {
  set result [expr {$::errors == 0 ? "PASS" : "FAIL"}]
  say $result
  if {$::report ne ""} {
    close $::report
  }
  exit [expr {$::errors == 0 ? 0 : 1}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set report_file [setting CHECK_SPARE_REPORT]
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
}

set design_file [setting CHECK_DESIGN]
if {$design_file eq "" || ![file readable $design_file]} {
  error_line "CHECK_DESIGN: '$design_file' names no readable DEF or ODB"
  verdict
}

# A DEF holds no don't-touch flag. CHECK_SPARE_DEF_ONLY=1 lets the rest of
# the report pass and lists the flag as unchecked. A database before global
# route has no flag on the spare flops yet, which CHECK_SPARE_BEFORE_ROUTE=1
# accepts. CHECK_SPARE_USED_OK=1 is for a layout after a metal change.
set def_only     [expr {[setting CHECK_SPARE_DEF_ONLY 0] eq "1"}]
set before_route [expr {[setting CHECK_SPARE_BEFORE_ROUTE 0] eq "1"}]
set used_ok      [expr {[setting CHECK_SPARE_USED_OK 0] eq "1"}]
set step_um      [setting CHECK_SPARE_STEP 2.0]

# Plan
set kinds      [setting SPARE_KINDS]
set sites      [setting SPARE_SITES]
set reach      [setting SPARE_REACH]
set tie_load   [setting SPARE_TIE_LOAD]
set tie_low    [lindex [setting SPARE_TIE_LOW] 0]
set tie_high   [lindex [setting SPARE_TIE_HIGH] 0]
set reset_from [setting SPARE_RESET_FROM]

set plan_kinds {}
if {[llength $kinds] == 0 || [llength $kinds] % 3 != 0} {
  error_line "SPARE_KINDS must hold kind, cell and count for each kind: '$kinds'"
}
foreach {kind cell count} $kinds {
  if {![regexp {^[a-z0-9]+$} $kind] || ![string is integer -strict $count] || $count < 1 ||
      $kind in {tielo tiehi} || [dict exists $plan_kinds $kind]} {
    error_line "SPARE_KINDS: cannot read '$kind $cell $count'"
    continue
  }
  dict set plan_kinds $kind [list $cell $count]
}
if {[llength $sites] == 0 || [llength $sites] % 2 != 0} {
  error_line "SPARE_SITES must hold x and y for each cluster: '$sites'"
}
foreach value $sites {
  if {![string is double -strict $value]} {
    error_line "SPARE_SITES: cannot read '$value'"
  }
}
if {![string is double -strict $reach] || $reach <= 0} {
  error_line "SPARE_REACH: cannot read '$reach'"
}
if {![string is integer -strict $tie_load] || $tie_load < 1} {
  error_line "SPARE_TIE_LOAD: cannot read '$tie_load'"
}
if {$tie_low eq "" || $tie_high eq "" || $reset_from eq ""} {
  error_line "SPARE_TIE_LOW, SPARE_TIE_HIGH and SPARE_RESET_FROM must be set"
}
if {![string is double -strict $step_um] || $step_um <= 0 || $step_um > 10} {
  error_line "CHECK_SPARE_STEP: '$step_um' is not a step of 10 um or less"
}
if {$errors > 0} {
  verdict
}
set site_count [expr {[llength $sites] / 2}]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set from_def [expr {[file extension $design_file] ne ".odb"}]
if {$from_def} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

say ""
say "design      $design_file"
say [format "plan        %d clusters, %d kinds, reach %s um, at most %d inputs per tie net" \
  $site_count [dict size $plan_kinds] $reach $tie_load]

# -----------------------------------------------------------------------------
# Spares by name
# -----------------------------------------------------------------------------

# spare_cNN_<kind>_<k> for a spare, spare_cNN_tielo_<k> and spare_cNN_tiehi_<k>
# for the tie cells of cluster NN
set spares {}
set ties   {}
set registers {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {![string match spare_* $name]} {
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      lappend registers $inst
    }
    continue
  }
  if {![regexp {^spare_c(\d\d)_([a-z0-9]+)_(\d+)$} $name -> index kind number]} {
    error_line "$name: cannot read a cluster and kind from the name"
    continue
  }
  set index [scan $index %d]
  if {$kind in {tielo tiehi}} {
    set cell [expr {$kind eq "tielo" ? $tie_low : $tie_high}]
    if {[$master getName] ne $cell} {
      error_line "$name is a [$master getName], not a $cell"
    }
    dict lappend ties $index $inst
    continue
  }
  if {![dict exists $plan_kinds $kind]} {
    error_line "$name: kind $kind is not in the plan"
    continue
  }
  set cell [lindex [dict get $plan_kinds $kind] 0]
  if {[$master getName] ne $cell} {
    error_line "$name is a [$master getName], not a $cell"
  }
  lappend spares [list $index $kind $inst]
}
if {[llength $spares] == 0} {
  error_line "no spare cell in the layout"
  verdict
}

# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc lib_cell {inst} {
  return [get_lib_cells -quiet [[$inst getMaster] getName]]
}

proc passes_through {inst} {
  set cell [lib_cell $inst]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of an input pin back through buffers and inverters, as
# {port or driving pin, inversions, cells passed}
proc source_of {iterm} {
  set inversions 0
  set passed 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions $passed]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions $passed]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inversions $passed]
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      return [list [$inst getName]/[[$driver getMTerm] getName] $inversions $passed]
    }
    if {[get_property [lib_cell $inst] is_inverter]} {
      incr inversions
    }
    incr passed
    set iterm [signal_input $inst]
  }
}

# Loads of a scan output forward through buffers, that are not scan inputs
# of flops or scan_out ports
proc off_chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      continue
    }
    if {[passes_through $inst] && ![string match spare_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[off_chain_loads [$output getNet]]
        }
      }
      continue
    }
    lappend loads [$inst getName]/$pin
  }
  return $loads
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Scan and flop pins that are not tied on a spare flop
set flop_pins {CLK RESET_B SCD SCE}

# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

# A spare is used once its output has a load, other than the next link of
# its chain for a flop, or one of its inputs is on a net other than a low tie
# net of its own cluster.
set used {}
foreach entry $spares {
  lassign $entry index kind inst
  set cluster [format spare_c%02d $index]
  set reasons {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      if {$pin eq "Q" && [$inst findITerm SCD] ne "NULL"} {
        set loads [off_chain_loads $net]
      } else {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads [$bterm getName]
        }
      }
      set more [expr {[llength $loads] - 1}]
      if {$more >= 0} {
        lappend reasons "$pin drives [lindex $loads 0][expr {$more > 0 ? " and $more more" : ""}]"
      }
    } elseif {[$iterm isInputSignal] && $pin ni $flop_pins && $net ne "NULL"} {
      if {![regexp "^${cluster}_tielo_\\d+_net\$" [$net getName]]} {
        lappend reasons "$pin is on [$net getName]"
      }
    }
  }
  if {[llength $reasons] > 0} {
    dict set used [$inst getName] [join $reasons ", "]
  }
}

# -----------------------------------------------------------------------------
# Spares by cluster
# -----------------------------------------------------------------------------

set kind_names [dict keys $plan_kinds]
set counts   {}
set members  {}
foreach entry $spares {
  lassign $entry index kind inst
  dict incr counts "$index $kind"
  dict lappend members $index $inst
}
foreach index [dict keys $ties] {
  dict lappend members $index {*}[dict get $ties $index]
}

say ""
say "Spares by cluster"
set header [format "%-10s %15s %15s %6s" cluster "site (um)" "centre (um)" "off"]
foreach kind $kind_names {
  append header [format " %5s" $kind]
}
append header [format " %5s %5s" ties used]
say $header

set cluster_indices [lsort -integer -unique [concat [dict keys $members] [expr {$site_count - 1}]]]
for {set index 0} {$index <= [lindex $cluster_indices end]} {incr index} {
  set cluster [format spare_c%02d $index]
  if {$index >= $site_count} {
    error_line "$cluster has no site in the plan, which has $site_count"
  }
  set site_text "none"
  if {$index < $site_count} {
    lassign [lrange $sites [expr {2 * $index}] [expr {2 * $index + 1}]] site_x site_y
    set site_text [format "%7.1f %7.1f" $site_x $site_y]
  }
  if {![dict exists $members $index]} {
    error_line "$cluster is missing: no spare or tie cell of the cluster is in the layout"
    say [format "%-10s %15s %15s" $cluster $site_text missing]
    continue
  }
  set x_low 1e9
  set y_low 1e9
  set x_high -1e9
  set y_high -1e9
  foreach inst [dict get $members $index] {
    set box [$inst getBBox]
    set x_low  [expr {min($x_low, [um [$box xMin]])}]
    set y_low  [expr {min($y_low, [um [$box yMin]])}]
    set x_high [expr {max($x_high, [um [$box xMax]])}]
    set y_high [expr {max($y_high, [um [$box yMax]])}]
  }
  set centre_x [expr {($x_low + $x_high) / 2}]
  set centre_y [expr {($y_low + $y_high) / 2}]
  set offset ""
  if {$index < $site_count} {
    set offset [format %.1f [expr {abs($centre_x - $site_x) + abs($centre_y - $site_y)}]]
  }
  set line [format "%-10s %15s %7.1f %7.1f %6s" $cluster $site_text $centre_x $centre_y $offset]
  foreach kind $kind_names {
    set count [expr {[dict exists $counts "$index $kind"] ? [dict get $counts "$index $kind"] : 0}]
    set planned [lindex [dict get $plan_kinds $kind] 1]
    if {$count != $planned} {
      error_line "$cluster holds $count $kind, the plan $planned"
    }
    append line [format " %5d" $count]
  }
  set tie_count [expr {[dict exists $ties $index] ? [llength [dict get $ties $index]] : 0}]
  set used_count 0
  foreach inst [dict get $members $index] {
    if {[dict exists $used [$inst getName]]} {
      incr used_count
    }
  }
  append line [format " %5d %5d" $tie_count $used_count]
  say $line
}

# -----------------------------------------------------------------------------
# Spares by kind
# -----------------------------------------------------------------------------

say ""
say "Spares by kind"
say [format "%-8s %-22s %7s %6s %5s %10s" kind cell planned placed used "area (um2)"]
set total_count 0
set total_area  0.0
foreach kind $kind_names {
  lassign [dict get $plan_kinds $kind] cell planned
  set count 0
  set used_count 0
  set kind_area 0.0
  foreach entry $spares {
    if {[lindex $entry 1] ne $kind} {
      continue
    }
    set inst [lindex $entry 2]
    incr count
    set kind_area [expr {$kind_area + [area $inst]}]
    if {[dict exists $used [$inst getName]]} {
      incr used_count
    }
  }
  say [format "%-8s %-22s %7d %6d %5d %10.1f" $kind $cell [expr {$planned * $site_count}] $count $used_count $kind_area]
  incr total_count $count
  set total_area [expr {$total_area + $kind_area}]
}
set tie_total 0
set tie_area  0.0
dict for {index insts} $ties {
  foreach inst $insts {
    incr tie_total
    set tie_area [expr {$tie_area + [area $inst]}]
  }
}
say [format "%-8s %-22s %7s %6d %5s %10.1f" spares "" "" $total_count "" $total_area]
say [format "%-8s %-22s %7s %6d %5s %10.1f" ties "$tie_low, $tie_high" "" $tie_total "" $tie_area]
say [format "%-8s %-22s %7s %6d %5s %10.1f" total "" "" [expr {$total_count + $tie_total}] "" [expr {$total_area + $tie_area}]]

# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

# The distance of a used spare is that to the farthest cell on its new nets
if {[dict size $used] > 0} {
  say ""
  say "Used spares"
  say [format "%-24s %9s  %s" spare "farthest" "connections"]
  dict for {name reason} $used {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set cluster [string range $name 0 8]
    set farthest 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} ||
          [[$iterm getMTerm] getName] in $flop_pins ||
          [regexp "^${cluster}_tielo_\\d+_net\$" [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [centre [$other getInst]] other_x other_y
          set farthest [expr {max($farthest, abs($x - $other_x) + abs($y - $other_y))}]
        }
      }
    }
    say [format "%-24s %6.1f um  %s" $name $farthest $reason]
    if {!$used_ok} {
      error_line "$name is used ($reason), and CHECK_SPARE_USED_OK is not set"
    }
  }
}

# -----------------------------------------------------------------------------
# Placement and don't-touch
# -----------------------------------------------------------------------------

set all_cells {}
foreach entry $spares {
  lappend all_cells [lindex $entry 2]
}
dict for {index insts} $ties {
  lappend all_cells {*}$insts
}
set dont_touch_count 0
foreach inst $all_cells {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    error_line "$name is [string tolower $status], not fixed"
  }
  if {$from_def} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr dont_touch_count
    continue
  }
  if {$before_route && [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  if {$used_ok && [dict exists $used $name]} {
    continue
  }
  error_line "$name is not don't-touch"
}
say ""
if {$from_def} {
  if {$def_only} {
    say "unchecked   don't-touch, which a DEF does not hold (CHECK_SPARE_DEF_ONLY=1)"
  } else {
    error_line "don't-touch cannot be read from a DEF: give the database, or set CHECK_SPARE_DEF_ONLY=1"
  }
} else {
  say [format "dont-touch  %d of %d spare and tie cells%s" $dont_touch_count [llength $all_cells] \
    [expr {$before_route ? ", spare flops not yet (CHECK_SPARE_BEFORE_ROUTE=1)" : ""}]]
}

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------

set worst_tie_load 0
set worst_tie_net  ""
foreach entry $spares {
  lassign $entry index kind inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      error_line "[$inst getName]/$pin is open"
      continue
    }
    if {![$iterm isInputSignal] || $pin in $flop_pins || [dict exists $used [$inst getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $tie_low ||
        ![string match [format spare_c%02d_tielo_* $index] [[$driver getInst] getName]]} {
      error_line "[$inst getName]/$pin is on [$net getName], which no low tie of its cluster drives"
    }
  }
}

dict for {index insts} $ties {
  foreach inst $insts {
    set name [$inst getName]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    set cluster [format spare_c%02d $index]

    # The high tie stays unloaded for a metal change to take
    if {[string match *_tiehi_* $name]} {
      if {$net eq "NULL"} {
        continue
      }
      if {[load_count $net] > 0 && !$used_ok} {
        error_line "$name drives [load_count $net] loads on [$net getName], and should drive none"
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${name}_net"} {
      error_line "$name does not drive ${name}_net"
      continue
    } else {
      set loads [load_count $net]
      if {$loads > $worst_tie_load} {
        set worst_tie_load $loads
        set worst_tie_net  [$net getName]
      }
      if {$loads > $tie_load} {
        error_line "[$net getName] has $loads loads, over $tie_load"
      }
      if {$loads == 0 && !$used_ok} {
        error_line "[$net getName] has no load"
      }
    }
    foreach bterm [$net getBTerms] {
      error_line "[$net getName] reaches the port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match ${cluster}_* [[$iterm getInst] getName]]} {
        error_line "[$net getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] outside its cluster"
      }
    }
  }
  set high_ties 0
  foreach inst $insts {
    if {[string match *_tiehi_* [$inst getName]]} {
      incr high_ties
    }
  }
  if {$high_ties != 1} {
    error_line "[format spare_c%02d $index] has $high_ties high ties, not 1"
  }
}
foreach index [dict keys $members] {
  if {![dict exists $ties $index]} {
    error_line "[format spare_c%02d $index] has no tie cell"
  }
}
say [format "tie load    at most %d inputs per low tie net (%s), limit %d" $worst_tie_load $worst_tie_net $tie_load]

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

# The reset of the spare flops must come from the source of the reset of the
# registers named by SPARE_RESET_FROM, with the same polarity.
set reset_sources {}
foreach inst $registers {
  if {[string match $reset_from [$inst getName]]} {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL"} {
      lassign [source_of $pin] source inversions
      dict set reset_sources "$source [expr {$inversions % 2}]" 1
    }
  }
}
if {[dict size $reset_sources] != 1} {
  error_line "the registers at $reset_from have [dict size $reset_sources] reset sources, not 1: [dict keys $reset_sources]"
}
set reset_source [lindex [dict keys $reset_sources] 0]

set flop_count 0
set deepest_clock 0
foreach entry $spares {
  set inst [lindex $entry 2]
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  incr flop_count

  lassign [source_of [$inst findITerm CLK]] source inversions passed
  if {$source ne "core_clk" || $inversions % 2 != 0} {
    error_line "$name/CLK comes from '$source' through $inversions inversions, not from core_clk through buffers"
  }
  set deepest_clock [expr {max($deepest_clock, $passed)}]

  lassign [source_of [$inst findITerm RESET_B]] source inversions
  if {"$source [expr {$inversions % 2}]" ne $reset_source} {
    error_line "$name/RESET_B comes from '$source' ($inversions inversions), not from the reset of $reset_from ($reset_source)"
  }

  lassign [source_of [$inst findITerm SCE]] source inversions
  if {$source ne "scan_en" || $inversions % 2 != 0} {
    error_line "$name/SCE comes from '$source', not from scan_en"
  }

  lassign [source_of [$inst findITerm SCD]] source
  set scan_flop 0
  if {[regexp {^(.*)/Q$} $source -> driver_name]} {
    set scan_flop [expr {[[$block findInst $driver_name] findITerm SCD] ne "NULL"}]
  }
  if {![string match {scan_in\[*\]} $source] && !$scan_flop} {
    error_line "$name/SCD comes from '$source', not from a scan flop or scan input"
  }
}
lassign $reset_source reset_pin reset_inversions
say [format "spare flops %d on core_clk through at most %d tree cells, reset from %s%s, scan enable from scan_en" \
  $flop_count $deepest_clock $reset_pin [expr {$reset_inversions ? " inverted" : ""}]]

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Manhattan distance from every register and from points along every row, a
# step apart, to the nearest spare of each kind, from cell centres. Row points
# under a hard blockage hold no cell and are left out.
set samples {}
foreach inst $registers {
  lassign [centre $inst] x y
  lappend samples [list $x $y "register [$inst getName]"]
}
set register_samples [llength $samples]

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc blocked {x y} {
  foreach box $::hard_blockages {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      return 1
    }
  }
  return 0
}

set blocked_samples 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set x_low  [um [$box xMin]]
  set x_high [um [$box xMax]]
  set points {}
  for {set x $x_low} {$x < $x_high} {set x [expr {$x + $step_um}]} {
    lappend points $x
  }
  lappend points $x_high
  foreach x $points {
    if {[blocked $x $y]} {
      incr blocked_samples
    } else {
      lappend samples [list $x $y [format "row point %s (%.1f, %.1f)" [$row getName] $x $y]]
    }
  }
}

proc worst_reach {samples points first last} {
  set worst -1.0
  set where ""
  for {set k $first} {$k < $last} {incr k} {
    lassign [lindex $samples $k] x y
    set nearest 1e12
    set nearest_name ""
    foreach point $points {
      lassign $point px py name
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_name $name
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [list [lindex $samples $k 2] $nearest_name]
    }
  }
  return [list $worst $where]
}

proc reach_table {title kinds spares used samples register_samples limit} {
  say ""
  say $title
  say [format "%-6s %9s %9s  %-22s %s" kind "register" "row" "nearest spare" "worst at"]
  set over {}
  foreach kind $kinds {
    set points {}
    foreach entry $spares {
      lassign $entry index spare_kind inst
      if {$spare_kind eq $kind && ![dict exists $used [$inst getName]]} {
        lappend points [list {*}[centre $inst] [$inst getName]]
      }
    }
    if {[llength $points] == 0} {
      say [format "%-6s none left" $kind]
      lappend over "$kind has no spare left"
      continue
    }
    lassign [worst_reach $samples $points 0 $register_samples] register_worst register_where
    lassign [worst_reach $samples $points $register_samples [llength $samples]] row_worst row_where
    lassign [expr {$register_worst > $row_worst ? $register_where : $row_where}] where nearest
    say [format "%-6s %9.1f %9.1f  %-22s %s" $kind $register_worst $row_worst $nearest $where]
    foreach worst [list $register_worst $row_worst] where [list $register_where $row_where] {
      if {$worst > $limit} {
        lassign $where name nearest
        lappend over [format "%s at %.1f um from %s, nearest %s" $kind $worst $name $nearest]
      }
    }
  }
  return $over
}

if {$used_ok} {
  set over [reach_table "Reach in um to the nearest spare of each kind, used or not, limit $reach um" \
    $kind_names $spares {} $samples $register_samples $reach]
  if {[dict size $used] > 0} {
    reach_table "Reach in um to the nearest unused spare of each kind, for information" \
      $kind_names $spares $used $samples $register_samples $reach
  }
} else {
  set over [reach_table "Reach in um to the nearest unused spare of each kind, limit $reach um" \
    $kind_names $spares $used $samples $register_samples $reach]
}
say [format "samples     %d registers and %d row points %.1f um apart, %d points under hard blockages left out" \
  $register_samples [expr {[llength $samples] - $register_samples}] $step_um $blocked_samples]
foreach line $over {
  error_line "reach over $reach um: $line"
}

verdict
