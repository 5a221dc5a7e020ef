RTL freeze and sign-off
=======================

This run took the frozen RTL from a clean checkout of commit 116c5a0 through
``make signoff SIGNOFF_FLAGS=--record``: synthesis, layout, GDS and views,
the whole sign-off command, and the project's own checks. The layout was the
same, byte for byte, as the one built in the working folder, and the
sign-off command's verdict was SIGNOFF PASS.

Changes since run 005
---------------------

=========================================================  ===================================================
Change                                                     Reason
=========================================================  ===================================================
rst_sync samples its port with two plain flops             crossings, reset scheme (run 003)
NP data slots offered from an even and an odd pool         listed miss np_odd_length
Near-timeout events owed per entry, counted to three       listed misses event_burst and event_reuse
Lost emulator read credits returned to the grant           protocol model decision D6
Reset bypass built from one AO22 cell                      crossings, reset scheme (run on b6f7934, below)
Outline set at 53% of the frozen RTL's area                RTL freeze
Scan chain listing follows repair's inverter pairs         scan-sim on b6f7934, below
Assertions off for the first half of the power-up reset    four-state on b6f7934, below
=========================================================  ===================================================

A first clean-checkout run on commit b6f7934 failed three checks. The
sign-off command still refused the reset scheme, although rst_sync no
longer cleared its flops asynchronously:

::

    FAIL  crossings    16 of 17 items passed, 785 s
          fail reset/lrst_n: erst_n reaches u_occ_e.u_core_gate.u_icg.ENA, which is
          no flip-flop, erst_n to u_dn_cdc.dn_rd_valid: stage 1 of 2 ...

Synthesis had built the test bypass ``test_mode ? rst_in_n : stage[1]`` as
an OA222 with the consensus term ``(rst_in_n | stage[1])``, so the port
reached the output even with test_mode held low. An instantiated AO22 cell
leaves no such term. The scan chain listing stopped at a chain's end, where
repair had fed the output gate's enable through inverter pairs, and the
four-state run judged RTL assertions at the first edge, while the reset
synchronizers still held X.

Results
-------

================================  ============================================================
Item                              Result
================================  ============================================================
Sign-off command                  SIGNOFF PASS, 29 checks passed; N/A: frozen, antenna,
                                  levels, faults, record
Setup, worst over modes/corners   +84.5 ps (func and capture at SS)
Hold, worst                       +10.2 ps (FF)
Cells                             49,756 synthesized, 58,487 placed
Utilization                       59.2% routed (core 156.222 x 234.36 um)
Wire                              563,942 um, 0 router violations, 0 DRC
Power (workload, TT)              80.71 mW, 62.65 of them in the macros; IR drop 1.21%
Coverage                          98.6% of lines, 96.9% of branches
Mutants                           29 of 30, 18 of 20
================================  ============================================================

The excerpt below is the verdict part of the sign-off command's report.

::

    PASS  crossings    17 of 17 items passed, 485 s
    PASS  slack        54 of 54 items passed, 920 s
    PASS  power        5 of 5 items passed, 1010 s
    PASS  gatesim      24 of 24 items passed, 1188 s
    PASS  drc          3 of 3 items passed, 1295 s
    PASS  mutants      2 of 2 items passed, 1477 s
    PASS  clocks       27 of 27 items passed, 2032 s
    SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks
----------

make signoff then ran the project's own checks on the same layout, with the
slow corner's parasitics that the sign-off command extracted. All passed.

======================  ==========================================================  =========
Check                   Figure                                                      Limit
======================  ==========================================================  =========
clock-check             lclk insertion 306.4 ps, skew 44.6 ps (11,510 registers);   350, 80
                        eclk 257.8 ps, 24.4 ps (4,364 registers)
slvt-check              1,816 of 58,487 instances, 3.10%                            28%
util-check              59.2% of the core; outline ratio 1.4934                     1.5 +-1%
idle-power              idle 1.870 mW against the workload's 18.060 mW of           15%
                        standard-cell power (TT), 10.35%
occ-netlist-sim         650 checks of programmed pulses on both OCCs                pass
scan-sim                33 chains, longest 524, 3,415 checks                        pass
four-state              386,061 samples of control outputs after reset (RTL)        pass
======================  ==========================================================  =========

The idle figure counts the whole idle run, start-up and the closing wakes
included. Its quiet window alone gave 5.2% on an earlier layout.

Open
----

Nothing that the sign-off command or the own checks judge. The locked cell
limit of 100,000 is twice the specification's estimate of about 50,000
cells, which the design meets (49,756 synthesized); signoff/pending lists
it.
