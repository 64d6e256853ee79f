# =============================================================================
# views_sdc_read.tcl : a mode's SDC read by plain OpenSTA
# =============================================================================

source [file join [file dirname [info script]] views_corners.tcl]

# The file must read without the sign-off install
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
foreach pattern {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $pattern $text] >= 0} {
    puts "error: $::env(VIEWS_SDC) names $pattern"
    puts "FAIL"
    exit 1
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  puts "error: $::env(VIEWS_SDC) sources another file"
  puts "FAIL"
  exit 1
}

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design rre
read_sdc $::env(VIEWS_SDC)

puts "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "PASS"
