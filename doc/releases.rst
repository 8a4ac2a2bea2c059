Elgafar-CRE releases
====================

Elgafar-CRE is delivered in releases. Each release is a set of revisions of
the one flat block ``elgafar_cre``, and every revision keeps the outline of
1656.48 x 1277.64 um, the pins, the pin order and the keep-out of the base.
This guide gives each release with its figures, the run record that
measured them and the commit they were measured at, newest first. Base
ECO 3 and final ECO 3 of release 3.2, at 133 MHz, are the revisions offered
for a new chip. Every earlier revision lacks the reload repair of ECO 3 and
stays buildable and signed off for chips that already carry it: base ECO 2
and final ECO 2 of release 3.1, base-lp and final-lp of release 3.0, base
150 and final 150 of release 2.1, which has no ECO 2 or ECO 3 layout, and
base spare and final spare of release 1.2.

.. list-table::
   :header-rows: 1

   * - release
     - revisions
     - clock
     - figures from
     - signed off from a clean checkout
   * - 3.2
     - base ECO 3, final ECO 3
     - 133 MHz
     - run 031c (base ECO 3) and run 031d (final ECO 3), flow of commit
       ``af8086a``
     - not yet
   * - 3.1
     - base ECO 2, final ECO 2
     - 133 MHz
     - run 030d (base ECO 2) and run 030e (final ECO 2), flow of commit
       ``f6bada9``
     - not yet
   * - 3.0
     - base-lp, final-lp
     - 133 MHz
     - run 028b (base-lp) and run 028c (final-lp), flow of commit
       ``16a8c15``
     - not yet
   * - 2.1
     - base 150, final 150
     - 150 MHz
     - run 025c (base 150) and run 025d (final 150), on the layouts of run
       025c (flow of commit ``529ab68``, bench patch of commit ``24e2070``),
       recorded at commit ``58368d4``
     - run 026 (commit ``58368d4``, both grades), run 027b (commit
       ``68a8b3b``, all eight configurations)
   * - 2.0
     - base 150, final 150
     - 150 MHz
     - run 023m (commit ``fd1f97e``)
     - not signed off; run 024 (commit ``6a66896``)
   * - 1.2
     - base spare, final spare
     - 133 MHz
     - run 020 (commit ``c5af09b``)
     - run 021 (commit ``11b2f0f``)
   * - 1.1
     - base ECO 1, final ECO 1
     - 133 MHz
     - run 018 (commit ``4cd12c7``)
     - run 019 (commit ``9492908``)
   * - 1.0
     - base, final
     - 133 MHz
     - run 014 (base, commit ``a8c2ce9``) and run 016 (final, commit
       ``26a6728``)
     - run 017 (commit ``8cd2b56``)

Sign-off's own figures of each configuration are recorded in
``runs/signoff.csv``, and the record check of its sign-off holds a rebuilt
layout to them.

Release 3.2
-----------

Release 3.2 adds base ECO 3 and final ECO 3. They are base ECO 2 and final
ECO 2 with the reload after a core reset repaired (*Elgafar-CRE
interface*, sections Resets and Revisions, and design review row H1): once
the ring sees the core reset it withdraws an open control transfer, so the
image that the core reloads holds every write answered before it, and the
commands that the reset catches are dropped. They read ``ID``
``0x4352_0301`` and ``0x4352_0302``. The patches ``eco/base-eco3.patch``
and ``eco/final-eco3.patch`` carry the RTL and two bench runs (*Revisions*,
section ECO 3). Both are synthesized, placed and routed anew by the flow,
settings and constraints of the ECO 2 revisions, in the outline, pins, pin
order and keep-out of release 1.2, and the ECO on the routed database also
repairs setup, which took base ECO 3 from -0.286 to +0.117 ns (run 031b).

Both pass sign-off with ``--record`` (run 031c for base ECO 3, 031d for
final ECO 3) and with ``--release`` (runs 031f and 031g, 31 checks each,
the record check passing), and the own layout, simulation and view checks.
Their figures are in the README's table, beside those of release 3.1. The
workload run draws 30.6 and 40.5 mW, and global routing leaves 2 and 15
tracks above the adjusted capacity before detailed routing, both over the
own targets of release 3.0 (``tb/pending``). No 150 MHz layout carries
ECO 2 or ECO 3.

.. image:: layout-base-eco3.png
   :width: 480
   :alt: routed base ECO 3 revision with its spare cells marked, run 031

The picture shows the base ECO 3 revision of run 031 with its 1,335 spare
cells marked.

Release 3.1
-----------

Release 3.1 adds base ECO 2 and final ECO 2. They are base ECO 1 and final
ECO 1 with three repairs of the RTL (*Elgafar-CRE interface*, section
Revisions, and design review rows G1 to G3): a sample that overflows the
log at the upset edge fails the rollback from beat 0, every ring register
enable comes from a ``ring_clk`` synchronizer of the core's readiness that
the core reset does not clear, and after a ring reset the status registers
read 0 until a snapshot taken after it. They read ``ID`` ``0x4352_0201``
and ``0x4352_0202``. The patches ``eco/base-eco2.patch`` and
``eco/final-eco2.patch`` carry the RTL, three bench runs and a four-state
netlist check (*Revisions*, section ECO 2). Both are synthesized, placed
and routed anew by the flow and settings of the low-power revisions, in
the outline, pins, pin order and keep-out of release 1.2, with their own
constraints for the changed crossing.

Both pass sign-off with ``--record`` (run 030d for base ECO 2, 030e for
final ECO 2) and with ``--release`` (runs 030j and 030k, 31 checks each,
the record check passing), and the own layout, simulation and view checks. Their figures are in
the README's table, beside those of release 3.2. The workload run draws
30.6 and 40.4 mW, and global routing leaves 33 and 10 tracks above the
adjusted capacity before detailed routing, both over the own targets of
release 3.0 (``tb/pending``). No 150 MHz layout carries ECO 2.

.. image:: layout-base-eco2.png
   :width: 480
   :alt: routed base ECO 2 revision with its spare cells marked, run 030

The picture shows the base ECO 2 revision of run 030 with its 1,215 spare
cells marked.

Release 3.0
-----------

Release 3.0 adds base-lp and final-lp for the 133 MHz slot. They carry the
ECO 1 RTL, ``ID``, bench and patches unchanged and are synthesized, placed
and routed anew for less power, in the outline, pins, pin order and
keep-out of release 1.2, with islands of spare cells planned as in the
150 MHz grade (*Elgafar-CRE implementation plan*, section Low-power
revisions). Their figures are in the table below (runs 028b and 028c, the
rows of ECO 2 showing what they lack), and the comparison with release 1.2
by power group, timing, tree, overflow, drop, decap and cells is in run
028.

Both pass sign-off with ``--record`` (run 028b for base-lp, 028c for
final-lp) and the own layout, simulation and view checks. With
``--release``, base-lp passes (run 029a). Final-lp fails
only its mutant check whenever the proof of mutant 18 runs out (runs 028d
and 029c), every other check and the record check passing. The item
stands in ``tb/pending`` with a reason that starts with 'tool:', since
sign-off gives that proof a fixed 20 s of CPU time that patience does not
raise, and ``make mutant-proof`` stands in for it (run 029). ``make
signoff`` over all ten configurations has not run to its end (run 029e). The workload run
draws 30.8 and 40.3 mW, 6.6% and 7.4% below release 1.2, which misses the
release's target of 10% (``tb/pending``). Global routing leaves 4 and 6
tracks above the adjusted capacity before detailed routing, against 541
and 876 on the 1.0 layouts that release 1.2 keeps.

.. image:: layout-base-lp.png
   :width: 480
   :alt: routed base-lp revision with its spare cells marked, run 028

The picture shows the base-lp revision of run 028 with its 1,170 spare
cells marked.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base-lp
     - final-lp
   * - core clock, setup at slow with 5% OCV, func and scan_capture
     - 7.5 ns (133 MHz) with 0.225 ns uncertainty
     - +0.200 ns
     - +0.548 ns
   * - scan shift, setup at slow
     - 40 ns
     - +2.71 ns
     - +2.78 ns
   * - hold at fast, every mode
     - 0 ns or more
     - +0.069 ns
     - +0.074 ns
   * - checkpoint / restore / verify
     - at most 272 cycles each
     - 261 / 263 / none
     - 261 / 263 / 264
   * - upset to first restore word, replay gap
     - at most 8, 0 cycles
     - 8, 0
     - 8, 0
   * - logger throughput, sustained workload
     - at least 250 samples per 1000 cycles
     - 280
     - 259
   * - ``late_rollback_lost_samples``, ``injections_after_cancel``
     - 0, 0
     - 0, 0
     - 0, 0
   * - overflow by the sample at the upset edge (``test=log +then=overflow``)
     - the rollback fails from beat 0 with ``fail_marked``
     - not met: restores with no error (ECO 1 RTL)
     - not met (ECO 1 RTL)
   * - ring write as ``rst_n`` falls (``make ring-enable``, ``test=reset +then=resetframes``)
     - taken whole or not at all, as its response says
     - not met: registers partly written (ECO 1 RTL)
     - not met (ECO 1 RTL)
   * - status after a ring reset (``test=ringreset +then=statusreset``)
     - 0 until a snapshot taken after the release, then at most 16 ``ring_clk`` periods old
     - not met: the snapshot from before the reset (ECO 1 RTL)
     - not met (ECO 1 RTL)
   * - coverage of lines and branches
     - at least 90%
     - 100% and 98.9%
     - 100% and 98.9%
   * - mutants caught, all and control
     - at least 85% and 70%
     - 93.3% (28 of 30) and 85% (17 of 20)
     - 86.7% (26 of 30) and 85% (17 of 20)
   * - die area, pins, pin order, keep-out
     - 2,116,300 to 2,116,400 um2, the rest equal to the base
     - equal to release 1.2
     - equal to release 1.2
   * - utilization without spares (floorplan check)
     - 47% at base freeze, about 51% for the final drop, 40 to 51% for a layout anew
     - 46.5%
     - 47.1%
   * - routing, DRC, LVS
     - clean
     - 0, 0, LVS and antennas pass
     - 0, 0, LVS and antennas pass
   * - static IR drop
     - 2% per rail
     - 0.171% (2.1 mV)
     - 0.138% (1.7 mV)
   * - power, workload run at 133 MHz
     - no more than release 1.2 (33.0 and 43.5 mW); own target of release 3.0, 10% below it
     - 30.8 mW (own target 29.7, not met)
     - 40.3 mW (own target 39.1, not met)
   * - spare islands, spare cells
     - an island within 150 um of every logic cell (120 um in the dense units)
     - 78, 1,170
     - 83, 1,245
   * - register skew of ``clk`` at slow (own clock check)
     - at most 0.3 ns
     - 0.193 ns
     - 0.220 ns
   * - global-route overflow before detailed routing (own target)
     - 0 tracks
     - 4 (not met)
     - 6 (not met)

Release 2.1
-----------

Release 2.1 signs off the 150 MHz grade of release 2.0. Base 150 and final
150 carry the RTL of base ECO 1 and final ECO 1 unchanged (same ``ID``) and
are laid out anew in the outline, pins, pin order and keep-out of release
1.2. Three things changed since 2.0 (run 025, and *Elgafar-CRE
implementation plan*, section 150 MHz grade):

* A patch of the grade's bench (``eco/grade-bench.patch``, described in
  *Revisions*, section Grade bench patch) lets the cancel run pass at
  sign-off's ``+period_ns=6.66667``. It gives the bench 1 fs precision,
  places the ``clk`` edges from the cycle count, and takes a period within
  10 ppm of 40 ns x k / n as exactly that fraction. Every run at 7.5 ns
  gives the same verdicts and figures with and without it on both ECO 1
  revisions, and 6.66 ns still stops (``make grade-patch-check``).
* The grade's clock tree script gives each SRAM clock pin that leads the
  registers a buffer of its own, and sizes up the weak stages above the
  latest registers. The register skew of ``clk`` at slow is 0.224 ns (base)
  and 0.207 ns (final), within the own check's 0.3 ns.
* The grade's grid takes two cuts a layer in its stacks from the rails to
  the TopMetal1 straps, which frees the vertical tracks under the straps.
  With Metal3 keeping 20% and two more incremental passes, the overflow
  before detailed routing fell from 78 and 80 tracks to 5 and 27. That is
  not 0, after three attempts.

Sign-off with ``--record`` (run 025c for base 150, run 025d for final 150,
on the layouts of run 025c, whose flow commit ``529ab68`` holds, with the
bench patch of commit ``24e2070``, figures recorded at commit ``58368d4``)
gave SIGNOFF PASS on both. With ``--release`` (``build/signoff/release-base-150``
and ``release-final-150``) both passed again, 31 checks each, the record
check 22 of 22 (base) and 23 of 23 (final).

Run 026 built all eight configurations from a clean checkout of commit
``58368d4`` and ran ``make signoff``. Both grades' layouts came out the same
as run 025c's and passed sign-off, but final ECO 1 and final spare failed
their mutant check alone, on one equivalence proof that got no answer while
two sign-offs shared the machine. Run 027 built all eight again from a
clean checkout (commit ``4e2e25c``, the layouts the same as run 026's but
for one net's wires of final spare) and ran ``make signoff`` at commit
``68a8b3b``, which signs off the four final revisions one at a time with
the machine to themselves and then the four base revisions two at a time.
All eight gave SIGNOFF PASS, with every record check and own check passing
and the pins and keep-out the same as the base's, and the run ended in
MAKE SIGNOFF PASS (run 027b, 3 hours 44 minutes on built layouts).

The grade's figures against the specification, from run 025 (layouts of
run 025c, signed off as run 025c for base 150 and run 025d for final 150,
recorded at commit ``58368d4``; bench figures from sign-off's bench runs at
6.66667 ns):

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base 150
     - final 150
   * - core clock, setup at slow with 5% OCV, func and scan_capture
     - 7.5 ns (133 MHz), 6.667 ns (150 MHz) with 0.225 ns uncertainty
     - +0.510 ns
     - +0.293 ns
   * - scan shift, setup at slow
     - 40 ns
     - +2.37 ns
     - +2.50 ns
   * - hold at fast, every mode
     - 0 ns or more
     - +0.065 ns
     - +0.064 ns
   * - checkpoint / restore / verify
     - at most 272 cycles each
     - 261 / 263 / none
     - 261 / 263 / 264
   * - upset to first restore word, replay gap
     - at most 8, 0 cycles
     - 8, 0
     - 8, 0
   * - logger throughput, sustained workload
     - at least 250 samples per 1000 cycles
     - 274
     - 260
   * - ``late_rollback_lost_samples``, ``injections_after_cancel``
     - 0, 0
     - 0, 0
     - 0, 0
   * - coverage of lines and branches
     - at least 90%
     - 100% and 98.9%
     - 100% and 98.9%
   * - mutants caught, all and control
     - at least 85% and 70%
     - 93.3% (28 of 30) and 85% (17 of 20)
     - 86.7% (26 of 30) and 85% (17 of 20)
   * - die area, pins, pin order, keep-out
     - 2,116,300 to 2,116,400 um2, the rest equal to the base
     - equal to release 1.2
     - equal to release 1.2
   * - utilization without spares (floorplan check)
     - 47% at base freeze, about 51% for the final drop, 40 to 51% for the grade
     - 48.5%
     - 49.1%
   * - routing, DRC, LVS
     - clean
     - 0, 0, LVS and antennas pass
     - 0, 0, LVS and antennas pass
   * - static IR drop
     - 2% per rail
     - 0.167% (2.0 mV)
     - 0.205% (2.5 mV)
   * - power, workload run at the revision's clock
     - own target of release 3.0, 10% below release 1.2 (33.0 and 43.5 mW)
     - 36.8 mW
     - 48.9 mW
   * - spare islands, spare cells
     - an island within 150 um of every logic cell (120 um in the dense units)
     - 76, 1,140
     - 81, 1,215
   * - register skew of ``clk`` at slow (own clock check)
     - at most 0.3 ns
     - 0.224 ns
     - 0.207 ns

The comparison with release 2.0 follows.

.. list-table::
   :header-rows: 1

   * - at 6.667 ns
     - base 150, 2.0
     - base 150, 2.1
     - final 150, 2.0
     - final 150, 2.1
   * - sign-off verdict
     - SIGNOFF OPEN (cancel run)
     - SIGNOFF PASS
     - SIGNOFF OPEN (cancel run)
     - SIGNOFF PASS
   * - worst setup slack, slow, func and scan_capture
     - +0.367 ns
     - +0.510 ns
     - +0.287 ns
     - +0.293 ns
   * - worst hold slack, fast, every mode
     - +0.054 ns
     - +0.065 ns
     - +0.079 ns
     - +0.064 ns
   * - register skew of ``clk`` at slow (own clock check, 0.3 ns)
     - 0.288 ns
     - 0.224 ns
     - 0.441 ns (failed)
     - 0.207 ns
   * - ``clk`` insertion at slow, earliest to latest register
     - 2.079 to 2.367 ns
     - 2.264 to 2.488 ns
     - 2.217 to 2.657 ns
     - 2.066 to 2.273 ns
   * - global route, tracks above the adjusted capacity: first route / before detailed routing
     - 85 / 78
     - 1 / 5
     - 87 / 80
     - 24 / 27
   * - static IR drop
     - 0.121%
     - 0.167%
     - 0.111%
     - 0.205%
   * - power at 150 MHz, workload run
     - 36.7 mW
     - 36.8 mW
     - 49.6 mW
     - 48.9 mW
   * - decap between the rails
     - 990 pF (rebuilt in run 025: 981.8 pF)
     - 998.4 pF
     - 961 pF (rebuilt in run 025: 963.4 pF)
     - 973.7 pF
   * - ``injections_after_cancel`` at sign-off
     - run stopped
     - 0
     - run stopped
     - 0

Release 2.0's figures are those of run 023m. Its published overflow (85
and 87) was that of the first global route, and it started detailed
routing from 78 and 80 (run 025, rebuilt). The 10 worst setup and hold
endpoints of each grade at slow and fast are in run 025's record.

.. image:: layout-base-150.png
   :width: 480
   :alt: routed base 150 revision with its spare cells marked, run 025c

The picture shows the base 150 revision of run 025c with its 1,140 spare
cells marked (``make picture-grade REV=base-150``). ``layout-final-150.png``
in the same folder shows final 150 with its 1,215 spare cells. The macros
keep their rows, and the data macros of rows 1 and 2 stand 6.72 um off the
west edge.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The figures are those of run 025 (layouts of run 025c, sign-off 025c for
base 150 and 025d for final 150, recorded into ``runs/signoff.csv``). The
bench figures come from sign-off's bench runs at 6.66667 ns.

.. list-table::
   :header-rows: 1

   * - target
     - specification or release 2.0
     - base 150
     - final 150
   * - core clock, setup at slow with 5% OCV, func and scan_capture
     - 6.667 ns (150 MHz), uncertainty 0.225 ns
     - +0.510 ns
     - +0.293 ns
   * - scan shift, setup at slow
     - 40 ns
     - +2.37 ns
     - +2.50 ns
   * - hold at fast, every mode, 50 ps uncertainty
     - 0 ns or more
     - +0.065 ns
     - +0.064 ns
   * - checkpoint / restore / verify
     - at most 272 cycles each
     - 261 / 263 / none
     - 261 / 263 / 264
   * - upset to first restore word, replay gap
     - at most 8, 0 cycles
     - 8, 0
     - 8, 0
   * - logger throughput, sustained workload
     - at least 250 per 1000 cycles
     - 274
     - 260
   * - ``late_rollback_lost_samples``
     - 0
     - 0
     - 0
   * - ``injections_after_cancel``
     - 0
     - 0 (sign-off, cancel run at 6.66667 ns)
     - 0
   * - coverage of lines and branches
     - at least 90%
     - 100% and 98.9%
     - 100% and 98.9%
   * - mutants caught, all and control
     - at least 85% and 70%
     - 93.3% (28 of 30) and 85% (17 of 20)
     - 86.7% (26 of 30) and 85% (17 of 20)
   * - outline, pins, pin order, keep-out
     - equal to release 1.2
     - equal (sign-off's frozen check, ``make compare-revisions``)
     - equal
   * - global route before detailed routing
     - no overflow
     - 5 tracks over the adjusted capacity, every edge with free tracks (not met, best attempt 2)
     - 27 (not met, best attempt 3)
   * - routing, DRC, LVS, antennas
     - clean
     - 0 router violations, 0 DRC markers, LVS and antennas pass
     - 0, 0, pass
   * - static IR drop
     - 2% per rail
     - 0.167% (2.0 mV)
     - 0.205% (2.5 mV)
   * - power at 150 MHz, workload run
     - measured
     - 36.8 mW (leakage 30 uW)
     - 48.9 mW (leakage 30 uW)
   * - spare islands, cells, spread from centre
     - 150 um reach (120 um dense), cells within 40 um of the centre
     - 76, 1,140, 18.3 um, reach 145.7 um
     - 81, 1,215, 18.3 um, reach 140.8 um
   * - utilization without spares (floorplan check)
     - 40 to 51%
     - 48.5%
     - 49.1%
   * - register skew of ``clk`` at slow (own clock check)
     - at most 0.3 ns
     - 0.224 ns
     - 0.207 ns

Release 2.0
-----------

Release 2.0 was the first 150 MHz grade of both revisions for the same chip
slot. Base 150 and final 150 carry the RTL of base ECO 1 and final ECO 1
unchanged (same function cycle for cycle, same ``ID`` and registers), and
are synthesized, placed and routed anew for ``clk`` at 6.667 ns in the
outline, pins, pin order and keep-out of release 1.2, with spare islands
planned before detailed placement. *Elgafar-CRE implementation plan*,
sections Timing budgets and 150 MHz grade, gives the budgets and each
change of the flow with its reason. Runs 022 (the 1.2 layouts at 150 MHz)
and 023 (the grade's layouts) record how they were found.

Release 2.0 met timing at 150 MHz but was not signed off. The locked
bench's cancel run could not run at sign-off's period, the final grade's
register skew was 0.441 ns, and global routing left overflow. Release 2.1
closes the first two. The figures come from run 023m (commit ``fd1f97e``),
and run 024 built all eight configurations from a clean checkout of commit
``6a66896``.

.. list-table::
   :header-rows: 1

   * - at 6.667 ns, slow, func
     - base 1.2 (run 022)
     - base 150 (2.0)
     - final 1.2 (run 022)
     - final 150 (2.0)
   * - worst setup slack (sign-off)
     - -0.288 ns
     - +0.367 ns
     - -0.598 ns
     - +0.287 ns
   * - total negative slack, failing endpoints
     - -2.445 ns, 24
     - 0, 0
     - -6.217 ns, 46
     - 0, 0
   * - largest slew on the 100 worst paths
     - 1.605 ns
     - 0.583 ns
     - 2.016 ns
     - 0.615 ns
   * - of those paths, with a slew above 0.5 ns / 1.0 ns
     - 95 / 76
     - 1 / 0
     - 100 / 78
     - 15 / 0
   * - hold at fast, every mode
     - +0.060 ns (7.5 ns)
     - +0.054 ns
     - +0.077 ns (7.5 ns)
     - +0.079 ns
   * - global route, tracks above the adjusted capacity after the first route
     - not recorded
     - 85
     - 876 (run 016)
     - 87

Release 1.2
-----------

Release 1.2 delivers the spare revisions, base spare and final spare. Each
is its routed ECO 1 layout of release 1.1 with islands of spare cells, so
that a later fix can be made with metal and via masks alone. An island
holds one cell of each function a fix is likely to need (XOR, XNOR,
AND-OR-INVERT, OR-AND-INVERT, NAND, NOR, inverter, 2:1 mux, buffer, scan
flip-flops with reset and with set) and four tie cells, every input tied
inside the island and every output open. Every logic cell has an island
within 150 um, and the ring, control and sequencer cells within 120 um
(*Elgafar-CRE implementation plan*, section Spare cells, and the stage's
own guide *Spare cells*). The stage placed the islands in fill and decap of
the routed 1.1 databases and routed only their tie nets. The function,
``ID``, the clock trees and the place of every 1.1 cell are unchanged.

The figures of release 1.2 come from run 020 (commit ``c5af09b``, recorded
in ``runs/signoff.csv``), and run 021 signed off all six configurations
from a clean checkout of commit ``11b2f0f``. Release 1.2 also extends the
ECO 1 benches' cancel sweep to every ``ring_clk`` edge of the ring-to-core
transfer (RTL unchanged), so the ECO 1 configurations now run the longer
sweep.

.. list-table::
   :header-rows: 1

   * - change from 1.1
     - base spare
     - final spare
   * - spare islands, spare cells (not in the placed-cell figure below)
     - 74, 1,110
     - 79, 1,185
   * - cells added, removed, moved, resized (sign-off's comparison with 1.1)
     - 1,110, 0, 0, 0
     - 1,185, 0, 0, 0
   * - nets routed again (tie nets and wires beside them)
     - 898 (296 tie nets)
     - 941 (316 tie nets)
   * - decap taken out for the spares
     - 1,702 cells, 55.6 pF (5.0%)
     - 1,876 cells, 60.6 pF (5.5%)
   * - setup slack at slow
     - +0.546 ns (1.1: +0.567)
     - +0.235 ns (1.1: +0.233)
   * - netlist, GDS, parasitics, Liberty
     - new
     - new
   * - function, ``ID``, outline, pins, keep-out, LEF outline and obstructions
     - unchanged (antenna figures of 8 pins)
     - unchanged (antenna figures of 15 pins)

.. image:: layout-base-spare.png
   :width: 480
   :alt: routed base spare revision with its spare cells marked, run 020

The picture shows the base spare revision of run 020 with its 1,110 spare
cells marked in red (``make picture-spare REV=base-spare``). The islands
are denser in the ring and control band in the middle of the die and in the
south-east, where both ECO 1 changes landed. ``layout-final-spare.png`` in
the same folder shows the final spare revision, and *Spare islands* lists
every island.

The plan first asked for about 2% of the logic cells as spares (400 to
700). The 150 um reach across bands up to 220 um tall takes about 60
islands, and at 15 cells an island that is 4.1% (base) and 4.3% (final) of
the logic cells. The plan says why.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of the two spare revisions come from run 020 (commit
``c5af09b``, recorded in ``runs/signoff.csv``). Those of 1.1 are in run 018
and those of 1.0 in runs 014 and 016. The bench figures are those of the
ECO 1 RTL, which the spare revisions carry.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base spare
     - final spare
   * - checkpoint, first beat to last index record
     - at most 272 cycles
     - 261
     - 261
   * - verify, last index record to the commit decision
     - at most 272 cycles
     - none
     - 264 (525 from snapshot to commit)
   * - restore, upset to last beat (two decoders)
     - at most 272 cycles
     - 263
     - 263
   * - upset to first restore word
     - at most 8 cycles
     - 8 (also with one decoder, ``tests/decoders``)
     - 8 (also with one decoder)
   * - replay gap after the last restore beat
     - 0 cycles
     - 0
     - 0
   * - logger throughput, sustained workload
     - at least 250 samples per 1000 cycles
     - 280
     - 259
   * - restore decoders
     - 1 to 2, planned 2
     - 2
     - 2
   * - rollback late in a checkpoint, samples lost (``late_rollback_lost_samples``)
     - 0
     - 0 (1.0: 525)
     - 0
   * - injections after a cancel (``injections_after_cancel``)
     - 0
     - 0 (1.0: 33)
     - 0 (1.0: 33)
   * - core clock, setup at slow with 5% OCV, func and scan_capture
     - 7.5 ns
     - +0.546 ns (1.1: +0.567)
     - +0.235 ns (1.1: +0.233)
   * - scan shift, setup at slow
     - 40 ns
     - +2.54 ns (1.1: +2.54)
     - +1.69 ns (1.1: +1.84)
   * - hold at fast, every mode
     - 0 ns or more
     - +0.060 ns (1.1: +0.059)
     - +0.077 ns (1.1: +0.074)
   * - utilization without spares (floorplan check)
     - 47% at base freeze, about 51% for the final drop
     - 46.5% (1.0: 46.4%)
     - 47.0% (1.0: 46.9%, the drop added 1.1% of cells, not 8%)
   * - die area
     - 2,116,300 to 2,116,400 um2
     - 2,116,385 um2
     - 2,116,385 um2, pins and keep-out equal to the base
   * - placed cells, spares apart
     - about 29,000 (final about 31,500)
     - 27,097 (18,836 synthesized), and 1,110 spares
     - 27,318 (19,073 synthesized), and 1,185 spares
   * - routing, DRC and LVS
     - clean
     - 0 router violations, 0 DRC markers, 0 LVS faults
     - 0, 0, 0
   * - static IR drop
     - 2% per rail
     - 0.077% (0.93 mV) at 33.0 mW (1.1: 0.077%)
     - 0.046% (0.55 mV) at 43.5 mW (1.1: 0.058%, see run 020)
   * - decap between the rails
     -
     - 1.065 nF (1.1 less 55.5 pF)
     - 1.049 nF (1.1 less 60.6 pF)
   * - clock skew of ``clk`` at slow, port registers (sign-off)
     - port registers within 3% or 500 ps
     - 0.094 ns (1.1: 0.089)
     - 0.124 ns (1.1: 0.121)
   * - coverage of lines and branches
     - at least 90%
     - 100% and 98.9%
     - 100% and 98.9%
   * - mutants caught, all and control
     - at least 85% and 70%
     - 93.3% (28 of 30) and 85% (17 of 20)
     - 86.7% (26 of 30) and 85% (17 of 20)
   * - frozen against the routed 1.1 layout
     - netlist, placement, clock trees, pins, pin order, outline
     - kept, but for the spare cells and their tie nets
     - kept, the same

Release 1.1
-----------

Release 1.1 (commit ``9492908``, run 019) delivered the ECO 1 revisions,
base ECO 1 and final ECO 1. ``INJECT`` written with ``arm`` 0 cancels an
armed injection, base ``FILL_LEVEL`` resets to 242, and ``ID`` reads
``0x4352_0101`` (base) and ``0x4352_0102`` (final). The functional ECO
stage copied the fix into the routed 1.0 databases (*Functional ECO*, and
the picture ``layout-base-eco1.png`` in this folder). The figures of 1.1
come from run 018 (commit ``4cd12c7``).

Release 1.0
-----------

Release 1.0 (commit ``8cd2b56``, run 017) delivered the base and the final
revision. The base commits an epoch once its last segment record is
written, and the final revision adds verify before commit. The figures of
1.0 come from run 014 (base, commit ``a8c2ce9``) and run 016 (final, commit
``26a6728``).

.. image:: layout.png
   :width: 480
   :alt: routed layout of the final revision, run 016

The picture shows the routed final revision of run 016. Each of the four
macro rows above the keep-out (south-west, left blank) holds a lane's store
data macro in the west and a log macro in the east, with the logic bands of
lane 1 and lane 0 between them. The index pair and two check macros stand
in the strip east of the keep-out.

Rebuilding a release
--------------------

Every release of the 133 MHz revisions stays buildable from the current
checkout. ``make gds REV=base`` and ``REV=final`` give you the 1.0 layouts
exactly from the frozen sources, ``make eco1 REV=base-eco1`` and
``REV=final-eco1`` the 1.1 layouts on them, and ``make spare
REV=base-spare`` and ``REV=final-spare`` release 1.2 on those. Their
configurations and scripts keep their settings, and the record check of
each sign-off holds them to the figures in ``runs/signoff.csv``. Run 021
passed the record check on them, run 024 rebuilt them, and run 026 rebuilt
them from a clean checkout of release 2.1.

The low-power, ECO 2 and ECO 3 revisions are laid out anew by ``make gds``
with their ``REV``. The ECO on the routed database repairs setup only where
a revision sets ``ECO_SETUP_MARGIN`` (the ECO 3 revisions); run 031 built
base ECO 2 again on those scripts and got the DEF of run 030 bit for bit.

The current checkout builds the grade of release 2.1. To rebuild release
2.0's grade layouts, you check out commit ``5d8f655`` and run ``make gds
REV=base-150`` and ``REV=final-150`` there. Run 024 rebuilt them from a
clean checkout to run 023m's figures.
