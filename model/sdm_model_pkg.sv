package sdm_model_pkg;

  // FORMATS
  localparam int LANES = 8;
  localparam int N_BINS = 16;
  localparam int WORDS = 2 * N_BINS;
  localparam int ENTRY_BITS = 141;
  localparam int STATS_BITS = 276;

  typedef struct packed {
    logic                  valid;
    logic [ENTRY_BITS-1:0] bits;
  } entry_t;

  typedef logic [STATS_BITS-1:0] stats_t;
  typedef logic [41:0] item_t;           // {bin, point, sample}

  typedef enum int {INV_OK, INV_SKIP, INV_PIVOT} inv_result_e;

  // ARITHMETIC
  function automatic longint clamp(longint x, longint lo, longint hi);
    if (x < lo) return lo;
    if (x > hi) return hi;
    return x;
  endfunction

  function automatic longint sat(longint x, int width);
    longint hi = (64'sd1 <<< (width - 1)) - 1;
    return clamp(x, -hi - 1, hi);
  endfunction

  function automatic longint round_shift(longint x, int k);
    if (k == 0) return x;
    return (x + (64'sd1 <<< (k - 1))) >>> k;
  endfunction

  function automatic int msb_index(longint x);
    for (int bit_index = 62; bit_index >= 0; bit_index--)
      if (x[bit_index]) return bit_index;
    return -1;
  endfunction

  // upper triangle order 00 01 02 03 11 12 13 22 23 33
  function automatic int pair(int a, int b);
    int lo = (a < b) ? a : b;
    int hi = (a < b) ? b : a;
    return lo * 4 - lo * (lo - 1) / 2 + (hi - lo);
  endfunction

  // CONSTELLATION
  // point coordinates in units of 8 LSB; axis 0 is I and axis 1 is Q
  function automatic int point_q(int index, int axis);
    case (index & 7)
      0: return axis ? 3 : 3;
      1: return axis ? 3 : -3;
      2: return axis ? -3 : 3;
      3: return axis ? -3 : -3;
      4: return axis ? 0 : 8;
      5: return axis ? 8 : 0;
      6: return axis ? -8 : 0;
      default: return axis ? 0 : -8;
    endcase
  endfunction

  // component a of the 4D point k, in q units
  function automatic int point4_q(int k, int a);
    return (a < 2) ? point_q(k & 7, a) : point_q((k >> 3) & 7, a - 2);
  endfunction

  function automatic int component(logic [31:0] lane, int a);
    return int'($signed(lane[8*a +: 8]));
  endfunction

  function automatic logic [31:0] make_lane(int xi, int xq, int yi, int yq);
    logic [31:0] lane;
    lane[7:0] = 8'(clamp(xi, -128, 127));
    lane[15:8] = 8'(clamp(xq, -128, 127));
    lane[23:16] = 8'(clamp(yi, -128, 127));
    lane[31:24] = 8'(clamp(yq, -128, 127));
    return lane;
  endfunction

  // PATTERN UNIT
  function automatic int lane_power(logic [31:0] lane);
    int total = 0;
    for (int a = 0; a < 4; a++) total += component(lane, a) * component(lane, a);
    return total >> 7;
  endfunction

  function automatic int power_class(int x, logic [31:0] thresh);
    return int'(x >= int'(thresh[9:0])) + int'(x >= int'(thresh[19:10]))
         + int'(x >= int'(thresh[29:20]));
  endfunction

  // vector offset named by a GUARD select field
  function automatic int guard_offset(logic [1:0] select);
    case (select)
      2'd0: return -1;
      2'd2: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int guard_delay(logic [1:0] select, logic link);
    return 1 + int'(link) + guard_offset(select);
  endfunction

  // Bins of one valid vector, four bits per lane. The guard lanes count as
  // power 0 when the vector they come from was not valid.
  function automatic logic [31:0] vector_bins(logic [255:0] data, logic [63:0] north,
                                              logic north_valid, logic [63:0] south,
                                              logic south_valid, logic [31:0] thresh);
    int power[12];
    int left, right;
    logic [31:0] bin_word;
    power[0] = north_valid ? lane_power(north[31:0]) : 0;
    power[1] = north_valid ? lane_power(north[63:32]) : 0;
    for (int s = 0; s < LANES; s++) power[s + 2] = lane_power(data[32*s +: 32]);
    power[10] = south_valid ? lane_power(south[31:0]) : 0;
    power[11] = south_valid ? lane_power(south[63:32]) : 0;
    for (int s = 0; s < LANES; s++) begin
      left = power[s] + power[s + 1];
      right = power[s + 3] + power[s + 4];
      bin_word[4*s +: 4] = 4'((power_class(right, thresh) << 2) | power_class(left, thresh));
    end
    return bin_word;
  endfunction

  // TABLE ENTRY
  function automatic int entry_m(entry_t entry, int index);
    return int'($signed(entry.bits[10*index +: 10]));
  endfunction

  function automatic int entry_mu(entry_t entry, int a);
    return int'($signed(entry.bits[100 + 9*a +: 9]));
  endfunction

  function automatic int entry_lsh(entry_t entry);
    return int'(entry.bits[140:136]);
  endfunction

  function automatic entry_t make_entry(int m[10], int mu[4], int lsh);
    entry_t entry;
    entry.valid = 1'b1;
    for (int index = 0; index < 10; index++) entry.bits[10*index +: 10] = 10'(m[index]);
    for (int a = 0; a < 4; a++) entry.bits[100 + 9*a +: 9] = 9'(mu[a]);
    entry.bits[140:136] = 5'(lsh);
    return entry;
  endfunction

  function automatic string entry_text(entry_t entry);
    string text;
    if (!entry.valid) return "invalid";
    text = "M";
    for (int index = 0; index < 10; index++) text = {text, $sformatf(" %0d", entry_m(entry, index))};
    text = {text, " mu"};
    for (int a = 0; a < 4; a++) text = {text, $sformatf(" %0d", entry_mu(entry, a))};
    return {text, $sformatf(" lsh %0d", entry_lsh(entry))};
  endfunction

  // TILE
  // Distances D(i,j) of one symbol (specification, Tile, step 6).
  function automatic void tile_distances(entry_t entry, logic [31:0] sample,
                                         output longint distance[8][8]);
    longint m[4][4];
    longint e[4], w[4], a_term[8], b_term[8];
    longint v, c_term;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) m[a][b] = entry_m(entry, pair(a, b));

    // mean shift and metric
    for (int a = 0; a < 4; a++) e[a] = 2 * component(sample, a) - entry_mu(entry, a);
    for (int a = 0; a < 4; a++) begin
      v = 0;
      for (int b = 0; b < 4; b++) v += m[a][b] * e[b];
      w[a] = v >>> 4;
    end

    // point terms
    for (int i = 0; i < 8; i++) begin
      longint q0 = point_q(i, 0), q1 = point_q(i, 1);
      a_term[i] = q0 * q0 * m[0][0] + 2 * q0 * q1 * m[0][1] + q1 * q1 * m[1][1]
                - 2 * (q0 * w[0] + q1 * w[1]);
      b_term[i] = q0 * q0 * m[2][2] + 2 * q0 * q1 * m[2][3] + q1 * q1 * m[3][3]
                - 2 * (q0 * w[2] + q1 * w[3]);
    end

    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++) begin
        longint xi0 = point_q(i, 0), xi1 = point_q(i, 1);
        longint yj0 = point_q(j, 0), yj1 = point_q(j, 1);
        c_term = 2 * (xi0 * (m[0][2] * yj0 + m[0][3] * yj1) + xi1 * (m[1][2] * yj0 + m[1][3] * yj1));
        distance[i][j] = (a_term[i] + b_term[j] + c_term) >>> 2;
      end
  endfunction

  // Six LLRs of one symbol, bit n in bits 6n+5:6n.
  function automatic logic [35:0] tile_llrs(entry_t entry, logic [31:0] sample, int llr_scale);
    longint distance[8][8];
    longint mx[8], my[8];
    longint h0, h1, metric, llr;
    logic [35:0] llrs;
    if (!entry.valid) return '0;
    tile_distances(entry, sample, distance);

    // minima over the other polarization
    for (int i = 0; i < 8; i++) begin
      mx[i] = 64'sh7fffffffffffffff;
      my[i] = 64'sh7fffffffffffffff;
    end
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++) begin
        metric = distance[i][j];
        if (metric < mx[i]) mx[i] = metric;
        if (metric < my[j]) my[j] = metric;
      end

    // bit metrics
    for (int n = 0; n < 6; n++) begin
      h0 = 64'sh7fffffffffffffff;
      h1 = 64'sh7fffffffffffffff;
      for (int i = 0; i < 8; i++) begin
        metric = (n < 3) ? mx[i] : my[i];
        if (i[n % 3]) begin
          if (metric < h1) h1 = metric;
        end else begin
          if (metric < h0) h0 = metric;
        end
      end
      llr = clamp(round_shift((h1 - h0) * llr_scale, entry_lsh(entry)), -31, 31);
      llrs[6*n +: 6] = 6'(llr);
    end
    return llrs;
  endfunction

  // true when any distance of the symbol needs more than 16 bits
  function automatic bit distance_saturates(entry_t entry, logic [31:0] sample);
    longint distance[8][8];
    tile_distances(entry, sample, distance);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        if (distance[i][j] != sat(distance[i][j], 16)) return 1;
    return 0;
  endfunction

  // STATISTICS WORD
  function automatic longint stats_m(stats_t word, int a);
    return longint'($signed(word[18*a +: 18]));
  endfunction

  function automatic longint stats_s(stats_t word, int index);
    return longint'($signed(word[72 + 20*index +: 20]));
  endfunction

  function automatic int stats_count(stats_t word);
    return int'(word[275:272]);
  endfunction

  function automatic stats_t default_stats(logic [19:0] sigma0sq);
    stats_t word = '0;
    for (int a = 0; a < 4; a++) word[72 + 20*pair(a, a) +: 20] = sigma0sq;
    return word;
  endfunction

  // residual of a feedback item, component a
  function automatic longint residual(item_t item, int a);
    return clamp(longint'(component(item[31:0], a)) - 8 * point4_q(int'(item[37:32]), a), -63, 63);
  endfunction

  function automatic stats_t update_stats(stats_t word, item_t item, int leak);
    longint r[4];
    longint old_value, target;
    stats_t result = word;
    for (int a = 0; a < 4; a++) r[a] = residual(item, a);
    for (int a = 0; a < 4; a++) begin
      old_value = stats_m(word, a);
      target = r[a] <<< 10;
      result[18*a +: 18] = 18'(old_value + round_shift(target - old_value, leak));
    end
    for (int a = 0; a < 4; a++)
      for (int b = a; b < 4; b++) begin
        old_value = stats_s(word, pair(a, b));
        target = (r[a] * r[b]) <<< 7;
        result[72 + 20*pair(a, b) +: 20] = 20'(old_value + round_shift(target - old_value, leak));
      end
    result[275:272] = (stats_count(word) == 15) ? 4'd15 : 4'(stats_count(word) + 1);
    return result;
  endfunction

  // INVERTER
  // LDL' inversion of one bin's covariance into a table entry.
  function automatic inv_result_e invert_stats(stats_t word, int cov_floor, int pivot_floor,
                                               output entry_t entry);
    longint c[4][4], e[4][4], l[4][4], x[4][4];
    longint d[4], r[4], w[4][4], m_value[10], mu_value[4];
    longint total, biggest;
    int m[10], mu[4];
    int sh, lsh, top, least_pivot;
    entry = '0;
    least_pivot = (pivot_floor > 64) ? pivot_floor : 64;

    // covariance
    for (int a = 0; a < 4; a++)
      for (int b = a; b < 4; b++) begin
        c[a][b] = stats_s(word, pair(a, b)) - ((stats_m(word, a) * stats_m(word, b) + (64'sd1 <<< 12)) >>> 13);
        if (a == b) c[a][b] += cov_floor;
      end

    // factorization
    for (int j = 0; j < 4; j++) begin
      total = 0;
      for (int k = 0; k < j; k++) total += (l[j][k] * e[j][k] + (64'sd1 <<< 13)) >>> 14;
      d[j] = c[j][j] - total;
      if (d[j] < least_pivot) return INV_PIVOT;
      r[j] = (64'sd1 <<< 31) / d[j];
      for (int i = j + 1; i < 4; i++) begin
        total = 0;
        for (int k = 0; k < j; k++) total += (l[j][k] * e[i][k] + (64'sd1 <<< 13)) >>> 14;
        e[i][j] = c[j][i] - total;
        l[i][j] = sat((e[i][j] * r[j] + (64'sd1 <<< 16)) >>> 17, 20);
      end
    end

    // unit lower triangle inverse
    for (int j = 0; j < 4; j++) begin
      x[j][j] = 64'sd1 <<< 14;
      for (int i = j + 1; i < 4; i++) begin
        total = 0;
        for (int k = j; k < i; k++) total += (l[i][k] * x[k][j] + (64'sd1 <<< 13)) >>> 14;
        x[i][j] = sat(-total, 20);
      end
    end

    // inverse covariance in F38
    for (int a = 0; a < 4; a++)
      for (int b = a; b < 4; b++) begin
        total = 0;
        for (int k = b; k < 4; k++) total += ((x[k][a] * x[k][b] + (64'sd1 <<< 13)) >>> 14) * r[k];
        w[a][b] = total;
      end

    // scaling
    biggest = w[0][0];
    for (int a = 1; a < 4; a++) if (w[a][a] > biggest) biggest = w[a][a];
    for (int a = 0; a < 4; a++) if (w[a][a] <= 0) return INV_PIVOT;
    top = msb_index(biggest);
    sh = (top > 8) ? top - 8 : 0;
    for (int a = 0; a < 4; a++)
      for (int b = a; b < 4; b++) m[pair(a, b)] = int'(clamp(round_shift(w[a][b], sh), -511, 511));
    lsh = int'(clamp(35 - sh, 0, 31));
    for (int a = 0; a < 4; a++) mu[a] = int'(clamp((stats_m(word, a) + 256) >>> 9, -256, 255));
    entry = make_entry(m, mu, lsh);
    return INV_OK;
  endfunction

  function automatic entry_t default_entry(logic [19:0] sigma0sq, int cov_floor, int pivot_floor);
    entry_t entry;
    void'(invert_stats(default_stats(sigma0sq), cov_floor, pivot_floor, entry));
    return entry;
  endfunction

  // ESTIMATOR
  // Statistics words, banks and flags of the clk_dsp side of the feedback path.
  class sdm_estimator;
    stats_t word[WORDS];
    bit seeded[WORDS];
    bit bank[N_BINS];
    bit touched[N_BINS];
    bit fresh[N_BINS];
    int since_freeze;
    int applied;

    function new();
      reset();
    endfunction

    function void reset();
      for (int address = 0; address < WORDS; address++) begin
        word[address] = '0;
        seeded[address] = 0;
      end
      for (int bin = 0; bin < N_BINS; bin++) begin
        bank[bin] = 0;
        touched[bin] = 0;
        fresh[bin] = 0;
      end
      since_freeze = 0;
      applied = 0;
    endfunction

    function sdm_estimator copy();
      sdm_estimator twin = new();
      twin.word = word;
      twin.seeded = seeded;
      twin.bank = bank;
      twin.touched = touched;
      twin.fresh = fresh;
      twin.since_freeze = since_freeze;
      twin.applied = applied;
      return twin;
    endfunction

    function stats_t read_word(int address, logic [19:0] sigma0sq);
      return seeded[address] ? word[address] : default_stats(sigma0sq);
    endfunction

    function int frozen_address(int bin);
      return ((bank[bin] ? 0 : 1) << 4) | bin;
    endfunction

    function int accumulating_address(int bin);
      return (int'(bank[bin]) << 4) | bin;
    endfunction

    function void apply(item_t item, int leak, logic [19:0] sigma0sq);
      int bin = int'(item[41:38]);
      int source = fresh[bin] ? frozen_address(bin) : accumulating_address(bin);
      int target = accumulating_address(bin);
      word[target] = update_stats(read_word(source, sigma0sq), item, leak);
      seeded[target] = 1;
      touched[bin] = 1;
      fresh[bin] = 0;
      since_freeze++;
      applied++;
    endfunction

    // true when an automatic freeze is due after the items applied so far
    function bit auto_due(int freeze_count);
      return since_freeze >= ((freeze_count > 1) ? freeze_count : 1);
    endfunction

    // takes a freeze and returns the bins marked for inversion
    function logic [N_BINS-1:0] freeze();
      logic [N_BINS-1:0] marked = '0;
      for (int bin = 0; bin < N_BINS; bin++)
        if (touched[bin]) begin
          bank[bin] = !bank[bin];
          fresh[bin] = 1;
          touched[bin] = 0;
          marked[bin] = 1;
        end
      since_freeze = 0;
      return marked;
    endfunction

    function stats_t frozen_word(int bin, logic [19:0] sigma0sq);
      return read_word(frozen_address(bin), sigma0sq);
    endfunction

    function bit frozen_seeded(int bin);
      return seeded[frozen_address(bin)];
    endfunction

    // inverter pass over one marked bin
    function inv_result_e invert_bin(int bin, logic [19:0] sigma0sq, int min_count,
                                     int cov_floor, int pivot_floor, output entry_t entry);
      stats_t frozen = frozen_word(bin, sigma0sq);
      entry = '0;
      if (!frozen_seeded(bin) || stats_count(frozen) < min_count) return INV_SKIP;
      return invert_stats(frozen, cov_floor, pivot_floor, entry);
    endfunction
  endclass

  // REGISTER FILE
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
  localparam logic [7:0] ADDR_TABLE_COMMIT = 8'h25;

  localparam logic [31:0] ID_VALUE = 32'h53444D01;
  localparam logic [31:0] THRESH_RESET = (32'd104 << 20) | (32'd82 << 10) | 32'd60;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_READ_RESPONSE = 4'hA;
  localparam logic [3:0] OP_ERROR = 4'hE;

  function automatic logic [31:0] header(logic [3:0] op, int count, logic [7:0] address);
    return {op, 4'h0, 8'(count), 8'h00, address};
  endfunction

  // what a register write sets in motion beyond the register itself
  typedef struct packed {
    logic       freeze;
    logic       clear_counters;
    logic       load_defaults;
    logic       commit;
    logic       commit_all;
    logic [3:0] commit_bin;
  } reg_action_t;

  class sdm_regfile;
    logic        auto_freeze;
    logic [31:0] thresh, guard, leak, freeze_count, cov_floor, pivot_floor, sigma0sq;
    logic [31:0] llr_scale, min_count;
    logic [31:0] stage[5];
    logic [31:0] fb_items, freezes, table_writes, err_pivot, err_skip, cfg_errors;
    logic [31:0] status;

    function new();
      reset();
    endfunction

    function void reset();
      auto_freeze = 1;
      thresh = THRESH_RESET;
      guard = 32'h11;
      leak = 5;
      freeze_count = 1024;
      cov_floor = 128;
      pivot_floor = 64;
      sigma0sq = 8192;
      llr_scale = 32;
      min_count = 1;
      for (int index = 0; index < 5; index++) stage[index] = '0;
      clear_counters();
      status = '0;
    endfunction

    function void clear_counters();
      fb_items = 0;
      freezes = 0;
      table_writes = 0;
      err_pivot = 0;
      err_skip = 0;
      cfg_errors = 0;
    endfunction

    function bit readable(logic [7:0] address);
      return (address <= 8'h0A) || (address >= 8'h10 && address <= 8'h16)
          || (address >= 8'h20 && address <= 8'h25);
    endfunction

    function bit writable(logic [7:0] address);
      return (address >= 8'h01 && address <= 8'h0A) || (address >= 8'h20 && address <= 8'h25);
    endfunction

    function logic [31:0] read(logic [7:0] address);
      if (!readable(address)) begin
        cfg_errors++;
        return '0;
      end
      case (address)
        8'h00: return ID_VALUE;
        8'h01: return {30'd0, auto_freeze, 1'b0};
        8'h02: return thresh;
        8'h03: return guard;
        8'h04: return leak;
        8'h05: return freeze_count;
        8'h06: return cov_floor;
        8'h07: return pivot_floor;
        8'h08: return sigma0sq;
        8'h09: return llr_scale;
        8'h0A: return min_count;
        8'h10: return status;
        8'h11: return fb_items;
        8'h12: return freezes;
        8'h13: return table_writes;
        8'h14: return err_pivot;
        8'h15: return err_skip;
        8'h16: return cfg_errors;
        8'h20, 8'h21, 8'h22, 8'h23, 8'h24: return stage[address - 8'h20];
        default: return '0;
      endcase
    endfunction

    function reg_action_t write(logic [7:0] address, logic [31:0] data);
      reg_action_t action = '0;
      if (!writable(address)) begin
        cfg_errors++;
        return action;
      end
      case (address)
        8'h01: begin
          auto_freeze = data[1];
          action.freeze = data[0];
          action.clear_counters = data[2];
          action.load_defaults = data[3];
          if (data[2]) clear_counters();
        end
        8'h02: thresh = data & 32'h3fff_ffff;
        8'h03: guard = data & 32'h77;
        8'h04: leak = data & 32'h7;
        8'h05: freeze_count = data & 32'hffff;
        8'h06: cov_floor = data & 32'hffff;
        8'h07: pivot_floor = data & 32'hf_ffff;
        8'h08: sigma0sq = data & 32'hf_ffff;
        8'h09: llr_scale = data & 32'hff;
        8'h0A: min_count = data & 32'hf;
        8'h20, 8'h21, 8'h22, 8'h23: stage[address - 8'h20] = data;
        8'h24: stage[4] = data & 32'h1fff;
        8'h25: begin
          action.commit = 1;
          action.commit_all = data[4];
          action.commit_bin = data[3:0];
        end
        default: ;
      endcase
      return action;
    endfunction

    // staged entry of a direct table write
    function entry_t staged_entry();
      entry_t entry;
      entry.valid = 1'b1;
      entry.bits = {stage[4][12:0], stage[3], stage[2], stage[1], stage[0]};
      return entry;
    endfunction

    // One packet: the response words it gives and the actions of its writes,
    // one action per data word.
    function void serve(logic [31:0] words[$], ref logic [31:0] response[$],
                        ref reg_action_t actions[$]);
      logic [3:0] op = words[0][31:28];
      int count = int'(words[0][23:16]);
      logic [7:0] address = words[0][7:0];
      if (op == OP_WRITE) begin
        for (int index = 0; index < count; index++)
          actions.push_back(write(8'(address + index), words[index + 1]));
      end else if (op == OP_READ) begin
        response.push_back(header(OP_READ_RESPONSE, count, address));
        for (int index = 0; index < count; index++) response.push_back(read(8'(address + index)));
      end else begin
        response.push_back(header(OP_ERROR, 0, address));
        cfg_errors++;
      end
    endfunction
  endclass

endpackage
