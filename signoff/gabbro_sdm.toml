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
