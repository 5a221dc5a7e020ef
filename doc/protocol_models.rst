Protocol models
===============

The adapter's main job is to keep host traffic in order across a slow, lossy emulator link, to answer configuration requests that the emulator leaves too long, and to recover from a reset of either clock domain without letting an old completion reach the host. We check those rules with two small Murphi models before the RTL is written. The message model (``murphi/messages.m``) follows whole messages between the host, the adapter and the emulator. The pipeline model (``murphi/pipeline.m``) follows dispatch and the tracker cycle by cycle.

``make model`` runs both outside CI (``include murphi/model.mk``). It translates every ``murphi/*.m`` with rumur (Debian package ``rumur``, version 2025.02.02), compiles the C with ``cc -O2 -mcx16`` and pthreads, and runs each checker in ``murphi/NAME/`` under the build folder (``BUILD``, ``build`` by default) with two threads and a limit of 300 s. Deadlock detection is set to ``stuck``, so a state in which no rule can fire is an error, while a rule that leaves the state as it is counts as a move. A model passes only when its checker exits cleanly and prints "No error found". A missing tool, a translation or compile error, a crash or a time-out fails the target.

Message model
-------------

What it holds
~~~~~~~~~~~~~

=====================  ==========================================================================
Part                   Behaviour in the model
=====================  ==========================================================================
Host and controller    Sends posted writes and non-posted requests (MRd, and CfgWr as the
                       configuration request) within its PH, NPH and NPD credits, with its own
                       tags. Takes every TLP on tx\_, answers each emulator read on rx\_ with
                       one completion or splits it into two, and gives tx_np_credit only while
                       none of its own requests is open
Forward ring           Posted writes and host completions in arrival order, each non-posted
                       entry holding the number of ring TLPs ahead of it
np_tracker             Entries in the states free, unsent, sent, answering and owing a local
                       completion. Expiry of a configuration request at any time, removal of an
                       unsent one, completion matching on handle (entry, sequence number)
dispatch and dn_cdc    Arrival-order dispatch, claim and unclaim, message written whole or cut,
                       credit release at the read
up_link                Deduplication by upstream sequence number, emu_dn_ack, drop of
                       everything until the restart echo
Transmit buffer        First word (completion match) and last word as separate steps, local
                       completions, tx\_ order rules 1 to 3 of the interface's Transmit stream
Read table             One entry, because one emulator read is at the host at a time. Written
                       when the read leaves on tx\_, reduced by each stored completion, and
                       released to the grant at the read's last completion. lrst_n empties it,
                       and erst_n leaves it as it is
Resets                 lrst_n and erst_n, each alone, at any point, including between the first
                       and last word of a message, followed by the restart handshake
Emulator               Takes messages in order (header and rest as two steps), answers requests
                       late and in any order, issues its own read within the completion grant,
                       ignores the completions of a read that failed at a restart (a generation
                       bit stands for the tag), may replay from the first unacknowledged
                       message, and the link may lose a message. It may also halt for good
=====================  ==========================================================================

Sizes
~~~~~

==============================  =====  ====================================================
Item                            Size   Stands for
==============================  =====  ====================================================
Tracker entries (NPH)           2      NP_ENTRIES
Host tags                       2
PH and PD                       1      192 and 768
Completion reserve (CplH)       2      64 header rows
Emulator read budget            2      a read's completion budget (h and d). Each completion
                                       from the host takes one credit
NPD                             1      64
Forward ring                    3      forward header store (a posted write and the reserve)
dn_cdc and dn_link              1      message
Link from the emulator          1      message
Emulator outbox                 2      messages not yet acknowledged
Transmit buffer                 2      TLPs
Downstream sequence numbers     4      16-bit numbers
Upstream sequence numbers       4      16-bit numbers. Replays and gaps are both dropped,
                                       and the counters that tell them apart are left out
Completion grant counters       8      emu_dn_cplh_limit and the emulator's H, modulo 256.
                                       Their difference is read as a signed number from -4
                                       to 3, as the emulator's issue rule reads it
Resets per run                  2
==============================  =====  ====================================================

Sequence numbers are stored relative to the next downstream number and to the last accepted upstream number, so their absolute values do not multiply the states. Because the model has only four downstream numbers, the emulator does not take a new message while a request or completion of its own is two numbers or more behind it. With 16-bit numbers this stands for the plain fact that no answer stays in flight for 32,768 messages.

Scenarios
~~~~~~~~~

The model starts in one of six scenarios, each with the features that its checks need. Between them they keep the state count low enough to run in under five minutes.

=============  ===============================================================  ============  ======
Scenario       Enabled                                                          States        Time
=============  ===============================================================  ============  ======
Ordering       Posted writes, 2 entries, MRd and CfgWr, expiry                  4,820,608     58 s
Replay         1 entry, replays and lost messages on the link                   1,802,508     21 s
Halt           2 entries, emulator may halt for good, mid-message steps         3,985,218     44 s
EmulatorReads  1 MRd entry, emulator reads, tx_np_credit held back              13,024        0 s
Resets         1 entry, 3 requests, 2 resets, mid-message steps                 1,406,388     17 s
ResetReads     Posted writes, emulator reads, 2 resets, mid-message steps       461,488       9 s
Whole model                                                                     12,489,234    148 s
=============  ===============================================================  ============  ======

The figures are from runs with two threads. Each scenario was also run on its own, two runs at a time. Each scenario can end in a drain: the host stops sending, link faults and resets stop, and everything must then settle.

What it checks
~~~~~~~~~~~~~~

* Order. When dispatch starts a message, no stored TLP that arrived earlier is still waiting, so no request or completion passes an earlier posted write. On tx\_, a posted TLP or completion leaves only when nothing but blocked emulator reads is ahead of it, and a read leaves only from the head and with tx_np_credit.
* No duplicate or stale completion reaches the host. Each host request carries its tag and a generation bit, and every completion on tx\_ must name an open tag of the same generation.
* Exactly one answer. Every open host request is answered once, by the emulator or locally, unless lrst_n discards it with the controller's transaction layer.
* No lost credit. The host's free PH, NPH and NPD counts plus what the adapter holds always equal the initial credits. When everything has drained, the host's credits are back at their initial values, and the grant limit less the emulator's issued totals equals the completion reserve exactly.
* No deadlock. After a drain starts, every state can move until it is settled. In the halt scenario, settled means that every configuration request has been answered and no NPH credit is held for one.
* Unexpected messages. A restart in the middle of a message, an overflow of any store or credit, and a completion retiring an entry that is not answering are errors. A completion for no open read, or for a read that failed at a restart, is not an error. The emulator ignores it, as the restart rule requires.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Data, byte counts and completion status fields. The last completion of an emulator read is marked as such rather than found from its Byte Count.
* The split of a host request into several completions. Each host request has exactly one completion, so a host read answered in part before an erst_n reset is not modelled.
* The read table's key match, the reuse of a live key and the wait for a free entry. With a single entry, every completion from the controller belongs to the open read.
* The drop at erst_n of emulator requests that wait in the transmit buffer and have not started on tx\_. The model keeps such a read across the reset and sends it afterwards, so its budget comes back through its completions and the read table rather than as a refund.
* The emulator's posted writes. Their order with completions is the same first-in, first-out rule as completions among themselves.
* CfgRd, which differs from CfgWr only in carrying no data. Other non-posted types behave as MRd.
* Timing. Expiry may happen at any time, and credit releases are immediate rather than within 4 cycles.
* Clock gating and wake. Every step is always enabled, which is the behaviour that the wake rules must give. The model cannot show that a sleeping core wakes.
* The ring, near-timeout events and register counters.
* Completions dropped on arrival (the RX_DROPS path). Every completion of an emulator read is stored, so the release of a read's budget at a dropped last completion is not modelled.
* Both domains in reset at once.
* The scenario cuts: the Replay, EmulatorReads and Resets scenarios use one entry at a time, the Resets scenario stops after three host requests, and link faults, resets and the halt are never combined in one run.

Rules under test
~~~~~~~~~~~~~~~~

Each rule that the model had to decide, or that the specification already fixed after review, is a boolean constant at the top of ``murphi/messages.m``. All are true for the current rules. Setting one to false brings back the earlier rule and, with it, the counterexample listed below.

=======================================  ========  ===========
Constant                                 Decision  Review case
=======================================  ========  ===========
REMOVE_EXPIRED_UNSENT                              1
LOCAL_PASSES_PARTIAL                               2
PASS_BLOCKED_READ                                  3
LRST_WITH_CONTROLLER_RESET                         4
CLAIM_WITH_ROOM                          D1
EXPIRE_WHILE_ANSWERING                   D2
RELEASE_NPD_WHEN_SENT                    D3
EMULATOR_DROPS_PARTIAL_AT_RESTART        D4
EMULATOR_DROPS_COMPLETIONS_AT_RESTART    D5
RETURN_GRANT_OF_DISCARDED_READ           D6
RESTART_MARKS_CREDIT_RESET               D6
RESTART_COUNT_IN_ECHO                    D7
ADAPTER_RETURNS_UNUSED_BUDGET            D9
=======================================  ========  ===========

Decisions
---------

Each item gives the counterexample that the model found, the rule that removes it, and the test that covers it. The traces are short summaries of the checker's output.

============  ==============================================================================
Item          Content
============  ==============================================================================
D1            **Claim only with room.** Halt scenario. The host sends MRd and CfgWr, the
              CfgWr expires unsent and gets retry status, and the emulator halts with the
              MRd still in dn_cdc. Dispatch then claims the retried CfgWr although dn_cdc
              is full. The claim stops expiry, so the CfgWr never gets retry status, its
              NPH credit stays held, and the drain deadlocks. Rule: dispatch claims a
              non-posted request only when dn_cdc has room for its whole message, so every
              claim ends in np_sent or np_unclaim within a few cycles.
D2            **Expiry while answering.** Halt scenario. A CfgWr is sent and answered, the
              transmit buffer matches the completion at its first word, and the emulator
              halts before the last word. The entry stays answering for good and the host
              never gets an answer. Rule: a configuration entry can still expire while its
              completion is partly stored (only a match in the same cycle wins). The
              transmit buffer then discards that completion at its last word, and the
              retry status completion goes out instead.
D3            **NPD released when sent.** Resets scenario. A CfgWr is claimed and its data
              slot read, erst_n cuts the message, and the request stays unsent without its
              data, which the checker reports when dispatch starts it again. Rule: NPD
              credits of a non-posted request are released at np_sent, or when the request
              is removed before it was sent, not at the data slot read.
D4            **Restart inside a message.** Resets scenario. After lrst_n and a CfgWr,
              the emulator has taken the header beat of the CfgWr when erst_n hits, and the
              restart message then arrives while it waits for the rest. dn_link cannot
              close that message with abort, because it is in reset. Rule: an emulator that
              receives a restart in the middle of a message discards that message.
D5            **Old completions at a restart.** The emulator also discards, at a restart,
              every completion that emu_dn_ack has not yet covered. Otherwise, after lrst_n
              restarts the numbers at 0, such a completion could carry the handle of a new
              request. The model could not show this case at its size, because keeping the
              completions first overflows the two-message outbox.
D6            **Completion grant after a restart.** ResetReads scenario. The emulator's read
              is accepted, erst_n flushes it from up_cdc, and the emulator still counts its
              budget, so after the restart it can never read again. Rules: when erst_n
              discards an emulator read in up_cdc or partly stored in the transmit buffer,
              its budget is added to the grant once. At every restart the emulator treats
              its open reads as failed, ignores their late completions, and takes the
              credits of reads not yet acknowledged off its totals. After lrst_n the grants
              restart at 64 and 192, so the restart message has tdata[8] set and the
              emulator then sets its totals to zero. That mark stays set if erst_n follows
              before the restart is sent.
D7            **Echo of an earlier restart.** Resets scenario. lrst_n, the emulator echoes
              the restart, and a second lrst_n follows while that echo is still on its way.
              Both restarts carry N = 0, so up_link takes the old echo for the new one,
              leaves the handshake before the emulator has discarded its requests, and the
              drain deadlocks on mismatched numbers. Rule: the restart message carries a
              restart count in tdata[23:16], which dn_link advances at every restart it
              sends. The count starts at zero after erst_n and is kept across lrst_n alone.
              The echo returns it in tdata[23:16], and up_link accepts only an echo that
              matches both N and the count. Restarts after erst_n resets differ in N
              instead, because every restart takes a sequence number.
D8            **Answer within half the number range.** The model needs the emulator to answer
              or drop a request before 32,768 more downstream messages have been sent, or a
              late completion could match a new request with the same entry and number.
              This is stated as a rule for the emulator.
D9            **Unused budget of a failed read.** ResetReads scenario. The emulator's read,
              with a budget of two credits, is sent to the host, which answers it with one
              completion of one credit. Dispatch starts that completion toward dn_cdc, which
              adds one credit to the grant, and erst_n cuts it. The restart fails the read,
              so the emulator never takes the unused credit off its totals. Once drained,
              the limit less the issued totals is one credit short of the reserve. A read
              that is still at the host at the erst_n loses its unused credit in the same
              way, because the emulator ignores the late completion, and every such reset
              costs another credit. Rule: the adapter keeps a read table and returns the
              rest of each read's budget to the grant itself when the read's last
              completion arrives from the controller, stored or dropped. The emulator
              changes its totals only when it issues a read and at a restart.
============  ==============================================================================

Each counterexample is a directed test for the top-level testbench:

=======================  ===========================================================================  ===============================================================
Test                     Inputs, in order                                                             Expected at the ports
=======================  ===========================================================================  ===============================================================
D1                       RETRY_WINDOW small. MRd, then CfgWr, emu_dn_tready held low from the start   Retry status Cpl for the CfgWr on tx\_, fc_nph_inc for it
D2                       CfgWr, emulator sends the header beat of its Cpl and stops                   Retry status Cpl on tx\_, the emulator's Cpl never appears
D3                       CfgWr with data, erst_n while dispatch sends it, restart and echo            CfgWr sent again whole, fc_npd_inc only after it is sent
D4                       CfgWr with data, erst_n after its first emu_dn\_ beat                        Restart message next on emu_dn\_, the CfgWr sent again whole
D5                       MRd, emulator answers but the Cpl is not acknowledged, lrst_n, new MRd       Only the new MRd's completion reaches tx\_
D6                       Emulator read accepted, erst_n before it reaches tx\_, restart and echo      emu_dn_cplh_limit grows by the read's budget, a new read runs
D7                       lrst_n, echo, lrst_n with that echo still held, then the new echo            emu_dn_ack set by the second echo only, traffic resumes
D9 (erst_reads_at_host)  A phase of erst_traffic. Nine rounds of eight 4-byte emulator reads,         emu_dn_cplh_limit - H and emu_dn_cpld_limit - D back at 64
                         erst_n once all eight have left tx\_, one CplD of one DW for each after      and 192 after every round
                         the restart
=======================  ===========================================================================  ===============================================================

Review cases
------------

The five cases of the second review were each run twice: with the current rule, and with the constant of that rule set to false.

====  ==================================================  =================================================================
Case  Rule checked                                        Result
====  ==================================================  =================================================================
1     An expired unsent configuration request is          Holds. With the earlier skip state, the Halt scenario deadlocks:
      removed at once and frees its credits               a retried CfgWr that expired unsent keeps its NPH credit behind an
                                                          MRd that cannot be sent while the emulator is halted
2     A local completion does not wait for a partly       Holds. With the earlier rule, the Halt scenario deadlocks: the
      stored TLP                                          retry status waits behind a completion whose rest never comes
3     Completions pass an emulator read that waits for    Holds. Without passing, the EmulatorReads scenario deadlocks: the
      tx_np_credit                                        read blocks the completion of the host's MRd, and the host holds
                                                          tx_np_credit until that MRd is answered
4     lrst_n comes only with the controller's             Holds. If the host keeps its credit counts across lrst_n, the NPH
      transaction layer reset                             conservation check fails at the first lrst_n with an MRd open
5     A reset wakes a sleeping core                       Not checked. The model has no clock gating, and every step is
                                                          always enabled, which is what the wake rules must give
====  ==================================================  =================================================================

Pipeline model
--------------

The pipeline model follows np_tracker and its handshakes with rx_decode, dispatch and tx_buffer, one clock rule per lclk cycle. A clock rule takes the cycle's inputs (an allocation, the dispatch step, the transmit buffer step and lc_ready) and updates every register of the tracker as the RTL does. Posted writes, an entry reaching its retry window, and the four steps of an eclk reset (asserted, seen in lclk, released, release seen) are rules of their own between clock edges, so they can fall in any cycle.

What it holds
~~~~~~~~~~~~~

=====================  ==========================================================================
Part                   Behaviour in the model
=====================  ==========================================================================
Entries                The states free, unsent, claimed, sent, answering, stored (last word
                       matched), answering during an eclk reset, and retiring through a local
                       completion, with the configuration flag and the retry window flag
Unsent queue           Places in arrival order with entry, forward position and slots, pop at
                       np_sent, removal at any place, append at the tail, and the claimed flag
Allocation             The spare entry, refilled with the lowest free entry, and the NP data slot
                       free list. Offer a holds the lowest free even slot and offer b the lowest
                       free odd slot, and each is refilled from its own half in the cycle after
                       it is used. A request with one slot takes offer a and leaves offer b
Removal                Select, locate, mark and remove stages for an expired unsent
                       configuration request, with the located place following each pop
Completion match       Two stages with the protection of the checked entry, first-word and
                       last-word checks, cpl_done whole or cut
Header macro           One port: allocation writes first, then the dispatch read (held while an
                       allocation writes), then the local completion read. The macro output
                       stage and the capture register, each with its owner
Local completions      Select, read, wait, capture and output stages, one entry at a time
Surroundings           The host within its NPH and NPD credits, with a request of any kind in
                       any cycle, so requests with two slots can follow each other. Dispatch
                       reads the forward ring or claims the head when the ring has reached its
                       position, and sends or (during a reset) cuts it.
                       The emulator answers a request it holds, or a stale handle arrives
=====================  ==========================================================================

Sizes
~~~~~

=============================  =====  ===================================================
Item                           Size   Stands for
=============================  =====  ===================================================
Tracker entries                2      NP_ENTRIES
NP data slots                  4      64, two even and two odd
Forward ring                   1      forward header store, positions with a wrap bit
Request kinds                  3      CfgRd (no data), CfgWr (one slot), a non-posted
                                      request with two slots
NPH credit loop                2      cycles from np_retire_count to the first use
NPD credit loop                1      cycle from a slot release to the first use
eclk resets per run            1
=============================  =====  ===================================================

Two entries are enough for a request to be removed from the head with another behind it and for two requests to compete for the slots. Four slots are the fewest that two entries allow, because NP_ENTRIES may be at most half of NP_SLOTS. Forward positions are stored relative to dispatch's read position, which halves the states and changes nothing else, since positions are only compared with each other.

The credit loops are the shortest with which the model passes (see the credit loop row under Rules under test). The design's loops are longer, and a longer loop only makes the host wait, which it may do in any cycle of the model anyway. The model explores 963,952 states in 128 s with two threads. With both loops at three cycles it explores 1,261,928 states in 166 s, also with no error.

What it checks
~~~~~~~~~~~~~~

* Ownership. Every unsent or claimed entry is queued exactly once, the spare entry is free, the local completion pipeline serves a retiring entry, and every NP data slot has exactly one owner (the free list, an offer or a queued request) and is never freed twice.
* Offers. Offer a only ever holds an even slot and offer b an odd one, and both are offered whenever the spare entry is valid.
* Data. The header row that dispatch receives, and the row that a local completion is built from, belong to the claimed or retiring entry, and the head shows its own entry's forward position.
* Order. The head is the oldest unsent entry, queued entries keep their arrival order, no posted write is read past a waiting request, and a claim comes only when the forward ring has been read up to the request's position.
* No lost credit. The host's NPH and NPD credits plus the releases in flight equal the free entries and the free and offered slots, and an allocation within credit always finds an entry and enough offered slots.
* Completions. A completion reported stored whole finds its entry stored or answering during a reset. A completion checked while its entry can match (out of an eclk reset for a first word) is matched.
* No deadlock. From every state the tracker can drain and return every credit (a liveness property).

What it leaves out
~~~~~~~~~~~~~~~~~~

* The age timers, thresholds and tick. Reaching the retry window is one event, and near-timeout events are not modelled. The spare entry is therefore always the lowest free entry, and the RTL's preference for an entry that owes no event is left out.
* Sequence numbers and header contents. A checked handle is either the request's own or stale, and a header row holds the number of the entry that wrote it.
* Completions without last, so a read answered in several parts.
* lrst_n, which resets the whole tracker, and the contents of the forward ring.
* More than two entries and four slots, and a second eclk reset.

Rules under test
~~~~~~~~~~~~~~~~

Each rule below was a counterexample of an earlier version of the model. It is a boolean constant at the top of ``murphi/pipeline.m``, and setting it to false brings the counterexample back. The last two rows have no such constant. The reset state is part of the model's start state, and the credit loops are the sizes NPH_LOOP and NPD_LOOP.

=========================  ===========================================  ==========================================
Constant                   Counterexample                               Rule
=========================  ===========================================  ==========================================
CLAIM_BLOCKS_REMOVAL       Dispatch claims an expired configuration     The claim wins. The request is sent and
                           request in the cycle of its removal, and     then retires with retry status
                           the entry is claimed but no longer queued
REMOVAL_FOLLOWS_POP        np_sent pops the queue between locating      The located place moves down with each
                           an expired request and removing it, and      pop, and the removal waits for a cycle
                           the wrong place is removed                   without one
MATCH_PROTECTS_ENTRY       A completion checked in the cycle in which   A check holds its entry's expiry for two
                           its entry reaches the retry window is        cycles, so the completion wins
                           dropped
SLOTS_FREED_WHEN_SENT      A sent entry's slots never return, and the   Slots return to the free list at np_sent,
                           host's NPD credit outruns the free list      and dispatch reports the NPD release then
SLOT_POOLS_BY_PARITY       One refill a cycle from a shared free        Offer a holds the lowest free even slot
                           list, and two requests with two slots in     and offer b the lowest free odd slot, and
                           consecutive cycles after reset. The first    each is refilled in the cycle after it is
                           takes slots 0 and 1, only offer a is         used. Each entry then holds at most one
                           refilled (slot 2), and the second finds one  slot of each half
                           slot offered
RESET_OVERRIDES_CHECK      An unmatched completion is checked in the    Reset retirement ignores a pending check
                           only cycle in which e_rst_seen_l is seen,
                           and a sent read never retires
CUT_DURING_RESET_RETIRES   A matched completion is cut in the cycle     A completion cut while the reset is seen
                           in which the reset is seen, the entry goes   retires its entry through a local
                           back to sent after the reset ends and        completion
                           never retires
(reset state)              A request in the first cycle after reset     Entry 0 and slots 0 and 1 are offered
                           finds no entry offered                       from reset on
(credit loop)              With a one-cycle NPH loop, a CfgRd is        The NPH credit loop takes at least two
                           removed unsent and retires while a new       cycles, because the spare entry is
                           request takes the other entry. The host      refilled in the cycle after a retirement.
                           uses the returned credit in the next cycle,  The NPD loop needs no bound of its own,
                           before the retired entry is offered          because with NP_ENTRIES at most half of
                                                                        NP_SLOTS both offers are ready whenever
                                                                        the spare entry is
=========================  ===========================================  ==========================================

An eclk reset that lclk sees for no clock edge at all left a sent read hanging. The synchronizer holds the reset view for at least one lclk edge, so the model assumes that. The rules themselves are stated in the plan (Goral-SRA plan, Tracker ports and Completion matching).

Each counterexample is a directed test at the tracker's ports:

==========================  ====================================================================  ==========================================================
Test                        Inputs, in order                                                      Expected at the ports
==========================  ====================================================================  ==========================================================
Claim against removal       RETRY_WINDOW small, a CfgRd, np_claim held back until the window      Either the CfgRd is never sent, or it is sent and
                            passes, then np_claim in each of the next six cycles in turn          retires. Retry status on lc_valid either way, one
                                                                                                  np_retire_count, no assertion
Removal against pop         An MRd claimed and held, a CfgRd behind it that expires, np_sent      Retry status for the CfgRd, np_slot_release for its
                            in each of the six cycles around the expiry                           slots, the MRd's completion matched
Check against expiry        A CfgRd sent, its completion's first word in each of the four         Checks up to the expiry cycle match and the completion
                            cycles around the expiry, the last word in the cycle after the        is stored whole. Later ones do not match, and retry
                            match                                                                 status follows
Last word against expiry    A CfgRd sent, its completion matched and held, the last-word check    Checks up to the expiry cycle match. Later ones do not,
                            in each of the five cycles around the expiry                          and retry status follows instead
Reset with a stale check    An MRd sent, e_rst_seen_l high for one cycle, a check with a stale    Completer Abort on lc_valid for the MRd, UNMATCHED_DROPS
                            handle for its entry in each of the four cycles around it             counts the check
Reset with a cut            An MRd sent and its completion matched, e_rst_seen_l high for one     Completer Abort on lc_valid for the MRd
                            cycle, cpl_done_cut in each of the four cycles around it
First cycle after reset     A two-slot request in the first cycle after l_rst_n rises             Accepted into entry 0 with slots 0 and 1. np_entry_avail
                                                                                                  and np_slot_avail of 2 in the next cycle
Parity pools                Two-slot requests (a 3 DW header with 5 DW of payload) in             Every request accepted in its cycle, np_slot_a even and
                            consecutive cycles from reset, then after CfgWr requests that hold    np_slot_b odd
                            several even slots
Credit loop                 All 32 entries in use, one retires, then a request two cycles after   Accepted into the retired entry, np_slot_avail of 2
                            its np_retire_count
==========================  ====================================================================  ==========================================================
