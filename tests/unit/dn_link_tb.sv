`timescale 1ps/1ps
// dn_link unit test: message beats, restart count and flag, cut messages and line rate on emu_dn_
module dn_link_tb;
  import sra_pkg::*;

  localparam int ECLK_PERIOD = 1250;
  localparam int LCLK_PERIOD = 941;
  localparam int LINE_RATE_MESSAGES = 8;

  typedef struct {
    logic [127:0]         data;
    logic [3:0]           keep;
    logic [DN_USER_W-1:0] user;
    logic                 last;
  } beat_t;

  // A dn_cdc word with the one or two message beats that it must leave as
  typedef struct {
    logic [255:0]          data;
    logic [7:0]            keep;
    logic                  first;
    logic                  last;
    logic [15:0]           seq;
    logic [1:0]            msg_class;
    logic [NP_INDEX_W-1:0] entry;
    logic                  restart;
    beat_t                 lower;
    beat_t                 upper;
  } word_t;

  // Clocks and resets
  logic lclk = 1'b0;
  logic eclk = 1'b0;
  logic l_rst_n = 1'b1;
  logic e_rst_n = 1'b0;
  logic l_rst_seen_e;

  always begin
    #(LCLK_PERIOD / 2) lclk = 1'b1;
    #(LCLK_PERIOD - LCLK_PERIOD / 2) lclk = 1'b0;
  end

  initial begin
    #211;
    forever begin
      #(ECLK_PERIOD / 2) eclk = 1'b1;
      #(ECLK_PERIOD - ECLK_PERIOD / 2) eclk = 1'b0;
    end
  end

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_l_rst_seen_e (
    .clk   (eclk),
    .rst_n (e_rst_n),
    .d     (~l_rst_n),
    .q     (l_rst_seen_e)
  );

  // Unit under test
  word_t                 shown;
  logic                  dn_rd_valid = 1'b0;
  logic                  dn_rd_ready;
  logic                  dn_rd_open = 1'b0;
  logic [127:0]          emu_dn_tdata;
  logic [3:0]            emu_dn_tkeep;
  logic [DN_USER_W-1:0]  emu_dn_tuser;
  logic                  emu_dn_tlast;
  logic                  emu_dn_tvalid;
  logic                  emu_dn_tready = 1'b0;
  logic [15:0]           emu_dn_ack;
  logic [15:0]           up_ack = '0;
  logic                  restart_valid;
  logic [15:0]           restart_seq;
  logic [7:0]            restart_count;
  logic                  flag_toggle;
  logic                  dn_link_busy;

  dn_link dut (
    .eclk_core     (eclk),
    .e_rst_n       (e_rst_n),
    .l_rst_seen_e  (l_rst_seen_e),
    .dn_rd_valid   (dn_rd_valid),
    .dn_rd_ready   (dn_rd_ready),
    .dn_rd_data    (shown.data),
    .dn_rd_keep    (shown.keep),
    .dn_rd_first   (shown.first),
    .dn_rd_last    (shown.last),
    .dn_rd_seq     (shown.seq),
    .dn_rd_class   (shown.msg_class),
    .dn_rd_entry   (shown.entry),
    .dn_rd_abort   (1'b0),
    .dn_rd_open    (dn_rd_open),
    .emu_dn_tdata  (emu_dn_tdata),
    .emu_dn_tkeep  (emu_dn_tkeep),
    .emu_dn_tuser  (emu_dn_tuser),
    .emu_dn_tlast  (emu_dn_tlast),
    .emu_dn_tvalid (emu_dn_tvalid),
    .emu_dn_tready (emu_dn_tready),
    .emu_dn_ack    (emu_dn_ack),
    .up_ack        (up_ack),
    .restart_valid (restart_valid),
    .restart_seq   (restart_seq),
    .restart_count (restart_count),
    .flag_toggle   (flag_toggle),
    .dn_link_busy  (dn_link_busy)
  );

  // Failures
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("FAIL: %s at %0t ps", text, $time);
    $error("%s", text);
    if (errors >= 10) begin
      $fatal(1, "too many failures");
    end
  endfunction

  // Dispatch model: messages as the interface frames them, packed two beats to a word with
  // the header beat in the lower half of the first word. Lanes that keep leaves out carry
  // junk, which must not matter.
  word_t      pending [$];
  logic [15:0] next_seq = '0;
  int         messages_made = 0;
  bit         flag_unpopped = 1'b0;

  function automatic void make_message(input logic [1:0] msg_class, input int payload_dw,
                                       input bit credit_reset);
    logic [31:0]           dws [$];
    beat_t                 beats [$];
    beat_t                 beat;
    word_t                 word;
    logic [NP_INDEX_W-1:0] entry;
    bit                    restart;
    int                    count;

    restart = (msg_class == CLASS_CONTROL);
    entry = (msg_class == CLASS_NONPOSTED) ? NP_INDEX_W'($urandom) : '0;
    if (restart) begin
      dws.push_back({23'd0, credit_reset, 8'd1});
      dws.push_back('0);
      dws.push_back('0);
      dws.push_back('0);
    end else begin
      repeat (3) dws.push_back($urandom);
      dws.push_back(($urandom_range(1) == 0) ? 32'd0 : $urandom);
      repeat (payload_dw) dws.push_back($urandom);
    end

    for (int b = 0; b < (dws.size() + 3) / 4; b++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.keep = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * b + lane < dws.size()) begin
          beat.data[32 * lane +: 32] = dws[4 * b + lane];
          beat.keep[lane] = 1'b1;
        end
      end
      beat.last = (4 * b + 4 >= dws.size());
      beat.user = {1'b0, entry, msg_class, next_seq};
      beats.push_back(beat);
    end

    count = beats.size();
    for (int w = 0; 2 * w < count; w++) begin
      word.lower = beats[2 * w];
      if (2 * w + 1 < count) begin
        word.upper = beats[2 * w + 1];
      end else begin
        word.upper.data = {$urandom, $urandom, $urandom, $urandom};
        word.upper.keep = '0;
        word.upper.last = 1'b0;
        word.upper.user = '0;
      end
      word.data = {word.upper.data, word.lower.data};
      word.keep = {word.upper.keep, word.lower.keep};
      word.first = (w == 0);
      word.last = (2 * w + 2 >= count);
      word.seq = next_seq;
      word.msg_class = msg_class;
      word.entry = entry;
      word.restart = restart && (w == 0);
      pending.push_back(word);
    end
    flag_unpopped = flag_unpopped || (restart && credit_reset);
    next_seq++;
    messages_made++;
  endfunction

  function automatic void make_random_message();
    int payload_dw;
    case ($urandom_range(9))
      0, 1: payload_dw = 0;
      2, 3, 4: payload_dw = $urandom_range(8, 1);
      5, 6: payload_dw = $urandom_range(40, 9);
      7, 8: payload_dw = 64;
      default: payload_dw = $urandom_range(256, 65);
    endcase
    make_message(2'($urandom_range(2)), payload_dw, 1'b0);
  endfunction

  // dn_cdc read side model: eight words, a registered output word, and the flush that
  // empties it. The sequencer asks for a close or an opening between eclk edges.
  word_t cdc_words [$];
  bit    close_pending = 1'b0;
  bit    open_pending = 1'b0;
  bit    generating = 1'b0;
  bit    credit_reset_due = 1'b1;
  bit    reflag_due = 1'b1;
  int    supply_percent = 100;
  int    ready_percent = 100;

  // Expected emu_dn_ beats and the link as the contract describes it
  beat_t expected [$];
  bit    link_up = 1'b0;
  bit    closed_seen = 1'b1;
  bit    message_open = 1'b0;
  logic [DN_USER_W-2:0] open_user;
  bit    closing_due = 1'b0;
  logic [7:0] restarts_sent = '0;
  bit    restart_expected = 1'b0;
  logic [15:0] restart_seq_expected;
  logic [7:0]  restart_count_expected;
  logic        flag_owed = 1'bx;
  logic        toggle_expected = 1'b0;
  bit          restart_flags_taken [$];
  logic [15:0] up_ack_last = '0;
  bit    checking = 1'b0;

  // Held offer, which must stay until taken
  bit    held = 1'b0;
  beat_t held_beat;

  // Counts
  int beats_taken = 0;
  int words_taken = 0;
  int cuts = 0;
  int closing_beats = 0;
  int restarts_seen = 0;
  int flags_added = 0;
  int flag_toggles = 0;

  // Line rate
  bit  measuring = 1'b0;
  int  measured_beats = 0;
  int  edge_count = 0;
  int  first_beat_edge = -1;
  int  last_beat_edge = -1;

  function automatic bit same_beat(input beat_t offered, input beat_t want);
    if (offered.keep !== want.keep || offered.user !== want.user || offered.last !== want.last) begin
      return 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (want.keep[lane] && offered.data[32 * lane +: 32] !== want.data[32 * lane +: 32]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string show_beat(input beat_t beat);
    return $sformatf("keep %b last %b user %h data %h", beat.keep, beat.last, beat.user,
                     beat.data);
  endfunction

  always @(posedge eclk) begin
    beat_t offered;
    beat_t lower;
    bit    taken;
    bit    popped;
    logic  owed;

    offered.data = emu_dn_tdata;
    offered.keep = emu_dn_tkeep;
    offered.user = emu_dn_tuser;
    offered.last = emu_dn_tlast;
    taken = e_rst_n && emu_dn_tvalid && emu_dn_tready;
    popped = e_rst_n && dn_rd_valid && dn_rd_ready;
    owed = flag_owed;

    if (checking && $isunknown({dn_rd_ready, emu_dn_tvalid, emu_dn_tlast, restart_valid,
                                dn_link_busy, emu_dn_ack})) begin
      fail("unknown control output");
    end

    // Toggle for dispatch: it moves at every restart taken from dn_cdc with dispatch's flag,
    // and an eclk reset clears it
    if (checking && flag_toggle !== toggle_expected) begin
      fail($sformatf("flag_toggle %b, expected %b", flag_toggle, toggle_expected));
    end
    if (!e_rst_n) begin
      toggle_expected = 1'b0;
    end else if (popped && shown.restart && shown.data[8]) begin
      toggle_expected = !toggle_expected;
      flag_toggles++;
    end

    // Acknowledge register
    if (checking && emu_dn_ack !== up_ack_last) begin
      fail($sformatf("emu_dn_ack %h, up_ack was %h", emu_dn_ack, up_ack_last));
    end
    up_ack_last = e_rst_n ? up_ack : '0;
    up_ack <= 16'($urandom);

    // Restart number and count for up_link
    if (checking && restart_valid !== restart_expected) begin
      fail($sformatf("restart_valid %b, expected %b", restart_valid, restart_expected));
    end else if (restart_expected && (restart_seq !== restart_seq_expected ||
                                      restart_count !== restart_count_expected)) begin
      fail($sformatf("restart %h count %0d handed on, expected %h count %0d", restart_seq,
                     restart_count, restart_seq_expected, restart_count_expected));
    end
    restart_expected = 1'b0;

    // The beat on offer. After an eclk reset or a cut the port is quiet, except for the
    // closing beat of a message that had started.
    if (checking && e_rst_n) begin
      if (held && (!emu_dn_tvalid || !same_beat(offered, held_beat))) begin
        fail($sformatf("beat withdrawn or changed before it was taken: %s", show_beat(held_beat)));
      end
      if (emu_dn_tvalid) begin
        if (closing_due) begin
          if (offered.keep !== 4'b0000 || offered.last !== 1'b1 ||
              offered.user !== {1'b1, open_user}) begin
            fail($sformatf("closing beat expected, %s offered", show_beat(offered)));
          end
        end else if (expected.size() == 0) begin
          fail($sformatf("beat offered with nothing to send: %s", show_beat(offered)));
        end else if (!same_beat(offered, expected[0])) begin
          fail($sformatf("beat %s offered, %s expected", show_beat(offered),
                         show_beat(expected[0])));
        end
      end else if (closing_due) begin
        fail("no closing beat offered after a cut");
      end
    end
    held = 1'b0;
    if (emu_dn_tvalid && !emu_dn_tready && e_rst_n) begin
      held = 1'b1;
      held_beat = offered;
    end

    // Beat taken
    if (taken && checking) begin
      beats_taken++;
      if (closing_due) begin
        closing_due = 1'b0;
        closing_beats++;
      end else if (expected.size() > 0) begin
        void'(expected.pop_front());
      end
      message_open = !emu_dn_tlast;
      open_user = emu_dn_tuser[DN_USER_W-2:0];
      if (emu_dn_tkeep != 4'b0000 && emu_dn_tuser[17:16] == CLASS_CONTROL &&
          emu_dn_tdata[7:0] == 8'd1) begin
        restart_flags_taken.push_back(emu_dn_tdata[8]);
      end
    end

    // Reset flag owed by dn_link. A handshake in the first edge of erst_n still counts,
    // on either side, because the emulator and dn_link see it.
    if (emu_dn_tvalid === 1'b1 && emu_dn_tready === 1'b1 && emu_dn_tkeep !== 4'b0000 &&
        emu_dn_tuser[17:16] === CLASS_CONTROL && emu_dn_tdata[7:0] === 8'd1) begin
      flag_owed = 1'b0;
    end
    if (dn_rd_valid === 1'b1 && dn_rd_ready === 1'b1 && shown.restart) begin
      if (shown.data[8]) begin
        flag_owed = 1'b1;
      end
      flag_unpopped = 1'b0;
    end
    edge_count++;
    if (measuring && taken) begin
      measured_beats++;
      if (first_beat_edge < 0) begin
        first_beat_edge = edge_count;
      end
      last_beat_edge = edge_count;
    end

    // Word taken from dn_cdc
    if (popped) begin
      words_taken++;
      if (!link_up) begin
        fail($sformatf("word of message %h taken while the link is down", shown.seq));
      end
      lower = shown.lower;
      if (shown.restart) begin
        lower.data[23:16] = restarts_sent;
        if (!shown.data[8] && $isunknown(owed)) begin
          fail("restart taken while the owed flag is still unknown to the test");
        end
        lower.data[8] = shown.data[8] | owed;
        flags_added += (!shown.data[8] && owed === 1'b1);
        restart_expected = 1'b1;
        restart_seq_expected = shown.seq;
        restart_count_expected = restarts_sent;
        restarts_sent++;
        restarts_seen++;
      end
      expected.push_back(lower);
      if (shown.keep[7:4] != 4'b0000) begin
        expected.push_back(shown.upper);
      end
    end

    // Link state: it goes down when the lclk reset view or a closed dn_cdc is seen, drops
    // what it holds, and comes up once dn_cdc has closed and opened again.
    if (!e_rst_n) begin
      link_up = 1'b0;
      closed_seen = 1'b1;
      message_open = 1'b0;
      closing_due = 1'b0;
      expected.delete();
      restarts_sent = '0;
      held = 1'b0;
    end else if (link_up && (l_rst_seen_e || !dn_rd_open)) begin
      link_up = 1'b0;
      closed_seen = !dn_rd_open;
      cuts++;
      expected.delete();
      closing_due = message_open;
      held = 1'b0;
    end else if (!link_up) begin
      if (!dn_rd_open) begin
        closed_seen = 1'b1;
      end else if (closed_seen && !l_rst_seen_e) begin
        link_up = 1'b1;
        closed_seen = 1'b0;
      end
    end

    // dn_cdc model
    if (!e_rst_n || close_pending) begin
      dn_rd_open <= 1'b0;
      dn_rd_valid <= 1'b0;
      cdc_words.delete();
      pending.delete();
      close_pending = 1'b0;
      credit_reset_due = credit_reset_due || (!e_rst_n && (flag_unpopped || reflag_due));
      flag_unpopped = 1'b0;
    end else if (open_pending) begin
      dn_rd_open <= 1'b1;
      open_pending = 1'b0;
      make_message(CLASS_CONTROL, 0, credit_reset_due);
      credit_reset_due = 1'b0;
    end else if (dn_rd_open) begin
      if (!dn_rd_valid || popped) begin
        if (cdc_words.size() > 0 && $urandom_range(99) < supply_percent) begin
          shown <= cdc_words.pop_front();
          dn_rd_valid <= 1'b1;
        end else begin
          dn_rd_valid <= 1'b0;
        end
      end
      repeat (2) begin
        if (cdc_words.size() < 8 && pending.size() > 0) begin
          cdc_words.push_back(pending.pop_front());
        end
      end
      if (generating && pending.size() < 4) begin
        make_random_message();
      end
    end

    emu_dn_tready <= $urandom_range(99) < ready_percent;
  end

  // Resets and flushes, as the synchronizers and dn_cdc deliver them. dn_cdc closes two to
  // six eclk cycles after an lclk reset starts, which the reset view may or may not see,
  // and sometimes closes and opens twice for one reset.
  task automatic request_close();
    @(negedge eclk);
    close_pending = 1'b1;
    @(posedge eclk);
  endtask

  task automatic request_open();
    @(negedge eclk);
    open_pending = 1'b1;
    @(posedge eclk);
  endtask

  task automatic lclk_reset(input int width);
    fork
      begin
        @(posedge lclk);
        l_rst_n <= 1'b0;
        repeat (width) @(posedge lclk);
        l_rst_n <= 1'b1;
      end
      begin
        @(posedge lclk);
        repeat ($urandom_range(6, 2)) @(posedge eclk);
        request_close();
      end
    join
    credit_reset_due = 1'b1;
    repeat ($urandom_range(12, 4)) @(posedge eclk);
    if ($urandom_range(4) == 0) begin
      request_open();
      repeat ($urandom_range(3)) @(posedge eclk);
      request_close();
      repeat ($urandom_range(6, 1)) @(posedge eclk);
    end
    request_open();
  endtask

  // Dispatch flags the next restart again when the flagged one may still be in dn_cdc, and
  // may do so when dn_link took it shortly before (reflag).
  task automatic eclk_reset(input int width, input bit reflag);
    reflag_due = reflag;
    @(posedge eclk);
    e_rst_n <= 1'b0;
    repeat (width) @(posedge eclk);
    e_rst_n <= 1'b1;
    repeat ($urandom_range(16, 6)) @(posedge eclk);
    request_open();
  endtask

  task automatic drain(input string name);
    generating = 1'b0;
    supply_percent = 100;
    ready_percent = 100;
    repeat (400) @(posedge eclk);
    if (cdc_words.size() != 0 || pending.size() != 0 || dn_rd_valid || expected.size() != 0 ||
        closing_due || emu_dn_tvalid || dn_link_busy || !link_up) begin
      fail($sformatf("%s: not drained (%0d words, %0d beats left, busy %b, link up %b)", name,
                     cdc_words.size() + pending.size(), expected.size(), dn_link_busy, link_up));
    end
  endtask

  initial begin
    int width;

    repeat (6) @(posedge eclk);
    e_rst_n <= 1'b1;
    @(posedge eclk);
    checking = 1'b1;
    repeat ($urandom_range(12, 6)) @(posedge eclk);
    request_open();

    // Line rate: 256-byte writes back to back with emu_dn_tready high
    repeat (20) @(posedge eclk);
    measuring = 1'b1;
    for (int m = 0; m < LINE_RATE_MESSAGES; m++) begin
      make_message(CLASS_POSTED, 64, 1'b0);
    end
    repeat (LINE_RATE_MESSAGES * 17 + 40) @(posedge eclk);
    measuring = 1'b0;
    $display("dn_link_tb: line rate, %0d beats in %0d eclk cycles", measured_beats,
             last_beat_edge - first_beat_edge + 1);
    if (measured_beats != LINE_RATE_MESSAGES * 17 ||
        last_beat_edge - first_beat_edge + 1 != measured_beats) begin
      fail("256-byte writes do not leave at one beat per cycle");
    end

    // Restart flag kept across erst_n. A flagged restart waits at the port and is dropped by
    // an eclk reset, so the unflagged restart after it must go out flagged, and the one
    // after that must not.
    ready_percent = 0;
    repeat (4) @(posedge eclk);
    request_close();
    repeat (6) @(posedge eclk);
    credit_reset_due = 1'b1;
    request_open();
    repeat (20) @(posedge eclk);
    if (flag_owed !== 1'b1 || !emu_dn_tvalid || emu_dn_tdata[8] !== 1'b1 ||
        restart_flags_taken.size() != 1) begin
      fail("flagged restart not waiting at the port");
    end
    fork
      eclk_reset(3, 1'b0);
      begin
        repeat (3) @(posedge eclk);
        ready_percent = 100;
      end
    join
    repeat (40) @(posedge eclk);
    if (restart_flags_taken.size() != 2 || restart_flags_taken[1] !== 1'b1) begin
      fail("restart after an eclk reset lost the flag of the dropped one");
    end
    request_close();
    repeat (6) @(posedge eclk);
    credit_reset_due = 1'b0;
    request_open();
    repeat (40) @(posedge eclk);
    if (restart_flags_taken.size() != 3 || restart_flags_taken[2] !== 1'b0) begin
      fail("restart after a flagged one was taken still flagged");
    end
    drain("restart flag");

    // Random traffic and stalls, with resets of either domain in the middle of messages
    generating = 1'b1;
    for (int step = 0; step < 300; step++) begin
      supply_percent = $urandom_range(100, 40);
      ready_percent = $urandom_range(100, 20);
      repeat ($urandom_range(120, 1)) @(posedge eclk);
      width = ($urandom_range(3) == 0) ? $urandom_range(20, 4) : $urandom_range(3, 1);
      if ($urandom_range(3) == 0) begin
        eclk_reset(width, 1'($urandom_range(1)));
      end else begin
        lclk_reset(width);
      end
    end
    drain("random traffic");

    $display("dn_link_tb: %0d messages, %0d words and %0d beats taken, %0d restarts (%0d flagged by dn_link), %0d cuts, %0d closing beats",
             messages_made, words_taken, beats_taken, restarts_seen, flags_added, cuts, closing_beats);
    $display("dn_link_tb: %0d moves of flag_toggle", flag_toggles);
    if (closing_beats < 20 || cuts < 100 || restarts_seen < 100 || flags_added < 2 ||
        flag_toggles < 20) begin
      fail("too few cuts, closing beats, restarts, flags added by dn_link or toggle moves");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "%0d failures", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
