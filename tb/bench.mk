BENCH_DIR ?= build/bench
BENCH_BIN := $(BENCH_DIR)/obj/quiraing_ecu_tb
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.v
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := tb/bench_pkg.sv tb/axi_read_fabric.sv tb/axi_write_fabric.sv tb/ahb_master.sv tb/quiraing_ecu_tb.sv
BENCH_ARGS ?=
BENCH_PERIOD := +period_ns=8.7

# each run is one word, its plusargs joined by commas
BENCH_RUNS := test=workload test=heights test=stalls,seed=1 test=stalls,seed=2 test=errors \
  test=registers test=core_reset test=fabric_reset test=reset_min test=start_busy \
  test=collisions test=random

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module quiraing_ecu_tb -Mdir $(BENCH_DIR)/obj -o quiraing_ecu_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# the simulator closes every run with report lines that start with a dash
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  begin=$$(date +%s%N); \
	  $(BENCH_BIN) $$args $(BENCH_ARGS) $(BENCH_PERIOD) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	    passed=$$((passed + 1)); printf "PASS  %-28s %6d ms\n" "$$args" $$ms; \
	  else \
	    failed=$$((failed + 1)); printf "FAIL  %-28s %6d ms  %s\n" "$$args" $$ms "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || grep -v "^- " $$log | tail -n 1)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-run: $(BENCH_BIN)
	$(BENCH_BIN) $(RUN) $(BENCH_PERIOD)
