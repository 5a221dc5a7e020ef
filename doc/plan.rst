Goral-SRA plan
==============

Goral-SRA is the speed-rate adapter between the PCIe Gen5 x8 controller's transaction layer and the emulator transactor link. Host traffic arrives at line rate on lclk, waits in the ingress stores, and leaves toward the emulator on eclk. Traffic from the emulator is collected whole in the transmit buffer and sent to the controller at line rate. The ports and registers are specified in the interface document (Goral-SRA interface). This document describes how the block is built.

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

ring_node drives the configuration values (cfg_*) in their own domains and reads the counters (stat_*) that the units keep. np_tracker raises near-timeout events on event_valid, event_ready and event_entry (lclk). ring_l_pending and ring_e_pending are high while a ring access waits in that domain.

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
