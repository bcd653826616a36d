// Credit request path unit test: request FIFO and output

`timescale 1ns / 1ps

module tb_rdy_out (
  output logic finished,
  output logic failed
);

  import fcp_pkg::*;

  localparam int NUM_LANES = 8;
  localparam int LANE_BITS = 3;

  logic                 core_clk;
  logic                 clk;
  logic                 core_rst;
  logic                 rst;
  logic                 push;
  crq_entry_t           push_data;
  logic                 full;
  logic                 fifo_valid;
  crq_entry_t           fifo_data;
  logic                 fifo_pop;
  logic                 lnk_reset_done;
  logic [3:0]           cfg_bb_sc_n;
  logic                 lnk_rdy_req;
  logic                 lnk_rdy_kind;
  logic [LANE_BITS-1:0] lnk_rdy_lane;
  logic                 lnk_rdy_ack;

  int errors;

  fcp_async_fifo #(.WIDTH(CRQ_ENTRY_BITS), .DEPTH(16)) u_fifo (
    .scan_en(1'b0),
    .wclk(core_clk),
    .wrst(core_rst),
    .wr_valid(push),
    .wr_data(push_data),
    .wr_full(full),
    .rclk(clk),
    .rrst(rst),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_pop(fifo_pop)
  );

  fcp_rdy_out #(.NUM_LANES(NUM_LANES), .LANE_BITS(LANE_BITS)) dut (.*);

  // Core clock at 1,062.5 MHz and link clock at 425 MHz
  initial begin
    core_clk = 1'b0;
    forever #0.4706 core_clk = ~core_clk;
  end

  initial begin
    clk = 1'b0;
    #0.3;
    forever #1.1765 clk = ~clk;
  end

  // Expected VC_RDYs in push order, per epoch
  bit [3:0] pushed [2][$];
  bit       link_epoch;
  int       sent [NUM_LANES];
  bit       scr_due;
  bit [3:0] scr_lane;
  int       taken_count;
  int       scr_count;
  bit       model_on;

  function automatic int modulus();
    return 1 << ((cfg_bb_sc_n > 8) ? 8 : cfg_bb_sc_n);
  endfunction

  // Record every push at the core edge
  always @(posedge core_clk) begin
    if (push && !full && !core_rst) begin
      pushed[push_data.epoch].push_back(push_data.lane);
    end
  end

  // Check every primitive taken, and that an offer holds until it is taken
  bit       was_waiting;
  bit       was_kind;
  bit [2:0] was_lane;

  always @(posedge clk) begin
    if (model_on && lnk_rdy_req && lnk_rdy_ack) begin
      taken_count++;
      if (scr_due) begin
        if (lnk_rdy_kind !== RDY_BB_SCR || lnk_rdy_lane !== scr_lane[LANE_BITS-1:0]) begin
          $display("tb_rdy_out: want BB_SCr(%0d), got kind %0d lane %0d", scr_lane, lnk_rdy_kind, lnk_rdy_lane);
          errors++;
        end
        scr_due = 1'b0;
        scr_count++;
      end else if (lnk_rdy_kind !== RDY_VC_RDY) begin
        $display("tb_rdy_out: unexpected BB_SCr(%0d)", lnk_rdy_lane);
        errors++;
      end else if (pushed[link_epoch].size() == 0) begin
        $display("tb_rdy_out: VC_RDY(%0d) that was never requested", lnk_rdy_lane);
        errors++;
      end else begin
        if (pushed[link_epoch][0][LANE_BITS-1:0] !== lnk_rdy_lane) begin
          $display("tb_rdy_out: VC_RDY(%0d), want VC_RDY(%0d)", lnk_rdy_lane, pushed[link_epoch][0]);
          errors++;
        end
        void'(pushed[link_epoch].pop_front());
        sent[lnk_rdy_lane] = ((sent[lnk_rdy_lane] % modulus()) + 1) % modulus();
        if (modulus() > 1 && sent[lnk_rdy_lane] == 0) begin
          scr_due = 1'b1;
          scr_lane = 4'(lnk_rdy_lane);
        end
      end
    end
    if (model_on && was_waiting && !lnk_reset_done && !rst) begin
      if (!lnk_rdy_req || lnk_rdy_kind !== was_kind || lnk_rdy_lane !== was_lane) begin
        $display("tb_rdy_out: an offer changed before it was taken at %t", $time);
        errors++;
      end
    end
    // A completion withdraws the offer and starts the counts again
    if (lnk_reset_done) begin
      link_epoch = ~link_epoch;
      pushed[0].delete();
      pushed[1].delete();
      for (int i = 0; i < NUM_LANES; i++) begin
        sent[i] = 0;
      end
      scr_due = 1'b0;
    end
    was_waiting = lnk_rdy_req & ~lnk_rdy_ack & ~lnk_reset_done;
    was_kind = lnk_rdy_kind;
    was_lane = lnk_rdy_lane;
  end

  // Push one request from the core side
  task automatic core_push(bit epoch, bit [3:0] lane);
    @(negedge core_clk);
    while (full) begin
      @(negedge core_clk);
    end
    push = 1'b1;
    push_data.epoch = epoch;
    push_data.lane = lane;
    @(negedge core_clk);
    push = 1'b0;
  endtask

  int  core_epoch;
  int  longest;
  int  cycles_on;
  int  taken_before;
  real push_time;

  initial begin
    finished = 1'b0;
    failed = 1'b0;
    errors = 0;
    model_on = 1'b0;
    link_epoch = 1'b0;
    scr_due = 1'b0;
    was_waiting = 1'b0;
    taken_count = 0;
    scr_count = 0;
    core_epoch = 0;
    for (int i = 0; i < NUM_LANES; i++) begin
      sent[i] = 0;
    end
    core_rst = 1'b1;
    rst = 1'b1;
    push = 1'b0;
    push_data = '0;
    lnk_reset_done = 1'b0;
    lnk_rdy_ack = 1'b0;
    cfg_bb_sc_n = 4'd2;
    repeat (10) @(negedge clk);
    core_rst = 1'b0;
    rst = 1'b0;
    repeat (4) @(negedge clk);
    model_on = 1'b1;

    // Latency from a push at a core edge to the request at the link side, with the output free
    longest = 0;
    lnk_rdy_ack = 1'b1;
    for (int i = 0; i < 20; i++) begin
      repeat ($urandom % 7) @(negedge core_clk);
      fork
        core_push(core_epoch[0], 4'($urandom % 8));
        begin
          @(posedge core_clk iff push);
          push_time = $realtime;
          @(posedge lnk_rdy_req);
          if (int'(($realtime - push_time) * 1000.0) > longest) begin
            longest = int'(($realtime - push_time) * 1000.0);
          end
        end
      join
      repeat (8) @(negedge clk);
    end
    $display("tb_rdy_out: push to lnk_rdy_req at most %0d ps (%0.2f link cycles of 2,353 ps)", longest,
             longest / 2353.0);
    if (longest > 4 * 2353) begin
      errors++;
    end

    // Sustained requests with the transmitter taking one every cycle: no gaps
    lnk_rdy_ack = 1'b1;
    fork
      for (int i = 0; i < 200; i++) begin
        core_push(core_epoch[0], 4'($urandom % 8));
      end
      begin
        repeat (20) @(posedge clk);
        taken_before = taken_count;
        cycles_on = 0;
        repeat (100) begin
          @(posedge clk);
          cycles_on++;
        end
        if (taken_count - taken_before != cycles_on) begin
          $display("tb_rdy_out: %0d primitives in %0d cycles with ack held", taken_count - taken_before, cycles_on);
          errors++;
        end
      end
    join
    repeat (40) @(negedge clk);

    // Random acknowledge, BB_SC_N from 0 to 3, and Link Reset completions with stale requests in flight
    for (int phase = 0; phase < 8; phase++) begin
      cfg_bb_sc_n = 4'(phase % 4);
      repeat (4) @(negedge clk);
      fork
        for (int i = 0; i < 300; i++) begin
          core_push(core_epoch[0], 4'($urandom % 4));
          if ($urandom % 4 == 0) begin
            repeat ($urandom % 4) @(negedge core_clk);
          end
        end
        for (int i = 0; i < 1500; i++) begin
          @(negedge clk);
          lnk_rdy_ack = ($urandom % 3 != 0) || (phase % 2 == 0);
        end
        begin
          if (phase >= 4) begin
            repeat (50 + $urandom % 100) @(negedge clk);
            lnk_reset_done = 1'b1;
            @(negedge clk);
            lnk_reset_done = 1'b0;
            // The core learns of the completion some cycles later and changes its epoch
            repeat (10) @(negedge clk);
            core_epoch++;
          end
        end
      join
      lnk_rdy_ack = 1'b1;
      repeat (60) @(negedge clk);
      if (pushed[link_epoch].size() != 0) begin
        $display("tb_rdy_out: %0d requests were never offered", pushed[link_epoch].size());
        errors++;
        pushed[link_epoch].delete();
      end
    end
    if (scr_count == 0) begin
      $display("tb_rdy_out: no BB_SCr was offered");
      errors++;
    end

    // Reset of the link side: no offer while in reset
    rst = 1'b1;
    core_rst = 1'b1;
    repeat (2) @(negedge clk);
    if (lnk_rdy_req !== 1'b0) begin
      $display("tb_rdy_out: offer during reset");
      errors++;
    end

    failed = (errors != 0);
    $display("%s tb_rdy_out (%0d primitives taken, %0d BB_SCr, %0d errors)", failed ? "FAIL" : "PASS",
             taken_count, scr_count, errors);
    finished = 1'b1;
  end

endmodule
