// Reset synchronizers and the ordered entry into the adaptation reset.
//
// Minimum reset length. A reset input is held low for D = 16 clk_dsp cycles =
// 12 clk_fec cycles = 14.54 ns (Td = 0.909 ns, Tf = 1.212 ns). A synchronizer
// passes a level after more than one and at most three cycles of its clock, so
// dsp_rst is high for at least D - 2 Td = 14 clk_dsp cycles and fec_rst for at
// least D - 2 Tf = 10 clk_fec cycles (8 when rst_dsp_n alone starts it).
// adapt_rst rises at most 6 Td + 4 Tf = 10.3 ns after rst_dsp_n falls and falls
// at least 2 Td + 2 Tf = 4.2 ns after it rises (4 Tf + 3 Td = 7.6 ns and
// 2 Tf + Td = 3.3 ns for rst_fec_n), so it is high for at least 8.5 ns, which is
// nine clk_dsp edges. Every clock gate behind these resets has the reset in its
// enable, so the gate's cycle of latency costs nothing and every flop, valid bit
// and flag is cleared on the first edge. The cleared FIFO pointers cross in at
// most three cycles of the other clock, inside those nine edges, and fb_ready
// stays low until adapt_rst is seen low in clk_fec. adapt_rst is high 6 ns
// before dsp_rst can fall (10.3 ns against 16.4 ns), so load_defaults always
// waits for the end of the adaptation reset.
module sdm_reset (
  input  logic clk_dsp,
  input  logic clk_fec,
  input  logic rst_dsp_n,
  input  logic rst_fec_n,
  output logic dsp_ready_rst,
  output logic dsp_rst,
  output logic fec_ready_rst,
  output logic fec_rst,
  output logic adapt_rst,
  output logic load_defaults
);

  logic fec_request;       // rst_fec_n in clk_fec
  logic dsp_request_fec;   // dsp_ready_rst in clk_fec
  logic defaults_due;

  // CLK_DSP RESET
  sdm_sync u_dsp_sync (
    .clk(clk_dsp),
    .d  (!rst_dsp_n),
    .q  (dsp_ready_rst)
  );

  always_ff @(posedge clk_dsp) begin
    dsp_rst <= dsp_ready_rst;
  end

  // CLK_FEC RESET
  sdm_sync u_fec_sync (
    .clk(clk_fec),
    .d  (!rst_fec_n),
    .q  (fec_request)
  );

  sdm_sync u_dsp_to_fec (
    .clk(clk_fec),
    .d  (dsp_ready_rst),
    .q  (dsp_request_fec)
  );

  assign fec_ready_rst = fec_request | dsp_request_fec;

  always_ff @(posedge clk_fec) begin
    fec_rst <= fec_ready_rst;
  end

  // ACKNOWLEDGEMENT
  sdm_sync u_fec_to_dsp (
    .clk(clk_dsp),
    .d  (fec_rst),
    .q  (adapt_rst)
  );

  // DEFAULT TABLE LOAD
  always_ff @(posedge clk_dsp) begin
    defaults_due <= dsp_rst | (defaults_due & adapt_rst);
    load_defaults <= defaults_due & !dsp_rst & !adapt_rst;
  end

endmodule
