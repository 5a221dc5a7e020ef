The read table and five other mends
===================================

Run 024 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 972ac2e, the first layout with the read table and the other mends of
commit 3c49815. Every own check passed, and the sign-off command passed every
check but rebuilt, which compares the committed hand-off views with the new
ones and found those of layout run 022. Commit d79d946 took the new views, and
run 025 repeated the build on a clean checkout of commit cdb40d6 with the
release bars.

Cause and fix
-------------

Directed tests at the block's ports showed six faults of the RTL of layout
run 022, each now a phase of the testbench that fails on that RTL:

======================  ==============================================================
Phase (run)             What the RTL of commit 36c158d did
======================  ==============================================================
discarded_cpl           A completion discarded with rx_tuser grew the completion grant
(drops_and_warnings)    by its credits, 64/192 to 69/210 over five completions
erst_locked_read        The Completer Abort of an MRdLk sent before erst_n was a Cpl
(erst_full_tracker)     (DW0 0a000000) instead of a CplLk (0b000000)
lrst_flag_taken         The lclk reset flag came again on the restart after an erst_n
(lrst_traffic)          long after the flagged restart had been taken
erst_reads_at_host      Reads at the host across erst_n never returned the unused part
(erst_traffic)          of their budget: 56/176 after one round, 2/68 after nine
stale_handle            A completion with an old handle took the entry of a request
(upstream_errors)       sent in the same cycle, which then never got its answer
np_ring_erst            Requests kept in the non-posted ring across erst_n made new
(np_head_blocked)       ones wait in front of the host's completions
======================  ==============================================================

::

    erst_reads_at_host: round 0, the emulator's budget is 56/176 once the
      reads' completions came down, expected 64/192
    stale_handle: read B (entry 0, seq 27) not answered after a stale
      completion with the handle of read A (entry 0, seq 25)

The credit grant no longer counts dropped completions, the tracker builds a
CplLk for an MRdLk, dispatch ends the flag's mark when dn_link flips
flag_toggle, the first match stage takes np_sent's sequence number when np_sent
writes the checked entry, and tx_buffer drops and refunds the emulator's
requests that have not started at an erst_n. The read budget needed a new
mechanism. The emulator cannot tell when a read that failed at a restart ends,
since its last completion may be lost in the adapter after the grant counted
it, so the adapter now follows the emulator's reads in read_table (16 entries
keyed by Requester ID and Tag) and releases the unused part of each budget
when the read's last completion arrives (Goral-SRA plan, Read table). The
message model checks the rule (decision D9), and a design review of the change
gave nine cases (T1 to T9).

Layout
------

The flow is unchanged. The read table and its neighbours added 958 registers
and about 4,800 cells to synthesis:

======================================  ==================  ==================
Figure                                  Run 023             Run 024
                                        (layout run 022)    (layout run 024)
======================================  ==================  ==================
Synthesized cells                       49,895              54,688
Placed cells                            55,970              61,744
Cell area                               9,820.85 um2        10,628.47 um2
Utilization of the core                 58.8%               61.0%
Worst setup, func and capture, SS       +80.1 ps            +81.0 ps
Worst hold, every mode, FF              +13.8 ps            +13.5 ps
lclk insertion and skew (SS)            308.6 / 51.3 ps     311.2 / 49.8 ps
eclk insertion and skew (SS)            262.9 / 21.1 ps     286.0 / 19.2 ps
Power under the workload, TT            80.62 mW            82.38 mW
Idle power, whole run / quiet window    10.54% / 5.32%      10.25% / 4.98%
Static IR drop                          1.19%               1.16%
SLVT share                              3.40%               3.91%
Wire length                             560,677 um          625,808 um
Lines and branches covered              98.9% / 97.1%       98.95% / 97.44%
Mutants caught, all / control           29 of 30, 17 of 20  28 of 30, 18 of 20
======================================  ==================  ==================

::

    FAIL  rebuilt      0 of 13 items passed, 2 s
            fail views/sra.lef: differs from build/views/sra.lef
    PASS  slack        54 of 54 items passed, 812 s
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  gatesim      24 of 24 items passed, 1349 s
    PASS  mutants      2 of 2 items passed, 1572 s
    SIGNOFF FAIL sra (not signed off): 29 passed; failed: rebuilt; not
      applicable: frozen, antenna, levels, record

The changed RTL renumbered the mutant draw. Its four survivors are #7 (a
reused read table key, which the bench never sends), #105 (dispatch's cut_valid
delay), #13 (dn_link's tlast term) and #97 (the reset of tx_buffer's
head_loaded). The unit tests catch #7 and #105, and the probe tries both. #13
and #97 need input that cannot occur (Goral-SRA verification, Known
weaknesses).

Run 025, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit cdb40d6, which holds the new views and run 024's recorded figures,
built the same DEF and netlist as run 024, and the sign-off command passed
every check with the release bars, the twelve planted faults of the own
checks caught and the 20 recorded figures matched:

::

    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 1446 s
    PASS  faults       12 of 12 items passed, 4124 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sra: 31 passed; not applicable: frozen, antenna, levels

Every own check passed there too, with the figures of run 024, and the run
took 144 minutes. Release 1.5 is that build.

What was not checked: no crosstalk analysis was run, the SRAM paths rest on
typical views at every corner, and the testbench never reuses a read table key
or sends a second Requester ID.
