# =============================================================================
# flow.mk : layout targets up to GDS and sign-off
# =============================================================================

LAYOUT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_DIR     ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/synth/rre.v
LAYOUT_SDC     ?= $(LAYOUT_ROOT)/constraints/rre.sdc
LAYOUT_RESULTS  = $(LAYOUT_DIR)/results/ihp-sg13g2/rre/base

# The netlist comes from synthesis, so the flow's own synthesis step is
# bypassed. Its two outputs are copied in by layout-inputs and marked as up
# to date with -o.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_DIR) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=8 \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-inputs floorplan global-place place cts global-route route eco final \
        layout-check layout-check-bad layout-image signoff

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The flow's own make rules follow dates and miss most hook scripts, so a
# change in the content of any input removes the first database and every
# stage runs again.
LAYOUT_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard $(LAYOUT_ROOT)/flow/*.tcl) \
                $(LAYOUT_ROOT)/flow/config.mk

layout-inputs:
	@test -x "$(ROUTER_EXE)" || { echo "the router is not set"; exit 1; }
	@test -f $(LAYOUT_NETLIST) || { echo "no netlist $(LAYOUT_NETLIST)"; exit 1; }
	@test -f $(LAYOUT_SDC) || { echo "no SDC $(LAYOUT_SDC)"; exit 1; }
	@mkdir -p $(LAYOUT_RESULTS)
	@sha256sum $(LAYOUT_INPUTS) > $(LAYOUT_RESULTS)/inputs.sha256.new
	@if cmp -s $(LAYOUT_RESULTS)/inputs.sha256.new $(LAYOUT_RESULTS)/inputs.sha256; then \
	  rm $(LAYOUT_RESULTS)/inputs.sha256.new; \
	else \
	  cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; \
	  cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(LAYOUT_RESULTS)/1_synth.*; \
	  mv $(LAYOUT_RESULTS)/inputs.sha256.new $(LAYOUT_RESULTS)/inputs.sha256; \
	fi

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

floorplan: layout-inputs
	$(ORFS) floorplan

global-place: layout-inputs
	$(ORFS) $(LAYOUT_RESULTS)/3_3_place_gp.odb

place: layout-inputs
	$(ORFS) place
	cp $(LAYOUT_RESULTS)/detail_place.def $(LAYOUT_DIR)/placed.def

cts: place
	$(ORFS) cts

global-route: cts
	$(ORFS) grt

route: global-route
	$(ORFS) route

# The ECO takes the place of the density fill, which this block does not use,
# so the flow's own final steps run on its database.
eco: route
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/6_1_fill.odb

$(LAYOUT_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

final: eco
	$(ORFS) finish
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.v   $(LAYOUT_DIR)/final.v

# -----------------------------------------------------------------------------
# Checks and picture
# -----------------------------------------------------------------------------

CHECK_ENV = CHECK_DEF=$(LAYOUT_RESULTS)/detail_place.def \
            CHECK_START_DEF=$(LAYOUT_RESULTS)/stitched.def \
            CHECK_CONFIG=$(LAYOUT_ROOT)/flow/config.mk

layout-check: place
	$(CHECK_ENV) $(ROUTER_EXE) -no_init -exit $(LAYOUT_ROOT)/scripts/check_layout.tcl

layout-check-bad: place
	tclsh $(LAYOUT_ROOT)/tests/check_layout_bad.tcl $(ROUTER_EXE) \
	  $(LAYOUT_RESULTS)/detail_place.def $(LAYOUT_RESULTS)/stitched.def \
	  $(LAYOUT_ROOT)/flow/config.mk $(LAYOUT_DIR)/check_bad

# The router draws no pictures, so OpenROAD reads the final DEF for it.
layout-image: final
	IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Each entry is one of the project's own checks, an executable run from the
# root without arguments. Every check runs, and any failure fails the target.
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run $(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean::
	rm -rf $(LAYOUT_DIR)
-include $(LAYOUT_ROOT)/flow/views.mk
