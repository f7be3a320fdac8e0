// SRAM enable cycles of one slice netlist against the work given at its pins
module qsa_bank_enable_monitor
  import qsa_pkg::*;
(
  input logic                 core_clk,
  input logic                 rst_n,
  input logic                 lane0_valid,
  input logic [1:0]           lane0_bank,
  input logic                 lane1_valid,
  input logic [1:0]           lane1_bank,
  input logic                 scrub_req,
  input logic                 clear_req,
  input logic [3:0]           clear_rows,
  input logic                 bist_run,
  input logic [NUM_BANKS-1:0] sram_clk,
  input logic [NUM_BANKS-1:0] sram_enable
);

  localparam int WORDS = 256;
  localparam int ROW_WORDS = 64;

  // An entry or scrub that reaches the pins shortly before the window can still read or write inside
  // it. With both lane queues full and every entry for one bank, the last write lands within about
  // four accesses per queue slot, so the lead-in covers that plus the pipeline.
  localparam int LEAD_CYCLES = 4 * INGRESS_DEPTH + 16;

  real start_ns;
  real end_ns;
  bit armed = 1'b0;
  bit opened = 1'b0;

  initial begin
    armed = $value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns);
  end

  function automatic bit in_window();
    return armed && $realtime >= start_ns && $realtime <= end_ns;
  endfunction

  // Work at the pins
  // Each entry and each scrub may read its bank once and write it once. A sweep writes every word
  // once (init after reset and after BIST, clear for the rows named), and BIST may use every cycle.
  int unsigned lead [LEAD_CYCLES][NUM_BANKS] = '{default: '{default: 0}};
  int unsigned slot = 0;
  int unsigned sweep_left = 0;
  int unsigned bound [NUM_BANKS] = '{default: 0};
  int unsigned entries [NUM_BANKS] = '{default: 0};
  int unsigned scrubs = 0;
  int unsigned sweeps = 0;
  logic rst_n_q;
  logic bist_run_q;

  always @(posedge core_clk) begin
    int unsigned sweep;
    int unsigned work [NUM_BANKS];

    sweep = 0;
    if (rst_n && rst_n_q === 1'b0) begin
      sweep += WORDS;
    end
    if (!bist_run && bist_run_q === 1'b1) begin
      sweep += WORDS;
    end
    if (clear_req) begin
      sweep += ROW_WORDS * $countones(clear_rows);
    end
    if (bist_run) begin
      sweep += 1;
    end
    rst_n_q <= rst_n;
    bist_run_q <= bist_run;

    for (int b = 0; b < NUM_BANKS; b++) begin
      work[b] = 0;
      if (lane0_valid && lane0_bank == 2'(b)) begin
        work[b] += 2;
      end
      if (lane1_valid && lane1_bank == 2'(b)) begin
        work[b] += 2;
      end
      if (scrub_req) begin
        work[b] += 2;
      end
    end

    if (in_window()) begin
      if (!opened) begin
        opened = 1'b1;
        for (int b = 0; b < NUM_BANKS; b++) begin
          bound[b] = sweep_left;
          for (int k = 0; k < LEAD_CYCLES; k++) begin
            bound[b] += lead[k][b];
          end
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        bound[b] += work[b] + sweep;
        entries[b] += (lane0_valid && lane0_bank == 2'(b)) + (lane1_valid && lane1_bank == 2'(b));
      end
      scrubs += scrub_req;
      sweeps += sweep;
    end else if (!rst_n) begin
      // A reset drops the slice's queued work, and before the first reset the top's outputs are
      // random, so nothing seen until the reset ends counts.
      sweep_left = 0;
      for (int k = 0; k < LEAD_CYCLES; k++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          lead[k][b] = 0;
        end
      end
    end else if (!opened) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        lead[slot][b] = work[b];
      end
      slot = (slot + 1) % LEAD_CYCLES;
      sweep_left = (sweep_left > 0 ? sweep_left - 1 : 0) + sweep;
    end
  end

  // Enabled cycles, sampled at the SRAM's own clock pin exactly as the SRAM model samples ce_in
  int unsigned enabled [NUM_BANKS] = '{default: 0};

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always @(posedge sram_clk[b]) begin
      if (in_window() && sram_enable[b] !== 1'b0) begin
        enabled[b]++;
      end
    end
  end

  final begin
    if (opened) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        $display("SRAM ENABLE %m bank %0d enabled %0d bound %0d entries %0d scrubs %0d sweep %0d %s",
                 b, enabled[b], bound[b], entries[b], scrubs, sweeps, enabled[b] <= bound[b] ? "pass" : "FAIL");
      end
    end
  end

endmodule

bind qsa_slice qsa_bank_enable_monitor u_bank_enable_monitor (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .lane0_valid(lane0_valid),
  .lane0_bank(lane0_entry[1:0]),
  .lane1_valid(lane1_valid),
  .lane1_bank(lane1_entry[1:0]),
  .scrub_req(scrub_req),
  .clear_req(clear_req),
  .clear_rows(clear_rows),
  .bist_run(bist_run),
  .sram_clk({\g_bank[3].u_bank/u_sram/u_ram .clk,
             \g_bank[2].u_bank/u_sram/u_ram .clk,
             \g_bank[1].u_bank/u_sram/u_ram .clk,
             \g_bank[0].u_bank/u_sram/u_ram .clk}),
  .sram_enable({\g_bank[3].u_bank/u_sram/u_ram .ce_in,
                \g_bank[2].u_bank/u_sram/u_ram .ce_in,
                \g_bank[1].u_bank/u_sram/u_ram .ce_in,
                \g_bank[0].u_bank/u_sram/u_ram .ce_in})
);
