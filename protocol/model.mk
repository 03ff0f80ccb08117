# PROTOCOL MODELS
MODEL_DIR     = $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_RUN     = RUMUR=$(RUMUR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) protocol/run_model.sh

LINK_MODEL   = protocol/link_commit.m
COMMIT_MODEL = protocol/commit_loop.m
PARSER_MODEL = protocol/parser_commit.m

.PHONY: model model-tools model-check model-mutants

model: model-check model-mutants

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install it with 'apt-get install -y rumur'" >&2; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc not found" >&2; exit 1; }

model-check: model-tools
	$(MODEL_RUN) $(MODEL_DIR) $(LINK_MODEL)
	$(MODEL_RUN) $(MODEL_DIR) $(COMMIT_MODEL)
	$(MODEL_RUN) $(MODEL_DIR) $(PARSER_MODEL)

# Each mutant breaks one protocol rule in a copy of its model, and must fail with the messages listed.

# LINK AND COMMIT MESSAGES
model-mutants: model-tools
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) CREDITS "DEPTH + 1" \
	  "credits stay within the ingress FIFO depth"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) CREDIT_ON_POP false \
	  "flit arrived at a full ingress FIFO"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) ENDS_BEFORE_NEXT false \
	  "flit of the next image passed an end flit on the link"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) HOLD_AFTER_END false \
	  "PE write of an image that does not own the shadow contexts" \
	  "end flit taken while the tile waits for commit or abort"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) DONE_WAITS_WORDS false \
	  "PE write of an image that does not own the shadow contexts" \
	  "active contexts hold exactly the last committed image at every PE"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) DONE_IGNORES_FIFO false \
	  "every image is decided and its decision delivered"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) WAIT_ALL_LOW false \
	  "second decision for one image"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) ERROR_DECIDES false \
	  "decision differs from the image's verdict and tile errors"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) PULSE_ONE_CYCLE false \
	  "commit or abort reached a tile that is not done" \
	  "commit or abort reached a tile done for another image"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) COMMIT_SAME_CYCLE false \
	  "active contexts hold exactly the last committed image at every PE"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(LINK_MODEL) LAST_TOKENS 1 \
	  "active contexts hold exactly the last committed image at every PE"

# COMMIT LOOP
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(COMMIT_MODEL) HOLD_AFTER_END false \
	  "a PE port offers only words of the image after the last commit or abort"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(COMMIT_MODEL) WAIT_ALL_LOW false \
	  "second pe_commit for one image"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(COMMIT_MODEL) ARM_LOW_CYCLES 2 \
	  "every image is decided and settled"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(COMMIT_MODEL) ERROR_DECIDES false \
	  "decision differs from the tiles' errors"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(COMMIT_MODEL) SWAP_ON_ABORT true \
	  "pe_commit for an image that was not committed"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(COMMIT_MODEL) END_BEFORE_LAST false \
	  "pe_commit later than its cycle count after the last write"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(COMMIT_MODEL) RESET_SKEW true \
	  "pe_commit in the same cycle at every tile"

# PARSER TO COMMIT
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(PARSER_MODEL) HOLD_WRITING_BEAT false \
	  "pe_commit later than its cycle count after the last write" \
	  "end flit taken after the image's last word reached its port"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(PARSER_MODEL) TRAILER_WAITS_LAST true \
	  "the image is committed"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(PARSER_MODEL) END_AFTER_TRAILER 5 \
	  "end flit taken after the image's last word reached its port"
	$(MODEL_RUN) $(MODEL_DIR)/mutants $(PARSER_MODEL) END_AFTER_TRAILER 6 \
	  "pe_commit later than its cycle count after the last write"
