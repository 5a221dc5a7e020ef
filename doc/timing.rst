Goral-SRA timing
================

Goral-SRA is timed in its three modes at the SS, TT and FF corners. In func, lclk (941 ps), eclk (1,250 ps) and rclk (10 ns) run the design. In shift every register is on tclk, and in capture each OCC passes launch and capture pulses of its own functional clock while the rclk domain sits on tclk. Layout run 024 meets setup and hold in every mode at every corner. The least setup slack is 81.0 ps (a register path in up_cdc, from sent_length into known_cpld, at SS in func and capture) and the least hold slack 13.5 ps (a scan link between two of dispatch's next_header registers, at FF in every mode).

All figures are in ps and come from run 024, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 972ac2e, which built layout run 024 with the read table (Goral-SRA plan, Read table). In that run the sign-off command passed its slack, clock, electrical, corner and constraint checks. Its only failure was the comparison of the hand-off views in the checkout, which were still those of layout run 022 (Hand-off views). After detailed routing the flow extracts the block and puts one hold cell in front of each end with less than 15 ps of hold at the fast corner, 109 cells in this layout (Goral-SRA plan, Cell count).

How the figures are made
------------------------

``make timing-report`` runs one OpenSTA session (in OpenROAD) for each mode and corner and writes the tables below. ``make timing-update`` copies them into doc/timing_tables.rst, which this document includes. The tables here come from the timing report step of run 024, on that run's layout and with the parasitics that the sign-off command extracted in it. The nine sessions ran three at a time (TIMING_JOBS) beside the other own checks and took 183 to 225 s each.

Each session reads:

* the Liberty of its corner alone, for the R, L and SL cells (SEQ, INVBUF, SIMPLE, AO and OA), and the two SRAM views,
* the routed DEF with the kit's LEF (the routed database is written in a newer OpenDB schema than the installed OpenROAD reads),
* the SPEF that the sign-off command extracted at that corner,
* the mode's constraints (constraints/func.sdc, shift.sdc or capture.sdc).

The SRAM views are typical only, so every path through an SRAM is an estimate at SS and FF. The constraints derate the SRAM cells by 10% instead of the 5% of every other cell for that reason. Clocks are propagated, and the timer runs with on-chip variation, clock reconvergence pessimism removal, and recovery, removal and clock gating checks.

The port budgets count from the mean clock arrival at the registers, which the constraints measure while they are read. The SPEF is therefore read before the constraints, and once more after them, because the timer keeps the port nets' reduced models from that measurement and would miss the port loads that the constraints set afterwards.

OpenSTA drops the unconditional rising arc of an ICGx cell whose ENA or SE the mode holds at 1, so the registers behind it get no rising edge and their paths drop out of the report. This hits the always-on branch gates in func, the tclk gates in shift and, through scan_en, all 304 leaf gates in shift. Every gate's ENA and SE are therefore set to don't-care before the constraints are read, so that each gate times as open while the constraints measure the clock arrivals. The gates that the mode holds closed are the exception. The make include flow/timing.mk names them for each mode (the functional root gates in shift, the tclk gates in func and capture), and their ENA and SE are set to 0 before the constraints are read, so the mean arrival is taken over the same registers as at sign-off. After the constraints, the session finds the gates whose ENA and SE the mode's constants hold at 0, sets both pins to 0 again and fails unless these are exactly the named gates. Left unknown, a closed gate's output would make the timer use other conditional arcs of the branch mux that it feeds. The sessions of run 024 count 35,732 setup endpoints in func, 35,806 in shift and 35,743 in capture, and their sum is the 107,281 timed endpoints of the sign-off report.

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

The table step compares the worst slacks alone. For run 024 we also compared every path behind the tables with the sign-off report, which gives the worst slack of every endpoint with its startpoint, and a second slack and startpoint for the endpoints that a crossing from another clock also reaches. A figure can be checked that way wherever the startpoint of its worst path is listed for its endpoint. That holds for every group row in every mode and corner, setup and hold, except the register setup rows of the ring's clock (rclk in func, tclk in shift and capture). Their worst path, from u_ring_node.access_state[1] to u_ring_node.ring_out_data[1] (ring_out_data[3] at FF), ends at a register whose worst path at sign-off starts elsewhere, at the lclk crossing from u_ring_node.event_entry_l in func and capture and at the port ring_in_data[44] in shift, so the sign-off report does not give it. The other 108 rows with a path agree within 0.1 ps, and so do all 36 figures of the root-gate table. Of the 102 figures of the type table that have a path, 90 could be checked in the same way and agree within 0.1 ps. The other 12 are the setup figures of the read mux in every mode and corner and of the timer array at FF in every mode, whose endpoints are reached with less slack from registers outside the type (Worst paths, below).

Functional mode
---------------

tclk is held low in func and is no clock, so its row is empty.

.. include:: timing_tables.rst
   :start-after: .. func start
   :end-before: .. func end

Scan shift
----------

Every register is on tclk. lclk and eclk reach only the OCC pulse registers, which sit ahead of the gates on the raw clocks. The worst setup is the lrst_n bypass into the lclk domain under its 941 ps bound (190.2 ps at SS, into u_tx_buffer.rd_end[1]).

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

The worst setup path of func at SS is a register path on lclk and of none of the types. When an emulator read has left up_cdc whole, the lclk side adds the completion data credits of its length (sent_length) to its count of those credits (known_cpld), which takes 23 cells from the length register to the counter:

::

    Startpoint: u_up_cdc.sent_length[0]$_DFFE_PP_ (clocked by lclk)
    Endpoint: u_up_cdc.known_cpld[11]$_SDFFE_PP0P_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      28.1   69.5 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, four tree levels, leaf gate and its buffer)
       2.5  299.4 ^ u_up_cdc.sent_length[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      63.1  362.6 v u_up_cdc.sent_length[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      40.7  403.3 v _062567_/Y (AND2x2_ASAP7_75t_L)
           ...      (21 cells: OR, NAND, AND, inverters, AO32, OA21, MAJ, XOR)
      44.3 1076.3 v _077465_/Y (AO332x1_ASAP7_75t_L)
       0.0 1076.3 v u_up_cdc.known_cpld[11]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
      24.4 1000.8 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, five tree levels)
       3.5 1173.5 ^ u_up_cdc.known_cpld[11]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
     -28.0 1145.5   clock uncertainty
      27.2 1172.7   clock reconvergence pessimism
     -15.4 1157.3   library setup time
              81.0   slack (MET)

The same counter is the endpoint of the worst crossing (135.1 ps), from the eclk total taken_cpld under the 941 ps bound. The worst setup path of capture at SS is the same register path with the same slack (81.0 ps), because capture times lclk at its own period through the same gates and trees. At TT and FF the worst setup in func and capture is an input path (251.1 and 313.7 ps), and at SS that path follows at 138.2 ps. tx_tready goes straight to the enables of tx_out's output registers, because a registered ready would cost a beat after every stall, so it is buffered out to all of them. Its 380 ps budget counts from the late lclk arrival at the reference register (u_rx_front.beat_data[126], 281.3 ps at SS).

The worst hold path at FF is the same scan link in all three modes (13.5 ps), on lclk in func and capture and on tclk in shift. It is of none of the types. dispatch's next_header[98] drives the scan input of next_header[73] directly, and the capturing register hangs below another leaf gate, so its edge arrives 31.1 ps later. The end was not among those under 15 ps that the step after detailed routing found (Goral-SRA plan, Cell count):

::

    Startpoint: u_dispatch.next_header[98]$_DFFE_PP_ (clocked by lclk)
    Endpoint: u_dispatch.next_header[73]$_DFFE_PP_ (clocked by lclk)
    Path Group: lclk
     Delay   Time   Description
      18.2   39.9 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, four tree levels, leaf gate and its buffer)
       2.1  155.6 ^ u_dispatch.next_header[98]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      46.0  201.5 v u_dispatch.next_header[98]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       0.1  201.7 v u_dispatch.next_header[73]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
      21.1   46.1 ^ u_occ_l.u_core_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
           ...      (core mux, four tree levels, leaf gate and its buffer)
       2.0  186.7 ^ u_dispatch.next_header[73]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  194.7   clock uncertainty
     -10.3  184.4   clock reconvergence pessimism
       3.9  188.2   library hold time
              13.5   slack (MET)

The input ports come to 14.7 ps of hold at FF in func and capture and 15.1 ps in shift, both from rx_tdata[192] into rx_front's beat register.

The worst path of each type that the specification lists as a risk:

.. include:: timing_tables.rst
   :start-after: .. path types start
   :end-before: .. path types end

Each type is selected by its launching registers: the read mux from ds_held and the data SRAMs of ingress_store (worst: ds_held to dispatch's dn_wr_data), the credit counter loop from credit_ctl's free counters (worst: the free_pd update), and the timer array from np_tracker's age_q, group_tick_q, group_window_q and group_warn_q (worst: the age count of an entry, from age_q[0][2] into age_q[0][10]). The root-gate enable ends at a root gate's ENA, and the port paths start at an input or end at an output. The hold figures of the first three types are scan links from their own registers, at the scan input. Of the three logic types the timer array's age count comes closest to the worst path, at 171.1 ps.

A path that starts outside a type's registers is not counted, even where it ends at the same register. The sign-off report shows two such paths with less slack than the type's own. dispatch's read column (q_col), which selects the macros behind the read mux, reaches dn_wr_data[235] with 121.5 ps at SS in func and capture, against the read mux's 216.1 ps. At FF in func and capture np_tracker's spare_valid_q reaches age_q[4][0] with 529.1 ps, against the timer array's 543.0 ps.

Root gates
----------

The root gates are the ICG cells whose clock pin is reached from a clock port through buffers alone: the core, always-on and tclk gates of each OCC. The enable's budget is derived in the plan (Goral-SRA plan, Clocks, Root-gate enable). In func the always-on gates are held open by test_mode, in shift scan_en holds every root gate enable, and the tclk gates' enable is scan_en itself, so those have no check. In capture the reset ports bypass their synchronizers and reach core_en through wake_ctl under their 941 ps bound, and erst_n sets the eclk core gate's worst setup at TT and FF (690.7 and 750.4 ps). At SS a register path from the ring's eclk request synchronizer (u_ring_node.u_e_req_sync) sets it, in capture as in func (473.6 ps).

.. include:: timing_tables.rst
   :start-after: .. root gates start
   :end-before: .. root gates end

The budget of the worst setup path from a register, with the latest launch into the same enable. Launch is the late clock arrival at the launching register and capture the early arrival at the gate's clock pin. The enable has "launch less capture" less of the cycle than a register path whose clock arrivals are equal.

.. include:: timing_tables.rst
   :start-after: .. root gate budget start
   :end-before: .. root gate budget end

The worst root-gate enable at SS, on the lclk core gate, is the same path in func and capture. It starts at the ring's request synchronizer into lclk, which sits on the always-on branch, and the synchronizer's own output takes 137.1 ps:

::

    Startpoint: u_ring_node.u_l_req_sync.stage[1]$_SDFF_PP0_ (clocked by lclk)
    Endpoint: u_occ_l.u_core_gate.u_icg (rising clock gating-check end-point clocked by lclk)
    Path Group: clock_gating
     Delay   Time   Description
      16.8   41.4 ^ lclk_port_buffer/Y (BUFx12f_ASAP7_75t_SL)
           ...      (five trunk buffers, always-on gate and mux, two tree levels)
       7.1  271.8 ^ u_ring_node.u_l_req_sync.stage[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     137.1  408.9 ^ u_ring_node.u_l_req_sync.stage[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
           ...      (INV, XOR2, INV, AND5, AND4, INV)
      32.7  711.0 v _059554_/Y (AND2x2_ASAP7_75t_R)
       0.4  711.4 v u_occ_l.u_core_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
       7.2  983.6 ^ u_occ_l.u_core_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
     -28.0  955.6   clock uncertainty
       6.0  961.5   clock reconvergence pessimism
     -30.7  930.8   library setup time
             219.4   slack (MET)

Not covered
-----------

The sessions take the sign-off command's extracted parasitics and extract none of their own. No crosstalk analysis was run. The SRAM paths rest on typical views at every corner, as above. The table step checks the worst slacks alone, so a group row or a type figure that drifts from the sign-off report does not fail it. The rows and figures were compared with the sign-off report of run 024 once, outside the table step (Summary). The ring's register setup rows, the read mux's setup figures and the timer array's setup figures at FF could not be compared.
