# =============================================================================
# check_integration.tcl : trial top routed to the block abstract
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set fixture  $::env(INTEG_FIXTURE)
set work     $::env(INTEG_WORK)
set started  [clock milliseconds]
file mkdir $work

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "error: $text"
}

set_thread_count $::env(INTEG_THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(INTEG_LEF)

# A routed top can be read back instead, so that the checks below can be
# given a faulty one.
set routed_def [expr {[info exists ::env(INTEG_ROUTED)] ? $::env(INTEG_ROUTED) : ""}]
if {$routed_def ne ""} {
  read_def $routed_def
} else {
  read_verilog $fixture/rre_top.v
  link_design rre_top
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set inst  [$block findInst u_rre]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The margins are whole Metal2 and Metal3 pitches (0.48 and 0.42 um), so the
# block's pins stay on the top's tracks.
set margin_x 150.24
set margin_y 150.36
set width  [expr {[[$inst getMaster] getWidth] / double($dbu) + 2 * $margin_x}]
set height [expr {[[$inst getMaster] getHeight] / double($dbu) + 2 * $margin_y}]
if {$routed_def eq ""} {
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2

  $inst setOrigin [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set transform [$inst getTransform]
set outline   [$inst getBBox]

# Block pin shapes as {layer x0 y0 x1 y1} in the top, in database units
proc master_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $::transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# -----------------------------------------------------------------------------
# Top pins
# -----------------------------------------------------------------------------

# Each port gets a pin on the die edge facing its block pin, on the same layer
set nets {}
set locations {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    fault "block pin [$mterm getName] has no port of its own"
    continue
  }
  lassign [lindex [master_shapes $mterm] 0] layer x0 y0 x1 y1
  set pin_width  [expr {($x1 - $x0) / double($dbu)}]
  set pin_height [expr {($y1 - $y0) / double($dbu)}]
  set centre_x   [expr {($x0 + $x1) / 2.0 / $dbu}]
  set centre_y   [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {$x0 == [$outline xMin]} {
    set location [list [expr {$pin_width / 2}] $centre_y]
  } elseif {$x1 == [$outline xMax]} {
    set location [list [expr {$width - $pin_width / 2}] $centre_y]
  } elseif {$y0 == [$outline yMin]} {
    set location [list $centre_x [expr {$pin_height / 2}]]
  } elseif {$y1 == [$outline yMax]} {
    set location [list $centre_x [expr {$height - $pin_height / 2}]]
  } else {
    fault "block pin [$mterm getName] lies on no edge"
    continue
  }
  dict set locations [[lindex [$net getBTerms] 0] getName] [list $layer $location $pin_width $pin_height]
  dict set nets [$net getName] $mterm
}

# -----------------------------------------------------------------------------
# Supply grid and routing
# -----------------------------------------------------------------------------

if {$routed_def eq ""} {
  dict for {name pin} $locations {
    lassign $pin layer location pin_width pin_height
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
  }

  source $::env(INTEG_GRID)

  set_routing_layers -signal Metal2-Metal5
  global_route
  detailed_route -output_drc $work/drc.rpt

  write_db $work/rre_top.odb
  write_def $work/rre_top.def
}

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

# Metal of a via placed at x y, as {layer x0 y0 x1 y1}, cuts included
proc via_shapes {via x y} {
  lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Wires and vias of a routed net, each as a list of shapes that belong together
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      lappend pieces [via_shapes $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]]
    } else {
      lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $pieces
}

proc touching {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Layer spacing a shape of the given width keeps to a wide obstruction
proc required_spacing {layer width run} {
  set layer [$::tech findLayer $layer]
  if {[$layer hasV55SpacingRules]} {
    return [$layer findV55Spacing $width $run]
  }
  return [$layer getSpacing]
}

# Obstructions of the block by layer, in the top
set obstructions {}
foreach box [[$inst getMaster] getObstructions] {
  set rect [$box getBox]
  $transform apply $rect
  dict lappend obstructions [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Obstruction clearance of one metal shape: an empty text, or the fault
proc clearance {shape} {
  lassign $shape layer x0 y0 x1 y1
  if {![dict exists $::obstructions $layer] || [[$::tech findLayer $layer] getType] ne "ROUTING"} {
    return ""
  }
  foreach rect [dict get $::obstructions $layer] {
    lassign $rect ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      return "overlaps the obstruction on $layer at ([microns $x0], [microns $y0])"
    }
    if {$gap_x >= 0 && $gap_y >= 0} {
      set run 0
    } elseif {$gap_x >= 0} {
      set run [expr {min($y1, $oy1) - max($y0, $oy0)}]
    } else {
      set run [expr {min($x1, $ox1) - max($x0, $ox0)}]
    }
    set distance [expr {$gap_x >= 0 && $gap_y >= 0 ? hypot($gap_x, $gap_y) : max($gap_x, $gap_y)}]
    set width [expr {max(min($x1 - $x0, $y1 - $y0), min($ox1 - $ox0, $oy1 - $oy0))}]
    if {$distance < [required_spacing $layer $width $run]} {
      return "lies [microns $distance] um from the obstruction on $layer at ([microns $x0], [microns $y0])"
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Signal nets
# -----------------------------------------------------------------------------

# Every net must join its top pin to its block pin by its own metal, and keep
# clear of the block's obstructions.
set routed 0
set opens 0
set blocked 0
dict for {name mterm} $nets {
  set net [$block findNet $name]
  set pieces [wire_pieces $net]
  if {![llength $pieces]} {
    fault "$name has no wiring"
    incr opens
    continue
  }
  incr routed

  set near 0
  foreach piece $pieces {
    foreach shape $piece {
      set text [clearance $shape]
      if {$text ne ""} {
        fault "$name $text"
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  incr blocked $near

  set top_shapes {}
  foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend top_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pieces [linsert $pieces 0 $top_shapes [master_shapes $mterm]]

  # Pieces that share metal join, from the top pin on
  set reached [list 0]
  set pending [list 0]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    for {set other 0} {$other < [llength $pieces]} {incr other} {
      if {$other in $reached} {
        continue
      }
      set joined 0
      foreach a [lindex $pieces $current] {
        foreach b [lindex $pieces $other] {
          if {[touching $a $b]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        lappend reached $other
        lappend pending $other
      }
    }
  }
  if {1 ni $reached} {
    fault "$name: the wiring does not join the top pin to the block pin"
    incr opens
  }
}

# -----------------------------------------------------------------------------
# Router markers
# -----------------------------------------------------------------------------

set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
set report ""
if {$routed_def eq ""} {
  set file [open $work/drc.rpt]
  set report [string trim [read $file]]
  close $file
}
if {$markers || $report ne ""} {
  fault "the router left $markers markers, see $work/drc.rpt"
}

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------

# Block straps by net, each the full-length pin shape of its x span
set straps {}
foreach mterm [[$inst getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set spans {}
  foreach shape [master_shapes $mterm] {
    lassign $shape layer x0 y0 x1 y1
    set key "$x0 $x1"
    if {![dict exists $spans $key] || $y1 - $y0 > [lindex [dict get $spans $key] 3] - [lindex [dict get $spans $key] 1]} {
      dict set spans $key [list $x0 $y0 $x1 $y1]
    }
  }
  dict set straps [$mterm getName] [dict values $spans]
}

# TopVia2 cuts of each supply net on each strap, and TopMetal2 lines and
# TopMetal1 pads of the top for the checks below
set counts {}
set lines {}
dict for {supply rects} $straps {
  foreach rect $rects {
    dict set counts $supply $rect 0
  }
}
foreach supply [dict keys $straps] {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fault "the top has no net $supply"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
          lappend lines [list $supply [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach shape [via_shapes $via $x $y] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq "TopMetal1"} {
          set text [clearance $shape]
          if {$text ne ""} {
            fault "$supply TopVia2 pad $text"
          }
        }
        if {$layer ne "TopVia2"} {
          continue
        }
        set landed 0
        dict for {owner rects} $straps {
          foreach rect $rects {
            lassign $rect sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
              if {$owner ne $supply} {
                fault "a $supply cut at ([microns $x0], [microns $y0]) lands on a $owner strap"
              } else {
                dict set counts $supply $rect [expr {[dict get $counts $supply $rect] + 1}]
              }
              set landed 1
            }
          }
        }
        if {!$landed} {
          fault "a $supply cut at ([microns $x0], [microns $y0]) lands on no strap"
        }
      }
    }
  }
}

set least_cuts {}
dict for {supply rects} $counts {
  set values [dict values $rects]
  set bare [llength [lsearch -all -exact $values 0]]
  if {$bare} {
    fault "$bare of the [llength $values] $supply straps have no TopVia2"
  }
  dict set least_cuts $supply [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# TM2.b and TM2.bR between the top's TopMetal2 lines. Each pair that runs side
# by side for over 50 um with one line wider than 5 um must be 5 um apart,
# others 2 um.
set least_wide ""
foreach first $lines {
  lassign $first net_a ax0 ay0 ax1 ay1
  foreach second $lines {
    lassign $second net_b bx0 by0 bx1 by1
    if {$second eq $first || $ay0 > $by0 || ($ay0 == $by0 && $ax0 >= $bx0)} {
      continue
    }
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) / double($dbu)}]
    set run [expr {(min($ax1, $bx1) - max($ax0, $bx0)) / double($dbu)}]
    set wide [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) / double($dbu)}]
    if {$gap <= 0} {
      if {$net_a ne $net_b} {
        fault "TopMetal2 of $net_a and $net_b touch at y [microns $ay0]"
      }
      continue
    }
    set limit [expr {$wide > 5.0 && $run > 50.0 ? 5.0 : 2.0}]
    if {$wide > 5.0 && $run > 50.0 && ($least_wide eq "" || $gap < $least_wide)} {
      set least_wide $gap
    }
    if {$gap < $limit} {
      fault [format "TopMetal2 lines at y %s and %s are %.2f um apart, under %.1f um" \
        [microns $ay0] [microns $by0] $gap $limit]
    }
  }
}
if {![llength $lines]} {
  fault "the top has no TopMetal2 straps"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "integration: die %.2f x %.2f um, rre at (%.2f, %.2f)" $width $height $margin_x $margin_y]
puts [format "integration: %d of %d nets routed, %d open, %d near an obstruction" \
  $routed [dict size $nets] $opens $blocked]
puts "integration: router markers $markers"
dict for {supply figures} $least_cuts {
  puts [format "integration: %s TopVia2 cuts on %d straps, least %d, most %d" $supply {*}$figures]
}
puts [format "integration: %d TopMetal2 straps, least spacing of wide straps %s um" [llength $lines] \
  [expr {$least_wide eq "" ? "none" : [format %.2f $least_wide]}]]
puts [format "integration: %.1f s" $seconds]

if {[llength $faults]} {
  puts "[llength $faults] faults"
  puts "FAIL"
  exit 1
}
puts "PASS"
