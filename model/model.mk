MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: model-check cases model-replay

model-check:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) test_model.py
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) make_cases.py --check

cases:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) make_cases.py

# cache replay of the strip workload; fails above 9 cycles per block
model-replay:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) cache_replay.py
