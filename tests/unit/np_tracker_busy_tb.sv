`timescale 1ps/1ps
// Tracker behind the lclk core gate: near-timeout events reach the ring while the core sleeps
module np_tracker_busy_tb;
  import sra_pkg::*;

  localparam logic [3:0] NODE = 4'h3;
  localparam int RCLK_HALF = 5000;
  localparam int ECLK_HALF = 625;
  localparam time EVENT_BOUND = 200ns;
  localparam time EVENT_SPACING = 100ns;
  localparam time TRIAL_LIMIT = 3us;
  localparam int SWEEP = 44;

  logic lclk = 1'b0;
  logic rclk = 1'b0;
  logic eclk = 1'b0;
  logic l_rst_n = 1'b0;
  logic r_rst_n = 1'b0;
  logic e_rst_n = 1'b0;
  logic e_rst_seen_l = 1'b1;

  // lclk branches and wake control, as the top joins them
  logic lclk_on;
  logic lclk_core;
  logic l_core_en;
  logic l_wake;
  logic l_busy;
  logic host_wake = 1'b0;
  logic [7:0] cfg_l_holdoff;
  logic ring_l_pending;
  logic ring_e_pending;
  logic tracker_busy;

  occ u_occ_l (
    .clk           (lclk),
    .tclk          (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .core_en       (l_core_en),
    .ctrl_scan_in  (1'b0),
    .ctrl_scan_out (),
    .clk_on        (lclk_on),
    .clk_core      (lclk_core)
  );

  // The units around the tracker hold no work of their own between the bench's steps, so
  // only their wake flag is modelled
  assign l_wake = host_wake | ring_l_pending;
  assign l_busy = tracker_busy;

  wake_ctl u_wake_l (
    .clk        (lclk_on),
    .rst_n      (l_rst_n),
    .wake       (l_wake),
    .busy       (l_busy),
    .reset_view (e_rst_seen_l),
    .holdoff    (cfg_l_holdoff),
    .core_en    (l_core_en)
  );

  // Registers and events
  logic [RING_W-1:0]     ring_in_data = '0;
  logic                  ring_in_valid = 1'b0;
  logic [RING_W-1:0]     ring_out_data;
  logic                  ring_out_valid;
  logic [11:0]           cfg_retry_window;
  logic [11:0]           cfg_warn_threshold;
  logic [15:0]           cfg_tick_divide;
  logic [15:0]           cfg_completer_id;
  logic [7:0]            cfg_e_holdoff;
  logic [15:0]           stat_unmatched_drops;
  logic [15:0]           stat_crs_sent;
  logic [15:0]           stat_aborts_sent;
  logic [6:0]            stat_live_entries;
  logic                  event_valid;
  logic                  event_ready;
  logic [NP_INDEX_W-1:0] event_entry;

  ring_node u_ring_node (
    .rclk                 (rclk),
    .r_rst_n              (r_rst_n),
    .ring_node_id         (NODE),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .lclk_on              (lclk_on),
    .lclk_core            (lclk_core),
    .l_rst_n              (l_rst_n),
    .cfg_retry_window     (cfg_retry_window),
    .cfg_warn_threshold   (cfg_warn_threshold),
    .cfg_tick_divide      (cfg_tick_divide),
    .cfg_completer_id     (cfg_completer_id),
    .cfg_l_holdoff        (cfg_l_holdoff),
    .stat_rx_drops        (16'd0),
    .stat_unmatched_drops (stat_unmatched_drops),
    .stat_cut_tlps        (16'd0),
    .stat_crs_sent        (stat_crs_sent),
    .stat_aborts_sent     (stat_aborts_sent),
    .stat_live_entries    (stat_live_entries),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_entry          (event_entry),
    .ring_l_pending       (ring_l_pending),
    .eclk_on              (eclk),
    .eclk_core            (eclk),
    .e_rst_n              (e_rst_n),
    .cfg_e_holdoff        (cfg_e_holdoff),
    .stat_replays         (16'd0),
    .stat_lost_messages   (16'd0),
    .ring_e_pending       (ring_e_pending)
  );

  // Tracker, with rx_decode, dispatch and tx_buffer played by the bench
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

  np_tracker u_tracker (
    .lclk_core            (lclk_core),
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
    .cfg_retry_window     (cfg_retry_window),
    .cfg_warn_threshold   (cfg_warn_threshold),
    .cfg_tick_divide      (cfg_tick_divide),
    .cfg_completer_id     (cfg_completer_id),
    .stat_unmatched_drops (stat_unmatched_drops),
    .stat_crs_sent        (stat_crs_sent),
    .stat_aborts_sent     (stat_aborts_sent),
    .stat_live_entries    (stat_live_entries),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_entry          (event_entry),
    .busy                 (tracker_busy)
  );

  always begin
    #471 lclk = 1'b1;
    #470 lclk = 1'b0;
  end

  always #RCLK_HALF rclk = ~rclk;
  always #ECLK_HALF eclk = ~eclk;

  // The eclk reset view, as its synchronizer on the always-on branch gives it
  always @(posedge lclk_on) begin
    e_rst_seen_l <= !l_rst_n || !e_rst_n;
  end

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

  // ---------------------------------------------------------------------------------------
  // Ring master: one access at a time, events collected as they pass

  logic [RING_W-1:0] request_flit = '0;
  bit                request_waiting = 1'b0;
  bit                response_seen = 1'b1;
  logic [9:0]        response_address;

  always @(negedge rclk) begin
    if (request_waiting) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= request_flit;
      request_waiting = 1'b0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  task automatic ring_access(input logic write, input logic [9:0] address, input logic [31:0] data);
    time start;
    request_flit = {write ? RING_WRITE : RING_READ, NODE, address, data};
    response_seen = 1'b0;
    request_waiting = 1'b1;
    start = $time;
    while (!response_seen && $time - start < 2us) begin
      @(posedge rclk);
    end
    check(response_seen && response_address == address,
          $sformatf("no ring response for address %h", address));
  endtask

  task automatic ring_read_start(input logic [9:0] address);
    request_flit = {RING_READ, NODE, address, 32'd0};
    response_seen = 1'b0;
    request_waiting = 1'b1;
  endtask

  // Events raised by the tracker and their flits on the ring
  int  raised_entry [$];
  time raised_time [$];
  time raised_deadline [$];
  int  events_raised = 0;
  int  events_delivered = 0;
  time latency_max = 0;
  bit  valid_last = 1'b0;

  always @(posedge lclk) begin
    if (l_rst_n && event_valid === 1'b1 && !valid_last) begin
      raised_entry.push_back(int'(event_entry));
      raised_time.push_back($time);
      raised_deadline.push_back($time + EVENT_BOUND + EVENT_SPACING * raised_entry.size());
      events_raised = events_raised + 1;
    end
    valid_last = l_rst_n && event_valid === 1'b1;
  end

  always @(posedge rclk) begin
    if (r_rst_n && ring_out_valid) begin
      if (ring_out_data[47:46] == RING_RESPONSE) begin
        response_seen = 1'b1;
        response_address = ring_out_data[41:32];
      end else if (ring_out_data[47:46] == RING_EVENT) begin
        check(raised_entry.size() > 0,
              $sformatf("event flit %h with no event raised", ring_out_data));
        if (raised_entry.size() > 0) begin
          check(ring_out_data[45:42] == NODE && ring_out_data[41:32] == 10'd1
                && ring_out_data[31:0] == 32'(raised_entry[0]),
                $sformatf("event flit %h, expected entry %0d", ring_out_data, raised_entry[0]));
          if ($time - raised_time[0] > latency_max) begin
            latency_max = $time - raised_time[0];
          end
          void'(raised_entry.pop_front());
          void'(raised_time.pop_front());
          void'(raised_deadline.pop_front());
          events_delivered = events_delivered + 1;
        end
      end
    end
  end

  // An event still inside the tracker or the ring node after its bound is lost or held by a
  // stopped core clock
  always @(negedge lclk) begin
    if (raised_deadline.size() > 0 && $time > raised_deadline[0]) begin
      check(1'b0, $sformatf("event for entry %0d raised at %0t ps not on the ring by %0t ps",
                            raised_entry[0], raised_time[0], raised_deadline[0]));
      void'(raised_entry.pop_front());
      void'(raised_time.pop_front());
      void'(raised_deadline.pop_front());
    end
  end

  // Cycles in which the only work left in the tracker is an event not yet taken by the ring node
  int only_event_waiting = 0;
  int only_event_handoffs = 0;
  int core_edges = 0;

  always @(posedge lclk) begin
    if (l_rst_n && event_valid === 1'b1 && stat_live_entries == 7'd0 && !u_tracker.alloc_q
        && !u_tracker.check_valid_q && u_tracker.owed_vec == '0) begin
      if (event_ready) begin
        only_event_handoffs = only_event_handoffs + 1;
      end else begin
        only_event_waiting = only_event_waiting + 1;
      end
    end
  end

  int core_stops = 0;
  int trials = 0;
  bit core_en_last = 1'b1;

  always @(posedge lclk_core) begin
    core_edges = core_edges + 1;
  end

  always @(posedge lclk) begin
    if (l_rst_n && core_en_last && !l_core_en) begin
      core_stops = core_stops + 1;
    end
    core_en_last = l_core_en;
  end

  // ---------------------------------------------------------------------------------------
  // The units around the tracker: each step wakes the core first, as their wake flags do,
  // and drives the tracker for one core cycle

  int   lclk_edges = 0;
  int   seq = 1;

  always @(posedge lclk) begin
    lclk_edges = lclk_edges + 1;
  end

  task automatic wake_host();
    @(negedge lclk);
    host_wake = 1'b1;
  endtask

  task automatic release_host();
    @(negedge lclk);
    host_wake = 1'b0;
  endtask

  // A memory read is stored, claimed and sent whole, and its entry is returned
  task automatic send_request(output int entry, output int sent_seq);
    int waited;

    wake_host();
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
    wake_host();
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

  // Wait for every raised event to reach the ring and for the core clock to stop
  task automatic finish_trial(input string name);
    time start;
    int  stopped;

    start = $time;
    stopped = 0;
    while ((raised_entry.size() > 0 || stopped < 8 || stat_live_entries != 7'd0
            || request_waiting || !response_seen) && $time - start < TRIAL_LIMIT) begin
      @(negedge lclk);
      stopped = l_core_en ? 0 : stopped + 1;
    end
    check(raised_entry.size() == 0, $sformatf("%s: events left undelivered", name));
    check(stopped >= 8, $sformatf("%s: the core clock did not stop", name));
    trials = trials + 1;
    check(response_seen, $sformatf("%s: no response to the register read", name));
  endtask

  // Requests answered after a sweep of delays, so that their events are raised before,
  // around and after the retirement that empties the tracker
  task automatic sweep(input int holdoff, input int tick_divide, input int threshold);
    int entry_a;
    int entry_b;
    int seq_a;
    int seq_b;
    int raised_before;
    int warn_cycles;

    ring_access(1'b1, 10'h004, 32'(holdoff));
    ring_access(1'b1, 10'h002, 32'(tick_divide));
    ring_access(1'b1, 10'h001, 32'(threshold));
    warn_cycles = threshold * (tick_divide + 1);

    // One request
    for (int delay = 0; delay < SWEEP; delay++) begin
      raised_before = events_raised;
      send_request(entry_a, seq_a);
      release_host();
      repeat (delay + warn_cycles - SWEEP / 2) @(negedge lclk);
      complete_request(entry_a, seq_a);
      release_host();
      finish_trial($sformatf("holdoff %0d, tick %0d, one request answered after %0d", holdoff,
                             tick_divide, delay));
      check(events_raised - raised_before <= 1, "more than one event for one request");
      if (delay >= SWEEP / 2 + 8) begin
        check(events_raised - raised_before == 1, "no event for a request past its threshold");
      end
    end

    // Two requests, the second event waiting for the ring node while both retire
    for (int delay = 0; delay < SWEEP; delay++) begin
      raised_before = events_raised;
      send_request(entry_a, seq_a);
      send_request(entry_b, seq_b);
      release_host();
      repeat (delay + warn_cycles - SWEEP / 2) @(negedge lclk);
      complete_request(entry_a, seq_a);
      complete_request(entry_b, seq_b);
      release_host();
      finish_trial($sformatf("holdoff %0d, tick %0d, two requests answered after %0d", holdoff,
                             tick_divide, delay));
      check(events_raised - raised_before <= 2, "more than one event for one request");
    end

    // One request with a register read on the ring around its event
    for (int delay = 0; delay < SWEEP; delay = delay + 2) begin
      send_request(entry_a, seq_a);
      release_host();
      repeat (delay + warn_cycles - SWEEP / 2) @(negedge lclk);
      ring_read_start(10'h00d);
      complete_request(entry_a, seq_a);
      release_host();
      finish_trial($sformatf("holdoff %0d, tick %0d, request with a ring read after %0d",
                             holdoff, tick_divide, delay));
    end
  endtask

  initial begin
    repeat (4) @(negedge rclk);
    r_rst_n = 1'b1;
    e_rst_n = 1'b1;
    @(negedge lclk);
    l_rst_n = 1'b1;
    repeat (40) @(negedge lclk);

    sweep(16, 0, 40);
    sweep(1, 0, 40);
    sweep(0, 0, 40);
    sweep(2, 2, 14);
    sweep(0, 3, 10);

    $display("np_tracker_busy_tb: %0d events raised, %0d on the ring, at most %0t ps %s",
             events_raised, events_delivered, latency_max, "from event_valid to the ring");
    $display("np_tracker_busy_tb: %0d trials, %0d cycles with only an event waiting for the %s",
             trials, only_event_waiting, "ring node");
    $display("np_tracker_busy_tb: %0d hand-offs with nothing else held", only_event_handoffs);
    $display("np_tracker_busy_tb: the core clock stopped %0d times and ran %0d of %0d lclk edges",
             core_stops, core_edges, lclk_edges);
    check(events_raised == events_delivered, "events raised and delivered differ");
    check(only_event_waiting > 0 && only_event_handoffs > 0,
          "no event was left as the tracker's only work");
    check(core_stops >= trials, "the core clock did not stop after every trial");
    if (errors == 0) begin
      $display("np_tracker_busy_tb: %0d passed, 0 failed", checks);
      $display("PASS");
    end else begin
      $display("np_tracker_busy_tb: %0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "np_tracker_busy_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
