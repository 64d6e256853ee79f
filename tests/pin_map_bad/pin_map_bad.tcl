# =============================================================================
# pin_map_bad.tcl : pin map refuses a moved and a bare pin
# =============================================================================

lassign $argv router good_def work_dir
if {$work_dir eq "" || ![file readable $good_def]} {
  puts "usage: tclsh pin_map_bad.tcl ROUTER FINAL_DEF WORK_DIR"
  exit 2
}

set root   [file normalize [file join [file dirname [info script]] .. ..]]
set script [file join $root scripts pin_map.tcl]
file mkdir $work_dir

proc run_map {def} {
  global router script
  set ::env(CHECK_DESIGN) $def
  set status 0
  if {[catch {exec $router -no_init -exit $script 2>@1} output options]} {
    set status [lindex [dict get $options -errorcode] end]
    regsub {\nchild process exited abnormally$} $output {} output
  }
  return [list $status $output]
}

set passed 0
set failed 0

proc expect {name ok} {
  global passed failed
  if {$ok} {
    puts "PASS  $name"
    incr passed
  } else {
    puts "FAIL  $name"
    incr failed
  }
}

proc last_line {output} {
  return [lindex [split [string trimright $output] \n] end]
}

# Copies the DEF, handing each line of the PINS section to edit, which
# returns the lines that take its place
proc edit_pins {source_def target_def edit} {
  set source [open $source_def]
  set target [open $target_def w]
  set in_pins 0
  while {[gets $source line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      set in_pins 0
    } elseif {$in_pins} {
      foreach edited [apply $edit $line] {
        puts $target $edited
      }
      continue
    }
    puts $target $line
  }
  close $source
  close $target
}

# -----------------------------------------------------------------------------
# Good layout
# -----------------------------------------------------------------------------

lassign [run_map $good_def] status output
expect "final layout passes" [expr {$status == 0 && [last_line $output] eq "PASS"}]

# -----------------------------------------------------------------------------
# One capture pin moved to the east edge
# -----------------------------------------------------------------------------

set die_line [exec grep -m1 {^DIEAREA} $good_def]
regexp {DIEAREA \( \S+ \S+ \) \( (\d+) } $die_line -> ::die_x

# The pin shape reaches 400 units either side of its location
set ::current ""
set moved_def [file join $work_dir moved_pin.def]
edit_pins $good_def $moved_def {line {
  if {[regexp {^\s*- (\S+) } $line -> name]} {
    set ::current $name
  }
  if {$::current eq "cap_data\[5\]" && [regexp {^(\s*\+ (?:FIXED|PLACED) \( )\d+( \d+ \).*)$} $line -> head tail]} {
    set line "$head[expr {$::die_x - 400}]$tail"
  }
  return [list $line]
}}

lassign [run_map $moved_def] status output
expect "moved pin fails" [expr {$status != 0 && [last_line $output] eq "FAIL" &&
  [regexp -line {^MISS  group cap_\* has pins on the east, west edges} $output]}]

# -----------------------------------------------------------------------------
# One sequencer pin without its shape
# -----------------------------------------------------------------------------

set ::current ""
set bare_def [file join $work_dir bare_pin.def]
edit_pins $good_def $bare_def {line {
  if {[regexp {^\s*- (\S+) } $line -> name]} {
    set ::current $name
  }
  if {$::current eq "seq_start" && [regexp {^\s*\+ LAYER } $line]} {
    return {}
  }
  return [list $line]
}}

lassign [run_map $bare_def] status output
expect "bare pin fails" [expr {$status != 0 && [last_line $output] eq "FAIL" &&
  [regexp -line {^MISS  seq_start has no pin shape} $output]}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
