Goral-SRA plan
==============

Goral-SRA is the speed-rate adapter between the PCIe Gen5 x8 controller's transaction layer and the emulator transactor link. Host traffic arrives at line rate on lclk, waits in the ingress stores, and leaves toward the emulator on eclk. Traffic from the emulator is collected whole in the transmit buffer and sent to the controller at line rate. The ports and registers are specified in the interface document (Goral-SRA interface). This document describes how the block is built.

Data flow
---------

The block is one flat level, ``sra``. At about 50,000 instances it is laid out in minutes, so a hierarchy would only add budgets and abstract views between partitions. Flat timing across a hierarchy therefore has nothing to judge here.

Downstream, rx_front registers each beat from the controller, and rx_decode splits the TLPs into posted, non-posted and completion traffic. Posted writes and completions share one forward ring: their headers go to the forward header store u_fhs in arrival order and their payload to the forward data slots. Non-posted requests take a tracker entry, their headers go to the non-posted header macro u_nph, and any payload goes to the non-posted data slots. Dispatch reads TLPs back in arrival order, gives each a sequence number and writes it into dn_cdc, and dn_link sends it to the emulator 128 bits at a time.

Upstream, up_link checks each message's sequence number and packs it back into 256-bit TLP words, up_cdc carries it to lclk, and tx_buffer stores each TLP whole before tx_out sends it to the controller. Completions from the emulator are matched against the tracker on the way in. The tracker also builds completions of its own (retry status and Completer Abort), which join the transmit order at a TLP boundary. The emulator's own non-posted requests are entered in read_table as they leave on tx\_, and read_table follows the host's completions for them, so that the part of each read's completion budget that its completions do not use returns to the emulator's grant.

=============  ==================  ==================================================================
Unit           Clock               Job
=============  ==================  ==================================================================
rx_front       lclk, always on     Input register, wake source
rx_decode      lclk                Header decode, class split, credit overflow check, 3 DW shift
ingress_store  lclk                u_ds0 to u_ds3 and u_fhs, slot writes, read scheduling
np_tracker     lclk                Entries, age order, timers, matching, u_nph, local completions
dispatch       lclk                Arrival order, reads, sequence numbers, restart message
credit_ctl     lclk                Free counters, fc\_ releases, completion grants
read_table     lclk                Emulator reads at the host, 16 entries, budget releases
dn_cdc         lclk to eclk        Asynchronous FIFO of 8 words, grant handshake
dn_link        eclk                256/128 gearbox, emu_dn\_ framing
up_link        eclk                emu_up\_ register, sequence check, restart echo, 128/256 gearbox
up_cdc         eclk to lclk        Asynchronous FIFO of 8 words
tx_buffer      lclk                u_cb0 and u_cb1, store and forward, local completion queue
tx_out         lclk                tx\_ output stage
ring_node      rclk, lclk, eclk    Ring transport, configuration registers, counters, events
occ, wake_ctl  lclk, eclk          Clock branches, root gates, wake control
=============  ==================  ==================================================================

Stores and bandwidth
--------------------

The line rate is one 256-bit beat per lclk cycle, 272 Gb/s, which covers the x8 Gen5 link's 252 Gb/s after encoding. The emulator side moves 128 bits per eclk cycle, 102 Gb/s, so it drains 0.376 of the line rate, or 0.75 data slot per lclk cycle. The stores absorb the difference for bursts, and credits throttle the host beyond that.

A data slot is 128 bits, and slot s lies in row s/4 of macro s mod 4. A payload beat fills two consecutive slots and so two different macros. Each data macro has its own address, so in a cycle with a line-rate write dispatch still reads from the two macros that are free, which gives it at least one slot a cycle against the 0.75 it needs. We do not wait for a whole bank: back-to-back 256-byte writes start every payload at slot 0 mod 4 and never free one.

=====================  ======  =================================================================
Store                  Size    Use
=====================  ======  =================================================================
Forward data slots     960     PD 768 credits (12 KB), completion data reserve 192 (3 KB)
Non-posted data slots  64      NPD 64 credits, taken from a free list
Forward header store   256     PH 192 credits, completion header reserve 64
Tracker entries        64      NPH, one entry per outstanding non-posted request
Transmit buffer        256     Words of 256 bits in u_cb0 and u_cb1
=====================  ======  =================================================================

The forward ring is a FIFO, so its data slots are freed in order as dispatch reads them. Posted and completion data share it, and their separate counters keep each class within its share. Completion space is reserved because an endpoint advertises infinite completion credits: the emulator may issue a read only when its completions fit in what emu_dn_cplh_limit and emu_dn_cpld_limit grant.

Sustained host reads are limited by the tracker: with NP_ENTRIES outstanding reads of R bytes and a round trip of T through the emulator, the read rate is NP_ENTRIES times R over T.

Order
-----

Posted writes and completions share the forward ring, so their order is built in. Each tracker entry records the forward write position at its arrival, and dispatch sends the oldest unsent entry only once the forward ring has been read up to that position. Every TLP therefore reaches the emulator in exactly its arrival order, and no read or completion passes an earlier posted write.

The tracker keeps its entries in age order rather than in a queue. An expired configuration request that was never sent is taken out of the order from wherever it stands, so the order never holds dead places and retries with a stalled emulator never run out of entries.

Clocks
------

=====  ======  =========  ==========================  ================================
Clock  Port    Period     Setup and hold uncertainty  Test path
=====  ======  =========  ==========================  ================================
lclk   west    941 ps     28 and 8 ps                 own OCC
eclk   east    1,250 ps   38 and 8 ps                 own OCC
rclk   south   10 ns      300 and 8 ps                test mux to tclk
tclk   south   10 ns      300 and 8 ps                scan shift and OCC slow clock
=====  ======  =========  ==========================  ================================

The three functional clocks are asynchronous to each other. Each of lclk and eclk enters an OCC that drives two branches, a small always-on branch and the gated core. Each branch has its own clock gate on the functional clock and shares a gate on tclk that scan_en enables. A clock mux built from an AO22 cell then selects the tclk gate when scan_en and test_mode are both high, else the functional gate. The core's functional gate is also the root gate that stops the core at idle, so no second gate adds to the insertion delay.

The insertion cap is 350 ps at SS with the 5% late derate, from the clock pin through the OCC to the registers. The port buffer, the functional gate and the mux are SLVT cells, chosen by instance, and take about 90 ps with the trunk, which leaves the M4 pin and runs on M5 to M7. That leaves 220 ps for the tree below the mux, with 40 ps of margin, and the flow estimates clock wires at M5's resistance so that the tree is built for that figure. Skew must stay within 80 ps on lclk and eclk, over every sink. The SRAMs are taken off the tree before it is built and then hung on it, each by a buffer of its own beside the leaf buffer of its nearest register, so that their clock pins arrive with the registers rather than ahead of them, and no offset is planned. The read paths launch from those pins, so the clock check counts them with the registers. In layout run 018 the SRAM pins arrive at 251.1 to 270.2 ps and the lclk registers at 254.5 to 303.3 ps (SS, extracted, clock check of run 019), a skew of 52.2 ps over every sink and 48.8 ps over the registers alone, against 29.7 and 25.9 ps in layout run 011. Layout run 018 keeps the tree of layout run 014, and these figures are the same in both.

The registers behind the 201 leaf clock gates set the late end of that spread, as a trace of the tree of layout run 018 with the same arrivals shows. The earliest register, the tx\_ port register u_tx_out.tx_tdata[228] at 254.5 ps, hangs five buffers below the core mux with no gate. The latest, u_dn_cdc.words[0][165] at 303.3 ps, hangs below three buffers, the leaf gate clockgate$_6 and two buffers of that gate's own subtree. Of the registers five buffers deep, the 5,148 behind a leaf gate arrive at 285.7 ps on average and the 5,259 without one at 263.5 ps. Against layout run 011 the earliest register arrives 28.9 ps earlier and the latest 6.1 ps earlier, so the skew grew mainly at the early end. The tree of layout run 011 was not kept, so which of its stages changed was not traced.

Port budgets
~~~~~~~~~~~~

The west ports have 380 ps outside the block on lclk, the east ports 625 ps on eclk and the ring 5 ns on rclk, counted from the mean clock arrival at the registers. Every port has a register next to its pin. An lclk input then has 941 - 380 - 28 = 533 ps, less the register's setup time, from the pin to its register, which covers a port buffer and the wire across the 18 um west band with a wide margin. The same holds for outputs, so the port registers can sit anywhere in the west band.

Root-gate enable
~~~~~~~~~~~~~~~~

The core gate of each OCC sits right behind the port buffer, ahead of its branch mux, so its clock pin sees the clock about 42 ps after the pin at SS, while the registers that compute its enable sit at the leaves of the tree. Its enable is core_en from wake_ctl (the registered wake flags, the reset views, the busy flags of the core and wake_ctl's own state), and in capture also on_en from the OCC's pulse register, which the tree builder balanced to the depth of the leaves on the trunk. The timer checks the enable as the ICG's own setup and hold against its clock pin. That clock gating check is launched at a leaf, with the whole insertion delay below the gate, and captured at the gate, with almost none of it, so the enable has that difference less of the cycle than a path between two registers, whose clock arrivals differ only by the skew.

On lclk at SS, the routed block of layout run 018, as run 019 built it from commit a007dda, gives this budget for the latest launch, with the parasitics that the sign-off command extracted. The figures come from the root-gate budget table and the root-gate paths of the timing report (``make timing-report``) in run 019, and they equal those of layout run 014:

=============================================  ========
Item                                           ps
=============================================  ========
Period                                         941.0
Setup uncertainty                              -28.0
Common clock path (CRPR)                       +6.1
Launch at a leaf (u_occ_l pulse_shift[0])      -280.9
Capture at the gate's clock pin                +42.5
ICGx4 setup                                    -30.5
Left for clock to Q and logic                  650.2
=============================================  ========

The enable therefore has 238.4 ps less of the cycle than a register path whose launch and capture arrive together. The latest launch is that pulse register in capture, and in func u_e_rst_seen_l stage[1] (the synchronizer of the eclk reset state) at 276.4 ps. In layout run 011 it was rx_wake at 301.7 ps, and in layout run 003 u_wake_l.reset_view_last at 307.9 ps. The worst enable path in func starts at u_lrst_sync stage[1] (272.9 ps) and takes 64.0 ps of clock to Q and 406.6 ps of logic, of which three slew buffers on the lclk reset net take 235.8 ps. In capture the reset synchronizer is bypassed, and the worst path starts at rx_wake. A term added to core_en must therefore fit in about 580 ps of logic at SS behind a register at the latest leaf with a clock to Q of about 70 ps, of which the present cone uses up to 407 ps. On eclk the core gate loses 226.0 ps of 1,250 ps. In capture each always-on gate is enabled by on_en alone, from a pulse register at a trunk leaf, and its clock pin sits behind five trunk buffers (106.7 ps on lclk), so it loses 174.2 ps.

The setup slack of each enable (Goral-SRA timing, Root gates):

========================  =======  =======  =======  =======
Root gate                 Mode     SS       TT       FF
========================  =======  =======  =======  =======
u_occ_l.u_core_gate       func     187.7    407.2    529.2
u_occ_l.u_core_gate       capture  210.1    420.5    535.9
u_occ_l.u_on_gate         capture  500.9    614.3    676.7
u_occ_e.u_core_gate       func     502.6    719.4    839.3
u_occ_e.u_core_gate       capture  502.6    649.5    723.5
u_occ_e.u_on_gate         capture  790.8    909.9    976.2
========================  =======  =======  =======  =======

In capture the reset ports bypass their synchronizers and reach core_en through wake_ctl, under their 941 ps bound, and erst_n sets the eclk core gate's worst figure at TT and FF. At SS a register path sets it, in capture as in func. In func the always-on gates are held open by test_mode, and in shift scan_en holds every root gate enable, so those have no check. Hold is never close, because the launch is late and the capture early. The least hold slack of a root-gate enable is 186.6 ps (u_occ_l.u_on_gate in capture at FF), and 215.2 ps for a core gate.

Resets
------

Each domain has its own reset port (lrst_n, erst_n, rrst_n), sampled by a two-flop synchronizer in that domain, so both assertion and release happen on the domain's clock edges. Every other flop is reset synchronously by the synchronizer's output, because the kit's scan flops have no reset pin. The synchronizer has no asynchronous clear either, since a clear would carry the raw port through its output into every synchronous reset of the domain between clock edges. In test mode the synchronizer is bypassed by the port. No port accepts a transfer while the logic behind it is in reset, and the interface document's reset table says what each reset alone does to the other domains. Each domain sees the other's reset state through a synchronizer on its always-on branch. A change of that state is a wake source, and both cores stay open until the FIFO flush and the restart exchange have finished.

Idle and wake
-------------

The idle figure counts the clock tree, so gating the leaves alone would not meet it. Each core's clock stops at its root gate, inside the OCC, when the core holds nothing. Everything that can start work while the core sleeps sits on the always-on branch: rx_front, the emu_up\_ port register, the pointer synchronizers on the receiving side of each CDC FIFO, the ring request synchronizers, the reset-state synchronizers and the completion grant handshake. rx_front registers rx_tvalid first, and the root gate opens for the next stage, which is the first on the gated branch, so no beat is lost while the core wakes.

Floorplan
---------

The RTL is frozen from commit c1c1ae7 on. A later RTL change needs a reason from a report, a review or a failing test, and is named with it in the commit that makes it.

The outline is a rectangle 1.5 times as tall as it is wide, so that the west edge, which abuts the controller, is the long one. Its area was fixed at RTL freeze from the measured cell area and the macros at 53% utilization:

=================================  ==================
Item                               Value
=================================  ==================
Standard cells, synthesized        8,011.8 um2 (49,764 cells)
Macros (7 x 16.72 x 84.0 um,       11,387.5 um2
1 x 33.25 x 46.8 um)
Core at 53%                        36,602 um2
Core, whole sites and rows         156.222 x 234.36 um (2,893 sites, 868 rows), 52.99%
Die, 1.08 um margin for the pins   158.382 x 236.52 um, 37,460.5 um2
=================================  ==================

The cell area is synthesis's Liberty area without the macros, before scan, the clock tree and repair, which brought the routed block to 61.7% (layout run 026, util-check in run 026).

Cell count
~~~~~~~~~~

NP_ENTRIES is 32, the smallest value allowed, and the block still comes out above the specification's estimate of about 50,000 instances once it is laid out. Synthesis gives 55,945 standard cells with 17,498 registers (run 026), and the routed block of layout run 026 has 63,205 (tap, filler and decap cells and the 8 SRAMs aside), counted in the DEF that run 026 built. That is 1,257 cells and 536 registers more than layout run 024 (54,688 cells and 16,962 registers, 61,744 routed), and every added register and clock gate is in tx_buffer. Its descriptors hold each non-posted request's key and Length in 576 flops (16 x 36) behind 32 clock gates, two per entry, in place of the 40 registers and 2 clock gates with which layout run 024 read the head's first word ahead from the macros. The other 691 added cells are logic that synthesis numbers, and the netlist does not tell how many of them are the descriptors' read multiplexers. The corrected estimate is the figure of run 026, made up as follows:

==================================  =========  =========  ======================================
Part                                Run 024    Run 026    Source in the routed block
==================================  =========  =========  ======================================
Logic from synthesis                54,745     55,967     synthesized, plus 192 added, less
                                                          those removed (135 and 170)
Scan enable tree and scan outputs   830        854        scan_en_leaf, scan_en_trunk, scan_out
Clock trees                         949        960        tree buffers, 8 SRAM clock buffers
Hold cells before detailed routing  1,592      1,420      hold
Hold cells after detailed routing   109        83         hold_route
Setup repair                        1,245      1,600      rebuffer
Port buffers                        1,050      1,050      input, output
Slew repair                         1,224      1,271      load_slew
Total                               61,744     63,205
==================================  =========  =========  ======================================

Layout run 026 closes with +106.3 ps of setup at SS in func and capture, and with +12.6 ps of hold at FF in shift and +13.0 ps in func and capture (run 026). The standard cells take 10,912.6 um2, and the core is 61.7% utilized (run 026). The step after detailed routing added 83 hold cells, 82 in the first pass and 1 in the second, and repair split the tie cells into 189 more and removed 170 synthesized buffers and inverters. The paragraphs below describe layout run 018, whose steps layout run 026 repeats.

Scan adds few cells because every register is swapped for its scan twin in place. The counts come from the instance names in the routed DEF, which the flow gives by the step that adds a cell. The logic row keeps the synthesized names. Repair removed 123 of those buffers and inverters and split the tie cells into 190 more, and the flow adds the two clock port buffers and the scan output enable.

Hold takes the largest share after the logic. Most of it is set by the ports and the scan links rather than by the logic: an input port's hold budget is 0 ps from the mean clock arrival, so a port register whose clock comes later than the mean needs the difference plus its hold time, and a scan link has no logic at all. The repair after the clock tree uses the kit's hold delay cells (HB1xp67 to HB4xp67), which the platform otherwise keeps out, with a 15 ps margin. At FF each delays 13 to 38 ps in the area of a BUFx2 to BUFx4, so an end that needs 20 to 40 ps takes one cell instead of a chain of buffers. The repair at global routing mends only the ends that fail, since with a positive margin it also pads ends that meet hold narrowly.

Once the block is routed and extracted, a few ends still fall under that margin, mostly scan links and scan input paths. In layout run 014 the worst hold at FF was +4.0 ps in shift and +7.5 ps in func (run 015). A step after detailed routing therefore extracts the routed block and puts one HB1xp67 in front of each end whose hold slack at FF is under 15 ps, the margin of the repair after the clock tree, as long as its setup slack at SS is at least 60 ps. It then routes the changed nets incrementally and extracts again, in two passes at most. These ends miss the margin by a few ps, which one cell covers, and a cell at the pin delays that end alone. On the route of layout run 014 the resizer's hold repair at the same margin found 90 ends, as many as the step's first pass, and inserted 2,124 cells, mostly at the input port buffers and on nets far from the ends (run record "Hold cells after detailed routing"). In layout run 018 the step added 91 cells, 90 in the first pass and 1 in the second, and the worst hold at FF rose to +13.4 ps in every mode (run 019).

In layout run 018 the 1,336 hold cells end at 572 scan inputs, 404 register D pins, 153 SRAM pins and 196 gate inputs, 1,243 of these ends behind one cell and 82 behind two or three. The 91 cells after routing end at 66 scan inputs, 17 SRAM pins and 8 register D pins, and 9 of them follow a hold cell from before routing. Layout run 014, without the step, had 1,245 hold cells, and layout run 011 of release 1.2 had 1,720.

The layout of release 1.1 (layout run 008) repaired hold with BUFx2 and BUFx4 alone at a 10 ps margin at both steps. It needed 3,441 hold buffers, 915 of its ends behind two to seven of them, and 59,369 cells, and the repair at global routing added 1,229 buffers for 151 ends. Release 1.0 (layout run 006) had 58,487 cells, with 2,625 hold buffers and 343 scan enable leaves removed by repair, which are now held.

Nothing is padded or cut to reach the estimate. Layout run 011 had 57,594 cells, with 3,421 setup repair buffers and inverters (2,051 inverters). They came from the two repair passes of timing-driven placement, which ran at overflows of 0.3 and 0.18 while the cells were still bunched, and whose cells the placer kept. The flow now keeps none of those cells (GPL_KEEP_OVERFLOW = 0), and the repair after placement buffers the spread cells instead. It adds 1,233 slew buffers, of which 1,079 stay in the routed block against 63 in layout run 011, and setup repair keeps only 775 buffers. Without a margin the setup slack then fell to +48.3 ps in a trial judged by the sign-off command's slack checks, so the setup repair after the clock tree and at global routing aims 50 ps high (SETUP_SLACK_MARGIN). The trials are listed in the run record "Placement repair and the setup margin". Layout run 014 closes with +111.4 ps of setup at SS and +4.0 ps of hold at FF (run 015) on 1,949 fewer cells. Layout run 018 adds the 91 hold cells after routing and closes with +111.4 ps of setup and +13.4 ps of hold (run 019). What is left above the estimate is mainly hold cells, slew buffers and port buffers. The ports and the scan links set the hold cells and port buffers, and whether the slew repair needs all of its buffers has not been tried.

==============  ==================================================================
Region          Contents
==============  ==================================================================
South band      u_ds0 to u_ds3 as two facing pairs, pins toward a shared channel that
                holds the slot registers and read muxes
North band      u_cb0 and u_cb1 as a facing pair, and u_fhs
Middle band     u_nph (R0, pins toward the tracker), np_tracker, dispatch, credit_ctl
West band       rx_front, rx_decode, tx_out; RX pins on the lower half of the edge, TX
                pins on the upper half, fc\_ between
East band       dn_link, up_link and the eclk sides of the CDC FIFOs; emu_dn\_ pins low,
                emu_up\_ pins high
South edge      ring\_, scan, test and reset pins, rclk and tclk
==============  ==================================================================

.. image:: images/sra_units.png
   :width: 480
   :alt: Placement of the routed block, cells coloured by unit

The picture shows the routed block of layout run 026 with every standard cell coloured by its unit, the SRAMs outlined and the routing left out (``make units-image``). Registers carry their unit's name, and the logic cells that synthesis numbered take the unit of most of their neighbours. Clock tree cells are dark, and repair, port and scan buffers grey. Heights below are those of the registers, measured from the south edge of the die. Most units lie in the bands of the table, except for np_tracker, tx_buffer and the receive units, and read_table, which the table does not place. Half of np_tracker's 2,908 registers (1,466) fill the middle band between the west band and u_nph at 88 to 151 um, 914 lie in the west band beside u_ds0 below 85 um, and 333 lie in the north band between u_cb1 and u_fhs at 151 to 181 um. tx_buffer keeps its data registers around u_cb0 and u_cb1, but 1,295 of its 2,216 registers are in the east band, most of them at 133 to 194 um, where up_link joins them from about 160 um. All 576 descriptor flops are there, at 129 to 153 um. read_table lies below them, east of u_nph and beside dn_link, with 804 of its 811 registers in the east band at 76 to 152 um. rx_front and rx_decode sit at the height of the RX pins. rx_front's registers in the west band lie at 75 to 108 um, and most of rx_decode is in the middle band just above, at 85 to 124 um. Both reach down the channel between u_ds0 and u_ds1 to about 42 um, and 60 of rx_front's 260 registers and 274 of rx_decode's 1,341 lie there. In all, 81 of rx_front's registers lie outside the 18 um west band, the farthest 47.7 um from the west edge.

Every macro is placed R0, MX or MY, so its M4 pins stay on a vertical edge and run with M4's direction. Macros block M1 to M4 only, and buses cross them on M5 to M7. Signal routing stays on M2 to M7, and the pins are on M4 (west and east edges) and M5 (south edge). The power grid has M1 and M2 rails, M3 to M7 straps and M8 and M9 top straps, with the block's supply pins on M9. Static drop must stay within 3% per rail with 5 mW in each SRAM.

Test
----

Scan chains never cross a clock domain, so they need no lockup latches. About 32 chains of balanced length are stitched by location after the first global placement, plus the OCC control chain on tclk. Once the clock tree is built, each chain keeps its registers but is reordered leaf by leaf in falling order of tclk arrival, taking leaves whose arrivals lie within 10 ps of each other by place. A shift edge then reaches the capturing register no later than the launching one, give or take that step, which a register's clock to QN covers, so the chains need few hold buffers. No chain ends on a synchronizer's first stage, which is any register whose D input comes from a register of another domain through at most two gates. Buffers and inverters are traced through without counting, since repair adds and removes them after the chains are ordered. The scan enable reaches the registers and the clock gates' test pins through leaves of 24 loads and trunks of 16 leaves, and the repair after the clock tree may resize but not remove them. route-check runs the floorplan and scan targets again on the routed DEF.

Unit boundaries
---------------

The units are grouped in three parts that meet at the signals below. All of them are declared in the top module ``sra``.

Dispatch to dn_cdc (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===================================================================
Signal             Width  Meaning
=================  =====  ===================================================================
dn_wr_valid        1      A message word is offered
dn_wr_ready        1      dn_cdc takes it (FIFO not full, both domains out of reset)
dn_wr_data         256    Two 128-bit beats, the lower half first
dn_wr_keep         8      DW enables; the upper half is empty when bits 7:4 are zero
dn_wr_first        1      First word of a message (its lower half is the header beat)
dn_wr_last         1      Last word of a message
dn_wr_seq          16     Message sequence number, held for the whole message
dn_wr_class        2      Message class, held for the whole message
dn_wr_entry        6      Tracker entry of a non-posted request, held for the whole message
dn_wr_abort        1      With dn_wr_last: the message is cut
flag_toggle_l      1      Flips when dn_link takes a restart carrying the lclk reset flag
                          (flag_toggle synchronized into lclk)
dn_wr_room2        1      dn_cdc has room for two more words; dispatch claims a non-posted
                          request only then
=================  =====  ===================================================================

dn_link splits each word into one or two beats on emu_dn\_. A message of a 3 DW header with 5 DW of payload is therefore one word with both halves full (header beat, payload DW0 to DW3) and one word with only DW0 of its lower half enabled.

up_cdc to tx_buffer (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===================================================================
Signal             Width  Meaning
=================  =====  ===================================================================
up_rd_valid        1      A TLP word is offered
up_rd_ready        1      tx_buffer takes it
up_rd_data         256    TLP word as it will appear on tx\_ (up_link has packed 3 DW headers)
up_rd_keep         8      DW enables
up_rd_first        1      First word of a TLP
up_rd_last         1      Last word of a TLP
up_rd_class        2      Message class
up_rd_entry        6      Completion handle entry
up_rd_hseq         16     Completion handle sequence number
up_rd_cpl_last     1      The last completion for the handle
up_rd_abort        1      With up_rd_last: the TLP was cut and must be discarded
=================  =====  ===================================================================

Only accepted upstream messages of class posted, non-posted and completion cross up_cdc. Control messages end in up_link.

Completion matching (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ====================================================================
Signal            Width  Meaning
================  =====  ====================================================================
cpl_check_valid   1      One-cycle pulse with the first word of a completion in tx_buffer
cpl_check_entry   6      Handle entry
cpl_check_hseq    16     Handle sequence number
cpl_check_match   1      One cycle after the pulse: the handle names a live, sent, unanswered
                         entry (with cpl_check_final, an entry still answering). On a match
                         the entry is marked answering
cpl_check_final   1      With cpl_check_valid: a second check at the last word of a matched
                         completion, which matches only while the entry is still answering. A
                         configuration entry may expire while answering, and its completion
                         is then discarded at this check
cpl_done_valid    1      One-cycle pulse when a matched completion has been stored whole, or
                         was cut
cpl_done_entry    6      Its entry
cpl_done_retire   1      It carried last and was stored whole: the entry retires
cpl_done_cut      1      It was cut: the entry returns to the sent state
================  =====  ====================================================================

A check of either word holds its entry's expiry in the cycle of the pulse and the next, so a
check in the cycle in which the retry window is reached wins. A first-word check in the cycle
in which np_sent writes its entry compares the handle with np_sent_seq, so a stale handle
never matches the request sent in that cycle. For a completion of one word,
tx_buffer gives the last-word check in the cycle after it sees cpl_check_match. The entry then
stays protected throughout, and a completion that won the first check is delivered. After a
last-word check that does not match, tx_buffer discards the completion and gives no
cpl_done_valid. A cpl_done_valid whose entry is no longer answering (it expired, and its
completion was then cut) is ignored. A whole completion without last returns the entry to the
sent state. tx_buffer must give cpl_done_valid for a matched completion no later than the
first-word check of the next completion, because a first-word check while its entry is still
answering does not match. UNMATCHED_DROPS counts every check that does not match, so each
dropped completion is counted once.

While e_rst_seen_l is high, every sent entry retires through a local completion, whether or
not a completion is being checked for it. An entry that is answering no longer expires and
waits for its cpl_done_valid. Stored whole with last (its last-word check still matches), it
retires as usual. Cut, or stored without last, it retires through a local completion. A
completion is therefore never followed by a local one for the same request.

Local completions (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~

lc_valid, lc_ready and lc_header (96 bits, a 3 DW Cpl or CplLk header in DW order, DW0 in bits 31:0) carry each locally built completion from np_tracker to tx_buffer. tx_buffer records, at the handshake, the position after the last complete TLP in its buffer, and sends the completion from there.

The tracker builds one local completion at a time, lowest entry first, from the entry's header row. Its type is CplLk (DW0[31:24] = 8'h0b) for an MRdLk (8'h01 or 8'h21) and Cpl (8'h0a) for any other request. It takes four cycles plus any wait for the macro port, and lc_header holds while lc_valid is high. At the handshake the entry is freed (np_retire_count) and CRS_SENT or ABORTS_SENT counts it. A request removed unsent has already released its NP data slots at its removal (np_slot_release).

Credits toward the emulator (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

grant_cplh_limit (8 bits) and grant_cpld_limit (12 bits) are credit_ctl's cumulative completion grants. They grow by the completion credits that dispatch frees (a header row at its read, data slots as they are read, and the unread slots of a completion cut by erst_n) and by the budgets that read_table releases, and never by the credits of a dropped completion. dn_cdc adds lost_cplh and lost_cpld to them and carries the sums to emu_dn_cplh_limit and emu_dn_cpld_limit through a request and acknowledge handshake, so the outputs may lag but never run ahead.

lost_cplh and lost_cpld (lclk, from up_cdc) return the credits of emulator requests that emu_dn_ack covered but that an erst_n reset discarded. up_link pulses up_read_valid with the request's Length on the edge on which emu_dn_ack first covers it, and up_cdc adds the request's credits to the eclk totals taken_cplh and taken_cpld, which only an lclk reset clears. The lclk side adds each request whose last word reaches tx_buffer without abort to its own totals. Each time the read side opens again after an eclk reset, the difference between the two is added once to lost_cplh and lost_cpld, and the lclk totals are set equal to the eclk ones. The eclk totals cross only then, after the synchronized fall of wr_req, and the write side cannot move them again before the synchronized fall of rd_ack. After an lclk reset the first opening only copies the totals, because the grants start again. A request that tx_buffer drops from the non-posted ring at an erst_n reset reached tx_buffer whole, so these totals do not return it, and its budget is added to the grant once when it is dropped.

Read table (lclk)
~~~~~~~~~~~~~~~~~

read_table holds READ_ENTRIES = 16 entries in flops on the lclk core branch. An entry is a 26-bit key and a 16-bit remaining budget. The key is the Requester ID and the 10-bit Tag: DW1[31:16], DW0[23] (T9), DW0[19] (T8) and DW1[15:8] of a request, and DW2[31:16], the same two DW0 bits and DW2[15:8] of a completion. The budget is that of up_cdc's cplh_of and cpld_of for the request's Length, at most ceil(4,096/64) + 1 = 65 header credits (7 bits) and 256 + 64 + 1 = 321 data credits (9 bits).

An entry is written when the request's first beat is taken on tx\_. A live entry with the same key is used again, and its remaining budget is released first, because the requester has reused its tag and the old request is over. Otherwise a free entry is taken. Each completion from the controller is looked up by key. A stored completion takes its own credits (1 and ceil(Length/4)) off the matching entry's budget, saturating at zero, and the last completion of the request, stored or dropped, releases what is left and frees the entry. Releases go to the grant only, not to the free counts, because that space was never taken. A read thus adds its budget to the grant, or what its stored completions used if that is more: their credits as dispatch reads them out, and the rest when the last one arrives. lrst_n empties the table. erst_n leaves it as it is, because the host still answers the reads that were sent.

tx_buffer keeps each request's key and Length in its non-posted descriptor (Transmit path), so the oldest request's key is at read_table from the cycle in which it becomes the head, and read_table compares it in a comparator of its own, beside the one for completions. The compare is registered and is ready in the head's second cycle. np_ready rises no earlier, since it lags a start, a drop or a push by a cycle and waits for the previous request's first beat, which is also when read_table writes that request's entry. A request that is otherwise ready is therefore never passed while it is checked, and main ring TLPs never wait for the check. An assertion in tx_buffer (ready_checked) holds this in every bench run. The emulator keeps at most 16 requests outstanding, so the table is full only after an erst_n reset, while reads from before it are still at the host, or while reads that got no last completion hold entries until their keys are reused. The next request then waits in the non-posted ring (Read order). At an erst_n reset, marked by up_cdc's flush (up_rd_flush), tx_buffer marks every request in the non-posted ring, and one still in its input register, as dropped. A dropped request keeps its rows until it reaches the head and no request is being read, since the read side has one read pointer for the ring. It is then skipped, which frees its rows and refunds the budget of the Length in its descriptor. A request that the read side has started is sent whole with its own words.

The table is 16 x 43 flops, two 16 x 26-bit comparators and a saturating subtract per entry, about 4,000 cells in a synthesis of the unit alone. The completion compare, the entry update and the release into credit_ctl's grant are separate register stages.

Registers and events
~~~~~~~~~~~~~~~~~~~~

ring_node drives the configuration values (cfg_*) in their own domains and reads the counters (stat_*) that the units keep. np_tracker raises near-timeout events on event_valid, event_ready and event_entry (lclk). ring_l_pending and ring_e_pending are high while a ring access waits in that domain, in either phase of its handshake, and ring_l_pending also while an event is on its way to the ring. Only the request synchronizers are on the always-on branches. The register files and the event handshake are on the core branches, which the pending flags keep running.

Wake and busy
~~~~~~~~~~~~~

Each unit that can start work gives a wake flag from a register on its always-on branch, and each unit that holds work gives a busy flag. The top joins them for the wake controllers.

===============  ====================================================================================
Signal           Meaning
===============  ====================================================================================
rx_wake          rx_front holds a beat (lclk, always on)
ingress_busy     Stores, tracker, dispatch or credit releases are not empty, or the restart message
                 is still to be sent (lclk)
up_wake_l        The up_cdc write pointer, as synchronized into lclk, has moved (lclk, always on)
tx_busy_l        The transmit buffer, its local completion queue or up_cdc holds anything (lclk)
e_link_wake      The emu_up\_ port register holds a beat, the dn_cdc write pointer as synchronized into
                 eclk has moved, or a new completion grant has arrived (eclk, always on)
e_link_busy      dn_link, up_link or the eclk side of either FIFO holds anything, or the restart echo
                 is still awaited (eclk)
===============  ====================================================================================

e_rst_seen_l and l_rst_seen_e are each domain's view of the other's reset, high while the other domain is in reset and during the own reset. A change of either wakes the receiving core.

Tracker ports (lclk core)
~~~~~~~~~~~~~~~~~~~~~~~~~

np_tracker meets rx_decode, dispatch and credit_ctl at these signals. Forward positions are 9 bits: the forward header store's row (8 bits) and a wrap bit.

==================  =====  ========  ==============================================================
Signal              Width  From      Meaning
==================  =====  ========  ==============================================================
np_entry_avail      1      tracker   At least one entry is free
np_slot_avail       2      tracker   Number of free NP data slots offered, 0 to 2
np_slot_a           6      tracker   First offered free NP data slot (slot 960 + index)
np_slot_b           6      tracker   Second offered free NP data slot
np_alloc_valid      1      decode    Pulse at the last beat of a stored non-posted TLP
np_alloc_header     128    decode    Its header, 4 DW (DW3 zero for a 3 DW header)
np_alloc_config     1      decode    It is a configuration request
np_alloc_fwd_pos    9      decode    Forward write position at its arrival
np_alloc_slots      2      decode    NP data slots it uses (0, 1 or 2: np_slot_a, then np_slot_b)
np_head_valid       1      tracker   The oldest unsent live entry exists and no claim is open
np_head_entry       6      tracker   Its entry
np_head_fwd_pos     9      tracker   Its forward position
np_head_slots       2      tracker   Its NP data slot count
np_head_slot_a      6      tracker   Its first NP data slot
np_head_slot_b      6      tracker   Its second NP data slot
np_claim            1      dispatch  Pulse: dispatch starts sending np_head_entry; the tracker will
                                     neither expire nor remove it until np_sent or np_unclaim
np_rd_valid         1      dispatch  Read the header row of np_claim's entry (same cycle as np_claim)
np_rd_done          1      tracker   Header row read data is valid on np_rd_header (two or more
                                     cycles after np_rd_valid)
np_rd_header        128    tracker   Header row
np_sent             1      dispatch  Pulse: the claimed entry's message was written whole
np_sent_seq         16     dispatch  Its sequence number, the second half of its handle
np_unclaim          1      dispatch  Pulse: the claimed entry's message was cut; it stays unsent
np_slot_release     2      tracker   NP data slots freed by a removal in this cycle (NPD credits)
np_retire_count     2      tracker   Entries retired or removed in this cycle (NPH credits)
==================  =====  ========  ==============================================================

Dispatch reads NP data slots itself, and reports those NPD releases to credit_ctl directly.

u_nph holds each entry's request header, which carries its tag. The entry state, age timer and
sequence number are flops, because the timers, completion matching and reset retirement act on
every entry at once. The tracker follows these rules at its ports, and the pipeline model
(Goral-SRA protocol models, Pipeline model) checks them cycle by cycle.

* From the first cycle after reset, entry 0 and slots 0 and 1 are offered. np_slot_a always
  holds the lowest free even slot and np_slot_b the lowest free odd slot, and each is refilled
  from its own half in the cycle after an np_alloc_valid uses it. The two slots of a request
  therefore lie in different data macros, and a one-beat request with two slots (a 3 DW header
  with 5 DW of payload) can follow another allocation in the next cycle. Each entry holds at
  most one slot of each half, so neither half runs dry while an entry is free, which needs
  NP_ENTRIES of at most half the slots (an elaboration check stops a larger value).
* An entry or slot freed in cycle t is offered again by cycle t+3. The credit loop from
  np_retire_count, np_slot_release or dispatch's NPD release to the np_alloc_valid that uses the
  credit must therefore take at least 3 cycles (it takes more through credit_ctl and the
  controller).
* At most one claim is open. The claimed entry stays at the head, and np_head_valid is low,
  until np_sent or np_unclaim. Both come after np_rd_done. An entry that dispatch has claimed
  is neither expired nor removed until then.
* np_rd_done comes two cycles after np_rd_valid, and one cycle later for every np_alloc_valid
  in between, because allocation writes win the header macro's single port.
* The tracker returns a sent entry's NP data slots to its free list at np_sent. Dispatch must
  report their NPD release to credit_ctl at np_sent or later, never at the data read alone,
  because a message cut by np_unclaim is read again after the eclk reset.
* An expired, unsent configuration request leaves the queue from any place within four
  cycles (select, locate, mark the places behind it, remove), one request at a time. When dispatch claims it in the
  cycle of its removal, the claim wins. The request is then sent, and it retires with retry
  status at once because its window has passed.
* np_sent while e_rst_seen_l is high makes the entry retire through a local completion,
  because dn_cdc drops what it holds during the reset.

Emulator link and CDC FIFOs
---------------------------

dn_cdc and up_cdc are asynchronous FIFOs of eight 256-bit words with their sideband, held in flops that the writing clock loads. Each side keeps a binary pointer and a registered Gray copy, and every Gray bit crosses through its own sync_bit, three stages deep. The reading side loads the word that its pointer selects into a registered output word, so the consumer sees an ordinary valid and ready pair on its own clock and can take a word every cycle. The writing side's ready is a register, which the other domain's reset view also closes in the cycle it rises.

Flush handshake
~~~~~~~~~~~~~~~

After a reset of either domain both pointers start again from zero, and neither side may trust the other's pointer until it has seen it at zero. Three flags cross for this, each through a two-stage sync_bit: the writing side's flush request, the reading side's acknowledge and the reading side's fresh flag.

=======  =======================================================  ===================================================
Side     State                                                    Leaves when
=======  =======================================================  ===================================================
write    request: own reset, the reset view of the other domain   the acknowledge is seen
         or the fresh flag seen. Pointer at zero
write    release: request low, not running                        the acknowledge is seen low and the read pointer
                                                                  at zero
write    run                                                      a reset, the reset view or the fresh flag
read     fresh: own reset. Pointer at zero                        the request is seen (acknowledge rises)
read     acknowledge: pointer at zero                             the request is seen low and the write pointer at
                                                                  zero
read     run                                                      the request is seen (flush, acknowledge rises)
=======  =======================================================  ===================================================

The fresh flag covers a short reset of the reading domain. A pulse on lrst_n keeps l_rst_n low for one or two lclk cycles only, which the reset view in eclk can miss, and without the flag the writing side would go on writing to a reader that has lost its pointer. The flag stays up until the reader has seen a request, so it cannot be missed. The pointers cross through one stage more than the flags, so a pointer that jumps to zero in a reset is never seen ahead of the request that comes with it.

After each opening, dn_cdc keeps dn_wr_ready low until the completion grant has been copied to emu_dn_cplh_limit and emu_dn_cpld_limit once. The restart message is the first write, so the emulator always sees the grant that the restart refers to before the restart itself.

Cut messages
~~~~~~~~~~~~

When the lclk side goes into reset, dn_link drops every beat that it has not yet handed over and, if a message has already started on emu_dn\_, offers one closing beat: tkeep 0, tlast, abort, and the message's tuser. It reacts to l_rst_seen_e, which comes first, and to dn_cdc closing, which a short reset cannot escape. It then stays closed until dn_cdc has closed and opened again, so no word from before the reset follows the closing beat. l_rst_n falls on the second lclk edge after lrst_n, and dn_link sees it through the two stages of l_rst_seen_e, so on the third eclk edge after l_rst_n falls the port holds the closing beat or no beat. A message beat other than the closing beat can therefore still be taken up to two lclk cycles plus three eclk cycles after lrst_n falls, 2 x 0.941 + 3 x 1.25 = 5.6 ns at the rated clocks.

A TLP cut by an eclk reset reaches tx_buffer closed by a word from up_cdc with up_rd_last and up_rd_abort set, keep 0 and the TLP's sideband. An lrst_n needs no closing word, because tx_buffer is reset with it. up_link drops the rest of a message that it was forwarding when up_cdc closes.

Restart and acceptance
~~~~~~~~~~~~~~~~~~~~~~

dn_link passes the restart message like any other and puts its restart count into tdata[23:16], advances the count, and hands the number N and the count to up_link as the message leaves dn_cdc. up_link waits for the echo from its own reset on, and again whenever dn_cdc or up_cdc closes. It only trusts N and the count when they arrived after dn_cdc last opened, and it takes only an echo that carries both. Until then it drops every upstream message without counting it. The echo sets the acknowledge to the echo's own seq, and from then on each message is checked against the acknowledge plus one, as the interface document describes. A dropped message is counted as a replay or a gap one cycle after its header, which keeps the 16-bit subtraction out of the check.

Gearboxes
~~~~~~~~~

dn_link takes a dn_cdc word with its lower beat and holds a non-empty upper half for the next cycle, so a 256-byte write of 17 beats leaves in 17 cycles. The port registers sit behind a one-beat skid register, so emu_dn_tready only reaches the output stage, the enables of about 160 port flops, within the 625 ps input budget.

up_link passes 4 DW headers as they come. A 3 DW header shifts the rest of the message down by one DW: a hold register keeps DW1 to DW3 of each beat, and each outgoing beat is the hold followed by DW0 of the next beat. A last beat with two DWs or more leaves one more beat from the hold, so such a message costs one idle cycle. For example, a 3 DW header with 5 DW of payload arrives as three beats (header, 4 DW, 1 DW) and leaves as one word with all eight DWs enabled.

The emu_up\_ port register is a two-beat buffer on eclk_on. The free entry next in line samples the pins in every cycle in which emu_up_tready is high, so emu_up_tvalid only moves the buffer's flags and the entries stand still while the core sleeps. emu_up_tready is a register that is high only when the buffer will have room for another beat, the eclk core is enabled, up_cdc is open and l_rst_seen_e is low. It follows e_core_en one cycle late, and a beat let in during that cycle waits in the buffer and wakes the core.

Signals between the link units (eclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ========  ===============================================================
Signal                Width  From      Meaning
====================  =====  ========  ===============================================================
dn_rd_valid           1      dn_cdc    Output word valid
dn_rd_ready           1      dn_link   Word taken, with its lower beat
dn_rd_data and the    ...    dn_cdc    The word and its sideband, as on dn_wr\_ (data, keep, first,
sideband                               last, seq, class, entry, abort)
dn_rd_open            1      dn_cdc    The read side runs. Low from a flush until the handshake ends
dn_wake_e             1      dn_cdc    Words waiting, a flush flag to act on, or a grant arriving
dn_busy_e             1      dn_cdc    Output word, words, flush or grant transfer open
dn_link_busy          1      dn_link   A beat held, or closed after an lclk reset
restart_valid         1      dn_link   Pulse: a restart message left dn_cdc
restart_seq           16     dn_link   Its number N
restart_count         8      dn_link   Its restart count, as sent in tdata[23:16]
up_ack                16     up_link   Last accepted upstream number, registered again as emu_dn_ack
up_wr_valid           1      up_link   A TLP word is offered
up_wr_ready           1      up_cdc    up_cdc takes it
up_wr_data and the    ...    up_link   The word and its sideband, as on up_rd\_ without abort (data,
sideband                               keep, first, last, class, entry, hseq, cpl_last)
up_wr_open            1      up_cdc    The write side runs
up_busy_e             1      up_cdc    Words or flush open, as seen from eclk
up_read_valid         1      up_link   Pulse: emu_dn_ack now covers a non-posted request
up_read_length        10     up_link   Its Length field, 0 for 1,024 DW
====================  =====  ========  ===============================================================

Wake and busy of the link units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

up_link registers e_link_wake on eclk_on from the port buffer, a held emu_up_tvalid and dn_wake_e, and forms e_link_busy from its own state, the awaited echo and the busy flags of dn_cdc, dn_link and up_cdc. On lclk, dn_busy_l and up_busy_l both go into tx_busy_l, and up_wake_l is registered on lclk_on. A side whose flush handshake is open counts as busy, so a core stays awake while the other domain is in reset and until the FIFOs are open again.

Ingress data path
-----------------

rx_front holds each accepted beat for one cycle on lclk_on, and that register is rx_wake, so the root gate opens for the edge on which rx_decode takes the beat. rx_decode has three register stages before it writes. Stage A decodes header DW0 (class, header size, data credits), stage B prepares the credit thresholds and stage C holds the overflow decision. The payload length comes from the Length field, so rx_tkeep is not used and a TLP digest after the payload is not stored.

Overflow check
~~~~~~~~~~~~~~

credit_ctl adds to each free counter a difference that it prepared in the cycle before, from its registered releases and rx_decode's registered takes. A take therefore shows in the free counts two cycles after rx_decode registered it, and rx_decode checks each header against the free count less the takes of the two headers ahead of it. The take of the header just ahead is decided in the same cycle, so stage B prepares both sums, with and without that header, and stage C picks one with its decision. The loop is then a register, a compare and a mux, and back-to-back one-beat TLPs are checked exactly. NPH is checked against credit_ctl's counter. At the last beat a non-posted TLP is also dropped if np_entry_avail or np_slot_avail falls short, which the credits rule out, and it then releases its credits like any other drop.

Slot writes
~~~~~~~~~~~

Payload DW0 always starts a slot. Each beat offers up to three slots, and rx_decode writes those that the TLP's data credits still cover.

===========  ================================  =====================================================
Beat         4 DW header                       3 DW header
===========  ================================  =====================================================
First        lanes 4 to 7                      lanes 3 to 6, and lane 7 alone if it is also the last
Later        lanes 0 to 3, lanes 4 to 7        lane 7 of the beat before with lanes 0 to 2, lanes 3
                                               to 6, and on the last beat lane 7 alone
===========  ================================  =====================================================

A posted or completion beat writes consecutive ring slots, which lie in different macros. A dropped TLP leaves its slots behind, and the ring pointer returns to the TLP's first slot. The header row is written at the first beat at the forward write position, which advances (fwd_wr_pos) only at the last beat of a stored TLP.

Non-posted payload is at most 8 DW, two slots, and a non-posted TLP that claims more is dropped as unknown. It is held until the last beat and written there, in the cycle of np_alloc_valid, into np_slot_a and np_slot_b as offered in that cycle. The two slots always lie in different macros, so both are written in that cycle.

Store reads
~~~~~~~~~~~

A write from rx_decode takes its macro for the cycle. Dispatch asks each macro for the slot among the next four of the message that lies in it, and ingress_store grants the request on every macro that is not written. The row is captured at the macro pins in the cycle after the read and selected (ds_sel_lo, ds_sel_hi) one cycle later. A macro whose captured slot leaves in this cycle's word is asked at once for the slot four further on, so each macro delivers a slot every second cycle. With back-to-back 256-byte writes arriving at line rate, which write two macros in every cycle, dispatch delivered 1.21 slots per cycle in the cluster testbench, against the 0.75 that the emulator side drains.

Dispatch
~~~~~~~~

Dispatch has a fetch stage, which reads the next header, and a send stage, which writes the current message. The fetch stage claims the tracker's head request when np_head_fwd_pos equals the number of forward headers read so far, and otherwise reads the next forward header. It takes fwd_wr_pos through a register, so a forward TLP that arrives right behind a non-posted one becomes visible only after the tracker shows that request at its head, which it does in the cycle after np_alloc_valid. A claim waits for an idle send stage, an empty output register and dn_wr_room2, so the message always fits in dn_cdc. Nothing else is fetched while a claim is open.

A message takes the sequence number at which dispatch stands, and the number advances when dn_cdc takes the message's last word. np_sent follows one cycle later with that number. After lrst_n, and after each time e_rst_seen_l has been high, the first message is the restart (tdata[7:0] = 1). Its tdata[8] is set from lrst_n until dn_cdc has taken a restart that carries it. Dispatch then keeps a mark until dn_link holds the flag, and sets the flag again if e_rst_seen_l rises while the mark stands. dn_link shows that it holds the flag by flipping flag_toggle when it takes a restart carrying the flag from dn_cdc, and dispatch sees the flip through the two stages of u_flag_toggle_sync. erst_n clears flag_toggle, and when the reset view and a flip reach dispatch in the same cycle the reset view wins. dn_link adds the count. Once dn_link holds the flag, an erst_n reset drops the restart if the emulator has not yet taken it. dn_link therefore keeps the flag in a register of its own, flag_owed, which erst_n leaves alone, sets it when it takes a restart that carries the flag and clears it when a restart is taken on emu_dn\_. It ORs the register into tdata[8] of every restart, so the restart after the eclk reset carries the flag. The register has no reset, because the first restart after power-up carries the flag from dispatch anyway and every eclk reset view is also high during erst_n. The two cover each other without a gap, since the mark ends only once flag_owed is set or the restart has been taken on emu_dn\_. They can overlap, because dispatch sees the flip two or three lclk edges late and e_rst_seen_l sees e_rst_n two edges late, so if the eclk logic enters reset in the eclk cycle in which the emulator takes the restart, or in the next, dispatch may still set the flag on the next restart. A restart that the emulator takes while erst_n is low but before the eclk logic enters reset counts as taken. That repeat changes nothing at the emulator. At most one beat is accepted on emu_up\_ between the take and the eclk reset, and up_link drops every message until the echo, so no emulator read gets through. Its issued totals are still zero from the first restart, and the flag sets them to zero again.

While e_rst_seen_l is high dispatch writes nothing and drops the word in its output register, since dn_cdc flushes what it holds. A forward TLP whose message was started is dropped: its unread slots are released through cut_valid two lclk cycles after the edge on which dispatch first sees e_rst_seen_l, and CUT_TLPS counts it in the same cycle. A non-posted request is given back with np_unclaim and sent whole after the restart. A forward header that was fetched but not started waits and follows the restart. dn_wr_abort is therefore never set.

Credit releases
~~~~~~~~~~~~~~~

=========  =================================================  ===============================
Credits    Freed by                                           Cycles to fc\_ output
=========  =================================================  ===============================
PH, CplH   Header row read (grant of fhs_rd_req)              4 (CplH to the grant in 5)
PD, CplD   Data slot read (grant of ds_rd_req)                3 (CplD to the grant in 4)
NPD        Last word of the request's message taken           3
NPH        np_retire_count                                    1
Drops      rx_decode at the last beat, cuts after erst_n      in the room that is left
=========  =================================================  ===============================

Each fc\_ output is registered. Releases from reads, np_sent and retirements go first, and credits of dropped and cut TLPs fill the room that is left, at most 32 PD credits a cycle. Assertions in credit_ctl check that every read or retirement release reaches fc\_ within three cycles of its pulse there, and that no counter leaves the range from zero to its initial value. Completion credits freed by reads and cuts also go to grant_cplh_limit and grant_cpld_limit, two cycles after their pulse. Those of a dropped completion go back to free_cplh and free_cpld only, because nothing was read out to the emulator.

Signals between the ingress units (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =====  =============  =============================================
Signals                             Width  From           Meaning
==================================  =====  =============  =============================================
beat_data, beat_user, beat_last     258    rx_front       The beat held while rx_wake is high
free_ph to free_cpld (six)          47     credit_ctl     Free counts and completion reserves
take_ph to take_cpld (six)          23     rx_decode      Credits taken by the header decided in the
                                                          cycle before
drop_valid, class, data, taken      13     rx_decode      Pulse at the last beat of a TLP that was not
                                                          stored, with its class, data credits and
                                                          whether its credits had been taken
ds_wr_en, ds_wr_row, ds_wr_data     548    rx_decode      Write of each data macro, with row and data
fhs_wr_en, fhs_wr_row, fhs_wr_data  137    rx_decode      Header row write
fwd_wr_pos                          9      rx_decode      Forward headers stored, with a wrap bit
ds_rd_req, ds_rd_row                36     dispatch       Read request and row for each data macro
ds_rd_grant                         4      ingress_store  Granted in this cycle (macro not written)
ds_sel_lo, ds_sel_hi                4      dispatch       Selection among the captured rows
ds_rd_lo, ds_rd_hi                  256    ingress_store  The selected rows
fhs_rd_req, fhs_rd_row              9      dispatch       Header row read request
fhs_rd_grant, fhs_rd_data           129    ingress_store  Grant and captured header row
rd_rel_ph to rd_rel_npd (five)      10     dispatch       Credits freed by reads, and NPD at np_sent
cut_valid, cut_class, cut_data      12     dispatch       Unread data credits of a TLP cut by erst_n
decode_busy, credit_busy            2      rx_decode and  Work held, joined with dispatch's own into
                                           credit_ctl     ingress_path_busy
==================================  =====  =============  =============================================

Transmit path
-------------

tx_buffer stores each upstream TLP whole in u_cb0 and u_cb1, and tx_out sends it to the controller once its last word is stored. A word of 256 bits is one row of u_cb0 (bits 127:0) and the same row of u_cb1 (bits 255:128). Rows 0 to 223 form the main ring, which holds posted TLPs and completions, and rows 224 to 255 the non-posted ring, which holds the emulator's own requests while they wait for tx_np_credit or a read_table entry. A non-posted request is one or two words (a 4 DW header and at most a 32-byte CAS operand), and the emulator keeps at most 16 of them outstanding. The emulator stops counting its requests at a restart, so at an erst_n reset tx_buffer drops every request in the non-posted ring that has not started on tx\_ and refunds its budget to the grant (Credits toward the emulator). The ring then holds only requests that the emulator counts, so 32 rows always have room and a request never waits in up_cdc in front of the completions behind it. The main ring keeps the other 224 rows, which hold the largest TLP (129 words with a 4 KB payload) with room for more behind it.

Each ring has a descriptor queue, with 32 places for the main ring and 16 for the non-posted ring. A descriptor holds the TLP's last row, the DW count of its last word and a flag for a one-word TLP. A non-posted descriptor also holds the request's read_table key and Length, 36 flops taken from the input register while the first word waits there. It is pushed when the last word is stored, and only then does the read side see the TLP.

Writes
~~~~~~

The macros are single-port, and a read always takes them first. Upstream words wait in one input register for a cycle without a read. up_rd_ready is a register that is high only while the input register is empty, so the write side takes at most one word every two cycles, which is more than the 0.38 words a cycle that up_cdc can bring.

A completion is checked at its first word and again at its last. For each check cpl_check_valid is high in the cycle after the word is taken, and the word is written or dropped when cpl_check_match is seen in the next cycle. A first word that does not match is dropped with the rest of its message. A last word that does not match belongs to a configuration request that expired while its completion was being stored, so the whole completion is dropped. A one-word completion gets both checks, one after the other. The word is written into the macros in the cycle of the match whatever the result, and cpl_check_match only decides whether the write counts, which keeps it off the macro pins. A row written for a dropped word lies beyond the write pointer.

A cut message (up_rd_abort with up_rd_last) is not written. Its ring goes back to the row after its last complete TLP, and a matched completion reports cpl_done_cut. cpl_done_valid comes in the cycle after the last word is stored or the cut is seen. The input register holds the next word until then, so it always comes before the next completion's first check.

Read order
~~~~~~~~~~

The read side starts a TLP only at a TLP boundary and then reads one word a cycle until its last word. Locally built completions wait in a queue of two places. Each local completion and each non-posted descriptor holds the number of main ring TLPs that were complete but not yet started when it was queued. The number falls at every main ring start, and the entry is due when it reaches zero. At each boundary the read side starts the first of these that it finds:

1. the oldest local completion, if it is due,
2. the oldest non-posted request, if it is due, out_np_credit is high, read_table has a free entry or a live entry with its key, and the previous request's first beat was accepted three or more cycles before,
3. the oldest complete main ring TLP.

A local completion is one beat with tkeep 8'h07. It leaves after the posted TLPs and completions that were complete when it was taken, whatever the state of a partly stored TLP. The non-posted counts see each start one cycle late to keep the start decision off their flops, and a request becomes ready only three cycles after the start that makes it due. One-word main TLPs can start in the two cycles between, so up to two more main TLPs can pass a waiting request, which the order allows. That needs the request to be stored behind a TLP that has not started, which happens only while tx_tready holds the read side. ``make unit-tx-order`` measures it on tx_buffer and tx_out alone. Two places are enough for the local completions, because a full queue only holds lc_ready low, and a queue of two passes on one completion a cycle. After an eclk reset the tracker hands over every sent entry's completion one a cycle, and they follow the main ring TLPs that were complete before each of them.

tx_np_credit is registered at the pin in tx_out (out_np_credit). When a non-posted request starts, np_wait takes the number of beats up to and including its first beat, and counts down with out_beat_sent. The next request may start in the cycle after np_ready sees np_wait at zero, which is three cycles after that beat was accepted. out_np_credit then shows tx_np_credit from the second cycle after the acceptance, which the interface requires to show the request.

These rules decide the cases that meet at one resource or in one cycle.

=============================================================  ==================================
Case                                                           Outcome
=============================================================  ==================================
A read and a write in the same cycle                           The read takes the macros
A local completion taken in the cycle in which a main ring     The local completion goes first
TLP's last word is stored
A local completion and a non-posted request due together       The local completion goes first
A non-posted request due and a main ring TLP complete          The non-posted request goes first
=============================================================  ==================================

Output stage
~~~~~~~~~~~~

A read issued in cycle N is captured in flops at the macro pins at the end of N + 1 and reaches tx_out in N + 2. tx_out holds four beats, in its output register and three skid entries. tx_buffer counts the beats that it has issued and tx_out has not yet sent, and issues a read only while the count is below four or out_beat_sent returns a beat in the same cycle. A beat sent in cycle N therefore frees a place for a read in N + 1, and the three skid entries cover the beats in flight when tx_tready falls. tx\_ carries one beat a cycle while tx_tready is high, with no gap inside a TLP or between complete TLPs. A non-posted request that is the only complete TLP may wait for out_np_credit to show the previous request (Read order). tx_tready goes straight to the enables of the output register, because a registered ready would lose the beat after every stall. That path has the 561 ps left after the 380 ps input budget.

tx_buffer's busy flag is high while anything is stored, queued or in flight to tx_out. The top joins it with up_cdc's up_busy_l into tx_busy_l.

Signals between tx_buffer and tx_out (lclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ========  =============================================================
Signal          Width  From      Meaning
==============  =====  ========  =============================================================
out_beat_valid  1      buffer    A beat is offered, and tx_out always has room for it
out_beat_data   256    buffer    Beat data
out_beat_keep   8      buffer    DW enables
out_beat_last   1      buffer    Last beat of a TLP
out_beat_sent   1      tx_out    A beat was accepted on tx\_ in the cycle before
out_np_credit   1      tx_out    tx_np_credit, registered at the pin
==============  =====  ========  =============================================================

Known limitations
-----------------

* A completion that matches no read table entry is stored, read out and added to the grant like any other, although no budget was taken for it. lrst_n comes with the controller's transaction layer reset, which discards the host's answers to earlier requests, so such a completion comes only from a host that breaks the protocol.
* The tracker builds one local completion every five cycles, so the retirement of all 32 entries after an erst_n reset takes 160 lclk cycles.
* Near-timeout events leave through the ring node at about one per 60 ns, lowest entry first. Each entry counts the events it owes, up to three, from the cycle a request reaches the threshold until its event is handed to the ring node, and the count survives retirement and reuse. The spare entry avoids entries that owe events, so a count above one needs every free entry to owe one. A fourth event owed by one entry is dropped. In a directed test outside the bench, four waves of 32 requests answered just after the threshold lost 26 of 128 events this way, and two waves of 28 lost none.
* The layout of release 1.0 (layout run 006) has two scan faults that route-check finds and later layouts do not have. Scan chain 7 ends on u_ring_node.u_e_req_sync.stage[0], the first stage of a synchronizer from rclk to eclk, because the trace then counted a slew buffer that repair later removed. The widest scan enable leaf drives 48 registers, because the repair after the clock tree removed half of the leaves. The output gate of chain 7 is held by scan_en in func and capture, so no unsynchronized value leaves the block, and the sign-off command's crossing, fanout, slew and capacitance checks pass on that layout.
