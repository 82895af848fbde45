// Pipelined signed 27 x 27 Booth multiplier with a small constant addend.
module sdm_inverter_multiplier (
  input  logic               clk,
  input  logic signed [26:0] operand_a,
  input  logic signed [26:0] operand_b,
  input  logic               negate,  // product is -(a * b) + addend
  input  logic [53:0]        addend,  // only the bits a rounding needs
  output logic signed [53:0] product
);

  localparam int DIGITS = 14;
  localparam int ROWS = DIGITS + 1;
  localparam int WIDTH = 54;

  logic signed [26:0] a_q;
  logic [WIDTH-1:0] addend_q;
  logic [DIGITS-1:0] negative_q;  // digit sign
  logic [DIGITS-1:0] single_q;    // digit magnitude 1
  logic [DIGITS-1:0] double_q;    // digit magnitude 2
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] single;
  logic [DIGITS-1:0] double;
  logic [WIDTH-1:0] row [ROWS];
  logic [WIDTH-1:0] level1 [10];
  logic [WIDTH-1:0] level2 [7];
  logic [WIDTH-1:0] level3 [5];
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [3];
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [26:0] low_q;
  logic low_carry_q;
  logic [26:0] high_sum_q;
  logic [26:0] high_carry_q;

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // OPERANDS AND BOOTH DIGITS
  always_comb begin
    logic [27:0] b_extended;
    logic [2:0] group;
    b_extended = {operand_b[26], operand_b};
    for (int i = 0; i < DIGITS; i++) begin
      group[2] = b_extended[2*i+1];
      group[1] = b_extended[2*i];
      group[0] = (i == 0) ? 1'b0 : b_extended[2*i-1];
      negative[i] = group[2] & ~(group[1] & group[0]);
      single[i] = group[1] ^ group[0];
      double[i] = (group == 3'b011) | (group == 3'b100);
    end
  end

  // Negation flips every digit sign. A flipped zero digit gives an all-ones
  // row and a +1 in the next row, which cancel.
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    addend_q <= addend;
    negative_q <= negative ^ {DIGITS{negate}};
    single_q <= single;
    double_q <= double;
  end

  // PARTIAL PRODUCTS
  // Each row is the ones' complement of the digit multiple with its sign bit
  // inverted. The +1 of a negative digit sits in the next row, and the last
  // row holds the constant that restores the sign extensions. The addend is
  // merged into that row with an OR, so it must leave bits 26 and up clear.
  always_comb begin
    logic [27:0] multiple;
    logic [WIDTH-1:0] correction;
    for (int i = 0; i < ROWS; i++) begin
      row[i] = '0;
    end
    correction = '0;
    for (int i = 0; i < DIGITS; i++) begin
      for (int j = 0; j < 28; j++) begin
        logic a_here;
        logic a_below;
        a_here = (j < 27) ? a_q[j] : a_q[26];
        a_below = (j > 0) ? a_q[j-1] : 1'b0;
        multiple[j] = ((single_q[i] & a_here) | (double_q[i] & a_below)) ^ negative_q[i];
      end
      row[i] = row[i] | (WIDTH'({~multiple[27], multiple[26:0]}) << (2 * i));
      row[i+1][2*i] = negative_q[i];
      correction = correction - (WIDTH'(1) << (27 + 2 * i));
    end
    row[ROWS-1] = row[ROWS-1] | correction | addend_q;
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g] = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
      level1[2*g+1] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    sum_q <= csa_sum(level5[0], level5[1], level5[2]);
    carry_q <= csa_carry(level5[0], level5[1], level5[2]);
  end

  // CARRY-PROPAGATE ADD
  // The add is split at bit 27 over two cycles to keep each carry chain short.
  always_ff @(posedge clk) begin
    {low_carry_q, low_q} <= {1'b0, sum_q[26:0]} + {1'b0, carry_q[26:0]};
    high_sum_q <= sum_q[53:27];
    high_carry_q <= carry_q[53:27];
  end

  always_ff @(posedge clk) begin
    product <= signed'({high_sum_q + high_carry_q + 27'(low_carry_q), low_q});
  end

endmodule
