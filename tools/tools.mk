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

# Synthesis of TOP into BUILD/synth, with the stages that guide the equivalence check,
# against SYNTH_SDC, with the threshold voltages of SYNTH_FLAVORS
SYNTH_DIR = $(BUILD)/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_FLAVORS ?= R L

synth-run:
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	python3 scripts/design_files.py files | tr ' ' '\n' > $(SYNTH_DIR)/files.f
	{ SYNTH_FLAVORS="$(SYNTH_FLAVORS)" $(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR)/files.f $(SYNTH_SDC) $(SYNTH_DIR) $(THREADS) 2>&1; \
	  echo $$? > $(SYNTH_DIR)/status; } | tee $(SYNTH_DIR)/synth.log
	exit $$(cat $(SYNTH_DIR)/status)

# Equivalence of a netlist with the RTL, the synthesized one unless EQUIV_NETLIST names another
EQUIV_NETLIST ?= $(SYNTH_DIR)/synth.v

equiv-run:
	TOP=$(TOP) BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	  tools/equiv.sh $(EQUIV_NETLIST)

# Register-by-register proof of the CRC, FCS and scrambler next-state logic
equiv-crc-run:
	TOP=$(TOP) BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	  tools/equiv_crc.sh $(EQUIV_NETLIST)

# Timestamp error of the skew test at the specification's skews and clock offsets
# Each run is NAME:SEED:SKEW_NS:PPM, and TIMESTAMP_FLAGS adds plusargs to every run;
# TIMESTAMP_PERIOD is core_clk's period in ns, and TIMESTAMP_TIMESCALE must
# resolve half of it, since the simulator rounds each half period to its precision
TIMESTAMP_DIR = $(BUILD)/timestamp
TIMESTAMP_PERIOD ?= 1
TIMESTAMP_TIMESCALE ?= 1ns/1ps
TIMESTAMP_RUNS ?= skew0_plus100:41:0:100 skew0_minus100:42:0:-100 skew0_zero:43:0:0 \
  skew180_plus100:44:180:100 skew180_minus100:45:180:-100 skew180_zero:46:180:0 skew280_minus100:47:280:-100
TIMESTAMP_FLAGS ?=
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

timestamp-run:
	rm -rf $(TIMESTAMP_DIR)
	mkdir -p $(TIMESTAMP_DIR)/runs

# Copy the kit's memory models with a plain write, because theirs ORs the new word into the old one
	for model in fakeram7_256x32 fakeram_256x128; do \
	  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(KIT_VERILOG)/$$model.v > $(TIMESTAMP_DIR)/$$model.v; \
	  grep -q 'mem\[addr_in\] <= (wd_in);' $(TIMESTAMP_DIR)/$$model.v || { echo "timestamp: cannot patch $$model"; exit 1; }; \
	done

# List the sources, with the kit's cells last since they end on a coarser timescale
	{ echo $(TIMESTAMP_DIR)/fakeram7_256x32.v; echo $(TIMESTAMP_DIR)/fakeram_256x128.v; \
	  echo tb/models/fakeregfile_128x64.sv; \
	  python3 scripts/design_files.py files | tr ' ' '\n'; \
	  python3 scripts/design_files.py bench | tr ' ' '\n'; \
	  echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; } > $(TIMESTAMP_DIR)/files.f

# Run each case, keep the report line that each run prints, then join them
	for run in $(TIMESTAMP_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); name=$$1; seed=$$2; skew=$$3; ppm=$$4; \
	  echo "timestamp: $$name, seed $$seed, skew $$skew ns, $$ppm ppm"; \
	  $(SIM) -f $(TIMESTAMP_DIR)/files.f --top ctx_tb --seed $$seed --threads 1 --build-threads 1 --timescale $(TIMESTAMP_TIMESCALE) \
	    +test=skew +seed=$$seed +skew_ns=$$skew +ppm=$$ppm +period_ns=$(TIMESTAMP_PERIOD) +run=$$name \
	    +report $(TIMESTAMP_FLAGS) > $(TIMESTAMP_DIR)/runs/$$name.log 2>&1; \
	  status=$$?; \
	  if grep -q '^TIMESTAMP REPORT ' $(TIMESTAMP_DIR)/runs/$$name.log; then \
	    grep '^TIMESTAMP REPORT ' $(TIMESTAMP_DIR)/runs/$$name.log | sed 's/^TIMESTAMP REPORT //' > $(TIMESTAMP_DIR)/runs/$$name.rpt; \
	  fi; \
	  echo "timestamp: $$name exit $$status, $$(grep -E '^BENCH' $(TIMESTAMP_DIR)/runs/$$name.log)"; \
	done
	python3 scripts/timestamp_report.py $(TIMESTAMP_DIR) $(foreach run,$(TIMESTAMP_RUNS),$(word 1,$(subst :, ,$(run))))

.PHONY: synth-run equiv-run equiv-crc-run timestamp-run

# Leave the default goal to the file that includes this one
.DEFAULT_GOAL :=
