# =============================================================================
# compact.mk : the compact derivative in its own outline
# =============================================================================

COMPACT_DIR     := build/compact
COMPACT_SIGNOFF := signoff/rre_compact.toml
COMPACT_LAYOUT  := $(LAYOUT_ROOT)/$(COMPACT_DIR)/layout
COMPACT_RESULTS := $(COMPACT_LAYOUT)/results/ihp-sg13g2/rre/base
COMPACT_REPORTS := $(COMPACT_LAYOUT)/reports/ihp-sg13g2/rre/base
COMPACT_CONFIG  := $(LAYOUT_ROOT)/compact/config.mk
COMPACT_VIEWS   := $(LAYOUT_ROOT)/$(COMPACT_DIR)/views
COMPACT_CHECKS  := $(LAYOUT_ROOT)/$(COMPACT_DIR)/checks

# Floorplan targets of datasheet section 18.2: starting utilization and row
# density of the first placement, die area and width to height
COMPACT_START_UTILIZATION := 73.2
COMPACT_ROW_DENSITY       := 60.1
COMPACT_ASPECT_RANGE      := 1.0 2.0
COMPACT_DIE_AREA_MAX      := 1600000

# The derivative lays out the netlist of the ERASED change, so every layout,
# view and check target of flow.mk and views.mk runs on it with the
# derivative's settings and folders.
COMPACT_LAYOUT_VARS = LAYOUT_DIR=$(COMPACT_LAYOUT) LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(ECO2_SYNTH)/rre.v \
                      LAYOUT_CONFIG=$(COMPACT_CONFIG) LAYOUT_EXTRA_INPUTS="$(wildcard $(LAYOUT_ROOT)/compact/*.tcl $(LAYOUT_ROOT)/compact/*.json)" \
                      CHECK_START_UTILIZATION=$(COMPACT_START_UTILIZATION) CHECK_ROW_DENSITY=$(COMPACT_ROW_DENSITY) \
                      CHECK_ASPECT_RANGE="$(COMPACT_ASPECT_RANGE)" CHECK_DIE_AREA_MAX=$(COMPACT_DIE_AREA_MAX) \
                      CHECK_EDGE_BAND=1
COMPACT_CHECK_VARS  = $(COMPACT_LAYOUT_VARS) VIEWS_DIR=$(COMPACT_VIEWS) INTEG_DIR=$(COMPACT_CHECKS)/integration \
                      DENSITY_DIR=$(COMPACT_CHECKS)/density FILL_TIMING_DIR=$(COMPACT_CHECKS)/fill_timing \
                      VIEWS_GDS=$(COMPACT_LAYOUT)/final.gds

.PHONY: compact-floorplan compact-global-place compact-place compact-cts compact-global-route compact-final \
        compact-views compact-views-check-bad compact-layout-check compact-layout-check-bad compact-layout-image

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

compact-floorplan compact-global-place compact-place compact-cts compact-global-route: compact-%: eco2-synth
	$(MAKE) --no-print-directory $* $(COMPACT_LAYOUT_VARS)

# The cell rows and the macros leave the die's Activ at 34.4%, under the
# kit's 35%, so squares of Activ fill go into the halos and margins, 2 um
# clear of every cell and macro outline (datasheet 18.8). The flow's
# database holds no Activ layer, so they join the merged GDS.
ACTIV_FILL_KEEPOUT = 2.0
ACTIV_FILL_EDGE    = 1.0
ACTIV_FILL_SPACE   = 1.6
ACTIV_FILL_SIZES   = 3.4 1.4

compact-final: eco2-synth
	$(MAKE) --no-print-directory final $(COMPACT_LAYOUT_VARS)
	klayout -b -r $(LAYOUT_ROOT)/compact/activ_fill.py -rd input=$(COMPACT_RESULTS)/6_final.gds \
	  -rd output=$(COMPACT_LAYOUT)/final.gds -rd keepout=$(ACTIV_FILL_KEEPOUT) -rd edge=$(ACTIV_FILL_EDGE) \
	  -rd space=$(ACTIV_FILL_SPACE) -rd "sizes=$(ACTIV_FILL_SIZES)"

compact-layout-check compact-layout-check-bad: compact-%: eco2-synth
	$(MAKE) --no-print-directory $* $(COMPACT_LAYOUT_VARS)

compact-layout-image:
	@test -f $(COMPACT_LAYOUT)/final.def || { echo "no layout of the derivative: run make compact-final"; exit 1; }
	IMAGE_DEF=$(COMPACT_LAYOUT)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout_compact.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

compact-views compact-views-check-bad: compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_CHECK_VARS)

# -----------------------------------------------------------------------------
# Floorplan targets
# -----------------------------------------------------------------------------

.PHONY: compact-floorplan-bad

# The layout check must fail on a die area bound under the die, on a width
# to height range that leaves the die out and on a row density target that
# the first placement misses
compact-floorplan-bad: compact-place
	@mkdir -p $(COMPACT_CHECKS)/floorplan_bad
	status=0; \
	for case in "CHECK_DIE_AREA_MAX=1500000:die area" "CHECK_ASPECT_RANGE=1.0 1.5:outline" \
	            "CHECK_ROW_DENSITY=45.0:start row density"; do \
	  setting="$${case%%:*}"; item="$${case#*:}"; \
	  log=$(COMPACT_CHECKS)/floorplan_bad/$${setting%%=*}.log; \
	  if $(MAKE) --no-print-directory layout-check $(COMPACT_LAYOUT_VARS) "$$setting" > $$log 2>&1; then \
	    echo "the layout check passed $$setting"; status=1; \
	  elif grep -q "^MISS  $$item " $$log; then \
	    grep "^MISS  $$item " $$log; \
	  else \
	    echo "the layout check failed $$setting without a miss on $$item, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Equivalence, early sign-off and continuous integration
# -----------------------------------------------------------------------------

.PHONY: compact-eq compact-early compact-ci compact-spare-report

# The placed netlist carries the stitched chains and the spares
compact-eq: compact-place
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(COMPACT_RESULTS)/detail_place.v EQ_SCAN=1 RTL_FILES="$(ECO2_RTL)" \
	  EQ_HINTS=$(ECO2_SYNTH)/stages EQ_DIR=$(COMPACT_DIR)/eq_placed

compact-early: compact-place
	signoff run $(COMPACT_SIGNOFF) --early $(COMPACT_LAYOUT)/placed.def --out $(COMPACT_DIR)/signoff_early -j 4

# The spare plan of datasheet 18.6 on the placed or the final layout
COMPACT_SPARE_DB ?= $(COMPACT_RESULTS)/6_final.odb
COMPACT_SPARE_ENV ?=
compact-spare-report:
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DB=$(COMPACT_SPARE_DB) \
	  SPARE_REPORT_DIR=$(COMPACT_CHECKS)/spare_report$(if $(COMPACT_SPARE_ENV),_placed) \
	  SPARE_REPORT_ENV="$(COMPACT_SPARE_ENV)" SPARE_REPORT_CONFIG=$(COMPACT_CONFIG)

compact-ci: compact-place
	$(MAKE) --no-print-directory compact-layout-check
	$(MAKE) --no-print-directory compact-layout-check-bad
	$(MAKE) --no-print-directory compact-floorplan-bad
	$(MAKE) --no-print-directory compact-spare-report COMPACT_SPARE_DB=$(COMPACT_RESULTS)/detail_place.odb \
	  COMPACT_SPARE_ENV=CHECK_SPARE_BEFORE_ROUTE=1
	$(MAKE) --no-print-directory compact-eq
	$(MAKE) --no-print-directory compact-early

# -----------------------------------------------------------------------------
# Own sign-off scripts on the derivative's layout
# -----------------------------------------------------------------------------

.PHONY: compact-own-checks compact-signoff

# Scripts that read the RTL, the cases or the model run from the ERASED
# change's patched copy.
COMPACT_DESIGN = CHECK_DESIGN=$(COMPACT_LAYOUT)/final.def CHECK_CLOCK_TREE=1
COMPACT_CLOCK  = $(COMPACT_DESIGN) CHECK_START_DEF=$(COMPACT_RESULTS)/stitched.def \
                 CHECK_START_UTILIZATION=$(COMPACT_START_UTILIZATION)

compact-own-checks: eco2-cases
	status=0; \
	$(MAKE) --no-print-directory compact-layout-check || status=1; \
	SIMULATOR="$(SIMULATOR)" $(ECO2_SRC)/scripts/scan_shift $(COMPACT_LAYOUT)/final.v \
	    --report $(COMPACT_REPORTS)/scan_chains.rpt --build $(COMPACT_CHECKS)/scan_shift || status=1; \
	(cd $(ECO2_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --build $(COMPACT_CHECKS)/four_state_rtl) || status=1; \
	(cd $(ECO2_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --netlist $(COMPACT_LAYOUT)/final.v \
	    --build $(COMPACT_CHECKS)/four_state_netlist) || status=1; \
	(cd $(ECO2_SRC) && python3 scripts/measure_latency --build $(COMPACT_CHECKS)/latency_rtl) || status=1; \
	(cd $(ECO2_SRC) && scripts/latency_netlist $(COMPACT_LAYOUT)/final.v --record $(LAYOUT_ROOT)/$(ECO2_SYNTH)/registers.tsv \
	    --build $(COMPACT_CHECKS)/latency_netlist) || status=1; \
	$(COMPACT_DESIGN) CHECK_SPEF=$(COMPACT_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/loop_slack.tcl || status=1; \
	$(COMPACT_CLOCK) CHECK_SPEF=$(COMPACT_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(COMPACT_CLOCK) CHECK_CORNER=fast CHECK_SPEF=$(COMPACT_VIEWS)/rre_fast.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  $(COMPACT_DESIGN) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_SPEF=$(COMPACT_VIEWS)/rre_$$corner.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl || status=1; \
	done; done; \
	CHECK_DESIGN=$(COMPACT_LAYOUT)/final.def $(ROUTER_EXE) -no_init -exit scripts/pin_map.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/topmetal2.py $(COMPACT_LAYOUT)/final.gds || status=1; \
	python3 scripts/decap_capacitance --def $(COMPACT_LAYOUT)/final.def --work $(COMPACT_CHECKS)/decap || status=1; \
	$(MAKE) --no-print-directory compact-spare-report || status=1; \
	$(MAKE) --no-print-directory views-check $(COMPACT_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory fill-timing $(COMPACT_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory density $(COMPACT_CHECK_VARS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The derivative has no [frozen] table, so it needs no other layout.
compact-signoff:
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory compact-final
	$(MAKE) --no-print-directory compact-views
	$(MAKE) --no-print-directory eco2-cases
	status=0; \
	signoff run $(COMPACT_SIGNOFF) -j 4 --out $(COMPACT_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status
