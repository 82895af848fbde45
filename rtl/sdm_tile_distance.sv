// Distances of the 64 point pairs and the first level of the minimum search, stage T5.
module sdm_tile_distance
  import sdm_pkg::*;
(
  input  logic               clk,
  input  logic signed [21:0] a_term [8],         // T4
  input  logic signed [21:0] b_term [8],
  input  logic signed [20:0] x_inner [2],
  input  logic signed [16:0] x_outer [2],
  input  logic signed [20:0] y_inner [2],
  input  logic signed [16:0] y_outer [2],
  input  logic signed [16:0] c_inner [4],
  input  logic signed [12:0] c_inner_outer [4],
  input  logic signed [12:0] c_outer_inner [4],
  input  logic signed [9:0]  m_cross [4],
  output logic signed [DISTANCE_WIDTH-1:0] row_min [8][4],    // T5, min of D(i, j) over the Y points of class k
  output logic signed [DISTANCE_WIDTH-1:0] column_min [4][8]  // T5, min of D(i, j) over the X points of class k
);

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

  function automatic int point_negated(input int index);
    for (int other = 0; other < 8; other++) begin
      if (point_class(other) == point_class(index) && point_sign(other) != point_sign(index)) return other;
    end
    return index;
  endfunction

  // The first level is chosen beside the sums rather than after them. With p the class vector
  // of a point i in the X plane, D(i,j) <= D(-i,j) exactly when C(i,j) <= 2 p'(w0, w1), and the
  // Y plane is alike. Equal sums give equal distances, so either choice is then correct.
  logic signed [DISTANCE_WIDTH-1:0] distance [8][8];
  logic signed [DISTANCE_WIDTH-1:0] row_next [8][4];
  logic signed [DISTANCE_WIDTH-1:0] column_next [4][8];

  for (genvar i = 0; i < 8; i++) begin : gen_x
    for (genvar j = 0; j < 8; j++) begin : gen_y
      localparam int CLASS_X = point_class(i);
      localparam int CLASS_Y = point_class(j);
      localparam int SIGN = point_sign(i) * point_sign(j);

      logic signed [17:0] c_class;
      logic signed [22:0] total;

      // CROSS TERM
      // C(i,j) is SIGN * c_class. Once a point is on the outer ring, C is a multiple of 16, so the
      // first level compares C / 16 with w instead of C with 16 w.
      if (CLASS_X < 2 && CLASS_Y < 2) begin : gen_inner
        assign c_class = 18'(c_inner[2*CLASS_X+CLASS_Y]);
      end else begin : gen_outer
        logic signed [13:0] c_sixteenth;

        if (CLASS_X < 2) begin : gen_inner_outer
          assign c_sixteenth = 14'(c_inner_outer[2*CLASS_X+CLASS_Y-2]);
        end else if (CLASS_Y < 2) begin : gen_outer_inner
          assign c_sixteenth = 14'(c_outer_inner[2*CLASS_X-4+CLASS_Y]);
        end else begin : gen_outer_outer
          assign c_sixteenth = 14'(m_cross[2*CLASS_X+CLASS_Y-6]) <<< 3;
        end
        assign c_class = 18'(c_sixteenth) <<< 4;

        // first level on the outer ring
        if (CLASS_X >= 2 && point_sign(i) > 0) begin : gen_column
          logic take_first;

          if (point_sign(j) > 0) begin : gen_plus
            assign take_first = 18'(c_sixteenth) <= 18'(x_outer[CLASS_X-2]);
          end else begin : gen_minus
            assign take_first = (18'(x_outer[CLASS_X-2]) + 18'(c_sixteenth)) >= 18'sd0;
          end
          assign column_next[CLASS_X][j] = take_first ? distance[i][j] : distance[point_negated(i)][j];
        end

        if (CLASS_Y >= 2 && point_sign(j) > 0) begin : gen_row
          logic take_first;

          if (point_sign(i) > 0) begin : gen_plus
            assign take_first = 18'(c_sixteenth) <= 18'(y_outer[CLASS_Y-2]);
          end else begin : gen_minus
            assign take_first = (18'(y_outer[CLASS_Y-2]) + 18'(c_sixteenth)) >= 18'sd0;
          end
          assign row_next[i][CLASS_Y] = take_first ? distance[i][j] : distance[i][point_negated(j)];
        end
      end

      // DISTANCE
      // |A| and |B| are at most 1,079,296 and |C| at most 65,536, so the sum fits 23 bits and D
      // fits DISTANCE_WIDTH without a limit.
      if (SIGN > 0) begin : gen_add
        assign total = 23'(a_term[i]) + 23'(b_term[j]) + 23'(c_class);
      end else begin : gen_subtract
        assign total = 23'(a_term[i]) + 23'(b_term[j]) - 23'(c_class);
      end
      assign distance[i][j] = DISTANCE_WIDTH'(total >>> 2);

      // FIRST LEVEL ON THE INNER RING
      if (CLASS_X < 2 && point_sign(i) > 0) begin : gen_column
        logic take_first;

        if (point_sign(j) > 0) begin : gen_plus
          assign take_first = 22'(c_class) <= 22'(x_inner[CLASS_X]);
        end else begin : gen_minus
          assign take_first = (22'(x_inner[CLASS_X]) + 22'(c_class)) >= 22'sd0;
        end
        assign column_next[CLASS_X][j] = take_first ? distance[i][j] : distance[point_negated(i)][j];
      end

      if (CLASS_Y < 2 && point_sign(j) > 0) begin : gen_row
        logic take_first;

        if (point_sign(i) > 0) begin : gen_plus
          assign take_first = 22'(c_class) <= 22'(y_inner[CLASS_Y]);
        end else begin : gen_minus
          assign take_first = (22'(y_inner[CLASS_Y]) + 22'(c_class)) >= 22'sd0;
        end
        assign row_next[i][CLASS_Y] = take_first ? distance[i][j] : distance[i][point_negated(j)];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_min <= row_next;
    column_min <= column_next;
  end

endmodule
