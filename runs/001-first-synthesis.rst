First full synthesis and tracker size
=====================================

The first synthesis of the whole RTL (slow corner, RVT and LVT with SLVT where
timing needs it, registers kept as written, scan twins and DFFHQx4 barred) gave
the cell count that sets NP_ENTRIES and the area that sets the outline.

Cell count
----------

The tracker is the only part whose size is free. We synthesized the full design
at four entry counts by changing NP_ENTRIES in a copy of the package:

==========  ===============  =========  ==========================
NP_ENTRIES  Synthesized      Registers  Area (um2, with macros)
==========  ===============  =========  ==========================
32          48,974           15,948     19,084
40          51,378           16,533     19,468
48          54,309           17,118     19,868
64          60,375           18,288     20,707
==========  ===============  =========  ==========================

Placement adds about 12% (port buffers, repair, the scan_en tree and the scan
output gates): at 32 entries the placed design holds 55,186 cells without taps.
Every larger count moves further from 50,000, so NP_ENTRIES stays at 32, its
lowest allowed value. The tracker itself is about 380 cells an entry, far more
than the plan's estimate, and the two CDC FIFOs hold 2,700 registers each.

Outline
-------

With 32 entries the synthesized area is 19,084 um2, of which 7,697 um2 are
standard cells and 11,387 um2 the eight macros. At 53% the core is 36,008 um2,
so 154.94 um wide and 232.41 um tall. Rounded to 2,869 sites and 861 rows it is
154.926 x 232.47 um (52.99%), and the die adds 1.08 um on each side for the pins.
The layout settings carry the derivation.

Not checked here: the synthesis estimate alone (ideal clocks, no wires) reads
-75.9 ps on lclk, which the placed timing below supersedes.
