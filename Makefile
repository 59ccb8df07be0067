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
	@echo "make signoff     base and ECO layouts, both sign-off runs, own checks and hand-off views"

# sign-off groups that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_THREADS)

signoff-early: ci-place
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/5_gpl.odb --out build/signoff/early -j $(SIGNOFF_THREADS)

# every level from the sources to GDS, then the project's own checks of what sign-off
# does not measure beside the whole sign-off run; own misses are printed and fail
# the target once both have ended
OWN_CHECKS := clock-tree-report scan-shift reset-x tm2-spacing antenna-strict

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

# The two sign-off runs take about 25 GB each at their peak, so the ECO's run
# follows the base's: run beside each other, the kernel stopped one of them for
# lack of memory. The ECO layout is made beside the base's run, after the base's
# own checks.
signoff: finish power-sources
	$(MAKE) --no-print-directory -k -j 2 signoff-run base-checks-and-eco; status=$$?; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

.PHONY: base-checks-and-eco

base-checks-and-eco:
	$(MAKE) --no-print-directory own-checks; status=$$?; \
	$(MAKE) --no-print-directory eco-layout && exit $$status

# the functional change on the routed base: its sign-off run beside its own checks,
# then the hand-off views of both revisions, which are built whatever the checks found
ECO_CHECKS_DIR := build/checks_eco
ECO_CHECKS_ENV = FLOW_BUILD=$(ECO_FLOW_BUILD) CLOCK_TREE_DB=$(ECO_FLOW_BUILD)/final.odb FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC=$(FLOW_SDC) TMPDIR=/tmp TERM=xterm QT_QPA_PLATFORM=offscreen

.PHONY: signoff-eco signoff-run-eco own-checks-eco views

signoff-eco: eco-layout
	$(MAKE) --no-print-directory -k -j 2 signoff-run-eco own-checks-eco; status=$$?; \
	$(MAKE) --no-print-directory views && exit $$status

signoff-run-eco:
	signoff run signoff/quiraing_ecu_eco.toml -D eco=$(ECO_FLOW_BUILD) -D base=$(FLOW_BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# the own checks on the ECO's layout, in their own folder beside the base's
own-checks-eco:
	@failed=""; \
	$(ECO_CHECKS_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit scripts/clock_tree_report.tcl \
	  > $(ECO_FLOW_BUILD)/logs/clock_tree_report.log 2>&1 || failed="$$failed clock-tree-report"; \
	tail -n 20 $(ECO_FLOW_BUILD)/logs/clock_tree_report.log; \
	$(MAKE) --no-print-directory scan-shift CHECKS_DIR=$(ECO_CHECKS_DIR) NETLIST=$(ECO_FLOW_BUILD)/final.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory reset-x CHECKS_DIR=$(ECO_CHECKS_DIR) NETLIST=$(ECO_FLOW_BUILD)/final.v || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory tm2-spacing GDS=$(ECO_FLOW_BUILD)/final.gds || failed="$$failed tm2-spacing"; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_FLOW_BUILD)/final.gds ANTENNA_DIR=$(ECO_CHECKS_DIR)/antenna_strict || failed="$$failed antenna-strict"; \
	$(MAKE) --no-print-directory eco-flops BASE_NETLIST=$(FLOW_BUILD)/final.v ECO_NETLIST=$(ECO_FLOW_BUILD)/final.v || failed="$$failed eco-flops"; \
	$(MAKE) --no-print-directory supply-grid SUPPLY_BASE=$(FLOW_BUILD)/final.odb SUPPLY_CHANGED=$(ECO_FLOW_BUILD)/final.odb || failed="$$failed supply-grid"; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO failed:$$failed"; exit 1; fi

# hand-off views of the base and of the ECO
views:
	$(MAKE) --no-print-directory -k handoff handoff-eco

# the mutant proofs get the machine to themselves before the flow starts
ci:
	$(MAKE) model-check model-replay loop-equivalence loop-equivalence-selftest tm2-spacing-selftest antenna-strict-selftest wire-bridge-selftest reset-skew
	$(MAKE) signoff-ci
	$(MAKE) ci-place
	$(MAKE) signoff-early check-floorplan check-floorplan-selftest supply-grid-selftest reset-x reset-x-selftest
	$(MAKE) signoff-ci-eco
	$(MAKE) bench BENCH_RUNS=test=collisions,ties
	$(MAKE) signoff-early-eco
	$(MAKE) eco-flops BASE_NETLIST=$(FLOW_BUILD)/1_synth.v ECO_NETLIST=build/eco_flow/1_synth.v
	$(MAKE) eco-flops-selftest BASE_NETLIST=build/eco_flow/1_synth.v
