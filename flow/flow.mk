# =============================================================================
# flow.mk : layout targets up to GDS and sign-off
# =============================================================================

LAYOUT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_DIR     ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/synth/rre.v
LAYOUT_SDC     ?= $(LAYOUT_ROOT)/constraints/rre.sdc
LAYOUT_CONFIG  ?= $(LAYOUT_ROOT)/flow/config.mk
LAYOUT_RESULTS  = $(LAYOUT_DIR)/results/ihp-sg13g2/rre/base

# The netlist comes from synthesis, so the flow's own synthesis step is
# bypassed. Its two outputs are copied in by layout-inputs and marked as up
# to date with -o.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_DIR) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=8 \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-inputs floorplan global-place place cts global-route route route-eco final \
        layout-check layout-check-bad layout-image signoff

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The flow's own make rules follow dates and miss most hook scripts, so a
# change in the content of any input removes the first database and every
# stage runs again.
LAYOUT_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) \
                $(filter-out $(LAYOUT_ROOT)/flow/eco_change.tcl $(LAYOUT_ROOT)/flow/eco_spare.tcl,$(wildcard $(LAYOUT_ROOT)/flow/*.tcl)) \
                $(LAYOUT_ROOT)/flow/metal_fill.json $(LAYOUT_ROOT)/flow/metal_fill.py \
                $(LAYOUT_ROOT)/flow/config.mk $(filter-out $(LAYOUT_ROOT)/flow/config.mk,$(LAYOUT_CONFIG)) \
                $(LAYOUT_EXTRA_INPUTS)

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

# The ECO and the metal fill take the place of the flow's own fill step, so
# the flow's final steps run on the filled database.
route-eco: route
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/6_1_fill.odb

$(LAYOUT_RESULTS)/5_4_eco.odb: $(LAYOUT_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(LAYOUT_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/metal_fill.tcl RUN_LOG_NAME_STEM=6_1_fill

final: route-eco
	$(ORFS) finish
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.v   $(LAYOUT_DIR)/final.v

# -----------------------------------------------------------------------------
# Checks and picture
# -----------------------------------------------------------------------------

CHECK_ENV = CHECK_DEF=$(LAYOUT_RESULTS)/detail_place.def \
            CHECK_START_DEF=$(LAYOUT_RESULTS)/stitched.def \
            CHECK_CONFIG="$(sort $(LAYOUT_ROOT)/flow/config.mk $(LAYOUT_CONFIG))"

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
# Metal fill checks
# -----------------------------------------------------------------------------

DENSITY_DIR     = $(LAYOUT_ROOT)/build/density
FILL_TIMING_DIR = $(LAYOUT_ROOT)/build/fill_timing
FILL_TIMING     = CHECK_DESIGN=$(LAYOUT_DIR)/final.def CHECK_CLOCK_TREE=1 $(ROUTER_EXE) -no_init -exit \
                  $(LAYOUT_ROOT)/scripts/fill_timing.tcl

.PHONY: density density-bad fill-timing fill-timing-bad fill-timing-annotation-bad

# The kit's density deck on the final GDS, and every window measured
density:
	@test -f $(LAYOUT_DIR)/final.gds || { echo "no final GDS: run make final"; exit 1; }
	mkdir -p $(DENSITY_DIR)
	$${PYTHON_EXE:-python3} $(LAYOUT_ROOT)/scripts/check_density.py $(LAYOUT_DIR)/final.gds \
	  --run-dir $(DENSITY_DIR)/run --threads 4 2>&1 | tee $(DENSITY_DIR)/check.log

# A copy of the GDS without the Metal2 to Metal5 fill must fail
density-bad:
	mkdir -p $(DENSITY_DIR)/bad
	$${PYTHON_EXE:-python3} $(LAYOUT_ROOT)/tests/density_bad/strip_fill.py $(LAYOUT_DIR)/final.gds \
	  $(DENSITY_DIR)/bad/unfilled.gds
	if $${PYTHON_EXE:-python3} $(LAYOUT_ROOT)/scripts/check_density.py $(DENSITY_DIR)/bad/unfilled.gds \
	  --run-dir $(DENSITY_DIR)/bad/run --threads 4 > $(DENSITY_DIR)/bad/check.log 2>&1; then \
	  echo "the density check passed a GDS without fill"; exit 1; fi
	grep "^fail\|^error" $(DENSITY_DIR)/bad/check.log
	grep -q "^fail  M2.j" $(DENSITY_DIR)/bad/check.log

# Slack of the filled layout with the views' parasitics, which the router
# extracts with the fill, at both corners in both modes
fill-timing:
	@test -f $(VIEWS_DIR)/rre_slow.spef || { echo "no views: run make views"; exit 1; }
	mkdir -p $(FILL_TIMING_DIR)
	status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  log=$(FILL_TIMING_DIR)/$$corner\_$$mode.log; \
	  CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_SPEF=$(VIEWS_DIR)/rre_$$corner.spef \
	    $(FILL_TIMING) > $$log 2>&1 || status=1; \
	  grep "^$$corner \|^error" $$log; tail -1 $$log; \
	done; done; \
	exit $$status

# A core_clk period of 7 ns must fail setup, which holds 0.9 ns at 8.47 ns
fill-timing-bad:
	mkdir -p $(FILL_TIMING_DIR)
	if CHECK_PERIOD=7.0 CHECK_CORNER=slow SIGNOFF_MODE=func CHECK_SPEF=$(VIEWS_DIR)/rre_slow.spef \
	  $(FILL_TIMING) > $(FILL_TIMING_DIR)/bad.log 2>&1; then \
	  echo "the fill timing check passed a 7 ns period"; exit 1; fi
	grep "^slow " $(FILL_TIMING_DIR)/bad.log
	tail -1 $(FILL_TIMING_DIR)/bad.log | grep -qx FAIL

# A SPEF without the parasitics of one routed net must fail, open outputs
# of spare cells or not
fill-timing-annotation-bad:
	mkdir -p $(FILL_TIMING_DIR)
	awk '/^\*D_NET/ { count++ } count == 1 && /^\*D_NET/ { skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(VIEWS_DIR)/rre_slow.spef > $(FILL_TIMING_DIR)/one_net_less.spef
	if CHECK_CORNER=slow SIGNOFF_MODE=func CHECK_SPEF=$(FILL_TIMING_DIR)/one_net_less.spef \
	  $(FILL_TIMING) > $(FILL_TIMING_DIR)/annotation_bad.log 2>&1; then \
	  echo "the fill timing check passed a SPEF without one net"; exit 1; fi
	grep "^error\|^open outputs" $(FILL_TIMING_DIR)/annotation_bad.log
	grep -q "^error: 1 drivers without parasitics" $(FILL_TIMING_DIR)/annotation_bad.log

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Release 1.1 is rebuilt and signed off first, then the ECO of release 1.2
# is made on its final database and signed off with its own configuration,
# then the 133 MHz grade, the low-power build and the spare-cell base, whose
# frozen outline and pins are release 1.2's, and last the metal-only ECO on
# the base. Every check runs, and any failure fails the target.
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run $(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory g133-signoff || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory spare-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	exit $$status

clean::
	rm -rf $(LAYOUT_DIR)
-include $(LAYOUT_ROOT)/flow/views.mk
