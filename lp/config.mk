# =============================================================================
# config.mk : layout settings of the low-power build
# =============================================================================

# The build takes release 1.1's settings and changes only what its power and
# its clock slew limit call for, each change with its reason below.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own, and each gate's buffer moves next
# to the gate. With release 1.1's tree, one inverter drove all five SRAMs
# over 1,144 um and the gates drove buffers 33 and 52 um away, which put
# tree pins over 150 ps at the slow corner (run r27).
export CTS_SRAM_ARGS    = -sink_clustering_max_diameter 200 -buf_list {sg13g2_buf_8 sg13g2_buf_16}
export CLOCK_GATE_ROOTS = 1
