# FLAT TIMING
# The top with its eight tiles as routed netlists and parasitics, one session for each mode and corner, with func at
# both grades (func_1600 reads the 1.6 GHz grade's constraints); shift and capture run on the 5 ns scan clock alone.
# The layouts are copied first, so that every session reads one set even while a level is being rebuilt.
FLAT_OUT     = $(BUILD)/flat_timing
FLAT_INPUTS  = $(FLAT_OUT)/inputs
# The row outline has no 1.6 GHz grade
ifeq ($(OUTLINE),rows)
FLAT_CASES   = func shift capture
else
FLAT_CASES   = func func_1600 shift capture
endif
FLAT_CORNERS = slow fast
FLAT_JOBS    ?= 2
FLAT_THREADS ?= $(THREADS)
FLAT_RUNS    = $(foreach case,$(FLAT_CASES),$(foreach corner,$(FLAT_CORNERS),$(case)-$(corner)))

flat_sdc     = $(if $(filter func_1600,$1),constraints/cfg_top_1600_func.sdc,constraints/cfg_top_$1.sdc)

.PHONY: flat-timing flat-timing-inputs flat-timing-cases $(addprefix flat-timing-,$(FLAT_RUNS))

# One session: case, corner, constraints, output folder, more environment
define flat_session
	@mkdir -p $(4)
	@rm -f $(4)/figures.tsv $(4)/summary.txt
	@start=$$(date +%s); \
	FLAT_CASE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME) \
	FLAT_TOP_NETLIST=$(FLAT_INPUTS)/cfg_top/final.v FLAT_TOP_SPEF=$(FLAT_INPUTS)/cfg_top/final.spef \
	FLAT_TILE_NETLIST=$(FLAT_INPUTS)/cfg_tile/final.v FLAT_TILE_SPEF=$(FLAT_INPUTS)/cfg_tile/final.spef $(5) \
	$(PNR) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(4)/session.log 2>&1; \
	status=$$?; \
	grep -h -e '^FAIL ' -e '^FLAT ' $(4)/summary.txt 2>/dev/null; \
	echo "flat-timing $(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s, see $(4)"; \
	exit $$status
endef

flat-timing-inputs:
	@mkdir -p $(FLAT_INPUTS)/cfg_tile $(FLAT_INPUTS)/cfg_top
	@for level in cfg_tile cfg_top; do \
	  for file in final.v final.spef; do \
	    test -f $(BUILD)/$$level/flow/$$file || { echo "flat-timing: no $(BUILD)/$$level/flow/$$file"; exit 1; }; \
	    before=$$(stat -c %Y $(BUILD)/$$level/flow/$$file); \
	    cp -p $(BUILD)/$$level/flow/$$file $(FLAT_INPUTS)/$$level/$$file; \
	    test "$$before" = "$$(stat -c %Y $(BUILD)/$$level/flow/$$file)" || { echo "flat-timing: $$level/$$file changed while copied, try again"; exit 1; }; \
	  done; \
	done
	@{ echo "checkout $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet HEAD 2>/dev/null || echo ' with changes')"; \
	   for file in $(FLAT_INPUTS)/cfg_tile/final.v $(FLAT_INPUTS)/cfg_tile/final.spef $(FLAT_INPUTS)/cfg_top/final.v $(FLAT_INPUTS)/cfg_top/final.spef; do \
	     echo "$$(date -u -r $$file '+%Y-%m-%d %H:%M:%S') $$(sha256sum $$file)"; \
	   done; } > $(FLAT_INPUTS)/inputs.txt
	@cat $(FLAT_INPUTS)/inputs.txt

$(FLAT_INPUTS)/inputs.txt:
	$(MAKE) --no-print-directory flat-timing-inputs

# Every session runs even where another fails, and the table shows each one's figures before the verdict.
flat-timing: SHELL := /bin/bash
flat-timing: flat-timing-inputs
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_RUNS)); \
	{ printf '%-8s %-6s %9s %10s %7s %9s %10s %7s  %s\n' case corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing verdict; \
	  for run in $(FLAT_RUNS); do \
	    if [ -s $(FLAT_OUT)/$$run/figures.tsv ]; then \
	      awk -F'\t' '{ printf "%-8s %-6s %9s %10s %7s %9s %10s %7s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }' $(FLAT_OUT)/$$run/figures.tsv; \
	    else echo "$$run: no figures, see $(FLAT_OUT)/$$run/session.log"; fi; \
	  done; } | tee $(FLAT_OUT)/summary.txt; \
	passed=$$(for run in $(FLAT_RUNS); do cat $(FLAT_OUT)/$$run/figures.tsv 2>/dev/null; done | awk -F'\t' '$$9 == "PASS"' | wc -l); \
	echo "flat-timing: $$passed of $(words $(FLAT_RUNS)) sessions pass, inputs in $(FLAT_INPUTS)/inputs.txt"; \
	test $$passed -eq $(words $(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call flat_session,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(call flat_sdc,$(firstword $(subst -, ,$*))),$(FLAT_OUT)/$*)

# BAD CASES
# Each must fail, and for its own reason: both clocks tightened by a third at the fast corner, a tile parasitics
# file that does not exist, and one that holds a single net.
FLAT_CASES_OUT = $(FLAT_OUT)/cases

define flat_bad_case
	@if $(MAKE) --no-print-directory flat-timing-case-$(1) > $(FLAT_CASES_OUT)/$(1).log 2>&1; then \
	  cat $(FLAT_CASES_OUT)/$(1).log; echo "flat-timing-cases: $(1) passed"; exit 1; fi
	@grep -q '$(2)' $(FLAT_CASES_OUT)/$(1)/summary.txt || { cat $(FLAT_CASES_OUT)/$(1).log; \
	  echo "flat-timing-cases: $(1) failed for another reason"; exit 1; }
	@grep -h -e '^FAIL ' $(FLAT_CASES_OUT)/$(1)/summary.txt
	@echo "flat-timing-cases: $(1) fails as it must"
endef

flat-timing-cases: $(FLAT_INPUTS)/inputs.txt
	@mkdir -p $(FLAT_CASES_OUT)
	@sed -e 's/-period 666.665/-period 450/' -e 's/-period 1333.33/-period 900/' constraints/cfg_top_func.sdc > $(FLAT_CASES_OUT)/tight.sdc
	@awk '{ print } /^\*END/ { exit }' $(FLAT_INPUTS)/cfg_tile/final.spef > $(FLAT_CASES_OUT)/one_net.spef
	$(call flat_bad_case,tight,^FAIL setup: WNS -)
	$(call flat_bad_case,missing,^FAIL input: no tile parasitics)
	$(call flat_bad_case,one_net,^FAIL parasitics: .* u_tile7 )

.PHONY: flat-timing-case-tight flat-timing-case-missing flat-timing-case-one_net
flat-timing-case-tight:
	$(call flat_session,tight,fast,$(FLAT_CASES_OUT)/tight.sdc,$(FLAT_CASES_OUT)/tight)

flat-timing-case-missing:
	$(call flat_session,missing,fast,constraints/cfg_top_func.sdc,$(FLAT_CASES_OUT)/missing,FLAT_TILE_SPEF=$(FLAT_CASES_OUT)/absent.spef)

flat-timing-case-one_net:
	$(call flat_session,one_net,fast,constraints/cfg_top_func.sdc,$(FLAT_CASES_OUT)/one_net,FLAT_TILE_SPEF=$(FLAT_CASES_OUT)/one_net.spef)
