# ==== PHYSICAL DESIGN (flow/flow.mk) ====
include flow/flow.mk
include flow/top.mk
include flow/reports.mk
# ==== END PHYSICAL DESIGN ====

# ==== CHECKS ====
.PHONY: ci bench top-netlist signoff

ci:
	bash scripts/ci.sh

# Both levels from a clean work area to GDS, the sign-off command on each and the own scripts.
signoff:
	bash scripts/signoff.sh

bench:
	signoff run signoff/gabbro_sdm.toml --only design,bench --out build/bench

.PHONY: reset-sim coverage

reset-sim:
	bash scripts/reset_x_sim.sh

coverage:
	signoff run signoff/gabbro_sdm.toml --only coverage --out build/coverage

# The top's synthesized netlist alone, for the early constraint checks.
top-netlist:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

.PHONY: scan-sim

# Scan shift through every chain of the final netlists, the tile first.
SCAN_SIM = $(or $(PYTHON_EXE),python3) scripts/scan_shift.py

scan-sim:
	$(SCAN_SIM) --top sdm_tile --chains 4 --clock clk_dsp --balance 0-3 \
	  --build build/scan_sim/tile $(TILE_RESULTS)/6_final.v
	$(SCAN_SIM) --top gabbro_sdm --chains 36 --clock clk_dsp --clock clk_fec --balance 32-34 \
	  --build build/scan_sim/top $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v
# ==== END CHECKS ====
