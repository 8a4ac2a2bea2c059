030: Release 3.1, ECO 2
=======================

Three faults were found in the ECO 1 RTL, which every revision of releases
1.1 to 3.0 carries (design review rows G1 to G3). ECO 2 repairs them in
new revisions, base ECO 2 and final ECO 2, laid out anew at 133 MHz by the
flow of the low-power revisions. This run records the repair, the tests
that show each fault on the ECO 1 RTL, the layouts and their sign-off.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - G1: the 513th sample since the snapshot, taken at the upset edge U
       with a full log, overwrites sample 1, and the rollback restores with
       ``acc_restore_error`` 0 and replays sample 513 in place of sample 1
     - the sample sits in the logger's input register in the decision
       cycle, so ``overwrite_committed`` is 1 when ``rollback_start`` is 1,
       but the sequencer copies set ``not_replayable`` one cycle later; the
       restore latches its mark and the status its ``seen_marked`` without
       that cycle's overwrite, and for a restart ``error_next`` is cleared
       by ``rollback_start``
     - ``marked_now`` (the marks or that cycle's overwrite) feeds the
       restore's mark and ``seen_marked``
   * - G2: a ring write sampled as ``rst_n`` falls can leave a register
       partly written
     - every ring register enable comes from ``u_cdc.u_core_ready_sync``,
       whose flops ``u_cdc.core_ready`` clears asynchronously, and the
       core reset clears that flag at any time against ``ring_clk``
     - a two-flop synchronizer (``cre_sync``) of ``core_ready`` in the
       ring domain, cleared only by the ring reset pin
   * - G3: after a ring reset, status reads return the snapshot that the
       core took before it
     - ``u_ring.status`` has no reset, and the core's request that was in
       flight at the reset is taken as the first snapshot after it
     - the status registers read 0 until a snapshot arrives after a ring
       reset, and the first handshake after the reset is acknowledged
       without loading its snapshot

The ``ID`` is ``0x4352_0201`` (base) and ``0x4352_0202`` (final). The
constraints (``flow/elgafar_cre_eco2.sdc``) and the sign-off crossings
(``signoff/elgafar_cre_eco2.common.toml``) take the core-ready flag as a
synchronized crossing in place of the clear of a reset synchronizer.

030a: the first repair of G3, status cleared by the ring reset
---------------------------------------------------------------

The first version cleared the 205 flops of ``u_ring.status`` with the ring
reset (working tree on commit ``0bf7164``, ``THREADS=7``). The ring reset
then reached 205 more flops in the ring's corner, and the global route's
design repair buffered it: after the first global route base ECO 2 had 8
tracks of overflow, after repair 61, after timing repair 82, and 79 before
detailed routing (final ECO 2: 36). Sign-off's timing of that base layout
missed setup by 0.012 ns on one path (``u_index.data_epoch[0]`` to
``u_restore.g_lane[0].expected[10]``, 1 of 8,536 endpoints). The repair
was changed to one flag, ``status_valid``, which the ring reset clears and
the first snapshot sets, and which forces the status reads to 0. Laid out
again in a scratch build (``BUILD=/var/cache/trial``), base ECO 2 left 30
tracks (19 of them in the last gcell column at the east die edge, 300 to
450 um north) and +0.41 ns in the flow's final report.

030b: the first repair of G2, synchronizer cleared by the ring's reset
-----------------------------------------------------------------------

The first synchronizer of ``core_ready`` was cleared by the ring's
synchronized reset. The ECO 2 bench then failed ``test=errors +then=cancel``
and ``test=ringreset +then=statusreset`` on the base revision::

    ERROR edge 551 (4132.9 ns): ring frame 110000000000 got response 0 from a loaded core

The synchronizer refilled only after the ring was out of reset, so a loaded
core answered the first two frames after a ring reset with response 0,
unlike ECO 1 and the interface. It is now cleared by the ring reset pin
itself, so that it refills while the ring's reset synchronizer still holds
the ring logic; sign-off's crossing check takes the pin's clear of that
chain (``crossings`` 11 of 11).

030c: layouts
-------------

``make gds REV=base-eco2 THREADS=7`` and ``REV=final-eco2``, at commit
``f6bada9`` (the RTL of the patches as committed; the bench changes after
the layout do not change the workload test's port dump, whose SHA-256 was
compared before and after, so the power-priced synthesis is the same).
Each took six to seven minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - base ECO 2
     - final ECO 2
     - base-lp (run 028)
     - final-lp (run 028)
   * - overflow before detailed routing
     - 33 tracks
     - 10 tracks
     - 4 tracks
     - 6 tracks
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - placed cells
     - 27,920
     - 28,622
     - 28,000
     - 28,519
   * - setup at slow (sign-off)
     - +0.242 ns
     - +0.046 ns
     - +0.200 ns
     - +0.548 ns

The overflow is over the own target of zero (``tb/pending``,
``lp-global-route-overflow``); no attempt was made on these layouts beyond
030a's.

030d and 030e: sign-off with --record
-------------------------------------

``signoff run signoff/elgafar_cre_base_eco2.toml --record -j 7`` and the
same for final ECO 2, side by side: SIGNOFF PASS on both, 30 checks passed
(rebuilt, levels, faults and record not applicable), in 52 and 55 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - base ECO 2 (030d)
     - final ECO 2 (030e)
   * - setup at slow, func / scan shift
     - +0.242 / +2.784 ns
     - +0.046 / +2.622 ns
   * - hold at fast
     - +0.038 ns
     - +0.073 ns
   * - power, workload run
     - 30.62 mW
     - 40.44 mW
   * - static IR drop
     - 0.135% (1.62 mV)
     - 0.158% (1.90 mV)
   * - coverage, lines and branches
     - 100%, 99.26%
     - 100%, 99.29%
   * - mutants, all and control
     - 93.3%, 85%
     - 86.7%, 85% (mutant 18 proved)
   * - bench: capture, restore, verify cycles
     - 261, 263, none
     - 261, 263, 264
   * - samples per 1000 cycles, late rollback lost, injections after cancel
     - 280, 0, 0
     - 259, 0, 0

Final ECO 2 keeps the survivors of final-lp (16, 22, 23, 29, 93, 100, 105),
each a fault that no port sequence shows with two decoders. The own checks
(``make own-checks``) passed on both: layout checks (utilization without
spares 46.5% and 47.4%, 81 and 83 islands with 1,215 and 1,245 spare cells,
register skew of ``clk`` at slow 0.162 and 0.204 ns), scan, four-state
reset, reset voter, decoders and the four-state ring enable check, and on
final ECO 2 ``make mutant-proof`` (PROOF EQUIVALENT in 73 s). On final
ECO 2 the ring enable check first failed four of its cases with ``FILL_LEVEL
reads 000000b0, expected 000000f2``: the check took the base revision's
reset value for every netlist. It now takes the value for the revision
that ``ID`` names (commit ``55973af``) and passes there; it still fails on
the ECO 1 netlists of base-lp and final-lp. ``make compare-revisions``
passed for all eleven revisions against the base, and ``make views``
ended in VIEWS CHECK PASS on both ECO 2 revisions.

030f: each fault on the ECO 1 RTL
---------------------------------

The ECO 2 bench was built on the base ECO 1 RTL
(``tb/run.sh --rtl`` on the sources of ``base-eco1``) and each new run
started with ``+revision=base-eco1`` and with ``+any_id``. Each fails on
its fault and passes on the ECO 2 RTL:

.. list-table::
   :header-rows: 1

   * - run
     - first error on the ECO 1 RTL
   * - ``+test=overflow``
     - ``513th sample at U+0, upset from idle: acc_restore_error is 0 at beat 0``, then ``STATUS is 00000049, rollback_failed 0 fail_marked 0``
   * - ``+test=resetframes``
     - ``ring frame 910100000002 taken at ring edge 1 after rst_n fell got response 0``
   * - ``+test=statusreset``
     - ``COUNT_TAG reads 000000d6 at ring edge 3 after the ring reset's release, neither 0 nor fresh``

A zero-delay simulation switches every enable at once, so ``resetframes``
shows on the ECO 1 RTL only that it stops answering at once. The partly
written register shows in four states: ``tests/ring_enable/`` runs the
synthesized netlist with ``rst_n`` unknown around the ``ring_clk`` edge of
a write. On the ECO 1 netlist of base-lp (``make ring-enable-fault``) the
four cases with the write at that edge fail, for example::

    write sampled at 1183.1 ns forwarded as 1X10300000100, response x
    FAIL FILL_LEVEL reads 00000XxX, with unknown bits
    FAIL 6 ring register flops unknown
    RING ENABLE CHECK FAIL (6 s)

and all six cases pass on the base ECO 2 netlist (``make ring-enable``).
The first version of the fault target took any failing exit as the fault
seen, and passed when the check could not start (its script had lost its
execute bit in the patch); it now needs the check's own verdict and the
unknown flops.

On both ECO 2 revisions the frames at the last ring edge before ``rst_n``
falls and at edges 1 and 2 after it were answered, and those at edges 3
and 4 got response 0, at all five positions of the fall within the ring
period. The status figures below held for seeds 1 to 24 (ring phases 2.9
to 38.0 ns) and at ``clk`` periods of 6.667, 10 and 12.5 ns as well.

The status run measured, for ten ring resets of 25 to 40 ``ring_clk``
periods with ``COUNT_TAG`` read at every edge, the first answer at ring
edge 3 after the release and the first fresh read at ring edge 12 (11.5
periods at the bench's phase of 32.9 ns), the reads before it 0. The
interface states 12 periods.

030g: base-lp rebuilt at 7 threads
----------------------------------

All ten older layouts were built again in this session (the 1.0, ECO 1 and
spare revisions at ``THREADS=4``, the grades and the low-power revisions at
``THREADS=7``, where run 028 had built the latter at 4). Base-lp's full
sign-off (``signoff run signoff/elgafar_cre_base_lp.toml -j 5``) gave
SIGNOFF PASS, 31 checks, record 22 of 22, in 53 minutes. The others were
not signed off again.

030h: mutant 18 with signoff 1.6d
---------------------------------

The 'tool:' row of the final revisions' mutant bar was tried again with
signoff 1.6d: ``--only mutants -j 4`` on final-lp, at a load of about 5,
proved mutant 18 (``equivalent``) and passed, 434 s. Its proof still runs
as ``prlimit --cpu=20`` (``mutants/proofs/proof18.log.cmd``), so the row
stays. Final ECO 2's record run proved it too.

030j and 030k: sign-off with --release
--------------------------------------

``signoff run signoff/elgafar_cre_base_eco2.toml --release -j 6`` and the
same for final ECO 2, side by side at commit ``55973af`` (the RTL and bench
of the record runs): SIGNOFF PASS on both, 31 checks passed, the record
check 22 of 22 (base) and 23 of 23 (final), in 34 and 38 minutes. Final
ECO 2's mutant check proved mutant 18 again (86.7% and 85%); sign-off noted
that nothing failed under the 'tool:' row.

030i: CI
--------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit ``746a390``,
beside the two record sign-offs: passed in 970 s, and on a clean clone of
commit ``b4199a7`` alone in 640 s. It now also runs the bench of both ECO 2
revisions and both ring enable targets.

Not done
--------

``make signoff`` over the twelve configurations was not run from a clean
checkout. No ECO 2 layout of the 150 MHz grade exists, so the grade is not
offered for a new chip.
