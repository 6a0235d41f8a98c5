run,date,commit,stage,wns_core_ps,tns_core_ps,wns_in_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_01,2026-12-21,8f2f767,synthesis,,,,,,,182865,,LANES=12 first full-size synthesis; far over 85k cells
route_01,2026-12-21,540b21f,cts,17.6,0.0,372.3,6.5,,,119038,20574,clock trees from the pins with RAM pins left on them; RAMs 316-356 ps against flops 327-363 ps at SS
