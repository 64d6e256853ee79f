# =============================================================================
# floorplan.tcl : compact derivative macros, halos and pins
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

# The SRAM pins all lie on the bottom edge of its LEF view, so the north pair
# keeps R0 (pins down) and the south pair is mirrored (MX, pins up). After MX
# the origin is still the lower left corner of the placed box.
set target [find_macro $block *u_rec_target*]
set inner  [find_macro $block *u_rec_inner*]
set outer  [find_macro $block *u_rec_outer*]
set layer  [find_macro $block *u_rec_layer*]
set result [find_macro $block *u_result*]

set record_width  [[$target getMaster] getWidth]
set record_height [[$target getMaster] getHeight]
set halo          [expr {20 * $dbu}]

set channel [expr {$core_ux - $core_lx - 2 * $record_width}]
if {$channel < 2 * $halo} {
  error [format "the core is %.2f um wide and the records take %.2f um, leaving a %.2f um channel for two 20 um halos" \
    [expr {double($core_ux - $core_lx) / $dbu}] [expr {2.0 * $record_width / $dbu}] [expr {double($channel) / $dbu}]]
}

place_at $target $core_lx                          [expr {$core_uy - $record_height}] R0
place_at $inner  [expr {$core_ux - $record_width}] [expr {$core_uy - $record_height}] R0
place_at $outer  $core_lx                          $core_ly                           MX
place_at $layer  [expr {$core_ux - $record_width}] $core_ly                           MX

# -----------------------------------------------------------------------------
# Output record
# -----------------------------------------------------------------------------

# The band is too low to hold the output record above the middle of the east
# edge. The north-east record's pins east of the band's rows can only leave
# westward between the two macros, so the output record stands
# RESULT_GAP_ROWS of rows under it, against the east edge in R0 with its
# pins facing down, and the stream pins are centred under it.
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cut       [expr {round(22.0 * $dbu)}]
set gap_rows      [expr {round($::env(RESULT_GAP_ROWS) * $dbu)}]
set result_width  [[$result getMaster] getWidth]
set result_height [[$result getMaster] getHeight]
set result_y      [expr {$core_uy - $record_height - 2 * $row_cut - $gap_rows - $result_height}]
set result_y      [expr {$result_y - ($result_y - $core_ly) % $row_height}]
place_at $result [expr {$core_ux - $result_width}] $result_y R0

set stream_count  [llength [get_ports out_*]]
set stream_span   [expr {round(($stream_count - 1) * 2.52 * $dbu)}]
set stream_middle [expr {$result_y - $halo - $stream_span / 2}]

# Both records facing the output record keep at least RESULT_GAP_ROWS of
# rows between their pin edges and it.
foreach {low high} [list $result $inner $layer $result] {
  set rows [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax] - 2 * $row_cut}]
  if {$rows < $gap_rows} {
    error [format "%.2f um of rows between [$low getName] and [$high getName], under the %.2f um of RESULT_GAP_ROWS" \
      [expr {double($rows) / $dbu}] [expr {double($gap_rows) / $dbu}]]
  }
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

# Rows stop 22 um above and below a macro. At 20 um the rail of the row next
# to the halo gets no via up, because the grid keeps its via stacks out of
# the halo.
cut_rows -halo_width_x 20 -halo_width_y 22

foreach inst [list $target $inner $outer $layer $result] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------

set grid [expr {round(0.005 * $dbu)}]
set macros [list $target $inner $outer $layer $result]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] + 2 * $halo && [$obox xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$obox yMax] + 2 * $halo && [$obox yMin] < [$box yMax] + 2 * $halo} {
      error "[$inst getName] and [$other getName] are closer than two halos"
    }
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins go on the routing tracks of make_tracks.tcl, Metal2 every 0.48 um on
# the south edge and Metal3 every 0.42 um on the west and east edges. They
# stand six tracks apart (2.88 and 2.52 um) wherever the edge allows.
proc place_pin_row {names layer edge centre pitch} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$first + $index * $pitch}]
    switch $edge {
      south {
        set position [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer $layer -location [list $position 0] \
          -pin_size {0.20 0.80} -force_to_die_boundary
      }
      west {
        set position [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer $layer -location [list 0 $position] \
          -pin_size {0.80 0.20} -force_to_die_boundary
      }
      east {
        set position [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer $layer -location [list $die_width $position] \
          -pin_size {0.80 0.20} -force_to_die_boundary
      }
    }
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set middle     [expr {double($die_middle) / $dbu}]
set stream_centre [expr {double($stream_middle) / $dbu}]

set capture [concat [port_names cap_valid] [port_names cap_first] \
  [port_names cap_record*] [port_names cap_data*]]
set stream  [concat [port_names out_valid] [port_names out_ready] \
  [port_names out_last] [port_names out_data*]]
place_pin_row $capture Metal3 west $middle 2.52
place_pin_row $stream  Metal3 east $stream_centre 2.52

# The south pins share the channel between the south records. core_clk takes
# its centre, the sequencer the west half and the ring, resets and scan the
# east half.
set channel_lx [expr {double([[$outer getBBox] xMax] + $halo) / $dbu}]
set channel_ux [expr {double([[$layer getBBox] xMin] - $halo) / $dbu}]
set centre     [expr {($channel_lx + $channel_ux) / 2}]

set south_west [concat [port_names seq_start] [port_names seq_passes*] \
  [port_names seq_window_first*] [port_names seq_window_len*]]
set south_east [concat [port_names core_rst_n] [port_names ring_clk] \
  [port_names ring_rst_n] [port_names ring_in] [port_names ring_shift] \
  [port_names ring_capture] [port_names ring_update] [port_names ring_out] \
  [port_names seq_busy] [port_names seq_done] [port_names scan_en] \
  [port_names scan_mode] [port_names scan_in*] [port_names scan_out*]]

set side  [expr {max([llength $south_west], [llength $south_east])}]
set pitch [expr {min(2.88, floor(($channel_ux - $centre - 2.88) / $side / 0.48) * 0.48)}]
if {$pitch < 0.96} {
  error [format "the south channel (%.1f um) is too narrow for %d pins" \
    [expr {$channel_ux - $channel_lx}] [expr {2 * $side + 1}]]
}

place_pin -pin_name core_clk -layer Metal2 -location [list [expr {round($centre / 0.48) * 0.48}] 0] \
  -pin_size {0.20 0.80} -force_to_die_boundary
place_pin_row $south_west Metal2 south \
  [expr {$centre - $pitch * ([llength $south_west] + 1) / 2.0}] $pitch
place_pin_row $south_east Metal2 south \
  [expr {$centre + $pitch * ([llength $south_east] + 1) / 2.0}] $pitch

if {![all_pins_placed]} {
  error "some ports have no pin"
}

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
