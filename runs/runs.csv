run,date,commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),cells,note
r01,2026-12-24,6a8ebf8,detailed placement,-23.1,-76.6,not timed (ideal clocks),not routed,not routed,8012.9 (synthesized),51795 placed,first full RTL at 32 lanes; LANES kept at 32 (r01_trial_size.rst)
r02,2026-12-24,f02de67,detailed placement,+23.2,0.0,not timed (ideal clocks),not routed,not routed,7970.0 (synthesized),52069 synthesized,nibble select moved into the staged register (r02_nibble_select.rst); early sign-off PARTIAL with 5 of 5 passing
r03,2026-12-24,cb43754,routed and streamed (GDS),-5.5 (SS),-5.5 (SS),-1.8 (FF); +14.0 (SS),0 (global route),3 (router),17022 (design area with macros),67723 (routed netlist),first full pass; flow's own extracted report; sign-off command not run yet (r03_first_full_pass.rst)
r04,2026-12-24,9e7a201,full sign-off run on r03 (SIGNOFF FAIL),-5.5 (SS),-5.5 (SS),-1.8 (FF),0 (global route),3 router; 79 DRC (M6.W.2),10531 (cells),67723 placed,23 checks pass; routing drc slack clocks electrical record fail (r04_first_signoff.rst)
r05,2026-12-24,9e1a836,routed and streamed; full sign-off run (SIGNOFF FAIL),+21.4 (SS),0.0,-13.9 (FF); -8.7 (SS),0 (global route),0 router; 0 judged DRC,10187.8 (cells),63456 placed,frozen outline 144.99 x 217.35 um at 52.9%; routing drc electrical fixed; hold and clock slew open; ECO stage stopped (r05_frozen_outline.rst)
r06,2026-12-24,daa5d78,make signoff from a clean checkout (routed; ECO by threshold swaps; signoff FAIL on record only),+17.9 (SS),0.0,+0.3 (FF); +13.5 (SS),0 (global route),0 router; 0 judged DRC,10260.5 (cells),64414 placed,clock balancing (skew 64.0 ps at SS); hold and clock slew met; threshold-swap ECO (r06_clock_balance.rst)
r07,2026-12-24,4c115a1,trials on r06 databases: shift timing on the final layout; chain order and grid to global route; ECO route,+11.3 (SS; trial global route),0.0,+4.3 (FF; trial global route),0 (global route),not routed (trial ECO route 0),16376 (design area at global route),58414 nets at global route,shift times all 13300 scan flops; hold buffers at the tree 9454 to 4077; own drop estimate 2.28% to 1.56%; ECO route of 4 buffers done once the clock nets lose their spacing rule (r07_closure_trials.rst)
r08,2026-12-25,626f70d,make signoff from a fresh clone; SIGNOFF FAIL on one clock pin slew,+7.5 (SS),0.0,+5.2 (FF); +14.1 (SS),0 (global route),0 router; 0 judged DRC,9831.4 (cells),58767 placed,chains by clock gate: hold buffers 3094 (r06 10047); IR 1.29% VDD; shift fully timed; clock slew 81.7 ps at one pin (TT) fails; every own check passes (r08_signoff.rst)
r09,2026-12-25,e3e481f,make signoff from a fresh clone; SIGNOFF PASS (28 checks) and every own check passes; signoff run --release PASS (29 checks; release 1.0),+6.4 (SS),0.0,+5.2 (FF); +15.3 (SS),0 (global route),0 router; ECO route 0; 0 judged DRC,9841.1 (cells),58925 placed,leaf pieces of at most 40 um; clock slew 45.6 ps; IR 1.25% VDD; buffered ECO route of 1 hold buffer on the routed block in 8.6 minutes (r09_signoff.rst)
r10,2026-12-25,89bea02,make gds from a fresh clone; stopped in detailed route by hand; compared with r09 stage by stage,+10.0 (SS; global route),0.0,+10.0 (FF; global route),0 (global route),not routed,not routed,58912 placed at global route,first difference at the clock tree: leaf cuts in the order of database handles (repeatability.rst)
e1,2026-12-25,0805c5f to eac4a7e,revision 1.1 ECO trials t1 to t6 on the r09 layout,+6.1 (SS; sign-off),0.0,+5.0 (FF; sign-off),not run,ECO route 0,9851.7 (cells),115 added,netlist names clashed; ID decode missed invalid phase states; hold-term slew 326 ps; goals revised from the command's counts (eco_trials.rst)
r11,2026-12-25,5ed64f0,make signoff from a fresh clone; 1.0 rebuilt: SIGNOFF PASS (29; record 37 of 37 against r09) and every own check passes; ECO stage stopped on a Tcl error,+8.4 (SS),0.0,+5.0 (FF); +7.2 (SS),0 (global route),0 router; 0 judged DRC,9840.2 (cells),58912 placed,leaf cuts in name order; 1.0 figures within the record of r09; ECO address list had a stray bracket (r11_signoff.rst)
r12,2026-12-25,a17dbf8,make signoff from a fresh clone; SIGNOFF PASS on 1.0 (29; record 37 of 37) and on the 1.1 ECO (29) and every own check and the proof pass on both,+5.4 (SS; 1.1) +8.4 (SS; 1.0),0.0,+4.9 (FF; 1.1) +5.0 (FF; 1.0),0 (global route),0 router; ECO route 0; 0 judged DRC,9851.5 (cells; 1.1),59028 placed (1.1),1.0 layout identical to r11's; ECO 116 cells added 0 moved 266 nets rerouted in 1193 s (r12_signoff.rst); release 1.1
r13,2026-12-25,f0db201,2.0 trial: routed 1.1 at 833.3 ps; 2.0 RTL synthesized and placed on the 1.0 floorplan,-40.8 (SS; placement; func SDC),-315.8 (flow),not timed (ideal clocks),not routed,not routed,7941.2 (synthesized),51590 synthesized,routed 1.1 at 833.3: 373 endpoints under -42 ps; placed 2.0 from -102.9 to -40.8 ps in four RTL steps; bench 16/16 mutants 30/30 19/20 coverage 100/99.79 (r13_grade_trial.rst)
r14,2026-12-25,f0db201,2.0 first full pass: RTL to GDS; sign-off FAIL (27 passed; ir electrical record),+9.2 (SS),0.0,+5.5 (FF); +12.1 (SS),0 (global route),0 router after route; 5 markers after the ECO route; 0 judged DRC,9951.4 (cells),58990 placed,VSS drop 2.13% at the clock root beside the banks' east edge; 2 slew pins at SS; loop closed +79.8/+81.4 ps at SS; own checks pass (r14_grade_first_pass.rst)
r15,2026-12-25,a4be2bf,2.0 from the ECO stage of r14 with repair_design and marker reroutes; sign-off FAIL (28 passed; ir),+21.6 (SS),0.0,+5.5 (FF); +10.3 (SS),0 (global route),50 router markers after the ECO route; 0 sign-off shorts; 0 judged DRC,9951.6 (cells),58992 placed,slew fixed; VSS drop 2.133% at the clock root; own checks and proof pass; figures recorded (r15_grade_closure.rst)
r16,2026-12-25,working tree after a4be2bf,2.0 from the tree stage with the clock root moved 8 um off the macros; stopped at global route,-0.3 (SS; global route),-0.3,+9.8 (FF; global route),0 (global route),not routed,not routed,58990 placed (r14),flow's own static drop on the tree 15.0 mV VSS against 20.2 mV on r14 (r15_grade_closure.rst)
r17,2026-12-26,c4b8eb5 (flow) 048ebab (checks),make signoff from a fresh clone then its ECO and 2.0 checks again in the same checkout; --release on 2.0: SIGNOFF PASS (30; record 37 of 37); 1.0 SIGNOFF PASS (29; record 37 of 37); 1.1 SIGNOFF PASS (30; record 37 of 37) after its first ECO route was killed for lack of memory,+7.3 (SS; 2.0),0.0,+5.0 (FF; 2.0),0 (global route),0 router; 2.0 ECO routed nothing; 0 judged DRC,9962.0 (cells; 2.0),59123 placed (2.0),VSS drop 1.22% and VDD 1.41% with the clock root off the macros; loop +111.5/+94.7 ps at SS; own checks and proofs pass on all three; release 2.0 (r17_release_2_0.rst)
r18,2026-12-26,9ff95fa,make signoff from a fresh clone with build/ empty: SIGNOFF PASS on 1.0 (29; record 37 of 37); 2.0 (30; record 37 of 37); 1.1 ECO (30; record 37 of 37); exit 0 after 15049 s,+5.4 (SS; 1.1); +7.3 (SS; 2.0); +8.4 (SS; 1.0),0.0,+4.9 (FF; 1.1); +5.0 (FF; 1.0 and 2.0),0 (global route),0 router; 0 judged DRC on all three,9962.0 (cells; 2.0),59123 placed (2.0),final netlists and DEFs byte-identical to r17; every own check and both proofs pass; memory peak 28 GB (r18_signoff_all.rst)
r19,2026-12-26,f020672,1.2 from RTL to GDS with its sign-off (SIGNOFF PASS; 29 checks) and own checks; 2.1 through global route only,+5.8 (SS; 1.2); +7.3 (SS; 2.1 global route),0.0,+5.8 (FF; 1.2),0 (global route; both),0 router; 0 judged DRC (1.2),10312.9 (cells; 1.2),63596 placed (1.2),repairs of fill interlock and subnormal scales and SRAM check derate; late clock leaves move up (1.2 tree); electrical repair on the extracted route in both grades after 3 slew pins at SS; 2.1 route not run (r19_repairs.rst)
r20,2026-12-27,f020672 (flow) eb147c6 (checks),2.1 from the r19 global route through detailed route and ECO to GDS with its sign-off (SIGNOFF PASS; 29 checks) and own checks; --release on 2.1 and 1.2: SIGNOFF PASS (30; record 37 of 37) on both,+17.8 (SS; 2.1),0.0,+3.8 (FF; 2.1),0 (global route),0 router; 0 judged DRC (2.1),10340.9 (cells; 2.1),62505 placed (2.1),routed -16.0 ps at SS closed by 111 threshold swaps in the ECO stage; insertion at most 346.3 ps at SS; models within 11.3 ps (r20_grade_1200.rst)
r21,2026-12-27,5924a56,make signoff from a fresh clone with build/ empty: SIGNOFF PASS on 1.2 (30; record 37 of 37) and 2.1 (30; record 37 of 37) with every own check and both proofs; exit 0 after 24180 s,+5.8 (SS; 1.2); +10.5 (SS; 2.1),0.0,+5.8 (FF; 1.2); +5.7 (FF; 2.1),0 (global route),0 router; 0 judged DRC (both),10312.9 (1.2); 10340.9 (2.1),63596 (1.2); 62505 (2.1),1.2 byte-identical to r19; 2.1 differs from r20 from the tree stage mirroring on; insertion at most 347.1 ps at SS on 2.1 (r21_signoff_all.rst)
