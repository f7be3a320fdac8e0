// Core resets timed against a register read whose response is crossing to the port
module qsa_csr_reset_tb;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_SLICE_EN = 10'h002;
  localparam logic [31:0] ID_VALUE = 32'h05A0_0001;
  localparam logic [31:0] WRITTEN = 32'h0000_000F;
  localparam logic [31:0] RESET_VALUE = 32'h0000_00FF;

  // Times in picoseconds
  localparam longint CORE_HALF_PS = 588;
  localparam longint CORE_PERIOD_PS = 1176;
  localparam longint REG_HALF_PS = 5000;

  // The shortest reset pulse is just over one core period, so that a core_clk edge always sees it.
  localparam longint LENGTH_FIRST_PS = 1200;
  localparam longint LENGTH_LAST_PS = 14000;
  localparam longint LENGTH_STEP_PS = 50;

  // Core clock phases and reset offsets of the sweep. A core phase is the distance from the reg_clk edge that
  // launches the read to the next core_clk edge. A reset offset is the time from the reg_clk edge at which the
  // port's first synchronizer stage takes the response to the fall of core_rst_n. A negative offset starts
  // the reset within the core's reset synchronizer latency before that edge. The phases are an odd number
  // of picoseconds, while every reg_clk and reset edge falls on an even one, so no two edges share a time
  // step.
  localparam int PHASES = 4;
  localparam int OFFSETS = 7;
  localparam longint CORE_PHASES_PS [PHASES] = '{101, 395, 689, 983};
  localparam longint RESET_OFFSETS_PS [OFFSETS] = '{-4000, -2400, -1200, 100, 2600, 5100, 7600};

  // A read_data change up to this long after the loading edge still counts as inside the window, to allow
  // for a difference in insertion delay between the two clock trees.
  localparam longint HOLD_WINDOW_PS = 700;

  localparam int ACK_LIMIT = 200;
  localparam int MIN_HAZARD_TRIALS = 50;

  // In Verilator 5.046, $realtime used directly in arithmetic is truncated to whole nanoseconds, so it is
  // copied into a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint core_restart_ps = 0;

  // A restart holds core_clk low until the given time, so that every trial starts at a set clock phase.
  initial begin
    forever begin
      if (core_restart_ps > now_ps() + CORE_HALF_PS) begin
        #((core_restart_ps - now_ps()) / 1000.0);
      end else begin
        #(CORE_HALF_PS / 1000.0);
      end
      core_clk = 1'b1;
      #(CORE_HALF_PS / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(REG_HALF_PS / 1000.0);
      reg_clk = ~reg_clk;
    end
  end

  // pins
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [9:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [3:0] ing_ready;
  logic vrd_valid;
  logic [127:0] vrd_data;
  logic [16:0] test_scan_out;
  logic test_bist_done;
  logic test_bist_fail;

  qsa_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ing0_valid(1'b0),
    .ing1_valid(1'b0),
    .ing2_valid(1'b0),
    .ing3_valid(1'b0),
    .ing0_ready(ing_ready[0]),
    .ing1_ready(ing_ready[1]),
    .ing2_ready(ing_ready[2]),
    .ing3_ready(ing_ready[3]),
    .ing0_data(80'd0),
    .ing1_data(80'd0),
    .ing2_data(80'd0),
    .ing3_data(80'd0),
    .vrd_valid(vrd_valid),
    .vrd_ready(1'b1),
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

  // outcome classes
  typedef enum int {
    KEPT,
    KEPT_RETAKEN_LATER,
    RETAKEN,
    CHANGED_IN_WINDOW,
    WRONG_WORD
  } outcome_t;

  localparam int CLASSES = 5;

  int     class_count [CLASSES];
  longint class_length_min [CLASSES];
  longint class_length_max [CLASSES];
  int     class_reloads [CLASSES];
  longint class_reload_min [CLASSES];
  longint class_reload_max [CLASSES];
  int     error_count = 0;
  int     trials = 0;
  int     taken_trials = 0;
  int     hazard_trials = 0;
  longint hazard_lead_min = 0;
  longint hazard_lead_max = 0;

  function automatic string class_name(int outcome);
    case (outcome)
      KEPT: return "steady, word from before the reset, read not taken again";
      KEPT_RETAKEN_LATER: return "steady, word from before the reset, read taken again after the load";
      RETAKEN: return "steady, word of the read taken again after the reset";
      CHANGED_IN_WINDOW: return "read_data changed in the loading window";
      default: return "wrong word, load or reset";
    endcase
  endfunction

  // reg_clk rises at 5 ns and every 10 ns after
  function automatic longint next_reg_edge_ps(longint time_ps);
    return REG_HALF_PS + 2 * REG_HALF_PS * ((time_ps - REG_HALF_PS) / (2 * REG_HALF_PS) + 1);
  endfunction

  function automatic string ns(longint picoseconds);
    return $sformatf("%0.3f", picoseconds / 1000.0);
  endfunction

  function automatic string relative(longint picoseconds);
    if (picoseconds < 0) begin
      return $sformatf("%s ns before", ns(-picoseconds));
    end
    return $sformatf("%s ns after", ns(picoseconds));
  endfunction

  task automatic summary();
    for (int c = 0; c < CLASSES; c++) begin
      if (class_count[c] == 0) begin
        $display("CSR-RESET class %s: 0 trials", class_name(c));
      end else if (class_reloads[c] == 0) begin
        $display("CSR-RESET class %s: %0d trials, L %s to %s ns, no reload after the reset",
                 class_name(c), class_count[c], ns(class_length_min[c]), ns(class_length_max[c]));
      end else begin
        $display("CSR-RESET class %s: %0d trials, L %s to %s ns, reloads from %s to %s the loading edge",
                 class_name(c), class_count[c], ns(class_length_min[c]), ns(class_length_max[c]),
                 relative(class_reload_min[c]), relative(class_reload_max[c]));
      end
    end
    $display("CSR-RESET cases: %0d trials, port took the response before the reset cleared it in %0d, and the core was out of reset with the request still high in %0d of these, %s to %s ns before the loading edge",
             trials, taken_trials, hazard_trials, ns(hazard_lead_min), ns(hazard_lead_max));
  endtask

  task automatic give_up(string message);
    $display("CSR-RESET miss: %s", message);
    summary();
    $display("CSR-RESET FAIL");
    $finish;
  endtask

  // probes
  bit          tracking = 1'b0;
  bit          responded = 1'b0;
  bit          taken = 1'b0;
  bit          answered = 1'b0;
  longint      first_stage_ps;
  longint      taken_ps;
  longint      reset_fall_ps;
  longint      reset_end_ps;
  bit          request_at_reset_end;
  int          core_resets;
  longint      load_edges_ps [$];
  logic [31:0] load_words [$];
  longint      ack_rise_ps;
  longint      changes_ps [$];

  // The first stage of the port's response synchronizer takes the response at the next reg_clk edge, which
  // the reset is timed from. The reset may start before that edge and still act after it.
  always @(posedge dut.csr_response) begin
    if (tracking && !responded) begin
      first_stage_ps = next_reg_edge_ps(now_ps());
      responded = 1'b1;
    end
  end

  always @(posedge dut.u_csr_port.u_response_sync.stage1) begin
    if (tracking && !taken) begin
      taken_ps = now_ps();
      taken = 1'b1;
    end
  end

  // Sampled in the edge's own time step, before the port's registers update
  always @(posedge reg_clk) begin
    if (tracking && dut.u_csr_port.request && dut.u_csr_port.response_sync) begin
      load_edges_ps.push_back(now_ps());
      load_words.push_back(dut.u_csr_core.read_data);
    end
  end

  always @(posedge csr_ack) begin
    if (tracking) begin
      ack_rise_ps = now_ps();
    end
  end

  always @(dut.u_csr_core.read_data) begin
    if (tracking) begin
      changes_ps.push_back(now_ps());
    end
  end

  always @(negedge dut.rst_n) begin
    if (tracking) begin
      core_resets++;
    end
  end

  always @(posedge dut.rst_n) begin
    if (tracking) begin
      reset_end_ps = now_ps();
      request_at_reset_end = dut.csr_request;
    end
  end

  // register port
  task automatic csr_access(logic write, logic [9:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    wait_acknowledge(address, read_data);
  endtask

  task automatic wait_acknowledge(logic [9:0] address, output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        give_up($sformatf("register access to %03h not acknowledged", address));
      end
    end while (!csr_ack);
    read_data = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        give_up("csr_ack did not fall after the request fell");
      end
    end while (csr_ack);
  endtask

  // Waits until the core is out of reset, past its restart wait, and idle on both sides of the handshake.
  task automatic settle();
    int waited;
    waited = 0;
    while (!dut.rst_n) begin
      @(posedge core_clk);
      waited++;
      if (waited > 1000) begin
        give_up("core reset did not end");
      end
    end
    repeat (48) @(posedge core_clk);
    waited = 0;
    while (dut.u_csr_port.response_sync || dut.csr_response || dut.csr_request) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        give_up("register handshake did not return to idle");
      end
    end
  endtask

  function automatic void count(int outcome, longint length_ps, bit reloaded, longint reload_offset_ps);
    if (class_count[outcome] == 0 || length_ps < class_length_min[outcome]) begin
      class_length_min[outcome] = length_ps;
    end
    if (class_count[outcome] == 0 || length_ps > class_length_max[outcome]) begin
      class_length_max[outcome] = length_ps;
    end
    if (reloaded) begin
      if (class_reloads[outcome] == 0 || reload_offset_ps < class_reload_min[outcome]) begin
        class_reload_min[outcome] = reload_offset_ps;
      end
      if (class_reloads[outcome] == 0 || reload_offset_ps > class_reload_max[outcome]) begin
        class_reload_max[outcome] = reload_offset_ps;
      end
      class_reloads[outcome]++;
    end
    class_count[outcome]++;
    if (outcome == CHANGED_IN_WINDOW || outcome == WRONG_WORD) begin
      error_count++;
    end
  endfunction

  // one trial
  task automatic trial(longint phase_ps, longint offset_ps, longint length_ps, output string problem);
    logic [31:0] unused;
    logic [31:0] word;
    longint      load_ps;
    longint      reload_ps;
    longint      nearest_ps;
    longint      nearest_offset_ps;
    bit          in_window;
    int          outcome;

    csr_access(1'b1, REG_SLICE_EN, WRITTEN, unused);
    settle();

    // read launched at the next reg_clk edge, with core_clk restarted at the trial's phase from it
    @(negedge reg_clk);
    core_restart_ps = now_ps() + REG_HALF_PS + phase_ps;
    responded = 1'b0;
    taken = 1'b0;
    answered = 1'b0;
    reset_fall_ps = 0;
    core_resets = 0;
    request_at_reset_end = 1'b0;
    reset_end_ps = 0;
    ack_rise_ps = 0;
    load_edges_ps.delete();
    load_words.delete();
    changes_ps.delete();
    tracking = 1'b1;
    csr_we = 1'b0;
    csr_addr = REG_SLICE_EN;
    csr_wdata = '0;
    csr_req = 1'b1;

    fork
      begin
        wait (responded || answered);
        if (responded && first_stage_ps + offset_ps > now_ps()) begin
          #((first_stage_ps + offset_ps - now_ps()) / 1000.0);
          reset_fall_ps = now_ps();
          core_rst_n = 1'b0;
          #(length_ps / 1000.0);
          core_rst_n = 1'b1;
        end
      end
      begin
        wait_acknowledge(REG_SLICE_EN, word);
        answered = 1'b1;
      end
    join
    settle();
    tracking = 1'b0;
    trials++;

    // reset and load seen once each
    problem = "";
    if (!responded) begin
      problem = "the core never responded";
    end else if (reset_fall_ps == 0) begin
      problem = "the response came too late for the reset offset";
    end else if (offset_ps > 0 && (!taken || taken_ps != first_stage_ps)) begin
      problem = "the first synchronizer stage did not take the response at the edge the reset was timed from";
    end else if (core_resets != 1) begin
      problem = $sformatf("the core saw %0d resets", core_resets);
    end else if (load_edges_ps.size() != 1) begin
      problem = $sformatf("csr_rdata loaded at %0d edges", load_edges_ps.size());
    end else if (ack_rise_ps != load_edges_ps[0]) begin
      problem = "csr_ack did not rise at the loading edge";
    end else if (load_edges_ps[0] <= reset_fall_ps) begin
      problem = "the port loaded csr_rdata before the reset pin fell";
    end else if (word !== load_words[0]) begin
      problem = $sformatf("csr_rdata %08h differs from read_data %08h at the loading edge", word, load_words[0]);
    end else if (word !== WRITTEN && word !== RESET_VALUE) begin
      problem = $sformatf("read %08h", word);
    end

    // read_data changes around the loading edge, the first one after the reset fell and the nearest one
    load_ps = load_edges_ps.size() != 0 ? load_edges_ps[0] : 0;
    in_window = 1'b0;
    reload_ps = -1;
    nearest_ps = -1;
    nearest_offset_ps = 0;
    foreach (changes_ps[i]) begin
      longint offset;
      offset = changes_ps[i] - load_ps;
      if (offset >= -CORE_PERIOD_PS && offset <= HOLD_WINDOW_PS) begin
        in_window = 1'b1;
      end
      if (changes_ps[i] > reset_fall_ps) begin
        if (reload_ps < 0) begin
          reload_ps = changes_ps[i];
        end
        if (nearest_ps < 0 || (offset < 0 ? -offset : offset) < nearest_ps) begin
          nearest_ps = offset < 0 ? -offset : offset;
          nearest_offset_ps = offset;
        end
      end
    end

    // the retaken read must have reloaded read_data before the window for its word to be read
    if (problem == "" && word === RESET_VALUE && (reload_ps < 0 || reload_ps >= load_ps)) begin
      problem = "word of the retaken read without a reload before the loading edge";
    end
    if (problem == "" && word === WRITTEN && reload_ps >= 0 && reload_ps < load_ps) begin
      problem = "word from before the reset after a reload before the loading edge";
    end

    if (problem != "") begin
      outcome = WRONG_WORD;
    end else if (in_window) begin
      outcome = CHANGED_IN_WINDOW;
      problem = $sformatf("read_data reloaded %s the loading edge, word %08h", relative(nearest_offset_ps), word);
    end else if (word === RESET_VALUE) begin
      outcome = RETAKEN;
    end else if (reload_ps >= 0) begin
      outcome = KEPT_RETAKEN_LATER;
    end else begin
      outcome = KEPT;
    end
    count(outcome, length_ps, nearest_ps >= 0, nearest_offset_ps);

    // The port took the response before the reset cleared it, and the core was out of reset while the port still
    // held the request, so both words could occur.
    if (taken && taken_ps == first_stage_ps) begin
      taken_trials++;
    end
    if (taken && taken_ps == first_stage_ps && request_at_reset_end && reset_end_ps < load_ps) begin
      if (hazard_trials == 0 || load_ps - reset_end_ps < hazard_lead_min) begin
        hazard_lead_min = load_ps - reset_end_ps;
      end
      if (hazard_trials == 0 || load_ps - reset_end_ps > hazard_lead_max) begin
        hazard_lead_max = load_ps - reset_end_ps;
      end
      hazard_trials++;
    end
  endtask

  // sweep
  initial begin
    logic [31:0] seen;

    for (int c = 0; c < CLASSES; c++) begin
      class_count[c] = 0;
      class_reloads[c] = 0;
    end

    // both resets from the start
    repeat (8) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    settle();

    // One miss line per sweep of L, with its first problem
    for (int p = 0; p < PHASES; p++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        int     misses;
        int     lengths;
        longint first_miss_ps;
        longint last_miss_ps;
        string  first_problem;
        misses = 0;
        lengths = 0;
        for (longint length = LENGTH_FIRST_PS; length <= LENGTH_LAST_PS; length += LENGTH_STEP_PS) begin
          string problem;
          trial(CORE_PHASES_PS[p], RESET_OFFSETS_PS[o], length, problem);
          lengths++;
          if (problem != "") begin
            if (misses == 0) begin
              first_miss_ps = length;
              first_problem = problem;
            end
            last_miss_ps = length;
            misses++;
          end
        end
        if (misses != 0) begin
          $display("CSR-RESET miss: core phase %s ns, reset offset %s ns: %0d of %0d lengths, L %s to %s ns, first at L %s ns: %s",
                   ns(CORE_PHASES_PS[p]), ns(RESET_OFFSETS_PS[o]), misses, lengths, ns(first_miss_ps), ns(last_miss_ps),
                   ns(first_miss_ps), first_problem);
        end
      end
    end

    // the port still works
    csr_access(1'b0, REG_ID, 32'd0, seen);
    if (seen !== ID_VALUE) begin
      give_up($sformatf("ID reads %08h after the sweep", seen));
    end
    csr_access(1'b0, REG_SLICE_EN, 32'd0, seen);
    if (seen !== RESET_VALUE) begin
      give_up($sformatf("SLICE_EN reads %08h after the last core reset", seen));
    end

    if (hazard_trials < MIN_HAZARD_TRIALS) begin
      $display("CSR-RESET miss: case not reached, %0d trials with the core out of reset while the request was high, %0d needed",
               hazard_trials, MIN_HAZARD_TRIALS);
      error_count++;
    end

    summary();
    if (error_count == 0) begin
      $display("CSR-RESET PASS");
    end else begin
      $display("CSR-RESET FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    give_up("time-out");
  end

endmodule
