Scan order and hold buffers
===========================

The layout of run 003 placed 63,039 cells against 49,542 synthesized, and
6,736 of them were hold buffers. These runs looked for the cause on the
committed design (commit f53ba33) and changed only the flow, each run from
the floorplan to the routed database with the same settings otherwise.

Cause
-----

With the hold buffers taken out of the tree stage's database, 4,643
endpoints had less than the 10 ps hold margin at FF. By clocks and pin:

=================  =========  =====================================================
Clocks             Endpoints  Pins
=================  =========  =====================================================
tclk to tclk       1,516      SI of the scan registers, and the SRAM write data
lclk to lclk       1,342      SI (1,080) and D (262), and the SRAM write data
eclk to eclk       807        SI (454) and D (353)
rclk to tclk       311        D, SI and ring output ports in the ring node
rclk to rclk       53         D
=================  =========  =====================================================

Most of them are shift paths. The chains were stitched by place after the
first global placement, before the tree existed, so about one register in
ten captured on a leaf that the clock reached later than the launching
register's. A register's clock to QN (37 ps at FF) then did not cover the
skew. The same tree carries tclk and the functional clocks below each clock
mux, so the SI paths showed on lclk and eclk as well.

The 311 rclk to tclk endpoints are paths that cannot exist. The flow
constraints leave test_mode free, so both clocks pass the ring's clock mux,
and nothing told the timer that the two never clock the ring node together.

Runs
----

=====================================================  =======  =============  ==========  ==============
Flow                                                   Cells    Hold buffers   Wire (um)   Route DRC
=====================================================  =======  =============  ==========  ==============
As committed (run 003's settings)                      63,039   6,736          565,898     0
No hold check at D of lclk and eclk scan flops on      n/a      6,467          n/a         n/a
tclk (shift only)
Chains reordered by falling tclk arrival after the     61,067   3,615          668,091     0
tree; rclk and tclk exclusive in the flow constraints
As above, leaves within 10 ps of each other taken by   59,325   3,869          555,774     0
place (kept)
=====================================================  =======  =============  ==========  ==============

A hold exception at the functional D pins in shift saved only 269 hold buffers, so
it was dropped: it would have needed an exception in the sign-off constraints
for little gain. Reordering by arrival alone halved the hold buffers but
added 18% of wire, since consecutive leaves of nearly equal arrival lay far
apart. Taking leaves whose arrivals lie within 10 ps of each other in order
of place kept nearly all of the gain and left the wire 2% shorter than
before. The 10 ps step stays below the margin between a register's clock to
QN and its SI hold time plus the hold uncertainty.

The kept flow reorders each chain in a hook after the clock tree
(flow/scan_order.tcl), ahead of timing repair. Each chain keeps its
registers, its scan input and its output gate, and still ends on a register
that is not a synchronizer's first stage. Buffers that repair had put on the
old scan paths and that no longer drive anything are removed (174 in the
kept run). After the tree, worst setup was +60.7 ps and hold met the 10 ps
margin.

Not done on these runs: sign-off, the scan shift simulation and equivalence.
They run on the layout of the next RTL, which carries this flow.
