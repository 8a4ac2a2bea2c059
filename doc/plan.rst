Elgafar-CRE implementation plan
===============================

Elgafar-CRE is the checkpoint-rollback engine of a radiation-tolerant payload
signal processor. It sits between the sensor front-end and the processing
accelerator, stores the accelerator's state in one of two epochs, logs every
front-end sample since the committed checkpoint, and after an upset streams
the committed state back to the accelerator and replays the log. It is one
flat hardened level, ``elgafar_cre``, in IHP SG13G2 at 133 MHz, with 14 SRAM
macros and about 29,000 placed standard cells.

This plan is the block's specification as implemented. The port-level
behaviour is in *Elgafar-CRE interface*, and the code definitions in *Codes*.

Function
--------

Capture
   The accelerator streams its state as 256 beats of 128 bits, one 64-bit
   word of each lane per beat. Each word gets a DEC-TED BCH code of 15 check
   bits, and each segment of 32 words a CRC-32. Capture writes into the
   inactive epoch and never back-pressures an accepted checkpoint.

Checkpoint store
   Each epoch has, per lane, one 256x64 data macro and one 256x16 check
   macro, so an epoch holds 4 KB of state in 16 segments.

Epoch index
   One 64x64 macro per epoch holds the header (log start pointer, epoch
   sequence number) and 16 segment records (CRC, lane, segment, sequence
   number), each word under SEC-DED (56 data and 8 check bits).

Input logger
   Each 32-bit sample and its 9-bit time tag are written under SEC-DED (41
   data and 7 check bits) to two-port 256x32 and 256x16 macros. The two
   epochs' rings form one circular log of 512 entries, each sample written
   once.

Restore
   After an upset the committed epoch is read, corrected by the restore
   decoders and streamed back, one beat per cycle with two decoders; its
   segment CRCs are recomputed and compared with the records. The log is
   replayed directly after the last beat. Between restores a scrubber reads
   the committed epoch and writes corrected words back.

Sequencer
   Orders capture, commit, abort, restore and replay. Its state, epoch
   pointer, committed flag, log pointers and replay select are held in three
   copies, each computing its next state from voted values through its own
   voters.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 7.5 ns in ``func`` and ``scan_capture``, 40 ns in ``scan_shift``
     - core
   * - ``ring_clk``
     - 40 ns in every mode
     - asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 7.5 ns and 40 ns
   * - ``scan_shift``
     - 1
     - 1
     - both 40 ns
   * - ``scan_capture``
     - 1
     - 0
     - 7.5 ns and 40 ns (at-speed capture)

Setup uncertainty is 3% of each period (0.225 ns and 1.2 ns) and hold
uncertainty 50 ps. Timing is signed off at slow (1.08 V, 125 C) with 5% OCV
and extracted parasitics, and hold also at fast (1.32 V, -40 C).

Each domain has an active-low reset that asserts asynchronously and is
released through a two-flop synchronizer of its own domain. The core has
three synchronizers, one for each sequencer copy and its upset input
register, and the rest of the core takes their majority, so that an upset in
one synchronizer cannot clear all three copies. ``test_mode`` bypasses the
synchronizers. Each reset must be held for at least 160 ns: four ``ring_clk``
periods are needed so that the ring side of the handshake sees a core
request fall, and the core raises no new request until its acknowledge
synchronizer has refilled.

Ring and core exchange the control image and status snapshots over a
four-phase handshake. The holding register has no reset and is loaded only
while request and acknowledge are both low. After a core reset the whole
control image is sent again before a capture is accepted. In the ECO 3
revisions the ring withdraws a transfer still in flight when it sees the
core reset (the fall of the synchronized core-ready flag, while the core is
still in reset), so the image sent again holds every write answered before
it, and the commands waiting then are dropped.

The ring answers frames for the engine only while the core is ready, which
a flag of the core tells it. In the ECO 2 revisions the flag crosses into
the ring domain through a two-flop synchronizer that only the ring reset
pin clears, so every enable of a ring register comes from a ``ring_clk``
flop. Earlier revisions cleared a ring synchronizer asynchronously with the
flag, so that a core reset could change those enables inside a ``ring_clk``
capture window.

Latency and throughput
----------------------

From an upset to the first restore word, with edge 0 the edge that samples
``upset``:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - ``upset`` sampled into the three input registers
     - 0
   * - voted decision in the three copies; store read address and enable registered; ``acc_rollback`` registered
     - 1
   * - SRAM samples the address
     - 2
   * - read data register at the macro
     - 3
   * - decoder syndrome register
     - 4
   * - decoder locator register
     - 5
   * - corrected word register
     - 6
   * - ``acc_restore_data`` output register at the west edge
     - 7
   * - accelerator samples beat 0
     - 8

The specification allows at most 8, so this chain has no spare stage. With
one decoder the lane 1 word of each beat is corrected one cycle after lane 0
and goes straight into the output register, so beat 0 still arrives at edge
8. A restore is 256 beats: with two decoders the last beat is sampled at edge
263, within the specification's 512 / 2 + 16 = 272. With one decoder it is at
edge 518, within 512 + 16 = 528, but the sign-off limit of 272 cycles is
taken for two decoders, which is therefore the size built.

A checkpoint commits six cycles after its last beat is accepted, 261 cycles
after the snapshot point, within 256 + 16 = 272.

Size
----

The first synthesis of the full RTL gave 20,418 cells (3,638 registers) and
353,914 um2 of standard cells with two restore decoders. One decoder saves
about 2,600 cells (17,096 synthesized), two give about 29,800 placed and
routed cells with scan, the clock tree and repair (run 006), which is the
nearest to the planned 29,000, and only two decoders meet the restore limit.
``RESTORE_DECODERS`` is therefore 2. The frozen base RTL synthesizes to
18,859 cells (3,899 registers).

Log capacity
------------

At one sample in four, a rollback replays in full when the log holds every
sample from the committed snapshot through the restore and the catch-up.
Replay runs at one sample a cycle while new samples arrive at one in four,
so the catch-up takes a third of the backlog's age, and the log must hold
``(P + D + R) / 3`` entries, with ``P`` the cycles between snapshots, ``D``
from snapshot to commit and ``R`` the restore time:

.. list-table::
   :header-rows: 1

   * - revision, decoders
     - ``D``
     - ``R``
     - largest ``P`` for 512 entries
   * - base, 2
     - 261
     - 264
     - 1011
   * - base, 1
     - 261
     - 519
     - 756
   * - final, 2
     - 525
     - 264
     - 747
   * - final, 1
     - 780
     - 519
     - 237, shorter than ``D``: no full replay

With a full log the next sample overwrites the oldest entry and marks the
committed epoch not replayable, so a later rollback from it fails visibly
instead of replaying with a gap. ``acc_ckpt_request`` is raised at a
programmable fill level so that the accelerator checkpoints in time. At
one sample in four the fill reaches ``FILL_LEVEL`` about ``4 x FILL_LEVEL``
cycles after the snapshot, and the accelerator takes the next snapshot some
``r`` cycles after the request, so ``P`` is about ``4 x FILL_LEVEL + r``.
With ``r`` up to 40 cycles a full replay needs ``FILL_LEVEL`` of at most 242
in the base revision and 176 in the final one, with two decoders. With
``RESTORE_DECODERS`` 1, program ``FILL_LEVEL`` to 179 or less. The final revision's reset
value is therefore 176 (``0x0B0``), and the base ECO 1 revision's is 242
(``0x0F2``). Base 1.0 kept its frozen reset value of 384, at which the log
still holds every sample up to the commit (384 + 65 entries) but a rollback
late in a checkpoint does not replay in full, so a system that runs base
1.0 programs 242 or less. With 384 in the final revision the log would overflow 13 cycles
before every requested commit (384 + 131 entries).

Timing budgets
--------------

SRAM read path
   The macros give read data 5.04 to 5.39 ns after the clock at slow (the
   256x32 two-port macro is the slowest). With the 5% late derate that is
   5.66 ns; with 0.225 ns of uncertainty, about 0.15 ns of register setup and
   0.1 ns of wire, about 1.3 ns remain in a 7.5 ns cycle. Every macro output
   is therefore captured by a register at the macro's pin edge with no logic
   in front, and the macros' clock pins are clocked ahead of the register
   leaves, which adds the difference to this path.

Hold at macro inputs
   Data pins need up to 1.0 ns of hold at slow and 0.4 ns at fast (address
   pins 0.85 ns). Every macro input is driven straight from a register, its
   slew is capped, and the router's hold repair adds delay where the
   register's own clock-to-output is short.

Port budgets
   The outside takes 3.0 ns of each accelerator path, 3.75 ns of each
   front-end and upset path and 18 ns of each ring path, counted from the
   mean clock arrival at the port registers. Inputs go into a register at
   the port edge and outputs leave from one, so each port path is one
   buffer, a wire across at most the block's half width and a register,
   inside the remaining 4.5 ns (accelerator) or 3.75 ns (front-end).

Clock-domain crossings
   Only the handshake request, acknowledge, the holding registers and the
   reset synchronizers cross between ``clk`` and ``ring_clk``. Each crossing
   has a bounded maximum delay of one ``clk`` period, so that the holding
   register settles well inside the two-flop synchronizer's delay.

At 150 MHz (release 2.0). The grade keeps every budget above and shortens
the cycle to 6.667 ns (20/3 ns, written 6.666667 ns in the constraints so
that 40 ns is six ``clk`` periods). Setup uncertainty stays 0.225 ns, the
specification's floor, which is more than 3% of the new period.

SRAM read path
   Read data 5.04 to 5.39 ns after the clock at slow, 5.66 ns with the late
   derate. Less 0.225 ns of uncertainty, about 0.15 ns of register setup and
   0.1 ns of wire, about 0.5 ns remain, and the macro clock's lead over the
   register leaves (0.3 ns, as before) brings it to about 0.8 ns. The
   capturing register must stand at the macro's pin edge with no logic in
   front, as it does; no gate may be added on this path.

Register to register
   6.667 ns less 0.225 ns of uncertainty and about 0.35 ns of clock-to-output
   and setup leave about 6.1 ns of logic and wire at slow. At 133 MHz the
   worst paths spent up to 2 ns of that on slews of 1 to 2 ns behind
   single-drive gates on 75 to 256 fF of wire (run 022). The grade's layout
   holds every driver on a path with less than 0.5 ns of slack to 35 fF per
   unit of drive and every data slew of ``clk`` to 0.75 ns at slow (section
   150 MHz grade).

Port budgets
   Unchanged in ns: 3.0 ns outside for the accelerator, 3.75 ns for the
   front-end and upset inputs, 18 ns for the ring. Inside the block that
   leaves 3.67 ns (accelerator) and 2.92 ns (front-end) for a buffer, a wire
   and a register, counted from the mean clock arrival at the port
   registers. The scan ports keep 1.875 ns in functional and capture modes.

Clock-domain crossings
   Bounded to one ``clk`` period of the grade, 6.667 ns.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_store_l{0,1}_e{0,1}_data``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - store data, one per lane and epoch
   * - ``u_store_l{0,1}_e{0,1}_check``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.80 x 118.78
     - BCH check bits
   * - ``u_index_e{0,1}``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - epoch index
   * - ``u_log_e{0,1}_sample``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - log ring of each epoch, sample
   * - ``u_log_e{0,1}_tag``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - tag and check bits

The 14 macros cover 893,800 um2. Their BIST pins are tied inactive and
``A_DLY`` and ``B_DLY`` are tied to 1 in the wrappers.

Revisions
---------

The base revision commits an epoch once its last segment record is
written. The final drop adds verify-before-commit: the sequencer reads the
new epoch back through the restore decoders, recomputes each segment CRC and
commits only on a full match; on a mismatch it discards the epoch, keeps the
older one, and raises ``STATUS.verify_fail`` and ``COUNT_VERIFY``. It is
delivered as a patch to the RTL and is placed and routed again in the same
outline, with every pin and the keep-out unchanged.

Verify time. The read-back takes the restore's path, so it reads both lanes
of one word per cycle with two decoders, 512 lane words in 256 cycles, and
the pipeline behind the last read adds what it adds on restore. A restore
presents its last beat 263 cycles after the upset is sampled, of which one
cycle is the upset register ahead of the decision; the last segment's CRC
compare takes one cycle after the last beat's register, and the commit
decision one more in the voted loop. Verify starts in the cycle after the
last segment record, so it decides at ``W + 264``, inside the
specification's 512 / 2 + 16 = 272 cycles. With one decoder it would take
519 cycles, which is one more reason why two are built. A checkpoint then
commits 525 cycles after its snapshot point instead of 261, and the log
envelope above shrinks from 1011 to 747 cycles between snapshot points.

Base RTL freeze and outline
---------------------------

The base RTL is frozen at commit ``bd208d6``. Later RTL changes need a
reason from a report, a review or a failing test, and the final drop comes
as a patch on top of it.

The outline is set from the standard-cell area of the routed base design,
480,504 um2 (run 006, second pass), at 47% utilization, where utilization is
the placed standard-cell area without fill, decap or tap over the core less
the macros and the keep-out:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - routed standard-cell area
     - 480,504 um2
   * - free area at 47%
     - 1,022,349 um2
   * - macros
     - 893,783 um2
   * - keep-out, a quarter of the die width by a quarter of its height
     - 132,274 um2
   * - core margins
     - 10.08 um at the sides, 11.34 um at top and bottom
   * - die, the smallest of ratio 1.3 on whole sites and rows
     - 1656.48 x 1277.64 um (2.116 mm2)
   * - core
     - 10.08 11.34 1646.40 1266.30 (3409 sites, 332 rows)
   * - free area reached
     - 1,027,428 um2, so the routed base design sits at 46.8%

The flow derives the die and core from the one figure
``PLANNED_CELL_AREA`` in the flow settings, set to the routed cell area
above.

The specification expected the final drop to add about 8% of logic,
about 38,000 um2 at the routed density, or about 50.5% in the same outline.
Because the read-back reuses the restore's read, decode and CRC compare
path, it added 1.1% of synthesized cells, and the routed final revision
sits at 46.9% (run 016). The die at
47% is wider than the first synthesis gave (1605.60 x 1236.06 um), because
scan, tie cells, the clock tree and repair added 36% to the synthesized
area instead of the 20% that was allowed for.

Decoupling
----------

Decap cells fill the free row space left after global routing, except
about a tenth of the placed standard-cell area (45,356 um2), which stays
free for buffers and antenna diodes after routing. They are placed before
detailed routing, in whole gaps, nearest the largest static supply drop
first, so the reserve lies in the gaps reached last and in slivers
narrower than a decap cell. Fillers take what is left after routing. Decap
does not count towards utilization, which stays at 46.4%.

Each decap cell is an NMOS and a PMOS gate in inversion between VDD and
VSS. Its capacitance is that of the kit's transistor netlist in a
small-signal simulation at 1.2 V and 25 C, and it is about 5% lower at the
slow corner and 4% higher at the fast one. This is about three quarters of
the oxide capacitance of the gate area drawn in the cells' layout.

.. list-table::
   :header-rows: 1

   * - cell
     - gate area
     - capacitance
     - cells
     - area
     - capacitance placed
   * - ``sg13g2_decap_8``
     - 2.84 um2
     - 35.5 fF
     - 30,401
     - 386,117 um2
     - 1,079 pF
   * - ``sg13g2_decap_4``
     - 1.42 um2
     - 17.9 fF
     - 2,733
     - 19,835 um2
     - 49 pF
   * - total
     -
     -
     - 33,134
     - 405,952 um2
     - 1.13 nF

The 1.13 nF lies between VDD and VSS, so it is also the figure per rail:
each rail has all of it against the other, not half. At 32.9 mW the block
draws 206 pC from 1.2 V in a 7.5 ns cycle, and the standard cells alone
(without the 9.0 mW of the macros) draw 149 pC, so they switch 124 pF and
the decap is about nine times that. If the decap alone gave the standard
cells a whole cycle's charge, the supply would fall by 0.13 V (11%). The
grid refills it within the cycle, and the cells that do not switch also
decouple the rails but are not counted. The decap leaks about 25 uW at
typical, by Liberty.

Spare cells
-----------

Release 1.2 adds spare cells to both delivered revisions, so that a later
fix can be wired in with metal and via masks alone. They go into the routed
1.1 layouts by their own stage (``flow/spare_cells``), which places them in
fill and decap and routes only their tie nets, so the function, the timing
paths and the place of every 1.1 cell stay as signed off.

The mix follows this design's own late changes. The two ECO 1 cones needed
AND-OR-INVERT gates (``a22oi`` 59 times, ``a21oi`` 6, ``a221oi`` 3), OR-AND
gates (``o21ai`` 11), NAND and NOR gates, inverters (47), buffers (159, most
of them for long nets of the ECO) and one scan flip-flop with reset per
register added. Likely later fixes add to that: a CRC or BCH tree needs XOR
and XNOR gates, a select needs a 2:1 mux, a register that resets to 1 needs
a flip-flop with set, and a constant such as an ``ID`` bit needs a tie cell
of the other polarity. One island holds one cell of each function:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - inputs tied low
     - inputs tied high
   * - flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     - ``CLK D SCD SCE RESET_B``
     -
   * - flip-flop with set
     - ``sg13g2_sdfbbp_1``
     - ``CLK D SCD SCE SET_B``
     - ``RESET_B``
   * - XOR, XNOR
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - all
     -
   * - AND-OR-INVERT, OR-AND-INVERT
     - ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - all
     -
   * - NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     -
     - all
   * - inverter
     - ``sg13g2_inv_1``
     - ``A``
     -
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - ``S``
     - ``A0 A1``
   * - buffer for a long net
     - ``sg13g2_buf_4``
     - ``A``
     -
   * - ties
     - 3 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``
     -
     -

``a22oi`` with one input tied high is an ``a21oi``, so the island carries
the four-input gate only. The mix is listed in ``flow/spare_cells/mix.txt``,
which the stage and the floorplan check both read.

Connection. Every spare input is tied to a tie cell of its own island, at
most 8 inputs to a tie (the library's fanout limit), so no tie net leaves
its island. The 31 inputs of an island need three low ties and one high tie,
and they are spread so that the high tie keeps one load free for a constant
that a fix needs. Outputs are left open. The flip-flops are held: the
clock is tied low, data and scan inputs low, the reset flip-flop in reset
and the set flip-flop in set, so that their outputs are defined from power-up
and they draw no clock power. They are kept off the clock trees, because a
flip-flop on a leaf would load a tree that is frozen and signed off, and out
of the scan chains, because a chain through a spare would change the
signed-off shift paths and the chain lengths. A fix that takes a spare
flip-flop therefore connects in metal:

* ``CLK`` to a leaf net of its clock near the island, whose buffer must stay
  within the fanout limit of 8 (or to a spare ``buf_4`` of the island driven
  from that leaf, with the added delay checked as skew),
* ``RESET_B`` (or ``SET_B``) to the reset net of its domain, the output of
  that domain's reset synchronizer tree, and the other asynchronous pin
  high,
* ``SCE`` to ``scan_en`` and ``SCD`` to the scan output of a neighbour in
  the chain, with the following flop moved behind it, or it leaves ``SCE``
  low and the flop unscanned, which the fix then lists as a test coverage
  loss.

Placement. Every placed logic cell (not fill, decap, tap, macro or spare)
has an island within 150 um, Manhattan distance between its centre and the
centre of the island. Cells within 20 um of a flip-flop of the ring, the
ring crossing, the sequencer or the status unit (``u_ring``, ``u_cdc``,
``u_seq``, ``u_status``), where both ECO 1 changes landed, get an island
within 120 um. The stage finds the fewest island centres that meet both
reaches (a k-centre refinement, in which a Manhattan circle is a square in
x + y and x - y), moves each to the nearest site where the whole island
fits into runs of fill and decap cells, and takes a decap cell only where
no fill is as near (a decap cell counts as 6 um more distance). Runs of
16.8 um for a flip-flop are rare in the dense bands, so a flip-flop goes up
to five times farther from its site than the gates where none is near. In
half the islands every cell lies within 32 um (base) or 43 um (final) of
the island's centre; the farthest cell of any island, a flip-flop, lies
224 um from it.

Count. The logic lies in bands up to 220 um tall between macro rows, so an
island reaches about 80 to 300 um of a band's length. The 150 um reach
alone takes 60 islands (base) and 63 (final); the ring and control cells
add 14 and 16. At 15 cells an island that is 1,110 cells (base, 74
islands) and 1,185 (final, 79 islands), or 4.1% and 4.3% of the 27,097 and
27,318 logic cells, about twice the 2% (400 to 700 cells) that was first
planned. The reach decides the count, since every island must hold the
whole mix. The spares take 1,702 and 1,876 decap cells out (55.6 pF and
60.6 pF, 5.0% and 5.5% of the decap of 1.1) and 630 and 538 fill cells.

Every spare cell and tie net begins with ``spare_``: a cell is
``spare_NN_FUNCTION`` (``spare_07_xor``), a tie ``spare_NN_tie_loK`` or
``spare_NN_tie_hiK`` and its net ``spare_NN_loK`` or ``spare_NN_hiK``, where
``NN`` numbers the island from the south-west. Spare cells are left out of
the placed-cell count and the utilization (46.5% base and 47.0% final
without them).

The 150 MHz grade plans its islands before detailed placement, with the
same mix, ties and reaches (150 um to every logic cell, 120 um to the
cells near ring, crossing, sequencer and status flip-flops), and every cell
of an island within 40 um of its centre. Right after global placement and
scan stitching the plan takes the fewest centres over the placed cells and
over points every 10 um along the rows, since repair and the clock tree
also put cells where placement left the rows empty (three repair buffers
in row 3's channel were beyond 150 um when the channels had no points); a cell that global placement left off the rows counts
at the nearest row. Each island is then one block of three rows (two in a
narrow place), 34 um wide, fixed, at the cheapest spot near its centre, so
its cells lie within 18.3 um of it; ``dont_touch`` keeps repair, the clock
tree and hold repair off the spares and their tie nets, and the flip-flops
stay off the chains, which are stitched before. Decap comes after, before
detailed routing. The islands follow each new placement: release 2.0 had
89 (base, 1,335 cells) and 81 (final, 1,215), release 2.1 has 76 (1,140)
and 81 (1,215), against 1.2's 74 and 79; the decap is 998 pF (base) and
974 pF (final) in release 2.1, against 1,123 and 1,106 pF on the grade's
first layouts without spares (run 023a). The floorplan check holds the
grade to the 40 um (``SPARE_SPREAD_UM``) and was seen to fail with one
island cell moved 60 um away (``make floorplan-check-faults
REV=final-150``).

150 MHz grade
-------------

Release 2.0 is a faster grade of both revisions for the same chip slot
(signed off in release 2.1):
base 150 and final 150 carry the RTL of base ECO 1 and final ECO 1
unchanged and are synthesized, placed and routed anew for ``clk`` at
150 MHz, in the outline, pins, pin order and keep-out of release 1.2. Their
flow settings are those of the 133 MHz revisions with the changes below,
each in ``flow/config_150.mk`` with its reason. The 133 MHz revisions keep
their own settings and rebuild as before.

Where the 133 MHz layouts stood. Timed with the grade's constraints on
sign-off's extraction, the routed 1.2 layouts missed by 0.288 ns (base) and
0.598 ns (final), with 24 and 46 failing endpoints (run 022). No path class
missed by logic depth: every failing path carried single-drive gates or
register outputs on 75 to 256 fF with slews of 1.0 to 2.0 ns at slow. The
SRAM read paths kept +0.26 ns or more, and no SRAM write path was among the
100 worst. None of the classes asked for an RTL change, so the grade has
none: the fixes are in the floorplan, placement, repair and clock tree, in
that order.

Floorplan. The macros keep their rows. The data macros of rows 1 and 2
stand 6.72 um east of the core edge, which widens the west margin beside
the two rows back to back from 10 to 17 um; the step is the largest that
keeps every macro edge 4 um from the TopMetal1 straps, short of 28 um. The
gap between the keep-out and the index pair, the west entrance of the index
band, is kept for routing like the channels through the macro rows. The
register-to-macro-pin distance needed nothing: every macro output is
captured at the macro's pin edge, and the read paths meet with room.

Placement. The spare islands are planned on the globally placed cells and
placed before repair, the clock tree and detailed placement (section Spare
cells, and below). Global placement, legalization and repair then work
around them.

Repair. Two rules come before setup repair, after placement and after the
clock tree (``flow/critical_drivers.tcl``): every cell output on a path
with less than 0.5 ns of slack drives at most 35 fF per unit of its drive
strength, and every data path of ``clk`` keeps its slews under 0.75 ns at
slow. The load limit goes on the driver's pin for the flow's session only,
never into the constraints, and repair upsizes the driver or buffers its
net. The steps time and repair the layout as sign-off will read it (its
extraction corner and derates) and keep 1% of the period (0.07 ns) in hand.
The slow corner's extraction is 12% above the flow's own, which had
hidden 0.4 ns of the 133 MHz layouts' misses (run 022). The ECO on the
routed database now also takes every driver over its load limit at
sign-off's extraction.

Clock tree. Timed as sign-off reads it, the tree builder spent skew on
paths of its own choosing (0.83 to 0.89 ns between the earliest and the
latest register of ``clk``), so its skew is bounded to 0.15 ns. The SRAM
clocks move ahead of the register leaves after the tree, as at 133 MHz, for
the read paths; hold repair and sign-off check hold at the macro inputs.
From release 2.1 the grade's clock tree script (``flow/post_cts_150.tcl``)
changes two things after the tree, both found in the leaves of release 2.0
(``flow/checks/clock_leaves.tcl``, run 025). Each moved SRAM clock pin gets
a ``sg13g2_buf_4`` of its own beside the driver of the earlier net it taps,
and no net driven by a ``buf_1`` or ``buf_2`` is tapped: in 2.0 the moved
pins hung straight on tree nets, with the wire across to the macro, and the
logger and port registers below those nets, beside the log macros, became
the latest leaves of final 150 (0.441 ns of register skew at slow). Then
each stage of drive 1 or 2 above the latest register leaf is tried one size
up, and the change that narrows the registers' spread the most is kept,
until the spread by the placement estimate is 0.1 ns: the tree builder pads
early branches with chains of ``buf_1`` and ``inv_1``, whose delay grows
most once routed (base 150 in run 025a: 0.165 ns estimated, 0.349 ns
routed).

Grid. The stacked vias from the rails to the TopMetal1 straps take two
cuts a layer from release 2.1 (``flow/pdn_150.tcl``), in place of the ten
that filled the strap's 4 um: the full stacks left no vertical track of
Metal2 or Metal4 under a strap, and the gcell columns under the straps kept
a third of their neighbours' capacity (10 tracks against 29). Each stack
carries a few tens of microamperes. Straps, pitch, pins and TopMetal1 stay
as they were, and TopMetal2 stays free.

Global route. Row 3 is the one passage between the south band (index,
south check macros, ring pins) and the lanes: its channel of 149 um and the
two die margins carried most of the overflow. The router gets 100 rounds in
place of 30 (it was still gaining when it stopped), Metal2 keeps 20% of its
capacity for pin access in place of 30%, and Metal4 and Metal5, which reach
no pin, 5% in place of 10%. With the full stacks of release 2.0, 85 tracks
(base) and 87 (final) stayed above the adjusted capacity at the mouth of row
3's channel. From release 2.1 the narrower stacks took that to 36 and 10
(run 025a), Metal3 keeping 20% in place of 30%
(``flow/global_route_150.tcl``) to 2 and 3 (run 025b), and two more
incremental passes round the congestion before antenna repair
(``flow/post_global_route_150.tcl``) take off a further part of what repair
leaves. The aim of no overflow before detailed routing is still not met on
the signed-off layouts (figures in *Elgafar-CRE releases*, section Targets
of the grade, and in ``tb/pending``): what is left lies in gcells that
macros cover in part, and detailed routing ends clean.

Result. Release 2.0 (run 023m): setup +0.367 ns (base) and +0.287 ns
(final) at slow with 5% OCV, hold +0.054 and +0.079 ns at fast, no failing
endpoint; the largest slew on the 100 worst paths fell from 1.605 and
2.016 ns to 0.583 and 0.615 ns; the final grade's register skew of ``clk``
at slow was 0.441 ns, over the own clock check's 0.3 ns. Release 2.1 (run
025): setup +0.510 and +0.293 ns, hold +0.065 and +0.064 ns, register
skew 0.224 and 0.207 ns, 5 and 27 tracks of overflow before detailed
routing, static drop 0.167% and 0.205%, SIGNOFF PASS on both.

Low-power revisions
-------------------

Release 3.0 adds two revisions for the 133 MHz slot, base-lp and final-lp.
They carry the RTL, ``ID``, bench and patches of base ECO 1 and final ECO 1
unchanged and are synthesized, placed and routed anew for ``clk`` at 7.5 ns,
in the outline, pins, pin order and keep-out of release 1.2. Their flow
settings are those of the 150 MHz grade with the 133 MHz constraints and the
changes below, each in ``flow/config_lp.mk`` or in the tools' make include
with its reason (*Tools*). Every change answers a line of the power
breakdown of release 1.2, and each was judged after the clock tree, with the
same estimate, before a layout was routed (run 028).

Where the power goes. On the workload run, at the typical corner of
sign-off's power figure, base spare draws 33.0 mW and final spare 43.5 mW.
The registers' clock pins and the SRAMs draw two thirds of it, and no layout
moves them: a flop's clock pin costs the same at every slew that the tree
can give it, and the SRAMs' energy follows their enables and pin values. The
clock network drew 5.7 and 7.0 mW beside the pin load of its leaves. Its
tree was 22 to 33 stages deep, with 1,049 and 1,071 buffers and inverters on
``clk``, stages no more than 151 um apart and chains of up to 8 stages that
balance the gated branches: the four clock gates drive their 1,216 registers
over half the die, so the tree builder reaches them about 1.3 ns before the
last register and pads the ungated branches to match. The final revision
draws 10.5 mW more than base, and 9.7 mW of that is function: the verify
read-back keeps the decoders' clock gate open 42% of the time against 11%,
reads every checkpoint back out of the store SRAMs and moves the decoder
logic. The remaining 0.8 mW is its deeper, more padded tree.

The table gives the power budget by group before and after, in mW, from
sign-off's power table on the workload run (``make power-breakdown``).

.. list-table::
   :header-rows: 1

   * - group
     - base spare (1.2)
     - base-lp
     - final spare (1.2)
     - final-lp
   * - clock network: tree cells and wires, clock gates
     - 5.74
     - 4.04
     - 6.95
     - 4.27
   * - register clock pins
     - 13.51
     - 13.37
     - 15.03
     - 14.82
   * - register internals
     - 2.05
     - 1.92
     - 3.59
     - 3.47
   * - combinational logic with repair, hold and port buffers
     - 2.62
     - 2.40
     - 3.95
     - 3.73
   * - SRAMs
     - 9.04
     - 9.04
     - 13.95
     - 13.95
   * - leakage
     - 0.03
     - 0.03
     - 0.03
     - 0.03
   * - total
     - 32.99
     - 30.81
     - 43.49
     - 40.28

Clock tree. The tree's stages may stand up to 300 um apart in place of
151 um, the sinks of a leaf cluster span at most 100 um, and the leaves aim
at a slew of 0.18 ns at the slow corner in place of the library's 0.084 ns.
That stays under sign-off's 150 ps at the typical corner. The tree has 11
to 15 stages and 700 to 810 buffers on ``clk``, and the fanout limit of 8
keeps about 500 leaves. The aim alone deepened the tree and the spacing
alone added leaves, so both go together. The skew stays bounded at
0.15 ns, and the SRAM clocks still move ahead of the register leaves.

Placement and repair. The workload's ports are played through the netlist
in global placement, repair and the tree, and each step prices power at 1%
of area for 1% of power. Setup repair gives slack beyond the clock to area
and power. The load rule of the grade on drivers of paths with less than
0.5 ns of slack stays, so the worst paths keep strong drivers (the 1.0 final
layout ran single-drive AOI gates at slews up to 1.65 ns on its worst path).
The slew cap on every other data path of ``clk`` is eased from 0.75 to
1.2 ns, since at 7.5 ns it added some 500 buffers for no path that needed
them.

Synthesis. Synthesis reads the same workload and prices the switching of
its gates, with no clock gates beyond those of the RTL, at the same area.

ECO. A macro output has no larger size, so the ECO on the routed database
buffers a macro output over its load limit beside its pin: final-lp's first
layout left an SRAM output on 79 fF against its 64 fF.

What was tried and not kept: power priced at 2% and 3% of area (the
registers lined up for their tree, no gain), a hold margin of 0.05 ns (115
fewer hold buffers, 0.03 mW), placement blockages over the gcells at the
macros' inner corners and macro edges moved onto the router's gcell grid
(both against the overflow, neither lowered it), and six incremental passes
of global routing in place of two (no change after the second).

Result. Release 3.0 (run 028, commit of the flow ``16a8c15``): SIGNOFF PASS with
``--record`` on both (028b, 028c). The workload run draws 30.81 mW (base-lp)
and 40.28 mW (final-lp), 6.6% and 7.4% below release 1.2, against the
target of 10%. The clock network fell by 30% and 39% (to 4.04 and
4.27 mW), the logic with its buffers by 8% and 5%, and the registers' clock
pins and the SRAMs, two thirds of the total, stayed. Three attempts missed
the target, and it stands with its figures in ``tb/pending``. Setup +0.200
and +0.548 ns at slow, hold +0.069 and +0.074 ns at fast, register skew of
``clk`` at slow 0.193 and 0.220 ns, 4 and 6 tracks of overflow before
detailed routing (the aim of none is not met either), static drop 0.171%
and 0.138%, decap 1,058 and 1,036 pF.

ECO 2 revisions
---------------

Release 3.1 lays out base ECO 2 and final ECO 2 anew with the flow and
settings of the low-power revisions and their own constraints
(``flow/elgafar_cre_eco2.sdc``, in which the core-ready flag is a
synchronized crossing). The repair of the status after a ring reset was
first a reset of the 205 status flops. With its reset tree in the ring's
corner, base ECO 2 left 79 tracks of overflow before detailed routing,
against 4 on base-lp, so one flag that forces the status reads to 0
replaced it (33 tracks, and 10 on final ECO 2). Result (run 030, flow of commit ``f6bada9``):
SIGNOFF PASS with ``--record`` on both, setup +0.242 and +0.046 ns at slow,
hold +0.038 and +0.073 ns at fast, 30.62 and 40.44 mW on the workload run,
static drop 0.135% and 0.158%.

ECO 3 revisions
---------------

Release 3.2 lays out base ECO 3 and final ECO 3 anew with the flow,
settings and constraints of the ECO 2 revisions. Base ECO 3 as routed
missed setup at sign-off by 0.286 ns on 11 restore decoder endpoints, where
single-drive gates drive long wires, so for the ECO 3 revisions the ECO on
the routed database also takes every stage of 0.25 ns or more on a path
below 0.05 ns, at sign-off's extraction, upsizes it two steps, or buffers
it when it takes 0.5 ns or more and has no larger size. Result (run 031,
flow of commit ``af8086a``): SIGNOFF PASS with ``--record`` on both, setup
+0.117 and +0.361 ns at slow, hold +0.044 and +0.040 ns at fast, 30.63 and
40.49 mW on the workload run, static drop 0.136% and 0.166%, 2 and 15
tracks of overflow before detailed routing.
