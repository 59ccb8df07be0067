FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) TMPDIR=/tmp TERM=xterm QT_QPA_PLATFORM=offscreen
OPENROAD = $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_LOGS = $(FLOW_BUILD)/logs

.PHONY: synth scan floorplan pdn place ci-place check-constraints check-floorplan check-floorplan-selftest flow-force

# a stage reruns when the content of its inputs changes: each hash file is
# rewritten only when the hash differs, so its date moves only then
define content_hash
	@mkdir -p $(dir $@)
	@new=$@.$$$$$$$$.new; \
	cat $(filter-out flow-force,$^) | sha256sum > $$new; \
	echo "$(filter-out flow-force,$^)" | sha256sum >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(FLOW_BUILD)/1_synth.hash: flow-force flow/synth.tcl flow/settings.tcl $(RTL_FILES)
	$(content_hash)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)

synth: $(FLOW_BUILD)/1_synth.v

# scan replacement
$(FLOW_BUILD)/2_scan.hash: flow-force flow/scan.tcl flow/settings.tcl $(FLOW_SDC) $(FLOW_BUILD)/1_synth.v
	$(content_hash)

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_scan.hash
	$(OPENROAD) flow/scan.tcl > $(FLOW_LOGS)/2_scan.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/2_scan.log; exit 1)

scan: $(FLOW_BUILD)/2_scan.odb

# floorplan
$(FLOW_BUILD)/3_floorplan.hash: flow-force flow/floorplan.tcl flow/settings.tcl $(FLOW_BUILD)/2_scan.odb
	$(content_hash)

$(FLOW_BUILD)/3_floorplan.odb: $(FLOW_BUILD)/3_floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/3_floorplan.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/3_floorplan.log; exit 1)

floorplan: $(FLOW_BUILD)/3_floorplan.odb

# power grid
$(FLOW_BUILD)/4_pdn.hash: flow-force flow/pdn.tcl flow/settings.tcl $(FLOW_BUILD)/3_floorplan.odb
	$(content_hash)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/4_pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(FLOW_LOGS)/4_pdn.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/4_pdn.log; exit 1)

pdn: $(FLOW_BUILD)/4_pdn.odb

# global placement, scan stitching, repair and detailed placement
$(FLOW_BUILD)/5_place.hash: flow-force flow/place.tcl flow/settings.tcl flow/parasitics.tcl $(FLOW_SDC) $(FLOW_BUILD)/4_pdn.odb
	$(content_hash)

$(FLOW_BUILD)/6_dpl.odb: $(FLOW_BUILD)/5_place.hash
	$(OPENROAD) flow/place.tcl > $(FLOW_LOGS)/5_place.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/5_place.log; exit 1)

$(FLOW_BUILD)/5_gpl.odb: $(FLOW_BUILD)/6_dpl.odb

place: $(FLOW_BUILD)/6_dpl.odb

runs/placed.png: $(FLOW_BUILD)/6_dpl.odb
	convert $(FLOW_BUILD)/reports/placed.png -resize 900x -colors 32 $@

runs/routed.png: $(FLOW_BUILD)/final.gds
	convert $(FLOW_BUILD)/reports/routed.png -resize 900x -colors 32 $@

# checks of the placed design; an sdc object that matches nothing is an error
check-constraints: $(FLOW_BUILD)/6_dpl.odb
	@if grep -hE "WARNING STA-.*not found" $(FLOW_LOGS)/2_scan.log $(FLOW_LOGS)/5_place.log; then \
	  echo "a constraint matches nothing"; exit 1; fi

check-floorplan: $(FLOW_BUILD)/6_dpl.odb
	CHECK_DB=$(FLOW_BUILD)/6_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|checked)" $(FLOW_LOGS)/check_floorplan.log; exit $$status

ci-place: check-constraints check-floorplan

check-floorplan-selftest: $(FLOW_BUILD)/6_dpl.odb
	@mkdir -p $(FLOW_BUILD)/selftest
	sed 's/^set core_utilization .*/set core_utilization 0.60/' flow/settings.tcl > $(FLOW_BUILD)/selftest/settings.tcl
	@if CHECK_DB=$(FLOW_BUILD)/6_dpl.odb CHECK_SETTINGS=$(FLOW_BUILD)/selftest/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan passed an altered setting"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_LOGS)/check_floorplan_selftest.log
	@echo "check_floorplan failed on the altered setting, as expected"

flow-force:
