run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,stdcell_macro_area_um2,notes
place-1,3_5_place_dp,-4.913,-4594.06,0.108,0.193,not routed,2423274,first placement of the complete RTL
place-2,3_5_place_dp,-6.190,-4499.34,0.144,0.194,not routed,2410997,place-1 with three RTL fixes
place-3,3_5_place_dp,-4.817,-1179.98,0.136,0.194,not routed,2454395,registered descriptor fetch in the loop engine
route-1,5_1_grt,-,-,-,6658,not routed,2456515,global routing not converged (overflow at iteration 25) and area at 4_1_cts
place-4,3_5_place_dp,-0.037,-0.05,0.115,-,not routed,2407603,stitched scan chains and setup repair after placement
signoff-1,6_final,-1.324,-241.4,-5.346,945,37856,2469093,"5_2_route capped at 2 passes, then GDS, hold in shift at ss"
cts-1,4_1_cts,-,-,-,-,not routed,-,tree trials on signoff-2's placement and area not logged
signoff-2,6_final,-1.551,-50.37,-1.035,41,0,2476599,"full sign-off FAIL on stale pending rows and OPEN otherwise, hold in shift at ss"
hold-1,5_1_grt,+0.083,0,-0.013,91,not routed,-,"shift hold repair at 4_1_cts on an earlier placement, hold in shift at ff, area not kept"
rc-1,rc,-1.536,-85.6,-,-,-,-,"wire and via RC fitted to signoff-2's extraction, WNS is the global-route estimate (extracted -1.551)"
cts-2,4_1_cts,+0.054,-,+0.063,-,not routed,-,core_clk trunk on a copied placement and area not kept
T1,5_1_grt,-,-,-,52,not routed,-,trial stopped in the repair after global routing and area not logged
T2,5_1_grt,-0.313,-,-,49,47508,-,"trial with padding 1 and met1 0.35, DRC of a pass-0 route, area not logged"
closure-1,5_1_grt,-0.958,-12.67,+0.050,0,not routed,2318427,"clean checkout, flow repair -0.223 ns (5), WNS from own STA after antennas, area at pin placement"
closure-2,5_1_grt,-1.004,-21.09,+0.050,0,not routed,-,"SRAM output buffers from closure-1's global placement, flow repair -0.139 ns (3), WNS from own STA after antennas, area not logged"
bench-3,bench,-,-,-,-,-,-,"CI sign-off part on c8cdf15 (lock, design, bench, coverage, mutants)"
route-c2,5_2_route,-1.004,-21.09,+0.062,0,43876,-,fallback detailed route of closure-2's global routes stopped after pass 2 and area not logged
closure-4,5_1_grt,-1.802,-,-,45,not routed,-,"trial with met1 0.45 and met2 0.35 at global routing, stopped in the stock repair at -0.945, area not logged"
closure-3,5_2_route,-0.162,-,+0.062,0,254,-,"repair after the antenna step, route stopped after pass 15, area not logged"
P5,5_2_route,-0.100,-,+0.091,0,47097,-,"trial at placement density 0.50 from closure-3's pin placement, stopped after pass 1, area not logged"
P6,5_2_route,-0.243,-,+0.061,0,76476,-,"trial with a soft blockage at the cache's north-west corner, stopped after pass 0, area not logged"
T3,5_1_grt,-,-,-,65,not routed,-,"trial with lower global-route capacity in the decoder box at the cache's north-west corner, area not logged"
ci-5,ci,-,-,-,-,-,-,".ci/run on 0f66f83 in a clean clone, passed in 27 min 51 s"
closure-5,6_final,+0.018,0,+0.057,0,56,2531601,"placement density 0.50 and 20 detailed-route passes at 12 threads, sign-off --record at 0f66f83, DRC after pass 19"
release-1.0,release-check,+0.018,0,+0.057,0,56,-,"signoff --release on closure-5 at 0dc6e79 (tag v1.0), SIGNOFF FAIL on routing, antenna, drc, lvs and electrical"
closure-6,6_final,-0.151,-0.167,-0.002,2,12,2549055,"no a222oi_1, test clock branch repeaters, ten trunk regions, 21 route passes at 12 threads in 1 h 33 min, SIGNOFF FAIL at 26daa99, DRC after pass 20"
ci-6,ci,-,-,-,-,-,-,".ci/run on f7dec7b in a clean clone with empty HOME, passed in 20 min 54 s (checks 339 s, iop 306 s, gpl 948 s, nests 47 s)"
closure-7,6_final,-0.290,-0.290,+0.055,4,2,2548841,"closure-6's placement, joined clock regions, leaf delay cells, shift hold without long delay cells, ECO round at 12 threads with two antenna rounds, SIGNOFF OPEN at c2ced8b, DRC after the ECO round and area before it"
ci-9,ci,-,-,-,-,-,-,".ci/run on 56ccd88 in a clean clone with empty HOME, passed in 18 min 48 s (checks 314 s, iop 271 s, gpl 857 s, nests 43 s)"
ci-10,ci,-,-,-,-,-,-,".ci/run on 2bf204d in a clean clone with empty HOME beside a flow run's global routing, passed in 21 min 6 s"
closure-8,6_final,+0.006,0,+0.059,3,0,2551398,"closure-6's placement, corrected leaf balance, ECO round with notch patch and no antenna round, SIGNOFF FAIL at c9ac980 on four stale pending rows with antenna and electrical open, DRC by sign-off's routing check, area before the ECO round"
ci-11,ci,-,-,-,-,-,-,".ci/run on c9ac980 in a clean clone with empty HOME beside a sign-off run, passed in 22 min 58 s (checks 338 s, iop 354 s, gpl 1024 s, nests 55 s)"
closure-9,6_final,+0.072,0,+0.059,3,0,2551398,"clean checkout, make route at 7e1d02a and make signoff at d102611, placement of closure-6 and routes of closure-8, four ECO rounds with diodes and slew splits, SIGNOFF OPEN on 1 antenna net, DRC by sign-off's routing check, area before the ECO rounds"
closure-10,5_4_eco,+0.001,0,+0.059,3,0,-,"closure-9's filled database at 45218f2 with route-session diode passes, round 2 not kept and the loop stopped, result round 1 with 47 slew pins at ss, no sign-off, DRC by the ECO route check after the notch patch, area not kept"
ci-13,ci,-,-,-,-,-,-,".ci/run on 45218f2 in a clean clone with empty HOME beside the ECO run closure-10, passed in 24 min 4 s"
closure-11,6_final,+0.066,0,+0.059,3,0,-,"closure-9's filled database, make finish at 93816c3 with three ECO rounds, make signoff at c7aec65, SIGNOFF PASS with every own check passed, DRC by sign-off's routing check, area not logged"
ci-14,ci,-,-,-,-,-,-,".ci/run on 22cf05e in a clean clone with empty HOME alone on the machine, passed in 19 min 49 s"
