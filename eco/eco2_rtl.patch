Read-ahead buffer of three words and four beats with in-range selects, and the free list's latched loaded report (ECO 2)

--- a/rtl/fcp_free_list.sv
+++ b/rtl/fcp_free_list.sv
@@ -26,6 +26,7 @@
 );
 
   logic       loaded;
+  logic       loaded_report;
   logic [7:0] load_addr;
   logic [7:0] head;
   logic [7:0] tail;
@@ -106,6 +107,16 @@
     end
   end
 
-  assign free_list_ready = loaded;
+  // Report the list loaded only once the packer has taken its first cell after the load, so that a lane enabled
+  // from then on finds a cell in the packer at its first beat. The report stays set until a core reset.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      loaded_report <= 1'b0;
+    end else if (cell_take) begin
+      loaded_report <= 1'b1;
+    end
+  end
+
+  assign free_list_ready = loaded_report;
 
 endmodule
--- a/rtl/fcp_xbar_out.sv
+++ b/rtl/fcp_xbar_out.sv
@@ -69,12 +69,24 @@
   word_info_t       pending_info [2];
   logic             pending_older;
 
-  // Read-ahead buffer
-  logic [255:0]     ahead_data [2];
-  word_info_t       ahead_info [2];
-  logic             ahead_write;
-  logic             ahead_read;
+  // Read-ahead buffer. Its entries are written and read through explicit three-way selects on the pointers,
+  // which count 0, 1, 2 and wrap, so that no select reads outside the buffer.
+  logic [255:0]     ahead_data [3];
+  word_info_t       ahead_info [3];
+  logic [1:0]       ahead_write;
+  logic [1:0]       ahead_read;
   logic [1:0]       ahead_count;
+  logic [2:0]       ahead_beats;
+  logic [2:0]       ahead_beats_next;
+  logic [2:0]       move_beats;
+  logic [4:0]       beats_room;
+  logic             move_fits;
+  logic             stay_fits;
+  logic             both_fit;
+  logic             capture_fits;
+  logic [255:0]     move_data;
+  word_info_t       move_info;
+  logic [255:0]     head_data;
   logic             move;
   logic             move_pair;
   logic             pop;
@@ -126,13 +138,54 @@
     pair_data[1] <= pair_select[1] ? bank_rdata[3] : bank_rdata[2];
   end
 
-  // Move the oldest waiting word into the read-ahead buffer
+  // Move the oldest waiting word into the read-ahead buffer. The buffer takes up to three words but at most four
+  // beats, as many as two full words, so frame ends of one beat still leave a word in reserve for a read that slips.
   assign move_pair = pending[1] && (!pending[0] || pending_older);
-  assign move = (pending != 2'b00) && (ahead_count != 2'd2 || pop);
+  assign move_info = move_pair ? pending_info[1] : pending_info[0];
+  assign move_data = move_pair ? pair_data[1] : pair_data[0];
+  assign move_beats = move_info.two ? 3'd2 : 3'd1;
+
+  // Decode from the registered beat count whether it fits in four beats after k more, so that the later terms
+  // (the beat leaving, the sizes of the moving and the captured words, the move itself) only select
+  always_comb begin
+    for (int k = 0; k < 5; k++) begin
+      beats_room[k] = ahead_beats + 3'(k) <= 3'd4;
+    end
+  end
+
+  always_comb begin
+    case ({move_info.two, push})
+      2'b00:   move_fits = beats_room[1];
+      2'b01:   move_fits = beats_room[0];
+      2'b10:   move_fits = beats_room[2];
+      default: move_fits = beats_room[1];
+    endcase
+    case ({capture_info.two, push})
+      2'b00:   stay_fits = beats_room[1];
+      2'b01:   stay_fits = beats_room[0];
+      2'b10:   stay_fits = beats_room[2];
+      default: stay_fits = beats_room[1];
+    endcase
+    case ({move_info.two, capture_info.two, push})
+      3'b000:  both_fit = beats_room[2];
+      3'b001:  both_fit = beats_room[1];
+      3'b010,
+      3'b100:  both_fit = beats_room[3];
+      3'b011,
+      3'b101:  both_fit = beats_room[2];
+      3'b110:  both_fit = beats_room[4];
+      default: both_fit = beats_room[3];
+    endcase
+  end
+
+  assign move = (pending != 2'b00) && (ahead_count != 2'd3 || pop) && move_fits;
 
   // A new read may use a pair only if the word now in it leaves before the new one lands. A word
-  // still being captured there leaves next cycle for sure when nothing older waits and the buffer has room.
+  // still being captured there leaves next cycle for sure when nothing older waits and the buffer has room for it.
   assign ahead_count_next = ahead_count + 2'(move) - 2'(pop);
+  assign ahead_beats_next = ahead_beats + (move ? move_beats : 3'd0) - 3'(push);
+  assign capture_fits = move ? (pop ? ahead_count != 2'd3 : ahead_count != 2'd2) && both_fit
+                             : (pop ? ahead_count != 2'd0 : ahead_count != 2'd3) && stay_fits;
 
   always_comb begin
     for (int pair = 0; pair < 2; pair++) begin
@@ -140,7 +193,7 @@
     end
     for (int pair = 0; pair < 2; pair++) begin
       capturing[pair] = capture_valid && capture_pair == 1'(pair);
-      pair_ready[pair] = !stays[pair] && (!capturing[pair] || (!stays[1 - pair] && ahead_count_next != 2'd2));
+      pair_ready[pair] = !stays[pair] && (!capturing[pair] || (!stays[1 - pair] && capture_fits));
     end
   end
 
@@ -169,31 +222,53 @@
     end
   end
 
-  // Read-ahead buffer of two bank words
+  // Read-ahead buffer of three bank words
   always_ff @(posedge clk) begin
     if (rst) begin
-      ahead_write <= 1'b0;
-      ahead_read <= 1'b0;
+      ahead_write <= 2'd0;
+      ahead_read <= 2'd0;
       ahead_count <= 2'd0;
+      ahead_beats <= 3'd0;
     end else begin
-      ahead_write <= ahead_write ^ move;
-      ahead_read <= ahead_read ^ pop;
+      if (move) begin
+        ahead_write <= ahead_write == 2'd2 ? 2'd0 : ahead_write + 2'd1;
+      end
+      if (pop) begin
+        ahead_read <= ahead_read == 2'd2 ? 2'd0 : ahead_read + 2'd1;
+      end
       ahead_count <= ahead_count_next;
+      ahead_beats <= ahead_beats_next;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (move) begin
-      ahead_data[ahead_write] <= move_pair ? pair_data[1] : pair_data[0];
-      ahead_info[ahead_write] <= pending_info[move_pair];
+    if (move && ahead_write == 2'd0) begin
+      ahead_data[0] <= move_data;
+      ahead_info[0] <= move_info;
+    end
+    if (move && ahead_write == 2'd1) begin
+      ahead_data[1] <= move_data;
+      ahead_info[1] <= move_info;
+    end
+    if (move && ahead_write == 2'd2) begin
+      ahead_data[2] <= move_data;
+      ahead_info[2] <= move_info;
     end
   end
 
+  // The head entry, selected among the three; the pointer never holds 3, which reads entry 2
+  always_comb begin
+    case (ahead_read)
+      2'd0:    begin head_data = ahead_data[0]; head_info = ahead_info[0]; end
+      2'd1:    begin head_data = ahead_data[1]; head_info = ahead_info[1]; end
+      default: begin head_data = ahead_data[2]; head_info = ahead_info[2]; end
+    endcase
+  end
+
   // Serialize the head word. Starting from an idle output, wait one cycle if another word follows, so that
   // the buffer gets a word ahead of the reads and a read that slips does not show at the crossbar. A word
   // of a frame still being written goes at once, because its frame arrives slower than it leaves.
-  assign head_info = ahead_info[ahead_read];
-  assign beat_data = half ? ahead_data[ahead_read][255:128] : ahead_data[ahead_read][127:0];
+  assign beat_data = half ? head_data[255:128] : head_data[127:0];
   assign behind = read_queued || capture_valid || (pending != 2'b00);
   assign start_wait = !xbar_valid && skid_count == 2'd0 && !half && !waited && ahead_count == 2'd1 && behind && !head_info.open;
   assign push = (ahead_count != 2'd0) && skid_ready && !start_wait;
