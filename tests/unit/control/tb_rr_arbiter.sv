// Round-robin arbiter unit test

`timescale 1ps / 1fs

module tb_rr_arbiter;

  parameter int NUM_LANES = 8;
  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int CYCLES = 20000;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [NUM_LANES-1:0] req = '0;
  logic [NUM_LANES-1:0] grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 grant_valid;

  int errors = 0;
  int last = NUM_LANES - 1;
  int cycle = 0;
  int expect_lane;
  int density;

  always #470.59 clk = ~clk;

  fcp_rr_arbiter #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .req         (req),
    .grant       (grant),
    .grant_lane  (grant_lane),
    .grant_valid (grant_valid)
  );

  // Check each grant against the next request after the last grant
  always @(posedge clk) begin
    if (!rst) begin
      expect_lane = -1;
      for (int k = 1; k <= NUM_LANES; k++) begin
        if (expect_lane < 0 && req[(last + k) % NUM_LANES]) begin
          expect_lane = (last + k) % NUM_LANES;
        end
      end
      if (grant_valid !== (req != '0)) begin
        $display("cycle %0d: grant_valid %b with requests %b", cycle, grant_valid, req);
        errors++;
      end
      if (expect_lane < 0) begin
        if (grant !== '0) begin
          $display("cycle %0d: grant %b without requests", cycle, grant);
          errors++;
        end
      end else begin
        if (grant !== (NUM_LANES'(1) << expect_lane) || int'(grant_lane) != expect_lane) begin
          $display("cycle %0d: requests %b after lane %0d, grant %b lane %0d, expected lane %0d",
                   cycle, req, last, grant, grant_lane, expect_lane);
          errors++;
        end
        last = expect_lane;
      end
    end
  end

  // Drive random requests of changing density
  initial begin
    $display("tb_rr_arbiter: %0d lanes, %0d cycles", NUM_LANES, CYCLES);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 1000 == 0) begin
        density = $urandom_range(1, 4);
      end
      for (int i = 0; i < NUM_LANES; i++) begin
        req[i] <= ($urandom_range(0, 4) < density);
      end
      @(posedge clk);
      if (cycle % 5000 == 0) begin
        $display("  cycle %0d, errors %0d", cycle, errors);
      end
    end
    if (errors == 0) begin
      $display("PASS tb_rr_arbiter lanes=%0d", NUM_LANES);
      $finish;
    end else begin
      $display("FAIL tb_rr_arbiter lanes=%0d errors=%0d", NUM_LANES, errors);
      $fatal(1, "arbiter test failed");
    end
  end

endmodule
