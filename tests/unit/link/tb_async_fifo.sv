// Asynchronous FIFO unit test

`timescale 1ns / 1ps

module tb_async_fifo #(
  parameter int    WIDTH = 8,
  parameter int    DEPTH = 8,
  parameter real   WRITE_HALF = 1.1765,
  parameter real   READ_HALF = 0.4706,
  parameter string NAME = "fifo"
) (
  output logic finished,
  output logic failed
);

  logic             wclk;
  logic             rclk;
  logic             write_pin_n;
  logic             read_pin_n;
  logic             wrst_own;
  logic             wrst_other;
  logic             rrst_own;
  logic             rrst_other;
  logic             wrst;
  logic             rrst;
  logic             wr_valid;
  logic [WIDTH-1:0] wr_data;
  logic             wr_full;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_pop;

  int errors;
  int pushes;
  int pops;
  int resets;

  // Give each side the reset of both domains, as the top does
  fcp_reset_sync u_wrst_own (.clk(wclk), .rst_n(write_pin_n), .rst(wrst_own));
  fcp_reset_sync u_wrst_other (.clk(wclk), .rst_n(read_pin_n), .rst(wrst_other));
  fcp_reset_sync u_rrst_own (.clk(rclk), .rst_n(read_pin_n), .rst(rrst_own));
  fcp_reset_sync u_rrst_other (.clk(rclk), .rst_n(write_pin_n), .rst(rrst_other));

  assign wrst = wrst_own | wrst_other;
  assign rrst = rrst_own | rrst_other;

  fcp_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .scan_en(1'b0),
    .wclk(wclk),
    .wrst(wrst),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .rclk(rclk),
    .rrst(rrst),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop)
  );

  initial begin
    wclk = 1'b0;
    forever #(WRITE_HALF) wclk = ~wclk;
  end

  initial begin
    rclk = 1'b0;
    #0.13;
    forever #(READ_HALF) rclk = ~rclk;
  end

  // Scoreboard; a reset of either side loses what was stored
  logic [WIDTH-1:0] stored[$];
  bit               read_blind;
  int               push_percent;
  int               pop_percent;

  always @(posedge wclk) begin
    if (wrst) begin
      stored.delete();
      if (!wr_full) begin
        $display("tb_async_fifo %s: not full during write side reset", NAME);
        errors++;
      end
    end else if (wr_valid && !wr_full) begin
      stored.push_back(wr_data);
      pushes++;
    end
  end

  always @(posedge rclk) begin
    if (rrst) begin
      read_blind = 1'b0;
      if (rd_valid) begin
        $display("tb_async_fifo %s: valid during read side reset", NAME);
        errors++;
      end
    end else if (rd_valid && rd_pop && !read_blind) begin
      if (stored.size() == 0) begin
        $display("tb_async_fifo %s: read from an empty FIFO at %t", NAME, $time);
        errors++;
      end else begin
        if (rd_data !== stored[0]) begin
          $display("tb_async_fifo %s: read %h, want %h", NAME, rd_data, stored[0]);
          errors++;
        end
        void'(stored.pop_front());
      end
      pops++;
    end
  end

  // Drive at the falling edges
  always @(negedge wclk) begin
    wr_valid <= (($urandom % 100) < push_percent);
    wr_data <= WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom});
  end

  always @(negedge rclk) begin
    rd_pop <= (($urandom % 100) < pop_percent);
  end

  // Assert one side's reset pin for at least 100 ns
  task automatic pulse_reset(bit write_side);
    read_blind = 1'b1;
    if (write_side) begin
      write_pin_n = 1'b0;
    end else begin
      read_pin_n = 1'b0;
    end
    #(100 + $urandom % 40);
    write_pin_n = 1'b1;
    read_pin_n = 1'b1;
    resets++;
  endtask

  initial begin
    finished = 1'b0;
    failed = 1'b0;
    errors = 0;
    pushes = 0;
    pops = 0;
    resets = 0;
    read_blind = 1'b1;
    push_percent = 0;
    pop_percent = 0;
    write_pin_n = 1'b0;
    read_pin_n = 1'b0;
    #120;
    write_pin_n = 1'b1;
    read_pin_n = 1'b1;
    #40;

    // Fill without reading: exactly DEPTH entries fit
    push_percent = 100;
    #(60 * WRITE_HALF + 60 * READ_HALF + 50);
    push_percent = 0;
    #20;
    if (pushes != DEPTH || !wr_full) begin
      $display("tb_async_fifo %s: %0d entries fit, want %0d", NAME, pushes, DEPTH);
      errors++;
    end
    pop_percent = 100;
    #(20 * WRITE_HALF + 20 * READ_HALF + 50);
    if (pops != DEPTH || rd_valid || stored.size() != 0) begin
      $display("tb_async_fifo %s: %0d entries read back, want %0d", NAME, pops, DEPTH);
      errors++;
    end

    // Random traffic with resets of either side in the middle of it
    for (int round = 0; round < 12; round++) begin
      push_percent = 20 + $urandom % 81;
      pop_percent = 20 + $urandom % 81;
      #(200 + $urandom % 400);
      pulse_reset(round % 2 == 0);
      #($urandom % 20);
    end
    push_percent = 0;
    pop_percent = 100;
    #200;
    if (stored.size() != 0 || rd_valid) begin
      $display("tb_async_fifo %s: %0d entries left after draining", NAME, stored.size());
      errors++;
    end

    failed = (errors != 0);
    $display("%s tb_async_fifo %s (%0d pushes, %0d pops, %0d resets, %0d errors)", failed ? "FAIL" : "PASS", NAME,
             pushes, pops, resets, errors);
    finished = 1'b1;
  end

endmodule
