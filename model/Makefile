# Protocol models

RUMUR ?= rumur
CC ?= cc
MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD_DIR ?= $(MODEL_DIR)/../build/model
MODELS := messages pipeline

# Liveness is checked by the verifier, so only a state with no rule at all is a deadlock.
RUMUR_FLAGS := --deadlock-detection stuck --threads 4
MODEL_CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

.PHONY: model $(MODELS:%=check-%)
.SECONDARY:

model: $(MODELS:%=check-%)
	@echo "model: all models pass"

$(BUILD_DIR):
	mkdir -p $@

# Generate the verifier source
$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m | $(BUILD_DIR)
	@echo "model: generating $*"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Compile the verifier
$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	@echo "model: compiling $*"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run the verifier under the time limit
$(MODELS:%=check-%): check-%: $(BUILD_DIR)/%.verifier
	@echo "model: checking $* (limit $(TIME_LIMIT) s, log $(BUILD_DIR)/$*.log)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h 'states, .* rules fired' $(BUILD_DIR)/$*.log | sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD_DIR)/$*.log; then \
	  grep -h -A2 'error trace for the error\|violated' $(BUILD_DIR)/$*.log | sed '/^$$/d; s/^[[:space:]]*/model: $*: /'; \
	  echo "model: $* FAIL, trace in $(BUILD_DIR)/$*.log"; exit 1; \
	else \
	  echo "model: $* pass in $$((end - start)) s"; \
	fi
