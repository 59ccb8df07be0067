SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
SIGNOFF_THREADS ?= 6
export TMPDIR := /tmp

include model/model.mk
include tb/bench.mk
include tests/equivalence.mk
include tests/checks.mk
include flow/flow.mk
include flow/backend.mk

SIGNOFF_CONFIG := signoff/quiraing_ecu.toml

.PHONY: help ci signoff-ci signoff-early signoff

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench, every run"
	@echo "make model-check reference model tests and case check"
	@echo "make ci-place    flow through global placement"
	@echo "make signoff     whole flow to GDS and the sign-off run"

# sign-off groups that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_THREADS)

signoff-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/5_gpl.odb --out build/signoff/early -j $(SIGNOFF_THREADS)

# the mutant proofs get the machine to themselves before the flow starts
ci:
	$(MAKE) model-check model-replay loop-equivalence loop-equivalence-selftest tm2-spacing-selftest
	$(MAKE) signoff-ci
	$(MAKE) ci-place
	$(MAKE) signoff-early check-floorplan check-floorplan-selftest reset-x reset-x-selftest
