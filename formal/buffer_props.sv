// Read-ahead buffer invariants

module fcp_buffer_props #(
  parameter int NUM_LANES = 15,
  parameter int LANE_BITS = $clog2(NUM_LANES),
  parameter int ENTRIES = 3,
  parameter int BEATS = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // Bank words, taken by a bank in the cycle of its read
  input  logic [3:0][255:0]    bank_word,

  // Reads issued by the forwarder
  input  logic                 read_valid,
  input  logic                 read_pair,
  input  logic                 read_select,
  input  logic [LANE_BITS-1:0] read_lane,
  input  logic                 read_sof,
  input  logic [2:0]           read_sof_kind,
  input  logic                 read_last,
  input  logic                 read_two,
  input  logic [1:0]           read_words,
  input  logic [2:0]           read_eof_kind,
  input  logic                 read_open,
  input  logic                 read_queued,

  // Crossbar
  input  logic                 xbar_ready
);

  // Banks
  logic [3:0][255:0] bank_rdata;

  // Give a bank's read data in the cycle after its read and hold it until the next read, as the macro models do.
  // The packer's writes leave the output alone, so they need no place here.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_valid && {read_pair, read_select} == 2'(bank)) begin
        bank_rdata[bank] <= bank_word[bank];
      end
    end
  end

  // Output stage
  logic [1:0] pair_ready;

  fcp_xbar_out #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) u_xbar_out (
    .clk           (clk),
    .rst           (rst),
    .bank_rdata    (bank_rdata),
    .read_valid    (read_valid),
    .read_pair     (read_pair),
    .read_select   (read_select),
    .read_lane     (read_lane),
    .read_sof      (read_sof),
    .read_sof_kind (read_sof_kind),
    .read_last     (read_last),
    .read_two      (read_two),
    .read_words    (read_words),
    .read_eof_kind (read_eof_kind),
    .read_open     (read_open),
    .read_queued   (read_queued),
`ifdef HELD_WORDS
    .read_held     (1'b0),
    .held_data     (256'd0),
`endif
    .pair_ready    (pair_ready),
    .xbar_valid    (),
    .xbar_data     (),
    .xbar_sof      (),
    .xbar_eof      (),
    .xbar_lane     (),
    .xbar_delim    (),
    .xbar_words    (),
    .xbar_ready    (xbar_ready),
    .ev_tx_frame   ()
  );

  // Start from a core reset, and allow a reset in any later cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Issue a read only on a pair that is ready, as the forwarder does
  always_comb begin
    if (read_valid) begin
      pair_rule: assume (pair_ready[read_pair]);
    end
  end

  // Stored entries
  logic [ENTRIES-1:0] stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (u_xbar_out.pop && int'(u_xbar_out.ahead_read) == entry) begin
          stored[entry] <= 1'b0;
        end
        if (u_xbar_out.move && int'(u_xbar_out.ahead_write) == entry) begin
          stored[entry] <= 1'b1;
        end
      end
    end
  end

  // Count the stored words, their beats, and the entries that a count takes from the read pointer
  logic [2:0]         stored_words;
  logic [3:0]         stored_beats;
  logic [ENTRIES-1:0] counted;
  logic [2:0]         write_expected;

  always_comb begin
    stored_words = '0;
    stored_beats = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (stored[entry]) begin
        stored_words = stored_words + 3'd1;
        stored_beats = stored_beats + (u_xbar_out.ahead_info[entry].two ? 4'd2 : 4'd1);
      end
    end
    counted = '0;
    for (int offset = 0; offset < ENTRIES; offset++) begin
      if (offset < int'(u_xbar_out.ahead_count)) begin
        counted[(int'(u_xbar_out.ahead_read) + offset) % ENTRIES] = 1'b1;
      end
    end
    write_expected = 3'((int'(u_xbar_out.ahead_read) + int'(u_xbar_out.ahead_count)) % ENTRIES);
  end

  // Pair words that wait and do not move this cycle, and the pairs read in the last cycle
  logic [1:0]            read_before;
  logic [1:0]            held;
  logic [255:0]          held_data [2];
  logic [LANE_BITS+11:0] held_info [2];

  always_ff @(posedge clk) begin
    read_before <= read_valid ? 2'b01 << read_pair : 2'b00;
    held <= rst ? 2'b00 : u_xbar_out.stays;
    for (int pair = 0; pair < 2; pair++) begin
      held_data[pair] <= u_xbar_out.pair_data[pair];
      held_info[pair] <= u_xbar_out.pending_info[pair];
    end
  end

  // Beats held in the output stage, counted for one lane as if every word were its own. With the grant register's
  // two beats they bound the beats of a lane that can follow a lane ready at 0.
  logic [4:0] stage_beats;

  always_comb begin
    stage_beats = 5'(u_xbar_out.xbar_valid) + 5'(u_xbar_out.skid_count) + 5'(u_xbar_out.ahead_beats);
    for (int pair = 0; pair < 2; pair++) begin
      if (u_xbar_out.pending[pair]) begin
        stage_beats = stage_beats + (u_xbar_out.pending_info[pair].two ? 5'd2 : 5'd1);
      end
    end
    if (u_xbar_out.capture_valid) begin
      stage_beats = stage_beats + (u_xbar_out.capture_info.two ? 5'd2 : 5'd1);
    end
  end

  // Check the buffer and the pair registers after the first reset
  always_comb begin
    if (started) begin
      pointers_in_range: assert (int'(u_xbar_out.ahead_write) < ENTRIES && int'(u_xbar_out.ahead_read) < ENTRIES);
      count_stored: assert (int'(u_xbar_out.ahead_count) == int'(stored_words));
      stored_from_read: assert (stored == counted);
      pointers_count: assert (3'(u_xbar_out.ahead_write) == write_expected);
      beats_stored: assert (int'(u_xbar_out.ahead_beats) == int'(stored_beats) - int'(u_xbar_out.half));
      beats_bound: assert (int'(u_xbar_out.ahead_beats) <= BEATS);
      stage_bound: assert (int'(stage_beats) <= BEATS + 8);
      half_head: assert (!u_xbar_out.half || (stored[u_xbar_out.ahead_read] && u_xbar_out.head_info.two));
      if (u_xbar_out.move) begin
        entry_free: assert (!stored[u_xbar_out.ahead_write]
                            || (u_xbar_out.pop && u_xbar_out.ahead_read == u_xbar_out.ahead_write));
      end
      if (u_xbar_out.pop) begin
        entry_stored: assert (stored[u_xbar_out.ahead_read]);
      end
    end
  end

  // A pair register that loads only in its capture cycle follows its bank from a capture up to a read into the
  // pair that a reset drops
  logic [1:0] loaded = 2'b00;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (rst && read_valid && read_pair == 1'(pair)) begin
        loaded[pair] <= 1'b0;
      end else if (started && u_xbar_out.capture_valid && u_xbar_out.capture_pair == 1'(pair)) begin
        loaded[pair] <= 1'b1;
      end
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_comb begin
      if (started) begin
`ifdef HELD_WORDS
        if (!read_before[pair] && loaded[pair]) begin
`else
        if (!read_before[pair]) begin
`endif
          pair_follows: assert (u_xbar_out.pair_data[pair] == bank_rdata[{1'(pair), u_xbar_out.pair_select[pair]}]);
        end
        pair_kept: assert (!(u_xbar_out.stays[pair] && u_xbar_out.capturing[pair]));
        if (held[pair]) begin
          pair_held: assert (u_xbar_out.pending[pair] && u_xbar_out.pair_data[pair] == held_data[pair]
                             && u_xbar_out.pending_info[pair] == held_info[pair]);
        end
      end
    end
  end

  // Show a full buffer, four beats, a pair word held back, and a read into a pair still capturing
  always_comb begin
    if (started && !rst) begin
      three_words: cover (int'(u_xbar_out.ahead_count) == 3);
      four_beats: cover (int'(u_xbar_out.ahead_beats) == 4 && int'(u_xbar_out.ahead_count) == 3);
      full_beats: cover (int'(u_xbar_out.ahead_beats) == BEATS && int'(u_xbar_out.ahead_count) == ENTRIES);
      full_words: cover (int'(u_xbar_out.ahead_count) == ENTRIES);
      pair_waits: cover (u_xbar_out.stays != 2'b00 && u_xbar_out.capture_valid);
      read_behind_capture: cover (read_valid && u_xbar_out.capturing[read_pair]);
    end
  end

endmodule
