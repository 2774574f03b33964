run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,stdcell_macro_area_um2,notes
place-1,3_5_place_dp,-4.913,-4594.06,0.108,0.193,not routed,2423274,first placement of the complete RTL
place-2,3_5_place_dp,-6.190,-4499.34,0.144,0.194,not routed,2410997,place-1 with three RTL fixes
place-3,3_5_place_dp,-4.817,-1179.98,0.136,0.194,not routed,2454395,registered descriptor fetch in the loop engine
route-1,5_1_grt,-,-,-,6658,not routed,2456515,global routing not converged (overflow at iteration 25) and area at 4_1_cts
place-4,3_5_place_dp,-0.037,-0.05,0.115,-,not routed,2407603,stitched scan chains and setup repair after placement
signoff-1,6_final,-1.324,-241.4,-5.346,945,37856,2469093,"route capped at 2 passes, hold in shift at ss"
cts-1,4_1_cts,-,-,-,-,not routed,-,tree trials on signoff-2's placement and area not logged
signoff-2,6_final,-1.551,-50.37,-1.035,41,0,2476599,"SIGNOFF FAIL on stale pending rows, hold in shift at ss"
hold-1,5_1_grt,+0.083,0,-0.013,91,not routed,-,"shift hold repair on an earlier placement, hold in shift at ff"
rc-1,rc,-1.536,-85.6,-,-,-,-,"RC fitted to signoff-2, WNS estimated (extracted -1.551)"
cts-2,4_1_cts,+0.054,-,+0.063,-,not routed,-,core_clk trunk on a copied placement and area not kept
T1,5_1_grt,-,-,-,52,not routed,2470879,"trial stopped in the repair after global routing, area of the 4_1_cts database"
T2,5_1_grt,-0.313,-,-,49,47508,2506124,"trial: padding 1, met1 0.35, DRC of pass 0, area of the 5_1_grt database"
closure-1,5_1_grt,-0.958,-12.67,+0.050,0,not routed,2318427,"clean checkout, flow repair -0.223 ns (5), WNS by own STA, area at pin placement"
closure-2,5_1_grt,-1.004,-21.09,+0.050,0,not routed,2528958,"SRAM output buffers, flow repair -0.139 ns (3), WNS by own STA, area of the 5_1_grt database"
bench-3,bench,-,-,-,-,-,-,CI sign-off part on c8cdf15
route-c2,5_2_route,-1.004,-21.09,+0.062,0,43876,-,"closure-2's global routes, stopped after pass 2"
closure-4,5_1_grt,-1.802,-,-,45,not routed,-,"trial: met1 0.45, met2 0.35, stopped in repair at -0.945"
closure-3,5_2_route,-0.162,-,+0.062,0,254,-,"repair after antennas, stopped after pass 15"
P5,5_2_route,-0.100,-,+0.091,0,47097,2529164,"trial: placement density 0.50, stopped after pass 1, area of the 5_1_grt database"
P6,5_2_route,-0.243,-,+0.061,0,76476,2529411,"trial: soft blockage at the cache, stopped after pass 0, area of the 5_1_grt database"
T3,5_1_grt,-,-,-,65,not routed,-,trial: lower capacity in the decoder box
ci-5,ci,-,-,-,-,-,-,".ci/run on 0f66f83, passed in 27 min 51 s"
closure-5,6_final,+0.018,0,+0.057,0,56,2531601,"released as 1.0, 20 route passes, DRC after pass 19"
release-1.0,release-check,+0.018,0,+0.057,0,56,-,signoff --release on closure-5 at 0dc6e79: SIGNOFF FAIL
closure-6,6_final,-0.151,-0.167,-0.002,2,12,2549055,"ten trunk regions, 21 route passes in 1 h 33 min, SIGNOFF FAIL"
ci-6,ci,-,-,-,-,-,-,".ci/run on f7dec7b, 20 min 54 s (checks 339 s, iop 306 s, gpl 948 s, nests 47 s)"
closure-7,6_final,-0.290,-0.290,+0.055,4,2,2548841,"ECO round added, SIGNOFF OPEN at c2ced8b, area before ECO"
ci-9,ci,-,-,-,-,-,-,".ci/run on 56ccd88, 18 min 48 s (checks 314 s, iop 271 s, gpl 857 s, nests 43 s)"
ci-10,ci,-,-,-,-,-,-,".ci/run on 2bf204d, passed in 21 min 6 s"
closure-8,6_final,+0.006,0,+0.059,3,0,2551398,"corrected leaf balance, SIGNOFF FAIL on stale rows, area before ECO"
ci-11,ci,-,-,-,-,-,-,".ci/run on c9ac980, 22 min 58 s (checks 338 s, iop 354 s, gpl 1024 s, nests 55 s)"
closure-9,6_final,+0.072,0,+0.059,3,0,2551398,"clean checkout, SIGNOFF OPEN on 1 antenna net, area before ECO"
closure-10,5_4_eco,+0.001,0,+0.059,3,0,-,"ECO only, round 2 not kept, no sign-off"
ci-13,ci,-,-,-,-,-,-,".ci/run on 45218f2, passed in 24 min 4 s"
closure-11,6_final,+0.066,0,+0.059,3,0,2552195,"ECO on closure-9's database, SIGNOFF PASS at c7aec65, area of the final database"
ci-14,ci,-,-,-,-,-,-,".ci/run on 22cf05e, passed in 19 min 49 s"
release-1.1,6_final,+0.066,0,+0.059,3,0,2552195,"clean build at 4e5cf27 to GDS, final database equal to closure-11, sign-off not run yet"
pacing-1-grt1,5_1_grt,-2.164,-1203.4,-0.078,0,not routed,-,"64-entry buffers; core_clk hub nets detoured on met1 and met2"
pacing-1-grt2,5_1_grt,-,-,-,0,not routed,-,"resistance-aware route; stock repair stopped on GRT-0183"
pacing-1-t1,3_5_place_dp,-0.451,-0.75,0.173,-,not routed,-,"trial: lane strip density 0.65; ideal clocks; not kept"
ci-15,ci,-,-,-,-,-,-,".ci/run on cbc07de, passed in 16 min 4 s"
pacing-1,5_2_route,-0.715,-7.10,+0.043,0,41,2684199,"64-entry buffers, resistance-aware first route; own extraction; ECO stopped on STA-1350"
ci-16,ci,-,-,-,-,-,-,".ci/run on c1b2aa6, passed in 11 min 18 s"
pacing-1-eco1,5_4_eco_r1,-1.590,-,+0.088,0,0,-,"ECO round 1 routed: 0 markers and antenna nets, 257 slew pins; round 2 not finished"
pacing-2-t3,3_1_place_gp_skip_io,-,-,-,-,not routed,-,"trial: placement region for the stream FIFO at the read channel's mouth; GPL-0305 (region density -0.32); not kept"
pacing-2-t4,3_5_place_dp,+0.143,0.00,0.173,-,not routed,-,"trial: timing-driven net weight max 5; the same global placement; ideal clocks; not kept"
pacing-2,5_2_route,-0.715,-7.10,+0.043,0,41,2684199,"flow of 35f7638 again from a clean clone: every stage's figures as pacing-1's; own extraction"
pacing-2-eco1,5_4_eco_r1,-1.590,-,+0.088,0,0,-,"ECO round 1 at 12 threads: as pacing-1's; 257 slew pins; changed nets detoured by the incremental global route"
pacing-2-eco2,5_4_eco_r2,-1.617,-,+0.088,0,0,-,"ECO round 2: 124 slew pins; not kept; round 3 stopped"
pacing-2-t1,5_4_eco_r1,-,-,-,-,2073,-,"trial: guides of 188 changed nets bounded to their pins' box; markers after 10 route passes; stopped"
pacing-2-t2,5_4_eco_r1,-,-,-,-,1026,-,"trial: guides of 68 changed nets (over 200 um) bounded; markers after 11 route passes; stopped"
ci-17,ci,-,-,-,-,-,-,".ci/run on 70e1a83, passed in 10 min 47 s"
pacing-2-t5,5_2_route,-2.390,-,+0.049,2136,not routed,-,"trial: FIFO read channel open to the placer; after the repair before detailed routing; 6 threads; not kept"
pacing-2-t6,5_2_route,-3.353,-,+0.066,25,not routed,-,"trial: read channel open and 160 um tall; after the repair before detailed routing; 6 threads; not kept"
lag-1,5_1_grt,-14.221,-,-2.274,25,not routed,-,"80-entry RTL (ab6453e), lane strip 260 um at 0.65: lane 0's buffer placed in the north-east corner; saved global routes (FLW-0991); stopped"
lag-2-t1,3_3_place_gp,-,-,-,-,not routed,-,"trial: lane strip 330 um (0.50), slices 190 um, column 283 um: lanes 2 and 3 spilled 1,834 and 1,471 cells over 300 um east of the strip; stopped"
lag-2-t2,3_3_place_gp,-,-,-,-,not routed,-,"trial: lane strip 330 um, slices 260 um, column 213 um: lane 0 spilled 2,282 cells over 300 um east of the strip; stopped"
lag-2-t3,3_1_place_gp_skip_io,-,-,-,-,not routed,-,"trial: lane regions in a 370 um strip, slices at 0.34 and at 0.40: GPL-0305, the soft blockages' area counted in each region; stopped"
lag-2-t4,3_3_place_gp,-,-,-,-,not routed,-,"trial: lane strip 330 um, slices 190 um, placement density 0.55: lane 3 spilled 2,520 cells over 300 um east of the strip; stopped"
lag-2,5_1_grt,-30.301,-,-0.411,193,not routed,-,"flow of 0be49b2: lane strip 370 um, slices 190 um, column 243 um; overflow over FIFO high and cache 0; saved global routes (FLW-0991); stopped"
ci-18,ci,-,-,-,-,-,-,".ci/run on 8b36b00, passed in 11 min 42 s"
ci-19,ci,-,-,-,-,-,-,".ci/run on ce2cea3, passed in 12 min 48 s"
lag-3,5_2_route,-0.829,-,+0.068,10,156,-,"flow of ce2cea3: lane strip 370 um, slices 150 um, column 283 um; 211 antenna nets; own extraction (ECO round 1 first report); ECO not finished"
lag-3-eco1,5_4_eco_r1,-3.247,-,+0.068,-,53,-,"ECO round 1 on lag-3: -0.146 ns estimated, 246 slew pins, 0 antenna nets; 80 changed nets detoured over 200 um; round 2 stopped"
ci-20,ci,-,-,-,-,-,-,".ci/run on 1031e8a, passed in 11 min 4 s"
lag-4,5_1_grt,-2.563,-,-,7,not routed,-,"flow of e45ff97: chains end at the core flop nearest scan_out; after the repair before detailed routing (FLW-0992), saved routes -13.180 ns; stopped in detailed routing"
lag-4-x1,5_1_grt,-1.781,-,-0.115,0,not routed,-,"trial from 241b6d4: density 0.60, lane strip 300 um, column 353 um; saved global routes (FLW-0991)"
lag-4-x2,5_1_grt,-2.134,-,-,0,not routed,-,"trial from 241b6d4: density 0.55, lane strip 330 um, column 323 um; saved global routes (FLW-0991)"
lag-4-x3,5_1_grt,-12.162,-,-,435,not routed,-,"trial from 241b6d4: density 0.50 without routability-driven placement; saved global routes (FLW-0991)"
ci-21,ci,-,-,-,-,-,-,".ci/run on fe3fbb8, passed (make ci 20 min 58 s, at low priority beside detailed routing)"
lag-5,5_2_route,-1.165,-,+0.059,0,"1593 after pass 12, stopped",-,"flow of 68f26f4: density 0.60, lane strip 300 um, column 353 um; after the repair before detailed routing (FLW-0992), engine loop; markers at the decoder by cache 0 NW corner; no routed database"
lag-5-d055,5_1_grt,-2.857,-,-0.300,7,not routed,-,"trial from fe3fbb8 with PLACE_DENSITY=0.55, lane strip 300 um; CTS -1.888 ns; 8.03 m; saved global routes (FLW-0991)"
ci-22,ci,-,-,-,-,-,-,".ci/run on 0d38b00, passed in 801 s (make ci 13 min 18 s)"
lag-6-t1,3_3_place_gp,-,-,-,-,not routed,-,"trial with the RTL and flow of d67a0a4 and a 40% placement blockage at cache 0's NW corner; lane buffers left their strip; stopped after global placement"
lag-6,5_2_route,-0.667,-58.9,+0.038,5,"118 after 20 passes",-,"RTL 5bbcbdf (engine restructure), flow d8bd454 (corner padding, GRT reduction at the corner); CTS -0.366 ns; after the repair before detailed routing (FLW-0992), decoder parsed; no ECO or sign-off"
lag-6-v2,5_1_grt,-,-,-,1567,not routed,-,"trial on lag-6's CTS database with met1 and met2 layer adjustment 0.40 in place of 0.20; 8.78 m"
lag-6-eco,5_4_eco,-0.063,-,-,-,"0 after the ECO route, then stopped",-,"one ECO round on lag-6's routed database with the scripts of dfdbbf7: functional repair -0.063 ns, 0.028 ns after the shift repair (round's own report); routing session ended 0 markers, 96 diodes, then DPL-0033 (103 padding faults); no completed round"
ci-23,ci,-,-,-,-,-,-,".ci/run on c63c6a1, passed (make ci 18 min 20 s, beside lag-6's ECO round)"
lag-7,6_final,-1.280,-26.18,+0.054,5,"0 (60 before the ECO rounds)",-,"RTL 5bbcbdf, flow 181b115; stages to detailed routing equal to lag-6; ECO round 1 kept (+0.028 ns estimated, -1.280 ns routed), round 2 -1.477 ns not kept; sign-off FAIL on slack, electrical (83 slew pins), clocks (tt slew) and antenna (1 net); DRC and LVS clean; own clock report misses insertion and skew at ss"
ci-24,ci,-,-,-,-,-,-,".ci/run on 50f0d8a, passed (make ci 22 min 51 s, at low priority beside lag-7's detailed routing)"
