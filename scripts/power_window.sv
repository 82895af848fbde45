// Stops a gate-level run of the testbench at the start or the end of its power window.
`timescale 1ns/1ps

module power_window;
  gabbro_sdm_tb bench ();

  // SETTINGS
  longint fill_cycles = 40;         // pipeline fill after the workload window opens
  longint workload_cycles = 2000;   // inside the bench's 3,000-cycle window
  longint quiet_cycles = 200;       // cfg link idle before the idle window opens
  longint idle_cycles = 1000;       // inside the idle run's 1,500 quiet cycles

  string  saif_file = "activity.saif";
  string  stop_at = "end";
  longint cycle = 0;
  longint quiet = 0;
  longint opened = -1;
  longint length = 0;

  // The simulator's SAIF covers the whole run from time 0, so a window is the difference of a run
  // that stops where it opens and one that stops where it closes.
  initial begin
    void'($value$plusargs("power_saif=%s", saif_file));
    void'($value$plusargs("power_stop=%s", stop_at));
    void'($value$plusargs("power_fill=%d", fill_cycles));
    void'($value$plusargs("power_workload=%d", workload_cycles));
    void'($value$plusargs("power_quiet=%d", quiet_cycles));
    void'($value$plusargs("power_idle=%d", idle_cycles));
    $dumpfile(saif_file);
    $dumpvars(0, power_window);
  end

  always @(posedge bench.clk_dsp) begin
    cycle <= cycle + 1;
    quiet <= (bench.cfg_in_valid || bench.cfg_out_valid || !bench.rst_dsp_n) ? 0 : quiet + 1;
    if (opened < 0) begin
      if (bench.test_name == "workload" && bench.window_armed && bench.sample_valid) begin
        opened <= cycle + fill_cycles;
        length <= workload_cycles;
      end
      // The window opens on the next edge, which both runs still reach.
      if (bench.test_name == "idle" && quiet == quiet_cycles) begin
        opened <= cycle + 1;
        length <= idle_cycles;
      end
    end
    if (opened >= 0 && cycle == ((stop_at == "start") ? opened : opened + length)) begin
      $display("POWER WINDOW %s %s at %0t, cycles %0d to %0d, failures %0d", bench.test_name, stop_at,
               $realtime, opened, opened + length, bench.failures);
      if (bench.failures == 0)
        $display("POWER WINDOW PASS");
      $finish;
    end
  end

endmodule
