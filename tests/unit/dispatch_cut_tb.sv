`timescale 1ps/1ps
// Dispatch with the data store and credit counters: TLPs cut by erst_n, their credits and CUT_TLPS
module dispatch_cut_tb;
  import sra_pkg::*;

  localparam int ROUNDS = 64;
  localparam int BATCH = 6;
  localparam int CUT_TO_RELEASE = 2;
  localparam int READ_RELEASE_BOUND = 4;
  localparam int UNCLAIM_BOUND = 16;
  localparam int NP_ROW_BASE = NP_SLOT_BASE / 4;
  localparam int FIFO_WORDS = 8;

  typedef enum int {
    TARGET_FORWARD,
    TARGET_NONPOSTED,
    TARGET_CLAIM,
    TARGET_RESTART,
    TARGET_IDLE
  } target_t;

  typedef struct {
    int           id;
    logic [1:0]   kind;
    int           slots;
    logic [127:0] header;
    int           slot;
    int           slot_b;
    int           entry;
    logic [8:0]   fwd_pos;
  } tlp_t;

  logic         lclk = 1'b0;
  logic         l_rst_n = 1'b0;
  logic         e_rst_seen_l = 1'b1;

  // rx_decode side
  logic [8:0]   fwd_wr_pos = '0;
  logic [3:0]   ds_wr_en = '0;
  logic [31:0]  ds_wr_row = '0;
  logic [511:0] ds_wr_data = '0;
  logic         fhs_wr_en = 1'b0;
  logic [7:0]   fhs_wr_row = '0;
  logic [127:0] fhs_wr_data = '0;
  logic         take_ph = 1'b0;
  logic [8:0]   take_pd = '0;
  logic         take_nph = 1'b0;
  logic [1:0]   take_npd = '0;
  logic         take_cplh = 1'b0;
  logic [8:0]   take_cpld = '0;
  logic         drop_valid = 1'b0;
  logic [1:0]   drop_class = '0;
  logic [8:0]   drop_data = '0;
  logic         drop_taken = 1'b0;
  logic [7:0]   read_rel_cplh = '0;
  logic [9:0]   read_rel_cpld = '0;
  logic         decode_busy = 1'b0;

  // Tracker side
  logic         np_head_valid = 1'b0;
  logic [5:0]   np_head_entry = '0;
  logic [8:0]   np_head_fwd_pos = '0;
  logic [1:0]   np_head_slots = '0;
  logic [5:0]   np_head_slot_a = '0;
  logic [5:0]   np_head_slot_b = '0;
  logic         np_claim;
  logic         np_rd_valid;
  logic         np_rd_done = 1'b0;
  logic [127:0] np_rd_header = '0;
  logic         np_sent;
  logic [15:0]  np_sent_seq;
  logic         np_unclaim;
  logic [1:0]   np_retire_count = '0;
  logic [1:0]   np_slot_release = '0;

  // Store reads
  logic [3:0]   ds_rd_req;
  logic [31:0]  ds_rd_row;
  logic [3:0]   ds_rd_grant;
  logic [1:0]   ds_sel_lo;
  logic [1:0]   ds_sel_hi;
  logic [127:0] ds_rd_lo;
  logic [127:0] ds_rd_hi;
  logic         fhs_rd_req;
  logic [7:0]   fhs_rd_row;
  logic         fhs_rd_grant;
  logic [127:0] fhs_rd_data;

  // dn_cdc side
  logic         dn_wr_valid;
  logic         dn_wr_ready;
  logic         dn_wr_room2;
  logic [255:0] dn_wr_data;
  logic [7:0]   dn_wr_keep;
  logic         dn_wr_first;
  logic         dn_wr_last;
  logic [15:0]  dn_wr_seq;
  logic [1:0]   dn_wr_class;
  logic [5:0]   dn_wr_entry;
  logic         dn_wr_abort;
  logic         flag_toggle_l = 1'b0;

  // Credits
  logic         rd_rel_ph;
  logic [2:0]   rd_rel_pd;
  logic         rd_rel_cplh;
  logic [2:0]   rd_rel_cpld;
  logic [1:0]   rd_rel_npd;
  logic         cut_valid;
  logic [1:0]   cut_class;
  logic [8:0]   cut_data;
  logic [15:0]  stat_cut_tlps;
  logic         credit_busy;
  logic         ingress_path_busy;
  logic [7:0]   free_ph;
  logic [9:0]   free_pd;
  logic [6:0]   free_nph;
  logic [6:0]   free_npd;
  logic [6:0]   free_cplh;
  logic [7:0]   free_cpld;
  logic [1:0]   fc_ph_inc;
  logic [5:0]   fc_pd_inc;
  logic [1:0]   fc_nph_inc;
  logic [1:0]   fc_npd_inc;
  logic [7:0]   grant_cplh_limit;
  logic [11:0]  grant_cpld_limit;

  dispatch u_dispatch (
    .lclk_core (lclk),
    .*
  );

  ingress_store u_store (
    .lclk_core (lclk),
    .*
  );

  credit_ctl u_credit (
    .lclk_core (lclk),
    .*
  );

  always begin
    #471 lclk = 1'b1;
    #470 lclk = 1'b0;
  end

  int errors = 0;
  int checks = 0;
  int edge_count = 0;

  function automatic void check(input bit ok, input string text);
    checks = checks + 1;
    if (!ok) begin
      errors = errors + 1;
      $display("FAIL: %s at %0t ps", text, $time);
      $error("%s", text);
      if (errors >= 20) begin
        $fatal(1, "too many failures");
      end
    end
  endfunction

  // TLP shapes
  function automatic logic [127:0] slot_data(input int id, input int index);
    return {32'(id), 32'(index), 32'h5107_0000 | 32'(index), ~32'(id)};
  endfunction

  function automatic logic [3:0] last_keep(input logic [9:0] length);
    case (length[1:0])
      2'd1: return 4'b0001;
      2'd2: return 4'b0011;
      2'd3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [127:0] make_header(input logic [7:0] fmt_type, input int dwords,
                                               input int id);
    logic [127:0] header;
    header = '0;
    header[31:24] = fmt_type;
    header[9:0] = 10'(dwords);
    header[63:32] = 32'h0100_0000 | 32'(id & 16'hffff);
    header[95:64] = 32'(id);
    header[127:96] = 32'hc0de_0000 | 32'(id & 16'hffff);
    return header;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Host side: the forward ring and the tracker's entries as rx_decode fills them

  int   next_id = 1;
  int   fwd_count = 0;
  int   ring_slot = 0;
  tlp_t by_row [256];
  tlp_t expected [$];
  int   stored_posted = 0;
  int   stored_posted_slots = 0;
  int   stored_cpl = 0;
  int   stored_cpl_slots = 0;
  int   stored_np = 0;
  int   stored_np_slots = 0;

  int   free_entries [$];
  int   free_even [$];
  int   free_odd [$];

  bit   alloc_pulse = 1'b0;
  tlp_t alloc_tlp;

  // Held by TLPs not yet sent whole, so the host stays within its credits with some margin for
  // the releases still on their way
  function automatic int held_slots(input logic [1:0] kind);
    int total;
    total = 0;
    foreach (expected[i]) begin
      if (expected[i].kind == kind) begin
        total = total + expected[i].slots;
      end
    end
    return total;
  endfunction

  function automatic int held_headers(input logic [1:0] kind);
    int total;
    total = 0;
    foreach (expected[i]) begin
      if (expected[i].kind == kind) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  task automatic clear_writes();
    ds_wr_en = '0;
    fhs_wr_en = 1'b0;
    take_ph = 1'b0;
    take_pd = '0;
    take_nph = 1'b0;
    take_npd = '0;
    take_cplh = 1'b0;
    take_cpld = '0;
    alloc_pulse = 1'b0;
  endtask

  task automatic write_slot(input int macro, input int row, input logic [127:0] data);
    ds_wr_en[macro] = 1'b1;
    ds_wr_row[8*macro +: 8] = 8'(row);
    ds_wr_data[128*macro +: 128] = data;
  endtask

  // Header at the first beat, two slots a beat, fwd_wr_pos at the last beat
  task automatic store_forward(input logic [1:0] kind, input logic [7:0] fmt_type,
                               input int dwords);
    tlp_t tlp;
    int   slots;

    slots = fmt_type[6] ? (dwords + 3) / 4 : 0;
    if (kind == CLASS_POSTED) begin
      while (held_slots(kind) + slots > 640 || held_headers(kind) > 150) begin
        @(negedge lclk);
      end
    end else begin
      while (held_slots(kind) + slots > 140 || held_headers(kind) > 48) begin
        @(negedge lclk);
      end
    end
    tlp.id = next_id;
    next_id = next_id + 1;
    tlp.kind = kind;
    tlp.slots = slots;
    tlp.header = make_header(fmt_type, dwords, tlp.id);
    tlp.slot = ring_slot;
    tlp.slot_b = 0;
    tlp.entry = 0;
    tlp.fwd_pos = '0;

    @(negedge lclk);
    clear_writes();
    fhs_wr_en = 1'b1;
    fhs_wr_row = 8'(fwd_count);
    fhs_wr_data = tlp.header;
    if (kind == CLASS_POSTED) begin
      take_ph = 1'b1;
      take_pd = 9'(slots);
    end else begin
      take_cplh = 1'b1;
      take_cpld = 9'(slots);
    end
    for (int k = 0; k < slots; k = k + 2) begin
      if (k > 0) begin
        @(negedge lclk);
        clear_writes();
      end
      for (int j = k; j < k + 2 && j < slots; j++) begin
        int s;
        s = (tlp.slot + j) % FWD_SLOTS;
        write_slot(s % 4, s / 4, slot_data(tlp.id, j));
      end
    end

    by_row[fwd_count % 256] = tlp;
    expected.push_back(tlp);
    fwd_count = fwd_count + 1;
    ring_slot = (ring_slot + slots) % FWD_SLOTS;
    fwd_wr_pos = 9'(fwd_count);
    if (kind == CLASS_POSTED) begin
      stored_posted = stored_posted + 1;
      stored_posted_slots = stored_posted_slots + slots;
    end else begin
      stored_cpl = stored_cpl + 1;
      stored_cpl_slots = stored_cpl_slots + slots;
    end
    @(negedge lclk);
    clear_writes();
  endtask

  // Slots written and the entry allocated at the last beat
  task automatic store_nonposted(input logic [7:0] fmt_type, input int dwords);
    tlp_t tlp;
    int   slots;

    slots = fmt_type[6] ? (dwords + 3) / 4 : 0;
    while (free_entries.size() == 0 || free_even.size() == 0 || free_odd.size() == 0) begin
      @(negedge lclk);
    end
    tlp.id = next_id;
    next_id = next_id + 1;
    tlp.kind = CLASS_NONPOSTED;
    tlp.slots = slots;
    tlp.header = make_header(fmt_type, dwords, tlp.id);
    tlp.entry = free_entries.pop_front();
    tlp.slot = (slots >= 1) ? free_even.pop_front() : 0;
    tlp.slot_b = (slots == 2) ? free_odd.pop_front() : 1;
    tlp.fwd_pos = fwd_wr_pos;

    @(negedge lclk);
    clear_writes();
    if (slots >= 1) begin
      write_slot(tlp.slot % 4, NP_ROW_BASE + tlp.slot / 4, slot_data(tlp.id, 0));
    end
    if (slots == 2) begin
      write_slot(tlp.slot_b % 4, NP_ROW_BASE + tlp.slot_b / 4, slot_data(tlp.id, 1));
    end
    take_nph = 1'b1;
    take_npd = 2'(slots);
    alloc_pulse = 1'b1;
    alloc_tlp = tlp;
    expected.push_back(tlp);
    stored_np = stored_np + 1;
    stored_np_slots = stored_np_slots + slots;
    @(negedge lclk);
    clear_writes();
  endtask

  task automatic store_random();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40) begin
      store_forward(CLASS_POSTED, ($urandom_range(1) != 0) ? 8'h60 : 8'h40, $urandom_range(64, 1));
    end else if (pick < 48) begin
      store_forward(CLASS_POSTED, 8'h40, $urandom_range(256, 129));
    end else if (pick < 54) begin
      store_forward(CLASS_POSTED, 8'h30, 0);
    end else if (pick < 70) begin
      store_forward(CLASS_COMPLETION, 8'h4a, $urandom_range(128, 1));
    end else if (pick < 74) begin
      store_forward(CLASS_COMPLETION, 8'h0a, 0);
    end else if (pick < 84) begin
      store_nonposted(8'h20, $urandom_range(32, 1));
    end else if (pick < 92) begin
      store_nonposted(8'h6c, $urandom_range(8, 5));
    end else begin
      store_nonposted(8'h44, 1);
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Tracker model: one claim at a time, header two cycles after np_rd_valid, slots back at
  // np_sent, retirement a few cycles later

  localparam int REUSE_DELAY = 6;

  tlp_t np_queue [$];
  bit   claim_open = 1'b0;
  bit   read_stage = 1'b0;
  int   retire_queue [$];
  int   reuse_edge [$];
  int   reuse_kind [$];
  int   reuse_value [$];

  function automatic void reuse_later(input int kind, input int value);
    reuse_edge.push_back(edge_count + REUSE_DELAY);
    reuse_kind.push_back(kind);
    reuse_value.push_back(value);
  endfunction

  always @(posedge lclk) begin
    if (!l_rst_n) begin
      np_queue.delete();
      claim_open = 1'b0;
      read_stage = 1'b0;
      np_head_valid <= 1'b0;
      np_rd_done <= 1'b0;
      np_retire_count <= '0;
    end else begin
      np_rd_done <= read_stage;
      read_stage = np_rd_valid;
      if (np_claim) begin
        check(np_head_valid && np_queue.size() > 0, "np_claim without a head request");
        check(np_rd_valid, "np_claim without np_rd_valid");
        claim_open = 1'b1;
        np_rd_header <= np_queue[0].header;
      end
      if (np_sent) begin
        check(claim_open && np_queue.size() > 0, "np_sent without a claim");
        if (np_queue[0].slots >= 1) begin
          reuse_later(0, np_queue[0].slot);
        end
        if (np_queue[0].slots == 2) begin
          reuse_later(1, np_queue[0].slot_b);
        end
        retire_queue.push_back(np_queue[0].entry);
        void'(np_queue.pop_front());
        claim_open = 1'b0;
      end
      if (np_unclaim) begin
        check(claim_open, "np_unclaim without a claim");
        claim_open = 1'b0;
      end
      if (alloc_pulse) begin
        np_queue.push_back(alloc_tlp);
      end
      if (retire_queue.size() > 0) begin
        np_retire_count <= 2'd1;
        reuse_later(2, retire_queue.pop_front());
      end else begin
        np_retire_count <= 2'd0;
      end
      while (reuse_edge.size() > 0 && reuse_edge[0] <= edge_count) begin
        case (reuse_kind[0])
          0: free_even.push_back(reuse_value[0]);
          1: free_odd.push_back(reuse_value[0]);
          default: free_entries.push_back(reuse_value[0]);
        endcase
        void'(reuse_edge.pop_front());
        void'(reuse_kind.pop_front());
        void'(reuse_value.pop_front());
      end
      np_head_valid <= np_queue.size() > 0 && !claim_open;
      if (np_queue.size() > 0) begin
        np_head_entry <= 6'(np_queue[0].entry);
        np_head_fwd_pos <= np_queue[0].fwd_pos;
        np_head_slots <= 2'(np_queue[0].slots);
        np_head_slot_a <= 6'(np_queue[0].slot);
        np_head_slot_b <= 6'(np_queue[0].slot_b);
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // dn_cdc model: eight words, drained at a varying rate, flushed and closed during erst_n.
  // dn_link takes a restart with the lclk reset flag when it drains, and its toggle for
  // dispatch moves two cycles later. An eclk reset clears the toggle, as seen after the view.

  int   fifo_count = 0;
  bit   fifo_open = 1'b0;
  int   reopen_wait = 0;
  int   drain_percent = 60;
  int   flag_ahead = -1;
  logic toggle_e = 1'b0;
  logic toggle_mid = 1'b0;

  assign dn_wr_ready = fifo_open && !e_rst_seen_l && fifo_count < FIFO_WORDS;
  assign dn_wr_room2 = fifo_open && !e_rst_seen_l && fifo_count <= FIFO_WORDS - 2;

  always @(posedge lclk) begin
    int count;
    count = fifo_count;
    toggle_mid <= toggle_e;
    flag_toggle_l <= l_rst_n ? toggle_mid : 1'b0;
    if (!l_rst_n || e_rst_seen_l) begin
      count = 0;
      flag_ahead = -1;
      if (e_rst_seen_l) begin
        toggle_e = 1'b0;
      end
      fifo_open <= 1'b0;
      reopen_wait <= $urandom_range(10, 1);
    end else if (!fifo_open) begin
      if (reopen_wait == 0) begin
        fifo_open <= 1'b1;
      end else begin
        reopen_wait <= reopen_wait - 1;
      end
    end else begin
      if (dn_wr_valid && dn_wr_ready) begin
        if (dn_wr_class == CLASS_CONTROL && dn_wr_data[8]) begin
          flag_ahead = count;
        end
        count = count + 1;
      end
      if (count > 0 && $urandom_range(99) < drain_percent) begin
        count = count - 1;
        if (flag_ahead == 0) begin
          toggle_e = !toggle_e;
        end
        if (flag_ahead >= 0) begin
          flag_ahead = flag_ahead - 1;
        end
      end
    end
    fifo_count <= count;
  end

  // lclk reset flag of each restart. It is set after lrst_n and again after an erst_n that
  // came before the toggle showed the flagged restart taken. An erst_n seen in the cycle
  // after the toggle moved may set it or not.
  bit flag_due = 1'b1;
  bit flag_either = 1'b0;
  bit flag_marked = 1'b0;
  int flag_edge = 0;
  int flag_taken_edge = -1;
  bit flag_view_last = 1'b1;
  logic flag_toggle_last = 1'b0;
  int restarts_flagged = 0;
  int restarts_flagged_again = 0;
  int resets_after_take = 0;

  always @(posedge lclk) begin
    flag_edge = flag_edge + 1;
    if (!l_rst_n) begin
      flag_due = 1'b1;
      flag_either = 1'b0;
      flag_marked = 1'b0;
      flag_taken_edge = -1;
    end else begin
      if (flag_marked && flag_toggle_l !== flag_toggle_last) begin
        flag_marked = 1'b0;
        flag_taken_edge = flag_edge;
      end
      if (e_rst_seen_l && !flag_view_last) begin
        if (flag_marked) begin
          flag_due = 1'b1;
          restarts_flagged_again = restarts_flagged_again + 1;
        end else if (flag_taken_edge >= 0 && flag_edge - flag_taken_edge <= 1) begin
          flag_either = 1'b1;
        end else if (flag_taken_edge >= 0) begin
          resets_after_take = resets_after_take + 1;
        end
        flag_marked = 1'b0;
        flag_taken_edge = -1;
      end
      if (dn_wr_valid && dn_wr_ready && dn_wr_class == CLASS_CONTROL) begin
        if (!flag_either) begin
          check(dn_wr_data[8] == flag_due,
                $sformatf("restart with reset flag %b, expected %b", dn_wr_data[8], flag_due));
        end
        if (dn_wr_data[8]) begin
          restarts_flagged = restarts_flagged + 1;
        end
        flag_marked = dn_wr_data[8];
        flag_taken_edge = -1;
        flag_due = 1'b0;
        flag_either = 1'b0;
      end
    end
    flag_view_last = e_rst_seen_l;
    flag_toggle_last = flag_toggle_l;
  end

  // ---------------------------------------------------------------------------------------
  // Monitor: messages, cuts, releases

  bit           msg_open = 1'b0;
  int           msg_grants = 0;
  logic [127:0] halves [$];
  logic [3:0]   half_keeps [$];
  logic [15:0]  msg_seq;
  logic [1:0]   msg_class;
  logic [5:0]   msg_entry;
  bit           in_word_message = 1'b0;
  int           next_seq = 0;
  bit           restart_expected = 1'b1;
  bit           seen_last = 1'b1;

  int           cut_due = -1;
  int           cut_edge = 0;
  logic [1:0]   cut_expect_class;
  int           cut_expect_data;
  int           cut_id;
  int           cuts_expected = 0;
  bit           claim_held = 1'b0;
  int           unclaim_due = -1;
  int           np_sent_due = -1;
  logic [15:0]  np_sent_expect_seq;

  longint       ph_released = 0;
  longint       pd_released = 0;
  longint       nph_released = 0;
  longint       npd_released = 0;
  longint       pd_reads = 0;
  longint       pd_cut_total = 0;
  longint       cut_release_target = -1;
  int           cut_release_edge = 0;
  int           cut_release_min = 1000;
  int           cut_release_max = 0;
  longint       ph_required = 0;
  longint       pd_required = 0;
  int           ph_due [$];
  int           pd_due [$];

  // Coverage of the cases
  int           cuts_posted = 0;
  int           cuts_cpl = 0;
  int           cuts_empty = 0;
  int           cuts_large = 0;
  int           cuts_read_at_cut = 0;
  int           cuts_last_word_held = 0;
  int           unclaims_started = 0;
  int           unclaims_claimed = 0;
  int           quiet_resets = 0;
  int           messages_done = 0;

  function automatic bit message_open_now();
    return msg_open || ds_rd_req != 4'd0 || (dn_wr_valid && dn_wr_class != CLASS_CONTROL);
  endfunction

  function automatic void check_message(input tlp_t tlp);
    int   count;
    logic [3:0] keep;
    count = 1 + tlp.slots;
    check(msg_class == tlp.kind, $sformatf("message of TLP %0d has class %0d, expected %0d",
                                           tlp.id, msg_class, tlp.kind));
    if (tlp.kind == CLASS_NONPOSTED) begin
      check(msg_entry == 6'(tlp.entry),
            $sformatf("message of TLP %0d carries entry %0d, expected %0d", tlp.id, msg_entry,
                      tlp.entry));
    end
    check(halves.size() == count, $sformatf("message of TLP %0d has %0d halves, expected %0d",
                                            tlp.id, halves.size(), count));
    for (int i = 0; i < count && i < halves.size(); i++) begin
      keep = 4'b1111;
      if (i == count - 1 && i > 0) begin
        keep = last_keep(tlp.header[9:0]);
      end
      if (i == 0) begin
        check(halves[i] == tlp.header, $sformatf("header of TLP %0d is %h", tlp.id, halves[i]));
      end else begin
        check(halves[i] == slot_data(tlp.id, i - 1),
              $sformatf("slot %0d of TLP %0d is %h", i - 1, tlp.id, halves[i]));
      end
      check(half_keeps[i] == keep, $sformatf("keep %b of half %0d of TLP %0d, expected %b",
                                             half_keeps[i], i, tlp.id, keep));
    end
  endfunction

  always @(posedge lclk) begin
    bit   open_now;
    int   grants;
    tlp_t tlp;

    edge_count = edge_count + 1;
    if (!l_rst_n) begin
      msg_open = 1'b0;
      msg_grants = 0;
      in_word_message = 1'b0;
      next_seq = 0;
      restart_expected = 1'b1;
      seen_last = 1'b1;
      claim_held = 1'b0;
    end else begin
      grants = $countones(ds_rd_req & ds_rd_grant);
      open_now = message_open_now();

      // Credits on fc_, and reads that must reach it within the bound
      ph_released = ph_released + fc_ph_inc;
      pd_released = pd_released + fc_pd_inc;
      nph_released = nph_released + fc_nph_inc;
      npd_released = npd_released + fc_npd_inc;
      if (fhs_rd_req && fhs_rd_grant && by_row[fhs_rd_row].kind == CLASS_POSTED) begin
        ph_due.push_back(edge_count + READ_RELEASE_BOUND);
      end
      if (open_now && expected.size() > 0 && expected[0].kind == CLASS_POSTED) begin
        pd_reads = pd_reads + grants;
        for (int g = 0; g < grants; g++) begin
          pd_due.push_back(edge_count + READ_RELEASE_BOUND);
        end
      end
      if (cut_release_target >= 0 && pd_released >= cut_release_target) begin
        if (edge_count - cut_release_edge - 1 < cut_release_min) begin
          cut_release_min = edge_count - cut_release_edge - 1;
        end
        if (edge_count - cut_release_edge - 1 > cut_release_max) begin
          cut_release_max = edge_count - cut_release_edge - 1;
        end
        cut_release_target = -1;
      end
      while (ph_due.size() > 0 && ph_due[0] <= edge_count) begin
        ph_required = ph_required + 1;
        void'(ph_due.pop_front());
      end
      while (pd_due.size() > 0 && pd_due[0] <= edge_count) begin
        pd_required = pd_required + 1;
        void'(pd_due.pop_front());
      end
      check(ph_released >= ph_required,
            $sformatf("PH credit not on fc_ph_inc %0d cycles after its header read",
                      READ_RELEASE_BOUND));
      check(pd_released >= pd_required,
            $sformatf("PD credit not on fc_pd_inc %0d cycles after its slot read",
                      READ_RELEASE_BOUND));

      // The TLP is dropped on the first edge that sees the reset view with its message started.
      // Its unread slots go out on cut_valid two cycles later, and CUT_TLPS counts it, so both
      // must show by the second edge after this one. A started request is given back instead.
      if (e_rst_seen_l && !seen_last) begin
        restart_expected = 1'b1;
        if (open_now) begin
          check(expected.size() > 0, "a message is open with no TLP stored");
          tlp = expected[0];
          if (tlp.kind == CLASS_NONPOSTED) begin
            unclaim_due = edge_count + UNCLAIM_BOUND;
            unclaims_started = unclaims_started + 1;
          end else begin
            void'(expected.pop_front());
            cuts_expected = cuts_expected + 1;
            cut_edge = edge_count;
            cut_due = edge_count + CUT_TO_RELEASE + 1;
            cut_id = tlp.id;
            cut_expect_class = tlp.kind;
            cut_expect_data = tlp.slots - (msg_grants + grants);
            if (tlp.kind == CLASS_POSTED) begin
              cuts_posted = cuts_posted + 1;
              pd_cut_total = pd_cut_total + cut_expect_data;
              // Timed only when the unread credits leave in one cycle
              if (cut_expect_data > 0 && cut_expect_data < 32) begin
                cut_release_target = pd_reads + pd_cut_total;
                cut_release_edge = edge_count;
              end
            end else begin
              cuts_cpl = cuts_cpl + 1;
            end
            if (cut_expect_data == 0) begin
              cuts_empty = cuts_empty + 1;
            end
            if (cut_expect_data >= 32) begin
              cuts_large = cuts_large + 1;
            end
            if (grants > 0) begin
              cuts_read_at_cut = cuts_read_at_cut + 1;
            end
            if (dn_wr_valid && dn_wr_last) begin
              cuts_last_word_held = cuts_last_word_held + 1;
            end
          end
        end else if (claim_held && np_sent_due == -1) begin
          unclaim_due = edge_count + UNCLAIM_BOUND;
          unclaims_claimed = unclaims_claimed + 1;
        end else begin
          quiet_resets = quiet_resets + 1;
        end
        msg_open = 1'b0;
        msg_grants = 0;
        in_word_message = 1'b0;
        halves.delete();
        half_keeps.delete();
      end else begin
        if (open_now) begin
          msg_open = 1'b1;
          msg_grants = msg_grants + grants;
        end

        // Message words as dn_cdc takes them
        if (dn_wr_valid && dn_wr_ready) begin
          if (dn_wr_first) begin
            check(!in_word_message, "first word inside a message");
            in_word_message = 1'b1;
            halves.delete();
            half_keeps.delete();
            msg_seq = dn_wr_seq;
            msg_class = dn_wr_class;
            msg_entry = dn_wr_entry;
          end else begin
            check(in_word_message, "message word without a first word");
            check(dn_wr_seq == msg_seq && dn_wr_class == msg_class && dn_wr_entry == msg_entry,
                  "message sideband changed within the message");
          end
          check(!dn_wr_abort, "dn_wr_abort set");
          if (dn_wr_keep[3:0] != 4'd0) begin
            halves.push_back(dn_wr_data[127:0]);
            half_keeps.push_back(dn_wr_keep[3:0]);
          end
          if (dn_wr_keep[7:4] != 4'd0) begin
            halves.push_back(dn_wr_data[255:128]);
            half_keeps.push_back(dn_wr_keep[7:4]);
          end
          if (dn_wr_last) begin
            in_word_message = 1'b0;
            messages_done = messages_done + 1;
            check(msg_seq == 16'(next_seq), $sformatf("message with seq %0d, expected %0d",
                                                      msg_seq, next_seq));
            next_seq = next_seq + 1;
            if (msg_class == CLASS_CONTROL) begin
              check(restart_expected, "restart message not after a reset");
              check(halves.size() == 1 && halves[0][7:0] == 8'd1,
                    "control message is not a restart");
              restart_expected = 1'b0;
            end else begin
              check(!restart_expected, "TLP message before the restart");
              check(expected.size() > 0, "TLP message with no TLP stored");
              if (expected.size() > 0) begin
                tlp = expected.pop_front();
                check_message(tlp);
                check(msg_grants == tlp.slots,
                      $sformatf("TLP %0d read %0d slots of %0d", tlp.id, msg_grants, tlp.slots));
                if (tlp.kind == CLASS_NONPOSTED) begin
                  np_sent_due = edge_count + 1;
                  np_sent_expect_seq = msg_seq;
                end
              end
              msg_open = 1'b0;
              msg_grants = 0;
            end
          end
        end
      end
      seen_last = e_rst_seen_l;

      // Unread slots of a cut TLP, and CUT_TLPS, by the second edge after the cut
      if (cut_valid === 1'b1) begin
        if (cut_due == -1) begin
          check(1'b0, "cut_valid with no TLP cut");
        end else if (cut_due == -2) begin
          check(1'b0, $sformatf("cut_valid for TLP %0d %0d cycles after the cut, expected %0d",
                                cut_id, edge_count - cut_edge - 1, CUT_TO_RELEASE));
        end else begin
          check(cut_class == cut_expect_class,
                $sformatf("cut_class %0d for TLP %0d, expected %0d", cut_class, cut_id,
                          cut_expect_class));
          check(int'(cut_data) == cut_expect_data,
                $sformatf("cut_data %0d for TLP %0d, expected %0d unread slots", cut_data, cut_id,
                          cut_expect_data));
          check(stat_cut_tlps == 16'(cuts_expected),
                $sformatf("CUT_TLPS is %0d with cut_valid for TLP %0d, expected %0d", stat_cut_tlps,
                          cut_id, cuts_expected));
        end
        cut_due = -1;
      end else if (cut_due >= 0 && edge_count >= cut_due) begin
        check(1'b0, $sformatf("no cut_valid %0d cycles after the cut of TLP %0d at edge %0d",
                              CUT_TO_RELEASE, cut_id, cut_edge));
        cut_due = -2;
      end
      if (cut_due == -1) begin
        check(stat_cut_tlps == 16'(cuts_expected),
              $sformatf("CUT_TLPS is %0d at edge %0d with %0d TLPs cut", stat_cut_tlps, edge_count,
                        cuts_expected));
      end else if (cut_due >= 0) begin
        check(stat_cut_tlps == 16'(cuts_expected) || stat_cut_tlps == 16'(cuts_expected - 1),
              $sformatf("CUT_TLPS is %0d at edge %0d with %0d TLPs cut", stat_cut_tlps, edge_count,
                        cuts_expected));
      end

      // Non-posted requests given back, and np_sent after the whole message
      if (np_unclaim) begin
        check(unclaim_due != -1, "np_unclaim with no request cut or claimed");
        unclaim_due = -1;
      end else if (unclaim_due != -1 && edge_count >= unclaim_due) begin
        check(1'b0, "no np_unclaim after erst_n with a request claimed");
        unclaim_due = -1;
      end
      if (np_sent) begin
        check(edge_count == np_sent_due && np_sent_seq == np_sent_expect_seq,
              $sformatf("np_sent at edge %0d with seq %0d", edge_count, np_sent_seq));
        np_sent_due = -1;
      end else if (np_sent_due != -1 && edge_count >= np_sent_due) begin
        check(1'b0, "no np_sent after the last word of a request");
        np_sent_due = -1;
      end

      if (np_claim) begin
        claim_held = 1'b1;
      end
      if (np_sent || np_unclaim) begin
        claim_held = 1'b0;
      end

      // Counters never leave their range
      check(free_ph <= 8'(PH_CREDITS) && free_pd <= 10'(PD_CREDITS) && free_nph <= 7'(NP_ENTRIES)
            && free_npd <= 7'(NPD_CREDITS) && free_cplh <= 7'(CPLH_RESERVE)
            && free_cpld <= 8'(CPLD_RESERVE), "a free counter left its range");
    end
  end

  // ---------------------------------------------------------------------------------------
  // Stimulus

  int cuts_done = 0;
  bit storing = 1'b0;

  // The reset view rises only where the ports tell what dispatch holds: a started message, an
  // open claim, a restart still to be sent, or nothing stored. A TLP without data starts one
  // cycle before its header shows, so other cycles are avoided.
  function automatic bit target_ready(input target_t target);
    case (target)
      TARGET_FORWARD:   return message_open_now() && expected.size() > 0
                               && expected[0].kind != CLASS_NONPOSTED && !restart_expected;
      TARGET_NONPOSTED: return message_open_now() && expected.size() > 0
                               && expected[0].kind == CLASS_NONPOSTED && !restart_expected;
      TARGET_CLAIM:     return claim_held && np_sent_due == -1 && !message_open_now();
      TARGET_RESTART:   return restart_expected;
      default:          return expected.size() == 0 && !restart_expected && !claim_held
                               && !storing;
    endcase
  endfunction

  function automatic bit any_known_state();
    return message_open_now() || (claim_held && np_sent_due == -1) || restart_expected
        || (expected.size() == 0 && !storing);
  endfunction

  task automatic pulse_reset_view(input target_t target, input int delay, input int limit);
    int waited;
    waited = 0;
    while (!target_ready(target) && waited < limit) begin
      @(negedge lclk);
      waited = waited + 1;
    end
    repeat (delay) begin
      @(negedge lclk);
    end
    // The chosen state may have passed during the delay, so the next known one is taken
    while (!any_known_state()) begin
      @(negedge lclk);
    end
    e_rst_seen_l = 1'b1;
    repeat ($urandom_range(24, 4)) begin
      @(negedge lclk);
    end
    e_rst_seen_l = 1'b0;
    cuts_done = cuts_done + 1;
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((expected.size() > 0 || restart_expected || fifo_count > 0 || credit_busy
            || retire_queue.size() > 0) && waited < 20000) begin
      @(negedge lclk);
      waited = waited + 1;
    end
    check(waited < 20000, $sformatf("stored TLPs not sent: %0d left", expected.size()));
  endtask

  initial begin
    target_t target;
    int      pick;

    void'($urandom(17));
    for (int i = 0; i < NP_ENTRIES; i++) begin
      free_entries.push_back(i);
    end
    for (int i = 0; i < NP_SLOTS / 2; i++) begin
      free_even.push_back(2 * i);
      free_odd.push_back(2 * i + 1);
    end

    repeat (6) @(negedge lclk);
    l_rst_n = 1'b1;
    repeat (3) @(negedge lclk);
    e_rst_seen_l = 1'b0;

    // lclk reset flag. The flagged restart still waits in dn_cdc when erst_n comes, so the
    // restart after it is flagged again. That one is taken, and the restart after the next
    // erst_n, which finds TLP messages in dn_cdc, carries no flag.
    drain_percent = 0;
    for (int phase = 0; phase < 2; phase++) begin
      fork
        begin
          storing = 1'b1;
          repeat (4) store_forward(CLASS_POSTED, 8'h60, 32);
          storing = 1'b0;
        end
        pulse_reset_view(TARGET_FORWARD, 0, 400);
      join
      drain_percent = 100;
      wait_drained();
      drain_percent = 10;
    end
    check(restarts_flagged_again == 1 && resets_after_take == 1,
          $sformatf("reset flag cases: %0d erst_n before the take, %0d after it",
                    restarts_flagged_again, resets_after_take));

    for (int round = 0; round < ROUNDS; round++) begin
      pick = $urandom_range(99);
      if (pick < 50) begin
        target = TARGET_FORWARD;
      end else if (pick < 66) begin
        target = TARGET_NONPOSTED;
      end else if (pick < 78) begin
        target = TARGET_CLAIM;
      end else if (pick < 88) begin
        target = TARGET_RESTART;
      end else begin
        target = TARGET_IDLE;
      end
      pick = $urandom_range(3);
      drain_percent = (pick == 0) ? 0 : (pick == 1) ? 25 : (pick == 2) ? 70 : 100;

      fork
        begin
          storing = 1'b1;
          for (int i = 0; i < BATCH; i++) begin
            store_random();
            repeat ($urandom_range(3)) @(negedge lclk);
          end
          storing = 1'b0;
        end
        begin
          if (target == TARGET_RESTART) begin
            // A second reset while the restart of the first is still to be sent
            pulse_reset_view(TARGET_FORWARD, $urandom_range(8), 400);
            pulse_reset_view(TARGET_RESTART, $urandom_range(3), 4);
          end else if (target != TARGET_IDLE) begin
            repeat ($urandom_range(6)) @(negedge lclk);
            pulse_reset_view(target, ($urandom_range(2) == 0) ? 0 : $urandom_range(12), 400);
          end
        end
      join
      if (drain_percent == 0) begin
        repeat ($urandom_range(30)) @(negedge lclk);
        drain_percent = 50;
      end
      if (target == TARGET_IDLE) begin
        wait_drained();
        pulse_reset_view(target, 0, 400);
      end
      wait_drained();
    end

    // Every credit back where it started
    repeat (20) @(negedge lclk);
    wait_drained();
    repeat (20) @(negedge lclk);
    check(free_ph == 8'(PH_CREDITS) && free_pd == 10'(PD_CREDITS) && free_nph == 7'(NP_ENTRIES)
          && free_npd == 7'(NPD_CREDITS) && free_cplh == 7'(CPLH_RESERVE)
          && free_cpld == 8'(CPLD_RESERVE), "free counters not back at their initial values");
    check(ph_released == stored_posted && pd_released == stored_posted_slots,
          $sformatf("fc_ph_inc gave %0d of %0d, fc_pd_inc %0d of %0d", ph_released, stored_posted,
                    pd_released, stored_posted_slots));
    check(nph_released == stored_np && npd_released == stored_np_slots,
          $sformatf("fc_nph_inc gave %0d of %0d, fc_npd_inc %0d of %0d", nph_released, stored_np,
                    npd_released, stored_np_slots));
    check(grant_cplh_limit == 8'(CPLH_RESERVE + stored_cpl)
          && grant_cpld_limit == 12'(CPLD_RESERVE + stored_cpl_slots),
          $sformatf("completion grants %0d and %0d after %0d completions of %0d slots",
                    grant_cplh_limit, grant_cpld_limit, stored_cpl, stored_cpl_slots));
    check(stat_cut_tlps == 16'(cuts_expected), "CUT_TLPS does not match the TLPs cut");

    $display("dispatch_cut_tb: %0d messages, %0d resets of the eclk view", messages_done,
             cuts_done);
    $display("dispatch_cut_tb: cut %0d posted and %0d completions, %0d with nothing unread, %0d %s",
             cuts_posted, cuts_cpl, cuts_empty, cuts_large, "with 32 or more unread");
    $display("dispatch_cut_tb: %0d cuts with a read in the cut cycle, %0d with the last word held",
             cuts_read_at_cut, cuts_last_word_held);
    $display("dispatch_cut_tb: %0d requests given back while sent, %0d while claimed",
             unclaims_started, unclaims_claimed);
    $display("dispatch_cut_tb: %0d resets with nothing started", quiet_resets);
    $display("dispatch_cut_tb: %0d restarts with the reset flag, %0d of them after an erst_n %s, %0d erst_n after the take",
             restarts_flagged, restarts_flagged_again, "before the take", resets_after_take);
    $display("dispatch_cut_tb: unread credits of a cut on fc_pd_inc %0d to %0d cycles after it",
             cut_release_min, cut_release_max);
    check(cuts_posted > 0 && cuts_cpl > 0 && cuts_empty > 0 && cuts_large > 0
          && cuts_read_at_cut > 0 && cuts_last_word_held > 0 && unclaims_started > 0
          && unclaims_claimed > 0 && quiet_resets > 0, "a case of the cut was not reached");
    if (errors == 0) begin
      $display("dispatch_cut_tb: %0d passed, 0 failed", checks);
      $display("PASS");
    end else begin
      $display("dispatch_cut_tb: %0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "dispatch_cut_tb failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
