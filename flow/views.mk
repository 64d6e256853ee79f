# =============================================================================
# views.mk : hand-off views of the final layout and their checks
# =============================================================================

VIEWS_DIR    ?= $(LAYOUT_ROOT)/build/views
VIEWS_WORK    = $(VIEWS_DIR)/work
VIEWS_BAD    ?= $(VIEWS_DIR)_bad
INTEG_DIR    ?= $(LAYOUT_ROOT)/build/integration
VIEWS_ODB     = $(LAYOUT_RESULTS)/6_final.odb
VIEWS_GDS     = $(LAYOUT_RESULTS)/6_final.gds
VIEWS_SCRIPTS = $(LAYOUT_ROOT)/scripts

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,rre.gds rre.lef rre.v rre_pg.v \
                rre_slow.lib rre_fast.lib rre_slow.spef rre_fast.spef \
                rre_func.sdc rre_shift.sdc)

# Capacitance of each corner over the kit's nominal extraction
VIEWS_CAP_SLOW ?= 1.12
VIEWS_CAP_FAST ?= 0.88

# Obstruction cut-outs in um. A signal pin gets the Metal2 and Metal3 spacing
# to a wide shape (0.21) plus the overhang of a 0.29 um via pad across the
# 0.20 um pin (0.045). A supply strap gets the TopMetal1 spacing (1.64), since
# a TopVia2 pad (1.90) fits inside the 2.20 um strap.
VIEWS_PIN_CUT   = 0.255
VIEWS_STRAP_CUT = 1.64

# Every router session of the views runs on four threads
VIEWS_ROUTER = VIEWS_THREADS=4 VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
               VIEWS_PIN_CUT=$(VIEWS_PIN_CUT) VIEWS_STRAP_CUT=$(VIEWS_STRAP_CUT) \
               $(ROUTER_EXE) -no_init -exit

# The tool's own header lines are dropped, so that the views name no tool
views_scrub = sed -i -e '/generated-by:/d' -e 's/^\*PROGRAM .*/*PROGRAM ""/' -e 's/^\*VERSION .*/*VERSION ""/' $(1)

# A mode's SDC must read in plain OpenSTA without a warning
views_sdc_read = { VIEWS_SDC=$(1) VIEWS_NETLIST=$(VIEWS_DIR)/rre.v sta -no_init -no_splash -exit $(VIEWS_SCRIPTS)/views_sdc_read.tcl > $(2) 2>&1 && ! grep -q "Warning\|Error" $(2) && tail -1 $(2) | grep -qx PASS; }

.PHONY: views views-check views-check-bad

views: $(VIEWS_FILES)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

VIEWS_INPUTS = $(VIEWS_ODB) $(VIEWS_GDS) $(LAYOUT_SDC) $(VIEWS_SCRIPTS)/check_lef.tcl \
               $(wildcard $(VIEWS_SCRIPTS)/views_*.tcl)

$(VIEWS_WORK)/inputs.sha256: FORCE
	@test -f $(VIEWS_ODB) || { echo "no final layout $(VIEWS_ODB): run make final"; exit 1; }
	$(call content_stamp,views cap=$(VIEWS_CAP_SLOW)/$(VIEWS_CAP_FAST) cut=$(VIEWS_PIN_CUT)/$(VIEWS_STRAP_CUT)$(if $(CORE_PERIOD), period=$(CORE_PERIOD)),$(VIEWS_INPUTS))

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/rre.gds: $(VIEWS_WORK)/inputs.sha256
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/rre.lef $(VIEWS_DIR)/rre.v $(VIEWS_DIR)/rre_pg.v &: $(VIEWS_WORK)/inputs.sha256
	$(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	grep "^obstruction:" $(VIEWS_WORK)/abstract.log
	$(call views_scrub,$(VIEWS_DIR)/rre.lef $(VIEWS_DIR)/rre.v $(VIEWS_DIR)/rre_pg.v)
	VIEWS_LEF=$(VIEWS_DIR)/rre.lef $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/check_lef.tcl \
	  > $(VIEWS_WORK)/check_lef.log 2>&1 || { cat $(VIEWS_WORK)/check_lef.log; exit 1; }
	grep "^lef:" $(VIEWS_WORK)/check_lef.log

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off takes the kit's nominal rules and scales the capacitance for
# maximum and minimum RC. Each corner's file holds its own scaled values in
# plain picofarads, because a reader may take *C_UNIT as a power of ten only.
$(VIEWS_WORK)/rre_nominal.spef: $(VIEWS_WORK)/inputs.sha256
	VIEWS_SPEF=$@ $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }

$(VIEWS_DIR)/rre_slow.spef: $(VIEWS_WORK)/rre_nominal.spef
	tclsh $(VIEWS_SCRIPTS)/views_scale.tcl $< $@ $(VIEWS_CAP_SLOW)
	$(call views_scrub,$@)

$(VIEWS_DIR)/rre_fast.spef: $(VIEWS_WORK)/rre_nominal.spef
	tclsh $(VIEWS_SCRIPTS)/views_scale.tcl $< $@ $(VIEWS_CAP_FAST)
	$(call views_scrub,$@)

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# The model writer counts a port's driving cell into every arc, so the models
# are written from a copy of the constraints without it.
$(VIEWS_WORK)/rre_undriven.sdc: $(VIEWS_WORK)/inputs.sha256
	sed -e '/^\s*set_driving_cell\s/d' $(LAYOUT_SDC) > $@
	! grep -q set_driving_cell $@

# One session for each corner: with both loaded, the fast model would get the
# slow clock to output.
$(VIEWS_DIR)/rre_%.lib: $(VIEWS_DIR)/rre_%.spef $(VIEWS_WORK)/rre_undriven.sdc
	VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/rre_undriven.sdc VIEWS_LIB=$@ \
	  $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	$(call views_scrub,$@)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/rre_%.sdc: $(VIEWS_DIR)/rre_slow.spef $(VIEWS_DIR)/rre_fast.spef $(VIEWS_DIR)/rre.v
	VIEWS_MODE=$* VIEWS_SDC=$(LAYOUT_SDC) VIEWS_OUT=$@ \
	  $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/views_modes.tcl > $(VIEWS_WORK)/mode_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/mode_$*.log; exit 1; }
	$(call views_sdc_read,$@,$(VIEWS_WORK)/read_$*.log) || { cat $(VIEWS_WORK)/read_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# A trial top places the block from its LEF, feeds it on TopMetal2 and routes
# every port to a pin of its own. A routed top given third is checked alone,
# and a grid script given fourth replaces the top's own.
views_integration = mkdir -p $(2) && INTEG_LEF=$(1) INTEG_WORK=$(2) INTEG_ROUTED=$(3) INTEG_THREADS=4 \
  INTEG_FIXTURE=$(LAYOUT_ROOT)/tests/integration \
  INTEG_GRID=$(or $(4),$(LAYOUT_ROOT)/tests/integration/rre_top_grid.tcl) \
  $(ROUTER_EXE) -no_init -exit $(VIEWS_SCRIPTS)/check_integration.tcl > $(2)/trial.log 2>&1 \
  && tail -1 $(2)/trial.log | grep -qx PASS

views_check_timing = tclsh $(VIEWS_SCRIPTS)/check_views.tcl $(ROUTER_EXE) $(1) $(2) \
  $(VIEWS_WORK)/rre_nominal.spef $(VIEWS_CAP_SLOW) $(VIEWS_CAP_FAST)

views-check: views
	$(call views_check_timing,$(VIEWS_DIR),$(VIEWS_WORK)/check) | tee $(VIEWS_WORK)/check.log
	$(call views_integration,$(VIEWS_DIR)/rre.lef,$(INTEG_DIR)) || { grep "^error" $(INTEG_DIR)/trial.log; tail -3 $(INTEG_DIR)/trial.log; exit 1; }
	grep "^integration:" $(INTEG_DIR)/trial.log

# Each damaged copy must fail its check: a Liberty arc, both SPEF files, the
# LEF with a moved pin or a covered one, a routed trial top with an open net,
# a top grid that breaks TM2.bR and leaves a strap bare, and an SDC that
# sources the sign-off install or names a pin that is not there.
views-check-bad: views
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/timing $(VIEWS_BAD)/spef
	for name in $(notdir $(VIEWS_FILES)); do \
	  ln -s $(VIEWS_DIR)/$$name $(VIEWS_BAD)/timing/$$name; ln -s $(VIEWS_DIR)/$$name $(VIEWS_BAD)/spef/$$name; done
	rm $(VIEWS_BAD)/timing/rre_slow.lib $(VIEWS_BAD)/spef/rre_slow.spef $(VIEWS_BAD)/spef/rre_fast.spef
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl lib $(VIEWS_DIR)/rre_slow.lib $(VIEWS_BAD)/timing/rre_slow.lib
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl spef $(VIEWS_WORK)/rre_nominal.spef $(VIEWS_BAD)/spef/rre_slow.spef $(VIEWS_CAP_SLOW)
	cp $(VIEWS_WORK)/rre_nominal.spef $(VIEWS_BAD)/spef/rre_fast.spef
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl lef $(VIEWS_DIR)/rre.lef $(VIEWS_BAD)/rre.lef
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl cover $(VIEWS_DIR)/rre.lef $(VIEWS_BAD)/rre_covered.lef
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl sdc $(VIEWS_DIR)/rre_func.sdc $(VIEWS_BAD)/rre_func.sdc
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl pin $(VIEWS_DIR)/rre_shift.sdc $(VIEWS_BAD)/rre_shift.sdc
	status=0; \
	if $(call views_check_timing,$(VIEWS_BAD)/timing,$(VIEWS_BAD)/check) > $(VIEWS_BAD)/check.log; then \
	  echo "views-check passed the damaged Liberty"; status=1; fi; \
	grep "^error" $(VIEWS_BAD)/check.log; \
	grep -q "out_ready hold differs" $(VIEWS_BAD)/check.log || status=1; \
	tail -1 $(VIEWS_BAD)/check.log | grep -qx FAIL || status=1; \
	if $(call views_check_timing,$(VIEWS_BAD)/spef,$(VIEWS_BAD)/check_spef) > $(VIEWS_BAD)/check_spef.log; then \
	  echo "views-check passed the damaged SPEF files"; status=1; fi; \
	grep "^error: rre_" $(VIEWS_BAD)/check_spef.log; \
	grep -q "rre_slow.spef: units" $(VIEWS_BAD)/check_spef.log || status=1; \
	grep -q "rre_fast.spef: net .* not $(VIEWS_CAP_FAST) times" $(VIEWS_BAD)/check_spef.log || status=1; \
	for lef in rre rre_covered; do \
	  if VIEWS_LEF=$(VIEWS_BAD)/$$lef.lef $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/check_lef.tcl \
	    > $(VIEWS_BAD)/check_$$lef.log 2>&1; then echo "the LEF check passed $$lef.lef"; status=1; fi; \
	  grep "^error" $(VIEWS_BAD)/check_$$lef.log; \
	done; \
	grep -q "covers the cut-out of cap_first" $(VIEWS_BAD)/check_rre_covered.log || status=1; \
	if $(call views_integration,$(VIEWS_BAD)/rre_covered.lef,$(VIEWS_BAD)/integration); then \
	  echo "the integration trial passed rre_covered.lef"; status=1; fi; \
	grep "^error\|^integration: .* nets" $(VIEWS_BAD)/integration/trial.log; \
	grep -q "^error: cap_first overlaps the obstruction on Metal3" $(VIEWS_BAD)/integration/trial.log || status=1; \
	$(call views_integration,$(VIEWS_DIR)/rre.lef,$(VIEWS_BAD)/routed) || status=1; \
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl open $(VIEWS_BAD)/routed/rre_top.def $(VIEWS_BAD)/rre_top_open.def || status=1; \
	if $(call views_integration,$(VIEWS_DIR)/rre.lef,$(VIEWS_BAD)/open,$(VIEWS_BAD)/rre_top_open.def); then \
	  echo "the integration check passed rre_top_open.def"; status=1; fi; \
	grep "^error\|^integration: .* nets" $(VIEWS_BAD)/open/trial.log; \
	grep -q "^error: cap_first: the wiring does not join" $(VIEWS_BAD)/open/trial.log || status=1; \
	if $(call views_integration,$(VIEWS_DIR)/rre.lef,$(VIEWS_BAD)/grid,,$(LAYOUT_ROOT)/tests/views_bad/rre_top_grid_bad.tcl); then \
	  echo "the integration trial passed rre_top_grid_bad.tcl"; status=1; fi; \
	grep "^error" $(VIEWS_BAD)/grid/trial.log | sort -u -k2,3; \
	grep -q "^error: 1 of the 35 VSS straps have no TopVia2" $(VIEWS_BAD)/grid/trial.log || status=1; \
	grep -q "^error: TopMetal2 lines .* under 5.0 um" $(VIEWS_BAD)/grid/trial.log || status=1; \
	for mode in func shift; do \
	  if $(call views_sdc_read,$(VIEWS_BAD)/rre_$$mode.sdc,$(VIEWS_BAD)/read_$$mode.log); then \
	    echo "the SDC read passed the damaged rre_$$mode.sdc"; status=1; fi; \
	  grep "^error\|Warning" $(VIEWS_BAD)/read_$$mode.log; \
	done; \
	if [ $$status = 0 ]; then echo "PASS: every damaged view was refused"; else echo FAIL; fi; \
	exit $$status

clean::
	rm -rf $(VIEWS_DIR) $(VIEWS_BAD) $(INTEG_DIR)
