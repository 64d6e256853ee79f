# =============================================================================
# clock_tree.tcl : SRAM branch, constraints and repair after the tree
# =============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# The tree builder can leave a clock of few registers without a tree, which
# sign-off fails, so each clock port must drive one buffer of its own tree.
foreach port {core_clk ring_clk} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm CLK] ne "NULL"} {
    error "$port drives [llength $loads] pins and no tree buffer"
  }
}

# -----------------------------------------------------------------------------
# SRAM branch
# -----------------------------------------------------------------------------

set root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
  error "the core_clk root [$root getName] is a [[$root getMaster] getName], not a buffer"
}
set root_net [[$root findITerm X] getNet]

# The SRAM clock pins go back on core_clk behind the root buffer, which lies
# at the clock pin, and get a small tree of their own there.
set sram_pins {}
foreach name $::sram_clocks {
  [[$block findInst $name] findITerm A_CLK] connect $root_net
  lappend sram_pins [get_pins $name/A_CLK]
}
lassign [$root getLocation] root_x root_y
set dbu      [$block getDbUnitsPerMicron]
set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set branch   [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sram_pins -location $location \
                -buffer_name sram_clock -net_name sram_clock]
set branch_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $branch]/X]]]
# CTS_SRAM_ARGS adds options of the tree builder for this branch alone
set sram_args {}
if {[info exists ::env(CTS_SRAM_ARGS)]} {
  set sram_args $::env(CTS_SRAM_ARGS)
}
clock_tree_synthesis -clk_nets $branch_net -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$sram_args

# The branch starts about 0.8 ns ahead of the registers. Buffers are added in
# front of it, one at a time, until the SRAM clock pins arrive about 0.5 ns
# ahead of the registers' mean at the slow corner.
estimate_parasitics -placement
set target [expr {[mean [dict values [clock_arrivals core_clk slow]]] - 0.5}]
set branch_input [get_pins [get_full_name $branch]/A]
for {set count 0} {$count < 8} {incr count} {
  set sram_arrival [mean [lmap pin $sram_pins {pin_arrival $pin core_clk slow}]]
  if {$target - $sram_arrival < 0.05} {
    break
  }
  set delay [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $branch_input -location $location \
               -buffer_name sram_clock_delay -net_name sram_clock_delay]
  set branch_input [get_pins [get_full_name $delay]/A]
  estimate_parasitics -placement
}
puts "SRAM branch: $count delay buffers"

# -----------------------------------------------------------------------------
# Clock gate outputs
# -----------------------------------------------------------------------------

# The clock gate comes in one size, and the tree builder can put the large
# buffer that a gate drives tens of microns away from it. With
# CLOCK_GATE_ROOTS set, that buffer moves next to its gate, so the gate
# drives only the buffer's input and the buffer drives the long wire.
if {[info exists ::env(CLOCK_GATE_ROOTS)] && $::env(CLOCK_GATE_ROOTS)} {
  set moved 0
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$gated getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set buffer [lindex $loads 0]
    $buffer setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
    incr moved
  }
  puts "clock gates: $moved root buffers moved next to their gates"
}

# -----------------------------------------------------------------------------
# Trunk slew
# -----------------------------------------------------------------------------

# The tree builder aims its slew at the register pins, and can leave a
# trunk buffer of size 1 or 2 on a long wire well over that at the slow
# corner. With CLOCK_SLEW_REPAIR set (ps), each root buffer whose input is
# over it moves to its clock pin, and each tree buffer whose output or load
# pins are over it takes the next larger size, or gets a second buffer if it
# has the largest, until none is. The placement
# estimate reads within 2% of the final slew on the median tree net, and
# 1.3 times less on the worst.
proc clock_pin_slew {pin} {
  expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc worst_load_slew {iterm} {
  set worst 0.0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      set slew [clock_pin_slew [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

if {[info exists ::env(CLOCK_SLEW_REPAIR)] && $::env(CLOCK_SLEW_REPAIR) ne ""} {
  set slew_limit  $::env(CLOCK_SLEW_REPAIR)
  set core_bottom [[$block getCoreArea] yMin]
  estimate_parasitics -placement
  foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    set root_input [lindex [[$bterm getNet] getITerms] 0]
    if {[clock_pin_slew [get_pins [[$root_input getInst] getName]/A]] > $slew_limit} {
      [$root_input getInst] setLocation [[[lindex [$bterm getBPins] 0] getBBox] xMin] $core_bottom
      puts "clock slew repair: [[$root_input getInst] getName] moved to the $port pin"
    }
  }

  # Where the builder makes its tree of inverters, they are upsized alike
  set sizes     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach inst [$block getInsts] {
      set family $sizes
      set pin    X
      set size   [lsearch -exact $family [[$inst getMaster] getName]]
      if {$size < 0} {
        set family $inverters
        set pin    Y
        set size   [lsearch -exact $family [[$inst getMaster] getName]]
      }
      if {$size < 0 || $size == [llength $family] - 1} {
        continue
      }
      if {![string match clkbuf_* [$inst getName]] && ![string match sram_clock* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm $pin]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set output_slew [clock_pin_slew [get_pins [$inst getName]/$pin]]
      if {max($output_slew, [worst_load_slew $output]) > $slew_limit} {
        replace_cell [get_cells [$inst getName]] [lindex $family [expr {$size + 1}]]
        incr upsized
      }
    }

    # A largest buffer whose far loads are still over the limit is held back
    # by its wire, so a second buffer halfway to those loads drives them.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [lindex $sizes end] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set far_pins {}
      set far_x 0
      set far_y 0
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {[clock_pin_slew $pin] > $slew_limit} {
          lappend far_pins $pin
          lassign [[$load getInst] getLocation] x y
          set far_x [expr {$far_x + $x}]
          set far_y [expr {$far_y + $y}]
        }
      }
      if {[llength $far_pins] == 0} {
        continue
      }
      lassign [$inst getLocation] driver_x driver_y
      set dbu [$block getDbUnitsPerMicron]
      set middle [list [expr {($driver_x + $far_x / [llength $far_pins]) / 2.0 / $dbu}] \
                       [expr {($driver_y + $far_y / [llength $far_pins]) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell [lindex $sizes end] -load_pins $far_pins -location $middle \
        -buffer_name clkbuf_slew -net_name clkbuf_slew
      incr upsized
    }
    puts "clock slew repair: round $round, $upsized tree buffers upsized or split"
    if {$upsized == 0} {
      break
    }
  }
}

detailed_placement

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# The port budgets count from the registers' mean arrival, which the SDC
# measures on the tree, so it is read again now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

# With POWER_RECOVERY set, spare setup slack beyond POWER_RECOVERY_MARGIN is
# given back as smaller cells on that share of paths, and setup and hold are
# repaired again for what the smaller cells took.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) ne ""} {
  repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_RECOVERY_MARGIN)
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Report and snapshot
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts

write_def $::env(RESULTS_DIR)/4_cts.def
