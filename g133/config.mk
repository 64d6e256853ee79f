# =============================================================================
# config.mk : layout settings of the 133 MHz grade
# =============================================================================

# The grade takes release 1.1's settings and changes only what its paths
# call for, each change with its reason below.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Functional core_clk period, which the SDC reads
export CORE_PERIOD = 7.5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Every tree pin must keep its slew under 150 ps with the metal fill at the
# slow corner. With release 1.1's settings (run r27) a buf_2 on 256 um of
# wire, trunks of 900 to 1,300 um, one inverter across all five SRAMs
# (1,144 um) and clock gates 33 and 52 um from their buffers reached 150 to
# 166 ps. The tree is therefore built of sg13g2_buf_8 and sg13g2_buf_16
# with at most 400 um between its cells. At 250 um the insertion delay grew
# from 1.4 to 2.1 ns (run r28). CTS_ARGS replaces the flow's own arguments,
# which are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -distance_between_buffers 400

# Each SRAM gets a leaf buffer of its own. The SRAM branch keeps no distance
# limit, because its buffers would take away the 0.5 ns lead that the
# record reads need (0.25 ns at 400 um, run r28).
export CTS_SRAM_ARGS = -sink_clustering_max_diameter 200 -buf_list {sg13g2_buf_8 sg13g2_buf_16}

# The clock gate comes in one size, so the buffer that it drives moves next
# to it
export CLOCK_GATE_ROOTS = 1

# With the late line fit's netlist three clock gates each drove two leaf
# buffers at 158 to 160 ps at the slow corner (run r52). As in the compact
# derivative, a gate with several loads over 115 ps at the placement
# estimate gets a buf_8 of its own next to it, and the tree script repairs
# trunk buffers over 115 ps, as in the low-power build
export CLOCK_SLEW_REPAIR = 115
export POST_CTS_TCL      = $(LAYOUT_ROOT)/compact/clock_tree.tcl

# -----------------------------------------------------------------------------
# Scan inputs
# -----------------------------------------------------------------------------

# scan_in[1] reaches its chain's first flop over 1,017 um of wire, on which
# the timing model and flat timing differed by 37 ps in run r29, over the
# view check's 30 ps. Each scan input gets a buffer at its pin.
export SCAN_IN_BUFFERS = 1
