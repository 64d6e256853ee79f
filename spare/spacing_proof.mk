# =============================================================================
# spacing_proof.mk : pass start spacing proved on the low-power build
# =============================================================================

SPACING_PROOF_DIR   := build/spacing_proof/proof
SPACING_PROOF_BAD   := build/spacing_proof/bad
SPACING_PROOF_TASKS := prove quiet cover

.PHONY: spacing-proof spacing-proof-bad

# The build's RTL as make lp-sources writes it, the proof's own files and
# the clock gate cell model of the vector proof. $(1) is the folder.
define SPACING_PROOF_SOURCES
	rm -rf $(1) && mkdir -p $(1)
	cp $(LP_SRC)/rtl/*.sv $(1)/
	cp tests/spacing_proof/*.sv tests/spacing_proof/spacing_proof.sby tests/vector_proof/sg13g2_slgcp_1.sv $(1)/
endef

# A task passes only on PASS in its status file, so a timeout, an unknown
# or a task that never ran fails the target. Three tasks run side by side.
spacing-proof: lp-sources
	$(call SPACING_PROOF_SOURCES,$(SPACING_PROOF_DIR))
	cd $(SPACING_PROOF_DIR) && { \
	  status=0; \
	  sby -f -j 3 spacing_proof.sby $(SPACING_PROOF_TASKS) > sby.log 2>&1 || status=1; \
	  grep -h "DONE\|Elapsed clock\|returned\|reached cover" sby.log; \
	  for task in $(SPACING_PROOF_TASKS); do \
	    verdict=none; read -r verdict rest < spacing_proof_$$task/status; \
	    echo "task $$task: $$verdict"; \
	    test "$$verdict" = PASS || status=1; \
	  done; \
	  exit $$status; }

# A pass gap of 6 must give a counterexample to a_pass_spacing
spacing-proof-bad: lp-sources
	$(call SPACING_PROOF_SOURCES,$(SPACING_PROOF_BAD))
	patch -p2 --no-backup-if-mismatch -s -d $(SPACING_PROOF_BAD) < tests/spacing_proof/pass_gap_six.patch
	cd $(SPACING_PROOF_BAD) && { \
	  verdict=none; \
	  sby -f spacing_proof.sby bad > sby.log 2>&1; \
	  grep -h "DONE\|Elapsed clock\|returned\|failed assertion\|counterexample trace" sby.log; \
	  read -r verdict rest < spacing_proof_bad/status; \
	  echo "task bad: $$verdict"; \
	  test "$$verdict" = FAIL && grep -q "failed assertion .*a_pass_spacing" sby.log \
	    && test -s spacing_proof_bad/engine_0/trace.vcd || \
	    { echo "the proof gave no counterexample for a pass gap of 6"; exit 1; }; }
