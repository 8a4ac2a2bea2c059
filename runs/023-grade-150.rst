023: The 150 MHz grade, laid out anew
======================================

Base 150 and final 150 take the ECO 1 RTL of their revision and go through
the whole flow with the grade's constraints (``flow/elgafar_cre_150.sdc``)
and settings (``flow/config_150.mk``). Each attempt below was judged at
global route (overflow above the adjusted capacity, and the flow's worst
setup slack there) and, where it decided something, by sign-off's timing
on the routed layout. Runs 023a to 023m in ``runs.csv``; all at seven
router threads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow, base / final
     - worst setup slack
     - what it showed
   * - 023a
     - the 133 MHz settings with the grade's constraints
     - 575 / 514 (30 rounds)
     - sign-off +0.387 / -0.299 ns; hold +0.082 / +0.055 ns
     - the final's 5 failing ends are run 022's class: ``u_capture.header_pending`` to ``u_index.write_data`` through two ``a21oi_1`` on 145 and 102 fF (slews 1.86 and 1.20 ns); the flow had read +0.08 ns
   * - 023b
     - timing as sign-off reads it, 0.07 ns setup margin, the slew and load rule on setup-critical drivers, data macros of rows 1 to 3 6.72 um off the west edge, the south gap kept for routing, global-route adjustment 0 on Metal2 and Metal3 over the channels and margins
     - 6,523 / 5,918
     - flow -0.21 / +0.13 ns
     - the region adjustment took capacity away in every channel (all of them overflowing); dropped
   * - 023c
     - 023b without the region adjustment
     - 1,645 / 654
     - flow +0.21 / +0.15 ns (global route)
     - the west margin clears; row 3's channel, 6.72 um narrower, overflows over its whole height
   * - 023d
     - spares planned after global placement; row 3's data macro back at the edge; 100 router rounds
     - 951 / 598
     - flow +0.33 / +0.17 ns
     - 810 of the base's 951 tracks in row 3's channel and east margin; the placer split the ring's status and mask registers, the holding registers, the status counters and a sixth of the decoders' registers between the south band and band 0
   * - 023e
     - those units fenced north of row 3
     - none
     - none
     - global placement stops (GPL-0301): the rest of the cells do not fit outside the fence; dropped
   * - 023f
     - the 96 um channel above the index pair kept for routing
     - global route fails / 11,980
     - flow -0.83 ns (final)
     - the displaced logic moved into band 0's middle and crossed row 3 twice; dropped
   * - 023g
     - 023d with Metal2 keeping 20% in hand
     - 136 / 84
     - sign-off +0.327 / +0.130 ns; hold +0.063 / +0.066 ns
     - one port buffer (``buf_1``) over its load limit at sign-off (312 fF, limit 300); the routed ECO now also takes drivers over their load limit
   * - 023h
     - Metal4 and Metal5 keeping 5% in hand
     - 84 / 60
     - flow +0.10 / +0.01 ns
     - kept; all left within the raw tracks (GRT-9010), tightest at the top of row 3's channel, 120%
   * - 023i
     - channels extended 15 um into the bands
     - 140 / 101
     - flow -0.83 ns (final)
     - dropped
   * - 023j
     - Metal2 keeping 15%
     - 102 / 55
     - flow +0.16 / -0.01 ns
     - no gain; back to 20%
   * - 023k
     - no rows in the channels (then in row 3's only)
     - 95 / 31, then 74 / 67
     - flow +0.14 / -1.07 ns, then -1.43 / -0.49 ns
     - the congested gcell columns of row 3's channel had a third of their neighbours' capacity (10 against 29): the TopMetal1 straps' stacked vias to the rails. Without rows the clock tree had no room on its way south and north; dropped
   * - 023l
     - 023h, the clock tree's skew bounded to 0.15 ns (it had spent 0.83 to 0.89 ns on data paths)
     - 132 / 64
     - flow +0.34 / +0.30 ns
     - kept; 0.08 ns made the tree 3.2 ns deep and failed setup by 0.7 ns, and evening the tree out again after the SRAM clocks move broke the final's setup (-0.69 ns); both dropped
   * - 023m
     - the spare plan counts points in the channels again
     - 85 / 87
     - flow +0.35 / +0.30 ns
     - three repair buffers in row 3's channel had stood 156 to 163 um from every island in 023l; this is the layout that is signed off

Runs 023a to 023l ran with the settings each describes on top of commit
``864f9c3``; 023m is the flow of commit ``fd1f97e`` (the layout of commit
``1c277f0``, rebuilt at ``fd1f97e``, has the same DEF).

Result (023m)
-------------

Sign-off with ``--record`` (``build/signoff/full-base-150`` and
``full-final-150``) passed lock, design, size, equivalence, rtl, structure,
crossings, frozen (pins, pin order, outline of 1.2), placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, constrained, exceptions and sdc on both; bench,
goals, coverage, mutants and gate-level simulation stand on the cancel run
that sign-off cannot pass at 150 MHz (``tb/pending``, README status), and
``make grade-bench`` passes that run at 6.666667 ns and 1 fs on final 150
(``GRADE BENCH PASS ... injections_after_cancel 0``).

.. list-table::
   :header-rows: 1

   * - figure
     - base 150
     - final 150
   * - setup slack, slow, func and scan_capture
     - +0.367 ns
     - +0.287 ns
   * - worst setup path
     - ``u_seq.u_copy2.upset_current[3]`` to ``g_port[3].u_port.sram_address[6]``
     - ``u_restore.g_lane[1].crc[31]`` to ``u_seq.u_copy2.registers[5]`` (verify's CRC match into the voted state, 17 cells, largest slew 0.45 ns)
   * - hold slack, fast, every mode
     - +0.054 ns
     - +0.079 ns
   * - worst hold path
     - ``u_index.write_data[34]`` into ``u_index_e0`` (SRAM data pin)
     - ``g_port[3].u_port.sram_check[15]`` into ``u_store_l1_e1_check``
   * - failing endpoints, TNS
     - 0, 0
     - 0, 0
   * - largest slew on the 100 worst paths (run 022: 1.605 / 2.016 ns)
     - 0.583 ns, 1 path above 0.5 ns
     - 0.615 ns, 15 paths above 0.5 ns
   * - worst class (``make path-classes`` on sign-off's extraction)
     - ``u_seq`` to the store port address, +0.367 ns
     - ``u_restore`` to ``u_seq``, +0.287 ns
   * - SRAM read paths, worst
     - +0.439 ns (log sample)
     - +0.295 ns (store check)
   * - global route overflow above the adjusted capacity
     - 85 tracks, every edge with free tracks
     - 87 tracks, the same
   * - router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - static IR drop, power, leakage
     - 0.121%, 36.7 mW, 30 uW
     - 0.111%, 49.6 mW, 30 uW
   * - islands, spare cells, farthest cell from its centre, reach
     - 89, 1,335, 18.3 um, 141.1 um
     - 81, 1,215, 18.3 um, 142.4 um
   * - utilization without spares, logic cells
     - 48.7%, 28,926
     - 49.4%, 29,649
   * - own clock check, register skew of ``clk`` at slow
     - 0.288 ns (limit 0.3)
     - 0.441 ns, fails
   * - equivalence of the placed netlist (spares in it), simulation checks
     - pass, pass
     - pass, pass
   * - view check, largest difference over 944 port checks
     - 7.0 ps slow, 4.5 ps fast
     - 7.1 ps slow, 3.7 ps fast

``make floorplan-check-faults REV=final-150`` removed the island that
reaches the most cells, opened one spare input and moved
``spare_20_flop_set`` 60 um from its centre; the check failed on all three
(701 cells beyond 150 um).

Left open: the overflow above (the straps' via columns at row 3's channel
mouth, which neither layer reserves, row cuts nor longer channels cured
without breaking the clock tree or setup), and the final grade's register
skew of 0.441 ns, whose latest registers (the logger's, beside the log
macros) come 0.34 ns after the mean; the tree builder itself put the
registers 0.31 ns apart by its own timer before the SRAM clocks moved.
