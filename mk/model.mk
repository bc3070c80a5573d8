# PROTOCOL MODELS
RUMUR = rumur
RUMUR_FLAGS = --threads 4
MODEL_CC = gcc
MODEL_CFLAGS = -O2 -mcx16
MODEL_OUT = build/model
MODEL_TIMEOUT = 300
PROTOCOL_MODELS = connection credit_loop

$(MODEL_OUT)/%.c: model/protocol/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run past the time limit fails like a counterexample.
.PHONY: model
model: $(PROTOCOL_MODELS:%=$(MODEL_OUT)/%.verifier)
	@for name in $(PROTOCOL_MODELS); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name.verifier > $(MODEL_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired|not hit|error trace|violated' $(MODEL_OUT)/$$name.log; \
	  echo "  $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ]; then \
	    echo "model $$name failed (exit $$status), see $(MODEL_OUT)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

.PHONY: model-selftest
model-selftest:
	RUMUR='$(RUMUR)' RUMUR_FLAGS='$(RUMUR_FLAGS)' CC='$(MODEL_CC)' MODEL_CFLAGS='$(MODEL_CFLAGS)' \
	  MODEL_OUT='$(MODEL_OUT)' MODEL_TIMEOUT='$(MODEL_TIMEOUT)' bash model/protocol/selftest.sh
