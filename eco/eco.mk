# Release 1.5: the functional change as a metal-only ECO on release 1.4's routed layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-source

# Patched copy of the RTL, the testbench and the design description
eco-source:
	$(STAGE) eco_source $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json $(ECO_PATCHES) eco/design.json.patch eco/source.py -- \
	  python3 eco/source.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES))
