run,date,commit,stage,lclk_wns_ps,eclk_wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,2026-12-20,ca938cc,synthesis,-75.9,,-13584.2,,,,48974,19084.4,first full synthesis at NP_ENTRIES 32 (ideal clocks and no wires)
002,2026-12-20,ca938cc,placement,-38.4,220.0,-95.4,21.9,,,54636,,outline of the plan
002,2026-12-20,ca938cc,placement,-899.6,191.5,-68388.1,21.9,,,54739,,outline from the measured area; FAx1 chains in tx_buffer
002,2026-12-20,ca938cc,placement,-324.2,262.0,-9264.0,22.0,,,55183,,FAx1 barred; np_tracker search misses after legalization
002,2026-12-20,ca938cc,placement,-392.7,260.3,-21694.0,22.3,,,55202,,setup repair on the global placement; legalization moves cells up to 51 um
002,2026-12-20,ca938cc,placement,106.1,240.4,0.0,22.2,0.0997,,55186,21245,channel density caps removed
002,2026-12-20,9796d73,placement,78.8,232.5,0.0,22.2,0.0999,,55019,21229,scan outputs gated by scan_en; new np_tracker (49339 cells synthesized); all three modes meet setup
002,2026-12-20,9796d73,placement,81.6,229.9,0.0,22.0,0.0999,,55062,21233,OCC gates and muxes moved to the centre of their registers
