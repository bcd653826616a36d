// Crossing cuts for the room proof

// Leave the synchronizer and the entry clock gate as black boxes, so that the proof script can replace their
// outputs with free values. The write pointer then reaches the read side as any value in any core cycle.
(* blackbox *)
module fcp_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule

(* blackbox *)
module fcp_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
endmodule
