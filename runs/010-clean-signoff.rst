010: Sign-off from a clean checkout
===================================

``make signoff ALLOW_CONGESTION=1 THREADS=4`` ran from a clean checkout of
commit ``11d0bd6`` (frozen base RTL, the floorplan of run 006 on the trial
outline of 1605.60 x 1236.06 um) to a verdict in 28.5 minutes, DRC taking
most of it. It rebuilt synthesis, floorplan, placement, the clock trees,
global and detailed routing and the GDS, ran the sign-off command, the
layout checks and the simulation checks.

Verdict
-------

::

    SIGNOFF FAIL elgafar_cre-base (not signed off): 20 passed; failed: rtl, antenna;
    open: mutants, routing, drc, lvs, slack, electrical, record

``rtl`` and ``antenna`` failed only because their pending rows no longer had
anything to cover: on the frozen RTL the final netlist matches the RTL, and
the antenna repair after detailed routing leaves no violation. Both rows
were removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, gatesim, coverage, design, equiv, rtl, structure, crossings
     - pass (gatesim: every run on the synthesized and final netlists from three random starts and all ones)
   * - corners, parasitics, clocks, constrained, exceptions, sdc
     - pass; clock-pin slew 74 ps, port skew 0.191 ns
   * - slack
     - setup -0.086 ns at slow in func and scan_capture (2 endpoints, TNS -0.107 ns), +2.38 ns in scan_shift; hold +0.070 ns at fast
   * - electrical
     - 4 pins over the slew limit (2.812 ns against 2.507), 1 over the load limit (323 fF against 300), all on detours
   * - placement, grid, macros, power, ir
     - pass; power 35.2 mW in the workload, IR drop 0.085% (1.0 mV) fed over the 23 TopMetal1 pin shapes of each rail
   * - routing
     - 6,055 router markers (4,733 Metal5 shorts), 2,721 shorts
   * - drc
     - 448 metal spacing markers (M2.b 144, M3.b 92, M4.b 107, M5.b 105)
   * - lvs
     - 38 shorts, from the routing shorts
   * - mutants
     - 80% of all (24 of 30), 70% of control (14 of 20)

The layout checks passed but for utilization (53.6% on the trial outline;
the frozen outline is larger), and the clock check passed at slow and fast.
The scan shift, four-state reset and reset voter checks passed.

Cause and next step
-------------------

Every open layout item comes from the congestion that runs 006 and 008
traced to the macro rows: the south strip and the middle rows carry more
nets than their gaps have vertical tracks. The IR drop here is with ideal
supplies on the block's TopMetal1 pins, where the chip's TopMetal2 grid
joins them; the chip's own share of the 2% is not in this figure.
