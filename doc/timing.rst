Goral-SRA timing
================

Goral-SRA is timed in its three modes at the SS, TT and FF corners. In func, lclk (941 ps), eclk (1,250 ps) and rclk (10 ns) run the design. In shift every register is on tclk, and in capture each OCC passes launch and capture pulses of its own functional clock while the rclk domain sits on tclk. The signed-off layout meets setup and hold in every mode at every corner. The least setup slack is 100.3 ps (an lclk input port at SS, in func and capture) and the least hold slack 9.3 ps (a scan link at FF).

All figures are in ps and come from layout run 008, which run 008 built from a clean checkout of commit 848e1c4 and the sign-off command judged SIGNOFF PASS (run record "Scan chain ends, scan enable leaves and the hand-off parasitics"). Later commits build this layout unchanged. The DEF that commit 15e3259 built in run 009 has the SHA-256 that run 008's sign-off report records (480677be...), and its timing report gave the same tables.

How the figures are made
------------------------

``make timing-report`` runs one OpenSTA session (in OpenROAD) for each mode and corner and writes the tables below. ``make timing-update`` copies them into doc/timing_tables.rst, which this document includes. The tables here were made by ``make signoff`` in run 008, whose timing-report step ran the nine sessions one after another on two threads each (TIMING_THREADS=2), beside the other own checks. Each session took 188 to 270 s, and the nine took 33 minutes.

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

Every worst slack agrees with the sign-off command's within 0.1 ps, and so does every output port row except two. In shift at SS the output ports differ by 3.0 ps (hold 119.3 against 122.3 ps, setup 7,282.8 against 7,285.8 ps), because the constraints pick another register nearest the mean tclk arrival as the reference of the tester's budgets (u_np_tracker.seq_q[0][12] instead of u_tx_out.skid[2][6]). At FF they differ by 0.7 ps (hold 52.4 against 53.1 ps, setup 7,505.4 against 7,506.1 ps), with u_np_tracker.age_q[30][3] picked instead of u_dn_cdc.words[3][28]. While the constraints measure that mean, the functional root gates that shift holds closed are still open to this timer (above), and we take that to move the mean. At TT the same register is picked and the rows agree. The cause was not confirmed. The table step compares the worst slacks alone, so these rows do not fail it.

Functional mode
---------------

tclk is held low in func and is no clock, so its row is empty.

.. include:: timing_tables.rst
   :start-after: .. func start
   :end-before: .. func end

Scan shift
----------

Every register is on tclk. lclk and eclk reach only the OCC pulse registers, which sit ahead of the gates on the raw clocks. The worst setup is the lrst_n bypass into the lclk domain under its 941 ps bound (258.4 ps at SS).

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

The worst setup path of func at SS is an input port path, from rx_tvalid to rx_front's beat register. Its budget counts from the clock arrival at u_np_tracker.check_valid_q, the register nearest the mean lclk arrival, plus the controller's 380 ps. The beat register sits on the always-on branch, where the capture edge arrives 41.7 ps ahead of the launch, and five hold buffers take 192.0 ps of the 380.1 ps inside the block:

::

    Startpoint: rx_tvalid (input port clocked by lclk)
    Endpoint: u_rx_front.beat_data[15]$_DFFE_PP_ (clocked by lclk)
    Path Group: input_ports
     Delay   Time   Description
       1.7  294.2 ^ u_np_tracker.check_valid_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     380.0  674.2 v input external delay
       2.6  676.8 v rx_tvalid (in)
      29.8  706.5 v input513/Y (BUFx6f_ASAP7_75t_R)
      50.2  756.8 v hold8047/Y (BUFx2_ASAP7_75t_R)
      86.3  843.1 v rebuffer3440/Y (BUFx4_ASAP7_75t_R)
      69.3  912.4 v _054886_/Y (AO32x1_ASAP7_75t_R)
           ...      (BUF, BUF, BUF)
      28.7 1054.2 v hold10154/Y (BUFx2_ASAP7_75t_R)
       0.1 1054.3 v u_rx_front.beat_data[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       1.9 1193.5 ^ u_rx_front.beat_data[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -28.0 1165.5   clock uncertainty
       0.0 1165.5   clock reconvergence pessimism
     -10.9 1154.6   library setup time
             100.3   slack (MET)

The worst setup path of capture at SS is the same path with the same slack (100.3 ps), because capture times lclk at its own period through the same gates and trees.

The worst hold path at FF is a scan link in tx_out's skid registers, 9.3 ps in every mode. In func and capture it is checked on lclk at the scan input although scan_en is low, and in shift on tclk. Its two leaves hang below different leaf gates, and the capturing one arrives 30.6 ps later:

::

    Startpoint: u_tx_out.skid[1][7]$_DFFE_PP_ (clocked by lclk)
    Endpoint: u_tx_out.skid[0][7]$_DFFE_PP_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      17.3  141.7 ^ clockgate$_141/GCLK (ICGx1_ASAP7_75t_R)
       2.3  158.0 ^ u_tx_out.skid[1][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      37.2  195.2 v u_tx_out.skid[1][7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       0.1  195.3 v u_tx_out.skid[0][7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
      23.1  169.0 ^ clockgate$_132/GCLK (ICGx1_ASAP7_75t_R)
       3.0  188.6 ^ u_tx_out.skid[0][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  196.6   clock uncertainty
     -17.6  179.1   clock reconvergence pessimism
       6.9  186.0   library hold time
               9.3   slack (MET)

The worst path of each type that the specification lists as a risk:

.. include:: timing_tables.rst
   :start-after: .. path types start
   :end-before: .. path types end

Each type is selected by its registers: the read mux from ds_held and the data SRAMs of ingress_store (worst: ds_held to dispatch's dn_wr_data), the credit counter loop from credit_ctl's free counters (worst: the free_pd update), and the timer array from np_tracker's age_q, group_tick_q, group_window_q and group_warn_q (worst: the age_q increment). The root-gate enable ends at a root gate's ENA, and the port paths start at an input or end at an output. The hold figures of the first three types are scan links between their own registers, at the scan input. Of the three logic types the timer array's increment comes closest to the worst path, at 151.1 ps. The input port path from rx_tvalid to rx_front's beat register is the worst path itself, and the worst path between two registers (108.8 ps, between np_tracker's state_q registers) is of none of these types.

Root gates
----------

The root gates are the ICG cells whose clock pin is reached from a clock port through buffers alone: the core, always-on and tclk gates of each OCC. The enable's budget is derived in the plan (Goral-SRA plan, Clocks, Root-gate enable). In func the always-on gates are held open by test_mode, in shift scan_en holds every root gate enable, and the tclk gates' enable is scan_en itself, so those have no check. In capture the reset ports bypass their synchronizers and reach core_en through wake_ctl under their 941 ps bound, and erst_n sets the eclk core gate's worst setup at every corner.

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
      17.1   41.6 ^ lclk_port_buffer/Y (BUFx12f_ASAP7_75t_SL)
           ...      (five trunk buffers, always-on gate and mux, three tree levels)
       5.5  302.2 ^ u_rx_front.rx_wake$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      98.4  400.6 ^ u_rx_front.rx_wake$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
           ...      (INV, INV, BUF, AND5, AND4, INV)
      35.0  742.8 v _054138_/Y (AND2x2_ASAP7_75t_R)
       0.8  743.5 v u_occ_l.u_core_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
       6.1  982.7 ^ u_occ_l.u_core_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
     -28.0  954.7   clock uncertainty
       6.0  960.7   clock reconvergence pessimism
     -31.0  929.7   library setup time
             186.1   slack (MET)

Not covered
-----------

The sessions take the sign-off command's extracted parasitics and extract none of their own. No crosstalk analysis was run. The SRAM paths rest on typical views at every corner, as above.
