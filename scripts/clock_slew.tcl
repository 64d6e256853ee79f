# =============================================================================
# clock_slew.tcl : slew at every pin of the clock trees
# =============================================================================

source [file join [file dirname [info script]] load_design.tcl]

set limit_ps 150.0
if {[info exists ::env(CHECK_CLOCK_SLEW_PS)] && $::env(CHECK_CLOCK_SLEW_PS) ne ""} {
  set limit_ps $::env(CHECK_CLOCK_SLEW_PS)
}
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
set misses 0

# A released layout is not rebuilt to mend its tree, so CHECK_CLOCK_SLEW_OPEN
# may name a file of its pins over the limit (corner, pin, slew in ps). A
# listed pin is reported open while its slew stays within 1 ps of its figure,
# and fails when it gets worse or drops under the limit, so that the list
# never hides a new miss or outlives a mended one.
set open_rows [dict create]
set open_file [input_file CHECK_CLOCK_SLEW_OPEN ""]
if {$open_file ne ""} {
  set stream [open $open_file]
  set header_seen 0
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {!$header_seen} {
      if {$fields ne {corner pin slew_ps}} {
        puts "error: $open_file:$line_number: the header must be corner, pin and slew_ps"
        incr misses
        break
      }
      set header_seen 1
      continue
    }
    lassign $fields row_corner row_pin row_slew
    if {[llength $fields] != 3 || $row_corner ni {slow fast} || ![string is double -strict $row_slew]} {
      puts "error: $open_file:$line_number: cannot read '$line'"
      incr misses
      continue
    }
    if {$row_corner ne $corner} {
      continue
    }
    if {[dict exists $open_rows $row_pin]} {
      puts "error: $open_file:$line_number: $row_pin is listed twice"
      incr misses
      continue
    }
    dict set open_rows $row_pin $row_slew
  }
  close $stream
  if {!$header_seen && $misses == 0} {
    puts "error: $open_file has no header"
    incr misses
  }
}

if {!$::clock_tree_built} {
  puts "error: no clock tree to measure"
  puts "FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Tree pins
# -----------------------------------------------------------------------------

# The walk starts at each clock port and passes through buffers, inverters
# and clock gates. Every pin that it meets is a pin of the tree: the inputs
# and outputs of those cells, and the clock pins of the registers and SRAMs
# at the leaves.
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return sram_clock
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate_[expr {[$iterm isOutputSignal] ? "output" : "input"}]
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register_clock
  }
  return buffer_[expr {[$iterm isOutputSignal] ? "output" : "input"}]
}

proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 0
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return 1
  }
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [$master findMTerm CLK] eq "NULL"}]
}

set tree_pins {}
set seen_nets {}
foreach port {core_clk ring_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen_nets [$net getName]]} {
      continue
    }
    dict set seen_nets [$net getName] $port
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend tree_pins [list $port [pin_kind $iterm] [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      # A clock gate's enable and test pins carry data, not the clock
      set pin_name [[$iterm getMTerm] getName]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && $pin_name ne "CLK"} {
        continue
      }
      lappend tree_pins [list $port [pin_kind $iterm] [$inst getName]/$pin_name]
      if {[passes_clock $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_pins [list $port [pin_kind $output] [$inst getName]/[[$output getMTerm] getName]]
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

proc pin_slew_ps {name} {
  set pin [get_pins $name]
  set worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return ""
    }
    set value [expr {1000.0 * $value}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

set worst [dict create]
set no_slew {}
set over {}
foreach entry $tree_pins {
  lassign $entry port kind name
  set slew [pin_slew_ps $name]
  if {$slew eq ""} {
    lappend no_slew $name
    continue
  }
  set key "$port $kind"
  if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slew $name [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 2] + 1 : 1}]]
  } else {
    dict set worst $key [lreplace [dict get $worst $key] 2 2 [expr {[lindex [dict get $worst $key] 2] + 1}]]
  }
  if {$slew > $limit_ps} {
    lappend over [list $name $slew]
  }
}

puts ""
puts "mode        $mode"
puts [format "%-9s %-15s %6s %10s  %s" clock pins count "worst (ps)" "at"]
foreach key [lsort [dict keys $worst]] {
  lassign $key port kind
  lassign [dict get $worst $key] slew name count
  puts [format "%-9s %-15s %6d %10.1f  %s" $port $kind $count $slew $name]
}
puts [format "tree pins   %d, limit %.0f ps" [llength $tree_pins] $limit_ps]

if {[llength $tree_pins] == 0} {
  puts "error: the walk found no tree pin"
  incr misses
}
if {[llength $no_slew] > 0} {
  puts "error: [llength $no_slew] tree pins have no slew: [lrange $no_slew 0 4]"
  incr misses
}

# Pins over the limit against the list
set open_count 0
set new_misses {}
foreach entry $over {
  lassign $entry name slew
  if {![dict exists $open_rows $name]} {
    lappend new_misses [format "%s %.1f ps" $name $slew]
    continue
  }
  set recorded [dict get $open_rows $name]
  dict unset open_rows $name
  if {$slew > $recorded + 1.0} {
    puts [format "error: %s is at %.1f ps, worse than its listed %.1f ps" $name $slew $recorded]
    incr misses
    continue
  }
  puts [format "open        %-50s %6.1f ps, listed %.1f ps" $name $slew $recorded]
  incr open_count
}
if {[llength $new_misses] > 0} {
  puts "error: [llength $new_misses] tree pins over the limit: [lrange $new_misses 0 4]"
  incr misses
}
dict for {name recorded} $open_rows {
  if {[lsearch -exact -index 2 $tree_pins $name] < 0} {
    set now "not a tree pin"
  } elseif {[set slew [pin_slew_ps $name]] eq ""} {
    set now "no slew"
  } else {
    set now [format "%.1f ps" $slew]
  }
  puts [format "error: %s is listed at %.1f ps but is no longer over the limit (%s)" $name $recorded $now]
  incr misses
}

# Pins over the limit as an open list
if {[info exists ::env(CHECK_CLOCK_SLEW_RECORD)] && $::env(CHECK_CLOCK_SLEW_RECORD) ne ""} {
  set record_file $::env(CHECK_CLOCK_SLEW_RECORD)
  set stream [open $record_file w]
  set parasitics_file [expr {$spef_file eq "" ? "no SPEF" : [string map [list $root/ {}] $spef_file]}]
  puts $stream "# Generated by scripts/clock_slew.tcl (CHECK_CLOCK_SLEW_RECORD) from"
  puts $stream "# [string map [list $root/ {}] $design_file] and $parasitics_file,"
  puts $stream [format "# %s corner, %s mode, limit %.0f ps" $corner $mode $limit_ps]
  puts $stream "corner\tpin\tslew_ps"
  foreach entry $over {
    lassign $entry name slew
    puts $stream [format "%s\t%s\t%.1f" $corner $name $slew]
  }
  close $stream
  puts "recorded    [llength $over] pins in $record_file"
}

if {$open_file ne ""} {
  puts "open        $open_count pins at the $corner corner, from $open_file"
}
if {$misses > 0} {
  puts FAIL
  exit 1
}
puts [expr {$open_count > 0 ? "OPEN" : "PASS"}]
exit 0
