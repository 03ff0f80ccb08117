# LANDING CHECKS
# The sign-off command's function groups run beside the layout flows of both outlines, each from synthesis through
# detailed routing at both levels, then the gate, equivalence, early sign-off and floorplan checks. The two outlines
# build side by side at 4 threads each.
CI_OUT = $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci-layout ci-rows-layout
ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -k -j6 ci-layout ci-rows-layout ci-function-cfg_top ci-function-cfg_tile \
	  ci-function-cfg_top_1600 ci-function-cfg_tile_1600 ci-function-cfg_top_rows ci-function-cfg_tile_rows ci-reset-x

define ci_function
ci-function-$(1):
	@mkdir -p $$(CI_OUT)
	$$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $$(CI_OUT)/function_$(1) \
	  > $$(CI_OUT)/function_$(1).log 2>&1; status=$$$$?; cat $$(CI_OUT)/function_$(1).log; exit $$$$status
endef
$(foreach level,cfg_tile cfg_top,$(eval $(call ci_function,$(level))))

# The 1.6 GHz and the row outline's configurations share the RTL, coverage and mutants with the 1.5 GHz ones; the
# 1.6 GHz bench runs at 625 ps
define ci_function_grade
ci-function-$(1):
	@mkdir -p $$(CI_OUT)
	$$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench --out $$(CI_OUT)/function_$(1) \
	  > $$(CI_OUT)/function_$(1).log 2>&1; status=$$$$?; cat $$(CI_OUT)/function_$(1).log; exit $$$$status
endef
$(foreach config,cfg_tile_1600 cfg_top_1600 cfg_tile_rows cfg_top_rows,$(eval $(call ci_function_grade,$(config))))

# The four-state reset check on the RTL, and on copies that have lost a reset, where it must fail, and the proof
# behind the reset synchronizers' exception in test mode
.PHONY: ci-reset-x
ci-reset-x:
	$(MAKE) --no-print-directory reset-x reset-x-cases prove-reset-bypass prove-reset-bypass-case prove-beat-writes prove-beat-writes-case

# Each level is built once; its checks then run side by side, and a failing check stops none of the others.
CI_TILE_CHECKS := gate-cfg_tile gate-bad-cfg_tile equivalence-cfg_tile early-cfg_tile early-cfg_tile_1600 check-floorplan-cfg_tile scan-shift-cfg_tile scan-shift-cases \
                  stage-power-checks power-table-cases \
                  check-layout-cfg_tile check-layout-cases check-tile-view check-tile-view-case
CI_TOP_CHECKS  := gate-cfg_top equivalence-cfg_top early-cfg_top early-cfg_top_1600 check-floorplan-cfg_top check-floorplan-cases scan-shift-cfg_top \
                  check-layout-cfg_top flat-timing flat-timing-cases clock-insertion-checks eco-trial
.PHONY: ci-tile-built ci-top-built $(addprefix ci-,$(CI_TILE_CHECKS) $(CI_TOP_CHECKS))

ci-layout: $(addprefix ci-,$(CI_TILE_CHECKS) $(CI_TOP_CHECKS))

ci-tile-built:
	$(MAKE) --no-print-directory synth-cfg_tile
	$(MAKE) --no-print-directory final-cfg_tile abstract-cfg_tile

ci-top-built: ci-tile-built
	$(MAKE) --no-print-directory synth-cfg_top
	$(MAKE) --no-print-directory final-cfg_top

$(addprefix ci-,$(CI_TILE_CHECKS)): ci-%: ci-tile-built
	$(MAKE) --no-print-directory $*

$(addprefix ci-,$(CI_TOP_CHECKS)): ci-%: ci-top-built
	$(MAKE) --no-print-directory $*

# The hand-off views, then their bad cases, which read them
.PHONY: ci-views
ci-layout: ci-views
ci-views: ci-top-built
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-cases

# ROW OUTLINE
# Built in build/rows, which its sign-off configurations name, with the checks that judge a layout. The reset checks
# and the bad cases that do not hang on the outline run once, on the stacks outline, since the RTL and bench are shared.
CI_ROWS_MAKE        = $(MAKE) --no-print-directory OUTLINE=rows BUILD=build/rows
CI_ROWS_TILE_CHECKS := gate-cfg_tile equivalence-cfg_tile early-cfg_tile_rows check-floorplan-cfg_tile scan-shift-cfg_tile \
                       check-layout-cfg_tile check-layout-rows-cases check-tile-view check-tile-view-case
CI_ROWS_TOP_CHECKS  := gate-cfg_top equivalence-cfg_top early-cfg_top_rows check-floorplan-cfg_top check-floorplan-rows-cases \
                       scan-shift-cfg_top check-layout-cfg_top check-bumps check-bumps-cases flat-timing eco-trial
.PHONY: ci-rows-tile-built ci-rows-top-built ci-rows-views $(addprefix ci-rows-,$(CI_ROWS_TILE_CHECKS) $(CI_ROWS_TOP_CHECKS))

ci-rows-layout: $(addprefix ci-rows-,$(CI_ROWS_TILE_CHECKS) $(CI_ROWS_TOP_CHECKS)) ci-rows-views

ci-rows-tile-built:
	$(CI_ROWS_MAKE) synth-cfg_tile
	$(CI_ROWS_MAKE) final-cfg_tile abstract-cfg_tile

ci-rows-top-built: ci-rows-tile-built
	$(CI_ROWS_MAKE) synth-cfg_top
	$(CI_ROWS_MAKE) final-cfg_top bump-cfg_top

$(addprefix ci-rows-,$(CI_ROWS_TILE_CHECKS)): ci-rows-%: ci-rows-tile-built
	$(CI_ROWS_MAKE) $*

$(addprefix ci-rows-,$(CI_ROWS_TOP_CHECKS)): ci-rows-%: ci-rows-top-built
	$(CI_ROWS_MAKE) $*

ci-rows-views: ci-rows-top-built
	$(CI_ROWS_MAKE) views
	$(CI_ROWS_MAKE) views-cases

# The top's landing gate, on its last layout stage
.PHONY: gate-cfg_top
gate-cfg_top: SHELL := /bin/bash
gate-cfg_top:
	@mkdir -p $(TOP_OUT)/logs
	@stage=$(or $(GATE_STAGE),$(notdir $(basename $(lastword $(wildcard $(foreach stage,place cts groute route final,$(TOP_OUT)/$(stage).odb)))))); \
	  $(TOP_SETTINGS) GATE_STAGE=$$stage THREADS=$(THREADS) $(PNR) -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/flow_gate.tcl > $(TOP_OUT)/logs/gate.log 2>&1; status=$$?; \
	  sed -n '/^GATE /,$$p' $(TOP_OUT)/logs/gate.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^GATE ' $(TOP_OUT)/logs/gate.log; then tail -20 $(TOP_OUT)/logs/gate.log; fi; exit $$status


# README PICTURE
# The routed top with its eight tiles, small enough for the README; doc/images/layout.png is made by this target, and
# the row outline's doc/images/layout_rows.png for the floorplan notes.
.PHONY: readme-image
readme-image:
	@mkdir -p doc/images
	DEF=$(BUILD)/cfg_top/flow/final.def MACRO_LEFS=$(BUILD)/cfg_tile/abstract/cfg_tile.lef IMAGE=$(abspath doc/images/layout$(OUTLINE_SUFFIX).png) \
	  VIEW=routing IMAGE_HEIGHT=600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(BUILD)/readme_image.log 2>&1
