# =============================================================================
# Makefile : Unzha-RRE synthesis, equivalence and sign-off targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP       := rre
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC       := constraints/rre.sdc
SIGNOFF   := signoff/rre.toml

include tools/tools.mk
-include flow/flow.mk
include eco/eco.mk
include g133/g133.mk
include lp/lp.mk
include spare/spare.mk
include spare/spare_report.mk
include spare/spacing_proof.mk
include eco2/eco2.mk
include eco2/layout.mk
include compact/compact.mk

# A stamp is rewritten only when the sha256 of its inputs changes, so a step
# reruns when their content changes and not when their dates do. The new
# sums go to a file named after the shell's process, because the
# configurations of make signoff check the same stamps side by side.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.$$$$ || { rm -f $@.$$$$; exit 1; }; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

.PHONY: synth eq early early-synth bench clean FORCE

FORCE:

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_DIR       ?= build/synth
CANCEL_TAPS     ?=
SYNTH_BY_MODULE ?= 0
SYNTH_EXTRA_INPUTS ?=

synth: $(SYNTH_DIR)/rre.v $(SYNTH_DIR)/rre.sdc

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_VERSION) taps=$(CANCEL_TAPS) by_module=$(SYNTH_BY_MODULE)$(if $(CORE_PERIOD), period=$(CORE_PERIOD)),$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(SYNTH_EXTRA_INPUTS) design.json)

$(SYNTH_DIR)/rre.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_STEP)

$(SYNTH_DIR)/rre.sdc: $(SYNTH_DIR)/rre.v
	cp $(SDC) $@

# =============================================================================
# Equivalence
# =============================================================================

# EQ_SCAN=1 for a netlist with stitched scan chains
EQ_NETLIST ?= $(SYNTH_DIR)/rre.v
EQ_SCAN    ?= 0
EQ_HINTS   ?= $(SYNTH_DIR)/stages
EQ_DIR     ?= build/eq/$(basename $(notdir $(EQ_NETLIST)))

eq: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call content_stamp,$(EQUIV_VERSION) taps=$(CANCEL_TAPS) scan=$(EQ_SCAN),$(EQ_NETLIST) $(RTL_FILES) tools/eq_job.py)

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	$(EQUIV_STEP)
	cp $< $@

# =============================================================================
# Sign-off
# =============================================================================

PLACED_DEF ?= build/layout/placed.def

early: $(PLACED_DEF)
	signoff run $(SIGNOFF) --early $(PLACED_DEF)

early-synth: $(SYNTH_DIR)/rre.v
	signoff run $(SIGNOFF) --early $(SYNTH_DIR)/rre.v

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff_bench

# =============================================================================
# Continuous integration
# =============================================================================

# The placed netlist carries the stitched scan chains.
PLACED_NETLIST = build/layout/results/ihp-sg13g2/rre/base/detail_place.v

.PHONY: ci
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff_ci
	$(MAKE) eco-cases
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff_eco_ci
	$(MAKE) synth
	$(MAKE) layout-check
	$(MAKE) layout-check-bad
	$(MAKE) eq EQ_NETLIST=$(PLACED_NETLIST) EQ_SCAN=1
	$(MAKE) early
	python3 scripts/measure_latency
	$(MAKE) g133-ci
	$(MAKE) lp-ci
	$(MAKE) eco2-ci
	$(MAKE) spare-ci
	$(MAKE) compact-ci

# =============================================================================
# Own sign-off scripts
# =============================================================================

# Each script checks a target that the sign-off command does not measure.
FINAL_DIR     = build/layout
FINAL_RESULTS = $(FINAL_DIR)/results/ihp-sg13g2/rre/base
FINAL_DESIGN  = CHECK_DESIGN=$(FINAL_DIR)/final.def CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef CHECK_CLOCK_TREE=1

.PHONY: own-checks
own-checks:
	status=0; \
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift $(FINAL_DIR)/final.v \
	    --report $(FINAL_DIR)/reports/ihp-sg13g2/rre/base/scan_chains.rpt || status=1; \
	SIMULATOR="$(SIMULATOR)" scripts/four_state || status=1; \
	SIMULATOR="$(SIMULATOR)" scripts/four_state --netlist $(FINAL_DIR)/final.v || status=1; \
	python3 scripts/measure_latency || status=1; \
	scripts/latency_netlist $(FINAL_DIR)/final.v || status=1; \
	$(FINAL_DESIGN) $(ROUTER_EXE) -no_init -exit scripts/loop_slack.tcl || status=1; \
	$(FINAL_DESIGN) $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	CHECK_CORNER=fast CHECK_DESIGN=$(FINAL_DIR)/final.def CHECK_SPEF=$(VIEWS_DIR)/rre_fast.spef CHECK_CLOCK_TREE=1 \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_DESIGN=$(FINAL_DIR)/final.def CHECK_CLOCK_TREE=1 \
	    CHECK_SPEF=$(VIEWS_DIR)/rre_$$corner.spef CHECK_CLOCK_SLEW_OPEN=signoff/clock_slew_open_rre.tsv \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl || status=1; \
	done; done; \
	CHECK_DESIGN=$(FINAL_DIR)/final.def $(ROUTER_EXE) -no_init -exit scripts/pin_map.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/topmetal2.py $(FINAL_DIR)/final.gds || status=1; \
	python3 scripts/decap_capacitance --def $(FINAL_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory fill-timing || status=1; \
	$(MAKE) --no-print-directory density || status=1; \
	exit $$status

# The clock slew check must fail when a listed figure is 5 ps under the
# measured one
.PHONY: clock-slew-open-bad
clock-slew-open-bad:
	@mkdir -p build/clock_slew_open_bad
	awk -F '\t' -v OFS='\t' '$$1 == "slow" && !lowered { $$3 = sprintf("%.1f", $$3 - 5); lowered = 1 } { print }' \
	  signoff/clock_slew_open_rre.tsv > build/clock_slew_open_bad/open.tsv
	if CHECK_CORNER=slow SIGNOFF_MODE=func CHECK_DESIGN=$(FINAL_DIR)/final.def CHECK_CLOCK_TREE=1 \
	  CHECK_SPEF=$(VIEWS_DIR)/rre_slow.spef CHECK_CLOCK_SLEW_OPEN=build/clock_slew_open_bad/open.tsv \
	  $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl > build/clock_slew_open_bad/clock_slew.log 2>&1; then \
	  echo "the clock slew check passed a lowered figure"; exit 1; fi
	grep "^error" build/clock_slew_open_bad/clock_slew.log
	grep -q "worse than its listed" build/clock_slew_open_bad/clock_slew.log
	tail -1 build/clock_slew_open_bad/clock_slew.log | grep -qx FAIL

# Power by group, unit, register bank, tree level and clock gate, from a
# sign-off run's instance power and activity
POWER_RUN       ?= build/signoff/rre_eco1
POWER_REGISTERS ?= build/eco/synth/registers.tsv
POWER_LAYOUT    ?= build/eco/layout/results/ihp-sg13g2/rre/base/6_final.odb
POWER_DIR       ?= build/power/$(notdir $(POWER_RUN))

.PHONY: power-profile power-profile-bad

$(POWER_DIR)/clock_tree.tsv: $(POWER_LAYOUT) scripts/clock_tree_dump.tcl
	@mkdir -p $(@D)
	CHECK_DESIGN=$(POWER_LAYOUT) CLOCK_TREE_OUT=$@ $(ROUTER_EXE) -no_init -exit scripts/clock_tree_dump.tcl

power-profile: $(POWER_DIR)/clock_tree.tsv
	python3 scripts/power_profile.py $(POWER_RUN) --registers $(POWER_REGISTERS) --tree $< --out $(POWER_DIR)/profile.txt

# The profile must refuse damaged inputs
power-profile-bad: $(POWER_DIR)/clock_tree.tsv
	python3 tests/power_profile/profile_bad.py $(POWER_RUN) $(POWER_REGISTERS) $< $(POWER_DIR)/bad "$(ROUTER_EXE)"

# The pin map check must fail on a moved and on a missing pin
.PHONY: pin-map-bad
pin-map-bad:
	tclsh tests/pin_map_bad/pin_map_bad.tcl $(ROUTER_EXE) $(FINAL_DIR)/final.def build/pin_map_bad

# =============================================================================
# Housekeeping
# =============================================================================

clean::
	rm -rf build/synth build/eq build/signoff_bench
