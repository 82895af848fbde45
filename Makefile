# ==== PHYSICAL DESIGN (flow/flow.mk) ====
include flow/flow.mk
include flow/top.mk
# ==== END PHYSICAL DESIGN ====

# ==== CHECKS ====
.PHONY: ci bench top-netlist

ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/gabbro_sdm.toml --only design,bench --out build/bench
# The top's synthesized netlist alone, for the early constraint checks.
top-netlist:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
# ==== END CHECKS ====
