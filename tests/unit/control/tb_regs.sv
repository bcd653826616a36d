// Register file and register port unit test

`timescale 1ps / 1fs

module tb_regs;

  import fcp_pkg::*;

  parameter int NUM_LANES = 8;
  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int DEPTH = DESC_ENTRIES / NUM_LANES;
  localparam int MAX_ALLOT = (DEPTH > 15) ? 15 : DEPTH;
  localparam int COUNTERS = 9;
  localparam int MAX_ACCESS = 16;

  // Clocks and reset pins
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;

  always #470.59 core_clk = ~core_clk;

  initial begin
    #1234;
    forever #4000 mgmt_clk = ~mgmt_clk;
  end

  // Resets as the top builds them
  logic core_rst;
  logic core_mgmt_rst;
  logic mgmt_rst;
  logic mgmt_core_rst;
  logic core_side_rst;
  logic mgmt_side_rst;

  fcp_reset_sync u_rst_core_core (.clk(core_clk), .rst_n(rst_core_n), .rst(core_rst));
  fcp_reset_sync u_rst_mgmt_core (.clk(core_clk), .rst_n(rst_mgmt_n), .rst(core_mgmt_rst));
  fcp_reset_sync u_rst_mgmt_mgmt (.clk(mgmt_clk), .rst_n(rst_mgmt_n), .rst(mgmt_rst));
  fcp_reset_sync u_rst_core_mgmt (.clk(mgmt_clk), .rst_n(rst_core_n), .rst(mgmt_core_rst));

  assign core_side_rst = core_rst | core_mgmt_rst;
  assign mgmt_side_rst = mgmt_rst | mgmt_core_rst;

  // Register port pins
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Crossing
  logic        req_toggle;
  logic        req_wr;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        acc_valid;
  logic        acc_wr;
  logic [15:2] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  // Core-side inputs
  logic                      ev_rx_frame = 1'b0;
  logic                      ev_tx_frame = 1'b0;
  logic                      ev_drop_lane = 1'b0;
  logic                      ev_drop_disabled = 1'b0;
  logic                      ev_drop_uncredited = 1'b0;
  logic                      ev_drop_nobuf = 1'b0;
  logic                      ev_crc_error = 1'b0;
  logic                      ev_abort = 1'b0;
  logic                      ev_bb_scs_recovered = 1'b0;
  logic [3:0]                ev_bb_scs_count = '0;
  logic                      free_list_ready = 1'b0;
  logic [8:0]                free_cells = '0;
  logic                      frame_open = 1'b0;
  logic [NUM_LANES-1:0][3:0] granted = '0;
  logic [NUM_LANES-1:0][4:0] held = '0;
  logic [NUM_LANES-1:0][7:0] scs_count = '0;
  logic [7:0]                total = '0;
  logic                      lr_marker = 1'b0;
  logic                      lnk_rst_seen = 1'b0;

  // Settings
  logic [NUM_LANES-1:0]      cfg_enable;
  logic [NUM_LANES-1:0]      cfg_cut;
  logic [NUM_LANES-1:0][3:0] cfg_allot;
  logic [NUM_LANES-1:0][3:0] cfg_login;
  logic [3:0]                cfg_bb_sc_n;
  logic                      lr_req_level;

  fcp_reg_port u_port (
    .clk        (mgmt_clk),
    .rst        (mgmt_side_rst),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_toggle (req_toggle),
    .req_wr     (req_wr),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  fcp_reg_core u_core (
    .clk        (core_clk),
    .rst        (core_side_rst),
    .req_toggle (req_toggle),
    .req_wr     (req_wr),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata),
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
  ) u_regs (
    .clk                 (core_clk),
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
    .total               (total),
    .lr_marker           (lr_marker),
    .lnk_rst_seen        (lnk_rst_seen),
    .cfg_enable          (cfg_enable),
    .cfg_cut             (cfg_cut),
    .cfg_allot           (cfg_allot),
    .cfg_login           (cfg_login),
    .cfg_bb_sc_n         (cfg_bb_sc_n),
    .lr_req_level        (lr_req_level)
  );

  // Bookkeeping
  int errors = 0;
  int accesses = 0;
  int longest = 0;
  bit outstanding = 1'b0;
  bit ack_prev = 1'b0;
  logic [31:0] lane_shadow[NUM_LANES];
  logic [15:0] unused_addresses[7] = '{16'h000C, 16'h00FC, 16'h0324, 16'h03FC, 16'h0400, 16'h1000, 16'hFFFC};

  task automatic fail(input string text);
    $display("ERROR at %0.1f ns: %s", $realtime / 1000.0, text);
    errors++;
  endtask

  // Watch the acknowledge in the middle of each cycle
  always @(negedge mgmt_clk) begin
    if (reg_ack === 1'b1 && ack_prev) begin
      fail("reg_ack high for two cycles");
    end
    if (reg_ack === 1'b1 && !outstanding) begin
      fail("reg_ack without an access");
    end
    if (mgmt_side_rst && reg_ack === 1'b1) begin
      fail("reg_ack while the register port is in reset");
    end
    if (ack_prev && !reg_req) begin
      outstanding = 1'b0;
    end
    ack_prev = (reg_ack === 1'b1);
  end

  // One access with the request held until the acknowledge
  task automatic access(input bit wr, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_wr = wr;
    reg_addr = addr;
    reg_wdata = wdata;
    outstanding = 1'b1;
    wait_ack(waited);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %04h", addr));
    end
    if (waited > MAX_ACCESS) begin
      fail($sformatf("access to %04h took %0d mgmt cycles", addr, waited));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    accesses++;
  endtask

  // Count the cycles up to the acknowledge, seen in its own cycle
  task automatic wait_ack(output int waited);
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4 * MAX_ACCESS);
    if (waited > longest) begin
      longest = waited;
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_lr_marker();
    @(negedge core_clk);
    lr_marker = 1'b1;
    @(negedge core_clk);
    lr_marker = 1'b0;
  endtask

  function automatic logic [31:0] lane_cfg_value(input logic [31:0] data, input logic [31:0] old, input bit loaded,
                                                 input int lane);
    logic [31:0] value;
    int others;
    value = data & 32'h000F_0F03;
    if (!loaded) begin
      value[0] = 1'b0;
    end
    others = 0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (i != lane) begin
        others += int'(lane_shadow[i][11:8]);
      end
    end
    if ((data[11:8] > 4'(DEPTH) && DEPTH < 16) || others + int'(data[11:8]) > 15) begin
      value[11:8] = old[11:8];
    end
    return value;
  endfunction

  function automatic logic [31:0] expected_status();
    logic [31:0] value;
    value = '0;
    value[0] = free_list_ready;
    value[1] = lr_req_level & ~lnk_rst_seen;
    value[2] = lnk_rst_seen;
    value[15:8] = free_cells[8] ? 8'hFF : free_cells[7:0];
    value[20:16] = (total > 8'd31) ? 5'd31 : total[4:0];
    return value;
  endfunction

  task automatic check_lane_outputs(input string what);
    for (int i = 0; i < NUM_LANES; i++) begin
      if (cfg_enable[i] !== lane_shadow[i][0] || cfg_cut[i] !== lane_shadow[i][1] ||
          cfg_allot[i] !== lane_shadow[i][11:8] || cfg_login[i] !== lane_shadow[i][19:16]) begin
        fail($sformatf("%s: lane %0d settings %b %b %0d %0d, expected %08h", what, i, cfg_enable[i], cfg_cut[i],
                       cfg_allot[i], cfg_login[i], lane_shadow[i]));
      end
    end
  endtask

  task automatic check_lanes(input string what);
    for (int i = 0; i < NUM_LANES; i++) begin
      expect_reg(16'h0100 + 16'(4 * i), lane_shadow[i], what);
    end
    check_lane_outputs(what);
  endtask

  // Wait until both sides of the crossing are out of reset and settled
  task automatic wait_out_of_reset();
    while (mgmt_side_rst !== 1'b0 || core_side_rst !== 1'b0 || core_rst !== 1'b0) begin
      @(posedge mgmt_clk);
    end
    repeat (2) @(posedge mgmt_clk);
  endtask

  // Reset values and read-only registers
  task automatic test_reset_values();
    $display("test reset values");
    expect_reg(16'h0000, {16'hFC01, 8'(NUM_LANES), 8'(DEPTH)}, "ID");
    expect_reg(16'h0004, 32'h0000_0001, "LINK_CTRL after reset");
    expect_reg(16'h0008, expected_status(), "STATUS after reset");
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_shadow[i] = '0;
    end
    check_lanes("LANE_CFG after reset");
    for (int c = 0; c < COUNTERS; c++) begin
      expect_reg(16'h0300 + 16'(4 * c), 32'd0, "counter after reset");
    end
    if (cfg_bb_sc_n !== 4'd0) begin
      fail("cfg_bb_sc_n not 0 after reset");
    end
  endtask

  // Link control, its refusals and the Link Reset request
  task automatic test_link_ctrl();
    logic [3:0] shown;
    $display("test LINK_CTRL");
    for (int n = 0; n < 16; n++) begin
      write_reg(16'h0004, {20'd0, 4'(n), 8'd0});
      shown = (n > 8) ? 4'd8 : 4'(n);
      expect_reg(16'h0004, {20'd0, shown, 7'd0, 1'b1}, "BB_SC_N write with LR_REQ 0");
      if (cfg_bb_sc_n !== shown) begin
        fail($sformatf("cfg_bb_sc_n %0d after writing %0d", cfg_bb_sc_n, n));
      end
    end
    write_reg(16'h0004, 32'h0000_0200);
    pulse_lr_marker();
    expect_reg(16'h0004, 32'h0000_0200, "LR_REQ cleared by the Link Reset marker");
    write_reg(16'h0004, 32'hFFFF_F201);
    expect_reg(16'h0004, 32'h0000_0201, "LR_REQ set by software");
    pulse_lr_marker();
    expect_reg(16'h0004, 32'h0000_0200, "LR_REQ cleared again");
    @(negedge core_clk);
    lnk_rst_seen = 1'b1;
    core_cycles(20);
    expect_reg(16'h0004, 32'h0000_0201, "LR_REQ set by a link domain reset");
    expect_reg(16'h0008, expected_status(), "STATUS during a link domain reset");
    @(negedge core_clk);
    lnk_rst_seen = 1'b0;
    pulse_lr_marker();
    expect_reg(16'h0004, 32'h0000_0200, "LR_REQ cleared after the link reset");
  endtask

  // Lane settings, refused enables and allotments
  task automatic test_lane_cfg();
    logic [31:0] data;
    $display("test LANE_CFG");
    free_list_ready = 1'b0;
    core_cycles(4);
    for (int i = 0; i < NUM_LANES; i++) begin
      data = $urandom() | 32'h1;
      write_reg(16'h0100 + 16'(4 * i), data);
      lane_shadow[i] = lane_cfg_value(data, lane_shadow[i], 1'b0, i);
    end
    check_lanes("ENABLE refused while the free list loads");
    @(negedge core_clk);
    free_list_ready = 1'b1;
    core_cycles(4);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        data = $urandom();
        write_reg(16'h0100 + 16'(4 * i), data);
        lane_shadow[i] = lane_cfg_value(data, lane_shadow[i], 1'b1, i);
      end
      check_lanes($sformatf("LANE_CFG round %0d", round));
    end

    // Clear the other allotments, then refuse an allotment above the queue depth and accept one at it
    for (int i = 1; i < NUM_LANES; i++) begin
      write_reg(16'h0100 + 16'(4 * i), 32'h0000_0001);
      lane_shadow[i] = 32'h0000_0001;
    end
    write_reg(16'h0100, 32'h0000_0003 | (32'(MAX_ALLOT) << 8));
    lane_shadow[0] = 32'h0000_0003 | (32'(MAX_ALLOT) << 8);
    if (DEPTH < 15) begin
      write_reg(16'h0100, 32'h0000_0001 | (32'(DEPTH + 1) << 8));
      lane_shadow[0] = 32'h0000_0001 | (32'(DEPTH) << 8);
    end
    check_lanes("ALLOT above the queue depth");

    // Refuse an allotment that takes the sum above the 15 credits of the pool
    write_reg(16'h0104, 32'h0000_0001 | (32'(15 - MAX_ALLOT) << 8));
    lane_shadow[1] = 32'h0000_0001 | (32'(15 - MAX_ALLOT) << 8);
    if (NUM_LANES > 2) begin
      write_reg(16'h0108, 32'h0000_0101);
      lane_shadow[2] = 32'h0000_0001;
    end
    check_lanes("ALLOT sum above the pool");

    // Lanes that do not exist
    for (int i = NUM_LANES; i < 64; i++) begin
      write_reg(16'h0100 + 16'(4 * i), 32'hFFFF_FFFF);
      expect_reg(16'h0100 + 16'(4 * i), 32'd0, "LANE_CFG beyond the lanes");
    end
    check_lanes("writes beyond the lanes");

    // A link domain reset clears every enable
    @(negedge core_clk);
    lnk_rst_seen = 1'b1;
    core_cycles(30);
    lnk_rst_seen = 1'b0;
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_shadow[i][0] = 1'b0;
    end
    write_reg(16'h0100, 32'h0000_0101);
    lane_shadow[0] = 32'h0000_0101;
    check_lanes("ENABLE after a link domain reset");
    pulse_lr_marker();
  endtask

  // Back-to-back writes with reg_req held high
  task automatic test_back_to_back();
    logic [31:0] data[NUM_LANES];
    int waited;
    $display("test back-to-back accesses");
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_wr = 1'b1;
    outstanding = 1'b1;
    for (int i = 0; i < NUM_LANES; i++) begin
      data[i] = $urandom();
      reg_addr = 16'h0100 + 16'(4 * i);
      reg_wdata = data[i];
      wait_ack(waited);
      if (reg_ack !== 1'b1 || waited > MAX_ACCESS) begin
        fail($sformatf("back-to-back write %0d took %0d cycles", i, waited));
      end
      lane_shadow[i] = lane_cfg_value(data[i], lane_shadow[i], 1'b1, i);
      accesses++;
    end
    reg_req = 1'b0;
    check_lanes("back-to-back writes");
  endtask

  // Lane status, STATUS and the Link Reset request level
  task automatic test_status();
    logic [31:0] expected;
    $display("test LANE_STAT and STATUS");
    for (int round = 0; round < 4; round++) begin
      @(negedge core_clk);
      for (int i = 0; i < NUM_LANES; i++) begin
        granted[i] = 4'($urandom());
        held[i] = (round == 0) ? 5'd0 : 5'($urandom());
        scs_count[i] = 8'($urandom());
      end
      free_cells = (round == 1) ? 9'd256 : (round == 2) ? 9'd255 : 9'($urandom_range(0, 254));
      total = (round == 3) ? 8'd32 : 8'($urandom_range(0, 31));
      frame_open = (round == 2);
      core_cycles(4);
      for (int i = 0; i < NUM_LANES; i++) begin
        expected = {8'd0, scs_count[i], 4'd0, (held[i] > 5'd15) ? 4'd15 : held[i][3:0], 4'd0, granted[i]};
        expect_reg(16'h0200 + 16'(4 * i), expected, "LANE_STAT");
      end
      expect_reg(16'h0200 + 16'(4 * NUM_LANES), 32'd0, "LANE_STAT beyond the lanes");
      write_reg(16'h0200 + 16'(4 * (round % NUM_LANES)), 32'hFFFF_FFFF);
      expect_reg(16'h0200 + 16'(4 * (round % NUM_LANES)), {8'd0, scs_count[round % NUM_LANES], 4'd0,
                 (held[round % NUM_LANES] > 5'd15) ? 4'd15 : held[round % NUM_LANES][3:0], 4'd0,
                 granted[round % NUM_LANES]}, "LANE_STAT after a write");
      write_reg(16'h0004, 32'h0000_0001);
      core_cycles(4);
      if (lr_req_level !== (free_list_ready && held == '0 && !frame_open)) begin
        fail($sformatf("lr_req_level %b with held %0d frame_open %b", lr_req_level, held != '0, frame_open));
      end
      expect_reg(16'h0008, expected_status(), "STATUS");
      pulse_lr_marker();
      core_cycles(3);
      if (lr_req_level !== 1'b0) begin
        fail("lr_req_level stays high after the Link Reset marker");
      end
    end

    // Unused addresses read 0 and ignore writes
    foreach (unused_addresses[k]) begin
      write_reg(unused_addresses[k], 32'hFFFF_FFFF);
      expect_reg(unused_addresses[k], 32'd0, "unused address");
    end
    write_reg(16'h0000, 32'h1234_5678);
    expect_reg(16'h0000, {16'hFC01, 8'(NUM_LANES), 8'(DEPTH)}, "ID after a write");
    write_reg(16'h0008, 32'hFFFF_FFFF);
    expect_reg(16'h0008, expected_status(), "STATUS after a write");
    expect_reg(16'h0006, 32'h0000_0000 | {20'd0, cfg_bb_sc_n, 8'd0}, "LINK_CTRL with address bits 1:0 set");
    check_lanes("after writes to unused addresses");
  endtask

  // Counters count, saturate and clear on any write
  task automatic test_counters();
    int counts[COUNTERS];
    int most;
    int bb_sum;
    logic [3:0] step;
    $display("test counters");
    for (int c = 0; c < COUNTERS; c++) begin
      counts[c] = $urandom_range(1, 300);
    end
    most = 300;
    bb_sum = 0;
    for (int n = 0; n < most; n++) begin
      @(negedge core_clk);
      step = 4'($urandom_range(0, 15));
      ev_rx_frame = n < counts[0];
      ev_tx_frame = n < counts[1];
      ev_drop_lane = n < counts[2];
      ev_drop_disabled = n < counts[3];
      ev_drop_uncredited = n < counts[4];
      ev_drop_nobuf = n < counts[5];
      ev_crc_error = n < counts[6];
      ev_abort = n < counts[7];
      ev_bb_scs_recovered = n < counts[8];
      ev_bb_scs_count = step;
      if (n < counts[8]) begin
        bb_sum += step;
      end
    end
    @(negedge core_clk);
    clear_events();
    for (int c = 0; c < 8; c++) begin
      expect_reg(16'h0300 + 16'(4 * c), 32'(counts[c]), $sformatf("counter %0d", c));
    end
    expect_reg(16'h0320, 32'(bb_sum), "BB_SCS_RECOVERED");

    // Saturate every counter
    @(negedge core_clk);
    set_events(1'b1, 4'd1);
    core_cycles(66000);
    clear_events();
    for (int c = 0; c < COUNTERS; c++) begin
      expect_reg(16'h0300 + 16'(4 * c), 32'h0000_FFFF, $sformatf("counter %0d saturated", c));
    end

    // Any write clears
    for (int c = 0; c < COUNTERS; c++) begin
      write_reg(16'h0300 + 16'(4 * c), $urandom());
      expect_reg(16'h0300 + 16'(4 * c), 32'd0, $sformatf("counter %0d cleared", c));
    end

    // A large recovery count saturates as well
    @(negedge core_clk);
    ev_bb_scs_recovered = 1'b1;
    ev_bb_scs_count = 4'd15;
    core_cycles(4370);
    clear_events();
    expect_reg(16'h0320, 32'h0000_FFFF, "BB_SCS_RECOVERED saturated by counts of 15");
    write_reg(16'h0320, 32'd0);
    expect_reg(16'h0320, 32'd0, "BB_SCS_RECOVERED cleared");
  endtask

  task automatic set_events(input logic value, input logic [3:0] count);
    ev_rx_frame = value;
    ev_tx_frame = value;
    ev_drop_lane = value;
    ev_drop_disabled = value;
    ev_drop_uncredited = value;
    ev_drop_nobuf = value;
    ev_crc_error = value;
    ev_abort = value;
    ev_bb_scs_recovered = value;
    ev_bb_scs_count = count;
  endtask

  task automatic clear_events();
    set_events(1'b0, 4'd0);
  endtask

  // An acknowledge may still come until the reset reaches the port
  task automatic wait_port_reset();
    while (mgmt_side_rst !== 1'b1) begin
      @(negedge mgmt_clk);
    end
    outstanding = 1'b0;
  endtask

  // The first access after a reset starts at the first edge out of reset
  task automatic access_at_release(input string what);
    logic [31:0] value;
    logic [31:0] data;
    int waited;
    data = 32'h0003_0102;
    reg_req = 1'b1;
    reg_wr = 1'b1;
    reg_addr = 16'h0100 + 16'(4 * (NUM_LANES - 1));
    reg_wdata = data;
    @(negedge mgmt_clk);
    while (mgmt_side_rst !== 1'b0) begin
      @(negedge mgmt_clk);
    end
    outstanding = 1'b1;
    @(negedge mgmt_clk);
    if (u_port.busy !== 1'b1) begin
      fail($sformatf("%s: access did not start in the first cycle out of reset", what));
    end
    wait_ack(waited);
    waited++;
    if (reg_ack !== 1'b1 || waited > MAX_ACCESS) begin
      fail($sformatf("%s: first access after reset took %0d cycles", what, waited));
    end
    reg_req = 1'b0;
    lane_shadow[NUM_LANES - 1] = lane_cfg_value(data, lane_shadow[NUM_LANES - 1], free_list_ready, NUM_LANES - 1);
    access(1'b0, 16'h0100 + 16'(4 * (NUM_LANES - 1)), 32'd0, value);
    if (value !== lane_shadow[NUM_LANES - 1]) begin
      fail($sformatf("%s: first access after reset wrote %08h, read %08h", what, lane_shadow[NUM_LANES - 1], value));
    end
  endtask

  // Management reset alone, idle and in the middle of accesses
  task automatic test_mgmt_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [15:0] addr;
    int counter_before;
    $display("test management reset");
    write_reg(16'h0318, 32'd0);
    @(negedge core_clk);
    ev_crc_error = 1'b1;
    core_cycles(123);
    ev_crc_error = 1'b0;
    for (int delay = 0; delay < 12; delay++) begin
      addr = 16'h0100;
      old_value = lane_shadow[0];
      data = $urandom() & 32'h000F_0FFE;
      @(negedge mgmt_clk);
      reg_req = 1'b1;
      reg_wr = 1'b1;
      reg_addr = addr;
      reg_wdata = data;
      outstanding = 1'b1;
      repeat (delay) @(posedge mgmt_clk);

      // Drop the pin mid-access for 150 ns; the access is never acknowledged
      #($urandom_range(0, 7999));
      rst_mgmt_n = 1'b0;
      wait_port_reset();
      #150000;
      rst_mgmt_n = 1'b1;
      access_at_release($sformatf("mgmt reset %0d", delay));

      // The interrupted write may or may not have taken effect
      access(1'b0, addr, 32'd0, value);
      if (value !== old_value && value !== lane_cfg_value(data, old_value, free_list_ready, 0)) begin
        fail($sformatf("interrupted write left %08h, neither old %08h nor new", value, old_value));
      end
      lane_shadow[0] = value;
      check_lanes("settings after a management reset");
    end
    expect_reg(16'h0318, 32'd123, "counter kept over management resets");
    expect_reg(16'h0004, {20'd0, cfg_bb_sc_n, 8'd0}, "LINK_CTRL kept over management resets");
  endtask

  // Core reset, which also resets the crossing and every register
  task automatic test_core_reset();
    logic [31:0] data;
    $display("test core reset");
    for (int delay = 0; delay < 6; delay++) begin
      data = $urandom();
      @(negedge mgmt_clk);
      reg_req = 1'b1;
      reg_wr = 1'b1;
      reg_addr = 16'h0104;
      reg_wdata = data;
      outstanding = 1'b1;
      repeat (delay) @(posedge mgmt_clk);
      #($urandom_range(0, 7999));
      rst_core_n = 1'b0;
      wait_port_reset();
      reg_req = 1'b0;
      #150000;
      if (cfg_enable !== '0 || cfg_allot !== '0 || lr_req_level !== 1'b0) begin
        fail("settings not cleared during a core reset");
      end
      rst_core_n = 1'b1;
      for (int i = 0; i < NUM_LANES; i++) begin
        lane_shadow[i] = '0;
      end
      access_at_release($sformatf("core reset %0d", delay));
      expect_reg(16'h0004, 32'h0000_0001, "LINK_CTRL after a core reset");
      expect_reg(16'h0318, 32'd0, "counter after a core reset");
      check_lanes("settings after a core reset");
    end
  endtask

  initial begin
    $display("tb_regs: %0d lanes, core_clk 1062.5 MHz, mgmt_clk 125 MHz", NUM_LANES);
    #200000;
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    wait_out_of_reset();
    if ($isunknown({reg_ack, reg_rdata, cfg_enable, cfg_cut, cfg_allot, cfg_login, cfg_bb_sc_n, lr_req_level})) begin
      fail("unknown output after reset");
    end
    test_reset_values();
    test_link_ctrl();
    test_lane_cfg();
    test_back_to_back();
    test_status();
    test_counters();
    test_mgmt_reset();
    test_core_reset();
    test_lane_cfg();
    $display("%0d accesses, longest %0d mgmt cycles", accesses, longest);
    if (errors == 0) begin
      $display("PASS tb_regs lanes=%0d", NUM_LANES);
      $finish;
    end else begin
      $display("FAIL tb_regs lanes=%0d errors=%0d", NUM_LANES, errors);
      $fatal(1, "register test failed");
    end
  end

endmodule
