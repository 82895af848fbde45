// Non-restoring divider for floor(2^31 / divisor), one quotient bit a cycle.
module sdm_inverter_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [20:0] divisor,
  output logic        busy,
  output logic        quotient_bit
);

  // A divisor of at least 64 leaves quotient bits 31 to 26 at zero, so the
  // division starts at bit 25 with the remainder 2^5 of the leading dividend bits.
  localparam int QUOTIENT_BITS = 26;
  localparam logic signed [22:0] FIRST_REMAINDER = 23'sd32;

  logic [20:0] divisor_q;
  logic signed [22:0] remainder_q;  // lies in -divisor to divisor - 1
  logic [4:0] count_q;              // quotient bits left after this one
  logic signed [22:0] next_remainder;

  // A negative remainder is restored by the add of the next step, and the
  // sign of each new remainder is the complement of its quotient bit.
  always_comb begin
    if (remainder_q < 0) begin
      next_remainder = (remainder_q <<< 1) + signed'({2'b00, divisor_q});
    end else begin
      next_remainder = (remainder_q <<< 1) - signed'({2'b00, divisor_q});
    end
  end

  assign quotient_bit = ~next_remainder[22];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && count_q == 5'd0) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder_q <= FIRST_REMAINDER;
      count_q <= 5'(QUOTIENT_BITS - 1);
    end else if (busy) begin
      remainder_q <= next_remainder;
      count_q <= count_q - 5'd1;
    end
  end

endmodule
