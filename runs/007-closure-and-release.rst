Closure checks, hand-off and release 1.0
========================================

This run signed off commit 85f9d43 from a clean checkout, under the updated
locked limits and with the checks and reports added since run 006, and then
applied the release bars to the same build. The RTL, the constraints'
commands and the layout settings are those of run 006, and the routed DEF came
out byte for byte the same (SHA-256 54a53147...). Every figure of the sign-off
report equals run 006's, so ``--record`` left runs/signoff.csv unchanged.

What changed since run 006
--------------------------

* The locked limits give 50,000 cells, the specification's estimate, and hold
  the die area between 37,460 and 37,461 um2. The pending row about the old
  cell limit is gone, and signoff/pending is empty.
* Every own check has a fault that the sign-off command's faults check plants
  in a copy of the project and its build: the RTL fault in every run, the ten
  that need a layout at a release.
* The clock check holds insertion and skew over every sink, the SRAM clock
  pins included, and fails on a clock port net that the SPEF leaves out.
* The four-state run also runs on the routed netlist.
* np_odd_length, event_burst and event_reuse are phases of halted_retry and
  drops_and_warnings. Two bench races that failed other seeds were fixed,
  which left one more control mutant surviving (doc/verification.rst).
* The hand-off views include standalone constraints of each mode and corner,
  checked against the sign-off slack, and make signoff writes the timing
  report by mode, corner and path group (doc/timing.rst).
* The own checks run side by side once the sign-off command has finished.

The first clean run, of commit 7bb3d18, failed four-state-netlist: the RTL
four-state run, now started beside it, emptied the folder that both used.
Commit 85f9d43 gives each its own folder, and this run is of that commit. Before that, a run with ``--release`` and ``--record`` together was refused by the sign-off command, since a release compares its figures with the record, so the two are separate runs here.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS. The goals check now
judges the die area, and the faults check the RTL fault (the other ten wait for
a release):

::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  slack        54 of 54 items passed, 603 s
    PASS  drc          3 of 3 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  clocks       27 of 27 items passed, 1840 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, levels, record

``signoff run signoff/sra.toml --release`` on the same build then gave:

::

    PASS  rebuilt      13 of 13 items passed, 5 s
    PASS  slack        54 of 54 items passed, 572 s
    PASS  clocks       27 of 27 items passed, 1765 s
    PASS  mutants      2 of 2 items passed, 1846 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 4122 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sra: 31 passed; not applicable: frozen, antenna, levels

Own checks
----------

========================  ==========================================================  =========
Check                     Figure                                                      Limit
========================  ==========================================================  =========
clock-check               lclk insertion 306.4 ps, skew 47.4 ps over every sink       350, 80
                          (44.6 ps over the 11,510 registers; SRAMs 259.0 to
                          271.4 ps); eclk 257.8 ps, 24.4 ps
slvt-check                1,816 of 58,487 instances, 3.10%                            28%
util-check                59.2% of the core; die 158.382 x 236.52 um                  1.5 +-1%
idle-power                whole idle run 1.870 mW against the workload's 18.060 mW    15%
                          (10.35%); quiet window 0.930 mW (5.15%)
occ-netlist-sim           650 checks of programmed pulses on both OCCs                pass
scan-sim                  33 chains, longest 524, 3,415 checks                        pass
four-state                386,061 samples of control outputs after reset (RTL)        pass
four-state-netlist        386,057 samples on the routed netlist                       pass
views-sdc-check           six modes and corners within 1.3 ps of the sign-off slack   3 ps
timing-report             nine sessions within 0.1 ps of the sign-off slack           2 ps
========================  ==========================================================  =========

Before and after
----------------

=============================  ======================  ======================
Figure                         Run 006                 Run 007
=============================  ======================  ======================
Verdict                        PASS, 29 checks         PASS, 30 checks; PASS at release
Faults judged                  none                    1 in every run, 11 at release
Worst setup, hold              +84.5 ps, +10.2 ps      +84.5 ps, +10.2 ps
lclk skew                      44.6 ps (registers)     47.4 ps (every sink)
Mutants, all and control       29 of 30, 18 of 20      29 of 30, 17 of 20
Coverage, lines and branches   98.6%, 96.9%            98.6%, 96.9%
Own checks                     7                       10
=============================  ======================  ======================

Open
----

Nothing that the sign-off command or the own checks judge. The known
limitations of the plan stand, among them scan chain 7 ending on a
synchronizer's first stage in the routed block, and so do the known
weaknesses of the testbench.
