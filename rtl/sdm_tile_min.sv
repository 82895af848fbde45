// Minimum search from the first-level minima to the bit metrics, stages T6 and T7.
module sdm_tile_min
  import sdm_pkg::*;
(
  input  logic               clk,
  input  logic signed [DISTANCE_WIDTH-1:0] row_min [8][4],   // T5
  input  logic signed [DISTANCE_WIDTH-1:0] column_min [4][8],
  output logic signed [DISTANCE_WIDTH-1:0] half_min [6][2]    // T7, {h0, h1} of LLR bit n
);

  function automatic logic signed [DISTANCE_WIDTH-1:0] lesser(
      input logic signed [DISTANCE_WIDTH-1:0] first, input logic signed [DISTANCE_WIDTH-1:0] second);
    return (second < first) ? second : first;
  endfunction

  // T6 POINT MINIMA
  logic signed [DISTANCE_WIDTH-1:0] point_next [2][8];
  logic signed [DISTANCE_WIDTH-1:0] point_q [2][8];

  for (genvar i = 0; i < 8; i++) begin : gen_point
    assign point_next[0][i] = lesser(lesser(row_min[i][0], row_min[i][1]),
                                     lesser(row_min[i][2], row_min[i][3]));
    assign point_next[1][i] = lesser(lesser(column_min[0][i], column_min[1][i]),
                                     lesser(column_min[2][i], column_min[3][i]));
  end

  always_ff @(posedge clk) begin
    point_q <= point_next;
  end

  // T7 BIT METRICS
  // Pairs that differ in bit 0 serve bits 1 and 2, pairs that differ in bit 1 serve bit 0.
  logic signed [DISTANCE_WIDTH-1:0] half_next [6][2];

  for (genvar p = 0; p < 2; p++) begin : gen_polarization
    logic signed [DISTANCE_WIDTH-1:0] pair_low [4];
    logic signed [DISTANCE_WIDTH-1:0] pair_middle [4];

    for (genvar k = 0; k < 4; k++) begin : gen_pair
      assign pair_low[k] = lesser(point_q[p][2*k], point_q[p][2*k+1]);
      assign pair_middle[k] = lesser(point_q[p][(k % 2) + 4*(k / 2)], point_q[p][(k % 2) + 4*(k / 2) + 2]);
    end

    assign half_next[3*p][0] = lesser(pair_middle[0], pair_middle[2]);
    assign half_next[3*p][1] = lesser(pair_middle[1], pair_middle[3]);
    assign half_next[3*p+1][0] = lesser(pair_low[0], pair_low[2]);
    assign half_next[3*p+1][1] = lesser(pair_low[1], pair_low[3]);
    assign half_next[3*p+2][0] = lesser(pair_low[0], pair_low[1]);
    assign half_next[3*p+2][1] = lesser(pair_low[2], pair_low[3]);
  end

  always_ff @(posedge clk) begin
    half_min <= half_next;
  end

endmodule
