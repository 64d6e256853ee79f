# =============================================================================
# pin_map.tcl : signal pins, supply straps and pin cells
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set misses 0

proc miss {message} {
  puts "MISS  $message"
  incr ::misses
}

proc verdict {} {
  puts [expr {$::misses == 0 ? "PASS" : "FAIL"}]
  exit [expr {$::misses == 0 ? 0 : 1}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc bus_word {base first last} {
  return [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
}

# Bus bits in a row collapse to base[first:last]
proc compress {names} {
  set words {}
  set base  ""
  foreach name $names {
    set bit [regexp {^(.*)\[(\d+)\]$} $name -> name_base index]
    if {$bit && $base eq $name_base && abs($index - $last) == 1 &&
        ($step == 0 || $index - $last == $step)} {
      set step [expr {$index - $last}]
      set last $index
      continue
    }
    if {$base ne ""} {
      lappend words [bus_word $base $first $last]
      set base ""
    }
    if {$bit} {
      set base  $name_base
      set first $index
      set last  $index
      set step  0
    } else {
      lappend words $name
    }
  }
  if {$base ne ""} {
    lappend words [bus_word $base $first $last]
  }
  return [join $words " "]
}

proc range_text {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set sorted [lsort -real $values]
  set low  [format %.2f [lindex $sorted 0]]
  set high [format %.2f [lindex $sorted end]]
  return [expr {$low eq $high ? $low : "$low-$high"}]
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DESIGN)] || $::env(CHECK_DESIGN) eq ""} {
  puts "error: CHECK_DESIGN names no DEF or ODB"
  puts "FAIL"
  exit 1
}
set design_file $::env(CHECK_DESIGN)
if {![file readable $design_file]} {
  puts "error: CHECK_DESIGN: $design_file cannot be read"
  puts "FAIL"
  exit 1
}

set status [catch {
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
} message]
if {$status != 0 || [ord::get_db_block] eq "NULL"} {
  puts "error: $design_file cannot be loaded: $message"
  puts "FAIL"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts "design  $design_file"
puts "die     [um [$die dx]] x [um [$die dy]] um"

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

# The first pattern that matches a port takes it
set groups {
  clocks    {core_clk ring_clk}
  resets    {core_rst_n ring_rst_n}
  out_ready {out_ready}
  cap_*     {cap_*}
  out_*     {out_*}
  seq_*     {seq_*}
  ring_*    {ring_*}
  scan_*    {scan_*}
}

proc box_edge {box} {
  set die $::die
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

# Position along the edge: x on the south and north edges, y on the others
proc box_position {box edge} {
  if {$edge in {south north}} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

foreach {group patterns} $groups {
  set members($group) {}
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set owner ""
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set owner $group
        break
      }
    }
    if {$owner ne ""} {
      break
    }
  }
  if {$owner eq ""} {
    miss "$name belongs to no pin group"
    continue
  }

  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] == 0} {
    miss "$name has no pin shape"
    continue
  }

  set edges  {}
  set layers {}
  foreach box $boxes {
    lappend edges  [box_edge $box]
    lappend layers [[$box getTechLayer] getName]
  }
  set edges  [lsort -unique $edges]
  set layers [lsort -unique $layers]
  if {"none" in $edges} {
    miss "$name has a pin shape off the die edge"
    continue
  }
  if {[llength $edges] > 1} {
    miss "$name has pin shapes on the $edges edges"
    continue
  }
  set box   [lindex $boxes 0]
  set edge  [lindex $edges 0]
  set entry [dict create name $name group $owner edge $edge layer [join $layers ,] \
    position [box_position $box $edge] \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    size "[um [$box dx]] x [um [$box dy]]" io [$bterm getIoType]]
  lappend pins $entry
  lappend members($owner) $entry
}

# Pins run round the die from the west edge, each edge in rising position
proc by_position {a b} {
  set order {west south east north}
  set edge_a [lsearch -exact $order [dict get $a edge]]
  set edge_b [lsearch -exact $order [dict get $b edge]]
  if {$edge_a != $edge_b} {
    return [expr {$edge_a < $edge_b ? -1 : 1}]
  }
  return [expr {[dict get $a position] < [dict get $b position] ? -1 : 1}]
}

set pins [lsort -command by_position $pins]

puts ""
puts [format "%-10s %-6s %-7s %5s %11s %11s %12s %5s  %s" \
  group edge layer count "first (um)" "last (um)" "pitch (um)" runs order]
foreach {group patterns} $groups {
  set entries [lsort -command by_position $members($group)]
  if {[llength $entries] == 0} {
    miss "group $group has no pin"
    continue
  }
  set edges [lsort -unique [lmap entry $entries {dict get $entry edge}]]
  set layer [join [lsort -unique [lmap entry $entries {dict get $entry layer}]] ,]
  if {[llength $edges] > 1} {
    set counts [lmap edge $edges {llength [lsearch -all -exact [lmap entry $entries {dict get $entry edge}] $edge]}]
    set main   [lindex $edges [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]]
    set others {}
    foreach entry $entries {
      if {[dict get $entry edge] ne $main} {
        lappend others "[dict get $entry name] [dict get $entry edge]"
      }
    }
    miss "group $group has pins on the [join $edges {, }] edges, off the $main edge: [join $others {, }]"
    continue
  }
  set edge [lindex $edges 0]

  # A run ends where a pin of another group lies between two of this group
  set runs 0
  set previous ""
  foreach entry $pins {
    if {[dict get $entry edge] ne $edge} {
      continue
    }
    set group_here [dict get $entry group]
    if {$group_here eq $group && $previous ne $group} {
      incr runs
    }
    set previous $group_here
  }

  set positions [lmap entry $entries {dict get $entry position}]
  set steps {}
  for {set i 1} {$i < [llength $positions]} {incr i} {
    lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
  }
  puts [format "%-10s %-6s %-7s %5d %11.2f %11.2f %12s %5d  %s" $group $edge $layer \
    [llength $entries] [lindex $positions 0] [lindex $positions end] [range_text $steps] $runs \
    [compress [lmap entry $entries {dict get $entry name}]]]
}

puts ""
puts "first and last are pin centres along the edge (x on south and north, y on west and east);"
puts "runs counts the stretches of the edge that the group holds without a pin of another group"

puts ""
puts [format "%-22s %-4s %-6s %-7s %10s %10s  %s" pin dir edge layer "x (um)" "y (um)" "size (um)"]
foreach entry $pins {
  puts [format "%-22s %-4s %-6s %-7s %10.2f %10.2f  %s" [dict get $entry name] \
    [string range [string tolower [dict get $entry io]] 0 2] [dict get $entry edge] [dict get $entry layer] \
    [dict get $entry x] [dict get $entry y] [dict get $entry size]]
}

# -----------------------------------------------------------------------------
# Supply straps
# -----------------------------------------------------------------------------

puts ""
puts [format "%-4s %-10s %6s %10s %12s %10s %10s %12s %s" \
  net layer straps "width (um)" "pitch (um)" "first x" "last x" "y (um)" "pin shapes"]
set first_strap {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    miss "$net_name is not a special net"
    continue
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $box
      }
    }
  }
  if {[llength $straps] == 0} {
    miss "$net_name has no TopMetal1 strap"
    continue
  }

  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Every strap must be a pin over its whole length, because the top feeds it
  # there and the sign-off drop takes it as fed.
  set centres {}
  set widths  {}
  set low     {}
  set high    {}
  set bare    {}
  foreach box $straps {
    set vertical [expr {[$box dy] > [$box dx]}]
    lappend widths  [expr {($vertical ? [$box dx] : [$box dy]) / double($dbu)}]
    lappend centres [expr {($vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend low     [expr {($vertical ? [$box yMin] : [$box xMin]) / double($dbu)}]
    lappend high    [expr {($vertical ? [$box yMax] : [$box xMax]) / double($dbu)}]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
      lappend bare [format "(%s, %s)" [um [$box xMin]] [um [$box yMin]]]
    }
  }
  set centres [lsort -real $centres]
  set steps {}
  for {set i 1} {$i < [llength $centres]} {incr i} {
    lappend steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  }
  dict set first_strap $net_name [lindex $centres 0]
  puts [format "%-4s %-10s %6d %10s %12s %10.2f %10.2f %12s %d" $net_name TopMetal1 [llength $straps] \
    [range_text $widths] [range_text $steps] [lindex $centres 0] [lindex $centres end] \
    "[range_text $low] to [range_text $high]" [llength $pin_boxes]]
  if {[llength $bare] > 0} {
    miss "$net_name has [llength $bare] TopMetal1 straps that are not pins: [lrange $bare 0 4]"
  }
}
if {[dict size $first_strap] == 2} {
  puts [format "neighbouring VDD and VSS straps stand %.2f um apart, centre to centre" \
    [expr {abs([dict get $first_strap VSS] - [dict get $first_strap VDD])}]]
}

# -----------------------------------------------------------------------------
# Pin cells
# -----------------------------------------------------------------------------

proc area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Highest layer of the block's own wiring on a net
proc top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -
  }
  set top   -1
  set shape [odb::dbShape]
  set walk  [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {![$shape isVia]} {
      set top [expr {max($top, [lsearch -exact $::layer_order [[$shape getTechLayer] getName]])}]
    }
  }
  return [expr {$top < 0 ? "-" : [lindex $::layer_order $top]}]
}

puts ""
puts [format "%-22s %-4s %-7s %-7s %-40s %9s %9s %9s" \
  pin dir layer wiring "cells on the net" "gate um2" "diode um2" "drive um2"]
foreach {group patterns} $groups {
  set summary($group) [dict create ports 0 cells {} gate {} drive {} diodes 0 inputs 0 above 0 layers {}]
}
foreach entry $pins {
  set name  [dict get $entry name]
  set group [dict get $entry group]
  set io    [dict get $entry io]
  set net   [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    miss "$name is on no net"
    continue
  }

  set gate   0.0
  set diode  0.0
  set drive  0.0
  set loads  {}
  set driver ""
  foreach iterm [$net getITerms] {
    set mterm  [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    set cell   "[$master getName]/[$mterm getName]"
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode [expr {$diode + [area_sum [$mterm getDiffArea]]}]
    } elseif {[$iterm isOutputSignal]} {
      set driver $cell
      set drive  [expr {$drive + [area_sum [$mterm getDiffArea]]}]
    } elseif {[$mterm hasDefaultAntennaModel]} {
      set gate [expr {$gate + [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
      lappend loads $cell
    } else {
      miss "$name: $cell has no gate area in its LEF"
    }
  }
  if {$io eq "INPUT" && [llength $loads] == 0} {
    miss "$name drives no gate"
    continue
  }
  if {$io eq "OUTPUT" && $driver eq ""} {
    miss "$name has no driver"
    continue
  }

  if {$io eq "INPUT"} {
    set cells [join [lsort -unique $loads] ,]
    if {[llength $loads] > 1} {
      set cells "[llength $loads] pins: $cells"
    }
  } else {
    set cells $driver
  }
  set layer  [dict get $entry layer]
  set wiring [top_layer $net]
  puts [format "%-22s %-4s %-7s %-7s %-40s %9.4f %9.4f %9.4f" $name \
    [string range [string tolower $io] 0 2] $layer $wiring $cells $gate $diode $drive]

  dict incr summary($group) ports
  dict lappend summary($group) layers $wiring
  if {[lsearch -exact $layer_order $wiring] > [lsearch -exact $layer_order $layer]} {
    dict incr summary($group) above
  }
  if {$io eq "INPUT"} {
    dict incr summary($group) inputs
    dict lappend summary($group) gate $gate
    dict lappend summary($group) cells {*}[lmap load $loads {lindex [split $load /] 0}]
    if {$diode > 0} {
      dict incr summary($group) diodes
    }
  } else {
    dict lappend summary($group) drive $drive
    dict lappend summary($group) cells [lindex [split $driver /] 0]
  }
}

puts ""
puts [format "%-10s %5s %9s %7s %9s %-28s %5s  %s" \
  group ports "gate um2" diodes "drive um2" wiring above cells]
foreach {group patterns} $groups {
  set data $summary($group)
  if {[dict get $data ports] == 0} {
    continue
  }
  set wiring {}
  foreach layer $layer_order {
    if {$layer in [dict get $data layers]} {
      lappend wiring $layer
    }
  }
  puts [format "%-10s %5d %9s %7s %9s %-28s %5d  %s" $group [dict get $data ports] \
    [range_text [dict get $data gate]] "[dict get $data diodes]/[dict get $data inputs]" \
    [range_text [dict get $data drive]] [join $wiring ,] [dict get $data above] \
    [join [lsort -unique [dict get $data cells]] ,]]
}
puts ""
puts "gate: LEF gate area of the pins that the port drives; diode: diffusion of antenna cells on the"
puts "port net; drive: diffusion of the driving pin; wiring: highest layer of the block's wiring on the"
puts "net; above: ports whose wiring rises above the pin layer"

verdict
