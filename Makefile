# Uturuncu-CFG: configuration loader and multicast network
BUILD   ?= build
THREADS ?= 8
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
include scripts/timing.mk
include scripts/proofs.mk
include ci.mk

clean:
	rm -rf $(BUILD)/*
