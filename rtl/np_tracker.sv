// Non-posted request tracker
//
// Each stored non-posted request holds one entry from its arrival until its
// last completion is stored, a local completion is handed to tx_buffer, or it
// expires unsent. Unsent entries wait in a queue in arrival order, which
// dispatch reads at place 0 and from which an expired request can leave at any
// place. The headers live in u_nph, while every field that all entries need at
// once (state, age, sequence number) lives in flops.
module np_tracker
  import sra_pkg::*;
(
  input  logic                  lclk_core,
  input  logic                  l_rst_n,
  input  logic                  e_rst_seen_l,

  // Allocation, from rx_decode
  output logic                  np_entry_avail,
  output logic [1:0]            np_slot_avail,
  output logic [5:0]            np_slot_a,
  output logic [5:0]            np_slot_b,
  input  logic                  np_alloc_valid,
  input  logic [127:0]          np_alloc_header,
  input  logic                  np_alloc_config,
  input  logic [8:0]            np_alloc_fwd_pos,
  input  logic [1:0]            np_alloc_slots,

  // Head of the unsent queue, to dispatch
  output logic                  np_head_valid,
  output logic [NP_INDEX_W-1:0] np_head_entry,
  output logic [8:0]            np_head_fwd_pos,
  output logic [1:0]            np_head_slots,
  output logic [5:0]            np_head_slot_a,
  output logic [5:0]            np_head_slot_b,
  input  logic                  np_claim,
  input  logic                  np_rd_valid,
  output logic                  np_rd_done,
  output logic [127:0]          np_rd_header,
  input  logic                  np_sent,
  input  logic [15:0]           np_sent_seq,
  input  logic                  np_unclaim,

  // Credit releases, to credit_ctl
  output logic [1:0]            np_slot_release,
  output logic [1:0]            np_retire_count,

  // Completion matching, with tx_buffer
  input  logic                  cpl_check_valid,
  input  logic [NP_INDEX_W-1:0] cpl_check_entry,
  input  logic [15:0]           cpl_check_hseq,
  input  logic                  cpl_check_final,
  output logic                  cpl_check_match,
  input  logic                  cpl_done_valid,
  input  logic [NP_INDEX_W-1:0] cpl_done_entry,
  input  logic                  cpl_done_retire,
  input  logic                  cpl_done_cut,

  // Local completions, to tx_buffer
  output logic                  lc_valid,
  input  logic                  lc_ready,
  output logic [95:0]           lc_header,

  // Registers and events
  input  logic [11:0]           cfg_retry_window,
  input  logic [11:0]           cfg_warn_threshold,
  input  logic [15:0]           cfg_tick_divide,
  input  logic [15:0]           cfg_completer_id,
  output logic [15:0]           stat_unmatched_drops,
  output logic [15:0]           stat_crs_sent,
  output logic [15:0]           stat_aborts_sent,
  output logic [6:0]            stat_live_entries,
  output logic                  event_valid,
  input  logic                  event_ready,
  output logic [NP_INDEX_W-1:0] event_entry,
  output logic                  busy
);

  localparam int N = NP_ENTRIES;
  localparam int W = NP_INDEX_W;
  localparam int GROUPS = N / 8;
  localparam int HALF = NP_SLOTS / 2;

  // Each entry holds at most one even and one odd NP data slot, so a pool can only
  // run dry while an entry is free if there are more entries than slots in a pool
  if (NP_ENTRIES > HALF) begin : g_pool_size
    $fatal(1, "NP_ENTRIES exceeds the even and odd NP data slot pools");
  end

  // Entry states
  typedef enum logic [2:0] {
    ST_FREE      = 3'd0,
    ST_UNSENT    = 3'd1,
    ST_CLAIMED   = 3'd2,
    ST_SENT      = 3'd3,
    ST_ANSWERING = 3'd4,
    ST_RESETTING = 3'd5,  // answering when the eclk reset came
    ST_LOCAL     = 3'd6,  // retiring through a local completion
    ST_STORED    = 3'd7   // last word matched, waiting for cpl_done
  } entry_state_e;

  typedef enum logic [2:0] {
    LC_IDLE  = 3'd0,
    LC_READ  = 3'd1,
    LC_WAIT1 = 3'd2,
    LC_WAIT2 = 3'd3,
    LC_OUT   = 3'd4
  } local_stage_e;

  typedef enum logic [1:0] {
    RM_IDLE   = 2'd0,
    RM_LOCATE = 2'd1,
    RM_PREFIX = 2'd2,
    RM_GO     = 2'd3
  } remove_stage_e;

  // Lowest set bit, as one-hot, with a log-depth prefix OR
  function automatic logic [N-1:0] lowest_one(input logic [N-1:0] v);
    logic [N-1:0] below;
    below = v << 1;
    for (int s = 1; s < N; s = s * 2)
      below = below | (below << s);
    return v & ~below;
  endfunction

  function automatic logic [HALF-1:0] lowest_half(input logic [HALF-1:0] v);
    logic [HALF-1:0] below;
    below = v << 1;
    for (int s = 1; s < HALF; s = s * 2)
      below = below | (below << s);
    return v & ~below;
  endfunction

  // One-hot to index, each bit a reduction OR so that it maps to a balanced tree
  function automatic logic [W-1:0] encode(input logic [N-1:0] hot);
    logic [W-1:0] index;
    logic [N-1:0] mask;
    for (int b = 0; b < W; b++) begin
      for (int i = 0; i < N; i++)
        mask[i] = ((i >> b) & 1) == 1;
      index[b] = |(hot & mask);
    end
    return index;
  endfunction

  function automatic logic [4:0] encode_half(input logic [HALF-1:0] hot);
    logic [4:0] index;
    logic [HALF-1:0] mask;
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < HALF; i++)
        mask[i] = ((i >> b) & 1) == 1;
      index[b] = |(hot & mask);
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [W-1:0] index);
    logic [N-1:0] hot;
    for (int i = 0; i < N; i++)
      hot[i] = index == W'(i);
    return hot;
  endfunction

  function automatic logic [NP_SLOTS-1:0] decode_slot(input logic [5:0] index);
    logic [NP_SLOTS-1:0] hot;
    for (int i = 0; i < NP_SLOTS; i++)
      hot[i] = index == 6'(i);
    return hot;
  endfunction

  // Entry registers
  entry_state_e      state_q [N];
  logic [N-1:0]      config_q;
  logic [N-1:0]      reach_retry_q;
  logic [N-1:0]      reach_warn_q;
  logic [N-1:0]      warned_q;
  logic [1:0]        owed_q [N];
  logic [11:0]       age_q [N];
  logic [15:0]       seq_q [N];

  // Unsent queue, in arrival order
  logic [N-1:0]      q_valid_q;
  logic [W-1:0]      q_entry_q [N];
  logic [8:0]        q_fwd_q [N];
  logic [1:0]        q_slots_q [N];
  logic [5:0]        q_slot_a_q [N];
  logic [5:0]        q_slot_b_q [N];
  logic              claimed_q;

  // Spare entry and offered slots
  logic              spare_valid_q;
  logic [W-1:0]      spare_q;
  logic [N-1:0]      spare_hot_q;
  logic [NP_SLOTS-1:0] slot_free_q;
  logic              offer_a_valid_q;
  logic [5:0]        offer_a_q;
  logic              offer_b_valid_q;
  logic [5:0]        offer_b_q;

  // Reset of the eclk domain, as seen here
  logic              e_rst_q;

  always_ff @(posedge lclk_core)
    if (!l_rst_n)
      e_rst_q <= 1'b0;
    else
      e_rst_q <= e_rst_seen_l;

  // State vectors
  logic [N-1:0] free_vec;
  logic [N-1:0] unsent_vec;
  logic [N-1:0] claimed_vec;
  logic [N-1:0] sent_vec;
  logic [N-1:0] answering_vec;
  logic [N-1:0] resetting_vec;
  logic [N-1:0] local_vec;
  logic [N-1:0] stored_vec;

  always_comb
    for (int i = 0; i < N; i++) begin
      free_vec[i]      = state_q[i] == ST_FREE;
      unsent_vec[i]    = state_q[i] == ST_UNSENT;
      claimed_vec[i]   = state_q[i] == ST_CLAIMED;
      sent_vec[i]      = state_q[i] == ST_SENT;
      answering_vec[i] = state_q[i] == ST_ANSWERING;
      resetting_vec[i] = state_q[i] == ST_RESETTING;
      local_vec[i]     = state_q[i] == ST_LOCAL;
      stored_vec[i]    = state_q[i] == ST_STORED;
    end

  // Allocation port
  logic              do_alloc;
  logic [N-1:0]      alloc_hot;

  assign do_alloc  = np_alloc_valid;
  assign alloc_hot = do_alloc ? spare_hot_q : '0;

  assign np_entry_avail = spare_valid_q;
  assign np_slot_avail  = {offer_a_valid_q & offer_b_valid_q, offer_a_valid_q & ~offer_b_valid_q};
  assign np_slot_a      = offer_a_q;
  assign np_slot_b      = offer_b_q;

  // Head of the queue
  logic [N-1:0] head_hot;

  assign head_hot = decode(q_entry_q[0]);

  assign np_head_valid   = q_valid_q[0] & ~claimed_q;
  assign np_head_entry   = q_entry_q[0];
  assign np_head_fwd_pos = q_fwd_q[0];
  assign np_head_slots   = q_slots_q[0];
  assign np_head_slot_a  = q_slot_a_q[0];
  assign np_head_slot_b  = q_slot_b_q[0];

  // Completion match, first stage: pick the entry's sequence number
  logic [N-1:0]      check_in_hot;
  logic [15:0]       check_in_seq;
  logic              check_in_sent;
  logic              check_valid_q;
  logic              check_final_q;
  logic [N-1:0]      check_hot_q;
  logic [15:0]       check_seq_q;
  logic [15:0]       check_hseq_q;
  logic              check_sent_q;
  logic              check_sent_equal_q;

  always_comb begin
    logic [N-1:0] seq_bit;
    check_in_hot = cpl_check_valid ? decode(cpl_check_entry) : '0;
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < N; i++)
        seq_bit[i] = seq_q[i][b];
      check_in_seq[b] = |(check_in_hot & seq_bit);
    end
  end

  // An np_sent for the checked entry writes its number in this cycle, while the second
  // stage already sees the entry sent, so that number is compared instead. The compare is
  // registered and picked in the second stage, which keeps the bypass off the entry mux.
  assign check_in_sent = np_sent & |(check_in_hot & claimed_vec);

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      check_valid_q <= 1'b0;
      check_final_q <= 1'b0;
      check_hot_q   <= '0;
      check_sent_q  <= 1'b0;
    end else begin
      check_valid_q <= cpl_check_valid;
      check_final_q <= cpl_check_final;
      check_hot_q   <= check_in_hot;
      check_sent_q  <= check_in_sent;
    end

  always_ff @(posedge lclk_core) begin
    check_seq_q        <= check_in_seq;
    check_hseq_q       <= cpl_check_hseq;
    check_sent_equal_q <= np_sent_seq == cpl_check_hseq;
  end

  // Completion match, second stage: the first word needs a sent entry, the
  // last word an entry that is still answering
  logic         match;
  logic         seq_equal;
  logic [N-1:0] match_hot;
  logic [N-1:0] protect;
  logic [N-1:0] check_states;

  assign seq_equal    = check_sent_q ? check_sent_equal_q : check_seq_q == check_hseq_q;
  assign check_states = check_final_q ? answering_vec | resetting_vec : sent_vec;
  assign match     = check_valid_q & seq_equal & |(check_hot_q & check_states);
  assign match_hot = match ? check_hot_q : '0;
  assign cpl_check_match = match;

  // A completion being checked keeps its entry from expiring, so that a match
  // wins over an expiry in the same cycle
  assign protect = check_in_hot | check_hot_q;

  // Completion done
  logic [N-1:0] done_hot;

  // A done for an entry that expired while answering finds it retiring or
  // reused, and is ignored
  assign done_hot = cpl_done_valid ? decode(cpl_done_entry) & (answering_vec | stored_vec | resetting_vec) : '0;

  // Removal of expired unsent requests
  remove_stage_e     remove_stage_q;
  logic [N-1:0]      remove_hot_q;
  logic [W-1:0]      remove_entry_q;
  logic [N-1:0]      remove_at_q;
  logic [N-1:0]      remove_ge_q;
  logic [1:0]        remove_slots_q;
  logic [5:0]        remove_slot_a_q;
  logic [5:0]        remove_slot_b_q;
  logic [N-1:0]      expire_unsent;
  logic [N-1:0]      remove_pick;
  logic [N-1:0]      remove_at;
  logic [N-1:0]      remove_ge;
  logic [1:0]        remove_slots;
  logic [5:0]        remove_slot_a;
  logic [5:0]        remove_slot_b;
  logic              still_unsent;
  logic              remove_go;

  assign expire_unsent = unsent_vec & reach_retry_q & config_q;
  assign remove_pick   = lowest_one(expire_unsent);

  always_comb begin
    logic [N-1:0] field_bit;
    for (int p = 0; p < N; p++)
      remove_at[p] = q_valid_q[p] & (q_entry_q[p] == remove_entry_q);
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < N; p++)
        field_bit[p] = q_slots_q[p][b];
      remove_slots[b] = |(remove_at & field_bit);
    end
    for (int b = 0; b < 6; b++) begin
      for (int p = 0; p < N; p++)
        field_bit[p] = q_slot_a_q[p][b];
      remove_slot_a[b] = |(remove_at & field_bit);
      for (int p = 0; p < N; p++)
        field_bit[p] = q_slot_b_q[p][b];
      remove_slot_b[b] = |(remove_at & field_bit);
    end
    remove_ge = remove_at_q;
    for (int s = 1; s < N; s = s * 2)
      remove_ge = remove_ge | (remove_ge << s);
  end

  // A claim of the same entry wins, and a pop at np_sent waits for the next cycle
  assign still_unsent = |(remove_hot_q & unsent_vec);
  assign remove_go    = remove_stage_q == RM_GO & still_unsent & ~np_sent & ~(np_claim & remove_ge_q[0]);

  always_ff @(posedge lclk_core)
    if (!l_rst_n)
      remove_stage_q <= RM_IDLE;
    else
      case (remove_stage_q)
        RM_IDLE:
          if (|expire_unsent)
            remove_stage_q <= RM_LOCATE;
        RM_LOCATE:
          remove_stage_q <= |remove_at ? RM_PREFIX : RM_IDLE;
        RM_PREFIX:
          remove_stage_q <= RM_GO;
        RM_GO:
          if (remove_go || !still_unsent)
            remove_stage_q <= RM_IDLE;
      endcase

  // The place found in the locate stage moves down with every pop. Locating and
  // the prefix that marks every place from there on take a stage each, to keep
  // the compare and the wide OR out of one cycle.
  always_ff @(posedge lclk_core) begin
    if (remove_stage_q == RM_IDLE) begin
      remove_hot_q   <= remove_pick;
      remove_entry_q <= encode(remove_pick);
    end
    if (remove_stage_q == RM_LOCATE) begin
      remove_at_q     <= np_sent ? remove_at >> 1 : remove_at;
      remove_slots_q  <= remove_slots;
      remove_slot_a_q <= remove_slot_a;
      remove_slot_b_q <= remove_slot_b;
    end
    if (remove_stage_q == RM_PREFIX)
      remove_ge_q <= np_sent ? {1'b1, remove_ge[N-1:1]} : remove_ge;
    else if (remove_stage_q == RM_GO && np_sent)
      remove_ge_q <= {1'b1, remove_ge_q[N-1:1]};
  end

  // Local completion pipeline
  local_stage_e      local_stage_q;
  logic [N-1:0]      local_hot_q;
  logic [W-1:0]      local_entry_q;
  logic              local_config_q;
  logic [N-1:0]      local_pick;
  logic              local_read;
  logic              local_done;
  logic [95:0]       local_header_q;

  assign local_pick = lowest_one(local_vec);
  assign local_done = local_stage_q == LC_OUT & lc_ready;

  // Timers
  logic [15:0]       tick_count_q;
  logic              tick_q;
  logic [GROUPS-1:0] group_tick_q;
  logic [11:0]       group_window_q [GROUPS];
  logic [11:0]       group_warn_q [GROUPS];

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      tick_count_q <= '0;
      tick_q       <= 1'b0;
    end else if (tick_count_q >= cfg_tick_divide) begin
      tick_count_q <= '0;
      tick_q       <= 1'b1;
    end else begin
      tick_count_q <= tick_count_q + 16'd1;
      tick_q       <= 1'b0;
    end

  // The tick and thresholds are registered once per group of 8 entries to cut
  // their fan-out from one flop to every entry.
  always_ff @(posedge lclk_core)
    if (!l_rst_n)
      group_tick_q <= '0;
    else
      group_tick_q <= {GROUPS{tick_q}};

  always_ff @(posedge lclk_core)
    for (int g = 0; g < GROUPS; g++) begin
      group_window_q[g] <= cfg_retry_window;
      group_warn_q[g]   <= cfg_warn_threshold;
    end

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      reach_retry_q <= '0;
      reach_warn_q  <= '0;
      for (int i = 0; i < N; i++)
        age_q[i] <= '0;
    end else
      for (int i = 0; i < N; i++) begin
        if (alloc_hot[i]) begin
          age_q[i]         <= '0;
          reach_retry_q[i] <= 1'b0;
          reach_warn_q[i]  <= 1'b0;
        end else begin
          if (group_tick_q[i/8] && !free_vec[i] && age_q[i] != 12'hfff)
            age_q[i] <= age_q[i] + 12'd1;
          reach_retry_q[i] <= group_window_q[i/8] != 12'd0 && age_q[i] >= group_window_q[i/8];
          reach_warn_q[i]  <= group_warn_q[i/8] != 12'd0 && age_q[i] >= group_warn_q[i/8];
        end
      end

  // Entry states
  logic [N-1:0] expire_sent;
  logic [N-1:0] expire_answering;
  logic [N-1:0] next_free;

  assign expire_sent      = sent_vec & (e_rst_q ? {N{1'b1}} : reach_retry_q & config_q & ~protect);
  assign expire_answering = answering_vec & reach_retry_q & config_q & ~protect;

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      for (int i = 0; i < N; i++)
        state_q[i] <= ST_FREE;
    end else
      for (int i = 0; i < N; i++)
        case (state_q[i])
          ST_FREE:
            if (alloc_hot[i])
              state_q[i] <= ST_UNSENT;
          ST_UNSENT:
            if (np_claim && head_hot[i])
              state_q[i] <= ST_CLAIMED;
            else if (remove_go && remove_hot_q[i])
              state_q[i] <= ST_LOCAL;
          ST_CLAIMED:
            if (np_sent)
              state_q[i] <= e_rst_q ? ST_LOCAL : ST_SENT;
            else if (np_unclaim)
              state_q[i] <= ST_UNSENT;
          ST_SENT:
            if (match_hot[i])
              state_q[i] <= e_rst_q ? ST_RESETTING : ST_ANSWERING;
            else if (expire_sent[i])
              state_q[i] <= ST_LOCAL;
          ST_ANSWERING:
            if (match_hot[i])
              state_q[i] <= e_rst_q ? ST_RESETTING : ST_STORED;
            else if (done_hot[i])
              state_q[i] <= e_rst_q ? ST_LOCAL : ST_SENT;
            else if (e_rst_q)
              state_q[i] <= ST_RESETTING;
            else if (expire_answering[i])
              state_q[i] <= ST_LOCAL;
          ST_STORED:
            if (done_hot[i]) begin
              if (cpl_done_retire)
                state_q[i] <= ST_FREE;
              else if (e_rst_q)
                state_q[i] <= ST_LOCAL;
              else
                state_q[i] <= ST_SENT;
            end else if (e_rst_q)
              state_q[i] <= ST_RESETTING;
          ST_RESETTING:
            if (done_hot[i])
              state_q[i] <= cpl_done_retire ? ST_FREE : ST_LOCAL;
          ST_LOCAL:
            if (local_done && local_hot_q[i])
              state_q[i] <= ST_FREE;
        endcase

  always_ff @(posedge lclk_core)
    for (int i = 0; i < N; i++) begin
      if (alloc_hot[i])
        config_q[i] <= np_alloc_config;
      if (np_sent && claimed_vec[i])
        seq_q[i] <= np_sent_seq;
    end

  // Spare entry: the lowest free entry, kept out of the pool until it is used. An entry
  // that owes an event is taken only when no other is free, and is swapped for one that
  // owes none as soon as there is one.
  logic [N-1:0] owed_vec;
  logic [N-1:0] spare_pool;
  logic [N-1:0] spare_clear;
  logic         spare_swap;

  assign spare_pool  = free_vec & ~spare_hot_q;
  assign spare_clear = spare_pool & ~owed_vec;
  assign next_free   = |spare_clear ? lowest_one(spare_clear) : lowest_one(spare_pool);
  assign spare_swap  = |(spare_hot_q & owed_vec) & |spare_clear;

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      spare_valid_q <= 1'b1;
      spare_q       <= '0;
      spare_hot_q   <= N'(1);
    end else if (!spare_valid_q || do_alloc || spare_swap) begin
      spare_valid_q <= |next_free;
      spare_q       <= encode(next_free);
      spare_hot_q   <= next_free;
    end

  // Unsent queue: pop at np_sent, removal at any place, append at the tail
  logic [N-1:0] shift;
  logic [N-1:0] valid_shifted;
  logic [N-1:0] append_here;

  always_comb
    for (int p = 0; p < N; p++) begin
      shift[p]         = np_sent | (remove_go & remove_ge_q[p]);
      valid_shifted[p] = shift[p] ? (p < N-1 ? q_valid_q[(p+1)%N] : 1'b0) : q_valid_q[p];
    end

  always_comb
    for (int p = 0; p < N; p++)
      append_here[p] = do_alloc & ~valid_shifted[p] & (p == 0 ? 1'b1 : valid_shifted[(p+N-1)%N]);

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      q_valid_q <= '0;
      claimed_q <= 1'b0;
    end else begin
      q_valid_q <= valid_shifted | append_here;
      if (np_claim)
        claimed_q <= 1'b1;
      else if (np_sent || np_unclaim)
        claimed_q <= 1'b0;
    end

  always_ff @(posedge lclk_core)
    for (int p = 0; p < N; p++)
      if (append_here[p]) begin
        q_entry_q[p]  <= spare_q;
        q_fwd_q[p]    <= np_alloc_fwd_pos;
        q_slots_q[p]  <= np_alloc_slots;
        q_slot_a_q[p] <= offer_a_q;
        q_slot_b_q[p] <= offer_b_q;
      end else if (shift[p] && p < N-1) begin
        q_entry_q[p]  <= q_entry_q[(p+1)%N];
        q_fwd_q[p]    <= q_fwd_q[(p+1)%N];
        q_slots_q[p]  <= q_slots_q[(p+1)%N];
        q_slot_a_q[p] <= q_slot_a_q[(p+1)%N];
        q_slot_b_q[p] <= q_slot_b_q[(p+1)%N];
      end

  // NP data slots. Offer a always holds an even slot and offer b an odd one, so the
  // two slots of a request lie in different data macros and rx_decode writes both in
  // the cycle of its allocation. Each offer is refilled from its own pool in the
  // cycle after it is used, so one-beat requests with two slots can follow each other.
  logic [HALF-1:0]     even_free;
  logic [HALF-1:0]     odd_free;
  logic [HALF-1:0]     even_low;
  logic [HALF-1:0]     odd_low;
  logic [NP_SLOTS-1:0] slot_freed;
  logic [NP_SLOTS-1:0] slot_taken;
  logic                take_a;
  logic                take_b;
  logic                next_a_valid;
  logic [5:0]          next_a;
  logic                next_b_valid;
  logic [5:0]          next_b;

  always_comb
    for (int k = 0; k < HALF; k++) begin
      even_free[k] = slot_free_q[2*k];
      odd_free[k]  = slot_free_q[2*k+1];
    end

  assign even_low = lowest_half(even_free);
  assign odd_low  = lowest_half(odd_free);

  always_comb begin
    slot_freed = '0;
    if (np_sent && q_slots_q[0] != 2'd0)
      slot_freed = slot_freed | decode_slot(q_slot_a_q[0]);
    if (np_sent && q_slots_q[0] == 2'd2)
      slot_freed = slot_freed | decode_slot(q_slot_b_q[0]);
    if (remove_go && remove_slots_q != 2'd0)
      slot_freed = slot_freed | decode_slot(remove_slot_a_q);
    if (remove_go && remove_slots_q == 2'd2)
      slot_freed = slot_freed | decode_slot(remove_slot_b_q);
  end

  // Refill
  assign take_a = do_alloc & np_alloc_slots != 2'd0;
  assign take_b = do_alloc & np_alloc_slots == 2'd2;

  always_comb begin
    next_a_valid = offer_a_valid_q & ~take_a;
    next_a       = offer_a_q;
    next_b_valid = offer_b_valid_q & ~take_b;
    next_b       = offer_b_q;
    slot_taken   = '0;
    if (!next_a_valid) begin
      next_a_valid = |even_free;
      next_a       = {encode_half(even_low), 1'b0};
      for (int k = 0; k < HALF; k++)
        slot_taken[2*k] = even_low[k];
    end
    if (!next_b_valid) begin
      next_b_valid = |odd_free;
      next_b       = {encode_half(odd_low), 1'b1};
      for (int k = 0; k < HALF; k++)
        slot_taken[2*k+1] = odd_low[k];
    end
  end

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      slot_free_q     <= {{(NP_SLOTS-2){1'b1}}, 2'b00};
      offer_a_valid_q <= 1'b1;
      offer_a_q       <= 6'd0;
      offer_b_valid_q <= 1'b1;
      offer_b_q       <= 6'd1;
    end else begin
      slot_free_q     <= (slot_free_q & ~slot_taken) | slot_freed;
      offer_a_valid_q <= next_a_valid;
      offer_a_q       <= next_a;
      offer_b_valid_q <= next_b_valid;
      offer_b_q       <= next_b;
    end

  // Header macro: allocation writes win, then dispatch reads, then local completions
  logic         read_pending_q;
  logic [W-1:0] read_entry_q;
  logic         dispatch_read;
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  // The upper half of each row is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         macro_valid_q;
  logic         macro_local_q;
  logic         capture_valid_q;
  logic         capture_local_q;
  logic [127:0] capture_q;

  assign dispatch_read = ~do_alloc & (np_rd_valid | read_pending_q);
  assign local_read    = ~do_alloc & ~np_rd_valid & ~read_pending_q & local_stage_q == LC_READ;
  assign ram_we        = do_alloc;
  assign ram_ce        = do_alloc | dispatch_read | local_read;

  always_comb
    if (do_alloc)
      ram_addr = 6'(spare_q);
    else if (np_rd_valid)
      ram_addr = 6'(q_entry_q[0]);
    else if (read_pending_q)
      ram_addr = 6'(read_entry_q);
    else
      ram_addr = 6'(local_entry_q);

  sram_64x256 u_nph (
    .clk   (lclk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({128'd0, np_alloc_header}),
    .rdata (ram_rdata)
  );

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      read_pending_q  <= 1'b0;
      macro_valid_q   <= 1'b0;
      macro_local_q   <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_local_q <= 1'b0;
    end else begin
      if (np_rd_valid && do_alloc)
        read_pending_q <= 1'b1;
      else if (!do_alloc)
        read_pending_q <= 1'b0;
      macro_valid_q   <= dispatch_read | local_read;
      macro_local_q   <= local_read;
      capture_valid_q <= macro_valid_q;
      capture_local_q <= macro_local_q;
    end

  always_ff @(posedge lclk_core) begin
    if (np_rd_valid)
      read_entry_q <= q_entry_q[0];
    if (macro_valid_q)
      capture_q <= ram_rdata[127:0];
  end

  assign np_rd_done   = capture_valid_q & ~capture_local_q;
  assign np_rd_header = capture_q;

  // Local completion header, DW0 in bits 31:0 with Fmt and Type in its bits 31:24. A
  // locked read (MRdLk, 3 or 4 DW header) is answered with CplLk, anything else with Cpl.
  logic [15:0] local_completer;
  logic [2:0]  local_status;
  logic        local_locked;
  logic [95:0] local_build;

  assign local_completer = local_config_q ? capture_q[95:80] : cfg_completer_id;
  assign local_status    = local_config_q ? CPL_CRS : CPL_CA;
  assign local_locked    = capture_q[31:24] == 8'h01 || capture_q[31:24] == 8'h21;

  always_comb begin
    local_build        = '0;
    local_build[31:24] = local_locked ? 8'h0b : 8'h0a;
    local_build[23:18] = capture_q[23:18];
    local_build[13:12] = capture_q[13:12];
    local_build[63:48] = local_completer;
    local_build[47:45] = local_status;
    local_build[43:32] = 12'd4;
    local_build[95:80] = capture_q[63:48];
    local_build[79:72] = capture_q[47:40];
  end

  always_ff @(posedge lclk_core)
    if (!l_rst_n)
      local_stage_q <= LC_IDLE;
    else
      case (local_stage_q)
        LC_IDLE:
          if (|local_vec)
            local_stage_q <= LC_READ;
        LC_READ:
          if (local_read)
            local_stage_q <= LC_WAIT1;
        LC_WAIT1:
          local_stage_q <= LC_WAIT2;
        LC_WAIT2:
          local_stage_q <= LC_OUT;
        LC_OUT:
          if (lc_ready)
            local_stage_q <= LC_IDLE;
        default:
          local_stage_q <= LC_IDLE;
      endcase

  always_ff @(posedge lclk_core) begin
    if (local_stage_q == LC_IDLE) begin
      local_hot_q    <= local_pick;
      local_entry_q  <= encode(local_pick);
      local_config_q <= |(local_pick & config_q);
    end
    if (local_stage_q == LC_WAIT2)
      local_header_q <= local_build;
  end

  assign lc_valid  = local_stage_q == LC_OUT;
  assign lc_header = local_header_q;

  // Near-timeout events, one per request. Each entry counts the events it owes, from the
  // cycle a request's age reaches the threshold until the event is handed to ring_node,
  // and the count survives retirement and reuse, so an entry reused with an event owed
  // still sends one event per request. The count saturates at 3 and a fourth event for
  // the entry is dropped. Because the spare avoids entries that owe events, that takes
  // three reuses of the entry, each while every free entry owed one.
  logic [N-1:0] warn_new;
  logic [N-1:0] warn_pick;
  logic [N-1:0] warn_sent;
  logic         event_start;
  logic         event_valid_q;
  logic [W-1:0] event_entry_q;

  always_comb
    for (int i = 0; i < N; i++)
      owed_vec[i] = owed_q[i] != 2'd0;

  assign warn_new    = reach_warn_q & ~config_q & ~warned_q & ~free_vec & ~local_vec;
  assign warn_pick   = lowest_one(owed_vec);
  assign event_start = ~event_valid_q & |owed_vec;
  assign warn_sent   = event_start ? warn_pick : '0;

  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      event_valid_q <= 1'b0;
      warned_q      <= '0;
    end else begin
      if (event_start)
        event_valid_q <= 1'b1;
      else if (event_ready)
        event_valid_q <= 1'b0;
      warned_q <= (warned_q & ~alloc_hot) | warn_new;
    end

  // Owed event counts
  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      for (int i = 0; i < N; i++)
        owed_q[i] <= 2'd0;
    end else
      for (int i = 0; i < N; i++)
        if (warn_new[i] && !warn_sent[i] && owed_q[i] != 2'd3)
          owed_q[i] <= owed_q[i] + 2'd1;
        else if (!warn_new[i] && warn_sent[i])
          owed_q[i] <= owed_q[i] - 2'd1;

  always_ff @(posedge lclk_core)
    if (event_start)
      event_entry_q <= encode(warn_pick);

  assign event_valid = event_valid_q;
  assign event_entry = event_entry_q;

  // Credit releases and counters
  logic       retire_done;
  logic       alloc_q;
  logic [1:0] retire_q;
  logic [6:0] live_q;
  logic [15:0] unmatched_q;
  logic [15:0] crs_sent_q;
  logic [15:0] aborts_sent_q;

  assign retire_done     = cpl_done_retire & |done_hot;
  assign np_retire_count = {1'b0, retire_done} + {1'b0, local_done};
  assign np_slot_release = remove_go ? remove_slots_q : 2'd0;

  // LIVE_ENTRIES follows one cycle behind, from registered counts
  always_ff @(posedge lclk_core)
    if (!l_rst_n) begin
      alloc_q       <= 1'b0;
      retire_q      <= '0;
      live_q        <= '0;
      unmatched_q   <= '0;
      crs_sent_q    <= '0;
      aborts_sent_q <= '0;
    end else begin
      alloc_q  <= do_alloc;
      retire_q <= np_retire_count;
      live_q   <= live_q + {6'd0, alloc_q} - {5'd0, retire_q};
      if (check_valid_q && !match)
        unmatched_q <= unmatched_q + 16'd1;
      if (local_done && local_config_q)
        crs_sent_q <= crs_sent_q + 16'd1;
      if (local_done && !local_config_q)
        aborts_sent_q <= aborts_sent_q + 16'd1;
    end

  assign stat_live_entries    = live_q;
  assign stat_unmatched_drops = unmatched_q;
  assign stat_crs_sent        = crs_sent_q;
  assign stat_aborts_sent     = aborts_sent_q;
  assign busy                 = live_q != 7'd0 | alloc_q | check_valid_q | event_valid_q | |owed_vec;

  // Ownership and credit rules
  logic [NP_SLOTS-1:0] offered_hot;
  logic [NP_SLOTS-1:0] held_hot;

  always_comb begin
    offered_hot = (offer_a_valid_q ? decode_slot(offer_a_q) : '0) |
                  (offer_b_valid_q ? decode_slot(offer_b_q) : '0);
    held_hot = '0;
    for (int p = 0; p < N; p++) begin
      if (q_valid_q[p] && q_slots_q[p] != 2'd0)
        held_hot = held_hot | decode_slot(q_slot_a_q[p]);
      if (q_valid_q[p] && q_slots_q[p] == 2'd2)
        held_hot = held_hot | decode_slot(q_slot_b_q[p]);
    end
  end

  // Checks are off while l_rst_n is low, or still unknown in a four-state run
  a_alloc_has_entry: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    np_alloc_valid |-> np_entry_avail && np_alloc_slots <= np_slot_avail);
  a_claim_has_head: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    np_claim |-> np_head_valid);
  a_sent_after_claim: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    np_sent || np_unclaim |-> claimed_q && !read_pending_q);
  a_spare_free: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    spare_valid_q |-> |(spare_hot_q & free_vec));
  a_offers_free: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    (slot_free_q & offered_hot) == '0 && (slot_free_q & held_hot) == '0 && (offered_hot & held_hot) == '0);
  a_offers_ready: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    spare_valid_q |-> offer_a_valid_q && offer_b_valid_q);
  a_slot_freed_once: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    (slot_freed & (slot_free_q | offered_hot)) == '0);
  a_done_kind: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    cpl_done_valid |-> !(cpl_done_retire && cpl_done_cut));
  a_done_stored: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    cpl_done_valid && cpl_done_retire |-> |(decode(cpl_done_entry) & (stored_vec | resetting_vec)));
  a_local_entry: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    local_stage_q != LC_IDLE |-> |(local_hot_q & local_vec));
  a_live_count: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    32'(live_q) + 32'(alloc_q) - 32'(retire_q) == N - $countones(free_vec));
  a_check_kind: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    cpl_check_final |-> cpl_check_valid);
  a_queue_unsent: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    $countones(q_valid_q) == $countones(unsent_vec | claimed_vec));
  a_final_not_answering: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    check_valid_q && check_final_q && !match |-> (check_hot_q & (answering_vec | resetting_vec)) == '0);

endmodule
