Goral-SRA plan
==============

Goral-SRA is the speed-rate adapter between the PCIe Gen5 x8 controller's transaction layer and the emulator transactor link. Host traffic arrives at line rate on lclk, waits in the ingress stores, and leaves toward the emulator on eclk. Traffic from the emulator is collected whole in the transmit buffer and sent to the controller at line rate. The ports and registers are specified in the interface document (Goral-SRA interface). This document describes how the block is built.

Data flow
---------

The block is one flat level, ``sra``. At about 50,000 instances it is laid out in minutes, so a hierarchy would only add budgets and abstract views between partitions. Flat timing across a hierarchy therefore has nothing to judge here.

Downstream, rx_front registers each beat from the controller, and rx_decode splits the TLPs into posted, non-posted and completion traffic. Posted writes and completions share one forward ring: their headers go to the forward header store u_fhs in arrival order and their payload to the forward data slots. Non-posted requests take a tracker entry, their headers go to the non-posted header macro u_nph, and any payload goes to the non-posted data slots. Dispatch reads TLPs back in arrival order, gives each a sequence number and writes it into dn_cdc, and dn_link sends it to the emulator 128 bits at a time.

Upstream, up_link checks each message's sequence number and packs it back into 256-bit TLP words, up_cdc carries it to lclk, and tx_buffer stores each TLP whole before tx_out sends it to the controller. Completions from the emulator are matched against the tracker on the way in. The tracker also builds completions of its own (retry status and Completer Abort), which join the transmit order at a TLP boundary.

=============  ==================  ==================================================================
Unit           Clock               Job
=============  ==================  ==================================================================
rx_front       lclk, always on     Input register, wake source
rx_decode      lclk                Header decode, class split, credit overflow check, 3 DW shift
ingress_store  lclk                u_ds0 to u_ds3 and u_fhs, slot writes, read scheduling
np_tracker     lclk                Entries, age order, timers, matching, u_nph, local completions
dispatch       lclk                Arrival order, reads, sequence numbers, restart message
credit_ctl     lclk                Free counters, fc_ releases, completion grants
dn_cdc         lclk to eclk        Asynchronous FIFO of 8 words, grant handshake
dn_link        eclk                256/128 gearbox, emu_dn_ framing
up_link        eclk                emu_up_ register, sequence check, restart echo, 128/256 gearbox
up_cdc         eclk to lclk        Asynchronous FIFO of 8 words
tx_buffer      lclk                u_cb0 and u_cb1, store and forward, local completion queue
tx_out         lclk                tx_ output stage
ring_node      rclk, lclk, eclk    Ring transport, configuration registers, counters, events
occ, wake_ctl  lclk, eclk          Clock branches, root gates, wake control
=============  ==================  ==================================================================

Stores and bandwidth
--------------------

The line rate is one 256-bit beat per lclk cycle, 272 Gb/s, which covers the x8 Gen5 link's 252 Gb/s after encoding. The emulator side moves 128 bits per eclk cycle, 102 Gb/s, so it drains 0.376 of the line rate, or 0.75 data slot per lclk cycle. The stores absorb the difference for bursts, and credits throttle the host beyond that.

A data slot is 128 bits, and slot s lies in row s/4 of macro s mod 4. A payload beat fills two consecutive slots and so two different macros. Each data macro has its own address, so in a cycle with a line-rate write dispatch still reads from the two macros that are free, which gives it at least one slot a cycle against the 0.75 it needs. We do not wait for a whole bank: back-to-back 256-byte writes start every payload at slot 0 mod 4 and never free one.

=====================  ======  =================================================================
Store                  Size    Use
=====================  ======  =================================================================
Forward data slots     960     PD 768 credits (12 KB), completion data reserve 192 (3 KB)
Non-posted data slots  64      NPD 64 credits, taken from a free list
Forward header store   256     PH 192 credits, completion header reserve 64
Tracker entries        64      NPH, one entry per outstanding non-posted request
Transmit buffer        256     Words of 256 bits in u_cb0 and u_cb1
=====================  ======  =================================================================

The forward ring is a FIFO, so its data slots are freed in order as dispatch reads them. Posted and completion data share it, and their separate counters keep each class within its share. Completion space is reserved because an endpoint advertises infinite completion credits: the emulator may issue a read only when its completions fit in what emu_dn_cplh_limit and emu_dn_cpld_limit grant.

Sustained host reads are limited by the tracker: with NP_ENTRIES outstanding reads of R bytes and a round trip of T through the emulator, the read rate is NP_ENTRIES times R over T.

Order
-----

Posted writes and completions share the forward ring, so their order is built in. Each tracker entry records the forward write position at its arrival, and dispatch sends the oldest unsent entry only once the forward ring has been read up to that position. Every TLP therefore reaches the emulator in exactly its arrival order, and no read or completion passes an earlier posted write.

The tracker keeps its entries in age order rather than in a queue. An expired configuration request that was never sent is taken out of the order from wherever it stands, so the order never holds dead places and retries with a stalled emulator never run out of entries.

Clocks
------

=====  ======  =========  =========================  ================================
Clock  Port    Period     Setup and hold uncertainty  Test path
=====  ======  =========  =========================  ================================
lclk   west    941 ps     28 and 8 ps                own OCC
eclk   east    1,250 ps   38 and 8 ps                own OCC
rclk   south   10 ns      300 and 8 ps               test mux to tclk
tclk   south   10 ns      300 and 8 ps               scan shift and OCC slow clock
=====  ======  =========  =========================  ================================

The three functional clocks are asynchronous to each other. Each of lclk and eclk enters an OCC that drives two branches, a small always-on branch and the gated core. Each branch has its own clock gate on the functional clock and shares a gate on tclk that scan_en enables. A clock mux built from an AO22 cell then selects the tclk gate when scan_en and test_mode are both high, else the functional gate. The core's functional gate is also the root gate that stops the core at idle, so no second gate adds to the insertion delay.

The insertion cap is 350 ps at SS with the 5% late derate, from the clock pin through the OCC to the registers. The port buffer, the functional gate and the mux are SLVT cells, chosen by instance, and take about 90 ps with the trunk from the pin on M5 to M7. That leaves 220 ps for the tree below the mux, with 40 ps of margin, and the flow estimates clock wires at M5's resistance so that the tree is built for that figure. Skew must stay within 80 ps on lclk and eclk.

Port budgets
~~~~~~~~~~~~

The west ports have 380 ps outside the block on lclk, the east ports 625 ps on eclk and the ring 5 ns on rclk, counted from the mean clock arrival at the registers. Every port has a register next to its pin. An lclk input then has 941 - 380 - 28 = 533 ps, less the register's setup time, from the pin to its register, which covers a port buffer and the wire across the 18 um west band with a wide margin. The same holds for outputs, so the port registers can sit anywhere in the west band.

Resets
------

Each domain has its own reset port (lrst_n, erst_n, rrst_n), asserted asynchronously and released through a two-flop synchronizer in that domain. Every other flop is reset synchronously, because the kit's scan flops have no reset pin. In test mode the synchronizer is bypassed by the port. No port accepts a transfer while the logic behind it is in reset, and the interface document's reset table says what each reset alone does to the other domains. Each domain sees the other's reset state through a synchronizer on its always-on branch. A change of that state is a wake source, and both cores stay open until the FIFO flush and the restart exchange have finished.

Idle and wake
-------------

The idle figure counts the clock tree, so gating the leaves alone would not meet it. Each core's clock stops at its root gate, inside the OCC, when the core holds nothing. Everything that can start work while the core sleeps sits on the always-on branch: rx_front, the emu_up_ port register, the pointer synchronizers on the receiving side of each CDC FIFO, the ring request synchronizers, the reset-state synchronizers and the completion grant handshake. rx_front registers rx_tvalid first, and the root gate opens for the next stage, which is the first on the gated branch, so no beat is lost while the core wakes.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, so that the west edge, which abuts the controller, is the long one. Its area is fixed at RTL freeze from the measured cell area and the 11,387 um2 of macros at 53% utilization.

==============  ==================================================================
Region          Contents
==============  ==================================================================
South band      u_ds0 to u_ds3 as two facing pairs, pins toward a shared channel that
                holds the slot registers and read muxes
North band      u_cb0 and u_cb1 as a facing pair, and u_fhs
Middle band     u_nph (R0, pins toward the tracker), np_tracker, dispatch, credit_ctl
West band       rx_front, rx_decode, tx_out; RX pins on the lower half of the edge, TX
                pins on the upper half, fc_ between
East band       dn_link, up_link and the eclk sides of the CDC FIFOs; emu_dn_ pins low,
                emu_up_ pins high
South edge      ring_, scan, test and reset pins, rclk and tclk
==============  ==================================================================

Every macro is placed R0, MX or MY, so its M4 pins stay on a vertical edge and run with M4's direction. Macros block M1 to M4 only, and buses cross them on M5 to M7. Signal routing stays on M1 to M7. The power grid has M1 and M2 rails, M3 to M7 straps and M8 and M9 top straps, with the block's supply pins on M9. Static drop must stay within 3% per rail with 5 mW in each SRAM.

Test
----

Scan chains never cross a clock domain, so they need no lockup latches. About 32 chains of balanced length are stitched by location after the first global placement, plus the OCC control chain on tclk. No chain ends on a synchronizer's first stage.

Unit boundaries
---------------

The units are grouped in three parts that meet at the signals below. All of them are declared in the top module ``sra``.

Dispatch to dn_cdc (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===================================================================
Signal             Width  Meaning
=================  =====  ===================================================================
dn_wr_valid        1      A message word is offered
dn_wr_ready        1      dn_cdc takes it (FIFO not full, both domains out of reset)
dn_wr_data         256    Two 128-bit beats, the lower half first
dn_wr_keep         8      DW enables; the upper half is empty when bits 7:4 are zero
dn_wr_first        1      First word of a message (its lower half is the header beat)
dn_wr_last         1      Last word of a message
dn_wr_seq          16     Message sequence number, held for the whole message
dn_wr_class        2      Message class, held for the whole message
dn_wr_entry        6      Tracker entry of a non-posted request, held for the whole message
dn_wr_abort        1      With dn_wr_last: the message is cut
dn_empty_l         1      dn_cdc is empty as seen from lclk
=================  =====  ===================================================================

dn_link splits each word into one or two beats on emu_dn_. A message of a 3 DW header with 5 DW of payload is therefore one word with both halves full (header beat, payload DW0 to DW3) and one word with only DW0 of its lower half enabled.

up_cdc to tx_buffer (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===================================================================
Signal             Width  Meaning
=================  =====  ===================================================================
up_rd_valid        1      A TLP word is offered
up_rd_ready        1      tx_buffer takes it
up_rd_data         256    TLP word as it will appear on tx_ (up_link has packed 3 DW headers)
up_rd_keep         8      DW enables
up_rd_first        1      First word of a TLP
up_rd_last         1      Last word of a TLP
up_rd_class        2      Message class
up_rd_entry        6      Completion handle entry
up_rd_hseq         16     Completion handle sequence number
up_rd_cpl_last     1      The last completion for the handle
up_rd_abort        1      With up_rd_last: the TLP was cut and must be discarded
=================  =====  ===================================================================

Only accepted upstream messages of class posted, non-posted and completion cross up_cdc. Control messages end in up_link.

Completion matching (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ====================================================================
Signal            Width  Meaning
================  =====  ====================================================================
cpl_check_valid   1      One-cycle pulse with the first word of a completion in tx_buffer
cpl_check_entry   6      Handle entry
cpl_check_hseq    16     Handle sequence number
cpl_check_match   1      One cycle after the pulse: the handle names a live, sent, unanswered
                         entry. On a match the entry is marked answering, and its timer no
                         longer expires it
cpl_done_valid    1      One-cycle pulse when a matched completion has been stored whole, or
                         was cut
cpl_done_entry    6      Its entry
cpl_done_retire   1      It carried last and was stored whole: the entry retires
cpl_done_cut      1      It was cut: the entry returns to the sent state
================  =====  ====================================================================

Local completions (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~

lc_valid, lc_ready and lc_header (96 bits, a 3 DW Cpl header in DW order, DW0 in bits 31:0) carry each locally built completion from np_tracker to tx_buffer. tx_buffer records, at the handshake, the position after the last complete TLP in its buffer, and sends the completion from there.

Credits toward the emulator (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

grant_cplh_limit (8 bits) and grant_cpld_limit (12 bits) are credit_ctl's cumulative completion grants. dn_cdc carries them to emu_dn_cplh_limit and emu_dn_cpld_limit through a request and acknowledge handshake, so the outputs may lag but never run ahead.

Registers and events
~~~~~~~~~~~~~~~~~~~~

ring_node drives the configuration values (cfg_*) in their own domains and reads the counters (stat_*) that the units keep. np_tracker raises near-timeout events on event_valid, event_ready and event_entry (lclk). ring_l_pending and ring_e_pending are high while a ring access waits in that domain, in either phase of its handshake, and ring_l_pending also while an event is on its way to the ring. Only the request synchronizers are on the always-on branches. The register files and the event handshake are on the core branches, which the pending flags keep running.

Wake and busy
~~~~~~~~~~~~~

Each unit that can start work gives a wake flag from a register on its always-on branch, and each unit that holds work gives a busy flag. The top joins them for the wake controllers.

===============  ====================================================================================
Signal           Meaning
===============  ====================================================================================
rx_wake          rx_front holds a beat (lclk, always on)
ingress_busy     Stores, tracker, dispatch or credit releases are not empty, or the restart message
                 is still to be sent (lclk)
up_wake_l        The up_cdc write pointer, as synchronized into lclk, has moved (lclk, always on)
tx_busy_l        The transmit buffer, its local completion queue or up_cdc holds anything (lclk)
e_link_wake      The emu_up_ port register holds a beat, the dn_cdc write pointer as synchronized into
                 eclk has moved, or a new completion grant has arrived (eclk, always on)
e_link_busy      dn_link, up_link or the eclk side of either FIFO holds anything, or the restart echo
                 is still awaited (eclk)
===============  ====================================================================================

e_rst_seen_l and l_rst_seen_e are each domain's view of the other's reset, high while the other domain is in reset and during the own reset. A change of either wakes the receiving core.

Tracker ports (lclk core)
~~~~~~~~~~~~~~~~~~~~~~~~~

np_tracker meets rx_decode, dispatch and credit_ctl at these signals. Forward positions are 9 bits: the forward header store's row (8 bits) and a wrap bit.

==================  =====  ======  ==============================================================
Signal              Width  From    Meaning
==================  =====  ======  ==============================================================
np_entry_avail      1      tracker At least one entry is free
np_slot_avail       2      tracker Number of free NP data slots offered, 0 to 2
np_slot_a           6      tracker Lowest free NP data slot (slot 960 + index)
np_slot_b           6      tracker Next free NP data slot
np_alloc_valid      1      decode  Pulse at the last beat of a stored non-posted TLP
np_alloc_header     128    decode  Its header, 4 DW (DW3 zero for a 3 DW header)
np_alloc_config     1      decode  It is a configuration request
np_alloc_fwd_pos    9      decode  Forward write position at its arrival
np_alloc_slots      2      decode  NP data slots it uses (0, 1 or 2: np_slot_a, then np_slot_b)
np_head_valid       1      tracker The oldest unsent, unclaimed live entry exists
np_head_entry       6      tracker Its entry
np_head_fwd_pos     9      tracker Its forward position
np_head_slots       2      tracker Its NP data slot count
np_head_slot_a      6      tracker Its first NP data slot
np_head_slot_b      6      tracker Its second NP data slot
np_claim            1      dispatch Pulse: dispatch starts sending np_head_entry; the tracker will
                                   neither expire nor remove it until np_sent or np_unclaim
np_rd_valid         1      dispatch Read the header row of np_claim's entry (same cycle as np_claim)
np_rd_done          1      tracker Header row read data is valid on np_rd_header
np_rd_header        128    tracker Header row
np_sent             1      dispatch Pulse: the claimed entry's message was written whole
np_sent_seq         16     dispatch Its sequence number, the second half of its handle
np_unclaim          1      dispatch Pulse: the claimed entry's message was cut; it stays unsent
np_slot_release     2      tracker NP data slots freed by a removal in this cycle (NPD credits)
np_retire_count     2      tracker Entries retired or removed in this cycle (NPH credits)
==================  =====  ======  ==============================================================

Dispatch reads NP data slots itself, and reports those NPD releases to credit_ctl directly.
