Goral-SRA timing
================

Goral-SRA is timed in its three modes at the SS, TT and FF corners. In func, lclk (941 ps), eclk (1,250 ps) and rclk (10 ns) run the design. In shift every register is on tclk, and in capture each OCC passes launch and capture pulses of its own functional clock while the rclk domain sits on tclk. Layout run 026 meets setup and hold in every mode at every corner, with no violating endpoint. The least setup slack is 106.3 ps (a register path in np_tracker, from state_q into spare_q, at SS in func and capture) and the least hold slack 12.6 ps (an input path, from rx_tdata[242] into rx_front's beat register, at FF in shift). In func and capture the least hold slack is 13.0 ps at FF, on a scan link from dn_cdc into ingress_store.

All figures are in ps and come from run 026, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit b8700db, which built layout run 026 with the mended transmit buffer, whose descriptors hold each request's key and Length (Goral-SRA plan, Transmit path). In that run the sign-off command gave SIGNOFF PASS, with its slack, clock, electrical, corner, constraint and exception checks and the comparison of the hand-off views among the passes. It timed 110,587 endpoints and counted 31 exceptions, which cover 11,310 endpoints. After detailed routing the flow extracts the block and puts one hold cell in front of each end with less than 15 ps of hold at the fast corner, 83 cells in this layout (Goral-SRA plan, Cell count).

How the figures are made
------------------------

``make timing-report`` runs one OpenSTA session (in OpenROAD) for each mode and corner and writes the tables below. ``make timing-update`` copies them into doc/timing_tables.rst, which this document includes. The tables here come from the timing report step of run 026, on that run's layout and with the parasitics that the sign-off command extracted in it. The nine sessions ran three at a time (TIMING_JOBS) beside the other own checks and took 210 to 251 s each.

Each session reads:

* the Liberty of its corner alone, for the R, L and SL cells (SEQ, INVBUF, SIMPLE, AO and OA), and the two SRAM views,
* the routed DEF with the kit's LEF (the routed database is written in a newer OpenDB schema than the installed OpenROAD reads),
* the SPEF that the sign-off command extracted at that corner,
* the mode's constraints (constraints/func.sdc, shift.sdc or capture.sdc).

The SRAM views are typical only, so every path through an SRAM is an estimate at SS and FF. The constraints derate the SRAM cells by 10% instead of the 5% of every other cell for that reason. Clocks are propagated, and the timer runs with on-chip variation, clock reconvergence pessimism removal, and recovery, removal and clock gating checks.

The port budgets count from the mean clock arrival at the registers, which the constraints measure while they are read. The SPEF is therefore read before the constraints, and once more after them, because the timer keeps the port nets' reduced models from that measurement and would miss the port loads that the constraints set afterwards.

OpenSTA drops the unconditional rising arc of an ICGx cell whose ENA or SE the mode holds at 1, so the registers behind it get no rising edge and their paths drop out of the report. This hits the always-on branch gates in func, the tclk gates in shift and, through scan_en, all 334 leaf gates in shift. Every gate's ENA and SE are therefore set to don't-care before the constraints are read, so that each gate times as open while the constraints measure the clock arrivals. The gates that the mode holds closed are the exception. The make include flow/timing.mk names them for each mode (the functional root gates in shift, the tclk gates in func and capture), and their ENA and SE are set to 0 before the constraints are read, so the mean arrival is taken over the same registers as at sign-off. After the constraints, the session finds the gates whose ENA and SE the mode's constants hold at 0, sets both pins to 0 again and fails unless these are exactly the named gates. Left unknown, a closed gate's output would make the timer use other conditional arcs of the branch mux that it feeds. The sessions of run 026 count 36,834 setup endpoints in func, 36,908 in shift and 36,845 in capture, and their sum is the 110,587 timed endpoints of the sign-off report.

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

Every worst slack equals the sign-off command's to the 0.1 ps of the table.

The table step compares the worst slacks alone. For run 026 we also compared every path behind the tables with the sign-off report, which gives the worst slack of every endpoint with its startpoint, and a second slack and startpoint for the endpoints that a crossing from another clock also reaches. A figure can be checked that way wherever the startpoint of its worst path is listed for its endpoint. That holds for every group row in every mode and corner, setup and hold, except eight register setup rows of the ring's clock (rclk in func, tclk in capture, and tclk in shift at SS and TT). Their worst path, from u_ring_node.access_state[0] to u_ring_node.req_data[15] (ring_out_data[1] at FF), ends at a register whose worst path at sign-off starts elsewhere, so the sign-off report does not give it. In func and capture that start is an lclk crossing (from u_ring_node.l_rdata[15], or event_entry_l[1] at FF), and in shift the port ring_in_data[47]. The other 109 rows with a path agree within 0.1 ps, and so do all 36 figures of the root-gate table. Of the 102 figures of the type table that have a path, 96 could be checked in the same way and agree within 0.1 ps. The other 6 are the setup figures of the read mux in func and capture at every corner, whose endpoints are reached with less slack from a register outside the type (Worst paths, below).

Functional mode
---------------

tclk is held low in func and is no clock, so its row is empty.

.. include:: timing_tables.rst
   :start-after: .. func start
   :end-before: .. func end

Scan shift
----------

Every register is on tclk. lclk and eclk reach only the OCC pulse registers, which sit ahead of the gates on the raw clocks. The worst setup is the lrst_n bypass into the lclk domain under its 941 ps bound (265.3 ps at SS, into u_tx_buffer.rd_end[3]). The worst hold of the block is an input path in this mode (Worst paths).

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

The worst setup path of func at SS is a register path on lclk and of none of the types. np_tracker keeps a spare entry ready for the next allocation (spare_q), the lowest free entry that owes no event, or the lowest free entry if every free one owes an event. Each entry's state goes through a lowest-one search over the 32 entries and an encoder into the spare's index, which takes 17 cells from the state register of entry 1 to bit 2 of the index:

::

    Startpoint: u_np_tracker.state_q[1][1]$_SDFFE_PP0P_ (clocked by lclk)
    Endpoint: u_np_tracker.spare_q[2]$_SDFFE_PP0P_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      29.0   70.5 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, six tree levels)
       1.4  284.7 ^ u_np_tracker.state_q[1][1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
      82.9  367.6 ^ u_np_tracker.state_q[1][1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
      63.7  431.3 ^ _072077_/Y (AND2x2_ASAP7_75t_R)
           ...      (15 cells: AND, AOI21, OA21, AO33, OR)
      50.8 1061.8 v _092674_/Y (AO32x1_ASAP7_75t_R)
       0.0 1061.8 v u_np_tracker.spare_q[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
      25.1 1001.7 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, six tree levels)
       1.8 1187.3 ^ u_np_tracker.spare_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     -28.0 1159.3   clock uncertainty
      21.6 1180.9   clock reconvergence pessimism
     -12.8 1168.1   library setup time
             106.3   slack (MET)

The worst setup path of capture at SS is the same register path with the same slack (106.3 ps), because capture times lclk at its own period through the same gates and trees. At TT and FF the worst setup in func and capture is an input path (239.3 and 307.2 ps), and at SS that path follows at 109.4 ps. tx_tready goes straight to the enables of tx_out's output registers, because a registered ready would cost a beat after every stall, so it is buffered out to all of them. Its 380 ps budget counts from the late lclk arrival at the reference register (u_np_tracker.seq_q[15][12], 290.6 ps at SS). The worst crossing at SS (163.8 ps) runs from the ring node's rclk request address (req_address) into its lclk read data (l_rdata) under the 941 ps bound. At TT and FF it is the eclk total taken_cpld into up_cdc's known_cpld (409.7 and 529.9 ps).

The worst hold path of func and capture at FF is a scan link on lclk (13.0 ps), and it is of none of the types. dn_cdc's words[0][206] drives the scan input of ingress_store's ds_held[0][59] directly, and the capturing register hangs below another leaf gate, so its edge arrives 27.4 ps later (func at FF):

::

    Startpoint: u_dn_cdc.words[0][206]$_DFFE_PP_ (clocked by lclk)
    Endpoint: u_ingress_store.ds_held[0][59]$_DFFE_PP_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      18.8   40.6 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, four tree levels, leaf gate and its buffer)
       3.5  157.7 ^ u_dn_cdc.words[0][206]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      41.9  199.6 v u_dn_cdc.words[0][206]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       0.4  200.0 v u_ingress_store.ds_held[0][59]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
      21.9   47.0 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, four tree levels, leaf gate and its buffer)
       7.4  185.1 ^ u_ingress_store.ds_held[0][59]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  193.1   clock uncertainty
     -13.4  179.7   clock reconvergence pessimism
       7.3  187.0   library hold time
              13.0   slack (MET)

In shift the same link, on tclk, is the worst register path at FF, with the same slack, but the worst hold of the block is an input path in that mode (12.6 ps at FF), from rx_tdata[242] into rx_front's beat register. The input's hold budget counts from the early tclk arrival at the reference register (u_read_table.left_h[9][4], 190.3 ps at FF), which sits on the core branch. The port registers sit on the always-on branch, which in shift the tclk gate feeds through four buffers of its own, so the capturing edge arrives 31.8 ps after the reference's. The data takes 60.0 ps through the port buffer (a hold cell), the enable mux and a second hold cell. Neither this end nor the scan link's was among the 83 that the step after detailed routing found (Goral-SRA plan, Cell count):

::

    Startpoint: rx_tdata[242] (input port clocked by tclk)
    Endpoint: u_rx_front.beat_data[242]$_DFFE_PP_ (clocked by tclk)
    Path Group: input_ports
     Delay   Time   Description
       9.2   71.9 ^ u_occ_l.u_tclk_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, six tree levels)
       2.6  190.3 ^ u_read_table.left_h[9][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.0  190.3 v input external delay
       7.2  197.4 v rx_tdata[242] (in)
      22.6  220.0 v input563/Y (HB1xp67_ASAP7_75t_R)
      17.4  237.5 v _070348_/Y (AO32x1_ASAP7_75t_R)
      12.8  250.3 v hold20866/Y (HB1xp67_ASAP7_75t_R)
       0.0  250.3 v u_rx_front.beat_data[242]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      10.5   81.9 ^ u_occ_l.u_tclk_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (four buffers, always-on mux, three tree levels)
       2.4  222.1 ^ u_rx_front.beat_data[242]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  230.1   clock uncertainty
       0.0  230.1   clock reconvergence pessimism
       7.7  237.8   library hold time
              12.6   slack (MET)

The input ports come to 19.4 ps of hold at FF in func, from emu_up_tdata[81] into up_link's port register, and to 13.7 ps in capture, where the ring ports are on tclk, from ring_in_data[33] into the ring node's req_address[1].

The worst path of each type that the specification lists as a risk:

.. include:: timing_tables.rst
   :start-after: .. path types start
   :end-before: .. path types end

Each type is selected by its launching registers: the read mux from ds_held and the data SRAMs of ingress_store (worst: ds_held to dispatch's dn_wr_data), the credit counter loop from credit_ctl's free counters (worst: the free_pd update), and the timer array from np_tracker's age_q, group_tick_q, group_window_q and group_warn_q (worst: the age count of an entry, from age_q[6][0] into age_q[6][10]). The root-gate enable ends at a root gate's ENA, and the port paths start at an input or end at an output. The hold figures of the first three types are scan links from their own registers, at the scan input. Of the three logic types the timer array's age count comes closest to the worst path, at 177.7 ps.

A path that starts outside a type's registers is not counted, even where it ends at the same register. The sign-off report shows one such path with less slack than the type's own. dispatch's read column (q_col), which selects the macros behind the read mux, reaches dn_wr_data[193] with 151.2 ps at SS in func and capture, against the read mux's 283.0 ps. It does the same at TT (381.4 against 494.6 ps) and at FF, where the read mux's worst endpoint is dn_wr_data[221] (511.4 against 612.3 ps).

Root gates
----------

The root gates are the ICG cells whose clock pin is reached from a clock port through buffers alone: the core, always-on and tclk gates of each OCC. The enable's budget is derived in the plan (Goral-SRA plan, Clocks, Root-gate enable). In func the always-on gates are held open by test_mode, in shift scan_en holds every root gate enable, and the tclk gates' enable is scan_en itself, so those have no check. In capture the reset ports bypass their synchronizers and reach core_en through wake_ctl under their 941 ps bound, and erst_n sets the eclk core gate's worst setup at TT and FF (646.3 and 720.4 ps). At SS a register path from the ring node's eclk acknowledge (u_ring_node.e_ack_e) sets it, in capture as in func (511.0 ps).

.. include:: timing_tables.rst
   :start-after: .. root gates start
   :end-before: .. root gates end

The budget of the worst setup path from a register, with the latest launch into the same enable. Launch is the late clock arrival at the launching register and capture the early arrival at the gate's clock pin. The enable has "launch less capture" less of the cycle than a register path whose clock arrivals are equal.

.. include:: timing_tables.rst
   :start-after: .. root gate budget start
   :end-before: .. root gate budget end

The worst root-gate enable at SS, on the lclk core gate, is the same path in func and capture. It starts at rx_front's wake register (rx_wake), which sits on the always-on branch. The register's own output takes 85.7 ps, and two slew buffers carry it to the wake logic in front of the gate:

::

    Startpoint: u_rx_front.rx_wake$_SDFF_PP0_ (clocked by lclk)
    Endpoint: u_occ_l.u_core_gate.u_icg (rising clock gating-check end-point clocked by lclk)
    Path Group: clock_gating
     Delay   Time   Description
      17.0   41.6 ^ lclk_port_buffer/Y (BUFx12f_ASAP7_75t_SL)
           ...      (three trunk buffers, always-on gate and mux, three tree levels)
       2.2  284.6 ^ u_rx_front.rx_wake$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      85.7  370.3 ^ u_rx_front.rx_wake$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
           ...      (two inverters, two slew buffers, AND5, AND4, INV)
      29.9  718.6 v _087035_/Y (AND2x2_ASAP7_75t_R)
       0.1  718.7 v u_occ_l.u_core_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
       7.7  984.3 ^ u_occ_l.u_core_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
     -28.0  956.3   clock uncertainty
       6.0  962.3   clock reconvergence pessimism
     -29.4  932.8   library setup time
             214.1   slack (MET)

Not covered
-----------

The sessions take the sign-off command's extracted parasitics and extract none of their own. No crosstalk analysis was run. The SRAM paths rest on typical views at every corner, as above. The table step checks the worst slacks alone, so a group row or a type figure that drifts from the sign-off report does not fail it. The rows and figures were compared with the sign-off report of run 026 once, outside the table step (Summary). Eight of the ring's register setup rows and the read mux's setup figures in func and capture could not be compared.
