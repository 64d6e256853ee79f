# =============================================================================
# spare.mk : the spare-cell base of the low-power build
# =============================================================================

SPARE_DIR     := build/spare
SPARE_SIGNOFF := signoff/rre_spare.toml
SPARE_LAYOUT  := $(LAYOUT_ROOT)/$(SPARE_DIR)/layout
SPARE_RESULTS := $(SPARE_LAYOUT)/results/ihp-sg13g2/rre/base
SPARE_REPORTS := $(SPARE_LAYOUT)/reports/ihp-sg13g2/rre/base
SPARE_CONFIG  := $(LAYOUT_ROOT)/spare/config.mk
SPARE_VIEWS   := $(LAYOUT_ROOT)/$(SPARE_DIR)/views
SPARE_CHECKS  := $(LAYOUT_ROOT)/$(SPARE_DIR)/checks

# The spares add 0.2 points to the build's 52.7% of release 1.2's core
SPARE_START_UTILIZATION := 52.9

# The base runs the build's netlist, so every layout, view and check target
# of flow.mk and views.mk runs on it with the base's settings and folders.
SPARE_LAYOUT_VARS = LAYOUT_DIR=$(SPARE_LAYOUT) LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(LP_SYNTH)/rre.v \
                    LAYOUT_CONFIG=$(SPARE_CONFIG) CHECK_START_UTILIZATION=$(SPARE_START_UTILIZATION)
SPARE_CHECK_VARS  = $(SPARE_LAYOUT_VARS) VIEWS_DIR=$(SPARE_VIEWS) INTEG_DIR=$(LAYOUT_ROOT)/$(SPARE_DIR)/integration \
                    DENSITY_DIR=$(LAYOUT_ROOT)/$(SPARE_DIR)/density FILL_TIMING_DIR=$(LAYOUT_ROOT)/$(SPARE_DIR)/fill_timing

.PHONY: spare-floorplan spare-global-place spare-place spare-cts spare-global-route spare-final \
        spare-views spare-views-check-bad spare-layout-check spare-layout-check-bad spare-layout-image

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

spare-floorplan spare-global-place spare-place spare-cts spare-global-route spare-final: spare-%: lp-synth
	$(MAKE) --no-print-directory $* $(SPARE_LAYOUT_VARS)

spare-layout-check spare-layout-check-bad: spare-%: lp-synth
	$(MAKE) --no-print-directory $* $(SPARE_LAYOUT_VARS)

spare-layout-image:
	@test -f $(SPARE_LAYOUT)/final.def || { echo "no layout of the base: run make spare-final"; exit 1; }
	IMAGE_DEF=$(SPARE_LAYOUT)/final.def IMAGE_FILE=$(LAYOUT_ROOT)/doc/layout_spare.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_image.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

spare-views spare-views-check-bad: spare-%:
	$(MAKE) --no-print-directory $* $(SPARE_CHECK_VARS)
