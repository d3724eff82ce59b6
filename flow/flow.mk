# Layout stages, from the synthesized netlist to the placed design

TOP ?= ctx_top
BUILD ?= build/$(TOP)
STAGE ?= scripts/stage.sh
FLOW_TCL ?= $(wildcard flow/*.tcl)
OPENROAD ?= openroad -no_init -no_splash -exit

PNR_DIR := $(BUILD)/pnr
PNR_LOGS := $(PNR_DIR)/logs
PNR_HOOKS := tools/pnr_hooks.tcl
FLOW_ENV := PNR_DIR=$(PNR_DIR) PNR_HOOKS=$(PNR_HOOKS)
FLOORPLAN_BAD := tests/cases/floorplan_bad

# Run a step into its log, and show the log's end if it fails
run_logged = mkdir -p $(PNR_LOGS) && { $(2) > $(PNR_LOGS)/$(1).log 2>&1 || { tail -n 40 $(PNR_LOGS)/$(1).log; exit 1; }; }

.PHONY: floorplan place image floorplan-check floorplan-check-bad

# Outline, macros, pins, taps, grid and scan twins
floorplan: synth
	$(STAGE) floorplan $(BUILD)/synth/synth.v $(FLOW_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call run_logged,floorplan,$(FLOW_ENV) $(PNR) flow/floorplan.tcl)'

# Placement, scan chains, repair and the reports
place: floorplan
	$(STAGE) place $(PNR_DIR)/1_floorplan.odb constraints/func.sdc $(FLOW_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call run_logged,place,$(FLOW_ENV) $(PNR) flow/place.tcl)'
	cat $(PNR_DIR)/reports/clock_slack.rpt $(PNR_DIR)/reports/utilization.rpt

# Layout picture of the placed design
image: place
	$(STAGE) image $(PNR_DIR)/2_placed.def flow/image.tcl flow/common.tcl flow/settings.tcl -- \
	  sh -c '$(call run_logged,image,QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) $(OPENROAD) flow/image.tcl)'

# Floorplan and scan targets on the placed design
floorplan-check: place
	PNR_DIR=$(PNR_DIR) $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a small bad layout must fail, with the faults it was made to show
floorplan-check-bad:
	mkdir -p $(BUILD)
	@echo "floorplan check on $(FLOORPLAN_BAD), which must fail"
	@if PLACED_DEF=$(FLOORPLAN_BAD)/placed.def PNR_DIR=$(FLOORPLAN_BAD) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/floorplan_bad.log; echo "the check passed a bad layout"; exit 1; fi
	@grep "^FAIL\|^floorplan check" $(BUILD)/floorplan_bad.log
	@grep -v "^#" $(FLOORPLAN_BAD)/expected.txt | while read -r fault; do \
	  grep -qF "$$fault" $(BUILD)/floorplan_bad.log || { echo "missing fault: $$fault"; exit 1; }; \
	done
	@echo "floorplan check failed on the bad layout as expected"
