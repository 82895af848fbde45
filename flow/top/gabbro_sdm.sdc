set clk_period 909
set fec_period 1212

# CLOCKS
create_clock -name clk_dsp -period $clk_period [get_ports clk_dsp]
create_clock -name clk_fec -period $fec_period [get_ports clk_fec]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have only a typical view, so they carry 10% each way instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK_DSP PORTS
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]

set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$dsp -max 410 $sample_inputs
set_input_delay {*}$dsp -min 0 $sample_inputs

set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$dsp -max 455 $llr_outputs
set_output_delay {*}$dsp -min 0 $llr_outputs

set guard_inputs [get_ports {guard_n_in[*] guard_s_in[*]}]
set_input_delay {*}$dsp -max 320 $guard_inputs
set_input_delay {*}$dsp -min 0 $guard_inputs
set guard_outputs [get_ports {guard_n_out[*] guard_s_out[*]}]
set_output_delay {*}$dsp -max 320 $guard_outputs
set_output_delay {*}$dsp -min 0 $guard_outputs

set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$dsp -max 365 $cfg_inputs
set_input_delay {*}$dsp -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$dsp -max 365 $cfg_outputs
set_output_delay {*}$dsp -min 0 $cfg_outputs

# The scan ports run straight to the tiles, whose own budgets are 400 ps each way; 100 ps
# here leaves 300 ps for the wires across the top. Chain 35 is on clk_fec. scan_en and
# test_mode stay free, so that the flow also repairs hold on the shift paths.
set scan_inputs [get_ports {scan_en test_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  set scan_inputs [concat $scan_inputs [get_ports "scan_in\[$chain\]"]]
  set scan_outputs [concat $scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$dsp -max 100 $scan_inputs
set_input_delay {*}$dsp -min 0 $scan_inputs
set_output_delay {*}$dsp -max 100 $scan_outputs
set_output_delay {*}$dsp -min 0 $scan_outputs

# CLK_FEC PORTS
set fec [at_mean_arrival clk_fec]
set fb_inputs [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$fec -max 600 $fb_inputs
set_input_delay {*}$fec -min 0 $fb_inputs
set_output_delay {*}$fec -max 600 [get_ports fb_ready]
set_output_delay {*}$fec -min 0 [get_ports fb_ready]

# The top's last chain runs on clk_fec, with the same 100 ps as the other scan ports.
set fec_scan_input [get_ports {scan_in[35]}]
set_input_delay {*}$fec -max 100 $fec_scan_input
set_input_delay {*}$fec -min 0 $fec_scan_input
set fec_scan_output [get_ports {scan_out[35]}]
set_output_delay {*}$fec -max 100 $fec_scan_output
set_output_delay {*}$fec -min 0 $fec_scan_output

# SYNCHRONIZERS
# Every crossing and both reset inputs enter a clock through the first stage of a two-stage
# synchronizer in u_reset or u_feedback. Each is bounded to one clk_dsp period, so that the bits
# of a Gray pointer land within one cycle of either clock.
set crossing_bound 909
set sync_inputs {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^u_(reset|feedback)[./].*stage1_q[^/]*/D$} [get_full_name $pin]]} {
    lappend sync_inputs $pin
  }
}
if {![llength $sync_inputs]} {
  error "No synchronizer first stages found under u_reset or u_feedback"
}

# Reset inputs, asynchronous to both clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_dsp_n rst_fec_n}] -to $sync_inputs
set_false_path -hold -from [get_ports {rst_dsp_n rst_fec_n}] -to $sync_inputs

# Gray pointers and the reset handshake between the clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_clocks] -to $sync_inputs
set_false_path -hold -from [all_clocks] -to $sync_inputs

# FEEDBACK FIFO WORDS
# The read side takes a word only after the write pointer that covers it has passed its
# synchronizer, two clk_dsp edges after the word was written.
set fifo_writes {}
foreach cell [all_registers -cells -clock clk_fec] {
  if {[regexp {^u_feedback[./]u_fifo[./]} [get_full_name $cell]]} {
    lappend fifo_writes $cell
  }
}
if {![llength $fifo_writes]} {
  error "No clk_fec registers found in u_feedback.u_fifo"
}
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_writes -to [get_clocks clk_dsp]
set_false_path -hold -from $fifo_writes -to [get_clocks clk_dsp]
