006: First route and full sign-off
==================================

Global routing of the layout of run 005 ended with 14,012 tracks of
overflow on 7,323 gcell edges, with the IHP layer adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 above)::

    [WARNING GRT-1285] 949 nets must cross the edge of the area from (0.0, 338.4)
    to (1605.6, 626.4) um, but at these settings the router counts 568 tracks
    across it, so the route can't finish.

Cause
-----

The SRAMs block Metal1 to Metal3 and most of Metal4, and Metal5 runs along
the rows, so a net can only cross a macro row through the gaps between its
macros. Every macro row spans the core. The lane 0 rows (256x64 data and
256x32 sample, 1,487 um of 1,585 um) leave one gap of 97 um at x 795 to
892, and the lane 1 rows leave 40 um and 104 um. The south region (index,
lane 0 check macros, ring interface) and band 0 reach the rest of the die
only through these gaps. Counted on the placed design, about 500 nets cross
each of the three inner rows:

.. list-table::
   :header-rows: 1

   * - horizontal cut
     - nets across
     - free width of the row
   * - lane 0, lower row (y 400 um)
     - 499
     - 97 um
   * - lane 0, upper row (y 690 um)
     - 454
     - 97 um
   * - lane 1, lower row (y 850 um)
     - 499
     - 40 + 104 um

A gap of 97 um holds about 240 vertical tracks at these adjustments and 404
with none. The congestion report puts 5,788 tracks of the overflow in the
column of the lane 0 gap, and most of the rest in the 20 um channels that
feed it (y 297 to 335 above the index macros, 1,895, and between the lane 0
and lane 1 rows, 1,313).

Trials at global route, all on the same netlist:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
     - WNS at global route
   * - IHP adjustments (flow)
     - 14,012
     - +0.04 ns
   * - region adjustments of 0.1 and 0 in the gap and the two channels
     - 16,994
     - not timed
   * - die 1670.88 x 1285.20 um (47% of the routed cell area)
     - 10,256
     - +0.01 ns
   * - lane 0 sample macros west of the data macros, lane 0 check pair west
       of the index pair, so that the south gap lies under the lane 0 gap
     - 21,709
     - -0.98 ns
   * - die 1830.24 x 1398.60 um, the plan's first estimate (33%), on the
       newer netlist
     - 3,994
     - +0.63 ns

None of them comes near zero, and the layer settings move the overflow
little, so the arrangement of the macro rows has to change before the
layout can route: wider gaps in the inner rows, or a gap column that the
south region and both bands reach without a channel. Even on the plan's
large die, with a lane 0 gap of 322 um, what is left sits in the 20 um
channel between the index and the lane 0 sample macros, in the 40 um gap
between the keep-out and the index macros, and in the 40 um gap beside
the lane 1 data macros. That is a change of
the floorplan, and with the current netlist also of the outline, which
holds 54.2% against the 47% it was set for.

Detailed routing
----------------

To put every other problem on the table, the congested route went on to
detailed routing (``ALLOW_CONGESTION=1``). The router stopped by itself::

    [WARNING DRT-9910] 2848 violations are left after 7 rounds; this layout does not close.
    Short              99      0     71     62   2391

Most of the 2,391 Metal5 shorts are against the SRAM grid's Metal5 straps
over the index and lane 0 macros, where the overflowing channels push
wires onto Metal5. Extraction refuses a layout with shorts, so the final
report wrote no DEF and no parasitics. The DEF was written from
``6_final.odb`` and the GDS merged from it.

Sign-off
--------

``signoff run`` on that DEF and GDS, with ``[files] def`` in place of
``odb`` in a scratch copy of the configuration, judged every group:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -0.715 ns at slow in func and scan_capture, 25 endpoints,
       TNS -4.16 ns; hold +0.045 ns at fast
     - a gate that drives 162 fF of detoured wire with a slew of 2.4 ns
   * - routing
     - 3,155 rule markers, 1,308 shorts
     - congestion
   * - lvs
     - 37 shorts, VDD to VSS among them
     - the routing shorts
   * - antenna
     - 178 nets, ratios up to 440 against 200
     - Metal5 detours after the repair at global route
   * - electrical
     - one pin at 302 fF against 300; six inputs without a port buffer
     - a detour; setup repair took out the buffers of ``acc_cap_valid``
       and ``acc_cap_last``, and the scan stitch wires ``scan_in`` to SCD
   * - crossings
     - 647 unlisted crossings in func, 1,759 in scan_capture
     - the configuration has no ``[[crossing]]`` entries yet
   * - rtl
     - 318 registers differ
     - the RTL changed after this netlist was synthesized
   * - bench, gatesim, coverage, mutants, power, ir
     - cannot run
     - the design description's bench argument ``+test=smoke`` names no
       test of the testbench
   * - lock, size, structure, placement, grid, parasitics, corners,
       equiv, design, clocks, constrained, exceptions, sdc, macros
     - pass
     -

The design description has since listed the testbench's own runs. On it
the bench passes 15 of its 16 runs and measures every goal within its limit
(capture 261 cycles, restore 263, upset to restore 8, replay gap 0, 276
samples per 1000 cycles). The errors run fails at seed 6. Coverage,
mutants, gate simulation, power and IR drop have not run since.

The own checks on the final DEF and GDS: nothing on TopVia2 or TopMetal2,
the keep-out free of wires, the 8 chains and the 20 um separation of the
168 copy flop pairs (both reset synchronizer stages among them) hold, and
utilization is 54.2% against 51%. The clock check ran on estimated wires
(no parasitics), with a register skew of 0.345 ns on ``clk`` at the slow
corner against 0.3 ns. The SDC sets no clock-path transition limit, so no
check of clock-tree slew by corner and mode applies.

The flow now buffers every input port that reaches logic directly before
global routing, keeps 10% of the load limits in hand, and gives the
antennas that detailed routing leaves two more rounds of repair.

A second pass on the newer RTL of the same day (3,859 registers), with
those three changes, went through ``make layout-check ALLOW_CONGESTION=1``
in 8 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - global route overflow
     - 14,012 tracks
     - 14,861 tracks
   * - router violations
     - 2,848
     - 6,380 after two antenna rounds (3,274 before them)
   * - antenna nets left by the router
     - 180
     - 2
   * - inputs without a port buffer
     - 6
     - 0
   * - setup at slow (sign-off)
     - -0.715 ns, 25 endpoints
     - -0.150 ns, 8 endpoints
   * - hold at fast (sign-off)
     - +0.045 ns
     - +0.031 ns
   * - utilization
     - 54.2%
     - 53.0%

Each antenna round reroutes the nets it touches, and on this congested
layout that trades antenna nets for router violations. The load and slew
misses move with the detours from one layout to the next. The clock check
cannot run here, because the final report writes no parasitics for a
layout with shorts.

Run times on 8 threads: floorplan and placement about 1 minute, tree and
repair 15 seconds, global route 40 seconds, detailed route 4.5 minutes a
round, GDS merge 8 seconds. The full sign-off took 27 minutes, most of it
DRC with the extra rules.
