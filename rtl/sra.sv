// Goral-SRA: PCIe Gen5 x8 endpoint speed-rate adapter
module sra
  import sra_pkg::*;
(
  // West: controller transaction layer, lclk
  input  logic                    lclk,
  input  logic                    lrst_n,
  input  logic [255:0]            rx_tdata,
  input  logic [7:0]              rx_tkeep,
  input  logic                    rx_tuser,
  input  logic                    rx_tlast,
  input  logic                    rx_tvalid,
  output logic                    rx_tready,
  output logic [255:0]            tx_tdata,
  output logic [7:0]              tx_tkeep,
  output logic                    tx_tlast,
  output logic                    tx_tvalid,
  input  logic                    tx_tready,
  input  logic                    tx_np_credit,
  output logic [1:0]              fc_ph_inc,
  output logic [5:0]              fc_pd_inc,
  output logic [1:0]              fc_nph_inc,
  output logic [1:0]              fc_npd_inc,

  // East: emulator transactor link, eclk
  input  logic                    eclk,
  input  logic                    erst_n,
  output logic [127:0]            emu_dn_tdata,
  output logic [3:0]              emu_dn_tkeep,
  output logic [DN_USER_W-1:0]    emu_dn_tuser,
  output logic                    emu_dn_tlast,
  output logic                    emu_dn_tvalid,
  input  logic                    emu_dn_tready,
  output logic [15:0]             emu_dn_ack,
  output logic [7:0]              emu_dn_cplh_limit,
  output logic [11:0]             emu_dn_cpld_limit,
  input  logic [127:0]            emu_up_tdata,
  input  logic [3:0]              emu_up_tkeep,
  input  logic [UP_USER_W-1:0]    emu_up_tuser,
  input  logic                    emu_up_tlast,
  input  logic                    emu_up_tvalid,
  output logic                    emu_up_tready,

  // South: register ring, rclk
  input  logic                    rclk,
  input  logic                    rrst_n,
  input  logic [3:0]              ring_node_id,
  input  logic [RING_W-1:0]       ring_in_data,
  input  logic                    ring_in_valid,
  output logic [RING_W-1:0]       ring_out_data,
  output logic                    ring_out_valid,

  // South: scan and test control
  input  logic                    tclk,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Clock branches and synchronized resets
  logic lclk_on;
  logic lclk_core;
  logic eclk_on;
  logic eclk_core;
  logic rclk_mux;
  logic l_rst_n;
  logic e_rst_n;
  logic r_rst_n;

  // Each domain's view of the other's reset, through sync_bit on the always-on branch
  logic e_rst_seen_l;
  logic l_rst_seen_e;

  // Wake sources and busy flags of the units
  logic       rx_wake;
  logic       ingress_busy;
  logic       up_wake_l;
  logic       tx_busy_l;
  logic       e_link_wake;
  logic       e_link_busy;

  // Wake control
  logic       l_wake;
  logic       l_busy;
  logic       l_core_en;
  logic       e_wake;
  logic       e_busy;
  logic       e_core_en;

  // Dispatch to dn_cdc, lclk
  logic         dn_wr_valid;
  logic         dn_wr_ready;
  logic [255:0] dn_wr_data;
  logic [7:0]   dn_wr_keep;
  logic         dn_wr_first;
  logic         dn_wr_last;
  logic [15:0]  dn_wr_seq;
  logic [1:0]   dn_wr_class;
  logic [NP_INDEX_W-1:0] dn_wr_entry;
  logic         dn_wr_abort;
  logic         dn_empty_l;

  // Completion grant toward the emulator, lclk cumulative counts
  logic [7:0]   grant_cplh_limit;
  logic [11:0]  grant_cpld_limit;

  // up_cdc to tx_buffer, lclk
  logic         up_rd_valid;
  logic         up_rd_ready;
  logic [255:0] up_rd_data;
  logic [7:0]   up_rd_keep;
  logic         up_rd_first;
  logic         up_rd_last;
  logic [1:0]   up_rd_class;
  logic [NP_INDEX_W-1:0] up_rd_entry;
  logic [15:0]  up_rd_hseq;
  logic         up_rd_cpl_last;
  logic         up_rd_abort;

  // Completion matching between tx_buffer and np_tracker
  logic         cpl_check_valid;
  logic [NP_INDEX_W-1:0] cpl_check_entry;
  logic [15:0]  cpl_check_hseq;
  logic         cpl_check_match;
  logic         cpl_done_valid;
  logic [NP_INDEX_W-1:0] cpl_done_entry;
  logic         cpl_done_retire;
  logic         cpl_done_cut;

  // Locally built completions from np_tracker to tx_buffer
  logic         lc_valid;
  logic         lc_ready;
  logic [95:0]  lc_header;

  // Register access from ring_node, lclk side
  logic [11:0]  cfg_retry_window;
  logic [11:0]  cfg_warn_threshold;
  logic [15:0]  cfg_tick_divide;
  logic [15:0]  cfg_completer_id;
  logic [7:0]   cfg_l_holdoff;
  logic [7:0]   cfg_e_holdoff;
  logic [15:0]  stat_rx_drops;
  logic [15:0]  stat_unmatched_drops;
  logic [15:0]  stat_cut_tlps;
  logic [15:0]  stat_crs_sent;
  logic [15:0]  stat_aborts_sent;
  logic [6:0]   stat_live_entries;
  logic [15:0]  stat_replays;
  logic [15:0]  stat_lost_messages;
  logic         event_valid;
  logic         event_ready;
  logic [NP_INDEX_W-1:0] event_entry;
  logic         ring_l_pending;
  logic         ring_e_pending;

  // Clock controllers; the OCC control chain runs through the lclk OCC first
  logic occ_chain_link;

  occ u_occ_l (
    .clk           (lclk),
    .tclk          (tclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_en       (l_core_en),
    .ctrl_scan_in  (scan_in[OCC_CHAIN]),
    .ctrl_scan_out (occ_chain_link),
    .clk_on        (lclk_on),
    .clk_core      (lclk_core)
  );

  occ u_occ_e (
    .clk           (eclk),
    .tclk          (tclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_en       (e_core_en),
    .ctrl_scan_in  (occ_chain_link),
    .ctrl_scan_out (scan_out[OCC_CHAIN]),
    .clk_on        (eclk_on),
    .clk_core      (eclk_core)
  );

  // Core chains are stitched after placement
  assign scan_out[OCC_CHAIN-1:0] = '0;

  // rclk test mux
  clock_mux u_rclk_mux (
    .clk0    (rclk),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (rclk_mux)
  );

  // Reset synchronizers
  rst_sync u_lrst_sync (
    .clk       (lclk_on),
    .test_mode (test_mode),
    .rst_in_n  (lrst_n),
    .rst_out_n (l_rst_n)
  );

  rst_sync u_erst_sync (
    .clk       (eclk_on),
    .test_mode (test_mode),
    .rst_in_n  (erst_n),
    .rst_out_n (e_rst_n)
  );

  rst_sync u_rrst_sync (
    .clk       (rclk_mux),
    .test_mode (test_mode),
    .rst_in_n  (rrst_n),
    .rst_out_n (r_rst_n)
  );

  // Reset views, high while the other domain is in reset (and during the own reset)
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_e_rst_seen_l (
    .clk   (lclk_on),
    .rst_n (l_rst_n),
    .d     (~e_rst_n),
    .q     (e_rst_seen_l)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_l_rst_seen_e (
    .clk   (eclk_on),
    .rst_n (e_rst_n),
    .d     (~l_rst_n),
    .q     (l_rst_seen_e)
  );

  // Wake and busy joins
  assign l_wake = rx_wake | up_wake_l | ring_l_pending;
  assign l_busy = ingress_busy | tx_busy_l;
  assign e_wake = e_link_wake | ring_e_pending;
  assign e_busy = e_link_busy;

  // Wake controllers
  wake_ctl u_wake_l (
    .clk        (lclk_on),
    .rst_n      (l_rst_n),
    .wake       (l_wake),
    .busy       (l_busy),
    .reset_view (e_rst_seen_l),
    .holdoff    (cfg_l_holdoff),
    .core_en    (l_core_en)
  );

  wake_ctl u_wake_e (
    .clk        (eclk_on),
    .rst_n      (e_rst_n),
    .wake       (e_wake),
    .busy       (e_busy),
    .reset_view (l_rst_seen_e),
    .holdoff    (cfg_e_holdoff),
    .core_en    (e_core_en)
  );

  // Register ring
  ring_node u_ring_node (
    .rclk                 (rclk_mux),
    .r_rst_n              (r_rst_n),
    .ring_node_id         (ring_node_id),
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
    .eclk_on              (eclk_on),
    .eclk_core            (eclk_core),
    .e_rst_n              (e_rst_n),
    .cfg_e_holdoff        (cfg_e_holdoff),
    .stat_replays         (stat_replays),
    .stat_lost_messages   (stat_lost_messages),
    .ring_e_pending       (ring_e_pending)
  );

endmodule
