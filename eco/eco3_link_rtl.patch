Frame decoder path: two entries per link cycle, short frames counted, idle path bypass

diff -ruN a/rtl/fcp_async_fifo.sv b/rtl/fcp_async_fifo.sv
--- a/rtl/fcp_async_fifo.sv	2026-12-22 05:41:51.103581090 +0000
+++ b/rtl/fcp_async_fifo.sv	2026-12-22 05:42:00.756188479 +0000
@@ -3,7 +3,9 @@
 module fcp_async_fifo #(
   parameter int WIDTH = 8,
   parameter int DEPTH = 8,
-  parameter bit READ_GAP = 1'b0
+  parameter bit READ_GAP = 1'b0,
+  parameter bit PAIRS = 1'b0,
+  parameter int WORD_BITS = PAIRS ? 2 * WIDTH + 1 : WIDTH
 ) (
   input  logic             scan_en,
 
@@ -11,7 +13,7 @@
   input  logic             wclk,
   input  logic             wrst,
   input  logic             wr_valid,
-  input  logic [WIDTH-1:0] wr_data,
+  input  logic [WORD_BITS-1:0] wr_data,
   output logic             wr_full,
 
   // Read side
@@ -40,7 +42,10 @@
   logic               rd_gap;
 
   logic [DEPTH-1:0]   entry_clk;
-  logic [DEPTH-1:0][WIDTH-1:0] storage;
+  logic [DEPTH-1:0][WORD_BITS-1:0] storage;
+  logic [WORD_BITS-1:0] rd_word;
+  logic               rd_advance;
+  logic               rd_second;
 
   // Synchronize each Gray pointer into the other domain
   for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync
@@ -88,7 +93,7 @@
   end
 
   // Advance the read pointer
-  assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, pop};
+  assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, rd_advance};
 
   always_ff @(posedge rclk) begin
     if (rrst) begin
@@ -109,7 +114,7 @@
       .gclk(entry_clk[i])
     );
 
-    logic [WIDTH-1:0] value;
+    logic [WORD_BITS-1:0] value;
 
     always_ff @(posedge entry_clk[i]) begin
       value <= wr_data;
@@ -118,6 +123,25 @@
     assign storage[i] = value;
   end
 
-  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];
+  assign rd_word = storage[rd_bin[ADDR_BITS-1:0]];
+
+  // With PAIRS a word holds one or two entries, the second marked by the top bit, and the reader hands them out
+  // one at a time. The pointer moves on only after the word's last entry.
+  if (PAIRS) begin : g_pairs
+    always_ff @(posedge rclk) begin
+      if (rrst) begin
+        rd_second <= 1'b0;
+      end else if (pop) begin
+        rd_second <= ~rd_second & rd_word[WORD_BITS-1];
+      end
+    end
+
+    assign rd_advance = pop & (rd_second | ~rd_word[WORD_BITS-1]);
+    assign rd_data = rd_second ? rd_word[2*WIDTH-1:WIDTH] : rd_word[WIDTH-1:0];
+  end else begin : g_single
+    assign rd_second = 1'b0;
+    assign rd_advance = pop;
+    assign rd_data = rd_word;
+  end
 
 endmodule
diff -ruN a/rtl/fcp_datapath.sv b/rtl/fcp_datapath.sv
--- a/rtl/fcp_datapath.sv	2026-12-22 05:41:51.102371403 +0000
+++ b/rtl/fcp_datapath.sv	2026-12-22 05:42:11.308325229 +0000
@@ -34,6 +34,7 @@
   output logic                   ev_drop_nobuf,
   output logic                   ev_crc_error,
   output logic                   ev_abort,
+  output logic [3:0]             ev_abort_count,
 
   // Crossbar
   output logic                   xbar_valid,
@@ -162,6 +163,7 @@
     .ev_drop_nobuf      (ev_drop_nobuf),
     .ev_crc_error       (ev_crc_error),
     .ev_abort           (ev_abort),
+    .ev_abort_count     (ev_abort_count),
     .frame_open         (frame_open),
     .bank_wr_valid      (bank_wr_valid),
     .bank_wr_bank       (bank_wr_bank),
diff -ruN a/rtl/fcp_os_decoder.sv b/rtl/fcp_os_decoder.sv
--- a/rtl/fcp_os_decoder.sv	2026-12-22 05:41:51.103474230 +0000
+++ b/rtl/fcp_os_decoder.sv	2026-12-22 05:45:09.069658714 +0000
@@ -23,7 +23,7 @@
   input  logic                      ff_rst,
   input  logic                      ff_full,
   output logic                      ff_valid,
-  output ff_entry_t                 ff_data,
+  output logic [2*FF_ENTRY_BITS:0]  ff_data,
 
   // Primitives for the partner credits, per word slot
   output logic [3:0]                prim_vc_rdy,
@@ -32,7 +32,7 @@
 );
 
   localparam int QUEUE_DEPTH = 8;
-  localparam int CANDIDATES = 10;
+  localparam int CANDIDATES = 11;
   localparam logic [31:0] CRC_RESIDUE = 32'hC704DD7B;
 
   // Input registers
@@ -108,6 +108,8 @@
   logic [2:0][31:0] head_word;
   logic [2:0]      head_count;
   logic            tail_follows;
+  logic [1:0]      middle_count;
+  logic            middle_pair;
 
   // Drop a cycle without word synchronization and cut the open frame before its words
   assign cycle_good = in_valid & in_sync;
@@ -183,18 +185,34 @@
 
   // A new frame's words follow its SOF, so they can only be in slots 1 to 3
   always_comb begin
-    if (head_mask[1]) begin
+    if (head_mask[1] || middle_pair) begin
       head_word[0] = in_data[63:32];
     end else if (head_mask[2]) begin
       head_word[0] = in_data[95:64];
     end else begin
       head_word[0] = in_data[127:96];
     end
-    head_word[1] = (head_mask[1] & head_mask[2]) ? in_data[95:64] : in_data[127:96];
+    head_word[1] = ((head_mask[1] & head_mask[2]) | middle_pair) ? in_data[95:64] : in_data[127:96];
     head_word[2] = in_data[127:96];
     head_count = starts_frame ? ({2'd0, head_mask[1]} + {2'd0, head_mask[2]} + {2'd0, head_mask[3]}) : 3'd0;
   end
 
+  // Find the frames that open and close between the cycle's first and last delimiters. One of two words
+  // (SOF in word 0) holds its lane and is delivered, the shorter ones go to ABORTS alone.
+  assign middle_pair = is_sof[0] & is_data[1] & is_data[2] & is_delim[3];
+
+  always_comb begin
+    middle_count = 2'd0;
+    for (int k = 0; k < 3; k++) begin
+      if (is_sof[k] && (3'(k) < 3'(last_delim))) begin
+        middle_count = middle_count + 2'd1;
+      end
+    end
+    if (middle_pair) begin
+      middle_count = 2'd0;
+    end
+  end
+
   // Tell the assembler whether the next cycle continues the open frame, so that a full beat can leave
   // at once instead of waiting to learn whether it is the last
   assign tail_follows = ~cycle_cut & (|tail_mask);
@@ -215,6 +233,9 @@
   logic [2:0]       sorted_head_count;
   logic [3:0]       sorted_bb_scs;
   logic [3:0][3:0]  sorted_bb_scs_lane;
+  logic [1:0]       sorted_middle;
+  logic             sorted_pair;
+  logic [2:0]       sorted_pair_sof;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -230,6 +251,9 @@
       sorted_head_count <= 3'd0;
       sorted_bb_scs <= '0;
       sorted_bb_scs_lane <= '0;
+      sorted_middle <= 2'd0;
+      sorted_pair <= 1'b0;
+      sorted_pair_sof <= SOF_I3;
     end else begin
       sorted_cut <= cycle_cut;
       sorted_cause <= cycle_cause;
@@ -242,6 +266,9 @@
       sorted_sof_kind <= word_arg[last_delim][2:0];
       sorted_head_count <= head_count;
       sorted_bb_scs <= is_bb_scs;
+      sorted_middle <= middle_count;
+      sorted_pair <= middle_pair;
+      sorted_pair_sof <= word_arg[0][2:0];
       for (int k = 0; k < 4; k++) begin
         sorted_bb_scs_lane[k] <= word_arg[k][3:0];
       end
@@ -479,8 +506,8 @@
     end
   end
 
-  // Deliver no frame too short to hold its lane
-  assign end_words_ok = (open_cut ? frame_words : words_total) >= 3'd3;
+  // Deliver every frame that holds its lane, in frame word 1
+  assign end_words_ok = (open_cut ? frame_words : words_total) >= 3'd2;
   assign end_words_short = (open_cut ? frame_words : words_total) < 3'd7;
 
   // Choose the delivered delimiter
@@ -552,7 +579,18 @@
     out0_first = 1'b0;
     out1_first = 1'b0;
 
-    if (beat0_valid) begin
+    // Send a frame with a bad lane as one entry at its end, since the packer drops it at its first beat
+    if (beat_lane_bad) begin
+      if (last_valid && end_words_ok) begin
+        out0_valid = 1'b1;
+        out0 = last_beat;
+        out0.last = 1'b1;
+        out0.eof = end_eof;
+        out0.crc_ok = end_crc_ok;
+        out0.cut = end_cut_code;
+        out0_first = 1'b1;
+      end
+    end else if (beat0_valid) begin
       out0_valid = 1'b1;
       out0 = beat0;
       out0_first = beat0_first;
@@ -583,7 +621,7 @@
     out1.first = out1_first;
     out1.sof = sof_kind;
 
-    out_maybe_valid = maybe_valid;
+    out_maybe_valid = maybe_valid & ~beat_lane_bad;
     out_maybe_first = (beats == 8'd0);
     out_maybe = '0;
     out_maybe.kind = FF_FRAME;
@@ -604,6 +642,9 @@
   logic                            term_pending;
   ff_entry_t                       term_beat;
   logic [1:0]                      marker_pending;
+  logic [5:0]                      abort_pending;
+  logic [3:0]                      abort_sent;
+  logic                            abort_end;
 
   // Candidates in queue order: pending terminator, pending markers, beats, this cycle's markers
   logic [CANDIDATES-1:0]           candidate_valid;
@@ -620,13 +661,46 @@
   logic [3:0]                      taken_count;
   logic                            queue_pop;
 
-  localparam int AT_TERMINATOR = 0;
-  localparam int AT_WAITING_MARKER = 1;
-  localparam int AT_BEAT0 = 2;
-  localparam int AT_BEAT1 = 3;
-  localparam int AT_MARKER = 4;
-  localparam int AT_BB_SCS = 5;
-  localparam int AT_MAYBE = 9;
+  localparam int AT_ABORTS = 0;
+  localparam int AT_TERMINATOR = 1;
+  localparam int AT_WAITING_MARKER = 2;
+  localparam int AT_BEAT0 = 3;
+  localparam int AT_BEAT1 = 4;
+  localparam int AT_MARKER = 5;
+  localparam int AT_BB_SCS = 6;
+  localparam int AT_MAYBE = 10;
+
+  // A two-word frame inside one cycle fills all four words, so it takes the BB_SCs positions
+  localparam int AT_PAIR_BEAT = AT_BB_SCS;
+  localparam int AT_PAIR_PAD = AT_BB_SCS + 1;
+
+  ff_entry_t pair_beat;
+  ff_entry_t pair_pad;
+  logic      pair_lane_bad;
+  logic      pair_lost;
+
+  assign pair_lane_bad = (sorted_head[1][31:24] >= 8'(NUM_LANES));
+
+  always_comb begin
+    pair_beat = '0;
+    pair_beat.kind = FF_FRAME;
+    pair_beat.lane = sorted_head[1][27:24];
+    pair_beat.bad_lane = pair_lane_bad;
+    pair_beat.first = 1'b1;
+    pair_beat.words = 2'd1;
+    pair_beat.sof = sorted_pair_sof;
+    pair_pad = pair_beat;
+    pair_pad.first = 1'b0;
+    pair_pad.words = 2'd0;
+    pair_pad.last = 1'b1;
+    pair_pad.eof = EOF_A;
+    pair_pad.cut = CUT_EARLY;
+    if (pair_lane_bad) begin
+      pair_beat.last = 1'b1;
+      pair_beat.eof = EOF_A;
+      pair_beat.cut = CUT_EARLY;
+    end
+  end
 
   // Act on the write side reset one cycle late, so that it stays off the long admission paths
   logic ff_rst_seen;
@@ -643,17 +717,22 @@
 
   always_comb begin
     candidate_valid = '0;
+    candidate_valid[AT_ABORTS] = (abort_pending != 6'd0);
     candidate_valid[AT_TERMINATOR] = term_pending;
     candidate_valid[AT_WAITING_MARKER] = (marker_pending != 2'd0);
     candidate_valid[AT_BEAT0] = out0_valid;
     candidate_valid[AT_BEAT1] = out1_valid;
     candidate_valid[AT_MARKER] = sorted_marker;
     candidate_valid[AT_BB_SCS +: 4] = sorted_bb_scs;
+    candidate_valid[AT_PAIR_BEAT] = sorted_bb_scs[0] | sorted_pair;
+    candidate_valid[AT_PAIR_PAD] = sorted_bb_scs[1] | (sorted_pair & ~pair_lane_bad);
     candidate_valid[AT_MAYBE] = out_maybe_valid & tail_follows;
 
     for (int c = 0; c < CANDIDATES; c++) begin
       candidate_entry[c] = '0;
     end
+    candidate_entry[AT_ABORTS].kind = FF_ABORTS;
+    candidate_entry[AT_ABORTS].lane = abort_sent;
     candidate_entry[AT_TERMINATOR] = term_beat;
     candidate_entry[AT_WAITING_MARKER].kind = FF_LR_DONE;
     candidate_entry[AT_BEAT0] = out0;
@@ -663,6 +742,10 @@
       candidate_entry[AT_BB_SCS + k].kind = FF_BB_SCS;
       candidate_entry[AT_BB_SCS + k].lane = sorted_bb_scs_lane[k];
     end
+    if (sorted_pair) begin
+      candidate_entry[AT_PAIR_BEAT] = pair_beat;
+      candidate_entry[AT_PAIR_PAD] = pair_pad;
+    end
     candidate_entry[AT_MAYBE] = out_maybe;
     for (int c = 0; c < CANDIDATES; c++) begin
       candidate_entry[c].data = '0;
@@ -678,7 +761,7 @@
     candidate_taken = '0;
     candidate_rank = '0;
     for (int c = 0; c < CANDIDATES; c++) begin
-      if (c == AT_TERMINATOR || c == AT_WAITING_MARKER) begin
+      if (c == AT_ABORTS || c == AT_TERMINATOR || c == AT_WAITING_MARKER) begin
         candidate_ok[c] = candidate_valid[c] & ~ff_rst_seen;
       end else if (c == AT_BEAT0 || c == AT_BEAT1 || c == AT_MAYBE) begin
         candidate_ok[c] = candidate_valid[c] & ~frame_held_off & ~blocked;
@@ -687,6 +770,10 @@
       end
       candidate_rank[c] = rank;
       candidate_taken[c] = candidate_ok[c] & (rank < queue_space);
+      // Take the two entries of a frame inside one cycle together or not at all
+      if (sorted_pair && c == AT_PAIR_BEAT) begin
+        candidate_taken[c] = candidate_ok[c] & ((rank + {3'd0, candidate_valid[AT_PAIR_PAD]}) < queue_space);
+      end
       if (candidate_ok[c]) begin
         rank = rank + 4'd1;
       end
@@ -702,12 +789,14 @@
   // Drop a frame whose first beat is lost, and end one that lost a later beat with a terminator
   assign lost0 = candidate_valid[AT_BEAT0] & ~frame_held_off & ~candidate_taken[AT_BEAT0];
   assign lost1 = candidate_valid[AT_BEAT1] & ~frame_held_off & ~candidate_taken[AT_BEAT1];
+  assign pair_lost = sorted_pair & ~ff_rst_seen & ~candidate_taken[AT_PAIR_BEAT];
   assign fail_first = (lost0 & out0_first) | (lost1 & out1_first);
   assign fail_later = (lost0 & ~out0_first) | (lost1 & ~out1_first & ~(lost0 & out0_first));
 
   // Write each taken candidate at its rank behind the write pointer
   logic [QUEUE_DEPTH-1:0] slot_write;
   logic [QUEUE_DEPTH-1:0] slot_first_beat;
+  logic [QUEUE_DEPTH-1:0] slot_pair_beat;
   ff_entry_t              slot_entry [QUEUE_DEPTH];
   logic [127:0]           second_data;
 
@@ -719,15 +808,23 @@
     for (int j = 0; j < QUEUE_DEPTH; j++) begin
       slot_write[j] = 1'b0;
       slot_first_beat[j] = 1'b0;
+      slot_pair_beat[j] = 1'b0;
       slot_entry[j] = '0;
       for (int c = 0; c < CANDIDATES; c++) begin
         if (candidate_taken[c] && (candidate_rank[c][2:0] == 3'(3'(j) - queue_wr))) begin
           slot_write[j] = 1'b1;
           slot_first_beat[j] = (c == AT_BEAT0);
+          slot_pair_beat[j] = (c == AT_PAIR_BEAT) & sorted_pair;
           slot_entry[j] = slot_entry[j] | candidate_entry[c];
         end
       end
-      slot_entry[j].data = slot_first_beat[j] ? out0.data : second_data;
+      if (slot_first_beat[j]) begin
+        slot_entry[j].data = out0.data;
+      end else if (slot_pair_beat[j]) begin
+        slot_entry[j].data = {64'h0, sorted_head[1], sorted_head[0]};
+      end else begin
+        slot_entry[j].data = second_data;
+      end
     end
   end
 
@@ -745,10 +842,36 @@
     assign queue[j] = value;
   end
 
-  // Hand the head to the frame FIFO
-  assign queue_pop = (queue_space != 4'(QUEUE_DEPTH)) & ~ff_full & ~ff_rst & ~ff_rst_seen;
+  // Hand up to two entries a cycle to the frame FIFO, the oldest first. An empty queue passes this cycle's
+  // candidates straight on, so an idle path adds no cycle to a frame's first beat.
+  logic [3:0]  queue_count;
+  logic [3:0]  ready_count;
+  logic [1:0]  pop_count;
+  logic        pop_allowed;
+  logic [2:0]  queue_next;
+  ff_entry_t   word_first;
+  ff_entry_t   word_second;
+
+  assign queue_count = 4'(QUEUE_DEPTH) - queue_space;
+  assign ready_count = queue_count + taken_count;
+  assign pop_allowed = ~ff_full & ~ff_rst & ~ff_rst_seen;
+  assign queue_next = queue_rd + 3'd1;
+
+  always_comb begin
+    if (!pop_allowed || ready_count == 4'd0) begin
+      pop_count = 2'd0;
+    end else if (ready_count == 4'd1) begin
+      pop_count = 2'd1;
+    end else begin
+      pop_count = 2'd2;
+    end
+  end
+
+  assign word_first = (queue_count != 4'd0) ? queue[queue_rd] : slot_entry[queue_rd];
+  assign word_second = (queue_count > 4'd1) ? queue[queue_next] : slot_entry[queue_next];
+  assign queue_pop = (pop_count != 2'd0);
   assign ff_valid = queue_pop;
-  assign ff_data = queue[queue_rd];
+  assign ff_data = {pop_count[1], word_second, word_first};
 
   always_ff @(posedge clk) begin
     if (rst || ff_rst_seen) begin
@@ -757,8 +880,22 @@
       queue_space <= 4'(QUEUE_DEPTH);
     end else begin
       queue_wr <= queue_wr + taken_count[2:0];
-      queue_rd <= queue_rd + {2'd0, queue_pop};
-      queue_space <= queue_space - taken_count + {3'd0, queue_pop};
+      queue_rd <= queue_rd + {1'b0, pop_count};
+      queue_space <= queue_space - taken_count + {2'd0, pop_count};
+    end
+  end
+
+  // Collect the frames that end without an entry of their own: those without a lane word, and those whose first
+  // beat found no room. They are sent as one count entry, up to 15 at a time.
+  assign abort_end = last_valid & ~end_words_ok & ~frame_held_off;
+  assign abort_sent = (abort_pending > 6'd15) ? 4'd15 : abort_pending[3:0];
+
+  always_ff @(posedge clk) begin
+    if (rst || ff_rst_seen) begin
+      abort_pending <= 6'd0;
+    end else begin
+      abort_pending <= abort_pending - (candidate_taken[AT_ABORTS] ? {2'd0, abort_sent} : 6'd0)
+                     + {4'd0, sorted_middle} + {5'd0, abort_end} + {5'd0, fail_first} + {5'd0, pair_lost};
     end
   end
 
diff -ruN a/rtl/fcp_packer.sv b/rtl/fcp_packer.sv
--- a/rtl/fcp_packer.sv	2026-12-22 05:41:51.102291833 +0000
+++ b/rtl/fcp_packer.sv	2026-12-22 05:42:11.308809026 +0000
@@ -38,6 +38,7 @@
   output logic                               ev_drop_nobuf,
   output logic                               ev_crc_error,
   output logic                               ev_abort,
+  output logic [3:0]                         ev_abort_count,
   output logic                               frame_open,
 
   // Bank write
@@ -124,6 +125,11 @@
   assign avail_slots = LANE_SLOTS'(credit_avail);
   assign push_ptr_slots = (LANE_SLOTS * PTR_BITS)'(queue_push_ptr);
 
+  // Count the frames that the decoder ended without delivering them
+  logic abort_marker;
+
+  assign abort_marker = ff_valid && !lnk_in_reset && ff_entry.kind == FF_ABORTS;
+
   // Take the FIFO beat, or close an open frame with an empty last beat at a link reset
   assign close_beat = lnk_in_reset && in_frame;
   assign fifo_beat = ff_valid && !lnk_in_reset && ff_entry.kind == FF_FRAME;
@@ -287,6 +293,7 @@
       ev_rx_frame <= 1'b0;
       ev_crc_error <= 1'b0;
       ev_abort <= 1'b0;
+      ev_abort_count <= 4'd0;
     end else begin
       alloc_valid <= beat_first && lane_ok;
       alloc_store <= beat_first && accept;
@@ -296,7 +303,8 @@
       ev_drop_nobuf <= beat_first && lane_ok && enable_slots[lane] && avail_slots[lane] && !room;
       ev_rx_frame <= frame_end && (beat_first ? accept : storing);
       ev_crc_error <= frame_end && (beat_cut == CUT_NONE) && !beat_crc_ok;
-      ev_abort <= frame_end && (beat_cut != CUT_NONE);
+      ev_abort <= (frame_end && (beat_cut != CUT_NONE)) || abort_marker;
+      ev_abort_count <= abort_marker ? ff_entry.lane : 4'd1;
     end
   end
 
diff -ruN a/rtl/fcp_pkg.sv b/rtl/fcp_pkg.sv
--- a/rtl/fcp_pkg.sv	2026-12-22 05:41:51.103213982 +0000
+++ b/rtl/fcp_pkg.sv	2026-12-22 05:42:11.307783213 +0000
@@ -37,6 +37,7 @@
   localparam logic [1:0] FF_FRAME = 2'd0;
   localparam logic [1:0] FF_BB_SCS = 2'd1;
   localparam logic [1:0] FF_LR_DONE = 2'd2;
+  localparam logic [1:0] FF_ABORTS = 2'd3;
 
   // Abort causes carried with an EOFa word
   localparam logic [2:0] CUT_NONE = 3'd0;
diff -ruN a/rtl/fcp_regfile.sv b/rtl/fcp_regfile.sv
--- a/rtl/fcp_regfile.sv	2026-12-22 05:41:51.103418065 +0000
+++ b/rtl/fcp_regfile.sv	2026-12-22 05:42:11.308093795 +0000
@@ -24,6 +24,7 @@
   input  logic                      ev_drop_nobuf,
   input  logic                      ev_crc_error,
   input  logic                      ev_abort,
+  input  logic [3:0]                ev_abort_count,
   input  logic                      ev_bb_scs_recovered,
   input  logic [3:0]                ev_bb_scs_count,
 
@@ -52,6 +53,7 @@
 
   localparam int DEPTH = DESC_ENTRIES / NUM_LANES;
   localparam int COUNTERS = 9;
+  localparam int ABORT_COUNTER = 7;
   localparam int BB_SCS_COUNTER = 8;
 
   // Decode the address
@@ -189,6 +191,8 @@
       write_count[c] = write & page_count & (word == 6'(c));
       if (c == BB_SCS_COUNTER) begin
         count_step[c] = count_event[c] ? {1'b0, ev_bb_scs_count} : 5'd0;
+      end else if (c == ABORT_COUNTER) begin
+        count_step[c] = count_event[c] ? {1'b0, ev_abort_count} : 5'd0;
       end else begin
         count_step[c] = {4'd0, count_event[c]};
       end
diff -ruN a/rtl/fcp_top.sv b/rtl/fcp_top.sv
--- a/rtl/fcp_top.sv	2026-12-22 05:41:51.102417108 +0000
+++ b/rtl/fcp_top.sv	2026-12-22 05:42:57.347954584 +0000
@@ -147,7 +147,7 @@
 
   // Link domain: decoder and frame FIFO write side
   logic                      dec_valid;
-  ff_entry_t                 dec_entry;
+  logic [2*FF_ENTRY_BITS:0]  dec_entry;
   logic                      dec_full;
   logic [3:0]                prim_vc_rdy;
   logic [3:0]                prim_bb_scr;
@@ -183,7 +183,8 @@
   fcp_async_fifo #(
     .WIDTH    (FF_ENTRY_BITS),
     .DEPTH    (8),
-    .READ_GAP (1'b1)
+    .READ_GAP (1'b1),
+    .PAIRS    (1'b1)
   ) u_frame_fifo (
     .scan_en  (scan_en),
     .wclk     (clk_lnk),
@@ -310,6 +311,7 @@
   logic                      ev_drop_nobuf;
   logic                      ev_crc_error;
   logic                      ev_abort;
+  logic [3:0]                ev_abort_count;
   logic [3:0]                bank_ce;
   logic [3:0]                bank_we;
   logic [3:0][7:0]           bank_addr;
@@ -359,6 +361,7 @@
     .ev_drop_nobuf      (ev_drop_nobuf),
     .ev_crc_error       (ev_crc_error),
     .ev_abort           (ev_abort),
+    .ev_abort_count     (ev_abort_count),
     .xbar_valid         (xbar_valid),
     .xbar_data          (xbar_data),
     .xbar_sof           (xbar_sof),
@@ -514,6 +517,7 @@
     .ev_drop_nobuf       (ev_drop_nobuf),
     .ev_crc_error        (ev_crc_error),
     .ev_abort            (ev_abort),
+    .ev_abort_count      (ev_abort_count),
     .ev_bb_scs_recovered (ev_bb_scs_recovered),
     .ev_bb_scs_count     (ev_bb_scs_count),
     .free_list_ready     (free_list_ready),
