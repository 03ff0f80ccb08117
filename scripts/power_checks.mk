# POWER CHECKS
# The per-instance IR report and the bump map check read copies of the top's layout, the bump map, the tile's views
# and the tile's sign-off report, taken together before each run, because the layouts may be rebuilt meanwhile.
# Each has a bad case that must fail.

POWER_CHECK_DIR ?= $(BUILD)/ir_report
POWER_THREADS   ?= $(THREADS)
TILE_LAYOUT_DEF ?= $(BUILD)/cfg_tile/flow/final.def
IR_CASE_TILE_MW ?= 100
IR_REPORT_DIR    = $(POWER_CHECK_DIR)/ir
BUMP_CHECK_DIR   = $(POWER_CHECK_DIR)/bumps
POWER_CASE_DIR   = $(POWER_CHECK_DIR)/cases
POWER_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

IR_INPUTS = $(TOP_OUT)/final.odb $(TOP_OUT)/final.spef $(BUMP_OUT)/cfg_top_VDD.vsrc $(BUMP_OUT)/cfg_top_VSS.vsrc \
  $(TILE_LEF) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST) $(TILE_SIGNOFF_REPORT)
BUMP_INPUTS = $(BUMP_OUT)/cfg_top_bumps.csv $(BUMP_OUT)/cfg_top_bumps.png $(TOP_OUT)/final.def

.PHONY: power-checks ir-report ir-report-cases check-bumps check-bumps-cases
power-checks: ir-report ir-report-cases check-bumps check-bumps-cases

# Copy of files into a folder, with a list of their times and sums. It fails where a file is missing or changes while
# it is copied, and where the top's final stage is older than its routing, as a rebuild under way leaves it.
define power_copy
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(2); do test -s $$file || { echo "FAIL input: $$file is missing"; exit 2; }; done
	@test ! $(TOP_OUT)/route.odb -nt $(TOP_OUT)/final.odb \
	  || { echo "FAIL input: $(TOP_OUT) is being rebuilt, its route.odb is newer than final.odb"; exit 2; }
	@sha256sum $(2) > $(1)/sources.sha256
	@cp -p $(2) $(1)/
	@sha256sum --quiet -c $(1)/sources.sha256 || { echo "FAIL input: a file changed while it was copied"; exit 2; }
	@{ echo "copied $$(date -u +%Y-%m-%dT%H:%M:%SZ) at commit $$(git rev-parse --short HEAD)"; \
	   while read -r sum file; do echo "$$(date -u -r $$file +%Y-%m-%dT%H:%M:%SZ)  $${sum:0:16}  $$file"; done \
	     < $(1)/sources.sha256; } > $(1)/inputs.txt
endef

# The analysis and report on a copy: folder, then more settings
ir_on_copy = $(POWER_MAKE) ir-cfg_top TOP_OUT=$(1) BUMP_OUT=$(1) TILE_ABSTRACT=$(1) \
  TILE_SIGNOFF_REPORT=$(1)/$(notdir $(TILE_SIGNOFF_REPORT)) THREADS=$(POWER_THREADS) \
  IR_REPORT_OPTIONS="--tile-layout-sum $(1)/tile_layout.sha256 --inputs $(1)/inputs.txt" $(2)

# IR REPORT
ir-report: SHELL := /bin/bash
ir-report:
	$(call power_copy,$(IR_REPORT_DIR),$(IR_INPUTS))
	@sha256sum $(TILE_LAYOUT_DEF) > $(IR_REPORT_DIR)/tile_layout.sha256
	@$(call ir_on_copy,$(IR_REPORT_DIR))

# A tile power that breaks the limit must fail on a tile row, and a missing sign-off report must fail as an input
ir-report-cases: SHELL := /bin/bash
ir-report-cases:
	$(call power_copy,$(POWER_CASE_DIR)/tile_power,$(IR_INPUTS))
	@sha256sum $(TILE_LAYOUT_DEF) > $(POWER_CASE_DIR)/tile_power/tile_layout.sha256
	@if $(call ir_on_copy,$(POWER_CASE_DIR)/tile_power,TILE_SIGNOFF_POWER_MW=$(IR_CASE_TILE_MW)) \
	    > $(POWER_CASE_DIR)/tile_power/case.log 2>&1; then \
	  echo "ir-report-cases: tiles at $(IR_CASE_TILE_MW) mW passed"; exit 1; fi
	@grep -E '^FAIL u_tile[0-9]+ (VDD|VSS):' $(POWER_CASE_DIR)/tile_power/case.log \
	  || { tail -20 $(POWER_CASE_DIR)/tile_power/case.log; echo "ir-report-cases: tiles at $(IR_CASE_TILE_MW) mW failed for another reason"; exit 1; }
	@if $(TOP_PYTHON) scripts/ir_report.py --reports $(POWER_CASE_DIR)/tile_power/reports \
	    --vsrc $(POWER_CASE_DIR)/tile_power/cfg_top_VDD.vsrc --tile-report $(POWER_CASE_DIR)/tile_power/absent.json \
	    --tile-mw $(TILE_SIGNOFF_POWER_MW) --factor $(IR_FACTOR) --supply $(IR_SUPPLY_V) --activity $(IR_ACTIVITY) \
	    --out $(POWER_CASE_DIR)/missing_report.txt > $(POWER_CASE_DIR)/missing_report.log 2>&1; then \
	  echo "ir-report-cases: the report passed without the tile's sign-off report"; exit 1; fi
	@grep '^FAIL ir-report input:' $(POWER_CASE_DIR)/missing_report.log \
	  || { cat $(POWER_CASE_DIR)/missing_report.log; echo "ir-report-cases: failed for another reason"; exit 1; }
	@echo "ir-report-cases: both bad inputs fail, as they must"

# BUMP MAP
check-bumps: SHELL := /bin/bash
check-bumps:
	$(call power_copy,$(BUMP_CHECK_DIR),$(BUMP_INPUTS))
	@$(TOP_PYTHON) scripts/check_bumps.py $(BUMP_CHECK_DIR)/cfg_top_bumps.csv $(BUMP_CHECK_DIR)/cfg_top_bumps.png \
	  $(BUMP_CHECK_DIR)/final.def > $(BUMP_CHECK_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check-bumps)' $(BUMP_CHECK_DIR)/check.log; exit $$status

# Bump B0_0 moved 40 um west, off the die and its straps: the check must fail on its strap
check-bumps-cases: SHELL := /bin/bash
check-bumps-cases:
	$(call power_copy,$(POWER_CASE_DIR)/moved_bump,$(BUMP_INPUTS))
	@awk -F, -v OFS=, '$$1 == "B0_0" { $$3 = $$3 - 40 } 1' $(POWER_CASE_DIR)/moved_bump/cfg_top_bumps.csv \
	  > $(POWER_CASE_DIR)/moved_bump/moved.csv
	@if $(TOP_PYTHON) scripts/check_bumps.py $(POWER_CASE_DIR)/moved_bump/moved.csv $(POWER_CASE_DIR)/moved_bump/cfg_top_bumps.png \
	    $(POWER_CASE_DIR)/moved_bump/final.def > $(POWER_CASE_DIR)/moved_bump/check.log 2>&1; then \
	  echo "check-bumps-cases: the moved bump passed"; exit 1; fi
	@grep '^FAIL strap/B0_0:' $(POWER_CASE_DIR)/moved_bump/check.log \
	  || { cat $(POWER_CASE_DIR)/moved_bump/check.log; echo "check-bumps-cases: failed for another reason"; exit 1; }
	@echo "check-bumps-cases: the bump off its strap fails, as it must"
