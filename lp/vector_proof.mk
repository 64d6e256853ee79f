# =============================================================================
# vector_proof.mk : the build's update vectors proved against release 1.2
# =============================================================================

VECTOR_PROOF_DIR   := $(LP_DIR)/vector_proof
VECTOR_PROOF_BAD   := $(LP_DIR)/vector_proof_bad
VECTOR_PROOF_UNITS := clock_gate round canceller timing equalizer detector
VECTOR_PROOF_TASKS := bmc prove accumulators cover

.PHONY: lp-vector-proof lp-vector-proof-bad lp-pass-quiet-bad

# -----------------------------------------------------------------------------
# Miter of the vector chains
# -----------------------------------------------------------------------------

# Release 1.2's units keep their names and the build's take the prefix lp_,
# so that both sets elaborate in one design. $(1) is the folder.
define VECTOR_PROOF_SOURCES
	rm -rf $(1) && mkdir -p $(1)
	cp tests/vector_proof/*.sv tests/vector_proof/vector_proof.sby $(1)/
	for unit in $(VECTOR_PROOF_UNITS); do \
	  cp $(ECO_SRC)/rtl/rre_$$unit.sv $(1)/ && \
	  sed $(foreach name,$(VECTOR_PROOF_UNITS),-e 's/\brre_$(name)\b/lp_rre_$(name)/g') \
	    $(LP_SRC)/rtl/rre_$$unit.sv > $(1)/lp_rre_$$unit.sv || exit 1; \
	done
endef

# A task passes only on PASS in its status file, so a timeout, an unknown
# or a task that never ran fails the target.
lp-vector-proof: lp-sources
	$(call VECTOR_PROOF_SOURCES,$(VECTOR_PROOF_DIR))
	cd $(VECTOR_PROOF_DIR) && { \
	  status=0; \
	  sby -f -j 4 vector_proof.sby $(VECTOR_PROOF_TASKS) > sby.log 2>&1 || status=1; \
	  grep -h "DONE\|Elapsed clock\|returned\|reached cover" sby.log; \
	  for task in $(VECTOR_PROOF_TASKS); do \
	    verdict=none; read -r verdict rest < vector_proof_$$task/status; \
	    echo "task $$task: $$verdict"; \
	    test "$$verdict" = PASS || status=1; \
	  done; \
	  exit $$status; }

# A pass start in cycle 7 of a slot must give a counterexample
lp-vector-proof-bad: lp-sources
	$(call VECTOR_PROOF_SOURCES,$(VECTOR_PROOF_BAD))
	cd $(VECTOR_PROOF_BAD) && { \
	  verdict=none; \
	  sby -f vector_proof.sby bad > sby.log 2>&1; \
	  grep -h "DONE\|Elapsed clock\|returned\|failed assertion\|counterexample trace" sby.log; \
	  read -r verdict rest < vector_proof_bad/status; \
	  echo "task bad: $$verdict"; \
	  test "$$verdict" = FAIL && test -s vector_proof_bad/engine_0/trace.vcd || \
	    { echo "the miter gave no counterexample for a pass start in cycle 7"; exit 1; }; }

# -----------------------------------------------------------------------------
# Pass start spacing in the bench
# -----------------------------------------------------------------------------

# The workload runs on the build as it is and on a copy whose pass gap is 6.
# The first must never name a_pass_start_quiet and the second must, so that
# a warning about the assertion cannot pass for a firing. The second copy
# also fails the bench, so only the assertion is looked for.
PASS_QUIET_BAD := $(LP_DIR)/pass_quiet_bad
PASS_QUIET_SRC := $(PASS_QUIET_BAD)/src
BENCH_MODELS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# $(1) is the source folder, $(2) the log
define WORKLOAD_RUN
	$(SIMULATOR) --top rre_tb +define+FUNCTIONAL $(BENCH_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
	  $(1)/tb/rre_tb.sv +test=workload +case_dir=$(ECO_SRC)/tests/cases > $(2) 2>&1 || true
	grep -q "^CASE workload" $(2) || { echo "the workload did not run, see $(2)"; exit 1; }
endef

lp-pass-quiet-bad: lp-sources
	rm -rf $(PASS_QUIET_BAD) && mkdir -p $(PASS_QUIET_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(PASS_QUIET_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(PASS_QUIET_SRC) < tests/vector_proof/pass_gap_short.patch
	$(call WORKLOAD_RUN,$(LP_SRC),$(PASS_QUIET_BAD)/build.log)
	grep -h "^BENCH" $(PASS_QUIET_BAD)/build.log
	! grep -h "a_pass_start_quiet" $(PASS_QUIET_BAD)/build.log
	$(call WORKLOAD_RUN,$(PASS_QUIET_SRC),$(PASS_QUIET_BAD)/short_gap.log)
	grep -h -B1 "a_pass_start_quiet" $(PASS_QUIET_BAD)/short_gap.log || \
	  { echo "a_pass_start_quiet did not fire on a pass gap of 6"; exit 1; }
