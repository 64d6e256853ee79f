# =============================================================================
# spare_cells.tcl : spare cell clusters placed before placement
# =============================================================================

# The flow sources this inside a procedure, so what the procedures below
# share is global.
set db      [ord::get_db]
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set block   $::block
set dbu     $::dbu

# Each spare starts FIXED with its inputs on tie cells of its own cluster, so
# that placement, repair, the tree, decap and filler leave it where a metal
# change expects it.
set kinds     $::env(SPARE_KINDS)
set sites     $::env(SPARE_SITES)
set tie_load  $::env(SPARE_TIE_LOAD)
set gap       [expr {round($::env(SPARE_GAP) * $dbu)}]
set tie_low   [$db findMaster [lindex $::env(SPARE_TIE_LOW) 0]]
set tie_high  [$db findMaster [lindex $::env(SPARE_TIE_HIGH) 0]]
set tie_low_pin  [lindex $::env(SPARE_TIE_LOW) 1]

# -----------------------------------------------------------------------------
# Nets of the spare flops
# -----------------------------------------------------------------------------

# A spare flop runs on the core_clk tree and the core reset, so a used flop
# needs no new clock or reset wire. The reset is the net of the STATUS flags.
set clock_net [[$block findBTerm core_clk] getNet]
set reset_net ""
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_RESET_FROM) [$inst getName]]} {
    set reset_net [[$inst findITerm RESET_B] getNet]
    break
  }
}
if {$clock_net eq "NULL" || $reset_net eq "" || $reset_net eq "NULL"} {
  error "no core_clk net or no reset net at $::env(SPARE_RESET_FROM)"
}

# -----------------------------------------------------------------------------
# Free row spans
# -----------------------------------------------------------------------------

# Rows are already cut around the macros, and hard blockages and cells
# placed so far take spans out of them. A soft blockage keeps the placer's
# logic out of a corner beside the records, but its rows still need spares.
set ::taken {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# The span of the given width nearest (x, y), on the site grid of a row,
# as {row x distance}
proc nearest_span {x y width} {
  set best ""
  foreach row [$::block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set lowest  [$box xMin]
    set highest [expr {[$box xMax] - $width}]
    if {$highest < $lowest} {
      continue
    }
    set start [expr {$x - $width / 2}]
    set start [expr {max($lowest, min($highest, $start))}]
    set start [expr {$lowest + (($start - $lowest) / $site) * $site}]
    for {set step 0} {$step * $site <= [$box xMax] - [$box xMin]} {incr step} {
      set found ""
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate >= $lowest && $candidate <= $highest &&
            ![overlaps $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set distance [expr {abs($found + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $row $found $distance]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free row span of [expr {double($width) / $::dbu}] um for a spare cluster"
  }
  return $best
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set cluster_count 0
set spare_count   0
set tie_count     0
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-8s %10s %10s %7s  %s" cluster "x (um)" "y (um)" "off" row]

foreach {target_x target_y} $sites {
  set cluster [format "spare_c%02d" $cluster_count]
  incr cluster_count

  # Spares first, then the tie cells that hold their inputs
  set masters {}
  set names   {}
  set inputs  0
  foreach {kind master_name count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for spare kind $kind"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend masters $master
      lappend names   ${cluster}_${kind}_$k
    }
  }
  set insts {}
  foreach master $masters name $names {
    set inst [odb::dbInst_create $block $master $name]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}} {
        incr inputs
      }
    }
  }
  set low_ties [expr {($inputs + $tie_load - 1) / $tie_load}]
  for {set k 0} {$k < $low_ties} {incr k} {
    lappend insts [odb::dbInst_create $block $tie_low ${cluster}_tielo_$k]
  }
  lappend insts [odb::dbInst_create $block $tie_high ${cluster}_tiehi_0]

  # Ties, spares and one spare high tie for the change's unused inputs
  set tie_index 0
  set tie_used  $tie_load
  set tie_net   ""
  set tie_nets  {}
  foreach inst $insts {
    if {[string match *_tie* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- $pin {
        CLK     { $iterm connect $clock_net }
        RESET_B { $iterm connect $reset_net }
        SCD - SCE {}
        default {
          if {$tie_used == $tie_load} {
            set tie     [$block findInst ${cluster}_tielo_$tie_index]
            set tie_net [odb::dbNet_create $block ${cluster}_tielo_${tie_index}_net]
            [$tie findITerm $tie_low_pin] connect $tie_net
            lappend tie_nets $tie_net
            incr tie_index
            set tie_used 0
          }
          $iterm connect $tie_net
          incr tie_used
        }
      }
    }
  }

  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # One row span, cells two sites apart
  set width 0
  foreach inst $insts {
    incr width [expr {[[$inst getMaster] getWidth] + $gap}]
  }
  lassign [nearest_span [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}] $width] row x distance
  set row_box [$row getBBox]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr x [expr {[[$inst getMaster] getWidth] + $gap}]
    incr spare_count
  }
  lappend ::taken [list [expr {$x - $width}] [$row_box yMin] $x [$row_box yMax]]
  incr tie_count [expr {$low_ties + 1}]

  puts $report [format "%-8s %10.2f %10.2f %7.2f  %s" $cluster \
    [expr {double($x - $width / 2) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] \
    [expr {double($distance) / $dbu}] [$row getName]]
}
close $report

puts "spare cells: $cluster_count clusters, [expr {$spare_count - $tie_count}] spares and $tie_count tie cells"
