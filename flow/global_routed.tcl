# =============================================================================
# global_routed.tcl : global route figures and snapshot
# =============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
report_stage grt

write_def $::env(RESULTS_DIR)/5_1_grt.def

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

# The spare flops take their clock from the tree and their scan input from
# the hold repair, so they become don't-touch only once both are done.
if {[info exists ::env(SPARE_KINDS)]} {
  set spare_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      $inst setDoNotTouch 1
      incr spare_flops
    }
  }
  puts "spare flops made don't-touch: $spare_flops"
}
