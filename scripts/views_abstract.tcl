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
# Cut-outs around the pins
# -----------------------------------------------------------------------------

# Each pin is cleared of the obstruction of its own layer by its cut, so that
# a top's wire or via on the pin keeps the spacing to the closed area. The
# cuts stay too narrow for any other wire to enter the block.
set dbu [$block getDbUnitsPerMicron]
set signal_cut [expr {round($::env(VIEWS_PIN_CUT) * $dbu)}]
set supply_cut [expr {round($::env(VIEWS_STRAP_CUT) * $dbu)}]
set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set holes {}
foreach bterm [$block getBTerms] {
  set cut [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_cut : $signal_cut}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend holes [[$box getTechLayer] getName] [list \
        [expr {max([$box xMin] - $cut, [$die xMin])}] [expr {max([$box yMin] - $cut, [$die yMin])}] \
        [expr {min([$box xMax] + $cut, [$die xMax])}] [expr {min([$box yMax] + $cut, [$die yMax])}]]
    }
  }
}

# Free intervals of the span from low to high between the given ones
proc free_intervals {low high intervals} {
  set free {}
  set at $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start > $at} {
      lappend free [list $at $start]
    }
    set at [expr {max($at, $end)}]
  }
  if {$at < $high} {
    lappend free [list $at $high]
  }
  return $free
}

# Rectangles that cover the area less the holes, cut in slabs across x. Runs
# of slabs with the same free intervals are merged.
proc slab_cover {area holes} {
  lassign $area x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set run_start $x0
  set run_free [list [list $y0 $y1]]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 < $right && $hx1 > $left} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set free [free_intervals $y0 $y1 $spans]
    if {$free ne $run_free} {
      if {$left > $run_start} {
        foreach interval $run_free {
          lappend rects [list $run_start [lindex $interval 0] $left [lindex $interval 1]]
        }
      }
      set run_start $left
      set run_free $free
    }
  }
  foreach interval $run_free {
    lappend rects [list $run_start [lindex $interval 0] $x1 [lindex $interval 1]]
  }
  return $rects
}

proc transpose {rects} {
  lmap rect $rects {lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1}
}

# The slabs run across x or across y, whichever needs fewer rectangles
proc cover {area holes} {
  set across_x [slab_cover $area $holes]
  set across_y [transpose [slab_cover [lindex [transpose [list $area]] 0] [transpose $holes]]]
  expr {[llength $across_y] < [llength $across_x] ? $across_y : $across_x}
}

proc lef_number {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  string trimright [string trimright $text 0] .
}

set file [open $out/rre.lef]
set lef [read $file]
close $file
if {![regexp -indices {\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n} $lef section indent body]} {
  error "rre.lef: no OBS section"
}
set indent [string range $lef {*}$indent]

set obstruction "\n${indent}OBS\n"
set layer ""
foreach line [split [string range $lef {*}$body] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    error "rre.lef: unparsed obstruction line: $line"
  }
  set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  if {$rect ne $die_rect} {
    error "rre.lef: the obstruction on $layer is not the whole die"
  }
  set rects [list $rect]
  if {[dict exists $holes $layer]} {
    set rects [cover $die_rect [dict get $holes $layer]]
    puts [format "obstruction: %-9s %4d cut-outs, %4d rectangles" $layer \
      [llength [dict get $holes $layer]] [llength $rects]]
  }
  append obstruction "${indent}  LAYER $layer ;\n"
  foreach rect $rects {
    append obstruction "${indent}   RECT  [join [lmap value $rect {lef_number $value}]] ;\n"
  }
}
append obstruction "${indent}END\n"
set lef [string replace $lef {*}$section $obstruction]

set file [open $out/rre.lef w]
puts -nonewline $file $lef
close $file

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
