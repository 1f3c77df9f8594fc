# ============================================================================
# model.mk : generate, compile and run the Murphi models
# ============================================================================

MODEL_SRC   := model
MODEL_OUT   := build/model
MODEL_CC    := cc -O2 -mcx16
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_LIMIT := 300

# ---------------------------------------------------------------- configurations
# Each configuration is a copy of one model with some constants rewritten.
MODEL_RUNS := messages_reset messages_flush pipeline

messages_reset_FROM := rxs_messages.m
messages_reset_EDIT := s/^  MAX_RESETS      : .*/  MAX_RESETS      : 2;/

messages_flush_FROM := rxs_messages.m
messages_flush_EDIT := s/^  MAX_RESETS      : .*/  MAX_RESETS      : 0;/;s/^  FLUSH           : .*/  FLUSH           : true;/

pipeline_FROM := rxs_pipeline.m
pipeline_EDIT :=

# The written rules of the specification, each expected to fail
MODEL_WRITTEN := written_short written_chain written_flush pipeline_seen pipeline_chain

written_short_FROM := rxs_messages.m
written_short_EDIT := s/^  MAX_RESETS      : .*/  MAX_RESETS      : 0;/;s/^  SHORT_RULE      : .*/  SHORT_RULE      : false;/

written_chain_FROM := rxs_messages.m
written_chain_EDIT := s/^  MAX_RESETS      : .*/  MAX_RESETS      : 0;/;s/^  READY_CHAIN     : .*/  READY_CHAIN     : false;/

written_flush_FROM := rxs_messages.m
written_flush_EDIT := s/^  MAX_RESETS      : .*/  MAX_RESETS      : 0;/;s/^  FLUSH           : .*/  FLUSH           : true;/;s/^  DISABLED_PARKS  : .*/  DISABLED_PARKS  : false;/

pipeline_seen_FROM := rxs_pipeline.m
pipeline_seen_EDIT := s/^  PARK_SEES_RESPONSE : .*/  PARK_SEES_RESPONSE : false;/

pipeline_chain_FROM := rxs_pipeline.m
pipeline_chain_EDIT := s/^  READY_CHAIN     : .*/  READY_CHAIN     : false;/

# ---------------------------------------------------------------- build
$(MODEL_OUT)/%.m: $(MODEL_SRC)/rxs_messages.m $(MODEL_SRC)/rxs_pipeline.m
	mkdir -p $(MODEL_OUT)
	sed -e '$($*_EDIT)' $(MODEL_SRC)/$($*_FROM) > $@
	grep -q . $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# ---------------------------------------------------------------- run
# A run passes only when the verifier exits 0 within the limit and says so.
.PHONY: model model-written
.SECONDARY:

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.bin)
	@set -e; for run in $(MODEL_RUNS); do \
	  echo "model $$run"; \
	  /usr/bin/time -f "$$run %e s %M kB" timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$run.bin \
	    > $(MODEL_OUT)/$$run.log 2>&1 || { tail -40 $(MODEL_OUT)/$$run.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_OUT)/$$run.log; \
	  grep -A2 "State Space Explored" $(MODEL_OUT)/$$run.log | tail -1; \
	  tail -1 $(MODEL_OUT)/$$run.log; \
	done

model-written: $(MODEL_WRITTEN:%=$(MODEL_OUT)/%.bin)
	@set -e; for run in $(MODEL_WRITTEN); do \
	  echo "model $$run (must fail)"; \
	  if timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$run.bin > $(MODEL_OUT)/$$run.log 2>&1; then \
	    echo "$$run passed, expected a counterexample"; exit 1; fi; \
	  grep -E "failed|violated|deadlock" $(MODEL_OUT)/$$run.log | head -2; \
	  grep -q -E "failed|violated|deadlock" $(MODEL_OUT)/$$run.log; \
	done
