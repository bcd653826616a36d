// Link unit tests

`timescale 1ns / 1ps

module tb_link_unit;

  import fcp_pkg::*;

  localparam int TESTS = 7;

  logic [TESTS-1:0] finished;
  logic [TESTS-1:0] failed;

  tb_crc32 u_crc32 (.finished(finished[0]), .failed(failed[0]));
  tb_os_decoder u_os_decoder (.finished(finished[1]), .failed(failed[1]));
  tb_partner_credit u_partner_credit (.finished(finished[2]), .failed(failed[2]));
  tb_rdy_out u_rdy_out (.finished(finished[3]), .failed(failed[3]));
  tb_cfg_cross u_cfg_cross (.finished(finished[4]), .failed(failed[4]));

  // Frame FIFO from the link at 425 MHz to the core at 1,062.5 MHz
  tb_async_fifo #(
    .WIDTH(FF_ENTRY_BITS),
    .DEPTH(8),
    .WRITE_HALF(1.1765),
    .READ_HALF(0.4706),
    .NAME("frame")
  ) u_frame_fifo (.finished(finished[5]), .failed(failed[5]));

  // Credit request FIFO from the core to the link
  tb_async_fifo #(
    .WIDTH(CRQ_ENTRY_BITS),
    .DEPTH(16),
    .WRITE_HALF(0.4706),
    .READ_HALF(1.1765),
    .NAME("credit request")
  ) u_request_fifo (.finished(finished[6]), .failed(failed[6]));

  // Stop when every test has finished, or at the time limit
  initial begin
    fork
      wait (&finished);
      #2ms;
    join_any
    if (!(&finished)) begin
      $display("FAIL tb_link_unit: tests %b did not finish", ~finished);
      $fatal(1, "time limit");
    end
    if (|failed) begin
      $display("FAIL tb_link_unit: %0d of %0d tests failed", $countones(failed), TESTS);
      $fatal(1, "unit tests failed");
    end
    $display("PASS tb_link_unit: %0d tests", TESTS);
    $finish;
  end

endmodule
