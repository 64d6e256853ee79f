# =============================================================================
# eco_nets.tcl : wire, slew and slack around the metal change
# =============================================================================

source [file join [file dirname [info script]] load_design.tcl]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Names are matched without the escapes of their brackets. A flop's tie
# cells carry its name too, so a cell must have the pin asked for.
proc only_inst {pattern pin} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [$inst findITerm $pin] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "error: expected one cell matching $pattern, found [llength $found]"
    puts "FAIL"
    exit 1
  }
  return [lindex $found 0]
}

proc nanoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

# A spare is used once a signal input other than the flop's clock, reset
# and scan pins leaves the tie nets of its cluster
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] || $kind in {tielo tiehi}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE} &&
        $net ne "NULL" && ![string match spare_c*_tielo_*_net [$net getName]]} {
      dict lappend used $cluster [$inst getName]
      break
    }
  }
}
puts "\nused spares by cluster"
if {[dict size $used] == 0} {
  puts "  none"
}
foreach cluster [lsort [dict keys $used]] {
  puts [format "  %-10s %s" $cluster [lsort [dict get $used $cluster]]]
}

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------

set flops [list \
  reliability_0 [only_inst {u_detector.bit_reliability\[0\]$*} Q] \
  reliability_1 [only_inst {u_detector.bit_reliability\[1\]$*} Q] \
  reliability_2 [only_inst {u_detector.bit_reliability\[2\]$*} Q] \
  bit_valid     [only_inst {u_detector.bit_valid$*} Q] \
  last_pass     [only_inst {u_control.last_pass$*} Q]]

# The change's own nets follow, and ECO_NETS_MORE names further nets, such
# as the neighbours that the router moved
set nets {}
dict for {role flop} $flops {
  dict set nets $role [[$flop findITerm Q] getNet]
}
set names [lmap net [$block getNets] {expr {[string match eco2_* [$net getName]] ? [$net getName] : [continue]}}]
foreach name [lsort $names] {
  dict set nets $name [$block findNet $name]
}
if {[info exists ::env(ECO_NETS_MORE)]} {
  foreach name $::env(ECO_NETS_MORE) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "error: no net $name"
      puts "FAIL"
      exit 1
    }
    dict set nets $name $net
  }
}

proc net_capacitance {name} {
  with_output_to_variable text {report_net -digits 4 $name}
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    puts "error: no capacitance in the report of net $name"
    puts "FAIL"
    exit 1
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Slew at the driver and the worst at any load, slow corner
puts "\nnet                                 wire um  load pF  driver slew ns  worst load slew ns"
dict for {role net} $nets {
  set name   [plain_name $net]
  set wire   [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  set driver_slew 0.0
  set load_slew   0.0
  foreach iterm [$net getITerms] {
    set pin  [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {[$iterm isOutputSignal]} {
      set driver_slew [expr {max($driver_slew, $slew)}]
    } elseif {[$iterm isInputSignal]} {
      set load_slew [expr {max($load_slew, $slew)}]
    }
  }
  puts [format "  %-33s %8.1f  %7.4f  %14.3f  %18.3f" $name $length [net_capacitance $name] $driver_slew $load_slew]
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Worst setup path from each flop, apart for paths that pass a spare
proc through_spare {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[string match spare_c* [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

puts "\nsetup slack in ns, slow corner      own paths  endpoint                                         through spares"
dict for {role flop} $flops {
  set ends [find_timing_paths -from [get_pins [plain_name $flop]/CLK] -path_delay max \
              -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "error: no timed path from [plain_name $flop]"
    puts "FAIL"
    exit 1
  }
  set own   ""
  set spare ""
  foreach path_end $ends {
    set slack [$path_end slack]
    if {[through_spare $path_end]} {
      if {$spare eq "" || $slack < $spare} {
        set spare $slack
      }
    } elseif {$own eq "" || $slack < $own} {
      set own      $slack
      set own_end  [get_full_name [$path_end pin]]
    }
  }
  set spare_text -
  if {$spare ne ""} {
    set spare_text [nanoseconds $spare]
  }
  puts [format "  %-33s %9s  %-48s %s" $role [nanoseconds $own] $own_end $spare_text]
}

# The STATUS read path ends at the holding register of read data bit 5
set holding [only_inst {u_ring.core_read_data\[5\]$*} D]
set path_end [lindex [find_timing_paths -to [get_pins [plain_name $holding]/D] -path_delay max] 0]
puts [format "  %-33s %9s  from %s" "STATUS read, bit 5" [nanoseconds [$path_end slack]] \
  [get_full_name [$path_end startpoint]]]

foreach name [expr {[info exists ::env(ECO_NETS_MORE)] ? $::env(ECO_NETS_MORE) : {}}] {
  set path_end [lindex [find_timing_paths -through [get_nets $name] -path_delay max] 0]
  puts [format "  %-33s %9s  through the net" $name [nanoseconds [$path_end slack]]]
}
