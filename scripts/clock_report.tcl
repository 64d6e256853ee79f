# =============================================================================
# clock_report.tcl : utilization, insertion delay and skew by clock
# =============================================================================

source [file join [file dirname [info script]] load_design.tcl]

set start_def [input_file CHECK_START_DEF $root/build/layout/results/ihp-sg13g2/rre/base/stitched.def]
set misses 0

set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Starting utilization counts every cell of the design as it was stitched,
# macros included, over the core area of the frozen outline.
set start_area 0.0
set in_components 0
set def_file [open $start_def]
while {[gets $def_file line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^\s*END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      puts "error: $master_name of $instance in $start_def is not in the LEF"
      incr misses
      continue
    }
    set start_area [expr {$start_area + [master_area $master]}]
  }
}
close $def_file
set start_utilization [expr {100.0 * $start_area / $core_area}]

# Fill and decap cells are left out of the present figure
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && ![string match *fill* [$master getName]] &&
      ![string match *decap* [$master getName]]} {
    set area [expr {$area + [master_area $master]}]
  }
}
set utilization [expr {100.0 * $area / $core_area}]

# CHECK_START_UTILIZATION gives a faster grade's own figure in the frozen
# outline
set start_target 53.0
if {[info exists ::env(CHECK_START_UTILIZATION)] && $::env(CHECK_START_UTILIZATION) ne ""} {
  set start_target $::env(CHECK_START_UTILIZATION)
}
set note [expr {abs($start_utilization - $start_target) <= 0.5 ? "" : "  MISS"}]
if {$note ne ""} {
  incr misses
}
puts ""
puts [format "start utilization    %6.2f %%  target %g +/- 0.5, from %s%s" $start_utilization $start_target \
  $start_def $note]
puts [format "present utilization  %6.2f %%  of %.0f um2 core, without fill and decap" $utilization $core_area]

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------

proc sinks {clock kind} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macros}]
    if {($kind eq "macro") == $is_macro} {
      lappend pins $pin
    }
  }
  return $pins
}

# Late arrival of the rising edge (min, mean and max over the pins), then
# the mean early arrival, which hold at the ports sees
proc arrivals {pins} {
  set values {}
  set early  0.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    set least [get_property $pin arrival_min_rise]
    if {![string is double -strict $value] || abs($value) > 1e20 ||
        ![string is double -strict $least] || abs($least) > 1e20} {
      return {}
    }
    lappend values $value
    set early [expr {$early + $least}]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set count [llength $values]
  return [list [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end] [expr {$early / $count}]]
}

puts ""
puts [format "%-9s %-8s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max skew early]
set register_mean {}
foreach {clock expected_macros} {core_clk 5 ring_clk 0} {
  foreach kind {register macro} {
    set pins [sinks $clock $kind]
    set label [expr {$kind eq "register" ? "flops" : "SRAMs"}]
    if {$kind eq "macro" && [llength $pins] != $expected_macros} {
      puts [format "%-9s %-8s %6d  expected %d  MISS" $clock $label [llength $pins] $expected_macros]
      incr misses
      continue
    }
    if {[llength $pins] == 0} {
      if {$kind eq "register"} {
        puts [format "%-9s %-8s %6d  MISS" $clock $label 0]
        incr misses
      }
      continue
    }
    if {!$::clock_tree_built} {
      puts [format "%-9s %-8s %6d  ideal clock, not measured" $clock $label [llength $pins]]
      continue
    }

    set figures [arrivals $pins]
    if {$figures eq ""} {
      puts [format "%-9s %-8s %6d  a pin has no arrival  MISS" $clock $label [llength $pins]]
      incr misses
      continue
    }
    lassign $figures low mean high early
    puts [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $label [llength $pins] $low $mean $high \
      [expr {$high - $low}] $early]
    if {$kind eq "register"} {
      set register_mean $mean
    } else {
      puts [format "%-9s %-8s %6s  SRAM mean arrival %+.3f ns from the flops' mean" $clock "" "" \
        [expr {$mean - $register_mean}]]
    }
  }
}

puts ""
if {$::clock_tree_built} {
  puts "arrivals in ns at the $corner corner, late rising edge, skew = max - min, early = mean early arrival"
} else {
  puts "clocks are ideal: insertion delay and skew are not measured before the tree is built"
}
puts [expr {$misses == 0 ? "PASS" : "FAIL"}]
exit [expr {$misses == 0 ? 0 : 1}]
