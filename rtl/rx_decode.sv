// Receive decode: classification, overflow check and slot writes, one beat every cycle.
// A beat passes three register stages: A decodes the header, B prepares the credit
// thresholds and C holds the decision, after which the beat is written into the stores.
// Posted and completion payload goes into the forward ring as it arrives, and a dropped TLP
// only leaves slots behind that the ring pointer then reuses. Non-posted payload is written
// at the last beat, into the NP data slots that the tracker offers in that cycle.
module rx_decode
  import sra_pkg::*;
(
  input  logic          lclk_core,
  input  logic          l_rst_n,

  // Registered beat from rx_front
  input  logic          rx_wake,
  input  logic [255:0]  beat_data,
  input  logic          beat_user,
  input  logic          beat_last,

  // Free counts and takes, credit_ctl
  input  logic [7:0]    free_ph,
  input  logic [9:0]    free_pd,
  input  logic [6:0]    free_nph,
  input  logic [6:0]    free_npd,
  input  logic [6:0]    free_cplh,
  input  logic [7:0]    free_cpld,
  output logic          take_ph,
  output logic [8:0]    take_pd,
  output logic          take_nph,
  output logic [1:0]    take_npd,
  output logic          take_cplh,
  output logic [8:0]    take_cpld,
  output logic          drop_valid,
  output logic [1:0]    drop_class,
  output logic [8:0]    drop_data,
  output logic          drop_taken,

  // Tracker allocation
  input  logic          np_entry_avail,
  input  logic [1:0]    np_slot_avail,
  input  logic [5:0]    np_slot_a,
  input  logic [5:0]    np_slot_b,
  output logic          np_alloc_valid,
  output logic [127:0]  np_alloc_header,
  output logic          np_alloc_config,
  output logic [8:0]    np_alloc_fwd_pos,
  output logic [1:0]    np_alloc_slots,

  // Store writes, one row address and data word per data macro
  output logic [3:0]    ds_wr_en,
  output logic [31:0]   ds_wr_row,
  output logic [511:0]  ds_wr_data,
  output logic          fhs_wr_en,
  output logic [7:0]    fhs_wr_row,
  output logic [127:0]  fhs_wr_data,

  // Toward dispatch
  output logic [8:0]    fwd_wr_pos,

  // Completions for read_table, at the last beat
  output logic                  host_cpl_valid,
  output logic [READ_KEY_W-1:0] host_cpl_key,
  output logic                  host_cpl_stored,
  output logic                  host_cpl_last,
  output logic [8:0]            host_cpl_data,

  output logic [15:0]   stat_rx_drops,
  output logic          decode_busy
);

  // Class code of a TLP that is not stored
  localparam logic [1:0] CLASS_DROP = 2'd3;

  // Last forward ring row and first NP row
  localparam logic [7:0] FWD_LAST_ROW = 8'(FWD_SLOTS / 4 - 1);
  localparam logic [3:0] NP_ROW_BASE = 4'(NP_SLOT_BASE / 64);

  // ---------------------------------------------------------------------------------------
  // Stage A: header decode

  logic         in_tlp;
  logic         sop;
  logic [2:0]   fmt;
  logic [4:0]   typ;
  logic [9:0]   len;
  logic [1:0]   decoded_class;
  logic [8:0]   decoded_need;

  assign sop = !in_tlp;
  assign fmt = beat_data[31:29];
  assign typ = beat_data[28:24];
  assign len = beat_data[9:0];

  always_comb begin
    decoded_class = CLASS_DROP;
    if (!fmt[2]) begin
      if (typ[4:3] == 2'b10) begin
        decoded_class = fmt[0] ? CLASS_POSTED : CLASS_DROP;
      end else begin
        case (typ)
          5'b00000: decoded_class = fmt[1] ? CLASS_POSTED : CLASS_NONPOSTED;
          5'b00001: decoded_class = fmt[1] ? CLASS_DROP : CLASS_NONPOSTED;
          5'b00010, 5'b00100, 5'b00101: decoded_class = fmt[0] ? CLASS_DROP : CLASS_NONPOSTED;
          5'b01010, 5'b01011: decoded_class = fmt[0] ? CLASS_DROP : CLASS_COMPLETION;
          5'b01100, 5'b01101, 5'b01110: decoded_class = fmt[1] ? CLASS_NONPOSTED : CLASS_DROP;
          default: decoded_class = CLASS_DROP;
        endcase
      end
    end
  end

  // A non-posted request carries at most 8 DW, two NP data slots. A longer one is dropped
  // like an overflow, so that its credits go back to the controller.
  logic decoded_oversize;

  assign decoded_oversize = decoded_class == CLASS_NONPOSTED && fmt[1] && (len > 10'd8 || len == 10'd0);

  // Data credits, with a Length of zero meaning 1,024 DW
  assign decoded_need = fmt[1] ? ({len == 10'd0, len[9:2]} + 9'(len[1:0] != 2'd0)) : 9'd0;

  logic         a_valid;
  logic         a_sop;
  logic         a_last;
  logic         a_user;
  logic [255:0] a_data;
  logic [1:0]   a_class;
  logic         a_hdr4;
  logic [8:0]   a_need;
  logic         a_config;
  logic         a_oversize;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      in_tlp <= 1'b0;
      a_valid <= 1'b0;
      a_class <= CLASS_DROP;
    end else begin
      a_valid <= rx_wake;
      if (rx_wake) begin
        in_tlp <= !beat_last;
      end
      if (rx_wake && sop) begin
        a_class <= decoded_class;
      end
    end
  end

  always_ff @(posedge lclk_core) begin
    if (rx_wake) begin
      a_sop <= sop;
      a_last <= beat_last;
      a_user <= beat_user;
      a_data <= beat_data;
    end
    if (rx_wake && sop) begin
      a_hdr4 <= fmt[0];
      a_need <= decoded_need;
      a_config <= typ[4:1] == 4'b0010;
      a_oversize <= decoded_oversize;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Stage B: credit thresholds
  //
  // A take reaches the free counts two cycles after it is registered, so a header must fit
  // beside the takes of the two headers ahead of it. The take of the header just ahead is
  // decided in the cycle that prepares these sums, so both are prepared and stage C picks
  // one with that decision.

  logic         b_valid;
  logic         b_sop;
  logic         b_last;
  logic         b_user;
  logic [255:0] b_data;
  logic [1:0]   b_class;
  logic         b_hdr4;
  logic [8:0]   b_need;
  logic         b_config;
  logic         b_oversize;

  logic         a_head;
  logic         a_posted;
  logic         a_np;
  logic         a_cpl;
  logic         b_head;
  logic         b_posted;
  logic         b_np;
  logic         b_cpl;

  assign a_head = a_valid && a_sop;
  assign a_posted = a_head && a_class == CLASS_POSTED;
  assign a_np = a_head && a_class == CLASS_NONPOSTED;
  assign a_cpl = a_head && a_class == CLASS_COMPLETION;
  assign b_head = b_valid && b_sop;
  assign b_posted = b_head && b_class == CLASS_POSTED;
  assign b_np = b_head && b_class == CLASS_NONPOSTED;
  assign b_cpl = b_head && b_class == CLASS_COMPLETION;

  logic [1:0]   th_ph_alone;
  logic [1:0]   th_ph_after;
  logic [9:0]   th_pd_alone;
  logic [9:0]   th_pd_after;
  logic [1:0]   th_nph_alone;
  logic [1:0]   th_nph_after;
  logic [2:0]   th_npd_alone;
  logic [2:0]   th_npd_after;
  logic [1:0]   th_cplh_alone;
  logic [1:0]   th_cplh_after;
  logic [9:0]   th_cpld_alone;
  logic [9:0]   th_cpld_after;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (a_valid) begin
      b_sop <= a_sop;
      b_last <= a_last;
      b_user <= a_user;
      b_data <= a_data;
      b_class <= a_class;
      b_hdr4 <= a_hdr4;
      b_need <= a_need;
      b_config <= a_config;
      b_oversize <= a_oversize;
    end
    th_ph_alone <= 2'(a_posted) + 2'(take_ph);
    th_ph_after <= 2'(a_posted) + 2'(take_ph) + 2'(b_posted);
    th_pd_alone <= (a_posted ? 10'(a_need) : 10'd0) + 10'(take_pd);
    th_pd_after <= (a_posted ? 10'(a_need) : 10'd0) + 10'(take_pd)
                 + (b_posted ? 10'(b_need) : 10'd0);
    th_nph_alone <= 2'(a_np) + 2'(take_nph);
    th_nph_after <= 2'(a_np) + 2'(take_nph) + 2'(b_np);
    th_npd_alone <= (a_np ? 3'(a_need[1:0]) : 3'd0) + 3'(take_npd);
    th_npd_after <= (a_np ? 3'(a_need[1:0]) : 3'd0) + 3'(take_npd)
                  + (b_np ? 3'(b_need[1:0]) : 3'd0);
    th_cplh_alone <= 2'(a_cpl) + 2'(take_cplh);
    th_cplh_after <= 2'(a_cpl) + 2'(take_cplh) + 2'(b_cpl);
    th_cpld_alone <= (a_cpl ? 10'(a_need) : 10'd0) + 10'(take_cpld);
    th_cpld_after <= (a_cpl ? 10'(a_need) : 10'd0) + 10'(take_cpld)
                   + (b_cpl ? 10'(b_need) : 10'd0);
  end

  // ---------------------------------------------------------------------------------------
  // Stage C: overflow decision

  logic         c_valid;
  logic         c_sop;
  logic         c_last;
  logic         c_user;
  logic [255:0] c_data;
  logic [1:0]   c_class;
  logic         c_hdr4;
  logic [8:0]   c_need;
  logic         c_config;
  logic         c_ok;
  logic         c_take;

  logic         fits_ph;
  logic         fits_pd;
  logic         fits_nph;
  logic         fits_npd;
  logic         fits_cplh;
  logic         fits_cpld;
  logic         fits;

  assign fits_ph = c_take ? free_ph >= 8'(th_ph_after) : free_ph >= 8'(th_ph_alone);
  assign fits_pd = c_take ? free_pd >= th_pd_after : free_pd >= th_pd_alone;
  assign fits_nph = c_take ? free_nph >= 7'(th_nph_after) : free_nph >= 7'(th_nph_alone);
  assign fits_npd = c_take ? free_npd >= 7'(th_npd_after) : free_npd >= 7'(th_npd_alone);
  assign fits_cplh = c_take ? free_cplh >= 7'(th_cplh_after) : free_cplh >= 7'(th_cplh_alone);
  assign fits_cpld = c_take ? 10'(free_cpld) >= th_cpld_after : 10'(free_cpld) >= th_cpld_alone;
  assign fits = fits_ph && fits_pd && fits_nph && fits_npd && fits_cplh && fits_cpld
             && b_class != CLASS_DROP && !b_oversize;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      c_valid <= 1'b0;
      c_ok <= 1'b0;
      c_take <= 1'b0;
      take_ph <= 1'b0;
      take_pd <= '0;
      take_nph <= 1'b0;
      take_npd <= '0;
      take_cplh <= 1'b0;
      take_cpld <= '0;
    end else begin
      c_valid <= b_valid;
      if (b_head) begin
        c_ok <= fits;
      end
      c_take <= b_head && fits;
      take_ph <= b_posted && fits;
      take_pd <= (b_posted && fits) ? b_need : 9'd0;
      take_nph <= b_np && fits;
      take_npd <= (b_np && fits) ? b_need[1:0] : 2'd0;
      take_cplh <= b_cpl && fits;
      take_cpld <= (b_cpl && fits) ? b_need : 9'd0;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (b_valid) begin
      c_sop <= b_sop;
      c_last <= b_last;
      c_user <= b_user;
      c_data <= b_data;
      c_class <= b_class;
      c_hdr4 <= b_hdr4;
      c_need <= b_need;
      c_config <= b_config;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Store writes, from stage C

  logic [31:0]  lane [8];
  logic         hdr3;
  logic         forward_beat;
  logic         np_last_beat;
  logic [127:0] slot_x;
  logic [127:0] slot_y;
  logic [127:0] slot_z;
  logic [127:0] header;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign lane[i] = c_data[32*i +: 32];
  end

  assign hdr3 = !c_hdr4;
  assign forward_beat = c_valid && c_ok
                     && (c_class == CLASS_POSTED || c_class == CLASS_COMPLETION);
  assign np_last_beat = c_valid && c_ok && c_last && c_class == CLASS_NONPOSTED;

  // Payload DW0 starts a slot, so a 3 DW header shifts the payload down by one DW
  logic [31:0] carry_dw;

  assign slot_x = hdr3 ? {lane[2], lane[1], lane[0], carry_dw} : {lane[3], lane[2], lane[1], lane[0]};
  assign slot_y = hdr3 ? {lane[6], lane[5], lane[4], lane[3]} : {lane[7], lane[6], lane[5], lane[4]};
  assign slot_z = {96'd0, lane[7]};
  assign header = {hdr3 ? 32'd0 : lane[3], lane[2], lane[1], lane[0]};

  always_ff @(posedge lclk_core) begin
    if (c_valid) begin
      carry_dw <= lane[7];
    end
  end

  // Forward slots of this beat: Y alone on the first beat, X and Y after it, and on the
  // last beat of a 3 DW header also Z
  logic [8:0]   remaining;
  logic [8:0]   remaining_now;
  logic [1:0]   offered;
  logic [1:0]   slot_count;

  assign remaining_now = c_sop ? c_need : remaining;
  assign offered = (c_sop ? 2'd1 : 2'd2) + 2'(hdr3 && c_last);

  always_comb begin
    if (remaining_now >= 9'(offered)) begin
      slot_count = offered;
    end else begin
      slot_count = remaining_now[1:0];
    end
  end

  // Forward ring pointer, kept as row and macro
  logic [7:0]   ring_row;
  logic [7:0]   ring_row_next;
  logic [1:0]   ring_col;
  logic [7:0]   start_row;
  logic [7:0]   start_row_next;
  logic [1:0]   start_col;
  logic [2:0]   col_sum;
  logic [7:0]   row_after;
  logic [7:0]   row_after_next;

  assign col_sum = 3'(ring_col) + 3'(slot_count);
  assign row_after = col_sum[2] ? ring_row_next : ring_row;
  assign row_after_next = col_sum[2] ? ((ring_row_next == FWD_LAST_ROW) ? 8'd0 : ring_row_next + 8'd1)
                                     : ring_row_next;

  // Header and payload held for the last beat of a non-posted request
  logic [127:0] header_hold;
  logic [127:0] np_first_slot;

  always_ff @(posedge lclk_core) begin
    if (c_valid && c_sop && c_class == CLASS_NONPOSTED) begin
      header_hold <= header;
      np_first_slot <= slot_y;
    end
  end

  // Non-posted allocation. The tracker offers np_slot_a from even and np_slot_b from odd
  // slots, so the two slots of a request always lie in different macros.
  logic         np_fire;
  logic [127:0] np_data_a;
  logic [127:0] np_data_b;

  assign np_fire = np_last_beat && !c_user && np_entry_avail && np_slot_avail >= c_need[1:0];
  assign np_data_a = c_sop ? slot_y : np_first_slot;
  assign np_data_b = c_sop ? slot_z : slot_x;

  assign np_alloc_valid = np_fire;
  assign np_alloc_header = c_sop ? header : header_hold;
  assign np_alloc_config = c_config;
  assign np_alloc_fwd_pos = fwd_wr_pos;
  assign np_alloc_slots = c_need[1:0];

  // Per-macro write steering. The slots of one beat are consecutive ring slots or the NP
  // slots of one request, which never share a macro.
  logic [3:0]   fwd_hit;
  logic [3:0]   np_a_hit;
  logic [3:0]   np_b_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] k;
      k = 2'(m) - ring_col;
      fwd_hit[m] = forward_beat && k < slot_count;
      np_a_hit[m] = np_last_beat && c_need[1:0] != 2'd0 && np_slot_a[1:0] == 2'(m);
      np_b_hit[m] = np_last_beat && c_need[1:0] == 2'd2 && np_slot_b[1:0] == 2'(m);

      ds_wr_en[m] = fwd_hit[m] || ((np_a_hit[m] || np_b_hit[m]) && np_fire);

      if (c_class == CLASS_NONPOSTED) begin
        ds_wr_row[8*m +: 8] = np_a_hit[m] ? {NP_ROW_BASE, np_slot_a[5:2]}
                                           : {NP_ROW_BASE, np_slot_b[5:2]};
        ds_wr_data[128*m +: 128] = np_a_hit[m] ? np_data_a : np_data_b;
      end else begin
        ds_wr_row[8*m +: 8] = (2'(m) >= ring_col) ? ring_row : ring_row_next;
        case (k)
          2'd0: ds_wr_data[128*m +: 128] = c_sop ? slot_y : slot_x;
          2'd1: ds_wr_data[128*m +: 128] = c_sop ? slot_z : slot_y;
          default: ds_wr_data[128*m +: 128] = slot_z;
        endcase
      end
    end
  end

  // Checks are off while l_rst_n is low, or still unknown in a four-state run
  a_np_slots_apart: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    np_fire && c_need[1:0] == 2'd2 |-> np_slot_a[1:0] != np_slot_b[1:0]);

  // Forward header rows, written at the first beat and kept when the TLP commits
  logic forward_commit;

  assign fhs_wr_en = forward_beat && c_sop;
  assign fhs_wr_row = fwd_wr_pos[7:0];
  assign fhs_wr_data = header;
  assign forward_commit = forward_beat && c_last && !c_user;

  // Pointers and commit
  logic stored;

  assign stored = forward_commit || np_fire;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      ring_row <= 8'd0;
      ring_row_next <= 8'd1;
      ring_col <= 2'd0;
      fwd_wr_pos <= 9'd0;
      drop_valid <= 1'b0;
      stat_rx_drops <= 16'd0;
    end else begin
      if (forward_beat) begin
        if (c_last && c_user) begin
          if (!c_sop) begin
            ring_row <= start_row;
            ring_row_next <= start_row_next;
            ring_col <= start_col;
          end
        end else begin
          ring_row <= row_after;
          ring_row_next <= row_after_next;
          ring_col <= col_sum[1:0];
        end
      end
      if (forward_commit) begin
        fwd_wr_pos <= fwd_wr_pos + 9'd1;
      end
      drop_valid <= c_valid && c_last && !stored;
      if (c_valid && c_last && !stored) begin
        stat_rx_drops <= stat_rx_drops + 16'd1;
      end
    end
  end

  always_ff @(posedge lclk_core) begin
    if (c_valid && c_sop) begin
      start_row <= ring_row;
      start_row_next <= ring_row_next;
      start_col <= ring_col;
    end
    if (c_valid) begin
      remaining <= remaining_now - 9'(slot_count);
    end
    if (c_valid && c_last) begin
      drop_class <= c_class;
      drop_data <= c_need;
      drop_taken <= c_ok;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Completions for read_table
  //
  // The key is the Requester ID and the 10-bit Tag. A completion is the last of its request
  // when it has no data, its status is not successful, or its Byte Count (0 for 4,096) is
  // covered by its own Length (0 for 1,024 DW) less Lower Address[1:0].

  logic [READ_KEY_W-1:0] cpl_key_now;
  logic [READ_KEY_W-1:0] cpl_key_hold;
  logic                  cpl_last_now;
  logic                  cpl_last_hold;
  logic [12:0]           cpl_reach;
  logic [12:0]           cpl_bytes;

  assign cpl_key_now = {lane[2][31:16], lane[0][23], lane[0][19], lane[2][15:8]};
  assign cpl_reach = {lane[1][11:0] == 12'd0, lane[1][11:0]} + 13'(lane[2][1:0]);
  assign cpl_bytes = {lane[0][9:0] == 10'd0, lane[0][9:0], 2'b00};
  assign cpl_last_now = !lane[0][30] || lane[1][15:13] != CPL_SC || cpl_reach <= cpl_bytes;

  always_ff @(posedge lclk_core) begin
    if (c_valid && c_sop && c_class == CLASS_COMPLETION) begin
      cpl_key_hold <= cpl_key_now;
      cpl_last_hold <= cpl_last_now;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      host_cpl_valid <= 1'b0;
    end else begin
      host_cpl_valid <= c_valid && c_last && c_class == CLASS_COMPLETION;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (c_valid && c_last) begin
      host_cpl_key <= c_sop ? cpl_key_now : cpl_key_hold;
      host_cpl_last <= c_sop ? cpl_last_now : cpl_last_hold;
      host_cpl_stored <= forward_commit;
      host_cpl_data <= c_need;
    end
  end

  assign decode_busy = a_valid || b_valid || c_valid || drop_valid || host_cpl_valid;

endmodule
