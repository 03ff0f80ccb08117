# METAL-ONLY ECO TRIAL
# A change on the spare cells of each level's final layout, routed on a copy, and sign-off's frozen check against
# that layout: the tile takes an inverter pair ahead of one register, the top moves ID[7:0] from 0x02 to 0x06.
ECO_TRIAL_DIR  = $(BUILD)/eco_trial
ECO_TRIAL_KEEP = ["base_layers", "placement"]

.PHONY: eco-trial eco-trial-cfg_tile eco-trial-cfg_top
eco-trial: eco-trial-cfg_tile eco-trial-cfg_top

# Copy of the final layout: level. The build's own files stay as they are, and a copy that changed under it is refused.
define eco_trial_copy
	@rm -rf $(ECO_TRIAL_DIR)/$(1) $(ECO_TRIAL_DIR)/$(1)_frozen $(ECO_TRIAL_DIR)/$(1)_bad_frozen
	@mkdir -p $(ECO_TRIAL_DIR)/$(1)/logs
	@for file in final.odb final.spef final.def; do \
	  test -f $(BUILD)/$(1)/flow/$$file || { echo "eco-trial-$(1): no $(BUILD)/$(1)/flow/$$file"; exit 1; }; \
	done
	@before=$$(stat -c '%n %Y %s' $(BUILD)/$(1)/flow/final.odb $(BUILD)/$(1)/flow/final.spef); \
	cp -p $(BUILD)/$(1)/flow/final.odb $(ECO_TRIAL_DIR)/$(1)/base.odb; \
	cp -p $(BUILD)/$(1)/flow/final.spef $(ECO_TRIAL_DIR)/$(1)/base.spef; \
	test "$$before" = "$$(stat -c '%n %Y %s' $(BUILD)/$(1)/flow/final.odb $(BUILD)/$(1)/flow/final.spef)" \
	  || { echo "eco-trial-$(1): the final layout changed during the copy"; exit 1; }
endef

# The edit and its route in one layout session: level, more environment
define eco_trial_session
	@echo "eco-trial-$(1): edit and route"
	@start=$$(date +%s); \
	BLOCK=$(1) BLOCK_DIR=$(BLOCK_DIR_$(1)) FLOW_LIB=$(LAYOUT_LIB) RESULTS=$(ECO_TRIAL_DIR)/$(1) THREADS=$(THREADS) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_HOME=$(FLOW_HOME) $(2) \
	$(PNR) -no_init -no_splash -threads $(THREADS) -exit scripts/eco_trial.tcl > $(ECO_TRIAL_DIR)/$(1)/logs/eco_trial.log 2>&1 \
	  || { tail -n 30 $(ECO_TRIAL_DIR)/$(1)/logs/eco_trial.log; echo "eco-trial-$(1): failed, see $(ECO_TRIAL_DIR)/$(1)/logs"; exit 1; }; \
	grep -e '^eco-trial:' -e '^ECO TRIAL' $(ECO_TRIAL_DIR)/$(1)/logs/eco_trial.log; \
	echo "eco-trial-$(1): session took $$(( $$(date +%s) - start )) s"
endef

# GDS of the trial: level, LEFs, cell drawings
define eco_trial_gds
	@$(KLAYOUT) -zz -r $(LAYOUT_LIB)/merge_gds.py -rd def_file=$(ECO_TRIAL_DIR)/$(1)/eco.def -rd out=$(ECO_TRIAL_DIR)/$(1)/eco.gds \
	  -rd lyt=$(LAYOUT_LYT) -rd lefs="$(2)" -rd cells="$(3)" > $(ECO_TRIAL_DIR)/$(1)/logs/gds.log 2>&1 \
	  || { cat $(ECO_TRIAL_DIR)/$(1)/logs/gds.log; exit 1; }
	@! grep 'not found in LEF' $(ECO_TRIAL_DIR)/$(1)/logs/gds.log || { echo "eco-trial-$(1): a cell of the DEF is missing from the LEFs"; exit 1; }
	@tail -n 1 $(ECO_TRIAL_DIR)/$(1)/logs/gds.log
endef

# Sign-off configuration of the trial: level, configuration file, DEF, then more lines (the top's tile). The frozen
# check starts from the final DEF, because sign-off's tools cannot read a database of the router's newer schema.
define eco_trial_config
	@printf '%s\n' \
	  'include = "signoff/$(1)$(OUTLINE_SUFFIX).limits.toml"' \
	  'design = "$(if $(filter cfg_top,$(1)),design.json,designs/$(1).json)"' \
	  '' \
	  '[files]' \
	  'synth = "$(BUILD)/$(1)/synth/synth.v"' \
	  'def = "$(3)"' \
	  'gds = "$(ECO_TRIAL_DIR)/$(1)/eco.gds"' \
	  $(4) \
	  '' \
	  '[frozen]' \
	  'start = "$(BUILD)/$(1)/flow/final.def"' \
	  'keep = $(ECO_TRIAL_KEEP)' \
	  'reason = "metal-only change on the spare cells of the final layout"' > $(2)
endef

ECO_TRIAL_TILE_MACRO = '' '[[macro]]' 'name = "cfg_tile"' 'lef = "$(TILE_LEF)"' 'gds = "$(TILE_GDS)"' \
  'lib = { slow = "$(TILE_LIB_SLOW)", typical = "$(TILE_LIB_TYPICAL)", fast = "$(TILE_LIB_FAST)" }'

# The frozen check alone, in a subshell with its exit status: configuration, output folder
define eco_trial_frozen
	( signoff run $(1) --only frozen -v --out $(2) > $(2).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +(pass|fail|error|note)|^figures:' $(2).log; \
	  exit $$status )
endef

eco-trial-cfg_tile:
	$(call eco_trial_copy,cfg_tile)
	$(call eco_trial_session,cfg_tile,SDC=$(cfg_tile_SDC) ECO_TRIAL_BAD=$(ECO_TRIAL_DIR)/cfg_tile/bad.def)
	$(call eco_trial_gds,cfg_tile,$(LAYOUT_LEFS),$(LAYOUT_GDS))
	$(call eco_trial_config,cfg_tile,$(ECO_TRIAL_DIR)/cfg_tile.toml,$(ECO_TRIAL_DIR)/cfg_tile/eco.def)
	@$(call eco_trial_frozen,$(ECO_TRIAL_DIR)/cfg_tile.toml,$(ECO_TRIAL_DIR)/cfg_tile_frozen) \
	  || { echo "eco-trial-cfg_tile: the trial fails the frozen check, see $(ECO_TRIAL_DIR)/cfg_tile_frozen"; exit 1; }
	@echo "eco-trial-cfg_tile: the trial passes the frozen check"
# One spare moved by a site, which the check must refuse on placement
	$(call eco_trial_config,cfg_tile,$(ECO_TRIAL_DIR)/cfg_tile_bad.toml,$(ECO_TRIAL_DIR)/cfg_tile/bad.def)
	@if $(call eco_trial_frozen,$(ECO_TRIAL_DIR)/cfg_tile_bad.toml,$(ECO_TRIAL_DIR)/cfg_tile_bad_frozen); then \
	  echo "eco-trial-cfg_tile: the frozen check passed a moved spare"; exit 1; fi
	@grep -q '^ *fail placement:' $(ECO_TRIAL_DIR)/cfg_tile_bad_frozen.log \
	  || { echo "eco-trial-cfg_tile: the moved spare failed the frozen check for another reason"; exit 1; }
	@echo "eco-trial-cfg_tile: the moved spare fails the frozen check, as it must"

eco-trial-cfg_top:
	$(call eco_trial_copy,cfg_top)
	$(call eco_trial_session,cfg_top,SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST))
	$(call eco_trial_gds,cfg_top,$(LAYOUT_LEFS) $(TILE_LEF),$(LAYOUT_GDS) $(TILE_GDS))
	$(call eco_trial_config,cfg_top,$(ECO_TRIAL_DIR)/cfg_top.toml,$(ECO_TRIAL_DIR)/cfg_top/eco.def,$(ECO_TRIAL_TILE_MACRO))
	@$(call eco_trial_frozen,$(ECO_TRIAL_DIR)/cfg_top.toml,$(ECO_TRIAL_DIR)/cfg_top_frozen) \
	  || { echo "eco-trial-cfg_top: the trial fails the frozen check, see $(ECO_TRIAL_DIR)/cfg_top_frozen"; exit 1; }
	@echo "eco-trial-cfg_top: the trial passes the frozen check"
