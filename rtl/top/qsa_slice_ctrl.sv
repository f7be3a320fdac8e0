// Clock enable, reset and outstanding-entry count for one slice
module qsa_slice_ctrl
  import qsa_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       router_pending,
  input  logic [1:0] lane_sent,
  input  logic [1:0] lane_credit,
  input  logic [1:0] ret_valid,
  input  logic       busy,
  input  logic       force_enable,
  input  logic       scrub_wake,

  output logic       clk_en,
  output logic       send_enable,
  output logic       slice_rst_n,
  output logic       idle
);

  localparam int OUTSTANDING_WIDTH = $clog2(4 * INGRESS_DEPTH + 16);

  (* keep *) logic clk_en_flop;
  (* keep *) logic send_enable_flop;
  logic [OUTSTANDING_WIDTH-1:0] outstanding;
  logic [OUTSTANDING_WIDTH-1:0] sent;
  logic [OUTSTANDING_WIDTH-1:0] returned;
  logic [OUTSTANDING_WIDTH-1:0] outstanding_next;
  logic emptied;
  logic wake;
  logic clk_en_last;

  // outstanding entries
  assign sent = OUTSTANDING_WIDTH'(lane_sent[0]) + OUTSTANDING_WIDTH'(lane_sent[1]);
  assign returned = OUTSTANDING_WIDTH'(ret_valid[0]) + OUTSTANDING_WIDTH'(ret_valid[1]);
  assign outstanding_next = outstanding + sent - returned;

  // The count loads only on a send or a return, and its reset goes through that enable, so that
  // it can sit behind a clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n || lane_sent != 2'b00 || ret_valid != 2'b00) begin
      outstanding <= rst_n ? outstanding_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emptied <= 1'b0;
    end else begin
      emptied <= (outstanding != '0) && (outstanding_next == '0);
    end
  end

  // clock enable
  // The gate passes the edges that change the slice and no others. An entry needs the edge that
  // takes it off the link (edge 4) through the one that clears busy after its verdict (edge 9).
  // busy lags the slice's own work by a cycle, so in the cycle after the last verdict came back it
  // only reports that verdict and is ignored. If work remains then (a write buffer still draining,
  // a scrub), the slice holds its state for that cycle and busy opens the gate again. Every
  // registered credit or verdict belongs to an entry that is still counted, so the count keeps the
  // gate open for the edge that follows it.
  assign wake = router_pending | (outstanding != '0) | (busy && !emptied) | force_enable | scrub_wake;

  // Two flops hold the same enable. clk_en_flop sits at the slice pin and drives nothing else, and
  // send_enable_flop sits beside the router, because one flop cannot be near both ends of the corridor.
  // The keep on each block stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_en_flop <= 1'b1;
    end else begin
      clk_en_flop <= wake;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_enable_flop <= 1'b1;
    end else begin
      send_enable_flop <= wake;
    end
  end

  assign clk_en = clk_en_flop;
  assign send_enable = send_enable_flop;

  // slice reset
  // The slice leaves reset only in a cycle whose clock is already enabled, so a sleeping slice
  // never misses the edge that releases it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rst_n <= 1'b0;
    end else begin
      slice_rst_n <= slice_rst_n | clk_en;
    end
  end

  assign idle = (outstanding == '0) && !busy && !router_pending;

  // gated outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_en_last <= 1'b1;
    end else begin
      clk_en_last <= clk_en;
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
    if (rst_n && checks_armed == 16'hA5C3 && !clk_en_last) begin
      assert (ret_valid == 2'b00 && lane_credit == 2'b00);
    end
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (!(outstanding == '0 && ret_valid != 2'b00));
    end
  end

endmodule
