run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-1,3_5_place_dp,-4.913,-4594.06,0.108,0.193,not routed,2423274
place-2,3_5_place_dp,-6.190,-4499.34,0.144,0.194,not routed,2410997
place-3,3_5_place_dp,-4.817,-1179.98,0.136,0.194,not routed,2454395
route-1,5_1_grt (not converged),-,-,-,6658 (iteration 25),not routed,2456515
place-4,3_5_place_dp,-0.037,-0.05,0.115,-,not routed,2407603
signoff-1,5_2_route (2 passes) and GDS,-1.324,-241.4,-5.346 (shift ss),945,37856,-
cts-1,4_1_cts (tree trials on signoff-2's placement),-,-,-,-,not routed,-
signoff-2,6_final and full sign-off (FAIL on stale pending rows; OPEN otherwise),-1.551,-50.37,-1.035 (shift ss),41,0,2476599
hold-1,4_1_cts and 5_1_grt (shift hold repair; earlier placement),+0.083,0,-0.013 (shift ff),91,not routed,-
rc-1,estimate against extraction on signoff-2's databases (fitted wire and via RC),-1.536 (global-route estimate; extracted -1.551),-85.6,-,-,-,-
cts-2,4_1_cts (core_clk trunk on run E's placement),+0.054,-,+0.063,-,not routed,-
T1,5_1_grt (trial; stopped in repair after global routing),-,-,-,52,not routed,-
T2,5_1_grt and pass-0 route (trial: padding 1 and met1 0.35),-0.313,-,-,49,47508 (pass 0),-
closure-1,5_1_grt (clean checkout; repair -0.223 ns (5) in the flow; own STA after antennas -0.958),-0.958,-12.67,+0.050,0,not routed,2318427
closure-2,5_1_grt (SRAM output buffers; from closure-1's global placement; repair -0.139 ns (3) in the flow; own STA after antennas -1.004),-1.004,-21.09,+0.050,0,not routed,-
bench-3,CI sign-off part (lock design bench coverage mutants) on c8cdf15,-,-,-,-,-,-
route-c2,5_2_route (fallback detailed route of closure-2's global routes; stopped after pass 2),-1.004,-21.09,+0.062,0,43876 (pass 2),-
closure-4,5_1_grt (trial: met1 0.45 and met2 0.35 at global routing; stopped in the stock repair at -0.945),-1.802,-,-,45,not routed,-
closure-3,5_2_route (repair after the antenna step ahead of detailed routing; route ended at the stop after pass 15),-0.162,-,+0.062,0,254 (pass 15),-
P5,5_2_route pass 1 (trial: placement density 0.50; from closure-3's pin placement),-0.100,-,+0.091,0,47097 (pass 1),-
P6,5_2_route pass 0 (trial: soft blockage at the cache's north-west corner),-0.243,-,+0.061,0,76476 (pass 0),-
T3,5_1_grt (trial: global-route capacity lowered in the decoder box at the cache north-west corner; stopped after global routing),-,-,-,65,not routed,-
ci-5,local .ci/run on 0f66f83 (clean clone; passed in 27 min 51 s),-,-,-,-,-,-
closure-5,6_final (placement density 0.50; 20 detailed-route passes at 12 threads; sign-off --record at 0f66f83),+0.018,0,+0.057,0,56 (after pass 19),-
release-1.0,signoff --release on closure-5 at 0dc6e79 (tag v1.0): SIGNOFF FAIL (routing antenna drc lvs electrical),+0.018,0,+0.057,0,56,-
closure-6,6_final (no a222oi_1; test clock branch repeaters; ten trunk regions; 21 detailed-route passes at 12 threads in 1 h 33 min; sign-off --record at 26daa99: SIGNOFF FAIL),-0.151,-0.167,-0.002,2,12 (after pass 20),-
ci-6,local .ci/run on f7dec7b (clean clone; empty HOME; passed in 20 min 54 s: checks 339 s; iop 306 s; gpl 948 s; nests 47 s),-,-,-,-,-,-
closure-7,6_final (closure-6's placement; joined small clock regions; leaf delay cells; shift hold repair without long delay cells; ECO round in make finish at 12 threads with two antenna rounds; sign-off --record at c2ced8b: SIGNOFF OPEN),-0.290,-0.290,+0.055,4,2 (after the ECO round),-
ci-9,local .ci/run on 56ccd88 (clean clone; empty HOME; passed in 18 min 48 s: checks 314 s; iop 271 s; gpl 857 s; nests 43 s),-,-,-,-,-,-
ci-10,local .ci/run on 2bf204d (clean clone; empty HOME; beside the run's global routing; passed in 21 min 6 s),-,-,-,-,-,-
closure-8,6_final (closure-6's placement; corrected leaf balance; ECO round with notch patch and no antenna round; sign-off --record at c9ac980: SIGNOFF FAIL on four stale pending rows only; open antenna and electrical),+0.006,0,+0.059,3,0 (sign-off routing check),-
ci-11,local .ci/run on c9ac980 (clean clone; empty HOME; beside the run's sign-off; passed in 22 min 58 s: checks 338 s; iop 354 s; gpl 1024 s; nests 55 s),-,-,-,-,-,-
closure-9,6_final (clean checkout: make route at 7e1d02a; make signoff at d102611; placement equal to closure-6 and routes byte-identical to closure-8; four ECO rounds with counted diodes at locked legalization; stray diodes removed; slew splits; sign-off --record at d102611: SIGNOFF OPEN; open antenna 1 net),+0.072,0,+0.059,3,0 (sign-off routing check),-
closure-10,5_4_eco (closure-9's filled database at 45218f2; route-session diode passes; round 2 not kept and the loop stopped; result round 1 with 47 slew pins at ss; no sign-off),+0.001,0,+0.059,3,0 after the notch patch (ECO route check),-
ci-13,local .ci/run on 45218f2 (clean clone; empty HOME; beside the ECO run closure-10; passed in 24 min 4 s),-,-,-,-,-,-
closure-11,6_final (closure-9's filled database; make finish at 93816c3: three ECO rounds with route-session diode passes and the unkept second round as the third's input; make signoff at c7aec65: SIGNOFF PASS; every own check passed),+0.066,0,+0.059,3,0 (sign-off routing check),-
ci-14,local .ci/run on 22cf05e (clean clone; empty HOME; alone on the machine; passed in 19 min 49 s),-,-,-,-,-,-
