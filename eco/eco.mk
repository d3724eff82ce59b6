# Release 1.5: the functional change as a metal-only ECO on release 1.4's routed layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_HOOKS := tools/eco_hooks.tcl
ECO_START := $(PNR_DIR)/5_final.odb
ECO_ENV := FLOW_DIR=flow PNR_DIR=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
  ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_PNR)/change.tcl ECO_CHAINS=$(PNR_DIR)/scan_chains.txt
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*)
ECO_TCL := eco/connect.tcl eco/finish.tcl $(FLOW_TCL) $(PNR_HOOKS) $(ECO_HOOKS)

.PHONY: eco-layout eco-source eco-synth eco-derive eco-route eco-finish

eco-layout: eco-finish

# Patched copy of the RTL, the testbench and the design description
eco-source:
	$(STAGE) eco_source $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json $(ECO_PATCHES) eco/design.json.patch eco/source.py -- \
	  python3 eco/source.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES))

# Synthesis of the patched RTL, the reference of the equivalence check
eco-synth: eco-source
	$(STAGE) eco_synth $(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*.sv) $(SDC) $(TOOLS) -- \
	  env DESIGN=$(ECO_SRC)/design.json $(MAKE) -f tools/tools.mk synth-run TOP=$(TOP) BUILD=$(ECO_DIR)

# Netlist of release 1.4's routed database, and the gate-level change on it
eco-derive: finish eco-source
	mkdir -p $(ECO_PNR)
	$(STAGE) eco_netlist $(ECO_START) eco/start.tcl -- \
	  sh -c '$(ECO_ENV) $(PNR) eco/start.tcl > $(ECO_PNR)/start.log 2>&1'
	$(STAGE) eco_derive $(ECO_PNR)/start.v $(PNR_DIR)/final.def $(PNR_DIR)/scan_chains.txt eco/derive.py eco/netlist.py -- \
	  sh -c 'python3 eco/derive.py --netlist $(ECO_PNR)/start.v --def $(PNR_DIR)/final.def \
	  --chains $(PNR_DIR)/scan_chains.txt --liberty $(ECO_LIBERTY) --out $(ECO_PNR)/change.tcl | tee $(ECO_PNR)/derive.log'

# Spares wired in and the changed nets routed on M2 to M5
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
