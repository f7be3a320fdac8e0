// Release stage: gives tickets to the longest ready prefix of the pool's release lanes.
// Lane r leaves only with lanes 0 to r-1, when a ticket is free and it is either judged here
// (expired or slice disabled) or its router queue has room for it. Released lanes are registered
// on rel_*, and the router queues, the reorder buffer and newest_ts all take them from there.
module qsa_release
  import qsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_clear,
  input  logic [51:0]  lane_slot,
  input  logic [127:0] lane_ts,
  input  logic [95:0]  lane_qid,
  input  logic [11:0]  lane_tag,
  input  logic [7:0]   lane_port,
  input  logic [11:0]  lane_slice,
  input  logic [7:0]   lane_row,
  input  logic [3:0]   lane_expired,
  input  logic [3:0]   lane_disabled,
  output logic [3:0]   release_lane,

  input  logic [2:0]   retire_count,
  input  logic [31:0]  ts_rate,
  input  logic         tick,

  output logic [3:0]   rel_valid,
  output logic [23:0]  rel_ticket,
  output logic [51:0]  rel_slot,
  output logic [7:0]   rel_port,
  output logic [11:0]  rel_tag,
  output logic [3:0]   rel_done,
  output logic [11:0]  rel_code,
  output logic [3:0]   route_valid,
  output logic [11:0]  route_slice,
  output logic [287:0] route_entry,
  output logic [63:0]  route_count,

  output logic [31:0]  newest_ts,
  output logic         newest_valid,
  output logic [31:0]  cnt_released,
  output logic [31:0]  cnt_expired,
  output logic [31:0]  cnt_disabled
);

  localparam int FREE_WIDTH = $clog2(NUM_TICKETS + 1);

  // Synthesis names a flop after one of the signals on its output. next_ticket is also lane_ticket[0],
  // and the keep makes the flops take the register's own name.
  (* keep *) logic [5:0] next_ticket;
  logic [FREE_WIDTH-1:0] free_tickets;
  logic [4:0] release_taken;
  logic [5:0] lane_ticket [5];
  logic [FREE_WIDTH-1:0] free_after [5];
  logic [FREE_WIDTH-1:0] free_returned;
  logic [5:0] next_ticket_taken;
  logic [FREE_WIDTH-1:0] free_taken;
  logic [31:0] candidate_ts;
  logic [31:0] candidate_lead;
  logic candidate_newer;
  logic [31:0] newest_base;
  logic [31:0] newest_advanced;
  logic [31:0] idle_advance;
  logic [32:0] idle_sum;
  logic        idle_expired;
  logic [31:0] candidate_advanced;
  logic [2:0] expired_count;
  logic [2:0] disabled_count;
  logic [2:0] released_count;
  (* keep *) logic [3:0] rel_expired;
  logic [127:0] rel_ts;
  logic [95:0] rel_qid;
  logic [7:0] rel_row;
  logic [63:0] route_count_next;

  // sorted prefix
  // The pool's clear flags already cover lanes 0 to r, and r+1 free tickets cover them too. Tickets
  // that the reorder buffer retires in this cycle count as free already, because their entries are
  // read at this edge and the release registers write them only at the next.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      release_lane[r] = lane_clear[r] && (free_tickets + FREE_WIDTH'(retire_count) > FREE_WIDTH'(r));
    end
  end

  // Released count as a one-hot code, so the ticket updates below are a small mux after the decision.
  assign release_taken[0] = !release_lane[0];
  assign release_taken[1] = release_lane[0] && !release_lane[1];
  assign release_taken[2] = release_lane[1] && !release_lane[2];
  assign release_taken[3] = release_lane[2] && !release_lane[3];
  assign release_taken[4] = release_lane[3];

  // tickets
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [6:0] sum;
      sum = {1'b0, next_ticket} + 7'(k);
      lane_ticket[k] = (sum >= 7'(NUM_TICKETS)) ? 6'(sum - 7'(NUM_TICKETS)) : sum[5:0];
    end
  end

  assign free_returned = free_tickets + FREE_WIDTH'(retire_count);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      free_after[k] = free_returned - FREE_WIDTH'(k);
    end
  end

  // Exactly one bit of release_taken is set, so the ticket registers load every cycle. An AND-OR select
  // keeps that visible to synthesis, which otherwise puts them behind a clock gate with its enable tied high.
  always_comb begin
    next_ticket_taken = '0;
    free_taken = '0;
    for (int k = 0; k < 5; k++) begin
      next_ticket_taken = next_ticket_taken | ({6{release_taken[k]}} & lane_ticket[k]);
      free_taken = free_taken | ({FREE_WIDTH{release_taken[k]}} & free_after[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ticket <= '0;
      free_tickets <= FREE_WIDTH'(NUM_TICKETS);
    end else begin
      next_ticket <= next_ticket_taken;
      free_tickets <= free_taken;
    end
  end

  // release registers
  // rel_expired[r] holds the same value as rel_code[3*r + 1], and rel_code[3*r + 2] the same as
  // rel_code[3*r], since CODE_LATE and CODE_DISABLED share no bit. The keep on the block stops synthesis
  // from merging them, so that every register of the RTL is a flop of the netlist.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
      rel_done <= '0;
      rel_code <= '0;
      rel_expired <= '0;
    end else begin
      rel_valid <= release_lane;
      for (int r = 0; r < 4; r++) begin
        rel_done[r] <= release_lane[r] & (lane_expired[r] | lane_disabled[r]);
        rel_expired[r] <= release_lane[r] & lane_expired[r];
        if (release_lane[r] && lane_expired[r]) begin
          rel_code[3*r +: 3] <= CODE_LATE;
        end else if (release_lane[r] && lane_disabled[r]) begin
          rel_code[3*r +: 3] <= CODE_DISABLED;
        end else begin
          rel_code[3*r +: 3] <= CODE_EMPTY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (lane_valid[r]) begin
        rel_ticket[6*r +: 6] <= lane_ticket[r];
        rel_slot[13*r +: 13] <= lane_slot[13*r +: 13];
        rel_port[2*r +: 2] <= lane_port[2*r +: 2];
        rel_tag[3*r +: 3] <= lane_tag[3*r +: 3];
        rel_ts[32*r +: 32] <= lane_ts[32*r +: 32];
        rel_qid[24*r +: 24] <= lane_qid[24*r +: 24];
        rel_row[2*r +: 2] <= lane_row[2*r +: 2];
        route_slice[3*r +: 3] <= lane_slice[3*r +: 3];
      end
    end
  end

  // entries released into each router queue
  // Kept as a thermometer code per queue (bit n: more than n entries), so the router's room count
  // starts from flops and not from a decode of the release registers.
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic [2:0] count;
      count = '0;
      for (int r = 0; r < 4; r++) begin
        count = count + 3'(release_lane[r] && !lane_expired[r] && !lane_disabled[r]
                           && ({lane_slice[3*r +: 3], lane_slot[13*r + 2]} == 4'(q)));
      end
      for (int n = 0; n < 4; n++) begin
        route_count_next[4*q + n] = (count > 3'(n));
      end
    end
  end

  // A slice's eight bits can change only when a lane names the slice or one of them is set. That
  // enable gates them because it does not wait for the release decision.
  logic [7:0] route_slice_update;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      route_slice_update[s] = !rst_n || (|route_count[8*s +: 8]);
      for (int r = 0; r < 4; r++) begin
        route_slice_update[s] = route_slice_update[s] || (lane_valid[r] && lane_slice[3*r +: 3] == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (route_slice_update[s]) begin
        route_count[8*s +: 8] <= rst_n ? route_count_next[8*s +: 8] : '0;
      end
    end
  end

  // router queue writes, one cycle after release
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      route_valid[r] = rel_valid[r] && !rel_done[r];
      route_entry[72*r +: 72] = {rel_ticket[6*r +: 6], rel_qid[24*r +: 24], rel_ts[32*r +: 32],
                                 rel_row[2*r +: 2], rel_slot[13*r +: 8]};
    end
  end

  // newest timestamp
  // Lanes of one cycle are in order, so the highest valid lane carries the newest timestamp.
  always_comb begin
    candidate_ts = rel_ts[31:0];
    for (int r = 1; r < 4; r++) begin
      if (rel_valid[r]) begin
        candidate_ts = rel_ts[32*r +: 32];
      end
    end
  end

  assign candidate_lead = candidate_ts - newest_ts;
  assign candidate_newer = rel_valid[0] && (!newest_valid || (!candidate_lead[31] && candidate_lead != '0));

  // Both sums are formed beside the compare, so the rate addition does not follow it.
  assign newest_advanced = newest_ts + ts_rate;
  assign candidate_advanced = candidate_ts + ts_rate;

  always_comb begin
    if (tick && newest_valid) begin
      newest_base = candidate_newer ? candidate_advanced : newest_advanced;
    end else begin
      newest_base = candidate_newer ? candidate_ts : newest_ts;
    end
  end

  // idle advance
  // Once the timer alone has moved newest_ts by 2^31, the scrub has cleared every stored word, so we
  // drop newest_valid and let the next entry set the newest timestamp. This bounds the timer's lag.
  assign idle_sum = {1'b0, idle_advance} + {1'b0, ts_rate};
  assign idle_expired = tick && newest_valid && !rel_valid[0] && (idle_sum[32] || idle_sum[31]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_advance <= '0;
    end else if (rel_valid[0] || idle_expired) begin
      idle_advance <= '0;
    end else if (tick && newest_valid) begin
      idle_advance <= idle_sum[31:0];
    end
  end

  // Without a release or a tick both hold their value, so they load only then.
  always_ff @(posedge clk) begin
    if (!rst_n || rel_valid[0] || tick) begin
      newest_ts <= rst_n ? newest_base : '0;
      newest_valid <= rst_n && (newest_valid || rel_valid[0]) && !idle_expired;
    end
  end

  // counters
  always_comb begin
    released_count = '0;
    expired_count = '0;
    disabled_count = '0;
    for (int r = 0; r < 4; r++) begin
      released_count = released_count + {2'b00, rel_valid[r]};
      expired_count = expired_count + {2'b00, rel_expired[r]};
      disabled_count = disabled_count + {2'b00, rel_done[r] & !rel_expired[r]};
    end
  end

  // Each counter is split at bit 4. The low part loads only on a count and the high part only on
  // the low part's carry, so that each part sits behind a clock gate of its own.
  logic [4:0] released_low;
  logic [4:0] expired_low;
  logic [4:0] disabled_low;

  assign released_low = {1'b0, cnt_released[3:0]} + {2'b00, released_count};
  assign expired_low = {1'b0, cnt_expired[3:0]} + {2'b00, expired_count};
  assign disabled_low = {1'b0, cnt_disabled[3:0]} + {2'b00, disabled_count};

  always_ff @(posedge clk) begin
    if (!rst_n || released_count != 3'd0) begin
      cnt_released[3:0] <= rst_n ? released_low[3:0] : '0;
    end
    if (!rst_n || released_low[4]) begin
      cnt_released[31:4] <= rst_n ? cnt_released[31:4] + 28'd1 : '0;
    end
    if (!rst_n || expired_count != 3'd0) begin
      cnt_expired[3:0] <= rst_n ? expired_low[3:0] : '0;
    end
    if (!rst_n || expired_low[4]) begin
      cnt_expired[31:4] <= rst_n ? cnt_expired[31:4] + 28'd1 : '0;
    end
    if (!rst_n || disabled_count != 3'd0) begin
      cnt_disabled[3:0] <= rst_n ? disabled_low[3:0] : '0;
    end
    if (!rst_n || disabled_low[4]) begin
      cnt_disabled[31:4] <= rst_n ? cnt_disabled[31:4] + 28'd1 : '0;
    end
  end

  // Checks arm only after sixteen cycles of reset, so that a random or all-ones start, whose
  // synchronizer output can glitch for a few cycles, cannot trip them.
  logic [15:0] reset_history;
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[14:0], !rst_n};
    if (reset_history == 16'hFFFF) begin
      checks_armed <= 16'hA5C3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (free_tickets <= FREE_WIDTH'(NUM_TICKETS));
    end
  end

endmodule
