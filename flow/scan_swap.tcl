# =============================================================================
# scan_swap.tcl : flops to scan flops
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# A scan flop has more pins than its twin, so the master cannot be swapped in
# place. Each flop is rebuilt under its own name with the same connections,
# and its scan pins stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $::scan_twin [$master getName]]} {
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" &&
        [$master findMTerm SCD] eq "NULL"} {
      error "[$inst getName] ([$master getName]) has no scan twin"
    }
    continue
  }

  set twin_name [dict get $::scan_twin [$master getName]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops"

write_db  $::env(RESULTS_DIR)/scan_swap.odb
write_def $::env(RESULTS_DIR)/scan_swap.def
