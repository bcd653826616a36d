// Scan capture cycles and their reference

`timescale 1ns/1ps

package fcp_capture_pkg;

  // Register state of the reference, by name
  event load;
  event sample;
  event report;
  int index_of [string];
  logic loaded [];
  logic captured [];
  int unnamed = 0;

endpackage

// Register of the reference netlist with a state that the testbench sets. The next QN is taken from D at the
// sample event, before the clock edge, so that no register sees another's new state in the same time step.
module fcp_capture_flop (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  string name;
  int index = -1;
  logic state;
  logic held;
  logic clock_before;

  // Name of the register in the netlist, without the testbench scope and this instance
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 6);
    for (int position = 0; position + 4 <= name.len(); position++) begin
      if (name.substr(position, position + 3) == "dut.") begin
        name = name.substr(position + 4, name.len() - 1);
        break;
      end
    end
  end

  // Load the state of the pattern
  always @(fcp_capture_pkg::load) begin
    if (index < 0) begin
      if (fcp_capture_pkg::index_of.exists(name)) begin
        index = fcp_capture_pkg::index_of[name];
      end else begin
        fcp_capture_pkg::unnamed++;
        $display("FAIL reference register %s has no state", name);
      end
    end
    state = index < 0 ? 1'bx : fcp_capture_pkg::loaded[index];
  end

  // Hold the next QN before the edge
  always @(fcp_capture_pkg::sample) held = !D;

  // Take the held value at a rising edge. An edge that may or may not have come keeps only an equal value known.
  always @(CLK) begin
    if (clock_before === 1'b0 && CLK === 1'b1) begin
      state <= held;
    end else if (clock_before !== 1'b1 && CLK !== 1'b0 && held !== state) begin
      state <= 1'bx;
    end
    clock_before = CLK;
  end

  assign QN = RESETN === 1'b1 && SETN === 1'b1 ? state
            : RESETN === 1'b0 && SETN === 1'b1 ? 1'b1
            : RESETN === 1'b1 && SETN === 1'b0 ? 1'b0
            : 1'bx;

  // Report the state after the edge
  always @(fcp_capture_pkg::report) begin
    if (index >= 0) fcp_capture_pkg::captured[index] = QN;
  end

endmodule

// One capture edge of the reference netlist from each pattern's register state
module fcp_capture_ref_tb;

  // Ports, pattern inputs, the macros and the gated clocks
  `include "capture_ports.svh"
  `include "capture_reference.svh"

  fcp_top dut (.*);

  int patterns = 0;
  int registers = 0;
  logic states [];
  logic [INPUT_BITS-1:0] inputs [];

  initial begin
    string path;
    string name;
    int file;
    string line;

    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("registers=%d", registers)) begin
      $display("FAIL no +patterns or +registers given");
      $finish;
    end

    // Read the register names, then every pattern's states and inputs
    void'($value$plusargs("names=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < registers; index++) begin
      if ($fscanf(file, "%s", name) != 1) begin
        $display("FAIL %s ends after %0d names", path, index);
        $finish;
      end
      fcp_capture_pkg::index_of[name] = index;
    end
    $fclose(file);
    states = new[patterns * registers];
    inputs = new[patterns];
    void'($value$plusargs("states=%s", path));
    $readmemb(path, states);
    void'($value$plusargs("inputs=%s", path));
    $readmemb(path, inputs);
    fcp_capture_pkg::loaded = new[registers];
    fcp_capture_pkg::captured = new[registers];

    // Capture mode with the functional clocks stopped and the resets released
    core_clk = 1'b0;
    lnk64_clk = 1'b0;
    lnk32_clk = 1'b0;
    mgmt_clk = 1'b0;
    scan_clk = 1'b0;
    rst_core_n = 1'b1;
    rst_lnk_n = 1'b1;
    rst_mgmt_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    $display("progress: reference of %0d registers, %0d patterns", registers, patterns);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      // Capture each pattern with the macros' read data unknown, then all 0 and all 1
      for (int fill = 0; fill < 3; fill++) begin
        // Load the pattern and the read data
        apply_inputs(inputs[pattern]);
        for (int index = 0; index < registers; index++) begin
          fcp_capture_pkg::loaded[index] = states[pattern * registers + index];
          fcp_capture_pkg::captured[index] = 1'bx;
        end
        -> fcp_capture_pkg::load;
        set_read_data(fill == 1 ? 1'b0 : fill == 2 ? 1'b1 : 1'bx);
        #1;

        // Hold every D, then one scan_clk edge
        -> fcp_capture_pkg::sample;
        #1;
        scan_clk = 1'b1;
        #1;
        if (fill == 0) $display("GATES %0d %b", pattern, gate_clocks);
        -> fcp_capture_pkg::report;
        #1;
        line = "";
        for (int index = 0; index < registers; index++) begin
          line = {line, $sformatf("%b", fcp_capture_pkg::captured[index])};
        end
        $display("REFERENCE %0d %0d %s", pattern, fill, line);
        scan_clk = 1'b0;
        #1;
      end
    end

    if (fcp_capture_pkg::unnamed != 0) begin
      $display("FAIL %0d reference registers have no state", fcp_capture_pkg::unnamed);
      $finish;
    end
    $display("RESULT reference_patterns=%0d", patterns);
    $finish;
  end

endmodule

// Shift, capture and unload on the netlist under test
module fcp_capture_tb;

  localparam real CORE_NS = 0.94118;
  localparam real LNK64_NS = 2.35295;
  localparam real LNK32_NS = 4.70589;
  localparam real MGMT_NS = 8.0;
  localparam real SCAN_NS = 10.0;
  localparam real RESET_NS = 100.0;

  // Ports, pattern inputs and the registers off the chains
  `include "capture_ports.svh"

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

  int patterns = 0;
  int shifts = 0;
  logic [CHAINS-1:0] stream [];
  logic [INPUT_BITS-1:0] inputs [];
  logic [CHAINS-1:0] observed [];
  int captures = 0;

  initial begin
    string path;
    string line;

    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("shifts=%d", shifts)) begin
      $display("FAIL no +patterns or +shifts given");
      $finish;
    end
    stream = new[(patterns + 1) * shifts];
    inputs = new[patterns];
    observed = new[shifts];
    void'($value$plusargs("stream=%s", path));
    $readmemb(path, stream);
    void'($value$plusargs("inputs=%s", path));
    $readmemb(path, inputs);

    // Bring the part up as at power-on, with the first pattern's inputs. The rate mux's twin and dwell registers
    // have no reset and settle from the link clocks while the reset holds the mux at lnk64_clk, whereas from an
    // unknown start the simulator keeps their loop unknown.
    if (patterns > 0) apply_inputs(inputs[0]);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_mgmt_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_lnk_n = 1'b1;
    rst_mgmt_n = 1'b1;
    $display("progress: resets released at %0.1f ns, link clocks running", $realtime);

    // Enter shift mode while scan_clk is low
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      // Unload the last capture while the next pattern goes in, with scan_en raised while scan_clk is low
      $display("progress: pattern %0d shifting %0d cycles through %0d chains", pattern, shifts, CHAINS);
      for (int cycle = 0; cycle < shifts; cycle++) begin
        @(negedge scan_clk);
        observed[cycle] = scan_out;
        scan_in = stream[pattern * shifts + cycle];
        scan_en = 1'b1;
        if (cycle == 0 && pattern < patterns) apply_inputs(inputs[pattern]);
      end
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          line = "";
          for (int cycle = 0; cycle < shifts; cycle++) line = {line, $sformatf("%b", observed[cycle][chain])};
          $display("UNLOAD %0d %0d %s", pattern - 1, chain, line);
        end
      end
      if (pattern == patterns) break;

      // Capture: scan_en falls while scan_clk is low, then exactly one scan_clk pulse
      @(negedge scan_clk);
      $display("OFFCHAIN %0d %b", pattern, off_chain);
      scan_en = 1'b0;
      @(posedge scan_clk);
      captures++;
      $display("progress: pattern %0d captured at %0.1f ns", pattern, $realtime);
    end
    $display("RESULT capture_edges=%0d", captures);
    $finish;
  end

endmodule
