// Shift stimulus and scan-out comparison for every chain at once
module scan_shift_check #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit parity [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [31:0] lfsr [CHAINS];

  // Stream bit for chain i in cycle k
  // Every chain gets its own walking-one position and random seed, so that crossed chains differ.
  function automatic bit stream(int i, int k, int flush);
    int phase;
    int offset;
    phase = k / flush;
    offset = k % flush;
    case (phase)
      0: return 1'b0;
      1: return 1'b1;
      2: return offset == i + 1;
      3: return offset % 4 >= 2;
      4, 5: return lfsr[i][0];
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit passed(int i);
    return checked[i] > 0 && mismatches[i] == 0 && unknowns[i] == 0;
  endfunction

  initial begin
    string path;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    int traced;
    int count;
    int longest;
    int flush;
    int total;
    int failed;
    logic [CHAINS-1:0] sent_word;
    bit expected;

    scan_in = '0;

    // Chain table from the netlist trace
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    count = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d %d", index, chain_length, chain_parity, traced) == 4) begin
      if (index < 0 || index >= CHAINS || !traced || chain_length < 1) begin
        $fatal(1, "scan shift: chain %0d is not traced", index);
      end
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      longest = chain_length > longest ? chain_length : longest;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan shift: %0d chains in %s, %0d expected", count, path, CHAINS);
    end

    // Zeros, ones, walking one, 0011, random, then zeros to empty the chains
    flush = longest + 8;
    total = 7 * flush;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'hACE1_0001 ^ (32'h9E37_79B9 * (i + 1));
    end
    @(negedge clk);
    for (int k = 0; k < total; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stream(i, k, flush);
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
      end
      sent.push_back(scan_in);
      @(posedge clk);
      @(negedge clk);

      // After k + 1 edges, the last flop of a chain of length L holds the bit sent in cycle k + 1 - L.
      for (int i = 0; i < CHAINS; i++) begin
        if (k + 1 >= length[i]) begin
          sent_word = sent[k + 1 - length[i]];
          expected = sent_word[i] ^ parity[i];
          checked[i]++;
          if ($isunknown(scan_out[i])) begin
            if (unknowns[i] < 3) begin
              $display("chain %0d: X at scan out in cycle %0d", i, k);
            end
            unknowns[i]++;
          end else if (scan_out[i] !== expected) begin
            if (mismatches[i] < 3) begin
              $display("chain %0d: cycle %0d scan out %b, expected %b", i, k, scan_out[i], expected);
            end
            mismatches[i]++;
          end
        end
      end
    end

    // Results
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d  length %5d  parity %0d  checked %6d  mismatches %6d  unknown %6d  %s", i, length[i],
               parity[i], checked[i], mismatches[i], unknowns[i], passed(i) ? "PASS" : "FAIL");
      failed += !passed(i);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, total);
    $finish;
  end

endmodule
