Goral-SRA timing
================

Goral-SRA is timed in its three modes at the SS, TT and FF corners. In func, lclk (941 ps), eclk (1,250 ps) and rclk (10 ns) run the design. In shift every register is on tclk, and in capture each OCC passes launch and capture pulses of its own functional clock while the rclk domain sits on tclk. The signed-off layout meets setup and hold in every mode at every corner. The least setup slack is 102.9 ps (a register path in credit_ctl at SS, in func and capture) and the least hold slack 8.9 ps (a scan link in shift at FF).

All figures are in ps and come from layout run 011, which run 011 built from a clean checkout of commit dd61136 (the flow of commit e0f11ca) and the sign-off command judged SIGNOFF PASS (run record "Hold repair with delay cells, and the timing report's tclk reference"). It differs from layout run 008 of release 1.1 only in the hold repair, which now uses the kit's hold delay cells. Run 012 built the same layout from a clean checkout of commit e669dae, and its routed DEF has the same SHA-256 as run 011's (b3487f38...).

How the figures are made
------------------------

``make timing-report`` runs one OpenSTA session (in OpenROAD) for each mode and corner and writes the tables below. ``make timing-update`` copies them into doc/timing_tables.rst, which this document includes. The tables here come from the timing report step of commit e669dae, run on run 011's layout with the parasitics that the sign-off command extracted in run 011. The nine sessions ran side by side and took 225 to 260 s each.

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

Summary
-------

The worst setup and hold of each mode and corner, against the figures of the sign-off report, and the number of endpoints timed for setup and for hold.

.. include:: timing_tables.rst
   :start-after: .. summary start
   :end-before: .. summary end

Every worst slack agrees with the sign-off command's within 0.1 ps, and every session takes the sign-off command's reference registers for the port budgets. This was not so in run 011's own timing report, whose worst hold in shift at TT read 18.8 ps (the input path from scan_in[4] to u_dn_link.upper[73]) against the sign-off command's 21.0 ps. That session had every clock gate open while the constraints measured the mean tclk arrival, the functional root gates that shift holds closed included. The mean moved, and u_dn_cdc.words[0][256] became the tclk reference instead of the sign-off command's u_np_tracker.age_q[20][1]. The report now holds the mode's closed gates closed while the constraints measure (above).

The table step compares the worst slacks alone. We also compared the group rows against the sign-off report of run 011, which gives the worst slack of every endpoint with its startpoint. A row can be checked that way wherever its worst path is also the worst path into its endpoint. That holds for every row in every mode and corner, setup and hold, except the register setup rows of the ring's clock (rclk in func, tclk in shift and capture). Their worst path, from u_ring_node.access_state[0] to u_ring_node.ring_out_data[45], ends at a register whose worst path at sign-off comes from the ring_in_data[47] port, so the sign-off report does not give it. Every row that could be checked agrees within 0.1 ps, and so does every figure of the root-gate table. Of the 102 figures of the type table that have a path, 87 could be checked in the same way and agree within 0.1 ps. The other 15 are the setup figures of the read mux in func and capture and of the credit counter loop in every mode, whose endpoints are reached with less slack from registers outside the type (Worst paths, below).

Functional mode
---------------

tclk is held low in func and is no clock, so its row is empty.

.. include:: timing_tables.rst
   :start-after: .. func start
   :end-before: .. func end

Scan shift
----------

Every register is on tclk. lclk and eclk reach only the OCC pulse registers, which sit ahead of the gates on the raw clocks. The worst setup is the lrst_n bypass into the lclk domain under its 941 ps bound (269.1 ps at SS, into u_rx_front.rx_wake).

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

The worst setup path of func at SS is of none of the types below. It is the posted data release backlog in credit_ctl (pd_backlog), which collects the credits of dropped and cut TLPs and passes them to fc_pd_inc at up to 32 a cycle. Its update, the remaining backlog plus the new credits, is a 10-bit add through 21 cells. The free counter loop of the same unit has 222.8 ps. Launch and capture share the tree down to its last buffer, so clock reconvergence pessimism removal gives back 37.3 ps:

::

    Startpoint: u_credit_ctl.pd_backlog[5]$_SDFF_PP0_ (clocked by lclk)
    Endpoint: u_credit_ctl.pd_backlog[9]$_SDFF_PP0_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      27.7   69.2 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux and six tree levels)
       2.2  295.8 ^ u_credit_ctl.pd_backlog[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     109.7  405.5 ^ u_credit_ctl.pd_backlog[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
           ...      (AND3, AND3, NOR2, AND2, INV, MAJ, MAJ and 13 more)
      27.9 1072.1 ^ _054371_/Y (AND2x2_ASAP7_75t_R)
       0.0 1072.2 ^ u_credit_ctl.pd_backlog[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
       0.9 1190.5 ^ u_credit_ctl.pd_backlog[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     -28.0 1162.5   clock uncertainty
      37.3 1199.7   clock reconvergence pessimism
     -24.7 1175.0   library setup time
             102.9   slack (MET)

The worst setup path of capture at SS is the same path with the same slack (102.9 ps), because capture times lclk at its own period through the same gates and trees. At TT and FF the worst setup in func and capture is the input port path from tx_tready into tx_out's output registers (242.9 and 303.3 ps).

The worst hold paths at FF are scan links, of none of the types. In func and capture it is a link in tx_out's skid registers (9.9 ps), checked on lclk at the scan input although scan_en is low. The launching register hangs below a leaf gate and the capturing one directly below the core tree, whose edge arrives 32.2 ps later:

::

    Startpoint: u_tx_out.skid[1][262]$_DFFE_PP_ (clocked by lclk)
    Endpoint: u_tx_out.skid_tail[0]$_SDFFE_PP0P_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      19.6  127.6 ^ clockgate$_149/GCLK (ICGx1_ASAP7_75t_R)
           ...      (two buffers)
       1.1  159.5 ^ u_tx_out.skid[1][262]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      39.7  199.2 v u_tx_out.skid[1][262]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       0.2  199.4 v u_tx_out.skid_tail[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
      21.7  187.7 ^ clkbuf_leaf_70__017156_/Y (BUFx6f_ASAP7_75t_SL)
       4.0  191.7 ^ u_tx_out.skid_tail[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  199.7   clock uncertainty
     -17.5  182.2   clock reconvergence pessimism
       7.3  189.5   library hold time
               9.9   slack (MET)

In shift the worst hold (8.9 ps) runs from up_link's port register for emu_up_tdata, on eclk's always-on branch, into a register on the eclk core branch, both on tclk through the two branch muxes. The capturing edge arrives 40.4 ps later, and the link holds one hold delay cell:

::

    Startpoint: u_up_link.port_beat[1][173]$_DFFE_PP_ (clocked by tclk)
    Endpoint: u_up_link.check_data[127]$_DFFE_PP_ (clocked by tclk)
    Path Group: tclk
     Delay   Time   Description
      13.4  109.5 ^ u_occ_e.u_on_mux.u_ao22/Y (AO22x2_ASAP7_75t_SL)
           ...      (buffer, leaf gate, buffer)
       4.9  171.3 ^ u_up_link.port_beat[1][173]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      39.0  210.3 v u_up_link.port_beat[1][173]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      16.1  226.4 v hold7856/Y (HB1xp67_ASAP7_75t_R)
       0.0  226.4 v u_up_link.check_data[127]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
      19.3  114.2 ^ u_occ_e.u_core_mux.u_ao22/Y (AO22x2_ASAP7_75t_SL)
           ...      (four buffers)
       1.6  211.7 ^ u_up_link.check_data[127]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  219.7   clock uncertainty
     -11.5  208.1   clock reconvergence pessimism
       9.4  217.6   library hold time
               8.9   slack (MET)

The worst path of each type that the specification lists as a risk:

.. include:: timing_tables.rst
   :start-after: .. path types start
   :end-before: .. path types end

Each type is selected by its launching registers: the read mux from ds_held and the data SRAMs of ingress_store (worst: ds_held to dispatch's dn_wr_data), the credit counter loop from credit_ctl's free counters (worst: the free_pd update), and the timer array from np_tracker's age_q, group_tick_q, group_window_q and group_warn_q (worst: the age_q increment). The root-gate enable ends at a root gate's ENA, and the port paths start at an input or end at an output. The hold figures of the first three types are scan links from their own registers, at the scan input. Of the three logic types the timer array's increment comes closest to the worst path, at 152.4 ps.

A path that starts outside a type's registers is not counted, even where it ends at the same register. In func and capture at SS the sign-off report shows two such paths with less slack than the type's own. The read mux's macro select in dispatch (macro_a) reaches dn_wr_data[22] with 181.6 ps, and the prepared difference of the credit counter loop (diff_pd) reaches free_pd[9] with 221.2 ps.

Root gates
----------

The root gates are the ICG cells whose clock pin is reached from a clock port through buffers alone: the core, always-on and tclk gates of each OCC. The enable's budget is derived in the plan (Goral-SRA plan, Clocks, Root-gate enable). In func the always-on gates are held open by test_mode, in shift scan_en holds every root gate enable, and the tclk gates' enable is scan_en itself, so those have no check. In capture the reset ports bypass their synchronizers and reach core_en through wake_ctl under their 941 ps bound, and erst_n sets the eclk core gate's worst setup at TT and FF. At SS a register path from the ring's eclk request synchronizer is 5.9 ps worse (510.4 against 516.3 ps).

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
      16.9   41.5 ^ lclk_port_buffer/Y (BUFx12f_ASAP7_75t_SL)
           ...      (five trunk buffers, always-on gate and mux, three tree levels)
       5.1  301.7 ^ u_rx_front.rx_wake$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      95.0  396.7 ^ u_rx_front.rx_wake$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
           ...      (INV, INV, BUF, AND5, AND4, INV)
      36.1  726.3 v _054138_/Y (AND2x2_ASAP7_75t_R)
       0.7  727.0 v u_occ_l.u_core_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
       6.8  983.3 ^ u_occ_l.u_core_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
     -28.0  955.3   clock uncertainty
       6.0  961.3   clock reconvergence pessimism
     -31.3  930.0   library setup time
             203.0   slack (MET)

Not covered
-----------

The sessions take the sign-off command's extracted parasitics and extract none of their own. No crosstalk analysis was run. The SRAM paths rest on typical views at every corner, as above. The table step checks the worst slacks alone, so a group row or a type figure that drifts from the sign-off report does not fail it. The rows were compared once, for run 011 (Summary), and the ring's register setup rows could not be compared.
