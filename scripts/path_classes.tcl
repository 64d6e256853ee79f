# =============================================================================
# path_classes.tcl : worst setup paths by class of path
# =============================================================================

source [file join [file dirname [info script]] load_design.tcl]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Each class is named by the registers or pins at its endpoints, and a path
# counts in the first class whose endpoint and startpoint patterns match.
# The patterns are on names as synthesis keeps them, before the $ of the flop
# suffix, or on macro and port pins.
set classes {
  phase_loop      {^u_timing\.(phase|integral_value)\[\d+\]$|^u_timing\.(skip|stall)_pending$}      {}
  integral_sums   {^u_timing\.sums\[\d+\]$}                                                          {^u_timing\.integral}
  timing_keep     {^u_timing\.(sums|updates|wraps|integral_hold|first_pass)}                         {}
  canceller_acc   {^u_canceller\.g_coefficient\[\d+\]\.accumulator\[\d+\]$|^cancel_coef\[\d+\]$}   {}
  equalizer_acc   {^u_equalizer\.accumulator\[\d+\]$|^eq_coef\[\d+\]$}                             {}
  detector_t0     {^u_detector\.t0_accumulator\[\d+\]$}                                              {}
  record_read     {}                                                                                 {^u_rec_\w+\.u_sram/A_DOUT}
  result_read     {}                                                                                 {^u_result\.u_sram/A_DOUT}
  record_write    {^u_rec_\w+\.u_sram/A_}                                                            {}
  result_write    {^u_result\.u_sram/A_}                                                             {}
  capture_input   {}                                                                                 {^cap_}
  stream_input    {}                                                                                 {^out_ready$}
  stream_output   {^out_}                                                                            {}
  sequencer_input {}                                                                                 {^seq_}
  sequencer_out   {^seq_}                                                                            {}
  canceller       {^u_canceller\.}                                                                   {}
  equalizer       {^u_equalizer\.}                                                                   {}
  timing_unit     {^u_timing\.}                                                                      {}
  detector        {^u_detector\.}                                                                    {}
  other           {.}                                                                                {}
}

proc point_name {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[A-Z_0-9]+$} $name -> cell] && ![string match u_*u_sram/* $name] &&
      ![string match u_result.u_sram/* $name]} {
    return [lindex [split $cell \$] 0]
  }
  return $name
}

# -----------------------------------------------------------------------------
# Worst path of each class
# -----------------------------------------------------------------------------

set path_count 20000
if {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS) ne ""} {
  set path_count $::env(CHECK_PATHS)
}

set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $path_count \
                    -endpoint_path_count 1 -slack_max 1.0] {
  set slack [get_property $path_end slack]
  set end   [point_name [get_property $path_end endpoint]]
  set start [point_name [get_property $path_end startpoint]]
  foreach {class end_pattern start_pattern} $classes {
    if {($end_pattern eq "" || [regexp $end_pattern $end]) &&
        ($start_pattern eq "" || [regexp $start_pattern $start])} {
      if {![dict exists $worst $class]} {
        dict set worst $class [list $slack 0 $start $end]
      }
      if {$slack < 0} {
        lassign [dict get $worst $class] first count first_start first_end
        dict set worst $class [list $first [incr count] $first_start $first_end]
      }
      break
    }
  }
}

puts ""
puts [format "%-15s %10s %8s  %s" class "slack (ns)" failing "worst path"]
foreach {class end_pattern start_pattern} $classes {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack count start end
    puts [format "%-15s %+10.3f %8d  %s -> %s" $class $slack $count $start $end]
  } else {
    puts [format "%-15s %10s %8s  %s" $class "> +1.000" - "no path within 1 ns of failing"]
  }
}
