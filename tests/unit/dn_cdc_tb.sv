`timescale 1ps/1ps
// dn_cdc unit test: words, order, flush and completion grant across resets of either domain
module dn_cdc_tb;
  import sra_pkg::*;

  localparam logic [19:0] GRANT_RESET = {8'(CPLH_RESERVE), 12'(CPLD_RESERVE)};

  typedef struct {
    logic [255:0]          data;
    logic [7:0]            keep;
    logic                  first;
    logic                  last;
    logic [15:0]           seq;
    logic [1:0]            msg_class;
    logic [NP_INDEX_W-1:0] entry;
    logic                  aborted;
  } word_t;

  typedef struct {
    time         at;
    logic [19:0] pair;
  } grant_entry_t;

  // Clocks
  int   lclk_period = 941;
  int   eclk_period = 1250;
  logic lclk = 1'b0;
  logic eclk = 1'b0;

  always begin
    #(lclk_period / 2) lclk = 1'b1;
    #(lclk_period - lclk_period / 2) lclk = 1'b0;
  end

  initial begin
    #377;
    forever begin
      #(eclk_period / 2) eclk = 1'b1;
      #(eclk_period - eclk_period / 2) eclk = 1'b0;
    end
  end

  // Synchronized resets and the reset view, as the top builds them
  logic l_rst_n = 1'b0;
  logic e_rst_n = 1'b0;
  logic e_rst_seen_l;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_e_rst_seen_l (
    .clk   (lclk),
    .rst_n (l_rst_n),
    .d     (~e_rst_n),
    .q     (e_rst_seen_l)
  );

  // Unit under test
  logic                  dn_wr_valid = 1'b0;
  logic                  dn_wr_ready;
  word_t                 offer;
  logic                  dn_wr_room2;
  logic                  dn_busy_l;
  logic [7:0]            grant_cplh_limit = 8'(CPLH_RESERVE);
  logic [11:0]           grant_cpld_limit = 12'(CPLD_RESERVE);
  logic [7:0]            lost_cplh = '0;
  logic [11:0]           lost_cpld = '0;
  logic                  dn_rd_valid;
  logic                  dn_rd_ready = 1'b0;
  logic [255:0]          dn_rd_data;
  logic [7:0]            dn_rd_keep;
  logic                  dn_rd_first;
  logic                  dn_rd_last;
  logic [15:0]           dn_rd_seq;
  logic [1:0]            dn_rd_class;
  logic [NP_INDEX_W-1:0] dn_rd_entry;
  logic                  dn_rd_abort;
  logic                  dn_rd_open;
  logic                  dn_wake_e;
  logic                  dn_busy_e;
  logic [7:0]            emu_dn_cplh_limit;
  logic [11:0]           emu_dn_cpld_limit;

  dn_cdc dut (
    .lclk_core         (lclk),
    .l_rst_n           (l_rst_n),
    .e_rst_seen_l      (e_rst_seen_l),
    .dn_wr_valid       (dn_wr_valid),
    .dn_wr_ready       (dn_wr_ready),
    .dn_wr_data        (offer.data),
    .dn_wr_keep        (offer.keep),
    .dn_wr_first       (offer.first),
    .dn_wr_last        (offer.last),
    .dn_wr_seq         (offer.seq),
    .dn_wr_class       (offer.msg_class),
    .dn_wr_entry       (offer.entry),
    .dn_wr_abort       (offer.aborted),
    .dn_wr_room2       (dn_wr_room2),
    .dn_busy_l         (dn_busy_l),
    .grant_cplh_limit  (grant_cplh_limit),
    .grant_cpld_limit  (grant_cpld_limit),
    .lost_cplh         (lost_cplh),
    .lost_cpld         (lost_cpld),
    .eclk_core         (eclk),
    .eclk_on           (eclk),
    .e_rst_n           (e_rst_n),
    .dn_rd_valid       (dn_rd_valid),
    .dn_rd_ready       (dn_rd_ready),
    .dn_rd_data        (dn_rd_data),
    .dn_rd_keep        (dn_rd_keep),
    .dn_rd_first       (dn_rd_first),
    .dn_rd_last        (dn_rd_last),
    .dn_rd_seq         (dn_rd_seq),
    .dn_rd_class       (dn_rd_class),
    .dn_rd_entry       (dn_rd_entry),
    .dn_rd_abort       (dn_rd_abort),
    .dn_rd_open        (dn_rd_open),
    .dn_wake_e         (dn_wake_e),
    .dn_busy_e         (dn_busy_e),
    .emu_dn_cplh_limit (emu_dn_cplh_limit),
    .emu_dn_cpld_limit (emu_dn_cpld_limit)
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

  // Stimulus settings of the running phase
  bit checking = 1'b0;
  bit producing = 1'b0;
  bit consuming = 1'b0;
  bit granting = 1'b0;
  int offer_percent = 50;
  int ready_percent = 70;
  int grant_percent = 8;

  // Words offered and taken, by number (data bits 31:0)
  int    next_id = 1;
  word_t written [int];
  time   write_time [int];
  time   disrupt_at_write [int];
  time   lclk_reset_at_write [int];
  bit    doomed [int];
  int    last_read_id = 0;

  // Disruptions: a reset of either side, or the read side closed. The read side may close
  // and open again more than once for one reset, and only its first opening after the last
  // reset matters to the write side.
  time last_lclk_reset = 0;
  time last_eclk_reset = 0;
  time last_disrupt = 0;
  time last_open = 0;
  time reset_before_open = 0;
  time last_eclk_edge = 0;
  bit  open_seen = 1'b0;

  function automatic time last_reset();
    return (last_lclk_reset > last_eclk_reset) ? last_lclk_reset : last_eclk_reset;
  endfunction

  // Completion grant offered to the write side, with the time of each change
  grant_entry_t grant_log [$];
  bit           grant_offered [logic [19:0]];
  logic [19:0]  grant_shown;

  function automatic logic [19:0] grant_sum();
    return {grant_cplh_limit + lost_cplh, grant_cpld_limit + lost_cpld};
  endfunction

  function automatic void log_grant(input logic [19:0] pair);
    if (grant_log.size() == 0 || grant_log[$].pair != pair) begin
      grant_log.push_back('{$time, pair});
      grant_offered[pair] = 1'b1;
    end
  endfunction

  // Whether the write side was offered this grant at some time from..to
  function automatic bit grant_offered_between(input logic [19:0] pair, input time from,
                                               input time to);
    time stop;
    for (int i = grant_log.size() - 1; i >= 0; i--) begin
      stop = (i == grant_log.size() - 1) ? to + 1 : grant_log[i + 1].at;
      if (stop <= from) begin
        break;
      end
      if (grant_log[i].at <= to && grant_log[i].pair == pair) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Counts for each phase
  int words_read = 0;
  int lclk_resets = 0;
  int eclk_resets = 0;
  int closed_writes = 0;

  // Write side: dispatch model, grant model and checks
  always @(posedge lclk) begin
    if (!l_rst_n) begin
      last_lclk_reset = $time;
      last_disrupt = $time;
    end

    if (checking && $isunknown({dn_wr_ready, dn_wr_room2, dn_busy_l})) begin
      fail("unknown write side output");
    end

    // Word taken
    if (l_rst_n && dn_wr_valid && dn_wr_ready) begin
      written[offer.data[31:0]] = offer;
      write_time[offer.data[31:0]] = $time;
      disrupt_at_write[offer.data[31:0]] = last_disrupt;
      lclk_reset_at_write[offer.data[31:0]] = last_lclk_reset;

      // Only an eclk reset that the write side has not yet seen can leave it open, and the
      // flush must then drop what it takes
      if (last_open <= last_reset()) begin
        closed_writes++;
        doomed[offer.data[31:0]] = 1'b1;
        if ($time > last_eclk_reset + eclk_period + 4 * lclk_period) begin
          fail($sformatf("word %0d taken before the read side opened after the last reset",
                         offer.data[31:0]));
        end
      end
    end

    // Next word
    if (!l_rst_n) begin
      dn_wr_valid <= 1'b0;
    end else if (!dn_wr_valid || dn_wr_ready) begin
      if (producing && $urandom_range(99) < offer_percent) begin
        offer.data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                       32'(next_id)};
        offer.keep <= 8'($urandom);
        offer.first <= 1'($urandom);
        offer.last <= 1'($urandom);
        offer.seq <= 16'($urandom);
        offer.msg_class <= 2'($urandom);
        offer.entry <= NP_INDEX_W'($urandom);
        offer.aborted <= 1'($urandom);
        dn_wr_valid <= 1'b1;
        next_id++;
      end else begin
        dn_wr_valid <= 1'b0;
      end
    end

    // Cumulative grant: it starts again after each lclk reset
    if (!l_rst_n) begin
      grant_cplh_limit <= 8'(CPLH_RESERVE);
      grant_cpld_limit <= 12'(CPLD_RESERVE);
      lost_cplh <= '0;
      lost_cpld <= '0;
      log_grant(GRANT_RESET);
    end else if (granting && $urandom_range(99) < grant_percent) begin
      logic [7:0]  cplh;
      logic [11:0] cpld;
      logic [7:0]  lost_h;
      logic [11:0] lost_d;
      cplh = grant_cplh_limit + 8'($urandom_range(3, 1));
      cpld = grant_cpld_limit + 12'($urandom_range(16, 1));
      lost_h = lost_cplh;
      lost_d = lost_cpld;
      if ($urandom_range(9) == 0) begin
        lost_h = lost_h + 8'($urandom_range(2));
        lost_d = lost_d + 12'($urandom_range(8));
      end
      grant_cplh_limit <= cplh;
      grant_cpld_limit <= cpld;
      lost_cplh <= lost_h;
      lost_cpld <= lost_d;
      log_grant({cplh + lost_h, cpld + lost_d});
    end
  end

  // Read side: dn_link model and checks
  always @(posedge eclk) begin
    int          id;
    word_t       word;
    logic [19:0] shown;

    if (!e_rst_n) begin
      last_eclk_reset = $time;
      last_disrupt = $time;
    end
    if (!dn_rd_open) begin
      last_disrupt = $time;
    end
    if (dn_rd_open && !open_seen) begin
      last_open = last_eclk_edge;
      reset_before_open = last_reset();
    end
    open_seen = dn_rd_open;

    if (checking && $isunknown({dn_rd_valid, dn_rd_open, dn_wake_e, dn_busy_e,
                                emu_dn_cplh_limit, emu_dn_cpld_limit})) begin
      fail("unknown read side output");
    end
    if (e_rst_n && dn_rd_valid && !dn_rd_open) begin
      fail("word offered while the read side is closed");
    end

    // The grant shown must be one that the write side was offered
    shown = {emu_dn_cplh_limit, emu_dn_cpld_limit};
    if (checking && shown !== grant_shown) begin
      if (shown !== GRANT_RESET && !grant_offered.exists(shown)) begin
        fail($sformatf("grant %0d, %0d shown but never offered", shown[19:12], shown[11:0]));
      end
      grant_shown = shown;
    end

    // Word taken
    if (e_rst_n && dn_rd_valid && dn_rd_ready) begin
      id = dn_rd_data[31:0];
      words_read++;
      if ($isunknown(dn_rd_data[31:0]) || !written.exists(id)) begin
        fail($sformatf("word %0d read but never taken on the write side", id));
      end else begin
        word = written[id];
        if (dn_rd_data !== word.data || dn_rd_keep !== word.keep || dn_rd_first !== word.first ||
            dn_rd_last !== word.last || dn_rd_seq !== word.seq || dn_rd_class !== word.msg_class ||
            dn_rd_entry !== word.entry || dn_rd_abort !== word.aborted) begin
          fail($sformatf("word %0d read with other contents or sideband", id));
        end
        if (id <= last_read_id) begin
          fail($sformatf("word %0d read after word %0d", id, last_read_id));
        end
        for (int m = last_read_id + 1; m < id; m++) begin
          if (written.exists(m) && disrupt_at_write[id] <= write_time[m]) begin
            fail($sformatf("word %0d lost with no flush before word %0d", m, id));
          end
        end
        if (doomed.exists(id) || write_time[id] <= reset_before_open) begin
          fail($sformatf("word %0d written before a reset, read after it", id));
        end
        // The grant is copied at each opening before the first word is taken, so no word
        // written after an lclk reset may meet a grant from before it
        if (!grant_offered_between(shown, lclk_reset_at_write[id], $time)) begin
          fail($sformatf("word %0d read while the grant shows %0d, %0d from before the lclk reset",
                         id, shown[19:12], shown[11:0]));
        end
        if (id > last_read_id) begin
          last_read_id = id;
        end
      end
    end

    dn_rd_ready <= consuming && $urandom_range(99) < ready_percent;
    last_eclk_edge = $time;
  end

  // Resets, as the synchronizers deliver them
  task automatic lclk_reset(input int cycles);
    @(posedge lclk);
    l_rst_n <= 1'b0;
    lclk_resets++;
    repeat (cycles) @(posedge lclk);
    l_rst_n <= 1'b1;
  endtask

  task automatic eclk_reset(input int cycles);
    @(posedge eclk);
    e_rst_n <= 1'b0;
    eclk_resets++;
    repeat (cycles) @(posedge eclk);
    e_rst_n <= 1'b1;
  endtask

  function automatic int pulse_width();
    return ($urandom_range(9) < 7) ? $urandom_range(3, 1) : $urandom_range(24, 4);
  endfunction

  // Most gaps fall inside the flush and grant handshakes, which take a few eclk cycles,
  // and every fourth is long enough for traffic to pass
  task automatic reset_burst(input int events);
    int handshake;
    int width_l;
    int width_e;
    handshake = 14 * eclk_period / lclk_period + 12;
    repeat (events) begin
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(200, 30) * eclk_period / lclk_period) @(posedge lclk);
      end else begin
        repeat ($urandom_range(handshake)) @(posedge lclk);
      end
      width_l = pulse_width();
      width_e = pulse_width();
      case ($urandom_range(9))
        0, 1, 2, 3, 4, 5: lclk_reset(width_l);
        6, 7, 8: eclk_reset(width_e);
        default: begin
          fork
            lclk_reset(width_l);
            eclk_reset(width_e);
          join
        end
      endcase
    end
  endtask

  // Pairs of resets a swept number of lclk cycles apart, so that the second one falls into
  // every step of the flush and grant handshakes that the first one starts. The grant
  // changes seldom here, so that a wrong copy stays in view until the next word is read.
  task automatic reset_pairs();
    int span;
    span = 6 * eclk_period / lclk_period + 8;
    grant_percent = 1;
    repeat (2) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int gap = 0; gap <= span; gap++) begin
          for (int width = 1; width <= 4; width++) begin
            repeat (40) @(posedge eclk);
            repeat (40) @(posedge lclk);
            if (kind[1]) begin
              eclk_reset(width);
            end else begin
              lclk_reset(width);
            end
            repeat (gap) @(posedge lclk);
            if (kind[0]) begin
              eclk_reset(width);
            end else begin
              lclk_reset(width);
            end
          end
        end
      end
    end
    grant_percent = 8;
  endtask

  task automatic drain_and_check(input string name);
    producing = 1'b0;
    granting = 1'b0;
    consuming = 1'b1;
    ready_percent = 100;
    repeat (60) @(posedge eclk);
    repeat (60) @(posedge lclk);
    repeat (60) @(posedge eclk);
    @(posedge lclk);

    if (!dn_rd_open || !dn_wr_ready || dn_busy_l || dn_busy_e || dn_rd_valid) begin
      fail($sformatf("%s: not open and idle after the drain (open %b, ready %b, busy %b %b)",
                     name, dn_rd_open, dn_wr_ready, dn_busy_l, dn_busy_e));
    end
    if ({emu_dn_cplh_limit, emu_dn_cpld_limit} !== grant_sum()) begin
      fail($sformatf("%s: grant %0d, %0d shown, %0d, %0d offered", name, emu_dn_cplh_limit,
                     emu_dn_cpld_limit, grant_sum() >> 12, grant_sum() & 20'hfff));
    end
    for (int m = last_read_id + 1; m < next_id; m++) begin
      if (written.exists(m) && last_disrupt <= write_time[m]) begin
        fail($sformatf("%s: word %0d never read", name, m));
      end
    end
  endtask

  task automatic run_phase(input string name, input int lclk_ps, input int eclk_ps,
                           input int events);
    lclk_period = lclk_ps;
    eclk_period = eclk_ps;
    words_read = 0;
    lclk_resets = 0;
    eclk_resets = 0;
    closed_writes = 0;
    offer_percent = $urandom_range(90, 20);
    ready_percent = $urandom_range(95, 30);
    producing = 1'b1;
    consuming = 1'b1;
    granting = 1'b1;
    reset_burst(events);
    offer_percent = 90;
    reset_pairs();
    repeat (300) @(posedge eclk);
    drain_and_check(name);
    $display("dn_cdc_tb: %s (lclk %0d ps, eclk %0d ps): %0d words read, %0d lclk and %0d eclk resets, %0d words dropped in an eclk reset",
             name, lclk_ps, eclk_ps, words_read, lclk_resets, eclk_resets, closed_writes);
    if (words_read < 100 || lclk_resets < 10 || eclk_resets < 5) begin
      fail($sformatf("%s: too little traffic or too few resets", name));
    end
  endtask

  // An asynchronous FIFO with a flush handshake must stay correct for any ratio of its two
  // clocks and any reset timing, so the phases cover both clocks being the faster one by up
  // to seven times, and resets of one cycle and up of either domain.
  initial begin
    repeat (4) @(posedge eclk);
    fork
      begin
        repeat (2) @(posedge lclk);
        l_rst_n <= 1'b1;
      end
      begin
        @(posedge eclk);
        e_rst_n <= 1'b1;
      end
    join
    checking = 1'b1;
    grant_shown = {emu_dn_cplh_limit, emu_dn_cpld_limit};

    run_phase("interface", 941, 1250, 120);
    run_phase("eclk_2800", 941, 2800, 120);
    run_phase("eclk_4100", 941, 4100, 120);
    run_phase("eclk_5600", 941, 5600, 100);
    run_phase("eclk_6700", 941, 6700, 100);
    run_phase("near_equal", 941, 967, 120);
    run_phase("lclk_3300", 3300, 1250, 100);
    run_phase("lclk_6100", 6100, 1250, 100);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "%0d failures", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
