Unit tests of the rate busy and of the read-ahead buffer against lost read slots

diff -ruN a/tests/unit/datapath/run.sh b/tests/unit/datapath/run.sh
--- a/tests/unit/datapath/run.sh
+++ b/tests/unit/datapath/run.sh
@@ -84,9 +84,41 @@
   exit 0
 fi
 
-# Run 8 lanes and 5 lanes, whose queue depth of 12 is not a power of two
+# Run the read-ahead buffer against lost read slots in a run of one-beat units
+run_xbar_out() {
+  local dir="$build/xbar_out"
+  local log="$dir/run.log"
+  local status=0
+  echo "building tb_xbar_out"
+  mkdir -p "$dir"
+  if [[ ! -f "$repo/tests/unit/datapath/tb_xbar_out.sv" ]]; then
+    echo "FAIL missing source $repo/tests/unit/datapath/tb_xbar_out.sv"
+    return 1
+  fi
+  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
+      --top-module tb_xbar_out --Mdir "$dir" -o tb_xbar_out \
+      "$repo/rtl/fcp_xbar_out.sv" "$repo/tests/unit/datapath/tb_xbar_out.sv" > "$dir/build.log" 2>&1; then
+    tail -n 30 "$dir/build.log"
+    echo "FAIL build of tb_xbar_out"
+    return 1
+  fi
+  echo "running tb_xbar_out"
+  timeout 120 "$dir/tb_xbar_out" > "$log" 2>&1 || status=$?
+  grep -v '^- ' "$log" || true
+  [[ $status -eq 0 ]] && grep -q "^PASS tb_xbar_out" "$log"
+}
+
 passed=0
 failed=0
+if run_xbar_out; then
+  echo "PASS datapath read-ahead"
+  passed=$((passed + 1))
+else
+  echo "FAIL datapath read-ahead"
+  failed=$((failed + 1))
+fi
+
+# Run 8 lanes and 5 lanes, whose queue depth of 12 is not a power of two
 for lanes in 8 5; do
   build_config "$lanes"
   echo "running tb_datapath with $lanes lanes"
diff -ruN a/tests/unit/datapath/tb_xbar_out.sv b/tests/unit/datapath/tb_xbar_out.sv
--- a/tests/unit/datapath/tb_xbar_out.sv
+++ b/tests/unit/datapath/tb_xbar_out.sv
@@ -0,0 +1,223 @@
+// Crossbar output read-ahead unit test
+
+`timescale 1ns / 1ps
+
+module tb_xbar_out;
+
+  localparam int NUM_LANES = 15;
+  localparam int LANE_BITS = 4;
+  localparam int UNITS = 28;
+
+  logic                 clk;
+  logic                 rst;
+  logic [3:0][255:0]    bank_rdata;
+  logic                 read_valid;
+  logic                 read_pair;
+  logic                 read_select;
+  logic [LANE_BITS-1:0] read_lane;
+  logic                 read_sof;
+  logic [2:0]           read_sof_kind;
+  logic                 read_last;
+  logic                 read_two;
+  logic [1:0]           read_words;
+  logic [2:0]           read_eof_kind;
+  logic                 read_open;
+  logic                 read_queued;
+  logic [1:0]           pair_ready;
+  logic                 xbar_valid;
+  logic [127:0]         xbar_data;
+  logic                 xbar_sof;
+  logic                 xbar_eof;
+  logic [LANE_BITS-1:0] xbar_lane;
+  logic [2:0]           xbar_delim;
+  logic [1:0]           xbar_words;
+  logic                 xbar_ready;
+  logic                 ev_tx_frame;
+
+  fcp_xbar_out #(.NUM_LANES(NUM_LANES), .LANE_BITS(LANE_BITS)) u_dut (.*);
+
+  initial begin
+    clk = 1'b0;
+    forever #0.4706 clk = ~clk;
+  end
+
+  // A backlog of units: two-beat words in bank 0 and one-beat frame ends in bank 2, as when seven stored lanes
+  // each release two frames of three beats, or two runs of one-beat ends with a single two-beat word between
+  bit [1:0] unit_bank [UNITS];
+  bit       unit_two [UNITS];
+  int       unit_lane [UNITS];
+  bit       blocked [int];
+
+  int beat_errors = 0;
+  int case_gaps;
+  int run_first;
+  int units;
+  int gap_cases = 0;
+  int case_lost;
+  bit case_done = 1'b0;
+
+  // Read slots lost in a run that the buffer of four words and four beats must hide
+  localparam int HIDDEN_SLOTS = 2;
+
+  // Count the cases that showed a gap where none may show, in a process of its own
+  always @(posedge case_done) begin
+    if (case_gaps != 0 && case_lost <= HIDDEN_SLOTS) gap_cases++;
+  end
+  int next_unit;
+  int cycle;
+  int beats_out;
+  int expected_beats;
+  int gaps;
+  int expect_unit;
+  bit expect_half;
+  int first_out;
+
+  function automatic logic [255:0] unit_word(input int unit);
+    return {32'(unit), 96'h0, 32'(unit), 32'h0, 64'h0, 32'(unit)} ^ {128'h1, 128'h0};
+  endfunction
+
+  // Bank model: a read's word is at the bank output in the next cycle and held until the next read
+  always_ff @(posedge clk) begin
+    if (read_valid) begin
+      bank_rdata[{read_pair, read_select}] <= unit_word(next_unit);
+    end
+  end
+
+  // Issue one read per cycle where the pair is ready and no write takes the bank
+  always_comb begin
+    read_valid = 1'b0;
+    read_pair = unit_bank[next_unit % UNITS][0];
+    read_select = unit_bank[next_unit % UNITS][1];
+    read_lane = LANE_BITS'(unit_lane[next_unit % UNITS]);
+    read_sof = unit_two[next_unit % UNITS];
+    read_sof_kind = 3'd1;
+    read_last = !unit_two[next_unit % UNITS];
+    read_two = unit_two[next_unit % UNITS];
+    read_words = 2'd3;
+    read_eof_kind = 3'd2;
+    read_open = 1'b0;
+    read_queued = !rst && next_unit < units;
+    if (read_queued && pair_ready[read_pair] && !blocked.exists(cycle)) begin
+      read_valid = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cycle <= 0;
+      next_unit <= 0;
+    end else begin
+      cycle <= cycle + 1;
+      if (read_valid) next_unit <= next_unit + 1;
+    end
+  end
+
+  // Check order and data of every beat, and count cycles without a beat once the output has started
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      beats_out <= 0;
+      gaps <= 0;
+      expect_unit <= 0;
+      expect_half <= 1'b0;
+      first_out <= -1;
+    end else if (xbar_valid && xbar_ready) begin
+      logic [255:0] word;
+      word = unit_word(expect_unit);
+      if (xbar_data !== (expect_half ? word[255:128] : word[127:0]) || xbar_lane !== LANE_BITS'(unit_lane[expect_unit])) begin
+        $display("ERROR tb_xbar_out at cycle %0d: beat %0d of unit %0d is wrong", cycle, expect_half, expect_unit);
+        beat_errors <= beat_errors + 1;
+      end
+      beats_out <= beats_out + 1;
+      if (first_out < 0) first_out <= cycle;
+      if (unit_two[expect_unit] && !expect_half) begin
+        expect_half <= 1'b1;
+      end else begin
+        expect_half <= 1'b0;
+        expect_unit <= expect_unit + 1;
+      end
+    end else if (first_out >= 0 && beats_out < expected_beats) begin
+      gaps <= gaps + 1;
+    end
+  end
+
+  // Run the backlog with read slots lost at the given cycles after the first one-beat read
+  task automatic run_case(input int lost, input int spacing, input int start);
+    int run_start;
+    rst = 1'b1;
+    blocked.delete();
+    repeat (3) @(posedge clk);
+    #0.1;
+    rst = 1'b0;
+
+    // Block reads in the second run of one-beat units
+    wait (next_unit == run_first);
+    run_start = cycle;
+    for (int k = 0; k < lost; k++) blocked[run_start + start + k * spacing] = 1'b1;
+    wait (beats_out == expected_beats || cycle > 400);
+    @(posedge clk);
+    case_gaps = gaps;
+    case_lost = lost;
+    if (beats_out != expected_beats) begin
+      $display("ERROR tb_xbar_out: %0d of %0d beats came out", beats_out, expected_beats);
+      case_gaps = case_gaps + 1000;
+    end
+    case_done = 1'b1;
+    #0.2;
+    case_done = 1'b0;
+  endtask
+
+  initial begin
+    int found;
+    int failures;
+    bit clean;
+    failures = 0;
+    xbar_ready = 1'b1;
+    bank_rdata = '0;
+
+    // Up to two read slots lost in the run of seven one-beat units, at every offset and spacing, must not show
+    // at the crossbar. Three and four are run and reported.
+    for (int pattern = 0; pattern < 2; pattern++) begin
+      units = pattern == 0 ? 28 : 22;
+      run_first = pattern == 0 ? 21 : 15;
+      expected_beats = 0;
+      for (int unit = 0; unit < UNITS; unit++) begin
+        unit_two[unit] = pattern == 0 ? (unit % 14) < 7 : unit < 7 || unit == 14;
+        unit_bank[unit] = unit_two[unit] ? 2'd0 : 2'd2;
+        unit_lane[unit] = unit % 7;
+        if (unit < units) expected_beats += unit_two[unit] ? 2 : 1;
+      end
+      $display("tb_xbar_out: %s", pattern == 0 ? "two runs of seven one-beat units after seven two-beat units"
+                                                : "two runs of seven one-beat units with one two-beat unit between");
+      for (int lost = 0; lost <= 4; lost++) begin
+        clean = 1'b1;
+        for (int spacing = 1; spacing <= 2; spacing++) begin
+          for (int start = 0; start < 7 - (lost - 1) * spacing; start++) begin
+            run_case(lost, spacing, start);
+            found = case_gaps;
+            if (found != 0) begin
+              clean = 1'b0;
+              $display("%s tb_xbar_out: xbar_valid low for %0d cycles with %0d read slots lost %0d apart from offset %0d",
+                       lost <= HIDDEN_SLOTS ? "ERROR" : "note:", found, lost, spacing, start);
+            end
+          end
+        end
+        if (clean) begin
+          $display("tb_xbar_out: %0d lost read slots in a one-beat run: no gap", lost);
+        end else begin
+          $display("tb_xbar_out: %0d lost read slots in a one-beat run: xbar_valid fell", lost);
+        end
+      end
+    end
+    $display("tb_xbar_out: %0d cases with a gap and at most %0d slots lost, %0d wrong beats", gap_cases, HIDDEN_SLOTS,
+             beat_errors);
+    failures = gap_cases + beat_errors;
+    if (failures == 0) begin
+      $display("PASS tb_xbar_out");
+    end else begin
+      $display("FAIL tb_xbar_out: %0d errors", failures);
+      $fatal(1, "read-ahead test failed");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/unit/link/run.sh b/tests/unit/link/run.sh
--- a/tests/unit/link/run.sh
+++ b/tests/unit/link/run.sh
@@ -16,10 +16,10 @@
 
 sources="rtl/fcp_pkg.sv rtl/fcp_sync_bit.sv rtl/fcp_reset_sync.sv rtl/fcp_clk_gate.sv
   rtl/fcp_crc32_d128.sv rtl/fcp_os_decoder.sv rtl/fcp_partner_credit.sv rtl/fcp_rdy_out.sv
-  rtl/fcp_async_fifo.sv rtl/fcp_cfg_cross.sv
+  rtl/fcp_async_fifo.sv rtl/fcp_cfg_cross.sv rtl/fcp_clk_rate_mux.sv
   tests/unit/link/tb_crc32.sv tests/unit/link/tb_os_decoder.sv tests/unit/link/tb_partner_credit.sv
   tests/unit/link/tb_rdy_out.sv tests/unit/link/tb_cfg_cross.sv tests/unit/link/tb_async_fifo.sv
-  tests/unit/link/tb_frame_pairs.sv
+  tests/unit/link/tb_frame_pairs.sv tests/unit/link/tb_rate_mux.sv
   tests/unit/link/tb_link_unit.sv"
 
 cd "$root"
@@ -52,7 +52,7 @@
   exit 1
 fi
 for test in tb_crc32 tb_os_decoder tb_partner_credit tb_rdy_out tb_cfg_cross "tb_async_fifo frame" \
-    "tb_async_fifo credit request" tb_frame_pairs tb_link_unit; do
+    "tb_async_fifo credit request" tb_frame_pairs tb_rate_mux tb_link_unit; do
   if ! grep -q "^PASS $test" "$build/run.log"; then
     echo "FAIL run.sh: no PASS line from $test"
     exit 1
diff -ruN a/tests/unit/link/tb_link_unit.sv b/tests/unit/link/tb_link_unit.sv
--- a/tests/unit/link/tb_link_unit.sv
+++ b/tests/unit/link/tb_link_unit.sv
@@ -6,7 +6,7 @@
 
   import fcp_pkg::*;
 
-  localparam int TESTS = 8;
+  localparam int TESTS = 9;
 
   logic [TESTS-1:0] finished;
   logic [TESTS-1:0] failed;
@@ -37,6 +37,7 @@
   ) u_request_fifo (.finished(finished[6]), .failed(failed[6]));
 
   tb_frame_pairs u_frame_pairs (.finished(finished[7]), .failed(failed[7]));
+  tb_rate_mux u_rate_mux (.finished(finished[8]), .failed(failed[8]));
 
   // Stop when every test has finished, or at the time limit
   initial begin
diff -ruN a/tests/unit/link/tb_rate_mux.sv b/tests/unit/link/tb_rate_mux.sv
--- a/tests/unit/link/tb_rate_mux.sv
+++ b/tests/unit/link/tb_rate_mux.sv
@@ -0,0 +1,259 @@
+// Rate mux and rate busy unit test
+
+`timescale 1ns / 1ps
+
+module tb_rate_mux (
+  output logic finished,
+  output logic failed
+);
+
+  import fcp_pkg::*;
+
+  localparam int NUM_LANES = 8;
+  localparam int LANE_BITS = 3;
+  localparam realtime HALF64 = 1.1765;
+  localparam realtime HALF32 = 2.3529;
+
+  logic clk64;
+  logic clk32;
+  logic rst_n;
+  logic sel32;
+  logic lnk_root;
+  logic rate32;
+  logic busy;
+  logic rate_seen64;
+  logic rate_seen32;
+
+  logic lnk_rst;
+  logic ff_valid;
+  ff_entry_t ff_data;
+  logic [3:0] prim_vc_rdy;
+  logic [3:0] prim_bb_scr;
+  logic [3:0][LANE_BITS-1:0] prim_lane;
+
+  int errors;
+  int busy_falls;
+  int root_rises;
+  int both_enabled;
+  int overlap_cases;
+  realtime shortest_phase;
+  realtime last_root_edge;
+  realtime min_phase;
+  realtime phase_from;
+
+  fcp_clk_rate_mux u_mux (
+    .clk64   (clk64),
+    .clk32   (clk32),
+    .rst_n   (rst_n),
+    .sel32   (sel32),
+    .seen64  (rate_seen64),
+    .seen32  (rate_seen32),
+    .clk_out (lnk_root),
+    .rate32  (rate32),
+    .busy    (busy)
+  );
+
+  // The link domain, idle, clocked from the mux
+  fcp_os_decoder #(.NUM_LANES(NUM_LANES), .LANE_BITS(LANE_BITS)) u_decoder (
+    .clk            (lnk_root),
+    .rst            (lnk_rst),
+    .scan_en        (1'b0),
+    .lnk_rx_valid   (1'b0),
+    .lnk_rx_data    ('0),
+    .lnk_rx_ctrl    ('0),
+    .lnk_rx_sync    (1'b1),
+    .lnk_reset_done (1'b0),
+    .rate32         (rate32),
+    .rate_seen64    (rate_seen64),
+    .rate_seen32    (rate_seen32),
+    .ff_rst         (lnk_rst),
+    .ff_full        (1'b0),
+    .ff_valid       (ff_valid),
+    .ff_data        (ff_data),
+    .prim_vc_rdy    (prim_vc_rdy),
+    .prim_bb_scr    (prim_bb_scr),
+    .prim_lane      (prim_lane)
+  );
+
+  // Let the cell network settle; the check then reads it 200 ps after the change, in steps of 10 ps
+  task automatic settle();
+    repeat (20) #0.01;
+  endtask
+
+  task automatic fail(input string text);
+    errors++;
+    if (errors <= 10) $display("ERROR tb_rate_mux at %0.3f ns: %s", $realtime, text);
+  endtask
+
+  // Both link clocks run, with a phase of lnk32_clk that each case sets
+  realtime offset32 = 0.0;
+
+  initial begin
+    clk64 = 1'b0;
+    forever #(HALF64) clk64 = ~clk64;
+  end
+
+  initial begin
+    clk32 = 1'b0;
+    #(0.7);
+    forever begin
+      #(offset32);
+      #(HALF32) clk32 = 1'b1;
+      #(HALF32) clk32 = 1'b0;
+      offset32 = 0.0;
+    end
+  end
+
+  // Count busy falls, link root edges, phases and overlapping enables
+  always @(negedge busy) busy_falls++;
+
+  always @(lnk_root) begin
+    if (lnk_root === 1'b1) root_rises++;
+    if ($realtime > phase_from && last_root_edge > phase_from && $realtime - last_root_edge < min_phase) begin
+      min_phase = $realtime - last_root_edge;
+    end
+    last_root_edge = $realtime;
+  end
+
+  always @(u_mux.en64 or u_mux.en32) begin
+    if (u_mux.en64 === 1'b1 && u_mux.en32 === 1'b1) both_enabled++;
+  end
+
+  // Check the state at the fall of busy: the selected clock alone, the synchronizer settled, the cut taken
+  always @(negedge busy) begin
+    settle();
+    if (sel32 === 1'b0 && !(u_mux.en64 === 1'b1 && u_mux.en32 === 1'b0)) begin
+      fail("busy fell at 64GFC while lnk64_clk is not the only clock enabled");
+    end
+    if (sel32 === 1'b1 && !(u_mux.en32 === 1'b1 && u_mux.en64 === 1'b0)) begin
+      fail("busy fell at 32GFC while lnk32_clk is not the only clock enabled");
+    end
+    if (u_decoder.u_rate_sync.stage0_n !== !sel32 || u_decoder.rate_sync !== sel32 || u_decoder.rate_prev !== sel32 ||
+        u_decoder.rate_older !== sel32) begin
+      fail($sformatf("busy fell with the rate synchronizer at %b%b, previous rates %b%b, select %b",
+                     !u_decoder.u_rate_sync.stage0_n, u_decoder.rate_sync, u_decoder.rate_prev, u_decoder.rate_older,
+                     sel32));
+    end
+    if (u_decoder.in_rate_cut !== 1'b0) begin
+      fail("busy fell before the decoder's rate cut was taken");
+    end
+  end
+
+  // Change the select, optionally back again after a delay, and check one busy pulse and a settled end
+  task automatic switch_case(input bit back, input realtime back_ns, input string name);
+    int overlaps_before;
+    int falls_before;
+    int rises_before;
+    bit start;
+    realtime changed;
+    start = sel32;
+    overlaps_before = both_enabled;
+    falls_before = busy_falls;
+    phase_from = $realtime;
+    min_phase = 100.0;
+    changed = $realtime;
+    sel32 <= ~sel32;
+    settle();
+    if (busy !== 1'b1) fail($sformatf("%s: busy did not rise with the select", name));
+    if (back) begin
+      #(back_ns - 0.2);
+      sel32 <= start;
+    end
+    for (int step = 0; step < 2000 && busy !== 1'b0; step++) #0.1;
+    if (busy !== 1'b0) begin
+      fail($sformatf("%s: busy still 1 after 200 ns", name));
+    end
+    if ($realtime - changed > 16 * 2 * HALF32) begin
+      fail($sformatf("%s: switch took %0.3f ns, over 16 cycles of lnk32_clk", name, $realtime - changed));
+    end
+
+    // Hold the select and watch the link clock and busy for a while
+    rises_before = root_rises;
+    #60;
+    if (busy_falls - falls_before != 1) begin
+      fail($sformatf("%s: busy fell %0d times", name, busy_falls - falls_before));
+    end
+    if (busy !== 1'b0) fail($sformatf("%s: busy rose again without a change of the select", name));
+    if (root_rises - rises_before < (sel32 ? 11 : 24)) begin
+      fail($sformatf("%s: only %0d link root edges in 60 ns after the switch", name, root_rises - rises_before));
+    end
+    // A select that returns must not enable both clocks or shorten a phase either
+    if (both_enabled != overlaps_before) begin
+      fail($sformatf("%s: both link clock enables were on", name));
+      overlap_cases++;
+    end
+    if (min_phase < 1.17) begin
+      fail($sformatf("%s: a link root phase of %0.3f ns", name, min_phase));
+    end
+    if (min_phase < shortest_phase) shortest_phase = min_phase;
+  endtask
+
+  initial begin
+    errors = 0;
+    busy_falls = 0;
+    root_rises = 0;
+    both_enabled = 0;
+    overlap_cases = 0;
+    shortest_phase = 100.0;
+    last_root_edge = 0.0;
+    min_phase = 100.0;
+    phase_from = 1.0e9;
+    finished = 1'b0;
+    failed = 1'b0;
+    sel32 = 1'b0;
+    rst_n = 1'b0;
+    lnk_rst = 1'b1;
+
+    // Power-on reset selects lnk64_clk, and busy must be 0 once the link domain has settled
+    #30;
+    rst_n = 1'b1;
+    #20;
+    @(negedge lnk_root);
+    lnk_rst = 1'b0;
+    #40;
+    if (busy !== 1'b0) fail("busy is not 0 after reset");
+    busy_falls = 0;
+
+    // Plain switches both ways at several phases of lnk32_clk
+    $display("tb_rate_mux: switches both ways");
+    for (int step = 0; step < 8; step++) begin
+      offset32 = 0.61 * step;
+      #13;
+      switch_case(1'b0, 0.0, $sformatf("to 32GFC, phase %0d", step));
+      #(0.37 * step);
+      switch_case(1'b0, 0.0, $sformatf("to 64GFC, phase %0d", step));
+    end
+
+    // The select returns 1 to 8 ns after the first change, from each rate
+    $display("tb_rate_mux: the select returns during a switch");
+    for (int step = 0; step <= 28; step++) begin
+      for (int phase = 0; phase < 4; phase++) begin
+        offset32 = 1.13 * phase;
+        #(11 + 0.29 * phase);
+        switch_case(1'b1, 1.0 + 0.25 * step, $sformatf("64GFC there and back after %0.2f ns, phase %0d",
+                    1.0 + 0.25 * step, phase));
+      end
+    end
+    switch_case(1'b0, 0.0, "to 32GFC before the returns at 32GFC");
+    for (int step = 0; step <= 28; step++) begin
+      for (int phase = 0; phase < 4; phase++) begin
+        offset32 = 1.13 * phase;
+        #(11 + 0.29 * phase);
+        switch_case(1'b1, 1.0 + 0.25 * step, $sformatf("32GFC there and back after %0.2f ns, phase %0d",
+                    1.0 + 0.25 * step, phase));
+      end
+    end
+
+    $display("tb_rate_mux: %0d busy falls; in %0d of 248 switches both enables were on, shortest root phase %0.3f ns",
+             busy_falls, overlap_cases, shortest_phase);
+    if (busy_falls == 0) fail("no switch was seen");
+    failed = errors != 0;
+    if (errors == 0) begin
+      $display("PASS tb_rate_mux");
+    end else begin
+      $display("FAIL tb_rate_mux: %0d errors", errors);
+    end
+    finished = 1'b1;
+  end
+
+endmodule
