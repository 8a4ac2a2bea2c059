-- Elgafar-CRE sequencer messages

const
  FINAL_REVISION: false;

type
  store_t: 0..1;
  tag_t: 0..3;
  state_t: enum { IDLE, CAPTURE, SEAL, VERIFY, RESTORE, REPLAY };
  store_state_t: enum { FREE, WRITING, HELD };
  message_t: enum { NONE, CAPTURE_START, CAPTURE_LAST, WRONG_LAST, RING_ABORT,
                    COMMIT, VERIFY_PASS, VERIFY_FAIL, RESTORE_LAST,
                    RESTORE_CHECKED, RESTORE_ERROR, REPLAY_DONE, LOG_ERROR };
  restore_unit_t: enum { RESTORE_OFF, STREAMING, CHECKING };
  index_unit_t: enum { INDEX_OFF, WRITING_RECORDS, VERIFYING };

var
  -- sequencer
  state: state_t;
  committed: boolean;
  committedStore: store_t;
  notRestorable: boolean;
  notReplayable: boolean;
  captureStore: store_t;
  captureMark: boolean;
  restoreFailed: boolean;
  replayFinished: boolean;
  restoreChecked: boolean;

  -- stores
  storeState: array [store_t] of store_state_t;
  storeTag: array [store_t] of tag_t;

  -- units around the sequencer
  accCapturing: boolean;
  nextTag: tag_t;
  indexUnit: index_unit_t;
  restoreUnit: restore_unit_t;
  restoreErrorSent: boolean;
  replayRunning: boolean;

  -- committed epoch by the interface rules
  specCommitted: boolean;
  specTag: tag_t;

-- Ready and request outputs

function ready(): boolean;
begin
  return state = IDLE;
end;

function checkpointRequest(): boolean;
begin
  return !committed | notRestorable | notReplayable;
end;

-- Messages each state accepts

function expected(m: message_t): boolean;
begin
  switch m
  case NONE, RING_ABORT:
    return true;
  case CAPTURE_START:
    return state = IDLE;
  case CAPTURE_LAST, WRONG_LAST:
    return state = CAPTURE;
  case COMMIT:
    return state = SEAL & !FINAL_REVISION;
  case VERIFY_PASS, VERIFY_FAIL:
    return state = VERIFY & FINAL_REVISION;
  case RESTORE_LAST:
    return state = RESTORE;
  case RESTORE_ERROR:
    return state = RESTORE | state = REPLAY;
  case RESTORE_CHECKED:
    return state = REPLAY;
  case REPLAY_DONE, LOG_ERROR:
    return state = REPLAY;
  endswitch;
  return false;
end;

-- Discard the checkpoint in progress

procedure discardCapture();
begin
  if state = CAPTURE | state = SEAL | state = VERIFY then
    assert storeState[captureStore] = WRITING "discarding a store that is not being written";
    storeState[captureStore] := FREE;
    undefine storeTag[captureStore];
  endif;
  undefine captureStore;
  captureMark := false;
  accCapturing := false;
  indexUnit := INDEX_OFF;
end;

-- Commit the checkpoint in progress

procedure commitCapture();
begin
  assert storeState[captureStore] = WRITING "committing a store that was not written";
  if committed then
    assert committedStore != captureStore "commit over the committed epoch";
    storeState[committedStore] := FREE;
    undefine storeTag[committedStore];
  endif;
  storeState[captureStore] := HELD;
  committed := true;
  committedStore := captureStore;
  notRestorable := false;
  notReplayable := captureMark;
  undefine captureStore;
  captureMark := false;
  indexUnit := INDEX_OFF;
  state := IDLE;
end;

-- Leave the rollback once both units are quiet

procedure endRollback();
begin
  if replayFinished & restoreChecked then
    state := IDLE;
    restoreFailed := false;
    replayFinished := false;
    restoreChecked := false;
  endif;
end;

-- Fail the rollback in progress

procedure failRollback();
begin
  restoreFailed := true;
  notRestorable := true;
end;

-- Start or restart a rollback

procedure upsetEdge();
begin
  if state = CAPTURE | state = SEAL | state = VERIFY then
    discardCapture();
  endif;
  accCapturing := false;

  if !committed then
    state := IDLE;
    return;
  endif;

  -- Read the store through its restore port
  assert storeState[committedStore] = HELD "restore from a store that is not committed";
  assert specCommitted & storeTag[committedStore] = specTag "restore from the wrong epoch";

  state := RESTORE;
  restoreUnit := STREAMING;
  replayRunning := false;
  replayFinished := false;
  restoreChecked := false;
  restoreFailed := notRestorable | notReplayable;
  restoreErrorSent := restoreFailed;
end;

-- Handle one message

procedure handle(m: message_t);
begin
  switch m
  case NONE:

  case RING_ABORT:
    if state = CAPTURE | state = SEAL | state = VERIFY then
      discardCapture();
      state := IDLE;
    endif;

  case CAPTURE_START:
    if committed then
      captureStore := 1 - committedStore;
    else
      captureStore := 0;
    endif;
    assert storeState[captureStore] = FREE "capture into a store in use";
    storeState[captureStore] := WRITING;
    storeTag[captureStore] := nextTag;
    nextTag := (nextTag + 1) % 4;
    captureMark := false;
    accCapturing := true;
    state := CAPTURE;

  case CAPTURE_LAST:
    accCapturing := false;
    if FINAL_REVISION then
      indexUnit := VERIFYING;
      state := VERIFY;
    else
      indexUnit := WRITING_RECORDS;
      state := SEAL;
    endif;

  case WRONG_LAST:
    discardCapture();
    state := IDLE;

  case COMMIT, VERIFY_PASS:
    commitCapture();

  case VERIFY_FAIL:
    discardCapture();
    state := IDLE;

  case RESTORE_LAST:
    restoreUnit := CHECKING;
    state := REPLAY;
    replayRunning := !restoreFailed;
    replayFinished := restoreFailed;

  case RESTORE_ERROR:
    restoreUnit := RESTORE_OFF;
    failRollback();
    if state = REPLAY then
      replayRunning := false;
      replayFinished := true;
      restoreChecked := true;
      endRollback();
    endif;

  case RESTORE_CHECKED:
    restoreUnit := RESTORE_OFF;
    restoreChecked := true;
    endRollback();

  case REPLAY_DONE:
    replayRunning := false;
    replayFinished := true;
    endRollback();

  case LOG_ERROR:
    replayRunning := false;
    replayFinished := true;
    failRollback();
    endRollback();
  endswitch;
end;

-- Whether a unit or the accelerator can send the message now

function canSend(m: message_t): boolean;
begin
  switch m
  case NONE, RING_ABORT:
    return true;
  case CAPTURE_START:
    return ready() & !accCapturing;
  case CAPTURE_LAST, WRONG_LAST:
    return accCapturing;
  case COMMIT:
    return indexUnit = WRITING_RECORDS;
  case VERIFY_PASS, VERIFY_FAIL:
    return indexUnit = VERIFYING;
  case RESTORE_LAST:
    return restoreUnit = STREAMING;
  case RESTORE_ERROR:
    return restoreUnit != RESTORE_OFF & !restoreErrorSent;
  case RESTORE_CHECKED:
    return restoreUnit = CHECKING;
  case REPLAY_DONE, LOG_ERROR:
    return replayRunning;
  endswitch;
  return false;
end;

-- Update the committed epoch by the interface rules

procedure specStep(m: message_t; upset: boolean);
begin
  if (m = COMMIT | m = VERIFY_PASS) & !upset then
    specCommitted := true;
    specTag := storeTag[captureStore];
  endif;
end;

-- Drop the sender's side of a message

procedure unitStep(m: message_t);
begin
  switch m
  case RESTORE_ERROR:
    restoreErrorSent := true;
  case RESTORE_CHECKED:
    restoreUnit := RESTORE_OFF;
  else
  endswitch;
end;

-- One message, with or without an upset in the same cycle

ruleset m: message_t; upset: boolean do
  rule "message"
    canSend(m) & (m != NONE | upset)
  ==>
  begin
    assert expected(m) "message that the state does not expect";
    cover upset & (m = COMMIT | m = VERIFY_PASS) "upset meets a commit";
    cover upset & m = CAPTURE_START "upset meets a first beat";
    cover upset & !committed & state = CAPTURE "upset with no epoch during a checkpoint";
    cover upset & state = REPLAY "upset restarts a replay";
    cover !upset & m = RESTORE_ERROR & state = REPLAY "restore error after the last beat";
    cover !upset & m = REPLAY_DONE & !restoreChecked "catch-up before the last check";
    cover !upset & m = LOG_ERROR "log error in the replay";
    specStep(m, upset);
    unitStep(m);

    if upset then
      -- Keep a failure that meets the restart, because the epoch stays damaged
      if m = RESTORE_ERROR | m = LOG_ERROR then
        failRollback();
      endif;
      upsetEdge();
    else
      handle(m);
    endif;
  end;
end;

startstate
begin
  state := IDLE;
  committed := false;
  undefine committedStore;
  notRestorable := false;
  notReplayable := false;
  undefine captureStore;
  captureMark := false;
  restoreFailed := false;
  replayFinished := false;
  restoreChecked := false;
  for s: store_t do
    storeState[s] := FREE;
    undefine storeTag[s];
  endfor;
  accCapturing := false;
  nextTag := 0;
  indexUnit := INDEX_OFF;
  restoreUnit := RESTORE_OFF;
  restoreErrorSent := false;
  replayRunning := false;
  specCommitted := false;
  undefine specTag;
end;

-- Ownership

invariant "at most one committed store"
  !(storeState[0] = HELD & storeState[1] = HELD);

invariant "committed epoch held in its store"
  committed -> storeState[committedStore] = HELD;

invariant "capture never writes the committed store"
  (state = CAPTURE | state = SEAL | state = VERIFY) ->
    (storeState[captureStore] = WRITING & (committed -> captureStore != committedStore));

invariant "committed epoch matches the interface rules"
  committed = specCommitted & (committed -> storeTag[committedStore] = specTag);

-- Order

invariant "units quiet outside their states"
  (state != RESTORE & state != REPLAY -> restoreUnit = RESTORE_OFF & !replayRunning) &
  (state != SEAL & state != VERIFY -> indexUnit = INDEX_OFF) &
  (state != CAPTURE -> !accCapturing);

invariant "replay only after the last restore beat"
  replayRunning -> state = REPLAY & restoreUnit != STREAMING & !restoreFailed;

invariant "ready low during a rollback"
  (state = RESTORE | state = REPLAY) -> !ready();

invariant "request raised after a failed rollback"
  restoreFailed -> checkpointRequest();

-- Deadlock freedom

liveness "sequencer returns to idle" state = IDLE;
