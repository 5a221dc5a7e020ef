// Upstream emulator link: beats land in a two-beat port buffer on the always-on branch, the
// core checks each message's sequence number at its header beat and keeps the decision for
// the rest of the message, and forwarded beats are packed into TLP words for up_cdc, shifted
// down by one DW after a 3 DW header. Until the echo of the last restart arrives, every
// message is dropped.
module up_link
  import sra_pkg::*;
(
  input  logic                   eclk_core,
  input  logic                   eclk_on,
  input  logic                   e_rst_n,
  input  logic                   l_rst_seen_e,
  input  logic                   e_core_en,

  // Emulator port
  input  logic [127:0]           emu_up_tdata,
  input  logic [3:0]             emu_up_tkeep,
  input  logic [UP_USER_W-1:0]   emu_up_tuser,
  input  logic                   emu_up_tlast,
  input  logic                   emu_up_tvalid,
  output logic                   emu_up_tready,

  // To up_cdc
  output logic                   up_wr_valid,
  input  logic                   up_wr_ready,
  output logic [255:0]           up_wr_data,
  output logic [7:0]             up_wr_keep,
  output logic                   up_wr_first,
  output logic                   up_wr_last,
  output logic [1:0]             up_wr_class,
  output logic [NP_INDEX_W-1:0]  up_wr_entry,
  output logic [15:0]            up_wr_hseq,
  output logic                   up_wr_cpl_last,
  input  logic                   up_wr_open,

  // Emulator requests that emu_dn_ack covers
  output logic                   up_read_valid,
  output logic [9:0]             up_read_length,

  // Restart and acknowledge
  input  logic                   dn_rd_open,
  input  logic                   restart_valid,
  input  logic [15:0]            restart_seq,
  input  logic [7:0]             restart_count,
  output logic [15:0]            up_ack,

  // Counters
  output logic [15:0]            stat_replays,
  output logic [15:0]            stat_lost_messages,

  // Wake and busy of the link units
  input  logic                   dn_wake_e,
  input  logic                   dn_busy_e,
  input  logic                   dn_link_busy,
  input  logic                   up_busy_e,
  output logic                   e_link_wake,
  output logic                   e_link_busy
);

  localparam logic [7:0] OPCODE_RESTART = 8'd1;
  localparam int SIDE_W = 1 + 16 + NP_INDEX_W + 2;

  typedef struct packed {
    logic [127:0]         data;
    logic [3:0]           keep;
    logic [UP_USER_W-1:0] user;
    logic                 last;
  } port_beat_t;

  // Per-beat sideband toward up_cdc: cpl_last, hseq, entry, class
  function automatic logic [SIDE_W-1:0] side_of(input logic [UP_USER_W-1:0] user);
    return {user[UP_LAST_BIT], user[UP_HSEQ_LSB +: 16], user[UP_ENTRY_LSB +: NP_INDEX_W],
            user[UP_CLASS_LSB +: 2]};
  endfunction

  // Port buffer, always on
  // Two beats, so that the registered tready can stay high while the core takes one beat a
  // cycle. A beat let in while the core gate closes waits here and wakes the core.
  port_beat_t port_beat [2];
  logic [1:0] port_full;
  logic [1:0] port_full_next;
  logic       port_put;
  logic       port_put_index;
  logic       port_get;
  logic       port_get_index;
  logic       head_index;
  logic       port_valid;
  logic       tvalid_seen;
  port_beat_t head;
  logic       core_take;

  assign port_put = emu_up_tvalid & emu_up_tready;
  assign port_get = core_take & e_core_en;
  assign port_valid = |port_full;
  assign head = port_beat[head_index];

  always_comb begin
    port_full_next = port_full;
    if (port_put) begin
      port_full_next[port_put_index] = 1'b1;
    end
    if (port_get) begin
      port_full_next[port_get_index] = 1'b0;
    end
  end

  // head_index is a copy of port_get_index for the wide beat select alone
  always_ff @(posedge eclk_on) begin
    if (!e_rst_n) begin
      port_full <= 2'b00;
      port_put_index <= 1'b0;
      port_get_index <= 1'b0;
      head_index <= 1'b0;
      emu_up_tready <= 1'b0;
      tvalid_seen <= 1'b0;
    end else begin
      port_full <= port_full_next;
      port_put_index <= port_put_index ^ port_put;
      port_get_index <= port_get_index ^ port_get;
      head_index <= port_get_index ^ port_get;
      emu_up_tready <= e_core_en & up_wr_open & ~l_rst_seen_e & ~&port_full_next;
      tvalid_seen <= emu_up_tvalid;
    end
  end

  // The free entry that is next in line samples the pins in every cycle with tready high,
  // so emu_up_tvalid only steers the flags and indices, and the entries stand still while
  // the core sleeps.
  always_ff @(posedge eclk_on) begin
    for (int i = 0; i < 2; i++) begin
      if (emu_up_tready && !port_full[i] && port_put_index == 1'(i)) begin
        port_beat[i] <= {emu_up_tdata, emu_up_tkeep, emu_up_tuser, emu_up_tlast};
      end
    end
  end

  // Restart number and count
  // Both are only trusted when they left dn_cdc after dn_cdc last opened. Every lrst_n gives
  // N = 0 again, so the count tells an old echo from the one awaited.
  logic        await_echo;
  logic        restart_known;
  logic [15:0] restart_number;
  logic [7:0]  restart_tag;

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n || !dn_rd_open) begin
      restart_known <= 1'b0;
    end else if (restart_valid) begin
      restart_known <= 1'b1;
    end
  end

  always_ff @(posedge eclk_core) begin
    if (restart_valid) begin
      restart_number <= restart_seq;
      restart_tag <= restart_count;
    end
  end

  // Sequence check at the header beat
  logic        in_message;
  logic        message_forward;
  logic        message_shift;
  logic [15:0] expected;
  logic        expected_reload;
  logic        head_first;
  logic [15:0] head_seq;
  logic [1:0]  head_class;
  logic        head_echo;
  logic        head_in_order;
  logic        head_accept;
  logic        head_forward;
  logic        head_shift;

  // Both buffer entries are compared at once, so the wide head select stays off this path
  logic [1:0] entry_echo;
  logic [1:0] entry_in_order;

  for (genvar i = 0; i < 2; i++) begin : g_entry_check
    assign entry_echo[i] = (port_beat[i].user[UP_CLASS_LSB +: 2] == CLASS_CONTROL) &
                           (port_beat[i].data[7:0] == OPCODE_RESTART) &
                           (port_beat[i].data[23:16] == restart_tag) &
                           (port_beat[i].user[UP_HSEQ_LSB +: 16] == restart_number);
    assign entry_in_order[i] = (port_beat[i].user[UP_SEQ_LSB +: 16] == expected);
  end

  assign head_first = ~in_message;
  assign head_seq = head.user[UP_SEQ_LSB +: 16];
  assign head_class = head.user[UP_CLASS_LSB +: 2];
  assign head_echo = entry_echo[port_get_index] & restart_known;
  assign head_in_order = entry_in_order[port_get_index];
  assign head_accept = await_echo ? head_echo : head_in_order;
  assign head_forward = head_accept & ~await_echo & (head_class != CLASS_CONTROL) & up_wr_open;
  assign head_shift = ~head.data[29];

  // Check stage register
  logic              check_valid;
  logic [127:0]      check_data;
  logic [3:0]        check_keep;
  logic              check_first;
  logic              check_last;
  logic              check_forward;
  logic              check_shift;
  logic [SIDE_W-1:0] check_side;
  logic [15:0]       check_seq;
  logic              check_take;
  logic              check_dropped;
  logic              count_replay;
  logic              count_lost;
  logic              header_load;

  // The echo's own number only reaches the expected register a cycle later, so the
  // header behind an echo waits one cycle.
  assign core_take = port_valid & (~check_valid | check_take) & ~expected_reload;
  assign header_load = core_take & head_first;

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      check_valid <= 1'b0;
      in_message <= 1'b0;
      message_forward <= 1'b0;
      message_shift <= 1'b0;
      await_echo <= 1'b1;
      up_ack <= 16'hFFFF;
      expected <= 16'h0000;
      expected_reload <= 1'b0;
      check_dropped <= 1'b0;
    end else begin
      check_dropped <= header_load & ~await_echo & ~head_in_order;
      if (core_take) begin
        check_valid <= 1'b1;
        in_message <= ~head.last;
      end else if (check_take) begin
        check_valid <= 1'b0;
      end
      if (header_load) begin
        message_forward <= head_forward;
        message_shift <= head_shift;
      end else if (!up_wr_open) begin
        message_forward <= 1'b0;
      end
      expected_reload <= header_load & head_accept & await_echo;
      if (header_load && head_accept) begin
        up_ack <= head_seq;
      end
      if (expected_reload) begin
        expected <= up_ack + 16'd1;
      end else if (header_load && head_accept) begin
        expected <= expected + 16'd1;
      end
      if (!dn_rd_open || !up_wr_open) begin
        await_echo <= 1'b1;
      end else if (header_load && head_accept) begin
        await_echo <= 1'b0;
      end
    end
  end

  always_ff @(posedge eclk_core) begin
    if (core_take) begin
      check_data <= head.data;
      check_keep <= head.keep;
      check_first <= head_first;
      check_last <= head.last;
      check_forward <= head_first ? head_forward : (message_forward & up_wr_open);
      check_shift <= head_first ? head_shift : message_shift;
      check_side <= side_of(head.user);
      check_seq <= head_seq;
    end
  end

  // Emulator requests
  // up_read_valid is registered beside emu_dn_ack in dn_link, so a request counts from the
  // same edge on which emu_dn_ack shows its number, and not at all when erst_n comes first.
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      up_read_valid <= 1'b0;
    end else begin
      up_read_valid <= header_load & head_forward & (head_class == CLASS_NONPOSTED);
    end
  end

  always_ff @(posedge eclk_core) begin
    if (header_load) begin
      up_read_length <= head.data[9:0];
    end
  end

  // Counters
  // A dropped header is sorted into replay or gap in the cycle after the check, from its
  // registered number, which keeps the subtraction out of the check path.
  logic [15:0] check_behind;

  assign check_behind = expected - check_seq;

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      count_replay <= 1'b0;
      count_lost <= 1'b0;
    end else begin
      count_replay <= check_dropped & (check_behind <= 16'd32768);
      count_lost <= check_dropped & (check_behind > 16'd32768);
    end
  end

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      stat_replays <= '0;
      stat_lost_messages <= '0;
    end else begin
      stat_replays <= stat_replays + {15'd0, count_replay};
      stat_lost_messages <= stat_lost_messages + {15'd0, count_lost};
    end
  end

  // Gearbox
  // After a 3 DW header, each outgoing beat is DW1 to DW3 of one beat, held, followed by
  // DW0 of the next. A last beat with two DWs or more leaves a tail beat from the hold.
  logic              word_half;
  logic              word_free;
  logic              word_put;
  logic [95:0]       hold;
  logic              hold_first;
  logic              tail;
  logic [3:0]        tail_keep;
  logic [SIDE_W-1:0] tail_side;
  logic              check_send;
  logic              emit;
  logic [127:0]      emit_data;
  logic [3:0]        emit_keep;
  logic              emit_first;
  logic              emit_last;
  logic [SIDE_W-1:0] emit_side;
  logic              hold_load;

  assign word_put = up_wr_valid & up_wr_ready;
  assign word_free = ~up_wr_valid | word_put;
  assign check_send = check_valid & check_forward & up_wr_open;
  assign hold_load = check_send & ~tail & check_shift & check_first & ~check_last;

  always_comb begin
    emit = 1'b0;
    emit_data = check_data;
    emit_keep = check_keep;
    emit_first = check_first;
    emit_last = check_last;
    emit_side = check_side;
    if (tail) begin
      emit = word_free & up_wr_open;
      emit_data = {32'd0, hold};
      emit_keep = tail_keep;
      emit_first = 1'b0;
      emit_last = 1'b1;
      emit_side = tail_side;
    end else if (check_send && !hold_load) begin
      emit = word_free;
      if (check_shift && check_first) begin
        emit_data = {32'd0, check_data[95:0]};
        emit_keep = 4'b0111;
      end else if (check_shift) begin
        emit_data = {check_data[31:0], hold};
        emit_keep = 4'b1111;
        emit_first = hold_first;
        emit_last = check_last & ~check_keep[1];
      end else if (check_first) begin
        emit_keep = 4'b1111;
      end
    end
  end

  assign check_take = check_valid & ~tail & (~check_send | hold_load | word_free);

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n || !up_wr_open) begin
      tail <= 1'b0;
    end else if (tail) begin
      tail <= ~emit;
    end else if (check_take && check_send && check_shift && !check_first) begin
      tail <= check_last & check_keep[1];
    end
  end

  always_ff @(posedge eclk_core) begin
    if (check_take && check_send && check_shift) begin
      hold <= check_first ? check_data[95:0] : check_data[127:32];
      hold_first <= check_first;
      tail_keep <= {1'b0, check_keep[3:1]};
      tail_side <= check_side;
    end
  end

  // Word register, written into up_cdc
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n || !up_wr_open) begin
      up_wr_valid <= 1'b0;
      word_half <= 1'b0;
    end else if (emit) begin
      up_wr_valid <= emit_last | word_half;
      word_half <= ~emit_last & ~word_half;
    end else if (word_put) begin
      up_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge eclk_core) begin
    if (emit && word_half) begin
      up_wr_data[255:128] <= emit_data;
      up_wr_keep[7:4] <= emit_keep;
      up_wr_last <= emit_last;
    end else if (emit) begin
      up_wr_data[127:0] <= emit_data;
      up_wr_keep[3:0] <= emit_keep;
      up_wr_keep[7:4] <= 4'b0000;
      up_wr_first <= emit_first;
      up_wr_last <= emit_last;
      {up_wr_cpl_last, up_wr_hseq, up_wr_entry, up_wr_class} <= emit_side;
    end
  end

  // Wake and busy
  always_ff @(posedge eclk_on) begin
    if (!e_rst_n) begin
      e_link_wake <= 1'b0;
    end else begin
      e_link_wake <= tvalid_seen | port_valid | dn_wake_e;
    end
  end

  assign e_link_busy = port_valid | check_valid | up_wr_valid | word_half | tail | await_echo |
                       dn_busy_e | dn_link_busy | up_busy_e;

endmodule
