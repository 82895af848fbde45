`timescale 1ns/1ps

module reset_x_tb;

  // SETTINGS
  localparam real DSP_PERIOD = 0.909;
  localparam real FEC_PERIOD = 1.212;
  localparam real FEC_PHASE = 0.377;     // keeps the clk_fec edges off the clk_dsp edges
  localparam int  RESET_DSP_CYCLES = 16;  // least reset length in each clock
  localparam int  RESET_FEC_CYCLES = 12;
  localparam int  IDLE_CYCLES = 400;      // per cfg_out_ready level, covers the default table load
  localparam int  CONTROLS = 4;

  // PORTS
  logic         clk_dsp = 1'b0;
  logic         clk_fec = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_fec_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [255:0] sample_data = '0;
  logic         llr_valid;
  logic [287:0] llr_data;
  logic [63:0]  guard_n_out;
  logic [63:0]  guard_s_out;
  logic [63:0]  guard_n_in = '0;
  logic [63:0]  guard_s_in = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  logic [31:0]  cfg_out_data;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [41:0]  fb_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  gabbro_sdm dut (
    .clk_dsp      (clk_dsp),
    .clk_fec      (clk_fec),
    .rst_dsp_n    (rst_dsp_n),
    .rst_fec_n    (rst_fec_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .guard_n_out  (guard_n_out),
    .guard_s_out  (guard_s_out),
    .guard_n_in   (guard_n_in),
    .guard_s_in   (guard_s_in),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .cfg_in_data  (cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data (cfg_out_data),
    .fb_valid     (fb_valid),
    .fb_ready     (fb_ready),
    .fb_data      (fb_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #(FEC_PHASE);
    forever begin
      clk_fec = 1'b1;
      #(FEC_PERIOD / 2.0);
      clk_fec = 1'b0;
      #(FEC_PERIOD / 2.0);
    end
  end

  // EDGE COUNTS
  int dsp_edges = 0;
  int fec_edges = 0;

  always @(posedge clk_dsp) dsp_edges = dsp_edges + 1;
  always @(posedge clk_fec) fec_edges = fec_edges + 1;

  // CHECKS
  // Every control output is sampled in the middle of each cycle of its own
  // clock, from the first edge after the release of both resets.
  string names[CONTROLS] = '{"llr_valid", "cfg_in_ready", "cfg_out_valid", "fb_ready"};
  int    samples[CONTROLS];
  int    unknowns[CONTROLS];
  real   first_unknown[CONTROLS];
  real   known_from[CONTROLS];
  bit    checking = 1'b0;

  function automatic void sample(int index, logic value);
    if (value === 1'b0 || value === 1'b1) begin
      if (known_from[index] < 0.0) known_from[index] = $realtime;
    end else begin
      known_from[index] = -1.0;
    end
    if (!checking) return;
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns[index] == 0) first_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  always @(negedge clk_dsp) begin
    sample(0, llr_valid);
    sample(1, cfg_in_ready);
    sample(2, cfg_out_valid);
  end

  always @(negedge clk_fec) begin
    sample(3, fb_ready);
  end

  // SEQUENCE
  initial begin : main
    real length_ns;
    real release_ns;
    int failures;

    for (int k = 0; k < CONTROLS; k++) begin
      samples[k] = 0;
      unknowns[k] = 0;
      known_from[k] = -1.0;
    end

    // Both resets start low with the clocks running and rise together after
    // the longer of the two least lengths.
    length_ns = RESET_DSP_CYCLES * DSP_PERIOD;
    if (RESET_FEC_CYCLES * FEC_PERIOD > length_ns) length_ns = RESET_FEC_CYCLES * FEC_PERIOD;
    #(length_ns + 0.001);
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    release_ns = $realtime;
    checking = 1'b1;
    $display("reset_x: rst_dsp_n and rst_fec_n low for %0.3f ns (%0d clk_dsp and %0d clk_fec edges)",
             release_ns, dsp_edges, fec_edges);

    // idle with the response sink stalled, then ready
    repeat (IDLE_CYCLES) @(posedge clk_dsp);
    @(negedge clk_dsp);
    cfg_out_ready = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_dsp);
    @(negedge clk_dsp);
    @(negedge clk_fec);
    checking = 1'b0;

    // report
    failures = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknowns[k] == 0) begin
        $display("reset_x: %s known in %0d of %0d samples, known since %0.3f ns", names[k], samples[k],
                 samples[k], known_from[k]);
      end else begin
        failures++;
        $display("reset_x: %s unknown in %0d of %0d samples, first at %0.3f ns", names[k], unknowns[k],
                 samples[k], first_unknown[k]);
      end
    end
    $display("reset_x: %0d clk_dsp cycles of idle after the release, cfg_out_ready low for the first %0d",
             2 * IDLE_CYCLES, IDLE_CYCLES);
    if (failures == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

  initial begin : watchdog
    #(10000.0);
    $display("reset_x: watchdog expired");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
