MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: model-check cases

model-check:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) test_model.py
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) make_cases.py --check

cases:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) make_cases.py
