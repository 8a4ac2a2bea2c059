029: Release 3.0, release sign-off and make signoff over ten configurations
============================================================================

Run 028 signed off base-lp and final-lp with ``--record`` and left three
things open: ``--release`` on both, ``make signoff`` over all ten
configurations, and what holds ``make signoff``. This run settles the
first on base-lp, finds what holds final-lp's release sign-off and ``make
signoff``, and starts ``make signoff`` over ten from a clean checkout.

029a: base-lp with --release
----------------------------

``signoff run signoff/elgafar_cre_base_lp.toml --release -j 7`` at commit
``ad425df`` (layouts of run 028, flow of commit ``16a8c15``), 22:13 to
22:40, beside 029b: SIGNOFF PASS, 31 checks passed (rebuilt, levels and
faults not applicable), record check 22 of 22. Mutants 90% of the all draw
(27 of 30, bar 85%) and 85% of the control draw (17 of 20, bar 70%). Run
028b caught 28 of 30 (93.3%): there 7 drawn mutants were proved equivalent
and redrawn, here 5, the proofs having the same fixed limit as in 029b. Setup +0.200 ns at slow, hold +0.069 ns at fast,
power 30.81 mW, as in run 028b.

029b: what holds mutant 18's proof
----------------------------------

Sign-off replaces a drawn mutant that a proof shows to change no output.
The final revisions' runs catch 25 of their 30 drawn mutants, and the bar
of 85% needs 26: they pass only when mutant 18
(``u_seq.u_copy1.u_reset_sync.rst_out_n`` stuck at 1, masked by the vote of
the three sequencer copies) is proved and replaced. Each proof runs as
``prlimit --cpu=20`` around the proof engine (its ``.log.cmd`` in
``mutants/proofs/``), at ``patience = 3`` and at 8 alike (run 028). When
the proof finishes, its log shows the network reduced to no registers by
signal correspondence and the rest proved at once; when it runs out, the
log stays empty and the mutant counts as a survivor.

Sign-off's own model of mutant 18, saved from a mutants-only run of
final-lp (``--only mutants -j 4`` beside 029a, 22:13 to 22:24, mutant 18
proved there in 20 s and the all draw at 86.7%), took this CPU time with
no limit:

.. list-table::
   :header-rows: 1

   * - machine
     - CPU time of the proof
   * - two sign-offs running (load 11), 22:19
     - 25.7 s
   * - idle, 22:57, two runs
     - 16.2 s and 13.4 s

So a limit of 20 s decides it by the machine's load. ``signoff help``
says that patience multiplies every tool's time-out, and that a proof
undecided after about a minute makes a survivor; the proofs get neither.

029c: final-lp with --release, alone with 5 cores
-------------------------------------------------

``signoff run signoff/elgafar_cre_final_lp.toml --release -j 5`` at
``ad425df``, alone on the machine from 22:58 to 23:43 (the own proof of
029d ran beside it until 23:15, before the mutant check's proofs began):
SIGNOFF FAIL, failed only the mutants (83.3%, 25 of 30; mutant 18's proof
log empty at 23:34, the mutant a survivor), 30 checks passed, record check
23 of 23. This is the third release run of a final revision to lose the
proof with nothing but itself on the machine (runs 028c's first attempt,
028d and this one).

029d: a 'tool:' row and an own proof in its place
-------------------------------------------------

Since the command's proof limit, not the design or the bench, decides the
final revisions' verdict, commit ``cafeeae`` lists the item in
``tb/pending`` as ``elgafar_cre-final*:mutants:all`` with a reason that
starts with 'tool:', and adds the smallest own check that stands in for
it: ``make mutant-proof`` (``proof/``). It writes a copy of the revision's
RTL in which the one instance's output is stuck at 1 (the modules on the
path are copied, so the other sequencer copies and the ring's
synchronizer keep their logic), builds a miter of the two with every clock
an input of its own and every asynchronous reset kept, the SRAM macros and
clock gate cells cut out (their inputs compared, their outputs shared),
and proves it from a start of zeros by signal correspondence, bounded
search and induction, with a CPU limit of 30 minutes. A time-out, a crash
or an unread log ends in PROOF UNDECIDED, which fails.

* ``make mutant-proof REV=final-lp``: PROOF EQUIVALENT after 216 s
  (23:09 to 23:15).
* ``make mutant-proof-fault``: the same proof on
  ``u_ring_reset_sync.rst_out_n`` stuck at 1, which lets ``ring_out_valid``
  follow ``ring_in_valid`` while the ring domain should be held in reset,
  ends in PROOF DIFFERENT (output asserted in the second frame, 26 s). CI
  runs it.

Two faults of a first version of the check were seen on such bad inputs
before it landed: a miter that ignored unknown values on the reference
side proved even a stuck top-level output equivalent, and a stuck-at made
by reconnecting a wire of the flattened netlist left the wire's other names
driven, so a stuck ring reset was proved equivalent. The check as landed
mutates the RTL itself, compares every output bit, and reports both faults
above as PROOF DIFFERENT.

With the row, a final revision whose proof runs out ends in SIGNOFF OPEN,
and one whose proof finishes in SIGNOFF PASS. ``--release`` fails on any
open item, so final-lp's release sign-off stays FAIL for as long as the
proof runs out.

029e: make signoff over ten configurations
------------------------------------------

The same commit signs off the ten revisions in three lanes of five cores
(``SIGNOFF_JOBS``, ``SIGNOFF_CORES``), the final revisions first, each
followed by its own checks, and ends in MAKE SIGNOFF PASS only when every
revision passes, in MAKE SIGNOFF OPEN when some end in SIGNOFF OPEN with
their own checks passing and none fails.

A clean checkout of ``cafeeae`` with the shared build folder ran ``make
signoff`` from 23:45:59. Commit ``16a8c15`` had changed inputs of every
revision's stamps (the flow's make include and scripts whose openings were
cut to titles), so the eight layouts of releases 1.0 to 2.1 were built
again from synthesis, as make does from committed files: 43 minutes at the
default 8 threads, to 00:29. Compared without their headers with those of
run 027, the DEFs of base, final, both ECO 1 and both spare revisions are
equal, and so is the synthesized base netlist. Base 150 and final 150 have
the same cells and placement, and differ in the wires of 2 and 44 nets
around those that their slew ECO routed again: run 027 built them with
``THREADS=7``, this run with the default 8, and the router's repair of a
routed database follows the thread count. They were not signed off again
in this run. The low-power layouts were up to date.

The checkout stood outside the folder that holds the locked files, so
every sign-off of this run reports the lock as not applicable; CI and
run 029c compare it. That is a fault of this run, not of the design.

.. list-table:: Lanes from 00:29, three of five cores
   :header-rows: 1

   * - revision
     - sign-off
     - mutants, all / control
     - setup slow / hold fast
     - record check
     - own checks (``make mutant-proof``)
     - make signoff
   * - final (1.0), 00:29 to 01:45
     - SIGNOFF OPEN, 29 passed, open: mutants
     - 83.3% / 85% (mutant 18's proof ran out)
     - +0.232 / +0.074 ns
     - pass
     - pass (PROOF EQUIVALENT, 86 s)
     - OPEN
   * - final ECO 1, 00:29 to 01:48
     - SIGNOFF OPEN, 29 passed, open: mutants
     - 83.3% / 85% (mutant 18's proof ran out)
     - +0.233 / +0.074 ns
     - pass
     - pass (PROOF EQUIVALENT, 245 s)
     - OPEN
   * - final spare, 00:29 to 01:44
     - SIGNOFF OPEN, 29 passed, open: mutants
     - 83.3% / 85% (mutant 18's proof ran out)
     - +0.235 / +0.077 ns
     - pass
     - pass (PROOF EQUIVALENT, 261 s)
     - OPEN

Each sign-off took 75 to 79 minutes in its lane and its own checks 8 to
10 more, against 45 minutes for final-lp alone with 5 cores (029c) and 31
minutes for a final revision alone with all cores (run 027b). Three lanes
thus sign off a revision every 26 to 29 minutes, hardly faster than one at
a time with all cores. Ten revisions in three lanes take four rounds,
about five and a half hours on top of the 43 minutes of building, and one
at a time about as long: the sign-off's own work, not the order, sets the
time. That does not fit in a session with time left to record and land the
result. The run was stopped at 01:59, when the second round
(final 150, final-lp, base) had just begun, so that final-lp could be
signed off with ``--release`` on an idle machine (029f). ``make signoff``
over all ten configurations has therefore still not run to its end.

029f: final-lp with --release, alone with 2 cores
-------------------------------------------------

``signoff run signoff/elgafar_cre_final_lp.toml --release -j 2`` at
``413953c``, alone on the machine from 01:59:52. With 2 cores the checks
before the mutants took longer than the time left: after 46 minutes
lock, size, structure, equivalence, crossings, design, frozen, RTL, LVS and
routing had passed and the mutant check had not begun its runs. The run
was stopped at 02:45, before any verdict, to leave time to record and land
this run. Final-lp has no ``--release`` pass yet.
