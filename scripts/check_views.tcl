# =============================================================================
# check_views.tcl : timing models against the routed block
# =============================================================================

lassign $argv router views work nominal slow_factor fast_factor
set script [file join [file dirname [file normalize [info script]]] views_boundary.tcl]

# The models hold each port net as its lumped capacitance, so the driver's
# resistive shielding and the slew at the far end of the net are lost. The
# error stays below that net's own Elmore delay and was measured at about half
# of it. The largest Elmore delay of a timed port net is 57 ps (scan_in[1] at
# the slow corner, 906 ohm and 0.135 pF), so the tolerance is about half of
# that.
set tolerance_ps 30.0

# Ports in the order of the constraints, first pattern that matches. The
# resets are bounded by set_max_delay -ignore_clock_latency, which a Liberty
# arc can only hold as a setup check behind the clock tree, so they are
# listed and not compared.
set groups {
  resets    input  {*_rst_n}     no
  cap_*     input  {cap_*}       yes
  out_ready input  {out_ready}   yes
  out_*     output {out_*}       yes
  seq_*     input  {seq_*}       yes
  seq_*     output {seq_*}       yes
  ring_*    input  {ring_*}      yes
  ring_*    output {ring_*}      yes
  scan_*    input  {scan_*}      yes
  scan_*    output {scan_*}      yes
}
set checks {input {setup hold} output {late early}}
set corners {slow fast}
set failures {}

proc fail {text} {
  lappend ::failures "error: $text"
}

proc finish {} {
  foreach line $::failures {
    puts $line
  }
  puts [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

if {$router eq "" || $views eq "" || $work eq "" || ![string is double -strict $slow_factor]
    || ![string is double -strict $fast_factor]} {
  fail "usage: tclsh check_views.tcl ROUTER VIEWS_DIR WORK_DIR NOMINAL_SPEF SLOW_FACTOR FAST_FACTOR"
  finish
}
foreach name {rre.lef rre.v rre_func.sdc rre_slow.lib rre_fast.lib rre_slow.spef rre_fast.spef} {
  if {![file readable [file join $views $name]]} {
    fail "[file join $views $name] cannot be read"
  }
}
if {![file readable $nominal]} {
  fail "$nominal cannot be read"
}
if {[llength $failures]} {
  finish
}
file mkdir $work

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Units, net totals and the sums of capacitance and resistance of a SPEF
proc spef_figures {path} {
  set file [open $path]
  fconfigure $file -buffersize 1048576
  set units {}
  set totals {}
  set sums [dict create *CAP 0.0 *RES 0.0]
  set section ""
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      switch -- [lindex $fields 0] {
        *T_UNIT - *C_UNIT - *R_UNIT {
          lappend units [join [lrange $fields 1 end]]
        }
        *D_NET {
          dict set totals [lindex $fields 1] [lindex $fields 2]
        }
        *CAP - *RES - *CONN - *END {
          set section [lindex $fields 0]
        }
      }
    } elseif {[string is digit -strict [string index $line 0]] && $section in {*CAP *RES}} {
      dict set sums $section [expr {[dict get $sums $section] + [lindex [split $line] end]}]
    }
  }
  close $file
  dict create units $units totals $totals cap [dict get $sums *CAP] res [dict get $sums *RES]
}

# Each corner holds the nominal capacitance times its factor in plain
# picofarads, and the nominal resistance. The values carry six digits.
set reference [spef_figures $nominal]
if {[dict get $reference units] ne {{1 NS} {1 PF} {1 OHM}}} {
  fail "$nominal: units [join [dict get $reference units] {, }]"
}
foreach corner $corners factor [list $slow_factor $fast_factor] {
  set name rre_$corner.spef
  set figures [spef_figures [file join $views $name]]
  if {[dict get $figures units] ne [dict get $reference units]} {
    fail "$name: units [join [dict get $figures units] {, }], not [join [dict get $reference units] {, }]"
  }
  set worst 0.0
  set worst_net ""
  set missing 0
  set totals [dict get $figures totals]
  dict for {net value} [dict get $reference totals] {
    if {![dict exists $totals $net]} {
      incr missing
      continue
    }
    set error [expr {abs([dict get $totals $net] - $factor * $value) / max(abs($factor * $value), 1e-9)}]
    if {$error > $worst} {
      set worst $error
      set worst_net $net
    }
  }
  if {$missing || [dict size $totals] != [dict size [dict get $reference totals]]} {
    fail "$name: [dict size $totals] nets, $missing of the nominal file's [dict size [dict get $reference totals]] missing"
  }
  set cap_ratio [expr {[dict get $figures cap] / [dict get $reference cap]}]
  set res_ratio [expr {[dict get $figures res] / [dict get $reference res]}]
  puts [format "spef %-14s capacitance %.4f of nominal (factor %s), resistance %.4f, worst net total off by %.1e" \
    $name $cap_ratio $factor $res_ratio $worst]
  if {$worst > 1e-5} {
    fail "$name: net $worst_net totals [dict get $totals $worst_net] pF, not $factor times the nominal"
  }
  if {abs($cap_ratio - $factor) > 1e-5 * $factor} {
    fail "$name: the capacitance entries add up to [format %.5f $cap_ratio] of nominal, not $factor"
  }
  if {abs($res_ratio - 1.0) > 1e-6} {
    fail "$name: the resistance entries add up to [format %.5f $res_ratio] of nominal"
  }
}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# One router session for each corner and side: the block alone first, for
# the mean clock arrival that both sides count the budgets from.
proc session {corner side latency} {
  global router script views work
  set log [file join $work ${side}_$corner.log]
  set ::env(VIEWS_CORNER)  $corner
  set ::env(VIEWS_SIDE)    $side
  set ::env(VIEWS_DIR)     $views
  set ::env(VIEWS_WORK)    $work
  set ::env(VIEWS_LATENCY) $latency
  set ::env(VIEWS_THREADS) 4
  set started [clock milliseconds]
  set status [catch {exec $router -no_init -exit $script >$log 2>@1}]
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

  set file [open $log]
  set lines [split [string trimright [read $file] \n] \n]
  close $file

  set result [dict create latency {} ports {} done 0 seconds $seconds]
  foreach line $lines {
    if {[regexp {^(read |\[INFO |generated-by:)} $line]} {
      continue
    }
    if {[regexp {^latency (\S+) (-?[\d.]+)$} $line -> clock value]} {
      dict set result latency $clock $value
    } elseif {[regexp {^port (\S+) (setup|hold|late|early) (-?[\d.]+|untimed)$} $line -> port check value]} {
      dict set result ports $port $check $value
    } elseif {$line eq "done $side $corner"} {
      dict set result done 1
    } else {
      fail "$side $corner: unparsed line: $line"
    }
  }
  if {$status || ![dict get $result done]} {
    fail "$side $corner: the session did not finish, see $log"
  }
  return $result
}

foreach corner $corners {
  set flat($corner)  [session $corner flat {}]
  set model($corner) [session $corner model [dict get $flat($corner) latency]]
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

proc direction {checks} {
  expr {"setup" in [dict keys $checks] ? "input" : "output"}
}

proc group_of {port direction} {
  foreach {name way patterns compared} $::groups {
    if {$way ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return [list $name $compared]
      }
    }
  }
  return ""
}

# Worst is the least slack, the latest late arrival and the earliest early one
proc worse {check a b} {
  if {$a eq ""} {
    return $b
  }
  expr {$check eq "late" ? max($a, $b) : min($a, $b)}
}

puts ""
puts "Tolerance $tolerance_ps ps. Slack in ns for inputs, clock to output in ns for outputs."
puts "Budgets count from the mean register clock arrival of the routed block."
foreach corner $corners {
  puts ""
  puts "corner $corner, mean clock arrival [join [lmap {clock value} [dict get $flat($corner) latency] {format "%s %.3f ns" $clock $value}] {, }]"
  puts [format "  %-10s %-6s %-6s %7s %9s %9s %9s  %-20s %s" group dir check ports model flat "diff ps" "at port" result]

  set model_ports [dict get $model($corner) ports]
  set flat_ports  [dict get $flat($corner) ports]
  if {![llength [dict keys $flat_ports]]} {
    fail "$corner: the block alone reported no port"
  }
  foreach port [dict keys $model_ports] {
    if {![dict exists $flat_ports $port]} {
      fail "$corner: $port is timed in the model only"
    }
  }

  set rows {}
  foreach {name way patterns compared} $groups {
    foreach check [dict get $checks $way] {
      dict set rows [list $name $way $check] \
        [dict create ports 0 timed 0 model "" flat "" diff 0.0 at "-" compared $compared bad 0]
    }
  }
  foreach port [lsort [dict keys $flat_ports]] {
    set flat_checks [dict get $flat_ports $port]
    set way [direction $flat_checks]
    set group [group_of $port $way]
    if {$group eq ""} {
      fail "$corner: $port belongs to no group"
      continue
    }
    lassign $group name compared
    if {![dict exists $model_ports $port]} {
      fail "$corner: $port is missing from the model"
      continue
    }
    foreach check [dict get $checks $way] {
      set key [list $name $way $check]
      set row [dict get $rows $key]
      dict incr row ports
      set flat_value  [dict get $flat_checks $check]
      set model_value [expr {[dict exists $model_ports $port $check] ? [dict get $model_ports $port $check] : "missing"}]
      if {$flat_value eq "untimed" && $model_value eq "untimed"} {
        dict set rows $key $row
        continue
      }
      if {$flat_value eq "untimed" || $model_value eq "untimed" || $model_value eq "missing"} {
        if {$compared eq "yes"} {
          fail "$corner: $port $check is $model_value in the model and $flat_value in the block"
          dict set row bad 1
        }
        dict set rows $key $row
        continue
      }
      dict incr row timed
      dict set row model [worse $check [dict get $row model] $model_value]
      dict set row flat  [worse $check [dict get $row flat] $flat_value]
      set diff [expr {($model_value - $flat_value) * 1000.0}]
      if {abs($diff) >= abs([dict get $row diff])} {
        dict set row diff $diff
        dict set row at $port
      }
      if {$compared eq "yes" && abs($diff) > $tolerance_ps} {
        fail "$corner: $port $check differs by [format %.1f $diff] ps"
        dict set row bad 1
      }
      dict set rows $key $row
    }
  }

  dict for {key row} $rows {
    lassign $key name way check
    if {[dict get $row ports] == 0} {
      continue
    }
    if {[dict get $row compared] eq "no"} {
      set result "listed"
    } else {
      set result [expr {[dict get $row bad] ? "FAIL" : "ok"}]
    }
    set values {}
    foreach value [list [dict get $row model] [dict get $row flat]] {
      if {$value eq ""} {
        lappend values -
      } else {
        lappend values [format %.3f $value]
      }
    }
    set diff -
    if {[dict get $row timed]} {
      set diff [format %+.1f [dict get $row diff]]
    }
    puts [format "  %-10s %-6s %-6s %3d/%-3d %9s %9s %9s  %-20s %s" $name $way $check \
      [dict get $row timed] [dict get $row ports] {*}$values $diff [dict get $row at] $result]
  }
  puts [format "  sessions: block %.1f s, model %.1f s" [dict get $flat($corner) seconds] [dict get $model($corner) seconds]]
}

puts ""
finish
