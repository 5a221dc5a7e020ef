Hold cells after detailed routing
=================================

Runs 018 and 019 signed off a new layout from clean checkouts. The RTL,
constraints, synthesis, placement and clock tree are those of release 1.3.
One step was added after detailed routing, and it raised the worst hold
slack at FF from +4.0 ps (shift) and +7.5 ps (func and capture) to +13.4 ps
in every mode, with 91 more cells and the setup slack unchanged.

Cause and fix
-------------

The repair after the clock tree leaves every end 15 ps of hold on the
placement estimate (flow/cts_post.tcl), and the repair at global routing
mends only the ends that fail (flow/route_pre.tcl). Routed and extracted,
layout run 014 kept 3 ends under 10 ps at FF in func and 5 in shift. The
worst were scan links and the scan_in port paths, whose 0 ps budget counts
from the mean clock arrival:

::

    u_dn_link.out_beat[79]$_DFFE_PP_/SI     <- scan_in[3]                      4.0 ps (shift)
    u_dn_cdc.words[7][153]$_DFFE_PP_/SI     <- u_dn_cdc.words[6][154]/QN      7.5 ps (func)
    u_rx_decode.carry_dw[5]$_DFFE_PP_/SI    <- scan_in[25]                     8.0 ps (shift)

The flow now runs flow/route_post.tcl after detailed routing. It extracts
the routed block with the kit's extraction rules and the cut resistances of
the platform, as the views do, and reads the flow's constraints at both
corners with the derates. On run 014's route this view read within 1.4 ps of
sign-off at the worst ends (3.3 against 4.0 ps, 6.6 against 8.0 ps, 7.5
against 7.5 ps). Each end under 15 ps at the fast corner whose setup slack at
the slow corner is 60 ps or more then gets one HB1xp67 cell in front of its
pin. The cells are legalized, the changed nets routed incrementally and the
block extracted again, twice at most:

::

    hold pass 1: 90 ends under 15 ps at the fast corner
    worst slack min 13.34
    hold pass 2: 1 ends under 15 ps at the fast corner
    worst slack min 15.02
    hold cells after routing: 91

No end was left for setup. Detailed routing closed each pass with no
violation, after 2 and 1 in its first iteration. The router's own repair on
routed timing, with a hold margin of 15 ps on a copy of run 014's route,
found 86 ends and inserted 2,120 cells, and the resizer's hold repair on the
same extracted view found 90 and inserted 2,124. Both padded the input port
buffers and nets far from the ends, so the step places one cell per end
instead.

======================================  ==================  ==================
Figure                                  Run 015             Run 018
                                        (layout run 014)    (layout run 018)
======================================  ==================  ==================
Worst hold, func and capture, FF        +7.5 ps             +13.4 ps
Worst hold, shift, FF                   +4.0 ps             +13.4 ps
Worst hold, func and capture, TT        +20.3 ps            +22.2 ps
Worst hold, shift, TT                   +15.6 ps            +22.2 ps
Hold ends under 10 ps, FF (func/shift)  3 / 5               0 / 0
Hold ends under 15 ps, FF (func/shift)  120 / 126           42 / 41
Worst setup, func and capture, SS       +111.4 ps           +111.4 ps
Placed cells                            55,645              55,736
Cell area                               9,817.69 um2        9,823.00 um2
Wire length                             573,684 um          573,748 um
Power, workload at TT                   80.624 mW           80.625 mW
======================================  ==================  ==================

The new worst end at FF, u_tx_buffer.in_data[171] from
u_up_cdc.up_rd_data[171], read 15.0 ps in the step's view and reads 13.4 ps
at sign-off, so near the margin the view reads up to 1.6 ps high. The
clock arrivals of the sign-off report moved by less than 0.1 ps. No
existing cell moved, as a comparison of the two DEFs shows, so that change
comes from the wiring around the new cells.

Sign-off
--------

Run 018, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit a5d7653, gave SIGNOFF PASS, with every own check passing. Commit
a5d7653 also holds the hand-off views of the new layout, which were built
from a copy of the project beforehand, and the rebuilt check found them
equal.

Run 019, the same target on a clean checkout of commit a007dda, gave
SIGNOFF PASS with every own check passing. Commit a007dda adds unit tests,
the np_pass_long phase of the testbench and an RTL change to the assertions
alone, after which synthesis wrote the same netlist file. Its final DEF is
the same file as run 018's, and every figure of the two reports is equal
but the RTL simulation time:

::

    PASS  rebuilt      13 of 13 items passed, 5 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  slack        54 of 54 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  gatesim      24 of 24 items passed, 1693 s
    PASS  mutants      2 of 2 items passed, 1870 s
    PASS  clocks       27 of 27 items passed, 2207 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, levels, record

The record changed in four figures against run 015: hold slack 0.004025 to
0.013372 ns, cell area 9,817.69 to 9,823 um2, power 80.6242 to 80.6254 mW
and wire length 573,684 to 573,748 um.

Run 020, ``signoff run signoff/sra.toml --release`` on run 019's build at
commit 0025b41, which adds only documents and run records to a007dda, gave
SIGNOFF PASS with the release bars in 94 minutes. It caught all twelve
planted faults and matched all twenty recorded figures:

::

    PASS  faults       12 of 12 items passed, 3562 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sra: 31 passed; not applicable: frozen, antenna, levels

What was not checked: no crosstalk analysis was run, and the hold figures at
the SRAM data pins rest on the typical SRAM views, as before.
