Unit testbench of the free list's loaded report (ECO 2)

--- a/tests/unit/datapath/tb_datapath.sv
+++ b/tests/unit/datapath/tb_datapath.sv
@@ -235,6 +235,7 @@
   bit                hold_injected = 1'b0;
   bit                stop_sending = 1'b0;
   int                stop_at = 0;
+  int                first_gap = 0;
 
   // Stop the frame being sent at a given cycle, as a core reset would
   always @(posedge clk) begin
@@ -330,6 +331,7 @@
     logic       crc_ok;
     logic [2:0] cut;
     int         kind;
+    int         gap;
 
     beats = (words + 3) / 4;
     frame_id = next_frame_id;
@@ -398,7 +400,8 @@
         foreach (frame_beats[beat_index]) begin
           pending_beats.push_back(frame_beats[beat_index]);
         end
-        send_entry(entry, link_gap(rate));
+        gap = link_gap(rate);
+        send_entry(entry, first_gap > 0 ? first_gap : gap);
         first_beat_cycle[frame_id] = entry_cycle;
       end else if (index == 1 && second_gap > 0) begin
         send_entry(entry, second_gap);
@@ -582,6 +585,35 @@
     end
   end
 
+  // The loaded report is set by the first cell taken after a core reset and cleared only by the next reset
+  bit report_expected = 1'b0;
+  int report_sets = 0;
+  int report_cycles = 0;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      report_expected <= 1'b0;
+    end else if (dut.u_free_list.cell_take) begin
+      report_expected <= 1'b1;
+    end
+  end
+
+  always @(negedge clk) begin
+    bit expected;
+    expected = report_expected && !(inject == "report" && cycle == 3000);
+    if (free_list_ready !== expected) begin
+      fail($sformatf("free_list_ready %0b, expected %0b: set by the first cell taken, cleared only by a core reset",
+                     free_list_ready, expected));
+    end
+    if (free_list_ready === 1'b1) begin
+      report_cycles++;
+    end
+  end
+
+  always @(posedge free_list_ready) begin
+    report_sets++;
+  end
+
   // Follow every cell between the free list, the packer and the forwarder
   always @(negedge clk) begin
     if (!rst) begin
@@ -889,6 +921,27 @@
     $display("  core reset: free list reloaded, %0d frames dropped for buffer space in all", count_drop[3]);
   endtask
 
+  // A core reset with the block idle, then a credited first beat in the cycle after the loaded report rises, as
+  // after an ENABLE write in the report's first cycle. The packer must hold a cell by then.
+  task automatic first_beat_after_report();
+    int frame_id;
+    int lane;
+    rst = 1'b1;
+    wait_cycles(10);
+    for (int index = 0; index < 256; index++) begin
+      cell_used[index] = 1'b0;
+    end
+    rst = 1'b0;
+    while (!free_list_ready) begin
+      next_cycle();
+    end
+    first_gap = 2;
+    credited_lane(lane, 1, NUM_LANES - 1);
+    send_credited(lane, 40, 64, 0, 1'b0, 0, frame_id);
+    first_gap = 0;
+    drain("first beat after the loaded report");
+  endtask
+
   // Sequence of phases
   initial begin
     int frame_id;
@@ -925,11 +978,13 @@
       next_cycle();
       loaded_at++;
     end
-    $display("  free list loaded after %0d cycles with %0d cells", loaded_at, free_cells);
+    $display("  free list reported loaded after %0d cycles with %0d free cells", loaded_at, free_cells);
     if (inject == "load") begin
       loaded_at = 0;
     end
-    if (loaded_at < 256 || loaded_at > 258 || free_cells != 9'd256) begin
+
+    // The report waits for the packer's first cell: the load's 256 cycles, the first read of the list and the take
+    if (loaded_at < 259 || loaded_at > 261 || free_cells != 9'd255) begin
       fail("free list load");
     end
     wait_cycles(10);
@@ -1047,6 +1102,7 @@
     // Core reset in mid-traffic, then traffic again
     $display("phase: core reset");
     core_reset();
+    first_beat_after_report();
     for (int index = 0; index < 20; index++) begin
       credited_lane(lane, 0, NUM_LANES - 1);
       send_credited(lane, random_range(7, 300), 64, 0, 1'b0, 0, frame_id);
@@ -1089,6 +1145,10 @@
     end
     $display("  paths taken: %0d read slips, %0d reads waiting for a pair register, %0d lanes chosen twice running, %0d frames taken at their start, %0d completed by the packer's write, %0d descriptor re-reads, %0d start waits, %0d frames closed at a link reset", cover_slip, cover_pair_wait, cover_same_lane, cover_snoop, cover_done, cover_reread, cover_start_wait, cover_close);
     $display("  most beats of a lane offered after its xbar_lane_ready was sampled 0: %0d (limit %0d)", lane_beats_max, LANE_BEAT_LIMIT);
+    $display("  loaded report: set %0d times, once after each core reset, and held for %0d cycles", report_sets, report_cycles);
+    if (report_sets != 3) begin
+      fail("the loaded report was not set once after each of the three core resets");
+    end
     if (lane_beats_max > LANE_BEAT_LIMIT) begin
       fail("lane stop bound");
     end
--- a/tests/unit/datapath/run.sh
+++ b/tests/unit/datapath/run.sh
@@ -67,7 +67,7 @@
 if [[ "$mode" == "faults" ]]; then
   build_config 8
   failed=0
-  for fault in data hold decision double underflow cells throughput latency lane_bound events release load stuck; do
+  for fault in data hold decision double underflow cells throughput latency lane_bound events release load stuck report; do
     echo "injecting fault: $fault"
     if run_config 8 "+inject=$fault" > /dev/null; then
       echo "FAIL the $fault check passed with the fault injected"
