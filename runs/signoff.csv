name,figure,value
gabbro_sdm,bench_latency_cycles,19
gabbro_sdm,bench_symbols_per_cycle,8
gabbro_sdm,cell_area_um2,8968.9
gabbro_sdm,core_area_um2,190637
gabbro_sdm,die_area_um2,192539
gabbro_sdm,excepted_endpoints,236
gabbro_sdm,exceptions,16
gabbro_sdm,hold_slack_ns,0.00582
gabbro_sdm,max_delays_ns,0.909
gabbro_sdm,period_ns,0.909
gabbro_sdm,power_mw,182.545
gabbro_sdm,setup_slack_ns,0.006493
gabbro_sdm,synth_cells,50747
gabbro_sdm,timed_endpoints,39114
gabbro_sdm,wire_length_um,639844
sdm_tile,bench_latency_cycles,19
sdm_tile,bench_symbols_per_cycle,8
sdm_tile,cell_area_um2,8106.2
sdm_tile,core_area_um2,15838
sdm_tile,die_area_um2,16389.7
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.00558
sdm_tile,period_ns,0.909
sdm_tile,power_mw,14.8763
sdm_tile,setup_slack_ns,0.007468
sdm_tile,synth_cells,69090
sdm_tile,timed_endpoints,31574
sdm_tile,wire_length_um,334487
