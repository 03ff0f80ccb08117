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

# The parser's write check against the tile ingress's own flit checks, on all values of a beat. The ingress is read
# as it is, with its input register cut so that its flit is a free input. The dictionary count and the link kind,
# which dispatch also checks, stay outside the proof, because in the token section the parser sends only token
# flits, and only after the four dictionary flits of the image on every link.
define beat_writes_miter
module beat_writes_miter (
  input  wire [511:0] beat,
  output wire         writes_top,
  output wire         writes_tile
);

  wire [3:0] flit_writes;

  cfg_top_beat_writes u_top (
    .beat   (beat),
    .writes (writes_top)
  );

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_tile
      wire       header_bad;
      wire [5:0] live;

      cfg_tile_ingress u_ingress (
        .in_data       (beat[128*q +: 128]),
        .in_header_bad (header_bad),
        .in_live       (live)
      );

      assign flit_writes[q] = ~header_bad & (|live);
    end
  endgenerate

  assign writes_tile = |flit_writes;

endmodule
endef

$(PROOF_DIR):
	@mkdir -p $@

$(PROOF_DIR)/beat_writes_miter.v: scripts/proofs.mk | $(PROOF_DIR)
	$(file > $@,$(beat_writes_miter))

# One proof of the write check: the parser's file, the ingress file, the log
prove_beat_writes = $(PROOF_YOSYS) -p "read_verilog -lib rtl/cfg_clock_gate.v; read_verilog $(2); proc; \
  expose -input cfg_tile_ingress/in_data; expose cfg_tile_ingress/in_header_bad cfg_tile_ingress/in_live; \
  read_verilog $(1) $(PROOF_DIR)/beat_writes_miter.v; hierarchy -check -top beat_writes_miter; proc; flatten; opt_clean; \
  select -assert-none t:*ff* t:*latch* t:cfg_clock_gate; check -assert; \
  sat -timeout 50 -show-ports -prove writes_top writes_tile -verify" > $(3) 2>&1

.PHONY: prove-beat-writes prove-beat-writes-case
prove-beat-writes: $(PROOF_DIR)/beat_writes_miter.v
	@$(call prove_beat_writes,rtl/cfg_top_beat_writes.v,rtl/cfg_tile_ingress.v,$(PROOF_DIR)/beat_writes.log) \
	  || { grep -E 'ERROR|FAIL|TIMEOUT' $(PROOF_DIR)/beat_writes.log; echo "prove-beat-writes: FAIL"; exit 1; }
	@grep -q 'no model found: SUCCESS' $(PROOF_DIR)/beat_writes.log || { echo "prove-beat-writes: no verdict"; exit 1; }
	@echo "prove-beat-writes: a beat writes exactly when one of its four flits passes the tile ingress's own checks"

# A copy that lets a count of 7 through: the proof must find a beat that the tiles drop
prove-beat-writes-case: $(PROOF_DIR)/beat_writes_miter.v
	@sed 's/ | (count == 3.d7)//' rtl/cfg_top_beat_writes.v > $(PROOF_DIR)/beat_writes_count_seven.v
	@! cmp -s rtl/cfg_top_beat_writes.v $(PROOF_DIR)/beat_writes_count_seven.v || { echo "prove-beat-writes-case: the edit changed nothing"; exit 1; }
	@if $(call prove_beat_writes,$(PROOF_DIR)/beat_writes_count_seven.v,rtl/cfg_tile_ingress.v,$(PROOF_DIR)/beat_writes_count_seven.log); then \
	  echo "prove-beat-writes-case: the proof passed with a count of 7 let through"; exit 1; fi
	@grep -q 'model found: FAIL' $(PROOF_DIR)/beat_writes_count_seven.log || { echo "prove-beat-writes-case: failed for another reason"; exit 1; }
	@echo "prove-beat-writes-case: with a count of 7 let through the proof finds a counterexample as it must"
