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
``final-eco1.patch``) with no patch of their own: the grade changes no
RTL, bench or test. They are synthesized, placed and routed anew by the
flow with the grade's constraints and settings (*Elgafar-CRE implementation
plan*, section 150 MHz grade). ``base-150.json`` and ``final-150.json`` are
their design descriptions for ``signoff/elgafar_cre_base_150.toml`` and
``signoff/elgafar_cre_final_150.toml``; they differ from those of ECO 1
only in the sources' folder, the ``clk`` period of 6.666667 ns and the
constraints file.

