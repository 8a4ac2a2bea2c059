009: Placement density and the channel under row 3
===================================================

The outline stays at 1656.48 x 1277.64 um. Two changes bring the global
route of the frozen outline from 13,114 tracks of overflow down to 519,
and detailed routing then closes every signal net:

- The layer adjustments of global routing are 0.3 on Metal2 and Metal3
  and 0.1 on Metal4 and Metal5 (they were 0.65, 0.5 and 0.15).
- The placer works at a target density of 0.85 (it was 0.62), and the
  upper index macro stands 64 um below row 3 instead of 23 um, with the
  upper south check macro moved down with it as far as 20 um from the
  lower one.

A region that keeps the ring, its crossing registers and the status
logic out of the south strip made every cut worse and is not kept.

Unless stated otherwise, each trial ran on run 008's netlist (24,968
placed cells, 3,859 scan flops), so that its numbers compare with fp1.
Each stopped at global route, except fp17 and fp18 and the check on the
current netlist, which went on to detailed routing.

Cuts
----

The net counts come from ``flow/cut_report.tcl`` on each placed DEF. The
report prints the tracks at the old adjustments. With 0.3 on Metal2 and
0.1 on Metal4, 70% and 90% of the vertical tracks in the gaps are usable,
which gives 737 tracks for the 221 um of the south strip, 564 for the
169 um of row 3 and 717 for the 215 um of rows 1 and 2. The last column
gives the worst setup slack after the clock tree, and at global route
where the route finished.

.. list-table::
   :header-rows: 1

   * - trial
     - strip (index e0 row)
     - row 3
     - row 2
     - overflow (tracks)
     - WNS (ns)
   * - fp1: committed floorplan, density 0.62, adjustments 0.65, 0.5, 0.15
     - 839
     - 571
     - 541
     - 13,114
     - +0.02
   * - fp6: fp1 with 0.3 on Metal2 and 0.1 on Metal4
     - 839
     - 571
     - 541
     - 8,381
     - +0.02
   * - fp7: fp6 with 0.3 on Metal3 and 0.1 on Metal5
     - 839
     - 571
     - 541
     - 5,820
     - +0.02
   * - fp11: fp1 with no adjustment on any layer (a bound only)
     - 839
     - 571
     - 541
     - 1,988
     - +0.02
   * - fp8: ring region at 0.60 full, x 446.9 to 1305.0 um in band 0
     - 954
     - 819
     - 1,018
     - 37,858
     - +0.13
   * - fp9: region for ``u_cdc`` alone at 0.60 full, x 927.1 to 1305.0 um
     - 1,028
     - 1,033
     - 965
     - 42,019
     - +0.17
   * - fp10: ring region at 0.90 full, x 732.9 to 1305.0 um
     - 903
     - 676
     - 648
     - 26,470
     - -0.34
   * - fp12: fp7 at density 0.75
     - 700
     - 544
     - 451
     - 4,060
     - +0.20
   * - fp13: fp7 at density 0.85
     - 677
     - 406
     - 415
     - 2,041
     - +0.21, +0.34
   * - fp14: fp7 at density 0.95
     - 669
     - 458
     - 403
     - 2,584
     - +0.93
   * - fp15: fp13 with the upper index and check macros 20 um lower
     - 671
     - 420
     - 424
     - 1,449
     - +0.66, +0.56
   * - fp16: fp13 with a 64 um channel under row 3 (checks 12 um apart)
     - 655
     - 421
     - 413
     - 309
     - +0.42, +0.38
   * - fp18: fp16 with the checks 21 um apart (committed)
     - 669
     - 427
     - 419
     - 519
     - +0.29, +0.33
   * - committed settings on the current netlist (3,899 scan flops)
     - 710
     - 487
     - 456
     - 2,124
     - +0.79, -0.67
   * - fp20: the same at density 0.92
     - 
     - 
     - 
     - 3,422
     - +0.82, +0.37

The ring region
---------------

The region trials label each unnamed gate with the unit that most of the
cells on its nets belong to (nets of more than 24 pins excluded), starting
from the registers, which carry their hierarchy in their names. That
gives 4,066 cells and 89,762 um2 for ``u_ring``, ``u_cdc`` and
``u_status`` before placement, and about 95,000 um2 after repair, of
which about 45,000 um2 sat in the south strip in fp1. The region was
inclusive and stood in band 0 west of the sequencer fences.

The region did not leave the strip empty. Global placement appears to
keep the other cells out of a region even where it is inclusive, and the
lane 0 logic that the region displaced went into the strip instead and
crossed row 3 from there. The strip cut stayed between 900 and 1,030 nets
in all three trials, row 3 and row 2 rose, and
the wire length after global placement grew by 12 to 25% (from 1.84 m
in fp1 to between 2.06 and 2.30 m). The
strip needs some logic, and the ring logic, whose pins are there, is the
cheapest logic to put in it.

Layer adjustments
-----------------

The adjustments only change how much of each layer the global router may
use, so fp6, fp7 and fp11 share fp1's placement. Metal2 and Metal4 at 0.3
and 0.1 take the overflow from 13,114 to 8,381 tracks. Metal3 and Metal5
at 0.3 and 0.1 take it to 5,820, mostly in the 23 um channel between the
upper index macro and row 3, which carries the nets from the strip west to
lane 0. The stage took 23 s in fp1, 15 s in fp6 and 19 s in fp7, so the
router is not slower with the lower adjustments. A region adjustment
cuts capacity further inside its box and cannot give back what the layer
adjustment took, which would explain why run 006's trial of 0.1 and 0 in
the gaps raised the overflow. The adjustments are therefore set for the
whole layer.

Density and the channel under row 3
-----------------------------------

At 0.62 the placer spreads the cells evenly over all the free area, and
the south strip fills with lane 0 logic whose nets must cross row 3. At
0.85 each unit stays closer to its own macros and pins. The middle pair
falls to 415 nets on 717 tracks and row 3 to 406 on 564. Most of what is
left lies in the channel under row 3. At 64 um that channel takes the
overflow to a few hundred tracks::

    [WARNING GRT-9016] 219 gcell edges exceed the adjusted capacity by 309
    tracks, and 36 have more wires than free tracks; the tightest area is
    near (288.0, 504.0) um.

The floorplan check then failed fp16, because the upper south check
macro, which stands level with the index macro, came within 12.02 um of
the lower one. The committed placement keeps it 21 um away (y 151.20 um).
Its top then stands 9 um above the index macro, which costs about 200
tracks (fp18, 519).

Detailed routing
----------------

fp17 (the fp16 layout) and fp18 were routed without ``ALLOW_CONGESTION``.
In both, the router reached zero violations in its sixth round, and the
antenna repair that follows added jumpers on about 130 nets and 50
diodes. What
is left is on the supply grid alone::

    [INFO DRT-0199]   Number of violations = 10.
    Violations left: 4 Minimum Cut on TopVia1, 3 Cut Spacing on TopVia1,
    2 Metal Spacing on Metal5, 1 Cut Short on TopVia1.

All 10 are on net ``VDD`` at x 1276.0 um, beside the west edge of the
lower south check macro (x 1279.2 um), between y 22 and 113 um. fp17 had
23, beside both check macros. The lower check macro has not moved since
fp1, so the fault belongs to the grid at that macro edge, not to the new
channel.

The current netlist
-------------------

A clean rebuild of the committed settings passes the placement, the
floorplan check (including the 20 um between macros and the sequencer
copies) and the equivalence check. On that netlist, with 40 more scan
flops, the global route overflows by 2,124 tracks and WNS after global
route is -0.67 ns (TNS -25.16 ns), on a path from ``u_index.e1_data[50]``
in the strip to ``u_restore.g_lane[1].expected[28]`` in band 1, where
fp18 has +0.33 ns. Detailed routing still closes every signal net and
leaves the same 10 violations on ``VDD``. A density of 0.92 on the same
netlist gives 3,422 tracks and +0.37 ns, so the overflow at this outline
moves by a few thousand tracks from one placement to the next.

Open
----

- The 10 ``VDD`` violations at x 1276 um need a change of the grid or of
  the check macros' halo.
- The current netlist misses timing after global route by 0.67 ns on an
  index-to-lane-1 path, and its overflow is four times fp18's.
- The cut report still prints tracks at the old adjustments (0.35 and
  0.85 usable).
- Sign-off was not run on any of these layouts.
