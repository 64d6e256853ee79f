# =============================================================================
# lp.mk : the low-power build of release 1.2
# =============================================================================

LP_DIR     := build/lp
LP_SIGNOFF := signoff/rre_lp.toml
LP_SRC     := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_RTL     := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_SYNTH   := $(LP_DIR)/synth
LP_LAYOUT  := $(LAYOUT_ROOT)/$(LP_DIR)/layout
LP_RESULTS := $(LP_LAYOUT)/results/ihp-sg13g2/rre/base
LP_REPORTS := $(LP_LAYOUT)/reports/ihp-sg13g2/rre/base
LP_CONFIG  := $(LAYOUT_ROOT)/lp/config.mk
LP_VIEWS   := $(LAYOUT_ROOT)/$(LP_DIR)/views
LP_CHECKS  := $(LAYOUT_ROOT)/$(LP_DIR)/checks

# The build's netlist fills release 1.2's outline to this share at the first
# placement, against the 53% that sized it.
LP_START_UTILIZATION := 54.3

# Every layout, view and check target of flow.mk and views.mk runs on the
# build's netlist, settings and folders, at release 1.2's period.
LP_LAYOUT_VARS = LAYOUT_DIR=$(LP_LAYOUT) LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(LP_SYNTH)/rre.v \
                 LAYOUT_CONFIG=$(LP_CONFIG) CHECK_START_UTILIZATION=$(LP_START_UTILIZATION)
LP_CHECK_VARS  = $(LP_LAYOUT_VARS) VIEWS_DIR=$(LP_VIEWS) INTEG_DIR=$(LAYOUT_ROOT)/$(LP_DIR)/integration \
                 DENSITY_DIR=$(LAYOUT_ROOT)/$(LP_DIR)/density FILL_TIMING_DIR=$(LAYOUT_ROOT)/$(LP_DIR)/fill_timing

.PHONY: lp-sources lp-synth lp-floorplan lp-global-place lp-place lp-cts lp-global-route lp-final \
        lp-views lp-views-check-bad lp-layout-check lp-layout-check-bad lp-layout-image \
        lp-eq lp-enable-proof lp-enable-proof-bad lp-early lp-bench lp-ci lp-own-checks lp-lef-check lp-signoff

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# Release 1.2's patched copy is copied again and the build's own patches go
# on top, so that the frozen sources and eco/ stay as they are. The build's
# patches were made on release 1.2's timing unit, so the framing repair, the
# late line fit and the line through the halves are taken off the copy's
# RTL first and go on again in the build's form. The bench, cases and model
# stay those of release 1.2 with the repair.
LP_TREE := design.json rtl model tb tests scripts
LP_FRAMING := framing/rtl_lp.patch latefit/rtl_lp.patch halffit/rtl_lp.patch

lp-sources: $(LP_SRC)/applied

$(LP_SRC)/inputs.sha256: FORCE
	$(call content_stamp,lp sources,$(ECO_PATCHES) $(LP_PATCHES) $(LP_FRAMING) $(shell find $(ECO_TREE) -type f | sort))

$(LP_SRC)/applied: $(LP_SRC)/inputs.sha256 $(ECO_SRC)/tests/cases/generated
	rm -rf $(addprefix $(LP_SRC)/,$(LP_TREE))
	cp -r $(addprefix $(ECO_SRC)/,$(LP_TREE)) $(LP_SRC)/
	patch -R -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < halffit/rtl.patch
	patch -R -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < latefit/rtl.patch
	patch -R -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < framing/rtl.patch
	for patch_file in $(LP_PATCHES) $(LP_FRAMING); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < $$patch_file || exit 1; \
	done
	cp $< $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL at release 1.2's period
# -----------------------------------------------------------------------------

lp-synth: lp-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH) RTL_FILES="$(LP_RTL)"

# -----------------------------------------------------------------------------
# Layout, with release 1.1's stages and the build's settings
# -----------------------------------------------------------------------------

lp-floorplan lp-global-place lp-place lp-cts lp-global-route lp-final: lp-%: lp-synth
	$(MAKE) --no-print-directory $* $(LP_LAYOUT_VARS)

lp-layout-check lp-layout-check-bad: lp-%: lp-synth
	$(MAKE) --no-print-directory $* $(LP_LAYOUT_VARS)

lp-layout-image:
	@test -f $(LP_LAYOUT)/final.def || { echo "no layout of the build: run make lp-final"; exit 1; }
	IMAGE_DEF=$(LP_LAYOUT)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout_lp.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

lp-views lp-views-check-bad: lp-%:
	$(MAKE) --no-print-directory $* $(LP_CHECK_VARS)

# -----------------------------------------------------------------------------
# Bench, equivalence and early sign-off
# -----------------------------------------------------------------------------

lp-bench: lp-sources
	signoff run $(LP_SIGNOFF) --only lock,design,bench --out $(LP_DIR)/signoff_bench

# Release 1.2's synthesized netlist has none of the new clock gates. Proved
# equal to release 1.2's RTL with the gates of lp/rtl.patch alone, it shows
# that every new gate opens in each cycle in which its registers would load.
# lp/vectors.patch changes state and has a proof of its own.
LP_GATES_SRC := $(LP_DIR)/gates/src

$(LP_GATES_SRC)/applied: $(LP_SRC)/applied
	rm -rf $(LP_GATES_SRC) && mkdir -p $(LP_GATES_SRC)
	cp -r $(ECO_SRC)/rtl $(LP_GATES_SRC)/
	patch -R -p1 --no-backup-if-mismatch -s -d $(LP_GATES_SRC) < halffit/rtl.patch
	patch -R -p1 --no-backup-if-mismatch -s -d $(LP_GATES_SRC) < latefit/rtl.patch
	patch -R -p1 --no-backup-if-mismatch -s -d $(LP_GATES_SRC) < framing/rtl.patch
	patch -p1 --no-backup-if-mismatch -s -d $(LP_GATES_SRC) < lp/rtl.patch
	for patch_file in $(LP_FRAMING); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(LP_GATES_SRC) < $$patch_file || exit 1; \
	done
	cp $< $@

lp-enable-proof: $(LP_GATES_SRC)/applied eco-synth
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(ECO_DIR)/synth/rre.v \
	  RTL_FILES="$(addprefix $(LP_GATES_SRC)/,$(RTL_FILES))" \
	  EQ_HINTS=$(ECO_DIR)/synth/stages EQ_DIR=$(LP_DIR)/eq_enable

# The proof must fail on a configuration gate that misses the writes to odd
# addresses
LP_BAD_SRC := $(LP_DIR)/enable_bad/src

lp-enable-proof-bad: $(LP_GATES_SRC)/applied eco-synth
	rm -rf $(LP_BAD_SRC) && mkdir -p $(LP_BAD_SRC)
	cp -r $(LP_GATES_SRC)/rtl $(LP_BAD_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(LP_BAD_SRC) < tests/enable_proof/narrow.patch
	if $(MAKE) --no-print-directory eq EQ_NETLIST=$(ECO_DIR)/synth/rre.v RTL_FILES="$(addprefix $(LP_BAD_SRC)/,$(RTL_FILES))" \
	  EQ_HINTS=$(ECO_DIR)/synth/stages EQ_DIR=$(LP_DIR)/eq_enable_bad > $(LP_DIR)/enable_bad/eq.log 2>&1; then \
	  echo "the enable proof passed a narrowed gate"; exit 1; fi
	grep -h "Verdict" $(LP_DIR)/enable_bad/eq.log
	grep -q "NOT-EQUIVALENT" $(LP_DIR)/enable_bad/eq.log

# The placed netlist carries the stitched scan chains
lp-eq: lp-place
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(LP_RESULTS)/detail_place.v EQ_SCAN=1 RTL_FILES="$(LP_RTL)" \
	  EQ_HINTS=$(LP_SYNTH)/stages EQ_DIR=$(LP_DIR)/eq_placed

lp-early: lp-place
	signoff run $(LP_SIGNOFF) --early $(LP_LAYOUT)/placed.def

lp-ci: lp-sources
	signoff run $(LP_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(LP_DIR)/signoff_ci
	$(MAKE) --no-print-directory lp-layout-check
	$(MAKE) --no-print-directory lp-layout-check-bad
	$(MAKE) --no-print-directory lp-eq
	$(MAKE) --no-print-directory lp-early

# -----------------------------------------------------------------------------
# Power of the placed design
# -----------------------------------------------------------------------------

# The workload's power on the database after the clock tree, with wires
# estimated from the placement, to judge a change before routing. The
# router prices the registers about 1.46 times lower than sign-off does
# (run r34), so only differences between layouts are read from it.
LP_PLACED_DB ?= $(LP_RESULTS)/4_cts.odb
LP_POWER_ENV  = SIMULATOR="$(SIMULATOR)" SIMULATOR_SAIF="$(SIMULATOR_SAIF)" ROUTER_EXE=$(ROUTER_EXE)

.PHONY: lp-placed-power lp-placed-power-bad

lp-placed-power: lp-cts
	$(LP_POWER_ENV) scripts/placed_power $(LP_PLACED_DB) --design-json lp/design.json --build $(LP_DIR)/placed_power

# The script must fail on another layout's activity, a missing activity file
# and a layout without clock trees
lp-placed-power-bad: lp-cts
	$(LP_POWER_ENV) python3 tests/placed_power/placed_power_bad.py $(ECO_RESULTS)/6_final.odb \
	  $(LP_RESULTS)/4_cts.odb $(LP_RESULTS)/3_place.odb $(LP_DIR)/placed_power_bad

# The update vectors of lp/vectors.patch against release 1.2's pipeline
include lp/vector_proof.mk

# -----------------------------------------------------------------------------
# Own sign-off scripts on the build's layout
# -----------------------------------------------------------------------------

# Scripts that read the RTL, the cases or the model run from the patched
# copy's root. The layout checks take the build's layout and views.
LP_DESIGN = CHECK_DESIGN=$(LP_LAYOUT)/final.def CHECK_CLOCK_TREE=1
LP_CLOCK  = $(LP_DESIGN) CHECK_START_DEF=$(LP_RESULTS)/stitched.def \
            CHECK_START_UTILIZATION=$(LP_START_UTILIZATION)

lp-own-checks: lp-sources
	status=0; \
	SIMULATOR="$(SIMULATOR)" $(LP_SRC)/scripts/scan_shift $(LP_LAYOUT)/final.v \
	    --report $(LP_REPORTS)/scan_chains.rpt --build $(LP_CHECKS)/scan_shift || status=1; \
	(cd $(LP_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --build $(LP_CHECKS)/four_state_rtl) || status=1; \
	(cd $(LP_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --netlist $(LP_LAYOUT)/final.v \
	    --build $(LP_CHECKS)/four_state_netlist) || status=1; \
	(cd $(LP_SRC) && python3 scripts/measure_latency --build $(LP_CHECKS)/latency_rtl) || status=1; \
	(cd $(LP_SRC) && scripts/latency_netlist $(LP_LAYOUT)/final.v --record $(LAYOUT_ROOT)/$(LP_SYNTH)/registers.tsv \
	    --build $(LP_CHECKS)/latency_netlist) || status=1; \
	$(LP_DESIGN) CHECK_SPEF=$(LP_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/loop_slack.tcl || status=1; \
	$(LP_CLOCK) CHECK_SPEF=$(LP_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(LP_CLOCK) CHECK_CORNER=fast CHECK_SPEF=$(LP_VIEWS)/rre_fast.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  $(LP_DESIGN) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_SPEF=$(LP_VIEWS)/rre_$$corner.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl || status=1; \
	done; done; \
	CHECK_DESIGN=$(LP_LAYOUT)/final.def $(ROUTER_EXE) -no_init -exit scripts/pin_map.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/topmetal2.py $(LP_LAYOUT)/final.gds || status=1; \
	python3 scripts/decap_capacitance --def $(LP_LAYOUT)/final.def --work $(LP_CHECKS)/decap || status=1; \
	$(MAKE) --no-print-directory views-check $(LP_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory lp-lef-check || status=1; \
	$(MAKE) --no-print-directory fill-timing $(LP_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory density $(LP_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory lp-enable-proof || status=1; \
	$(MAKE) --no-print-directory lp-vector-proof || status=1; \
	exit $$status

# The build fits the hole of release 1.2, so its LEF is held to release
# 1.2's with the grade's check.
lp-lef-check:
	$(MAKE) --no-print-directory g133-lef-check G133_LEF=$(LP_VIEWS)/rre.lef G133_CHECKS=$(LP_CHECKS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The build's [frozen] table starts from release 1.2's final layout, so
# make signoff runs this after eco-signoff.
lp-signoff:
	$(MAKE) --no-print-directory lp-synth
	$(MAKE) --no-print-directory lp-final
	$(MAKE) --no-print-directory lp-views
	$(MAKE) --no-print-directory eco-cases
	@test -f $(ECO_LAYOUT)/final.def || { echo "no release 1.2 layout: run make eco"; exit 1; }
	status=0; \
	signoff run $(LP_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	exit $$status
