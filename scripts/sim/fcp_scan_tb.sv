// Scan shift through every chain of a netlist

`timescale 1ns/1ps

module fcp_scan_tb;

  localparam real CORE_NS = 0.94118;
  localparam real LNK64_NS = 2.35295;
  localparam real LNK32_NS = 4.70589;
  localparam real MGMT_NS = 8.0;
  localparam real SCAN_NS = 10.0;

  // Ports of the netlist and the idle inputs
  `include "scan_ports.svh"

  localparam int CHAINS = $bits(scan_in);

  fcp_top dut (.*);

  // Keep the functional clocks running, so that the test muxes must hold them off the roots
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
    #5.0;
    forever #(SCAN_NS / 2.0) scan_clk = !scan_clk;
  end

  // Stimulus: zeros, one marker, the pattern 0011 repeated, then zeros
  int flush = 64;
  int repeats = 16;
  int cycles = 0;

  function automatic logic stimulus(int cycle);
    if (cycle < flush) return 1'b0;
    if (cycle == flush) return 1'b1;
    if (cycle <= flush + 4 * repeats) return ((cycle - flush - 1) % 4) >= 2;
    return 1'b0;
  endfunction

  logic [CHAINS-1:0] observed [];

  initial begin
    string line;

    void'($value$plusargs("flush=%d", flush));
    void'($value$plusargs("repeats=%d", repeats));
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= flush + 4 * repeats) begin
      $display("FAIL no usable +cycles given");
      $finish;
    end
    observed = new[cycles];

    // Shift mode from an unknown state, resets released
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_lnk_n = 1'b1;
    rst_mgmt_n = 1'b1;
    scan_in = '0;
    $display("progress: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Sample scan_out and drive scan_in at each falling edge, so each rising edge shifts one bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      observed[cycle] = scan_out;
      scan_in = {CHAINS{stimulus(cycle)}};
      if (cycle > 0 && cycle % 500 == 0) $display("progress: %0d shift cycles", cycle);
    end

    // Print each chain's output, one character a cycle
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = "";
      for (int cycle = 0; cycle < cycles; cycle++) line = {line, $sformatf("%b", observed[cycle][chain])};
      $display("CHAIN %0d %s", chain, line);
    end
    $display("RESULT shift_cycles=%0d", cycles);
    $finish;
  end

endmodule
