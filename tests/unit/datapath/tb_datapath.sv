// Core datapath unit testbench


module tb_datapath #(
  parameter int NUM_LANES = 8,
  parameter int SEED = 1
);

  import fcp_pkg::*;

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int DEPTH = 64 / NUM_LANES;
  localparam int LATENCY_LIMIT = 10;
  localparam int LANE_BEAT_LIMIT = 16;
  localparam int RUN_LIMIT = 400000;

  // Expected beat at the crossbar
  typedef struct packed {
    logic [127:0] data;
    logic         sof;
    logic         eof;
    logic [2:0]   delim;
    logic [1:0]   words;
    logic         check_data;
    logic         backlog;
    logic [31:0]  frame;
  } beat_t;

  // Clock, reset and DUT ports
  logic                       clk = 1'b0;
  logic                       rst = 1'b1;
  logic                       ff_valid = 1'b0;
  ff_entry_t                  ff_entry = '0;
  logic                       lnk_in_reset = 1'b0;
  logic [NUM_LANES-1:0]       credit_avail = '1;
  logic [NUM_LANES-1:0]       cfg_enable = '1;
  logic [NUM_LANES-1:0]       cfg_cut = '0;
  logic                       xbar_ready = 1'b1;
  logic [NUM_LANES-1:0]       xbar_lane_ready = '1;
  logic                       alloc_valid;
  logic [LANE_BITS-1:0]       alloc_lane;
  logic                       alloc_store;
  logic                       rel_valid;
  logic [LANE_BITS-1:0]       rel_lane;
  logic                       free_list_ready;
  logic [8:0]                 free_cells;
  logic                       frame_open;
  logic                       ev_rx_frame;
  logic                       ev_tx_frame;
  logic                       ev_drop_lane;
  logic                       ev_drop_disabled;
  logic                       ev_drop_uncredited;
  logic                       ev_drop_nobuf;
  logic                       ev_crc_error;
  logic                       ev_abort;
  logic                       xbar_valid;
  logic [127:0]               xbar_data;
  logic                       xbar_sof;
  logic                       xbar_eof;
  logic [LANE_BITS-1:0]       xbar_lane;
  logic [2:0]                 xbar_delim;
  logic [1:0]                 xbar_words;
  logic [3:0]                 bank_ce;
  logic [3:0]                 bank_we;
  logic [3:0][7:0]            bank_addr;
  logic [255:0]               bank_wdata;
  logic [3:0][255:0]          bank_rdata;
  logic                       next_ce;
  logic                       next_we;
  logic [7:0]                 next_addr;
  logic [13:0]                next_wdata;
  logic [13:0]                next_rdata;
  logic                       free_ce;
  logic                       free_we;
  logic [7:0]                 free_addr;
  logic [7:0]                 free_wdata;
  logic [7:0]                 free_rdata;
  logic                       desc_ce;
  logic                       desc_we;
  logic [5:0]                 desc_addr;
  logic [27:0]                desc_wdata;
  logic [27:0]                desc_rdata;

  fcp_datapath #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .ff_valid           (ff_valid),
    .ff_entry           (ff_entry),
    .lnk_in_reset       (lnk_in_reset),
    .credit_avail       (credit_avail),
    .cfg_enable         (cfg_enable),
    .cfg_cut            (cfg_cut),
    .alloc_valid        (alloc_valid),
    .alloc_lane         (alloc_lane),
    .alloc_store        (alloc_store),
    .rel_valid          (rel_valid),
    .rel_lane           (rel_lane),
    .free_list_ready    (free_list_ready),
    .free_cells         (free_cells),
    .frame_open         (frame_open),
    .ev_rx_frame        (ev_rx_frame),
    .ev_tx_frame        (ev_tx_frame),
    .ev_drop_lane       (ev_drop_lane),
    .ev_drop_disabled   (ev_drop_disabled),
    .ev_drop_uncredited (ev_drop_uncredited),
    .ev_drop_nobuf      (ev_drop_nobuf),
    .ev_crc_error       (ev_crc_error),
    .ev_abort           (ev_abort),
    .xbar_valid         (xbar_valid),
    .xbar_data          (xbar_data),
    .xbar_sof           (xbar_sof),
    .xbar_eof           (xbar_eof),
    .xbar_lane          (xbar_lane),
    .xbar_delim         (xbar_delim),
    .xbar_words         (xbar_words),
    .xbar_ready         (xbar_ready),
    .xbar_lane_ready    (xbar_lane_ready),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata),
    .next_ce            (next_ce),
    .next_we            (next_we),
    .next_addr          (next_addr),
    .next_wdata         (next_wdata),
    .next_rdata         (next_rdata),
    .free_ce            (free_ce),
    .free_we            (free_we),
    .free_addr          (free_addr),
    .free_wdata         (free_wdata),
    .free_rdata         (free_rdata),
    .desc_ce            (desc_ce),
    .desc_we            (desc_we),
    .desc_addr          (desc_addr),
    .desc_wdata         (desc_wdata),
    .desc_rdata         (desc_rdata)
  );

  // Memories as the top instantiates them
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fcp_sram_256x256 u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  fcp_sram_256x32 #(.USED_BITS(14)) u_next (
    .clk   (clk),
    .ce    (next_ce),
    .we    (next_we),
    .addr  (next_addr),
    .wdata (next_wdata),
    .rdata (next_rdata)
  );

  fcp_sram_256x32 #(.USED_BITS(8)) u_free (
    .clk   (clk),
    .ce    (free_ce),
    .we    (free_we),
    .addr  (free_addr),
    .wdata (free_wdata),
    .rdata (free_rdata)
  );

  fcp_sram_64x28 #(.USED_BITS(28)) u_desc (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (desc_we),
    .addr  (desc_addr),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  always #5 clk = ~clk;

  // Count cycles at the rising edge so that every checker sees one value per cycle
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Test state
  int unsigned       rng_state;
  string             inject;
  int                errors = 0;
  beat_t             expect_q [16][$];
  beat_t             frame_beats [$];
  beat_t             pending_beats [$];
  int                pending_lane [$];
  int                pending_expect [$];
  int                pending_id [$];
  int                pending_count [$];
  int                next_frame_id = 0;
  int                outstanding [NUM_LANES];
  int                outstanding_total = 0;
  int                lane_limit = DEPTH < 15 ? DEPTH : 15;
  int                stored_count [NUM_LANES];
  int                released_count [NUM_LANES];
  bit                cell_used [256];
  int                cell_takes = 0;
  int                cell_returns = 0;
  int                frames_out = 0;
  int                beats_out = 0;
  int                expect_rx = 0;
  int                expect_crc = 0;
  int                expect_abort = 0;
  int                expect_drop [4];
  int                count_rx = 0;
  int                count_tx = 0;
  int                count_crc = 0;
  int                count_abort = 0;
  int                count_drop [4];
  int                first_beat_cycle [int];
  int                latency_seen [int];
  int                lane_beats_after_stop [NUM_LANES];
  int                lane_beats_max = 0;
  int                backlog_beats = 0;
  bit                throughput_on = 1'b0;
  bit                throughput_started = 1'b0;
  int                throughput_cycles = 0;
  int                throughput_beats = 0;
  int                throughput_gaps = 0;
  int                xbar_mode = 0;
  int                lane_mode = 0;
  bit                overload = 1'b0;
  logic              held_valid = 1'b0;
  bit                hold_injected = 1'b0;
  bit                stop_sending = 1'b0;
  int                stop_at = 0;

  // Stop the frame being sent at a given cycle, as a core reset would
  always @(posedge clk) begin
    if (stop_at != 0 && cycle == stop_at) begin
      stop_sending <= 1'b1;
    end
  end
  logic [127:0]      held_data;
  logic [LANE_BITS+6:0] held_info;
  int                last_stored_id = -1;
  int                entry_cycle;

  // Report a failed check
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Small xorshift generator, so a seed gives the same run on every simulator
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // Step to the middle of the next input cycle
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Send one FIFO entry after a gap like the link's (2 or 3 core cycles at 64GFC)
  task automatic send_entry(input ff_entry_t entry, input int gap);
    ff_valid = 1'b0;
    wait_cycles(gap - 1);
    ff_entry = entry;
    ff_valid = 1'b1;
    entry_cycle = cycle;
    next_cycle();
    ff_valid = 1'b0;
  endtask

  function automatic int link_gap(input int rate);
    int gap;
    gap = (rate == 32) ? random_range(4, 6) : random_range(2, 3);
    if (rate == 64 && random_range(0, 49) == 0) begin
      gap = 1;
    end
    return gap;
  endfunction

  // Send a marker now and then, as the decoder interleaves them
  task automatic maybe_marker(input int rate);
    ff_entry_t marker;
    if (random_range(0, 9) == 0) begin
      marker = '0;
      marker.kind = random_range(0, 1) == 0 ? FF_BB_SCS : FF_LR_DONE;
      marker.lane = 4'(random_range(0, NUM_LANES - 1));
      marker.data = {4{random_word()}};
      send_entry(marker, link_gap(rate));
    end
  endtask

  // Send a frame of the given words; cut_after > 0 raises lnk_in_reset after that many beats
  task automatic send_frame(
    input int       lane,
    input bit       bad_lane,
    input int       words,
    input int       rate,
    input int       cut_after,
    input bit       backlog,
    input int       second_gap,
    output int      frame_id
  );
    int        beats;
    int        sent;
    int        decision;
    ff_entry_t entry;
    beat_t     beat;
    logic [2:0] sof;
    logic [2:0] eof;
    logic       crc_ok;
    logic [2:0] cut;
    int         kind;

    beats = (words + 3) / 4;
    frame_id = next_frame_id;
    next_frame_id++;
    sof = 3'(random_range(0, 3));
    kind = words < 7 ? 9 : random_range(0, 9);
    crc_ok = 1'b1;
    cut = CUT_NONE;
    eof = (kind < 5) ? EOF_N : EOF_T;
    if (kind == 7 || kind == 8) begin
      eof = EOF_NI;
      crc_ok = 1'b0;
    end
    if (kind == 9) begin
      eof = EOF_A;
      cut = words < 7 ? CUT_EARLY : 3'(random_range(1, 4));
    end

    // Decide what the packer should do with it
    decision = 0;
    if (bad_lane) begin
      decision = 1;
    end else if (!cfg_enable[lane]) begin
      decision = 2;
    end else if (!credit_avail[lane]) begin
      decision = 3;
    end

    // Build the beats the crossbar should see
    frame_beats.delete();
    for (int index = 0; index < beats; index++) begin
      beat.data = {random_word(), random_word(), random_word(), random_word()};
      beat.sof = index == 0;
      beat.eof = index == beats - 1;
      beat.words = (index == beats - 1) ? 2'((words - 1) % 4) : 2'd3;
      beat.delim = (index == beats - 1) ? eof : ((index == 0) ? sof : 3'd0);
      beat.check_data = 1'b1;
      beat.backlog = backlog;
      beat.frame = frame_id;
      frame_beats.push_back(beat);
    end

    // Send the beats
    sent = 0;
    for (int index = 0; index < beats; index++) begin
      if ((cut_after > 0 && sent == cut_after) || stop_sending) begin
        break;
      end
      entry = '0;
      entry.kind = FF_FRAME;
      entry.lane = bad_lane ? 4'(NUM_LANES) : 4'(lane);
      entry.bad_lane = bad_lane;
      entry.first = index == 0;
      entry.last = index == beats - 1;
      entry.words = frame_beats[index].words;
      entry.sof = sof;
      entry.eof = entry.last ? eof : 3'd0;
      entry.crc_ok = entry.last ? crc_ok : 1'b0;
      entry.cut = entry.last ? cut : CUT_NONE;
      entry.data = frame_beats[index].data;
      if (index == 0) begin
        pending_lane.push_back(lane);
        pending_expect.push_back(decision);
        pending_id.push_back(frame_id);
        pending_count.push_back(beats);
        foreach (frame_beats[beat_index]) begin
          pending_beats.push_back(frame_beats[beat_index]);
        end
        send_entry(entry, link_gap(rate));
        first_beat_cycle[frame_id] = entry_cycle;
      end else if (index == 1 && second_gap > 0) begin
        send_entry(entry, second_gap);
      end else begin
        send_entry(entry, link_gap(rate));
      end
      sent++;
      if (index != beats - 1 && index != 0) begin
        maybe_marker(rate);
      end
    end

    // Close a frame cut by a link reset: the packer adds an empty last beat with EOFa
    if (stop_sending) begin
      return;
    end
    if (cut_after > 0 && sent < beats) begin
      wait_cycles(2);
      if (last_stored_id == frame_id) begin
        int drop;
        drop = beats - sent;
        for (int index = 0; index < drop; index++) begin
          void'(expect_q[lane].pop_back());
        end
        beat = '0;
        beat.eof = 1'b1;
        beat.delim = EOF_A;
        beat.words = 2'd0;
        beat.check_data = 1'b0;
        beat.backlog = backlog;
        beat.frame = frame_id;
        expect_q[lane].push_back(beat);
      end
      lnk_in_reset = 1'b1;
      wait_cycles(random_range(3, 8));
      lnk_in_reset = 1'b0;
      expect_abort++;
    end else if (cut != CUT_NONE) begin
      expect_abort++;
    end else if (!crc_ok) begin
      expect_crc++;
    end
  endtask

  // Record the packer's decision for the frame whose first beat was just taken
  always @(negedge clk) begin
    if (!rst && (alloc_valid || ev_drop_lane)) begin
      int got;
      int lane;
      int want;
      int id;
      int count;
      got = 0;
      if (ev_drop_lane) begin
        got = 1;
      end else if (ev_drop_disabled) begin
        got = 2;
      end else if (ev_drop_uncredited) begin
        got = 3;
      end else if (ev_drop_nobuf) begin
        got = 4;
      end
      if (pending_id.size() == 0) begin
        fail("decision without a frame");
      end else begin
        lane = pending_lane.pop_front();
        want = pending_expect.pop_front();
        id = pending_id.pop_front();
        count = pending_count.pop_front();
        if (inject == "decision" && id == 100) begin
          want = 3;
        end
        if (got != want) begin
          fail($sformatf("frame %0d decision %0d, expected %0d", id, got, want));
        end
        if (alloc_valid && alloc_lane != LANE_BITS'(lane)) begin
          fail("alloc_lane wrong");
        end
        if (alloc_store != (got == 0)) begin
          fail("alloc_store disagrees with the drop events");
        end
        for (int index = 0; index < count; index++) begin
          beat_t beat;
          beat = pending_beats.pop_front();
          if (got == 0) begin
            expect_q[lane].push_back(beat);
          end
        end
        if (got == 0) begin
          stored_count[lane]++;
          expect_rx++;
          last_stored_id = id;
          if (overload) begin
            outstanding[lane]++;
            outstanding_total++;
          end
        end else begin
          expect_drop[got - 1]++;
          if (!overload && want == 0) begin
            outstanding[lane]--;
            outstanding_total--;
          end
        end
      end
    end
  end

  // Check the packer's no-buffer rule at each first beat
  always @(negedge clk) begin
    if (!rst && ff_valid && ff_entry.kind == FF_FRAME && ff_entry.first && !ff_entry.bad_lane && !lnk_in_reset) begin
      bit room;
      room = free_cells >= 9'd17 && !dut.u_desc_queues.full[ff_entry.lane[LANE_BITS-1:0]] && (dut.u_packer.spare_valid || dut.u_free_list.cell_valid);
      if (overload && cfg_enable[ff_entry.lane[LANE_BITS-1:0]] && credit_avail[ff_entry.lane[LANE_BITS-1:0]]) begin
        pending_expect[pending_expect.size() - 1] = room ? 0 : 4;
      end else if (!overload && !room && pending_expect[pending_expect.size() - 1] == 0) begin
        fail($sformatf("no room for a credited frame: %0d free cells", free_cells));
      end
    end
  end

  // Compare every beat the crossbar takes with the lane's expected stream
  always @(negedge clk) begin
    if (rst) begin
      held_valid = 1'b0;
    end else begin
      if (throughput_on && xbar_valid && xbar_ready) begin
        throughput_started = 1'b1;
      end
      if (throughput_on && throughput_started && backlog_beats > 0) begin
        throughput_cycles++;
        if (xbar_valid && xbar_ready && !(inject == "throughput" && throughput_cycles == 20)) begin
          throughput_beats++;
        end else begin
          throughput_gaps++;
        end
      end
      if (inject == "hold" && beats_out >= 300 && held_valid && !hold_injected) begin
        held_data = ~held_data;
        hold_injected = 1'b1;
      end
      if (held_valid) begin
        if (!xbar_valid || xbar_data != held_data || {xbar_lane, xbar_sof, xbar_eof, xbar_delim, xbar_words} != held_info) begin
          fail("crossbar outputs changed while waiting for xbar_ready");
        end
      end
      held_valid = xbar_valid && !xbar_ready;
      held_data = xbar_data;
      held_info = {xbar_lane, xbar_sof, xbar_eof, xbar_delim, xbar_words};
      if (xbar_valid && xbar_ready) begin
        beat_t want;
        logic [127:0] data;
        data = xbar_data;
        if (inject == "data" && beats_out == 777) begin
          data[0] = ~data[0];
        end
        beats_out++;
        if (int'(xbar_lane) >= NUM_LANES || expect_q[xbar_lane].size() == 0) begin
          fail($sformatf("unexpected beat on lane %0d", xbar_lane));
        end else begin
          want = expect_q[xbar_lane].pop_front();
          if (want.check_data && data != want.data) begin
            fail($sformatf("lane %0d frame %0d data mismatch", xbar_lane, want.frame));
          end
          if (xbar_sof != want.sof || xbar_eof != want.eof || xbar_words != want.words) begin
            fail($sformatf("lane %0d frame %0d flags sof %0b eof %0b words %0d, expected %0b %0b %0d", xbar_lane, want.frame, xbar_sof, xbar_eof, xbar_words, want.sof, want.eof, want.words));
          end
          if ((want.sof || want.eof) && xbar_delim != want.delim) begin
            fail($sformatf("lane %0d frame %0d delimiter %0d, expected %0d", xbar_lane, want.frame, xbar_delim, want.delim));
          end
          if (want.sof && !latency_seen.exists(int'(want.frame))) begin
            latency_seen[int'(want.frame)] = cycle;
          end
          if (want.eof) begin
            frames_out++;
          end
          if (want.backlog) begin
            backlog_beats--;
          end
        end
      end
    end
  end

  // Follow every cell between the free list, the packer and the forwarder
  always @(negedge clk) begin
    if (!rst) begin
      if (dut.u_free_list.cell_take || (inject == "underflow" && cycle == 5000)) begin
        logic [7:0] taken;
        taken = dut.u_free_list.cell_next;
        if (!dut.u_free_list.cell_valid || (inject == "underflow" && cycle == 5000)) begin
          fail("cell taken from an empty free list");
        end
        if (cell_used[taken] || (inject == "double" && cell_takes == 600)) begin
          fail($sformatf("cell %0d handed out twice", taken));
        end
        cell_used[taken] = 1'b1;
        cell_takes++;
      end
      if (dut.cell_ret_valid) begin
        if (!cell_used[dut.cell_ret_cell]) begin
          fail($sformatf("cell %0d returned while free", dut.cell_ret_cell));
        end
        cell_used[dut.cell_ret_cell] = 1'b0;
        cell_returns++;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_ce[bank] && !cell_used[bank_addr[bank]]) begin
          fail($sformatf("bank %0d access to free cell %0d", bank, bank_addr[bank]));
        end
      end
    end
  end

  // Count events, allocations and releases
  always @(negedge clk) begin
    if (!rst) begin
      count_rx += int'(ev_rx_frame);
      count_tx += int'(ev_tx_frame);
      count_crc += int'(ev_crc_error);
      count_abort += int'(ev_abort);
      count_drop[0] += int'(ev_drop_lane);
      count_drop[1] += int'(ev_drop_disabled);
      count_drop[2] += int'(ev_drop_uncredited);
      count_drop[3] += int'(ev_drop_nobuf);
      if (rel_valid) begin
        released_count[rel_lane]++;
        if (released_count[rel_lane] > stored_count[rel_lane]) begin
          fail($sformatf("lane %0d released more frames than it stored", rel_lane));
        end
        outstanding[rel_lane]--;
        outstanding_total--;
      end
    end
  end

  // Count the beats of a lane offered after xbar_lane_ready was sampled 0
  logic [NUM_LANES-1:0] lane_ready_sampled = '1;
  logic                 offered_new = 1'b1;

  always @(posedge clk) begin
    lane_ready_sampled <= xbar_lane_ready;
  end

  always @(negedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_ready_sampled[lane]) begin
          lane_beats_after_stop[lane] = 0;
        end
      end
      if (xbar_valid && offered_new && !lane_ready_sampled[xbar_lane]) begin
        lane_beats_after_stop[xbar_lane] += (inject == "lane_bound") ? 2 : 1;
        if (lane_beats_after_stop[xbar_lane] > lane_beats_max) begin
          lane_beats_max = lane_beats_after_stop[xbar_lane];
        end
      end
      offered_new = !xbar_valid || xbar_ready;
    end
  end

  // Drive xbar_ready: always, at random, or stalled
  always begin
    next_cycle();
    case (xbar_mode)
      0: xbar_ready = 1'b1;
      1: xbar_ready = random_range(0, 3) != 0;
      2: xbar_ready = random_range(0, 1) != 0;
      default: xbar_ready = 1'b0;
    endcase
  end

  // Drive xbar_lane_ready: lanes stop for long stretches so that frames leave out of arrival order
  always begin
    next_cycle();
    if (lane_mode == 1) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (xbar_lane_ready[lane] && random_range(0, 299) == 0) begin
          xbar_lane_ready[lane] = 1'b0;
        end else if (!xbar_lane_ready[lane] && random_range(0, 59) == 0) begin
          xbar_lane_ready[lane] = 1'b1;
        end
      end
    end else if (lane_mode == 0) begin
      xbar_lane_ready = '1;
    end
  end

  // Wait until every stored frame has left and the pool is whole again
  task automatic drain(input string phase);
    int waited;
    waited = 0;
    if (inject == "stuck" && phase == "drops") begin
      xbar_mode = 3;
    end
    while (waited < 20000) begin
      bit empty;
      empty = 1'b1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (expect_q[lane].size() != 0) begin
          empty = 1'b0;
        end
      end
      if (empty && !frame_open && !xbar_valid && free_cells == 9'd255) begin
        break;
      end
      next_cycle();
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%s did not drain", phase));
    end
    $display("  %s drained (%0d frames out, %0d cells handed out)", phase, frames_out, cell_takes);
  endtask

  // Pick a lane that still has credit, as the credit manager would
  task automatic credited_lane(output int lane, input int low, input int high);
    int tries;
    tries = 0;
    lane = -1;
    while (lane < 0) begin
      int candidate;
      candidate = random_range(low, high);
      if (outstanding[candidate] < lane_limit && outstanding_total < 15) begin
        lane = candidate;
      end else begin
        tries++;
        if (tries > 4) begin
          next_cycle();
          tries = 0;
        end
      end
    end
    outstanding[lane]++;
    outstanding_total++;
  endtask

  task automatic send_credited(input int lane, input int words, input int rate, input int cut_after, input bit backlog, input int second_gap, output int frame_id);
    send_frame(lane, 1'b0, words, rate, cut_after, backlog, second_gap, frame_id);
  endtask

  // Measure the first-beat latency of a cut-through frame on an idle block
  task automatic measure_latency(input int lane, input int gap);
    int frame_id;
    int latency;
    ff_entry_t entry;
    cfg_cut[lane] = 1'b1;
    wait_cycles(20);
    outstanding[lane]++;
    outstanding_total++;
    send_frame(lane, 1'b0, 64, 64, 0, 1'b0, gap, frame_id);
    drain("latency");
    latency = latency_seen[frame_id] - first_beat_cycle[frame_id];
    if (inject == "latency") begin
      latency += 5;
    end
    $display("  latency from first ff_valid to xbar_sof, second beat %0d cycles later: %0d core cycles (limit %0d)", gap, latency, LATENCY_LIMIT);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d above %0d", latency, LATENCY_LIMIT));
    end
  endtask

  // Build a backlog with the crossbar stalled, release it and measure the output rate
  task automatic measure_backlog(input string name, input int lanes, input int count, input int small_words, input int large_words, input bit full_size_arriving);
    int frame_id;
    real rate;
    xbar_mode = 3;
    wait_cycles(5);
    for (int index = 0; index < count; index++) begin
      int lane;
      int words;
      credited_lane(lane, 1, lanes);
      words = (index % 2 == 0) ? small_words : large_words;
      if (small_words == 0) begin
        words = random_range(0, 2) == 0 ? random_range(7, 535) : random_range(7, 60);
      end
      send_credited(lane, words, 64, 0, 1'b1, 0, frame_id);
      backlog_beats += (words + 3) / 4;
    end
    wait_cycles(30);
    throughput_cycles = 0;
    throughput_beats = 0;
    throughput_gaps = 0;
    throughput_started = 1'b0;
    throughput_on = 1'b1;
    xbar_mode = 0;
    if (full_size_arriving) begin
      for (int index = 0; index < 2; index++) begin
        outstanding[0]++;
        outstanding_total++;
        send_credited(0, 535, 64, 0, 1'b0, 0, frame_id);
      end
    end
    while (backlog_beats > 0) begin
      next_cycle();
    end
    throughput_on = 1'b0;
    rate = real'(throughput_beats) / real'(throughput_cycles);
    $display("  %s: %0d beats in %0d cycles while stored frames waited: %0.3f beats per cycle", name, throughput_beats, throughput_cycles, rate);
    if (throughput_gaps != 0) begin
      fail($sformatf("%s: xbar_valid dropped %0d times while stored frames waited", name, throughput_gaps));
    end
    drain(name);
  endtask

  // Count how often the rarer paths of the design were taken
  int cover_slip = 0;
  int cover_pair_wait = 0;
  int cover_same_lane = 0;
  int cover_snoop = 0;
  int cover_done = 0;
  int cover_reread = 0;
  int cover_start_wait = 0;
  int cover_close = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (dut.u_forward.grant_valid && dut.bank_wr_valid && dut.bank_wr_bank == {dut.u_forward.grant.word[0], dut.u_forward.grant.word[1]}) begin
        cover_slip++;
      end
      if (dut.u_forward.grant_valid && !dut.pair_ready[dut.u_forward.grant.word[0]]) begin
        cover_pair_wait++;
      end
      if (dut.u_forward.grant_take && (dut.u_forward.grant_pick & dut.u_forward.just_granted) != '0) begin
        cover_same_lane++;
      end
      cover_snoop += $countones(dut.u_forward.snoop_here);
      cover_done += $countones(dut.u_forward.done_here);
      if (dut.u_forward.desc_take && dut.u_forward.want_reread != '0 && (dut.u_forward.want_reread & dut.u_forward.desc_pick) != '0) begin
        cover_reread++;
      end
      cover_start_wait += int'(dut.u_xbar_out.start_wait && dut.u_xbar_out.ahead_count != 2'd0 && dut.u_xbar_out.skid_ready);
      cover_close += int'(dut.u_packer.close_beat);
    end
  end

  // Reset the core with frames stored, words in flight and a frame half received
  task automatic core_reset();
    int frame_id;
    int lane;
    xbar_mode = 3;
    for (int index = 0; index < 3; index++) begin
      credited_lane(lane, 1, NUM_LANES - 1);
      send_credited(lane, 100, 64, 0, 1'b0, 0, frame_id);
    end
    wait_cycles(30);
    stop_at = cycle + 40;
    credited_lane(lane, 1, NUM_LANES - 1);
    send_credited(lane, 200, 64, 0, 1'b0, 0, frame_id);
    stop_at = 0;
    ff_valid = 1'b0;
    rst = 1'b1;
    wait_cycles(10);

    // Forget everything the block held
    for (int index = 0; index < 16; index++) begin
      expect_q[index].delete();
    end
    pending_beats.delete();
    pending_lane.delete();
    pending_expect.delete();
    pending_id.delete();
    pending_count.delete();
    for (int index = 0; index < 256; index++) begin
      cell_used[index] = 1'b0;
    end
    for (int index = 0; index < NUM_LANES; index++) begin
      outstanding[index] = 0;
      stored_count[index] = released_count[index];
    end
    outstanding_total = 0;
    expect_rx = count_rx;
    expect_drop[3] = count_drop[3];
    xbar_mode = 0;
    rst = 1'b0;
    stop_sending = 1'b0;

    // A first beat in the first cycle after reset finds no cells and is dropped
    overload = 1'b1;
    send_frame(1, 1'b0, 40, 64, 0, 1'b0, 0, frame_id);
    overload = 1'b0;
    while (!free_list_ready) begin
      next_cycle();
    end
    wait_cycles(4);
    if (free_cells != 9'd255 || xbar_valid || frame_open) begin
      fail("block not clean after a core reset");
    end
    $display("  core reset: free list reloaded, %0d frames dropped for buffer space in all", count_drop[3]);
  endtask

  // Sequence of phases
  initial begin
    int frame_id;
    int words;
    int rate;
    int cut_after;
    int lane;
    int loaded_at;

    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    rng_state = 32'h1234_5678 ^ (32'(SEED) * 32'h9E37_79B9);
    if ($value$plusargs("seed=%d", rng_state)) begin
      rng_state = rng_state * 32'h9E37_79B9 + 32'h1;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      outstanding[lane] = 0;
      stored_count[lane] = 0;
      released_count[lane] = 0;
      lane_beats_after_stop[lane] = 0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      expect_drop[kind] = 0;
      count_drop[kind] = 0;
    end
    $display("tb_datapath: %0d lanes, queue depth %0d", NUM_LANES, DEPTH);

    // Reset and load the free list
    wait_cycles(8);
    rst = 1'b0;
    loaded_at = 0;
    while (!free_list_ready) begin
      next_cycle();
      loaded_at++;
    end
    $display("  free list loaded after %0d cycles with %0d cells", loaded_at, free_cells);
    if (inject == "load") begin
      loaded_at = 0;
    end
    if (loaded_at < 256 || loaded_at > 258 || free_cells != 9'd256) begin
      fail("free list load");
    end
    wait_cycles(10);

    // Latency on an idle block, second beat 3 and 2 cycles after the first
    $display("phase: latency");
    measure_latency(0, 3);
    measure_latency(0, 2);

    // Drop rules
    $display("phase: drops");
    send_frame(1, 1'b1, 40, 64, 0, 1'b0, 0, frame_id);
    cfg_enable[1] = 1'b0;
    send_frame(1, 1'b0, 40, 64, 0, 1'b0, 0, frame_id);
    cfg_enable[1] = 1'b1;
    credit_avail[2] = 1'b0;
    send_frame(2, 1'b0, 40, 64, 0, 1'b0, 0, frame_id);
    credit_avail[2] = 1'b1;
    drain("drops");

    // A one-beat frame behind a lane that already holds three frames
    $display("phase: short frame behind a full lane");
    lane_mode = 2;
    xbar_lane_ready[2] = 1'b0;
    for (int index = 0; index < 3; index++) begin
      credited_lane(lane, 2, 2);
      send_credited(2, 30, 64, 0, 1'b0, 0, frame_id);
    end
    credited_lane(lane, 2, 2);
    send_credited(2, 3, 64, 0, 1'b0, 0, frame_id);
    wait_cycles(20);
    xbar_lane_ready[2] = 1'b1;
    lane_mode = 0;
    drain("short frame");

    // Random traffic with stalls, markers and link resets
    $display("phase: random traffic");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      cfg_cut[lane] = random_range(0, 1) != 0;
    end
    xbar_mode = 1;
    lane_mode = 1;
    for (int index = 0; index < 320; index++) begin
      case (random_range(0, 9))
        0: words = random_range(0, 3) == 0 ? random_range(1, 6) : random_range(7, 48);
        1, 2, 3: words = random_range(7, 48);
        4, 5, 6: words = random_range(49, 200);
        default: words = random_range(201, 535);
      endcase
      rate = random_range(0, 4) == 0 ? 32 : 64;
      cut_after = (random_range(0, 39) == 0 && words > 8) ? random_range(1, (words + 3) / 4 - 1) : 0;
      if (index % 40 == 20) begin
        xbar_mode = 2;
      end else if (index % 40 == 30) begin
        xbar_mode = 1;
      end
      credited_lane(lane, 0, NUM_LANES - 1);
      send_credited(lane, words, rate, cut_after, 1'b0, 0, frame_id);
      maybe_marker(rate);
    end
    lane_mode = 0;
    xbar_mode = 0;
    drain("random traffic");

    // Backlogs of short frames released while full-size frames arrive
    $display("phase: backlog");
    cfg_cut = '1;
    measure_backlog("48/176-byte backlog on three lanes, full-size frames arriving", 3, 12, 12, 44, 1'b1);
    cfg_cut = '0;
    measure_backlog("48/176-byte backlog on one lane, full-size frames arriving", 1, lane_limit, 12, 44, 1'b1);
    measure_backlog("7-word backlog on one lane", 1, lane_limit, 7, 7, 1'b0);
    measure_backlog("7-word and full-size backlog on up to four lanes", NUM_LANES > 4 ? 4 : NUM_LANES - 1, 14, 7, 535, 1'b0);
    for (int round = 0; round < 8; round++) begin
      lane = random_range(1, NUM_LANES - 1);
      cfg_cut = NUM_LANES'(random_word());
      measure_backlog($sformatf("random backlog on lanes 1 to %0d", lane), lane, lane * lane_limit < 14 ? lane * lane_limit : 14, 0, 0, random_range(0, 1) != 0);
    end

    // Overload: more frames than the pool holds, with the crossbar stalled
    $display("phase: overload");
    overload = 1'b1;
    xbar_mode = 3;
    for (int index = 0; index < 18; index++) begin
      send_frame(index % NUM_LANES, 1'b0, 535, 64, 0, 1'b0, 0, frame_id);
    end
    for (int index = 0; index < lane_limit + 1; index++) begin
      send_frame(1, 1'b0, 7, 64, 0, 1'b0, 0, frame_id);
    end
    wait_cycles(20);
    $display("  %0d frames dropped for buffer space, %0d free cells", expect_drop[3], free_cells);
    if (expect_drop[3] == 0) begin
      fail("overload dropped nothing");
    end
    xbar_mode = 0;
    drain("overload");
    overload = 1'b0;

    // Stop one lane with its words already in the pipeline
    $display("phase: lane stop");
    cfg_cut = '0;
    xbar_mode = 3;
    for (int index = 0; index < 3; index++) begin
      credited_lane(lane, 3, 3);
      send_credited(3, 535, 64, 0, 1'b0, 0, frame_id);
    end
    wait_cycles(40);
    xbar_lane_ready[3] = 1'b0;
    lane_mode = 2;
    wait_cycles(3);
    xbar_mode = 0;
    wait_cycles(60);
    lane_mode = 0;
    drain("lane stop");

    // Core reset in mid-traffic, then traffic again
    $display("phase: core reset");
    core_reset();
    for (int index = 0; index < 20; index++) begin
      credited_lane(lane, 0, NUM_LANES - 1);
      send_credited(lane, random_range(7, 300), 64, 0, 1'b0, 0, frame_id);
    end
    drain("after core reset");

    // Final accounting
    $display("phase: final checks");
    wait_cycles(10);
    begin
      int used;
      used = 0;
      for (int index = 0; index < 256; index++) begin
        used += int'(cell_used[index]);
      end
      if (inject == "cells") begin
        used++;
      end
      $display("  cells handed out %0d, returned %0d, held by the packer %0d, free %0d", cell_takes, cell_returns, used, free_cells);
      if (used != 1 || !dut.u_packer.spare_valid || !cell_used[dut.u_packer.spare_cell] || free_cells != 9'd255) begin
        fail("pool not whole after the drain");
      end
      if (cell_takes < 512) begin
        fail("fewer than 512 cell allocations");
      end
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (stored_count[lane] != released_count[lane] + ((inject == "release" && lane == 0) ? 1 : 0)) begin
        fail($sformatf("lane %0d stored %0d frames and released %0d", lane, stored_count[lane], released_count[lane]));
      end
    end
    $display("  events: rx %0d/%0d tx %0d/%0d crc %0d/%0d abort %0d/%0d drops %0d %0d %0d %0d / %0d %0d %0d %0d", count_rx, expect_rx, count_tx, frames_out, count_crc, expect_crc, count_abort, expect_abort, count_drop[0], count_drop[1], count_drop[2], count_drop[3], expect_drop[0], expect_drop[1], expect_drop[2], expect_drop[3]);
    if (count_rx != expect_rx || count_tx != frames_out || count_crc != expect_crc || count_abort != expect_abort + ((inject == "events") ? 1 : 0)) begin
      fail("event counts");
    end
    for (int kind = 0; kind < 4; kind++) begin
      if (count_drop[kind] != expect_drop[kind]) begin
        fail("drop counts");
      end
    end
    $display("  paths taken: %0d read slips, %0d reads waiting for a pair register, %0d lanes chosen twice running, %0d frames taken at their start, %0d completed by the packer's write, %0d descriptor re-reads, %0d start waits, %0d frames closed at a link reset", cover_slip, cover_pair_wait, cover_same_lane, cover_snoop, cover_done, cover_reread, cover_start_wait, cover_close);
    $display("  most beats of a lane offered after its xbar_lane_ready was sampled 0: %0d (limit %0d)", lane_beats_max, LANE_BEAT_LIMIT);
    if (lane_beats_max > LANE_BEAT_LIMIT) begin
      fail("lane stop bound");
    end
    if (errors == 0) begin
      $display("PASS tb_datapath lanes=%0d", NUM_LANES);
    end else begin
      $display("FAIL tb_datapath lanes=%0d: %0d errors", NUM_LANES, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(RUN_LIMIT * 10);
    $display("FAIL tb_datapath lanes=%0d: run limit reached in cycle %0d", NUM_LANES, cycle);
    $finish;
  end

endmodule
