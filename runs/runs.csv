run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,note
000-stub,8c229e5,place,0.620,0.00,0.086,,,158172,11.0,7693,port-exact stub in the scratch area; scripts end to end
001-outline,8c229e5,synth,,,,,,353914,,20418,first synthesis of the full RTL; outline 1605.60 x 1236.06 um derived
002-scan-swap,a77c937,place,-1.417,-177.36,0.064,,,465488,51.4,27369,crossing bounds dropped by the scan swap
002-scan-swap,a77c937,place,0.508,0.00,0.079,,,464945,51.3,27260,constraints read again after the swap
003-placement,a77c937,place,0.562,0.00,-0.667,,,448520,49.5,25944,shared tie cells; setup repair only before the tree
004-ci-flow,859fe35,place,0.310,0.00,-0.666,,,450456,49.7,26084,RTL working tree after 766e27b; clean rebuild; equivalent; early passes with the scan_shift port entries
005-clock-tree,c431e2f,cts,0.40,0.00,0.10,,,486390,53.7,29270,SRAM clocks moved ahead of the register mean; setup then hold repair; estimated wires
006-first-route,c431e2f,grt,0.04,0.00,0.08,14012,,490968,54.2,29799,IHP layer adjustments; the lane 0 rows leave one 97 um gap for about 500 crossing nets
006-first-route,c431e2f,grt,,,,16994,,,,,trial: region adjustments 0.1 and 0 in the gap and its feeder channels
006-first-route,c431e2f,grt,0.01,0.00,-0.05,10256,,,,,trial: die 1670.88 x 1285.20 um at 47% of the routed cell area
006-first-route,c431e2f,grt,-0.98,-13.92,0.10,21709,,,,,trial: lane 0 sample macros and lane 0 check pair moved west
006-first-route,c431e2f,route,-0.715,-4.16,0.045,14012,2848,490968,54.2,29799,router does not converge; sign-off FAIL: slack routing drc lvs antenna electrical crossings rtl and the bench runs
006-first-route,7b9ed14,route,-0.150,-0.39,0.031,14861,6380,480504,53.0,,newer RTL; port buffers and two antenna rounds; sign-off slack and electrical only
006-first-route,7b9ed14,grt,0.63,0.00,0.10,3994,,,,,trial: die 1830.24 x 1398.60 um (the plan's estimate); left in the 20 um and 40 um channels
007-ci-flow,fbb1502,place,0.927,0.00,-0.655,,,450782,49.8,24818,frozen base RTL on the trial outline; CI on a clean checkout; placed netlist equivalent; early passes
008-macro-floorplan,d53aef4,grt,0.02,0.00,0.10,13114,,449456,43.7,24968,fp1: die 1656.48 x 1277.64 um from 480000 um2 planned; lane rows shared with the log macros; south strip cut at load 1.52; WNS after the tree
008-macro-floorplan,d53aef4,grt,0.31,0.00,0.10,6051,,447850,35.0,24845,trial fp2: fp1 on a die of 1759.68 x 1357.02 um (600000 um2 planned); south strip left
008-macro-floorplan,d53aef4,place,,,,,,,,,trial fp3: region for the ring and crossing units over most of the die; placement stopped over 100%
008-macro-floorplan,d53aef4,grt,-0.35,-2.15,0.06,31039,,,,,trial fp4: south strip fenced for the index alone; lane 1 epoch 0 check in row 2
010-clean-signoff,11d0bd6,route,-0.086,-0.107,0.070,,6055,485615,53.6,27578,make signoff from a clean checkout on the run 006 floorplan (trial outline); SIGNOFF FAIL on stale pending rows only; routing drc lvs slack electrical mutants open; ir 0.085%; power 35.2 mW
009-placement-density,58f7493,grt,0.02,0.00,0.10,8381,,449456,43.7,24968,trial fp6: fp1 with global-route adjustments 0.3 on Metal2 and 0.1 on Metal4
009-placement-density,58f7493,grt,0.02,0.00,0.10,5820,,449456,43.7,24968,trial fp7: fp6 with 0.3 on Metal3 and 0.1 on Metal5
009-placement-density,58f7493,grt,0.02,0.00,0.10,1988,,449456,43.7,24968,trial fp11: no layer adjustment (a bound only)
009-placement-density,58f7493,grt,0.13,0.00,0.10,37858,,460738,44.8,26198,trial fp8: region for u_ring u_cdc u_status at 0.60 full in band 0; strip cut 954 nets
009-placement-density,58f7493,grt,0.17,0.00,0.10,42019,,457095,44.5,25698,trial fp9: region for u_cdc alone at 0.60 full; strip cut 1028 nets
009-placement-density,58f7493,grt,-0.34,-7.54,0.10,26470,,457245,44.5,25655,trial fp10: ring region at 0.90 full; strip cut 903 nets
009-placement-density,092fc45,grt,0.20,0.00,0.10,4060,,448218,43.6,24893,trial fp12: fp7 at placement density 0.75
009-placement-density,092fc45,grt,0.21,0.00,0.10,2041,,447161,43.5,24753,trial fp13: fp7 at density 0.85; route finishes with +0.34 ns
009-placement-density,092fc45,grt,0.93,0.00,0.10,2584,,446455,43.5,24695,trial fp14: fp7 at density 0.95
009-placement-density,092fc45,grt,0.66,0.00,0.10,1449,,447077,43.5,24741,trial fp15: fp13 with the upper index and check macros 20 um lower
009-placement-density,092fc45,grt,0.42,0.00,0.10,309,,445813,43.4,24657,trial fp16: fp13 with 64 um under row 3; south checks 12 um apart; +0.38 ns at global route
009-placement-density,092fc45,route,0.38,0.00,0.10,309,23,445813,43.4,24657,trial fp17: fp16 routed; signal nets clean; 23 violations on VDD beside the south check macros
009-placement-density,8c0a552,route,0.33,0.00,0.10,519,10,445334,43.3,24617,fp18: committed settings on run 008's netlist; signal nets clean; 10 violations on VDD at x 1276 um; WNS at global route
009-placement-density,8c0a552,route,-0.67,-25.16,0.08,2124,10,447482,43.6,24614,committed settings on the current netlist after a clean rebuild; WNS at global route; signal nets clean
009-placement-density,8c0a552,grt,0.82,0.00,0.10,3422,,446537,43.5,24535,trial fp20: current netlist at density 0.92
012-ci-flow,615ba54,place,1.198,0.00,-0.663,,,447482,43.6,24614,frozen RTL on the frozen outline with the floorplan of run 009; CI on a clean checkout green; placed netlist equivalent; early passes
011-grid-and-index-channel,615ba54,grt,-0.67,-25.16,0.08,2124,,447482,43.6,24614,current netlist on run 009's committed settings; horizontal overflow in the channel between the upper index macro and row 3 at x 900 to 1300 um
011-grid-and-index-channel,615ba54,place,,,,,10,,,,router's checker on run 009's placed layout: 10 VDD violations (TopVia1 and Metal5) at x 1276 um from the grid alone; also without -grid_over_boundary (same grid)
011-grid-and-index-channel,73db489,place,,,,,0,446959,43.5,24555,router's checker on the placed layout with the TopMetal1 straps offset 13 um: no grid violation
011-grid-and-index-channel,73db489,grt,0.70,0.00,0.10,2423,,446959,43.5,24555,grid offset 13 um; placement seed 1
011-grid-and-index-channel,73db489,grt,0.18,0.00,0.10,2499,,446010,43.4,24472,trial: grid offset 13 um; placement seed 2
011-grid-and-index-channel,73db489,grt,-0.71,-35.94,0.05,1201,,447041,43.5,24532,trial: upper index macro 80 um below row 3; seed 1; lane 1 compare path on a detour after hold repair
011-grid-and-index-channel,73db489,grt,0.75,0.00,0.10,824,,446575,43.5,24555,trial: upper index macro 80 um below row 3; seed 2
011-grid-and-index-channel,604ef52,route,0.91,0.00,0.10,758,0,447756,43.6,24643,upper index macro 96 um below row 3; seed 1; WNS at global route; final +0.77 ns; sign-off capacitance 305.8 fF on u_index.write_data[62] against 300
011-grid-and-index-channel,604ef52,grt,0.68,0.00,0.09,955,,449086,43.7,24806,trial: 96 um; seed 2
011-grid-and-index-channel,604ef52,grt,1.11,0.00,0.09,873,,447233,43.5,24557,trial: 112 um; seed 1; the channel through row 3 west of the samples fills
011-grid-and-index-channel,604ef52,grt,0.61,0.00,0.09,981,,445352,43.3,24343,trial: 112 um; seed 2
011-grid-and-index-channel,7bbfd91,route,1.07,0.00,0.09,541,0,448556,43.7,24755,committed: 96 um and load margin 20%; WNS at global route; final +0.97 ns; sign-off slack electrical routing antenna fail only on stale pending rows; setup +0.575 ns hold +0.059 ns
011-grid-and-index-channel,7bbfd91,grt,0.70,0.00,0.09,991,,446696,43.5,24554,trial: committed settings with placement seed 2
013-record,31d1af6,route,0.575,0.00,0.059,541,0,476901,46.4,26956,"whole sign-off from a clean checkout with --record; every check passes, drc and lvs clean; verdict FAIL only on the stale lvs and drc pending rows, since removed; ir 0.076%; power 32.9 mW"
014-decap,a8c2ce9,route,0.575,0.00,0.059,541,0,476901,46.4,26956,decap before detailed routing (33134 cells 1.13 nF); base rebuilt and signed off again: SIGNOFF PASS; ir 0.077%; power 32.9 mW
015-final-revision,a8c2ce9,grt,0.58,0.00,0.05,2860,,,,,final revision on the frozen outline; overflow in the south band around the status crossing and index
015-final-revision,a8c2ce9,route,0.254,0.00,0.053,2860,0,486744,47.4,27683,routed clean with decap; sign-off FAIL on electrical only: 5 RESET_B pins of a tie net at 2.80 ns slew against 2.507
015-final-revision,95a9e67,route,0.254,0.00,0.053,2860,0,486744,47.4,27683,slew ECO on the routed database (one buffer upsized and moved 13 um); SIGNOFF PASS elgafar_cre-final with --record; ir 0.080%; power 44.8 mW; pins and keep-out equal to the base
016-final-review-fixes,26a6728,route,0.232,0.00,0.074,876,0,482220,46.9,27256,FILL_LEVEL 176 in the final revision and the review cases; ECO holds macro pins to their own limit (one SRAM input repaired); SIGNOFF PASS elgafar_cre-final with --record; ir 0.058%; power 43.4 mW
017-release,8cd2b56,route,0.575,0.00,0.059,541,0,476901,46.4,26956,base from a clean checkout: make signoff PASS and --release SIGNOFF PASS; views built and checked
017-release,8cd2b56,route,0.232,0.00,0.074,876,0,482220,46.9,27256,final from the same checkout: make signoff PASS and --release SIGNOFF PASS; pins and keep-out equal to the base; views built and checked
018-eco1,4cd12c7,eco1,0.567,0.00,0.059,0,0,478252,46.5,27097,"base ECO 1 on the routed base 1.0: 134 cone cells and 3 registers added with 49 reused nets, 110 dead cells removed, 257 decap taken out; SIGNOFF PASS elgafar_cre-base-eco1 with --record"
018-eco1,4cd12c7,eco1,0.233,0.00,0.074,0,0,482910,47.0,27318,"final ECO 1 on the routed final 1.0: 31 cone cells and 3 registers added with 22 reused nets, 17 dead cells removed, 93 decap taken out; SIGNOFF PASS elgafar_cre-final-eco1 with --record"
019-release-1.1,9492908,eco1,0.567,0.00,0.059,0,0,478252,46.5,27097,base ECO 1 from a clean checkout: make signoff PASS on all four revisions and --release SIGNOFF PASS; views built and checked
019-release-1.1,9492908,eco1,0.233,0.00,0.074,0,0,482910,47.0,27318,final ECO 1 from the same checkout: --release SIGNOFF PASS; pins and keep-out equal to the base; views built and checked
020-spare-cells,c5af09b,spare,0.546,0.00,0.060,0,0,497318,46.5,28207,"base spare on the routed base ECO 1: 74 islands of 15 spare cells (1110) in fill and decap, 296 tie nets routed, 1702 decap taken out; SIGNOFF PASS elgafar_cre-base-spare with --record; utilization and cells without spares 46.5% and 27097"
020-spare-cells,c5af09b,spare,0.235,0.00,0.077,0,0,503264,47.0,28503,"final spare on the routed final ECO 1: 79 islands (1185 cells), 316 tie nets routed, 1876 decap taken out; SIGNOFF PASS elgafar_cre-final-spare with --record; utilization and cells without spares 47.0% and 27318"
021-release-1.2,11b2f0f,spare,0.546,0.00,0.060,0,0,497318,46.5,28207,base spare from a clean checkout: make signoff PASS on all six configurations and --release SIGNOFF PASS; views built and checked
021-release-1.2,11b2f0f,spare,0.235,0.00,0.077,0,0,503264,47.0,28503,final spare from the same checkout: --release SIGNOFF PASS; pins and keep-out equal to the base; views built and checked
022-release-1.2-at-150,5b42407,spare,-0.288,-2.445,,,,,,,"base spare of 1.2 timed at 6.667 ns on sign-off's extraction: 24 failing endpoints, worst u_cdc injection mask to the store ports behind a scan flip-flop's Q on 214 fF; largest slew on the 100 worst paths 1.605 ns"
022-release-1.2-at-150,5b42407,spare,-0.598,-6.217,,,,,,,"final spare of 1.2 at 6.667 ns: 46 failing endpoints, worst u_capture to u_index through two a21oi_1 on 145 and 102 fF; largest slew 2.016 ns; no class asks for an RTL change"
023a-grade-first,864f9c3,route,-0.299,,0.055,514,0,,,,"final 150 with the 133 MHz settings and the grade's constraints (base: +0.387 ns, hold +0.082, overflow 575); sign-off timing only; the cancel run of the bench fails under sign-off (tb/pending)"
023b-grade-region-adjustment,864f9c3,grt,0.13,,,5918,,,,,"timing aim, setup margin 0.07, slew and load rule, data macros rows 1-3 moved 6.72 um, south gap kept, region adjustment 0 over channels: overflow 6523 (base) and 5918; region adjustment dropped"
023c-grade-no-region,864f9c3,grt,0.15,,,654,,,,,"023b without the region adjustment: overflow 1645 (base) and 654; row 3's narrowed channel overflows"
023d-grade-spares,864f9c3,grt,0.17,,,598,,,,,"spares planned after global placement, row 3 data macro back at the edge, 100 router rounds: overflow 951 (base) and 598, 810 of the base's in row 3's channel and east margin"
023e-grade-north-fence,864f9c3,place,,,,,,,,,"ring, crossing, status and restore registers fenced north of row 3: global placement stops (GPL-0301), dropped"
023f-grade-index-channel,864f9c3,grt,-0.83,,,11980,,,,,"the channel above the index pair kept for routing: final global route fails, logic pushed into band 0; dropped"
023g-grade-metal2,864f9c3,route,0.130,0.00,0.066,84,0,,,,"Metal2 reserve 20%: overflow 136 (base) and 84; sign-off timing +0.327 / +0.130, hold +0.063 / +0.066; one buf_1 at 312 fF over its 300 fF limit, taken by the routed ECO since"
023h-grade-upper-layers,864f9c3,grt,0.01,,,60,,,,,"Metal4 and Metal5 reserve 5%: overflow 84 (base) and 60, all within the raw tracks"
023i-grade-channel-mouths,864f9c3,grt,-0.83,,,101,,,,,"channels 15 um into the bands: overflow 140 (base) and 101, final setup -0.83 at global route; dropped"
023j-grade-metal2-15,864f9c3,grt,-0.01,,,55,,,,,"Metal2 reserve 15%: overflow 102 (base) and 55, no gain; back to 20%"
023k-grade-channel-rows,864f9c3,grt,-1.07,,,31,,,,,"no rows in the channels (overflow 95 / 31, final setup -1.07), then in row 3's channel only (74 / 67, -1.43 / -0.49): the clock tree lost its way across; dropped"
023l-grade-tree-skew,864f9c3,grt,0.30,,,64,,,,,"tree skew bounded to 0.15 ns (it had spent 0.83 to 0.89 ns): global route +0.34 / +0.30, overflow 132 / 64; 0.08 ns and evening the tree after the SRAM moves both broke setup"
023m-grade-signed,fd1f97e,route,0.367,0.00,0.054,85,0,522914,48.7,28926,"base 150: sign-off +0.367 ns, hold +0.054, IR 0.121%, 36.7 mW, 89 islands (1335 spares, 18.3 um spread); verdict open on the cancel run (tb/pending); overflow 85 within the raw tracks"
023m-grade-signed,fd1f97e,route,0.287,0.00,0.079,87,0,528883,49.4,29649,"final 150: sign-off +0.287 ns, hold +0.079, IR 0.111%, 49.6 mW, 81 islands (1215 spares); own clock check register skew 0.441 ns over its 0.3 ns; overflow 87 within the raw tracks"
024-release-2.0,6a66896,signoff,0.367,0.00,0.054,85,0,522914,48.7,28926,"base 150 from a clean checkout: SIGNOFF OPEN on the cancel run only, own checks and grade bench pass; all six released configurations SIGNOFF PASS and MAKE SIGNOFF PASS; --release FAIL on the open items"
024-release-2.0,6a66896,signoff,0.287,0.00,0.079,87,0,528883,49.4,29649,"final 150 from the same checkout: SIGNOFF OPEN on the cancel run only; own clock check fails (register skew 0.441 ns, limit 0.3), so make signoff fails here"
025a-grade-grid-stacks,5d8f655,route,0.14,,,36,0,,,,"base 150: grid stacks of two cuts a layer, SRAM clock pins behind their own buf_8; overflow before detailed routing 78 -> 36 (first route 85 -> 7); routed clk register skew 0.348 ns (a buf_1 and inv_1 chain to the status counters); routed to measure the skew, not signed off"
025a-grade-grid-stacks,5d8f655,route,0.29,,,10,0,,,,"final 150: the same; overflow 80 -> 10 (first route 87 -> 7); routed clk register skew 0.441 -> 0.228 ns; not signed off"
025b-grade-metal3,5d8f655,route,0.13,,,2,0,,,,"base 150: Metal3 keeps 20% in place of 30%, stage sizing at a goal of 0.2 ns (met by the estimate, nothing sized); overflow 2; routed skew 0.349 ns; not signed off"
025b-grade-metal3,5d8f655,route,0.14,,,3,0,,,,"final 150: the same; overflow 3, the best of the three attempts; routed skew 0.234 ns; not signed off"
025c-grade-signed,5d8f655,signoff,0.510,0.00,0.065,5,0,517512,48.5,28916,"base 150: SRAM buffers buf_4 off weak drivers, stage sizing at 0.1 ns, two more incremental route passes; overflow 5 (first route 1); own clock check skew 0.224 ns; IR 0.167%, 36.8 mW; SIGNOFF PASS with --record"
025c-grade-signed,5d8f655,signoff,0.293,0.00,0.064,27,0,525583,49.1,29136,"final 150: the same flow; overflow 27 (first route 24); own clock check skew 0.207 ns; IR 0.205%, 48.9 mW; SIGNOFF FAIL on mutants: with the machine busy the proof of mutant 18 gave no answer (83.3%, bar 85%)"
025d-grade-signed,58368d4,signoff,0.293,0.00,0.064,27,0,525583,49.1,29136,"final 150, the layout of 025c signed off again with the machine less busy: mutant 18 proved equivalent (86.7%), SIGNOFF PASS with --record"
026-release-2.1-clean,58368d4,signoff,0.510,0.00,0.065,5,0,517512,48.5,28916,"base 150 from a clean checkout, DEF equal to 025c: SIGNOFF PASS, record 22 of 22"
026-release-2.1-clean,58368d4,signoff,0.293,0.00,0.064,27,0,525583,49.1,29136,"final 150 from the same checkout, DEF equal to 025c: SIGNOFF PASS, record 23 of 23; make signoff over all eight: MAKE SIGNOFF FAIL, final ECO 1 and final spare failing only their mutant check (mutant 18's proof undecided with two sign-offs sharing the machine)"
027a-make-signoff-lanes,4e2e25c,signoff,,,,,,,,,"make signoff over all eight from a clean checkout, final revisions in one lane and base revisions niced in another: final 1.0's mutant check failed (mutant 18's proof undecided, 83.3%); stopped before any verdict"
027b-make-signoff,68a8b3b,signoff,0.293,0.00,0.064,27,0,525583,49.1,29136,"make signoff over all eight from the same clean checkout, final revisions signed off alone, base revisions two at a time: MAKE SIGNOFF PASS, every record check passing (figures: final 150; base 150 +0.510/+0.065, 1.0 to 1.2 as recorded)"
028-t1,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: the 150 MHz grade flow at 7.5 ns; estimate after the tree 28.90 mW (clock 6.99, logic 3.86); release 1.2 base spare routed 28.70 by the same estimate"
028-t2,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: stages up to 300 um apart; estimate after the tree 29.00 mW (clock 7.08, logic 3.85); release 1.2 base spare routed 28.70 by the same estimate"
028-t3,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: workload power priced in placement repair and tree; estimate after the tree 29.10 mW (clock 7.54, logic 3.46); release 1.2 base spare routed 28.70 by the same estimate"
028-t4,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t3 with 0.18 ns register slew; estimate after the tree 27.50 mW (clock 6.11, logic 3.44); release 1.2 base spare routed 28.70 by the same estimate"
028-t5,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t4 with stages up to 300 um apart; estimate after the tree 27.00 mW (clock 5.49, logic 3.49); release 1.2 base spare routed 28.70 by the same estimate"
028-t6,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t5 without the pricing; estimate after the tree 27.60 mW (clock 5.72, logic 3.85); release 1.2 base spare routed 28.70 by the same estimate"
028-t7,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t5 with 100 um leaf clusters; estimate after the tree 26.70 mW (clock 5.26, logic 3.48); release 1.2 base spare routed 28.70 by the same estimate"
028-t8,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t7 without the tree rule; estimate after the tree 26.70 mW (clock 5.26, logic 3.48); release 1.2 base spare routed 28.70 by the same estimate"
028-t9,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t7 power at 2% of area; estimate after the tree 26.90 mW (clock 5.49, logic 3.37); release 1.2 base spare routed 28.70 by the same estimate"
028-t10,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t7 power at 3% of area; estimate after the tree 26.80 mW (clock 5.29, logic 3.52); release 1.2 base spare routed 28.70 by the same estimate"
028-t11,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t7 with the slew cap eased to 1.2 ns; estimate after the tree 26.70 mW (clock 5.35, logic 3.29); release 1.2 base spare routed 28.70 by the same estimate"
028-t12,edce5e4,cts,,,,,,,,,"base-lp trial on the working tree: t11 with synthesis priced by switching; estimate after the tree 26.50 mW (clock 5.35, logic 3.08); release 1.2 base spare routed 28.70 by the same estimate"
028a-first-layouts,edce5e4,signoff,,,,45,,,,,base-lp and final-lp on t7 settings with cells kept out of the macro corner gcells (overflow 45 and 6): sign-off power 30.70 and 40.68 mW; every check passed but final-lp mutants (mutant 18 undecided beside the other sign-off); stopped before DRC ended
028b-base-lp,16a8c15,signoff,0.200,0.00,0.069,4,0,498113,46.5,28000,"base-lp SIGNOFF PASS with --record, 30 passed, power 30.81 mW (-6.6% against 1.2), register skew 0.193 ns, IR 0.171%; final-lp beside it failed electrical (SRAM output 78.8 fF) then, with the ECO buffer, the mutants (mutant 18 undecided)"
028c-final-lp,16a8c15,signoff,0.548,0.00,0.074,6,0,505421,47.1,28519,"final-lp alone with all cores: mutants 83.3% (mutant 18 undecided), stopped; alone with 4 cores SIGNOFF PASS with --record, 30 passed, power 40.28 mW (-7.4% against 1.2), register skew 0.220 ns, IR 0.138%"
028d-final-lp-release,16a8c15,signoff,0.548,0.00,0.074,6,0,505421,47.1,28519,"final-lp with --release alone with 4 cores: SIGNOFF FAIL on the mutants alone (83.3%, mutant 18 undecided), record 23 of 23 and every other check passing; base-lp not run with --release"
029a-base-lp-release,ad425df,signoff,0.200,0.00,0.069,4,0,498113,46.5,28000,"base-lp with --release (-j 7, beside 029b): SIGNOFF PASS, 31 passed, record 22 of 22, mutants 90% and 85%, power 30.81 mW"
029b-final-lp-mutants,ad425df,signoff,,,,,,,,,"final-lp --only mutants (-j 4, beside 029a): mutant 18 proved in 20 s, 86.7% and 85%; its proof model took 25.7 s of CPU at load 11 and 16.2 and 13.4 s idle, against sign-off's fixed 20 s"
029c-final-lp-release,ad425df,signoff,0.548,0.00,0.074,6,0,505421,47.1,28519,"final-lp with --release alone (-j 5): SIGNOFF FAIL on the mutants alone (83.3%, mutant 18's proof ran out), 30 passed, record 23 of 23"
029d-mutant-proof,cafeeae,proof,,,,,,,,,"own stuck-at proof standing in for mutant 18 ('tool:' row): PROOF EQUIVALENT on final-lp in 216 s; the ring reset synchronizer stuck at 1 gives PROOF DIFFERENT in 26 s"
029e-make-signoff,cafeeae,signoff,,,,,,,,,"make signoff from a clean checkout in three lanes of five cores: eight older layouts built again in 43 min (six DEFs equal to run 027; base 150 and final 150 differ in the wires of 2 and 44 nets around their slew ECO, built at 8 threads against 7); final, final ECO 1, final spare SIGNOFF OPEN (mutants only, mutant 18's proof ran out, 83.3%), own checks and make mutant-proof passing, 75 to 79 min each; lock not applicable (checkout outside the locked files' folder); stopped at 01:59 in the second round, ten not reached"
029f-final-lp-release-j2,413953c,signoff,,,,,,,,,"final-lp with --release alone with 2 cores: ten checks passed in 46 min, the mutant check not yet running; stopped at 02:45 before any verdict, for lack of time"
030a-status-reset,0bf7164,grt,-0.012,,,79,0,,,,"base-eco2 first version on the working tree, status cleared by the ring reset: overflow 8 after the first global route, 79 before detailed routing (final-eco2 36); sign-off setup -0.012 ns on one path; replaced by one status_valid flag, which left 30 tracks in a scratch build"
030b-core-ready-clear,0bf7164,bench,,,,,,,,,"core-ready synchronizer cleared by the ring's synchronized reset: a loaded core answered response 0 for two frames after a ring reset (ECO 2 bench, errors and ringreset); cleared by the ring reset pin instead"
030d-base-eco2,f6bada9,signoff,0.242,0.00,0.038,33,0,498278,46.5,27920,"base-eco2 SIGNOFF PASS with --record, 30 passed, power 30.62 mW, IR 0.135%, register skew 0.162 ns, mutants 93.3% and 85%"
030e-final-eco2,f6bada9,signoff,0.046,0.00,0.073,10,0,508812,47.4,28622,"final-eco2 SIGNOFF PASS with --record, 30 passed, power 40.44 mW, IR 0.158%, register skew 0.204 ns, mutants 86.7% and 85% (mutant 18 proved)"
030f-eco1-faults,f6bada9,bench,,,,,,,,,"ECO 2 runs on the base ECO 1 RTL: overflow, resetframes and statusreset each fail on their fault; make ring-enable-fault: 4 of 6 cases fail on the ECO 1 netlist of base-lp, all 6 pass on base-eco2"
030g-base-lp-rebuilt,f6bada9,signoff,0.200,0.00,0.069,4,0,498113,46.5,28000,"base-lp built again at THREADS=7: SIGNOFF PASS, 31 passed, record 22 of 22"
030h-mutant-18,0bf7164,signoff,,,,,,,,,"final-lp --only mutants -j 4 with signoff 1.6d at load 5: mutant 18 proved, 86.7% and 85%; its proof still runs under prlimit --cpu=20"
030i-ci,746a390,ci,,,,,,,,,"CI on a clean clone beside two sign-offs: passed in 970 s"
030j-base-eco2-release,55973af,signoff,0.242,0.00,0.038,33,0,498278,46.5,27920,"base-eco2 with --release (-j 6, beside 030k): SIGNOFF PASS, 31 passed, record 22 of 22, mutants 93.3% and 85%"
030k-final-eco2-release,55973af,signoff,0.046,0.00,0.073,10,0,508812,47.4,28622,"final-eco2 with --release (-j 6, beside 030j): SIGNOFF PASS, 31 passed, record 23 of 23, mutants 86.7% and 85% (mutant 18 proved)"
030l-ci,b4199a7,ci,,,,,,,,,"CI on a clean clone alone: passed in 640 s"
031a-base-eco3-routed,af8086a,signoff,-0.286,-2.47,0.045,2,0,,,28482,"base-eco3 as routed, before the setup repair: sign-off --only slack,electrical setup -0.286 ns on 11 restore decoder endpoints (flow's own figure +0.13 ns); final-eco3 as routed +0.047 ns; overflow before detailed routing 2 and 15 tracks, no routing violation"
031b-setup-eco,af8086a,signoff,0.117,0.00,0.044,2,0,,,28482,"ECO on the routed database with setup repair: upsizing only gave +0.017 (base) and +0.235 ns (final); with buffers on slow stages that have no larger size +0.117 and +0.361 ns; base-eco2 built again on the same scripts gave run 030's DEF bit for bit"
031c-base-eco3,af8086a,signoff,0.117,0.00,0.044,2,0,499998,46.4,28482,"base-eco3 SIGNOFF PASS with --record, 30 passed, power 30.63 mW, IR 0.136%, register skew 0.201 ns, mutants 93.3% and 85%"
031d-final-eco3,af8086a,signoff,0.361,0.00,0.040,15,0,508752,47.4,28519,"final-eco3 SIGNOFF PASS with --record, 30 passed, power 40.49 mW, IR 0.166%, register skew 0.198 ns, mutants 86.7% and 80% (mutant 18 proved, 109 survives)"
031f-base-eco3-release,af8086a,signoff,0.117,0.00,0.044,2,0,499998,46.4,28482,"base-eco3 with --release (-j 6, beside 031g): SIGNOFF PASS, 31 passed, record 23 of 23"
031g-final-eco3-release,af8086a,signoff,0.361,0.00,0.040,15,0,508752,47.4,28519,"final-eco3 with --release (-j 6, beside 031f): SIGNOFF PASS, 31 passed, record 24 of 24, mutant 18 proved"
031e-eco2-faults,af8086a,bench,,,,,,,,,"ECO 3 runs on the ECO 2 RTL with +any_id: reloadimage fails 12 of 36 cases (CONTROL 3 to 2), reloadcommand fails every arm and clear case and one or two abort cases, on base and final; both pass on the ECO 3 RTL"
031h-ci,af8086a,ci,,,,,,,,,"CI on a clean clone: passed in 626 s"
