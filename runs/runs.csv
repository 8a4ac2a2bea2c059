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
