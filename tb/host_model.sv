`timescale 1ns/1ps

// Controller transaction layer: sends host TLPs within credits, takes tx_
module host_model
  import sra_pkg::*;
  import sra_tlp_pkg::*;
  import sra_ref_pkg::*;
(
  input  logic         lclk,
  input  logic         lrst_n,
  output logic [255:0] rx_tdata,
  output logic [7:0]   rx_tkeep,
  output logic         rx_tuser,
  output logic         rx_tlast,
  output logic         rx_tvalid,
  input  logic         rx_tready,
  input  logic [255:0] tx_tdata,
  input  logic [7:0]   tx_tkeep,
  input  logic         tx_tlast,
  input  logic         tx_tvalid,
  output logic         tx_tready,
  output logic         tx_np_credit,
  input  logic [1:0]   fc_ph_inc,
  input  logic [5:0]   fc_pd_inc,
  input  logic [1:0]   fc_nph_inc,
  input  logic [1:0]   fc_npd_inc
);

  localparam longint INITIAL[4] = '{PH_CREDITS, PD_CREDITS, NP_ENTRIES, NPD_CREDITS};

  // A request that has waited this long with tx_np_credit high is no longer waiting for credit.
  // The beats cover what the output stage of four beats took before the credit came.
  localparam int NP_STEADY_CYCLES = 8;
  localparam int NP_STEADY_BEATS = 5;
  bit tx_in_tlp_before = 0;

  // One outstanding host request
  class HostReq;
    Tlp request;
    int remaining;
    bit [63:0] next_addr;
    int retries_left;
  endclass

  // Knobs, set by the test
  int tx_ready_pct = 100;
  bit tx_hold = 0;
  bit np_credit = 1;
  int np_credits = -1;
  int np_credits_initial = -1;
  bit hold_sending = 0;
  int answer_min_ns = 20;
  int answer_max_ns = 200;
  int crs_retries = 0;

  // Results, read by the test
  int unsigned crs_received = 0;
  int unsigned ca_received = 0;
  Tlp locals_received[$];
  int unsigned requests_done = 0;
  int unsigned tlps_sent = 0;
  int unsigned tx_received = 0;
  int unsigned tx_first_beats = 0;
  bit rx_measure = 0;
  longint unsigned rx_offered = 0;
  longint unsigned rx_accepted = 0;
  bit tx_measure = 0;
  longint unsigned tx_beats = 0;
  longint unsigned tx_first_cycle = 0;
  longint unsigned tx_last_cycle = 0;
  longint unsigned cycle = 0;
  realtime last_tx_time = 0.0;
  realtime last_rx_time = 0.0;

  bit trace = 0;

  initial trace = $test$plusargs("trace");

  // Credit state
  longint avail[4];
  longint unsigned released[4];
  longint unsigned consumed[4];

  // Send side
  Tlp send_q[$];
  bit discard_q[$];
  Tlp current;
  bit current_discard;
  bit [31:0] current_dws[$];
  int current_beat;
  int current_beats;
  bit sending;

  // Answers to the emulator's reads
  Tlp answer_q[$];
  realtime answer_due[$];
  bit answer_frees[$];

  // Non-posted credit shown two cycles late, the most the controller may take
  bit np_shown_1 = 1;

  // Receive side
  bit [31:0] rx_dws[$];
  bit tx_in_tlp;
  realtime tx_first_time;
  bit tx_first_credit;
  bit tx_first_steady;

  // The last lclk edge with tx_tvalid low, and its value at a TLP's first beat
  realtime tx_idle_time = 0.0;
  realtime tx_first_idle;

  // Cycles and tx_ beats since tx_np_credit was last low or a request started on tx_
  int np_credit_steady = 0;
  int np_credit_beats = 0;
  int tx_beat_count;

  HostReq outstanding[256];
  bit [7:0] next_tag = 0;
  int live_requests = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      avail[k] = INITIAL[k];
      released[k] = 0;
      consumed[k] = 0;
    end
    rx_tvalid = 0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tuser = 0;
    rx_tlast = 0;
    tx_tready = 1;
    tx_np_credit = 1;
    sending = 0;
    tx_in_tlp = 0;
  end

  // Request building
  function automatic bit [7:0] take_tag();
    for (int i = 0; i < 256; i++) begin
      bit [7:0] t;
      t = 8'(next_tag + i);
      if (outstanding[t] == null) begin
        next_tag = 8'(t + 1);
        return t;
      end
    end
    fail($realtime, "bench: no free host tag");
    return 0;
  endfunction

  // Requester ID, and for requests other than reads the traffic class and attributes, as
  // any host function may set them
  function automatic void vary(Tlp t);
    t.hdr[1][31:16] = 16'($urandom);
    if (t.kind() == KIND_NONPOSTED) begin
      t.hdr[0][18] = 1'($urandom);
      if (!(t.fmt_type() == FT_MRD3 || t.fmt_type() == FT_MRD4)) begin
        t.hdr[0][22:20] = 3'($urandom);
        t.hdr[0][13:12] = 2'($urandom);
      end
    end
  endfunction

  function automatic void queue(Tlp t, bit discard = 0);
    send_q.push_back(t);
    discard_q.push_back(discard);
  endfunction

  function automatic void track(Tlp t, int retries);
    HostReq r;
    r = new();
    r.request = t;
    r.remaining = 4;
    if (t.fmt_type() == FT_MRD3 || t.fmt_type() == FT_MRD4)
      r.remaining = (t.hdr[0][9:0] == 0 ? 1024 : int'(t.hdr[0][9:0])) * 4;
    r.next_addr = t.address();
    r.retries_left = retries;
    outstanding[t.tag()] = r;
    live_requests++;
  endfunction

  function automatic void send_write(bit four_dw, bit [63:0] addr, int dws, int unsigned seed,
                                     bit discard = 0);
    Tlp t;
    t = make_write(four_dw, addr, dws, HOST_ID, 3'(seed % 3), 2'(seed % 4), seed);
    vary(t);
    queue(t, discard);
  endfunction

  function automatic void send_read(bit four_dw, bit [63:0] addr, int dws, bit discard = 0);
    Tlp t;
    t = make_read(four_dw, addr, dws, HOST_ID, take_tag(), 3'(addr[9:7]), 2'(addr[11:10]));
    vary(t);
    if (!discard)
      track(t, 0);
    queue(t, discard);
  endfunction

  // A locked read with TC and attributes zero
  function automatic void send_locked_read(bit four_dw, bit [63:0] addr, int dws);
    Tlp t;
    t = make_read(four_dw, addr, dws, HOST_ID, take_tag(), 3'd0, 2'd0);
    t.hdr[0][31:24] = four_dw ? FT_MRDLK4 : FT_MRDLK3;
    track(t, 0);
    queue(t);
  endfunction

  function automatic void send_config(bit write, bit [15:0] target, bit [9:0] register, int retries = 0);
    Tlp t;
    t = make_config(write, target[0], HOST_ID, take_tag(), target, register, {target, 6'h0, register});
    vary(t);
    track(t, retries);
    queue(t);
  endfunction

  function automatic void send_io(bit write, bit [31:0] addr);
    Tlp t;
    t = make_io(write, HOST_ID, take_tag(), addr, addr);
    vary(t);
    track(t, 0);
    queue(t);
  endfunction

  function automatic void send_fetch_add(bit [31:0] addr);
    Tlp t;
    t = make_fetch_add(HOST_ID, take_tag(), addr, addr);
    vary(t);
    track(t, 0);
    queue(t);
  endfunction

  // AtomicOp with an operand size that PCIe allows: FetchAdd and Swap 1 or 2 DW, CAS 2, 4 or 8 DW.
  // A CAS of 8 DW takes two NP slots.
  function automatic void send_atomic(bit [31:0] addr);
    case ($urandom_range(2))
      0: send_atomic_length(FT_FETCHADD3, addr, 1 + $urandom_range(1));
      1: send_atomic_length(FT_SWAP3, addr, 1 + $urandom_range(1));
      default: send_atomic_length(FT_CAS3, addr, 2 << $urandom_range(2));
    endcase
  endfunction

  function automatic void send_atomic_length(bit [7:0] ft, bit [63:0] addr, int dws);
    Tlp t;
    t = make_atomic(ft, HOST_ID, take_tag(), addr, dws, addr[31:0] ^ addr[63:32]);
    vary(t);
    track(t, 0);
    queue(t);
  endfunction

  // An atomic request with more payload than a non-posted request may carry
  function automatic void send_long_atomic(bit [31:0] addr);
    Tlp t;
    t = make_fetch_add(HOST_ID, 8'hFF, addr, addr);
    t.hdr[0][9:0] = 10'd9;
    fill(t, 9, addr);
    queue(t);
  endfunction

  function automatic void set_np_credits(int n);
    np_credits = n;
    np_credits_initial = n;
  endfunction

  function automatic void send_message(bit with_data, int dws, int unsigned seed);
    Tlp t;
    t = make_message(with_data, HOST_ID, 8'h7E, dws, seed);
    vary(t);
    queue(t);
  endfunction

  function automatic void send_unknown(int unsigned seed);
    queue(make_unknown(seed));
  endfunction

  function automatic bit idle();
    return !sending && send_q.size() == 0 && answer_q.size() == 0 && live_requests == 0 && !tx_in_tlp;
  endfunction

  function automatic bit credits_home();
    for (int k = 0; k < 4; k++)
      if (avail[k] != INITIAL[k])
        return 0;
    return 1;
  endfunction

  function automatic string credit_text();
    return $sformatf("PH %0d/%0d PD %0d/%0d NPH %0d/%0d NPD %0d/%0d", avail[0], INITIAL[0], avail[1],
                     INITIAL[1], avail[2], INITIAL[2], avail[3], INITIAL[3]);
  endfunction

  // Transaction layer reset: partial TLPs and queued work go, credits return
  function automatic void link_reset();
    send_q.delete();
    discard_q.delete();
    answer_q.delete();
    answer_due.delete();
    answer_frees.delete();
    np_credits = np_credits_initial;
    sending = 0;
    tx_in_tlp = 0;
    for (int i = 0; i < 256; i++)
      outstanding[i] = null;
    live_requests = 0;
    for (int k = 0; k < 4; k++) begin
      avail[k] = INITIAL[k];
      released[k] = 0;
      consumed[k] = 0;
    end
  endfunction

  function automatic bit can_send(Tlp t);
    case (t.kind())
      KIND_POSTED: return avail[CR_PH] >= 1 && avail[CR_PD] >= t.data_credits();
      KIND_NONPOSTED: return avail[CR_NPH] >= 1 && avail[CR_NPD] >= t.data_credits();
      default: return 1;
    endcase
  endfunction

  function automatic void take_credits(Tlp t);
    case (t.kind())
      KIND_POSTED: begin
        avail[CR_PH] -= 1;
        avail[CR_PD] -= t.data_credits();
        consumed[CR_PH] += 1;
        consumed[CR_PD] += t.data_credits();
      end
      KIND_NONPOSTED: begin
        avail[CR_NPH] -= 1;
        avail[CR_NPD] -= t.data_credits();
        consumed[CR_NPH] += 1;
        consumed[CR_NPD] += t.data_credits();
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_beat();
    bit [255:0] d;
    bit [7:0] k;
    d = '0;
    k = '0;
    for (int i = 0; i < 8; i++) begin
      int n;
      n = current_beat * 8 + i;
      if (n < current_dws.size()) begin
        d[32*i +: 32] = current_dws[n];
        k[i] = 1;
      end
    end
    rx_tdata <= d;
    rx_tkeep <= k;
    rx_tlast <= (current_beat == current_beats - 1);
    rx_tuser <= (current_beat == current_beats - 1) && current_discard;
    rx_tvalid <= 1;
  endfunction

  // Received TLP on tx_
  function automatic void take_tx(Tlp t, realtime first, bit credit, bit steady, realtime idle);
    HostReq r;
    if (trace)
      $display("%0.3f ns: tx %s", first, t.describe());
    model.tx_tlp(t, first, credit, steady, idle);
    tx_received++;
    last_tx_time = first;
    case (t.kind())
      KIND_NONPOSTED: begin
        Tlp answers[$];
        realtime due;
        if (t.requester_id() != EMU_ID)
          fail(first, $sformatf("tx_ request from requester %04h", t.requester_id()));
        if (np_credits == 0)
          fail(first, $sformatf("request on tx_ beyond the controller's non-posted credit: %s", t.describe()));
        if (np_credits > 0)
          np_credits--;
        answer(t, HOST_ID, 1, 1, answers);
        due = first + answer_min_ns + $urandom_range(answer_max_ns - answer_min_ns);
        foreach (answers[i]) begin
          answer_q.push_back(answers[i]);
          answer_due.push_back(due);
          answer_frees.push_back(i == answers.size() - 1);
        end
      end
      KIND_COMPLETION: begin
        r = outstanding[t.cpl_tag()];
        if (r == null) begin
          fail(first, $sformatf("tx_ completion with no request outstanding: %s", t.describe()));
          return;
        end
        if (t.cpl_requester_id() != r.request.requester_id()) begin
          fail(first, $sformatf("tx_ completion for requester %04h, request from %04h: %s", t.cpl_requester_id(),
                                r.request.requester_id(), t.describe()));
          return;
        end
        if (t.status() == CPL_CRS || t.status() == CPL_CA) begin
          locals_received.push_back(t);
          if (t.status() == CPL_CRS)
            crs_received++;
          else
            ca_received++;
          finish(t.cpl_tag(), first);
          if (t.status() == CPL_CRS && crs_retries > 0 && r.request.is_config()) begin
            crs_retries--;
            send_config(r.request.has_data(), r.request.target_id(), r.request.hdr[2][11:2]);
          end
          return;
        end
        if (t.status() != CPL_SC)
          fail(first, $sformatf("completion status %0d: %s", t.status(), t.describe()));
        if (t.byte_count() != 12'(r.remaining))
          fail(first, $sformatf("byte count %0d, expected %0d: %s", t.byte_count(), r.remaining,
                                t.describe()));
        if (r.request.fmt_type() == FT_MRD3 || r.request.fmt_type() == FT_MRD4) begin
          if (t.lower_address() != r.next_addr[6:0])
            fail(first, $sformatf("lower address %02h, expected %02h", t.lower_address(), r.next_addr[6:0]));
          foreach (t.data[i])
            if (t.data[i] != emu_memory(r.next_addr + 4 * i)) begin
              fail(first, $sformatf("read data DW%0d %08h, expected %08h at %0h", i, t.data[i],
                                    emu_memory(r.next_addr + 4 * i), r.next_addr + 4 * i));
              break;
            end
          r.remaining -= t.length_dw() * 4;
          r.next_addr += t.length_dw() * 4;
          if (r.remaining <= 0)
            finish(t.cpl_tag(), first);
        end else begin
          finish(t.cpl_tag(), first);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void finish(bit [7:0] tag, realtime now);
    outstanding[tag] = null;
    live_requests--;
    requests_done++;
  endfunction

  function automatic bit request_dw0(bit [31:0] dw0);
    Tlp t;
    t = new();
    t.hdr[0] = dw0;
    return t.kind() == KIND_NONPOSTED;
  endfunction

  // Clocked behaviour
  always @(posedge lclk) begin
    realtime now;
    now = $realtime;
    cycle++;

    if (!lrst_n) begin
      rx_tvalid <= 0;
      rx_tlast <= 0;
      rx_tuser <= 0;
      sending = 0;
      tx_in_tlp = 0;
    end else begin
      // Credit releases
      released[CR_PH] += fc_ph_inc;
      released[CR_PD] += fc_pd_inc;
      released[CR_NPH] += fc_nph_inc;
      released[CR_NPD] += fc_npd_inc;
      avail[CR_PH] += fc_ph_inc;
      avail[CR_PD] += fc_pd_inc;
      avail[CR_NPH] += fc_nph_inc;
      avail[CR_NPD] += fc_npd_inc;
      for (int k = 0; k < 4; k++)
        if (avail[k] > INITIAL[k])
          fail(now, $sformatf("credits released beyond those consumed: %s", credit_text()));
      model.check_releases(now, released);

      // Answers that are due
      while (answer_q.size() > 0 && answer_due[0] <= now) begin
        queue(answer_q.pop_front());
        void'(answer_due.pop_front());
        if (answer_frees.pop_front() && np_credits >= 0)
          np_credits++;
      end

      // rx_ beat accepted
      if (rx_measure && rx_tvalid)
        rx_offered++;
      if (rx_tvalid && rx_tready) begin
        if (rx_measure)
          rx_accepted++;
        last_rx_time = now;
        if (current_beat == current_beats - 1) begin
          if (trace)
            $display("%0.3f ns: rx %s%s", now, current.describe(), current_discard ? " discarded" : "");
          model.host_tlp(current, current_discard, now);
          tlps_sent++;
          sending = 0;
        end else begin
          current_beat++;
        end
      end

      // Next beat
      if (!(rx_tvalid && !rx_tready)) begin
        if (sending) begin
          drive_beat();
        end else if (send_q.size() > 0 && !hold_sending && can_send(send_q[0])) begin
          current = send_q.pop_front();
          current_discard = discard_q.pop_front();
          take_credits(current);
          current.to_dws(current_dws);
          current_beats = (current_dws.size() + 7) / 8;
          current_beat = 0;
          sending = 1;
          drive_beat();
        end else begin
          rx_tvalid <= 0;
          rx_tlast <= 0;
          rx_tuser <= 0;
        end
      end

      // tx_ beat taken
      if (tx_tvalid && tx_tready) begin
        int valid_dws;
        if (tx_measure) begin
          if (tx_beats == 0)
            tx_first_cycle = cycle;
          tx_last_cycle = cycle;
          tx_beats++;
        end
        if (!tx_in_tlp) begin
          rx_dws.delete();
          tx_in_tlp = 1;
          tx_first_time = now;
          tx_first_credit = tx_np_credit;
          tx_first_steady = np_credit_steady >= NP_STEADY_CYCLES && np_credit_beats >= NP_STEADY_BEATS;
          tx_first_idle = tx_idle_time;
          tx_beat_count = 0;
          tx_first_beats++;
        end
        tx_beat_count++;
        valid_dws = 0;
        for (int i = 0; i < 8; i++)
          if (tx_tkeep[i]) begin
            if (valid_dws != i)
              fail(now, $sformatf("tx_tkeep %b not contiguous", tx_tkeep));
            valid_dws++;
          end
        if (!tx_tlast && tx_tkeep != 8'hFF)
          fail(now, $sformatf("tx_tkeep %b on a beat before the last", tx_tkeep));
        if (tx_tkeep == 0)
          fail(now, "tx_tkeep zero");
        for (int i = 0; i < valid_dws; i++)
          rx_dws.push_back(tx_tdata[32*i +: 32]);
        if (tx_tlast) begin
          Tlp t;
          int hdws;
          tx_in_tlp = 0;
          t = new();
          for (int i = 0; i < 4 && i < rx_dws.size(); i++)
            t.hdr[i] = rx_dws[i];
          hdws = t.hdr_dws();
          if (hdws == 3)
            t.hdr[3] = 0;
          for (int i = hdws; i < rx_dws.size(); i++)
            t.data.push_back(rx_dws[i]);
          if (rx_dws.size() != t.total_dws() || t.kind() == KIND_UNKNOWN)
            fail(now, $sformatf("tx_ TLP of %0d DWs, header says %0d: %s", rx_dws.size(), t.total_dws(),
                                t.describe()));
          else
            take_tx(t, tx_first_time, tx_first_credit, tx_first_steady, tx_first_idle);
        end
      end
    end

    // A request whose first beat starts here restarts the count, as tx_np_credit follows it
    if (!lrst_n || !tx_np_credit || tx_tvalid && tx_tready && !tx_in_tlp_before && request_dw0(tx_tdata[31:0])) begin
      np_credit_steady <= 0;
      np_credit_beats <= 0;
    end else begin
      np_credit_steady <= np_credit_steady + 1;
      np_credit_beats <= np_credit_beats + int'(tx_tvalid && tx_tready);
    end
    tx_in_tlp_before <= tx_in_tlp;
    if (!tx_tvalid)
      tx_idle_time = now;

    // tx_tready and tx_np_credit for the next cycle
    tx_tready <= !tx_hold && ($urandom_range(99) < tx_ready_pct);
    np_shown_1 <= np_credit && np_credits != 0;
    tx_np_credit <= np_shown_1;
  end

endmodule
