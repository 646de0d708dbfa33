# Murphi protocol models

BUILD ?= build
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_SRC := model/murphi
MODEL_DIR := $(BUILD)/model
MODELS := messages cycle

.PHONY: model $(addprefix model-,$(MODELS))
model: $(addprefix model-,$(MODELS))

# Generate the verifier with the thread count fixed at generation time
$(MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating the $* verifier"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODELS:%=$(MODEL_DIR)/%.verifier): %.verifier: %.c
	@echo "model: compiling $(notdir $*) verifier"
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Fail on an error trace, a crash or a run past the time limit
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.verifier
	@echo "model: checking $* with $(MODEL_THREADS) threads, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	{ timeout $(MODEL_TIME_LIMIT) $< 2>&1; echo $$? > $(MODEL_DIR)/$*.status; } | tee $(MODEL_DIR)/$*.log \
	  | awk '!/states explored/ || /[0-9]000000 states explored/'; \
	status=$$(cat $(MODEL_DIR)/$*.status); \
	echo "model: $* finished with status $$status after $$(( $$(date +%s) - start )) s"; \
	test "$$status" -eq 0 && grep -q "No error found" $(MODEL_DIR)/$*.log
