022: The routed 1.2 layouts at 150 MHz
=======================================

Release 2.0 is a 150 MHz grade of both revisions. Before any new layout,
the routed 1.2 layouts (base spare and final spare, run 020) were timed
against the grade's constraints, ``flow/elgafar_cre_150.sdc`` (``clk`` at
6.666667 ns, setup uncertainty 0.225 ns, everything else as at 133 MHz).

How
---

``signoff run`` of each 1.2 configuration with ``--only timing`` (output
folders ``build/signoff/r022-base-spare`` and ``r022-final-spare``) gave
sign-off's own extraction at slow, and reproduced the recorded 133 MHz
slack: +0.546 ns (base spare) and +0.235 ns (final spare). ``make
path-classes REV=base-spare PATH_SPEF=build/signoff/r022-base-spare/parasitics/slow_1p08V_125C.spef``
(and the same for final spare) then timed that extraction with the grade's
constraints in the func and scan_capture modes (``flow/checks/path_classes.tcl``)
and grouped the 100 worst endpoints of ``clk`` by class
(``flow/checks/path_classes.py``). The flow's own parasitics
(``6_final.spef``) read about 0.4 ns more slack on both layouts; sign-off
takes the extraction's capacitance 12% up at slow, so only sign-off's is
used here.

Result
------

.. list-table::
   :header-rows: 1

   * - at 6.667 ns, func (scan_capture the same)
     - base spare
     - final spare
   * - worst setup slack
     - -0.288 ns
     - -0.598 ns
   * - total negative slack
     - -2.445 ns
     - -6.217 ns
   * - failing endpoints
     - 24
     - 46
   * - largest slew on the 100 worst paths
     - 1.605 ns (a scan flip-flop's Q)
     - 2.016 ns (an o21ai_1)
   * - of the 100 worst paths, with a slew above 0.5 ns / 1.0 ns
     - 95 / 76
     - 100 / 78

The 100 worst endpoints by class (start unit to end unit; ``g_port[N]`` are
the store port registers at the data and check macros):

.. list-table::
   :header-rows: 1

   * - class
     - base spare: paths, worst slack, largest slew, largest load
     - final spare: paths, worst slack, largest slew, largest load
   * - ``u_capture`` to ``u_index`` (index record write data)
     - 2, +0.146 ns, 1.168 ns, 129 fF
     - 5, -0.598 ns, 1.654 ns, 149 fF
   * - store read check registers to ``u_restore`` (decoders)
     - 12, +0.203 ns, 1.259 ns, 197 fF
     - 28, -0.360 ns, 1.591 ns, 256 fF
   * - ``u_cdc`` injection mask to the store ports
     - 48, -0.288 ns, 1.541 ns, 214 fF
     - 35, -0.278 ns, 1.351 ns, 126 fF
   * - ``u_capture`` to ``u_capture``
     - 3, +0.329 ns, 1.196 ns, 188 fF
     - 6, -0.225 ns, 1.397 ns, 218 fF
   * - ``u_restore`` to ``u_restore``
     - 23, +0.076 ns, 0.999 ns, 75 fF
     - 22, -0.057 ns, 1.154 ns, 78 fF
   * - ``u_seq`` to ``u_logger``
     - none
     - 1, -0.035 ns, 2.016 ns, 135 fF
   * - ``u_restore`` to ``u_seq``
     - 2, +0.346 ns, 1.408 ns, 221 fF
     - 3, +0.078 ns, 1.371 ns, 214 fF
   * - SRAM read (log sample and log tag macros to their registers)
     - 7, +0.255 ns, 0.682 ns, 107 fF
     - none among the 100
   * - SRAM write (into a macro pin)
     - none among the 100
     - none among the 100
   * - others (port to ``u_seq``, ``u_seq`` to store ports)
     - 3, +0.366 ns
     - none

Diagnosis
---------

No class misses by logic depth. Every failing path carries one or two
drivers of drive strength 1 (AOI and OAI gates, a scan flip-flop's Q, a
buffer) on 75 to 256 fF, with slews of 1.0 to 2.0 ns at slow: the worst
(final spare) runs from ``u_capture.header_pending`` through two
``a21oi_1`` on 145 and 102 fF (slews 1.86 and 1.20 ns) to
``u_index.write_data[57]``. At 133 MHz these paths met by up to 0.6 ns, so
repair left them; the flow timed them on parasitics 0.4 ns more optimistic
than sign-off's. The SRAM read paths keep +0.26 ns or more: the macro
clocks lead the register leaves as planned (*Elgafar-CRE implementation
plan*, section Timing budgets), and no register of a read path is far from
its macro's pin edge. No SRAM write path is among the 100.

What followed (run 023): the flow times and repairs as sign-off will read
the layout, and a written slew and load rule on the drivers of setup-critical
paths (``flow/critical_drivers.tcl``) takes out the weak drivers on long
wires before setup repair. The floorplan and the global route are taken up
there too, since the final revision's first layout went into detailed
routing with 876 tracks of overflow (run 016). No class asked for an RTL
change.
