018: ECO 1 on both routed revisions
===================================

Release 1.0 left two faults written down in the interface: ``INJECT``
written with ``arm`` 0 does not cancel an armed injection, and the base
revision's ``FILL_LEVEL`` resets to 384, at which a rollback late in a
checkpoint does not replay in full. ECO 1 fixes both as a functional ECO on
the routed 1.0 databases (``flow/functional_eco/README.rst``), with the RTL
change as ``eco/base-eco1.patch`` and ``eco/final-eco1.patch``. The cancel
travels as a fourth command bit of the control image, which adds three
registers (``u_ring.pending[3]``, ``u_cdc.control_holding[122]``,
``u_cdc.inject_cancel``); a ring reset sets the cancel bit, and ``ID``
becomes ``0x4352_0101`` and ``0x4352_0102``.

Tests first on 1.0
------------------

The new cases (``cancel`` after the ``errors`` run, ``fillreset`` after the
``ring`` run, twelve runs in all) were run on the 1.0 RTL, where they must
fail, each on its own (``+test=cancel``, ``+test=fillreset``) with the bench
expecting the ECO 1 revision. Base 1.0::

    FIGURE injections_after_cancel 26
    ERROR ... ID reads 43520001 after a ring and a core reset, expected 43520101 for base-eco1
    ERROR ... FILL_LEVEL reads 00000180 after a ring and a core reset, expected 000000f2 for base-eco1
    ERROR ... store lane 0, word 5: injected although the cancel had reached the core before the write
    FIGURE late_rollback_lost_samples 525
    ERROR ... 525 of 617 samples since the snapshot at edge 187 not replayed or replayed wrong
              after the upset at edge 2023 (P = 1576)

Final 1.0 fails ``cancel`` the same way (``injections_after_cancel 26``);
its ``fillreset`` loses no sample (its reset value is already 176) and
fails on ``ID`` alone, as it should. With ``+revision=base-1.0`` (or
``final-1.0``) the ``errors`` and ``ring`` runs pass their 1.0 part on the
1.0 RTL and then fail on ``injections_after_cancel 25`` and, in the base,
``late_rollback_lost_samples 525``; the ten other tests pass there (seed
1). On the ECO 1 RTL all twelve runs of both benches pass, in 2.3 s (base)
and 3.8 s (final) of simulation.

The ECO
-------

The patch finder compared the synthesized 1.0 netlists with the ECO
netlists endpoint by endpoint (no undecided proof) and cut the cones where
the routed database already has the logic::

    base:  26 endpoints, 23 registers changed, 3 added; cone 281 cells, 157 with reuse of 49 nets
    final:  6 endpoints,  3 registers changed, 3 added; cone 138 cells,  43 with reuse of 22 nets

The base's extra endpoints come from ``FILL_LEVEL``: five bits of each copy
change the polarity in which synthesis stores them, so those registers and
every reader (``ring_out_data``, ``control_holding``, ``acc_ckpt_request``)
change. The first trial copied the cones whole; its long nets from single
drive gates gave 21 slew and capacitance misses after routing and a scan
mode miss of -1.12 ns from ``ring_rst_n`` through the copied frame decode.
Reusing the routed logic, buffering the new nets at the placement with 60%
margins, and handing the new loads of a far 1.0 net to a buffer beside its
driver removed them. A new register first took the nearest clock leaf,
which in the final revision was a shallower one and raised the ``clk``
skew to 0.437 ns (own clock check FAIL); it now takes a leaf at the depth
of its neighbour's (0.241 ns).

.. list-table::
   :header-rows: 1

   * - step
     - base ECO 1
     - final ECO 1
   * - edit: cells and registers added, endpoints rewired, dead cells removed
     - 134 + 3, 26, 110
     - 31 + 3, 6, 17
   * - full nets split, far nets buffered at their driver
     - 10, 95
     - 4, 36
   * - placement: new cells, of them from the repair
     - 251, 9
     - 79, 5
   * - fill and decap taken out
     - 85 fill, 257 decap (2,796 um2, 7.6 pF)
     - 27 fill, 93 decap (1,002 um2, 2.7 pF)
   * - nets routed again by the ECO, router violations, antenna violations
     - 443, 0, 0
     - 143, 0, 0
   * - electrical check after routing
     - nothing to repair
     - nothing to repair

Each new register is a scan flop inserted after its neighbour in the
neighbour's chain (``u_cdc.inject_arm`` -> ``u_cdc.inject_cancel`` ->
``u_cdc.scrub_interval[13]`` in the final revision, for example); the scan
shift check passes on both ECO netlists.

Sign-off
--------

Both at commit ``4cd12c7`` with ``--record``::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS elgafar_cre-base-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS elgafar_cre-final-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base ECO 1
     - final 1.0
     - final ECO 1
   * - setup, slow
     - +0.575 ns
     - +0.567 ns
     - +0.232 ns
     - +0.233 ns
   * - hold, fast
     - +0.059 ns
     - +0.059 ns
     - +0.074 ns
     - +0.074 ns
   * - scan shift setup, slow
     - +2.90 ns
     - +2.54 ns
     - +3.27 ns
     - +1.84 ns
   * - static IR drop
     - 0.077%
     - 0.077%
     - 0.058%
     - 0.058%
   * - power
     - 32.9 mW
     - 33.0 mW
     - 43.4 mW
     - 43.5 mW
   * - ``clk`` skew, slow
     - 0.234 ns
     - 0.234 ns
     - 0.265 ns
     - 0.265 ns
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 251, 110, 0, 0; 689
     -
     - 79, 17, 0, 0; 243
   * - mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85%
     - 86.7%, 85%
     - 86.7%, 85%

The worst setup paths are those of 1.0: base from ``u_cdc.inject_mask[19]``
to ``g_port[3].u_port.sram_check[4]`` (+0.567 ns), final from
``u_capture.header_pending`` to ``u_index.write_data[56]`` (+0.233 ns),
both limited by single-drive gates on long wires as in 1.0. The worst hold
paths end at ``u_index_e1.u_sram`` address and data inputs (+0.059 ns,
+0.074 ns), limited by the SRAM's hold time. The scan shift figure fell
because the worst shift path is now the ECO's: ``ring_rst_n`` to
``u_ring.pending[3]`` and ``pending[2]`` through the test-mode bypass of
the ring's core-ready flag, against the 7.5 ns maximum delay of the reset
pins. The nets rerouted are more than the ECO's own, because the detailed
router also moves wires beside them.

The frozen check keeps pins, pin order, outline, placement and clock trees;
its ``except`` lists the dead gates (110 and 17) and the three new
registers. Fill and decap cells are not compared by it, so the decap taken
out is reported here and in the placement log only. A first full run of
the final ECO stopped on ``mutants`` with ``Text file busy`` from the
sign-off's own bench launcher while two sign-offs ran side by side; the
next run passed.

Not checked: the cancel sweep runs at one phase of the ring-to-core
handshake (tb/README.rst), and the ``FILL_LEVEL`` margin of 242 holds only
when ``acc_ckpt_request`` rises within a few cycles of the fill level (the
interface allows 16), which the design does.
