# METAL REVISION 0x02
# Release 1.3's sources and layouts stay as they are. The change of function is a set of patches, applied to a
# copy of the project under $(ECO_DIR)/source, and a script on the top's routed database that uses spare cells
# and metal alone. $(ECO_DIR) then holds the layouts as a build folder of its own, with the tile and the bump
# map taken from the base build, so that the project's own checks run there unchanged.
ECO_DIR      = $(BUILD)/eco
ECO_SOURCE   = $(ECO_DIR)/source
ECO_PATCHES  = eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_DESIGN   = $(ECO_DIR)/design.json

.PHONY: eco-source

# PATCHED COPY
# Every tracked source, patched; the design file beside it names the copy's files from the project's root.
eco-source:
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@tar -c --exclude=./build --exclude=./.git --exclude=./.ci . | tar -x -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SOURCE) < $$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@ln -s $(abspath $(BUILD)) $(ECO_SOURCE)/build
	@python3 eco/design_file.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_DESIGN)
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

# ECO LAYOUT
# The script runs on a copy of the top's routed database. Every other file of the base layout is linked, so the
# build folder $(ECO_DIR) reads like the base one with the changed top in it.
ECO_BASE   = $(BUILD)/cfg_top/flow
ECO_FLOW   = $(ECO_DIR)/cfg_top/flow
ECO_INPUTS = $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef eco/cfg_top_eco.tcl $(TOP_COMMON)
ECO_SESSION = BLOCK=cfg_top BLOCK_DIR=$(TOP_FLOW) FLOW_LIB=$(LAYOUT_LIB) RESULTS=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) \
  SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS)

.PHONY: eco eco-tree eco-layout
eco: eco-source eco-layout

eco-tree:
	@test -s $(ECO_BASE)/final.odb || { echo "eco: no $(ECO_BASE)/final.odb; route the top first (make final-cfg_top)"; exit 1; }
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports $(ECO_FLOW)/checks $(ECO_FLOW)/images $(ECO_DIR)/stamps
	@mkdir -p $(ECO_DIR)/signoff
	@for level in cfg_tile bump signoff/cfg_tile; do \
	  test -e $(ECO_DIR)/$$level || ln -s $(abspath $(BUILD))/$$level $(ECO_DIR)/$$level; \
	done
	@for file in $(ECO_BASE)/*; do \
	  case $$(basename $$file) in final.*|logs|reports|checks|images) continue;; esac; \
	  ln -sfn $(abspath $(ECO_BASE))/$$(basename $$file) $(ECO_FLOW)/$$(basename $$file); \
	done

$(ECO_DIR)/stamps/eco.sha: FORCE | eco-tree
	@{ sha256sum $(ECO_INPUTS); echo '$(ECO_SESSION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: $(ECO_DIR)/stamps/eco.sha
	@rm -f $(ECO_FLOW)/final.* $(ECO_FLOW)/base.odb $(ECO_FLOW)/base.spef
	@before=$$(stat -c '%n %Y %s' $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef); \
	cp $(ECO_BASE)/final.odb $(ECO_FLOW)/base.odb; \
	cp $(ECO_BASE)/final.spef $(ECO_FLOW)/base.spef; \
	test "$$before" = "$$(stat -c '%n %Y %s' $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef)" \
	  || { echo "eco: the base layout changed during the copy"; exit 1; }
	@echo "eco: cfg_top"
	@start=$$(date +%s); \
	$(ECO_SESSION) $(PNR) -no_init -no_splash -threads $(THREADS) -exit eco/cfg_top_eco.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/logs/eco.log; echo "eco: failed, see $(ECO_FLOW)/logs/eco.log"; exit 1; }; \
	grep -e '^eco:' -e '^ECO ' $(ECO_FLOW)/logs/eco.log; \
	echo "eco: took $$(( $$(date +%s) - start )) s"
	@rm -f $(ECO_FLOW)/base.odb $(ECO_FLOW)/base.spef

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(LAYOUT_LIB)/merge_gds.py
	@$(KLAYOUT) -zz -r $(LAYOUT_LIB)/merge_gds.py -rd def_file=$< -rd out=$@.new -rd lyt=$(LAYOUT_LYT) \
	  -rd lefs="$(LAYOUT_LEFS) $(TILE_LEF)" -rd cells="$(LAYOUT_GDS) $(TILE_GDS)" > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { cat $(ECO_FLOW)/logs/gds.log; exit 1; }
	@! grep 'not found in LEF' $(ECO_FLOW)/logs/gds.log || { echo "eco: a cell of the DEF is missing from the LEFs"; exit 1; }
	@mv $@.new $@

eco-layout: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds

# CHECKS OF THE CHANGED TOP
# Each runs in the patched copy with $(ECO_DIR) as its build folder, so it reads the patched RTL and testbench,
# the changed top and release 1.3's tile.
ECO_MAKE        = $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_DIR))
ECO_CONNECTIONS = $(abspath $(ECO_FLOW))/reports/connections.csv
ECO_REVISION    = 0x02
ECO_CHECKS      = scan-shift-cfg_top reset-x reset-x-netlist flat-timing ir-report check-bumps check-floorplan-cfg_top \
                  check-layout-cfg_top prove-reset-bypass

.PHONY: eco-synth eco-equivalence eco-views eco-checks eco-floorplan-case $(addprefix eco-,$(ECO_CHECKS))

# The patched RTL synthesized again, for sign-off's equivalence of the changed netlist
eco-synth:
	$(ECO_MAKE) synth-cfg_top

eco-equivalence: eco-synth
	$(ECO_MAKE) equivalence-cfg_top

eco-views:
	$(ECO_MAKE) views SPARE_CHANGES_cfg_top=$(ECO_CONNECTIONS)

eco-checks: $(addprefix eco-,$(ECO_CHECKS)) eco-floorplan-case

eco-check-floorplan-cfg_top:
	$(ECO_MAKE) check-floorplan-cfg_top CHECK_TOP_CHANGE="CHECK_SPARES_USED=$(ECO_CONNECTIONS) CHECK_REVISION=$(ECO_REVISION)"

# The four-state reset check on both the synthesized and the routed netlists, the changed top among them
eco-reset-x-netlist:
	$(ECO_MAKE) reset-x-netlist
	$(ECO_MAKE) reset-x-netlist RESET_X_NETLIST=flow/final.v RESET_X_DIR=$(abspath $(ECO_DIR))/reset_x_final

# The tile's drop comes from its sign-off report, which names the tile's layout as the base build does
eco-ir-report:
	$(ECO_MAKE) ir-report TILE_LAYOUT_DEF=build/cfg_tile/flow/final.def

$(addprefix eco-,$(filter-out check-floorplan-cfg_top reset-x-netlist ir-report,$(ECO_CHECKS))): eco-%:
	$(ECO_MAKE) $*

# The changed top against a list that leaves out the spare's connections: its spare item must fail
ECO_CASE_DIR = $(ECO_DIR)/cases
eco-floorplan-case: SHELL := /bin/bash
eco-floorplan-case:
	@mkdir -p $(ECO_CASE_DIR)
	@grep -v '^spare_g' $(ECO_CONNECTIONS) > $(ECO_CASE_DIR)/no_spares.csv
	@if $(ECO_MAKE) check-floorplan-cfg_top \
	    CHECK_TOP_CHANGE="CHECK_SPARES_USED=$(abspath $(ECO_CASE_DIR))/no_spares.csv CHECK_REVISION=$(ECO_REVISION)" \
	    > $(ECO_CASE_DIR)/no_spares.log 2>&1; then \
	  echo "eco-floorplan-case: the list without the used spare passed"; exit 1; fi
	@grep -q '^FAIL spares/intact: .*off the low ties' $(ECO_CASE_DIR)/no_spares.log \
	  || { cat $(ECO_CASE_DIR)/no_spares.log; echo "eco-floorplan-case: failed for another reason"; exit 1; }
	@test "$$(grep -c '^FAIL' $(ECO_CASE_DIR)/no_spares.log)" = 1 \
	  || { cat $(ECO_CASE_DIR)/no_spares.log; echo "eco-floorplan-case: more than the spare item failed"; exit 1; }
	@grep '^FAIL' $(ECO_CASE_DIR)/no_spares.log
	@echo "eco-floorplan-case: the used spare missing from the list fails as it must"

# GDS LAYERS
# The changed GDS against release 1.3's: every cell and placement the same, the top's own shapes differing on
# metal and via layers alone. A copy with one spare gate moved by a site must fail.
ECO_GDS_CASE_CELL = OAI21x1_ASAP7_75t_L
.PHONY: eco-gds-layers eco-gds-layers-case
eco-gds-layers:
	@mkdir -p $(ECO_DIR)/reports
	$(KLAYOUT) -zz -r eco/gds_layers.py -rd base=$(ECO_BASE)/final.gds -rd changed=$(ECO_FLOW)/final.gds \
	  -rd report=$(ECO_DIR)/reports/gds_layers.txt

eco-gds-layers-case: SHELL := /bin/bash
eco-gds-layers-case:
	@mkdir -p $(ECO_CASE_DIR)
	@$(KLAYOUT) -zz -r eco/gds_moved_cell.py -rd changed=$(ECO_FLOW)/final.gds -rd cell=$(ECO_GDS_CASE_CELL) \
	  -rd out=$(ECO_CASE_DIR)/moved_cell.gds
	@if $(KLAYOUT) -zz -r eco/gds_layers.py -rd base=$(ECO_BASE)/final.gds -rd changed=$(ECO_CASE_DIR)/moved_cell.gds \
	    -rd report=$(ECO_CASE_DIR)/moved_cell.txt > $(ECO_CASE_DIR)/moved_cell.log 2>&1; then \
	  echo "eco-gds-layers-case: the moved cell passed"; exit 1; fi
	@grep -q '^fault: 2 placements of cells in the top differ' $(ECO_CASE_DIR)/moved_cell.log \
	  || { cat $(ECO_CASE_DIR)/moved_cell.log; echo "eco-gds-layers-case: failed for another reason"; exit 1; }
	@grep '^FAIL' $(ECO_CASE_DIR)/moved_cell.log
	@echo "eco-gds-layers-case: the moved cell fails as it must"

# BASE
# The base layouts must be release 1.3's, DEF for DEF: eco/release_1.3.sha256 holds the sums of that release's
# final DEFs, from a clean checkout of its commit. A DEF with one coordinate changed must fail.
.PHONY: eco-base eco-base-case
eco-base:
	@cd $(BUILD) && sha256sum -c $(abspath eco/release_1.3.sha256)

eco-base-case: SHELL := /bin/bash
eco-base-case:
	@rm -rf $(ECO_CASE_DIR)/base_def && mkdir -p $(ECO_CASE_DIR)/base_def/cfg_tile/flow $(ECO_CASE_DIR)/base_def/cfg_top/flow
	@cp $(BUILD)/cfg_tile/flow/final.def $(ECO_CASE_DIR)/base_def/cfg_tile/flow/final.def
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( \10 /' $(BUILD)/cfg_top/flow/final.def > $(ECO_CASE_DIR)/base_def/cfg_top/flow/final.def
	@if $(MAKE) --no-print-directory eco-base BUILD=$(ECO_CASE_DIR)/base_def > $(ECO_CASE_DIR)/base_def.log 2>&1; then \
	  echo "eco-base-case: a moved cell passed"; exit 1; fi
	@grep -qx 'cfg_top/flow/final.def: FAILED' $(ECO_CASE_DIR)/base_def.log && grep -qx 'cfg_tile/flow/final.def: OK' $(ECO_CASE_DIR)/base_def.log \
	  || { cat $(ECO_CASE_DIR)/base_def.log; echo "eco-base-case: failed for another reason"; exit 1; }
	@echo "eco-base-case: the top's DEF with one cell moved fails as it must"

# PICTURE
# The register block's corner of the changed top, with the spare that the change used and the nets it rerouted
ECO_IMAGE_AREA = 96 4 120 24
.PHONY: eco-image
eco-image:
	@mkdir -p doc/images
	DEF=$(ECO_FLOW)/final.def MACRO_LEFS=$(TILE_LEF) IMAGE=$(abspath doc/images/eco_revision_02.png) VIEW=cells \
	  AREA="$(ECO_IMAGE_AREA)" IMAGE_HEIGHT=600 HIGHLIGHT="spare_g00_OAI21x1_0 _21118_" \
	  HIGHLIGHT_NETS="$$(tail -n +2 $(ECO_FLOW)/reports/connections.csv | cut -d, -f3 | sort -u | tr '\n' ' ')" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(ECO_DIR)/image.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/image.log; exit 1; }
