// Link root phase monitor beside the top-level testbench

`timescale 1ns/1ps

module fcp_link_root_probe;

  wire root = `FCP_LINK_ROOT;
  wire rate_sel = `FCP_BENCH.lnk_rate_sel;
  wire link_reset_n = `FCP_BENCH.rst_lnk_n;

  real floor_ns = 0.0;
  logic armed = 1'b0;
  logic known = 1'b0;
  logic level;
  realtime last_edge;
  realtime last_select;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  realtime min_high_at;
  realtime min_low_at;
  int phases = 0;
  int short_phases = 0;
  int unknown_after_start = 0;
  int selects = 0;

  initial begin
    if (!$value$plusargs("phase_floor_ns=%f", floor_ns)) $display("FAIL no +phase_floor_ns given");
  end

  // Start once the testbench has released the link reset, which has then also reset the rate mux
  always @(posedge link_reset_n) begin
    if (!armed) $display("progress: link reset released at %0.3f ns, link root watched from here", $realtime);
    armed = 1'b1;
  end

  // Measure each full phase once the root has settled to 0 or 1
  always @(root) begin
    if (armed) begin
      if (root !== 1'b0 && root !== 1'b1) begin
        if (known) begin
          unknown_after_start++;
          $display("FAIL link root unknown at %0.3f ns", $realtime);
        end
      end else if (!known) begin
        known = 1'b1;
        level = root;
        last_edge = $realtime;
        $display("progress: link root settles to %b at %0.3f ns", root, $realtime);
      end else if (root !== level) begin
        if (phases > 0) record($realtime - last_edge, level);
        phases++;
        level = root;
        last_edge = $realtime;
      end
    end
  end

  function automatic void record(real width, logic high);
    if (width < floor_ns) begin
      short_phases++;
      $display("FAIL link root %s phase of %0.3f ns ending at %0.3f ns, %0.3f ns after the last change of lnk_rate_sel",
               high ? "high" : "low", width, $realtime, $realtime - last_select);
    end
    if (high && width < min_high) begin
      min_high = width;
      min_high_at = $realtime;
    end
    if (!high && width < min_low) begin
      min_low = width;
      min_low_at = $realtime;
    end
  endfunction

  always @(rate_sel) begin
    last_select = $realtime;
    selects++;
    $display("progress: lnk_rate_sel to %b at %0.3f ns", rate_sel, $realtime);
  end

  final begin
    $display("progress: %0d link root phases, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns",
             phases, min_high, min_high_at, min_low, min_low_at);
    $display("RESULT root_phases=%0d", phases);
    $display("RESULT root_short_phases=%0d", short_phases);
    $display("RESULT root_unknown=%0d", unknown_after_start);
    $display("RESULT rate_selects=%0d", selects);
    $display("RESULT rate_switch_min_phase_ns=%0.3f", min_high < min_low ? min_high : min_low);
  end

endmodule
