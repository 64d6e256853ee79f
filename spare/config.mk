# =============================================================================
# config.mk : layout settings of the spare-cell base
# =============================================================================

# The base takes the low-power build's settings and adds the spare clusters
# of datasheet section 16, each change with its reason below.
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Kind, cell and count in each cluster (datasheet 16.2)
export SPARE_KINDS = inv   sg13g2_inv_1         2 \
                     nand2 sg13g2_nand2_1       2 \
                     nor2  sg13g2_nor2_1        2 \
                     and2  sg13g2_and2_1        2 \
                     or2   sg13g2_or2_1         2 \
                     a21oi sg13g2_a21oi_1       1 \
                     o21ai sg13g2_o21ai_1       1 \
                     xor2  sg13g2_xor2_1        1 \
                     mux2  sg13g2_mux2_1        1 \
                     buf   sg13g2_buf_2         1 \
                     delay sg13g2_dlygate4sd3_1 1 \
                     flop  sg13g2_sdfrbpq_1     1

# Cluster centres in um (datasheet 16.3): six columns by three rows over the
# band between the SRAM rows, and one in each channel between the records.
# The north-east cluster stands in the rows above the output record.
export SPARE_SITES = 157.2 347.5  451.5 347.5  745.8 347.5  1040.1 347.5  1334.4 347.5  1628.7 347.5 \
                     157.2 597.3  451.5 597.3  745.8 597.3  1040.1 597.3  1334.4 597.3  1628.7 597.3 \
                     157.2 847.1  451.5 847.1  745.8 847.1  1040.1 847.1  1334.4 847.1  1628.7 930.0 \
                     893.0 117.0  893.0 1077.4

# Every register and row lies within this distance, in um along x plus y,
# of a spare of every kind: half a pitch each way to a cluster's centre, and
# half the cluster's width to its farthest cell
export SPARE_REACH = 320

# A tie cell holds at most 8 inputs, the library's fanout limit. Cells in a
# cluster stand two sites apart, which leaves the router room to reach the
# pins of a used spare.
export SPARE_TIE_LOAD = 8
export SPARE_GAP      = 0.96
export SPARE_TIE_LOW  = $(TIELO_CELL_AND_PORT)
export SPARE_TIE_HIGH = $(TIEHI_CELL_AND_PORT)

# The spare flops take the reset of the STATUS flags
export SPARE_RESET_FROM = u_regs.sticky*

# The clusters are placed after the power grid and before global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_ROOT)/flow/spare_cells.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Around the clusters the tree builder put an inverter at the core_clk root,
# behind which the SRAM branch would see the inverted clock. The root gets
# the buffer of the build's tree. A buffer list for the whole tree instead
# spread the register arrivals from 0.12 to 0.45 ns.
export CTS_ARGS += -root_buf sg13g2_buf_16
