# =============================================================================
# global_routed.tcl : global route figures and snapshot
# =============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
report_stage grt

write_def $::env(RESULTS_DIR)/5_1_grt.def
