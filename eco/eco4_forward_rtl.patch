Bank writes held behind reads of their bank, reads of a held write served from it, and a closing descriptor write that meets a fetch on its way applied to the fetched descriptor

diff -ruN a/rtl/fcp_datapath.sv b/rtl/fcp_datapath.sv
--- a/rtl/fcp_datapath.sv
+++ b/rtl/fcp_datapath.sv
@@ -134,6 +134,8 @@
   logic [2:0]                         read_eof_kind;
   logic                               read_open;
   logic                               read_queued;
+  logic                               read_held;
+  logic [255:0]                       held_data;
 
   fcp_packer #(
     .NUM_LANES (NUM_LANES),
@@ -279,6 +281,8 @@
     .read_eof_kind   (read_eof_kind),
     .read_open       (read_open),
     .read_queued     (read_queued),
+    .read_held       (read_held),
+    .held_data       (held_data),
     .cell_ret_valid  (cell_ret_valid),
     .cell_ret_cell   (cell_ret_cell),
     .rel_valid       (rel_valid),
@@ -313,6 +317,8 @@
     .read_eof_kind (read_eof_kind),
     .read_open     (read_open),
     .read_queued   (read_queued),
+    .read_held     (read_held),
+    .held_data     (held_data),
     .pair_ready    (pair_ready),
     .xbar_valid    (xbar_valid),
     .xbar_data     (xbar_data),
diff -ruN a/rtl/fcp_forward.sv b/rtl/fcp_forward.sv
--- a/rtl/fcp_forward.sv
+++ b/rtl/fcp_forward.sv
@@ -57,6 +57,8 @@
   output logic [2:0]                         read_eof_kind,
   output logic                               read_open,
   output logic                               read_queued,
+  output logic                               read_held,
+  output logic [255:0]                       held_data,
 
   // Freed cells and frames
   output logic                               cell_ret_valid,
@@ -200,6 +202,25 @@
   logic [1:0]                read_bank;
   logic                      read_go;
 
+  // Bank writes held while a read uses their bank
+  logic [1:0]                park_valid;
+  logic [1:0][1:0]           park_bank;
+  logic [1:0][7:0]           park_cell;
+  logic [1:0][255:0]         park_data;
+  logic [1:0]                park_hit;
+  logic                      read_claim;
+  logic                      read_from_park;
+  logic                      park_ok0;
+  logic                      park_ok1;
+  logic                      incoming_ok;
+  logic                      park_full;
+  logic                      write_park0;
+  logic                      write_park1;
+  logic                      write_incoming;
+  logic                      write_valid;
+  logic [1:0]                write_bank;
+  logic [7:0]                write_cell;
+
   // Descriptor reads
   logic                      desc_reread;
   logic [NUM_LANES-1:0]      desc_hot;
@@ -219,6 +240,15 @@
   frame_desc_t               done_desc;
   logic [NUM_LANES-1:0]      done_here;
   logic [NUM_LANES-1:0]      snoop_here;
+  logic [NUM_LANES-1:0]      done_late;
+  logic [NUM_LANES-1:0]      late_valid;
+  logic [NUM_LANES-1:0]      late_valid_next;
+  logic [1:0]                late_count [NUM_LANES];
+  logic [1:0]                late_count_next [NUM_LANES];
+  logic [7:0]                late_last_beat [NUM_LANES];
+  logic [1:0]                late_words [NUM_LANES];
+  logic [2:0]                late_eof [NUM_LANES];
+  frame_desc_t               late_desc [NUM_LANES];
   logic [5:0]                desc_addr_pick;
 
   // Next-cell reads
@@ -283,6 +313,14 @@
     end
   end
 
+  // Keep a closing write that meets a fetch on its way, and complete the fetched descriptor with it, since the
+  // fetch may have read the descriptor before the write
+  always_comb begin
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      done_late[lane] = done_valid && done_data[17:8] != 10'd0 && done_lane == LANE_BITS'(lane) && fetch_ptr[lane] == queue_wr_ptr[lane] && fetch_wait[lane] != 2'd0;
+    end
+  end
+
   assign snoop_desc.head = start_cell;
   assign snoop_desc.sof = start_sof;
   assign snoop_desc.known = 1'b0;
@@ -303,9 +341,88 @@
   assign grant_free = !grant_valid || read_go;
   assign grant_take = grant_free && (grant_request != '0);
 
-  // Read when the bank is not being written and the pair register is free
+  // Find a read of a held write; it takes the held word and leaves its bank free
   assign read_bank = {grant.word[0], grant.word[1]};
-  assign read_go = grant_valid && !(bank_wr_valid && bank_wr_bank == read_bank) && pair_ready[grant.word[0]];
+  assign read_claim = grant_valid && pair_ready[grant.word[0]];
+
+  always_comb begin
+    for (int entry = 0; entry < 2; entry++) begin
+      park_hit[entry] = park_valid[entry] && park_bank[entry] == read_bank && park_cell[entry] == grant.cell_addr;
+    end
+  end
+
+  assign read_from_park = read_claim && park_hit != 2'b00;
+
+  // Give the read its bank and write another bank. A write of the read's bank waits in one of two holding
+  // entries, and only a third write of that bank with both entries waiting on it makes the read wait.
+  assign park_ok0 = park_valid[0] && !(read_claim && !read_from_park && park_bank[0] == read_bank);
+  assign park_ok1 = park_valid[1] && !(read_claim && !read_from_park && park_bank[1] == read_bank);
+  assign incoming_ok = bank_wr_valid && !(read_claim && !read_from_park && bank_wr_bank == read_bank);
+  assign park_full = park_valid == 2'b11 && bank_wr_valid && !park_ok0 && !park_ok1 && !incoming_ok;
+  assign read_go = read_claim && !park_full;
+
+  // Write the word that a read takes from its entry first, then the oldest writable word
+  always_comb begin
+    write_park0 = 1'b0;
+    write_park1 = 1'b0;
+    write_incoming = 1'b0;
+    if (read_from_park && park_hit[0]) begin
+      write_park0 = 1'b1;
+    end else if (read_from_park && park_hit[1]) begin
+      write_park1 = 1'b1;
+    end else if (park_ok0 || park_full) begin
+      write_park0 = 1'b1;
+    end else if (park_ok1) begin
+      write_park1 = 1'b1;
+    end else if (incoming_ok) begin
+      write_incoming = 1'b1;
+    end
+  end
+
+  assign write_valid = write_park0 || write_park1 || write_incoming;
+  assign write_bank = write_park0 ? park_bank[0] : write_park1 ? park_bank[1] : bank_wr_bank;
+  assign write_cell = write_park0 ? park_cell[0] : write_park1 ? park_cell[1] : bank_wr_cell;
+
+  // Keep the unwritten words in order of arrival
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      park_valid <= 2'b00;
+    end else begin
+      case ({park_valid[0] && !write_park0, park_valid[1] && !write_park1, bank_wr_valid && !write_incoming})
+        3'b000:  park_valid <= 2'b00;
+        3'b001,
+        3'b010,
+        3'b100:  park_valid <= 2'b01;
+        default: park_valid <= 2'b11;
+      endcase
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!(park_valid[0] && !write_park0) && park_valid[1] && !write_park1) begin
+      park_bank[0] <= park_bank[1];
+      park_cell[0] <= park_cell[1];
+      park_data[0] <= park_data[1];
+    end else if (!(park_valid[0] && !write_park0) && bank_wr_valid) begin
+      park_bank[0] <= bank_wr_bank;
+      park_cell[0] <= bank_wr_cell;
+      park_data[0] <= bank_wr_data;
+    end
+    if (!(park_valid[0] && !write_park0 && park_valid[1] && !write_park1) && bank_wr_valid) begin
+      park_bank[1] <= bank_wr_bank;
+      park_cell[1] <= bank_wr_cell;
+      park_data[1] <= bank_wr_data;
+    end
+  end
+
+  // Pass a held word to the output stage with its read
+  assign read_held = read_go && read_from_park;
+
+  always_ff @(posedge clk) begin
+    if (read_held) begin
+      held_data <= park_hit[0] ? park_data[0] : park_data[1];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -371,16 +488,16 @@
     end
   end
 
-  // Drive the banks; a write wins and the read tries again next cycle
+  // Drive the banks
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      bank_we[bank] = bank_wr_valid && bank_wr_bank == 2'(bank);
-      bank_ce[bank] = bank_we[bank] || (read_go && read_bank == 2'(bank));
-      bank_addr[bank] = bank_we[bank] ? bank_wr_cell : grant.cell_addr;
+      bank_we[bank] = write_valid && write_bank == 2'(bank);
+      bank_ce[bank] = bank_we[bank] || (read_go && !read_from_park && read_bank == 2'(bank));
+      bank_addr[bank] = bank_we[bank] ? write_cell : grant.cell_addr;
     end
   end
 
-  assign bank_wdata = bank_wr_data;
+  assign bank_wdata = write_park0 ? park_data[0] : write_park1 ? park_data[1] : bank_wr_data;
 
   // Hand the read to the output stage
   assign read_valid = read_go;
@@ -544,6 +661,7 @@
       logic take_ahead;
       logic take_fetch;
       logic take_snoop;
+      logic late_apply;
       logic push;
       logic refilled;
       logic has_word;
@@ -601,7 +719,29 @@
       take_fetch = empty && ahead_count[lane] == 2'd0 && fetch_in;
       take_snoop = empty && ahead_count[lane] == 2'd0 && !fetch_in && snoop;
       refilled = take_ahead || take_fetch || take_snoop;
-      incoming = fetch_in ? desc_in : snoop_desc;
+
+      // Complete a fetched descriptor from a closing write that came while it was on its way
+      late_apply = fetch_in && (done_late[lane] ? fetch_wait[lane] == 2'd1 : late_valid[lane] && late_count[lane] == 2'd1);
+      late_desc[lane] = done_desc;
+      late_desc[lane].last_beat = late_last_beat[lane];
+      late_desc[lane].words = late_words[lane];
+      late_desc[lane].eof = late_eof[lane];
+      incoming = snoop_desc;
+      if (fetch_in) begin
+        incoming = desc_in;
+      end
+      if (late_apply) begin
+        incoming = finish_desc(desc_in, done_late[lane] ? done_desc : late_desc[lane]);
+      end
+      late_valid_next[lane] = late_valid[lane];
+      late_count_next[lane] = late_count[lane] - 2'(fetch_in);
+      if (done_late[lane]) begin
+        late_valid_next[lane] = 1'b1;
+        late_count_next[lane] = fetch_wait[lane] - 2'(fetch_in);
+      end
+      if (late_apply) begin
+        late_valid_next[lane] = 1'b0;
+      end
       loaded = take_ahead ? ahead[lane][0] : incoming;
       if (refilled) begin
         frame_next[lane].valid = 1'b1;
@@ -683,6 +823,12 @@
       frame[lane] <= frame_next[lane];
       ahead[lane][0] <= ahead_next[lane][0];
       ahead[lane][1] <= ahead_next[lane][1];
+      late_count[lane] <= late_count_next[lane];
+      if (done_late[lane]) begin
+        late_last_beat[lane] <= done_desc.last_beat;
+        late_words[lane] <= done_desc.words;
+        late_eof[lane] <= done_desc.eof;
+      end
       if (rst) begin
         frame[lane].valid <= 1'b0;
         frame[lane].next_valid <= 1'b0;
@@ -696,6 +842,7 @@
     if (rst) begin
       eligible <= '0;
       following_eligible <= '0;
+      late_valid <= '0;
       for (int lane = 0; lane < NUM_LANES; lane++) begin
         ahead_count[lane] <= 2'd0;
         fetch_ptr[lane] <= '0;
@@ -704,6 +851,7 @@
     end else begin
       eligible <= eligible_next;
       following_eligible <= following_eligible_next;
+      late_valid <= late_valid_next;
       for (int lane = 0; lane < NUM_LANES; lane++) begin
         ahead_count[lane] <= ahead_count_next[lane];
         fetch_ptr[lane] <= fetch_ptr_next[lane];
diff -ruN a/rtl/fcp_xbar_out.sv b/rtl/fcp_xbar_out.sv
--- a/rtl/fcp_xbar_out.sv
+++ b/rtl/fcp_xbar_out.sv
@@ -23,6 +23,8 @@
   input  logic [2:0]           read_eof_kind,
   input  logic                 read_open,
   input  logic                 read_queued,
+  input  logic                 read_held,
+  input  logic [255:0]         held_data,
   output logic [1:0]           pair_ready,
 
   // Crossbar
@@ -63,6 +65,7 @@
   logic [255:0]     pair_data [2];
   logic             capture_valid;
   logic             capture_pair;
+  logic             capture_held;
   word_info_t       capture_info;
   word_info_t       read_info;
   logic [1:0]       pending;
@@ -125,7 +128,7 @@
   assign read_info.eof_kind = read_eof_kind;
   assign read_info.open = read_open;
 
-  // Capture each pair from the bank last read in it; the macros hold their output between reads
+  // Capture each pair from the bank read in it, or from a held write that the read found, and keep it there
   always_ff @(posedge clk) begin
     if (read_valid && !read_pair) begin
       pair_select[0] <= read_select;
@@ -133,8 +136,16 @@
     if (read_valid && read_pair) begin
       pair_select[1] <= read_select;
     end
-    pair_data[0] <= pair_select[0] ? bank_rdata[1] : bank_rdata[0];
-    pair_data[1] <= pair_select[1] ? bank_rdata[3] : bank_rdata[2];
+    if (capture_valid && !capture_pair && capture_held) begin
+      pair_data[0] <= held_data;
+    end else if (capture_valid && !capture_pair) begin
+      pair_data[0] <= pair_select[0] ? bank_rdata[1] : bank_rdata[0];
+    end
+    if (capture_valid && capture_pair && capture_held) begin
+      pair_data[1] <= held_data;
+    end else if (capture_valid && capture_pair) begin
+      pair_data[1] <= pair_select[1] ? bank_rdata[3] : bank_rdata[2];
+    end
   end
 
   // Move the oldest waiting word into the read-ahead buffer. The buffer takes up to four words but at most four
@@ -215,6 +226,7 @@
 
   always_ff @(posedge clk) begin
     capture_pair <= read_pair;
+    capture_held <= read_held;
     capture_info <= read_info;
     if (capture_valid) begin
       pending_info[capture_pair] <= capture_info;
