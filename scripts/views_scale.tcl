# =============================================================================
# views_scale.tcl : corner SPEF from the nominal extraction
# =============================================================================

lassign $argv nominal corner factor
if {![string is double -strict $factor] || $factor <= 0} {
  puts stderr "views_scale.tcl: factor '$factor' is no positive number"
  exit 1
}

set in  [open $nominal]
set out [open $corner w]
fconfigure $in -buffersize 1048576
fconfigure $out -buffersize 1048576

# Ground and coupling entries alike end in their capacitance, while the
# resistance entries of *RES keep their values.
set section header
set units 0
while {[gets $in line] >= 0} {
  switch -regexp -- $line {
    {^\*C_UNIT } {
      if {$line ne "*C_UNIT 1 PF"} {
        puts stderr "$nominal: '$line', the nominal file must be in 1 PF"
        exit 1
      }
      incr units
    }
    {^\*D_NET } {
      set fields [split $line]
      if {[llength $fields] != 3} {
        puts stderr "$nominal: unparsed line: $line"
        exit 1
      }
      set line "*D_NET [lindex $fields 1] [format %.6g [expr {[lindex $fields 2] * $factor}]]"
    }
    {^\*CAP$} {
      set section cap
    }
    {^\*(RES|CONN|END)$} {
      set section other
    }
    {^\d+ } {
      if {$section eq "cap"} {
        set fields [split $line]
        set value [lindex $fields end]
        if {![string is double -strict $value]} {
          puts stderr "$nominal: unparsed line: $line"
          exit 1
        }
        set line "[join [lrange $fields 0 end-1]] [format %.6g [expr {$value * $factor}]]"
      }
    }
  }
  puts $out $line
}
close $in
close $out

if {$units != 1} {
  puts stderr "$nominal: $units *C_UNIT lines"
  exit 1
}
