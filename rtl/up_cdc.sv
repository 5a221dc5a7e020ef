// Upstream CDC FIFO: eight 256-bit TLP words with their sideband, written by up_link on
// eclk into flops and read by tx_buffer on lclk through a registered output word. Pointers
// and the flush handshake work as in dn_cdc, with the eclk side requesting. A TLP cut by an
// eclk reset reaches tx_buffer closed by an abort word. The completion credits of emulator
// requests that emu_dn_ack covers but that a flush discards are handed to dn_cdc for the grant.
module up_cdc
  import sra_pkg::*;
(
  // Write side, eclk
  input  logic                   eclk_core,
  input  logic                   e_rst_n,
  input  logic                   l_rst_seen_e,
  input  logic                   up_wr_valid,
  output logic                   up_wr_ready,
  input  logic [255:0]           up_wr_data,
  input  logic [7:0]             up_wr_keep,
  input  logic                   up_wr_first,
  input  logic                   up_wr_last,
  input  logic [1:0]             up_wr_class,
  input  logic [NP_INDEX_W-1:0]  up_wr_entry,
  input  logic [15:0]            up_wr_hseq,
  input  logic                   up_wr_cpl_last,
  output logic                   up_wr_open,
  output logic                   up_busy_e,
  input  logic                   up_read_valid,
  input  logic [9:0]             up_read_length,

  // Read side, lclk
  input  logic                   lclk_core,
  input  logic                   lclk_on,
  input  logic                   l_rst_n,
  output logic                   up_rd_valid,
  input  logic                   up_rd_ready,
  output logic [255:0]           up_rd_data,
  output logic [7:0]             up_rd_keep,
  output logic                   up_rd_first,
  output logic                   up_rd_last,
  output logic [1:0]             up_rd_class,
  output logic [NP_INDEX_W-1:0]  up_rd_entry,
  output logic [15:0]            up_rd_hseq,
  output logic                   up_rd_cpl_last,
  output logic                   up_rd_abort,
  output logic                   up_rd_flush,
  output logic                   up_wake_l,
  output logic                   up_busy_l,
  output logic [7:0]             lost_cplh,
  output logic [11:0]            lost_cpld
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;

  typedef struct packed {
    logic [255:0]          data;
    logic [7:0]            keep;
    logic                  first;
    logic                  last;
    logic [1:0]            msg_class;
    logic [NP_INDEX_W-1:0] entry;
    logic [15:0]           hseq;
    logic                  cpl_last;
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

  // Write side, eclk

  logic             wr_req;
  logic             wr_run;
  logic             wr_ready;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_e;
  logic             rd_ack_e;
  logic             rd_fresh_e;

  // Read pointer and read side flags into eclk
  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_gray_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (eclk_core),
      .rst_n (e_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_e[i])
    );
  end

  sync_bit u_rd_ack_sync (
    .clk   (eclk_core),
    .rst_n (e_rst_n),
    .d     (rd_ack),
    .q     (rd_ack_e)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_rd_fresh_sync (
    .clk   (eclk_core),
    .rst_n (e_rst_n),
    .d     (rd_fresh),
    .q     (rd_fresh_e)
  );

  // Fill level
  logic             wr_fire;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_bin_e;
  logic             wr_full_next;
  logic             wr_run_next;

  // The reset view closes the port in the cycle it arrives, ahead of the flush. It stays
  // off the word enables: a word written in that cycle is dropped by the flush at its end.
  assign up_wr_ready = wr_ready & ~l_rst_seen_e;
  assign wr_fire = up_wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + PTR_W'(wr_fire);
  assign rd_bin_e = from_gray(rd_gray_e);
  assign wr_full_next = (wr_bin_next[PTR_W-1] != rd_bin_e[PTR_W-1]) &&
                        (wr_bin_next[PTR_W-2:0] == rd_bin_e[PTR_W-2:0]);
  assign wr_run_next = wr_run | (~wr_req & ~rd_ack_e & (rd_gray_e == '0));

  // Flush handshake and write pointer
  always_ff @(posedge eclk_core) begin
    if (!e_rst_n || l_rst_seen_e || rd_fresh_e) begin
      wr_req <= 1'b1;
      wr_run <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      if (rd_ack_e) begin
        wr_req <= 1'b0;
      end
      wr_run <= wr_run_next;
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
      wr_ready <= wr_run_next & ~wr_full_next;
    end
  end

  assign up_wr_open = wr_run;

  // FIFO words
  word_t words [DEPTH];
  word_t wr_word;

  assign wr_word.data = up_wr_data;
  assign wr_word.keep = up_wr_keep;
  assign wr_word.first = up_wr_first;
  assign wr_word.last = up_wr_last;
  assign wr_word.msg_class = up_wr_class;
  assign wr_word.entry = up_wr_entry;
  assign wr_word.hseq = up_wr_hseq;
  assign wr_word.cpl_last = up_wr_cpl_last;

  always_ff @(posedge eclk_core) begin
    if (wr_fire) begin
      words[wr_bin[PTR_W-2:0]] <= wr_word;
    end
  end

  assign up_busy_e = (wr_gray != rd_gray_e) | ~wr_run;

  // Credits of covered requests, eclk
  // The totals are kept through erst_n, so that the lclk side can still read them once the
  // flush is over, and only an lclk reset clears them. They change only while the write side
  // runs, and the lclk side reads them when it opens, which is before the write side can run.
  logic        l_rst_e_n;
  logic [7:0]  taken_cplh;
  logic [11:0] taken_cpld;

  sync_bit u_l_rst_sync (
    .clk   (eclk_core),
    .rst_n (1'b1),
    .d     (l_rst_n),
    .q     (l_rst_e_n)
  );

  always_ff @(posedge eclk_core) begin
    if (!l_rst_e_n) begin
      taken_cplh <= '0;
      taken_cpld <= '0;
    end else if (e_rst_n && up_read_valid) begin
      taken_cplh <= taken_cplh + cplh_of(up_read_length);
      taken_cpld <= taken_cpld + cpld_of(up_read_length);
    end
  end

  // Read side, lclk

  logic             rd_run;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] wr_gray_l;
  logic             wr_req_l;
  logic             rd_in_msg;

  // Write pointer and flush request into lclk, on the always-on branch
  // Three stages on the pointer against two on the request, as in dn_cdc.
  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_gray_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (lclk_on),
      .rst_n (l_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_l[i])
    );
  end

  sync_bit u_wr_req_sync (
    .clk   (lclk_on),
    .rst_n (l_rst_n),
    .d     (wr_req),
    .q     (wr_req_l)
  );

  // Read control
  logic rd_avail;
  logic rd_pop;
  logic rd_load;
  logic rd_flush;
  logic rd_open;
  logic rd_in_msg_next;

  assign rd_avail = (wr_gray_l != rd_gray);
  assign rd_pop = up_rd_valid & up_rd_ready;
  assign rd_flush = rd_run & wr_req_l;
  assign rd_open = ~rd_run & ~rd_fresh & ~wr_req_l & (wr_gray_l == '0);
  assign rd_load = rd_run & ~wr_req_l & rd_avail & (~up_rd_valid | rd_pop);
  assign up_rd_flush = rd_flush;

  always_comb begin
    rd_in_msg_next = rd_in_msg;
    if (rd_pop) begin
      rd_in_msg_next = (rd_in_msg | up_rd_first) & ~up_rd_last;
    end
  end

  // Flush handshake and read pointer
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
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
      rd_fresh <= ~wr_req_l;
      rd_ack <= wr_req_l;
    end else if (rd_open) begin
      rd_ack <= 1'b0;
      rd_run <= 1'b1;
    end else if (rd_load) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  // Output word
  // A flush in the middle of a TLP leaves a closing word in the output register: no data,
  // last and abort set, and the sideband of the TLP it ends.
  word_t rd_word;

  assign rd_word = words[rd_bin[PTR_W-2:0]];

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      up_rd_valid <= 1'b0;
      rd_in_msg <= 1'b0;
    end else begin
      rd_in_msg <= rd_in_msg_next;
      if (rd_flush) begin
        up_rd_valid <= rd_in_msg_next;
      end else if (rd_load) begin
        up_rd_valid <= 1'b1;
      end else if (rd_pop) begin
        up_rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lclk_core) begin
    if (rd_flush) begin
      up_rd_keep <= '0;
      up_rd_first <= 1'b0;
      up_rd_last <= 1'b1;
      up_rd_abort <= 1'b1;
    end else if (rd_load) begin
      up_rd_data <= rd_word.data;
      up_rd_keep <= rd_word.keep;
      up_rd_first <= rd_word.first;
      up_rd_last <= rd_word.last;
      up_rd_class <= rd_word.msg_class;
      up_rd_entry <= rd_word.entry;
      up_rd_hseq <= rd_word.hseq;
      up_rd_cpl_last <= rd_word.cpl_last;
      up_rd_abort <= 1'b0;
    end
  end

  // Lost requests, lclk
  // known_ counts the credits of covered requests that reached tx_buffer whole or were
  // returned already. At each opening after an eclk reset the rest of the eclk totals belongs
  // to requests that the flush discarded, and goes to the grant once. After an lclk reset the
  // grant starts again, so the first opening only takes the totals over. A request that
  // tx_buffer drops from its non-posted ring at the flush is known here, and read_table
  // refunds it instead.
  logic [9:0]  rd_length;
  logic        sent_valid;
  logic [9:0]  sent_length;
  logic        known_valid;
  logic [7:0]  known_cplh;
  logic [11:0] known_cpld;

  always_ff @(posedge lclk_core) begin
    if (rd_pop) begin
      if (up_rd_first) begin
        rd_length <= up_rd_data[9:0];
      end
      sent_length <= up_rd_first ? up_rd_data[9:0] : rd_length;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= rd_pop & up_rd_last & ~up_rd_abort & (up_rd_class == CLASS_NONPOSTED);
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      known_valid <= 1'b0;
      known_cplh <= '0;
      known_cpld <= '0;
      lost_cplh <= '0;
      lost_cpld <= '0;
    end else if (rd_open) begin
      known_valid <= 1'b1;
      known_cplh <= taken_cplh;
      known_cpld <= taken_cpld;
      if (known_valid) begin
        lost_cplh <= lost_cplh + taken_cplh - known_cplh;
        lost_cpld <= lost_cpld + taken_cpld - known_cpld;
      end
    end else if (sent_valid) begin
      known_cplh <= known_cplh + cplh_of(sent_length);
      known_cpld <= known_cpld + cpld_of(sent_length);
    end
  end

  // Wake and busy, lclk
  always_ff @(posedge lclk_on) begin
    if (!l_rst_n) begin
      up_wake_l <= 1'b0;
    end else begin
      up_wake_l <= rd_avail | (wr_req_l ^ rd_ack);
    end
  end

  assign up_busy_l = up_rd_valid | rd_avail | ~rd_run | wr_req_l;

endmodule
