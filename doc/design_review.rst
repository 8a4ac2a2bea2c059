Design review
=============

Elgafar-CRE keeps the accelerator's state as a checkpoint in one of two
epochs, logs every front-end sample since that checkpoint, and after an upset
restores the committed epoch and replays the log. The plan was reviewed
before design work by working concrete cases through it, and every fault
found was fixed in the plan and in the Elgafar-CRE interface.

The first review produced R1 to R11, and a second review of the revised plan
produced S1 to S6. The final drop (verify before commit) changes the commit
rule, so its plan was reviewed the same way and produced F1 to F7, which
the final revision's testbench runs cover. The ECO 1 revisions of release
1.1 fix two faults that this review found in the released 1.0 revisions,
and their changes to the ring interface were worked through the same way,
giving E1 to E4, which both ECO 1 benches cover. The ECO 2 revisions of
release 3.1 repair three faults found in the ECO 1 RTL, G1 to G3, which
both ECO 2 benches and an own four-state check cover. The ECO 3 revisions
of release 3.2 repair H1, found in the ECO 2 RTL, which both ECO 3 benches
cover. For each row the table gives the
test or run that must cover it. The testbench runs are named by their ``test`` value, and the
protocol models by their file in ``model/murphi``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With one 256-entry ring per epoch, the committed ring overflows before
       the next commit at one sample in four (266 to 268 entries needed), and
       samples are lost during the rollback's own replay.
     - high
     - One circular log of 512 entries, each sample written once, with a
       start pointer per epoch. A rollback replays in full while
       ``(P + D + R) / 3 <= 512`` (interface, section Rates).
     - ``log_pipeline.m``, ``test=log``, ``test=workload``
   * - R2
     - Three bad bits in a store word reach the accelerator as good data, and
       a CRC mismatch is known only after the segment, with no error output.
       The same holds for a two-bit log error.
     - high
     - ``acc_restore_error`` and ``acc_sample_error``. Either one fails the
       rollback and stops the replay, and a scrubber find marks the epoch
       not restorable.
     - ``test=errors`` (one, two and three bad bits, CRC faults),
       ``test=logerr`` (log entry errors, scrubber find), ``tests/unit``
   * - R3
     - An upset during verify (final revision) leaves the new epoch neither
       committed nor discarded.
     - medium
     - Every upset from the snapshot point up to the commit edge discards
       the new epoch.
     - ``sequencer.m`` with ``FINAL_REVISION`` (every checkpoint that
       enters verify ends committed or discarded), the reference model's
       final revision, and the final revision's bench: ``test=commit``
       (upsets at W, W+1, W+2, mid verify and each of V-2 to V+1, with and
       without a committed epoch), ``test=errors`` (a faulty checkpoint
       with an upset at V-1 and at V)
   * - R4
     - One upset in the core reset synchronizer clears all three sequencer
       copies, and the committed epoch is lost without a report.
     - medium
     - Three reset synchronizers, one per copy, placed apart, and the rest
       of the core takes their majority.
     - ``tests/unit`` (``tb_seq_reset``, which resets one copy's
       synchronizer in every phase), ``test=reset`` and the floorplan
       check (20 um separation)
   * - R5
     - A ring reset or a core reset in the middle of a control transfer
       writes a cleared value or repeats or loses the write.
     - medium
     - Holding register without reset, loaded only while request and
       acknowledge are low, and the core reloads the whole control image
       after its reset.
     - ``test=reset`` (a core reset in each cycle of a control write),
       ``test=ringreset`` (a ring reset in each cycle of a control write,
       from a random start state), ``test=ring``
   * - R6
     - A sample in the two pipeline stages at the snapshot goes only to the
       old epoch's log, so a restore of the new epoch replays from the wrong
       sample.
     - high
     - The snapshot point is defined at ``acc_sample_*`` and the log is
       written from the delivered stream (interface, section Checkpoint
       capture).
     - ``log_pipeline.m``, ``test=log`` (samples at each edge from three
       before to two after the snapshot point, then a rollback)
   * - R7
     - With one decoder, lane 1 of the first beat is one stage late, so the
       first restore word comes 9 cycles after the upset.
     - medium
     - With one decoder the lane 1 corrected word is registered directly in
       the output register.
     - ``test=basic`` (8 cycles with two decoders) and ``tests/decoders``
       (one and two decoders)
   * - R8
     - A sample that arrives just before the last restore beat is not yet in
       the log macro when the replay reads it, which gives a replay gap of 2.
     - low
     - Bypass from the log write register into the replay path while the
       replay pointer meets the write pointer.
     - ``log_pipeline.m``, ``test=log`` (a sample in each of the last five
       restore cycles)
   * - R9
     - After reset no epoch is committed, so an accelerator that checkpoints
       only on request never provides the first epoch.
     - low
     - ``acc_ckpt_request`` is 1 while no epoch is committed.
     - ``test=reset``, ``test=basic``
   * - R10
     - Rotated log macros have horizontal supply pins parallel to the Metal5
       straps, so four macros are not connected to the grid.
     - medium
     - No macro is rotated, and Metal5 straps cross both supply zones of
       every macro.
     - floorplan check (orientation), ``signoff grid``, ``signoff ir``
   * - R11
     - The plan took the SRAM address-pin hold time for all inputs, while the
       data pins need up to 1.22 ns at the slow corner.
     - low
     - Hold budget of 1.0 ns slow and 0.4 ns fast at the data pins, with the
       slew capped at macro inputs.
     - ``signoff slack`` (hold at both corners)
   * - S1
     - A CRC error in the last segment is known only with or after the last
       restore beat, so an error held only to the end of the restore is
       missed.
     - high
     - ``acc_restore_error`` is held until the next rollback or a core reset,
       and the accelerator must act on it during the replay.
     - ``sequencer.m``, ``test=errors`` (CRC fault in the last segment)
   * - S2
     - A full log drops or overwrites samples without a report.
     - high
     - The oldest entry is overwritten and the committed epoch marked not
       replayable. A checkpoint in progress is marked only when its own
       first sample is overwritten, and the mark is kept through its commit.
     - ``log_pipeline.m``, ``test=log``
   * - S3
     - The accelerator cannot tell that a restore restarted, and an upset
       held high restarts the rollback forever.
     - medium
     - ``acc_rollback`` pulses at ``U + 2`` for every start, older beats are
       suppressed, and only a rising edge starts a rollback.
     - ``sequencer.m``, ``test=upsets`` (restarts, an upset held for 30
       cycles, two bits together)
   * - S4
     - Synthesis can merge the voters and next-state logic of the three
       sequencer copies into one gate that feeds all three.
     - medium
     - Each copy keeps its own hierarchy and logic through synthesis and
       layout, and a netlist check finds any gate that drives more than one
       copy.
     - ``flow/checks/seq_copies.py`` on the placed netlist (in CI) and
       the floorplan check (20 um separation)
   * - S5
     - Without a minimum reset length, a short core reset can complete a
       handshake that never happened.
     - medium
     - Both resets are held for at least 160 ns, and the core sends no
       request until its acknowledge synchronizer has refilled.
     - ``test=reset``, ``test=ringreset`` (each reset at 160 ns, in each
       cycle of a transfer)
   * - S6
     - The time tag's count, alignment and mismatch rule are undefined.
     - low
     - The tag counts samples, is loaded from the first ``fe_tag`` after
       reset, and a mismatch is flagged, counted and realigned. Samples are
       logged and delivered with their own ``fe_tag``.
     - ``test=tag``
   * - F1
     - With ``FILL_LEVEL`` at 384 the final revision's log overflows 13
       cycles before every requested commit at one sample in four, and a
       rollback late in verify fails.
     - high
     - The final revision resets ``FILL_LEVEL`` to 176, derived in the
       plan's section Log capacity with the accelerator's reaction time.
       The base revision keeps its frozen 384, at which the log holds every
       sample to the commit, and the plan gives the value to program there.
     - ``test=ring`` (reset value), ``test=log`` (request at the fill level,
       envelope at P = 737 and 800)
   * - F2
     - An upset at ``U = V`` has two readings: discarded ("up to and
       including the commit edge") or committed (``V <= U``).
     - medium
     - One rule: a commit edge at or after ``U + 1`` is discarded, and the
       wording that said otherwise is gone.
     - ``test=commit`` (upsets at V-1 and V, with and without an epoch)
   * - F3
     - Beat 0 accepted at ``U + 1``, where ready still reads 1, starts a
       checkpoint that no rule covers.
     - medium
     - It is discarded at once and counted, and ready returns at most four
       cycles after ``U + 2`` when nothing is restored.
     - ``test=commit`` (beat 0 at U+1 with and without an epoch)
   * - F4
     - An abort during verify lets ready rise while verify might still read
       the store that the next checkpoint writes, and a late abort's target
       is open.
     - medium
     - An abort or a discarding upset ends verify before ready rises, and an
       abort acts on the checkpoint in progress when it arrives.
     - ``test=ring`` (abort in verify, then a checkpoint at once that is
       restored bit-exact; a late abort that ends a retry)
   * - F5
     - No edge is given for ready after an upset with no epoch, or for the
       checkpoint request.
     - low
     - Ready within four cycles after ``U + 2``, the request within 16
       cycles of its conditions.
     - ``test=commit``, ``test=log``, ``test=errors``
   * - F6
     - One decoder takes verify to ``W + 519``, beyond the limit of 272,
       and leaves no full replay during verify.
     - low
     - The final revision is built with two decoders, and the interface
       says so; the checkpoint's commit time (525 cycles) is reported with
       ``capture_cycles`` and ``verify_cycles``.
     - ``tests/decoders`` (both counts), sign-off goal on ``verify_cycles``
   * - F7
     - A CRC fault planted with target 1 can leave the CRC unchanged, and
       an injection might be armed again by the reload after a core reset.
     - low
     - The interface names the masks that always change the CRC (one to
       four bits, or within 32 adjacent bits), and a core reset cancels an
       armed injection.
     - ``test=errors`` (one-bit CRC faults), ``test=reset`` (injection
       armed across a core reset)

   * - E1
     - ``INJECT`` written with ``arm`` 0 leaves an armed injection armed
       (both 1.0 revisions), so software can cancel it only with a core
       reset, and one that names an index record above 16 stays armed for
       good.
     - medium
     - In the ECO 1 revisions a write with ``arm`` 0 cancels. The cancel
       travels to the core as a command of the control image, like an arm,
       and takes effect in the cycle after it arrives.
     - ``test=errors +then=cancel`` (arm then cancel for each target, arm, cancel and arm
       again), sign-off goal on ``injections_after_cancel``
   * - E2
     - At ``FILL_LEVEL`` 384 (base 1.0 reset value) a rollback late in a
       checkpoint does not replay in full when the accelerator takes the
       snapshot up to 40 cycles after the request.
     - medium
     - The base ECO 1 revision resets ``FILL_LEVEL`` to 242 in the ring
       register and in its core copy (plan, section Log capacity).
     - ``test=ring +then=fillreset``, sign-off goal on ``late_rollback_lost_samples``
   * - E3
     - A cancel and a matching write that reach the core in the same cycle,
       and an arm and a cancel that wait for the same control image, have
       no defined outcome.
     - low
     - The write in the cancel's cycle is injected; a later one is not. Of
       an arm and a cancel that have not reached the core, the one written
       last is sent.
     - ``test=errors +then=cancel`` (a cancel frame at each of the six ``ring_clk``
       edges of a control transfer, the latest included, each swept across the
       matching write; a cancel in each ``ring_clk`` cycle of an arm's transfer)
   * - E4
     - After a ring reset ``INJECT`` reads ``arm`` 0 while the core may still
       hold an armed injection.
     - low
     - The ring's reset image carries a cancel, so the core disarms when the
       reset image arrives (within 16 ``ring_clk`` periods).
     - ``test=errors +then=cancel`` (armed injection across a ring reset and across a
       core reset)
   * - G1
     - A sample taken at the upset edge that overflows a full log reaches
       neither the rollback decision nor its status: the rollback restores
       with no error and replays the overwriting sample in place of the one
       it overwrote (every revision before ECO 2).
     - high
     - The decision and ``STATUS.fail_marked`` take that cycle's overwrite
       with the marks, so the restore fails from beat 0 (interface, section
       Log and checkpoint request).
     - ``test=log +then=overflow`` (the overflowing sample one edge before,
       at and one edge after the upset, for a first rollback and a restart)
   * - G2
     - A core reset clears the ring synchronizer that enables every ring
       register asynchronously, so a write sampled as ``rst_n`` falls can
       leave a register partly written with a response bit that need not
       match (every revision before ECO 2).
     - medium
     - The core-ready flag reaches the ring through a two-flop synchronizer
       that only the ring reset clears. Frames at the first two
       ``ring_clk`` edges after ``rst_n`` falls are answered, one at the
       third may be (interface, section Register ring).
     - ``test=reset +then=resetframes``, ``make ring-enable`` (four-state
       netlist simulation with ``rst_n`` unknown at the write's edge)
   * - G3
     - After a ring reset, status reads return the snapshot that the core
       took before the reset, as old as the reset was long (every revision
       before ECO 2).
     - low
     - The status registers read 0 after a ring reset until the first
       snapshot taken after it, and the first handshake after the reset is
       acknowledged without loading its snapshot.
     - ``test=ringreset +then=statusreset``
   * - H1
     - After a core reset the core reloads a control image that was taken
       before a write answered at the last ``ring_clk`` edge before
       ``rst_n`` falls or at the first two after it, so ``acc_cap_ready``
       can follow a ``capture_enable`` that the ring no longer holds, and a
       command answered then takes effect after the release (every revision
       before ECO 3).
     - medium
     - Once the ring sees the core reset it withdraws an open control
       request and drops the waiting commands, so the image reloaded is
       taken when no frame can be answered and carries no command
       (interface, section Resets).
     - ``test=reset +then=reloadimage`` (``CONTROL`` written at the edge
       before the fall and at edges 1 and 2 after it, at eight fall
       positions and every phase of the transfer), ``test=errors
       +then=reloadcommand`` (an arm, a cancel, an abort and a clear at the
       same edges)

The protocol models also found cases in the interface rules themselves. They
are listed with their decisions in the models' README (section Design
decisions the models rely on).
