// Capture cycle of the qsa_slice netlist
`timescale 1ns / 1ps
module qsa_slice_capture_tb;

  logic core_clk = 1'b0;
  logic rst_n;
  logic clk_en;
  logic lane0_valid;
  logic lane1_valid;
  logic [71:0] lane0_entry;
  logic [71:0] lane1_entry;
  logic [1:0] cnt_sel;
  logic scrub_req;
  logic [3:0] epoch;
  logic clear_req;
  logic [3:0] clear_rows;
  logic bist_run;
  logic scan_en;
  logic clock_hold;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic sample_data;
  logic sample_clock;
  logic sample_state;

  always #5 core_clk = ~core_clk;

  // The check holds the clock only to test itself.
  wire dut_clk = core_clk && !clock_hold;

  // Functional inputs take new random values every cycle, so the capture sees an arbitrary input state.
  always @(negedge core_clk) begin
    rst_n <= 1'($urandom);
    clk_en <= 1'($urandom);
    lane0_valid <= 1'($urandom);
    lane1_valid <= 1'($urandom);
    lane0_entry <= {$urandom, $urandom, $urandom};
    lane1_entry <= {$urandom, $urandom, $urandom};
    cnt_sel <= 2'($urandom);
    scrub_req <= 1'($urandom);
    epoch <= 4'($urandom);
    clear_req <= 1'($urandom);
    clear_rows <= 4'($urandom);
    bist_run <= 1'($urandom);
  end

  qsa_slice dut (
    .core_clk(dut_clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .lane0_valid(lane0_valid),
    .lane1_valid(lane1_valid),
    .lane0_entry(lane0_entry),
    .lane1_entry(lane1_entry),
    .lane0_credit(),
    .lane1_credit(),
    .ret0_valid(),
    .ret1_valid(),
    .ret0_verdict(),
    .ret1_verdict(),
    .busy(),
    .init_done(),
    .cnt_sel(cnt_sel),
    .cnt_value(),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req),
    .clear_rows(clear_rows),
    .test_mode(1'b1),
    .test_scan_en(scan_en),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out),
    .bist_run(bist_run),
    .bist_done(),
    .bist_fail()
  );

  scan_capture_check #(.CHAINS(2)) check (
    .clk(core_clk),
    .scan_en(scan_en),
    .clock_hold(clock_hold),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_data(sample_data),
    .sample_clock(sample_clock),
    .sample_state(sample_state)
  );

  // Probe tasks written by the chain trace
  `include "probes.svh"

  always @(posedge sample_data) probe_data();
  always @(posedge sample_clock) probe_clock();
  always @(posedge sample_state) probe_state();

endmodule
