# Hand-off views of the routed block

HANDOFF_BUILD ?= $(BUILD)
HANDOFF_PNR ?= $(PNR_DIR)
HANDOFF_NEEDS ?= finish timestamp
HANDOFF_FUNC_SDC ?= constraints/func.sdc
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_ENV := PNR_DIR=$(HANDOFF_PNR) HANDOFF_DIR=$(HANDOFF_DIR) SDC=$(HANDOFF_FUNC_SDC)
TIMESTAMP_REPORT := $(HANDOFF_BUILD)/timestamp/timestamp_error.rpt
SIGNOFF_DIR ?= build/signoff/$(TOP)
HANDOFF_TIMED := func_SS func_TT func_FF shift_SS shift_TT shift_FF
HANDOFF_RUN ?=

# The stand-alone constraints are measured and read back in sign-off's timer,
# since the router's timer reads the same netlist, SDC and SPEF up to 3 ps
# apart from it
HANDOFF_STA ?= openroad -no_splash -threads 2 -exit

# Run a step into its log, and show the log's end if it fails
handoff_logged = { $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/$(1).log; exit 1; }; }

.PHONY: handoff pin-order port-timing

handoff: $(HANDOFF_NEEDS)
	@test -s $(TIMESTAMP_REPORT) || { echo "handoff: $(TIMESTAMP_REPORT) is missing or empty"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)

	# Database, GDS and the timestamp report as they are
	cp $(HANDOFF_PNR)/5_final.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(HANDOFF_PNR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TIMESTAMP_REPORT) $(HANDOFF_DIR)/timestamp_error.rpt

	# Abstract, pin order, netlists and SPEF
	$(call handoff_logged,layout,$(HANDOFF_ENV) $(PNR) flow/handoff_layout.tcl)
	python3 scripts/handoff_views.py lef $(HANDOFF_WORK)/abstract_full.lef $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/handoff_views.py pin-order $(HANDOFF_WORK)/pin_order.tsv $(HANDOFF_DIR)/pin_order.rst --top $(TOP)

	# SPEF of every corner, sign-off's own when it timed this layout
	python3 scripts/handoff_views.py spef $(SIGNOFF_DIR) $(HANDOFF_PNR)/final.def \
	  $(HANDOFF_WORK)/$(TOP)_extracted.spef $(HANDOFF_DIR) --top $(TOP)

	# Timing models, one session per corner
	grep -v set_driving_cell $(HANDOFF_FUNC_SDC) > $(HANDOFF_WORK)/func_model.sdc
	$(call handoff_logged,timing_SS,CORNER=SS $(HANDOFF_ENV) $(PNR) flow/handoff_timing.tcl)
	$(call handoff_logged,timing_FF,CORNER=FF $(HANDOFF_ENV) $(PNR) flow/handoff_timing.tcl)
	grep "^handoff:" $(HANDOFF_LOGS)/timing_SS.log $(HANDOFF_LOGS)/timing_FF.log

	# Clock gate views without the condition on their clock arc
	$(HANDOFF_ENV) tclsh flow/handoff_liberty.tcl

	# Reference arrivals, one session per mode and corner, two at a time
	echo $(HANDOFF_TIMED) | tr ' ' '\n' | xargs -n 1 -P 2 sh -c ' \
	  mode=$${1%_*}; corner=$${1#*_}; \
	  MODE=$$mode CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff_arrival.tcl \
	    > $(HANDOFF_LOGS)/arrival_$$1.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/arrival_$$1.log; exit 1; }' sh
	cat $(HANDOFF_LOGS)/arrival_*.log | grep "^handoff:"

	# Stand-alone constraints, one file per mode and corner
	for view in $(HANDOFF_TIMED); do \
	  mode=$${view%_*}; corner=$${view#*_}; \
	  sdc=constraints/shift.sdc; [ $$mode = func ] && sdc=$(HANDOFF_FUNC_SDC); \
	  TOP=$(TOP) tclsh scripts/handoff_sdc.tcl $$sdc $(HANDOFF_WORK)/arrival_$$view.txt \
	    $(HANDOFF_DIR)/$(TOP)_$$view.sdc $$mode $$corner || exit 1; \
	done

	# Crossing and Gray pointer report from the routed database
	ODB=$(HANDOFF_DIR)/$(TOP).odb SPEF_SS=$(HANDOFF_DIR)/$(TOP)_SS.spef SPEF_FF=$(HANDOFF_DIR)/$(TOP)_FF.spef SDC=$(HANDOFF_FUNC_SDC) \
	  REPORT_DIR=$(HANDOFF_WORK) $(PNR) signoff/scripts/crossings.tcl > $(HANDOFF_LOGS)/crossings.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(HANDOFF_LOGS)/crossings.log > $(HANDOFF_DIR)/crossings.rpt; \
	  tail -n 3 $(HANDOFF_DIR)/crossings.rpt; exit $$status
	cp $(HANDOFF_WORK)/crossings_SS.txt $(HANDOFF_WORK)/crossings_FF.txt $(HANDOFF_DIR)/

	# Read every view back
	for view in abstract_SS abstract_FF physical database; do \
	  echo "handoff: reading back $$view"; \
	  VIEW=$$view $(HANDOFF_ENV) $(PNR) flow/handoff_check.tcl > $(HANDOFF_LOGS)/read_$$view.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/read_$$view.log; exit 1; }; \
	done
	echo $(HANDOFF_TIMED) | tr ' ' '\n' | xargs -n 1 -P 2 sh -c ' \
	  echo "handoff: reading back $$1"; \
	  VIEW=$$1 $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff_check.tcl > $(HANDOFF_LOGS)/read_$$1.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/read_$$1.log; exit 1; }' sh
	python3 scripts/handoff_views.py timing $(HANDOFF_DIR) $(SIGNOFF_DIR) $(HANDOFF_PNR)/final.def
	python3 scripts/handoff_views.py check $(HANDOFF_DIR) --top $(TOP)

	# Arrival and port timing tables for the integration notes
	python3 scripts/handoff_tables.py $(HANDOFF_DIR) $(HANDOFF_DIR)/port_timing.rst \
	  --signoff $(SIGNOFF_DIR) --def $(HANDOFF_PNR)/final.def --top $(TOP) --run "$(HANDOFF_RUN)"

# Refresh the pin order table in doc/ from the last hand-off
pin-order:
	cp $(HANDOFF_DIR)/pin_order.rst doc/pin_order.rst

# Refresh the arrival and port timing tables in doc/ from the last hand-off
port-timing:
	cp $(HANDOFF_DIR)/port_timing.rst doc/port_timing.rst
