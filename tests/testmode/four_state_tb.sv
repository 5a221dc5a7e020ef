`timescale 1ps/1ps
// Four-state run: no control output is unknown once the resets have acted
module four_state_tb;

  import sra_pkg::*;

  localparam int LCLK_LOW = 471;
  localparam int LCLK_HIGH = 470;
  localparam int ECLK_HALF = 625;
  localparam int RCLK_HALF = 5000;
  localparam int TCLK_HALF = 5000;

  // Synchronous resets act within a few cycles of the slowest clock
  localparam int RESET_WAIT = 32 * 2 * RCLK_HALF;
  localparam int RUN_TIME = 3000000;

  logic                   lclk = 1'b0;
  logic                   eclk = 1'b0;
  logic                   rclk = 1'b0;
  logic                   tclk = 1'b0;
  logic                   lrst_n = 1'b0;
  logic                   erst_n = 1'b0;
  logic                   rrst_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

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
  logic                   tx_tready = 1'b0;
  logic                   tx_np_credit = 1'b0;
  logic [1:0]             fc_ph_inc;
  logic [5:0]             fc_pd_inc;
  logic [1:0]             fc_nph_inc;
  logic [1:0]             fc_npd_inc;
  logic [127:0]           emu_dn_tdata;
  logic [3:0]             emu_dn_tkeep;
  logic [DN_USER_W-1:0]   emu_dn_tuser;
  logic                   emu_dn_tlast;
  logic                   emu_dn_tvalid;
  logic                   emu_dn_tready = 1'b0;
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
  logic                   ring_in_valid = 1'b0;
  logic [RING_W-1:0]      ring_out_data;
  logic                   ring_out_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Idle inputs: every valid is low and the data behind it is unknown. Only
  // the ring carries a few flits. A netlist run takes known data instead
  // (+idle_data=0), because restructured gates can pass an unknown input
  // that the RTL would block.
  bit   idle_unknown = !$test$plusargs("idle_data=0");
  logic idle_bit;

  assign idle_bit = idle_unknown ? 1'bx : 1'b0;
  assign rx_tdata = {256{idle_bit}};
  assign rx_tkeep = {8{idle_bit}};
  assign rx_tuser = idle_bit;
  assign rx_tlast = idle_bit;
  assign rx_tvalid = 1'b0;
  assign emu_up_tdata = {128{idle_bit}};
  assign emu_up_tkeep = {4{idle_bit}};
  assign emu_up_tuser = {UP_USER_W{idle_bit}};
  assign emu_up_tlast = idle_bit;
  assign emu_up_tvalid = 1'b0;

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
    .ring_node_id      (4'd3),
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

  // Clocks
  always begin
    #LCLK_LOW;
    lclk = 1'b1;
    #LCLK_HIGH;
    lclk = 1'b0;
  end

  always begin
    #ECLK_HALF;
    eclk = 1'b1;
    #ECLK_HALF;
    eclk = 1'b0;
  end

  always begin
    #RCLK_HALF;
    rclk = 1'b1;
    #RCLK_HALF;
    rclk = 1'b0;
  end

  // The controller and the emulator take beats at random
  always @(posedge lclk) begin
    tx_tready <= 1'($urandom);
    tx_np_credit <= 1'($urandom);
  end

  always @(posedge eclk) begin
    emu_dn_tready <= 1'($urandom);
  end

  // Output checks
  bit    check_func = 1'b0;
  bit    check_scan = 1'b0;
  int    samples = 0;
  int    tx_valid_samples = 0;
  int    dn_valid_samples = 0;
  int    ring_valid_samples = 0;
  int    checks = 0;
  int    errors = 0;
  string phase = "power-up";

  // Each port is reported at its first unknown sample
  int    unknown_samples [string];

  function automatic void expect_known(input string name, input logic [255:0] value, input bit known);
    checks = checks + 1;
    if (!known) begin
      errors = errors + 1;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        $display("ERROR at %0t ps (%s): %s is %h", $time, phase, name, value);
      end
      unknown_samples[name] = unknown_samples[name] + 1;
    end
  endfunction

  // Control outputs in every cycle, data buses only while their valid is high
  function automatic void check_outputs();
    if (check_func || check_scan) begin
      samples = samples + 1;
    end
    if (check_func) begin
      expect_known("rx_tready", 256'(rx_tready), !$isunknown(rx_tready));
      expect_known("tx_tvalid", 256'(tx_tvalid), !$isunknown(tx_tvalid));
      expect_known("tx_tlast", 256'(tx_tlast), !$isunknown(tx_tlast));
      expect_known("fc_ph_inc", 256'(fc_ph_inc), !$isunknown(fc_ph_inc));
      expect_known("fc_pd_inc", 256'(fc_pd_inc), !$isunknown(fc_pd_inc));
      expect_known("fc_nph_inc", 256'(fc_nph_inc), !$isunknown(fc_nph_inc));
      expect_known("fc_npd_inc", 256'(fc_npd_inc), !$isunknown(fc_npd_inc));
      expect_known("emu_dn_tvalid", 256'(emu_dn_tvalid), !$isunknown(emu_dn_tvalid));
      expect_known("emu_dn_tlast", 256'(emu_dn_tlast), !$isunknown(emu_dn_tlast));
      expect_known("emu_dn_ack", 256'(emu_dn_ack), !$isunknown(emu_dn_ack));
      expect_known("emu_dn_cplh_limit", 256'(emu_dn_cplh_limit), !$isunknown(emu_dn_cplh_limit));
      expect_known("emu_dn_cpld_limit", 256'(emu_dn_cpld_limit), !$isunknown(emu_dn_cpld_limit));
      expect_known("emu_up_tready", 256'(emu_up_tready), !$isunknown(emu_up_tready));
      expect_known("ring_out_valid", 256'(ring_out_valid), !$isunknown(ring_out_valid));
      if (tx_tvalid === 1'b1) begin
        tx_valid_samples = tx_valid_samples + 1;
        expect_known("tx_tdata", tx_tdata, !$isunknown(tx_tdata));
        expect_known("tx_tkeep", 256'(tx_tkeep), !$isunknown(tx_tkeep));
      end
      if (emu_dn_tvalid === 1'b1) begin
        dn_valid_samples = dn_valid_samples + 1;
        expect_known("emu_dn_tdata", 256'(emu_dn_tdata), !$isunknown(emu_dn_tdata));
        expect_known("emu_dn_tkeep", 256'(emu_dn_tkeep), !$isunknown(emu_dn_tkeep));
        expect_known("emu_dn_tuser", 256'(emu_dn_tuser), !$isunknown(emu_dn_tuser));
      end
      if (ring_out_valid === 1'b1) begin
        ring_valid_samples = ring_valid_samples + 1;
        expect_known("ring_out_data", 256'(ring_out_data), !$isunknown(ring_out_data));
      end
    end
    if (check_scan) begin
      expect_known("scan_out", 256'(scan_out), !$isunknown(scan_out));
    end
  endfunction

  // Sampled between the rising edges of each clock
  always @(negedge lclk) check_outputs();
  always @(negedge eclk) check_outputs();
  always @(negedge rclk) check_outputs();

  // Stimulus
  int shift_cycles = 16;

  task automatic ring_flit(input logic [1:0] kind, input logic [3:0] node, input logic [9:0] address);
    @(negedge rclk);
    ring_in_data = {kind, node, address, 32'd0};
    ring_in_valid = 1'b1;
    @(negedge rclk);
    ring_in_data = {RING_W{idle_bit}};
    ring_in_valid = 1'b0;
  endtask

  // A read of an lclk register, a flit for another node, which passes
  // through, and a read of an eclk register once the first has been answered
  task automatic ring_traffic();
    ring_flit(RING_READ, 4'd3, 10'h002);
    ring_flit(RING_READ, 4'd5, 10'h000);
    #(20 * 2 * RCLK_HALF);
    ring_flit(RING_READ, 4'd3, 10'h005);
  endtask

  task automatic reset_alone(input int which);
    // Off the clock edges, so assertion and release fall at odd phases
    #(137 + 211 * which);
    case (which)
      0: begin
        phase = "lrst_n alone";
        lrst_n = 1'b0;
      end
      1: begin
        phase = "erst_n alone";
        erst_n = 1'b0;
      end
      default: begin
        phase = "rrst_n alone";
        rrst_n = 1'b0;
      end
    endcase
    #RESET_WAIT;
    lrst_n = 1'b1;
    erst_n = 1'b1;
    rrst_n = 1'b1;
    ring_traffic();
    #RUN_TIME;
  endtask

  initial begin
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    ring_in_data = idle_unknown ? 'x : '0;

    // All three resets from power-up, released one after another. The reset
    // synchronizers hold X until their second clock edge, and the RTL's
    // assertions, disabled by reset, would meanwhile judge X state.
    $assertoff(0, dut);
    #(RESET_WAIT / 2);
    $asserton(0, dut);
    #(RESET_WAIT / 2);
    check_func = 1'b1;
    #(2 * RCLK_HALF);
    phase = "after power-up reset";
    lrst_n = 1'b1;
    #(7 * RCLK_HALF + 333);
    erst_n = 1'b1;
    #(5 * RCLK_HALF + 129);
    rrst_n = 1'b1;
    ring_traffic();
    #RUN_TIME;

    // Each reset alone
    for (int which = 0; which < 3; which++) begin
      reset_alone(which);
    end

    // Shift, with every chain flushed by known bits. The functional outputs
    // show scan data from scan_en on, so only scan_out is judged.
    phase = "shift";
    #(RCLK_HALF + 250);
    check_func = 1'b0;
    scan_en = 1'b1;
    #(2 * RCLK_HALF);
    test_mode = 1'b1;
    #(2 * RCLK_HALF);
    for (int t = 0; t < shift_cycles + 8; t++) begin
      scan_in = SCAN_CHAINS'({$urandom, $urandom});
      #TCLK_HALF;
      tclk = 1'b1;
      #TCLK_HALF;
      tclk = 1'b0;
      if (t == shift_cycles) begin
        check_scan = 1'b1;
      end
      check_outputs();
    end

    $display("four_state_tb: outputs sampled %0d times, with tx_tvalid high in %0d, emu_dn_tvalid in %0d, ring_out_valid in %0d",
             samples, tx_valid_samples, dn_valid_samples, ring_valid_samples);
    foreach (unknown_samples[name]) begin
      $display("four_state_tb: %s unknown in %0d samples", name, unknown_samples[name]);
    end
    if (errors == 0) begin
      $display("four_state_tb: %0d passed, 0 failed", checks);
      $display("PASS");
    end else begin
      $display("four_state_tb: %0d passed, %0d failed", checks - errors, errors);
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd100000000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
