# =============================================================================
# g133.mk : the 133 MHz grade of release 1.2
# =============================================================================

G133_DIR     := build/g133
G133_PERIOD  := 7.5
G133_SIGNOFF := signoff/rre_133.toml
G133_SYNTH   := $(G133_DIR)/synth
G133_LAYOUT  := $(LAYOUT_ROOT)/$(G133_DIR)/layout
G133_RESULTS := $(G133_LAYOUT)/results/ihp-sg13g2/rre/base
G133_REPORTS := $(G133_LAYOUT)/reports/ihp-sg13g2/rre/base
G133_CONFIG  := $(LAYOUT_ROOT)/g133/config.mk
G133_VIEWS   := $(LAYOUT_ROOT)/$(G133_DIR)/views
G133_CHECKS  := $(LAYOUT_ROOT)/$(G133_DIR)/checks

# The grade's netlist with the line through the halves fills release 1.2's
# outline to 55.81% at the first placement, against the 53% that sized it.
G133_START_UTILIZATION := 55.8

# Every layout, view and check target of flow.mk and views.mk runs on the
# grade's netlist, settings, period and folders.
G133_LAYOUT_VARS = LAYOUT_DIR=$(G133_LAYOUT) LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(G133_SYNTH)/rre.v \
                   LAYOUT_CONFIG=$(G133_CONFIG) CORE_PERIOD=$(G133_PERIOD) \
                   LAYOUT_EXTRA_INPUTS=$(LAYOUT_ROOT)/compact/clock_tree.tcl \
                   CHECK_START_UTILIZATION=$(G133_START_UTILIZATION)
G133_CHECK_VARS  = $(G133_LAYOUT_VARS) VIEWS_DIR=$(G133_VIEWS) INTEG_DIR=$(LAYOUT_ROOT)/$(G133_DIR)/integration \
                   DENSITY_DIR=$(LAYOUT_ROOT)/$(G133_DIR)/density FILL_TIMING_DIR=$(LAYOUT_ROOT)/$(G133_DIR)/fill_timing

.PHONY: g133-synth g133-floorplan g133-global-place g133-place g133-cts g133-global-route g133-final \
        g133-views g133-views-check-bad g133-layout-check g133-layout-check-bad g133-layout-image \
        g133-eq g133-early g133-bench g133-ci g133-own-checks g133-clock-slew-bad g133-lef-check \
        g133-lef-check-bad g133-signoff

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL at the grade's period
# -----------------------------------------------------------------------------

g133-synth: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G133_SYNTH) RTL_FILES="$(ECO_RTL)" CORE_PERIOD=$(G133_PERIOD)

# -----------------------------------------------------------------------------
# Layout, with release 1.1's stages and the grade's settings
# -----------------------------------------------------------------------------

g133-floorplan g133-global-place g133-place g133-cts g133-global-route g133-final: g133-%: g133-synth
	$(MAKE) --no-print-directory $* $(G133_LAYOUT_VARS)

g133-layout-check g133-layout-check-bad: g133-%: g133-synth
	$(MAKE) --no-print-directory $* $(G133_LAYOUT_VARS)

g133-layout-image:
	@test -f $(G133_LAYOUT)/final.def || { echo "no layout of the grade: run make g133-final"; exit 1; }
	IMAGE_DEF=$(G133_LAYOUT)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

g133-views g133-views-check-bad: g133-%:
	$(MAKE) --no-print-directory $* $(G133_CHECK_VARS)

# -----------------------------------------------------------------------------
# Bench, equivalence and early sign-off
# -----------------------------------------------------------------------------

g133-bench: eco-cases
	signoff run $(G133_SIGNOFF) --only lock,design,bench --out $(G133_DIR)/signoff_bench

# The placed netlist carries the stitched scan chains
g133-eq: g133-place
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(G133_RESULTS)/detail_place.v EQ_SCAN=1 RTL_FILES="$(ECO_RTL)" \
	  EQ_HINTS=$(G133_SYNTH)/stages EQ_DIR=$(G133_DIR)/eq_placed

g133-early: g133-place
	signoff run $(G133_SIGNOFF) --early $(G133_LAYOUT)/placed.def

g133-ci: eco-cases
	signoff run $(G133_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(G133_DIR)/signoff_ci
	$(MAKE) --no-print-directory g133-layout-check
	$(MAKE) --no-print-directory g133-layout-check-bad
	$(MAKE) --no-print-directory g133-eq
	$(MAKE) --no-print-directory g133-early

# -----------------------------------------------------------------------------
# Own sign-off scripts on the grade's layout
# -----------------------------------------------------------------------------

# Scripts that read the RTL, the cases or the model run from the patched
# copy's root. The layout checks take the grade's layout, views and period.
G133_DESIGN = CORE_PERIOD=$(G133_PERIOD) CHECK_DESIGN=$(G133_LAYOUT)/final.def CHECK_CLOCK_TREE=1
G133_CLOCK  = $(G133_DESIGN) CHECK_START_DEF=$(G133_RESULTS)/stitched.def \
              CHECK_START_UTILIZATION=$(G133_START_UTILIZATION)

g133-own-checks: eco-cases
	status=0; \
	SIMULATOR="$(SIMULATOR)" $(ECO_SRC)/scripts/scan_shift $(G133_LAYOUT)/final.v \
	    --report $(G133_REPORTS)/scan_chains.rpt --build $(G133_CHECKS)/scan_shift || status=1; \
	(cd $(ECO_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --build $(G133_CHECKS)/four_state_rtl) || status=1; \
	(cd $(ECO_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --netlist $(G133_LAYOUT)/final.v \
	    --build $(G133_CHECKS)/four_state_netlist) || status=1; \
	(cd $(ECO_SRC) && python3 scripts/measure_latency --build $(G133_CHECKS)/latency_rtl) || status=1; \
	(cd $(ECO_SRC) && scripts/latency_netlist $(G133_LAYOUT)/final.v --record $(LAYOUT_ROOT)/$(G133_SYNTH)/registers.tsv \
	    --build $(G133_CHECKS)/latency_netlist) || status=1; \
	$(G133_DESIGN) CHECK_SPEF=$(G133_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/loop_slack.tcl || status=1; \
	$(G133_CLOCK) CHECK_SPEF=$(G133_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(G133_CLOCK) CHECK_CORNER=fast CHECK_SPEF=$(G133_VIEWS)/rre_fast.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  $(G133_DESIGN) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_SPEF=$(G133_VIEWS)/rre_$$corner.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl || status=1; \
	done; done; \
	CHECK_DESIGN=$(G133_LAYOUT)/final.def $(ROUTER_EXE) -no_init -exit scripts/pin_map.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/topmetal2.py $(G133_LAYOUT)/final.gds || status=1; \
	python3 scripts/decap_capacitance --def $(G133_LAYOUT)/final.def --work $(G133_CHECKS)/decap || status=1; \
	$(MAKE) --no-print-directory views-check $(G133_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory g133-lef-check || status=1; \
	$(MAKE) --no-print-directory fill-timing $(G133_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory density $(G133_CHECK_VARS) || status=1; \
	exit $$status

# Chip integration places either grade in one hole, so the grade's LEF must
# be release 1.2's but for the antenna figures, which follow each layout's
# own wiring at the pins. G133_LEF names another LEF to compare.
G133_LEF ?= $(G133_VIEWS)/rre.lef

g133-lef-check:
	@mkdir -p $(G133_CHECKS)
	grep -v ANTENNA views/eco1/rre.lef > $(G133_CHECKS)/lef_release.txt
	grep -v ANTENNA $(G133_LEF) > $(G133_CHECKS)/lef_grade.txt
	grep -q "^MACRO rre" $(G133_CHECKS)/lef_grade.txt
	if diff $(G133_CHECKS)/lef_release.txt $(G133_CHECKS)/lef_grade.txt > $(G133_CHECKS)/lef.diff; then \
	  echo "lef: $(G133_LEF) equals views/eco1/rre.lef but for $$(grep -c ANTENNA $(G133_LEF)) antenna lines"; echo PASS; \
	else head -8 $(G133_CHECKS)/lef.diff; echo FAIL; exit 1; fi

# The LEF check must fail on a LEF with a moved pin
g133-lef-check-bad:
	@mkdir -p $(G133_CHECKS)
	tclsh tests/views_bad/damage.tcl lef $(G133_VIEWS)/rre.lef $(G133_CHECKS)/moved_pin.lef
	if $(MAKE) --no-print-directory g133-lef-check G133_LEF=$(G133_CHECKS)/moved_pin.lef > $(G133_CHECKS)/lef_bad.log 2>&1; then \
	  echo "the LEF check passed a moved pin"; exit 1; fi
	grep -m 2 "^[<>]" $(G133_CHECKS)/lef_bad.log
	grep -qx FAIL $(G133_CHECKS)/lef_bad.log

# The slew check must fail on the grade's tree with a 100 ps limit
g133-clock-slew-bad:
	@mkdir -p $(G133_CHECKS)
	if $(G133_DESIGN) CHECK_CORNER=slow SIGNOFF_MODE=func CHECK_CLOCK_SLEW_PS=100 CHECK_SPEF=$(G133_VIEWS)/rre_slow.spef \
	  $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl > $(G133_CHECKS)/clock_slew_bad.log 2>&1; then \
	  echo "the clock slew check passed a 100 ps limit"; exit 1; fi
	grep "^error" $(G133_CHECKS)/clock_slew_bad.log
	tail -1 $(G133_CHECKS)/clock_slew_bad.log | grep -qx FAIL

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The grade's [frozen] table starts from release 1.2's final layout, so
# make signoff runs this after eco-signoff.
g133-signoff:
	$(MAKE) --no-print-directory g133-synth
	$(MAKE) --no-print-directory g133-final
	$(MAKE) --no-print-directory g133-views
	$(MAKE) --no-print-directory eco-cases
	@test -f $(ECO_LAYOUT)/final.def || { echo "no release 1.2 layout: run make eco"; exit 1; }
	status=0; \
	signoff run $(G133_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory g133-own-checks || status=1; \
	exit $$status
