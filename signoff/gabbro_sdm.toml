include = "signoff/gabbro_sdm.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/top/gabbro_sdm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/gabbro_sdm_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow"

[[macro]]
name = "sdm_tile"

# Scan ports run straight to the tiles, whose budgets are 400 ps each way, so the top keeps 100 ps.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift mode the functional ports keep their budgets, which are far inside the 10 ns period.
[[timing.port]]
name = ["sample_*", "llr_*", "guard_*", "cfg_*", "fb_*"]
modes = ["shift"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
