Elgafar-CRE interface
=====================

Elgafar-CRE sits between the sensor front-end and the processing accelerator.
It stores the accelerator's state as a checkpoint, logs every front-end sample
delivered since that checkpoint, and after an upset streams the committed state
back to the accelerator and replays the logged samples. This document gives
what you see at the ports and in the ring registers, fully enough to verify the
block from. The numbers here are the ones the testbench checks.

Cycles count rising edges of ``clk``. "Edge N" is the rising edge at which a
port is sampled, by the engine for inputs and by the receiver for outputs.
Every output is driven from a register, so an output loaded at edge N is
sampled by its receiver at edge N+1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assert
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous assert
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use; 1 bypasses the reset synchronizers and enables the clock gates
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 6 on ``clk``, 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 in the RTL, connected by scan insertion
   * - ``acc_cap_valid``
     - in
     - 1
     - ``clk``
     - capture beat valid
   * - ``acc_cap_ready``
     - out
     - 1
     - ``clk``
     - engine accepts a capture beat
   * - ``acc_cap_data``
     - in
     - 128
     - ``clk``
     - capture beat, lane 0 in ``[63:0]``, lane 1 in ``[127:64]``
   * - ``acc_cap_last``
     - in
     - 1
     - ``clk``
     - marks beat 255 of a checkpoint
   * - ``acc_restore_valid``
     - out
     - 1
     - ``clk``
     - restore beat valid, no back-pressure
   * - ``acc_restore_data``
     - out
     - 128
     - ``clk``
     - restore beat, same lane order as capture
   * - ``acc_restore_last``
     - out
     - 1
     - ``clk``
     - marks beat 255 of a restore
   * - ``acc_restore_error``
     - out
     - 1
     - ``clk``
     - the rollback has failed; held until the next rollback starts or a core reset
   * - ``acc_sample_valid``
     - out
     - 1
     - ``clk``
     - sample valid, live or replayed, no back-pressure
   * - ``acc_sample_data``
     - out
     - 32
     - ``clk``
     - sample value
   * - ``acc_sample_tag``
     - out
     - 9
     - ``clk``
     - the sample's time tag, as received on ``fe_tag``
   * - ``acc_sample_replay``
     - out
     - 1
     - ``clk``
     - 1 for a sample replayed from the log, 0 for a live one
   * - ``acc_sample_error``
     - out
     - 1
     - ``clk``
     - the replayed sample in this beat had an uncorrectable log entry
   * - ``acc_ckpt_request``
     - out
     - 1
     - ``clk``
     - the engine asks for a checkpoint
   * - ``acc_rollback``
     - out
     - 1
     - ``clk``
     - one-cycle pulse that starts every rollback
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     - front-end sample valid, no back-pressure
   * - ``fe_data``
     - in
     - 32
     - ``clk``
     - front-end sample
   * - ``fe_tag``
     - in
     - 9
     - ``clk``
     - front-end time tag
   * - ``upset``
     - in
     - 4
     - ``clk``
     - upset detectors; a rising edge of any bit starts a rollback
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring frame valid
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - forwarded frame valid
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - forwarded frame

The parameter ``RESTORE_DECODERS`` (1 or 2, default 2) sets the number of
restore-path decoders. The parameter ``RING_BLOCK_ID`` (default ``6'h11``) is
the engine's address on the ring.

Checkpoint capture
------------------

A checkpoint is exactly 256 beats. Beat ``k`` carries word ``k`` of lane 0 in
``acc_cap_data[63:0]`` and word ``k`` of lane 1 in ``acc_cap_data[127:64]``. A
beat is accepted at an edge where ``acc_cap_valid`` and ``acc_cap_ready`` are
both 1. The accelerator may leave gaps in ``acc_cap_valid``.

``acc_cap_ready`` is 1 while the engine is idle, out of reset, has loaded its
control image since the last core reset, and has capture enabled
(``CONTROL.capture_enable``). Once the first beat is accepted, ready stays 1
until beat 255 is accepted, so the engine never back-pressures a checkpoint.
Ready is 0 during a restore and a replay, and after a rollback it is not 1
before ``L + 3`` (``L`` the edge of the last restore beat), when the last
segment's CRC check is done.

The edge that accepts beat 0 is the snapshot point, edge ``S``. The checkpoint
holds exactly the samples that the accelerator took on ``acc_sample_*`` at
edges before ``S``. The first sample delivered at or after ``S`` is the first
one that a rollback to this checkpoint replays.

``acc_cap_last`` must be 1 on beat 255 and 0 on every other beat. A beat
that breaks this rule (``acc_cap_last`` 1 before beat 255, or 0 on beat 255)
aborts the checkpoint: the new epoch is discarded, the older committed epoch
stays committed, ready is 0 at the edge after that beat, and ready is 1 again
at most four cycles later. A ring abort command aborts a checkpoint in
progress the same way, if it reaches the core before the commit edge.

Commit. Beat 255 is accepted at edge ``B``. The engine writes the last segment
records and the index header and commits the new epoch at edge ``C = B + 6``.
Ready is 1 again from edge ``C + 1`` (so it can be sampled high at ``C + 1``).
``capture_cycles`` is ``C - S``, which is 261 for a checkpoint without gaps
(limit 272). In the final revision the commit waits for verify (section
Verify before commit); ``capture_cycles`` is then measured to ``W = B + 6``,
the edge by which the last segment record is written, and is still 261. On commit the older epoch is freed, and the log entries before
the new epoch's start point are freed.

Verify before commit (final revision)
-------------------------------------

In the final revision the engine does not commit at edge ``C``. The last
segment records are written by edge ``W = B + 6`` as before, and the engine
then reads the new epoch back, both lanes of one word per cycle in word
order, through the restore decoders. It recomputes each segment's CRC-32
from the corrected words, reads each segment record, and compares them as a
restore does. Nothing appears on ``acc_restore_*`` during verify, and
``STATUS.state`` reads 2. Every word is read, whatever the first mismatch,
so the decision always falls at edge ``V = W + 264`` with two decoders
(``verify_cycles``, limit 272) and ``V = W + 519`` with one.

.. list-table::
   :header-rows: 1

   * - what verify finds in the new epoch
     - result at edge ``V``
   * - every word correctable (none, one or two bad bits) and every segment CRC equal to its record
     - the new epoch is committed, exactly as the base revision commits at ``C``
   * - an uncorrectable store word in either lane, a segment CRC that differs from its record, or an uncorrectable segment record
     - the new epoch is discarded, the older committed epoch (if any) stays committed with its marks, ``STATUS.verify_fail`` is set, ``COUNT_VERIFY`` and the discarded count in ``EPOCH`` rise by one

The final revision is built with two decoders. With one, verify would take
519 cycles, above the limit of 272, and no rollback during verify could
replay in full (the plan's section Log capacity).

Words corrected during verify are not counted in ``COUNT_CORRECT``, which
counts restore beats only, and a mismatch sets ``verify_fail`` alone, not
``fail_store`` or ``fail_crc``, which belong to rollbacks. The header record
is not read, as on restore. Wherever sections Rollback and restore and
Conflicts name the commit edge ``C``, the final revision's commit edge is
``V``.

Until edge ``V`` the checkpoint is still in progress, and the rules of a
checkpoint in progress apply:

- ``acc_cap_ready`` is 0 from edge ``B + 1`` through ``V``, so
  ``acc_cap_valid`` during verify is not accepted. It is 1 again from
  ``V + 1`` after a commit or a mismatch; after an upset or an abort the
  rules of those cases apply.
- An upset rising edge sampled at edge ``U`` discards the new epoch when
  ``V >= U + 1``, and a rollback of the older committed epoch follows with
  the timing of section Rollback and restore (``acc_rollback`` at ``U + 2``,
  beat 0 at ``U + 8``). With no committed epoch it is counted as an upset
  with no epoch. With ``V <= U`` the verify result stands and, if it
  committed, the new epoch is the one restored. An epoch discarded by an
  upset or an abort does not count as a verify mismatch.
- A ring abort command that reaches the core at an edge up to ``V - 1``
  discards the new epoch the same way, with no verify mismatch counted, and
  one that reaches it later finds the decision taken. Since a ring write
  reaches the core up to 16 ``ring_clk`` periods after its frame, an abort
  frame within that window of ``V`` may have either outcome. An abort acts
  on the checkpoint in progress when it reaches the core, so a late one
  aborts a new checkpoint that has started since ``V``.
- An abort, or an upset that discards the new epoch, ends verify at once:
  its reads stop before ready can rise again, so a new checkpoint never
  writes a store macro that verify is reading.
- Scrubbing stays paused, and resumes on the committed epoch after ``V``.
- Samples are delivered live and logged as at any other time. They follow
  the new snapshot point, so a rollback to either epoch replays them. The
  log fill still counts from the older committed epoch's snapshot point,
  and the overflow marks of section Log and checkpoint request apply to the
  checkpoint until ``V``. A discarded epoch takes its own mark with it.
- ``acc_ckpt_request`` follows the older committed epoch until ``V``. After
  a verify mismatch it is 1 until the next commit or core reset, so that the
  accelerator takes a new checkpoint.

A core reset during verify ends it like any checkpoint: the core returns to
idle with no committed epoch. A ring reset during verify does not stop it.
Error injection (section Register ring) plants faults that verify finds:
store target 0 with three mask bits, target 1 with one to four mask bits or
with its mask bits within 32 adjacent positions (the CRC-32 changes for
every such mask in a 2048-bit segment), and a segment record with two mask
bits each fail verify; one or two bits in a store word, or one in a
segment record, are corrected and the epoch commits.

Rollback and restore
--------------------

A rollback starts on a rising edge of any bit of ``upset``: the bit is 1 at
edge ``U`` and was 0 at edge ``U - 1``. A bit held high starts nothing more.
What happens then depends on what is committed:

.. list-table::
   :header-rows: 1

   * - committed epoch
     - result
   * - none (after a core reset, or after every checkpoint was discarded)
     - the upset is counted and ``STATUS.upset_no_epoch`` is set; nothing is restored and ``acc_rollback`` stays 0
   * - restorable
     - restore and replay, as below
   * - marked not restorable or not replayable
     - restore runs as below with ``acc_restore_error`` 1 from beat 0 on, and no replay follows

``acc_rollback`` is 1 at edge ``U + 2`` only. Restore beats follow:

.. list-table::
   :header-rows: 1

   * - ``RESTORE_DECODERS``
     - beat ``k`` is sampled at edge
     - last beat
     - ``upset_to_restore_cycles``
     - ``restore_cycles``
   * - 2
     - ``U + 8 + k``
     - ``U + 263``
     - 8
     - 263
   * - 1
     - ``U + 8 + 2k``
     - ``U + 518``
     - 8
     - 518

``acc_restore_valid`` is 1 exactly at those edges, and ``acc_restore_last`` is
1 with beat 255. Each beat carries the committed epoch's word ``k`` of both
lanes, with every single and double bit error corrected.

An upset discards the checkpoint in progress, also when no epoch is committed
(it is then counted as an upset with no epoch): an upset sampled at edge ``U``
discards a checkpoint whose beat 0 was accepted at or before ``U + 1`` and
whose commit edge ``C`` is at or after ``U + 1``, and the older committed
epoch is restored. A beat 0 accepted at ``U + 1``, where ready may still be 1,
starts a checkpoint that is discarded at once and counted as discarded. With
``C <= U`` the new epoch is committed and is the one restored. Ready is 0 from
edge ``U + 2`` on, and no capture beat is accepted after edge ``U + 1``. When
nothing is restored (no committed epoch), ready is 1 again at most four cycles
after ``U + 2``. With no committed epoch and no checkpoint in progress, an
upset leaves ``acc_cap_ready`` as it is. A beat accepted at ``U + 1``, or in
the cycle in which an abort reaches the core, is not written and uses up no
injection.

A rising edge of ``upset`` during a restore or a replay restarts the rollback
from beat 0 with the same timing. A restore beat sampled at the same edge as
the new ``acc_rollback`` pulse still belongs to the abandoned restore. No beat
is presented from edge ``U + 3`` until the new beat 0 at ``U + 8``.

``acc_restore_error`` rises at most two cycles after the beat that showed the
fault, for an uncorrectable word (three bad bits), for a segment whose
recomputed CRC-32 differs from its record, and for an uncorrectable segment
record, which counts as a CRC fault of its segment. For a CRC fault the beat
is the segment's last beat. Restore and verify compare the CRC, segment and
lane fields of a segment record (bits 35:0), and a mismatch in any of them is
a CRC fault of its segment. The sequence number is not compared. The header record is not read on restore: the sequencer holds
the start pointer and the marks. The error stays 1 until the next
``acc_rollback`` pulse (it is 0 at the edge where that pulse is sampled) or a
core reset, also when it rises after the last beat. The accelerator must act
on it during replay too. A failed rollback, by either error output, marks the
committed epoch not restorable and raises ``acc_ckpt_request``.

Replay and live samples
-----------------------

Live path. A sample with ``fe_valid`` 1 at edge ``F`` is delivered on
``acc_sample_*`` at edge ``F + 2``, with ``acc_sample_replay`` 0, unless a
rollback is in progress. Every delivered sample is written to the log once.

During a rollback no sample is delivered from edge ``U + 3`` until the replay.
Samples that arrive meanwhile are written to the log and replayed.

Replay. The first replayed sample is sampled at the edge directly after the
last restore beat (``replay_gap_cycles`` is 0). Replayed samples carry
``acc_sample_replay`` 1 and follow at one per cycle, starting with the first
sample delivered at or after the restored epoch's snapshot point, in the
order in which the front-end sent them. When the replay has caught up with
the samples that arrived, delivery goes back to live at the next sample
without a gap in the order: every sample after the snapshot point reaches the
accelerator exactly once after the restore, replayed or live. If the log
holds no sample when the restore ends, delivery goes straight back to live.

An uncorrectable log entry (two bad bits) is delivered with
``acc_sample_error`` 1, ends the replay, and marks the rollback failed on the
ring. ``acc_restore_error`` stays 0 when ``acc_sample_error`` ends the replay.
A single bad bit is corrected and counted. After a failed rollback, whether by
``acc_restore_error`` or ``acc_sample_error``, the engine delivers no more
replayed samples; at most two replayed samples follow a late
``acc_restore_error``. Let ``X`` be the edge at which the error output is
first sampled high and ``L`` the edge of the last restore beat. A sample with
``fe_valid`` at edge ``F`` and ``F + 2 > max(X, L)`` is delivered live at ``F
+ 2``; the samples between that were not replayed are not delivered. Ready
stays 0 until ``max(X, L) + 1``.

Time tag. The engine counts samples with a 9-bit wrapping counter. The first
sample after a core reset loads it from ``fe_tag``. Every later sample is
expected to carry the counter plus one; a sample whose ``fe_tag`` differs is
counted in ``COUNT_TAG`` and sets ``STATUS.tag_mismatch``, and the counter is
realigned to that ``fe_tag``. The sample is logged and delivered with its
``fe_tag`` either way, so ``acc_sample_tag`` always equals the ``fe_tag`` it
arrived with.

Log and checkpoint request
--------------------------

The log holds 512 entries. Its fill is the number of samples delivered or
logged since the committed epoch's snapshot point. A sample counts in the fill
from the edge after the one that takes it. With a committed epoch and a full
log, the next sample overwrites the oldest entry and marks the committed epoch
not replayable (``STATUS.log_overflow``). A checkpoint in progress is marked
the same way only if the overwritten entry is its own first sample, with or
without a committed epoch, and the mark is carried through its commit. With no
committed epoch and no such mark, a full log simply overwrites its oldest
entry. An overflow while a rollback from the committed epoch is in progress
fails it: ``acc_restore_error`` rises within two cycles and the replay stops.
An overflow within two cycles of the replay's catch-up may fail the rollback
or only mark the epoch. No sample is lost either way.

In the ECO 2 revisions, a sample taken at or before the upset edge ``U``
that overflows the log marks the epoch before the decision: the restore
runs with ``acc_restore_error`` from beat 0 and ``STATUS.fail_marked``, also
when the upset restarts a rollback in progress. A later overflow fails the
rollback as an overflow in progress. Earlier revisions miss the overflow by
a sample taken at ``U`` itself (section Revisions).

``acc_ckpt_request`` follows these conditions within 16 cycles. It is 1 while
the core is out of reset and any of these holds: no epoch is committed, the
committed epoch is not restorable or not replayable, the log fill has reached
``FILL_LEVEL``, or (final revision) the checkpoint has failed its verify since
the last commit or core reset. Since a sample counts from the edge after the
one that takes it, ``acc_ckpt_request`` can be 0 for one cycle at a commit
before the new epoch's fill raises it.

Scrubbing
---------

While no checkpoint, restore or replay is in progress, and scrubbing is
enabled, the engine reads one word of the committed epoch (both lanes) every
``SCRUB_INTERVAL`` cycles, in address order. A word with one or two bad bits
is written back corrected and counted in ``COUNT_SCRUB``. An uncorrectable
word marks the committed epoch not restorable, sets ``STATUS.scrub_fail`` and
raises ``acc_ckpt_request``.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - an upset and a commit in the same cycle
     - the upset wins: a commit at ``C >= U + 1`` is discarded and the older epoch restored
   * - restore or verify against a scrub read or write-back on a store macro
     - the restore or verify wins; the scrub read and any pending write-back are dropped and the word is scrubbed on a later pass
   * - an upset during verify (final revision)
     - the upset wins: a verify deciding at ``V >= U + 1`` is dropped, the new epoch discarded and the older epoch restored
   * - a ring abort or ``acc_cap_valid`` during verify (final revision)
     - an abort that reaches the core before ``V`` discards the new epoch; ``acc_cap_valid`` is not accepted, ready being 0
   * - a replay read of the entry being written
     - the value being written is delivered, as a replayed sample
   * - a checkpoint start during a restore or replay
     - not possible: ready is 0
   * - a ring write while the core is in reset
     - not accepted: the frame is forwarded with the response bit 0 and no register changes. In the ECO 2 and ECO 3 revisions a write sampled at the first two ``ring_clk`` edges after ``rst_n`` falls is accepted and one at the third edge may be (section Register ring)
   * - a ring read of status while a counter moves
     - the value comes from one core cycle, at most 16 ``ring_clk`` periods old
   * - a second upset during a restore or replay
     - the rollback restarts from beat 0

Register ring
-------------

A frame is ``{write, response, block_id[5:0], register[7:0], data[31:0]}``
(bits 47 down to 0). A frame sampled at ``ring_clk`` edge ``R`` is forwarded
on ``ring_out_*`` at edge ``R + 1``. ``ring_out_valid`` is ``ring_in_valid``
delayed by one cycle.

A frame whose ``block_id`` is not ``RING_BLOCK_ID``, or whose response bit is
already 1, is forwarded unchanged. The engine answers a frame with its own
``block_id`` and response 0: a write stores ``data`` into a writable register
and is forwarded with response 1; a read is forwarded with response 1 and the
register's value in ``data``. A write to a read-only or unlisted register, or
a read of an unlisted one, is answered with response 1 and changes nothing;
an unlisted register reads 0. While the core is in reset, or its control
image has not been reloaded since, frames for the engine are forwarded with
response 0.

The ring learns of a core reset through a two-flop synchronizer of
``ring_clk`` in the ECO 2 and ECO 3 revisions. Frames for the engine that
are sampled at the first two ``ring_clk`` edges after ``rst_n`` falls are
still answered, one at the third edge may be, and from the fourth edge on
they get response 0. A write answered then is stored whole. In the ECO 3
revisions its register values reach the core with the reload, and a command
that it carries is dropped (section Resets). In the ECO 2 revisions the
core can reload an image taken before such a write, which then reaches the
core one transfer later. In earlier revisions the core reset clears the
ring's enables at once, so a write sampled as ``rst_n`` falls can be stored
in part (section Revisions).

A write reaches the core at most 16 ``ring_clk`` periods after its frame.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``ID``
     - R
     - per revision, ``0x4352_0001`` in the base 1.0 revision
     - bits 31:16 block identity ``0x4352``, bits 15:8 ECO level, bits 7:0 revision (section Revisions)
   * - ``0x01``
     - ``CONTROL``
     - RW
     - ``0x0000_0003``
     - bit 0 ``capture_enable``, bit 1 ``scrub_enable``
   * - ``0x02``
     - ``COMMAND``
     - W
     -
     - bit 0 abort the checkpoint in progress, bit 1 clear ``STATUS`` flags and counters; reads 0
   * - ``0x03``
     - ``FILL_LEVEL``
     - RW
     - ``0x0000_0180`` (section Revisions)
     - bits 9:0, log fill that raises ``acc_ckpt_request``
   * - ``0x04``
     - ``SCRUB_INTERVAL``
     - RW
     - ``0x0000_0040``
     - bits 15:0, cycles between scrub reads (0 reads as 1)
   * - ``0x05``
     - ``INJECT``
     - RW
     - 0
     - bit 0 ``arm``, bits 2:1 ``target``, bit 3 ``lane``, bits 15:8 ``word``
   * - ``0x06``
     - ``INJECT_MASK_LO``
     - RW
     - 0
     - mask bits 31:0
   * - ``0x07``
     - ``INJECT_MASK_HI``
     - RW
     - 0
     - mask bits 63:32
   * - ``0x08``
     - ``INJECT_MASK_CHECK``
     - RW
     - 0
     - mask bits 15:0 of the check field
   * - ``0x10``
     - ``STATUS``
     - R
     - 0
     - see below
   * - ``0x11``
     - ``EPOCH``
     - R
     - 0
     - bits 15:0 checkpoints committed, bits 31:16 checkpoints discarded
   * - ``0x12``
     - ``COUNT_ROLLBACK``
     - R
     - 0
     - bits 15:0 rollbacks started, bits 31:16 rollbacks failed
   * - ``0x13``
     - ``COUNT_CORRECT``
     - R
     - 0
     - bits 15:0 store words corrected on restore, bits 31:16 log entries corrected on replay
   * - ``0x14``
     - ``COUNT_SCRUB``
     - R
     - 0
     - bits 15:0 words corrected by the scrubber, bits 31:16 upsets with no epoch
   * - ``0x15``
     - ``COUNT_TAG``
     - R
     - 0
     - bits 15:0 tag mismatches
   * - ``0x16``
     - ``LOG``
     - R
     - 0
     - bits 8:0 write pointer, bits 17:9 committed start pointer, bits 27:18 fill
   * - ``0x17``
     - ``COUNT_VERIFY``
     - R
     - 0
     - final revision: bits 15:0 verify mismatches; 0 in the base revision

Bits outside a register's fields read 0 and are ignored on write.

``STATUS`` bits: 0 ``committed``, 1 ``epoch`` (which store holds the committed
epoch), 2 ``not_restorable``, 3 ``log_overflow``, 6:4 ``state`` (0 idle, 1
capture, 2 verify, 3 restore, 4 replay), 7 ``rollback_failed``, 8
``fail_store`` (uncorrectable word), 9 ``fail_crc``, 10 ``fail_log``
(uncorrectable log entry), 11 ``fail_marked`` (epoch was already marked), 12
``upset_no_epoch``, 13 ``tag_mismatch``, 14 ``scrub_fail``, 15 ``verify_fail``
(final revision), 16 ``inject_done``. Flags are sticky until ``COMMAND`` bit 1
or a core reset; ``committed``, ``epoch``, ``not_restorable``,
``log_overflow`` and ``state`` follow the design. ``state`` reads 4 from a few
cycles before the last restore beat until the rollback ends, also when no
sample is replayed. An overflow during a rollback sets ``rollback_failed``
alone. Counters saturate at all ones. Store counters count lane words (a beat
with both lanes corrected counts two). Epoch sequence numbers start at 1 after
a core reset and rise by one at each commit.

Error injection. Writing ``INJECT`` with ``arm`` 1 arms one injection, which
the core applies to the next matching write after the write arrives, then sets
``STATUS.inject_done``. An injection is used up by its write even if that
checkpoint is later discarded; one that names an index record above 16 never
fires. Writing ``INJECT`` again with ``arm`` 1 arms the next one. Writing a
mask changes the mask of an armed injection. ``INJECT.arm`` reads the value
last written.

In the ECO 1 revisions, writing ``INJECT`` with ``arm`` 0 cancels an armed
injection and stores the new target, lane and word. Like every write, the
cancel reaches the core within 16 ``ring_clk`` periods of its frame. A
matching write in a later ``clk`` cycle is not injected, and one in the same
cycle as the cancel arrives is injected and sets ``inject_done``. An arm and a
cancel that are written before the first of them has reached the core replace
each other, and the one written last decides. A core reset cancels an armed
injection at once, and the reload of the control image after it neither arms
nor cancels one. In the ECO 3 revisions this holds also for an ``INJECT``
write answered just before or after ``rst_n`` falls (section Resets). In
earlier revisions such an arm or cancel takes effect after the release. A
ring reset cancels an armed injection with the reset image, which reaches
the core within 16 ``ring_clk`` periods of the ring's release (section
Resets); a matching write before then is still injected.

In the 1.0 revisions a write of ``INJECT`` with ``arm`` 0 changes the target,
lane and word but does not cancel an armed injection, and neither does a ring
reset. Such an injection stays armed until a matching write uses it or a core
reset cancels it, so one that names an index record above 16 stays armed
until ``INJECT`` names a write that happens. Targets:

.. list-table::
   :header-rows: 1

   * - ``target``
     - write
     - mask applied
   * - 0
     - store word ``word`` of lane ``lane`` in the next checkpoint
     - data bits from ``MASK_HI:MASK_LO``, check bits 14:0 from ``MASK_CHECK``, after encoding
   * - 1
     - the same word, before encoding and after the CRC
     - data bits from ``MASK_HI:MASK_LO``; the codeword is consistent and the segment CRC differs
   * - 2
     - index record ``word[5:0]`` in the next checkpoint
     - the 64-bit codeword from ``MASK_HI:MASK_LO``
   * - 3
     - the next log write
     - sample bits 31:0 from ``MASK_LO``, tag and check bits 47:32 from ``MASK_CHECK``

A store codeword is 64 data bits and 15 check bits (14 BCH bits and an overall
parity bit). One or two flipped bits are corrected, three are detected. A log
entry is 41 data bits (sample and tag) and 7 check bits, and an index word is
56 data bits and 8 check bits, each under SEC-DED. Index record 0 is the
header and records 1 to 16 are the segment records (lane 0 segments 0 to 7,
then lane 1).

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers in their own domain. The logic behind a reset is out of reset
from the third rising edge of its clock after the reset pin rises. Each reset
must be held low for at least 160 ns (four ``ring_clk`` periods, 22 ``clk``
periods), so that the handshake between the domains is cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core returns to idle with no committed epoch, an empty log and cleared counters and flags. All core outputs are 0 during reset (``acc_cap_ready``, every valid, ``acc_rollback``, ``acc_restore_error`` and ``acc_ckpt_request``). Samples and upsets during reset are ignored. After release the core reloads the whole control image from the ring; ``acc_cap_ready`` rises once that has arrived, and ``acc_ckpt_request`` rises as soon as the core is out of reset. Ring frames for the engine get response 0 until the reload is done (section Register ring gives the first edges after ``rst_n`` falls). The reload takes at most 16 ``ring_clk`` periods from the release. The ring registers keep their values. In the ECO 3 revisions the reloaded image holds every write answered before the reload, and a command (``COMMAND``, or ``INJECT`` with ``arm`` 1 or 0) that was answered but has not reached the core when ``rst_n`` falls, or that is answered after the fall, is dropped, so the reload carries no command. In earlier revisions the core can reload an image taken before a write answered at the last ``ring_clk`` edge before the fall or at the first two after it, and then runs for about six ``ring_clk`` periods with the older values (``acc_cap_ready`` follows the older ``capture_enable``), and such a command takes effect after the release.
   * - ``ring_rst_n`` alone
     - The ring registers return to their reset values, ``ring_out_valid`` is 0, and frames are dropped until the ring is out of reset. The core keeps running with the control image it has and receives the reset image within 16 ``ring_clk`` periods. In the ECO 1 revisions the reset image cancels an armed injection. A write whose transfer a ring reset cuts may not reach the core, and the reset image follows. A status snapshot in flight is lost. In the ECO 2 revisions the status registers (``0x10`` to ``0x17``) read 0 from the release until the first snapshot taken after it arrives, within 12 ``ring_clk`` periods of the release. In earlier revisions the first reads after the release can return the snapshot taken before the reset.
   * - both
     - both of the above. The reload bound counts from the later release.

``test_mode`` 1 bypasses the reset synchronizers, so the reset pins reach the
flops directly. It is 0 in functional use.

Revisions
---------

Eight revisions share the ports, pins and outline. The final revision adds
verify before commit (section Verify before commit) to the base revision.
Each ECO 1 revision is its 1.0 revision with two fixes: ``INJECT`` with
``arm`` 0 cancels an armed injection (section Register ring), and the base
revision's ``FILL_LEVEL`` resets to 242, the most at which a rollback late in
a checkpoint still replays in full with two decoders. With
``RESTORE_DECODERS`` 1, program ``FILL_LEVEL`` to 179 or less. Each ECO 2
revision is its ECO 1 revision with three repairs:

* A sample taken at the upset edge that overflows the log fails the rollback
  from beat 0 with ``STATUS.fail_marked`` (section Log and checkpoint
  request). Earlier revisions start that rollback as if the epoch were
  intact, replay the overwriting sample in place of the one it overwrote and
  report no error.
* Every enable of a ring register comes from a ``ring_clk`` flop that the
  core reset does not clear, so a ring write is taken whole or not at all
  when ``rst_n`` falls (section Register ring). In earlier revisions a write
  sampled as ``rst_n`` falls can leave a register partly written, with a
  response bit that need not match.
* After a ring reset the status registers read 0 until a snapshot taken after
  the release arrives (section Resets). In earlier revisions the first reads
  return the snapshot taken before the reset.

Each ECO 3 revision is its ECO 2 revision with one repair. After a core
reset the ring withdraws a control transfer still in flight once it sees
the reset, so the core reloads an image that holds every write answered
before it, and the commands that had not reached the core are dropped
(section Resets). In earlier revisions a write answered at the last
``ring_clk`` edge before ``rst_n`` falls or at the first two after it can
miss the reload, so ``acc_cap_ready`` can follow a ``capture_enable`` that
the ring no longer holds for about six ``ring_clk`` periods after the
release.

Software tells the revisions apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - ``FILL_LEVEL`` reset
     - ``INJECT`` with ``arm`` 0
     - verify
   * - base 1.0
     - ``0x4352_0001``
     - ``0x180`` (384)
     - changes the fields only
     - no
   * - final 1.0
     - ``0x4352_0002``
     - ``0x0B0`` (176)
     - changes the fields only
     - yes
   * - base ECO 1
     - ``0x4352_0101``
     - ``0x0F2`` (242)
     - cancels
     - no
   * - final ECO 1
     - ``0x4352_0102``
     - ``0x0B0`` (176)
     - cancels
     - yes
   * - base ECO 2
     - ``0x4352_0201``
     - ``0x0F2`` (242)
     - cancels
     - no
   * - final ECO 2
     - ``0x4352_0202``
     - ``0x0B0`` (176)
     - cancels
     - yes
   * - base ECO 3
     - ``0x4352_0301``
     - ``0x0F2`` (242)
     - cancels
     - no
   * - final ECO 3
     - ``0x4352_0302``
     - ``0x0B0`` (176)
     - cancels
     - yes

The spare revisions of release 1.2 (base spare and final spare) add only
unconnected spare cells to base ECO 1 and final ECO 1. They read the same
``ID`` and behave exactly as those two revisions.

The 150 MHz grade of release 2.0 (base 150 and final 150) is base ECO 1 and
final ECO 1 synthesized and laid out anew for a ``clk`` of up to 150 MHz;
its RTL is theirs, unchanged. It reads the same ``ID`` (``0x4352_0101`` and
``0x4352_0102``), and every register, port and cycle count is that of its
ECO 1 revision: software sees no difference between a grade and its 133 MHz
revision, and only the part number of the chip tells them apart. The
``ring_clk`` limit of 25 MHz and the 16 ``ring_clk`` periods in which a
frame reaches the core are unchanged; at 150 MHz a control transfer takes
the same six ``ring_clk`` periods.

The low-power revisions of release 3.0 (base-lp and final-lp) are base ECO 1
and final ECO 1 laid out anew at 133 MHz for less power, and read their
``ID``. Base ECO 2 and final ECO 2 (release 3.1) and base ECO 3 and final
ECO 3 (release 3.2) are laid out by the same flow.

Software that needs the cancel checks that ``ID`` bits 15:8 are 1 or more,
software that needs the repairs of ECO 2 checks that they are 2 or more,
and software that needs the reload of ECO 3 checks that they are 3 or more.
On a 1.0 revision it cancels an armed injection with a core reset. On base
1.0, program ``FILL_LEVEL`` to 242 or less before relying on full replay of a
late rollback.

Rates
-----

A checkpoint takes 261 cycles without gaps (limit 272). A restore takes 263
cycles with two decoders (limit 272). In the final revision verify adds 264
cycles with two decoders (limit 272), so a checkpoint without gaps commits
525 cycles after its snapshot point. The logger takes one sample every cycle
in bursts, and at one sample in four sustained the log delivers at least 250
unique samples in order per 1000 cycles. A rollback replays in full when
``(P + D + R) / 3 <= 512``, with ``P`` the cycles between snapshot points,
``D`` from snapshot to commit and ``R`` the restore time.
