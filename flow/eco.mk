BASE_BUILD ?= build/flow
ECO_BUILD ?= $(ECO_FLOW_BUILD)
ECO_THREADS ?= 8
ECO_NETLIST ?= $(ECO_FLOW_BUILD)/1_synth.v

ECO_ENV = BASE_BUILD=$(BASE_BUILD) ECO_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) ECO_STOP=$(ECO_STOP) \
  ECO_THREADS=$(ECO_THREADS) TMPDIR=/tmp TERM=xterm QT_QPA_PLATFORM=offscreen
ECO_LOGS = $(ECO_BUILD)/logs

.PHONY: eco-layout eco-netlist

# synthesis of the patched copy, by eco-synth
$(ECO_FLOW_BUILD)/1_synth.v: $(ECO_DIR)/src.done flow/synth.tcl flow/settings.tcl
	$(MAKE) --no-print-directory eco-synth

eco-netlist: $(ECO_NETLIST)

# spare rewiring on the routed base, routing, fill and stream, then buffers on
# nets that the change's extraction finds over their limits and larger cells on
# the collision loop where that extraction finds it short;
# ECO_STOP=groute stops ahead of detailed routing with the timing at global route.
# The tool reads its script line by line as the run goes, and an edit made
# meanwhile shifts what it reads next, so it runs a copy.
$(ECO_BUILD)/final.gds: flow/eco.tcl flow/eco_repair.tcl flow/sram_diodes.tcl $(BACKEND_SETTINGS) $(FLOW_SDC) $(BASE_BUILD)/final.odb $(ECO_NETLIST)
	@mkdir -p $(ECO_LOGS)
	cp flow/eco.tcl $(ECO_BUILD)/eco.tcl
	$(ECO_ENV) openroad -no_init -threads $(ECO_THREADS) -exit $(ECO_BUILD)/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || (rm -f $@; tail -20 $(ECO_LOGS)/eco.log; exit 1)
	test -n "$(ECO_STOP)" || cp flow/eco_repair.tcl $(ECO_BUILD)/eco_repair.tcl
	test -n "$(ECO_STOP)" || $(ECO_ENV) openroad -no_init -threads $(ECO_THREADS) -exit $(ECO_BUILD)/eco_repair.tcl > $(ECO_LOGS)/eco_repair.log 2>&1 \
	  || (rm -f $@; tail -20 $(ECO_LOGS)/eco_repair.log; exit 1)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.gds

eco-layout: $(ECO_BUILD)/final.gds
