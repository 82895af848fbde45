source flow/top/gabbro_sdm.sdc

# TEST CONTROLS
# scan_en and test_mode change only while the clocks are stopped or run at the 10 ns shift
# period, eleven clk_dsp periods. The flow gives their paths that long and still repairs hold on
# them. Sign-off holds both at a constant in each mode, so it needs no such exception.
set test_controls [get_ports {scan_en test_mode}]
set_multicycle_path -setup 11 -from $test_controls
set_multicycle_path -hold 10 -from $test_controls
