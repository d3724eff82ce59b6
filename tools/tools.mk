# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
THREADS ?= 4

SYNTH = $(SYNTH_TOOL)
PNR = $(PNR_TOOL) -threads $(THREADS) -exit
SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL)

# Synthesis of TOP into BUILD/synth, with the stages that guide the equivalence check
SYNTH_DIR = $(BUILD)/synth

synth-run:
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	python3 scripts/design_files.py files | tr ' ' '\n' > $(SYNTH_DIR)/files.f
	{ $(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR)/files.f constraints/func.sdc $(SYNTH_DIR) $(THREADS) 2>&1; \
	  echo $$? > $(SYNTH_DIR)/status; } | tee $(SYNTH_DIR)/synth.log
	exit $$(cat $(SYNTH_DIR)/status)

# Equivalence of a netlist with the RTL, the synthesized one unless EQUIV_NETLIST names another
EQUIV_NETLIST ?= $(SYNTH_DIR)/synth.v

equiv-run:
	TOP=$(TOP) BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	  tools/equiv.sh $(EQUIV_NETLIST)

.PHONY: synth-run equiv-run

# Leave the default goal to the file that includes this one
.DEFAULT_GOAL :=
