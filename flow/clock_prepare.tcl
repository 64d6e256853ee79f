# =============================================================================
# clock_prepare.tcl : SRAM clock pins and scan outputs before the tree
# =============================================================================

set block [ord::get_db_block]

# The tree builder would balance the SRAM clock pins with the registers. They
# leave core_clk here, and clock_tree.tcl hangs them on an early branch.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] has no connected A_CLK"
  }
  lappend ::sram_clocks [$inst getName]
  $clock_pin disconnect
}
if {[llength $::sram_clocks] != 5} {
  error "expected 5 SRAM clock pins, found [llength $::sram_clocks]"
}
puts "SRAM clock pins held off the tree: $::sram_clocks"

# -----------------------------------------------------------------------------
# Scan outputs
# -----------------------------------------------------------------------------

# Each chain ends on the Q pin of a flop, and sign-off wants a buffer between
# every port that switches and the logic. The buffer starts at the pin and is
# legalized with the tree.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core_bottom   [[$block getCoreArea] yMin]
for {set k 0} {$k < 8} {incr k} {
  set port      [$block findBTerm "scan_out\[$k\]"]
  set chain_net [$port getNet]
  if {[$block findNet "scan_out\[$k\]"] ne "NULL"} {
    error "a net named scan_out\[$k\] is in the way of the port buffer"
  }
  set port_net [odb::dbNet_create $block "scan_out\[$k\]"]
  $port disconnect
  $port connect $port_net

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation [[[lindex [$port getBPins] 0] getBBox] xMin] $core_bottom
  $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Scan inputs
# -----------------------------------------------------------------------------

# The chains start up to 1 mm west of their pins in the south channel. With
# SCAN_IN_BUFFERS set, each scan input drives a buffer at its pin, which
# then drives the long wire, so the port net stays short and the timing
# model need not stand in for a millimetre of wire behind the port. The
# buffers are kept out of the timing repair, which removes buffers.
if {[info exists ::env(SCAN_IN_BUFFERS)] && $::env(SCAN_IN_BUFFERS)} {
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  for {set k 0} {$k < 8} {incr k} {
    set port     [$block findBTerm "scan_in\[$k\]"]
    set port_net [$port getNet]
    set chain_net [odb::dbNet_create $block "scan_in_buffered_$k"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $chain_net
    $buffer setLocation [[[lindex [$port getBPins] 0] getBBox] xMin] $core_bottom
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  puts "scan inputs: 8 buffers at the pins"
}
