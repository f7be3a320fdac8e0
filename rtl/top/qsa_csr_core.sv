// Register file and access sequencer on core_clk. A request from the reg_clk side is accepted when it
// is seen high in the idle state, and the access that the port registered with the request is captured
// then, because those reg_clk registers hold from the request's rise to the next access. Map commits and
// slice counter reads run as short sequences before the response. An access whose request fell
// meanwhile is finished without a response.
module qsa_csr_core
  import qsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  output logic         response,
  output logic [31:0]  read_data,
  input  logic         request_we,
  input  logic [9:0]   request_addr,
  input  logic [31:0]  request_data,

  output logic [159:0] map_flat,
  output logic [7:0]   slice_en,
  output logic [31:0]  ts_rate,
  output logic         commit_stop,
  output logic [7:0]   force_enable,
  output logic [7:0]   clear_req,
  output logic [31:0]  clear_rows,
  output logic [1:0]   cnt_sel,

  input  logic         dispatch_idle,
  input  logic [7:0]   slice_init_done,
  input  logic [7:0]   slice_clk_en,
  input  logic [255:0] slice_cnt_value,
  input  logic [31:0]  newest_ts,
  input  logic         newest_valid,
  input  logic [31:0]  cnt_released,
  input  logic [31:0]  cnt_expired,
  input  logic [31:0]  cnt_disabled,
  input  logic [2:0]   delivered_lanes,
  input  logic         bist_done,
  input  logic         bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h05A0_0001;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_SLICE_EN = 10'h002;
  localparam logic [9:0] ADDR_TS_RATE = 10'h003;
  localparam logic [9:0] ADDR_MAP_COMMIT = 10'h004;
  localparam logic [9:0] ADDR_NEWEST_TS = 10'h005;
  localparam logic [9:0] ADDR_CNT_RELEASED = 10'h008;
  localparam logic [9:0] ADDR_CNT_EXPIRED = 10'h009;
  localparam logic [9:0] ADDR_CNT_DISABLED = 10'h00A;
  localparam logic [9:0] ADDR_CNT_VERDICTS = 10'h00B;
  localparam logic [4:0] PAGE_SHADOW_MAP = 5'h01;
  localparam logic [4:0] PAGE_ACTIVE_MAP = 5'h02;
  localparam logic [4:0] PAGE_SLICE_CNT = 5'h08;

  // Wait lengths in core cycles. The drain wait lets an entry taken at a pin in the stop cycle reach
  // the pool before dispatch_idle is trusted; the others cover the enable flop and the root clock gate.
  localparam logic [2:0] DRAIN_WAIT = 3'd4;
  localparam logic [2:0] FORCE_WAIT = 3'd3;
  localparam logic [2:0] SWEEP_WAIT = 3'd4;
  localparam logic [2:0] COUNTER_WAIT = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    EXECUTE,
    DRAIN,
    SCAN,
    CLEAR,
    SWEEP,
    COUNTER,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic [4:0]  restart_wait;
  logic        request_sync;
  logic        dropped;
  logic [2:0]  wait_count;
  logic [4:0]  scan_group;

  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_data;

  logic [4:0]  shadow_map [32];
  logic [4:0]  active_map [32];
  logic [31:0] cnt_verdicts;

  qsa_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // map lookup shared by reads and the commit scan
  logic [4:0] map_index;
  logic [4:0] shadow_entry;
  logic [4:0] active_entry;

  assign map_index = (state == SCAN) ? scan_group : access_addr[4:0];
  assign shadow_entry = shadow_map[map_index];
  assign active_entry = active_map[map_index];

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      map_flat[5*g +: 5] = active_map[g];
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [31:0] status;

  assign status = {16'd0, slice_clk_en, 3'd0, newest_valid, bist_fail, bist_done, commit_stop, &slice_init_done};

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = status;
      ADDR_SLICE_EN: read_value = {24'd0, slice_en};
      ADDR_TS_RATE: read_value = ts_rate;
      ADDR_NEWEST_TS: read_value = newest_ts;
      ADDR_CNT_RELEASED: read_value = cnt_released;
      ADDR_CNT_EXPIRED: read_value = cnt_expired;
      ADDR_CNT_DISABLED: read_value = cnt_disabled;
      ADDR_CNT_VERDICTS: read_value = cnt_verdicts;
      default: begin
        if (access_addr[9:5] == PAGE_SHADOW_MAP) begin
          read_value = {27'd0, shadow_entry};
        end else if (access_addr[9:5] == PAGE_ACTIVE_MAP) begin
          read_value = {27'd0, active_entry};
        end
      end
    endcase
  end

  // restart wait
  // After a core reset the sequencer takes no access for 31 cycles. A response that the reset cleared may
  // already be in the port's synchronizer, and the port loads csr_rdata from read_data up to two reg_clk
  // edges later, so read_data must not be reloaded by a retaken access before then.
  always_ff @(posedge clk) begin
    if (!rst_n || restart_wait != 5'd0) begin
      restart_wait <= rst_n ? restart_wait - 5'd1 : 5'd31;
    end
  end

  // access sequencer
  logic access_is_counter;
  logic [2:0] counter_slice;

  assign access_is_counter = !access_we && access_addr[9:5] == PAGE_SLICE_CNT;
  assign counter_slice = access_addr[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      response <= 1'b0;
      dropped <= 1'b0;
      wait_count <= 3'd0;
      scan_group <= 5'd0;
      commit_stop <= 1'b0;
      force_enable <= '0;
      clear_req <= '0;
      clear_rows <= '0;
      cnt_sel <= 2'd0;
    end else begin
      clear_req <= '0;
      if (state != IDLE && state != ACKNOWLEDGE && !request_sync) begin
        dropped <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_sync && restart_wait == 5'd0) begin
            dropped <= 1'b0;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (access_we && access_addr == ADDR_MAP_COMMIT && access_data[0]) begin
            commit_stop <= 1'b1;
            wait_count <= DRAIN_WAIT;
            state <= DRAIN;
          end else if (access_is_counter) begin
            force_enable[counter_slice] <= 1'b1;
            cnt_sel <= access_addr[1:0];
            wait_count <= COUNTER_WAIT;
            state <= COUNTER;
          end else begin
            state <= FINISH;
          end
        end

        // commit: drain, find moved groups, apply, clear their new rows
        DRAIN: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (dispatch_idle) begin
            scan_group <= 5'd0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (shadow_entry != active_entry) begin
            clear_rows[{shadow_entry[4:2], shadow_entry[1:0]}] <= 1'b1;
            force_enable[shadow_entry[4:2]] <= 1'b1;
          end
          scan_group <= scan_group + 5'd1;
          if (scan_group == 5'd31) begin
            wait_count <= FORCE_WAIT;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            for (int s = 0; s < 8; s++) begin
              clear_req[s] <= |clear_rows[4*s +: 4];
            end
            wait_count <= SWEEP_WAIT;
            state <= SWEEP;
          end
        end

        SWEEP: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (&slice_init_done) begin
            force_enable <= '0;
            clear_rows <= '0;
            commit_stop <= 1'b0;
            state <= FINISH;
          end
        end

        COUNTER: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            force_enable <= '0;
            state <= FINISH;
          end
        end

        FINISH: begin
          if (dropped || !request_sync) begin
            state <= IDLE;
          end else begin
            response <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            response <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // captured access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
    end else if (state == IDLE && request_sync && restart_wait == 5'd0) begin
      access_we <= request_we;
      access_addr <= request_addr;
      access_data <= request_data;
    end
  end

  // Read data has no reset: it must stay steady while the reg_clk side may still be sampling it.
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !access_is_counter) begin
      read_data <= access_we ? 32'd0 : read_value;
    end else if (state == COUNTER && wait_count == 3'd0) begin
      read_data <= slice_cnt_value[32*counter_slice +: 32];
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_en <= 8'hFF;
      ts_rate <= 32'(TS_RATE_RESET);
      for (int g = 0; g < 32; g++) begin
        shadow_map[g] <= {3'(g), 2'(g >> 3)};
        active_map[g] <= {3'(g), 2'(g >> 3)};
      end
    end else begin
      if (state == EXECUTE && access_we) begin
        if (access_addr == ADDR_SLICE_EN) begin
          slice_en <= access_data[7:0];
        end
        if (access_addr == ADDR_TS_RATE) begin
          ts_rate <= access_data;
        end
        if (access_addr[9:5] == PAGE_SHADOW_MAP) begin
          shadow_map[access_addr[4:0]] <= access_data[4:0];
        end
      end
      if (state == SCAN && scan_group == 5'd31) begin
        for (int g = 0; g < 32; g++) begin
          active_map[g] <= shadow_map[g];
        end
      end
    end
  end

  // verdict lane counter
  // The low four bits load only on a delivery and the rest only on their carry, so that both parts
  // sit behind clock gates.
  logic [4:0] verdicts_low;

  assign verdicts_low = {1'b0, cnt_verdicts[3:0]} + {2'b00, delivered_lanes};

  always_ff @(posedge clk) begin
    if (!rst_n || delivered_lanes != 3'd0) begin
      cnt_verdicts[3:0] <= rst_n ? verdicts_low[3:0] : '0;
    end
    if (!rst_n || verdicts_low[4]) begin
      cnt_verdicts[31:4] <= rst_n ? cnt_verdicts[31:4] + 28'd1 : '0;
    end
  end

endmodule
