# Release 1.5: the functional change as a metal-only ECO on release 1.4's routed layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_PATHS_RUN ?=
ECO_HOOKS := tools/eco_hooks.tcl
ECO_START := $(PNR_DIR)/5_final.odb
ECO_ENV := FLOW_DIR=flow PNR_DIR=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
  ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_PNR)/change.tcl ECO_CHAINS=$(PNR_DIR)/scan_chains.txt
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*)
ECO_TCL := eco/connect.tcl eco/finish.tcl $(FLOW_TCL) $(PNR_HOOKS) $(ECO_HOOKS)

.PHONY: eco-layout eco-source eco-synth eco-derive eco-route eco-finish eco-timestamp eco-own-checks eco-paths eco-image

eco-layout: eco-finish

# Patched copy of the RTL, the testbench and the design description
eco-source:
	$(STAGE) eco_source $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json $(ECO_PATCHES) eco/design.json.patch scripts/source.py -- \
	  python3 scripts/source.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES)) --design-patch eco/design.json.patch

# Synthesis of the patched RTL, the reference of the equivalence check
eco-synth: eco-source
	$(STAGE) eco_synth $(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*.sv) $(SDC) $(TOOLS) -- \
	  env DESIGN=$(ECO_SRC)/design.json $(MAKE) -f tools/tools.mk synth-run TOP=$(TOP) BUILD=$(ECO_DIR)

# Netlist of release 1.4's routed database, and the gate-level change on it.
# The start must be release 1.4's routed DEF as released.
RELEASE_1_4_DEF_MD5 := 6baf844641a5cafe09aa641cc3e1d12a

eco-derive: finish eco-source eco-synth
	mkdir -p $(ECO_PNR)
	@md5=$$(md5sum < $(PNR_DIR)/final.def | cut -d' ' -f1); \
	if [ "$$md5" != "$(RELEASE_1_4_DEF_MD5)" ]; then \
	  echo "eco: $(PNR_DIR)/final.def has MD5 $$md5, not release 1.4's $(RELEASE_1_4_DEF_MD5)"; exit 1; fi; \
	echo "eco: $(PNR_DIR)/final.def equals release 1.4's routed DEF (MD5 $$md5)"
	$(STAGE) eco_netlist $(ECO_START) eco/start.tcl -- \
	  sh -c '$(ECO_ENV) $(PNR) eco/start.tcl > $(ECO_PNR)/start.log 2>&1'
	$(STAGE) eco_derive $(ECO_PNR)/start.v $(PNR_DIR)/final.def $(PNR_DIR)/scan_chains.txt $(ECO_DIR)/synth/synth.v \
	  eco/derive.py eco/netlist.py -- \
	  sh -c 'python3 eco/derive.py --netlist $(ECO_PNR)/start.v --def $(PNR_DIR)/final.def \
	  --reference $(ECO_DIR)/synth/synth.v \
	  --chains $(PNR_DIR)/scan_chains.txt --liberty $(ECO_LIBERTY) --out $(ECO_PNR)/change.tcl | tee $(ECO_PNR)/derive.log'

# Spares wired in and the changed nets routed on M2 to M5, every other net fixed
eco-route: eco-derive
	$(STAGE) eco_route $(ECO_START) $(ECO_PNR)/change.tcl $(ECO_TCL) -- \
	  sh -c '$(ECO_ENV) $(PNR) eco/connect.tcl > $(ECO_PNR)/route.log 2>&1 || { tail -n 40 $(ECO_PNR)/route.log; exit 1; }'
	grep -E '^eco: [0-9]+ spares used' $(ECO_PNR)/route.log

# Final DEF, netlist, chain list, extraction and reports, and the GDS
eco-finish: eco-route
	$(STAGE) eco_finish $(ECO_PNR)/eco_2_routed.odb $(ECO_PNR)/change.tcl $(ECO_TCL) -- \
	  sh -c '$(ECO_ENV) $(PNR) eco/finish.tcl > $(ECO_PNR)/finish.log 2>&1 || { tail -n 40 $(ECO_PNR)/finish.log; exit 1; }'
	$(STAGE) eco_gds $(ECO_PNR)/final.def flow/merge_gds.py -- \
	  sh -c 'klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_PNR)/final.def \
	  -rd gds_file=$(ECO_PNR)/final.gds -rd top=$(TOP) -rd allow_empty="$(GDS_EMPTY_CELLS)" > $(ECO_PNR)/gds.log 2>&1'
	$(STAGE) eco_changes $(PNR_DIR)/final.def $(ECO_PNR)/final.def $(ECO_PNR)/connect_list.txt eco/changed_nets.py -- \
	  python3 eco/changed_nets.py --start $(PNR_DIR)/final.def --eco $(ECO_PNR)/final.def \
	  --connect $(ECO_PNR)/connect_list.txt --out $(ECO_PNR)/change_list.txt
	cat $(ECO_PNR)/reports/eco/clock_slack.rpt

# Timestamp error of the patched copy's skew test
eco-timestamp: eco-source
	DESIGN=$(ECO_SRC)/design.json $(MAKE) -f tools/tools.mk timestamp-run TOP=$(TOP) BUILD=$(ECO_DIR)

# Slack through every net of the change, on release 1.4's layout and on the
# ECO's, each on the flow's own extraction, plain and with the crosstalk estimate
ECO_SIGNOFF_DIR := build/signoff/$(TOP)_eco
eco-paths: eco-layout
	PATHS_DB=$(ECO_START) PATHS_SPEF=$(PNR_DIR)/5_final.spef \
	  PATHS_NETS=$(ECO_PNR)/change_list.txt PATHS_OUT=$(ECO_DIR)/paths_before.tsv $(ECO_ENV) \
	  $(PNR) eco/paths.tcl > $(ECO_DIR)/paths_before.log 2>&1
	PATHS_DB=$(ECO_PNR)/eco_3_final.odb PATHS_SPEF=$(ECO_PNR)/eco_3_final.spef \
	  PATHS_NETS=$(ECO_PNR)/change_list.txt PATHS_OUT=$(ECO_DIR)/paths_after.tsv $(ECO_ENV) \
	  $(PNR) eco/paths.tcl > $(ECO_DIR)/paths_after.log 2>&1
	python3 eco/paths_table.py $(ECO_DIR)/paths_before.tsv $(ECO_DIR)/paths_after.tsv --out $(ECO_DIR)/paths.rst \
	  --run "$(ECO_PATHS_RUN)"

# The project's own checks on the ECO layout
ECO_OWN_ENV := DEF=$(ECO_PNR)/final.def \
  $(if $(wildcard $(ECO_SIGNOFF_DIR)/parasitics/SS.spef),SPEF_SS=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef) \
  $(if $(wildcard $(ECO_SIGNOFF_DIR)/parasitics/FF.spef),SPEF_FF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef)

eco-own-checks: eco-layout
	mkdir -p $(ECO_DIR)/own
	$(ECO_OWN_ENV) DEF= ODB=$(ECO_PNR)/eco_3_final.odb REPORT_DIR=$(ECO_DIR)/own $(PNR) signoff/scripts/crossings.tcl
	$(ECO_OWN_ENV) openroad -no_init -exit signoff/scripts/clock_tree.tcl
	python3 signoff/scripts/vt_share.py $(ECO_PNR)/final.def
	python3 signoff/scripts/scan_shift.py --netlist $(ECO_PNR)/final.v --chains $(ECO_PNR)/scan_chains.txt --work $(ECO_DIR)/scan_shift
	python3 signoff/scripts/xprop.py --netlist $(ECO_PNR)/final.v --work $(ECO_DIR)/xprop
	python3 scripts/cell_census.py --def $(ECO_PNR)/final.def --placed $(PNR_DIR)/2_placed.def \
	  --changes $(ECO_PNR)/change_list.txt --out $(ECO_DIR)/census
	PNR_DIR=$(ECO_PNR) PLACED_DEF=$(ECO_PNR)/final.def $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) eco-timestamp
	$(MAKE) crosstalk CROSSTALK_DIR=$(ECO_DIR)/crosstalk CROSSTALK_ODB=$(ECO_PNR)/eco_3_final.odb \
	  SIGNOFF_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	  $(if $(wildcard $(ECO_SIGNOFF_DIR)/parasitics/SS.spef),,CROSSTALK_SPEF_SS=$(ECO_PNR)/eco_3_final.spef \
	  CROSSTALK_SPEF_TT=$(ECO_PNR)/eco_3_final.spef CROSSTALK_SPEF_FF=$(ECO_PNR)/eco_3_final.spef)
	$(MAKE) eco-paths

# Layout picture of the ECO with the spare cells in use, for the README
eco-image: eco-layout
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow PNR_DIR=$(ECO_PNR) IMAGE_DEF=$(ECO_PNR)/final.def \
	  ECO_CHANGES=$(ECO_PNR)/change_list.txt $(OPENROAD) -gui eco/image.tcl > $(ECO_PNR)/image.log 2>&1 || { tail -n 20 $(ECO_PNR)/image.log; exit 1; }
	magick $(ECO_PNR)/reports/layout.png -alpha off -colors 64 -define png:exclude-chunks=date,time \
	  -set comment "Generated by eco/image.tcl (make eco-image) from $(ECO_PNR)/final.def at commit $$(git rev-parse --short HEAD)" \
	  PNG8:runs/layout.png
