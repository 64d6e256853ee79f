# =============================================================================
# stage_report.tcl : timing, area and clock figures of a stage
# =============================================================================

# Clock arrival of each register at one corner, midway between early and
# late. Macros and clock gates are not sinks of the tree and are left out.
proc clock_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Worst slack and total of the failing ends at one corner
proc corner_slack {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list $worst $total]
}

proc report_stage {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set lines [list [format "%-30s %s" stage $stage]]

  lassign [corner_slack slow max] worst total
  lappend lines [format "%-30s %8.3f ns" "setup WNS slow" $worst]
  lappend lines [format "%-30s %8.3f ns" "setup TNS slow" $total]
  foreach corner {slow fast} {
    lassign [corner_slack $corner min] worst total
    lappend lines [format "%-30s %8.3f ns" "hold WNS $corner" $worst]
    lappend lines [format "%-30s %8.3f ns" "hold TNS $corner" $total]
  }

  # Standard cells without fill, and every cell with the macros over the core
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "%-30s %8.0f um2" "standard-cell area" $cell_area]
  lappend lines [format "%-30s %8.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  foreach clock {core_clk ring_clk} {
    foreach corner {slow fast} {
      set arrivals [dict values [clock_arrivals $clock $corner]]
      dict set means $clock $corner [mean $arrivals]
      lappend lines [format "%-30s %8.3f ns, spread %.3f ns over %d registers" \
        "$clock insertion $corner" [mean $arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
    }
  }

  set sram_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend sram_arrivals [pin_arrival [get_pins [$inst getName]/A_CLK] core_clk slow]
    }
  }
  set sram_mean [mean $sram_arrivals]
  lappend lines [format "%-30s %8.3f ns, %.3f ns ahead of the registers" \
    "SRAM clock arrival slow" $sram_mean [expr {[dict get $means core_clk slow] - $sram_mean}]]
  lappend lines {*}$extra

  set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]

  report_clock_latency -corner slow -digits 3 > $::env(REPORTS_DIR)/${stage}_latency.rpt
  report_clock_latency -corner fast -digits 3 >> $::env(REPORTS_DIR)/${stage}_latency.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/${stage}_hold.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/${stage}_hold.rpt
}
