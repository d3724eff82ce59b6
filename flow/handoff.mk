# Hand-off views of the routed block

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_ENV := PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR)
TIMESTAMP_REPORT := $(BUILD)/timestamp/timestamp_error.rpt

# Run a step into its log, and show the log's end if it fails
handoff_logged = { $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/$(1).log; exit 1; }; }

.PHONY: handoff pin-order

handoff: finish timestamp
	@test -s $(TIMESTAMP_REPORT) || { echo "handoff: $(TIMESTAMP_REPORT) is missing or empty"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)

	# Database, GDS and the timestamp report as they are
	cp $(PNR_DIR)/5_final.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TIMESTAMP_REPORT) $(HANDOFF_DIR)/timestamp_error.rpt

	# Abstract, pin order, netlists and SPEF
	$(call handoff_logged,layout,$(HANDOFF_ENV) $(PNR) flow/handoff_layout.tcl)
	python3 scripts/handoff_views.py lef $(HANDOFF_WORK)/abstract_full.lef $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/handoff_views.py pin-order $(HANDOFF_WORK)/pin_order.tsv $(HANDOFF_DIR)/pin_order.rst --top $(TOP)

	# Timing models, one session per corner
	grep -v set_driving_cell constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	$(call handoff_logged,timing_SS,CORNER=SS $(HANDOFF_ENV) $(PNR) flow/handoff_timing.tcl)
	$(call handoff_logged,timing_FF,CORNER=FF $(HANDOFF_ENV) $(PNR) flow/handoff_timing.tcl)
	grep "^handoff:" $(HANDOFF_LOGS)/timing_SS.log $(HANDOFF_LOGS)/timing_FF.log

	# Stand-alone constraints with the measured clock arrivals
	for mode in func shift; do \
	  TOP=$(TOP) tclsh scripts/handoff_sdc.tcl constraints/$$mode.sdc $(HANDOFF_WORK)/arrival_SS.txt \
	    $(HANDOFF_WORK)/arrival_FF.txt $(HANDOFF_DIR)/$(TOP)_$$mode.sdc || exit 1; \
	done

	# Crossing and Gray pointer report from the routed database
	ODB=$(HANDOFF_DIR)/$(TOP).odb SPEF_SS=$(HANDOFF_DIR)/$(TOP)_SS.spef SPEF_FF=$(HANDOFF_DIR)/$(TOP)_FF.spef \
	  REPORT_DIR=$(HANDOFF_WORK) $(PNR) signoff/scripts/crossings.tcl > $(HANDOFF_LOGS)/crossings.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(HANDOFF_LOGS)/crossings.log > $(HANDOFF_DIR)/crossings.rpt; \
	  tail -n 3 $(HANDOFF_DIR)/crossings.rpt; exit $$status
	cp $(HANDOFF_WORK)/crossings_SS.txt $(HANDOFF_WORK)/crossings_FF.txt $(HANDOFF_DIR)/

	# Read every view back
	for view in abstract_SS abstract_FF func shift physical database; do \
	  echo "handoff: reading back $$view"; \
	  VIEW=$$view $(HANDOFF_ENV) $(PNR) flow/handoff_check.tcl > $(HANDOFF_LOGS)/read_$$view.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/read_$$view.log; exit 1; }; \
	done
	python3 scripts/handoff_views.py check $(HANDOFF_DIR) --top $(TOP)

# Refresh the pin order table in doc/ from the last hand-off
pin-order:
	cp $(HANDOFF_DIR)/pin_order.rst doc/pin_order.rst
