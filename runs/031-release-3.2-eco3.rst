031: Release 3.2, ECO 3
=======================

A defect of the control-image handshake was found in every delivered
revision, ECO 2 included (design review row H1). After a core reset the
core can reload a control image that the ring took before a write answered
at the last ``ring_clk`` edge before ``rst_n`` falls or at the first two
edges after it. ECO 3 repairs it in new revisions, base ECO 3 and final
ECO 3, laid out anew by the flow of the ECO 2 revisions. This run records
the repair, the tests that show the defect on the ECO 2 RTL, the layouts
and their sign-off.

Fault and repair
----------------

The ring side loads ``u_cdc.control_holding`` only while request and
acknowledge are both low and then holds ``control_request`` until the
acknowledge comes. A core reset clears the core's acknowledge, but neither
the ring's request nor the holding register. An image taken before the
write stays in flight across the reset, and after the release the core's
``accept`` takes it as its reload (``loaded <= loaded | accept``), so
``acc_cap_ready`` follows its older ``capture_enable`` for one transfer,
about six ``ring_clk`` periods. Commands in that image, or waiting in the
ring's ``pending``, take effect once the core is out of reset.

The repair stays on the ring side. A ``ring_clk`` flop behind the
core-ready synchronizer shows its fall (``core_reset_seen``), which comes
at the third or fourth ring edge after ``rst_n`` falls, while the core is
still in reset (the reset's minimum of 160 ns, four ring periods). From
that edge no frame is answered until the reload is done. At that edge an
open control request is withdrawn, so the next image is taken at that edge
or later and holds every answered write, and the waiting commands and
those of the image taken at that edge are dropped. The core side is
unchanged. A core that skipped its first image after a reset would also
give the right ``acc_cap_ready``, but it lengthens the reload by a
transfer, past the 16 ``ring_clk`` periods of the interface.

The rule for commands had been open: the interface said both that the
reload "neither arms nor cancels" an injection and that a write answered
after the fall "reaches the core with the reload". Applying such a command
after the release cannot be done exactly, because the ring cannot tell a
command that reached the core just before the fall from one that did not,
and the first would be applied twice. Dropping them keeps one rule in every
handshake phase, and the interface now states it in the ``rst_n`` row of
section Resets: a command answered but not at the core when ``rst_n`` falls,
or answered after the fall, is dropped, and the reload carries none. The
``ID`` is ``0x4352_0301`` (base) and ``0x4352_0302`` (final). The new flop
is in the ring domain and its inputs are ring flops, so the constraints and
sign-off crossings of ECO 2 apply unchanged.

031a: layouts
-------------

``make gds REV=base-eco3 THREADS=7`` and the same for final ECO 3, side by
side, each in about ten minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - base ECO 3
     - final ECO 3
     - base ECO 2 (run 030)
     - final ECO 2 (run 030)
   * - overflow before detailed routing
     - 2 tracks
     - 15 tracks
     - 33 tracks
     - 10 tracks
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - cells in the final DEF, fill, decap and taps aside
     - 28,482
     - 28,519
     - 27,918
     - 28,618
   * - setup at slow (sign-off), as routed
     - -0.286 ns
     - +0.047 ns
     - +0.242 ns
     - +0.046 ns

The flow's own timing at the end gave +0.13 ns on base ECO 3, 0.42 ns more
than sign-off. Base ECO 3 missed on 11 endpoints of the restore decoder
(2.47 ns in all), the worst ``u_restore.data_epoch[3]`` to
``u_restore.g_decoder[0].u_decoder.syn_cube_terms[25]``: single-drive gates
on long wires, among them an ``a22oi_1`` on 62 fF (0.91 ns) and an
``inv_1`` on 82 fF (0.81 ns)::

     1   61.8408    0.8392    0.9067    4.9080 ^ _19806_/Y (sg13g2_a22oi_1)
     2   81.9040    0.5803    0.8101    5.7181 v _19807_/Y (sg13g2_inv_1)
                                       -0.2864   slack (VIOLATED)

031b: setup repair in the ECO on the routed database
----------------------------------------------------

The ECO stage on the routed database already found slew drivers with
sign-off's extraction (nominal rules, capacitance 12% up at slow) and
upsized them. For the ECO 3 revisions it also lists, with the same
extraction, every stage of 0.25 ns or more on the paths below 0.05 ns of
setup slack (``flow/eco_setup_find.tcl``, ``ECO_SETUP_MARGIN``), and
upsizes them two steps. The first version only upsized: base ECO 3 went to
+0.017 ns at sign-off, with the rest on an ``inject_armed`` path through a
``nand2_2`` on 236 fF (1.00 ns) and ``xnor2_1`` gates on 79 fF, which the
library offers in no larger size. A stage of 0.5 ns or more without a
larger size now gets a ``buf_4`` on its net, in the nearest free run of
spacer cells. After the first version the finder's worst slack equalled
sign-off's to 0.1 ps (+0.0173 ns); after the second it reads +0.074 ns on a
port path that the flow's constraints time tighter than sign-off's port
budgets, against sign-off's +0.117 ns.

.. list-table::
   :header-rows: 1

   * - setup at slow, sign-off
     - base ECO 3
     - final ECO 3
   * - as routed
     - -0.286 ns (11 endpoints)
     - +0.047 ns
   * - upsizing only
     - +0.017 ns
     - +0.235 ns
   * - upsizing and buffers
     - +0.117 ns (16 upsized, 12 buffered, 18 left)
     - +0.361 ns (5 upsized, 4 buffered, 3 left)

Hold stayed at +0.044 and +0.040 ns at fast. The moved cells went up to
64 um and the buffers up to 86 um from their drivers, and the router routed
46 and 16 nets again with no violation. The final revision's ECO also took
two port paths that the flow's constraints time tighter than sign-off's
port budgets. The base ECO 2 layout built again on the changed scripts,
with the setup repair off, gave the DEF of run 030 bit for bit.

031c and 031d: sign-off with --record
-------------------------------------

``signoff run signoff/elgafar_cre_base_eco3.toml --record -j 6`` and the
same for final ECO 3, side by side: SIGNOFF PASS on both, 30 checks passed
(rebuilt, levels, faults and record not applicable), in about 41 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - base ECO 3
     - final ECO 3
   * - setup at slow, func and scan_capture
     - +0.117 ns
     - +0.361 ns
   * - hold at fast
     - +0.044 ns
     - +0.040 ns
   * - power, workload run
     - 30.63 mW
     - 40.49 mW
   * - static drop, VDD
     - 0.136% (1.63 mV)
     - 0.166% (2.00 mV)
   * - coverage, lines and branches
     - 100%, 99.3% (270 of 272)
     - 100%, 99.3% (280 of 282)
   * - mutants, all and control
     - 93.3% (28 of 30), 85% (17 of 20)
     - 86.7% (26 of 30), 80% (16 of 20)
   * - capture, restore, verify cycles
     - 261, 263, none
     - 261, 263, 264
   * - ``reload_ready_cycles``
     - 8
     - 8

Final ECO 3 proved mutant 18 and keeps the survivors of final ECO 2 (16,
22, 23, 93, 100, 105, and the stuck-at of ``u_status.failed_store`` that
was drawn as 29 there and as 30 here), and in the control draw also 109
(``u_index.e1_enable`` never reset), which final ECO 2's draw set aside by
rule. With ``e1_write`` reset, that mutant only reads the index macro
during reset, and the read pipeline's valid flags are reset, so no port
sequence shows it. The bench runs of the reload cases took these lines
from the reset run::

    [reloadimage] cases: 3 to 2 at the edge before the fall 12 (0 failed), ... 2 to 3 at edge 2 12 (0 failed);
        acc_cap_ready up at most 8 edges (1.49 ring_clk periods) after the release
    [reloadimage] CONTROL 2 to 3 at ring edge 1 after rst_n falls (...): first answer at ring edge 13 after the release

The own checks (``make own-checks``) passed on both: layout checks
(utilization without spares 46.4% and 47.4%, 89 and 86 islands with 1,335
and 1,290 spare cells, register skew of ``clk`` at slow 0.201 and 0.198 ns),
scan, four-state reset, reset voter, decoders and the four-state ring
enable check, and on final ECO 3 ``make mutant-proof`` (PROOF EQUIVALENT
in 22 s). ``make compare-revisions`` passed for both against the base, and
``make views`` ended in VIEWS CHECK PASS on both.

031e: the defect on the ECO 2 RTL
---------------------------------

The ECO 3 bench was built on the base ECO 2 RTL (``tb/run.sh --rtl`` on
the sources of ``base-eco2``) and the two chained lines run with
``+any_id``; the same was done on the final ECO 2 RTL. Both new runs fail
on both revisions and pass on the ECO 3 RTL:

.. list-table::
   :header-rows: 1

   * - run on the ECO 2 RTL
     - cases that fail, base and final
   * - ``reloadimage``, ``CONTROL`` 3 to 2
     - 2 of 12 at the edge before the fall, 4 of 12 at edge 1, 6 of 12 at
       edge 2; every case that writes 2 to 3 passes
   * - ``reloadcommand``
     - all 12 arms injected; the clear at each of the three edges; the abort
       at edge 2 (base) and at edges 1 and 2 (final); the cancels pass

The first error on base ECO 2::

    ERROR edge 16105 (120791.2 ns): CONTROL 3 to 2 at the last ring edge before rst_n
      falls (transfer phase 0, fall 2.5 ns after the ring edge, low 207.5 ns):
      acc_cap_ready 1 at 33 edges, from edge 8 to 40 after the release

A case fails whenever the ring loaded an image (edge 0 of a transfer)
between the edge before the fall and the write, both included. On the
ECO 2 RTL ``acc_cap_ready`` rose as late as 41 and 42 edges (7.6 and 7.9
``ring_clk`` periods) after the release in the cases that enable capture,
against 8 edges on the ECO 3 RTL, where the first frame after the release
was answered at ring edge 12 to 14. Both runs were also run on the ECO 3
RTL at seeds 1, 2, 8, 13, 21, 30 and 37 and ``clk`` periods of 6.667 to
13.3 ns, and pass there (*Top-level testbench*, section ECO 3 runs).

031f and 031g: sign-off with --release
--------------------------------------

``signoff run signoff/elgafar_cre_base_eco3.toml --release -j 6`` and the
same for final ECO 3, side by side after the record runs, on the same RTL,
bench and layouts: SIGNOFF PASS on both, 31 checks passed, the record check
23 of 23 (base) and 24 of 24 (final), in about 37 minutes. Final ECO 3's
mutant check proved mutant 18 again (86.7% and 80%), and sign-off noted
that nothing failed under the 'tool:' row. Its proofs still run under
``prlimit --cpu=20``, so the row stays.

After these runs the bench guide and two comments of
``tb/eco3_runs.svh`` changed, with no change to the code.
``signoff run ... --only bench`` passed again on both with the patches as
committed (16 of 16 items).

031h: CI
--------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit ``af8086a``
passed in 626 s, with a two-core bench build beside it. It now also runs
the lock, design and bench of both ECO 3 revisions.

Not done
--------

``make signoff`` over the fourteen configurations was not run from a clean
checkout. No ECO 3 layout of the 150 MHz grade exists, so the grade is not
offered for a new chip.
