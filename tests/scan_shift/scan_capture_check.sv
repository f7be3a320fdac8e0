// Load, capture and unload of every chain, checked flop by flop
module scan_capture_check #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic              scan_en,
  output logic              clock_hold,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              sample_data,
  output logic              sample_clock,
  output logic              sample_state
);

  // Flop table from the netlist trace, in chain order
  int flop_chain [];
  int flop_position [];
  bit flop_phase [];
  string flop_name [];
  int first [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];

  // Pin samples, written by the bench's probe tasks
  logic data [];
  logic clock [];
  logic state [];

  // Expected flop values after the capture edge
  logic captured [];
  bit ever_clocked [];
  bit ever_changed [];

  int load_errors [CHAINS];
  int unload_errors [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  int clocked [CHAINS];
  int differ_from_load [CHAINS];
  int differ_from_shift [CHAINS];

  logic [CHAINS-1:0] sent [];

  function automatic bit passed(int i);
    return checked[i] > 0 && load_errors[i] == 0 && unload_errors[i] == 0 && unknowns[i] == 0 &&
           differ_from_load[i] > 0 && differ_from_shift[i] > 0;
  endfunction

  // Scan output after `step` shift edges of an unload shows the flop at length - 1 - step.
  task automatic compare_unload(int step);
    int index;
    logic expected;
    for (int i = 0; i < CHAINS; i++) begin
      if (step < length[i]) begin
        index = first[i] + length[i] - 1 - step;
        expected = captured[index] ^ parity[i] ^ flop_phase[index];
        checked[i]++;
        if ($isunknown(scan_out[i])) begin
          if (unknowns[i] < 3) begin
            $display("chain %0d: X at scan out for %s", i, flop_name[index]);
          end
          unknowns[i]++;
        end else if (scan_out[i] !== expected) begin
          if (unload_errors[i] < 3) begin
            $display("chain %0d: %s unloads %b, captured %b (D %b, clock %b, loaded %b)", i, flop_name[index],
                     scan_out[i] ^ parity[i] ^ flop_phase[index], captured[index], data[index], clock[index],
                     state[index]);
          end
          unload_errors[i]++;
        end
      end
    end
  endtask

  initial begin
    string path;
    string fault;
    string name;
    int file;
    int number;
    int chain;
    int position;
    int phase;
    int chain_length;
    int chain_parity;
    int traced;
    int count;
    int flops;
    int longest;
    int patterns;
    int failed;
    int never_clocked;
    int never_changed;
    bit shift_fault;
    bit edge_fault;
    logic loaded;
    logic shifted;

    scan_en = 1'b1;
    clock_hold = 1'b0;
    scan_in = '0;
    sample_data = 1'b0;
    sample_clock = 1'b0;
    sample_state = 1'b0;

    // Chain lengths and parities
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan capture: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan capture: cannot read %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d", chain, chain_length, chain_parity, traced) == 4) begin
      if (chain < 0 || chain >= CHAINS || !traced || chain_length < 1) begin
        $fatal(1, "scan capture: chain %0d is not traced", chain);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan capture: %0d chains in %s, %0d expected", count, path, CHAINS);
    end

    // Flops in chain order
    flops = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      first[i] = flops;
      flops += length[i];
      longest = length[i] > longest ? length[i] : longest;
    end
    flop_chain = new[flops];
    flop_position = new[flops];
    flop_phase = new[flops];
    flop_name = new[flops];
    data = new[flops];
    clock = new[flops];
    state = new[flops];
    captured = new[flops];
    ever_clocked = new[flops];
    ever_changed = new[flops];
    if (!$value$plusargs("flops=%s", path)) begin
      $fatal(1, "scan capture: no +flops=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan capture: cannot read %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d %s", number, chain, position, phase, name) == 5) begin
      if (number != count || number >= flops || chain < 0 || chain >= CHAINS || number != first[chain] + position) begin
        $fatal(1, "scan capture: line %0d of %s does not follow the chain table", count + 1, path);
      end
      flop_chain[number] = chain;
      flop_position[number] = position;
      flop_phase[number] = phase[0];
      flop_name[number] = name;
      count++;
    end
    $fclose(file);
    if (count != flops) begin
      $fatal(1, "scan capture: %0d flops in %s, %0d in the chains", count, path, flops);
    end

    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 8;
    end
    if (!$value$plusargs("capture_fault=%s", fault)) begin
      fault = "none";
    end
    if (fault != "none" && fault != "shift" && fault != "no_edge") begin
      $fatal(1, "scan capture: unknown +capture_fault=%s", fault);
    end
    // Faults for the check's own test: shift keeps scan enable high through the capture edge, which
    // turns it into one more shift, and no_edge holds the netlist's clock low for that cycle.
    shift_fault = fault == "shift";
    edge_fault = fault == "no_edge";
    sent = new[longest];

    // Each pass loads the next pattern while the previous capture unloads.
    @(negedge clk);
    for (int p = 0; p <= patterns; p++) begin
      for (int k = 0; k < longest; k++) begin
        if (p > 0) begin
          compare_unload(k);
        end
        for (int i = 0; i < CHAINS; i++) begin
          scan_in[i] = p < patterns ? 1'($urandom) : 1'b0;
        end
        sent[k] = scan_in;
        @(posedge clk);
        @(negedge clk);
      end
      if (p == patterns) begin
        break;
      end

      // Every flop holds its bit of the pattern
      // A sample request starts the bench's probe tasks in the same time step.
      sample_state = 1'b1;
      #0.1;
      sample_state = 1'b0;
      for (int index = 0; index < flops; index++) begin
        chain = flop_chain[index];
        loaded = sent[longest - 1 - flop_position[index]][chain] ^ flop_phase[index];
        if (state[index] !== ~loaded) begin
          if (load_errors[chain] < 3) begin
            $display("chain %0d: %s loads %b, expected %b", chain, flop_name[index], ~state[index], loaded);
          end
          load_errors[chain]++;
        end
      end

      // Capture edge with scan enable low
      scan_en = shift_fault;
      clock_hold = edge_fault;
      #1;
      sample_data = 1'b1;
      #0.1;
      sample_data = 1'b0;
      @(posedge clk);
      #1;
      sample_clock = 1'b1;
      #0.1;
      sample_clock = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
      clock_hold = 1'b0;

      // A flop whose clock pin rose takes D, and one behind a closed gate keeps its bit.
      for (int index = 0; index < flops; index++) begin
        chain = flop_chain[index];
        loaded = ~state[index];
        captured[index] = clock[index] ? data[index] : loaded;
        if (clock[index] === 1'b1) begin
          clocked[chain]++;
          ever_clocked[index] = 1'b1;
        end
        if (captured[index] !== loaded) begin
          differ_from_load[chain]++;
          ever_changed[index] = 1'b1;
        end
        if (flop_position[index] > 0) begin
          shifted = ~state[index - 1] ^ flop_phase[index] ^ flop_phase[index - 1];
          if (captured[index] !== shifted) begin
            differ_from_shift[chain]++;
          end
        end
      end
    end

    // Results
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      never_clocked = 0;
      never_changed = 0;
      for (int index = first[i]; index < first[i] + length[i]; index++) begin
        never_clocked += !ever_clocked[index];
        never_changed += !ever_changed[index];
      end
      $display("chain %2d  length %5d  load errors %0d  unloaded %6d  errors %0d  unknown %0d  clocked %6d  changed %6d  not a shift %6d  never clocked %4d  never changed %4d  %s",
               i, length[i], load_errors[i], checked[i], unload_errors[i], unknowns[i], clocked[i],
               differ_from_load[i], differ_from_shift[i], never_clocked, never_changed, passed(i) ? "PASS" : "FAIL");
      failed += !passed(i);
    end
    if (failed) begin
      $display("SCAN CAPTURE FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN CAPTURE PASS: %0d chains, %0d flops, %0d patterns", CHAINS, flops, patterns);
    $finish;
  end

endmodule
