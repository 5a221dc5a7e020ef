`timescale 1ps/1ps
// Register ring node unit test: pass-through, one request at a time, responses and events
// in free cycles, register values across each reset
module ring_node_tb;
  import sra_pkg::*;

  localparam logic [3:0] NODE = 4'h5;
  localparam int RCLK_HALF = 5000;
  localparam int RESPONSE_TIMEOUT = 400;

  logic              rclk = 1'b0;
  logic              lclk = 1'b0;
  logic              eclk = 1'b0;
  logic              lclk_core;
  logic              eclk_core;
  logic              r_rst_n = 1'b0;
  logic              l_rst_n = 1'b0;
  logic              e_rst_n = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic              ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_out_data;
  logic              ring_out_valid;
  logic [11:0]       cfg_retry_window;
  logic [11:0]       cfg_warn_threshold;
  logic [15:0]       cfg_tick_divide;
  logic [15:0]       cfg_completer_id;
  logic [7:0]        cfg_l_holdoff;
  logic [7:0]        cfg_e_holdoff;
  logic [15:0]       stat_rx_drops = 16'h0101;
  logic [15:0]       stat_unmatched_drops = 16'h0202;
  logic [15:0]       stat_cut_tlps = 16'h0303;
  logic [15:0]       stat_crs_sent = 16'h0404;
  logic [15:0]       stat_aborts_sent = 16'h0505;
  logic [6:0]        stat_live_entries = 7'h46;
  logic [15:0]       stat_replays = 16'h1010;
  logic [15:0]       stat_lost_messages = 16'h1111;
  logic              event_valid = 1'b0;
  logic              event_ready;
  logic [NP_INDEX_W-1:0] event_entry = '0;
  logic              ring_l_pending;
  logic              ring_e_pending;

  ring_node dut (
    .rclk                 (rclk),
    .r_rst_n              (r_rst_n),
    .ring_node_id         (NODE),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .lclk_on              (lclk),
    .lclk_core            (lclk_core),
    .l_rst_n              (l_rst_n),
    .cfg_retry_window     (cfg_retry_window),
    .cfg_warn_threshold   (cfg_warn_threshold),
    .cfg_tick_divide      (cfg_tick_divide),
    .cfg_completer_id     (cfg_completer_id),
    .cfg_l_holdoff        (cfg_l_holdoff),
    .stat_rx_drops        (stat_rx_drops),
    .stat_unmatched_drops (stat_unmatched_drops),
    .stat_cut_tlps        (stat_cut_tlps),
    .stat_crs_sent        (stat_crs_sent),
    .stat_aborts_sent     (stat_aborts_sent),
    .stat_live_entries    (stat_live_entries),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_entry          (event_entry),
    .ring_l_pending       (ring_l_pending),
    .eclk_on              (eclk),
    .eclk_core            (eclk_core),
    .e_rst_n              (e_rst_n),
    .cfg_e_holdoff        (cfg_e_holdoff),
    .stat_replays         (stat_replays),
    .stat_lost_messages   (stat_lost_messages),
    .ring_e_pending       (ring_e_pending)
  );

  always #RCLK_HALF rclk = ~rclk;

  always begin
    #471 lclk = 1'b1;
    #470 lclk = 1'b0;
  end

  always #625 eclk = ~eclk;

  // Core branches gated as the wake controllers do: the cores mostly sleep, and the pending
  // flags alone must wake them for every step of an access
  bit   l_awake = 1'b0;
  bit   e_awake = 1'b0;
  bit   event_busy = 1'b0;
  logic l_core_en;
  logic e_core_en;
  logic l_gate;
  logic e_gate;

  assign l_core_en = ring_l_pending | l_awake | event_busy | ~l_rst_n;
  assign e_core_en = ring_e_pending | e_awake | ~e_rst_n;

  always_latch begin
    if (!lclk) begin
      l_gate = l_core_en;
    end
  end

  always_latch begin
    if (!eclk) begin
      e_gate = e_core_en;
    end
  end

  assign lclk_core = lclk & l_gate;
  assign eclk_core = eclk & e_gate;

  always begin
    repeat ($urandom_range(200, 20)) @(posedge lclk);
    l_awake = ($urandom_range(3) == 0);
  end

  always begin
    repeat ($urandom_range(200, 20)) @(posedge eclk);
    e_awake = ($urandom_range(3) == 0);
  end

  int checks = 0;
  int errors = 0;

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  function automatic void check(input bit ok, input string text);
    checks = checks + 1;
    if (!ok) begin
      fail(text);
    end
  endfunction

  // Register model
  logic [15:0] reg_value [1024];
  logic [15:0] reg_mask [1024];
  bit          reg_writable [1024];

  function automatic void model_defaults(input bit lclk_side, input bit eclk_side);
    if (lclk_side) begin
      reg_value[10'h000] = 16'd0;
      reg_value[10'h001] = 16'd0;
      reg_value[10'h002] = 16'd1062;
      reg_value[10'h003] = 16'd0;
      reg_value[10'h004] = 16'd16;
    end
    if (eclk_side) begin
      reg_value[10'h005] = 16'd16;
    end
  endfunction

  function automatic void model_init();
    for (int a = 0; a < 1024; a++) begin
      reg_value[a] = 16'd0;
      reg_mask[a] = 16'd0;
      reg_writable[a] = 1'b0;
    end
    reg_mask[10'h000] = 16'h0fff;
    reg_mask[10'h001] = 16'h0fff;
    reg_mask[10'h002] = 16'hffff;
    reg_mask[10'h003] = 16'hffff;
    reg_mask[10'h004] = 16'h00ff;
    reg_mask[10'h005] = 16'h00ff;
    for (int a = 0; a < 6; a++) begin
      reg_writable[a] = 1'b1;
    end
    for (int a = 8; a < 14; a++) begin
      reg_mask[a] = 16'hffff;
    end
    reg_mask[10'h00D] = 16'h007f;
    reg_mask[10'h010] = 16'hffff;
    reg_mask[10'h011] = 16'hffff;
    model_defaults(1'b1, 1'b1);
  endfunction

  function automatic logic [31:0] model_read(input logic [9:0] address);
    case (address)
      10'h008: return {16'd0, stat_rx_drops};
      10'h009: return {16'd0, stat_unmatched_drops};
      10'h00A: return {16'd0, stat_cut_tlps};
      10'h00B: return {16'd0, stat_crs_sent};
      10'h00C: return {16'd0, stat_aborts_sent};
      10'h00D: return {25'd0, stat_live_entries};
      10'h010: return {16'd0, stat_replays};
      10'h011: return {16'd0, stat_lost_messages};
      default: return {16'd0, reg_value[address] & reg_mask[address]};
    endcase
  endfunction

  task automatic check_cfg();
    check(cfg_retry_window == reg_value[10'h000][11:0], "cfg_retry_window");
    check(cfg_warn_threshold == reg_value[10'h001][11:0], "cfg_warn_threshold");
    check(cfg_tick_divide == reg_value[10'h002], "cfg_tick_divide");
    check(cfg_completer_id == reg_value[10'h003], "cfg_completer_id");
    check(cfg_l_holdoff == reg_value[10'h004][7:0], "cfg_l_holdoff");
    check(cfg_e_holdoff == reg_value[10'h005][7:0], "cfg_e_holdoff");
  endtask

  // Ring master and traffic. Flits change at the falling edge of rclk.
  typedef struct packed {
    logic              valid;
    logic [RING_W-1:0] data;
  } flit_t;

  int          traffic_percent = 40;
  bit          full_ring = 1'b0;
  bit          want_request = 1'b0;
  flit_t       request_flit;
  bit          request_taken = 1'b0;
  bit          request_passed = 1'b0;
  flit_t       sent;
  bit          outstanding = 1'b0;
  logic [9:0]  out_address;
  logic [31:0] out_expect;
  int          responses = 0;
  int          passes = 0;
  int          takes = 0;
  int          busy_passes = 0;
  logic [NP_INDEX_W-1:0] event_queue [$];
  int          events_sent = 0;
  bit          checking = 1'b0;
  int          reset_cycles = 0;

  function automatic flit_t background_flit();
    flit_t      f;
    logic [1:0] kind;
    logic [3:0] node;

    f.valid = full_ring || ($urandom_range(99) < traffic_percent);
    kind = 2'($urandom_range(3));
    node = 4'($urandom_range(15));
    // Requests in background traffic go to other nodes
    if (!kind[1] && node == NODE) begin
      node = NODE + 4'd1;
    end
    f.data = {kind, node, 10'($urandom), $urandom};
    return f;
  endfunction

  // 1 for an lclk register, 2 for an eclk register, 0 for an unmapped word
  function automatic int domain_of(input logic [9:0] address);
    if (address <= 10'h004 || (address >= 10'h008 && address <= 10'h00D)) begin
      return 1;
    end
    if (address == 10'h005 || address == 10'h010 || address == 10'h011) begin
      return 2;
    end
    return 0;
  endfunction

  // Each access into a domain raises its pending flag for one core cycle in each phase
  int  l_takes = 0;
  int  e_takes = 0;
  int  l_pending_cycles = 0;
  int  e_pending_cycles = 0;

  always @(posedge lclk_core) begin
    if (ring_l_pending) begin
      l_pending_cycles = l_pending_cycles + 1;
    end
  end

  always @(posedge eclk_core) begin
    if (ring_e_pending) begin
      e_pending_cycles = e_pending_cycles + 1;
    end
  end

  function automatic bit for_node(input flit_t f);
    return f.valid && !f.data[47] && f.data[45:42] == NODE;
  endfunction

  // Output checks against the flit driven one cycle earlier
  always @(negedge rclk) begin
    flit_t out;

    out.valid = ring_out_valid;
    out.data = ring_out_data;
    if (checking && r_rst_n) begin
      if (sent.valid && !for_node(sent)) begin
        check(out == sent, $sformatf("flit %h not passed unchanged (out %b %h)", sent.data,
                                     out.valid, out.data));
      end else if (for_node(sent) && out == sent) begin
        passes = passes + 1;
        if (outstanding) begin
          busy_passes = busy_passes + 1;
        end
        request_passed = 1'b1;
      end else begin
        if (for_node(sent)) begin
          check(!outstanding, "second request taken while one is in progress");
          outstanding = 1'b1;
          takes = takes + 1;
          if (domain_of(sent.data[41:32]) == 1) begin
            l_takes = l_takes + 1;
          end else if (domain_of(sent.data[41:32]) == 2) begin
            e_takes = e_takes + 1;
          end
          request_taken = 1'b1;
        end
        if (out.valid) begin
          check(out.data[45:42] == NODE, $sformatf("inserted flit %h has another node", out.data));
          if (out.data[47:46] == RING_RESPONSE) begin
            check(outstanding, "response without a request");
            check(out.data[41:32] == out_address, $sformatf("response address %h, expected %h",
                                                           out.data[41:32], out_address));
            check(out.data[31:0] == out_expect, $sformatf("response data %h for %h, expected %h",
                                                         out.data[31:0], out_address, out_expect));
            outstanding = 1'b0;
            responses = responses + 1;
          end else if (out.data[47:46] == RING_EVENT) begin
            check(event_queue.size() > 0, "event flit with no event raised");
            if (event_queue.size() > 0) begin
              check(out.data[41:32] == 10'd1, "event code");
              check(out.data[31:0] == {26'd0, event_queue[0]}, "event entry");
              void'(event_queue.pop_front());
            end
            events_sent = events_sent + 1;
          end else begin
            fail($sformatf("inserted flit %h is not a response or event", out.data));
          end
        end
      end
    end

    // rrst_n changes here, so the first flit after it meets the first cycle out of reset
    if (reset_cycles > 0) begin
      r_rst_n = 1'b0;
      reset_cycles = reset_cycles - 1;
      outstanding = 1'b0;
    end else if (checking) begin
      r_rst_n = 1'b1;
    end

    // Next flit
    if (!r_rst_n) begin
      sent = '0;
    end else if (want_request && !outstanding) begin
      sent = request_flit;
      want_request = 1'b0;
    end else begin
      sent = background_flit();
      // Requests for this node while one is in progress
      if (outstanding && $urandom_range(9) == 0) begin
        sent.valid = 1'b1;
        sent.data[47:42] = {RING_READ, NODE};
      end
    end
    ring_in_valid = sent.valid;
    ring_in_data = sent.data;
  end

  // One access, repeated while the node passes it back
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        input bit first_try = 1'b0);
    int waited;
    int tries;

    tries = 0;
    forever begin
      tries = tries + 1;
      request_flit.valid = 1'b1;
      request_flit.data = {write ? RING_WRITE : RING_READ, NODE, address, data};
      request_taken = 1'b0;
      request_passed = 1'b0;
      want_request = 1'b1;
      wait (request_taken || request_passed);
      if (request_taken) begin
        break;
      end
      check(!first_try, $sformatf("request for %h passed on its first try", address));
      repeat (3) @(negedge rclk);
    end

    out_address = address;
    if (write) begin
      out_expect = data;
      if (reg_writable[address]) begin
        reg_value[address] = data[15:0] & reg_mask[address];
      end
    end else begin
      out_expect = model_read(address);
    end

    waited = 0;
    while (outstanding && waited < RESPONSE_TIMEOUT) begin
      @(negedge rclk);
      waited = waited + 1;
    end
    check(!outstanding, $sformatf("no response for address %h", address));
    outstanding = 1'b0;
    @(negedge rclk);
    check_cfg();
  endtask

  // Near-timeout events from the lclk side
  // The tracker holds its core awake while it raises an event
  task automatic raise_event(input logic [NP_INDEX_W-1:0] entry);
    @(negedge lclk);
    event_busy = 1'b1;
    event_valid = 1'b1;
    event_entry = entry;
    @(posedge lclk_core);
    while (!event_ready) begin
      @(posedge lclk_core);
    end
    event_queue.push_back(entry);
    #1;
    event_valid = 1'b0;
    event_busy = 1'b0;
  endtask

  task automatic reset_rclk(input int cycles);
    reset_cycles = cycles;
    wait (reset_cycles == 0);
    @(negedge rclk);
  endtask

  // Ring-side addresses: every register, some unmapped words
  logic [9:0] addresses [20] = '{10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006,
                                 10'h007, 10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D,
                                 10'h00E, 10'h010, 10'h011, 10'h012, 10'h100, 10'h3FF};

  initial begin
    int n;

    void'($urandom(7));
    model_init();
    repeat (4) @(negedge rclk);
    l_rst_n = 1'b1;
    e_rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(negedge rclk);
    check_cfg();

    // Reset values and reads of every address
    foreach (addresses[i]) begin
      access(1'b0, addresses[i], 32'($urandom));
    end

    // Writes of every address, then reads back
    foreach (addresses[i]) begin
      access(1'b1, addresses[i], $urandom);
    end
    foreach (addresses[i]) begin
      access(1'b0, addresses[i], 32'd0);
    end

    // Mixed traffic with events
    traffic_percent = 70;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          raise_event(NP_INDEX_W'($urandom));
          repeat ($urandom_range(40)) @(posedge lclk);
        end
      end
      begin
        for (int i = 0; i < 40; i++) begin
          n = $urandom_range(19);
          access(1'($urandom), addresses[n], $urandom);
          stat_rx_drops = 16'($urandom);
          stat_replays = 16'($urandom);
        end
      end
    join
    repeat (20) @(negedge rclk);
    check(event_queue.size() == 0, "events not delivered");

    // A full ring holds back the response until a free cycle
    fork
      access(1'b0, 10'h002, 32'd0);
      begin
        full_ring = 1'b1;
        repeat (60) @(negedge rclk);
        check(outstanding, "response sent on a full ring");
        full_ring = 1'b0;
      end
    join

    // rrst_n in the middle of an access: no response, registers kept
    traffic_percent = 30;
    fork
      begin
        request_flit.valid = 1'b1;
        request_flit.data = {RING_READ, NODE, 10'h009, 32'd0};
        want_request = 1'b1;
        wait (outstanding);
        repeat (2) @(negedge rclk);
        reset_rclk(3);
      end
    join
    access(1'b0, 10'h003, 32'd0);

    // rrst_n while idle, then an access in the first cycle after it ends
    repeat (20) @(negedge rclk);
    fork
      reset_rclk(2);
      begin
        wait (!r_rst_n);
        access(1'b0, 10'h002, 32'd0, 1'b1);
      end
    join

    // lrst_n returns the lclk registers to their reset values; an access during it waits
    @(negedge lclk);
    l_rst_n = 1'b0;
    model_defaults(1'b1, 1'b0);
    fork
      access(1'b0, 10'h004, 32'd0);
      begin
        repeat (30) @(negedge lclk);
        l_rst_n = 1'b1;
      end
    join
    access(1'b0, 10'h000, 32'd0);
    access(1'b1, 10'h001, 32'h00000abc);
    access(1'b0, 10'h001, 32'd0);

    // erst_n returns E_HOLDOFF only
    @(negedge eclk);
    e_rst_n = 1'b0;
    repeat (3) @(negedge eclk);
    e_rst_n = 1'b1;
    model_defaults(1'b0, 1'b1);
    access(1'b0, 10'h005, 32'd0);
    access(1'b0, 10'h011, 32'd0);

    repeat (10) @(negedge rclk);
    check(l_pending_cycles >= 2 * l_takes,
          $sformatf("ring_l_pending high %0d cycles for %0d accesses", l_pending_cycles, l_takes));
    check(e_pending_cycles == 2 * e_takes,
          $sformatf("ring_e_pending high %0d cycles for %0d accesses", e_pending_cycles, e_takes));
    check(takes > 70 && busy_passes > 0 && events_sent == 12,
          $sformatf("coverage: %0d taken, %0d passed while busy, %0d events", takes, busy_passes,
                    events_sent));
    $display("ring_node_tb: %0d accesses, %0d requests passed while busy, %0d events", takes,
             busy_passes, events_sent);
    if (errors == 0) begin
      $display("ring_node_tb: %0d passed, 0 failed", checks);
      $display("PASS");
    end else begin
      $display("ring_node_tb: %0d passed, %0d failed", checks - errors, errors);
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
