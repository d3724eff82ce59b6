# Release 1.6: the 1.1 GHz grade of release 1.5's function, in release 1.4's
# outline and pins. Its source is release 1.5's patched copy, its layout
# scripts a patched copy of the flow.

GRADE := $(TOP)_1100
GRADE_DIR := build/$(GRADE)
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_PNR := $(GRADE_DIR)/pnr
GRADE_LOGS := $(GRADE_PNR)/logs
GRADE_SDC := constraints/func_1100.sdc
GRADE_LAYOUT_SDC := $(GRADE_SDC) constraints/shift.sdc
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_PATCH := grade/flow.patch
GRADE_SYNTH_FLAVORS ?= R L
GRADE_TCL = $(patsubst flow/%,$(GRADE_FLOW)/%,$(FLOW_TCL))
GRADE_ENV := PNR_DIR=$(GRADE_PNR) PNR_HOOKS=$(PNR_HOOKS) NETLIST=$(GRADE_DIR)/synth/synth.v SDC=$(GRADE_SDC)
GRADE_SIGNOFF_DIR := build/signoff/$(GRADE)

grade_logged = mkdir -p $(GRADE_LOGS) && { $(2) > $(GRADE_LOGS)/$(1).log 2>&1 || { tail -n 40 $(GRADE_LOGS)/$(1).log; exit 1; }; }

.PHONY: grade grade-flow grade-synth grade-equiv grade-floorplan grade-place grade-cts grade-route grade-eco grade-finish \
  grade-floorplan-check grade-early grade-census grade-timestamp grade-crosstalk grade-own-checks grade-image grade-equiv-crc

grade: grade-finish

# The layout scripts: the flow with the grade's patch
grade-flow:
	$(STAGE) grade_flow $(wildcard flow/*.tcl) $(GRADE_PATCH) -- \
	  sh -c 'rm -rf $(GRADE_FLOW) && mkdir -p $(GRADE_DIR) && cp -r flow $(GRADE_FLOW) && \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_DIR) -i $(CURDIR)/$(GRADE_PATCH)'

# Synthesis of release 1.5's patched copy at the grade's period
grade-synth: eco-source
	$(STAGE) grade_synth $(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*.sv) $(GRADE_SDC) $(TOOLS) -- \
	  env DESIGN=$(ECO_SRC)/design.json $(MAKE) -f tools/tools.mk synth-run TOP=$(TOP) BUILD=$(GRADE_DIR) \
	  SYNTH_SDC=$(GRADE_SDC) SYNTH_FLAVORS="$(GRADE_SYNTH_FLAVORS)"

grade-equiv: grade-synth
	$(STAGE) grade_equiv $(GRADE_DIR)/synth/synth.v $(wildcard $(ECO_SRC)/rtl/*.sv) $(TOOLS) -- \
	  env DESIGN=$(ECO_SRC)/design.json $(MAKE) -f tools/tools.mk equiv-run TOP=$(TOP) BUILD=$(GRADE_DIR)

# Release 1.4's core and pins, macros, taps, grid and scan twins
grade-floorplan: grade-flow grade-synth
	$(STAGE) grade_floorplan $(GRADE_DIR)/synth/synth.v $(GRADE_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call grade_logged,floorplan,$(GRADE_ENV) $(PNR) $(GRADE_FLOW)/floorplan.tcl)'

grade-place: grade-floorplan
	$(STAGE) grade_place $(GRADE_PNR)/1_floorplan.odb $(GRADE_SDC) $(GRADE_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call grade_logged,place,$(GRADE_ENV) $(PNR) $(GRADE_FLOW)/place.tcl)'
	cat $(GRADE_PNR)/reports/place/clock_slack.rpt $(GRADE_PNR)/reports/place/utilization.rpt

grade-cts: grade-place
	$(STAGE) grade_cts $(GRADE_PNR)/2_placed.odb $(GRADE_LAYOUT_SDC) $(GRADE_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call grade_logged,cts,$(GRADE_ENV) $(PNR) $(GRADE_FLOW)/cts.tcl)'
	cat $(GRADE_PNR)/reports/cts/clock_slack.rpt

grade-route: grade-cts
	$(STAGE) grade_route $(GRADE_PNR)/3_cts.odb $(GRADE_LAYOUT_SDC) $(GRADE_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call grade_logged,route,$(GRADE_ENV) $(PNR) $(GRADE_FLOW)/route.tcl)'
	cat $(GRADE_PNR)/reports/global_route/clock_slack.rpt

grade-eco: grade-route
	$(STAGE) grade_eco $(GRADE_PNR)/4_routed.odb $(GRADE_LAYOUT_SDC) $(GRADE_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call grade_logged,eco,$(GRADE_ENV) $(PNR) $(GRADE_FLOW)/eco.tcl)'
	cat $(GRADE_PNR)/reports/eco/slack.rpt

grade-finish: grade-eco
	$(STAGE) grade_finish $(GRADE_PNR)/4_eco.odb $(GRADE_LAYOUT_SDC) $(GRADE_TCL) $(PNR_HOOKS) -- \
	  sh -c '$(call grade_logged,finish,$(GRADE_ENV) $(PNR) $(GRADE_FLOW)/finish.tcl)'
	$(STAGE) grade_gds $(GRADE_PNR)/final.def flow/merge_gds.py -- \
	  sh -c '$(call grade_logged,gds,klayout -zz -r flow/merge_gds.py -rd def_file=$(GRADE_PNR)/final.def \
	  -rd gds_file=$(GRADE_PNR)/final.gds -rd top=$(TOP) -rd allow_empty="$(GDS_EMPTY_CELLS)")'
	cat $(GRADE_PNR)/reports/final/clock_slack.rpt

# Floorplan and scan targets on the grade's placed design
grade-floorplan-check: grade-place
	PNR_DIR=$(GRADE_PNR) $(OPENROAD) scripts/check_floorplan.tcl

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_PNR)/2_placed.def --out build/signoff/grade_early

# Timestamp error of the patched copy with core_clk at 909.09 ps
grade-timestamp: eco-source
	DESIGN=$(ECO_SRC)/design.json $(MAKE) -f tools/tools.mk timestamp-run TOP=$(TOP) BUILD=$(GRADE_DIR) \
	  TIMESTAMP_PERIOD=0.90909
