028: Release 3.0, power of release 1.2 and the low-power revisions
==================================================================

Release 1.2's two 133 MHz layouts are ECOs of the 1.0 databases. On the
workload run, at the typical corner and in the functional mode of sign-off's
power figure, base spare draws 32.99 mW and final spare 43.49 mW (run 027b,
commit ``68a8b3b``). Release 3.0 lays both revisions out anew as base-lp and
final-lp (ECO 1 RTL, 7.5 ns, the outline, pins and keep-out of 1.2) with the
aim of at least 10% less power: 29.7 and 39.1 mW.

1. Where the power goes
-----------------------

``make power-breakdown`` (``flow/power/``) divides sign-off's own power
table cell by cell. The registers' clock-pin power is priced again with the
workload's activity on the clock pins alone, and the switching of each tree
net is shared between its wires and the register clock pins it drives by the
typical parasitics. The sum equals sign-off's figure, and clock network plus
clock-pin load equals sign-off's ``clock_power_mw`` (7.162 and 8.542 mW).
The full tables, by group, unit and cause, are ``runs/028/power-base-spare.rst``
and ``power-final-spare.rst``, with ``power-final-spare-against-base-spare.rst``
for the difference, and the same for base-lp and final-lp (written by
``flow/power/breakdown.py``).

.. list-table:: Release 1.2, sign-off's power by group (mW)
   :header-rows: 1

   * - group
     - base spare
     - final spare
   * - clock network: tree cells, tree wires, gates
     - 5.736 (3.219, 2.505, 0.012)
     - 6.951 (4.101, 2.836, 0.014)
   * - register clock pins: internal, pin load on the leaf nets
     - 13.512 (12.086, 1.426)
     - 15.025 (13.433, 1.591)
   * - register internals (data, scan, reset, output nets)
     - 2.051
     - 3.590
   * - combinational: logic, port buffers, repair buffers, hold buffers
     - 2.620 (1.600, 0.188, 0.651, 0.181)
     - 3.946 (2.489, 0.204, 1.075, 0.179)
   * - SRAMs
     - 9.041
     - 13.947
   * - leakage, every cell
     - 0.032
     - 0.031
   * - total
     - 32.992
     - 43.490

The registers' clock pins and the SRAMs are 68% (base) and 67% (final) of the
power, and the layout does not move them: a flop's clock pin costs the same
at any clock slew the tree may give it (the Liberty table is flat from 20 to
330 ps), and the SRAMs' energy follows their enables and pin values. What the
layout moves is the clock network (5.7 and 7.0 mW), the wire share of the
leaf nets, and the repair and hold buffers.

The ``clk`` tree. Of 3,407 (base) and 3,449 (final) ``clk`` registers, 1,216
sit behind the four clock gates of the RTL; the decoder gate alone has 792
registers, enabled 10.7% of the cycles on base and 42.4% on final. The tree
reaches a register through 22 to 27 stages on base (mean 23.6) and 27 to 33
on final (mean 28.1), with 1,049 and 1,071 buffers and inverters, 11.8 pF of
wire and 10.2 pF of register clock pins. 218 and 341 of its stages have a
fanout of 1 (0.80 and 1.40 mW), in chains of up to 7 and 8 stages. The tree
builder reached each clock gate about 1.3 ns before the last register and
padded the ungated branches to match the gated ones, and set stages at most
151 um apart. Insertion at slow: 2.22 ns (base) and 2.54 ns (final), mean
of the port registers.

Repair. The repairs placed 4,483 and 4,569 buffers (0.65 and 1.08 mW) and
sized up 273 and 344 cells; every sized-up cell of base and 343 of final's
have more than 0.5 ns of setup slack at slow, as do 4,561 of final's 4,569
repair buffers. Hold buffers: 860 and 850, 0.18 mW.

Why final draws 10.50 mW more. 9.70 mW is function: the store SRAMs are
enabled in 39.0% of the cycles against 23.5% (+4.91 mW), the decoders'
clock gate is open 42.4% of the time against 10.7% (+1.78 mW for its tree
and registers), and the decoders' and restore logic move more (+2.43 mW),
all from the verify read-back through the decoders. 0.80 mW is layout,
almost all of it the deeper, more padded ungated tree (+0.77 mW).

So the 10% aim (3.3 and 4.4 mW) asks for 39% and 40% of the clock network
and the combinational logic together (8.4 and 10.9 mW), the part that the
layout moves.

2. Changes judged after the clock tree
--------------------------------------

Each trial ran base-lp from synthesis to the clock tree (with its repair and
hold buffers) at 3 or 4 threads and was judged by ``make power-estimate``
(``tools/power_estimate.tcl``): the router plays the workload's ports
(``flow/activity/port_vcd.sh``, the bench's ``workload`` test on the RTL)
through the netlist and reports the power at the typical corner with the
placement's parasitics. On the routed base spare layout the same estimate
gives the clock network 7.31 mW (sign-off 7.16 mW with its extraction) and
the registers 9.2 mW (sign-off 14.1 mW), so it serves to compare layouts with
one another, and sign-off gives the figure. The same estimate of the routed
release 1.2 base spare layout: registers 9.17, logic 3.15, clock 7.31, SRAMs
9.11, total 28.70 mW.

.. list-table:: base-lp after the clock tree (estimate in mW)
   :header-rows: 1

   * - trial
     - change against t1
     - ``clk`` buffers, leaves, stages
     - ``clk`` latency at slow, ns
     - hold buffers
     - logic
     - clock
     - total
   * - t1
     - the 150 MHz grade's flow at 7.5 ns (stages 151 um apart, the library's slew)
     - 1,056, 577, 21 to 28
     - 1.98 to 2.12
     - 797
     - 3.86
     - 6.99
     - 28.90
   * - t2
     - stages up to 300 um apart
     - 964, 742, 11 to 14
     - 1.40 to 1.51
     - 822
     - 3.85
     - 7.08
     - 29.00
   * - t3
     - workload's power priced in placement, repair and tree (1% of power for 1% of area, slack beyond the clock for area and power)
     - 1,467, 890, 25 to 32
     - 2.02 to 2.15
     - 719
     - 3.46
     - 7.54
     - 29.10
   * - t4
     - t3, slew of 0.18 ns at the registers (slow)
     - 1,178, 636, 28 to 37
     - 2.46 to 2.58
     - 617
     - 3.44
     - 6.11
     - 27.50
   * - t5
     - t4, stages up to 300 um apart
     - 827, 633, 12 to 15
     - 1.53 to 1.64
     - 876
     - 3.49
     - 5.49
     - 27.00
   * - t6
     - t5 without t3's pricing
     - 671, 501, 11 to 13
     - 1.84 to 1.99
     - 770
     - 3.85
     - 5.72
     - 27.60
   * - t7
     - t5, leaf clusters at most 100 um across
     - 723, 535, 11 to 15
     - 1.67 to 1.81
     - 913
     - 3.48
     - 5.26
     - 26.70
   * - t8
     - t7, no non-default rule on the tree
     - 723, 535, 11 to 15
     - 1.67 to 1.81
     - 913
     - 3.48
     - 5.26
     - 26.70
   * - t9
     - t7, power priced at 2% of area
     - 701, 526, 12 to 14
     - 2.13 to 2.28
     - 644
     - 3.37
     - 5.49
     - 26.90
   * - t10
     - t7, power priced at 3% of area (registers lined up for their tree)
     - 767, 596, 10 to 12
     - 1.94 to 2.13
     - 1,044
     - 3.52
     - 5.29
     - 26.80
   * - t11
     - t7, slew cap of 1.2 ns in place of 0.75 ns on the data paths off the critical ones
     - 687, 513, 12 to 14
     - 1.76 to 1.90
     - 1,087
     - 3.29
     - 5.35
     - 26.70
   * - t12
     - t11, synthesis priced by the workload's switching
     - 725, 534, 11 to 13
     - 1.92 to 2.08
     - 793
     - 3.08
     - 5.35
     - 26.50

The registers stayed at 8.86 to 9.01 mW and the SRAMs at 9.10 mW in every
trial. A hold margin of 0.05 ns in place of 0.1 ns on t7 placed 799 hold
buffers in place of 913, which the estimate prices at 0.03 mW, and was not
kept, since sign-off's hold slack at fast was 0.06 ns with 0.1 ns. The tree
builder's options for copying the clock gates changed nothing (the same
database as t1). The router's own flow variable for the power test did not
reach the stock flow's steps (the same database as t1 as well), so a hook
sets the test at each step (*Tools*).

What moved the clock network: the slew aim and the spacing together (t5),
and small leaf clusters (t7). The slew aim alone deepened the tree (t4); the
spacing alone, at the library's slew, gave more leaves (t2). Pricing power
cut the logic by 0.4 mW and, at the library's slew, grew the tree (t3); with
the slew aim it stayed (t6 against t5). The eased slew cap (t11) and the
priced synthesis (t12) cut the logic by a further 0.4 mW. Between runs of
the same settings on another placement the clock network moves by 0.3 mW
(t9, t10, and the routed layouts below), about as much as the last steps
gain.

3. The layouts and their sign-off
---------------------------------

The committed flow (commit ``16a8c15``) is t12's, to GDS. Builds of it at
``THREADS=4`` and ``THREADS=6`` gave the same placement, and three builds at
``THREADS=4`` the same DEFs. Sign-off runs:

.. list-table::
   :header-rows: 1

   * - run
     - layouts
     - power, base-lp / final-lp
     - overflow before detailed routing
     - sign-off
   * - 028a
     - t7's flow with cells kept out of the gcells at the macros' inner
       corners
     - 30.70 / 40.68 mW
     - 45 / 6 tracks
     - both signed off side by side: every check passed but final-lp's
       mutants (83.3%, mutant 18's proof without an answer); stopped before
       DRC ended
   * - 028b
     - the committed flow
     - 30.81 mW / failed
     - 4 / 6 tracks
     - base-lp SIGNOFF PASS with ``--record`` (30 passed, 7 cores, 47
       minutes). Final-lp beside it failed the electrical check on one SRAM
       output, ``u_store_l1_e0_check.u_sram/A_DOUT[7]`` on 78.8 fF against
       64 fF, which the ECO could not upsize; the ECO now buffers such an
       output beside its pin (``eco_buffer``, 60.8 um away, 0 pins over
       after it). Signed off again beside base-lp, 7 cores each, final-lp
       failed only the mutants: mutant 18's proof had no answer (83.3%)
   * - 028c
     - the committed flow, final-lp with the ECO buffer
     - 40.28 mW
     - 6 tracks
     - final-lp alone with all cores: mutants 83.3% again (proof 18's log
       empty), stopped. Alone with 4 cores (``-j 4``, 58 minutes): SIGNOFF
       PASS with ``--record`` (30 passed), mutant 18 proved equivalent,
       86.7% of the all draw
   * - 028d
     - the same
     - 40.28 mW (final-lp)
     - 6 tracks
     - final-lp with ``--release``, alone with 4 cores (57 minutes): SIGNOFF
       FAIL on the mutants alone (83.3%, mutant 18's proof log empty), every
       other check and the record check (23 of 23) passing. Base-lp was not
       run with ``--release``

Mutant 18's proof (``u_seq.u_copy1.u_reset_sync.rst_out_n`` stuck at 1,
which the sequencer's vote masks) runs under a CPU limit of 20 s
(``prlimit --cpu=20``). The configurations' ``patience`` did not raise it:
at ``patience = 8`` in 028a the limit was still 20 s, so the configurations
keep ``patience = 3``. The proof's CPU time grows with what else runs on the
machine: it failed beside another sign-off (026, 027a, 028a, 028b, also with
7 cores each), and alone with all 15 cores in 028c, where the sign-off's own
checks loaded the machine (load average 10), and alone with 4 cores in
028d; it passed alone in 027b and alone with 4 cores in 028c. The verdict of
the final revisions' mutant check thus depends on the machine's load, which
no setting of the configuration changes. ``make signoff`` therefore keeps signing off the
final revisions one at a time; a run over the ten configurations was not
made in this run (Status in the README).

.. list-table:: Release 3.0 against release 1.2 (sign-off, own checks and flow logs)
   :header-rows: 1

   * - figure
     - base spare (1.2)
     - base-lp
     - final spare (1.2)
     - final-lp
   * - power on the workload run, mW
     - 32.99
     - 30.81 (-6.6%)
     - 43.49
     - 40.28 (-7.4%)
   * - clock network: tree cells, tree wires, gates
     - 5.74 (3.22, 2.50, 0.01)
     - 4.04 (2.01, 2.02, 0.01)
     - 6.95 (4.10, 2.84, 0.01)
     - 4.27 (2.01, 2.25, 0.01)
   * - register clock pins, register internals
     - 13.51, 2.05
     - 13.37, 1.92
     - 15.02, 3.59
     - 14.82, 3.47
   * - logic, port, repair and hold buffers
     - 2.62 (1.60, 0.19, 0.65, 0.18)
     - 2.40 (1.35, 0.18, 0.63, 0.24)
     - 3.95 (2.49, 0.20, 1.08, 0.18)
     - 3.73 (2.21, 0.20, 1.13, 0.19)
   * - SRAMs; leakage
     - 9.04; 0.03
     - 9.04; 0.03
     - 13.95; 0.03
     - 13.95; 0.03
   * - ``clk`` tree: stages, depth to the registers, fanout-1 stages
     - 1,049, 22 to 27, 218
     - 707, 11 to 13, 52
     - 1,071, 27 to 33, 341
     - 823, 11 to 14, 39
   * - ``clk`` tree: wire, stage input and register pin capacitance, pF
     - 11.8, 7.1, 10.1
     - 11.6, 2.6, 10.1
     - 11.8, 6.8, 10.3
     - 11.3, 2.7, 10.3
   * - ``clk`` insertion, mean of the port registers, slow
     - 2.224 ns
     - 1.987 ns
     - 2.538 ns
     - 2.331 ns
   * - register skew of ``clk`` at slow (own clock check, at most 0.3 ns)
     - 0.198 ns
     - 0.193 ns
     - 0.253 ns
     - 0.220 ns
   * - clock slew at the registers, typical (at most 150 ps)
     - 60 ps
     - 116 ps
     - 81 ps
     - 123 ps
   * - setup at slow, func; scan shift
     - +0.546; +2.54 ns
     - +0.200; +2.71 ns
     - +0.235; +1.69 ns
     - +0.548; +2.78 ns
   * - hold at fast
     - +0.060 ns
     - +0.069 ns
     - +0.077 ns
     - +0.074 ns
   * - overflow before detailed routing (1.0 layout)
     - 541 tracks (run 014)
     - 4 tracks
     - 876 tracks (run 016)
     - 6 tracks
   * - static IR drop (at most 2%)
     - 0.077%
     - 0.171%
     - 0.046%
     - 0.138%
   * - decap between the rails
     - 1,073 pF
     - 1,058 pF
     - 1,052 pF
     - 1,036 pF
   * - placed cells; cell area; utilization without spares
     - 28,207; 497,318 um2; 46.5%
     - 28,000; 498,113 um2; 46.5%
     - 28,503; 503,264 um2; 47.0%
     - 28,519; 505,421 um2; 47.1%
   * - spare islands, cells
     - 74, 1,110
     - 78, 1,170
     - 79, 1,185
     - 83, 1,245

The 1.2 decap is that of its 1.0 layout less what the spare cells took out
(run 020). The ten worst setup paths at slow and hold paths at fast are in
``runs/028/worst-paths-base-lp.rst`` and ``worst-paths-final-lp.rst``; the
worst setup path of base-lp runs inside decoder 0 (+0.200 ns), and final-lp's
from ``u_cdc.inject_mask`` to a store port's check word (+0.548 ns).

What the tree builder left: 9 leaf stages without a load in each lp tree
(4 and 1 in release 1.2), which the breakdown counts and which cost little.
The tree's wire stayed at 11.3 to 11.6 pF: the leaf nets, which carry most
of it, reach the same registers. What moved is the stages' input
capacitance (7.1 to 2.6 pF) and their internal power (3.2 to 2.0 mW).

4. What stays open
------------------

The 10% target is missed on both revisions after three attempts (the tree;
power priced in placement, repair and the tree; the eased slew cap with
priced synthesis), all judged after the tree and signed off in 028b and 028c.
The best figures are 30.70 mW (base-lp, 028a, on a layout with 45 tracks of
overflow) and 40.28 mW (final-lp, 028c). They stand in ``tb/pending`` as
``power-base-lp-target`` and ``power-final-lp-target``, and the
configurations bound power at release 1.2's figures. The overflow before
detailed routing stays at 4 and 6 tracks after three attempts
(``lp-global-route-overflow``): cells kept out of the gcells at the macros'
inner corners (45 and 6 tracks), macro edges moved onto the router's gcell
grid (``t11``'s flow: 9 and 11), and six incremental passes in place of two
(4 and 6, no change after the second pass). Detailed routing ends with no
violation on both.
