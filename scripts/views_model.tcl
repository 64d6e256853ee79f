# =============================================================================
# views_model.tcl : Liberty timing model of one corner, func mode
# =============================================================================

source [file join [file dirname [info script]] views_corners.tcl]
set corner [corner_of_env]

set_thread_count $::env(VIEWS_THREADS)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The constraints come without set_driving_cell, because the model writer
# would count the port's driver into every arc.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(VIEWS_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name rre_$corner -cell_name rre $::env(VIEWS_LIB)
