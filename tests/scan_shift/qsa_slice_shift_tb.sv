// Shift mode of the qsa_slice netlist
`timescale 1ns / 1ps
module qsa_slice_shift_tb;

  logic core_clk = 1'b0;
  logic rst_n;
  logic clk_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  always #5 core_clk = ~core_clk;

  // The shift mode leaves reset and the root gate's enable free, so they change at random.
  always @(negedge core_clk) begin
    rst_n <= 1'($urandom);
    clk_en <= 1'($urandom);
  end

  qsa_slice dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .lane0_valid(1'b0),
    .lane1_valid(1'b0),
    .lane0_entry(72'd0),
    .lane1_entry(72'd0),
    .lane0_credit(),
    .lane1_credit(),
    .ret0_valid(),
    .ret1_valid(),
    .ret0_verdict(),
    .ret1_verdict(),
    .busy(),
    .init_done(),
    .cnt_sel(2'd0),
    .cnt_value(),
    .scrub_req(1'b0),
    .epoch(4'd0),
    .clear_req(1'b0),
    .clear_rows(4'd0),
    .test_mode(1'b1),
    .test_scan_en(1'b1),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out),
    .bist_run(1'b0),
    .bist_done(),
    .bist_fail()
  );

  scan_shift_check #(.CHAINS(2)) check (
    .clk(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
