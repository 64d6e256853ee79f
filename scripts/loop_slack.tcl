# =============================================================================
# loop_slack.tcl : setup slack into the loop and coefficient accumulators
# =============================================================================

source [file join [file dirname [info script]] load_design.tcl]

# CHECK_PERIOD replaces the core_clk period, to see the check fail
if {[info exists ::env(CHECK_PERIOD)] && $::env(CHECK_PERIOD) ne ""} {
  create_clock -name core_clk -period $::env(CHECK_PERIOD) [get_ports core_clk]
  puts "period      core_clk overridden to $::env(CHECK_PERIOD) ns"
  if {$::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
  }
}
puts "period      core_clk [format %.3f [get_property [get_clocks core_clk] period]] ns"

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Register names as synthesis keeps them, before the $ of the flop suffix.
# The upper bits of the accumulators are named by the coefficient wires.
set groups {
  phase_loop    {^u_timing\.(phase|integral_value)\[\d+\]$|^u_timing\.(skip|stall)_pending$}
  canceller     {^u_canceller\.g_coefficient\[\d+\]\.accumulator\[\d+\]$|^cancel_coef\[\d+\]$}
  equalizer     {^u_equalizer\.accumulator\[\d+\]$|^eq_coef\[\d+\]$}
  detector_t0   {^u_detector\.t0_accumulator\[\d+\]$}
}

foreach {group pattern} $groups {
  set endpoints($group) {}
}
foreach cell [get_cells *] {
  set register [lindex [split [get_full_name $cell] \$] 0]
  foreach {group pattern} $groups {
    if {[regexp $pattern $register]} {
      lappend endpoints($group) [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
}

# -----------------------------------------------------------------------------
# Worst slack of each group
# -----------------------------------------------------------------------------

set misses 0
puts ""
puts [format "%-12s %9s %12s  %s" group registers "slack (ns)" "worst endpoint and its startpoint"]
foreach {group pattern} $groups {
  set pins $endpoints($group)
  if {[llength $pins] == 0} {
    puts [format "%-12s %9d %12s  %s" $group 0 - "no register matches  MISS"]
    incr misses
    continue
  }

  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      puts [format "%-12s %9s %12s  %s" $group - unconstrained "[get_full_name $pin]  MISS"]
      incr misses
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {$worst eq ""} {
    continue
  }
  set path [find_timing_paths -path_delay max -to $worst_pin]
  set start [get_full_name [get_property $path startpoint]]
  set note [expr {$worst < 0 ? "  MISS" : ""}]
  puts [format "%-12s %9d %+12.3f  %s from %s%s" $group [llength $pins] $worst \
    [get_full_name $worst_pin] $start $note]
  if {$worst < 0} {
    incr misses
  }
}

# -----------------------------------------------------------------------------
# Worst path of the worst group
# -----------------------------------------------------------------------------

set all_pins {}
foreach {group pattern} $groups {
  set all_pins [concat $all_pins $endpoints($group)]
}
if {[llength $all_pins] > 0} {
  report_checks -path_delay max -to $all_pins -format full_clock_expanded -digits 3
}

puts [expr {$misses == 0 ? "PASS" : "FAIL"}]
exit [expr {$misses == 0 ? 0 : 1}]
