// Feedback statistics: residuals, leaky moments, SRAM read-modify-write, banks and freezes.
module sdm_estimator
  import sdm_pkg::*;
(
  input  logic                      clk_dsp,
  input  logic                      test_mode,
  input  logic                      adapt_rst,

  // FEEDBACK QUEUE
  input  logic                      queue_not_empty,
  input  logic [FEEDBACK_WIDTH-1:0] queue_data,
  output logic                      queue_pop,

  // SETTINGS
  input  logic [2:0]                leak,
  input  logic [15:0]               freeze_count,
  input  logic                      auto_freeze,
  input  logic                      freeze_request,
  input  logic [19:0]               sigma0sq,

  // INVERTER
  input  logic                      inverter_busy,
  output logic                      mark_valid,
  output logic [15:0]               mark_bins,
  input  logic                      read_request,
  input  logic [3:0]                read_bin,
  output logic                      read_accept,
  output logic                      read_valid,
  output logic [WORD_WIDTH-1:0]     read_word,
  output logic                      read_seeded,

  // STATUS AND EVENTS
  output logic                      busy,
  output logic                      freeze_pending,
  output logic                      item_applied,
  output logic                      freeze_taken
);

  localparam int BINS = 16;
  localparam int WORDS = 32;
  localparam int SRAMS = 6;
  localparam int SRAM_WIDTH = 46;
  localparam int COMPONENTS = 4;
  localparam int MOMENTS = 10;
  localparam int RESIDUAL_WIDTH = 7;
  localparam int PRODUCT_WIDTH = 13;
  localparam int MEAN_WIDTH = 18;
  localparam int MOMENT_WIDTH = 20;
  localparam int MOMENT_LSB = COMPONENTS * MEAN_WIDTH;
  localparam int COUNT_LSB = MOMENT_LSB + MOMENTS * MOMENT_WIDTH;
  localparam int HALF_WIDTH = 7;

  // WORD LAYOUT
  // Second moments are stored as s00 s01 s02 s03 s11 s12 s13 s22 s23 s33.
  function automatic int moment_row(input int index);
    case (index)
      0, 1, 2, 3: return 0;
      4, 5, 6:    return 1;
      7, 8:       return 2;
      default:    return 3;
    endcase
  endfunction

  function automatic int moment_column(input int index);
    case (index)
      0:       return 0;
      1, 4:    return 1;
      2, 5, 7: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic signed [RESIDUAL_WIDTH-1:0] residual(
    input logic [7:0] sample,
    input logic [2:0] label,
    input logic       quadrature
  );
    logic signed [8:0] point;
    logic signed [8:0] difference;
    if (quadrature)
      point = 9'(8 * point_q1(int'(label)));
    else
      point = 9'(8 * point_q0(int'(label)));
    difference = 9'(signed'(sample)) - point;
    if (difference > 9'sd63)
      return 7'sd63;
    else if (difference < -9'sd63)
      return -7'sd63;
    else
      return difference[RESIDUAL_WIDTH-1:0];
  endfunction

  // CLOCK GATE
  logic clk_gated;
  logic gate_enable;

  sdm_clock_gate u_gate (
    .clk      (clk_dsp),
    .enable   (gate_enable),
    .test_mode(test_mode),
    .gated_clk(clk_gated)
  );

  // STATE
  logic [BINS-1:0]  bank;      // bank of the accumulating word
  logic [BINS-1:0]  fresh;     // next update starts from the frozen word
  logic [BINS-1:0]  touched;
  logic [WORDS-1:0] seeded;
  logic [15:0]      applied_count;
  logic             freeze_held;

  logic                                 issue_valid;
  logic [FEEDBACK_WIDTH-1:0]            issue_item;
  logic [3:0]                           issue_bin;
  logic [4:0]                           issue_read_address;
  logic [4:0]                           issue_write_address;
  logic                                 issue_collision;
  logic [COMPONENTS*RESIDUAL_WIDTH-1:0] issue_residual;

  logic                                 lookup_valid;
  logic [COMPONENTS*RESIDUAL_WIDTH-1:0] lookup_residual;
  logic [4:0]                           lookup_read_address;
  logic [4:0]                           lookup_write_address;
  logic                                 lookup_seeded;
  logic                                 lookup_from_write;
  logic                                 lookup_from_written;
  logic [WORD_WIDTH-1:0]                lookup_word;
  logic [WORD_WIDTH-1:0]                default_word;
  logic [MOMENTS*PRODUCT_WIDTH-1:0]     lookup_product;

  logic                                 update_valid;
  logic [WORD_WIDTH-1:0]                update_old;
  logic [MOMENTS*PRODUCT_WIDTH-1:0]     update_product;
  logic [COMPONENTS*RESIDUAL_WIDTH-1:0] update_residual;
  logic [4:0]                           update_write_address;
  logic                                 update_continue;
  logic [3:0]                           update_count;
  logic [WORD_WIDTH-1:0]                update_word;

  logic                                 write_valid;
  logic [4:0]                           write_address;
  logic [WORD_WIDTH-1:0]                write_word;
  logic [WORD_WIDTH-1:0]                written_word;

  logic                                 sram_read_enable;
  logic [4:0]                           sram_read_address;
  logic [4:0]                           inverter_address;

  // FREEZE CONTROL
  logic [15:0] freeze_limit;
  logic        count_reached;
  logic        hold;
  logic        quiet;
  logic        take;

  assign freeze_limit = (freeze_count == 16'd0) ? 16'd1 : freeze_count;
  assign count_reached = auto_freeze & (applied_count >= freeze_limit);
  assign hold = freeze_held | freeze_request | count_reached;
  assign quiet = !(issue_valid | lookup_valid | update_valid | write_valid | inverter_busy | read_request);
  assign take = freeze_held & quiet & !adapt_rst;
  assign queue_pop = queue_not_empty & !hold & !adapt_rst;

  always_ff @(posedge clk_gated) begin
    if (adapt_rst || take) begin
      freeze_held <= 1'b0;
      applied_count <= '0;
    end else begin
      freeze_held <= hold;
      if (queue_pop && !(&applied_count))
        applied_count <= applied_count + 16'd1;
    end
  end

  // BANK AND SEEDED FLAGS
  // Flags change when an item leaves the issue stage, so the next item of the
  // bin already addresses the accumulating word and meets its predecessor in
  // the forwarding compare.
  always_ff @(posedge clk_gated) begin
    if (adapt_rst) begin
      bank <= '0;
      fresh <= '0;
      touched <= '0;
      seeded <= '0;
    end else if (take) begin
      bank <= bank ^ touched;
      fresh <= fresh | touched;
      touched <= '0;
    end else if (issue_valid) begin
      fresh[issue_bin] <= 1'b0;
      touched[issue_bin] <= 1'b1;
      seeded[issue_write_address] <= 1'b1;
    end
  end

  // ISSUE STAGE
  always_ff @(posedge clk_gated) begin
    if (adapt_rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= queue_pop;
  end

  always_ff @(posedge clk_gated) begin
    if (queue_pop)
      issue_item <= queue_data;
  end

  assign issue_bin = issue_item[41:38];
  assign issue_write_address = {bank[issue_bin], issue_bin};
  assign issue_read_address = {bank[issue_bin] ^ fresh[issue_bin], issue_bin};

  // The item three ahead writes the word at the edge that ends this cycle, so
  // the read is dropped and its data is taken from the written copy instead.
  assign issue_collision = write_valid & (write_address == issue_read_address);

  for (genvar a = 0; a < COMPONENTS; a++) begin : g_residual
    assign issue_residual[a*RESIDUAL_WIDTH +: RESIDUAL_WIDTH] =
      residual(issue_item[8*a +: 8], issue_item[32 + 3*(a/2) +: 3], 1'(a % 2));
  end

  // SRAM READ PORT
  assign read_accept = read_request & !issue_valid;
  assign inverter_address = {!bank[read_bin], read_bin};
  assign sram_read_enable = (issue_valid & !issue_collision) | read_accept;
  assign sram_read_address = issue_valid ? issue_read_address : inverter_address;

  // read_valid follows read_accept by exactly one cycle, and read_word holds
  // the SRAM output in that cycle only.
  always_ff @(posedge clk_gated) begin
    if (adapt_rst)
      read_valid <= 1'b0;
    else
      read_valid <= read_accept;
  end

  always_ff @(posedge clk_gated) begin
    read_seeded <= seeded[inverter_address];
  end

  // SRAMS
  for (genvar n = 0; n < SRAMS; n++) begin : g_sram
    sdm_sram_32x46 u_sram (
      .clk          (clk_gated),
      .read_enable  (sram_read_enable),
      .read_address (sram_read_address),
      .read_data    (read_word[n*SRAM_WIDTH +: SRAM_WIDTH]),
      .write_enable (write_valid),
      .write_address(write_address),
      .write_data   (write_word[n*SRAM_WIDTH +: SRAM_WIDTH])
    );
  end

  // LOOKUP STAGE
  always_ff @(posedge clk_gated) begin
    if (adapt_rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= issue_valid;
  end

  always_ff @(posedge clk_gated) begin
    lookup_residual <= issue_residual;
    lookup_read_address <= issue_read_address;
    lookup_write_address <= issue_write_address;
    lookup_seeded <= seeded[issue_read_address];
    lookup_from_write <= update_valid & (update_write_address == issue_read_address);
    lookup_from_written <= issue_collision;
  end

  always_comb begin
    default_word = '0;
    for (int index = 0; index < MOMENTS; index++) begin
      if (moment_row(index) == moment_column(index))
        default_word[MOMENT_LSB + index*MOMENT_WIDTH +: MOMENT_WIDTH] = sigma0sq;
    end
  end

  // Merge only, because the read data arrives 218 ps into the cycle.
  always_comb begin
    if (lookup_from_write)
      lookup_word = write_word;
    else if (lookup_from_written)
      lookup_word = written_word;
    else if (lookup_seeded)
      lookup_word = read_word;
    else
      lookup_word = default_word;
  end

  for (genvar index = 0; index < MOMENTS; index++) begin : g_product
    localparam int ROW = moment_row(index);
    localparam int COLUMN = moment_column(index);
    assign lookup_product[index*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
      PRODUCT_WIDTH'(signed'(lookup_residual[ROW*RESIDUAL_WIDTH +: RESIDUAL_WIDTH])) *
      PRODUCT_WIDTH'(signed'(lookup_residual[COLUMN*RESIDUAL_WIDTH +: RESIDUAL_WIDTH]));
  end

  // UPDATE STAGE
  always_ff @(posedge clk_gated) begin
    if (adapt_rst)
      update_valid <= 1'b0;
    else
      update_valid <= lookup_valid;
  end

  // An item that follows one of the same word takes that item's result as it
  // is computed. The select settles while the update runs, so the loop holds
  // the update and one multiplexer.
  assign update_continue = update_valid & (update_write_address == lookup_read_address);

  always_ff @(posedge clk_gated) begin
    if (update_continue)
      update_old <= update_word;
    else
      update_old <= lookup_word;
  end

  always_ff @(posedge clk_gated) begin
    update_product <= lookup_product;
    update_residual <= lookup_residual;
    update_write_address <= lookup_write_address;
  end

  // The target X has at least seven zero low bits, so the rounded step
  // (X - old + H) >>> k equals (X >>> k) - (old >>> k) - borrow, with borrow set
  // when the k low bits of old exceed H. The update is then the single sum
  // old + ~(old >>> k) + (X >>> k) + !borrow, taken in carry-save form with
  // !borrow in the free carry slot, which keeps one adder in the loop.
  //
  // Each component and moment takes its own copy of LEAK, placed beside its
  // shifters: one copy for all of them spread its select over the whole
  // estimator. Synthesis keeps the copies apart (flow/top/synth_keep.tcl).
  for (genvar a = 0; a < COMPONENTS; a++) begin : g_mean
    logic [2:0]                   update_leak;
    logic [HALF_WIDTH-1:0]        update_half;
    logic [HALF_WIDTH-1:0]        update_below;
    logic signed [MEAN_WIDTH-1:0] old;
    logic signed [MEAN_WIDTH-1:0] target;
    logic        [MEAN_WIDTH-1:0] decay;
    logic        [MEAN_WIDTH-1:0] sum;
    logic        [MEAN_WIDTH-2:0] carry;
    logic                         round_up;

    always_ff @(posedge clk_gated)
      update_leak <= leak;
    assign update_half = (update_leak == 3'd0) ? '0 : HALF_WIDTH'(1) << (update_leak - 3'd1);
    assign update_below = update_half - HALF_WIDTH'(1);
    assign old = update_old[a*MEAN_WIDTH +: MEAN_WIDTH];
    assign target = MEAN_WIDTH'(signed'(update_residual[a*RESIDUAL_WIDTH +: RESIDUAL_WIDTH]))
                    <<< (4'd10 - 4'(update_leak));
    assign decay = ~(old >>> update_leak);
    assign round_up = !(|(old[HALF_WIDTH-1:0] & update_half) & |(old[HALF_WIDTH-1:0] & update_below));
    assign sum = old ^ decay ^ target;
    assign carry = (old[MEAN_WIDTH-2:0] & decay[MEAN_WIDTH-2:0]) |
                   (old[MEAN_WIDTH-2:0] & target[MEAN_WIDTH-2:0]) |
                   (decay[MEAN_WIDTH-2:0] & target[MEAN_WIDTH-2:0]);
    assign update_word[a*MEAN_WIDTH +: MEAN_WIDTH] = sum + {carry, round_up};
  end

  for (genvar index = 0; index < MOMENTS; index++) begin : g_moment
    logic [2:0]                     update_leak;
    logic [HALF_WIDTH-1:0]          update_half;
    logic [HALF_WIDTH-1:0]          update_below;
    logic signed [MOMENT_WIDTH-1:0] old;
    logic signed [MOMENT_WIDTH-1:0] target;
    logic        [MOMENT_WIDTH-1:0] decay;
    logic        [MOMENT_WIDTH-1:0] sum;
    logic        [MOMENT_WIDTH-2:0] carry;
    logic                           round_up;

    always_ff @(posedge clk_gated)
      update_leak <= leak;
    assign update_half = (update_leak == 3'd0) ? '0 : HALF_WIDTH'(1) << (update_leak - 3'd1);
    assign update_below = update_half - HALF_WIDTH'(1);
    assign old = update_old[MOMENT_LSB + index*MOMENT_WIDTH +: MOMENT_WIDTH];
    assign target = MOMENT_WIDTH'(signed'(update_product[index*PRODUCT_WIDTH +: PRODUCT_WIDTH]))
                    <<< (3'd7 - update_leak);
    assign decay = ~(old >>> update_leak);
    assign round_up = !(|(old[HALF_WIDTH-1:0] & update_half) & |(old[HALF_WIDTH-1:0] & update_below));
    assign sum = old ^ decay ^ target;
    assign carry = (old[MOMENT_WIDTH-2:0] & decay[MOMENT_WIDTH-2:0]) |
                   (old[MOMENT_WIDTH-2:0] & target[MOMENT_WIDTH-2:0]) |
                   (decay[MOMENT_WIDTH-2:0] & target[MOMENT_WIDTH-2:0]);
    assign update_word[MOMENT_LSB + index*MOMENT_WIDTH +: MOMENT_WIDTH] = sum + {carry, round_up};
  end

  assign update_count = update_old[COUNT_LSB +: 4];
  assign update_word[COUNT_LSB +: 4] = (update_count == 4'd15) ? 4'd15 : update_count + 4'd1;

  // WRITE STAGE
  always_ff @(posedge clk_gated) begin
    if (adapt_rst)
      write_valid <= 1'b0;
    else
      write_valid <= update_valid;
  end

  always_ff @(posedge clk_gated) begin
    write_word <= update_word;
    write_address <= update_write_address;
    written_word <= write_word;
  end

  // OUTPUTS
  assign freeze_pending = freeze_held | count_reached;
  assign freeze_taken = take;
  assign mark_valid = take;
  assign mark_bins = touched;
  assign item_applied = write_valid;
  assign busy = queue_not_empty | issue_valid | lookup_valid | update_valid | write_valid;
  assign gate_enable = busy | read_valid | freeze_pending | freeze_request | read_request | adapt_rst;

endmodule
