# =============================================================================
# placed.tcl : placement checks and first timing
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Legality and supplies
# -----------------------------------------------------------------------------

check_placement -verbose

# Cells added by repair after the grid was built get their supplies here.
global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
report_worst_slack -max -digits 3  > $report
report_tns -digits 3              >> $report

set path_ends {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1] {
  lappend path_ends [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set table [open $report a]
puts $table "\nslack (ns)  startpoint -> endpoint"
foreach row [lrange [lsort -real -index 0 $path_ends] 0 29] {
  puts $table [format "%9.3f   %s -> %s" {*}$row]
}
close $table

report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 >> $report

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

# This is an estimate at the slow corner with the default switching activity.
# The limit is judged at sign-off with the activity of the replay workload.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0

utl::redirectStringBegin
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow
set ir_lines [utl::redirectStringEnd]
set ir_report [open $::env(REPORTS_DIR)/placed_ir.rpt w]
puts $ir_report $ir_lines
close $ir_report
puts $ir_lines

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/detail_place.odb
write_def $::env(RESULTS_DIR)/detail_place.def
write_verilog $::env(RESULTS_DIR)/detail_place.v
