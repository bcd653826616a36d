// Partner credit unit test

`timescale 1ns / 1ps

module tb_partner_credit (
  output logic finished,
  output logic failed
);

  localparam int NUM_LANES = 8;
  localparam int LANE_BITS = 3;

  logic                      clk;
  logic                      rst;
  logic [3:0]                prim_vc_rdy;
  logic [3:0]                prim_bb_scr;
  logic [3:0][LANE_BITS-1:0] prim_lane;
  logic                      lnk_reset_done;
  logic                      lnk_tx_start;
  logic [LANE_BITS-1:0]      lnk_tx_lane;
  logic [NUM_LANES-1:0][3:0] cfg_login;
  logic [3:0]                cfg_bb_sc_n;
  logic [NUM_LANES-1:0]      lnk_tx_credit;

  int errors;
  int checks;
  int mid_range;

  fcp_partner_credit #(.NUM_LANES(NUM_LANES), .LANE_BITS(LANE_BITS)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #1.1765 clk = ~clk;
  end

  // Cycle model: primitives count two edges after they are taken, a completion discards those in flight
  int        model_credit [NUM_LANES];
  int        model_count [NUM_LANES];
  int        model_gain [NUM_LANES];
  bit [3:0]  stage_vc_rdy;
  bit [3:0]  stage_bb_scr;
  bit [3:0][LANE_BITS-1:0] stage_lane;
  bit        model_on;
  bit        model_synced;

  function automatic int modulus();
    return 1 << ((cfg_bb_sc_n > 8) ? 8 : cfg_bb_sc_n);
  endfunction

  always @(posedge clk) begin
    model_synced = model_on & (model_synced | lnk_reset_done);
    if (rst || !model_on) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        model_credit[i] = 0;
        model_count[i] = 0;
        model_gain[i] = 0;
      end
      stage_vc_rdy = '0;
      stage_bb_scr = '0;
    end else begin
      // Update the credit from the gain of the previous stage and this cycle's start
      for (int i = 0; i < NUM_LANES; i++) begin
        int sum;
        sum = lnk_reset_done ? int'(cfg_login[i]) : model_credit[i] + model_gain[i];
        if (lnk_tx_start && lnk_tx_lane == LANE_BITS'(i) && sum != 0) begin
          sum--;
        end
        model_credit[i] = (sum > 31) ? 31 : sum;
      end

      // Work the staged primitives in word order
      for (int i = 0; i < NUM_LANES; i++) begin
        model_gain[i] = 0;
      end
      if (lnk_reset_done) begin
        for (int i = 0; i < NUM_LANES; i++) begin
          model_count[i] = 0;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          int lane;
          lane = int'(stage_lane[k]);
          if (stage_vc_rdy[k]) begin
            model_gain[lane]++;
            model_count[lane] = (model_count[lane] + 1) % modulus();
          end
          if (stage_bb_scr[k]) begin
            model_gain[lane] += (modulus() - model_count[lane]) % modulus();
            model_count[lane] = 0;
          end
        end
        for (int i = 0; i < NUM_LANES; i++) begin
          if (model_gain[i] > 31) begin
            model_gain[i] = 31;
          end
        end
      end

      // Stage this cycle's primitives
      stage_vc_rdy = lnk_reset_done ? 4'd0 : prim_vc_rdy;
      stage_bb_scr = lnk_reset_done ? 4'd0 : prim_bb_scr;
      stage_lane = prim_lane;
    end
  end

  // Compare the transmit credit after every edge
  always @(negedge clk) begin
    if (model_synced) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        checks++;
        mid_range += int'(model_credit[i] > 0 && model_credit[i] < 31);
        if (lnk_tx_credit[i] !== (model_credit[i] != 0) || dut.credit[i] !== 5'(model_credit[i])) begin
          if (errors < 10) begin
            $display("tb_partner_credit: lane %0d credit %0d (bit %b), model %0d at %t", i, dut.credit[i],
                     lnk_tx_credit[i], model_credit[i], $time);
          end
          errors++;
        end
      end
    end
  end

  task automatic idle();
    prim_vc_rdy = '0;
    prim_bb_scr = '0;
    lnk_reset_done = 1'b0;
    lnk_tx_start = 1'b0;
  endtask

  task automatic link_reset();
    @(negedge clk);
    idle();
    lnk_reset_done = 1'b1;
    @(negedge clk);
    idle();
    repeat (3) @(negedge clk);
  endtask

  // Expect one lane's credit after the pipeline has settled
  task automatic expect_credit(int lane, int value, string what);
    repeat (4) @(negedge clk);
    if (dut.credit[lane] !== 5'(value)) begin
      $display("tb_partner_credit: %s: lane %0d credit %0d, want %0d", what, lane, dut.credit[lane], value);
      errors++;
    end
  endtask

  initial begin
    finished = 1'b0;
    failed = 1'b0;
    errors = 0;
    checks = 0;
    mid_range = 0;
    model_on = 1'b0;
    model_synced = 1'b0;
    rst = 1'b1;
    idle();
    prim_lane = '0;
    lnk_tx_lane = '0;
    cfg_bb_sc_n = 4'd1;
    for (int i = 0; i < NUM_LANES; i++) begin
      cfg_login[i] = 4'(i + 2);
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Design review case R8 with BB_SC_N 1: VC_RDY(3), VC_RDY(3), BB_SCr(3), VC_RDY(5) recovers nothing
    link_reset();
    prim_vc_rdy = 4'b1011;
    prim_bb_scr = 4'b0100;
    prim_lane = {3'd5, 3'd3, 3'd3, 3'd3};
    @(negedge clk);
    idle();
    expect_credit(3, 5 + 2, "R8 in one cycle, lane 3");
    expect_credit(5, 7 + 1, "R8 in one cycle, lane 5");

    // The same sequence spread over four cycles
    link_reset();
    for (int k = 0; k < 4; k++) begin
      prim_vc_rdy = (k == 2) ? 4'b0000 : 4'b0001;
      prim_bb_scr = (k == 2) ? 4'b0001 : 4'b0000;
      prim_lane = {9'd0, (k == 3) ? 3'd5 : 3'd3};
      @(negedge clk);
    end
    idle();
    expect_credit(3, 5 + 2, "R8 over four cycles, lane 3");
    expect_credit(5, 7 + 1, "R8 over four cycles, lane 5");

    // One VC_RDY lost on lane 3: the BB_SCr after it recovers exactly one credit
    link_reset();
    prim_vc_rdy = 4'b0001;
    prim_bb_scr = 4'b0010;
    prim_lane = {3'd0, 3'd0, 3'd3, 3'd3};
    @(negedge clk);
    idle();
    expect_credit(3, 5 + 2, "one VC_RDY lost, lane 3");

    // Saturate at 31 and at 0
    link_reset();
    for (int i = 0; i < 12; i++) begin
      prim_vc_rdy = 4'b1111;
      prim_lane = {4{3'd1}};
      @(negedge clk);
    end
    idle();
    expect_credit(1, 31, "saturation at 31");
    for (int i = 0; i < 40; i++) begin
      lnk_tx_start = 1'b1;
      lnk_tx_lane = 3'd1;
      @(negedge clk);
    end
    idle();
    expect_credit(1, 0, "saturation at 0");
    if (lnk_tx_credit[1] !== 1'b0 || lnk_tx_credit[2] !== 1'b1) begin
      $display("tb_partner_credit: transmit credit bits %b", lnk_tx_credit);
      errors++;
    end

    // Random primitives, starts and completions against the cycle model, for several BB_SC_N
    for (int phase = 0; phase < 6; phase++) begin
      cfg_bb_sc_n = (phase == 0) ? 4'd0 : (phase == 1) ? 4'd1 : (phase == 2) ? 4'd2 : (phase == 3) ? 4'd3
                  : (phase == 4) ? 4'd5 : 4'd12;
      for (int i = 0; i < NUM_LANES; i++) begin
        cfg_login[i] = 4'($urandom);
      end
      repeat (3) @(negedge clk);
      model_on = 1'b1;
      link_reset();
      for (int cycle = 0; cycle < 2500; cycle++) begin
        idle();
        // Send BB_SCr about once per 2^BB_SC_N VC_RDYs, so that recovery stays small
        for (int k = 0; k < 4; k++) begin
          if ($urandom % 8 == 0) begin
            prim_vc_rdy[k] = 1'b1;
          end else if ($urandom % (8 * ((modulus() > 2) ? modulus() / 2 : 1)) == 0) begin
            prim_bb_scr[k] = 1'b1;
          end
          prim_lane[k] = LANE_BITS'($urandom % 3);
        end
        // Start frames on the lane with most credit, so that the counts stay clear of saturation
        lnk_tx_lane = '0;
        for (int i = 1; i < 3; i++) begin
          if (model_credit[i] > model_credit[lnk_tx_lane]) begin
            lnk_tx_lane = LANE_BITS'(i);
          end
        end
        lnk_tx_start = ($urandom % 10) < ((model_credit[lnk_tx_lane] > 10) ? 9 : 1);
        lnk_reset_done = ($urandom % 300 == 0);
        @(negedge clk);
      end
      idle();
      repeat (4) @(negedge clk);
      model_on = 1'b0;
    end

    // Reset clears every credit
    rst = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (lnk_tx_credit !== '0) begin
      $display("tb_partner_credit: credit %b during reset", lnk_tx_credit);
      errors++;
    end
    rst = 1'b0;

    failed = (errors != 0);
    $display("%s tb_partner_credit (%0d of %0d lane checks wrong, %0d with credit between 1 and 30)",
             failed ? "FAIL" : "PASS", errors, checks, mid_range);
    finished = 1'b1;
  end

endmodule
