# Crabapple-CTX build

include tools/tools.mk

TOP := ctx_top
CONFIG := signoff/$(TOP).toml
BUILD := build/$(TOP)
STAGE := scripts/stage.sh

RTL := $(shell python3 scripts/design_files.py files)
BENCH := $(shell python3 scripts/design_files.py bench)
SDC := constraints/func.sdc constraints/shift.sdc
FLOW_TCL := $(wildcard flow/*.tcl)
TOOLS := $(wildcard tools/*)

.PHONY: all ci test bench lock early synth equiv floorplan place cts route finish image \
        signoff own-checks clean help

all: finish

help:
	@echo "make ci        what CI runs: lock, design, bench and mutants, synthesis, placement, equivalence, early sign-off, floorplan check"
	@echo "make synth     synthesis of $(TOP)"
	@echo "make place     floorplan, scan, placement"
	@echo "make finish    clock tree, routing, GDS"
	@echo "make signoff   the whole sign-off and the project's own checks"

# Sign-off of the sources
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

test: bench

# Synthesis
synth:
	$(STAGE) synth $(RTL) $(SDC) $(TOOLS) -- $(MAKE) -f tools/tools.mk synth-run TOP=$(TOP) BUILD=$(BUILD)

equiv: synth
	$(STAGE) equiv $(BUILD)/synth/synth.v $(RTL) $(TOOLS) -- $(MAKE) -f tools/tools.mk equiv-run TOP=$(TOP) BUILD=$(BUILD)

include flow/flow.mk

# What CI runs, up to global placement
ci: lock bench synth equiv place floorplan-check floorplan-check-bad early

early: place
	signoff run $(CONFIG) --early $(BUILD)/pnr/2_placed.def --out build/signoff/early

clean:
	rm -rf build/*
