# =============================================================================
# load_design.tcl : layout, one corner, constraints and parasitics
# =============================================================================

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

proc input_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  } else {
    set path $default
  }
  if {$path ne "" && ![file readable $path]} {
    puts "error: $variable: $path cannot be read"
    puts "FAIL"
    exit 1
  }
  return $path
}

set design_file [input_file CHECK_DESIGN ""]
set sdc_file    [input_file CHECK_SDC $root/constraints/rre.sdc]
set spef_file   [input_file CHECK_SPEF ""]
if {$design_file eq ""} {
  puts "error: CHECK_DESIGN names no DEF or ODB"
  puts "FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_def $design_file
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Corner
# -----------------------------------------------------------------------------

# CHECK_CORNER=fast loads the fast views in place of the slow ones. The kit's
# fast SRAM views are characterized at -55 C, the cells at -40 C.
set corner slow
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
  set corner $::env(CHECK_CORNER)
}
switch $corner {
  slow {
    set cell_view   sg13g2_stdcell_slow_1p08V_125C
    set sram_view   slow_1p08V_125C
    set corner_text "slow, 1.08 V, 125 C"
  }
  fast {
    set cell_view   sg13g2_stdcell_fast_1p32V_m40C
    set sram_view   fast_1p32V_m55C
    set corner_text "fast, 1.32 V, -40 C (SRAMs -55 C)"
  }
  default {
    puts "error: CHECK_CORNER: $corner is neither slow nor fast"
    puts "FAIL"
    exit 1
  }
}

define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_view.lib
foreach macro $macros {
  read_liberty -corner $corner $sram/lib/${macro}_$sram_view.lib
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# A tree exists once a buffer or inverter hangs on a clock port. The
# constraints then propagate the clocks.
set clock_buffers 0
foreach port {core_clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells [[[$iterm getInst] getMaster] getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr clock_buffers
    }
  }
}
set ::clock_tree_built [expr {$clock_buffers > 0}]

# CHECK_CLOCK_TREE=1 makes a missing tree a failure, and 0 keeps the clocks
# ideal on a layout that has one.
if {[info exists ::env(CHECK_CLOCK_TREE)] && $::env(CHECK_CLOCK_TREE) ne ""} {
  if {$::env(CHECK_CLOCK_TREE) && !$::clock_tree_built} {
    puts "error: a clock tree is expected, but no buffer or inverter hangs on a clock port"
    puts "FAIL"
    exit 1
  }
  set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

read_sdc $sdc_file

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "from $spef_file"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
  set parasitics "extracted from the routing"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "design      $design_file"
puts "corner      $corner_text"
puts "parasitics  $parasitics"
if {$::clock_tree_built} {
  puts "clocks      propagated ($clock_buffers buffers or inverters on the clock ports)"
} else {
  puts "clocks      ideal, no clock tree"
}
