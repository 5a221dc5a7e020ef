// Dispatch: reads stored TLPs back in arrival order and writes them into dn_cdc as messages.
// A fetch stage reads the next header, from the forward header store or as a claimed
// non-posted request, while a send stage writes the current message word by word. The send
// stage reads the message's data slots out of order, one from every macro that holds a slot
// of the next four and is not being written, and pairs them in order at the output.
module dispatch
  import sra_pkg::*;
(
  input  logic          lclk_core,
  input  logic          l_rst_n,
  input  logic          e_rst_seen_l,

  // Forward ring, from rx_decode
  input  logic [8:0]    fwd_wr_pos,

  // Tracker
  input  logic          np_head_valid,
  input  logic [5:0]    np_head_entry,
  input  logic [8:0]    np_head_fwd_pos,
  input  logic [1:0]    np_head_slots,
  input  logic [5:0]    np_head_slot_a,
  input  logic [5:0]    np_head_slot_b,
  output logic          np_claim,
  output logic          np_rd_valid,
  input  logic          np_rd_done,
  input  logic [127:0]  np_rd_header,
  output logic          np_sent,
  output logic [15:0]   np_sent_seq,
  output logic          np_unclaim,

  // Store reads
  output logic [3:0]    ds_rd_req,
  output logic [31:0]   ds_rd_row,
  input  logic [3:0]    ds_rd_grant,
  output logic [1:0]    ds_sel_lo,
  output logic [1:0]    ds_sel_hi,
  input  logic [127:0]  ds_rd_lo,
  input  logic [127:0]  ds_rd_hi,
  output logic          fhs_rd_req,
  output logic [7:0]    fhs_rd_row,
  input  logic          fhs_rd_grant,
  input  logic [127:0]  fhs_rd_data,

  // Message words into dn_cdc
  output logic          dn_wr_valid,
  input  logic          dn_wr_ready,
  input  logic          dn_wr_room2,
  output logic [255:0]  dn_wr_data,
  output logic [7:0]    dn_wr_keep,
  output logic          dn_wr_first,
  output logic          dn_wr_last,
  output logic [15:0]   dn_wr_seq,
  output logic [1:0]    dn_wr_class,
  output logic [5:0]    dn_wr_entry,
  output logic          dn_wr_abort,

  // lclk reset flag taken by dn_link, synchronized toggle
  input  logic          flag_toggle_l,

  // Credit releases, to credit_ctl
  output logic          rd_rel_ph,
  output logic [2:0]    rd_rel_pd,
  output logic          rd_rel_cplh,
  output logic [2:0]    rd_rel_cpld,
  output logic [1:0]    rd_rel_npd,
  output logic          cut_valid,
  output logic [1:0]    cut_class,
  output logic [8:0]    cut_data,

  output logic [15:0]   stat_cut_tlps,
  input  logic          decode_busy,
  input  logic          credit_busy,
  output logic          ingress_path_busy
);

  localparam logic [7:0] OPCODE_RESTART = 8'd1;
  localparam logic [7:0] FWD_LAST_ROW = 8'(FWD_SLOTS / 4 - 1);
  localparam logic [3:0] NP_ROW_BASE = 4'(NP_SLOT_BASE / 64);

  // Output register handshake
  logic out_free;
  logic out_fire;
  logic out_done;

  assign out_free = !dn_wr_valid || dn_wr_ready;
  assign out_fire = dn_wr_valid && dn_wr_ready;
  assign out_done = out_fire && dn_wr_last;

  // Payload shape from header DW0: slot count and DW enables of the last slot
  function automatic logic [8:0] slot_count(input logic has_data, input logic [9:0] len);
    if (!has_data) begin
      return 9'd0;
    end
    return {len == 10'd0, len[9:2]} + 9'(len[1:0] != 2'd0);
  endfunction

  function automatic logic [3:0] last_keep(input logic [1:0] len_low);
    case (len_low)
      2'd1: return 4'b0001;
      2'd2: return 4'b0011;
      2'd3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------
  // Fetch stage

  logic [8:0]   fwd_wr_seen;
  logic [8:0]   fwd_rd_pos;
  logic [7:0]   ring_row;
  logic [1:0]   ring_col;
  logic         ring_advance;
  logic         fhs_wait;
  logic         fhs_capture;
  logic         np_wait;
  logic         claim_open;
  logic         restart_due;

  logic         next_valid;
  logic         next_np;
  logic [127:0] next_header;
  logic [1:0]   next_class;
  logic [5:0]   next_entry;
  logic [8:0]   next_slots;
  logic [3:0]   next_keep;
  logic [7:0]   next_row;
  logic [1:0]   next_col;
  logic [5:0]   next_slot_a;
  logic [5:0]   next_slot_b;

  logic         send_busy;
  logic         send_header_done;
  logic         send_np;
  logic         send_take;
  logic         send_header_out;
  logic         np_cancel;
  logic         cut_now;

  logic         np_first;
  logic         np_go;
  logic         fwd_go;
  logic         fetch_idle;

  // The head request goes first when the forward ring has been read up to its position. A
  // claim waits for an idle send stage and room in dn_cdc for its whole message, so that it
  // ends in np_sent or np_unclaim within a few cycles.
  assign fetch_idle = !next_valid && !fhs_rd_req && !fhs_wait && !fhs_capture && !np_wait
                   && !claim_open && !ring_advance;
  assign np_first = np_head_valid && np_head_fwd_pos == fwd_rd_pos;
  assign np_go = fetch_idle && np_first && !send_busy && !dn_wr_valid
              && dn_wr_room2 && !restart_due && !e_rst_seen_l;
  assign fwd_go = fetch_idle && !np_first && fwd_rd_pos != fwd_wr_seen;

  assign np_claim = np_go;
  assign np_rd_valid = np_go;
  assign fhs_rd_row = fwd_rd_pos[7:0];

  // A claimed request that has not started when erst_n comes is given back
  assign np_cancel = next_valid && next_np && !send_busy && e_rst_seen_l;

  logic [8:0] header_slots;
  logic       header_cpl;

  assign header_slots = slot_count(fhs_rd_data[30], fhs_rd_data[9:0]);
  assign header_cpl = fhs_rd_data[28:25] == 4'b0101;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      fwd_wr_seen <= 9'd0;
      fwd_rd_pos <= 9'd0;
      ring_row <= 8'd0;
      ring_col <= 2'd0;
      ring_advance <= 1'b0;
      fhs_rd_req <= 1'b0;
      fhs_wait <= 1'b0;
      fhs_capture <= 1'b0;
      np_wait <= 1'b0;
      claim_open <= 1'b0;
      next_valid <= 1'b0;
      rd_rel_ph <= 1'b0;
      rd_rel_cplh <= 1'b0;
    end else begin
      fwd_wr_seen <= fwd_wr_pos;

      // Forward header: request until granted, data two cycles after the grant
      if (fwd_go) begin
        fhs_rd_req <= 1'b1;
      end else if (fhs_rd_grant) begin
        fhs_rd_req <= 1'b0;
      end
      if (fhs_rd_req && fhs_rd_grant) begin
        fwd_rd_pos <= fwd_rd_pos + 9'd1;
      end
      fhs_wait <= fhs_rd_req && fhs_rd_grant;
      fhs_capture <= fhs_wait;
      rd_rel_ph <= fhs_capture && !header_cpl;
      rd_rel_cplh <= fhs_capture && header_cpl;

      // The next TLP's data starts where this one's ends
      ring_advance <= fhs_capture;
      if (ring_advance) begin
        logic [2:0] col_sum;
        logic [8:0] row_sum;
        col_sum = 3'(ring_col) + 3'(next_slots[1:0]);
        row_sum = 9'(ring_row) + 9'(next_slots[8:2]) + 9'(col_sum[2]);
        ring_col <= col_sum[1:0];
        ring_row <= (row_sum > 9'(FWD_LAST_ROW)) ? 8'(row_sum - 9'(FWD_SLOTS / 4)) : row_sum[7:0];
      end

      // Non-posted request: claim, then its header row
      if (np_go) begin
        np_wait <= 1'b1;
        claim_open <= 1'b1;
      end else if (np_rd_done) begin
        np_wait <= 1'b0;
      end
      if (np_sent || np_unclaim) begin
        claim_open <= 1'b0;
      end

      if (fhs_capture || (np_rd_done && np_wait && !e_rst_seen_l)) begin
        next_valid <= 1'b1;
      end else if (send_header_out || np_cancel || (cut_now && !send_header_done)) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lclk_core) begin
    if (fhs_capture) begin
      next_np <= 1'b0;
      next_header <= fhs_rd_data;
      next_class <= header_cpl ? CLASS_COMPLETION : CLASS_POSTED;
      next_entry <= 6'd0;
      next_slots <= header_slots;
      next_keep <= last_keep(fhs_rd_data[1:0]);
      next_row <= ring_row;
      next_col <= ring_col;
    end
    if (np_go) begin
      next_entry <= np_head_entry;
      next_slots <= 9'(np_head_slots);
      next_slot_a <= np_head_slot_a;
      next_slot_b <= np_head_slot_b;
    end
    if (np_rd_done && np_wait) begin
      next_np <= 1'b1;
      next_header <= np_rd_header;
      next_class <= CLASS_NONPOSTED;
      next_keep <= last_keep(np_rd_header[1:0]);
    end
  end

  // ---------------------------------------------------------------------------------------
  // Send stage

  logic [1:0]   send_class;
  logic [5:0]   send_entry;
  logic [8:0]   send_slots;
  logic [8:0]   send_left;
  logic [8:0]   send_read;
  logic [3:0]   send_keep;
  logic [7:0]   q_row;
  logic [7:0]   q_row_next;
  logic [1:0]   q_col;
  logic [1:0]   macro_a;
  logic [1:0]   macro_b;
  logic [7:0]   row_a;
  logic [7:0]   row_b;
  logic         np_second;
  logic [3:0]   held;
  logic [3:0]   issued;
  logic [15:0]  seq;
  logic         send_restart;
  logic         credit_reset_mark;
  logic         mark_in_fifo;
  logic         flag_toggle_seen;
  logic         flag_held;

  // The restart goes first after a reset, and nothing starts while eclk is in reset
  assign send_take = !send_busy && !send_restart && next_valid && !restart_due && !e_rst_seen_l;

  // Slot of each macro among the next four of the message, and the one four slots on that
  // the macro reads instead when its held slot leaves in this cycle
  logic [3:0]   want;
  logic [3:0]   want_after;
  logic [7:0]   row_now [4];
  logic [7:0]   row_after [4];
  logic [1:0]   lo_macro;
  logic [1:0]   hi_macro;
  logic [7:0]   q_row_next2;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] k;
      k = 2'(m) - q_col;
      if (send_np) begin
        want[m] = (!np_second && send_slots != 9'd0 && macro_a == 2'(m))
               || (send_slots == 9'd2 && send_left != 9'd0 && macro_b == 2'(m)
                   && (np_second || macro_a != macro_b));
        want_after[m] = 1'b0;
        row_now[m] = (!np_second && macro_a == 2'(m)) ? row_a : row_b;
      end else begin
        want[m] = 9'(k) < send_left;
        want_after[m] = 9'(k) + 9'd4 < send_left;
        row_now[m] = (2'(m) >= q_col) ? q_row : q_row_next;
      end
      row_after[m] = (2'(m) >= q_col) ? q_row_next : q_row_next2;
    end
  end

  assign lo_macro = send_np ? (np_second ? macro_b : macro_a) : q_col;
  assign hi_macro = send_np ? macro_b : q_col + 2'd1;
  assign ds_sel_lo = lo_macro;
  assign ds_sel_hi = hi_macro;

  // Words of the message
  logic        header_ready;
  logic        data_ready;
  logic        send_data_out;
  logic [1:0]  consumed;

  assign header_ready = send_left == 9'd0 || held[lo_macro];
  assign data_ready = held[lo_macro] && (send_left == 9'd1 || held[hi_macro]);
  assign send_header_out = send_busy && !send_header_done && out_free && header_ready;
  assign send_data_out = send_busy && send_header_done && send_left != 9'd0 && out_free
                      && data_ready;

  always_comb begin
    if (send_header_out) begin
      consumed = (send_left != 9'd0) ? 2'd1 : 2'd0;
    end else if (send_data_out) begin
      consumed = (send_left >= 9'd2) ? 2'd2 : 2'd1;
    end else begin
      consumed = 2'd0;
    end
  end

  // Read requests
  logic [3:0] leaving;

  always_comb begin
    leaving = 4'd0;
    if (consumed != 2'd0) begin
      leaving[lo_macro] = 1'b1;
    end
    if (consumed == 2'd2) begin
      leaving[hi_macro] = 1'b1;
    end
    for (int m = 0; m < 4; m++) begin
      ds_rd_req[m] = send_busy
                  && ((want[m] && !held[m] && !issued[m]) || (leaving[m] && want_after[m]));
      ds_rd_row[8*m +: 8] = leaving[m] ? row_after[m] : row_now[m];
    end
  end

  logic [3:0] lo_keep;
  logic [3:0] hi_keep;

  assign lo_keep = (send_left == 9'd1) ? send_keep : 4'b1111;
  assign hi_keep = (send_left == 9'd2) ? send_keep : ((send_left >= 9'd3) ? 4'b1111 : 4'b0000);

  logic restart_out;
  assign restart_out = send_restart && !dn_wr_valid && !e_rst_seen_l;

  // Cut by erst_n: the forward TLP's unread slots are released once the last grants have
  // been counted, two cycles later
  logic [1:0] cut_wait;
  logic [1:0] cut_held_class;

  assign cut_now = send_busy && e_rst_seen_l;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      send_busy <= 1'b0;
      send_header_done <= 1'b0;
      send_restart <= 1'b0;
      restart_due <= 1'b1;
      credit_reset_mark <= 1'b1;
      mark_in_fifo <= 1'b0;
      flag_toggle_seen <= 1'b0;
      held <= 4'd0;
      issued <= 4'd0;
      np_second <= 1'b0;
      seq <= 16'd0;
      dn_wr_valid <= 1'b0;
      np_sent <= 1'b0;
      np_unclaim <= 1'b0;
      rd_rel_pd <= 3'd0;
      rd_rel_cpld <= 3'd0;
      rd_rel_npd <= 2'd0;
      cut_wait <= 2'd0;
      cut_valid <= 1'b0;
      stat_cut_tlps <= 16'd0;
    end else begin
      // Message start
      if (!send_busy && restart_due && !send_restart && !e_rst_seen_l && !dn_wr_valid) begin
        send_restart <= 1'b1;
      end
      if (send_take) begin
        send_busy <= 1'b1;
        send_header_done <= 1'b0;
        np_second <= 1'b0;
      end

      // Slot reads: granted, then captured at the macro pins, then consumed in order
      for (int m = 0; m < 4; m++) begin
        if (ds_rd_grant[m] && ds_rd_req[m]) begin
          issued[m] <= 1'b1;
        end else begin
          issued[m] <= 1'b0;
        end
        if (issued[m] && send_busy) begin
          held[m] <= 1'b1;
        end
      end
      if (send_header_out && consumed != 2'd0) begin
        held[lo_macro] <= 1'b0;
      end
      if (send_data_out) begin
        held[lo_macro] <= 1'b0;
        if (consumed == 2'd2) begin
          held[hi_macro] <= 1'b0;
        end
      end
      if (send_header_out) begin
        send_header_done <= 1'b1;
        if (consumed != 2'd0) begin
          np_second <= 1'b1;
        end
      end
      if (send_data_out && send_np) begin
        np_second <= 1'b1;
      end

      // Output register
      if (e_rst_seen_l) begin
        dn_wr_valid <= 1'b0;
      end else if (send_header_out || send_data_out || restart_out) begin
        dn_wr_valid <= 1'b1;
      end else if (out_fire) begin
        dn_wr_valid <= 1'b0;
      end

      // Marked restart, until dn_link holds the flag
      flag_toggle_seen <= flag_toggle_l;
      if (e_rst_seen_l || flag_held) begin
        mark_in_fifo <= 1'b0;
      end

      // A message ends when its last word is taken
      if (out_done) begin
        seq <= seq + 16'd1;
        if (send_restart) begin
          send_restart <= 1'b0;
          restart_due <= 1'b0;
          credit_reset_mark <= 1'b0;
          mark_in_fifo <= credit_reset_mark;
        end else begin
          send_busy <= 1'b0;
        end
      end
      np_sent <= out_done && !send_restart && send_np;
      rd_rel_npd <= (out_done && !send_restart && send_np) ? send_slots[1:0] : 2'd0;
      np_unclaim <= (cut_now && send_np) || np_cancel
                 || (np_rd_done && np_wait && e_rst_seen_l);

      // Data credits at the read
      rd_rel_pd <= (!send_np && send_class == CLASS_POSTED) ? 3'($countones(issued)) : 3'd0;
      rd_rel_cpld <= (!send_np && send_class == CLASS_COMPLETION) ? 3'($countones(issued)) : 3'd0;

      // erst_n: stop, give back a request, release and count a forward TLP
      if (e_rst_seen_l) begin
        restart_due <= 1'b1;
        send_restart <= 1'b0;
        held <= 4'd0;
      end

      // A marked restart that dn_link has not yet taken when erst_n flushes dn_cdc has not
      // been sent, so the mark goes on the next restart too. The reset view wins over a move
      // of the toggle in the same cycle, which the reset itself may have caused.
      if (e_rst_seen_l && mark_in_fifo) begin
        credit_reset_mark <= 1'b1;
      end

      if (cut_now) begin
        send_busy <= 1'b0;
        if (!send_np) begin
          cut_wait <= 2'd2;
        end
      end else if (cut_wait != 2'd0) begin
        cut_wait <= cut_wait - 2'd1;
      end
      cut_valid <= cut_wait == 2'd1;
      if (cut_wait == 2'd1) begin
        stat_cut_tlps <= stat_cut_tlps + 16'd1;
      end
    end
  end

  // Message fields, copied at the start
  always_ff @(posedge lclk_core) begin
    if (send_take) begin
      send_np <= next_np;
      send_class <= next_class;
      send_entry <= next_entry;
      send_slots <= next_slots;
      send_left <= next_slots;
      send_keep <= next_keep;
      q_row <= next_row;
      q_row_next <= (next_row == FWD_LAST_ROW) ? 8'd0 : next_row + 8'd1;
      q_row_next2 <= (next_row == FWD_LAST_ROW - 8'd1) ? 8'd0
                   : ((next_row == FWD_LAST_ROW) ? 8'd1 : next_row + 8'd2);
      q_col <= next_col;
      macro_a <= next_slot_a[1:0];
      macro_b <= next_slot_b[1:0];
      row_a <= {NP_ROW_BASE, next_slot_a[5:2]};
      row_b <= {NP_ROW_BASE, next_slot_b[5:2]};
      send_read <= 9'd0;
    end else begin
      send_read <= send_read + 9'($countones(issued));
      if (consumed != 2'd0) begin
        logic [2:0] col_sum;
        col_sum = 3'(q_col) + 3'(consumed);
        send_left <= send_left - 9'(consumed);
        q_col <= col_sum[1:0];
        if (col_sum[2]) begin
          q_row <= q_row_next;
          q_row_next <= q_row_next2;
          q_row_next2 <= (q_row_next2 == FWD_LAST_ROW) ? 8'd0 : q_row_next2 + 8'd1;
        end
      end
    end
    if (cut_now) begin
      cut_held_class <= send_class;
    end
    if (cut_wait == 2'd1) begin
      cut_class <= cut_held_class;
      cut_data <= send_slots - send_read;
    end
    if (out_done && send_np) begin
      np_sent_seq <= seq;
    end
  end

  // Output word
  always_ff @(posedge lclk_core) begin
    if (restart_out) begin
      dn_wr_data <= {247'd0, credit_reset_mark, OPCODE_RESTART};
      dn_wr_keep <= 8'b0000_1111;
      dn_wr_first <= 1'b1;
      dn_wr_last <= 1'b1;
      dn_wr_class <= CLASS_CONTROL;
      dn_wr_entry <= 6'd0;
    end else if (send_header_out) begin
      dn_wr_data <= {ds_rd_lo, next_header};
      dn_wr_keep <= {(send_left != 9'd0) ? lo_keep : 4'b0000, 4'b1111};
      dn_wr_first <= 1'b1;
      dn_wr_last <= send_left <= 9'd1;
      dn_wr_class <= send_class;
      dn_wr_entry <= send_entry;
    end else if (send_data_out) begin
      dn_wr_data <= {ds_rd_hi, ds_rd_lo};
      dn_wr_keep <= {hi_keep, lo_keep};
      dn_wr_first <= 1'b0;
      dn_wr_last <= send_left <= 9'd2;
    end
  end

  assign dn_wr_seq = seq;
  assign dn_wr_abort = 1'b0;

  // dn_link has taken the marked restart, and holds the flag from here on
  assign flag_held = flag_toggle_l ^ flag_toggle_seen;

  assign ingress_path_busy = decode_busy || credit_busy || send_busy || send_restart || restart_due
                          || mark_in_fifo
                          || next_valid || !fetch_idle || fwd_rd_pos != fwd_wr_seen
                          || fwd_wr_pos != fwd_wr_seen || dn_wr_valid || cut_wait != 2'd0
                          || cut_valid || np_sent || np_unclaim || rd_rel_ph || rd_rel_cplh
                          || rd_rel_pd != 3'd0 || rd_rel_cpld != 3'd0 || rd_rel_npd != 2'd0
                          || issued != 4'd0;

endmodule
