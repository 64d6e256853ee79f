# =============================================================================
# config.mk : layout settings of the rre macro
# =============================================================================

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RECORD       = RM_IHPSG13_1P_512x64_c2_bm_bist
RESULT       = RM_IHPSG13_1P_512x32_c2_bm_bist

# -----------------------------------------------------------------------------
# Design and inputs
# -----------------------------------------------------------------------------

export PLATFORM            = ihp-sg13g2
export DESIGN_NAME         = rre
export DESIGN_NICKNAME     = rre

LAYOUT_NETLIST            ?= $(LAYOUT_ROOT)/build/synth/rre.v
LAYOUT_SDC                ?= $(LAYOUT_ROOT)/constraints/rre.sdc
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE            = $(LAYOUT_SDC)

export ADDITIONAL_LEFS     = $(SRAM_DIR)/lef/$(RECORD).lef \
                             $(SRAM_DIR)/lef/$(RESULT).lef
export ADDITIONAL_GDS      = $(SRAM_DIR)/gds/$(RECORD).gds \
                             $(SRAM_DIR)/gds/$(RESULT).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(RECORD)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(RESULT)_typ_1p20V_25C.lib

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/$(RECORD)_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/$(RESULT)_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_DIR)/lib/$(RECORD)_fast_1p32V_m55C.lib \
                             $(SRAM_DIR)/lib/$(RESULT)_fast_1p32V_m55C.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core is sized by outline.tcl from the netlist with scan flops counted,
# so neither CORE_UTILIZATION nor DIE_AREA is set here.
export PRE_FLOORPLAN_TCL    = $(LAYOUT_ROOT)/flow/outline.tcl

# Core width and height fixed at RTL freeze, in um
export FROZEN_CORE_SIZE     = 1765.92 1171.80
export MAKE_TRACKS          = $(LAYOUT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL        = $(LAYOUT_ROOT)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(LAYOUT_ROOT)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO     = 20 20

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL              = $(LAYOUT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL         = $(LAYOUT_ROOT)/flow/grid_check.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Timing-driven placement removes the netlist's buffers first, which would
# move the starting utilization away from the outline's figure.
export GPL_TIMING_DRIVEN     = 0
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_ROOT)/flow/placed.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds clock nets too, so no cluster is larger.
# CTS_BUF_DISTANCE is left unset, because the tree builder raises any value
# to 151 um and the trunk then grew from 9 to 24 levels and 1.9 ns.
export CTS_CLUSTER_SIZE       = 8
export PRE_CTS_TCL            = $(LAYOUT_ROOT)/flow/clock_prepare.tcl
export POST_CTS_TCL           = $(LAYOUT_ROOT)/flow/clock_tree.tcl

# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after
# the SDC is read again. The flow unsets SDC_FILE before that step.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(LAYOUT_SDC)
export HOLD_SLACK_MARGIN      = 0.1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Metal1 holds the rails and the cell pins, so signal routing starts on Metal2
# and the router still reaches the Metal1 pins. TopMetal2 belongs to the top.
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_ROOT)/flow/global_routed.tcl
export PRE_DETAIL_ROUTE_TCL  = $(LAYOUT_ROOT)/flow/decap.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_ROOT)/flow/routed.tcl

# Decap cells and fill go into every free row before detailed routing. Put
# in by the fill step after routing, decap cells broke the kit's M1.b rule
# against the wires, so that step finds no gap left.
export DECAP_CELLS           = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The ECO times the routed layout with nominal extraction, while sign-off
# takes 12% less wire RC at the fast corner, so hold keeps a small margin.
export ECO_SETUP_MARGIN      = 0.0
export ECO_HOLD_MARGIN       = 0.05

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# Fill keeps 0.84 um from signal wires on its own layer, 2 um from clock
# wires on its own layer and 1 um from them on the layers above and below
# (datasheet 12.7). The rules file holds these with the shapes of each layer.
export METAL_FILL_RULES = $(LAYOUT_ROOT)/flow/metal_fill.json
