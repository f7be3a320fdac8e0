module qsa_dispatch
  import qsa_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ing0_valid,
  input  logic [79:0]   ing0_data,
  output logic          ing0_ready,
  input  logic          ing1_valid,
  input  logic [79:0]   ing1_data,
  output logic          ing1_ready,
  input  logic          ing2_valid,
  input  logic [79:0]   ing2_data,
  output logic          ing2_ready,
  input  logic          ing3_valid,
  input  logic [79:0]   ing3_data,
  output logic          ing3_ready,
  input  logic          accept_stop,

  input  logic [159:0]  map_flat,
  input  logic [7:0]    slice_en,
  input  logic [31:0]   ts_rate,

  output logic [3:0]    rel_valid,
  output logic [23:0]   rel_ticket,
  output logic [51:0]   rel_slot,
  output logic [7:0]    rel_port,
  output logic [11:0]   rel_tag,
  output logic [3:0]    rel_done,
  output logic [11:0]   rel_code,
  input  logic [2:0]    retire_count,

  output logic [15:0]   slice_lane_valid,
  output logic [1151:0] slice_lane_entry,
  input  logic [15:0]   slice_lane_credit,
  input  logic [15:0]   slice_ret_valid,
  input  logic [7:0]    slice_busy,
  input  logic [7:0]    force_enable,
  output logic [7:0]    slice_clk_en,
  output logic [7:0]    slice_awake,
  output logic [7:0]    slice_rst_n,

  output logic          scrub_req,
  output logic [3:0]    epoch,
  output logic          dispatch_idle,
  output logic [31:0]   newest_ts,
  output logic          newest_valid,
  output logic [31:0]   cnt_released,
  output logic [31:0]   cnt_expired,
  output logic [31:0]   cnt_disabled
);

  logic [3:0] ing_valid;
  logic [79:0] ing_data [NUM_PORTS];
  logic [3:0] ing_ready;

  logic [3:0] entry_valid;
  logic [51:0] entry_slot;
  logic [127:0] entry_ts;
  logic [95:0] entry_qid;
  logic [11:0] entry_tag;
  logic [11:0] entry_slice;
  logic [7:0] entry_row;
  logic [11:0] port_count;

  logic [3:0] lane_valid;
  logic [3:0] lane_clear;
  logic [51:0] lane_slot;
  logic [127:0] lane_ts;
  logic [95:0] lane_qid;
  logic [11:0] lane_tag;
  logic [7:0] lane_port;
  logic [11:0] lane_slice;
  logic [7:0] lane_row;
  logic [3:0] lane_expired;
  logic [3:0] lane_disabled;
  logic [3:0] release_lane;
  logic pool_empty;

  logic [3:0] route_valid;
  logic [11:0] route_slice;
  logic [287:0] route_entry;
  logic [63:0] route_count;
  logic [16*ROUTER_SLOT_DEPTH-1:0] space;
  logic [7:0] router_pending;
  logic [7:0] route_pending;
  logic [7:0] send_enable;

  logic scrub_soon;
  logic [7:0] slice_idle;

  // ingress ports
  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_data[0] = ing0_data;
  assign ing_data[1] = ing1_data;
  assign ing_data[2] = ing2_data;
  assign ing_data[3] = ing3_data;
  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    qsa_ingress_port u_port (
      .clk(clk),
      .rst_n(rst_n),
      .ing_valid(ing_valid[p]),
      .ing_data(ing_data[p]),
      .ing_ready(ing_ready[p]),
      .accept_stop(accept_stop),
      .pool_count(port_count[3*p +: 3]),
      .map_flat(map_flat),
      .entry_valid(entry_valid[p]),
      .entry_slot(entry_slot[13*p +: 13]),
      .entry_ts(entry_ts[32*p +: 32]),
      .entry_qid(entry_qid[24*p +: 24]),
      .entry_tag(entry_tag[3*p +: 3]),
      .entry_slice(entry_slice[3*p +: 3]),
      .entry_row(entry_row[2*p +: 2])
    );
  end

  // merge and release
  qsa_merge_pool u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(entry_valid),
    .in_slot(entry_slot),
    .in_ts(entry_ts),
    .in_qid(entry_qid),
    .in_tag(entry_tag),
    .in_slice(entry_slice),
    .in_row(entry_row),
    .port_count(port_count),
    .newest_ts(newest_ts),
    .newest_valid(newest_valid),
    .slice_en(slice_en),
    .space(space),
    .lane_valid(lane_valid),
    .lane_clear(lane_clear),
    .lane_slot(lane_slot),
    .lane_ts(lane_ts),
    .lane_qid(lane_qid),
    .lane_tag(lane_tag),
    .lane_port(lane_port),
    .lane_slice(lane_slice),
    .lane_row(lane_row),
    .lane_expired(lane_expired),
    .lane_disabled(lane_disabled),
    .release_lane(release_lane),
    .pool_empty(pool_empty)
  );

  qsa_release u_release (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(lane_valid),
    .lane_clear(lane_clear),
    .lane_slot(lane_slot),
    .lane_ts(lane_ts),
    .lane_qid(lane_qid),
    .lane_tag(lane_tag),
    .lane_port(lane_port),
    .lane_slice(lane_slice),
    .lane_row(lane_row),
    .lane_expired(lane_expired),
    .lane_disabled(lane_disabled),
    .release_lane(release_lane),
    .retire_count(retire_count),
    .ts_rate(ts_rate),
    .tick(scrub_req),
    .rel_valid(rel_valid),
    .rel_ticket(rel_ticket),
    .rel_slot(rel_slot),
    .rel_port(rel_port),
    .rel_tag(rel_tag),
    .rel_done(rel_done),
    .rel_code(rel_code),
    .route_valid(route_valid),
    .route_slice(route_slice),
    .route_entry(route_entry),
    .route_count(route_count),
    .newest_ts(newest_ts),
    .newest_valid(newest_valid),
    .cnt_released(cnt_released),
    .cnt_expired(cnt_expired),
    .cnt_disabled(cnt_disabled)
  );

  // router
  qsa_router u_router (
    .clk(clk),
    .rst_n(rst_n),
    .route_valid(route_valid),
    .route_slice(route_slice),
    .route_entry(route_entry),
    .route_count(route_count),
    .space(space),
    .send_enable(send_enable),
    .slice_lane_credit(slice_lane_credit),
    .slice_lane_valid(slice_lane_valid),
    .slice_lane_entry(slice_lane_entry),
    .pending(router_pending)
  );

  // scrub timer
  qsa_scrub_timer u_scrub (
    .clk(clk),
    .rst_n(rst_n),
    .scrub_soon(scrub_soon),
    .scrub_req(scrub_req)
  );

  assign epoch = newest_ts[31:28];

  // slice control
  // An entry in the release registers raises its slice's enable for the cycle in which the router
  // first offers it, which is also the first edge that the slice needs.
  always_comb begin
    route_pending = '0;
    for (int r = 0; r < 4; r++) begin
      route_pending = route_pending | ({7'd0, route_valid[r]} << route_slice[3*r +: 3]);
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    qsa_slice_ctrl u_ctrl (
      .clk(clk),
      .rst_n(rst_n),
      .router_pending(router_pending[s] | route_pending[s]),
      .lane_sent(slice_lane_valid[2*s +: 2]),
      .lane_credit(slice_lane_credit[2*s +: 2]),
      .ret_valid(slice_ret_valid[2*s +: 2]),
      .busy(slice_busy[s]),
      .force_enable(force_enable[s]),
      .scrub_wake(scrub_soon | scrub_req),
      .clk_en(slice_clk_en[s]),
      .send_enable(send_enable[s]),
      .slice_rst_n(slice_rst_n[s]),
      .idle(slice_idle[s])
    );
  end

  // idle
  // Ready flops count as activity, so a drain that follows accept_stop cannot finish while
  // a transfer may still be taken at a port.
  assign dispatch_idle = !(|ing_ready) && !(|entry_valid) && pool_empty && !(|rel_valid) && (&slice_idle);

  // The status register reads the router's copy, so the flop at each slice pin keeps a single load.
  assign slice_awake = send_enable;

endmodule
