# Protocol models

MODEL_DIR := build/model
MODEL_NAMES := mte_message mte_seq_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%)

# translate each model to C
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@echo "model: translating $<"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --value-type int16_t --output $@ $<

# build the verifier
$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model: compiling $<"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run every verifier, even after a failure, so that one make gives all verdicts.
# A time-out counts as a failure because the model then needs cutting down.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  echo "model: running $$name (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) ./$(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, timed out after $$seconds s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | sed "s/^/model: $$name: /"; \
	    echo "model: $$name FAILED after $$seconds s, trace in $(MODEL_DIR)/$$name.log"; failed="$$failed $$name"; \
	  else \
	    echo "model: $$name passed in $$seconds s"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failing:$$failed"; exit 1; fi; \
	echo "model: all models passed"
