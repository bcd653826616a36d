Read-ahead buffer of three words and four beats (1,200 MHz grade)

--- a/rtl/fcp_xbar_out.sv
+++ b/rtl/fcp_xbar_out.sv
@@ -70,11 +70,16 @@
   logic             pending_older;
 
   // Read-ahead buffer
-  logic [255:0]     ahead_data [2];
-  word_info_t       ahead_info [2];
-  logic             ahead_write;
-  logic             ahead_read;
+  logic [255:0]     ahead_data [3];
+  word_info_t       ahead_info [3];
+  logic [1:0]       ahead_write;
+  logic [1:0]       ahead_read;
   logic [1:0]       ahead_count;
+  logic [2:0]       ahead_beats;
+  logic [2:0]       ahead_beats_next;
+  logic [2:0]       move_beats;
+  logic [2:0]       capture_beats;
+  logic             capture_fits;
   logic             move;
   logic             move_pair;
   logic             pop;
@@ -126,13 +131,18 @@
     pair_data[1] <= pair_select[1] ? bank_rdata[3] : bank_rdata[2];
   end
 
-  // Move the oldest waiting word into the read-ahead buffer
+  // Move the oldest waiting word into the read-ahead buffer. The buffer takes up to three words but at most four
+  // beats, as many as two full words, so frame ends of one beat still leave a word in reserve for a read that slips.
   assign move_pair = pending[1] && (!pending[0] || pending_older);
-  assign move = (pending != 2'b00) && (ahead_count != 2'd2 || pop);
+  assign move_beats = pending_info[move_pair].two ? 3'd2 : 3'd1;
+  assign move = (pending != 2'b00) && (ahead_count != 2'd3 || pop) && ahead_beats - 3'(push) + move_beats <= 3'd4;
 
   // A new read may use a pair only if the word now in it leaves before the new one lands. A word
-  // still being captured there leaves next cycle for sure when nothing older waits and the buffer has room.
+  // still being captured there leaves next cycle for sure when nothing older waits and the buffer has room for it.
   assign ahead_count_next = ahead_count + 2'(move) - 2'(pop);
+  assign ahead_beats_next = ahead_beats + (move ? move_beats : 3'd0) - 3'(push);
+  assign capture_beats = capture_info.two ? 3'd2 : 3'd1;
+  assign capture_fits = ahead_count_next != 2'd3 && ahead_beats_next + capture_beats <= 3'd4;
 
   always_comb begin
     for (int pair = 0; pair < 2; pair++) begin
@@ -140,7 +150,7 @@
     end
     for (int pair = 0; pair < 2; pair++) begin
       capturing[pair] = capture_valid && capture_pair == 1'(pair);
-      pair_ready[pair] = !stays[pair] && (!capturing[pair] || (!stays[1 - pair] && ahead_count_next != 2'd2));
+      pair_ready[pair] = !stays[pair] && (!capturing[pair] || (!stays[1 - pair] && capture_fits));
     end
   end
 
@@ -169,16 +179,22 @@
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
 
