# POST-LAYOUT REPORTS
# Measurements beside the sign-off runs, on the final databases by default. Each script takes its
# inputs from the environment, so any of TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, SDC,
# TILE_ODB and TOP_ODB can be given on the command line.

REPORTS_DIR ?= build/reports

# The platform's Liberty lists for a corner, WC or BC, as the tile's flow reads them.
PLATFORM_LIBS = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk print-$(1)_NLDM_LIB_FILES 2>/dev/null | sed 's/^[^:]*: //')

# A report runs into its log, which is printed whatever the outcome.
REPORT_RUN = run() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; cat $$log; return $$status; }

.PHONY: flat-sta clock-report utilization power-ratio ir-map

flat-sta:
	mkdir -p $(REPORTS_DIR)
	$(REPORT_RUN); \
	run $(REPORTS_DIR)/flat_sta_slow.log env CORNER=slow LIB_FILES='$(call PLATFORM_LIBS,WC)' \
	  sta -no_splash -exit -threads 4 scripts/flat_sta.tcl; slow=$$?; \
	run $(REPORTS_DIR)/flat_sta_fast.log env CORNER=fast LIB_FILES='$(call PLATFORM_LIBS,BC)' \
	  sta -no_splash -exit -threads 4 scripts/flat_sta.tcl; fast=$$?; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

clock-report:
	mkdir -p $(REPORTS_DIR)
	$(REPORT_RUN); \
	run $(REPORTS_DIR)/clock_report.log env CORNER=slow LIB_FILES='$(call PLATFORM_LIBS,WC)' \
	  sta -no_splash -exit -threads 4 scripts/clock_report.tcl

utilization:
	mkdir -p $(REPORTS_DIR)
	$(REPORT_RUN); \
	run $(REPORTS_DIR)/utilization.log openroad -no_splash -exit -threads 4 scripts/utilization.tcl

# Gate-level runs of the testbench's workload and idle, then power at the typical corner.
power-ratio:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/power_ratio.py --out $(REPORTS_DIR)/power --jobs 4

IR_DESIGN ?= sdm_tile

ir-map:
	python3 scripts/ir_map.py --ir build/signoff/$(IR_DESIGN)/ir \
	  --out $(REPORTS_DIR)/$(IR_DESIGN)_ir_map.png --limits signoff/$(IR_DESIGN).limits.toml
