// Directed test of verdict words, counter reads in a carry cycle and core resets with a full verdict FIFO
module qsa_directed_tb #(
  parameter int CARRY_REPEATS = 3,
  parameter int RESET_TRIALS = 32
);

  localparam logic [9:0] REG_SLICE_EN = 10'h002;
  localparam logic [9:0] REG_CNT_RELEASED = 10'h008;
  localparam logic [9:0] REG_CNT_EXPIRED = 10'h009;
  localparam logic [9:0] REG_CNT_DISABLED = 10'h00A;
  localparam logic [9:0] REG_CNT_VERDICTS = 10'h00B;

  localparam int RELEASED = 0;
  localparam int EXPIRED = 1;
  localparam int DISABLED = 2;
  localparam int VERDICTS = 3;

  localparam logic [2:0] CODE_ACCEPTED = 3'd1;
  localparam logic [2:0] CODE_LATE = 3'd2;
  localparam logic [2:0] CODE_DUPLICATE = 3'd3;
  localparam logic [2:0] CODE_REORDERED = 3'd4;
  localparam logic [2:0] CODE_DISABLED = 3'd5;

  localparam int NUM_TICKETS = 48;
  localparam longint WINDOW = 64'd1073741824;
  localparam longint HALF_RANGE = 64'd2147483648;
  localparam longint TS_RATE = 64'd1200;
  localparam logic [7:0] ONE_SLICE_OFF = 8'h7F;

  // Core and register clocks in picoseconds, for the alignment of a read with a release
  localparam longint CORE_HALF_PS = 64'd588;
  localparam longint CORE_PERIOD_PS = 64'd1176;
  localparam longint REG_HALF_PS = 64'd5000;
  localparam longint REG_FIRST_FALL_PS = 64'd8300;

  // Value of the register block's state in the cycle in which it samples a read
  localparam logic [3:0] CSR_EXECUTE = 4'd1;

  // Minimum case counts per run
  localparam int MIN_CARRY_READS = 3;
  localparam int MIN_CODES = 50;
  localparam int MIN_FIRST_WORDS = 6;
  localparam int MIN_SHRINK_RESETS = 20;
  localparam int MIN_WORDS_BY_LANES = 200;
  localparam int MIN_HEAD_SHRINKS = 200;

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #0.588;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      reg_clk = ~reg_clk;
      #5.0;
    end
  end

  longint reg_rises = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Counted at the rising edge so that it is steady at every falling edge
  always @(posedge reg_clk) begin
    reg_rises <= reg_rises + 1;
  end

  // pins
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] ing_valid = '0;
  logic [3:0] ing_ready;
  logic [79:0] ing_data [4];
  logic vrd_valid;
  logic vrd_ready = 1'b0;
  logic [127:0] vrd_data;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [9:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic test_bist_done;
  logic test_bist_fail;
  logic [16:0] test_scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      ing_data[p] = '0;
    end
  end

  qsa_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing1_valid(ing_valid[1]),
    .ing2_valid(ing_valid[2]),
    .ing3_valid(ing_valid[3]),
    .ing0_ready(ing_ready[0]),
    .ing1_ready(ing_ready[1]),
    .ing2_ready(ing_ready[2]),
    .ing3_ready(ing_ready[3]),
    .ing0_data(ing_data[0]),
    .ing1_data(ing_data[1]),
    .ing2_data(ing_data[2]),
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
    .test_bist_run(1'b0),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // failures and case counts
  string phase = "start";
  int error_count = 0;
  int carry_hits [4][3];
  int carry_reads = 0;
  int carry_before = 0;
  int carry_after = 0;
  int resets_seen = 0;
  int resets_store_full = 0;
  int first_words [5] = '{0, 0, 0, 0, 0};
  int shrink_resets = 0;
  int words_by_lanes [5] = '{0, 0, 0, 0, 0};
  int head_shrinks = 0;
  int code_counts [6] = '{0, 0, 0, 0, 0, 0};

  task automatic summary();
    $display("DIRECTED cases: carry-cycle reads at low bits 13/14/15: CNT_RELEASED %0d/%0d/%0d, CNT_EXPIRED %0d/%0d/%0d, CNT_DISABLED %0d/%0d/%0d, CNT_VERDICTS %0d/%0d/%0d",
             carry_hits[0][0], carry_hits[0][1], carry_hits[0][2], carry_hits[1][0], carry_hits[1][1], carry_hits[1][2],
             carry_hits[2][0], carry_hits[2][1], carry_hits[2][2], carry_hits[3][0], carry_hits[3][1], carry_hits[3][2]);
    $display("DIRECTED cases: carry reads %0d, returning the count before %0d, after %0d",
             carry_reads, carry_before, carry_after);
    $display("DIRECTED cases: core resets %0d, with 3 words in the store %0d, first word after them of 1/2/3/4 lanes %0d/%0d/%0d/%0d, fewer lanes than the last word before %0d",
             resets_seen, resets_store_full, first_words[1], first_words[2], first_words[3], first_words[4],
             shrink_resets);
    $display("DIRECTED cases: words of 1/2/3/4 lanes %0d/%0d/%0d/%0d, words with fewer lanes than the word before %0d, %0d cycles",
             words_by_lanes[1], words_by_lanes[2], words_by_lanes[3], words_by_lanes[4], head_shrinks, cycle);
    $display("DIRECTED cases: verdicts accepted %0d, late %0d, duplicate %0d, reordered %0d, slice disabled %0d",
             code_counts[1], code_counts[2], code_counts[3], code_counts[4], code_counts[5]);
  endtask

  task automatic fail(string message);
    $display("DIRECTED FAIL cycle %0d (%s): %s", cycle, phase, message);
    error_count++;
    if (error_count >= 10) begin
      summary();
      $fatal(1, "DIRECTED FAIL: stopped after %0d errors", error_count);
    end
  endtask

  task automatic give_up(string message);
    fail(message);
    summary();
    $fatal(1, "DIRECTED FAIL: %0d errors", error_count);
  endtask

  // entries and verdict words
  typedef struct {
    logic [1:0]  port;
    logic [12:0] slot;
    logic [31:0] ts;
    logic [31:0] qid;
    logic [2:0]  tag;
  } entry_t;

  typedef struct {
    logic [127:0] data;
    int           lanes;
  } word_t;

  typedef enum int {
    KIND_FRESH,
    KIND_MIXED,
    KIND_DISABLED,
    KIND_EXPIRED
  } kind_t;

  // model state
  logic [63:0] slot_state [8192];
  logic [7:0]  model_slice_en;
  int          model_ticket;
  logic        model_newest_valid;
  logic [31:0] model_newest;
  longint      newest_since;
  logic [31:0] model_count [4];
  word_t       expected [$];

  logic [31:0] ts_now = 32'd5000;
  logic [31:0] qid_next = 32'd100;

  function automatic void model_reset();
    for (int s = 0; s < 8192; s++) begin
      slot_state[s] = '0;
    end
    model_slice_en = 8'hFF;
    model_ticket = 0;
    model_newest_valid = 1'b0;
    model_newest = '0;
    newest_since = cycle;
    for (int c = 0; c < 4; c++) begin
      model_count[c] = '0;
    end
    expected.delete();
  endfunction

  // Serial order of two timestamps, equal ones to the lower port first
  function automatic bit released_before(entry_t first, entry_t second);
    logic [31:0] difference;
    difference = first.ts - second.ts;
    if (difference == 32'd0) begin
      return first.port < second.port;
    end
    return difference[31];
  endfunction

  // The timer can move newest_ts by TS_RATE per 1,024 cycles beyond the newest released timestamp, so an
  // entry counts as expired or live only when both ends of that range agree.
  function automatic int expiry(logic [31:0] ts);
    longint age_low;
    longint age_high;
    if (!model_newest_valid) begin
      return 0;
    end
    age_low = longint'($signed(model_newest - ts));
    age_high = age_low + TS_RATE * ((cycle - newest_since) / 1024 + 2);
    if (age_high < WINDOW) begin
      return 0;
    end
    if (age_low >= WINDOW && age_high < HALF_RANGE) begin
      return 1;
    end
    return -1;
  endfunction

  function automatic void compare_swap(entry_t entry, output logic [2:0] code, output logic [7:0] version);
    logic [63:0] stored;
    logic [31:0] ts_difference;
    logic [23:0] qid_difference;
    logic [7:0]  next_version;
    stored = slot_state[entry.slot];
    ts_difference = entry.ts - stored[31:0];
    qid_difference = entry.qid[23:0] - stored[55:32];
    next_version = (stored[63:56] == 8'd255 || stored[63:56] == 8'd0) ? 8'd1 : stored[63:56] + 8'd1;
    if (stored[63:56] == 8'd0) begin
      code = CODE_ACCEPTED;
    end else if (entry.qid[23:0] == stored[55:32]) begin
      code = CODE_DUPLICATE;
    end else if (ts_difference[31]) begin
      code = CODE_LATE;
    end else if (qid_difference[23]) begin
      code = CODE_REORDERED;
    end else begin
      code = CODE_ACCEPTED;
    end
    if (code == CODE_ACCEPTED) begin
      slot_state[entry.slot] = {next_version, entry.qid[23:0], entry.ts};
      version = next_version;
    end else begin
      version = stored[63:56];
    end
  endfunction

  // Judges a batch in release order, counts it and queues its verdict word.
  task automatic model_batch(entry_t batch [$]);
    entry_t ordered [$];
    int expired [$];
    word_t word;
    ordered = batch;
    for (int i = 1; i < ordered.size(); i++) begin
      for (int j = i; j > 0 && released_before(ordered[j], ordered[j - 1]); j--) begin
        entry_t swap;
        swap = ordered[j];
        ordered[j] = ordered[j - 1];
        ordered[j - 1] = swap;
      end
    end

    // All lanes of one release are judged against the same newest_ts.
    foreach (ordered[i]) begin
      expired.push_back(expiry(ordered[i].ts));
      if (expired[i] < 0) begin
        give_up($sformatf("stimulus error: timestamp %08h is neither surely expired nor surely live", ordered[i].ts));
      end
    end

    word.data = '0;
    word.lanes = ordered.size();
    foreach (ordered[i]) begin
      logic [2:0] code;
      logic [7:0] version;
      logic [5:0] ticket;
      if (expired[i] == 1) begin
        code = CODE_LATE;
        version = 8'd0;
        model_count[EXPIRED]++;
      end else if (!model_slice_en[ordered[i].slot[10:8]]) begin
        code = CODE_DISABLED;
        version = 8'd0;
        model_count[DISABLED]++;
      end else begin
        compare_swap(ordered[i], code, version);
      end
      model_count[RELEASED]++;
      ticket = 6'(model_ticket);
      model_ticket = (model_ticket + 1) % NUM_TICKETS;
      word.data[32*i +: 32] = {ticket[2:0], ordered[i].tag, ordered[i].port, ordered[i].slot, version, code};
    end

    foreach (ordered[i]) begin
      logic [31:0] lead;
      lead = ordered[i].ts - model_newest;
      if (expired[i] == 0 && (!model_newest_valid || (!lead[31] && lead != 0))) begin
        if (!model_newest_valid) begin
          newest_since = cycle;
        end
        model_newest = ordered[i].ts;
        model_newest_valid = 1'b1;
      end
    end
    expected.push_back(word);
  endtask

  // stimulus
  function automatic logic [31:0] next_ts();
    ts_now = ts_now + 32'($urandom_range(1, 16));
    return ts_now;
  endfunction

  function automatic logic [31:0] next_qid();
    qid_next = qid_next + 32'($urandom_range(1, 4));
    return qid_next;
  endfunction

  // Slots come from 128 per slice, so slots are revisited and versions climb.
  function automatic logic [12:0] slot_in_slice(int slice);
    logic [4:0] group;
    group = 5'(slice + 8 * $urandom_range(0, 3));
    return {group, 8'($urandom_range(0, 31))};
  endfunction

  // A live entry for the slice, now and then built to be late, duplicate or reordered on a written slot.
  function automatic entry_t live_entry(int slice, logic [1:0] port);
    entry_t entry;
    logic [63:0] stored;
    int roll;
    entry.port = port;
    entry.slot = slot_in_slice(slice);
    entry.tag = 3'($urandom_range(0, 7));
    entry.ts = next_ts();
    entry.qid = next_qid();
    stored = slot_state[entry.slot];
    roll = $urandom_range(0, 99);
    if (stored[63:56] != 8'd0) begin
      if (roll < 6) begin
        entry.qid = {8'($urandom_range(0, 255)), stored[55:32]};
      end else if (roll < 12) begin
        entry.qid = {8'd0, stored[55:32] - 24'($urandom_range(1, 500))};
      end else if (roll < 18) begin
        entry.ts = stored[31:0] - 32'($urandom_range(1, 500));
      end
    end
    return entry;
  endfunction

  function automatic entry_t expired_entry(logic [1:0] port);
    entry_t entry;
    entry.port = port;
    entry.slot = 13'($urandom_range(0, 8191));
    entry.tag = 3'($urandom_range(0, 7));
    entry.ts = model_newest - 32'(WINDOW) - 32'h0100_0000 - 32'($urandom_range(0, 4095));
    entry.qid = next_qid();
    return entry;
  endfunction

  function automatic int disabled_slice();
    for (int s = 7; s >= 0; s--) begin
      if (!model_slice_en[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  // Every batch is built so that all its verdicts complete in one cycle and leave as one word. Live
  // entries go to different slices, and entries judged at release are newer than the live ones.
  function automatic void make_batch(int lanes, kind_t kind, output entry_t batch [$]);
    int ports [4];
    int slices [8];
    int enabled [$];
    int live_lanes;
    batch.delete();
    for (int i = 0; i < 4; i++) begin
      ports[i] = i;
    end
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(0, i);
      swap = ports[i];
      ports[i] = ports[j];
      ports[j] = swap;
    end
    for (int s = 0; s < 8; s++) begin
      if (model_slice_en[s]) begin
        enabled.push_back(s);
      end
    end
    enabled.shuffle();

    if (kind == KIND_DISABLED && disabled_slice() < 0) begin
      kind = KIND_FRESH;
    end
    if (kind == KIND_MIXED && disabled_slice() < 0) begin
      kind = KIND_FRESH;
    end
    if (kind == KIND_EXPIRED && !model_newest_valid) begin
      kind = KIND_FRESH;
    end

    case (kind)
      KIND_FRESH: live_lanes = lanes;
      KIND_MIXED: live_lanes = $urandom_range(1, lanes);
      default: live_lanes = 0;
    endcase

    for (int i = 0; i < lanes; i++) begin
      if (kind == KIND_EXPIRED) begin
        batch.push_back(expired_entry(2'(ports[i])));
      end else if (i < live_lanes) begin
        batch.push_back(live_entry(enabled[i], 2'(ports[i])));
      end else begin
        entry_t entry;
        entry.port = 2'(ports[i]);
        entry.slot = slot_in_slice(disabled_slice());
        entry.tag = 3'($urandom_range(0, 7));
        entry.ts = next_ts();
        entry.qid = next_qid();
        batch.push_back(entry);
      end
    end
  endfunction

  function automatic kind_t any_kind();
    case ($urandom_range(0, 3))
      0: return KIND_FRESH;
      1: return KIND_MIXED;
      2: return KIND_DISABLED;
      default: return KIND_EXPIRED;
    endcase
  endfunction

  // ingress driving
  // Valid drops at the edge that takes the entry, and the edge is noted per port.
  longint taken_cycle [4];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ing_valid[p] && ing_ready[p]) begin
        ing_valid[p] <= 1'b0;
        taken_cycle[p] <= cycle + 1;
      end
    end
  end

  // With take_at set, the batch is offered just before that edge, and on_time says whether every
  // entry was taken there.
  task automatic drive_batch(entry_t batch [$], longint take_at, output bit on_time);
    logic [3:0] mask;
    int waited;
    if (take_at > 0) begin
      while (cycle < take_at - 1) begin
        @(negedge core_clk);
      end
    end else begin
      @(negedge core_clk);
    end
    mask = '0;
    foreach (batch[i]) begin
      ing_data[batch[i].port] = {batch[i].tag, batch[i].qid, batch[i].ts, batch[i].slot};
      mask[batch[i].port] = 1'b1;
    end
    ing_valid = mask;
    waited = 0;
    while (ing_valid != '0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 3000) begin
        give_up($sformatf("ingress ports %b did not take their entries", ing_valid));
      end
    end
    on_time = (take_at > 0);
    foreach (batch[i]) begin
      if (taken_cycle[batch[i].port] != take_at) begin
        on_time = 1'b0;
      end
    end
  endtask

  task automatic send_batch(int lanes, kind_t kind);
    entry_t batch [$];
    bit unused;
    make_batch(lanes, kind, batch);
    model_batch(batch);
    drive_batch(batch, 0, unused);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // verdict port
  // From the fall of core_rst_n until ready is back the port must stay quiet, so in_reset marks that window.
  bit     in_reset = 1'b0;
  longint reset_fall_cycle = 0;
  bit     hold_pending = 1'b0;
  logic [127:0] hold_data;
  longint words_seen = 0;
  int     last_lanes = 0;
  bit     first_after_reset = 1'b0;
  bit     count_first_word = 1'b0;
  int     lanes_before_reset = 0;

  function automatic string lane_text(logic [31:0] lane);
    if (lane == '0) begin
      return "-";
    end
    return $sformatf("{code %0d version %0d slot %04h port %0d tag %0d ticket %0d}",
                     lane[2:0], lane[10:3], lane[23:11], lane[25:24], lane[28:26], lane[31:29]);
  endfunction

  function automatic string word_text(logic [127:0] word);
    return $sformatf("%s %s %s %s", lane_text(word[31:0]), lane_text(word[63:32]), lane_text(word[95:64]),
                     lane_text(word[127:96]));
  endfunction

  always @(posedge core_clk) begin
    if (hold_pending && !in_reset && (!vrd_valid || vrd_data !== hold_data)) begin
      fail("vrd_data or vrd_valid changed while the verdict port was held");
    end
    hold_pending <= vrd_valid && !vrd_ready;
    hold_data <= vrd_data;

    if (in_reset && cycle >= reset_fall_cycle + 3 && vrd_valid) begin
      fail("vrd_valid high from the fourth edge of a core reset");
    end

    if (vrd_valid && vrd_data[2:0] == 3'd0) begin
      fail($sformatf("vrd_valid with lane 0 empty: %032h", vrd_data));
    end

    if (vrd_valid && vrd_ready) begin
      words_seen++;
      if (expected.size() == 0) begin
        fail($sformatf("verdict word %s without any verdict outstanding", word_text(vrd_data)));
      end else begin
        word_t word;
        word = expected.pop_front();
        if (vrd_data !== word.data) begin
          fail($sformatf("verdict word %0d: expected %s, seen %s", words_seen, word_text(word.data), word_text(vrd_data)));
        end
        model_count[VERDICTS] = model_count[VERDICTS] + 32'(word.lanes);
        for (int k = 0; k < word.lanes; k++) begin
          code_counts[word.data[32*k +: 3]]++;
        end
        words_by_lanes[word.lanes]++;
        if (word.lanes < last_lanes) begin
          head_shrinks++;
        end
        last_lanes = word.lanes;
        if (first_after_reset) begin
          first_after_reset = 1'b0;
          if (count_first_word) begin
            first_words[word.lanes]++;
            if (word.lanes < lanes_before_reset) begin
              shrink_resets++;
            end
          end
        end
      end
    end
  end

  // Waits until every outstanding verdict has left and the counters behind them have settled.
  task automatic settle();
    int waited;
    waited = 0;
    @(negedge core_clk);
    vrd_ready = 1'b1;
    while (expected.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 4000) begin
        give_up($sformatf("%0d verdict words never arrived", expected.size()));
      end
    end
    wait_cycles(8);
  endtask

  // register port
  task automatic csr_access(logic write, logic [9:0] address, logic [31:0] data, output logic [31:0] read_data,
                            input bit raise_now);
    int waited;
    if (!raise_now) begin
      @(negedge reg_clk);
    end
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 2000) begin
        give_up($sformatf("register access to %03h not acknowledged", address));
      end
    end while (!csr_ack);
    read_data = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100) begin
        give_up("csr_ack did not fall after the request fell");
      end
    end while (csr_ack);
  endtask

  task automatic write_slice_enable(logic [7:0] value);
    logic [31:0] unused;
    csr_access(1'b1, REG_SLICE_EN, {24'd0, value}, unused, 1'b0);
    model_slice_en = value;
  endtask

  function automatic logic [9:0] counter_address(int counter);
    case (counter)
      RELEASED: return REG_CNT_RELEASED;
      EXPIRED: return REG_CNT_EXPIRED;
      DISABLED: return REG_CNT_DISABLED;
      default: return REG_CNT_VERDICTS;
    endcase
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      RELEASED: return "CNT_RELEASED";
      EXPIRED: return "CNT_EXPIRED";
      DISABLED: return "CNT_DISABLED";
      default: return "CNT_VERDICTS";
    endcase
  endfunction

  task automatic check_counters();
    settle();
    for (int c = 0; c < 4; c++) begin
      logic [31:0] seen;
      csr_access(1'b0, counter_address(c), 32'd0, seen, 1'b0);
      if (seen !== model_count[c]) begin
        fail($sformatf("%s reads %0d, expected %0d", counter_name(c), seen, model_count[c]));
      end
    end
  endtask

  // carry-cycle probes
  // The register block samples a read at the edge that leaves its EXECUTE state, and a counter carries
  // at the edge at which its low four bits wrap. Both are noted per counter so that a read can be
  // counted as one sampled in the carry cycle. The probes only count cases and never set an expectation.
  logic [3:0] probe_state;
  logic       probe_we;
  logic [9:0] probe_address;
  logic [3:0] probe_low [4];
  logic       probe_rst_n;
  logic [1:0] probe_store_count;
  logic       probe_vrd_valid;
  longint     sample_edge [4] = '{-1, -1, -1, -1};
  longint     wrap_edge [4] = '{-2, -2, -2, -2};
  int         wrap_low [4];

  function automatic logic [3:0] counter_low(int counter);
    case (counter)
      RELEASED: return dut.u_dispatch.u_release.cnt_released[3:0];
      EXPIRED: return dut.u_dispatch.u_release.cnt_expired[3:0];
      DISABLED: return dut.u_dispatch.u_release.cnt_disabled[3:0];
      default: return dut.u_csr_core.cnt_verdicts[3:0];
    endcase
  endfunction

  initial begin
    probe_state = '0;
    probe_we = 1'b0;
    probe_address = '0;
    probe_rst_n = 1'b0;
    probe_store_count = '0;
    probe_vrd_valid = 1'b0;
    for (int c = 0; c < 4; c++) begin
      probe_low[c] = '0;
    end
  end

  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (probe_state == CSR_EXECUTE && !probe_we && probe_address == counter_address(c)) begin
        sample_edge[c] = cycle;
      end
      if (dut.rst_n && probe_rst_n && counter_low(c) < probe_low[c]) begin
        wrap_edge[c] = cycle;
        wrap_low[c] = int'(probe_low[c]);
      end
      probe_low[c] = counter_low(c);
    end
    if (!dut.rst_n && probe_rst_n) begin
      resets_seen++;
      if (probe_store_count == 2'd3 && probe_vrd_valid) begin
        resets_store_full++;
        count_first_word = 1'b1;
      end
    end
    probe_state = dut.u_csr_core.state;
    probe_we = dut.u_csr_core.access_we;
    probe_address = dut.u_csr_core.access_addr;
    probe_rst_n = dut.rst_n;
    probe_store_count = dut.u_verdict_fifo.store_count;
    probe_vrd_valid = vrd_valid;
  end

  // lane orders with three words in the store
  task automatic lane_orders();
    phase = "lane orders";
    for (int order = 0; order < 256; order++) begin
      @(negedge core_clk);
      vrd_ready = 1'b0;
      for (int w = 0; w < 4; w++) begin
        send_batch(1 + ((order >> (2 * w)) & 3), any_kind());
        wait_cycles(12);
      end
      wait_cycles(12);
      for (int w = 0; w < 4; w++) begin
        @(negedge core_clk);
        vrd_ready = 1'b1;
        @(negedge core_clk);
        vrd_ready = 1'b0;
        wait_cycles($urandom_range(0, 3));
      end
      settle();
    end
    check_counters();
  endtask

  // counter reads in the carry cycle
  task automatic align_counter(int counter, int low);
    settle();
    while (model_count[counter][3:0] != 4'(low)) begin
      int need;
      need = (low - int'(model_count[counter][3:0]) + 16) % 16;
      case (counter)
        RELEASED: send_batch(need < 4 ? need : 4, any_kind());
        EXPIRED: send_batch(need < 4 ? need : 4, KIND_EXPIRED);
        DISABLED: send_batch(need < 4 ? need : 4, KIND_DISABLED);
        default: send_batch(need < 4 ? need : 4, any_kind());
      endcase
      settle();
    end
  endtask

  // The read is raised at a reg_clk falling edge, so the port passes it on at the next rising edge and
  // the core's synchronizer takes it at the first core edge after that (edge e1). The core samples the
  // counter three edges later. A release counter takes a batch three edges after the ports take it,
  // and the verdict counter counts a word two edges after it leaves, so the batch is taken at e1 and
  // the word leaves at e1 + 1, each shifted by offset.
  task automatic carry_read(int counter, int low, int offset);
    entry_t batch [$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] seen;
    longint now_ps;
    longint launch_ps;
    longint first_edge;
    longint attempt_start;
    bit on_time;
    int waited;

    align_counter(counter, low);

    if (counter == VERDICTS) begin
      @(negedge core_clk);
      vrd_ready = 1'b0;
      send_batch(4, any_kind());
      waited = 0;
      while (!vrd_valid) begin
        @(negedge core_clk);
        waited++;
        if (waited > 200) begin
          give_up("no verdict word for the counter read");
        end
      end
    end

    // Register port idle, and a reg_clk falling edge not too close to a core edge
    repeat (4) @(negedge reg_clk);
    do begin
      @(negedge reg_clk);
      now_ps = REG_FIRST_FALL_PS + 2 * REG_HALF_PS * (reg_rises - 1);
      launch_ps = now_ps + REG_HALF_PS;
    end while ((launch_ps - CORE_HALF_PS) % CORE_PERIOD_PS < 50 || (launch_ps - CORE_HALF_PS) % CORE_PERIOD_PS > CORE_PERIOD_PS - 50);
    first_edge = (launch_ps - CORE_HALF_PS) / CORE_PERIOD_PS + 2;
    attempt_start = cycle;

    count_before = model_count[counter];
    if (counter == VERDICTS) begin
      count_after = count_before + 32'd4;
    end else begin
      case (counter)
        RELEASED: make_batch(4, KIND_FRESH, batch);
        EXPIRED: make_batch(4, KIND_EXPIRED, batch);
        default: make_batch(4, KIND_DISABLED, batch);
      endcase
      model_batch(batch);
      count_after = model_count[counter];
    end

    fork
      csr_access(1'b0, counter_address(counter), 32'd0, seen, 1'b1);
      begin
        if (counter == VERDICTS) begin
          while (cycle < first_edge + offset) begin
            @(negedge core_clk);
          end
          vrd_ready = 1'b1;
        end else begin
          drive_batch(batch, first_edge + offset, on_time);
        end
      end
    join

    carry_reads++;
    if (seen === count_before) begin
      carry_before++;
    end else if (seen === count_after) begin
      carry_after++;
    end else begin
      fail($sformatf("%s read around a carry returns %0d (%08h), expected %0d or %0d",
                     counter_name(counter), seen, seen, count_before, count_after));
    end

    if (sample_edge[counter] > attempt_start && sample_edge[counter] == wrap_edge[counter]
        && wrap_low[counter] >= 13 && wrap_low[counter] <= 15) begin
      carry_hits[counter][wrap_low[counter] - 13]++;
    end
    settle();
  endtask

  task automatic carry_reads_all();
    phase = "carry reads";
    write_slice_enable(ONE_SLICE_OFF);
    for (int c = 0; c < 4; c++) begin
      for (int low = 13; low <= 15; low++) begin
        for (int repeat_index = 0; repeat_index < CARRY_REPEATS; repeat_index++) begin
          for (int offset = -2; offset <= 2; offset++) begin
            carry_read(c, low, offset);
          end
        end
      end
      check_counters();
    end
  endtask

  // core resets with a full verdict FIFO
  task automatic core_reset(int low_cycles, int counter);
    logic [31:0] seen;
    @(negedge core_clk);
    in_reset = 1'b1;
    reset_fall_cycle = cycle + 1;
    core_rst_n = 1'b0;
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    model_reset();
    first_after_reset = 1'b1;

    // A read raised in the first reg_clk cycle after the pin rises waits out the reset.
    fork
      begin
        csr_access(1'b0, counter_address(counter), 32'd0, seen, 1'b0);
        if (seen !== 32'd0) begin
          fail($sformatf("%s reads %0d after a core reset", counter_name(counter), seen));
        end
      end
      begin
        int waited;
        wait_cycles(8);
        waited = 0;
        while (ing_ready != 4'hF) begin
          @(negedge core_clk);
          waited++;
          if (waited > 2000) begin
            give_up("ingress ready did not return after a core reset");
          end
        end
      end
    join
    in_reset = 1'b0;
  endtask

  task automatic reset_trials();
    phase = "core resets";
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      int lanes [4];
      int first_lanes;
      write_slice_enable(ONE_SLICE_OFF);

      @(negedge core_clk);
      vrd_ready = 1'b0;
      for (int w = 0; w < 4; w++) begin
        lanes[w] = $urandom_range(1, 4);
      end
      if (trial % 4 != 3) begin
        lanes[3] = 4;
      end
      for (int w = 0; w < 4; w++) begin
        send_batch(lanes[w], any_kind());
        wait_cycles(12);
      end

      // a fifth word waits in the reorder buffer without a credit
      if (trial % 2 == 1) begin
        send_batch($urandom_range(1, 4), any_kind());
      end
      wait_cycles($urandom_range(4, 20));

      count_first_word = 1'b0;
      lanes_before_reset = lanes[3];
      core_reset(1 + trial % 6, trial % 4);
      if (!count_first_word) begin
        fail("core reset found fewer than three words in the verdict FIFO's store");
      end

      // words with fewer lanes than those dropped
      @(negedge core_clk);
      vrd_ready = 1'b1;
      first_lanes = 1 + trial % 4;
      send_batch(first_lanes, KIND_FRESH);
      wait_cycles(14);
      for (int w = 0; w < 3; w++) begin
        send_batch($urandom_range(1, first_lanes), KIND_FRESH);
        wait_cycles($urandom_range(12, 20));
      end
      write_slice_enable(ONE_SLICE_OFF);
      for (int w = 0; w < 3; w++) begin
        send_batch($urandom_range(1, 4), any_kind());
        wait_cycles($urandom_range(12, 20));
      end
      check_counters();
    end
  endtask

  // minimum case counts
  task automatic check_cases();
    for (int c = 0; c < 4; c++) begin
      for (int low = 13; low <= 15; low++) begin
        if (carry_hits[c][low - 13] < MIN_CARRY_READS) begin
          fail($sformatf("case not reached: %0d reads of %s sampled in its carry from low bits %0d, %0d needed",
                         carry_hits[c][low - 13], counter_name(c), low, MIN_CARRY_READS));
        end
      end
    end
    if (resets_store_full < RESET_TRIALS) begin
      fail($sformatf("case not reached: %0d core resets with three words in the store, %0d needed",
                     resets_store_full, RESET_TRIALS));
    end
    for (int lanes = 1; lanes <= 4; lanes++) begin
      if (first_words[lanes] < MIN_FIRST_WORDS) begin
        fail($sformatf("case not reached: %0d first words of %0d lanes after a reset, %0d needed",
                       first_words[lanes], lanes, MIN_FIRST_WORDS));
      end
      if (words_by_lanes[lanes] < MIN_WORDS_BY_LANES) begin
        fail($sformatf("case not reached: %0d words of %0d lanes, %0d needed", words_by_lanes[lanes], lanes,
                       MIN_WORDS_BY_LANES));
      end
    end
    if (shrink_resets < MIN_SHRINK_RESETS) begin
      fail($sformatf("case not reached: %0d resets followed by a word with fewer lanes, %0d needed",
                     shrink_resets, MIN_SHRINK_RESETS));
    end
    for (int code = 1; code <= 5; code++) begin
      if (code_counts[code] < MIN_CODES) begin
        fail($sformatf("case not reached: %0d verdicts of code %0d, %0d needed", code_counts[code], code, MIN_CODES));
      end
    end
    if (head_shrinks < MIN_HEAD_SHRINKS) begin
      fail($sformatf("case not reached: %0d words with fewer lanes than the word before, %0d needed",
                     head_shrinks, MIN_HEAD_SHRINKS));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      for (int low = 0; low < 3; low++) begin
        carry_hits[c][low] = 0;
      end
    end
    $display("DIRECTED seed %0d", seed);

    // both resets from the start
    model_reset();
    in_reset = 1'b1;
    wait_cycles(12);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(8);
    while (ing_ready != 4'hF) begin
      @(negedge core_clk);
      if (cycle > 4000) begin
        give_up("ingress ready did not rise after the first reset");
      end
    end
    in_reset = 1'b0;
    vrd_ready = 1'b1;

    lane_orders();
    carry_reads_all();
    reset_trials();

    phase = "end";
    check_counters();
    check_cases();
    summary();
    if (error_count == 0) begin
      $display("DIRECTED PASS");
      $finish;
    end else begin
      $fatal(1, "DIRECTED FAIL: %0d errors", error_count);
    end
  end

  initial begin
    #2ms;
    give_up("time-out");
  end

endmodule
