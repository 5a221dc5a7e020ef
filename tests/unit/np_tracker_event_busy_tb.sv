`timescale 1ps/1ps
// Tracker alone: busy while a near-timeout event waits for event_ready, after its entry retired too
module np_tracker_event_busy_tb;
  import sra_pkg::*;

  localparam int THRESHOLD = 12;
  localparam int RAISE_BOUND = THRESHOLD + 8;
  localparam int SWEEP = 24;
  localparam int HOLD_MAX = 32;
  localparam int IDLE_BOUND = 4;

  logic lclk = 1'b0;
  logic l_rst_n = 1'b0;
  logic e_rst_seen_l = 1'b1;

  always begin
    #471 lclk = 1'b1;
    #470 lclk = 1'b0;
  end

  // Tracker, with rx_decode, dispatch, tx_buffer and the ring node played by the bench
  logic                  np_entry_avail;
  logic [1:0]            np_slot_avail;
  logic [5:0]            np_slot_a;
  logic [5:0]            np_slot_b;
  logic                  np_alloc_valid = 1'b0;
  logic [127:0]          np_alloc_header = '0;
  logic                  np_head_valid;
  logic [NP_INDEX_W-1:0] np_head_entry;
  logic [8:0]            np_head_fwd_pos;
  logic [1:0]            np_head_slots;
  logic [5:0]            np_head_slot_a;
  logic [5:0]            np_head_slot_b;
  logic                  np_claim = 1'b0;
  logic                  np_rd_done;
  logic [127:0]          np_rd_header;
  logic                  np_sent = 1'b0;
  logic [15:0]           np_sent_seq = '0;
  logic [1:0]            np_slot_release;
  logic [1:0]            np_retire_count;
  logic                  cpl_check_valid = 1'b0;
  logic [NP_INDEX_W-1:0] cpl_check_entry = '0;
  logic [15:0]           cpl_check_hseq = '0;
  logic                  cpl_check_final = 1'b0;
  logic                  cpl_check_match;
  logic                  cpl_done_valid = 1'b0;
  logic [NP_INDEX_W-1:0] cpl_done_entry = '0;
  logic                  lc_valid;
  logic [95:0]           lc_header;
  logic [15:0]           stat_unmatched_drops;
  logic [15:0]           stat_crs_sent;
  logic [15:0]           stat_aborts_sent;
  logic [6:0]            stat_live_entries;
  logic                  event_valid;
  logic                  event_ready = 1'b0;
  logic [NP_INDEX_W-1:0] event_entry;
  logic                  busy;

  np_tracker u_tracker (
    .lclk_core            (lclk),
    .l_rst_n              (l_rst_n),
    .e_rst_seen_l         (e_rst_seen_l),
    .np_entry_avail       (np_entry_avail),
    .np_slot_avail        (np_slot_avail),
    .np_slot_a            (np_slot_a),
    .np_slot_b            (np_slot_b),
    .np_alloc_valid       (np_alloc_valid),
    .np_alloc_header      (np_alloc_header),
    .np_alloc_config      (1'b0),
    .np_alloc_fwd_pos     (9'd0),
    .np_alloc_slots       (2'd0),
    .np_head_valid        (np_head_valid),
    .np_head_entry        (np_head_entry),
    .np_head_fwd_pos      (np_head_fwd_pos),
    .np_head_slots        (np_head_slots),
    .np_head_slot_a       (np_head_slot_a),
    .np_head_slot_b       (np_head_slot_b),
    .np_claim             (np_claim),
    .np_rd_valid          (np_claim),
    .np_rd_done           (np_rd_done),
    .np_rd_header         (np_rd_header),
    .np_sent              (np_sent),
    .np_sent_seq          (np_sent_seq),
    .np_unclaim           (1'b0),
    .np_slot_release      (np_slot_release),
    .np_retire_count      (np_retire_count),
    .cpl_check_valid      (cpl_check_valid),
    .cpl_check_entry      (cpl_check_entry),
    .cpl_check_hseq       (cpl_check_hseq),
    .cpl_check_final      (cpl_check_final),
    .cpl_check_match      (cpl_check_match),
    .cpl_done_valid       (cpl_done_valid),
    .cpl_done_entry       (cpl_done_entry),
    .cpl_done_retire      (1'b1),
    .cpl_done_cut         (1'b0),
    .lc_valid             (lc_valid),
    .lc_ready             (1'b1),
    .lc_header            (lc_header),
    .cfg_retry_window     (12'd0),
    .cfg_warn_threshold   (12'(THRESHOLD)),
    .cfg_tick_divide      (16'd0),
    .cfg_completer_id     (16'd0),
    .stat_unmatched_drops (stat_unmatched_drops),
    .stat_crs_sent        (stat_crs_sent),
    .stat_aborts_sent     (stat_aborts_sent),
    .stat_live_entries    (stat_live_entries),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_entry          (event_entry),
    .busy                 (busy)
  );

  int errors = 0;
  int checks = 0;

  function automatic void check(input bit ok, input string text);
    checks = checks + 1;
    if (!ok) begin
      errors = errors + 1;
      $display("FAIL: %s at %0t ps", text, $time);
      $error("%s", text);
      if (errors >= 20) begin
        $fatal(1, "too many failures");
      end
    end
  endfunction

  // Busy in every cycle with an event raised
  int  event_cycles = 0;
  int  held_idle_cycles = 0;
  int  handoffs = 0;
  int  events_raised = 0;
  bit  valid_last = 1'b0;
  bit  ready_last = 1'b0;
  logic [NP_INDEX_W-1:0] entry_last = '0;

  always @(negedge lclk) begin
    if (l_rst_n) begin
      check(!$isunknown({event_valid, busy}), "event_valid or busy unknown");
      if (event_valid) begin
        event_cycles = event_cycles + 1;
        check(busy === 1'b1, $sformatf("busy low while the event for entry %0d waits (live %0d)",
                                       event_entry, stat_live_entries));
        if (!event_ready && stat_live_entries == 7'd0) begin
          held_idle_cycles = held_idle_cycles + 1;
        end
      end
      if (valid_last && !ready_last) begin
        check(event_valid && event_entry == entry_last,
              "event withdrawn or changed before event_ready");
      end
      if (event_valid && !valid_last) begin
        events_raised = events_raised + 1;
      end
      valid_last = event_valid;
      ready_last = event_ready;
      entry_last = event_entry;
    end
  end

  always @(posedge lclk) begin
    if (l_rst_n && event_valid && event_ready) begin
      handoffs = handoffs + 1;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Steps of the units around the tracker, each driven on the falling edge

  int seq = 1;

  // A memory read is stored, claimed and sent whole, and its entry is returned
  task automatic send_request(output int entry, output int sent_seq);
    int waited;

    @(negedge lclk);
    check(np_entry_avail, "no tracker entry free");
    np_alloc_valid = 1'b1;
    np_alloc_header = {32'd0, 32'h1000_0000, 32'h0100_0000 | 32'(seq), 32'h0000_0001};
    @(negedge lclk);
    np_alloc_valid = 1'b0;

    waited = 0;
    while (!np_head_valid && waited < 10) begin
      @(negedge lclk);
      waited = waited + 1;
    end
    check(np_head_valid, "request not at the head of the tracker");
    entry = int'(np_head_entry);
    np_claim = 1'b1;
    @(negedge lclk);
    np_claim = 1'b0;

    waited = 0;
    while (!np_rd_done && waited < 10) begin
      @(negedge lclk);
      waited = waited + 1;
    end
    check(np_rd_done, "no np_rd_done after the claim");
    @(negedge lclk);
    np_sent = 1'b1;
    np_sent_seq = 16'(seq);
    sent_seq = seq;
    seq = seq + 1;
    @(negedge lclk);
    np_sent = 1'b0;
  endtask

  // A one-word completion with last: first-word check, last-word check, stored whole
  task automatic complete_request(input int entry, input int sent_seq);
    @(negedge lclk);
    cpl_check_valid = 1'b1;
    cpl_check_entry = NP_INDEX_W'(entry);
    cpl_check_hseq = 16'(sent_seq);
    @(negedge lclk);
    cpl_check_valid = 1'b0;
    check(cpl_check_match, $sformatf("first-word check of entry %0d did not match", entry));
    @(negedge lclk);
    cpl_check_valid = 1'b1;
    cpl_check_final = 1'b1;
    @(negedge lclk);
    cpl_check_valid = 1'b0;
    cpl_check_final = 1'b0;
    check(cpl_check_match, $sformatf("last-word check of entry %0d did not match", entry));
    @(negedge lclk);
    cpl_done_valid = 1'b1;
    cpl_done_entry = NP_INDEX_W'(entry);
    @(negedge lclk);
    cpl_done_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge lclk);
  endtask

  task automatic wait_retired(input string name);
    int waited;

    waited = 0;
    while (stat_live_entries != 7'd0 && waited < 10) begin
      @(negedge lclk);
      waited = waited + 1;
    end
    check(stat_live_entries == 7'd0, $sformatf("%s: entries still live", name));
  endtask

  task automatic wait_raised(input string name);
    int waited;

    waited = 0;
    while (!event_valid && waited < RAISE_BOUND) begin
      @(negedge lclk);
      waited = waited + 1;
    end
    check(event_valid, $sformatf("%s: no event raised", name));
  endtask

  // The ring node takes the event after holding event_ready low
  task automatic take_event(input int hold, input int entry, input string name);
    wait_cycles(hold);
    check(event_valid && !event_ready, $sformatf("%s: event gone before event_ready", name));
    check(event_entry == NP_INDEX_W'(entry),
          $sformatf("%s: event for entry %0d, expected %0d", name, event_entry, entry));
    event_ready = 1'b1;
    @(negedge lclk);
    event_ready = 1'b0;
  endtask

  // With nothing left, busy must fall, or the checks above would pass on a stuck flag
  task automatic expect_idle(input string name);
    int waited;

    waited = 0;
    while ((busy || event_valid) && waited < IDLE_BOUND) begin
      @(negedge lclk);
      waited = waited + 1;
    end
    check(!event_valid, $sformatf("%s: event raised again", name));
    check(!busy, $sformatf("%s: busy high with nothing held", name));
    wait_cycles(4);
  endtask

  // One request, answered before or after its event, then the event held with no entry live
  task automatic one_request(input int delay, input int hold);
    string name;
    int    entry;
    int    sent_seq;

    name = $sformatf("one request answered after %0d, held %0d", delay, hold);
    send_request(entry, sent_seq);
    wait_cycles(delay);
    complete_request(entry, sent_seq);
    wait_retired(name);
    wait_cycles(2);
    check(event_valid || delay < THRESHOLD, $sformatf("%s: no event past the threshold", name));
    if (event_valid) begin
      take_event(hold, entry, name);
    end
    expect_idle(name);
  endtask

  // Two requests past the threshold: the second event stays owed while both retire, and is
  // raised and held after the first is taken
  task automatic two_requests(input int hold_first, input int hold_second);
    string name;
    int    entry_a;
    int    entry_b;
    int    seq_a;
    int    seq_b;

    name = $sformatf("two requests held %0d and %0d", hold_first, hold_second);
    send_request(entry_a, seq_a);
    send_request(entry_b, seq_b);
    wait_raised(name);
    wait_cycles(8);
    complete_request(entry_a, seq_a);
    complete_request(entry_b, seq_b);
    wait_retired(name);
    check(busy, $sformatf("%s: busy low with an event waiting and one owed", name));
    take_event(hold_first, entry_a, name);
    wait_raised(name);
    take_event(hold_second, entry_b, name);
    expect_idle(name);
  endtask

  initial begin
    repeat (4) @(negedge lclk);
    l_rst_n = 1'b1;
    repeat (4) @(negedge lclk);
    e_rst_seen_l = 1'b0;
    repeat (20) @(negedge lclk);
    check(!busy && !event_valid, "tracker busy after reset");

    for (int delay = 0; delay < SWEEP; delay++) begin
      for (int hold = 0; hold <= HOLD_MAX; hold = hold + 8) begin
        one_request(delay, hold);
      end
    end
    for (int hold_first = 0; hold_first <= HOLD_MAX; hold_first = hold_first + 16) begin
      for (int hold_second = 0; hold_second <= HOLD_MAX; hold_second = hold_second + 4) begin
        two_requests(hold_first, hold_second);
      end
    end

    $display("np_tracker_event_busy_tb: %0d events raised, %0d taken, %0d cycles with an event",
             events_raised, handoffs, event_cycles);
    $display("np_tracker_event_busy_tb: %0d cycles with an event held back and no entry live",
             held_idle_cycles);
    check(events_raised == handoffs, "events raised and taken differ");
    check(held_idle_cycles >= HOLD_MAX, "no event was held back after its entry retired");
    if (errors == 0) begin
      $display("np_tracker_event_busy_tb: %0d passed, 0 failed", checks);
      $display("PASS");
    end else begin
      $display("np_tracker_event_busy_tb: %0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "np_tracker_event_busy_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
