// Shift mode of the qsa_top netlist with its eight slices
`timescale 1ns / 1ps
module qsa_top_shift_tb;

  // Both clocks run in phase at the shift period, as a tester drives them.
  logic clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  always #5 clk = ~clk;

  // The shift mode leaves both resets free, so they change at random.
  always @(negedge clk) begin
    core_rst_n <= 1'($urandom);
    reg_rst_n <= 1'($urandom);
  end

  qsa_top dut (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .reg_clk(clk),
    .reg_rst_n(reg_rst_n),
    .ing0_valid(1'b0),
    .ing1_valid(1'b0),
    .ing2_valid(1'b0),
    .ing3_valid(1'b0),
    .ing0_ready(),
    .ing1_ready(),
    .ing2_ready(),
    .ing3_ready(),
    .ing0_data(80'd0),
    .ing1_data(80'd0),
    .ing2_data(80'd0),
    .ing3_data(80'd0),
    .vrd_valid(),
    .vrd_ready(1'b0),
    .vrd_data(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(10'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_rdata(),
    .test_mode(1'b1),
    .test_scan_en(1'b1),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out),
    .test_bist_run(1'b0),
    .test_bist_done(),
    .test_bist_fail()
  );

  scan_shift_check #(.CHAINS(17)) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
