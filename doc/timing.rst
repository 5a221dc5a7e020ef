Goral-SRA timing
================

Goral-SRA is timed in its three modes at the SS, TT and FF corners. In func, lclk (941 ps), eclk (1,250 ps) and rclk (10 ns) run the design. In shift every register is on tclk, and in capture each OCC passes launch and capture pulses of its own functional clock while the rclk domain sits on tclk. The signed-off layout meets setup and hold in every mode at every corner. The least setup slack is 84.5 ps (lclk at SS, in func and capture) and the least hold slack 10.2 ps (a scan link at FF).

All figures are in ps and come from the layout of commit 116c5a0, which the sign-off run of layout run 006 judged SIGNOFF PASS (run record "RTL freeze and sign-off"). The routed layout of the current commit is the same file, byte for byte: its DEF has the SHA-256 that the sign-off report records for that run.

How the figures are made
------------------------

``make timing-report`` runs one OpenSTA session (in OpenROAD) for each mode and corner and writes the tables below. ``make timing-update`` copies them into doc/timing_tables.rst, which this document includes. The tables here were made with ``make -j2 timing-report TIMING_THREADS=2``, with TIMING_SIGNOFF naming the folder of that sign-off run. Each session took 218 to 248 s on two threads, with two sessions at a time, and the nine took 20 minutes.

Each session reads:

* the Liberty of its corner alone, for the R, L and SL cells (SEQ, INVBUF, SIMPLE, AO and OA), and the two SRAM views,
* the routed DEF with the kit's LEF (the routed database is written in a newer OpenDB schema than the installed OpenROAD reads),
* the SPEF that the sign-off command extracted at that corner,
* the mode's constraints (constraints/func.sdc, shift.sdc or capture.sdc).

The SRAM views are typical only, so every path through an SRAM is an estimate at SS and FF. The constraints derate the SRAM cells by 10% instead of the 5% of every other cell for that reason. Clocks are propagated, and the timer runs with on-chip variation, clock reconvergence pessimism removal, and recovery, removal and clock gating checks.

The port budgets count from the mean clock arrival at the registers, which the constraints measure while they are read. The SPEF is therefore read before the constraints, and once more after them, because the timer keeps the port nets' reduced models from that measurement and would miss the port loads that the constraints set afterwards.

OpenSTA drops the unconditional rising arc of an ICGx cell whose ENA or SE the mode holds at 1, so the registers behind it get no rising edge and their paths drop out of the report. This hits the always-on branch gates in func, the tclk gates in shift and, through scan_en, all 298 leaf gates in shift. Every gate's ENA and SE are therefore set to don't-care before the constraints are read, so that each gate times as open while the constraints measure the clock arrivals. After the constraints, a gate that the mode holds closed (the functional root gates in shift, the tclk gates in func and capture) gets both pins back at 0. Left unknown, its output would make the timer use other conditional arcs of the branch mux that it feeds. The sessions count as many timed endpoints as the sign-off command in every mode (33,807 setup endpoints in func, 33,881 in shift and 33,818 in capture).

A session fails on a missing SPEF or layout, on constraints that do not read, and on a constraint that matches no object. The table step fails when a session's results are incomplete or cannot be read, or when a worst slack differs from the sign-off report's figure by more than 2 ps (TIMING_TOLERANCE_PS). Each was seen to fail once:

* a session given a SPEF path that does not exist stopped with ``cannot read .../SS.spef``,
* a session whose func constraints sourced a missing file stopped at that line,
* a session whose func constraints named a port ``test_mod`` finished and was then failed on the timer's ``port 'test_mod' not found`` warning,
* the table step stopped on a session line that it did not know (``endpoints setup 33807``, before it learnt that line),
* the table step, given a copy of the sign-off report whose func setup figure at SS was raised by 5 ps, listed ``func SS setup differs from the sign-off figure by 5.0 ps`` and failed.

Path groups
-----------

Each path is counted in one row, although an endpoint can appear in more than one:

================================  ==========================================================
Row                               Paths
================================  ==========================================================
lclk, eclk, rclk, tclk registers  OpenSTA's group of the capturing clock, for the paths that
                                  no other row takes
Crossings (max delay)             OpenSTA's path delay group: the 941 ps bounds between
                                  lclk, eclk, rclk and tclk, which have no hold check
Input ports                       ``group_path -from [all_inputs -no_clocks]``, the reset
                                  ports' 941 ps bounds included
Output ports                      ``group_path -to [all_outputs]``
Clock gating                      ``group_path -to`` the ENA pin of every ICGx cell, from any
                                  start, and OpenSTA's inferred gating checks
Recovery and removal              OpenSTA's asynchronous group
================================  ==========================================================

A path from a reset port to a clock gate's enable counts under clock gating. Every port has a register next to its pin, so no path runs from an input to an output. WNS is the worst slack of a row, TNS the sum of its negative slacks, and "violating" the number of its endpoints with negative slack. A row without paths reads "none". The design has no asynchronous set or clear, so recovery and removal read "none" everywhere.

Summary
-------

The worst setup and hold of each mode and corner, against the figures of the sign-off report, and the number of endpoints timed for setup and for hold.

.. include:: timing_tables.rst
   :start-after: .. summary start
   :end-before: .. summary end

Every worst slack agrees with the sign-off command's within 0.1 ps, and so does every output port row except one. In shift at TT the output ports differ by 1.1 ps (hold 82.3 against 81.2 ps, setup 7,464.1 against 7,463.0 ps), because the constraints pick another register nearest the mean tclk arrival as the reference of the tester's budgets (u_rx_decode.header_hold[65] instead of u_up_link.check_side[13]). While they measure that mean, the functional root gates that shift holds closed are still open to this timer (above), and we take that to move the mean by a fraction of a ps. At SS the same register is picked and the rows agree, and at FF a neighbour of the sign-off command's register is picked with no change in the rows. The cause was not confirmed at TT.

Functional mode
---------------

tclk is held low in func and is no clock, so its row is empty.

.. include:: timing_tables.rst
   :start-after: .. func start
   :end-before: .. func end

Scan shift
----------

Every register is on tclk. lclk and eclk reach only the OCC pulse registers, which sit ahead of the gates on the raw clocks. The worst setup is the lrst_n bypass into the lclk domain under its 941 ps bound (236.1 ps at SS).

.. include:: timing_tables.rst
   :start-after: .. shift start
   :end-before: .. shift end

At-speed capture
----------------

The OCCs pass pulses of lclk and eclk at their functional periods, so those rows equal func's. The rclk registers are on tclk, which is held still during the pulses.

.. include:: timing_tables.rst
   :start-after: .. capture start
   :end-before: .. capture end

Worst paths
-----------

The worst setup path of func at SS is the transmit buffer's read start, which is none of the risks that the specification names. np_head selects the next non-posted request's keep code from the TLP table, and the result loads rd_keep. It also loses 54.2 ps to skew between its two leaves, of which clock reconvergence pessimism returns 17.4 ps:

::

    Startpoint: u_tx_buffer.np_head[1]$_SDFFE_PP0P_ (clocked by lclk)
    Endpoint: u_tx_buffer.rd_keep[0]$_SDFFE_PP0P_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
       2.0  280.9 ^ u_tx_buffer.np_head[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     136.9  417.8 v u_tx_buffer.np_head[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      78.4  496.1 ^ _060152_/Y (INVx1_ASAP7_75t_R)
           ...      (OR2, OR2, OA22, OA331, AND5, AND3, AND4, INV, OR5)
      69.4 1056.4 v _060694_/Y (AO33x2_ASAP7_75t_R)
       0.1 1056.5 v u_tx_buffer.rd_keep[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
       1.1 1167.7 ^ u_tx_buffer.rd_keep[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     -28.0 1139.7   clock uncertainty
      17.4 1157.1   clock reconvergence pessimism
     -16.1 1141.0   library setup time
              84.5   slack (MET)

The worst setup path of capture at SS is the same path with the same slack (84.5 ps), because capture times lclk at its own period through the same gate and tree.

The worst hold path at FF is a scan link in up_cdc, 10.2 ps in every mode. In func and capture it is checked on eclk at the scan input although scan_en is low, and in shift on tclk. Its two leaves hang below different leaf gates, and the capturing one arrives 22.7 ps later:

::

    Startpoint: u_up_cdc.words[1][24]$_DFFE_PP_ (clocked by eclk)
    Endpoint: u_up_cdc.words[0][24]$_DFFE_PP_ (clocked by eclk)
    Path Group: eclk
     Delay   Time   Description
      18.4  109.4 ^ clockgate$_224/GCLK (ICGx1_ASAP7_75t_R)
       2.9  126.5 ^ u_up_cdc.words[1][24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      37.8  164.4 v u_up_cdc.words[1][24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       0.1  164.5 v u_up_cdc.words[0][24]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
      26.1  128.6 ^ clockgate$_214/GCLK (ICGx1_ASAP7_75t_R)
       3.9  149.2 ^ u_up_cdc.words[0][24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  157.2   clock uncertainty
     -10.1  147.2   clock reconvergence pessimism
       7.1  154.3   library hold time
              10.2   slack (MET)

The worst path of each type that the specification lists as a risk:

.. include:: timing_tables.rst
   :start-after: .. path types start
   :end-before: .. path types end

Each type is selected by its registers: the read mux from ds_held and the data SRAMs of ingress_store (worst: ds_held to dispatch's dn_wr_data), the credit counter loop from credit_ctl's free counters (worst: the free_pd update), and the timer array from np_tracker's age_q, group_tick_q, group_window_q and group_warn_q (worst: the age_q increment). The root-gate enable ends at a root gate's ENA, and the port paths start at an input or end at an output. The hold figures of the first three types are scan links between their own registers, at the scan input. Of the three logic types the timer array's increment comes closest to the worst path, at 100.0 ps. The input port path from rx_tvalid to the enables of rx_front's beat register is closer still, at 94.8 ps.

Root gates
----------

The root gates are the ICG cells whose clock pin is reached from a clock port through buffers alone: the core, always-on and tclk gates of each OCC. The enable's budget is derived in the plan (Goral-SRA plan, Clocks, Root-gate enable). In func the always-on gates are held open by test_mode, in shift scan_en holds every root gate enable, and the tclk gates' enable is scan_en itself, so those have no check. In capture the reset ports bypass their synchronizers and reach core_en through wake_ctl under their 941 ps bound, and erst_n sets the eclk core gate's worst setup at TT and FF.

.. include:: timing_tables.rst
   :start-after: .. root gates start
   :end-before: .. root gates end

The budget of the worst setup path from a register, with the latest launch into the same enable. Launch is the late clock arrival at the launching register and capture the early arrival at the gate's clock pin. The enable has "launch less capture" less of the cycle than a register path whose clock arrivals are equal.

.. include:: timing_tables.rst
   :start-after: .. root gate budget start
   :end-before: .. root gate budget end

The worst root-gate enable at SS, on the lclk core gate in func:

::

    Startpoint: u_rx_front.rx_wake$_SDFF_PP0_ (clocked by lclk)
    Endpoint: u_occ_l.u_core_gate.u_icg (rising clock gating-check end-point clocked by lclk)
    Path Group: clock_gating
     Delay   Time   Description
      17.1   41.7 ^ lclk_port_buffer/Y (BUFx12f_ASAP7_75t_SL)
           ...      (four trunk buffers, always-on gate and mux, three tree levels)
       5.8  285.7 ^ u_rx_front.rx_wake$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     118.8  404.5 ^ u_rx_front.rx_wake$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
           ...      (INV, INV, BUF, AND5, AND4, INV)
      33.7  781.8 v _054138_/Y (AND2x2_ASAP7_75t_R)
       0.5  782.2 v u_occ_l.u_core_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
       6.5  983.1 ^ u_occ_l.u_core_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
     -28.0  955.1   clock uncertainty
       6.0  961.1   clock reconvergence pessimism
     -30.8  930.3   library setup time
             148.1   slack (MET)

Not covered
-----------

The sessions take the sign-off command's extracted parasitics and extract none of their own. No crosstalk analysis was run. The SRAM paths rest on typical views at every corner, as above.
