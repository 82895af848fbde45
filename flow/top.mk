# TOP LEVEL
# The top reads the tile as a hardened macro, from the views in $(TOP_VIEWS).

TOP_WORK ?= build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/gabbro_sdm/base
TOP_VIEWS = $(TOP_WORK)/tile_views
TILE_VIEW_STAGE ?= 6_final

# From the command line for the same reason as the tile's list. The top keeps the platform's bar on
# the small drives (*xp*, *x1p*): it has no utilization target, and every top run so far kept it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TILE_VIEWS=$(TOP_VIEWS)

# The tile's own configuration gives the libraries. Its work area is only read.
TILE_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(TOP_VIEWS)/work \
  DONT_USE_CELLS='$(TILE_DONT_USE)' RUN_SCRIPT=flow/common/views.tcl \
  VIEW_SDC=flow/tile/sdm_tile.sdc VIEW_DIR=$(TOP_VIEWS)

# Before the tile's own tree exists, the slow session builds one for the views.
ifeq ($(TILE_VIEW_STAGE),3_place)
TILE_VIEW_SLOW = VIEW_SOURCE=$(TILE_RESULTS)/3_place.odb VIEW_TREE=$(TOP_VIEWS)/sdm_tile_tree.odb
TILE_VIEW_FAST = VIEW_SOURCE=$(TOP_VIEWS)/sdm_tile_tree.odb
else ifeq ($(TILE_VIEW_STAGE),6_final)
TILE_VIEW_SLOW = VIEW_SOURCE=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef
TILE_VIEW_FAST = $(TILE_VIEW_SLOW)
else
TILE_VIEW_SLOW = VIEW_SOURCE=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_FAST = $(TILE_VIEW_SLOW)
endif

.PHONY: top-tile-views top-synth top-floorplan top-place top-cts top-route top-eco top-eco2 top-names top-finish top-gds \
  top-reports top-picture top-clean

top-tile-views: $(TOP_VIEWS)/fakeregfile_32x46_fast.lib
	$(TILE_VIEW_ORFS) run VIEW_CORNER=slow $(TILE_VIEW_SLOW) RUN_LOG_NAME_STEM=tile_views_slow
	$(TILE_VIEW_ORFS) run VIEW_CORNER=fast $(TILE_VIEW_FAST) RUN_LOG_NAME_STEM=tile_views_fast
	$(TILE_VIEW_ORFS) run VIEW_CORNER=typical $(TILE_VIEW_FAST) RUN_LOG_NAME_STEM=tile_views_typical
	if [ -f $(TILE_RESULTS)/6_final.gds ]; then cp $(TILE_RESULTS)/6_final.gds $(TOP_VIEWS)/sdm_tile.gds; fi

# The register file has one typical view for both corners. Read twice under one library name, it
# would be skipped at the fast corner (STA-1140), so the fast corner reads a renamed copy.
$(TOP_VIEWS)/fakeregfile_32x46_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
	mkdir -p $(@D)
	sed '1s/^library(fakeregfile_32x46)/library(fakeregfile_32x46_fast)/' $< > $@

top-synth:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(TOP_ORFS) synth-report

# Scan flops go in ahead of the floorplan (flow/top/scan_flops.tcl), and a second pass finds none.
# The floorplan script fixes every macro, but the macro placer still runs and stops (MPL-0065),
# so its step is a copy.
TOP_FLOORPLAN = \
  $(TOP_ORFS) run RUN_SCRIPT=flow/top/scan_flops.tcl RUN_LOG_NAME_STEM=1_3_scan_flops && \
  $(TOP_ORFS) do-2_1_floorplan && \
  cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb && \
  $(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

top-floorplan: | $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOORPLAN)

top-place: | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

top-cts: | $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts

top-route: | $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-route NUM_CORES=12

# The routed ECO runs twice (flow/top/eco.tcl). The first pass can only estimate the nets that it
# routes again, and in run top-10 sign-off found setup -2.2 ps where the pass had counted +5.0 ps,
# and 9 slew misses on strip input nets that had been under the bound before it, so a second pass
# repairs on the extracted parasitics of the first's routes.
TOP_ECO_PASS = $(call ECO_PASS,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_WORK)/logs/asap7/gabbro_sdm/base,flow/top/eco.tcl,$(1),$(2),$(3))

top-eco: | $(TOP_RESULTS)/5_route.odb
	$(call TOP_ECO_PASS,5_3_fillcell.odb,5_4_eco,5_4_eco.odb)
	$(call TOP_ECO_PASS,5_4_eco.odb,5_5_eco,5_route.odb)

# The second pass alone, on the database that a first pass wrote.
top-eco2: | $(TOP_RESULTS)/5_4_eco.odb
	$(call TOP_ECO_PASS,5_4_eco.odb,5_5_eco,5_route.odb)

# Names that start with a digit in the routed database, renamed (flow/top/legal_names.tcl); not a
# stage of make signoff, since the ECO no longer makes such names.
top-names: | $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/legal_names.tcl RUN_LOG_NAME_STEM=5_6_names NAMES_DB=5_route.odb

top-finish: | $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish

top-gds: | $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) do-gds

# Any single step of the stock flow, such as top-step-do-3_3_place_gp.
top-step-%:
	$(TOP_ORFS) $*

$(TOP_RESULTS)/1_synth.odb:
	$(TOP_ORFS) synth

$(TOP_RESULTS)/2_floorplan.odb: | $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOORPLAN)

REPORT_STAGE ?= 3_place

top-reports:
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/report.tcl RUN_LOG_NAME_STEM=top_report_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE)

# The report writes the DEF that the picture is drawn from.
top-picture:
	python3 flow/top/picture.py $(TOP_RESULTS)/$(REPORT_STAGE).def $(TOP_WORK)/$(REPORT_STAGE).png \
	  --lef $(TOP_VIEWS)/sdm_tile.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# HAND-OFF VIEWS
# What chip integration takes: the merged GDS, the abstract, Liberty for each corner (one session
# a corner), the netlists, the parasitics and the constraints of both modes. The top's netlist
# instantiates the tile, whose own netlist and parasitics come with it.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
# Functional mode is the common constraints and the mode's case analysis, as sign-off reads them;
# the views are written in that mode. Shift mode's file stands alone.
TOP_FUNC_SDC = $(HANDOFF_WORK)/gabbro_sdm_func_source.sdc
TOP_VIEW_ORFS = $(TOP_ORFS) RUN_SCRIPT=flow/common/views.tcl VIEW_SDC=$(TOP_FUNC_SDC) \
  VIEW_DIR=$(HANDOFF_DIR)/gabbro_sdm VIEW_SOURCE=$(TOP_RESULTS)/6_final.odb \
  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef WORK_HOME=$(HANDOFF_WORK)

# Each mode's constraints as plain SDC (flow/top/handoff_sdc.tcl): written from the mode's source,
# then read back and written again. The two files, the slack of every port and the worst slack and
# total negative slack of the two sessions must agree.
# $(1) is the mode, $(2) its source.
HANDOFF_SDC_ORFS = $(TOP_ORFS) RUN_SCRIPT=flow/top/handoff_sdc.tcl WORK_HOME=$(HANDOFF_WORK) \
  VIEW_SOURCE=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef
HANDOFF_SDC_LOGS = $(HANDOFF_WORK)/logs/asap7/gabbro_sdm/base
HANDOFF_SDC = \
  $(HANDOFF_SDC_ORFS) run HANDOFF_SDC_IN=$(2) HANDOFF_SDC_OUT=$(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm_$(1).sdc \
    HANDOFF_SDC_SLACK=$(HANDOFF_WORK)/sdc_$(1).slack RUN_LOG_NAME_STEM=sdc_$(1) && \
  $(HANDOFF_SDC_ORFS) run HANDOFF_SDC_IN=$(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm_$(1).sdc \
    HANDOFF_SDC_OUT=$(HANDOFF_WORK)/gabbro_sdm_$(1)_reread.sdc HANDOFF_SDC_SLACK=$(HANDOFF_WORK)/sdc_$(1)_reread.slack \
    RUN_LOG_NAME_STEM=sdc_$(1)_reread && \
  diff $(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm_$(1).sdc $(HANDOFF_WORK)/gabbro_sdm_$(1)_reread.sdc && \
  diff $(HANDOFF_WORK)/sdc_$(1).slack $(HANDOFF_WORK)/sdc_$(1)_reread.slack && \
  [ $$(grep -c . $(HANDOFF_WORK)/sdc_$(1).slack) -gt 0 ] && \
  diff <(grep -E '^(worst slack|tns)' $(HANDOFF_SDC_LOGS)/sdc_$(1).log) \
    <(grep -E '^(worst slack|tns)' $(HANDOFF_SDC_LOGS)/sdc_$(1)_reread.log) && \
  [ $$(grep -cE '^(worst slack|tns)' $(HANDOFF_SDC_LOGS)/sdc_$(1).log) -eq 4 ] && \
  ! grep -q 'sdc.tcl' $(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm_$(1).sdc

.PHONY: handoff

handoff: SHELL = /bin/bash
handoff: | $(TOP_RESULTS)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gabbro_sdm $(HANDOFF_WORK)
	cat flow/top/gabbro_sdm.sdc flow/top/gabbro_sdm_func.sdc > $(TOP_FUNC_SDC)
	for corner in slow fast typical; do \
	  $(TOP_VIEW_ORFS) run VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	rm $(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm_*.sdc
	$(call HANDOFF_SDC,func,$(TOP_FUNC_SDC))
	$(call HANDOFF_SDC,shift,flow/top/gabbro_sdm_shift.sdc)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/gabbro_sdm/gabbro_sdm.spef
	mkdir -p $(HANDOFF_DIR)/sdm_tile
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF_DIR)/sdm_tile/sdm_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_DIR)/sdm_tile/sdm_tile.spef
	cp $(TOP_VIEWS)/sdm_tile.lef $(TOP_VIEWS)/sdm_tile_*.lib $(HANDOFF_DIR)/sdm_tile/
	ls -l $(HANDOFF_DIR)/gabbro_sdm $(HANDOFF_DIR)/sdm_tile
