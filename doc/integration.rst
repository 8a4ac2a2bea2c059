Elgafar-CRE integration
=======================

Elgafar-CRE is one flat hardened block, ``elgafar_cre``, in IHP SG13G2. You
place it in the chip as a macro, feed it from your TopMetal2 grid, and time
it from its Liberty views. This guide gives what you need for that: the
outline, pins and keep-out, the supply hook-up, the clocks, resets and port
budgets, scan, and the views themselves. The behaviour at the ports is in
*Elgafar-CRE interface*.

The figures of the base revision come from run 014 (commit ``a8c2ce9``), and
those of the final revision from run 016 (commit ``26a6728``), the layouts
that sign-off passed. The figures of the view check come from ``make
views`` on the same layouts. Where a table gives one figure, it is the base
revision's, and the section Revisions gives the final revision's.

Views
-----

``make views REV=base`` writes the views into ``build/views/base/`` and ends
with their own check (``make views-check``). ``REV=final`` does the same for
the final revision.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``elgafar_cre.gds``
     - the GDS as signed off
   * - ``elgafar_cre.lef``
     - LEF abstract: outline, pins with antenna figures, obstructions
   * - ``elgafar_cre.v``
     - logical netlist, tie cells included
   * - ``elgafar_cre.physical.v``
     - netlist with supplies, fill cells and antenna diodes, for LVS
   * - ``elgafar_cre_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty timing views, one corner each
   * - ``elgafar_cre.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - parasitics of the block at each corner
   * - ``elgafar_cre.func.sdc``, ``.scan_shift.sdc``, ``.scan_capture.sdc``
     - stand-alone constraints of each mode, for flat timing of the block
   * - ``pins.rst``
     - the pin table below, written again from the routed DEF

The logical netlist leaves out 122,121 ``sg13g2_fill_2``, 4,496
``sg13g2_fill_1`` and 12 ``sg13g2_antennanp`` cells. The kit has no tap
cells and the block has no decap cells.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - class
     - ``BLOCK``, origin 0 0 at the lower-left corner
   * - size
     - 1656.48 x 1277.64 um (2.116 mm2)
   * - core
     - 10.08 11.34 1646.40 1266.30 um
   * - routing layers used
     - Metal1 to Metal5 for signals, TopMetal1 for supply straps
   * - layers left to you over the block
     - TopMetal2

The block is obstructed on Metal1 to TopMetal1 over its whole area, except
the keep-out and a clearance round each pin (0.6 um on Metal2 and Metal3,
1.64 um round the TopMetal1 straps). Place the block in R0. A mirrored or
rotated placement also moves the keep-out to another corner.

Keep-out
--------

The south-west corner, from 0 0 to 414.12 319.41 um (a quarter of each
edge), is empty on every layer. It holds no cell, wire, strap or
obstruction of the block, and no pin. It is kept for the chip's dose and
process monitor. You can place cells there and route on any layer through
it. Your cells there need their own rails and supply, because the block's
grid does not enter it. The nearest shapes of the block are the short VSS
strap pieces centred at x = 421.26 um and the standard-cell rows from
y = 321.30 um up.

Pins
----

Every signal pin is a single rectangle at the die edge, 0.8 um deep: Metal3
pins (0.8 x 0.2 um) on the west and east edges, Metal2 pins (0.2 x 0.8 um)
on the north and south edges. The position is the pin centre, measured along
the edge from the south-west corner (y on the west and east edges, x on the
north and south edges). The view check compares this table with the routed
DEF of each revision.

.. include:: pins.rst

Supply hook-up
--------------

The supply pins ``VDD`` (21 straps) and ``VSS`` (28 straps) are upright
TopMetal1 straps, 4.0 um wide at a pitch of 75.6 um per net, listed above.
The straps west of x = 414 um stop above the keep-out. Connect them from
horizontal TopMetal2 straps of your grid with TopVia2 wherever the two
cross, for example with a macro grid of ``add_pdn_connect -layers
{TopMetal2 TopMetal1}`` only. Do not route TopMetal1 of your own over the
block.

Your straps and rings on TopMetal2 must keep the kit's rule TM2.bR: two
TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must be at least 5 um apart.

.. list-table::
   :header-rows: 1

   * - static IR drop, ideal supplies at the block's TopMetal1 pins
     - VDD
     - VSS
   * - base revision, 32.9 mW, run 014
     - 0.077% (0.92 mV)
     - 0.050% (0.60 mV)
   * - final revision, 43.4 mW, run 016
     - 0.058% (0.70 mV)
     - 0.046% (0.55 mV)
   * - left to the chip of the specification's 2% per rail
     - 1.92% (23.0 mV at 1.2 V)
     - 1.95% (23.4 mV at 1.2 V)

Your grid, bumps and pads must keep their own drop, measured at the block's
TopMetal1 pins, within the share left to the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
   * - ``clk``
     - east edge
     - 7.5 ns, 40 ns in ``scan_shift``
     - core clock
   * - ``ring_clk``
     - south edge
     - 40 ns
     - asynchronous to ``clk``

Both trees are inside the block. Their insertion delay is the mean clock
arrival at the registers that face the ports. Balance your tree so that the
neighbours' registers are clocked at about that delay after the edge at the
block's clock pin.

.. list-table::
   :header-rows: 1

   * - figure, base revision, run 014
     - slow
     - typical
     - fast
   * - ``clk`` insertion, mean of the port registers
     - 2.216 ns
     - 1.370 ns
     - 0.906 ns
   * - ``clk`` port registers, largest distance from the mean
     - 0.087 ns
     - 0.055 ns
     - 0.033 ns
   * - ``ring_clk`` insertion, mean of the port registers
     - 1.911 ns
     - 1.191 ns
     - 0.792 ns
   * - ``ring_clk`` port registers, largest distance from the mean
     - 0.026 ns
     - 0.025 ns
     - 0.022 ns

The skew of ``clk`` over all its registers is 0.234 ns at slow, and the
clock-pin slew is at most 55 ps at typical.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. They assert
asynchronously and are released through two-flop synchronizers in their
own domain, so you may drive them from any clock or none. Each reset must be
held low for at least 160 ns, as *Elgafar-CRE interface*, section Resets,
requires. Inside the block each reset reaches every flop within one core
period (7.5 ns). In the Liberty views each reset has a setup arc against its
clock, which holds the recovery check of its flops counted from the clock
pin, and no hold arc.

Port budgets
------------

The port budgets count from the mean clock arrival at the port registers
given above. Your side of each interface must meet the budgets below at
every corner. For an input, the data must arrive no later than the input
budget after the mean arrival, and must not change before the mean arrival.
For an output, your receiver's path and setup must fit into the output
budget before the next edge, and its hold requirement must not reach past
the mean arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input budget
     - output budget
   * - ``acc_cap_valid``, ``acc_cap_data``, ``acc_cap_last``
     - west
     - ``clk``
     - 3.0 ns
     -
   * - ``acc_cap_ready``, ``acc_restore_*``, ``acc_sample_*``, ``acc_ckpt_request``, ``acc_rollback``
     - west
     - ``clk``
     -
     - 3.0 ns
   * - ``fe_valid``, ``fe_data``, ``fe_tag``, ``upset``
     - north
     - ``clk``
     - 3.75 ns
     -
   * - ``ring_in_valid``, ``ring_in_data``
     - south
     - ``ring_clk``
     - 18.0 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - south
     - ``ring_clk``
     -
     - 18.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - see the pin table
     - ``clk``
     - 1.875 ns, 10 ns in ``scan_shift``
     - 1.875 ns, 10 ns in ``scan_shift``
   * - ``scan_in[7]``, ``scan_out[7]``
     - see the pin table
     - ``ring_clk``
     - 10 ns
     - 10 ns

In the mode constraints each budget counts from a named register clock
pin, ``u_cdc.inject_mask[45]$_DFFE_PP0P_/CLK`` for ``clk`` and
``u_ring.ring_out_data[5]$_DFF_PP0_/CLK`` for ``ring_clk``. These are the
registers nearest the mean at all three corners, within 11 ps. Read with
the routed netlist and parasitics, the three files give the worst slacks of
sign-off in run 013 (setup +0.575 ns at slow, hold +0.059 ns at fast). The
final revision's reference registers are
``g_port[3].u_port.sram_data[4]$_DFFE_PP_/CLK`` and
``u_ring.ring_out_data[29]$_DFF_PP0_/CLK``.

Liberty views
-------------

Each view was written with its corner alone loaded, from the block's
constraints without driving cells, with the parasitics of that corner.

.. list-table::
   :header-rows: 1

   * - view
     - cells
     - SRAMs
     - parasitics
   * - ``elgafar_cre_slow.lib``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - nominal, capacitance x 1.12
   * - ``elgafar_cre_typ.lib``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - ``elgafar_cre_fast.lib``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - nominal, capacitance x 0.88

The kit has SRAM views at all three corners, so no figure is estimated.
Its fast SRAM view is at -55 C, the one next to the cells' -40 C, as in
sign-off.

The platform has one calibrated extraction rules file, which gives nominal
RC. As in sign-off, the slow and fast parasitics are that extraction with
every capacitance 12% higher and lower, written through the ``*C_UNIT``
line of the SPEF header (1.12 PF and 0.88 PF). The kit's other OpenRCX rules
files are open-tool estimates and are not used.

The setup and hold arcs of the views already hold the block's 5% on-chip
variation. The clock-to-output and combinational arcs do not. Apply your
usual early and late cell derates to the block instance as to any cell, but
no check derate (``-cell_check``). The view check applies the block's own
derates in the same way and compares every port check with flat timing of
the routed block:

.. list-table::
   :header-rows: 1

   * - figure, ``make views`` on run 014
     - slow, flat
     - slow, view
     - fast, flat
     - fast, view
   * - largest setup time at an input
     - 7.860 ns (``ring_in_data[37]``)
     - 7.861 ns
     - 2.526 ns
     - 2.531 ns
   * - largest hold time at an input
     - 1.664 ns (``fe_data[12]``)
     - 1.664 ns
     - 0.700 ns (``acc_cap_data[19]``)
     - 0.700 ns
   * - latest output after the clock pin
     - 4.323 ns (``acc_restore_error``)
     - 4.327 ns
     - 1.662 ns
     - 1.662 ns
   * - earliest output after the clock pin
     - 2.250 ns (``ring_out_data[35]``)
     - 2.250 ns
     - 0.918 ns (``ring_out_data[32]``)
     - 0.918 ns
   * - largest difference over 944 port checks
     - 7.4 ps
     -
     - 4.9 ps
     -

The check fails above 50 ps. Times at the pins count from the edge at the
block's clock pin, so the large hold times follow from the insertion delay.

Scan
----

The block has eight scan chains of scan flops with a multiplexed input.
``test_mode`` 1 bypasses the reset synchronizers and opens the clock gates.
``scan_en`` 1 shifts. In functional use both are 0.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1, 2
     - ``clk``
     - 487 each
   * - 3
     - ``clk``
     - 489
   * - 4, 5
     - ``clk``
     - 487 each
   * - 6
     - ``clk``
     - 482
   * - 7
     - ``ring_clk``
     - 493

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 7.5 ns and 40 ns
   * - ``scan_shift``
     - 1
     - 1
     - both 40 ns
   * - ``scan_capture``
     - 1
     - 0
     - 7.5 ns and 40 ns, at-speed capture

Each ``scan_out`` is driven by a buffer from the chain's last flop. The
tester drives and strobes the scan pins 10 ns from the clock in shift.

SRAM configuration
------------------

The 14 SRAM macros have no pin at the block's edge. Their configuration is
tied inside the block, so you have nothing to drive.

.. list-table::
   :header-rows: 1

   * - macro pins
     - tied to
     - reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the datasheet's setting of the delay select
   * - ``A_BIST_*``, ``B_BIST_*``
     - 0
     - BIST unused, the functional ports always selected

Antennas
--------

Every signal pin of the LEF carries its antenna figures, taken from the
kit's cell LEF:

* ``ANTENNAGATEAREA`` on each input, the gate area of the cells that the
  pin's net drives inside the block (0.1807 um2 for most, one input
  buffer),
* ``ANTENNADIFFAREA`` on each output, the diffusion area of its driver
  (0.7086 um2 for most), and on the 12 inputs that have one of the block's
  antenna diodes,
* the block's own metal on each pin's net, by layer
  (``ANTENNAPARTIALMETALAREA``), and its cumulative ratios.

Your router and antenna check add your wire on each net to these figures,
so they see the gate behind each input pin and repair an over-long wire of
yours with a diode or a layer change in the chip. The view check
recomputes the gate and diffusion areas from the routed DEF and the kit's
LEF.

Revisions
---------

The base and final revisions share the outline, every pin and the keep-out.
The final revision has a different netlist, so its GDS, netlists, Liberty
views, parasitics and mode constraints change, and its reference registers
may change too. Its LEF has the same outline, pins and obstructions, but
its antenna figures follow the new netlist.

To move the chip from base to final, replace every view by the final
one (``make views REV=final``), rerun your antenna check and timing, and
keep your floorplan, grid and routing to the pins. The view check fails if
a pin of the final revision differs from the table above, and ``make
compare-revisions`` compares the two routed layouts pin by pin and the
keep-out (runs 015 and 016).

Balance your clock tree again for the final revision: its insertion delay
at the port registers is about 0.3 ns longer at slow.

.. list-table::
   :header-rows: 1

   * - figure, final revision, run 016
     - slow
     - typical
     - fast
   * - ``clk`` insertion, mean of the port registers
     - 2.534 ns
     - 1.549 ns
     - 1.013 ns
   * - ``clk`` port registers, largest distance from the mean
     - 0.120 ns
     - 0.068 ns
     - 0.036 ns
   * - ``ring_clk`` insertion, mean of the port registers
     - 1.557 ns
     - 0.963 ns
     - 0.636 ns
   * - ``ring_clk`` port registers, largest distance from the mean
     - 0.047 ns
     - 0.035 ns
     - 0.026 ns
   * - setup and hold slack inside the block
     - +0.232 ns
     -
     - +0.074 ns
   * - view check, largest difference over 944 port checks
     - 20.0 ps (``acc_cap_valid`` hold)
     -
     - 10.7 ps

The skew of ``clk`` over all its registers is 0.265 ns at slow in the
final revision. Its ``FILL_LEVEL`` resets to 176 instead of 384 (see
*Elgafar-CRE interface*, section Register ring), so firmware that programs
the level keeps working and firmware that relies on the reset value gets
the final revision's derived value.

Release 1.1
~~~~~~~~~~~

Release 1.1 delivers the ECO 1 revisions, base ECO 1 and final ECO 1, which
replace their 1.0 revisions. Each is its routed 1.0 layout with a
functional ECO (*Elgafar-CRE interface*, section Revisions): ``INJECT``
written with ``arm`` 0 cancels an armed injection, the base revision's
``FILL_LEVEL`` resets to 242, and ``ID`` reads ``0x4352_0101`` (base) or
``0x4352_0102`` (final). Software that needs the cancel checks ``ID`` bits
15:8.

What changes for you: the netlists, the GDS, the parasitics, the Liberty
views and the mode constraints, which ``make views REV=base-eco1`` (or
``final-eco1``) writes into ``build/views/REV``. Replace them, rerun your
timing and LVS, and rerun your antenna check on the new GDS. The ECO keeps
every cell of 1.0 in place and every register on its clock leaf, so the
clock insertion delays and port timing move by a few picoseconds only
(table below).

What does not change: the outline, every pin and its order, the keep-out,
the supply pins and the grid. The LEF abstract of an ECO 1 revision has the
same outline, pins and obstructions as 1.0; only the antenna figures of a
few pins differ, where the router moved a wire beside the ECO's. ``make
compare-revisions`` compares all four routed layouts with the base pin by
pin and the keep-out, and the view check holds each LEF to the pin table
above.

.. list-table::
   :header-rows: 1

   * - figure, run 018
     - base ECO 1
     - final ECO 1
   * - setup slack inside the block, slow
     - +0.567 ns (1.0: +0.575 ns)
     - +0.233 ns (1.0: +0.232 ns)
   * - hold slack inside the block, fast
     - +0.059 ns (1.0: +0.059 ns)
     - +0.074 ns (1.0: +0.074 ns)
   * - ``clk`` skew over all registers, slow
     - 0.234 ns
     - 0.265 ns
   * - cells added, removed, moved (sign-off's comparison with 1.0)
     - 251, 110, 0
     - 79, 17, 0
   * - view check, largest difference over 944 port checks (run 019)
     - 6.3 ps slow, 4.3 ps fast
     - 20.0 ps slow, 10.7 ps fast

Release 1.2
~~~~~~~~~~~

Release 1.2 delivers the spare revisions, base spare and final spare, which
replace the ECO 1 revisions. Each is its routed ECO 1 layout with islands of
spare cells in the fill and decap, so that a later fix can be made with
metal and via masks alone. The function, ``ID`` and every register are
those of the ECO 1 revision.

What changes for you: the netlists, which now hold the spare cells and their
tie nets, the GDS, the parasitics and the Liberty views. ``make views
REV=base-spare`` (or ``final-spare``) writes them into
``build/views/REV``. Replace them and rerun your LVS and timing. The
spares have no connection outside their island, but the router moved some
wires beside them, so the timing inside the block moved by a few tens of
picoseconds at most and the antenna figures of a few pins changed (8 pins
of the base, 15 of the final); rerun your antenna check on the new GDS.

What does not change: the outline, every pin and its order, the keep-out,
the supply pins and the grid, the function and ``ID``, the cells of the
clock trees and the place of every cell of 1.1. ``make compare-revisions`` compares all six
routed layouts with the base pin by pin and the keep-out, and the view check
holds each LEF to the pin table above.

.. list-table::
   :header-rows: 1

   * - figure, run 020
     - base spare
     - final spare
   * - islands, spare cells
     - 74, 1,110
     - 79, 1,185
   * - cells added, removed, moved, resized (sign-off's comparison with 1.1)
     - 1,110, 0, 0, 0
     - 1,185, 0, 0, 0
   * - nets routed again (296 and 316 tie nets and the wires beside them)
     - 898
     - 941
   * - setup slack inside the block, slow
     - +0.546 ns (1.1: +0.567 ns)
     - +0.235 ns (1.1: +0.233 ns)
   * - hold slack inside the block, fast
     - +0.060 ns (1.1: +0.059 ns)
     - +0.077 ns (1.1: +0.074 ns)
   * - ``clk`` arrival at the registers, slow (sign-off's figure)
     - 2.224 ns (1.1: 2.219 ns)
     - 2.538 ns (1.1: 2.535 ns)
   * - view check, largest difference over 944 port checks
     - 6.4 ps slow, 4.2 ps fast
     - 19.9 ps slow, 10.7 ps fast

Using the spares
^^^^^^^^^^^^^^^^

Every spare cell and tie net begins with ``spare_``, followed by the island
number. *Spare islands* lists the islands of both revisions with
their centres, and *Elgafar-CRE implementation plan*, section Spare cells,
gives the mix, the ties and what a fix must connect when it takes a spare
flip-flop. To list the spares near a point in OpenROAD (here within 150 um
of x = 1200, y = 500 um)::

    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        if {abs($x - 1200) + abs($y - 500) <= 150} {
            puts "[$inst getName] [[$inst getMaster] getName] $x $y"
        }
    }

A fix that takes a spare gate disconnects its inputs from the island's ties,
connects them and its output to the nets of the fix, and leaves the rest of
the island as it is. A tie whose last load is taken away may stay, with its
output open. A fix that changes a constant, such as an ``ID`` bit, moves
that input to a tie of the other polarity: each island's ``tie_hi0`` has
one load free, and a spare input that is given up frees a load on its tie.
The fix is then signed off with ``[frozen] keep = ["base_layers"]``
against the spare revision, which holds every cell, fill included, in
place.

Release 2.0
~~~~~~~~~~~

Release 2.0 adds a 150 MHz grade of both revisions, base 150 and final
150, for a chip that runs ``clk`` at up to 150 MHz. Each is its ECO 1
revision's RTL, unchanged, synthesized, placed and routed anew, with its
own spare islands (same mix and naming as release 1.2). Function, ``ID``,
registers and cycle counts are those of base ECO 1 and final ECO 1.

What changes for you: every view but the LEF's outline, pins and
obstructions. ``make views REV=base-150`` (or ``final-150``) writes them
into ``build/views/REV``. The Liberty views and the constraints by mode
are written at the grade's period (``clk`` 6.667 ns in func and
scan_capture, 40 ns in scan_shift, ``ring_clk`` 40 ns); time the chip with
them at 150 MHz. The netlists, GDS and parasitics are new, so rerun LVS,
antenna and timing on them, and balance your tree to the new insertion
delays below. Power at 150 MHz on the workload run is 36.7 mW (base) and
49.6 mW (final), against 33.0 and 43.5 mW of the 133 MHz revisions; the
leakage is 30 uW for each.

What does not change: the outline, every pin and its order, the keep-out,
the supply pins on TopMetal1 and the grid's pitch, the port budgets in ns,
``ring_clk`` and the scan shift rate. ``make compare-revisions`` compares
both grades with the base pin by pin and the keep-out, and the view check
holds each LEF to the pin table above.

.. list-table::
   :header-rows: 1

   * - figure, run 023m
     - base 150
     - final 150
   * - setup slack inside the block, slow, at 6.667 ns
     - +0.367 ns
     - +0.287 ns
   * - hold slack inside the block, fast
     - +0.054 ns
     - +0.079 ns
   * - ``clk`` insertion, mean of the port registers, slow / typical / fast
     - 2.213 / 1.376 / 0.915 ns (1.2: 2.224 ns slow)
     - 2.297 / 1.420 / 0.940 ns (1.2: 2.538 ns slow)
   * - ``clk`` port registers, largest distance from the mean, slow
     - 0.181 ns
     - 0.345 ns
   * - ``ring_clk`` insertion, mean of the port registers, slow / typical / fast
     - 1.598 / 1.013 / 0.692 ns
     - 1.536 / 0.978 / 0.673 ns
   * - islands, spare cells
     - 89, 1,335
     - 81, 1,215
   * - static IR drop, ideal supplies at the pins
     - 0.121% (1.45 mV)
     - 0.111% (1.33 mV)
   * - view check, largest difference over 944 port checks
     - 7.0 ps slow, 4.5 ps fast
     - 7.1 ps slow, 3.7 ps fast

Release 2.1
~~~~~~~~~~~

Release 2.1 signs off the 150 MHz grade. Its layouts are new: the grid's
stacks from the rails to the TopMetal1 straps are narrower, each SRAM clock
pin that leads the registers has a buffer of its own, and the clock tree's
weak stages above the latest registers are sized up (*Elgafar-CRE
implementation plan*, section 150 MHz grade). RTL, function, ``ID``,
registers and cycle counts are those of release 2.0, and of base ECO 1 and
final ECO 1.

What changes for you: the netlists, GDS, parasitics and Liberty views
(``make views REV=base-150`` or ``final-150``), the clock insertion delays
and the power below. Rerun LVS, antenna and timing on the new views and
balance your tree to the new insertion delays: the mean ``clk`` arrival at
the port registers moved by +0.142 ns (base) and -0.119 ns (final) at slow
against release 2.0. The supply pins, straps and their pitch are as
before; the drop inside the block rose from 0.121% to 0.167% (base) and
from 0.111% to 0.205% (final) with ideal supplies at the pins.

What does not change: the outline, every pin and its order, the keep-out,
the supply pins on TopMetal1, the port budgets in ns, ``ring_clk`` and the
scan shift rate (``make compare-revisions``).

.. list-table::
   :header-rows: 1

   * - figure, run 025 (layouts of 025c)
     - base 150
     - final 150
   * - setup slack inside the block, slow, at 6.667 ns
     - +0.510 ns (2.0: +0.367)
     - +0.293 ns (2.0: +0.287)
   * - hold slack inside the block, fast
     - +0.065 ns (2.0: +0.054)
     - +0.064 ns (2.0: +0.079)
   * - ``clk`` insertion, mean of the port registers, slow / typical / fast
     - 2.355 / 1.460 / 0.963 ns
     - 2.178 / 1.355 / 0.898 ns
   * - ``clk`` port registers, largest distance from the mean, slow
     - 0.106 ns
     - 0.114 ns
   * - ``clk`` registers, earliest to latest, slow (own clock check)
     - 2.264 to 2.488 ns (2.0: 2.079 to 2.367)
     - 2.066 to 2.273 ns (2.0: 2.217 to 2.657)
   * - ``ring_clk`` insertion, mean of the port registers, slow / typical / fast
     - 1.690 / 1.060 / 0.717 ns
     - 1.759 / 1.095 / 0.729 ns
   * - power at 150 MHz, workload run; leakage
     - 36.8 mW; 30 uW
     - 48.9 mW; 30 uW
   * - static IR drop, ideal supplies at the pins
     - 0.167% (2.0 mV)
     - 0.205% (2.5 mV)
   * - islands, spare cells
     - 76, 1,140
     - 81, 1,215
   * - view check, largest difference over 944 port checks
     - 6.7 ps slow, 3.8 ps fast
     - 9.0 ps slow, 5.3 ps fast

Release 3.0
~~~~~~~~~~~

Release 3.0 adds two revisions for the 133 MHz slot, base-lp and final-lp.
They carry the RTL, function, ``ID``, registers and cycle counts of base ECO
1 and final ECO 1 and are laid out anew for less power on the workload run
(*Elgafar-CRE implementation plan*, section Low-power revisions), with
islands of spare cells as in the 150 MHz grade.

Which revision to take. Until release 3.1, a new chip with the 133 MHz slot
took base-lp or final-lp, by the function it needs: the same pins, port budgets
and function as base spare and final spare, 6.6% (base) and 7.4% (final)
less power on the workload run, a clock tree of half the depth, and setup
slack inside the block of +0.200 and +0.548 ns. A chip already built with
release 1.2 keeps it; the spare revisions stay buildable and signed off.

What changes for you against release 1.2: the netlists, GDS, parasitics and
Liberty views (``make views REV=base-lp`` or ``final-lp``), the clock
insertion delays, the port timing and the power below. Rerun LVS, antenna
and timing on the new views and balance your tree to the new insertion
delays: the mean ``clk`` arrival at the port registers at slow is 0.236 ns
(base) and 0.207 ns (final) earlier than in release 1.2. The supply
pins, straps and their pitch are as before.

What does not change: the outline, every pin and its order, the keep-out,
the supply pins on TopMetal1, the port budgets in ns, ``ring_clk`` and the
scan shift rate (``make compare-revisions``).

.. list-table::
   :header-rows: 1

   * - figure, run 028 (sign-off 028b and 028c)
     - base-lp
     - final-lp
   * - setup slack inside the block, slow, at 7.5 ns
     - +0.200 ns (1.2: +0.546)
     - +0.548 ns (1.2: +0.235)
   * - hold slack inside the block, fast
     - +0.069 ns (1.2: +0.060)
     - +0.074 ns (1.2: +0.077)
   * - ``clk`` insertion, mean of the port registers, slow / typical / fast
     - 1.987 / 1.238 / 0.821 ns
     - 2.331 / 1.434 / 0.925 ns
   * - ``clk`` port registers, largest distance from the mean, slow
     - 0.082 ns
     - 0.088 ns
   * - ``clk`` registers, earliest to latest, slow (own clock check)
     - 1.892 to 2.085 ns
     - 2.241 to 2.461 ns
   * - ``ring_clk`` insertion, mean of the port registers, slow / typical / fast
     - 1.510 / 0.955 / 0.640 ns
     - 1.508 / 0.948 / 0.633 ns
   * - power at 133 MHz, workload run; leakage
     - 30.8 mW (1.2: 33.0); 31 uW
     - 40.3 mW (1.2: 43.5); 31 uW
   * - static IR drop, ideal supplies at the pins
     - 0.171% (2.05 mV)
     - 0.138% (1.66 mV)
   * - islands, spare cells
     - 78, 1,170
     - 83, 1,245
   * - view check, largest difference over 944 port checks
     - 9.4 ps slow, 5.7 ps fast
     - 9.5 ps slow, 6.0 ps fast

Release 3.1
~~~~~~~~~~~

Release 3.1 adds base ECO 2 and final ECO 2, which repair three faults of
the ECO 1 RTL (*Elgafar-CRE interface*, section Revisions) and read ``ID``
``0x4352_0201`` and ``0x4352_0202``. They are laid out anew by the flow of
the low-power revisions.

Which revision to take. Until release 3.2, a new chip took base ECO 2 or
final ECO 2, by the function it needs. A chip already built with an earlier
release keeps it.

What changes for you against release 3.0: the netlists, GDS, parasitics
and Liberty views (``make views REV=base-eco2`` or ``final-eco2``), the
clock insertion delays and the port timing below, and three behaviours at
the ports: a rollback whose upset edge meets an overflowing sample fails
from beat 0, ring frames are still answered at the first two ``ring_clk``
edges after ``rst_n`` falls, and the status registers read 0 for up to 12
``ring_clk`` periods after a ring reset. The outline, pins, pin order,
keep-out, supply pins and port budgets do not change (``make
compare-revisions``).

.. list-table::
   :header-rows: 1

   * - figure, run 030 (sign-off 030d and 030e)
     - base ECO 2
     - final ECO 2
   * - setup slack inside the block, slow, at 7.5 ns
     - +0.242 ns (3.0: +0.200)
     - +0.046 ns (3.0: +0.548)
   * - hold slack inside the block, fast
     - +0.038 ns (3.0: +0.069)
     - +0.073 ns (3.0: +0.074)
   * - ``clk`` insertion, mean of the port registers, slow / typical / fast
     - 2.127 / 1.320 / 0.869 ns
     - 2.237 / 1.398 / 0.925 ns
   * - ``clk`` port registers, largest distance from the mean, slow
     - 0.071 ns
     - 0.083 ns
   * - ``clk`` registers, earliest to latest, slow (own clock check)
     - 2.056 to 2.219 ns
     - 2.121 to 2.325 ns
   * - ``ring_clk`` insertion, mean of the port registers, slow / typical / fast
     - 1.515 / 0.945 / 0.624 ns
     - 1.385 / 0.872 / 0.584 ns
   * - power at 133 MHz, workload run; leakage
     - 30.6 mW (3.0: 30.8); 31 uW
     - 40.4 mW (3.0: 40.3); 31 uW
   * - static IR drop, ideal supplies at the pins
     - 0.135% (1.62 mV)
     - 0.158% (1.90 mV)
   * - islands, spare cells
     - 81, 1,215
     - 83, 1,245

Release 3.2
~~~~~~~~~~~

Release 3.2 adds base ECO 3 and final ECO 3, which repair the reload of the
control image after a core reset (*Elgafar-CRE interface*, sections Resets
and Revisions) and read ``ID`` ``0x4352_0301`` and ``0x4352_0302``. They are
laid out anew by the flow of the ECO 2 revisions.

Which revision to take. A new chip takes base ECO 3 or final ECO 3, by the
function it needs. No other revision carries the repair, and none is
offered for a new chip; the 150 MHz grade has no ECO 2 or ECO 3 layout. A
chip already built with an earlier release keeps it.

What changes for you against release 3.1: the netlists, GDS, parasitics
and Liberty views (``make views REV=base-eco3`` or ``final-eco3``), the
clock insertion delays and the port timing below, and two behaviours after
a core reset. The reloaded image holds every ring write answered before
it, so a write answered as ``rst_n`` falls governs the core from the
release on, and a command that the reset catches (``COMMAND``, or
``INJECT`` with ``arm`` 1 or 0, answered but not at the core when
``rst_n`` falls, or answered after the fall) is dropped. Write ``INJECT``
with ``arm`` 1 again after a core reset if you want the injection. The
outline, pins, pin order, keep-out, supply pins and port budgets do not
change (``make compare-revisions``).

.. list-table::
   :header-rows: 1

   * - figure, run 031 (sign-off 031c and 031d)
     - base ECO 3
     - final ECO 3
   * - setup slack inside the block, slow, at 7.5 ns
     - +0.117 ns (3.1: +0.242)
     - +0.361 ns (3.1: +0.046)
   * - hold slack inside the block, fast
     - +0.044 ns (3.1: +0.038)
     - +0.040 ns (3.1: +0.073)
   * - ``clk`` insertion, mean of the port registers, slow / typical / fast
     - 2.016 / 1.252 / 0.822 ns
     - 2.334 / 1.444 / 0.947 ns
   * - ``clk`` port registers, largest distance from the mean, slow
     - 0.091 ns
     - 0.121 ns
   * - ``clk`` registers, earliest to latest, slow (own clock check)
     - 1.915 to 2.115 ns
     - 2.238 to 2.436 ns
   * - ``ring_clk`` insertion, mean of the port registers, slow / typical / fast
     - 1.533 / 0.957 / 0.629 ns
     - 1.388 / 0.881 / 0.595 ns
   * - power at 133 MHz, workload run; leakage
     - 30.6 mW (3.1: 30.6); 31 uW
     - 40.5 mW (3.1: 40.4); 31 uW
   * - static IR drop, ideal supplies at the pins
     - 0.136% (1.63 mV)
     - 0.166% (2.00 mV)
   * - islands, spare cells
     - 89, 1,335
     - 86, 1,290
   * - view check, largest difference over 944 port checks
     - 8.3 ps slow, 6.7 ps fast
     - 8.8 ps slow, 3.0 ps fast
