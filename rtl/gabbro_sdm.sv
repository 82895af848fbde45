// Soft demapper top: port registers, spine registers and unit instances.
module gabbro_sdm
  import sdm_pkg::*;
(
  input  logic                               clk_dsp,
  input  logic                               clk_fec,
  input  logic                               rst_dsp_n,
  input  logic                               rst_fec_n,

  // SAMPLES AND LLRS
  input  logic                               sample_valid,
  input  logic [LANES*SAMPLE_WIDTH-1:0]      sample_data,
  output logic                               llr_valid,
  output logic [LANES*LANE_LLR_WIDTH-1:0]    llr_data,

  // GUARD LANES
  output logic [2*SAMPLE_WIDTH-1:0]          guard_n_out,
  output logic [2*SAMPLE_WIDTH-1:0]          guard_s_out,
  input  logic [2*SAMPLE_WIDTH-1:0]          guard_n_in,
  input  logic [2*SAMPLE_WIDTH-1:0]          guard_s_in,

  // CONFIGURATION
  input  logic                               cfg_in_valid,
  output logic                               cfg_in_ready,
  input  logic [31:0]                        cfg_in_data,
  output logic                               cfg_out_valid,
  input  logic                               cfg_out_ready,
  output logic [31:0]                        cfg_out_data,

  // FEEDBACK
  input  logic                               fb_valid,
  output logic                               fb_ready,
  input  logic [FEEDBACK_WIDTH-1:0]          fb_data,

  // TEST
  input  logic                               scan_en,
  input  logic                               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]             scan_in,  // top chains stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  // RESETS
  logic dsp_ready_rst;
  logic dsp_rst;
  logic fec_ready_rst;
  logic fec_rst;
  logic adapt_rst;
  logic reset_load_defaults;

  sdm_reset u_reset (
    .clk_dsp      (clk_dsp),
    .clk_fec      (clk_fec),
    .rst_dsp_n    (rst_dsp_n),
    .rst_fec_n    (rst_fec_n),
    .dsp_ready_rst(dsp_ready_rst),
    .dsp_rst      (dsp_rst),
    .fec_ready_rst(fec_ready_rst),
    .fec_rst      (fec_rst),
    .adapt_rst    (adapt_rst),
    .load_defaults(reset_load_defaults)
  );

  // PORT REGISTERS
  logic                          sample_valid_q;
  logic [LANES*SAMPLE_WIDTH-1:0] sample_data_q;
  logic [2*SAMPLE_WIDTH-1:0]     guard_n_q;
  logic [2*SAMPLE_WIDTH-1:0]     guard_s_q;

  always_ff @(posedge clk_dsp) begin
    if (dsp_rst) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
    end
  end

  // The guard capture runs every cycle, because a vector may take its guard
  // symbols from the edge that captures it, before its gate opens.
  always_ff @(posedge clk_dsp) begin
    sample_data_q <= sample_data;
    guard_n_q <= guard_n_in;
    guard_s_q <= guard_s_in;
  end

  assign guard_n_out = sample_data_q[2*SAMPLE_WIDTH-1:0];
  assign guard_s_out = sample_data_q[LANES*SAMPLE_WIDTH-1 -: 2*SAMPLE_WIDTH];

  // CONFIGURATION
  logic [9:0]             threshold1;
  logic [9:0]             threshold2;
  logic [9:0]             threshold3;
  logic [1:0]             north_select;
  logic                   north_link;
  logic [1:0]             south_select;
  logic                   south_link;
  logic [7:0]             llr_scale;
  logic [2:0]             leak;
  logic [15:0]            freeze_count;
  logic                   auto_freeze;
  logic                   freeze_request;
  logic [15:0]            cov_floor;
  logic [19:0]            pivot_floor;
  logic [19:0]            sigma0sq;
  logic [3:0]             min_count;
  logic                   config_load_defaults;
  logic                   commit_valid;
  logic                   commit_all;
  logic [3:0]             commit_bin;
  logic [ENTRY_WIDTH-1:0] commit_entry;
  logic                   feedback_busy;
  logic                   freeze_pending;
  logic                   inverter_busy;
  logic                   tables_valid;
  logic                   item_applied;
  logic                   freeze_taken;
  logic                   error_pivot;
  logic                   error_skip;

  // Broadcast bus
  logic                   bus_valid;
  logic                   bus_all;
  logic [3:0]             bus_bin;
  logic [ENTRY_WIDTH-1:0] bus_entry;

  sdm_config u_config (
    .clk           (clk_dsp),
    .ready_rst     (dsp_ready_rst),
    .rst           (dsp_rst),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .threshold1    (threshold1),
    .threshold2    (threshold2),
    .threshold3    (threshold3),
    .north_select  (north_select),
    .north_link    (north_link),
    .south_select  (south_select),
    .south_link    (south_link),
    .llr_scale     (llr_scale),
    .leak          (leak),
    .freeze_count  (freeze_count),
    .auto_freeze   (auto_freeze),
    .freeze_request(freeze_request),
    .cov_floor     (cov_floor),
    .pivot_floor   (pivot_floor),
    .sigma0sq      (sigma0sq),
    .min_count     (min_count),
    .load_defaults (config_load_defaults),
    .commit_valid  (commit_valid),
    .commit_all    (commit_all),
    .commit_bin    (commit_bin),
    .commit_entry  (commit_entry),
    .feedback_busy (feedback_busy),
    .freeze_pending(freeze_pending),
    .inverter_busy (inverter_busy),
    .tables_valid  (tables_valid),
    .item_applied  (item_applied),
    .freeze_taken  (freeze_taken),
    .table_write   (bus_valid),
    .error_pivot   (error_pivot),
    .error_skip    (error_skip)
  );

  // FEEDBACK AND INVERTER
  logic                   mark_valid;
  logic [15:0]            mark_bins;
  logic                   read_request;
  logic [3:0]             read_bin;
  logic                   read_accept;
  logic                   read_valid;
  logic [WORD_WIDTH-1:0]  read_word;
  logic                   read_seeded;
  logic                   table_valid;
  logic                   table_all;
  logic [3:0]             table_bin;
  logic [ENTRY_WIDTH-1:0] table_entry;
  logic                   table_ready;

  sdm_feedback u_feedback (
    .clk_fec       (clk_fec),
    .clk_dsp       (clk_dsp),
    .test_mode     (test_mode),
    .fec_ready_rst (fec_ready_rst),
    .fec_rst       (fec_rst),
    .adapt_rst     (adapt_rst),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .fb_ready      (fb_ready),
    .leak          (leak),
    .freeze_count  (freeze_count),
    .auto_freeze   (auto_freeze),
    .freeze_request(freeze_request),
    .sigma0sq      (sigma0sq),
    .inverter_busy (inverter_busy),
    .mark_valid    (mark_valid),
    .mark_bins     (mark_bins),
    .read_request  (read_request),
    .read_bin      (read_bin),
    .read_accept   (read_accept),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .read_seeded   (read_seeded),
    .busy          (feedback_busy),
    .freeze_pending(freeze_pending),
    .item_applied  (item_applied),
    .freeze_taken  (freeze_taken)
  );

  sdm_inverter u_inverter (
    .clk_dsp      (clk_dsp),
    .dsp_rst      (dsp_rst),
    .adapt_rst    (adapt_rst),
    .test_mode    (test_mode),
    .load_defaults(reset_load_defaults | config_load_defaults),
    .cov_floor    (cov_floor),
    .pivot_floor  (pivot_floor),
    .sigma0sq     (sigma0sq),
    .min_count    (min_count),
    .mark_valid   (mark_valid),
    .mark_bins    (mark_bins),
    .busy         (inverter_busy),
    .read_request (read_request),
    .read_bin     (read_bin),
    .read_accept  (read_accept),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .read_seeded  (read_seeded),
    .table_valid  (table_valid),
    .table_all    (table_all),
    .table_bin    (table_bin),
    .table_entry  (table_entry),
    .table_ready  (table_ready),
    .error_pivot  (error_pivot),
    .error_skip   (error_skip)
  );

  // TABLE BROADCAST
  sdm_broadcast u_broadcast (
    .clk           (clk_dsp),
    .rst           (dsp_rst),
    .test_mode     (test_mode),
    .inverter_valid(table_valid),
    .inverter_ready(table_ready),
    .inverter_all  (table_all),
    .inverter_bin  (table_bin),
    .inverter_entry(table_entry),
    .commit_valid  (commit_valid),
    .commit_all    (commit_all),
    .commit_bin    (commit_bin),
    .commit_entry  (commit_entry),
    .bus_valid     (bus_valid),
    .bus_all       (bus_all),
    .bus_bin       (bus_bin),
    .bus_entry     (bus_entry),
    .tables_valid  (tables_valid)
  );

  // CLOCK GATES
  logic                            pattern_clk;
  logic                            table_clk;
  logic                            llr_clk;
  logic                            pattern_active;
  logic                            llr_spine_valid;
  logic [LANES-1:0]                lane_sample_valid;  // equal copies
  logic [LANES-1:0]                lane_table_valid;
  logic [LANES-1:0]                lane_llr_valid;
  logic [LANES*LANE_LLR_WIDTH-1:0] lane_llr;

  sdm_clock_gate u_pattern_gate (
    .clk      (clk_dsp),
    .enable   (sample_valid_q | pattern_active | (|lane_sample_valid) | dsp_rst),
    .test_mode(test_mode),
    .gated_clk(pattern_clk)
  );

  sdm_clock_gate u_table_gate (
    .clk      (clk_dsp),
    .enable   (bus_valid | (|lane_table_valid) | dsp_rst),
    .test_mode(test_mode),
    .gated_clk(table_clk)
  );

  sdm_clock_gate u_llr_gate (
    .clk      (clk_dsp),
    .enable   ((|lane_llr_valid) | llr_spine_valid | llr_valid | dsp_rst),
    .test_mode(test_mode),
    .gated_clk(llr_clk)
  );

  // PATTERN UNIT
  logic                          bin_valid;
  logic [LANES*SAMPLE_WIDTH-1:0] bin_sample;
  logic [4*LANES-1:0]            sample_bins;

  sdm_pattern u_pattern (
    .clk         (pattern_clk),
    .rst         (dsp_rst),
    .sample_valid(sample_valid_q),
    .sample_data (sample_data_q),
    .guard_north (guard_n_q),
    .guard_south (guard_s_q),
    .threshold1  (threshold1),
    .threshold2  (threshold2),
    .threshold3  (threshold3),
    .north_select(north_select),
    .north_link  (north_link),
    .south_select(south_select),
    .south_link  (south_link),
    .bin_valid   (bin_valid),
    .bin_sample  (bin_sample),
    .sample_bins (sample_bins),
    .active      (pattern_active)
  );

  // LANES
  // Every spine register is placed beside its own tile. The eight copies are
  // equal, so synthesis must keep them apart rather than merge them.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                      tile_rst_n;
    logic                      spine_valid;
    logic [SAMPLE_WIDTH-1:0]   spine_sample;
    logic [3:0]                spine_bin;
    logic [7:0]                spine_scale;
    logic                      spine_table_valid;
    logic                      spine_table_all;
    logic [3:0]                spine_table_bin;
    logic [ENTRY_WIDTH-1:0]    spine_table_entry;
    logic [LANE_LLR_WIDTH-1:0] tile_llr;
    logic [LANE_LLR_WIDTH-1:0] spine_llr;

    // The tile reset register runs on the free clock. On a clock gated by
    // dsp_rst it would miss the release.
    always_ff @(posedge clk_dsp) begin
      tile_rst_n <= ~dsp_rst;
    end

    // Spine sample register
    always_ff @(posedge pattern_clk) begin
      if (dsp_rst) begin
        spine_valid <= 1'b0;
      end else begin
        spine_valid <= bin_valid;
      end
    end

    always_ff @(posedge pattern_clk) begin
      spine_sample <= bin_sample[SAMPLE_WIDTH*lane +: SAMPLE_WIDTH];
      spine_bin <= sample_bins[4*lane +: 4];
      spine_scale <= llr_scale;
    end

    // Spine table register
    always_ff @(posedge table_clk) begin
      if (dsp_rst) begin
        spine_table_valid <= 1'b0;
      end else begin
        spine_table_valid <= bus_valid;
      end
    end

    always_ff @(posedge table_clk) begin
      spine_table_all <= bus_all;
      spine_table_bin <= bus_bin;
      spine_table_entry <= bus_entry;
    end

    sdm_tile u_tile (
      .clk_dsp     (clk_dsp),
      .rst_n       (tile_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[TILE_CHAINS*lane +: TILE_CHAINS]),
      .scan_out    (scan_out[TILE_CHAINS*lane +: TILE_CHAINS]),
      .sample_valid(spine_valid),
      .sample_data (spine_sample),
      .sample_bin  (spine_bin),
      .table_valid (spine_table_valid),
      .table_all   (spine_table_all),
      .table_bin   (spine_table_bin),
      .table_entry (spine_table_entry),
      .llr_scale   (spine_scale),
      .llr_valid   (lane_llr_valid[lane]),
      .llr_data    (tile_llr)
    );

    // Spine LLR register
    always_ff @(posedge llr_clk) begin
      spine_llr <= tile_llr;
    end

    assign lane_sample_valid[lane] = spine_valid;
    assign lane_table_valid[lane] = spine_table_valid;
    assign lane_llr[LANE_LLR_WIDTH*lane +: LANE_LLR_WIDTH] = spine_llr;
  end

  // LLR REGISTERS
  always_ff @(posedge llr_clk) begin
    if (dsp_rst) begin
      llr_spine_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      llr_spine_valid <= lane_llr_valid[0];
      llr_valid <= llr_spine_valid;
    end
  end

  always_ff @(posedge llr_clk) begin
    llr_data <= lane_llr;
  end

  // TOP SCAN CHAINS
  // The flow stitches the top's own chains, so they are tied off here.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
