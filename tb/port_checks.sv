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

  // Cycles of each clock since its reset port last changed
  int l_low = 0;
  int l_high = 0;
  int e_low = 0;
  int e_high = 0;
  int el_low = 0;
  int el_high = 0;
  int r_low = 0;
  int r_high = 0;

  // In test modes the domains run on tclk and capture pulses, so the counts start again after
  always @(posedge lclk) begin
    l_low <= lrst_n || test_mode ? 0 : l_low + 1;
    l_high <= lrst_n && !test_mode ? l_high + 1 : 0;
  end

  always @(posedge eclk) begin
    e_low <= erst_n || test_mode ? 0 : e_low + 1;
    e_high <= erst_n && !test_mode ? e_high + 1 : 0;
    el_low <= lrst_n || test_mode ? 0 : el_low + 1;
    el_high <= lrst_n && !test_mode ? el_high + 1 : 0;
  end

  always @(posedge rclk) begin
    r_low <= rrst_n || test_mode ? 0 : r_low + 1;
    r_high <= rrst_n && !test_mode ? r_high + 1 : 0;
  end

  // rx_ takes every beat out of reset and none in it
  rx_ready_in_reset: assert property (@(posedge lclk) l_low >= 2 |-> !rx_tready)
    else fail($realtime, "rx_tready not low while lrst_n is asserted");
  rx_ready_out_of_reset: assert property (@(posedge lclk) l_high >= 4 |-> rx_tready)
    else fail($realtime, "rx_tready low out of reset");

  // tx_ is an AXI4-Stream source that never pauses within a TLP
  tx_valid_in_reset: assert property (@(posedge lclk) l_low >= 2 |-> !tx_tvalid)
    else fail($realtime, "tx_tvalid not low while lrst_n is asserted");
  tx_hold: assert property (@(posedge lclk) disable iff (!lrst_n || test_mode)
                            tx_tvalid && !tx_tready |=> tx_tvalid && $stable(tx_tdata) && $stable(tx_tkeep) &&
                            $stable(tx_tlast))
    else fail($realtime, "tx_ beat changed or withdrawn before it was taken");
  tx_no_gap: assert property (@(posedge lclk) disable iff (!lrst_n || test_mode)
                              tx_tvalid && tx_tready && !tx_tlast |=> tx_tvalid)
    else fail($realtime, "tx_tvalid withdrawn within a TLP");
  tx_known: assert property (@(posedge lclk) l_high >= 4 |-> !$isunknown({tx_tvalid, rx_tready}))
    else fail($realtime, "tx_tvalid or rx_tready unknown out of reset");

  // No credit release from a domain in reset
  fc_in_reset: assert property (@(posedge lclk) l_low >= 2 |->
                                {fc_ph_inc, fc_pd_inc, fc_nph_inc, fc_npd_inc} == 0)
    else fail($realtime, "fc_ not zero while lrst_n is asserted");
  fc_known: assert property (@(posedge lclk) l_high >= 4 |->
                             !$isunknown({fc_ph_inc, fc_pd_inc, fc_nph_inc, fc_npd_inc}))
    else fail($realtime, "fc_ outputs unknown out of reset");

  // emu_dn_ is an AXI4-Stream source
  dn_hold: assert property (@(posedge eclk) disable iff (!erst_n || !lrst_n || test_mode)
                            emu_dn_tvalid && !emu_dn_tready |=> emu_dn_tvalid && $stable(emu_dn_tdata) &&
                            $stable(emu_dn_tkeep) && $stable(emu_dn_tlast) && $stable(emu_dn_tuser))
    else fail($realtime, "emu_dn_ beat changed or withdrawn before it was taken");
  dn_known: assert property (@(posedge eclk) e_high >= 4 |->
                             !$isunknown({emu_dn_tvalid, emu_up_tready, emu_dn_ack, emu_dn_cplh_limit,
                                          emu_dn_cpld_limit}))
    else fail($realtime, "emu_ control outputs unknown out of reset");

  // Neither emulator stream moves while eclk logic is in reset
  dn_valid_in_erst: assert property (@(posedge eclk) e_low >= 2 |-> !emu_dn_tvalid)
    else fail($realtime, "emu_dn_tvalid not low while erst_n is asserted");
  up_ready_in_erst: assert property (@(posedge eclk) e_low >= 2 |-> !emu_up_tready)
    else fail($realtime, "emu_up_tready not low while erst_n is asserted");

  // While lclk logic is in reset only the closing beat of a cut message may go down
  up_ready_in_lrst: assert property (@(posedge eclk) el_low >= 6 |-> !emu_up_tready)
    else fail($realtime, "emu_up_tready not low while lrst_n is asserted");
  dn_valid_in_lrst: assert property (@(posedge eclk) el_low >= 6 && emu_dn_tvalid |->
                                     emu_dn_tlast && emu_dn_tuser[DN_ABORT_BIT])
    else fail($realtime, "emu_dn_ message sent while lrst_n is asserted");

  // The ring node is silent in reset
  ring_in_reset: assert property (@(posedge rclk) r_low >= 2 |-> !ring_out_valid)
    else fail($realtime, "ring_out_valid not low while rrst_n is asserted");
  ring_known: assert property (@(posedge rclk) r_high >= 4 |-> !$isunknown(ring_out_valid))
    else fail($realtime, "ring_out_valid unknown out of reset");

endmodule
