// Integrated clock gate with a test enable that holds it open.
module sdm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_mode),
    .GCLK(gated_clk)
  );

endmodule
