# =============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 stays free for
# the top level. At a 75.6 um pitch the rails of the densest logic dropped
# 2.6% in the placed estimate, and 50.4 um brings that to 1.3%.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 50.4 -offset 13.6 \
  -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars over the
# full height of each macro, crossed here by Metal5 straps. The Metal5 straps
# stay off the cell rows, where they would cut the Metal1 to TopMetal1 via
# stacks of every rail of the other net beneath them.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -halo {0 0} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 40.0 -offset 10.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
