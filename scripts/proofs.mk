# PROOFS
# The shift and capture constraints leave hold into the reset synchronizers' first stages unchecked, because in test
# mode the reset muxes pass the ports. The proof: with test_mode at 1, both domain resets equal their ports whatever
# the synchronizers hold, and every other output of the reset block is a register of these two.
PROOF_DIR  = $(BUILD)/proofs
PROOF_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
PROOF_YOSYS ?= yosys

# One proof of the reset block: its file, the log
prove_reset_bypass = $(PROOF_YOSYS) -p "$(foreach lib,$(PROOF_LIBS),read_liberty -ignore_miss_func $(lib);) \
  read_verilog rtl/cfg_sync.v rtl/cfg_reset_mux.v $(1); hierarchy -top cfg_top_reset; flatten; proc; opt_clean; \
  sat -seq 1 -set test_mode 1 -prove core_rst_n rst_n -prove axi_domain_rst_n axi_rst_n -verify" > $(2) 2>&1

.PHONY: prove-reset-bypass prove-reset-bypass-case
prove-reset-bypass:
	@mkdir -p $(PROOF_DIR)
	@$(call prove_reset_bypass,rtl/cfg_top_reset.v,$(PROOF_DIR)/reset_bypass.log) \
	  || { grep -E 'ERROR|FAIL' $(PROOF_DIR)/reset_bypass.log; echo "prove-reset-bypass: FAIL"; exit 1; }
	@grep -q 'SUCCESS' $(PROOF_DIR)/reset_bypass.log || { echo "prove-reset-bypass: no verdict"; exit 1; }
	@echo "prove-reset-bypass: in test mode both domain resets follow their ports, whatever the synchronizers hold"

# The muxes' select tied to 0 in a copy: the proof must fail
prove-reset-bypass-case:
	@mkdir -p $(PROOF_DIR)
	@sed 's/\.select_port          (test_mode)/.select_port          (1'"'"'b0)/' rtl/cfg_top_reset.v > $(PROOF_DIR)/reset_no_bypass.v
	@! cmp -s rtl/cfg_top_reset.v $(PROOF_DIR)/reset_no_bypass.v || { echo "prove-reset-bypass-case: the edit changed nothing"; exit 1; }
	@if $(call prove_reset_bypass,$(PROOF_DIR)/reset_no_bypass.v,$(PROOF_DIR)/reset_no_bypass.log); then \
	  echo "prove-reset-bypass-case: the proof passed without the bypass"; exit 1; fi
	@grep -q 'model found: FAIL' $(PROOF_DIR)/reset_no_bypass.log || { echo "prove-reset-bypass-case: failed for another reason"; exit 1; }
	@echo "prove-reset-bypass-case: without the bypass the proof fails as it must"
