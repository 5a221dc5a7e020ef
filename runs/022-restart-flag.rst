The lclk reset flag across an eclk reset
========================================

Run 022 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 9935eb0, the first layout with the dn_link fix. Every own check passed,
and the sign-off command passed every check but gate simulation, where one
item failed on a fault of the testbench.

Cause and fix
-------------

The lrst_then_erst run of the testbench sends erst_n while the restart that
follows an lrst_n reset waits on emu_dn\_. The next restart then went out
without tdata[8], although no restart had been sent since the lclk reset
(Goral-SRA interface, Messages). The emulator kept its issued totals while the
completion grant had started again at 64 and 192, and the grant ended 4/8 to
12/18 credits short:

::

    17491.9 ns  restart seq 0, lclk reset flag 1, count 1 offered, not taken
    17495.2 ns  erst_n falls
    17533.1 ns  restart seq 1, lclk reset flag 0, count 0
    ERROR 17533.125 ns: restart with lclk reset flag 0, expected 1

Dispatch keeps its mark only until dn_cdc is seen empty, and dn_link, which
still held the restart, lost it to the eclk reset. dn_link now keeps the flag
of a restart that it took from dn_cdc in a register that erst_n does not
reset, ORs it into every restart and clears it when a restart is taken on
emu_dn\_ (Goral-SRA plan, Dispatch). The run is now the last phase of
lrst_traffic, so the sign-off command judges it. It fails on the old dn_link
with each of seeds 1 to 20 and passes on the new one.

Layout
------

The fix added one register and a few gates. Synthesis moved by 139 cells and
the layout flow, unchanged, gave a new placement, clock tree and route:

======================================  ==================  ==================
Figure                                  Run 021             Run 022
                                        (layout run 018)    (layout run 022)
======================================  ==================  ==================
Synthesized cells                       49,756              49,895
Placed cells                            55,736              55,970
Setup repair buffers                    775                 1,043
Hold cells before / after routing       1,245 / 91          1,189 / 83
Worst setup, func and capture, SS       +111.4 ps           +80.1 ps
Worst hold, every mode, FF              +13.4 ps            +13.8 ps
lclk insertion and skew (SS)            303.3 / 52.2 ps     308.6 / 51.3 ps
eclk insertion and skew (SS)            268.3 / 24.7 ps     262.9 / 21.1 ps
Power under the workload, TT            80.63 mW            80.62 mW
Idle power, whole run / quiet window    10.68% / 5.47%      10.54% / 5.32%
Static IR drop                          1.27%               1.19%
SLVT share                              2.86%               3.40%
Wire length                             573,748 um          560,677 um
Lines and branches covered              98.6% / 96.9%       98.9% / 97.1%
Mutants caught, all / control           29 of 30, 17 of 20  29 of 30, 17 of 20
======================================  ==================  ==================

The worst setup path of run 022 runs inside the tracker, from
u_np_tracker.state_q[3][0] to u_np_tracker.spare_valid_q, where run 021's
started at the tx_tready port.

Gate simulation
---------------

::

    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  slack        54 of 54 items passed, 373 s
    PASS  bench        18 of 18 items passed, 998 s
    FAIL  gatesim      23 of 24 items passed, 1508 s
    PASS  mutants      2 of 2 items passed, 1659 s
    SIGNOFF FAIL sra (not signed off): 29 passed; failed: gatesim

    fail final/test=lrst_from_idle: fails from seed1, seed2, seed3, ones:
      ERROR 18156.875 ns: emu_up_tready not low while the lclk domain is in reset

The error comes on the first eclk edge after the testbench lets lclk and eclk
run again at the end of the scan shift, while test_mode is still high. A trace
of the routed netlist shows emu_up_tready and emu_dn_tvalid high from the
shift, as the new chain order leaves them. The two port checks of the eclk
ports during an lclk reset counted eclk edges in reset without the arming that
every other port check has, which test mode clears, so they judged the
registers that the shift had left. The synthesized netlist has no chains and
passed, and layout run 018's chains happened to leave both registers low.

Both checks now also need l_armed, as every other port check does (commit
dc30a6c). An RTL copy whose up_link keeps emu_up_tready high during an lclk
reset still fails lrst_traffic and lrst_from_idle with the same message.

Run 023, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
dc30a6c, built the same DEF as run 022 and wrote the same figures, and the
sign-off command passed every check:

::

    PASS  bench        18 of 18 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 1557 s
    SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, levels, record

What was not checked: the timing, power and integration documents still give
the tables of layout run 018 beside the summary figures of layout run 022,
no release run has been made on the new layout, no crosstalk analysis was
run, and the SRAM paths rest on typical views at every corner.
