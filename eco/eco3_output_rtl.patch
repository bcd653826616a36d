Crossbar output read-ahead buffer of four words and at most four beats

--- a/rtl/fcp_xbar_out.sv
+++ b/rtl/fcp_xbar_out.sv
@@ -69,13 +69,12 @@
   word_info_t       pending_info [2];
   logic             pending_older;
 
-  // Read-ahead buffer. Its entries are written and read through explicit three-way selects on the pointers,
-  // which count 0, 1, 2 and wrap, so that no select reads outside the buffer.
-  logic [255:0]     ahead_data [3];
-  word_info_t       ahead_info [3];
+  // Read-ahead buffer. Its entries are written and read through explicit four-way selects on the pointers.
+  logic [255:0]     ahead_data [4];
+  word_info_t       ahead_info [4];
   logic [1:0]       ahead_write;
   logic [1:0]       ahead_read;
-  logic [1:0]       ahead_count;
+  logic [2:0]       ahead_count;
   logic [2:0]       ahead_beats;
   logic [2:0]       ahead_beats_next;
   logic [2:0]       move_beats;
@@ -90,7 +89,7 @@
   logic             move;
   logic             move_pair;
   logic             pop;
-  logic [1:0]       ahead_count_next;
+  logic [2:0]       ahead_count_next;
   logic [1:0]       stays;
   logic [1:0]       capturing;
 
@@ -138,8 +137,9 @@
     pair_data[1] <= pair_select[1] ? bank_rdata[3] : bank_rdata[2];
   end
 
-  // Move the oldest waiting word into the read-ahead buffer. The buffer takes up to three words but at most four
-  // beats, as many as two full words, so frame ends of one beat still leave a word in reserve for a read that slips.
+  // Move the oldest waiting word into the read-ahead buffer. The buffer takes up to four words but at most four
+  // beats, as many as two full words, so that a run of one-beat frame ends keeps up to four words in reserve for
+  // reads that lose their slot to a bank write.
   assign move_pair = pending[1] && (!pending[0] || pending_older);
   assign move_info = move_pair ? pending_info[1] : pending_info[0];
   assign move_data = move_pair ? pair_data[1] : pair_data[0];
@@ -178,14 +178,14 @@
     endcase
   end
 
-  assign move = (pending != 2'b00) && (ahead_count != 2'd3 || pop) && move_fits;
+  assign move = (pending != 2'b00) && (ahead_count != 3'd4 || pop) && move_fits;
 
   // A new read may use a pair only if the word now in it leaves before the new one lands. A word
   // still being captured there leaves next cycle for sure when nothing older waits and the buffer has room for it.
-  assign ahead_count_next = ahead_count + 2'(move) - 2'(pop);
+  assign ahead_count_next = ahead_count + 3'(move) - 3'(pop);
   assign ahead_beats_next = ahead_beats + (move ? move_beats : 3'd0) - 3'(push);
-  assign capture_fits = move ? (pop ? ahead_count != 2'd3 : ahead_count != 2'd2) && both_fit
-                             : (pop ? ahead_count != 2'd0 : ahead_count != 2'd3) && stay_fits;
+  assign capture_fits = move ? (pop ? ahead_count != 3'd4 : ahead_count != 3'd3) && both_fit
+                             : (pop ? ahead_count != 3'd0 : ahead_count != 3'd4) && stay_fits;
 
   always_comb begin
     for (int pair = 0; pair < 2; pair++) begin
@@ -222,19 +222,19 @@
     end
   end
 
-  // Read-ahead buffer of three bank words
+  // Read-ahead buffer of four bank words
   always_ff @(posedge clk) begin
     if (rst) begin
       ahead_write <= 2'd0;
       ahead_read <= 2'd0;
-      ahead_count <= 2'd0;
+      ahead_count <= 3'd0;
       ahead_beats <= 3'd0;
     end else begin
       if (move) begin
-        ahead_write <= ahead_write == 2'd2 ? 2'd0 : ahead_write + 2'd1;
+        ahead_write <= ahead_write + 2'd1;
       end
       if (pop) begin
-        ahead_read <= ahead_read == 2'd2 ? 2'd0 : ahead_read + 2'd1;
+        ahead_read <= ahead_read + 2'd1;
       end
       ahead_count <= ahead_count_next;
       ahead_beats <= ahead_beats_next;
@@ -254,14 +254,19 @@
       ahead_data[2] <= move_data;
       ahead_info[2] <= move_info;
     end
+    if (move && ahead_write == 2'd3) begin
+      ahead_data[3] <= move_data;
+      ahead_info[3] <= move_info;
+    end
   end
 
-  // The head entry, selected among the three; the pointer never holds 3, which reads entry 2
+  // The head entry, selected among the four
   always_comb begin
     case (ahead_read)
       2'd0:    begin head_data = ahead_data[0]; head_info = ahead_info[0]; end
       2'd1:    begin head_data = ahead_data[1]; head_info = ahead_info[1]; end
-      default: begin head_data = ahead_data[2]; head_info = ahead_info[2]; end
+      2'd2:    begin head_data = ahead_data[2]; head_info = ahead_info[2]; end
+      default: begin head_data = ahead_data[3]; head_info = ahead_info[3]; end
     endcase
   end
 
@@ -270,8 +275,8 @@
   // of a frame still being written goes at once, because its frame arrives slower than it leaves.
   assign beat_data = half ? head_data[255:128] : head_data[127:0];
   assign behind = read_queued || capture_valid || (pending != 2'b00);
-  assign start_wait = !xbar_valid && skid_count == 2'd0 && !half && !waited && ahead_count == 2'd1 && behind && !head_info.open;
-  assign push = (ahead_count != 2'd0) && skid_ready && !start_wait;
+  assign start_wait = !xbar_valid && skid_count == 2'd0 && !half && !waited && ahead_count == 3'd1 && behind && !head_info.open;
+  assign push = (ahead_count != 3'd0) && skid_ready && !start_wait;
   assign pop = push && (half || !head_info.two);
 
   always_comb begin
@@ -294,7 +299,7 @@
       waited <= 1'b0;
     end else begin
       half <= push ? !pop : half;
-      waited <= (ahead_count != 2'd0) && !push;
+      waited <= (ahead_count != 3'd0) && !push;
     end
   end
 
