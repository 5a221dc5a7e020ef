Goral-SRA interface
===================

This is what the adapter shows at its ports and registers. The testbench and the reference model are written from it, so every rule that they check is stated here once.

The adapter has three functional clock domains. The west ports run on lclk (941 ps), the east ports on eclk (1,250 ps) and the register ring on rclk (10 ns). tclk clocks scan shift and the OCC control chain and is used only in test modes. Every port has a register next to its pin, and every input is sampled on the rising edge of its own clock.

Ports
-----

West, controller side (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
lclk               in   1      Controller clock, 1.0625 GHz
lrst_n             in   1      lclk domain reset, active low, sampled on lclk
rx_tdata           in   256    Received TLP, DW0 in bits 31:0 (below)
rx_tkeep           in   8      DW enables, all ones except on the last beat (contiguous from bit 0)
rx_tuser           in   1      Discard, valid on the last beat: the TLP must be dropped
rx_tlast           in   1      Last beat of a TLP
rx_tvalid          in   1      Beat valid
rx_tready          out  1      Beat accepted; low only while lclk logic is in reset
tx_tdata           out  256    Transmitted TLP, same layout as rx_tdata
tx_tkeep           out  8      DW enables
tx_tlast           out  1      Last beat of a TLP
tx_tvalid          out  1      Beat valid
tx_tready          in   1      Controller accepts the beat
tx_np_credit       in   1      Controller holds credit for one more non-posted request
fc_ph_inc          out  2      Posted header credits released in this cycle
fc_pd_inc          out  6      Posted data credits released in this cycle
fc_nph_inc         out  2      Non-posted header credits released in this cycle
fc_npd_inc         out  2      Non-posted data credits released in this cycle
=================  ===  =====  ==========================================================

East, emulator side (eclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
eclk               in   1      Transactor link clock, 800 MHz, asynchronous to lclk
erst_n             in   1      eclk domain reset, active low, sampled on eclk
emu_dn_tdata       out  128    Downstream message beat
emu_dn_tkeep       out  4      DW enables
emu_dn_tuser       out  25     Message sideband (below)
emu_dn_tlast       out  1      Last beat of a message
emu_dn_tvalid      out  1      Beat valid
emu_dn_tready      in   1      Emulator accepts the beat
emu_dn_ack         out  16     Sequence number of the last accepted upstream message
emu_dn_cplh_limit  out  8      Completion header credits granted, cumulative, modulo 256
emu_dn_cpld_limit  out  12     Completion data credits granted, cumulative, modulo 4096
emu_up_tdata       in   128    Upstream message beat
emu_up_tkeep       in   4      DW enables
emu_up_tuser       in   41     Message sideband (below)
emu_up_tlast       in   1      Last beat of a message
emu_up_tvalid      in   1      Beat valid
emu_up_tready      out  1      Beat accepted
=================  ===  =====  ==========================================================

South, ring and test
~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
rclk               in   1      Register ring clock, 100 MHz
rrst_n             in   1      Ring transport reset, active low
ring_node_id       in   4      This node's address on the ring, static
ring_in_data       in   48     Flit from the previous node
ring_in_valid      in   1      Flit valid
ring_out_data      out  48     Flit to the next node
ring_out_valid     out  1      Flit valid
tclk               in   1      Scan shift and OCC slow clock, test modes only
test_mode          in   1      Test mode, static in each mode
scan_en            in   1      Scan shift enable
scan_in            in   33     Chains 0 to 31 are core chains, chain 32 is the OCC control chain
scan_out           out  33     Chain outputs
=================  ===  =====  ==========================================================

Transaction layer streams
-------------------------

A TLP on rx\_ and tx\_ starts on the first valid beat after reset or after a beat with tlast. DW n of a beat is in bits 32n+31 to 32n, and each DW holds its bits as the PCIe specification draws them, with byte 0 of the DW in bits 31:24. Fmt is therefore in bits 31:29 of DW0, the Requester ID in bits 31:16 of DW1 and the Tag in bits 15:8 of DW1 of a request. The emulator link uses the same layout. There are no idle cycles required between TLPs. Header DW0 is in bits 31:0 of the first beat, and the payload follows the header with no gap, so with a 3 DW header the payload starts in DW3 of the first beat.

The adapter never stalls rx\_. rx_tready is high whenever the lclk domain is out of reset, including while the lclk core sleeps. Flow control is by credits only.

Every received TLP is classified by its Fmt and Type fields. Its payload length is taken from the Length field, so rx_tkeep is not used, and a TLP digest that follows the payload is neither stored nor sent. TD is passed on as received, so a message may have TD set and no digest.

=============================================  ==============  =========================
TLP types                                      Class           Store
=============================================  ==============  =========================
MWr, Msg, MsgD                                 posted          forward ring
MRd, MRdLk, IORd, IOWr, CfgRd0/1, CfgWr0/1,
FetchAdd, Swap, CAS                            non-posted      tracker entry and NP slots
Cpl, CplD, CplLk, CplDLk                       completion      forward ring
any other Fmt and Type                         dropped         none
=============================================  ==============  =========================

A TLP is dropped and counted in RX_DROPS when rx_tuser is set on its last beat, when its type is unknown, when it is a non-posted request with more than 8 DW of payload, or when it would overflow its store (below). A dropped posted or non-posted TLP still has its header and data credits released on fc\_, so that the controller's counts stay equal to the adapter's. A dropped completion releases nothing on fc\_, because completion credits toward the host are infinite. It adds nothing to the completion grant either, except that it can end an emulator read (Upstream and deduplication).

Credits
~~~~~~~

The adapter advertises the following initial credits, which the controller must be configured with. Completion credits are advertised as infinite, as an endpoint must.

============  =================  ==========================================
Type          Initial credits    Store
============  =================  ==========================================
PH            192                forward header store
PD            768                forward data slots
NPH           NP_ENTRIES         tracker entries
NPD           64                 non-posted data slots
CplH          infinite           64 header rows reserved for the emulator
CplD          infinite           192 data slots reserved for the emulator
============  =================  ==========================================

One data credit is 16 bytes, and one data slot holds 16 bytes, so a TLP with L DW of payload takes ceil(L/4) data credits and ceil(L/4) slots. A TLP with a length of zero (no payload) takes none.

A posted TLP overflows when the free PH count is zero or the free PD count is below its data credits. A non-posted TLP overflows when no tracker entry is free or, with data, the free NPD count is below its data credits. A completion overflows when the completion header reserve or data reserve is short. The adapter checks this at the header and never overwrites a stored slot.

Each fc_*_inc output gives the number of credits of its type released in that cycle, and is zero otherwise. A credit is released at most 4 lclk cycles after the buffer read that frees its slot, or after the tracker retirement that frees its entry. Slots and entries are freed as follows.

* PH and PD: when dispatch reads the header row or data slot on the way to the emulator, or when the TLP is dropped.
* NPH: when the tracker entry retires (its last completion has been stored in the transmit buffer, a locally built completion has been queued for a request already sent, or an expired configuration request is removed before it was sent).
* NPD: when the request's message has been written whole toward the emulator, or when the request is removed before it was sent. A message cut by an erst_n reset is read again after the restart, so its data must stay.

Transmit stream
~~~~~~~~~~~~~~~

The transmit buffer stores each upstream TLP whole before it is sent, and then sends it at one beat per cycle while tx_tready is high. tx_tvalid is never withdrawn within a TLP. The order on tx\_ is:

1. Posted TLPs and completions leave in the order in which they were complete in the buffer.
2. A locally built completion (retry status or Completer Abort) leaves after every posted TLP and completion that was complete in the buffer when it was built, and before any TLP completed later. A partly stored TLP does not hold it up.
3. A non-posted request from the emulator leaves after every posted TLP and completion that was complete before it, and only when tx_np_credit is high at its first beat and the read table can take it (Upstream and deduplication). Posted TLPs and completions that arrive later may pass it while it waits.

The buffer holds up to 224 words in up to 32 posted TLPs and completions, which bounds a burst that leaves at line rate, and up to 16 non-posted requests of one or two words. The emulator must keep at most 16 of its own non-posted requests outstanding, each from its message until its last completion arrives on emu_dn\_ or a restart is sent. A further request would wait in front of the completions behind it. After an erst_n reset the buffer holds only requests that the emulator counts, because the reset drops those that have not started on tx\_ (Resets). The controller must show a non-posted request on tx_np_credit no later than the second cycle after the one in which it accepts the request's first beat.

Emulator link
-------------

Messages
~~~~~~~~

Both emulator streams carry messages. A message is one header beat and zero or more payload beats. The header beat holds a TLP header in 4 DW, with a 3 DW header padded by a zero DW3. Each payload beat holds 16 bytes of payload, and the last one has DW enables in tkeep. The tuser fields are the same on every beat of a message, except the abort bit.

emu_dn_tuser:

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
15:0     seq       Downstream sequence number of the message
17:16    class     0 posted, 1 non-posted, 2 completion, 3 control
23:18    entry     Tracker entry of a non-posted request, else 0
24       abort     On the last beat: the message was cut and must be discarded
=======  ========  ============================================================

emu_up_tuser:

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
15:0     seq       Upstream sequence number of the message
17:16    class     0 posted, 1 non-posted, 2 completion, 3 control
23:18    entry     Handle entry of a completion
39:24    hseq      Handle sequence number of a completion, or the echoed restart number
40       last      The last completion for this handle
=======  ========  ============================================================

A control message is one beat, with an opcode in tdata[7:0]. Opcode 1 is restart, and other opcodes are reserved. A control message with a reserved opcode, or an echo once the handshake is over, takes its sequence number like any other message and is then ignored. A restart carries two more fields: tdata[8] is set when the lclk domain was reset since the emulator last took a restart (after lrst_n the completion grants start again at 64 and 192), and tdata[23:16] holds a restart count that dn_link advances at every restart it sends. The echo returns the count in its own tdata[23:16]. If the eclk logic enters reset in the eclk cycle in which the emulator takes a restart with tdata[8] set, or in the next, the next restart may carry tdata[8] again.

Downstream
~~~~~~~~~~

Every host TLP that is stored goes to the emulator once, in exactly its arrival order on rx\_, as one message. Each message takes the next downstream sequence number. A non-posted request carries its tracker entry, and its handle is the pair (entry, seq). Because of the order rule, no non-posted request or completion ever passes an earlier posted write.

A message whose TLP could not be read whole (an erst_n reset in the middle, or an lrst_n reset while dn_link sends it) ends early with tlast and abort set, and the emulator must discard it.

Upstream and deduplication
~~~~~~~~~~~~~~~~~~~~~~~~~~

The adapter accepts an upstream message only if its seq is the next expected number, which is one more than emu_dn_ack, modulo 2^16. A message with a seq in the 32,768 numbers below the expected one is a replay: it is dropped whole and counted in REPLAYS. A message with any other seq is a gap: it is dropped whole and counted in LOST_MESSAGES. emu_dn_ack always shows the last accepted number, so the emulator resends from emu_dn_ack + 1. A message is accepted at its header beat, so emu_dn_ack covers it while its payload may still be arriving. A covered message that an erst_n reset discards (cut, in up_cdc, partly stored in the transmit buffer, or a non-posted request that has not started on tx\_) is not resent. A posted write is then lost, and completions and reads are handled as described below.

A completion message carries the handle of the request that it answers, and last on its final completion. The completion is sent to the host only if the handle names a live tracker entry whose request was sent with that sequence number and not yet answered or retired. Otherwise the completion is dropped and counted in UNMATCHED_DROPS. When the last completion for a handle is stored, the entry retires.

Posted and non-posted messages from the emulator are the emulator's own requests and go to the host unchanged. The emulator may issue a read only if its completions fit in the granted completion space: with H header credits and D data credits issued in total so far, a read that needs h and d more may be issued only while H + h - emu_dn_cplh_limit and D + d - emu_dn_cpld_limit are not positive, modulo 256 and 4096. A read of n bytes needs ceil(n/64) + 1 header credits and ceil(n/16) + ceil(n/64) + 1 data credits, which covers the host's completion boundaries, since each completion's payload starts a new slot. Every non-posted request of the emulator counts as a read of 4 x Length bytes here, a Length of 0 standing for 1,024 DW, so an I/O write or an atomic takes the budget of a read of that length. The reserve bounds a request to a Length of 608 DW (2,432 bytes), whose budget is 39 header and 191 data credits. The limits start at 64 and 192 after lrst_n. They grow by each completion's credits as it is read out to the emulator, by the rest of a read's budget when the read's last completion arrives from the controller, whether that completion is stored or dropped, and by the refunds of the Restart handshake. Each read therefore returns exactly its budget, and the emulator changes H and D only when it issues a read and at a restart.

The adapter follows these reads in a read table of 16 entries. A request is entered when its first beat is taken on tx\_, under its Requester ID and 10-bit Tag (Tag bits 9 and 8 in bits 23 and 19 of DW0), with its budget. A stored completion whose Requester ID and Tag match a live entry takes its own credits off that entry's budget, down to zero at most. When the completion is the last of its request, stored or dropped, the entry releases what is left to the grant and is freed. A completion is the last of its request when it has no data, when its Status is not Successful Completion, or when its Byte Count is at most 4 x Length - Lower Address[1:0], a Byte Count of 0 standing for 4,096 and a Length of 0 for 1,024 DW. A completion that matches no entry changes nothing in the table. A request whose key is already in the table ends the earlier read: that read's remaining budget is released and the entry then holds the later request. A non-posted request does not start on tx\_ while every entry is live and none has its key. It then waits in the transmit buffer, and posted TLPs and completions pass it as they do while tx_np_credit is low. Because the emulator keeps at most 16 requests outstanding (Transmit stream), this happens only after an erst_n reset, while reads from before the reset are still at the host, or while reads that never get their last completion hold entries. Such a read keeps its entry and its budget until a request with the same Requester ID and Tag ends it, which the emulator may send once the read's completion timeout has passed.

Restart handshake
~~~~~~~~~~~~~~~~~

After lrst_n or erst_n ends, the first downstream message is a restart: class control, opcode 1, with seq N. The next TLP message takes seq N + 1. N is the next number that dispatch would have used, which is 0 right after lrst_n. The emulator must then discard every request that it received before the restart, a message that the restart interrupts, and every completion that emu_dn_ack does not yet cover. It answers with one upstream control message, opcode 1, with hseq = N, the restart count in tdata[23:16] and seq S of its choice. The adapter drops every upstream message, without counting it, until it accepts an echo that matches both N and the count. The echo sets emu_dn_ack to S.

At every restart the emulator treats its own open reads as failed and ignores their late completions. It must not reuse the Requester ID and Tag of such a read until its completion timeout has passed, because the host may still answer it, and the read table would count that late completion against the new read. With tdata[8] set it also sets its issued totals H and D to zero. Otherwise it takes the credits of its reads that emu_dn_ack did not cover before the reset off H and D. After several erst_n resets before it takes a restart, the emu_dn_ack before the first of them decides. emu_dn_ack covers nothing from an erst_n until the next echo. The budget of every covered read comes back through the grant exactly once, through its completions and the read table if the read has started on tx\_, and as a refund (below) if it has not. Once every read at the host has been answered and every stored completion has been read out, emu_dn_cplh_limit - H is therefore 64 and emu_dn_cpld_limit - D is 192.

A covered emulator read that an erst_n reset discards before it starts on tx\_ never gets completions. This is a read in up_cdc, partly stored in the transmit buffer, or stored whole and still waiting there for tx_np_credit or a read table entry. Covered means covered by emu_dn_ack as it stood before the clock edge on which the eclk logic enters reset. The adapter adds that read's budget, counted as above, to emu_dn_cplh_limit and emu_dn_cpld_limit once. The limits may grow by these credits before or after the restart message. A read has started on tx\_ once the transmit buffer has begun to read it out, which can be up to four beats before its first beat is taken, because tx_out holds four beats. A read that has started is sent whole and returns its budget like any other read.

The restart count lives in the eclk domain and starts at zero after erst_n. Every restart takes a sequence number, so the restarts after two erst_n resets carry different N, though both carry the count 0. The emulator must not send an echo after a later restart has reached it.

A completion for a request made before a reset therefore never reaches an entry made after it. The emulator must answer or drop each request before 32,768 more downstream messages have been sent, or a late completion could carry the handle of a newer request.

Non-posted tracking
-------------------

Each stored non-posted request holds one tracker entry from arrival until it retires. Its age counts timer ticks, one every TICK_DIVIDE + 1 lclk cycles, and saturates at 4095.

* A configuration request (CfgRd0/1, CfgWr0/1) whose age is at or above RETRY_WINDOW before its first completion has been matched gets a locally built Cpl with Configuration Request Retry Status. If the request had been sent to the emulator, the entry retires. If it had not, the request is removed at once and is never sent, and its entry, NPH credit and NPD credits are freed.
* Any other request whose age is at or above WARN_THRESHOLD raises one ring event with its entry index.
* RETRY_WINDOW = 0 or WARN_THRESHOLD = 0 turns that rule off.

Lowering either register below the age of a live request therefore applies its rule to that request at once.

When a completion's match and the expiry of the same entry fall in the same cycle, the completion wins: the entry is answered by the emulator and no retry status is sent. A configuration request whose completion has been matched but is not yet stored whole still expires. That completion is then discarded at its last beat, and the retry status completion is sent instead. Once an entry has a locally built completion, every later completion for its handle is unmatched and dropped. Dispatch starts writing a non-posted request toward the emulator only when dn_cdc has room for all of it, so a configuration request gets its retry status even while emu_dn_tready stays low. A configuration request whose window passes while its message is being written is still sent, and then gets retry status at once.

After an erst_n reset, a request whose completion was being stored in the transmit buffer when the reset came gets that completion if it was stored whole with last, and a locally built one otherwise. A split read whose earlier completions had already been stored can therefore end with a Completer Abort, but no request gets a locally built completion after its last completion.

A locally built completion has no data. It is a CplLk for an MRdLk and a Cpl for any other request. Its Requester ID, Tag, Attr and TC are the request's, its Completer ID is the request's target ID for a configuration request and COMPLETER_ID otherwise, its Byte Count is 4 and its Lower Address is 0.

Resets
------

Each domain has its own reset port, which two flops sample on the domain's clock. The logic behind a port enters reset on the third edge of its clock after the port falls and leaves it two edges after the port rises, so a reset must be held low for at least three cycles of its domain's clock. The port may change at any time. No port accepts a transfer while the logic behind it is in reset.

============  ===========================================================  ===================================================================
Reset         Inside its domain                                            What the other domains see
============  ===========================================================  ===================================================================
lrst_n        Empties the stores, tracker, read table and transmit         The CDC FIFOs are flushed. up_link discards the rest of the message
              buffer. Credit counts return to their initial values.        it is in, and dn_link ends a message it is sending with tlast and
              rx_tready and tx_tvalid are low. lrst_n must be asserted     abort. emu_dn_tvalid and emu_up_tready stay low until both domains
              together with the controller's transaction layer reset,      are out of reset
              which discards partial TLPs on both streams and restores
              its credits
erst_n        Empties the eclk pipelines and the CDC FIFOs. emu_dn_tvalid  Dispatch stops, drops the rest of a TLP it was reading, counts it
              and emu_up_tready are low                                    in CUT_TLPS and releases its credits. The transmit buffer discards
                                                                           a partly stored TLP and every non-posted request of the emulator
                                                                           that has not started on tx\_. Every entry whose request was sent
                                                                           retires with a locally built completion (retry status for a
                                                                           configuration request, Completer Abort otherwise). Entries not yet
                                                                           sent stay and are sent after the restart. The read table keeps its
                                                                           entries. Host TLPs are still accepted and stored
rrst_n        Resets the ring transport. A register access in progress is  Configuration registers keep their values
              abandoned and gets no response, and a write may or may not
              have taken effect
============  ===========================================================  ===================================================================

Register ring
-------------

The ring carries 48-bit flits, one per rclk cycle when valid.

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
47:46    kind      0 read request, 1 write request, 2 response, 3 event
45:42    node      Addressed node (requests) or sending node (responses, events)
41:32    address   Register word address, or the event code
31:0     data      Write data, read data, or event detail
=======  ========  ============================================================

The node passes every flit that is not a request addressed to it to ring_out one rclk cycle later, unchanged. It takes a request addressed to it off the ring, performs it, and later puts a response into the first free ring cycle: kind 2, its own node number, the request's address, and the read data (for a write, the request's 32 data bits as sent, also for a read-only or unmapped address). It handles one request at a time. A request addressed to it while one is in progress is passed on unchanged, so the ring master sees it return and may send it again. An event uses a free ring cycle in the same way, and a waiting response goes before a waiting event. An access to a register of a domain that is in reset waits until that reset ends. An rrst_n reset while an event is being handed to the ring may send that event twice, so the ring master must treat a repeated near-timeout event for the same entry as one.

=========  ===================  ====  ======  =====  ======================================================
Address    Name                 Bits  Access  Reset  Meaning
=========  ===================  ====  ======  =====  ======================================================
0x000      RETRY_WINDOW         12    rw      0      Retry status window in timer ticks, 0 for off (lclk)
0x001      WARN_THRESHOLD       12    rw      0      Near-timeout event threshold in ticks, 0 for off (lclk)
0x002      TICK_DIVIDE          16    rw      1062   Timer tick every TICK_DIVIDE + 1 lclk cycles
0x003      COMPLETER_ID         16    rw      0      Completer ID of locally built Completer Abort
0x004      L_HOLDOFF            8     rw      16     lclk idle cycles before the core clock stops
0x005      E_HOLDOFF            8     rw      16     eclk idle cycles before the core clock stops (eclk)
0x008      RX_DROPS             16    ro      0      Dropped host TLPs
0x009      UNMATCHED_DROPS      16    ro      0      Dropped unmatched completions
0x00A      CUT_TLPS             16    ro      0      Posted and completion TLPs cut by an erst_n reset
0x00B      CRS_SENT             16    ro      0      Locally built retry status completions
0x00C      ABORTS_SENT          16    ro      0      Locally built Completer Abort completions
0x00D      LIVE_ENTRIES         7     ro      0      Tracker entries in use
0x010      REPLAYS              16    ro      0      Dropped upstream replays (eclk)
0x011      LOST_MESSAGES        16    ro      0      Dropped upstream messages after a gap (eclk)
=========  ===================  ====  ======  =====  ======================================================

Counters wrap at 2^16. Unused bits and unmapped addresses read as zero, and writes to them are ignored. A write to a read-only register is ignored. Registers marked (eclk) live in the eclk domain, the others in the lclk domain. Each is reset by its own domain's reset, and rrst_n resets none.

Event code 1 is the near-timeout event, with the entry index in data bits 5:0.

Clock gating and wake
---------------------

Each of lclk and eclk has an always-on branch and a gated core branch. A core's clock stops when it has nothing stored, no live tracker entry, nothing in either CDC FIFO, no ring access in progress, no credit release pending and no restart handshake open, for L_HOLDOFF or E_HOLDOFF cycles. The following wake it, and nothing is lost while it wakes:

* lclk: a beat on rx\_, an upstream message arriving through up_cdc, a ring access to an lclk register, and a change of the eclk reset state.
* eclk: a beat on emu_up\_ (emu_up_tready is low while the eclk core sleeps, so the emulator holds the beat), a downstream message arriving through dn_cdc, a ring access to an eclk register, a change of the lclk reset state, and a change of the completion grant.

Test modes
----------

============  =========  =======  ===============================================================
Mode          test_mode  scan_en  Clocks
============  =========  =======  ===============================================================
func          0          0        lclk, eclk and rclk on their branches, tclk unused
shift         1          1        every flop on tclk
capture       1          0        each OCC passes its programmed pulses, the rclk domain on tclk
============  =========  =======  ===============================================================

The OCC control chain (scan_in[32] to scan_out[32]) is clocked by tclk directly and shifts while scan_en is high. It holds ten bits, in this order from scan_in: the lclk OCC's enable bit and its pattern bits 3 to 0, then the eclk OCC's enable bit and pattern bits 3 to 0. Pattern bit 0 of the eclk OCC is therefore the first bit shifted in and the first shifted out. In capture mode each enabled OCC passes one pulse of its functional clock for each set pattern bit, on its always-on branch and, while its wake enable is high, on its core branch. We count as edge 1 the first rising edge of that clock after scan_en falls. Pattern bit n then gives the pulse of edge 4 + n, so a pattern of 0011 is a launch and capture pair on edges 4 and 5, and 1001 gives pulses on edges 4 and 7. A disabled OCC, or a pattern of zero, passes no pulse. scan_en may change only while tclk is low, and after falling it may rise again from edge 8 on, when the last possible pulse has ended. The wake enable is high while the domain's reset port is low, so a pulse test without ATPG data can hold lrst_n and erst_n low to see the core branches pulse.
