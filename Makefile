# Uturuncu-CFG: configuration loader and multicast network
BUILD   ?= build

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
