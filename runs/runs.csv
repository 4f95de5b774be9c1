run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
place-q16,2026-12-25,puli_grid,3_3_place,0.305,0.000,,,,816643,25e861f,QUEUE_DEPTH 16; 11825 placed cells; 1461.12 x 979.02 um
place-q16,2026-12-25,puli_csa,3_3_place,-0.272,-1.962,,,,6560545,25e861f,on placed partition views; 37290 placed cells; 5945.28 x 1251.18 um
grid-route-1,2026-12-25,puli_grid,5_2_route,0.069,0.000,0.054,0,3,311190,25e861f,stopped at iteration 55; clk_core pin against sram_a_odd; figures at global route
grid-route-2,2026-12-25,puli_grid,6_eco,0.134,0.000,-0.042,0,0,311153,25e861f,pins 5 um from the banks; ECO stopped by DRT-1010 after extraction in its session; figures of the filled layout
grid-route-3,2026-12-25,puli_grid,6_final,0.133,0.000,0.043,0,0,311494,25e861f,extraction moved to the fill stage; 2 SRAM inputs over slew (0.703 ns) and 1 SRAM output over load
grid-route-4,2026-12-25,puli_grid,6_final,0.090,0.000,0.048,0,0,312068,25e861f,30% slew and cap margins; 6 SRAM inputs over slew (0.960 ns); sign-off found tie names, bare scan ports, 4 pins shorted to VDD
grid-route-5,2026-12-25,puli_grid,6_final,0.137,0.000,0.040,0,0,310555,25e861f,ties renamed, scan ports buffered, north row dropped, slew margin 50%; 3 SRAM inputs over slew after the ECO
grid-route-6,2026-12-25,puli_grid,6_final,0.313,0.000,0.0065,0,0,310355,25e861f,hold margin 0.1 ns before routing and 0.02 ns in the ECO; no ECO needed; sign-off passes all but mutants
grid-route-7,2026-12-25,puli_grid,signoff,0.043,0.000,0.041,0,0,311424,b11e004,new grid_drain RTL; final repair pass after the antenna repair; SIGNOFF PASS
csa-cts-1,2026-12-25,puli_csa,4_1_cts,0.055,0.000,0.098,,,6957076,b11e004,planned trunk and trees on routed partition views; estimated parasitics; global route then ran extra iterations against overflow (Metal2 67% and Metal3 52% of tracks in use); detailed routing not reached
csa-route-1,2026-12-25,puli_csa,5_1_grt,-0.595,-1.768,0.101,0,,705228,25e861f,routed partition views; DRT-0073 fixed by clipping the abstract; long nets to partition 0 unrepaired after incremental routing
csa-route-2,2026-12-25,puli_csa,5_1_grt,,,,,,,25e861f,last repair pass after global routing stopped on GRT-0183 twice; full reroute ended in GRT-0116
csa-route-3,2026-12-25,puli_csa,5_1_grt,-7.156,-22.663,-1.930,0,,,25e861f,pass skipped; trunk rule dropped under congestion; clk_core latency 1.47 to 5.55 ns; Metal5 closed over the partitions
csa-route-4,2026-12-25,puli_csa,5_1_grt,-7.156,-22.663,-1.930,0,,715004,25e861f,partition abstract open on Metal5 between its own supply shapes; global route unchanged to the picosecond
csa-route-5,2026-12-25,puli_csa,6_final,-2.627,-5.305,-0.006,0,0,717401,25e861f,detailed route 1683 s with no marker; filled layout -9.234 ns; one ECO round (512 nets) to -2.627 ns; trunk nets released for antenna diodes in the ECO
csa-signoff-1,2026-12-25,puli_csa,signoff,-2.627,-5.305,-2.197,0,4,717401,25e861f,layout and timing groups only; 2 trunk nets open under the wide rule; shift hold between clock trees; SIGNOFF FAIL
csa-route-6,2026-12-25,puli_csa,5_1_grt,-0.372,-0.372,0.100,0,,744356,d75718f,FIFO banks off partition 0's corridor; strip 321 um at 40%; clk_acq and clk_fab padded for shift; only miss the 12 ns fabric reset bound (now 15 ns)
csa-route-7,2026-12-25,puli_csa,6_final,-0.120,-0.736,0.039,0,0,744617,d75718f,run (A); functional ECO round only; shift round stopped by DRT-0206 on clk_trunk_west_2
csa-signoff-2,2026-12-25,puli_csa,signoff,-0.120,-0.736,0.039,0,,744617,d75718f,run (A); full run; shift hold, port skew, clock slew and func crossings pass; fails on 2 synchroniser stages before lockups, 1 open trunk net, 1 SRAM slew, setup
csa-route-8,2026-12-25,puli_csa,6_final,-0.745,-2.194,0.043,0,,744679,d75718f,Metal5-only trunk rule; both ECO rounds routed with no connectivity error; the shift round's repair_design put sg13g2_buf_1 repeaters on functional paths
csa-route-9,2026-12-25,puli_csa,6_final,-0.008,-0.008,0.046,0,,744706,9b1a3e6,run (D); synchroniser stages kept off tree changes; both ECO rounds; 1 SRAM input over slew behind sg13g2_buf_1
csa-signoff-3,2026-12-25,puli_csa,signoff,-0.008,-0.008,0.046,0,,744706,9b1a3e6,run (D); crossings, routing, LVS and parasitics pass; setup and 1 SRAM slew miss; DRC decks killed for memory at -j 6
csa-route-10,2026-12-25,puli_csa,6_final,0.223,0.000,0.015,0,0,752938,e591633,run (E); no sg13g2_buf_1, repeaters every 1000 um, dispatch trunk buffer sg13g2_buf_16
csa-signoff-4,2026-12-25,puli_csa,signoff,0.223,0.000,0.015,0,0,752938,e591633,run (E); SIGNOFF PASS; DRC 0 markers at -j 3; make checks 9 passed; scan shift 12 chains pass
csa-strip56-fence,2026-12-26,puli_csa,3_1_global_place,,,,,,,31c64d4,unit fences; timing-driven placement stopped (RSZ-2008); fenced legalizer moved cells up to 1320 um; ready chain -4.17 to -5.65 ns with fences released; not kept
csa-strip56-place,2026-12-26,puli_csa,3_3_place,-0.160,-1.276,,,,,31c64d4,5945.28 x 1319.22 um; units planned but not fenced; timing-driven placement
csa-strip56-grt-1,2026-12-26,puli_csa,5_1_grt,,,,31,,,31c64d4,Metal3 0.5 and Metal5 0.15 derating; overflow under the FIFO banks; trunk rule dropped on three nets
csa-strip56-grt-2,2026-12-26,puli_csa,5_1_grt,,,,0,,,a3ff083,Metal3 0.35 and Metal5 0.1; antenna repair found no site for 7 hold buffers under the west bank (DPL-0036)
csa-strip56-route,2026-12-26,puli_csa,6_final,0.088,0.000,0.017,0,0,,89d5990,rows 10 um from the macros; flow report of the ECO'd layout
grid-signoff-5,2026-12-26,puli_grid,signoff,0.043,0.000,0.041,0,0,311424,89d5990,clean clone build; signoff --release before the outline goal was copied
release-1,2026-12-26,both,make signoff,,,,,,,89d5990,clean clone; both levels to GDS (773 s and 2721 s); sign-off refused --record with --release; scan-sim passed (792 s); handoff wrote 23 files; 4532 s in all
grid-signoff-6,2026-12-26,puli_grid,signoff,0.043,0.000,0.041,0,0,311424,043f50d,SIGNOFF PASS with --release and the outline goal (1529880 um2); 30 checks; 815 s
csa-groups-route,2026-12-26,puli_csa,6_final,0.111,0.000,0.113,0,0,,b7c4a96,dispatch H-tree of four group taps and ungated groups at most 740 um wide; skew across clk_core 0.361 ns after the tree; flow report
csa-groups-signoff,2026-12-26,puli_csa,signoff,0.111,0.000,0.113,,,772083,b7c4a96,--only with --record: clock-pin slew passed; port skew in shift 1.449 ns and static drop 2.67% (VDD) failed
csa-units-a,2026-12-26,puli_csa,3_1_global_place,-0.822,-7.030,,,,,b7c4a96,registers' area first among the east units: encoders and fire follow the registers to x 3100 um; not kept
csa-units-b,2026-12-26,puli_csa,3_3_place,-8.078,-558.546,,,,,b7c4a96,encoders and fire moved under the west bank after global placement; before repair; not kept
release-2,2026-12-26,both,make signoff,,,,,,,d6376e1,clean clone; puli_grid SIGNOFF PASS with --release (1053 s with its build); the top stopped in the shift ECO's detailed route (DRT-0206 on two trunk nets) after a 0.461 ns shift hold miss; checks and scan-sim found no top layout
release-3,2026-12-26,both,make signoff,0.039,0.000,0.017,0,0,764136,4839c6c,clean clone; puli_grid SIGNOFF PASS with --release; puli_csa passed 29 checks and failed the record (excepted_endpoints 256 against 258 of b7c4a96); flat timing -0.143 ns; scan-sim passed; handoff 23 files; 6560 s
release-5,2026-12-26,both,make signoff,0.063,0.000,0.113,0,0,767658,35f6b8f,clean clone; puli_grid SIGNOFF PASS with --release; puli_csa passed 27 checks and failed routing LVS and parasitics on the open trunk net clk_trunk_ungated_2_1; four project checks refused that net; scan-sim passed; handoff stopped at the trunk report; 6305 s
release-6,2026-12-26,both,make signoff,0.063,0.000,0.113,0,0,767658,bae77c4,clean clone; SIGNOFF PASS with --release at both levels (29 and 30 checks); open-net stage routed clk_trunk_ungated_2_1 again; project checks 8 of 9 (flat timing -0.119 ns); scan-sim passed; handoff 23 files; 6874 s
csa-drive-a,2026-12-26,puli_csa,6_final,-0.076,-0.369,0.088,0,0,767693,6f724ac,buf_8 between each partition gate and its pin (pin slew 0.077 ns estimated); flow report; worst path from u_grid0/busy whose pin drove 0.123 pF to a buffer 378 um away; not kept alone
csa-drive-b,2026-12-26,puli_csa,6_final,0.080,0.000,0.113,0,0,774112,6f724ac,plus 280 buf_8 at the partition output pins; flow report met; sign-off routing found three open trunk nets that the open-net stage had missed
csa-drive-c,2026-12-26,puli_csa,6_final,0.081,0.000,0.113,0,0,774112,fbc5b1d,open-net stage reads its extraction back and routed the three nets again; sign-off routing and parasitics pass; flat timing passes (func +0.043 / +0.041 ns)
release-8,2026-12-26,both,make signoff,0.081,0.000,0.030,0,0,774112,7ad5a8e,clean clone; SIGNOFF PASS with --release at both levels (29 and 30 checks; record passed); project checks 9 of 9 (flat timing func +0.043 ns); scan-sim passed; make signoff 6671 s; make handoff 23 files with manifest; 6837 s in all
csa-west-free,2026-12-26,puli_csa,3_3_place,-0.156,-1.272,,,,,d29b108,changed RTL (settings copies and table write stage) with the flow of release 1.0; encoders and fire placed at x 5.5 to 5.9 mm again
csa-west-moved,2026-12-26,puli_csa,3_3_place,-15.324,-1230.443,,,,,d29b108,encoder and fire cells moved into their west area after global placement; the legalizer spread them up to 635 um over the record FIFO's cells; not kept
csa-west-room,2026-12-26,puli_csa,3_3_place,-7.205,-89.203,,,,,d29b108,as csa-west-moved with the cells under the banks pressed east first; the gain's multipliers missed; not kept
csa-west-twice,2026-12-26,puli_csa,3_3_place,-1.412,-4.749,,,,,d29b108,global placement run again with the unit fixed in its area; the registers followed it west (median 1681 um); not kept
csa-west-fence,2026-12-26,puli_csa,5_1_grt,-0.154,-1.077,0.092,12429,,,d29b108,unit fenced west through global placement; -2.133 ns placed and -0.154 ns after the tree; global route did not converge (12429 overflows at five iterations between x 0 and 1500 um); not kept
csa-fence-more,2026-12-26,puli_csa,3_1_global_place,,,,,,,d29b108,registers or partition output areas fenced as well; the timing-driven placer stopped with RSZ-2008; not kept
csa-outputs3-moved,2026-12-26,puli_csa,3_3_place,-2.871,-148.728,,,,,d29b108,partition 3's output registers moved to their area after placement; 129 dispatch outputs missed; not kept
csa-pins-fence,2026-12-26,puli_csa,5_1_grt,-0.692,-5.960,0.099,11005,,,d29b108,only the 15 synchroniser and fire output flops fenced; the west 500 um of the band filled to 68% and global route did not converge; not kept
csa-pins-moved-a,2026-12-26,puli_csa,5_1_grt,0.129,0.000,0.098,10,,,d29b108,the 15 flops moved beside their pins after global placement and their placement buffers taken out; first global route converged (0 after 20 iterations); the antenna repair's reroute stopped on GRT-0232 with 10 overflows
csa-pins-moved-b,2026-12-26,puli_csa,6_final,0.049,0.000,0.074,0,,,d29b108,as csa-pins-moved-a with the top's antenna repair left to the rounds after detailed routing; flow report; partition pin skew 0.120 ns (make clock-tree); signoff --record (placement routing parasitics slack constrained exceptions sdc) passed
release-11,2026-12-27,both,make signoff,0.049,0.000,0.055,0,0,801921,aec962b,clean clone; SIGNOFF PASS with --release at both levels (29 and 30 checks; goals and record passed); project checks 9 of 9 (flat timing func +0.043 ns; partition pin skew 0.120 ns); scan-sim passed; make signoff 8612 s; make handoff 26 files with manifest; make handoff-check 12 of 12 sessions; 9053 s in all
eco-fire-a,2026-12-27,puli_csa_eco,6_0_patch,,,,,,,before e3d67d8,first ECO script: two flops found no gap in fill windows of 20 um (DPL-0036); windows widened to 50 x 25 um
eco-fire-b,2026-12-27,puli_csa_eco,6_eco,0.049,0.000,0.074,,,,before e3d67d8,gates named as their output nets (STA-1652 on their SPEF nodes) and reset and scan enable nets at 9 loads; the ECO round repaired 35 nets across the top; not kept
eco-fire-c,2026-12-27,puli_csa_eco,6_final,0.049,0.000,0.074,0,,802315,e3d67d8,gates named eco_ and every new pin on a net with room; 18 cells added and 3 removed; 52 nets rerouted; no repair in either mode; equivalence passed in a sign-off run of the working tree, and frozen placement failed only on the 3 removed gates, listed since
release-12,2026-12-27,puli_grid+puli_csa_eco,make signoff,0.049,0.000,0.055,0,0,802315,0b18a92,clone with build/ empty (layouts by make route at 563fe84 and make gds-eco at 3469d35; no stage rerun); SIGNOFF PASS --release on the partition (29 checks) and the ECO (31 checks: frozen 18 added 3 removed 0 moved 78 nets rerouted; equiv; goals; record); project checks 9 of 9 on the ECO layout; scan-sim 12 chains; make signoff 3957 s; handoff 26 files; handoff-check 12 of 12; 4515 s in all
marks-a,2026-12-27,puli_csa,5_1_grt,0.059,0.000,0.121,stopped,,,aa09e6c,clean clone; marks in the record FIFO (3234 cells and 59095 um2 in the FIFO unit); 36270 synthesized cells; placed -0.707 ns; +0.059 ns after the tree; first global route converged; the incremental route after the timing repair stopped on GRT-0232; die 7910552 um2 over the goal
marks-b,2026-12-27,puli_csa,4_1_cts,-8.561,-1263.640,0.150,,,,87ae43c,marks as a unit of their own moved into an area ahead of the gain after global placement; 392 buffers taken off; placed -11.013 ns on the gain's multipliers; stopped
marks-c,2026-12-27,puli_csa,3_3_place,-2.350,-35.900,,,,,9dc2b6b,scratch; marks fenced on the full-height area ahead of the gain; check_placement stopped on the region (vector range check) until the fence was taken away after global placement; not kept
marks-d,2026-12-27,puli_csa,5_1_grt,0.210,0.000,0.132,0,,,9dc2b6b,marks fenced in the rows level with the banks; strip at 56%; placed -0.439 ns; first global route converged; stopped for the die goal (7910552 um2)
marks-e,2026-12-27,puli_csa,5_1_grt,0.101,0.000,0.282,279,,,7dfe7cf,strip at 59% (die 7843132 um2) and requests registered at the marks; placed -1.427 ns (core reset recovery at the fire flops); first global route did not converge (GRT-0116); a probe of ten rounds left 279 overflows under the east bank where 23500 um2 of the gain had spread
marks-f,2026-12-27,puli_csa,5_1_grt,0.149,0.000,0.215,stopped,,,fd16652,record FIFO fenced under its banks too (5500 um2 of the gain left there); placed -0.017 ns; first global route converged after 30 iterations; the incremental route after the timing repair (441 cells added) stopped on GRT-0232
marks-g,2026-12-27,puli_csa,6_final,-1.070,-3.729,0.052,0,,,aa87f89,no timing repair at global routing on the top and its full route after repair_design at Metal3 0.25 (converged after 28 iterations); detailed routing clean; the first ECO round met -2.812 ns (422 endpoints) and left -0.991 ns by resizing; not kept
marks-h,2026-12-27,puli_csa,6_eco,-4.224,-122.591,-0.699,0,,,0e1106d,timing repair at global routing back; full route after the repairs at Metal3 0.25 converged (33 iterations); detailed routing clean; extracted setup -4.224 ns through hold cells on partition 0's gate enable (the repair had seen west-end clock latencies of 6.4 ns on the rerouted clock nets); stopped in the final stage
band-a,2026-12-27,puli_csa,5_1_grt,-0.267,-5.295,-0.026,0,,,scratch,Metal3 derated 0.15 and Metal5 0.05 on aa87f89's placement with aa87f89's global routing (no timing repair there); first route converged after 5 extra iterations; 47 buffers from repair_design; not kept
band-b,2026-12-27,puli_csa,6_final,0.096,0.000,0.077,0,0,824853,479042e,the same derates with the timing repair at global routing (+0.077 ns and hold +0.035 ns there); detailed routing clean in 1928 s; -0.231 ns before the ECO round (205 endpoints); one open net after it (clk_dispatch_root) routed again by the open-net stage
release-13,2026-12-27,puli_grid+puli_csa,signoff --release,0.096,0.000,0.077,0,0,824853,479042e,layouts of 479042e (partition from an empty build/ in 759 s; top from synthesis in 3740 s); release run in a clone of 0ea4582 beside the lock; SIGNOFF PASS --release on the partition (30 checks) and the top (31 checks); project checks 9 of 9 with the lockup-path check of 016d394 (8 of 9 before it); scan-sim 12 chains; handoff 26 files; handoff-check 12 of 12
grid-diodes,2026-12-28,puli_grid,signoff --release,0.020,0.000,0.027,0,0,314056,efd7a17,block diodes at every SRAM input and SRAM output load (336); stricter antenna deck 0 markers (9ba25d5 rebuilt: 3 gates over 220 up to 243.6 and 2 over 200); SIGNOFF PASS --release 30 checks; flow 921 s (9ba25d5 1132 s)
csa-diodes,2026-12-28,puli_csa,6_final,0.091,0.000,-0.058,0,0,,efd7a17,784 block diodes at partitions and FIFO SRAMs; detailed routing 3042 s with three antenna rounds; sign-off slack (--only) func fast hold -0.007 and shift fast hold -0.058 (43 endpoints) after the open-net step rerouted clk_dispatch_east_2 and clk_dispatch_west_1; not kept
csa-hold-a,2026-12-28,puli_csa,6_final,0.091,0.000,-0.032,0,0,825760,eae8f28,first hold pass: func repaired with 6 cells; its detailed route opened clk_dispatch_east_2 again; shift judged on the open net read no miss and missed 0.032 ns at 21 endpoints once it was routed again
release-14,2026-12-28,puli_grid+puli_csa,signoff --release,0.091,0.000,0.050,0,0,826506,eae8f28,second hold pass on routed open nets (shift 46 cells; no net left open); SIGNOFF PASS --release on the partition (30 checks) and the top (31 checks); scan-sim 12 chains 0 mismatches
