Bench runs for the decoder's entry rate, short frames, a rate select changed back during a switch, one-beat units behind a cut-through frame, and the cut-through latency from the SOF at the pins

diff -ruN a/tb/fcp_tb.sv b/tb/fcp_tb.sv
--- a/tb/fcp_tb.sv
+++ b/tb/fcp_tb.sv
@@ -17,6 +17,7 @@
   localparam int F_LATENCY = 16;
   localparam int F_BACKLOG = 32;
   localparam int F_CREDIT_LATENCY = 64;
+  localparam int F_PADDED = 128;
 
   logic tb_core_clk = 1'b0;
   logic tb_lnk64_clk = 1'b0;
@@ -130,8 +131,10 @@
     forever #5.0 scan_clk = !scan_clk;
   end
 
-  // the partner changes rate only at an edge of the old clock, so this select makes no extra edge
-  assign tb_link_clk = lnk_rate_sel ? tb_lnk32_clk : tb_lnk64_clk;
+  // the partner moves its clock only at an edge of the old clock, so this select makes no extra edge
+  logic tb_clock_sel;
+
+  assign tb_link_clk = tb_clock_sel ? tb_lnk32_clk : tb_lnk64_clk;
 
   fcp_top dut (
     .lnk_rx_valid   (lnk_rx_valid),
@@ -186,6 +189,7 @@
     .lnk_rx_sync   (lnk_rx_sync),
     .lnk_reset_done(lnk_reset_done),
     .lnk_rate_sel  (lnk_rate_sel),
+    .clock_sel     (tb_clock_sel),
     .lnk_reset_req (lnk_reset_req),
     .lnk_rate_busy (lnk_rate_busy)
   );
@@ -1992,9 +1996,9 @@
 
   // Link edges from a frame's SOF to the frame FIFO's write of its first beat, and, for a nine-beat frame with a
   // frame right behind it, of its last beat and of the next frame's first beat
-  localparam int FIRST_BEAT_LINK = 4;
-  localparam int PAIR_LAST_LINK = 12;
-  localparam int PAIR_FIRST_LINK = 13;
+  localparam int FIRST_BEAT_LINK = 3;
+  localparam int PAIR_LAST_LINK = 11;
+  localparam int PAIR_FIRST_LINK = 12;
 
   // Bench edge of the core cycle that starts cycles after the first core edge behind an event, or -1 for an event
   // within 150 ps of a core edge
@@ -2238,16 +2242,484 @@
     final_checks();
   endtask
 
+  // Frames built by the bench
+
+  int built_words = -1;
+  int built_beats = -1;
+
+  // CRC-32 of frame words, most significant bit first, from FFFFFFFF
+  function automatic logic [31:0] crc_of(logic [31:0] words [$]);
+    logic [31:0] crc;
+    crc = 32'hFFFFFFFF;
+    foreach (words[k]) begin
+      for (int b = 31; b >= 0; b--) begin
+        logic feedback;
+        feedback = crc[31] ^ words[k][b];
+        crc = crc << 1;
+        if (feedback) crc = crc ^ 32'h04C11DB7;
+      end
+    end
+    return crc;
+  endfunction
+
+  // Add a frame to the library after the model's frames, in the model's layout: header, payload and CRC word, of
+  // which the first keep words are sent (all of them when keep is negative). A frame without its second word has
+  // no lane, and its lane field is set out of range, so that the partner neither spends nor counts a credit for it.
+  function automatic int build_frame(int lane_byte, int payload, int keep, logic [2:0] sof_kind, logic [2:0] eof_kind,
+                                     int end_kind);
+    logic [31:0] words [$];
+    logic [2:0] last_delim;
+    int frame;
+    int id;
+    int count;
+    int beats;
+    int outcome;
+    int lane;
+    if (built_words < 0) begin
+      built_words = int'(lib_index[0][63:32]);
+      built_beats = int'(lib_index[0][95:64]);
+    end
+    if (lib_frames >= LIB_FRAMES_MAX || built_words + payload + 7 > LIB_WORDS_MAX || built_beats + payload / 4 + 3 > LIB_BEATS_MAX) begin
+      fail("no room in the library for the frames that the bench builds");
+      return 0;
+    end
+    frame = lib_frames++;
+    id = frame + 1;
+
+    // header, payload and CRC word
+    words.push_back(32'h06000000 | 32'(id & 'hFFFFFF));
+    words.push_back({8'(lane_byte), 24'h0A0B0C});
+    words.push_back(32'h08290000 | 32'(id & 'hFFFF));
+    words.push_back(32'(id) * 32'h9E3779B1);
+    words.push_back(32'h00010000 | 32'((id >> 16) & 'hFF));
+    words.push_back(32'hC0DE0000 | 32'(payload & 'hFFFF));
+    repeat (payload) words.push_back(random_next());
+    words.push_back(crc_of(words) ^ 32'hFFFFFFFF);
+    count = (keep >= 0 && keep < words.size()) ? keep : words.size();
+    while (words.size() > count) void'(words.pop_back());
+
+    // outcome and delivered beats
+    lane = count >= 2 ? lane_byte : 8'hFF;
+    outcome = count < 7 || keep >= 0 ? OUT_CUT : OUT_GOOD;
+    if (count >= 2 && lane_byte >= NUM_LANES) outcome = OUT_DROP_LANE;
+    last_delim = outcome == OUT_CUT ? EOF_A : eof_kind;
+    beats = (count + 3) / 4;
+    foreach (words[k]) lib_words[built_words + k] = words[k];
+    for (int b = 0; b < beats; b++) begin
+      logic [135:0] beat;
+      int valid;
+      beat = '0;
+      valid = count - 4 * b > 4 ? 4 : count - 4 * b;
+      for (int w = 0; w < valid; w++) beat[32*w +: 32] = words[4*b + w];
+      beat[129:128] = 2'(valid - 1);
+      beat[132:130] = b == beats - 1 ? last_delim : b == 0 ? sof_kind : 3'd0;
+      beat[133] = b == beats - 1;
+      beat[134] = b == 0;
+      lib_beats[built_beats + b] = beat;
+    end
+    lib_index[frame + 1] = {32'h0, 24'(built_beats), 2'b00, 2'((count - 1) % 4), 1'b0, last_delim, 12'(beats), 2'(outcome),
+                            2'(end_kind), 1'b0, eof_kind, 1'b0, sof_kind, 8'(lane), 12'(count), 20'(built_words)};
+    built_words += count;
+    built_beats += beats;
+    return frame;
+  endfunction
+
+  // Check one counter against the count that the run must reach
+  task automatic check_counter_is(int index, int expected, string what);
+    int value;
+    read_counter(index, value);
+    $display("  %s: %s %0d, expected %0d", what, counter_name[index], value, expected);
+    if (value != expected) fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name[index], value, expected));
+  endtask
+
+  // Link decoder at the full entry rate
+
+  // Store-and-forward lanes 0 to 2 with 4 credits each take frames of 9 words in turn. Each frame is followed by
+  // two IDLEs, or by an IDLE and the lane's BB_SCs after its second frame, so that the link gives 3.5 frame FIFO
+  // entries in 3.25 link cycles. The partner loses the first frame of a pair now and then, so that a BB_SCs that
+  // the block drops leaves BB_SCS_RECOVERED short and the lane's credit lost.
+  task automatic test_dense_markers(int per_lane);
+    int frames [4][$];
+    int sent;
+    int lost;
+    real ratio;
+    start_run(1'b0);
+    configure(allot_pattern(4, 0, 3), '0, '1, 4, 1);
+    link_up();
+    checks_on();
+    for (int lane = 0; lane < 3; lane++) begin
+      for (int n = 0; n < 6; n++) frames[lane].push_back(build_frame(lane, 2, -1, 3'(n % 4), n % 2 ? EOF_T : EOF_N, END_EOF));
+    end
+    $display("phase: 9-word frames on lanes 0 to 2, IDLE IDLE and IDLE BB_SCs between them, BB_SC_N 1");
+    u_partner.gap_words = 2;
+    u_partner.scs_in_gap = 1'b1;
+    u_partner.measure_cycles = 0;
+    u_partner.measure_words = 0;
+    u_partner.stalls = 0;
+    u_partner.measure = 1'b1;
+    sent = 0;
+    lost = 0;
+    for (int n = 0; n < per_lane; n++) begin
+      for (int lane = 0; lane < 3; lane++) begin
+        bit lose;
+        lose = n % 16 == 0 && (n / 16) % 3 == lane;
+        u_partner.send(frames[lane][n % 6], lose ? F_LOSE : 0);
+        if (lose) begin
+          lost++;
+          exp_counter[CNT_BB_SCS_RECOVERED]++;
+        end else begin
+          sent++;
+        end
+      end
+    end
+    wait_partner_idle(40000.0);
+    u_partner.measure = 1'b0;
+    ratio = real'(u_partner.measure_words) / (4.0 * real'(u_partner.measure_cycles));
+    $display("  %0d frames sent and %0d lost: %0d words in %0d link cycles, %0d waits for credit, ratio %0.4f", sent, lost,
+             u_partner.measure_words, u_partner.measure_cycles, u_partner.stalls, ratio);
+    wait_idle();
+    #500;
+    u_partner.scs_in_gap = 1'b0;
+    u_partner.gap_words = 6;
+    check_counter_is(CNT_RX_FRAMES, sent, "frames sent");
+    check_counter_is(CNT_ABORTS, 0, "frames sent");
+    check_counter_is(CNT_BB_SCS_RECOVERED, lost, "frames lost before a BB_SCs");
+    final_checks();
+  endtask
+
+  // Frames of 9 words back to back with no fill word (w7 w8 EOF SOF) on every lane in store-and-forward, BB_SC_N 0
+  task automatic test_dense_frames(int per_lane);
+    int frames [LANE_SPAN][$];
+    int sent;
+    real ratio;
+    start_run(1'b0);
+    configure(allot_pattern(), '0, '1, 4, 0);
+    link_up();
+    checks_on();
+    for (int lane = 0; lane < lane_count; lane++) begin
+      for (int n = 0; n < 4; n++) frames[lane].push_back(build_frame(lane, 2, -1, 3'(n), n % 2 ? EOF_N : EOF_T, END_EOF));
+    end
+    $display("phase: 9-word frames back to back on %0d lanes", lane_count);
+    u_partner.gap_words = 0;
+    u_partner.measure_cycles = 0;
+    u_partner.measure_words = 0;
+    u_partner.stalls = 0;
+    u_partner.measure = 1'b1;
+    sent = 0;
+    for (int n = 0; n < per_lane; n++) begin
+      for (int lane = 0; lane < lane_count; lane++) begin
+        u_partner.send(frames[lane][n % 4]);
+        sent++;
+      end
+    end
+    wait_partner_idle(40000.0);
+    u_partner.measure = 1'b0;
+    ratio = real'(u_partner.measure_words) / (4.0 * real'(u_partner.measure_cycles));
+    $display("  %0d frames: %0d words in %0d link cycles, %0d waits for credit, ratio %0.4f", sent, u_partner.measure_words,
+             u_partner.measure_cycles, u_partner.stalls, ratio);
+    wait_idle();
+    #500;
+    u_partner.gap_words = 6;
+    check_counter_is(CNT_RX_FRAMES, sent, "frames sent");
+    check_counter_is(CNT_ABORTS, 0, "frames sent");
+    final_checks();
+  endtask
+
+  // Frames on lanes of NUM_LANES and above cut by an IDLE after 3, 4 or 5 words, one IDLE apart. Each is dropped for
+  // its lane and, being ended by the block, counted in ABORTS as well.
+  task automatic test_dense_cuts(int count);
+    int frames [$];
+    int lane_bytes [3] = '{NUM_LANES, LANE_SPAN, 'hC3};
+    start_run(1'b0);
+    configure(allot_pattern(), '0, '1, 4, 0);
+    link_up();
+    checks_on();
+    foreach (lane_bytes[k]) begin
+      for (int keep = 3; keep <= 5; keep++) frames.push_back(build_frame(lane_bytes[k], 12, keep, 3'd1, EOF_N, END_IDLE));
+    end
+    $display("phase: %0d frames cut by an IDLE after 3 to 5 words, one IDLE apart, on lanes out of range", count);
+    u_partner.gap_words = 0;
+    for (int n = 0; n < count; n++) begin
+      u_partner.send(frames[(n * 7) % frames.size()], 0, CNT_DROP_LANE);
+      exp_counter[CNT_ABORTS]++;
+    end
+    wait_idle();
+    #500;
+    u_partner.gap_words = 6;
+    check_counter_is(CNT_DROP_LANE, count, "cut frames");
+    check_counter_is(CNT_ABORTS, count, "cut frames");
+    final_checks();
+  endtask
+
+  // Rate select changed back during a switch
+
+  int busy_falls = 0;
+  int busy_rises = 0;
+
+  always @(negedge lnk_rate_busy) busy_falls++;
+
+  always @(posedge lnk_rate_busy) busy_rises++;
+
+  // Lane 0 has credit and the link is idle at 64GFC. The select goes to 32GFC and returns delay ns later, and the
+  // port waits two lnk64_clk cycles after lnk_rate_busy is seen low before it sends a 20-word frame with credit.
+  // lnk_rate_busy must rise once and fall once, and the frame must arrive whole.
+  task automatic test_rate_reverse();
+    int frame;
+    start_run(1'b0);
+    configure(allot_pattern(2, 0, 1), '0, '1, 4, 0);
+    link_up();
+    checks_on();
+    frame = build_frame(0, 13, -1, 3'd1, EOF_N, END_EOF);
+    u_partner.settle_cycles = 2;
+    for (int step = 0; step < 15; step++) begin
+      int falls;
+      int rises;
+      int switches_seen;
+      realtime start;
+      u_partner.reverse_ns = 1.0 + 0.5 * real'(step);
+      $display("phase: select back after %0.1f ns", u_partner.reverse_ns);
+      wait_idle();
+      repeat (step % 4 + 3) @(posedge tb_link_clk);
+      #(0.05 * real'(step));
+      falls = busy_falls;
+      rises = busy_rises;
+      switches_seen = u_partner.rate_switches;
+      u_partner.rate_switch_request = 1'b1;
+      u_partner.send(frame);
+      start = $realtime;
+      while (u_partner.rate_switches == switches_seen || link_quiet) begin
+        #5;
+        if ($realtime - start > 500.0) begin
+          fail("the port never saw the rate switch end");
+          break;
+        end
+      end
+      wait_idle(3000.0);
+      #200;
+      $display("  lnk_rate_busy rose %0d times and fell %0d times", busy_rises - rises, busy_falls - falls);
+      if (busy_rises - rises != 1 || busy_falls - falls != 1) begin
+        fail($sformatf("select back after %0.1f ns: lnk_rate_busy rose %0d times and fell %0d times, expected once each",
+                       u_partner.reverse_ns, busy_rises - rises, busy_falls - falls));
+      end
+      if (lnk_rate_sel || rate32) fail("the link is not back at 64GFC");
+
+      // stop at the first failing step, since a lost frame leaves the lane without its credit
+      if (errors != 0) return;
+    end
+    u_partner.reverse_ns = 0.0;
+    u_partner.settle_cycles = 0;
+    final_checks();
+  endtask
+
+  // Frames shorter than the lane word's cycle
+
+  // Lane 0 has an allotment of 2 and BB_SC_N is 1. Frames of 0, 1 and 2 words are ended by an EOF, an IDLE, an SOF
+  // or lnk_rx_sync at 0, one at a time on an idle link. Every one counts in ABORTS. A frame of 2 words has its
+  // lane, so it takes its credit, advances scs_count and is delivered padded, with EOFa. The BB_SCs after every
+  // second frame on the lane recovers a credit if scs_count missed one, and a credit never taken stays granted, so
+  // both show in BB_SCS_RECOVERED and in the credit the partner holds at the end.
+  task automatic test_short_frames();
+    string ends [4] = '{"EOF", "IDLE", "SOF", "loss of sync"};
+    int end_kinds [3] = '{END_EOF, END_IDLE, END_NEXT_SOF};
+    start_run(1'b0);
+    configure(allot_pattern(2, 0, 1), '0, '1, 4, 1);
+    link_up();
+    checks_on();
+    for (int ending = 0; ending < 4; ending++) begin
+      for (int words = 0; words <= 2; words++) begin
+        int frame;
+        int flags;
+        $display("phase: frame of %0d words ended by %s", words, ends[ending]);
+        wait_lane_credit(0);
+        if (ending < 3) begin
+          frame = build_frame(0, 0, words, 3'd1, EOF_N, end_kinds[ending]);
+          flags = words < 2 ? F_UNREGISTERED : F_PADDED;
+          u_partner.send_ordered(frame, flags, words < 2 ? CNT_ABORTS : -1);
+          if (ending == 2) u_partner.send_ordered(workload_frame(0, WL_MIN, words));
+        end else begin
+          send_sync_cut(words);
+        end
+        wait_idle(3000.0);
+        #300;
+        check_counters();
+
+        // stop at a frame that was never delivered, since the lane's credit is then lost
+        if (pending_required() != 0) return;
+      end
+    end
+    final_checks();
+  endtask
+
+  // A frame of up to 2 words on lane 0 that loss of sync ends, as raw link cycles with the partner's accounting
+  task automatic send_sync_cut(int words);
+    logic [31:0] cycle_words [4];
+    logic [3:0] ctrl;
+    int frame;
+    int seq;
+    frame = build_frame(0, 0, words, 3'd1, EOF_N, END_EOF);
+    for (int k = 0; k < 4; k++) begin
+      cycle_words[k] = u_partner.ordered_set(OS_IDLE, 0);
+      ctrl[k] = 1'b1;
+    end
+    cycle_words[3 - words] = u_partner.ordered_set(OS_SOF, int'(3'd1));
+    for (int k = 0; k < words; k++) begin
+      cycle_words[4 - words + k] = lib_words[lib_offset(frame) + k];
+      ctrl[4 - words + k] = 1'b0;
+    end
+    u_partner.send_raw({2'b00, 1'b1, 1'b1, ctrl, cycle_words[3], cycle_words[2], cycle_words[1], cycle_words[0]});
+    u_partner.send_raw({2'b00, 1'b1, 1'b0, 4'hF, {4{u_partner.ordered_set(OS_IDLE, 0)}}});
+    if (words < 2) begin
+      exp_counter[CNT_ABORTS]++;
+    end else begin
+      partner_credit[0]--;
+      seq = expect_frame(frame, 1'b0, 1'b1, 1'b0, 1'b0);
+      entries[seq].padded = 1'b1;
+      expect_cut(seq, words, words);
+      entries[seq].sent_complete = 1'b1;
+      partner_scs_frames[0]++;
+      if (partner_scs_frames[0] == modulus()) begin
+        partner_scs_frames[0] = 0;
+        u_partner.send_raw({2'b00, 1'b1, 1'b1, 4'hF, {3{u_partner.ordered_set(OS_IDLE, 0)}}, u_partner.ordered_set(OS_BB_SCS, 0)});
+      end
+    end
+    repeat (3) u_partner.send_raw({2'b00, 1'b1, 1'b1, 4'hF, {4{u_partner.ordered_set(OS_IDLE, 0)}}});
+  endtask
+
+  // One-beat units behind a cut-through frame
+
+  // Lanes 0 to 6 in store-and-forward, allotment 2, each hold two stored frames of 9 to 12 words (three beats, so
+  // each ends in a one-beat unit) behind xbar_lane_ready at 0, while lane 14 in cut-through receives a full-size
+  // frame at the full link rate. The lanes are released at a random point of that frame and of the core period,
+  // and xbar_valid must stay 1 until the stored frames have gone.
+  task automatic test_unit_backlog(int rounds);
+    lane_allot_t allot;
+    int frames [8][$];
+    int gaps;
+    for (int lane = 0; lane < lane_count; lane++) allot[lane] = lane < 7 ? 4'd2 : lane == 14 ? 4'd1 : 4'd0;
+    start_run(1'b0);
+    configure(allot, lane_set(NUM_LANES, 14, 1), '1, 4, 0);
+    link_up();
+    checks_on();
+    for (int lane = 0; lane < 7; lane++) begin
+      for (int n = 0; n < 4; n++) frames[lane].push_back(build_frame(lane, 2 + n, -1, 3'(n), EOF_N, END_EOF));
+    end
+    u_partner.gap_words = 6;
+    u_xbar.throughput_cycles = 0;
+    u_xbar.throughput_beats = 0;
+    u_xbar.throughput_gaps = 0;
+    for (int round = 0; round < rounds; round++) begin
+      int driven;
+      int delay_ps;
+      realtime start;
+      gaps = u_xbar.throughput_gaps;
+      u_xbar.lane_hold = lanes_below(7);
+      for (int lane = 0; lane < 7; lane++) begin
+        for (int n = 0; n < 2; n++) u_partner.send_ordered(frames[lane][(round + lane + n) % 4], F_BACKLOG);
+      end
+      u_partner.send_ordered(workload_frame(14, WL_FULL, round));
+      while (u_partner.ordered_queue.size() != 0) #10;
+      driven = 120 + random_below(300);
+      delay_ps = random_below(2353);
+      wait_mid_frame(driven, 40);
+      #(real'(delay_ps) / 1000.0);
+      u_xbar.throughput_arm = 1'b1;
+      u_xbar.lane_hold = '0;
+      start = $realtime;
+      while (backlog_remaining != 0) begin
+        #10;
+        if ($realtime - start > 3000.0) begin
+          fail("stored frames not delivered");
+          break;
+        end
+      end
+      if (u_xbar.throughput_gaps != gaps) begin
+        fail($sformatf("round %0d: released %0d words into the full-size frame and %0d ps later, xbar_valid fell for %0d core cycles",
+                       round, driven, delay_ps, u_xbar.throughput_gaps - gaps));
+      end
+      wait_idle();
+    end
+    xbar_figure = real'(u_xbar.throughput_beats) / real'(u_xbar.throughput_cycles);
+    $display("  %0d releases: %0d beats in %0d core cycles, %0d cycles without xbar_valid", rounds, u_xbar.throughput_beats,
+             u_xbar.throughput_cycles, u_xbar.throughput_gaps);
+    final_checks();
+  endtask
+
+  // Cut-through latency
+
+  // One cut-through lane with credit and an idle crossbar, frames of 40 to 80 words one at a time, with the SOF in
+  // each word position of its link cycle, at 64GFC and then 32GFC. The latency runs from the link edge at which
+  // the SOF is put on lnk_rx_data to the core edge that puts the first beat on xbar_data, and the scoreboard fails
+  // any frame over 5 link plus 12 core cycles.
+  task automatic test_cut_latency(int per_position);
+    int frames [$];
+    real worst [2];
+    real link_cycles;
+    real core_cycles;
+    start_run(1'b0);
+    configure(allot_pattern(4, 0, 1), lane_set(NUM_LANES, 0, 1), '1, 4, 0);
+    link_up();
+    checks_on();
+    for (int n = 0; n < 16; n++) frames.push_back(build_frame(0, 33 + random_below(41), -1, 3'(n % 4), EOF_N, END_EOF));
+    u_partner.urgent_aligned = 1'b1;
+    for (int rate = 0; rate < 2; rate++) begin
+      if (rate == 1) rate_switch();
+      worst[rate] = 0.0;
+      for (int position = 0; position < 4; position++) begin
+        $display("phase: %s, SOF in word %0d", rate32 ? "32GFC" : "64GFC", position);
+        u_partner.urgent_offset = position;
+        max_cut_through_ns = 0.0;
+        latency_over = 0;
+        latency_fail_once = 1'b1;
+        latency_phase = 1'b1;
+        for (int n = 0; n < per_position; n++) begin
+          realtime start;
+          repeat (1 + random_below(5)) @(posedge tb_link_clk);
+          #(0.1 * real'(random_below(20)));
+          u_partner.send_urgent(frames[random_below(frames.size())], F_LATENCY);
+          start = $realtime;
+          while (!(u_partner.idle() && pending_all() == 0 && partner_credit[0] == cfg_allot[0])) begin
+            #5;
+            if ($realtime - start > 3000.0) begin
+              fail("latency frame or its credit did not come back");
+              break;
+            end
+          end
+        end
+        latency_phase = 1'b0;
+        latency_fail_once = 1'b0;
+        $display("  %s, SOF in word %0d: worst %0.3f ns, %0d of %0d frames over the bound", rate32 ? "32GFC" : "64GFC",
+                 position, max_cut_through_ns, latency_over, per_position);
+        if (max_cut_through_ns > worst[rate]) worst[rate] = max_cut_through_ns;
+      end
+    end
+    u_partner.urgent_aligned = 1'b0;
+    u_partner.urgent_offset = 0;
+
+    // the two rates differ only in the link period, which splits the worst figure into link and core cycles
+    link_cycles = (worst[1] - worst[0]) / (lnk32_period - lnk64_period);
+    core_cycles = (worst[0] - link_cycles * lnk64_period) / core_period;
+    $display("  cut-through latency at 64GFC: worst %0.3f ns, limit %0.3f ns", worst[0], 5.0 * lnk64_period + 12.0 * core_period);
+    $display("  cut-through latency at 32GFC: worst %0.3f ns, limit %0.3f ns", worst[1], 5.0 * lnk32_period + 12.0 * core_period);
+    $display("  worst figures as cycles: %0.1f link plus %0.1f core, limit 5 link plus 12 core", link_cycles, core_cycles);
+    if (worst[0] > 5.0 * lnk64_period + 12.0 * core_period + 0.001) fail("cut-through latency over the bound at 64GFC");
+    if (worst[1] > 5.0 * lnk32_period + 12.0 * core_period + 0.001) fail("cut-through latency over the bound at 32GFC");
+    $display("FIGURE cut_through_latency_64_ns %0.3f", worst[0]);
+    $display("FIGURE cut_through_latency_32_ns %0.3f", worst[1]);
+    max_cut_through_ns = worst[0] > worst[1] ? worst[0] : worst[1];
+    final_checks();
+  endtask
+
   initial begin
     real period;
-    int core_ps;
+    real core_ps;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if ($value$plusargs("period_ns=%f", period)) core_period = period;
 
     // a run's own core period wins over the one appended to every run
-    if ($value$plusargs("core_ps=%d", core_ps)) core_period = real'(core_ps) / 1000.0;
+    if ($value$plusargs("core_ps=%f", core_ps)) core_period = core_ps / 1000.0;
     if (!$value$plusargs("release_ps=%d", release_delay_ps)) release_delay_ps = 0;
     $display("test %s, core_clk period %0.5f ns", test, core_period);
+    if (test inside {"dense_markers", "dense_frames", "unit_backlog", "cut_latency"}) watchdog_ns = 200000.0;
     if (!load_library()) finish_run();
     fork
       begin
@@ -2406,11 +2878,68 @@
 
   initial begin
     wait (test_ready);
+    if (test == "dense_markers") begin
+      test_dense_markers(200);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "dense_frames") begin
+      test_dense_frames(100);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "dense_cuts") begin
+      test_dense_cuts(400);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "rate_reverse") begin
+      test_rate_reverse();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "short_frames") begin
+      test_short_frames();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "unit_backlog") begin
+      test_unit_backlog(60);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "cut_latency") begin
+      test_cut_latency(25);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
     #1;
     if (!(test inside {"workload", "sustained32", "rate_switch", "reset_core", "reset_link", "reset_mgmt", "errors", "oversize",
                        "recovery", "registers", "xbar_stress", "link_reset", "adjacent_bb_scs", "adjacent_link_reset",
                        "adjacent_first_beats", "grant_race", "backlog_release", "enable_at_load",
-                       "enable_in_traffic"})) begin
+                       "enable_in_traffic", "dense_markers", "dense_frames", "dense_cuts", "rate_reverse",
+                       "short_frames", "unit_backlog", "cut_latency"})) begin
       fail($sformatf("unknown test %s", test));
       finish_run();
     end
diff -ruN a/tb/fcp_tb_checkers.sv b/tb/fcp_tb_checkers.sv
--- a/tb/fcp_tb_checkers.sv
+++ b/tb/fcp_tb_checkers.sv
@@ -85,16 +85,19 @@
     select_pending = 1'b1;
   end
 
+  // Judge a rise 1 ps later, because a busy that follows the select through gates without delay can rise in the
+  // time step of the select's change before the block above has seen the change
   always @(posedge lnk_rate_busy) begin
     busy_rise_time = $realtime;
+    #0.001;
     if (!rate_checks_on || !rst_lnk_n || link_released_cycles < 32) begin
       select_pending = 1'b0;
     end else begin
       busy_pulses++;
       if (!select_pending) fail("lnk_rate_busy rose without a change of lnk_rate_sel");
-      else if ($realtime - select_time > max_busy_rise_ns) max_busy_rise_ns = $realtime - select_time;
-      if (select_pending && $realtime - select_time > select_old_period + 0.2) begin
-        fail($sformatf("lnk_rate_busy rose %0.3f ns after the change of lnk_rate_sel", $realtime - select_time));
+      else if (busy_rise_time - select_time > max_busy_rise_ns) max_busy_rise_ns = busy_rise_time - select_time;
+      if (select_pending && busy_rise_time - select_time > select_old_period + 0.2) begin
+        fail($sformatf("lnk_rate_busy rose %0.3f ns after the change of lnk_rate_sel", busy_rise_time - select_time));
       end
     end
   end
diff -ruN a/tb/fcp_tb_partner.sv b/tb/fcp_tb_partner.sv
--- a/tb/fcp_tb_partner.sv
+++ b/tb/fcp_tb_partner.sv
@@ -13,6 +13,7 @@
   output logic         lnk_rx_sync,
   output logic         lnk_reset_done,
   output logic         lnk_rate_sel = 1'b0,
+  output logic         clock_sel = 1'b0,
   input  logic         lnk_reset_req,
   input  logic         lnk_rate_busy
 );
@@ -24,6 +25,7 @@
   localparam int F_LATENCY = 16;
   localparam int F_BACKLOG = 32;
   localparam int F_CREDIT_LATENCY = 64;
+  localparam int F_PADDED = 128;
 
   // link cycles between two lnk_reset_done pulses, at least
   localparam int LINK_RESET_SPACING = 32;
@@ -52,6 +54,9 @@
   int round_robin = 0;
 
   int gap_words = 6;
+
+  // a BB_SCs goes after the first fill word behind its frame rather than right behind the EOF
+  bit scs_in_gap = 1'b0;
   bit hold = 1'b0;
   bit optional_until_link_reset = 1'b0;
   bit checks_after_link_reset = 1'b0;
@@ -60,6 +65,9 @@
   bit urgent_after_link_reset = 1'b0;
   int urgent_offset = 0;
 
+  // urgent frames always start behind urgent_offset idle words
+  bit urgent_aligned = 1'b0;
+
   // lnk_reset_done only at a link edge in this window of the core period, when done_phase is not negative
   real done_phase = -1.0;
   real done_width = 1.0;
@@ -81,6 +89,12 @@
   int rate_switches = 0;
   realtime rate_switch_time = 0.0;
 
+  // Return the select to its old value this long after a switch starts (0 for none), and wait this many link
+  // cycles after lnk_rate_busy is seen low before the next transfer
+  real reverse_ns = 0.0;
+  int settle_cycles = 0;
+  int settle_count = 0;
+
   // measurement
   bit measure = 1'b0;
   longint measure_cycles = 0;
@@ -124,6 +138,7 @@
 
   function automatic void set_rate(bit rate);
     lnk_rate_sel = rate;
+    clock_sel = rate;
     rate32 = rate;
   endfunction
 
@@ -255,6 +270,10 @@
         seq = expect_frame(frame, (request.flags & F_OPTIONAL) != 0 || optional_until_link_reset, (request.flags & F_NO_CREDIT) == 0,
                            (request.flags & F_LATENCY) != 0, (request.flags & F_BACKLOG) != 0);
         entries[seq].credit_latency = (request.flags & F_CREDIT_LATENCY) != 0;
+        if ((request.flags & F_PADDED) != 0) begin
+          entries[seq].padded = 1'b1;
+          expect_cut(seq, lib_nwords(frame), lib_nwords(frame));
+        end
       end
       id = next_wire_id++;
       wire_seq[id % WIRE_IDS] = seq;
@@ -269,8 +288,12 @@
         more = 1'b1;
         continue;
       end
-      if (scs_lane >= 0) push_word(1'b1, ordered_set(OS_BB_SCS, scs_lane), TAG_OTHER);
-      repeat (gap_words) push_word(1'b1, ordered_set(OS_IDLE, 0), TAG_OTHER);
+      if (scs_lane >= 0 && !(scs_in_gap && gap_words > 0)) push_word(1'b1, ordered_set(OS_BB_SCS, scs_lane), TAG_OTHER);
+      for (int k = 0; k < gap_words; k++) begin
+        if (scs_lane >= 0 && scs_in_gap && k == 1) push_word(1'b1, ordered_set(OS_BB_SCS, scs_lane), TAG_OTHER);
+        else push_word(1'b1, ordered_set(OS_IDLE, 0), TAG_OTHER);
+      end
+      if (scs_lane >= 0 && scs_in_gap && gap_words == 1) push_word(1'b1, ordered_set(OS_BB_SCS, scs_lane), TAG_OTHER);
     end
   endfunction
 
@@ -318,7 +341,8 @@
     case (tag & 3)
       1: begin
         inflight_id = id;
-        if (seq >= 0) entries[seq].sof_time = $realtime;
+        // the PCS put the SOF on lnk_rx_data at the link edge before the one that samples it
+        if (seq >= 0) entries[seq].sof_time = $realtime - link_period();
       end
       2, 3: begin
         if (sync && seq >= 0) entries[seq].words_driven++;
@@ -356,6 +380,16 @@
     inflight_id = -1;
   endfunction
 
+  // Change the select back during the switch, and move the bench's own link clock at an edge of the old one
+  task automatic reverse_select();
+    #(reverse_ns);
+    lnk_rate_sel = !lnk_rate_sel;
+    $display("  rate select back to %s %0.3f ns after the change", lnk_rate_sel ? "32GFC" : "64GFC", reverse_ns);
+    @(posedge link_clk);
+    rate32 = lnk_rate_sel;
+    clock_sel = lnk_rate_sel;
+  endtask
+
   function automatic void drive_nothing();
     lnk_rx_valid = 1'b0;
     lnk_rx_ctrl = 4'h0;
@@ -386,10 +420,16 @@
 
     // rate switch: no transfer until lnk_rate_busy falls
     if (link_quiet) begin
-      if (lnk_rate_busy) begin
+      if (lnk_rate_busy && settle_count == 0) begin
         drive_nothing();
         return;
       end
+      if (settle_count < settle_cycles) begin
+        settle_count++;
+        drive_nothing();
+        return;
+      end
+      settle_count = 0;
       link_quiet = 1'b0;
       $display("  rate switch done: %0.3f ns after the change", $realtime - rate_switch_time);
     end
@@ -398,7 +438,13 @@
       flush_inflight(1'b1);
       rate32 = !rate32;
       lnk_rate_sel = rate32;
+      clock_sel = rate32;
       rate_switch_time = $realtime;
+      if (reverse_ns > 0.0) begin
+        fork
+          reverse_select();
+        join_none
+      end
       rate_switches++;
       link_quiet = 1'b1;
       drive_nothing();
@@ -447,7 +493,7 @@
     if (urgent_queue.size() != 0 && frame_words_in_wire == 0 && (!urgent_after_link_reset || link_reset_holdoff == 11)) begin
       wire_word.delete();
       wire_tag.delete();
-      if (urgent_after_link_reset) repeat (urgent_offset) push_word(1'b1, ordered_set(OS_IDLE, 0), TAG_OTHER);
+      if (urgent_after_link_reset || urgent_aligned) repeat (urgent_offset) push_word(1'b1, ordered_set(OS_IDLE, 0), TAG_OTHER);
       push_frame(urgent_queue.pop_front());
     end
 
diff -ruN a/tb/fcp_tb_scoreboard.sv b/tb/fcp_tb_scoreboard.sv
--- a/tb/fcp_tb_scoreboard.sv
+++ b/tb/fcp_tb_scoreboard.sv
@@ -19,6 +19,7 @@
     bit backlog;
     bit latency_check;
     bit credit_latency;
+    bit padded;
     bit sent_complete;
     bit delivered;
     int words_driven;
@@ -45,6 +46,10 @@
   bit backlog_beat = 1'b0;
   int lost_optional = 0;
 
+  // frames over the cut-through bound, of which only the first fails the run when latency_fail_once is set
+  int latency_over = 0;
+  bit latency_fail_once = 1'b0;
+
   // Register a frame that the partner puts on the link
   function automatic int expect_frame(int frame, bit optional, bit credited, bit latency_check, bit backlog);
     int seq;
@@ -57,7 +62,7 @@
     lane = lib_lane(frame);
     entries[seq] = '{frame: frame, lane: lane, optional: optional, allow_full: 1'b1, allow_cut: optional,
                      allow_extra: optional, cut_min: 0, cut_max: lib_nwords(frame), credited: credited,
-                     backlog: backlog, latency_check: latency_check, credit_latency: 1'b0, sent_complete: 1'b0, delivered: 1'b0,
+                     backlog: backlog, latency_check: latency_check, credit_latency: 1'b0, padded: 1'b0, sent_complete: 1'b0, delivered: 1'b0,
                      words_driven: 0, offer_seen: 1'b0, sof_time: 0.0, offer_time: 0.0,
                      last_word_time: 0.0};
     delivery_queue[lane].push_back(seq);
@@ -190,8 +195,11 @@
             $display("  cut-through latency lane %0d frame %0d: %0.3f ns (budget %0.3f ns)",
                      lane, frame, latency, budget);
             if (latency > budget + 0.001) begin
-              fail($sformatf("lane %0d frame %0d: cut-through latency %0.3f ns over %0.3f ns",
-                             lane, frame, latency, budget));
+              if (!latency_fail_once || latency_over == 0) begin
+                fail($sformatf("lane %0d frame %0d: cut-through latency %0.3f ns over %0.3f ns",
+                               lane, frame, latency, budget));
+              end
+              latency_over++;
             end
           end
         end
@@ -250,6 +258,7 @@
     if (k < expected_beats) begin
       expected = lib_beats[lib_beat_offset(frame) + k];
       for (int w = 0; w <= int'(words); w++) begin
+        if (entries[seq].padded && 4 * k + w >= lib_nwords(frame)) break;
         if (data[32*w +: 32] !== expected[32*w +: 32]) begin
           if (!(eof && entries[seq].allow_extra && delim == EOF_A && words == 2'd0)) begin
             fail($sformatf("lane %0d frame %0d beat %0d word %0d: %08h, expected %08h", lane, frame, k, w,
@@ -258,7 +267,7 @@
           break;
         end
       end
-    end else if (!(eof && entries[seq].allow_extra && delim == EOF_A && words == 2'd0)) begin
+    end else if (!(eof && entries[seq].allow_extra && delim == EOF_A && words == 2'd0) && !(entries[seq].padded && k < 2)) begin
       fail($sformatf("lane %0d frame %0d: beat %0d beyond the expected %0d beats", lane, frame, k, expected_beats));
     end
 
@@ -280,6 +289,9 @@
       int least;
       most = 4 * k + int'(words) + 1;
       least = (entries[seq].allow_extra && words == 2'd0 && k > 0) ? 4 * k : most;
+
+      // a frame shorter than two beats is padded to two, with words that are not compared
+      if (entries[seq].padded && k < 2) least = entries[seq].cut_min;
       if (!((least >= entries[seq].cut_min && least <= entries[seq].cut_max)
             || (most >= entries[seq].cut_min && most <= entries[seq].cut_max))) begin
         fail($sformatf("lane %0d frame %0d: cut after %0d words, expected %0d to %0d", lane, frame, most,
