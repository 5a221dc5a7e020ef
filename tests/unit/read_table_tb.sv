`timescale 1ps/1ps
// read_table unit test, with rx_decode and credit_ctl: budgets of the emulator's reads and the grant
module read_table_tb;
  import sra_pkg::*;

  logic lclk = 1'b0;
  logic l_rst_n = 1'b0;

  always begin
    #471 lclk = 1'b1;
    #470 lclk = 1'b0;
  end

  // Beats into rx_decode, as rx_front holds them
  logic         rx_wake = 1'b0;
  logic [255:0] beat_data = '0;
  logic         beat_user = 1'b0;
  logic         beat_last = 1'b0;

  // Head request, as tx_buffer shows it
  logic                  request_head_valid = 1'b0;
  logic [READ_KEY_W-1:0] request_head_key = '0;
  logic [9:0]            request_head_length = '0;
  logic                  request_start = 1'b0;
  logic                  request_sent = 1'b0;
  logic                  request_drop = 1'b0;
  logic                  request_may_start;
  logic                  request_checking;

  logic [7:0]   free_ph;
  logic [9:0]   free_pd;
  logic [6:0]   free_nph;
  logic [6:0]   free_npd;
  logic [6:0]   free_cplh;
  logic [7:0]   free_cpld;
  logic         take_ph;
  logic [8:0]   take_pd;
  logic         take_nph;
  logic [1:0]   take_npd;
  logic         take_cplh;
  logic [8:0]   take_cpld;
  logic         drop_valid;
  logic [1:0]   drop_class;
  logic [8:0]   drop_data;
  logic         drop_taken;
  logic         host_cpl_valid;
  logic [READ_KEY_W-1:0] host_cpl_key;
  logic         host_cpl_stored;
  logic         host_cpl_last;
  logic [8:0]   host_cpl_data;
  logic [7:0]   read_rel_cplh;
  logic [9:0]   read_rel_cpld;
  logic         table_busy;
  logic [7:0]   grant_cplh_limit;
  logic [11:0]  grant_cpld_limit;

  logic         np_alloc_valid;
  logic [127:0] np_alloc_header;
  logic         np_alloc_config;
  logic [8:0]   np_alloc_fwd_pos;
  logic [1:0]   np_alloc_slots;
  logic [3:0]   ds_wr_en;
  logic [31:0]  ds_wr_row;
  logic [511:0] ds_wr_data;
  logic         fhs_wr_en;
  logic [7:0]   fhs_wr_row;
  logic [127:0] fhs_wr_data;
  logic [8:0]   fwd_wr_pos;
  logic [15:0]  stat_rx_drops;
  logic         decode_busy;
  logic [1:0]   fc_ph_inc;
  logic [5:0]   fc_pd_inc;
  logic [1:0]   fc_nph_inc;
  logic [1:0]   fc_npd_inc;
  logic         credit_busy;

  rx_decode u_rx_decode (
    .lclk_core        (lclk),
    .l_rst_n          (l_rst_n),
    .rx_wake          (rx_wake),
    .beat_data        (beat_data),
    .beat_user        (beat_user),
    .beat_last        (beat_last),
    .free_ph          (free_ph),
    .free_pd          (free_pd),
    .free_nph         (free_nph),
    .free_npd         (free_npd),
    .free_cplh        (free_cplh),
    .free_cpld        (free_cpld),
    .take_ph          (take_ph),
    .take_pd          (take_pd),
    .take_nph         (take_nph),
    .take_npd         (take_npd),
    .take_cplh        (take_cplh),
    .take_cpld        (take_cpld),
    .drop_valid       (drop_valid),
    .drop_class       (drop_class),
    .drop_data        (drop_data),
    .drop_taken       (drop_taken),
    .np_entry_avail   (1'b1),
    .np_slot_avail    (2'd2),
    .np_slot_a        (6'd0),
    .np_slot_b        (6'd1),
    .np_alloc_valid   (np_alloc_valid),
    .np_alloc_header  (np_alloc_header),
    .np_alloc_config  (np_alloc_config),
    .np_alloc_fwd_pos (np_alloc_fwd_pos),
    .np_alloc_slots   (np_alloc_slots),
    .ds_wr_en         (ds_wr_en),
    .ds_wr_row        (ds_wr_row),
    .ds_wr_data       (ds_wr_data),
    .fhs_wr_en        (fhs_wr_en),
    .fhs_wr_row       (fhs_wr_row),
    .fhs_wr_data      (fhs_wr_data),
    .fwd_wr_pos       (fwd_wr_pos),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_key     (host_cpl_key),
    .host_cpl_stored  (host_cpl_stored),
    .host_cpl_last    (host_cpl_last),
    .host_cpl_data    (host_cpl_data),
    .stat_rx_drops    (stat_rx_drops),
    .decode_busy      (decode_busy)
  );

  // Nothing is read out to the emulator, so the grant moves by read_table's releases alone
  credit_ctl u_credit_ctl (
    .lclk_core        (lclk),
    .l_rst_n          (l_rst_n),
    .take_ph          (take_ph),
    .take_pd          (take_pd),
    .take_nph         (take_nph),
    .take_npd         (take_npd),
    .take_cplh        (take_cplh),
    .take_cpld        (take_cpld),
    .drop_valid       (drop_valid),
    .drop_class       (drop_class),
    .drop_data        (drop_data),
    .drop_taken       (drop_taken),
    .rd_rel_ph        (1'b0),
    .rd_rel_pd        (3'd0),
    .rd_rel_cplh      (1'b0),
    .rd_rel_cpld      (3'd0),
    .rd_rel_npd       (2'd0),
    .cut_valid        (1'b0),
    .cut_class        (2'd0),
    .cut_data         (9'd0),
    .np_retire_count  (2'd0),
    .np_slot_release  (2'd0),
    .read_rel_cplh    (read_rel_cplh),
    .read_rel_cpld    (read_rel_cpld),
    .free_ph          (free_ph),
    .free_pd          (free_pd),
    .free_nph         (free_nph),
    .free_npd         (free_npd),
    .free_cplh        (free_cplh),
    .free_cpld        (free_cpld),
    .fc_ph_inc        (fc_ph_inc),
    .fc_pd_inc        (fc_pd_inc),
    .fc_nph_inc       (fc_nph_inc),
    .fc_npd_inc       (fc_npd_inc),
    .grant_cplh_limit (grant_cplh_limit),
    .grant_cpld_limit (grant_cpld_limit),
    .credit_busy      (credit_busy)
  );

  read_table dut (
    .lclk_core           (lclk),
    .l_rst_n             (l_rst_n),
    .request_head_valid  (request_head_valid),
    .request_head_key    (request_head_key),
    .request_head_length (request_head_length),
    .request_start       (request_start),
    .request_sent        (request_sent),
    .request_drop        (request_drop),
    .request_may_start   (request_may_start),
    .request_checking    (request_checking),
    .host_cpl_valid      (host_cpl_valid),
    .host_cpl_key        (host_cpl_key),
    .host_cpl_stored     (host_cpl_stored),
    .host_cpl_last       (host_cpl_last),
    .host_cpl_data       (host_cpl_data),
    .read_rel_cplh       (read_rel_cplh),
    .read_rel_cpld       (read_rel_cpld),
    .busy                (table_busy)
  );

  int errors = 0;
  int checks = 0;

  // Grant expected so far, modulo 256 and 4096, and free counts before a drop
  int grant_h;
  int grant_d;
  logic [6:0] free_h;
  logic [7:0] free_d;

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, text);
  endfunction

  function automatic logic [READ_KEY_W-1:0] key_of(input int requester, input int tag);
    return {16'(requester), 1'(tag >> 9), 1'(tag >> 8), 8'(tag)};
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge lclk);
  endtask

  task automatic reset_all();
    l_rst_n = 1'b0;
    request_head_valid = 1'b0;
    request_start = 1'b0;
    request_sent = 1'b0;
    request_drop = 1'b0;
    rx_wake = 1'b0;
    cycles(3);
    l_rst_n = 1'b1;
    cycles(2);
    grant_h = CPLH_RESERVE;
    grant_d = CPLD_RESERVE;
  endtask

  // The request at the head waits for request_may_start, starts, and its first beat is
  // taken three cycles later, as with tx_ always ready
  task automatic send(input int requester, input int tag, input int length);
    int waited;

    request_head_valid = 1'b1;
    request_head_key = key_of(requester, tag);
    request_head_length = 10'(length);
    waited = 0;
    while (!request_may_start) begin
      cycles(1);
      waited++;
      if (waited > 40) begin
        fail($sformatf("request %0d/%0d never may start", requester, tag));
        request_head_valid = 1'b0;
        return;
      end
    end
    request_start = 1'b1;
    cycles(1);
    request_start = 1'b0;
    request_head_valid = 1'b0;
    cycles(2);
    request_sent = 1'b1;
    cycles(1);
    request_sent = 1'b0;
  endtask

  // A 3 DW completion header, then its payload, eight DWs a beat
  task automatic completion(input int requester, input int tag, input bit data, input int length,
                            input logic [2:0] status, input int byte_count, input int lower,
                            input bit discard);
    int dws;
    int beats;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;

    dws = 3 + (data ? (length == 0 ? 1024 : length) : 0);
    beats = (dws + 7) / 8;
    dw0 = {data ? 3'b010 : 3'b000, 5'b01010, 1'(tag >> 9), 3'b000, 1'(tag >> 8), 9'd0, 10'(length)};
    dw1 = {16'h0100, status, 1'b0, 12'(byte_count)};
    dw2 = {16'(requester), 8'(tag), 1'b0, 7'(lower)};
    for (int b = 0; b < beats; b++) begin
      rx_wake = 1'b1;
      beat_data = b == 0 ? {160'd0, dw2, dw1, dw0} : {8{32'h5a5a0000 + 32'(b)}};
      beat_last = b == beats - 1;
      beat_user = discard && b == beats - 1;
      cycles(1);
    end
    rx_wake = 1'b0;
    beat_last = 1'b0;
    beat_user = 1'b0;
  endtask

  task automatic stored_cpl(input int requester, input int tag, input int length, input int byte_count,
                            input int lower);
    completion(requester, tag, 1'b1, length, CPL_SC, byte_count, lower, 1'b0);
  endtask

  // A step is checked on its own: after a miss the expected grant follows the one seen
  task automatic expect_grant(input string step, input int more_h, input int more_d);
    cycles(12);
    grant_h = (grant_h + more_h) % 256;
    grant_d = (grant_d + more_d) % 4096;
    checks++;
    if (grant_cplh_limit != 8'(grant_h) || grant_cpld_limit != 12'(grant_d)) begin
      fail($sformatf("%s: grant %0d/%0d, expected %0d/%0d", step, grant_cplh_limit,
                     grant_cpld_limit, grant_h, grant_d));
      grant_h = int'(grant_cplh_limit);
      grant_d = int'(grant_cpld_limit);
    end else begin
      $display("%-52s grant %0d/%0d", step, grant_cplh_limit, grant_cpld_limit);
    end
  endtask

  task automatic expect_may_start(input string step, input bit expected);
    checks++;
    if (request_may_start !== expected) begin
      fail($sformatf("%s: request_may_start %b, expected %b", step, request_may_start, expected));
    end else begin
      $display("%-52s request_may_start %b", step, request_may_start);
    end
  endtask

  initial begin
    reset_all();

    // Entry at send, stored completions and the last one. A read of 64 bytes has a budget of
    // 2/6, its one completion uses 1/4, and 1/2 comes back when it is stored.
    send(16'h0100, 5, 16);
    expect_grant("entered, no completion yet", 0, 0);
    stored_cpl(16'h0100, 5, 16, 64, 0);
    expect_grant("single completion, rest released", 1, 2);

    // Split read of 128 bytes, budget 3/11: 2/7 after the first half, 1/3 released at the end
    send(16'h0100, 6, 32);
    stored_cpl(16'h0100, 6, 16, 128, 0);
    expect_grant("first of two completions", 0, 0);
    stored_cpl(16'h0100, 6, 16, 64, 0);
    expect_grant("second of two completions", 1, 3);

    // Last by having no data: Cpl for a read of 4 bytes (budget 2/3) uses 1/0
    send(16'h0200, 1, 1);
    completion(16'h0200, 1, 1'b0, 0, CPL_SC, 4, 0, 1'b0);
    expect_grant("Cpl without data ends the read", 1, 3);

    // Last by status: CplD with Completer Abort and a Byte Count that is not yet covered
    send(16'h0200, 2, 2);
    completion(16'h0200, 2, 1'b1, 1, CPL_CA, 8, 0, 1'b0);
    expect_grant("status CA ends the read", 1, 2);

    // Byte Count against 4 x Length - Lower Address[1:0]: 7 > 8 - 2 goes on, 1 <= 4 - 0 ends.
    // Budget 2/3 for 16 bytes, the first uses 1/1, the second 1/1.
    send(16'h0200, 3, 4);
    stored_cpl(16'h0200, 3, 2, 7, 2);
    expect_grant("byte count 7 above 8 - 2 is not last", 0, 0);
    stored_cpl(16'h0200, 3, 1, 1, 0);
    expect_grant("byte count 1 within 4 is last", 0, 1);
    send(16'h0200, 4, 4);
    stored_cpl(16'h0200, 4, 2, 6, 2);
    expect_grant("byte count 6 within 8 - 2 is last", 1, 2);

    // More completions than the budget covers: a read of 4 bytes (2/3) answered in three
    // completions takes the budget to zero and no further
    send(16'h0200, 5, 1);
    stored_cpl(16'h0200, 5, 1, 12, 0);
    stored_cpl(16'h0200, 5, 5, 24, 0);
    stored_cpl(16'h0200, 5, 1, 4, 0);
    expect_grant("budget saturates at zero", 0, 0);

    // Tag bits 9 and 8 are part of the key, and an unmatched completion changes nothing
    send(16'h0300, 10'h300, 1);
    stored_cpl(16'h0300, 10'h000, 1, 4, 0);
    stored_cpl(16'h0301, 10'h300, 1, 4, 0);
    expect_grant("unmatched completions ignored", 0, 0);
    stored_cpl(16'h0300, 10'h300, 1, 4, 0);
    expect_grant("completion with tag bits 9 and 8 ends its read", 1, 2);

    // Dropped last completion: the whole budget 2/3 comes back to the grant, and the dropped
    // completion's own credits go back to the free counts only
    send(16'h0400, 1, 1);
    free_h = free_cplh;
    free_d = free_cpld;
    completion(16'h0400, 1, 1'b1, 1, CPL_SC, 4, 0, 1'b1);
    expect_grant("dropped last completion releases the budget", 2, 3);
    checks++;
    if (free_cplh != free_h || free_cpld != free_d) begin
      fail($sformatf("free counts %0d/%0d after the drop, expected %0d/%0d", free_cplh, free_cpld,
                     free_h, free_d));
    end

    // Byte Count 0 is 4,096 and Length 0 is 1,024 DW. A read of 4 KB has 65/321. A completion of
    // one DW with Byte Count 0 goes on (64/320 left), and one of 1,024 DW with Byte Count 4,092
    // is the last. It overflows the reserve and is dropped, so 64/320 come back.
    reset_all();
    send(16'h0500, 7, 0);
    stored_cpl(16'h0500, 7, 1, 0, 0);
    expect_grant("byte count 0 (4,096) is not last", 0, 0);
    completion(16'h0500, 7, 1'b1, 0, CPL_SC, 4092, 0, 1'b0);
    expect_grant("length 0 (1,024 DW) covers byte count 4,092", 64, 320);

    // Reused key: the old read's rest (1/5) comes back, and the new read keeps its own budget
    send(16'h0600, 9, 16);
    stored_cpl(16'h0600, 9, 4, 64, 0);
    expect_grant("first completion of a read", 0, 0);
    send(16'h0600, 9, 1);
    expect_grant("reused key releases the old read", 1, 5);
    stored_cpl(16'h0600, 9, 1, 4, 0);
    expect_grant("new read ends with its own budget", 1, 2);

    // Full table: sixteen reads of 4 bytes at the host
    reset_all();
    for (int i = 0; i < READ_ENTRIES; i++) begin
      send(16'h0700, i, 1);
    end
    request_head_valid = 1'b1;
    request_head_key = key_of(16'h0700, 200);
    request_head_length = 10'd1;
    cycles(20);
    expect_may_start("full table holds a new key", 1'b0);
    request_head_key = key_of(16'h0700, 3);
    cycles(1);
    request_head_valid = 1'b0;
    cycles(1);
    request_head_valid = 1'b1;
    cycles(3);
    expect_may_start("full table takes a reused key", 1'b1);
    request_head_valid = 1'b0;
    cycles(1);
    send(16'h0700, 3, 1);
    expect_grant("reuse in a full table", 2, 3);
    request_head_valid = 1'b1;
    request_head_key = key_of(16'h0700, 200);
    cycles(10);
    expect_may_start("still full", 1'b0);
    stored_cpl(16'h0700, 11, 1, 4, 0);
    cycles(10);
    expect_may_start("a freed entry lets the new key start", 1'b1);
    request_head_valid = 1'b0;
    cycles(1);
    send(16'h0700, 200, 1);
    expect_grant("read ended, new read entered", 1, 2);
    stored_cpl(16'h0700, 200, 1, 4, 0);
    expect_grant("new read ended", 1, 2);

    // lrst_n empties the table
    reset_all();
    stored_cpl(16'h0700, 5, 1, 4, 0);
    expect_grant("table empty after reset", 0, 0);

    $display("read_table_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("read_table_tb: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
