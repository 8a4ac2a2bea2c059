005: Clock trees and hold repair
================================

The tree builder ran with clusters of 8 leaves, the fanout limit of the
library. It built ``clk`` over 3,172 sinks with 1,179 buffers and 27
levels, and ``ring_clk`` over 493 sinks with 127 buffers. Most SRAMs came
out ahead of the register leaves, but not all of them::

    [INFO CTS-0901]  Latency 1279.8 - 2111.5 ps, skew 831.7 ps, largest slew at a register 86.0 ps
    clock tree: clk register mean 2.171 ns, SRAM target 1.871 ns
    clock tree: u_log_e0_sample.u_sram/A_CLK moved from 2.044 ns to net clknet_19_43_0_clk

On an earlier netlist both sample macros and both lane 0 check macros sat
0.1 ns after the register mean. The read path of every macro is about
5.3 ns of the 7.5 ns period, and the macro inputs need up to 1.0 ns of hold,
so the plan clocks the SRAMs ahead. The step after the tree now moves every
SRAM clock pin that is not 0.3 ns ahead of the register mean up its own
branch, to the first net that is early enough and has room under the
fanout limit. The skew that the tree builder reports includes the macros,
so the 832 ps above holds their lead as well as the skew of the registers.

After the tree the constraints are read again, so that the port budgets
count from the mean register arrival, and setup is repaired before hold,
with a hold margin of 0.1 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - cells
     - area
     - utilization
   * - placed (ideal clocks)
     - +0.462 ns
     - -0.666 ns
     - 27,038
     - 461,469 um2
     - 50.9%
   * - after the tree and repair (estimated wires)
     - +0.40 ns
     - +0.10 ns
     - 29,270
     - 486,390 um2
     - 53.7%

Hold repair added 892 delay buffers and setup repair 60 buffers. On the
final layout (estimated wires) every SRAM clock pin is 0.31 to 0.90 ns ahead
of the register mean at the slow corner and 0.14 to 0.38 ns at the fast
one. The register skew of ``clk`` is 0.345 ns at the slow corner, over the
0.3 ns target of the clock check, because the gated branches of the
decoder and capture pipelines come out later than the free ones.
``ring_clk`` has 0.071 ns.

The utilization after the tree is over the 51% that the final revision may
reach, on the base RTL. The RTL is still changing, and the netlist of this
run is about 2,000 cells larger than that of run 003.
