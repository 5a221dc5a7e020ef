Design review
=============

The plan was reviewed against the customer's requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second round of cases against the plan and the requirements followed (S1 to S5). Every finding of these two rounds was fixed in the plan or the specification. The read table and the drop of waiting emulator requests at an erst_n reset were reviewed the same way when they were added (T1 to T9), and those rows give the fix or the reason for none. The last column names the test or run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both core clocks stopped at idle. An MSI from the emulator, a host doorbell write or a ring read of an lclk register arrives, but only rx_tvalid could wake a core, so the emu_up\_ register, the receiving side of each CDC FIFO and the ring handshake sit on stopped trees and the block loses beats or hangs.
     - high
     - Port registers, CDC pointer synchronizers and ring request synchronizers sit on each domain's always-on branch and are wake sources. emu_up_tready is low while the eclk core sleeps. A core stops only when everything in it is empty.
     - Bench run idle (host write, emulator write and ring reads after both cores stop)
   * - R2
     - The kit's simulation model of fakeram_256x128 ORs each write into the old row. A header row reused after the ring wraps reads back the OR of two headers, and rows start unknown.
     - high
     - The project's own simulation models of both macros replace the row on a write. The sign-off configuration names them.
     - SRAM wrapper test (one row written twice with complementary patterns); bench run workload wraps every ring at least twice
   * - R3
     - Back-to-back 256-byte posted writes start every payload at slot 0 mod 4, so writes take macros {1,2} and {3,0} and never a whole bank. A reader that waits for a whole bank gets 0.22 words a cycle against the 0.35 needed.
     - medium
     - Each data macro has its own address, and dispatch reads one slot from each free macro that holds the next slot it needs, at least one slot a cycle.
     - Bench run workload, figure dn_line_rate_pct (100) during a 256-byte write burst with both header sizes
   * - R4
     - erst_n during read traffic. Requests already sent can never be answered, and memory reads only raise a ring event, so their entries and NPH credits are lost. After a few such resets the host can send no non-posted request.
     - high
     - On erst_n every entry whose request was sent retires with a locally built completion (retry status for a configuration request, Completer Abort otherwise) and releases its credits. Entries not yet sent are sent after the restart.
     - Bench run erst_full_tracker (32 reads outstanding, then 32 new reads complete)
   * - R5
     - A configuration read gets entry 0 and sequence 0. A reset restarts sequence numbers at 0, the first request after it gets the handle (0, 0) again, and the emulator's late answer to the old request reaches the host as the new one's data.
     - high
     - After lrst_n or erst_n the first downstream message is a restart with the new starting number. Upstream messages are dropped until the emulator echoes it, and the emulator discards requests from before the restart.
     - Bench runs lrst_traffic and erst_traffic (a held configuration read answered after the reset must not reach the host); message model, Resets scenario
   * - R6
     - A halted emulator with dispatch stalled. Each configuration read gets retry status and its entry is freed while its descriptor stays queued, so host retries grow the queue until a later memory read finds no place.
     - medium
     - Superseded by S1: an expired request that was never sent is removed from the order at once, entry and credits included, so the order never holds dead places.
     - Bench run halted_retry (216 retry status completions, then a memory read completes and no entry is left)
   * - R7
     - A reset of one domain in the middle of a 512-byte TLP. The surviving side keeps its place, so the rest of the TLP is read as a new header, or the next TLP is appended to a half-stored one.
     - high
     - The surviving side stops at a TLP boundary. The transmit buffer rewinds to its last complete TLP, dispatch drops and counts a cut TLP and releases its credits, up_link discards the rest of its message, and dn_link ends a cut message with tlast and abort.
     - Bench runs lrst_traffic, erst_traffic and rrst_traffic (each reset alone inside 512-byte TLPs in both directions, an access in the first cycle after)
   * - R8
     - The insertion budget gave the OCC 60 ps, but the port buffer, OCC gate, OR gate and a separate root gate take 104 ps in LVT at SS. With 230 ps of tree the total is 365 ps, over the 350 ps cap.
     - high
     - The root gate is the OCC's functional gate of the core branch. The clock cells from the pin to the branch's clock mux are SLVT by instance. The tree gets at most 220 ps, with clock wires estimated at M5's resistance.
     - The project's insertion and skew check on every built tree at SS (not yet run: no clock tree built)
   * - R9
     - The north band had to hold u_cb0, u_cb1, u_fhs and u_nph: 123 um of macros in 111 um. Turning u_nph by 90 degrees would also put its 521 M4 pins on a horizontal edge.
     - medium
     - The west band shrinks to about 18 um. u_nph moves to the middle band, R0, beside the tracker. Every macro is R0, MX or MY.
     - CI floorplan check (macro orientation, keep-outs, pin sides), seen to fail on a mirrored macro and a moved pin; the placement picture
   * - S1
     - The emulator stalls, so dispatch stops on a posted write. Each retried configuration read expires, gets retry status and stays allocated in a skip state holding its NPH credit. After NP_ENTRIES retries NPH is zero and the host's next configuration read can't be sent, which retry status exists to prevent.
     - high
     - An expired request that was never sent is removed at once from anywhere in the order (age order, not a queue), and its entry, NPH credit and NP data slots are freed then. NP data slots come from a free list.
     - Bench run halted_retry; message model, Halt scenario, fails with the old skip state
   * - S2
     - The emulator sends 5 of the 17 beats of a 256-byte write and pauses. A retry status completion may enter the transmit buffer only between TLPs, so it waits for the emulator whose silence it should cover, and the host times out.
     - high
     - Locally built completions wait in a side queue, each with the position after the last complete TLP at its creation, and leave when reading reaches that position, whatever the state of a partly stored TLP.
     - Bench run retry_mid_upstream; message model, Halt scenario, fails with the old rule
   * - S3
     - The emulator's own reads have used the host's non-posted credits and the next one, at the head of the transmit buffer, blocks completions for host reads. The emulator stalls emu_dn\_, posted writes back up, and the root port's completions for the emulator's reads can't pass its blocked posted writes. Every party waits for another.
     - high
     - The emulator's non-posted requests wait in their own region of the transmit buffer and go only when tx_np_credit shows credit. Posted TLPs and completions pass them, and they never pass an earlier posted TLP.
     - Bench run np_head_blocked; message model, EmulatorReads scenario, deadlocks without passing
   * - S4
     - lrst_n is pulsed alone with 100 posted writes stored. The adapter's PH count returns to 192, but fc\_ carries only releases, so the controller's 100 credits never come back. The controller also continues a cut TLP after the reset, and a cut TLP on tx\_ never gets tlast.
     - high
     - lrst_n must be asserted together with the controller's transaction layer reset, which discards partial TLPs on both streams and restores its credits. The interface document states this, and the bench's host model behaves so.
     - Bench run lrst_traffic, whose host model resets with lrst_n; message model, fails on NPH credit with lrst_n alone
   * - S5
     - Both cores sleep with the dn_cdc pointers at 0. lrst_n alone moves no pointer, so nothing wakes the eclk core, the flush handshake and the restart are never answered, and rx_tready stays low.
     - medium
     - The reset-state synchronizers sit on the always-on branches and a change of the other domain's reset state is a wake source. Both cores stay open until the flush and the restart exchange have finished.
     - Bench run lrst_from_idle
   * - T1
     - An emulator read of 4 KB (Length 0) needs a budget of 65 header and 321 data credits, more than the whole reserve of 64 and 192, so the grant never allows it and the emulator waits for good. The largest read that fits is 608 DW.
     - high
     - The interface bounds an emulator request to a Length of 608 DW (2,432 bytes), whose budget is 39 header and 191 data credits. The reserve is unchanged.
     - Specification only (Goral-SRA interface, Upstream and deduplication)
   * - T2
     - After lrst_n the host answers a 1 KB read sent before it. Its 16 completions match no table entry, are stored and read out, and grow the limits 16 header and 64 data credits ahead of the emulator's totals, so later reads can overflow the reserve.
     - high
     - None in the design. lrst_n comes with the controller's transaction layer reset, which discards the host's answers to earlier requests, so only a host that breaks the protocol sends them. Listed in the plan's Known limitations.
     - Not tested
   * - T3
     - A read whose last completion never arrives keeps its entry and budget for good. Sixteen such reads fill the table, and every later request waits.
     - medium
     - The emulator may end such a read by sending a request with the same Requester ID and Tag once the read's completion timeout has passed. The table releases the old budget and takes the new request, also when it is full. The interface states the rule.
     - read_table unit test (reuse in a full table)
   * - T4
     - At an erst_n reset the Length of each dropped request must be read back from u_cb0. If the drop freed its rows first, a new request could overwrite them and the refund would be that of the new request.
     - medium
     - Each request's Length stays in its descriptor in tx_buffer from the write of its first word, so the refund comes from its own Length. A dropped request keeps its rows until it is the head and no request is being read, and is skipped only then, because the skip moves the non-posted ring's one read pointer: a request that has started is read out whole with its own words. The plan states it.
     - Bench run np_head_blocked, phase np_ring_erst (16 requests dropped, grant checked at the drain); bench run erst_traffic, phase erst_started_cas (a two-word request in progress when the request behind it is dropped)
   * - T5
     - If the drop happened when e_rst_seen_l rises, a covered request stored whole just after it would survive, and after the restart 16 new requests would not fit in the ring.
     - medium
     - None needed. The drop is made at up_cdc's flush, and a word taken up to the flush counts as from before it. The plan states it.
     - Bench runs np_head_blocked (np_ring_erst) and erst_traffic (erst_two_word, erst_n swept across the header beat)
   * - T6
     - If a request's word reached up_cdc one eclk edge before emu_dn_ack covered it and the eclk logic entered reset on that edge, the lclk totals would run one request ahead of the eclk ones and the grant would step back.
     - medium
     - None needed. emu_dn_ack shows a number one edge after up_link's header check, and the request's word reaches up_cdc two edges after it at the earliest, so no word is in up_cdc before it is covered.
     - Bench run erst_traffic (erst_two_word)
   * - T7
     - A request whose first beat waits in tx_out for tx_tready when erst_n comes cannot be withdrawn, so "started on tx\_" needs a definition that the ports can judge.
     - low
     - The interface defines a started request as one that the transmit buffer has begun to read out, up to four beats before its first beat is taken. Such a request is sent whole and not refunded.
     - Bench run np_head_blocked (np_ring_erst)
   * - T8
     - The read-ahead of a new non-posted head and its key compare hold main ring TLPs back, against the plan's statement of no gap between complete TLPs.
     - low
     - Fixed. tx_buffer keeps each request's key and Length in flops from the write of its first word, so the head's key reaches read_table as it becomes the head, with no read of the macros, and main ring TLPs never wait for the compare. np_ready rises no earlier than the compare's verdict, which an assertion in tx_buffer holds. The plan states that tx\_ has no gap inside a TLP or between complete TLPs.
     - Bench run np_head_blocked, phase tx_gapless (no idle cycle while a posted write waits); bench run workload, figure tx_line_rate_pct (100)
   * - T9
     - The plan gave no size, stages or cell count for the read table.
     - low
     - The plan gives its flops, comparators and register stages, and the cell count of the routed block.
     - Goral-SRA plan, Read table and Cell count
