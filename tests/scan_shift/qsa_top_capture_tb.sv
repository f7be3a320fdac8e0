// Capture cycle of the qsa_top netlist with its eight slices
`timescale 1ns / 1ps
module qsa_top_capture_tb;

  // Both clocks run in phase, so the capture edge reaches every chain at once.
  logic clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic [3:0] ing_valid;
  logic [79:0] ing_data [4];
  logic vrd_ready;
  logic csr_req;
  logic csr_we;
  logic [9:0] csr_addr;
  logic [31:0] csr_wdata;
  logic bist_run;
  logic scan_en;
  logic clock_hold;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic sample_data;
  logic sample_clock;
  logic sample_state;

  always #5 clk = ~clk;

  // The check holds the clock only to test itself.
  wire dut_clk = clk && !clock_hold;

  // Functional inputs take new random values every cycle, so the capture sees an arbitrary input state.
  always @(negedge clk) begin
    core_rst_n <= 1'($urandom);
    reg_rst_n <= 1'($urandom);
    ing_valid <= 4'($urandom);
    for (int p = 0; p < 4; p++) begin
      ing_data[p] <= {16'($urandom), $urandom, $urandom};
    end
    vrd_ready <= 1'($urandom);
    csr_req <= 1'($urandom);
    csr_we <= 1'($urandom);
    csr_addr <= 10'($urandom);
    csr_wdata <= $urandom;
    bist_run <= 1'($urandom);
  end

  qsa_top dut (
    .core_clk(dut_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(dut_clk),
    .reg_rst_n(reg_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing1_valid(ing_valid[1]),
    .ing2_valid(ing_valid[2]),
    .ing3_valid(ing_valid[3]),
    .ing0_ready(),
    .ing1_ready(),
    .ing2_ready(),
    .ing3_ready(),
    .ing0_data(ing_data[0]),
    .ing1_data(ing_data[1]),
    .ing2_data(ing_data[2]),
    .ing3_data(ing_data[3]),
    .vrd_valid(),
    .vrd_ready(vrd_ready),
    .vrd_data(),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(),
    .csr_rdata(),
    .test_mode(1'b1),
    .test_scan_en(scan_en),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out),
    .test_bist_run(bist_run),
    .test_bist_done(),
    .test_bist_fail()
  );

  scan_capture_check #(.CHAINS(17)) check (
    .clk(clk),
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
