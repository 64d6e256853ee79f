# =============================================================================
# eco.mk : release 1.2 change applied to release 1.1's sources and layout
# =============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) framing/model.patch framing/rtl.patch framing/tb.patch \
               latefit/model.patch latefit/rtl.patch latefit/tb.patch \
               halffit/model.patch halffit/rtl.patch halffit/tb.patch \
               framerule/model.patch framerule/tb.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SIGNOFF := signoff/rre_eco1.toml

.PHONY: eco-sources eco-cases eco-bench

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources, tests and scripts are copied and patched, so that the
# own scripts run on the patched RTL from the copy's root. The framing
# repair goes on after release 1.2's patches, the late line fit and the
# line through the halves on top of it, and the bench's block-by-block
# check of the framing rule last. The bench cases come from the patched
# model.
ECO_TREE := design.json rtl model tb tests scripts

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,eco sources,$(ECO_PATCHES) $(shell find $(ECO_TREE) -type f | sort))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREE))
	cp -r $(ECO_TREE) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/cases
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	cp $< $@

eco-cases: $(ECO_SRC)/tests/cases/generated

$(ECO_SRC)/tests/cases/generated: $(ECO_SRC)/applied
	rm -rf $(ECO_SRC)/tests/cases
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	cp $< $@

eco-bench: eco-cases
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff_eco_bench

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script
# -----------------------------------------------------------------------------

# The release's RTL is synthesized again with its script to record how its
# operators were built, and the run must give the release's netlist byte for
# byte. The patched RTL is then built like it, so that logic outside the
# change keeps its gates and the ECO's layout can be proved against the new
# netlist.
.PHONY: eco-choices eco-synth

ECO_CHOICES = $(ECO_DIR)/synth_release/choices.txt

eco-choices:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth_release SYNTH_SCRIPT=tools/synth_eco.tcl \
	  SYNTH_EXTRA_INPUTS=tools/synth.tcl
	cmp $(ECO_DIR)/synth_release/rre.v $(SYNTH_DIR)/rre.v

eco-synth: eco-sources eco-choices
	SYNTH_LIKE=$(ECO_CHOICES) $(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth \
	  SYNTH_SCRIPT=tools/synth_eco.tcl SYNTH_EXTRA_INPUTS="tools/synth.tcl $(ECO_CHOICES)" RTL_FILES="$(ECO_RTL)"

# The patched netlist proved equal to the patched RTL. Sign-off's equiv
# check proves the ECO's final netlist equal to this one.
.PHONY: eco-eq

eco-eq: eco-synth
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(ECO_DIR)/synth/rre.v RTL_FILES="$(ECO_RTL)" \
	  EQ_HINTS=$(ECO_DIR)/synth/stages EQ_DIR=$(ECO_DIR)/eq_synth

# -----------------------------------------------------------------------------
# Own sign-off scripts on the ECO's layout
# -----------------------------------------------------------------------------

# Scripts that read the RTL, the cases or the model run from the patched
# copy's root. The layout checks take the ECO's layout and views.
ECO_VIEWS    = $(abspath $(ECO_DIR)/views)
ECO_CHAINS   = $(ECO_REPORTS)/scan_chains.rpt
ECO_CHECKS   = $(abspath $(ECO_DIR)/checks)
ECO_LAYOUT_VARS = LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS) INTEG_DIR=$(abspath $(ECO_DIR)/integration) \
                  DENSITY_DIR=$(abspath $(ECO_DIR)/density) FILL_TIMING_DIR=$(abspath $(ECO_DIR)/fill_timing)
ECO_DESIGN   = CHECK_DESIGN=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECK_CLOCK_TREE=1

.PHONY: eco-views eco-own-checks eco-signoff

eco-views:
	$(MAKE) --no-print-directory views $(ECO_LAYOUT_VARS)

eco-signoff:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-cases
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-views
	status=0; \
	signoff run $(ECO_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks: eco-cases
	status=0; \
	SIMULATOR="$(SIMULATOR)" $(ECO_SRC)/scripts/scan_shift $(ECO_LAYOUT)/final.v \
	    --report $(ECO_CHAINS) --build $(ECO_CHECKS)/scan_shift || status=1; \
	(cd $(ECO_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --build $(ECO_CHECKS)/four_state_rtl) || status=1; \
	(cd $(ECO_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --netlist $(ECO_LAYOUT)/final.v \
	    --build $(ECO_CHECKS)/four_state_netlist) || status=1; \
	(cd $(ECO_SRC) && python3 scripts/measure_latency --build $(ECO_CHECKS)/latency_rtl) || status=1; \
	(cd $(ECO_SRC) && scripts/latency_netlist $(ECO_LAYOUT)/final.v --record $(abspath $(ECO_DIR)/synth/registers.tsv) \
	    --build $(ECO_CHECKS)/latency_netlist) || status=1; \
	$(ECO_DESIGN) $(ROUTER_EXE) -no_init -exit scripts/loop_slack.tcl || status=1; \
	$(ECO_DESIGN) $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	CHECK_CORNER=fast CHECK_DESIGN=$(ECO_LAYOUT)/final.def CHECK_SPEF=$(ECO_VIEWS)/rre_fast.spef CHECK_CLOCK_TREE=1 \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_DESIGN=$(ECO_LAYOUT)/final.def CHECK_CLOCK_TREE=1 \
	    CHECK_SPEF=$(ECO_VIEWS)/rre_$$corner.spef CHECK_CLOCK_SLEW_OPEN=signoff/clock_slew_open_rre_eco1.tsv \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl || status=1; \
	done; done; \
	CHECK_DESIGN=$(ECO_LAYOUT)/final.def $(ROUTER_EXE) -no_init -exit scripts/pin_map.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/topmetal2.py $(ECO_LAYOUT)/final.gds || status=1; \
	python3 scripts/decap_capacitance --def $(ECO_LAYOUT)/final.def --work $(ECO_CHECKS)/decap || status=1; \
	$(MAKE) --no-print-directory views-check $(ECO_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory fill-timing $(ECO_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory density $(ECO_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory eco-eq || status=1; \
	exit $$status

# =============================================================================
# Layout ECO on release 1.1's final database
# =============================================================================

# Release 1.1's layout is only read. Every step writes under build/eco/layout,
# the router's flow runs there as a work folder of its own, and each step
# starts from the database that the step before it saved.
ECO_LAYOUT   := $(LAYOUT_ROOT)/$(ECO_DIR)/layout
ECO_RESULTS  := $(ECO_LAYOUT)/results/ihp-sg13g2/rre/base
ECO_REPORTS  := $(ECO_LAYOUT)/reports/ihp-sg13g2/rre/base
ECO_NETLIST  := $(LAYOUT_ROOT)/$(ECO_DIR)/synth/rre.v
ECO_START     = $(LAYOUT_RESULTS)/6_final
ECO_SCRIPT   := $(LAYOUT_ROOT)/flow/eco_change.tcl

ECO_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY  := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(ECO_LAYOUT) \
  LAYOUT_NETLIST=$(ECO_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=8

ECO_STEP_RUN = ECO_CONES=$(ECO_RESULTS)/eco_cones.tcl $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT)

.PHONY: eco

eco: $(ECO_LAYOUT)/final.def

# -----------------------------------------------------------------------------
# Cones of the changed registers
# -----------------------------------------------------------------------------

# Every step runs again when the content of any input changes.
ECO_INPUTS = $(ECO_NETLIST) $(ECO_START).v $(ECO_START).odb $(ECO_START).sdc $(ECO_SCRIPT) \
             $(LAYOUT_ROOT)/flow/eco_cones.py $(LAYOUT_ROOT)/eco/rebuild.txt \
             $(wildcard $(LAYOUT_ROOT)/flow/metal_fill.*) $(LAYOUT_ROOT)/flow/config.mk

$(ECO_RESULTS)/inputs.sha256: FORCE
	@test -f $(ECO_START).odb || { echo "no release layout $(ECO_START).odb"; exit 1; }
	$(call content_stamp,eco layout,$(ECO_INPUTS))

$(ECO_RESULTS)/eco_cones.tcl: $(ECO_RESULTS)/inputs.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	python3 $(LAYOUT_ROOT)/flow/eco_cones.py $(ECO_NETLIST) --reference $(ECO_START).v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --inserted 'scan_out*' \
	  --rebuild $(LAYOUT_ROOT)/eco/rebuild.txt --tcl $@.new --report $(ECO_REPORTS)/eco_points.rpt
	mv $@.new $@

# -----------------------------------------------------------------------------
# Steps of the change
# -----------------------------------------------------------------------------

$(ECO_RESULTS)/eco_1_cones.odb: $(ECO_RESULTS)/eco_cones.tcl
	ln -sf $(ECO_START).odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(ECO_START).sdc $(ECO_RESULTS)/eco_0_start.sdc
	ECO_STEP=cones $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=eco_1_cones

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_cones.odb
	ECO_STEP=place $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=eco_2_place

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_2_place.odb
	ECO_STEP=route $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=eco_3_route

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/eco_3_route.odb
	ECO_STEP=repair $(ECO_STEP_RUN) RUN_LOG_NAME_STEM=eco_4_repair

# -----------------------------------------------------------------------------
# Metal fill and final views, with the release's own steps
# -----------------------------------------------------------------------------

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_4_eco.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/metal_fill.tcl RUN_LOG_NAME_STEM=6_1_fill

$(ECO_LAYOUT)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT)/final.gds
	cp $(ECO_RESULTS)/6_final.v   $(ECO_LAYOUT)/final.v
	cp $(ECO_RESULTS)/6_final.def $@

# -----------------------------------------------------------------------------
# Layout picture of release 1.2
# -----------------------------------------------------------------------------

.PHONY: eco-layout-image

eco-layout-image:
	@test -f $(ECO_LAYOUT)/final.def || { echo "no ECO layout: run make eco"; exit 1; }
	IMAGE_DEF=$(ECO_LAYOUT)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl
