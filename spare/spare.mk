# =============================================================================
# spare.mk : the spare-cell base of the low-power build
# =============================================================================

SPARE_DIR     := build/spare
SPARE_SIGNOFF := signoff/rre_spare.toml
SPARE_LAYOUT  := $(LAYOUT_ROOT)/$(SPARE_DIR)/layout
SPARE_RESULTS := $(SPARE_LAYOUT)/results/ihp-sg13g2/rre/base
SPARE_REPORTS := $(SPARE_LAYOUT)/reports/ihp-sg13g2/rre/base
SPARE_CONFIG  := $(LAYOUT_ROOT)/spare/config.mk
SPARE_VIEWS   := $(LAYOUT_ROOT)/$(SPARE_DIR)/views
SPARE_CHECKS  := $(LAYOUT_ROOT)/$(SPARE_DIR)/checks

# The spares add 0.25 points to the build's 54.29% of release 1.2's core
SPARE_START_UTILIZATION := 54.5

# The base runs the build's netlist, so every layout, view and check target
# of flow.mk and views.mk runs on it with the base's settings and folders.
SPARE_LAYOUT_VARS = LAYOUT_DIR=$(SPARE_LAYOUT) LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(LP_SYNTH)/rre.v \
                    LAYOUT_CONFIG=$(SPARE_CONFIG) CHECK_START_UTILIZATION=$(SPARE_START_UTILIZATION)
SPARE_CHECK_VARS  = $(SPARE_LAYOUT_VARS) VIEWS_DIR=$(SPARE_VIEWS) INTEG_DIR=$(LAYOUT_ROOT)/$(SPARE_DIR)/integration \
                    DENSITY_DIR=$(LAYOUT_ROOT)/$(SPARE_DIR)/density FILL_TIMING_DIR=$(LAYOUT_ROOT)/$(SPARE_DIR)/fill_timing

.PHONY: spare-floorplan spare-global-place spare-place spare-cts spare-global-route spare-final \
        spare-views spare-views-check-bad spare-layout-check spare-layout-check-bad spare-layout-image

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

spare-floorplan spare-global-place spare-place spare-cts spare-global-route spare-final: spare-%: lp-synth
	$(MAKE) --no-print-directory $* $(SPARE_LAYOUT_VARS)

spare-layout-check spare-layout-check-bad: spare-%: lp-synth
	$(MAKE) --no-print-directory $* $(SPARE_LAYOUT_VARS)

spare-layout-image:
	@test -f $(SPARE_LAYOUT)/final.def || { echo "no layout of the base: run make spare-final"; exit 1; }
	IMAGE_DEF=$(SPARE_LAYOUT)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout_spare.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

spare-views spare-views-check-bad: spare-%:
	$(MAKE) --no-print-directory $* $(SPARE_CHECK_VARS)

# -----------------------------------------------------------------------------
# Equivalence, early sign-off and continuous integration
# -----------------------------------------------------------------------------

.PHONY: spare-eq spare-early spare-ci spare-own-checks spare-lef-check spare-signoff

# The placed netlist carries the stitched chains and the spares
spare-eq: spare-place
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(SPARE_RESULTS)/detail_place.v EQ_SCAN=1 RTL_FILES="$(LP_RTL)" \
	  EQ_HINTS=$(LP_SYNTH)/stages EQ_DIR=$(SPARE_DIR)/eq_placed

spare-early: spare-place
	signoff run $(SPARE_SIGNOFF) --early $(SPARE_LAYOUT)/placed.def --out $(SPARE_DIR)/signoff_early

spare-ci: spare-place
	$(MAKE) --no-print-directory spare-layout-check
	$(MAKE) --no-print-directory spare-layout-check-bad
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DB=$(SPARE_RESULTS)/detail_place.odb \
	  SPARE_REPORT_DIR=$(SPARE_CHECKS)/spare_report_placed SPARE_REPORT_ENV=CHECK_SPARE_BEFORE_ROUTE=1
	$(MAKE) --no-print-directory spare-eq
	$(MAKE) --no-print-directory spare-early

# -----------------------------------------------------------------------------
# Own sign-off scripts on the base's layout
# -----------------------------------------------------------------------------

# The base runs the build's sources, so the scripts that read the RTL, the
# cases or the model run from the build's patched copy.
SPARE_DESIGN = CHECK_DESIGN=$(SPARE_LAYOUT)/final.def CHECK_CLOCK_TREE=1
SPARE_CLOCK  = $(SPARE_DESIGN) CHECK_START_DEF=$(SPARE_RESULTS)/stitched.def \
               CHECK_START_UTILIZATION=$(SPARE_START_UTILIZATION)

spare-own-checks: lp-sources
	status=0; \
	SIMULATOR="$(SIMULATOR)" $(LP_SRC)/scripts/scan_shift $(SPARE_LAYOUT)/final.v \
	    --report $(SPARE_REPORTS)/scan_chains.rpt --build $(SPARE_CHECKS)/scan_shift || status=1; \
	(cd $(LP_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --build $(SPARE_CHECKS)/four_state_rtl) || status=1; \
	(cd $(LP_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --netlist $(SPARE_LAYOUT)/final.v \
	    --build $(SPARE_CHECKS)/four_state_netlist) || status=1; \
	(cd $(LP_SRC) && python3 scripts/measure_latency --build $(SPARE_CHECKS)/latency_rtl) || status=1; \
	(cd $(LP_SRC) && scripts/latency_netlist $(SPARE_LAYOUT)/final.v --record $(LAYOUT_ROOT)/$(LP_SYNTH)/registers.tsv \
	    --build $(SPARE_CHECKS)/latency_netlist) || status=1; \
	$(SPARE_DESIGN) CHECK_SPEF=$(SPARE_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/loop_slack.tcl || status=1; \
	$(SPARE_CLOCK) CHECK_SPEF=$(SPARE_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(SPARE_CLOCK) CHECK_CORNER=fast CHECK_SPEF=$(SPARE_VIEWS)/rre_fast.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  $(SPARE_DESIGN) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_SPEF=$(SPARE_VIEWS)/rre_$$corner.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl || status=1; \
	done; done; \
	CHECK_DESIGN=$(SPARE_LAYOUT)/final.def $(ROUTER_EXE) -no_init -exit scripts/pin_map.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/topmetal2.py $(SPARE_LAYOUT)/final.gds || status=1; \
	python3 scripts/decap_capacitance --def $(SPARE_LAYOUT)/final.def --work $(SPARE_CHECKS)/decap || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory views-check $(SPARE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory spare-lef-check || status=1; \
	$(MAKE) --no-print-directory fill-timing $(SPARE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory density $(SPARE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory spacing-proof || status=1; \
	exit $$status

# The base fits the hole of release 1.2 too
spare-lef-check:
	$(MAKE) --no-print-directory g133-lef-check G133_LEF=$(SPARE_VIEWS)/rre.lef G133_CHECKS=$(SPARE_CHECKS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The base's [frozen] table starts from release 1.2's final layout, so make
# signoff runs this after eco-signoff.
spare-signoff:
	$(MAKE) --no-print-directory lp-synth
	$(MAKE) --no-print-directory spare-final
	$(MAKE) --no-print-directory spare-views
	$(MAKE) --no-print-directory eco-cases
	@test -f $(ECO_LAYOUT)/final.def || { echo "no release 1.2 layout: run make eco"; exit 1; }
	status=0; \
	signoff run $(SPARE_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	exit $$status
