// Table write arbiter, broadcast register and record of written bins.
module sdm_broadcast
  import sdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // INVERTER WRITE
  input  logic                   inverter_valid,
  output logic                   inverter_ready,
  input  logic                   inverter_all,
  input  logic [3:0]             inverter_bin,
  input  logic [ENTRY_WIDTH-1:0] inverter_entry,

  // DIRECT WRITE
  input  logic                   commit_valid,
  input  logic                   commit_all,
  input  logic [3:0]             commit_bin,
  input  logic [ENTRY_WIDTH-1:0] commit_entry,

  // BUS
  output logic                   bus_valid,
  output logic                   bus_all,
  output logic [3:0]             bus_bin,
  output logic [ENTRY_WIDTH-1:0] bus_entry,
  output logic                   tables_valid
);

  localparam int BINS = 16;

  // ARBITER
  // A direct write always wins, so its latency from the configuration
  // stream is fixed. The inverter holds its write until the bus is free.
  logic load;
  logic bus_enable;
  logic bus_clk;

  assign inverter_ready = ~commit_valid & ~rst;
  assign load = commit_valid | (inverter_valid & inverter_ready);
  assign bus_enable = load | bus_valid | rst;

  sdm_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (bus_enable),
    .test_mode(test_mode),
    .gated_clk(bus_clk)
  );

  // BROADCAST REGISTER
  always_ff @(posedge bus_clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= load;
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_all <= commit_valid ? commit_all : inverter_all;
    bus_bin <= commit_valid ? commit_bin : inverter_bin;
    bus_entry <= commit_valid ? commit_entry : inverter_entry;
  end

  // WRITTEN BINS
  logic [BINS-1:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else if (bus_valid) begin
      if (bus_all) begin
        written <= '1;
      end else begin
        written[bus_bin] <= 1'b1;
      end
    end
  end

  assign tables_valid = &written;

endmodule
