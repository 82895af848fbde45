include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"
patience = 4

[files]
synth = "build/tile/results/asap7/sdm_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/sdm_tile/base/6_final.odb"
gds = "build/tile/results/asap7/sdm_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tile/sdm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/sdm_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow"

# Budgets from the top: the spine registers beside the tile launch its inputs and capture its outputs.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
