# Crabapple-CTX build

include tools/tools.mk

TOP := ctx_top
CONFIG := signoff/$(TOP).toml
BUILD := build/$(TOP)
STAGE := scripts/stage.sh

RTL := $(shell python3 scripts/design_files.py files)
BENCH := $(shell python3 scripts/design_files.py bench)
SDC := constraints/func.sdc constraints/shift.sdc
FLOW_TCL := $(filter-out flow/image.tcl flow/crosstalk.tcl flow/handoff%,$(wildcard flow/*.tcl))
TOOLS := $(filter-out tools/eco_hooks.tcl,$(wildcard tools/*))

.PHONY: all ci test bench lock early synth equiv signoff grade-signoff own-checks timestamp equiv-crc mutant-proof census clean help

all: finish eco-layout grade-finish

help:
	@echo "make ci        what CI runs: lock, design, bench and mutants, upstream proofs, synthesis, placement, equivalence, early sign-off, floorplan check"
	@echo "make synth     synthesis of $(TOP)"
	@echo "make place     floorplan, scan, placement"
	@echo "make finish    clock tree, routing, GDS"
	@echo "make signoff   the whole sign-off of the three layouts and the project's own checks"
	@echo "make eco-layout  release 1.5: the ECO on release 1.4's routed layout"
	@echo "make grade     release 1.6: the 1.1 GHz grade's layout (grade-place, grade-signoff, grade-own-checks)"
	@echo "make release-1-3  release 1.3's layout again, the clock tree check's bad input"

# Sign-off of the sources
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

test: bench

# Cells that the layout adds, by kind and by the endpoint that each hold cell
# pads, and the spare cells against the placed layout
census: DEF ?= $(BUILD)/pnr/final.def
census: PLACED ?= $(BUILD)/pnr/2_placed.def
census:
	python3 scripts/cell_census.py --def $(DEF) --placed $(PLACED) --out $(BUILD)/census

# Register-by-register proof of the CRC, FCS and scrambler registers
equiv-crc: synth
	$(MAKE) -f tools/tools.mk equiv-crc-run TOP=$(TOP) BUILD=$(BUILD)

# Deskew mutant proofs and the upstream facts they assume, by k-induction
mutant-proof:
	tests/formal/run.sh upstream regs
	tests/formal/run.sh upstream vlane
	tests/formal/shift106/run.sh 106 prove
	tests/formal/shift106/run.sh 106 shift

# Timestamp error at the specification's skews, into build/ctx_top/timestamp/timestamp_error.rpt
timestamp:
	$(MAKE) -f tools/tools.mk timestamp-run TOP=$(TOP) BUILD=$(BUILD)

# Synthesis
synth:
	$(STAGE) synth $(RTL) $(SDC) $(TOOLS) -- $(MAKE) -f tools/tools.mk synth-run TOP=$(TOP) BUILD=$(BUILD)

equiv: synth
	$(STAGE) equiv $(BUILD)/synth/synth.v $(RTL) $(TOOLS) -- $(MAKE) -f tools/tools.mk equiv-run TOP=$(TOP) BUILD=$(BUILD)

include flow/flow.mk
# Release 1.5's views come from the ECO layout
HANDOFF_BUILD := build/eco
HANDOFF_PNR := build/eco/pnr
HANDOFF_NEEDS := eco-layout eco-timestamp
SIGNOFF_DIR := build/signoff/$(TOP)_eco
-include flow/handoff.mk
include eco/eco.mk
include grade/grade.mk

# What CI runs, up to global placement, for release 1.4 and the grade
ci: lock bench mutant-proof synth equiv place floorplan-check floorplan-check-bad early grade-equiv grade-floorplan-check grade-early

early: place
	signoff run $(CONFIG) --early $(BUILD)/pnr/2_placed.def --out build/signoff/early

# The whole sign-off, then the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# All three layouts: the 1.1 GHz grade's first, then release 1.4's and the
# ECO's. One sign-off run at a time, as one takes most of the memory; each
# layout's own checks run beside the next layout's sign-off, and the ECO's
# after it.
signoff: finish eco-layout eco-synth grade-finish grade-source
	mkdir -p build
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$(GRADE).log 2>&1; third=$$?; \
	tail -n 1 build/signoff_$(GRADE).log; \
	$(MAKE) grade-own-checks > build/grade_own_checks.log 2>&1 & grade_own_pid=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$(TOP).log 2>&1; first=$$?; \
	tail -n 1 build/signoff_$(TOP).log; \
	wait $$grade_own_pid; grade_own=$$?; tail -n 5 build/grade_own_checks.log; \
	$(MAKE) own-checks > build/own_checks.log 2>&1 & own_pid=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$(TOP)_eco.log 2>&1; second=$$?; \
	tail -n 1 build/signoff_$(TOP)_eco.log; \
	wait $$own_pid; own=$$?; tail -n 5 build/own_checks.log; \
	$(MAKE) eco-own-checks > build/eco_own_checks.log 2>&1; eco_own=$$?; tail -n 5 build/eco_own_checks.log; \
	echo "signoff: $(GRADE) exit $$third, $(TOP) exit $$first, $(TOP)_eco exit $$second, grade own checks exit $$grade_own, own checks exit $$own, ECO own checks exit $$eco_own"; \
	test $$first -eq 0 && test $$second -eq 0 && test $$third -eq 0 && test $$own -eq 0 && test $$eco_own -eq 0 && test $$grade_own -eq 0

# The grade's sign-off alone, then its own checks
grade-signoff: finish grade-finish grade-source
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
	test -r $(BUILD)/release_1_3/build/$(TOP)/pnr/final.def || $(MAKE) release-1-3
	tests/run_own_checks_fail.sh
	tests/timestamp_bad.sh
	$(MAKE) crosstalk crosstalk-bad

clean:
	rm -rf build/*
