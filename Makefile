# ==== PHYSICAL DESIGN (flow/flow.mk) ====
include flow/flow.mk
include flow/top.mk
# ==== END PHYSICAL DESIGN ====

# ==== CHECKS ====
.PHONY: ci bench

ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/gabbro_sdm.toml --only design,bench --out build/bench
# ==== END CHECKS ====
