// Pattern unit: neighbour powers, guard window and the bin of every lane.
module sdm_pattern
  import sdm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          sample_valid,
  input  logic [LANES*SAMPLE_WIDTH-1:0] sample_data,
  input  logic [2*SAMPLE_WIDTH-1:0]     guard_north,  // lanes -2 and -1
  input  logic [2*SAMPLE_WIDTH-1:0]     guard_south,  // lanes 8 and 9
  input  logic [9:0]                    threshold1,
  input  logic [9:0]                    threshold2,
  input  logic [9:0]                    threshold3,
  input  logic [1:0]                    north_select,
  input  logic                          north_link,
  input  logic [1:0]                    south_select,
  input  logic                          south_link,
  output logic                          bin_valid,
  output logic [LANES*SAMPLE_WIDTH-1:0] bin_sample,
  output logic [4*LANES-1:0]            sample_bins,
  output logic                          active
);

  localparam int GUARDS = 4;  // lanes -2, -1, 8, 9
  localparam int SAMPLE_STAGES = 5;
  localparam int HISTORY = 3;  // guard captures kept behind the newest

  // Square of a signed component as a folded Baugh-Wooley array. The terms of
  // the sign bit are inverted and 2^8 corrects for that modulo 2^15.
  function automatic logic [14:0] square_of(input logic [7:0] component);
    logic [14:0] square;
    logic        sign_term;
    square = 15'd256 | (15'(component[7]) << 14);
    for (int i = 0; i < 7; i++) begin
      sign_term = ~(component[7] & component[i]);
      square = square + (15'(component[i]) << (2 * i));
      square = square + (15'(sign_term) << (i + 8));
      for (int j = i + 1; j < 7; j++) begin
        square = square + (15'(component[i] & component[j]) << (i + j + 1));
      end
    end
    return square;
  endfunction

  function automatic logic [9:0] power_of(input logic [59:0] squares);
    return 10'((17'(squares[14:0]) + 17'(squares[29:15]) + 17'(squares[44:30]) + 17'(squares[59:45])) >> 7);
  endfunction

  function automatic logic [59:0] squares_of(input logic [SAMPLE_WIDTH-1:0] sample);
    logic [59:0] squares;
    for (int component = 0; component < 4; component++) begin
      squares[15*component +: 15] = square_of(sample[8*component +: 8]);
    end
    return squares;
  endfunction

  function automatic logic [1:0] class_of(
    input logic [10:0] sum,
    input logic [9:0]  first,
    input logic [9:0]  second,
    input logic [9:0]  third
  );
    return 2'(sum >= 11'(first)) + 2'(sum >= 11'(second)) + 2'(sum >= 11'(third));
  endfunction

  // OWN LANES
  logic [SAMPLE_STAGES:1]              valid_pipe;
  logic [LANES*SAMPLE_WIDTH-1:0]       sample_pipe [1:SAMPLE_STAGES];
  logic [59:0]                         own_squares [LANES];
  logic [9:0]                          own_power [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SAMPLE_STAGES-1:1], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    sample_pipe[1] <= sample_data;
    for (int stage = 2; stage <= SAMPLE_STAGES; stage++) begin
      sample_pipe[stage] <= sample_pipe[stage-1];
    end
  end

  // Squares at edge 4 from the delayed sample, power at edge 5.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      own_squares[lane] <= squares_of(sample_pipe[3][SAMPLE_WIDTH*lane +: SAMPLE_WIDTH]);
      own_power[lane] <= power_of(own_squares[lane]);
    end
  end

  // GUARD LANES
  logic [4*SAMPLE_WIDTH-1:0] guard_data;
  logic [59:0]               guard_squares [GUARDS];
  logic [9:0]                guard_power [GUARDS];
  logic [9:0]                guard_history [HISTORY][GUARDS];

  assign guard_data = {guard_south, guard_north};

  always_comb begin
    for (int guard = 0; guard < GUARDS; guard++) begin
      guard_power[guard] = power_of(guard_squares[guard]);
    end
  end

  // Every guard capture gets its power two edges later, and the powers of the
  // three captures before it are kept. At edge 5 this covers edges t to t + 3.
  always_ff @(posedge clk) begin
    for (int guard = 0; guard < GUARDS; guard++) begin
      guard_squares[guard] <= squares_of(guard_data[SAMPLE_WIDTH*guard +: SAMPLE_WIDTH]);
      guard_history[0][guard] <= guard_power[guard];
      for (int lag = 1; lag < HISTORY; lag++) begin
        guard_history[lag][guard] <= guard_history[lag-1][guard];
      end
    end
  end

  // GUARD SELECT
  logic [1:0] north_vector;  // 0 previous, 1 current, 2 next
  logic [1:0] south_vector;
  logic [1:0] north_lag;
  logic [1:0] south_lag;
  logic       north_valid;
  logic       south_valid;
  logic [9:0] north_power [2];
  logic [9:0] south_power [2];

  assign north_vector = (north_select == 2'd3) ? 2'd1 : north_select;
  assign south_vector = (south_select == 2'd3) ? 2'd1 : south_select;
  assign north_lag = 2'd3 - (north_vector + 2'(north_link));
  assign south_lag = 2'd3 - (south_vector + 2'(south_link));

  // Own valid of the vector each guard select names
  always_comb begin
    case (north_vector)
      2'd0:    north_valid = valid_pipe[SAMPLE_STAGES];
      2'd1:    north_valid = valid_pipe[SAMPLE_STAGES-1];
      default: north_valid = valid_pipe[SAMPLE_STAGES-2];
    endcase
    case (south_vector)
      2'd0:    south_valid = valid_pipe[SAMPLE_STAGES];
      2'd1:    south_valid = valid_pipe[SAMPLE_STAGES-1];
      default: south_valid = valid_pipe[SAMPLE_STAGES-2];
    endcase
  end

  // Selected and masked at edge 5, beside the power of the own lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!north_valid) begin
        north_power[lane] <= 10'd0;
      end else if (north_lag == 2'd0) begin
        north_power[lane] <= guard_power[lane];
      end else begin
        north_power[lane] <= guard_history[north_lag-1][lane];
      end

      if (!south_valid) begin
        south_power[lane] <= 10'd0;
      end else if (south_lag == 2'd0) begin
        south_power[lane] <= guard_power[lane+2];
      end else begin
        south_power[lane] <= guard_history[south_lag-1][lane+2];
      end
    end
  end

  // BINS
  // L of lane s is the pair sum at window position s and R is the one at
  // s + 3, so eleven pair classes serve all sixteen sums.
  logic [9:0]         window [LANES+4];
  logic [10:0]        pair_sum;
  logic [1:0]         pair_class [LANES+3];
  logic [4*LANES-1:0] next_bins;

  always_comb begin
    pair_sum = '0;
    window[0] = north_power[0];
    window[1] = north_power[1];
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane+2] = own_power[lane];
    end
    window[LANES+2] = south_power[0];
    window[LANES+3] = south_power[1];

    for (int position = 0; position < LANES + 3; position++) begin
      pair_sum = 11'(window[position]) + 11'(window[position+1]);
      pair_class[position] = class_of(pair_sum, threshold1, threshold2, threshold3);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      next_bins[4*lane +: 4] = {pair_class[lane+3], pair_class[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= valid_pipe[SAMPLE_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    bin_sample <= sample_pipe[SAMPLE_STAGES];
    sample_bins <= next_bins;
  end

  assign active = |valid_pipe | bin_valid;

endmodule
