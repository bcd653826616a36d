// Packer room check on the core side

module fcp_room_props #(
  parameter int NUM_LANES = 15,
  parameter int LANE_BITS = $clog2(NUM_LANES),
  parameter int PTR_BITS = $clog2(64 / NUM_LANES) + 1,
  parameter bit STATUS_RULE = 1'b1,
  parameter bit MITER = 1'b0,
  parameter bit REACH = 1'b0
) (
  input  logic                               clk,
  input  logic                               core_rst,
  input  logic                               core_lnk_rst,
  input  logic                               core_mgmt_rst,
  input  logic                               scan_en,

  // Frame FIFO write side, cut by the proof script
  input  logic                               lnk_xrst,
  input  logic                               dec_valid,
`ifdef FCP_PAIRS
  input  logic [2*fcp_pkg::FF_ENTRY_BITS:0]  dec_entry,
`else
  input  fcp_pkg::ff_entry_t                 dec_entry,
`endif

  // Descriptor queues and forwarder
  input  logic [NUM_LANES-1:0]               queue_full,
  input  logic [NUM_LANES-1:0][PTR_BITS-1:0] queue_push_ptr,
  input  logic                               cell_ret_valid,
  input  logic [7:0]                         cell_ret_cell,
  input  logic                               rel_valid,
  input  logic [LANE_BITS-1:0]               rel_lane,
  input  logic                               ev_tx_frame,

  // Credit request FIFO
  input  logic                               crq_full,

  // Free-list memory
  input  logic [7:0]                         free_rdata,

  // Register crossing, management side
  input  logic                               req_toggle,
  input  logic                               req_wr,
  input  logic [15:2]                        req_addr,
  input  logic [31:0]                        req_wdata
);

  import fcp_pkg::*;

  // Frame FIFO
  logic      core_xrst;
  logic      ff_valid;
  ff_entry_t ff_entry;

  assign core_xrst = core_rst | core_lnk_rst;

  // Set the read gap, and the words of two entries of releases 1.4 and 2.1, as the patched top does, because
  // release 1.1's FIFO has no such parameters. The write side runs on the core clock here, since the proof
  // script cuts it away.
  fcp_async_fifo #(
`ifdef FCP_READ_GAP
    .READ_GAP (1'b1),
`endif
`ifdef FCP_PAIRS
    .PAIRS    (1'b1),
`endif
    .WIDTH    (FF_ENTRY_BITS),
    .DEPTH    (8)
  ) u_frame_fifo (
    .scan_en  (scan_en),
    .wclk     (clk),
    .wrst     (lnk_xrst),
    .wr_valid (dec_valid),
    .wr_data  (dec_entry),
    .wr_full  (),
    .rclk     (clk),
    .rrst     (core_xrst),
    .rd_valid (ff_valid),
    .rd_data  (ff_entry),
    .rd_pop   (ff_valid)
  );

  // Packer and free list
  logic                 cell_valid;
  logic [7:0]           cell_next;
  logic                 cell_take;
  logic                 free_list_ready;
  logic [8:0]           free_cells;
  logic [NUM_LANES-1:0] credit_avail;
  logic [NUM_LANES-1:0] cfg_enable;
  logic                 alloc_valid;
  logic [LANE_BITS-1:0] alloc_lane;
  logic                 alloc_store;
  logic                 frame_open;
  logic                 ev_rx_frame;
  logic                 ev_drop_lane;
  logic                 ev_drop_disabled;
  logic                 ev_drop_uncredited;
  logic                 ev_drop_nobuf;
  logic                 ev_crc_error;
  logic                 ev_abort;

  fcp_packer #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS),
    .PTR_BITS  (PTR_BITS)
  ) u_packer (
    .clk                (clk),
    .rst                (core_rst),
    .ff_valid           (ff_valid),
    .ff_entry           (ff_entry),
    .lnk_in_reset       (core_lnk_rst),
    .credit_avail       (credit_avail),
    .cfg_enable         (cfg_enable),
    .free_cells         (free_cells),
    .queue_full         (queue_full),
    .queue_push_ptr     (queue_push_ptr),
    .cell_valid         (cell_valid),
    .cell_next          (cell_next),
    .cell_take          (cell_take),
    .alloc_valid        (alloc_valid),
    .alloc_lane         (alloc_lane),
    .alloc_store        (alloc_store),
    .ev_rx_frame        (ev_rx_frame),
    .ev_drop_lane       (ev_drop_lane),
    .ev_drop_disabled   (ev_drop_disabled),
    .ev_drop_uncredited (ev_drop_uncredited),
    .ev_drop_nobuf      (ev_drop_nobuf),
    .ev_crc_error       (ev_crc_error),
    .ev_abort           (ev_abort),
    .frame_open         (frame_open),
    .bank_wr_valid      (),
    .bank_wr_bank       (),
    .bank_wr_cell       (),
    .bank_wr_data       (),
    .next_wr_valid      (),
    .next_wr_cell       (),
    .next_wr_data       (),
    .desc_wr_valid      (),
    .desc_wr_push       (),
    .desc_wr_lane       (),
    .desc_wr_addr       (),
    .desc_wr_data       (),
    .open_lanes         (),
    .open_ptr           (),
    .open_words         (),
    .start_valid        (),
    .start_lane         (),
    .start_cell         (),
    .start_sof          ()
  );

  fcp_free_list u_free_list (
    .clk             (clk),
    .rst             (core_rst),
    .cell_valid      (cell_valid),
    .cell_next       (cell_next),
    .cell_take       (cell_take),
    .ret_valid       (cell_ret_valid),
    .ret_cell        (cell_ret_cell),
    .free_list_ready (free_list_ready),
    .free_cells      (free_cells),
    .mem_ce          (),
    .mem_we          (),
    .mem_addr        (),
    .mem_wdata       (),
    .mem_rdata       (free_rdata)
  );

  // Credit manager
  logic                      mk_valid;
  logic [NUM_LANES-1:0][3:0] cfg_allot;
  logic [3:0]                cfg_bb_sc_n;
  logic                      lr_pending;
  logic [NUM_LANES-1:0][3:0] granted;
  logic [NUM_LANES-1:0][4:0] held;
  logic [NUM_LANES-1:0][7:0] scs_count;
  logic [7:0]                credit_total;
  logic                      ev_bb_scs_recovered;
  logic [3:0]                ev_bb_scs_count;
  logic                      lr_marker;

  assign mk_valid = ff_valid & (ff_entry.kind != FF_FRAME);

  fcp_credit_mgr #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) u_credit_mgr (
    .clk                 (clk),
    .rst                 (core_rst),
    .alloc_valid         (alloc_valid),
    .alloc_lane          (alloc_lane),
    .alloc_store         (alloc_store),
    .rel_valid           (rel_valid),
    .rel_lane            (rel_lane),
    .mk_valid            (mk_valid),
    .mk_kind             (ff_entry.kind),
    .mk_lane             (ff_entry.lane[LANE_BITS-1:0]),
    .cfg_allot           (cfg_allot),
    .cfg_bb_sc_n         (cfg_bb_sc_n),
    .lnk_rst_seen        (core_lnk_rst),
    .lr_pending          (lr_pending),
    .crq_full            (crq_full),
    .crq_push            (),
    .crq_data            (),
    .credit_avail        (credit_avail),
    .granted             (granted),
    .held                (held),
    .scs_count           (scs_count),
    .total               (credit_total),
    .ev_bb_scs_recovered (ev_bb_scs_recovered),
    .ev_bb_scs_count     (ev_bb_scs_count),
    .lr_marker           (lr_marker)
  );

  // Register crossing and register file
  logic        core_reg_rst;
  logic        acc_valid;
  logic        acc_wr;
  logic [15:2] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  assign core_reg_rst = core_rst | core_mgmt_rst;

  fcp_reg_core u_reg_core (
    .clk        (clk),
    .rst        (core_reg_rst),
    .req_toggle (req_toggle),
    .req_wr     (req_wr),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (),
    .ack_rdata  (),
    .acc_valid  (acc_valid),
    .acc_wr     (acc_wr),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  fcp_regfile #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) u_regfile (
    .clk                 (clk),
    .rst                 (core_rst),
    .acc_valid           (acc_valid),
    .acc_wr              (acc_wr),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_done            (acc_done),
    .acc_rdata           (acc_rdata),
    .ev_rx_frame         (ev_rx_frame),
    .ev_tx_frame         (ev_tx_frame),
    .ev_drop_lane        (ev_drop_lane),
    .ev_drop_disabled    (ev_drop_disabled),
    .ev_drop_uncredited  (ev_drop_uncredited),
    .ev_drop_nobuf       (ev_drop_nobuf),
    .ev_crc_error        (ev_crc_error),
    .ev_abort            (ev_abort),
    .ev_bb_scs_recovered (ev_bb_scs_recovered),
    .ev_bb_scs_count     (ev_bb_scs_count),
    .free_list_ready     (free_list_ready),
    .free_cells          (free_cells),
    .frame_open          (frame_open),
    .granted             (granted),
    .held                (held),
    .scs_count           (scs_count),
    .total               (credit_total),
    .lr_marker           (lr_marker),
    .lnk_rst_seen        (core_lnk_rst),
    .cfg_enable          (cfg_enable),
    .cfg_cut             (),
    .cfg_allot           (cfg_allot),
    .cfg_login           (),
    .cfg_bb_sc_n         (cfg_bb_sc_n),
    .lr_req_level        (),
    .lr_pending          (lr_pending)
  );

  // Start from a core reset, as after power-on, and allow any reset in any later cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (core_rst);
    end
  end

  // Keep a later beat of the frame between two first beats, as the decoder writes them. The rule restarts at
  // a reset of the read side, because a reset of either domain resets both sides of the FIFO.
  logic first_open;

  always_ff @(posedge clk) begin
    if (core_xrst) begin
      first_open <= 1'b0;
    end else if (ff_valid && ff_entry.kind == FF_FRAME) begin
      first_open <= ff_entry.first;
    end
  end

  always_comb begin
    if (ff_valid && ff_entry.kind == FF_FRAME && ff_entry.first) begin
      two_beats: assume (!first_open);
    end
  end

  // Let software set ENABLE only after a STATUS read has shown the free list loaded. Without this rule a write
  // that lands in the first cycle of the loaded list enables the lane while neither cell register is filled.
  logic status_read;
  logic enable_write;
  logic loaded_seen;

  assign status_read = acc_valid && !acc_wr && acc_addr == 14'h0002;
  assign enable_write = acc_valid && acc_wr && acc_addr[15:8] == 8'h01 && acc_wdata[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      loaded_seen <= 1'b0;
    end else if (status_read && free_list_ready) begin
      loaded_seen <= 1'b1;
    end
  end

  always_comb begin
    if (STATUS_RULE && enable_write && free_list_ready) begin
      status_first: assume (loaded_seen);
    end
  end

  // Relate the free list, the packer and the enables, for the induction. From release 1.3 on the list reports
  // itself loaded later than it loads, so the report and the load are checked apart.
  always_comb begin
    if (started) begin
      if (!free_list_ready) begin
        loading_idle: assert (cfg_enable == '0 && !loaded_seen && !u_packer.storing);
      end
      if (!u_free_list.loaded) begin
        loading_empty: assert (!u_packer.spare_valid && !cell_valid && !u_free_list.read_pending);
      end
      report_loaded: assert (!free_list_ready || u_free_list.loaded);
      if (STATUS_RULE) begin
        enable_seen: assert (cfg_enable == '0 || loaded_seen);
      end
      read_or_valid: assert (!(cell_valid && u_free_list.read_pending));
      cells_counted: assert (free_cells == u_free_list.list_count + 9'(u_free_list.read_pending)
                                         + 9'(cell_valid));
    end
  end

  // Check every first beat that passes all other terms of the room check and of accept, which are the only
  // places where room is used
  logic decided;

  assign decided = u_packer.beat_first && u_packer.lane_ok && u_packer.enable_slots[u_packer.lane]
                && u_packer.avail_slots[u_packer.lane] && (free_cells >= 9'(MAX_FRAME_CELLS))
                && !u_packer.full_slots[u_packer.lane];

  always_comb begin
    room_found: assert (!decided || u_packer.spare_valid || cell_valid);
  end

  // Report such a first beat as a failure, so that a bounded run shows that the assumptions leave one reachable
  always_comb begin
    if (REACH) begin
      decided_never: assert (!decided);
    end
  end

  // Show a lane holding credit while the free list loads, with no buffer freed since the reset
  logic freed;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      freed <= 1'b0;
    end else if (rel_valid || cell_ret_valid) begin
      freed <= 1'b1;
    end
  end

  always_comb begin
    if (started && !core_rst && !core_lnk_rst) begin
      credit_loading: cover (credit_avail != '0 && !free_list_ready && !freed);
    end
  end

  // Run the mutant beside the packer from the same state and compare every register and output
  if (MITER) begin : g_miter
    fcp_packer_mutant #(
      .NUM_LANES (NUM_LANES),
      .LANE_BITS (LANE_BITS),
      .PTR_BITS  (PTR_BITS)
    ) u_mutant (
      .clk                (clk),
      .rst                (core_rst),
      .ff_valid           (ff_valid),
      .ff_entry           (ff_entry),
      .lnk_in_reset       (core_lnk_rst),
      .credit_avail       (credit_avail),
      .cfg_enable         (cfg_enable),
      .free_cells         (free_cells),
      .queue_full         (queue_full),
      .queue_push_ptr     (queue_push_ptr),
      .cell_valid         (cell_valid),
      .cell_next          (cell_next),
      .cell_take          (),
      .alloc_valid        (),
      .alloc_lane         (),
      .alloc_store        (),
      .ev_rx_frame        (),
      .ev_drop_lane       (),
      .ev_drop_disabled   (),
      .ev_drop_uncredited (),
      .ev_drop_nobuf      (),
      .ev_crc_error       (),
      .ev_abort           (),
      .frame_open         (),
      .bank_wr_valid      (),
      .bank_wr_bank       (),
      .bank_wr_cell       (),
      .bank_wr_data       (),
      .next_wr_valid      (),
      .next_wr_cell       (),
      .next_wr_data       (),
      .desc_wr_valid      (),
      .desc_wr_push       (),
      .desc_wr_lane       (),
      .desc_wr_addr       (),
      .desc_wr_data       (),
      .open_lanes         (),
      .open_ptr           (),
      .open_words         (),
      .start_valid        (),
      .start_lane         (),
      .start_cell         (),
      .start_sof          ()
    );

`define FCP_ROOM_STATE(p) {p.spare_valid, p.spare_cell, p.in_frame, p.storing, p.open_lanes, p.open_words, \
      p.frame_lane, p.open_ptr, p.head_cell, p.sof_kind, p.beat_count, p.current_cell, p.bank_wr_data, \
      p.bank_wr_valid, p.next_wr_valid, p.bank_wr_bank, p.bank_wr_cell, p.next_wr_cell, p.next_wr_data, \
      p.desc_wr_valid, p.desc_wr_push, p.desc_wr_addr, p.desc_fields, p.alloc_valid, p.alloc_store, \
      p.ev_drop_lane, p.ev_drop_disabled, p.ev_drop_uncredited, p.ev_drop_nobuf, p.ev_rx_frame, \
      p.ev_crc_error, p.ev_abort}
`define FCP_ROOM_OUTPUTS(p) {p.cell_take, p.alloc_valid, p.alloc_lane, p.alloc_store, p.ev_rx_frame, \
      p.ev_drop_lane, p.ev_drop_disabled, p.ev_drop_uncredited, p.ev_drop_nobuf, p.ev_crc_error, p.ev_abort, \
      p.frame_open, p.bank_wr_valid, p.bank_wr_bank, p.bank_wr_cell, p.bank_wr_data, p.next_wr_valid, \
      p.next_wr_cell, p.next_wr_data, p.desc_wr_valid, p.desc_wr_push, p.desc_wr_lane, p.desc_wr_addr, \
      p.desc_wr_data, p.open_lanes, p.open_ptr, p.open_words, p.start_valid, p.start_lane, p.start_cell, \
      p.start_sof}

    always_comb begin
      if (!started) begin
        same_start: assume (`FCP_ROOM_STATE(u_mutant) == `FCP_ROOM_STATE(u_packer));
      end else begin
        same_state: assert (`FCP_ROOM_STATE(u_mutant) == `FCP_ROOM_STATE(u_packer));
      end
      same_outputs: assert (`FCP_ROOM_OUTPUTS(u_mutant) == `FCP_ROOM_OUTPUTS(u_packer));
    end
  end

endmodule
