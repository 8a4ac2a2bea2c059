run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,note
000-stub,8c229e5,place,0.620,0.00,0.086,,,158172,11.0,7693,port-exact stub in the scratch area; scripts end to end
001-outline,8c229e5,synth,,,,,,353914,,20418,first synthesis of the full RTL; outline 1605.60 x 1236.06 um derived
002-scan-swap,a77c937,place,-1.417,-177.36,0.064,,,465488,51.4,27369,crossing bounds dropped by the scan swap
002-scan-swap,a77c937,place,0.508,0.00,0.079,,,464945,51.3,27260,constraints read again after the swap
003-placement,a77c937,place,0.562,0.00,-0.667,,,448520,49.5,25944,shared tie cells; setup repair only before the tree
004-ci-flow,859fe35,place,0.310,0.00,-0.666,,,450456,49.7,26084,RTL working tree after 766e27b; clean rebuild; equivalent; early passes with the scan_shift port entries
