// Ordered-set decoder unit test

`timescale 1ns / 1ps

module tb_os_decoder (
  output logic finished,
  output logic failed
);

  import fcp_pkg::*;

  localparam int NUM_LANES = 8;
  localparam int LANE_BITS = 3;
  localparam logic [31:0] POLY = 32'h04C11DB7;

  // Stimulus tokens and link cycles
  localparam int T_WORD = 0;
  localparam int T_DONE = 1;
  localparam int T_SYNC_LOSS = 2;
  localparam int T_RATE = 3;
  localparam int T_GAP = 4;

  typedef struct {
    int        kind;
    bit        ctrl;
    bit [31:0] data;
  } token_t;

  typedef struct {
    bit             valid;
    bit             sync;
    bit [3:0]       ctrl;
    bit [3:0][31:0] data;
    bit             done;
    bit             rate_toggle;
  } cycle_t;

  typedef struct {
    ff_entry_t entry;
    int        frames_before;
  } expect_t;

  typedef struct {
    bit         scr;
    bit [3:0]   lane;
  } prim_t;

  logic clk;
  logic rst;
  logic scan_en;
  logic lnk_rx_valid;
  logic [127:0] lnk_rx_data;
  logic [3:0] lnk_rx_ctrl;
  logic lnk_rx_sync;
  logic lnk_reset_done;
  logic rate32;
  logic rate_seen;
  logic ff_rst;
  logic ff_full;
  logic ff_valid;
  ff_entry_t ff_data;
  logic [3:0] prim_vc_rdy;
  logic [3:0] prim_bb_scr;
  logic [3:0][LANE_BITS-1:0] prim_lane;

  int errors;
  int edge_count;
  bit check_exact;
  bit check_shape;

  fcp_os_decoder #(.NUM_LANES(NUM_LANES), .LANE_BITS(LANE_BITS)) dut (.*);

  // Run the link clock at 425 MHz
  initial begin
    clk = 1'b0;
    forever #1.1765 clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Stimulus and reference model, kept in a class so that its methods are compiled once
  class link_stream;
    token_t  tokens[$];
    cycle_t  cycles[$];
    expect_t expect_beats[$];
    expect_t expect_markers[$];
    prim_t   expect_prims[$];

    bit        m_open;
    bit [31:0] m_words[$];
    bit [2:0]  m_sof;
    int        m_frames;

    // Software CRC, bit 31 of each word first
    function bit [31:0] crc_word(bit [31:0] crc, bit [31:0] word);
      bit feedback;
      for (int b = 31; b >= 0; b--) begin
        feedback = crc[31] ^ word[b];
        crc = {crc[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
      end
      return crc;
    endfunction

    function bit [31:0] make_os(bit [7:0] kind, bit [7:0] arg);
      return {8'($urandom), arg, kind, OS_K28_5};
    endfunction

    function void add_word(bit ctrl, bit [31:0] data);
      token_t token;
      token.kind = T_WORD;
      token.ctrl = ctrl;
      token.data = data;
      tokens.push_back(token);
    endfunction

    function void add_event(int kind, int count = 0);
      token_t token;
      token.kind = kind;
      token.ctrl = 1'b0;
      token.data = 32'(count);
      tokens.push_back(token);
    endfunction

    // Add a frame of count words; the last word is the CRC, good or not
    function void add_frame(int count, bit good, bit [7:0] lane, bit [2:0] sof, bit [2:0] eof,
                                      int cut_at = -1, int cut_kind = T_DONE, bit inner_prims = 1'b0);
      bit [31:0] crc;
      bit [31:0] word;
      crc = 32'hFFFFFFFF;
      add_word(1'b1, make_os(OS_SOF, {5'd0, sof}));
      for (int i = 0; i < count; i++) begin
        if (i == cut_at) begin
          add_event(cut_kind);
        end
        if (i == count - 1 && count >= 2) begin
          word = good ? ~crc : ~crc ^ (32'h1 << ($urandom % 32));
        end else begin
          word = $urandom;
          if (i == 1) begin
            word[31:24] = lane;
          end
        end
        crc = crc_word(crc, word);
        add_word(1'b0, word);
        if (inner_prims && ($urandom % 8 == 0)) begin
          case ($urandom % 3)
            0: add_word(1'b1, make_os(OS_VC_RDY, 8'($urandom % 10)));
            1: add_word(1'b1, make_os(OS_BB_SCR, 8'($urandom % 10)));
            default: add_word(1'b1, make_os(8'hE5, 8'($urandom)));
          endcase
        end
      end
      if (cut_at == count) begin
        add_event(cut_kind);
      end
      add_word(1'b1, make_os(OS_EOF, {5'd0, eof}));
    endfunction

    // Add primitives between frames
    function void add_between(int count);
      for (int i = 0; i < count; i++) begin
        case ($urandom % 7)
          0: add_word(1'b1, make_os(OS_IDLE, 8'($urandom)));
          1: add_word(1'b1, make_os(OS_VC_RDY, 8'($urandom % 10)));
          2: add_word(1'b1, make_os(OS_BB_SCS, 8'($urandom % 10)));
          3: add_word(1'b1, make_os(OS_BB_SCR, 8'($urandom % 10)));
          4: add_word(1'b1, make_os(8'hE5, 8'($urandom)));
          5: add_word(1'b0, $urandom);
          default: add_word(1'b1, {24'($urandom), 8'h1C});
        endcase
      end
    endfunction

    // Pack tokens into link cycles; events end the cycle that is being filled
    function void pack(int gap_percent);
      cycle_t current;
      int slot;
      cycle_t empty;
      empty = '{default: 0};
      current = empty;
      current.valid = 1'b1;
      current.sync = 1'b1;
      slot = 0;
      foreach (tokens[t]) begin
        if (tokens[t].kind == T_WORD) begin
          current.ctrl[slot] = tokens[t].ctrl;
          current.data[slot] = tokens[t].data;
          slot++;
          if (slot == 4) begin
            cycles.push_back(current);
            current = empty;
            current.valid = 1'b1;
            current.sync = 1'b1;
            slot = 0;
            if (($urandom % 100) < gap_percent) begin
              cycles.push_back(empty);
            end
          end
        end else begin
          if (slot != 0) begin
            for (int k = slot; k < 4; k++) begin
              current.ctrl[k] = 1'b1;
              current.data[k] = {24'($urandom), 8'h1C};
            end
            cycles.push_back(current);
            current = empty;
            current.valid = 1'b1;
            current.sync = 1'b1;
            slot = 0;
          end
          case (tokens[t].kind)
            T_DONE: begin
              cycle_t done_cycle;
              done_cycle = empty;
              done_cycle.done = 1'b1;
              cycles.push_back(done_cycle);
              cycles.push_back(empty);
            end
            T_SYNC_LOSS: begin
              cycle_t lost;
              lost = empty;
              lost.valid = 1'b1;
              lost.sync = 1'b0;
              lost.ctrl = 4'($urandom);
              lost.data = {$urandom, $urandom, $urandom, $urandom};
              cycles.push_back(empty);
              cycles.push_back(lost);
              cycles.push_back(empty);
            end
            T_RATE: begin
              cycle_t toggle;
              toggle = empty;
              toggle.rate_toggle = 1'b1;
              cycles.push_back(toggle);
              for (int i = 0; i < 5; i++) begin
                cycles.push_back(empty);
              end
            end
            T_GAP: begin
              for (int i = 0; i < int'(tokens[t].data); i++) begin
                cycles.push_back(empty);
              end
            end
            default: begin
            end
          endcase
        end
      end
      if (slot != 0) begin
        for (int k = slot; k < 4; k++) begin
          current.ctrl[k] = 1'b1;
          current.data[k] = {24'($urandom), 8'h1C};
        end
        cycles.push_back(current);
      end
      for (int i = 0; i < 20; i++) begin
        cycles.push_back(empty);
      end
    endfunction

    // Reference model of the delivered entries

    function void model_end(bit cut, bit [2:0] cut_code, bit [2:0] eof_kind);
      int count;
      int beats;
      bit [31:0] crc;
      bit [7:0] lane;
      expect_t item;
      bit [2:0] eof;
      bit crc_ok;
      bit [2:0] code;

      m_open = 1'b0;
      count = m_words.size();
      if (count < 3) begin
        return;
      end
      crc = 32'hFFFFFFFF;
      foreach (m_words[i]) begin
        crc = crc_word(crc, m_words[i]);
      end
      if (cut) begin
        eof = EOF_A;
        crc_ok = 1'b0;
        code = cut_code;
      end else if (count < 7) begin
        eof = EOF_A;
        crc_ok = 1'b0;
        code = CUT_EARLY;
      end else if (crc == 32'hC704DD7B) begin
        eof = eof_kind;
        crc_ok = 1'b1;
        code = CUT_NONE;
      end else begin
        eof = EOF_NI;
        crc_ok = 1'b0;
        code = CUT_NONE;
      end
      lane = m_words[1][31:24];
      beats = (count + 3) / 4;
      for (int b = 0; b < beats; b++) begin
        item.entry = '0;
        item.entry.kind = FF_FRAME;
        item.entry.lane = lane[3:0];
        item.entry.bad_lane = (lane >= 8'(NUM_LANES));
        item.entry.first = (b == 0);
        item.entry.last = (b == beats - 1) && (count > 4);
        item.entry.sof = m_sof;
        item.entry.words = 2'(((b == beats - 1) ? (count - 4 * b) : 4) - 1);
        for (int w = 0; w < 4; w++) begin
          if (4 * b + w < count) begin
            item.entry.data[32*w +: 32] = m_words[4 * b + w];
          end
        end
        if (item.entry.last) begin
          item.entry.eof = eof;
          item.entry.crc_ok = crc_ok;
          item.entry.cut = code;
        end
        item.frames_before = m_frames;
        expect_beats.push_back(item);
      end
      if (count <= 4) begin
        item.entry = '0;
        item.entry.kind = FF_FRAME;
        item.entry.lane = lane[3:0];
        item.entry.bad_lane = (lane >= 8'(NUM_LANES));
        item.entry.last = 1'b1;
        item.entry.sof = m_sof;
        item.entry.eof = eof;
        item.entry.crc_ok = crc_ok;
        item.entry.cut = code;
        expect_beats.push_back(item);
      end
      m_frames++;
    endfunction

    function void model_marker(bit [1:0] kind, bit [3:0] lane);
      expect_t item;
      item.entry = '0;
      item.entry.kind = kind;
      item.entry.lane = lane;
      item.frames_before = m_frames;
      expect_markers.push_back(item);
    endfunction

    function void run_model();
      prim_t prim;
      m_open = 1'b0;
      m_frames = 0;
      m_words.delete();
      foreach (cycles[c]) begin
        if (cycles[c].rate_toggle && m_open) begin
          model_end(1'b1, CUT_RATE, 3'd0);
        end
        if (cycles[c].valid && !cycles[c].sync) begin
          if (m_open) begin
            model_end(1'b1, CUT_SYNC, 3'd0);
          end
        end else if (cycles[c].valid) begin
          for (int k = 0; k < 4; k++) begin
            bit [31:0] word;
            bit [7:0] arg;
            word = cycles[c].data[k];
            arg = word[23:16];
            if (!cycles[c].ctrl[k]) begin
              if (m_open) begin
                m_words.push_back(word);
                if (m_words.size() == 4 * MAX_FRAME_BEATS) begin
                  model_end(1'b1, CUT_OVERSIZE, 3'd0);
                end
              end
            end else if (word[7:0] == OS_K28_5) begin
              case (word[15:8])
                OS_SOF: begin
                  if (m_open) begin
                    model_end(1'b1, CUT_EARLY, 3'd0);
                  end
                  m_open = 1'b1;
                  m_words.delete();
                  m_sof = arg[2:0];
                end
                OS_EOF: begin
                  if (m_open) begin
                    model_end(1'b0, CUT_NONE, arg[2:0]);
                  end
                end
                OS_IDLE: begin
                  if (m_open) begin
                    model_end(1'b1, CUT_EARLY, 3'd0);
                  end
                end
                OS_BB_SCS: begin
                  if (arg < 8'(NUM_LANES)) begin
                    model_marker(FF_BB_SCS, arg[3:0]);
                  end
                end
                OS_VC_RDY, OS_BB_SCR: begin
                  bit dropped;
                  dropped = cycles[c].done || ((c + 1 < cycles.size()) && cycles[c + 1].done);
                  if (arg < 8'(NUM_LANES) && !dropped) begin
                    prim.scr = (word[15:8] == OS_BB_SCR);
                    prim.lane = arg[3:0];
                    expect_prims.push_back(prim);
                  end
                end
                default: begin
                end
              endcase
            end
          end
        end
        if (cycles[c].done) begin
          if (m_open) begin
            model_end(1'b1, CUT_RESET, 3'd0);
          end
          model_marker(FF_LR_DONE, 4'd0);
        end
      end
    endfunction

    function void clear();
      tokens.delete();
      cycles.delete();
      expect_beats.delete();
      expect_markers.delete();
      expect_prims.delete();
    endfunction

  endclass

  link_stream stream;

  // Compare every entry written into the frame FIFO
  int frames_seen;
  int beats_seen;
  int markers_seen;
  int lr_seen;
  int prims_seen;
  bit shape_open;
  int write_edges[$];

  function automatic string show(ff_entry_t entry);
    return $sformatf("kind %0d lane %0d bad %0d first %0d last %0d words %0d sof %0d eof %0d crc %0d cut %0d data %h",
                     entry.kind, entry.lane, entry.bad_lane, entry.first, entry.last, entry.words, entry.sof,
                     entry.eof, entry.crc_ok, entry.cut, entry.data);
  endfunction

  function automatic bit entry_match(ff_entry_t got, ff_entry_t want);
    bit match;
    match = (got.kind == want.kind) && (got.lane == want.lane);
    if (want.kind == FF_FRAME) begin
      match &= (got.bad_lane == want.bad_lane) && (got.first == want.first) && (got.last == want.last);
      match &= (got.words == want.words) && (got.sof == want.sof) && (got.eof == want.eof);
      match &= (got.crc_ok == want.crc_ok) && (got.cut == want.cut);
      for (int w = 0; w <= int'(want.words); w++) begin
        match &= (got.data[32*w +: 32] == want.data[32*w +: 32]);
      end
    end
    return match;
  endfunction

  always @(posedge clk) begin
    if (ff_valid) begin
      write_edges.push_back(edge_count);
      if (check_exact && ff_data.kind == FF_FRAME) begin
        if (stream.expect_beats.size() == 0) begin
          $display("tb_os_decoder: unexpected beat %s", show(ff_data));
          errors++;
        end else begin
          if (!entry_match(ff_data, stream.expect_beats[0].entry)) begin
            if (errors < 10) begin
              $display("tb_os_decoder: beat %0d differs\n  got  %s\n  want %s", beats_seen, show(ff_data),
                       show(stream.expect_beats[0].entry));
            end
            errors++;
          end
          void'(stream.expect_beats.pop_front());
        end
        beats_seen++;
        if (ff_data.last) begin
          frames_seen++;
        end
      end
      if (check_exact && ff_data.kind != FF_FRAME) begin
        if (stream.expect_markers.size() == 0) begin
          $display("tb_os_decoder: unexpected marker %s", show(ff_data));
          errors++;
        end else begin
          if (!entry_match(ff_data, stream.expect_markers[0].entry)
              || frames_seen != stream.expect_markers[0].frames_before) begin
            $display("tb_os_decoder: marker %0d differs (after %0d frames, want %0d)\n  got  %s\n  want %s",
                     markers_seen, frames_seen, stream.expect_markers[0].frames_before, show(ff_data),
                     show(stream.expect_markers[0].entry));
            errors++;
          end
          void'(stream.expect_markers.pop_front());
        end
        markers_seen++;
      end
      if (check_shape) begin
        if (ff_data.kind == FF_FRAME) begin
          if (ff_data.first == shape_open) begin
            $display("tb_os_decoder: beat with first %0b breaks frame order", ff_data.first);
            errors++;
          end
          shape_open = ~ff_data.last;
          beats_seen++;
          frames_seen += int'(ff_data.last);
        end else begin
          markers_seen++;
          if (shape_open) begin
            $display("tb_os_decoder: marker inside a frame");
            errors++;
          end
          if (ff_data.kind == FF_LR_DONE) begin
            lr_seen++;
          end
        end
      end
    end
  end

  // Compare the primitives handed to the partner credits, in word order
  always @(posedge clk) begin
    if (check_exact) begin
      for (int k = 0; k < 4; k++) begin
        if (prim_vc_rdy[k] || prim_bb_scr[k]) begin
          if (prim_vc_rdy[k] && prim_bb_scr[k]) begin
            $display("tb_os_decoder: slot %0d carries both primitives", k);
            errors++;
          end
          if (stream.expect_prims.size() == 0) begin
            $display("tb_os_decoder: unexpected primitive in slot %0d", k);
            errors++;
          end else begin
            if (stream.expect_prims[0].scr != prim_bb_scr[k]
                || stream.expect_prims[0].lane[LANE_BITS-1:0] != prim_lane[k]) begin
              $display("tb_os_decoder: primitive %0d differs", prims_seen);
              errors++;
            end
            void'(stream.expect_prims.pop_front());
          end
          prims_seen++;
        end
      end
    end
  end

  // Drive the cycles at the falling edge
  task automatic drive_all(bit random_full);
    foreach (stream.cycles[c]) begin
      @(negedge clk);
      lnk_rx_valid = stream.cycles[c].valid;
      lnk_rx_sync = stream.cycles[c].sync;
      lnk_rx_ctrl = stream.cycles[c].ctrl;
      lnk_rx_data = stream.cycles[c].data;
      lnk_reset_done = stream.cycles[c].done;
      if (stream.cycles[c].rate_toggle) begin
        rate32 = ~rate32;
      end
      // Stall the FIFO for one cycle now and then; the core reads at 2.5 times the link rate, so
      // longer stalls happen only around resets, which the stall cases cover
      if (random_full) begin
        ff_full = (c % 250 == 125);
      end
    end
    @(negedge clk);
    if (random_full) begin
      ff_full = 1'b0;
    end
    lnk_rx_valid = 1'b0;
    lnk_reset_done = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // Build the stimulus of one case
  localparam int CASES = 9;
  localparam int CASE_LATENCY = 6;
  localparam int CASE_STALLS = 7;
  localparam int CASE_FIFO_RESET = 8;

  function automatic string build_case(int index);
    int length;
    case (index)
      0: begin
        // Good frames with the SOF in every slot and every length from 7 to 24
        for (int align = 0; align < 4; align++) begin
          for (int count = 7; count <= 24; count++) begin
            stream.add_event(T_GAP, 1);
            for (int i = 0; i < align; i++) begin
              stream.add_word(1'b1, stream.make_os(OS_IDLE, 8'd0));
            end
            stream.add_frame(count, 1'b1, 8'($urandom % 8), 3'($urandom % 4), 3'($urandom % 3));
            stream.add_between(2);
          end
        end
        return "aligned good frames";
      end
      1: begin
        // Bad CRC, back-to-back frames and primitives inside frames
        for (int i = 0; i < 60; i++) begin
          stream.add_frame(7 + $urandom % 30, ($urandom % 3) != 0, 8'($urandom % 10), 3'($urandom % 4),
                           3'($urandom % 4), -1, T_DONE, 1'b1);
          if ($urandom % 2 == 0) begin
            stream.add_between($urandom % 3);
          end
        end
        stream.add_between(4);
        return "back-to-back and bad CRC";
      end
      2: begin
        // Short frames from 0 to 6 words in every slot, and four BB_SCs in one cycle
        for (int count = 0; count <= 6; count++) begin
          for (int align = 0; align < 4; align++) begin
            stream.add_event(T_GAP, 1);
            for (int i = 0; i < align; i++) begin
              stream.add_word(1'b1, stream.make_os(OS_IDLE, 8'd0));
            end
            stream.add_frame(count, 1'b1, 8'($urandom % 8), 3'd1, 3'd0);
            stream.add_between(1);
          end
        end
        stream.add_event(T_GAP, 1);
        for (int i = 0; i < 4; i++) begin
          stream.add_word(1'b1, stream.make_os(OS_BB_SCS, 8'(i + 2)));
        end
        stream.add_event(T_GAP, 3);
        stream.add_frame(9, 1'b1, 8'd3, 3'd1, 3'd0);
        for (int i = 0; i < 4; i++) begin
          stream.add_word(1'b1, stream.make_os(OS_BB_SCS, 8'(i)));
        end
        stream.add_between(3);
        return "short frames and markers";
      end
      3: begin
        // Oversize frames and the longest frame that passes
        for (int i = 0; i < 4; i++) begin
          length = (i == 0) ? 535 : (i == 1) ? 536 : (i == 2) ? 537 : 600;
          stream.add_frame(length, 1'b1, 8'd5, 3'd2, 3'd1);
          stream.add_between(2);
          stream.add_frame(8, 1'b1, 8'd1, 3'd0, 3'd0);
          stream.add_between(2);
        end
        return "oversize frames";
      end
      4: begin
        // Cuts inside frames: Link Reset completion, sync loss and rate change
        for (int i = 0; i < 24; i++) begin
          stream.add_frame(7 + $urandom % 20, 1'b1, 8'($urandom % 8), 3'd1, 3'd0, $urandom % 12, T_DONE + (i % 3));
          stream.add_between(2);
          stream.add_frame(9, 1'b1, 8'($urandom % 8), 3'd1, 3'd0);
          stream.add_between(2);
          // Primitives on both sides of a completion; those before it go to the old credit
          for (int k = 0; k < 1 + i % 7; k++) begin
            stream.add_word(1'b1, stream.make_os((k % 2 == 0) ? OS_VC_RDY : OS_BB_SCR, 8'(k)));
          end
          stream.add_event(T_DONE);
          for (int k = 0; k < 3; k++) begin
            stream.add_word(1'b1, stream.make_os(OS_VC_RDY, 8'(k + 4)));
          end
          stream.add_between(1);
        end
        return "cuts";
      end
      5: begin
        // Long random traffic with short FIFO stalls
        for (int i = 0; i < 400; i++) begin
          case ($urandom % 20)
            0: stream.add_frame($urandom % 7, 1'b1, 8'($urandom % 10), 3'($urandom % 4), 3'($urandom % 4));
            1: stream.add_frame(7 + $urandom % 20, 1'b1, 8'($urandom % 8), 3'd1, 3'd0, $urandom % 10,
                                T_DONE + ($urandom % 3));
            2: stream.add_frame(530 + $urandom % 12, 1'b1, 8'($urandom % 8), 3'd1, 3'd0);
            default: stream.add_frame(7 + $urandom % 60, ($urandom % 5) != 0, 8'($urandom % 10), 3'($urandom % 4),
                                      3'($urandom % 4), -1, T_DONE, ($urandom % 2) == 1);
          endcase
          stream.add_between($urandom % 5);
          if ($urandom % 10 == 0) begin
            stream.add_event(T_GAP, $urandom % 4);
          end
        end
        stream.add_between(4);
        return "random traffic";
      end
      CASE_LATENCY: begin
        // SOF in slot 3, then continuous words
        for (int i = 0; i < 3; i++) begin
          stream.add_word(1'b1, stream.make_os(OS_IDLE, 8'd0));
        end
        stream.add_frame(20, 1'b1, 8'd2, 3'd1, 3'd0);
        stream.add_between(3);
        return "latency";
      end
      CASE_STALLS: begin
        // FIFO held full for long stretches
        for (int i = 0; i < 120; i++) begin
          stream.add_frame(7 + $urandom % 30, 1'b1, 8'($urandom % 8), 3'd1, 3'd0);
          stream.add_between(1 + $urandom % 3);
          if (i % 10 == 5) begin
            stream.add_event(T_DONE);
          end
        end
        return "FIFO stalls";
      end
      default: begin
        // Write side reset in mid-frame
        for (int i = 0; i < 40; i++) begin
          stream.add_frame(7 + $urandom % 30, 1'b1, 8'($urandom % 8), 3'd1, 3'd0);
          stream.add_between(2);
        end
        return "write side reset";
      end
    endcase
  endfunction

  // Hold the FIFO full, or its write side in reset, now and then
  task automatic disturb(int index);
    if (index == CASE_STALLS) begin
      for (int i = 0; i < 40; i++) begin
        repeat (5 + $urandom % 20) @(negedge clk);
        ff_full = 1'b1;
        repeat (1 + $urandom % 40) @(negedge clk);
        ff_full = 1'b0;
      end
    end else if (index == CASE_FIFO_RESET) begin
      for (int i = 0; i < 6; i++) begin
        repeat (15 + $urandom % 30) @(negedge clk);
        ff_rst = 1'b1;
        shape_open = 1'b0;
        repeat (1 + $urandom % 8) @(negedge clk);
        ff_rst = 1'b0;
      end
    end
  endtask

  initial begin
    string name;
    int sof_edge;
    bit [31:0] crc;

    finished = 1'b0;
    failed = 1'b0;
    errors = 0;
    edge_count = 0;
    stream = new();
    scan_en = 1'b0;
    rst = 1'b1;
    lnk_rx_valid = 1'b0;
    lnk_rx_sync = 1'b1;
    lnk_rx_ctrl = '0;
    lnk_rx_data = '0;
    lnk_reset_done = 1'b0;
    rate32 = 1'b0;
    ff_rst = 1'b0;
    ff_full = 1'b0;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Check the software CRC against the residue of the interface
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++) begin
      crc = stream.crc_word(crc, $urandom);
    end
    crc = stream.crc_word(crc, ~crc);
    if (crc != 32'hC704DD7B) begin
      $display("tb_os_decoder: software CRC residue %h", crc);
      errors++;
    end

    for (int index = 0; index < CASES; index++) begin
      stream.clear();
      frames_seen = 0;
      beats_seen = 0;
      markers_seen = 0;
      prims_seen = 0;
      lr_seen = 0;
      shape_open = 1'b0;
      write_edges.delete();
      check_exact = (index < CASE_STALLS);
      check_shape = (index >= CASE_STALLS);
      name = build_case(index);
      stream.pack((index == 1) ? 10 : (index == 4) ? 10 : (index == 5) ? 15 : 0);
      stream.run_model();
      sof_edge = -1;

      fork
        drive_all(index == 5);
        disturb(index);
        begin
          // The first cycle is sampled at the rising edge after its falling edge
          @(negedge clk);
          @(posedge clk);
          sof_edge = edge_count;
        end
      join

      if (check_exact && (stream.expect_beats.size() != 0 || stream.expect_markers.size() != 0
                          || stream.expect_prims.size() != 0)) begin
        $display("tb_os_decoder: %s: %0d beats, %0d markers and %0d primitives never came", name,
                 stream.expect_beats.size(), stream.expect_markers.size(), stream.expect_prims.size());
        errors++;
      end
      if (index == CASE_LATENCY) begin
        if (write_edges.size() < 2) begin
          $display("tb_os_decoder: latency case wrote %0d entries", write_edges.size());
          errors++;
        end else begin
          $display("tb_os_decoder: second beat written %0d link cycles after the edge that took its SOF",
                   write_edges[1] - sof_edge);
          if (write_edges[1] - sof_edge > 5) begin
            errors++;
          end
        end
      end
      if (index == CASE_STALLS && lr_seen != 12) begin
        $display("tb_os_decoder: %0d of 12 completion markers arrived", lr_seen);
        errors++;
      end
      if (check_shape && shape_open) begin
        $display("tb_os_decoder: a frame was left open");
        errors++;
      end
      $display("tb_os_decoder: %s: %0d frames, %0d beats, %0d markers, %0d primitives, errors so far %0d", name,
               frames_seen, beats_seen, markers_seen, prims_seen, errors);
    end

    failed = (errors != 0);
    $display("%s tb_os_decoder (%0d errors)", failed ? "FAIL" : "PASS", errors);
    finished = 1'b1;
  end

endmodule
