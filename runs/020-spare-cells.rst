020: Spare cells on both routed 1.1 revisions
=============================================

Release 1.2 adds islands of spare cells to base ECO 1 and final ECO 1 so
that a later fix can be made in metal alone (*Elgafar-CRE implementation
plan*, section Spare cells). The stage (``flow/spare_cells``) plans the
islands on the routed 1.1 DEF, places them in fill and decap, ties every
spare input to a tie cell of its own island and routes only the tie nets.

Island count
------------

The plan asked for about 2% of the logic cells (400 to 700), each logic
cell within 150 um of a complete island, and more islands in the ring,
control and sequencer bands. A greedy set cover of the 27,318 logic cells
of final ECO 1 at 150 um took 61 islands, and a k-centre refinement
(a Manhattan circle is a square in x + y and x - y, so a group's best
centre is the middle of its box there) still took 57 before any island was
packed. The logic lies in bands up to 220 um tall between the macro rows,
and an island centred in such a band reaches only 80 um or so of its
length at the band's edges. With 15 cells an island (eleven functions and
four ties, since no tie may drive more than 8 inputs), the reach alone
gives about 900 cells. The count follows the reach, and the plan records
it as about twice the 2%.

Room for flip-flops
-------------------

A spare flip-flop needs an unbroken run of 16.8 um of fill or decap. In the
ring and control band of base ECO 1 there is no such run within 150 um of
``(1108, 580)`` at all (final ECO 1 has one), so the first plans failed
there with cells left beyond every island. A small cell now takes a
flip-flop's run only where nothing else is near (100 um of cost), and where
no two runs lie near a site its flip-flops go two, three or five times as
far as the gates (40 um across, 24 um up or down). In half the islands
every cell lies within 32 um (base) and 43 um (final) of the centre; the
farthest, a flip-flop, lies 224 um from its centre. The first base plan
left 14 ring and control cells beyond 120 um after packing had moved two
islands; a last pass now adds islands for them (72 to 74 islands).

.. list-table::
   :header-rows: 1

   * - figure
     - base spare
     - final spare
   * - islands (of them for the ring, control and sequencer cells)
     - 74 (14)
     - 79 (16)
   * - spare cells, tie nets
     - 1,110, 296
     - 1,185, 316
   * - by function: each flip-flop, gate, mux and buffer; ``tielo``; ``tiehi``
     - 74 each; 222; 74
     - 79 each; 237; 79
   * - farthest logic cell from an island centre
     - 148.1 um
     - 145.7 um
   * - fill and decap cells taken out
     - 630 fill, 1,702 decap (20,114 um2, 55.6 pF)
     - 538 fill, 1,876 decap (21,965 um2, 60.6 pF)
   * - router violations at the first and last iteration
     - 780, 0
     - 817, 0
   * - antenna violations
     - 0
     - 0

A stopped sign-off
------------------

The first version of ``make floorplan-check-faults`` named the flow's final
DEF as its input, and for ``REV=base-spare`` make took that as the flow's
own final stage: it ran the whole flow from the floorplan in the spare
variant's folder, removing the spare databases, while a sign-off run of
base spare was reading them. That run lost its GDS (``lvs`` and ``drc``
could not run) and was stopped. The target now depends on the spare
stage's result, the floorplan step refuses a revision that starts from a
routed one, and the spare stage was run again. Its first fault, the island
``spare_40``, was covered by its neighbours, so the check failed only on
the open input; the fault script now removes the island that alone reaches
the most cells::

    faults: spare_08 removed, the only island within 150 um of 551 logic cells
    faults: spare_10_xor/A left open
    FAIL spare input spare_10_xor/A is open
    FAIL _17774_ has no spare island within 150 um (nearest 162.3 um)
    FAIL 551 logic cells have no spare island within 150.0 um
    floorplan check failed on both spare faults, as it must

Sign-off
--------

Both at commit ``c5af09b`` with ``--record``::

    PASS  frozen       7 of 7 items passed
            note: netlist: frozen.except allows 1110 changes
            note: clock_tree: frozen.except allows 148 changes
    SIGNOFF PASS elgafar_cre-base-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS elgafar_cre-final-spare: 30 passed; not applicable: rebuilt, levels, faults, record

The structure, equivalence, crossings and gate-level simulation checks
took the spares without an ``allow`` entry: their outputs are open, and
the tied flip-flops hold a constant. The clock-tree comparison counts the
148 and 158 spare flip-flops as registers and the ``except`` list covers
them.

.. list-table::
   :header-rows: 1

   * - figure
     - base ECO 1 (run 019)
     - base spare
     - final ECO 1 (run 019)
     - final spare
   * - setup, slow
     - +0.567 ns
     - +0.546 ns
     - +0.233 ns
     - +0.235 ns
   * - hold, fast
     - +0.059 ns
     - +0.060 ns
     - +0.074 ns
     - +0.077 ns
   * - scan shift setup, slow
     - +2.54 ns
     - +2.54 ns
     - +1.84 ns
     - +1.69 ns
   * - static IR drop
     - 0.077%
     - 0.077%
     - 0.058%
     - 0.046%
   * - power, of it leakage
     - 32.97 mW, 32.6 uW
     - 32.99 mW, 31.6 uW
     - 43.46 mW, 32.4 uW
     - 43.49 mW, 31.3 uW
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 1110, 0, 0, 0; 898
     -
     - 1185, 0, 0, 0; 941

The worst paths are those of 1.1: setup from ``u_cdc.inject_mask[19]`` to
``g_port[3].u_port.sram_check[4]`` (base) and from
``u_capture.header_pending`` to ``u_index.write_data[56]`` (final), hold
into ``u_index_e1.u_sram`` in both. The base's setup lost 21 ps on its
path, because the router moved wires beside the new tie nets: 898 nets were
routed again, of which 296 are tie nets. Leakage, as the sign-off reports it, fell by
about 1 uW although 1,110 cells were added; this was not traced further. The final revision's worst static
drop on VDD moved from 0.70 mV, at the east edge beside the sequencer, to
0.50 mV in the middle band, with the mean drop unchanged (0.13 mV) and VSS
unchanged (0.55 mV); a rerun of the final ECO 1 sign-off's power and drop
checks gave 0.70 mV again. The cause of the lower peak was not found.
