027: Release 2.1, make signoff over all eight configurations
=============================================================

Run 026 ended in MAKE SIGNOFF FAIL: final ECO 1 and final spare failed
only their mutant check (83.3% of the all draw, bar 85%), because the
equivalence proof of mutant 18 (``u_seq.u_copy1.u_reset_sync.rst_out_n``
stuck at 1, masked by the sequencer's vote) gave no answer within
sign-off's budget while two sign-offs shared the machine. The final
revisions catch 25 of the 30 drawn mutants by their runs; with mutant 18
proved equivalent and replaced they reach 26 of 30 (86.7%), without it
25 (83.3%). The control draw stands at 17 of 20 (85%, bar 70%) on every
revision, two of its mutants (92 and 107) replaced by proof.
Sign-off's budget, the mutants and the benches stay as they are.

A clean checkout (build folder outside it) of commit
``4e2e25c`` built all eight layouts with make's layout targets, the same
that ``make signoff`` runs first (``make gds``, ``eco1``, ``spare`` at
``THREADS=7``, at the lowest priority while CI was timed beside it, from
12:08 to 12:32). Seven DEFs equal those of run 026 (compared without their
headers); final spare differs in the wires of one net, as the spare stage's
router did once before (run 021), and its record check holds.

027a: two lanes, the base lane at the lowest priority
------------------------------------------------------

``make signoff SIGNOFF_JOBS=2 THREADS=7`` at ``4e2e25c`` found the
layouts up to date and signed off the final revisions in one lane and the
base revisions in another under ``nice -n 19``. Final 1.0's mutant check
failed as in run 026: mutant 18's proof log stayed empty (started 12:49:08)
and the mutant counted as a survivor, 25 of 30, 83.3%. An unintended start
of the same two lanes in the working tree at 11:37 (a make dry run, which
still runs the recipe lines that call make; stopped at 12:07) had proved
it in 24 s; so a niced sign-off beside it does not make the proof safe. The run was
stopped at 12:57, before any verdict.

027b: the final revisions alone, then the base revisions two at a time
------------------------------------------------------------------------

Commit ``68a8b3b`` changes ``make signoff``: the revisions in
``SIGNOFF_ALONE`` (the four final revisions) are signed off first, one at a
time with nothing else on the machine; then the four base revisions two at
a time, while the final revisions' own checks run at the lowest priority.
The same checkout, brought up to ``68a8b3b`` (no layout input changed, no
stage was redone), ran ``make signoff SIGNOFF_JOBS=2 THREADS=7`` from
12:57:34.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off (``build/signoff/full-REV``)
     - mutants, all / control (bar 85% / 70%)
     - setup slow / hold fast
     - record check
     - own checks
     - make signoff
   * - final (1.0), alone, 12:57 to 13:31
     - SIGNOFF PASS, 31 passed
     - 86.7% / 85%
     - +0.232 / +0.074 ns
     - pass
     - pass
     - PASS
   * - final ECO 1, alone, 13:31 to 14:02
     - SIGNOFF PASS, 31 passed
     - 86.7% / 85%
     - +0.233 / +0.074 ns
     - pass
     - pass
     - PASS
   * - final spare, alone, 14:02 to 14:33
     - SIGNOFF PASS, 31 passed
     - 86.7% / 85%
     - +0.235 / +0.077 ns
     - pass
     - pass
     - PASS
   * - final 150, alone, 14:34 to 15:05
     - SIGNOFF PASS, 31 passed
     - 86.7% / 85%
     - +0.293 / +0.064 ns
     - pass (23 of 23)
     - pass, ``make grade-patch-check`` included (ended 16:12)
     - PASS
   * - base (1.0), beside base ECO 1, 15:05 to 15:45
     - SIGNOFF PASS, 30 passed
     - 93.3% / 85%
     - +0.575 / +0.059 ns
     - pass
     - pass
     - PASS
   * - base ECO 1, beside base, 15:05 to 15:45
     - SIGNOFF PASS, 31 passed
     - 93.3% / 85%
     - +0.567 / +0.059 ns
     - pass
     - pass
     - PASS
   * - base spare, beside base 150, 15:48 to 16:26
     - SIGNOFF PASS, 31 passed
     - 90.0% / 85% (mutant 18 undecided, a survivor)
     - +0.546 / +0.060 ns
     - pass
     - pass
     - PASS
   * - base 150, beside base spare, 15:48 to 16:26
     - SIGNOFF PASS, 31 passed
     - 93.3% / 85%
     - +0.510 / +0.065 ns
     - pass (22 of 22)
     - pass, ``make grade-patch-check`` included (ended 16:41)
     - PASS

``make compare-revisions``: die, 476 pins and the keep-out of all seven
other revisions the same as the base's, the keep-out empty. The run ended
at 16:41 with::

    MAKE SIGNOFF PASS (base final base-eco1 final-eco1 base-spare final-spare base-150 final-150)

The final revisions' sign-offs took 34, 31, 31 and 32 minutes alone, the
two base pairs 40 and 38 minutes, the whole run 3 hours 44 minutes on
built layouts. Mutant 18 was proved equivalent on each final revision
(26 of 30 caught, 86.7%). On base spare, signed off beside base 150, the
same proof got no answer again and the mutant counted as a survivor: 27
of 30 caught, 90%, against 28 of 30 (93.3%) on the other base revisions. The control
draw stood at 85% (17 of 20, bar 70%) on all eight, with mutants 92 and
107 proved equivalent each time. Survivors, by number (93, 100 and 105 in the control draw):
base revisions 16, 22, 93, 100, 105 (and 18 on base spare); final
revisions 16, 22, 23, 29, 93, 100, 105; run 025 and the README's status
give each one's reason for the grades, and the same faults survive at
133 MHz.

All figures and record checks equal those recorded in ``runs/signoff.csv``
(the record check passed on all eight). The own-target row
``make-signoff-parallel-mutant-proof`` leaves ``tb/pending``, since
nothing fails under it now; the dependence of the final revisions' mutant
bar on one proof is stated in the README's status instead.

CI
--

A clean checkout of ``4e2e25c`` ran ``.ci/run`` with an empty ``HOME``
from 12:08, one check after another as in release 2.1: 1,684 s, passing,
with the layout builds above running at the lowest priority beside it for
its first 24 minutes. Release 2.1's landed CI had taken 1,421 s, over the
20-minute target. Most of its checks wait on one compiler or simulator
process (the load stayed near 2 to 3 without the builds): the bench check
took 126 s on base, 280 s on final, 125 s on base ECO 1, 290 s on final
ECO 1, 159 s on base 150 and 294 s on final 150, the base's coverage and
mutants about 60 s more, the flows through placement 151 s (final 150)
and 117 s (base). Commit ``68a8b3b`` writes the derived revisions'
sources first and then runs the checks five at a time, longest first.
A clean checkout of ``68a8b3b`` ran ``.ci/run`` with an empty ``HOME``
and nothing else on the machine after run 027b ended: 500 s, passing
(flow through placement of the base done at 115 s and of final 150 at
210 s, the last bench check, base ECO 1's, at 500 s).
