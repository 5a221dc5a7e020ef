// Downstream emulator link: each dn_cdc word leaves as one or two 128-bit beats on emu_dn_,
// the upper half held for the next cycle so that dn_cdc refills meanwhile, and a skid
// register keeps emu_dn_tready to the output stage. When the lclk side goes into reset,
// beats not yet taken are dropped and a message already started is closed with tlast and
// abort. Restart messages pass like any other, and their number and count go to up_link.
module dn_link
  import sra_pkg::*;
(
  input  logic                   eclk_core,
  input  logic                   e_rst_n,
  input  logic                   l_rst_seen_e,

  // From dn_cdc
  input  logic                   dn_rd_valid,
  output logic                   dn_rd_ready,
  input  logic [255:0]           dn_rd_data,
  input  logic [7:0]             dn_rd_keep,
  input  logic                   dn_rd_first,
  input  logic                   dn_rd_last,
  input  logic [15:0]            dn_rd_seq,
  input  logic [1:0]             dn_rd_class,
  input  logic [NP_INDEX_W-1:0]  dn_rd_entry,
  input  logic                   dn_rd_abort,
  input  logic                   dn_rd_open,

  // Emulator port
  output logic [127:0]           emu_dn_tdata,
  output logic [3:0]             emu_dn_tkeep,
  output logic [DN_USER_W-1:0]   emu_dn_tuser,
  output logic                   emu_dn_tlast,
  output logic                   emu_dn_tvalid,
  input  logic                   emu_dn_tready,
  output logic [15:0]            emu_dn_ack,

  // To and from up_link
  input  logic [15:0]            up_ack,
  output logic                   restart_valid,
  output logic [15:0]            restart_seq,
  output logic [7:0]             restart_count,

  // To dispatch
  output logic                   flag_toggle,

  output logic                   dn_link_busy
);

  localparam logic [7:0] OPCODE_RESTART = 8'd1;

  typedef struct packed {
    logic [127:0]         data;
    logic [3:0]           keep;
    logic [DN_USER_W-1:0] user;
    logic                 last;
  } beat_t;

  // Link state
  // The reset view gives the earliest notice of an lclk reset, and dn_cdc closing shows
  // that it happened even when the view missed a short one. The link stays down until
  // dn_cdc has closed and opened again, so no word from before the reset goes out.
  logic link_down;
  logic link_closed;
  logic link_cut;
  logic link_down_now;

  assign link_down_now = l_rst_seen_e | ~dn_rd_open;
  assign link_cut = link_down_now & ~link_down;

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      link_down <= 1'b1;
      link_closed <= 1'b1;
    end else begin
      link_down <= link_down_now | (link_down & ~link_closed);
      link_closed <= (link_down & link_closed) | ~dn_rd_open;
    end
  end

  // Restart count, inserted into tdata[23:16] of each restart message
  logic       restart_word;
  logic [7:0] restart_number;

  assign restart_word = dn_rd_valid & dn_rd_first & (dn_rd_class == CLASS_CONTROL) &
                        (dn_rd_data[7:0] == OPCODE_RESTART);

  // Beat selection
  // The held upper half goes first. Otherwise the lower half of the dn_cdc word goes, and
  // the word is popped with it.
  logic  upper_valid;
  beat_t upper;
  logic  skid_valid;
  beat_t skid;
  beat_t lower;
  beat_t beat;
  logic  upper_empty;
  logic  push_ok;
  logic  push_upper;
  logic  push_lower;
  logic  push;
  logic  flag_owed;
  logic  restart_taken;

  assign upper_empty = (dn_rd_keep[7:4] == 4'b0000);

  assign lower.data = restart_word ? {dn_rd_data[127:24], restart_number, dn_rd_data[15:9],
                                      dn_rd_data[8] | flag_owed, dn_rd_data[7:0]}
                                   : dn_rd_data[127:0];
  assign lower.keep = dn_rd_keep[3:0];
  assign lower.last = dn_rd_last & upper_empty;
  assign lower.user = {dn_rd_abort & upper_empty, dn_rd_entry, dn_rd_class, dn_rd_seq};

  assign push_ok = ~skid_valid & ~link_down;
  assign push_upper = push_ok & upper_valid;
  assign push_lower = push_ok & ~upper_valid & dn_rd_valid;
  assign push = push_upper | push_lower;
  assign beat = upper_valid ? upper : lower;
  assign dn_rd_ready = push_ok & ~upper_valid;

  // lclk reset flag
  // An erst_n reset drops a restart that waits here, although dn_cdc has already given it
  // up, so the flag that it carried would be lost. The flag is therefore held through the
  // eclk reset and goes out with the next restart, until a restart is taken with it. It has
  // no reset: the first restart after power-up carries the flag from dispatch anyway, and
  // every reset view of this domain is also high during erst_n.
  assign restart_taken = emu_dn_tvalid & emu_dn_tready & (|emu_dn_tkeep) &
                         (emu_dn_tuser[17:16] == CLASS_CONTROL) & (emu_dn_tdata[7:0] == OPCODE_RESTART);

  always_ff @(posedge eclk_core) begin
    if (restart_word && push_lower && dn_rd_data[8]) begin
      flag_owed <= 1'b1;
    end else if (restart_taken) begin
      flag_owed <= 1'b0;
    end
  end

  // Dispatch keeps its own mark of the flag until it sees this toggle move, because dn_cdc
  // gives up the restart when it loads its output word, before the restart is taken here.
  // An eclk reset clears the toggle, a move that reaches dispatch no earlier than the reset
  // view, which wins.
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      flag_toggle <= 1'b0;
    end else if (restart_word && push_lower && dn_rd_data[8]) begin
      flag_toggle <= ~flag_toggle;
    end
  end

  // Upper half
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n || link_cut) begin
      upper_valid <= 1'b0;
    end else if (push_upper) begin
      upper_valid <= 1'b0;
    end else if (push_lower) begin
      upper_valid <= ~upper_empty;
    end
  end

  always_ff @(posedge eclk_core) begin
    if (push_lower) begin
      upper.data <= dn_rd_data[255:128];
      upper.keep <= dn_rd_keep[7:4];
      upper.last <= dn_rd_last;
      upper.user <= {dn_rd_abort, dn_rd_entry, dn_rd_class, dn_rd_seq};
    end
  end

  // Message open on the port
  logic                 taken;
  logic                 port_open;
  logic                 port_open_next;
  logic [DN_USER_W-2:0] port_user;

  assign taken = emu_dn_tvalid & emu_dn_tready;
  assign port_open_next = taken ? ~emu_dn_tlast : port_open;

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_next;
    end
  end

  always_ff @(posedge eclk_core) begin
    if (taken) begin
      port_user <= emu_dn_tuser[DN_USER_W-2:0];
    end
  end

  // Closing beat of a cut message, with no data
  beat_t closing;

  assign closing.data = emu_dn_tdata;
  assign closing.keep = 4'b0000;
  assign closing.last = 1'b1;
  assign closing.user = {1'b1, taken ? emu_dn_tuser[DN_USER_W-2:0] : port_user};

  // Output and skid registers
  logic  out_take;
  beat_t out_beat;

  assign out_take = ~emu_dn_tvalid | emu_dn_tready;

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      emu_dn_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (link_cut) begin
      emu_dn_tvalid <= port_open_next;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      emu_dn_tvalid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge eclk_core) begin
    if (!out_take && push) begin
      skid <= beat;
    end
  end

  // tlast is reset so that no control output is unknown before the first message
  always_ff @(posedge eclk_core) begin
    if (link_cut) begin
      out_beat <= closing;
    end else if (out_take && (skid_valid || push)) begin
      out_beat <= skid_valid ? skid : beat;
    end
    if (!e_rst_n) begin
      out_beat.last <= 1'b0;
    end
  end

  assign emu_dn_tdata = out_beat.data;
  assign emu_dn_tkeep = out_beat.keep;
  assign emu_dn_tuser = out_beat.user;
  assign emu_dn_tlast = out_beat.last;

  // Restart number and count for up_link
  // They are copied while the restart word waits and flagged when it goes.
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      restart_valid <= 1'b0;
      restart_number <= '0;
    end else begin
      restart_valid <= restart_word & push_lower;
      if (restart_word && push_lower) begin
        restart_number <= restart_number + 8'd1;
      end
    end
  end

  always_ff @(posedge eclk_core) begin
    if (restart_word) begin
      restart_seq <= dn_rd_seq;
      restart_count <= restart_number;
    end
  end

  // Acknowledge port register
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      emu_dn_ack <= '0;
    end else begin
      emu_dn_ack <= up_ack;
    end
  end

  assign dn_link_busy = emu_dn_tvalid | skid_valid | upper_valid | link_down;

endmodule
