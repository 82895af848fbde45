// Scaling, shift and saturation of the six LLRs, stages T8 and T9.
module sdm_tile_llr
  import sdm_pkg::*;
(
  input  logic                      clk,
  input  logic signed [DISTANCE_WIDTH-1:0] half_min [6][2],  // T7
  input  logic [7:0]                scale,             // T7
  input  logic [4:0]                shift,             // T8
  input  logic                      keep,              // T8, valid symbol with a valid entry
  output logic [LANE_LLR_WIDTH-1:0] llr                // T9
);

  // A difference of two distances has one bit more than a distance. Times the 8-bit scale and with
  // the rounding term it stays below 2^30 in magnitude, so the product rows are PRODUCT_WIDTH wide.
  localparam int DIFFERENCE_WIDTH = DISTANCE_WIDTH + 1;
  localparam int TERM_WIDTH = DIFFERENCE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = DIFFERENCE_WIDTH + 9;
  localparam int MAX_SHIFT = PRODUCT_WIDTH - 2;

  // Each product row has its sign bit inverted, which adds 2^(2k+22) for digit k. This row takes
  // the five of them back modulo 2^31: 2^31 - 341 * 2^22 = 171 * 2^22.
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_BIAS = 31'h2AC00000;

  function automatic logic [5:0] saturate(input logic signed [PRODUCT_WIDTH-1:0] value);
    if (value > 31) return 6'd31;
    if (value < -31) return 6'b100001;
    return value[5:0];
  endfunction

  // T8 DIFFERENCES AND SCALED PRODUCT
  // LLR_SCALE is unsigned, so its top digit is its bit 7 and never negative.
  logic [8:0] scale_padded;
  logic [4:0] digit_one;
  logic [3:0] digit_two;
  logic [3:0] digit_neg;
  logic [PRODUCT_WIDTH-1:0] product_sum [6];
  logic [PRODUCT_WIDTH-1:0] product_carry [6];
  logic [PRODUCT_WIDTH-1:0] product_sum_q [6];
  logic [PRODUCT_WIDTH-1:0] product_carry_q [6];

  assign scale_padded = {scale, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : gen_digit
    logic [2:0] window;

    assign window = scale_padded[2*k +: 3];
    assign digit_one[k] = window[1] ^ window[0];
    assign digit_two[k] = (window == 3'b011) | (window == 3'b100);
    assign digit_neg[k] = window[2];
  end

  assign digit_one[4] = scale[7];

  for (genvar n = 0; n < 6; n++) begin : gen_product
    logic signed [DIFFERENCE_WIDTH-1:0] difference;
    logic [TERM_WIDTH-1:0] top_term;
    logic [5:0][PRODUCT_WIDTH-1:0] rows;

    assign difference = DIFFERENCE_WIDTH'(half_min[n][1]) - DIFFERENCE_WIDTH'(half_min[n][0]);

    for (genvar k = 0; k < 4; k++) begin : gen_row
      logic [TERM_WIDTH-1:0] picked;
      logic [TERM_WIDTH-1:0] term;

      assign picked = ({TERM_WIDTH{digit_one[k]}} & TERM_WIDTH'(difference))
                    | ({TERM_WIDTH{digit_two[k]}} & {difference, 1'b0});
      assign term = picked ^ {TERM_WIDTH{digit_neg[k]}};

      // the negation one of digit k-1 goes into the empty slot at 2k-2
      if (k == 0) begin : gen_first
        assign rows[k] = PRODUCT_WIDTH'({~term[TERM_WIDTH-1], term[TERM_WIDTH-2:0]});
      end else begin : gen_later
        assign rows[k] = (PRODUCT_WIDTH'({~term[TERM_WIDTH-1], term[TERM_WIDTH-2:0]}) << (2*k))
                       | (PRODUCT_WIDTH'(digit_neg[k-1]) << (2*k - 2));
      end
    end

    assign top_term = {TERM_WIDTH{digit_one[4]}} & TERM_WIDTH'(difference);
    assign rows[4] = (PRODUCT_WIDTH'({~top_term[TERM_WIDTH-1], top_term[TERM_WIDTH-2:0]}) << 8)
                   | (PRODUCT_WIDTH'(digit_neg[3]) << 6);
    assign rows[5] = PRODUCT_BIAS;

    sdm_tile_compress #(
      .ROWS (6),
      .WIDTH(PRODUCT_WIDTH)
    ) u_compress (
      .rows (rows),
      .sum  (product_sum[n]),
      .carry(product_carry[n])
    );
  end

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // T9 ROUNDING, SHIFT AND SATURATION
  // Half an output step is added before the shift. Beyond a shift of MAX_SHIFT every product
  // rounds to 0, and the sum would wrap, so those shifts give 0 directly.
  logic [PRODUCT_WIDTH-1:0] round_term;
  logic        shift_out;
  logic [LANE_LLR_WIDTH-1:0] llr_next;

  assign round_term = (shift == 5'd0) ? '0 : (PRODUCT_WIDTH'(1) << (shift - 5'd1));
  assign shift_out = (shift > 5'(MAX_SHIFT));

  for (genvar n = 0; n < 6; n++) begin : gen_llr
    logic [2:0][PRODUCT_WIDTH-1:0] terms;
    logic [PRODUCT_WIDTH-1:0] term_sum;
    logic [PRODUCT_WIDTH-1:0] term_carry;
    logic signed [PRODUCT_WIDTH-1:0] product;
    logic signed [PRODUCT_WIDTH-1:0] quotient;
    logic signed [PRODUCT_WIDTH-1:0] shifted;

    assign terms[0] = product_sum_q[n];
    assign terms[1] = product_carry_q[n];
    assign terms[2] = round_term;

    sdm_tile_compress #(
      .ROWS (3),
      .WIDTH(PRODUCT_WIDTH)
    ) u_round (
      .rows (terms),
      .sum  (term_sum),
      .carry(term_carry)
    );

    assign product = term_sum + term_carry;
    assign quotient = product >>> shift;
    assign shifted = shift_out ? '0 : quotient;
    assign llr_next[6*n +: 6] = saturate(shifted);
  end

  always_ff @(posedge clk) begin
    llr <= keep ? llr_next : '0;
  end

endmodule
