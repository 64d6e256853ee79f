# =============================================================================
# layout.mk : the metal-only ECO on the base's final layout
# =============================================================================

ECO2_LAYOUT  := $(LAYOUT_ROOT)/build/eco2/layout
ECO2_RESULTS := $(ECO2_LAYOUT)/results/ihp-sg13g2/rre/base
ECO2_REPORTS := $(ECO2_LAYOUT)/reports/ihp-sg13g2/rre/base
ECO2_CONFIG  := $(LAYOUT_ROOT)/eco2/config.mk
ECO2_VIEWS   := $(LAYOUT_ROOT)/build/eco2/views
ECO2_CHECKS  := $(LAYOUT_ROOT)/build/eco2/checks

# The stage reads the base's final database and writes the filled database
# of the flow's last step, from which the flow's report and GDS steps run.
# Its inputs are marked as up to date, so that no earlier stage runs here.
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO2_CONFIG) WORK_HOME=$(ECO2_LAYOUT) \
  LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(LP_SYNTH)/rre.v LAYOUT_SDC=$(LAYOUT_ROOT)/constraints/rre.sdc \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=8 \
  -o $(ECO2_RESULTS)/6_1_fill.odb -o $(ECO2_RESULTS)/6_1_fill.sdc -o $(ECO2_RESULTS)/5_route.sdc

ECO2_LAYOUT_VARS = LAYOUT_DIR=$(ECO2_LAYOUT) LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(LP_SYNTH)/rre.v \
                   LAYOUT_CONFIG=$(ECO2_CONFIG) CHECK_START_UTILIZATION=$(SPARE_START_UTILIZATION)
ECO2_CHECK_VARS  = $(ECO2_LAYOUT_VARS) VIEWS_DIR=$(ECO2_VIEWS) INTEG_DIR=$(LAYOUT_ROOT)/build/eco2/integration \
                   DENSITY_DIR=$(LAYOUT_ROOT)/build/eco2/density FILL_TIMING_DIR=$(LAYOUT_ROOT)/build/eco2/fill_timing

.PHONY: eco2-final eco2-views eco2-views-check-bad eco2-layout-image

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

$(LAYOUT_ROOT)/build/eco2/layout_inputs.sha256: FORCE
	@test -f $(SPARE_RESULTS)/6_final.odb || { echo "no base layout: run make spare-final"; exit 1; }
	$(call content_stamp,eco2 layout,$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc \
	  $(SPARE_RESULTS)/5_route.sdc $(ECO2_CONFIG) $(SPARE_CONFIG) $(LAYOUT_ROOT)/lp/config.mk \
	  $(LAYOUT_ROOT)/flow/config.mk $(LAYOUT_ROOT)/flow/eco_spare.tcl $(LAYOUT_ROOT)/flow/stage_report.tcl \
	  $(LAYOUT_ROOT)/flow/metal_fill.py $(LAYOUT_ROOT)/flow/metal_fill.json $(LAYOUT_SDC))

# A new base or script starts the ECO's folder afresh
$(ECO2_RESULTS)/6_1_fill.odb: $(LAYOUT_ROOT)/build/eco2/layout_inputs.sha256
	rm -rf $(ECO2_LAYOUT) && mkdir -p $(ECO2_RESULTS)
	cp $(SPARE_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_base.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_base.sdc
	cp $(SPARE_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco_spare.tcl RUN_LOG_NAME_STEM=6_0_eco

eco2-final: spare-final
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) finish
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_LAYOUT)/final.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_LAYOUT)/final.gds
	cp $(ECO2_RESULTS)/6_final.v   $(ECO2_LAYOUT)/final.v

eco2-layout-image:
	@test -f $(ECO2_LAYOUT)/final.def || { echo "no layout of the ECO: run make eco2-final"; exit 1; }
	IMAGE_DEF=$(ECO2_LAYOUT)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout_eco2.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl

# -----------------------------------------------------------------------------
# Spare choice alone
# -----------------------------------------------------------------------------

.PHONY: eco2-plan eco2-reach-bad

# The stage stops after its netlist edits on a link to the base's database,
# in a folder of its own, and lists the spares and the nets that it touches.
ECO2_PLAN_DIR := $(LAYOUT_ROOT)/build/eco2/plan
ECO2_BAD_DIR  := $(LAYOUT_ROOT)/build/eco2/reach_bad

ECO2_PLAN_RUN = rm -rf $(1) && mkdir -p $(1)/results/ihp-sg13g2/rre/base && \
  ln -s $(SPARE_RESULTS)/6_final.odb $(1)/results/ihp-sg13g2/rre/base/6_0_base.odb && \
  ln -s $(SPARE_RESULTS)/6_final.sdc $(1)/results/ihp-sg13g2/rre/base/6_0_base.sdc && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ECO2_CONFIG) WORK_HOME=$(1) \
    LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(LP_SYNTH)/rre.v LAYOUT_SDC=$(LAYOUT_ROOT)/constraints/rre.sdc \
    OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=8 ECO_PLAN_ONLY=1 $(2) \
    run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco_spare.tcl RUN_LOG_NAME_STEM=6_0_plan > $(1).log 2>&1

eco2-plan:
	@test -f $(SPARE_RESULTS)/6_final.odb || { echo "no base layout: run make spare-final"; exit 1; }
	$(call ECO2_PLAN_RUN,$(ECO2_PLAN_DIR)) || { tail -20 $(ECO2_PLAN_DIR).log; exit 1; }
	cat $(ECO2_PLAN_DIR)/reports/ihp-sg13g2/rre/base/eco_plan.rpt

# The same choice with the reach cut to 40 um, under the 50 um from the
# detector's code register to the nearest spares, must stop on the reach.
eco2-reach-bad: eco2-plan
	if $(call ECO2_PLAN_RUN,$(ECO2_BAD_DIR),ECO_SPARE_REACH=40); then \
	  echo "the spare choice went on past spares beyond a reach of 40 um"; exit 1; \
	fi
	grep "beyond the reach" $(ECO2_BAD_DIR).log || { echo "the stage stopped for another reason, see $(ECO2_BAD_DIR).log"; exit 1; }
	echo "the spare choice stopped on the reach, as it must"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

eco2-views eco2-views-check-bad: eco2-%:
	$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS)

# -----------------------------------------------------------------------------
# Own sign-off scripts on the ECO's layout
# -----------------------------------------------------------------------------

.PHONY: eco2-own-checks eco2-lef-check eco2-spare-report eco2-signoff

# Scripts that read the RTL, the cases or the model run from the change's
# patched copy. The ECO keeps the base's placement, so the clock report
# starts from the base's stitched placement.
ECO2_DESIGN = CHECK_DESIGN=$(ECO2_LAYOUT)/final.def CHECK_CLOCK_TREE=1
ECO2_CLOCK  = $(ECO2_DESIGN) CHECK_START_DEF=$(SPARE_RESULTS)/stitched.def \
              CHECK_START_UTILIZATION=$(SPARE_START_UTILIZATION)

eco2-own-checks: eco2-cases
	status=0; \
	SIMULATOR="$(SIMULATOR)" $(ECO2_SRC)/scripts/scan_shift $(ECO2_LAYOUT)/final.v \
	    --report $(SPARE_REPORTS)/scan_chains.rpt --build $(ECO2_CHECKS)/scan_shift || status=1; \
	(cd $(ECO2_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --build $(ECO2_CHECKS)/four_state_rtl) || status=1; \
	(cd $(ECO2_SRC) && SIMULATOR="$(SIMULATOR)" scripts/four_state --netlist $(ECO2_LAYOUT)/final.v \
	    --build $(ECO2_CHECKS)/four_state_netlist) || status=1; \
	(cd $(ECO2_SRC) && python3 scripts/measure_latency --build $(ECO2_CHECKS)/latency_rtl) || status=1; \
	(cd $(ECO2_SRC) && scripts/latency_netlist $(ECO2_LAYOUT)/final.v --record $(LAYOUT_ROOT)/$(ECO2_SYNTH)/registers.tsv \
	    --build $(ECO2_CHECKS)/latency_netlist) || status=1; \
	$(ECO2_DESIGN) CHECK_SPEF=$(ECO2_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/loop_slack.tcl || status=1; \
	$(ECO2_CLOCK) CHECK_SPEF=$(ECO2_RESULTS)/6_final.spef $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(ECO2_CLOCK) CHECK_CORNER=fast CHECK_SPEF=$(ECO2_VIEWS)/rre_fast.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_report.tcl || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  $(ECO2_DESIGN) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_SPEF=$(ECO2_VIEWS)/rre_$$corner.spef \
	    $(ROUTER_EXE) -no_init -exit scripts/clock_slew.tcl || status=1; \
	done; done; \
	CHECK_DESIGN=$(ECO2_LAYOUT)/final.def $(ROUTER_EXE) -no_init -exit scripts/pin_map.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/topmetal2.py $(ECO2_LAYOUT)/final.gds || status=1; \
	python3 scripts/decap_capacitance --def $(ECO2_LAYOUT)/final.def --work $(ECO2_CHECKS)/decap || status=1; \
	$(MAKE) --no-print-directory eco2-spare-report || status=1; \
	$(MAKE) --no-print-directory views-check $(ECO2_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory eco2-lef-check || status=1; \
	$(MAKE) --no-print-directory fill-timing $(ECO2_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory density $(ECO2_CHECK_VARS) || status=1; \
	exit $$status

# The used spares pass the tie checks, and the reach of the rest is listed
eco2-spare-report:
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DB=$(ECO2_RESULTS)/6_final.odb \
	  SPARE_REPORT_DIR=$(ECO2_CHECKS)/spare_report SPARE_REPORT_ENV=CHECK_SPARE_USED_OK=1

eco2-lef-check:
	$(MAKE) --no-print-directory g133-lef-check G133_LEF=$(ECO2_VIEWS)/rre.lef G133_CHECKS=$(ECO2_CHECKS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The ECO's [frozen] table starts from the base's final layout, so make
# signoff runs this after spare-signoff.
eco2-signoff:
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco2-cases
	$(MAKE) --no-print-directory eco2-final
	$(MAKE) --no-print-directory eco2-views
	status=0; \
	signoff run $(ECO2_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	exit $$status
