ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW_BUILD := build/eco_flow
ECO_BENCH_DIR := build/bench_eco
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: eco-src eco-synth bench-eco eco-flops eco-flops-selftest signoff-ci-eco signoff-early-eco eco-force

# patched copy of the frozen rtl
# The copy is rebuilt only when the patch or an rtl file changes by content, so
# the dates of the copied files move only then and the bench and synthesis
# rebuild only then.
$(ECO_DIR)/src.hash: eco-force eco/rtl.patch eco/design.json $(wildcard rtl/*)
	@mkdir -p $(dir $@)
	@new=$@.$$$$$$$$.new; \
	cat $(filter-out eco-force,$^) | sha256sum > $$new; \
	echo "$(filter-out eco-force,$^)" | sha256sum >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_DIR)/src.done: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	@test "$(ECO_RTL_FILES)" = "$(addprefix $(ECO_SRC)/,$(BASE_RTL_FILES))" \
	  || { echo "eco/design.json does not list the copies of the files in design.json"; exit 1; }
	touch $@

eco-src: $(ECO_DIR)/src.done

eco-force:

# every bench run on the patched copy, checked against the ECO expectations
comma := ,
ECO_BENCH_RUNS := $(patsubst test=collisions,test=collisions$(comma)ties,$(BENCH_RUNS))

bench-eco: eco-src
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL="$(ECO_RTL_FILES)" \
	  BENCH_ARGS=+eco BENCH_RUNS="$(ECO_BENCH_RUNS)"
	@grep -h "^FIGURE" $(ECO_BENCH_DIR)/test_workload.log

# the frozen synthesis stage on the patched copy; flow.mk is read alone, so that
# no later stage is defined for the ECO's build folder
eco-synth: eco-src
	@$(MAKE) --no-print-directory -f flow/flow.mk synth FLOW_BUILD=$(ECO_FLOW_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# no flop added by the ECO
# ECO_NETLIST also names the layout's input netlist in flow/eco.mk, so only a
# value given to make or in the environment is taken here.
given_or_default = $(if $(filter command environment,$(firstword $(origin $(1)))),$($(1)),$(2))
FLOPS_BASE = $(call given_or_default,BASE_NETLIST,build/flow/final.v)
FLOPS_ECO = $(call given_or_default,ECO_NETLIST,$(ECO_FLOW_BUILD)/final.v)

eco-flops:
	python3 scripts/no_new_flops.py $(FLOPS_BASE) $(FLOPS_ECO)

# the base netlist with one flop more must fail
eco-flops-selftest:
	@mkdir -p $(ECO_DIR)/flops_selftest
	sed '$$s/^endmodule/  sg13g2_dfrbpq_1 extra_flop (.CLK(clk_core), .D(1'"'"'b0), .RESET_B(rst_core_n), .Q());\nendmodule/' \
	  $(FLOPS_BASE) > $(ECO_DIR)/flops_selftest/extra_flop.v
	@if python3 scripts/no_new_flops.py $(FLOPS_BASE) $(ECO_DIR)/flops_selftest/extra_flop.v > $(ECO_DIR)/flops_selftest/run.log; then \
	  cat $(ECO_DIR)/flops_selftest/run.log; echo "no_new_flops passed a netlist with an extra flop"; exit 1; fi
	@grep -x "added: extra_flop (sg13g2_dfrbpq_1)" $(ECO_DIR)/flops_selftest/run.log
	@grep "^NO-NEW-FLOPS FAIL" $(ECO_DIR)/flops_selftest/run.log

# sign-off groups on the patched sources, and the early check on its synthesis
signoff-ci-eco: eco-src
	signoff run signoff/quiraing_ecu_eco.toml --only lock,design,bench --out build/signoff/ci_eco -j $(SIGNOFF_THREADS)

signoff-early-eco: eco-synth
	signoff run signoff/quiraing_ecu_eco.toml --early $(ECO_FLOW_BUILD)/1_synth.v --out build/signoff/early_eco -j $(SIGNOFF_THREADS)
