The decoder unit bench takes the two rate flags

--- a/tests/unit/link/tb_os_decoder.sv
+++ b/tests/unit/link/tb_os_decoder.sv
@@ -54,7 +54,8 @@
   logic lnk_rx_sync;
   logic lnk_reset_done;
   logic rate32;
-  logic rate_seen;
+  logic rate_seen64;
+  logic rate_seen32;
   logic ff_rst;
   logic ff_full;
   logic ff_valid;
