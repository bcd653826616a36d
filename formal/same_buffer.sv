// Crossbar output equivalence

module fcp_same_buffer #(
  parameter int NUM_LANES = 15,
  parameter int LANE_BITS = $clog2(NUM_LANES)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0][255:0]    bank_rdata,
  input  logic                 read_valid,
  input  logic                 read_pair,
  input  logic                 read_select,
  input  logic [LANE_BITS-1:0] read_lane,
  input  logic                 read_sof,
  input  logic [2:0]           read_sof_kind,
  input  logic                 read_last,
  input  logic                 read_two,
  input  logic [1:0]           read_words,
  input  logic [2:0]           read_eof_kind,
  input  logic                 read_open,
  input  logic                 read_queued,
  input  logic                 xbar_ready
);

  // Outputs of release 1.3
  logic [1:0]           pair_ready_13;
  logic                 xbar_valid_13;
  logic [127:0]         xbar_data_13;
  logic                 xbar_sof_13;
  logic                 xbar_eof_13;
  logic [LANE_BITS-1:0] xbar_lane_13;
  logic [2:0]           xbar_delim_13;
  logic [1:0]           xbar_words_13;
  logic                 ev_tx_frame_13;

  // Outputs of release 2.0
  logic [1:0]           pair_ready_20;
  logic                 xbar_valid_20;
  logic [127:0]         xbar_data_20;
  logic                 xbar_sof_20;
  logic                 xbar_eof_20;
  logic [LANE_BITS-1:0] xbar_lane_20;
  logic [2:0]           xbar_delim_20;
  logic [1:0]           xbar_words_20;
  logic                 ev_tx_frame_20;

  fcp_xbar_out #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) u_release13 (
    .clk           (clk),
    .rst           (rst),
    .bank_rdata    (bank_rdata),
    .read_valid    (read_valid),
    .read_pair     (read_pair),
    .read_select   (read_select),
    .read_lane     (read_lane),
    .read_sof      (read_sof),
    .read_sof_kind (read_sof_kind),
    .read_last     (read_last),
    .read_two      (read_two),
    .read_words    (read_words),
    .read_eof_kind (read_eof_kind),
    .read_open     (read_open),
    .read_queued   (read_queued),
    .pair_ready    (pair_ready_13),
    .xbar_valid    (xbar_valid_13),
    .xbar_data     (xbar_data_13),
    .xbar_sof      (xbar_sof_13),
    .xbar_eof      (xbar_eof_13),
    .xbar_lane     (xbar_lane_13),
    .xbar_delim    (xbar_delim_13),
    .xbar_words    (xbar_words_13),
    .xbar_ready    (xbar_ready),
    .ev_tx_frame   (ev_tx_frame_13)
  );

  fcp_xbar_out_release20 #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) u_release20 (
    .clk           (clk),
    .rst           (rst),
    .bank_rdata    (bank_rdata),
    .read_valid    (read_valid),
    .read_pair     (read_pair),
    .read_select   (read_select),
    .read_lane     (read_lane),
    .read_sof      (read_sof),
    .read_sof_kind (read_sof_kind),
    .read_last     (read_last),
    .read_two      (read_two),
    .read_words    (read_words),
    .read_eof_kind (read_eof_kind),
    .read_open     (read_open),
    .read_queued   (read_queued),
    .pair_ready    (pair_ready_20),
    .xbar_valid    (xbar_valid_20),
    .xbar_data     (xbar_data_20),
    .xbar_sof      (xbar_sof_20),
    .xbar_eof      (xbar_eof_20),
    .xbar_lane     (xbar_lane_20),
    .xbar_delim    (xbar_delim_20),
    .xbar_words    (xbar_words_20),
    .xbar_ready    (xbar_ready),
    .ev_tx_frame   (ev_tx_frame_20)
  );

  // Registers that reset leaves alone, then the registers by group
`define FCP_SAME_KEPT(p) {p.pair_select, p.pair_data[0], p.pair_data[1], p.capture_pair, p.capture_info, \
      p.pending_info[0], p.pending_info[1], p.pending_older, p.ahead_data[0], p.ahead_data[1], p.ahead_data[2], \
      p.ahead_info[0], p.ahead_info[1], p.ahead_info[2], p.skid_data[0], p.skid_data[1], p.skid_info[0], \
      p.skid_info[1], p.xbar_data}
`define FCP_SAME_PAIRS(p) {p.pair_select, p.pair_data[0], p.pair_data[1], p.capture_valid, p.capture_pair, \
      p.capture_info, p.pending, p.pending_info[0], p.pending_info[1], p.pending_older}
`define FCP_SAME_AHEAD(p) {p.ahead_data[0], p.ahead_data[1], p.ahead_data[2], p.ahead_info[0], p.ahead_info[1], \
      p.ahead_info[2], p.ahead_write, p.ahead_read, p.ahead_count, p.ahead_beats}
`define FCP_SAME_SERIAL(p) {p.half, p.waited}
`define FCP_SAME_OUTPUT(p) {p.skid_count, p.skid_write, p.skid_read, p.skid_ready, p.skid_data[0], \
      p.skid_data[1], p.skid_info[0], p.skid_info[1], p.xbar_valid, p.xbar_data, p.out_info, p.ev_tx_frame}
`define FCP_SAME_STEPS(p) {p.move, p.move_pair, p.move_beats, p.pop, p.push, p.start_wait, p.capture_fits, \
      p.stays, p.capturing, p.ahead_count_next, p.ahead_beats_next, p.head_info, p.beat_data, p.beat_info, \
      p.out_load, p.skid_push, p.skid_pop}

  // Reset in the first cycle, and allow a reset in any later cycle
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Start both copies with the same values in the registers that reset leaves alone. They are taken after the
  // first reset cycle, because release 2.0 reads past its buffer in that cycle when its read pointer powers up at 3.
  always_comb begin
    if (started && !settled) begin
      same_kept: assume (`FCP_SAME_KEPT(u_release13) == `FCP_SAME_KEPT(u_release20));
    end
  end

  // Compare the outputs in every cycle after the first reset
  always_comb begin
    if (started) begin
      same_pair_ready: assert (pair_ready_13 == pair_ready_20);
      same_xbar_valid: assert (xbar_valid_13 == xbar_valid_20);
      same_xbar_data: assert (xbar_data_13 == xbar_data_20);
      same_xbar_sof: assert (xbar_sof_13 == xbar_sof_20);
      same_xbar_eof: assert (xbar_eof_13 == xbar_eof_20);
      same_xbar_lane: assert (xbar_lane_13 == xbar_lane_20);
      same_xbar_delim: assert (xbar_delim_13 == xbar_delim_20);
      same_xbar_words: assert (xbar_words_13 == xbar_words_20);
      same_ev_tx_frame: assert (ev_tx_frame_13 == ev_tx_frame_20);
    end
  end

  // Compare the registers, the decisions taken from them, and keep release 2.0's pointers inside its buffer.
  // These close the induction in one step.
  always_comb begin
    if (started) begin
      same_steps: assert (`FCP_SAME_STEPS(u_release13) == `FCP_SAME_STEPS(u_release20));
      same_pairs: assert (`FCP_SAME_PAIRS(u_release13) == `FCP_SAME_PAIRS(u_release20));
      same_ahead: assert (`FCP_SAME_AHEAD(u_release13) == `FCP_SAME_AHEAD(u_release20));
      same_serial: assert (`FCP_SAME_SERIAL(u_release13) == `FCP_SAME_SERIAL(u_release20));
      same_output: assert (`FCP_SAME_OUTPUT(u_release13) == `FCP_SAME_OUTPUT(u_release20));
      pointers_in_range: assert (u_release20.ahead_write != 2'd3 && u_release20.ahead_read != 2'd3);
    end
  end

endmodule
