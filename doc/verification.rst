Goral-SRA verification
======================

The testbench (tb/sra_tb.sv) drives the block through models of the host controller, the emulator and the ring master, and compares every TLP, message, completion, credit and event with a reference model (model/sra_ref_pkg.sv). Port rules that hold in every cycle are assertions in tb/port_checks.sv. The bench is written from the interface document, not from the RTL, and runs in Verilator.

Runs
----

design.json lists twelve runs, the most that the sign-off command takes, and the command repeats them for gate simulation, coverage and mutants. A case that needs stimulus of its own is added as a further phase of a run with a related purpose, so that every case is judged there. A phase starts from the drained state that the one before it leaves, sets its own timers and keeps its own checks. ``make test`` runs the twelve. A single phase runs straight after reset with ``+phase=NAME`` added to the run's plusargs, which helps when an earlier phase fails.

======================  ==========================================================================
Run                     What it exercises
======================  ==========================================================================
workload                Host traffic of every class at line rate, emulator traffic, line rate
                        figures
idle                    Start-up, then a quiet window with both cores stopped, then a wake
lrst_traffic            lrst_n with the controller's transaction layer reset, under traffic. Then
                        the lrst_shortest phase: the same at the shortest pulse allowed. Then the
                        lrst_then_erst phase: erst_n after lrst_n, before the restart that
                        follows the lclk reset has been taken, with the checks of the lclk reset
                        flag. Then the lrst_flag_taken phase: erst_n 2 eclk cycles before to 7
                        after the emulator takes the restart with the flag
erst_traffic            erst_n under traffic, the restart handshake, and an emulator read lost
                        in up_cdc after emu_dn_ack covered it, whose credits must return. Then
                        the erst_two_word phase: emulator requests of two TLP words cut by
                        erst_n between their words and on their way to the transmit buffer. Then
                        the erst_reads_at_host phase: emulator reads at the host across erst_n,
                        whose budgets must come back whole, and a read that waits for a read
                        table entry. Then the erst_started_cas phase: a two-word CAS whose
                        first word is in tx_out and whose second is still stored when erst_n
                        falls, with a second CAS behind it in the non-posted ring
erst_full_tracker       erst_n with all 32 tracker entries sent, at the shortest legal pulse. Then
                        the erst_locked_read phase: the Completer Aborts of locked reads
rrst_traffic            rrst_n with ring accesses in flight, then at the shortest pulse allowed.
                        Then the rrst_events phase: rrst_n falling around the hand-offs of 32
                        near-timeout events, and with no event in flight
halted_retry            Configuration requests that expire unsent while the emulator is halted,
                        with timer ticks of 16 and 17 cycles. Then the np_odd_length phase:
                        every entry and all 64 NP data slots in use at once, one-beat requests
                        with two NP data slots back to back, and atomics of 1 to 8 DW with 3
                        and 4 DW headers
upstream_errors         Replays and gaps in the emulator's sequence numbers. Then the stale_handle
                        phase: a completion with an old handle checked while a new read takes
                        its entry
retry_mid_upstream      Retry status while an upstream TLP is partly received
np_head_blocked         Completions passing the emulator's own reads in the transmit buffer.
                        Then the np_two_passes phase: bursts of one-word emulator writes with a
                        read among them, stored while tx\_ is held, so that two writes pass the
                        waiting read with tx_np_credit high. Then the np_pass_mix phase: the
                        same bursts with a two-word write as the last TLP ahead of the read
                        and writes or completions behind it, so that one of them passes, and
                        with completions behind a one-word write, so that two of them pass.
                        Then the np_pass_long phase: reads behind writes and completions of
                        three or more words, which nothing may pass, behind completions of one
                        or two words with a write and a completion behind, and behind a retry
                        status completion, with lengths and timings drawn from the seed. Then the
                        np_pass_local phase: reads behind one or two Completer Aborts and behind
                        writes of 7 to 20 words and completions of 5 to 12. Then the np_ring_erst
                        phase: emulator requests left in the non-posted ring by erst_n, with
                        completions behind new requests while tx_np_credit stays low. Then the
                        tx_gapless phase: posted writes with one-word reads among them, stored
                        while tx\_ is held, which must leave with no idle cycle
lrst_from_idle          Test mode on tclk alone with lclk and eclk stopped high: the reset
                        bypasses, both domains leaving reset and passing the restart, capture
                        pulses, then lrst_n reaching a sleeping core, at 20 ns and at the
                        shortest pulse allowed
drops_and_warnings      First the discarded_cpl phase: completions discarded with rx_tuser, which
                        must leave the completion grant alone. Then dropped and unknown TLPs,
                        near-timeout events, register rules. Then the event_burst phase, 32
                        requests answered just after the threshold with one event each, and the
                        event_reuse phase, the same followed at once by 24 new requests, so
                        that entries owing events are reused. Then the
                        event_owed phase: three and four waves of requests past the threshold
                        while the ring has no free cycle, so that entries owe up to three events.
                        Then the event_unsent phase: 16 reads that pass the threshold before
                        they are sent, while the emulator holds emu_dn\_
======================  ==========================================================================

Every run ends with BENCH PASS only if no check failed. Among the port checks, every TLP on tx\_ must end with tlast on the beat and with the tkeep that its header's Fmt and Length give, in every run. A run that must provoke a case prints a count of it and fails if the count is zero (for example the lost emulator reads in erst_traffic).

The np_two_passes phase reaches the largest pass that the read order allows, two main ring TLPs ahead of a waiting emulator read (Goral-SRA plan, Read order). Each of its 16 bursts holds tx_tready low while the emulator sends seven one-word posted writes, a one-DW memory read and three more one-word writes. The read is then stored behind writes that have not started. tx_tready rises 0 to 32 lclk cycles after the last upstream beat, and every second burst holds it low again for one to four cycles shortly after. The reference model counts, for each emulator read, the later TLPs that reach tx\_ ahead of it while tx_np_credit has been high, with no request starting, for at least 8 cycles and 5 beats, so that the read is not waiting for credit. The phase prints the count of each burst and fails unless some read was passed by two. Two passes need every write behind the read to be stored before the last write ahead of it starts. The bursts released 7 or more cycles after the last beat, with no second stall, always give that. With seeds 1 to 300 the outcome does not change: 7 reads are passed by two writes, 8 by one and one by none. The check was seen to fail on a copy of the bench that never holds tx_tready in the phase, where no read was passed at all.

The np_pass_mix phase repeats these bursts in three parts of 16, with the same releases and stalls. In the first two parts the last TLP ahead of the read is a write of 9 to 16 DWs, which takes two words on the read side, so only the first TLP behind the read may pass it. The first part puts three one-word writes behind the read and the second three completions of 1 to 5 DWs. The third part puts the completions behind the seven one-word writes of np_two_passes, so that two of them may pass. Because the emulator sends a due completion ahead of its own traffic, the host sends the three reads only once the emulator has sent its read, and the emulator answers each 10 ns after it arrives. The model also records the length of the last TLP ahead of each read and how many completions passed it. The phase prints the pattern of each part and fails unless some read of the first two parts was passed by exactly one TLP behind a two-word TLP, some read of the last two parts by a completion, and some read of the third part by two completions. With seed 1 the patterns are 0001111110101010, 1111111110101010 and 1112222221202121, which is 9 and 12 reads passed once and 9 passed by two completions. Every burst of the first part released 4 or more cycles after the last beat with no second stall passes one write, while after an earlier release the writes behind the read may not yet be stored. The bench waits for the completions, so they are stored before every release. In the odd bursts released 10 or more cycles after the last beat, the second stall begins three or four cycles after the release, about when the two-word write starts, so the read is ready before the TLP behind it can start, and none passes.

With seeds 1 to 300 the second part gives 12 single passes in every run, and the third 9 double passes in every run but 21, which give 8. The first part gives 9 to 11 single passes (9 with 46 seeds, 10 with 96 and 11 with 158). The seed changes the random timing of earlier traffic, and with it the phase of lclk against eclk at which each burst starts. Only the bursts released up to 2 cycles after the last beat change their outcome. In all 300 runs every two-word TLP ahead let at most one TLP pass, as the model requires. The check was seen to fail on two copies of the bench. With the two-word write cut to 1 to 4 DWs, 7 or 8 reads of the first part and 9 of the second were passed by two TLPs and none once behind a two-word TLP, with each of seeds 1 to 8. A copy that never holds tx_tready in the phase passed no read at all and failed all five conditions. The twelve runs pass with seeds 1 to 50 after the phase was added, and the other eleven give the same logs as before.

The np_pass_long phase puts other TLPs than one-word writes right ahead of the read. In each burst tx\_ is held while four to seven one-word emulator writes fill the output stage, and then the last TLP ahead of the read, the read itself and one to three one-word writes or completions behind it are stored. The three parts differ in the last TLP ahead.

* In the first part (16 bursts) it is a write of 14 to 44 DWs, which takes three to six words, or in every second burst a completion of 14 to 29 DWs, three or four words. The read is ready by the time the read side has finished that TLP, so no later TLP may pass.
* In the second part (16 bursts) it is a completion of one word (1 to 5 DWs), or of two words in about a quarter of the bursts. A one-word write and a one-word completion follow the read in either order, so that behind a one-word completion both may pass it.
* In the third part (12 bursts) the emulator leaves a configuration read unanswered, and its retry status completion is built after a write of two words (even bursts) or one word (odd bursts) has been stored and before the read is. The local completion takes the read side for one of the two words after the write's start in which a later TLP may start, so none may pass behind the two-word write and one behind the one-word write.

The seed draws how many writes go ahead, every length within these ranges, how many TLPs follow the read and of which kind, the release of tx\_ (12 to 60 lclk cycles after the last upstream beat, or 0 to 7 in one burst in eight) and, in half the bursts, a second stall of one to four cycles that begins one to eight cycles after the release. The emulator answers each host read in one completion, 10 ns after the read arrives, and the retry window is four ticks of 16 cycles.

The model counts a locally built completion that leaves between the last TLP ahead of a read and the read as one word toward the bound of two words. It also counts a wait when a read leaves tx\_ after the last TLP ahead of it with tx_np_credit steady, and either a later TLP passed it or a later TLP still queued had been taken on emu_up\_ at least 20 ns before the TLP ahead reached tx\_. That later TLP was then stored before the read side started the TLP ahead (about 5 eclk and 7 lclk edges to the write, and up to 6 cycles from the start to the first beat on tx\_), so the order check had a TLP to judge. A wait is closed when the TLP ahead and the local completions after it take three or more words, so that the check lets nothing pass. The phase prints the waits of each part with a pattern by burst, and fails unless the first part has 3 waits behind a long write and 3 behind a long completion, the second 8 waits behind a completion and 2 reads passed by both a write and a completion, and the third 4 waits behind a retry status completion, one of them closed.

===================================================  ======  =============  ==============
np_pass_long                                         Seed 1  Seeds 1 to 20  Seeds 1 to 300
===================================================  ======  =============  ==============
Waits behind a write of 3 to 6 words, closed         7       6 to 8         4 to 8
Waits behind a completion of 3 or 4 words, closed    8       6 to 8         5 to 8
Waits behind a completion of 1 or 2 words            14      14 to 16       13 to 16
Reads passed by a write and a completion             9       7 to 12        5 to 15
Waits behind a retry status completion               11      9 to 12        8 to 12
Of these closed                                      5       5 to 6         3 to 6
Of these passed by one TLP                           5       4 to 6         2 to 6
===================================================  ======  =============  ==============

The figures of seeds 1 to 20 come from ``make bench-seeds``, and those of seeds 1 to 300 from np_head_blocked alone. No closed wait was passed, no read behind a retry status completion was passed twice, and every read of the second part that was passed twice was passed by a write and a completion. The twelve runs pass with each of seeds 1 to 60, and with seed 1 the other eleven give the same logs as before the phase was added.

The checks were seen to fail on two copies of the RTL, kept outside the repository, with each of seeds 1 to 8. In the first, the non-posted counts see a main ring TLP when its last word is read instead of its first. np_pass_mix fails first with it, and the run stops at the 20th error there, so a copy of the bench that runs np_pass_long alone was used as well. Its first part fails at once with 20 errors, where writes and completions pass reads that wait behind TLPs of three or more words. In the second copy the counts see the start of a completion two cycles late, which no earlier phase can show, because none puts a completion ahead of a read. np_two_passes and np_pass_mix give the same patterns as on the frozen RTL and the other eleven runs pass, but np_pass_long fails in its first two parts. There 0 to 4 writes and completions pass reads behind a completion of three or four words, and 2 to 10 pass reads behind a completion of one or two words beyond the bound.

The np_pass_local phase puts locally built completions and the longest TLPs right ahead of a read, in bursts built as in np_pass_long. In the first two parts (12 bursts each) the host sends one or two reads, which the emulator leaves unanswered, once the last TLP ahead of the read is stored. We wait 320 ns, so that the model takes no emulator TLP as possibly lost, and an erst_n pulse of 3.75 to 15.75 ns then retires the reads with Completer Abort. The emulator's read is sent after the restart, with one to three one-word writes and completions behind it.

* In the first part the last TLP ahead is a one-word write in even bursts and a two-word write in odd ones, followed by one abort. One TLP may pass the read in even bursts and none in odd ones.
* In the second part it is a one-word write or completion followed by two aborts, so none may pass.
* In the third part (12 bursts, no reset) it is a write of 7 to 20 words or a completion of 5 to 12 words.

The phase fails unless the first part has 4 waits behind an abort and one of them closed, the second 4 waits behind two aborts, and the third 3 waits behind each kind of long TLP. Each burst of the first two parts must also bring its aborts to tx\_. The model used to hold a read only to the posted TLPs and completions ahead of it. It now also fails a read that leaves tx\_ ahead of a locally built completion whose window for being built had closed before the read was taken on emu_up\_ (Goral-SRA interface, Transmit stream, rule 2).

=====================================================  ======  =============
np_pass_local                                          Seed 1  Seeds 1 to 20
=====================================================  ======  =============
Waits behind one abort                                 11      10 to 12
Of these behind a one-word write and passed once       4       4 to 6
Of these behind a two-word write, closed               6       4 to 6
Waits behind two aborts, closed                        11      10 to 12
Waits behind a write of 7 to 20 words, closed          5       4 to 6
Waits behind a completion of 5 to 12 words, closed     4       4 to 6
=====================================================  ======  =============

No closed wait was passed and no read behind one abort was passed twice, with any of the 20 seeds. The figures of seeds 1 to 20 come from ``make bench-seeds``.

The checks were seen to fail on a copy of the RTL, kept outside the repository, in which a plusarg switches on one of two faults, with seed 1. With the first, a non-posted request that is ready starts ahead of a due local completion. np_pass_local fails 6 times on the new order check, where a read leaves ahead of an abort built before it was stored, and the earlier phases and the other eleven runs pass, because no other run stalls tx\_ while a local completion and a request are due together. With the second, a local completion counts one main ring TLP fewer ahead of it. np_pass_long then fails only on its minimums, because the retry status completion leaves ahead of the write that it should follow and no longer counts as ahead of the read, and the model's allowance of 150 cycles before a completion's window hides the wrong order. np_pass_local fails the order check in every burst of its first part, where each abort passes the last write ahead, stored 320 ns before the reset.

The event_owed phase makes tracker entries owe several near-timeout events at once. The ring master fills every ring cycle with flits for other nodes, so the node has no free cycle for an event, and the host sends waves of 32 reads, which the emulator answers 200 to 220 ns after they arrive, past the threshold of 12 ticks of 16 cycles. Each wave is sent once the one before has retired, so every entry takes one request of each wave. The ring is then freed, and the events leave at about one per 60 ns. With three waves every request must get its event. With four, an entry that already owes three events when its fourth request reaches the threshold drops that event (Goral-SRA plan, Known limitations). The first events can leave the counts before the ring fills, so the bench allows two entries to give all four events and requires exactly three from every other. The owed counts are not seen at a port, and the phase judges only the events. With seed 1, three waves give all 96 events and four give 98 of 128, with 30 entries dropping the fourth. The check was seen to fail on the same RTL copy with two more faults. Counts that stop at two fail the three waves at once (entry 2 gives 2 events for 3 requests), and counts that go up to seven fail the four waves (all 32 entries give four events). Both pass every other phase and run.

The rrst_events phase of rrst_traffic resets the ring while near-timeout events are handed to it. The interface document allows an rrst_n reset in a hand-off to send that event twice (Goral-SRA interface, Register ring), and the ring master must take a repeat as one. With a threshold of 12 ticks of 16 cycles, 32 reads are answered 450 to 470 ns after they arrive, so all 32 entries owe an event at once and the events leave at about one per 60 ns. After each of the first 16 events that the ring master sees, rrst_n falls for 30, 40 or 50 ns at a delay that steps by 2.9 ns through 0 to 70 ns, from a start that the seed moves, so that the ring logic enters reset before, during and after the next hand-off. One reset comes before the reads and one 500 ns after the last event, with no event in flight. The ring master now takes events from ring_out while rrst_n is low, until the third rclk edge after it fell, on which the node's logic enters reset (Goral-SRA interface, Resets). The model takes a hand-off as open for 60 ns after its event was seen, the plan's spacing of events. A reset whose ring logic enters reset within that time may repeat that event once, and only as the next event. Any other repeat, an event that matches no request and a request without its event fail. The phase also fails unless every read gets its event, unless at least 8 of the 16 resets come within 60 ns of an event and 2 outside it, and unless some event leaves while rrst_n is low. With seeds 1 to 20 it gives 18 resets, 16 of them within 60 ns of an event, 9 or 10 events taken while rrst_n was low and no repeat, so the frozen RTL sent no event twice there.

The checks were seen to fail on a copy of the RTL, kept outside the repository, with a plusarg for each fault and seed 1. A ring node whose reset acknowledges an event that it has not yet sent loses 4 of the 32 events. A node that sends its last event again after every rrst_n reset, once it has sent one, fails at the reset that follows the last event and at resets outside a hand-off (entry 10 repeated without an rrst_n reset in its hand-off). A third fault sends the last event again only when the ring logic enters reset within three rclk edges of sending it, which the interface document allows. The phase then passes with 7 events repeated, so the model takes an allowed repeat as one. The earlier phases of rrst_traffic pass with every fault, since warnings are off there.

The erst_two_word phase of erst_traffic cuts the emulator's own requests of two TLP words with erst_n. The emulator sends a compare-and-swap with 8 DW of data, which takes two words with either header size, and the host answers it with one completion. The completion grant counts it as a read of 32 bytes, 2 header and 4 data credits (Goral-SRA interface, Upstream and deduplication). In the first part (6 rounds) the emulator sends a 4 DW header and pauses for 150 ns after the beat that completes the first word, and erst_n falls 10 to 50 ns into the pause, so the first word can be stored and the second never comes. In the second part (24 rounds) erst_n falls 0 to 15 ns after the header beat, in steps of 0.65 ns, with 3 and 4 DW headers in turn, so the reset finds the request in up_link, in up_cdc, between its words in the transmit buffer or stored whole. The emulator model now takes a request as covered by emu_dn_ack from its sequence number, which it knows from the header beat on, rather than only once its last beat was taken, since up_link accepts a message at its header. At each restart it counts its open requests that emu_dn_ack covered and those it did not. A request that emu_dn_ack covered must either reach tx\_ whole, and get its completion, which the emulator ignores, or have its credits added to the grant by the adapter. One that it did not cover must not reach tx\_, and the emulator takes its credits off its own count. A partial request on tx\_ fails the order check as a TLP that the emulator did not send, and the drain at the end checks the grant against the credits issued and the registers. The phase fails unless all 6 paused requests were cut between their words, and unless some covered request was lost in the adapter and some answered. With seed 1 all 30 requests were covered at their restart, 15 were lost in the adapter and 15 reached tx\_. With seeds 1 to 20, 15 to 17 were lost and 13 to 15 answered. The check was seen to fail on the RTL copy with a fault that counts a request as delivered when its first word leaves up_cdc instead of its last. The grant then ended 20 header and 40 data credits short (154/480 against 174/520), which is ten requests cut between their words, while the earlier parts of erst_traffic passed.

The event_unsent phase of drops_and_warnings sends 16 reads of 1 to 4 DW behind two 512-byte writes while the emulator holds emu_dn_tready low, so that the reads wait in the tracker unsent while they pass the threshold of 12 ticks of 16 cycles and the ring is free. The bench learns a request's entry only when the request reaches emu_dn\_, so the model holds an event for an entry that no request seen on emu_dn\_ holds, as long as some unsent request may have raised it by then, and gives it to that request once it is sent with that entry. An event that no later request takes fails at the drain. The phase fails unless all 16 events come within 3 us while the reads are held, and unless each of them is later matched this way. With each of seeds 1 to 20, all 16 events came before their requests were sent. The check was seen to fail on the RTL copy with a fault that raises events only for entries that have been sent. No event came while the reads were held, and 6 of the 16 reads never got one.

The lrst_then_erst phase of lrst_traffic resets eclk after lclk before the restart that follows the lclk reset has been taken. Each of its rounds has host traffic and an emulator write, a two-word compare-and-swap and a read in flight when lrst_n falls for three lclk cycles or 12 ns. In the first 12 rounds erst_n falls 0 to 55 ns after lrst_n rises, in steps of 5 ns, so that it finds the restart not yet written, in dn_cdc or already taken. In the last 5 rounds the emulator takes every emu_dn\_ beat but control messages, so the restart waits on emu_dn\_ when erst_n falls, and the phase fails unless it did so in all 5. Apart from that, the emulator takes emu_dn\_ beats and the host takes tx\_ beats as soon as they are offered, because the 60% of emu_dn\_ beats that the earlier phases take would move the restart against the stepped delays. The restart that the emulator takes first after the lclk reset must carry the lclk reset flag, because no restart was sent since that reset (Goral-SRA interface, Messages). The model keeps the flag owed across such an erst_n reset and allows N to be 0, or 1 where the flushed restart took 0. The interface document does not say which. Every round ends with a drain, which checks the grant against what the emulator has issued.

dn_link holds the lclk reset flag through an eclk reset until a restart is taken with it (Goral-SRA plan, Dispatch). Without that register an erst_n reset loses the flag with a restart that dn_link holds, the next restart goes out without it, and the emulator keeps its issued totals although the grant has started again at 64 and 192. In each of the 5 held rounds with seed 1 the restart with seq 0, the flag and count 1 waits on emu_dn\_ when erst_n falls, and the next restart carries the flag. The phase was seen to fail on a copy of the RTL, kept outside the repository, whose dn_link is that of commit b6d476c, before the fix. With each of seeds 1 to 20, lrst_traffic passed its earlier phases and the first 12 rounds there, and each of the 5 held rounds failed on a restart without the flag (restart with lclk reset flag 0, expected 1), followed by the grant checks, with 12 to 15 errors in all. On the working tree's RTL the same seeds pass.

lrst_traffic, lrst_from_idle and rrst_traffic now also reset their domain with the shortest pulse that the interface allows, three cycles of its clock (2.823 ns on lrst_n, 30 ns on rrst_n). In the lrst_shortest phase of lrst_traffic the pulse comes while rx\_ and emu_up\_ are inside 512-byte TLPs and a configuration read waits for an answer that the emulator offers before the echo. A write is queued on rx\_ for the first cycle after the reset, and the checks of the first reset follow. lrst_from_idle sends the same pulse to a sleeping core after its 20 ns pulse. rrst_traffic ends with a 30 ns pulse across a read of LOST_MESSAGES, which must get no response, and reads registers in the first cycle after it. For that pulse the ring master holds a flit for another node on ring_in while it is in reset itself, so a node that left reset early would pass the flit on and fail the ring_out_valid port check. With seeds 7, 9 and 19 lrst_shortest first failed the port check that a held emu_dn\_ beat stays until it is taken, and in the four-state simulator with seeds 11, 17, 23 and 24. After a three-cycle pulse the eclk side sees the lclk reset only once lrst_n has risen again. dn_link then drops a held beat that it has not handed over, or closes a started message with tlast and abort (Goral-SRA plan, Cut messages), and the check allowed either only while lrst_n was low. It now allows them within 8 eclk edges of the lclk domain's reset, or later if the beat has been held since then. In the four-state simulator lrst_traffic then passes with each of seeds 1 to 40. A fifth fault of the RTL copy holds a three-edge pulse of lrst_n and rrst_n for one cycle instead of three and leaves longer pulses alone. With it, lrst_traffic and lrst_from_idle fail in their new phases on the rx_tready port check, and rrst_traffic in its new phase on the ring_out_valid check, each with two errors, while the other runs and the earlier phases pass. The same fault is switched off in every other probe above, and with no fault on the copy passes all twelve runs.

Every run also prints the most NP data slots that it held at once. The bench counts the NPD credits taken on rx\_ less those returned on fc_npd_inc, but only after rx\_ has been idle for 40 lclk cycles and fc_npd_inc zero for 8. Every request is then stored and every freed slot released, so the count equals the slots that were in use a few cycles before. More than 32 means that one of slots 32 to 63 was in use, whatever order the adapter gives them out in. The np_odd_length phase fails unless it holds more than 32, and it holds all 64. With seed 1, erst_traffic holds 36 and workload 13, and the runs other than these and halted_retry hold at most one. The check was seen to fail on a copy of the bench whose np_odd_length phase gave every request one slot, so that it held exactly 32.

Completion grant
~~~~~~~~~~~~~~~~

The emulator model keeps the budget rule of the interface document (Goral-SRA interface, Upstream and deduplication and Restart handshake). It adds a read's budget to its issued totals H and D when it issues the read, and changes them again only at a restart, where it sets them to zero after an lclk reset and otherwise takes off the reads that emu_dn_ack did not cover. It ignores the completions of reads that failed at a restart. At every drain it checks that the budget is whole: with no read open and every completion read out, emu_dn_cplh_limit - H must be 64 and emu_dn_cpld_limit - D 192.

The reference model predicts the grant on its own. It keeps a copy of the read table, in which each emulator request is entered when it leaves tx\_, under its Requester ID and 10-bit tag and with its budget. A stored completion takes its own credits off its entry, down to zero, and the last completion of the request, stored or discarded, adds what is left to the expected grant and frees the entry. Stored completions count when they are accepted on rx\_, because dispatch reads every one out. A request that emu_dn_ack covered at a restart and that has not left tx\_ by the next drain was dropped in the adapter, and its budget is added once. The grant must end at 64 and 192 plus the completions stored, the budgets released and these refunds, and the grant seen on emu_dn\_ must never run ahead of that by more than the budgets of covered requests that may still be dropped. The model also fails a request that leaves tx\_ while its copy of the table holds 16 live entries with other keys, and it lets later TLPs pass a request while its table is full and for 40 lclk cycles after an entry of a full table was freed. An emulator request taken on emu_up\_ before an erst_n reset must not start on tx\_ if tx\_ was idle at some lclk edge more than 40 lclk cycles after the eclk logic entered reset, because the transmit buffer drops every request that has not started (Goral-SRA interface, Resets). A request that is already in tx_out keeps tx\_ busy until it has gone.

The discarded_cpl phase of drops_and_warnings runs first, while the grant still stands at 64 and 192. The host sends five completions that the controller discards with rx_tuser on the last beat: a Cpl without data and CplDs of 1, 4, 5 and 53 DW, all with the emulator's Requester ID and tags that no read holds. Nothing is stored, so the grant must not move within 300 ns of each one, and RX_DROPS must count all five.

The erst_reads_at_host phase of erst_traffic keeps emulator reads at the host across erst_n. In each of nine rounds the emulator sends eight reads of 4 bytes, each with a budget of 2 header and 3 data credits, and erst_n falls for three eclk cycles once all eight have left tx\_. The host answers each read with one CplD of one DW 400 ns after it, so the completions come after the restart. emu_dn_ack covered all 72 reads, so their budgets stay in the emulator's totals, and the phase fails unless the emulator's budget (the limit less its totals) is back at 64/192 within 1 us of the last completion of each round. A last part keeps 16 reads at the host across the reset, which fills the read table. The emulator then sends a read and eight writes, and the phase fails unless the read waits for an entry while the writes pass it. With seed 1 the budget is 64/192 after every round, and the read waits while all eight writes pass.

The np_ring_erst phase of np_head_blocked holds tx_np_credit low while the emulator sends 16 compare-and-swaps with 8 bytes of operands, which wait in the non-posted ring. erst_n then falls for three eclk cycles. After the restart the emulator, which no longer counts those requests, sends 16 new ones, and the host then sends 8 reads of 4 bytes. Their completions must leave tx\_ within 3 us while tx_np_credit stays low. The 16 earlier requests must never reach tx\_, and their budgets come back as refunds. With seed 1 the 8 completions leave within 363 ns, and all 16 earlier requests are dropped.

Restarts, locked reads and stale handles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lrst_flag_taken phase of lrst_traffic checks the lclk reset flag once the restart that carries it has been taken. Each of its ten rounds resets lclk for three cycles and sends three 64-byte host writes, which follow the restart into dn_cdc. The emulator holds emu_dn_tready low for 0 to 36 eclk cycles, takes the restart, echoes it at once and sends a 256-byte read. erst_n then falls d eclk cycles after the take, with d stepping from -2 to 7, and a host write after the restart shows which of the three writes dn_cdc lost. From d = 0 on, the eclk logic enters reset three or more edges after the take, so the next restart must come without the flag. At d = -2 and -1 it enters reset one or two edges after the take, where the flag may come again (Goral-SRA interface, Messages), and the model takes either. The model counts the edges from the take to the reset and gives them in its message. Each round ends with a drain, which checks the grant against the emulator's totals. With seed 1 none of the ten restarts after the erst_n reset carries the flag.

The erst_locked_read phase of erst_full_tracker sends two locked reads, with DW0 01000004 (3 DW header) and 21000004 (4 DW header), and a memory read. The emulator leaves them unanswered, and an erst_n pulse of three eclk cycles retires them. Each Completer Abort must be a CplLk for a locked read and a Cpl for the memory read (Goral-SRA interface, Non-posted tracking). The model builds its expected aborts that way, and the phase also compares DW0 of each abort with the expected one, which for both locked reads is 0b000000.

The stale_handle phase of upstream_errors sends a completion with the handle of an answered read while a new host read takes that read's entry. Each trial sends host read A and then read C, each once the one before has been answered, and the emulator answers within 5 ns. The tracker then gives the next request the entry that A held. The emulator sends a CplD of one DW with A's handle, queued two eclk edges after an eclk edge at a set phase of lclk, and the host sends read B 0 to 15 lclk cycles after that edge. Sixteen steps at each of two phases (0.10 and 0.55 ns after an lclk edge) give 32 trials, so that the stale completion's first-word check comes in every lclk cycle around the one in which B's message is written toward the emulator. The model counts the stale completion as unmatched, and B must be answered within 1 us. The phase prints the outcome of each step and fails unless B takes A's entry in at least 16 trials. With seed 1 B takes A's entry in 31 trials, all but the first, and every B is answered.

Each of the six phases fails on the RTL of commit 36c158d, with seed 1, when it runs alone with ``+phase``:

===================  ======================================================================================
Phase                First error of the phase on the RTL of commit 36c158d
===================  ======================================================================================
discarded_cpl        discarded Cpl len 0 ... moved the completion grant from 64/192 to 65/192. The five
                     completions raise the grant to 69/210
erst_reads_at_host   round 0, the emulator's budget is 56/176 once the reads' completions came down,
                     expected 64/192. It falls by 8/16 a round down to 8/80
np_ring_erst         4 of 16 requests after the restart not taken on emu_up\_ within 3 us, then 0 of 8 host
                     reads answered on tx\_ within 3 us while tx_np_credit was low. Once the credit rises,
                     each earlier request fails as started on tx\_ after the erst_n reset
lrst_flag_taken      restart with lclk reset flag 1, expected 0 (the restart with the flag was taken 3 eclk
                     edges before the eclk logic entered reset), in every round from d = 0 on
erst_locked_read     locally built completion Cpl len 0 ... expected CplLk len 0 ... (header DW0 0a000000,
                     expected 0b000000), for both locked reads, and the phase's own DW0 check after
stale_handle         read B (entry 0, seq 27) not answered after a stale completion with the handle of read
                     A (entry 0, seq 25), at step 8 of the first phase. The entry then stays answering
===================  ======================================================================================

On that RTL 9 of the 12 runs fail. erst_full_tracker fails in erst_locked_read and drops_and_warnings in discarded_cpl. The other seven fail on the completion grant, at their first drain after an emulator read or, in workload, when the emulator has run out of budget, because that RTL does not return the unused part of a read's budget, and for the same reason the first two rounds of lrst_flag_taken fail on the grant before the later rounds fail on the flag. halted_retry, retry_mid_upstream and lrst_from_idle pass.

Other seeds
~~~~~~~~~~~

``make test`` and every check of the sign-off command use seed 1. ``make bench-seeds SEEDS="1 2 3"`` runs the twelve runs with each seed of the list, outside CI, and fails if any run fails, if the list is empty or if a seed is not a number. It was seen to fail on the bench as it stood before the two fixes below.

==============  ==================================  ==================
Run             Seeds of 1 to 40 failing before     Failing after
==============  ==================================  ==================
halted_retry    17, 18, 22, 28, 32                  none
erst_traffic    4, 7, 14, 16, 20, 25, 33, 37        none
The other ten   none                                none
==============  ==================================  ==================

On the RTL with the read table, ``make bench-seeds`` passes 479 of the 480 runs of seeds 1 to 40. workload fails with seed 9, where an emulator write taken on emu_up\_ 2.5 ns after an emulator read starts on tx\_ one lclk cycle before the read, while tx_np_credit is high and the read table holds two reads ("MWr4 len 2 ... passed the earlier request MRd3 ... while tx_np_credit was high"). A burst of completions for the emulator's reads arrives on rx\_ at the time. The transmit order lets a later TLP pass a request only while the request waits for tx_np_credit or a read table entry (Goral-SRA interface, Transmit stream), and the plan's read order starts a due request ahead of a main ring TLP (Goral-SRA plan, Read order), so the model fails the pass. workload passes with seeds 21 to 80.

In halted_retry the emulator's answer to an expired configuration request, which nothing waits for, could be taken on emu_up\_ just before drain compared emu_dn_ack with the last accepted number. emu_dn_ack follows a header through the port register, the check stage and its own register, so with seed 17 it was one eclk edge behind. Drain now waits for emu_dn_ack to reach the number of the last message that the emulator had accepted, and fails if it has not done so 16 eclk cycles after that message's last beat. The bound covers those edges and the time up_cdc needs to make room for a word that up_link holds, which is a read on lclk followed by the read pointer's three synchronizer stages and the registered ready on eclk. The emulator model holds the adapter to the same bound while traffic runs. A copy of the RTL that delays emu_dn_ack by 20 eclk cycles fails this check at three drains of halted_retry with seed 1.

In erst_traffic, UNMATCHED_DROPS read one more than the reference model allowed after one of the short erst_n pulses. Each time, up_link had taken a completion a few eclk cycles before the reset. up_cdc still passed its first word to the transmit buffer, but the tracker had already seen the reset and set the entry to owe a Completer Abort, so the check missed and the completion was counted as unmatched. The model expected up_cdc to discard it. Both outcomes are allowed. erst_n empties up_cdc (Goral-SRA interface, Resets), but the read side stops only once the flush request has crossed to lclk (Goral-SRA plan, Flush handshake), while the tracker retires every sent entry once it sees the reset, whether or not a completion is being checked (Goral-SRA plan, Completion matching). A completion checked after that is dropped and counted (Goral-SRA interface, Non-posted tracking and Upstream and deduplication). The model now allows one more unmatched drop for each completion that the reset can catch this way, and takes it back if the completion reaches tx\_ after all. Outside that window the expectation is exact, as before.

We derive the window from the plan's registers and synchronizers (Goral-SRA plan, Resets, Gearboxes, Flush handshake, Writes and Completion matching). R is the eclk edge on which the eclk logic enters reset, the third after erst_n falls, and W the eclk edge on which the completion's first TLP word enters up_cdc.

* W is the third eclk edge after the beat that completes the word, which passes the port register, the check stage and the word register. It is the fourth when a 3 DW header and a last beat of two to four DWs end the word with a tail beat, and one later again when the check stage is held for a cycle, for example behind the tail beat of the message before.
* The write side drops a word written on R, and the read side loads a word only once its Gray pointer has crossed three lclk stages. The flush request rises on R and crosses in two, so W is at least one edge before R.
* The word is loaded on the fourth lclk edge after W, or the fifth if a synchronizer takes a cycle more, and tx_buffer takes it on the next. cpl_check_valid follows, and cpl_check_match is decided on the tracker state after the sixth or seventh edge.
* The eclk reset state changes on the edge before R and crosses in two lclk stages, so a sent entry can retire on the third lclk edge after it at the earliest.

The check can therefore miss only if at most four lclk edges fall between W and the edge before R. A span of 3.75 ns holds three or four lclk edges and one of 5 ns at least five, so W lies 1 to 4 eclk edges before R. The model counts from the nominal W, three or four edges after the completing beat, and allows 1 to 5 edges for the held check stage. For a completion with one DW of data that is a last beat 4 to 8 eclk edges before R, or 1.25 to 7.5 ns before erst_n fell. The failures were at 2 to 4 ns. In a copy of the bench with probes on the completion checks, seeds 1 to 200 of erst_traffic counted completions at 1 to 3 edges, discarded them at 1 or fewer and delivered them from 3 on. A copy of the RTL whose up_cdc crosses the pointer in ten stages and the flush request in nine failed 16 of seeds 1 to 60 on UNMATCHED_DROPS, while one with six and five stages still passed.

Unit tests
----------

Directed tests of single units cover what the twelve runs cannot reach at the block's ports. They run from ``make unit`` in Verilator and, all but unit-occ and unit-ring, in the four-state simulator as well, and each passes only with PASS as a line of its own and no error. ``make unit-tx-order`` runs on its own, because it reports a count rather than a verdict.

==========================  =============================================================================
Target                      What it checks
==========================  =============================================================================
unit-occ                    The OCC's control chain shift, the capture pulses of every pattern and
                            functional mode, with the kit's gate and mux cells
unit-ring                   The ring node: pass-through, one request at a time, responses and events in
                            free cycles, and register values across each reset
unit-dn-cdc                 dn_cdc at clock ratios from about 0.15 to 7 (eclk of 0.97 to 6.7 ns against
                            lclk at 941 ps, and lclk of 3.3 and 6.1 ns against eclk at 1,250 ps), with
                            resets of either domain in random bursts and swept in pairs across the flush
                            and grant handshakes. Every word taken comes out once and in order, nothing is
                            taken before the read side's first opening after the last reset, and the
                            completion grant is copied before the first write after each opening
                            (Goral-SRA plan, Flush handshake)
unit-dn-link                dn_link on legal messages: beats, tlast, the restart count, cut messages and
                            the line rate on emu_dn\_. Every restart carries the lclk reset flag of an
                            earlier restart that dn_link took and then lost to a cut or an eclk reset,
                            until a restart is taken (Goral-SRA plan, Dispatch)
unit-dispatch-cut           dispatch with ingress_store and credit_ctl through 64 rounds of erst_n cuts
                            (407 messages). A cut TLP's unread slots reach cut_valid, and CUT_TLPS counts
                            it, by the second lclk edge after the edge that drops it (Goral-SRA plan,
                            Dispatch), and every credit and grant comes back exactly
unit-np-tracker-busy        np_tracker behind the lclk OCC, wake_ctl and the ring node, with completions
                            swept across the cycle that raises a near-timeout event (550 trials, L_HOLDOFF
                            0 to 16). Every event reaches the ring once and in time, and the core clock
                            stops after every trial
unit-np-tracker-event-busy  np_tracker alone, with event_ready held low for 0 to 32 cycles once a
                            near-timeout event is raised, also after its entry has retired and with a
                            second event owed. busy is high in every cycle of event_valid, since an
                            event that the tracker holds is work (Goral-SRA plan, Wake and busy), and
                            falls within 4 cycles once nothing is held
unit-tx-order               tx_buffer and tx_out: how many main ring TLPs pass a waiting request
==========================  =============================================================================

A clock-domain crossing FIFO with a flush handshake is expected to stay correct for any ratio of its clocks, so unit-dn-cdc runs well outside the interface's 800 MHz. With seeds 1 to 100 every run passed in both simulators. A stricter first version of its check, which allowed no word to be taken while the read side was closed, failed with seeds 20 and 28 at an eclk period of 6.7 ns. Two resets close together had made the read side flush twice, and a word taken between the flushes came out in order with the right grant, so the check now holds the plan's rule instead.

``make unit-mutant-probe`` copies rtl/ once for each entry of its table, applies the entry's mutant as a text replacement and runs the entry's unit test on the copy, which must fail with a FAIL line of its own, and on a clean copy, which must pass. It fails when the original text is not found exactly once. It was seen to fail on a table with a mutant that no test catches (#8) and an entry whose original text does not exist. CI runs ``make unit`` and the probe.

==========  ==================  ========================================================================
Mutant      Test                Result
==========  ==================  ========================================================================
#7          unit-read-table     Caught: a reused key releases the budget of the entry eight places away
#103        unit-dispatch-cut   Caught: cut_valid comes a third cycle after the cut
#110        unit-dn-cdc         Caught: the write side runs again before rd_ack_l has fallen
#111        unit-np-tracker-    Caught: busy is low while an event waits with no entry live
            event-busy
#13         unit-dn-link        Not caught, and no legal input can catch it (Known weaknesses)
==========  ==================  ========================================================================

The numbers are those of the sign-off command's mutant draw for the RTL of commit 86de584. The probe covers the four that its tests catch. #7 fails only the Verilator run of unit-read-table, and the four-state run passes it. unit-dn-link and unit-np-tracker-busy were seen to fail on other changed copies: unit-dn-link on six altered dn_link terms (the low beat's tlast, the closing keep, the restart count, the link's reopening, the skid register and the acknowledge register), and unit-np-tracker-busy on a copy without live_q in the busy flag and on one that drops both event_valid_q and the event terms of ring_l_pending. On the working tree after commit b6d476c, unit-dn-link failed in both simulators with that commit's dn_link, which passes tdata[8] unchanged, because the unflagged restart after its directed eclk reset came out without the flag.

Sign-off figures
----------------

The table compares the bench of commit 96c451d, where np_odd_length, event_burst and event_reuse were runs of their own outside the twelve, with the bench described here, both on the frozen RTL. The figures come from ``signoff run signoff/sra.toml --only bench,coverage,mutants -j 4`` and, for gate simulation, ``--only gatesim -j 4``, run one after the other on a shared machine, so the times are rough.

=========================================  ===================  ===================
Figure                                     Three runs outside   Folded into twelve
=========================================  ===================  ===================
Lines and branches covered                 98.6%, 96.9%         98.6%, 96.9%
Mutants caught, all and control logic      29 of 30, 18 of 20   29 of 30, 18 of 20
Simulated time of the twelve runs          128 us               144 us
bench, coverage and mutants, elapsed       417 s                443 s
Gate simulation, elapsed                   442 s                466 s
Gate simulation, sum of the 96 run times   686 s                844 s
=========================================  ===================  ===================

The uncovered lines and branches and the three surviving mutants are the same as before, so the new phases reach no line or branch that the twelve runs missed. What they add lies in data and order, such as the upper NP data slots, which coverage does not count. The fixes for other seeds (below) then left coverage as it was and lowered the control mutants caught to 17 of 20, since one of them had been caught only through a false failure (Known weaknesses).

The np_two_passes phase, added after these figures, leaves them as they were. With it, ``--only coverage -j 6`` gives 98.6% of lines and 96.9% of branches with the same uncovered points, and ``--only mutants -j 6`` catches 29 of 30 and 17 of 20 with the same survivors. The phase adds 2.1 us to the 24.6 us that np_head_blocked simulates with seed 1, which is 1.5% of the simulated time of the twelve runs. ``--only gatesim -j 6`` on the netlists of run 012 passes all 24 items, and each of the eight np_head_blocked runs there gives the phase's counts of the RTL runs.

The np_pass_mix phase adds 7.5 us, so np_head_blocked simulates 34.2 us with seed 1 instead of 26.7 us, and the twelve runs 152.4 us instead of 144.9 us. Run 017, ``make signoff`` on the commit that added it, gave 98.6% of lines and 96.9% of branches as before, caught 29 of 30 and 17 of 20 mutants with the same survivors, and passed all 24 gate simulation items. The np_head_blocked run on the routed netlist with seed 2 there gives the same per-burst patterns as the RTL run with seed 1 (9 single passes behind a two-word write, 12 by completions and 9 double passes).

The np_pass_long phase adds 11.2 us, so np_head_blocked simulates 45.4 us with seed 1 instead of 34.2 us, and the twelve runs 163.6 us instead of 152.4 us. ``make bench-runs`` takes 2.0 to 2.8 s for the twelve runs in Verilator before the phase and 1.9 to 3.3 s after it, in seven tries each on a shared machine, against the 40 s that the sign-off command allows, and np_head_blocked alone about 0.45 s instead of 0.35 s. Run 019, ``make signoff`` on a clean checkout of commit a007dda, which holds the phase, gave 98.6% of lines and 96.9% of branches with the same uncovered points, caught 29 of 30 and 17 of 20 mutants with the same survivors, and passed all 24 gate simulation items, in which every np_head_blocked run met the phase's minimums. ``make sim`` runs the twelve runs in the four-state simulator. It used to fail every run although each reached BENCH PASS, because seven RTL assertions in np_tracker and credit_ctl were judged at the first lclk edge while the reset synchronizers still held X, and ``disable iff (!l_rst_n)`` does not hold a check off for an unknown reset. Every RTL assertion now reads ``disable iff (l_rst_n !== 1'b1)``, which synthesis ignores, so the netlist is unchanged, and all twelve runs pass there with seed 1 in 7 s.

The np_pass_local phase adds 26.3 us, so np_head_blocked simulates 71.7 us with seed 1 instead of 45.4 us, and with event_owed and the three-cycle resets the twelve runs simulate 217.5 us instead of 163.6 us. ``make bench-runs`` takes 1.8 s for the twelve runs in Verilator in three tries. On the working tree after commit c2f97f0, ``signoff run signoff/sra.toml --only bench,coverage,mutants -D build=BUILD -j 4`` gave 98.6% of lines and 96.9% of branches with the same uncovered points as before, caught 29 of 30 and 17 of 20 mutants with the same four survivors (#8, #102, #109, #110), and measured 2.3 s of RTL simulation for the twelve runs. It took 421 s, with 137 s for bench, 140 s for coverage and 420 s for mutants, run side by side. On the same tree ``make bench-seeds`` passes all 240 runs of seeds 1 to 20, and ``make sim`` passes the twelve runs in the four-state simulator with seed 1.

The rrst_events, erst_two_word and event_unsent phases add 4.9 us, 9.3 us and 3.3 us with seed 1, so the twelve runs simulate 235.0 us instead of 217.5 us. ``make bench-runs`` took 3.3 s for the twelve runs in Verilator on a loaded machine. On the working tree after commit da2f3d0, ``signoff run signoff/sra.toml --only bench,coverage,mutants -D build=BUILD -j 4`` gave 98.8% of lines (1,827 of 1,850) and 97.0% of branches (866 of 893), against 98.6% and 96.9% before. The uncovered points are the same as before, except that the branch at tx_buffer line 339 is now covered. It caught 29 of 30 and 17 of 20 mutants with the same four survivors (#8, #102, #109, #110), and took 466 s, with 157 s for bench, 160 s for coverage and 465 s for mutants, run side by side. On the same tree ``make test`` passes the twelve runs and finds lrst_then_erst failing as listed, ``make bench-seeds`` passes all 240 runs of seeds 1 to 20, and ``make sim`` passes the twelve runs in the four-state simulator with seed 1.

The lrst_then_erst phase adds 24.6 us, so lrst_traffic simulates 29.2 us with seed 1 instead of 4.6 us, and the twelve runs 259.6 us instead of 235.0 us. ``make bench-runs`` took 3.4 s for the twelve runs in Verilator on a loaded machine, 0.4 s of it for lrst_traffic. On the working tree after commit b6d476c with the dn_link fix, ``signoff run signoff/sra.toml --only bench,coverage,mutants -D build=BUILD -j 4`` gave 98.9% of lines (1,836 of 1,857) and 97.1% of branches (870 of 896), against 98.8% and 97.0% before. The lines of the fix are covered, and so are now dispatch lines 474 and 475 and their branch, which an erst_n reset takes while the restart's mark is still in dn_cdc. The other uncovered points are the same as before. It caught 29 of 30 and 17 of 20 mutants with the same four survivors, although the dn_link tlast term is now drawn as #11 instead of #8, because the fix moved the lines of dn_link. It measured 2.0 s of RTL simulation for the twelve runs and took 445 s, with 154 s for bench, 157 s for coverage and 443 s for mutants, run side by side. On the same tree ``make test`` passes the twelve runs with no listed miss, ``make bench-seeds`` passes all 240 runs of seeds 1 to 20, and ``make sim`` passes the twelve runs in the four-state simulator with seed 1.

The discarded_cpl, erst_reads_at_host, np_ring_erst, lrst_flag_taken, erst_locked_read and stale_handle phases add 22.9 us with seed 1, so the twelve runs simulate 282.5 us instead of 259.6 us. ``make bench-runs`` takes about 3 s for the twelve runs in Verilator. Run 024, ``make signoff`` on a clean checkout of commit 972ac2e, gave 98.95% of lines (1,985 of 2,006) and 97.44% of branches (952 of 977), caught 28 of 30 and 18 of 20 mutants of a draw that the changed RTL renumbered, and passed all 24 gate simulation items with the new phases.

The erst_started_cas phase holds tx_tready low while the emulator sends three posted writes of 5 DW and a CAS of Length 8 with a 3 DW header, so that the writes and the CAS's first word fill the four beats of tx_out and its second word stays stored, and then a second CAS of Length 8, which waits in the non-posted ring. Once emu_dn_ack covers all five, erst_n is held low for 3 eclk cycles, and tx_tready rises after the restart. The first CAS must leave whole with its own payload, the second must never reach tx\_, and the drain's grant checks judge the refund of its budget. The tx_gapless phase stores, with tx_tready low, six groups of two posted writes and a one-DW read (writes of 5 and 2, 1 and 3, 9 and 12, 2 and 5, 3 and 1, 12 and 9 DW), then two writes of 20 DW, and releases tx_tready. It counts the cycles with tx_tready high and no beat on tx\_ while a posted write of the burst has not left, from the first cycle with tx_tready high, and fails on any. Ten bursts follow with 13 posted writes of 1 to 24 DW and 8 reads of 1 to 4 DW in an order, and with header sizes, drawn from the seed. A read that waits for out_np_credit to show the previous request is not counted, because the count stops when the last posted write has left. On the RTL of commit a8ada6b erst_started_cas fails on the port check, the first CAS leaving with 31 beats after its header, and on a grant 2/4 credits short, and tx_gapless fails with idle cycles 8, 10, 14, 16, 18, 20, 22, 24 and 28 in the first burst and 71 to 92 idle cycles of about 450 in the drawn bursts with seeds 1 to 5. On the RTL of commit 86de584 the first burst ends its last write in cycle 26 and the drawn bursts have no idle cycle in 340 with seed 1. The two phases add 1.7 us and 8.8 us with seed 1, so the twelve runs simulate about 294 us. With seeds 1 to 40 all 480 runs pass on that RTL.

Known weaknesses
----------------

These gaps were found by review of the bench, by probes with altered RTL and by runs with other seeds. None of them hides a known fault.

* Five mutants of the sign-off command's draw for the RTL of commit 86de584 survive the testbench. Unit tests catch four (Unit tests). The reuse of a live read table key (#7, which releases the budget of the entry eight places away) is never reached by the bench, whose emulator never reuses the key of a read at the host. A third cycle before dispatch's cut_valid (#103) delays the credits and the CUT_TLPS count of a cut TLP by one lclk cycle, for which the interface document gives no bound, while the plan gives the two cycles that unit-dispatch-cut holds. dn_cdc's write side running again before rd_ack_l has fallen (#110) is not shown by the bench at the block's one clock ratio, and unit-dn-cdc, which sweeps the ratio and the resets across the handshake, catches it. np_tracker's busy without event_valid_q (#111) cannot be shown at the ports: the flag reaches only the lclk wake controller, while event_ready is low the ring node's ring_l_pending holds the core running, and an event rises only at an edge at which owed events already held busy high, so the core gets the same edges either way. unit-np-tracker-event-busy holds event_ready low itself and catches it. The dn_link tlast term (#13) stays a survivor, since no legal input could show it: it differs only for a word with an empty upper half that is not a message's last word. Dispatch packs a message's beats two to a word from the header on, only its last beat may be partly filled, and dn_cdc passes words on unchanged, so such a word never reaches dn_link (Goral-SRA plan, Dispatch).
* A netlist with scan chains is checked in the shift phase of lrst_from_idle only for chains that pass ones and zeros, since its flops then shift instead of running. The test-mode reset bypass of rrst_n is checked on every netlist, before the shift, and those of lrst_n and erst_n only where no chains are found. The release of erst_n in test mode is held only to a bound of 2,000 tclk edges, because the emulator ports wait for the restart exchange.
* After test mode the port checks of lclk and eclk arm only once the reset port has been low for eight edges, since a shift leaves the wake control at any value and the reset opens a stopped core a few edges later. The two checks that close the eclk ports in an lclk reset (up_ready_in_lrst and dn_valid_in_lrst) used to stay armed through test mode, because their count of eclk edges kept its value while the clocks were held. They fired in lrst_from_idle in the gate-level run of the routed netlist of the layout after the dn_link fix, whose chains left emu_up_tready and emu_dn_tvalid high after the shift, and they now arm with the others. On the working tree after commit 9935eb0, an RTL copy whose up_link keeps emu_up_tready high while the lclk reset view is set fails lrst_traffic (20 errors) and lrst_from_idle (16 errors) with "emu_up_tready not low while the lclk domain is in reset", and the unaltered RTL passes make test. Run 023, ``make signoff`` on a clean checkout of commit dc30a6c, passed all 24 gate simulation items with the change.

* Only the np_odd_length phase of halted_retry must show the upper half of the NP data slots in use. erst_traffic reaches it by the chance of its random traffic (33 to 38 slots held over seeds 1 to 11), which nothing checks. An RTL copy that aliased slots 32 to 63 onto 0 to 31 fails both runs and passes the other ten. The count of slots held is taken only in quiet moments, so a run that fills the upper slots only in a burst is not credited.
* Entries owe more than one near-timeout event at once only in the event_owed phase, where the ring has no free cycle and every entry is reused in step with the others. The counts are judged only through the events that come out once the ring is free, and the bench allows any two entries to give all four events of four waves. No run lets counts above one build up while the ring is merely busy, or mixes them with an rrst_n reset, a retry or an lclk reset.
* In the event_burst phase every entry reaches the threshold in the same cycle, and the interface document gives no order across entries, so two late entries whose events were swapped would pass. The order is checked per entry.
* The rrst_events phase checks that no near-timeout event is lost or sent twice across rrst_n resets, at most one repeat for each reset that finds a hand-off open, as the next event, and none after a reset with no event in flight. The frozen RTL never repeats an event, so the repeat is accepted only on an RTL copy. The hand-off is taken as open for 60 ns after its event was seen on ring_out, which the interface document does not give, so a repeat after a reset 60 ns or more after the event fails, and a design that may repeat later would fail there. The ring master takes events while rrst_n is low only until the node's logic enters reset. The phase has every entry owe one event and no retry or lclk reset.
* The event_unsent phase checks events of requests that pass the threshold before they are sent, matching each event with its request once the request reaches emu_dn\_. An event whose request is later lost to an lrst_n reset is dropped unchecked. No run mixes such events with reused entries that owe events, where an event could be matched to the wrong request.
* The interface document gives no bound on how soon an lclk reset closes the eclk ports. The bench allows four eclk edges after the lclk logic enters reset, from the plan's synchronizer depth. For the same reason a held emu_dn\_ beat may be withdrawn or closed up to 8 eclk edges after the lclk logic left reset, which only the three-cycle pulses need.
* Every reset port is tested at the three-cycle minimum pulse, but only at the phase against its clock at which the run happens to start it. In lrst_shortest the streams line up 11 ns after the writes are queued with every seed of 1 to 20, so the seed changes only the traffic around the pulse. The shortest rrst_n pulse comes in rrst_traffic, and with warnings on only in its rrst_events phase, at the delays after an event that the phase steps through.
* Entering reset too early is checked exactly only through rx_tready, the one output that must be high whenever its domain is out of reset.
* The credit conservation check of the emulator's completion grant is skipped, with a printed note, when a read that failed at a restart is still in the model's read table at a drain. No run leaves one there, because the host answers every read before the drain ends.
* The read table is reached only with the emulator's one Requester ID and 8-bit tags, so tag bits 9 and 8 and a second requester are never used. The emulator never reuses the tag of an open read, or of a failed read before the model has seen it answered or dropped, so no run ends a read by reusing its key. No run sends a completion beyond its read's budget or discards a completion that matches a live read, so the saturation at zero and the release by a dropped last completion are only in the model's copy of the table.
* The read table fills only in the last part of erst_reads_at_host, with one request waiting. Because the model lets later TLPs pass a request while its copy of the table is full and for 40 lclk cycles after an entry of a full table was freed, a request that waits a little longer than the table requires is not caught there.
* The stale_handle phase shows the race of the first-word check with np_sent only through its outcome. On the RTL of commit 36c158d the race falls at step 8 of the 16 of the first phase, so the steps reach about 8 lclk cycles either side of it. On RTL that answers B correctly nothing at the ports shows where the race falls, and a change that moved np_sent or the check by more than that would leave it outside the steps. The phase also relies on the tracker giving B the entry that A held, which it checks.
* The check that an emulator request from before an erst_n reset never starts on tx\_ applies only after tx\_ has been idle once more than 40 lclk cycles after the eclk logic entered reset, because a request already in tx_out must still go.
* The erst_two_word phase cuts the emulator's two-word requests between their words and on their way to the transmit buffer, and checks what reaches tx\_ and that every request's credits come back once. Whether a cut request was partly stored in the transmit buffer is not seen at a port, so the second part only steps the reset through the request's way and cannot show which rounds cut it there. Its emulator's requests are compare-and-swaps of 8 DW. No run cuts a two-word request with lrst_n alone.
* The lrst_then_erst phase of lrst_traffic sends erst_n after lrst_n before the restart and checks the lclk reset flag, the restart's number, the grant and the registers. The restart's number in this case is allowed to be 0 or 1. The restart is held on emu_dn\_ only by an emulator that takes no control message, and otherwise beats are taken as soon as they are offered, so the phase does not mix these resets with random back-pressure on emu_dn\_. The lrst_flag_taken phase makes the eclk logic enter reset one and two edges after the emulator takes the flagged restart, where the flag may come again on the next restart, and the model accepts either value there. The RTL with the read table sends no repeat there with seeds 1 to 40, and the RTL of commit 36c158d repeats the flag in both of those rounds, which the model accepts before it fails the later rounds.
* The erst_started_cas phase cannot see at the ports that the first CAS's first word is in tx_out when erst_n falls. It relies on tx_out holding four beats (Goral-SRA interface, Restart handshake) and checks only that tx_tvalid is high and that emu_dn_ack covers both requests. At an erst_n reset the reference model takes every stored emulator request as one that may or may not be sent, so a started request that was dropped, or a waiting one that was sent, is caught only by this phase's own checks, and only for its one timing.
* The tx_gapless phase counts idle cycles only while a posted write of its burst waits, with no completion from the emulator and no locally built completion among them, and with tx_tready high throughout once released. Idle cycles while only reads wait are not judged, since a read may wait for out_np_credit to show the request before it.
* The reference model takes an emulator write that erst_n discards from up_cdc as missing if up_link took it more than 300 ns before the reset.
* The window in which the reference model allows an erst_n reset to count a completion as unmatched assumes that tx_buffer takes the completion's first word as soon as up_cdc offers it. A word held up behind a long TLP being read out could be checked later, and the run would then fail on UNMATCHED_DROPS although the interface document allows the count.
* The model always expects the count of a completion that it already takes as unmatched on emu_up\_, though an erst_n reset just after could discard it in up_cdc. It also expects no count for a completion that erst_n cuts, though its first word may already have been checked and missed. No run sends either.
* With seeds 41 to 100, three runs used to fail for reasons of the bench, and both causes are fixed. workload failed with seeds 46 and 94 because an emulator TLP passed a waiting emulator read while tx_np_credit was high. Each time it was the one TLP right behind the last TLP that was ahead of the read. The plan allows that, because the non-posted counts see each start one cycle late (Goral-SRA plan, Read order), but the model allowed a pass only while the read waited for credit. It now bounds the passes by words (next item). RTL copies whose counts start one or two TLPs high failed every workload run with seeds 1 to 20, 46 and 94 on the order check. lrst_traffic failed with seed 43 because the host had sent its six 512-byte writes before rx\_, emu_up\_ and tx\_ were inside 512-byte TLPs together, so the 5 us window could not be met. The run now queues another 512-byte write on rx\_ or emu_up\_ whenever that side runs dry, for up to 20 us, and still fails if the streams never line up, as a copy of the bench that waits for a beat beyond the end of the host's TLP did with seeds 1 and 43. Over seeds 1 to 300, seed 43 and five others (105, 111, 117, 276 and 284) line up after one more host write, and the rest before any is added. All 3,600 runs with seeds 1 to 300 passed with both fixes, and pass again with the np_two_passes phase.
* A due request starts no sooner than three cycles after the main ring start that made it due, because main_started, np_due and np_ready are each a register. If that TLP and the next are each one word long, two main ring TLPs then pass the waiting request, which the plan allows (Goral-SRA plan, Read order). That needs the request to be stored behind a TLP that has not started, which happens only while tx_tready holds the read side. The directed unit test ``make unit-tx-order`` found two passes in 693 of 22,032 timings with a tx_tready stall, and none with tx\_ always ready. The model counts the words read from the start of the last main ring TLP ahead of the waiting request, and lets a later TLP pass while tx_np_credit is high only if it starts at most two words after that start. A one-word TLP ahead therefore lets up to two pass, a two-word TLP one, and a longer one none. A locally built completion that leaves between that TLP and the request counts as one word, since it takes the read side for a cycle. A stall on tx\_ only delays the next start, so the bound can be too wide but never rejects an order that the plan allows. The np_two_passes phase of np_head_blocked now reaches two passes and fails if it does not. With seeds 1 to 300 it gives 7 reads passed by two writes and 8 by one in every run. An RTL copy whose counts see each start two cycles late, which lets a third one-word TLP pass, fails np_head_blocked with each of seeds 1 to 8, where the third write behind the read passes it in six bursts and the order check fails. It also fails the np_pass_mix phase with each of those seeds. Behind a two-word TLP, the second write passes the read in 7 or 8 bursts and the second completion in 9, and behind a one-word TLP the third completion passes in 4 or 5. The copy still passes the other eleven runs with those seeds, so np_head_blocked is the only run that checks that bound. A copy whose counts are loaded one TLP high, so that a request waits for one more main ring start, fails workload, idle, erst_traffic and np_head_blocked with each of seeds 1 to 8, and lrst_traffic, rrst_traffic and upstream_errors with some of them. The other eleven runs are unchanged and reach at most one pass. In a probe copy of the model, a TLP passed a waiting read with tx_np_credit high in seven runs of seeds 1 to 300, all workload runs (seeds 46, 94, 163, 208, 218, 225 and 247), each time one TLP at a word offset of one. The bursts of np_two_passes and np_pass_mix have fixed timings, and the seed moves only their clock phase, which changes the outcome of a few np_pass_mix bursts released early. np_pass_long draws its lengths and timings from the seed, and puts reads behind completions, behind TLPs of three or more words and behind a retry status completion, with writes and completions behind them. np_pass_local puts one or two Completer Aborts ahead of a read, and writes of up to 20 words and completions of up to 12. No run puts two retry status completions, or a retry status completion and an abort, ahead of a read, or a TLP longer than 20 words.
* The model used to hold a tracker entry until the request's completion reached tx\_, while the tracker retires the entry when its last completion is stored or a locally built completion is queued (Goral-SRA interface, Credits). np_pass_long found the difference with seed 1: with tx\_ held, a host read got the entry of a configuration read whose retry status completion was still queued, and the entry check failed. The model now takes an entry as free once its last completion has been taken on emu_up\_ or its locally built completion is expected. An RTL that gave an entry away up to a timer tick before the retry window ended, or while the last completion was still on its way from emu_up\_ to the transmit buffer, would pass that check.
* The model takes a locally built completion as built by the end of its window, 100 lclk cycles after the retry window or 120 cycles after erst_n, so a read taken on emu_up\_ within that window may leave ahead of it unchecked. np_pass_long stores its reads after the window and np_pass_local 200 ns after the restart, well after it.
* The waits that np_pass_long counts rest on an estimate of 20 ns from a TLP's last beat on emu_up\_ to its write into the transmit buffer, taken from the plan's registers and synchronizers rather than seen at a port. A wait may therefore be counted in which the later TLP was not yet stored. The estimate decides only what is counted, never what may pass.

Planted faults
--------------

Each of the project's own checks has been seen to fail on a fault planted for it. The faults are entries of the sign-off configuration, so the sign-off command's faults check copies the project and its build, runs the check once on the clean copy, where it must pass, and once with the fault, where it must fail and print the named line. Only the RTL fault runs in every faults check. The others need the placed or routed layout and run with ``--release``. The scripts and patches are in tests/faults, and each begins by saying that it plants a deliberate test bug.

The copy holds no parasitics from a sign-off run, so clock-check there estimates the clock wires from placement, as it does after the tree. For the same reason the two own checks that compare against the sign-off command's report, views-sdc-check and timing-report, have no entry. Each was seen to fail by hand instead. views-sdc-check failed on a port renamed in a standalone SDC, on the SS file read at FF, on a copy of the func SS file whose eclk input hold budget was moved by 10 ps (which only the row of eclk's input ports caught, since lclk's ports hold the worst input path), on a copy without the eclk output budgets, on timing report rows with a row missing, a row too many or a line that it could not read, on a missing rows file, and on run 019's views, whose reference registers came from the router's timer. timing-report failed on a missing SPEF, on constraints naming a port that does not exist and on a sign-off figure moved by 5 ps (views/README.rst and doc/timing.rst).

====================  ==================  =================================================================
Fault                 Check               What it plants
====================  ==================  =================================================================
slow_clock_buffer     clock-check         The lclk leaf buffer with the most registers becomes a hold
                                          buffer (HB1xp67) in the routed DEF
slvt_registers        slvt-check          Every RVT register of the routed DEF is swapped for its SLVT twin
wide_die              util-check          The die of the routed DEF is 10% wider, with the core unchanged
core_gate_open        idle-power          The SE pin of the lclk core clock gate moves to a tie-high net
occ_pulse_long        occ-netlist-sim     The last pulse register of the lclk OCC is ORed with its value of
                                          the cycle before, so every run of pulses is one pulse long
scan_link_cut         scan-sim            The first scan register of the routed netlist takes its scan
                                          input from a tie-low cell
scan_enable_cut       scan-sim            The same register has its scan enable tied low, so the chain
                                          still traces but the register loads D in shift
tx_tlast_no_reset     four-state          tx_tlast leaves the reset of the output register in the RTL
tx_tlast_hold         four-state-netlist  The tx_tlast register of the routed netlist only holds its value
enable_leaves_merged  route-check         The registers of one scan enable leaf of the routed DEF move to
                                          another leaf
macro_turned          place-check         The macro script places u_ds0 in R0 instead of MY
placed_scan_cut       place-check         The stitching leaves the scan input of one register of chain 5
                                          unconnected
====================  ==================  =================================================================
