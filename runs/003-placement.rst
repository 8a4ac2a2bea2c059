003: Placement at the trial outline
===================================

After run 002 the placed design sat at 51.3% utilization, above the 51%
that the final revision may reach. Cell area grew from 351,429 um2 in
synthesis to 465,959 um2:

.. list-table::
   :header-rows: 1

   * - cells
     - synthesis
     - placed
     - growth
   * - scan flops
     - 0
     - 233,323
     - +233,323 (the plain flops, 177,000 um2, went)
   * - buffers and inverters
     - 22,553
     - 50,856
     - +28,303
   * - tie cells
     - 94
     - 21,511
     - +21,417
   * - hold delay cells
     - 0
     - 9,773
     - +9,773

The flow's floorplan step gave every tied pin its own tie cell (4,979,
mostly the SRAMs' tied test inputs and the reset pins of flops without a
reset), and its timing repair after placement padded hold against ideal
clocks. Tied pins now share their tie cells by place, and the repair after
detailed placement is for setup alone, so hold is repaired after the clock
tree, where the skew is known.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - hold
     - cells
     - area
     - utilization
   * - before
     - +0.508 ns
     - +0.079 ns
     - 27,260
     - 464,945 um2
     - 51.3%
   * - after
     - +0.562 ns
     - -0.667 ns (not repaired yet)
     - 25,944
     - 448,520 um2
     - 49.5%

Timing is at the slow corner with ideal clocks, wires estimated from
placement, scan flops, the four clock gates, 5% derate and 0.225 ns of
uncertainty. The worst path is a port path inside the RTL::

    Startpoint: acc_cap_valid (input port clocked by clk), 3.0 ns budget
    Endpoint: u_status.discarded_count[9]$_DFF_PP0_
    30 cells (18 logic levels and 12 repair inverters), arrival 6.366 ns
    0.562   slack (MET)

``acc_cap_valid`` reaches the 16-bit discard counter through the abort
decision and the counter's carry chain in the same cycle, instead of a
register at the port. The same holds for ``acc_cap_last``.

Not checked here: hold (after the tree), congestion and routing, and the
growth that the tree and hold repair will add. Tie cells still take 1.8%
of the free area, 2,277 of them, as the SRAMs' test pins are tied one by
one at their edge.
