# =============================================================================
# damage.tcl : faulty copies of the hand-off views
# =============================================================================

lassign $argv kind source target factor

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Index just past the brace that closes the group opened at start
proc group_end {text start} {
  set depth 0
  for {set i $start} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [expr {$i + 1}]
        }
      }
    }
  }
  error "unbalanced group at $start"
}

# Every number of a table's values, times factor
proc scale {values factor} {
  set scaled ""
  set last 0
  foreach range [regexp -all -inline -indices -- {-?\d+\.?\d*(?:[eE][-+]?\d+)?} $values] {
    lassign $range first final
    append scaled [string range $values $last [expr {$first - 1}]]
    append scaled [format %.5f [expr {$factor * [string range $values $first $final]}]]
    set last [expr {$final + 1}]
  }
  append scaled [string range $values $last end]
}

set text [read_text $source]
switch $kind {
  lib {
    # The hold arc of out_ready, 10% short: the top would then miss hold
    # violations at that port.
    set pin [string first {pin("out_ready") } $text]
    if {$pin < 0} {
      error "$source: no pin out_ready"
    }
    set pin_end [group_end $text [string first "\{" $text $pin]]
    set arc ""
    for {set at $pin} {[set at [string first "timing() \{" $text $at]] >= 0 && $at < $pin_end} {set at $end} {
      set end [group_end $text [string first "\{" $text $at]]
      if {[string match "*timing_type : hold_rising;*" [string range $text $at $end]]} {
        set arc [list $at $end]
        break
      }
    }
    if {$arc eq ""} {
      error "$source: out_ready has no hold_rising arc"
    }
    lassign $arc at end
    set group [string range $text $at [expr {$end - 1}]]
    set damaged ""
    set last 0
    foreach range [regexp -all -inline -indices {values\([^)]*\)} $group] {
      lassign $range first final
      append damaged [string range $group $last [expr {$first - 1}]]
      append damaged [scale [string range $group $first $final] 0.9]
      set last [expr {$final + 1}]
    }
    append damaged [string range $group $last end]
    set text [string replace $text $at [expr {$end - 1}] $damaged]
  }
  lef {
    # The first pin shape one track off, and no obstruction on TopMetal1
    if {![regexp -indices {PORT\s+LAYER \S+ ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text -> x0 y0 x1 y1]} {
      error "$source: no pin shape"
    }
    set moved [format "%s %.3f %s %.3f" [string range $text {*}$x0] [expr {[string range $text {*}$y0] + 0.42}] \
      [string range $text {*}$x1] [expr {[string range $text {*}$y1] + 0.42}]]
    set text [string replace $text [lindex $x0 0] [lindex $y1 1] $moved]
    set obs [string first "\n  OBS\n" $text]
    set closed [string range $text $obs end]
    if {$obs < 0 || ![regsub {\n\s*LAYER TopMetal1 ;(?:\n\s*RECT[^\n]*)+(\n\s*END\n)} $closed {\1} closed]} {
      error "$source: no obstruction on TopMetal1"
    }
    set text [string replace $text $obs end $closed]
  }
  cover {
    # The Metal3 obstruction closed again over cap_first and its cut-out
    if {![regexp {PIN cap_first\n.*?LAYER Metal3 ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text -> x0 y0 x1 y1]} {
      error "$source: no Metal3 shape of cap_first"
    }
    set rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x0 - 1.0, 0)}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
    if {![regsub {(\n\s*OBS\n(?:.*\n)*?(\s*)LAYER Metal3 ;\n)} $text "\\1\\2 $rect\n" text]} {
      error "$source: no obstruction on Metal3"
    }
  }
  open {
    # The routing of cap_first cut down to half its first segment
    set pattern {(\n\s*- cap_first \([^\n]*\n\s*\+ ROUTED \S+ \( (-?\d+) (-?\d+) \) \( )(\S+) (\S+)( \))[^;]*;}
    if {![regexp $pattern $text all head x0 y0 x1 y1 tail]} {
      error "$source: no routed net cap_first"
    }
    if {$x1 ne "*"} {
      set x1 [expr {($x0 + $x1) / 2}]
    } else {
      set y1 [expr {($y0 + $y1) / 2}]
    }
    regsub $pattern $text "$head$x1 $y1$tail ;" text
  }
  spef {
    # Nominal values under a scaled unit, as the views were once written
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]} {
      error "$source: no *C_UNIT 1 PF"
    }
  }
  sdc {
    # Budgets that source the sign-off install again
    set text "source /opt/signoff/sdc.tcl\n$text"
  }
  pin {
    # A reference pin of a register that the netlist does not hold
    if {![regsub {(-reference_pin \[get_pins \{)([^\}]+)(/CLK\})} $text {\1\2_removed\3} text]} {
      error "$source: no reference pin"
    }
  }
  default {
    error "damage.tcl: kind is lib, lef, cover, open, spef, sdc or pin"
  }
}
write_text $target $text
puts "damaged $kind: $source -> $target"
