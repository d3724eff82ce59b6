# The 1.1 GHz grade, in the 1.0 GHz layout's outline and pins. Its source
# is the 1.0 GHz layout's patched copy, and its layout scripts are a patched
# copy of the flow.

GRADE := $(TOP)_1100
GRADE_SRC := $(SRC)
GRADE_RTL := $(RTL)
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

.PHONY: grade grade-src grade-source grade-flow grade-synth grade-equiv grade-equiv-placed grade-floorplan grade-place grade-cts grade-route grade-eco grade-finish \
  grade-floorplan-check grade-early grade-census grade-timestamp grade-timestamp-spread grade-crosstalk grade-own-checks grade-image grade-equiv-crc \
  grade-classes grade-handoff grade-port-timing

grade: grade-finish grade-source

# The patched copy that the 1.0 GHz layout is built from
grade-src: source

# The layout scripts: the flow with the grade's patch
grade-flow:
	$(STAGE) grade_flow $(wildcard flow/*.tcl) $(GRADE_PATCH) -- \
	  sh -c 'rm -rf $(GRADE_FLOW) && mkdir -p $(GRADE_DIR) && cp -r flow $(GRADE_FLOW) && \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_DIR) -i $(CURDIR)/$(GRADE_PATCH)'

# The design description with core_clk at the grade's period, for
# sign-off's bench, workload and power
grade-source: grade-src
	$(STAGE) grade_source $(GRADE_SRC)/design.json grade/design.py -- \
	  python3 grade/design.py --source $(GRADE_SRC)/design.json --out $(GRADE_DIR)/design.json

# Synthesis at the grade's period
grade-synth: grade-src
	$(STAGE) grade_synth $(GRADE_SRC)/design.json $(GRADE_RTL) $(GRADE_SDC) $(TOOLS) -- \
	  env DESIGN=$(GRADE_SRC)/design.json $(MAKE) -f tools/tools.mk synth-run TOP=$(TOP) BUILD=$(GRADE_DIR) \
	  SYNTH_SDC=$(GRADE_SDC) SYNTH_FLAVORS="$(GRADE_SYNTH_FLAVORS)"

grade-equiv: grade-synth
	$(STAGE) grade_equiv $(GRADE_DIR)/synth/synth.v $(GRADE_RTL) $(TOOLS) -- \
	  env DESIGN=$(GRADE_SRC)/design.json $(MAKE) -f tools/tools.mk equiv-run TOP=$(TOP) BUILD=$(GRADE_DIR)

# Netlist of the grade's placed database against the RTL
grade-equiv-placed: grade-place
	$(STAGE) grade_placed_netlist $(GRADE_PNR)/2_placed.odb scripts/placed_netlist.tcl -- \
	  sh -c '$(call grade_logged,placed_netlist,PNR_DIR=$(GRADE_PNR) $(PNR) scripts/placed_netlist.tcl)'
	$(STAGE) grade_equiv_placed $(GRADE_PNR)/2_placed.v $(GRADE_DIR)/synth/synth.v $(GRADE_RTL) $(TOOLS) -- \
	  env DESIGN=$(GRADE_SRC)/design.json $(MAKE) -f tools/tools.mk equiv-run TOP=$(TOP) BUILD=$(GRADE_DIR) \
	  EQUIV_NETLIST=$(GRADE_PNR)/2_placed.v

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

grade-early: grade-place grade-source
	signoff run $(GRADE_CONFIG) --early $(GRADE_PNR)/2_placed.def --out build/signoff/grade_early

# Timestamp error of the patched copy with core_clk at 909.09 ps, timed to
# the femtosecond so that the half period is not rounded to 455 ps
grade-timestamp: grade-src
	DESIGN=$(GRADE_SRC)/design.json $(MAKE) -f tools/tools.mk timestamp-run TOP=$(TOP) BUILD=$(GRADE_DIR) \
	  TIMESTAMP_PERIOD=0.90909 TIMESTAMP_TIMESCALE=1ns/1fs

# Lane spread of the ingress time on the grade's routed layout, on
# sign-off's extraction where a sign-off run left one
grade-timestamp-spread: grade-finish
	$(GRADE_OWN_ENV) REPORT_DIR=$(GRADE_DIR)/timestamp_spread openroad -no_init -exit scripts/timestamp_spread.tcl

# Setup ends by class at SS, on the placed database by the placement
# estimate and on the routed one by the flow's extraction
grade-classes: grade-finish
	mkdir -p $(GRADE_DIR)/classes
	ODB=$(GRADE_PNR)/2_placed.odb OUT=$(GRADE_DIR)/classes/placed.tsv $(GRADE_ENV) $(PNR) grade/classes.tcl \
	  > $(GRADE_DIR)/classes/placed.log 2>&1 || { tail -n 20 $(GRADE_DIR)/classes/placed.log; exit 1; }
	ODB=$(GRADE_PNR)/5_final.odb SPEF=$(GRADE_PNR)/5_final.spef OUT=$(GRADE_DIR)/classes/routed.tsv $(GRADE_ENV) \
	  $(PNR) grade/classes.tcl > $(GRADE_DIR)/classes/routed.log 2>&1 || { tail -n 20 $(GRADE_DIR)/classes/routed.log; exit 1; }
	python3 grade/classes.py $(GRADE_DIR)/classes/placed.tsv
	python3 grade/classes.py $(GRADE_DIR)/classes/routed.tsv

# Crosstalk estimate on the grade, one session per corner, on sign-off's
# extraction where a sign-off run left one
GRADE_CROSSTALK_DIR := $(GRADE_DIR)/crosstalk
GRADE_SPEF = $(firstword $(wildcard $(GRADE_SIGNOFF_DIR)/parasitics/$(1).spef) $(GRADE_PNR)/5_final.spef)

grade-crosstalk: grade-finish
	rm -rf $(GRADE_CROSSTALK_DIR)
	mkdir -p $(GRADE_CROSSTALK_DIR)
	for corner in SS TT FF; do \
	  case $$corner in SS) spef=$(call GRADE_SPEF,SS);; TT) spef=$(call GRADE_SPEF,TT);; FF) spef=$(call GRADE_SPEF,FF);; esac; \
	  CORNER=$$corner ODB=$(GRADE_PNR)/5_final.odb SPEF=$$spef REPORT_DIR=$(GRADE_CROSSTALK_DIR) $(GRADE_ENV) \
	    $(PNR) $(GRADE_FLOW)/crosstalk.tcl > $(GRADE_CROSSTALK_DIR)/$$corner.log 2>&1 || { tail -n 20 $(GRADE_CROSSTALK_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/crosstalk_report.py $(GRADE_CROSSTALK_DIR) --spef-SS $(call GRADE_SPEF,SS) \
	  --spef-TT $(call GRADE_SPEF,TT) --spef-FF $(call GRADE_SPEF,FF)

# Cell census and spare cells against the grade's placed layout
grade-census: grade-finish
	python3 scripts/cell_census.py --def $(GRADE_PNR)/final.def --placed $(GRADE_PNR)/2_placed.def --out $(GRADE_DIR)/census

# Register-by-register proof of the CRC, FCS and scrambler registers on the
# routed netlist that sign-off writes
GRADE_EQUIV_NETLIST ?= $(GRADE_SIGNOFF_DIR)/layout/final.v

grade-equiv-crc: grade-synth
	env DESIGN=$(GRADE_SRC)/design.json $(MAKE) -f tools/tools.mk equiv-crc-run TOP=$(TOP) BUILD=$(GRADE_DIR) \
	  EQUIV_NETLIST=$(GRADE_EQUIV_NETLIST)

# The project's own checks on the grade's layout
GRADE_OWN_ENV := DEF=$(GRADE_PNR)/final.def SDC=$(GRADE_SDC) \
  $(if $(wildcard $(GRADE_SIGNOFF_DIR)/parasitics/SS.spef),SPEF_SS=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef) \
  $(if $(wildcard $(GRADE_SIGNOFF_DIR)/parasitics/FF.spef),SPEF_FF=$(GRADE_SIGNOFF_DIR)/parasitics/FF.spef)

grade-own-checks: grade-finish
	mkdir -p $(GRADE_DIR)/own
	$(GRADE_OWN_ENV) DEF= ODB=$(GRADE_PNR)/5_final.odb REPORT_DIR=$(GRADE_DIR)/own $(PNR) signoff/scripts/crossings.tcl
	$(GRADE_OWN_ENV) openroad -no_init -exit signoff/scripts/clock_tree.tcl
	python3 signoff/scripts/vt_share.py $(GRADE_PNR)/final.def
	python3 signoff/scripts/scan_shift.py --def $(GRADE_PNR)/final.def --chains $(GRADE_PNR)/scan_chains.txt \
	  --work $(GRADE_DIR)/scan_shift
	python3 signoff/scripts/xprop.py --netlist $(GRADE_DIR)/synth/synth.v --work $(GRADE_DIR)/xprop
	$(MAKE) grade-census
	PNR_DIR=$(GRADE_PNR) PLACED_DEF=$(GRADE_PNR)/final.def $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) grade-timestamp grade-timestamp-spread
	$(MAKE) grade-crosstalk

# Layout picture of the grade, for the README
grade-image: grade-finish
	$(STAGE) grade_image $(GRADE_PNR)/5_final.def flow/image.tcl flow/common.tcl flow/settings.tcl -- \
	  sh -c '$(call grade_logged,image,QT_QPA_PLATFORM=offscreen PNR_DIR=$(GRADE_PNR) $(OPENROAD) -gui flow/image.tcl) && \
	  magick $(GRADE_PNR)/reports/layout.png -alpha off -colors 64 -define png:exclude-chunks=date,time \
	  -set comment "Generated by flow/image.tcl (make grade-image) from $(GRADE_PNR)/5_final.def at commit $$(git rev-parse --short HEAD)" \
	  PNG8:runs/layout.png'

# Hand-off views of the grade in their own folder, with the grade's
# functional constraints and sign-off's extraction of the grade
grade-handoff: grade-finish grade-timestamp
	$(MAKE) handoff HANDOFF_BUILD=$(GRADE_DIR) HANDOFF_PNR=$(GRADE_PNR) HANDOFF_NEEDS= \
	  SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) HANDOFF_FUNC_SDC=$(GRADE_SDC) HANDOFF_RUN="$(HANDOFF_RUN)"

# Refresh the grade's arrival and port timing tables in doc/ from its last hand-off
grade-port-timing:
	cp $(GRADE_DIR)/handoff/port_timing.rst doc/port_timing_1100.rst
