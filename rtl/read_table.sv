// Read table: the emulator's own non-posted requests while the host answers them.
// A request is entered when its first beat is taken on tx_, under its Requester ID and Tag and
// with its completion budget. Each completion from the host is looked up by the same key, a
// stored one takes its own credits off the budget, and the read's last completion releases
// what is left to the grant. tx_buffer starts a request only while an entry is free or a live
// entry has its key.
module read_table
  import sra_pkg::*;
(
  input  logic                  lclk_core,
  input  logic                  l_rst_n,

  // Head of the non-posted ring, from tx_buffer
  input  logic                  request_head_valid,
  input  logic [READ_KEY_W-1:0] request_head_key,
  input  logic [9:0]            request_head_length,
  input  logic                  request_start,
  input  logic                  request_sent,
  input  logic                  request_drop,
  output logic                  request_may_start,
  output logic                  request_checking,

  // Completions from the host, from rx_decode
  input  logic                  host_cpl_valid,
  input  logic [READ_KEY_W-1:0] host_cpl_key,
  input  logic                  host_cpl_stored,
  input  logic                  host_cpl_last,
  input  logic [8:0]            host_cpl_data,

  // Budgets returned to the grant
  output logic [7:0]            read_rel_cplh,
  output logic [9:0]            read_rel_cpld,
  output logic                  busy
);

  localparam int ENTRIES = READ_ENTRIES;

  // Entries
  logic [ENTRIES-1:0]    live;
  logic [READ_KEY_W-1:0] key [ENTRIES];
  logic [6:0]            left_h [ENTRIES];
  logic [8:0]            left_d [ENTRIES];

  // Budget of the head request
  logic [6:0] head_h;
  logic [8:0] head_d;

  assign head_h = 7'(cplh_of(request_head_length));
  assign head_d = 9'(cpld_of(request_head_length));

  // Key compares, one for completions and one for the head request
  logic [ENTRIES-1:0] compare_hit;
  logic [ENTRIES-1:0] head_compare;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_hit[i] = live[i] && key[i] == host_cpl_key;
      head_compare[i] = live[i] && key[i] == request_head_key;
    end
  end

  // Head check
  // The compare is registered, so it is fresh from the second cycle of a head until the head
  // changes or an entry is written, since a written entry may carry the head's key. Entries
  // freed since then only leave more room. From a start until the started request's entry is
  // written the verdict is low. The verdict is made from registers only, because it decides the
  // start in the same cycle. tx_buffer's np_ready rises no earlier than the verdict.
  logic [ENTRIES-1:0] head_hit;
  logic               head_fresh;
  logic               head_stale;
  logic               any_free;
  logic               sent_wait;

  assign head_stale = !request_head_valid || request_start || request_drop || request_sent;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      head_hit <= '0;
      head_fresh <= 1'b0;
      any_free <= 1'b1;
    end else begin
      head_hit <= head_compare;
      head_fresh <= !head_stale;
      any_free <= live != '1;
    end
  end

  assign request_may_start = request_head_valid && head_fresh && !request_drop && !sent_wait
                           && (head_hit != '0 || any_free);
  assign request_checking = request_head_valid && !head_fresh;

  // Started request: its entry is the live one with its key, else the lowest free one. The
  // key is written in the cycle after the start, which changes nothing in a free entry or in
  // one with that key, and the entry becomes live with its budget when the first beat is taken.
  // The key waits in a register of its own to keep request_start, which tx_buffer decides late
  // in the cycle, off the entries.
  logic [ENTRIES-1:0]    start_pick;
  logic [ENTRIES-1:0]    start_target;
  logic                  start_seen;
  logic [READ_KEY_W-1:0] start_key;
  logic [6:0]            start_h;
  logic [8:0]            start_d;

  assign start_pick = head_hit != '0 ? head_hit : ~live & (live + 1'b1);

  always_ff @(posedge lclk_core) begin
    if (request_start) begin
      start_target <= start_pick;
      start_key <= request_head_key;
      start_h <= head_h;
      start_d <= head_d;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      start_seen <= 1'b0;
      sent_wait <= 1'b0;
    end else begin
      start_seen <= request_start;
      if (request_start) begin
        sent_wait <= 1'b1;
      end else if (request_sent) begin
        sent_wait <= 1'b0;
      end
    end
  end

  // Completion lookup, registered
  logic [ENTRIES-1:0] cpl_hit;
  logic               cpl_stored;
  logic               cpl_last;
  logic [8:0]         cpl_data;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      cpl_hit <= '0;
    end else begin
      cpl_hit <= host_cpl_valid ? compare_hit : '0;
    end
  end

  always_ff @(posedge lclk_core) begin
    cpl_stored <= host_cpl_stored;
    cpl_last <= host_cpl_last;
    cpl_data <= host_cpl_data;
  end

  // Completion update
  // An entry that the completion before this one freed is masked off here.
  logic [ENTRIES-1:0] cpl_now;
  logic [6:0]         cpl_old_h;
  logic [8:0]         cpl_old_d;
  logic [6:0]         cpl_new_h;
  logic [8:0]         cpl_new_d;
  logic               cpl_end;

  assign cpl_now = cpl_hit & live;

  always_comb begin
    cpl_old_h = '0;
    cpl_old_d = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      cpl_old_h = cpl_old_h | (cpl_now[i] ? left_h[i] : 7'd0);
      cpl_old_d = cpl_old_d | (cpl_now[i] ? left_d[i] : 9'd0);
    end
  end

  assign cpl_new_h = (cpl_stored && cpl_old_h != 7'd0) ? cpl_old_h - 7'd1 : cpl_old_h;
  assign cpl_new_d = !cpl_stored ? cpl_old_d : (cpl_old_d > cpl_data) ? cpl_old_d - cpl_data : 9'd0;
  assign cpl_end = cpl_now != '0 && cpl_last;

  // Reused entry: its old read ends when the new request is entered. A completion for it in
  // the same cycle counts first, so the old budget is released once, by whichever ends it.
  logic [6:0] reuse_old_h;
  logic [8:0] reuse_old_d;
  logic       reuse_cpl;
  logic       reuse_live;
  logic       reuse;
  logic [6:0] reuse_h;
  logic [8:0] reuse_d;

  always_comb begin
    reuse_old_h = '0;
    reuse_old_d = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      reuse_old_h = reuse_old_h | (start_target[i] ? left_h[i] : 7'd0);
      reuse_old_d = reuse_old_d | (start_target[i] ? left_d[i] : 9'd0);
    end
  end

  assign reuse_cpl = (cpl_now & start_target) != '0;
  assign reuse_live = reuse_cpl ? !cpl_last : (live & start_target) != '0;
  assign reuse = request_sent && reuse_live;
  assign reuse_h = reuse_cpl ? cpl_new_h : reuse_old_h;
  assign reuse_d = reuse_cpl ? cpl_new_d : reuse_old_d;

  // Entry writes
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      live <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (request_sent && start_target[i]) begin
          live[i] <= 1'b1;
        end else if (cpl_now[i]) begin
          live[i] <= !cpl_last;
        end
      end
    end
  end

  always_ff @(posedge lclk_core) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (start_seen && start_target[i]) begin
        key[i] <= start_key;
      end
      if (request_sent && start_target[i]) begin
        left_h[i] <= start_h;
        left_d[i] <= start_d;
      end else if (cpl_now[i]) begin
        left_h[i] <= cpl_new_h;
        left_d[i] <= cpl_new_d;
      end
    end
  end

  // Releases: the end of a read, a reused entry, and the refund of a request dropped unsent
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      read_rel_cplh <= '0;
      read_rel_cpld <= '0;
    end else begin
      read_rel_cplh <= (cpl_end ? 8'(cpl_new_h) : 8'd0) + (reuse ? 8'(reuse_h) : 8'd0)
                     + (request_drop ? 8'(head_h) : 8'd0);
      read_rel_cpld <= (cpl_end ? 10'(cpl_new_d) : 10'd0) + (reuse ? 10'(reuse_d) : 10'd0)
                     + (request_drop ? 10'(head_d) : 10'd0);
    end
  end

  // Live entries wait for the host and keep nothing running
  assign busy = cpl_hit != '0 || sent_wait || read_rel_cplh != '0 || read_rel_cpld != '0;

  // A sent request always finds its entry, and a key is live at most once. The checks are
  // off while l_rst_n is low, or still unknown in a four-state run.
  entry_for_request: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    request_start |-> start_pick != '0);
  key_live_once: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    $countones(cpl_hit) <= 1 && $countones(head_hit) <= 1);

endmodule
