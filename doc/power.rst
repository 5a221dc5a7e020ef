Goral-SRA idle power
====================

Hosts leave the adapter idle for hours during an emulation run, so the specification holds idle standard-cell power to 15% of the power under full load. Idle means that the link is up, no TLPs arrive, the emulator side is idle and the ring is clocked. The design stops each core at its root gate, the functional clock gate of the core branch inside the lclk and eclk OCCs, as the Goral-SRA plan describes under Idle and wake. What must still see every edge stays on the small always-on branch of each OCC. rclk has no root gate, because the ring stays clocked.

All figures below are at TT, from the power check of the sign-off command on the routed block of layout run 026 with its extracted parasitics.

Result
------

==========  ==========================  ====================  ==================  ========================
Run         Counted                     Standard-cell power   Share of workload   Limit
==========  ==========================  ====================  ==================  ========================
workload    whole run, 33,245 ns        19.910 mW             100%
idle        whole run, 13,505 ns        2.107 mW              10.58%              15%, passes
idle        quiet window, 6,000 ns      1.059 mW              5.32%               none, reported beside it
==========  ==========================  ====================  ==================  ========================

The whole idle run is what ``make idle-power`` judges against the limit. It contains the start-up traffic and the closing wakes, so it is the harder of the two figures. The quiet window, from idle_start_ns to idle_end_ns as the testbench prints them (2,225 to 8,225 ns), is the state that the specification describes, in which both cores stay stopped. From the two figures, the rest of the idle run (start-up and wake together, 7,505 ns) averages 2.945 mW, or 14.79% of the workload. The whole-run figure therefore depends on how long the testbench stays quiet, and a longer quiet window would only lower it.

How the figures are made
------------------------

``make idle-power BUILD=<build folder>`` runs these steps on the layout in the build folder:

#. scripts/power_groups.tcl reads the routed DEF with the TT libraries and the functional constraints, and labels every instance with its power group, its clock and its OCC branch. The groups are those of the timer's power report. An instance whose outputs are all on a clock network is clock tree, any other instance with a register clock pin is sequential, and the rest is combinational. The branch comes from a clock that the script defines at the output of each OCC's branch mux. Everything between the clock port and the branch gates, including the OCC's pulse registers, counts as the trunk.
#. The RTL testbench runs test=idle with scripts/root_gate_trace.sv bound into each occ. It prints every change of the on-gate and core-gate enables, with the clock edges that each gate has passed.
#. The sign-off command's power check runs three times: on test=workload as the sign-off configuration sets it, on test=idle whole, and on test=idle counted only from idle_start_ns to idle_end_ns. A window is not a variable of the configuration, so the third run uses a configuration that scripts/idle_power.py writes next to the runs, which includes the sign-off configuration and adds the window to its power table.
#. scripts/idle_power.py judges the whole idle run against 15%, reports the quiet window, and sums each run's instance power by group, clock and branch. Every sum must reproduce the power report's own clock, sequential, combinational, macro and leakage figures, and every instance must have a label. The gate shares from the RTL trace must agree within 0.5 points with the share of time that each gate's enable is high in the power runs' own netlist activity, for the whole run and for the quiet window. Anything that cannot be read or does not agree fails the target.

The figures in this report come from that target in run 026, the ``make signoff`` of commit b8700db that built layout run 026. With four threads, and beside the other own checks, the target took about 2,658 s in all. By the times of their files the grouping took 95 s and the traced RTL build 820 s, and the workload, idle and quiet power runs took 612, 523 and 605 s. The workload figures equal those of run 026's sign-off report to the last digit.

Power by group
--------------

Leakage is part of each group's figure and is also given on its own. The macros are not part of the judged figure.

==============================================  ==========  ===========  ===========
Group (mW)                                      Workload    Idle, whole  Idle, quiet
==============================================  ==========  ===========  ===========
Clock tree                                      5.889       0.899        0.563
Sequential                                      11.050      1.104        0.470
Combinational                                   2.972       0.104        0.027
Standard cells                                  19.910      2.107        1.059
Standard-cell leakage, included above           0.074       0.086        0.088
Macros, from their Liberty views                22.653      2.564        1.031
Macros, the specification's 5 mW per SRAM       40.000      40.000       40.000
Total                                           82.564      44.671       42.090
==============================================  ==========  ===========  ===========

In the quiet window the combinational logic is almost silent, and what remains is the clock tree and the registers on the always-on branches and the trunks, which see every edge. The macros' Liberty figure in the quiet window (1.031 mW) is their leakage alone.

Power by clock
--------------

Combinational cells take the clocks of the paths through their outputs, and the 3,466 cells that lie on paths from two clocks are counted apart. "None" holds the OCC control registers, which run on tclk alone and stand still in functional mode, the tie cells and the test logic that the functional constraints hold constant.

==================  ==============  ==========  ===========  ===========
Clock               Group (mW)      Workload    Idle, whole  Idle, quiet
==================  ==============  ==========  ===========  ===========
lclk                Clock tree      4.606       0.596        0.310
lclk                Sequential      9.075       0.938        0.389
lclk                Combinational   1.937       0.072        0.020
lclk                All             15.619      1.606        0.719
eclk                Clock tree      1.271       0.292        0.242
eclk                Sequential      1.962       0.153        0.068
eclk                Combinational   0.862       0.025        0.004
eclk                All             4.095       0.469        0.314
rclk                All             0.024       0.025        0.024
Between clocks      Combinational   0.171       0.005        0.001
None                All             0.001       0.001        0.001
==================  ==============  ==========  ===========  ===========

The clock tree and the registers of lclk and eclk split by branch as below. The counts are of the routed layout. The core branches also clock the eight SRAMs, which are left out here.

======  ============  ====================  ========  ===========  ===========
Clock   Branch        Instances             Workload  Idle, whole  Idle, quiet
======  ============  ====================  ========  ===========  ===========
lclk    Trunk         14 clock cells        0.069     0.067        0.067
lclk    Trunk         7 registers           0.009     0.009        0.009
lclk    Always-on     15 clock cells        0.206     0.206        0.206
lclk    Always-on     291 registers         0.414     0.357        0.374
lclk    Core          850 clock cells       4.331     0.323        0.037
lclk    Core          12,712 registers      8.652     0.572        0.006
eclk    Trunk         15 clock cells        0.056     0.055        0.055
eclk    Trunk         7 registers           0.007     0.007        0.007
eclk    Always-on     56 clock cells        0.284     0.179        0.173
eclk    Always-on     409 registers         0.240     0.067        0.060
eclk    Core          323 clock cells       0.931     0.058        0.014
eclk    Core          3,957 registers       1.715     0.079        0.001
======  ============  ====================  ========  ===========  ===========

The largest single part of the quiet figure is the beat register of rx_front (258 registers on the lclk always-on branch, 0.331 mW in the quiet window), which takes every lclk edge whether rx_tvalid is high or not. Its load enable is built as a mux in front of each register rather than as a clock gate, so it costs about as much in the quiet window as under load. The always-on eclk branch, by contrast, has 12 leaf gates, and the emu_up\_ port buffer in up_link (356 registers) stands still behind them while the core sleeps. The clock cells and registers of that branch take 0.233 mW in the quiet window, less than half of the workload's 0.524 mW.

Root gates
----------

Each OCC has three clock gates. In functional mode the always-on gate is enabled by the inverted test_mode and stays open, and the tclk gate stays closed. The core gate is the root gate, and its enable is the wake controller's core_en. The table gives the share of each window for which the enable is high, and in parentheses the number of times that it opens. The idle run programs L_HOLDOFF and E_HOLDOFF to 4 cycles.

==============  =======================  ========================  ========================  ===============
Gate            Start-up, 0 to 2,225 ns  Quiet, 2,225 to 8,225 ns  Wake, 8,225 to 13,505 ns  Whole run
==============  =======================  ========================  ========================  ===============
lclk core gate  27.81% open (31)         closed                    5.38% open (48)           6.69% open (79)
eclk core gate  20.98% open (9)          closed                    2.91% open (17)           4.60% open (26)
lclk on gate    open                     open                      open                      open
eclk on gate    open                     open                      open                      open
==============  =======================  ========================  ========================  ===============

Over the whole run the lclk core gate passed 960 of 14,352 lclk edges and the eclk core gate 497 of 10,804 eclk edges. In the start-up window the testbench writes the ring registers and sends eight host and four emulator transactions, and in the wake window it sends a host write, an emulator write, a ring read, a ring access to an eclk register and an emulator read. In the wake window an opening lasts about 6 lclk or 7 eclk cycles on average, four of them the hold-off. The netlist activity of the power runs gives the same shares, 6.69% and 4.60% for the whole run and 0% in the quiet window, so the RTL trace and the gate-level run agree.

Estimates and what was not run
------------------------------

* The power check adds the specification's 5 mW for each SRAM, a figure for full access, to every run, the idle ones included, on top of the SRAMs' Liberty power. It sets the totals and the load of the IR-drop check but not the judged idle share, which leaves the macros out. At idle the SRAMs are not accessed, so the idle totals are pessimistic by most of the 40 mW.
* The SRAM Liberty views exist for a typical corner only, so the macro figures from them are estimates.
* The activity comes from zero-delay simulation of the netlist, so glitch power is not counted. Glitches arise mostly in combinational logic under load, so counting them would most likely raise the workload figure more than the idle one.
* Only TT was run. Leakage at SS is several times higher, and at idle it would be a larger share of the standard-cell power. The quiet window's standard-cell leakage at TT is 0.088 mW.
* The start-up and wake shares of the root gates come from the RTL trace alone, since only the whole run and the quiet window were run through the power check. The power of those two windows together is derived from the energy of the whole run less that of the quiet window.
* The idle run programs a hold-off of 4 cycles. At the reset value of 16 each opening would last up to 12 cycles longer. With 79 lclk and 26 eclk openings that is up to 948 lclk and 312 eclk core edges more, about as many again as the run passed, so the whole-run figure would rise noticeably while the quiet window stays the same. The testbench has no option for another hold-off, and this case was not run.

Checking the check
------------------

``make idle-power-selftest`` feeds the judgement and the parsers made-up reports, instance tables and traces. A sane set passes, and each broken one fails: a missing or non-numeric figure, a failed or unnamed run, an instance table with a short line, parts that do not add up, an unlabelled instance, group sums that differ from the report, a trace whose bench failed, a trace without an end or a window figure, and a trace that goes back in time. On the runs of run 026, each of these made it fail: a copy of the idle instance table with one field cut from line 5,000, the same table with one register's internal power doubled (86 nW more than the report's sequential figure), a group table short of one instance, a trace without the eclk OCC's end line, and a build folder without a layout.
