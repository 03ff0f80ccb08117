# Uturuncu-CFG: configuration loader and multicast network

# OUTLINE
# Both outlines build from one checkout and one synthesis script: the stacks outline into build/, the row outline into
# build/rows/, with the same level names. A level's settings and stage scripts stand in flow/LEVEL for the stacks and
# in flow/LEVEL_rows for the rows, whose settings start from the stacks' and whose missing stages are the stacks' own.
OUTLINE ?= stacks
ifeq ($(OUTLINE),rows)
BUILD   ?= build/rows
else ifneq ($(OUTLINE),stacks)
$(error OUTLINE is stacks or rows, not $(OUTLINE))
endif
BUILD   ?= build
OUTLINE_SUFFIX := $(if $(filter rows,$(OUTLINE)),_rows)
OUTLINE_MAKE   := make$(if $(OUTLINE_SUFFIX), OUTLINE=$(OUTLINE))
export OUTLINE
$(foreach level,cfg_tile cfg_top,$(eval BLOCK_DIR_$(level) := flow/$(level)$(OUTLINE_SUFFIX)) \
  $(eval BLOCK_SETUP_$(level) := $(sort flow/$(level)/setup.tcl flow/$(level)$(OUTLINE_SUFFIX)/setup.tcl)))

# GRADES
# The row outline is signed off at 1.5 GHz alone, so the tile's view is held to that grade's period
ifeq ($(OUTLINE),rows)
VIEW_PERIOD_PS ?= 666.667
endif

# THREADS
# A layout repeats exactly only at the thread count that it ran with, and every recorded run used 4, so every
# synthesis, layout and analysis rule, CI and the sign-off rule run at 4.
ifneq ($(filter command line environment,$(origin THREADS)),)
ifneq ($(THREADS),4)
$(warning THREADS=$(THREADS) is ignored: the layouts repeat exactly only at 4 threads, the count of the recorded runs)
endif
endif
override THREADS := 4
export THREADS

.PHONY: all rtl bench model synth place route signoff ci clean
all: final-cfg_tile final-cfg_top

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/reset.mk
include protocol/model.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/layout_checks.mk
include scripts/power_checks.mk
include scripts/power_table.mk
include scripts/stage_power.mk
include scripts/timing.mk
include scripts/clock_insertion.mk
include scripts/proofs.mk
include scripts/signoff.mk
include ci.mk
include scripts/views.mk
include scripts/eco_trial.mk

clean:
	rm -rf $(BUILD)/*
