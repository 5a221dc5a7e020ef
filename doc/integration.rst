Integration notes
=================

Goral-SRA is placed twice on the chip, once for each x8 link. Each copy is the same hardened block, so everything that differs between the copies comes in through ports: the ring node number is the static strap ring_node_id.

Abutment and pins
-----------------

The west edge is the long edge and abuts the PCIe controller. The RX stream pins are on its lower half, the TX stream pins on its upper half, and the fc\_ sideband and lclk between them. The emulator link pins are on the east edge, emu_dn\_ low and emu_up\_ high, with eclk. The register ring, scan, test and reset pins, rclk and tclk are on the south edge. Signal pins are on M4 to M7, and the supply pins VDD and VSS are straps on M9.

Controller configuration
------------------------

The controller must advertise the adapter's initial credits: PH 192, PD 768, NPH equal to NP_ENTRIES, NPD 64, and infinite completion credits. It then adds each fc_*_inc value to its credit limit in the cycle it is seen. lrst_n must be asserted together with the controller's transaction layer reset, which discards partial TLPs on both streams and restores these initial credits. tx_np_credit must be high only while the controller can accept one more non-posted request from this adapter without waiting.

Clocks and resets
-----------------

lclk comes from the controller's clock output, eclk from the transactor link and rclk from the ring. They are asynchronous to each other, and the block needs no phase relation between them. Each reset port may be asserted and released at any time, and the block synchronizes both edges. A reset must stay low for at least three cycles of its domain's clock, and that clock must run while it is low. A reset of one domain alone is allowed at any time, and the interface document's reset table (Goral-SRA interface, Resets) says what the other domains see.

Test
----

In shift mode (test_mode 1, scan_en 1) every flop is on tclk. In capture mode (test_mode 1, scan_en 0) the tester loads each OCC's pattern through the OCC control chain (scan_in[32] to scan_out[32]) and holds tclk still, and each enabled OCC then passes its programmed pulses of its own functional clock. The two OCCs of one copy are independent, so each domain can be tested at speed alone while the other stays quiet.

Power
-----

The static drop inside the block is held within 3% of the supply per rail, measured from the M9 pins with 5 mW in each SRAM. The chip's own drop down to those pins adds to it, so the chip grid must keep its share within the chip's budget less the block's measured figure, which the README gives.
