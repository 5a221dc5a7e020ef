Non-posted heads of the transmit buffer
=======================================

Run 026 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit b8700db, the first layout with the tx_buffer mends of commit 86de584.
The sign-off command gave SIGNOFF PASS and every own check passed. Run 027
repeated the build with the release bars on a clean checkout of commit
98ec73f.

Cause and fix
-------------

Directed tests at the block's ports showed two faults of the transmit
buffer's handling of the emulator's non-posted requests on the RTL of layout
run 024 (commit a8ada6b). Both came with the read table and the drop of
waiting requests at erst_n. Each is now a testbench phase that fails on that
RTL.

=====================  ===============================================================
Phase (run)            What the RTL of commit a8ada6b did
=====================  ===============================================================
erst_started_cas       A CAS of 8 DW that had started on tx\_ when erst_n fell left
(erst_traffic)         as its header and 31 more beats (248 DW), tlast on the 32nd,
                       and the grant ended 2/4 credits short
tx_gapless             tx\_ carried no beat in cycles 8, 10, 14, 16, 18, 20, 22, 24
(np_head_blocked)      and 28 of the directed burst while stored posted writes
                       waited, and in 71 to 92 of about 450 cycles of the drawn
                       bursts with seeds 1 to 5
=====================  ===============================================================

::

    ERROR 677.049 ns: tx_ TLP with DW0 4e000008: beat 2 has tlast 0 and
      tkeep 11111111, its header gives 2 beats with tkeep 00000111 on the last
    ERROR 4672.535 ns: completion grant 66/196, expected 68/200
    ERROR 942.217 ns: tx_gapless: directed burst, 9 idle cycles on tx_ with
      tx_tready high while a posted write waited, of 37 cycles to the last
      write, at cycles 8 10 14 16 18 20 22 24 28 counted from the first beat

The first came from the skip of a dropped request at the head of the
non-posted ring. The second CAS became the head, with its key taken from the
input register, as it was stored into the empty ring, while the first CAS
still had its second word to read. The flush at erst_n marked it dropped, and
the skip moved np_rd, the ring's one read pointer, past its two rows. The
started CAS then read the dropped request's row as its second word, missed
its end row and read on round the 32 rows of the ring. In a cycle with both,
the skip's step of np_rd would also have replaced the read's own step. The
skip now waits until no non-posted request is being read. The other users of
np_rd are the read itself and the ring's full and busy flags. The head's key
and Length come from its descriptor, which a read of the ring does not touch,
and np_head moves only at a start or a drop.

The second came from the read-ahead of each new head's first word from u_cb0
for read_table's key compare. The read-ahead needs a cycle in which the
macros are neither read nor written, so start_main waited while it was due
(head_want), and again while read_table's registered compare was pending
(request_checking): about two idle cycles on tx\_ each time the head
changed, also when the head was not yet due. tx_buffer now takes each
request's key and Length into its descriptor from the input register while
the first word waits there (16 x 36 flops), so the head's key reaches
read_table as it becomes the head, and main ring TLPs never wait. np_ready
lags every start, drop and push by a cycle and waits for the previous
request's first beat, so the compare is ready before a request can start.
The assertion ready_checked holds this in every run; an RTL copy whose
np_ready does not lag a start fails it in workload, erst_traffic and
np_head_blocked. With the mend the directed burst ends its last write in
cycle 26, as the RTL before the read table did.

Both phases pass on commit 86de584, and so do the twelve runs with seeds 1 to
40 (480 runs), the four-state runs, the unit tests and unit-tx-order, which
finds at most two main ring TLPs passing a waiting request, as the plan
allows (Goral-SRA plan, Read order).

Layout
------

The mends are laid out by a new layout run with the flow unchanged; there is
no ECO. The descriptor flops added 536 registers and 1,257 cells to
synthesis:

======================================  ==================  ==================
Figure                                  Run 024             Run 026
                                        (layout run 024)    (layout run 026)
======================================  ==================  ==================
Synthesized cells                       54,688              55,945
Placed cells                            61,744              63,205
Cell area                               10,628.47 um2       10,912.58 um2
Utilization of the core                 61.0%               61.7%
Worst setup, func and capture, SS       +81.0 ps            +106.3 ps
Worst hold, FF                          +13.5 ps            +12.6 ps (shift),
                                                            +13.0 ps (func)
lclk insertion and skew (SS)            311.2 / 49.8 ps     310.2 / 33.6 ps
eclk insertion and skew (SS)            286.0 / 19.2 ps     278.6 / 20.3 ps
Power under the workload, TT            82.38 mW            82.56 mW
Idle power, whole run / quiet window    10.25% / 4.98%      10.58% / 5.32%
Static IR drop                          1.16%               1.10%
SLVT share                              3.91%               3.75%
Wire length                             625,808 um          624,646 um
Lines and branches covered              98.95% / 97.44%     98.94% / 97.41%
Mutants caught, all / control           28 of 30, 18 of 20  28 of 30, 17 of 20
======================================  ==================  ==================

::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  gatesim      24 of 24 items passed, 1391 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1635 s
    PASS  slack        54 of 54 items passed, 697 s
    SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, levels,
      record

The views of commit b8700db came from the same layout in the working tree, so
the rebuilt check passed in the record run. The changed RTL renumbered the
mutant draw. Its survivors are #7 (a reused read table key), #13 (dn_link's
tlast term), #103 (dispatch's cut_wait, #105 before), #110 (dn_cdc's write
side running before rd_ack_l falls) and #111 (event_valid_q in np_tracker's
busy). The unit tests catch #7, #103, #110 and #111, the last with the new
unit-np-tracker-event-busy, and the probe tries all four; #13 needs input that
cannot occur (Goral-SRA verification, Known weaknesses). The skip_alone
assertion of commit 86de584 was taken out, since no altered RTL could fire it;
synthesis gives the same netlist without it.

Run 027, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 98ec73f, which adds to commit b8700db run 026's recorded figures, the
unit test of np_tracker's busy, the removal of skip_alone and documents,
rebuilt synthesis,
layout, GDS and the hand-off views. The rebuilt check found the views equal
to those of layout run 026, and the 20 recorded figures matched run 026's.
The sign-off command passed every check with the release bars, the twelve
planted faults of the own checks caught:

::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  gatesim      24 of 24 items passed, 1508 s
    PASS  mutants      2 of 2 items passed, 1755 s
    PASS  faults       12 of 12 items passed, 4027 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sra: 31 passed; not applicable: frozen, antenna, levels

Every own check passed there too, with the figures of run 026, and the run
took 144 minutes. Release 1.6 is that build.

What was not checked: no crosstalk analysis was run, the SRAM paths rest on
typical views at every corner, and the testbench never reuses a read table key
or sends a second Requester ID.
