# LAYOUT TARGETS

LAYOUT_CHECK_OPENROAD ?= $(PNR)
LAYOUT_CHECK_DIR       = $(BUILD)/layout_checks
LAYOUT_CHECK_MODES     = func shift
LAYOUT_CHECK_CORNERS   = slow fast
LAYOUT_CHECK_LINES     = '^(PASS|FAIL|N/A|INFO|Error)'
LAYOUT_CHECK_RUN       = $(LAYOUT_CHECK_OPENROAD) -no_init -threads 1 -exit scripts/check_layout.tcl

# Copy of a level's inputs: level, then pairs of source and name. A run checks the copy, because the level may be
# rebuilt while it runs, and fails where a source changes during the copy.
define layout_check_copy
	@dir=$(LAYOUT_CHECK_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; \
	set -- $(2); sources=""; \
	while [ $$# -gt 0 ]; do \
	  test -f $$1 || { echo "check-layout-$(1): no $$1"; exit 1; }; \
	  sources="$$sources $$1"; shift 2; \
	done; \
	before=$$(stat -c '%n %y %s' $$sources); \
	set -- $(2); \
	while [ $$# -gt 0 ]; do cp -p $$1 $$dir/$$2; echo "$$2 $$(date -u -r $$1 +%FT%TZ) $$1" >> $$dir/sources.txt; shift 2; done; \
	test "$$before" = "$$(stat -c '%n %y %s' $$sources)" || { echo "check-layout-$(1): the layout changed during the copy"; exit 1; }; \
	sed 's/^/check-layout-$(1): /' $$dir/sources.txt
endef

# Layout items, then one timing session per mode and corner: level, environment of the layout run, of the timing runs
define layout_check_level
	@dir=$(LAYOUT_CHECK_DIR)/$(1); status=0; \
	CHECK_BLOCK=$(1) CHECK_DEF=$$dir/final.def $(2) $(LAYOUT_CHECK_RUN) > $$dir/layout.log 2>&1 || status=1; \
	grep -E $(LAYOUT_CHECK_LINES) $$dir/layout.log; \
	for mode in $(LAYOUT_CHECK_MODES); do \
	  for corner in $(LAYOUT_CHECK_CORNERS); do \
	    log=$$dir/slew_$${mode}_$${corner}.log; \
	    CHECK_BLOCK=$(1) CHECK_ITEMS=slew CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$$dir/final.v \
	      CHECK_SPEF=$$dir/final.spef CHECK_SDC=constraints/$(1)_$$mode.sdc $(3) $(LAYOUT_CHECK_RUN) > $$log 2>&1 || status=1; \
	    grep -E $(LAYOUT_CHECK_LINES) $$log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-layout-$(1): FAIL, logs in $$dir"; exit 1; fi; \
	echo "check-layout-$(1): pass"
endef

.PHONY: check-layout check-layout-cfg_tile check-layout-cfg_top check-layout-cases check-layout-rows-cases
check-layout: check-layout-cfg_tile check-layout-cfg_top check-layout-cases $(if $(filter rows,$(OUTLINE)),check-layout-rows-cases)

check-layout-cfg_tile:
	$(call layout_check_copy,cfg_tile,$(BUILD)/cfg_tile/flow/final.def final.def $(BUILD)/cfg_tile/flow/final.v final.v \
	  $(BUILD)/cfg_tile/flow/final.spef final.spef)
	$(call layout_check_level,cfg_tile,CHECK_ITEMS="slvt grid",)

# The tile's layout gives the cluster's SLVT share, and its abstract and views the channels and the clock pins
check-layout-cfg_top:
	$(call layout_check_copy,cfg_top,$(BUILD)/cfg_top/flow/final.def final.def $(BUILD)/cfg_top/flow/final.v final.v \
	  $(BUILD)/cfg_top/flow/final.spef final.spef $(BUILD)/cfg_tile/flow/final.def tile.def \
	  $(BUILD)/cfg_tile/abstract/cfg_tile.lef cfg_tile.lef \
	  $(foreach corner,$(LAYOUT_CHECK_CORNERS),$(BUILD)/cfg_tile/abstract/cfg_tile_$(corner).lib cfg_tile_$(corner).lib))
	$(call layout_check_level,cfg_top,CHECK_ITEMS="slvt grid channels" CHECK_LEFS=$$dir/cfg_tile.lef \
	  CHECK_TILE_DEF=$$dir/tile.def,CHECK_LEFS=$$dir/cfg_tile.lef CHECK_LIBS=$$dir/cfg_tile_$$corner.lib)

# BAD CASES
# One case: name, environment, then the lines that its output must hold. The check must fail, and on those lines.
define layout_check_case
	@mkdir -p $(LAYOUT_CHECK_DIR)/cases
	@log=$(LAYOUT_CHECK_DIR)/cases/$(1).log; \
	if $(2) $(LAYOUT_CHECK_RUN) > $$log 2>&1; then echo "check-layout-cases: $(1) passed"; exit 1; fi; \
	for line in $(3); do \
	  grep -q "^$$line" $$log || { cat $$log; echo "check-layout-cases: $(1) lacks '$$line'"; exit 1; }; \
	done; \
	grep -E '^(PASS|FAIL|N/A)' $$log; \
	echo "check-layout-cases: $(1) fails as it must"
endef

# Three SLVT cells among five others, which fill, decap and taps would bring under 25%
# Narrow M5 straps and no VSS on M6 in an otherwise regular tile grid
# East tile 5 placed 12 um further from the spine
# A clock net far too heavy for its buffer under a 60 ps clock slew limit
check-layout-cases:
	$(call layout_check_case,slvt,CHECK_BLOCK=cfg_tile CHECK_ITEMS=slvt CHECK_DEF=tests/cases/tile_slvt_share.def,\
	  'FAIL slvt/cfg_tile: 37.50% SLVT')
	$(call layout_check_case,grid,CHECK_BLOCK=cfg_tile CHECK_ITEMS=grid CHECK_DEF=tests/cases/tile_grid_narrow.def,\
	  'FAIL grid/M5/width:' 'FAIL grid/M6/nets:' 'PASS grid/M5/pitch:' 'PASS grid/M1/width:')
	$(call layout_check_case,channels,OUTLINE=stacks CHECK_BLOCK=cfg_top CHECK_ITEMS=channels CHECK_DEF=tests/cases/top_tile_moved.def \
	  CHECK_LEFS=tests/cases/tile_outline.lef,'FAIL channels/spine to u_tile5: 17.040 um' 'PASS channels/spine to u_tile4:')
	$(call layout_check_case,slew,CHECK_BLOCK=clock_slew CHECK_ITEMS=slew CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_NETLIST=tests/cases/clock_slew.v CHECK_SPEF=tests/cases/clock_slew.spef CHECK_SDC=tests/cases/clock_slew.sdc,\
	  'FAIL slew/func/slow:')

# North tile 5 of the row outline placed 12 um further from the spine
check-layout-rows-cases:
	$(call layout_check_case,rows_channels,OUTLINE=rows CHECK_BLOCK=cfg_top CHECK_ITEMS=channels \
	  CHECK_DEF=tests/cases/rows_top_tile_moved.def CHECK_LEFS=tests/cases/rows_tile_outline.lef,\
	  'FAIL channels/spine to u_tile5: 17.220 um' 'PASS channels/spine to u_tile4:' 'PASS channels/u_tile4 to u_tile5:')

# TILE VIEW PERIOD
# The top's sign-off checks the tile's clock pins against the minimum period of the tile's slow view, which leaves
# out the credit for the shared clock path, so the view itself must leave a margin under the 1.6 GHz period. The
# case is a copy of the view whose minimum period is 700 ps, and it must fail.
VIEW_PERIOD_PS     ?= 625
VIEW_PERIOD_MARGIN ?= 10
.PHONY: check-tile-view check-tile-view-case
check-tile-view:
	python3 scripts/check_view_period.py $(TILE_ABSTRACT)/cfg_tile_slow.lib --period-ps $(VIEW_PERIOD_PS) --margin-ps $(VIEW_PERIOD_MARGIN)

check-tile-view-case:
	@mkdir -p $(LAYOUT_CHECK_DIR)/cases
	@awk '/timing_type : minimum_period/ { period = 1 } period && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"700.0\")") } \
	  period && /^ *}$$/ { period = 0 } { print }' $(TILE_ABSTRACT)/cfg_tile_slow.lib > $(LAYOUT_CHECK_DIR)/cases/cfg_tile_slow.lib
	@if python3 scripts/check_view_period.py $(LAYOUT_CHECK_DIR)/cases/cfg_tile_slow.lib --period-ps $(VIEW_PERIOD_PS) \
	    --margin-ps $(VIEW_PERIOD_MARGIN) > $(LAYOUT_CHECK_DIR)/cases/view_period.log; then \
	  cat $(LAYOUT_CHECK_DIR)/cases/view_period.log; echo "check-tile-view-case: a view of 700 ps passed"; exit 1; fi
	@grep -q '^FAIL view-period: .* 700.0 ps' $(LAYOUT_CHECK_DIR)/cases/view_period.log \
	  || { cat $(LAYOUT_CHECK_DIR)/cases/view_period.log; echo "check-tile-view-case: failed for another reason"; exit 1; }
	@cat $(LAYOUT_CHECK_DIR)/cases/view_period.log
	@echo "check-tile-view-case: a view of 700 ps fails, as it must"
