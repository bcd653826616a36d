// Netlist reset and idle run from X

`timescale 1ns/1ps

module fcp_xprop_tb;

  localparam real CORE_NS = 0.94118;
  localparam real LNK64_NS = 2.35295;
  localparam real LNK32_NS = 4.70589;
  localparam real MGMT_NS = 8.0;
  localparam real SCAN_NS = 10.0;
  localparam real STEP_NS = 0.1;

  real reset_ns = 100.0;
  real idle_ns = 2000.0;

  // Ports of the netlist, the idle inputs and the watched outputs
  `include "xprop_ports.svh"

  fcp_top dut (.*);

  // Clocks at the interface page's periods, each with its own phase
  initial begin
    core_clk = 1'b0;
    #0.3;
    forever #(CORE_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    lnk64_clk = 1'b0;
    #0.5;
    forever #(LNK64_NS / 2.0) lnk64_clk = !lnk64_clk;
  end

  initial begin
    lnk32_clk = 1'b0;
    #1.7;
    forever #(LNK32_NS / 2.0) lnk32_clk = !lnk32_clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #2.9;
    forever #(MGMT_NS / 2.0) mgmt_clk = !mgmt_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #3.1;
    forever #(SCAN_NS / 2.0) scan_clk = !scan_clk;
  end

  // Watch every control output bit from the release of the resets to the end of the idle time
  int unknown_samples [CONTROL_BITS];
  real first_unknown [CONTROL_BITS];
  real last_unknown [CONTROL_BITS];

  initial begin
    int unknown_bits;
    real release_ns;

    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_ns=%f", idle_ns));
    if (reset_ns < 100.0) begin
      $display("FAIL reset_ns %0.1f is shorter than the 100 ns that the interface page asks for", reset_ns);
      $finish;
    end
    foreach (unknown_samples[bit_index]) unknown_samples[bit_index] = 0;

    // Assert the three resets together from the start
    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_mgmt_n = 1'b0;
    $display("progress: resets low for %0.1f ns, %0d control output bits watched", reset_ns, CONTROL_BITS);
    #(reset_ns);
    if ($isunknown(control)) begin
      $display("progress: %0d control bits still unknown at the end of the reset pulse", count_unknown(control));
    end

    // Release them together and sample through the idle time
    rst_core_n = 1'b1;
    rst_lnk_n = 1'b1;
    rst_mgmt_n = 1'b1;
    release_ns = $realtime;
    $display("progress: resets released at %0.1f ns", release_ns);
    for (int step = 0; step < $rtoi(idle_ns / STEP_NS); step++) begin
      if ($isunknown(control)) begin
        for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
          if ($isunknown(control[bit_index])) begin
            if (unknown_samples[bit_index] == 0) first_unknown[bit_index] = $realtime - release_ns;
            last_unknown[bit_index] = $realtime - release_ns;
            unknown_samples[bit_index]++;
          end
        end
      end
      if (step > 0 && step % 5000 == 0) $display("progress: %0.0f ns of idle", $realtime - release_ns);
      #(STEP_NS);
    end

    // Report each unknown bit
    $display("progress: control outputs at the end %b", control);
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      if (unknown_samples[bit_index] != 0) begin
        unknown_bits++;
        $display("FAIL %s unknown from %0.1f to %0.1f ns after the release (%0d samples), %b at the end",
                 control_name(bit_index), first_unknown[bit_index], last_unknown[bit_index],
                 unknown_samples[bit_index], control[bit_index]);
      end
    end
    $display("RESULT xprop_unknown_outputs=%0d", unknown_bits);
    $display("RESULT xprop_watched_bits=%0d", CONTROL_BITS);
    $display("RESULT xprop_idle_ns=%0.1f", idle_ns);
    $display("RESULT xprop_reset_ns=%0.1f", reset_ns);
    $finish;
  end

  function automatic int count_unknown(logic [CONTROL_BITS-1:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

endmodule
