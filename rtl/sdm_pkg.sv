// Shared sizes and constellation of the soft demapper.
package sdm_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int SAMPLE_WIDTH = 32;
  localparam int LLR_WIDTH = 6;
  localparam int LANE_LLR_WIDTH = 6 * LLR_WIDTH;
  localparam int ENTRY_WIDTH = 141;
  localparam int WORD_WIDTH = 276;
  localparam int FEEDBACK_WIDTH = 42;
  localparam int DISTANCE_WIDTH = 21;  // D(i,j) of every sample and entry, |D| <= 556,032
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * TILE_CHAINS + TOP_CHAINS;

  // ENTRY FIELDS
  localparam int M_LSB = 0;       // ten 10-bit mantissas, M00 first
  localparam int MU_LSB = 100;    // four 9-bit mean shifts
  localparam int LSH_LSB = 136;   // 5-bit LLR shift

  // CONSTELLATION
  // Point coordinates in units of 8 LSB, indexed by the 3-bit point label.
  function automatic int point_q0(input int index);
    case (index)
      0: return 3;
      1: return -3;
      2: return 3;
      3: return -3;
      4: return 8;
      5: return 0;
      6: return 0;
      default: return -8;
    endcase
  endfunction

  function automatic int point_q1(input int index);
    case (index)
      0: return 3;
      1: return 3;
      2: return -3;
      3: return -3;
      4: return 0;
      5: return 8;
      6: return -8;
      default: return 0;
    endcase
  endfunction

endpackage
