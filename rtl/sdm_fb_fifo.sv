// Eight-entry feedback FIFO from clk_fec to clk_dsp with Gray-coded pointers.
module sdm_fb_fifo
  import sdm_pkg::*;
(
  // CLK_FEC WRITE SIDE
  input  logic                      clk_fec,
  input  logic                      fec_rst,
  input  logic                      push,
  input  logic [FEEDBACK_WIDTH-1:0] push_data,
  output logic [3:0]                used,          // entries as seen by the writer, 0 to 8

  // CLK_DSP READ SIDE
  input  logic                      clk_dsp,
  input  logic                      adapt_rst,
  input  logic                      pop,
  output logic                      not_empty,
  output logic [FEEDBACK_WIDTH-1:0] pop_data
);

  localparam int DEPTH = 8;

  logic [FEEDBACK_WIDTH-1:0] entry [DEPTH];
  logic [3:0]                write_pointer;
  logic [3:0]                write_next;
  logic [3:0]                write_gray;
  logic [3:0]                write_gray_dsp;
  logic [3:0]                read_pointer;
  logic [3:0]                read_next;
  logic [3:0]                read_gray;
  logic [3:0]                read_gray_fec;
  logic [3:0]                read_pointer_fec;

  // WRITE SIDE
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge clk_fec) begin
    if (push)
      entry[write_pointer[2:0]] <= push_data;
  end

  always_ff @(posedge clk_fec) begin
    if (fec_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  sdm_sync #(.WIDTH(4)) u_read_sync (
    .clk(clk_fec),
    .d  (read_gray),
    .q  (read_gray_fec)
  );

  assign read_pointer_fec[3] = read_gray_fec[3];
  assign read_pointer_fec[2] = read_pointer_fec[3] ^ read_gray_fec[2];
  assign read_pointer_fec[1] = read_pointer_fec[2] ^ read_gray_fec[1];
  assign read_pointer_fec[0] = read_pointer_fec[1] ^ read_gray_fec[0];

  assign used = write_pointer - read_pointer_fec;

  // READ SIDE
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge clk_dsp) begin
    if (adapt_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  sdm_sync #(.WIDTH(4)) u_write_sync (
    .clk(clk_dsp),
    .d  (write_gray),
    .q  (write_gray_dsp)
  );

  assign not_empty = read_gray != write_gray_dsp;
  assign pop_data = entry[read_pointer[2:0]];

endmodule
