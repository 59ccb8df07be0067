CHECKS_DIR ?= build/checks
CHECKS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_SRAM_MODELS := $(CHECKS_KIT_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(CHECKS_KIT_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECKS_KIT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(CHECKS_KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECKS_KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECKS_ICARUS := iverilog -g2012 -DFUNCTIONAL
CHECKS_TIMEOUT := timeout 900
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: supply-grid supply-grid-selftest reset-x reset-x-selftest reset-skew scan-shift scan-shift-selftest tm2-spacing tm2-spacing-selftest wire-bridge-selftest

# Flops get a Q delay of 100 ps for netlist runs. With the kit's zero-delay models,
# a flop behind a longer clock buffer chain otherwise samples the new Q of a flop
# clocked by the same edge.
CHECKS_CELLS := $(CHECKS_DIR)/sg13g2_stdcell_q_delay.v

$(CHECKS_CELLS): $(CHECKS_KIT_CELLS)/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
	  -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' $< > $@.new
	@test $$(grep -c 'buf #(0.1) (Q, ' $@.new) -gt 10 || { echo "no flop outputs found in $<"; exit 1; }
	mv $@.new $@

# four-state reset
RESET_X_DIR := $(CHECKS_DIR)/reset_x
ifeq ($(NETLIST),)
RESET_X_DESIGN = $(CHECKS_KIT_CELLS)/sg13g2_udp.v $(CHECKS_KIT_CELLS)/sg13g2_stdcell.v $(CHECKS_RTL)
else
RESET_X_DESIGN = $(CHECKS_KIT_CELLS)/sg13g2_udp.v $(CHECKS_CELLS) $(NETLIST)
endif

# arguments: run name, design files
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@rm -f $(RESET_X_DIR)/$(1).vvp $(RESET_X_DIR)/$(1).log
	$(CHECKS_ICARUS) -s reset_x_tb -o $(RESET_X_DIR)/$(1).vvp tests/reset_x/reset_x_tb.sv $(CHECKS_SRAM_MODELS) $(2) \
	  > $(RESET_X_DIR)/$(1).build.log 2>&1 || { grep -v -e sorry -e warning $(RESET_X_DIR)/$(1).build.log | head -20; exit 1; }
	-$(CHECKS_TIMEOUT) vvp -n $(RESET_X_DIR)/$(1).vvp > $(RESET_X_DIR)/$(1).log 2>&1
	@grep -v '$$finish' $(RESET_X_DIR)/$(1).log | tail -n 12
endef

reset-x: $(if $(NETLIST),$(CHECKS_CELLS))
	$(call reset_x_run,design,$(RESET_X_DESIGN))
	@grep -q '^RESET-X PASS' $(RESET_X_DIR)/design.log

# two broken copies: the reset synchronizers without their asynchronous reset, and
# frame_ctrl with done left out of its reset
reset-x-selftest:
	@mkdir -p $(RESET_X_DIR)/broken_sync $(RESET_X_DIR)/broken_done
	sed -e 's/ or negedge rst_async_n//' -e "s/if (!rst_async_n)/if (1'b0)/" rtl/reset_sync.sv > $(RESET_X_DIR)/broken_sync/reset_sync.sv
	sed '/if (!rst_n) begin/{n;/^ *done <= 1.b0;$$/d}' rtl/frame_ctrl.sv > $(RESET_X_DIR)/broken_done/frame_ctrl.sv
	@! cmp -s rtl/reset_sync.sv $(RESET_X_DIR)/broken_sync/reset_sync.sv || { echo "reset_sync.sv was not changed"; exit 1; }
	@! cmp -s rtl/frame_ctrl.sv $(RESET_X_DIR)/broken_done/frame_ctrl.sv || { echo "frame_ctrl.sv was not changed"; exit 1; }
	$(call reset_x_run,broken_sync,$(CHECKS_KIT_CELLS)/sg13g2_udp.v $(CHECKS_KIT_CELLS)/sg13g2_stdcell.v \
	  $(subst rtl/reset_sync.sv,$(RESET_X_DIR)/broken_sync/reset_sync.sv,$(CHECKS_RTL)))
	@grep -q '^RESET-X FAIL: [1-9][0-9]* unknown' $(RESET_X_DIR)/broken_sync.log \
	  || { echo "reset-x passed the reset synchronizers without reset"; exit 1; }
	$(call reset_x_run,broken_done,$(CHECKS_KIT_CELLS)/sg13g2_udp.v $(CHECKS_KIT_CELLS)/sg13g2_stdcell.v \
	  $(subst rtl/frame_ctrl.sv,$(RESET_X_DIR)/broken_done/frame_ctrl.sv,$(CHECKS_RTL)))
	@grep -q '^RESET-X FAIL: [1-9][0-9]* unknown' $(RESET_X_DIR)/broken_done.log \
	  || { echo "reset-x passed done without reset"; exit 1; }
	@echo "reset-x failed on both broken copies, as expected"

# reset assertion that reaches some flops before the others, RTL only
RESET_SKEW_DIR := $(CHECKS_DIR)/reset_skew
RESET_SKEW_CASES := config status

reset-skew:
	@mkdir -p $(RESET_SKEW_DIR)
	@rm -f $(RESET_SKEW_DIR)/reset_skew.vvp $(RESET_SKEW_DIR)/*.log
	$(CHECKS_ICARUS) -s reset_skew_tb -o $(RESET_SKEW_DIR)/reset_skew.vvp $(CHECKS_SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v \
	  $(CHECKS_RTL) tests/reset_skew/reset_skew_tb.sv \
	  > $(RESET_SKEW_DIR)/build.log 2>&1 || { grep -v -e sorry -e warning $(RESET_SKEW_DIR)/build.log | head -20; exit 1; }
	@failed=0; \
	for case in $(RESET_SKEW_CASES); do \
	  timeout 60 vvp -n $(RESET_SKEW_DIR)/reset_skew.vvp +case=$$case > $(RESET_SKEW_DIR)/$$case.log 2>&1; \
	  grep -v -e '$$finish' -e '^RESET-SKEW' $(RESET_SKEW_DIR)/$$case.log | tail -n 8; \
	  result=$$(grep -m 1 "^RESET-SKEW \(PASS\|FAIL\)" $(RESET_SKEW_DIR)/$$case.log); \
	  if [ "$$result" != "RESET-SKEW PASS: $$case" ]; then \
	    failed=1; result="$${result:-RESET-SKEW FAIL: $$case: no result}"; \
	  fi; \
	  echo "$$result"; \
	done; \
	exit $$failed

# scan shift through every chain
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
SCAN_NETLIST = $(or $(NETLIST),$(if $(SCAN_DB),$(SCAN_SHIFT_DIR)/from_db.v,$(FLOW_BUILD)/final.v))

$(SCAN_SHIFT_DIR)/from_db.v: $(SCAN_DB)
	@mkdir -p $(SCAN_SHIFT_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $@ > $(SCAN_SHIFT_DIR)/write_netlist.tcl
	openroad -no_init -exit $(SCAN_SHIFT_DIR)/write_netlist.tcl > $(SCAN_SHIFT_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(SCAN_SHIFT_DIR)/write_netlist.log; exit 1; }

# arguments: run name, netlist
define scan_shift_run
	@mkdir -p $(SCAN_SHIFT_DIR)
	@rm -f $(SCAN_SHIFT_DIR)/$(1).vvp $(SCAN_SHIFT_DIR)/$(1).log $(SCAN_SHIFT_DIR)/$(1).args
	python3 tests/scan_shift/trace_chains.py $(2) --plusargs $(SCAN_SHIFT_DIR)/$(1).args --members $(SCAN_SHIFT_DIR)/$(1).members \
	  > $(SCAN_SHIFT_DIR)/$(1).trace 2>&1; status=$$?; cat $(SCAN_SHIFT_DIR)/$(1).trace; exit $$status
	$(CHECKS_ICARUS) -s scan_shift_tb -o $(SCAN_SHIFT_DIR)/$(1).vvp tests/scan_shift/scan_shift_tb.sv \
	  $(CHECKS_KIT_CELLS)/sg13g2_udp.v $(CHECKS_CELLS) $(CHECKS_SRAM_MODELS) $(2) \
	  > $(SCAN_SHIFT_DIR)/$(1).build.log 2>&1 || { grep -v -e sorry -e warning $(SCAN_SHIFT_DIR)/$(1).build.log | head -20; exit 1; }
	-$(CHECKS_TIMEOUT) vvp -n $(SCAN_SHIFT_DIR)/$(1).vvp $$(cat $(SCAN_SHIFT_DIR)/$(1).args) > $(SCAN_SHIFT_DIR)/$(1).log 2>&1
	@grep -v '$$finish' $(SCAN_SHIFT_DIR)/$(1).log | tail -n 11
endef

scan-shift: $(CHECKS_CELLS) $(SCAN_NETLIST)
	$(call scan_shift_run,design,$(SCAN_NETLIST))
	@grep -q '^SCAN-SHIFT PASS' $(SCAN_SHIFT_DIR)/design.log

# one chain connection cut must stop the trace, and one flop that no longer shifts
# must stop the simulation
scan-shift-selftest: $(CHECKS_CELLS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 tests/scan_shift/trace_chains.py $(SCAN_NETLIST) --members $(SCAN_SHIFT_DIR)/selftest.members > $(SCAN_SHIFT_DIR)/selftest.trace
	python3 tests/scan_shift/break_chain.py $(SCAN_NETLIST) $(SCAN_SHIFT_DIR)/selftest.members $(SCAN_SHIFT_DIR)/broken_scd.v --pin SCD
	@if python3 tests/scan_shift/trace_chains.py $(SCAN_SHIFT_DIR)/broken_scd.v > $(SCAN_SHIFT_DIR)/broken_scd.trace 2>&1; then \
	  echo "the trace passed a netlist with a cut chain"; exit 1; fi
	@grep '^SCAN TRACE FAIL' $(SCAN_SHIFT_DIR)/broken_scd.trace
	python3 tests/scan_shift/break_chain.py $(SCAN_NETLIST) $(SCAN_SHIFT_DIR)/selftest.members $(SCAN_SHIFT_DIR)/broken_sce.v --pin SCE
	$(call scan_shift_run,broken_sce,$(SCAN_SHIFT_DIR)/broken_sce.v)
	@grep -q '^SCAN-SHIFT FAIL' $(SCAN_SHIFT_DIR)/broken_sce.log \
	  || { echo "the simulation passed a flop that does not shift"; exit 1; }
	@echo "scan-shift failed on both broken netlists, as expected"

# TopMetal2 wide-line spacing; the block itself must have no TopMetal2
GDS ?= $(FLOW_BUILD)/final.gds
TM2_DIR := $(CHECKS_DIR)/tm2_spacing

tm2-spacing:
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(GDS) --top quiraing_ecu --max-shapes 0

tm2-spacing-selftest:
	@mkdir -p $(TM2_DIR)
	$(KLAYOUT_PYTHON) tests/tm2_spacing/two_lines.py $(TM2_DIR)/space_3um.gds 3.0
	$(KLAYOUT_PYTHON) tests/tm2_spacing/two_lines.py $(TM2_DIR)/space_6um.gds 6.0
	@if $(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(TM2_DIR)/space_3um.gds > $(TM2_DIR)/space_3um.log 2>&1; then \
	  echo "wide lines 3 um apart passed"; exit 1; fi
	@grep '^TM2 SPACING FAIL: .* edge pairs below the space' $(TM2_DIR)/space_3um.log
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(TM2_DIR)/space_6um.gds
	@if $(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(TM2_DIR)/space_6um.gds --max-shapes 0 > $(TM2_DIR)/count.log 2>&1; then \
	  echo "TopMetal2 shapes passed the limit of none"; exit 1; fi
	@grep '^TM2 SPACING FAIL: 2 TopMetal2 shapes' $(TM2_DIR)/count.log
	@echo "tm2-spacing failed on 3 um and on any TopMetal2, and passed 6 um, as expected"

# the finish stage's reading of the annotation report, on good and bad reports
wire-bridge-selftest:
	@mkdir -p $(CHECKS_DIR)
	openroad -no_init -exit tests/wire_bridge_selftest.tcl > $(CHECKS_DIR)/wire_bridge_selftest.log 2>&1 || { cat $(CHECKS_DIR)/wire_bridge_selftest.log; exit 1; }
	@grep -q "WIRE BRIDGE SELFTEST PASS" $(CHECKS_DIR)/wire_bridge_selftest.log || { cat $(CHECKS_DIR)/wire_bridge_selftest.log; exit 1; }
	@grep "^ok\|PASS" $(CHECKS_DIR)/wire_bridge_selftest.log

# supply nets' shapes of the ECO against the base, which the ECO must leave as built
SUPPLY_GRID_DIR := $(CHECKS_DIR)/supply_grid
SUPPLY_BASE ?= $(FLOW_BUILD)/final.odb
SUPPLY_CHANGED ?= build/eco_flow/final.odb

supply-grid:
	openroad -python -no_init -exit scripts/check_supply_grid.py $(SUPPLY_BASE) $(SUPPLY_CHANGED)

# the grid against itself must pass, and against a copy with one strap moved must fail
supply-grid-selftest: $(FLOW_BUILD)/4_pdn.odb
	@mkdir -p $(SUPPLY_GRID_DIR)
	openroad -python -no_init -exit tests/supply_grid/shift_strap.py $< $(SUPPLY_GRID_DIR)/shifted_strap.odb
	openroad -python -no_init -exit scripts/check_supply_grid.py $< $<
	@if openroad -python -no_init -exit scripts/check_supply_grid.py $< $(SUPPLY_GRID_DIR)/shifted_strap.odb \
	  > $(SUPPLY_GRID_DIR)/shifted_strap.log 2>&1; then \
	  echo "the supply grid check passed a moved strap"; exit 1; fi
	@grep -E '^(missing|added|SUPPLY-GRID)' $(SUPPLY_GRID_DIR)/shifted_strap.log
	@echo "supply-grid failed on the moved strap, as expected"

# cumulative antenna ratios of a GDS with the macros' metal and gates inside,
# where a driver or diode protects a net only from the layer that joins it
# (scripts/check_antenna_strict.py); about half an hour on the block
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds
ANTENNA_DIR ?= $(CHECKS_DIR)/antenna_strict
ANTENNA_THREADS ?= 4

.PHONY: antenna-strict antenna-strict-selftest

antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	python3 scripts/check_antenna_strict.py $(ANTENNA_GDS) quiraing_ecu $(ANTENNA_DIR) $(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/check.log 2>&1; status=$$?; cat $(ANTENNA_DIR)/check.log; exit $$status

# a gate whose Metal4 wire meets its diffusion only on Metal5 must fail, and the
# same with the diffusion joined on Metal1 must pass (tests/antenna_cases.py)
antenna-strict-selftest:
	@mkdir -p $(CHECKS_DIR)/antenna_selftest
	$(KLAYOUT_PYTHON) tests/antenna_cases.py $(CHECKS_DIR)/antenna_selftest
	@if python3 scripts/check_antenna_strict.py $(CHECKS_DIR)/antenna_selftest/bad.gds case \
	  $(CHECKS_DIR)/antenna_selftest/bad 2 > $(CHECKS_DIR)/antenna_selftest/bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/antenna_selftest/bad.log; echo "the antenna check passed a gate joined to its diffusion on Metal5"; exit 1; fi
	@grep -q '^  Ant.b_Metal4 ratio 934.2 ' $(CHECKS_DIR)/antenna_selftest/bad.log || \
	  { cat $(CHECKS_DIR)/antenna_selftest/bad.log; echo "the antenna check failed without the Metal4 fault"; exit 1; }
	python3 scripts/check_antenna_strict.py $(CHECKS_DIR)/antenna_selftest/good.gds case $(CHECKS_DIR)/antenna_selftest/good 2
	@echo "antenna-strict failed on the gate joined on Metal5 (ratio 934.2 on Metal4) and passed it joined on Metal1, as expected"
