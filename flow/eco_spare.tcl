# =============================================================================
# eco_spare.tcl : ERASED flag wired from spare cells, metal only
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]

load_design 6_0_base.odb 6_0_base.sdc
set_thread_count $::env(NUM_CORES)

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set tech    [ord::get_db_tech]
set block   $::block

proc read_mode {mode} {
  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc mode_slacks {} {
  set figures {}
  foreach mode {func shift} {
    read_mode $mode
    dict set figures $mode setup_slow [lindex [corner_slack slow max] 0]
    dict set figures $mode hold_slow  [lindex [corner_slack slow min] 0]
    dict set figures $mode hold_fast  [lindex [corner_slack fast min] 0]
  }
  read_mode func
  return $figures
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# The net before any repair buffers
proc source_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Loads of a net and of the buffers behind it
proc all_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend loads {*}[all_loads [[[$iterm getInst] findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Names are matched without the escapes of their brackets. A flop's tie
# cells carry its name too, so a cell must have the pin asked for.
proc only_inst {pattern {pin Q}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm $pin] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one cell matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {pattern pin} {
  set net [[[only_inst $pattern $pin] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pattern/$pin is not connected"
  }
  return $net
}

# Source nets that reach a net through at most the given number of gates
proc fan_in {net {depth 3}} {
  set nets  {}
  set level [list [source_net $net]]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach current $level {
      set driver [driver_of $current]
      if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [source_net [$iterm getNet]]
          if {$input ni $nets} {
            lappend nets $input
            lappend next $input
          }
        }
      }
    }
    set level $next
  }
  return $nets
}

proc intersect {lists} {
  set common [lindex $lists 0]
  foreach other [lrange $lists 1 end] {
    set common [lmap item $common {expr {$item in $other ? $item : [continue]}}]
  }
  return $common
}

proc only_net {nets what} {
  if {[llength $nets] != 1} {
    error "expected one $what net, found [llength $nets]: [lmap net $nets {$net getName}]"
  }
  return [lindex $nets 0]
}

# -----------------------------------------------------------------------------
# Nets of the change
# -----------------------------------------------------------------------------

# The flag sets on a bit of the written pass with reliability code 0, the
# terms of the output unit's take_bit and the detector's code register.
set bit_valid   [pin_net {u_detector.bit_valid$*} Q]
set last_pass   [pin_net {u_control.last_pass$*} Q]
set reliability [lmap k {0 1 2} {pin_net [format {u_detector.bit_reliability\[%d\]$*} $k] Q}]
set clear_bit   [pin_net {u_ring.command\[5\]$*} Q]

# The STATUS write select is the one net that the next state of every
# sticky flag but the first reads. The STATUS read select is the one net that
# every read of a flag but the second ANDs with the flag.
set sticky [lmap k {0 1 2 3 4} {only_inst [format {u_regs.sticky\[%d\]$*} $k]}]
set write_select [only_net [intersect [lmap k {1 2 3 4} {
  fan_in [[[lindex $sticky $k] findITerm D] getNet]
}]] "STATUS write select"]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set read_cones {}
foreach k {0 2 3 4} {
  set flop       [lindex $sticky $k]
  set next_state [[$flop findITerm D] getNet]
  set write_path [concat [list $next_state] [fan_in $next_state]]
  set others {}
  foreach iterm [all_loads [[$flop findITerm Q] getNet]] {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" || [output_net $inst] in $write_path} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && $input ne $iterm} {
        lappend others [source_net [$input getNet]]
      }
    }
  }
  lappend read_cones [lsort -unique $others]
}
set read_select [only_net [intersect $read_cones] "STATUS read select"]

set holding   [only_inst {u_ring.core_read_data\[5\]$*} D]
set read_data [[$holding findITerm D] getNet]

puts "ECO nets: write select [$write_select getName], read select [$read_select getName], read data bit 5 [$read_data getName]"

# -----------------------------------------------------------------------------
# Timing before the change
# -----------------------------------------------------------------------------

set before [mode_slacks]

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_place {net} {
  return [centre [[driver_of [source_net $net]] getInst]]
}

# A spare is free while every signal input but the flop's clock, reset and
# scan pins hangs on a tie net of its cluster and no gate reads its output.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE}} {
      if {[$iterm getNet] eq "NULL" || ![string match spare_c*_tielo_*_net [[$iterm getNet] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# The free spares of each kind in each cluster
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] && $kind ni {tielo tiehi}} {
    if {[is_free $inst]} {
      set spares [expr {[dict exists $free $cluster $kind] ? [dict get $free $cluster $kind] : {}}]
      dict set free $cluster $kind [concat $spares [list $inst]]
    }
  }
}
if {[dict size $free] == 0} {
  error "the layout holds no free spare"
}

# The cluster nearest the given places that holds the kinds needed, with a
# spare of each taken from it
proc take_spares {kinds places} {
  set best ""
  dict for {cluster spares} $::free {
    set enough 1
    foreach kind [lsort -unique $kinds] {
      set needed [llength [lsearch -all $kinds $kind]]
      if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] < $needed} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set anchor [centre [lindex [dict get $spares [lindex $kinds 0]] 0]]
    set cost 0
    foreach place $places {
      incr cost [distance $anchor $place]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best      $cluster
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no cluster holds the spares $kinds"
  }
  set taken {}
  foreach kind $kinds {
    set spares [dict get $::free $best $kind]
    lappend taken [lindex $spares 0]
    dict set ::free $best $kind [lrange $spares 1 end]
  }
  return $taken
}

set flag_places [list [net_place $bit_valid] [net_place $last_pass] [net_place $clear_bit] \
                      [net_place $write_select] {*}[lmap net $reliability {net_place $net}] \
                      [centre [lindex $sticky 0]]]
lassign [take_spares {flop or2 nor2 and2 and2 nand2 a21oi inv} $flag_places] \
  flag any_code no_code take erased_bit keep next_low next
set mux [lindex [take_spares {mux2} [list [centre $holding] [net_place $read_select] \
                                          [net_place $read_data] [centre $flag]]] 0]
set used [list $flag $any_code $no_code $take $erased_bit $keep $next_low $next $mux]

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

# Pins, with their places, of every net, to find the nets that an edit touches
proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set pins_before [net_pins]
global_route -start_incremental

# Don't-touch holds the spares and their tie nets. It is lifted from the
# cells and nets of the change and set again after it.
set tie_nets {}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_c*_tielo_*_net [$net getName]]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
  }
}
$holding setDoNotTouch 0

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

set erased [[$flag findITerm Q] getNet]

# Set: a bit of the written pass with reliability code 0
set any_code_net [new_net eco2_reliability_any]
wire $any_code A [lindex $reliability 0]
wire $any_code B [lindex $reliability 1]
wire $any_code X $any_code_net
set no_code_net [new_net eco2_reliability_zero]
wire $no_code A $any_code_net
wire $no_code B [lindex $reliability 2]
wire $no_code Y $no_code_net
set take_net [new_net eco2_take_bit]
wire $take A $bit_valid
wire $take B $last_pass
wire $take X $take_net
set set_net [new_net eco2_erased_set]
wire $erased_bit A $take_net
wire $erased_bit B $no_code_net
wire $erased_bit X $set_net

# Hold unless a STATUS write clears bit 5, and a set wins over the clear
set keep_net [new_net eco2_erased_keep]
wire $keep A $write_select
wire $keep B $clear_bit
wire $keep Y $keep_net
set next_low_net [new_net eco2_erased_next_low]
wire $next_low A1 $erased
wire $next_low A2 $keep_net
wire $next_low B1 $set_net
wire $next_low Y $next_low_net
set next_net [new_net eco2_erased_next]
wire $next A $next_low_net
wire $next Y $next_net
wire $flag D $next_net

# STATUS reads bit 5 from the flag, where every other register's bit 5 was
# selected before
set read_net [new_net eco2_read_data_5]
wire $mux A0 $read_data
wire $mux A1 $erased
wire $mux S  $read_select
wire $mux X  $read_net
wire $holding D $read_net

foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $tie_nets] {
  $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

# Only nets whose pins changed lose their wires. Metal fill on Metal1 to
# Metal5 is cleared under their new guides and drawn again after routing.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
  }
}
puts "ECO: [llength $touched] nets touched"
global_route -end_incremental

# A guide is widened by the fill's keep-out, so that no old fill stands
# closer to a new wire than the fill step would put it.
set margin  [expr {round($::env(ECO_FILL_CLEARANCE) * $dbu)}]
set cleared 0
set boxes   {}
foreach net $touched {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend boxes [[$guide getLayer] getName] [list [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $boxes $layer]} {
    continue
  }
  set box [$fill getRect]
  foreach guide [dict get $boxes $layer] {
    lassign $guide x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbFill_destroy $fill
      incr cleared
      break
    }
  }
}
puts "ECO: $cleared fill shapes cleared under the new guides"

set work $::env(OBJECTS_DIR)/eco_fill
file mkdir $work
set file [open $work/cleared.txt w]
dict for {layer guides} $boxes {
  foreach guide $guides {
    puts $file "$layer [lmap value $guide {expr {double($value) / $dbu}}]"
  }
}
close $file

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement
global_connect

# -----------------------------------------------------------------------------
# Metal fill of the cleared areas
# -----------------------------------------------------------------------------

# A wire may leave its guide near a pin, so the fill script also drops the
# fill within the keep-out of each rerouted net's wires. It keeps its
# spacing from the fill that stayed and draws only in the cleared areas.
# TopMetal1 keeps its fill as it is.
write_def $work/routed.def
set file [open $work/rerouted.txt w]
foreach net $touched {
  puts $file [$net getName]
  puts $file [string map {\\ {}} [$net getName]]
}
close $file
set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clocks [$net getName]
  }
}
set file [open $work/clock_nets.txt w]
puts $file [join $clocks \n]
close $file
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}
}]
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -b -r [file join [file dirname [info script]] metal_fill.py] \
  -rd rules=$::env(METAL_FILL_RULES) \
  -rd clock_nets=$work/clock_nets.txt \
  -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -rd lef_files=$lefs \
  -rd def_file=$work/routed.def \
  -rd design=$::env(DESIGN_NAME) \
  -rd core_box=$core_box \
  -rd keep_fill=1 \
  -rd fill_area=$work/cleared.txt \
  -rd rerouted_nets=$work/rerouted.txt \
  -rd removed_file=$work/removed.txt \
  -rd fill_file=$work/fill.txt >@ stdout 2>@ stderr

proc fill_key {name xl yl xh yh} {
  return [format "%s %.3f %.3f %.3f %.3f" $name $xl $yl $xh $yh]
}

set removed {}
set file [open $work/removed.txt]
while {[gets $file line] >= 0} {
  dict set removed [fill_key {*}$line] 1
}
close $file
set dropped 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  set key [fill_key [[$fill getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[dict exists $removed $key]} {
    odb::dbFill_destroy $fill
    incr dropped
  }
}
if {$dropped != [dict size $removed]} {
  error "the fill script dropped [dict size $removed] fill shapes, of which $dropped were found"
}
puts "ECO: $dropped fill shapes dropped near the rerouted wires"

set added {}
set file [open $work/fill.txt]
while {[gets $file line] >= 0} {
  lassign $line name xl yl xh yh
  if {$name eq "TopMetal1"} {
    continue
  }
  odb::dbFill_create $block 0 0 [$tech findLayer $name] \
    [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
    [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
  dict incr added $name
}
close $file
dict for {name shapes} $added {
  puts [format "ECO: %-10s %6d fill shapes drawn" $name $shapes]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set after [mode_slacks]

proc router_markers {file} {
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

set report [open $::env(REPORTS_DIR)/eco_spare.rpt w]
puts $report "nets of the change"
foreach {role net} [list "bit valid" $bit_valid "last pass" $last_pass \
                     "reliability 0" [lindex $reliability 0] "reliability 1" [lindex $reliability 1] \
                     "reliability 2" [lindex $reliability 2] "clear bit" $clear_bit \
                     "STATUS write select" $write_select "STATUS read select" $read_select \
                     "read data bit 5" $read_data "ERASED" $erased] {
  puts $report [format "  %-22s %s" $role [$net getName]]
}
puts $report "\nspares used, with the farthest pin of their nets in um"
foreach inst $used {
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} ||
        [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
      continue
    }
    foreach other [$net getITerms] {
      set far [expr {max($far, [distance [centre $inst] [centre [$other getInst]]])}]
    }
  }
  puts $report [format "  %-22s %-22s %8.1f" [$inst getName] [[$inst getMaster] getName] [expr {double($far) / $dbu}]]
}
puts $report "\nnets rerouted"
foreach net [lsort [lmap net $touched {$net getName}]] {
  puts $report "  $net"
}
puts $report "\nslack in ns      before    after"
foreach mode {func shift} {
  foreach figure {setup_slow hold_slow hold_fast} {
    puts $report [format "  %-5s %-10s %7.3f  %7.3f" $mode $figure \
      [dict get $before $mode $figure] [dict get $after $mode $figure]]
  }
}
puts $report "\nrouter DRC markers [router_markers $::env(REPORTS_DIR)/6_0_eco_drc.rpt]"
puts $report "antenna violations [check_antennas]"
report_checks -path_delay max -corner slow -to [get_pins [$flag getName]/D] -digits 3 > $::env(REPORTS_DIR)/eco_spare_paths.rpt
report_checks -path_delay min -corner fast -to [get_pins [$flag getName]/D] -digits 3 >> $::env(REPORTS_DIR)/eco_spare_paths.rpt
report_checks -path_delay max -corner slow -through [get_nets {eco2_*}] -digits 3 -format full_clock_expanded >> $::env(REPORTS_DIR)/eco_spare_paths.rpt
report_checks -path_delay min -corner fast -through [get_nets {eco2_*}] -digits 3 >> $::env(REPORTS_DIR)/eco_spare_paths.rpt
close $report
puts [exec cat $::env(REPORTS_DIR)/eco_spare.rpt]

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
