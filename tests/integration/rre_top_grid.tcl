# =============================================================================
# rre_top_grid.tcl : supply grid of the trial top
# =============================================================================

add_global_connection -net VDD -inst_pattern u_rre -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_rre -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Top straps
# The straps are 6 um wide and run side by side over the whole die, so TM2.bR
# keeps each pair 5 um apart or more (19 um here).
define_pdn_grid -name top
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -spacing 19.0 -pitch 100.0 -offset 30.0 \
  -extend_to_boundary

# Block connection
define_pdn_grid -name block -macro -instances u_rre -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen
