// Transmit buffer.
// Upstream TLPs from up_cdc are stored whole in u_cb0 and u_cb1: posted TLPs and completions in
// the main ring, the emulator's own non-posted requests in a small ring of their own. A TLP
// becomes visible to the read side when its last word is stored, and the read side, which
// always wins the macros, streams one TLP at a time to tx_out. At each TLP boundary it picks a
// locally built completion, then a non-posted request that may go, then the oldest main TLP.
// Each request's key and Length are kept in flops for read_table from the write of its first
// word, and a flush of up_cdc drops every request that has not started.
module tx_buffer
  import sra_pkg::*;
(
  input  logic                  lclk_core,
  input  logic                  l_rst_n,

  // From up_cdc
  input  logic                  up_rd_valid,
  output logic                  up_rd_ready,
  input  logic [255:0]          up_rd_data,
  input  logic [7:0]            up_rd_keep,
  input  logic                  up_rd_first,
  input  logic                  up_rd_last,
  input  logic [1:0]            up_rd_class,
  input  logic [NP_INDEX_W-1:0] up_rd_entry,
  input  logic [15:0]           up_rd_hseq,
  input  logic                  up_rd_cpl_last,
  input  logic                  up_rd_abort,
  input  logic                  up_rd_flush,

  // Completion matching
  output logic                  cpl_check_valid,
  output logic [NP_INDEX_W-1:0] cpl_check_entry,
  output logic [15:0]           cpl_check_hseq,
  output logic                  cpl_check_final,
  input  logic                  cpl_check_match,
  output logic                  cpl_done_valid,
  output logic [NP_INDEX_W-1:0] cpl_done_entry,
  output logic                  cpl_done_retire,
  output logic                  cpl_done_cut,

  // Local completions
  input  logic                  lc_valid,
  output logic                  lc_ready,
  input  logic [95:0]           lc_header,

  // Beats to tx_out
  output logic                  out_beat_valid,
  output logic [255:0]          out_beat_data,
  output logic [7:0]            out_beat_keep,
  output logic                  out_beat_last,
  input  logic                  out_beat_sent,
  input  logic                  out_np_credit,

  // Head request toward read_table
  output logic                  request_head_valid,
  output logic [READ_KEY_W-1:0] request_head_key,
  output logic [9:0]            request_head_length,
  output logic                  request_start,
  output logic                  request_sent,
  output logic                  request_drop,
  input  logic                  request_may_start,
  input  logic                  request_checking,

  output logic                  busy
);

  // Rows 0 to 223 are the main ring, rows 224 to 255 the non-posted ring
  localparam int MAIN_ROWS = 224;
  localparam logic [2:0] NP_BASE = 3'b111;
  localparam int MAIN_TLPS = 32;
  localparam int NP_TLPS = 16;
  localparam int LC_SLOTS = 2;

  // Beats that tx_out can hold: its output register and three skid entries
  localparam logic [2:0] OUT_BEATS = 3'd4;

  function automatic logic [8:0] main_next(input logic [8:0] pointer);
    if (pointer[7:0] == 8'(MAIN_ROWS - 1)) begin
      main_next = {~pointer[8], 8'd0};
    end else begin
      main_next = pointer + 9'd1;
    end
  endfunction

  // DWs of the last word, less one (tkeep is contiguous from bit 0)
  function automatic logic [2:0] keep_code(input logic [7:0] keep);
    keep_code = 3'd0;
    for (int d = 1; d < 8; d++) begin
      if (keep[d]) begin
        keep_code = 3'(d);
      end
    end
  endfunction

  function automatic logic [7:0] keep_mask(input logic [2:0] code);
    for (int d = 0; d < 8; d++) begin
      keep_mask[d] = 3'(d) <= code;
    end
  endfunction

  // Input register
  logic                  in_valid;
  logic [255:0]          in_data;
  logic [2:0]            in_keep_code;
  logic                  in_first;
  logic                  in_last;
  logic                  in_abort;
  logic                  in_np;
  logic                  in_cpl;
  logic                  in_cpl_last;
  logic [NP_INDEX_W-1:0] in_entry;
  logic [15:0]           in_hseq;
  logic                  in_cleared;
  logic                  in_need_final;

  // Message and check state
  logic                  matched;
  logic                  dropping;
  logic                  check_wait;
  logic                  check_wait_final;

  // Ring pointers: row and wrap bit
  logic [8:0]            main_wr;
  logic [8:0]            main_commit;
  logic [8:0]            main_rd;
  logic [5:0]            np_wr;
  logic [5:0]            np_commit;
  logic [5:0]            np_rd;

  // Descriptor queues
  logic [7:0]            main_end [MAIN_TLPS];
  logic [2:0]            main_keep [MAIN_TLPS];
  logic [MAIN_TLPS-1:0]  main_single;
  logic [4:0]            main_head;
  logic [4:0]            main_tail;
  logic [5:0]            main_count;
  logic [4:0]            np_end [NP_TLPS];
  logic [2:0]            np_keep [NP_TLPS];
  logic [NP_TLPS-1:0]    np_single;
  logic [5:0]            np_ahead [NP_TLPS];
  logic [NP_TLPS-1:0]    np_due;
  logic [3:0]            np_head;
  logic [3:0]            np_tail;
  logic [4:0]            np_count;
  logic [NP_TLPS-1:0]    np_dead;
  logic [READ_KEY_W-1:0] np_key [NP_TLPS];
  logic [9:0]            np_len [NP_TLPS];
  logic                  in_old;
  logic                  skip;

  // Local completion queue
  logic [95:0]           lc_hold [LC_SLOTS];
  logic [5:0]            lc_ahead [LC_SLOTS];
  logic [LC_SLOTS-1:0]   lc_due;
  logic                  lc_head;
  logic                  lc_tail;
  logic [1:0]            lc_count;

  // Read side
  logic                  rd_active;
  logic                  rd_np;
  logic [7:0]            rd_end;
  logic [2:0]            rd_keep;
  logic [2:0]            out_count;
  logic [2:0]            np_wait;
  logic                  main_started;
  logic                  np_ready;
  logic                  s1_valid;
  logic                  s1_read;
  logic                  s1_local;
  logic                  s1_last;
  logic [2:0]            s1_keep;
  logic                  s1_slot;
  logic                  beat_local;
  logic [255:0]          cb_data;
  logic [95:0]           lc_data;
  logic [127:0]          cb0_rdata;
  logic [127:0]          cb1_rdata;

  // Write side decisions
  logic       accept;
  logic       start_check;
  logic       check_hit;
  logic       final_next;
  logic       reject;
  logic       final_reject;
  logic       cleared_now;
  logic       discard;
  logic       cut_end;
  logic       main_full;
  logic       np_full;
  logic       room;
  logic       write_want;
  logic       store;
  logic       drain;
  logic       in_valid_next;
  logic       main_push;
  logic       np_push;
  logic       lc_accept;
  logic [7:0] write_row;

  // Read side decisions
  logic       credit_ok;
  logic       lc_go;
  logic       np_go;
  logic       boundary;
  logic       start_lc;
  logic       start_np;
  logic       start_main;
  logic       cont;
  logic       read_np;
  logic       read_issue;
  logic       issue_beat;
  logic [7:0] start_end;
  logic [2:0] start_keep;
  logic [7:0] read_row;
  logic       read_last;
  logic [5:0] lc_ahead_new;
  logic [1:0] lc_count_next;

  // Checks
  // A completion is checked at its first word and again at its last word, where a
  // configuration entry that expired while answering no longer matches. A one-word
  // completion gets both checks, one after the other.
  assign accept = up_rd_valid && up_rd_ready;
  assign start_check = up_rd_class == CLASS_COMPLETION &&
                       (up_rd_first || (up_rd_last && !up_rd_abort && matched));
  assign check_hit = check_wait && cpl_check_match;
  assign final_next = check_hit && !check_wait_final && in_need_final;
  assign reject = check_wait && !cpl_check_match;
  assign final_reject = reject && check_wait_final;
  assign cleared_now = in_cleared || (check_hit && !final_next);

  assign cpl_check_entry = in_entry;
  assign cpl_check_hseq = in_hseq;

  // Write decision
  assign main_full = main_wr[8] != main_rd[8] && main_wr[7:0] == main_rd[7:0];
  assign np_full = np_wr[5] != np_rd[5] && np_wr[4:0] == np_rd[4:0];
  assign room = in_np ? !np_full && !(in_first && np_count == 5'(NP_TLPS))
                      : !main_full && !(in_first && main_count == 6'(MAIN_TLPS));

  // A word whose check result arrives in this cycle is written at once, and cpl_check_match
  // only decides whether the write counts. A row written for a word that is then dropped
  // lies beyond the write pointer and is written again.
  assign discard = in_valid && (dropping || reject);
  assign cut_end = in_valid && in_last && in_abort && !dropping && !cpl_check_valid && !reject;
  assign write_want = in_valid && (in_cleared || check_wait) && !dropping &&
                      !(in_last && in_abort) && room;
  assign store = write_want && !read_issue && cleared_now;
  assign drain = discard || cut_end || store;
  assign in_valid_next = accept || (in_valid && !drain);
  assign main_push = store && in_last && !in_np;
  assign np_push = store && in_last && in_np;
  assign write_row = in_np ? {NP_BASE, np_wr[4:0]} : main_wr[7:0];

  always_ff @(posedge lclk_core) begin
    if (accept) begin
      in_data <= up_rd_data;
      in_keep_code <= keep_code(up_rd_keep);
      in_first <= up_rd_first;
      in_last <= up_rd_last;
      in_abort <= up_rd_abort;
      in_np <= up_rd_class == CLASS_NONPOSTED;
      in_cpl <= up_rd_class == CLASS_COMPLETION;
      in_cpl_last <= up_rd_cpl_last;
      in_entry <= up_rd_entry;
      in_hseq <= up_rd_hseq;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      in_valid <= 1'b0;
      up_rd_ready <= 1'b0;
      in_cleared <= 1'b0;
      in_need_final <= 1'b0;
      cpl_check_valid <= 1'b0;
      cpl_check_final <= 1'b0;
      check_wait <= 1'b0;
      check_wait_final <= 1'b0;
      matched <= 1'b0;
      dropping <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      up_rd_ready <= !in_valid_next;
      check_wait <= cpl_check_valid;
      check_wait_final <= cpl_check_final;

      if (accept) begin
        cpl_check_valid <= start_check;
        cpl_check_final <= start_check && !up_rd_first;
        in_cleared <= !start_check;
        in_need_final <= up_rd_class == CLASS_COMPLETION && up_rd_first && up_rd_last &&
                         !up_rd_abort;
      end else begin
        cpl_check_valid <= final_next;
        cpl_check_final <= final_next;
        if (check_hit && !final_next) begin
          in_cleared <= 1'b1;
        end
        if (final_next) begin
          in_need_final <= 1'b0;
        end
      end

      if (drain && in_last) begin
        matched <= 1'b0;
      end else if (check_hit && !check_wait_final) begin
        matched <= 1'b1;
      end

      if (discard && in_last) begin
        dropping <= 1'b0;
      end else if (reject && !check_wait_final) begin
        dropping <= 1'b1;
      end
    end
  end

  // Completion done
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      cpl_done_valid <= 1'b0;
      cpl_done_entry <= '0;
      cpl_done_retire <= 1'b0;
      cpl_done_cut <= 1'b0;
    end else begin
      cpl_done_valid <= in_cpl && ((store && in_last) ||
                                   (cut_end && (matched || check_hit)));
      cpl_done_entry <= in_entry;
      cpl_done_retire <= store && in_last && in_cpl_last;
      cpl_done_cut <= cut_end;
    end
  end

  // Write pointers
  // A cut message, or a completion that fails its last check, is not written, and its ring
  // goes back to the row after the last complete TLP.
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      main_wr <= '0;
      main_commit <= '0;
      np_wr <= '0;
      np_commit <= '0;
    end else begin
      if (store && !in_np) begin
        main_wr <= main_next(main_wr);
      end else if ((cut_end && !in_np) || final_reject) begin
        main_wr <= main_commit;
      end
      if (main_push) begin
        main_commit <= main_next(main_wr);
      end

      if (store && in_np) begin
        np_wr <= np_wr + 6'd1;
      end else if (cut_end && in_np) begin
        np_wr <= np_commit;
      end
      if (np_push) begin
        np_commit <= np_wr + 6'd1;
      end
    end
  end

  // Descriptor and local completion contents
  // The free place at each queue's tail is loaded in every cycle, so its contents do not wait
  // for the late push decision. Each non-posted request and local completion counts the main
  // TLPs still to start before it. The non-posted counts see each start a cycle late, which
  // can only let one more main TLP pass a waiting request.
  assign lc_accept = lc_valid && lc_ready;

  // A local completion taken in the cycle in which a main TLP completes goes before it
  assign lc_ahead_new = main_count - {5'd0, start_main};

  always_ff @(posedge lclk_core) begin
    if (main_count != 6'(MAIN_TLPS)) begin
      main_end[main_tail] <= main_wr[7:0];
      main_keep[main_tail] <= in_keep_code;
      main_single[main_tail] <= in_first;
    end
    if (np_count != 5'(NP_TLPS)) begin
      np_end[np_tail] <= np_wr[4:0];
      np_keep[np_tail] <= in_keep_code;
      np_single[np_tail] <= in_first;
    end
    if (lc_accept) begin
      lc_hold[lc_tail] <= lc_header;
    end

    for (int i = 0; i < NP_TLPS; i++) begin
      if (np_count != 5'(NP_TLPS) && np_tail == 4'(i)) begin
        np_ahead[i] <= main_count;
        np_due[i] <= main_count == 6'd0;
      end else if (main_started && !np_due[i]) begin
        np_ahead[i] <= np_ahead[i] - 6'd1;
        np_due[i] <= np_ahead[i] == 6'd1;
      end
    end

    for (int i = 0; i < LC_SLOTS; i++) begin
      if (lc_count != 2'(LC_SLOTS) && lc_tail == 1'(i)) begin
        lc_ahead[i] <= lc_ahead_new;
        lc_due[i] <= lc_ahead_new == 6'd0;
      end else if (start_main && !lc_due[i]) begin
        lc_ahead[i] <= lc_ahead[i] - 6'd1;
        lc_due[i] <= lc_ahead[i] == 6'd1;
      end
    end
  end

  // Read decision
  // np_wait counts the beats up to a started request's first beat, so the next request waits
  // until out_np_credit reflects that beat. np_ready lags a cycle, which only delays a request.
  assign credit_ok = out_count != OUT_BEATS || out_beat_sent;
  assign lc_go = lc_count != 2'd0 && lc_due[lc_head];
  assign np_go = np_ready && out_np_credit && request_may_start;
  assign boundary = credit_ok && !rd_active;
  assign start_lc = boundary && lc_go;
  assign start_np = boundary && !lc_go && np_go;
  assign start_main = boundary && !lc_go && !np_go && main_count != 6'd0;
  assign cont = credit_ok && rd_active;
  assign read_np = rd_active ? rd_np : np_go;
  assign read_issue = cont || start_np || start_main;
  assign issue_beat = read_issue || start_lc;

  assign start_end = np_go ? {NP_BASE, np_end[np_head]} : main_end[main_head];
  assign start_keep = np_go ? np_keep[np_head] : main_keep[main_head];

  // At a TLP's first word the descriptor's one-word flag stands in for the row compare
  assign read_row = read_np ? {NP_BASE, np_rd[4:0]} : main_rd[7:0];
  assign read_last = rd_active ? read_row == rd_end
                   : np_go ? np_single[np_head] : main_single[main_head];
  assign lc_count_next = lc_count + {1'b0, lc_accept} - {1'b0, start_lc};

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      main_rd <= '0;
      np_rd <= '0;
      rd_active <= 1'b0;
      rd_np <= 1'b0;
      rd_end <= '0;
      rd_keep <= '0;
      main_head <= '0;
      main_tail <= '0;
      main_count <= '0;
      np_head <= '0;
      np_tail <= '0;
      np_count <= '0;
      lc_head <= 1'b0;
      lc_tail <= 1'b0;
      lc_count <= '0;
      lc_ready <= 1'b0;
      out_count <= '0;
      np_wait <= '0;
      main_started <= 1'b0;
      np_ready <= 1'b0;
    end else begin
      main_started <= start_main;
      np_ready <= !start_np && !skip && !up_rd_flush && np_count != 5'd0 && np_due[np_head] &&
                  !np_dead[np_head] && np_wait == 3'd0;
      if (read_issue) begin
        rd_active <= !read_last;
        if (read_np) begin
          np_rd <= np_rd + 6'd1;
        end else begin
          main_rd <= main_next(main_rd);
        end
      end
      if (skip) begin
        np_rd <= np_rd + (np_single[np_head] ? 6'd1 : 6'd2);
      end
      if (start_np || start_main) begin
        rd_np <= start_np;
        rd_end <= start_end;
        rd_keep <= start_keep;
      end

      if (main_push) begin
        main_tail <= main_tail + 5'd1;
      end
      if (start_main) begin
        main_head <= main_head + 5'd1;
      end
      main_count <= main_count + {5'd0, main_push} - {5'd0, start_main};

      if (np_push) begin
        np_tail <= np_tail + 4'd1;
      end
      if (start_np || skip) begin
        np_head <= np_head + 4'd1;
      end
      np_count <= np_count + {4'd0, np_push} - {4'd0, start_np || skip};

      if (lc_accept) begin
        lc_tail <= !lc_tail;
      end
      if (start_lc) begin
        lc_head <= !lc_head;
      end
      lc_count <= lc_count_next;
      lc_ready <= lc_count_next != 2'(LC_SLOTS);

      out_count <= out_count + {2'd0, issue_beat} - {2'd0, out_beat_sent};
      if (start_np) begin
        np_wait <= out_count - {2'd0, out_beat_sent} + 3'd1;
      end else if (out_beat_sent && np_wait != 3'd0) begin
        np_wait <= np_wait - 3'd1;
      end
    end
  end

  // Head request
  // A request's key and Length are taken into its descriptor from the input register while its
  // first word waits there. The head waits to be dropped until no request is being read, since
  // the drop moves np_rd past its rows. A dropped request is one that was in the buffer or in
  // the input register when up_cdc was flushed, and its budget is refunded through read_table.
  assign request_head_valid = np_count != 5'd0;
  assign request_head_key = np_key[np_head];
  assign request_head_length = np_len[np_head];
  assign skip = request_head_valid && np_dead[np_head] && !(rd_active && rd_np);

  assign request_start = start_np;
  assign request_sent = out_beat_sent && np_wait == 3'd1;
  assign request_drop = skip;

  always_ff @(posedge lclk_core) begin
    if (in_valid && in_np && in_first && np_count != 5'(NP_TLPS)) begin
      np_key[np_tail] <= {in_data[63:48], in_data[23], in_data[19], in_data[47:40]};
      np_len[np_tail] <= in_data[9:0];
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      in_old <= 1'b0;
      np_dead <= '0;
    end else begin
      // A word taken up to the flush belongs to a request from before it
      if (up_rd_flush) begin
        in_old <= 1'b1;
      end else if (accept) begin
        in_old <= 1'b0;
      end
      for (int i = 0; i < NP_TLPS; i++) begin
        if (up_rd_flush) begin
          np_dead[i] <= 1'b1;
        end else if (np_push && np_tail == 4'(i)) begin
          np_dead[i] <= in_old;
        end
      end
    end
  end

  // Macros
  logic [7:0] macro_row;

  assign macro_row = read_issue ? read_row : write_row;

  sram_256x128 u_cb0 (
    .clk   (lclk_core),
    .ce    (read_issue || write_want),
    .we    (write_want && !read_issue),
    .addr  (macro_row),
    .wdata (in_data[127:0]),
    .rdata (cb0_rdata)
  );

  sram_256x128 u_cb1 (
    .clk   (lclk_core),
    .ce    (read_issue || write_want),
    .we    (write_want && !read_issue),
    .addr  (macro_row),
    .wdata (in_data[255:128]),
    .rdata (cb1_rdata)
  );

  // Read pipeline: issue, macro output captured at the pins, beat to tx_out
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
      s1_local <= 1'b0;
      out_beat_valid <= 1'b0;
      beat_local <= 1'b0;
      out_beat_last <= 1'b0;
      out_beat_keep <= '0;
    end else begin
      s1_valid <= issue_beat;
      s1_read <= read_issue;
      s1_local <= start_lc;
      out_beat_valid <= s1_valid;
      beat_local <= s1_local;
      out_beat_last <= s1_last;
      out_beat_keep <= s1_last ? keep_mask(s1_keep) : 8'hff;
    end
  end

  // A local completion is one beat of 3 DW
  always_ff @(posedge lclk_core) begin
    s1_last <= start_lc || read_last;
    s1_keep <= start_lc ? 3'd2 : rd_active ? rd_keep : start_keep;
    s1_slot <= lc_head;
  end

  always_ff @(posedge lclk_core) begin
    if (s1_read) begin
      cb_data <= {cb1_rdata, cb0_rdata};
    end
    if (s1_local) begin
      lc_data <= lc_hold[s1_slot];
    end
  end

  assign out_beat_data = beat_local ? {cb_data[255:96], lc_data} : cb_data;

  // Busy
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_valid || main_wr != main_rd || np_wr != np_rd || lc_count != 2'd0 ||
              out_count != 3'd0;
    end
  end

  // A request that is ready to start is never passed while read_table checks it. The check is
  // off while l_rst_n is low, or still unknown in a four-state run.
  ready_checked: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    np_ready |-> !request_checking);

endmodule
