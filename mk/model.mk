MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 1
MODELS := flc_messages flc_pipeline
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model model-as-written model-test rumur

rumur:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }

$(MODEL_DIR)/%: model/murphi/%.m | rumur
	mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

# every model must finish with no error
model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@status=0; \
	for name in $(MODELS); do \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "PASS $$name: $$(grep -E '[0-9]+ states' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name (exit $$rc), see $(MODEL_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# the rules as first written must still give their counterexamples
model-as-written: | rumur
	mkdir -p $(MODEL_DIR)
	sed 's/FIXED_RESET_DRAIN: true;/FIXED_RESET_DRAIN: false;/' model/murphi/flc_messages.m > $(MODEL_DIR)/flc_messages_written.m
	sed 's/FIXED_ANSWER_FIRST: true;/FIXED_ANSWER_FIRST: false;/' model/murphi/flc_pipeline.m > $(MODEL_DIR)/flc_pipeline_written.m
	@status=0; \
	for name in flc_messages_written flc_pipeline_written; do \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error trace for" $(MODEL_DIR)/$$name.log; then \
	    echo "FOUND $$name: $$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name gave no counterexample (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status

model-test:
	python3 -m pytest -q tests/test_model.py
