# Crabapple-CTX build

include tools/tools.mk

TOP := ctx_top
CONFIG := signoff/$(TOP).toml
BUILD := build/$(TOP)
STAGE := scripts/stage.sh

SDC := constraints/func.sdc constraints/shift.sdc
FLOW_TCL := $(filter-out flow/image.tcl flow/crosstalk.tcl flow/handoff%,$(wildcard flow/*.tcl))
TOOLS := $(filter-out tools/eco_hooks.tcl,$(wildcard tools/*))

# Release 1.7's source: the RTL and testbench of release 1.4 with release
# 1.5's patches and then release 1.7's, copied into build/src
SRC := build/src
DESIGN_JSON := $(SRC)/design.json
RTL_PATCHES := eco/rtl.patch fixes/rtl.patch
BENCH_PATCHES := eco/tb.patch fixes/tb.patch
RTL := $(wildcard rtl/*.sv) design.json $(RTL_PATCHES) scripts/source.py

.PHONY: all ci test source bench lock early synth equiv signoff grade-signoff own-checks timestamp timestamp-spread equiv-placed equiv-crc mutant-proof census clean help

all: finish grade-finish

help:
	@echo "make ci        what CI runs: lock, design, bench and mutants, upstream proofs, synthesis, placement, equivalence, early sign-off, floorplan check"
	@echo "make synth     synthesis of $(TOP)"
	@echo "make place     floorplan, scan, placement"
	@echo "make finish    clock tree, routing, GDS"
	@echo "make signoff   the whole sign-off of both layouts and the project's own checks"
	@echo "make grade     the 1.1 GHz grade's layout (grade-place, grade-signoff, grade-own-checks)"
	@echo "make release-1-3  release 1.3's layout again, the clock tree check's bad input"

# Patched copy of the RTL, the testbench and the design description
source:
	$(STAGE) source $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json $(RTL_PATCHES) $(BENCH_PATCHES) scripts/source.py -- \
	  python3 scripts/source.py --out $(SRC) $(addprefix --patch ,$(RTL_PATCHES) $(BENCH_PATCHES))

# Sign-off of the sources
lock:
	signoff lock

bench: source
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

test: bench

# Cells that the layout adds, by kind and by the endpoint that each hold cell
# pads, and the spare cells against the placed layout
census: DEF ?= $(BUILD)/pnr/final.def
census: PLACED ?= $(BUILD)/pnr/2_placed.def
census:
	python3 scripts/cell_census.py --def $(DEF) --placed $(PLACED) --out $(BUILD)/census

# Register-by-register proof of the CRC, FCS and scrambler registers
equiv-crc: synth source
	env DESIGN=$(DESIGN_JSON) $(MAKE) -f tools/tools.mk equiv-crc-run TOP=$(TOP) BUILD=$(BUILD)

# Deskew mutant proofs and the upstream facts they assume, by k-induction
mutant-proof: source
	RTL_DIR=$(CURDIR)/$(SRC)/rtl tests/formal/run.sh upstream regs
	RTL_DIR=$(CURDIR)/$(SRC)/rtl tests/formal/run.sh upstream vlane
	RTL_DIR=$(CURDIR)/$(SRC)/rtl tests/formal/shift106/run.sh 106 prove
	RTL_DIR=$(CURDIR)/$(SRC)/rtl tests/formal/shift106/run.sh 106 shift

# Timestamp error at the specification's skews, into build/ctx_top/timestamp/timestamp_error.rpt
timestamp: source
	env DESIGN=$(DESIGN_JSON) $(MAKE) -f tools/tools.mk timestamp-run TOP=$(TOP) BUILD=$(BUILD)

# Synthesis
synth: source
	$(STAGE) synth $(RTL) $(SDC) $(TOOLS) -- \
	  env DESIGN=$(DESIGN_JSON) $(MAKE) -f tools/tools.mk synth-run TOP=$(TOP) BUILD=$(BUILD)

equiv: synth
	$(STAGE) equiv $(BUILD)/synth/synth.v $(RTL) $(TOOLS) -- \
	  env DESIGN=$(DESIGN_JSON) $(MAKE) -f tools/tools.mk equiv-run TOP=$(TOP) BUILD=$(BUILD)

# Netlist of the placed database, the last of CI's flow, against the RTL
equiv-placed: place
	$(STAGE) placed_netlist $(PNR_DIR)/2_placed.odb scripts/placed_netlist.tcl -- \
	  sh -c '$(call run_logged,placed_netlist,PNR_DIR=$(PNR_DIR) $(PNR) scripts/placed_netlist.tcl)'
	$(STAGE) equiv_placed $(PNR_DIR)/2_placed.v $(BUILD)/synth/synth.v $(RTL) $(TOOLS) -- \
	  env DESIGN=$(DESIGN_JSON) $(MAKE) -f tools/tools.mk equiv-run TOP=$(TOP) BUILD=$(BUILD) EQUIV_NETLIST=$(PNR_DIR)/2_placed.v

include flow/flow.mk
-include flow/handoff.mk
include grade/grade.mk

# What CI runs, up to global placement, for the 1.0 GHz layout and the grade
ci: lock bench mutant-proof synth equiv-placed place floorplan-check floorplan-check-bad early grade-equiv-placed grade-floorplan-check grade-early

early: place
	signoff run $(CONFIG) --early $(BUILD)/pnr/2_placed.def --out build/signoff/early

# The whole sign-off, then the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# Both layouts side by side, each sign-off followed by its layout's own
# checks. Two sign-off runs at -j 4 took about 34 GB together, and at -j 6
# one of them was killed for memory on a 47 GB machine.
signoff: finish grade-finish grade-source source
	mkdir -p build
	{ signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$(GRADE).log 2>&1; \
	  echo $$? > build/signoff_$(GRADE).status; \
	  $(MAKE) grade-own-checks > build/grade_own_checks.log 2>&1; echo $$? > build/grade_own_checks.status; } & grade_pid=$$!; \
	{ signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$(TOP).log 2>&1; \
	  echo $$? > build/signoff_$(TOP).status; \
	  $(MAKE) own-checks > build/own_checks.log 2>&1; echo $$? > build/own_checks.status; } & main_pid=$$!; \
	wait $$grade_pid $$main_pid; \
	grade=$$(cat build/signoff_$(GRADE).status); main=$$(cat build/signoff_$(TOP).status); \
	grade_own=$$(cat build/grade_own_checks.status); own=$$(cat build/own_checks.status); \
	tail -n 1 build/signoff_$(GRADE).log build/signoff_$(TOP).log; \
	tail -n 5 build/grade_own_checks.log build/own_checks.log; \
	echo "signoff: $(GRADE) exit $$grade, $(TOP) exit $$main, grade own checks exit $$grade_own, own checks exit $$own"; \
	test $$main -eq 0 && test $$grade -eq 0 && test $$own -eq 0 && test $$grade_own -eq 0

# The grade's sign-off alone, then its own checks
grade-signoff: finish grade-finish grade-source source
	mkdir -p build
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$(GRADE).log 2>&1; third=$$?; \
	tail -n 1 build/signoff_$(GRADE).log; \
	$(MAKE) grade-own-checks > build/grade_own_checks.log 2>&1; grade_own=$$?; tail -n 5 build/grade_own_checks.log; \
	echo "signoff: $(GRADE) exit $$third, grade own checks exit $$grade_own"; \
	test $$third -eq 0 && test $$grade_own -eq 0

# Targets that the sign-off command does not measure, on the routed layout
OWN_ENV := DEF=$(BUILD)/pnr/final.def \
  $(if $(wildcard build/signoff/$(TOP)/parasitics/SS.spef),SPEF_SS=build/signoff/$(TOP)/parasitics/SS.spef) \
  $(if $(wildcard build/signoff/$(TOP)/parasitics/FF.spef),SPEF_FF=build/signoff/$(TOP)/parasitics/FF.spef)

own-checks:
	mkdir -p build/own
	$(OWN_ENV) DEF= ODB=$(PNR_DIR)/5_final.odb REPORT_DIR=build/own $(PNR) signoff/scripts/crossings.tcl
	$(OWN_ENV) openroad -no_init -exit signoff/scripts/clock_tree.tcl
	$(OWN_ENV) python3 signoff/scripts/vt_share.py
	$(OWN_ENV) python3 signoff/scripts/scan_shift.py
	python3 signoff/scripts/xprop.py
	$(MAKE) census
	PNR_DIR=$(PNR_DIR) PLACED_DEF=$(PNR_DIR)/final.def $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) timestamp timestamp-spread
	test -r $(BUILD)/release_1_3/build/$(TOP)/pnr/final.def || $(MAKE) release-1-3
	tests/run_own_checks_fail.sh
	tests/timestamp_bad.sh
	$(MAKE) crosstalk crosstalk-bad

# Lane-to-lane spread of the ingress time on the routed layout, for the
# timestamp budget, on sign-off's extraction where a sign-off run left one
timestamp-spread: finish
	$(OWN_ENV) REPORT_DIR=$(BUILD)/timestamp_spread openroad -no_init -exit scripts/timestamp_spread.tcl

clean:
	rm -rf build/*
