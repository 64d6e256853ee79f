# =============================================================================
# eco_change.tcl : release 1.2 timing change on the filled layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

# Each step starts from the database of the step before it.
set step     $::env(ECO_STEP)
set previous [dict get {cones eco_0_start place eco_1_cones route eco_2_place repair eco_3_route} $step]
load_design $previous.odb eco_0_start.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count 8

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets of a buffer tree from its root down, the root included
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Clock leaves of the registers that an input port reaches through buffers
# alone. Their hold from the port has no logic to spare, so the ECO adds no
# load to these leaves or to the nets that drive them.
proc port_leaves {} {
  set leaves {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [loads_of [lindex $nets $index]] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
          set clock [[$inst findITerm CLK] getNet]
          if {$clock ne "NULL"} {
            dict set leaves $clock 1
          }
        }
      }
    }
  }
  return $leaves
}

proc drives_port_leaf {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [dict exists $::port_leaves [[$inst findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

# A new leaf where every leaf is full: a copy of a full leaf's buffer on the
# same parent net, set at the new cell, so that its flops see about the
# arrival of that leaf's flops. The parent must have room under the fanout
# limit, and the full leaf is the one whose parent's driver lies nearest
# the new cell, since the parent's new wire to the copy sets the slew at
# the copy's input. A buf_16 leaf is copied as a buf_8, which drives the
# few flops of a new leaf as well: five buf_16 copies on one buf_8 parent,
# 386 to 680 um away, read up to 244.2 ps at their inputs, and 239.0 ps
# with the parent nearest the new cell. Where a full leaf's parent is full
# too but its grandparent has room, the parent is copied onto the
# grandparent at the new cell and the leaf onto that copy, which keeps the
# depth of the tree; the attach point whose driver lies nearest the new
# cell is taken of both kinds. With parents alone, the tree near the
# timing unit ran out of room, new flops hung on leaves with room up to
# 560 um away, and 140 pins read over 150 ps, up to 243.8 ps.
proc copy_buffer {model parent_net location} {
  set name eco1_leaf_[llength $::grown_leaves]
  set master [$model getMaster]
  if {[$master getName] eq "sg13g2_buf_16"} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType [[[$model findITerm X] getNet] getSigType]
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setOrient R0
  $buffer setPlacementStatus PLACED
  lappend ::grown_leaves $buffer
  return $net
}

proc grow_leaf {nets_name pin inst} {
  upvar $nets_name nets
  set best ""
  foreach net $nets {
    set loads [loads_of $net]
    if {[llength $loads] < 8} {
      continue
    }
    set sinks 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        incr sinks
      }
    }
    set driver [driver_of $net]
    if {$sinks == 0 || $driver eq "" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [drives_port_leaf $parent]} {
      continue
    }
    set parent_driver [driver_of $parent]
    if {$parent_driver eq ""} {
      continue
    }
    if {[llength [loads_of $parent]] < 8} {
      set attach [list [$driver getInst] "" $parent]
      set score [distance [centre [$parent_driver getInst]] [centre $inst]]
    } else {
      if {![is_buffer [$parent_driver getInst]]} {
        continue
      }
      set grand [[[$parent_driver getInst] findITerm A] getNet]
      if {$grand eq "NULL" || [llength [loads_of $grand]] >= 8 || [drives_port_leaf $grand]} {
        continue
      }
      set grand_driver [driver_of $grand]
      if {$grand_driver eq ""} {
        continue
      }
      set attach [list [$driver getInst] [$parent_driver getInst] $grand]
      set score [distance [centre [$grand_driver getInst]] [centre $inst]]
    }
    if {$best eq "" || $score < $best_score} {
      set best       $attach
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no leaf with room for [$inst getName]/$pin, and no full leaf whose parent or grandparent has room"
  }
  lassign $best leaf parent attach_net
  if {$parent ne ""} {
    set attach_net [copy_buffer $parent $attach_net [$inst getLocation]]
  }
  set net [copy_buffer $leaf $attach_net [$inst getLocation]]
  dict set ::grown_nets $net 1
  lappend nets $net
  return $net
}

# The leaf of a tree nearest a cell that still has room under the fanout
# limit, or a new one. A leaf must drive flops, since clock gates have a
# CLK pin too and hang on the trunk. Every new flop is counted on its leaf
# at once. Given the leaves' clock arrivals, the latest leaf within 100 um
# is taken. A clock leaf with room beyond leaf_reach gives way to a new
# leaf at the flop where a full leaf's parent has room, since a buf_4 leaf
# drove flops 720 um away at 263 ps.
proc nearest_leaf {nets_name pin inst {arrivals {}}} {
  upvar $nets_name nets
  set best ""
  set candidates {}
  foreach net $nets {
    set sinks 0
    set loads [loads_of $net]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        incr sinks
      }
    }
    if {($sinks == 0 && ![dict exists $::grown_nets $net]) || [llength $loads] >= 8 ||
        [dict exists $::port_leaves $net]} {
      continue
    }
    set score [distance [centre [[driver_of $net] getInst]] [centre $inst]]
    if {$best eq "" || $score < $best_score} {
      set best       $net
      set best_score $score
    }
    if {[dict exists $arrivals $net] && $score < 100 * $::dbu} {
      lappend candidates [list [dict get $arrivals $net] $net]
    }
  }
  if {$best eq ""} {
    return [grow_leaf nets $pin $inst]
  }
  if {[llength $candidates] > 0} {
    return [lindex [lsort -real -decreasing -index 0 $candidates] 0 1]
  }
  if {$pin eq "CLK" && $best_score > $::leaf_reach * $::dbu && ![catch {grow_leaf nets $pin $inst} grown]} {
    return $grown
  }
  return $best
}

# Pins and places of every routed net, to find those an edit touches
proc routed_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend places [$bterm getName]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc save_pins {file} {
  set out [open $::env(RESULTS_DIR)/$file w]
  dict for {name places} [routed_pins] {
    puts $out [list $name $places]
  }
  close $out
}

# Wires go from each net whose pins differ from the saved ones, and each net
# without wire is routed. Returns the count of nets the router takes on.
proc clear_touched {file} {
  set saved {}
  set in [open $::env(RESULTS_DIR)/$file]
  while {[gets $in line] >= 0} {
    dict set saved [lindex $line 0] [lindex $line 1]
  }
  close $in
  set now [routed_pins]
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      incr count
    } elseif {![dict exists $saved $name] || [dict get $saved $name] ne [dict get $now $name]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The SDC is read as sign-off reads it, in one mode at a time.
proc read_mode {mode {parasitics extracted}} {
  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  } else {
    estimate_parasitics -$parasitics
  }
}

# Decap and fill give way where cells that repair adds need room: in the
# bin of each cell first, then in rings of bins around it, until the free
# area there is half again their area. A bin is 32 sites by 4 rows.
proc make_room {cells} {
  set width  [expr {32 * 480}]
  set height [expr {4 * 3780}]
  set need {}
  set placing {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    dict incr need [list [expr {$x / $width}] [expr {$y / $height}]] \
      [expr {3 * [$master getWidth] * [$master getHeight] / 2}]
    dict set placing $inst 1
  }
  set fillers {}
  set used {}
  foreach inst [$::block getInsts] {
    if {[dict exists $placing $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set key    [list [expr {$x / $width}] [expr {$y / $height}]]
    set master [$inst getMaster]
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
    if {[is_filler $inst]} {
      dict lappend fillers $key $inst
    }
  }
  set removed 0
  dict for {key wanted} $need {
    lassign $key column row
    set gained [expr {$width * $height - ([dict exists $used $key] ? [dict get $used $key] : 0)}]
    for {set ring 0} {$gained < $wanted && $ring < 20} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $fillers [list $i $j]]} {
            continue
          }
          set left {}
          foreach inst [dict get $fillers [list $i $j]] {
            if {$gained >= $wanted} {
              lappend left $inst
              continue
            }
            set master [$inst getMaster]
            set gained [expr {$gained + [$master getWidth] * [$master getHeight]}]
            odb::dbInst_destroy $inst
            incr removed
          }
          dict set fillers [list $i $j] $left
        }
      }
    }
  }
  return $removed
}

# Every placed cell but the given ones is locked, and is checked to stand
# where it stood when it is unlocked.
proc lock_others {cells} {
  set movable {}
  foreach inst $cells {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst [$inst getLocation]
    }
  }
  return $locked
}

proc unlock {locked} {
  set moved {}
  foreach {inst location} $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    error "[llength $moved] locked cells moved: [lrange $moved 0 9]"
  }
}

proc place_only {cells {global ""}} {
  set locked [lock_others $cells]
  if {$global eq "wire"} {
    global_placement -incremental -density 0.95 -skip_io
  } elseif {$global eq "timing"} {
    global_placement -incremental -timing_driven -density 0.95 -skip_io
  }
  detailed_placement
  unlock $locked
  check_placement -verbose
}

proc count_cells {} {
  set cells 0
  set fillers 0
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      incr fillers
    } else {
      incr cells
    }
  }
  return [list $cells $fillers]
}

# Scan flops and scan outputs that a net reaches through buffers, inverter
# pairs and hold delay cells. Timing repair has split some chain nets with
# inverter pairs, so the walk keeps count of the inversions.
proc scan_loads {net} {
  set found {}
  set todo [list $net 0]
  set seen {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo current inverted]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {!$inverted && [string match {scan_out*} [$bterm getName]]} {
        lappend found port
      }
    }
    foreach iterm [loads_of $current] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$inverted} {
          error "[$inst getName] takes an inverted scan input"
        }
        lappend found $inst
      } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master] ||
                [string match {sg13g2_inv_*} $master]} {
        set output [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        if {$output ne "NULL"} {
          lappend todo $output [expr {$inverted ^ [string match {sg13g2_inv_*} $master]}]
        }
      }
    }
  }
  return $found
}

proc chain_flops {k} {
  set flops {}
  set next [scan_loads [[$::block findBTerm "scan_in\[$k\]"] getNet]]
  while {$next ne "port"} {
    if {[llength $next] != 1} {
      error "chain $k forks or breaks after [llength $flops] flops: $next"
    }
    lappend flops $next
    set next [scan_loads [[$next findITerm Q] getNet]]
  }
  return $flops
}

# Standard cells of the release that are still in the design
proc start_cells {} {
  set names {}
  set in [open $::env(RESULTS_DIR)/eco_0_cells.txt]
  while {[gets $in name] >= 0} {
    if {[$::block findInst $name] ne "NULL"} {
      lappend names $name
    }
  }
  close $in
  return $names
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

proc summary {name lines} {
  set out [open $::env(REPORTS_DIR)/$name w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

if {$step eq "cones"} {
  lassign [count_cells] start_count start_fillers
  save_pins eco_0_pins.txt
  set out [open $::env(RESULTS_DIR)/eco_0_cells.txt w]
  foreach inst [$block getInsts] {
    if {![is_filler $inst] && [[$inst getMaster] getType] eq "CORE"} {
      puts $out [$inst getName]
    }
  }
  close $out

  # The fill of the start is drawn again around the new wires later.
  set fills 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
  }

  source $::env(ECO_CONES)

  # Leaves are read where the layout drives them: at a register's output, a
  # gate's clock, a macro pin or an input port.
  set nets {}
  foreach leaf $::eco_leaves {
    lassign $leaf name kind owner pin
    if {$kind eq "port"} {
      set net [[$block findBTerm $owner] getNet]
    } else {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        error "leaf $owner of $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
      error "leaf $owner/$pin of $name drives no net"
    }
    dict set nets $name $net
  }

  proc eco_net {name} {
    upvar nets nets
    if {![dict exists $nets $name]} {
      set eco_name eco1_[string map {\[ _ \] _ . _ $ _} [string trim $name _]]
      if {[$::block findNet $eco_name] ne "NULL"} {
        error "net $eco_name is in the layout already"
      }
      dict set nets $name [odb::dbNet_create $::block $eco_name]
    }
    return [dict get $nets $name]
  }

  set added {}
  foreach cell $::eco_cells {
    lassign $cell name master pins
    set eco_name eco1_[string trim $name _]
    if {[$block findInst $eco_name] ne "NULL"} {
      error "cell $eco_name is in the layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $eco_name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend added $inst
  }

  # New registers keep their names and are built as scan flops. The layout
  # holds a bracket inside a name escaped, as the flow read it from the
  # netlist, and a new name must follow, or readers of the DEF and of its
  # parasitics take the brackets as a bus index and miss the cell.
  set flops {}
  foreach flop $::eco_flops {
    lassign $flop name master clock reset pins
    if {[$block findInst $name] ne "NULL"} {
      error "register $name is in the layout already"
    }
    set name [string map {\[ \\\[ \] \\\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend flops $inst
  }

  # The changed registers and gates take their new inputs, and what drove
  # the old ones goes once nothing reads it.
  set dead {}
  foreach sink $::eco_sinks {
    lassign $sink name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    lappend dead [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net]
  }
  set swept {}
  set gone  {}
  while {[llength $dead] > 0} {
    set net  [lindex $dead end]
    set dead [lrange $dead 0 end-1]
    if {[dict exists $gone $net] || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend dead [$iterm getNet]
        }
      }
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
  }

  global_connect
  write_db $::env(RESULTS_DIR)/eco_1_cones.odb
  summary eco_cones.rpt [list \
    [format "%-30s %8d" "start cells" $start_count] \
    [format "%-30s %8d" "start decap and fill cells" $start_fillers] \
    [format "%-30s %8d" "metal fill shapes removed" $fills] \
    [format "%-30s %8d" "cone cells added" [llength $added]] \
    [format "%-30s %8d" "registers added" [llength $flops]] \
    [format "%-30s %8d" "register and gate pins rewired" [llength $::eco_sinks]] \
    [format "%-30s %8d" "cells swept" [llength $swept]]]
  set out [open $::env(REPORTS_DIR)/eco_swept.rpt w]
  puts $out [join [lsort $swept] \n]
  close $out
}

# -----------------------------------------------------------------------------
# Placement, clock, reset and scan
# -----------------------------------------------------------------------------

if {$step eq "place"} {
  set new_cells {}
  set new_flops {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend new_cells $inst
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_flops $inst
      }
    }
  }

  # Decap and fill give way in a disc around the mean place of the cells
  # that the new ones connect to, until it holds 2.5 times their area.
  # Packed tighter, the new wires overflowed the routing around the timing
  # unit, and repair found no room to size cells.
  set sum_x 0
  set sum_y 0
  set count 0
  set area  0
  foreach inst $new_cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [centre [$other getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
  }
  set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  set room_share 2.5
  set keyed {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      lassign [centre $inst] x y
      lappend keyed [list [expr {hypot($x - [lindex $middle 0], $y - [lindex $middle 1])}] $inst]
    }
  }
  set freed   0.0
  set removed 0
  foreach pair [lsort -real -index 0 $keyed] {
    if {$freed >= $room_share * $area} {
      break
    }
    lassign $pair radius inst
    set master [$inst getMaster]
    set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
    incr removed
  }

  # The placer spreads the new cells over the room with every other cell
  # locked, and the legalizer sets them on sites.
  foreach inst $new_cells {
    $inst setLocation {*}$middle
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
  place_only $new_cells wire

  set outside 0
  foreach inst $new_cells {
    lassign [centre $inst] x y
    if {hypot($x - [lindex $middle 0], $y - [lindex $middle 1]) > $radius} {
      incr outside
    }
  }

  # Clock from the nearest leaf of the core_clk tree ahead of the gates, and
  # reset and scan enable from the nearest leaves of their buffer trees.
  source $::env(ECO_CONES)
  set ::grown_leaves {}
  set ::leaf_reach   150
  set ::grown_nets   {}
  set ::port_leaves  [port_leaves]
  set clock_leaves  [tree_nets [[$block findBTerm core_clk] getNet]]

  # The ungated leaves come early, about 0.18 ns before the gated registers
  # of the timing unit that start the new paths, so the new flops take the
  # latest leaf near them.
  read_mode func placement
  set clock_arrivals {}
  foreach net $clock_leaves {
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        dict set clock_arrivals $net [pin_arrival [get_pins [[$iterm getInst] getName]/CLK] core_clk slow]
        break
      }
    }
  }
  set enable_leaves [tree_nets [[$block findBTerm scan_en] getNet]]
  set reset_leaves  {}
  foreach flop $::eco_flops {
    lassign $flop name master clock reset
    if {$clock ne "port core_clk"} {
      error "$name is clocked from $clock, not from the core_clk port"
    }
    if {![dict exists $reset_leaves $reset]} {
      set net [[[$block findInst $reset] findITerm RESET_B] getNet]
      while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      dict set reset_leaves $reset [tree_nets $net]
    }
    set inst [$block findInst $name]
    set leaves [dict get $reset_leaves $reset]
    [$inst findITerm CLK]     connect [nearest_leaf clock_leaves CLK $inst $clock_arrivals]
    [$inst findITerm SCE]     connect [nearest_leaf enable_leaves SCE $inst]
    [$inst findITerm RESET_B] connect [nearest_leaf leaves RESET_B $inst]
    dict set reset_leaves $reset $leaves
  }

  # New leaves are placed with the new cells
  set new_cells [concat $new_cells $::grown_leaves]
  set out [open $::env(REPORTS_DIR)/eco_leaves.rpt w]
  foreach buffer $::grown_leaves {
    puts $out "[$buffer getName] [[$buffer getMaster] getName] [[[$buffer findITerm X] getNet] getSigType]"
  }
  close $out

  # The new flops form one stretch, nearest first, spliced into the core_clk
  # chain at the flop nearest to them. Chain 0 is the ring_clk chain.
  set chains {}
  for {set k 0} {$k < 8} {incr k} {
    lappend chains [chain_flops $k]
  }
  set flop_middle [list [expr {[tcl::mathop::+ {*}[lmap inst $new_flops {lindex [centre $inst] 0}]] / [llength $new_flops]}] \
                        [expr {[tcl::mathop::+ {*}[lmap inst $new_flops {lindex [centre $inst] 1}]] / [llength $new_flops]}]]
  set best ""
  for {set k 1} {$k < 8} {incr k} {
    set chain [lindex $chains $k]
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
      set score [distance [centre [lindex $chain $index]] $flop_middle]
      if {$best eq "" || $score < $best_score} {
        lassign [list $k $index $score] best best_index best_score
      }
    }
  }
  set after  [lindex $chains $best $best_index]
  set before [lindex $chains $best [expr {$best_index + 1}]]
  set stretch {}
  set left $new_flops
  set point [centre $after]
  while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    foreach inst $left {
      if {[distance [centre $inst] $point] < [distance [centre $nearest] $point]} {
        set nearest $inst
      }
    }
    lappend stretch $nearest
    set left  [lsearch -all -inline -not -exact $left $nearest]
    set point [centre $nearest]
  }
  set scan_in [[$before findITerm SCD] getNet]
  [$before findITerm SCD] disconnect
  foreach inst $stretch {
    [$inst findITerm SCD] connect $scan_in
    set scan_in [[$inst findITerm Q] getNet]
  }
  [$before findITerm SCD] connect $scan_in

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set total_before [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
  set total_after 0
  for {set k 0} {$k < 8} {incr k} {
    set chain [chain_flops $k]
    incr total_after [llength $chain]
    puts $report [format "chain %d  %5d flops  first %s  last %s" $k [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $report
  if {$total_after != $total_before + [llength $new_flops]} {
    error "the chains hold $total_after flops, not $total_before and [llength $new_flops] new"
  }

  # Timing-driven placement and repair of the new cells alone. Every other
  # cell keeps its place and its size, so repair may only buffer their nets.
  read_mode func placement
  set_dont_use $::env(DONT_USE_CELLS)
  set new_names {}
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set kept [start_cells]
  set_dont_touch [get_cells $kept]

  # A free site on each side of the new cells gives repair room to size them
  # without moving the release's cells.
  set new_set [get_cells [dict keys $new_names]]
  set_placement_padding -instances $new_set -left 1 -right 1
  place_only $new_cells timing
  set_placement_padding -instances $new_set -left 0 -right 0
  estimate_parasitics -placement

  # Routed, the new paths came out about 0.05 ns slower than placed, and
  # the filled rows leave repair no room to size cells later, so they are
  # repaired here with margin.
  set placed_margin 0.1
  set locked [lock_others $new_cells]
  repair_timing -setup -setup_margin $placed_margin -skip_cell_moves -skip_remap -skip_pin_swap -verbose
  unlock $locked
  set kept_names {}
  foreach name $kept {
    dict set kept_names $name 1
  }
  set repair_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![dict exists $kept_names [$inst getName]] &&
        ![is_filler $inst] && [[$inst getMaster] getType] eq "CORE"} {
      lappend repair_cells $inst
    }
  }
  place_only [concat $new_cells $repair_cells]

  # Annealing the new cells along the late paths gained about half a
  # nanosecond over the repaired placement.
  set locked [lock_others [concat $new_cells $repair_cells]]
  improve_placement
  unlock $locked
  check_placement -verbose
  unset_dont_touch [get_cells $kept]

  write_db $::env(RESULTS_DIR)/eco_2_place.odb

  read_mode shift placement
  set shift_hold [lindex [corner_slack fast min] 0]
  read_mode func placement
  report_stage eco_place [list \
    [format "%-30s %8.3f ns" "shift hold WNS fast" $shift_hold] \
    [format "%-30s %8d" "cells placed" [llength $new_cells]] \
    [format "%-30s %8d" "cells added by repair" [llength $repair_cells]] \
    [format "%-30s %8d" "leaf buffers added" [llength $::grown_leaves]] \
    [format "%-30s %8d" "decap and fill removed" $removed] \
    [format "%-30s %8.0f um" "radius of the room" [expr {$radius / $dbu}]] \
    [format "%-30s %8d" "placed outside it" $outside] \
    [format "%-30s %8s" "scan stretch in chain" "$best after [$after getName]"]]
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Decap goes back into the gaps ahead of the router, as in the release.
if {$step eq "route"} {
  global_route -start_incremental
  filler_placement -prefix eco_FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  check_placement
  global_connect

  set rerouted [clear_touched eco_0_pins.txt]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_3_route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $::env(RESULTS_DIR)/eco_3_route.odb

  read_mode shift
  set shift_hold [lindex [corner_slack fast min] 0]
  read_mode func
  report_stage eco_route [list \
    [format "%-30s %8.3f ns" "shift hold WNS fast" $shift_hold] \
    [format "%-30s %8d" "nets routed again" $rerouted] \
    [format "%-30s %8d" "router DRC markers" [router_markers eco_3_route_drc.rpt]] \
    [format "%-30s %8d" "antenna violations" [check_antennas]]]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Only cells that repair adds or resizes may move, and only the nets whose
# pins that changes are routed again.
if {$step eq "repair"} {
  read_mode shift
  set shift_hold [lindex [corner_slack fast min] 0]
  set shift_misses [expr {$shift_hold < $::env(ECO_HOLD_MARGIN)}]
  read_mode func
  set func_misses [expr {[lindex [corner_slack slow max] 0] < $::env(ECO_SETUP_MARGIN) ||
                         [lindex [corner_slack slow min] 0] < $::env(ECO_HOLD_MARGIN) ||
                         [lindex [corner_slack fast min] 0] < $::env(ECO_HOLD_MARGIN)}]
  set antennas [check_antennas]

  set rerouted 0
  set repaired {}
  if {$shift_misses || $func_misses || $antennas > 0} {
    set_dont_use $::env(DONT_USE_CELLS)
    save_pins eco_3_pins.txt
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The release's cells keep their places and sizes, so repair may only
    # size the new cells and buffer nets.
    set kept [start_cells]
    set kept_names {}
    foreach name $kept {
      dict set kept_names $name 1
    }
    set_dont_touch [get_cells $kept]
    set eco_cells {}
    foreach inst [$block getInsts] {
      if {![dict exists $kept_names [$inst getName]] && ![is_filler $inst]} {
        lappend eco_cells $inst
      }
    }
    set locked [lock_others $eco_cells]

    global_route -start_incremental
    if {$shift_misses} {
      read_mode shift
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -verbose
      read_mode func
    }
    if {$func_misses} {
      repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
        -skip_cell_moves -skip_remap -skip_pin_swap -verbose
    }
    if {$antennas > 0} {
      repair_antennas sg13g2_antennanp
    }
    unlock $locked
    unset_dont_touch [get_cells $kept]

    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
      }
    }
    if {[llength $repaired] > 0} {
      make_room $repaired
      place_only $repaired
      filler_placement -prefix eco_FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
      check_placement
      global_connect
    }
    set rerouted [clear_touched eco_3_pins.txt]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_4_repair_drc.rpt -droute_end_iter 64 -verbose 1
  } else {
    file copy -force $::env(REPORTS_DIR)/eco_3_route_drc.rpt $::env(REPORTS_DIR)/eco_4_repair_drc.rpt
  }

  global_connect
  write_db  $::env(RESULTS_DIR)/5_4_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

  read_mode shift
  set shift_hold [lindex [corner_slack fast min] 0]
  read_mode func
  report_stage eco_repair [list \
    [format "%-30s %8.3f ns" "shift hold WNS fast" $shift_hold] \
    [format "%-30s %8d" "cells added or resized" [llength $repaired]] \
    [format "%-30s %8d" "nets routed again" $rerouted] \
    [format "%-30s %8d" "router DRC markers" [router_markers eco_4_repair_drc.rpt]] \
    [format "%-30s %8d" "antenna violations" [check_antennas]]]
}
