// Configuration packet decoder, registers and event counters.
module sdm_config
  import sdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   ready_rst,
  input  logic                   rst,

  // REQUEST AND RESPONSE STREAMS
  input  logic                   cfg_in_valid,
  output logic                   cfg_in_ready,
  input  logic [31:0]            cfg_in_data,
  output logic                   cfg_out_valid,
  input  logic                   cfg_out_ready,
  output logic [31:0]            cfg_out_data,

  // DATAPATH
  output logic [9:0]             threshold1,
  output logic [9:0]             threshold2,
  output logic [9:0]             threshold3,
  output logic [1:0]             north_select,
  output logic                   north_link,
  output logic [1:0]             south_select,
  output logic                   south_link,
  output logic [7:0]             llr_scale,

  // ADAPTATION
  output logic [2:0]             leak,
  output logic [15:0]            freeze_count,
  output logic                   auto_freeze,
  output logic                   freeze_request,
  output logic [15:0]            cov_floor,
  output logic [19:0]            pivot_floor,
  output logic [19:0]            sigma0sq,
  output logic [3:0]             min_count,
  output logic                   load_defaults,

  // DIRECT TABLE WRITE
  output logic                   commit_valid,
  output logic                   commit_all,
  output logic [3:0]             commit_bin,
  output logic [ENTRY_WIDTH-1:0] commit_entry,

  // STATUS AND EVENTS
  input  logic                   feedback_busy,
  input  logic                   freeze_pending,
  input  logic                   inverter_busy,
  input  logic                   tables_valid,
  input  logic                   item_applied,
  input  logic                   freeze_taken,
  input  logic                   table_write,
  input  logic                   error_pivot,
  input  logic                   error_skip
);

  // OPCODES AND ADDRESSES
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_RESPONSE = 4'hA;
  localparam logic [3:0] OP_ERROR = 4'hE;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_THRESH = 8'h02;
  localparam logic [7:0] ADDR_GUARD = 8'h03;
  localparam logic [7:0] ADDR_LEAK = 8'h04;
  localparam logic [7:0] ADDR_FREEZE_COUNT = 8'h05;
  localparam logic [7:0] ADDR_COV_FLOOR = 8'h06;
  localparam logic [7:0] ADDR_PIVOT_FLOOR = 8'h07;
  localparam logic [7:0] ADDR_SIGMA0SQ = 8'h08;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h09;
  localparam logic [7:0] ADDR_MIN_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_FB_ITEMS = 8'h11;
  localparam logic [7:0] ADDR_FREEZES = 8'h12;
  localparam logic [7:0] ADDR_TABLE_WRITES = 8'h13;
  localparam logic [7:0] ADDR_ERR_PIVOT = 8'h14;
  localparam logic [7:0] ADDR_ERR_SKIP = 8'h15;
  localparam logic [7:0] ADDR_CFG_ERRORS = 8'h16;
  localparam logic [7:0] ADDR_TABLE_STAGE0 = 8'h20;
  localparam logic [7:0] ADDR_TABLE_STAGE1 = 8'h21;
  localparam logic [7:0] ADDR_TABLE_STAGE2 = 8'h22;
  localparam logic [7:0] ADDR_TABLE_STAGE3 = 8'h23;
  localparam logic [7:0] ADDR_TABLE_STAGE4 = 8'h24;
  localparam logic [7:0] ADDR_TABLE_COMMIT = 8'h25;

  localparam logic [31:0] ID_VALUE = 32'h53444D01;

  // Counter order follows the register map from FB_ITEMS on.
  localparam int COUNTERS = 6;
  localparam int FB_ITEMS = 0;
  localparam int FREEZES = 1;
  localparam int TABLE_WRITES = 2;
  localparam int ERR_PIVOT = 3;
  localparam int ERR_SKIP = 4;
  localparam int CFG_ERRORS = 5;

  typedef enum logic [1:0] {
    MODE_HEADER,
    MODE_WRITE,
    MODE_RESPOND
  } mode_t;

  // REQUEST REGISTER
  // A word is always decoded on the edge after it moves, which fixes the
  // latency of a direct table write. Ready is therefore dropped for the cycle
  // after every header, which may turn out to be a read, and for the whole
  // response, so no word ever waits here.
  logic        request_valid;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_in_valid & cfg_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= cfg_in_data;
  end

  // DECODER
  mode_t       mode;
  mode_t       next_mode;
  logic [7:0]  word_count;  // data words left in the packet
  logic [7:0]  next_count;
  logic [7:0]  address;
  logic [7:0]  next_address;
  logic        header_due;
  logic        next_header_due;
  logic        respond_error;
  logic        next_respond_error;
  logic        write_enable;
  logic        response_space;  // the response buffer takes a word
  logic [31:0] response_word;
  logic [31:0] read_data;
  logic        read_mapped;
  logic        writable;
  logic        header_error;
  logic        write_error;
  logic        read_error;

  always_comb begin
    next_mode = mode;
    next_count = word_count;
    next_address = address;
    next_header_due = header_due;
    next_respond_error = respond_error;
    write_enable = 1'b0;
    header_error = 1'b0;
    read_error = 1'b0;
    response_word = read_data;

    case (mode)
      MODE_HEADER: begin
        if (request_valid) begin
          next_address = request_data[7:0];
          next_count = request_data[23:16];
          next_respond_error = 1'b0;
          if (request_data[31:28] == OP_WRITE) begin
            next_mode = (request_data[23:16] == 8'd0) ? MODE_HEADER : MODE_WRITE;
          end else if (request_data[31:28] == OP_READ) begin
            next_mode = MODE_RESPOND;
            next_header_due = 1'b1;
          end else begin
            next_mode = MODE_RESPOND;
            next_header_due = 1'b1;
            next_count = 8'd0;
            next_respond_error = 1'b1;
            header_error = 1'b1;
          end
        end
      end

      MODE_WRITE: begin
        if (request_valid) begin
          write_enable = 1'b1;
          next_address = address + 8'd1;
          next_count = word_count - 8'd1;
          if (word_count == 8'd1) begin
            next_mode = MODE_HEADER;
          end
        end
      end

      default: begin
        if (header_due) begin
          response_word = {respond_error ? OP_ERROR : OP_RESPONSE, 4'h0, word_count, 8'h00, address};
        end
        if (response_space) begin
          if (header_due) begin
            next_header_due = 1'b0;
            if (word_count == 8'd0) begin
              next_mode = MODE_HEADER;
            end
          end else begin
            read_error = ~read_mapped;
            next_address = address + 8'd1;
            next_count = word_count - 8'd1;
            if (word_count == 8'd1) begin
              next_mode = MODE_HEADER;
            end
          end
        end
      end
    endcase
  end

  assign write_error = write_enable & ~writable;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_HEADER;
      header_due <= 1'b0;
      respond_error <= 1'b0;
    end else begin
      mode <= next_mode;
      header_due <= next_header_due;
      respond_error <= next_respond_error;
    end
  end

  always_ff @(posedge clk) begin
    word_count <= next_count;
    address <= next_address;
  end

  always_ff @(posedge clk) begin
    if (ready_rst | rst) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= (next_mode == MODE_WRITE) | ((next_mode == MODE_HEADER) & ~cfg_in_ready);
    end
  end

  // RESPONSE BUFFER
  // cfg_out_ready reaches only the output register's load and the skid
  // register, so the decoder stalls on a register. A word pushed while the
  // output register is held waits in the skid register.
  logic        response_push;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        output_load;

  assign response_space = ~skid_valid;
  assign response_push = (mode == MODE_RESPOND) & response_space;
  assign output_load = cfg_out_ready | ~cfg_out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      cfg_out_valid <= skid_valid | response_push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | response_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= response_word;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      cfg_out_data <= skid_valid ? skid_data : response_word;
    end
  end

  // REGISTERS
  logic [29:0]            thresh;
  logic [2:0]             guard_north;
  logic [2:0]             guard_south;
  logic [ENTRY_WIDTH-1:0] table_stage;
  logic                   control_write;
  logic                   clear_counters;

  assign control_write = write_enable & (address == ADDR_CONTROL);
  assign clear_counters = control_write & request_data[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      auto_freeze <= 1'b1;
      thresh <= {10'd104, 10'd82, 10'd60};
      guard_north <= 3'b001;
      guard_south <= 3'b001;
      leak <= 3'd5;
      freeze_count <= 16'd1024;
      cov_floor <= 16'd128;
      pivot_floor <= 20'd64;
      sigma0sq <= 20'd8192;
      llr_scale <= 8'd32;
      min_count <= 4'd1;
      table_stage <= '0;
    end else if (write_enable) begin
      case (address)
        ADDR_CONTROL:      auto_freeze <= request_data[1];
        ADDR_THRESH:       thresh <= request_data[29:0];
        ADDR_GUARD: begin
          guard_north <= request_data[2:0];
          guard_south <= request_data[6:4];
        end
        ADDR_LEAK:         leak <= request_data[2:0];
        ADDR_FREEZE_COUNT: freeze_count <= request_data[15:0];
        ADDR_COV_FLOOR:    cov_floor <= request_data[15:0];
        ADDR_PIVOT_FLOOR:  pivot_floor <= request_data[19:0];
        ADDR_SIGMA0SQ:     sigma0sq <= request_data[19:0];
        ADDR_LLR_SCALE:    llr_scale <= request_data[7:0];
        ADDR_MIN_COUNT:    min_count <= request_data[3:0];
        ADDR_TABLE_STAGE0: table_stage[31:0] <= request_data;
        ADDR_TABLE_STAGE1: table_stage[63:32] <= request_data;
        ADDR_TABLE_STAGE2: table_stage[95:64] <= request_data;
        ADDR_TABLE_STAGE3: table_stage[127:96] <= request_data;
        ADDR_TABLE_STAGE4: table_stage[140:128] <= request_data[12:0];
        default: ;
      endcase
    end
  end

  assign threshold1 = thresh[9:0];
  assign threshold2 = thresh[19:10];
  assign threshold3 = thresh[29:20];
  assign north_select = guard_north[1:0];
  assign north_link = guard_north[2];
  assign south_select = guard_south[1:0];
  assign south_link = guard_south[2];
  assign commit_entry = table_stage;

  // W1 pulses and commit
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_request <= 1'b0;
      load_defaults <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      freeze_request <= control_write & request_data[0];
      load_defaults <= control_write & request_data[3];
      commit_valid <= write_enable & (address == ADDR_TABLE_COMMIT);
    end
  end

  always_ff @(posedge clk) begin
    commit_all <= request_data[4];
    commit_bin <= request_data[3:0];
  end

  // COUNTERS
  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  assign counter_event[FB_ITEMS] = item_applied;
  assign counter_event[FREEZES] = freeze_taken;
  assign counter_event[TABLE_WRITES] = table_write;
  assign counter_event[ERR_PIVOT] = error_pivot;
  assign counter_event[ERR_SKIP] = error_skip;
  assign counter_event[CFG_ERRORS] = header_error | write_error | read_error;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst | clear_counters) begin
        counter[index] <= '0;
      end else if (counter_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // READ AND WRITE MAP
  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    writable = 1'b1;
    case (address)
      ADDR_ID: begin
        read_data = ID_VALUE;
        writable = 1'b0;
      end
      ADDR_CONTROL:      read_data = {30'd0, auto_freeze, 1'b0};
      ADDR_THRESH:       read_data = {2'd0, thresh};
      ADDR_GUARD:        read_data = {25'd0, guard_south, 1'b0, guard_north};
      ADDR_LEAK:         read_data = {29'd0, leak};
      ADDR_FREEZE_COUNT: read_data = {16'd0, freeze_count};
      ADDR_COV_FLOOR:    read_data = {16'd0, cov_floor};
      ADDR_PIVOT_FLOOR:  read_data = {12'd0, pivot_floor};
      ADDR_SIGMA0SQ:     read_data = {12'd0, sigma0sq};
      ADDR_LLR_SCALE:    read_data = {24'd0, llr_scale};
      ADDR_MIN_COUNT:    read_data = {28'd0, min_count};
      ADDR_STATUS: begin
        read_data = {28'd0, tables_valid, inverter_busy, freeze_pending, feedback_busy};
        writable = 1'b0;
      end
      ADDR_FB_ITEMS: begin
        read_data = counter[FB_ITEMS];
        writable = 1'b0;
      end
      ADDR_FREEZES: begin
        read_data = counter[FREEZES];
        writable = 1'b0;
      end
      ADDR_TABLE_WRITES: begin
        read_data = counter[TABLE_WRITES];
        writable = 1'b0;
      end
      ADDR_ERR_PIVOT: begin
        read_data = counter[ERR_PIVOT];
        writable = 1'b0;
      end
      ADDR_ERR_SKIP: begin
        read_data = counter[ERR_SKIP];
        writable = 1'b0;
      end
      ADDR_CFG_ERRORS: begin
        read_data = counter[CFG_ERRORS];
        writable = 1'b0;
      end
      ADDR_TABLE_STAGE0: read_data = table_stage[31:0];
      ADDR_TABLE_STAGE1: read_data = table_stage[63:32];
      ADDR_TABLE_STAGE2: read_data = table_stage[95:64];
      ADDR_TABLE_STAGE3: read_data = table_stage[127:96];
      ADDR_TABLE_STAGE4: read_data = {19'd0, table_stage[140:128]};
      ADDR_TABLE_COMMIT: read_data = '0;
      default: begin
        read_mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

endmodule
