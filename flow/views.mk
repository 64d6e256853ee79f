# =============================================================================
# views.mk : hand-off views of the final layout and their checks
# =============================================================================

VIEWS_DIR     = $(LAYOUT_ROOT)/build/views
VIEWS_WORK    = $(VIEWS_DIR)/work
VIEWS_BAD     = $(LAYOUT_ROOT)/build/views_bad
VIEWS_ODB     = $(LAYOUT_RESULTS)/6_final.odb
VIEWS_GDS     = $(LAYOUT_RESULTS)/6_final.gds
VIEWS_SCRIPTS = $(LAYOUT_ROOT)/scripts

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,rre.gds rre.lef rre.v rre_pg.v \
                rre_slow.lib rre_fast.lib rre_slow.spef rre_fast.spef \
                rre_func.sdc rre_shift.sdc)

# Every router session of the views runs on four threads
VIEWS_ROUTER = VIEWS_THREADS=4 VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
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
	$(call content_stamp,views,$(VIEWS_INPUTS))

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/rre.gds: $(VIEWS_WORK)/inputs.sha256
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/rre.lef $(VIEWS_DIR)/rre.v $(VIEWS_DIR)/rre_pg.v &: $(VIEWS_WORK)/inputs.sha256
	$(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	$(call views_scrub,$(VIEWS_DIR)/rre.lef $(VIEWS_DIR)/rre.v $(VIEWS_DIR)/rre_pg.v)
	VIEWS_LEF=$(VIEWS_DIR)/rre.lef $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/check_lef.tcl \
	  > $(VIEWS_WORK)/check_lef.log 2>&1 || { cat $(VIEWS_WORK)/check_lef.log; exit 1; }
	grep "^lef:" $(VIEWS_WORK)/check_lef.log

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off takes the kit's nominal rules and scales the capacitance by 1.12
# for maximum RC and 0.88 for minimum RC, so the views are scaled alike.
$(VIEWS_WORK)/rre_nominal.spef: $(VIEWS_WORK)/inputs.sha256
	VIEWS_SPEF=$@ $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }

$(VIEWS_DIR)/rre_slow.spef: $(VIEWS_WORK)/rre_nominal.spef
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $< > $@
	$(call views_scrub,$@)
	grep -qx '\*C_UNIT 1.12 PF' $@

$(VIEWS_DIR)/rre_fast.spef: $(VIEWS_WORK)/rre_nominal.spef
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $< > $@
	$(call views_scrub,$@)
	grep -qx '\*C_UNIT 0.88 PF' $@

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

views-check: views
	tclsh $(VIEWS_SCRIPTS)/check_views.tcl $(ROUTER_EXE) $(VIEWS_DIR) $(VIEWS_WORK)/check \
	  | tee $(VIEWS_WORK)/check.log

# Each damaged copy must fail its check: a Liberty arc, the LEF, and an SDC
# that sources the sign-off install or names a pin that is not there.
views-check-bad: views
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/timing
	for name in $(notdir $(VIEWS_FILES)); do ln -s $(VIEWS_DIR)/$$name $(VIEWS_BAD)/timing/$$name; done
	rm $(VIEWS_BAD)/timing/rre_slow.lib
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl lib $(VIEWS_DIR)/rre_slow.lib $(VIEWS_BAD)/timing/rre_slow.lib
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl lef $(VIEWS_DIR)/rre.lef $(VIEWS_BAD)/rre.lef
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl sdc $(VIEWS_DIR)/rre_func.sdc $(VIEWS_BAD)/rre_func.sdc
	tclsh $(LAYOUT_ROOT)/tests/views_bad/damage.tcl pin $(VIEWS_DIR)/rre_shift.sdc $(VIEWS_BAD)/rre_shift.sdc
	status=0; \
	if tclsh $(VIEWS_SCRIPTS)/check_views.tcl $(ROUTER_EXE) $(VIEWS_BAD)/timing $(VIEWS_BAD)/check \
	  > $(VIEWS_BAD)/check.log; then echo "views-check passed the damaged Liberty"; status=1; fi; \
	grep "^error" $(VIEWS_BAD)/check.log; \
	grep -q "out_ready hold differs" $(VIEWS_BAD)/check.log || status=1; \
	tail -1 $(VIEWS_BAD)/check.log | grep -qx FAIL || status=1; \
	if VIEWS_LEF=$(VIEWS_BAD)/rre.lef $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/check_lef.tcl \
	  > $(VIEWS_BAD)/check_lef.log 2>&1; then echo "the LEF check passed the damaged LEF"; status=1; fi; \
	grep "^error" $(VIEWS_BAD)/check_lef.log; \
	for mode in func shift; do \
	  if $(call views_sdc_read,$(VIEWS_BAD)/rre_$$mode.sdc,$(VIEWS_BAD)/read_$$mode.log); then \
	    echo "the SDC read passed the damaged rre_$$mode.sdc"; status=1; fi; \
	  grep "^error\|Warning" $(VIEWS_BAD)/read_$$mode.log; \
	done; \
	if [ $$status = 0 ]; then echo "PASS: every damaged view was refused"; else echo FAIL; fi; \
	exit $$status

clean::
	rm -rf $(VIEWS_DIR) $(VIEWS_BAD)
