# =============================================================================
# check_lef.tcl : block abstract against the final layout
# =============================================================================

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![file readable $::env(VIEWS_LEF)]} {
  puts "error: $::env(VIEWS_LEF) cannot be read"
  puts "FAIL"
  exit 1
}
set file [open $::env(VIEWS_LEF)]
set lef  [read $file]
close $file

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "error: $text"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Rectangles as "LAYER x0 y0 x1 y1" in um, from the PORT sections of a pin
proc port_rects {body} {
  set rects {}
  foreach {all port} [regexp -all -inline {PORT\s(.*?)\n\s*END\M} $body] {
    set layer ""
    foreach line [split $port \n] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
      }
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        lappend rects [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $rects
}

set die [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
if {![regexp {MACRO rre\s.*?CLASS BLOCK ;.*?SIZE (\S+) BY (\S+) ;} $lef -> lef_width lef_height]} {
  fault "no MACRO rre of CLASS BLOCK with a SIZE"
} elseif {[format %.3f $lef_width] ne $width || [format %.3f $lef_height] ne $height} {
  fault "size $lef_width x $lef_height, die $width x $height"
}

set lef_pins {}
foreach {all name body} [regexp -all -inline -line {^\s*PIN (\S+)\n((?:.*\n)*?)\s*END \1$} $lef] {
  dict set lef_pins $name $body
}

# Pins, each with its layer, place and type
set signal_layers {}
set supply_rects  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    fault "port $name has no PIN"
    continue
  }
  set body [dict get $lef_pins $name]
  dict unset lef_pins $name

  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [format "%s %s %s %s %s" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set found [port_rects $body]
  foreach rect $expected {
    if {$rect ni $found} {
      fault "$name lacks the shape $rect"
    }
  }
  foreach rect $found {
    if {$rect ni $expected} {
      fault "$name has the shape $rect, which the layout does not"
    }
  }

  set use [expr {[regexp {USE (\S+) ;} $body -> use] ? $use : "none"}]
  set layers [lsort -unique [lmap rect $found {lindex $rect 0}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$use ne [$bterm getSigType]} {
      fault "$name has USE $use"
    }
    if {$layers ne "TopMetal1"} {
      fault "supply $name is on $layers, not on TopMetal1 alone"
    }
    set straps [lsort -unique [lmap rect $found {list [lindex $rect 1] [lindex $rect 3]}]]
    dict set supply_rects $name [list [llength $straps] [llength $found]]
  } else {
    set direction [expr {[regexp {DIRECTION (\S+) ;} $body -> direction] ? $direction : "none"}]
    if {$direction ne [$bterm getIoType]} {
      fault "$name has DIRECTION $direction, the port is [$bterm getIoType]"
    }
    set type [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    if {$use ne $type} {
      fault "$name has USE $use, its net is a $type net"
    }
    if {[llength $layers] != 1} {
      fault "$name is on [llength $layers] layers ($layers)"
    }
    if {![regexp {ANTENNA(GATE|DIFF)AREA} $body]} {
      fault "$name has no antenna area"
    }
    dict lappend signal_layers "[lindex $layers 0] [string tolower [$bterm getIoType]]" $name
  }
}
foreach name [dict keys $lef_pins] {
  fault "PIN $name is no port of the layout"
}

# Obstructions, each layer closed over the die but for the cut-outs. A pin
# clears its own layer by its cut, and nothing else may be open.
set signal_cut [expr {round($::env(VIEWS_PIN_CUT) * $dbu)}]
set supply_cut [expr {round($::env(VIEWS_STRAP_CUT) * $dbu)}]

set cutouts {}
foreach bterm [$block getBTerms] {
  set cut [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_cut : $signal_cut}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend cutouts [[$box getTechLayer] getName] [list [$bterm getName] \
        [expr {max([$box xMin] - $cut, [$die xMin])}] [expr {max([$box yMin] - $cut, [$die yMin])}] \
        [expr {min([$box xMax] + $cut, [$die xMax])}] [expr {min([$box yMax] + $cut, [$die yMax])}]]
    }
  }
}

set obstructions {}
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef -> obs]} {
  fault "no OBS section"
  set obs ""
}
set layer ""
foreach line [split $obs \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  } elseif {[string trim $line] ne ""} {
    fault "unparsed obstruction line: $line"
  }
}

# The die is cut into cells on every edge of a rectangle or cut-out, and the
# centre of each cell must be closed exactly when it lies in no cut-out.
proc inside {x y rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

set layer_cutouts {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructions $layer]} {
    fault "no obstruction on $layer"
    continue
  }
  set rects [dict get $obstructions $layer]
  set holes [expr {[dict exists $cutouts $layer] ? [dict get $cutouts $layer] : {}}]
  dict set layer_cutouts $layer [llength $holes]

  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach rect [concat $rects [lmap hole $holes {lrange $hole 1 4}]] {
    lassign $rect x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      fault "an obstruction on $layer reaches outside the die"
    }
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  set open 0
  set covered {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set x [expr {($left + $right) / 2.0}]
    set column_rects [lmap rect $rects {
      if {[lindex $rect 0] < $x && [lindex $rect 2] > $x} {set rect} else continue
    }]
    set column_holes [lmap hole $holes {
      if {[lindex $hole 1] < $x && [lindex $hole 3] > $x} {set hole} else continue
    }]
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set y [expr {($bottom + $top) / 2.0}]
      set closed 0
      foreach rect $column_rects {
        if {[inside $x $y $rect]} {
          set closed 1
          break
        }
      }
      set pin ""
      foreach hole $column_holes {
        if {[inside $x $y [lrange $hole 1 4]]} {
          set pin [lindex $hole 0]
          break
        }
      }
      if {$closed && $pin ne ""} {
        dict set covered $pin 1
      } elseif {!$closed && $pin eq ""} {
        incr open
      }
    }
  }
  foreach pin [dict keys $covered] {
    fault "the obstruction on $layer covers the cut-out of $pin"
  }
  if {$open} {
    fault "the obstruction on $layer leaves $open parts of the die open outside the cut-outs"
  }
}
if {[dict exists $obstructions TopMetal2] || [string match "*LAYER TopMetal2 ;*" $lef]} {
  fault "TopMetal2 is used, but it belongs to the top"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

foreach key [lsort [dict keys $signal_layers]] {
  puts [format "lef: %-21s %3d pins" $key [llength [dict get $signal_layers $key]]]
}
dict for {name counts} $supply_rects {
  puts [format "lef: %-21s %3d straps on TopMetal1, %d rectangles" "supply $name" {*}$counts]
}
dict for {layer count} $layer_cutouts {
  puts [format "lef: %-21s %3d cut-outs, %d rectangles" "obstruction $layer" $count [llength [dict get $obstructions $layer]]]
}

if {[llength $faults]} {
  puts "[llength $faults] faults in $::env(VIEWS_LEF)"
  puts "FAIL"
  exit 1
}
puts "PASS"
