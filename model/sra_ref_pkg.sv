// Transaction-level reference model of the speed-rate adapter
package sra_ref_pkg;
  import sra_pkg::*;
  import sra_tlp_pkg::*;

  // Register map
  localparam int REG_RETRY_WINDOW = 'h000;
  localparam int REG_WARN_THRESHOLD = 'h001;
  localparam int REG_TICK_DIVIDE = 'h002;
  localparam int REG_COMPLETER_ID = 'h003;
  localparam int REG_L_HOLDOFF = 'h004;
  localparam int REG_E_HOLDOFF = 'h005;
  localparam int REG_RX_DROPS = 'h008;
  localparam int REG_UNMATCHED_DROPS = 'h009;
  localparam int REG_CUT_TLPS = 'h00A;
  localparam int REG_CRS_SENT = 'h00B;
  localparam int REG_ABORTS_SENT = 'h00C;
  localparam int REG_LIVE_ENTRIES = 'h00D;
  localparam int REG_REPLAYS = 'h010;
  localparam int REG_LOST_MESSAGES = 'h011;

  localparam int EVENT_NEAR_TIMEOUT = 1;
  localparam bit [7:0] OPCODE_RESTART = 8'd1;

  // Credit types, in the order of the fc_ ports
  localparam int CR_PH = 0;
  localparam int CR_PD = 1;
  localparam int CR_NPH = 2;
  localparam int CR_NPD = 3;

  localparam realtime LCLK_NS = 0.941;
  localparam realtime ECLK_NS = 1.25;

  // Slack on the release deadline: the fc_ output register and our own sampling
  localparam realtime RELEASE_NS = 5 * LCLK_NS;

  // Outside the stated 4 cycles, a drop is released after the header decode
  localparam realtime DROP_RELEASE_NS = 24 * LCLK_NS;

  // From the threshold tick to the event's raise, and from retirement to tx_
  localparam realtime WARN_SLACK_NS = 16 * LCLK_NS;
  localparam realtime RETIRE_TX_NS = 24 * LCLK_NS;

  // A TLP accepted on emu_up_ this long before erst_n may still be in flight
  localparam realtime UP_FLIGHT_NS = 300.0;

  // A TLP accepted on emu_up_ this long before another TLP's first beat on tx_ was stored before
  // the read side started that TLP. It takes about 5 eclk and 7 lclk edges to the write while
  // tx_ is held, and the start comes up to 6 lclk cycles before the first beat. Used only to
  // count waits, never to judge an order.
  localparam realtime STORED_BEFORE_NS = 20.0;

  // emu_dn_ack covers a message by this many eclk cycles after its last beat
  localparam int ACK_SETTLE_CYCLES = 16;

  // A completion whose first word entered up_cdc 1 to 4 eclk edges before the eclk logic
  // entered reset may be read out after lclk has seen the reset, and is then unmatched. The
  // edges are counted from the nominal entry, so the last one allows for a held check stage.
  localparam int FLUSH_RACE_FIRST = 1;
  localparam int FLUSH_RACE_LAST = 5;

  // An emulator request taken on emu_up_ before the eclk logic entered reset may still start on tx_
  // this long after it, while the reset crosses to lclk. After that the transmit buffer has
  // dropped it.
  localparam realtime REQUEST_DROP_NS = 40 * LCLK_NS;

  // The adapter's read table, and how long after an entry was freed from a full table a request
  // may still wait for it
  localparam int EMU_READ_ENTRIES = 16;
  localparam realtime READ_FREE_NS = 40 * LCLK_NS;

  // Time from a reset's assertion to the last message that may still end normally
  localparam realtime RESET_GRACE_NS = 8.0;

  // An event's hand-off to the ring is taken as open for this long after the event was seen on
  // ring_out, which is the plan's spacing of events from one entry to the next
  localparam realtime HANDOFF_NS = 60.0;

  typedef enum int {
    NP_WAIT,
    NP_SENT,
    NP_ANSWERING,
    NP_DONE
  } np_state_e;

  // One host TLP that the adapter stored
  class HostRec;
    Tlp tlp;
    int index;
    tlp_kind_e kind;
    realtime arrival;
    bit seen;
    bit lost;
    bit maybe_lost;
    np_state_e np_state;
    int entry = -1;
    bit [15:0] seq;
    bit expiry_on;
    realtime exp_early;
    realtime exp_late;
    bit warn_on;
    realtime warn_early;
    realtime warn_late;
    bit warn_seen;
    bit warn_checked;
    bit local_expected;
    bit local_optional;
    bit local_seen;
    bit npd_due;
    bit answered;
    realtime done_time;
    realtime last_cpl_accept = -1.0;
  endclass

  // One upstream TLP on its way to tx_
  class UpRec;
    Tlp tlp;
    realtime accept;
    realtime word_time;
    bit optional;
    bit flush_race;
    HostRec request;
    bit cpl_last;
    int passes;
    int ahead_words;
    int completion_passes;
    bit ahead_completion;
    realtime ahead_time;
    int ahead_local;
    bit ahead_abort;
    realtime erst_time = -1.0;
  endclass

  // An emulator request in the adapter's read table, with the part of its budget not yet returned
  class EmuRead;
    Tlp request;
    int left_h;
    int left_d;
  endclass

  // One locally built completion that tx_ must show
  class LocalExp;
    HostRec request;
    bit [2:0] status;
    realtime early;
    realtime late;
    bit optional;
  endclass

  class Due;
    realtime when;
    int kind;
    int amount;
  endclass

  class SraModel;
    // Configuration shadow
    int unsigned retry_window;
    int unsigned warn_threshold;
    int unsigned tick_divide;
    int unsigned completer_id;
    int unsigned l_holdoff;
    int unsigned e_holdoff;

    // Host side
    HostRec recs[$];
    int dn_next;
    HostRec live_np[$];
    HostRec by_tag[256];
    HostRec by_entry[NP_ENTRIES];

    // Downstream sequence and restart
    bit dn_seq_valid;
    bit [15:0] dn_seq_last;
    bit restart_expected;
    bit restart_after_lrst;
    realtime reset_time;
    bit [15:0] restart_n;
    bit restart_n_valid;
    bit [7:0] restart_count;
    bit [7:0] restart_count_next;
    bit lclk_reset_since;

    // The last restart taken with the lclk reset flag, and whether the eclk logic entered reset
    // one or two edges after that take, where the flag may come again
    realtime flag_take_time = -1.0;
    int flag_take_edges = -1;
    bit flag_repeat_ok;
    int unsigned flag_repeats;
    bit erst_check_pending;
    bit [15:0] erst_last_seq;
    bit erst_last_valid;
    realtime erst_time = -1.0;
    bit window_open;

    // Upstream acceptance
    bit [15:0] up_expected;
    bit [15:0] ack;
    bit drop_until_echo;

    // Transmit side
    UpRec tx_pc[$];
    UpRec tx_np[$];
    UpRec due_pass;
    int due_pass_words;
    LocalExp local_exp[$];

    // Counters as ranges
    int unsigned rx_drops;
    int unsigned unmatched_min;
    int unsigned unmatched_max;
    int unsigned cut_max;
    int unsigned crs_seen;
    int unsigned ca_seen;
    int unsigned replays;
    int unsigned lost_messages;

    // Credits
    Due dues[$];
    longint unsigned required[4];

    // Completion grant
    longint unsigned stored_cplh;
    longint unsigned stored_cpld;
    bit grant_valid;
    bit [7:0] grant_h_seen;
    bit [11:0] grant_d_seen;

    // Credits that the adapter adds to the grant beyond the completions read out: the unused
    // budget of each emulator read once its last completion has arrived, and the budget of each
    // request that emu_dn_ack covered and an erst_n reset dropped before it left tx_. Pending are
    // the budgets of covered requests that have not left tx_ and may yet be dropped.
    longint unsigned returned_cplh;
    longint unsigned returned_cpld;
    longint pending_cplh;
    longint pending_cpld;

    // The read table, and the covered requests that have not left tx_
    EmuRead emu_reads[$];
    realtime read_table_freed = -1.0;
    Tlp covered_unsent[$];

    // Near-timeout events by entry. An rrst_n reset whose ring logic enters reset while the
    // last event seen may still be in its hand-off may repeat that event, once, as the next
    // event.
    HostRec event_holder[NP_ENTRIES];
    int event_last_entry = -1;
    realtime event_last_time = -1.0;
    int repeat_entry = -1;
    int unsigned events_seen;
    int unsigned events_repeated;
    int unsigned ring_resets;
    int unsigned ring_resets_in_handoff;
    int event_first_rec = 0;

    // Events for an entry whose request has not yet reached emu_dn_, held until it does
    int parked_entry[$];
    realtime parked_time[$];
    int unsigned events_before_sent;

    // Statistics for the report
    int unsigned dn_messages;
    int unsigned tx_tlps;
    int unsigned up_accepted;

    // Emulator requests that left tx_ after one or after two later TLPs passed them with
    // tx_np_credit high. Of these, the ones passed once behind a two-word TLP, and the ones
    // passed by at least one and by at least two completions.
    int unsigned passed_once;
    int unsigned passed_twice;
    int unsigned passed_once_two_words;
    int unsigned passed_by_completion;
    int unsigned passed_twice_by_completions;
    int unsigned passed_by_write_and_completion;

    // Emulator requests that waited at the head of their ring, with tx_np_credit steady, while the
    // last TLP ahead of them left tx_ and a later TLP was already stored behind them. Of these,
    // the ones behind an emulator completion, behind a write or a completion of three or more
    // words, and behind a locally built completion that left between that TLP and the request.
    // Closed waits are those in which the TLP ahead and the local completions after it took
    // three or more words, so that no later TLP may pass.
    int unsigned waited;
    int unsigned waited_closed;
    int unsigned waited_behind_completion;
    int unsigned waited_behind_long_write;
    int unsigned waited_behind_long_completion;
    int unsigned waited_behind_local;
    int unsigned waited_behind_local_closed;

    // Waits behind a Completer Abort (and of these, the reads passed once), behind two locally
    // built completions, and behind a write of seven or more words or a completion of five or more
    int unsigned waited_behind_abort;
    int unsigned waited_behind_abort_passed;
    int unsigned waited_behind_two_local;
    int unsigned waited_behind_longest_write;
    int unsigned waited_behind_longest_completion;

    function new();
      reset_lclk_registers();
      e_holdoff = 16;
      dn_next = 0;
      restart_expected = 1;
      restart_after_lrst = 1;
      drop_until_echo = 1;
      window_open = 1;
      reset_time = 0.0;
      lclk_reset_since = 1;
      restart_count_next = 0;
    endfunction

    function void reset_lclk_registers();
      retry_window = 0;
      warn_threshold = 0;
      tick_divide = 1062;
      completer_id = 0;
      l_holdoff = 16;
      rx_drops = 0;
      unmatched_min = 0;
      unmatched_max = 0;
      cut_max = 0;
      crs_seen = 0;
      ca_seen = 0;
    endfunction

    function realtime tick_ns();
      return (tick_divide + 1) * LCLK_NS;
    endfunction

    // Credit deadlines, kept in time order
    function void due(realtime when, int kind, int amount);
      Due d;
      int i;
      if (amount == 0)
        return;
      d = new();
      d.when = when;
      d.kind = kind;
      d.amount = amount;
      i = dues.size();
      while (i > 0 && dues[i-1].when > when)
        i--;
      dues.insert(i, d);
    endfunction

    // Called by the host model every lclk cycle with the released totals since lrst_n
    function void check_releases(realtime now, longint unsigned released[4]);
      string names[4] = '{"PH", "PD", "NPH", "NPD"};
      while (dues.size() > 0 && dues[0].when <= now) begin
        required[dues[0].kind] += dues[0].amount;
        void'(dues.pop_front());
      end
      for (int k = 0; k < 4; k++)
        if (released[k] < required[k])
          fail(now, $sformatf("%s credit release late: %0d released, %0d due by now", names[k],
                              released[k], required[k]));
    endfunction

    // Host TLP whose last beat was accepted on rx_
    function void host_tlp(Tlp t, bit discard, realtime now);
      HostRec rec;
      tlp_kind_e k;
      k = t.kind();
      if (discard || k == KIND_UNKNOWN || k == KIND_NONPOSTED && t.length_dw() > 8) begin
        rx_drops++;
        if (k == KIND_COMPLETION)
          read_completion(t, 0, now);
        if (k == KIND_POSTED) begin
          due(now + DROP_RELEASE_NS, CR_PH, 1);
          due(now + DROP_RELEASE_NS, CR_PD, t.data_credits());
        end else if (k == KIND_NONPOSTED) begin
          due(now + DROP_RELEASE_NS, CR_NPH, 1);
          due(now + DROP_RELEASE_NS, CR_NPD, t.data_credits());
        end
        return;
      end
      rec = new();
      rec.tlp = t;
      rec.index = recs.size();
      rec.kind = k;
      rec.arrival = now;
      rec.np_state = NP_WAIT;
      if (erst_time >= 0.0 && now < erst_time + 10 * LCLK_NS && window_open && !restart_after_lrst)
        rec.maybe_lost = 1;
      recs.push_back(rec);
      if (k == KIND_NONPOSTED) begin
        if (by_tag[t.tag()] != null)
          fail(now, $sformatf("bench: host tag %02h reused while live", t.tag()));
        by_tag[t.tag()] = rec;
        live_np.push_back(rec);
        if (t.is_config() && retry_window != 0) begin
          rec.expiry_on = 1;
          rec.exp_early = now + ((retry_window - 1) * tick_ns()) - 2 * LCLK_NS;
          rec.exp_late = now + retry_window * tick_ns() + 100 * LCLK_NS;
        end
        if (!t.is_config() && warn_threshold != 0) begin
          rec.warn_on = 1;
          rec.warn_early = now + ((warn_threshold - 1) * tick_ns()) - 2 * LCLK_NS;
          rec.warn_late = now + warn_threshold * tick_ns() + WARN_SLACK_NS;
        end
      end
      if (k == KIND_COMPLETION) begin
        stored_cplh += 1;
        stored_cpld += t.data_credits();
        read_completion(t, 1, now);
      end
    endfunction

    function void expect_local(HostRec rec, realtime early, realtime late, bit optional);
      LocalExp le;
      if (rec.local_expected || rec.answered)
        return;
      le = new();
      le.request = rec;
      le.status = rec.tlp.is_config() ? CPL_CRS : CPL_CA;
      le.early = early;
      le.late = late;
      le.optional = optional;
      rec.local_expected = 1;
      rec.local_optional = optional;
      local_exp.push_back(le);
    endfunction

    // Called every few lclk cycles: configuration requests reaching the retry window
    function void poll(realtime now);
      for (int i = live_np.size() - 1; i >= 0; i--) begin
        HostRec rec;
        rec = live_np[i];
        if (rec.answered || rec.lost) begin
          live_np.delete(i);
          continue;
        end
        if (rec.expiry_on && !rec.local_expected && now >= rec.exp_early &&
            (rec.np_state == NP_WAIT || rec.np_state == NP_SENT))
          expect_local(rec, rec.exp_early, rec.exp_late, 0);
      end
    endfunction

    // A whole message on emu_dn_ (or one cut with abort)
    function void dn_message(Msg m);
      int i;
      int skipped;
      HostRec rec;
      realtime now;
      now = m.last_time;
      if (m.abort) begin
        if (!window_open)
          fail(now, $sformatf("aborted downstream message outside a reset: %s", m.describe()));
        return;
      end
      if (m.cls == CLASS_CONTROL) begin
        if (m.opcode != OPCODE_RESTART)
          fail(now, $sformatf("downstream control message with opcode %0d", m.opcode));
        if (!restart_expected)
          fail(now, $sformatf("restart message without a reset: %s", m.describe()));
        if (restart_after_lrst && m.seq != 0)
          fail(now, $sformatf("restart after lrst_n has seq %0d, expected 0", m.seq));
        if (m.lclk_reset && flag_repeat_ok && !lclk_reset_since)
          flag_repeats++;
        else if (m.lclk_reset != lclk_reset_since)
          fail(now, $sformatf("restart with lclk reset flag %0d, expected %0d%s", m.lclk_reset, lclk_reset_since,
                              flag_take_edges < 0 ? "" :
                              $sformatf(" (the restart with the flag was taken %0d eclk edges before the eclk logic entered reset)",
                                        flag_take_edges)));
        flag_take_time = m.lclk_reset ? now : -1.0;
        flag_take_edges = -1;
        flag_repeat_ok = 0;
        if (m.count != restart_count_next)
          fail(now, $sformatf("restart count %0d, expected %0d", m.count, restart_count_next));
        restart_count = m.count;
        restart_count_next = 8'(m.count + 1);
        lclk_reset_since = 0;
        restart_expected = 0;
        restart_n = m.seq;
        restart_n_valid = 1;
        erst_check_pending = !restart_after_lrst && erst_last_valid;
        dn_seq_last = m.seq;
        dn_seq_valid = 1;
        dn_messages++;
        return;
      end
      if (restart_expected) begin
        // a message may still end normally while the reset is on its way to eclk
        if (m.last_time > reset_time + RESET_GRACE_NS)
          fail(now, $sformatf("downstream message before the restart message: %s", m.describe()));
        return;
      end
      if (dn_seq_valid && m.seq != 16'(dn_seq_last + 1))
        fail(now, $sformatf("downstream seq %0d, expected %0d", m.seq, 16'(dn_seq_last + 1)));
      dn_seq_last = m.seq;
      dn_seq_valid = 1;
      dn_messages++;

      // Find the stored TLP, skipping only those that may be missing
      i = dn_next;
      skipped = 0;
      while (i < recs.size()) begin
        rec = recs[i];
        if (!rec.seen && !rec.lost && m.tlp != null && rec.tlp.same(m.tlp))
          break;
        if (rec.seen || rec.lost) begin
          i++;
          continue;
        end
        if (rec.maybe_lost) begin
          rec.lost = 1;
          skipped++;
          if (rec.kind == KIND_NONPOSTED)
            expect_local(rec, erst_time, erst_time + 120 * LCLK_NS, 0);
          i++;
          continue;
        end
        if (rec.expiry_on && (rec.local_expected || m.first_time >= rec.exp_early)) begin
          // removed when its retry window ran out before it was sent
          if (!rec.local_expected)
            expect_local(rec, rec.exp_early, rec.exp_late, 0);
          rec.lost = 1;
          i++;
          continue;
        end
        break;
      end
      if (i >= recs.size() || m.tlp == null || !recs[i].tlp.same(m.tlp)) begin
        if (i < recs.size())
          fail(now, $sformatf("downstream message %s, expected %s (%s)", m.describe(),
                              recs[i].tlp.describe(), recs[i].tlp.diff(m.tlp)));
        else
          fail(now, $sformatf("downstream message with no stored TLP: %s", m.describe()));
        if (i < recs.size()) begin
          recs[i].seen = 1;
          dn_next = i + 1;
        end
        return;
      end
      rec = recs[i];
      if (rec.local_seen && !rec.expiry_on)
        fail(now, $sformatf("request sent after its locally built completion: %s", rec.tlp.describe()));
      rec.seen = 1;
      rec.maybe_lost = 0;
      dn_next = i + 1;

      // After an erst_n reset the first message fixes which TLPs were lost
      if (erst_check_pending) begin
        bit [15:0] gap;
        erst_check_pending = 0;
        gap = 16'(restart_n - erst_last_seq - 1);
        if (gap > skipped + 1)
          fail(now, $sformatf("restart seq %0d after erst_n: last seen %0d, %0d TLPs lost", restart_n,
                              erst_last_seq, skipped));
        for (int j = dn_next; j < recs.size(); j++)
          recs[j].maybe_lost = 0;
        window_open = 0;
      end else if (!restart_expected && !drop_until_echo) begin
        window_open = 0;
      end

      if (m.cls != rec.tlp.msg_class())
        fail(now, $sformatf("downstream class %0d for %s", m.cls, rec.tlp.describe()));
      if (rec.kind == KIND_NONPOSTED) begin
        if (m.entry >= NP_ENTRIES)
          fail(now, $sformatf("downstream entry %0d out of range", m.entry));
        else begin
          if (by_entry[m.entry] != null && by_entry[m.entry] != rec && !entry_retired(by_entry[m.entry]))
            fail(now, $sformatf("entry %0d given to %s while still held by %s", m.entry,
                                rec.tlp.describe(), by_entry[m.entry].tlp.describe()));
          by_entry[m.entry] = rec;
        end
        rec.entry = m.entry;
        rec.seq = m.seq;
        resolve_parked(rec);
        if (rec.np_state == NP_WAIT)
          rec.np_state = NP_SENT;
        // A request that expired on its way to a halted emulator had its data credits due at
        // its retry status already
        if (!rec.npd_due)
          due(m.last_time + RELEASE_NS, CR_NPD, rec.tlp.data_credits());
        rec.npd_due = 1;
      end else begin
        if (m.entry != 0)
          fail(now, $sformatf("downstream entry %0d on a %s", m.entry, rec.tlp.name()));
        if (rec.kind == KIND_POSTED) begin
          due(m.first_time + RELEASE_NS, CR_PH, 1);
          due(m.last_time + RELEASE_NS, CR_PD, rec.tlp.data_credits());
        end
      end
    endfunction

    // The tracker retires an entry when the last completion is stored or a locally built one is
    // queued, which can be long before tx_ shows it while tx_ is held. The model takes the entry
    // as free once the last completion was taken on emu_up_ or the local completion is expected.
    function bit entry_retired(HostRec rec);
      return rec.answered || rec.np_state == NP_DONE || rec.local_expected;
    endfunction

    // up_link packs a TLP into 256-bit words, shifting the payload by one DW after a 3 DW
    // header. The first word is complete at beat 1 after a 4 DW header and at beat 2 after a
    // 3 DW one, or at the last beat of a shorter message.
    function int first_word_beat(Tlp t);
      int last_beat;
      if (t == null)
        return 0;
      last_beat = (t.data.size() + 3) / 4;
      if (t.hdr_dws() == 4)
        return last_beat < 1 ? last_beat : 1;
      return last_beat < 2 ? last_beat : 2;
    endfunction

    // Port register, check stage and word register: the first word enters up_cdc on the third
    // eclk edge after the beat that completes it. A 3 DW header with a last beat of two DWs or
    // more ends the word with a tail beat from the hold, one edge later.
    function int first_word_edges(Tlp t);
      if (t != null && t.hdr_dws() == 3 && t.data.size() >= 2 && t.data.size() <= 4)
        return 4;
      return 3;
    endfunction

    function bit flush_race(UpRec u, realtime reset_edge);
      int ahead;
      ahead = $rtoi((reset_edge - u.word_time) / ECLK_NS + 0.5) - first_word_edges(u.tlp);
      return ahead >= FLUSH_RACE_FIRST && ahead <= FLUSH_RACE_LAST;
    endfunction

    // A whole message accepted on emu_up_, with the time of the beat that completed its first word
    function void up_message(Msg m, realtime word_time);
      UpRec u;
      HostRec rec;
      realtime now;
      now = m.last_time;
      if (drop_until_echo) begin
        if (m.cls == CLASS_CONTROL && m.opcode == OPCODE_RESTART && restart_n_valid &&
            !restart_expected && m.hseq == restart_n && m.count == restart_count) begin
          drop_until_echo = 0;
          ack = m.seq;
          up_expected = 16'(m.seq + 1);
          up_accepted++;
          if (!erst_check_pending)
            window_open = 0;
        end
        return;
      end
      if (m.seq != up_expected) begin
        if (16'(up_expected - m.seq) >= 1 && 16'(up_expected - m.seq) <= 32768)
          replays++;
        else
          lost_messages++;
        return;
      end
      ack = m.seq;
      up_expected = 16'(m.seq + 1);
      up_accepted++;
      if (m.cls == CLASS_CONTROL)
        return;
      u = new();
      u.tlp = m.tlp;
      u.accept = now;
      u.word_time = word_time;
      if (m.cls == CLASS_NONPOSTED) begin
        tx_np.push_back(u);
        return;
      end
      if (m.cls == CLASS_POSTED) begin
        tx_pc.push_back(u);
        return;
      end

      // Completion: match its handle against the live entries
      rec = by_entry[m.entry];
      if (rec == null || rec.seq != m.hseq || rec.answered || rec.local_seen ||
          !(rec.np_state == NP_SENT || rec.np_state == NP_ANSWERING) || rec.lost && !rec.seen) begin
        unmatched_min++;
        unmatched_max++;
        return;
      end
      if (rec.local_expected || rec.expiry_on && rec.np_state == NP_SENT && now >= rec.exp_early - 40 * LCLK_NS) begin
        if (rec.local_expected && now > rec.exp_late) begin
          unmatched_min++;
          unmatched_max++;
          return;
        end
        // completion and retry status race: either may reach the host
        unmatched_max++;
        u.optional = 1;
        if (!rec.local_expected)
          expect_local(rec, rec.exp_early, rec.exp_late, 1);
        else
          mark_local_optional(rec);
      end
      u.request = rec;
      u.cpl_last = m.last;
      rec.np_state = m.last ? NP_DONE : NP_ANSWERING;
      if (m.last)
        rec.last_cpl_accept = now;
      tx_pc.push_back(u);
    endfunction

    function void mark_local_optional(HostRec rec);
      foreach (local_exp[i])
        if (local_exp[i].request == rec)
          local_exp[i].optional = 1;
      rec.local_optional = 1;
    endfunction

    function void finish_request(HostRec rec, realtime now);
      rec.answered = 1;
      rec.done_time = now;
      rec.np_state = NP_DONE;
      if (by_tag[rec.tlp.tag()] == rec)
        by_tag[rec.tlp.tag()] = null;
      if (rec.entry >= 0 && by_entry[rec.entry] == rec)
        by_entry[rec.entry] = null;
    endfunction

    // A whole TLP on tx_, with tx_np_credit as it was at its first beat and the last lclk edge
    // before that beat with tx_tvalid low
    function void tx_tlp(Tlp t, realtime first, bit np_credit, bit credit_steady, realtime idle);
      tlp_kind_e k;
      int i;
      k = t.kind();
      tx_tlps++;

      // Locally built completion
      if (k == KIND_COMPLETION && (t.status() == CPL_CRS || t.status() == CPL_CA)) begin
        HostRec rec;
        Tlp expected;
        int li;

        // It takes the read side for one word, which counts toward the pass bound below
        if (tx_np.size() > 0 && due_pass == tx_np[0]) begin
          due_pass_words++;
          tx_np[0].ahead_local++;
          if (t.status() == CPL_CA)
            tx_np[0].ahead_abort = 1;
        end
        rec = by_tag[t.cpl_tag()];
        if (rec != null && !rec.local_expected && rec.maybe_lost)
          expect_local(rec, erst_time, erst_time + 120 * LCLK_NS, 0);
        if (rec != null && !rec.local_expected && rec.expiry_on && first >= rec.exp_early)
          expect_local(rec, rec.exp_early, rec.exp_late, 0);
        if (rec == null || !rec.local_expected) begin
          fail(first, $sformatf("unexpected locally built completion on tx_: %s", t.describe()));
          return;
        end
        li = -1;
        foreach (local_exp[j])
          if (local_exp[j].request == rec)
            li = j;
        expected = make_local(rec.tlp, rec.tlp.is_config() ? CPL_CRS : CPL_CA, 16'(completer_id));
        if (!expected.same(t))
          fail(first, $sformatf("locally built completion %s, expected %s (%s)", t.describe(),
                                expected.describe(), expected.diff(t)));
        if (li >= 0) begin
          foreach (tx_pc[j])
            if (!tx_pc[j].optional && tx_pc[j].accept < local_exp[li].early - 150 * LCLK_NS)
              fail(first, $sformatf("locally built completion for tag %02h passed %s, complete before it",
                                    t.cpl_tag(), tx_pc[j].tlp.describe()));
          local_exp.delete(li);
        end
        if (t.status() == CPL_CRS)
          crs_seen++;
        else
          ca_seen++;
        rec.local_seen = 1;
        due(first + RELEASE_NS, CR_NPH, 1);
        if (!rec.seen && !rec.npd_due) begin
          due(first + RELEASE_NS, CR_NPD, rec.tlp.data_credits());
          rec.npd_due = 1;
        end
        finish_request(rec, first);
        return;
      end

      // Emulator request
      if (k == KIND_NONPOSTED) begin
        i = 0;
        while (i < tx_np.size() && !tx_np[i].tlp.same(t) && tx_np[i].optional)
          i++;
        if (i >= tx_np.size() || !tx_np[i].tlp.same(t)) begin
          fail(first, $sformatf("TLP on tx_ that the emulator did not send: %s", t.describe()));
          return;
        end
        if (!np_credit)
          fail(first, $sformatf("request sent with tx_np_credit low: %s", t.describe()));

        // tx_ was idle after the reset had reached lclk, so the request was not yet in tx_out
        if (tx_np[i].erst_time >= 0.0 && idle > tx_np[i].erst_time + REQUEST_DROP_NS)
          fail(first, $sformatf("emulator request %s, taken on emu_up_ before the erst_n reset at %0.1f ns, started on tx_ after it",
                                t.describe(), tx_np[i].erst_time));
        read_sent(tx_np[i].tlp, first);
        foreach (tx_pc[j])
          if (!tx_pc[j].optional && tx_pc[j].accept < tx_np[i].accept)
            fail(first, $sformatf("request %s passed the earlier %s", t.describe(), tx_pc[j].tlp.describe()));
        foreach (local_exp[j])
          if (!local_exp[j].optional && local_exp[j].late < tx_np[i].accept)
            fail(first, $sformatf("request %s passed a locally built completion for tag %02h built before it",
                                  t.describe(), local_exp[j].request.tlp.tag()));
        if (tx_np[i].passes == 1)
          passed_once++;
        if (tx_np[i].passes >= 2)
          passed_twice++;
        if (tx_np[i].passes == 1 && tx_np[i].ahead_words == 2)
          passed_once_two_words++;
        if (tx_np[i].completion_passes >= 1)
          passed_by_completion++;
        if (tx_np[i].completion_passes >= 2)
          passed_twice_by_completions++;
        if (tx_np[i].completion_passes >= 1 && tx_np[i].passes > tx_np[i].completion_passes)
          passed_by_write_and_completion++;
        if (due_pass == tx_np[i] && credit_steady)
          count_wait(tx_np[i]);
        for (int j = 0; j <= i; j++)
          void'(tx_np.pop_front());
        due_pass = null;
        return;
      end

      // Posted TLP or emulator completion, in buffer order
      i = 0;
      while (i < tx_pc.size() && !tx_pc[i].tlp.same(t) && tx_pc[i].optional)
        i++;
      if (i >= tx_pc.size() || !tx_pc[i].tlp.same(t)) begin
        if (tx_pc.size() > 0)
          fail(first, $sformatf("tx_ TLP %s, expected %s (%s)", t.describe(), tx_pc[0].tlp.describe(),
                                tx_pc[0].tlp.diff(t)));
        else
          fail(first, $sformatf("unexpected TLP on tx_: %s", t.describe()));
        return;
      end
      // A later TLP passes a waiting request only while the request waits for credit, or when it
      // starts within two words of the start of the last TLP ahead of the request: the read side
      // sees each start a cycle late and takes the request three cycles after that start at the
      // earliest (Goral-SRA plan, Read order). due_pass_words counts the words read since that
      // start, a locally built completion's one word included. A stall on tx_ only delays the
      // next start, so the bound never rejects an order that the plan allows.
      if (tx_np.size() > 0) begin
        UpRec waiting;
        int words;
        waiting = tx_np[0];
        words = (t.total_dws() + 7) / 8;
        if (!waiting.optional && waiting.accept < tx_pc[i].accept) begin
          if (credit_steady && !(due_pass == waiting && due_pass_words <= 2) && !read_table_busy(first))
            fail(first, $sformatf("%s passed the earlier request %s while tx_np_credit was high", t.describe(),
                                  waiting.tlp.describe()));
          if (credit_steady && k == KIND_COMPLETION)
            waiting.completion_passes++;
          if (credit_steady)
            waiting.passes++;
          if (due_pass == waiting)
            due_pass_words += words;
        end else begin
          due_pass = null;
          if (tx_pc[i].accept < waiting.accept) begin
            due_pass = waiting;
            due_pass_words = words;
            waiting.ahead_words = words;
            waiting.ahead_completion = k == KIND_COMPLETION;
            waiting.ahead_time = first;
            waiting.ahead_local = 0;
            waiting.ahead_abort = 0;
            for (int j = i + 1; j < tx_pc.size(); j++)
              if (!tx_pc[j].optional && tx_pc[j].accept < waiting.accept)
                due_pass = null;
          end
        end
      end
      foreach (local_exp[j])
        if (!local_exp[j].optional && local_exp[j].late < tx_pc[i].accept)
          fail(first, $sformatf("%s passed a locally built completion for tag %02h built before it",
                                t.describe(), local_exp[j].request.tlp.tag()));
      // delivered after all, so not counted
      if (tx_pc[i].flush_race)
        unmatched_max--;
      if (tx_pc[i].request != null) begin
        HostRec rec;
        rec = tx_pc[i].request;
        if (rec.local_seen)
          fail(first, $sformatf("completion after a locally built one for tag %02h", rec.tlp.tag()));
        if (tx_pc[i].cpl_last) begin
          due(first + RELEASE_NS, CR_NPH, 1);
          for (int j = local_exp.size() - 1; j >= 0; j--)
            if (local_exp[j].request == rec)
              local_exp.delete(j);
          rec.local_expected = 0;
          finish_request(rec, first);
        end
      end
      for (int j = 0; j <= i; j++)
        void'(tx_pc.pop_front());
    endfunction

    // A request leaving tx_ after the last TLP ahead of it: a wait counts if it was passed, or if a
    // later TLP still queued had been stored before that TLP started
    function void count_wait(UpRec request);
      bit stored;
      bit closed;
      stored = request.passes > 0;
      foreach (tx_pc[j])
        if (!tx_pc[j].optional && tx_pc[j].accept > request.accept &&
            tx_pc[j].accept <= request.ahead_time - STORED_BEFORE_NS)
          stored = 1;
      if (!stored)
        return;
      closed = request.ahead_words + request.ahead_local >= 3;
      waited++;
      if (closed)
        waited_closed++;
      if (request.ahead_completion)
        waited_behind_completion++;
      if (request.ahead_words >= 3 && request.ahead_completion)
        waited_behind_long_completion++;
      if (request.ahead_words >= 3 && !request.ahead_completion)
        waited_behind_long_write++;
      if (request.ahead_local > 0)
        waited_behind_local++;
      if (request.ahead_local > 0 && closed)
        waited_behind_local_closed++;
      if (request.ahead_abort)
        waited_behind_abort++;
      if (request.ahead_abort && request.passes == 1)
        waited_behind_abort_passed++;
      if (request.ahead_local >= 2)
        waited_behind_two_local++;
      if (request.ahead_words >= 7 && !request.ahead_completion)
        waited_behind_longest_write++;
      if (request.ahead_words >= 5 && request.ahead_completion)
        waited_behind_longest_completion++;
    endfunction

    // With the adapter idle: every request that was still live after its threshold has had its event
    function void check_warnings(realtime now);
      foreach (recs[i])
        if (recs[i].warn_on && recs[i].answered && !recs[i].warn_seen && !recs[i].warn_checked &&
            recs[i].done_time > recs[i].warn_late + RETIRE_TX_NS) begin
          recs[i].warn_checked = 1;
          fail(now, $sformatf("no near-timeout event for %s, answered %0.1f ns after its threshold",
                              recs[i].tlp.describe(), recs[i].done_time - recs[i].warn_late + WARN_SLACK_NS));
        end
    endfunction

    // A request that may have raised its event by now, and one that must have raised it
    function bit warn_possible(HostRec rec, realtime now);
      return rec.warn_on && !rec.lost && now >= rec.warn_early && !(rec.answered && rec.done_time < rec.warn_early);
    endfunction

    function bit warn_required(HostRec rec, realtime now);
      if (!rec.warn_on || rec.lost)
        return 0;
      if (rec.answered)
        return rec.done_time > rec.warn_late + RETIRE_TX_NS;
      return now > rec.warn_late + RETIRE_TX_NS;
    endfunction

    // Near-timeout event from the ring. An event names only the entry, so it goes to the oldest
    // request on that entry that must have raised one and has not, or else to the latest that
    // may have raised one. A request answered close to its threshold may raise none.
    function void ring_event(bit [9:0] code, bit [31:0] data, realtime now);
      HostRec rec;
      HostRec possible;
      int entry;
      if (code != EVENT_NEAR_TIMEOUT) begin
        fail(now, $sformatf("ring event with code %0d", code));
        return;
      end
      entry = int'(data[5:0]);
      events_seen++;
      rec = null;
      possible = null;
      for (int i = event_first_rec; i < recs.size(); i++)
        if (recs[i].kind == KIND_NONPOSTED && recs[i].entry == entry && !recs[i].warn_seen) begin
          if (rec == null && warn_required(recs[i], now))
            rec = recs[i];
          if (warn_possible(recs[i], now))
            possible = recs[i];
        end
      if (rec == null)
        rec = possible;

      if (rec == null) begin
        if (entry == repeat_entry && event_holder[entry] != null) begin
          // the repeat of the event that an rrst_n reset interrupted
          events_repeated++;
        end else if (park_event(entry, now)) begin
        end else if (event_holder[entry] != null) begin
          fail(now, $sformatf("near-timeout event for entry %0d repeated without an rrst_n reset in its hand-off, first for %s",
                              entry, event_holder[entry].tlp.describe()));
        end else begin
          fail(now, $sformatf("near-timeout event for entry %0d not expected", entry));
        end
      end else begin
        rec.warn_seen = 1;
        event_holder[entry] = rec;
      end
      repeat_entry = -1;
      event_last_entry = entry;
      event_last_time = now;
    endfunction

    // An event for an entry that no request seen on emu_dn_ holds. It waits for a request that
    // has not been sent yet and may have raised its event by now, one event for each.
    function bit park_event(int entry, realtime now);
      int candidates;
      candidates = 0;
      for (int i = event_first_rec; i < recs.size(); i++)
        if (recs[i].kind == KIND_NONPOSTED && recs[i].entry < 0 && !recs[i].seen && !recs[i].warn_seen &&
            warn_possible(recs[i], now))
          candidates++;
      if (candidates <= parked_entry.size())
        return 0;
      parked_entry.push_back(entry);
      parked_time.push_back(now);
      return 1;
    endfunction

    // A request reached emu_dn_ with its entry: it takes the first event held for that entry
    // that it may have raised
    function void resolve_parked(HostRec rec);
      if (rec.kind != KIND_NONPOSTED || rec.warn_seen)
        return;
      foreach (parked_entry[i])
        if (parked_entry[i] == rec.entry && warn_possible(rec, parked_time[i])) begin
          rec.warn_seen = 1;
          event_holder[rec.entry] = rec;
          events_before_sent++;
          parked_entry.delete(i);
          parked_time.delete(i);
          return;
        end
    endfunction

    // The ring logic entered reset: the last event may come again if its hand-off was open
    function void rrst_assert(realtime now);
      ring_resets++;
      repeat_entry = -1;
      if (event_last_entry >= 0 && now - event_last_time <= HANDOFF_NS) begin
        repeat_entry = event_last_entry;
        ring_resets_in_handoff++;
      end
    endfunction

    // Events of earlier requests are no longer expected
    function void events_fresh();
      event_first_rec = recs.size();
      for (int i = 0; i < NP_ENTRIES; i++)
        event_holder[i] = null;
      event_last_entry = -1;
      repeat_entry = -1;
    endfunction

    // Completion grant as seen on the emulator side
    function void grant_seen(bit [7:0] h, bit [11:0] d, realtime now);
      bit [7:0] ahead_h;
      bit [11:0] ahead_d;
      if (window_open)
        return;
      ahead_h = 8'(h - CPLH_RESERVE - stored_cplh - returned_cplh);
      ahead_d = 12'(d - CPLD_RESERVE - stored_cpld - returned_cpld);
      if (ahead_h > pending_cplh && ahead_h < 128 || ahead_d > pending_cpld && ahead_d < 2048)
        fail(now, $sformatf("completion grant %0d/%0d ahead of the completions stored (%0d/%0d)", h, d,
                            stored_cplh, stored_cpld));
      if (grant_valid && (8'(h - grant_h_seen) >= 128 || 12'(d - grant_d_seen) >= 2048))
        fail(now, $sformatf("completion grant went back from %0d/%0d to %0d/%0d", grant_h_seen,
                            grant_d_seen, h, d));
      grant_valid = 1;
      grant_h_seen = h;
      grant_d_seen = d;
    endfunction

    function bit grant_final(bit [7:0] h, bit [11:0] d);
      return h == 8'(CPLH_RESERVE + stored_cplh + returned_cplh) &&
             d == 12'(CPLD_RESERVE + stored_cpld + returned_cpld);
    endfunction

    // Budget of an emulator request of Length L, taken as a read of 4L bytes
    function int budget_h(Tlp request);
      int bytes;
      bytes = 4 * request.length_field();
      return (bytes + 63) / 64 + 1;
    endfunction

    function int budget_d(Tlp request);
      int bytes;
      bytes = 4 * request.length_field();
      return (bytes + 15) / 16 + (bytes + 63) / 64 + 1;
    endfunction

    // Read table key: Requester ID and the 10-bit tag (T9 and T8 in DW0 bits 23 and 19)
    function bit [25:0] request_key(Tlp t);
      return {t.hdr[0][23], t.hdr[0][19], t.hdr[1][31:16], t.hdr[1][15:8]};
    endfunction

    function bit [25:0] completion_key(Tlp t);
      return {t.hdr[0][23], t.hdr[0][19], t.hdr[2][31:16], t.hdr[2][15:8]};
    endfunction

    // The last completion of a request: no data, a status other than successful, or a byte count
    // that the payload covers
    function bit last_completion(Tlp t);
      int byte_count;
      bit [6:0] lower;
      if (!t.has_data() || t.status() != CPL_SC)
        return 1;
      byte_count = t.byte_count() == 0 ? 4096 : int'(t.byte_count());
      lower = t.lower_address();
      return byte_count <= 4 * t.length_field() - int'(lower[1:0]);
    endfunction

    function void release_read(int i, realtime now);
      returned_cplh += emu_reads[i].left_h;
      returned_cpld += emu_reads[i].left_d;
      if (emu_reads.size() == EMU_READ_ENTRIES)
        read_table_freed = now;
      emu_reads.delete(i);
    endfunction

    // An emulator request left tx_. A live entry with its key is over, since the requester has
    // reused the tag.
    function void read_sent(Tlp request, realtime now);
      EmuRead r;
      request.on_tx = 1;
      for (int i = 0; i < covered_unsent.size(); i++)
        if (covered_unsent[i] == request) begin
          pending_cplh -= budget_h(request);
          pending_cpld -= budget_d(request);
          covered_unsent.delete(i);
          break;
        end
      for (int i = 0; i < emu_reads.size(); i++)
        if (request_key(emu_reads[i].request) == request_key(request)) begin
          release_read(i, now);
          break;
        end
      if (emu_reads.size() >= EMU_READ_ENTRIES)
        fail(now, $sformatf("emulator request %s started on tx_ with all %0d read table entries in use",
                            request.describe(), EMU_READ_ENTRIES));
      r = new();
      r.request = request;
      r.left_h = budget_h(request);
      r.left_d = budget_d(request);
      emu_reads.push_back(r);
    endfunction

    // A completion from the controller, stored or dropped
    function void read_completion(Tlp t, bit stored, realtime now);
      for (int i = 0; i < emu_reads.size(); i++)
        if (request_key(emu_reads[i].request) == completion_key(t)) begin
          if (stored) begin
            emu_reads[i].left_h = emu_reads[i].left_h > 1 ? emu_reads[i].left_h - 1 : 0;
            emu_reads[i].left_d = emu_reads[i].left_d > t.data_credits() ? emu_reads[i].left_d - t.data_credits() : 0;
          end
          if (last_completion(t))
            release_read(i, now);
          return;
        end
    endfunction

    // A request may wait in the non-posted ring for a read table entry
    function bit read_table_busy(realtime now);
      return emu_reads.size() >= EMU_READ_ENTRIES || read_table_freed >= 0.0 && now < read_table_freed + READ_FREE_NS;
    endfunction

    // An emulator request that emu_dn_ack covered at an erst_n restart. One that has left tx_ is
    // in the read table, and one that has not may still leave or be dropped.
    function void read_covered(Tlp request);
      if (request.on_tx)
        return;
      covered_unsent.push_back(request);
      pending_cplh += budget_h(request);
      pending_cpld += budget_d(request);
    endfunction

    // With the adapter drained, a covered request that never left tx_ was dropped, and the adapter
    // returns its budget
    function void read_lost(Tlp request);
      for (int i = 0; i < covered_unsent.size(); i++)
        if (covered_unsent[i] == request) begin
          pending_cplh -= budget_h(request);
          pending_cpld -= budget_d(request);
          returned_cplh += budget_h(request);
          returned_cpld += budget_d(request);
          covered_unsent.delete(i);
          return;
        end
    endfunction

    function bit read_open(Tlp request);
      foreach (emu_reads[i])
        if (emu_reads[i].request == request)
          return 1;
      return 0;
    endfunction

    // Resets
    function void lrst_assert(realtime now);
      for (int i = dn_next; i < recs.size(); i++)
        recs[i].lost = 1;
      dn_next = recs.size();
      foreach (live_np[i])
        live_np[i].lost = 1;
      live_np.delete();
      for (int i = 0; i < 256; i++)
        by_tag[i] = null;
      for (int i = 0; i < NP_ENTRIES; i++)
        by_entry[i] = null;
      tx_pc.delete();
      tx_np.delete();
      local_exp.delete();
      dues.delete();
      for (int k = 0; k < 4; k++)
        required[k] = 0;
      stored_cplh = 0;
      stored_cpld = 0;
      returned_cplh = 0;
      returned_cpld = 0;
      pending_cplh = 0;
      pending_cpld = 0;
      emu_reads.delete();
      covered_unsent.delete();
      read_table_freed = -1.0;
      flag_take_time = -1.0;
      flag_take_edges = -1;
      flag_repeat_ok = 0;
      grant_valid = 0;
      event_first_rec = recs.size();
      for (int i = 0; i < NP_ENTRIES; i++)
        event_holder[i] = null;
      event_last_entry = -1;
      repeat_entry = -1;
      parked_entry.delete();
      parked_time.delete();
      reset_lclk_registers();
      restart_expected = 1;
      restart_after_lrst = 1;
      restart_n_valid = 0;
      erst_check_pending = 0;
      lclk_reset_since = 1;
      drop_until_echo = 1;
      window_open = 1;
      reset_time = now;
    endfunction

    // An erst_n reset before the restart that follows an lrst_n reset has been taken leaves the
    // lclk reset flag owed. No TLP can have been sent since the lrst_n reset, so N is 0, or 1 if
    // the flushed restart took 0.
    function void erst_assert(realtime now);
      bit lrst_open;
      lrst_open = restart_expected && restart_after_lrst;

      // Dispatch may set the flag again if the eclk logic enters reset one or two edges after the
      // flagged restart was taken (Goral-SRA plan, Dispatch)
      if (!restart_expected) begin
        flag_take_edges = -1;
        flag_repeat_ok = 0;
        if (flag_take_time >= 0.0) begin
          flag_take_edges = $rtoi((now - flag_take_time) / ECLK_NS + 0.5);
          flag_repeat_ok = flag_take_edges >= 1 && flag_take_edges <= 2;
        end
      end
      erst_time = now;
      erst_last_seq = lrst_open ? 16'hFFFF : dn_seq_last;
      erst_last_valid = dn_seq_valid || lrst_open;
      restart_expected = 1;
      restart_after_lrst = 0;
      restart_n_valid = 0;
      restart_count_next = 0;
      drop_until_echo = 1;
      window_open = 1;
      reset_time = now;
      replays = 0;
      lost_messages = 0;
      e_holdoff = 16;
      cut_max++;
      grant_valid = 0;
      for (int i = dn_next; i < recs.size(); i++)
        if (!recs[i].seen && !recs[i].lost)
          recs[i].maybe_lost = 1;
      foreach (tx_pc[i])
        if (tx_pc[i].accept > now - UP_FLIGHT_NS)
          tx_pc[i].optional = 1;
      // The transmit buffer drops every emulator request that has not started on tx_
      foreach (tx_np[i]) begin
        tx_np[i].optional = 1;
        if (tx_np[i].erst_time < 0.0)
          tx_np[i].erst_time = now;
      end

      // A completion in the flush race is either discarded in up_cdc or counted as unmatched
      foreach (tx_pc[i])
        if (tx_pc[i].request != null && flush_race(tx_pc[i], now)) begin
          tx_pc[i].flush_race = 1;
          unmatched_max++;
        end
      foreach (live_np[i]) begin
        HostRec rec;
        rec = live_np[i];
        if (rec.answered || rec.lost || !rec.seen)
          continue;
        if (rec.np_state == NP_DONE && rec.last_cpl_accept > now - UP_FLIGHT_NS) begin
          if (rec.local_expected)
            mark_local_optional(rec);
          else
            expect_local(rec, now, now + 120 * LCLK_NS, 1);
        end else if (rec.np_state == NP_SENT || rec.np_state == NP_ANSWERING) begin
          if (rec.local_expected)
            continue;
          expect_local(rec, now, now + 120 * LCLK_NS, 0);
        end
      end
    endfunction

    // Register values, as a range for counters that depend on timing
    function void register_range(int addr, output bit [31:0] low, output bit [31:0] high);
      low = 0;
      high = 0;
      case (addr)
        REG_RETRY_WINDOW: low = retry_window;
        REG_WARN_THRESHOLD: low = warn_threshold;
        REG_TICK_DIVIDE: low = tick_divide;
        REG_COMPLETER_ID: low = completer_id;
        REG_L_HOLDOFF: low = l_holdoff;
        REG_E_HOLDOFF: low = e_holdoff;
        REG_RX_DROPS: low = 16'(rx_drops);
        REG_UNMATCHED_DROPS: begin
          low = unmatched_min;
          high = unmatched_max;
        end
        REG_CUT_TLPS: begin
          low = 0;
          high = cut_max;
        end
        REG_CRS_SENT: low = 16'(crs_seen);
        REG_ABORTS_SENT: low = 16'(ca_seen);
        REG_LIVE_ENTRIES: low = 0;
        REG_REPLAYS: low = 16'(replays);
        REG_LOST_MESSAGES: low = 16'(lost_messages);
        default: low = 0;
      endcase
      if (addr != REG_UNMATCHED_DROPS && addr != REG_CUT_TLPS)
        high = low;
    endfunction

    function void reg_written(int addr, bit [31:0] data);
      case (addr)
        REG_RETRY_WINDOW: retry_window = data[11:0];
        REG_WARN_THRESHOLD: warn_threshold = data[11:0];
        REG_TICK_DIVIDE: tick_divide = data[15:0];
        REG_COMPLETER_ID: completer_id = data[15:0];
        REG_L_HOLDOFF: l_holdoff = data[7:0];
        REG_E_HOLDOFF: e_holdoff = data[7:0];
        default: ;
      endcase
    endfunction

    // Work that the adapter still owes
    function int owed(output string what);
      int n;
      n = 0;
      what = "";
      for (int i = dn_next; i < recs.size(); i++)
        if (!recs[i].seen && !recs[i].lost) begin
          if (n == 0)
            what = {"downstream ", recs[i].tlp.describe()};
          n++;
        end
      foreach (tx_pc[i])
        if (!tx_pc[i].optional) begin
          if (n == 0)
            what = {"tx_ ", tx_pc[i].tlp.describe()};
          n++;
        end
      foreach (tx_np[i])
        if (!tx_np[i].optional) begin
          if (n == 0)
            what = {"tx_ ", tx_np[i].tlp.describe()};
          n++;
        end
      foreach (local_exp[i])
        if (!local_exp[i].optional) begin
          if (n == 0)
            what = $sformatf("locally built completion for tag %02h", local_exp[i].request.tlp.tag());
          n++;
        end
      if (restart_expected) begin
        if (n == 0)
          what = "restart message";
        n++;
      end
      if (drop_until_echo) begin
        if (n == 0)
          what = "restart echo";
        n++;
      end
      return n;
    endfunction

    // End of a drained run: leftovers that were allowed to go missing
    function void settle(realtime now);
      for (int i = tx_pc.size() - 1; i >= 0; i--)
        if (tx_pc[i].optional) begin
          if (tx_pc[i].request != null && tx_pc[i].cpl_last)
            tx_pc[i].request.np_state = NP_SENT;
          tx_pc.delete(i);
        end
      for (int i = tx_np.size() - 1; i >= 0; i--)
        if (tx_np[i].optional)
          tx_np.delete(i);
      foreach (recs[i]) begin
        HostRec rec;
        rec = recs[i];
        if (rec.kind != KIND_NONPOSTED || rec.lost && !rec.local_expected && !rec.seen)
          continue;
        if (!rec.answered && !rec.lost)
          fail(now, $sformatf("request never answered: %s", rec.tlp.describe()));
        if (rec.warn_on && !rec.warn_seen && rec.answered && rec.done_time > rec.warn_late + 400.0)
          fail(now, $sformatf("no near-timeout event for %s, live %0.1f ns", rec.tlp.describe(),
                              rec.done_time - rec.arrival));
      end
      foreach (local_exp[i])
        if (!local_exp[i].request.answered)
          fail(now, $sformatf("neither completion nor local completion for tag %02h",
                              local_exp[i].request.tlp.tag()));
      local_exp.delete();
      foreach (parked_entry[i])
        fail(now, $sformatf("near-timeout event for entry %0d at %0.1f ns matched no request sent later",
                            parked_entry[i], parked_time[i]));
      parked_entry.delete();
      parked_time.delete();
    endfunction
  endclass

  // The one model of the bench, shared by its components
  SraModel model;

endpackage
