`timescale 1ns/1ps

// Emulator transactor: takes emu_dn_ messages, answers requests, sends its own traffic on emu_up_
module emu_model
  import sra_pkg::*;
  import sra_tlp_pkg::*;
  import sra_ref_pkg::*;
(
  input  logic                 eclk,
  input  logic                 erst_n,
  input  logic                 lrst_n,
  input  logic [127:0]         emu_dn_tdata,
  input  logic [3:0]           emu_dn_tkeep,
  input  logic [DN_USER_W-1:0] emu_dn_tuser,
  input  logic                 emu_dn_tlast,
  input  logic                 emu_dn_tvalid,
  output logic                 emu_dn_tready,
  input  logic [15:0]          emu_dn_ack,
  input  logic [7:0]           emu_dn_cplh_limit,
  input  logic [11:0]          emu_dn_cpld_limit,
  output logic [127:0]         emu_up_tdata,
  output logic [3:0]           emu_up_tkeep,
  output logic [UP_USER_W-1:0] emu_up_tuser,
  output logic                 emu_up_tlast,
  output logic                 emu_up_tvalid,
  input  logic                 emu_up_tready
);

  // A message waiting to go up, with its send options
  class UpMsg;
    Msg msg;
    bit forced_seq;
    bit echo;
    bit use_offset;
    int seq_offset;
    int pause_beat = -1;
    realtime pause_ns;
    realtime due;
  endclass

  // One of our own reads to the host
  class OwnRead;
    Tlp request;
    bit [15:0] seq;
    bit started;
    bit sent;
    int remaining;
    bit [63:0] next_addr;
    int budget_h;
    int budget_d;
    int used_h;
    int used_d;
  endclass

  // Knobs, set by the test
  int dn_ready_pct = 100;
  bit dn_halt = 0;
  bit answer_on = 1;
  int answer_min_ns = 10;
  int answer_max_ns = 300;
  bit split_reads = 1;
  bit hold_config_answers = 0;
  bit stale_after_echo = 0;
  bit hold_control = 0;
  realtime read_wait_ns = 200.0;

  // Results, read by the test
  int unsigned dn_received = 0;
  int unsigned up_sent = 0;
  int unsigned own_reads_done = 0;
  int unsigned restarts = 0;
  realtime restart_time = 0.0;
  bit restart_flag = 0;
  int unsigned dn_posted_seen = 0;
  bit dn_measure = 0;
  longint unsigned dn_beats = 0;
  longint unsigned dn_first_cycle = 0;
  longint unsigned dn_last_cycle = 0;
  longint unsigned cycle = 0;
  realtime last_dn_time = 0.0;
  realtime link_up_time = 0.0;
  longint unsigned last_up_cycle = 0;
  bit ack_reported = 0;
  bit trace = 0;

  initial trace = $test$plusargs("trace");

  // Upstream state
  bit link_up = 0;
  bit [15:0] next_seq = 0;
  UpMsg echo_q[$];
  UpMsg inject_q[$];
  UpMsg answer_pending[$];
  UpMsg answer_q[$];
  UpMsg own_q[$];
  UpMsg late_q[$];
  UpMsg stale_q[$];
  UpMsg current;
  bit [127:0] beat_data[$];
  bit [3:0] beat_keep[$];
  int beat_index;
  int word_beat;
  realtime word_time;
  bit sending = 0;
  realtime paused_until = 0.0;
  Msg last_accepted;

  // Own read accounting against the completion grant
  OwnRead reads[256];
  bit stale_tag[256];
  int live_reads = 0;
  bit [7:0] next_tag = 0;
  int unsigned issued_h = 0;
  int unsigned issued_d = 0;
  localparam int OWN_READS_MAX = 16;

  // emu_dn_ack as it last stood out of reset
  bit [15:0] ack_before = 0;
  bit ack_live = 0;

  // Reads that emu_dn_ack covered at an erst_n restart. We ignore their completions, and the
  // adapter returns their budgets, whether it sent them to the host or dropped them. Their tags
  // stay unused until the reference model has seen each one answered or lost.
  OwnRead orphans[256];
  int unsigned orphans_answered = 0;
  int unsigned lost_reads = 0;
  int unsigned grant_checks = 0;

  // Open reads at restarts after erst_n alone, by whether emu_dn_ack covered them
  int unsigned restart_covered = 0;
  int unsigned restart_uncovered = 0;

  // Restarts offered on emu_dn_ and not taken when the eclk logic entered reset
  int unsigned restarts_cut = 0;

  // Reset state of the eclk domain: an edge is a reset edge when erst_n was low two edges before
  logic [1:0] e_sample = '0;
  bit e_in_reset = 1;

  // Downstream collection
  bit dn_in_msg = 0;
  bit [DN_USER_W-1:0] dn_user;
  bit [127:0] dn_beats_data[$];
  bit [3:0] dn_beats_keep[$];
  realtime dn_first_time;
  bit [7:0] grant_h_last;
  bit [11:0] grant_d_last;

  initial begin
    emu_up_tvalid = 0;
    emu_up_tdata = '0;
    emu_up_tkeep = '0;
    emu_up_tuser = '0;
    emu_up_tlast = 0;
    emu_dn_tready = 1;
  end

  // Message building
  function automatic Msg tlp_msg(Tlp t, bit [1:0] cls);
    Msg m;
    m = new();
    m.cls = cls;
    m.tlp = t;
    return m;
  endfunction

  function automatic UpMsg wrap(Msg m);
    UpMsg u;
    u = new();
    u.msg = m;
    return u;
  endfunction

  function automatic void build_beats(Msg m);
    beat_data.delete();
    beat_keep.delete();
    if (m.cls == CLASS_CONTROL) begin
      beat_data.push_back({104'h0, m.count, 8'h0, m.opcode});
      beat_keep.push_back(4'h1);
      return;
    end
    beat_data.push_back({m.tlp.hdr_dws() == 4 ? m.tlp.hdr[3] : 32'h0, m.tlp.hdr[2], m.tlp.hdr[1],
                         m.tlp.hdr[0]});
    beat_keep.push_back(4'hF);
    for (int i = 0; i < m.tlp.data.size(); i += 4) begin
      bit [127:0] d;
      bit [3:0] k;
      d = '0;
      k = '0;
      for (int j = 0; j < 4; j++)
        if (i + j < m.tlp.data.size()) begin
          d[32*j +: 32] = m.tlp.data[i+j];
          k[j] = 1;
        end
      beat_data.push_back(d);
      beat_keep.push_back(k);
    end
  endfunction

  function automatic bit [UP_USER_W-1:0] up_user(Msg m);
    bit [UP_USER_W-1:0] u;
    u = '0;
    u[UP_SEQ_LSB +: 16] = m.seq;
    u[UP_CLASS_LSB +: 2] = m.cls;
    u[UP_ENTRY_LSB +: 6] = m.entry;
    u[UP_HSEQ_LSB +: 16] = m.hseq;
    u[UP_LAST_BIT] = m.last;
    return u;
  endfunction

  // Own traffic
  function automatic void queue_write(bit four_dw, bit [63:0] addr, int dws, int unsigned seed,
                                      int pause_beat = -1, realtime pause_ns = 0.0);
    UpMsg u;
    u = wrap(tlp_msg(make_write(four_dw, addr, dws, EMU_ID, 3'(seed % 2), 2'(seed % 4), seed), CLASS_POSTED));
    u.pause_beat = pause_beat;
    u.pause_ns = pause_ns;
    own_q.push_back(u);
  endfunction

  function automatic void queue_read(bit four_dw, bit [63:0] addr, int dws);
    own_q.push_back(wrap(tlp_msg(make_read(four_dw, {addr[63:4], 4'h0}, dws, EMU_ID, 0, 3'd0, 2'd0),
                                 CLASS_NONPOSTED)));
  endfunction

  // A compare-and-swap of our own, which counts against the grant as a read of its length
  function automatic void queue_cas(bit four_dw, bit [63:0] addr, int dws, int unsigned seed,
                                    int pause_beat = -1, realtime pause_ns = 0.0);
    UpMsg u;
    u = wrap(tlp_msg(make_atomic(four_dw ? FT_CAS4 : FT_CAS3, EMU_ID, 0, addr, dws, seed), CLASS_NONPOSTED));
    u.pause_beat = pause_beat;
    u.pause_ns = pause_ns;
    own_q.push_back(u);
  endfunction

  // A posted write sent with a sequence number offset from the expected one
  function automatic void inject_seq_offset(int offset, int unsigned seed);
    UpMsg u;
    u = wrap(tlp_msg(make_write(0, 64'h3000_0000 + 64'(seed) * 64, 4, EMU_ID, 0, 0, seed), CLASS_POSTED));
    u.forced_seq = 1;
    u.use_offset = 1;
    u.seq_offset = offset;
    inject_q.push_back(u);
  endfunction

  // The last accepted message again, with its own number
  function automatic void inject_replay_last();
    UpMsg u;
    if (last_accepted == null)
      return;
    u = wrap(last_accepted);
    u.forced_seq = 1;
    u.pause_beat = -1;
    inject_q.push_back(u);
  endfunction

  // A completion with a handle of our choice
  function automatic void send_stray_completion(bit [5:0] entry, bit [15:0] hseq, bit [7:0] tag);
    Msg m;
    m = tlp_msg(make_completion(1, EMU_ID, CPL_SC, 12'd4, HOST_ID, tag, 7'd0, 0, 0, 1, 99), CLASS_COMPLETION);
    m.entry = entry;
    m.hseq = hseq;
    m.last = 1;
    answer_q.push_back(wrap(m));
  endfunction

  function automatic string state_text();
    return $sformatf("sending %0d (beat %0d), %0d echo, %0d injected, %0d answers, %0d own, %0d stale, %0d reads, in message %0d, link %0d",
                     sending, beat_index, echo_q.size(), inject_q.size(), answer_pending.size() + answer_q.size(),
                     own_q.size(), stale_q.size(), live_reads, dn_in_msg, link_up);
  endfunction

  function automatic bit idle();
    return !sending && echo_q.size() == 0 && inject_q.size() == 0 && answer_pending.size() == 0 &&
           answer_q.size() == 0 && own_q.size() == 0 && stale_q.size() == 0 && live_reads == 0 &&
           !dn_in_msg;
  endfunction

  function automatic int unsigned budget_h(int bytes);
    return (bytes + 63) / 64 + 1;
  endfunction

  function automatic int unsigned budget_d(int bytes);
    return (bytes + 15) / 16 + (bytes + 63) / 64 + 1;
  endfunction

  // emu_dn_ack may cover a message from its header beat on, so a cut message counts too
  function automatic bit covered(OwnRead r);
    return (r.started || r.sent) && 16'(ack_before - r.seq) < 16'd32768;
  endfunction

  // Our reads that up_link has taken, by the present emu_dn_ack
  function automatic int reads_taken();
    int n;
    n = 0;
    foreach (reads[i])
      if (reads[i] != null && reads[i].sent && 16'(emu_dn_ack - reads[i].seq) < 16'd32768)
        n++;
    return n;
  endfunction

  function automatic bit grant_allows(int h, int d);
    bit [7:0] over_h;
    bit [11:0] over_d;
    over_h = 8'(issued_h + h - emu_dn_cplh_limit);
    over_d = 12'(issued_d + d - emu_dn_cpld_limit);
    return (over_h == 0 || over_h[7]) && (over_d == 0 || over_d[11]);
  endfunction

  // Restart: forget what came before it and echo the number and count
  function automatic void restart(Msg r, realtime now);
    UpMsg u;
    Msg m;
    restarts++;
    restart_time = now;
    restart_flag = r.lclk_reset;
    answer_pending.delete();
    answer_q.delete();
    echo_q.delete();

    // Our open reads have failed. Those that emu_dn_ack did not cover never reached the adapter,
    // so their credits come off our totals, and the adapter returns those of the others.
    for (int i = 0; i < 256; i++)
      if (reads[i] != null) begin
        if (r.lclk_reset) begin
        end else if (covered(reads[i])) begin
          orphans[i] = reads[i];
          model.read_covered(reads[i].request);
          restart_covered++;
        end else begin
          issued_h -= reads[i].budget_h;
          issued_d -= reads[i].budget_d;
          restart_uncovered++;
        end
        reads[i] = null;
        stale_tag[i] = 1;
      end
    live_reads = 0;
    if (r.lclk_reset) begin
      issued_h = 0;
      issued_d = 0;
      for (int i = 0; i < 256; i++) begin
        stale_tag[i] = 0;
        orphans[i] = null;
      end
    end
    m = new();
    m.cls = CLASS_CONTROL;
    m.opcode = OPCODE_RESTART;
    m.count = r.count;
    m.hseq = r.seq;
    m.seq = 16'($urandom);
    u = wrap(m);
    u.forced_seq = 1;
    u.echo = 1;
    echo_q.push_back(u);
  endfunction

  // Completions for one host request, or held back when the test asks
  function automatic void take_request(Msg m, realtime now);
    Tlp answers[$];
    realtime due;
    answer(m.tlp, EMU_ID, split_reads, 0, answers);
    due = now + answer_min_ns + $urandom_range(answer_max_ns - answer_min_ns);
    foreach (answers[i]) begin
      UpMsg u;
      Msg c;
      c = tlp_msg(answers[i], CLASS_COMPLETION);
      c.entry = m.entry;
      c.hseq = m.seq;
      c.last = (i == answers.size() - 1);
      u = wrap(c);
      u.due = due;
      if (hold_config_answers && m.tlp.is_config())
        late_q.push_back(u);
      else if (answer_on)
        answer_pending.push_back(u);
    end
  endfunction

  // Completion for one of our reads
  function automatic void take_completion(Tlp t, realtime now);
    OwnRead r;
    if (t.cpl_requester_id() != EMU_ID) begin
      fail(now, $sformatf("downstream completion for requester %04h", t.cpl_requester_id()));
      return;
    end
    r = reads[t.cpl_tag()];
    if (r == null && orphans[t.cpl_tag()] != null)
      return;
    if (r == null) begin
      if (!stale_tag[t.cpl_tag()])
        fail(now, $sformatf("downstream completion with no read outstanding: %s", t.describe()));
      return;
    end
    if (!is_memory_read(r.request)) begin
      if (t.status() != CPL_SC || t.byte_count() != 12'd4)
        fail(now, $sformatf("completion %s for %s", t.describe(), r.request.describe()));
      r.remaining = 4 * t.length_dw();
    end else if (t.status() != CPL_SC || t.byte_count() != 12'(r.remaining) || t.lower_address() != r.next_addr[6:0])
      fail(now, $sformatf("completion %s for a read with %0d bytes left at %0h", t.describe(), r.remaining,
                          r.next_addr));
    foreach (t.data[i])
      if (is_memory_read(r.request) && t.data[i] != host_memory(r.next_addr + 4 * i)) begin
        fail(now, $sformatf("host data DW%0d %08h, expected %08h", i, t.data[i],
                            host_memory(r.next_addr + 4 * i)));
        break;
      end
    r.used_h++;
    r.used_d += t.data_credits();
    r.remaining -= 4 * t.length_dw();
    r.next_addr += 4 * t.length_dw();
    if (r.used_h > r.budget_h || r.used_d > r.budget_d)
      fail(now, "bench: host completions exceed the read's budget");
    if (r.remaining <= 0) begin
      reads[t.cpl_tag()] = null;
      live_reads--;
      own_reads_done++;
    end
  endfunction

  // Any other request is answered by one completion
  function automatic bit is_memory_read(Tlp t);
    return t.fmt_type() == FT_MRD3 || t.fmt_type() == FT_MRD4;
  endfunction

  // At rest, each read that failed at a restart has either left tx_ and been answered, so the
  // adapter has returned its budget, or been dropped inside the adapter, which returns it now
  function automatic void settle_reads();
    foreach (orphans[i])
      if (orphans[i] != null) begin
        if (!orphans[i].request.on_tx) begin
          lost_reads++;
          model.read_lost(orphans[i].request);
        end else if (model.read_open(orphans[i].request)) begin
          continue;
        end else begin
          orphans_answered++;
        end
        orphans[i] = null;
        stale_tag[i] = 0;
      end
  endfunction

  // Credit conservation. With no read open and every completion read out, the grant less what
  // we have issued is the initial 64 and 192, because each read's budget comes back once: from
  // the adapter, through its completions and the unused rest once the last has arrived, or as a
  // refund for a covered read that it dropped, and from our own count for a read that emu_dn_ack
  // did not cover at a restart.
  function automatic void check_grant(realtime now);
    int partial;
    partial = 0;
    foreach (orphans[i])
      if (orphans[i] != null)
        partial++;
    if (live_reads != 0 || partial != 0) begin
      $display("%0.3f ns: completion grant not checked, %0d reads open, %0d failed reads still at the host", now,
               live_reads, partial);
      return;
    end
    grant_checks++;
    if (8'(emu_dn_cplh_limit - issued_h) != 8'(CPLH_RESERVE) ||
        12'(emu_dn_cpld_limit - issued_d) != 12'(CPLD_RESERVE))
      fail(now, $sformatf("completion grant %0d/%0d with %0d/%0d issued leaves %0d/%0d, expected %0d/%0d",
                          emu_dn_cplh_limit, emu_dn_cpld_limit, 8'(issued_h), 12'(issued_d),
                          8'(emu_dn_cplh_limit - issued_h), 12'(emu_dn_cpld_limit - issued_d), CPLH_RESERVE,
                          CPLD_RESERVE));
  endfunction

  function automatic void take_dn(realtime now);
    Msg m;
    m = new();
    m.seq = dn_user[DN_SEQ_LSB +: 16];
    m.cls = dn_user[DN_CLASS_LSB +: 2];
    m.entry = dn_user[DN_ENTRY_LSB +: 6];
    m.abort = emu_dn_tuser[DN_ABORT_BIT];
    m.first_time = dn_first_time;
    m.last_time = now;
    dn_received++;
    last_dn_time = now;
    if (trace)
      $display("%0.3f ns: dn seq %0d class %0d entry %0d abort %0d, %0d beats", now, m.seq, m.cls, m.entry, m.abort,
               dn_beats_data.size());
    if (m.abort) begin
      model.dn_message(m);
      return;
    end
    if (m.cls == CLASS_CONTROL) begin
      m.opcode = dn_beats_data[0][7:0];
      m.lclk_reset = dn_beats_data[0][8];
      m.count = dn_beats_data[0][23:16];
      if (dn_beats_data.size() != 1)
        fail(now, $sformatf("control message of %0d beats", dn_beats_data.size()));
      model.dn_message(m);
      if (m.opcode == OPCODE_RESTART)
        restart(m, now);
      return;
    end
    begin
      Tlp t;
      int payload_beats;
      t = new();
      for (int i = 0; i < 4; i++)
        t.hdr[i] = dn_beats_data[0][32*i +: 32];
      if (dn_beats_keep[0] != 4'hF)
        fail(now, $sformatf("header beat with tkeep %b", dn_beats_keep[0]));
      if (t.hdr_dws() == 3 && t.hdr[3] != 0)
        fail(now, $sformatf("3 DW header padded with %08h", t.hdr[3]));
      if (t.hdr_dws() == 3)
        t.hdr[3] = 0;
      payload_beats = (t.length_dw() + 3) / 4;
      if (dn_beats_data.size() != payload_beats + 1)
        fail(now, $sformatf("message of %0d beats for %s", dn_beats_data.size(), t.describe()));
      for (int b = 1; b < dn_beats_data.size(); b++) begin
        int n;
        n = 0;
        for (int j = 0; j < 4; j++)
          if (dn_beats_keep[b][j]) begin
            if (n != j)
              fail(now, $sformatf("emu_dn_tkeep %b not contiguous", dn_beats_keep[b]));
            n++;
          end
        if (b < dn_beats_data.size() - 1 && dn_beats_keep[b] != 4'hF)
          fail(now, $sformatf("emu_dn_tkeep %b before the last beat", dn_beats_keep[b]));
        for (int j = 0; j < n; j++)
          t.data.push_back(dn_beats_data[b][32*j +: 32]);
      end
      m.tlp = t;
      model.dn_message(m);
      case (m.cls)
        CLASS_NONPOSTED: take_request(m, now);
        CLASS_COMPLETION: take_completion(t, now);
        default: dn_posted_seen++;
      endcase
    end
  endfunction

  // Pick the next upstream message
  function automatic UpMsg next_message(realtime now);
    UpMsg u;
    if (!link_up && stale_q.size() > 0 && erst_n && lrst_n)
      return stale_q.pop_front();
    if (echo_q.size() > 0)
      return echo_q.pop_front();
    if (!link_up)
      return null;
    if (inject_q.size() > 0)
      return inject_q.pop_front();
    if (answer_q.size() > 0)
      return answer_q.pop_front();
    if (own_q.size() > 0) begin
      u = own_q[0];
      if (u.msg.cls == CLASS_NONPOSTED) begin
        int bytes;
        bit [7:0] tag;
        OwnRead r;
        bytes = u.msg.tlp.length_field() * 4;
        if (now < link_up_time + read_wait_ns || live_reads >= OWN_READS_MAX ||
            !grant_allows(budget_h(bytes), budget_d(bytes)))
          return null;
        tag = next_tag;
        while (reads[tag] != null || stale_tag[tag])
          tag++;
        next_tag = 8'(tag + 1);
        u.msg.tlp.hdr[1][15:8] = tag;
        r = new();
        r.request = u.msg.tlp;
        r.remaining = bytes;
        r.next_addr = u.msg.tlp.address();
        r.budget_h = budget_h(bytes);
        r.budget_d = budget_d(bytes);
        reads[tag] = r;
        live_reads++;
        issued_h += r.budget_h;
        issued_d += r.budget_d;
      end
      return own_q.pop_front();
    end
    return null;
  endfunction

  function automatic void drive_up();
    emu_up_tdata <= beat_data[beat_index];
    emu_up_tkeep <= beat_keep[beat_index];
    emu_up_tlast <= (beat_index == beat_data.size() - 1);
    emu_up_tuser <= up_user(current.msg);
    emu_up_tvalid <= 1;
  endfunction

  always @(posedge eclk) begin
    realtime now;
    bit e_reset_edge;
    now = $realtime;
    cycle++;
    e_reset_edge = !e_sample[1];

    // Downstream beats, which move until the eclk domain enters reset
    if (e_reset_edge) begin
      if (!e_in_reset && emu_dn_tvalid && emu_dn_tuser[DN_CLASS_LSB +: 2] == CLASS_CONTROL)
        restarts_cut++;
      dn_in_msg = 0;
    end else if (emu_dn_tvalid && emu_dn_tready) begin
      if (dn_measure) begin
        if (dn_beats == 0)
          dn_first_cycle = cycle;
        dn_last_cycle = cycle;
        dn_beats++;
      end
      if (!dn_in_msg) begin
        dn_in_msg = 1;
        dn_user = emu_dn_tuser;
        dn_first_time = now;
        dn_beats_data.delete();
        dn_beats_keep.delete();
      end else if ((emu_dn_tuser & ~(DN_USER_W'(1) << DN_ABORT_BIT)) != dn_user) begin
        fail(now, $sformatf("emu_dn_tuser %h changed within a message from %h", emu_dn_tuser, dn_user));
      end
      if (emu_dn_tuser[DN_ABORT_BIT] && !emu_dn_tlast)
        fail(now, "emu_dn_ abort bit before the last beat");
      dn_beats_data.push_back(emu_dn_tdata);
      dn_beats_keep.push_back(emu_dn_tkeep);
      if (emu_dn_tlast) begin
        dn_in_msg = 0;
        take_dn(now);
      end
    end
    // Holding control messages, each other beat is taken in the cycle after it is seen, so that
    // a restart is never taken
    if (hold_control)
      emu_dn_tready <= !emu_dn_tready && emu_dn_tvalid && emu_dn_tuser[DN_CLASS_LSB +: 2] != CLASS_CONTROL;
    else
      emu_dn_tready <= !dn_halt && ($urandom_range(99) < dn_ready_pct);

    // Completion grant
    if (erst_n && lrst_n && link_up && (emu_dn_cplh_limit != grant_h_last || emu_dn_cpld_limit != grant_d_last))
      model.grant_seen(emu_dn_cplh_limit, emu_dn_cpld_limit, now);
    grant_h_last = emu_dn_cplh_limit;
    grant_d_last = emu_dn_cpld_limit;

    // emu_dn_ack settles on the last accepted number
    if (link_up && erst_n && lrst_n && !model.drop_until_echo && cycle > last_up_cycle + ACK_SETTLE_CYCLES &&
        !(sending && beat_index > 0) &&
        emu_dn_ack != model.ack && !ack_reported) begin
      fail(now, $sformatf("emu_dn_ack %0d, last accepted %0d", emu_dn_ack, model.ack));
      ack_reported = 1;
    end

    // Answers that are due
    begin
      UpMsg waiting[$];
      waiting.delete();
      foreach (answer_pending[i])
        if (answer_pending[i].due <= now)
          answer_q.push_back(answer_pending[i]);
        else
          waiting.push_back(answer_pending[i]);
      answer_pending = waiting;
    end

    // Upstream beats. emu_dn_ack is read up to the edge on which the eclk domain enters reset,
    // because until then the adapter may still take a message.
    if (ack_live && !e_in_reset)
      ack_before = emu_dn_ack;

    // The adapter waits for the echo of the restart after the reset, so an echo of one taken
    // before it is not sent
    if (e_reset_edge) begin
      ack_live = 0;
      echo_q.delete();
      if (sending && current.echo) begin
        sending = 0;
        emu_up_tvalid <= 0;
      end
    end
    if (!erst_n || !lrst_n)
      link_up = 0;
    if (emu_up_tvalid && emu_up_tready && !e_reset_edge) begin
      if (beat_index == 0 && current.msg.cls == CLASS_NONPOSTED && reads[current.msg.tlp.tag()] != null &&
          reads[current.msg.tlp.tag()].request == current.msg.tlp) begin
        reads[current.msg.tlp.tag()].seq = current.msg.seq;
        reads[current.msg.tlp.tag()].started = 1;
      end
      if (current.pause_beat == beat_index)
        paused_until = now + current.pause_ns;
      if (beat_index == word_beat)
        word_time = now;
      beat_index++;
      if (beat_index == beat_data.size()) begin
        Msg m;
        m = current.msg;
        m.last_time = now;
        if (trace)
          $display("%0.3f ns: up %s", now, m.describe());
        if (m.cls == CLASS_NONPOSTED && reads[m.tlp.tag()] != null && reads[m.tlp.tag()].request == m.tlp) begin
          reads[m.tlp.tag()].seq = m.seq;
          reads[m.tlp.tag()].sent = 1;
        end
        model.up_message(m, word_time);
        up_sent++;
        last_up_cycle = cycle;
        sending = 0;
        if (current.echo && erst_n && lrst_n) begin
          next_seq = 16'(m.seq + 1);
          link_up = 1;
          ack_live = 1;
          link_up_time = now;
          if (stale_after_echo) begin
            foreach (late_q[i])
              answer_q.push_back(late_q[i]);
            late_q.delete();
          end
        end else if (!current.forced_seq) begin
          next_seq = 16'(m.seq + 1);
        end
        if (!current.forced_seq || m.cls == CLASS_CONTROL)
          last_accepted = m;
      end
    end
    if (!(emu_up_tvalid && !emu_up_tready)) begin
      if (!sending) begin
        current = next_message(now);
        if (current != null) begin
          if (!current.forced_seq)
            current.msg.seq = next_seq;
          else if (current.use_offset)
            current.msg.seq = 16'(int'(next_seq) + current.seq_offset);
          current.msg.first_time = now;
          build_beats(current.msg);
          beat_index = 0;
          word_beat = model.first_word_beat(current.msg.tlp);
          sending = 1;
        end
      end
      if (sending && now >= paused_until)
        drive_up();
      else
        emu_up_tvalid <= 0;
    end
    e_in_reset = e_reset_edge;
    e_sample = {e_sample[0], erst_n};
  end

  // Held answers go out once the reset has ended and before the echo
  function automatic void release_stale();
    foreach (late_q[i])
      stale_q.push_back(late_q[i]);
    if (!stale_after_echo)
      late_q.delete();
  endfunction

endmodule
