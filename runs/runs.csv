run,date,commit,stage,lclk_wns_ps,eclk_wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,2026-12-20,ca938cc,synthesis,-75.9,,-13584.2,,,,48974,19084.4,first full synthesis at NP_ENTRIES 32 (ideal clocks and no wires)
002,2026-12-20,ca938cc,placement,-38.4,220.0,-95.4,21.9,,,54636,,outline of the plan
002,2026-12-20,ca938cc,placement,-899.6,191.5,-68388.1,21.9,,,54739,,outline from the measured area; FAx1 chains in tx_buffer
002,2026-12-20,ca938cc,placement,-324.2,262.0,-9264.0,22.0,,,55183,,FAx1 barred; np_tracker search misses after legalization
002,2026-12-20,ca938cc,placement,-392.7,260.3,-21694.0,22.3,,,55202,,setup repair on the global placement; legalization moves cells up to 51 um
002,2026-12-20,ca938cc,placement,106.1,240.4,0.0,22.2,0.0997,,55186,21245,channel density caps removed
002,2026-12-20,9796d73,placement,78.8,232.5,0.0,22.2,0.0999,,55019,21229,scan outputs gated by scan_en; new np_tracker (49339 cells synthesized); all three modes meet setup
002,2026-12-20,9796d73,placement,81.6,229.9,0.0,22.0,0.0999,,55062,21233,OCC gates and muxes moved to the centre of their registers
003,2026-12-20,21cd9f1,cts,,,,0.9,,,,,flow constraints with test_mode and scan_en free; -179.6 ps on port paths to tclk (eclk to tclk bound)
003,2026-12-20,21cd9f1,cts,,,0.0,9.4,,,,,port paths to tclk left out; SRAM clock pins on register leaves; lclk insertion 369.1 ps over the cap
003,2026-12-20,21cd9f1,route,,,,,33,439,,,first route; u_ds1 supply pins 20 nm from u_ds2
003,2026-12-20,21cd9f1,cts,,,0.0,10.0,,,,,SRAM clock pins on own buffers; port buffers on lclk and eclk; lclk insertion 338.7 ps skew 41.2 ps
003,2026-12-20,21cd9f1,route,,,,,34,0,,,u_ds2 0.2 um off u_ds1
003,2026-12-20,21cd9f1,signoff,97.9,,0.0,-22.2,,0,,,whole run on the fourth route; hold in shift on ring ports; reset crossing; gatesim and bench items
003,2026-12-20,21cd9f1,cts,8.0,159.4,0.0,7.5,,,,21837,south pins in the free spans; global routing reserve 15%; tclk budget on functional ports; scan output buffers
003,2026-12-20,21cd9f1,grt,37.9,128.2,0.0,10.0,6,,,22042,six gcell edges one track over in the SRAM pin columns (free tracks left)
003,2026-12-20,21cd9f1,route,,,,,6,0,63405,22042,router and check_drc clean; lclk insertion 316.0 ps skew 37.0 ps and eclk 266.8 ps 34.0 ps extracted; SLVT 2.2%
003,2026-12-20,21cd9f1,signoff,,,0.0,,,0,,,whole run on the ninth route; slack and electrical pass; equiv against a synthesized netlist older than the RTL
003,2026-12-20,21cd9f1,cts,44.6,169.2,0.0,10.0,,,,21861,repair keeps the synthesized cones; lclk insertion 338.9 ps skew 39.0 ps and eclk 279.8 ps 20.4 ps estimated
003,2026-12-20,21cd9f1,grt,39.2,155.6,0.0,10.2,1,,,22027,one gcell edge one track over (free tracks left)
003,2026-12-20,21cd9f1,route,,,,,1,0,63031,22027,router and check_drc clean; SLVT 3.2%
003,2026-12-20,21cd9f1,signoff,,,0.0,8.6,1,0,63031,22027,whole run on the last route (--record); worst setup +56.3 ps over all groups; open: reset crossing (RTL) and tclk period in design.json; everything else passes
004,2026-12-20,3d9bd19,testmode,,,,,,,63031,22027,scan shift through 33 chains and OCC pulses pass on the routed netlist; four-state passes on the RTL
005,2026-12-20,f53ba33,route,,,,,0,0,63039,,flow as committed; 6736 hold buffers; wire 565898 um
005,2026-12-20,f53ba33,route,,,,,,,,,no hold check at D of lclk and eclk scan flops on tclk; 6467 hold buffers (dropped)
005,2026-12-20,f53ba33,route,,,,,0,0,61067,,chains reordered by falling tclk arrival after the tree; rclk and tclk exclusive; 3615 hold buffers; wire 668091 um
005,2026-12-20,f53ba33,route,,,,,0,0,59325,,as above with leaves within 10 ps taken by place (kept); 3869 hold buffers; wire 555774 um; worst setup +60.7 ps after the tree
006,2026-12-20,9214516,route,,,,,0,0,59951,,RTL fixes before freeze; sign-off slack +42.7 ps hold +6.8 ps
006,2026-12-20,b6f7934,signoff,,,,,0,0,60374,,outline of the first freeze; whole run failed crossings (bypass built with a consensus term), scan-sim and four-state
006,2026-12-20,116c5a0,signoff,84.5,,0.0,10.2,0,0,58487,21371,clean checkout; SIGNOFF PASS; every own check passes; 563942 um of wire
007,2026-12-20,7bb3d18,signoff,84.5,,0.0,10.2,0,0,58487,21371,clean checkout; SIGNOFF PASS with --record; four-state-netlist failed (its folder emptied by the RTL run beside it)
007,2026-12-20,85f9d43,signoff,84.5,,0.0,10.2,0,0,58487,21371,release 1.0; clean checkout; SIGNOFF PASS with --record and then with --release (11 planted faults caught); ten own checks pass; DEF identical to run 006
008,2026-12-20,848e1c4,signoff,100.3,,0.0,9.3,0,0,59369,21484,clean checkout; new layout (chain ends off synchronizer first stages; scan enable leaves held); SIGNOFF PASS with --record; views-sdc-check failed (func and capture FF setup 4.06 ps off)
009,2026-12-20,15e3259,signoff,100.3,,0.0,9.3,0,0,59369,21484,clean checkout; hand-off SPEF from OpenROAD's extractor; SIGNOFF PASS with --record; DEF identical to run 008
010,2026-12-21,7ace9d7,signoff,100.3,,0.0,9.3,0,0,59369,21484,release 1.1; --release on run 009's build (7ace9d7 adds documents and the record to 15e3259); SIGNOFF PASS; 12 planted faults caught; record 20 of 20
011,2026-12-21,dd61136,signoff,102.9,,0.0,8.9,0,0,57594,21296,clean checkout; hold repair with the kit's delay cells (15 ps after the tree; only failing ends at global routing); 1720 hold cells; SIGNOFF PASS with --record; timing-report failed (shift TT hold 18.8 against 21.0 ps; another tclk reference register)
012,2026-12-21,e669dae,signoff,102.9,,0.0,8.9,0,0,57594,21296,clean checkout; timing report holds each mode's closed clock gates while the budgets are measured; SIGNOFF PASS with --record; every own check passes; DEF identical to run 011
013,2026-12-21,20a0a9c,signoff,102.9,,0.0,8.9,0,0,57594,21296,release 1.2; --release on run 012's build (20a0a9c adds documents and the record to e669dae); SIGNOFF PASS; 12 planted faults caught; record 20 of 20
014,2026-12-21,838b101,signoff,111.4,,0.0,4.0,0,0,55645,21205,clean checkout; placement keeps no repair cells (GPL_KEEP_OVERFLOW 0); setup repair aims 50 ps high; 775 setup repair buffers (3421 before); SIGNOFF FAIL only in rebuilt (committed views of run 011); every own check passes
015,2026-12-21,c4b574c,signoff,111.4,,0.0,4.0,0,0,55645,21205,clean checkout; views rebuilt from run 014; SIGNOFF PASS with --record; every own check passes; rebuilt views equal run 014's
016,2026-12-21,786ca7d,signoff,111.4,,0.0,4.0,0,0,55645,21205,release 1.3; --release on run 015's build (786ca7d adds documents and the record to c4b574c); SIGNOFF PASS; 12 planted faults caught; record 20 of 20
017,2026-12-21,f62c23a,signoff,111.4,,0.0,4.0,0,0,55645,21205,same checkout moved to f62c23a (np_pass_mix phase in the testbench; no RTL or flow change); layout of run 015 reused; SIGNOFF PASS with --record; every own check passes; coverage and mutants unchanged
018,2026-12-21,a5d7653,signoff,111.4,,0.0,13.4,0,0,55736,21210,clean checkout; one hold cell after detailed routing at each end under 15 ps at FF (91 cells); SIGNOFF PASS with --record; every own check passes; committed views equal the rebuilt ones
019,2026-12-21,a007dda,signoff,111.4,,0.0,13.4,0,0,55736,21210,clean checkout; unit tests with mutant probe; np_pass_long phase; RTL assertions held off while the reset is unknown (same netlist); DEF equal to run 018's; SIGNOFF PASS with --record; every own check passes; coverage and mutants unchanged
020,2026-12-21,0025b41,signoff,111.4,,0.0,13.4,0,0,55736,21210,release 1.4; --release on run 019's build (0025b41 adds documents and records to a007dda); SIGNOFF PASS; 12 planted faults caught; record 20 of 20; 94 minutes
021,2026-12-21,da2f3d0,signoff,111.4,,0.0,13.4,0,0,55736,21210,clean checkout; testbench phases np_pass_local, event_owed and shortest lrst_n and rrst_n pulses; standalone constraints from the sign-off timer with a per-group check; DEF and netlist equal to run 019's; SIGNOFF PASS with --record; every own check passes; coverage and mutants unchanged; 61 minutes
022,2026-12-22,9935eb0,signoff,80.1,,0.0,13.8,0,0,55970,21208,clean checkout; dn_link keeps the lclk reset flag through an eclk reset (RTL fix for a failing test); new layout with its views; SIGNOFF FAIL in gatesim alone (lrst_from_idle on the routed netlist: two port checks armed through the scan shift); every own check passes
023,2026-12-22,dc30a6c,signoff,80.1,,0.0,13.8,0,0,55970,21208,clean checkout; eclk port checks of an lclk reset armed with the others; DEF equal to run 022's; SIGNOFF PASS with --record; every own check passes; gate simulation 24 of 24; 72 minutes
024,2026-12-22,972ac2e,signoff,81.0,,0.0,13.5,0,0,61744,22016,clean checkout; six RTL mends (grant of discarded completions; CplLk abort; lclk reset flag mark ends at flag_toggle; read table returns unused read budgets; stale-handle bypass; erst_n drops waiting emulator requests); new layout; SIGNOFF FAIL in rebuilt alone (views of layout run 022 committed); every own check passes; mutants 28 of 30 and 18 of 20; --record
025,2026-12-23,cdb40d6,signoff,81.0,,0.0,13.5,0,0,61744,22016,clean checkout; views of layout run 024 and its recorded figures; DEF and netlist equal to run 024's; SIGNOFF PASS with --release (12 planted faults caught; record 20 of 20); every own check passes; release 1.5; 144 minutes
026,2026-12-23,b8700db,signoff,106.3,,0.0,12.6,0,0,63205,22300,clean checkout; tx_buffer keeps request keys and Lengths in the non-posted descriptors and drops a head only when no request is being read (commit 86de584); new layout; SIGNOFF PASS with --record; every own check passes; mutants 28 of 30 and 17 of 20
027,2026-12-23,98ec73f,signoff,106.3,,0.0,12.6,0,0,63205,22300,clean checkout; views of layout run 026 and its recorded figures; views equal to layout run 026's; SIGNOFF PASS with --release (12 planted faults caught; record 20 of 20); every own check passes; release 1.6; 144 minutes
