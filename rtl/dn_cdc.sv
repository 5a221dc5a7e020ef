// Downstream CDC FIFO: eight 256-bit message words with their sideband, written by dispatch
// on lclk into flops and read by dn_link on eclk through a registered output word, with Gray
// pointers crossing through sync_bit. After a reset of either domain the lclk side requests a
// flush, the eclk side acknowledges it, and both pointers restart at zero before either side
// runs again. The cumulative completion grant crosses by its own request and acknowledge.
module dn_cdc
  import sra_pkg::*;
(
  // Write side, lclk
  input  logic                   lclk_core,
  input  logic                   l_rst_n,
  input  logic                   e_rst_seen_l,
  input  logic                   dn_wr_valid,
  output logic                   dn_wr_ready,
  input  logic [255:0]           dn_wr_data,
  input  logic [7:0]             dn_wr_keep,
  input  logic                   dn_wr_first,
  input  logic                   dn_wr_last,
  input  logic [15:0]            dn_wr_seq,
  input  logic [1:0]             dn_wr_class,
  input  logic [NP_INDEX_W-1:0]  dn_wr_entry,
  input  logic                   dn_wr_abort,
  output logic                   dn_wr_room2,
  output logic                   dn_busy_l,
  input  logic [7:0]             grant_cplh_limit,
  input  logic [11:0]            grant_cpld_limit,
  input  logic [7:0]             lost_cplh,
  input  logic [11:0]            lost_cpld,

  // Read side, eclk
  input  logic                   eclk_core,
  input  logic                   eclk_on,
  input  logic                   e_rst_n,
  output logic                   dn_rd_valid,
  input  logic                   dn_rd_ready,
  output logic [255:0]           dn_rd_data,
  output logic [7:0]             dn_rd_keep,
  output logic                   dn_rd_first,
  output logic                   dn_rd_last,
  output logic [15:0]            dn_rd_seq,
  output logic [1:0]             dn_rd_class,
  output logic [NP_INDEX_W-1:0]  dn_rd_entry,
  output logic                   dn_rd_abort,
  output logic                   dn_rd_open,
  output logic                   dn_wake_e,
  output logic                   dn_busy_e,
  output logic [7:0]             emu_dn_cplh_limit,
  output logic [11:0]            emu_dn_cpld_limit
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;

  typedef struct packed {
    logic [255:0]          data;
    logic [7:0]            keep;
    logic                  first;
    logic                  last;
    logic [15:0]           seq;
    logic [1:0]            msg_class;
    logic [NP_INDEX_W-1:0] entry;
    logic                  aborted;
  } word_t;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    bin[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // Registers that cross between the domains
  logic             rd_fresh;
  logic             rd_ack;
  logic [PTR_W-1:0] rd_gray;
  logic             grant_ack;

  // Write side, lclk

  logic             wr_req;
  logic             wr_run;
  logic             wr_ready;
  logic             wr_room2;
  logic             grant_synced;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_l;
  logic             rd_ack_l;
  logic             rd_fresh_l;

  // Read pointer and read side flags into lclk
  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_gray_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (lclk_core),
      .rst_n (l_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_l[i])
    );
  end

  sync_bit u_rd_ack_sync (
    .clk   (lclk_core),
    .rst_n (l_rst_n),
    .d     (rd_ack),
    .q     (rd_ack_l)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_rd_fresh_sync (
    .clk   (lclk_core),
    .rst_n (l_rst_n),
    .d     (rd_fresh),
    .q     (rd_fresh_l)
  );

  // Fill level
  logic             wr_fire;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_bin_l;
  logic [PTR_W-1:0] wr_fill_next;
  logic             wr_full_next;
  logic             wr_run_next;
  logic             wr_open_next;

  // The reset view closes the port in the cycle it arrives, ahead of the flush. It stays
  // off the word enables: a word written in that cycle is dropped by the flush at its end.
  assign dn_wr_ready = wr_ready & ~e_rst_seen_l;
  assign dn_wr_room2 = wr_room2 & ~e_rst_seen_l;
  assign wr_fire = dn_wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + PTR_W'(wr_fire);
  assign rd_bin_l = from_gray(rd_gray_l);
  assign wr_fill_next = wr_bin_next - rd_bin_l;
  assign wr_full_next = (wr_bin_next[PTR_W-1] != rd_bin_l[PTR_W-1]) &&
                        (wr_bin_next[PTR_W-2:0] == rd_bin_l[PTR_W-2:0]);
  assign wr_run_next = wr_run | (~wr_req & ~rd_ack_l & (rd_gray_l == '0));
  assign wr_open_next = wr_run & grant_synced;

  // Flush handshake and write pointer
  // The request stays up until the read side has flushed and said so. The write side then
  // runs once the acknowledge has dropped and the read pointer has been seen back at zero.
  // The read side's fresh flag also raises the request, because a read domain reset of one
  // or two cycles can pass without the reset view seeing it.
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n || e_rst_seen_l || rd_fresh_l) begin
      wr_req <= 1'b1;
      wr_run <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
      wr_room2 <= 1'b0;
    end else begin
      if (rd_ack_l) begin
        wr_req <= 1'b0;
      end
      wr_run <= wr_run_next;
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
      wr_ready <= wr_open_next & ~wr_full_next;
      wr_room2 <= wr_open_next & (wr_fill_next <= PTR_W'(DEPTH - 2));
    end
  end

  // FIFO words
  word_t words [DEPTH];
  word_t wr_word;

  assign wr_word.data = dn_wr_data;
  assign wr_word.keep = dn_wr_keep;
  assign wr_word.first = dn_wr_first;
  assign wr_word.last = dn_wr_last;
  assign wr_word.seq = dn_wr_seq;
  assign wr_word.msg_class = dn_wr_class;
  assign wr_word.entry = dn_wr_entry;
  assign wr_word.aborted = dn_wr_abort;

  always_ff @(posedge lclk_core) begin
    if (wr_fire) begin
      words[wr_bin[PTR_W-2:0]] <= wr_word;
    end
  end

  logic dn_empty_l;

  assign dn_empty_l = (wr_gray == rd_gray_l);

  // Completion grant, lclk side
  // The held copy only changes while no request is up and the last acknowledge has been
  // seen low, so the eclk side always samples a settled value. Credits of emulator requests
  // lost in up_cdc at an eclk reset are added as if their completions had been read out.
  logic [7:0]  grant_cplh;
  logic [11:0] grant_cpld;
  logic        grant_req;
  logic        grant_sent;
  logic        grant_ack_l;
  logic [7:0]  grant_cplh_held;
  logic [11:0] grant_cpld_held;
  logic        grant_changed;
  logic        grant_load;

  assign grant_cplh = grant_cplh_limit + lost_cplh;
  assign grant_cpld = grant_cpld_limit + lost_cpld;
  assign grant_changed = (grant_cplh != grant_cplh_held) | (grant_cpld != grant_cpld_held);
  assign grant_load = wr_run & ~grant_req & ~grant_ack_l & (~grant_sent | grant_changed);

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n || !wr_run) begin
      grant_req <= 1'b0;
      grant_sent <= 1'b0;
    end else if (grant_load) begin
      grant_req <= 1'b1;
      grant_sent <= 1'b1;
    end else if (grant_ack_l) begin
      grant_req <= 1'b0;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (grant_load) begin
      grant_cplh_held <= grant_cplh;
      grant_cpld_held <= grant_cpld;
    end
  end

  // First grant after each opening
  // Writes wait until the eclk registers show the grant, so that the restart message, which
  // is the first write, never reaches the emulator ahead of the grant it restarts from.
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n || !wr_run) begin
      grant_synced <= 1'b0;
    end else if (grant_sent && !grant_req && !grant_ack_l) begin
      grant_synced <= 1'b1;
    end
  end

  // A changed grant counts as busy from the next cycle, which keeps the compare off the
  // path into the wake controller.
  logic grant_waiting;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      grant_waiting <= 1'b0;
    end else begin
      grant_waiting <= ~grant_sent | grant_changed;
    end
  end

  assign dn_busy_l = ~dn_empty_l | ~wr_run | grant_req | grant_ack_l | grant_waiting;

  // Read side, eclk

  logic             rd_run;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] wr_gray_e;
  logic             wr_req_e;

  // Write pointer and flush request into eclk, on the always-on branch
  // Three stages on the pointer against two on the request, so a pointer that jumps back
  // to zero in a write side reset is never seen before the request that goes with it.
  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_gray_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (eclk_on),
      .rst_n (e_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_e[i])
    );
  end

  sync_bit u_wr_req_sync (
    .clk   (eclk_on),
    .rst_n (e_rst_n),
    .d     (wr_req),
    .q     (wr_req_e)
  );

  // Read control
  logic rd_avail;
  logic rd_pop;
  logic rd_load;
  logic rd_flush;

  assign rd_avail = (wr_gray_e != rd_gray);
  assign rd_pop = dn_rd_valid & dn_rd_ready;
  assign rd_flush = rd_run & wr_req_e;
  assign rd_load = rd_run & ~wr_req_e & rd_avail & (~dn_rd_valid | rd_pop);

  // Flush handshake and read pointer
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      rd_fresh <= 1'b1;
      rd_ack <= 1'b0;
      rd_run <= 1'b0;
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_flush) begin
      rd_ack <= 1'b1;
      rd_run <= 1'b0;
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_fresh) begin
      rd_fresh <= ~wr_req_e;
      rd_ack <= wr_req_e;
    end else if (!rd_run) begin
      if (!wr_req_e && wr_gray_e == '0) begin
        rd_ack <= 1'b0;
        rd_run <= 1'b1;
      end
    end else if (rd_load) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  assign dn_rd_open = rd_run;

  // Output word
  // A flush drops the word waiting here. dn_link closes a message that it has started.
  word_t rd_word;

  assign rd_word = words[rd_bin[PTR_W-2:0]];

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n || rd_flush) begin
      dn_rd_valid <= 1'b0;
    end else if (rd_load) begin
      dn_rd_valid <= 1'b1;
    end else if (rd_pop) begin
      dn_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge eclk_core) begin
    if (rd_load) begin
      dn_rd_data <= rd_word.data;
      dn_rd_keep <= rd_word.keep;
      dn_rd_first <= rd_word.first;
      dn_rd_last <= rd_word.last;
      dn_rd_seq <= rd_word.seq;
      dn_rd_class <= rd_word.msg_class;
      dn_rd_entry <= rd_word.entry;
      dn_rd_abort <= rd_word.aborted;
    end
  end

  // Completion grant, eclk side on the always-on branch
  logic grant_req_e;

  sync_bit u_grant_req_sync (
    .clk   (eclk_on),
    .rst_n (e_rst_n),
    .d     (grant_req),
    .q     (grant_req_e)
  );

  sync_bit u_grant_ack_sync (
    .clk   (lclk_core),
    .rst_n (l_rst_n),
    .d     (grant_ack),
    .q     (grant_ack_l)
  );

  always_ff @(posedge eclk_on) begin
    if (!e_rst_n) begin
      grant_ack <= 1'b0;
      emu_dn_cplh_limit <= 8'(CPLH_RESERVE);
      emu_dn_cpld_limit <= 12'(CPLD_RESERVE);
    end else if (grant_req_e && !grant_ack) begin
      grant_ack <= 1'b1;
      emu_dn_cplh_limit <= grant_cplh_held;
      emu_dn_cpld_limit <= grant_cpld_held;
    end else if (!grant_req_e) begin
      grant_ack <= 1'b0;
    end
  end

  // Wake and busy, eclk
  assign dn_wake_e = rd_avail | (wr_req_e ^ rd_ack) | (grant_req_e ^ grant_ack);
  assign dn_busy_e = dn_rd_valid | rd_avail | ~rd_run | wr_req_e | (grant_req_e ^ grant_ack);

endmodule
