// One state bank: an SRAM, its compare-and-swap stage and a two-entry write buffer.
// Each cycle the bank does one SRAM access, chosen in the order entry read, buffer drain,
// sweep write, scrub read; a full buffer drains before the next entry is read. Scrub requests
// are counted, and a bank with two of them pending takes no entry until it has read one. The compare
// stage takes the word read in the cycle before, replaced by the newest pending write to the
// same word (its own last result, then the buffer), and registers the new word and verdict.
module qsa_bank_unit
  import qsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   entry_valid,
  input  logic                   entry_lane,
  input  logic [7:0]             entry_word,
  input  logic [31:0]            entry_timestamp,
  input  logic [23:0]            entry_quote_id,
  input  logic [5:0]             entry_ticket,
  output logic                   entry_ready,

  input  logic                   scrub_req,
  input  logic [3:0]             epoch,
  input  logic                   clear_req,
  input  logic [3:0]             clear_rows,
  input  logic                   init_start,

  input  logic                   bist_run,
  input  logic                   bist_access,
  input  logic                   bist_write,
  input  logic [7:0]             bist_address,
  input  logic                   bist_data,
  output logic [STATE_WIDTH-1:0] read_data,

  output logic                   verdict_valid,
  output logic                   verdict_lane,
  output slice_return_t          verdict,
  output logic                   sweeping,
  output logic                   busy
);

  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [STATE_WIDTH-1:0] sram_wdata;
  logic [7:0] background_addr;

  logic drain;
  logic sweep_write;
  logic issue_scrub;
  logic issue_read;
  logic [7:0] issue_word;

  logic cas_valid;
  logic cas_scrub;
  logic cas_lane;
  logic cas_match_last;
  logic [7:0] cas_word;
  logic [31:0] cas_timestamp;
  logic [23:0] cas_quote_id;
  logic [5:0] cas_ticket;

  slot_state_t stored;
  slot_state_t updated;
  logic update_write;
  logic [2:0] update_code;
  logic [7:0] update_version;
  logic match_buffer0;
  logic match_buffer1;

  logic result_write;
  logic [7:0] result_word;
  slot_state_t result_state;

  logic [1:0] buffer_valid;
  logic [7:0] buffer_word [2];
  slot_state_t buffer_state [2];
  logic load_buffer0;
  logic load_buffer1;

  logic [1:0] scrub_count;
  logic scrub_pending;
  logic scrub_overdue;
  logic [7:0] scrub_ptr;

  logic [3:0] sweep_rows;
  logic [7:0] sweep_word;
  logic [3:0] rows_next;
  logic [7:0] sweep_word_next;
  logic row_end;

  // access choice
  // A scrub still pending at the next tick stops the entry reads until it has been read, so that
  // every tick gives every bank one scrub read even when entries keep the bank busy in every cycle.
  assign scrub_pending = scrub_count != 2'd0;
  assign scrub_overdue = scrub_count[1];
  assign entry_ready = !buffer_valid[1] && !bist_run && !scrub_overdue;
  assign drain = buffer_valid[0] && !entry_valid && !bist_run;
  assign sweep_write = sweeping && !entry_valid && !buffer_valid[0] && !bist_run;

  // A scrub waits for the end of a sweep, so that it never writes back a word the sweep has cleared.
  assign issue_scrub = scrub_pending && !entry_valid && !buffer_valid[0] && !sweeping && !bist_run;
  assign issue_read = entry_valid || issue_scrub;
  assign issue_word = entry_valid ? entry_word : scrub_ptr;

  // SRAM port
  always_comb begin
    if (bist_run) begin
      background_addr = bist_address;
    end else if (buffer_valid[0]) begin
      background_addr = buffer_word[0];
    end else if (sweeping) begin
      background_addr = sweep_word;
    end else begin
      background_addr = scrub_ptr;
    end
  end

  assign sram_addr = entry_valid ? entry_word : background_addr;
  assign sram_ce = bist_run ? bist_access : (entry_valid || buffer_valid[0] || sweeping || scrub_pending);
  assign sram_we = bist_run ? bist_write : (!entry_valid && (buffer_valid[0] || sweeping));

  always_comb begin
    if (bist_run) begin
      sram_wdata = {STATE_WIDTH{bist_data}};
    end else if (buffer_valid[0]) begin
      sram_wdata = buffer_state[0];
    end else begin
      sram_wdata = '0;
    end
  end

  qsa_sram u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(read_data)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cas_valid <= 1'b0;
    end else begin
      cas_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      cas_scrub <= !entry_valid;
      cas_word <= issue_word;
      cas_match_last <= cas_valid && issue_word == cas_word;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      cas_lane <= entry_lane;
      cas_timestamp <= entry_timestamp;
      cas_quote_id <= entry_quote_id;
      cas_ticket <= entry_ticket;
    end
  end

  // forwarding, newest first
  assign match_buffer1 = buffer_valid[1] && buffer_word[1] == cas_word;
  assign match_buffer0 = buffer_valid[0] && buffer_word[0] == cas_word;

  always_comb begin
    if (cas_match_last) begin
      stored = result_state;
    end else if (match_buffer1) begin
      stored = buffer_state[1];
    end else if (match_buffer0) begin
      stored = buffer_state[0];
    end else begin
      stored = read_data;
    end
  end

  // compare and swap
  qsa_compare_swap u_compare_swap (
    .stored(stored),
    .timestamp(cas_timestamp),
    .quote_id(cas_quote_id),
    .scrub(cas_scrub),
    .epoch(epoch),
    .updated(updated),
    .write(update_write),
    .code(update_code),
    .version(update_version)
  );

  // result and verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      result_write <= cas_valid && update_write;
      verdict_valid <= cas_valid && !cas_scrub;
    end
  end

  always_ff @(posedge clk) begin
    if (cas_valid) begin
      result_word <= cas_word;
      result_state <= updated;
    end
  end

  always_ff @(posedge clk) begin
    if (cas_valid && !cas_scrub) begin
      verdict_lane <= cas_lane;
      verdict.ticket <= cas_ticket;
      verdict.code <= update_code;
      verdict.version <= update_version;
    end
  end

  // write buffer, entry 0 oldest
  assign load_buffer0 = drain ? (buffer_valid[1] || result_write) : (result_write && !buffer_valid[0]);
  assign load_buffer1 = result_write && (drain ? buffer_valid[1] : buffer_valid[0]);

  always_ff @(posedge clk) begin
    if (load_buffer0) begin
      buffer_word[0] <= (drain && buffer_valid[1]) ? buffer_word[1] : result_word;
      buffer_state[0] <= (drain && buffer_valid[1]) ? buffer_state[1] : result_state;
    end
  end

  always_ff @(posedge clk) begin
    if (load_buffer1) begin
      buffer_word[1] <= result_word;
      buffer_state[1] <= result_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else if (drain || result_write) begin
      buffer_valid[0] <= buffer_valid[1] || result_write || (buffer_valid[0] && !drain);
      buffer_valid[1] <= result_write && buffer_valid[0] && (buffer_valid[1] || !drain);
    end
  end

  // scrub requests and pointer
  // The count saturates at 3, which only BIST reaches, and BIST ends with an init sweep that clears every word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_count <= 2'd0;
    end else if (scrub_req && !issue_scrub && scrub_count != 2'd3) begin
      scrub_count <= scrub_count + 2'd1;
    end else if (!scrub_req && issue_scrub) begin
      scrub_count <= scrub_count - 2'd1;
    end
  end

  // Resets of the pointer and sweep registers go through their enables, so that they can sit behind clock gates.
  always_ff @(posedge clk) begin
    if (!rst_n || issue_scrub) begin
      scrub_ptr <= rst_n ? scrub_ptr + 8'd1 : 8'd0;
    end
  end

  // init and clear sweeps, one row of 64 words after another, lowest row first
  assign sweeping = sweep_rows != 4'd0;
  assign row_end = sweep_write && sweep_word[5:0] == 6'd63;

  always_comb begin
    rows_next = sweep_rows;
    if (row_end) begin
      rows_next[sweep_word[7:6]] = 1'b0;
    end
    if (clear_req) begin
      rows_next = rows_next | clear_rows;
    end
    if (init_start) begin
      rows_next = 4'b1111;
    end
  end

  always_comb begin
    sweep_word_next = sweep_word;
    if (sweep_write) begin
      sweep_word_next[5:0] = sweep_word[5:0] + 6'd1;
    end
    if (row_end || !sweeping) begin
      sweep_word_next[7:6] = lowest_row(rows_next[2:0]);
    end
    if (init_start) begin
      sweep_word_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_write || clear_req || init_start) begin
      sweep_rows <= rst_n ? rows_next : 4'b1111;
      sweep_word <= rst_n ? sweep_word_next : 8'd0;
    end
  end

  // row 3 when none of rows 0 to 2 is named
  function automatic logic [1:0] lowest_row(input logic [2:0] rows);
    if (rows[0]) begin
      return 2'd0;
    end else if (rows[1]) begin
      return 2'd1;
    end else if (rows[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  assign busy = cas_valid || result_write || verdict_valid || buffer_valid[0] || scrub_pending || sweeping;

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

  // The crossbar reads only while the buffer has room, and a full buffer always drains.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3 && result_write) begin
      assert (!buffer_valid[1] || drain);
    end
    if (rst_n && checks_armed == 16'hA5C3 && entry_valid) begin
      assert (entry_ready);
    end
  end

endmodule
