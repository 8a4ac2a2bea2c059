026: Release 2.1 from a clean checkout
======================================

A clean checkout of commit ``58368d4`` (build folder outside it) ran
``make signoff SIGNOFF_JOBS=2 THREADS=7`` from 07:14: all eight revisions built to GDS
(1.0, the functional ECO of 1.1, the spare stage of 1.2, then both grades
through the whole flow), sign-off on each with its own verdict, the own
layout and simulation checks, ``make grade-patch-check`` on each grade, and
the comparison of pins and keep-out with the base. The builds took 30
minutes, the sign-offs of the first six configurations three pairs of
about 40 minutes each, and the grades' from 09:55. Both grades' DEFs are the same as those of run
025c (compared without their headers), with 5 and 27 tracks of global-route
overflow before detailed routing as there.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - record check
     - own layout and simulation checks
     - make signoff
   * - base, final (1.0)
     - SIGNOFF PASS (30 and 31 passed)
     - pass
     - pass
     - PASS
   * - base ECO 1 (1.1)
     - SIGNOFF PASS (31 passed)
     - pass
     - pass
     - PASS
   * - final ECO 1 (1.1)
     - SIGNOFF FAIL (30 passed; mutants 83.3%, bar 85%)
     - pass
     - pass
     - FAIL
   * - base spare (1.2)
     - SIGNOFF PASS (31 passed)
     - pass
     - pass
     - PASS
   * - final spare (1.2)
     - SIGNOFF FAIL (30 passed; mutants 83.3%, bar 85%)
     - pass
     - pass
     - FAIL
   * - base 150
     - SIGNOFF PASS (31 passed)
     - pass (22 of 22)
     - pass; ``make grade-patch-check`` pass (five of five items)
     - PASS
   * - final 150
     - SIGNOFF PASS (31 passed)
     - pass (23 of 23)
     - layout and simulation checks pass; ``make grade-patch-check`` still compiling its benches at 11:07, when this record was written (it passed on the same patch in run 025)
     - not finished

Both failures are one mutant. In the all draw of the final RTL, mutant 18
(``u_seq.u_copy1.u_reset_sync.rst_out_n`` stuck at 1) changes nothing at
the ports, because the sequencer's three copies vote; sign-off proves that
and replaces it, when its proof ends. Here its proof log stayed empty and
the mutant counted as a survivor: 25 of 30 caught, 83.3%. Final ECO 1's
proof ran at 08:45, while the CI run below and final 1.0's sign-off shared
the machine; final spare's with base spare's sign-off beside it. Final 1.0
and final 150, with the same mutant, passed in this run (86.7%), final ECO
1's mutant check passed alone earlier the same day (run 025, mutant 18
proved equivalent), and run 024 passed all eight at ``SIGNOFF_JOBS=2``.
The overall result is MAKE SIGNOFF FAIL, and it stands as the own row
``make-signoff-parallel-mutant-proof`` in ``tb/pending``. Sign-off's
budget is its own, and the mutant and the bench are not changed for it.

The run had not reached ``make compare-revisions`` when this record was
written, and the session's stop ended it; sign-off's frozen check (pins,
pin order, outline against release 1.2) passed on both grades in it. Its
overall result could only have been MAKE SIGNOFF FAIL, on the two mutant
checks above.


Clean checkouts of commits ``58368d4`` and ``8519ae1`` ran ``.ci/run``
with an empty ``HOME`` while this run used the machine: both passed, in
2,008 s (during the builds) and 2,250 s (during the sign-offs, with a CI
build folder made afresh). CI was not timed alone in this session; release
2.0's took 804 s alone, and release 2.1 adds to it only the grades' cancel
runs, which now run to the end (about 2 s each).
