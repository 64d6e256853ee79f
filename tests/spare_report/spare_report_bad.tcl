# =============================================================================
# spare_report_bad.tcl : spare report refuses damaged layouts
# =============================================================================

lassign $argv router good_db work_dir
if {$work_dir eq "" || ![file readable $good_db]} {
  puts "usage: tclsh spare_report_bad.tcl ROUTER DATABASE WORK_DIR"
  exit 2
}

set here   [file dirname [file normalize [info script]]]
set root   [file dirname [file dirname $here]]
set script [file join $root scripts spare_report.tcl]
file mkdir $work_dir

proc run_router {script_file log_file} {
  set status 0
  if {[catch {exec $::router -no_init -exit $script_file > $log_file 2>@1} message options]} {
    set status [lindex [dict get $options -errorcode] end]
  }
  return $status
}

set passed 0
set failed 0

proc expect {name ok} {
  global passed failed
  if {$ok} {
    puts "PASS  $name"
    incr passed
  } else {
    puts "FAIL  $name"
    incr failed
  }
}

# Removes the cells that match pattern from a copy, runs the report on it
# and looks for the expected error
proc damaged {name pattern expected} {
  global good_db work_dir here script
  set copy [file join $work_dir $name.odb]
  set ::env(CHECK_DESIGN)     $good_db
  set ::env(SPARE_REMOVE)     $pattern
  set ::env(SPARE_REMOVED_DB) $copy
  if {[run_router [file join $here remove_cells.tcl] [file join $work_dir $name.remove.log]] != 0} {
    expect "$name: copy made" 0
    return
  }

  set ::env(CHECK_DESIGN)       $copy
  set ::env(CHECK_SPARE_REPORT) [file join $work_dir $name.rpt]
  set status [run_router $script [file join $work_dir $name.log]]
  set stream [open [file join $work_dir $name.log]]
  set output [read $stream]
  close $stream
  foreach line [split $output \n] {
    if {[string match "error: *" $line]} {
      puts "      $line"
    }
  }
  set last [lindex [split [string trimright $output] \n] end]
  expect "$name fails" [expr {$status != 0 && $last eq "FAIL" && [regexp -line $expected $output]}]
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Cluster 7 stands inside the grid, so its neighbours keep every point
# within reach, and the count finds the loss. Cluster 18 alone serves the
# south channel between the records.
damaged cluster_removed spare_c07_* {^error: spare_c07 is missing}
damaged channel_cluster_removed spare_c18_* \
  {^error: reach over \d+ um: \w+ at [\d.]+ um from register .*, nearest spare_c0[23]_\w+$}
damaged tie_removed spare_c03_tielo_0 \
  {^error: spare_c03_\S+ is on spare_c03_tielo_0_net, which no low tie of its cluster drives$}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
