# =============================================================================
# fill_timing.tcl : slack of the filled layout at one corner and mode
# =============================================================================

source [file join [file dirname [info script]] load_design.tcl]

# CHECK_PERIOD replaces the core_clk period, to see the check fail
if {[info exists ::env(CHECK_PERIOD)] && $::env(CHECK_PERIOD) ne ""} {
  create_clock -name core_clk -period $::env(CHECK_PERIOD) [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  puts "period      core_clk overridden to $::env(CHECK_PERIOD) ns"
}

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
puts "mode        $mode"
set misses 0

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# Every routed net must take its parasitics from the SPEF, or the slack
# below would rest on wires without capacitance. An output without a net,
# such as that of a spare cell, has no wire to annotate and is counted apart.
if {$spef_file eq ""} {
  puts "error: CHECK_SPEF names no parasitics of the filled layout"
  incr misses
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set open_outputs 0
set listed       {}
set section      ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open_outputs
    } else {
      lappend listed [string trim $line]
    }
  }
}
puts "open outputs without a net: $open_outputs"
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] ||
    $found != $open_outputs + [llength $listed]} {
  puts "error: the annotation report could not be read"
  incr misses
} elseif {[llength $listed] + $partial > 0} {
  set unannotated [llength $listed]
  puts "error: $unannotated drivers without parasitics and $partial in part"
  incr misses
}
# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------

set checks {min}
if {$corner eq "slow"} {
  set checks {max min}
}
puts ""
puts [format "%-6s %-6s %-6s %10s %10s %8s  %s" corner mode check "WNS (ns)" "TNS (ns)" failing "worst endpoint"]
foreach check $checks {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "error: no $check path was found"
    incr misses
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set failing 0
  set total 0.0
  foreach end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr failing
    set total [expr {$total + [get_property $end slack]}]
  }
  puts [format "%-6s %-6s %-6s %+10.3f %+10.3f %8d  %s" $corner $mode $check $slack $total $failing $endpoint]
  if {$slack < 0} {
    incr misses
  }
}

foreach check $checks {
  puts ""
  report_checks -path_delay $check -format full_clock_expanded -fields {slew cap} -digits 3
}

puts [expr {$misses == 0 ? "PASS" : "FAIL"}]
exit [expr {$misses == 0 ? 0 : 1}]
