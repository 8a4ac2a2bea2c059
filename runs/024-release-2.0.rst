024: Release 2.0 from a clean checkout
======================================

A clean checkout of commit ``6a66896`` (``/work/rc20``, build folder
outside it) ran ``make signoff SIGNOFF_JOBS=2 THREADS=6``: all eight
revisions built to GDS (1.0, the functional ECO of 1.1, the spare stage of
1.2, then both grades through the whole flow), sign-off on each with its own
verdict, the own layout and simulation checks, ``make grade-bench`` on each
grade, and the comparison of pins and keep-out with the base. It took about
108 minutes with other runs sharing the machine. The grades' DEFs are the
same as those of run 023m.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - own layout checks
     - simulation checks
     - make signoff
   * - base, final (1.0)
     - SIGNOFF PASS (30 and 31 passed)
     - pass
     - pass
     - PASS
   * - base ECO 1, final ECO 1 (1.1)
     - SIGNOFF PASS (31 passed)
     - pass
     - pass
     - PASS
   * - base spare, final spare (1.2)
     - SIGNOFF PASS (31 passed)
     - pass
     - pass
     - PASS
   * - base 150
     - SIGNOFF OPEN (26 passed; bench, coverage, mutants, gatesim, goals open on ``tb/pending``)
     - pass
     - pass; grade bench pass
     - PASS
   * - final 150
     - SIGNOFF OPEN (the same)
     - fail: register skew of ``clk`` at slow 0.441 ns, limit 0.3 ns
     - pass; grade bench pass
     - FAIL

``make compare-revisions``: die, 476 pins and the keep-out are the same in
the base and each of the seven others. The record check passed on every
configuration, so the six released layouts rebuilt to their recorded
figures and the grades to run 023m's. Overall: ``MAKE SIGNOFF FAIL``, on
final 150's own clock check alone.

``signoff run ... --release`` on both grades, in the development checkout
on the same layouts (``build/signoff/release-base-150`` and
``release-final-150``): SIGNOFF FAIL, 26 checks passed (record 22 of 22),
and bench, coverage, mutants, gatesim and goals failed on the cancel run,
since a release allows no open item.

A clean checkout of the same commit ran ``.ci/run`` with an empty ``HOME``
in 958 s, while the run above shared the machine: CI passed.
