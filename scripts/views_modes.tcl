# =============================================================================
# views_modes.tcl : stand-alone SDC of one mode after the tree
# =============================================================================

source [file join [file dirname [info script]] views_corners.tcl]
set mode $::env(VIEWS_MODE)
set sdc  $::env(VIEWS_SDC)

set_thread_count $::env(VIEWS_THREADS)
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner [file join $::env(VIEWS_DIR) rre_$corner.spef]
}

# -----------------------------------------------------------------------------
# Exceptions and their reasons
# -----------------------------------------------------------------------------

# write_sdc drops the comments that give each exception its reason. So every
# exception is recorded as the constraints set it, with the comment paragraph
# right above it in the source, and written out again with that paragraph.
set file [open $sdc]
set source_lines [split [read $file] \n]
close $file

proc reason {text} {
  set first [string trim [lindex [split $text \n] 0]]
  set at [lsearch -exact [lmap line $::source_lines {string trim $line}] $first]
  if {$at < 0} {
    return ""
  }
  set paragraph {}
  for {set i [expr {$at - 1}]} {$i >= 0} {incr i -1} {
    set line [string trim [lindex $::source_lines $i]]
    if {[regexp {^#\s*[-=]{10,}} $line]} {
      break
    }
    if {[string match #* $line]} {
      set paragraph [linsert $paragraph 0 $line]
    } elseif {[llength $paragraph] || $line eq ""} {
      break
    }
  }
  return [join $paragraph \n]
}

proc object_text {object} {
  switch [sta::object_type $object] {
    Pin      { return "\[get_pins {[get_full_name $object]}\]" }
    Port     { return "\[get_ports {[get_full_name $object]}\]" }
    Instance { return "\[get_cells {[get_full_name $object]}\]" }
    Net      { return "\[get_nets {[get_full_name $object]}\]" }
    Clock    { return "\[get_clocks {[get_name $object]}\]" }
  }
  error "no SDC form for [sta::object_type $object] $object"
}

proc argument_text {argument} {
  if {[llength $argument] == 0 || ![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $argument 0]]} {
    return [list $argument]
  }
  set objects [lmap object $argument {object_text $object}]
  if {[llength $objects] == 1} {
    return [lindex $objects 0]
  }
  return "\[list [join $objects "\\\n        "]\]"
}

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path
                        set_case_analysis set_disable_timing set_clock_groups}
set exceptions {}
foreach command $exception_commands {
  rename $command sdc_$command
  proc $command {args} [format {
    lappend ::exceptions [list [reason [dict get [info frame -1] cmd]] %1$s \
      [lmap argument $args {argument_text $argument}]]
    uplevel 1 [list sdc_%1$s {*}$args]
  } $command]
}

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc
write_sdc -digits 4 $::env(VIEWS_OUT).raw

# -----------------------------------------------------------------------------
# Stand-alone file
# -----------------------------------------------------------------------------

set file [open $::env(VIEWS_OUT).raw]
set written [read $file]
close $file
file delete $::env(VIEWS_OUT).raw

set commands {}
set command ""
foreach line [split $written \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}

set missing 0
set out [open $::env(VIEWS_OUT) w]
puts $out "# [string repeat = 77]"
puts $out "# [file tail $::env(VIEWS_OUT)] : rre constraints of the $mode mode, after the tree"
puts $out "# [string repeat = 77]"
puts $out ""
puts $out "# Written from the final layout. Port budgets count from the clock pin that"
puts $out "# -reference_pin names, the register nearest the mean clock arrival at both"
puts $out "# corners. Driving cells name no library, so the file reads at every corner."
foreach command $commands {
  if {[regexp {^# (generated-by|libraries):} $command]} {
    continue
  }
  if {[lindex [split $command] 0] in $exception_commands} {
    continue
  }
  regsub {^(set_driving_cell) -library \S+} $command {\1} command
  puts $out $command
}

puts $out "# [string repeat - 77]"
puts $out "# Exceptions"
puts $out "# [string repeat - 77]"
set previous ""
foreach exception $exceptions {
  lassign $exception paragraph command arguments
  if {$paragraph eq ""} {
    puts "error: $command [lindex $arguments 0] ... has no comment right above it in $sdc"
    incr missing
  }
  if {$paragraph ne $previous} {
    puts $out ""
    puts $out $paragraph
    set previous $paragraph
  }
  puts $out "$command [join $arguments]"
}
close $out

puts "$mode: [llength $exceptions] exceptions written to $::env(VIEWS_OUT)"
if {$missing} {
  exit 1
}
