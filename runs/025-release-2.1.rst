025: Release 2.1, the 150 MHz grade signed off
===============================================

Release 2.0 (run 023m, commit ``fd1f97e``; clean checkout in run 024) met
timing at 6.667 ns on both grades but was not signed off: sign-off's
verdict was SIGNOFF OPEN on the grade's cancel run, final 150 failed the
own clock check (register skew of ``clk`` 0.441 ns against 0.3 ns), and
both grades started detailed routing with global-route overflow (85 and
87 tracks after the first route, 78 and 80 before detailed routing). This run closes the first two and takes the third as far as
three attempts went. The six released configurations keep their RTL,
patches, scripts, limits and figures: every change below is in a file of
the grade's own (``flow/*_150.tcl``, ``flow/config_150.mk``,
``tools/grade.mk``, ``eco/grade-bench.patch``).

The layouts were rebuilt at commit ``5d8f655`` first (release 2.0, four
flow threads), for the leaves and congestion of 2.0; then each attempt ran
the grade's flow at seven threads, judged at global route and, for the
clock skew, on the routed layout read with ``flow/checks/clock_leaves.tcl``
at slow on the flow's own parasitics. Runs 025a and 025b went on to
detailed routing with overflow left, to measure the skew that only the
routed layout shows; neither is signed off.

1. The cancel run at 150 MHz
----------------------------

Cause. Sign-off passes ``+period_ns=6.66667``. The ECO 1 bench's
``clock_alignment()`` wants 40 / period whole to 1e-6 (5.999997 misses),
and at ``timescale 1ns/1ps`` its clock generator rounds each half period,
so even 6.666667 drifts 51 ns from ``ring_clk`` over the run.

Change. ``eco/grade-bench.patch``, applied after the ECO 1 patches to the
grade revisions' copies only (``eco/README.rst``, section Grade bench
patch): 1 fs precision, ``clk`` edges placed from the cycle count, and
``aligned_period``, which takes a period within 10 ppm of 40 ns x k / n
(k 1 to 64, n whole) as exactly that fraction; the bench prints the period
given and used. One patch serves both revisions.

Evidence (``make grade-patch-check``, ``eco/grade_bench_check.sh``), on the
ECO 1 sources of each revision:

.. list-table::
   :header-rows: 1

   * - item
     - base (base-eco1)
     - final (final and final-eco1)
   * - all 12 runs at 7.5 ns, verdicts and ``FIGURE`` lines with and without the patch
     - equal (empty diff)
     - equal (empty diff)
   * - cancel run at 6.66667 ns without the patch
     - fails: "ring_clk and clk at 6.667 ns never return to the same phase"
     - fails, the same
   * - cancel run at 6.66667 ns with the patch
     - BENCH PASS, ``injections_after_cancel`` 0; "clk period given 6.666670 ns, used 6.666666667 ns"
     - the same
   * - cancel run at 6.666667 ns with the patch
     - BENCH PASS, ``injections_after_cancel`` 0; period used 6.666666667 ns
     - the same
   * - cancel run at 6.66 ns with the patch (1,000 ppm from 20/3)
     - stops: "ring_clk and clk at 6.660 ns never return to the same phase"
     - the same

Seen to fail: the same script with a patch that had the 1 fs precision and
the cycle-count edges but no ``aligned_period`` (``GRADE_PATCH`` set to
that patch, on base) failed three of its five items: without the period
rule the cancel run at 6.66667 ns stops as before, and no line gives the
period used. The check took 9 minutes on base and 45 on final (whose bench
compiles longer) with the machine busy.

Under sign-off the cancel run now passes on both grades (bench 16 of 16,
``bench_injections_after_cancel`` 0), as do coverage, gate-level
simulation and the goals. The six ``elgafar_cre-*-150`` 'tool:' rows are
gone from ``tb/pending``, and ``make grade-bench`` with
``tests/grade/run.sh`` is removed.

Coverage and mutants of the grade under sign-off: base 150 100% of lines
and 98.9% of branches; mutants 93.3% (28 of 30) and control 85% (17 of 20).
Survivors, each a fault that no port sequence can show with two decoders
(the bench guide, section Checking the bench): base 150 all-draw 16
(the scrubber's mapping of interval 0, ``cre_scrub.v:62``) and 22 (a store
macro's read enable high during a write, ``cre_sram_1p_256x64.v:17``);
control 93 (lane 1's CRC register loaded every cycle,
``cre_restore.v:367``), 100 (a store port enable without reset,
``cre_store_port.v:37``) and 105 (a check macro's read enable high during a
write, ``cre_sram_1p_256x16.v:17``). Final 150: all-draw 16, 22, 23 (the
index macro's read enable high during a write, ``cre_sram_1p_64x64.v:17``)
and 29 (``STATUS.fail_store`` held for one cycle, ``cre_status.v:204``),
control 93 (``cre_restore.v:401``), 100 and 105; the same survivors as
final ECO 1 at 7.5 ns. In run 025c, with two sign-offs, the view builds and
two bench builds sharing the machine, final 150's mutant 18
(``u_seq.u_copy1.u_reset_sync.rst_out_n`` stuck at 1) ended with no answer
from its equivalence proof (an empty proof log) and counted as a survivor:
83.3% (25 of 30), under the 85% bar, so that run's verdict was SIGNOFF FAIL
on mutants. At 7.5 ns the same mutant is proved equivalent (the sequencer's
voted copies mask one copy's reset). The rerun (025d) is the one recorded.

2. Register skew of ``clk`` on final 150
----------------------------------------

The leaves of 2.0 (``clock_leaves.tcl`` on the rebuilt 2.0 layouts): final
150's latest registers, the logger's and the port 3 read check registers
beside the log macros (1,094 to 1,180 um east, 807 to 985 um north), came
at 2.657 ns through a branch whose ``buf_1`` stages
(``clkbuf_17_15_0_clk``, ``clkbuf_18_20_0_clk``, ``clkbuf_19_28_0_clk``)
took 0.12, 0.23 and 0.37 ns; after the tree the clock script had moved the
log macros' clock pins up onto ``clknet_19_28_0_clk`` and
``clknet_20_33_0_clk``, the very nets of that branch, with the wire across
to the macros. The earliest registers (port 2 read data, logger entries)
came at 2.217 ns.

Base 150's latest leaves in the first attempt (025a) showed the second
cause: a branch of three ``inv_1`` and five ``buf_1`` in a row, padding
placed by the tree builder to meet its bound, to the status counters and
the ring's holding registers at 1,380 to 1,440 um east and 280 to 310 um
north, 0.35 ns after the earliest leaf. The placement estimate after the
tree read that spread as 0.165 ns: such chains slow most once routed.

Changes, in the grade's clock tree script ``flow/post_cts_150.tcl``: each
moved SRAM clock pin gets its own ``sg13g2_buf_4`` (3.5 fF of input) beside
the driver of the net it taps, and no net driven by a ``buf_1`` or
``buf_2`` is tapped; then each stage of drive 1 or 2 above the latest
register is tried one size up, keeping the change that narrows the
registers' spread most, until the estimate reads 0.1 ns.

.. list-table::
   :header-rows: 1

   * - ``clk`` at slow, routed, flow parasitics
     - 2.0 (rebuilt)
     - 025a
     - 025b
     - 025c
   * - final 150: earliest to latest register, skew
     - 2.217 to 2.657 ns, 0.440 ns
     - 2.081 to 2.309 ns, 0.228 ns
     - 2.069 to 2.303 ns, 0.234 ns
     - 2.066 to 2.273 ns, 0.207 ns
   * - base 150: earliest to latest register, skew
     - 2.079 to 2.367 ns, 0.288 ns
     - 2.259 to 2.607 ns, 0.348 ns
     - 2.255 to 2.604 ns, 0.349 ns
     - 2.264 to 2.488 ns, 0.224 ns

025a had each SRAM pin behind a ``buf_8`` (8 fF), which on base tapped two
nets of the ``buf_1`` chain; 025b added the stage sizing at a goal of
0.2 ns, which the estimate already met, so it changed nothing; 025c took
``buf_4`` for the SRAM buffers, kept them off weak drivers and set the goal
to 0.1 ns (base: three stages sized up, the estimate 0.106 to 0.084 ns).
The own clock check on 025c (``make layout-check``): clk at slow 0.224 ns
(base) and 0.207 ns (final), at fast 0.087 and 0.075 ns; insertion at
slow up to 2.488 and 2.273 ns against the limit of 2.667 ns; every SRAM
clock pin ahead of the register mean (slow: 1.343 to 2.093 ns base, 1.389
to 1.804 ns final).

3. Global-route overflow
------------------------

The overflow of 2.0 sat in gcell columns under the TopMetal1 straps
(vertical capacity 9 to 10 against 19 to 29 beside them, at 813.6, 849.6
and 1,267.2 um east), where each stack from the rails to the strap took
ten cuts a layer across the strap's 4 um, down through Metal2 to Metal5.

Each global route step prints the tracks above the adjusted capacity
(GRT-9010) after the first route and again after each incremental route
that follows a repair; the last of them is what detailed routing starts
from. Release 2.0's published 85 and 87 were the first route's figures; it
started detailed routing from 78 and 80.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, base / final: first route; after repair_design, repair_timing, power recovery (and the extra passes); before detailed routing
     - flow setup slack at global route
   * - 2.0 (rebuilt)
     - none
     - 85 / 87; 139, 78, 78 / 82, 80, 80; 78 / 80
     - +0.35 / +0.30 ns
   * - 025a
     - stacks of two cuts a layer, centred on the strap (``flow/pdn_150.tcl``); SRAM clock buffers (section 2)
     - 7 / 7; 20, 39, 36 / 16, 14, 10; 36 / 10
     - +0.14 / +0.29 ns
   * - 025b
     - Metal3 keeps 20% in place of 30% (``flow/global_route_150.tcl``); stage sizing at 0.2 ns
     - 6 / 6; 27, 2, 2 / 53, 25, 3; 2 / 3
     - +0.13 / +0.14 ns
   * - 025c
     - two more incremental passes before antenna repair (``flow/post_global_route_150.tcl``); the clock changes of section 2
     - 1 / 24; 9, 23, 27, 12, 5 / 28, 34, 30, 31, 27; 5 / 27
     - +0.12 / +0.24 ns

What is left in 025c lies in gcells that a macro covers in part: the bottom
corners of the row 4 macros on either side of the channel at 1,186 to
1,226 um east (vertical capacity 5 and 8), the west edge of the index pair
(capacity 2) and, on base, one gcell at 1,512 um east and 266 um north. The
repairs after the first route add most of it (base 1, then 27), and the
same settings move it by tens of tracks from one placement to the next:
final 150 ended at 3 in 025b and at 27 in 025c, where only the clock tree
script and the two extra passes (which took 30 to 27) had changed. That is
the end of three attempts: the best figure, 2 and 3 tracks (025b), and the
signed-off layouts' 5 and 27 stand in ``tb/pending`` and the README as not
met. Detailed routing ends with no violation on every layout.

The narrower stacks raise the static IR drop at sign-off from 0.121% to
0.167% (base) and from 0.111% to 0.205% (final), against 2% per rail; the
grid keeps its straps, pitch and pins and has nothing on TopMetal2. Decap
before detailed routing: 998.4 pF (base) and 973.7 pF (final), against
981.8 and 963.4 pF on the 2.0 layouts rebuilt here (the 2.0 README gave
990 and 961 pF).

Result (025c and 025d)
----------------------

Sign-off with ``--record`` (``build/signoff/full-base-150``, run 025c, and
``full-final-150``, run 025d): SIGNOFF PASS on both, 30 checks passed,
rebuilt, levels and faults not applicable (no such views or entries) and
record not applicable while recording. Excerpts of the verdicts:

::

    SIGNOFF PASS elgafar_cre-base-150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS elgafar_cre-final-150: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base 150, 2.0 (023m)
     - base 150, 2.1
     - final 150, 2.0 (023m)
     - final 150, 2.1
   * - setup slack, slow, func and scan_capture
     - +0.367 ns
     - +0.510 ns
     - +0.287 ns
     - +0.293 ns
   * - hold slack, fast, every mode
     - +0.054 ns
     - +0.065 ns
     - +0.079 ns
     - +0.064 ns
   * - register skew of ``clk`` at slow, own clock check (limit 0.3 ns)
     - 0.288 ns
     - 0.224 ns
     - 0.441 ns
     - 0.207 ns
   * - smallest and largest ``clk`` insertion at a register, slow
     - 2.079, 2.367 ns (rebuilt)
     - 2.264, 2.488 ns
     - 2.217, 2.657 ns (rebuilt)
     - 2.066, 2.273 ns
   * - ``clk`` port registers, mean and largest distance from it, slow (sign-off)
     - 2.213, 0.181 ns
     - 2.355, 0.106 ns
     - 2.297, 0.345 ns
     - 2.178, 0.114 ns
   * - global-route overflow, first route / before detailed routing
     - 85 / 78
     - 1 / 5
     - 87 / 80
     - 24 / 27
   * - static IR drop; power at 150 MHz
     - 0.121%; 36.7 mW
     - 0.167%; 36.8 mW
     - 0.111%; 49.6 mW
     - 0.205%; 48.9 mW
   * - coverage, lines and branches
     - not run (cancel run)
     - 100%, 98.9%
     - not run (cancel run)
     - 100%, 98.9%
   * - mutants, all and control
     - not run (cancel run)
     - 93.3%, 85%
     - not run (cancel run)
     - 86.7%, 85% (025c: 83.3%, see above)
   * - cell area, utilization without spares
     - 522,914 um2, 48.7%
     - 517,512 um2, 48.5%
     - 528,883 um2, 49.4%
     - 525,583 um2, 49.1%
   * - spare islands, cells
     - 89, 1,335
     - 76, 1,140
     - 81, 1,215
     - 81, 1,215

The worst endpoints from sign-off's slacks (``flow/checks/worst_paths.py``
on the sign-off folders; func and scan_capture, one row an endpoint). Base
150's setup is led by the input ``acc_cap_valid`` against its port budget,
final 150's by the index's epoch register into the restore lanes' expected
words; hold at fast is led on both by the store ports' write data into the
SRAM data pins, whose hold times are the largest of any pin (hold repair
keeps 0.1 ns for them).

.. list-table:: base 150, run 025c: 10 worst setup endpoints at slow
   :header-rows: 1

   * - slack, ns
     - mode
     - startpoint
     - endpoint
   * - +0.510
     - func
     - ``acc_cap_valid``
     - ``u_capture.acc_cap_ready$_DFF_PP0_/D``
   * - +0.528
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy0.registers[28]$_DFF_PP0_/D``
   * - +0.541
     - func
     - ``acc_cap_valid``
     - ``u_logger.capture_fill[1]$_DFFE_PP0P_/D``
   * - +0.546
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy1.registers[28]$_DFF_PP0_/D``
   * - +0.552
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy1.registers[30]$_DFF_PP0_/D``
   * - +0.559
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy1.registers[35]$_DFF_PP0_/D``
   * - +0.559
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy1.registers[33]$_DFF_PP0_/D``
   * - +0.567
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy1.registers[34]$_DFF_PP0_/D``
   * - +0.578
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy1.registers[6]$_DFF_PP0_/D``
   * - +0.585
     - func
     - ``acc_cap_valid``
     - ``u_seq.u_copy0.registers[6]$_DFF_PP0_/D``

.. list-table:: base 150, run 025c: 10 worst hold endpoints at fast
   :header-rows: 1

   * - slack, ns
     - mode
     - startpoint
     - endpoint
   * - +0.065
     - func
     - ``g_port[2].u_port.sram_data[0]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[0]``
   * - +0.067
     - func
     - ``g_port[2].u_port.sram_data[3]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[3]``
   * - +0.076
     - func
     - ``g_port[2].u_port.sram_data[6]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[6]``
   * - +0.077
     - func
     - ``g_port[2].u_port.sram_data[13]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[13]``
   * - +0.077
     - func
     - ``g_port[2].u_port.sram_data[7]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[7]``
   * - +0.077
     - func
     - ``g_port[1].u_port.sram_write$_DFF_PP0_/Q``
     - ``u_store_l0_e1_data.u_sram/A_REN``
   * - +0.079
     - func
     - ``g_port[2].u_port.sram_data[63]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[63]``
   * - +0.080
     - func
     - ``g_port[2].u_port.sram_data[25]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[25]``
   * - +0.085
     - func
     - ``g_port[2].u_port.sram_data[9]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[9]``
   * - +0.086
     - func
     - ``g_port[0].u_port.sram_check[4]$_DFFE_PP_/Q``
     - ``u_store_l0_e0_check.u_sram/A_DIN[4]``


.. list-table:: final 150, run 025d: 10 worst setup endpoints at slow
   :header-rows: 1

   * - slack, ns
     - mode
     - startpoint
     - endpoint
   * - +0.293
     - func
     - ``u_index.data_epoch[0]$_DFF_P_/Q``
     - ``u_restore.g_lane[1].expected[12]$_DFFE_PP_/D``
   * - +0.299
     - func
     - ``u_index.data_epoch[0]$_DFF_P_/Q``
     - ``u_restore.g_lane[0].expected[12]$_DFFE_PP_/D``
   * - +0.463
     - func
     - ``u_store_l0_e1_check.u_sram/A_DOUT[10]``
     - ``g_port[1].u_port.read_check[10]$_DFF_P_/D``
   * - +0.496
     - func
     - ``u_store_l0_e1_check.u_sram/A_DOUT[13]``
     - ``g_port[1].u_port.read_check[13]$_DFF_P_/D``
   * - +0.507
     - func
     - ``u_index.data_epoch[3]$_DFF_P_/Q``
     - ``u_restore.g_lane[1].expected[10]$_DFFE_PP_/D``
   * - +0.511
     - func
     - ``u_index.data_epoch[3]$_DFF_P_/Q``
     - ``u_restore.g_lane[0].expected[10]$_DFFE_PP_/D``
   * - +0.513
     - func
     - ``u_restore.g_decoder[0].u_decoder.syn_s3[1]$_DFF_P_/Q``
     - ``u_restore.g_decoder[0].u_decoder.loc_roots[72]$_DFF_P_/D``
   * - +0.525
     - func
     - ``u_restore.g_decoder[1].u_decoder.syn_s1[1]$_DFF_P_/Q``
     - ``u_restore.g_decoder[1].u_decoder.loc_roots[62]$_DFF_P_/D``
   * - +0.532
     - func
     - ``u_index.data_epoch[3]$_DFF_P_/Q``
     - ``u_restore.g_lane[0].expected[30]$_DFFE_PP_/D``
   * - +0.535
     - func
     - ``u_restore.g_decoder[0].u_decoder.syn_s1[0]$_DFF_P_/Q``
     - ``u_restore.g_decoder[0].u_decoder.loc_roots[66]$_DFF_P_/D``

.. list-table:: final 150, run 025d: 10 worst hold endpoints at fast
   :header-rows: 1

   * - slack, ns
     - mode
     - startpoint
     - endpoint
   * - +0.064
     - func
     - ``g_port[2].u_port.sram_data[4]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[4]``
   * - +0.066
     - func
     - ``g_port[2].u_port.sram_check[15]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_check.u_sram/A_DIN[15]``
   * - +0.075
     - func
     - ``g_port[0].u_port.sram_address[1]$_DFF_P_/Q``
     - ``u_store_l0_e0_check.u_sram/A_ADDR[1]``
   * - +0.075
     - func
     - ``g_port[2].u_port.sram_data[0]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[0]``
   * - +0.080
     - func
     - ``u_logger.write_data[12]$_DFFE_PP_/Q``
     - ``u_log_e1_sample.u_sram/A_DIN[12]``
   * - +0.082
     - func
     - ``g_port[2].u_port.sram_data[3]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[3]``
   * - +0.086
     - func
     - ``scan_in[7]``
     - ``u_ring.ring_out_valid$_DFF_PP0_/SCD``
   * - +0.087
     - func
     - ``g_port[3].u_port.sram_data[33]$_DFFE_PP_/Q``
     - ``u_capture.in_data[113]$_DFF_P_/SCD``
   * - +0.087
     - func
     - ``g_port[0].u_port.sram_address[3]$_DFF_P_/Q``
     - ``u_store_l0_e0_check.u_sram/A_ADDR[3]``
   * - +0.088
     - func
     - ``g_port[2].u_port.sram_data[5]$_DFFE_PP_/Q``
     - ``u_store_l1_e0_data.u_sram/A_DIN[5]``


Views: ``make views REV=base-150`` and ``REV=final-150`` rebuilt from
025c; VIEWS CHECK PASS on both.

With ``--release`` (``build/signoff/release-base-150`` and
``release-final-150``, in the working checkout with the sources, pending
list and layouts that commit ``58368d4`` holds): SIGNOFF PASS on both, 31
checks passed, the record check 22 of 22 (base) and 23 of 23 (final).

::

    SIGNOFF PASS elgafar_cre-base-150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-final-150: 31 passed; not applicable: rebuilt, levels, faults

Own checks on the layouts of 025c: ``make layout-check`` LAYOUT CHECKS PASS
on both (floorplan and spare rules, sequencer copies, clock trees at slow
and fast, GDS layers); views rebuilt and checked (above).
