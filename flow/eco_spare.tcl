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

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

# The flag sets on a bit of the written pass with reliability code 0, the
# terms of the output unit's take_bit and the detector's code register.
set bit_valid   [pin_net {u_detector.bit_valid$*} Q]
set last_pass   [pin_net {u_control.last_pass$*} Q]
set reliability [lmap k {0 1 2} {pin_net [format {u_detector.bit_reliability\[%d\]$*} $k] Q}]
set clear_bit   [pin_net {u_ring.command\[5\]$*} Q]

# The STATUS write select is the net that the next state of every sticky
# flag but the first reads, found below by its function. The STATUS read
# select is the one net that every read of a flag but the second ANDs with
# the flag.
set sticky [lmap k {0 1 2 3 4} {only_inst [format {u_regs.sticky\[%d\]$*} $k]}]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Synthesis may drive the select of some bits from a copy of its inverter,
# so each read input is keyed by what drives it, an inverter by its input,
# and the copy with the fewest loads is taken.
proc read_key {net} {
  set driver [driver_of $net]
  if {$driver ne "" && [string match {sg13g2_inv_*} [[[$driver getInst] getMaster] getName]]} {
    return "inverse of [[source_net [[[$driver getInst] findITerm A] getNet]] getName]"
  }
  return [$net getName]
}

set read_cones {}
set read_copies {}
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
        set net [source_net [$input getNet]]
        set key [read_key $net]
        lappend others $key
        if {![dict exists $read_copies $key] || $net ni [dict get $read_copies $key]} {
          dict lappend read_copies $key $net
        }
      }
    }
  }
  lappend read_cones [lsort -unique $others]
}
set read_keys [intersect $read_cones]
if {[llength $read_keys] != 1} {
  error "expected one STATUS read select, found [llength $read_keys]: $read_keys"
}
set read_select ""
foreach net [dict get $read_copies [lindex $read_keys 0]] {
  set loads [llength [all_loads $net]]
  if {$read_select eq "" || $loads < $fewest} {
    set read_select $net
    set fewest      $loads
  }
}

# Synthesis may build either select active low. Each is evaluated from the
# cells' Liberty functions on a STATUS access and on one to address 0x02,
# and an active-low select is replaced by the input of the inverter that
# drives it.
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} {
    error "no value given for $name, which a select reads"
  }
  set inst [$driver getInst]
  set lib_pin  [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$driver getMTerm] getName]] 0]
  set function [get_property $lib_pin function]
  set expression [string map {* && + ||} $function]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set value [net_value [$iterm getNet] $values]
      regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $value expression
    }
  }
  return [expr "($expression) ? 1 : 0"]
}

proc access_values {address write} {
  set values {}
  for {set bit 0} {$bit < 7} {incr bit} {
    dict set values [[pin_net [format {u_ring.command\[%d\]$*} [expr {16 + $bit}]] Q] getName] \
      [expr {($address >> $bit) & 1}]
  }
  dict set values [[pin_net {u_ring.command\[23\]$*} Q] getName] $write
  dict set values [[pin_net {u_ring.acknowledge$*} Q] getName] 0
  dict set values [[pin_net {u_ring.u_sync_request.data_out$*} Q] getName] 1
  return $values
}

proc active_high {net write what} {
  set on  [net_value $net [access_values 0x01 $write]]
  set off [net_value $net [access_values 0x02 $write]]
  if {$on == 1 && $off == 0} {
    return $net
  }
  set driver [driver_of $net]
  if {$on == 0 && $off == 1 && $driver ne "" &&
      [string match {sg13g2_inv_*} [[[$driver getInst] getMaster] getName]]} {
    puts "ECO: $what [$net getName] is active low, its inverter's input is taken"
    return [[[$driver getInst] findITerm A] getNet]
  }
  error "$what [$net getName] reads $on on a STATUS access and $off on another"
}

# Synthesis may drive the flags from several copies of the write select, or
# AND the address decode with the write in a flag's own gate, so no single
# net need be common to them. Each net that the next state of flags 1 to 4
# reads within three gates is keyed by its values over every address, read
# and write, and a net that is 1 on a STATUS write alone (or 0 on it alone)
# is the select. Of the nets driven high on the access the one with the
# fewest loads is taken, else of those driven low.
set accesses {}
for {set address 0} {$address < 128} {incr address} {
  foreach write {0 1} {
    lappend accesses [access_values $address $write]
  }
}
proc access_key {net accesses} {
  set key ""
  foreach values $accesses {
    if {[catch {net_value $net $values} value]} {
      return ""
    }
    append key $value
  }
  return $key
}
set select_key [string repeat 0 256]
set select_key [string replace $select_key 3 3 1]
set select_low [string map {0 1 1 0} $select_key]
set key_nets {}
foreach k {1 2 3 4} {
  foreach net [fan_in [[[lindex $sticky $k] findITerm D] getNet]] {
    set key [access_key $net $accesses]
    if {$key eq $select_key || $key eq $select_low} {
      if {![dict exists $key_nets $key] || $net ni [dict get $key_nets $key]} {
        dict lappend key_nets $key $net
      }
    }
  }
}
if {[dict exists $key_nets $select_key]} {
  set chosen_key $select_key
} elseif {[dict exists $key_nets $select_low]} {
  set chosen_key $select_low
} else {
  error "no net that sticky flags 1 to 4 read is the STATUS write select"
}
set write_select ""
foreach net [dict get $key_nets $chosen_key] {
  set loads [llength [all_loads $net]]
  if {$write_select eq "" || $loads < $fewest} {
    set write_select $net
    set fewest       $loads
  }
}
puts "ECO: STATUS write select nets [lmap net [dict get $key_nets $chosen_key] {$net getName}]"
set write_select [active_high $write_select 1 "STATUS write select"]
set read_select  [active_high $read_select 0 "STATUS read select"]

set holding   [only_inst {u_ring.core_read_data\[5\]$*} D]
set read_data [[$holding findITerm D] getNet]

puts "ECO nets: write select [$write_select getName], read select [$read_select getName], read data bit 5 [$read_data getName]"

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

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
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
set masters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] && $kind ni {tielo tiehi}} {
    if {[is_free $inst]} {
      set spares [expr {[dict exists $free $cluster $kind] ? [dict get $free $cluster $kind] : {}}]
      dict set free $cluster $kind [concat $spares [list $inst]]
      dict set masters $kind [$inst getMaster]
    }
  }
}
if {[dict size $free] == 0} {
  error "the layout holds no free spare"
}

# -----------------------------------------------------------------------------
# Gates of the change
# -----------------------------------------------------------------------------

# Role, spare kind and the signal on each pin. A signal is a net found
# above, the flag's output (erased) or a new net. The set term is code 0 on
# a bit of the written pass. A clearing STATUS write drops the flag unless
# it sets in the same cycle, and STATUS reads bit 5 from the flag, where
# every other register's bit 5 was selected before.
set change {
  any_code  or2   {A  reliability_0        B  reliability_1          X  eco2_reliability_any}
  no_code   nor2  {A  eco2_reliability_any B  reliability_2          Y  eco2_reliability_zero}
  take      and2  {A  bit_valid            B  last_pass              X  eco2_take_bit}
  set_term  and2  {A  eco2_take_bit        B  eco2_reliability_zero  X  eco2_erased_set}
  keep      nand2 {A  write_select         B  clear_bit              Y  eco2_erased_keep}
  next_low  a21oi {A1 erased A2 eco2_erased_keep B1 eco2_erased_set  Y  eco2_erased_next_low}
  next      inv   {A  eco2_erased_next_low Y  eco2_erased_next}
  flag      flop  {D  eco2_erased_next     Q  erased}
  read      mux2  {A0 read_data            A1 erased S read_select   X  eco2_read_data_5}
}

set design_nets [dict create \
  reliability_0 [lindex $reliability 0] reliability_1 [lindex $reliability 1] \
  reliability_2 [lindex $reliability 2] bit_valid $bit_valid last_pass $last_pass \
  clear_bit $clear_bit write_select $write_select read_select $read_select read_data $read_data]

# The new read data goes to the holding register in place of the old
set design_loads [dict create eco2_read_data_5 [list $holding D]]

proc is_output {kind pin} {
  set mterm [[dict get $::masters $kind] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "the spare kind $kind has no pin $pin"
  }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# The unit of a net is the instance prefix of its driver, where it has one
proc net_unit {net} {
  set name [plain_name [[driver_of $net] getInst]]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return [plain_name $net]
}

# The gate that drives each signal within the change
set kind_of {}
set drivers {}
foreach {role kind pins} $change {
  dict set kind_of $role $kind
  foreach {pin signal} $pins {
    if {[is_output $kind $pin]} {
      dict set drivers $signal $role
    }
  }
}

# Each gate's pins outside the change, with their places: the driver of each
# design net that it reads and the design loads of each new net that it
# drives. The gates of the change that drive its inputs are listed apart.
set outside {}
set fed_by  {}
foreach {role kind pins} $change {
  dict set outside $role {}
  dict set fed_by  $role {}
  foreach {pin signal} $pins {
    if {[dict exists $design_nets $signal]} {
      set driver [driver_of [dict get $design_nets $signal]]
      dict lappend outside $role [list "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]" \
                                       [centre [$driver getInst]]]
    }
    if {[dict exists $design_loads $signal]} {
      lassign [dict get $design_loads $signal] load load_pin
      dict lappend outside $role [list "[plain_name $load]/$load_pin" [centre $load]]
    }
    if {![is_output $kind $pin] && [dict exists $drivers $signal] && [dict get $drivers $signal] ne $role} {
      dict lappend fed_by $role [dict get $drivers $signal]
    }
  }
}

# A gate whose inputs all come from one unit, directly or through gates
# already grouped with that unit, joins that unit's group, so that a decode
# of one unit's outputs sits beside them. Every other gate is a group alone.
set groups   {}
set group_of {}
set unit_of  {}
foreach {role kind pins} $change {
  set units {}
  foreach {pin signal} $pins {
    if {[is_output $kind $pin]} {
      continue
    }
    if {[dict exists $design_nets $signal]} {
      lappend units [net_unit [dict get $design_nets $signal]]
    } elseif {[dict exists $unit_of [dict get $drivers $signal]]} {
      lappend units [dict get $unit_of [dict get $drivers $signal]]
    } else {
      lappend units "gate [dict get $drivers $signal]"
    }
  }
  set units [lsort -unique $units]
  if {[llength $units] == 1 && [string match u_* [lindex $units 0]]} {
    dict set unit_of $role [lindex $units 0]
    dict lappend groups [lindex $units 0] $role
    dict set group_of $role [lindex $units 0]
  } else {
    dict lappend groups $role $role
    dict set group_of $role $role
  }
}

# -----------------------------------------------------------------------------
# Choice of spares
# -----------------------------------------------------------------------------

set place {}
dict for {cluster kinds} $free {
  dict for {kind spares} $kinds {
    foreach inst $spares {
      dict set place $inst [centre $inst]
    }
  }
}

# Wire of the whole change: each gate's distance to its pins outside the
# change and to the gates that drive its inputs
proc change_wire {chosen} {
  set wire 0
  dict for {role inst} $chosen {
    set here [dict get $::place $inst]
    foreach pin [dict get $::outside $role] {
      incr wire [distance $here [lindex $pin 1]]
    }
    foreach other [dict get $::fed_by $role] {
      incr wire [distance $here [dict get $::place [dict get $chosen $other]]]
    }
  }
  return $wire
}

# Wire of the change, with 10 mm more for each pin outside the change that
# lies beyond the spare reach of its gate, so that the search keeps every
# pin within reach wherever some choice can
proc change_cost {chosen} {
  set cost  [change_wire $chosen]
  set reach [expr {round($::env(ECO_SPARE_REACH) * $::dbu)}]
  dict for {role inst} $chosen {
    set here [dict get $::place $inst]
    foreach pin [dict get $::outside $role] {
      if {[distance $here [lindex $pin 1]] > $reach} {
        incr cost [expr {10000 * $::dbu}]
      }
    }
  }
  return $cost
}

# The gates of a group moved onto free spares of one cluster, or nothing
# where the cluster holds too few
proc place_in {cluster roles chosen} {
  foreach role $roles {
    dict unset chosen $role
  }
  set busy [dict values $chosen]
  foreach role $roles {
    set kind  [dict get $::kind_of $role]
    set spare ""
    if {[dict exists $::free $cluster $kind]} {
      foreach inst [dict get $::free $cluster $kind] {
        if {$inst ni $busy} {
          set spare $inst
          break
        }
      }
    }
    if {$spare eq ""} {
      return ""
    }
    dict set chosen $role $spare
    lappend busy $spare
  }
  return $chosen
}

# Clusters by distance from one of them, measured between their first spares
proc clusters_from {seed} {
  set first [lindex [dict values [dict get $::free $seed]] 0 0]
  set order {}
  dict for {cluster kinds} $::free {
    set other [lindex [dict values $kinds] 0 0]
    lappend order [list $cluster [distance [dict get $::place $first] [dict get $::place $other]]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -index 0 $order]] {lindex $item 0}]
}

# Each pass moves each group in turn to the cluster that gives the change
# the least cost. A group stays where a move saves nothing, so the cost
# shrinks with every move and the passes end.
proc settle {chosen} {
  for {set pass 1} {$pass <= 50} {incr pass} {
    set moved 0
    dict for {group roles} $::groups {
      set best      $chosen
      set best_cost [change_cost $chosen]
      foreach cluster [lsort [dict keys $::free]] {
        set trial [place_in $cluster $roles $chosen]
        if {$trial ne "" && [change_cost $trial] < $best_cost} {
          set best      $trial
          set best_cost [change_cost $trial]
        }
      }
      if {$best ne $chosen} {
        set chosen $best
        set moved  1
      }
    }
    if {!$moved} {
      return $chosen
    }
  }
  error "the choice of spares still moved after 50 passes"
}

# A single pass of moves stops where a chain of gates would have to move
# together, so the search starts from the whole change in each cluster in
# turn, spilling into the nearest clusters where one holds too few, and
# keeps the end with the least cost.
set chosen ""
foreach seed [lsort [dict keys $free]] {
  set start {}
  dict for {group roles} $groups {
    set placed ""
    foreach cluster [clusters_from $seed] {
      set placed [place_in $cluster $roles $start]
      if {$placed ne ""} {
        break
      }
    }
    if {$placed eq ""} {
      error "no cluster holds free spares for [join $roles {, }]"
    }
    set start $placed
  }
  set end [settle $start]
  if {$chosen eq "" || [change_cost $end] < [change_cost $chosen]} {
    set chosen $end
  }
}
set flag [dict get $chosen flag]
set used [lmap {role kind pins} $change {dict get $chosen $role}]
puts "ECO: [format %.1f [expr {double([change_wire $chosen]) / $dbu}]] um of wire from the spares, by group"
dict for {group roles} $groups {
  set insts [lmap role $roles {[dict get $chosen $role] getName}]
  puts [format "  %-12s %s" $group [join $insts " "]]
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# A used spare must lie within the spare reach of each design pin that it
# connects, or its wire costs more delay than a spare path is allotted. The
# wires between gates of the change are not bounded, so that a decode can
# sit beside a distant unit. ECO_FAR_SPARE_REASON lets a run go on past a
# far spare, and its text goes into the report.
set reach     [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set far_pins  {}
set far_lines {}
foreach {role kind pins} $change {
  set inst [dict get $chosen $role]
  foreach pin [dict get $outside $role] {
    lassign $pin name place
    set span [distance [centre $inst] $place]
    if {$span > $reach} {
      lappend far_pins [list $role $name $span]
      lappend far_lines "[$inst getName] ($role) lies [microns $span] um from $name"
    }
  }
}
set far_reason [expr {[info exists ::env(ECO_FAR_SPARE_REASON)] ? [string trim $::env(ECO_FAR_SPARE_REASON)] : ""}]
if {[llength $far_pins] > 0} {
  foreach line $far_lines {
    puts "ECO: $line, beyond the reach of $::env(ECO_SPARE_REACH) um"
  }
  if {$far_reason eq ""} {
    error "[llength $far_pins] pins lie beyond the reach of $::env(ECO_SPARE_REACH) um of their spares and the run names no reason"
  }
  puts "ECO: far spares allowed: $far_reason"
}

# -----------------------------------------------------------------------------
# Timing before the change
# -----------------------------------------------------------------------------

# ECO_PLAN_ONLY=1 stops after the netlist edits with the spares and the nets
# that the change touches, and writes nothing.
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) eq "1"}]
if {!$plan_only} {
  set before [mode_slacks]
}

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
if {!$plan_only} {
  global_route -start_incremental
}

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
  if {[$iterm getNet] eq $net} {
    return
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

set signals $design_nets
dict set signals erased [[$flag findITerm Q] getNet]
foreach {role kind pins} $change {
  foreach {pin signal} $pins {
    if {![dict exists $signals $signal]} {
      dict set signals $signal [new_net $signal]
    }
    wire [dict get $chosen $role] $pin [dict get $signals $signal]
  }
}
dict for {signal load} $design_loads {
  wire {*}$load [dict get $signals $signal]
}
set erased [dict get $signals erased]

foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $tie_nets] {
  $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Nets of the change
# -----------------------------------------------------------------------------

set touched {}
set new_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name]} {
    lappend new_nets $name
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
puts "ECO: [llength $touched] nets touched, [llength $new_nets] of them new"

# Each used spare with the farthest of its pins outside the change and the
# farthest gate of the change that it drives or reads, in um
proc spare_lines {} {
  set lines [list [format "  %-10s %-10s %-20s %-16s %8s  %-44s %8s" role group spare cell design "farthest design pin" change]]
  foreach {role kind pins} $::change {
    set inst [dict get $::chosen $role]
    set far_design 0
    set far_name   -
    foreach pin [dict get $::outside $role] {
      set span [distance [centre $inst] [lindex $pin 1]]
      if {$span > $far_design} {
        set far_design $span
        set far_name   [lindex $pin 0]
      }
    }
    set far_change 0
    dict for {other other_inst} $::chosen {
      if {$other in [dict get $::fed_by $role] || $role in [dict get $::fed_by $other]} {
        set far_change [expr {max($far_change, [distance [centre $inst] [centre $other_inst]])}]
      }
    }
    lappend lines [format "  %-10s %-10s %-20s %-16s %8s  %-44s %8s" $role [dict get $::group_of $role] [$inst getName] \
      [[$inst getMaster] getName] [microns $far_design] $far_name [microns $far_change]]
  }
  return $lines
}

# The rerouted nets are bounded before routing by the changed nets and one
# neighbour that the router may move for each new net
if {$plan_only} {
  set report [open $::env(REPORTS_DIR)/eco_plan.rpt w]
  puts $report "spares used, with the farthest pin of each in um (reach $::env(ECO_SPARE_REACH))"
  puts $report [join [spare_lines] \n]
  puts $report "\nnets touched [llength $touched], new [llength $new_nets], bound on rerouted nets [expr {[llength $touched] + [llength $new_nets]}]"
  foreach name [lsort [lmap net $touched {$net getName}]] {
    puts $report "  $name"
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/eco_plan.rpt]
  exit 0
}

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

# Only nets whose pins changed lose their wires. Metal fill on Metal1 to
# Metal5 is cleared under their new guides and drawn again after routing.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
puts $report "\nspares used, with the farthest pin of each in um (reach $::env(ECO_SPARE_REACH))"
puts $report [join [spare_lines] \n]
if {[llength $far_pins] > 0} {
  puts $report "  beyond the reach: [join $far_lines {; }]"
  puts $report "  reason: $far_reason"
}
puts $report "\nnets rerouted, [llength $new_nets] of them new"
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
