SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
SIGNOFF_THREADS ?= 6
FLOW_BUILD ?= build/flow
export TMPDIR := /tmp

include model/model.mk
include tb/bench.mk
include tests/equivalence.mk
include tests/checks.mk
include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk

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
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/5_gpl.odb --out build/signoff/early -j $(SIGNOFF_THREADS)

# every level from the sources to GDS, then the project's own checks of what sign-off
# does not measure beside the whole sign-off run; own misses are printed and fail
# the target once both have ended
OWN_CHECKS := clock-tree-report scan-shift reset-x tm2-spacing

.PHONY: own-checks signoff-run

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if [ $$check = reset-x ]; then args="NETLIST=$(FLOW_BUILD)/final.v"; else args=""; fi; \
	  $(MAKE) --no-print-directory $$check $$args || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff: finish power-sources
	$(MAKE) --no-print-directory -k -j 2 own-checks signoff-run

# the mutant proofs get the machine to themselves before the flow starts
ci:
	$(MAKE) model-check model-replay loop-equivalence loop-equivalence-selftest tm2-spacing-selftest
	$(MAKE) signoff-ci
	$(MAKE) ci-place
	$(MAKE) signoff-early check-floorplan check-floorplan-selftest reset-x reset-x-selftest
	$(MAKE) signoff-ci-eco
	$(MAKE) bench BENCH_RUNS=test=collisions,ties
	$(MAKE) signoff-early-eco
	$(MAKE) eco-flops BASE_NETLIST=$(FLOW_BUILD)/1_synth.v ECO_NETLIST=build/eco_flow/1_synth.v
	$(MAKE) eco-flops-selftest BASE_NETLIST=build/eco_flow/1_synth.v
