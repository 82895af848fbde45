name,figure,value
sdm_tile,bench_latency_cycles,19
sdm_tile,bench_symbols_per_cycle,8
sdm_tile,cell_area_um2,8157.2
sdm_tile,core_area_um2,15838
sdm_tile,die_area_um2,16389.7
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.001441
sdm_tile,period_ns,0.909
sdm_tile,power_mw,15.4243
sdm_tile,setup_slack_ns,0.002171
sdm_tile,synth_cells,59051
sdm_tile,timed_endpoints,29054
sdm_tile,wire_length_um,290265
