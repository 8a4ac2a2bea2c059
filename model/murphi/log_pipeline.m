-- Elgafar-CRE log pipeline

const
  LOG_SIZE: 4;
  POINTER_SPAN: 8;
  SEQ_SPAN: 8;
  UNREADABLE: SEQ_SPAN;
  CAPTURE_BEATS: 2;
  COMMIT_DELAY: 2;
  FIRST_BEAT: 8;
  RESTORE_BEATS: 2;
  LAST_BEAT: FIRST_BEAT + RESTORE_BEATS - 1;
  FIRST_READ: LAST_BEAT - 3;

type
  address_t: 0..LOG_SIZE - 1;
  pointer_t: 0..POINTER_SPAN - 1;
  seq_t: 0..SEQ_SPAN - 1;
  value_t: 0..UNREADABLE;
  phase_t: enum { IDLE, CAPTURE, CLOSING, ROLLBACK };
  select_t: enum { LIVE, HOLD, REPLAY };
  cycle_t: 1..LAST_BEAT + 1;

  sample_t: record
    valid: boolean;
    seq: seq_t;
  end;

  entry_t: record
    valid: boolean;
    pointer: pointer_t;
    seq: seq_t;
  end;

  slot_t: record
    valid: boolean;
    pointer: pointer_t;
    data: value_t;
  end;

  output_t: record
    valid: boolean;
    replay: boolean;
    pointer: pointer_t;
    data: value_t;
  end;

  epoch_t: record
    start: pointer_t;
    synced: boolean;
    snap: seq_t;
    mark: boolean;
  end;

var
  -- front-end and log write
  feSeq: seq_t;
  feReg: sample_t;
  logWrite: entry_t;
  memory: array [address_t] of value_t;
  writePointer: pointer_t;

  -- replay read path
  issuing: boolean;
  replayPointer: pointer_t;
  readAddress: slot_t;
  macroOut: slot_t;
  readData: slot_t;
  output: output_t;

  -- sequencer
  upsetReg: boolean;
  ready: boolean;
  phase: phase_t;
  select: select_t;
  cycle: cycle_t;
  captureBeats: 0..CAPTURE_BEATS;
  closeCount: 0..COMMIT_DELAY;
  capture: epoch_t;
  committed: boolean;
  epoch: epoch_t;
  rollback: epoch_t;
  rollbackFailed: boolean;
  restoreError: boolean;

  -- accelerator
  accSynced: boolean;
  accLast: seq_t;
  accSawLive: boolean;
  replayDue: boolean;

  -- committed epoch by the interface rules
  specCommitted: boolean;
  specEpoch: epoch_t;

-- Pointer arithmetic

function following(p: pointer_t): pointer_t;
begin
  return (p + 1) % POINTER_SPAN;
end;

function distance(origin: pointer_t; target: pointer_t): pointer_t;
begin
  return (target + POINTER_SPAN - origin) % POINTER_SPAN;
end;

function within(p: pointer_t; first: pointer_t; stop: pointer_t): boolean;
begin
  return distance(first, p) < distance(first, stop);
end;

-- Speculative reads run ahead of the write pointer, so a read pointer past
-- it owns no entry
function unread(p: pointer_t; readFirst: pointer_t; stop: pointer_t): boolean;
begin
  return distance(readFirst, stop) <= LOG_SIZE & within(p, readFirst, stop);
end;

function address(p: pointer_t): address_t;
begin
  return p % LOG_SIZE;
end;

-- Bypass from the log write register

function bypassed(s: slot_t): value_t;
begin
  if logWrite.valid & logWrite.pointer = s.pointer then
    return logWrite.seq;
  endif;
  return s.data;
end;

-- Undefine idle fields

procedure clearIdle();
var top: pointer_t;
var held: pointer_t;
var needed: boolean;
begin
  if !feReg.valid then undefine feReg.seq; endif;
  if !logWrite.valid then undefine logWrite.pointer; undefine logWrite.seq; endif;
  if !readAddress.valid then undefine readAddress.pointer; endif;
  undefine readAddress.data;
  if !macroOut.valid then undefine macroOut.pointer; undefine macroOut.data; endif;
  if !readData.valid then undefine readData.pointer; undefine readData.data; endif;
  if !output.valid then
    undefine output.replay;
    undefine output.pointer;
    undefine output.data;
  endif;
  if !issuing then undefine replayPointer; endif;

  if phase != ROLLBACK then
    undefine cycle;
    undefine rollback;
    rollbackFailed := false;
    restoreError := false;
    replayDue := false;
  endif;
  if phase != CAPTURE & phase != CLOSING then undefine capture; endif;
  if phase != CAPTURE then captureBeats := 0; endif;
  if phase != CLOSING then closeCount := 0; endif;
  if !committed then undefine epoch; endif;
  if !specCommitted then undefine specEpoch; endif;
  if !accSynced then undefine accLast; endif;
  if (phase = CAPTURE | phase = CLOSING) & !capture.synced then undefine capture.snap; endif;
  if committed & !epoch.synced then undefine epoch.snap; endif;
  if specCommitted & !specEpoch.synced then undefine specEpoch.snap; endif;
  if phase = ROLLBACK & !rollback.synced then undefine rollback.snap; endif;

  -- Free entries that no epoch needs
  if logWrite.valid then top := logWrite.pointer; else top := writePointer; endif;
  for a: address_t do
    held := (top + POINTER_SPAN - 1 - ((top + POINTER_SPAN - 1 - a) % LOG_SIZE)) % POINTER_SPAN;
    needed := false;
    if committed & !epoch.mark & within(held, epoch.start, top) then needed := true; endif;
    if (phase = CAPTURE | phase = CLOSING) & !capture.mark & within(held, capture.start, top) then needed := true; endif;
    if phase = ROLLBACK & !rollback.mark & !rollbackFailed then
      if readAddress.valid then
        if unread(held, readAddress.pointer, top) then needed := true; endif;
      elsif !issuing & within(held, rollback.start, top) then
        needed := true;
      endif;
    endif;
    if !needed then undefine memory[a]; endif;
  endfor;
end;

-- One rising edge of clk

ruleset sampleIn: boolean; upsetIn: boolean; beatIn: boolean do
rule "clock edge"
  (!upsetIn | !upsetReg) & (!beatIn | ready)
==>
var
  edge: 0..LAST_BEAT + 2;
  oldPhase: phase_t;
  wasSynced: boolean;
  wasLast: seq_t;
  nextOutput: output_t;
  nextReadData: slot_t;
  nextMacroOut: slot_t;
  nextReadAddress: slot_t;
  nextLogWrite: entry_t;
  nextSelect: select_t;
  handover: boolean;
  victim: pointer_t;
  firstUnread: pointer_t;
  accepted: boolean;
  commitNow: boolean;
  failedNow: boolean;
  oldWritePointer: pointer_t;
begin
  oldPhase := phase;
  oldWritePointer := writePointer;
  if oldPhase = ROLLBACK then edge := cycle + 1; else edge := 0; endif;

  -- Check the sample that the accelerator takes
  wasSynced := accSynced;
  if accSynced then wasLast := accLast; endif;
  if output.valid then
    assert !(oldPhase = ROLLBACK & edge >= 3 & edge <= LAST_BEAT) "sample delivered during the restore";
    if output.replay then
      assert !accSawLive "replayed sample after a live one";
    else
      accSawLive := true;
    endif;
    if accSynced then
      assert output.data = (accLast + 1) % SEQ_SPAN "sample lost, repeated or out of order";
      accLast := output.data;
    elsif !output.replay then
      accSynced := true;
      accLast := output.data;
    endif;
  endif;

  -- Check the replay gap
  if oldPhase = ROLLBACK & edge = LAST_BEAT + 1 & replayDue then
    assert output.valid & output.replay "gap after the last restore beat";
    cover output.valid & output.replay & readData.valid & readData.pointer = writePointer "replay of one sample, then live";
  endif;

  -- Load the restored state at the last beat
  if oldPhase = ROLLBACK & edge = LAST_BEAT then
    accSawLive := false;
    if rollbackFailed | rollback.mark | !rollback.synced then
      accSynced := false;
      undefine accLast;
      replayDue := false;
    else
      accSynced := true;
      accLast := rollback.snap;
      replayDue := writePointer != rollback.start;
    endif;
  endif;

  -- Output register
  nextOutput.valid := false;
  handover := false;
  switch select
  case LIVE:
    if feReg.valid then
      nextOutput.valid := true;
      nextOutput.replay := false;
      nextOutput.pointer := writePointer;
      nextOutput.data := feReg.seq;
    endif;
  case HOLD:
  case REPLAY:
    assert readData.valid "replay path empty";
    if readData.pointer = writePointer then
      -- The entry is not logged yet, so it is the next live sample
      handover := true;
      cover feReg.valid "handover to a live sample";
      cover !feReg.valid "handover with no sample";
      if feReg.valid then
        nextOutput.valid := true;
        nextOutput.replay := false;
        nextOutput.pointer := writePointer;
        nextOutput.data := feReg.seq;
      endif;
    else
      nextOutput.valid := true;
      nextOutput.replay := true;
      nextOutput.pointer := readData.pointer;
      nextOutput.data := bypassed(readData);
      cover logWrite.valid & logWrite.pointer = readData.pointer "bypass into the output register";
    endif;
  endswitch;

  -- Read data register
  nextReadData.valid := macroOut.valid;
  if macroOut.valid then
    nextReadData.pointer := macroOut.pointer;
    nextReadData.data := bypassed(macroOut);
    cover logWrite.valid & logWrite.pointer = macroOut.pointer "bypass into the read data register";
  endif;

  -- Macro read
  nextMacroOut.valid := readAddress.valid;
  if readAddress.valid then
    nextMacroOut.pointer := readAddress.pointer;
    if logWrite.valid & address(logWrite.pointer) = address(readAddress.pointer) then
      if logWrite.pointer = readAddress.pointer then
        nextMacroOut.data := logWrite.seq;
        cover true "bypass at the macro read";
      else
        nextMacroOut.data := UNREADABLE;
      endif;
    elsif isundefined(memory[address(readAddress.pointer)]) then
      nextMacroOut.data := UNREADABLE;
    else
      nextMacroOut.data := memory[address(readAddress.pointer)];
    endif;
  endif;

  -- Macro write
  if logWrite.valid then
    victim := (logWrite.pointer + POINTER_SPAN - LOG_SIZE) % POINTER_SPAN;
    assert !(committed & !epoch.mark & within(victim, epoch.start, logWrite.pointer))
      "committed entry overwritten without the mark";
    assert !((phase = CAPTURE | phase = CLOSING) & !capture.mark & within(victim, capture.start, logWrite.pointer))
      "checkpoint entry overwritten without the mark";
    memory[address(logWrite.pointer)] := logWrite.seq;
  endif;

  -- Log write register and overflow marks
  failedNow := false;
  nextLogWrite.valid := feReg.valid;
  if feReg.valid then
    victim := (writePointer + POINTER_SPAN - LOG_SIZE) % POINTER_SPAN;
    if committed & within(victim, epoch.start, writePointer) then
      cover !epoch.mark "committed epoch marked not replayable";
      epoch.mark := true;
    endif;
    if (phase = CAPTURE | phase = CLOSING) & victim = capture.start then
      cover committed "checkpoint marked with an epoch committed";
      cover !committed "checkpoint marked with no epoch committed";
      capture.mark := true;
    endif;

    -- Fail the rollback on an overflow of its epoch
    if oldPhase = ROLLBACK & !rollback.mark & !rollbackFailed & within(victim, epoch.start, writePointer) then
      if readAddress.valid then
        firstUnread := following(readAddress.pointer);
      else
        firstUnread := rollback.start;
      endif;
      assert edge <= LAST_BEAT | !unread(victim, firstUnread, writePointer) "unread entry overwritten in the replay";
      cover edge <= LAST_BEAT "rollback failed by an overflow in the restore";
      cover edge > LAST_BEAT "rollback failed by an overflow in the replay";
      failedNow := true;
    endif;

    nextLogWrite.pointer := writePointer;
    nextLogWrite.seq := feReg.seq;
    writePointer := following(writePointer);
  endif;

  -- Input register
  feReg.valid := sampleIn;
  if sampleIn then
    feReg.seq := feSeq;
    feSeq := (feSeq + 1) % SEQ_SPAN;
  endif;

  -- Replay read address
  nextReadAddress.valid := false;
  if issuing then
    nextReadAddress.valid := true;
    nextReadAddress.pointer := replayPointer;
    replayPointer := following(replayPointer);
  elsif oldPhase = ROLLBACK & edge = FIRST_READ & !rollback.mark & !rollbackFailed then
    issuing := true;
    nextReadAddress.valid := true;
    nextReadAddress.pointer := rollback.start;
    replayPointer := following(rollback.start);
  endif;

  -- Commit by the interface rules
  commitNow := oldPhase = CLOSING & closeCount = 1;
  if commitNow & !upsetReg then
    specCommitted := true;
    specEpoch := capture;
  endif;

  -- Capture beats
  accepted := beatIn & ready;
  if accepted then
    if oldPhase = IDLE then
      if output.valid then
        capture.start := output.pointer;
      else
        capture.start := oldWritePointer;
      endif;
      capture.synced := wasSynced;
      if wasSynced then capture.snap := wasLast; endif;
      capture.mark := false;
      captureBeats := 1;
      phase := CAPTURE;
    else
      captureBeats := captureBeats + 1;
      if captureBeats = CAPTURE_BEATS then
        phase := CLOSING;
        closeCount := COMMIT_DELAY;
      endif;
    endif;
  elsif oldPhase = CLOSING & !commitNow then
    closeCount := closeCount - 1;
  endif;

  -- Upset or commit decision, used by the next log write
  nextSelect := select;
  if upsetReg then
    cover commitNow & committed "upset meets a commit";
    cover oldPhase = ROLLBACK & select = REPLAY "upset restarts a replay";
    if phase = CAPTURE | phase = CLOSING then
      phase := IDLE;
    endif;
    if committed then
      assert specCommitted & epoch.start = specEpoch.start & epoch.synced = specEpoch.synced
        & (epoch.synced -> epoch.snap = specEpoch.snap) "restore of the wrong epoch";
      phase := ROLLBACK;
      cycle := 1;
      rollback := epoch;
      rollbackFailed := false;
      restoreError := false;
      replayDue := false;
      nextSelect := HOLD;
      issuing := false;
      nextReadAddress.valid := false;
      nextMacroOut.valid := false;
      nextReadData.valid := false;
    endif;
  elsif commitNow then
    committed := true;
    epoch := capture;
    phase := IDLE;
  elsif oldPhase = ROLLBACK then
    if cycle < LAST_BEAT + 1 then cycle := cycle + 1; endif;
    if failedNow then
      rollbackFailed := true;
      restoreError := true;
      accSynced := false;
      issuing := false;
      nextReadAddress.valid := false;
      nextMacroOut.valid := false;
      nextReadData.valid := false;
      if select = REPLAY then nextSelect := LIVE; endif;
    endif;
    if edge = LAST_BEAT - 1 then
      if rollback.mark | rollbackFailed then
        nextSelect := LIVE;
      else
        nextSelect := REPLAY;
      endif;
    endif;
    if handover then
      nextSelect := LIVE;
      issuing := false;
      nextReadAddress.valid := false;
      nextMacroOut.valid := false;
      nextReadData.valid := false;
    endif;
    -- Keep ready low until the error output has been sampled
    if edge >= LAST_BEAT & (handover | rollback.mark | (rollbackFailed & restoreError & !failedNow)) then
      phase := IDLE;
    endif;
  endif;

  -- Load the pipeline registers
  output := nextOutput;
  readData := nextReadData;
  macroOut := nextMacroOut;
  readAddress := nextReadAddress;
  logWrite := nextLogWrite;
  select := nextSelect;
  ready := phase = IDLE | phase = CAPTURE;
  upsetReg := upsetIn;

  clearIdle();
end;
end;

startstate
begin
  feSeq := 0;
  feReg.valid := false;
  logWrite.valid := false;
  writePointer := 0;
  issuing := false;
  readAddress.valid := false;
  macroOut.valid := false;
  readData.valid := false;
  output.valid := false;
  upsetReg := false;
  ready := true;
  phase := IDLE;
  restoreError := false;
  select := LIVE;
  committed := false;
  accSynced := false;
  accSawLive := false;
  specCommitted := false;
  clearIdle();
end;

-- Ownership of the log

invariant "capture start not before the committed start"
  (committed & !epoch.mark & (phase = CAPTURE | phase = CLOSING))
    -> within(capture.start, epoch.start, following(writePointer)) | capture.start = writePointer;

-- Deadlock freedom

liveness "rollback ends" phase != ROLLBACK;
