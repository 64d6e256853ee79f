# =============================================================================
# metal_fill.tcl : metal fill of the routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set work  $::env(OBJECTS_DIR)/metal_fill

# -----------------------------------------------------------------------------
# Inputs of the fill
# -----------------------------------------------------------------------------

file mkdir $work
write_def $work/routed.def

set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clocks [$net getName]
  }
}
set file [open $work/clock_nets.txt w]
puts $file [join $clocks \n]
close $file

set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}
}]

# With METAL_FILL_EDGE the fill also takes the margin between core and die,
# up to that distance from the die edge.
if {[info exists ::env(METAL_FILL_EDGE)] && $::env(METAL_FILL_EDGE) ne ""} {
  set die  [$block getDieArea]
  set edge $::env(METAL_FILL_EDGE)
  set core_box [list \
    [expr {double([$die xMin]) / $dbu + $edge}] [expr {double([$die yMin]) / $dbu + $edge}] \
    [expr {double([$die xMax]) / $dbu - $edge}] [expr {double([$die yMax]) / $dbu - $edge}]]
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The router's own fill command places shapes on a fixed lattice and left the
# middle of the block below the kit's window density, so the shapes are drawn
# by a KLayout script on the free area between the wires.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -b -r [file join [file dirname [info script]] metal_fill.py] \
  -rd rules=$::env(METAL_FILL_RULES) \
  -rd clock_nets=$work/clock_nets.txt \
  -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -rd lef_files=$lefs \
  -rd def_file=$work/routed.def \
  -rd design=$::env(DESIGN_NAME) \
  -rd core_box=$core_box \
  -rd fill_file=$work/fill.txt >@ stdout 2>@ stderr

set count {}
set file [open $work/fill.txt]
while {[gets $file line] >= 0} {
  lassign $line name xl yl xh yh
  set layer [$tech findLayer $name]
  odb::dbFill_create $block 0 0 $layer \
    [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
    [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
  dict incr count $name
}
close $file
puts "metal fill: [llength $clocks] clock nets"
dict for {name shapes} $count {
  puts [format "metal fill: %-10s %8d shapes in the database" $name $shapes]
}

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
