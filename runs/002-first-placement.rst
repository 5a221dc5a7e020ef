First placement
===============

The full design went through floorplan, scan insertion, pin placement and
placement seven times while the outline and settings were fixed. Timing is at
the slow corner with 5% derates, 10% on the SRAMs, the uncertainties of the
specification, ideal clocks and placement parasitics.

=====================================================  =========  =========  ===========  ======
Change                                                 lclk WNS   eclk WNS   lclk TNS     Cells
=====================================================  =========  =========  ===========  ======
Outline of the plan (157.5 x 236.3 um)                 -38.4 ps   220.0 ps   -95.4 ps     54,636
Outline from the measured area                         -899.6 ps  191.5 ps   -68,388 ps   54,739
FAx1 barred in synthesis                               -324.2 ps  262.0 ps   -9,264 ps    55,183
Setup repair on the global placement                   -392.7 ps  260.3 ps   -21,694 ps   55,202
Density caps on the pin channels removed               +106.1 ps  240.4 ps   0            55,186
Scan outputs gated by scan_en, new np_tracker          +78.8 ps   232.5 ps   0            55,019
OCCs at the centre of their registers                  +81.6 ps   229.9 ps   0            55,062
=====================================================  =========  =========  ===========  ======

The second run lost 900 ps in tx_buffer's out_count counter:

::

     2   10.8  342.4  401.0 1069.2 v _078159_/SN (FAx1_ASAP7_75t_R)
     1   10.4  386.8  280.7 1349.9 ^ _078162_/CON (FAx1_ASAP7_75t_R)
     1    5.7  278.0  338.2 1688.2 v _078164_/SN (FAx1_ASAP7_75t_R)

The kit's only full adder has a single weak drive and no larger size, so repair
cannot help it, and each stage took 300 to 400 ps once the placement spread
the counter out. Synthesis no longer uses it, which costs 636 cells and 50 um2
(49,610 cells and 19,134 um2, 53.1% of the outline).

The third and fourth runs still missed by 324 and 393 ps, in np_tracker's
search from state_q to local_entry_q, a chain of AND4 and AND5 gates over the
entries. In the fourth the repaired global placement met timing (+44 ps), but
legalization raised the wire length by 33% and moved cells up to 51 um. The
cause was the density caps of 70% that we had put over the four macro pin
channels: the placer does not see them, and legalization then pushed the
channel logic out. Without the caps the
legalized wire length grows by 1.5%, and the search meets timing with room.

The fifth run met timing in the functional mode, but a capture-mode timing of
the same layout failed by 1,438 ps at the scan ports. Their 2 ns tester budget
on tclk sat inside the 941 ps bound of the crossings from lclk and eclk, since
chain ends and chain heads of those domains meet the scan ports. The scan
output gates now take scan_en, so the outputs only move in shift, and the
capture constraints hold the scan inputs still. All three modes then meet setup
on the placed design (func +79.7 ps, shift +545.1 ps, capture +79.7 ps, by
OpenROAD from DEF).

The sixth run also took the revised np_tracker RTL, which synthesizes to 49,339
cells and 19,124 um2 (53.1% of the outline). Until then global placement had
left both OCCs' gates and muxes near the tclk pin on the south edge, about 80
um from the centre of the lclk registers and 135 um from that of the eclk ones,
because it does not weigh clock nets. After global placement they now move to
the centre of their own registers (lclk at 69, 109 um, eclk at 129, 167 um in
the east band). The last run holds: lclk +81.6 ps, eclk +229.9 ps, rclk +3,689
ps, no failing endpoint, hold +22.0 ps with ideal clocks, SLVT 2.0% of the
cells, global placement overflow 0.10, legalization moving cells 17 um at most.
The placed netlist with its 32 stitched chains is equivalent to the RTL, the
floorplan and scan check passes, and the early sign-off run passes all three
modes. The closest lclk paths of the sixth run, all met:

==========================  ======  =========  ========================================
Units                       Ends    Worst      Endpoint
==========================  ======  =========  ========================================
dispatch to dispatch        26      +78.8 ps   u_dispatch.seq[15]
dispatch to credit_ctl      5       +85.4 ps   u_credit_ctl.pd_backlog_in[8]
np_tracker to np_tracker    50      +93.3 ps   u_np_tracker.state_q[27][2]
top to tx_out               65      +121.3 ps  u_tx_out.tx_tdata[117]
rx_decode to rx_decode      5       +121.8 ps  u_rx_decode.th_pd_after[9]
==========================  ======  =========  ========================================

Figures rest on fakeram_256x128 and fakeram7_64x256 timing views that are
typical only, so they are estimates. Hold, the clock tree and routing were not
run at this stage.
