HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF_THREADS ?= 4
HANDOFF_DIR = $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_NAME := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

HANDOFF_ENV = HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_THREADS=$(HANDOFF_THREADS) TMPDIR=/tmp TERM=xterm QT_QPA_PLATFORM=offscreen
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPTS = flow/handoff.tcl flow/settings.tcl flow/backend_settings.tcl flow/parasitics.tcl

.PHONY: handoff handoff-eco

# layout and netlist as the flow wrote them
$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(HANDOFF_BUILD)/final.gds
	@mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).v: $(HANDOFF_BUILD)/final.v
	@mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# abstract and extracted parasitics of each corner
$(HANDOFF_DIR)/layout.done: $(HANDOFF_SCRIPTS) $(HANDOFF_BUILD)/final.odb
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_VIEW=layout $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/layout.log; exit 1; }
	touch $@

# each mode's constraints as plain SDC: the committed files find the register
# that the port budgets refer to through the sign-off installation, and write_sdc
# fixes it for this layout, with every corner loaded so that it lies nearest the
# mean clock arrival at all three
$(HANDOFF_DIR)/sdc.done: $(HANDOFF_DIR)/layout.done $(addprefix constraints/,$(addsuffix .sdc,$(HANDOFF_MODES)))
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	done
	touch $@

# write_timing_model adds the clock port's driving cell to every arc, so the
# models are written from a copy of the functional constraints without it
$(HANDOFF_DIR)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	grep -v -E '^\s*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "set_driving_cell left in $@"; exit 1; }

# one session a corner: with several corners loaded, the fast model takes the
# slow clock-to-output; the sessions follow the constraint sessions to bound memory
$(HANDOFF_DIR)/liberty.done: $(HANDOFF_DIR)/layout.done $(HANDOFF_DIR)/func_model.sdc | $(HANDOFF_DIR)/sdc.done
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/liberty_$$corner.log; exit 1; }; \
	done
	touch $@

# every view read back in fresh sessions, the models against the layout
$(HANDOFF_DIR)/check.done: flow/handoff_check.tcl flow/handoff_sdc_check.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_BUILD)/final.odb \
  $(HANDOFF_DIR)/liberty.done $(HANDOFF_DIR)/sdc.done $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(HANDOFF_LOGS)/check.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/check.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode sta -no_init -exit flow/handoff_sdc_check.tcl > $(HANDOFF_LOGS)/check_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/check_$$mode.log; exit 1; }; \
	  if grep -E '^(Warning|Error)' $(HANDOFF_LOGS)/check_$$mode.log; then exit 1; fi; \
	done
	@grep -h -E '^(model|abstract|spef|sdc)' $(HANDOFF_LOGS)/check*.log
	touch $@

handoff: $(HANDOFF_DIR)/check.done

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(ECO_FLOW_BUILD)
