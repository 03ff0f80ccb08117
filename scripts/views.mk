# HAND-OFF VIEWS
# The views for chip integration come from the routed layouts already in the build. No rule here starts a layout
# run, so a missing layout stops them with a message. A view is made again when the content of its inputs changes.

VIEWS_OUT     ?= $(BUILD)/views
VIEWS_WORK    ?= $(BUILD)/views_work
VIEWS_LAYOUT  ?= $(BUILD)
VIEW_LEVELS   := cfg_tile cfg_top
VIEW_CORNERS  := slow typical fast
# Each grade's functional constraints: func at 1.5 GHz, 1600_func at 1.6 GHz, which the row outline does not have
VIEW_GRADES         := func $(if $(filter rows,$(OUTLINE)),,1600_func)
VIEW_MODES_cfg_tile := $(VIEW_GRADES) shift
VIEW_MODES_cfg_top  := $(VIEW_GRADES) shift capture

# Timing views take each level's layout constraints, as the tile's abstract does
VIEW_SDC_cfg_tile = $(cfg_tile_SDC)
VIEW_SDC_cfg_top  = $(TOP_SDC)

view_layout = $(VIEWS_LAYOUT)/$(1)/flow/final.$(2)
view_files = $(addprefix $(VIEWS_OUT)/$(1)/$(1),.gds .lef .v _spares.csv $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES_$(1)),_$(mode).sdc))
VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level)))

.PHONY: views views-layouts views-tile-match views-list views-cases doc-images

views: views-layouts $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-tile-match views-list

# STAMPS
# The sum of one file, rewritten only when it changes. Layout files are never prerequisites here, since the
# layout rules would rebuild them.
view_stamp = $(VIEWS_WORK)/stamps/$(patsubst /%,root/%,$(1)).sha
.PRECIOUS: $(VIEWS_WORK)/stamps/%.sha

$(VIEWS_WORK)/stamps/%.sha: FORCE | views-layouts
	@test -s $(patsubst root/%,/%,$*) || { echo "views: $(patsubst root/%,/%,$*) is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(patsubst root/%,/%,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LAYOUTS
# Both levels must be routed to the end, and neither may be half rebuilt: a final stage older than its routing,
# or a GDS older than its DEF.
VIEW_LAYOUT_KINDS := odb def v spef gds
views-layouts:
	@for level in $(VIEW_LEVELS); do \
	  for kind in $(VIEW_LAYOUT_KINDS); do \
	    test -s $(VIEWS_LAYOUT)/$$level/flow/final.$$kind || { \
	      echo "views: $(VIEWS_LAYOUT)/$$level/flow/final.$$kind is missing; route $$level first (make final-$$level)"; exit 1; }; \
	  done; \
	  flow=$(VIEWS_LAYOUT)/$$level/flow; \
	  if [ $$flow/route.odb -nt $$flow/final.odb ] || [ $$flow/final.def -nt $$flow/final.gds ]; then \
	    echo "views: $$flow is being rebuilt, its final stage or GDS is older than the stage before"; exit 1; fi; \
	done

# One session of the layout tool: level, log name, settings
define view_session
	@mkdir -p $(VIEWS_WORK)/$(1) $(VIEWS_OUT)/$(1)
	@start=$$(date +%s); \
	BLOCK=$(1) BLOCK_DIR=$(BLOCK_DIR_$(1)) FLOW_LIB=$(LAYOUT_LIB) RESULTS=$(VIEWS_LAYOUT)/$(1)/flow FLOW_HOME=$(FLOW_HOME) \
	THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) MACRO_VIEWS=$(VIEWS_OUT)/cfg_tile TILE_LEF=$(VIEWS_OUT)/cfg_tile/cfg_tile.lef \
	TILE_LIB_SLOW=$(VIEWS_OUT)/cfg_tile/cfg_tile_slow.lib TILE_LIB_FAST=$(VIEWS_OUT)/cfg_tile/cfg_tile_fast.lib $(3) \
	$(PNR) -no_init -no_splash -threads $(THREADS) -exit $(LAYOUT_LIB)/views.tcl > $(VIEWS_WORK)/$(1)/$(2).log 2>&1 \
	|| { tail -n 20 $(VIEWS_WORK)/$(1)/$(2).log; echo "views $(1): $(2) failed, see $(VIEWS_WORK)/$(1)/$(2).log"; exit 1; }; \
	echo "views $(1): $(2) took $$(( $$(date +%s) - start )) s"
endef

define view_copy
	@mkdir -p $(VIEWS_WORK)/$(notdir $(@D)) $(@D)
	@start=$$(date +%s); cp $(1) $(VIEWS_WORK)/$(notdir $(@D))/$(@F) && mv $(VIEWS_WORK)/$(notdir $(@D))/$(@F) $@; \
	echo "views $(notdir $(@D)): $(@F) copied in $$(( $$(date +%s) - start )) s"
endef

# VIEWS OF ONE LEVEL
# Libraries, SDC and LEF come from sessions on the final database. The top's sessions read the tile's views.
define level_views
$(1)_VIEW_SCRIPTS = $$(foreach file,$(LAYOUT_LIB)/views.tcl $$(LAYOUT_LIBRARY) $(BLOCK_SETUP_$(1)) $$(LAYOUT_HOOKS),$$(call view_stamp,$$(file)))
$(1)_VIEW_ODB     = $$(call view_stamp,$$(call view_layout,$(1),odb))
$(1)_VIEW_SPEF    = $$(call view_stamp,$$(call view_layout,$(1),spef))

$$(VIEWS_OUT)/$(1)/$(1).gds: $$(call view_stamp,$$(call view_layout,$(1),gds))
	$$(call view_copy,$$(call view_layout,$(1),gds))

$$(VIEWS_OUT)/$(1)/$(1).v: $$(call view_stamp,$$(call view_layout,$(1),v))
	$$(call view_copy,$$(call view_layout,$(1),v))

# The kit has one set of extraction rules, so every corner's SPEF is the flow's single extraction
$$(VIEWS_OUT)/$(1)/$(1)_%.spef: $$($(1)_VIEW_SPEF)
	$$(call view_copy,$$(call view_layout,$(1),spef))

$$(VIEWS_OUT)/$(1)/$(1).lef: $$($(1)_VIEW_ODB) $$($(1)_VIEW_SCRIPTS)
	$$(call view_session,$(1),lef,VIEW=lef VIEW_FILE=$$(VIEWS_WORK)/$(1)/$(1).lef)
	@mv $$(VIEWS_WORK)/$(1)/$(1).lef $$@

# The spare cells, and at the top the revision ties, by place for metal changes after the hand-off
# A metal-only change names its list of changed connections in SPARE_CHANGES_LEVEL, and its cells are marked.
$$(VIEWS_OUT)/$(1)/$(1)_spares.csv: $$($(1)_VIEW_ODB) $$(call view_stamp,scripts/spare_list.tcl) $$(SPARE_CHANGES_$(1))
	@mkdir -p $$(VIEWS_WORK)/$(1) $$(@D)
	@SPARE_LAYOUT=$$(call view_layout,$(1),odb) SPARE_LIST=$$(VIEWS_WORK)/$(1)/$$(@F) SPARE_CHANGES=$$(SPARE_CHANGES_$(1)) \
	  $$(PNR) -no_init -no_splash -threads $$(THREADS) -exit scripts/spare_list.tcl > $$(VIEWS_WORK)/$(1)/spares.log 2>&1 \
	  || { tail -n 20 $$(VIEWS_WORK)/$(1)/spares.log; echo "views $(1): spare list failed, see $$(VIEWS_WORK)/$(1)/spares.log"; exit 1; }
	@mv $$(VIEWS_WORK)/$(1)/$$(@F) $$@
	@echo "views $(1): $$$$(tail -n 1 $$(VIEWS_WORK)/$(1)/spares.log)"

# Without driving cells, which the model would count into every arc
$$(VIEWS_WORK)/$(1)/views.sdc: $$(call view_stamp,$$(VIEW_SDC_$(1)))
	@mkdir -p $$(@D)
	@sed '/set_driving_cell/d' $$(VIEW_SDC_$(1)) > $$@

$$(VIEWS_OUT)/$(1)/$(1)_%.lib: $$($(1)_VIEW_ODB) $$($(1)_VIEW_SPEF) $$(VIEWS_WORK)/$(1)/views.sdc $$($(1)_VIEW_SCRIPTS) \
    $$(VIEW_MACRO_LIB_$(1))
	$$(call view_session,$(1),lib_$$*,VIEW=lib CORNER=$$* SDC=$$(VIEWS_WORK)/$(1)/views.sdc VIEW_FILE=$$(VIEWS_WORK)/$(1)/$(1)_$$*.lib)
	@mv $$(VIEWS_WORK)/$(1)/$(1)_$$*.lib $$@

# Each mode's constraints are written as read on the final layout, with the port budgets' reference registers
# resolved, and must read back alone at all corners together and at each one on its own
$$(VIEWS_OUT)/$(1)/$(1)_%.sdc: $$($(1)_VIEW_ODB) $$($(1)_VIEW_SPEF) $$(call view_stamp,constraints/$(1)_%.sdc) \
    $$(call view_stamp,/opt/signoff/sdc.tcl) $$($(1)_VIEW_SCRIPTS) $$(VIEW_MACRO_LIBS_$(1))
	$$(call view_session,$(1),sdc_$$*,VIEW=sdc SDC=constraints/$(1)_$$*.sdc VIEW_FILE=$$(VIEWS_WORK)/$(1)/$(1)_$$*.sdc \
	  FIGURES=$$(VIEWS_WORK)/$(1)/$$*.figures)
	$$(call view_session,$(1),sdc_$$*_check,VIEW=sdc_check CHECK_CORNERS="$$(VIEW_CORNERS)" \
	  VIEW_FILE=$$(VIEWS_WORK)/$(1)/$(1)_$$*.sdc FIGURES=$$(VIEWS_WORK)/$(1)/$$*.figures)
	$$(call view_session,$(1),sdc_$$*_check_slow,VIEW=sdc_check CHECK_CORNERS=slow \
	  VIEW_FILE=$$(VIEWS_WORK)/$(1)/$(1)_$$*.sdc FIGURES=$$(VIEWS_WORK)/$(1)/$$*.figures)
	$$(call view_session,$(1),sdc_$$*_check_typical,VIEW=sdc_check CHECK_CORNERS=typical \
	  VIEW_FILE=$$(VIEWS_WORK)/$(1)/$(1)_$$*.sdc FIGURES=$$(VIEWS_WORK)/$(1)/$$*.figures)
	$$(call view_session,$(1),sdc_$$*_check_fast,VIEW=sdc_check CHECK_CORNERS=fast \
	  VIEW_FILE=$$(VIEWS_WORK)/$(1)/$(1)_$$*.sdc FIGURES=$$(VIEWS_WORK)/$(1)/$$*.figures)
	@mv $$(VIEWS_WORK)/$(1)/$(1)_$$*.sdc $$@
endef

# The top's sessions wait for the tile's views, by content
VIEW_MACRO_LIB_cfg_top  = $(call view_stamp,$(VIEWS_OUT)/cfg_tile/cfg_tile_%.lib)
VIEW_MACRO_LIBS_cfg_top = $(foreach corner,$(VIEW_CORNERS),$(call view_stamp,$(VIEWS_OUT)/cfg_tile/cfg_tile_$(corner).lib))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stamp,$(VIEWS_OUT)/cfg_tile/cfg_tile_$(corner).lib): \
  $(VIEWS_OUT)/cfg_tile/cfg_tile_$(corner).lib))

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# CHECKS
# The top's layout records the sum of the tile abstract that it was placed with, which must be the tile's view.
views-tile-match:
	@record=$(VIEWS_LAYOUT)/cfg_top/flow/stamps/final; \
	laid=$$(awk '$$2 ~ /cfg_tile\.lef$$/ { print $$1 }' $$record 2>/dev/null); \
	test -n "$$laid" || { echo "views: $$record names no tile abstract, so the tile in the top is unknown"; exit 1; }; \
	view=$$(sha1sum < $(VIEWS_OUT)/cfg_tile/cfg_tile.lef | cut -d' ' -f1); \
	test "$$laid" = "$$view" || { \
	  echo "views: the top was placed with another tile abstract (sha1 $$laid) than the tile's view ($$view)"; exit 1; }; \
	echo "views: the top was placed with the tile's view, sha1 $$view"

views-list:
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@stat -c '%s %n' $(VIEW_FILES) | awk '{ printf "%10.2f MB  %s\n", $$1 / 1e6, $$2; total += $$1 } \
	  END { printf "%10.2f MB  in %d views\n", total / 1e6, NR }'

# BAD INPUTS
# Each check must fail here: a build whose top is not routed, an empty view, written SDC that lost a port delay
# or an exception, a top placed with another tile abstract, and a bump map other than the grid's.
VIEW_CASES = $(VIEWS_WORK)/cases
views-cases:
	@rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)/no_top/cfg_top/flow
	@ln -s $(abspath $(VIEWS_LAYOUT)/cfg_tile) $(VIEW_CASES)/no_top/cfg_tile
	@if $(MAKE) --no-print-directory views VIEWS_LAYOUT=$(VIEW_CASES)/no_top VIEWS_OUT=$(VIEW_CASES)/no_top/views \
	    VIEWS_WORK=$(VIEW_CASES)/no_top/work > $(VIEW_CASES)/no_top.log 2>&1; then \
	  echo "views-cases: views passed without a routed top"; exit 1; fi
	@grep -q 'cfg_top/flow/final.odb is missing' $(VIEW_CASES)/no_top.log \
	  || { cat $(VIEW_CASES)/no_top.log; echo "views-cases: views failed for another reason"; exit 1; }
	@! grep -q 'views cfg_tile:' $(VIEW_CASES)/no_top.log || { echo "views-cases: views ran sessions before it failed"; exit 1; }
	@echo "views-cases: a build without a routed top fails, as it must"

	@mkdir -p $(VIEW_CASES)/empty/cfg_tile $(VIEW_CASES)/empty/cfg_top
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS_OUT))/$${file#$(VIEWS_OUT)/} $(VIEW_CASES)/empty/$${file#$(VIEWS_OUT)/}; done
	@rm $(VIEW_CASES)/empty/cfg_top/cfg_top_typical.lib && touch $(VIEW_CASES)/empty/cfg_top/cfg_top_typical.lib
	@if $(MAKE) --no-print-directory views-list VIEWS_OUT=$(VIEW_CASES)/empty > $(VIEW_CASES)/empty.log 2>&1; then \
	  echo "views-cases: the list passed an empty view"; exit 1; fi
	@grep -q 'cfg_top_typical.lib is missing or empty' $(VIEW_CASES)/empty.log \
	  || { cat $(VIEW_CASES)/empty.log; echo "views-cases: the list failed for another reason"; exit 1; }
	@echo "views-cases: an empty view fails, as it must"

	@mkdir -p $(VIEW_CASES)/sdc
	@grep -v -e '-min .*get_ports {link_valid}' $(VIEWS_OUT)/cfg_tile/cfg_tile_func.sdc > $(VIEW_CASES)/sdc/cfg_tile_func.sdc
	@if $(MAKE) --no-print-directory -s views-sdc-case CASE_LEVEL=cfg_tile CASE_MODE=func > $(VIEW_CASES)/sdc_delay.log 2>&1; then \
	  echo "views-cases: the SDC without a port's hold budget read back as written"; exit 1; fi
	@grep -q 'FAIL views sdc: cfg_tile_func.sdc at slow, typical, fast: port link_valid reads' $(VIEW_CASES)/sdc_delay.log \
	  || { cat $(VIEW_CASES)/sdc_delay.log; echo "views-cases: the SDC check failed for another reason"; exit 1; }
	@echo "views-cases: an SDC that lost a port delay fails its read-back, as it must"

	@awk '/^set_false_path/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $(VIEWS_OUT)/cfg_top/cfg_top_shift.sdc \
	  > $(VIEW_CASES)/sdc/cfg_top_shift.sdc
	@if $(MAKE) --no-print-directory -s views-sdc-case CASE_LEVEL=cfg_top CASE_MODE=shift > $(VIEW_CASES)/sdc_exception.log 2>&1; then \
	  echo "views-cases: the SDC without its hold exception read back as written"; exit 1; fi
	@grep -q 'FAIL views sdc: cfg_top_shift.sdc at slow, typical, fast: pin u_reset.u_core_sync.stage1.*/D reads' \
	  $(VIEW_CASES)/sdc_exception.log \
	  || { cat $(VIEW_CASES)/sdc_exception.log; echo "views-cases: the SDC check failed for another reason"; exit 1; }
	@echo "views-cases: an SDC that lost an exception fails its read-back, as it must"

	@mkdir -p $(VIEW_CASES)/tile/cfg_top/flow/stamps
	@sed 's/^[0-9a-f]*\(  .*cfg_tile\.lef\)$$/0000000000000000000000000000000000000000\1/' $(VIEWS_LAYOUT)/cfg_top/flow/stamps/final \
	  > $(VIEW_CASES)/tile/cfg_top/flow/stamps/final
	@if $(MAKE) --no-print-directory views-tile-match VIEWS_LAYOUT=$(VIEW_CASES)/tile > $(VIEW_CASES)/tile.log 2>&1; then \
	  echo "views-cases: a top placed with another tile abstract passed"; exit 1; fi
	@grep -q 'placed with another tile abstract' $(VIEW_CASES)/tile.log \
	  || { cat $(VIEW_CASES)/tile.log; echo "views-cases: the tile check failed for another reason"; exit 1; }
	@echo "views-cases: a top placed with another tile abstract fails, as it must"

	@mkdir -p $(VIEW_CASES)/bump/grid
	@awk -F, -v OFS=, '$$1 == "B0_0" { $$3 = $$3 + 50 } 1' $(BUMP_OUT)/cfg_top_bumps.csv > $(VIEW_CASES)/bump/grid/cfg_top_bumps.csv
	@if $(MAKE) --no-print-directory $(VIEW_CASES)/bump/bump_map$(OUTLINE_SUFFIX).png DOC_IMAGES=$(VIEW_CASES)/bump DOC_BUMP_MAP=$(VIEW_CASES)/bump/bump_map.csv \
	    BUMP_OUT=$(VIEW_CASES)/bump/grid VIEWS_WORK=$(VIEW_CASES)/bump/work > $(VIEW_CASES)/bump.log 2>&1; then \
	  echo "views-cases: a bump map other than the grid's passed"; exit 1; fi
	@grep -q 'the bump map differs from' $(VIEW_CASES)/bump.log \
	  || { cat $(VIEW_CASES)/bump.log; echo "views-cases: the bump map failed for another reason"; exit 1; }
	@echo "views-cases: a bump map other than the grid's fails, as it must"

.PHONY: views-sdc-case
views-sdc-case:
	$(call view_session,$(CASE_LEVEL),sdc_case,VIEW=sdc_check CHECK_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_FILE=$(VIEW_CASES)/sdc/$(CASE_LEVEL)_$(CASE_MODE).sdc FIGURES=$(VIEWS_WORK)/$(CASE_LEVEL)/$(CASE_MODE).figures)

# DOCUMENT PICTURES
# doc/images/tile_layout.png, doc/images/bump_map.png and doc/bump_map.csv are made here, and the README's
# doc/images/layout.png by readme-image. The bump map must be the one that the top's grid was built on. The row
# outline's files take the suffix _rows (doc/images/bump_map_rows.png).
DOC_IMAGES   ?= doc/images
DOC_BUMP_MAP ?= doc/bump_map$(OUTLINE_SUFFIX).csv
DOC_WORK      = $(VIEWS_WORK)/doc
DOC_HEIGHT   := 600

doc-images: $(DOC_IMAGES)/tile_layout$(OUTLINE_SUFFIX).png $(DOC_IMAGES)/bump_map$(OUTLINE_SUFFIX).png $(DOC_BUMP_MAP) readme-image \
  congestion-image

$(DOC_IMAGES)/tile_layout$(OUTLINE_SUFFIX).png: $(call view_stamp,$(call view_layout,cfg_tile,def)) $(call view_stamp,scripts/layout_image.tcl)
	@mkdir -p $(DOC_WORK) $(@D)
	@DEF=$(call view_layout,cfg_tile,def) IMAGE=$(abspath $(DOC_WORK)/tile_layout.png) VIEW=routing IMAGE_HEIGHT=$(DOC_HEIGHT) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(DOC_WORK)/tile_layout.log 2>&1 \
	  || { tail $(DOC_WORK)/tile_layout.log; exit 1; }
	@test -s $(DOC_WORK)/tile_layout.png || { tail $(DOC_WORK)/tile_layout.log; echo "doc-images: no tile picture"; exit 1; }
	@mv $(DOC_WORK)/tile_layout.png $@
	@file $@

# CONGESTION MAP
# The routed top's global route, from the database that its route stage saved after global routing: the share of each
# gcell's tracks taken, by direction, as a picture and a report (scripts/congestion_map.py). Both are committed, the
# report as runs/congestion.txt (runs/congestion_rows.txt for the row outline).
CONGESTION_ODB    = $(VIEWS_LAYOUT)/cfg_top/flow/groute.odb
CONGESTION_REPORT = runs/congestion$(OUTLINE_SUFFIX).txt
.PHONY: congestion-image
congestion-image: $(DOC_IMAGES)/congestion$(OUTLINE_SUFFIX).png

$(DOC_IMAGES)/congestion$(OUTLINE_SUFFIX).png $(CONGESTION_REPORT) &: $(call view_stamp,$(CONGESTION_ODB)) \
  $(call view_stamp,scripts/congestion_map.tcl) $(call view_stamp,scripts/congestion_map.py)
	@rm -rf $(DOC_WORK)/congestion && mkdir -p $(DOC_WORK)/congestion $(DOC_IMAGES)
	@ODB=$(CONGESTION_ODB) OUT=$(DOC_WORK)/congestion/gcells.txt \
	  $(PNR) -no_init -no_splash -threads $(THREADS) -exit scripts/congestion_map.tcl > $(DOC_WORK)/congestion/gcells.log 2>&1 \
	  || { tail $(DOC_WORK)/congestion/gcells.log; echo "congestion-image: the gcell table was not written"; exit 1; }
	@grep '^congestion-map:' $(DOC_WORK)/congestion/gcells.log
	@$(TOP_PYTHON) scripts/congestion_map.py $(DOC_WORK)/congestion/gcells.txt --png $(DOC_WORK)/congestion/congestion.png \
	  --report $(DOC_WORK)/congestion/report.txt > $(DOC_WORK)/congestion/map.log 2>&1 \
	  || { cat $(DOC_WORK)/congestion/map.log; exit 1; }
	@{ echo "Generated by scripts/congestion_map.tcl and scripts/congestion_map.py from $(CONGESTION_ODB) ($(OUTLINE_MAKE) congestion-image)."; \
	   echo "Picture: $(DOC_IMAGES)/congestion$(OUTLINE_SUFFIX).png"; echo; \
	   cat $(DOC_WORK)/congestion/report.txt; } > $(CONGESTION_REPORT)
	@cp $(DOC_WORK)/congestion/congestion.png $(DOC_IMAGES)/congestion$(OUTLINE_SUFFIX).png
	@sed -n -e '/^Congestion/p' -e '/^horizontal/p' -e '/^vertical/p' $(CONGESTION_REPORT)
	@file $(DOC_IMAGES)/congestion$(OUTLINE_SUFFIX).png

DOC_BUMP_INPUTS = $(VIEWS_LAYOUT)/cfg_top/flow/floorplan_init.def $(VIEWS_LAYOUT)/cfg_top/flow/final.def $(TILE_LEF) \
  $(BUMP_OUT)/cfg_top_bumps.csv scripts/bumpmap.py scripts/check_bumps.py
$(DOC_IMAGES)/bump_map$(OUTLINE_SUFFIX).png $(DOC_BUMP_MAP) &: $(foreach file,$(DOC_BUMP_INPUTS),$(call view_stamp,$(file)))
	@rm -rf $(DOC_WORK)/bump && mkdir -p $(DOC_WORK)/bump $(DOC_IMAGES) $(dir $(DOC_BUMP_MAP))
	@$(TOP_PYTHON) scripts/bumpmap.py $(VIEWS_LAYOUT)/cfg_top/flow/floorplan_init.def --out $(DOC_WORK)/bump --lef $(TILE_LEF) \
	  --image-height $(DOC_HEIGHT)
	@cmp -s $(DOC_WORK)/bump/cfg_top_bumps.csv $(BUMP_OUT)/cfg_top_bumps.csv \
	  || { echo "doc-images: the bump map differs from $(BUMP_OUT)/cfg_top_bumps.csv, which the grid was built on"; exit 1; }
	@$(TOP_PYTHON) scripts/check_bumps.py $(DOC_WORK)/bump/cfg_top_bumps.csv $(DOC_WORK)/bump/cfg_top_bumps.png \
	  $(VIEWS_LAYOUT)/cfg_top/flow/final.def > $(DOC_WORK)/bump/check.log 2>&1 \
	  || { grep -E '^(FAIL|check-bumps)' $(DOC_WORK)/bump/check.log; exit 1; }
	@tail -n 1 $(DOC_WORK)/bump/check.log
	@{ echo "# Generated by scripts/bumpmap.py from the top's floorplan ($(OUTLINE_MAKE) doc-images). Centres in um."; \
	   cat $(DOC_WORK)/bump/cfg_top_bumps.csv; } > $(DOC_BUMP_MAP)
	@cp $(DOC_WORK)/bump/cfg_top_bumps.png $(DOC_IMAGES)/bump_map$(OUTLINE_SUFFIX).png
	@file $(DOC_IMAGES)/bump_map$(OUTLINE_SUFFIX).png
