Bench runs for a run of one-beat units that meets packer writes of its banks, and short frames of a lane queued behind a backlog

diff -ruN a/tb/fcp_tb.sv b/tb/fcp_tb.sv
--- a/tb/fcp_tb.sv
+++ b/tb/fcp_tb.sv
@@ -1292,6 +1292,8 @@
     u_transmitter.ack_mode = 0;
     queue_fetch_phase();
     deep_lanes_phase();
+    closing_fetch_phase(10, 24, 24, 8);
+    closing_fetch_phase(2, 24, 24, 8);
     final_checks();
   endtask
 
@@ -2709,6 +2711,261 @@
     final_checks();
   endtask
 
+  // Crossbar output at the end of a backlog
+
+  // Count the falls of xbar_valid over one release and report the round that had any
+  task automatic report_release(int round, int falls_before, string where);
+    int falls;
+    falls = u_xbar.continuity_falls - falls_before;
+    if (falls != 0) $display("  round %0d, %s: %0d falls of xbar_valid", round, where, falls);
+  endtask
+
+  // Fail a run whose output fell while a lane had a unit ready
+  task automatic check_continuity(int rounds, int rounds_with_falls);
+    $display("  %0d releases, %0d with a fall: %0d falls of xbar_valid, %0d core cycles", rounds, rounds_with_falls,
+             u_xbar.continuity_falls, u_xbar.continuity_fall_cycles);
+    if (u_xbar.continuity_falls != 0) begin
+      fail($sformatf("xbar_valid fell %0d times for %0d core cycles in all while a lane had a unit ready",
+                     u_xbar.continuity_falls, u_xbar.continuity_fall_cycles));
+    end
+  endtask
+
+  // Lanes 0 to 10 in store-and-forward hold frames whose fifth unit is a one-beat unit: one nine-beat frame on
+  // lanes 1 to 3, 5 to 7 and 8 to 10 (cell word 0, bank 0), frames of 4 and 5 beats on lane 0 (bank 1), and of 2
+  // and 7 beats on lane 4 (bank 3). Lane 14 in cut-through receives a full-size frame, so the packer writes a
+  // bank word every two link cycles in the order banks 0, 2, 1, 3. The held lanes are released together at a
+  // random point of that frame and of the core period.
+  task automatic test_unit_slots(int rounds);
+    lane_allot_t allot;
+    lane_mask_t enable;
+    int frames [LANE_SPAN][$];
+    int rounds_with_falls;
+    for (int lane = 0; lane < lane_count; lane++) begin
+      allot[lane] = lane inside {0, 4, 8} ? 4'd2 : lane <= 10 || lane == 14 ? 4'd1 : 4'd0;
+    end
+    enable = lanes_below(11) | lane_set(NUM_LANES, 14, 1);
+    start_run(1'b0);
+    configure(allot, lane_set(NUM_LANES, 14, 1), enable, 4, 0);
+    link_up();
+    checks_on();
+
+    // build frames of each lane's lengths, two to a variant on lanes 0 and 4
+    for (int variant = 0; variant < 4; variant++) begin
+      for (int lane = 0; lane < 11; lane++) begin
+        if (lane == 0) begin
+          frames[lane].push_back(build_frame(lane, 6 + variant, -1, 3'(variant), EOF_N, END_EOF));
+          frames[lane].push_back(build_frame(lane, 10 + variant, -1, 3'(variant), EOF_T, END_EOF));
+        end else if (lane == 4) begin
+          frames[lane].push_back(build_frame(lane, variant % 2, -1, 3'(variant), EOF_N, END_EOF));
+          frames[lane].push_back(build_frame(lane, 18 + variant, -1, 3'(variant), EOF_T, END_EOF));
+        end else begin
+          frames[lane].push_back(build_frame(lane, 26 + (variant + lane) % 4, -1, 3'(variant), EOF_N, END_EOF));
+        end
+      end
+    end
+
+    u_partner.gap_words = 6;
+    u_xbar.continuity_falls = 0;
+    u_xbar.continuity_fall_cycles = 0;
+    u_xbar.continuity_on = 1'b1;
+    rounds_with_falls = 0;
+    $display("phase: %0d releases of lanes 0 to 10 into a full-size frame on lane 14", rounds);
+    for (int round = 0; round < rounds; round++) begin
+      int driven;
+      int delay_ps;
+      int falls_before;
+      int variant;
+      realtime start;
+
+      // store the backlog behind xbar_lane_ready, then start the full-size frame
+      u_xbar.lane_hold = lanes_below(11);
+      variant = round % 4;
+      for (int lane = 0; lane < 11; lane++) begin
+        if (lane == 0 || lane == 4) begin
+          u_partner.send_ordered(frames[lane][2 * variant], F_BACKLOG);
+          u_partner.send_ordered(frames[lane][2 * variant + 1], F_BACKLOG);
+        end else begin
+          u_partner.send_ordered(frames[lane][variant], F_BACKLOG);
+        end
+      end
+      u_partner.send_ordered(workload_frame(14, WL_FULL, round));
+      while (u_partner.ordered_queue.size() != 0) #10;
+
+      // release at a random bank word of the full-size frame and a random core phase
+      driven = 40 + random_below(240);
+      delay_ps = random_below(2353);
+      wait_mid_frame(driven, 250);
+      #(real'(delay_ps) / 1000.0);
+      falls_before = u_xbar.continuity_falls;
+      u_xbar.lane_hold = '0;
+      start = $realtime;
+      while (backlog_remaining != 0) begin
+        #10;
+        if ($realtime - start > 3000.0) begin
+          fail("stored frames not delivered");
+          break;
+        end
+      end
+      wait_idle();
+      report_release(round, falls_before, $sformatf("released %0d words into the full-size frame and %0d ps later", driven,
+                                                    delay_ps));
+      if (u_xbar.continuity_falls != falls_before) rounds_with_falls++;
+    end
+    u_xbar.continuity_on = 1'b0;
+    check_continuity(rounds, rounds_with_falls);
+    final_checks();
+  endtask
+
+  // Lanes 0 to 10 in store-and-forward, allotment 1, each store a nine-beat frame behind xbar_lane_ready. Lane 14
+  // in cut-through, allotment 4, receives frames of 7 or 8 words as fast as its credit allows, and the held lanes
+  // are released at a random point of that stream and of the core period. While the backlog drains the round robin
+  // gives lane 14 one unit a round, so up to four of its frames wait stored, and they must follow the backlog
+  // without a gap.
+  task automatic test_queued_short(int rounds, int stream_frames);
+    lane_allot_t allot;
+    lane_mask_t enable;
+    int frames [LANE_SPAN][$];
+    int rounds_with_falls;
+    for (int lane = 0; lane < lane_count; lane++) allot[lane] = lane <= 10 ? 4'd1 : lane == 14 ? 4'd4 : 4'd0;
+    enable = lanes_below(11) | lane_set(NUM_LANES, 14, 1);
+    start_run(1'b0);
+    configure(allot, lane_set(NUM_LANES, 14, 1), enable, 4, 0);
+    link_up();
+    checks_on();
+    for (int variant = 0; variant < 4; variant++) begin
+      for (int lane = 0; lane < 11; lane++) begin
+        frames[lane].push_back(build_frame(lane, 26 + (variant + lane) % 4, -1, 3'(variant), EOF_N, END_EOF));
+      end
+    end
+    for (int variant = 0; variant < 8; variant++) begin
+      frames[14].push_back(build_frame(14, variant % 2, -1, 3'(variant % 4), variant % 3 ? EOF_N : EOF_T, END_EOF));
+    end
+
+    u_partner.gap_words = 6;
+    u_xbar.continuity_falls = 0;
+    u_xbar.continuity_fall_cycles = 0;
+    u_xbar.continuity_on = 1'b1;
+    rounds_with_falls = 0;
+    $display("phase: %0d releases of lanes 0 to 10 while lane 14 receives frames of 7 or 8 words", rounds);
+    for (int round = 0; round < rounds; round++) begin
+      int cycles;
+      int delay_ps;
+      int falls_before;
+      realtime start;
+
+      // store the backlog behind xbar_lane_ready, then start the short frames
+      u_xbar.lane_hold = lanes_below(11);
+      for (int lane = 0; lane < 11; lane++) u_partner.send_ordered(frames[lane][(round + lane) % 4], F_BACKLOG);
+      while (u_partner.ordered_queue.size() != 0) #10;
+      wait_lane_sent(10, 3000.0);
+      for (int n = 0; n < stream_frames; n++) u_partner.send(frames[14][(round + n) % 8]);
+
+      // release a random number of link cycles into the stream, at a random core phase
+      cycles = random_below(24);
+      delay_ps = random_below(2353);
+      repeat (cycles) @(posedge tb_link_clk);
+      #(real'(delay_ps) / 1000.0);
+      falls_before = u_xbar.continuity_falls;
+      u_xbar.lane_hold = '0;
+      start = $realtime;
+      while (backlog_remaining != 0) begin
+        #10;
+        if ($realtime - start > 3000.0) begin
+          fail("stored frames not delivered");
+          break;
+        end
+      end
+      wait_idle();
+      report_release(round, falls_before, $sformatf("released %0d link cycles into the short frames and %0d ps later",
+                                                    cycles, delay_ps));
+      if (u_xbar.continuity_falls != falls_before) rounds_with_falls++;
+    end
+    u_xbar.continuity_on = 1'b0;
+    check_continuity(rounds, rounds_with_falls);
+    final_checks();
+  endtask
+
+  // One lane in cut-through with allotment 4 receives short frames back to back while eleven store-and-forward
+  // lanes of allotment 1 drain a backlog, as in queued_short. Its frames queue behind the backlog, so the
+  // forwarder fetches the third frame behind the head, and that frame's closing write often lands while the
+  // fetch is on its way. Then four completed frames of the lane are held and released while the other lanes send,
+  // so that its fetches return among other lanes' descriptor writes. Consecutive frames of the lane differ in
+  // length and EOF kind, so a completion applied to the wrong frame or lane shows at the scoreboard.
+  task automatic closing_fetch_phase(int stream, int rounds, int stream_frames, int held_rounds);
+    lane_allot_t allot;
+    lane_mask_t backlog;
+    int frames [LANE_SPAN][$];
+    int last_backlog;
+    $display("phase: lane %0d in cut-through receives short frames behind a backlog of 11 lanes", stream);
+    backlog = '0;
+    allot = '0;
+    last_backlog = 0;
+    for (int lane = 0; lane < 12; lane++) begin
+      if (lane != stream) begin
+        backlog[lane] = 1'b1;
+        allot[lane] = 4'd1;
+        last_backlog = lane;
+      end
+    end
+    allot[stream] = 4'd4;
+    configure(allot, lane_set(NUM_LANES, stream, 1), backlog | lane_set(NUM_LANES, stream, 1), 4, 0);
+    link_reset_without_ack(0);
+
+    // build the backlog's nine-beat frames and the lane's frames of 7 and 8 words
+    for (int variant = 0; variant < 4; variant++) begin
+      for (int lane = 0; lane < 12; lane++) begin
+        if (backlog[lane]) frames[lane].push_back(build_frame(lane, 26 + (variant + lane) % 4, -1, 3'(variant), EOF_N, END_EOF));
+      end
+    end
+    for (int n = 0; n < 12; n++) begin
+      frames[stream].push_back(build_frame(stream, n % 2, -1, 3'(n % 4), n % 3 == 1 ? EOF_N : EOF_T, END_EOF));
+    end
+
+    u_partner.gap_words = 6;
+    for (int round = 0; round < rounds; round++) begin
+      int cycles;
+      realtime start;
+
+      // store the backlog behind xbar_lane_ready, then start the short frames
+      u_xbar.lane_hold = backlog;
+      for (int lane = 0; lane < 12; lane++) begin
+        if (backlog[lane]) u_partner.send_ordered(frames[lane][(round + lane) % 4], F_BACKLOG);
+      end
+      while (u_partner.ordered_queue.size() != 0) #10;
+      wait_lane_sent(last_backlog, 3000.0);
+      for (int n = 0; n < stream_frames; n++) u_partner.send(frames[stream][(round + n) % 12]);
+
+      // release a random number of link cycles into the stream, at a random core phase
+      cycles = random_below(24);
+      repeat (cycles) @(posedge tb_link_clk);
+      #(real'(random_below(2353)) / 1000.0);
+      u_xbar.lane_hold = '0;
+      start = $realtime;
+      while (backlog_remaining != 0) begin
+        #10;
+        if ($realtime - start > 3000.0) begin
+          fail("stored frames not delivered");
+          break;
+        end
+      end
+      wait_idle();
+    end
+
+    // hold four completed frames of the lane, then release them while the other lanes send
+    for (int round = 0; round < held_rounds; round++) begin
+      u_xbar.lane_hold = lane_set(NUM_LANES, stream, 1);
+      for (int n = 0; n < DESC_DEPTH; n++) u_partner.send(frames[stream][(round + n) % 12]);
+      wait_lane_sent(stream, 3000.0);
+      for (int lane = 0; lane < 12; lane++) begin
+        if (backlog[lane]) u_partner.send(workload_frame(lane, WL_MIN, round));
+      end
+      repeat (20 + random_below(40)) @(posedge tb_core_clk);
+      u_xbar.lane_hold = '0;
+      wait_idle();
+    end
+    u_partner.gap_words = 2;
+  endtask
+
   initial begin
     real period;
     real core_ps;
@@ -2719,7 +2976,10 @@
     if ($value$plusargs("core_ps=%f", core_ps)) core_period = core_ps / 1000.0;
     if (!$value$plusargs("release_ps=%d", release_delay_ps)) release_delay_ps = 0;
     $display("test %s, core_clk period %0.5f ns", test, core_period);
-    if (test inside {"dense_markers", "dense_frames", "unit_backlog", "cut_latency"}) watchdog_ns = 200000.0;
+    if (test inside {"dense_markers", "dense_frames", "unit_backlog", "cut_latency", "unit_slots", "queued_short",
+                   "xbar_stress"}) begin
+      watchdog_ns = 200000.0;
+    end
     if (!load_library()) finish_run();
     fork
       begin
@@ -2934,12 +3194,28 @@
 
   initial begin
     wait (test_ready);
+    if (test == "unit_slots") begin
+      test_unit_slots(120);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "queued_short") begin
+      test_queued_short(40, 24);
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
                        "enable_in_traffic", "dense_markers", "dense_frames", "dense_cuts", "rate_reverse",
-                       "short_frames", "unit_backlog", "cut_latency"})) begin
+                       "short_frames", "unit_backlog", "cut_latency", "unit_slots", "queued_short"})) begin
       fail($sformatf("unknown test %s", test));
       finish_run();
     end
diff -ruN a/tb/fcp_tb_scoreboard.sv b/tb/fcp_tb_scoreboard.sv
--- a/tb/fcp_tb_scoreboard.sv
+++ b/tb/fcp_tb_scoreboard.sv
@@ -339,6 +339,32 @@
     return count;
   endfunction
 
+  // Latest time at which the link can have taken the words of a lane's next unit (two beats, one bank word), or
+  // -1 when the lane has none. A store-and-forward unit waits for its frame's EOF, at most a link cycle after the
+  // last word. A cut-through unit needs only its own words, which follow the SOF four to a link cycle, except the
+  // frame's last unit, which also waits for the EOF. A frame put on the link as raw cycles has no recorded time.
+  function automatic real unit_at_link(int lane);
+    int seq;
+    int beat;
+    int last_word;
+    if (active[lane] && active_seq[lane] >= 0) begin
+      seq = active_seq[lane];
+      beat = beat_index[lane];
+    end else if (delivery_queue[lane].size() != 0) begin
+      seq = delivery_queue[lane][0];
+      beat = 0;
+    end else begin
+      return -1.0;
+    end
+    if (entries[seq].optional) return -1.0;
+    last_word = 8 * (beat / 2) + 7;
+    if (cfg_cut[lane] && last_word < lib_nwords(entries[seq].frame) - 1 && entries[seq].words_driven > last_word) begin
+      return entries[seq].sof_time + link_period() * real'(2 + last_word / 4);
+    end
+    if (entries[seq].sent_complete && entries[seq].last_word_time > 0.0) return entries[seq].last_word_time + link_period();
+    return -1.0;
+  endfunction
+
   function automatic string describe_lane(int lane);
     string text;
     text = "";
diff -ruN a/tb/fcp_tb_xbar.sv b/tb/fcp_tb_xbar.sv
--- a/tb/fcp_tb_xbar.sv
+++ b/tb/fcp_tb_xbar.sv
@@ -51,6 +51,55 @@
   longint cycles = 0;
   longint beats = 0;
 
+  // falls of xbar_valid while a lane has a unit ready
+  bit continuity_on = 1'b0;
+  int continuity_falls = 0;
+  int continuity_fall_cycles = 0;
+  realtime ready_since [NUM_LANES] = '{default: 0.0};
+  int fall_cycles = 0;
+  realtime fall_start = 0.0;
+  string fall_lanes = "";
+
+  // A lane is judged ready once its xbar_lane_ready has been 1 for 12 core cycles and the link took its next unit
+  // 5 link plus 12 core cycles before (23.1 ns at 64GFC and 941.18 ps). These are the interface's cut-through bound
+  // and its core part, which cover the same steps (store, choice, read, output register), so a correct block has
+  // offered a beat by then.
+  task automatic judge_continuity();
+    logic [NUM_LANES-1:0] ready_lanes;
+    string lanes_text;
+    real ready_allowance;
+    real store_allowance;
+    ready_allowance = 12.0 * core_period;
+    store_allowance = 5.0 * link_period() + 12.0 * core_period;
+    ready_lanes = '0;
+    lanes_text = "";
+    if (continuity_on && rst_core_n && !xbar_valid) begin
+      for (int i = 0; i < lane_count; i++) begin
+        real at_link;
+        at_link = unit_at_link(i);
+        if (lane_ready_now[i] && $realtime - ready_since[i] >= ready_allowance && at_link >= 0.0
+            && $realtime - at_link >= store_allowance) begin
+          ready_lanes[i] = 1'b1;
+          lanes_text = {lanes_text, $sformatf(" %0d (unit at the link %0.1f ns before)", i, $realtime - at_link)};
+        end
+      end
+    end
+
+    // a fall runs over consecutive cycles and is reported when it ends
+    if (ready_lanes != '0) begin
+      if (fall_cycles == 0) begin
+        fall_start = $realtime;
+        fall_lanes = lanes_text;
+      end
+      fall_cycles++;
+    end else if (fall_cycles != 0) begin
+      continuity_falls++;
+      continuity_fall_cycles += fall_cycles;
+      $display("  xbar_valid fell at %0.3f ns for %0d core cycles with lanes ready:%s", fall_start, fall_cycles, fall_lanes);
+      fall_cycles = 0;
+    end
+  endtask
+
   task automatic cycle();
     bit ready;
     bit taken;
@@ -58,6 +107,7 @@
     int lane;
     cycles++;
     lane = int'(xbar_lane);
+    judge_continuity();
     beat = {xbar_sof, xbar_eof, xbar_lane, xbar_delim, xbar_words, xbar_data};
 
     // a beat offered holds until taken
@@ -134,6 +184,7 @@
         allowance[i] = xbar_valid && !taken && lane == i;
       end
       if (lane_ready) counting_low[i] = 1'b0;
+      if (lane_ready && !lane_ready_now[i]) ready_since[i] = $realtime;
       lane_ready_now[i] = lane_ready;
     end
     xbar_lane_ready = lane_ready_now;
