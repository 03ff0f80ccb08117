# POWER CHECKS
# The per-instance IR report and the bump map check read copies of the top's layout, the bump map, the tile's views,
# the tile's sign-off report and the top's peak activity, taken together before each run, because the layouts may be
# rebuilt meanwhile.
# Each has a bad case that must fail.

POWER_CHECK_DIR ?= $(BUILD)/ir_report
POWER_THREADS   ?= $(THREADS)
TILE_LAYOUT_DEF ?= $(BUILD)/cfg_tile/flow/final.def
IR_CASE_TILE_MW ?= 100
IR_REPORT_DIR    = $(POWER_CHECK_DIR)/ir
BUMP_CHECK_DIR   = $(POWER_CHECK_DIR)/bumps
POWER_CASE_DIR   = $(POWER_CHECK_DIR)/cases
POWER_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

IR_INPUTS = $(TOP_OUT)/final.odb $(TOP_OUT)/final.spef $(TOP_OUT)/final.v $(BUMP_OUT)/cfg_top_VDD.vsrc \
  $(BUMP_OUT)/cfg_top_VSS.vsrc $(TILE_LEF) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST) $(TILE_SIGNOFF_REPORT) \
  $(IR_ACTIVITY_DIR)/peak.saif $(IR_ACTIVITY_DIR)/peak_activity.txt $(IR_ACTIVITY_DIR)/simulated.v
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
  IR_SAIF=$(1)/peak.saif IR_ACTIVITY_SUMMARY=$(1)/peak_activity.txt \
  IR_REPORT_OPTIONS="--tile-layout-sum $(1)/tile_layout.sha256 --inputs $(1)/inputs.txt" $(2)

# The copy's activity must come from the copy's own netlist: true where both sums are listed and equal
same_netlist = test "$$(awk '$$2 == "$(TOP_OUT)/final.v" || $$2 == "$(IR_ACTIVITY_DIR)/simulated.v" { print $$1 }' \
  $(1)/sources.sha256 | sort | uniq -c | awk '{ print $$1 }')" = 2
other_netlist = echo "FAIL input: the peak activity was simulated on another netlist than $(TOP_OUT)/final.v"; exit 2

# PEAK ACTIVITY
# The routed top runs the workload in the simulator with the tiles as RTL, at the 1.6 GHz grade's period (the row
# outline's at 1.5 GHz, its only grade), and the top's own nets are dumped.
# The dump between the FIGURE lines of the same run becomes the activity of every pin of the top's instances.
# The run is redone when the content of its inputs changes, and the dump is removed once it has been read.
IR_ACTIVITY_NETLIST ?= $(TOP_OUT)/final.v
IR_ACTIVITY_RUN     := workload
IR_ACTIVITY_DESIGN  := $(if $(filter rows,$(OUTLINE)),design.json,designs/cfg_top_1600.json)
IR_ACTIVITY_PERIOD   = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(IR_ACTIVITY_DESIGN))
IR_ACTIVITY_MODELS  := $(BENCH_CELLS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
IR_ACTIVITY_BENCH   := tb/cfg_top_tb.sv tb/ir_activity_tb.sv
IR_ACTIVITY_INPUTS   = $(IR_ACTIVITY_NETLIST) $(call rtl_of,cfg_tile) designs/cfg_tile.json design.json $(IR_ACTIVITY_DESIGN) \
  $(IR_ACTIVITY_BENCH) $(wildcard tb/*.svh) $(IR_ACTIVITY_MODELS) scripts/peak_activity.py
IR_ACTIVITY_ARGS     = $(call bench_args,$(IR_ACTIVITY_RUN)) +period_ns=$(IR_ACTIVITY_PERIOD)

$(IR_ACTIVITY_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(simulator_version); echo "run $(IR_ACTIVITY_ARGS) scope $(IR_SAIF_SCOPE)"; sha256sum $(IR_ACTIVITY_INPUTS); } > $@.new \
	  || { rm -f $@.new; echo "FAIL ir-activity: an input is missing"; exit 2; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The platform models RVT cells only, so the LVT and SLVT models are renamed copies. The netlist is copied and
# checked against its sum, and a rebuild of the layout under way fails the run.
$(IR_ACTIVITY_DIR)/peak.saif: SHELL := /bin/bash
$(IR_ACTIVITY_DIR)/peak.saif: $(IR_ACTIVITY_DIR)/inputs.sha256
	@rm -rf $(@D)/cells $(@D)/simulated.v $(@D)/top.vcd $(@D)/sim.log $@ $@.new $(@D)/peak_activity.txt
	@mkdir -p $(@D)/cells
	@test ! $(dir $(IR_ACTIVITY_NETLIST))route.odb -nt $(IR_ACTIVITY_NETLIST) \
	  || { echo "FAIL ir-activity: $(dir $(IR_ACTIVITY_NETLIST)) is being rebuilt, its route.odb is newer than the netlist"; exit 2; }
	@cp $(IR_ACTIVITY_NETLIST) $(@D)/simulated.v
	@test "$$(sha256sum < $(@D)/simulated.v | cut -d' ' -f1)" = "$$(awk '$$2 == "$(IR_ACTIVITY_NETLIST)" { print $$1 }' $<)" \
	  || { echo "FAIL ir-activity: $(IR_ACTIVITY_NETLIST) changed after its sum was taken"; exit 2; }
	@for model in $(IR_ACTIVITY_MODELS); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/cells/$$(basename $$model .v)_$$vt.v; \
	done; done
	@printf '%s\n' $(call rtl_of,cfg_tile) $(IR_ACTIVITY_MODELS) $(@D)/cells/*.v $(@D)/simulated.v \
	  +incdir+tb $(IR_ACTIVITY_BENCH) > $(@D)/files.f
	@echo "ir-activity: $(IR_ACTIVITY_NETLIST), $(IR_ACTIVITY_ARGS)"
	@$(call simulate_netlist,$(@D)/files.f,ir_activity_tb,$(call bench_seed,$(IR_ACTIVITY_RUN))) \
	  $(IR_ACTIVITY_ARGS) +vcd=$(@D)/top.vcd > $(@D)/sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! $(call bench_verdict,$(@D)/sim.log); then \
	    tail -20 $(@D)/sim.log; echo "FAIL ir-activity: the bench failed on the netlist (exit $$status)"; exit 1; fi
	@$(TOP_PYTHON) scripts/peak_activity.py --log $(@D)/sim.log --vcd $(@D)/top.vcd --scope $(subst /,.,$(IR_SAIF_SCOPE)) \
	  --netlist $(@D)/simulated.v --module cfg_top --out $@.new --summary $(@D)/peak_activity.txt
	@rm $(@D)/top.vcd
	@mv $@.new $@

.PHONY: ir-activity
ir-activity: $(IR_ACTIVITY_DIR)/peak.saif

# IR REPORT
ir-report: SHELL := /bin/bash
ir-report: $(IR_ACTIVITY_DIR)/peak.saif
	$(call power_copy,$(IR_REPORT_DIR),$(IR_INPUTS))
	@$(call same_netlist,$(IR_REPORT_DIR)) || { $(other_netlist); }
	@sha256sum $(TILE_LAYOUT_DEF) > $(IR_REPORT_DIR)/tile_layout.sha256
	@$(call ir_on_copy,$(IR_REPORT_DIR))

# A tile power that breaks the limit must fail on a tile row, and a missing sign-off report must fail as an input.
# An empty activity file must fail as an input, and so must one whose instances the design lacks and one simulated
# on another netlist than the layout's.
ir-report-cases: SHELL := /bin/bash
ir-report-cases: $(IR_ACTIVITY_DIR)/peak.saif
	$(call power_copy,$(POWER_CASE_DIR)/tile_power,$(IR_INPUTS))
	@$(call same_netlist,$(POWER_CASE_DIR)/tile_power) || { $(other_netlist); }
	@sha256sum $(TILE_LAYOUT_DEF) > $(POWER_CASE_DIR)/tile_power/tile_layout.sha256
	@if $(call ir_on_copy,$(POWER_CASE_DIR)/tile_power,TILE_SIGNOFF_POWER_MW=$(IR_CASE_TILE_MW)) \
	    > $(POWER_CASE_DIR)/tile_power/case.log 2>&1; then \
	  echo "ir-report-cases: tiles at $(IR_CASE_TILE_MW) mW passed"; exit 1; fi
	@grep -E '^FAIL u_tile[0-9]+ (VDD|VSS):' $(POWER_CASE_DIR)/tile_power/case.log \
	  || { tail -20 $(POWER_CASE_DIR)/tile_power/case.log; echo "ir-report-cases: tiles at $(IR_CASE_TILE_MW) mW failed for another reason"; exit 1; }
	@if $(TOP_PYTHON) scripts/ir_report.py --reports $(POWER_CASE_DIR)/tile_power/reports \
	    --vsrc $(POWER_CASE_DIR)/tile_power/cfg_top_VDD.vsrc --tile-report $(POWER_CASE_DIR)/tile_power/absent.json \
	    --tile-mw $(IR_CASE_TILE_MW) --factor $(IR_FACTOR) --supply $(IR_SUPPLY_V) \
	    --activity $(POWER_CASE_DIR)/tile_power/peak_activity.txt \
	    --out $(POWER_CASE_DIR)/missing_report.txt > $(POWER_CASE_DIR)/missing_report.log 2>&1; then \
	  echo "ir-report-cases: the report passed without the tile's sign-off report"; exit 1; fi
	@grep '^FAIL ir-report input:' $(POWER_CASE_DIR)/missing_report.log \
	  || { cat $(POWER_CASE_DIR)/missing_report.log; echo "ir-report-cases: failed for another reason"; exit 1; }
	$(call power_copy,$(POWER_CASE_DIR)/activity,$(IR_INPUTS))
	@$(call same_netlist,$(POWER_CASE_DIR)/activity) || { $(other_netlist); }
	@sha256sum $(TILE_LAYOUT_DEF) > $(POWER_CASE_DIR)/activity/tile_layout.sha256
	@: > $(POWER_CASE_DIR)/activity/empty.saif
	@if $(call ir_on_copy,$(POWER_CASE_DIR)/activity,IR_SAIF=$(POWER_CASE_DIR)/activity/empty.saif) \
	    > $(POWER_CASE_DIR)/activity/empty.log 2>&1; then \
	  echo "ir-report-cases: the report passed with an empty activity file"; exit 1; fi
	@grep '^FAIL ir-report input: .*empty.saif' $(POWER_CASE_DIR)/activity/empty.log \
	  || { tail -20 $(POWER_CASE_DIR)/activity/empty.log; echo "ir-report-cases: the empty activity file failed for another reason"; exit 1; }
	@awk '/^\(INSTANCE / && ++count > $(words $(subst /, ,$(IR_SAIF_SCOPE))) { sub(/^\(INSTANCE /, "(INSTANCE renamed_") } 1' \
	  $(POWER_CASE_DIR)/activity/peak.saif > $(POWER_CASE_DIR)/activity/renamed.saif
	@if $(call ir_on_copy,$(POWER_CASE_DIR)/activity,IR_SAIF=$(POWER_CASE_DIR)/activity/renamed.saif) \
	    > $(POWER_CASE_DIR)/activity/renamed.log 2>&1; then \
	  echo "ir-report-cases: the report passed with the activity of instances that the design lacks"; exit 1; fi
	@grep '^FAIL ir-report input: .*annotates' $(POWER_CASE_DIR)/activity/renamed.log \
	  || { tail -20 $(POWER_CASE_DIR)/activity/renamed.log; echo "ir-report-cases: the unannotated activity failed for another reason"; exit 1; }
	@sed -i '\| $(IR_ACTIVITY_DIR)/simulated.v$$|s/^[0-9a-f]*/0000/' $(POWER_CASE_DIR)/activity/sources.sha256
	@if $(call same_netlist,$(POWER_CASE_DIR)/activity); then \
	  echo "ir-report-cases: an activity simulated on another netlist passed"; exit 1; fi
	@echo "ir-report-cases: all five bad inputs fail, as they must"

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
