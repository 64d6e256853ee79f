# =============================================================================
# check_layout.tcl : placed design against floorplan and scan targets
# =============================================================================

set placed_def   $::env(CHECK_DEF)
set stitched_def $::env(CHECK_START_DEF)
set settings     $::env(CHECK_CONFIG)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set misses 0

proc result {ok name detail} {
  global misses
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "MISS  %-22s %s" $name $detail]
    incr misses
  }
}

foreach path [list $placed_def $stitched_def {*}$settings] {
  if {![file readable $path]} {
    puts "MISS  input                  $path cannot be read"
    exit 1
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set halo  [expr {20 * $dbu}]

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# CHECK_CONFIG may list several settings files, a later one setting a value
# over an earlier one as make includes them.
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer($name) none
  foreach file_name $settings {
    set config [read [open $file_name]]
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S+)" $config -> value]} {
      set layer($name) $value
    }
  }
}
set low  [lsearch -exact $signal_layers $layer(MIN_ROUTING_LAYER)]
set high [lsearch -exact $signal_layers $layer(MAX_ROUTING_LAYER)]
result [expr {$low >= 0 && $high == 4}] "routing layers" \
  "$layer(MIN_ROUTING_LAYER) to $layer(MAX_ROUTING_LAYER), allowed Metal1 to Metal5 with Metal5 on top"

# The grid is read from the layout itself: rails on Metal1, straps on Metal5
# and TopMetal1, block pins on TopMetal1.
set grid_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
result [expr {$grid_layers eq {Metal1 Metal5 TopMetal1}}] "grid layers" "[join $grid_layers {, }]"

set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]:[$bterm getSigType]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set bad_pins {}
foreach entry $pin_layers {
  lassign [split $entry :] name type
  if {($type in {POWER GROUND} && $name ne "TopMetal1") ||
      ($type ni {POWER GROUND} && $name ni $signal_layers)} {
    lappend bad_pins $entry
  }
}
result [expr {[llength $bad_pins] == 0}] "pin layers" "[join $pin_layers {, }]"

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set aspect      [expr {$die_width / $die_height}]
if {[info exists ::env(CHECK_ASPECT_RANGE)] && $::env(CHECK_ASPECT_RANGE) ne ""} {
  lassign $::env(CHECK_ASPECT_RANGE) aspect_low aspect_high
  result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] "outline" \
    [format "die %.2f x %.2f um, %.3f to 1, allowed %g to %g" $die_width $die_height $aspect $aspect_low $aspect_high]
} else {
  result [expr {abs($aspect - 1.5) <= 0.01}] "outline" \
    [format "die %.2f x %.2f um, %.3f to 1" $die_width $die_height $aspect]
}
if {[info exists ::env(CHECK_DIE_AREA_MAX)] && $::env(CHECK_DIE_AREA_MAX) ne ""} {
  set die_area [expr {$die_width * $die_height}]
  result [expr {$die_area <= $::env(CHECK_DIE_AREA_MAX)}] "die area" \
    [format "%.0f um2, at most %.0f" $die_area $::env(CHECK_DIE_AREA_MAX)]
}

# Starting utilization counts the cells of the design as it was stitched,
# after the first global placement and before any repair.
set start_area 0.0
set start_macro_area 0.0
set in_components 0
set def_file [open $stitched_def]
while {[gets $def_file line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^\s*END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst_name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      result 0 "start components" "$master_name of $inst_name is not in the LEF"
      continue
    }
    set start_area [expr {$start_area + [master_area $master]}]
    if {[$master getType] eq "BLOCK"} {
      set start_macro_area [expr {$start_macro_area + [master_area $master]}]
    }
  }
}
close $def_file
# A faster grade in the frozen outline starts from its own netlist, so
# CHECK_START_UTILIZATION gives its figure in place of the outline's 53%.
set start_target 53.0
if {[info exists ::env(CHECK_START_UTILIZATION)] && $::env(CHECK_START_UTILIZATION) ne ""} {
  set start_target $::env(CHECK_START_UTILIZATION)
}
set start_util [expr {100.0 * $start_area / $core_area}]
result [expr {abs($start_util - $start_target) <= 0.5}] "start utilization" \
  [format "%.2f %% of %.0f um2 core, target %g +/- 0.5" $start_util $core_area $start_target]

set placed_area 0.0
set placed_macro_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set placed_macro_area [expr {$placed_macro_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "INFO  %-22s %.2f %% after repair" "placed utilization" [expr {100.0 * $placed_area / $core_area}]]

# Row density is the standard-cell area over the rows left outside the
# macros' halos, where the placer can put cells.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set start_row_density  [expr {100.0 * ($start_area - $start_macro_area) / $row_area}]
set placed_row_density [expr {100.0 * ($placed_area - $placed_macro_area) / $row_area}]
if {[info exists ::env(CHECK_ROW_DENSITY)] && $::env(CHECK_ROW_DENSITY) ne ""} {
  result [expr {abs($start_row_density - $::env(CHECK_ROW_DENSITY)) <= 0.5}] "start row density" \
    [format "%.2f %% of %.0f um2 of rows, target %g +/- 0.5" $start_row_density $row_area $::env(CHECK_ROW_DENSITY)]
} else {
  puts [format "INFO  %-22s %.2f %% of %.0f um2 of rows" "start row density" $start_row_density $row_area]
}
puts [format "INFO  %-22s %.2f %% after repair" "placed row density" $placed_row_density]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set macros {}
foreach {name orient edge_x edge_y where} {
  u_rec_target R0 west north "in the north-west corner"
  u_rec_inner  R0 east north "in the north-east corner"
  u_rec_outer  MX west south "in the south-west corner"
  u_rec_layer  MX east south "in the south-east corner"
  u_result     R0 east band  "against the east edge"
} {
  set found [find_macro *${name}*]
  if {[llength $found] != 1} {
    result 0 $name "expected one macro, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  lappend macros $inst
  set ok [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  switch $edge_x {
    west { set ok [expr {$ok && [$box xMin] == [$core xMin]}] }
    east { set ok [expr {$ok && [$box xMax] == [$core xMax]}] }
  }
  switch $edge_y {
    north { set ok [expr {$ok && [$box yMax] == [$core yMax]}] }
    south { set ok [expr {$ok && [$box yMin] == [$core yMin]}] }
  }
  result $ok $name "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]) to\
    ([um [$box xMax]], [um [$box yMax]]), wanted $orient $where of the core"
  set macro($name) $inst
}

if {[info exists macro(u_result)] && [info exists macro(u_rec_layer)] && [info exists macro(u_rec_inner)]} {
  set box [$macro(u_result) getBBox]
  set ok [expr {[$box yMin] >= [[$macro(u_rec_layer) getBBox] yMax] + 2 * $halo &&
                [$box yMax] <= [[$macro(u_rec_inner) getBBox] yMin] - 2 * $halo}]
  result $ok "u_result band" "between the east records with both halos clear"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set intruders {}
set outside   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach inst_macro $macros {
    set mbox [$inst_macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] "halos" \
  "[llength $intruders] cells within 20 um of a macro [lrange $intruders 0 4]"
result [expr {[llength $outside] == 0}] "core" "[llength $outside] cells outside the core [lrange $outside 0 4]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set middle_low  [expr {[$die yMin] + [$die dy] / 3}]
set middle_high [expr {[$die yMax] - [$die dy] / 3}]
set middle_text "middle"

# In a low band the stream pins stand under the output record, outside the
# middle third, so CHECK_EDGE_BAND holds the edge pins to the band between
# the records' pin edges instead.
if {[info exists ::env(CHECK_EDGE_BAND)] && $::env(CHECK_EDGE_BAND) eq "1" &&
    [info exists macro(u_rec_layer)] && [info exists macro(u_rec_inner)]} {
  set middle_low  [[$macro(u_rec_layer) getBBox] yMax]
  set middle_high [[$macro(u_rec_inner) getBBox] yMin]
  set middle_text "band"
}
if {[info exists macro(u_rec_outer)] && [info exists macro(u_rec_layer)]} {
  set channel_low  [expr {[[$macro(u_rec_outer) getBBox] xMax] + $halo}]
  set channel_high [expr {[[$macro(u_rec_layer) getBBox] xMin] - $halo}]
} else {
  set channel_low  [$die xMax]
  set channel_high [$die xMin]
}

set pin_misses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend pin_misses "$name unplaced"
    continue
  }
  lassign [pin_centre $bterm] x y
  if {[string match cap_* $name]} {
    set ok [expr {$x <= [$die xMin] + $dbu && $y >= $middle_low && $y <= $middle_high}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$x >= [$die xMax] - $dbu && $y >= $middle_low && $y <= $middle_high}]
  } else {
    set ok [expr {$y <= [$die yMin] + $dbu && $x >= $channel_low && $x <= $channel_high}]
  }
  if {!$ok} {
    lappend pin_misses "$name at ([um $x], [um $y])"
  }
}
result [expr {[llength $pin_misses] == 0}] "pin sides" \
  "cap_* west $middle_text, out_* east $middle_text, the rest in the south channel [lrange $pin_misses 0 4]"

set clock_pin [$block findBTerm core_clk]
if {$clock_pin ne "NULL" && [llength [$clock_pin getBPins]] > 0} {
  set offset [expr {[lindex [pin_centre $clock_pin] 0] - ($channel_low + $channel_high) / 2}]
  result [expr {abs($offset) <= $dbu}] "core_clk" "[um $offset] um from the centre of the south channel"
} else {
  result 0 "core_clk" "no pin"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of an input pin through buffers and inverters: a port name or the
# driving pin.
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
        }
      }
    } else {
      return $driver
    }
  }
}

# Scan flops and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set flops {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_loads [$output getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $flops $ports]
}

proc sync_prefix {name} {
  if {[regexp {^(.*(?:u_sync_|reset_sync)[^./]*)} $name -> prefix]} {
    return $prefix
  }
  return ""
}

# The first stage of a synchronizer is a flop inside it whose D does not come
# from another flop of the same synchronizer.
proc is_first_stage {inst} {
  set prefix [sync_prefix [$inst getName]]
  if {$prefix eq ""} {
    return 0
  }
  set source [source_of [$inst findITerm D]]
  if {$source eq "" || [llength $source] != 1 || [catch {$source getInst} driver]} {
    return 1
  }
  return [expr {![string match "${prefix}*" [$driver getName]] || [$driver findITerm SCD] eq "NULL"}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    lappend unscanned [$inst getName]
  }
}
result [expr {[llength $unscanned] == 0}] "scan swap" \
  "[llength $scan_flops] scan flops, [llength $unscanned] flops without scan [lrange $unscanned 0 4]"

set bad_enable {}
foreach inst $scan_flops {
  if {[source_of [$inst findITerm SCE]] ne "scan_en"} {
    lappend bad_enable [$inst getName]
  }
}
result [expr {[llength $bad_enable] == 0}] "scan enable" \
  "[llength $bad_enable] scan flops not on scan_en [lrange $bad_enable 0 4]"

set chained {}
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result 0 "chain $k" "scan_in\[$k\] is missing or open"
    lappend lengths 0
    continue
  }
  set net    [$scan_in getNet]
  set chain  {}
  set ends   {}
  set wanted [expr {$k == 0 ? "ring_clk" : "core_clk"}]
  set wrong  {}
  while {1} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] + [llength $ports] != 1} {
      break
    }
    if {[llength $ports] == 1} {
      set ends [lindex $ports 0]
      break
    }
    set inst [lindex $flops 0]
    if {[dict exists $chained $inst]} {
      break
    }
    dict set chained $inst $k
    lappend chain $inst
    if {[source_of [$inst findITerm CLK]] ne $wanted} {
      lappend wrong [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend lengths [llength $chain]
  set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "none"}]
  set ok [expr {$ends eq "scan_out\[$k\]" && [llength $chain] > 0 && [llength $wrong] == 0}]
  result $ok "chain $k" "[llength $chain] $wanted flops to [expr {$ends eq {} ? {no port} : $ends}], last $last [lrange $wrong 0 2]"
  if {[llength $chain] > 0} {
    result [expr {![is_first_stage [lindex $chain end]]}] "chain $k end" "$last is not a synchronizer's first stage"
  }
}

result [expr {[dict size $chained] == [llength $scan_flops]}] "chain cover" \
  "[dict size $chained] of [llength $scan_flops] scan flops on a chain"
set core_lengths [lrange $lengths 1 end]
result [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "chain balance" "core_clk chains [join $core_lengths {, }]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses > 0} {
  puts "check_layout: $misses misses"
  exit 1
}
puts "check_layout: all targets met"
