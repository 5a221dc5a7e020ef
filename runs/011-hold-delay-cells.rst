Hold repair with delay cells, and the timing report's tclk reference
====================================================================

Runs 011 and 012 signed off a new layout from clean checkouts, and run 013
applied the release bars to it. The RTL and
constraints are those of release 1.1. Only the hold repair changed, and it
halved the hold cells. Run 011 also showed that the project's timing report
measured the shift port budgets from another register than the sign-off
command, which run 012 confirms fixed.

Cause and fix
-------------

The layout of release 1.1 (layout run 008) needed 3,441 hold buffers, all
BUFx2 and BUFx4, and 915 of its hold ends sat behind chains of two to seven
of them. Its repair at global routing added 1,229 buffers for the 151 ends
that it found below the 10 ps margin:

::

    [INFO RSZ-0046] Found 151 endpoints with hold violations.
    ...
          8 |     183 |     374 |            0 |    +0.2% |   5.655 |   0.000 | u_ring_node.ring_out_data\[32\]$_DFF_P_/D
         23 |     825 |    1224 |            0 |    +0.5% |   5.655 |   0.000 | u_ring_node.ring_out_data\[32\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1229 hold buffers.

With a margin of zero or more the repair pads every end that meets hold
narrowly, and each padded end frees its driver of a load, which speeds up the
ends beside it. In a trial with the margin kept, it went on for twelve more
passes and 791 more buffers after the worst end had reached 11.8 ps.

Most hold ends are port registers and scan links. An input's hold budget is
0 ps from the mean clock arrival, so a port register whose clock comes after
the mean needs that difference and its hold time, and a scan link has no logic
at all. With its hold buffers taken out, release 1.1's layout failed hold at
1,714 ends at FF (wires estimated from placement), and 1,276 of them started
at an input port. The kit's hold delay cells (HB1xp67 to HB4xp67), which
the platform keeps out with every ``*xp*`` cell, delay 13 to 38 ps at FF in the
area of a BUFx2 to BUFx4 (14 to 22 ps), so such an end takes one cell.

The repair after the clock tree (flow/cts_post.tcl) now may use them, with a
15 ps margin that covers the wire estimate's error as well as the margin kept
at sign-off. The repair at global routing (flow/route_pre.tcl) mends only the
ends that fail, with a margin of -0.5 ps. The trials were judged by the
sign-off command's slack, electrical and clock checks alone, from run 008's
placement:

==========================================  ==========  ============  =========  ========
Hold repair                                 Hold cells  Placed cells  Setup, SS  Hold, FF
==========================================  ==========  ============  =========  ========
Run 008: buffers, 10 ps at both steps       3,441       59,369        +100.3 ps  +9.3 ps
Delay cells, 15 ps, then 10 ps              2,553       58,427        +98.4 ps   +10.6 ps
Delay cells, 15 ps, then only failing ends  1,720       57,594        +102.9 ps  +8.9 ps
==========================================  ==========  ============  =========  ========

The last row is the new flow. Its 1,720 hold cells end at 651 scan inputs,
439 register D pins, 382 SRAM pins and 195 gate inputs, 1,552 of these ends
behind one cell. A trial with the delay cells and a 10 ps margin after the
tree, and the old padding at global routing, needed 2,436.

Run 011, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit dd61136, gave SIGNOFF PASS, and every own check passed but one:

::

    shift    TT  hold      18.8 ps, sign-off     21.0 ps
    timing-report: shift TT hold differs from the sign-off figure by 2.2 ps
    timing-report: FAIL, a worst slack differs from the sign-off report by more than 2 ps (1 in all)

The path is scan_in[4] to u_dn_link.upper[73] through one delay cell. Its
budget counts from the register nearest the mean tclk arrival, and the
report's session took u_dn_cdc.words[0][256] where the sign-off command took
u_np_tracker.age_q[20][1]. The session set every clock gate open while the
constraints measured the mean, so that the gates that a mode holds at 1 would
pass a rising edge. That also opened the functional root gates that shift
holds closed. The report now names the gates that each mode holds closed
(flow/timing.mk), holds them at 0 before the constraints are read and fails
if the mode's constants close another set. Rerun on run 011's layout, every
session took the sign-off command's reference registers, all 27 worst slacks
agreed within 0.1 ps, and a session given func's list in shift failed:

::

    FAIL timing-report: the mode holds closed {u_occ_e.u_core_gate.u_icg u_occ_e.u_on_gate.u_icg u_occ_l.u_core_gate.u_icg u_occ_l.u_on_gate.u_icg}, but TIMING_CLOSED_GATES names {u_occ_e.u_tclk_gate.u_icg u_occ_l.u_tclk_gate.u_icg}

The same cause had moved the shift output-port rows of run 008 by 3.0 ps,
which stayed under the tolerance because they were not the worst slack.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e669dae
(run 012) took 71 minutes and gave SIGNOFF PASS, with every own check passing:

::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  lvs          7 of 7 items passed, 304 s
    PASS  slack        54 of 54 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1570 s
    PASS  mutants      2 of 2 items passed, 1734 s
    PASS  clocks       27 of 27 items passed, 1842 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 5 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: every check passed

Its routed DEF has the same SHA-256 as run 011's (b3487f38...), and its sign-off
record, own checks' figures and timing tables equal run 011's and the rerun
above. The record changed in five figures against run 009: setup slack
0.10034 to 0.102858 ns, hold slack 0.009291 to 0.008864 ns, cell area
10,096.6 to 9,908.57 um2, power 80.751 to 80.5555 mW and wire length 575,270
to 574,391 um. The documents take their figures from run 011, and the timing
tables from the rerun of the fixed report on its layout.

Release 1.2 (run 013)
---------------------

``signoff run signoff/sra.toml --release`` then ran on the build of run 012
with the checkout moved to commit 20a0a9c, which adds only the documents'
figures, this record and runs/signoff.csv to commit e669dae. It took 87
minutes and gave SIGNOFF PASS with the release bars, the twelve planted faults
of the own checks caught and the twenty recorded figures matched:

::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  slack        54 of 54 items passed, 755 s
    PASS  mutants      2 of 2 items passed, 1583 s
    PASS  clocks       27 of 27 items passed, 1872 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 3299 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sra: 31 passed; not applicable: frozen, antenna, levels

Commit 20a0a9c is release 1.2.

Testbench
---------

Runs 011 to 013 also carry the reference model's new bound on the TLPs that pass a
waiting read (commit 78d47e0), with which all twelve runs pass with seeds 1
to 300.

Own checks
----------

========================  ==========================================================  =========
Check                     Figure                                                      Limit
========================  ==========================================================  =========
route-check               32 chains, none ending on a first stage; widest scan        pass
                          enable leaf 24
clock-check               lclk insertion 313.2 ps, skew 29.7 ps over every sink       350, 80
                          (25.9 ps over the 11,510 registers); eclk 277.2 ps,
                          40.9 ps
slvt-check                1,892 of 57,594 instances, 3.29%                            28%
util-check                59.0% of the core; die 158.382 x 236.52 um                  1.5 +-1%
idle-power                whole idle run 1.892 mW against the workload's 17.908 mW    15%
                          (10.57%); quiet window 0.961 mW (5.37%)
occ-netlist-sim           650 checks of programmed pulses on both OCCs                pass
scan-sim                  33 chains, longest 524, 3,415 checks                        pass
four-state                386,061 samples of control outputs after reset (RTL)        pass
four-state-netlist        386,057 samples on the routed netlist                       pass
views-sdc-check           six modes and corners within 1.2 ps of the sign-off slack   3 ps
timing-report             27 worst slacks within 0.1 ps of the sign-off slack         2 ps
========================  ==========================================================  =========

Before and after
----------------

================================  ======================  ======================
Figure                            Run 009 (release 1.1)   Runs 011 to 013
================================  ======================  ======================
Worst setup, hold                 +100.3 ps, +9.3 ps      +102.9 ps, +8.9 ps
Placed cells                      59,369                  57,594
Hold buffers or cells             3,441                   1,720
Setup repair buffers              3,490                   3,421
Cell area                         10,096.6 um2            9,908.6 um2
lclk insertion, skew              310.5 ps, 27.7 ps       313.2 ps, 29.7 ps
eclk insertion, skew              278.0 ps, 42.0 ps       277.2 ps, 40.9 ps
Utilization                       59.5%                   59.0%
SLVT share                        2.94%                   3.29%
Static IR drop                    1.07%                   1.04%
Workload power                    80.75 mW                80.56 mW
Idle power, whole run             10.47%                  10.57%
Wire length                       575,270 um              574,391 um
================================  ======================  ======================

Open
----

Nothing that the sign-off command or the own checks judge. The known
limitations of the plan and the known weaknesses of the testbench stand, and
the 57,594 cells stay above the specification's estimate of about 50,000
(Goral-SRA plan, Cell count).
