# =============================================================================
# spare_report.mk : spare cell report of the base
# =============================================================================

SPARE_REPORT_DB     ?= $(SPARE_RESULTS)/6_final.odb
SPARE_REPORT_DIR    ?= $(SPARE_CHECKS)/spare_report
SPARE_REPORT_CONFIG ?= $(SPARE_CONFIG)
SPARE_REPORT_ENV    ?=

# The plan is read from the base's settings by a make of its own, so that the
# flow's exports stay out of this one.
SPARE_PLAN_NAMES = SPARE_KINDS SPARE_SITES SPARE_REACH SPARE_TIE_LOAD SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_RESET_FROM
SPARE_PLAN_READ  = MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(SPARE_REPORT_CONFIG) -f $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk \
                   --eval 'spare-plan-%: ; @echo "$$($$*)"'
SPARE_PLAN_ENV   = $(foreach name,$(SPARE_PLAN_NAMES),$(name)="$(shell $(SPARE_PLAN_READ) spare-plan-$(name))")

.PHONY: spare-report spare-report-bad

# Clusters, ties, spare flops and reach of the base's final database
spare-report:
	@test -f $(SPARE_REPORT_DB) || { echo "no database $(SPARE_REPORT_DB): run make spare-final"; exit 1; }
	@mkdir -p $(SPARE_REPORT_DIR)
	$(SPARE_PLAN_ENV) $(SPARE_REPORT_ENV) CHECK_DESIGN=$(SPARE_REPORT_DB) \
	  CHECK_SPARE_REPORT=$(SPARE_REPORT_DIR)/spare_report.rpt \
	  $(ROUTER_EXE) -no_init -exit $(LAYOUT_ROOT)/scripts/spare_report.tcl > $(SPARE_REPORT_DIR)/spare_report.log 2>&1; \
	status=$$?; \
	cat $(SPARE_REPORT_DIR)/spare_report.rpt 2>/dev/null || tail -20 $(SPARE_REPORT_DIR)/spare_report.log; \
	tail -1 $(SPARE_REPORT_DIR)/spare_report.rpt 2>/dev/null | grep -qx PASS || status=1; \
	exit $$status

# Copies without a cluster or without a low tie must fail
spare-report-bad:
	@test -f $(SPARE_REPORT_DB) || { echo "no database $(SPARE_REPORT_DB): run make spare-final"; exit 1; }
	$(SPARE_PLAN_ENV) tclsh $(LAYOUT_ROOT)/tests/spare_report/spare_report_bad.tcl $(ROUTER_EXE) \
	  $(SPARE_REPORT_DB) $(SPARE_REPORT_DIR)_bad
