# =============================================================================
# views_extract.tcl : nominal parasitics of the final layout
# =============================================================================

set_thread_count $::env(VIEWS_THREADS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(VIEWS_ODB)

# The platform's set_layer_rc calls in the flow leave their own via
# resistance in the database (2 ohm on Via1, where the technology LEF states
# 20), so each cut layer gets the LEF's value back, as sign-off extracts.
set file [open $platform/lef/sg13g2_tech.lef]
regsub -all -line {#.*$} [read $file] "" tech
close $file
foreach {all name body} [regexp -all -inline -line {^\s*LAYER (\S+)\n((?:.*\n)*?)\s*END \1$} $tech] {
  if {![regexp {TYPE\s+CUT\s*;} $body] || ![regexp {RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
    continue
  }
  set layer [[ord::get_db_tech] findLayer $name]
  puts [format "cut %-8s %6.2f ohm, was %6.2f" $name $ohms [$layer getResistance]]
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
