include = ["signoff/gabbro_sdm.limits.toml", "signoff/gabbro_sdm.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/results/asap7/gabbro_sdm/base/1_2_yosys.v"
odb = "build/top/results/asap7/gabbro_sdm/base/6_final.odb"
gds = "build/top/results/asap7/gabbro_sdm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/gabbro_sdm.sdc", "flow/top/gabbro_sdm_func.sdc"]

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
lef = "build/top/tile_views/sdm_tile.lef"
gds = "build/tile/results/asap7/sdm_tile/base/6_final.gds"
lib = { slow = "build/top/tile_views/sdm_tile_slow.lib", typical = "build/top/tile_views/sdm_tile_typical.lib", fast = "build/top/tile_views/sdm_tile_fast.lib" }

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

# CLOCK DOMAIN CROSSINGS
# Synthesis merges each pointer's top bit with the same bit of its Gray count, so the binary
# pointer's bit 3 is the Gray register's bit 3.
[[crossing]]
scheme = "synchroniser"
from = ["u_feedback.u_fifo.write_gray", "u_feedback.u_fifo.write_pointer[3]", "u_feedback.u_fifo.read_gray", "u_feedback.u_fifo.read_pointer[3]"]
reason = "Gray-coded pointers of the feedback FIFO, two stages into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_reset.u_dsp_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous clk_dsp reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fec_n"]
to = ["u_reset.u_fec_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous clk_fec reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.fec_rst", "u_reset.u_dsp_sync.q", "u_reset.u_fec_to_dsp.q"]
modes = ["func"]
reason = "each synchronized reset is brought into the other domain through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_feedback.u_fifo.entry"]
to = ["u_feedback.u_estimator.issue_item"]
reason = "FIFO words are read only behind the synchronized write pointer"
