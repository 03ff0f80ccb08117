# SIGN-OFF
# From an empty build folder: both outlines built to GDS with their views, side by side, all six configurations signed
# off whole (each tile before its top, the three pairs side by side), and every own check of both outlines. The record
# goes to runs/make_signoff.rst, and runs/signoff.csv is renewed from the six runs.
.PHONY: signoff
signoff:
	@test "$(OUTLINE)" = stacks || { echo "make signoff covers both outlines: run it without OUTLINE"; exit 1; }
	BUILD=$(BUILD) SIGNOFF=$(SIGNOFF) bash scripts/signoff.sh

# COMMITTED COPIES
# Sign-off's rebuilt check holds the committed spare lists and supply sources to the build's. These targets copy the
# build's over them, for the outline in hand, and start no layout or view run.
define committed_copy
	@test -s $(1) || { echo "$@: $(1) is missing, run $(OUTLINE_MAKE) $(3) first"; exit 1; }
	@if cmp -s $(1) $(2); then echo "$@: $(2) is unchanged"; else cp $(1) $(2) && echo "$@: $(2) copied from $(1)"; fi
endef

.PHONY: supply-sources spare-lists
supply-sources:
	$(call committed_copy,$(BUMP_OUT)/cfg_top_sources.toml,signoff/cfg_top$(OUTLINE_SUFFIX)_power.toml,bump-cfg_top)

spare-lists:
	$(call committed_copy,$(VIEWS_OUT)/cfg_tile/cfg_tile_spares.csv,doc/spares_cfg_tile$(OUTLINE_SUFFIX).csv,views)
	$(call committed_copy,$(VIEWS_OUT)/cfg_top/cfg_top_spares.csv,doc/spares_cfg_top$(OUTLINE_SUFFIX).csv,views)

# RELEASE 1.5 LAYOUTS
# Holds the stacks outline's final DEFs to those of release 1.5, whose sums runs/release_1.5_final_def.sha256 holds.
# Release 1.6 (commit 545cdec) carries release 1.5's stacks layouts and runs it in make signoff and CI; the stacks top
# laid out after it is a new layout, so neither runs it now. The case is the tile's DEF with its first logic cell moved
# by one site (54 nm), which must fail.
RELEASE_SUMS     := runs/release_1.5_final_def.sha256
STACKS_SUMS_DIR  ?= $(BUILD)
STACKS_SUMS_CASE  = $(BUILD)/stacks_sums_case

.PHONY: check-stacks-sums check-stacks-sums-case
check-stacks-sums:
	@test "$(OUTLINE)" = stacks || { echo "check-stacks-sums: FAIL, the sums are the stacks outline's, not $(OUTLINE)'s"; exit 1; }
	@cd $(STACKS_SUMS_DIR) && sha256sum --strict -c $(abspath $(RELEASE_SUMS)) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-stacks-sums: PASS, the final DEFs in $(STACKS_SUMS_DIR) are release 1.5's"; \
	  else echo "check-stacks-sums: FAIL, the final DEFs in $(STACKS_SUMS_DIR) are not release 1.5's"; fi; exit $$status

check-stacks-sums-case:
	@rm -rf $(STACKS_SUMS_CASE) && mkdir -p $(STACKS_SUMS_CASE)/cfg_tile/flow $(STACKS_SUMS_CASE)/cfg_top/flow
	@test -s $(BUILD)/cfg_tile/flow/final.def || { echo "check-stacks-sums-case: no $(BUILD)/cfg_tile/flow/final.def"; exit 1; }
	@awk 'BEGIN { moved = 0 } /^COMPONENTS/ { in_components = 1 } \
	  in_components && !moved && / PLACED / && !/ SOURCE DIST / && match($$0, /\( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " at[1] + 54 " " at[2] " )" substr($$0, RSTART + RLENGTH); moved = 1; \
	    print "moved " $$2 " by 54 nm" > "/dev/stderr" } { print }' \
	  $(BUILD)/cfg_tile/flow/final.def > $(STACKS_SUMS_CASE)/cfg_tile/flow/final.def
	@ln -s $(abspath $(BUILD)/cfg_top/flow/final.def) $(STACKS_SUMS_CASE)/cfg_top/flow/final.def
	@if $(MAKE) --no-print-directory check-stacks-sums STACKS_SUMS_DIR=$(STACKS_SUMS_CASE) > $(STACKS_SUMS_CASE)/check.log 2>&1; then \
	  cat $(STACKS_SUMS_CASE)/check.log; echo "check-stacks-sums-case: a tile with a moved cell passed"; exit 1; fi
	@grep -qx 'cfg_tile/flow/final.def: FAILED' $(STACKS_SUMS_CASE)/check.log && grep -qx 'cfg_top/flow/final.def: OK' $(STACKS_SUMS_CASE)/check.log \
	  || { cat $(STACKS_SUMS_CASE)/check.log; echo "check-stacks-sums-case: failed for another reason"; exit 1; }
	@cat $(STACKS_SUMS_CASE)/check.log
	@echo "check-stacks-sums-case: a tile with a moved cell fails, as it must"
