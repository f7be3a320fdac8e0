// Carnotite-QSA top level: dispatch, reorder buffer, verdict FIFO, register block, BIST control and
// the eight slices. Scan chains 0 to 15 pass through the slices here; the top's own flops are stitched
// into them, and the reg_clk flops into chain 16, by the scan flow.
module qsa_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         ing0_valid,
  input  logic         ing1_valid,
  input  logic         ing2_valid,
  input  logic         ing3_valid,
  output logic         ing0_ready,
  output logic         ing1_ready,
  output logic         ing2_ready,
  output logic         ing3_ready,
  input  logic [79:0]  ing0_data,
  input  logic [79:0]  ing1_data,
  input  logic [79:0]  ing2_data,
  input  logic [79:0]  ing3_data,

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [127:0] vrd_data,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         test_mode,
  input  logic         test_scan_en,
  // Chain 16's input reaches flops only once the scan flow stitches the reg_clk chain.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  test_scan_out,
  input  logic         test_bist_run,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  // resets
  logic rst_n;
  logic reg_sync_rst_n;

  qsa_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .rst_n(rst_n)
  );

  qsa_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_async_n(reg_rst_n),
    .rst_n(reg_sync_rst_n)
  );

  // dispatch
  logic           accept_stop;
  logic [159:0]   map_flat;
  logic [7:0]     slice_en;
  logic [31:0]    ts_rate;
  logic [3:0]     rel_valid;
  logic [23:0]    rel_ticket;
  logic [51:0]    rel_slot;
  logic [7:0]     rel_port;
  logic [11:0]    rel_tag;
  logic [3:0]     rel_done;
  logic [11:0]    rel_code;
  logic [2:0]     retire_count;
  logic [15:0]    slice_lane_valid;
  logic [1151:0]  slice_lane_entry;
  logic [15:0]    slice_lane_credit;
  logic [15:0]    slice_ret_valid;
  logic [271:0]   slice_ret_verdict;
  logic [7:0]     slice_busy;
  logic [7:0]     force_enable;
  logic [7:0]     slice_clk_en;
  logic [7:0]     slice_awake;
  logic [7:0]     slice_rst_n;
  logic           scrub_req;
  logic [3:0]     epoch;
  logic           dispatch_idle;
  logic [31:0]    newest_ts;
  logic           newest_valid;
  logic [31:0]    cnt_released;
  logic [31:0]    cnt_expired;
  logic [31:0]    cnt_disabled;

  qsa_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(rst_n),
    .ing0_valid(ing0_valid),
    .ing0_data(ing0_data),
    .ing0_ready(ing0_ready),
    .ing1_valid(ing1_valid),
    .ing1_data(ing1_data),
    .ing1_ready(ing1_ready),
    .ing2_valid(ing2_valid),
    .ing2_data(ing2_data),
    .ing2_ready(ing2_ready),
    .ing3_valid(ing3_valid),
    .ing3_data(ing3_data),
    .ing3_ready(ing3_ready),
    .accept_stop(accept_stop),
    .map_flat(map_flat),
    .slice_en(slice_en),
    .ts_rate(ts_rate),
    .rel_valid(rel_valid),
    .rel_ticket(rel_ticket),
    .rel_slot(rel_slot),
    .rel_port(rel_port),
    .rel_tag(rel_tag),
    .rel_done(rel_done),
    .rel_code(rel_code),
    .retire_count(retire_count),
    .slice_lane_valid(slice_lane_valid),
    .slice_lane_entry(slice_lane_entry),
    .slice_lane_credit(slice_lane_credit),
    .slice_ret_valid(slice_ret_valid),
    .slice_busy(slice_busy),
    .force_enable(force_enable),
    .slice_clk_en(slice_clk_en),
    .slice_awake(slice_awake),
    .slice_rst_n(slice_rst_n),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .dispatch_idle(dispatch_idle),
    .newest_ts(newest_ts),
    .newest_valid(newest_valid),
    .cnt_released(cnt_released),
    .cnt_expired(cnt_expired),
    .cnt_disabled(cnt_disabled)
  );

  // verdict path
  logic         fifo_credit;
  logic         rob_valid;
  logic [127:0] rob_word;
  logic [2:0]   delivered_lanes;

  qsa_reorder_buffer u_reorder_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .rel_valid(rel_valid),
    .rel_ticket(rel_ticket),
    .rel_slot(rel_slot),
    .rel_port(rel_port),
    .rel_tag(rel_tag),
    .rel_done(rel_done),
    .rel_code(rel_code),
    .ret_valid(slice_ret_valid),
    .ret_verdict(slice_ret_verdict),
    .fifo_credit(fifo_credit),
    .retire_count(retire_count),
    .verdict_valid(rob_valid),
    .verdict_word(rob_word)
  );

  qsa_verdict_fifo u_verdict_fifo (
    .clk(core_clk),
    .rst_n(rst_n),
    .push(rob_valid),
    .push_data(rob_word),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_ready(vrd_ready),
    .credit(fifo_credit),
    .delivered_lanes(delivered_lanes)
  );

  // register block
  logic         csr_request;
  logic         csr_request_we;
  logic [9:0]   csr_request_addr;
  logic [31:0]  csr_request_data;
  logic         csr_response;
  logic [31:0]  csr_read_data;
  logic         commit_stop;
  logic [7:0]   csr_force;
  logic [7:0]   clear_req;
  logic [31:0]  clear_rows;
  logic [1:0]   cnt_sel;
  logic [7:0]   slice_init_done;
  logic [255:0] slice_cnt_value;

  qsa_csr_port u_csr_port (
    .clk(reg_clk),
    .rst_n(reg_sync_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request(csr_request),
    .access_we(csr_request_we),
    .access_addr(csr_request_addr),
    .access_data(csr_request_data),
    .response(csr_response),
    .response_data(csr_read_data)
  );

  qsa_csr_core u_csr_core (
    .clk(core_clk),
    .rst_n(rst_n),
    .request(csr_request),
    .response(csr_response),
    .read_data(csr_read_data),
    .request_we(csr_request_we),
    .request_addr(csr_request_addr),
    .request_data(csr_request_data),
    .map_flat(map_flat),
    .slice_en(slice_en),
    .ts_rate(ts_rate),
    .commit_stop(commit_stop),
    .force_enable(csr_force),
    .clear_req(clear_req),
    .clear_rows(clear_rows),
    .cnt_sel(cnt_sel),
    .dispatch_idle(dispatch_idle),
    .slice_init_done(slice_init_done),
    .slice_clk_en(slice_awake),
    .slice_cnt_value(slice_cnt_value),
    .newest_ts(newest_ts),
    .newest_valid(newest_valid),
    .cnt_released(cnt_released),
    .cnt_expired(cnt_expired),
    .cnt_disabled(cnt_disabled),
    .delivered_lanes(delivered_lanes),
    .bist_done(test_bist_done),
    .bist_fail(test_bist_fail)
  );

  // BIST control
  logic       test_stop;
  logic       bist_force;
  logic       bist_run;
  logic [7:0] slice_bist_done;
  logic [7:0] slice_bist_fail;

  qsa_test_ctrl u_test_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_bist_run(test_bist_run),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail),
    .dispatch_idle(dispatch_idle),
    .test_stop(test_stop),
    .bist_force(bist_force),
    .bist_run(bist_run),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail)
  );

  // stops and clock forces
  assign accept_stop = !rst_n || !(&slice_init_done) || commit_stop || test_stop;
  assign force_enable = csr_force | {8{bist_force}} | ~slice_init_done;

  // chain 16 is stitched by the scan flow
  assign test_scan_out[16] = 1'b0;

  // slices
  qsa_slice u_slice_0 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .clk_en(slice_clk_en[0]),
    .lane0_valid(slice_lane_valid[0]),
    .lane1_valid(slice_lane_valid[1]),
    .lane0_entry(slice_lane_entry[71:0]),
    .lane1_entry(slice_lane_entry[143:72]),
    .lane0_credit(slice_lane_credit[0]),
    .lane1_credit(slice_lane_credit[1]),
    .ret0_valid(slice_ret_valid[0]),
    .ret1_valid(slice_ret_valid[1]),
    .ret0_verdict(slice_ret_verdict[16:0]),
    .ret1_verdict(slice_ret_verdict[33:17]),
    .busy(slice_busy[0]),
    .init_done(slice_init_done[0]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[31:0]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[0]),
    .clear_rows(clear_rows[3:0]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[1:0]),
    .test_scan_out(test_scan_out[1:0]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0])
  );

  qsa_slice u_slice_1 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .clk_en(slice_clk_en[1]),
    .lane0_valid(slice_lane_valid[2]),
    .lane1_valid(slice_lane_valid[3]),
    .lane0_entry(slice_lane_entry[215:144]),
    .lane1_entry(slice_lane_entry[287:216]),
    .lane0_credit(slice_lane_credit[2]),
    .lane1_credit(slice_lane_credit[3]),
    .ret0_valid(slice_ret_valid[2]),
    .ret1_valid(slice_ret_valid[3]),
    .ret0_verdict(slice_ret_verdict[50:34]),
    .ret1_verdict(slice_ret_verdict[67:51]),
    .busy(slice_busy[1]),
    .init_done(slice_init_done[1]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[63:32]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[1]),
    .clear_rows(clear_rows[7:4]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[3:2]),
    .test_scan_out(test_scan_out[3:2]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1])
  );

  qsa_slice u_slice_2 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .clk_en(slice_clk_en[2]),
    .lane0_valid(slice_lane_valid[4]),
    .lane1_valid(slice_lane_valid[5]),
    .lane0_entry(slice_lane_entry[359:288]),
    .lane1_entry(slice_lane_entry[431:360]),
    .lane0_credit(slice_lane_credit[4]),
    .lane1_credit(slice_lane_credit[5]),
    .ret0_valid(slice_ret_valid[4]),
    .ret1_valid(slice_ret_valid[5]),
    .ret0_verdict(slice_ret_verdict[84:68]),
    .ret1_verdict(slice_ret_verdict[101:85]),
    .busy(slice_busy[2]),
    .init_done(slice_init_done[2]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[95:64]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[2]),
    .clear_rows(clear_rows[11:8]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[5:4]),
    .test_scan_out(test_scan_out[5:4]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2])
  );

  qsa_slice u_slice_3 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .clk_en(slice_clk_en[3]),
    .lane0_valid(slice_lane_valid[6]),
    .lane1_valid(slice_lane_valid[7]),
    .lane0_entry(slice_lane_entry[503:432]),
    .lane1_entry(slice_lane_entry[575:504]),
    .lane0_credit(slice_lane_credit[6]),
    .lane1_credit(slice_lane_credit[7]),
    .ret0_valid(slice_ret_valid[6]),
    .ret1_valid(slice_ret_valid[7]),
    .ret0_verdict(slice_ret_verdict[118:102]),
    .ret1_verdict(slice_ret_verdict[135:119]),
    .busy(slice_busy[3]),
    .init_done(slice_init_done[3]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[127:96]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[3]),
    .clear_rows(clear_rows[15:12]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[7:6]),
    .test_scan_out(test_scan_out[7:6]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3])
  );

  qsa_slice u_slice_4 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[4]),
    .clk_en(slice_clk_en[4]),
    .lane0_valid(slice_lane_valid[8]),
    .lane1_valid(slice_lane_valid[9]),
    .lane0_entry(slice_lane_entry[647:576]),
    .lane1_entry(slice_lane_entry[719:648]),
    .lane0_credit(slice_lane_credit[8]),
    .lane1_credit(slice_lane_credit[9]),
    .ret0_valid(slice_ret_valid[8]),
    .ret1_valid(slice_ret_valid[9]),
    .ret0_verdict(slice_ret_verdict[152:136]),
    .ret1_verdict(slice_ret_verdict[169:153]),
    .busy(slice_busy[4]),
    .init_done(slice_init_done[4]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[159:128]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[4]),
    .clear_rows(clear_rows[19:16]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[9:8]),
    .test_scan_out(test_scan_out[9:8]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[4]),
    .bist_fail(slice_bist_fail[4])
  );

  qsa_slice u_slice_5 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[5]),
    .clk_en(slice_clk_en[5]),
    .lane0_valid(slice_lane_valid[10]),
    .lane1_valid(slice_lane_valid[11]),
    .lane0_entry(slice_lane_entry[791:720]),
    .lane1_entry(slice_lane_entry[863:792]),
    .lane0_credit(slice_lane_credit[10]),
    .lane1_credit(slice_lane_credit[11]),
    .ret0_valid(slice_ret_valid[10]),
    .ret1_valid(slice_ret_valid[11]),
    .ret0_verdict(slice_ret_verdict[186:170]),
    .ret1_verdict(slice_ret_verdict[203:187]),
    .busy(slice_busy[5]),
    .init_done(slice_init_done[5]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[191:160]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[5]),
    .clear_rows(clear_rows[23:20]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[11:10]),
    .test_scan_out(test_scan_out[11:10]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[5]),
    .bist_fail(slice_bist_fail[5])
  );

  qsa_slice u_slice_6 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[6]),
    .clk_en(slice_clk_en[6]),
    .lane0_valid(slice_lane_valid[12]),
    .lane1_valid(slice_lane_valid[13]),
    .lane0_entry(slice_lane_entry[935:864]),
    .lane1_entry(slice_lane_entry[1007:936]),
    .lane0_credit(slice_lane_credit[12]),
    .lane1_credit(slice_lane_credit[13]),
    .ret0_valid(slice_ret_valid[12]),
    .ret1_valid(slice_ret_valid[13]),
    .ret0_verdict(slice_ret_verdict[220:204]),
    .ret1_verdict(slice_ret_verdict[237:221]),
    .busy(slice_busy[6]),
    .init_done(slice_init_done[6]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[223:192]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[6]),
    .clear_rows(clear_rows[27:24]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[13:12]),
    .test_scan_out(test_scan_out[13:12]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[6]),
    .bist_fail(slice_bist_fail[6])
  );

  qsa_slice u_slice_7 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[7]),
    .clk_en(slice_clk_en[7]),
    .lane0_valid(slice_lane_valid[14]),
    .lane1_valid(slice_lane_valid[15]),
    .lane0_entry(slice_lane_entry[1079:1008]),
    .lane1_entry(slice_lane_entry[1151:1080]),
    .lane0_credit(slice_lane_credit[14]),
    .lane1_credit(slice_lane_credit[15]),
    .ret0_valid(slice_ret_valid[14]),
    .ret1_valid(slice_ret_valid[15]),
    .ret0_verdict(slice_ret_verdict[254:238]),
    .ret1_verdict(slice_ret_verdict[271:255]),
    .busy(slice_busy[7]),
    .init_done(slice_init_done[7]),
    .cnt_sel(cnt_sel),
    .cnt_value(slice_cnt_value[255:224]),
    .scrub_req(scrub_req),
    .epoch(epoch),
    .clear_req(clear_req[7]),
    .clear_rows(clear_rows[31:28]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[15:14]),
    .test_scan_out(test_scan_out[15:14]),
    .bist_run(bist_run),
    .bist_done(slice_bist_done[7]),
    .bist_fail(slice_bist_fail[7])
  );

endmodule
