// Entry table of a tile, written whole and read by bin.
module sdm_tile_table
  import sdm_pkg::*;
#(
  parameter int N_BINS = 16,
  localparam int BIN_BITS = $clog2(N_BINS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   write_valid,
  input  logic                   write_all,
  input  logic [BIN_BITS-1:0]    write_bin,
  input  logic [ENTRY_WIDTH-1:0] write_entry,
  input  logic [BIN_BITS-1:0]    read_bin,
  output logic [ENTRY_WIDTH-1:0] read_entry,
  output logic                   read_live
);

  logic [N_BINS-1:0]      write_enable;
  logic [N_BINS-1:0]      live_q;
  logic [ENTRY_WIDTH-1:0] selected [N_BINS];

  // ENTRIES
  // Each entry sits behind its own clock gate, which replaces a hold multiplexer on every bit.
  for (genvar k = 0; k < N_BINS; k++) begin : gen_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    assign write_enable[k] = write_valid & (write_all | (write_bin == BIN_BITS'(k)));

    sdm_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (write_enable[k]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign selected[k] = entry_q & {ENTRY_WIDTH{read_bin == BIN_BITS'(k)}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      live_q <= live_q | write_enable;
    end
  end

  // READ
  always_comb begin
    read_entry = '0;
    for (int k = 0; k < N_BINS; k++) begin
      read_entry = read_entry | selected[k];
    end
  end

  assign read_live = live_q[read_bin];

endmodule
