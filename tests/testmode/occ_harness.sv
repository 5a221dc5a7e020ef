// The block's netlist in place of the OCC pair, for the OCC unit test
module occ_harness (
  input  logic lclk,
  input  logic eclk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic chain_in,
  output logic chain_out,
  output logic lclk_on,
  output logic lclk_core,
  output logic eclk_on,
  output logic eclk_core
);

  logic [32:0] scan_in;
  logic [32:0] scan_out;

  assign scan_in = {chain_in, 32'd0};
  assign chain_out = scan_out[32];

  // lrst_n and erst_n stay low, which holds both wake enables high, so the
  // core branches pulse with the always-on branches
  sra u_sra (
    .lclk              (lclk),
    .lrst_n            (1'b0),
    .rx_tdata          ('0),
    .rx_tkeep          ('0),
    .rx_tuser          (1'b0),
    .rx_tlast          (1'b0),
    .rx_tvalid         (1'b0),
    .rx_tready         (),
    .tx_tdata          (),
    .tx_tkeep          (),
    .tx_tlast          (),
    .tx_tvalid         (),
    .tx_tready         (1'b0),
    .tx_np_credit      (1'b0),
    .fc_ph_inc         (),
    .fc_pd_inc         (),
    .fc_nph_inc        (),
    .fc_npd_inc        (),
    .eclk              (eclk),
    .erst_n            (1'b0),
    .emu_dn_tdata      (),
    .emu_dn_tkeep      (),
    .emu_dn_tuser      (),
    .emu_dn_tlast      (),
    .emu_dn_tvalid     (),
    .emu_dn_tready     (1'b0),
    .emu_dn_ack        (),
    .emu_dn_cplh_limit (),
    .emu_dn_cpld_limit (),
    .emu_up_tdata      ('0),
    .emu_up_tkeep      ('0),
    .emu_up_tuser      ('0),
    .emu_up_tlast      (1'b0),
    .emu_up_tvalid     (1'b0),
    .emu_up_tready     (),
    .rclk              (1'b0),
    .rrst_n            (1'b0),
    .ring_node_id      ('0),
    .ring_in_data      ('0),
    .ring_in_valid     (1'b0),
    .ring_out_data     (),
    .ring_out_valid    (),
    .tclk              (tclk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Clock pins of one register on each branch, found in the netlist
  `include "occ_probes.svh"

endmodule
