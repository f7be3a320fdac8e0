// Self-checking testbench of qsa_top, one scenario per +test run
module qsa_tb;

  // window and timestamp constants
  localparam longint UNITS_2_28 = 64'd268435456;
  localparam longint UNITS_2_30 = 64'd1073741824;
  localparam longint UNITS_2_31 = 64'd2147483648;
  localparam longint UNITS_2_32 = 64'd4294967296;
  localparam real REAL_2_30 = 1073741824.0;
  localparam real REAL_2_31 = 2147483648.0;
  localparam real REAL_2_32 = 4294967296.0;
  localparam int INIT_CYCLES = 256;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_SLICE_EN = 10'h002;
  localparam logic [9:0] REG_TS_RATE = 10'h003;
  localparam logic [9:0] REG_MAP_COMMIT = 10'h004;
  localparam logic [9:0] REG_NEWEST_TS = 10'h005;
  localparam logic [9:0] REG_CNT_RELEASED = 10'h008;
  localparam logic [9:0] REG_CNT_EXPIRED = 10'h009;
  localparam logic [9:0] REG_CNT_DISABLED = 10'h00A;
  localparam logic [9:0] REG_CNT_VERDICTS = 10'h00B;
  localparam logic [9:0] REG_SHADOW_MAP = 10'h020;
  localparam logic [9:0] REG_ACTIVE_MAP = 10'h040;
  localparam logic [9:0] REG_SLICE_CNT = 10'h100;
  localparam logic [31:0] ID_VALUE = 32'h05A0_0001;

  // clocks
  real period_ns;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // reg_clk starts at an offset that is no multiple of the core period
  initial begin
    #3.3;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // pins
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ing_valid [4];
  logic ing_ready [4];
  logic [79:0] ing_data [4];
  logic vrd_valid;
  logic vrd_ready = 1'b1;
  logic [127:0] vrd_data;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [9:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic test_bist_run = 1'b0;
  logic test_bist_done;
  logic test_bist_fail;
  logic [16:0] test_scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      ing_valid[p] = 1'b0;
      ing_data[p] = '0;
    end
  end

  qsa_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_data(ing_data[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_data(ing_data[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_data(ing_data[3]),
    .vrd_valid(vrd_valid),
    .vrd_ready(vrd_ready),
    .vrd_data(vrd_data),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in(17'd0),
    .test_scan_out(test_scan_out),
    .test_bist_run(test_bist_run),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // failures
  string test_name;
  int error_count = 0;
  longint cycle_limit = 20000;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d entries accepted, verdicts %0d accepted %0d late %0d duplicate %0d reordered %0d disabled",
             test_name, cycle, accepted_total, code_seen[1], code_seen[2], code_seen[3], code_seen[4], code_seen[5]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // entries offered and accepted
  typedef struct {
    bit [12:0] slot;
    longint ts;
    bit [31:0] qid;
    int tag;
    int expect_code;
    int expect_version;
    longint not_before;
  } offer_t;

  typedef struct {
    int id;
    bit [1:0] port;
    bit [12:0] slot;
    longint ts;
    bit [31:0] qid;
    bit [2:0] tag;
    longint accepted;
    int expect_code;
    int expect_version;
  } entry_t;

  entry_t pending [$];
  entry_t orphans [$];
  int next_entry_id = 0;
  longint accepted_total = 0;

  // traffic generator
  offer_t directed [4][$];
  offer_t current [4];
  bit presenting [4];
  bit taking [4];
  int offer_permille [4];
  bit [31:0] blocked_groups = '0;
  int slot_pattern = 0;
  bit [12:0] slot_choices [$];
  int peak_slices [2];
  int peak_count [4] = '{0, 0, 0, 0};
  bit peak_repeat = 1'b0;
  longint ts_origin = 64'd1000000;
  int jitter = 64;
  longint last_ts [4];
  bit [31:0] qid_counter = 32'd1000;
  bit [31:0] offered_qid [8192];
  int tag_counter [4];
  bit [12:0] recent_slot [64];
  longint recent_ts [64];
  int recent_next = 0;
  bit revisits = 1'b1;
  int step_port = 0;
  int step_slot = 0;
  bit watch_first [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      presenting[p] = 1'b0;
      taking[p] = 1'b0;
      offer_permille[p] = 0;
      last_ts[p] = 0;
      tag_counter[p] = p;
      watch_first[p] = 1'b0;
    end
    for (int s = 0; s < 8192; s++) begin
      offered_qid[s] = 32'd0;
    end
    for (int i = 0; i < 64; i++) begin
      recent_slot[i] = '0;
      recent_ts[i] = 0;
    end
  end

  // verdict port
  int vrd_policy = 0;
  bit vrd_force_low = 1'b0;
  int vrd_mode = 0;
  int vrd_mode_left = 0;
  bit vrd_prev_valid = 1'b0;
  bit vrd_prev_ready = 1'b0;
  logic [127:0] vrd_prev_data = '0;
  longint vrd_appear = 0;
  int expect_sequence = -1;
  longint max_accepted_released = 0;
  longint last_release_low = 0;
  int latency_max = 0;
  int slot_latency [bit [12:0]];
  longint slot_accepted [bit [12:0]];
  int slot_code [bit [12:0]];
  int slot_version [bit [12:0]];

  // scrub tick probes
  longint probe_ts = -1;
  longint probe_first_late = -1;
  longint probe_last_kept = -1;
  int probe_slot = 0;

  // resets and blocked windows
  longint core_reset_fall = -1000000;
  longint core_reset_rise = -1000000;
  longint bist_rise = -1000000;
  longint bist_fall = -1000000;
  longint core_release = 0;
  longint ready_reported = -1;

  // Slot state model, indexed by {slice, row, slot[7:0]}. Timestamps are kept unwrapped in the bench and sent
  // as their low 32 bits, and every one stays within 2^31 of newest_ts, so unwrapped order is serial order.
  // Where the cycle of an outcome is free (a register write under traffic, the scrub reaching a word), the
  // model takes whichever allowed outcome the verdict shows and follows it from there.
  bit [63:0] model_word [8192];
  longint model_ts [8192];
  bit [4:0] active_map [32];
  bit [4:0] shadow_map [32];
  bit [7:0] slice_enable;
  bit [7:0] enable_unsure;
  bit [7:0] enable_target;
  longint enable_done = 64'h7FFF_FFFF_FFFF_FFFF;

  // kind 0 is a map commit, kind 1 the sweep after BIST; both apply to entries accepted after the cycle
  typedef struct {
    int kind;
    longint after;
    bit [4:0] map [32];
  } model_event_t;

  model_event_t events [$];

  // Newest timestamp model. The timer adds TS_RATE on ticks whose phase we do not see, so newest_ts is kept
  // as bounds: each released entry contributes its timestamp plus the timer units accrued since its release,
  // counted at the lowest and highest rate in force, with one tick of slack either way.
  typedef struct {
    longint start;
    real rate_low;
    real rate_high;
  } rate_segment_t;

  rate_segment_t rate_segments [$];
  real rate_peak;
  real current_rate;
  bit newest_valid;
  longint idle_from_low;
  longint idle_from_high;
  real key_low;
  real key_high;
  real released_ts_max;

  // counters of the model
  longint count_released;
  longint count_expired;
  longint count_disabled;
  longint count_lanes;
  longint slice_count [8][4];
  int code_seen [6];
  int version_wraps = 0;
  int unsure_outcomes = 0;

  function automatic void model_reset();
    for (int i = 0; i < 8192; i++) begin
      model_word[i] = '0;
      model_ts[i] = 0;
    end
    for (int g = 0; g < 32; g++) begin
      active_map[g] = {g[2:0], g[4:3]};
      shadow_map[g] = {g[2:0], g[4:3]};
    end
    slice_enable = 8'hFF;
    enable_unsure = '0;
    enable_target = 8'hFF;
    events.delete();
    rate_segments.delete();
    rate_segments.push_back('{start: cycle, rate_low: 1200.0, rate_high: 1200.0});
    rate_peak = 1200.0;
    current_rate = 1200.0;
    newest_valid = 1'b0;
    idle_from_low = cycle;
    idle_from_high = cycle;
    key_low = -1.0e30;
    key_high = -1.0e30;
    released_ts_max = -1.0e30;
    count_released = 0;
    count_expired = 0;
    count_disabled = 0;
    count_lanes = 0;
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 4; c++) begin
        slice_count[s][c] = 0;
      end
    end
    expect_sequence = -1;
    max_accepted_released = 0;
    last_release_low = 0;
  endfunction

  function automatic int location(bit [12:0] slot);
    bit [4:0] place;
    place = active_map[slot[12:8]];
    return {place, slot[7:0]};
  endfunction

  // timer units added to newest_ts up to a cycle, at the lowest or highest rate in force
  function automatic real timer_units(longint at, bit upper);
    real total;
    longint from;
    longint till;
    total = 0.0;
    for (int i = 0; i < rate_segments.size(); i++) begin
      from = rate_segments[i].start;
      till = (i + 1 < rate_segments.size()) ? rate_segments[i + 1].start : at;
      if (till > at) begin
        till = at;
      end
      if (till > from) begin
        total += (upper ? rate_segments[i].rate_high : rate_segments[i].rate_low) * real'(till - from) / 1024.0;
      end
    end
    return total;
  endfunction

  function automatic void rate_change_begin(real rate);
    real low;
    real high;
    low = (rate < current_rate) ? rate : current_rate;
    high = (rate > current_rate) ? rate : current_rate;
    rate_segments.push_back('{start: cycle, rate_low: low, rate_high: high});
    if (rate > rate_peak) begin
      rate_peak = rate;
    end
    current_rate = rate;
  endfunction

  function automatic void rate_change_done();
    rate_segments.push_back('{start: cycle, rate_low: current_rate, rate_high: current_rate});
  endfunction

  // The release stage drops newest_valid once ticks alone have added 2^31 units since the last release.
  // 0 still set, 1 surely cleared, 2 either, judged over the window in which this release took place.
  function automatic int idle_clear_class(longint release_low, longint release_high);
    real advance_low;
    real advance_high;
    if (!newest_valid) begin
      return 0;
    end
    advance_low = timer_units(release_low, 1'b0) - timer_units(idle_from_high, 1'b0) - rate_peak;
    advance_high = timer_units(release_high, 1'b1) - timer_units(idle_from_low, 1'b1) + rate_peak;
    if (advance_low >= REAL_2_31) begin
      return 1;
    end
    if (advance_high >= REAL_2_31) begin
      return 2;
    end
    return 0;
  endfunction

  // Expiry is judged on serial differences, so an interval of newest_ts can straddle the window edge.
  // 0 not expired, 1 expired, 2 either.
  function automatic int expiry_class(longint ts, real newest_low, real newest_high);
    real low;
    real span;
    if (!newest_valid) begin
      return 0;
    end
    low = newest_low - real'(ts);
    span = newest_high - newest_low;
    if (span >= REAL_2_31) begin
      return 2;
    end
    while (low >= REAL_2_31) begin
      low -= REAL_2_32;
    end
    while (low < -REAL_2_31) begin
      low += REAL_2_32;
    end
    if (low >= REAL_2_30 && low + span < REAL_2_31) begin
      return 1;
    end
    if (low + span < REAL_2_30) begin
      return 0;
    end
    return 2;
  endfunction

  function automatic void compare_swap(bit [63:0] word, bit [31:0] ts, bit [31:0] qid,
                                       output int code, output int version, output bit [63:0] next);
    bit [7:0] stored_version;
    bit [23:0] stored_qid;
    bit [31:0] stored_ts;
    bit [31:0] ts_difference;
    bit [23:0] qid_difference;
    bit [7:0] new_version;
    stored_version = word[63:56];
    stored_qid = word[55:32];
    stored_ts = word[31:0];
    ts_difference = ts - stored_ts;
    qid_difference = qid[23:0] - stored_qid;
    new_version = (stored_version == 8'd255) ? 8'd1 : stored_version + 8'd1;
    next = word;
    if (stored_version == 8'd0) begin
      code = 1;
    end else if (qid[23:0] == stored_qid) begin
      code = 3;
    end else if (ts_difference[31]) begin
      code = 2;
    end else if (qid_difference[23]) begin
      code = 4;
    end else begin
      code = 1;
    end
    if (code == 1) begin
      version = new_version;
      next = {new_version, qid[23:0], ts};
    end else begin
      version = stored_version;
    end
  endfunction

  function automatic void apply_events(longint accepted);
    while (events.size() > 0 && accepted > events[0].after) begin
      if (events[0].kind == 0) begin
        for (int g = 0; g < 32; g++) begin
          if (events[0].map[g] != active_map[g]) begin
            for (int w = 0; w < 256; w++) begin
              model_word[{events[0].map[g], w[7:0]}] = '0;
              model_ts[{events[0].map[g], w[7:0]}] = 0;
            end
          end
        end
        for (int g = 0; g < 32; g++) begin
          active_map[g] = events[0].map[g];
        end
      end else begin
        for (int i = 0; i < 8192; i++) begin
          model_word[i] = '0;
          model_ts[i] = 0;
        end
      end
      events.pop_front();
    end
  endfunction

  // merge order: serial timestamp, then lower port, then earlier acceptance
  function automatic bit older(entry_t first, entry_t second);
    bit [31:0] difference;
    difference = first.ts[31:0] - second.ts[31:0];
    if (difference != 0) begin
      return difference[31];
    end
    if (first.port != second.port) begin
      return first.port < second.port;
    end
    return first.accepted < second.accepted;
  endfunction

  function automatic void judge(entry_t entry, int code, int version, longint release_low, longint release_high);
    int index;
    int slice;
    real newest_low;
    real newest_high;
    int expiry;
    int enabled;
    int option_code [4];
    int option_version [4];
    int option_kind [4];
    bit [63:0] option_next [4];
    int options;
    int chosen;
    int cas_code;
    int cas_version;
    bit [63:0] cas_next;
    bit maybe_scrubbed;
    int idle_clear;

    apply_events(entry.accepted);
    index = location(entry.slot);
    slice = index / 1024;

    idle_clear = idle_clear_class(release_low, release_high);
    if (idle_clear == 1) begin
      newest_valid = 1'b0;
      key_low = -1.0e30;
      key_high = -1.0e30;
      released_ts_max = -1.0e30;
    end

    newest_low = released_ts_max;
    newest_high = released_ts_max;
    if (newest_valid) begin
      if (key_low + timer_units(release_low, 1'b0) - rate_peak > newest_low) begin
        newest_low = key_low + timer_units(release_low, 1'b0) - rate_peak;
      end
      if (key_high + timer_units(release_high, 1'b1) + rate_peak > newest_high) begin
        newest_high = key_high + timer_units(release_high, 1'b1) + rate_peak;
      end
    end
    expiry = expiry_class(entry.ts, newest_low, newest_high);
    if (idle_clear == 2 && expiry != 0) begin
      fail($sformatf("bench error: entry ts %08h near the window while the idle clear of newest_valid is open", entry.ts[31:0]));
    end
    if (newest_valid && idle_clear == 0
        && (real'(entry.ts) - newest_high >= REAL_2_31 || newest_low - real'(entry.ts) >= REAL_2_31)) begin
      fail($sformatf("bench error: timestamp %08h is beyond the serial range of newest_ts", entry.ts[31:0]));
    end

    if (!enable_unsure[slice]) begin
      enabled = slice_enable[slice];
    end else if (entry.accepted > enable_done) begin
      enabled = enable_target[slice];
    end else begin
      enabled = 2;
    end

    options = 0;
    if (expiry != 0) begin
      option_code[options] = 2;
      option_version[options] = 0;
      option_kind[options] = 0;
      options++;
    end
    if (expiry != 1) begin
      if (enabled != 1) begin
        option_code[options] = 5;
        option_version[options] = 0;
        option_kind[options] = 1;
        options++;
      end
      if (enabled != 0) begin
        compare_swap(model_word[index], entry.ts[31:0], entry.qid, cas_code, cas_version, cas_next);
        option_code[options] = cas_code;
        option_version[options] = cas_version;
        option_kind[options] = 2;
        option_next[options] = cas_next;
        options++;
        maybe_scrubbed = model_word[index][63:56] != 0 && newest_high - real'(model_ts[index]) >= real'(4 * UNITS_2_28);
        if (maybe_scrubbed) begin
          compare_swap({8'd0, model_word[index][55:0]}, entry.ts[31:0], entry.qid, cas_code, cas_version, cas_next);
          option_code[options] = cas_code;
          option_version[options] = cas_version;
          option_kind[options] = 3;
          option_next[options] = cas_next;
          options++;
        end
      end
    end

    chosen = -1;
    for (int i = 0; i < options; i++) begin
      if (chosen < 0 && option_code[i] == code && option_version[i] == version) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("slot %03h port %0d ts %08h qid %08h: verdict code %0d version %0d, expected code %0d version %0d%s (stored %016h, newest_ts %.0f to %.0f)",
                     entry.slot, entry.port, entry.ts[31:0], entry.qid, code, version, option_code[0], option_version[0],
                     options > 1 ? $sformatf(" or code %0d version %0d", option_code[1], option_version[1]) : "",
                     model_word[index], newest_low, newest_high));
      return;
    end
    if (options > 1) begin
      unsure_outcomes++;
    end
    if (entry.expect_code >= 0 && entry.expect_code != code) begin
      fail($sformatf("slot %03h port %0d: directed case expects code %0d, got %0d", entry.slot, entry.port, entry.expect_code, code));
    end
    if (entry.expect_version >= 0 && entry.expect_version != version) begin
      fail($sformatf("slot %03h port %0d: directed case expects version %0d, got %0d", entry.slot, entry.port, entry.expect_version, version));
    end

    case (option_kind[chosen])
      0: begin
        count_expired++;
      end
      1: begin
        count_disabled++;
        if (enable_unsure[slice] && !enable_target[slice]) begin
          enable_unsure[slice] = 1'b0;
          slice_enable[slice] = 1'b0;
        end
      end
      default: begin
        if (enable_unsure[slice] && enable_target[slice]) begin
          enable_unsure[slice] = 1'b0;
          slice_enable[slice] = 1'b1;
        end
        slice_count[slice][code - 1]++;
        if (code == 1 && version == 1 && model_word[index][63:56] == 8'd255) begin
          version_wraps++;
        end
        model_word[index] = option_next[chosen];
        if (code == 1) begin
          model_ts[index] = entry.ts;
        end
      end
    endcase
    count_released++;
    code_seen[code]++;

    if (real'(entry.ts) > released_ts_max) begin
      released_ts_max = real'(entry.ts);
    end
    if (real'(entry.ts) - timer_units(release_high, 1'b1) > key_low) begin
      key_low = real'(entry.ts) - timer_units(release_high, 1'b1);
    end
    if (real'(entry.ts) - timer_units(release_low, 1'b0) > key_high) begin
      key_high = real'(entry.ts) - timer_units(release_low, 1'b0);
    end
    newest_valid = 1'b1;
    idle_from_low = release_low;
    idle_from_high = release_high;
  endfunction

  // One verdict lane. The merge rule lets an entry go ahead of an older one only if the older was accepted
  // less than two cycles before the release. The release cycle is not seen, so we bound it from below by one
  // cycle after the latest acceptance among the verdicts delivered so far, which keeps the check sound.
  function automatic void take_lane(bit [31:0] lane, longint appear);
    int code;
    int version;
    bit [12:0] slot;
    bit [1:0] port;
    bit [2:0] tag;
    int sequence_number;
    int found;
    entry_t entry;
    longint release_low;
    longint release_high;

    code = lane[2:0];
    version = lane[10:3];
    slot = lane[23:11];
    port = lane[25:24];
    tag = lane[28:26];
    sequence_number = lane[31:29];
    if (code > 5) begin
      fail($sformatf("verdict code %0d is not defined", code));
    end
    if (expect_sequence >= 0 && sequence_number != expect_sequence) begin
      fail($sformatf("verdict sequence %0d, expected %0d", sequence_number, expect_sequence));
    end
    expect_sequence = (sequence_number + 1) % 8;

    found = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].port == port && pending[i].slot == slot && pending[i].tag == tag) begin
        found = i;
      end
    end
    if (found < 0) begin
      for (int i = 0; i < orphans.size(); i++) begin
        if (found < 0 && orphans[i].port == port && orphans[i].slot == slot && orphans[i].tag == tag) begin
          found = i;
        end
      end
      if (found >= 0) begin
        orphans.delete(found);
      end else begin
        fail($sformatf("verdict for slot %03h port %0d tag %0d matches no waiting entry", slot, port, tag));
      end
      return;
    end
    entry = pending[found];
    pending.delete(found);
    count_lanes++;

    if (appear - entry.accepted > latency_max) begin
      latency_max = appear - entry.accepted;
    end
    slot_latency[slot] = int'(appear - entry.accepted);
    slot_accepted[slot] = entry.accepted;
    slot_code[slot] = code;
    slot_version[slot] = version;
    // A probe judged late at release carries version 0, and one that reached a slice never does.
    if (entry.ts == probe_ts) begin
      if (code == 2 && version == 0 && (probe_first_late < 0 || entry.accepted < probe_first_late)) begin
        probe_first_late = entry.accepted;
      end
      if (version != 0 && entry.accepted > probe_last_kept) begin
        probe_last_kept = entry.accepted;
      end
    end

    if (entry.accepted > max_accepted_released) begin
      max_accepted_released = entry.accepted;
    end
    foreach (pending[i]) begin
      if (pending[i].accepted <= max_accepted_released - 1 && older(pending[i], entry)) begin
        fail($sformatf("slot %03h port %0d ts %08h released ahead of older slot %03h port %0d ts %08h accepted at %0d",
                       entry.slot, entry.port, entry.ts[31:0], pending[i].slot, pending[i].port, pending[i].ts[31:0],
                       pending[i].accepted));
      end
    end

    release_low = entry.accepted + 1;
    if (release_low < last_release_low) begin
      release_low = last_release_low;
    end
    last_release_low = release_low;
    release_high = appear - 1;
    judge(entry, code, version, release_low, release_high);
  endfunction

  function automatic void take_verdict(logic [127:0] word, longint appear);
    bit empty_seen;
    bit [31:0] lane;
    empty_seen = 1'b0;
    if (word[2:0] == 3'd0) begin
      fail("vrd_valid with lane 0 empty");
    end
    for (int k = 0; k < 4; k++) begin
      lane = word[32 * k +: 32];
      if (lane[2:0] == 3'd0) begin
        if (lane != 32'd0) begin
          fail($sformatf("empty lane %0d is not zero: %08h", k, lane));
        end
        empty_seen = 1'b1;
      end else begin
        if (empty_seen) begin
          fail($sformatf("lane %0d holds a verdict after an empty lane", k));
        end
        take_lane(lane, appear);
      end
    end
  endfunction

  // A core reset takes four core edges through its synchronizer to reach the port flops, so ready may stay high
  // until then and entries taken meanwhile are dropped without verdicts.
  function automatic bit core_reset_acting();
    return cycle >= core_reset_fall + 4 && (!core_rst_n || cycle < core_reset_rise + INIT_CYCLES);
  endfunction

  function automatic bit bist_acting();
    return (test_bist_run && cycle >= bist_rise + 8) || cycle < bist_fall + INIT_CYCLES;
  endfunction

  function automatic void verdict_side();
    bit ready;
    ready = 1'b1;
    if (vrd_policy == 1) begin
      if (vrd_mode_left == 0) begin
        vrd_mode = $urandom_range(0, 2);
        vrd_mode_left = (vrd_mode == 1) ? $urandom_range(20, 160) : $urandom_range(10, 80);
      end
      vrd_mode_left--;
      ready = (vrd_mode == 0) ? 1'($urandom_range(0, 1)) : (vrd_mode == 2);
    end
    if (vrd_force_low) begin
      ready = 1'b0;
    end
    vrd_ready = ready;

    if (core_reset_acting() && !core_rst_n && vrd_valid) begin
      fail("vrd_valid high while core reset is acting");
    end
    if (vrd_prev_valid && !vrd_prev_ready && core_rst_n && cycle > core_reset_fall + 8) begin
      if (!vrd_valid || vrd_data !== vrd_prev_data) begin
        fail("verdict word changed while vrd_ready was low");
      end
    end
    if (vrd_valid && (!vrd_prev_valid || vrd_prev_ready)) begin
      vrd_appear = cycle;
    end
    // Nothing on the port counts before the first core reset has ended, since flops start unknown.
    if (vrd_valid && vrd_ready && core_reset_rise >= 0) begin
      take_verdict(vrd_data, vrd_appear);
    end
    vrd_prev_valid = vrd_valid;
    vrd_prev_ready = vrd_ready;
    vrd_prev_data = vrd_data;
  endfunction

  function automatic bit tag_in_use(int port, bit [12:0] slot, int tag);
    foreach (pending[i]) begin
      if (pending[i].port == port && pending[i].slot == slot && pending[i].tag == tag) begin
        return 1'b1;
      end
    end
    foreach (orphans[i]) begin
      if (orphans[i].port == port && orphans[i].slot == slot && orphans[i].tag == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [12:0] random_slot(int port);
    bit [12:0] slot;
    bit [4:0] group;
    int lane;
    int step;
    case (slot_pattern)
      1: begin
        lane = port % 2;
        step = peak_repeat ? peak_count[port] / 2 : peak_count[port];
        group = {2'(step / 64), 3'(peak_slices[port / 2])};
        slot = {group, 5'(step / 2), 1'(lane), 1'(lane), 1'(step)};
        peak_count[port]++;
      end
      2: begin
        slot = slot_choices[$urandom_range(0, slot_choices.size() - 1)];
      end
      3: begin
        if (port % 2 == 0) begin
          group = {2'($urandom_range(0, 3)), 3'(peak_slices[0])};
          slot = {group, 5'($urandom_range(0, 31)), 3'b000};
        end else begin
          slot = {2'd1, 3'(peak_slices[0]), 8'b0101_0110};
        end
      end
      default: begin
        slot = 13'($urandom_range(0, 8191));
        for (int tries = 0; tries < 64 && blocked_groups[slot[12:8]]; tries++) begin
          slot = 13'($urandom_range(0, 8191));
        end
      end
    endcase
    return slot;
  endfunction

  // One offer in eight goes back to a slot offered shortly before, half of those with an older timestamp, so
  // random traffic also meets the forwarding paths and gives late verdicts.
  function automatic offer_t random_offer(int port);
    offer_t offer;
    longint ts;
    int choice;
    int revisit;
    offer.slot = random_slot(port);
    ts = ts_origin + cycle + longint'($urandom_range(0, jitter));
    if (ts <= last_ts[port]) begin
      ts = last_ts[port] + 1;
    end
    last_ts[port] = ts;
    offer.ts = ts;
    revisit = $urandom_range(0, 15);
    if (revisits && slot_pattern == 0 && revisit < 2) begin
      choice = $urandom_range(0, 63);
      if (recent_ts[choice] > now_ts() - 100000 && !blocked_groups[recent_slot[choice][12:8]]) begin
        offer.slot = recent_slot[choice];
        if (revisit == 0) begin
          offer.ts = recent_ts[choice] - longint'($urandom_range(1, 3000));
        end
      end
    end
    recent_slot[recent_next] = offer.slot;
    recent_ts[recent_next] = offer.ts;
    recent_next = (recent_next + 1) % 64;

    choice = $urandom_range(0, 99);
    if (choice < 80 || offered_qid[offer.slot] == 0) begin
      qid_counter += 32'($urandom_range(1, 3));
      offer.qid = qid_counter;
    end else if (choice < 88) begin
      offer.qid = offered_qid[offer.slot];
    end else if (choice < 94) begin
      offer.qid = offered_qid[offer.slot] - 32'($urandom_range(1, 3));
    end else begin
      offer.qid = $urandom();
    end
    offered_qid[offer.slot] = offer.qid;
    offer.tag = -1;
    offer.expect_code = -1;
    offer.expect_version = -1;
    offer.not_before = 0;
    return offer;
  endfunction

  function automatic bit choose_tag(int port, ref offer_t offer);
    int tag;
    if (offer.tag >= 0) begin
      return !tag_in_use(port, offer.slot, offer.tag);
    end
    for (int i = 0; i < 8; i++) begin
      tag = (tag_counter[port] + i) % 8;
      if (!tag_in_use(port, offer.slot, tag)) begin
        offer.tag = tag;
        tag_counter[port] = tag + 1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void accept(int port, longint accepted_edge);
    entry_t entry;
    entry.id = next_entry_id++;
    entry.port = 2'(port);
    entry.slot = current[port].slot;
    entry.ts = current[port].ts;
    entry.qid = current[port].qid;
    entry.tag = 3'(current[port].tag);
    entry.accepted = accepted_edge;
    entry.expect_code = current[port].expect_code;
    entry.expect_version = current[port].expect_version;
    if (!core_rst_n || accepted_edge <= core_reset_fall + 5) begin
      orphans.push_back(entry);
    end else begin
      pending.push_back(entry);
    end
    accepted_total++;
  endfunction

  function automatic void ingress_side();
    offer_t offer;
    bit ready_any;
    ready_any = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (taking[p]) begin
        presenting[p] = 1'b0;
      end
      if (!presenting[p]) begin
        if (directed[p].size() > 0) begin
          if (directed[p][0].not_before <= cycle) begin
            offer = directed[p][0];
            if (choose_tag(p, offer)) begin
              current[p] = offer;
              presenting[p] = 1'b1;
              void'(directed[p].pop_front());
            end
          end
        end else if (offer_permille[p] > 0 && $urandom_range(0, 999) < offer_permille[p]) begin
          offer = random_offer(p);
          if (choose_tag(p, offer)) begin
            current[p] = offer;
            presenting[p] = 1'b1;
          end
        end
      end
      if (watch_first[p] && ing_ready[p]) begin
        watch_first[p] = 1'b0;
        if (!presenting[p]) begin
          fail($sformatf("port %0d had no entry waiting when ready rose after reset", p));
        end
      end
      ing_valid[p] = presenting[p];
      ing_data[p] = presenting[p] ? {current[p].tag[2:0], current[p].qid, current[p].ts[31:0], current[p].slot} : 80'd0;
      taking[p] = presenting[p] && ing_ready[p];
      if (taking[p]) begin
        accept(p, cycle + 1);
      end
      ready_any |= ing_ready[p];
    end
    if (ready_any && core_reset_acting() && ready_reported != core_reset_fall) begin
      fail($sformatf("ingress ready high while core reset or the init sweep is acting (fall %0d rise %0d)", core_reset_fall, core_reset_rise));
      ready_reported = core_reset_fall;
    end
    if (ready_any && bist_acting() && ready_reported != bist_rise) begin
      fail("ingress ready high during BIST or the sweep after it");
      ready_reported = bist_rise;
    end
  endfunction

  always @(negedge core_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s did not finish in %0d cycles (%0d entries waiting)", test_name, cycle_limit, pending.size()));
      finish_run();
    end
    verdict_side();
    ingress_side();
    if (test_bist_fail && core_rst_n && core_reset_rise >= 0 && cycle > core_reset_rise + 8) begin
      fail("test_bist_fail high");
    end
    if (test_bist_done && !test_bist_run && core_reset_rise >= 0 && cycle > core_reset_rise + 8 && cycle > bist_fall + 12) begin
      fail("test_bist_done high without test_bist_run");
    end
  end

  // register port checks
  bit register_port_live = 1'b0;
  int reg_reset_edges = 0;
  int reset_acks = 0;
  longint ack_rise_cycle = 0;

  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  // The port sees a reg reset three reg_clk edges late, so csr_ack may still rise at those edges, also for a
  // request that the host dropped with the reset. From the fourth edge the port is cleared.
  always @(posedge csr_ack) begin
    ack_rise_cycle = cycle;
    if (register_port_live && !reg_rst_n) begin
      if (reg_reset_edges > 3) begin
        fail($sformatf("csr_ack rose at reg_clk edge %0d after reg_rst_n fell", reg_reset_edges));
      end
      reset_acks++;
    end
    if (register_port_live && reg_rst_n && !csr_req) begin
      fail("csr_ack rose without a request");
    end
  end

  always @(negedge reg_clk) begin
    if (register_port_live && !reg_rst_n && reg_reset_edges >= 4 && (csr_ack !== 1'b0 || csr_rdata !== 32'd0)) begin
      fail($sformatf("reg_clk edge %0d of a reg reset leaves csr_ack %b csr_rdata %08h", reg_reset_edges, csr_ack, csr_rdata));
    end
  end

  // sequences
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic csr_raise(bit write, bit [9:0] address, bit [31:0] data, output longint request_cycle);
    @(negedge reg_clk);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    request_cycle = cycle;
  endtask

  task automatic csr_complete(bit [9:0] address, output bit [31:0] read_data, output longint ack_cycle);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("register access to %03h not acknowledged", address));
        finish_run();
      end
    end while (!csr_ack);
    read_data = csr_rdata;
    ack_cycle = cycle;
    if (!core_rst_n) begin
      fail("register access acknowledged while core reset is asserted");
    end
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100) begin
        fail("csr_ack did not fall after the request fell");
        finish_run();
      end
    end while (csr_ack);
  endtask

  task automatic csr_access(bit write, bit [9:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output longint request_cycle, output longint ack_cycle);
    csr_raise(write, address, data, request_cycle);
    csr_complete(address, read_data, ack_cycle);
  endtask

  task automatic csr_write(bit [9:0] address, bit [31:0] data);
    bit [31:0] unused;
    longint request_cycle;
    longint ack_cycle;
    csr_access(1'b1, address, data, unused, request_cycle, ack_cycle);
  endtask

  task automatic csr_read(bit [9:0] address, output bit [31:0] data);
    longint request_cycle;
    longint ack_cycle;
    csr_access(1'b0, address, 32'd0, data, request_cycle, ack_cycle);
  endtask

  task automatic csr_expect(bit [9:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    csr_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  task automatic write_slice_enable(bit [7:0] value);
    bit [31:0] unused;
    longint request_cycle;
    longint ack_cycle;
    for (int s = 0; s < 8; s++) begin
      if (enable_unsure[s]) begin
        slice_enable[s] = enable_target[s];
      end
    end
    enable_unsure = slice_enable ^ value;
    enable_target = value;
    enable_done = 64'h7FFF_FFFF_FFFF_FFFF;
    csr_access(1'b1, REG_SLICE_EN, {24'd0, value}, unused, request_cycle, ack_cycle);
    enable_done = ack_cycle;
  endtask

  task automatic write_ts_rate(bit [31:0] value);
    bit [31:0] unused;
    longint request_cycle;
    longint ack_cycle;
    rate_change_begin(real'(value));
    csr_access(1'b1, REG_TS_RATE, value, unused, request_cycle, ack_cycle);
    rate_change_done();
  endtask

  task automatic write_shadow(int group, bit [4:0] place);
    csr_write(REG_SHADOW_MAP + 10'(group), {27'd0, place});
    shadow_map[group] = place;
  endtask

  // Entries to the moved groups must be kept out of the commit window, so the model applies the new map
  // to entries accepted after the acknowledge.
  task automatic commit_map();
    bit [31:0] unused;
    longint request_cycle;
    longint ack_cycle;
    model_event_t commit;
    csr_access(1'b1, REG_MAP_COMMIT, 32'd1, unused, request_cycle, ack_cycle);
    commit.kind = 0;
    commit.after = ack_cycle;
    commit.map = shadow_map;
    events.push_back(commit);
  endtask

  task automatic start_block();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_fall = cycle;
    model_reset();
    wait_cycles(60);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_port_live = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_rise = cycle;
    core_release = cycle;
    model_reset();

    // A read raised in the first reg_clk cycle after both resets waits out the core reset if it must,
    // and then returns the reset value.
    fork
      csr_expect(REG_TS_RATE, 32'd1200, "TS_RATE read in the first reg_clk cycle after reset");
      wait_ready_after_reset();
    join
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++) begin
      offer_permille[p] = 0;
    end
  endtask

  task automatic traffic(int permille);
    for (int p = 0; p < 4; p++) begin
      offer_permille[p] = permille;
    end
  endtask

  function automatic bit group_busy(bit [31:0] groups);
    for (int p = 0; p < 4; p++) begin
      if (presenting[p] && groups[current[p].slot[12:8]]) begin
        return 1'b1;
      end
      foreach (directed[p][i]) begin
        if (groups[directed[p][i].slot[12:8]]) begin
          return 1'b1;
        end
      end
    end
    foreach (pending[i]) begin
      if (groups[pending[i].slot[12:8]]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_groups_quiet(bit [31:0] groups);
    int waited;
    waited = 0;
    while (group_busy(groups)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("entries to blocked groups did not complete");
        finish_run();
      end
    end
  endtask

  function automatic bit nothing_outstanding();
    for (int p = 0; p < 4; p++) begin
      if (presenting[p] || directed[p].size() > 0) begin
        return 1'b0;
      end
    end
    return pending.size() == 0;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    stop_traffic();
    vrd_policy = 0;
    vrd_force_low = 1'b0;
    waited = 0;
    while (!nothing_outstanding()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d accepted entries got no verdict", pending.size()));
        foreach (pending[i]) begin
          if (i < 4) begin
            $display("  waiting: slot %03h port %0d tag %0d ts %08h accepted at %0d", pending[i].slot, pending[i].port,
                     pending[i].tag, pending[i].ts[31:0], pending[i].accepted);
          end
        end
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  task automatic check_top_counters();
    csr_expect(REG_CNT_RELEASED, 32'(count_released), "CNT_RELEASED");
    csr_expect(REG_CNT_EXPIRED, 32'(count_expired), "CNT_EXPIRED");
    csr_expect(REG_CNT_DISABLED, 32'(count_disabled), "CNT_DISABLED");
    csr_expect(REG_CNT_VERDICTS, 32'(count_lanes), "CNT_VERDICTS");
  endtask

  task automatic check_slice_counters();
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 4; c++) begin
        csr_expect(REG_SLICE_CNT + 10'(4 * s + c), 32'(slice_count[s][c]), $sformatf("SLICE_CNT[%0d][%0d]", s, c));
      end
    end
  endtask

  // A counter read under traffic returns the count of one cycle during the access, so the value must lie
  // between the bench's counts before the request and after the acknowledge. Slice counters run ahead of
  // the verdict port by at most the entries still waiting.
  task automatic check_counters_under_traffic();
    bit [31:0] data;
    longint lanes_before;
    longint slice_before;
    longint upper;
    longint request_cycle;
    longint ack_cycle;

    lanes_before = count_lanes;
    csr_access(1'b0, REG_CNT_VERDICTS, 32'd0, data, request_cycle, ack_cycle);
    if (data < 32'(lanes_before) || data > 32'(count_lanes)) begin
      fail($sformatf("CNT_VERDICTS reads %0d under traffic, expected %0d to %0d", data, lanes_before, count_lanes));
    end

    lanes_before = count_lanes;
    csr_access(1'b0, REG_CNT_RELEASED, 32'd0, data, request_cycle, ack_cycle);
    if (data < 32'(lanes_before) || data > 32'(accepted_total)) begin
      fail($sformatf("CNT_RELEASED reads %0d under traffic, expected %0d to %0d", data, lanes_before, accepted_total));
    end

    for (int s = 0; s < 8; s++) begin
      slice_before = slice_count[s][0];
      csr_access(1'b0, REG_SLICE_CNT + 10'(4 * s), 32'd0, data, request_cycle, ack_cycle);
      upper = slice_count[s][0] + pending.size();
      if (data < 32'(slice_before) || data > 32'(upper)) begin
        fail($sformatf("SLICE_CNT[%0d][0] reads %0d under traffic, expected %0d to %0d", s, data, slice_before, upper));
      end
    end
  endtask

  // newest_ts bounds once the block is quiet
  task automatic check_newest();
    bit [31:0] data;
    longint request_cycle;
    longint ack_cycle;
    real low;
    real high;
    real value;
    csr_access(1'b0, REG_NEWEST_TS, 32'd0, data, request_cycle, ack_cycle);
    low = released_ts_max;
    high = released_ts_max;
    if (key_low + timer_units(request_cycle, 1'b0) - rate_peak > low) begin
      low = key_low + timer_units(request_cycle, 1'b0) - rate_peak;
    end
    if (key_high + timer_units(ack_cycle, 1'b1) + rate_peak > high) begin
      high = key_high + timer_units(ack_cycle, 1'b1) + rate_peak;
    end
    value = real'(data);
    while (value < low - REAL_2_31) begin
      value += REAL_2_32;
    end
    if (value < low || value > high) begin
      fail($sformatf("NEWEST_TS reads %08h, expected between %.0f and %.0f", data, low, high));
    end
  endtask

  function automatic offer_t make_offer(bit [12:0] slot, longint ts, bit [31:0] qid, int expect_code = -1,
                                        int expect_version = -1, longint not_before = 0);
    offer_t offer;
    offer.slot = slot;
    offer.ts = ts;
    offer.qid = qid;
    offer.tag = -1;
    offer.expect_code = expect_code;
    offer.expect_version = expect_version;
    offer.not_before = not_before;
    return offer;
  endfunction

  task automatic send(int port, bit [12:0] slot, longint ts, bit [31:0] qid, int expect_code = -1,
                      int expect_version = -1, longint not_before = 0);
    directed[port].push_back(make_offer(slot, ts, qid, expect_code, expect_version, not_before));
  endtask

  function automatic longint now_ts();
    return ts_origin + cycle;
  endfunction

  function automatic void pending_to_orphans();
    foreach (pending[i]) begin
      orphans.push_back(pending[i]);
    end
    pending.delete();
  endfunction

  // TS_RATE written during the reset survives it, so the model keeps the rate that the write set
  function automatic void model_reset_keep_rate();
    real rate;
    rate = current_rate;
    model_reset();
    if (rate != 1200.0) begin
      rate_change_begin(rate);
    end
  endfunction

  task automatic wait_ready_after_reset();
    int waited;
    while (cycle < core_reset_rise + INIT_CYCLES) begin
      @(negedge core_clk);
    end
    waited = 0;
    while (!(ing_ready[0] && ing_ready[1] && ing_ready[2] && ing_ready[3])) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1200) begin
        fail("ingress ready did not rise after reset");
        finish_run();
      end
    end
    orphans.delete();
  endtask

  // runs

  task automatic run_full_load();
    longint first;
    longint window;
    cycle_limit = 9000;
    start_block();
    revisits = 1'b0;
    jitter = 96;
    traffic(1000);
    wait_cycles(300);
    window = 2000;
    first = accepted_total;
    $display("FIGURE power_window_start_ns %.0f", $realtime);
    wait_cycles(int'(window));
    $display("FIGURE power_window_end_ns %.0f", $realtime);
    $display("FIGURE entries_per_cycle %.3f", real'(accepted_total - first) / real'(window));
    drain();
    check_top_counters();
  endtask

  task automatic run_quarter_load();
    cycle_limit = 12000;
    start_block();
    jitter = 96;
    traffic(250);
    wait_cycles(300);
    $display("FIGURE power_window_start_ns %.0f", $realtime);
    wait_cycles(2700);
    $display("FIGURE power_window_end_ns %.0f", $realtime);
    check_counters_under_traffic();
    drain();
    check_top_counters();
    check_slice_counters();
  endtask

  task automatic run_idle();
    bit [31:0] data;
    bit [7:0] awake;
    cycle_limit = 8000;
    start_block();
    wait_cycles(100);
    $display("FIGURE power_window_start_ns %.0f", $realtime);
    wait_cycles(2900);
    $display("FIGURE power_window_end_ns %.0f", $realtime);

    // Every slice sleeps in idle. A scrub visit wakes a slice for a few cycles, so a slice fails only if
    // its clock enable reads high in all four reads.
    awake = 8'hFF;
    for (int k = 0; k < 4; k++) begin
      csr_read(REG_STATUS, data);
      awake &= data[15:8];
      wait_cycles(300);
    end
    if (awake != 8'h00) begin
      fail($sformatf("slice clock enables %02h stay high in idle", awake));
    end
    if (accepted_total != 0 || count_lanes != 0) begin
      fail("traffic seen in the idle run");
    end
    csr_expect(REG_ID, ID_VALUE, "ID");
    check_top_counters();
  endtask

  // Scrub tick, seen at the ports. newest_ts grows by TS_RATE on the tick, so a probe that trails newest_ts
  // by the window less half a step is judged late from the tick on. Port 0 sends one probe a cycle from
  // first_edge until the first late verdict. That probe is released at edge 2 and is the first to see the
  // stepped newest_ts, so the slices take the same tick at its edge 1. The tick is -1 if no probe flips.
  task automatic find_scrub_tick(longint first_edge, int count, output longint tick);
    longint ts;
    int sent;
    ts = now_ts() + 20000;
    send(0, 13'h0FF, ts, qid_counter, 1);
    drain();
    probe_ts = ts - UNITS_2_30 + 600;
    probe_first_late = -1;
    probe_last_kept = -1;
    sent = 0;
    while (probe_first_late < 0 && (sent < count || !nothing_outstanding())) begin
      if (directed[0].size() < 2 && sent < count) begin
        send(0, {5'(16 + (probe_slot / 256) % 8), 8'(probe_slot)}, probe_ts, qid_counter + 32'(1 + sent), -1, -1,
             first_edge + sent - 1);
        sent++;
        probe_slot++;
      end
      @(negedge core_clk);
    end
    drain();
    qid_counter += 32'(count + 1);
    tick = -1;
    if (probe_first_late >= 0 && probe_first_late == probe_last_kept + 1) begin
      tick = probe_first_late + 1;
    end
  endtask

  task automatic run_idle_latency();
    int waited;
    bit [12:0] slot;
    bit [31:0] data;
    longint base;
    longint ts;
    longint tick;
    longint next_tick;
    longint request_cycle;
    longint ack_cycle;
    int landed;
    int single;
    int reads;
    int chain_slice;
    bit near_tick;
    int isolated_latency;
    bit [5:0] word;
    cycle_limit = 30000;
    start_block();
    wait_cycles(200);

    // slot 105 twice, one release apart, to sleeping slice 1
    csr_read(REG_STATUS, data);
    if (data[9] !== 1'b0) begin
      fail($sformatf("bench error: slice 1 is not asleep before the router-age case (STATUS %08h)", data));
    end
    base = cycle + 2;
    ts = now_ts();
    send(0, 13'h000, ts, 32'd10, 1, 1, base);
    send(1, 13'h105, ts + 1, 32'd10, 1, 1, base);
    send(0, 13'h105, ts + 2, 32'd11, 1, 2, base + 1);
    drain();

    // The slice wakes while its entries are still in the pool, so the heads meet only behind a busy lane.
    // Slot 10D takes lane 1 of slice 1 for a cycle, slot 209 does the same on slice 2, and the older 105
    // and 20D entries then meet younger ones for their slots at the head of another FIFO.
    base = cycle + 2;
    ts = now_ts();
    send(0, 13'h10D, ts, 32'd10, 1, 1, base);
    send(1, 13'h105, ts + 1, 32'd20, 1, 3, base);
    send(2, 13'h209, ts + 2, 32'd10, 1, 1, base);
    send(3, 13'h20D, ts + 3, 32'd10, 1, 1, base);
    send(0, 13'h105, ts + 4, 32'd21, 1, 4, base + 1);
    send(1, 13'h20D, ts + 5, 32'd11, 1, 2, base + 1);
    drain();

    // two entries for one word read in consecutive cycles
    base = cycle + 2;
    ts = now_ts();
    send(0, 13'h001, ts, 32'd5, 1, 1, base);
    send(1, 13'h001, ts + 1, 32'd5, 3, 1, base);
    drain();
    latency_max = 0;
    wait_cycles(60);
    for (int i = 0; i < 32; i++) begin
      slot = {5'(i % 8 + 8 * $urandom_range(0, 3)), 8'($urandom_range(0, 255))};
      send(i % 4, slot, now_ts(), qid_counter + 32'(i));
      waited = 0;
      while (!nothing_outstanding()) begin
        @(negedge core_clk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("isolated entry to slot %03h got no verdict", slot));
          finish_run();
        end
      end
      wait_cycles(40 + $urandom_range(0, 20));
    end
    $display("FIGURE idle_latency_cycles %0d", latency_max);
    isolated_latency = latency_max;

    // scrub tick
    find_scrub_tick(cycle + 2, 1100, tick);
    if (tick < 0) begin
      fail($sformatf("bench error: the scrub tick was not found (first late probe %0d, last kept %0d)", probe_first_late, probe_last_kept));
      finish_run();
    end
    $display("idle_latency: scrub tick at cycle %0d, %0d cycles after reset ended", tick, tick - core_release);

    // A tick at least 400 cycles ahead, and the word that every bank's scrub pointer reaches on it, counting
    // ticks from the end of reset. That word is written in every bank now and left 5.5 epochs behind by
    // stepping newest_ts forward, so each bank's scrub must clear it at that tick.
    tick += 1024 * ((cycle + 400 - tick) / 1024 + 1);
    word = 6'((tick - core_release) / 1024 - 1);
    ts = now_ts();
    for (int k = 0; k < 32; k++) begin
      send(k % 4, {2'd0, 3'(k / 4), word, 2'(k % 4)}, ts + k, qid_counter + 32'(k), 1);
    end
    drain();
    for (int step = 0; step < 4; step++) begin
      ts = longint'(released_ts_max) + UNITS_2_28 * 11 / 8;
      send(step % 4, {5'd24, 8'(step)}, ts, qid_counter + 32'(200 + step), 1);
      drain();
    end
    ts_origin = longint'(released_ts_max) + 100 - cycle;

    // One isolated entry to each sleeping slice, one cycle apart, so that the tick lands at edges 2 to 9 of
    // them. At edge 7 or 8 the slice's banks are still scrubbing when its count empties, so its root gate
    // skips one edge and the slice holds the scrub for that cycle.
    ts = now_ts();
    for (int s = 7; s >= 0; s--) begin
      send(s % 4, {5'(s + 8), 8'(8'hA0 + s)}, ts + 7 - s, qid_counter + 32'(64 + s), -1, -1, tick - (2 + s) - 1);
    end
    drain();
    landed = 0;
    for (int s = 0; s < 8; s++) begin
      slot = {5'(s + 8), 8'(8'hA0 + s)};
      if (slot_latency[slot] != isolated_latency) begin
        fail($sformatf("entry to slice %0d beside the scrub tick took %0d cycles, not the isolated %0d", s, slot_latency[slot], isolated_latency));
      end else if (tick - slot_accepted[slot] == 7 || tick - slot_accepted[slot] == 8) begin
        landed++;
      end
    end
    $display("idle_latency: the scrub tick reached %0d slices at edge 7 or 8 of an isolated entry", landed);
    if (landed == 0) begin
      fail("no isolated entry met the scrub tick at edge 7 or 8");
    end

    // the word of every bank, cleared by its scrub whether the slice held it or not
    ts = now_ts();
    for (int k = 0; k < 32; k++) begin
      send(k % 4, {2'd0, 3'(k / 4), word, 2'(k % 4)}, ts + k, qid_counter + 32'(k), 1, 1);
    end
    drain();
    qid_counter += 32'd100;

    // The tick one period on must come where the first one predicts, which shows that the tick above fell
    // where the entries were placed.
    find_scrub_tick(tick + 1024 - 8, 12, next_tick);
    if (next_tick != tick + 1024) begin
      fail($sformatf("scrub tick at cycle %0d, expected %0d from the tick at %0d", next_tick, tick + 1024, tick));
    end

    // Slice enables. An isolated entry opens its slice's root gate for edges 4 to 9 only, so entries taken six
    // cycles apart by the eight slices in turn hand the enable on from slice to slice, and a STATUS read sees
    // at most one slice awake. Each pass starts the chain at another slice and moves it against the read one
    // cycle at a time, so that every slice is read in the cycle after its window. A read near a scrub tick,
    // which wakes every slice, is left out.
    single = 0;
    reads = 0;
    for (int rotation = 0; rotation < 8; rotation++) begin
      for (int shift = 0; shift < 12; shift++) begin
        @(negedge reg_clk);
        base = cycle + 1 + shift;
        ts = now_ts();
        for (int position = 0; position < 8; position++) begin
          chain_slice = (rotation + position) % 8;
          send(position % 4, {2'd3, 3'(chain_slice), 8'(12 * rotation + shift)}, ts + position, qid_counter + 32'(position), -1, -1,
               base + 6 * position - 1);
        end
        qid_counter += 32'd8;
        csr_access(1'b0, REG_STATUS, 32'd0, data, request_cycle, ack_cycle);
        near_tick = 1'b0;
        for (longint other = tick; other < ack_cycle + 1024; other += 1024) begin
          if (other + 16 >= request_cycle && other - 4 <= ack_cycle) begin
            near_tick = 1'b1;
          end
        end
        if (!near_tick) begin
          reads++;
          if ($countones(data[15:8]) > 1) begin
            fail($sformatf("STATUS reads slice enables %08b during a chain of isolated entries six cycles apart", data[15:8]));
          end
          if ($countones(data[15:8]) == 1) begin
            single++;
          end
        end
        drain();
      end
    end
    $display("idle_latency: %0d of %0d STATUS reads during a chain saw one slice awake", single, reads);
    if (reads < 48) begin
      fail($sformatf("bench error: only %0d STATUS reads of the chain were clear of a scrub tick", reads));
    end
    scrub_enables(tick);
    check_top_counters();
  endtask

  // Enables after a scrub tick. Every bank takes the tick alike, and busy covers the scrub's read, compare
  // and write buffer, so a slice whose scrub clears a word keeps its root gate open over the same edges
  // whichever of its banks holds that word. After a fresh core reset, ticks 2 to 17 visit words 1 to 16.
  // For each of them slices 0 to 3 get a stale word in one bank (another bank at every tick), slice 4 in
  // all four banks, slice 7 in two, and slices 5 and 6 in none. One STATUS read per tick is raised at the
  // first reg_clk edge from six cycles before it. reg_clk drifts against the ticks, so the reads sample
  // different points of the wake window, and each must show equal enables within each of the two groups.
  task automatic scrub_enables(longint known_tick);
    localparam int TICKS = 16;
    localparam bit [7:0] CLEARING = 8'b1001_1111;
    longint phase;
    longint tick;
    longint ts;
    longint request_cycle;
    longint ack_cycle;
    int tail_reads;
    bit [31:0] data;
    bit [31:0] qid;
    bit stale [TICKS][8][4];
    bit [7:0] awake;

    phase = (known_tick - core_release) % 1024;
    start_block();
    cycle_limit = core_release + 1024 * (TICKS + 2) + 3000;
    for (int j = 0; j < TICKS; j++) begin
      for (int slice = 0; slice < 8; slice++) begin
        for (int bank = 0; bank < 4; bank++) begin
          case (slice)
            0, 1, 2, 3: stale[j][slice][bank] = bank == (slice + j) % 4;
            4: stale[j][slice][bank] = 1'b1;
            7: stale[j][slice][bank] = bank == j % 4 || bank == (j + 1) % 4;
            default: stale[j][slice][bank] = 1'b0;
          endcase
        end
      end
    end

    // stale words, then newest_ts 5.5 epochs on, then fresh words
    ts = now_ts();
    for (int j = 0; j < TICKS; j++) begin
      for (int slice = 0; slice < 8; slice++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (stale[j][slice][bank]) begin
            send(bank, bank_word_slot(slice, bank, j + 1), ts, qid_counter + 32'(32 * j + 4 * slice + bank), 1, 1);
          end
        end
      end
    end
    drain();
    for (int step = 0; step < 4; step++) begin
      ts = longint'(released_ts_max) + UNITS_2_28 * 11 / 8;
      send(step % 4, {5'd25, 8'(step)}, ts, qid_counter + 32'(1024 + step), 1, 1);
      drain();
    end
    ts_origin = longint'(released_ts_max) + 100 - cycle;
    ts = now_ts();
    for (int j = 0; j < TICKS; j++) begin
      for (int slice = 0; slice < 8; slice++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (!stale[j][slice][bank]) begin
            send(bank, bank_word_slot(slice, bank, j + 1), ts, qid_counter + 32'(32 * j + 4 * slice + bank), 1, 1);
          end
        end
      end
    end
    drain();
    if (cycle > core_release + 2048 + phase - 100) begin
      fail("bench error: the words for the scrub enable reads were not ready before tick 2");
    end

    tail_reads = 0;
    for (int j = 0; j < TICKS; j++) begin
      tick = core_release + 1024 * (j + 2) + phase;
      wait_cycles(int'(tick - 6 - cycle));
      csr_access(1'b0, REG_STATUS, 32'd0, data, request_cycle, ack_cycle);
      awake = data[15:8];
      $display("idle_latency: STATUS read raised %0d cycles after scrub tick %0d sees enables %08b", request_cycle - tick, j + 2, awake);
      if ((awake & CLEARING) != 8'h00 && (awake & CLEARING) != CLEARING) begin
        fail($sformatf("slices whose scrubs clear a word show enables %08b at tick %0d", awake & CLEARING, j + 2));
      end
      if ((awake & ~CLEARING) != 8'h00 && (awake & ~CLEARING) != ~CLEARING) begin
        fail($sformatf("slices whose scrubs clear nothing show enables %08b at tick %0d", awake & ~CLEARING, j + 2));
      end
      if ((awake & CLEARING) == CLEARING && (awake & ~CLEARING) == 8'h00) begin
        tail_reads++;
      end
    end
    $display("idle_latency: %0d of %0d reads fell where only the clearing scrubs keep their slices awake", tail_reads, TICKS);
    if (tail_reads == 0) begin
      fail("bench error: no STATUS read fell where only the clearing scrubs keep their slices awake");
    end

    // Every stale word now reads as never written, and every fresh one as written.
    ts = now_ts();
    for (int j = 0; j < TICKS; j++) begin
      for (int slice = 0; slice < 8; slice++) begin
        for (int bank = 0; bank < 4; bank++) begin
          qid = qid_counter + 32'(32 * j + 4 * slice + bank);
          send(bank, bank_word_slot(slice, bank, j + 1), ts, qid, stale[j][slice][bank] ? 1 : 3, 1);
        end
      end
    end
    drain();
    qid_counter += 32'd2048;
  endtask

  task automatic run_same_slot();
    longint ts;
    longint base;
    bit [12:0] slot;
    bit [12:0] other;
    bit [31:0] qid;
    cycle_limit = 12000;
    start_block();
    ts = now_ts();
    slot = 13'h123;

    // Slots 001 and 005 share bank 1 of slice 0 from different lanes. Bank 1 reads 001, 005 and 001 in
    // consecutive cycles, so the second 001 entry finds the first one's write still in the write buffer.
    base = cycle + 4;
    send(0, 13'h001, ts + 1, 32'd5, 1, 1, base);
    send(1, 13'h005, ts + 2, 32'd5, 1, 1, base);
    send(2, 13'h001, ts + 3, 32'd5, 3, 1, base);
    drain();
    ts += 10;

    // gaps of 0 to 3 cycles on one port, then across ports
    base = cycle + 4;
    qid = 32'd100;
    for (int gap = 0; gap < 4; gap++) begin
      for (int k = 0; k < 3; k++) begin
        ts += 10;
        qid += 1;
        send(0, slot, ts, qid, 1, -1, base);
        base += gap + 1;
      end
    end
    for (int gap = 0; gap < 4; gap++) begin
      ts += 10;
      qid += 1;
      send(gap % 4, slot, ts, qid, 1, -1, base);
      base += gap + 1;
      ts += 10;
      qid += 1;
      send((gap + 1) % 4, slot, ts, qid, 1, -1, base);
      base += gap + 1;
    end
    drain();

    // four entries to one word 0, 1 and 2 cycles apart in every bank of every slice, four words at a time
    for (int c = 0; c < 32; c++) begin
      other = {2'(c % 4), 3'(c / 4), 5'(c + 1), 1'((c / 2) % 2), 2'(c % 4)};
      if (c % 4 == 0) begin
        base = cycle + 4;
      end
      for (int k = 0; k < 4; k++) begin
        ts += 1;
        qid += 1;
        send(c % 4, other, ts, qid, 1, k + 1, base + k * (k + 1) / 2);
      end
      if (c % 4 == 3) begin
        drain();
      end
    end

    // one cycle, four ports, equal and distinct timestamps
    base = cycle + 4;
    ts += 100;
    send(0, slot, ts, qid + 1, -1, -1, base);
    send(1, slot, ts, qid + 2, -1, -1, base);
    send(2, slot, ts + 5, qid + 3, -1, -1, base);
    send(3, slot, ts + 1, qid + 1, -1, -1, base);
    qid += 3;
    drain();

    // each verdict kind, far enough apart that the order is fixed
    ts += 100;
    qid += 10;
    send(1, slot, ts + 500, qid, 1);
    wait_cycles(40);
    send(2, slot, ts + 100, qid + 1, 2);
    wait_cycles(40);
    send(3, slot, ts + 600, qid, 3);
    wait_cycles(40);
    send(0, slot, ts + 700, qid - 5, 4);
    wait_cycles(40);
    send(0, slot, ts + 800, qid + 7, 1);
    ts += 800;
    qid += 7;
    drain();

    // version wrap on one slot
    other = 13'h0A6;
    base = cycle + 4;
    for (int k = 0; k < 260; k++) begin
      ts += 3;
      qid += 1;
      send(1, other, ts, qid, 1, (k % 255) + 1, base + k);
    end
    drain();

    // both lanes of one slice asking for one bank
    slot_choices.delete();
    for (int k = 0; k < 4; k++) begin
      slot_choices.push_back({5'd3, 3'(k), 2'd0, 1'b0, 2'd2});
      slot_choices.push_back({5'd3, 3'(k), 2'd0, 1'b1, 2'd2});
    end
    slot_choices.push_back(13'h123);
    slot_choices.push_back(13'h0A6);
    slot_pattern = 2;
    ts_origin = ts - cycle + 100;
    for (int p = 0; p < 4; p++) begin
      last_ts[p] = 0;
    end
    jitter = 40;
    traffic(1000);
    wait_cycles(800);
    drain();

    for (int c = 1; c <= 4; c++) begin
      if (code_seen[c] == 0) begin
        fail($sformatf("no verdict with code %0d in the same-slot run", c));
      end
    end
    if (version_wraps == 0) begin
      fail("no version wrap from 255 to 1 seen");
    end
    $display("same-slot verdicts: accepted %0d, late %0d, duplicate %0d, reordered %0d, version wraps %0d",
             code_seen[1], code_seen[2], code_seen[3], code_seen[4], version_wraps);
    check_top_counters();
    check_slice_counters();

    // scrubs of a bank kept busy, after a fresh reset
    start_block();
    busy_bank_scrubs();
    check_top_counters();
    check_slice_counters();
  endtask

  // Each port sends to one lane of one of two slices, lane 0 alternating between banks 0 and 1 and lane 1
  // between banks 2 and 3, so every bank sees at most one read and one write in two cycles. With equal
  // timestamps the merge ties to the lower port, so release lane r always carries port r and both slices can
  // take two entries every cycle. We count entries accepted at the four ports over a window with equal
  // timestamps (checked), then over one with jitter between the ports and each slot sent twice in a row, which
  // puts two entries for one word into different router queues (reported).
  task automatic run_peak();
    longint first;
    longint window;
    real rate;
    longint base;
    longint ts;
    bit [12:0] bank_slots [4];
    bit [12:0] bank_slots_two [8];
    cycle_limit = 12000;
    start_block();

    // Sixteen accepts on bank 1 of slice 0 with no gap keep the bank reading and the write buffer full,
    // then one duplicate per slot shows that no write was lost.
    bank_slots = '{13'h001, 13'h005, 13'h009, 13'h00D};
    base = cycle + 4;
    ts = now_ts();
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, bank_slots[p], ts + 4 * k + p, 32'(20 + 4 * k + p), 1, k + 1, base + k);
      end
    end
    drain();
    base = cycle + 4;
    for (int p = 0; p < 4; p++) begin
      send(p, bank_slots[p], ts + 100 + p, 32'(32 + p), 3, 4, base);
    end
    drain();

    // Both lanes of slice 6 send duplicates to bank 1. Duplicates write nothing, so with the lanes taking
    // turns the bank reads in every cycle.
    ts = now_ts();
    for (int k = 0; k < 8; k++) begin
      bank_slots_two[k] = {2'd0, 3'd6, 3'(k % 4), 1'(k / 4), 2'b01};
      send(k % 4, bank_slots_two[k], ts + k, 32'd7, 1, 1);
    end
    drain();
    ts = now_ts();
    for (int n = 0; n < 160; n++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, bank_slots_two[4 * (p / 2) + (n + 2 * p) % 4], ts + 4 * n + p, 32'd7, 3, 1);
      end
    end
    wait_cycles(100);
    latency_max = 0;
    first = accepted_total;
    wait_cycles(300);
    rate = real'(accepted_total - first) / 300.0;
    $display("peak: duplicates from both lanes of slice 6 on bank 1: %.3f entries per cycle, latency up to %0d cycles",
             rate, latency_max);
    if (rate < 0.95) begin
      fail($sformatf("two lanes on one bank carry %.3f entries per cycle, below 0.95", rate));
    end
    drain();
    slot_pattern = 1;
    window = 600;
    for (int pair = 0; pair < 4; pair++) begin
      peak_slices[0] = (2 * pair + 2) % 8;
      peak_slices[1] = (2 * pair + 5) % 8;
      peak_repeat = 1'b0;
      jitter = 0;
      traffic(1000);
      wait_cycles(100);
      first = accepted_total;
      wait_cycles(int'(window));
      rate = real'(accepted_total - first) / real'(window);
      $display("peak: slices %0d and %0d at two lanes each, equal timestamps: %.3f entries per cycle",
               peak_slices[0], peak_slices[1], rate);
      if (rate < 3.96) begin
        fail($sformatf("peak rate %.3f entries per cycle is below 3.96", rate));
      end

      peak_repeat = 1'b1;
      jitter = 8;
      wait_cycles(100);
      first = accepted_total;
      wait_cycles(int'(window));
      rate = real'(accepted_total - first) / real'(window);
      $display("peak: slices %0d and %0d, timestamps 0 to 8 apart, slots in pairs: %.3f entries per cycle",
               peak_slices[0], peak_slices[1], rate);
      drain();
    end

    lane_turns();
    check_top_counters();
    check_slice_counters();
  endtask

  // verdict gap in front of one watched entry
  bit [12:0] turn_slot;
  bit turn_watch = 1'b0;
  longint turn_gap = -1;
  longint turn_last_word = 0;

  always @(negedge core_clk) begin
    if (vrd_valid && vrd_ready) begin
      for (int k = 0; k < 4; k++) begin
        if (turn_watch && vrd_data[32 * k +: 3] != 3'd0 && vrd_data[32 * k + 11 +: 13] == turn_slot) begin
          turn_gap = (k > 0) ? 0 : cycle - turn_last_word;
          turn_watch = 1'b0;
        end
      end
      turn_last_word = cycle;
    end
  end

  // Lane 0 of slice 0 is kept backed up with duplicates for bank 1 while one duplicate for bank 1 arrives
  // on lane 1 in the middle of the stream. The lanes take turns on the bank, so the lane 1 entry is judged
  // within two cycles of reaching its head, long before the lane 0 entries ahead of it in ticket order,
  // and it must leave the verdict port with the verdict before it or one or two cycles later.
  task automatic lane_turns();
    bit [12:0] lane0_slots [16];
    bit [31:0] qids [17];
    longint ts;
    int sent;
    bit turn_sent;

    // new words, each with a quote ID just above the one stored
    for (int j = 0; j < 16; j++) begin
      lane0_slots[j] = bank_word_slot(0, 1, 192 + 2 * j);
    end
    turn_slot = bank_word_slot(0, 1, 193);
    ts = now_ts() + 100;
    for (int j = 0; j < 17; j++) begin
      qids[j] = {8'd0, model_word[location(j < 16 ? lane0_slots[j] : turn_slot)][55:32] + 24'd5};
      send(j % 4, j < 16 ? lane0_slots[j] : turn_slot, ts, qids[j], 1);
    end
    drain();

    ts = now_ts() + 100;
    sent = 0;
    turn_sent = 1'b0;
    while (sent < 120) begin
      for (int p = 0; p < 2; p++) begin
        if (directed[p].size() < 2) begin
          send(p, lane0_slots[sent % 16], ts + sent, qids[sent % 16], 3);
          sent++;
        end
      end
      if (sent >= 40 && !turn_sent) begin
        turn_sent = 1'b1;
        turn_watch = 1'b1;
        send(2, turn_slot, ts + sent, qids[16], 3);
      end
      @(negedge core_clk);
    end
    drain();
    $display("peak: lane 1 entry behind a backed-up lane 0 on one bank left %0d cycles after the verdict before it",
             turn_gap);
    if (turn_watch || turn_gap < 0 || turn_gap > 2) begin
      fail($sformatf("lane 1 entry on a bank that lane 0 keeps busy left %0d cycles after the verdict before it", turn_gap));
    end
  endtask

  task automatic run_csr();
    bit [31:0] data;
    longint ts;
    longint accepted_before;
    bit [4:0] place_0;
    bit [4:0] place_1;
    cycle_limit = 30000;
    start_block();

    // reset values
    csr_expect(REG_ID, ID_VALUE, "ID");
    csr_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[4] !== 1'b0 || data[31:16] !== 16'd0) begin
      fail($sformatf("STATUS reads %08h after reset", data));
    end
    csr_expect(REG_SLICE_EN, 32'hFF, "SLICE_EN");
    csr_expect(REG_TS_RATE, 32'd1200, "TS_RATE");
    csr_expect(REG_NEWEST_TS, 32'd0, "NEWEST_TS");
    for (int g = 0; g < 32; g += 7) begin
      csr_expect(REG_ACTIVE_MAP + 10'(g), {27'd0, g[2:0], g[4:3]}, $sformatf("ACTIVE_MAP[%0d]", g));
      csr_expect(REG_SHADOW_MAP + 10'(g), {27'd0, g[2:0], g[4:3]}, $sformatf("SHADOW_MAP[%0d]", g));
    end
    csr_expect(10'h006, 32'd0, "unmapped word 006");
    csr_expect(10'h3FF, 32'd0, "unmapped word 3FF");
    csr_write(REG_ID, 32'h1234_5678);
    csr_expect(REG_ID, ID_VALUE, "ID after a write");
    csr_write(10'h3FE, 32'hFFFF_FFFF);
    csr_write(REG_MAP_COMMIT, 32'd0);

    // state words in bank 1 of group 0
    ts = now_ts();
    for (int k = 0; k < 8; k++) begin
      send(k % 4, 13'h001 + 13'(4 * k), ts + k, 32'd5, 1, 1);
    end
    drain();

    // Swap groups 0 and 8 with the verdict port held. Entries for group 2 use up every ticket, so the
    // burst of duplicates for group 0 still sits in the pool when the commit starts, and the commit must
    // wait for the verdict port before it can drain them under the old map.
    write_shadow(0, 5'b00001);
    write_shadow(8, 5'b00000);
    vrd_force_low = 1'b1;
    ts = now_ts();
    for (int k = 0; k < 60; k++) begin
      send(k % 4, {5'd2, 8'(k)}, ts + k, 32'd9, 1, 1);
    end
    for (int k = 0; k < 8; k++) begin
      send(k % 4, 13'h001 + 13'(4 * k), ts + 100 + k, 32'd5, 3, 1);
    end
    accepted_before = accepted_total;
    while (accepted_total - accepted_before < 68) begin
      wait_cycles(1);
    end
    fork
      commit_map();
      begin
        wait_cycles(400);
        if (csr_ack) begin
          fail("map commit acknowledged while its drain waits for a held verdict port");
        end
        vrd_force_low = 1'b0;
      end
    join
    csr_expect(REG_ACTIVE_MAP + 10'd0, 32'd1, "ACTIVE_MAP[0] after the swap with 8");
    csr_expect(REG_ACTIVE_MAP + 10'd8, 32'd0, "ACTIVE_MAP[8] after the swap with 0");
    vrd_force_low = 1'b0;
    drain();
    send(0, 13'h001, now_ts() + 10, 32'd5, 1, 1);
    send(1, 13'h801, now_ts() + 10, 32'd5, 1, 1);
    drain();

    // slice enables under traffic
    jitter = 64;
    traffic(700);
    wait_cycles(200);
    write_slice_enable(8'hF5);
    csr_expect(REG_SLICE_EN, 32'hF5, "SLICE_EN");
    wait_cycles(300);
    write_slice_enable(8'hFF);
    wait_cycles(200);

    // timestamp rate under traffic
    write_ts_rate(32'd2500);
    csr_expect(REG_TS_RATE, 32'd2500, "TS_RATE");

    // swap groups 0 and 1 under traffic
    send(0, 13'h000, now_ts() + 200, 32'd50);
    send(1, 13'h000, now_ts() + 400, 32'd60, -1, -1, cycle + 40);
    send(2, 13'h100, now_ts() + 300, 32'd70);
    send(3, 13'h1FF, now_ts() + 300, 32'd80);
    blocked_groups = 32'h3;
    wait_groups_quiet(32'h3);
    place_0 = shadow_map[0];
    place_1 = shadow_map[1];
    write_shadow(0, place_1);
    write_shadow(1, place_0);
    csr_expect(REG_SHADOW_MAP + 10'd0, {27'd0, place_1}, "SHADOW_MAP[0]");
    csr_expect(REG_ACTIVE_MAP + 10'd0, {27'd0, place_0}, "ACTIVE_MAP[0] before the commit");
    commit_map();
    csr_expect(REG_ACTIVE_MAP + 10'd0, {27'd0, place_1}, "ACTIVE_MAP[0]");
    csr_expect(REG_ACTIVE_MAP + 10'd1, {27'd0, place_0}, "ACTIVE_MAP[1]");
    send(0, 13'h000, now_ts() + 200, 32'd40, 1, 1);
    send(1, 13'h100, now_ts() + 200, 32'd90, 1, 1);
    send(2, 13'h1FF, now_ts() + 200, 32'd10, 1, 1);
    wait_cycles(100);
    blocked_groups = 32'h0;
    wait_cycles(300);

    drain();

    // every group moves, each shadow entry and the whole active map read back
    for (int g = 0; g < 32; g++) begin
      place_0 = 5'((g * 13 + 7) % 32);
      write_shadow(g, place_0);
      csr_expect(REG_SHADOW_MAP + 10'(g), {27'd0, place_0}, $sformatf("SHADOW_MAP[%0d]", g));
    end
    commit_map();
    for (int g = 0; g < 32; g++) begin
      csr_expect(REG_ACTIVE_MAP + 10'(g), {27'd0, shadow_map[g]}, $sformatf("ACTIVE_MAP[%0d] after moving every group", g));
    end
    traffic(700);
    wait_cycles(300);
    drain();

    csr_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[4] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h after traffic", data));
    end
    check_newest();
    check_top_counters();
    check_slice_counters();
  endtask

  task automatic run_core_reset();
    bit [12:0] slots [8];
    bit [31:0] data;
    bit [31:0] unused;
    bit [31:0] value;
    longint request_cycle;
    longint ack_cycle;
    string kept;
    string cleared;
    string acknowledged_first;
    cycle_limit = 32000;
    start_block();

    // a word in every slice, then a one-cycle reset while they sleep
    for (int s = 0; s < 8; s++) begin
      slots[s] = {5'(s + 8), 8'(17 * s)};
      send(s % 4, slots[s], now_ts() + 10, 32'd500 + 32'(s));
      send(s % 4, slots[s], now_ts() + 20, 32'd600 + 32'(s));
    end
    drain();
    write_ts_rate(32'd2000);
    wait_cycles(120);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_fall = cycle;
    pending_to_orphans();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_rise = cycle;
    core_release = cycle;
    model_reset();

    // First accesses after the pulse. Ready may stay high until the fourth edge after the fall, so the
    // entries wait at the pins from then on and must be taken as ready rises, finding every word cleared.
    for (int s = 0; s < 8; s++) begin
      send(s % 4, slots[s], now_ts() + 10, 32'd400 + 32'(s), 1, 1, core_reset_fall + 4);
    end
    fork
      begin
        csr_expect(REG_TS_RATE, 32'd1200, "TS_RATE read in the first reg_clk cycle after a core reset");
        csr_access(1'b0, REG_STATUS, 32'd0, data, request_cycle, ack_cycle);
        if (ack_cycle < core_reset_rise + INIT_CYCLES && data[0] !== 1'b0) begin
          fail($sformatf("STATUS reads %08h during the init sweep", data));
        end
      end
      begin
        while (cycle < core_reset_fall + 5) begin
          @(negedge core_clk);
        end
        for (int p = 0; p < 4; p++) begin
          watch_first[p] = 1'b1;
        end
      end
    join
    wait_ready_after_reset();
    drain();

    // a longer reset in mid-traffic, with a register write waiting on it
    write_slice_enable(8'h7F);
    write_ts_rate(32'd1500);
    jitter = 64;
    traffic(1000);
    wait_cycles(400);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_fall = cycle;
    pending_to_orphans();
    wait_cycles(10);
    fork
      begin
        rate_change_begin(3333.0);
        csr_access(1'b1, REG_TS_RATE, 32'd3333, unused, request_cycle, ack_cycle);
        rate_change_done();
      end
      begin
        wait_cycles(30);
        core_rst_n = 1'b1;
        core_reset_rise = cycle;
        core_release = cycle;
        model_reset_keep_rate();
        for (int p = 0; p < 4; p++) begin
          watch_first[p] = 1'b1;
        end
      end
    join
    wait_ready_after_reset();
    csr_expect(REG_TS_RATE, 32'd3333, "TS_RATE written during core reset");
    csr_expect(REG_SLICE_EN, 32'hFF, "SLICE_EN after core reset");
    wait_cycles(300);
    drain();
    check_top_counters();
    check_slice_counters();

    // A one-cycle core reset falls d core cycles after a TS_RATE write is raised. The write is either carried
    // out after the reset or acknowledged with the reset value left in place. A write acknowledged before
    // the reset falls is cleared by it.
    kept = "";
    cleared = "";
    acknowledged_first = "";
    for (int d = 0; d < 60; d++) begin
      value = 32'd2000 + 32'(d);
      csr_raise(1'b1, REG_TS_RATE, value, request_cycle);
      @(negedge core_clk);
      while (cycle < request_cycle + d) begin
        @(negedge core_clk);
      end
      core_rst_n = 1'b0;
      core_reset_fall = cycle;
      pending_to_orphans();
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_reset_rise = cycle;
      core_release = cycle;
      model_reset();
      csr_complete(REG_TS_RATE, data, ack_cycle);
      ack_cycle = ack_rise_cycle;
      csr_read(REG_TS_RATE, data);
      if (data == value && ack_cycle < core_reset_fall) begin
        fail($sformatf("TS_RATE write acknowledged before a core reset %0d cycles after its request still reads %0d", d, data));
      end
      if (data == value) begin
        rate_change_begin(real'(value));
        rate_change_done();
        kept = {kept, $sformatf(" %0d", d)};
      end else if (data != 32'd1200) begin
        fail($sformatf("TS_RATE reads %0d after a core reset %0d cycles into a write of %0d", data, d, value));
      end else if (ack_cycle < core_reset_fall) begin
        acknowledged_first = {acknowledged_first, $sformatf(" %0d", d)};
      end else begin
        cleared = {cleared, $sformatf(" %0d", d)};
      end
      wait_ready_after_reset();
    end
    $display("core reset sweep: write carried out after the reset for d =%s", kept);
    $display("core reset sweep: write acknowledged after the reset and cleared for d =%s", cleared);
    $display("core reset sweep: write acknowledged before the reset for d =%s", acknowledged_first);
    write_ts_rate(32'd1200);
    traffic(500);
    wait_cycles(300);
    drain();
    check_top_counters();
    check_slice_counters();
  endtask

  task automatic run_reg_reset();
    bit [31:0] data;
    model_event_t commit;
    longint request_cycle;
    longint ack_cycle;
    int lead;
    bit held;
    bit [4:0] place;
    bit [4:0] previous;
    cycle_limit = 15000;
    start_block();
    write_ts_rate(32'd1300);
    jitter = 64;
    traffic(1000);
    send(0, 13'h200, now_ts() + 100, 32'd5);
    send(1, 13'h300, now_ts() + 100, 32'd6);
    send(2, 13'h200, now_ts() + 300, 32'd7, -1, -1, cycle + 30);
    blocked_groups = 32'h0000_000C;
    wait_groups_quiet(32'h0000_000C);
    write_shadow(2, 5'b01100);
    write_shadow(3, 5'b01000);

    // hold the verdict port until the block backs up, then start a commit that cannot finish
    vrd_force_low = 1'b1;
    wait_cycles(200);
    @(negedge reg_clk);
    csr_we = 1'b1;
    csr_addr = REG_MAP_COMMIT;
    csr_wdata = 32'd1;
    csr_req = 1'b1;
    repeat (20) begin
      @(negedge reg_clk);
      if (csr_ack) begin
        fail("commit finished under a held verdict port, so the reg reset does not fall mid-access");
      end
    end

    // reg reset with the host dropping its request
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    repeat (5) @(negedge reg_clk);
    if (csr_ack !== 1'b0 || csr_rdata !== 32'd0) begin
      fail($sformatf("reg reset leaves csr_ack %b csr_rdata %08h", csr_ack, csr_rdata));
    end
    reg_rst_n = 1'b1;

    // an access in the first reg_clk cycle after reset, while the old commit still waits
    fork
      begin
        csr_access(1'b0, REG_ID, 32'd0, data, request_cycle, ack_cycle);
        if (data !== ID_VALUE) begin
          fail($sformatf("first access after reg reset reads %08h, expected the ID", data));
        end
      end
      begin
        repeat (30) @(negedge reg_clk);
        vrd_force_low = 1'b0;
      end
    join
    csr_access(1'b0, REG_ACTIVE_MAP + 10'd2, 32'd0, data, request_cycle, ack_cycle);
    if (data !== 32'd12) begin
      fail($sformatf("ACTIVE_MAP[2] reads %08h after the interrupted commit, expected 0000000c", data));
    end
    commit.kind = 0;
    commit.after = ack_cycle;
    commit.map = shadow_map;
    events.push_back(commit);
    csr_expect(REG_ACTIVE_MAP + 10'd3, 32'd8, "ACTIVE_MAP[3]");
    csr_expect(REG_TS_RATE, 32'd1300, "TS_RATE after reg reset");
    send(0, 13'h200, now_ts() + 100, 32'd1, 1, 1);
    send(1, 13'h300, now_ts() + 100, 32'd1, 1, 1);
    wait_cycles(100);
    blocked_groups = 32'h0;
    wait_cycles(300);

    // A write raised during a reg reset and held as it ends is a new access, taken in the first cycle.
    rate_change_begin(1400.0);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    csr_raise(1'b1, REG_TS_RATE, 32'd1400, request_cycle);
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_complete(REG_TS_RATE, data, ack_cycle);
    rate_change_done();
    csr_expect(REG_TS_RATE, 32'd1400, "TS_RATE written by a request held across a reg reset");

    // A reg reset falls 0 to 12 reg_clk cycles into a SHADOW_MAP write, with the request held through the
    // reset or dropped at the fall. The port passes the write to the core at its first edge, so it takes
    // effect either way, unless the request was dropped before any edge saw it.
    reset_acks = 0;
    place = shadow_map[31];
    for (int step = 0; step < 26; step++) begin
      lead = step / 2;
      held = (step % 2 == 0);
      previous = place;
      place = 5'(7 * step + 3);
      csr_raise(1'b1, REG_SHADOW_MAP + 10'd31, {27'd0, place}, request_cycle);
      repeat (lead) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      if (!held) begin
        csr_req = 1'b0;
      end
      repeat (5) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      if (held) begin
        csr_complete(REG_SHADOW_MAP + 10'd31, data, ack_cycle);
      end else begin
        repeat (6) @(negedge reg_clk);
        if (csr_ack !== 1'b0) begin
          fail("csr_ack high after a reg reset that cut a write short");
        end
      end
      if (!held && lead == 0) begin
        place = previous;
      end
      csr_expect(REG_SHADOW_MAP + 10'd31, {27'd0, place},
                 $sformatf("SHADOW_MAP[31] after a reg reset %0d cycles into a write, request %s", lead, held ? "held" : "dropped"));
    end
    $display("reg reset sweep: %0d of 26 writes acknowledged during the reset", reset_acks);
    write_shadow(31, 5'b11111);
    wait_cycles(200);
    drain();
    check_top_counters();
  endtask

  task automatic run_bist();
    bit [12:0] slot;
    int waited;
    int ticks_low;
    int ticks_high;
    cycle_limit = 22000;
    start_block();
    slot = 13'h345;
    jitter = 64;
    traffic(800);
    send(0, slot, now_ts() + 50, 32'd10);
    send(1, slot, now_ts() + 80, 32'd11, -1, -1, cycle + 40);
    wait_cycles(300);

    // full March C- started in mid-traffic, then held high past test_bist_done
    #(period_ns * 0.3);
    test_bist_run = 1'b1;
    bist_rise = cycle;
    waited = 0;
    while (!test_bist_done) begin
      @(negedge core_clk);
      waited++;
      if (waited > 9000) begin
        fail("test_bist_done did not rise");
        finish_run();
      end
    end
    $display("BIST done %0d cycles after test_bist_run rose", waited);
    csr_expect(REG_ID, ID_VALUE, "ID during BIST");
    if (pending.size() != 0) begin
      fail($sformatf("%0d entries still without a verdict when BIST finished", pending.size()));
    end
    if (test_bist_fail) begin
      fail("BIST reports a failure");
    end

    // Held to halfway between two scrub ticks, five or more of them after the start, so that more requests
    // come than the three that a bank keeps over BIST. The tick count is bounded with 100 cycles of margin
    // for the drain before March C- and the tick's phase. The upper bound also counts a tick up to 1,100
    // cycles before the start, whose request can still be pending then.
    wait_cycles(int'(core_release + 1024 * ((bist_rise - core_release) / 1024 + 6) + 512 - cycle));
    if (!test_bist_done || test_bist_fail) begin
      fail($sformatf("test_bist_done %0b and test_bist_fail %0b while test_bist_run is held after BIST", test_bist_done,
                     test_bist_fail));
    end
    bist_end();
    ticks_low = 0;
    ticks_high = 0;
    for (longint tick = core_release + 1024; tick <= bist_fall + 100; tick += 1024) begin
      ticks_low += int'(tick >= bist_rise + 100 && tick <= bist_fall - 100);
      ticks_high += int'(tick >= bist_rise - 1100);
    end
    $display("bist: test_bist_run held %0d cycles, over %0d to %0d scrub ticks", bist_fall - bist_rise, ticks_low,
             ticks_high);
    if (ticks_low < 5) begin
      fail($sformatf("bench error: the long BIST spans only %0d scrub ticks", ticks_low));
    end
    send(2, slot, now_ts() + 50, 32'd3, 1, 1);
    wait_cycles(500);

    // stopped early
    test_bist_run = 1'b1;
    bist_rise = cycle;
    wait_cycles(600);
    if (test_bist_done) begin
      fail("test_bist_done high 600 cycles into BIST");
    end
    bist_end();
    send(3, slot, now_ts() + 50, 32'd2, 1, 1);
    wait_cycles(400);

    // withdrawn while the block still drains
    send(0, slot, now_ts() + 50, 32'd4);
    wait_cycles(100);
    test_bist_run = 1'b1;
    bist_rise = cycle;
    wait_cycles(6);
    bist_end();
    send(1, slot, now_ts() + 50, 32'd1, 1, 1);
    wait_cycles(400);
    drain();
    scrub_after_bist(ticks_low - 3, ticks_high - 3);
    check_top_counters();
    check_slice_counters();
  endtask

  // Scrub visits after BIST. The banks get the same requests during BIST, keep at most three of them and have
  // no entry reads, so the four banks of a slice must go on visiting the same word at every tick, and tick k
  // visits word k - 1 less the requests dropped over BIST. Words 0 to ticks + 3 of every bank of slice 5 are
  // made stale between two ticks, and after each of the next three ticks every word not yet seen cleared is
  // probed with its own quote ID, a duplicate until the scrub clears it. Each bank must clear the next word
  // at every tick, and each word first reads as cleared after the same tick in all four banks.
  task automatic scrub_after_bist(int dropped_low, int dropped_high);
    localparam int ROUNDS = 3;
    longint base;
    longint ts;
    int first_tick;
    int words;
    int found;
    int first [4][64];
    int last_word [4];
    bit [3:0] banks_cleared;

    // stale words, then newest_ts 5.5 epochs on
    base = core_release + 1024 * ((cycle - core_release) / 1024 + 1);
    first_tick = int'((base - core_release) / 1024) + 1;
    wait_cycles(int'(base + 50 - cycle));
    words = first_tick + ROUNDS;
    if (words > 64) begin
      fail($sformatf("bench error: %0d scrub words after BIST", words));
      finish_run();
    end
    ts = longint'(released_ts_max) + 100;
    for (int word = 0; word < words; word++) begin
      for (int bank = 0; bank < 4; bank++) begin
        send(bank, bank_word_slot(5, bank, word), ts, qid_counter + 32'(4 * word + bank), 1);
        first[bank][word] = -1;
      end
    end
    drain();
    for (int step = 0; step < 4; step++) begin
      ts = longint'(released_ts_max) + UNITS_2_28 * 11 / 8;
      send(step % 4, {5'd25, 8'(step)}, ts, qid_counter + 32'(4 * words + step), 1);
      drain();
    end
    ts_origin = longint'(released_ts_max) + 100 - cycle;
    if (cycle > base + 1024 - 50) begin
      fail("bench error: the stale words of slice 5 were not ready before the next scrub tick");
    end

    // probes between ticks
    for (int round = 0; round < ROUNDS; round++) begin
      wait_cycles(int'(base + 1024 * (round + 1) + 400 - cycle));
      ts = now_ts();
      for (int word = 0; word < words; word++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (first[bank][word] < 0) begin
            send(bank, bank_word_slot(5, bank, word), ts, qid_counter + 32'(4 * word + bank));
          end
        end
      end
      drain();
      for (int word = 0; word < words; word++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (first[bank][word] < 0 && slot_code[bank_word_slot(5, bank, word)] == 1) begin
            first[bank][word] = first_tick + round;
          end
        end
      end
      if (cycle > base + 1024 * (round + 2) - 50) begin
        fail("bench error: the scrub probes of slice 5 ran into the next tick");
      end
    end

    // one word a tick in every bank, in step
    for (int bank = 0; bank < 4; bank++) begin
      last_word[bank] = -1;
      for (int tick = first_tick; tick < first_tick + ROUNDS; tick++) begin
        found = -1;
        for (int word = 0; word < words; word++) begin
          if (first[bank][word] == tick) begin
            if (found >= 0) begin
              fail($sformatf("bank %0d of slice 5 cleared words %0d and %0d at scrub tick %0d after BIST", bank, found,
                             word, tick));
            end
            found = word;
          end
        end
        if (found < 0) begin
          fail($sformatf("bank %0d of slice 5 cleared no stale word at scrub tick %0d after BIST", bank, tick));
        end else if (last_word[bank] < 0 && (found < tick - 1 - dropped_high || found > tick - 1 - dropped_low)) begin
          fail($sformatf("bank %0d of slice 5 cleared word %0d at scrub tick %0d, with %0d to %0d requests dropped over BIST",
                         bank, found, tick, dropped_low, dropped_high));
        end else if (last_word[bank] >= 0 && found != last_word[bank] + 1) begin
          fail($sformatf("bank %0d of slice 5 cleared word %0d at scrub tick %0d, after word %0d", bank, found, tick,
                         last_word[bank]));
        end
        last_word[bank] = found;
      end
    end
    for (int word = 0; word < words; word++) begin
      for (int tick = first_tick; tick < first_tick + ROUNDS; tick++) begin
        for (int bank = 0; bank < 4; bank++) begin
          banks_cleared[bank] = first[bank][word] == tick;
        end
        if (banks_cleared != 4'b0000 && banks_cleared != 4'b1111) begin
          fail($sformatf("after BIST scrub tick %0d cleared word %0d of slice 5 in banks %04b only", tick, word,
                         banks_cleared));
        end
      end
    end
    $display("bist: scrub ticks %0d to %0d after BIST cleared words up to %0d, %0d, %0d and %0d in banks 0 to 3 of slice 5",
             first_tick, first_tick + ROUNDS - 1, last_word[0], last_word[1], last_word[2], last_word[3]);
    qid_counter += 32'(4 * words + 4);
  endtask

  task automatic bist_end();
    model_event_t clear;
    int waited;
    @(negedge core_clk);
    test_bist_run = 1'b0;
    bist_fall = cycle;
    clear.kind = 1;
    clear.after = cycle;
    clear.map = active_map;
    events.push_back(clear);
    waited = 0;
    while (test_bist_done) begin
      @(negedge core_clk);
      waited++;
      if (waited > 10) begin
        fail("test_bist_done did not fall after test_bist_run");
        finish_run();
      end
    end
    if (test_bist_fail) begin
      fail("test_bist_fail high after BIST");
    end
  endtask

  // Steps newest_ts forward with single entries to fresh slots of group 1, each leading it by 0.45 x 2^30,
  // because no entry may lead newest_ts by 2^29 or more.
  task automatic advance_newest(longint target);
    longint newest;
    newest = longint'(released_ts_max);
    while (newest < target) begin
      newest = (target - newest > UNITS_2_30 * 45 / 100) ? newest + UNITS_2_30 * 45 / 100 : target;
      send(step_port, 13'h140 + 13'(step_slot), newest, 32'd1, 1, 1);
      step_port = (step_port + 1) % 4;
      step_slot++;
      drain();
    end
  endtask

  task automatic run_wrap();
    bit [12:0] stale_slots [32];
    bit [12:0] live_slots [32];
    bit [12:0] stream_slots [4];
    longint ts;
    longint newest;
    bit [31:0] data;
    bit [31:0] stale;
    cycle_limit = 20000;
    start_block();
    blocked_groups = 32'h0000_00FF;
    stream_slots = '{13'h801, 13'h809, 13'h805, 13'h80D};

    // Word 1 of every bank of every slice is written at epoch 8 and left, and word 0 at epoch 14. The first
    // two scrub ticks visit words 0 and 1 with newest_ts at epoch 14, so word 1 (distance 6) must be
    // cleared and word 0 (distance 0) must be kept.
    ts = 8 * UNITS_2_28;
    for (int k = 0; k < 32; k++) begin
      stale_slots[k] = {2'd0, 3'(k / 4), 6'd1, 2'(k % 4)};
      live_slots[k] = {2'd0, 3'(k / 4), 6'd0, 2'(k % 4)};
      send(k % 4, stale_slots[k], ts + k, 32'd100 + 32'(k), 1, 1);
    end
    drain();
    advance_newest(14 * UNITS_2_28 + UNITS_2_28 / 2);
    ts = longint'(released_ts_max) + 100;
    for (int k = 0; k < 32; k++) begin
      send(k % 4, live_slots[k], ts + k, 32'd300 + 32'(k), 1, 1);
    end
    drain();
    if (cycle > core_release + 900) begin
      fail("bench error: the scrub words were not ready before the first scrub tick");
    end

    // Duplicates keep bank 1 of slice 0 reading in every cycle across the second tick, so its scrub must
    // wait for a free cycle and still visit word 1.
    ts = longint'(released_ts_max) + 100;
    for (int k = 0; k < 4; k++) begin
      send(k, stream_slots[k], ts + k, 32'd50 + 32'(k), 1, 1);
    end
    drain();
    while (cycle < core_release + 1950) begin
      wait_cycles(10);
    end
    ts = longint'(released_ts_max) + 100;
    for (int n = 0; n < 100; n++) begin
      for (int k = 0; k < 4; k++) begin
        send(k, stream_slots[(k + 2 * n) % 4], ts + 4 * n + k, 32'd50 + 32'((k + 2 * n) % 4), 3, 1);
      end
    end
    drain();
    while (cycle < core_release + 2400) begin
      wait_cycles(10);
    end
    ts = longint'(released_ts_max) + 100;
    for (int k = 0; k < 32; k++) begin
      send(k % 4, stale_slots[k], ts + k, 32'd200 + 32'(k), 1, 1);
      send(k % 4, live_slots[k], ts + 32 + k, 32'd300 + 32'(k), 3, 1);
    end
    drain();
    blocked_groups = 32'h0000_0003;

    // on to just below 2^31 of the next lap and across it, with quote IDs crossing 2^24
    advance_newest(UNITS_2_32 + UNITS_2_31 - 600);
    ts_origin = UNITS_2_32 + UNITS_2_31 - 600 - cycle;
    for (int p = 0; p < 4; p++) begin
      last_ts[p] = 0;
    end
    qid_counter = 32'h00FF_FD00;
    jitter = 64;
    traffic(500);
    wait_cycles(900);
    drain();

    // quote IDs across the 24-bit wrap on one slot
    ts = now_ts() + 100;
    send(0, 13'h0F5, ts, 32'h00FF_FFFD, 1, 1);
    send(0, 13'h0F5, ts + 1, 32'h00FF_FFFF, 1, 2, cycle + 30);
    send(0, 13'h0F5, ts + 2, 32'h0100_0001, 1, 3, cycle + 60);
    send(0, 13'h0F5, ts + 3, 32'h0100_0003, 1, 4, cycle + 90);
    send(0, 13'h0F5, ts + 4, 32'h0100_0002, 4, 4, cycle + 120);
    send(0, 13'h0F5, ts + 5, 32'h02FF_FFFE, 4, 4, cycle + 150);
    drain();

    // entries behind the newest timestamp by more and by less than the window, from every port and lane
    newest = longint'(released_ts_max);
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, 13'h100 + 13'(8 * round + p), newest - UNITS_2_30 - UNITS_2_28 + p, 32'd1, 2, 0, cycle + 4 + 2 * round);
      end
    end
    send(2, 13'h1E4, newest - UNITS_2_30 + UNITS_2_28, 32'd1, 1, 1, cycle + 40);
    drain();

    // Expired entries pile up in the pool behind a held verdict port and then leave in timestamp order,
    // which takes them through every pool place and release lane.
    newest = longint'(released_ts_max);
    vrd_force_low = 1'b1;
    for (int k = 0; k < 120; k++) begin
      send(k % 4, 13'h1000 + 13'(k), newest - UNITS_2_30 - UNITS_2_28 - longint'($urandom_range(0, 4000)), 32'd1, 2, 0);
    end
    wait_cycles(200);
    vrd_force_low = 1'b0;
    drain();

    // on through 3 x 2^30
    advance_newest(UNITS_2_32 + 3 * UNITS_2_30);
    ts_origin = UNITS_2_32 + 3 * UNITS_2_30 - cycle;
    for (int p = 0; p < 4; p++) begin
      last_ts[p] = 0;
    end
    traffic(250);
    wait_cycles(300);
    drain();

    // on to just below 2^32 and across it
    advance_newest(2 * UNITS_2_32 - 400);
    ts_origin = 2 * UNITS_2_32 - 400 - cycle;
    for (int p = 0; p < 4; p++) begin
      last_ts[p] = 0;
    end
    traffic(500);
    wait_cycles(700);
    drain();

    // Long idle. TS_RATE = 0.6 x 2^30 for about 3.5 ticks moves newest_ts by 1.8 or 2.4 x 2^30, and traffic
    // resumes 2.2 x 2^30 later, within the lead limit either way. Without the timer it would look 1.8 x 2^30
    // old and be judged late.
    newest = longint'(released_ts_max);
    write_ts_rate(32'h2666_6666);
    wait_cycles(3500);
    write_ts_rate(32'd1200);
    ts = newest + 2 * UNITS_2_30 + UNITS_2_30 / 5;
    send(1, 13'h1F0, ts, 32'd1, 1, 1);
    send(2, 13'h1F4, ts + 10, 32'd1, 1, 1);
    drain();
    ts_origin = ts + 20 - cycle;
    for (int p = 0; p < 4; p++) begin
      last_ts[p] = 0;
    end
    traffic(300);
    wait_cycles(300);
    drain();

    // Idle advance. Two ticks of 2^30 with no release move newest_ts by 2^31, which drops newest_valid
    // and stops the timer. An entry that leads the stale newest_ts by 2.5 x 2^30 would
    // look expired against it, and must instead be accepted and set newest_ts afresh.
    write_ts_rate(32'h4000_0000);
    wait_cycles(3300);
    write_ts_rate(32'd1200);
    csr_read(REG_STATUS, data);
    if (data[4] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after the timer alone moved newest_ts by 2^31", data));
    end
    csr_read(REG_NEWEST_TS, stale);
    wait_cycles(1100);
    csr_expect(REG_NEWEST_TS, stale, "NEWEST_TS with newest_valid clear");
    newest = (longint'(released_ts_max) & ~(UNITS_2_32 - 1)) | longint'(stale);
    while (newest < longint'(released_ts_max)) begin
      newest += UNITS_2_32;
    end
    send(0, 13'h1F8, newest + 2 * UNITS_2_30 + UNITS_2_30 / 2, 32'd1, 1, 1);
    drain();
    csr_read(REG_STATUS, data);
    if (data[4] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h after the first entry that follows the idle clear", data));
    end
    check_newest();
    $display("wrap run: %0d verdicts had two possible outcomes", unsure_outcomes);
    check_top_counters();

    // scrub visits counted from a fresh core reset
    start_block();
    scrub_meets_entries();
    scrub_upper_words();
    check_top_counters();
    check_slice_counters();
  endtask

  // word of one bank in one slice under the reset map
  function automatic bit [12:0] bank_word_slot(int slice, int bank, int word);
    return {2'(word / 64), 3'(slice), 6'(word % 64), 2'(bank)};
  endfunction

  // The scrub pointer starts at word 0 after a core reset and tick k visits word k - 1, so the first eight
  // ticks visit words 0 to 7. Around each of them two ports stream late entries, each port to one slice,
  // alternating between the two banks that carry the visited word on its lane. Each bank then reads in
  // every other cycle, so its scrub read takes a free cycle and the next read is an entry for the same
  // word, which must be judged against the stored word. The low 16 bits of the stored timestamp are set
  // and the entries trail it by less than 2^11, so a timestamp bit lost on the way through the scrub
  // turns them from late into accepted.
  task automatic scrub_meets_entries();
    bit [12:0] slots [2][2];
    int sent [2];
    int word;
    longint stored_ts;
    longint window_start;
    longint window_end;
    bit [31:0] newest_before;
    bit [31:0] newest_after;

    cycle_limit = core_release + 1024 * 9 + 2000;
    stored_ts = ((now_ts() + 64'h2_0000) & ~64'hFFFF) | 64'hFFFF;
    for (int slice = 0; slice < 8; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        word = 2 * (slice / 2) + bank / 2;
        send(bank, bank_word_slot(slice, bank, word), stored_ts, 32'd7000 + 32'(4 * slice + bank), 1, 1);
      end
    end
    drain();

    for (int tick = 1; tick <= 8; tick++) begin
      word = tick - 1;
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          slots[k][j] = bank_word_slot(2 * (word / 2) + k, 2 * (word % 2) + j, word);
        end
        sent[k] = 0;
      end
      window_start = core_release + 1024 * tick - 350;
      window_end = core_release + 1024 * tick + 350;
      if (cycle > window_start) begin
        fail($sformatf("bench error: the stream for scrub tick %0d starts late", tick));
      end
      while (cycle < window_start) begin
        @(negedge core_clk);
      end

      // The timer adds TS_RATE to newest_ts on the scrub tick and the stream never raises it, so two
      // reads inside the stream that differ by one TS_RATE show that the tick fell while it ran.
      fork
        while (cycle < window_end) begin
          for (int k = 0; k < 2; k++) begin
            if (directed[k].size() < 2) begin
              send(k, slots[k][sent[k] % 2], stored_ts - 2000 + sent[k], 32'd8000 + 32'(sent[k]), 2, 1);
              sent[k]++;
            end
          end
          @(negedge core_clk);
        end
        begin
          wait_cycles(60);
          csr_read(REG_NEWEST_TS, newest_before);
          while (cycle < window_end - 120) begin
            @(negedge core_clk);
          end
          csr_read(REG_NEWEST_TS, newest_after);
        end
      join
      if (newest_after - newest_before != 32'd1200) begin
        fail($sformatf("bench error: NEWEST_TS moved by %0d across the stream for scrub tick %0d, not by one TS_RATE",
                       newest_after - newest_before, tick));
      end
      drain();
    end
  endtask

  // Ticks 128 and 129 after a core reset visit words 127 and 128, on either side of the pointer's top bit.
  // Both words of every bank are written and made stale long before, so both must read as never written
  // once those ticks have passed.
  task automatic scrub_upper_words();
    longint ts;
    longint resume;
    bit [31:0] qid;

    resume = core_release + 1024 * 131;
    cycle_limit = resume + 4000;
    ts = longint'(released_ts_max) + 100;
    for (int slice = 0; slice < 8; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        qid = 32'd600 + 32'(8 * slice + 2 * bank);
        send(bank, bank_word_slot(slice, bank, 127), ts, qid, 1, 1);
        send(bank, bank_word_slot(slice, bank, 128), ts, qid + 1, 1, 1);
      end
    end
    drain();
    advance_newest(ts + 6 * UNITS_2_28 + UNITS_2_28 / 2);
    if (cycle > core_release + 1024 * 127) begin
      fail("bench error: words 127 and 128 were not stale before their scrub visits");
    end
    wait_cycles(int'(resume - cycle));

    ts = longint'(released_ts_max) + 100;
    for (int slice = 0; slice < 8; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        qid = 32'd600 + 32'(8 * slice + 2 * bank);
        send(bank, bank_word_slot(slice, bank, 127), ts, qid, 1, 1);
        send(bank, bank_word_slot(slice, bank, 128), ts, qid + 1, 1, 1);
      end
    end
    drain();
  endtask

  // The second part loads one slice at a time: two ports pile lane 0 entries onto one bank, so that lane backs
  // up in the router, while the other two send every lane 1 entry to one word. Entries for that word then sit
  // in different router queues behind lane 0 heads, and any overtaking among them changes the verdicts.
  task automatic run_backpressure();
    longint released_before;
    bit [31:0] first_read;
    bit [31:0] second_read;
    cycle_limit = 14000;
    start_block();
    jitter = 96;
    traffic(1000);
    vrd_policy = 1;
    wait_cycles(3000);
    drain();

    slot_pattern = 3;
    jitter = 8;
    for (int slice = 0; slice < 8; slice++) begin
      peak_slices[0] = slice;
      traffic(1000);
      vrd_policy = 1;
      wait_cycles(250);
      drain();
    end

    // Entries for a disabled slice complete at release but keep their tickets until they leave the
    // reorder buffer, so with the verdict port held release stops at 48 plus what the verdict FIFO holds.
    write_slice_enable(8'hF7);
    released_before = count_released;
    vrd_force_low = 1'b1;
    for (int k = 0; k < 100; k++) begin
      send(k % 4, {2'(k % 4), 3'd3, 8'(k)}, now_ts() + 10 + k, 32'd7, 5, 0);
    end
    wait_cycles(300);
    csr_read(REG_CNT_RELEASED, first_read);
    wait_cycles(200);
    csr_read(REG_CNT_RELEASED, second_read);
    $display("held verdict port: release stopped after %0d entries", first_read - 32'(released_before));
    if (second_read != first_read || first_read - 32'(released_before) < 32'd52 || first_read - 32'(released_before) > 32'd64) begin
      fail($sformatf("with the verdict port held CNT_RELEASED moved from %0d to %0d, %0d tickets after the hold",
                     first_read, second_read, first_read - 32'(released_before)));
    end
    vrd_force_low = 1'b0;
    drain();
    write_slice_enable(8'hFF);
    check_top_counters();
    check_slice_counters();
  endtask

  // ingress backlog while one bank is kept busy
  bit backlog_watch = 1'b0;
  longint backlog_cycles = 0;
  longint backlog_held = 0;
  longint backlog_taken = 0;
  longint backlog_gap = 0;
  longint backlog_gap_max = 0;

  always @(posedge core_clk) begin
    bit held;
    int taken;
    if (backlog_watch) begin
      held = 1'b0;
      taken = 0;
      for (int p = 0; p < 4; p++) begin
        if (ing_valid[p] && !ing_ready[p]) begin
          held = 1'b1;
        end
        if (ing_valid[p] && ing_ready[p]) begin
          taken++;
        end
      end
      backlog_cycles++;
      if (held) begin
        backlog_held++;
      end
      backlog_taken += taken;
      backlog_gap = (taken == 0) ? backlog_gap + 1 : 0;
      if (backlog_gap > backlog_gap_max) begin
        backlog_gap_max = backlog_gap;
      end
    end
  end

  // Scrub ticks 3 to 6 after a core reset visit words 2 to 5. Those words of every bank of slice 3 are
  // written 2^30 - 2^19 behind newest_ts (d = 4), and one entry then moves newest_ts over the next epoch
  // boundary, so that each of them must be cleared at its visit. All four ports keep bank 0 of slice 3
  // reading or draining its write buffer in every cycle across those ticks, and the bank must still take
  // one scrub per tick. The check entries carry the stored quote IDs, so a word that was not cleared
  // gives a duplicate.
  task automatic busy_bank_scrubs();
    localparam int FIRST_TICK = 3;
    localparam int LAST_TICK = 6;
    localparam int WORDS = LAST_TICK - FIRST_TICK + 1;
    localparam int BUSY_SLICE = 3;
    localparam int BUSY_BANK = 0;
    localparam real LEAST_RATE = 0.49;
    localparam longint LONGEST_GAP = 10;
    longint tick;
    longint phase;
    longint boundary;
    longint stale_ts;
    longint ts;
    longint window_start;
    longint window_end;
    bit [31:0] stale_qid [4][WORDS];
    bit [12:0] slot;
    int word;
    int sent;
    int cleared;
    real rate;

    cycle_limit = core_release + 1024 * (LAST_TICK + 1) + 3000;

    // tick phase, then the timer stopped
    find_scrub_tick(cycle + 2, 1100, tick);
    if (tick < 0) begin
      fail($sformatf("bench error: the scrub tick was not found (first late probe %0d, last kept %0d)", probe_first_late, probe_last_kept));
      finish_run();
    end
    phase = (tick - core_release) % 1024;
    $display("busy-bank scrubs: scrub tick at cycle %0d, %0d cycles after reset ended", tick, tick - core_release);
    write_ts_rate(32'd0);

    // stale words at d = 4
    boundary = (longint'(released_ts_max) / UNITS_2_28 + 5) * UNITS_2_28;
    advance_newest(boundary - 64'h10_0000);
    stale_ts = boundary - UNITS_2_30 - 64'h8_0000;
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < WORDS; k++) begin
        stale_qid[bank][k] = qid_counter + 32'(4 * k + bank);
        send(bank, bank_word_slot(BUSY_SLICE, bank, FIRST_TICK - 1 + k), stale_ts, stale_qid[bank][k], 1, 1);
      end
    end
    drain();
    qid_counter += 32'(4 * WORDS);

    // across the epoch boundary, d = 5
    advance_newest(boundary);
    window_start = core_release + 1024 * FIRST_TICK + phase - 200;
    window_end = core_release + 1024 * LAST_TICK + phase + 200;
    if (cycle > window_start) begin
      fail("bench error: the stale words were not ready before the busy window");
    end
    wait_cycles(int'(window_start - cycle));

    // Busy window. The stream goes to rows 1 and 3 of the bank, which no tick of the window visits, and
    // every entry is accepted, so the bank alternates entry reads and write-buffer drains.
    ts_origin = longint'(released_ts_max) + 100 - cycle;
    sent = 0;
    backlog_cycles = 0;
    backlog_held = 0;
    backlog_taken = 0;
    backlog_gap = 0;
    backlog_gap_max = 0;
    while (cycle < window_end) begin
      backlog_watch = cycle >= window_start + 100 && cycle < window_end - 100;
      for (int p = 0; p < 4; p++) begin
        if (directed[p].size() < 2) begin
          word = 64 + sent % 64 + 128 * ((sent / 64) % 2);
          send(p, bank_word_slot(BUSY_SLICE, BUSY_BANK, word), now_ts() + p, qid_counter + 32'(sent), 1);
          sent++;
        end
      end
      @(negedge core_clk);
    end
    backlog_watch = 1'b0;
    drain();
    qid_counter += 32'(sent);

    // The watched span holds four ticks. An entry held at a port in every cycle, with takes at the bank's
    // rate of one per two cycles, shows that the bank had an entry waiting in every cycle.
    rate = real'(backlog_taken) / real'(backlog_cycles);
    $display("busy-bank scrubs: %0d cycles around ticks %0d to %0d, %0d entries taken (%.3f per cycle), an entry held at a port in %0d cycles, longest gap between takes %0d cycles",
             backlog_cycles, FIRST_TICK, LAST_TICK, backlog_taken, rate, backlog_held, backlog_gap_max);
    if (backlog_cycles < 1024 * (LAST_TICK - FIRST_TICK) + 100) begin
      fail($sformatf("bench error: the busy window was watched for only %0d cycles", backlog_cycles));
    end
    if (backlog_held != backlog_cycles) begin
      fail($sformatf("the ingress backed up in only %0d of %0d cycles around the scrub ticks", backlog_held, backlog_cycles));
    end
    if (rate < LEAST_RATE || backlog_gap_max > LONGEST_GAP) begin
      fail($sformatf("bank %0d of slice %0d took %.3f entries per cycle with gaps up to %0d cycles, not busy in every cycle",
                     BUSY_BANK, BUSY_SLICE, rate, backlog_gap_max));
    end

    // A bank whose pointer fell behind would catch up on word 3 at tick 7, so the check must come first.
    ts = now_ts() + 100;
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < WORDS; k++) begin
        slot = bank_word_slot(BUSY_SLICE, bank, FIRST_TICK - 1 + k);
        slot_code.delete(slot);
        slot_version.delete(slot);
        send(bank, slot, ts + 4 * k + bank, stale_qid[bank][k]);
      end
    end
    drain();
    if (max_accepted_released >= core_release + 1024 * (LAST_TICK + 1) + phase) begin
      fail("bench error: the check entries were taken after the tick that follows the busy window");
    end

    // every due word cleared
    cleared = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < WORDS; k++) begin
        slot = bank_word_slot(BUSY_SLICE, bank, FIRST_TICK - 1 + k);
        if (!slot_code.exists(slot)) begin
          fail($sformatf("word %0d of bank %0d in slice %0d (slot %03h) got no verdict", FIRST_TICK - 1 + k, bank, BUSY_SLICE, slot));
        end else if (slot_code[slot] != 1 || slot_version[slot] != 1) begin
          fail($sformatf("word %0d of %sbank %0d in slice %0d (slot %03h), due at scrub tick %0d: code %0d version %0d, so its scrub did not clear it",
                         FIRST_TICK - 1 + k, bank == BUSY_BANK ? "busy " : "", bank, BUSY_SLICE, slot, FIRST_TICK + k,
                         slot_code[slot], slot_version[slot]));
        end else begin
          cleared++;
        end
      end
    end
    $display("busy-bank scrubs: %0d of %0d words due in the busy window read as cleared", cleared, 4 * WORDS);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_load";
    end
    for (int c = 0; c < 6; c++) begin
      code_seen[c] = 0;
    end
    model_reset();
    case (test_name)
      "full_load": run_full_load();
      "quarter_load": run_quarter_load();
      "idle": run_idle();
      "idle_latency": run_idle_latency();
      "same_slot": run_same_slot();
      "peak": run_peak();
      "csr": run_csr();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "bist": run_bist();
      "wrap": run_wrap();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
