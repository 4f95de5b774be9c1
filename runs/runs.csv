run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
place-q16,2026-12-25,puli_grid,3_3_place,0.305,0.000,,,,816643,25e861f,QUEUE_DEPTH 16; 11825 placed cells; 1461.12 x 979.02 um
place-q16,2026-12-25,puli_csa,3_3_place,-0.272,-1.962,,,,6560545,25e861f,on placed partition views; 37290 placed cells; 5945.28 x 1251.18 um
