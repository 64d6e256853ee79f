# =============================================================================
# rre.sdc : Unzha-RRE constraints for the func and shift modes
# =============================================================================

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "rre.sdc: unknown mode $mode"
}

# =============================================================================
# Clocks
# =============================================================================

# core_clk runs at the ring rate while the chains shift. CORE_PERIOD gives
# the functional period of a faster grade, 8.47 ns where it is not set.
if {$mode eq "func"} {
    if {[info exists ::CORE_PERIOD]} {
        set core_period $::CORE_PERIOD
    } elseif {[info exists ::env(CORE_PERIOD)]} {
        set core_period $::env(CORE_PERIOD)
    } else {
        set core_period 8.47
    }
} else {
    set core_period 50.0
}
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Modes
# =============================================================================

# Scan enable and test mode are held for the whole of each mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# =============================================================================
# Drive and load
# =============================================================================

# Loads in pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Each interface gets its share of the core_clk period. The specification
# states these budgets in steps of 0.1 ns (5.5, 3.8 and 4.2 ns at 8.47 ns),
# so each share is rounded to the nearest 0.1 ns. Every port gets 40% of its
# period while the chains shift.
set capture_share    0.65
set stream_share     0.45
set sequence_share   0.50

if {$mode eq "func"} {
    set capture_budget   [expr {round(10.0 * $capture_share  * $core_period) / 10.0}]
    set stream_budget    [expr {round(10.0 * $stream_share   * $core_period) / 10.0}]
    set sequence_budget  [expr {round(10.0 * $sequence_share * $core_period) / 10.0}]
} else {
    set capture_budget   [expr {0.4 * $core_period}]
    set stream_budget    [expr {0.4 * $core_period}]
    set sequence_budget  [expr {0.4 * $core_period}]
}
set ring_budget          20.0
set scan_core_budget     [expr {0.4 * $core_period}]
set scan_ring_budget     [expr {0.4 * $ring_period}]

# -----------------------------------------------------------------------------
# Capture, west edge
# -----------------------------------------------------------------------------

set capture_inputs [get_ports {cap_valid cap_first cap_record[*] cap_data[*]}]
set_input_delay {*}$core_edge -max $capture_budget $capture_inputs
set_input_delay {*}$core_edge -min 0.0             $capture_inputs

# -----------------------------------------------------------------------------
# Output stream, east edge
# -----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max $stream_budget [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0.0            [get_ports out_ready]

set stream_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0.0            $stream_outputs

# -----------------------------------------------------------------------------
# Sequencer, south edge
# -----------------------------------------------------------------------------

set sequence_inputs [get_ports {seq_start seq_window_first[*] seq_window_len[*] seq_passes[*]}]
set_input_delay  {*}$core_edge -max $sequence_budget $sequence_inputs
set_input_delay  {*}$core_edge -min 0.0              $sequence_inputs

set sequence_outputs [get_ports {seq_busy seq_done}]
set_output_delay {*}$core_edge -max $sequence_budget $sequence_outputs
set_output_delay {*}$core_edge -min 0.0              $sequence_outputs

# -----------------------------------------------------------------------------
# Register ring, south edge
# -----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0          $ring_inputs

set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0          [get_ports ring_out]

# -----------------------------------------------------------------------------
# Scan, south edge
# -----------------------------------------------------------------------------

# Chain 0 holds the ring_clk flops and chains 1 to 7 the core_clk flops
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_edge -max $scan_core_budget $scan_core_inputs
set_input_delay  {*}$core_edge -min 0.0               $scan_core_inputs
set_input_delay  {*}$ring_edge -max $scan_ring_budget [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_edge -min 0.0               [get_ports {scan_in[0]}]

set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_edge -min 0.0               $scan_core_outputs
set_output_delay {*}$ring_edge -max $scan_ring_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ring_edge -min 0.0               [get_ports {scan_out[0]}]

# Scan enable and test mode reach the flops of both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_edge -max $scan_core_budget $scan_controls
set_input_delay  {*}$core_edge -min 0.0               $scan_controls
set_input_delay  {*}$ring_edge -max $scan_ring_budget $scan_controls -add_delay
set_input_delay  {*}$ring_edge -min 0.0               $scan_controls -add_delay

# =============================================================================
# Crossings
# =============================================================================

# Each crossing must settle within one period of the clock that captures it,
# whatever the clock latencies.

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------

# The reset ports are asserted asynchronously and reach only the reset
# synchronizers (every flop in scan mode), so they are bounded instead of timed
# against a clock, and removal at the raw port is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

set first_stages [get_pins {*first_stage*/D}]

# The ring request, the core acknowledge and the core reset state each enter
# the data pin of a two-flop rre_sync, so only their settling time into the
# first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $first_stages
set_false_path -hold -from [get_clocks ring_clk] -to $first_stages
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# -----------------------------------------------------------------------------
# Holding registers
# -----------------------------------------------------------------------------

set command_hold [get_cells {u_ring.command*}]
set read_hold    [get_cells {u_ring.core_read_data*}]

# The command holding register is stable while the request is high, and the
# core reads it only after the request has passed its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $command_hold -to [get_clocks core_clk]
set_false_path -hold -from $command_hold -to [get_clocks core_clk]

# The read-data holding register is stable while the acknowledge is high, and
# the ring loads it only after the acknowledge has passed its synchronizer.
set_max_delay $ring_period -ignore_clock_latency -from $read_hold -to [get_clocks ring_clk]
set_false_path -hold -from $read_hold -to [get_clocks ring_clk]
