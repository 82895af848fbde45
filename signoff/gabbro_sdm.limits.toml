kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_32x46 = 2.5 }

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_fec"]
modes = ["func"]
period_ns = 1.212
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["guard_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 20
