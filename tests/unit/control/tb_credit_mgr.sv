// Credit manager unit test

`timescale 1ps / 1fs

module tb_credit_mgr;

  import fcp_pkg::*;

  parameter int NUM_LANES = 8;
  parameter int RANDOM_CYCLES = 200000;
  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int DEPTH = DESC_ENTRIES / NUM_LANES;
  localparam int MAX_ALLOT = (DEPTH > 15) ? 15 : DEPTH;
  localparam int QUIET = 6;

  // Stimulus modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_PARTNER = 2;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      alloc_valid = 1'b0;
  logic [LANE_BITS-1:0]      alloc_lane = '0;
  logic                      alloc_store = 1'b0;
  logic                      rel_valid = 1'b0;
  logic [LANE_BITS-1:0]      rel_lane = '0;
  logic                      mk_valid = 1'b0;
  logic [1:0]                mk_kind = '0;
  logic [LANE_BITS-1:0]      mk_lane = '0;
  logic [NUM_LANES-1:0][3:0] cfg_allot = '0;
  logic [3:0]                cfg_bb_sc_n = '0;
  logic                      lnk_rst_seen = 1'b0;
  logic                      lr_pending = 1'b0;
  logic                      crq_full = 1'b0;
  logic                      crq_push;
  crq_entry_t                crq_data;
  logic [NUM_LANES-1:0]      credit_avail;
  logic [NUM_LANES-1:0][3:0] granted;
  logic [NUM_LANES-1:0][4:0] held;
  logic [NUM_LANES-1:0][7:0] scs_count;
  logic [7:0]                total;
  logic                      ev_bb_scs_recovered;
  logic [3:0]                ev_bb_scs_count;
  logic                      lr_marker;

  always #470.59 clk = ~clk;

  fcp_credit_mgr #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .alloc_valid         (alloc_valid),
    .alloc_lane          (alloc_lane),
    .alloc_store         (alloc_store),
    .rel_valid           (rel_valid),
    .rel_lane            (rel_lane),
    .mk_valid            (mk_valid),
    .mk_kind             (mk_kind),
    .mk_lane             (mk_lane),
    .cfg_allot           (cfg_allot),
    .cfg_bb_sc_n         (cfg_bb_sc_n),
    .lnk_rst_seen        (lnk_rst_seen),
    .lr_pending          (lr_pending),
    .crq_full            (crq_full),
    .crq_push            (crq_push),
    .crq_data            (crq_data),
    .credit_avail        (credit_avail),
    .granted             (granted),
    .held                (held),
    .scs_count           (scs_count),
    .total               (total),
    .ev_bb_scs_recovered (ev_bb_scs_recovered),
    .ev_bb_scs_count     (ev_bb_scs_count),
    .lr_marker           (lr_marker)
  );

  // Reference model state
  int m_granted[NUM_LANES];
  int m_held[NUM_LANES];
  int m_scs[NUM_LANES];
  int m_allot_prev[NUM_LANES];
  bit m_epoch;
  bit m_hold_valid;
  bit m_rec_b_valid;
  int m_rec_b_lane;
  int m_rec_b_lost;
  bit m_rec_c_valid;
  int m_rec_c_count;
  bit m_lr_prev;
  int m_total_hist[3];
  int m_last_grant;
  bit m_rr_known;
  crq_entry_t expect_queue[$];

  // Checker bookkeeping
  int errors = 0;
  int phase_errors = 0;
  int cycle = 0;
  int last_marker = -100;
  int grants = 0;
  int pushes = 0;
  int recovered_total = 0;
  int quiet_cycles = 0;
  int recover_events = 0;
  int lr_events = 0;
  int recovered_lane = -1;
  int max_partner_sum = 0;
  int max_pool = 0;
  int mode = MODE_IDLE;
  bit check_quiet = 1'b1;
  bit check_pool_bound = 1'b1;
  bit inject_lr = 1'b0;
  bit inject_rel = 1'b0;
  int last_rel_cycle = -1;
  int latency = -1;

  // Random stimulus settings
  int p_alloc = 30;
  int p_rel = 30;
  int p_marker = 3;
  int p_lr = 0;
  int p_full = 20;
  int p_cfg = 1;

  // Partner model
  int  p_credit[NUM_LANES];
  int  p_sent[NUM_LANES];
  bit  partner_send = 1'b0;
  bit  partner_release = 1'b0;
  bit  partner_markers = 1'b0;
  int  partner_rate = 50;
  int  lose_lane = -1;
  int  lose_count = 0;
  int  mark_pending = -1;

  function automatic int scs_mask_of(input int n);
    int limited;
    limited = (n > 8) ? 8 : n;
    return (1 << limited) - 1;
  endfunction

  function automatic int pool_sum();
    int sum;
    sum = 0;
    for (int i = 0; i < NUM_LANES; i++) begin
      sum += m_granted[i] + m_held[i];
    end
    return sum;
  endfunction

  function automatic bit lane_room(input int i);
    return (m_granted[i] + m_held[i]) < m_allot_prev[i];
  endfunction

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    phase_errors++;
  endtask

  task automatic model_reset();
    for (int i = 0; i < NUM_LANES; i++) begin
      m_granted[i] = 0;
      m_held[i] = 0;
      m_scs[i] = 0;
      m_allot_prev[i] = 0;
      p_credit[i] = 0;
      p_sent[i] = 0;
    end
    m_epoch = 1'b0;
    m_hold_valid = 1'b0;
    m_rec_b_valid = 1'b0;
    m_rec_c_valid = 1'b0;
    m_lr_prev = 1'b0;
    m_total_hist[0] = 0;
    m_total_hist[1] = 0;
    m_total_hist[2] = 0;
    m_rr_known = 1'b0;
    m_last_grant = NUM_LANES - 1;
    expect_queue.delete();
    mark_pending = -1;
  endtask

  // Compare, step the model, then drive the next cycle
  always @(posedge clk) begin
    int  mask;
    int  take[NUM_LANES];
    int  keep[NUM_LANES];
    int  rel[NUM_LANES];
    int  hit[NUM_LANES];
    int  grant_lane_now;
    bit  grant_now;
    bit  scs_mark;
    bit  lr_mark;
    bit  space;
    bit  could;
    bit  quiet;
    int  first_room;
    int  sum;
    int  lost;
    int  k;
    int  next_granted[NUM_LANES];
    crq_entry_t head;
    crq_entry_t entry;

    if (rst) begin
      model_reset();
    end else begin
      // Compare the registered state
      for (int i = 0; i < NUM_LANES; i++) begin
        if (int'(granted[i]) != m_granted[i] || int'(held[i]) != m_held[i] || int'(scs_count[i]) != m_scs[i]) begin
          fail($sformatf("lane %0d granted/held/scs %0d/%0d/%0d, model %0d/%0d/%0d", i, granted[i], held[i],
                         scs_count[i], m_granted[i], m_held[i], m_scs[i]));
        end
        if (credit_avail[i] !== (m_granted[i] != 0)) begin
          fail($sformatf("lane %0d credit_avail %b with granted %0d", i, credit_avail[i], m_granted[i]));
        end
      end
      if (int'(total) != m_total_hist[2]) begin
        fail($sformatf("total %0d, model %0d", total, m_total_hist[2]));
      end
      if (lr_marker !== m_lr_prev) begin
        fail($sformatf("lr_marker %b, model %b", lr_marker, m_lr_prev));
      end
      if (ev_bb_scs_recovered !== m_rec_c_valid || (m_rec_c_valid && int'(ev_bb_scs_count) != m_rec_c_count)) begin
        fail($sformatf("recovery event %b count %0d, model %b count %0d", ev_bb_scs_recovered, ev_bb_scs_count,
                       m_rec_c_valid, m_rec_c_count));
      end
      if (ev_bb_scs_recovered && ev_bb_scs_count != 0) begin
        recovered_total += ev_bb_scs_count;
        recover_events++;
      end
      if (lr_marker) begin
        lr_events++;
      end

      // Check the request output
      if (crq_push !== (m_hold_valid && !crq_full)) begin
        fail($sformatf("crq_push %b, model hold %b full %b", crq_push, m_hold_valid, crq_full));
      end
      if (crq_push) begin
        pushes++;
        if (last_rel_cycle >= 0 && latency < 0) begin
          latency = cycle - last_rel_cycle;
        end
        if (expect_queue.size() == 0) begin
          fail("crq_push without a grant");
        end else begin
          head = expect_queue.pop_front();
          if (crq_data !== head) begin
            fail($sformatf("crq_data epoch %b lane %0d, expected epoch %b lane %0d", crq_data.epoch, crq_data.lane,
                           head.epoch, head.lane));
          end
        end
        if (mode == MODE_PARTNER && crq_data.epoch == m_epoch) begin
          p_credit[crq_data.lane]++;
        end
      end

      // Decode this cycle's events
      mask = scs_mask_of(int'(cfg_bb_sc_n));
      scs_mark = mk_valid && mk_kind == FF_BB_SCS && cfg_bb_sc_n != 0;
      lr_mark = mk_valid && mk_kind == FF_LR_DONE;
      if (mk_valid) begin
        last_marker = cycle;
      end
      if (rel_valid) begin
        last_rel_cycle = cycle;
      end
      for (int i = 0; i < NUM_LANES; i++) begin
        hit[i] = (alloc_valid && int'(alloc_lane) == i) ? 1 : 0;
        take[i] = (hit[i] != 0 && m_granted[i] != 0) ? 1 : 0;
        keep[i] = (hit[i] != 0 && alloc_store) ? 1 : 0;
        rel[i] = (rel_valid && int'(rel_lane) == i) ? 1 : 0;
      end
      grant_now = dut.grant_any;
      grant_lane_now = int'(dut.grant_lane);

      // Check the grant rule
      sum = pool_sum();
      space = !m_hold_valid || !crq_full;
      could = 1'b0;
      first_room = -1;
      for (int d = 1; d <= NUM_LANES; d++) begin
        int lane;
        lane = (m_last_grant + d) % NUM_LANES;
        if (lane_room(lane)) begin
          could = 1'b1;
          if (first_room < 0) begin
            first_room = lane;
          end
        end
      end
      could = could && sum < POOL_CREDITS && space && !lnk_rst_seen && !lr_pending && !lr_mark;
      quiet = check_quiet && (cycle - last_marker) > QUIET && mode != MODE_IDLE;
      if (quiet) begin
        quiet_cycles++;
      end
      if (grant_now) begin
        grants++;
        if (!lane_room(grant_lane_now)) begin
          fail($sformatf("grant on lane %0d with granted %0d held %0d allot %0d", grant_lane_now,
                         m_granted[grant_lane_now], m_held[grant_lane_now], m_allot_prev[grant_lane_now]));
        end
        if (sum >= POOL_CREDITS) begin
          fail($sformatf("grant on lane %0d with pool total %0d", grant_lane_now, sum));
        end
        if (!space || lnk_rst_seen) begin
          fail("grant without room in the request path");
        end
        if (quiet && m_rr_known && grant_lane_now != first_room) begin
          fail($sformatf("grant on lane %0d, round robin after lane %0d gives lane %0d", grant_lane_now,
                         m_last_grant, first_room));
        end
        m_last_grant = grant_lane_now;
        m_rr_known = 1'b1;
        entry.epoch = m_epoch;
        entry.lane = 4'(grant_lane_now);
        expect_queue.push_back(entry);
      end else if (quiet && could) begin
        fail($sformatf("no grant while lane %0d has room and the pool total is %0d", first_room, sum));
      end
      if (sum > max_pool) begin
        max_pool = sum;
      end

      // Step the lane counts
      for (int i = 0; i < NUM_LANES; i++) begin
        int after;
        int g;
        after = m_granted[i] - take[i];
        g = (grant_now && grant_lane_now == i) ? 1 : 0;
        if (lr_mark) begin
          next_granted[i] = 0;
        end else if (m_rec_b_valid && m_rec_b_lane == i) begin
          k = (after < m_rec_b_lost) ? after : m_rec_b_lost;
          m_rec_c_count = k;
          next_granted[i] = after - k + g;
        end else begin
          next_granted[i] = after + g;
        end
      end

      // Step the recovery pipeline
      m_rec_c_valid = m_rec_b_valid && !lr_mark;
      lost = 0;
      if (scs_mark) begin
        lost = (-(m_scs[int'(mk_lane)] + hit[int'(mk_lane)])) & mask;
        if (lost > 15) begin
          lost = 15;
        end
      end
      m_rec_b_valid = scs_mark;
      m_rec_b_lane = int'(mk_lane);
      m_rec_b_lost = lost;

      for (int i = 0; i < NUM_LANES; i++) begin
        m_granted[i] = next_granted[i];
        m_held[i] = m_held[i] + keep[i] - rel[i];
        if (lr_mark || (scs_mark && int'(mk_lane) == i)) begin
          m_scs[i] = 0;
        end else if (hit[i] != 0) begin
          m_scs[i] = (m_scs[i] + 1) & mask;
        end
        m_allot_prev[i] = int'(cfg_allot[i]);
      end

      // Step the request holding register and epoch
      if (lnk_rst_seen) begin
        m_hold_valid = 1'b0;
        m_epoch = 1'b0;
        expect_queue.delete();
      end else begin
        if (grant_now) begin
          m_hold_valid = 1'b1;
        end else if (!crq_full) begin
          m_hold_valid = 1'b0;
        end
        if (lr_mark) begin
          m_epoch = ~m_epoch;
        end
      end
      m_lr_prev = lr_mark;
      m_total_hist[2] = m_total_hist[1];
      m_total_hist[1] = m_total_hist[0];
      // Loads keep a recovered amount until the cycle after the event
      m_total_hist[0] = pool_sum() + (m_rec_c_valid ? m_rec_c_count : 0);

      // Link Reset completion as the partner sees it
      if (lr_mark && mode == MODE_PARTNER) begin
        for (int i = 0; i < NUM_LANES; i++) begin
          p_credit[i] = 0;
        end
      end

      // Partner invariants
      if (mode == MODE_PARTNER) begin
        int partner_sum;
        int held_sum;
        partner_sum = 0;
        held_sum = 0;
        for (int i = 0; i < NUM_LANES; i++) begin
          partner_sum += p_credit[i];
          held_sum += m_held[i];
        end
        if (partner_sum > max_partner_sum) begin
          max_partner_sum = partner_sum;
        end
        if (check_pool_bound && partner_sum + held_sum > POOL_CREDITS) begin
          fail($sformatf("partner holds %0d credits with %0d frames held", partner_sum, held_sum));
        end
      end
    end

    // Drive the next cycle
    alloc_valid <= 1'b0;
    alloc_store <= 1'b0;
    rel_valid <= 1'b0;
    mk_valid <= 1'b0;
    if (!rst && inject_lr) begin
      mk_valid <= 1'b1;
      mk_kind <= FF_LR_DONE;
      inject_lr = 1'b0;
    end else if (!rst && inject_rel) begin
      rel_valid <= 1'b1;
      rel_lane <= '0;
      inject_rel = 1'b0;
    end else if (!rst && mode == MODE_RANDOM) begin
      drive_random();
    end else if (!rst && mode == MODE_PARTNER) begin
      drive_partner();
    end
    cycle++;
  end

  // Random events under the packer's rules
  task automatic drive_random();
    int lane;
    if ($urandom_range(0, 99) < p_alloc) begin
      lane = $urandom_range(0, NUM_LANES - 1);
      alloc_valid <= 1'b1;
      alloc_lane <= LANE_BITS'(lane);
      alloc_store <= (m_granted[lane] != 0) && ($urandom_range(0, 9) < 8) && (m_held[lane] <= DEPTH);
    end
    if ($urandom_range(0, 99) < p_rel) begin
      lane = $urandom_range(0, NUM_LANES - 1);
      if (m_held[lane] > 0) begin
        rel_valid <= 1'b1;
        rel_lane <= LANE_BITS'(lane);
      end
    end
    if (!lnk_rst_seen && $urandom_range(0, 999) < p_marker * 10) begin
      mk_valid <= 1'b1;
      mk_lane <= LANE_BITS'($urandom_range(0, NUM_LANES - 1));
      mk_kind <= ($urandom_range(0, 99) < p_lr) ? FF_LR_DONE : FF_BB_SCS;
    end
    if ($urandom_range(0, 99) < 10) begin
      crq_full <= ($urandom_range(0, 99) < p_full);
    end
    if ($urandom_range(0, 999) < p_cfg) begin
      cfg_allot[$urandom_range(0, NUM_LANES - 1)] <= 4'($urandom_range(0, MAX_ALLOT));
    end
    if ($urandom_range(0, 999) < p_cfg) begin
      cfg_bb_sc_n <= 4'($urandom_range(0, 10));
    end
    if (lnk_rst_seen) begin
      lnk_rst_seen <= ($urandom_range(0, 9) != 0);
    end else if ($urandom_range(0, 9999) < 2) begin
      lnk_rst_seen <= 1'b1;
    end
  endtask

  // A partner that sends only on credit and a crossbar that frees frames
  task automatic drive_partner();
    int lane;
    int tries;
    int blocked;
    blocked = mark_pending;
    if (mark_pending >= 0) begin
      mk_valid <= 1'b1;
      mk_kind <= FF_BB_SCS;
      mk_lane <= LANE_BITS'(mark_pending);
      mark_pending = -1;
    end
    if (partner_send && $urandom_range(0, 99) < partner_rate) begin
      lane = $urandom_range(0, NUM_LANES - 1);
      tries = 0;
      while ((p_credit[lane] == 0 || lane == blocked) && tries < NUM_LANES) begin
        lane = (lane + 1) % NUM_LANES;
        tries++;
      end
      if (p_credit[lane] > 0 && lane != blocked) begin
        p_credit[lane]--;
        p_sent[lane]++;
        if (lane == lose_lane && lose_count > 0) begin
          lose_count--;
          $display("  cycle %0d: frame on lane %0d lost on the link", cycle, lane);
        end else begin
          alloc_valid <= 1'b1;
          alloc_lane <= LANE_BITS'(lane);
          alloc_store <= m_granted[lane] != 0;
        end
        if (partner_markers && cfg_bb_sc_n != 0 && (p_sent[lane] % (1 << cfg_bb_sc_n)) == 0) begin
          mark_pending = lane;
        end
      end
    end
    if (partner_release && $urandom_range(0, 99) < 40) begin
      lane = $urandom_range(0, NUM_LANES - 1);
      tries = 0;
      while (m_held[lane] == 0 && tries < NUM_LANES) begin
        lane = (lane + 1) % NUM_LANES;
        tries++;
      end
      if (m_held[lane] > 0) begin
        rel_valid <= 1'b1;
        rel_lane <= LANE_BITS'(lane);
      end
    end
  endtask

  task automatic reset_dut();
    mode = MODE_IDLE;
    @(negedge clk);
    rst = 1'b1;
    crq_full = 1'b0;
    lnk_rst_seen = 1'b0;
    cfg_allot = '0;
    cfg_bb_sc_n = '0;
    partner_send = 1'b0;
    partner_release = 1'b0;
    partner_markers = 1'b0;
    lose_lane = -1;
    lose_count = 0;
    check_pool_bound = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if ($isunknown({crq_push, crq_data, credit_avail, granted, held, scs_count, total, ev_bb_scs_recovered,
                    ev_bb_scs_count, lr_marker})) begin
      fail("unknown output after reset");
    end
    phase_errors = 0;
    recovered_total = 0;
    max_partner_sum = 0;
    max_pool = 0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic report_phase(input string name);
    if (phase_errors == 0) begin
      $display("  phase %s passed (grants %0d, pushes %0d)", name, grants, pushes);
    end else begin
      $display("  phase %s FAILED with %0d errors", name, phase_errors);
    end
  endtask

  // Let the partner spend nothing and the crossbar free everything
  task automatic drain();
    partner_send = 1'b0;
    partner_release = 1'b1;
    wait_cycles(200);
  endtask

  task automatic check_partner_matches();
    for (int i = 0; i < NUM_LANES; i++) begin
      if (p_credit[i] != m_granted[i]) begin
        fail($sformatf("lane %0d partner credit %0d against granted %0d", i, p_credit[i], m_granted[i]));
      end
    end
  endtask

  // Random events against the model
  task automatic phase_random();
    $display("phase random: %0d cycles", RANDOM_CYCLES);
    reset_dut();
    for (int i = 0; i < NUM_LANES; i++) begin
      cfg_allot[i] = 4'($urandom_range(1, MAX_ALLOT));
    end
    cfg_bb_sc_n = 4'd2;
    p_lr = 5;
    mode = MODE_RANDOM;
    for (int block = 0; block < 10; block++) begin
      p_alloc = $urandom_range(5, 60);
      p_rel = $urandom_range(5, 60);
      p_full = $urandom_range(0, 80);
      p_marker = $urandom_range(0, 5);
      wait_cycles(RANDOM_CYCLES / 10);
      $display("  block %0d: alloc %0d%% rel %0d%% full %0d%% grants %0d, largest pool total %0d, errors %0d",
               block, p_alloc, p_rel, p_full, grants, max_pool, errors);
    end
    mode = MODE_IDLE;
    $display("  %0d cycles checked exactly, %0d recoveries, %0d Link Reset markers", quiet_cycles, recover_events,
             lr_events);
    if (recover_events == 0 || lr_events == 0) begin
      fail("random events reached no recovery or no Link Reset");
    end
    report_phase("random");
  endtask

  // R5: lower lane 0 and raise lane 1 while lane 0's credits are with the partner
  task automatic phase_r5();
    int grants_before;
    $display("phase R5: allotments 8,1,..,1, then lane 0 to 1 and lane 1 to 8");
    reset_dut();
    for (int i = 0; i < NUM_LANES; i++) begin
      cfg_allot[i] = (i == 0) ? 4'd8 : 4'd1;
    end
    mode = MODE_PARTNER;
    partner_send = 1'b1;
    partner_release = 1'b1;
    partner_rate = 60;
    wait_cycles(3000);
    $display("  traffic ran, largest partner credit sum %0d", max_partner_sum);

    // Stall the crossbar and the partner until every credit is with the partner
    drain();
    partner_release = 1'b0;
    $display("  partner holds lane 0: %0d credits, lane 1: %0d", p_credit[0], p_credit[1]);
    if (NUM_LANES == 8 && (p_credit[0] != 8 || p_credit[1] != 1)) begin
      fail("partner does not hold the full allotments before the writes");
    end
    grants_before = grants;
    cfg_allot[0] = 4'd1;
    wait_cycles(3);
    cfg_allot[1] = 4'd8;
    wait_cycles(20);
    if (NUM_LANES == 8 && grants != grants_before) begin
      fail("credit granted right after the allotment writes");
    end

    // The partner spends every credit while nothing is freed
    partner_send = 1'b1;
    partner_rate = 100;
    wait_cycles(200);
    $display("  partner spent its credits: held lane 0 %0d lane 1 %0d, largest partner credit sum %0d", m_held[0],
             m_held[1], max_partner_sum);
    if (max_partner_sum > POOL_CREDITS) begin
      fail($sformatf("partner held %0d credits", max_partner_sum));
    end

    // Free the frames and let traffic settle under the new allotments
    partner_release = 1'b1;
    partner_rate = 60;
    wait_cycles(3000);
    drain();
    partner_release = 1'b0;
    wait_cycles(20);
    check_partner_matches();
    $display("  settled credits: lane 0 %0d, lane 1 %0d, pool %0d", p_credit[0], p_credit[1], pool_sum());
    if (NUM_LANES == 8) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        if (m_granted[i] != ((i == 1) ? 8 : 1)) begin
          fail($sformatf("lane %0d settled at %0d credits", i, m_granted[i]));
        end
      end
    end
    if (max_partner_sum > POOL_CREDITS) begin
      fail($sformatf("partner held %0d credits", max_partner_sum));
    end
    mode = MODE_IDLE;
    report_phase("R5");
  endtask

  // R8: BB_SCs with no loss recovers nothing, one lost frame recovers one credit
  task automatic phase_bb_scs(input int n);
    int lane;
    $display("phase BB_SCs with BB_SC_N %0d", n);
    reset_dut();
    for (int i = 0; i < NUM_LANES; i++) begin
      cfg_allot[i] = 4'd2;
    end
    cfg_bb_sc_n = 4'(n);
    mode = MODE_PARTNER;
    partner_send = 1'b1;
    partner_release = 1'b1;
    partner_markers = 1'b1;
    partner_rate = 70;
    wait_cycles(4000);
    if (recovered_total != 0) begin
      fail($sformatf("%0d credits recovered without loss", recovered_total));
    end
    $display("  no loss: %0d credits recovered", recovered_total);

    // Lose one frame on one lane
    lane = NUM_LANES / 2;
    lose_lane = lane;
    lose_count = 1;
    wait_cycles(4000);
    partner_send = 1'b0;
    wait_cycles(50);
    drain();
    partner_release = 1'b0;
    wait_cycles(20);
    $display("  one frame lost on lane %0d: %0d credits recovered", lane, recovered_total);
    if (lose_count != 0) begin
      fail("the frame to lose was never sent");
    end
    if (recovered_total != 1) begin
      fail($sformatf("%0d credits recovered for one lost frame", recovered_total));
    end
    check_partner_matches();
    mode = MODE_IDLE;
    report_phase($sformatf("BB_SCs N=%0d", n));
  endtask

  // Link Reset marker while frames are held
  task automatic phase_link_reset();
    int held_before[NUM_LANES];
    int pushes_before;
    $display("phase Link Reset with frames held");
    reset_dut();
    for (int i = 0; i < NUM_LANES; i++) begin
      cfg_allot[i] = 4'd3;
    end
    mode = MODE_PARTNER;
    partner_send = 1'b1;
    partner_rate = 60;
    wait_cycles(400);
    partner_send = 1'b0;
    wait_cycles(20);
    for (int i = 0; i < NUM_LANES; i++) begin
      held_before[i] = m_held[i];
    end
    $display("  before the marker: pool total %0d, lane 0 held %0d", pool_sum(), m_held[0]);

    // The completion clears every lane's granted count and keeps the held frames
    inject_lr = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < NUM_LANES; i++) begin
      if (m_granted[i] != 0 || m_held[i] != held_before[i] || m_scs[i] != 0) begin
        fail($sformatf("lane %0d after the marker: granted %0d held %0d", i, m_granted[i], m_held[i]));
      end
    end
    $display("  after the marker: pool total %0d", pool_sum());
    pushes_before = pushes;
    wait_cycles(100);
    if (pool_sum() >= POOL_CREDITS && pushes != pushes_before) begin
      fail("credit granted while the pool total is 15 or more");
    end

    // Spend and free frames; grants come back only below 15
    partner_send = 1'b1;
    partner_release = 1'b1;
    wait_cycles(3000);
    drain();
    partner_release = 1'b0;
    wait_cycles(20);
    check_partner_matches();
    $display("  settled: pool total %0d, pushes %0d", pool_sum(), pushes - pushes_before);
    if (pool_sum() > POOL_CREDITS) begin
      fail("pool total above 15 after the frames were freed");
    end
    mode = MODE_IDLE;
    report_phase("Link Reset");
  endtask

  // Cycles from a freed buffer to its credit request
  task automatic phase_latency();
    $display("phase latency from rel_valid to crq_push");
    reset_dut();
    cfg_allot[0] = 4'd1;
    mode = MODE_PARTNER;
    partner_send = 1'b1;
    partner_rate = 100;
    wait_cycles(30);
    partner_send = 1'b0;
    wait_cycles(10);
    if (m_held[0] != 1 || m_granted[0] != 0) begin
      fail("lane 0 does not hold its one frame");
    end
    latency = -1;
    last_rel_cycle = -1;
    inject_rel = 1'b1;
    wait_cycles(10);
    $display("  rel_valid in cycle t gives crq_push in cycle t + %0d", latency);
    if (latency != 2) begin
      fail($sformatf("latency %0d cycles", latency));
    end
    mode = MODE_IDLE;
    report_phase("latency");
  endtask

  initial begin
    $display("tb_credit_mgr: %0d lanes", NUM_LANES);
    phase_latency();
    phase_random();
    phase_r5();
    phase_bb_scs(1);
    phase_bb_scs(2);
    phase_link_reset();
    if (errors == 0 && grants > 1000) begin
      $display("PASS tb_credit_mgr lanes=%0d grants=%0d", NUM_LANES, grants);
      $finish;
    end else begin
      $display("FAIL tb_credit_mgr lanes=%0d errors=%0d grants=%0d", NUM_LANES, errors, grants);
      $fatal(1, "credit manager test failed");
    end
  end

endmodule
