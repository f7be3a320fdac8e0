// Memory BIST through the test port of the qsa_top netlist with its eight slice netlists
`timescale 1ns / 1ps
module qsa_bist_final_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int INIT_CYCLES = 256;

  // Clocks, reg_clk at an offset that is no multiple of the core period
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_bist_run = 1'b0;
  logic test_bist_done;
  logic test_bist_fail;
  logic [3:0] ready;

  qsa_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ing0_valid(1'b0),
    .ing1_valid(1'b0),
    .ing2_valid(1'b0),
    .ing3_valid(1'b0),
    .ing0_ready(ready[0]),
    .ing1_ready(ready[1]),
    .ing2_ready(ready[2]),
    .ing3_ready(ready[3]),
    .ing0_data(80'd0),
    .ing1_data(80'd0),
    .ing2_data(80'd0),
    .ing3_data(80'd0),
    .vrd_valid(),
    .vrd_ready(1'b1),
    .vrd_data(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(10'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_rdata(),
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in(17'd0),
    .test_scan_out(),
    .test_bist_run(test_bist_run),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // Slice results at the slice pins
  logic [7:0] slice_done;
  logic [7:0] slice_fail;

  assign slice_done = {dut.u_slice_7.bist_done, dut.u_slice_6.bist_done, dut.u_slice_5.bist_done,
                       dut.u_slice_4.bist_done, dut.u_slice_3.bist_done, dut.u_slice_2.bist_done,
                       dut.u_slice_1.bist_done, dut.u_slice_0.bist_done};
  assign slice_fail = {dut.u_slice_7.bist_fail, dut.u_slice_6.bist_fail, dut.u_slice_5.bist_fail,
                       dut.u_slice_4.bist_fail, dut.u_slice_3.bist_fail, dut.u_slice_2.bist_fail,
                       dut.u_slice_1.bist_fail, dut.u_slice_0.bist_fail};

  // Stuck cell, planted in one SRAM model
  // +stuck=SLICE,BANK,WORD,BIT,VALUE. The cell is rewritten after every clock edge, so each read
  // returns the stuck value whatever was written.
  bit stuck = 1'b0;
  int stuck_slice;
  int stuck_bank;
  int stuck_word;
  int stuck_bit;
  int stuck_value;
  int nonzero_words;

  // Plant the cell, or count the words that differ from zeros and the planted cell
  task automatic visit(bit plant, int slice, int bank, ref logic [63:0] memory [0:255]);
    bit planted_here;
    planted_here = stuck && slice == stuck_slice && bank == stuck_bank;
    if (plant) begin
      if (planted_here) begin
        memory[stuck_word][stuck_bit] = 1'(stuck_value);
      end
    end else begin
      for (int word = 0; word < 256; word++) begin
        logic [63:0] expected;
        expected = 64'd0;
        if (planted_here && word == stuck_word) begin
          expected[stuck_bit] = 1'(stuck_value);
        end
        if (memory[word] !== expected) begin
          if (nonzero_words < 3) begin
            $display("slice %0d bank %0d word %0d holds %016h after the init sweep", slice, bank, word, memory[word]);
          end
          nonzero_words++;
        end
      end
    end
  endtask

  task automatic visit_all(bit plant);
    visit(plant, 0, 0, dut.u_slice_0.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 0, 1, dut.u_slice_0.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 0, 2, dut.u_slice_0.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 0, 3, dut.u_slice_0.\g_bank[3].u_bank/u_sram/u_ram .mem);
    visit(plant, 1, 0, dut.u_slice_1.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 1, 1, dut.u_slice_1.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 1, 2, dut.u_slice_1.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 1, 3, dut.u_slice_1.\g_bank[3].u_bank/u_sram/u_ram .mem);
    visit(plant, 2, 0, dut.u_slice_2.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 2, 1, dut.u_slice_2.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 2, 2, dut.u_slice_2.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 2, 3, dut.u_slice_2.\g_bank[3].u_bank/u_sram/u_ram .mem);
    visit(plant, 3, 0, dut.u_slice_3.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 3, 1, dut.u_slice_3.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 3, 2, dut.u_slice_3.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 3, 3, dut.u_slice_3.\g_bank[3].u_bank/u_sram/u_ram .mem);
    visit(plant, 4, 0, dut.u_slice_4.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 4, 1, dut.u_slice_4.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 4, 2, dut.u_slice_4.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 4, 3, dut.u_slice_4.\g_bank[3].u_bank/u_sram/u_ram .mem);
    visit(plant, 5, 0, dut.u_slice_5.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 5, 1, dut.u_slice_5.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 5, 2, dut.u_slice_5.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 5, 3, dut.u_slice_5.\g_bank[3].u_bank/u_sram/u_ram .mem);
    visit(plant, 6, 0, dut.u_slice_6.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 6, 1, dut.u_slice_6.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 6, 2, dut.u_slice_6.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 6, 3, dut.u_slice_6.\g_bank[3].u_bank/u_sram/u_ram .mem);
    visit(plant, 7, 0, dut.u_slice_7.\g_bank[0].u_bank/u_sram/u_ram .mem);
    visit(plant, 7, 1, dut.u_slice_7.\g_bank[1].u_bank/u_sram/u_ram .mem);
    visit(plant, 7, 2, dut.u_slice_7.\g_bank[2].u_bank/u_sram/u_ram .mem);
    visit(plant, 7, 3, dut.u_slice_7.\g_bank[3].u_bank/u_sram/u_ram .mem);
  endtask

  always @(negedge core_clk) begin
    if (stuck) begin
      visit_all(1'b1);
    end
  end

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    $display("BIST FINAL FAIL cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Ingress ready must stay low from a few cycles after the request until the sweep after it has ended.
  longint run_rise = -1;
  longint run_fall = -1;
  longint fail_rise = -1;
  bit ready_reported = 1'b0;

  always @(negedge core_clk) begin
    if (run_rise >= 0 && cycle >= run_rise + 8 && (run_fall < 0 || cycle < run_fall + INIT_CYCLES)) begin
      if (ready != 4'd0 && !ready_reported) begin
        fail($sformatf("ingress ready %b during BIST or the sweep after it", ready));
        ready_reported = 1'b1;
      end
    end
    if (test_bist_fail && fail_rise < 0) begin
      fail_rise = cycle;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    string stuck_text;
    string expect_text;
    bit expect_fail;
    logic [7:0] expected_slices;
    int waited;
    longint done_cycle;
    bit held;

    // Run settings
    if ($value$plusargs("stuck=%s", stuck_text)) begin
      if ($sscanf(stuck_text, "%d,%d,%d,%d,%d", stuck_slice, stuck_bank, stuck_word, stuck_bit, stuck_value) != 5 ||
          stuck_slice < 0 || stuck_slice > 7 || stuck_bank < 0 || stuck_bank > 3 || stuck_word < 0 ||
          stuck_word > 255 || stuck_bit < 0 || stuck_bit > 63 || stuck_value < 0 || stuck_value > 1) begin
        $fatal(1, "bist final: +stuck=%s is not SLICE,BANK,WORD,BIT,VALUE", stuck_text);
      end
      stuck = 1'b1;
      $display("stuck-at-%0d cell: slice %0d bank %0d word %0d bit %0d", stuck_value, stuck_slice, stuck_bank,
               stuck_word, stuck_bit);
    end
    // The expectation follows the planted cell unless +expect=pass or +expect=fail overrides it,
    // which the check's own test uses.
    expect_fail = stuck;
    if ($value$plusargs("expect=%s", expect_text)) begin
      if (expect_text != "pass" && expect_text != "fail") begin
        $fatal(1, "bist final: +expect=%s is neither pass nor fail", expect_text);
      end
      expect_fail = expect_text == "fail";
    end
    expected_slices = stuck ? 8'(1 << stuck_slice) : 8'd0;

    // Reset and the first init sweep
    wait_cycles(20);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    waited = 0;
    while (ready !== 4'hf) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("ingress ready did not rise after reset");
        $finish;
      end
    end
    $display("ingress ready %0d cycles after reset", waited);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
      fail($sformatf("test_bist_done %b, test_bist_fail %b before the first run", test_bist_done, test_bist_fail));
    end

    // March C- from the test port, raised between core edges as an asynchronous level
    wait_cycles(10);
    #(CORE_PERIOD * 0.3);
    test_bist_run = 1'b1;
    run_rise = cycle;
    waited = 0;
    while (test_bist_done !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 9000) begin
        fail("test_bist_done did not rise");
        $finish;
      end
    end
    done_cycle = cycle;
    $display("test_bist_done %0d cycles after test_bist_run rose", waited);
    if (waited < MARCH_CYCLES) begin
      fail($sformatf("test_bist_done after %0d cycles, less than the %0d of March C-", waited, MARCH_CYCLES));
    end
    if (slice_done !== 8'hff) begin
      fail($sformatf("slice bist_done %b at test_bist_done", slice_done));
    end
    if (fail_rise >= 0) begin
      $display("test_bist_fail rose %0d cycles after test_bist_run", fail_rise - run_rise);
    end
    $display("test_bist_fail %b (expected %b), slice bist_fail %b (expected %b)", test_bist_fail, expect_fail, slice_fail,
             expected_slices);
    if (test_bist_fail !== expect_fail) begin
      fail($sformatf("test_bist_fail is %b, expected %b", test_bist_fail, expect_fail));
    end
    if (slice_fail !== expected_slices) begin
      fail($sformatf("slice bist_fail %b, expected %b", slice_fail, expected_slices));
    end

    // Results hold while the request stays high
    wait_cycles(50);
    if (test_bist_done !== 1'b1 || test_bist_fail !== expect_fail) begin
      fail($sformatf("test_bist_done %b, test_bist_fail %b 50 cycles later", test_bist_done, test_bist_fail));
    end

    // Done falls with the request, fail holds, and the sweep clears every word
    @(negedge core_clk);
    #(CORE_PERIOD * 0.3);
    test_bist_run = 1'b0;
    run_fall = cycle;
    waited = 0;
    while (test_bist_done !== 1'b0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 10) begin
        fail("test_bist_done did not fall after test_bist_run");
        $finish;
      end
    end
    waited = 0;
    held = 1'b1;
    while (ready !== 4'hf) begin
      @(negedge core_clk);
      waited++;
      if (test_bist_fail !== expect_fail && held) begin
        fail($sformatf("test_bist_fail %b during the sweep after BIST", test_bist_fail));
        held = 1'b0;
      end
      if (waited > 2000) begin
        fail("ingress ready did not rise after BIST");
        $finish;
      end
    end
    $display("ingress ready %0d cycles after test_bist_run fell", waited);
    wait_cycles(20);
    if (test_bist_fail !== expect_fail || test_bist_done !== 1'b0) begin
      fail($sformatf("test_bist_done %b, test_bist_fail %b after the sweep", test_bist_done, test_bist_fail));
    end
    nonzero_words = 0;
    visit_all(1'b0);
    if (nonzero_words != 0) begin
      fail($sformatf("%0d words not cleared by the sweep after BIST", nonzero_words));
    end

    if (errors == 0) begin
      $display("BIST FINAL PASS: test_bist_fail %b as expected, %0d cycles to test_bist_done",
               expect_fail, done_cycle - run_rise);
    end else begin
      $display("BIST FINAL FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CORE_PERIOD * 20000);
    fail("watchdog");
    $finish;
  end

endmodule
