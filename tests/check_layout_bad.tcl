# =============================================================================
# check_layout_bad.tcl : layout check refuses bad inputs
# =============================================================================

lassign $argv router placed_def stitched_def config work_dir

set root  [file normalize [file join [file dirname [info script]] ..]]
set check [file join $root scripts check_layout.tcl]

proc run_check {def config} {
  global router stitched_def check
  set ::env(CHECK_DEF)       $def
  set ::env(CHECK_START_DEF) $stitched_def
  set ::env(CHECK_CONFIG)    $config
  set status 0
  if {[catch {exec $router -no_init -exit $check 2>@1} output options]} {
    set status [lindex [dict get $options -errorcode] end]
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

# -----------------------------------------------------------------------------
# Good inputs
# -----------------------------------------------------------------------------

lassign [run_check $placed_def $config] status output
expect "placed design passes" [expr {$status == 0}]

# -----------------------------------------------------------------------------
# Record moved 30 um east
# -----------------------------------------------------------------------------

file mkdir $work_dir
set moved_def [file join $work_dir moved_record.def]
set source [open $placed_def]
set target [open $moved_def w]
while {[gets $source line] >= 0} {
  if {[string match "*u_rec_target*RM_IHPSG13*" $line] &&
      [regexp {^(.*\( )(\d+)( \d+ \).*)$} $line -> head x tail]} {
    set line "$head[expr {$x + 30000}]$tail"
  }
  puts $target $line
}
close $source
close $target

lassign [run_check $moved_def $config] status output
expect "moved record fails" [expr {$status != 0 && [regexp -line {^MISS  u_rec_target } $output]}]

# -----------------------------------------------------------------------------
# Signals on TopMetal2
# -----------------------------------------------------------------------------

lassign [run_check $placed_def [file join $root tests cases layout_topmetal2.mk]] status output
expect "TopMetal2 settings fail" [expr {$status != 0 && [regexp -line {^MISS  routing layers } $output]}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
