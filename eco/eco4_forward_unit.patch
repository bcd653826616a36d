Unit tests of reads served from a held write, and counts of held writes and late closing writes

diff -ruN a/tests/unit/datapath/tb_datapath.sv b/tests/unit/datapath/tb_datapath.sv
--- a/tests/unit/datapath/tb_datapath.sv
+++ b/tests/unit/datapath/tb_datapath.sv
@@ -855,6 +855,10 @@
   int cover_reread = 0;
   int cover_start_wait = 0;
   int cover_close = 0;
+  int cover_held = 0;
+  int cover_held_read = 0;
+  int cover_park_full = 0;
+  int cover_late = 0;
 
   always @(negedge clk) begin
     if (!rst) begin
@@ -874,6 +878,10 @@
       end
       cover_start_wait += int'(dut.u_xbar_out.start_wait && dut.u_xbar_out.ahead_count != 2'd0 && dut.u_xbar_out.skid_ready);
       cover_close += int'(dut.u_packer.close_beat);
+      cover_held += int'(dut.bank_wr_valid && !dut.u_forward.write_incoming);
+      cover_held_read += int'(dut.u_forward.read_held);
+      cover_park_full += int'(dut.u_forward.park_full && dut.u_forward.grant_valid);
+      cover_late += $countones(dut.u_forward.done_late);
     end
   end
 
@@ -1154,7 +1162,7 @@
         fail("drop counts");
       end
     end
-    $display("  paths taken: %0d read slips, %0d reads waiting for a pair register, %0d lanes chosen twice running, %0d frames taken at their start, %0d completed by the packer's write, %0d descriptor re-reads, %0d start waits, %0d frames closed at a link reset", cover_slip, cover_pair_wait, cover_same_lane, cover_snoop, cover_done, cover_reread, cover_start_wait, cover_close);
+    $display("  paths taken: %0d writes meeting a read of their bank, %0d reads waiting for a pair register, %0d lanes chosen twice running, %0d frames taken at their start, %0d completed by the packer's write, %0d descriptor re-reads, %0d start waits, %0d frames closed at a link reset, %0d writes held, %0d reads of a held write, %0d reads waiting for a holding entry, %0d closing writes meeting a fetch", cover_slip, cover_pair_wait, cover_same_lane, cover_snoop, cover_done, cover_reread, cover_start_wait, cover_close, cover_held, cover_held_read, cover_park_full, cover_late);
     $display("  most beats of a lane offered after its xbar_lane_ready was sampled 0: %0d (limit %0d)", lane_beats_max, LANE_BEAT_LIMIT);
     $display("  loaded report: set %0d times, once after each core reset, and held for %0d cycles", report_sets, report_cycles);
     if (report_sets != 3) begin
diff -ruN a/tests/unit/datapath/tb_xbar_out.sv b/tests/unit/datapath/tb_xbar_out.sv
--- a/tests/unit/datapath/tb_xbar_out.sv
+++ b/tests/unit/datapath/tb_xbar_out.sv
@@ -23,6 +23,8 @@
   logic [2:0]           read_eof_kind;
   logic                 read_open;
   logic                 read_queued;
+  logic                 read_held;
+  logic [255:0]         held_data;
   logic [1:0]           pair_ready;
   logic                 xbar_valid;
   logic [127:0]         xbar_data;
@@ -76,11 +78,20 @@
     return {32'(unit), 96'h0, 32'(unit), 32'h0, 64'h0, 32'(unit)} ^ {128'h1, 128'h0};
   endfunction
 
+  // Every third read finds its word in a held write when held reads are on
+  bit held_reads = 1'b0;
+
+  assign read_held = read_valid && held_reads && next_unit % 3 == 1;
+
   // Bank model: a read's word is at the bank output in the next cycle and held until the next read
   always_ff @(posedge clk) begin
-    if (read_valid) begin
+    if (read_valid && !read_held) begin
       bank_rdata[{read_pair, read_select}] <= unit_word(next_unit);
     end
+    if (read_held) begin
+      held_data <= unit_word(next_unit);
+      bank_rdata[{read_pair, read_select}] <= ~unit_word(next_unit);
+    end
   end
 
   // Issue one read per cycle where the pair is ready and no write takes the bank
@@ -176,18 +187,20 @@
 
     // Up to two read slots lost in the run of seven one-beat units, at every offset and spacing, must not show
     // at the crossbar. Three and four are run and reported.
-    for (int pattern = 0; pattern < 2; pattern++) begin
-      units = pattern == 0 ? 28 : 22;
-      run_first = pattern == 0 ? 21 : 15;
+    for (int pattern = 0; pattern < 4; pattern++) begin
+      held_reads = pattern >= 2;
+      units = pattern % 2 == 0 ? 28 : 22;
+      run_first = pattern % 2 == 0 ? 21 : 15;
       expected_beats = 0;
       for (int unit = 0; unit < UNITS; unit++) begin
-        unit_two[unit] = pattern == 0 ? (unit % 14) < 7 : unit < 7 || unit == 14;
+        unit_two[unit] = pattern % 2 == 0 ? (unit % 14) < 7 : unit < 7 || unit == 14;
         unit_bank[unit] = unit_two[unit] ? 2'd0 : 2'd2;
         unit_lane[unit] = unit % 7;
         if (unit < units) expected_beats += unit_two[unit] ? 2 : 1;
       end
-      $display("tb_xbar_out: %s", pattern == 0 ? "two runs of seven one-beat units after seven two-beat units"
-                                                : "two runs of seven one-beat units with one two-beat unit between");
+      $display("tb_xbar_out: %s%s", pattern % 2 == 0 ? "two runs of seven one-beat units after seven two-beat units"
+                                                      : "two runs of seven one-beat units with one two-beat unit between",
+               held_reads ? ", every third word from a held write" : "");
       for (int lost = 0; lost <= 4; lost++) begin
         clean = 1'b1;
         for (int spacing = 1; spacing <= 2; spacing++) begin
