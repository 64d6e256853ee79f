# =============================================================================
# tools.mk : how each flow step calls the team's tools
# =============================================================================

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_SCRIPT := tools/synth.tcl

# CANCEL_TAPS empty keeps the RTL default.
define SYNTH_STEP
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) \
	SYNTH_PARAMETERS="$(if $(CANCEL_TAPS),CANCEL_TAPS=$(CANCEL_TAPS))" SYNTH_BY_MODULE=$(SYNTH_BY_MODULE) \
	gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-04[0-9]\|PROOF-001" $(SYNTH_DIR)/synth.log || true
endef

SYNTH_VERSION = $(shell gatesyn --version)

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/.
define EQUIV_STEP
	rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) --names slang $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(CANCEL_TAPS),-G CANCEL_TAPS=$(CANCEL_TAPS)) \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eq_job.py --dir $(EQ_DIR) --netlist $(EQ_NETLIST) --top $(TOP) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --clock core_clk --clock ring_clk \
	    $(if $(wildcard $(EQ_HINTS)/hints.lec),--hints $(EQ_HINTS)) $(if $(filter 1,$(EQ_SCAN)),--scan)
	cd $(EQ_DIR) && cd "$$(pwd -P)" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out; exit $$status; }
endef

EQUIV_VERSION = $(shell eqcheck --version)

# =============================================================================
# Place and route
# =============================================================================

# The layout flow runs OpenROAD's scripts in this executable.
ROUTER_EXE = $(or $(shell command -v laypnr),$(error the router is not on PATH))

# =============================================================================
# Simulation
# =============================================================================

SIMULATOR          = poppy sim
SIMULATOR_VERILATE = poppy verilate

# Options that write the activity below a scope as SAIF; the caller fills in
# {file} and {scope}
SIMULATOR_SAIF     = --activity {file} --activity-scope {scope}
