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

# The syntheses, patched sources, cases and final layouts are built first,
# one at a time, because the configurations share them and every layout
# keeps the 8 threads at which it repeats byte for byte. The configurations
# are then signed off side by side on four threads each and in folders of
# their own. Every one runs to its end, and the target fails if any of them
# failed.
SIGNOFF_LOGS    = $(LAYOUT_ROOT)/build/signoff_logs
SIGNOFF_THREADS = 4

# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_FLAGS   =

# A sign-off run of the metal ECO on four threads held 9 to 11 GB and
# reached 14.5 GB in its DRC, so no more than three run at once in the
# machine's 48 GB.
SIGNOFF_SLOTS = 3

# Longest first, the low-power build with its two proofs at the head
SIGNOFF_CONFIGS = lp spare compact eco2 eco1 g133 rre

.PHONY: signoff-layouts $(addprefix signoff-branch-,$(SIGNOFF_CONFIGS))

signoff:
	$(MAKE) --no-print-directory signoff-layouts
	rm -rf $(SIGNOFF_LOGS)
	@echo "signing off $(SIGNOFF_CONFIGS), $(SIGNOFF_SLOTS) at a time, logs in $(SIGNOFF_LOGS)"
	-$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) $(addprefix signoff-branch-,$(SIGNOFF_CONFIGS))
	@failed=; \
	for name in $(SIGNOFF_CONFIGS); do \
	  test "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed in:$$failed"; exit 1; fi; \
	echo "make signoff passed in: $(SIGNOFF_CONFIGS)"

# Inputs of several configurations and every final layout, in this order
SIGNOFF_LAYOUTS = synth final eco-synth eco-cases eco g133-synth g133-final lp-synth lp-final spare-final \
                  eco2-synth eco2-cases eco2-final compact-final

signoff-layouts:
	for target in $(SIGNOFF_LAYOUTS); do $(MAKE) --no-print-directory $$target || exit 1; done

# -----------------------------------------------------------------------------
# Sign-off of each configuration
# -----------------------------------------------------------------------------

# Views target and own scripts target
signoff_targets_rre     = views         own-checks
signoff_targets_eco1    = eco-views     eco-own-checks
signoff_targets_g133    = g133-views    g133-own-checks
signoff_targets_lp      = lp-views      lp-own-checks
signoff_targets_spare   = spare-views   spare-own-checks
signoff_targets_eco2    = eco2-views    eco2-own-checks
signoff_targets_compact = compact-views compact-own-checks

# Sign-off configuration
signoff_config_rre      = $(SIGNOFF)
signoff_config_eco1     = $(ECO_SIGNOFF)
signoff_config_g133     = $(G133_SIGNOFF)
signoff_config_lp       = $(LP_SIGNOFF)
signoff_config_spare    = $(SPARE_SIGNOFF)
signoff_config_eco2     = $(ECO2_SIGNOFF)
signoff_config_compact  = $(COMPACT_SIGNOFF) --out $(COMPACT_DIR)/signoff

SIGNOFF_LOG   = $(SIGNOFF_LOGS)/$*.log
SIGNOFF_STEPS = $(SIGNOFF_LOGS)/$*.steps

# A step's make leaves out the job server of the slots, so that its targets
# run one at a time on their pinned threads. It is called through this
# variable rather than as $(MAKE), so that make -n prints the steps and does
# not run the own scripts, whose recipes mix make calls with the tools.
SIGNOFF_MAKE = MAKEFLAGS="$(filter-out -j% --jobserver%,$(MAKEFLAGS))" $(MAKE) --no-print-directory

# Views, sign-off run and own scripts, each step's exit status in the steps
# file. The run and the scripts go on after a failure of the other.
$(addprefix signoff-branch-,$(SIGNOFF_CONFIGS)): signoff-branch-%:
	@mkdir -p $(SIGNOFF_LOGS) && echo "start $$(date +%s)" > $(SIGNOFF_STEPS); \
	$(SIGNOFF_MAKE) $(word 1,$(signoff_targets_$*)) > $(SIGNOFF_LOG) 2>&1; \
	echo "views $$?" >> $(SIGNOFF_STEPS)
	@if grep -qx "views 0" $(SIGNOFF_STEPS); then \
	  signoff run $(signoff_config_$*) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) >> $(SIGNOFF_LOG) 2>&1; \
	  echo "sign-off $$?" >> $(SIGNOFF_STEPS); \
	fi
	@if grep -qx "views 0" $(SIGNOFF_STEPS); then \
	  $(SIGNOFF_MAKE) $(word 2,$(signoff_targets_$*)) >> $(SIGNOFF_LOG) 2>&1; \
	  echo "own-checks $$?" >> $(SIGNOFF_STEPS); \
	fi
	@failed=$$(awk '$$1 != "start" && $$2 != 0 { printf " %s", $$1 }' $(SIGNOFF_STEPS)); \
	steps=$$(grep -c -v "^start " $(SIGNOFF_STEPS)); \
	if [ -z "$$failed" ] && [ $$steps != 3 ]; then failed=" unfinished"; fi; \
	if [ -z "$$failed" ]; then result=passed; echo 0; else result=FAILED; echo 1; fi > $(SIGNOFF_LOGS)/$*.status; \
	started=$$(awk '$$1 == "start" { print $$2 }' $(SIGNOFF_STEPS)); \
	verdict=$$(grep -h "^SIGNOFF [A-Z]* " $(SIGNOFF_LOG) | tail -1); \
	printf "%-8s %3d min  %-7s %s\n" $* $$(( ($$(date +%s) - started) / 60 )) $$result \
	  "$${verdict:-no sign-off verdict}$${failed:+, failed:$$failed}"

clean::
	rm -rf $(LAYOUT_DIR) $(SIGNOFF_LOGS)
-include $(LAYOUT_ROOT)/flow/views.mk
