Clock tree and routing
=============================================  =========  ====  ======  =====  ========  ===
Change                                         lclk ins.  skew  Setup   Hold   Overflow  DRC
=============================================  =========  ====  ======  =====  ========  ===
Flow constraints, port paths to tclk timed     n/a        n/a   -179.6  +0.9   n/a       n/a
Port paths to tclk left out, SRAMs on leaves   369.1      59.3  +40.0   +9.4   33 edges  439
SRAMs on buffers of their own, port buffers    338.7      41.2  +27.1   +10.0  34 edges  439
u_ds2 moved 0.2 um off u_ds1                   338.7      41.2  +27.1   +10.0  34 edges  0
South pins out from under the data store       n/a        n/a   n/a     n/a    36 edges  0
Global routing reserve 15%, tclk port budget   337.8      56.3  +20.9   +9.8   6 edges   0
Scan output buffers                            345.2      36.8  +8.0    +7.5   6 edges   0
Repair keeps the synthesized cones (last run)  338.9      39.0  +41.7   +10.0  1 edge    0
=============================================  =========  ====  ======  =====  ========  ===

Times are in ps. Setup and hold are the worst over all clocks after the repair
behind the tree, estimated from placement. Overflow is the count of gcell edges
that global routing left over its adjusted capacity (each had free tracks),
and DRC the router's checker on the routed database.

Port paths to tclk
------------------

With test_mode free, tclk reaches the port registers too, and the first tree
missed setup by 180 ps on paths that do not exist:

::

    Startpoint: emu_dn_tready (input port clocked by eclk)
    Endpoint: u_dn_link.out_beat[51]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by tclk)
                          941.0  941.0   max_delay
                                -179.6   slack (VIOLATED)

The port's budget is on eclk, and the crossing bound from eclk to tclk then
applied to it. In shift the tester drives the ports on tclk, which the shift
constraints give a budget of their own. The flow constraints now give the
functional ports that tclk budget beside their functional one, so that hold is
repaired on tclk, and leave out setup between tclk and the ports' functional
clocks. The first version removed the tclk paths of the ports altogether,
and the sign-off run then found hold misses in shift on the ring ports
(below).

SRAM clock pins
---------------

The tree builder would give the eight SRAMs a tree of their own. We took
their clock pins off before the tree and joined each to the leaf of its
nearest ungated register afterwards. The clock check then read 369 ps on
lclk, 19 ps over the cap, at a register of the leaf that u_ds3 had joined:

::

     39   77.6  149.8   80.3 1243.4 ^ clkbuf_leaf_34__017136_/Y (BUFx6f_ASAP7_75t_SL)
                155.9   15.6 1259.0 ^ u_dispatch.dn_wr_class[1]$_DFFE_PP_/CLK

An SRAM clock pin loads 25 fF, as much as 40 register clock pins. A bound on
the leaf clusters' size and span (30 registers, 30 um) only moved the
problem to other leaves (377 ps). Each SRAM now gets a BUFx6f of its own on
the parent net of that leaf, beside the SRAM pin. A buffer at each of the
lclk and eclk pins also takes the trunk to the OCC off the pin's driver.
Above the branch muxes, the SLVT port buffer, gate and AO22 take 94 to 110
ps, against the 90 ps of the plan.

On the extracted fourth layout the check read 310.5 ps and 34.7 ps of skew on
lclk, and 258.9 ps and 23.2 ps on eclk, and on the extracted last layout
313.9 ps and 33.8 ps on lclk, 255.7 ps and 18.1 ps on eclk.

OpenROAD's report_clock_skew gives a larger figure, because it counts the
enable of each root gate, which a register at the end of the tree launches
into the gate at the top of it:

::

    Clock lclk
     307.91 source latency u_wake_l.reset_view_last$_DFF_P_/CLK ^
     -45.10 target latency u_occ_l.u_core_gate.u_icg/CLK ^
      28.00 clock uncertainty
      -6.31 CRPR
    --------------
     284.50 setup skew

That path meets setup, but it has 263 ps less of the cycle than a path
between registers.

Macro spacing
-------------

u_ds1 and u_ds2 stand back to back. On the site grid their obstructions were
20 nm apart, and the supply pins of u_ds1, which reach its east edge on M4,
broke the M4 spacing against u_ds2 439 times:

::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_ingress_store.u_ds2.u_macro
        bbox = (70.4560, 1.1040) - (70.5240, 1.2000) on Layer M4

u_ds2 now keeps 0.2 um from u_ds1, and the router and its checker report
none.

Global routing
--------------

The gcell edges left over capacity lay in the strip below the data store,
where south pins under the macros had to run along the edge, and along the
SRAM pin edges in the channels. The south pins now stand in the spans that
the data store leaves free (the ring west of u_ds0, the scan chains in the
two channels and east of u_ds3, in chain order). The remaining edges along
the pin columns all had free tracks, and detailed routing closed there with
no violation, so global routing now keeps a reserve of 15% instead of 25%.
Six edges remain, each one track over, in the pin columns of u_ds2 and
u_ds3.

Sign-off on the fourth layout
-----------------------------

The whole sign-off run on the fourth routed layout passed placement, grid,
macros, routing, lvs, equiv, rtl, corners, ir and power. Setup met in every
mode and corner (func +97.9 ps at SS). It failed:

* slack: hold in shift at TT and FF and in capture at FF, worst -22.2 ps, on
  ring_in_data to u_ring_node.ring_out_data (the tclk port paths that the
  flow constraints had left out, mended since);
* crossings: the reset scheme in func, because rst_sync asserts its output
  asynchronously and every register of the domain takes that output as a
  synchronous reset, so the raw reset reaches all of them (an RTL matter);
* electrical: the 33 scan outputs were driven by their AND gates with no
  buffer, because port buffering ran while the scan cells were held; each
  now has a buffer of its own;
* gatesim: test=lrst_from_idle on the final netlist, from all four starts.
  In its third test-mode setting the lclk OCC is disabled, so the fc\_ and
  tx\_ registers keep what the scan shift left in them, and the bench's port
  monitors count them on every lclk cycle (credits released beyond those
  consumed, PD 784 of 768). The synthesized netlist has no chains and
  passes. The bench should not judge those ports while test_mode is high;
* bench: tclk has no period in the design description, and coverage: one
  bench test failed on the bench's own checks.

On the ninth layout the timing checks of the sign-off command (slack and
electrical) pass in every mode and corner. With the extracted parasitics the
clock check reads 316.0 ps of insertion and 37.0 ps of skew on lclk, and
266.8 ps and 34.0 ps on eclk. SLVT is 2.2% of the cells (1,408 of 63,405),
and the utilization 61.2%.

The whole run on the ninth layout failed equiv on one register,
u_dn_link.out_beat[0], against the synthesized netlist. That netlist was
older than the RTL: dn_link had since been changed to reset tlast, and the
layout had been built from a new synthesis. The check's rtl comparison with
the RTL passed, and so did the equivalence of the final netlist with the RTL
in the equivalence checker. Until then we had taken the cones that repair
rebuilds for the cause, and the last run keeps them as synthesized
(-skip_pin_swap). That cost no slack (+44.6 ps on lclk behind the tree,
against +8.0 ps), so it stays.

Hold repair added about 7,000 buffers in every run with the flow
constraints (5,010 behind the tree and 2,231 at global routing in the last), most of them on paths that shift times between the lclk, eclk
and rclk trees and at the ports on tclk. Utilization after routing is 61%.
Figures that rest on the SRAMs' typical-only views are estimates.

Sign-off on the last layout
---------------------------

The whole run on the last layout (--record) passed placement, grid, lvs,
equiv, rtl, macros, electrical, parasitics, corners, slack, routing, power,
drc, ir and mutants. The worst slack of each mode at each corner, with
extracted parasitics:

=======  ==========  =========  ==========  =========  ==========  =========
Mode     SS setup    SS hold    TT setup    TT hold    FF setup    FF hold
=======  ==========  =========  ==========  =========  ==========  =========
func     +86.0 ps    +35.8 ps   +363.6 ps   +20.5 ps   +513.0 ps   +8.8 ps
shift    +86.2 ps    +199.0 ps  +363.7 ps   +129.3 ps  +510.5 ps   +85.7 ps
capture  +86.2 ps    +35.8 ps   +363.7 ps   +20.5 ps   +510.5 ps   +8.8 ps
=======  ==========  =========  ==========  =========  ==========  =========

The worst setup slack over all path groups, the crossing bounds included,
is +56.3 ps. gatesim now passes on both netlists, and the run failed only on
its pending row, which has been removed. The reset crossing stays open until
rst_sync changes, and so does the tclk period, which design.json does not
give. The run wrote its figures to runs/signoff.csv.

Pictures
--------

``doc/images/sra_placed.png`` is ``build/flow/place/sra.png`` from
``make place-image``, and ``doc/images/sra_routed.png`` is
``build/final/sra.png`` from ``make final-image``. Both leave out the power
grid, which would hide the cells.
