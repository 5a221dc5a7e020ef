`timescale 1ns/1ps

// Port rules of the adapter as concurrent assertions
module port_checks
  import sra_pkg::*;
  import sra_tlp_pkg::*;
(
  input logic                 test_mode,
  input logic                 lclk,
  input logic                 eclk,
  input logic                 rclk,
  input logic                 lrst_n,
  input logic                 erst_n,
  input logic                 rrst_n,
  input logic                 rx_tready,
  input logic [255:0]         tx_tdata,
  input logic [7:0]           tx_tkeep,
  input logic                 tx_tlast,
  input logic                 tx_tvalid,
  input logic                 tx_tready,
  input logic [1:0]           fc_ph_inc,
  input logic [5:0]           fc_pd_inc,
  input logic [1:0]           fc_nph_inc,
  input logic [1:0]           fc_npd_inc,
  input logic [127:0]         emu_dn_tdata,
  input logic [3:0]           emu_dn_tkeep,
  input logic [DN_USER_W-1:0] emu_dn_tuser,
  input logic                 emu_dn_tlast,
  input logic                 emu_dn_tvalid,
  input logic                 emu_dn_tready,
  input logic [15:0]          emu_dn_ack,
  input logic [7:0]           emu_dn_cplh_limit,
  input logic [11:0]          emu_dn_cpld_limit,
  input logic                 emu_up_tready,
  input logic [RING_W-1:0]    ring_out_data,
  input logic                 ring_out_valid
);

  // Reset state of each domain. The port is sampled by two flops, so an edge is a reset edge
  // when the port was low at the edge two before it: the third edge after the port falls is
  // the first, and the second edge after it rises is the last. A flag below tells whether the
  // last edge was a reset edge, so the port registers it loaded must hold their reset values.
  logic [1:0] l_sample = '0;
  logic [1:0] e_sample = '0;
  logic [1:0] r_sample = '0;
  logic l_reset = 1;
  logic e_reset = 1;
  logic r_reset = 1;

  // Edges since test mode ended, and whether the domain has been reset since. After a shift the
  // wake control of lclk and eclk may hold a stopped core, which the reset opens a few edges
  // later, so those two arm only once the port has been low for eight edges.
  int l_func = 0;
  int e_func = 0;
  int r_func = 0;
  logic l_armed_q = 0;
  logic e_armed_q = 0;
  logic r_armed_q = 0;

  // Test mode disarms at once, since a stopped clock may not take its next edge for a while,
  // and a shift of the scan chains leaves the port registers at any value
  wire l_armed = l_armed_q && !test_mode;
  wire e_armed = e_armed_q && !test_mode;
  wire r_armed = r_armed_q && !test_mode;

  // eclk edges since the lclk domain entered reset, as sampled on eclk
  int el_reset_edges = 0;

  always @(posedge lclk) begin
    l_reset <= !l_sample[1];
    l_sample <= {l_sample[0], lrst_n};
    l_func <= test_mode ? 0 : l_func + 1;
    if (test_mode)
      l_armed_q <= 0;
    else if (l_func >= 8 && !l_sample[1])
      l_armed_q <= 1;
  end

  always @(posedge eclk) begin
    e_reset <= !e_sample[1];
    e_sample <= {e_sample[0], erst_n};
    e_func <= test_mode ? 0 : e_func + 1;
    if (test_mode)
      e_armed_q <= 0;
    else if (e_func >= 8 && !e_sample[1])
      e_armed_q <= 1;
    el_reset_edges <= l_reset && l_armed ? el_reset_edges + 1 : 0;
  end

  always @(posedge rclk) begin
    r_reset <= !r_sample[1];
    r_sample <= {r_sample[0], rrst_n};
    r_func <= test_mode ? 0 : r_func + 1;
    if (test_mode)
      r_armed_q <= 0;
    else if (r_func >= 2 && !r_sample[1])
      r_armed_q <= 1;
  end

  // Domains entered with a port active, which the entry checks below needed to see
  int unsigned l_entries = 0;
  int unsigned e_entries = 0;
  int unsigned r_entries = 0;

  always @(posedge lclk)
    if (l_armed && !l_reset && !l_sample[1] && rx_tready === 1'b1)
      l_entries++;

  always @(posedge eclk)
    if (e_armed && !e_reset && !e_sample[1] && (emu_up_tready === 1'b1 || emu_dn_tvalid === 1'b1))
      e_entries++;

  always @(posedge rclk)
    if (r_armed && !r_reset && !r_sample[1] && ring_out_valid === 1'b1)
      r_entries++;

  // rx_ takes every beat out of reset and none in it, so rx_tready follows the reset state exactly
  rx_ready_in_reset: assert property (@(posedge lclk) l_armed && l_reset |-> !rx_tready)
    else fail($realtime, "rx_tready not low while the lclk domain is in reset");
  rx_ready_out_of_reset: assert property (@(posedge lclk) l_armed && !l_reset |-> rx_tready)
    else fail($realtime, "rx_tready low while the lclk domain is out of reset");

  // tx_ is an AXI4-Stream source that never pauses within a TLP
  tx_valid_in_reset: assert property (@(posedge lclk) l_armed && l_reset |-> !tx_tvalid)
    else fail($realtime, "tx_tvalid not low while the lclk domain is in reset");
  tx_hold: assert property (@(posedge lclk) disable iff (test_mode)
                            l_armed && !l_reset && tx_tvalid && !tx_tready |=>
                            l_reset || tx_tvalid && $stable(tx_tdata) && $stable(tx_tkeep) && $stable(tx_tlast))
    else fail($realtime, "tx_ beat changed or withdrawn before it was taken");
  tx_no_gap: assert property (@(posedge lclk) disable iff (test_mode)
                              l_armed && !l_reset && tx_tvalid && tx_tready && !tx_tlast |=> l_reset || tx_tvalid)
    else fail($realtime, "tx_tvalid withdrawn within a TLP");
  tx_known: assert property (@(posedge lclk) l_armed && !l_reset |-> !$isunknown({tx_tvalid, rx_tready}))
    else fail($realtime, "tx_tvalid or rx_tready unknown out of reset");

  // TLP size on tx_ from the header: Fmt gives 3 or 4 header DWs and whether the Length field's
  // payload follows. Each TLP is reported once, at its first wrong beat.
  bit tx_in_tlp = 0;
  bit tx_size_reported = 0;
  int tx_beat = 0;
  int tx_beats_expected = 0;
  logic [7:0] tx_last_keep = '0;
  logic [31:0] tx_dw0 = '0;

  always @(posedge lclk) begin
    Tlp header;
    int dws;
    bit last_due;
    if (!l_armed || l_reset) begin
      tx_in_tlp = 0;
    end else if (tx_tvalid === 1'b1 && tx_tready === 1'b1) begin
      if (!tx_in_tlp) begin
        header = new();
        header.hdr[0] = tx_tdata[31:0];
        dws = header.total_dws();
        tx_dw0 = tx_tdata[31:0];
        tx_beats_expected = (dws + 7) / 8;
        tx_last_keep = 8'hFF >> (8 * tx_beats_expected - dws);
        tx_beat = 0;
        tx_size_reported = 0;
      end
      tx_beat++;
      last_due = tx_beat >= tx_beats_expected;
      if (!tx_size_reported && (tx_tlast !== last_due || tx_tkeep !== (last_due ? tx_last_keep : 8'hFF))) begin
        fail($realtime, $sformatf("tx_ TLP with DW0 %08h: beat %0d has tlast %b and tkeep %b, its header gives %0d beats with tkeep %b on the last",
                                  tx_dw0, tx_beat, tx_tlast, tx_tkeep, tx_beats_expected, tx_last_keep));
        tx_size_reported = 1;
      end
      tx_in_tlp = tx_tlast !== 1'b1;
    end
  end

  // No credit release from a domain in reset
  fc_in_reset: assert property (@(posedge lclk) l_armed && l_reset |->
                                {fc_ph_inc, fc_pd_inc, fc_nph_inc, fc_npd_inc} == 0)
    else fail($realtime, "fc_ not zero while the lclk domain is in reset");
  fc_known: assert property (@(posedge lclk) l_armed && !l_reset |->
                             !$isunknown({fc_ph_inc, fc_pd_inc, fc_nph_inc, fc_npd_inc}))
    else fail($realtime, "fc_ outputs unknown out of reset");

  // emu_dn_ is an AXI4-Stream source. An lclk reset may withdraw a held beat, or close it with
  // the abort bit. A three-cycle lrst_n pulse has ended before the eclk side sees the reset, so
  // either is allowed within 8 eclk edges of the lclk domain's reset, or later if the beat has
  // been held since then.
  int unsigned e_since_l_reset = 1000;
  logic dn_held_lrst = 0;

  always @(posedge eclk) begin
    e_since_l_reset <= l_reset ? 0 : e_since_l_reset + 1;
    if (!emu_dn_tvalid || emu_dn_tready)
      dn_held_lrst <= 0;
    else if (e_since_l_reset < 8)
      dn_held_lrst <= 1;
  end

  dn_hold: assert property (@(posedge eclk) disable iff (!lrst_n || test_mode)
                            e_armed && !e_reset && emu_dn_tvalid && !emu_dn_tready |=>
                            e_reset || emu_dn_tvalid && $stable(emu_dn_tdata) && $stable(emu_dn_tkeep) &&
                            $stable(emu_dn_tlast) && $stable(emu_dn_tuser) ||
                            (dn_held_lrst || e_since_l_reset < 8) &&
                            (!emu_dn_tvalid || emu_dn_tlast && emu_dn_tuser[DN_ABORT_BIT]))
    else fail($realtime, "emu_dn_ beat changed or withdrawn before it was taken");
  dn_known: assert property (@(posedge eclk) e_armed && !e_reset |->
                             !$isunknown({emu_dn_tvalid, emu_up_tready, emu_dn_ack, emu_dn_cplh_limit,
                                          emu_dn_cpld_limit}))
    else fail($realtime, "emu_ control outputs unknown out of reset");

  // Neither emulator stream moves while eclk logic is in reset
  dn_valid_in_erst: assert property (@(posedge eclk) e_armed && e_reset |-> !emu_dn_tvalid)
    else fail($realtime, "emu_dn_tvalid not low while the eclk domain is in reset");
  up_ready_in_erst: assert property (@(posedge eclk) e_armed && e_reset |-> !emu_up_tready)
    else fail($realtime, "emu_up_tready not low while the eclk domain is in reset");

  // The eclk side learns of an lclk reset through a two-flop synchronizer and its port
  // register, so from the fourth eclk edge after the lclk domain entered reset only the
  // closing beat of a cut message may go down. Both are gated by l_armed as well, because the
  // count keeps its value from before a shift until the next eclk edge.
  up_ready_in_lrst: assert property (@(posedge eclk) l_armed && el_reset_edges >= 4 |-> !emu_up_tready)
    else fail($realtime, "emu_up_tready not low while the lclk domain is in reset");
  dn_valid_in_lrst: assert property (@(posedge eclk) l_armed && el_reset_edges >= 4 && emu_dn_tvalid |->
                                     emu_dn_tlast && emu_dn_tuser[DN_ABORT_BIT])
    else fail($realtime, "emu_dn_ message sent while the lclk domain is in reset");

  // The ring node is silent in reset
  ring_in_reset: assert property (@(posedge rclk) r_armed && r_reset |-> !ring_out_valid)
    else fail($realtime, "ring_out_valid not low while the ring domain is in reset");
  ring_known: assert property (@(posedge rclk) r_armed && !r_reset |-> !$isunknown(ring_out_valid))
    else fail($realtime, "ring_out_valid unknown out of reset");

endmodule
