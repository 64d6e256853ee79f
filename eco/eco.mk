# =============================================================================
# eco.mk : release 1.2 change applied to release 1.1's sources and layout
# =============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SIGNOFF := signoff/rre_eco1.toml

.PHONY: eco-sources eco-bench

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources are copied and patched, and the bench cases come from
# the patched model.
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,eco sources,$(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py) tb/rre_tb.sv)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	cp $< $@

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff_eco_bench
