Unit tests: paired frame FIFO words, short frames, count entries and dense traffic

diff -ruN a/tests/unit/datapath/tb_datapath.sv b/tests/unit/datapath/tb_datapath.sv
--- a/tests/unit/datapath/tb_datapath.sv	2026-12-22 05:41:51.107954579 +0000
+++ b/tests/unit/datapath/tb_datapath.sv	2026-12-22 05:46:12.508047848 +0000
@@ -53,6 +53,7 @@
   logic                       ev_drop_nobuf;
   logic                       ev_crc_error;
   logic                       ev_abort;
+  logic [3:0]                 ev_abort_count;
   logic                       xbar_valid;
   logic [127:0]               xbar_data;
   logic                       xbar_sof;
@@ -108,6 +109,7 @@
     .ev_drop_nobuf      (ev_drop_nobuf),
     .ev_crc_error       (ev_crc_error),
     .ev_abort           (ev_abort),
+    .ev_abort_count     (ev_abort_count),
     .xbar_valid         (xbar_valid),
     .xbar_data          (xbar_data),
     .xbar_sof           (xbar_sof),
@@ -303,8 +305,17 @@
     ff_entry_t marker;
     if (random_range(0, 9) == 0) begin
       marker = '0;
-      marker.kind = random_range(0, 1) == 0 ? FF_BB_SCS : FF_LR_DONE;
+      case (random_range(0, 2))
+        0: marker.kind = FF_BB_SCS;
+        1: marker.kind = FF_LR_DONE;
+        default: marker.kind = FF_ABORTS;
+      endcase
       marker.lane = 4'(random_range(0, NUM_LANES - 1));
+      // A count entry stands for 1 to 15 frames that the decoder ended without delivering
+      if (marker.kind == FF_ABORTS) begin
+        marker.lane = 4'(random_range(1, 15));
+        expect_abort += int'(marker.lane);
+      end
       marker.data = {4{random_word()}};
       send_entry(marker, link_gap(rate));
     end
@@ -650,7 +661,7 @@
       count_rx += int'(ev_rx_frame);
       count_tx += int'(ev_tx_frame);
       count_crc += int'(ev_crc_error);
-      count_abort += int'(ev_abort);
+      count_abort += ev_abort ? int'(ev_abort_count) : 0;
       count_drop[0] += int'(ev_drop_lane);
       count_drop[1] += int'(ev_drop_disabled);
       count_drop[2] += int'(ev_drop_uncredited);
diff -ruN a/tests/unit/link/run.sh b/tests/unit/link/run.sh
--- a/tests/unit/link/run.sh	2026-12-22 05:41:51.107310983 +0000
+++ b/tests/unit/link/run.sh	2026-12-22 05:49:26.429143892 +0000
@@ -19,6 +19,7 @@
   rtl/fcp_async_fifo.sv rtl/fcp_cfg_cross.sv
   tests/unit/link/tb_crc32.sv tests/unit/link/tb_os_decoder.sv tests/unit/link/tb_partner_credit.sv
   tests/unit/link/tb_rdy_out.sv tests/unit/link/tb_cfg_cross.sv tests/unit/link/tb_async_fifo.sv
+  tests/unit/link/tb_frame_pairs.sv
   tests/unit/link/tb_link_unit.sv"
 
 cd "$root"
@@ -51,7 +52,7 @@
   exit 1
 fi
 for test in tb_crc32 tb_os_decoder tb_partner_credit tb_rdy_out tb_cfg_cross "tb_async_fifo frame" \
-    "tb_async_fifo credit request" tb_link_unit; do
+    "tb_async_fifo credit request" tb_frame_pairs tb_link_unit; do
   if ! grep -q "^PASS $test" "$build/run.log"; then
     echo "FAIL run.sh: no PASS line from $test"
     exit 1
diff -ruN a/tests/unit/link/tb_frame_pairs.sv b/tests/unit/link/tb_frame_pairs.sv
--- a/tests/unit/link/tb_frame_pairs.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/link/tb_frame_pairs.sv	2026-12-22 05:49:56.500239863 +0000
@@ -0,0 +1,122 @@
+// Paired frame FIFO unit test
+
+`timescale 1ns / 1ps
+
+module tb_frame_pairs (
+  output logic finished,
+  output logic failed
+);
+
+  localparam int WIDTH = 16;
+  localparam int DEPTH = 8;
+
+  logic             wclk;
+  logic             rclk;
+  logic             wrst;
+  logic             rrst;
+  logic             wr_valid;
+  logic [2*WIDTH:0] wr_data;
+  logic             wr_full;
+  logic             rd_valid;
+  logic [WIDTH-1:0] rd_data;
+
+  int errors;
+  int written;
+  int read;
+  int pairs;
+  int last_pop;
+  int core_cycle;
+
+  fcp_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .READ_GAP(1'b1), .PAIRS(1'b1)) dut (
+    .scan_en  (1'b0),
+    .wclk     (wclk),
+    .wrst     (wrst),
+    .wr_valid (wr_valid),
+    .wr_data  (wr_data),
+    .wr_full  (wr_full),
+    .rclk     (rclk),
+    .rrst     (rrst),
+    .rd_valid (rd_valid),
+    .rd_data  (rd_data),
+    .rd_pop   (rd_valid)
+  );
+
+  // Run the link at 425 MHz and the core at 1,062.5 MHz
+  initial begin
+    wclk = 1'b0;
+    forever #1.1765 wclk = ~wclk;
+  end
+
+  initial begin
+    rclk = 1'b0;
+    forever #0.4706 rclk = ~rclk;
+  end
+
+  // Write one or two numbered entries per link cycle while there is room
+  always @(posedge wclk) begin
+    if (wr_valid && !wr_full) begin
+      written += 1 + int'(wr_data[2*WIDTH]);
+    end
+  end
+
+  always @(negedge wclk) begin
+    if (wrst) begin
+      wr_valid = 1'b0;
+    end else begin
+      wr_valid = ($urandom % 8 != 0);
+      wr_data[2*WIDTH] = ($urandom % 4 != 0);
+      wr_data[WIDTH-1:0] = WIDTH'(written);
+      wr_data[2*WIDTH-1:WIDTH] = WIDTH'(written + 1);
+    end
+  end
+
+  // Check the order and that no entry follows another in the next core cycle
+  always @(posedge rclk) begin
+    core_cycle <= core_cycle + 1;
+    if (!rrst && rd_valid) begin
+      if (rd_data != WIDTH'(read)) begin
+        if (errors < 10) begin
+          $display("tb_frame_pairs: entry %0d read as %0d", read, rd_data);
+        end
+        errors++;
+      end
+      if (core_cycle - last_pop < 2) begin
+        $display("tb_frame_pairs: entries read in adjacent core cycles at %0d", core_cycle);
+        errors++;
+      end
+      pairs += int'(dut.rd_second);
+      last_pop <= core_cycle;
+      read++;
+    end
+  end
+
+  initial begin
+    finished = 1'b0;
+    failed = 1'b0;
+    errors = 0;
+    written = 0;
+    read = 0;
+    pairs = 0;
+    last_pop = -10;
+    core_cycle = 0;
+    wr_valid = 1'b0;
+    wr_data = '0;
+    wrst = 1'b1;
+    rrst = 1'b1;
+    #40;
+    wrst = 1'b0;
+    rrst = 1'b0;
+    #20000;
+    wrst = 1'b1;
+    #20;
+    if (read < written - 2 * DEPTH || pairs == 0) begin
+      $display("tb_frame_pairs: %0d entries written, %0d read, %0d second entries", written, read, pairs);
+      errors++;
+    end
+    failed = (errors != 0);
+    $display("%s tb_frame_pairs (%0d entries written, %0d read, %0d as second entries, %0d errors)",
+             failed ? "FAIL" : "PASS", written, read, pairs, errors);
+    finished = 1'b1;
+  end
+
+endmodule
diff -ruN a/tests/unit/link/tb_link_unit.sv b/tests/unit/link/tb_link_unit.sv
--- a/tests/unit/link/tb_link_unit.sv	2026-12-22 05:41:51.107454572 +0000
+++ b/tests/unit/link/tb_link_unit.sv	2026-12-22 05:49:26.428512489 +0000
@@ -6,7 +6,7 @@
 
   import fcp_pkg::*;
 
-  localparam int TESTS = 7;
+  localparam int TESTS = 8;
 
   logic [TESTS-1:0] finished;
   logic [TESTS-1:0] failed;
@@ -36,6 +36,8 @@
     .NAME("credit request")
   ) u_request_fifo (.finished(finished[6]), .failed(failed[6]));
 
+  tb_frame_pairs u_frame_pairs (.finished(finished[7]), .failed(failed[7]));
+
   // Stop when every test has finished, or at the time limit
   initial begin
     fork
diff -ruN a/tests/unit/link/tb_os_decoder.sv b/tests/unit/link/tb_os_decoder.sv
--- a/tests/unit/link/tb_os_decoder.sv	2026-12-22 05:41:51.107534502 +0000
+++ b/tests/unit/link/tb_os_decoder.sv	2026-12-22 05:45:34.448909452 +0000
@@ -58,7 +58,7 @@
   logic ff_rst;
   logic ff_full;
   logic ff_valid;
-  ff_entry_t ff_data;
+  logic [2*FF_ENTRY_BITS:0] ff_data;
   logic [3:0] prim_vc_rdy;
   logic [3:0] prim_bb_scr;
   logic [3:0][LANE_BITS-1:0] prim_lane;
@@ -92,6 +92,7 @@
     bit [31:0] m_words[$];
     bit [2:0]  m_sof;
     int        m_frames;
+    int        m_aborts;
 
     // Software CRC, bit 31 of each word first
     function bit [31:0] crc_word(bit [31:0] crc, bit [31:0] word);
@@ -274,7 +275,8 @@
 
       m_open = 1'b0;
       count = m_words.size();
-      if (count < 3) begin
+      if (count < 2) begin
+        m_aborts++;
         return;
       end
       crc = 32'hFFFFFFFF;
@@ -299,6 +301,22 @@
         code = CUT_NONE;
       end
       lane = m_words[1][31:24];
+      if (lane >= 8'(NUM_LANES)) begin
+        item.entry = '0;
+        item.entry.kind = FF_FRAME;
+        item.entry.lane = lane[3:0];
+        item.entry.bad_lane = 1'b1;
+        item.entry.first = 1'b1;
+        item.entry.last = 1'b1;
+        item.entry.sof = m_sof;
+        item.entry.eof = eof;
+        item.entry.crc_ok = crc_ok;
+        item.entry.cut = code;
+        item.frames_before = m_frames;
+        expect_beats.push_back(item);
+        m_frames++;
+        return;
+      end
       beats = (count + 3) / 4;
       for (int b = 0; b < beats; b++) begin
         item.entry = '0;
@@ -350,6 +368,7 @@
       prim_t prim;
       m_open = 1'b0;
       m_frames = 0;
+      m_aborts = 0;
       m_words.delete();
       foreach (cycles[c]) begin
         if (cycles[c].rate_toggle && m_open) begin
@@ -451,7 +470,10 @@
   function automatic bit entry_match(ff_entry_t got, ff_entry_t want);
     bit match;
     match = (got.kind == want.kind) && (got.lane == want.lane);
-    if (want.kind == FF_FRAME) begin
+    if (want.kind == FF_FRAME && want.bad_lane) begin
+      match &= (got.bad_lane == want.bad_lane) && (got.first == want.first) && (got.last == want.last);
+      match &= (got.sof == want.sof) && (got.eof == want.eof) && (got.crc_ok == want.crc_ok) && (got.cut == want.cut);
+    end else if (want.kind == FF_FRAME) begin
       match &= (got.bad_lane == want.bad_lane) && (got.first == want.first) && (got.last == want.last);
       match &= (got.words == want.words) && (got.sof == want.sof) && (got.eof == want.eof);
       match &= (got.crc_ok == want.crc_ok) && (got.cut == want.cut);
@@ -462,17 +484,35 @@
     return match;
   endfunction
 
+  // Split each FIFO word into its one or two entries
+  int aborts_seen;
+  int pairs_seen;
+
   always @(posedge clk) begin
     if (ff_valid) begin
+      check_entry(ff_data[FF_ENTRY_BITS-1:0]);
+      if (ff_data[2*FF_ENTRY_BITS]) begin
+        pairs_seen++;
+        check_entry(ff_data[2*FF_ENTRY_BITS-1:FF_ENTRY_BITS]);
+      end
+    end
+  end
+
+  function automatic void check_entry(ff_entry_t entry);
+    begin
       write_edges.push_back(edge_count);
-      if (check_exact && ff_data.kind == FF_FRAME) begin
+      if (entry.kind == FF_ABORTS) begin
+        aborts_seen += int'(entry.lane);
+        return;
+      end
+      if (check_exact && entry.kind == FF_FRAME) begin
         if (stream.expect_beats.size() == 0) begin
-          $display("tb_os_decoder: unexpected beat %s", show(ff_data));
+          $display("tb_os_decoder: unexpected beat %s", show(entry));
           errors++;
         end else begin
-          if (!entry_match(ff_data, stream.expect_beats[0].entry)) begin
+          if (!entry_match(entry, stream.expect_beats[0].entry)) begin
             if (errors < 10) begin
-              $display("tb_os_decoder: beat %0d differs\n  got  %s\n  want %s", beats_seen, show(ff_data),
+              $display("tb_os_decoder: beat %0d differs\n  got  %s\n  want %s", beats_seen, show(entry),
                        show(stream.expect_beats[0].entry));
             end
             errors++;
@@ -480,19 +520,19 @@
           void'(stream.expect_beats.pop_front());
         end
         beats_seen++;
-        if (ff_data.last) begin
+        if (entry.last) begin
           frames_seen++;
         end
       end
-      if (check_exact && ff_data.kind != FF_FRAME) begin
+      if (check_exact && entry.kind != FF_FRAME) begin
         if (stream.expect_markers.size() == 0) begin
-          $display("tb_os_decoder: unexpected marker %s", show(ff_data));
+          $display("tb_os_decoder: unexpected marker %s", show(entry));
           errors++;
         end else begin
-          if (!entry_match(ff_data, stream.expect_markers[0].entry)
+          if (!entry_match(entry, stream.expect_markers[0].entry)
               || frames_seen != stream.expect_markers[0].frames_before) begin
             $display("tb_os_decoder: marker %0d differs (after %0d frames, want %0d)\n  got  %s\n  want %s",
-                     markers_seen, frames_seen, stream.expect_markers[0].frames_before, show(ff_data),
+                     markers_seen, frames_seen, stream.expect_markers[0].frames_before, show(entry),
                      show(stream.expect_markers[0].entry));
             errors++;
           end
@@ -501,27 +541,27 @@
         markers_seen++;
       end
       if (check_shape) begin
-        if (ff_data.kind == FF_FRAME) begin
-          if (ff_data.first == shape_open) begin
-            $display("tb_os_decoder: beat with first %0b breaks frame order", ff_data.first);
+        if (entry.kind == FF_FRAME) begin
+          if (entry.first == shape_open) begin
+            $display("tb_os_decoder: beat with first %0b breaks frame order", entry.first);
             errors++;
           end
-          shape_open = ~ff_data.last;
+          shape_open = ~entry.last;
           beats_seen++;
-          frames_seen += int'(ff_data.last);
+          frames_seen += int'(entry.last);
         end else begin
           markers_seen++;
           if (shape_open) begin
             $display("tb_os_decoder: marker inside a frame");
             errors++;
           end
-          if (ff_data.kind == FF_LR_DONE) begin
+          if (entry.kind == FF_LR_DONE) begin
             lr_seen++;
           end
         end
       end
     end
-  end
+  endfunction
 
   // Compare the primitives handed to the partner credits, in word order
   always @(posedge clk) begin
@@ -577,10 +617,11 @@
   endtask
 
   // Build the stimulus of one case
-  localparam int CASES = 9;
+  localparam int CASES = 10;
   localparam int CASE_LATENCY = 6;
   localparam int CASE_STALLS = 7;
   localparam int CASE_FIFO_RESET = 8;
+  localparam int CASE_DENSE = 9;
 
   function automatic string build_case(int index);
     int length;
@@ -704,6 +745,37 @@
         end
         return "FIFO stalls";
       end
+      CASE_DENSE: begin
+        // Frames of 7 to 12 words back to back with a BB_SCs between them, then with no fill word at all
+        for (int i = 0; i < 120; i++) begin
+          stream.add_frame(7 + i % 6, 1'b1, 8'(i % 8), 3'd1, 3'd0);
+          stream.add_word(1'b1, stream.make_os(OS_BB_SCS, 8'(i % 8)));
+        end
+        for (int i = 0; i < 60; i++) begin
+          stream.add_frame(9, 1'b1, 8'(i % 8), 3'd1, 3'd0);
+        end
+        // Frames of a bad lane cut by an IDLE after 3 to 5 words
+        for (int i = 0; i < 60; i++) begin
+          stream.add_word(1'b1, stream.make_os(OS_SOF, 8'd1));
+          for (int w = 0; w < 3 + i % 3; w++) begin
+            stream.add_word(1'b0, (w == 1) ? {8'(NUM_LANES + i % 4), 24'($urandom)} : $urandom);
+          end
+          stream.add_word(1'b1, stream.make_os(OS_IDLE, 8'd0));
+        end
+        // Runs of SOFs and of one-word and two-word frames cut by the next SOF
+        for (int i = 0; i < 40; i++) begin
+          stream.add_word(1'b1, stream.make_os(OS_SOF, 8'd1));
+        end
+        for (int i = 0; i < 60; i++) begin
+          stream.add_word(1'b1, stream.make_os(OS_SOF, 8'd1));
+          stream.add_word(1'b0, {8'(i % 12), 24'($urandom)});
+          if (i % 2 == 1) begin
+            stream.add_word(1'b0, {8'(i % 12), 24'($urandom)});
+          end
+        end
+        stream.add_between(4);
+        return "dense frames and markers";
+      end
       default: begin
         // Write side reset in mid-frame
         for (int i = 0; i < 40; i++) begin
@@ -777,10 +849,12 @@
       markers_seen = 0;
       prims_seen = 0;
       lr_seen = 0;
+      aborts_seen = 0;
+      pairs_seen = 0;
       shape_open = 1'b0;
       write_edges.delete();
-      check_exact = (index < CASE_STALLS);
-      check_shape = (index >= CASE_STALLS);
+      check_exact = (index < CASE_STALLS) || (index == CASE_DENSE);
+      check_shape = (index == CASE_STALLS) || (index == CASE_FIFO_RESET);
       name = build_case(index);
       stream.pack((index == 1) ? 10 : (index == 4) ? 10 : (index == 5) ? 15 : 0);
       stream.run_model();
@@ -810,11 +884,25 @@
         end else begin
           $display("tb_os_decoder: second beat written %0d link cycles after the edge that took its SOF",
                    write_edges[1] - sof_edge);
-          if (write_edges[1] - sof_edge > 5) begin
+          if (write_edges[1] - sof_edge > 4) begin
             errors++;
           end
         end
       end
+      if (check_exact && aborts_seen != stream.m_aborts) begin
+        $display("tb_os_decoder: %s: %0d frames counted as aborted, want %0d", name, aborts_seen, stream.m_aborts);
+        errors++;
+      end
+      if (index == CASE_DENSE && pairs_seen == 0) begin
+        $display("tb_os_decoder: %s: no FIFO word carried two entries", name);
+        errors++;
+      end
+      // Under stalls a frame may be cut or counted, but every frame must show up as one or the other
+      if (index == CASE_STALLS && frames_seen + aborts_seen != stream.m_frames + stream.m_aborts) begin
+        $display("tb_os_decoder: %s: %0d frames delivered and %0d counted, want %0d in all", name, frames_seen,
+                 aborts_seen, stream.m_frames + stream.m_aborts);
+        errors++;
+      end
       if (index == CASE_STALLS && lr_seen != 12) begin
         $display("tb_os_decoder: %0d of 12 completion markers arrived", lr_seen);
         errors++;
@@ -823,8 +911,8 @@
         $display("tb_os_decoder: a frame was left open");
         errors++;
       end
-      $display("tb_os_decoder: %s: %0d frames, %0d beats, %0d markers, %0d primitives, errors so far %0d", name,
-               frames_seen, beats_seen, markers_seen, prims_seen, errors);
+      $display("tb_os_decoder: %s: %0d frames, %0d beats, %0d markers, %0d aborted, %0d paired words, %0d primitives, errors so far %0d",
+               name, frames_seen, beats_seen, markers_seen, aborts_seen, pairs_seen, prims_seen, errors);
     end
 
     failed = (errors != 0);

The register unit bench steps ABORTS by the count that comes with each event
--- a/tests/unit/control/tb_regs.sv
+++ b/tests/unit/control/tb_regs.sv
@@ -73,6 +73,7 @@
   logic                      ev_drop_nobuf = 1'b0;
   logic                      ev_crc_error = 1'b0;
   logic                      ev_abort = 1'b0;
+  logic [3:0]                ev_abort_count = '0;
   logic                      ev_bb_scs_recovered = 1'b0;
   logic [3:0]                ev_bb_scs_count = '0;
   logic                      free_list_ready = 1'b0;
@@ -147,6 +148,7 @@
     .ev_drop_nobuf       (ev_drop_nobuf),
     .ev_crc_error        (ev_crc_error),
     .ev_abort            (ev_abort),
+    .ev_abort_count      (ev_abort_count),
     .ev_bb_scs_recovered (ev_bb_scs_recovered),
     .ev_bb_scs_count     (ev_bb_scs_count),
     .free_list_ready     (free_list_ready),
@@ -504,16 +506,20 @@
     int counts[COUNTERS];
     int most;
     int bb_sum;
+    int abort_sum;
     logic [3:0] step;
+    logic [3:0] abort_step;
     $display("test counters");
     for (int c = 0; c < COUNTERS; c++) begin
       counts[c] = $urandom_range(1, 300);
     end
     most = 300;
     bb_sum = 0;
+    abort_sum = 0;
     for (int n = 0; n < most; n++) begin
       @(negedge core_clk);
       step = 4'($urandom_range(0, 15));
+      abort_step = 4'($urandom_range(1, 15));
       ev_rx_frame = n < counts[0];
       ev_tx_frame = n < counts[1];
       ev_drop_lane = n < counts[2];
@@ -522,17 +528,23 @@
       ev_drop_nobuf = n < counts[5];
       ev_crc_error = n < counts[6];
       ev_abort = n < counts[7];
+      ev_abort_count = abort_step;
       ev_bb_scs_recovered = n < counts[8];
       ev_bb_scs_count = step;
+      if (n < counts[7]) begin
+        abort_sum += abort_step;
+      end
       if (n < counts[8]) begin
         bb_sum += step;
       end
     end
     @(negedge core_clk);
     clear_events();
-    for (int c = 0; c < 8; c++) begin
+    // ABORTS steps by the count that comes with each event
+    for (int c = 0; c < 7; c++) begin
       expect_reg(16'h0300 + 16'(4 * c), 32'(counts[c]), $sformatf("counter %0d", c));
     end
+    expect_reg(16'h031C, 32'(abort_sum > 16'hFFFF ? 16'hFFFF : abort_sum), "ABORTS");
     expect_reg(16'h0320, 32'(bb_sum), "BB_SCS_RECOVERED");
 
     // Saturate every counter
@@ -570,6 +582,7 @@
     ev_drop_nobuf = value;
     ev_crc_error = value;
     ev_abort = value;
+    ev_abort_count = value ? 4'd1 : 4'd0;
     ev_bb_scs_recovered = value;
     ev_bb_scs_count = count;
   endtask
