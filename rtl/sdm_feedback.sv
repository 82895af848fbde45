// Feedback path from the clk_fec port to the statistics SRAMs.
module sdm_feedback
  import sdm_pkg::*;
(
  input  logic                      clk_fec,
  input  logic                      clk_dsp,
  input  logic                      test_mode,
  input  logic                      fec_ready_rst,
  input  logic                      fec_rst,
  input  logic                      adapt_rst,

  // FEEDBACK STREAM
  input  logic                      fb_valid,
  input  logic [FEEDBACK_WIDTH-1:0] fb_data,
  output logic                      fb_ready,

  // SETTINGS
  input  logic [2:0]                leak,
  input  logic [15:0]               freeze_count,
  input  logic                      auto_freeze,
  input  logic                      freeze_request,
  input  logic [19:0]               sigma0sq,

  // INVERTER
  input  logic                      inverter_busy,
  output logic                      mark_valid,
  output logic [15:0]               mark_bins,
  input  logic                      read_request,
  input  logic [3:0]                read_bin,
  output logic                      read_accept,
  output logic                      read_valid,
  output logic [WORD_WIDTH-1:0]     read_word,
  output logic                      read_seeded,

  // STATUS AND EVENTS
  output logic                      busy,
  output logic                      freeze_pending,
  output logic                      item_applied,
  output logic                      freeze_taken
);

  logic [3:0]                queue_used;
  logic                      push;
  logic [FEEDBACK_WIDTH-1:0] push_data;
  logic                      queue_not_empty;
  logic                      queue_pop;
  logic [FEEDBACK_WIDTH-1:0] queue_data;

  sdm_fb_port u_port (
    .clk_fec      (clk_fec),
    .fec_ready_rst(fec_ready_rst),
    .fec_rst      (fec_rst),
    .adapt_rst    (adapt_rst),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .fb_ready     (fb_ready),
    .queue_used   (queue_used),
    .push         (push),
    .push_data    (push_data)
  );

  sdm_fb_fifo u_fifo (
    .clk_fec  (clk_fec),
    .fec_rst  (fec_rst),
    .push     (push),
    .push_data(push_data),
    .used     (queue_used),
    .clk_dsp  (clk_dsp),
    .adapt_rst(adapt_rst),
    .pop      (queue_pop),
    .not_empty(queue_not_empty),
    .pop_data (queue_data)
  );

  sdm_estimator u_estimator (
    .clk_dsp        (clk_dsp),
    .test_mode      (test_mode),
    .adapt_rst      (adapt_rst),
    .queue_not_empty(queue_not_empty),
    .queue_data     (queue_data),
    .queue_pop      (queue_pop),
    .leak           (leak),
    .freeze_count   (freeze_count),
    .auto_freeze    (auto_freeze),
    .freeze_request (freeze_request),
    .sigma0sq       (sigma0sq),
    .inverter_busy  (inverter_busy),
    .mark_valid     (mark_valid),
    .mark_bins      (mark_bins),
    .read_request   (read_request),
    .read_bin       (read_bin),
    .read_accept    (read_accept),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_seeded    (read_seeded),
    .busy           (busy),
    .freeze_pending (freeze_pending),
    .item_applied   (item_applied),
    .freeze_taken   (freeze_taken)
  );

endmodule
