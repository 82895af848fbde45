// Mean shift, metric product and point terms of a symbol, stages T1 to T4.
module sdm_tile_metric
  import sdm_pkg::*;
(
  input  logic                    clk,
  input  logic [SAMPLE_WIDTH-1:0] sample,               // T0
  input  logic [LSH_LSB-1:0]      entry,                // table read in T1
  output logic signed [21:0]      a_term [8],           // T4
  output logic signed [21:0]      b_term [8],
  output logic signed [20:0]      x_inner [2],          // 2 p'(w0, w1) of the inner classes
  output logic signed [16:0]      x_outer [2],          // w0, w1
  output logic signed [20:0]      y_inner [2],
  output logic signed [16:0]      y_outer [2],
  output logic signed [16:0]      c_inner [4],          // C of inner X and inner Y, index {x class, y class}
  output logic signed [12:0]      c_inner_outer [4],    // C / 16 of inner X and outer Y
  output logic signed [12:0]      c_outer_inner [4],    // C / 16 of outer X and inner Y
  output logic signed [9:0]       m_cross [4]           // M02 M03 M12 M13
);

  // Mantissa position in the entry of element (a, b) of the symmetric matrix.
  function automatic int matrix_index(input int a, input int b);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    return 4 * low - low * (low - 1) / 2 + high - low;
  endfunction

  // Every row of the metric product has its sign bit inverted, which adds 2^(2k+10) for digit k
  // of each of the four products. This row takes the sum back modulo 2^21.
  localparam logic [20:0] PRODUCT_BIAS = 21'h0AB000;

  // A point is its sign times a class vector: (3,3), (3,-3), (8,0) or (0,8).
  function automatic int point_class(input int index);
    int q0;
    int q1;
    q0 = point_q0(index);
    q1 = point_q1(index);
    if (q0 == 8 || q0 == -8) return 2;
    if (q1 == 8 || q1 == -8) return 3;
    if (q0 == q1) return 0;
    return 1;
  endfunction

  function automatic int point_sign(input int index);
    if (point_q0(index) > 0) return 1;
    if (point_q0(index) == 0 && point_q1(index) > 0) return 1;
    return -1;
  endfunction

  // T1 MEAN SHIFT AND BOOTH DIGITS
  logic [4:0] digit_one [4];
  logic [4:0] digit_two [4];
  logic [4:0] digit_neg [4];
  logic [4:0] digit_one_q [4];
  logic [4:0] digit_two_q [4];
  logic [4:0] digit_neg_q [4];
  logic signed [9:0] m1_q [10];

  for (genvar b = 0; b < 4; b++) begin : gen_shift
    logic signed [7:0] x;
    logic signed [8:0] mu;
    logic signed [9:0] e;
    logic [10:0] e_padded;

    assign x = sample[8*b +: 8];
    assign mu = entry[MU_LSB + 9*b +: 9];
    assign e = (10'(x) <<< 1) - 10'(mu);
    assign e_padded = {e, 1'b0};

    // radix-4 digits of e
    for (genvar k = 0; k < 5; k++) begin : gen_window
      logic [2:0] window;

      assign window = e_padded[2*k +: 3];
      assign digit_one[b][k] = window[1] ^ window[0];
      assign digit_two[b][k] = (window == 3'b011) | (window == 3'b100);
      assign digit_neg[b][k] = window[2];
    end
  end

  always_ff @(posedge clk) begin
    digit_one_q <= digit_one;
    digit_two_q <= digit_two;
    digit_neg_q <= digit_neg;
    for (int k = 0; k < 10; k++) begin
      m1_q[k] <= entry[M_LSB + 10*k +: 10];
    end
  end

  // T2 METRIC PRODUCT
  // The top digits have no free slot in a later row, so their negation ones are counted here.
  logic [2:0] top_negatives;

  assign top_negatives = 3'(digit_neg_q[0][4]) + 3'(digit_neg_q[1][4]) + 3'(digit_neg_q[2][4])
                       + 3'(digit_neg_q[3][4]);

  logic [20:0] v_sum [4];
  logic [20:0] v_carry [4];
  logic [20:0] v_sum_q [4];
  logic [20:0] v_carry_q [4];
  logic signed [9:0] m2_q [10];

  for (genvar a = 0; a < 4; a++) begin : gen_product
    logic [20:0][20:0] rows;

    for (genvar b = 0; b < 4; b++) begin : gen_factor
      for (genvar k = 0; k < 5; k++) begin : gen_row
        logic signed [9:0] multiplicand;
        logic [10:0] picked;
        logic [10:0] term;

        assign multiplicand = m1_q[matrix_index(a, b)];
        assign picked = ({11{digit_one_q[b][k]}} & 11'(multiplicand))
                      | ({11{digit_two_q[b][k]}} & {multiplicand, 1'b0});
        assign term = picked ^ {11{digit_neg_q[b][k]}};

        // the negation one of digit k-1 goes into the empty slot at 2k-2
        if (k == 0) begin : gen_first
          assign rows[5*b+k] = 21'({~term[10], term[9:0]});
        end else begin : gen_later
          assign rows[5*b+k] = (21'({~term[10], term[9:0]}) << (2*k))
                             | (21'(digit_neg_q[b][k-1]) << (2*k - 2));
        end
      end
    end

    assign rows[20] = PRODUCT_BIAS | (21'(top_negatives) << 8);

    sdm_tile_compress #(
      .ROWS (21),
      .WIDTH(21)
    ) u_compress (
      .rows (rows),
      .sum  (v_sum[a]),
      .carry(v_carry[a])
    );
  end

  always_ff @(posedge clk) begin
    v_sum_q <= v_sum;
    v_carry_q <= v_carry;
    m2_q <= m1_q;
  end

  // T3 METRIC AND QUADRATIC TERMS
  logic signed [16:0] w [4];
  logic signed [17:0] w_sum [2];
  logic signed [17:0] w_diff [2];
  logic signed [15:0] quadratic [2][2];
  logic signed [16:0] w_q [4];
  logic signed [17:0] w_sum_q [2];
  logic signed [17:0] w_diff_q [2];
  logic signed [15:0] quadratic_q [2][2];
  logic signed [9:0]  diagonal_q [4];
  logic signed [9:0]  cross_q [4];

  // w = v >>> 4
  for (genvar a = 0; a < 4; a++) begin : gen_metric
    assign w[a] = 17'((v_sum_q[a] + v_carry_q[a]) >> 4);
  end

  for (genvar p = 0; p < 2; p++) begin : gen_polarization
    logic signed [9:0] m_first;
    logic signed [9:0] m_off;
    logic signed [9:0] m_second;

    assign m_first = m2_q[matrix_index(2*p, 2*p)];
    assign m_off = m2_q[matrix_index(2*p, 2*p+1)];
    assign m_second = m2_q[matrix_index(2*p+1, 2*p+1)];

    assign w_sum[p] = 18'(w[2*p]) + 18'(w[2*p+1]);
    assign w_diff[p] = 18'(w[2*p]) - 18'(w[2*p+1]);

    // 9 (M00 + M11) + 18 M01 for (3,3) and 9 (M00 + M11) - 18 M01 for (3,-3)
    for (genvar c = 0; c < 2; c++) begin : gen_inner
      logic signed [11:0] inner_sum;

      if (c == 0) begin : gen_plus
        assign inner_sum = 12'(m_first) + 12'(m_second) + (12'(m_off) <<< 1);
      end else begin : gen_minus
        assign inner_sum = 12'(m_first) + 12'(m_second) - (12'(m_off) <<< 1);
      end
      assign quadratic[p][c] = 16'(inner_sum) * 16'sd9;
    end
  end

  // Column b of Mxy seen from the inner X classes: M0b + M1b for (3,3), M0b - M1b for (3,-3).
  // Row a of Mxy seen from the inner Y classes: Ma2 + Ma3 and Ma2 - Ma3.
  logic signed [10:0] column [2][2];
  logic signed [10:0] row_pair [2][2];
  logic signed [10:0] column_q [2][2];
  logic signed [10:0] row_pair_q [2][2];

  for (genvar b = 0; b < 2; b++) begin : gen_column
    assign column[0][b] = 11'(m2_q[matrix_index(0, b+2)]) + 11'(m2_q[matrix_index(1, b+2)]);
    assign column[1][b] = 11'(m2_q[matrix_index(0, b+2)]) - 11'(m2_q[matrix_index(1, b+2)]);
    assign row_pair[b][0] = 11'(m2_q[matrix_index(b, 2)]) + 11'(m2_q[matrix_index(b, 3)]);
    assign row_pair[b][1] = 11'(m2_q[matrix_index(b, 2)]) - 11'(m2_q[matrix_index(b, 3)]);
  end

  always_ff @(posedge clk) begin
    column_q <= column;
    row_pair_q <= row_pair;
    w_q <= w;
    w_sum_q <= w_sum;
    w_diff_q <= w_diff;
    quadratic_q <= quadratic;
    diagonal_q[0] <= m2_q[matrix_index(0, 0)];
    diagonal_q[1] <= m2_q[matrix_index(1, 1)];
    diagonal_q[2] <= m2_q[matrix_index(2, 2)];
    diagonal_q[3] <= m2_q[matrix_index(3, 3)];
    cross_q[0] <= m2_q[matrix_index(0, 2)];
    cross_q[1] <= m2_q[matrix_index(0, 3)];
    cross_q[2] <= m2_q[matrix_index(1, 2)];
    cross_q[3] <= m2_q[matrix_index(1, 3)];
  end

  // T4 LINEAR TERMS
  logic signed [20:0] linear [2][2];
  logic signed [21:0] point_term [2][8];

  for (genvar p = 0; p < 2; p++) begin : gen_linear
    assign linear[p][0] = 21'(w_sum_q[p]) * 21'sd6;
    assign linear[p][1] = 21'(w_diff_q[p]) * 21'sd6;

    // A(i) and B(j): quadratic term less 2 q'w
    for (genvar i = 0; i < 8; i++) begin : gen_point
      localparam int CLASS = point_class(i);
      localparam int SIGN = point_sign(i);

      if (CLASS < 2 && SIGN > 0) begin : gen_inner_plus
        assign point_term[p][i] = 22'(quadratic_q[p][CLASS]) - 22'(linear[p][CLASS]);
      end else if (CLASS < 2) begin : gen_inner_minus
        assign point_term[p][i] = 22'(quadratic_q[p][CLASS]) + 22'(linear[p][CLASS]);
      end else if (SIGN > 0) begin : gen_outer_plus
        assign point_term[p][i] = (22'(diagonal_q[2*p+CLASS-2]) <<< 6) - (22'(w_q[2*p+CLASS-2]) <<< 4);
      end else begin : gen_outer_minus
        assign point_term[p][i] = (22'(diagonal_q[2*p+CLASS-2]) <<< 6) + (22'(w_q[2*p+CLASS-2]) <<< 4);
      end
    end
  end

  // T4 CROSS TERMS
  logic signed [16:0] cross_inner [4];
  logic signed [12:0] cross_inner_outer [4];
  logic signed [12:0] cross_outer_inner [4];

  for (genvar c = 0; c < 2; c++) begin : gen_cross
    logic signed [11:0] inner_plus;
    logic signed [11:0] inner_minus;

    assign inner_plus = 12'(column_q[c][0]) + 12'(column_q[c][1]);
    assign inner_minus = 12'(column_q[c][0]) - 12'(column_q[c][1]);
    assign cross_inner[2*c] = 17'(inner_plus) * 17'sd18;
    assign cross_inner[2*c+1] = 17'(inner_minus) * 17'sd18;

    for (genvar b = 0; b < 2; b++) begin : gen_outer
      assign cross_inner_outer[2*c+b] = 13'(column_q[c][b]) * 13'sd3;
      assign cross_outer_inner[2*c+b] = 13'(row_pair_q[c][b]) * 13'sd3;
    end
  end

  always_ff @(posedge clk) begin
    a_term <= point_term[0];
    b_term <= point_term[1];
    x_inner <= linear[0];
    y_inner <= linear[1];
    x_outer[0] <= w_q[0];
    x_outer[1] <= w_q[1];
    y_outer[0] <= w_q[2];
    y_outer[1] <= w_q[3];
    c_inner <= cross_inner;
    c_inner_outer <= cross_inner_outer;
    c_outer_inner <= cross_outer_inner;
    m_cross <= cross_q;
  end

endmodule
