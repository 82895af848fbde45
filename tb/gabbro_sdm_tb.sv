`timescale 1ns/1ps

module gabbro_sdm_tb;
  import sdm_model_pkg::*;

  // SETTINGS
  localparam real FEC_PERIOD = 1.212;
  localparam real FEC_PHASE = 0.377;      // odd offset so that the clocks never line up
  localparam int LATENCY = 19;
  localparam int OUTPUT_DELAY = LATENCY + 1;  // capture edge to the edge that samples llr_data
  localparam int COMMIT_LATENCY = 5;      // TABLE_COMMIT move to landing edge
  localparam int BIN_BOUND = 2000;        // inverter cycles per bin, generous
  localparam int DEFAULT_BOUND = 2000;    // end of reset to default table
  localparam int LANDING_BOUND = 300;     // later release to the default table, 288 as built
  localparam int POLL_LIMIT = 6000;
  localparam int HISTORY = 64;
  localparam int MAX_REPORTS = 12;
  localparam real WATCHDOG_NS = 400000.0;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  // PORTS
  logic         clk_dsp = 1'b0;
  logic         clk_fec = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_fec_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [255:0] sample_data = '0;
  logic         llr_valid;
  logic [287:0] llr_data;
  logic [63:0]  guard_n_out, guard_s_out;
  logic [63:0]  guard_n_in = '0;
  logic [63:0]  guard_s_in = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [31:0]  cfg_out_data;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [41:0]  fb_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  gabbro_sdm dut (
    .clk_dsp      (clk_dsp),
    .clk_fec      (clk_fec),
    .rst_dsp_n    (rst_dsp_n),
    .rst_fec_n    (rst_fec_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .guard_n_out  (guard_n_out),
    .guard_s_out  (guard_s_out),
    .guard_n_in   (guard_n_in),
    .guard_s_in   (guard_s_in),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .cfg_in_data  (cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data (cfg_out_data),
    .fb_valid     (fb_valid),
    .fb_ready     (fb_ready),
    .fb_data      (fb_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string  test_name = "workload";
  real    period_ns = 0.909;
  int     failures = 0;
  bit     trace = 0;
  int     reports = 0;
  longint dsp_edge = 0;
  longint fec_edge = 0;

  function automatic void fail(string text);
    failures++;
    if (reports < MAX_REPORTS) $display("MISMATCH %s (clk_dsp edge %0d, %0t)", text, dsp_edge, $realtime);
    reports++;
  endfunction

  // RANDOM NUMBERS
  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic int noise(int sigma);
    if (sigma == 0) return 0;
    return rand_range(-sigma, sigma) + rand_range(-sigma, sigma) + rand_range(-sigma, sigma);
  endfunction

  // CLOCKS
  initial begin : dsp_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #(period_ns);
    forever begin
      clk_dsp = 1'b1;
      #(high_ns);
      clk_dsp = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin : fec_clock
    #(FEC_PHASE);
    forever begin
      clk_fec = 1'b1;
      #(FEC_PERIOD / 2.0);
      clk_fec = 1'b0;
      #(FEC_PERIOD / 2.0);
    end
  end

  // MODEL STATE
  sdm_regfile   regs = new();
  sdm_estimator est = new();
  bit counters_known = 1;     // FB_ITEMS to ERR_SKIP follow the model
  bit writes_known = 0;       // TABLE_WRITES follows the model
  bit counters_exact = 0;     // compare every register read in the monitor
  bit freeze_sweep = 0;       // configuration freezes left to the test
  longint sweep_request_edge = -1;
  longint inverter_free = 0;

  // TABLE CHOICES
  // Every bin keeps the entries that a symbol may legally use. Entries of one
  // order are alternatives, and a higher order is a later write.
  typedef struct {
    entry_t entry;
    int     order;
    longint since;    // edge from which it may be used
  } choice_t;

  typedef enum int {EV_APPEND, EV_REPLACE, EV_COLLAPSE, EV_SETTLE, EV_MERGE} event_kind_e;

  typedef struct {
    longint      stamp;
    event_kind_e kind;
    logic [15:0] targets;
    entry_t      entry;
    int          order;
  } table_event_t;

  choice_t      table_set[N_BINS][$];
  table_event_t table_events[$];
  int           next_order = 1;
  longint       table_time = 0;

  function automatic void push_event(longint stamp, event_kind_e kind, logic [15:0] targets,
                                     entry_t entry, int order);
    table_event_t item;
    int position;
    item.stamp = stamp;
    item.kind = kind;
    item.targets = targets;
    item.entry = entry;
    item.order = order;
    position = table_events.size();
    while (position > 0 && table_events[position - 1].stamp > stamp) position--;
    table_events.insert(position, item);
  endfunction

  function automatic int top_order(int bin);
    int best = 0;
    foreach (table_set[bin][k]) if (table_set[bin][k].order > best) best = table_set[bin][k].order;
    return best;
  endfunction

  function automatic void apply_event(table_event_t item);
    choice_t kept[$];
    choice_t choice;
    int best;
    for (int bin = 0; bin < N_BINS; bin++) begin
      if (!item.targets[bin]) continue;
      kept.delete();
      best = top_order(bin);
      case (item.kind)
        EV_APPEND: begin
          choice.entry = item.entry;
          choice.order = item.order;
          choice.since = item.stamp;
          table_set[bin].push_back(choice);
        end
        EV_REPLACE: begin
          choice.entry = item.entry;
          choice.order = item.order;
          choice.since = item.stamp;
          table_set[bin].delete();
          table_set[bin].push_back(choice);
        end
        EV_COLLAPSE: begin
          if (best >= item.order) begin
            foreach (table_set[bin][k]) if (table_set[bin][k].order >= item.order) kept.push_back(table_set[bin][k]);
            table_set[bin] = kept;
          end
        end
        EV_SETTLE: begin
          foreach (table_set[bin][k]) if (table_set[bin][k].order == best) kept.push_back(table_set[bin][k]);
          table_set[bin] = kept;
        end
        default: begin
          foreach (table_set[bin][k]) table_set[bin][k].order = best;
        end
      endcase
    end
  endfunction

  function automatic void advance_tables(longint stamp);
    while (table_events.size() > 0 && table_events[0].stamp <= stamp) apply_event(table_events.pop_front());
    table_time = stamp;
  endfunction

  function automatic void drop_deadlines();
    table_event_t kept[$];
    foreach (table_events[k]) if (table_events[k].kind != EV_COLLAPSE) kept.push_back(table_events[k]);
    table_events = kept;
  endfunction

  // a write that lands at an exact edge
  function automatic void exact_write(longint stamp, logic [15:0] targets, entry_t entry);
    push_event(stamp, EV_REPLACE, targets, entry, next_order++);
  endfunction

  // a write that may land from now on and must have landed by the deadline
  function automatic void bounded_write(longint now, longint deadline, logic [15:0] targets, entry_t entry);
    int order = next_order++;
    push_event(now, EV_APPEND, targets, entry, order);
    push_event(deadline, EV_COLLAPSE, targets, entry, order);
  endfunction

  // every write requested so far has landed
  function automatic void settle_tables(longint now);
    push_event(now, EV_SETTLE, 16'hffff, '0, 0);
  endfunction

  // INVERTER MODEL
  function automatic void take_freeze(longint now);
    logic [N_BINS-1:0] marked;
    entry_t entry;
    inv_result_e result;
    longint start;
    int done = 0;
    marked = est.freeze();
    regs.freezes++;
    start = ((now > inverter_free) ? now : inverter_free) + 64 + 8 * int'(regs.freeze_count[15:0]);
    for (int bin = 0; bin < N_BINS; bin++) begin
      if (!marked[bin]) continue;
      done++;
      result = est.invert_bin(bin, regs.sigma0sq[19:0], int'(regs.min_count), int'(regs.cov_floor),
                              int'(regs.pivot_floor), entry);
      case (result)
        INV_OK: begin
          bounded_write(now, start + done * BIN_BOUND, 16'(1 << bin), entry);
          regs.table_writes++;
        end
        INV_SKIP: regs.err_skip++;
        default: regs.err_pivot++;
      endcase
    end
    inverter_free = start + done * BIN_BOUND;
  endfunction

  // Two worked cases of the inversion, checked against the model at the start of every run. The
  // specification's: 64 LSB^2 of noise on each axis (a statistics diagonal of 8192 in F7) gives a
  // diagonal of 256 with lsh 11. The default entry, from the reset values SIGMA0SQ 8192 and
  // COV_FLOOR 128: a diagonal of 504 with lsh 12. Neither has off-diagonal terms or a mean shift.
  function automatic void check_worked_case(int cov_floor, int diagonal, int lsh);
    entry_t entry;
    if (invert_stats(default_stats(20'd8192), cov_floor, 64, entry) != INV_OK) begin
      fail($sformatf("model: worked case with COV_FLOOR %0d does not invert", cov_floor));
      return;
    end
    for (int a = 0; a < 4; a++)
      for (int b = a; b < 4; b++)
        if (entry_m(entry, pair(a, b)) != ((a == b) ? diagonal : 0))
          fail($sformatf("model: worked case with COV_FLOOR %0d gives m[%0d][%0d] = %0d, not %0d", cov_floor,
                         a, b, entry_m(entry, pair(a, b)), (a == b) ? diagonal : 0));
    for (int a = 0; a < 4; a++)
      if (entry_mu(entry, a) != 0)
        fail($sformatf("model: worked case with COV_FLOOR %0d gives mu[%0d] = %0d", cov_floor, a,
                       entry_mu(entry, a)));
    if (entry_lsh(entry) != lsh)
      fail($sformatf("model: worked case with COV_FLOOR %0d gives lsh %0d, not %0d", cov_floor,
                     entry_lsh(entry), lsh));
  endfunction

  function automatic void load_defaults(longint now);
    entry_t entry;
    longint start = ((now > inverter_free) ? now : inverter_free) + 64;
    writes_known = 0;
    if (invert_stats(default_stats(regs.sigma0sq[19:0]), int'(regs.cov_floor), int'(regs.pivot_floor),
                     entry) == INV_OK)
      bounded_write(now, start + DEFAULT_BOUND, 16'hffff, entry);
    inverter_free = start + DEFAULT_BOUND;
  endfunction

  // HISTORY
  logic         cap_valid[HISTORY];
  logic [255:0] cap_data[HISTORY];
  logic [63:0]  cap_north[HISTORY];
  logic [63:0]  cap_south[HISTORY];

  function automatic int slot(longint edge_index);
    return int'(edge_index & (HISTORY - 1));
  endfunction

  // RESET WINDOWS
  typedef struct {
    longint start_edge;    // first edge after the assertion
    longint end_edge;      // first edge after the release
    int     ready_offset;  // edges until the port must show ready low
  } window_t;

  window_t dsp_windows[$];
  window_t fec_windows[$];
  longint  judge_from = 0;      // vectors before this are checked for valid only
  longint  est_reset_edge = -1; // clk_fec edge at which the model estimator restarts
  bit      est_reset_dsp = 0;
  longint  accepted_at_reset = 0;
  bit      hold_item = 0;           // present a feedback item through the reset

  typedef enum int {P_FULL, P_VALID, P_IF_VALID, P_LOW, P_NONE} policy_e;

  function automatic policy_e policy(longint capture);
    longint out_edge = capture + LATENCY;
    if (capture < 1) return P_NONE;
    foreach (dsp_windows[k]) begin
      if (out_edge <= dsp_windows[k].start_edge + 1) continue;
      if (out_edge <= dsp_windows[k].start_edge + 4) return P_NONE;
      if (capture <= dsp_windows[k].end_edge + 1) return P_LOW;
      if (capture <= dsp_windows[k].end_edge + 4) return P_IF_VALID;
    end
    return (capture < judge_from) ? P_VALID : P_FULL;
  endfunction

  function automatic bit in_window(window_t windows[$], longint edge_index, int extra);
    foreach (windows[k])
      if (edge_index >= windows[k].start_edge + windows[k].ready_offset + extra
          && edge_index <= windows[k].end_edge + 1)
        return 1;
    return 0;
  endfunction

  // LLR CHECK
  bit     window_armed = 0;
  longint window_length = 3000;
  longint window_vectors = 0;
  longint first_capture = -1;
  longint first_output = -1;
  longint symbols_checked = 0;
  longint llr_failures = 0;
  longint vectors_out = 0;
  int     bin_hits[N_BINS];
  longint saturated_llrs = 0;
  longint wide_distances = 0;       // symbols with a distance beyond 16 bits
  longint wide_metrics = 0;         // symbols with a bit metric beyond 16 bits
  bit     count_saturation = 0;
  longint slowest_landing = 0;      // request to first use of a bounded write, as seen

  function automatic string llr_text(logic [35:0] llrs);
    string text = "";
    for (int n = 0; n < 6; n++) text = {text, $sformatf(" %0d", $signed(llrs[6*n +: 6]))};
    return text;
  endfunction

  // A 16-bit limit on the distances changes an LLR only where h0 or h1 leaves that range, so
  // these are the symbols that test the width of the distance path.
  function automatic bit metric_is_wide(entry_t entry, logic [31:0] sample);
    longint distance[8][8];
    longint mx[8], my[8];
    longint metric;
    tile_distances(entry, sample, distance);
    for (int k = 0; k < 8; k++) begin
      mx[k] = FOREVER;
      my[k] = FOREVER;
    end
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++) begin
        if (distance[i][j] < mx[i]) mx[i] = distance[i][j];
        if (distance[i][j] < my[j]) my[j] = distance[i][j];
      end
    for (int n = 0; n < 6; n++)
      for (int value = 0; value < 2; value++) begin
        metric = FOREVER;
        for (int k = 0; k < 8; k++)
          if (k[n % 3] == value[0]) begin
            if (n < 3 && mx[k] < metric) metric = mx[k];
            if (n >= 3 && my[k] < metric) metric = my[k];
          end
        if (metric != sat(metric, 16)) return 1;
      end
    return 0;
  endfunction

  // LANDING COVERAGE
  // Whole-table writes, each with the entry it replaces. A symbol captured one edge before a
  // landing, or at the landing, covers its lane and bin when the two entries give it other LLRs.
  typedef struct {
    longint stamp;
    entry_t replaced;
    entry_t written;
  } landing_t;

  landing_t landings[$];
  bit       landing_seen[LANES][N_BINS][2];

  function automatic void note_landing(longint capture, int lane, int bin, logic [31:0] sample);
    int scale = int'(regs.llr_scale);
    while (landings.size() > 0 && landings[0].stamp < capture + 8) void'(landings.pop_front());
    foreach (landings[k])
      if (landings[k].stamp <= capture + 9
          && tile_llrs(landings[k].replaced, sample, scale) != tile_llrs(landings[k].written, sample, scale))
        landing_seen[lane][bin][capture + 9 - landings[k].stamp] = 1;
  endfunction

  function automatic int landings_missed();
    int missed = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int bin = 0; bin < N_BINS; bin++)
        missed += int'(!landing_seen[lane][bin][0]) + int'(!landing_seen[lane][bin][1]);
    return missed;
  endfunction

  function automatic void check_lane(longint capture, int lane, int bin, logic [31:0] sample,
                                     logic [35:0] got);
    logic [35:0] expected[$];
    bit matched[$];
    choice_t kept[$];
    int lowest = 1 << 30;
    string text;
    foreach (table_set[bin][k]) begin
      expected.push_back(tile_llrs(table_set[bin][k].entry, sample, int'(regs.llr_scale)));
      matched.push_back(expected[k] == got);
      if (matched[k] && table_set[bin][k].order < lowest) lowest = table_set[bin][k].order;
    end
    symbols_checked++;
    bin_hits[bin]++;
    if (landings.size() > 0) note_landing(capture, lane, bin, sample);
    if (count_saturation && table_set[bin].size() > 0) begin
      for (int n = 0; n < 6; n++) if ($signed(expected[0][6*n +: 6]) inside {-31, 31}) saturated_llrs++;
      if (distance_saturates(table_set[bin][0].entry, sample)) wide_distances++;
      if (metric_is_wide(table_set[bin][0].entry, sample)) wide_metrics++;
    end
    if (lowest == (1 << 30)) begin
      text = $sformatf("LLR capture %0d lane %0d bin %0d sample %h got%s, legal:", capture, lane, bin,
                       sample, llr_text(got));
      foreach (table_set[bin][k])
        text = {text, $sformatf(" [%s | %s]", llr_text(expected[k]), entry_text(table_set[bin][k].entry))};
      foreach (table_events[k])
        if (table_events[k].kind inside {EV_APPEND, EV_REPLACE} && table_events[k].targets[bin]
            && tile_llrs(table_events[k].entry, sample, int'(regs.llr_scale)) == got)
          text = {text, $sformatf(" (matches the write due from edge %0d)", table_events[k].stamp)};
      llr_failures++;
      fail(text);
      return;
    end
    foreach (table_set[bin][k])
      if (table_set[bin][k].order > lowest || (table_set[bin][k].order == lowest && matched[k]))
        kept.push_back(table_set[bin][k]);
    if (kept.size() < table_set[bin].size())
      foreach (kept[k])
        if (kept[k].order == lowest && capture + 8 - kept[k].since > slowest_landing)
          slowest_landing = capture + 8 - kept[k].since;
    table_set[bin] = kept;
  endfunction

  function automatic void check_vector(longint capture, logic got_valid, logic [287:0] got_data);
    policy_e rule = policy(capture);
    logic [31:0] lane_bins;
    int vn, vs, kn, ks;
    logic expected_valid;
    if (rule == P_NONE) return;
    expected_valid = cap_valid[slot(capture)];
    advance_tables(capture + 8);
    if (rule == P_LOW) begin
      if (got_valid) fail($sformatf("llr_valid high for capture %0d inside a clk_dsp reset", capture));
      return;
    end
    if (rule == P_IF_VALID && !got_valid) return;
    if (got_valid !== expected_valid) begin
      fail($sformatf("llr_valid %b for capture %0d, sample_valid was %b", got_valid, capture, expected_valid));
      return;
    end
    if (!got_valid) return;
    vectors_out++;
    if (first_capture > 0 && capture >= first_capture && capture < first_capture + window_length)
      window_vectors++;
    if (rule == P_VALID) return;
    vn = guard_offset(regs.guard[1:0]);
    kn = int'(regs.guard[2]);
    vs = guard_offset(regs.guard[5:4]);
    ks = int'(regs.guard[6]);
    lane_bins = vector_bins(cap_data[slot(capture)], cap_north[slot(capture + 1 + kn + vn)],
                       cap_valid[slot(capture + vn)], cap_south[slot(capture + 1 + ks + vs)],
                       cap_valid[slot(capture + vs)], regs.thresh);
    for (int lane = 0; lane < LANES; lane++)
      check_lane(capture, lane, int'(lane_bins[4*lane +: 4]), cap_data[slot(capture)][32*lane +: 32],
                 got_data[36*lane +: 36]);
  endfunction

  // worked vectors, sent before the styled samples
  typedef struct {
    logic [255:0] data;
    logic [35:0]  llrs;
    longint       capture;
  } fixed_vector_t;

  fixed_vector_t fixed_vectors[$];
  fixed_vector_t fixed_sent[$];

  function automatic void check_fixed(fixed_vector_t fixed, logic got_valid, logic [287:0] got_data);
    int wrong = 0;
    for (int lane = 0; lane < LANES; lane++) if (got_data[36*lane +: 36] !== fixed.llrs) wrong++;
    $display("worked vector of capture %0d, sample %h: lane 0 gives%s, worked by hand%s, %0d lanes differ",
             fixed.capture, fixed.data[31:0], llr_text(got_data[35:0]), llr_text(fixed.llrs), wrong);
    if (got_valid !== 1'b1)
      fail($sformatf("llr_valid %b for the worked vector of capture %0d", got_valid, fixed.capture));
    else if (wrong > 0)
      fail($sformatf("%0d lanes of the worked vector of capture %0d differ", wrong, fixed.capture));
  endfunction

  // CONFIGURATION STREAMS
  typedef struct {
    logic [31:0] word;
    int          tag;
  } cfg_word_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] care;
    int          tag;
  } response_t;

  cfg_word_t cfg_tx[$];
  response_t cfg_expected[$];
  logic [31:0] read_results[$];
  int        read_tag = 0;
  int        tag_count = 0;
  int        cfg_current_tag = 0;
  bit        cfg_moved = 0;
  longint    cfg_words_moved = 0;
  longint    cfg_words_pushed = 0;
  longint    last_move_edge = 0;
  longint    responses_seen = 0;
  int        parse_remaining = 0;
  logic [7:0] parse_address = '0;
  logic      last_out_valid = 0;
  longint    flush_edge = -1;         // responses before this edge may be cut by a reset

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_FOLLOW, READY_STALL} ready_mode_e;
  ready_mode_e ready_mode = READY_ALWAYS;
  int          ready_percent = 50;
  int          cfg_gap_percent = 0;
  bit          cfg_override = 0;      // replace the word on cfg_in while its port is in reset
  cfg_word_t   cfg_override_word;
  bit          cfg_override_valid = 0;

  // link registers of the neighbour model, set with GUARD
  int link_north = 0;
  int link_south = 0;

  function automatic logic [31:0] care_mask(logic [7:0] address);
    if (counters_exact) return '1;
    if (address >= ADDR_STATUS && address <= ADDR_ERR_SKIP) return '0;
    return '1;
  endfunction

  function automatic void register_written(logic [7:0] address, reg_action_t action, longint now);
    if (address == ADDR_THRESH || address == ADDR_GUARD || address == ADDR_LLR_SCALE)
      judge_from = (now + 25 > judge_from) ? now + 25 : judge_from;
    if (address == ADDR_GUARD) begin
      link_north = int'(regs.guard[2]);
      link_south = int'(regs.guard[6]);
    end
    if (action.clear_counters) counters_known = 1;
    if (action.freeze) begin
      if (freeze_sweep) sweep_request_edge = now;
      else take_freeze(now);
    end
    if (action.load_defaults) load_defaults(now);
    if (action.commit) begin
      if (action.commit_all) begin
        exact_write(now + COMMIT_LATENCY, 16'hffff, regs.staged_entry());
        writes_known = 0;
      end else begin
        exact_write(now + COMMIT_LATENCY, 16'(1 << action.commit_bin), regs.staged_entry());
        regs.table_writes++;
      end
    end
  endfunction

  function automatic void cfg_word_moved(logic [31:0] word, int tag, longint now);
    logic [3:0] op;
    int count;
    logic [7:0] address;
    response_t response;
    reg_action_t action;
    cfg_words_moved++;
    last_move_edge = now;
    if (trace) $display("TRACE %0d cfg_in %h", now, word);
    if (parse_remaining > 0) begin
      action = regs.write(parse_address, word);
      register_written(parse_address, action, now);
      parse_address = parse_address + 8'd1;
      parse_remaining--;
      return;
    end
    op = word[31:28];
    count = int'(word[23:16]);
    address = word[7:0];
    response.tag = tag;
    if (op == OP_WRITE) begin
      parse_remaining = count;
      parse_address = address;
    end else if (op == OP_READ) begin
      response.value = header(OP_READ_RESPONSE, count, address);
      response.care = '1;
      cfg_expected.push_back(response);
      for (int index = 0; index < count; index++) begin
        response.care = care_mask(8'(address + index));
        response.value = regs.read(8'(address + index));
        cfg_expected.push_back(response);
      end
    end else begin
      response.value = header(OP_ERROR, 0, address);
      response.care = '1;
      cfg_expected.push_back(response);
      regs.cfg_errors++;
    end
  endfunction

  function automatic void cfg_response(logic [31:0] word, longint now);
    response_t head;
    responses_seen++;
    if (trace) $display("TRACE %0d cfg_out %h", now, word);
    if (cfg_expected.size() == 0) begin
      fail($sformatf("cfg_out word %h with no response due", word));
      return;
    end
    head = cfg_expected.pop_front();
    if ((word & head.care) !== (head.value & head.care))
      fail($sformatf("cfg_out word %h, expected %h (care %h)", word, head.value, head.care));
    if (head.tag != 0 && head.tag == read_tag) read_results.push_back(word);
  endfunction

  // SAMPLE SOURCE
  typedef enum int {S_OFF, S_NEAR, S_VIRUS, S_EXTREME, S_FULL} sample_style_e;
  sample_style_e sample_style = S_OFF;
  int  valid_percent = 100;
  int  sample_noise = 6;
  int  sample_spread = 30;
  logic [255:0] north_vector[HISTORY];
  logic [255:0] south_vector[HISTORY];
  int  virus_ring[LANES];

  function automatic logic [31:0] near_lane(int spread, int sigma);
    int k, scale;
    int value[4];
    k = rand_range(0, 63);
    scale = 100 + rand_range(-spread, spread);
    for (int a = 0; a < 4; a++) value[a] = (8 * point4_q(k, a) * scale) / 100 + noise(sigma);
    return make_lane(value[0], value[1], value[2], value[3]);
  endfunction

  function automatic logic [31:0] virus_lane(int lane);
    int k;
    int value[4];
    virus_ring[lane] = 1 - virus_ring[lane];
    k = (virus_ring[lane] << 2) | rand_range(0, 3) | (rand_range(0, 7) << 3);
    for (int a = 0; a < 4; a++) value[a] = 8 * point4_q(k, a) + noise(sample_noise);
    return make_lane(value[0], value[1], value[2], value[3]);
  endfunction

  function automatic logic [31:0] extreme_lane();
    int value[4];
    for (int a = 0; a < 4; a++)
      case (rand_range(0, 4))
        0: value[a] = -128;
        1: value[a] = 127;
        2: value[a] = -127;
        default: value[a] = rand_range(-128, 127);
      endcase
    return make_lane(value[0], value[1], value[2], value[3]);
  endfunction

  // components at or near full scale
  function automatic logic [31:0] full_lane();
    int value[4];
    for (int a = 0; a < 4; a++)
      case (rand_range(0, 4))
        0, 1: value[a] = -128 + rand_range(0, 2);
        2, 3: value[a] = 127 - rand_range(0, 2);
        default: value[a] = rand_range(-128, 127);
      endcase
    return make_lane(value[0], value[1], value[2], value[3]);
  endfunction

  function automatic logic [31:0] garbage_lane();
    return rand32();
  endfunction

  function automatic logic [255:0] make_vector(sample_style_e style);
    logic [255:0] vector;
    for (int lane = 0; lane < LANES; lane++)
      case (style)
        S_VIRUS: vector[32*lane +: 32] = virus_lane(lane);
        S_EXTREME: vector[32*lane +: 32] = chance(50) ? extreme_lane() : near_lane(60, 20);
        S_FULL: vector[32*lane +: 32] = chance(80) ? full_lane() : near_lane(60, 20);
        default: vector[32*lane +: 32] = near_lane(sample_spread, sample_noise);
      endcase
    return vector;
  endfunction

  initial forever begin : sample_driver
    longint next_edge;
    logic valid;
    fixed_vector_t fixed;
    @(negedge clk_dsp);
    next_edge = dsp_edge + 1;
    valid = (sample_style != S_OFF) && chance(valid_percent);
    if (fixed_vectors.size() > 0) begin
      fixed = fixed_vectors.pop_front();
      fixed.capture = next_edge;
      fixed_sent.push_back(fixed);
      sample_data = fixed.data;
      north_vector[slot(next_edge)] = '0;
      south_vector[slot(next_edge)] = '0;
      valid = 1'b1;
    end else if (sample_style == S_OFF) begin
      sample_data = '0;
      north_vector[slot(next_edge)] = '0;
      south_vector[slot(next_edge)] = '0;
    end else begin
      if (valid) begin
        sample_data = make_vector(sample_style);
        north_vector[slot(next_edge)] = make_vector(sample_style);
        south_vector[slot(next_edge)] = make_vector(sample_style);
      end else begin
        // an invalid vector carries garbage, and so do the neighbours
        for (int lane = 0; lane < LANES; lane++) begin
          sample_data[32*lane +: 32] = garbage_lane();
          north_vector[slot(next_edge)][32*lane +: 32] = garbage_lane();
          south_vector[slot(next_edge)][32*lane +: 32] = garbage_lane();
        end
      end
    end
    sample_valid = valid;

    // neighbours send lanes 6, 7 south and 0, 1 north, one edge late plus the link register
    guard_n_in = north_vector[slot(next_edge - 1 - link_north)][255:192];
    guard_s_in = south_vector[slot(next_edge - 1 - link_south)][63:0];
  end

  // CONFIGURATION SOURCE AND SINK
  always @(negedge clk_dsp) begin : cfg_driver
    cfg_word_t next_word;
    if (cfg_moved) begin
      cfg_moved = 0;
      cfg_in_valid = 1'b0;
    end
    if (cfg_override) begin
      cfg_override = 0;
      cfg_in_data = cfg_override_word.word;
      cfg_current_tag = cfg_override_word.tag;
      cfg_in_valid = cfg_override_valid;
    end else if (!cfg_in_valid && cfg_tx.size() > 0 && !chance(cfg_gap_percent)) begin
      next_word = cfg_tx.pop_front();
      cfg_in_data = next_word.word;
      cfg_current_tag = next_word.tag;
      cfg_in_valid = 1'b1;
    end
    case (ready_mode)
      READY_ALWAYS: cfg_out_ready = 1'b1;
      READY_RANDOM: cfg_out_ready = chance(ready_percent);
      READY_FOLLOW: cfg_out_ready = last_out_valid;
      default: cfg_out_ready = 1'b0;
    endcase
  end

  // FEEDBACK SOURCE
  typedef enum int {F_OFF, F_RANDOM, F_QUEUE} fb_style_e;
  fb_style_e fb_style = F_OFF;
  int      fb_percent = 100;
  int      fb_bin = -1;
  item_t   fb_tx[$];
  bit      fb_moved = 0;
  longint  fb_accepted = 0;
  longint  fb_accept_edge[$];   // clk_dsp edge of each acceptance, for the freeze sweep

  function automatic item_t random_item(int bin);
    int b, point, sigma, shared;
    int value[4];
    b = (bin < 0) ? rand_range(0, 15) : bin;
    point = rand_range(0, 63);
    sigma = 2 + b / 2;
    shared = noise(sigma);
    for (int a = 0; a < 4; a++) value[a] = 8 * point4_q(point, a) + noise(sigma);
    if (b[0]) begin
      value[0] += shared;
      value[2] -= shared;
    end
    if (chance(2)) value[rand_range(0, 3)] = rand_range(-128, 127);
    return {4'(b), 6'(point), make_lane(value[0], value[1], value[2], value[3])};
  endfunction

  initial forever begin : fb_driver
    @(negedge clk_fec);
    if (fb_moved) begin
      fb_moved = 0;
      fb_valid = 1'b0;
    end
    if (!fb_valid) begin
      if (fb_tx.size() > 0) begin
        fb_data = fb_tx.pop_front();
        fb_valid = 1'b1;
      end else if (fb_style == F_RANDOM && chance(fb_percent)) begin
        fb_data = random_item(fb_bin);
        fb_valid = 1'b1;
      end
    end
  end

  // MONITORS

  always @(posedge clk_dsp) begin : dsp_monitor
    longint n;
    dsp_edge = dsp_edge + 1;
    n = dsp_edge;
    cap_valid[slot(n)] = sample_valid;
    cap_data[slot(n)] = sample_data;
    cap_north[slot(n)] = guard_n_in;
    cap_south[slot(n)] = guard_s_in;

    // reset windows
    if (in_window(dsp_windows, n, 0) && cfg_in_ready === 1'b1)
      fail("cfg_in_ready high inside a clk_dsp reset");
    if (in_window(dsp_windows, n, 2) && cfg_out_valid === 1'b1)
      fail("cfg_out_valid high inside a clk_dsp reset");

    // guard outputs show the vector captured one edge earlier
    if (cap_valid[slot(n - 1)] && policy(n - 1) inside {P_FULL, P_VALID}) begin
      if (guard_n_out !== cap_data[slot(n - 1)][63:0])
        fail($sformatf("guard_n_out %h, expected %h", guard_n_out, cap_data[slot(n - 1)][63:0]));
      if (guard_s_out !== cap_data[slot(n - 1)][255:192])
        fail($sformatf("guard_s_out %h, expected %h", guard_s_out, cap_data[slot(n - 1)][255:192]));
    end

    // LLRs
    check_vector(n - OUTPUT_DELAY, llr_valid, llr_data);
    if (fixed_sent.size() > 0 && fixed_sent[0].capture == n - OUTPUT_DELAY)
      check_fixed(fixed_sent.pop_front(), llr_valid, llr_data);
    if (first_capture > 0 && first_output < 0 && llr_valid === 1'b1) first_output = n - 1;
    if (window_armed && first_capture < 0 && sample_valid) first_capture = n;

    // configuration streams
    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      cfg_moved = 1;
      cfg_word_moved(cfg_in_data, cfg_current_tag, n);
    end
    if (flush_edge == n) begin
      cfg_expected.delete();
      parse_remaining = 0;
    end
    // the output register holds its power-up state until the first reset has acted
    if (cfg_out_valid === 1'b1 && cfg_out_ready && n > 5) cfg_response(cfg_out_data, n);
    last_out_valid = (cfg_out_valid === 1'b1);
  end

  always @(posedge clk_fec) begin : fec_monitor
    longint f;
    fec_edge = fec_edge + 1;
    f = fec_edge;
    if (in_window(fec_windows, f, 0) && fb_ready === 1'b1) fail("fb_ready high inside the adaptation reset");
    if (f == est_reset_edge) begin
      est.reset();
      inverter_free = dsp_edge;
      drop_deadlines();
      if (est_reset_dsp) regs.clear_counters();
      counters_known = est_reset_dsp;
      writes_known = 0;
      accepted_at_reset = fb_accepted;
      if (hold_item && !fb_valid && fb_tx.size() == 0) fb_tx.push_back(random_item(fb_bin));
    end
    if (fb_valid && fb_ready === 1'b1) begin
      fb_moved = 1;
      fb_accepted++;
      fb_accept_edge.push_back(dsp_edge);
      if (trace) $display("TRACE %0d fb %h", dsp_edge, fb_data);
      est.apply(fb_data, int'(regs.leak), regs.sigma0sq[19:0]);
      regs.fb_items++;
      if (regs.auto_freeze && est.auto_due(int'(regs.freeze_count))) take_freeze(dsp_edge);
    end
  end

  // WAITS
  task automatic cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic fec_cycles(int count);
    repeat (count) @(negedge clk_fec);
  endtask

  // CONFIGURATION ACCESS
  task automatic cfg_push(logic [31:0] word, int tag);
    cfg_word_t item;
    item.word = word;
    item.tag = tag;
    cfg_tx.push_back(item);
    cfg_words_pushed++;
  endtask

  task automatic cfg_wait_sent();
    int waited = 0;
    while ((cfg_words_moved < cfg_words_pushed || cfg_in_valid) && waited < POLL_LIMIT) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (waited >= POLL_LIMIT) fail("cfg_in never took the queued words");
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] data[$]);
    cfg_push(header(OP_WRITE, data.size(), address), 0);
    foreach (data[k]) cfg_push(data[k], 0);
    cfg_wait_sent();
  endtask

  task automatic cfg_write1(logic [7:0] address, logic [31:0] data);
    logic [31:0] words[$];
    words.push_back(data);
    cfg_write(address, words);
  endtask

  task automatic cfg_read(logic [7:0] address, int count, output logic [31:0] values[$]);
    int waited = 0;
    read_results.delete();
    read_tag = ++tag_count;
    cfg_push(header(OP_READ, count, address), read_tag);
    while (read_results.size() < count + 1 && waited < POLL_LIMIT) begin
      @(negedge clk_dsp);
      waited++;
    end
    values = read_results;
    if (values.size() > 0) void'(values.pop_front());
    if (waited >= POLL_LIMIT) begin
      fail($sformatf("no response to a read of %0d words at %h", count, address));
      while (values.size() < count) values.push_back('0);
    end
  endtask

  task automatic read_reg(logic [7:0] address, output logic [31:0] value);
    logic [31:0] values[$];
    cfg_read(address, 1, values);
    value = values[0];
  endtask

  task automatic wait_cfg_idle();
    int waited = 0;
    cfg_wait_sent();
    while (cfg_expected.size() > 0 && waited < POLL_LIMIT) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (waited >= POLL_LIMIT) fail($sformatf("%0d response words never came", cfg_expected.size()));
  endtask

  task automatic set_control(bit auto_freeze, bit freeze, bit clear, bit defaults);
    cfg_write1(ADDR_CONTROL, {28'd0, defaults, clear, auto_freeze, freeze});
  endtask

  // STATUS POLLING
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      polls++;
      if ((status & mask) != value) cycles(8);
    end while ((status & mask) != value && polls < POLL_LIMIT / 16);
    if ((status & mask) != value) fail($sformatf("STATUS %h never showed %s", status, what));
  endtask

  // feedback stopped and every accepted item applied
  task automatic drain_feedback();
    int waited = 0;
    fb_style = F_OFF;
    while ((fb_tx.size() > 0 || fb_valid) && waited < POLL_LIMIT) begin
      @(negedge clk_fec);
      waited++;
    end
    if (waited >= POLL_LIMIT) fail("fb_ready never took the queued items");
    cycles(16);
    wait_status(32'h1, 32'h0, "feedback drained");
  endtask

  // every freeze that the model took has been taken and inverted
  task automatic wait_inverter();
    logic [31:0] freezes;
    int polls = 0;
    if (counters_known) begin
      do begin
        read_reg(ADDR_FREEZES, freezes);
        polls++;
        if (freezes != regs.freezes) cycles(8);
      end while (freezes != regs.freezes && polls < POLL_LIMIT / 16);
      if (freezes != regs.freezes) fail($sformatf("FREEZES %0d, model %0d", freezes, regs.freezes));
    end
    cycles(4);
    wait_status(32'h6, 32'h0, "no freeze pending and the inverter idle");
    settle_tables(dsp_edge);
    inverter_free = dsp_edge;
  endtask

  task automatic check_counters(string where);
    logic [31:0] values[$];
    string names[6] = '{"FB_ITEMS", "FREEZES", "TABLE_WRITES", "ERR_PIVOT", "ERR_SKIP", "CFG_ERRORS"};
    logic [31:0] model[6];
    cfg_read(ADDR_FB_ITEMS, 6, values);
    model = '{regs.fb_items, regs.freezes, regs.table_writes, regs.err_pivot, regs.err_skip, regs.cfg_errors};
    for (int k = 0; k < 6; k++) begin
      if (k < 5 && !counters_known) continue;
      if (k == 2 && !writes_known) continue;
      if (values[k] != model[k]) fail($sformatf("%s: %s %0d, model %0d", where, names[k], values[k], model[k]));
    end
    if (!writes_known) begin
      regs.table_writes = values[2];
      writes_known = counters_known;
    end
  endtask

  // STIMULUS HELPERS
  task automatic run_samples(sample_style_e style, int count, int percent);
    sample_style = style;
    valid_percent = percent;
    cycles(count);
    sample_style = S_OFF;
  endtask

  // every sample issued so far has been checked
  task automatic flush_pipeline();
    sample_style = S_OFF;
    cycles(OUTPUT_DELAY + 2);
  endtask

  function automatic entry_t random_entry(bit extreme);
    int m[10], mu[4];
    int lsh, diag;
    if (extreme) begin
      for (int k = 0; k < 10; k++) m[k] = chance(40) ? (chance(50) ? 511 : -512) : rand_range(-512, 511);
      for (int a = 0; a < 4; a++) mu[a] = chance(40) ? (chance(50) ? 255 : -256) : rand_range(-256, 255);
      case (rand_range(0, 3))
        0: lsh = 0;
        1: lsh = 31;
        default: lsh = rand_range(0, 8);
      endcase
    end else begin
      for (int a = 0; a < 4; a++)
        for (int b = a; b < 4; b++) begin
          diag = rand_range(60, 400);
          m[pair(a, b)] = (a == b) ? diag : rand_range(-60, 60);
        end
      for (int a = 0; a < 4; a++) mu[a] = rand_range(-40, 40);
      lsh = rand_range(12, 16);
    end
    return make_entry(m, mu, lsh);
  endfunction

  task automatic stage_and_commit(entry_t entry, logic [4:0] target);
    logic [31:0] words[$];
    words = '{entry.bits[31:0], entry.bits[63:32], entry.bits[95:64], entry.bits[127:96],
              {19'd0, entry.bits[140:128]}, {27'd0, target}};
    cfg_write(ADDR_TABLE_STAGE0, words);
  endtask

  task automatic load_random_tables(bit extreme);
    for (int bin = 0; bin < N_BINS; bin++) stage_and_commit(random_entry(extreme), 5'(bin));
    cycles(COMMIT_LATENCY + 2);
  endtask

  // THRESH that gives every symbol bin 0, 5, 10 or 15
  function automatic logic [31:0] forcing_thresh(int bin);
    case (bin & 3)
      0: return {2'b0, 10'd1023, 10'd1023, 10'd1023};
      1: return {2'b0, 10'd1023, 10'd1023, 10'd0};
      2: return {2'b0, 10'd1023, 10'd0, 10'd0};
      default: return '0;
    endcase
  endfunction

  task automatic probe(int count, int percent);
    run_samples(S_NEAR, count, percent);
    flush_pipeline();
  endtask

  // RESETS
  function automatic real reset_length_ns();
    real length_ns = (16.0 * period_ns > 12.0 * FEC_PERIOD) ? 16.0 * period_ns : 12.0 * FEC_PERIOD;
    return length_ns + 0.001;
  endfunction

  task automatic assert_reset(bit on_dsp, bit on_fec, bit hold);
    window_t window;
    if (trace) $display("TRACE %0d reset dsp %0d fec %0d at %0t", dsp_edge, on_dsp, on_fec, $realtime);
    if (on_dsp) rst_dsp_n = 1'b0;
    if (on_fec) rst_fec_n = 1'b0;
    fb_style = F_OFF;
    window.start_edge = dsp_edge + 1;
    window.end_edge = FOREVER;
    window.ready_offset = 3;
    if (on_dsp) dsp_windows.push_back(window);
    window.start_edge = fec_edge + 1;
    window.ready_offset = on_fec ? 3 : 8;
    fec_windows.push_back(window);
    est_reset_edge = window.start_edge + window.ready_offset;
    est_reset_dsp = on_dsp;
    hold_item = hold;

    // the clk_dsp side restarts: cut packets, reset the register model, hold a read
    if (on_dsp) begin
      cycles(4);
      cfg_tx.delete();
      cfg_words_pushed = cfg_words_moved;
      flush_edge = dsp_windows[dsp_windows.size() - 1].start_edge + 5;
      regs.reset();
      link_north = 0;
      link_south = 0;
      inverter_free = dsp_edge;
      read_tag = ++tag_count;
      read_results.delete();
      cfg_override_word.word = header(OP_READ, 3, ADDR_STATUS);
      cfg_override_word.tag = read_tag;
      cfg_override_valid = hold;
      cfg_override = 1;
      if (hold) cfg_words_pushed++;
      cycles(1);
    end
  endtask

  // release_edge is the first clk_dsp edge after the release
  task automatic release_reset(bit on_dsp, bit on_fec, output longint release_edge);
    if (on_dsp) rst_dsp_n = 1'b1;
    if (on_fec) rst_fec_n = 1'b1;
    release_edge = dsp_edge + 1;
    if (trace) $display("TRACE %0d release at %0t", dsp_edge, $realtime);
    if (on_dsp) dsp_windows[dsp_windows.size() - 1].end_edge = release_edge;
    fec_windows[fec_windows.size() - 1].end_edge = fec_edge + 1;

    // tables: invalid until the default lands, or as they stood
    if (on_dsp) begin
      exact_write(release_edge, 16'hffff, '0);
      bounded_write(release_edge, release_edge + DEFAULT_BOUND, 16'hffff,
                    default_entry(regs.sigma0sq[19:0], int'(regs.cov_floor), int'(regs.pivot_floor)));
    end else begin
      push_event(release_edge + 4, EV_MERGE, 16'hffff, '0, 0);
    end
  endtask

  task automatic pulse_reset(bit on_dsp, bit on_fec, real phase_ns, bit hold);
    real start_ns;
    longint release_edge;
    @(posedge clk_fec);
    #(phase_ns);
    start_ns = $realtime;
    assert_reset(on_dsp, on_fec, hold);
    #(reset_length_ns() - ($realtime - start_ns));
    release_reset(on_dsp, on_fec, release_edge);
  endtask

  // the held STATUS read after a clk_dsp reset: no default yet, no freezes
  task automatic check_held_read();
    int waited = 0;
    while (read_results.size() < 4 && waited < POLL_LIMIT) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (read_results.size() < 4) begin
      fail("the read held through the clk_dsp reset was not served");
      return;
    end
    if (read_results[1][31:3] != 0)
      fail($sformatf("STATUS %h right after reset, bit 3 and up must be 0", read_results[1]));
    if (read_results[2] > fb_accepted)
      fail($sformatf("FB_ITEMS %0d right after reset", read_results[2]));
    if (read_results[3] != 0) fail($sformatf("FREEZES %0d right after reset", read_results[3]));
  endtask

  task automatic wait_defaults();
    wait_status(32'h8, 32'h8, "the default table");
    settle_tables(dsp_edge);
  endtask

  task automatic start_up();
    pulse_reset(1'b1, 1'b1, 0.05, 1'b0);
    wait (cfg_in_ready === 1'b1);
    cycles(2);
    wait_defaults();
    check_counters("after power-up");
  endtask

  // RUNS
  task automatic run_workload();
    logic [31:0] value;
    cfg_write1(ADDR_LEAK, 3);
    cfg_write1(ADDR_FREEZE_COUNT, 8);
    cfg_write1(ADDR_LLR_SCALE, 12);
    load_random_tables(1'b0);
    check_counters("workload setup");
    flush_pipeline();
    cycles(30);

    // sustained window
    sample_noise = 10;
    fb_style = F_RANDOM;
    fb_percent = 100;
    fb_bin = -1;
    window_armed = 1;
    sample_style = S_VIRUS;
    valid_percent = 100;
    cycles(int'(window_length) + 2);
    sample_style = S_OFF;
    fb_style = F_OFF;
    flush_pipeline();
    $display("FIGURE symbols_per_cycle %0d", (window_vectors * LANES) / window_length);
    $display("FIGURE latency_cycles %0d", first_output - first_capture);
    if (first_output - first_capture != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", first_output - first_capture, LATENCY));
    if (window_vectors != window_length)
      fail($sformatf("%0d LLR vectors in a window of %0d cycles", window_vectors, window_length));
    $display("workload: first use of an inverter write seen up to %0d cycles after its request", slowest_landing);
    $display("workload: %0d items accepted, %0d freezes, %0d table writes, %0d skipped, %0d failed pivots",
             fb_accepted, regs.freezes, regs.table_writes, regs.err_skip, regs.err_pivot);

    // wind down and compare the end state
    drain_feedback();
    wait_inverter();
    check_counters("end of workload");
    probe(120, 100);
    read_reg(ADDR_STATUS, value);
    if (value != 32'h8) fail($sformatf("STATUS %h at the end, expected 8", value));
  endtask

  task automatic run_idle();
    logic [31:0] value;
    sample_style = S_OFF;
    fb_style = F_OFF;
    cycles(1500);
    read_reg(ADDR_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %h", value));
    read_reg(ADDR_CONTROL, value);
    if (value != 32'h2) fail($sformatf("CONTROL %h", value));
    read_reg(ADDR_STATUS, value);
    if (value != 32'h8) fail($sformatf("STATUS %h while idle", value));
    cycles(200);
    if (vectors_out != 0) fail($sformatf("%0d LLR vectors while idle", vectors_out));
  endtask

  // one reset in a run of resets
  task automatic reset_round(bit on_dsp, bit on_fec, int phase_index, int phases, bit traffic);
    logic [31:0] values[$];
    logic [31:0] words[$];
    real phase_ns;
    int extra;

    // random start
    cfg_write1(ADDR_THRESH, {2'b0, 10'(rand_range(90, 140)), 10'(rand_range(60, 89)), 10'(rand_range(20, 59))});
    cfg_write1(ADDR_LLR_SCALE, rand_range(8, 40));
    cfg_write1(ADDR_LEAK, rand_range(1, 6));
    cfg_write1(ADDR_FREEZE_COUNT, rand_range(3, 9));
    cfg_write1(ADDR_GUARD, {25'd0, 1'(rand_range(0, 1)), 2'(rand_range(0, 2)), 1'b0, 1'(rand_range(0, 1)),
                            2'(rand_range(0, 2))});
    set_control(1'b1, 1'b0, 1'b0, 1'b0);
    stage_and_commit(random_entry(1'b0), 5'(rand_range(0, 15)));
    if (traffic) begin
      sample_style = S_NEAR;
      valid_percent = 85;
      fb_style = F_RANDOM;
      fb_percent = 90;
      fb_bin = -1;
      cycles(rand_range(30, 90));
      cfg_push(header(OP_READ, 11, ADDR_ID), 0);
    end else begin
      sample_style = S_OFF;
      flush_pipeline();
      drain_feedback();
    end

    // reset at this phase of the clk_fec cycle
    phase_ns = FEC_PERIOD * phase_index / phases + 0.013;
    pulse_reset(on_dsp, on_fec, phase_ns, 1'b1);
    if (!traffic) begin
      cycles(rand_range(2, 12));
      sample_style = S_NEAR;
      valid_percent = 100;
    end
    if (on_dsp) begin
      check_held_read();
      wait_defaults();
    end
    wait_cfg_idle();

    // statistics restart from the default
    sample_style = S_OFF;
    flush_pipeline();
    drain_feedback();
    if (fb_accepted == accepted_at_reset) fail("the feedback item held through the reset was not taken");
    set_control(1'b0, 1'b0, 1'b0, 1'b0);
    extra = rand_range(2, 6);
    for (int k = 0; k < extra; k++) fb_tx.push_back(random_item(rand_range(0, 3)));
    drain_feedback();
    set_control(1'b0, 1'b1, 1'b0, 1'b0);
    wait_inverter();
    probe(60, 100);
    check_counters("after reset");
    if (!counters_known) begin
      set_control(1'b0, 1'b0, 1'b1, 1'b0);
      regs.clear_counters();
      check_counters("after clearing");
    end
  endtask

  task automatic run_resets(bit on_dsp, bit on_fec);
    int phases = 8;
    for (int round = 0; round < phases + 2; round++)
      reset_round(on_dsp, on_fec, round % phases, phases, round < phases);
  endtask

  // random packets against the register model
  task automatic random_packet();
    logic [7:0] address;
    int count;
    logic [31:0] data;
    logic [3:0] op;
    case (rand_range(0, 9))
      0, 1, 2, 3: begin
        // write
        count = rand_range(0, 6);
        address = chance(70) ? 8'(rand_range(1, 10)) : (chance(50) ? 8'(rand_range(32, 36)) : 8'(rand_range(0, 255)));
        if (address == ADDR_TABLE_COMMIT) address = ADDR_ID;
        cfg_push(header(OP_WRITE, count, address), 0);
        for (int k = 0; k < count; k++) begin
          data = rand32();
          if (8'(address + k) == ADDR_CONTROL) data = data & 32'h6;
          if (8'(address + k) == ADDR_TABLE_COMMIT) data = data & 32'h0;
          cfg_push(data, 0);
        end
      end
      4, 5, 6, 7: begin
        // read, where CFG_ERRORS never follows an unmapped word of its own packet
        case (rand_range(0, 5))
          0: begin address = 8'h00; count = rand_range(0, 11); end
          1: begin address = 8'(rand_range(16, 22)); count = rand_range(0, 23 - address); end
          2: begin address = 8'h20; count = rand_range(1, 5); end
          3: begin address = 8'(rand_range(38, 250)); count = rand_range(0, 255 - address); end
          4: begin address = 8'(rand_range(0, 10)); count = rand_range(1, 11 - address); end
          default: begin address = 8'(rand_range(11, 15)); count = rand_range(1, 16 - address); end
        endcase
        cfg_push(header(OP_READ, count, address), 0);
      end
      8: begin
        // bad opcode, followed straight by the next header
        do op = 4'(rand_range(0, 15)); while (op == OP_WRITE || op == OP_READ);
        cfg_push({op, 4'h0, 8'(rand_range(0, 255)), 8'h00, 8'(rand_range(0, 255))}, 0);
      end
      default: begin
        // write then read back
        address = 8'(rand_range(2, 10));
        data = rand32();
        cfg_push(header(OP_WRITE, 1, address), 0);
        cfg_push(data, 0);
        cfg_push(header(OP_READ, 1, address), 0);
      end
    endcase
  endtask

  task automatic run_cfg();
    logic [31:0] value;
    ready_mode_e modes[5] = '{READY_RANDOM, READY_FOLLOW, READY_ALWAYS, READY_STALL, READY_RANDOM};
    read_reg(ADDR_TABLE_WRITES, value);
    regs.table_writes = value;
    regs.status = 32'h8;
    counters_exact = 1;
    for (int phase = 0; phase < 5; phase++) begin
      ready_mode = modes[phase];
      ready_percent = (phase == 4) ? 15 : 50;
      cfg_gap_percent = (phase == 2) ? 0 : 30;
      for (int k = 0; k < 60; k++) random_packet();
      if (ready_mode == READY_STALL) begin
        cycles(300);
        if (cfg_tx.size() == 0) fail("cfg_in did not stall behind a blocked cfg_out");
        ready_mode = READY_FOLLOW;
      end
      wait_cfg_idle();
    end

    // one long read of unmapped words, and the whole map
    ready_mode = READY_FOLLOW;
    cfg_push(header(OP_READ, 217, 8'h26), 0);
    cfg_push(header(OP_READ, 11, ADDR_ID), 0);
    cfg_push(header(OP_READ, 7, ADDR_STATUS), 0);
    cfg_push(header(OP_READ, 5, ADDR_TABLE_STAGE0), 0);
    wait_cfg_idle();
    ready_mode = READY_ALWAYS;
    set_control(1'b1, 1'b0, 1'b1, 1'b0);
    cfg_push(header(OP_READ, 7, ADDR_STATUS), 0);
    wait_cfg_idle();
    cycles(50);
    cfg_gap_percent = 0;
    $display("cfg: %0d words moved, %0d response words, %0d errors counted", cfg_words_moved,
             responses_seen, regs.cfg_errors);
  endtask

  // Configuration freezes swept over a same-bin burst. The freeze covers an
  // unknown prefix of the burst, so every prefix gives an alternative entry
  // and the probes must match one of them.
  task automatic run_freeze();
    int bin, burst;
    item_t items[$];
    sdm_estimator start_state, trial;
    entry_t entry;
    logic [15:0] mask;
    int accepted_before, covered_max, order, offset;
    entry_t alternative[$];
    string seen;
    logic [31:0] value;

    cfg_write1(ADDR_LEAK, 1);
    set_control(1'b0, 1'b0, 1'b0, 1'b0);
    for (int sweep = 0; sweep < 20; sweep++) begin
      bin = (sweep % 4) * 5;
      burst = 6;
      mask = 16'(1 << bin);
      cfg_write1(ADDR_THRESH, forcing_thresh(bin));
      items.delete();
      for (int k = 0; k < burst; k++) items.push_back(random_item(bin));
      start_state = est.copy();
      accepted_before = int'(fb_accepted);
      freeze_sweep = 1;
      sweep_request_edge = -1;

      // burst at the full rate, and the freeze word at an offset from its first item
      cfg_push(header(OP_WRITE, 1, ADDR_CONTROL), 0);
      cfg_wait_sent();
      offset = sweep - 4;
      if (offset < 0) begin
        cfg_push(32'h1, 0);
        cycles(-offset);
        foreach (items[k]) fb_tx.push_back(items[k]);
      end else begin
        foreach (items[k]) fb_tx.push_back(items[k]);
        cycles(offset);
        cfg_push(32'h1, 0);
      end
      cfg_wait_sent();
      drain_feedback();
      freeze_sweep = 0;
      covered_max = 0;
      for (int k = 0; k < burst; k++)
        if (fb_accept_edge[accepted_before + k] < sweep_request_edge) covered_max = k + 1;

      // alternatives, one per prefix that the freeze may have taken
      order = next_order++;
      alternative.delete();
      for (int covered = 0; covered <= covered_max; covered++) begin
        trial = start_state.copy();
        for (int k = 0; k < covered; k++) trial.apply(items[k], int'(regs.leak), regs.sigma0sq[19:0]);
        if (trial.freeze() & mask) begin
          if (trial.invert_bin(bin, regs.sigma0sq[19:0], int'(regs.min_count), int'(regs.cov_floor),
                               int'(regs.pivot_floor), entry) == INV_OK)
            push_event(sweep_request_edge, EV_APPEND, mask, entry, order);
          alternative.push_back(entry);
        end else begin
          alternative.push_back(table_set[bin][0].entry);
          foreach (table_set[bin][k]) push_event(sweep_request_edge, EV_APPEND, mask, table_set[bin][k].entry, order);
        end
      end

      // every prefix ends in the same statistics, so continue from one short of the burst
      est = start_state.copy();
      for (int k = 0; k < burst; k++) begin
        if (k == (covered_max < burst ? covered_max : burst - 1)) void'(est.freeze());
        est.apply(items[k], int'(regs.leak), regs.sigma0sq[19:0]);
      end
      regs.freezes++;
      writes_known = 0;
      wait_inverter();
      probe(24, 100);
      seen = "";
      foreach (alternative[k]) if (table_set[bin].size() == 1 && alternative[k] == table_set[bin][0].entry) seen = {seen, $sformatf(" %0d", k)};
      $display("freeze at offset %0d from the burst: %0d items accepted before it, entry after items%s", offset,
               covered_max, seen);

      // feedback stopped before this request
      set_control(1'b0, 1'b1, 1'b0, 1'b0);
      wait_inverter();
      probe(16, 100);
    end
    check_counters("after the freeze sweep");

    // automatic freezes over a burst, FREEZE_COUNT 0 acting as 1
    for (int count = 0; count < 5; count++) begin
      bin = ((count + 1) % 4) * 5;
      cfg_write1(ADDR_THRESH, forcing_thresh(bin));
      cfg_write1(ADDR_FREEZE_COUNT, count);
      set_control(1'b1, 1'b0, 1'b0, 1'b0);
      for (int k = 0; k < 7; k++) fb_tx.push_back(random_item(bin));
      sample_style = S_NEAR;
      valid_percent = 100;
      drain_feedback();
      set_control(1'b0, 1'b0, 1'b0, 1'b0);
      wait_inverter();
      probe(24, 100);
      check_counters($sformatf("after automatic freezes of %0d", count));
    end
    read_reg(ADDR_STATUS, value);
    if (value != 32'h8) fail($sformatf("STATUS %h at the end", value));
  endtask

  // Direct table writes landing under a stream of symbols of the same bin.
  task automatic run_table();
    int bin;
    logic [31:0] value;
    entry_t old_entry, new_entry;
    landing_t landing;
    int commits = 0;
    for (int round = 0; round < 16; round++) begin
      bin = (round % 4) * 5;
      cfg_write1(ADDR_THRESH, forcing_thresh(bin));
      if (round % 5 == 4) cfg_write1(ADDR_LLR_SCALE, rand_range(1, 255));
      sample_style = S_NEAR;
      valid_percent = (round % 3 == 2) ? 60 : 100;
      cycles(30);
      stage_and_commit(random_entry(round % 7 == 6), 5'(bin));
      cycles(rand_range(0, 5));
      stage_and_commit(random_entry(1'b0), 5'(bin));
      stage_and_commit(random_entry(1'b0), 5'((bin + 1) % 16));
      if (round % 4 == 3) stage_and_commit(random_entry(1'b0), 5'h10);
      cfg_write1(ADDR_TABLE_COMMIT, 32'(bin));
      cycles(30);
      sample_style = S_OFF;
      check_counters($sformatf("table round %0d", round));
    end

    // direct writes to bin 0 every few cycles while the inverter writes the bins of a freeze
    for (int k = 0; k < 12; k++) fb_tx.push_back(random_item(1 + k % 4));
    drain_feedback();
    cfg_write1(ADDR_THRESH, forcing_thresh(0));
    stage_and_commit(random_entry(1'b0), 5'd0);
    set_control(1'b0, 1'b1, 1'b0, 1'b0);
    sample_style = S_NEAR;
    valid_percent = 30;
    for (int k = 0; k < 300; k++) begin
      cfg_push(header(OP_WRITE, 1, ADDR_TABLE_COMMIT), 0);
      cfg_push(32'd0, 0);
    end
    cfg_wait_sent();
    sample_style = S_OFF;
    wait_inverter();
    check_counters("direct writes beside the inverter");
    cfg_write1(ADDR_THRESH, {2'b0, 10'd90, 10'd60, 10'd30});
    probe(60, 100);

    // every entry of every tile at its landing edge and the edge before it
    cfg_write1(ADDR_THRESH, THRESH_RESET);
    old_entry = random_entry(1'b0);
    stage_and_commit(old_entry, 5'h10);
    sample_style = S_NEAR;
    valid_percent = 100;
    cycles(30);
    for (int k = 0; k < 400 && landings_missed() > 0; k++) begin
      new_entry = random_entry(1'b0);
      stage_and_commit(new_entry, 5'h10);
      landing.stamp = last_move_edge + COMMIT_LATENCY;
      landing.replaced = old_entry;
      landing.written = new_entry;
      landings.push_back(landing);
      old_entry = new_entry;
      commits++;
    end
    flush_pipeline();
    $display("table: %0d whole-table writes until every lane and bin was seen around a landing", commits);
    if (landings_missed() > 0) fail($sformatf("%0d lanes and bins never seen around a landing", landings_missed()));
    check_counters("whole-table writes");
    read_reg(ADDR_STATUS, value);
    if (value != 32'h8) fail($sformatf("STATUS %h at the end", value));
  endtask

  task automatic feed_bin(int bin, int count, bit identical);
    item_t item = random_item(bin);
    for (int k = 0; k < count; k++) fb_tx.push_back(identical ? item : random_item(bin));
  endtask

  task automatic freeze_now();
    drain_feedback();
    set_control(1'b0, 1'b1, 1'b0, 1'b0);
    wait_inverter();
  endtask

  task automatic run_corner();
    logic [31:0] value;
    entry_t scaled_entry;

    // saturated LLRs and distances
    count_saturation = 1;
    load_random_tables(1'b1);
    for (int round = 0; round < 4; round++) begin
      cfg_write1(ADDR_LLR_SCALE, (round % 2) ? 255 : rand_range(0, 8) * (round / 2));
      run_samples(S_EXTREME, 80, 100);
    end
    flush_pipeline();
    count_saturation = 0;
    $display("corner: %0d saturated LLRs, %0d symbols with wide distances and %0d with wide bit metrics",
             saturated_llrs, wide_distances, wide_metrics);
    if (saturated_llrs == 0 || wide_distances == 0 || wide_metrics == 0)
      fail("the saturation and wide distance cases were not reached");
    cfg_write1(ADDR_LLR_SCALE, 32);
    set_control(1'b0, 1'b0, 1'b0, 1'b0);

    // singular covariance: identical items at LEAK 0 leave only COV_FLOOR
    cfg_write1(ADDR_LEAK, 0);
    cfg_write1(ADDR_COV_FLOOR, 0);
    feed_bin(3, 4, 1'b1);
    freeze_now();
    cfg_write1(ADDR_COV_FLOOR, 64);
    feed_bin(6, 3, 1'b1);
    freeze_now();
    cfg_write1(ADDR_COV_FLOOR, 63);
    cfg_write1(ADDR_PIVOT_FLOOR, 10);
    feed_bin(9, 3, 1'b1);
    freeze_now();
    cfg_write1(ADDR_COV_FLOOR, 64);
    cfg_write1(ADDR_PIVOT_FLOOR, 100);
    feed_bin(12, 2, 1'b1);
    freeze_now();
    check_counters("singular covariance");
    probe(80, 100);

    // a component that copies an earlier one fails the pivot of its own row
    cfg_write1(ADDR_LEAK, 1);
    cfg_write1(ADDR_COV_FLOOR, 0);
    cfg_write1(ADDR_PIVOT_FLOOR, 64);
    for (int row = 1; row < 4; row++) begin
      for (int k = 0; k < 12; k++) begin
        int part[4];
        for (int a = 0; a < 4; a++) part[a] = (a < row) ? rand_range(-30, 30) : 0;
        part[row] = part[0];
        fb_tx.push_back({4'(row + 4), 6'd0, make_lane(24 + part[0], 24 + part[1], 24 + part[2], 24 + part[3])});
      end
      freeze_now();
    end
    check_counters("pivot rows");

    // near-singular: strongly correlated components at a small leak
    cfg_write1(ADDR_LEAK, 1);
    cfg_write1(ADDR_COV_FLOOR, 2);
    cfg_write1(ADDR_PIVOT_FLOOR, 64);
    for (int k = 0; k < 6; k++) begin
      int value_x = rand_range(-40, 40);
      fb_tx.push_back({4'd13, 6'd0, make_lane(24 + value_x, 24 + value_x + rand_range(-1, 1), 24 + value_x / 2,
                                               24 - value_x)});
    end
    freeze_now();
    check_counters("near-singular covariance");

    // A component sixteen times another, with little noise of its own, gives an inverse diagonal
    // above 2^43 and so an LLR shift clamped at 0. The items are fixed, because a short leak
    // over random noise may fail the pivot instead.
    cfg_write1(ADDR_LEAK, 2);
    cfg_write1(ADDR_COV_FLOOR, 0);
    for (int k = 0; k < 40; k++) begin
      int value_x = (3 * k) % 7 - 3;
      fb_tx.push_back({4'd14, 6'd0, make_lane(24 + value_x, 24 + 16 * value_x + (2 * k) % 5 - 2,
                                               24 + k % 9 - 4, 24 + k % 11 - 5)});
    end
    freeze_now();
    check_counters("scaled component");
    if (est.invert_bin(14, regs.sigma0sq[19:0], int'(regs.min_count), int'(regs.cov_floor), int'(regs.pivot_floor),
                       scaled_entry) != INV_OK || entry_lsh(scaled_entry) != 0)
      fail("the scaled component did not reach an LLR shift of 0");
    probe(80, 100);

    // MIN_COUNT and the saturating item count
    cfg_write1(ADDR_LEAK, 7);
    cfg_write1(ADDR_COV_FLOOR, 128);
    cfg_write1(ADDR_MIN_COUNT, 15);
    feed_bin(1, 14, 1'b0);
    freeze_now();
    feed_bin(1, 1, 1'b0);
    feed_bin(2, 20, 1'b0);
    freeze_now();
    cfg_write1(ADDR_MIN_COUNT, 0);
    feed_bin(4, 1, 1'b0);
    freeze_now();
    check_counters("MIN_COUNT");

    // a freeze with nothing touched
    set_control(1'b0, 1'b1, 1'b0, 1'b0);
    wait_inverter();
    check_counters("empty freeze");
    probe(80, 100);

    // defaults reloaded with other settings, then a default that fails its pivot
    cfg_write1(ADDR_SIGMA0SQ, rand_range(300, 60000));
    cfg_write1(ADDR_COV_FLOOR, rand_range(0, 500));
    set_control(1'b0, 1'b0, 1'b0, 1'b1);
    wait_inverter();
    probe(60, 100);
    cfg_write1(ADDR_SIGMA0SQ, 0);
    cfg_write1(ADDR_COV_FLOOR, 0);
    set_control(1'b0, 1'b0, 1'b0, 1'b1);
    wait_inverter();
    probe(60, 100);
    read_reg(ADDR_STATUS, value);
    if (value != 32'h8) fail($sformatf("STATUS %h at the end", value));
  endtask

  task automatic run_guard();
    logic [6:0] guard;
    load_random_tables(1'b0);
    cfg_write1(ADDR_THRESH, {2'b0, 10'd90, 10'd60, 10'd30});
    sample_spread = 60;
    for (int round = 0; round < 16; round++) begin
      int index = round % 8;
      guard = {1'(((index + 3) >> 2) & 1), 2'((index + 1) & 3), 1'b0, 1'(index >> 2), 2'(index & 3)};
      cfg_write1(ADDR_GUARD, {25'd0, guard});
      sample_style = S_NEAR;
      valid_percent = (round < 8) ? 100 : 65;
      cycles(90);
    end
    sample_style = S_OFF;
    flush_pipeline();
  endtask

  // entry with a chosen LLR shift, so that some products stay inside the clamp
  function automatic entry_t shifted_entry(int lsh);
    entry_t entry = random_entry(1'b0);
    entry.bits[140:136] = 5'(lsh);
    return entry;
  endfunction

  // one sample in every lane, LLRs worked by hand
  task automatic worked_vector(logic [31:0] lane, int llrs[6]);
    fixed_vector_t fixed;
    logic [35:0] modelled;
    for (int n = 0; n < 6; n++) fixed.llrs[6*n +: 6] = 6'(llrs[n]);
    fixed.data = {LANES{lane}};
    modelled = tile_llrs(default_entry(regs.sigma0sq[19:0], int'(regs.cov_floor), int'(regs.pivot_floor)), lane,
                         int'(regs.llr_scale));
    if (modelled != fixed.llrs)
      fail($sformatf("model: sample %h gives%s for the default entry, worked by hand%s", lane, llr_text(modelled),
                     llr_text(fixed.llrs)));
    fixed_vectors.push_back(fixed);
  endtask

  // large mantissas and mean shifts, lsh 14 to 22 so that some LLRs stay inside the clamp
  function automatic entry_t wide_entry();
    int m[10], mu[4];
    for (int k = 0; k < 10; k++) m[k] = chance(50) ? rand_range(300, 511) : rand_range(-512, -300);
    for (int a = 0; a < 4; a++) mu[a] = chance(50) ? rand_range(150, 255) : rand_range(-256, -150);
    return make_entry(m, mu, rand_range(14, 22));
  endfunction

  function automatic item_t shifted_item(int bin, int offset[4], int sigma);
    int point = rand_range(0, 63);
    int shared = noise(sigma);
    int value[4];
    for (int a = 0; a < 4; a++) value[a] = 8 * point4_q(point, a) + offset[a] + noise(sigma);
    value[0] += shared;
    value[2] -= shared;
    return {4'(bin), 6'(point), make_lane(value[0], value[1], value[2], value[3])};
  endfunction

  // learned entry with mean shifts
  task automatic learn_shifted_bin(int bin);
    int offset[4] = '{45, -50, 35, -40};
    entry_t entry;
    set_control(1'b0, 1'b0, 1'b0, 1'b0);
    cfg_write1(ADDR_LEAK, 3);
    for (int k = 0; k < 40; k++) fb_tx.push_back(shifted_item(bin, offset, 4));
    freeze_now();
    if (est.invert_bin(bin, regs.sigma0sq[19:0], int'(regs.min_count), int'(regs.cov_floor),
                       int'(regs.pivot_floor), entry) != INV_OK)
      fail($sformatf("the learned entry of bin %0d did not invert", bin));
    for (int a = 0; a < 4; a++)
      if (entry_mu(entry, a) == 0) fail($sformatf("the learned entry of bin %0d has no mean shift %0d", bin, a));
  endtask

  task automatic run_tile();
    logic [31:0] value;
    longint checked;
    longint wrong;

    // full scale on the default entry
    count_saturation = 1;
    worked_vector(make_lane(127, 0, 127, 0), '{31, 31, -31, 31, 31, -31});
    worked_vector(make_lane(0, 127, 0, 127), '{-31, 31, -31, -31, 31, -31});
    worked_vector(make_lane(-128, 0, -128, 0), '{-31, -31, -31, -31, -31, -31});
    worked_vector(make_lane(120, 5, -120, 0), '{31, 31, -31, -31, -31, -31});
    flush_pipeline();

    // full scale on wide and learned entries
    for (int bin = 0; bin < N_BINS; bin++) stage_and_commit(wide_entry(), 5'(bin));
    cycles(COMMIT_LATENCY + 2);
    cfg_write1(ADDR_THRESH, {2'b0, 10'd900, 10'd500, 10'd100});
    wrong = llr_failures;
    checked = symbols_checked;
    run_samples(S_FULL, 150, 100);
    flush_pipeline();
    $display("tile: full-scale samples on wide entries, %0d of %0d symbols wrong", llr_failures - wrong,
             symbols_checked - checked);
    learn_shifted_bin(5);
    cfg_write1(ADDR_THRESH, forcing_thresh(5));
    wrong = llr_failures;
    checked = symbols_checked;
    run_samples(S_FULL, 60, 100);
    flush_pipeline();
    $display("tile: full-scale samples on the learned entry of bin 5, %0d of %0d symbols wrong",
             llr_failures - wrong, symbols_checked - checked);
    count_saturation = 0;
    $display("tile: %0d saturated LLRs, %0d symbols with wide distances and %0d with wide bit metrics",
             saturated_llrs, wide_distances, wide_metrics);
    if (wide_metrics == 0) fail("the wide distance cases were not reached");

    // LLR_SCALE over all Booth digit windows
    for (int bin = 0; bin < N_BINS; bin++) stage_and_commit(shifted_entry(6 + bin % 12), 5'(bin));
    cycles(COMMIT_LATENCY + 2);
    cfg_write1(ADDR_THRESH, {2'b0, 10'd90, 10'd60, 10'd30});
    sample_spread = 60;
    for (int nibble = 0; nibble < 16; nibble++) begin
      cfg_write1(ADDR_LLR_SCALE, {24'd0, 4'(nibble), 4'(nibble)});
      run_samples(S_NEAR, 80, 100);
    end
    flush_pipeline();
    sample_spread = 30;

    // Reset the tiles while they are idle, so that nothing but the reset runs their clocks, then
    // send symbols before the default lands. Each must see an invalid entry and give LLRs of 0.
    for (int bin = 0; bin < N_BINS; bin++) stage_and_commit(shifted_entry(8 + bin % 4), 5'(bin));
    cycles(COMMIT_LATENCY + 2);
    flush_pipeline();
    pulse_reset(1'b1, 1'b0, 0.3, 1'b0);
    wait (cfg_in_ready === 1'b1);
    checked = symbols_checked;
    cfg_write1(ADDR_THRESH, forcing_thresh(5));
    run_samples(S_NEAR, 60, 100);
    cfg_write1(ADDR_THRESH, THRESH_RESET);
    run_samples(S_NEAR, 60, 100);
    flush_pipeline();
    read_reg(ADDR_STATUS, value);
    if (value[3]) fail("the default table landed before the symbols that test the invalid entries");
    $display("tile: %0d symbols checked before the default table", symbols_checked - checked);
    if (symbols_checked - checked < 300) fail("too few symbols checked before the default table");
    wait_defaults();
    probe(60, 100);
    check_counters("after the idle reset");
  endtask

  // RESET OVERLAP
  longint writes_per_load = 0;    // TABLE_WRITES of one default load, as counted after power-up
  longint slowest_default = 0;

  // bounded STATUS poll
  task automatic wait_status_by(logic [31:0] mask, logic [31:0] value, longint from_edge, string what,
                                output string outcome);
    logic [31:0] status;
    do read_reg(ADDR_STATUS, status);
    while ((status & mask) != value && dsp_edge < from_edge + LANDING_BOUND);
    if ((status & mask) != value) begin
      fail($sformatf("STATUS %h %0d cycles after %s, expected %h under %h", status, dsp_edge - from_edge, what,
                     value, mask));
      outcome = $sformatf("STATUS %h after %0d cycles", status, dsp_edge - from_edge);
    end else begin
      outcome = $sformatf("STATUS %h by %0d cycles", status, dsp_edge - from_edge);
      if (dsp_edge - from_edge > slowest_default) slowest_default = dsp_edge - from_edge;
    end
  endtask

  // Every bin must now hold the default entry. No feedback has flowed since the last clk_dsp
  // reset, so the counters are known again although rst_fec_n has been low.
  task automatic expect_default_table(longint writes, string where, output string outcome);
    int hits[N_BINS];
    longint wrong = llr_failures;
    longint checked = symbols_checked;
    logic [31:0] value;
    exact_write(dsp_edge, 16'hffff, default_entry(regs.sigma0sq[19:0], int'(regs.cov_floor),
                                                  int'(regs.pivot_floor)));
    regs.table_writes = writes;
    counters_known = 1;
    writes_known = 1;
    hits = bin_hits;
    probe(120, 100);
    for (int bin = 0; bin < N_BINS; bin++)
      if (bin_hits[bin] == hits[bin]) fail($sformatf("%s: no symbol of bin %0d probed", where, bin));
    check_counters(where);
    read_reg(ADDR_TABLE_WRITES, value);
    outcome = $sformatf("TABLE_WRITES %0d for %0d, %0d of %0d symbols wrong", value, writes, llr_failures - wrong,
                        symbols_checked - checked);
  endtask

  // rst_fec_n falls after edge R + delay, where R is the first edge after rst_dsp_n rises
  task automatic overlap_round(int delay, real phase_ns);
    longint release_edge, fec_release;
    string where = $sformatf("rst_fec_n at edge R + %0d", delay);
    string status_outcome, table_outcome;
    pulse_reset(1'b1, 1'b0, phase_ns, 1'b0);
    release_edge = dsp_edge + 1;
    while (dsp_edge < release_edge + delay) @(negedge clk_dsp);
    assert_reset(1'b0, 1'b1, 1'b0);
    #(reset_length_ns());
    release_reset(1'b0, 1'b1, fec_release);
    wait (cfg_in_ready === 1'b1);
    wait_status_by(32'h8, 32'h8, fec_release, {"the release of ", where}, status_outcome);
    expect_default_table(writes_per_load, where, table_outcome);
    $display("reset_overlap: %s: %s, %s", where, status_outcome, table_outcome);
  endtask

  // rst_fec_n falls offset edges after the LOAD_DEFAULTS word moves
  task automatic load_round(int offset, real phase_ns);
    longint request_edge, fec_release;
    longint writes;
    string where = $sformatf("rst_fec_n %0d edges after LOAD_DEFAULTS", offset);
    string status_outcome, table_outcome;
    for (int bin = 0; bin < N_BINS; bin++) stage_and_commit(random_entry(1'b0), 5'(bin));
    cycles(COMMIT_LATENCY + 2);
    writes_known = 0;
    check_counters({"entries ahead of ", where});
    writes = regs.table_writes;
    set_control(1'b1, 1'b0, 1'b0, 1'b1);
    request_edge = last_move_edge;
    while (dsp_edge < request_edge + offset) @(negedge clk_dsp);
    #(phase_ns);
    assert_reset(1'b0, 1'b1, 1'b0);
    #(reset_length_ns());
    release_reset(1'b0, 1'b1, fec_release);
    wait_status_by(32'h4, 32'h0, fec_release, {"the release of ", where}, status_outcome);
    expect_default_table(writes + writes_per_load, where, table_outcome);
    $display("reset_overlap: %s: %s, %s", where, status_outcome, table_outcome);
  endtask

  task automatic run_reset_overlap();
    real phase_ns;
    int delays[$];
    int offsets[$];
    writes_per_load = regs.table_writes;
    if (writes_per_load == 0) fail("the default load after power-up counted no table write");
    delays = '{0, 1, 2, 4, 8, 100, 250, 270, 276, 279, 285, 320};
    offsets = '{0, 1, 4, 60, 150, 240, 245, 260, 268, 270, 272, 273, 274, 276, 280, 300};

    // rst_fec_n after the clk_dsp release
    foreach (delays[k]) begin
      phase_ns = FEC_PERIOD * (k % 8) / 8.0 + 0.013;
      overlap_round(delays[k], phase_ns);
    end

    // rst_fec_n after LOAD_DEFAULTS
    foreach (offsets[k]) begin
      phase_ns = 0.05 * (k % 8);
      load_round(offsets[k], phase_ns);
    end
    $display("reset_overlap: the default table stood within %0d cycles of the later release", slowest_default);
  endtask

  // TOP
  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("MISMATCH watchdog expired in %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int bin = 0; bin < N_BINS; bin++) begin
      table_set[bin].delete();
      bin_hits[bin] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) virus_ring[lane] = lane & 1;
    check_worked_case(0, 256, 11);
    check_worked_case(128, 504, 12);
    start_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "reset_dsp": run_resets(1'b1, 1'b0);
      "reset_fec": run_resets(1'b0, 1'b1);
      "reset_both": run_resets(1'b1, 1'b1);
      "cfg": run_cfg();
      "freeze": run_freeze();
      "table": run_table();
      "corner": run_corner();
      "guard": run_guard();
      "tile": run_tile();
      "reset_overlap": run_reset_overlap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cfg_idle();
    flush_pipeline();
    if (cfg_expected.size() != 0) fail($sformatf("%0d response words never came", cfg_expected.size()));
    $display("%s: %0d symbols checked in %0d LLR vectors, %0d clk_dsp cycles", test_name, symbols_checked,
             vectors_out, dsp_edge);
    if (reports > MAX_REPORTS) $display("%0d further mismatches not shown", reports - MAX_REPORTS);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
