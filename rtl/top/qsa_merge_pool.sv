// Merge pool: sixteen entry slots, four per ingress port, kept in serial timestamp order.
// An entry's order against every other slot is fixed in the cycle before it enters, by comparing
// its port's input register with the pool and with the other input registers. Each cycle an entry's
// rank is the number of valid entries ahead of it, and ranks 0 to 3 are offered to release lanes 0 to 3.
// Lanes 0 to r are clear to leave when none of them is held back by router room.
module qsa_merge_pool
  import qsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   in_valid,
  input  logic [51:0]  in_slot,
  input  logic [127:0] in_ts,
  input  logic [95:0]  in_qid,
  input  logic [11:0]  in_tag,
  input  logic [11:0]  in_slice,
  input  logic [7:0]   in_row,
  output logic [11:0]  port_count,

  input  logic [31:0]  newest_ts,
  input  logic         newest_valid,
  input  logic [7:0]   slice_en,
  input  logic [16*ROUTER_SLOT_DEPTH-1:0] space,

  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_clear,
  output logic [51:0]  lane_slot,
  output logic [127:0] lane_ts,
  output logic [95:0]  lane_qid,
  output logic [11:0]  lane_tag,
  output logic [7:0]   lane_port,
  output logic [11:0]  lane_slice,
  output logic [7:0]   lane_row,
  output logic [3:0]   lane_expired,
  output logic [3:0]   lane_disabled,
  input  logic [3:0]   release_lane,

  output logic         pool_empty
);

  localparam int SLOTS = NUM_PORTS * POOL_PER_PORT;

  // a is strictly older than b in serial order
  // Only the sign and bit 30 of these differences are used.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic behind(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [SLOTS-1:0] valid;
  logic [12:0] slot [SLOTS];
  logic [31:0] timestamp [SLOTS];
  logic [23:0] quote_id [SLOTS];
  logic [2:0] tag [SLOTS];
  logic [2:0] slice [SLOTS];
  logic [1:0] row [SLOTS];

  // ahead[i][j], i < j: entry i is ordered before entry j; the lower half is implied
  logic [SLOTS-1:0] ahead [SLOTS];
  logic [SLOTS-1:0] ahead_next [SLOTS];
  logic [SLOTS-1:0] precedes [SLOTS];

  logic [SLOTS-1:0] insert;
  logic [NUM_PORTS-1:0] port_insert;
  logic [NUM_PORTS-1:0] block_load [NUM_PORTS];
  logic [SLOTS-1:0] new_ahead_pool [NUM_PORTS];
  logic [NUM_PORTS-1:0] new_ahead_new [NUM_PORTS];
  logic [SLOTS-1:0] leaving;

  logic [3:0] rank [SLOTS];
  logic [3:0] population;
  logic [SLOTS-1:0] select [4];
  logic [SLOTS-1:0] leading [4];
  logic [SLOTS-1:0] blocked;
  logic [SLOTS-1:0] expired;
  logic [SLOTS-1:0] disabled;
  logic [3:0] queue [SLOTS];
  logic [ROUTER_SLOT_DEPTH-1:0] same_ahead [SLOTS];
  logic [SLOTS-1:0] fits;

  // slot choice per port
  always_comb begin
    insert = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = POOL_PER_PORT - 1; k >= 0; k--) begin
        if (!valid[POOL_PER_PORT*p + k]) begin
          insert[POOL_PER_PORT*p +: POOL_PER_PORT] = in_valid[p] ? (POOL_PER_PORT'(1) << k) : '0;
        end
      end
    end
  end

  // order of input registers against the pool
  // Ties go to the lower port, and within one port to the entry accepted first, so each pair
  // needs one subtraction whose direction follows the port numbers.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int m = 0; m < SLOTS; m++) begin
        if (p < m / POOL_PER_PORT) begin
          new_ahead_pool[p][m] = !behind(timestamp[m], in_ts[32*p +: 32]);
        end else begin
          new_ahead_pool[p][m] = behind(in_ts[32*p +: 32], timestamp[m]);
        end
      end
    end
  end

  // order among input registers
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (p < q) begin
          new_ahead_new[p][q] = !behind(in_ts[32*q +: 32], in_ts[32*p +: 32]);
        end else if (p > q) begin
          new_ahead_new[p][q] = behind(in_ts[32*p +: 32], in_ts[32*q +: 32]);
        end else begin
          new_ahead_new[p][q] = 1'b0;
        end
      end
    end
  end

  // order matrix update
  // The matrix is clocked in blocks, one for each pair of ports, and a block loads only when one
  // of its ports inserts. Each bit's next value is written as AND-OR terms rather than as a select
  // that returns the bit itself, because synthesis would otherwise derive an enable, and so a clock
  // gate, for every one of the 120 bits.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ahead_next[i] = '0;
      for (int j = i + 1; j < SLOTS; j++) begin
        ahead_next[i][j] = (insert[i] & insert[j] & new_ahead_new[i / POOL_PER_PORT][j / POOL_PER_PORT])
                         | (insert[i] & !insert[j] & new_ahead_pool[i / POOL_PER_PORT][j])
                         | (!insert[i] & insert[j] & !new_ahead_pool[j / POOL_PER_PORT][i])
                         | (!insert[i] & !insert[j] & ahead[i][j]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_insert[p] = |insert[POOL_PER_PORT*p +: POOL_PER_PORT];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        block_load[p][q] = port_insert[p] | port_insert[q];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          precedes[i][j] = ahead[i][j];
        end else if (i > j) begin
          precedes[i][j] = !ahead[j][i];
        end else begin
          precedes[i][j] = 1'b0;
        end
      end
    end
  end

  // rank
  // Ranks above 3 are never used, so the count saturates at 4 and is kept as a thermometer code
  // (bit k set for at least k+1 entries ahead), which merges in two gate levels per tree stage.
  function automatic logic [3:0] merge_count(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] total;
    total[0] = a[0] | b[0];
    total[1] = a[1] | b[1] | (a[0] & b[0]);
    total[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    total[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return total;
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [3:0] pairs [8];
      logic [3:0] quads [4];
      logic [3:0] octets [2];
      for (int b = 0; b < 8; b++) begin
        pairs[b] = merge_count({3'b000, valid[2*b] & precedes[2*b][i]}, {3'b000, valid[2*b + 1] & precedes[2*b + 1][i]});
      end
      for (int b = 0; b < 4; b++) begin
        quads[b] = merge_count(pairs[2*b], pairs[2*b + 1]);
      end
      for (int b = 0; b < 2; b++) begin
        octets[b] = merge_count(quads[2*b], quads[2*b + 1]);
      end
      rank[i] = merge_count(octets[0], octets[1]);
    end
  end

  // entries ahead bound for the same router queue
  // An entry of rank r has exactly the lanes 0 to r-1 ahead of it, so counting the waiting entries
  // ahead that share its queue gives the release lanes before it without waiting for the rank.
  // The count saturates at the queue depth and is kept as a thermometer code like the rank.
  function automatic logic [ROUTER_SLOT_DEPTH-1:0] merge_ahead(input logic [ROUTER_SLOT_DEPTH-1:0] a,
                                                               input logic [ROUTER_SLOT_DEPTH-1:0] b);
    logic [ROUTER_SLOT_DEPTH-1:0] total;
    total = a | b;
    for (int k = 1; k < ROUTER_SLOT_DEPTH; k++) begin
      for (int m = 0; m < k; m++) begin
        total[k] = total[k] | (a[m] & b[k - 1 - m]);
      end
    end
    return total;
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      queue[i] = {slice[i], slot[i][2]};
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [ROUTER_SLOT_DEPTH-1:0] pairs [8];
      logic [ROUTER_SLOT_DEPTH-1:0] quads [4];
      logic [ROUTER_SLOT_DEPTH-1:0] octets [2];
      logic [SLOTS-1:0] same;
      for (int j = 0; j < SLOTS; j++) begin
        same[j] = valid[j] && precedes[j][i] && (queue[j] == queue[i]);
      end
      for (int b = 0; b < 8; b++) begin
        pairs[b] = merge_ahead(ROUTER_SLOT_DEPTH'(same[2*b]), ROUTER_SLOT_DEPTH'(same[2*b + 1]));
      end
      for (int b = 0; b < 4; b++) begin
        quads[b] = merge_ahead(pairs[2*b], pairs[2*b + 1]);
      end
      for (int b = 0; b < 2; b++) begin
        octets[b] = merge_ahead(quads[2*b], quads[2*b + 1]);
      end
      same_ahead[i] = merge_ahead(octets[0], octets[1]);
    end
  end

  // judgement against newest_ts, SLICE_EN and router room
  // An entry fits if its queue, after this cycle's send, has more free places than there are
  // entries ahead of it bound for that queue.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] age;
      /* verilator lint_on UNUSEDSIGNAL */
      age = newest_ts - timestamp[i];
      expired[i] = newest_valid && !age[31] && age[30];
      disabled[i] = !slice_en[slice[i]];
      fits[i] = expired[i] | disabled[i];
      for (int m = 0; m < ROUTER_SLOT_DEPTH; m++) begin
        fits[i] = fits[i] | (space[16*m + 32'(queue[i])] && !same_ahead[i][m]);
      end
    end
  end

  // pool occupancy, saturating at four like the rank
  always_comb begin
    logic [3:0] pairs [8];
    logic [3:0] quads [4];
    logic [3:0] octets [2];
    for (int b = 0; b < 8; b++) begin
      pairs[b] = merge_count({3'b000, valid[2*b]}, {3'b000, valid[2*b + 1]});
    end
    for (int b = 0; b < 4; b++) begin
      quads[b] = merge_count(pairs[2*b], pairs[2*b + 1]);
    end
    for (int b = 0; b < 2; b++) begin
      octets[b] = merge_count(quads[2*b], quads[2*b + 1]);
    end
    population = merge_count(octets[0], octets[1]);
  end

  // release lanes
  // Lanes 0 to r are clear when the pool holds more than r entries and no entry with at most r
  // entries ahead is blocked. This is the prefix of per-lane checks without a select in its path.
  always_comb begin
    blocked = valid & ~fits;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < SLOTS; i++) begin
        leading[r][i] = !rank[i][r];
        if (r == 0) begin
          select[r][i] = valid[i] && leading[r][i];
        end else begin
          select[r][i] = valid[i] && leading[r][i] && rank[i][r - 1];
        end
      end
      lane_valid[r] = population[r];
      lane_clear[r] = population[r] && !(|(blocked & leading[r]));
    end
  end

  always_comb begin
    lane_slot = '0;
    lane_ts = '0;
    lane_qid = '0;
    lane_tag = '0;
    lane_port = '0;
    lane_slice = '0;
    lane_row = '0;
    lane_expired = '0;
    lane_disabled = '0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (select[r][i]) begin
          lane_slot[13*r +: 13] = lane_slot[13*r +: 13] | slot[i];
          lane_ts[32*r +: 32] = lane_ts[32*r +: 32] | timestamp[i];
          lane_qid[24*r +: 24] = lane_qid[24*r +: 24] | quote_id[i];
          lane_tag[3*r +: 3] = lane_tag[3*r +: 3] | tag[i];
          lane_port[2*r +: 2] = lane_port[2*r +: 2] | 2'(i / POOL_PER_PORT);
          lane_slice[3*r +: 3] = lane_slice[3*r +: 3] | slice[i];
          lane_row[2*r +: 2] = lane_row[2*r +: 2] | row[i];
          lane_expired[r] = lane_expired[r] | expired[i];
          lane_disabled[r] = lane_disabled[r] | disabled[i];
        end
      end
    end
  end

  // An entry leaves when more lanes are released than there are entries ahead of it.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      leaving[i] = valid[i] && (|(release_lane & ~rank[i]));
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~leaving) | insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (insert[i]) begin
        slot[i] <= in_slot[13*(i / POOL_PER_PORT) +: 13];
        timestamp[i] <= in_ts[32*(i / POOL_PER_PORT) +: 32];
        quote_id[i] <= in_qid[24*(i / POOL_PER_PORT) +: 24];
        tag[i] <= in_tag[3*(i / POOL_PER_PORT) +: 3];
        slice[i] <= in_slice[3*(i / POOL_PER_PORT) +: 3];
        row[i] <= in_row[2*(i / POOL_PER_PORT) +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (block_load[i / POOL_PER_PORT][j / POOL_PER_PORT]) begin
          ahead[i][j] <= ahead_next[i][j];
        end
      end
    end
  end

  // port occupancy
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_count[3*p +: 3] = '0;
      for (int k = 0; k < POOL_PER_PORT; k++) begin
        port_count[3*p +: 3] = port_count[3*p +: 3] + {2'b00, valid[POOL_PER_PORT*p + k]};
      end
    end
  end

  assign pool_empty = !(|valid);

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

  // the ready rule leaves a free slot for every input register
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (!in_valid[p] || !(&valid[POOL_PER_PORT*p +: POOL_PER_PORT]));
      end
    end
  end

endmodule
