013: Whole sign-off of the routed base revision
================================================

A clean checkout of commit ``31d1af6`` (frozen base RTL, frozen outline,
the floorplan and grid of run 011) was built with ``make gds THREADS=8`` in
9 minutes, and the sign-off command ran on it with ``--record`` in 23.5
minutes, followed by the layout checks, the simulation checks and the
picture. ``runs/signoff.csv`` holds the figures of this run.

::

    SIGNOFF FAIL elgafar_cre-base (not signed off): 26 passed; failed: drc, lvs;
    not applicable: lock, frozen, rebuilt, levels, faults, record

drc and lvs failed only on their pending rows, which no longer had
anything to cover: the kit's DRC deck and LVS found nothing in the GDS.
The rows were removed, and with them the pending list, since nothing else
fails. The lock check did not apply in that checkout's folder.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (first floorplan)
     - run 013
   * - router violations
     - 6,055
     - 0
   * - DRC markers, LVS shorts
     - 448, 38
     - 0, 0
   * - setup slack at slow (func, scan_capture)
     - -0.086 ns
     - +0.575 ns
   * - setup slack at slow (scan_shift)
     - +2.38 ns
     - +2.90 ns
   * - hold slack at fast
     - +0.070 ns
     - +0.059 ns
   * - clock skew, insertion, clock-pin slew
     - 0.486 ns, 2.56 ns, 74 ps
     - 0.234 ns, 2.22 ns, 55 ps
   * - power in the workload, IR drop
     - 35.2 mW, 0.085%
     - 32.9 mW, 0.076% (0.91 mV)
   * - standard-cell area, placed cells
     - 485,615 um2, 27,578
     - 476,901 um2, 26,956
   * - utilization by the plan's definition
     - 53.6% (trial outline)
     - 46.4% (frozen outline)
   * - mutants, all and control
     - 80%, 70%
     - 93.3%, 85%

The project's own checks passed on the final layout: utilization, keep-out,
pin edges, macro orientation, eight chains holding all 3,899 scan flops,
168 pairs of sequencer copy flops at least 20 um apart, no gate shared
between the copies, clock skew 0.190 ns and insertion 2.32 ns for ``clk``
at slow with all 18 SRAM clock pins ahead of the register mean, nothing on
TopVia2 or TopMetal2 in the GDS, the scan shift through every chain, the
four-state reset check, the reset voter and the one- and two-decoder test.

The IR drop is static and fed over the 23 TopMetal1 pin shapes of each
rail, where the chip's TopMetal2 grid joins the block; the chip's own
share of the 2% is not in this figure.

Confirmation
------------

The sign-off command ran again, without ``--record``, on the same build
from a checkout of commit ``d4f81a7`` (the pending list removed and the
figures recorded), where the lock check applies::

    SIGNOFF PASS elgafar_cre-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found all 20 recorded figures within 2% of this run.
