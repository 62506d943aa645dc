# ----------------------------------------------------------------------------
# model.mk
# Reference model checks and test case generation
# ----------------------------------------------------------------------------

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT  := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD := $(MODEL_ROOT)/build/model
PYTHON      ?= python3

.PHONY: cases cases-check model-check

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_ROOT)/tests/cases

cases-check:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --check --out $(MODEL_ROOT)/tests/cases --work $(MODEL_BUILD)/cases

# The second run overrides the plane's fraction bits and must fail, which
# shows that the self-check can fail.
model-check: cases-check
	$(PYTHON) $(MODEL_DIR)/check_model.py
	@mkdir -p $(MODEL_BUILD)
	@if $(PYTHON) $(MODEL_DIR)/check_model.py --inject PLANE_FRACTION=13 > $(MODEL_BUILD)/inject.log 2>&1; \
	then echo "model-check: the injected fraction error was not caught"; exit 1; \
	else echo "model-check: the injected fraction error was caught ($(MODEL_BUILD)/inject.log)"; fi
