// Verdict FIFO at the west edge. The head register drives vrd_valid and vrd_data directly and three
// more words wait behind it in a small circular store. Every word that leaves returns one credit to
// the reorder buffer, which never pushes without one, so the four places cannot overflow.
module qsa_verdict_fifo
  import qsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [127:0] push_data,

  output logic         vrd_valid,
  output logic [127:0] vrd_data,
  input  logic         vrd_ready,

  output logic         credit,
  output logic [2:0]   delivered_lanes
);

  localparam int STORE_DEPTH = VERDICT_FIFO_DEPTH - 1;

  logic [127:0] store [STORE_DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   store_count;

  logic pop;
  logic head_free;
  logic store_empty;
  logic take_store;
  logic take_push;
  logic store_push;
  logic [2:0] head_lanes;

  // head and store control
  assign pop = vrd_valid && vrd_ready;
  assign head_free = !vrd_valid || pop;
  assign store_empty = (store_count == 2'd0);
  assign take_store = head_free && !store_empty;
  assign take_push = head_free && store_empty && push;
  assign store_push = push && !take_push;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // lanes that carry a verdict
  // A lane carries a verdict exactly when its code is non-zero, and a lane without one is all zeros.
  logic [3:0]   push_filled;
  logic [3:0]   head_filled;
  logic [3:0]   store_mask [STORE_DEPTH];
  logic [3:0]   next_filled;
  logic [127:0] next_data;
  logic         head_load;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push_filled[k] = |push_data[32*k +: 3];
      head_filled[k] = |vrd_data[32*k +: 3];
    end
  end

  // The next head word, with lanes that the store did not write read as zeros.
  always_comb begin
    next_filled = take_store ? store_mask[read_pointer] : push_filled;
    for (int k = 0; k < 4; k++) begin
      if (!next_filled[k]) begin
        next_data[32*k +: 32] = 32'd0;
      end else if (take_store) begin
        next_data[32*k +: 32] = store[read_pointer][32*k +: 32];
      end else begin
        next_data[32*k +: 32] = push_data[32*k +: 32];
      end
    end
  end

  assign head_load = head_free && (take_store || push);

  // head register
  // Lanes 1 to 3 load only when the new word or the present one has a verdict in them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
    end else if (head_free) begin
      vrd_valid <= take_store || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_load) begin
      vrd_data[31:0] <= rst_n ? next_data[31:0] : '0;
    end
    for (int k = 1; k < 4; k++) begin
      if (!rst_n || (head_load && (next_filled[k] || head_filled[k]))) begin
        vrd_data[32*k +: 32] <= rst_n ? next_data[32*k +: 32] : '0;
      end
    end
  end

  // store
  // Lane 0 of a pushed word always carries a verdict, so it loads with the mask on every push.
  always_ff @(posedge clk) begin
    if (store_push) begin
      store_mask[write_pointer] <= push_filled;
      store[write_pointer][31:0] <= push_data[31:0];
      for (int k = 1; k < 4; k++) begin
        if (push_filled[k]) begin
          store[write_pointer][32*k +: 32] <= push_data[32*k +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      store_count <= 2'd0;
    end else begin
      if (store_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (take_store) begin
        read_pointer <= next_pointer(read_pointer);
      end
      store_count <= store_count + 2'(store_push) - 2'(take_store);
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
      assert (!(store_push && !take_store && store_count == 2'(STORE_DEPTH)))
        else $error("verdict FIFO overflow");
    end
  end

  // credit and delivered lanes
  assign head_lanes = 3'(|vrd_data[2:0]) + 3'(|vrd_data[34:32]) + 3'(|vrd_data[66:64]) + 3'(|vrd_data[98:96]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      delivered_lanes <= 3'd0;
    end else begin
      credit <= pop;
      delivered_lanes <= pop ? head_lanes : 3'd0;
    end
  end

endmodule
