# =============================================================================
# outline.tcl : constraint checks and core size
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC is read a second time with its messages captured, because the
# first read only warns about an object that matches nothing. The messages
# kept are those of a name not found (STA-0101, 0340 to 0369) and of an
# exception left with an empty list (STA-0470 to 0479).
utl::redirectStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set sdc_messages [utl::redirectStringEnd]
set sdc_misses [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-0(?:101|3[4-6]\d|47\d)\].*$} $sdc_messages]
if {[llength $sdc_misses] > 0} {
  puts [join $sdc_misses \n]
  error "the SDC names objects that do not exist"
}

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "check_setup failed"
}

# -----------------------------------------------------------------------------
# Area with scan flops
# -----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The floorplan step gives every load of a tie cell its own tie, so a tie
# counts once for each load.
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $::scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $::scan_twin [$master getName]]]
  }
  set copies 1
  if {[$master getName] in $tie_masters} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set copies [expr {max(1, $loads)}]
      }
    }
  }
  set area [expr {$copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

set utilization 0.53
set aspect      1.5

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The margins are whole sites and rows, so the rows and tracks stay aligned
# with the die origin.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# The die is 3:2, so the core width is 1.5 times its height plus the
# difference of the margins, and the core height solves the quadratic.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set linear      [expr {$aspect * 2 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]

# The outline is fixed at RTL freeze, so a frozen core size wins over the
# computed one, which is still reported.
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
  set computed_width  $core_width
  set computed_height $core_height
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
  puts [format "computed core %.2f x %.2f um, frozen core %.2f x %.2f um" \
    $computed_width $computed_height $core_width $core_height]
}
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines [list \
  [format "cell area with scan flops  %12.1f um2" $cell_area] \
  [format "macro area                 %12.1f um2" $macro_area] \
  [format "core                       %8.2f x %8.2f um" $core_width $core_height] \
  [format "die                        %8.2f x %8.2f um" $die_width $die_height] \
  [format "starting utilization       %12.2f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
