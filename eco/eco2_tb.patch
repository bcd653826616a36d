Delayed backlog release, and ENABLE writes at the end of the free list's load and in mid-traffic, bench runs (ECO 2)

--- a/tb/fcp_tb.sv
+++ b/tb/fcp_tb.sv
@@ -65,6 +65,7 @@
   logic [7:0] scan_out = '0;
 
   string test;
+  int release_delay_ps;
   bit activity_running = 1'b0;
   bit test_ready = 1'b0;
   real watchdog_ns = 60000.0;
@@ -557,8 +558,9 @@
     if (ratio < 0.99) fail($sformatf("link words taken per link cycle %0.4f with %0d primitives between frames", ratio, gap));
   endtask
 
-  // Backlog of 48-byte and 176-byte frames released while full-size frames arrive on the top lanes
-  task automatic backlog_round(int full_lanes);
+  // Backlog of 48-byte and 176-byte frames released while full-size frames arrive on the top lanes, delay ns
+  // after a point in the middle of a full-size frame
+  task automatic backlog_round(int full_lanes, real delay = 0.0);
     realtime start;
     int full_frames;
     u_xbar.lane_hold = lanes_below(NUM_LANES - full_lanes);
@@ -576,6 +578,7 @@
     end
     while (u_partner.ordered_queue.size() > full_frames - 1) #10;
     wait_mid_frame(200, 100);
+    if (delay > 0.0) #(delay);
     u_xbar.throughput_arm = 1'b1;
     u_xbar.lane_hold = '0;
     start = $realtime;
@@ -1911,6 +1914,330 @@
     final_checks();
   endtask
 
+  // Read-ahead buffer
+
+  // The workload's stored backlog, released later by delay ns, so that the backlog's last one-beat units meet the
+  // full-size frames' bank writes at another phase. Every backlog lane has its frames stored and its lane ready
+  // until they are delivered, so xbar_valid must not fall in between.
+  task automatic test_backlog_release(int rounds, real delay);
+    start_run(1'b0);
+    configure(allot_pattern(), lane_set(8, 6, 4), '1, 4, 2);
+    link_up();
+    checks_on();
+    u_partner.gap_words = 6;
+    u_xbar.throughput_cycles = 0;
+    u_xbar.throughput_beats = 0;
+    u_xbar.throughput_gaps = 0;
+    $display("phase: stored backlog released %0.3f ns later while full-size frames arrive", delay);
+    for (int round = 0; round < rounds; round++) backlog_round(3, delay);
+    xbar_figure = real'(u_xbar.throughput_beats) / real'(u_xbar.throughput_cycles);
+    $display("  backlog: %0d beats in %0d core cycles, %0d cycles without xbar_valid", u_xbar.throughput_beats,
+             u_xbar.throughput_cycles, u_xbar.throughput_gaps);
+    if (u_xbar.throughput_gaps != 0) begin
+      fail($sformatf("xbar_valid fell for %0d core cycles while backlog lanes had units ready", u_xbar.throughput_gaps));
+    end
+    final_checks();
+  endtask
+
+  // Free list loaded report
+
+  // Bench clock edges in ps. Each clock loop rounds its half periods to whole ps, so the periods are measured.
+  longint core_last_ps = -1;
+  longint core_step_ps = 0;
+  longint link_last_ps = -1;
+  longint link_step_ps = 0;
+  longint mgmt_last_ps = -1;
+  longint mgmt_step_ps = 0;
+
+  // Take $realtime into a variable first, since the sign-off bench's simulator drops its fraction when it is
+  // multiplied within one expression
+  function automatic longint time_ps();
+    real now;
+    now = $realtime;
+    return longint'($rtoi(now * 1000.0 + 0.5));
+  endfunction
+
+  always @(posedge tb_core_clk) begin
+    if (core_last_ps >= 0) core_step_ps = time_ps() - core_last_ps;
+    core_last_ps = time_ps();
+  end
+
+  always @(posedge tb_lnk64_clk) begin
+    if (link_last_ps >= 0) link_step_ps = time_ps() - link_last_ps;
+    link_last_ps = time_ps();
+  end
+
+  always @(posedge tb_mgmt_clk) begin
+    if (mgmt_last_ps >= 0) mgmt_step_ps = time_ps() - mgmt_last_ps;
+    mgmt_last_ps = time_ps();
+  end
+
+  // first edge of a clock after a time
+  function automatic longint edge_after(longint last, longint step, longint at);
+    return last + ((at - last) / step + 1) * step;
+  endfunction
+
+  task automatic wait_until_ps(longint at);
+    if (at > time_ps()) #(real'(at - time_ps()) / 1000.0);
+  endtask
+
+  // Where the block takes an access, a beat and the end of its load, in core cycles after the first core edge
+  // behind an event, as a probe of the block measured them once. The register file takes a write 2 cycles after
+  // the request's mgmt edge, the packer checks a beat 1 cycle after the link edge at which the frame FIFO takes
+  // it, and release 1.2 takes ENABLE from 259 cycles after the release of rst_core_n, when the load ends. The
+  // sweeps step a cycle or more to each side of the point that they aim at.
+  localparam int ACCESS_CYCLES = 2;
+  localparam int BEAT_CYCLES = 1;
+  localparam int LOAD_CYCLES = 259;
+
+  // Link edges from a frame's SOF to the frame FIFO's write of its first beat, and, for a nine-beat frame with a
+  // frame right behind it, of its last beat and of the next frame's first beat
+  localparam int FIRST_BEAT_LINK = 4;
+  localparam int PAIR_LAST_LINK = 12;
+  localparam int PAIR_FIRST_LINK = 13;
+
+  // Bench edge of the core cycle that starts cycles after the first core edge behind an event, or -1 for an event
+  // within 150 ps of a core edge
+  function automatic longint core_cycle(longint at, int cycles);
+    longint next;
+    next = edge_after(core_last_ps, core_step_ps, at);
+    if (next - at < 150 || next - at > core_step_ps - 150) return -1;
+    return next + cycles * core_step_ps;
+  endfunction
+
+  // Plan a round of the load sweep: a request edge and a SOF edge after earliest that put the frame's first beat
+  // beat_after core cycles behind the ENABLE write, and a release of rst_core_n that ends the load write_after
+  // core cycles before the write
+  task automatic plan_load_round(int write_after, int beat_after, longint earliest, output longint release_ps,
+                                 output longint request_ps, output longint sof_ps);
+    longint request;
+    longint sof;
+    longint write;
+    request = edge_after(mgmt_last_ps, mgmt_step_ps, earliest);
+    repeat (64) begin
+      write = core_cycle(request, ACCESS_CYCLES);
+      sof = edge_after(link_last_ps, link_step_ps, request - 40000);
+      repeat (24) begin
+        if (write >= 0 && core_cycle(sof + FIRST_BEAT_LINK * link_step_ps, BEAT_CYCLES) == write + beat_after * core_step_ps) begin
+          request_ps = request;
+          sof_ps = sof;
+          release_ps = write - (LOAD_CYCLES + write_after) * core_step_ps - core_step_ps / 2;
+          return;
+        end
+        sof += link_step_ps;
+      end
+      request += mgmt_step_ps;
+    end
+    fail($sformatf("no request and SOF edges put a first beat %0d core cycles behind the write", beat_after));
+    request_ps = earliest + 400000;
+    sof_ps = request_ps;
+    release_ps = earliest;
+  endtask
+
+  // Plan a round of the traffic sweep: a SOF edge for a nine-beat frame with a minimum frame right behind it, whose
+  // first beat the packer checks two core cycles after the nine-beat frame's last beat, and a request edge that
+  // brings the ENABLE write write_after core cycles after that first beat
+  task automatic plan_traffic_round(int write_after, longint earliest, output longint request_ps, output longint sof_ps);
+    longint request;
+    longint sof;
+    longint write;
+    longint last;
+    longint first;
+    request = edge_after(mgmt_last_ps, mgmt_step_ps, earliest);
+    repeat (64) begin
+      write = core_cycle(request, ACCESS_CYCLES);
+      sof = edge_after(link_last_ps, link_step_ps, request - 60000);
+      repeat (24) begin
+        last = core_cycle(sof + PAIR_LAST_LINK * link_step_ps, BEAT_CYCLES);
+        first = core_cycle(sof + PAIR_FIRST_LINK * link_step_ps, BEAT_CYCLES);
+        if (write >= 0 && last >= 0 && first == last + 2 * core_step_ps && write == first + write_after * core_step_ps) begin
+          request_ps = request;
+          sof_ps = sof;
+          return;
+        end
+        sof += link_step_ps;
+      end
+      request += mgmt_step_ps;
+    end
+    fail($sformatf("no request and SOF edges put the ENABLE write %0d core cycles after the first beat", write_after));
+    request_ps = earliest;
+    sof_ps = earliest;
+  endtask
+
+  // One round of the load sweep: a core reset, a Link Reset by the partner and the lane's allotment of 1 while the
+  // free list loads, then the ENABLE write and a credited minimum frame on the lane as planned
+  task automatic load_round(int round, int lane, int write_after, int beat_after, output bit stored, output bit refused);
+    longint release_ps;
+    longint request_ps;
+    longint sof_ps;
+    logic [31:0] value;
+    int seq;
+    int resets_seen;
+    int disabled;
+    int no_buffer;
+    string when;
+    string write_state;
+    string frame_state;
+    when = $sformatf("round %0d", round);
+    plan_load_round(write_after, beat_after, time_ps() + 450000, release_ps, request_ps, sof_ps);
+    $display("phase: %s, ENABLE on lane %0d written %0d core cycles after the load ends, first beat %0d cycles later",
+             when, lane, write_after, beat_after);
+
+    // reset the core, so that the free list loads again
+    wait_until_ps(release_ps - 150000);
+    credit_checks_on = 1'b0;
+    counter_checks_on = 1'b0;
+    rst_core_n = 1'b0;
+    wait_until_ps(release_ps);
+    rst_core_n = 1'b1;
+    abandon_active();
+    drop_optional();
+    clear_lane_shadow();
+    for (int i = 0; i < counter_count; i++) exp_counter[i] = 0;
+    no_credit_until_link_reset = 1'b1;
+    u_partner.checks_after_link_reset = 1'b1;
+
+    // grant the lane its credit while the free list loads
+    #30;
+    resets_seen = u_partner.link_resets;
+    u_partner.link_reset_state = 1;
+    u_regs.extra_cycles = 8;
+    write_lane(lane, 1'b0, 1'b0, 1, 0);
+    wait_link_reset(resets_seen);
+    wait_lane_credit(lane);
+    if (time_ps() > sof_ps - 2000) fail($sformatf("%s: lane %0d had no credit before its frame", when, lane));
+
+    // send the frame and request the write at their planned edges
+    fork
+      begin
+        wait_until_ps(sof_ps - 1000);
+        seq = entry_count;
+        u_partner.send_urgent(workload_frame(lane, WL_MIN, round), F_OPTIONAL);
+      end
+      begin
+        wait_until_ps(request_ps - 2000);
+        write_lane(lane, 1'b1, 1'b0, 1, 0);
+      end
+    join
+    #400;
+    wait_idle(3000.0);
+
+    // check that the frame was stored, or dropped on the disabled lane, and never for want of a buffer
+    u_regs.read(REG_LANE_CFG + 16'(4 * lane), value);
+    cfg_enable[lane] = value[0];
+    read_counter(CNT_DROP_DISABLED, disabled);
+    read_counter(CNT_DROP_NO_BUFFER, no_buffer);
+    stored = entries[seq].delivered;
+    refused = !value[0];
+    write_state = refused ? "refused" : "taken";
+    frame_state = stored ? "stored" : "dropped";
+    $display("  %s: ENABLE %s, frame %s, DROP_DISABLED %0d, DROP_NO_BUFFER %0d", when, write_state, frame_state, disabled,
+             no_buffer);
+    if (no_buffer != 0) fail($sformatf("%s: credited frame on lane %0d dropped for no buffer with every cell free", when, lane));
+    if (stored && refused) fail($sformatf("%s: frame stored on lane %0d, whose ENABLE write was refused", when, lane));
+    if (int'(stored) + disabled + no_buffer != 1) begin
+      fail($sformatf("%s: frame on lane %0d %s, with DROP_DISABLED %0d and DROP_NO_BUFFER %0d", when, lane, frame_state,
+                     disabled, no_buffer));
+    end
+    if (!stored) exp_counter[CNT_DROP_DISABLED] += disabled;
+    drop_optional();
+    wait_lane_credit(lane);
+  endtask
+
+  // A1: the ENABLE write swept over the core cycles around the end of the free list's load, each with a credited
+  // first beat on the lane 0 to 2 cycles behind it. A frame that meets the write may be stored or dropped on the
+  // disabled lane, but is never dropped for no buffer.
+  task automatic test_enable_at_load(int first, int last);
+    int lane;
+    int stored_count;
+    int refused_count;
+    bit stored;
+    bit refused;
+    lane = 3;
+    start_run(1'b0);
+    stored_count = 0;
+    refused_count = 0;
+    for (int write_after = first; write_after <= last; write_after++) begin
+      for (int beat_after = 0; beat_after < 3; beat_after++) begin
+        load_round(3 * (write_after - first) + beat_after, lane, write_after, beat_after, stored, refused);
+        stored_count += stored;
+        refused_count += refused;
+      end
+    end
+    $display("  %0d frames stored, %0d ENABLE writes refused", stored_count, refused_count);
+    if (stored_count == 0 || refused_count == 0) fail("the sweep did not reach both sides of the end of the ENABLE refusal");
+    counter_checks_on = 1'b1;
+    final_checks();
+  endtask
+
+  // One round of the traffic sweep: the lane disabled, then the frame pair and the ENABLE write as planned
+  task automatic traffic_round(int round, int lane, int pair_frame, int write_after);
+    longint request_ps;
+    longint sof_ps;
+    logic [31:0] value;
+    string when;
+    when = $sformatf("round %0d", round);
+    write_lane(lane, 1'b0, cfg_cut[lane], cfg_allot[lane], cfg_login[lane]);
+    plan_traffic_round(write_after, time_ps() + 100000, request_ps, sof_ps);
+    $display("phase: %s, nine-beat frame on lane %0d, ENABLE on lane %0d written %0d core cycles after the next first beat",
+             when, lib_lane(pair_frame), lane, write_after);
+
+    // send the pair and request the write at their planned edges
+    fork
+      begin
+        wait_until_ps(sof_ps - 1000);
+        u_partner.send_urgent(pair_frame);
+        u_partner.send_ordered(workload_frame(0, WL_MIN, round));
+      end
+      begin
+        wait_until_ps(request_ps - 2000);
+        write_lane(lane, 1'b1, cfg_cut[lane], cfg_allot[lane], cfg_login[lane]);
+      end
+    join
+
+    // check that the write was taken and that the lane's next frame is stored
+    u_regs.read(REG_LANE_CFG + 16'(4 * lane), value);
+    if (!value[0]) fail($sformatf("%s: ENABLE write on lane %0d refused in mid-traffic", when, lane));
+    cfg_enable[lane] = value[0];
+    u_partner.send(workload_frame(lane, WL_48, round), value[0] ? 0 : F_UNREGISTERED, value[0] ? -1 : CNT_DROP_DISABLED);
+    wait_idle(3000.0);
+    wait_lane_credit(lane);
+    wait_lane_credit(0);
+    wait_lane_credit(lib_lane(pair_frame));
+  endtask
+
+  // H1: ENABLE written in mid-traffic while the packer takes new cells two core cycles apart (a nine-beat frame's
+  // last beat opens a cell and the next frame's first beat follows two cycles later), at the cycle of that first
+  // beat and the two after it
+  task automatic test_enable_in_traffic(int pairs);
+    int pair_frames [$];
+    int lane;
+    int round;
+    lane = 7;
+    for (int other = 1; other < lane_count && pair_frames.size() < pairs; other++) begin
+      for (int n = 0; n < 18; n++) begin
+        if (other != lane && lib_nbeats(workload_frame(other, WL_RANDOM, n)) == 9) begin
+          pair_frames.push_back(workload_frame(other, WL_RANDOM, n));
+          break;
+        end
+      end
+    end
+    if (pair_frames.size() != pairs) fail("the library has too few nine-beat frames");
+    start_run(1'b0);
+    configure(allot_pattern(), '0, '1, 4, 0);
+    link_up();
+    checks_on();
+    u_partner.gap_words = 0;
+    round = 0;
+    foreach (pair_frames[k]) begin
+      for (int write_after = 0; write_after < 3; write_after++) begin
+        traffic_round(round, lane, pair_frames[k], write_after);
+        round++;
+      end
+    end
+    final_checks();
+  endtask
+
   initial begin
     real period;
     int core_ps;
@@ -1919,6 +2246,7 @@
 
     // a run's own core period wins over the one appended to every run
     if ($value$plusargs("core_ps=%d", core_ps)) core_period = real'(core_ps) / 1000.0;
+    if (!$value$plusargs("release_ps=%d", release_delay_ps)) release_delay_ps = 0;
     $display("test %s, core_clk period %0.5f ns", test, core_period);
     if (!load_library()) finish_run();
     fork
@@ -2054,10 +2382,35 @@
 
   initial begin
     wait (test_ready);
+    if (test == "backlog_release") begin
+      test_backlog_release(2, real'(release_delay_ps) / 1000.0);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "enable_at_load") begin
+      test_enable_at_load(-1, 4);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test == "enable_in_traffic") begin
+      test_enable_in_traffic(4);
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
     #1;
     if (!(test inside {"workload", "sustained32", "rate_switch", "reset_core", "reset_link", "reset_mgmt", "errors", "oversize",
                        "recovery", "registers", "xbar_stress", "link_reset", "adjacent_bb_scs", "adjacent_link_reset",
-                       "adjacent_first_beats", "grant_race"})) begin
+                       "adjacent_first_beats", "grant_race", "backlog_release", "enable_at_load",
+                       "enable_in_traffic"})) begin
       fail($sformatf("unknown test %s", test));
       finish_run();
     end
