Goral-SRA timing
================

Goral-SRA is timed in its three modes at the SS, TT and FF corners. In func, lclk (941 ps), eclk (1,250 ps) and rclk (10 ns) run the design. In shift every register is on tclk, and in capture each OCC passes launch and capture pulses of its own functional clock while the rclk domain sits on tclk. The signed-off layout meets setup and hold in every mode at every corner. The least setup slack is 111.4 ps (the input path from tx_tready into tx_out's output registers at SS, in func and capture) and the least hold slack 13.4 ps (a register path from up_cdc's read data into tx_buffer's input register, at FF in every mode).

The tables and paths below are those of layout run 018. Layout run 022, after the dn_link fix for the lclk reset flag, also meets setup and hold in every mode at every corner, with +80.1 ps of setup at SS (func and capture) and +13.8 ps of hold at FF (every mode), by the sign-off command and the timing report in run 022. Its tables have not yet been brought into this document (run record "The lclk reset flag across an eclk reset").

All figures are in ps and come from run 019, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a007dda, which gave SIGNOFF PASS (run record "Hold cells after detailed routing"). Run 019 built layout run 018, which the flow of commit a5d7653 first made in run 018 and which differs from layout run 014 of release 1.3 in one step. After detailed routing the flow extracts the block and puts one hold cell in front of each end with less than 15 ps of hold at the fast corner, 91 cells in all (Goral-SRA plan, Cell count). The worst hold slack at FF rose in every mode, and setup did not move:

==================================  =======  =======
Figure                              Run 015  Run 019
==================================  =======  =======
Worst setup, func and capture, SS   111.4    111.4
Worst setup, shift, SS              223.6    223.6
Worst hold, func and capture, FF    7.5      13.4
Worst hold, shift, FF               4.0      13.4
Worst hold, func and capture, TT    20.3     22.2
Worst hold, shift, TT               15.6     22.2
Placed cells                        55,645   55,736
==================================  =======  =======

How the figures are made
------------------------

``make timing-report`` runs one OpenSTA session (in OpenROAD) for each mode and corner and writes the tables below. ``make timing-update`` copies them into doc/timing_tables.rst, which this document includes. The tables here come from the timing report step of run 019, on that run's layout and with the parasitics that the sign-off command extracted in it. In that run the nine sessions ran one after another and took 200 to 239 s each. The target now runs three at a time (TIMING_JOBS). On the layout and parasitics of run 019, with the working tree after commit c2f97f0 on an otherwise idle machine, the nine sessions took 150 to 177 s each and 8.4 minutes in all, at most 1.6 GB each, and wrote the same tables. In run 021, ``make signoff`` on a clean checkout of commit da2f3d0, which built the same layout, the sessions ran three at a time beside the other own checks, took 143 to 194 s each, and wrote the same tables again.

Each session reads:

* the Liberty of its corner alone, for the R, L and SL cells (SEQ, INVBUF, SIMPLE, AO and OA), and the two SRAM views,
* the routed DEF with the kit's LEF (the routed database is written in a newer OpenDB schema than the installed OpenROAD reads),
* the SPEF that the sign-off command extracted at that corner,
* the mode's constraints (constraints/func.sdc, shift.sdc or capture.sdc).

The SRAM views are typical only, so every path through an SRAM is an estimate at SS and FF. The constraints derate the SRAM cells by 10% instead of the 5% of every other cell for that reason. Clocks are propagated, and the timer runs with on-chip variation, clock reconvergence pessimism removal, and recovery, removal and clock gating checks.

The port budgets count from the mean clock arrival at the registers, which the constraints measure while they are read. The SPEF is therefore read before the constraints, and once more after them, because the timer keeps the port nets' reduced models from that measurement and would miss the port loads that the constraints set afterwards.

OpenSTA drops the unconditional rising arc of an ICGx cell whose ENA or SE the mode holds at 1, so the registers behind it get no rising edge and their paths drop out of the report. This hits the always-on branch gates in func, the tclk gates in shift and, through scan_en, all 298 leaf gates in shift. Every gate's ENA and SE are therefore set to don't-care before the constraints are read, so that each gate times as open while the constraints measure the clock arrivals. The gates that the mode holds closed are the exception. The make include flow/timing.mk names them for each mode (the functional root gates in shift, the tclk gates in func and capture), and their ENA and SE are set to 0 before the constraints are read, so the mean arrival is taken over the same registers as at sign-off. After the constraints, the session finds the gates whose ENA and SE the mode's constants hold at 0, sets both pins to 0 again and fails unless these are exactly the named gates. Left unknown, a closed gate's output would make the timer use other conditional arcs of the branch mux that it feeds. The sessions count 33,807 setup endpoints in func, 33,881 in shift and 33,818 in capture, and their sum is the 101,506 timed endpoints of the sign-off report.

A session fails on a missing SPEF or layout, on constraints that do not read, and on a constraint that matches no object. The table step fails when a session's results are incomplete or cannot be read, or when a worst slack differs from the sign-off report's figure by more than 2 ps (TIMING_TOLERANCE_PS). Each was seen to fail once:

* a session given a SPEF path that does not exist stopped with ``cannot read .../SS.spef``,
* a session whose func constraints sourced a missing file stopped at that line,
* a session whose func constraints named a port ``test_mod`` finished and was then failed on the timer's ``port 'test_mod' not found`` warning,
* a shift session given func's closed gates stopped with ``FAIL timing-report: the mode holds closed {u_occ_e.u_core_gate.u_icg ...}, but TIMING_CLOSED_GATES names {u_occ_e.u_tclk_gate.u_icg u_occ_l.u_tclk_gate.u_icg}``,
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

Each session also writes the worst setup and hold of the input ports and of the output ports of each clock, taken by the clock of their budget (``find_timing_paths -from`` or ``-to`` the clock, within the port groups). The reset ports' bounds have no clock and count only in the input port row. The tables leave these rows out, and the check of the standalone constraints compares them with its own, so that every budget in the hand-off views is held to this report (views/README.rst).

Summary
-------

The worst setup and hold of each mode and corner, against the figures of the sign-off report, and the number of endpoints timed for setup and for hold.

.. include:: timing_tables.rst
   :start-after: .. summary start
   :end-before: .. summary end

Every worst slack agrees with the sign-off command's within 0.1 ps, and every session takes the sign-off command's reference registers for the port budgets. In run 011 the report opened every clock gate while the constraints measured the mean tclk arrival, so in shift at TT it took another reference register and read 18.8 ps of hold against the sign-off command's 21.0 ps. It now holds the mode's closed gates closed while the constraints measure (above).

The table step compares the worst slacks alone. We also compared the group rows against the sign-off report of run 015, which gives the worst slack of every endpoint with its startpoint, and a second slack and startpoint for the endpoints that a crossing from another clock also reaches. A row can be checked that way wherever the startpoint of its worst path is listed for its endpoint. That holds for every row in every mode and corner, setup and hold, except the register setup rows of the ring's clock (rclk in func, tclk in shift and capture). Their worst path, from u_ring_node.access_state[1] to u_ring_node.ring_out_data[45], ends at a register whose worst path at sign-off comes from a ring port (ring_in_data[47] at SS and TT, ring_in_data[43] at FF), so the sign-off report does not give it. The other 108 rows with a path agree within 0.1 ps, and so do all 36 figures of the root-gate table. Of the 102 figures of the type table that have a path, 93 could be checked in the same way and agree within 0.1 ps. The other 9 are the setup figures of the read mux in every mode and corner, whose endpoints are reached with less slack from dispatch's own registers (Worst paths, below).

Functional mode
---------------

tclk is held low in func and is no clock, so its row is empty.

.. include:: timing_tables.rst
   :start-after: .. func start
   :end-before: .. func end

Scan shift
----------

Every register is on tclk. lclk and eclk reach only the OCC pulse registers, which sit ahead of the gates on the raw clocks. The worst setup is the lrst_n bypass into the lclk domain under its 941 ps bound (223.6 ps at SS, into u_np_tracker.age_q[0][1]).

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

The worst setup path of func at SS is of the input port type. tx_tready goes straight to the enables of tx_out's output registers, because a registered ready would cost a beat after every stall, so it is buffered out to all of them. Its 380 ps budget counts from the late lclk arrival at the reference register (274.2 ps), and the path starts with a hold delay cell at the port:

::

    Startpoint: tx_tready (input port clocked by lclk)
    Endpoint: u_tx_out.tx_tdata[230]$_DFFE_PP_ (clocked by lclk)
    Path Group: input_ports
     Delay   Time   Description
      26.6   68.9 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, four tree levels, leaf gate and its buffer)
       1.6  274.2 ^ u_tx_out.skid[1][210]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     380.0  654.2 ^ input external delay
       1.7  655.9 ^ tx_tready (in)
      44.8  700.7 ^ hold17012/Y (HB2xp67_ASAP7_75t_R)
      18.6  719.4 ^ input661/Y (BUFx3_ASAP7_75t_SL)
           ...      (OR2, OA21, INV, two buffers, OA332, INV)
      18.6  990.7 ^ _071099_/Y (AO21x1_ASAP7_75t_L)
       0.0  990.8 ^ u_tx_out.tx_tdata[230]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
       1.0 1156.4 ^ u_tx_out.tx_tdata[230]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
     -28.0 1128.4   clock uncertainty
       0.0 1128.4   clock reconvergence pessimism
     -26.2 1102.2   library setup time
             111.4   slack (MET)

The worst register path follows 0.8 ps behind (112.2 ps) and is of none of the types. It updates up_cdc's count of the completion data credits of requests that have reached tx_buffer whole (known_cpld), which adds the credits of each finished request's length through 21 cells. The worst setup path of capture at SS is the same input path with the same slack (111.4 ps), because capture times lclk at its own period through the same gates and trees. At TT and FF the worst setup in func and capture is that input path too (235.8 and 300.8 ps).

The worst hold path at FF is the same register path in all three modes (13.4 ps), on lclk in func and capture and on tclk in shift. It is of none of the types. up_cdc's read data register feeds tx_buffer's input register through one inverter, and the capturing register hangs below a leaf gate of its own, so its edge arrives 45.8 ps later. The step after detailed routing gave it no hold cell, because it read 15.0 ps there (Goral-SRA plan, Cell count):

::

    Startpoint: u_up_cdc.up_rd_data[171]$_DFFE_PP_ (clocked by lclk)
    Endpoint: u_tx_buffer.in_data[171]$_DFFE_PP_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      16.9   39.3 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, five tree levels)
       2.1  142.5 ^ u_up_cdc.up_rd_data[171]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      39.8  182.4 ^ u_up_cdc.up_rd_data[171]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      12.1  194.5 v _057881_/Y (INVx1_ASAP7_75t_R)
       0.9  195.4 v u_tx_buffer.in_data[171]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      19.7   45.4 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, four tree levels, leaf gate and its buffer)
       3.7  188.3 ^ u_tx_buffer.in_data[171]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  196.3   clock uncertainty
     -16.4  179.9   clock reconvergence pessimism
       2.1  182.0   library hold time
              13.4   slack (MET)

In shift the input ports now come to 15.5 ps at FF, and the path from scan_in[3] into a scan input of dn_link, which was the worst hold of layout run 014 at 4.0 ps, carries a hold cell after routing.

The worst path of each type that the specification lists as a risk:

.. include:: timing_tables.rst
   :start-after: .. path types start
   :end-before: .. path types end

Each type is selected by its launching registers: the read mux from ds_held and the data SRAMs of ingress_store (worst: ds_held to dispatch's dn_wr_data), the credit counter loop from credit_ctl's free counters (worst: the free_nph update), and the timer array from np_tracker's age_q, group_tick_q, group_window_q and group_warn_q (worst: the warning threshold from group_warn_q into reach_warn_q). The root-gate enable ends at a root gate's ENA, and the port paths start at an input or end at an output. The hold figures of the first three types are scan links from their own registers, at the scan input. Of the three logic types the timer array's warning threshold comes closest to the worst path, at 167.5 ps.

A path that starts outside a type's registers is not counted, even where it ends at the same register. In func and capture at SS the sign-off report shows one such path with less slack than the type's own. The count of slots left in the TLP that dispatch sends (send_left) reaches dn_wr_data[199] with 150.0 ps, against the read mux's 308.2 ps.

Root gates
----------

The root gates are the ICG cells whose clock pin is reached from a clock port through buffers alone: the core, always-on and tclk gates of each OCC. The enable's budget is derived in the plan (Goral-SRA plan, Clocks, Root-gate enable). In func the always-on gates are held open by test_mode, in shift scan_en holds every root gate enable, and the tclk gates' enable is scan_en itself, so those have no check. In capture the reset ports bypass their synchronizers and reach core_en through wake_ctl under their 941 ps bound, and erst_n sets the eclk core gate's worst setup at TT and FF. At SS a register path from the ring's eclk acknowledge (u_ring_node.e_ack_e) is 18.3 ps worse (502.6 against 520.9 ps).

.. include:: timing_tables.rst
   :start-after: .. root gates start
   :end-before: .. root gates end

The budget of the worst setup path from a register, with the latest launch into the same enable. Launch is the late clock arrival at the launching register and capture the early arrival at the gate's clock pin. The enable has "launch less capture" less of the cycle than a register path whose clock arrivals are equal.

.. include:: timing_tables.rst
   :start-after: .. root gate budget start
   :end-before: .. root gate budget end

The worst root-gate enable at SS, on the lclk core gate in func, starts at the lclk reset synchronizer on the always-on branch and passes its test-mode bypass:

::

    Startpoint: u_lrst_sync.stage[1]$_DFF_P_ (clocked by lclk)
    Endpoint: u_occ_l.u_core_gate.u_icg (rising clock gating-check end-point clocked by lclk)
    Path Group: clock_gating
     Delay   Time   Description
      17.4   42.4 ^ lclk_port_buffer/Y (BUFx12f_ASAP7_75t_SL)
           ...      (three trunk buffers, always-on gate and mux, three tree levels)
       1.4  272.9 ^ u_lrst_sync.stage[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      64.0  336.9 v u_lrst_sync.stage[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           ...      (INV, bypass AO22, three buffers, AND4, INV)
      33.0  743.1 v _054138_/Y (AND2x2_ASAP7_75t_R)
       0.3  743.5 v u_occ_l.u_core_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
       6.2  983.5 ^ u_occ_l.u_core_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
     -28.0  955.5   clock uncertainty
       6.1  961.6   clock reconvergence pessimism
     -30.5  931.2   library setup time
             187.7   slack (MET)

Not covered
-----------

The sessions take the sign-off command's extracted parasitics and extract none of their own. No crosstalk analysis was run. The SRAM paths rest on typical views at every corner, as above. The table step checks the worst slacks alone, so a group row or a type figure that drifts from the sign-off report does not fail it. The rows were compared once, for run 015 on layout run 014 (Summary), and not again for run 019. The ring's register setup rows and the read mux's setup figures could not be compared.
