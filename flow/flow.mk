# Layout stages, from the synthesized netlist to the GDS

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

LAYOUT_SDC := constraints/func.sdc constraints/shift.sdc
GDS_EMPTY_CELLS := fake.*

.PHONY: floorplan place cts route finish image floorplan-check floorplan-check-bad

# Outline, macros, pins, taps, grid and scan twins
floorplan: synth
	$(STAGE) floorplan $(BUILD)/synth/synth.v $(FLOW_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call run_logged,floorplan,$(FLOW_ENV) $(PNR) flow/floorplan.tcl)'

# Placement, scan chains, repair and the reports
place: floorplan
	$(STAGE) place $(PNR_DIR)/1_floorplan.odb constraints/func.sdc $(FLOW_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call run_logged,place,$(FLOW_ENV) $(PNR) flow/place.tcl)'
	cat $(PNR_DIR)/reports/place/clock_slack.rpt $(PNR_DIR)/reports/place/utilization.rpt

# Clock trees, scan order by clock leaf, and repair in both modes at both corners
cts: place
	$(STAGE) cts $(PNR_DIR)/2_placed.odb $(LAYOUT_SDC) $(FLOW_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call run_logged,cts,$(FLOW_ENV) $(PNR) flow/cts.tcl)'
	cat $(PNR_DIR)/reports/cts/clock_slack.rpt

# Global route, repair on the global routes, detailed route
route: cts
	$(STAGE) route $(PNR_DIR)/3_cts.odb $(LAYOUT_SDC) $(FLOW_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call run_logged,route,$(FLOW_ENV) $(PNR) flow/route.tcl)'
	cat $(PNR_DIR)/reports/global_route/clock_slack.rpt

# Fill, the final database and DEF, the extracted reports, and the GDS with
# the kit's cell layouts merged in; the kit ships no layout for the memories
finish: route
	$(STAGE) finish $(PNR_DIR)/4_routed.odb $(LAYOUT_SDC) $(FLOW_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call run_logged,finish,$(FLOW_ENV) $(PNR) flow/finish.tcl)'
	$(STAGE) gds $(PNR_DIR)/final.def flow/merge_gds.py -- \
	  sh -c '$(call run_logged,gds,klayout -zz -r flow/merge_gds.py -rd def_file=$(PNR_DIR)/final.def \
	  -rd gds_file=$(PNR_DIR)/final.gds -rd top=$(TOP) -rd allow_empty="$(GDS_EMPTY_CELLS)")'
	cat $(PNR_DIR)/reports/final/clock_slack.rpt

# Layout picture of the routed design
image: finish
	$(STAGE) image $(PNR_DIR)/5_final.def flow/image.tcl flow/common.tcl flow/settings.tcl -- \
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
