// Reorder buffer: puts verdicts back in ticket order and hands up to four a cycle to the verdict FIFO.
// The 48 entries sit in four banks by ticket mod 4, so the four oldest tickets always lie in different
// banks, each read through its own one-hot pointer. Slot, port and tag are written at release, and the
// outcome comes from the 16 slice return lanes, which are registered here first so that the entry select
// starts from a flop. The longest complete prefix leaves as one word per FIFO credit.
module qsa_reorder_buffer
  import qsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   rel_valid,
  input  logic [23:0]  rel_ticket,
  input  logic [51:0]  rel_slot,
  input  logic [7:0]   rel_port,
  input  logic [11:0]  rel_tag,
  input  logic [3:0]   rel_done,
  input  logic [11:0]  rel_code,

  input  logic [15:0]  ret_valid,
  input  logic [271:0] ret_verdict,

  input  logic         fifo_credit,
  output logic [2:0]   retire_count,
  output logic         verdict_valid,
  output logic [127:0] verdict_word
);

  localparam int DEPTH = NUM_TICKETS / NUM_BANKS;
  localparam int RETURN_LANES = 2 * NUM_SLICES;
  localparam int OUTCOME_WIDTH = VERSION_WIDTH + 3;
  localparam int METADATA_WIDTH = SLOT_WIDTH + 2 + TAG_WIDTH;
  localparam logic [DEPTH-1:0] ODD_ENTRIES = 12'b1010_1010_1010;

  // entry storage
  logic [DEPTH-1:0]         done [NUM_BANKS];
  logic [METADATA_WIDTH-1:0]    metadata [NUM_BANKS][DEPTH];
  logic [OUTCOME_WIDTH-1:0] outcome [NUM_BANKS][DEPTH];

  // release pointers
  logic [DEPTH-1:0]     pointer [NUM_BANKS];
  logic [NUM_BANKS-1:0] head_bank;
  logic [2:0]           credit_count;

  // release-side writes, at most one release lane per bank
  logic [NUM_BANKS-1:0]  rel_write;
  logic [DEPTH-1:0]      rel_entry [NUM_BANKS];
  logic [METADATA_WIDTH-1:0] rel_metadata [NUM_BANKS];
  logic [NUM_BANKS-1:0]  rel_judged;
  logic [2:0]            rel_judged_code [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rel_write[b] = 1'b0;
      rel_metadata[b] = '0;
      rel_judged[b] = 1'b0;
      rel_judged_code[b] = 3'd0;
      rel_entry[b] = '0;
      for (int r = 0; r < 4; r++) begin
        if (rel_valid[r] && rel_ticket[6*r +: 2] == 2'(b)) begin
          rel_write[b] = 1'b1;
          rel_metadata[b] = {rel_tag[3*r +: 3], rel_port[2*r +: 2], rel_slot[13*r +: 13]};
          rel_judged[b] = rel_done[r];
          rel_judged_code[b] = rel_code[3*r +: 3];
          for (int i = 0; i < DEPTH; i++) begin
            rel_entry[b][i] = (rel_ticket[6*r+2 +: 4] == 4'(i));
          end
        end
      end
    end
  end

  // return lane registers
  // The far slices' returns spend most of a cycle on the corridor wire, so every lane is taken into a
  // register at the buffer's input, and each lane's verdict bits load only with their valid.
  logic [RETURN_LANES-1:0] return_valid;
  logic [RET_WIDTH-1:0]    return_verdict [RETURN_LANES];

  always_ff @(posedge clk) begin
    if (!rst_n || (|ret_valid) || (|return_valid)) begin
      return_valid <= rst_n ? ret_valid : '0;
    end
  end

  for (genvar l = 0; l < RETURN_LANES; l++) begin : return_lane
    logic [RET_WIDTH-1:0] verdict;

    always_ff @(posedge clk) begin
      if (ret_valid[l]) begin
        verdict <= ret_verdict[RET_WIDTH*l +: RET_WIDTH];
      end
    end

    assign return_verdict[l] = verdict;
  end

  // return lane decode
  logic [NUM_BANKS-1:0]     ret_bank [RETURN_LANES];
  logic [DEPTH-1:0]         ret_index [RETURN_LANES];
  logic [OUTCOME_WIDTH-1:0] ret_outcome [RETURN_LANES];

  always_comb begin
    for (int l = 0; l < RETURN_LANES; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        ret_bank[l][b] = return_valid[l] && return_verdict[l][1:0] == 2'(b);
      end
      for (int i = 0; i < DEPTH; i++) begin
        ret_index[l][i] = (return_verdict[l][5:2] == 4'(i));
      end
      ret_outcome[l] = return_verdict[l][6 +: OUTCOME_WIDTH];
    end
  end

  // per-entry AND-OR of the return lanes
  logic [DEPTH-1:0]         ret_write [NUM_BANKS];
  logic [OUTCOME_WIDTH-1:0] ret_data [NUM_BANKS][DEPTH];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        ret_write[b][i] = 1'b0;
        ret_data[b][i] = '0;
        for (int l = 0; l < RETURN_LANES; l++) begin
          ret_write[b][i] = ret_write[b][i] | (ret_bank[l][b] & ret_index[l][i]);
          ret_data[b][i] = ret_data[b][i] | ({OUTCOME_WIDTH{ret_bank[l][b] & ret_index[l][i]}} & ret_outcome[l]);
        end
      end
    end
  end

  // bank heads
  logic [NUM_BANKS-1:0] bank_done;
  logic [31:0]          bank_lane [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_done[b] = |(done[b] & pointer[b]);
      bank_lane[b] = {|(pointer[b] & ODD_ENTRIES), 2'(b), 29'd0};
      for (int i = 0; i < DEPTH; i++) begin
        bank_lane[b][28:0] = bank_lane[b][28:0] | ({29{pointer[b][i]}} & {metadata[b][i], outcome[b][i]});
      end
    end
  end

  // rotate banks onto lanes, oldest first
  logic [3:0]  lane_done;
  logic [31:0] lane_word [4];
  logic [3:0]  take;
  logic [NUM_BANKS-1:0] bank_take;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_done[k] = 1'b0;
      lane_word[k] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_done[k] = lane_done[k] | (head_bank[(b - k) & 3] & bank_done[b]);
        lane_word[k] = lane_word[k] | ({32{head_bank[(b - k) & 3]}} & bank_lane[b]);
      end
    end
  end

  // complete prefix against one credit
  assign take[0] = lane_done[0] && (credit_count != 3'd0);
  assign take[1] = take[0] && lane_done[1];
  assign take[2] = take[1] && lane_done[2];
  assign take[3] = take[2] && lane_done[3];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_take[b] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        bank_take[b] = bank_take[b] | (take[k] & head_bank[(b - k) & 3]);
      end
    end
  end

  assign retire_count = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);

  // entry updates
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (rel_write[b] && rel_entry[b][i]) begin
          metadata[b][i] <= rel_metadata[b];
        end
        if (ret_write[b][i]) begin
          outcome[b][i] <= ret_data[b][i];
        end else if (rel_write[b] && rel_entry[b][i]) begin
          outcome[b][i] <= {8'd0, rel_judged_code[b]};
        end
      end
    end
  end

  // Each bank's done flags load only when one of them is set or taken, so that synthesis puts every
  // bank behind a clock gate of its own rather than clocking all 48 flags in every cycle.
  logic [NUM_BANKS-1:0] done_update;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      done_update[b] = bank_take[b] | (|ret_write[b]) | (rel_write[b] & rel_judged[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        done[b] <= '0;
      end else if (done_update[b]) begin
        done[b] <= (done[b] & ~({DEPTH{bank_take[b]}} & pointer[b]))
                   | ret_write[b]
                   | ({DEPTH{rel_write[b] & rel_judged[b]}} & rel_entry[b]);
      end
    end
  end

  // pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        pointer[b] <= DEPTH'(1);
      end
      head_bank <= 4'b0001;
      credit_count <= 3'(VERDICT_FIFO_DEPTH);
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_take[b]) begin
          pointer[b] <= {pointer[b][DEPTH-2:0], pointer[b][DEPTH-1]};
        end
      end
      case (take)
        4'b0001: head_bank <= {head_bank[2:0], head_bank[3]};
        4'b0011: head_bank <= {head_bank[1:0], head_bank[3:2]};
        4'b0111: head_bank <= {head_bank[0], head_bank[3:1]};
        default: head_bank <= head_bank;
      endcase
      credit_count <= credit_count - 3'(take[0]) + 3'(fifo_credit);
    end
  end

  // verdict word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= take[0];
    end
  end

  // Lanes 1 to 3 load only to take a verdict or to clear one, and lane_filled says which of them
  // may hold one. It resets to ones because verdict_word has no reset, so the first word clears them.
  logic [3:1] lane_filled;

  always_ff @(posedge clk) begin
    if (!rst_n || take[0]) begin
      lane_filled <= rst_n ? take[3:1] : '1;
    end
  end

  always_ff @(posedge clk) begin
    if (take[0]) begin
      verdict_word[31:0] <= lane_word[0];
    end
    for (int k = 1; k < 4; k++) begin
      if (take[0] && (take[k] || lane_filled[k])) begin
        verdict_word[32*k +: 32] <= take[k] ? lane_word[k] : 32'd0;
      end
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

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (credit_count <= 3'(VERDICT_FIFO_DEPTH))
        else $error("reorder buffer credit overflow");
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ((ret_write[b] & done[b]) == '0)
          else $error("verdict returned for a completed ticket");
      end
    end
  end

endmodule
