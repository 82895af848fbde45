// One symbol lane: entry table, metric, distances, minimum search and LLRs.
module sdm_tile
  import sdm_pkg::*;
#(
  parameter int N_BINS = 16
) (
  input  logic                      clk_dsp,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out,
  input  logic                      sample_valid,
  input  logic [SAMPLE_WIDTH-1:0]   sample_data,
  input  logic [3:0]                sample_bin,
  input  logic                      table_valid,
  input  logic                      table_all,
  input  logic [3:0]                table_bin,
  input  logic [ENTRY_WIDTH-1:0]    table_entry,
  input  logic [7:0]                llr_scale,
  output logic                      llr_valid,
  output logic [LANE_LLR_WIDTH-1:0] llr_data
);

  localparam int BIN_BITS = $clog2(N_BINS);
  localparam int LAST = 9;                     // output stage T9

  logic clk;
  logic root_enable;
  logic [LAST:0] valid_q;                      // bit k is stage Tk
  logic write_valid_q;

  // CLOCK
  assign root_enable = sample_valid | table_valid | write_valid_q | (|valid_q) | !rst_n;

  sdm_clock_gate u_root_gate (
    .clk      (clk_dsp),
    .enable   (root_enable),
    .test_mode(test_mode),
    .gated_clk(clk)
  );

  // The chains are stitched in the physical flow.
  assign scan_out = '0;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      write_valid_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[LAST-1:0], sample_valid};
      write_valid_q <= table_valid;
    end
  end

  assign llr_valid = valid_q[LAST];

  // T0 INPUT REGISTERS
  logic [SAMPLE_WIDTH-1:0] sample_q;
  logic [BIN_BITS-1:0]     bin_q;
  logic                    write_all_q;
  logic [BIN_BITS-1:0]     write_bin_q;
  logic [ENTRY_WIDTH-1:0]  write_entry_q;

  always_ff @(posedge clk) begin
    sample_q <= sample_data;
    bin_q <= sample_bin[BIN_BITS-1:0];
    write_all_q <= table_all;
    write_bin_q <= table_bin[BIN_BITS-1:0];
    write_entry_q <= table_entry;
  end

  // TABLE
  // A write held in T0 lands on the next edge, so the symbol held in T0 beside it reads the old entry.
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   entry_live;

  sdm_tile_table #(
    .N_BINS(N_BINS)
  ) u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write_valid(write_valid_q),
    .write_all  (write_all_q),
    .write_bin  (write_bin_q),
    .write_entry(write_entry_q),
    .read_bin   (bin_q),
    .read_entry (entry),
    .read_live  (entry_live)
  );

  // SIDE BAND
  logic [7:0] scale_q [0:7];                   // LLR_SCALE, T0 to T7
  logic [4:0] shift_q [1:8];                   // lsh, T1 to T8
  logic       live_q [1:8];                    // entry valid, T1 to T8

  always_ff @(posedge clk) begin
    scale_q[0] <= llr_scale;
    shift_q[1] <= entry[LSH_LSB +: 5];
    live_q[1] <= entry_live;
    for (int stage = 2; stage <= 8; stage++) begin
      shift_q[stage] <= shift_q[stage-1];
      live_q[stage] <= live_q[stage-1];
    end
    for (int stage = 1; stage <= 7; stage++) begin
      scale_q[stage] <= scale_q[stage-1];
    end
  end

  // METRIC, T1 TO T4
  logic signed [21:0] a_term [8];
  logic signed [21:0] b_term [8];
  logic signed [20:0] x_inner [2];
  logic signed [16:0] x_outer [2];
  logic signed [20:0] y_inner [2];
  logic signed [16:0] y_outer [2];
  logic signed [16:0] c_inner [4];
  logic signed [12:0] c_inner_outer [4];
  logic signed [12:0] c_outer_inner [4];
  logic signed [9:0]  m_cross [4];

  sdm_tile_metric u_metric (
    .clk          (clk),
    .sample       (sample_q),
    .entry        (entry[LSH_LSB-1:0]),
    .a_term       (a_term),
    .b_term       (b_term),
    .x_inner      (x_inner),
    .x_outer      (x_outer),
    .y_inner      (y_inner),
    .y_outer      (y_outer),
    .c_inner      (c_inner),
    .c_inner_outer(c_inner_outer),
    .c_outer_inner(c_outer_inner),
    .m_cross      (m_cross)
  );

  // DISTANCES, T5
  logic signed [DISTANCE_WIDTH-1:0] row_min [8][4];
  logic signed [DISTANCE_WIDTH-1:0] column_min [4][8];

  sdm_tile_distance u_distance (
    .clk          (clk),
    .a_term       (a_term),
    .b_term       (b_term),
    .x_inner      (x_inner),
    .x_outer      (x_outer),
    .y_inner      (y_inner),
    .y_outer      (y_outer),
    .c_inner      (c_inner),
    .c_inner_outer(c_inner_outer),
    .c_outer_inner(c_outer_inner),
    .m_cross      (m_cross),
    .row_min      (row_min),
    .column_min   (column_min)
  );

  // MINIMA, T6 AND T7
  logic signed [DISTANCE_WIDTH-1:0] half_min [6][2];

  sdm_tile_min u_min (
    .clk       (clk),
    .row_min   (row_min),
    .column_min(column_min),
    .half_min  (half_min)
  );

  // LLRS, T8 AND T9
  sdm_tile_llr u_llr (
    .clk     (clk),
    .half_min(half_min),
    .scale   (scale_q[7]),
    .shift   (shift_q[8]),
    .keep    (valid_q[8] & live_q[8]),
    .llr     (llr_data)
  );

endmodule
