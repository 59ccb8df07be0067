BACKEND_SETTINGS = flow/settings.tcl flow/backend_settings.tcl flow/parasitics.tcl

.PHONY: cts groute droute repair-routed fix-routed finish clock-tree-report power-sources

# clock tree, timing repair at both corners
$(FLOW_BUILD)/7_cts.hash: flow-force flow/cts.tcl $(BACKEND_SETTINGS) $(FLOW_SDC) $(FLOW_BUILD)/6_dpl.odb
	$(content_hash)

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/7_cts.hash
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/7_cts.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/7_cts.log; exit 1)

cts: $(FLOW_BUILD)/7_cts.odb

# global route and antenna repair
$(FLOW_BUILD)/8_groute.hash: flow-force flow/groute.tcl flow/sram_diodes.tcl $(BACKEND_SETTINGS) $(FLOW_SDC) $(FLOW_BUILD)/7_cts.odb
	$(content_hash)

$(FLOW_BUILD)/8_groute.odb: $(FLOW_BUILD)/8_groute.hash
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/groute.tcl > $(FLOW_LOGS)/8_groute.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/8_groute.log; exit 1)

groute: $(FLOW_BUILD)/8_groute.odb

# detailed route
$(FLOW_BUILD)/9_droute.hash: flow-force flow/droute.tcl $(BACKEND_SETTINGS) $(FLOW_BUILD)/8_groute.odb
	$(content_hash)

$(FLOW_BUILD)/9_droute.odb: $(FLOW_BUILD)/9_droute.hash
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/droute.tcl > $(FLOW_LOGS)/9_droute.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/9_droute.log; exit 1)

droute: $(FLOW_BUILD)/9_droute.odb

# timing repair on extracted parasitics, and the changed nets routed again
$(FLOW_BUILD)/10_repair.hash: flow-force flow/repair_routed.tcl flow/sram_diodes.tcl $(BACKEND_SETTINGS) $(FLOW_SDC) $(FLOW_BUILD)/9_droute.odb
	$(content_hash)

$(FLOW_BUILD)/10_repair.odb: $(FLOW_BUILD)/10_repair.hash
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/repair_routed.tcl > $(FLOW_LOGS)/10_repair.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/10_repair.log; exit 1)

repair-routed: $(FLOW_BUILD)/10_repair.odb

# buffers on the nets that the repair's last pass left over a limit
$(FLOW_BUILD)/10_fix.hash: flow-force flow/fix_routed.tcl flow/sram_diodes.tcl $(BACKEND_SETTINGS) $(FLOW_SDC) $(FLOW_BUILD)/10_repair.odb
	$(content_hash)

$(FLOW_BUILD)/10_fix.odb: $(FLOW_BUILD)/10_fix.hash
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/fix_routed.tcl > $(FLOW_LOGS)/10_fix.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/10_fix.log; exit 1)

fix-routed: $(FLOW_BUILD)/10_fix.odb

# fill, final views and GDS
$(FLOW_BUILD)/final.hash: flow-force flow/finish.tcl flow/sram_diodes.tcl flow/wire_bridge.tcl flow/bridge_check.tcl $(BACKEND_SETTINGS) $(FLOW_BUILD)/10_fix.odb
	$(content_hash)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.hash
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/finish.tcl > $(FLOW_LOGS)/final.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/final.log; exit 1)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.gds

finish: $(FLOW_BUILD)/final.gds

# insertion delay, skew and clock slew of the final layout
clock-tree-report: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) scripts/clock_tree_report.tcl > $(FLOW_LOGS)/clock_tree_report.log 2>&1; \
	  status=$$?; tail -n 20 $(FLOW_LOGS)/clock_tree_report.log; exit $$status

# sign-off's feed points where the chip's TopMetal2 crosses the straps; the file is
# committed, and rewritten here whenever the grid changes
power-sources: $(FLOW_BUILD)/4_pdn.odb
	PDN_DB=$(FLOW_BUILD)/4_pdn.odb SOURCES_FILE=signoff/power_sources.toml openroad -no_init -exit -threads 1 \
	  scripts/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1 || { tail -5 $(FLOW_LOGS)/power_sources.log; exit 1; }
	@tail -2 $(FLOW_LOGS)/power_sources.log
