# PHYSICAL DESIGN
# Each stage restarts from the database that the stage before saved under $(TILE_WORK).

TILE_WORK ?= build/tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/sdm_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/sdm_tile/base

# The platform sets DONT_USE_CELLS itself, so the list must come from the command line. DFFHQx4
# has no scan twin, and SDFH is allowed so that the resizer can size the swapped scan flops.
# The platform also bars the small drives (*xp*, *x1p*) to ease congestion. The tile keeps them:
# with them barred, the 21-bit distances gave 7,794 um2 synthesized and 53.1% at global placement
# (run tile-09), over the 52% of the fixed outline; with them, a trial synthesized 6,238 um2 with
# 141 ps of setup slack at the floorplan (152 ps without) and read 47.9% at global placement.
TILE_DONT_USE = SDFL* ICG* DFFHQx4* DFFLQx4*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(TILE_WORK) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-eco2 tile-vt tile-finish tile-gds tile-ci \
  tile-reports tile-picture tile-clean

tile-synth:
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	$(TILE_ORFS) synth-report

tile-floorplan: | $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) do-floorplan

tile-place: | $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-place

$(TILE_RESULTS)/1_synth.odb:
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: | $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) do-floorplan

tile-cts: | $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) do-cts

tile-route: | $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) do-route NUM_CORES=8

# ROUTED ECO
# A pass extracts the parasitics of its input database in a session of its own, then runs its
# script on them: $(1) is the level's flow, $(2) its results folder, $(3) its logs folder, $(4) the
# pass's script, $(5) the database that it starts from, $(6) the stem of its parasitics, guides,
# log and report, and $(7) the database that it writes. Each pass starts from a database that no
# pass writes, so that it can run again. A pass whose router stops on a pin without access
# (DRT-1231) runs again with that pin's net routed anew.
ECO_PASS = \
  $(1) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=$(6)_extract ECO_INPUT=$(5) ECO_STEM=$(6) && \
  rm -f $(2)/$(6)_reroute.txt && \
  for try in 1 2 3 4; do \
    $(1) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(6) NUM_CORES=8 \
      ECO_INPUT=$(5) ECO_STEM=$(6) ECO_OUTPUT=$(7) \
      ECO_REROUTE_PINS=$(abspath $(2))/$(6)_reroute.txt && exit 0; \
    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(3)/$(6).log | tail -1); \
    [ -n "$$pin" ] || exit 1; \
    echo "$$pin" >> $(2)/$(6)_reroute.txt; \
  done; exit 1

# The tile's pass (flow/tile/eco.tcl) sizes the setup paths that the detailed route left short. It
# runs twice, as the top's does. In run tile-10 the one pass counted +10.1 ps after its slew repair
# had buffered the scan enable nets, whose routes it could only estimate, and sign-off read -7.8 ps
# from scan_en to u_metric.c_inner[8]/SE; a second pass on the extracted wires of the first read
# -8.0 ps and resized 4 cells.
# Last, SLVT cells with setup slack to spare become RVT until the share is under the limit
# (flow/tile/vt_recover.tcl), on the extracted wires of the second pass.
TILE_ECO_PASS = $(call ECO_PASS,$(TILE_ORFS),$(TILE_RESULTS),$(TILE_WORK)/logs/asap7/sdm_tile/base,flow/tile/eco.tcl,$(1),$(2),$(3))
TILE_VT = \
  $(TILE_ORFS) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_vt_extract \
    ECO_INPUT=5_5_eco.odb ECO_STEM=5_6_vt && \
  $(TILE_ORFS) run RUN_SCRIPT=flow/tile/vt_recover.tcl RUN_LOG_NAME_STEM=5_6_vt \
    ECO_INPUT=5_5_eco.odb ECO_STEM=5_6_vt ECO_OUTPUT=5_route.odb

tile-eco: | $(TILE_RESULTS)/5_route.odb
	$(call TILE_ECO_PASS,5_3_fillcell.odb,5_4_eco,5_4_eco.odb)
	$(call TILE_ECO_PASS,5_4_eco.odb,5_5_eco,5_5_eco.odb)
	$(TILE_VT)

# The second pass and the SLVT step, on the database that a first pass wrote.
tile-eco2: | $(TILE_RESULTS)/5_4_eco.odb
	$(call TILE_ECO_PASS,5_4_eco.odb,5_5_eco,5_5_eco.odb)
	$(TILE_VT)

# The SLVT step alone, on the database that a second pass wrote.
tile-vt: | $(TILE_RESULTS)/5_5_eco.odb
	$(TILE_VT)

tile-finish: | $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

tile-gds: | $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

# Any single step of the stock flow, such as tile-step-do-3_5_place_dp.
tile-step-%:
	$(TILE_ORFS) $*

# CI stops after global placement.
tile-ci:
	$(TILE_ORFS) 3_3_place_gp

tile-reports:
	$(TILE_ORFS) run RUN_SCRIPT=scripts/tile_report.tcl RUN_LOG_NAME_STEM=tile_report

tile-picture:
	python3 scripts/layout_picture.py $(TILE_RESULTS)/3_place.def $(TILE_WORK)/sdm_tile_place.png

tile-clean:
	rm -rf $(TILE_WORK)

# FLOORPLAN RULES
TILE_RULES_ODB ?= $(TILE_RESULTS)/3_3_place_gp.odb

tile-rules:
	TILE_ODB=$(TILE_RULES_ODB) TILE_CONFIG=flow/tile/config.mk \
	  openroad -no_splash -exit -threads 4 scripts/check_tile_floorplan.tcl
