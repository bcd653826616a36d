Rate mux busy: held until the selected link clock alone runs and the link domain has settled

diff -ru a/rtl/fcp_clk_rate_mux.sv b/rtl/fcp_clk_rate_mux.sv
--- a/rtl/fcp_clk_rate_mux.sv
+++ b/rtl/fcp_clk_rate_mux.sv
@@ -5,7 +5,8 @@
   input  logic clk32,
   input  logic rst_n,
   input  logic sel32,
-  input  logic rate_seen,
+  input  logic seen64,
+  input  logic seen32,
   output logic clk_out,
   output logic rate32,
   output logic busy
@@ -14,23 +15,56 @@
   logic sel32_n;
   logic en64;
   logic en32;
+  logic ask64;
+  logic ask32;
   logic want64;
   logic want32;
+  logic fresh64;
+  logic fresh32;
+  logic keep64;
+  logic keep32;
+  logic hold64;
+  logic hold32;
+  logic taken64_n;
+  logic taken32_n;
   logic req64_n;
   logic req32_n;
   logic clk64_n;
   logic clk32_n;
   logic gate64_n;
   logic gate32_n;
+  logic wait64_n;
+  logic wait32_n;
+  logic done64;
+  logic done32;
+  logic resetting;
 
-  // Ask for a clock only once the other one is off (break before make)
+  // Ask for a clock only once the other one is off and no longer requested (break before make). A request
+  // taken just before the select returns would otherwise enable its clock beside the other one.
   INVx1_ASAP7_75t_R u_sel_inv (.A(sel32), .Y(sel32_n));
-  NOR2xp33_ASAP7_75t_R u_want64 (.A(sel32), .B(en32), .Y(want64));
-  NOR2xp33_ASAP7_75t_R u_want32 (.A(sel32_n), .B(en64), .Y(want32));
+  NOR2xp33_ASAP7_75t_R u_want64 (.A(sel32), .B(en32), .Y(ask64));
+  NOR2xp33_ASAP7_75t_R u_want32 (.A(sel32_n), .B(en64), .Y(ask32));
+  AND2x2_ASAP7_75t_R u_clear64 (.A(ask64), .B(taken32_n), .Y(want64));
+  AND2x2_ASAP7_75t_R u_clear32 (.A(ask32), .B(taken64_n), .Y(want32));
+
+  // Keep asking for a clock until a rising edge has seen its enable, so that the link domain always takes a
+  // rate that came and went before the other clock runs again
+  DFFHQNx1_ASAP7_75t_R u_dwell64 (.CLK(clk64), .D(en64), .QN(fresh64));
+  DFFHQNx1_ASAP7_75t_R u_dwell32 (.CLK(clk32), .D(en32), .QN(fresh32));
+  AND2x2_ASAP7_75t_R u_keep64 (.A(en64), .B(fresh64), .Y(keep64));
+  AND2x2_ASAP7_75t_R u_keep32 (.A(en32), .B(fresh32), .Y(keep32));
+  OR2x2_ASAP7_75t_R u_hold64 (.A(want64), .B(keep64), .Y(hold64));
+  OR2x2_ASAP7_75t_R u_hold32 (.A(want32), .B(keep32), .Y(hold32));
 
   // Synchronize each request on its own clock; reset selects lnk64_clk, so the link clock runs during reset
-  DFFASRHQNx1_ASAP7_75t_R u_req64 (.CLK(clk64), .D(want64), .RESETN(1'b1), .SETN(rst_n), .QN(req64_n));
-  DFFASRHQNx1_ASAP7_75t_R u_req32 (.CLK(clk32), .D(want32), .RESETN(rst_n), .SETN(1'b1), .QN(req32_n));
+  DFFASRHQNx1_ASAP7_75t_R u_req64 (.CLK(clk64), .D(hold64), .RESETN(1'b1), .SETN(rst_n), .QN(req64_n));
+  DFFASRHQNx1_ASAP7_75t_R u_req32 (.CLK(clk32), .D(hold32), .RESETN(rst_n), .SETN(1'b1), .QN(req32_n));
+
+  // Take each request a second time for busy alone, since a request register is the first stage of its
+  // synchronizer and feeds its enable register only. Both sample the same input at the same edge, and the twin
+  // needs no reset, because the link clocks run during reset.
+  DFFHQNx1_ASAP7_75t_R u_taken64 (.CLK(clk64), .D(hold64), .QN(taken64_n));
+  DFFHQNx1_ASAP7_75t_R u_taken32 (.CLK(clk32), .D(hold32), .QN(taken32_n));
 
   // Change each enable at a falling edge, while its clock is low; the inverted request and QN give the enable
   INVx1_ASAP7_75t_R u_clk64_inv (.A(clk64), .Y(clk64_n));
@@ -43,8 +77,18 @@
   NAND2xp5_ASAP7_75t_R u_gate32 (.A(clk32), .B(en32), .Y(gate32_n));
   NAND2xp5_ASAP7_75t_R u_out_nand (.A(gate64_n), .B(gate32_n), .Y(clk_out));
 
-  // Busy from the pin change until the link domain has seen the new rate
-  XOR2xp5_ASAP7_75t_R u_busy (.A(sel32), .B(rate_seen), .Y(busy));
+  // Done once the selected clock alone is requested and enabled and the link domain has settled at its rate.
+  // Each term is an AND of six literals, and the two terms disagree on five of them, so that a change of one
+  // input moves busy at most once.
+  NAND3xp33_ASAP7_75t_R u_busy_wait64 (.A(en64), .B(seen64), .C(taken32_n), .Y(wait64_n));
+  NAND3xp33_ASAP7_75t_R u_busy_wait32 (.A(en32), .B(seen32), .C(taken64_n), .Y(wait32_n));
+  NOR4xp25_ASAP7_75t_R u_busy_done64 (.A(sel32), .B(en32), .C(taken64_n), .D(wait64_n), .Y(done64));
+  NOR4xp25_ASAP7_75t_R u_busy_done32 (.A(sel32_n), .B(en64), .C(taken32_n), .D(wait32_n), .Y(done32));
+
+  // Busy from the pin change until the switch is done, and 0 while the mux is held at lnk64_clk by the
+  // power-on reset, whose registers and twins come up in any state; a select taken at the release raises it
+  INVx1_ASAP7_75t_R u_busy_reset (.A(rst_n), .Y(resetting));
+  NOR3xp33_ASAP7_75t_R u_busy (.A(done64), .B(done32), .C(resetting), .Y(busy));
 
   assign rate32 = en32;
 
diff -ru a/rtl/fcp_os_decoder.sv b/rtl/fcp_os_decoder.sv
--- a/rtl/fcp_os_decoder.sv
+++ b/rtl/fcp_os_decoder.sv
@@ -17,7 +17,8 @@
   input  logic                      lnk_rx_sync,
   input  logic                      lnk_reset_done,
   input  logic                      rate32,
-  output logic                      rate_seen,
+  output logic                      rate_seen64,
+  output logic                      rate_seen32,
 
   // Frame FIFO write side
   input  logic                      ff_rst,
@@ -39,6 +40,7 @@
 
   logic         rate_sync;
   logic         rate_prev;
+  logic         rate_older;
   logic         in_valid;
   logic         in_sync;
   logic [3:0]   in_ctrl;
@@ -50,12 +52,15 @@
 
   fcp_sync_bit u_rate_sync (.clk(clk), .d(rate32), .q(rate_sync));
 
-  // The rate switch ends only when the cut below has been taken
-  assign rate_seen = rate_sync;
+  // Report a rate as seen once the synchronized rate has held for two more edges, so that the rate cut below
+  // has been taken. The mux holds each enable for two rising edges at least, so a flag cannot pulse.
+  assign rate_seen64 = ~rate_sync & ~rate_prev & ~rate_older;
+  assign rate_seen32 = rate_sync & rate_prev & rate_older;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       rate_prev <= rate_sync;
+      rate_older <= rate_sync;
       in_valid <= 1'b0;
       in_sync <= 1'b0;
       in_ctrl <= '0;
@@ -65,6 +70,7 @@
       in_rate_cut <= 1'b0;
     end else begin
       rate_prev <= rate_sync;
+      rate_older <= rate_prev;
       in_valid <= lnk_rx_valid;
       in_sync <= lnk_rx_sync;
       in_ctrl <= lnk_rx_ctrl;
diff -ru a/rtl/fcp_top.sv b/rtl/fcp_top.sv
--- a/rtl/fcp_top.sv
+++ b/rtl/fcp_top.sv
@@ -74,7 +74,8 @@
   logic clk_mgmt;
   logic lnk_root;
   logic rate32;
-  logic rate_seen;
+  logic rate_seen64;
+  logic rate_seen32;
   logic rate_busy;
 
   fcp_clk_test_mux u_core_tmux (
@@ -95,7 +96,8 @@
     .clk32     (lnk32_clk),
     .rst_n     (rate_mux_rst_n),
     .sel32     (lnk_rate_sel),
-    .rate_seen (rate_seen),
+    .seen64    (rate_seen64),
+    .seen32    (rate_seen32),
     .clk_out   (lnk_root),
     .rate32    (rate32),
     .busy      (rate_busy)
@@ -166,7 +168,8 @@
     .lnk_rx_sync    (lnk_rx_sync),
     .lnk_reset_done (lnk_reset_done),
     .rate32         (rate32),
-    .rate_seen      (rate_seen),
+    .rate_seen64    (rate_seen64),
+    .rate_seen32    (rate_seen32),
     .ff_rst         (lnk_xrst),
     .ff_full        (dec_full),
     .ff_valid       (dec_valid),
