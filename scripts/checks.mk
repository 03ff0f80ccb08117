# FLOORPLAN AND SCAN TARGETS
# The placed layout of each level against the targets and the flow's settings, and the final one where it exists.
# A bad case shows that the check fails where it must.

# OpenROAD, since the chain balance reads the tile's DEF into a second database, which the team's router cannot make
CHECK_OPENROAD ?= openroad
CHECK_PLATFORM  = $(FLOW_HOME)/platforms/asap7
CHECK_KIT_LEFS  = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TILE_LEF ?= $(BUILD)/cfg_tile/abstract/cfg_tile.lef
CHECK_TILE_LIBS = TILE_LEF=$(CHECK_TILE_LEF) TILE_LIB_SLOW=$(BUILD)/cfg_tile/abstract/cfg_tile_slow.lib \
                  TILE_LIB_FAST=$(BUILD)/cfg_tile/abstract/cfg_tile_fast.lib
CHECK_CASE_LOG  = $(BUILD)/cfg_top/flow/checks/case.log

# One run of the check: level, stage, DEF, LEFs, more environment
define check_floorplan
	@test -f $(3) || { echo "check-floorplan-$(1): no layout $(3)"; exit 1; }
	@echo "check-floorplan-$(1): $(3)"
	@BLOCK=$(1) BLOCK_DIR=$(BLOCK_DIR_$(1)) FLOW_LIB=flow/lib RESULTS=$(BUILD)/$(1)/flow THREADS=1 $(5) \
	  CHECK_BLOCK=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHECK_LEFS="$(4)" \
	  $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|INFO|Error)|passed, '; \
	  exit $${PIPESTATUS[0]}
endef

.PHONY: check-floorplan check-floorplan-cfg_tile check-floorplan-cfg_top check-floorplan-cases check-floorplan-rows-cases
check-floorplan: check-floorplan-cfg_tile check-floorplan-cfg_top check-floorplan-cases \
  $(if $(filter rows,$(OUTLINE)),check-floorplan-rows-cases)

check-floorplan-cfg_tile: SHELL := /bin/bash
check-floorplan-cfg_tile:
	$(call check_floorplan,cfg_tile,placed,$(BUILD)/cfg_tile/flow/placed.def,$(CHECK_KIT_LEFS))
	$(if $(wildcard $(BUILD)/cfg_tile/flow/final.def),$(call check_floorplan,cfg_tile,final,$(BUILD)/cfg_tile/flow/final.def,$(CHECK_KIT_LEFS)))

# The cluster's chain balance counts the tile's chains in its own last layout
CHECK_TILE_SCAN = CHECK_TILE_DEF=$(firstword $(wildcard $(BUILD)/cfg_tile/flow/final.def) $(BUILD)/cfg_tile/flow/placed.def) \
                  CHECK_TILE_LEFS="$(CHECK_KIT_LEFS)"

# The base reads revision 0x02. A metal-only change of the top names its list of changed connections and the
# revision it sets:
# CHECK_TOP_CHANGE="CHECK_SPARES_USED=FILE CHECK_REVISION=0xNN"
CHECK_TOP_CHANGE ?= CHECK_REVISION=0x02

check-floorplan-cfg_top: SHELL := /bin/bash
check-floorplan-cfg_top:
	$(call check_floorplan,cfg_top,placed,$(BUILD)/cfg_top/flow/placed.def,$(CHECK_KIT_LEFS) $(CHECK_TILE_LEF),$(CHECK_TILE_LIBS) $(CHECK_TILE_SCAN))
	$(if $(wildcard $(BUILD)/cfg_top/flow/final.def),$(call check_floorplan,cfg_top,final,$(BUILD)/cfg_top/flow/final.def,$(CHECK_KIT_LEFS) $(CHECK_TILE_LEF),$(CHECK_TILE_LIBS) $(CHECK_TILE_SCAN) $(CHECK_TOP_CHANGE)))

# The spare cases read the tile's setup for the group contents, and stand one large cell in for the tile's logic so
# that the spares' share stays in its band
CHECK_CASE_SETUP = OUTLINE=stacks BLOCK=cfg_tile BLOCK_DIR=flow/cfg_tile FLOW_LIB=flow/lib FLOW_HOME=$(FLOW_HOME) RESULTS=$(dir $(CHECK_CASE_LOG)) THREADS=1
CHECK_CASE_SPARES = $(CHECK_CASE_SETUP) CHECK_BLOCK=cfg_tile CHECK_STAGE=final CHECK_GROUPS=spares \
                    CHECK_LEFS="$(CHECK_KIT_LEFS) tests/cases/logic_block.lef"

# East tile 5 placed R0 instead of MY, a tile far below its utilization, chains of one and two flops, a cell far from
# every spare group and a group short of a cell: the check must fail on each. The cases are of the stacks outline
# whichever outline the run builds.
check-floorplan-cases:
	@mkdir -p $(dir $(CHECK_CASE_LOG))
	@if OUTLINE=stacks CHECK_BLOCK=cfg_top CHECK_GROUPS=orientation CHECK_DEF=tests/cases/top_tile_not_mirrored.def \
	    CHECK_LEFS="$(CHECK_KIT_LEFS) tests/cases/tile_outline.lef" \
	    $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_CASE_LOG) 2>&1; then \
	  echo "check-floorplan-cases: the unmirrored tile passed"; exit 1; fi
	@grep -q '^FAIL orientation/u_tile5:' $(CHECK_CASE_LOG) || { cat $(CHECK_CASE_LOG); echo "check-floorplan-cases: failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECK_CASE_LOG)
	@echo "check-floorplan-cases: the unmirrored tile fails as it must"
	@if OUTLINE=stacks CHECK_BLOCK=cfg_tile CHECK_STAGE=final CHECK_GROUPS=utilization CHECK_DEF=tests/cases/tile_low_utilization.def \
	    CHECK_LEFS="$(CHECK_KIT_LEFS)" $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_CASE_LOG) 2>&1; then \
	  echo "check-floorplan-cases: the tile at low utilization passed"; exit 1; fi
	@grep -q '^FAIL utilization:' $(CHECK_CASE_LOG) || { cat $(CHECK_CASE_LOG); echo "check-floorplan-cases: failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECK_CASE_LOG)
	@echo "check-floorplan-cases: the tile at low utilization fails as it must"
	@if OUTLINE=stacks CHECK_BLOCK=cfg_tile CHECK_STAGE=final CHECK_GROUPS=scan CHECK_DEF=tests/cases/tile_unbalanced_chains.def \
	    CHECK_LEFS="$(CHECK_KIT_LEFS)" $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_CASE_LOG) 2>&1; then \
	  echo "check-floorplan-cases: the unbalanced chains passed"; exit 1; fi
	@grep -q '^FAIL scan/balance:' $(CHECK_CASE_LOG) || { cat $(CHECK_CASE_LOG); echo "check-floorplan-cases: failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECK_CASE_LOG)
	@echo "check-floorplan-cases: the unbalanced chains fail as they must"
	@if $(CHECK_CASE_SPARES) CHECK_DEF=tests/cases/tile_spares_far.def \
	    $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_CASE_LOG) 2>&1; then \
	  echo "check-floorplan-cases: the cell far from the spares passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(CHECK_CASE_LOG))" = 1 && grep -q '^FAIL spares/distance: .* the farthest u_far ' $(CHECK_CASE_LOG) \
	  || { cat $(CHECK_CASE_LOG); echo "check-floorplan-cases: failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECK_CASE_LOG)
	@echo "check-floorplan-cases: the cell far from the spares fails as it must"
	@if $(CHECK_CASE_SPARES) CHECK_DEF=tests/cases/tile_spares_missing_cell.def \
	    $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_CASE_LOG) 2>&1; then \
	  echo "check-floorplan-cases: the group short of a cell passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(CHECK_CASE_LOG))" = 1 && grep -q '^FAIL spares/intact: .*g00 holds 0 of 1 XOR2x2_' $(CHECK_CASE_LOG) \
	  || { cat $(CHECK_CASE_LOG); echo "check-floorplan-cases: failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECK_CASE_LOG)
	@echo "check-floorplan-cases: the group short of a cell fails as it must"

# Row outline: north tile 5 placed R90, and the row tile with PE port 1's data bit 64 on its inner (south) edge. Each
# must fail on its own item alone, whichever outline the run builds.
CHECK_ROWS_CASE_LOG = $(BUILD)/checks/floorplan_rows_case.log

check-floorplan-rows-cases:
	@mkdir -p $(dir $(CHECK_ROWS_CASE_LOG))
	@if OUTLINE=rows CHECK_BLOCK=cfg_top CHECK_GROUPS=orientation CHECK_DEF=tests/cases/rows_top_tile_turned.def \
	    CHECK_LEFS="$(CHECK_KIT_LEFS) tests/cases/rows_tile_outline.lef" \
	    $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_ROWS_CASE_LOG) 2>&1; then \
	  echo "check-floorplan-rows-cases: the turned tile passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(CHECK_ROWS_CASE_LOG))" = 1 && grep -q '^FAIL orientation/u_tile5: R90 ' $(CHECK_ROWS_CASE_LOG) \
	  || { cat $(CHECK_ROWS_CASE_LOG); echo "check-floorplan-rows-cases: failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECK_ROWS_CASE_LOG)
	@echo "check-floorplan-rows-cases: the turned tile fails as it must"
	@if OUTLINE=rows CHECK_BLOCK=cfg_tile CHECK_GROUPS=pins CHECK_DEF=tests/cases/rows_tile_pin_inner.def CHECK_LEFS="$(CHECK_KIT_LEFS)" \
	    $(CHECK_OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_ROWS_CASE_LOG) 2>&1; then \
	  echo "check-floorplan-rows-cases: the PE pin on the inner edge passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(CHECK_ROWS_CASE_LOG))" = 1 \
	  && grep -q '^FAIL pins/outer: 1 PE or scan pins off the north edge {pe_write_data\[64\]}' $(CHECK_ROWS_CASE_LOG) \
	  || { cat $(CHECK_ROWS_CASE_LOG); echo "check-floorplan-rows-cases: failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECK_ROWS_CASE_LOG)
	@echo "check-floorplan-rows-cases: the PE pin on the inner edge fails as it must"
