run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells
atc_bank-synth-1,2026-12-24,uncommitted,atc_bank,synthesis,-,-,-,-,-,2779,20406
atc_top-synth-1,2026-12-24,uncommitted,atc_top,synthesis,-,-,-,-,-,8757,54672
atc_bank-place-1,2026-12-24,uncommitted,atc_bank,detailed placement,0.0202,0.0000,-0.0091,not routed,not routed,3142,-
atc_bank-place-2,2026-12-24,uncommitted,atc_bank,detailed placement,0.1155,0.0000,-0.0071,not routed,not routed,2912,18111
atc_bank-check-layer,2026-12-24,uncommitted,atc_bank,floorplan check (failed as intended),-,-,-,-,-,-,-
atc_bank-place-5,2026-12-24,uncommitted,atc_bank,global route check,0.0959,0.0000,-0.0064,211,not routed,3344,22475
atc_bank-place-6,2026-12-24,uncommitted,atc_bank,global route check,0.0839,0.0000,-0.0044,29,not routed,3351,21825
atc_top-place-1,2026-12-24,uncommitted,atc_top,detailed placement,-0.1912,-3.2401,-0.0003,not routed,not routed,11815,70279
atc_top-place-2,2026-12-24,uncommitted,atc_top,detailed placement,-0.1377,-11.9268,-0.0003,not routed,not routed,11607,66331
atc_top-place-3,2026-12-24,uncommitted,atc_top,detailed placement,-0.1349,-9.5549,-0.0017,not routed,not routed,11578,65907
atc_bank-place-7,2026-12-24,uncommitted,atc_bank,detailed placement,0.0980,0.0000,-0.0044,not routed,not routed,3343,21739
atc_bank-cts-1,2026-12-24,uncommitted,atc_bank,clock tree,0.0009,0.0000,-0.0035,not routed,not routed,3859,26710
atc_top-place-4,2026-12-24,0747eda,atc_top,detailed placement,-0.0451,-1.1134,-0.0001,not routed,not routed,11794,66653
atc_bank-route-1,2026-12-24,uncommitted,atc_bank,global route (stopped),-,-,-,not finished,not routed,-,-
atc_bank-cts-2,2026-12-24,uncommitted,atc_bank,clock tree and global route trials,0.0312,-,0.0056,1402,not routed,-,-
atc_bank-route-2,2026-12-24,uncommitted,atc_bank,global route repair (stopped),-0.0652,-0.4947,-0.0928,0,not routed,-,-
atc_top-place-5,2026-12-24,uncommitted,atc_top,detailed placement,-0.1040,-27.7849,-0.0002,not routed,not routed,11805,67063
atc_bank-route-3,2026-12-24,uncommitted,atc_bank,global route (failed),-,-,-,8760,not routed,-,-
atc_top-place-6,2026-12-24,uncommitted,atc_top,detailed placement,-0.0413,-0.4045,-0.0003,not routed,not routed,11787,66701
atc_bank-route-4,2026-12-24,6c7dbd8,atc_bank,GDS and sign-off,-0.0608,-5.899,-0.0098,0,0,-,27167
atc_bank-route-5,2026-12-24,dbb9dd5,atc_bank,GDS with ECO and sign-off,-0.0484,-2.372,0.0068,0,0,3701,24313
atc_top-cts-1,2026-12-24,uncommitted,atc_top,clock tree repair (stopped),-0.1084,-6.03,-,not routed,not routed,-,-
atc_top-route-1,2026-12-24,uncommitted,atc_top,global route (failed),-0.2908,-,-,24,not routed,-,-
atc_top-cts-2,2026-12-24,uncommitted,atc_top,clock tree without repair (four trees),-0.2258,-247.6,-0.1323,not routed,not routed,-,-
atc_top-cts-3,2026-12-24,uncommitted,atc_top,clock tree hold repair (stopped),-0.0773,-,-0.0661,not routed,not routed,-,-
atc_top-cts-4,2026-12-24,uncommitted,atc_top,clock tree setup repair (stopped),-0.1906,-,-0.1442,not routed,not routed,-,-
atc_bank-eco-1,2026-12-24,uncommitted,atc_bank,ECO round on sign-off parasitics (scratch),-0.0311,-0.8146,-0.0015,0,-,-,-
atc_top-route-2,2026-12-24,0430416,atc_top,global route (stopped),-0.2518,-,-0.2502,495,not routed,-,-
atc_bank-eco-2,2026-12-24,0430416,atc_bank,ECO with useful skew and sign-off,-0.0976,-15.5,-0.0187,0,0,-,-
atc_top-route-3,2026-12-24,0430416,atc_top,global route (stopped on GRT-0116),-0.2518,-,-0.2502,612,not routed,-,-
atc_bank-route-6,2026-12-24,0d7fa01,atc_bank,GDS with ECO and sign-off (rebuilt),-0.0484,-2.372,0.0068,0,0,3701,24313
atc_top-route-4,2026-12-24,0d7fa01,atc_top,global route; hold repair (stopped),-,-,-0.2520,601,not routed,-,-
atc_top-place-7,2026-12-24,uncommitted,atc_top,detailed placement (density 0.50; not kept),-0.2719,-459.8,-0.0177,not routed,not routed,13492,-
atc_top-place-8,2026-12-24,c95bdde,atc_top,global route with hold cells (stopped),-0.3403,-,-0.0275,671,not routed,-,-
atc_top-cts-5,2026-12-24,c95bdde,atc_top,clock tree without repair (with and without channel blockages),-0.2468,-293.3,-0.1074,not routed,not routed,-,-
atc_top-cts-6,2026-12-24,e402938,atc_top,clock tree without repair (free branches delayed or not),-0.2920,-124.6,-0.1326,not routed,not routed,-,-
atc_top-route-5,2026-12-24,b8c6333,atc_top,detailed route iteration 1 (stopped),-0.3373,-1108.8,-0.0839,771,107723 (iteration 0),-,-
atc_top-place-9,2026-12-25,e402938,atc_top,global route (density 0.60; not kept),-0.2416,-,-0.0191,1525,not routed,-,-
atc_top-route-6,2026-12-25,ed86f89,atc_top,detailed route (three iterations; stopped in the fourth),-0.4892,-1329.0,-0.0896,790,114635 (iteration 2),-,-
atc_bank-scan-1,2026-12-25,b8c6333,atc_bank,scan shift of the final netlist (2 of 2 chains pass),-,-,-,-,-,-,24321
atc_top-route-7,2026-12-25,fce6cdb,atc_top,GDS; detailed route stopped after two iterations,-0.6038,-1928.4,-0.0994,790 (global route of atc_top-route-6),114717 (router); 16361 sign-off markers in 436 of 2178 windows,14800,57449
atc_top-route-8,2026-12-25,a86dfdc,atc_top,hold cells on global-route parasitics (stopped in the second pass),-,-,-0.6482 (global-route estimate),47,not routed,-,-
atc_top-route-9,2026-12-25,c367f0e,atc_top,hold cells on global-route parasitics (stopped in the second pass),-0.2622 (after the tree),-,-0.5929 (global-route estimate),27,not routed,-,-
atc_bank-signoff-2,2026-12-25,6c16e6a,atc_bank,whole sign-off run repeated with signoff 1.6d on the database of atc_bank-route-6 (OPEN; 26 pass),-0.0484,-2.372,0.0068,-,-,3701,24313
atc_bank-route-7,2026-12-25,b7d6a6a,atc_bank,GDS with ECO and sign-off (scan chains ending on reset registers),-0.0376,-1.186,0.0040,0,0,3725,24535
atc_top-pdn-1,2026-12-25,db4ac7b,atc_top,static drop of grid variants on the floorplan (best 1.5% for the partitions' load),-,-,-,-,-,-,-
atc_top-diag-1,2026-12-25,c367f0e,atc_top,timing on the global route before any repair (stopped in the slew repair),-0.7655,-3815.1,-0.6000 (global-route estimate),27,not routed,-,-
atc_bank-route-8,2026-12-25,810f109,atc_bank,GDS with ECO and sign-off (leaf buffers moved to their registers; clock-pin slew met),-0.0500,-2.367,-0.0039,0,0,3706,24357
atc_top-route-10,2026-12-25,b7fafaa,atc_top,GDS; views and sign-off on an unconverged route (clock nets routed first; new power grid),-0.4624,-1383,-0.0952,79,30294,13744,79836
atc_scan-stitch-1,2026-12-25,3e0c6ec,atc_bank,detailed placement of the bank and restitch of the top (chain ends tested against the reset tree and the synchronizers),-,-,-,-,-,-,-
atc_top-cts-7,2026-12-25,b657fbc,atc_top,clock tree with own trunk and branch balance (bulk hold; no repair),-0.2228,-477.1,0.0031,not routed,not routed,-,-
atc_bank-corr-1,2026-12-25,16e1b09,atc_bank,ECO of three extracted rounds on the atc_bank-route-8 database (sign-off slack and electrical only),-0.0362,-2.171,0.0079,0,0,-,-
atc_top-place-10,2026-12-25,f4ebff9,atc_top,"placement in scratch folders: spine 63.45 um; return columns; regions after global placement (1,104 nets at cut 0|1 against 2,117)",-,-,-,not routed,not routed,-,-
atc_top-route-11,2026-12-25,9733dd1,atc_top,GDS in a scratch folder (return columns with stations; designed clock tree; regions tried and dropped; detailed route converged),-0.2372,-,-0.0098,0,0,-,-
atc_bank-route-9,2026-12-25,c5663a7,atc_bank,GDS with ECO in three rounds and sign-off (chain ends mended),-0.0389,-1.463,0.0080,0,0,3694,24228
ci-time-1,2026-12-25,8ffbaa5,both,"landing checks on a clean clone in three lanes (1,117 s against 2,158 s)",-,-,-,-,-,-,-
atc_bank-check-rows,2026-12-25,4cc4f84,atc_bank,floorplan check on the global placement (a row over a tag SRAM fails it),-,-,-,-,-,-,-
atc_top-bench-1,2026-12-25,f1ac2e0,atc_top,testbench on RTL: workload after Interface Specification 9.2 (3.674 hits a cycle; worst latency under load 33 cycles; INJECT read-back fault found),-,-,-,-,-,-,-
atc_xcheck-gate-1,2026-12-26,500e5d5,both,"four-state check of the final netlists (scan_out checked after the minimum reset; chain 0 of every bank unknown after release, its end takes unwritten SRAM data)",-,-,-,-,-,-,-
atc_top-cts-8,2026-12-26,06d3fc7,atc_top,"clock tree with setup repair over every endpoint (registered return grants; stopped in global routing)",-0.0877,-3.448,0.0060,-,-,-,-
atc_bank-eco-2,2026-12-26,d987417,atc_bank,"ECO of three extracted rounds on a copy of the atc_bank-route-9 database (clock pin moved, strong drivers on slew misses; sign-off slack, electrical, clocks, routing and parasitics)",-0.0152,-0.565,0.0080,0,0,3697,24257
atc_bank-route-10,2026-12-26,53186fb,atc_bank,"GDS with the ECO of clock-pin moves and strong drivers in three rounds, sign-off OPEN (setup only)",-0.0152,-0.565,0.0080,0,0,3697,24257
atc_scan-ends-1,2026-12-26,1e1b351,atc_bank,"GDS with ECO in three rounds, scan shift and four-state check (chain ends known after the reset is released)",-0.0325,-0.613,0.0081,0,0,3721,24509
atc_top-route-12,2026-12-26,2fdd0f3,atc_top,"GDS (ECO stopped on DRT-1231) and sign-off; placed and routed with the bank abstract of atc_bank-route-9",-0.0413,-0.222,-0.0285,0,0,14777,83816
atc_top-bench-2,2026-12-26,06d3fc7,atc_top,"testbench on RTL: registered return grants (3.580 hits a cycle with the view from registers only, 3.674 with the input register standing in; 11 cycles)",-,-,-,-,-,-,-
ci-time-2,2026-12-26,8089ad0,both,"landing checks on clean clones (1,141 s beside the top's ECO on 4a04138, 979 s on 8089ad0; 951 s on f2ca27b 910 s on d710b28, 935 s on d54293f 1,058 s on e60f9d8 941 s on 3dffdc2 and 1,097 s on deb4820 with only PATH and an empty HOME)",-,-,-,-,-,-,-
atc_flat-ports-1,2026-12-26,be2f582,both,"flat timing of atc_top-route-12 with atc_bank-route-10 in all eight placements (annotation passes, the 5,502 drivers without a load exempt; setup and hold fail)",-0.2576,-13.497,-0.0285,-,-,-,-
atc_top-marker-1,2026-12-26,bda0a3d,atc_top,"testbench and mutants on RTL: walk markers of an idle link second behind other links' responses (+test=inval 35,791 cycles; the return-arbiter mutant now fails it; mutants 27/30 and 18/20)",-,-,-,-,-,-,-
atc_bank-route-11,2026-12-26,df8664b,atc_bank,"GDS with chains restitched (ends known after reset release) and the ECO in two rounds to a clean extraction; sign-off passes every check, failing only on the then-pending slack row",0.0015,0.000,0.0074,0,0,3731,-
atc_top-route-13,2026-12-26,fdcddd1,atc_top,"GDS (no ECO) on the bank of atc_bank-route-11 and sign-off without drc (26 checks pass; slack and electrical open); flat timing, scan shift, four-state check, layout check and drop split",-0.0807,-4.037,-0.0084,0,0,14686,86890
atc_top-eco-1,2026-12-26,fdcddd1,atc_top,"ECO trials on copies of atc_top-route-12: DRT-1231 on the same three scan-enable pins with neighbours cleared, loads cleared or new cells padded; full signal reroute ran (52,312 then 5,781 violations) and was stopped",-,-,-,-,-,-,-
atc_top-eco-2,2026-12-26,fdcddd1,atc_top,"ECO trial on a copy of atc_top-route-13 with every signal net rerouted on its guides: route clean in 8 iterations with no DRT-1231; round 1 extracted setup -28.0 ps, hold +0.9 ps, 11 slew pins (flow extraction); not signed off",-0.0280,-,0.0009,-,0,-,-
atc_top-eco-3,2026-12-26,6b4f15c,atc_top,"second ECO round, routed incrementally, on a copy of the atc_top-eco-2 result: two DRT-1231 stops, then 940 violations unchanged over 61 iterations; extracted setup -20.8 ps, hold +0.9 ps, 5 slew pins (flow extraction); stopped",-0.0208,-,0.0009,-,940,-,-
atc_top-fanout-1,2026-12-26,06d8475,atc_top,"placement trial with a fanout limit of 24 in the flow constraints (worst xreq_ready path +53.9 ps at placement against +22.5 ps; 1,417 more buffers)",0.0288,0.000,-,-,-,13316,80951
atc_top-route-14,2026-12-26,66566fe,atc_top,"rebuild from synthesis (same as atc_top-route-13 to the detailed route), ECO at 12 threads with every signal net rerouted (0 violations) and threshold swaps on 307 cells; flow extraction setup +5.6 ps, hold -1.5 ps, 6 slew pins; sign-off started and not seen (machine replaced, database lost); ECO at a 25 ps margin stopped on GRT-0703 before it",0.0056,-,-0.0015,0,0,-,-
atc_bank-route-12,2026-12-26,3dffdc2,atc_bank,"rebuild from an empty build folder for the release run (same figures as atc_bank-route-11); SIGNOFF PASS (29 checks) in 1,290 s at 6 threads; scratch trials of the top's hold guard for threshold swaps on a copy",0.0015,0.000,0.0074,0,0,3731,24601
atc_top-route-15,2026-12-26,282b016,atc_top,"release-1 top: fanout limit 24; routed clean; ECO (setup repair stopped on GRT-0703, then hold and slew only, full reroute clean); threshold swaps left 856 nets without wires and were taken out; sign-off without drc fails (unclocked clock gate from the tree stage: structure, crossings, equiv, rtl, gatesim), setup -52.9 ps at SS on 36 endpoints, hold +1.8 ps at FF, 6 slew pins; flat timing -54.5 ps",-0.0529,-0.619,0.0018,0,0,-,-
release-1,2026-12-26,282b016,both,"make signoff stages from an empty build folder: bank SIGNOFF PASS (29 checks); top sign-off fails (see atc_top-route-15); flat timing, scan shift and layout check fail on the unclocked gate and setup; four-state check passes",-0.0545,-,0.0028,0,0,-,-
atc_top-diag-2,2026-12-27,e98723c,atc_top,"replay of the tree stage on atc_top-route-15's placement: clock_tree_synthesis leaves one clock gate's CLK open (106 of 107 pins on the leaves); the stage now hangs open sinks on their tree and checks every clock pin; write_timing_model gives the same views with and without derates",-,-,-,-,-,-,-
atc_top-route-16,2026-12-27,e98723c,atc_top,"from the tree stage on atc_top-route-15's placement: open sink hung on its leaf; setup repair to 20 ps (40 ps into the partitions) after the tree and on the global route (+20.2 ps there, 0 overflow); routed clean; ECO (hold and slew, full reroute) clean; extracted setup -17.9 ps, hold -3.9 ps; sign-off setup -17.9 ps at SS on 6 endpoints, hold +0.1 ps at FF; swap trial with a route of swapped nets stopped on DRT-1231",-0.0179,-0.046,0.0001,0,0,-,-
atc_top-route-17,2026-12-27,7990926,atc_top,"threshold swaps after atc_top-route-16's ECO: 165 cells to SLVT with 20 ps more margin into the partitions, every signal net routed again clean; SIGNOFF PASS (29 checks, 5,416 s); setup +13.1 ps at SS, hold +0.8 ps at FF; flat timing passes (+7.1 ps, +2.1 ps); scan shift, four-state check, layout check and drop split pass",0.0131,0.000,0.0008,0,0,14695,88363
atc_bank-route-13,2026-12-27,2350cee,atc_bank,"bank of the repaired RTL from an empty build folder: routed setup -44.0 ps (slot table queries, readers' way), hold +3.7 ps, 65 slew misses; ECO with clock buffers upsized: a rerouted clock net (19.4 to 34.6 fF) clocked 134 registers 110.7 ps late, rounds -152.3 and -82.1 ps, signal 11 in pin access in round 3; without upsizing (697607a): -95.3, -49.6, -28.9 ps, signal 11 in repair_timing in round 4; three rounds (5ea1e21) repeat -28.9 ps with 9 slew misses; threshold swaps (bf06bc7) reach -16.5 ps before their route; not closed, route of the swaps stopped by the stop",-0.0165,-,0.0080,0,-,-,-
ci-time-3,2026-12-27,91295cd,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's detailed route: 1,567 s; mutants 27 of 30 and 17 of 20",-,-,-,-,-,-,-
ci-time-4,2026-12-28,bf06bc7,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's ECO: 1,195 s; mutants 27 of 30 and 19 of 20; six banks 3.374, 3.346 and 3.378 hits a cycle",-,-,-,-,-,-,-
ci-time-5,2026-12-28,c06c5c8,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's ECO: 1,256 s",-,-,-,-,-,-,-
atc_bank-route-14,2026-12-28,fb0315c,atc_bank,"bank with the read stage's one-hot replay slot and registered owner way: tree +7.3 ps; global route -196.0 ps at the start of its repair, -62.5 ps after it (the walk's release into every slot, the owner flags' select on s2_link); stopped before the detailed route",-0.0625,-,0.0060,0,-,-,-
atc_bank-route-15,2026-12-28,530a706,atc_bank,"bank of the retimed read stage (357d62d) from synthesis to views: tree +31.1 ps, global route +6.0 ps after repair, 0 overflow, routed clean; ECO setup -10.6 ps then +11.3 ps and +14.3 ps in two rounds, no slew miss; no threshold swap; sign-off passes every check, with the figures recorded again (SIGNOFF PASS, 28 checks); layout check passes (SLVT 8.6%)",0.0023,0.000,0.0058,0,0,3984,26782
ci-time-6,2026-12-28,52a04d2,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the top's global route: 1,579 s; top mutants 26 of 30 and 19 of 20 (a control survivor in bank 7's stale flag, answered by 89a0ef9)",-,-,-,-,-,-,-
atc_top-route-18,2026-12-28,530a706,atc_top,"top of the repaired and retimed RTL on the bank of atc_bank-route-15 (stopped in its ECO by the end of a session, not resumed after 9ef9b2d): tree +1.9 ps after repair, global route 0 overflow and +20.0 ps after repair (hold -10.2 ps left to the ECO); routed clean in seven iterations; routed extraction setup -11.9 ps, hold -14.4 ps, no slew miss, ahead of the ECO (running); RTL checks pass (bench 16 of 16, coverage 100%, 74,234 cells)",-0.0119,-,-0.0144,0,0,-,-
ci-time-7,2026-12-28,5ed1d50,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the top's detailed route: 1,450 s; top mutants 26 of 30 and 19 of 20 (the bank 7 control survivor again, answered by the next commit)",-,-,-,-,-,-,-
ci-time-8,2026-12-28,78e91f3,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the top's ECO: 1,591 s; top mutants 26 of 30 and 20 of 20",-,-,-,-,-,-,-
atc_bank-route-16,2026-12-28,9ef9b2d,atc_bank,"bank with the arrival order of its slots (stopped in detailed route): 30,311 synthesized and 29,605 placed cells; tree +2.4 ps; global route 0 overflow, setup -39.1 ps on the commit slot decode and hold -40.8 ps at an xlat SRAM address that the resizer left (RSZ-0064); answered by 7680048",-0.0391,-0.2905,-0.0408,0,-,4508,29605
atc_bank-route-17,2026-12-28,7680048,atc_bank,"commit target one-hot and bulk hold cells (stopped in detailed route): 30,447 synthesized cells; tree +18.4 ps; global route -4.4 ps after setup repair, then -103.2 ps and hold -38.4 ps after 269 bulk hold cells; global placement 56.7% utilization over the check; answered by 58c886a",-0.1032,-0.5599,-0.0384,0,-,-,-
ci-time-9,2026-12-28,206e9e4,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's flow: FAILED in 1,780 s; the floorplan check read 56.7% utilization at global placement (band 48% to 56%), and top mutants 25 of 30 (a survivor in the compare stage's arrival-order select); answered by 58c886a and 9e49245",-,-,-,-,-,-,-
ci-time-10,2026-12-28,58c886a,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's flow: FAILED in 1,884 s; floorplan check passed at 55.9%, top mutants 25 of 30 (a survivor that stamps a replay of slot 6 or 8 of link 0 in bank 1 as a new arrival); every other check passed",-,-,-,-,-,-,-
atc_bank-route-18,2026-12-29,e8ee785,atc_bank,"bank of both repair rounds (RTL of 58c886a): 55.9% at global placement; tree +9.0 ps; global route 0 overflow, -18.5 ps after repair, hold +4.5 ps; routed clean; routed extraction -24.8 ps, hold 0.0, 69 slew; one ECO round -21.7 ps, hold +4.4 ps, no slew; threshold swaps (32 cells to SLVT); clock-pin stage moves u_slots.slot_way[81] off a late leaf; SIGNOFF PASS (28 checks) with setup +2.3 ps at SS and hold +6.9 ps at FF; layout check misses utilization only (58.1%)",0.0023,0.000,0.0069,0,0,4505,-
ci-time-11,2026-12-28,5db3cf7,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's ECO: passed in 1,718 s; floorplan check 55.9%, top mutants 26 of 30 and 19 of 20",-,-,-,-,-,-,-
ci-time-12,2026-12-28,c037a2f,both,"landing checks on a clean clone with only PATH and an empty HOME: passed in 1,721 s; top mutants 26 of 30 and 19 of 20, the same survivors as ci-time-11",-,-,-,-,-,-,-
ci-time-13,2026-12-29,dc999ca,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's ECO: passed in 1,978 s",-,-,-,-,-,-,-
atc_top-route-19,2026-12-29,e8ee785,atc_top,"top of the RTL of both repair rounds on the signed-off bank of atc_bank-route-18, from its clock tree on at 12 threads (two earlier starts on superseded bank views were stopped): global route setup +12.1 ps after repair and hold -12.2 ps left to the ECO; stopped in detailed route by the end of the session, not resumed",0.0121,-,-0.0122,-,-,-,-
ci-time-14,2026-12-29,c56b27f,both,"landing checks on a clean clone with only PATH and an empty HOME, on a new machine: passed in 1,254 s",-,-,-,-,-,-,-
atc_bank-route-19,2026-12-29,a0a595b,atc_bank,"oldest unsent owner first in the ATS builder, density 0.55 (stopped in global route): tree +9.8 ps, hold +4.5 ps; global route overflow 20 (M4 15) in one column of arrival-order nets",-,-,-,20,-,-,-
atc_bank-route-20,2026-12-29,a152f44,atc_bank,"round robin among unsent owners, density 0.55 (stopped in global route): synthesis 9,801.3 um2 with the macros; tree +9.7 ps, hold +6.0 ps; global route overflow 1,220 (M2 896) in the north band and the channel between the translation SRAMs",-,-,-,1220,-,-,-
atc_bank-route-21,2026-12-29,1152fd9,atc_bank,"oldest first again, density 0.48 (stopped in global route hold repair): synthesis 9,842.7 um2; tree +1.8 ps, hold +1.4 ps; global route 0 overflow, setup +0.9 ps after repair, hold stuck at -82.5 ps behind a tree buffer driven across the SRAMs",0.0009,-,-0.0825,0,-,-,-
ci-time-15,2026-12-29,7c9289b,both,"landing checks on a clean clone with only PATH and an empty HOME, beside the bank's flow: FAILED in 1,410 s; top mutants 24 of 30 (new survivors: the oldest-owner search of bank 5 link 3, and a next-entry request of the return arbiter); floorplan check passed with utilization 56.4% pending",-,-,-,-,-,-,-
atc_bank-route-22,2026-12-29,1d2d950,atc_bank,"density 0.48 and parent copies at every tree level (stopped in threshold swaps): global route 0 overflow, +0.5 ps, hold +1.2 ps; routed clean (828 s); routed extraction -57.7 ps (a branch behind the copy of the tree's first buffer 87 ps late), hold -9.0 ps; ECO round 1 -120.6 ps",-0.0577,-,-0.0090,0,0,-,-
atc_bank-route-23,2026-12-29,cc072d7,atc_bank,"density 0.55 and M3 to M5 at 0.2 in the global route (stopped in the route stage): tree +9.8 ps, hold +4.5 ps; global route 0 overflow, -411.8 ps before repair and -117.6 ps after (walk page register to the output stage's write valid, unbuffered wires of 100 um and more); the hold repair's incremental route ended on GRT-0232",-0.1176,-3.2228,-0.0677,0,-,-,-
atc_top-mutants-1,2026-12-30,42cfcb5,atc_top,"testbench and mutants on RTL: second entries past waiting heads (+test=stall) and 17 arrival orders of the unsent owners of every link in every bank (+test=credits, 19,397 cycles) catch the return-arbiter and ATS-builder survivors; bench 16 of 16 and 15 of 15, mutants 26 of 30 and 19 of 20 (was 24 of 30)",-,-,-,-,-,-,-
ci-time-16,2026-12-29,103ce06,both,"landing checks on a clean clone of 103ce06 with an earlier, uncommitted state of the testbench cases of 42cfcb5, only PATH and an empty HOME: FAILED in 1,363 s on top mutants 25 of 30 (survivor 6 of the ATS builder's search still alive); floorplan check passed with utilization 56.3% pending; every other check passed",-,-,-,-,-,-,-
atc_bank-route-24,2026-12-30,0853a88,atc_bank,"density 0.48, tree buffers above the leaves moved north of the SRAM band (stopped in the ECO): tree +9.4 ps, hold +4.5 ps; global route 0 overflow, setup +0.3 ps after repair, hold left at -77.8 ps on u_compare.s2_older_waits (capture branch 143 ps late, up and down the band); routed clean (956 s); routed extraction -83.0 ps, hold -61.1 ps, 141 slew misses; ECO round 1 stopped on GRT-0703",-0.0830,-,-0.0611,0,0,-,-
atc_bank-route-25,2026-12-30,uncommitted,atc_bank,"a buffer at each channel's mouth ahead of the tree (stopped in global route): the tree builder balanced them with chains of delay buffers; 1,220 hold cells at the tree stage; global route -218.9 ps before repair (-546.2 ps outside the flow, launch 560.6 ps against capture 440.1 ps)",-0.2189,-,-,-,-,-,-
atc_bank-route-26,2026-12-30,63b1345,atc_bank,"registers in channels between SRAMs on branches of their own after the tree, then the clock-pin stage of 94804f1 (stopped in its last threshold swaps): tree +0.7 ps, hold +6.0 ps; global route 0 overflow, -53.4 ps after repair; routed clean (717 s); routed extraction -40.4 ps, hold -5.5 ps, 119 slew misses; ECO round 1 -109.7 ps; sign-off of the swaps result failed on setup (-30.7 ps at SS), 40 slew pins (548 ps) and port skew (60.6 ps); clock-pin stage pass 2 extracted -13.0 ps, hold +6.1 ps, 1 slew miss",-0.0307,-,0.0061,0,0,-,-
atc_top-route-20,2026-12-30,94804f1,atc_top,"top of the present RTL on the threshold swaps of atc_bank-route-26, at 12 threads: tree +4.7 ps, hold +6.0 ps after repair; global route 0 overflow, setup -50.9 ps before the repair and +20.0 ps after it, hold -13.4 ps left to the ECO; stopped ten minutes into the detailed route when the bank views were to change",0.0200,-,-0.0134,0,-,-,-
atc_bank-route-27,2026-12-31,0f5dead,atc_bank,"the flow of 94804f1 from an empty build folder (figures of atc_bank-route-26 repeated to the clock-pin stage), then the last-repairs stage (flow/common/trim.tcl): sign-off of the clock-pin stage's swaps failed on setup -14.9 ps (port budget re-referenced), 2 data slew pins and clock slew 67.7 ps at TT on one leaf; a hold cell moved behind an input buffer, the leaf split, 4 repeaters and a second hold pass; SIGNOFF PASS (28 checks): setup +15.0 ps at SS, hold +6.1 ps at FF, utilization 58.8% routed, scan shift 2 of 2",0.0150,0.0000,0.0061,0,0,4640,31733
ci-time-17,2026-12-31,8afe1d9,both,"landing checks on a clean clone of 8afe1d9 with only PATH and an empty HOME, beside the bank's flow: passed in 1,451 s",-,-,-,-,-,-,-
atc_top-route-21,2026-12-31,0f5dead,atc_top,"top of the present RTL on the signed-off bank of atc_bank-route-27, at 12 threads (stopped in its threshold swaps by the end of the working session): tree +21.3 ps, hold +6.0 ps; global route 0 overflow, -15.1 ps before the repair and +20.2 ps after it, hold -3.3 ps; routed clean in eight iterations (40 min); routed extraction setup -18.4 ps, hold -11.6 ps, 4 slew misses; ECO round 1 added 477 cells, routed clean, extracted setup -24.7 ps, hold +5.5 ps, 4 slew misses",-0.0247,-,0.0055,0,0,-,-
ci-time-18,2026-12-31,dd5d59b,both,"landing checks on a clean clone of dd5d59b with only PATH and an empty HOME, beside the top's detailed route: passed in 1,390 s",-,-,-,-,-,-,-
ci-time-19,2026-12-31,d7a5117,both,"landing checks on a clean clone of d7a5117 with only PATH and an empty HOME, beside the top's ECO: passed in 1,313 s",-,-,-,-,-,-,-
atc_top-six-seeds-1,2026-12-31,bc8bbbd,atc_top,"testbench on RTL, six banks: workload of Interface Specification 9.2 over the warm sets of seeds 1 to 60 (mean 3.349 hits a cycle, single runs 3.277 to 3.409, 4 under 3.3)",-,-,-,-,-,-,-
ci-time-20,2026-12-31,8fccd85,both,"landing checks on a clean clone of 8fccd85 with only PATH and an empty HOME, beside the bank's layout at 8 threads: passed in 2,118 s",-,-,-,-,-,-,-
atc_bank-route-28,2026-12-31,8fccd85,atc_bank,"the bank of atc_bank-route-27 built again by make bank-views in an empty build folder (8 threads, 3 h 36 min beside a CI run): every stage repeats route-27 to the tenth of a ps; SIGNOFF PASS (29 checks, record check included): setup +15.0 ps at SS, hold +6.1 ps at FF; scan shift 2 of 2; utilization 58.8% routed",0.0150,0.0000,0.0061,0,0,4640,31733
atc_top-route-22,2026-12-31,8fccd85,atc_top,"top of the present RTL on the views of atc_bank-route-28 (the signed-off bank built again), every stage on those views, at 12 threads (stopped in its detailed route at the end of the working session): tree +1.5 ps after repair, hold +6.0 ps; global route 0 overflow, -24.1 ps before the repair and +15.1 ps after it, hold -6.4 ps; detailed route iteration 0 41,031 violations",0.0151,-,-0.0064,0,not routed,-,-
ci-time-21,2026-12-31,df69107,both,"landing checks on a clean clone of df69107 with only PATH and an empty HOME: passed in 2,087 s",-,-,-,-,-,-,-
atc_top-faults-1,2027-01-01,a9dbf10,both,"tests for two one-line faults (the bank's evt_uncorrectable reset, the INJECT field decode): the four-state check reads every event counter after reset, bench +test=reset resets in a burst of uncorrectable events, bench +test=errors writes field 3 and tag parity with field 1; each fails on its fault and passes on the present RTL (bench 16 of 16, xcheck both orders)",-,-,-,-,-,-,-
ci-time-22,2027-01-02,adc5a3a,both,"landing checks on a clean clone of adc5a3a with only PATH and an empty HOME, beside the bank's layout at 8 threads: passed in 1,801 s",-,-,-,-,-,-,-
atc_bank-route-29,2027-01-02,a9dbf10,atc_bank,"the bank of atc_bank-route-27 built a third time by make bank-views in an empty build folder (8 threads, 3 h 4 min): every stage repeats route-28 to the tenth of a ps; SIGNOFF PASS (29 checks, record check included): setup +15.0 ps at SS, hold +6.1 ps at FF, 54.4 mW",0.0150,0.0000,0.0061,0,0,4640,31733
atc_top-route-23,2027-01-02,1c2f25c,atc_top,"top of the present RTL on the views of atc_bank-route-29, at 12 threads, with the last repairs in the flow (stopped in its ECO round at the end of the working session): tree +1.5 ps after repair; global route 0 overflow and +15.1 ps after its repair; detailed route 0 violations after eight iterations; ECO routed extraction setup -20.8 ps at SS, hold -15.6 ps at FF; every stage as atc_top-route-22",-0.0208,-,-0.0156,0,0,-,-
atc_top-route-24,2027-01-02,e567537,atc_top,"top of the present RTL restarted at the ECO in the build folder of atc_top-route-23 (12 threads): ECO round hold -16.4 ps (clock-buffer upsizing made one gate branch late), swaps setup +25.1 ps, last repairs one pass (144 cells) to setup +12.5 ps and hold +5.5 ps on its own extraction; sign-off timing and electrical groups pass (setup +12.5 ps SS, hold +5.5 ps FF); layout check, scan shift, xcheck-gate and flat timing (all eight placements, SS and FF: +12.5 ps, hold +5.5 ps) pass; bus plan tables written; whole sign-off and drop split not run",0.0125,0.0000,0.0055,0,0,-,-
