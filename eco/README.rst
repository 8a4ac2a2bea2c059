Revisions
=========

Final drop
----------

The final revision adds verify before commit to the frozen base RTL, as the
interface document describes in its section Verify before commit. The base
RTL, testbench and scripts stay as they are, so that ``make`` still rebuilds
the base revision, and the final revision is the base with ``final.patch``
applied.

``make ... REV=final`` runs ``apply.sh``, which copies ``rtl/``, ``tb/`` and
``tests/`` into ``build/final/src``, applies the patches of the revision
there in turn, and updates the copy file by file. Synthesis, the flow, the bench and the simulation checks
of the final revision then take their sources from that copy, and
``final.json`` is its design description for ``signoff/elgafar_cre_final.toml``.

.. list-table::
   :header-rows: 1

   * - files
     - change
   * - ``rtl/cre_seq_copy.v``, ``rtl/cre_seq.v``
     - state 2 (verify) between the last segment record and the commit; the verify result enters the voted loop like the other unit events, and the commit or discard is decided in one cycle
   * - ``rtl/cre_restore.v``
     - the restore's read, decode and CRC compare path reads the new epoch back, with nothing on the accelerator's restore port, and registers the result after the last lane 1 compare
   * - ``rtl/cre_capture.v``, ``rtl/cre_logger.v``
     - ready after verify; the overflow mark of the checkpoint in progress holds until the decision
   * - ``rtl/cre_status.v``, ``rtl/cre_ring.v``, ``rtl/cre_ring_cdc.v``, ``rtl/elgafar_cre.v``
     - ``STATUS.verify_fail``, ``COUNT_VERIFY``, the request after a mismatch, ``ID`` ``0x4352_0002``, wiring
   * - ``tb/``
     - the final revision's bench and its runs table, written from the interface document
   * - ``tests/``
     - the decoder, four-state reset and reset voter benches at the final revision's commit timing and sequencer ports

To change a patch, edit a copy of the sources it applies to and write the
patch again from them with ``diff -ru`` or ``git diff``, so that
``apply.sh`` applies it without offsets to the files it names.

ECO 1 (release 1.1)
-------------------

The ECO 1 revisions fix two faults of the 1.0 revisions (interface document,
section Revisions) as a functional ECO on the routed 1.0 databases. Their
sources are patches too: ``base-eco1.patch`` on the base sources, and
``final-eco1.patch`` on the base sources with ``final.patch`` applied.
``make ... REV=base-eco1`` and ``REV=final-eco1`` build them into
``build/REV/src``; the layout is not placed and routed again but edited by
the functional ECO stage (``flow/functional_eco/README.rst``), and
``base-eco1.json`` and ``final-eco1.json`` are their design descriptions for
``signoff/elgafar_cre_base_eco1.toml`` and ``signoff/elgafar_cre_final_eco1.toml``.

.. list-table::
   :header-rows: 1

   * - files
     - change
   * - ``rtl/cre_ring.v``
     - a fourth pending command, the cancel, set by ``INJECT`` written with ``arm`` 0 and by a ring reset; an arm and a cancel waiting for the same image replace each other; ``ID`` ``0x4352_0101`` (base) or ``0x4352_0102`` (final); base only: ``FILL_LEVEL`` resets to ``0x0F2``
   * - ``rtl/cre_ring_cdc.v``
     - the control image one bit wider, the ``inject_cancel`` pulse to the core; base only: the core copy of ``FILL_LEVEL`` resets to ``0x0F2``
   * - ``rtl/cre_status.v``, ``rtl/elgafar_cre.v``
     - the cancel clears an armed injection, wiring
   * - ``tb/``
     - the ``fillreset`` and ``cancel`` runs (``tb/eco1_runs.svh``), ``+revision`` for the expected ``ID``, ``FILL_LEVEL`` and cancel, and the runs table
   * - ``tests/xprop/``
     - ``scan_out`` left out of the four-state check of a netlist with scan chains, so that the check runs on the routed ECO netlists

150 MHz grade (release 2.0)
---------------------------

``REV=base-150`` and ``REV=final-150`` take the sources of base ECO 1 and
final ECO 1 (``base-eco1.patch``, and ``final.patch`` with
``final-eco1.patch``); in release 2.0 with no patch of their own, and from
release 2.1 with ``grade-bench.patch`` on top (below). The grade changes no
RTL or test. They are synthesized, placed and routed anew by the
flow with the grade's constraints and settings (*Elgafar-CRE implementation
plan*, section 150 MHz grade). ``base-150.json`` and ``final-150.json`` are
their design descriptions for ``signoff/elgafar_cre_base_150.toml`` and
``signoff/elgafar_cre_final_150.toml``; they differ from those of ECO 1
only in the sources' folder, the ``clk`` period of 6.666667 ns and the
constraints file.

Grade bench patch (release 2.1)
-------------------------------

Sign-off runs each bench run with ``+period_ns`` of six significant
digits, 6.66667 for the grade's 20/3 ns. The ECO 1 bench's cancel sweep
needs 40 ns (``ring_clk``) to be a whole multiple of the ``clk`` period to
1e-6, which 6.66667 misses (40 / 6.66667 = 5.999997), and at the bench's
precision of 1 ps its clock generator rounds each half period, so that even
the exact period drifts from ``ring_clk`` by 51 ns over the run. The cancel
run therefore stopped at 150 MHz (release 2.0). ``grade-bench.patch``
applies after the ECO 1 patches, to the grade revisions' copies only, and
changes the bench in three places and nowhere else:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``tb/tb_elgafar_cre.sv``
     - time precision 1 fs; each ``clk`` edge placed from the cycle count, so that rounding never accumulates and ``clk`` holds its phase to ``ring_clk`` over the whole run
   * - ``tb/tb_elgafar_cre.sv``
     - the period given is kept, and the period used is that of ``aligned_period``; the bench prints both (``clk period given 6.666670 ns, used 6.666666667 ns``)
   * - ``tb/eco1_runs.svh``
     - ``aligned_period``: a period within 10 ppm of 40 ns x k / n (k from 1 to 64, as the alignment's search, n whole) is taken as exactly that fraction; any other period is used as given

No run, expected value, check, tolerance, watchdog, seed or run list
changes, and the locked bench and the released patches stay as they are.
At 7.5 ns the period used is the one given (40 x 3 / 16), and a period
near no such fraction, such as 6.66 ns (1,000 ppm from 20/3), still stops
with the bench's own message.

``make grade-patch-check REV=base-150`` (or ``REV=final-150``) runs
``grade_bench_check.sh``, part of ``make signoff`` for each grade. It
builds the revision's ECO 1 sources with and without the patch and passes
only when every run of the runs table at 7.5 ns gives the same verdicts and
``FIGURE`` lines with and without it, when the cancel run at 6.66667 ns
fails without it, when with it the cancel run passes at 6.66667 and
6.666667 ns with ``injections_after_cancel`` 0 and the 20/3 ns period
printed, and when at 6.66 ns it still stops with the bench's message. Run
025 records the results on both grades, and the check failing on a patch
without the period rule.

To change the patch, edit a copy of the ECO 1 sources and write it again
with ``diff -ru``, as for the patches above.

ECO 2 (release 3.1)
-------------------

The ECO 2 revisions repair three faults of the ECO 1 RTL (interface
document, section Revisions). ``base-eco2.patch`` applies to the base
ECO 1 sources, and ``final-eco2.patch`` to the final ECO 1 sources (after
``final.patch`` and ``final-eco1.patch``). ``make gds REV=base-eco2`` and
``REV=final-eco2`` synthesize, place and route them anew with the flow and
settings of the low-power revisions and the constraints of
``flow/elgafar_cre_eco2.sdc``. ``base-eco2.json`` and ``final-eco2.json``
are their design descriptions for ``signoff/elgafar_cre_base_eco2.toml``
and ``signoff/elgafar_cre_final_eco2.toml``, which include the ECO 2
crossings (``signoff/elgafar_cre_eco2.common.toml``) and modes.

.. list-table::
   :header-rows: 1

   * - files
     - change
   * - ``rtl/elgafar_cre.v``, ``rtl/cre_status.v``
     - the restore's mark and ``STATUS.fail_marked`` take the overwrite of the committed epoch in the rollback's decision cycle
   * - ``rtl/cre_ring_cdc.v``
     - the core-ready flag enters the ring domain through a two-flop synchronizer that only the ring reset clears; the first status handshake after a ring reset is acknowledged without loading its snapshot
   * - ``rtl/cre_ring.v``
     - the status registers read 0 after a ring reset until the first snapshot; ``ID`` ``0x4352_0201`` (base) or ``0x4352_0202`` (final)
   * - ``tb/``
     - the ``overflow``, ``resetframes`` and ``statusreset`` runs (``tb/eco2_runs.svh``), chained after ``log``, ``reset`` and ``ringreset``; the ring monitor's ECO 2 rules for frames after ``rst_n`` falls; ``+revision`` for the ECO 2 ``ID`` (the default) and ``+any_id``; the runs table
   * - ``tests/ring_enable/``
     - the four-state check of a ring write under an unknown core reset, on the synthesized netlist (``make ring-enable``, and ``make ring-enable-fault`` on the ECO 1 netlist of base-lp, where it must fail)


ECO 3 (release 3.2)
-------------------

The ECO 3 revisions repair the reload after a core reset (interface
document, section Revisions). ``base-eco3.patch`` applies to the base ECO 2
sources, and ``final-eco3.patch`` to the final ECO 2 sources.
``make gds REV=base-eco3`` and ``REV=final-eco3`` synthesize, place and
route them anew with the settings and constraints of the ECO 2 revisions,
and their ECO on the routed database also repairs setup
(``flow/eco_setup_find.tcl``). ``base-eco3.json`` and ``final-eco3.json``
are their design descriptions for ``signoff/elgafar_cre_base_eco3.toml``
and ``signoff/elgafar_cre_final_eco3.toml``, which include the ECO 2
crossings and modes unchanged.

.. list-table::
   :header-rows: 1

   * - files
     - change
   * - ``rtl/cre_ring_cdc.v``
     - a ``ring_clk`` flop behind the core-ready synchronizer shows the fall of core-ready, and at that edge an open control request is withdrawn, so that the image the core reloads is taken once no frame can be answered
   * - ``rtl/cre_ring.v``, ``rtl/elgafar_cre.v``
     - the commands waiting in the ring and those of the image taken at that edge are dropped; ``ID`` ``0x4352_0301`` (base) or ``0x4352_0302`` (final), wiring
   * - ``tb/``
     - the ``reloadimage`` and ``reloadcommand`` runs (``tb/eco3_runs.svh``), chained after ``reset`` and ``errors``; the monitor's ECO 3 rule for ``acc_cap_ready`` after a core reset; ``+revision`` for the ECO 3 ``ID`` (the default); the runs table
