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

  // lclk reset flag taken by dn_link: its eclk toggle and the toggle synchronized into lclk
  logic         flag_toggle;
  logic         flag_toggle_l;

  // Completion grant toward the emulator, lclk cumulative counts
  logic [7:0]   grant_cplh_limit;
  logic [11:0]  grant_cpld_limit;

  // Emulator requests that emu_dn_ack covers, eclk, and the credits of those lost, lclk
  logic         up_read_valid;
  logic [9:0]   up_read_length;
  logic [7:0]   lost_cplh;
  logic [11:0]  lost_cpld;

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

  // Signals inside the parts
  logic [255:0] beat_data;
  logic beat_user;
  logic beat_last;
  logic [7:0] free_ph;
  logic [9:0] free_pd;
  logic [6:0] free_nph;
  logic [6:0] free_npd;
  logic [6:0] free_cplh;
  logic [7:0] free_cpld;
  logic take_ph;
  logic [8:0] take_pd;
  logic take_nph;
  logic [1:0] take_npd;
  logic take_cplh;
  logic [8:0] take_cpld;
  logic drop_valid;
  logic [1:0] drop_class;
  logic [8:0] drop_data;
  logic drop_taken;
  logic np_entry_avail;
  logic [1:0] np_slot_avail;
  logic [5:0] np_slot_a;
  logic [5:0] np_slot_b;
  logic np_alloc_valid;
  logic [127:0] np_alloc_header;
  logic np_alloc_config;
  logic [8:0] np_alloc_fwd_pos;
  logic [1:0] np_alloc_slots;
  logic [3:0] ds_wr_en;
  logic [31:0] ds_wr_row;
  logic [511:0] ds_wr_data;
  logic fhs_wr_en;
  logic [7:0] fhs_wr_row;
  logic [127:0] fhs_wr_data;
  logic [8:0] fwd_wr_pos;
  logic decode_busy;
  logic [3:0] ds_rd_req;
  logic [31:0] ds_rd_row;
  logic [3:0] ds_rd_grant;
  logic [1:0] ds_sel_lo;
  logic [1:0] ds_sel_hi;
  logic [127:0] ds_rd_lo;
  logic [127:0] ds_rd_hi;
  logic fhs_rd_req;
  logic [7:0] fhs_rd_row;
  logic fhs_rd_grant;
  logic [127:0] fhs_rd_data;
  logic np_head_valid;
  logic [NP_INDEX_W-1:0] np_head_entry;
  logic [8:0] np_head_fwd_pos;
  logic [1:0] np_head_slots;
  logic [5:0] np_head_slot_a;
  logic [5:0] np_head_slot_b;
  logic np_claim;
  logic np_rd_valid;
  logic np_rd_done;
  logic [127:0] np_rd_header;
  logic np_sent;
  logic [15:0] np_sent_seq;
  logic np_unclaim;
  logic [1:0] np_slot_release;
  logic [1:0] np_retire_count;
  logic cpl_check_final;
  logic tracker_busy;
  logic dn_wr_room2;
  logic rd_rel_ph;
  logic [2:0] rd_rel_pd;
  logic rd_rel_cplh;
  logic [2:0] rd_rel_cpld;
  logic [1:0] rd_rel_npd;
  logic cut_valid;
  logic [1:0] cut_class;
  logic [8:0] cut_data;
  logic credit_busy;
  logic ingress_path_busy;
  logic dn_busy_l;
  logic dn_rd_valid;
  logic dn_rd_ready;
  logic [255:0] dn_rd_data;
  logic [7:0] dn_rd_keep;
  logic dn_rd_first;
  logic dn_rd_last;
  logic [15:0] dn_rd_seq;
  logic [1:0] dn_rd_class;
  logic [NP_INDEX_W-1:0] dn_rd_entry;
  logic dn_rd_abort;
  logic dn_rd_open;
  logic dn_wake_e;
  logic dn_busy_e;
  logic [15:0] up_ack;
  logic restart_valid;
  logic [15:0] restart_seq;
  logic [7:0] restart_count;
  logic dn_link_busy;
  logic up_wr_valid;
  logic up_wr_ready;
  logic [255:0] up_wr_data;
  logic [7:0] up_wr_keep;
  logic up_wr_first;
  logic up_wr_last;
  logic [1:0] up_wr_class;
  logic [NP_INDEX_W-1:0] up_wr_entry;
  logic [15:0] up_wr_hseq;
  logic up_wr_cpl_last;
  logic up_wr_open;
  logic up_busy_e;
  logic up_busy_l;
  logic out_beat_valid;
  logic [255:0] out_beat_data;
  logic [7:0] out_beat_keep;
  logic out_beat_last;
  logic out_beat_sent;
  logic out_np_credit;
  logic tx_buffer_busy;
  logic up_rd_flush;
  logic request_head_valid;
  logic [READ_KEY_W-1:0] request_head_key;
  logic [9:0] request_head_length;
  logic request_start;
  logic request_sent;
  logic request_drop;
  logic request_may_start;
  logic request_checking;
  logic host_cpl_valid;
  logic [READ_KEY_W-1:0] host_cpl_key;
  logic host_cpl_stored;
  logic host_cpl_last;
  logic [8:0] host_cpl_data;
  logic [7:0] read_rel_cplh;
  logic [9:0] read_rel_cpld;
  logic read_table_busy;

  // Receive input register
  rx_front u_rx_front (
    .lclk_on   (lclk_on),
    .l_rst_n   (l_rst_n),
    .rx_tdata  (rx_tdata),
    .rx_tuser  (rx_tuser),
    .rx_tlast  (rx_tlast),
    .rx_tvalid (rx_tvalid),
    .rx_tready (rx_tready),
    .rx_wake   (rx_wake),
    .beat_data (beat_data),
    .beat_user (beat_user),
    .beat_last (beat_last)
  );

  // Header decode and slot writes
  rx_decode u_rx_decode (
    .lclk_core        (lclk_core),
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
    .np_entry_avail   (np_entry_avail),
    .np_slot_avail    (np_slot_avail),
    .np_slot_a        (np_slot_a),
    .np_slot_b        (np_slot_b),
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

  // Data and forward header stores
  ingress_store u_ingress_store (
    .lclk_core    (lclk_core),
    .l_rst_n      (l_rst_n),
    .ds_wr_en     (ds_wr_en),
    .ds_wr_row    (ds_wr_row),
    .ds_wr_data   (ds_wr_data),
    .fhs_wr_en    (fhs_wr_en),
    .fhs_wr_row   (fhs_wr_row),
    .fhs_wr_data  (fhs_wr_data),
    .ds_rd_req    (ds_rd_req),
    .ds_rd_row    (ds_rd_row),
    .ds_rd_grant  (ds_rd_grant),
    .ds_sel_lo    (ds_sel_lo),
    .ds_sel_hi    (ds_sel_hi),
    .ds_rd_lo     (ds_rd_lo),
    .ds_rd_hi     (ds_rd_hi),
    .fhs_rd_req   (fhs_rd_req),
    .fhs_rd_row   (fhs_rd_row),
    .fhs_rd_grant (fhs_rd_grant),
    .fhs_rd_data  (fhs_rd_data)
  );

  // Non-posted tracker
  np_tracker u_np_tracker (
    .lclk_core            (lclk_core),
    .l_rst_n              (l_rst_n),
    .e_rst_seen_l         (e_rst_seen_l),
    .np_entry_avail       (np_entry_avail),
    .np_slot_avail        (np_slot_avail),
    .np_slot_a            (np_slot_a),
    .np_slot_b            (np_slot_b),
    .np_alloc_valid       (np_alloc_valid),
    .np_alloc_header      (np_alloc_header),
    .np_alloc_config      (np_alloc_config),
    .np_alloc_fwd_pos     (np_alloc_fwd_pos),
    .np_alloc_slots       (np_alloc_slots),
    .np_head_valid        (np_head_valid),
    .np_head_entry        (np_head_entry),
    .np_head_fwd_pos      (np_head_fwd_pos),
    .np_head_slots        (np_head_slots),
    .np_head_slot_a       (np_head_slot_a),
    .np_head_slot_b       (np_head_slot_b),
    .np_claim             (np_claim),
    .np_rd_valid          (np_rd_valid),
    .np_rd_done           (np_rd_done),
    .np_rd_header         (np_rd_header),
    .np_sent              (np_sent),
    .np_sent_seq          (np_sent_seq),
    .np_unclaim           (np_unclaim),
    .np_slot_release      (np_slot_release),
    .np_retire_count      (np_retire_count),
    .cpl_check_valid      (cpl_check_valid),
    .cpl_check_entry      (cpl_check_entry),
    .cpl_check_hseq       (cpl_check_hseq),
    .cpl_check_final      (cpl_check_final),
    .cpl_check_match      (cpl_check_match),
    .cpl_done_valid       (cpl_done_valid),
    .cpl_done_entry       (cpl_done_entry),
    .cpl_done_retire      (cpl_done_retire),
    .cpl_done_cut         (cpl_done_cut),
    .lc_valid             (lc_valid),
    .lc_ready             (lc_ready),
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

  // Dispatch toward the emulator
  dispatch u_dispatch (
    .lclk_core         (lclk_core),
    .l_rst_n           (l_rst_n),
    .e_rst_seen_l      (e_rst_seen_l),
    .fwd_wr_pos        (fwd_wr_pos),
    .np_head_valid     (np_head_valid),
    .np_head_entry     (np_head_entry),
    .np_head_fwd_pos   (np_head_fwd_pos),
    .np_head_slots     (np_head_slots),
    .np_head_slot_a    (np_head_slot_a),
    .np_head_slot_b    (np_head_slot_b),
    .np_claim          (np_claim),
    .np_rd_valid       (np_rd_valid),
    .np_rd_done        (np_rd_done),
    .np_rd_header      (np_rd_header),
    .np_sent           (np_sent),
    .np_sent_seq       (np_sent_seq),
    .np_unclaim        (np_unclaim),
    .ds_rd_req         (ds_rd_req),
    .ds_rd_row         (ds_rd_row),
    .ds_rd_grant       (ds_rd_grant),
    .ds_sel_lo         (ds_sel_lo),
    .ds_sel_hi         (ds_sel_hi),
    .ds_rd_lo          (ds_rd_lo),
    .ds_rd_hi          (ds_rd_hi),
    .fhs_rd_req        (fhs_rd_req),
    .fhs_rd_row        (fhs_rd_row),
    .fhs_rd_grant      (fhs_rd_grant),
    .fhs_rd_data       (fhs_rd_data),
    .dn_wr_valid       (dn_wr_valid),
    .dn_wr_ready       (dn_wr_ready),
    .dn_wr_room2       (dn_wr_room2),
    .dn_wr_data        (dn_wr_data),
    .dn_wr_keep        (dn_wr_keep),
    .dn_wr_first       (dn_wr_first),
    .dn_wr_last        (dn_wr_last),
    .dn_wr_seq         (dn_wr_seq),
    .dn_wr_class       (dn_wr_class),
    .dn_wr_entry       (dn_wr_entry),
    .dn_wr_abort       (dn_wr_abort),
    .flag_toggle_l     (flag_toggle_l),
    .rd_rel_ph         (rd_rel_ph),
    .rd_rel_pd         (rd_rel_pd),
    .rd_rel_cplh       (rd_rel_cplh),
    .rd_rel_cpld       (rd_rel_cpld),
    .rd_rel_npd        (rd_rel_npd),
    .cut_valid         (cut_valid),
    .cut_class         (cut_class),
    .cut_data          (cut_data),
    .stat_cut_tlps     (stat_cut_tlps),
    .decode_busy       (decode_busy),
    .credit_busy       (credit_busy),
    .ingress_path_busy (ingress_path_busy)
  );

  // Credit counters
  credit_ctl u_credit_ctl (
    .lclk_core        (lclk_core),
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
    .rd_rel_ph        (rd_rel_ph),
    .rd_rel_pd        (rd_rel_pd),
    .rd_rel_cplh      (rd_rel_cplh),
    .rd_rel_cpld      (rd_rel_cpld),
    .rd_rel_npd       (rd_rel_npd),
    .cut_valid        (cut_valid),
    .cut_class        (cut_class),
    .cut_data         (cut_data),
    .np_retire_count  (np_retire_count),
    .np_slot_release  (np_slot_release),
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

  // Downstream FIFO
  dn_cdc u_dn_cdc (
    .lclk_core         (lclk_core),
    .l_rst_n           (l_rst_n),
    .e_rst_seen_l      (e_rst_seen_l),
    .dn_wr_valid       (dn_wr_valid),
    .dn_wr_ready       (dn_wr_ready),
    .dn_wr_data        (dn_wr_data),
    .dn_wr_keep        (dn_wr_keep),
    .dn_wr_first       (dn_wr_first),
    .dn_wr_last        (dn_wr_last),
    .dn_wr_seq         (dn_wr_seq),
    .dn_wr_class       (dn_wr_class),
    .dn_wr_entry       (dn_wr_entry),
    .dn_wr_abort       (dn_wr_abort),
    .dn_wr_room2       (dn_wr_room2),
    .dn_busy_l         (dn_busy_l),
    .grant_cplh_limit  (grant_cplh_limit),
    .grant_cpld_limit  (grant_cpld_limit),
    .lost_cplh         (lost_cplh),
    .lost_cpld         (lost_cpld),
    .eclk_core         (eclk_core),
    .eclk_on           (eclk_on),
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

  // Downstream link
  dn_link u_dn_link (
    .eclk_core     (eclk_core),
    .e_rst_n       (e_rst_n),
    .l_rst_seen_e  (l_rst_seen_e),
    .dn_rd_valid   (dn_rd_valid),
    .dn_rd_ready   (dn_rd_ready),
    .dn_rd_data    (dn_rd_data),
    .dn_rd_keep    (dn_rd_keep),
    .dn_rd_first   (dn_rd_first),
    .dn_rd_last    (dn_rd_last),
    .dn_rd_seq     (dn_rd_seq),
    .dn_rd_class   (dn_rd_class),
    .dn_rd_entry   (dn_rd_entry),
    .dn_rd_abort   (dn_rd_abort),
    .dn_rd_open    (dn_rd_open),
    .emu_dn_tdata  (emu_dn_tdata),
    .emu_dn_tkeep  (emu_dn_tkeep),
    .emu_dn_tuser  (emu_dn_tuser),
    .emu_dn_tlast  (emu_dn_tlast),
    .emu_dn_tvalid (emu_dn_tvalid),
    .emu_dn_tready (emu_dn_tready),
    .emu_dn_ack    (emu_dn_ack),
    .up_ack        (up_ack),
    .restart_valid (restart_valid),
    .restart_seq   (restart_seq),
    .restart_count (restart_count),
    .flag_toggle   (flag_toggle),
    .dn_link_busy  (dn_link_busy)
  );

  sync_bit u_flag_toggle_sync (
    .clk   (lclk_core),
    .rst_n (l_rst_n),
    .d     (flag_toggle),
    .q     (flag_toggle_l)
  );

  // Upstream link
  up_link u_up_link (
    .eclk_core          (eclk_core),
    .eclk_on            (eclk_on),
    .e_rst_n            (e_rst_n),
    .l_rst_seen_e       (l_rst_seen_e),
    .e_core_en          (e_core_en),
    .emu_up_tdata       (emu_up_tdata),
    .emu_up_tkeep       (emu_up_tkeep),
    .emu_up_tuser       (emu_up_tuser),
    .emu_up_tlast       (emu_up_tlast),
    .emu_up_tvalid      (emu_up_tvalid),
    .emu_up_tready      (emu_up_tready),
    .up_wr_valid        (up_wr_valid),
    .up_wr_ready        (up_wr_ready),
    .up_wr_data         (up_wr_data),
    .up_wr_keep         (up_wr_keep),
    .up_wr_first        (up_wr_first),
    .up_wr_last         (up_wr_last),
    .up_wr_class        (up_wr_class),
    .up_wr_entry        (up_wr_entry),
    .up_wr_hseq         (up_wr_hseq),
    .up_wr_cpl_last     (up_wr_cpl_last),
    .up_wr_open         (up_wr_open),
    .up_read_valid      (up_read_valid),
    .up_read_length     (up_read_length),
    .dn_rd_open         (dn_rd_open),
    .restart_valid      (restart_valid),
    .restart_seq        (restart_seq),
    .restart_count      (restart_count),
    .up_ack             (up_ack),
    .stat_replays       (stat_replays),
    .stat_lost_messages (stat_lost_messages),
    .dn_wake_e          (dn_wake_e),
    .dn_busy_e          (dn_busy_e),
    .dn_link_busy       (dn_link_busy),
    .up_busy_e          (up_busy_e),
    .e_link_wake        (e_link_wake),
    .e_link_busy        (e_link_busy)
  );

  // Upstream FIFO
  up_cdc u_up_cdc (
    .eclk_core      (eclk_core),
    .e_rst_n        (e_rst_n),
    .l_rst_seen_e   (l_rst_seen_e),
    .up_wr_valid    (up_wr_valid),
    .up_wr_ready    (up_wr_ready),
    .up_wr_data     (up_wr_data),
    .up_wr_keep     (up_wr_keep),
    .up_wr_first    (up_wr_first),
    .up_wr_last     (up_wr_last),
    .up_wr_class    (up_wr_class),
    .up_wr_entry    (up_wr_entry),
    .up_wr_hseq     (up_wr_hseq),
    .up_wr_cpl_last (up_wr_cpl_last),
    .up_wr_open     (up_wr_open),
    .up_busy_e      (up_busy_e),
    .up_read_valid  (up_read_valid),
    .up_read_length (up_read_length),
    .lclk_core      (lclk_core),
    .lclk_on        (lclk_on),
    .l_rst_n        (l_rst_n),
    .up_rd_valid    (up_rd_valid),
    .up_rd_ready    (up_rd_ready),
    .up_rd_data     (up_rd_data),
    .up_rd_keep     (up_rd_keep),
    .up_rd_first    (up_rd_first),
    .up_rd_last     (up_rd_last),
    .up_rd_class    (up_rd_class),
    .up_rd_entry    (up_rd_entry),
    .up_rd_hseq     (up_rd_hseq),
    .up_rd_cpl_last (up_rd_cpl_last),
    .up_rd_abort    (up_rd_abort),
    .up_rd_flush    (up_rd_flush),
    .up_wake_l      (up_wake_l),
    .up_busy_l      (up_busy_l),
    .lost_cplh      (lost_cplh),
    .lost_cpld      (lost_cpld)
  );

  // Transmit buffer
  tx_buffer u_tx_buffer (
    .lclk_core       (lclk_core),
    .l_rst_n         (l_rst_n),
    .up_rd_valid     (up_rd_valid),
    .up_rd_ready     (up_rd_ready),
    .up_rd_data      (up_rd_data),
    .up_rd_keep      (up_rd_keep),
    .up_rd_first     (up_rd_first),
    .up_rd_last      (up_rd_last),
    .up_rd_class     (up_rd_class),
    .up_rd_entry     (up_rd_entry),
    .up_rd_hseq      (up_rd_hseq),
    .up_rd_cpl_last  (up_rd_cpl_last),
    .up_rd_abort     (up_rd_abort),
    .up_rd_flush     (up_rd_flush),
    .cpl_check_valid (cpl_check_valid),
    .cpl_check_entry (cpl_check_entry),
    .cpl_check_hseq  (cpl_check_hseq),
    .cpl_check_final (cpl_check_final),
    .cpl_check_match (cpl_check_match),
    .cpl_done_valid  (cpl_done_valid),
    .cpl_done_entry  (cpl_done_entry),
    .cpl_done_retire (cpl_done_retire),
    .cpl_done_cut    (cpl_done_cut),
    .lc_valid        (lc_valid),
    .lc_ready        (lc_ready),
    .lc_header       (lc_header),
    .out_beat_valid  (out_beat_valid),
    .out_beat_data   (out_beat_data),
    .out_beat_keep   (out_beat_keep),
    .out_beat_last   (out_beat_last),
    .out_beat_sent   (out_beat_sent),
    .out_np_credit   (out_np_credit),
    .request_head_valid (request_head_valid),
    .request_head_key (request_head_key),
    .request_head_length (request_head_length),
    .request_start   (request_start),
    .request_sent    (request_sent),
    .request_drop    (request_drop),
    .request_may_start (request_may_start),
    .request_checking  (request_checking),
    .busy            (tx_buffer_busy)
  );

  // Emulator reads at the host
  read_table u_read_table (
    .lclk_core           (lclk_core),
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
    .busy                (read_table_busy)
  );

  // Transmit output stage
  tx_out u_tx_out (
    .lclk_core      (lclk_core),
    .l_rst_n        (l_rst_n),
    .out_beat_valid (out_beat_valid),
    .out_beat_data  (out_beat_data),
    .out_beat_keep  (out_beat_keep),
    .out_beat_last  (out_beat_last),
    .out_beat_sent  (out_beat_sent),
    .out_np_credit  (out_np_credit),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .tx_np_credit   (tx_np_credit)
  );

  // Busy flags of the parts
  assign ingress_busy = ingress_path_busy | tracker_busy;
  assign tx_busy_l = tx_buffer_busy | dn_busy_l | up_busy_l | read_table_busy;

endmodule
