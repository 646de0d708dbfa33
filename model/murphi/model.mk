# Murphi protocol models

BUILD ?= build
PYTHON ?= python3
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_DIR := $(BUILD)/model
MODEL_CASES := $(sort $(wildcard tests/cases/murphi_*.case))
MODEL_RUN := $(PYTHON) model/murphi/run_model.py --build $(MODEL_DIR) --rumur $(RUMUR) --cc $(MODEL_CC) \
	--threads $(MODEL_THREADS) --time-limit $(MODEL_TIME_LIMIT)

.PHONY: model model-messages model-cycle model-cases
model: model-messages model-cycle model-cases

model-messages model-cycle: model-%:
	$(MODEL_RUN) model/murphi/$*.m

# Every case must fail with its expected message
model-cases:
	@test -n "$(MODEL_CASES)" || { echo "model: no cases in tests/cases"; exit 1; }
	$(MODEL_RUN) $(MODEL_CASES)
