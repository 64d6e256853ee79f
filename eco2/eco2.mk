# =============================================================================
# eco2.mk : the ERASED status flag on the spare-cell base
# =============================================================================

ECO2_DIR     := build/eco2
ECO2_SIGNOFF := signoff/rre_eco2.toml
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SYNTH   := $(ECO2_DIR)/synth

.PHONY: eco2-sources eco2-cases eco2-synth eco2-bench eco2-ci eco2-bench-bad

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The low-power build's patched copy is copied again and the change's
# patches go on top, so that the base keeps the build's sources as they are.
eco2-sources: $(ECO2_SRC)/applied

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call content_stamp,eco2 sources,$(ECO2_PATCHES) $(LP_SRC)/inputs.sha256)

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256 $(LP_SRC)/applied
	rm -rf $(addprefix $(ECO2_SRC)/,$(LP_TREE))
	cp -r $(addprefix $(LP_SRC)/,$(LP_TREE)) $(ECO2_SRC)/
	rm -rf $(ECO2_SRC)/tests/cases
	for patch_file in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch_file || exit 1; \
	done
	cp $< $@

# Every case gains status.hex, the STATUS flags that its retry sets, so all
# cases are written again by the patched model.
eco2-cases: $(ECO2_SRC)/tests/cases/generated

$(ECO2_SRC)/tests/cases/generated: $(ECO2_SRC)/applied
	rm -rf $(ECO2_SRC)/tests/cases
	python3 $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_SRC)/tests/cases > $(ECO2_SRC)/cases.log
	cp $< $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH) RTL_FILES="$(ECO2_RTL)"

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

eco2-bench: eco2-cases
	signoff run $(ECO2_SIGNOFF) --only lock,design,bench --out $(ECO2_DIR)/signoff_bench

eco2-ci: eco2-cases
	signoff run $(ECO2_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(ECO2_DIR)/signoff_ci

# The bench's erased test runs on the patched RTL, where it must pass, and
# on a copy with each wrong flag of eco2/bad, where it must fail on ERASED.
ECO2_BAD      := $(ECO2_DIR)/bad
ECO2_VARIANTS := $(notdir $(basename $(sort $(wildcard eco2/bad/*.patch))))

eco2-bench-bad: eco2-cases
	@test -n "$(ECO2_VARIANTS)" || { echo "no wrong variants in eco2/bad"; exit 1; }
	rm -rf $(ECO2_BAD)
	status=0; \
	for variant in patched $(ECO2_VARIANTS); do \
	  mkdir -p $(ECO2_BAD)/$$variant && cp -r $(ECO2_SRC)/rtl $(ECO2_BAD)/$$variant/ || exit 1; \
	  if [ $$variant != patched ]; then \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO2_BAD)/$$variant < eco2/bad/$$variant.patch || exit 1; \
	  fi; \
	  log=$(ECO2_BAD)/$$variant.log; \
	  $(SIMULATOR) --top rre_tb +define+FUNCTIONAL $(BENCH_MODELS) $(addprefix $(ECO2_BAD)/$$variant/,$(RTL_FILES)) \
	    $(ECO2_SRC)/tb/rre_tb.sv +test=erased +case_dir=$(ECO2_SRC)/tests/cases > $$log 2>&1; \
	  result=$$?; \
	  grep -q "^RUN erased" $$log || { echo "$$variant: the erased test did not run, see $$log"; exit 1; }; \
	  if [ $$variant = patched ]; then \
	    echo "$$variant: $$(grep -h '^BENCH' $$log)"; \
	    test $$result = 0 && grep -qx "BENCH PASS" $$log || status=1; \
	  else \
	    echo "$$variant: $$(grep -m1 '^BENCH FAIL.*ERASED' $$log || echo 'no failure on ERASED')"; \
	    grep -q "^BENCH FAIL.*ERASED" $$log && ! grep -qx "BENCH PASS" $$log || status=1; \
	  fi; \
	done; \
	exit $$status
