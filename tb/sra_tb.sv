`timescale 1ns/1ps

// Top-level testbench of the speed-rate adapter, one run per +test=NAME
module sra_tb;
  import sra_pkg::*;
  import sra_tlp_pkg::*;
  import sra_ref_pkg::*;

  localparam bit [3:0] NODE_ID = 4'd5;

  // Clocks at their specified periods
  logic lclk = 0;
  logic eclk = 0;
  logic rclk = 0;
  logic tclk = 0;
  logic lrst_n = 0;
  logic erst_n = 0;
  logic rrst_n = 0;

  // A hold stops its clock high, as a tester may leave it before shift
  bit lclk_hold = 0;
  bit eclk_hold = 0;

  initial forever begin
    #0.470 lclk = 1;
    #0.471 lclk = lclk_hold;
  end

  initial forever begin
    #0.625 eclk = 1;
    #0.625 eclk = eclk_hold;
  end

  initial forever begin
    #5.0 rclk = 1;
    #5.0 rclk = 0;
  end

  // Ports
  logic [255:0]           rx_tdata;
  logic [7:0]             rx_tkeep;
  logic                   rx_tuser;
  logic                   rx_tlast;
  logic                   rx_tvalid;
  logic                   rx_tready;
  logic [255:0]           tx_tdata;
  logic [7:0]             tx_tkeep;
  logic                   tx_tlast;
  logic                   tx_tvalid;
  logic                   tx_tready;
  logic                   tx_np_credit;
  logic [1:0]             fc_ph_inc;
  logic [5:0]             fc_pd_inc;
  logic [1:0]             fc_nph_inc;
  logic [1:0]             fc_npd_inc;
  logic [127:0]           emu_dn_tdata;
  logic [3:0]             emu_dn_tkeep;
  logic [DN_USER_W-1:0]   emu_dn_tuser;
  logic                   emu_dn_tlast;
  logic                   emu_dn_tvalid;
  logic                   emu_dn_tready;
  logic [15:0]            emu_dn_ack;
  logic [7:0]             emu_dn_cplh_limit;
  logic [11:0]            emu_dn_cpld_limit;
  logic [127:0]           emu_up_tdata;
  logic [3:0]             emu_up_tkeep;
  logic [UP_USER_W-1:0]   emu_up_tuser;
  logic                   emu_up_tlast;
  logic                   emu_up_tvalid;
  logic                   emu_up_tready;
  logic [RING_W-1:0]      ring_in_data;
  logic                   ring_in_valid;
  logic [RING_W-1:0]      ring_out_data;
  logic                   ring_out_valid;
  logic                   test_mode = 0;
  logic                   scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  sra dut (
    .lclk              (lclk),
    .lrst_n            (lrst_n),
    .rx_tdata          (rx_tdata),
    .rx_tkeep          (rx_tkeep),
    .rx_tuser          (rx_tuser),
    .rx_tlast          (rx_tlast),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .tx_tvalid         (tx_tvalid),
    .tx_tready         (tx_tready),
    .tx_np_credit      (tx_np_credit),
    .fc_ph_inc         (fc_ph_inc),
    .fc_pd_inc         (fc_pd_inc),
    .fc_nph_inc        (fc_nph_inc),
    .fc_npd_inc        (fc_npd_inc),
    .eclk              (eclk),
    .erst_n            (erst_n),
    .emu_dn_tdata      (emu_dn_tdata),
    .emu_dn_tkeep      (emu_dn_tkeep),
    .emu_dn_tuser      (emu_dn_tuser),
    .emu_dn_tlast      (emu_dn_tlast),
    .emu_dn_tvalid     (emu_dn_tvalid),
    .emu_dn_tready     (emu_dn_tready),
    .emu_dn_ack        (emu_dn_ack),
    .emu_dn_cplh_limit (emu_dn_cplh_limit),
    .emu_dn_cpld_limit (emu_dn_cpld_limit),
    .emu_up_tdata      (emu_up_tdata),
    .emu_up_tkeep      (emu_up_tkeep),
    .emu_up_tuser      (emu_up_tuser),
    .emu_up_tlast      (emu_up_tlast),
    .emu_up_tvalid     (emu_up_tvalid),
    .emu_up_tready     (emu_up_tready),
    .rclk              (rclk),
    .rrst_n            (rrst_n),
    .ring_node_id      (NODE_ID),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .tclk              (tclk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  host_model u_host (
    .lclk         (lclk),
    .lrst_n       (lrst_n && !test_mode),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tuser     (rx_tuser),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .tx_tdata     (tx_tdata),
    .tx_tkeep     (tx_tkeep),
    .tx_tlast     (tx_tlast),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .tx_np_credit (tx_np_credit),
    .fc_ph_inc    (fc_ph_inc),
    .fc_pd_inc    (fc_pd_inc),
    .fc_nph_inc   (fc_nph_inc),
    .fc_npd_inc   (fc_npd_inc)
  );

  emu_model u_emu (
    .eclk              (eclk),
    .erst_n            (erst_n),
    .lrst_n            (lrst_n),
    .emu_dn_tdata      (emu_dn_tdata),
    .emu_dn_tkeep      (emu_dn_tkeep),
    .emu_dn_tuser      (emu_dn_tuser),
    .emu_dn_tlast      (emu_dn_tlast),
    .emu_dn_tvalid     (emu_dn_tvalid),
    .emu_dn_tready     (emu_dn_tready),
    .emu_dn_ack        (emu_dn_ack),
    .emu_dn_cplh_limit (emu_dn_cplh_limit),
    .emu_dn_cpld_limit (emu_dn_cpld_limit),
    .emu_up_tdata      (emu_up_tdata),
    .emu_up_tkeep      (emu_up_tkeep),
    .emu_up_tuser      (emu_up_tuser),
    .emu_up_tlast      (emu_up_tlast),
    .emu_up_tvalid     (emu_up_tvalid),
    .emu_up_tready     (emu_up_tready)
  );

  ring_master u_ring (
    .rclk           (rclk),
    .rrst_n         (rrst_n && !test_mode),
    .node_id        (NODE_ID),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  port_checks u_checks (
    .test_mode         (test_mode),
    .lclk              (lclk),
    .eclk              (eclk),
    .rclk              (rclk),
    .lrst_n            (lrst_n),
    .erst_n            (erst_n),
    .rrst_n            (rrst_n),
    .rx_tready         (rx_tready),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .tx_tvalid         (tx_tvalid),
    .tx_tready         (tx_tready),
    .fc_ph_inc         (fc_ph_inc),
    .fc_pd_inc         (fc_pd_inc),
    .fc_nph_inc        (fc_nph_inc),
    .fc_npd_inc        (fc_npd_inc),
    .emu_dn_tdata      (emu_dn_tdata),
    .emu_dn_tkeep      (emu_dn_tkeep),
    .emu_dn_tuser      (emu_dn_tuser),
    .emu_dn_tlast      (emu_dn_tlast),
    .emu_dn_tvalid     (emu_dn_tvalid),
    .emu_dn_tready     (emu_dn_tready),
    .emu_dn_ack        (emu_dn_ack),
    .emu_dn_cplh_limit (emu_dn_cplh_limit),
    .emu_dn_cpld_limit (emu_dn_cpld_limit),
    .emu_up_tready     (emu_up_tready),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid)
  );

  // Run control
  string test_name;
  int unsigned seed = 1;
  realtime limit_ns = 150000.0;

  initial begin
    model = new();
  end

  // Retry windows are checked every few cycles
  always @(posedge lclk) begin
    if (u_host.cycle % 8 == 0)
      model.poll($realtime);
  end

  // Most NP data slots held at once, in the run and in the current phase. The NPD credits taken
  // on rx_ less those returned are counted only once rx_ has been idle for 40 lclk cycles and
  // fc_npd_inc zero for 8. Every request taken is then stored, and every slot freed four cycles
  // before has been released, so the count equals the slots in use then. More than NP_SLOTS / 2
  // means that one of the upper slots is in use, whatever order the slots are given out in.
  int np_held_run = 0;
  int np_held_phase = 0;
  int unsigned rx_quiet_cycles = 0;
  int unsigned npd_quiet_cycles = 0;

  always @(negedge lclk) begin
    int held;
    if (!lrst_n || test_mode) begin
      rx_quiet_cycles = 0;
      npd_quiet_cycles = 0;
    end else begin
      rx_quiet_cycles = rx_tvalid ? 0 : rx_quiet_cycles + 1;
      npd_quiet_cycles = fc_npd_inc != 0 ? 0 : npd_quiet_cycles + 1;
      if (rx_quiet_cycles >= 40 && npd_quiet_cycles >= 8) begin
        held = int'(u_host.consumed[CR_NPD] - u_host.released[CR_NPD]);
        if (held > np_held_run)
          np_held_run = held;
        if (held > np_held_phase)
          np_held_phase = held;
      end
    end
  end

  initial begin
    if ($test$plusargs("progress"))
      forever begin
        #1000.0;
        $display("progress %0.0f ns: host %0d sent %0d received, emulator %0d sent %0d received, errors %0d",
                 $realtime, u_host.tlps_sent, u_host.tx_received, u_emu.up_sent, u_emu.dn_received, error_count);
        $fflush;
      end
  end

  initial begin
    #(limit_ns);
    fail($realtime, $sformatf("watchdog: run %s still going at %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void trace_reset(string port, bit level);
    if ($test$plusargs("trace"))
      $display("%0.3f ns: %s %s", $realtime, port, level ? "released" : "asserted");
  endfunction

  // The reference model learns of a reset on the edge at which its domain enters it, which is
  // the third edge after the port falls, since two flops sample the port
  logic [1:0] l_sample = '0;
  logic [1:0] e_sample = '0;
  bit l_in_reset = 1;
  bit e_in_reset = 1;

  always @(posedge lclk) begin
    if (!l_sample[1] && !l_in_reset && !test_mode)
      model.lrst_assert($realtime);
    l_in_reset = !l_sample[1];
    l_sample = {l_sample[0], lrst_n};
  end

  always @(posedge eclk) begin
    if (!e_sample[1] && !e_in_reset && !test_mode)
      model.erst_assert($realtime);
    e_in_reset = !e_sample[1];
    e_sample = {e_sample[0], erst_n};
  end

  // Resets, asserted between clock edges. Every pulse must cover at least three edges of its
  // domain's clock.
  task automatic pulse_lrst(realtime length_ns);
    if (length_ns < 3 * 0.941)
      fail($realtime, "bench: lrst_n pulse shorter than three lclk cycles");
    #0.23;
    lrst_n = 0;
    u_host.link_reset();
    trace_reset("lrst_n", 0);
    #(length_ns);
    lrst_n = 1;
    trace_reset("lrst_n", 1);
  endtask

  task automatic pulse_erst(realtime length_ns);
    if (length_ns < 3 * 1.25)
      fail($realtime, "bench: erst_n pulse shorter than three eclk cycles");
    #0.31;
    erst_n = 0;
    trace_reset("erst_n", 0);
    #(length_ns);
    erst_n = 1;
    trace_reset("erst_n", 1);
  endtask

  task automatic pulse_rrst(realtime length_ns);
    if (length_ns < 3 * 10.0)
      fail($realtime, "bench: rrst_n pulse shorter than three rclk cycles");
    #1.7;
    rrst_n = 0;
    trace_reset("rrst_n", 0);
    #(length_ns);
    rrst_n = 1;
    trace_reset("rrst_n", 1);
  endtask

  // Restart handshake finished in both directions
  task automatic wait_link(realtime timeout_ns = 5000.0);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (!(u_emu.link_up && !model.drop_until_echo && !model.restart_expected) && $realtime < deadline)
      @(posedge eclk);
    if (!u_emu.link_up || model.drop_until_echo || model.restart_expected)
      fail($realtime, "restart handshake did not complete");
  endtask

  task automatic wait_lclk(int n);
    repeat (n) @(posedge lclk);
  endtask

  task automatic wait_ns(realtime t);
    #(t);
  endtask

  // Everything sent has arrived, every credit is home, and the registers agree. Rounds of a phase
  // may leave the registers to the phase's last drain, since reading them takes about 1 us.
  task automatic drain(realtime timeout_ns = 20000.0, bit registers = 1);
    realtime deadline;
    string what;
    int owed;
    deadline = $realtime + timeout_ns;
    forever begin
      owed = model.owed(what);
      if (owed == 0 && u_host.idle() && u_emu.idle())
        break;
      if ($realtime > deadline) begin
        if (owed != 0)
          fail($realtime, $sformatf("not drained: %0d items owed, first %s", owed, what));
        if (!u_host.idle())
          fail($realtime, $sformatf("host not idle: %0d queued, %0d requests open, %0d answers",
                                    u_host.send_q.size(), u_host.live_requests, u_host.answer_q.size()));
        if (!u_emu.idle())
          fail($realtime, {"emulator not idle: ", u_emu.state_text()});
        break;
      end
      wait_ns(20.0);
    end
    model.settle($realtime);
    u_emu.settle_reads();

    // credits and grant settle a little after the last transfer
    deadline = $realtime + 2000.0;
    while ((!u_host.credits_home() || !model.grant_final(emu_dn_cplh_limit, emu_dn_cpld_limit)) &&
           $realtime < deadline)
      @(posedge lclk);
    if (!u_host.credits_home())
      fail($realtime, $sformatf("credits not returned: %s", u_host.credit_text()));
    if (!model.grant_final(emu_dn_cplh_limit, emu_dn_cpld_limit))
      fail($realtime, $sformatf("completion grant %0d/%0d, expected %0d/%0d", emu_dn_cplh_limit,
                                emu_dn_cpld_limit, 8'(CPLH_RESERVE + model.stored_cplh + model.returned_cplh),
                                12'(CPLD_RESERVE + model.stored_cpld + model.returned_cpld)));
    u_emu.check_grant($realtime);

    // The emulator may have finished a message just now, which nothing above waits for
    while (emu_dn_ack != model.ack && u_emu.cycle <= u_emu.last_up_cycle + ACK_SETTLE_CYCLES)
      @(posedge eclk);
    if (emu_dn_ack != model.ack)
      fail($realtime, $sformatf("emu_dn_ack %0d, expected %0d", emu_dn_ack, model.ack));
    if (registers)
      check_registers();
  endtask

  task automatic check_registers();
    int addrs[] = '{REG_RETRY_WINDOW, REG_WARN_THRESHOLD, REG_TICK_DIVIDE, REG_COMPLETER_ID, REG_L_HOLDOFF,
                    REG_E_HOLDOFF, REG_RX_DROPS, REG_UNMATCHED_DROPS, REG_CUT_TLPS, REG_CRS_SENT,
                    REG_ABORTS_SENT, REG_LIVE_ENTRIES, REG_REPLAYS, REG_LOST_MESSAGES};
    foreach (addrs[i])
      u_ring.check(10'(addrs[i]));
  endtask

  // Timer settings that keep retry windows short
  task automatic set_timers(int tick, int retry, int warn);
    u_ring.write(10'(REG_TICK_DIVIDE), tick);
    u_ring.write(10'(REG_RETRY_WINDOW), retry);
    u_ring.write(10'(REG_WARN_THRESHOLD), warn);
  endtask

  // Traffic mixes
  function automatic void host_random(int unsigned n);
    int pick;
    bit [63:0] addr;
    bit four;
    pick = $urandom_range(99);
    four = $urandom_range(1);
    addr = four ? {32'h0000_0001, $urandom} : {32'h0, $urandom};
    addr[1:0] = 0;
    if (pick < 45)
      u_host.send_write(four, addr, 1 + $urandom_range(127), n);
    else if (pick < 52)
      u_host.send_write(four, {addr[63:6], 6'h0}, 128, n);
    else if (pick < 70)
      u_host.send_read(four, addr, 1 + $urandom_range(127));
    else if (pick < 76)
      u_host.send_config($urandom_range(1), 16'($urandom_range(65535)), 10'($urandom_range(1023)));
    else if (pick < 81)
      u_host.send_io($urandom_range(1), addr[31:0]);
    else if (pick < 85)
      u_host.send_atomic(addr[31:0]);
    else if (pick < 90)
      u_host.send_message($urandom_range(1), 1 + $urandom_range(15), n);
    else
      u_host.send_write(four, addr, 1 + $urandom_range(7), n);
  endfunction

  function automatic void emu_random(int unsigned n);
    bit [63:0] addr;
    bit four;
    four = $urandom_range(1);
    addr = four ? {32'h0000_0002, $urandom} : {32'h0, $urandom};
    addr[1:0] = 0;
    if ($urandom_range(99) < 60)
      u_emu.queue_write(four, addr, 1 + $urandom_range(127), n);
    else
      u_emu.queue_read(four, addr, 1 + $urandom_range(127));
  endfunction

  function automatic int pct(longint unsigned num, longint unsigned den);
    if (den == 0)
      return 0;
    return int'((num * 100 + den / 2) / den);
  endfunction

  // Test modes
  // Ten bits in the order they are shifted in, which is bit 0 of the eclk OCC's pattern first
  function automatic bit [9:0] occ_bits(bit l_enable, bit [3:0] l_pattern, bit e_enable, bit [3:0] e_pattern);
    return {l_enable, l_pattern, e_enable, e_pattern};
  endfunction

  // Shift a setting into the OCC control chain while the previous one comes out, on a 10 ns tclk
  task automatic occ_shift(bit [9:0] bits_in, output bit [9:0] bits_out);
    scan_en = 1;
    for (int i = 0; i < 10; i++) begin
      scan_in[OCC_CHAIN] = bits_in[i];
      #1.0;
      bits_out[i] = scan_out[OCC_CHAIN];
      #4.0 tclk = 1;
      #5.0 tclk = 0;
    end
    scan_in[OCC_CHAIN] = 0;
  endtask

  function automatic logic [299:0] lclk_ports();
    return {rx_tready, tx_tvalid, tx_tlast, tx_tkeep, tx_tdata[255:0], fc_ph_inc, fc_pd_inc, fc_nph_inc, fc_npd_inc};
  endfunction

  function automatic logic [199:0] eclk_ports();
    return {emu_dn_tvalid, emu_dn_tlast, emu_dn_tkeep, emu_dn_tuser, emu_dn_tdata, emu_dn_ack, emu_dn_cplh_limit,
            emu_dn_cpld_limit, emu_up_tready};
  endfunction

  // Port registers of one domain over edges 1 to 10 after the fall of scan_en: they may change
  // only on the edge of a programmed pulse. Returns the edge on which rx_tready or emu_up_tready
  // first rose, or 0.
  task automatic capture_watch(bit lclk_side, bit [3:0] pattern, output int rose);
    logic [299:0] last;
    logic [299:0] now;
    logic ready_last;
    logic ready_now;
    rose = 0;
    last = lclk_side ? lclk_ports() : 300'(eclk_ports());
    ready_last = lclk_side ? rx_tready : emu_up_tready;
    for (int k = 1; k <= 10; k++) begin
      if (lclk_side)
        @(posedge lclk);
      else
        @(posedge eclk);
      #0.2;
      now = lclk_side ? lclk_ports() : 300'(eclk_ports());
      ready_now = lclk_side ? rx_tready : emu_up_tready;
      if (now !== last && !(k >= 4 && k <= 7 && pattern[k-4]))
        fail($realtime, $sformatf("%s port registers changed on capture edge %0d, pattern %b",
                                  lclk_side ? "lclk" : "eclk", k, pattern));
      if (ready_now === 1'b1 && ready_last !== 1'b1 && rose == 0)
        rose = k;
      last = now;
      ready_last = ready_now;
    end
  endtask

  // One capture window; scan_en rises again after edge 10 of both clocks
  task automatic capture(bit [3:0] l_pattern, bit [3:0] e_pattern, output int l_rose, output int e_rose);
    scan_en = 0;
    fork
      capture_watch(1, l_pattern, l_rose);
      capture_watch(0, e_pattern, e_rose);
    join
    #0.3;
    scan_en = 1;
    wait_ns(8.0);
  endtask

  // Test clock cycles, starting and ending low
  task automatic tclk_cycles(int n);
    repeat (n) begin
      #4.0 tclk = 1;
      #5.0 tclk = 0;
    end
  endtask

  // Shift puts every flop on tclk, whatever the functional clocks do. Both stop high here,
  // with the core gates open from reset, so a core branch that kept its functional gate would
  // miss the tclk edges. The RTL has no scan chains, so with lrst_n and erst_n high on tclk alone
  // rx_tready must rise and the restart must reach emu_dn_ through both domains. A netlist with
  // chains shifts instead, which shows as a change on scan_out. Each of its chains is then
  // filled with ones and then with zeros, and must give out the two at opposite levels, since a
  // chain may invert.
  //
  // In test mode the reset synchronizers are bypassed, so a domain enters and leaves reset on
  // the first tclk edge after its port changes. The ring is checked before shift, with scan_en
  // low, where its flops load D on every netlist. lrst_n and erst_n are checked at the end of
  // shift, and only without chains.
  task automatic run_shift_clocks();
    int l_rose;
    int restart_edge;
    int e_rose;
    bit chains;
    logic ring_rose;
    logic [OCC_CHAIN-1:0] first_out;
    logic [OCC_CHAIN-1:0] ones_out;
    u_emu.dn_halt = 1;
    wait_ns(12.0);
    lclk_hold = 1;
    eclk_hold = 1;
    wait_ns(2.0);
    if (lclk !== 1'b1 || eclk !== 1'b1)
      fail($realtime, "bench: lclk and eclk not held high before shift");
    test_mode = 1;
    #1.0;

    // Ring reset on tclk, with a flit for another node held on ring_in
    u_ring.hold_data = {RING_READ, 4'(NODE_ID + 1), 10'h2A5, 32'h5A5A_0F0F};
    u_ring.hold_valid = 1;
    wait_ns(12.0);
    tclk_cycles(2);
    if (ring_out_valid !== 1'b0)
      fail($realtime, "shift: ring_out_valid not low after tclk edges with rrst_n low");
    rrst_n = 1;
    tclk_cycles(1);
    ring_rose = ring_out_valid;
    if (ring_out_valid !== 1'b1 || ring_out_data !== u_ring.hold_data)
      fail($realtime, $sformatf("shift: ring flit not passed on the first tclk edge after rrst_n rose (valid %b)",
                                ring_out_valid));
    tclk_cycles(2);
    rrst_n = 0;
    tclk_cycles(1);
    if (ring_out_valid !== 1'b0)
      fail($realtime, "shift: ring_out_valid still high on the first tclk edge after rrst_n fell");
    $display("shift: ring_out_valid %b on the first tclk edge after rrst_n rose, %b after it fell", ring_rose,
             ring_out_valid);
    u_ring.hold_valid = 0;
    wait_ns(12.0);

    scan_en = 1;
    scan_in[OCC_CHAIN-1:0] = '1;
    tclk_cycles(3);
    lrst_n = 1;
    erst_n = 1;
    l_rose = 0;
    restart_edge = 0;
    e_rose = 0;
    chains = 0;
    first_out = scan_out[OCC_CHAIN-1:0];
    ones_out = '0;
    for (int k = 1; k <= 2000; k++) begin
      if (k == 1001) begin
        ones_out = scan_out[OCC_CHAIN-1:0];
        scan_in[OCC_CHAIN-1:0] = '0;
      end
      #4.0 tclk = 1;
      #1.0;
      if (rx_tready === 1'b1 && l_rose == 0)
        l_rose = k;
      if (emu_dn_tvalid === 1'b1 && emu_dn_tuser[17:16] === 2'd3 && emu_dn_tdata[7:0] === 8'd1 &&
          restart_edge == 0)
        restart_edge = k;
      if (emu_up_tready === 1'b1 && e_rose == 0)
        e_rose = k;
      if (scan_out[OCC_CHAIN-1:0] !== first_out)
        chains = 1;
      #4.0 tclk = 0;
      if (!chains && l_rose != 0 && restart_edge != 0 && e_rose != 0)
        break;
    end
    if (chains) begin
      if ((ones_out ^ scan_out[OCC_CHAIN-1:0]) !== '1)
        fail($realtime, $sformatf("shift: chains gave %h after ones and %h after zeros", ones_out,
                                  scan_out[OCC_CHAIN-1:0]));
      $display("shift: scan chains present, each gave ones and zeros at opposite levels");
    end else begin
      if (l_rose != 1)
        fail($realtime, $sformatf("shift: rx_tready rose on tclk edge %0d after lrst_n, expected the first", l_rose));
      if (restart_edge == 0)
        fail($realtime, "shift: no restart on emu_dn_ within 2000 tclk edges");
      if (e_rose == 0)
        fail($realtime, "shift: emu_up_tready still low after 2000 tclk edges");
      $display("shift: rx_tready rose on tclk edge %0d, restart on emu_dn_ on edge %0d, emu_up_tready on edge %0d",
               l_rose, restart_edge, e_rose);
    end

    // Both domains back into reset before the functional clocks run again, erst_n first. The
    // restart beat is still held on emu_dn_, because the emulator is halted.
    scan_in[OCC_CHAIN-1:0] = '0;
    if (!chains && (emu_dn_tvalid !== 1'b1 || emu_up_tready !== 1'b1))
      fail($realtime, "shift: emu_dn_tvalid or emu_up_tready low before erst_n fell");
    erst_n = 0;
    tclk_cycles(1);
    if (!chains && (emu_dn_tvalid !== 1'b0 || emu_up_tready !== 1'b0))
      fail($realtime, $sformatf("shift: emu_dn_tvalid %b and emu_up_tready %b on the first tclk edge after erst_n fell",
                                emu_dn_tvalid, emu_up_tready));
    if (!chains && rx_tready !== 1'b1)
      fail($realtime, "shift: rx_tready fell with erst_n");
    lrst_n = 0;
    tclk_cycles(1);
    if (!chains && (rx_tready !== 1'b0 || tx_tvalid !== 1'b0))
      fail($realtime, "shift: rx_tready or tx_tvalid high on the first tclk edge after lrst_n fell");
    if (!chains)
      $display("shift: on the first tclk edge after its port fell, emu_up_tready %b, rx_tready %b",
               emu_up_tready, rx_tready);
    tclk_cycles(2);
    lclk_hold = 0;
    eclk_hold = 0;
    wait_ns(2.0);
  endtask

  // Capture pulses seen at the port registers. Each setting is shifted in, a window with
  // lrst_n and erst_n low resets what its pulses reach, and windows with both high let the
  // domains run one pulse at a time: rx_tready rises on the first lclk pulse, emu_up_tready
  // once the restart of both domains has passed through the FIFOs. The port registers of a
  // disabled OCC's domain must not change at all.
  task automatic run_test_modes();
    bit [9:0] settings[3];
    bit [9:0] shifted;
    int l_rose;
    int e_rose;
    int e_open;
    settings[0] = occ_bits(1, 4'b0110, 1, 4'b0100);
    settings[1] = occ_bits(1, 4'b1001, 1, 4'b1011);
    settings[2] = occ_bits(0, 4'b1111, 1, 4'b0001);
    test_mode = 1;
    u_emu.dn_halt = 1;
    for (int s = 0; s < 3; s++) begin
      bit [3:0] l_pattern;
      bit [3:0] e_pattern;
      l_pattern = settings[s][9] ? settings[s][8:5] : 4'b0000;
      e_pattern = settings[s][4] ? settings[s][3:0] : 4'b0000;
      lrst_n = 0;
      erst_n = 0;
      occ_shift(settings[s], shifted);
      if (s > 0 && shifted != settings[s-1])
        fail($realtime, $sformatf("OCC control chain gave %b, %b was shifted in", shifted, settings[s-1]));
      capture(l_pattern, e_pattern, l_rose, e_rose);
      if (l_pattern != 0 && (rx_tready !== 1'b0 || tx_tvalid !== 1'b0))
        fail($realtime, "lclk pulse with lrst_n low did not reset the port registers");
      if (e_pattern != 0 && (emu_dn_tvalid !== 1'b0 || emu_up_tready !== 1'b0))
        fail($realtime, "eclk pulse with erst_n low did not reset the port registers");
      // A domain whose OCC passes no pulse keeps what the shift left in its registers, so it
      // stays in reset, where the host and emulator models ignore its ports
      lrst_n = l_pattern != 0;
      erst_n = e_pattern != 0;
      e_open = 0;
      for (int round = 0; round < 24 && e_open == 0; round++) begin
        capture(l_pattern, e_pattern, l_rose, e_rose);
        if (round == 0 && l_pattern != 0 && l_rose != 4 + $clog2(l_pattern & -l_pattern))
          fail($realtime, $sformatf("rx_tready rose on capture edge %0d, pattern %b", l_rose, l_pattern));
        if (e_rose != 0)
          e_open = round + 1;
      end
      if (e_pattern != 0 && l_pattern != 0 && e_open == 0)
        fail($realtime, $sformatf("emu_up_tready still low after 24 capture windows, patterns %b and %b",
                                  l_pattern, e_pattern));
      $display("test modes: setting %b, emu_up_tready rose in window %0d", settings[s], e_open);
    end
    lrst_n = 0;
    erst_n = 0;
    scan_en = 0;
    #1.0;
    test_mode = 0;
    u_emu.dn_halt = 0;
    wait_ns(20.0);
    model = new();
  endtask

  // Runs
  task automatic run_workload();
    int unsigned n;
    longint unsigned fwd_slots;
    longint unsigned fwd_headers;
    longint unsigned np_slots;
    int unsigned tx_start;
    int rx_pct;
    int dn_pct;
    int tx_pct;
    realtime t0;

    set_timers(63, 0, 0);

    // Line rate in and out of the ingress stores
    u_emu.dn_halt = 1;
    u_host.rx_measure = 1;
    for (int i = 0; i < 40; i++)
      u_host.send_write(i % 2, 64'h1_0000 + i * 256, 64, 1000 + i);
    while (u_host.send_q.size() > 0 || u_host.sending)
      @(posedge lclk);
    u_host.rx_measure = 0;
    rx_pct = pct(u_host.rx_accepted, u_host.rx_offered);
    wait_ns(300.0);
    n = u_emu.dn_posted_seen;
    u_emu.dn_measure = 1;
    u_emu.dn_ready_pct = 100;
    u_emu.dn_halt = 0;
    t0 = $realtime;
    while (u_emu.dn_posted_seen < n + 40 && $realtime < t0 + 10000.0)
      @(posedge eclk);
    u_emu.dn_measure = 0;
    dn_pct = pct(u_emu.dn_beats, u_emu.dn_last_cycle - u_emu.dn_first_cycle + 1);
    drain();

    // Line rate out of the transmit buffer
    u_host.tx_hold = 1;
    tx_start = u_host.tx_received;
    for (int i = 0; i < 12; i++)
      u_emu.queue_write(i % 2, 64'h2_0000 + i * 256, 64, 2000 + i);
    while (!u_emu.idle())
      @(posedge eclk);
    wait_ns(400.0);
    u_host.tx_measure = 1;
    u_host.tx_ready_pct = 100;
    u_host.tx_hold = 0;
    t0 = $realtime;
    while (u_host.tx_received < tx_start + 12 && $realtime < t0 + 5000.0)
      @(posedge lclk);
    u_host.tx_measure = 0;
    tx_pct = pct(u_host.tx_beats, u_host.tx_last_cycle - u_host.tx_first_cycle + 1);
    drain();

    // Sustained mixed traffic until every store has wrapped twice
    u_host.set_np_credits(2);
    u_host.tx_ready_pct = 92;
    u_emu.dn_ready_pct = 90;
    n = 0;
    fwd_slots = 0;
    fwd_headers = 0;
    np_slots = 0;
    while (fwd_slots < 2 * FWD_SLOTS + 64 || fwd_headers < 2 * FHS_ROWS + 16 || np_slots < 2 * NP_SLOTS + 8 ||
           u_emu.up_sent < 700) begin
      if (u_host.send_q.size() < 6) begin
        host_random(n);
        n++;
      end
      if (u_emu.own_q.size() < 3 && $urandom_range(99) < 30)
        emu_random(n + 50000);
      @(posedge lclk);
      fwd_slots = u_host.consumed[CR_PD] + model.stored_cpld;
      fwd_headers = u_host.consumed[CR_PH] + model.stored_cplh;
      np_slots = u_host.consumed[CR_NPD];
    end
    drain();
    $display("FIGURE rx_line_rate_pct %0d", rx_pct);
    $display("FIGURE tx_line_rate_pct %0d", tx_pct);
    $display("FIGURE dn_line_rate_pct %0d", dn_pct);
    $display("workload: %0d host TLPs, %0d emulator messages, %0d downstream messages, %0d tx_ TLPs",
             u_host.tlps_sent, u_emu.up_sent, model.dn_messages, model.tx_tlps);
    if (rx_pct < 100 || tx_pct < 100 || dn_pct < 95)
      fail($realtime, $sformatf("line rate below target: rx %0d tx %0d dn %0d", rx_pct, tx_pct, dn_pct));
  endtask

  task automatic run_idle();
    bit [31:0] data;
    int unsigned dn_before;
    int unsigned tx_before;
    int unsigned reads_before;
    set_timers(63, 0, 0);
    u_ring.write(10'(REG_L_HOLDOFF), 4);
    u_ring.write(10'(REG_E_HOLDOFF), 4);
    for (int i = 0; i < 8; i++)
      host_random(i);
    for (int i = 0; i < 4; i++)
      emu_random(100 + i);
    drain();
    wait_ns(500.0);
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    wait_ns(6000.0);
    $display("FIGURE idle_end_ns %0.0f", $realtime);

    // Each kind of wake must complete
    dn_before = u_emu.dn_posted_seen;
    tx_before = u_host.tx_received;
    u_host.send_write(0, 64'h4000, 4, 77);
    u_emu.queue_write(0, 64'h5000, 4, 78);
    u_ring.read(10'(REG_LIVE_ENTRIES), data);
    drain();
    if (u_emu.dn_posted_seen != dn_before + 1)
      fail($realtime, "host write after idle did not reach the emulator");
    if (u_host.tx_received != tx_before + 1)
      fail($realtime, "emulator write after idle did not reach the host");

    // Single wakes: an eclk register, then an emulator read whose grant returns later
    wait_ns(1500.0);
    u_ring.check(10'(REG_REPLAYS));
    wait_ns(1500.0);
    reads_before = u_emu.own_reads_done;
    u_emu.queue_read(0, 64'h6000, 8);
    drain();
    if (u_emu.own_reads_done != reads_before + 1)
      fail($realtime, "emulator read after idle did not complete");
  endtask

  task automatic run_lrst_traffic();
    realtime t0;
    int extra_host;
    int extra_emu;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 60;
    u_emu.hold_config_answers = 1;
    u_host.send_config(0, 16'h0208, 10'h010);
    for (int i = 0; i < 6; i++) begin
      u_host.send_write(i % 2, 64'h8000 + 512 * i, 128, 300 + i);
      u_host.send_read(i % 2, 64'h9000 + 512 * i, 16);
      u_emu.queue_write(i % 2, 64'hA000 + 512 * i, 128, 400 + i);
    end
    u_emu.queue_read(0, 64'hB000, 64);

    // Reset while rx_, emu_up_ and tx_ are all inside 512-byte TLPs
    // The three streams line up only by chance, so each side gets another 512-byte write whenever
    // its queue runs dry before they do.
    u_host.tx_ready_pct = 50;
    t0 = $realtime;
    extra_host = 0;
    extra_emu = 0;
    while (!(u_host.sending && u_host.current.length_dw() == 128 && u_host.current_beat == 8 &&
             u_emu.sending && u_emu.beat_index > 8 && u_emu.beat_index < 30 &&
             u_host.tx_in_tlp && u_host.tx_beat_count > 2 && u_host.tx_beat_count < 14) && $realtime < t0 + 20000.0) begin
      if (u_host.send_q.size() == 0 && !u_host.sending) begin
        u_host.send_write(extra_host % 2, 64'h2_8000 + 512 * (extra_host % 16), 128, 1300 + extra_host);
        extra_host++;
      end
      if (u_emu.own_q.size() == 0 && !u_emu.sending) begin
        u_emu.queue_write(extra_emu % 2, 64'h2_A000 + 512 * (extra_emu % 16), 128, 1400 + extra_emu);
        extra_emu++;
      end
      @(posedge lclk);
    end
    if ($realtime >= t0 + 20000.0)
      fail($realtime, "bench: the streams were never inside 512-byte TLPs together");
    $display("lrst_traffic: streams lined up after %0.0f ns, with %0d more host and %0d more emulator writes",
             $realtime - t0, extra_host, extra_emu);
    pulse_lrst(30.0);

    // Access in the first cycle after the reset, and the held answer offered before the echo
    u_host.send_write(1, 64'hC000, 128, 500);
    u_host.send_config(0, 16'h0208, 10'h010);
    u_emu.hold_config_answers = 0;
    u_emu.release_stale();
    u_host.tx_ready_pct = 90;
    wait_link();
    u_ring.check(10'(REG_RETRY_WINDOW));
    u_ring.check(10'(REG_TICK_DIVIDE));
    u_ring.check(10'(REG_L_HOLDOFF));
    set_timers(31, 0, 0);
    for (int i = 0; i < 20; i++)
      host_random(600 + i);
    for (int i = 0; i < 6; i++)
      emu_random(700 + i);
    drain();
  endtask

  // The shortest lrst_n pulse allowed, three lclk cycles, while rx_ and emu_up_ are inside
  // 512-byte TLPs and a configuration read waits for an answer that comes after the reset. A
  // phase of lrst_traffic.
  task automatic run_lrst_shortest();
    realtime t0;
    realtime line_up_ns;
    int extra;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 60;
    u_host.tx_ready_pct = 50;
    u_emu.hold_config_answers = 1;
    u_host.send_config(0, 16'h0208, 10'h018);
    for (int i = 0; i < 3; i++) begin
      u_host.send_write(i % 2, 64'h3_8000 + 512 * i, 128, 1500 + i);
      u_emu.queue_write(i % 2, 64'h3_A000 + 512 * i, 128, 1510 + i);
    end
    t0 = $realtime;
    extra = 0;
    while (!(u_host.sending && u_host.current.length_dw() == 128 && u_host.current_beat > 2 &&
             u_host.current_beat < 14 && u_emu.sending && u_emu.beat_index > 4 && u_emu.beat_index < 30) &&
           $realtime < t0 + 10000.0) begin
      if (u_host.send_q.size() == 0 && !u_host.sending) begin
        u_host.send_write(extra % 2, 64'h3_C000 + 512 * (extra % 8), 128, 1520 + extra);
        extra++;
      end
      if (u_emu.own_q.size() == 0 && !u_emu.sending)
        u_emu.queue_write(extra % 2, 64'h3_E000 + 512 * (extra % 8), 128, 1540 + extra);
      @(posedge lclk);
    end
    if ($realtime >= t0 + 10000.0)
      fail($realtime, "bench: rx_ and emu_up_ were never inside 512-byte TLPs together");
    line_up_ns = $realtime - t0;
    pulse_lrst(3 * 0.941);

    // Access in the first cycle after the reset, and the held answer offered before the echo
    u_host.send_write(0, 64'h3_F000, 16, 1560);
    u_host.send_config(0, 16'h0208, 10'h018);
    u_emu.hold_config_answers = 0;
    u_emu.release_stale();
    u_host.tx_ready_pct = 90;
    wait_link();
    u_ring.check(10'(REG_RETRY_WINDOW));
    u_ring.check(10'(REG_TICK_DIVIDE));
    u_ring.check(10'(REG_L_HOLDOFF));
    set_timers(31, 0, 0);
    for (int i = 0; i < 12; i++)
      host_random(1570 + i);
    for (int i = 0; i < 4; i++)
      emu_random(1590 + i);
    drain();
    $display("lrst_shortest: rx_ and emu_up_ lined up %0.0f ns after the writes were queued, with %0d more",
             line_up_ns, extra);
  endtask

  task automatic run_erst_traffic();
    realtime t0;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 70;
    u_emu.answer_min_ns = 400;
    u_emu.answer_max_ns = 900;
    u_emu.hold_config_answers = 1;
    u_emu.stale_after_echo = 1;
    u_host.send_config(0, 16'h0310, 10'h020);
    for (int i = 0; i < 6; i++) begin
      u_host.send_read(i % 2, 64'h1_9000 + 512 * i, 32);
      u_host.send_write(i % 2, 64'h1_8000 + 512 * i, 128, 800 + i);
      u_emu.queue_write(i % 2, 64'h1_A000 + 512 * i, 128, 900 + i);
    end

    // Reset while a 512-byte message is on emu_dn_ and another on emu_up_
    t0 = $realtime;
    while (!(u_emu.dn_in_msg && u_emu.dn_beats_data.size() > 8 && u_emu.dn_beats_data.size() < 24 &&
             u_emu.sending && u_emu.beat_index > 8 && u_emu.beat_index < 30) && $realtime < t0 + 5000.0)
      @(posedge eclk);
    if ($realtime >= t0 + 5000.0)
      fail($realtime, "bench: both emulator streams never inside a 512-byte message together");
    fork
      pulse_erst(25.0);
      begin
        // host TLPs keep arriving during the reset
        wait_ns(5.0);
        u_host.send_write(0, 64'h1_D000, 16, 950);
        u_host.send_read(1, 64'h1_D400, 8);
      end
    join
    u_emu.hold_config_answers = 0;
    u_emu.release_stale();
    wait_link();
    u_ring.check(10'(REG_E_HOLDOFF));
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 300;
    for (int i = 0; i < 20; i++)
      host_random(1000 + i);
    for (int i = 0; i < 6; i++)
      emu_random(1100 + i);
    drain();
    if (u_host.ca_received == 0)
      fail($realtime, "no request was answered with Completer Abort after erst_n");

    // Resets while requests with data are being written toward the emulator, so that some of
    // their data slots are read again after the restart
    u_emu.dn_ready_pct = 100;
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 10; i++) begin
        u_host.send_atomic(32'h1_E000 + 64 * i);
        if (i % 3 == 0)
          u_host.send_write(i % 2, 64'h1_F000 + 256 * i, 4 + $urandom_range(60), 1200 + 10 * r + i);
      end
      wait_ns(15.0 + $urandom_range(40));
      pulse_erst(8.0);
      wait_link();
    end
    drain();

    // Emulator reads that up_link has taken, so that emu_dn_ack covers them, wait in up_cdc
    // behind writes while the transmit buffer holds its 32 posted TLPs and tx_out four more.
    // erst_n discards them, and the adapter must return their completion credits once, or the
    // large read after the restart never fits the grant.
    begin
      int unsigned reads_before;
      int taken;
      u_host.tx_hold = 1;
      for (int i = 0; i < 39; i++)
        u_emu.queue_write(i % 2, 64'h1_C000 + 64 * i, 1, 1400 + i);
      for (int i = 0; i < 4; i++)
        u_emu.queue_read(i % 2, 64'h1_C800 + 512 * i, 128);
      t0 = $realtime;
      while ((u_emu.own_q.size() > 0 || u_emu.sending) && $realtime < t0 + 3000.0)
        @(posedge eclk);
      wait_ns(40.0);
      taken = u_emu.reads_taken();
      if (taken != 4)
        fail($realtime, $sformatf("bench: %0d of 4 emulator reads taken by up_link before erst_n", taken));
      @(posedge eclk);
      pulse_erst(10.0);
      wait_link();
      u_host.tx_hold = 0;
      reads_before = u_emu.own_reads_done;
      u_emu.queue_read(0, 64'h1_D800, 128);
      t0 = $realtime;
      while (u_emu.own_reads_done == reads_before && $realtime < t0 + 4000.0)
        @(posedge eclk);
      if (u_emu.own_reads_done == reads_before)
        fail($realtime, $sformatf("emulator read after erst_n never fitted the grant %0d/%0d, %0d/%0d issued",
                                  emu_dn_cplh_limit, emu_dn_cpld_limit, 8'(u_emu.issued_h), 12'(u_emu.issued_d)));
      drain();
      $display("erst_traffic: %0d emulator reads lost after emu_dn_ack covered them, %0d answered late",
               u_emu.lost_reads, u_emu.orphans_answered);
      if (u_emu.lost_reads == 0)
        fail($realtime, "bench: no emulator read covered by emu_dn_ack was lost at erst_n");
    end
  endtask

  // Emulator reads that are at the host when erst_n comes. In each of nine rounds the emulator sends
  // eight 4-byte reads, erst_n falls once all eight have left tx_, and the host answers each with
  // one CplD of one DW after the restart. emu_dn_ack covered the reads, so their budgets of 2 header
  // and 3 data credits stay in the emulator's totals, and the adapter must return each budget once
  // the read's completion has arrived. The emulator's budget must be back at 64 and 192 after every
  // round. A phase of erst_traffic.
  task automatic run_erst_reads_at_host();
    localparam int ROUNDS = 9;
    localparam int READS = 8;
    int answer_min_before;
    int answer_max_before;
    int unsigned tx_before;
    int unsigned covered_before;
    bit [7:0] budget_h;
    bit [11:0] budget_d;
    string budgets;
    realtime t0;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    u_host.np_credit = 1;
    answer_min_before = u_host.answer_min_ns;
    answer_max_before = u_host.answer_max_ns;
    u_host.answer_min_ns = 400;
    u_host.answer_max_ns = 400;
    covered_before = u_emu.restart_covered;
    budgets = "";
    for (int r = 0; r < ROUNDS; r++) begin
      tx_before = u_host.tx_received;
      for (int i = 0; i < READS; i++)
        u_emu.queue_read(i % 2, 64'h6_0000 + 64 * (READS * r + i), 1);
      t0 = $realtime;
      while (u_host.tx_received < tx_before + READS && $realtime < t0 + 3000.0)
        @(posedge lclk);
      if (u_host.tx_received < tx_before + READS || u_host.answer_q.size() != READS)
        fail($realtime, $sformatf("bench: erst_reads_at_host: round %0d, %0d of %0d reads on tx_ and %0d answers waiting before erst_n",
                                  r, u_host.tx_received - tx_before, READS, u_host.answer_q.size()));
      pulse_erst(3 * 1.25);
      wait_link();

      // The completions come down after the restart
      t0 = $realtime;
      while ((u_host.answer_q.size() > 0 || u_host.send_q.size() > 0 || u_host.sending) && $realtime < t0 + 2000.0)
        @(posedge lclk);
      t0 = $realtime;
      do begin
        @(posedge eclk);
        budget_h = 8'(emu_dn_cplh_limit - u_emu.issued_h);
        budget_d = 12'(emu_dn_cpld_limit - u_emu.issued_d);
      end while ((budget_h != CPLH_RESERVE || budget_d != CPLD_RESERVE) && $realtime < t0 + 1000.0);
      budgets = {budgets, $sformatf(" %0d/%0d", budget_h, budget_d)};
      if (budget_h != CPLH_RESERVE || budget_d != CPLD_RESERVE)
        fail($realtime, $sformatf("erst_reads_at_host: round %0d, the emulator's budget is %0d/%0d once the reads' completions came down, expected %0d/%0d",
                                  r, budget_h, budget_d, CPLH_RESERVE, CPLD_RESERVE));
      drain(20000.0, 0);
    end
    $display("erst_reads_at_host: %0d rounds of %0d reads at the host across erst_n, %0d reads covered at the restarts, budget after each round%s",
             ROUNDS, READS, u_emu.restart_covered - covered_before, budgets);
    if (u_emu.restart_covered - covered_before != ROUNDS * READS)
      fail($realtime, $sformatf("bench: erst_reads_at_host: %0d of %0d reads covered by emu_dn_ack at the restarts",
                                u_emu.restart_covered - covered_before, ROUNDS * READS));

    // Sixteen reads at the host fill the read table, so a read after the restart must wait for an
    // entry while eight writes behind it pass, the last ones with tx_np_credit long high
    u_host.answer_min_ns = 1000;
    u_host.answer_max_ns = 1000;
    tx_before = u_host.tx_received;
    for (int i = 0; i < EMU_READ_ENTRIES; i++)
      u_emu.queue_read(i % 2, 64'h6_4000 + 64 * i, 1);
    t0 = $realtime;
    while (u_host.tx_received < tx_before + EMU_READ_ENTRIES && $realtime < t0 + 3000.0)
      @(posedge lclk);
    pulse_erst(3 * 1.25);
    wait_link();
    tx_before = u_host.tx_received;
    u_emu.queue_read(0, 64'h6_4800, 1);
    for (int i = 0; i < 8; i++)
      u_emu.queue_write(i % 2, 64'h6_4C00 + 64 * i, 4, 3880 + i);
    t0 = $realtime;
    while (u_host.tx_received < tx_before + 8 && $realtime < t0 + 1000.0)
      @(posedge lclk);
    $display("erst_reads_at_host: %0d reads in the read table, %0d TLPs on tx_ after the restart and %0d emulator requests waiting, %0d answers not yet sent",
             model.emu_reads.size(), u_host.tx_received - tx_before, model.tx_np.size(), u_host.answer_q.size());
    if (model.emu_reads.size() != EMU_READ_ENTRIES || model.tx_np.size() != 1 || u_host.tx_received - tx_before != 8 ||
        u_host.answer_q.size() != EMU_READ_ENTRIES)
      fail($realtime, "bench: erst_reads_at_host: no read waited for a read table entry while writes passed it");
    drain();
    u_host.answer_min_ns = answer_min_before;
    u_host.answer_max_ns = answer_max_before;
  endtask

  // An emulator CAS that has started on tx_ when erst_n falls, and one that has not. tx_tready is
  // held low while the emulator sends three writes of 5 DW and two CAS requests of 8 DW with
  // 3 DW headers. The writes and the first word of the first CAS fill the four beats of tx_out,
  // its second word waits for room, and the second CAS waits in the non-posted ring. emu_dn_ack
  // covers all five at the reset. Once tx_tready rises the writes and the whole first CAS must
  // leave, and the second CAS must never appear. Its budget comes back as a refund, which the
  // grant check of the drain judges (Goral-SRA interface, Restart handshake). A phase of
  // erst_traffic.
  task automatic run_erst_started_cas();
    Tlp started;
    Tlp waiting;
    int unsigned tx_before;
    int unsigned lost_before;
    int unsigned answered_before;
    int taken;
    realtime t0;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    u_host.np_credit = 1;
    lost_before = u_emu.lost_reads;
    answered_before = u_emu.orphans_answered;
    tx_before = u_host.tx_received;

    // Writes and the first CAS into tx_out, the second CAS behind them
    u_host.tx_hold = 1;
    wait_lclk(2);
    for (int i = 0; i < 3; i++)
      u_emu.queue_write(0, 64'h7_4000 + 64 * i, 5, 3950 + i);
    u_emu.queue_cas(0, 64'h7_4400, 8, 3960);
    started = u_emu.own_q[u_emu.own_q.size() - 1].msg.tlp;
    u_emu.queue_cas(0, 64'h7_4440, 8, 3961);
    waiting = u_emu.own_q[u_emu.own_q.size() - 1].msg.tlp;
    t0 = $realtime;
    while ((u_emu.own_q.size() > 0 || u_emu.sending) && $realtime < t0 + 3000.0)
      @(posedge eclk);
    wait_up_settled();
    taken = u_emu.reads_taken();
    if (taken != 2 || emu_dn_ack != model.ack || tx_tvalid !== 1'b1)
      fail($realtime, $sformatf("bench: erst_started_cas: %0d of 2 requests covered by emu_dn_ack, tx_tvalid %b before erst_n",
                                taken, tx_tvalid));

    @(posedge eclk);
    pulse_erst(3 * 1.25);
    wait_link();
    u_host.tx_hold = 0;
    t0 = $realtime;
    while (u_host.tx_received < tx_before + 4 && $realtime < t0 + 2000.0)
      @(posedge lclk);
    drain();
    $display("erst_started_cas: %0d TLPs on tx_ after erst_n, the started CAS on tx_ %0d, the waiting CAS on tx_ %0d, %0d covered requests lost in the adapter and %0d answered",
             u_host.tx_received - tx_before, started.on_tx, waiting.on_tx, u_emu.lost_reads - lost_before,
             u_emu.orphans_answered - answered_before);
    if (!started.on_tx)
      fail($realtime, $sformatf("erst_started_cas: CAS that had started on tx_ at erst_n did not leave whole: %s",
                                started.describe()));
    if (waiting.on_tx)
      fail($realtime, $sformatf("erst_started_cas: CAS that had not started on tx_ at erst_n left after the restart: %s",
                                waiting.describe()));
    if (u_host.tx_received - tx_before != 4)
      fail($realtime, $sformatf("erst_started_cas: %0d TLPs on tx_, expected the 3 writes and the started CAS",
                                u_host.tx_received - tx_before));
    if (u_emu.lost_reads - lost_before != 1 || u_emu.orphans_answered - answered_before != 1)
      fail($realtime, $sformatf("erst_started_cas: %0d covered requests lost in the adapter and %0d answered, expected 1 and 1",
                                u_emu.lost_reads - lost_before, u_emu.orphans_answered - answered_before));
  endtask

  // Locked reads that the emulator leaves unanswered, retired by erst_n. Their Completer Aborts
  // must be CplLk (DW0 0b000000), while the abort of an ordinary read stays a Cpl. A phase of
  // erst_full_tracker.
  task automatic run_erst_locked_read();
    int first_rec;
    int first_local;
    int found;
    bit [31:0] expected;
    realtime t0;
    set_timers(31, 0, 0);
    u_emu.answer_on = 0;
    first_rec = model.recs.size();
    first_local = u_host.locals_received.size();
    u_host.send_locked_read(0, 64'h4_0000, 4);
    u_host.send_locked_read(1, 64'h1_0000_4040, 4);
    u_host.send_read(0, 64'h4_0040, 4);
    t0 = $realtime;
    while (reads_seen(first_rec) < 3 && $realtime < t0 + 2000.0)
      @(posedge eclk);
    if (reads_seen(first_rec) < 3)
      fail($realtime, $sformatf("bench: erst_locked_read: %0d of 3 reads reached the emulator", reads_seen(first_rec)));
    wait_ns(50.0);
    @(posedge eclk);
    pulse_erst(3 * 1.25);
    wait_link();
    u_emu.answer_on = 1;
    drain();
    found = 0;
    for (int i = first_local; i < u_host.locals_received.size(); i++) begin
      Tlp local_cpl;
      local_cpl = u_host.locals_received[i];
      for (int j = first_rec; j < model.recs.size(); j++)
        if (model.recs[j].kind == KIND_NONPOSTED && model.recs[j].tlp.tag() == local_cpl.cpl_tag()) begin
          expected = make_local(model.recs[j].tlp, CPL_CA, 16'h0).hdr[0];
          expected[31:24] = model.recs[j].tlp.is_locked_read() ? FT_CPLLK : FT_CPL;
          found++;
          if (local_cpl.hdr[0] != expected)
            fail($realtime, $sformatf("erst_locked_read: Completer Abort for %s has DW0 %08h, expected %08h",
                                      model.recs[j].tlp.describe(), local_cpl.hdr[0], expected));
        end
    end
    $display("erst_locked_read: %0d Completer Aborts for two locked reads and one memory read", found);
    if (found != 3)
      fail($realtime, $sformatf("erst_locked_read: %0d Completer Aborts for 3 reads retired by erst_n", found));
  endtask

  task automatic run_erst_full_tracker();
    realtime t0;
    int unsigned done;
    bit [31:0] live;
    set_timers(31, 0, 0);
    u_emu.answer_on = 0;
    for (int i = 0; i < NP_ENTRIES; i++)
      u_host.send_read(i % 2, 64'h2_0000 + 64 * i, 4);
    t0 = $realtime;
    while (model.dn_messages < NP_ENTRIES + 1 && $realtime < t0 + 5000.0)
      @(posedge eclk);
    wait_ns(50.0);
    u_ring.read(10'(REG_LIVE_ENTRIES), live);
    if (live != NP_ENTRIES)
      fail($realtime, $sformatf("LIVE_ENTRIES %0d with every entry in use", live));
    pulse_erst(20.0);
    wait_link();
    u_emu.answer_on = 1;
    wait_ns(200.0);
    if (u_host.ca_received != NP_ENTRIES)
      fail($realtime, $sformatf("%0d Completer Aborts after erst_n, expected %0d", u_host.ca_received, NP_ENTRIES));
    done = u_host.requests_done;
    for (int i = 0; i < NP_ENTRIES; i++)
      u_host.send_read(i % 2, 64'h3_0000 + 64 * i, 16);
    drain();
    if (u_host.requests_done != done + NP_ENTRIES)
      fail($realtime, $sformatf("%0d of %0d reads after erst_n completed", u_host.requests_done - done, NP_ENTRIES));

    // The shortest erst_n pulse allowed, three eclk cycles, still resets the eclk domain and
    // retires every entry whose request was sent
    begin
      int unsigned messages;
      messages = model.dn_messages;
      u_emu.answer_on = 0;
      for (int i = 0; i < NP_ENTRIES; i++)
        u_host.send_read(i % 2, 64'h3_8000 + 64 * i, 4);
      t0 = $realtime;
      while (model.dn_messages < messages + NP_ENTRIES && $realtime < t0 + 5000.0)
        @(posedge eclk);
      wait_ns(50.0);
      done = u_host.ca_received;
      @(posedge eclk);
      pulse_erst(3 * 1.25);
      wait_link();
      u_emu.answer_on = 1;
      drain();
      if (u_host.ca_received != done + NP_ENTRIES)
        fail($realtime, $sformatf("%0d Completer Aborts after a three-cycle erst_n pulse, expected %0d",
                                  u_host.ca_received - done, NP_ENTRIES));
    end
  endtask

  // Compare-and-swap requests of the emulator with 8 DW of data, which take two TLP words, cut by
  // erst_n. In the first part the emulator pauses after the beat that completes the first word,
  // so the reset finds the request between its words. In the second part erst_n falls at a delay
  // after the header beat that steps through the request's way from emu_up_ to the transmit
  // buffer. A partial request must never reach tx_, and every request's credits must come back
  // once: from the adapter if emu_dn_ack covered the request and it never reached the host, and
  // from our own count if emu_dn_ack did not cover it. A phase of erst_traffic.
  task automatic run_erst_two_word();
    localparam int PAUSED = 6;
    localparam int SWEEP = 24;
    int unsigned covered_before;
    int unsigned uncovered_before;
    int unsigned lost_before;
    int unsigned answered_before;
    int unsigned tx_before;
    int cut_between;
    realtime t0;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    covered_before = u_emu.restart_covered;
    uncovered_before = u_emu.restart_uncovered;
    lost_before = u_emu.lost_reads;
    answered_before = u_emu.orphans_answered;
    tx_before = u_host.tx_received;

    // Reset while the emulator pauses between the two words
    cut_between = 0;
    for (int i = 0; i < PAUSED; i++) begin
      u_emu.queue_cas(1, 64'h2_0000_E000 + 64 * i, 8, 3000 + i, 1, 150.0);
      t0 = $realtime;
      while (!(u_emu.sending && u_emu.beat_index == 2) && $realtime < t0 + 3000.0)
        @(posedge eclk);
      wait_ns(10.0 + 8.0 * i);
      if (u_emu.sending && u_emu.beat_index == 2 && $realtime < u_emu.paused_until)
        cut_between++;
      pulse_erst(3.75 + 2.0 * i);
      wait_link();
    end

    // Reset at a delay after the header beat, 3 DW and 4 DW headers in turn
    for (int i = 0; i < SWEEP; i++) begin
      u_emu.queue_cas(i % 2, (i % 2 ? 64'h2_0000_E800 : 64'hE800) + 64 * i, 8, 3100 + i);
      t0 = $realtime;
      while (!(u_emu.sending && u_emu.beat_index >= 1) && $realtime < t0 + 3000.0)
        @(posedge eclk);
      wait_ns(0.65 * i);
      pulse_erst(3.75);
      wait_link();
    end
    drain();
    $display("erst_two_word: %0d of %0d paused requests cut between their words, %0d covered by emu_dn_ack at the restart and %0d not, %0d of the covered lost in the adapter and %0d answered, %0d TLPs on tx_",
             cut_between, PAUSED, u_emu.restart_covered - covered_before, u_emu.restart_uncovered - uncovered_before,
             u_emu.lost_reads - lost_before, u_emu.orphans_answered - answered_before, u_host.tx_received - tx_before);
    if (cut_between != PAUSED)
      fail($realtime, $sformatf("bench: %0d of %0d paused requests cut between their words", cut_between, PAUSED));
    if (u_emu.lost_reads - lost_before == 0 || u_emu.orphans_answered - answered_before == 0)
      fail($realtime, "bench: no covered request lost in the adapter, or none answered");
    if (u_emu.grant_checks == 0)
      fail($realtime, "bench: completion grant never checked");
  endtask

  // One round of erst_n after lrst_n, before the restart that follows the lclk reset has been
  // taken on emu_dn_. Host and emulator traffic, with a two-word request of the emulator, is in
  // flight at the lclk reset. erst_n falls at the given delay after lrst_n rises or, with the
  // restart held, once the restart waits on emu_dn_, which the emulator does not take. The first
  // restart that the emulator takes must carry the lclk reset flag, and the grant must start again
  // at 64 and 192. Returns whether the restart was held when erst_n fell.
  task automatic lrst_erst_round(int r, bit hold, realtime delay_ns, output bit held);
    realtime t0;
    set_timers(31, 0, 0);
    for (int i = 0; i < 3; i++)
      host_random(3300 + 10 * r + i);
    u_emu.queue_write(r % 2, 64'h4_A000 + 256 * r, 16, 3400 + r);
    u_emu.queue_cas(r % 2, (r % 2 ? 64'h2_0000_F000 : 64'hF000) + 64 * r, 8, 3450 + r);
    u_emu.queue_read(r % 2, 64'h4_C000 + 256 * r, 8);
    wait_ns(40.0 + $urandom_range(200));
    u_emu.hold_control = hold;
    pulse_lrst(r % 2 ? 3 * 0.941 : 12.0);
    held = 0;
    if (hold) begin
      t0 = $realtime;
      while (!(emu_dn_tvalid && emu_dn_tuser[17:16] == CLASS_CONTROL) && $realtime < t0 + 3000.0)
        @(posedge eclk);
      held = emu_dn_tvalid && emu_dn_tuser[17:16] == CLASS_CONTROL;
      if (held)
        $display("%0.3f ns: restart seq %0d, lclk reset flag %0d, count %0d held on emu_dn_", $realtime,
                 emu_dn_tuser[15:0], emu_dn_tdata[8], emu_dn_tdata[23:16]);
    end
    wait_ns(delay_ns);
    pulse_erst(3.75 + 1.25 * (r % 4));
    u_emu.hold_control = 0;
    wait_link();
    drain();
  endtask

  // erst_n at delays that step from the release of lrst_n to past the restart, then five rounds
  // with the restart held on emu_dn_ when erst_n falls. A phase of lrst_traffic.
  task automatic run_lrst_then_erst();
    localparam int ROUNDS = 12;
    localparam int HELD_ROUNDS = 5;
    int unsigned restarts_before;
    int unsigned cut_before;
    int count;
    bit held;

    // Beats are taken as soon as they are offered, since a restart that waits on emu_dn_ by
    // chance moves the stepped erst_n delays against it.
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    restarts_before = u_emu.restarts;
    cut_before = u_emu.restarts_cut;
    for (int r = 0; r < ROUNDS; r++)
      lrst_erst_round(r, 0, 5.0 * r, held);
    $display("lrst_then_erst: %0d rounds with erst_n 0 to %0.0f ns after lrst_n rose, %0d restarts taken, %0d restarts on emu_dn_ not taken when the eclk logic entered reset",
             ROUNDS, 5.0 * (ROUNDS - 1), u_emu.restarts - restarts_before, u_emu.restarts_cut - cut_before);

    // Restart held on emu_dn_
    cut_before = u_emu.restarts_cut;
    count = 0;
    for (int r = 0; r < HELD_ROUNDS; r++) begin
      lrst_erst_round(r, 1, 3.0 + 2.0 * r, held);
      count += held;
    end
    $display("lrst_then_erst: %0d rounds, %0d with the restart held on emu_dn_ when erst_n fell, %0d restarts on emu_dn_ not taken when the eclk logic entered reset",
             HELD_ROUNDS, count, u_emu.restarts_cut - cut_before);
    if (count != HELD_ROUNDS)
      fail($realtime, $sformatf("bench: restart held on emu_dn_ in %0d of %0d rounds", count, HELD_ROUNDS));
  endtask

  // The lclk reset flag once the flagged restart has been taken. After a three-cycle lrst_n pulse,
  // three 64-byte host writes follow the restart into dn_cdc, and the emulator holds
  // emu_dn_tready low for 0 to 36 cycles, takes the restart, echoes it at once and sends a
  // 256-byte read. erst_n falls d eclk cycles after the take, for d from -2 to 7. From d = 0 on
  // the eclk logic enters reset three or more edges after the take, so the next restart must come
  // without the flag. At d = -2 and -1 it enters reset one or two edges after the take, and the
  // flag may come again (Goral-SRA plan, Dispatch). A phase of lrst_traffic.
  task automatic run_lrst_flag_taken();
    localparam int ROUNDS = 10;
    int d;
    int edges;
    int unsigned restarts_before;
    int unsigned repeats_before;
    string flags;
    realtime t0;
    realtime release_edge;
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    u_emu.read_wait_ns = 0.0;
    repeats_before = model.flag_repeats;
    flags = "";
    for (int r = 0; r < ROUNDS; r++) begin
      d = r - 2;
      u_emu.dn_halt = 1;
      pulse_lrst(3 * 0.941);
      for (int i = 0; i < 3; i++)
        u_host.send_write(i % 2, 64'h5_A000 + 256 * r + 64 * i, 16, 3700 + 10 * r + i);
      u_emu.queue_read(r % 2, 64'h5_C000 + 256 * r, 64);

      // The restart waits on emu_dn_ until the emulator raises emu_dn_tready, on the first edge
      // after the release, and takes the restart on the second
      t0 = $realtime;
      while (!(emu_dn_tvalid && emu_dn_tuser[17:16] == CLASS_CONTROL) && $realtime < t0 + 2000.0)
        @(posedge eclk);
      if (!(emu_dn_tvalid && emu_dn_tuser[17:16] == CLASS_CONTROL))
        fail($realtime, "bench: lrst_flag_taken: no restart on emu_dn_ after lrst_n");
      repeat (4 * r) @(posedge eclk);
      release_edge = $realtime;
      #0.01;
      restarts_before = u_emu.restarts;
      u_emu.dn_halt = 0;
      repeat (2 + d) @(posedge eclk);
      #0.01;
      pulse_erst(3 * 1.25);
      edges = $rtoi((u_emu.restart_time - release_edge) / 1.25 + 0.5);
      if (u_emu.restarts != restarts_before + 1 || !u_emu.restart_flag || edges != 2)
        fail($realtime, $sformatf("bench: lrst_flag_taken: round %0d, %0d restarts taken, the last with flag %0d %0d eclk edges after the release",
                                  r, u_emu.restarts - restarts_before, u_emu.restart_flag, edges));
      wait_link();
      flags = {flags, $sformatf("%0d", u_emu.restart_flag)};

      // A host write after the restart shows which of the three were lost in dn_cdc
      u_host.send_write(r % 2, 64'h5_B000 + 64 * r, 4, 3790 + r);
      drain(20000.0, r == ROUNDS - 1);
    end
    u_emu.read_wait_ns = 200.0;
    $display("lrst_flag_taken: erst_n %0d to %0d eclk cycles after the flagged restart was taken, lclk reset flag of the next restart by round %s, %0d repeats allowed",
             -2, ROUNDS - 3, flags, model.flag_repeats - repeats_before);
  endtask

  task automatic run_rrst_traffic();
    bit [31:0] data;
    bit ok;
    set_timers(31, 0, 0);
    u_ring.write(10'(REG_COMPLETER_ID), 32'h0000_BEEF);
    u_ring.write(10'(REG_E_HOLDOFF), 32'h0000_0021);
    u_ring.background_pct = 30;
    u_ring.probe_busy = 1;
    for (int i = 0; i < 12; i++)
      host_random(1200 + i);
    for (int i = 0; i < 6; i++)
      emu_random(1300 + i);

    // Reset the ring while an access is in progress
    fork
      u_ring.access(0, 10'(REG_RX_DROPS), 0, data, ok);
      begin
        repeat (2) @(posedge rclk);
        pulse_rrst(40.0);
      end
    join
    if (ok)
      fail($realtime, "ring access in progress across rrst_n got a response");

    // Access in the first cycle after the reset, then the registers must be unchanged
    u_ring.check(10'(REG_COMPLETER_ID));
    u_ring.check(10'(REG_E_HOLDOFF));
    u_ring.check(10'(REG_TICK_DIVIDE));
    for (int i = 0; i < 12; i++)
      host_random(1400 + i);
    drain();
    if (u_ring.probes == 0)
      fail($realtime, "no request reached the node while it was busy");

    // The shortest rrst_n pulse allowed, three rclk cycles, across an access to an eclk register.
    // The ring master holds a flit for another node on ring_in while it is in reset itself, so
    // that the node would pass it on in any cycle of its own reset that it missed.
    set_timers(31, 0, 0);
    for (int i = 0; i < 8; i++)
      host_random(1440 + i);
    for (int i = 0; i < 4; i++)
      emu_random(1460 + i);
    u_ring.hold_data = {RING_READ, 4'(NODE_ID + 1), 10'h155, 32'hA5A5_5A5A};
    u_ring.hold_valid = 1;
    fork
      u_ring.access(0, 10'(REG_LOST_MESSAGES), 0, data, ok);
      begin
        repeat (2) @(posedge rclk);
        pulse_rrst(3 * 10.0);
      end
    join
    u_ring.hold_valid = 0;
    if (ok)
      fail($realtime, "ring access in progress across a three-cycle rrst_n pulse got a response");
    u_ring.check(10'(REG_COMPLETER_ID));
    u_ring.check(10'(REG_E_HOLDOFF));
    u_ring.check(10'(REG_LOST_MESSAGES));
    for (int i = 0; i < 8; i++)
      host_random(1470 + i);
    drain();
    u_ring.background_pct = 0;
    u_ring.probe_busy = 0;
  endtask

  // Near-timeout events while rrst_n falls around their hand-offs to the ring. Every entry
  // reaches the threshold at once and is answered well after it, so the events queue at the node
  // and leave one every 60 ns or so. After each event rrst_n falls again, at a delay that steps
  // across the time to the next event, so that the ring logic enters reset in every part of a
  // hand-off. A reset before the events and one after them find no hand-off open, and there no
  // event may come again. Every request must get its event. A phase of rrst_traffic.
  task automatic run_rrst_events();
    localparam int RESETS = 16;
    int first;
    int unsigned events_before;
    int unsigned events_last;
    int unsigned port_low_before;
    int unsigned resets_before;
    int unsigned hits_before;
    int unsigned repeats_before;
    int unsigned resets;
    int unsigned hits;
    realtime offset;
    realtime t0;
    set_timers(15, 0, 12);
    model.events_fresh();
    events_before = u_ring.events;
    port_low_before = u_ring.events_port_low;
    resets_before = model.ring_resets;
    hits_before = model.ring_resets_in_handoff;
    repeats_before = model.events_repeated;
    first = model.recs.size();
    pulse_rrst(30.0);
    wait_ns(100.0);

    u_emu.answer_min_ns = 450;
    u_emu.answer_max_ns = 470;
    for (int i = 0; i < NP_ENTRIES; i++)
      u_host.send_read(i % 2, 64'hD_0000 + 64 * i, 1);
    offset = 0.1 * $urandom_range(29);
    for (int k = 0; k < RESETS; k++) begin
      events_last = u_ring.events;
      t0 = $realtime;
      while (u_ring.events == events_last && $realtime < t0 + 2000.0)
        @(posedge rclk);
      if (u_ring.events == events_last) begin
        fail($realtime, $sformatf("rrst_events: no near-timeout event within 2 us, %0d resets in",  k));
        break;
      end
      wait_ns(offset + (k * 2.9) - 70.0 * $floor((offset + k * 2.9) / 70.0));
      pulse_rrst(30.0 + 10.0 * (k % 3));
    end

    // Events leave about one per 60 ns once the node is out of reset
    do begin
      events_last = u_ring.events;
      wait_ns(500.0);
    end while (u_ring.events != events_last && $realtime < t0 + 20000.0);
    pulse_rrst(30.0);
    wait_ns(300.0);

    resets = model.ring_resets - resets_before;
    hits = model.ring_resets_in_handoff - hits_before;
    if (check_request_events(first, "rrst_events") != NP_ENTRIES)
      fail($realtime, $sformatf("bench: not all %0d requests were answered after the warning threshold", NP_ENTRIES));
    if (u_ring.events - events_before != NP_ENTRIES + model.events_repeated - repeats_before)
      fail($realtime, $sformatf("rrst_events: %0d near-timeout events for %0d requests and %0d repeats",
                                u_ring.events - events_before, NP_ENTRIES, model.events_repeated - repeats_before));
    model.check_warnings($realtime);
    $display("rrst_events: %0d rrst_n resets, %0d within %0.0f ns of an event, %0d events repeated, %0d events taken while rrst_n was low",
             resets, hits, HANDOFF_NS, model.events_repeated - repeats_before, u_ring.events_port_low - port_low_before);
    if (resets != RESETS + 2 || hits < RESETS / 2 || resets - hits < 2)
      fail($realtime, $sformatf("bench: %0d rrst_n resets, %0d of them in a hand-off", resets, hits));
    if (u_ring.events_port_low == port_low_before)
      fail($realtime, "bench: no near-timeout event left the node while rrst_n was low");
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 300;
    drain();
  endtask

  task automatic run_halted_retry();
    realtime t0;
    bit [31:0] live;
    int unsigned crs_before;
    set_timers(15, 4, 0);
    u_emu.dn_halt = 1;
    u_host.crs_retries = 200;
    for (int i = 0; i < 16; i++)
      u_host.send_config(0, 16'(16'h0100 + i), 10'(i));
    t0 = $realtime;
    while (u_host.crs_retries > 0 && $realtime < t0 + 40000.0)
      @(posedge lclk);
    while (u_host.live_requests > 0 && $realtime < t0 + 40000.0)
      @(posedge lclk);
    if (u_host.crs_received != 216)
      fail($realtime, $sformatf("%0d retry status completions, expected 216", u_host.crs_received));
    u_host.send_read(0, 64'h5_0000, 32);
    wait_ns(300.0);
    u_emu.dn_halt = 0;
    drain();
    u_ring.read(10'(REG_LIVE_ENTRIES), live);
    if (live != 0)
      fail($realtime, $sformatf("LIVE_ENTRIES %0d after the retries", live));

    // The same with a tick of 17 cycles, so that windows end in every cycle of the four that
    // removing one request takes, and a retry in a reused lower entry can expire while a
    // higher one is being removed
    set_timers(16, 4, 0);
    u_emu.dn_halt = 1;
    crs_before = u_host.crs_received;
    u_host.crs_retries = 120;
    for (int i = 0; i < 16; i++)
      u_host.send_config(i % 2, 16'(16'h0180 + i), 10'(i));
    t0 = $realtime;
    while (u_host.crs_retries > 0 && $realtime < t0 + 40000.0)
      @(posedge lclk);
    while (u_host.live_requests > 0 && $realtime < t0 + 40000.0)
      @(posedge lclk);
    if (u_host.crs_received - crs_before != 136)
      fail($realtime, $sformatf("%0d retry status completions with a 17-cycle tick, expected 136",
                                u_host.crs_received - crs_before));
    u_host.send_read(0, 64'h5_0400, 32);
    wait_ns(300.0);
    u_emu.dn_halt = 0;
    drain();
    set_timers(15, 4, 0);

    // Requests with data wait behind writes that fill the way to the halted emulator. Two
    // configuration writes among them expire and free their NP slots out of order, so that
    // a later 8 DW CAS gets two slots in the same data store macro.
    u_host.crs_retries = 0;
    u_emu.dn_halt = 1;
    for (int i = 0; i < 6; i++)
      u_host.send_write(i % 2, 64'h5_1000 + 512 * i, 128, 2300 + i);
    wait_ns(200.0);
    for (int i = 0; i < 6; i++) begin
      if (i % 4 == 0)
        u_host.send_config(1, 16'(16'h0200 + i), 10'(i));
      else
        u_host.send_io(1, 32'h5_2000 + 16 * i);
    end
    wait_ns(400.0);
    for (int i = 0; i < 3; i++)
      u_host.send_atomic_length(FT_CAS3, 32'h5_3000 + 64 * i, 8);
    wait_ns(100.0);
    u_emu.dn_halt = 0;
    drain();
  endtask

  task automatic run_upstream_errors();
    realtime t0;
    HostRec rec;
    set_timers(31, 0, 0);
    for (int i = 0; i < 6; i++)
      emu_random(1500 + i);
    wait_ns(300.0);

    // Replays and gaps around the expected number
    u_emu.inject_replay_last();
    u_emu.inject_seq_offset(-1, 1);
    u_emu.inject_seq_offset(-32768, 2);
    u_emu.inject_seq_offset(-32769, 3);
    u_emu.inject_seq_offset(1, 4);
    u_emu.inject_seq_offset(1000, 5);
    for (int i = 0; i < 4; i++)
      emu_random(1600 + i);
    wait_ns(300.0);

    // Stale and unmatched completions
    u_emu.answer_min_ns = 600;
    u_emu.answer_max_ns = 700;
    u_host.send_read(0, 64'h6_0000, 4);
    t0 = $realtime;
    rec = null;
    while (rec == null && $realtime < t0 + 3000.0) begin
      @(posedge eclk);
      foreach (model.by_entry[e])
        if (model.by_entry[e] != null && model.by_entry[e].seen && !model.by_entry[e].answered)
          rec = model.by_entry[e];
    end
    if (rec == null) begin
      fail($realtime, "bench: read never reached the emulator");
    end else begin
      u_emu.send_stray_completion(6'(rec.entry), 16'(rec.seq + 7), rec.tlp.tag());
      u_emu.send_stray_completion(6'(rec.entry + 1), rec.seq, rec.tlp.tag());
      drain();
      u_emu.send_stray_completion(6'(rec.entry), rec.seq, rec.tlp.tag());
    end
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 300;
    for (int i = 0; i < 8; i++)
      host_random(1700 + i);
    drain();
  endtask

  // A completion with the handle of an answered read while a new host read takes that read's entry.
  // In each trial the host sends read A and then read C, each once the one before has been
  // answered, and the emulator answers both at once. After A and C the tracker gives the next
  // request the entry that A held. The emulator then sends a CplD of one DW with A's handle, and the
  // host sends read B at a step of one lclk cycle against it, so that the completion's check comes
  // in every cycle around the one in which B is sent toward the emulator. The steps are taken at two
  // phases of lclk against eclk, because the phase decides in which lclk cycle the completion
  // arrives. The stale completion must be dropped and counted in UNMATCHED_DROPS, and B must be
  // answered. A phase of upstream_errors.
  task automatic run_stale_handle();
    localparam int STEPS = 16;
    realtime phases[2] = '{0.10, 0.55};
    int first;
    int reused;
    int unanswered;
    int answer_min_before;
    int answer_max_before;
    int unsigned up_before;
    HostRec a;
    HostRec b;
    string pattern;
    realtime stale_time;
    realtime phase;
    realtime t0;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    answer_min_before = u_emu.answer_min_ns;
    answer_max_before = u_emu.answer_max_ns;
    u_emu.answer_min_ns = 5;
    u_emu.answer_max_ns = 5;
    reused = 0;
    unanswered = 0;
    foreach (phases[p]) begin
      pattern = "";
      for (int step = 0; step < STEPS; step++) begin
        first = model.recs.size();
        for (int i = 0; i < 2; i++) begin
          u_host.send_read(i, 64'h7_8000 + 64 * i, 1);
          t0 = $realtime;
          while ((u_host.live_requests > 0 || !u_emu.idle()) && $realtime < t0 + 2000.0)
            @(posedge lclk);
        end
        a = model.recs.size() >= first + 2 ? model.recs[first] : null;
        if (u_host.live_requests > 0 || a == null || a.entry < 0) begin
          fail($realtime, $sformatf("bench: stale_handle: reads A and C not answered before step %0d", step));
          break;
        end

        // An eclk edge at the chosen phase after the last lclk edge
        do begin
          @(posedge eclk);
          phase = $realtime - 0.470 - 0.941 * $floor(($realtime - 0.470) / 0.941);
        end while (phase < phases[p] || phase >= phases[p] + 0.15);

        // The stale completion is queued two eclk edges on, and B is sent step lclk edges on
        up_before = u_emu.up_sent;
        fork
          begin
            wait_lclk(step);
            u_host.send_read(0, 64'h7_8080, 1);
          end
          begin
            repeat (2) @(posedge eclk);
            #0.01;
            u_emu.send_stray_completion(6'(a.entry), a.seq, a.tlp.tag());
            while (u_emu.up_sent == up_before)
              @(posedge eclk);
            stale_time = $realtime;
          end
        join

        t0 = $realtime;
        while ((u_host.live_requests > 0 || !u_emu.idle()) && $realtime < t0 + 1000.0)
          @(posedge lclk);
        b = model.recs.size() >= first + 3 ? model.recs[first + 2] : null;
        if (b == null || b.entry < 0) begin
          fail($realtime, $sformatf("bench: stale_handle: step %0d, read B did not reach the emulator", step));
          break;
        end
        if (u_host.live_requests > 0) begin
          unanswered++;
          pattern = {pattern, "X"};
          fail($realtime, $sformatf("stale_handle: read B (entry %0d, seq %0d) not answered after a stale completion with the handle of read A (entry %0d, seq %0d), whose last beat was taken on emu_up_ %0.1f ns after B arrived",
                                    b.entry, b.seq, a.entry, a.seq, stale_time - b.arrival));
        end else begin
          pattern = {pattern, b.entry == a.entry ? "r" : "-"};
        end
        reused += b.entry == a.entry;
      end
      $display("stale_handle: phase %0.2f ns, B took A's entry (r), another entry (-) or got no answer (X) by step: %s",
               phases[p], pattern);
    end
    u_emu.answer_min_ns = answer_min_before;
    u_emu.answer_max_ns = answer_max_before;
    drain();
    $display("stale_handle: %0d trials, B took A's entry in %0d, %0d reads B unanswered", 2 * STEPS, reused,
             unanswered);
    if (reused < STEPS)
      fail($realtime, $sformatf("bench: stale_handle: read B took A's entry in only %0d of %0d trials", reused, 2 * STEPS));
  endtask

  task automatic run_retry_mid_upstream();
    realtime t0;
    int unsigned crs_before;
    int unsigned tx_before;
    set_timers(15, 8, 0);
    u_emu.hold_config_answers = 1;

    // Complete writes wait in the transmit buffer, the next one stops halfway
    u_host.tx_hold = 1;
    tx_before = u_host.tx_received;
    u_emu.queue_write(0, 64'h7_0000, 8, 1800);
    u_emu.queue_write(1, 64'h7_0800, 24, 1802);
    u_emu.queue_write(1, 64'h7_1000, 64, 1801, 3, 2500.0);
    t0 = $realtime;
    while (!(u_emu.sending && u_emu.beat_index >= 4) && $realtime < t0 + 2000.0)
      @(posedge eclk);
    wait_ns(200.0);
    crs_before = u_host.crs_received;
    u_host.send_config(0, 16'h0420, 10'h030);

    // The retry status goes after the complete write and before the cut one
    wait_ns(600.0);
    u_host.tx_hold = 0;
    t0 = $realtime;
    while (u_host.crs_received == crs_before && u_emu.sending && $realtime < t0 + 1500.0)
      @(posedge lclk);
    if (u_host.crs_received == crs_before || !u_emu.sending)
      fail($realtime, "retry status did not leave while the upstream write was partly received");
    if (u_host.tx_received != tx_before + 3)
      fail($realtime, $sformatf("%0d TLPs on tx_ before the last write ended, expected 3",
                                u_host.tx_received - tx_before));
    drain();
    u_emu.hold_config_answers = 0;
    u_emu.late_q.delete();
  endtask

  task automatic run_np_head_blocked();
    realtime t0;
    int unsigned tx_before;
    int unsigned done_before;
    set_timers(31, 0, 0);
    u_host.np_credit = 0;
    wait_lclk(4);
    u_emu.queue_read(0, 64'h8_0000, 32);
    wait_ns(200.0);
    tx_before = u_host.tx_received;
    done_before = u_host.requests_done;
    for (int i = 0; i < 4; i++) begin
      u_emu.queue_write(i % 2, 64'h8_1000 + 256 * i, 16 + 16 * i, 1900 + i);
      u_host.send_read(i % 2, 64'h8_2000 + 256 * i, 8 + 8 * i);
    end
    t0 = $realtime;
    while ((u_host.tx_received < tx_before + 4 || u_host.requests_done < done_before + 4) && $realtime < t0 + 5000.0)
      @(posedge lclk);
    if (u_host.tx_received < tx_before + 4 || u_host.requests_done < done_before + 4)
      fail($realtime, "posted writes and completions did not pass the waiting request");
    if (u_emu.own_reads_done != 0)
      fail($realtime, "emulator read completed while tx_np_credit was low");
    u_host.np_credit = 1;
    drain();
    if (u_emu.own_reads_done != 1)
      fail($realtime, "emulator read did not complete after tx_np_credit rose");

    // Sixteen requests fill the emulator's share of the buffer, each behind a write, while
    // tx_np_credit is low and tx_ is held. Once the credit is back, each request must leave
    // before the writes that came after it.
    u_host.np_credit = 0;
    u_host.tx_hold = 1;
    for (int i = 0; i < 16; i++) begin
      u_emu.queue_write(i % 2, 64'h8_4000 + 256 * i, 4 + i, 1950 + i);
      u_emu.queue_read(i % 2, 64'h8_8000 + 256 * i, 1 + i % 4);
    end
    for (int i = 0; i < 4; i++)
      u_emu.queue_write(i % 2, 64'h8_C000 + 256 * i, 8, 1970 + i);
    t0 = $realtime;
    while (u_emu.own_q.size() > 0 && $realtime < t0 + 5000.0)
      @(posedge eclk);
    wait_ns(300.0);
    u_host.np_credit = 1;
    wait_ns(50.0);
    u_host.tx_hold = 0;
    drain();
    if (u_emu.own_reads_done != 17)
      fail($realtime, $sformatf("%0d emulator reads completed, expected 17", u_emu.own_reads_done));

    // One request at a time behind writes that wait for the output stage, so that every place
    // of the request ring in turn holds a request that must not pass them
    for (int r = 0; r < 16; r++) begin
      u_host.tx_hold = 1;
      for (int i = 0; i < 4; i++)
        u_emu.queue_write(i % 2, 64'h8_E000 + 256 * i, 32, 2000 + 4 * r + i);
      u_emu.queue_read(r % 2, 64'h8_F000 + 64 * r, 2);
      t0 = $realtime;
      while (u_emu.own_q.size() > 0 && $realtime < t0 + 2000.0)
        @(posedge eclk);
      wait_ns(100.0);
      u_host.tx_hold = 0;
      drain();
    end
    if (u_emu.own_reads_done != 33)
      fail($realtime, $sformatf("%0d emulator reads completed, expected 33", u_emu.own_reads_done));
  endtask

  // Bursts of one-word emulator writes with a read behind the seventh, stored while tx_ is held.
  // Once tx_tready rises the read side starts a TLP every cycle, and the two writes behind the
  // read may pass it before it becomes ready. Each burst releases tx_ at another point after the
  // last upstream beat, and half of them stall tx_ again for a few cycles, so that the read is
  // stored behind writes that have not started whatever the clock phases.
  task automatic run_np_two_passes();
    localparam int AHEAD = 7;
    localparam int BEHIND = 3;
    localparam int BURSTS = 16;
    int release_cycles[BURSTS / 2] = '{0, 2, 4, 7, 10, 14, 20, 32};
    int unsigned once_before;
    int unsigned twice_before;
    int unsigned once_burst;
    int unsigned twice_burst;
    int unsigned tx_before;
    string passes;
    realtime t0;

    u_host.np_credit = 1;
    u_host.tx_ready_pct = 100;
    once_before = model.passed_once;
    twice_before = model.passed_twice;
    passes = "";
    for (int burst = 0; burst < BURSTS; burst++) begin
      u_host.tx_hold = 1;
      tx_before = u_host.tx_received;
      once_burst = model.passed_once;
      twice_burst = model.passed_twice;
      for (int i = 0; i < AHEAD + BEHIND; i++) begin
        u_emu.queue_write(i % 2, 64'h9_0000 + 64 * i, 1 + (burst + i) % 4, 2100 + i);
        if (i == AHEAD - 1)
          u_emu.queue_read(burst % 2, 64'h9_8000 + 64 * burst, 1);
      end
      t0 = $realtime;
      while ((u_emu.own_q.size() > 0 || u_emu.sending) && $realtime < t0 + 2000.0)
        @(posedge eclk);
      wait_lclk(release_cycles[burst / 2]);
      u_host.tx_hold = 0;

      // Odd bursts stall tx_ again for one to four cycles, one to four cycles after the release
      if (burst % 2 == 1) begin
        wait_lclk(1 + burst / 4);
        u_host.tx_hold = 1;
        wait_lclk(1 + burst / 2 % 4);
        u_host.tx_hold = 0;
      end

      t0 = $realtime;
      while (u_host.tx_received < tx_before + AHEAD + BEHIND + 1 && $realtime < t0 + 2000.0)
        @(posedge lclk);
      if (u_host.tx_received < tx_before + AHEAD + BEHIND + 1)
        fail($realtime, $sformatf("np_two_passes: burst %0d left %0d of %0d TLPs on tx_", burst,
                                  u_host.tx_received - tx_before, AHEAD + BEHIND + 1));
      passes = {passes, $sformatf("%0d", model.passed_twice != twice_burst ? 2 : model.passed_once != once_burst)};
    end
    drain();

    $display("np_two_passes: %0d reads, passed by one TLP %0d times, by two %0d times (by burst %s)", BURSTS,
             model.passed_once - once_before, model.passed_twice - twice_before, passes);
    if (model.passed_twice == twice_before)
      fail($realtime, "np_two_passes: no emulator read was passed by two TLPs with tx_np_credit high");
  endtask

  // The bursts of np_two_passes in three parts. In the first two the last TLP ahead of the read is a
  // two-word write, so that only the first TLP behind the read may pass it, and one-word writes
  // or completions follow the read. The third part puts completions behind a one-word write, so
  // that two of them may pass. A completion answers a host read that is sent only once the
  // emulator has sent its own read, because the emulator sends a due completion ahead of its
  // own traffic.
  task automatic run_np_pass_mix();
    localparam int AHEAD = 7;
    localparam int BEHIND = 3;
    localparam int BURSTS = 16;
    int release_cycles[BURSTS / 2] = '{0, 2, 4, 7, 10, 14, 20, 32};
    string part_names[3] = '{"writes behind a two-word TLP", "completions behind a two-word TLP",
                            "completions behind a one-word TLP"};
    bit behind_cpl;
    bit two_words;
    int unsigned once_before;
    int unsigned twice_before;
    int unsigned two_words_before;
    int unsigned cpl_before;
    int unsigned cpl_twice_before;
    int unsigned once_burst;
    int unsigned twice_burst;
    int unsigned tx_before;
    int unsigned up_before;
    int answer_min_before;
    int answer_max_before;
    string passes;
    string report;
    realtime t0;

    u_host.np_credit = 1;
    u_host.tx_ready_pct = 100;
    answer_min_before = u_emu.answer_min_ns;
    answer_max_before = u_emu.answer_max_ns;
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 10;
    for (int part = 0; part < 3; part++) begin
      behind_cpl = part > 0;
      two_words = part < 2;
      once_before = model.passed_once;
      twice_before = model.passed_twice;
      two_words_before = model.passed_once_two_words;
      cpl_before = model.passed_by_completion;
      cpl_twice_before = model.passed_twice_by_completions;
      passes = "";
      for (int burst = 0; burst < BURSTS; burst++) begin
        u_host.tx_hold = 1;
        tx_before = u_host.tx_received;
        up_before = u_emu.up_sent;
        once_burst = model.passed_once;
        twice_burst = model.passed_twice;

        // One-word writes, the last of 9 to 16 DWs with its header in the first two parts
        for (int i = 0; i < AHEAD; i++)
          u_emu.queue_write(i % 2, 64'hA_0000 + 64 * i,
                            two_words && i == AHEAD - 1 ? 6 + burst % 7 : 1 + (burst + i) % 4, 2200 + i);
        u_emu.queue_read(burst % 2, 64'hA_8000 + 64 * burst, 1);
        if (!behind_cpl)
          for (int i = 0; i < BEHIND; i++)
            u_emu.queue_write(i % 2, 64'hA_4000 + 64 * i, 1 + (burst + i) % 4, 2210 + i);
        t0 = $realtime;
        while ((u_emu.own_q.size() > 0 || u_emu.sending) && $realtime < t0 + 2000.0)
          @(posedge eclk);

        // One completion of 1 to 5 DWs for each host read
        if (behind_cpl) begin
          for (int i = 0; i < BEHIND; i++)
            u_host.send_read(0, 64'hA_C000 + 64 * i, 1 + (burst + i) % 5);
          t0 = $realtime;
          while ((u_emu.up_sent < up_before + AHEAD + 1 + BEHIND || u_emu.sending) && $realtime < t0 + 2000.0)
            @(posedge eclk);
          if (u_emu.up_sent < up_before + AHEAD + 1 + BEHIND)
            fail($realtime, $sformatf("np_pass_mix: burst %0d sent %0d of %0d completions", burst,
                                      u_emu.up_sent - up_before - AHEAD - 1, BEHIND));
        end
        wait_lclk(release_cycles[burst / 2]);
        u_host.tx_hold = 0;

        // Odd bursts stall tx_ again for one to four cycles, one to four cycles after the release
        if (burst % 2 == 1) begin
          wait_lclk(1 + burst / 4);
          u_host.tx_hold = 1;
          wait_lclk(1 + burst / 2 % 4);
          u_host.tx_hold = 0;
        end

        t0 = $realtime;
        while (u_host.tx_received < tx_before + AHEAD + BEHIND + 1 && $realtime < t0 + 2000.0)
          @(posedge lclk);
        if (u_host.tx_received < tx_before + AHEAD + BEHIND + 1)
          fail($realtime, $sformatf("np_pass_mix: burst %0d left %0d of %0d TLPs on tx_", burst,
                                    u_host.tx_received - tx_before, AHEAD + BEHIND + 1));
        passes = {passes, $sformatf("%0d", model.passed_twice != twice_burst ? 2 : model.passed_once != once_burst)};
      end
      drain();

      report = $sformatf("np_pass_mix: %0d reads, %s, passed by one TLP %0d times (%0d behind a two-word TLP)",
                         BURSTS, part_names[part], model.passed_once - once_before,
                         model.passed_once_two_words - two_words_before);
      $display("%s and by two %0d times, by completions %0d times (%0d by two) (by burst %s)", report,
               model.passed_twice - twice_before, model.passed_by_completion - cpl_before,
               model.passed_twice_by_completions - cpl_twice_before, passes);
      if (two_words && model.passed_once_two_words == two_words_before)
        fail($realtime, $sformatf("np_pass_mix: %s, no read was passed by exactly one TLP with tx_np_credit high",
                                  part_names[part]));
      if (behind_cpl && model.passed_by_completion == cpl_before)
        fail($realtime, $sformatf("np_pass_mix: %s, no completion passed a waiting read with tx_np_credit high",
                                  part_names[part]));
      if (!two_words && model.passed_twice_by_completions == cpl_twice_before)
        fail($realtime, $sformatf("np_pass_mix: %s, no read was passed by two completions with tx_np_credit high",
                                  part_names[part]));
    end
    u_emu.answer_min_ns = answer_min_before;
    u_emu.answer_max_ns = answer_max_before;
  endtask

  // Emulator messages sent whole since a count, within 2 us
  task automatic wait_emu_sent(int unsigned target, string what);
    realtime t0;
    t0 = $realtime;
    while ((u_emu.up_sent < target || u_emu.sending) && $realtime < t0 + 2000.0)
      @(posedge eclk);
    if (u_emu.up_sent < target)
      fail($realtime, $sformatf("np_pass_long: %s, %0d messages short on emu_up_", what, target - u_emu.up_sent));
  endtask

  // One emulator write, or one emulator completion that answers a host read, sent before the
  // task returns. A completion holds all the DWs read in one TLP, since reads are not split here.
  task automatic long_send(bit completion, int dws, bit [63:0] addr, int unsigned seed);
    int unsigned target;
    target = u_emu.up_sent + 1;
    if (completion)
      u_host.send_read($urandom_range(1), addr, dws);
    else
      u_emu.queue_write($urandom_range(1), addr, dws, seed);
    wait_emu_sent(target, completion ? "completion" : "write");
  endtask

  // Reads behind a completion or a long TLP, stored while tx_ is held. In the first part the last
  // TLP ahead of the read is a write of three to six words or a completion of three or four, so
  // no later TLP may pass. In the second it is a completion of one or two words, with a write and
  // a completion behind the read in either order, so that both may pass it. In the third a retry
  // status completion is built after a write of two words or one and before the read is stored.
  // It takes the read side for one of the two words in which a later TLP may start, so none may
  // pass behind the two-word write and one behind the other. The seed draws how many writes go
  // ahead, every length within these classes, the order behind the read, the release of tx_ and
  // a second stall.
  task automatic run_np_pass_long();
    int bursts[3] = '{16, 16, 12};
    string part_names[3] = '{"behind a TLP of three or more words", "behind a completion of one or two words",
                            "behind a retry status completion"};
    int ahead;
    int dws;
    int behind;
    int tlps;
    bit behind_cpl[$];
    int first_rec;
    int unsigned tx_before;
    int unsigned up_before;
    int unsigned once_burst;
    int unsigned twice_burst;
    int unsigned waited_burst;
    int unsigned waited_before;
    int unsigned closed_before;
    int unsigned cpl_before;
    int unsigned long_write_before;
    int unsigned long_cpl_before;
    int unsigned local_before;
    int unsigned local_closed_before;
    int unsigned mixed_before;
    int unsigned once_before;
    int unsigned twice_before;
    int answer_min_before;
    int answer_max_before;
    bit split_before;
    HostRec config_read;
    string passes;
    string report;
    realtime t0;
    realtime part_start;

    set_timers(15, 4, 0);
    u_host.np_credit = 1;
    u_host.tx_ready_pct = 100;
    u_host.crs_retries = 0;
    answer_min_before = u_emu.answer_min_ns;
    answer_max_before = u_emu.answer_max_ns;
    split_before = u_emu.split_reads;
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 10;
    u_emu.split_reads = 0;
    u_emu.hold_config_answers = 1;
    for (int part = 0; part < 3; part++) begin
      waited_before = model.waited;
      closed_before = model.waited_closed;
      cpl_before = model.waited_behind_completion;
      long_write_before = model.waited_behind_long_write;
      long_cpl_before = model.waited_behind_long_completion;
      local_before = model.waited_behind_local;
      local_closed_before = model.waited_behind_local_closed;
      mixed_before = model.passed_by_write_and_completion;
      once_before = model.passed_once;
      twice_before = model.passed_twice;
      part_start = $realtime;
      passes = "";
      for (int burst = 0; burst < bursts[part]; burst++) begin
        u_host.tx_hold = 1;
        tx_before = u_host.tx_received;
        up_before = u_emu.up_sent;
        once_burst = model.passed_once;
        twice_burst = model.passed_twice;
        waited_burst = model.waited;

        // One-word writes that fill the output stage and the ring ahead
        ahead = 4 + $urandom_range(3);
        for (int i = 0; i < ahead; i++)
          u_emu.queue_write(i % 2, 64'hB_0000 + 64 * i, 1 + $urandom_range(3), 2400 + i);
        wait_emu_sent(up_before + ahead, "writes ahead");
        tlps = ahead + 2;

        // The last TLP ahead of the read
        case (part)
          0: if (burst % 2 == 0)
               long_send(0, 14 + $urandom_range(30), 64'hB_1000, 2410);
             else
               long_send(1, 14 + $urandom_range(15), 64'hB_2000 + 128 * burst, 0);
          1: begin
            dws = $urandom_range(3) == 0 ? 6 + $urandom_range(7) : 1 + $urandom_range(4);
            long_send(1, dws, 64'hB_3000 + 64 * burst, 0);
          end
          default: begin
            long_send(0, burst % 2 == 0 ? 6 + $urandom_range(6) : 1 + $urandom_range(3), 64'hB_4000, 2411);

            // A configuration read that the emulator leaves unanswered gets its retry status
            // once the TLP ahead is stored and before the read is
            wait_ns(30.0);
            first_rec = model.recs.size();
            u_host.send_config(0, 16'(16'h0300 + burst), 10'(burst));
            config_read = null;
            t0 = $realtime;
            while (config_read == null && $realtime < t0 + 1000.0) begin
              @(posedge lclk);
              for (int i = first_rec; i < model.recs.size(); i++)
                if (model.recs[i].tlp.is_config())
                  config_read = model.recs[i];
            end
            if (config_read == null || !config_read.expiry_on)
              fail($realtime, $sformatf("np_pass_long: burst %0d has no configuration read with a retry window",
                                        burst));
            else
              while ($realtime <= config_read.exp_late)
                @(posedge lclk);
            tlps++;
          end
        endcase

        // The read, then one-word writes and completions behind it
        u_emu.queue_read($urandom_range(1), 64'hB_8000 + 64 * burst, 1);
        wait_emu_sent(u_emu.up_sent + 1, "read");
        behind_cpl.delete();
        behind = 1 + $urandom_range(2);
        for (int i = 0; i < behind; i++)
          behind_cpl.push_back($urandom_range(1));
        if (part == 1) begin
          if (behind == 1)
            behind_cpl.push_back(!behind_cpl[0]);
          else
            behind_cpl[1] = !behind_cpl[0];
        end
        foreach (behind_cpl[i])
          long_send(behind_cpl[i], behind_cpl[i] ? 1 + $urandom_range(4) : 1 + $urandom_range(3),
                    64'hB_C000 + 64 * i, 2420 + i);
        tlps += behind_cpl.size();

        // Release after a drawn gap, and stall tx_ again for a few cycles in half the bursts. The
        // model counts a wait only when a TLP behind the read was taken 20 ns before the TLP ahead
        // reached tx_, so only one burst in eight is released early.
        wait_lclk($urandom_range(7) == 0 ? $urandom_range(7) : 12 + $urandom_range(48));
        u_host.tx_hold = 0;
        if ($urandom_range(1)) begin
          wait_lclk(1 + $urandom_range(7));
          u_host.tx_hold = 1;
          wait_lclk(1 + $urandom_range(3));
          u_host.tx_hold = 0;
        end

        t0 = $realtime;
        while (u_host.tx_received < tx_before + tlps && $realtime < t0 + 2000.0)
          @(posedge lclk);
        if (u_host.tx_received < tx_before + tlps)
          fail($realtime, $sformatf("np_pass_long: burst %0d left %0d of %0d TLPs on tx_", burst,
                                    u_host.tx_received - tx_before, tlps));
        if (model.waited == waited_burst)
          passes = {passes, "-"};
        else
          passes = {passes, $sformatf("%0d", model.passed_twice != twice_burst ? 2 : model.passed_once != once_burst)};
      end
      drain();

      report = $sformatf("np_pass_long: %0d reads %s in %0.0f ns, %0d waited with a TLP stored behind, %0d closed (by burst %s)",
                         bursts[part], part_names[part], $realtime - part_start, model.waited - waited_before,
                         model.waited_closed - closed_before, passes);
      $display("%s, behind a completion %0d, a long write %0d, a long completion %0d, a local completion %0d (%0d closed), passed once %0d, twice %0d, by a write and a completion %0d",
               report, model.waited_behind_completion - cpl_before, model.waited_behind_long_write - long_write_before,
               model.waited_behind_long_completion - long_cpl_before, model.waited_behind_local - local_before,
               model.waited_behind_local_closed - local_closed_before, model.passed_once - once_before,
               model.passed_twice - twice_before, model.passed_by_write_and_completion - mixed_before);

      // Enough waits of each kind, where the order check had something to judge
      case (part)
        0: begin
          if (model.waited_behind_long_write - long_write_before < 3)
            fail($realtime, "np_pass_long: fewer than 3 reads waited behind a write of three or more words");
          if (model.waited_behind_long_completion - long_cpl_before < 3)
            fail($realtime, "np_pass_long: fewer than 3 reads waited behind a completion of three or more words");
        end
        1: begin
          if (model.waited_behind_completion - cpl_before < 8)
            fail($realtime, "np_pass_long: fewer than 8 reads waited behind a completion of one or two words");
          if (model.passed_by_write_and_completion - mixed_before < 2)
            fail($realtime, "np_pass_long: fewer than 2 reads were passed by both a write and a completion");
        end
        default: begin
          if (model.waited_behind_local - local_before < 4)
            fail($realtime, "np_pass_long: fewer than 4 reads waited behind a retry status completion");
          if (model.waited_behind_local_closed - local_closed_before < 1)
            fail($realtime, "np_pass_long: no read waited behind a two-word write and a retry status completion");
        end
      endcase
    end
    u_emu.hold_config_answers = 0;
    u_emu.late_q.delete();
    u_emu.split_reads = split_before;
    u_emu.answer_min_ns = answer_min_before;
    u_emu.answer_max_ns = answer_max_before;
  endtask

  // An emulator's TLP whose last beat came in the last 300 ns may be lost at erst_n, so the
  // model takes it as optional. Every queued TLP must be older than that before a reset here.
  task automatic wait_up_settled();
    wait_ns(UP_FLIGHT_NS + 20.0);
  endtask

  // Host reads from record index first on that the emulator has taken
  function automatic int reads_seen(int first);
    int n;
    n = 0;
    for (int i = first; i < model.recs.size(); i++)
      if (model.recs[i].kind == KIND_NONPOSTED && model.recs[i].seen)
        n++;
    return n;
  endfunction

  // Reads behind locally built completions and behind the longest TLPs, stored while tx_ is held.
  // In the first part an erst_n reset retires a host read with a Completer Abort once the last TLP
  // ahead of the read is stored, a write of one word (even bursts) or two. One TLP behind may pass
  // the read after a one-word write and none after a two-word write. In the second part the reset
  // retires two host reads behind a one-word write or completion, so none may pass. The read is
  // stored after the restart, with one to three one-word writes and completions behind it. In the
  // third part the last TLP ahead is a write of 7 to 20 words or a completion of 5 to 12 words.
  task automatic run_np_pass_local();
    int bursts[3] = '{12, 12, 12};
    string part_names[3] = '{"behind a Completer Abort", "behind two Completer Aborts",
                            "behind a write of 7 or more words or a completion of 5 or more"};
    int ahead;
    int aborts;
    int behind;
    int tlps;
    int first_rec;
    bit behind_cpl[$];
    int unsigned tx_before;
    int unsigned up_before;
    int unsigned ca_before;
    int unsigned once_burst;
    int unsigned twice_burst;
    int unsigned waited_burst;
    int unsigned waited_before;
    int unsigned closed_before;
    int unsigned abort_before;
    int unsigned abort_passed_before;
    int unsigned two_local_before;
    int unsigned long_write_before;
    int unsigned long_cpl_before;
    int unsigned once_before;
    int unsigned twice_before;
    int unsigned ca_part;
    int answer_min_before;
    int answer_max_before;
    bit split_before;
    string passes;
    string report;
    realtime t0;
    realtime part_start;

    set_timers(31, 0, 0);
    u_host.np_credit = 1;
    u_host.tx_ready_pct = 100;
    u_host.crs_retries = 0;
    answer_min_before = u_emu.answer_min_ns;
    answer_max_before = u_emu.answer_max_ns;
    split_before = u_emu.split_reads;
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 10;
    u_emu.split_reads = 0;
    for (int part = 0; part < 3; part++) begin
      waited_before = model.waited;
      closed_before = model.waited_closed;
      abort_before = model.waited_behind_abort;
      abort_passed_before = model.waited_behind_abort_passed;
      two_local_before = model.waited_behind_two_local;
      long_write_before = model.waited_behind_longest_write;
      long_cpl_before = model.waited_behind_longest_completion;
      once_before = model.passed_once;
      twice_before = model.passed_twice;
      ca_part = u_host.ca_received;
      part_start = $realtime;
      passes = "";
      for (int burst = 0; burst < bursts[part]; burst++) begin
        // Nothing open that a reset could cut
        t0 = $realtime;
        while (!(u_host.idle() && u_emu.idle()) && $realtime < t0 + 3000.0)
          @(posedge lclk);
        if (!(u_host.idle() && u_emu.idle()))
          fail($realtime, $sformatf("np_pass_local: burst %0d found the host or the emulator busy", burst));

        u_host.tx_hold = 1;
        tx_before = u_host.tx_received;
        up_before = u_emu.up_sent;
        once_burst = model.passed_once;
        twice_burst = model.passed_twice;
        waited_burst = model.waited;

        // One-word writes that fill the output stage and the ring ahead
        ahead = 4 + $urandom_range(3);
        for (int i = 0; i < ahead; i++)
          u_emu.queue_write(i % 2, 64'hD_0000 + 64 * i, 1 + $urandom_range(3), 2500 + i);
        wait_emu_sent(up_before + ahead, "writes ahead");
        tlps = ahead + 2;

        // The last TLP ahead of the read
        case (part)
          0: long_send(0, burst % 2 == 0 ? 1 + $urandom_range(3) : 6 + $urandom_range(6), 64'hD_1000, 2510);
          1: long_send(burst % 2, 1 + $urandom_range(3), 64'hD_2000 + 64 * burst, 2511);
          default:
            if (burst % 2 == 0)
              long_send(0, 46 + $urandom_range(110), 64'hD_3000, 2512);
            else
              long_send(1, 30 + $urandom_range(59), 64'hD_4000 + 512 * burst, 0);
        endcase

        // Host reads that the emulator leaves unanswered, retired by erst_n with Completer Abort
        if (part < 2) begin
          aborts = part + 1;
          first_rec = model.recs.size();
          u_emu.answer_on = 0;
          for (int i = 0; i < aborts; i++)
            u_host.send_read($urandom_range(1), 64'hD_5000 + 64 * i, 1);
          t0 = $realtime;
          while (reads_seen(first_rec) < aborts && $realtime < t0 + 1000.0)
            @(posedge eclk);
          u_emu.answer_on = 1;
          if (reads_seen(first_rec) < aborts)
            fail($realtime, $sformatf("np_pass_local: burst %0d, %0d of %0d host reads reached the emulator", burst,
                                      reads_seen(first_rec), aborts));
          wait_up_settled();
          ca_before = u_host.ca_received;
          pulse_erst(3 * 1.25 + $urandom_range(12));
          wait_link();
          tlps += aborts;
        end

        // The read, then one-word writes and completions behind it
        u_emu.queue_read($urandom_range(1), 64'hD_8000 + 64 * burst, 1);
        wait_emu_sent(u_emu.up_sent + 1, "read");
        behind_cpl.delete();
        behind = 1 + $urandom_range(2);
        for (int i = 0; i < behind; i++)
          behind_cpl.push_back($urandom_range(1));
        foreach (behind_cpl[i])
          long_send(behind_cpl[i], behind_cpl[i] ? 1 + $urandom_range(4) : 1 + $urandom_range(3),
                    64'hD_C000 + 64 * i, 2520 + i);
        tlps += behind_cpl.size();

        // Release as in np_pass_long
        wait_lclk($urandom_range(7) == 0 ? $urandom_range(7) : 12 + $urandom_range(48));
        u_host.tx_hold = 0;
        if ($urandom_range(1)) begin
          wait_lclk(1 + $urandom_range(7));
          u_host.tx_hold = 1;
          wait_lclk(1 + $urandom_range(3));
          u_host.tx_hold = 0;
        end

        t0 = $realtime;
        while (u_host.tx_received < tx_before + tlps && $realtime < t0 + 2000.0)
          @(posedge lclk);
        if (u_host.tx_received < tx_before + tlps)
          fail($realtime, $sformatf("np_pass_local: burst %0d left %0d of %0d TLPs on tx_", burst,
                                    u_host.tx_received - tx_before, tlps));
        if (part < 2 && u_host.ca_received != ca_before + aborts)
          fail($realtime, $sformatf("np_pass_local: burst %0d, %0d Completer Aborts after erst_n, expected %0d", burst,
                                    u_host.ca_received - ca_before, aborts));
        if (model.waited == waited_burst)
          passes = {passes, "-"};
        else
          passes = {passes, $sformatf("%0d", model.passed_twice != twice_burst ? 2 : model.passed_once != once_burst)};
      end
      drain();

      report = $sformatf("np_pass_local: %0d reads %s in %0.0f ns, %0d Completer Aborts, %0d waited with a TLP stored behind, %0d closed (by burst %s)",
                         bursts[part], part_names[part], $realtime - part_start, u_host.ca_received - ca_part,
                         model.waited - waited_before, model.waited_closed - closed_before, passes);
      $display("%s, behind an abort %0d (%0d passed once), two local completions %0d, a write of 7 or more words %0d, a completion of 5 or more %0d, passed once %0d, twice %0d",
               report, model.waited_behind_abort - abort_before, model.waited_behind_abort_passed - abort_passed_before,
               model.waited_behind_two_local - two_local_before, model.waited_behind_longest_write - long_write_before,
               model.waited_behind_longest_completion - long_cpl_before, model.passed_once - once_before,
               model.passed_twice - twice_before);

      // Enough waits of each kind, where the order check had something to judge
      case (part)
        0: begin
          if (model.waited_behind_abort - abort_before < 4)
            fail($realtime, "np_pass_local: fewer than 4 reads waited behind a Completer Abort");
          if (model.waited_closed - closed_before < 1)
            fail($realtime, "np_pass_local: no read waited behind a two-word write and a Completer Abort");
        end
        1: begin
          if (model.waited_behind_two_local - two_local_before < 4)
            fail($realtime, "np_pass_local: fewer than 4 reads waited behind two Completer Aborts");
        end
        default: begin
          if (model.waited_behind_longest_write - long_write_before < 3)
            fail($realtime, "np_pass_local: fewer than 3 reads waited behind a write of 7 or more words");
          if (model.waited_behind_longest_completion - long_cpl_before < 3)
            fail($realtime, "np_pass_local: fewer than 3 reads waited behind a completion of 5 or more words");
        end
      endcase
    end
    u_emu.split_reads = split_before;
    u_emu.answer_min_ns = answer_min_before;
    u_emu.answer_max_ns = answer_max_before;
  endtask

  // Emulator requests left in the non-posted ring by erst_n. With tx_np_credit low the emulator sends
  // 16 compare-and-swaps with 8 bytes of operands, which wait in the ring. erst_n drops them, and
  // after the restart the emulator, with no request outstanding, sends 16 new ones and then the
  // completions of 8 host reads of 4 bytes. The completions must leave tx_ while tx_np_credit stays
  // low, so the ring must have room for the 16 new requests. A phase of np_head_blocked.
  task automatic run_np_ring_erst();
    localparam int REQUESTS = 16;
    localparam int READS = 8;
    int unsigned done_before;
    int unsigned lost_before;
    realtime t0;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    u_host.np_credit = 0;
    wait_lclk(4);
    lost_before = u_emu.lost_reads;
    for (int i = 0; i < REQUESTS; i++)
      u_emu.queue_cas(i % 2, (i % 2 ? 64'h2_0000_9000 : 64'h9000) + 64 * i, 2, 3800 + i);
    t0 = $realtime;
    while ((u_emu.own_q.size() > 0 || u_emu.sending) && $realtime < t0 + 3000.0)
      @(posedge eclk);
    if (u_emu.own_q.size() > 0 || u_emu.sending)
      fail($realtime, $sformatf("bench: np_ring_erst: %0d of %0d requests not sent before erst_n",
                                u_emu.own_q.size() + u_emu.sending, REQUESTS));
    wait_ns(100.0);
    pulse_erst(3 * 1.25);
    wait_link();

    for (int i = 0; i < REQUESTS; i++)
      u_emu.queue_cas(i % 2, (i % 2 ? 64'h2_0000_9800 : 64'h9800) + 64 * i, 2, 3820 + i);
    t0 = $realtime;
    while ((u_emu.own_q.size() > 0 || u_emu.sending) && $realtime < t0 + 3000.0)
      @(posedge eclk);
    if (u_emu.own_q.size() > 0 || u_emu.sending)
      fail($realtime, $sformatf("np_ring_erst: %0d of %0d requests after the restart not taken on emu_up_ within 3 us",
                                u_emu.own_q.size() + u_emu.sending, REQUESTS));
    done_before = u_host.requests_done;
    for (int i = 0; i < READS; i++)
      u_host.send_read(i % 2, 64'h9_C000 + 64 * i, 1);
    t0 = $realtime;
    while (u_host.requests_done < done_before + READS && $realtime < t0 + 3000.0)
      @(posedge lclk);
    if (tx_np_credit !== 1'b0)
      fail($realtime, "bench: np_ring_erst: tx_np_credit rose");
    $display("np_ring_erst: %0d of %0d host reads answered on tx_ within %0.0f ns with tx_np_credit low", u_host.requests_done - done_before,
             READS, $realtime - t0);
    if (u_host.requests_done < done_before + READS)
      fail($realtime, $sformatf("np_ring_erst: %0d of %0d host reads answered on tx_ within 3 us while tx_np_credit was low",
                                u_host.requests_done - done_before, READS));
    u_host.np_credit = 1;
    drain();
    $display("np_ring_erst: %0d requests from before erst_n dropped in the adapter", u_emu.lost_reads - lost_before);
  endtask

  // Cycles with tx_tready high and no beat on tx_ while a posted write of a burst has not left.
  // The first cycle with tx_tready high is cycle 1.
  bit gap_watch = 0;
  int unsigned gap_posted = 0;
  int unsigned gap_posted_left = 0;
  int gap_cycle = 0;
  int gap_idle[$];
  bit gap_in_tlp = 0;
  bit gap_tlp_posted = 0;

  function automatic bit posted_dw0(bit [31:0] dw0);
    Tlp t;
    t = new();
    t.hdr[0] = dw0;
    return t.kind() == KIND_POSTED;
  endfunction

  always @(posedge lclk) begin
    if (gap_watch && lrst_n && gap_posted_left < gap_posted) begin
      if (gap_cycle > 0 || tx_tready)
        gap_cycle++;
      if (tx_tvalid && tx_tready) begin
        if (!gap_in_tlp)
          gap_tlp_posted = posted_dw0(tx_tdata[31:0]);
        gap_in_tlp = !tx_tlast;
        if (tx_tlast && gap_tlp_posted)
          gap_posted_left++;
      end else if (tx_tready) begin
        gap_idle.push_back(gap_cycle);
      end
    end
  end

  // One burst of emulator writes and reads, stored while tx_ is held and then released. Each
  // request has a read (1) or a write (0), its DWs and its header size.
  task automatic gapless_burst(string name, bit reads[$], int dws[$], bit four_dw[$], output int idle,
                               output int cycles_to_last, output string cycles);
    int unsigned tx_before;
    int unsigned up_before;
    int writes;
    realtime t0;
    u_host.tx_hold = 1;
    wait_lclk(2);
    tx_before = u_host.tx_received;
    up_before = u_emu.up_sent;
    writes = 0;
    foreach (reads[i])
      if (reads[i]) begin
        u_emu.queue_read(four_dw[i], 64'hE_8000 + 64 * i, dws[i]);
      end else begin
        u_emu.queue_write(four_dw[i], 64'hE_C000 + 128 * i, dws[i], 4000 + i);
        writes++;
      end
    t0 = $realtime;
    while ((u_emu.up_sent < up_before + reads.size() || u_emu.sending) && $realtime < t0 + 3000.0)
      @(posedge eclk);
    if (u_emu.up_sent < up_before + reads.size())
      fail($realtime, $sformatf("bench: tx_gapless: %s, %0d of %0d messages sent on emu_up_", name,
                                u_emu.up_sent - up_before, reads.size()));
    wait_up_settled();

    // Release
    gap_posted = writes;
    gap_posted_left = 0;
    gap_cycle = 0;
    gap_idle.delete();
    gap_in_tlp = 0;
    gap_watch = 1;
    u_host.tx_hold = 0;
    t0 = $realtime;
    while (u_host.tx_received < tx_before + reads.size() && $realtime < t0 + 3000.0)
      @(posedge lclk);
    gap_watch = 0;
    if (u_host.tx_received < tx_before + reads.size())
      fail($realtime, $sformatf("tx_gapless: %s left %0d of %0d TLPs on tx_", name, u_host.tx_received - tx_before,
                                reads.size()));

    idle = gap_idle.size();
    cycles_to_last = gap_cycle;
    cycles = "";
    foreach (gap_idle[i])
      cycles = {cycles, $sformatf(" %0d", gap_idle[i])};
    $display("tx_gapless: %s, %0d writes and %0d reads, %0d idle of %0d cycles to the last write%s", name, writes,
             reads.size() - writes, idle, gap_cycle, idle == 0 ? "" : {", at cycles", cycles});
    drain(20000.0, 0);
  endtask

  // Emulator writes with reads among them, stored while tx_ is held. Once tx_tready rises, tx_
  // must carry a beat in every cycle while a write has not left, since a write may pass a read
  // that waits (Goral-SRA plan, Output stage). The first burst is six groups of two writes and a
  // one-DW read, then two writes of 20 DW, all with 3 DW headers. The others hold 13 writes of 1
  // to 24 DW and 8 reads of 1 to 4 DW in a drawn order. A phase of np_head_blocked.
  task automatic run_tx_gapless();
    localparam int BURSTS = 10;
    int group_dws[12] = '{5, 2, 1, 3, 9, 12, 2, 5, 3, 1, 12, 9};
    bit reads[$];
    int dws[$];
    bit four_dw[$];
    int idle;
    int idle_drawn;
    int cycles;
    int cycles_drawn;
    string idle_cycles;
    string drawn_cycles;
    int pick;
    bit swap_read;
    int swap_dws;
    set_timers(31, 0, 0);
    u_emu.dn_ready_pct = 100;
    u_host.tx_ready_pct = 100;
    u_host.np_credit = 1;

    // Directed burst
    for (int g = 0; g < 6; g++) begin
      for (int i = 0; i < 2; i++) begin
        reads.push_back(0);
        dws.push_back(group_dws[2 * g + i]);
        four_dw.push_back(0);
      end
      reads.push_back(1);
      dws.push_back(1);
      four_dw.push_back(0);
    end
    for (int i = 0; i < 2; i++) begin
      reads.push_back(0);
      dws.push_back(20);
      four_dw.push_back(0);
    end
    gapless_burst("directed burst", reads, dws, four_dw, idle, cycles, idle_cycles);
    if (idle != 0)
      fail($realtime, $sformatf("tx_gapless: directed burst, %0d idle cycles on tx_ with tx_tready high while a posted write waited, of %0d cycles to the last write, at cycles%s counted from the first beat",
                                idle, cycles, idle_cycles));

    // Drawn bursts
    idle_drawn = 0;
    cycles_drawn = 0;
    drawn_cycles = "";
    for (int burst = 0; burst < BURSTS; burst++) begin
      reads.delete();
      dws.delete();
      four_dw.delete();
      for (int i = 0; i < 21; i++) begin
        reads.push_back(i < 8);
        dws.push_back(i < 8 ? 1 + $urandom_range(3) : 1 + $urandom_range(23));
        four_dw.push_back($urandom_range(1));
      end
      for (int i = 20; i > 0; i--) begin
        pick = $urandom_range(i);
        swap_read = reads[i];
        swap_dws = dws[i];
        reads[i] = reads[pick];
        dws[i] = dws[pick];
        reads[pick] = swap_read;
        dws[pick] = swap_dws;
      end
      gapless_burst($sformatf("drawn burst %0d", burst), reads, dws, four_dw, idle, cycles, idle_cycles);
      idle_drawn += idle;
      cycles_drawn += cycles;
      if (idle != 0)
        drawn_cycles = {drawn_cycles, $sformatf(", burst %0d at%s", burst, idle_cycles)};
    end
    drain();
    $display("tx_gapless: %0d drawn bursts, %0d idle of %0d cycles with a posted write waiting", BURSTS, idle_drawn,
             cycles_drawn);
    if (idle_drawn != 0)
      fail($realtime, $sformatf("tx_gapless: drawn bursts, %0d idle cycles on tx_ with tx_tready high while a posted write waited, of %0d cycles to the last writes%s",
                                idle_drawn, cycles_drawn, drawn_cycles));
  endtask

  // Requests from record index first on that were answered after their warning threshold
  // must each have had a near-timeout event. The model fails a second one. Returns how many
  // such requests there were.
  function automatic int check_request_events(int first, string run);
    int missing;
    int late;
    missing = 0;
    late = 0;
    for (int i = first; i < model.recs.size(); i++) begin
      HostRec rec;
      rec = model.recs[i];
      if (rec.kind != KIND_NONPOSTED || !rec.warn_on || !model.warn_required(rec, $realtime))
        continue;
      late++;
      if (!rec.warn_seen)
        missing++;
    end
    if (missing != 0)
      fail($realtime, $sformatf("%s: %0d of %0d requests answered after the warning threshold got no near-timeout event",
                                run, missing, late));
    $display("%s: %0d requests answered after the warning threshold, %0d without an event, %0d events, %0d repeated",
             run, late, missing, model.events_seen, model.events_repeated);
    return late;
  endfunction

  // Every entry reaches the warning threshold at once and is answered well after it, so
  // every request raises an event, though most wait at the ring until after their entries
  // retire. A phase of drops_and_warnings.
  task automatic run_event_burst();
    realtime t0;
    int unsigned events_before;
    int first;
    set_timers(15, 0, 12);
    u_ring.write(10'(REG_L_HOLDOFF), 2);
    events_before = u_ring.events;
    first = model.recs.size();
    u_emu.answer_min_ns = 450;
    u_emu.answer_max_ns = 470;
    for (int i = 0; i < NP_ENTRIES; i++)
      u_host.send_read(i % 2, 64'hA_8000 + 64 * i, 1);
    t0 = $realtime;
    while (u_host.live_requests > 0 && $realtime < t0 + 5000.0)
      @(posedge lclk);
    wait_ns(3000.0);
    if (u_ring.events != events_before + NP_ENTRIES)
      fail($realtime, $sformatf("%0d near-timeout events for %0d requests held past the threshold",
                                u_ring.events - events_before, NP_ENTRIES));
    if (check_request_events(first, "event_burst") != NP_ENTRIES)
      fail($realtime, $sformatf("bench: not all %0d requests were answered after the warning threshold", NP_ENTRIES));
    model.check_warnings($realtime);
    drain();
    u_emu.answer_min_ns = 5;
    u_emu.answer_max_ns = 10;
  endtask

  // Every entry owes its event when its request is answered, just after the threshold, and
  // 24 new requests follow at once, while most of those events still wait for the ring. The
  // new requests are answered well before the threshold. Every request of the first group
  // must still get its event. A phase of drops_and_warnings.
  task automatic run_event_reuse();
    realtime t0;
    int unsigned events_before;
    int unsigned dn_before;
    int first;
    set_timers(15, 0, 12);
    u_ring.write(10'(REG_L_HOLDOFF), 2);
    events_before = u_ring.events;
    first = model.recs.size();
    dn_before = u_emu.dn_received;
    u_emu.answer_min_ns = 200;
    u_emu.answer_max_ns = 220;
    for (int i = 0; i < NP_ENTRIES; i++)
      u_host.send_read(i % 2, 64'hA_C000 + 64 * i, 1);
    for (int i = 0; i < 24; i++)
      u_host.send_read(i % 2, 64'hA_E000 + 64 * i, 1);

    // The new requests can only arrive once the first group retires
    t0 = $realtime;
    while (u_emu.dn_received < dn_before + NP_ENTRIES && $realtime < t0 + 3000.0)
      @(posedge eclk);
    u_emu.answer_min_ns = 5;
    u_emu.answer_max_ns = 10;
    while (u_host.live_requests > 0 && $realtime < t0 + 5000.0)
      @(posedge lclk);
    wait_ns(3000.0);
    if (u_ring.events != events_before + NP_ENTRIES)
      fail($realtime, $sformatf("%0d near-timeout events for %0d requests held past the threshold",
                                u_ring.events - events_before, NP_ENTRIES));
    if (check_request_events(first, "event_reuse") != NP_ENTRIES)
      fail($realtime, $sformatf("bench: not exactly %0d requests were answered after the warning threshold",
                                NP_ENTRIES));
    model.check_warnings($realtime);
    drain();
  endtask

  // Near-timeout events of requests from record index first on, by entry, once the held ring has
  // let every owed event through. Each entry must have had one request of each wave past the
  // threshold. Up to three waves every request gets its event. With four, an entry that owed
  // three events when its fourth request reached the threshold drops that event, which leaves its
  // newest request without one. Only an entry whose first event was handed on before the ring
  // filled can deliver all four, and the ring node and the tracker hold one such event each.
  function automatic void check_owed_events(int first, int waves);
    int requests[NP_ENTRIES];
    int events[NP_ENTRIES];
    HostRec newest[NP_ENTRIES];
    int uneven;
    int dropped;
    int whole;
    foreach (requests[e]) begin
      requests[e] = 0;
      events[e] = 0;
      newest[e] = null;
    end
    for (int i = first; i < model.recs.size(); i++) begin
      HostRec rec;
      rec = model.recs[i];
      if (rec.kind != KIND_NONPOSTED || rec.entry < 0 || !model.warn_required(rec, $realtime))
        continue;
      requests[rec.entry]++;
      if (rec.warn_seen)
        events[rec.entry]++;
      else
        newest[rec.entry] = rec;
    end
    uneven = 0;
    dropped = 0;
    whole = 0;
    foreach (requests[e]) begin
      if (requests[e] != waves)
        uneven++;
      if (events[e] == requests[e]) begin
        whole++;
      end else if (waves >= 4 && events[e] == 3) begin
        dropped++;
        newest[e].warn_seen = 1;
      end else begin
        fail($realtime, $sformatf("event_owed: entry %0d gave %0d near-timeout events for %0d requests past the threshold",
                                  e, events[e], requests[e]));
      end
    end
    if (uneven != 0)
      fail($realtime, $sformatf("bench: %0d entries did not take one request of each of %0d waves", uneven, waves));
    if (waves >= 4 && whole > 2)
      fail($realtime, $sformatf("event_owed: %0d entries gave all four events, at most 2 may have handed one on early",
                                whole));
    $display("event_owed: %0d waves held at the ring, %0d entries gave every event, %0d dropped the fourth",
             waves, whole, dropped);
  endfunction

  // Entries that owe several near-timeout events at once. The ring master fills every ring cycle
  // with flits for other nodes, so no event can leave, while waves of one request per entry are
  // answered just after the threshold. Each wave starts once the one before has retired, so every
  // entry is reused with its events still owed. The ring is then freed, and every owed event must
  // come out. The first part holds three waves and the second four. A phase of drops_and_warnings.
  task automatic run_event_owed();
    realtime t0;
    int unsigned events_before;
    int unsigned events_last;
    int first;
    set_timers(15, 0, 12);
    u_ring.write(10'(REG_L_HOLDOFF), 2);
    for (int waves = 3; waves <= 4; waves++) begin
      events_before = u_ring.events;
      first = model.recs.size();
      u_ring.background_pct = 100;
      repeat (4) @(posedge rclk);
      u_emu.answer_min_ns = 200;
      u_emu.answer_max_ns = 220;
      for (int w = 0; w < waves; w++) begin
        for (int i = 0; i < NP_ENTRIES; i++)
          u_host.send_read(i % 2, 64'hC_0000 + 64 * (NP_ENTRIES * w + i), 1);
        t0 = $realtime;
        while ((u_host.send_q.size() > 0 || u_host.live_requests > 0) && $realtime < t0 + 5000.0)
          @(posedge lclk);
      end
      wait_ns(200.0);
      if (u_ring.events != events_before)
        fail($realtime, "event_owed: a near-timeout event left while every ring cycle was taken");
      u_ring.background_pct = 0;

      // Events leave about one per 60 ns once the ring is free
      t0 = $realtime;
      do begin
        events_last = u_ring.events;
        wait_ns(500.0);
      end while (u_ring.events != events_last && $realtime < t0 + 20000.0);
      $display("event_owed: %0d events for %0d requests, the last %0.0f ns after the ring was freed",
               u_ring.events - events_before, waves * NP_ENTRIES, $realtime - t0 - 500.0);
      check_owed_events(first, waves);
      model.check_warnings($realtime);
      u_emu.answer_min_ns = 5;
      u_emu.answer_max_ns = 10;
      drain();
    end
  endtask

  // Requests that pass the warning threshold before they are sent. The emulator holds emu_dn_
  // while two 512-byte writes fill the way to it, and 16 reads behind them wait in the tracker
  // while the ring is free for their events. The bench learns a request's entry only when the
  // request reaches emu_dn_, so the model holds each event until then. A phase of
  // drops_and_warnings.
  task automatic run_event_unsent();
    localparam int READS = 16;
    int first;
    int seen;
    int unsigned events_before;
    int unsigned early_before;
    realtime t0;
    set_timers(15, 0, 12);
    u_ring.write(10'(REG_L_HOLDOFF), 2);
    model.events_fresh();
    first = model.recs.size();
    events_before = u_ring.events;
    early_before = model.events_before_sent;
    u_emu.answer_min_ns = 5;
    u_emu.answer_max_ns = 10;
    u_emu.dn_halt = 1;
    u_host.send_write(0, 64'hE_0000, 128, 3200);
    u_host.send_write(1, 64'hE_0800, 128, 3201);
    for (int i = 0; i < READS; i++)
      u_host.send_read(i % 2, 64'hE_1000 + 64 * i, 1 + i % 4);

    // The events come while every read is held
    t0 = $realtime;
    while (u_ring.events < events_before + READS && $realtime < t0 + 3000.0)
      @(posedge rclk);
    wait_ns(200.0);
    seen = 0;
    for (int i = first; i < model.recs.size(); i++)
      if (model.recs[i].seen)
        seen++;
    if (seen != 0)
      fail($realtime, $sformatf("bench: %0d TLPs reached the halted emulator", seen));
    if (u_ring.events - events_before != READS)
      fail($realtime, $sformatf("event_unsent: %0d near-timeout events for %0d requests held unsent past the threshold",
                                u_ring.events - events_before, READS));
    u_emu.dn_halt = 0;
    t0 = $realtime;
    while (u_host.live_requests > 0 && $realtime < t0 + 5000.0)
      @(posedge lclk);
    wait_ns(500.0);
    if (check_request_events(first, "event_unsent") != READS)
      fail($realtime, $sformatf("bench: not all %0d requests were answered after the warning threshold", READS));
    $display("event_unsent: %0d events came before their requests reached emu_dn_", model.events_before_sent - early_before);
    if (model.events_before_sent - early_before != READS)
      fail($realtime, $sformatf("event_unsent: %0d of %0d events came before their requests were sent",
                                model.events_before_sent - early_before, READS));
    model.check_warnings($realtime);
    drain();
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 300;
  endtask

  // One-beat non-posted requests with payload accepted on rx_ in consecutive cycles, one of
  // the two at least with two NP slots
  int unsigned np_beat_pairs = 0;
  bit rx_in_tlp = 0;
  int rx_np_slots_last = 0;

  function automatic int one_beat_np_slots(bit [31:0] dw0);
    Tlp t;
    t = new();
    t.hdr[0] = dw0;
    if (t.kind() != KIND_NONPOSTED || !t.has_data())
      return 0;
    return t.data_credits();
  endfunction

  always @(posedge lclk) begin
    int slots;
    slots = 0;
    if (!lrst_n) begin
      rx_in_tlp = 0;
    end else if (rx_tvalid && rx_tready) begin
      if (!rx_in_tlp && rx_tlast)
        slots = one_beat_np_slots(rx_tdata[31:0]);
      rx_in_tlp = !rx_tlast;
    end
    if (slots != 0 && rx_np_slots_last != 0 && (slots == 2 || rx_np_slots_last == 2))
      np_beat_pairs++;
    rx_np_slots_last = slots;
  end

  // Atomic request with a 3 or 4 DW header and a FetchAdd, Swap or CAS type
  task automatic send_np_payload(bit four_dw, int dws, bit [63:0] addr);
    bit [7:0] types[3] = '{FT_FETCHADD3, FT_SWAP3, FT_CAS3};
    bit [7:0] ft;
    ft = types[$urandom_range(2)];
    ft[5] = four_dw;
    u_host.send_atomic_length(ft, four_dw ? {32'h0000_0001, addr[31:0]} : addr, dws);
  endtask

  // Non-posted requests with one and two NP slots, many of them back to back in one beat, so
  // that the two slots of a request pair up across rows and macros in many ways. First every
  // entry and slot is taken at once, behind a posted write that the halted emulator holds up.
  // Then a mix with random answer times keeps the even and odd slots in use unevenly. The
  // reference model checks each payload on emu_dn_. A phase of halted_retry.
  task automatic run_np_odd_length();
    int first;
    int requests;
    int unsigned pairs_before;
    bit [31:0] live;
    bit entry_seen[NP_ENTRIES];
    int entries;
    realtime t0;
    set_timers(31, 0, 0);
    pairs_before = np_beat_pairs;
    np_held_phase = 0;

    // Every entry and NP slot in use
    first = model.recs.size();
    u_emu.dn_halt = 1;
    u_host.send_write(0, 64'hB_0000, 128, 2400);
    u_host.send_write(1, 64'hB_0800, 128, 2401);
    for (int i = 0; i < NP_ENTRIES; i++)
      case (i % 4)
        0, 1: send_np_payload(0, 5, 64'hB_1000 + 64 * i);
        2: send_np_payload(0, 6 + i % 3, 64'hB_1000 + 64 * i);
        default: send_np_payload(1, 5 + i % 4, 64'hB_1000 + 64 * i);
      endcase
    t0 = $realtime;
    while ((u_host.send_q.size() > 0 || u_host.sending) && $realtime < t0 + 3000.0)
      @(posedge lclk);
    wait_ns(100.0);
    if (u_host.avail[CR_NPH] != 0 || u_host.avail[CR_NPD] != 0)
      fail($realtime, $sformatf("bench: NP credits not all taken: %s", u_host.credit_text()));
    for (int i = first; i < model.recs.size(); i++)
      if (model.recs[i].kind == KIND_NONPOSTED && model.recs[i].seen)
        fail($realtime, "bench: a request reached the emulator before every NP slot was taken");
    u_ring.read(10'(REG_LIVE_ENTRIES), live);
    if (live != NP_ENTRIES)
      fail($realtime, $sformatf("LIVE_ENTRIES %0d with every entry in use", live));
    u_emu.dn_halt = 0;
    drain();
    foreach (entry_seen[e])
      entry_seen[e] = 0;
    for (int i = first; i < model.recs.size(); i++)
      if (model.recs[i].kind == KIND_NONPOSTED && model.recs[i].entry >= 0)
        entry_seen[model.recs[i].entry] = 1;
    entries = 0;
    foreach (entry_seen[e])
      entries += entry_seen[e];
    if (entries != NP_ENTRIES)
      fail($realtime, $sformatf("%0d of %0d entries seen on emu_dn_ with every entry in use", entries, NP_ENTRIES));

    // Rounds of one-beat requests with two slots (3 DW header, 5 DW payload) in threes, then
    // one-beat requests with one slot, two-beat requests and requests without payload
    u_emu.dn_ready_pct = 50;
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 600;
    requests = 0;
    for (int round = 0; round < 8; round++) begin
      t0 = $realtime;
      while (u_host.send_q.size() > 0 && $realtime < t0 + 5000.0)
        @(posedge lclk);
      for (int i = 0; i < 12; i++) begin
        bit [63:0] addr;
        addr = 64'hB_4000 + 64 * (12 * round + i);
        case (i % 8)
          0, 1, 2: send_np_payload(0, 5, addr);
          3: send_np_payload(0, 1 + $urandom_range(3), addr);
          4: send_np_payload(1, 1 + $urandom_range(3), addr);
          5: send_np_payload(1, 5 + $urandom_range(3), addr);
          6: send_np_payload(0, 6 + $urandom_range(2), addr);
          default:
            case ($urandom_range(2))
              0: u_host.send_read(addr[6], addr, 1 + $urandom_range(15));
              1: u_host.send_io(1, addr[31:0]);
              default: u_host.send_config(1, 16'(16'h0300 + i), 10'(round));
            endcase
        endcase
        requests++;
      end
      wait_ns($urandom_range(300));
    end
    drain();
    u_emu.dn_ready_pct = 100;
    u_emu.answer_min_ns = 10;
    u_emu.answer_max_ns = 300;
    $display("np_odd_length: %0d requests in the mix, %0d entries seen, %0d one-beat request pairs, %0d slots held",
             requests, entries, np_beat_pairs - pairs_before, np_held_phase);
    if (np_beat_pairs - pairs_before < 24)
      fail($realtime, $sformatf("bench: %0d one-beat request pairs with two NP slots on rx_, expected 24 or more",
                                np_beat_pairs - pairs_before));
    if (np_held_phase <= NP_SLOTS / 2)
      fail($realtime, $sformatf("bench: at most %0d NP data slots held at once, too few to show slots %0d to %0d used",
                                np_held_phase, NP_SLOTS / 2, NP_SLOTS - 1));
  endtask

  task automatic run_lrst_from_idle();
    set_timers(31, 0, 0);
    u_ring.write(10'(REG_L_HOLDOFF), 4);
    u_ring.write(10'(REG_E_HOLDOFF), 4);
    for (int i = 0; i < 6; i++)
      host_random(2000 + i);
    drain();
    wait_ns(3000.0);
    pulse_lrst(20.0);
    wait_link();
    u_host.send_write(0, 64'h9_0000, 16, 2100);
    u_host.send_read(1, 64'h9_1000, 16);
    u_emu.queue_write(0, 64'h9_2000, 8, 2101);
    drain();

    // The shortest pulse allowed, three lclk cycles, reaching a sleeping core again
    u_ring.write(10'(REG_L_HOLDOFF), 4);
    wait_ns(3000.0);
    pulse_lrst(3 * 0.941);
    u_host.send_write(1, 64'h9_3000, 16, 2102);
    wait_link();
    u_ring.check(10'(REG_L_HOLDOFF));
    u_host.send_read(0, 64'h9_4000, 16);
    u_emu.queue_write(1, 64'h9_5000, 8, 2103);
    drain();
  endtask

  // Completions that the controller discards with rx_tuser, a Cpl without data and CplDs of 1, 4, 5
  // and 53 DW, which match no read of the emulator. Nothing is stored or read out, so the completion
  // grant must stay where it is, at 64 and 192 after reset. A phase of drops_and_warnings, run first.
  task automatic run_discarded_cpl();
    int lengths[5] = '{0, 1, 4, 5, 53};
    bit [7:0] h_before;
    bit [11:0] d_before;
    int moved;
    Tlp cpl;
    realtime t0;
    set_timers(31, 0, 0);
    wait_ns(100.0);
    if (emu_dn_cplh_limit != CPLH_RESERVE || emu_dn_cpld_limit != CPLD_RESERVE)
      fail($realtime, $sformatf("bench: discarded_cpl: completion grant %0d/%0d at the start, expected %0d/%0d",
                                emu_dn_cplh_limit, emu_dn_cpld_limit, CPLH_RESERVE, CPLD_RESERVE));
    moved = 0;
    foreach (lengths[i]) begin
      h_before = emu_dn_cplh_limit;
      d_before = emu_dn_cpld_limit;
      cpl = make_completion(lengths[i] != 0, HOST_ID, CPL_SC, 12'(lengths[i] == 0 ? 4 : 4 * lengths[i]), EMU_ID,
                            8'(8'hE0 + i), 7'd0, 3'd0, 2'd0, lengths[i], 3900 + i);
      u_host.queue(cpl, 1);
      t0 = $realtime;
      while (emu_dn_cplh_limit == h_before && emu_dn_cpld_limit == d_before && $realtime < t0 + 300.0)
        @(posedge eclk);
      if (emu_dn_cplh_limit != h_before || emu_dn_cpld_limit != d_before) begin
        moved++;
        fail($realtime, $sformatf("discarded_cpl: discarded %s moved the completion grant from %0d/%0d to %0d/%0d",
                                  cpl.describe(), h_before, d_before, emu_dn_cplh_limit, emu_dn_cpld_limit));
      end
    end
    drain();
    $display("discarded_cpl: %0d completions discarded with rx_tuser, %0d moved the completion grant", $size(lengths),
             moved);
  endtask

  task automatic run_drops_and_warnings();
    realtime t0;
    set_timers(15, 0, 12);

    // Discarded and unknown TLPs, with their credits still released
    u_host.send_write(0, 64'hA_0000, 32, 2200, 1);
    u_host.send_read(1, 64'hA_1000, 8, 1);
    u_host.send_unknown(2201);
    u_host.send_write(1, 64'hA_2000, 8, 2202);
    u_host.send_write(0, 64'hA_3000, 128, 2203, 1);
    u_host.send_long_atomic(32'hA_3800);
    drain();

    // A read held past the warning threshold raises one event
    u_emu.answer_min_ns = 500;
    u_emu.answer_max_ns = 600;
    u_host.send_read(0, 64'hA_4000, 8);
    u_host.send_read(1, 64'hA_5000, 8);
    drain();
    u_emu.answer_min_ns = 5;
    u_emu.answer_max_ns = 10;
    u_host.send_read(0, 64'hA_6000, 8);
    drain();

    // Two reads reach the threshold together, so the second event waits while the ring sends
    // the first, and both are answered around then. The lclk core must not stop before the
    // waiting event has left, since nothing else would wake it. Answer times step across the
    // window, and with the adapter idle afterwards every required event must have arrived.
    u_ring.write(10'(REG_L_HOLDOFF), 2);
    for (int d = 0; d < 16; d++) begin
      u_emu.answer_min_ns = 100 + 8 * d;
      u_emu.answer_max_ns = 100 + 8 * d;
      u_host.send_read(0, 64'hA_8000 + 128 * d, 1);
      u_host.send_read(1, 64'hA_8040 + 128 * d, 1);
      t0 = $realtime;
      while (u_host.live_requests > 0 && $realtime < t0 + 3000.0)
        @(posedge lclk);
      wait_ns(400.0);
      model.check_warnings($realtime);
    end
    u_emu.answer_min_ns = 5;
    u_emu.answer_max_ns = 10;
    u_ring.write(10'(REG_L_HOLDOFF), 16);
    drain();

    // Register rules: width, read-only and unmapped addresses
    u_ring.write(10'(REG_RETRY_WINDOW), 32'hFFFF_FFFF);
    u_ring.write(10'(REG_RX_DROPS), 32'h1234);
    u_ring.write(10'h3F0, 32'h5555_5555);
    u_ring.check(10'(REG_RETRY_WINDOW));
    u_ring.check(10'(REG_RX_DROPS));
    u_ring.check(10'h3F0);
    u_ring.check(10'h007);
    u_ring.write(10'(REG_RETRY_WINDOW), 0);
    u_ring.write(10'(REG_WARN_THRESHOLD), 0);
    if (u_ring.events < 2)
      fail($realtime, $sformatf("%0d near-timeout events, expected at least 2", u_ring.events));
  endtask

  // +phase=NAME runs only that phase of the run, straight after reset
  string phase_name = "";
  int phases_run = 0;

  function automatic bit phase_on(string name);
    if (phase_name != "" && phase_name != name)
      return 0;
    phases_run++;
    return 1;
  endfunction

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("phase=%s", phase_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);

    if (test_name == "lrst_from_idle") begin
      run_shift_clocks();
      run_test_modes();
    end
    // rclk rises at 5, 15 and 25 ns, so rrst_n covers three edges
    #30.3 rrst_n = 1;
    #4.1 erst_n = 1;
    #3.7 lrst_n = 1;
    wait_link();

    case (test_name)
      "workload": if (phase_on("workload")) run_workload();
      "idle": if (phase_on("idle")) run_idle();
      "lrst_traffic": begin
        if (phase_on("lrst_traffic")) run_lrst_traffic();
        if (phase_on("lrst_shortest")) run_lrst_shortest();
        if (phase_on("lrst_then_erst")) run_lrst_then_erst();
        if (phase_on("lrst_flag_taken")) run_lrst_flag_taken();
      end
      "erst_traffic": begin
        if (phase_on("erst_traffic")) run_erst_traffic();
        if (phase_on("erst_two_word")) run_erst_two_word();
        if (phase_on("erst_reads_at_host")) run_erst_reads_at_host();
        if (phase_on("erst_started_cas")) run_erst_started_cas();
      end
      "erst_full_tracker": begin
        if (phase_on("erst_full_tracker")) run_erst_full_tracker();
        if (phase_on("erst_locked_read")) run_erst_locked_read();
      end
      "rrst_traffic": begin
        if (phase_on("rrst_traffic")) run_rrst_traffic();
        if (phase_on("rrst_events")) run_rrst_events();
      end
      "halted_retry": begin
        if (phase_on("halted_retry")) run_halted_retry();
        if (phase_on("np_odd_length")) run_np_odd_length();
      end
      "upstream_errors": begin
        if (phase_on("upstream_errors")) run_upstream_errors();
        if (phase_on("stale_handle")) run_stale_handle();
      end
      "retry_mid_upstream": if (phase_on("retry_mid_upstream")) run_retry_mid_upstream();
      "np_head_blocked": begin
        if (phase_on("np_head_blocked")) run_np_head_blocked();
        if (phase_on("np_two_passes")) run_np_two_passes();
        if (phase_on("np_pass_mix")) run_np_pass_mix();
        if (phase_on("np_pass_long")) run_np_pass_long();
        if (phase_on("np_pass_local")) run_np_pass_local();
        if (phase_on("np_ring_erst")) run_np_ring_erst();
        if (phase_on("tx_gapless")) run_tx_gapless();
      end
      "lrst_from_idle": if (phase_on("lrst_from_idle")) run_lrst_from_idle();
      "drops_and_warnings": begin
        if (phase_on("discarded_cpl")) run_discarded_cpl();
        if (phase_on("drops_and_warnings")) run_drops_and_warnings();
        if (phase_on("event_burst")) run_event_burst();
        if (phase_on("event_reuse")) run_event_reuse();
        if (phase_on("event_owed")) run_event_owed();
        if (phase_on("event_unsent")) run_event_unsent();
      end
      default: fail($realtime, {"unknown test ", test_name});
    endcase
    if (phases_run == 0)
      fail($realtime, $sformatf("no phase %s in run %s", phase_name, test_name));

    $display("run %s: %0d host TLPs, %0d emulator messages, %0d ring accesses, %0.0f ns", test_name,
             u_host.tlps_sent, u_emu.up_sent, u_ring.accesses, $realtime);
    $display("run %s: drops %0d, unmatched %0d..%0d, retry status %0d, aborts %0d, replays %0d, lost %0d",
             test_name, model.rx_drops, model.unmatched_min, model.unmatched_max, model.crs_seen, model.ca_seen,
             model.replays, model.lost_messages);
    $display("run %s: reset entries with a port active: lclk %0d, eclk %0d, rclk %0d; grant checked %0d times",
             test_name, u_checks.l_entries, u_checks.e_entries, u_checks.r_entries, u_emu.grant_checks);
    $display("run %s: at most %0d NP data slots held at once", test_name, np_held_run);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
