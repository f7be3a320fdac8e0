// Router: one queue per slice lane, sixteen in all, each ROUTER_SLOT_DEPTH registers deep.
// The head register drives its slice lane directly, and it is offered whenever the lane has a credit and
// the slice clock is enabled, so the slice takes it at the next edge and the queue moves up at that edge.
// The release registers are appended in lane order behind what the queue keeps, which holds every slice
// lane in ticket order without any age state. The room offered to the release stage counts them too.
module qsa_router
  import qsa_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    route_valid,
  input  logic [11:0]   route_slice,
  input  logic [287:0]  route_entry,
  input  logic [63:0]   route_count,
  output logic [16*ROUTER_SLOT_DEPTH-1:0] space,

  input  logic [7:0]    send_enable,
  input  logic [15:0]   slice_lane_credit,
  output logic [15:0]   slice_lane_valid,
  output logic [1151:0] slice_lane_entry,
  output logic [7:0]    pending
);

  localparam int QUEUES = 2 * NUM_SLICES;
  localparam int DEPTH = ROUTER_SLOT_DEPTH;
  localparam int CREDIT_WIDTH = $clog2(INGRESS_DEPTH + 1);
  localparam int STORED_WIDTH = ENTRY_WIDTH - 1;

  // valid[q][p]: place p of queue q holds an entry; place 0 is the head
  logic [DEPTH-1:0] valid [QUEUES];
  logic [STORED_WIDTH-1:0] place [QUEUES][DEPTH];
  logic [STORED_WIDTH-1:0] stored [4];
  logic [CREDIT_WIDTH-1:0] credit [QUEUES];
  logic [CREDIT_WIDTH-1:0] credit_next [QUEUES];
  logic [QUEUES-1:0] has_credit;
  logic [QUEUES-1:0] spare_credit;
  logic [QUEUES-1:0] sure_credit;
  logic [QUEUES-1:0] send_promised;
  logic [QUEUES-1:0] queue_load;

  logic [QUEUES-1:0] send;
  logic [DEPTH-1:0] kept [QUEUES];
  logic [DEPTH:0] keep_is [QUEUES];
  logic [3:0] target [QUEUES];
  logic [1:0] order [QUEUES][4];
  logic [2:0] written [QUEUES];
  logic [3:0] load [QUEUES][DEPTH];
  logic [DEPTH-1:0] shift [QUEUES];
  logic [STORED_WIDTH-1:0] place_next [QUEUES][DEPTH];
  logic [DEPTH-1:0] valid_next [QUEUES];
  logic [DEPTH-1:0] held [QUEUES];
  logic [QUEUES-1:0] overflow;

  // slice lane outputs
  // Address bit 2 is the slice lane, so a queue never stores it and the link drives it as a constant.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      send[q] = valid[q][0] && has_credit[q] && send_enable[q / 2];
      slice_lane_entry[72*q +: 72] = {place[q][0][STORED_WIDTH-1:2], q[0], place[q][0][1:0]};
    end
  end

  assign slice_lane_valid = send;

  // entries kept after this cycle's send
  // kept is a thermometer code of the count and keep_is its one-hot form.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int p = 0; p < DEPTH; p++) begin
        if (p + 1 < DEPTH) begin
          kept[q][p] = send[q] ? valid[q][p + 1] : valid[q][p];
          shift[q][p] = send[q] && valid[q][p + 1];
        end else begin
          kept[q][p] = !send[q] && valid[q][p];
          shift[q][p] = 1'b0;
        end
      end
      keep_is[q][0] = !kept[q][0];
      for (int k = 1; k < DEPTH; k++) begin
        keep_is[q][k] = kept[q][k - 1] && !kept[q][k];
      end
      keep_is[q][DEPTH] = kept[q][DEPTH - 1];
    end
  end

  // lanes bound for each queue
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [1:0] earlier;
      earlier = '0;
      written[q] = '0;
      for (int r = 0; r < 4; r++) begin
        target[q][r] = route_valid[r] && (route_slice[3*r +: 3] == 3'(q / 2)) && (route_entry[72*r + 2] == q[0]);
        order[q][r] = earlier;
        earlier = earlier + 2'(target[q][r]);
        written[q] = written[q] + 3'(target[q][r]);
      end
    end
  end

  // place selection
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      stored[r] = {route_entry[72*r + 3 +: ENTRY_WIDTH - 3], route_entry[72*r +: 2]};
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int p = 0; p < DEPTH; p++) begin
        for (int r = 0; r < 4; r++) begin
          load[q][p][r] = 1'b0;
          for (int k = 0; k <= p; k++) begin
            if (p - k < 4) begin
              load[q][p][r] = load[q][p][r] | (target[q][r] && keep_is[q][k] && (order[q][r] == 2'(p - k)));
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int p = 0; p < DEPTH; p++) begin
        if (p + 1 < DEPTH) begin
          place_next[q][p] = place[q][p + 1] & {STORED_WIDTH{shift[q][p]}};
        end else begin
          place_next[q][p] = '0;
        end
        for (int r = 0; r < 4; r++) begin
          place_next[q][p] = place_next[q][p] | (stored[r] & {STORED_WIDTH{load[q][p][r]}});
        end
      end
    end
  end

  // queue state
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      overflow[q] = 1'b0;
      for (int p = 0; p < DEPTH; p++) begin
        valid_next[q][p] = kept[q][p];
        for (int k = 0; k <= p; k++) begin
          valid_next[q][p] = valid_next[q][p] | (keep_is[q][k] && route_count[4*q + p - k]);
        end
      end
      overflow[q] = route_count[4*q + 3];
      for (int k = 0; k < DEPTH; k++) begin
        overflow[q] = overflow[q] | (keep_is[q][k + 1] && route_count[4*q + DEPTH - 1 - k]);
      end
    end
  end

  // room for this cycle's releases
  // They are written one cycle later, behind what the queue then keeps. We count the queue after this
  // cycle's send and writes, less the next cycle's send where it is certain: the head will be there, the
  // credit cannot run out, and a queue that is not empty keeps its slice enable high.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      sure_credit[q] = spare_credit[q] || (has_credit[q] && !send[q]);
      for (int p = 0; p < DEPTH; p++) begin
        if (p + 1 < DEPTH) begin
          held[q][p] = sure_credit[q] ? valid_next[q][p + 1] : valid_next[q][p];
        end else begin
          held[q][p] = !sure_credit[q] && valid_next[q][p];
        end
      end
      for (int m = 0; m < DEPTH; m++) begin
        space[16*m + q] = !held[q][DEPTH - 1 - m];
      end
    end
  end

  // A queue's valid flags and credit counter change only when it sends, is written or gets a
  // credit back, so its ten flops share one clock gate. Their resets go through that enable.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_load[q] = send[q] || slice_lane_credit[q] || route_count[4*q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n || queue_load[q]) begin
        valid[q] <= rst_n ? valid_next[q] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int p = 0; p < DEPTH; p++) begin
        if ((|load[q][p]) || shift[q][p]) begin
          place[q][p] <= place_next[q][p];
        end
      end
    end
  end

  // credits
  // The nonzero and spare flags are kept as flops, so a lane's valid is one gate after flops.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      credit_next[q] = credit[q] - CREDIT_WIDTH'(send[q]) + CREDIT_WIDTH'(slice_lane_credit[q]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n || queue_load[q]) begin
        credit[q] <= rst_n ? credit_next[q] : CREDIT_WIDTH'(INGRESS_DEPTH);
        has_credit[q] <= !rst_n || (credit_next[q] != '0);
        spare_credit[q] <= !rst_n || (credit_next[q] > CREDIT_WIDTH'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_promised <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        send_promised[q] <= valid_next[q][0] && sure_credit[q];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      pending[s] = valid[2*s][0] | valid[2*s + 1][0];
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

  // queue, send and credit checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      for (int q = 0; q < QUEUES; q++) begin
        assert (!overflow[q]);
        for (int n = 0; n < 4; n++) begin
          assert (route_count[4*q + n] == (written[q] > 3'(n)));
        end
        assert (!send_promised[q] || send[q]);
        for (int p = 1; p < DEPTH; p++) begin
          assert (!valid[q][p] || valid[q][p - 1]);
        end
        assert (credit[q] <= CREDIT_WIDTH'(INGRESS_DEPTH));
      end
    end
  end

endmodule
