Scan chain ends, scan enable leaves and the hand-off parasitics
===============================================================

Runs 008 and 009 signed off a new layout from clean checkouts, and run 010 applied the release bars to it. The RTL and
constraints are those of release 1.0. Two scan faults of the release 1.0
layout were traced and fixed in the flow, and a gap between the hand-off
parasitics and the sign-off parasitics was closed.

Cause and fix
-------------

The floorplan and scan check, run on the routed DEF of release 1.0, failed on
two counts:

::

    FAIL chains          32 chains of 105 to 524 registers {7 ends on a synchronizer first stage}
    FAIL scan_en_tree    0 enables on the port net, widest leaf 48

Chain 7 ended on u_ring_node.u_e_req_sync.stage[0]. The synchronizer trace
counted every cell back from a register's D input, and a slew buffer between
the stage's inverter and its rclk source put the source one cell beyond the
trace when the chains were ordered after the tree. Repair then removed the
buffer. The trace now follows buffers and inverters without counting them, so
it finds a first stage whatever repair adds or removes. With the longer reach
it also keeps a chain off registers that sample another domain's data through
two gates, which is harmless.

The scan enable leaves lost their hold after global placement, so that
placement repair could size them. The timing repair after the clock tree then
removed 343 of the 679 leaves, since scan_en is free in the flow's
constraints and has slack to spare, and the rest drove up to 48 registers.
The leaves and trunks are now held from that repair on. The check also runs on
the routed DEF in ``make signoff`` as route-check, with a planted fault that
merges two leaves.

The new layout differs from release 1.0's from global placement on, since the
chain ends change the stitching. It needed more hold buffers (3,441 against
2,625), most of the increase at scan inputs (533 against 307) and gate inputs
(602 against 454), and its eclk tree has more skew (42.0 ps against 24.4).
Setup slack rose by 15.8 ps.

Run 008, of commit 848e1c4, passed the sign-off command and every own check
but views-sdc-check:

::

    FAIL func    FF setup standalone  297.062 ps  sign-off  293.002 ps  off +4.060 ps
    FAIL capture FF setup standalone  297.062 ps  sign-off  293.002 ps  off +4.060 ps

The worst FF setup path is the port path from tx_tready, and its budget
counts from the register whose lclk arrival lies nearest the mean. The views'
own extraction picked u_rx_front.beat_data[192], whose late arrival is 3 ps
earlier than that of the register that the sign-off parasitics pick, and its
wires gave another 1 ps. The views' SPEF now comes from OpenROAD's extractor
on the routed DEF, with the platform's cut resistances, and equals the
sign-off parasitics. Against run 008's report every standalone slack was then
within 1.5 ps. Run 009, of commit 15e3259, builds the same layout (DEF
SHA-256 480677be...) with the new views.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 15e3259
took 74 minutes and gave SIGNOFF PASS, with every own check passing:

::

    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  slack        54 of 54 items passed, 732 s
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 1656 s
    PASS  clocks       27 of 27 items passed, 2015 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: every check passed

The record changed in five figures: setup slack 0.084547 to 0.10034 ns, hold
slack 0.010209 to 0.009291 ns, cell area 9,983.5 to 10,096.6 um2, power
80.71 to 80.75 mW and wire length 563,942 to 575,270 um.

Run 008 gave the same sign-off command verdict and the same figures. Its
timing tables and idle-power figures equal run 009's, and the documents take
them from run 008.

The testbench in both runs has the reference model and lrst_traffic fixes of
commit f4857c0, with which all twelve runs passed with seeds 1 to 300. The
mutant and coverage figures are those of run 007.

Release 1.1 (run 010)
---------------------

``signoff run signoff/sra.toml --release`` then ran on the build of run 009
with the checkout moved to commit 7ace9d7, which adds only this record,
the documents' figures and runs/signoff.csv to commit 15e3259. It took 95
minutes and gave SIGNOFF PASS with the release bars, the twelve planted
faults of the own checks caught and the twenty recorded figures matched:

::

    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  slack        54 of 54 items passed, 542 s
    PASS  mutants      2 of 2 items passed, 1694 s
    PASS  clocks       27 of 27 items passed, 1892 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 3784 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sra: 31 passed; not applicable: frozen, antenna, levels

Commit 7ace9d7 is release 1.1. ``make signoff`` itself ran on commit 15e3259,
whose build inputs are the same.

Own checks
----------

========================  ==========================================================  =========
Check                     Figure                                                      Limit
========================  ==========================================================  =========
route-check               32 chains, none ending on a first stage; widest scan        pass
                          enable leaf 24
clock-check               lclk insertion 310.5 ps, skew 27.7 ps over every sink       350, 80
                          (25.1 ps over the 11,510 registers; SRAMs 292.4 to
                          310.5 ps); eclk 278.0 ps, 42.0 ps
slvt-check                1,747 of 59,369 instances, 2.94%                            28%
util-check                59.5% of the core; die 158.382 x 236.52 um                  1.5 +-1%
idle-power                whole idle run 1.896 mW against the workload's 18.103 mW    15%
                          (10.47%); quiet window 0.959 mW (5.30%)
occ-netlist-sim           650 checks of programmed pulses on both OCCs                pass
scan-sim                  33 chains, longest 524, 3,415 checks                        pass
four-state                386,061 samples of control outputs after reset (RTL)        pass
four-state-netlist        386,057 samples on the routed netlist                       pass
views-sdc-check           six modes and corners within 1.5 ps of the sign-off slack   3 ps
timing-report             nine sessions within 0.1 ps of the sign-off slack           2 ps
========================  ==========================================================  =========

route-check, run by hand on the routed DEF of release 1.0, fails with the two
lines above. Its planted fault merges two scan enable leaves. Run once by hand
on a copy of this layout's DEF, it moved 24 enables and the check failed with
``FAIL scan_en_tree ... widest leaf 48``, its only failure, and the release
run's faults check caught it as well.

Before and after
----------------

================================  ======================  ======================
Figure                            Run 007 (release 1.0)   Runs 009 and 010
================================  ======================  ======================
Chains ending on a first stage    1 (chain 7)             0
Widest scan enable leaf           48 registers            24 registers
Worst setup, hold                 +84.5 ps, +10.2 ps      +100.3 ps, +9.3 ps
Placed cells                      58,487                  59,369
Hold buffers                      2,625                   3,441
lclk insertion, skew              306.4 ps, 47.4 ps       310.5 ps, 27.7 ps
eclk insertion, skew              257.8 ps, 24.4 ps       278.0 ps, 42.0 ps
Utilization                       59.2%                   59.5%
SLVT share                        3.10%                   2.94%
Static IR drop                    1.21%                   1.07%
Workload power                    80.71 mW                80.75 mW
Idle power, whole run             10.35%                  10.47%
Views against sign-off            within 1.3 ps           within 1.5 ps
Own checks                        10                      11
Faults caught at release          11 of 11                12 of 12
================================  ======================  ======================

Open
----

Nothing that the sign-off command or the own checks judge. The known limitations of the
plan and the known weaknesses of the testbench stand. The block needs 816 more
hold buffers than release 1.0, and its 59,369 cells stay above the
specification's estimate of about 50,000 (Goral-SRA plan, Cell count).
