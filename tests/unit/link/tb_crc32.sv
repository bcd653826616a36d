// CRC step unit test

`timescale 1ns / 1ps

module tb_crc32 (
  output logic finished,
  output logic failed
);

  localparam logic [31:0] POLY = 32'h04C11DB7;

  logic [31:0]  crc_in;
  logic [127:0] data;
  logic [1:0]   words;
  logic [31:0]  crc_out;

  int errors;

  fcp_crc32_d128 dut (.*);

  // Shift one bit at a time, bit 31 of each word first
  function automatic bit [31:0] crc_serial(bit [31:0] crc, bit [127:0] bits, int count);
    bit feedback;
    for (int w = 0; w < count; w++) begin
      for (int b = 31; b >= 0; b--) begin
        feedback = crc[31] ^ bits[32 * w + b];
        crc = {crc[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
      end
    end
    return crc;
  endfunction

  initial begin
    bit [31:0] want;
    finished = 1'b0;
    failed = 1'b0;
    errors = 0;
    for (int i = 0; i < 4000; i++) begin
      crc_in = (i % 5 == 0) ? 32'hFFFFFFFF : $urandom;
      data = {$urandom, $urandom, $urandom, $urandom};
      words = 2'(i % 4);
      #1;
      want = crc_serial(crc_in, data, int'(words) + 1);
      if (crc_out !== want) begin
        if (errors < 5) begin
          $display("tb_crc32: crc %h over %0d words of %h gives %h, want %h", crc_in, words + 1, data, crc_out, want);
        end
        errors++;
      end
    end

    // Check the reference itself: CRC-32/MPEG-2 of "123456789" is 0376E6E7
    want = crc_serial(32'hFFFFFFFF, {96'h0, 32'h31323334}, 1);
    want = crc_serial(want, {96'h0, 32'h35363738}, 1);
    for (int b = 7; b >= 0; b--) begin
      bit feedback;
      feedback = want[31] ^ (8'h39 >> b) & 1'b1;
      want = {want[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
    end
    if (want !== 32'h0376E6E7) begin
      $display("tb_crc32: reference model gives %h for the check string", want);
      errors++;
    end

    failed = (errors != 0);
    $display("%s tb_crc32 (%0d of 4000 random steps wrong)", failed ? "FAIL" : "PASS", errors);
    finished = 1'b1;
  end

endmodule
