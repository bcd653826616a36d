// Settings crossing unit test

`timescale 1ns / 1ps

module tb_cfg_cross (
  output logic finished,
  output logic failed
);

  localparam int NUM_LANES = 8;

  logic                      core_clk;
  logic                      clk;
  logic                      core_pin_n;
  logic                      link_pin_n;
  logic                      core_rst;
  logic                      rst;
  logic [NUM_LANES-1:0][3:0] cfg_login;
  logic [3:0]                cfg_bb_sc_n;
  logic                      lr_req;
  logic                      lnk_reset_done;
  logic [NUM_LANES-1:0][3:0] lnk_login;
  logic [3:0]                lnk_bb_sc_n;
  logic                      lnk_reset_req;

  int errors;
  int updates;

  fcp_reset_sync u_core_rst (.clk(core_clk), .rst_n(core_pin_n), .rst(core_rst));
  fcp_reset_sync u_link_rst (.clk(clk), .rst_n(link_pin_n), .rst(rst));

  fcp_cfg_cross #(.NUM_LANES(NUM_LANES)) dut (.*);

  initial begin
    core_clk = 1'b0;
    forever #0.4706 core_clk = ~core_clk;
  end

  initial begin
    clk = 1'b0;
    #0.21;
    forever #1.1765 clk = ~clk;
  end

  // Every value seen on the link side must be one the core side held, or the reset value
  logic [NUM_LANES*4+3:0] history[$];
  logic                   rst_before;

  always @(posedge clk) begin
    logic [NUM_LANES*4+3:0] seen;
    bit known;
    seen = {lnk_bb_sc_n, lnk_login};
    known = (seen == '0);
    foreach (history[i]) begin
      known |= (history[i] == seen);
    end
    if (!known) begin
      $display("tb_cfg_cross: link side shows %h, which the core never held", seen);
      errors++;
    end
    // The request register clears at the first edge of the reset
    if (rst && rst_before && lnk_reset_req) begin
      $display("tb_cfg_cross: reset request during link reset");
      errors++;
    end
    rst_before = rst;
  end

  // Change the settings on the core side and wait until the link side shows them
  task automatic change_and_wait(string what);
    int waited;
    @(negedge core_clk);
    for (int i = 0; i < NUM_LANES; i++) begin
      cfg_login[i] = 4'($urandom);
    end
    cfg_bb_sc_n = 4'($urandom % 9);
    history.push_back({cfg_bb_sc_n, cfg_login});
    waited = 0;
    while ({lnk_bb_sc_n, lnk_login} != {cfg_bb_sc_n, cfg_login} && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 40) begin
      $display("tb_cfg_cross: %s: settings did not arrive in 40 link cycles", what);
      errors++;
    end
    updates++;
  endtask

  // Watch the reset request for some link cycles
  task automatic expect_request(bit value, int limit, string what);
    int waited;
    waited = 0;
    while (lnk_reset_req !== value && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (lnk_reset_req !== value) begin
      $display("tb_cfg_cross: %s: lnk_reset_req is %b after %0d link cycles", what, lnk_reset_req, limit);
      errors++;
    end
  endtask

  task automatic hold_request(bit value, int cycles, string what);
    repeat (cycles) begin
      @(negedge clk);
      if (lnk_reset_req !== value) begin
        $display("tb_cfg_cross: %s: lnk_reset_req changed to %b", what, lnk_reset_req);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    finished = 1'b0;
    failed = 1'b0;
    errors = 0;
    updates = 0;
    core_pin_n = 1'b0;
    link_pin_n = 1'b0;
    cfg_login = '0;
    cfg_bb_sc_n = '0;
    lr_req = 1'b0;
    lnk_reset_done = 1'b0;
    history.push_back('0);
    #120;
    core_pin_n = 1'b1;
    link_pin_n = 1'b1;
    #30;

    // Settings follow changes made at random times
    for (int i = 0; i < 20; i++) begin
      change_and_wait("change");
      #($urandom % 30);
    end

    // Reset request: raised, dropped by a completion until the core withdraws it, raised again
    @(negedge core_clk);
    lr_req = 1'b1;
    expect_request(1'b1, 6, "request raised");
    @(negedge clk);
    lnk_reset_done = 1'b1;
    @(negedge clk);
    lnk_reset_done = 1'b0;
    if (lnk_reset_req !== 1'b0) begin
      $display("tb_cfg_cross: lnk_reset_req still 1 after the completion");
      errors++;
    end
    hold_request(1'b0, 20, "after completion, core still asking");
    @(negedge core_clk);
    lr_req = 1'b0;
    hold_request(1'b0, 10, "core withdrew");
    @(negedge core_clk);
    lr_req = 1'b1;
    expect_request(1'b1, 6, "request raised again");

    // A link reset alone: request 0 while in reset, settings recover afterwards
    link_pin_n = 1'b0;
    #110;
    if (lnk_reset_req !== 1'b0 || {lnk_bb_sc_n, lnk_login} !== '0) begin
      $display("tb_cfg_cross: link side not cleared by its reset");
      errors++;
    end
    link_pin_n = 1'b1;
    expect_request(1'b1, 12, "request after link reset");
    change_and_wait("after link reset");

    // A core reset alone: the request falls, and the settings recover
    core_pin_n = 1'b0;
    #110;
    core_pin_n = 1'b1;
    expect_request(1'b0, 1, "request during core reset");
    change_and_wait("after core reset");
    expect_request(1'b1, 12, "request after core reset");

    failed = (errors != 0);
    $display("%s tb_cfg_cross (%0d updates, %0d errors)", failed ? "FAIL" : "PASS", updates, errors);
    finished = 1'b1;
  end

endmodule
