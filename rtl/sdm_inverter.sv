// LDL' inversion of the frozen statistics of a bin into a table entry.
module sdm_inverter (
  input  logic                                clk_dsp,
  input  logic                                dsp_rst,
  input  logic                                adapt_rst,
  input  logic                                test_mode,
  input  logic                                load_defaults,
  input  logic [15:0]                         cov_floor,
  input  logic [19:0]                         pivot_floor,
  input  logic [19:0]                         sigma0sq,
  input  logic [3:0]                          min_count,
  input  logic                                mark_valid,
  input  logic [15:0]                         mark_bins,
  output logic                                busy,
  output logic                                read_request,
  output logic [3:0]                          read_bin,
  input  logic                                read_accept,
  input  logic                                read_valid,
  input  logic [sdm_pkg::WORD_WIDTH-1:0]      read_word,
  input  logic                                read_seeded,
  output logic                                table_valid,
  output logic                                table_all,
  output logic [3:0]                          table_bin,
  output logic [sdm_pkg::ENTRY_WIDTH-1:0]     table_entry,
  input  logic                                table_ready,
  output logic                                error_pivot,
  output logic                                error_skip
);

  // STATISTICS WORD
  localparam int MEAN_LSB = 0;
  localparam int MEAN_WIDTH = 18;
  localparam int MOMENT_LSB = 72;
  localparam int MOMENT_WIDTH = 20;
  localparam int COUNT_LSB = 272;

  localparam int ACC_WIDTH = 53;
  localparam int LOW_WIDTH = 27;
  localparam int HIGH_WIDTH = ACC_WIDTH - LOW_WIDTH;
  localparam logic [19:0] LEAST_PIVOT = 20'd64;

  // OPERAND SLOTS
  // Off-diagonal slot Eab holds s_ab, then C_ab, then E_ba, and at the end M_ab.
  // Factor slot Lij holds L_ij and is overwritten by X_ij. Slot MDa reads
  // 2 m_a, so (m_a m_b + 2^12) >>> 13 is taken as (2 m_a m_b + 2^13) >>> 14
  // and the accumulator needs a single shift.
  localparam logic [4:0] CD0 = 5'd0;
  localparam logic [4:0] CD1 = 5'd1;
  localparam logic [4:0] CD2 = 5'd2;
  localparam logic [4:0] CD3 = 5'd3;
  localparam logic [4:0] E01 = 5'd4;
  localparam logic [4:0] E02 = 5'd5;
  localparam logic [4:0] E03 = 5'd6;
  localparam logic [4:0] E12 = 5'd7;
  localparam logic [4:0] E13 = 5'd8;
  localparam logic [4:0] E23 = 5'd9;
  localparam logic [4:0] L10 = 5'd10;
  localparam logic [4:0] L20 = 5'd11;
  localparam logic [4:0] L30 = 5'd12;
  localparam logic [4:0] L21 = 5'd13;
  localparam logic [4:0] L31 = 5'd14;
  localparam logic [4:0] L32 = 5'd15;
  localparam logic [4:0] R0 = 5'd16;
  localparam logic [4:0] R1 = 5'd17;
  localparam logic [4:0] R2 = 5'd18;
  localparam logic [4:0] R3 = 5'd19;
  localparam logic [4:0] M0 = 5'd20;
  localparam logic [4:0] M1 = 5'd21;
  localparam logic [4:0] M2 = 5'd22;
  localparam logic [4:0] M3 = 5'd23;
  localparam logic [4:0] CF = 5'd24;
  localparam logic [4:0] K14 = 5'd25;
  localparam logic [4:0] ONE = 5'd26;
  localparam logic [4:0] MD0 = 5'd27;  // operand a only
  localparam logic [4:0] MD1 = 5'd28;
  localparam logic [4:0] MD2 = 5'd29;
  localparam logic [4:0] MD3 = 5'd30;
  localparam logic [4:0] NONE = 5'd31;

  // ACTIONS
  typedef enum logic [3:0] {
    ACT_NONE,
    ACT_LOAD,         // acc = p
    ACT_ADD,          // acc += p
    ACT_NEGATE,       // acc = -p
    ACT_SUB14,        // acc -= (p + 2^13) >>> 14
    ACT_SCALE,        // acc = p + 2^16, the write shifts
    ACT_TERM,         // feed (p + 2^13) >>> 14 back as a factor of R[dest]
    ACT_TERM_ADD,     // the product fed back, acc += p
    ACT_PIVOT,        // test acc as pivot, divide into R[dest]
    ACT_WRITE,        // clamped to 27 bits
    ACT_WRITE_FACTOR, // saturated to 20 bits
    ACT_WRITE_SCALED, // acc >>> 17, saturated to 20 bits
    ACT_WRITE_M,
    ACT_PEAK,         // keep the highest leading one of the diagonal
    ACT_END
  } action_t;

  typedef struct packed {
    action_t    action;
    logic [4:0] source_a;
    logic [4:0] source_b;
    logic [4:0] dest;
  } instruction_t;

  // Stages of an instruction after issue: 1 operands, 2 carry-save tree,
  // 3 low half of the product, 4 product and low half of the accumulator,
  // 5 high half of the accumulator and the readers of acc, 6 slot write.
  localparam int STAGES = 6;
  localparam int PRODUCT_STAGE = 4;
  localparam int RESULT_STAGE = 5;

  localparam logic [1:0] FORMAT_WIDE = 2'd0;
  localparam logic [1:0] FORMAT_FACTOR = 2'd1;
  localparam logic [1:0] FORMAT_SCALED = 2'd2;
  localparam logic [1:0] FORMAT_M = 2'd3;

  typedef struct packed {
    logic accumulate;
    logic keep;
    logic scaled;  // add p >>> 14
  } low_control_t;

  typedef struct packed {
    logic       accumulate;
    logic       keep;
    logic [1:0] format;
  } high_control_t;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_WORD,
    RUN,
    WRITE,
    FINISH
  } state_t;

  logic clk;
  logic gate_enable;

  state_t state_q;
  logic [15:0] mark_q;
  logic defaults_q;
  logic all_q;
  logic error_pivot_q;
  logic error_skip_q;
  logic [3:0] bin;

  logic [19:0] pivot_least_q;
  logic [15:0] cov_floor_q;
  logic skip;
  logic capture_default;
  logic default_running;
  logic capture_word;
  logic capture;

  logic signed [17:0] mean_q [4];
  logic signed [22:0] diagonal_q [4];
  logic signed [26:0] offdiagonal_q [6];
  logic signed [19:0] factor_q [6];
  logic [25:0] reciprocal_q [4];
  logic [1:0] divide_target_q;

  logic [7:0] pc_q;
  instruction_t instruction_q;
  logic issue;
  logic recirculate;
  logic hazard_write;
  logic hazard_reciprocal;
  logic hazard_order;
  action_t action_q [1:STAGES];
  logic [4:0] dest_q [1:STAGES];

  logic signed [26:0] operand_a;
  logic signed [26:0] operand_b;
  logic negate;
  logic [53:0] rounding;
  logic signed [53:0] product;
  logic signed [26:0] term;

  low_control_t low_control_q;
  high_control_t high_control_q;
  logic [LOW_WIDTH-1:0] acc_low_q;
  logic acc_carry_q;
  logic [HIGH_WIDTH-1:0] addend_high_q;
  logic [HIGH_WIDTH-1:0] acc_high_q;
  logic signed [ACC_WIDTH-1:0] acc;

  logic pivot_fail;
  logic divide_start;
  logic divide_busy;
  logic quotient_bit;
  logic [4:0] peak_q;  // leading one of the largest diagonal, less 24
  logic [4:0] leading_one;
  logic signed [9:0] mantissa;
  logic signed [26:0] write_value;
  logic signed [26:0] write_value_q;
  logic [3:0] write_diagonal_q;
  logic [5:0] write_offdiagonal_q;
  logic [5:0] write_factor_q;
  logic [4:0] llr_shift;
  logic [8:0] mean_shift [4];

  // CLOCK GATE
  assign gate_enable = busy | mark_valid | load_defaults | adapt_rst;

  sdm_clock_gate u_gate (
    .clk      (clk_dsp),
    .enable   (gate_enable),
    .test_mode(test_mode),
    .gated_clk(clk)
  );

  // BIN SEQUENCE
  always_comb begin
    bin = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (mark_q[b]) begin
        bin = 4'(b);
      end
    end
  end

  // The word is taken even when it is skipped, so the capture does not wait
  // for the count compare.
  assign skip = ~read_seeded | (read_word[COUNT_LSB+:4] < min_count);
  assign capture_default = (state_q == IDLE) & defaults_q;
  assign capture_word = (state_q == WAIT_WORD) & read_valid;
  assign capture = capture_default | capture_word;

  always_ff @(posedge clk) begin
    if (adapt_rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (defaults_q) begin
            state_q <= RUN;
          end else if (mark_q != 16'd0) begin
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (read_accept) begin
            state_q <= WAIT_WORD;
          end
        end
        WAIT_WORD: begin
          if (read_valid && skip) begin
            state_q <= FINISH;
          end else if (read_valid) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (pivot_fail) begin
            state_q <= FINISH;
          end else if (action_q[RESULT_STAGE] == ACT_END) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (table_ready) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // A default load that is requested and not yet started, or under way and
  // not yet written, when the adaptation reset comes is kept through it, and
  // runs from its start once the reset ends. A write taken at the reset's edge
  // has landed, and a failed pivot ends the load, so neither is run again. A
  // clk_dsp reset drops it, because that reset requests a load of its own.
  assign default_running = all_q & ((state_q == RUN) | ((state_q == WRITE) & !table_ready));

  always_ff @(posedge clk) begin
    if (adapt_rst) begin
      defaults_q <= load_defaults | (!dsp_rst & (defaults_q | default_running));
    end else if (load_defaults) begin
      defaults_q <= 1'b1;
    end else if (capture_default) begin
      defaults_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (adapt_rst) begin
      mark_q <= 16'd0;
    end else if (mark_valid) begin
      mark_q <= mark_bins;
    end else if (state_q == FINISH && !all_q) begin
      mark_q <= mark_q & (mark_q - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      all_q <= defaults_q;
    end
  end

  always_ff @(posedge clk) begin
    if (adapt_rst) begin
      error_pivot_q <= 1'b0;
      error_skip_q <= 1'b0;
    end else begin
      error_pivot_q <= pivot_fail;
      error_skip_q <= (state_q == WAIT_WORD) & read_valid & skip;
    end
  end

  assign busy = (state_q != IDLE) | (mark_q != 16'd0) | defaults_q;
  assign read_request = (state_q == REQUEST);
  assign read_bin = bin;
  assign table_valid = (state_q == WRITE);
  assign table_all = all_q;
  assign table_bin = bin;
  assign error_pivot = error_pivot_q;
  assign error_skip = error_skip_q;

  // CAPTURE
  always_ff @(posedge clk) begin
    if (capture) begin
      pivot_least_q <= (pivot_floor < LEAST_PIVOT) ? LEAST_PIVOT : pivot_floor;
      cov_floor_q <= cov_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_default) begin
      for (int a = 0; a < 4; a++) begin
        mean_q[a] <= '0;
      end
    end else if (capture_word) begin
      for (int a = 0; a < 4; a++) begin
        mean_q[a] <= read_word[MEAN_LSB+MEAN_WIDTH*a+:MEAN_WIDTH];
      end
    end
  end

  // PROGRAM
  function automatic instruction_t microcode(input logic [7:0] index);
    case (index)
      // covariance, off-diagonal
      8'd0: microcode = '{ACT_LOAD, E01, ONE, NONE};
      8'd1: microcode = '{ACT_SUB14, MD0, M1, NONE};
      8'd2: microcode = '{ACT_WRITE, NONE, NONE, E01};
      8'd3: microcode = '{ACT_LOAD, E02, ONE, NONE};
      8'd4: microcode = '{ACT_SUB14, MD0, M2, NONE};
      8'd5: microcode = '{ACT_WRITE, NONE, NONE, E02};
      8'd6: microcode = '{ACT_LOAD, E03, ONE, NONE};
      8'd7: microcode = '{ACT_SUB14, MD0, M3, NONE};
      8'd8: microcode = '{ACT_WRITE, NONE, NONE, E03};
      8'd9: microcode = '{ACT_LOAD, E12, ONE, NONE};
      8'd10: microcode = '{ACT_SUB14, MD1, M2, NONE};
      8'd11: microcode = '{ACT_WRITE, NONE, NONE, E12};
      8'd12: microcode = '{ACT_LOAD, E13, ONE, NONE};
      8'd13: microcode = '{ACT_SUB14, MD1, M3, NONE};
      8'd14: microcode = '{ACT_WRITE, NONE, NONE, E13};
      8'd15: microcode = '{ACT_LOAD, E23, ONE, NONE};
      8'd16: microcode = '{ACT_SUB14, MD2, M3, NONE};
      8'd17: microcode = '{ACT_WRITE, NONE, NONE, E23};
      // covariance diagonal, C00 last for the first pivot
      8'd18: microcode = '{ACT_LOAD, CD3, ONE, NONE};
      8'd19: microcode = '{ACT_ADD, CF, ONE, NONE};
      8'd20: microcode = '{ACT_SUB14, MD3, M3, NONE};
      8'd21: microcode = '{ACT_WRITE, NONE, NONE, CD3};
      8'd22: microcode = '{ACT_LOAD, CD2, ONE, NONE};
      8'd23: microcode = '{ACT_ADD, CF, ONE, NONE};
      8'd24: microcode = '{ACT_SUB14, MD2, M2, NONE};
      8'd25: microcode = '{ACT_WRITE, NONE, NONE, CD2};
      8'd26: microcode = '{ACT_LOAD, CD1, ONE, NONE};
      8'd27: microcode = '{ACT_ADD, CF, ONE, NONE};
      8'd28: microcode = '{ACT_SUB14, MD1, M1, NONE};
      8'd29: microcode = '{ACT_WRITE, NONE, NONE, CD1};
      8'd30: microcode = '{ACT_LOAD, CD0, ONE, NONE};
      8'd31: microcode = '{ACT_ADD, CF, ONE, NONE};
      8'd32: microcode = '{ACT_SUB14, MD0, M0, NONE};
      8'd33: microcode = '{ACT_WRITE, NONE, NONE, CD0};
      // column 0
      8'd34: microcode = '{ACT_PIVOT, NONE, NONE, R0};
      8'd35: microcode = '{ACT_SCALE, E01, R0, NONE};
      8'd36: microcode = '{ACT_WRITE_SCALED, NONE, NONE, L10};
      8'd37: microcode = '{ACT_SCALE, E02, R0, NONE};
      8'd38: microcode = '{ACT_WRITE_SCALED, NONE, NONE, L20};
      8'd39: microcode = '{ACT_SCALE, E03, R0, NONE};
      8'd40: microcode = '{ACT_WRITE_SCALED, NONE, NONE, L30};
      // column 1
      8'd41: microcode = '{ACT_LOAD, CD1, ONE, NONE};
      8'd42: microcode = '{ACT_SUB14, L10, E01, NONE};
      8'd43: microcode = '{ACT_PIVOT, NONE, NONE, R1};
      8'd44: microcode = '{ACT_LOAD, E12, ONE, NONE};
      8'd45: microcode = '{ACT_SUB14, L10, E02, NONE};
      8'd46: microcode = '{ACT_WRITE, NONE, NONE, E12};
      8'd47: microcode = '{ACT_LOAD, E13, ONE, NONE};
      8'd48: microcode = '{ACT_SUB14, L10, E03, NONE};
      8'd49: microcode = '{ACT_WRITE, NONE, NONE, E13};
      8'd50: microcode = '{ACT_SCALE, E12, R1, NONE};
      8'd51: microcode = '{ACT_WRITE_SCALED, NONE, NONE, L21};
      8'd52: microcode = '{ACT_SCALE, E13, R1, NONE};
      8'd53: microcode = '{ACT_WRITE_SCALED, NONE, NONE, L31};
      // column 2
      8'd54: microcode = '{ACT_LOAD, CD2, ONE, NONE};
      8'd55: microcode = '{ACT_SUB14, L20, E02, NONE};
      8'd56: microcode = '{ACT_SUB14, L21, E12, NONE};
      8'd57: microcode = '{ACT_PIVOT, NONE, NONE, R2};
      8'd58: microcode = '{ACT_LOAD, E23, ONE, NONE};
      8'd59: microcode = '{ACT_SUB14, L20, E03, NONE};
      8'd60: microcode = '{ACT_SUB14, L21, E13, NONE};
      8'd61: microcode = '{ACT_WRITE, NONE, NONE, E23};
      8'd62: microcode = '{ACT_SCALE, E23, R2, NONE};
      8'd63: microcode = '{ACT_WRITE_SCALED, NONE, NONE, L32};
      // column 3
      8'd64: microcode = '{ACT_LOAD, CD3, ONE, NONE};
      8'd65: microcode = '{ACT_SUB14, L30, E03, NONE};
      8'd66: microcode = '{ACT_SUB14, L31, E13, NONE};
      8'd67: microcode = '{ACT_SUB14, L32, E23, NONE};
      8'd68: microcode = '{ACT_PIVOT, NONE, NONE, R3};
      // inverse factor, in place, row by row
      8'd69: microcode = '{ACT_NEGATE, L10, ONE, NONE};
      8'd70: microcode = '{ACT_WRITE_FACTOR, NONE, NONE, L10};
      8'd71: microcode = '{ACT_NEGATE, L20, ONE, NONE};
      8'd72: microcode = '{ACT_SUB14, L21, L10, NONE};
      8'd73: microcode = '{ACT_WRITE_FACTOR, NONE, NONE, L20};
      8'd74: microcode = '{ACT_NEGATE, L21, ONE, NONE};
      8'd75: microcode = '{ACT_WRITE_FACTOR, NONE, NONE, L21};
      8'd76: microcode = '{ACT_NEGATE, L30, ONE, NONE};
      8'd77: microcode = '{ACT_SUB14, L31, L10, NONE};
      8'd78: microcode = '{ACT_SUB14, L32, L20, NONE};
      8'd79: microcode = '{ACT_WRITE_FACTOR, NONE, NONE, L30};
      8'd80: microcode = '{ACT_NEGATE, L31, ONE, NONE};
      8'd81: microcode = '{ACT_SUB14, L32, L21, NONE};
      8'd82: microcode = '{ACT_WRITE_FACTOR, NONE, NONE, L31};
      8'd83: microcode = '{ACT_NEGATE, L32, ONE, NONE};
      8'd84: microcode = '{ACT_WRITE_FACTOR, NONE, NONE, L32};
      // largest diagonal of the inverse
      8'd85: microcode = '{ACT_LOAD, K14, R3, NONE};
      8'd86: microcode = '{ACT_PEAK, NONE, NONE, NONE};
      8'd87: microcode = '{ACT_LOAD, K14, R2, NONE};
      8'd88: microcode = '{ACT_TERM, L32, L32, R3};
      8'd89: microcode = '{ACT_PEAK, NONE, NONE, NONE};
      8'd90: microcode = '{ACT_LOAD, K14, R1, NONE};
      8'd91: microcode = '{ACT_TERM, L21, L21, R2};
      8'd92: microcode = '{ACT_TERM, L31, L31, R3};
      8'd93: microcode = '{ACT_PEAK, NONE, NONE, NONE};
      8'd94: microcode = '{ACT_LOAD, K14, R0, NONE};
      8'd95: microcode = '{ACT_TERM, L10, L10, R1};
      8'd96: microcode = '{ACT_TERM, L20, L20, R2};
      8'd97: microcode = '{ACT_TERM, L30, L30, R3};
      8'd98: microcode = '{ACT_PEAK, NONE, NONE, NONE};
      // inverse and mantissas
      8'd99: microcode = '{ACT_LOAD, K14, R3, NONE};
      8'd100: microcode = '{ACT_WRITE_M, NONE, NONE, CD3};
      8'd101: microcode = '{ACT_LOAD, L32, R3, NONE};
      8'd102: microcode = '{ACT_WRITE_M, NONE, NONE, E23};
      8'd103: microcode = '{ACT_LOAD, L31, R3, NONE};
      8'd104: microcode = '{ACT_WRITE_M, NONE, NONE, E13};
      8'd105: microcode = '{ACT_LOAD, L30, R3, NONE};
      8'd106: microcode = '{ACT_WRITE_M, NONE, NONE, E03};
      8'd107: microcode = '{ACT_LOAD, K14, R2, NONE};
      8'd108: microcode = '{ACT_TERM, L32, L32, R3};
      8'd109: microcode = '{ACT_WRITE_M, NONE, NONE, CD2};
      8'd110: microcode = '{ACT_LOAD, L21, R2, NONE};
      8'd111: microcode = '{ACT_TERM, L31, L32, R3};
      8'd112: microcode = '{ACT_WRITE_M, NONE, NONE, E12};
      8'd113: microcode = '{ACT_LOAD, L20, R2, NONE};
      8'd114: microcode = '{ACT_TERM, L30, L32, R3};
      8'd115: microcode = '{ACT_WRITE_M, NONE, NONE, E02};
      8'd116: microcode = '{ACT_LOAD, K14, R1, NONE};
      8'd117: microcode = '{ACT_TERM, L21, L21, R2};
      8'd118: microcode = '{ACT_TERM, L31, L31, R3};
      8'd119: microcode = '{ACT_WRITE_M, NONE, NONE, CD1};
      8'd120: microcode = '{ACT_LOAD, L10, R1, NONE};
      8'd121: microcode = '{ACT_TERM, L20, L21, R2};
      8'd122: microcode = '{ACT_TERM, L30, L31, R3};
      8'd123: microcode = '{ACT_WRITE_M, NONE, NONE, E01};
      8'd124: microcode = '{ACT_LOAD, K14, R0, NONE};
      8'd125: microcode = '{ACT_TERM, L10, L10, R1};
      8'd126: microcode = '{ACT_TERM, L20, L20, R2};
      8'd127: microcode = '{ACT_TERM, L30, L30, R3};
      8'd128: microcode = '{ACT_WRITE_M, NONE, NONE, CD0};
      8'd129: microcode = '{ACT_END, NONE, NONE, NONE};
      default: microcode = '{ACT_NONE, NONE, NONE, NONE};
    endcase
  endfunction

  // The next instruction is fetched ahead, so the issue decision only picks
  // between two registered values.
  always_ff @(posedge clk) begin
    if (capture) begin
      pc_q <= 8'd0;
      instruction_q <= microcode(8'd0);
    end else if (issue) begin
      pc_q <= pc_q + 8'd1;
      instruction_q <= microcode(pc_q + 8'd1);
    end
  end

  // ISSUE
  // The product of an ACT_TERM takes the multiplier input on the cycle it
  // reaches the product stage, so nothing is issued then.
  assign recirculate = (action_q[PRODUCT_STAGE] == ACT_TERM);

  function automatic logic writes_slot(input action_t action);
    return (action == ACT_WRITE) | (action == ACT_WRITE_FACTOR) | (action == ACT_WRITE_SCALED) | (action == ACT_WRITE_M);
  endfunction

  always_comb begin
    logic divide_pending;
    logic fed_back;
    hazard_write = 1'b0;
    divide_pending = divide_busy;
    fed_back = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      if (writes_slot(action_q[s]) && (dest_q[s] == instruction_q.source_a || dest_q[s] == instruction_q.source_b)) begin
        hazard_write = 1'b1;
      end
    end
    for (int s = 1; s <= RESULT_STAGE; s++) begin
      if (action_q[s] == ACT_PIVOT) begin
        divide_pending = 1'b1;
      end
    end
    for (int s = 1; s < PRODUCT_STAGE; s++) begin
      if (action_q[s] == ACT_TERM) begin
        fed_back = 1'b1;
      end
    end
    hazard_reciprocal = divide_pending & (instruction_q.source_b[4:2] == R0[4:2]);
    // a product fed back enters behind anything issued before it returns,
    // so only further sums may be issued meanwhile
    hazard_order = fed_back & (instruction_q.action != ACT_TERM) & (instruction_q.action != ACT_ADD);
  end

  assign issue = (state_q == RUN) & ~recirculate & ~hazard_write & ~hazard_reciprocal & ~hazard_order;

  always_comb begin
    case (instruction_q.source_a)
      CD0: operand_a = 27'(diagonal_q[0]);
      CD1: operand_a = 27'(diagonal_q[1]);
      CD2: operand_a = 27'(diagonal_q[2]);
      CD3: operand_a = 27'(diagonal_q[3]);
      E01: operand_a = offdiagonal_q[0];
      E02: operand_a = offdiagonal_q[1];
      E03: operand_a = offdiagonal_q[2];
      E12: operand_a = offdiagonal_q[3];
      E13: operand_a = offdiagonal_q[4];
      E23: operand_a = offdiagonal_q[5];
      L10: operand_a = 27'(factor_q[0]);
      L20: operand_a = 27'(factor_q[1]);
      L30: operand_a = 27'(factor_q[2]);
      L21: operand_a = 27'(factor_q[3]);
      L31: operand_a = 27'(factor_q[4]);
      L32: operand_a = 27'(factor_q[5]);
      MD0: operand_a = 27'(signed'({mean_q[0], 1'b0}));
      MD1: operand_a = 27'(signed'({mean_q[1], 1'b0}));
      MD2: operand_a = 27'(signed'({mean_q[2], 1'b0}));
      MD3: operand_a = 27'(signed'({mean_q[3], 1'b0}));
      CF: operand_a = 27'(cov_floor_q);
      K14: operand_a = 27'sd16384;
      default: operand_a = '0;
    endcase
    if (recirculate) begin
      operand_a = term;
    end
  end

  always_comb begin
    case (instruction_q.source_b)
      E01: operand_b = offdiagonal_q[0];
      E02: operand_b = offdiagonal_q[1];
      E03: operand_b = offdiagonal_q[2];
      E12: operand_b = offdiagonal_q[3];
      E13: operand_b = offdiagonal_q[4];
      E23: operand_b = offdiagonal_q[5];
      L10: operand_b = 27'(factor_q[0]);
      L20: operand_b = 27'(factor_q[1]);
      L30: operand_b = 27'(factor_q[2]);
      L21: operand_b = 27'(factor_q[3]);
      L31: operand_b = 27'(factor_q[4]);
      L32: operand_b = 27'(factor_q[5]);
      R0: operand_b = 27'(reciprocal_q[0]);
      R1: operand_b = 27'(reciprocal_q[1]);
      R2: operand_b = 27'(reciprocal_q[2]);
      R3: operand_b = 27'(reciprocal_q[3]);
      M0: operand_b = 27'(mean_q[0]);
      M1: operand_b = 27'(mean_q[1]);
      M2: operand_b = 27'(mean_q[2]);
      M3: operand_b = 27'(mean_q[3]);
      ONE: operand_b = 27'sd1;
      default: operand_b = '0;
    endcase
    if (recirculate) begin
      operand_b = 27'(reciprocal_q[dest_q[PRODUCT_STAGE][1:0]]);
    end
  end

  // MULTIPLIER AND ITS TAGS
  // Negation and the rounding constant of a scaled term are applied inside
  // the multiplier, so the accumulator only shifts and adds. A subtracted
  // term uses acc - ((p + 2^13) >>> 14) = acc + ((2^13 - 1 - p) >>> 14).
  always_comb begin
    negate = 1'b0;
    rounding = '0;
    if (!recirculate) begin
      case (instruction_q.action)
        ACT_NEGATE: negate = 1'b1;
        ACT_SUB14: begin
          negate = 1'b1;
          rounding[12:0] = '1;
        end
        ACT_TERM: rounding[13] = 1'b1;
        ACT_SCALE: rounding[16] = 1'b1;
        default: rounding = '0;
      endcase
    end
  end

  sdm_inverter_multiplier u_multiplier (
    .clk      (clk),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .negate   (negate),
    .addend   (rounding),
    .product  (product)
  );

  // A failed pivot drops whatever is in flight behind it.
  always_ff @(posedge clk) begin
    if (adapt_rst || pivot_fail) begin
      for (int s = 1; s <= STAGES; s++) begin
        action_q[s] <= ACT_NONE;
      end
    end else begin
      if (recirculate) begin
        action_q[1] <= ACT_TERM_ADD;
      end else if (issue) begin
        action_q[1] <= instruction_q.action;
      end else begin
        action_q[1] <= ACT_NONE;
      end
      for (int s = 2; s <= STAGES; s++) begin
        action_q[s] <= action_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    dest_q[1] <= instruction_q.dest;
    for (int s = 2; s <= STAGES; s++) begin
      dest_q[s] <= dest_q[s-1];
    end
  end

  function automatic logic is_sum(input action_t action);
    return (action == ACT_LOAD) | (action == ACT_ADD) | (action == ACT_TERM_ADD) | (action == ACT_NEGATE) | (action == ACT_SUB14) | (action == ACT_SCALE);
  endfunction

  // Controls are decoded a stage early to keep the decode out of the
  // accumulator and write-back paths.
  always_ff @(posedge clk) begin
    if (adapt_rst || pivot_fail) begin
      low_control_q <= '0;
      high_control_q <= '0;
    end else begin
      low_control_q.accumulate <= is_sum(action_q[PRODUCT_STAGE-1]);
      low_control_q.keep <= (action_q[PRODUCT_STAGE-1] == ACT_ADD) | (action_q[PRODUCT_STAGE-1] == ACT_TERM_ADD) | (action_q[PRODUCT_STAGE-1] == ACT_SUB14);
      low_control_q.scaled <= (action_q[PRODUCT_STAGE-1] == ACT_SUB14);
      high_control_q.accumulate <= low_control_q.accumulate;
      high_control_q.keep <= low_control_q.keep;
      case (action_q[PRODUCT_STAGE])
        ACT_WRITE_FACTOR: high_control_q.format <= FORMAT_FACTOR;
        ACT_WRITE_SCALED: high_control_q.format <= FORMAT_SCALED;
        ACT_WRITE_M: high_control_q.format <= FORMAT_M;
        default: high_control_q.format <= FORMAT_WIDE;
      endcase
    end
  end

  // ACCUMULATOR
  // The add is split at bit 27, and the high half follows a cycle later, so
  // acc is whole when an instruction reaches the result stage.
  assign term = 27'(product >>> 14);

  // Both low sums are formed and the scaled select comes after them, which
  // keeps the select's fanout off the carry chain.
  logic [ACC_WIDTH-1:0] addend_plain;
  logic [ACC_WIDTH-1:0] addend_scaled;
  logic [LOW_WIDTH-1:0] acc_kept;
  logic [LOW_WIDTH:0]   sum_plain;
  logic [LOW_WIDTH:0]   sum_scaled;

  assign addend_plain = ACC_WIDTH'(product);
  assign addend_scaled = ACC_WIDTH'(product >>> 14);
  assign acc_kept = low_control_q.keep ? acc_low_q : '0;
  assign sum_plain = {1'b0, acc_kept} + {1'b0, addend_plain[LOW_WIDTH-1:0]};
  assign sum_scaled = {1'b0, acc_kept} + {1'b0, addend_scaled[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    addend_high_q <= low_control_q.scaled ? addend_scaled[ACC_WIDTH-1:LOW_WIDTH] : addend_plain[ACC_WIDTH-1:LOW_WIDTH];
    if (low_control_q.accumulate) begin
      {acc_carry_q, acc_low_q} <= low_control_q.scaled ? sum_scaled : sum_plain;
    end
  end

  always_ff @(posedge clk) begin
    if (high_control_q.accumulate) begin
      acc_high_q <= (high_control_q.keep ? acc_high_q : '0) + addend_high_q + HIGH_WIDTH'(acc_carry_q);
    end
  end

  assign acc = signed'({acc_high_q, acc_low_q});

  // PIVOT AND DIVIDER
  assign pivot_fail = (action_q[RESULT_STAGE] == ACT_PIVOT) & (acc < signed'(ACC_WIDTH'(pivot_least_q)));
  assign divide_start = (action_q[RESULT_STAGE] == ACT_PIVOT) & ~pivot_fail;

  sdm_inverter_divider u_divider (
    .clk         (clk),
    .reset       (adapt_rst),
    .start       (divide_start),
    .divisor     (acc_low_q[20:0]),
    .busy        (divide_busy),
    .quotient_bit(quotient_bit)
  );

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_target_q <= dest_q[RESULT_STAGE][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (divide_busy) begin
      reciprocal_q[divide_target_q] <= {reciprocal_q[divide_target_q][24:0], quotient_bit};
    end
  end

  // LARGEST DIAGONAL
  // Every diagonal of the inverse lies between 2^24 and 2^51, so none fails
  // as a pivot and the shift sh is 16 + peak_q.
  always_comb begin
    leading_one = 5'd0;
    for (int b = 24; b <= 51; b++) begin
      if (acc[b]) begin
        leading_one = 5'(b - 24);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      peak_q <= 5'd0;
    end else if (action_q[RESULT_STAGE] == ACT_PEAK && leading_one > peak_q) begin
      peak_q <= leading_one;
    end
  end

  // MANTISSA
  // M = clamp((acc + 2^(sh-1)) >>> sh) with sh = 16 + peak_q is taken from
  // z = acc >>> (sh - 1). Only the low 11 bits of z are shifted out, and z
  // fits in 11 bits when acc is a sign run from bit 25 + peak_q upwards.
  always_comb begin
    logic [10:0] low;
    logic [26:0] above;
    logic fits;
    logic signed [10:0] rounded;
    low = 11'(acc[52:15] >> peak_q);
    for (int i = 0; i < 27; i++) begin
      above[i] = (acc[25+i] ^ acc[52]) & (5'(i) >= peak_q);
    end
    fits = (above == '0);
    rounded = signed'({low[10], low[10:1]}) + 11'(low[0]);
    if (!fits) begin
      mantissa = acc[52] ? -10'sd511 : 10'sd511;
    end else if (rounded == 11'sd512) begin
      mantissa = 10'sd511;
    end else if (rounded == -11'sd512) begin
      mantissa = -10'sd511;
    end else begin
      mantissa = rounded[9:0];
    end
  end

  // WRITE BACK
  // Writes land a cycle after the result stage, and the issue hazard covers
  // that stage too. E is clamped to 27 bits. A larger |E_ij| saturates L_ij
  // and takes more than C_ii off D_i, so the clamp never changes a result.
  function automatic logic signed [19:0] saturate20(input logic signed [ACC_WIDTH-1:0] value);
    if (value > 53'sd524287) begin
      return 20'sd524287;
    end else if (value < -53'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  always_comb begin
    case (high_control_q.format)
      FORMAT_FACTOR: write_value = 27'(saturate20(acc));
      FORMAT_SCALED: write_value = 27'(saturate20(acc >>> 17));
      FORMAT_M: write_value = 27'(mantissa);
      default: begin
        if (acc > 53'sd67108863) begin
          write_value = 27'sd67108863;
        end else if (acc < -53'sd67108864) begin
          write_value = -27'sd67108864;
        end else begin
          write_value = acc[26:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    write_value_q <= write_value;
  end

  always_ff @(posedge clk) begin
    if (adapt_rst) begin
      write_diagonal_q <= '0;
      write_offdiagonal_q <= '0;
      write_factor_q <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        write_diagonal_q[a] <= (action_q[RESULT_STAGE] == ACT_WRITE || action_q[RESULT_STAGE] == ACT_WRITE_M) && dest_q[RESULT_STAGE] == CD0 + 5'(a);
      end
      for (int n = 0; n < 6; n++) begin
        write_offdiagonal_q[n] <= (action_q[RESULT_STAGE] == ACT_WRITE || action_q[RESULT_STAGE] == ACT_WRITE_M) && dest_q[RESULT_STAGE] == E01 + 5'(n);
        write_factor_q[n] <= (action_q[RESULT_STAGE] == ACT_WRITE_FACTOR || action_q[RESULT_STAGE] == ACT_WRITE_SCALED) && dest_q[RESULT_STAGE] == L10 + 5'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_default) begin
      for (int a = 0; a < 4; a++) begin
        diagonal_q[a] <= 23'(sigma0sq);
      end
    end else if (capture_word) begin
      diagonal_q[0] <= 23'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*0+:MOMENT_WIDTH]));
      diagonal_q[1] <= 23'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*4+:MOMENT_WIDTH]));
      diagonal_q[2] <= 23'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*7+:MOMENT_WIDTH]));
      diagonal_q[3] <= 23'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*9+:MOMENT_WIDTH]));
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (write_diagonal_q[a]) begin
          diagonal_q[a] <= write_value_q[22:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_default) begin
      for (int n = 0; n < 6; n++) begin
        offdiagonal_q[n] <= '0;
      end
    end else if (capture_word) begin
      offdiagonal_q[0] <= 27'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*1+:MOMENT_WIDTH]));
      offdiagonal_q[1] <= 27'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*2+:MOMENT_WIDTH]));
      offdiagonal_q[2] <= 27'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*3+:MOMENT_WIDTH]));
      offdiagonal_q[3] <= 27'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*5+:MOMENT_WIDTH]));
      offdiagonal_q[4] <= 27'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*6+:MOMENT_WIDTH]));
      offdiagonal_q[5] <= 27'(signed'(read_word[MOMENT_LSB+MOMENT_WIDTH*8+:MOMENT_WIDTH]));
    end else begin
      for (int n = 0; n < 6; n++) begin
        if (write_offdiagonal_q[n]) begin
          offdiagonal_q[n] <= write_value_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 6; n++) begin
      if (write_factor_q[n]) begin
        factor_q[n] <= write_value_q[19:0];
      end
    end
  end

  // TABLE ENTRY
  // The clamp of the mean shift is left out. An entry is written only when
  // every C_aa is at least 64, so m_a^2 / 2^13 < 2^19 + 2^16 and |m_a| stays
  // far below the 2^17 - 2^8 at which the clamp would act.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      mean_shift[a] = mean_q[a][17:9] + 9'(mean_q[a][8]);
    end
  end

  assign llr_shift = (peak_q > 5'd19) ? 5'd0 : 5'd19 - peak_q;

  always_comb begin
    table_entry = '0;
    table_entry[sdm_pkg::M_LSB+0+:10] = diagonal_q[0][9:0];
    table_entry[sdm_pkg::M_LSB+10+:10] = offdiagonal_q[0][9:0];
    table_entry[sdm_pkg::M_LSB+20+:10] = offdiagonal_q[1][9:0];
    table_entry[sdm_pkg::M_LSB+30+:10] = offdiagonal_q[2][9:0];
    table_entry[sdm_pkg::M_LSB+40+:10] = diagonal_q[1][9:0];
    table_entry[sdm_pkg::M_LSB+50+:10] = offdiagonal_q[3][9:0];
    table_entry[sdm_pkg::M_LSB+60+:10] = offdiagonal_q[4][9:0];
    table_entry[sdm_pkg::M_LSB+70+:10] = diagonal_q[2][9:0];
    table_entry[sdm_pkg::M_LSB+80+:10] = offdiagonal_q[5][9:0];
    table_entry[sdm_pkg::M_LSB+90+:10] = diagonal_q[3][9:0];
    table_entry[sdm_pkg::MU_LSB+0+:9] = mean_shift[0];
    table_entry[sdm_pkg::MU_LSB+9+:9] = mean_shift[1];
    table_entry[sdm_pkg::MU_LSB+18+:9] = mean_shift[2];
    table_entry[sdm_pkg::MU_LSB+27+:9] = mean_shift[3];
    table_entry[sdm_pkg::LSH_LSB+:5] = llr_shift;
  end

endmodule
