# =============================================================================
# views_boundary.tcl : port timing of the block in a wrapper
# =============================================================================

source [file join [file dirname [info script]] views_corners.tcl]
set corner [corner_of_env]
set side   $::env(VIEWS_SIDE)
set views  $::env(VIEWS_DIR)

set_thread_count $::env(VIEWS_THREADS)

# -----------------------------------------------------------------------------
# Ports from the LEF pins
# -----------------------------------------------------------------------------

set file [open $views/rre.lef]
set lef  [read $file]
close $file

set ports {}
foreach {all name body} [regexp -all -inline -line {^\s*PIN (\S+)\n((?:.*\n)*?)\s*END \1$} $lef] {
  if {![regexp {USE (SIGNAL|CLOCK) ;} $body] || ![regexp {DIRECTION (INPUT|OUTPUT) ;} $body -> direction]} {
    continue
  }
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "rre.lef: pin name $name is no port or bus bit"
  }
  set width [expr {$bit eq "" ? 0 : $bit + 1}]
  if {[dict exists $ports $base]} {
    set width [expr {max($width, [lindex [dict get $ports $base] 1])}]
  }
  dict set ports $base [list [string tolower $direction] $width]
}

# -----------------------------------------------------------------------------
# Model in the wrapper, or the routed block alone
# -----------------------------------------------------------------------------

# The wrapper's ports carry the block's names, so the same constraints apply
# to both. The block is read alone because its SPEF read under a hierarchy
# path leaves the port nets without their resistance.
if {$side eq "model"} {
  set wrapper $::env(VIEWS_WORK)/rre_wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module rre_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name port} $ports {
    lassign $port direction width
    puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $file "  rre u_rre ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file

  read_lef [lindex $cell_lefs 0]
  read_lef [lindex $cell_lefs 1]
  read_lef $views/rre.lef
  read_liberty [lindex [dict get $corner_libs $corner] 0]
  read_liberty $views/rre_$corner.lib
  read_verilog $wrapper
  link_design rre_wrapper
  set block u_rre/
} elseif {$side eq "flat"} {
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $views/rre.v
  link_design rre
  read_spef $views/rre_$corner.spef
  set block ""
} else {
  error "VIEWS_SIDE is $side, not model or flat"
}

# Every port of the LEF must be a pin of the same direction
dict for {name port} $ports {
  lassign $port direction width
  set bits [list $name]
  if {$width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach pin $bits {
    set found [expr {$block eq "" ? [get_ports -quiet $pin] : [get_pins -quiet $block$pin]}]
    if {[llength $found] != 1} {
      error "the block has no pin $pin"
    }
    if {[get_property $found direction] ne $direction} {
      error "pin $pin is [get_property $found direction], the LEF says $direction"
    }
  }
}

# -----------------------------------------------------------------------------
# Constraints of the func mode
# -----------------------------------------------------------------------------

# The func SDC applies as written, except that port budgets count from the
# mean register clock arrival as numbers. Exceptions on inner cells and pins
# hold in the block alone, and the model must already contain them.
set file [open $views/rre_func.sdc]
set text [read $file]
close $file
regsub -all {\\\n} $text " " text

set delays {}
foreach command [split $text \n] {
  set command [string trim $command]
  if {$command eq "" || [string match #* $command]} {
    continue
  }
  switch [lindex [split $command] 0] {
    current_design {}
    create_clock - set_clock_uncertainty - set_propagated_clock - set_timing_derate -
    set_load - set_driving_cell - set_case_analysis {
      uplevel #0 $command
    }
    set_max_delay - set_false_path - set_min_delay - set_multicycle_path {
      if {$side eq "flat" || ![regexp {get_(pins|cells|nets)} $command]} {
        uplevel #0 $command
      }
    }
    set_input_delay - set_output_delay {
      set pattern {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay( -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]$}
      if {![regexp $pattern $command -> name value clock bound reference port]} {
        error "rre_func.sdc: unparsed line: $command"
      }
      lappend delays [list $name $value $clock $bound [expr {$reference ne ""}] $port]
    }
    default {
      error "rre_func.sdc: unparsed line: $command"
    }
  }
}

# -----------------------------------------------------------------------------
# Mean clock arrival
# -----------------------------------------------------------------------------

# The mean of early and late arrival at the rising-edge registers, macros and
# clock gates left out, measured in the routed block
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "no register is clocked by [get_name $clock]"
  }
  return [expr {$sum / $count}]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {$side eq "flat"} {
  foreach clock $clocks {
    dict set latency $clock [mean_arrival [get_clocks $clock]]
  }
} else {
  set latency $::env(VIEWS_LATENCY)
}
foreach clock $clocks {
  puts [format "latency %s %.4f" $clock [dict get $latency $clock]]
}

foreach delay $delays {
  lassign $delay name value clock bound reference port
  if {$reference} {
    set shift [dict get $latency $clock]
    set value [expr {$name eq "set_input_delay" ? $value + $shift : $value - $shift}]
  }
  $name $value -clock [get_clocks $clock] -$bound -add_delay [get_ports $port]
}

# -----------------------------------------------------------------------------
# Port timing
# -----------------------------------------------------------------------------

# Setup and hold slack at each input, clock to output at each output
proc figure {values pick} {
  set values [lmap value $values {
    if {![string is double -strict $value] || abs($value) > 1e20} continue
    set value
  }]
  if {![llength $values]} {
    return untimed
  }
  return [format %.4f [tcl::mathfunc::$pick {*}$values]]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  puts "port $port setup [figure [get_property $object slack_max] min]"
  puts "port $port hold [figure [get_property $object slack_min] min]"
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  set object [get_ports $port]
  set late  [list [get_property $object arrival_max_rise] [get_property $object arrival_max_fall]]
  set early [list [get_property $object arrival_min_rise] [get_property $object arrival_min_fall]]
  puts "port $port late [figure $late max]"
  puts "port $port early [figure $early min]"
}
puts "done $side $corner"
