# SCAN SHIFT
# Every chain of a level's routed netlist must give back its own sequence after exactly its length in the netlist,
# with no X once flushed. The top runs with the tile's netlist in all eight tiles. Reports go to check.log in each folder.
SCAN_DIR   = $(BUILD)/scan_shift
SCAN_TILE ?= $(BUILD)/cfg_tile/flow/final.v
SCAN_TOP  ?= $(BUILD)/cfg_top/flow/final.v
SCAN_CELLS = $(BENCH_CELLS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# The bad case: the middle flop of one tile chain with its SI tied low, and of another with its SE tied low
SCAN_CASE_CUT  := 5
SCAN_CASE_HOLD := 9

# Netlist copies, testbench and stimulus: level, folder, more options
define scan_netlist
	@python3 scripts/scan_shift.py prepare $(1) --tile $(SCAN_TILE) $(if $(filter cfg_top,$(1)),--top $(SCAN_TOP)) \
	  --models $(SCAN_CELLS) --out $(2) $(3)
endef

# The simulation, timed: level, folder
define scan_simulation
	@start=$$(date +%s.%N); \
	$(call simulate_netlist,$(2)/files.f,scan_shift_tb,1) > $(2)/simulation.log 2>&1 || { tail -20 $(2)/simulation.log; exit 1; }; \
	end=$$(date +%s.%N); printf 'scan-shift-%s: simulation took %.1f s\n' $(1) $$(echo "$$end - $$start" | bc)
endef

.PHONY: scan-shift scan-shift-cfg_tile scan-shift-cfg_top scan-shift-cases
scan-shift: scan-shift-cfg_tile scan-shift-cfg_top scan-shift-cases

define scan_level
scan-shift-$(1):
	$$(call scan_netlist,$(1),$$(SCAN_DIR)/$(1))
	$$(call scan_simulation,$(1),$$(SCAN_DIR)/$(1))
	@python3 scripts/scan_shift.py check --out $$(SCAN_DIR)/$(1) > $$(SCAN_DIR)/$(1)/check.log; status=$$$$?; \
	  grep -v '^PASS' $$(SCAN_DIR)/$(1)/check.log; exit $$$$status
endef
$(foreach level,cfg_tile cfg_top,$(eval $(call scan_level,$(level))))

# Passes only if the check fails on exactly the two damaged chains, for the reasons each must give
scan-shift-cases:
	$(call scan_netlist,cfg_tile,$(SCAN_DIR)/cases,--cut $(SCAN_CASE_CUT) --hold $(SCAN_CASE_HOLD))
	$(call scan_simulation,cases,$(SCAN_DIR)/cases)
	@if python3 scripts/scan_shift.py check --out $(SCAN_DIR)/cases > $(SCAN_DIR)/cases/check.log; then \
	  echo "scan-shift-cases: the damaged netlist passed"; exit 1; fi
	@grep '^FAIL' $(SCAN_DIR)/cases/check.log
	@grep -q '^FAIL chain $(SCAN_CASE_CUT): .*netlist: open after' $(SCAN_DIR)/cases/check.log \
	  && grep -q '^FAIL chain $(SCAN_CASE_HOLD): no delay .*samples wrong' $(SCAN_DIR)/cases/check.log \
	  && [ $$(grep -c '^FAIL chain' $(SCAN_DIR)/cases/check.log) -eq 2 ] \
	  || { echo "scan-shift-cases: the check failed for other reasons"; exit 1; }
	@echo "scan-shift-cases: the cut chain and the flop out of shift fail as they must"
