Integration notes
=================

Goral-SRA is placed twice on the chip, once for each x8 link. Both copies are the same hardened block with the same GDS, abstract, timing models and netlist, so whatever differs between them comes in through ports. The only such port is the ring node number, which is strapped on ring_node_id. Each copy has its own controller, transactor link, clocks, resets and scan ports.

The figures below come from the routed block of layout run 026, as run 026 built it from commit b8700db, and the parasitics that the sign-off command extracted from it in that run.

The two copies
--------------

ring_node_id[3:0] is the copy's address on the register ring. The node takes a request whose node field (flit bits 45:42) equals it and puts it into its own responses and events (Goral-SRA interface, Register ring). The two copies must therefore be tied to two different values that no other node on the ring uses, for example 4'd1 for the copy on link 0 and 4'd2 for the copy on link 1. The strap must only change while rrst_n is asserted. It is timed like the other ring inputs, with 5 ns on rclk, so tie cells anywhere near the south edge will do.

Abutment and pins
-----------------

The outline is 158.382 x 236.52 um. The west edge is the long edge and abuts the PCIe controller. The RX stream pins are on its lower half, the TX stream pins on its upper half, and the fc\_ sideband and lclk between them. The emulator link pins are on the east edge, emu_dn\_ low and emu_up\_ high, with eclk. The register ring, scan, test and reset pins, rclk and tclk are on the south edge. The north edge has no pins.

The table gives the pins of each group, with the span of their centres along the edge, in um from the lower left corner of the outline (views/sra.lef of layout run 026).

=====  =====  ===============================================  ====  ================
Edge   Layer  Ports                                            Pins  Span (um)
=====  =====  ===============================================  ====  ================
West   M4     rx\_ other than rx_tkeep                         260   y 58.0 to 98.3
West   M4     rx_tkeep (unused)                                8     y 0.8 to 111.1
West   M4     fc\_                                             12    y 111.2 to 112.2
West   M4     lclk                                             1     y 119.0
West   M4     tx\_                                             268   y 143.3 to 200.0
East   M4     emu_dn\_                                         196   y 1.4 to 115.9
East   M4     eclk                                             1     y 119.0
East   M4     emu_up\_                                         176   y 148.6 to 235.5
South  M5     ring\_, rclk, rrst_n                             104   x 1.1 to 14.3
South  M5     scan_in, scan_out, lrst_n, erst_n, tclk,         71    x 36.8 to 155.3
              test_mode, scan_en
=====  =====  ===============================================  ====  ================

The west edge has 549 signal pins, the east edge 373 and the south edge 175.

The abstract blocks M1 to M9 over the whole outline, so no chip wiring may cross the block.

Controller configuration
------------------------

The controller must advertise the adapter's initial credits: PH 192, PD 768, NPH equal to NP_ENTRIES, NPD 64, and infinite completion credits. It then adds each fc_*_inc value to its credit limit in the cycle it is seen. lrst_n must be asserted together with the controller's transaction layer reset, which discards partial TLPs on both streams and restores these initial credits. tx_np_credit must be high only while the controller can accept one more non-posted request from this adapter without waiting.

Clocks
------

lclk comes from the controller's clock output, eclk from the transactor link and rclk from the ring. They are asynchronous to each other, and the block needs no phase relation between them. tclk is used in the test modes only and is held low in functional mode. During capture, lclk and eclk must run at their functional rates, because each OCC takes its pulses from its own clock.

The table gives the insertion delay of each clock from its pin to the clock pins of the registers and SRAMs, as ``make clock-insertion`` measured it on the routed block of layout run 026 with the parasitics of run 026. Each sink's arrival is taken midway between its early and late arrival, so the 5% derates cancel. The last column is the latest arrival with the late derate, the figure that the specification's 350 ps cap on lclk and eclk applies to. lclk, eclk and rclk are measured in functional mode, tclk in shift, where it clocks every register. The register counts include the OCCs' own pulse registers on the ungated clock and, for tclk, the OCC control registers.

=====  =====  ======  =================  =====  =====  =====  =========
Clock  Mode   Corner  Sinks              Min    Mean   Max    Late, max
=====  =====  ======  =================  =====  =====  =====  =========
lclk   func   SS      13,010 registers   259.8  269.0  285.0  310.2
lclk   func   SS      8 SRAMs            258.0  263.1  268.2  287.8
lclk   func   TT      13,010 registers   196.1  204.7  219.2  237.4
lclk   func   TT      8 SRAMs            195.1  200.8  206.2  220.7
lclk   func   FF      13,010 registers   162.5  171.0  185.7  200.6
lclk   func   FF      8 SRAMs            161.7  167.9  174.1  186.1
eclk   func   SS      4,373 registers    238.0  246.7  265.0  282.3
eclk   func   TT      4,373 registers    179.5  189.1  204.8  217.8
eclk   func   FF      4,373 registers    148.4  159.1  171.7  182.5
rclk   func   SS      105 registers      120.9  121.6  122.3  131.6
rclk   func   TT      105 registers      90.6   91.4   92.0   98.8
rclk   func   FF      105 registers      74.6   75.5   76.1   81.6
tclk   shift  SS      17,484 registers   300.7  312.1  333.6  357.3
tclk   shift  SS      8 SRAMs            302.4  307.5  312.6  334.9
tclk   shift  TT      17,484 registers   231.1  241.8  257.3  277.7
tclk   shift  TT      8 SRAMs            233.1  238.8  244.2  261.0
tclk   shift  FF      17,484 registers   194.1  204.8  220.4  237.2
tclk   shift  FF      8 SRAMs            196.4  202.6  208.8  222.8
=====  =====  ======  =================  =====  =====  =====  =========

All figures are in ps. The register means agree with the clock arrival figures of run 026's sign-off report within their rounding. At the chip level the block counts as one sink of each clock at its mean arrival, because the port budgets below are counted from there. The mean moves with the corner (lclk from 171.0 ps at FF to 269.0 ps at SS), so the chip must balance against it at every corner and not at one alone. ``make clock-check`` in run 026 gives 310.2 ps of insertion and 33.6 ps of skew on lclk, and 278.6 ps and 20.3 ps on eclk, at SS with the late derate, against the specification's 350 and 80 ps. The check counts the seven pulse registers of each OCC apart. On eclk these are the latest sinks in the table (282.0 to 282.3 ps late at SS), so the table's 282.3 ps lies above the check's 278.6 ps.

Port budgets
------------

Each budget is the time that the outside of the block takes, counted from the clock's mean arrival at the block's registers from the table above, not from the clock pin. The timer does this by taking as reference pin the clock pin of the register nearest the mean at every corner. The registers next to the ports are all close to the mean, so they can be treated as clocked at it.

==================  ======  =====  ============  =================  ======  ====  ===============
Ports               Mode    Clock  Input delay   Output delay       Driver  Load  Port registers
                                   max / min     max / min                  (fF)  off the mean, SS
==================  ======  =====  ============  =================  ======  ====  ===============
rx\_, tx\_, fc\_    func    lclk   380 / 0       380 / 0            BUFx4   5     7.0
emu\_               func    eclk   625 / 0       625 / 0            BUFx4   10    9.6
ring\_              func    rclk   5000 / 0      5000 / 0           BUFx4   10    0.7
scan_in, scan_out   shift   tclk   2000 / 0      2000 / 0           BUFx4   10    16.6
==================  ======  =====  ============  =================  ======  ====  ===============

Delays are in ps. Capture uses the functional budgets on lclk and eclk, and puts the ring ports on tclk with 2000 ps. In shift every functional port is on tclk with 2000 ps, since the tester holds the inputs and ignores the outputs. The last column is the largest distance of a port register's arrival from the mean, from the sign-off command's clock check in run 026.

As an example, at SS an lclk input must settle at its pin no later than 380 ps after lclk rises at the registers, which is 649.0 ps after the edge at the lclk pin. It must not change earlier than 269.0 ps after that edge, when the registers capture. The chip meets both when the controller's launching registers are balanced to the block's mean arrival.

Resets
------

Each domain has its own reset port, sampled by two plain flops on the domain's clock, so both assertion and release are synchronous. The logic behind a port enters reset on the third rising edge of its clock after the port falls, and leaves it two edges after the port rises (Goral-SRA interface, Resets).

======  =====  ================
Port    Clock  Low for at least
======  =====  ================
lrst_n  lclk   3 lclk cycles
erst_n  eclk   3 eclk cycles
rrst_n  rclk   3 rclk cycles
======  =====  ================

The clock must run while its reset is low, or the domain never enters reset. At power-up all three ports must be held low until each clock has given three edges. The ports may change at any time and in any order, and a reset of one domain alone is allowed. The chip should drive each port from a register or its own reset synchronizer, so that it carries no glitch. Inside the block a reset port reaches its synchronizer within 941 ps, and it has no hold requirement.

In test mode (test_mode high) each synchronizer is bypassed by one AND-OR cell, and the port drives its domain's reset directly. The tester then holds the reset ports steady while clocks are pulsed.

Test
----

The modes are set by test_mode and scan_en (Goral-SRA interface, Test modes). There are 33 scan chains. Chains 0 to 31 are the core chains, stitched from the 17,474 scan registers, and chain 32 is the OCC control chain. No chain crosses a clock domain. The kit's scan flop shifts through its inverted output, so a core chain of odd length inverts between scan_in and scan_out. The pattern generator must take each chain's length and parity from the chain listing, which ``make scan-sim`` writes from the routed netlist. The figures below come from that listing on the netlist of layout run 026, as run 026 wrote it.

================================  =====  ==========  =======================
Chains                            Clock  Length      Inverting
================================  =====  ==========  =======================
0                                 rclk   105         yes
3, 9, 12, 15, 19, 21, 22, 26      eclk   545 to 546  3 and 19
the other 23 of 1 to 31           lclk   565 to 566  the 15 of length 565
32 (OCC control chain)            tclk   10          no
================================  =====  ==========  =======================

A load takes 566 shift cycles, which is 5.66 us at 100 MHz on tclk. Every chain shifts on tclk in shift mode.

The OCC control chain runs from scan_in[32] through the lclk OCC and then the eclk OCC to scan_out[32]. It shifts with the core chains, so it receives all 566 bits of a load and only the last ten stay. In the order in which they are shifted in, these ten bits are the eclk OCC's pattern bits 0 to 3 and enable bit, then the lclk OCC's pattern bits 0 to 3 and enable bit. For a launch and capture pair on lclk (pattern 0011) with the eclk OCC disabled, the last ten bits are therefore 0, 0, 0, 0, 0, 1, 1, 0, 0, 1. After the load, scan_en falls while tclk is low, and each enabled OCC passes one pulse of its own clock for each set pattern bit, from the fourth edge after the fall on. scan_en may rise again once each enabled OCC's clock has reached its eighth edge. The two copies' OCCs are independent, so each domain of each copy can be tested at speed alone while the others stay quiet.

Power
-----

The supply pins are straps on M9 that run over the whole height of the block (y from 1.071 to 235.449 um). They are 1.6 um wide, and VSS and VDD alternate 3.2 um apart, one of each every 21.6 um across the width.

=====  ======  =======================================
Pin    Straps  x of the left edges (um)
=====  ======  =======================================
VSS    8       4.28, then every 21.6 up to 155.48
VDD    7       7.48, then every 21.6 up to 137.08
=====  ======  =======================================

Inside the block the grid has M1 and M2 rails, straps on M3 to M7 and M8 straps under the M9 pins. Because the abstract blocks M9 over the outline, the chip grid reaches the pins from the Pad layer through V9.

The specification allows a static drop of 3% per rail, and the drops of the chip grid and of the block add up. The block's own drop was measured from its M9 pins with every pin shape held at the ideal supply, for the workload at TT with 5 mW in each SRAM, which draws 82.6 mW (118 mA at 0.70 V) per copy (run 026). What is left is the chip grid's share.

=====  ==================  =====  ===================
Rail   Block, run 026      Limit  Left for the chip
=====  ==================  =====  ===================
VDD    1.10% (7.73 mV)     3%     1.90% (13.3 mV)
VSS    1.07% (7.47 mV)     3%     1.93% (13.5 mV)
=====  ==================  =====  ===================

The chip grid must therefore keep every M9 pin shape of each copy within 13.3 mV of the supply on both rails, with both copies drawing. The spread between the pin shapes of one copy counts in this share, since the block's figure assumed them all at the same voltage.
