Placement repair and the setup margin
=====================================

Runs 014 and 015 signed off a new layout from clean checkouts. The RTL and
constraints are those of release 1.2. Only two flow settings changed, and
together they took 1,949 cells out of the routed block while the setup slack
rose from +102.9 to +111.4 ps.

Cause and fix
-------------

Layout run 011 had 3,421 setup repair cells, 2,051 of them inverters, against
an estimate of about 50,000 cells in all. Most came from timing-driven global
placement, whose two repair passes ran at overflows of 0.3 and 0.18, while
the cells were still bunched, and which kept their cells. Its log gave their
area as 2.36% and 0.20% of the design (GPL-0107), 2.56% in all (GPL-1013).
flow/config.mk now sets ``GPL_KEEP_OVERFLOW = 0``, so the placer still times
the nets but keeps none of the cells of its passes, and the
repair after placement buffers the spread cells:

::

    [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
    [INFO RSZ-0034] Found 1206 slew violations.
    [INFO RSZ-0038] Inserted 1233 buffers in 637 nets.

Without further change the setup slack fell to +48.3 ps. The setup repair
after the clock tree and at global routing stops once no end fails, so
flow/route.mk now sets ``SETUP_SLACK_MARGIN = 50``, and both repairs aim
50 ps above zero. The trials were judged by the sign-off command's
slack checks alone, each from a copy of the project:

======================================  ==============  ===========  =========  ========
Flow                                    Cells after     Placed       Setup, SS  Hold, FF
                                        global route    cells
======================================  ==============  ===========  =========  ========
Run 011: placement keeps its cells      64,507          57,594       +102.9 ps  +8.9 ps
Keeps none, no margin                   62,552          55,639       +48.3 ps   +8.9 ps
Keeps those below overflow 0.2          64,117          not routed   not run    not run
Keeps none, 50 ps margin                62,503          55,590       +90.8 ps   +8.9 ps
Run 014: keeps none, 50 ps margin       62,558          55,645       +111.4 ps  +4.0 ps
======================================  ==============  ===========  =========  ========

Placed cells are the cells after global routing less the 6,905 tap cells and
the 8 SRAMs. The third trial still had 3,288 rebuffer cells at global routing
and 51.5 ps of estimated setup slack there, so it was not routed. The fourth
took the placement of the second and ran only the later steps with the
margin. Run 014 ran the whole flow, and its setup slack came out 20.6 ps above
the fourth trial's. The floorplan step's setup repair, which sizes the
synthesized netlist before placement, reads SETUP_SLACK_MARGIN too, and the
fourth trial had taken the placement that the second made with no margin.
Run again on run 018's inputs, that repair found 2 failing ends with no
margin and resized 8,833 cells to a worst slack of +43.4 ps on ideal clocks,
and with the 50 ps margin it found 193, resized 9,616 and inserted 133
buffers to reach +64.7 ps. Those 21.3 ps are close to the 20.6 ps that run
014 kept over the fourth trial, so the floorplan step's repair is the likely
cause. The later steps were not run again from the floorplan without the
margin to confirm it.

Run 014 carries 775 setup repair buffers, against 3,421 in layout run 011,
and 1,079 slew buffers, against 63. Its 1,245 hold cells are 475 fewer.

Sign-off
--------

Run 014, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 838b101, failed only the sign-off command's rebuilt check, because the
committed views were still those of layout run 011. Every other check and
every own check passed. Commit c4b574c takes the rebuilt views into views/.

Run 015, the same target on a clean checkout of commit c4b574c, took 70
minutes and gave SIGNOFF PASS, with every own check passing. Its rebuilt
views equal those of run 014 in every file:

::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  slack        54 of 54 items passed, 804 s
    PASS  drc          3 of 3 items passed, 1421 s
    PASS  clocks       27 of 27 items passed, 1997 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: every check passed

The record changed in five figures against run 012: setup slack 0.102858 to
0.111445 ns, hold slack 0.008864 to 0.004025 ns, cell area 9,908.57 to
9,817.69 um2, power 80.5555 to 80.6242 mW and wire length 574,391 to 573,684
um. The documents take their figures from run 015.

Release 1.3 (run 016)
---------------------

``signoff run signoff/sra.toml --release`` then ran on the build of run 015
with the checkout moved to commit 786ca7d, which adds only documents and this
record to commit c4b574c. It took 96 minutes and gave SIGNOFF PASS with the
release bars, the twelve planted faults of the own checks caught and the
twenty recorded figures matched:

::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  slack        54 of 54 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  clocks       27 of 27 items passed, 1833 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 3965 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sra: 31 passed; not applicable: frozen, antenna, levels

Commit 786ca7d is release 1.3.

Run 017
-------

``make signoff SIGNOFF_FLAGS=--record`` then ran in the same checkout moved to
commit f62c23a, which adds the np_pass_mix phase to the testbench's
np_head_blocked run and changes no RTL, constraint or flow file. It reused the
layout of run 015 and gave SIGNOFF PASS, with every own check passing. The
recorded figures, coverage (98.6% and 96.9%) and mutants (29 of 30 and 17 of
20, the same four survivors) are unchanged.

Own checks
----------

========================  ==========================================================  =========
Check                     Figure, run 015                                             Limit
========================  ==========================================================  =========
route-check               32 chains, none ending on a first stage; widest scan        pass
                          enable leaf 24
clock-check               lclk insertion 303.3 ps, skew 52.2 ps over every sink       350, 80
                          (48.8 ps over the 11,510 registers); eclk 268.3 ps,
                          24.7 ps
slvt-check                1,596 of 55,645 instances, 2.87%                            28%
util-check                58.7% of the core; die 158.382 x 236.52 um                  1.5 +-1%
idle-power                whole idle run 1.917 mW (10.68%); quiet window 0.982 mW     15%
                          (5.47%)
occ-netlist-sim           650 checks of programmed pulses on both OCCs                pass
scan-sim                  33 chains, longest 524, 3,415 checks                        pass
four-state                386,061 samples of control outputs after reset (RTL)        pass
four-state-netlist        the same on the routed netlist                              pass
views-sdc-check           six modes and corners within 0.8 ps of the sign-off slack   3 ps
timing-report             27 worst slacks within 0.1 ps of the sign-off slack         2 ps
========================  ==========================================================  =========

Before and after
----------------

================================  ======================  ======================
Figure                            Runs 011 to 013         Runs 014 and 015
================================  ======================  ======================
Worst setup, hold                 +102.9 ps, +8.9 ps      +111.4 ps, +4.0 ps
Placed cells                      57,594                  55,645
Setup repair buffers              3,421                   775
Slew buffers                      63                      1,079
Hold cells                        1,720                   1,245
Cell area                         9,908.6 um2             9,817.7 um2
lclk insertion, skew              313.2 ps, 29.7 ps       303.3 ps, 52.2 ps
lclk skew over the registers      25.9 ps                 48.8 ps
eclk insertion, skew              277.2 ps, 40.9 ps       268.3 ps, 24.7 ps
Utilization                       59.0%                   58.7%
SLVT share                        3.29%                   2.87%
Static IR drop                    1.04%                   1.27%
Workload power                    80.56 mW                80.62 mW
Idle power, whole run             10.57%                  10.68%
Wire length                       574,391 um              573,684 um
================================  ======================  ======================

Open
----

The worst hold slack fell from 8.9 to 4.0 ps. It is the shift input path
from scan_in[3] to u_dn_link.out_beat[79] at FF, whose budget counts from the
mean tclk arrival, and the worst functional hold is 7.5 ps at FF. Both meet
the sign-off bars, but a top that times the two copies flat may read a few ps
less. The lclk skew over the registers rose from 25.9 to 48.8 ps, under the
80 ps limit (Goral-SRA plan, Clocking). The 55,645 cells stay above the
specification's estimate of about 50,000 (Goral-SRA plan, Cell count).
