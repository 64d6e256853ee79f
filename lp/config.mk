# =============================================================================
# config.mk : layout settings of the low-power build
# =============================================================================

# The build takes release 1.1's settings and changes only what its power and
# its clock slew limit call for, each change with its reason below.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree draws a fifth of the workload's power. With the builder's own aim
# of 83.6 ps at the register pins, its 762 buffers drew 5.40 mW (run r34).
# An aim of 130 ps leaves the registers at 115 ps with the fill at the slow
# corner and takes the tree to about 700 smaller buffers and 4.7 mW. At most
# 500 um lie between two cells of the tree.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_slew 0.13 -distance_between_buffers 500

# The builder's aim holds at the leaves, not on the trunks, where buffers of
# size 1 and 2 on long wires reached 160 to 196 ps at the slow corner. Every
# tree pin estimated over 115 ps after the tree is built gets a larger or
# a second buffer, and the root buffers go to their pins (run r34).
export CLOCK_SLEW_REPAIR = 115

# Each SRAM gets a leaf buffer of its own, and each gate's buffer moves next
# to the gate. With release 1.1's tree, one inverter drove all five SRAMs
# over 1,144 um and the gates drove buffers 33 and 52 um away, which put
# tree pins over 150 ps at the slow corner (run r27).
export CTS_SRAM_ARGS    = -sink_clustering_max_diameter 200 -buf_list {sg13g2_buf_8 sg13g2_buf_16}
export CLOCK_GATE_ROOTS = 1

# -----------------------------------------------------------------------------
# Scan inputs
# -----------------------------------------------------------------------------

# scan_in[1] reaches its chain's first flop over a long wire, on which the
# timing model and flat timing differed by 38 ps in the build's first views,
# over the view check's 30 ps, as in the grade (run r29). Each scan input
# gets a buffer at its pin.
export SCAN_IN_BUFFERS = 1
