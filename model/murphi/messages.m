-- Sequencer message protocol

const
  STREAM_COUNT: 2;
  SLOTS: 2;
  MESSAGES: 3;
  RESTARTS: 1;
  NETWORK_LOSS: 1;

  -- Gap timer's drop term: 0 none, 1 a drop since the last release,
  -- 2 a dropped sequence number not yet released (the interface's rule)
  GAP_RULE: 2;

  -- Withdraw a queued request whose head slot is filled when its range is
  -- computed (1), or send it with a count of zero (0)
  WITHDRAW_FILLED: 1;

type
  StreamId: scalarset(STREAM_COUNT);
  SeqNum: 0..MESSAGES;
  MessageSeq: 0..MESSAGES-1;
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;

  Request: record
    stream: StreamId;
    first: SeqNum;
    count: SlotCount;
  end;

var
  -- producers and network
  produced: array[StreamId] of SeqNum;
  network: array[StreamId] of array[MessageSeq] of boolean;
  seen_seq: array[StreamId] of MessageSeq;

  -- slice state of each stream
  expected: array[StreamId] of SeqNum;
  slot: array[StreamId] of array[SlotIndex] of MessageSeq;
  drop_flag: array[StreamId] of boolean;
  drop_seq: array[StreamId] of MessageSeq;
  pending: array[StreamId] of boolean;

  -- request path to the NIC
  request_credit: boolean;
  held_valid: boolean;
  held: Request;
  credit_return: boolean;

  restarts: 0..RESTARTS;

-- Window tests

function head_filled(s: StreamId): boolean;
begin
  return !isundefined(slot[s][expected[s] % SLOTS]);
end;

function later_slot_filled(s: StreamId): boolean;
begin
  return exists i: SlotIndex do
    i != expected[s] % SLOTS & !isundefined(slot[s][i])
  endexists;
end;

function drop_pending(s: StreamId): boolean;
begin
  if GAP_RULE = 0 then
    return false;
  elsif GAP_RULE = 1 then
    return drop_flag[s];
  else
    return drop_flag[s] & drop_seq[s] >= expected[s];
  endif;
end;

function timer_runs(s: StreamId): boolean;
begin
  return !head_filled(s) & (later_slot_filled(s) | drop_pending(s));
end;

function gap_count(s: StreamId): SlotCount;
var offset: SlotCount;
begin
  offset := 0;
  while offset < SLOTS & isundefined(slot[s][(expected[s] + offset) % SLOTS]) do
    offset := offset + 1;
  endwhile;
  return offset;
end;

function quiescent(): boolean;
begin
  return !held_valid & !credit_return &
    forall s: StreamId do
      produced[s] = MESSAGES &
      forall q: MessageSeq do !network[s][q] endforall
    endforall;
end;

-- Drop record

procedure clear_drop(s: StreamId);
begin
  drop_flag[s] := false;
  undefine drop_seq[s];
end;

procedure record_drop(s: StreamId; q: MessageSeq);
begin
  if GAP_RULE = 0 then
    return;
  endif;
  if !drop_flag[s] | q > drop_seq[s] then
    drop_seq[s] := q;
  endif;
  drop_flag[s] := true;
end;

-- Producers

ruleset s: StreamId do
  rule "produce"
    produced[s] < MESSAGES
  ==>
  begin
    network[s][produced[s]] := true;
    produced[s] := produced[s] + 1;
  end;
endruleset;

-- Network reorders, duplicates and drops

-- Delivery is atomic here, so two copies in flight act as one copy that is
-- delivered and kept; the network holds one flag for each message.
ruleset s: StreamId; q: MessageSeq; keep: boolean do
  rule "window check"
    network[s][q]
  ==>
  begin
    network[s][q] := keep;
    -- Track the highest message that reached the slice, for the no-loss check
    if q >= expected[s] & (isundefined(seen_seq[s]) | q > seen_seq[s]) then
      seen_seq[s] := q;
    endif;

    if q < expected[s] then
      -- late drop
    elsif q >= expected[s] + SLOTS then
      record_drop(s, q);
    elsif !isundefined(slot[s][q % SLOTS]) then
      assert slot[s][q % SLOTS] = q "duplicate check found another message in the slot";
    else
      slot[s][q % SLOTS] := q;
    endif;
  end;
endruleset;

ruleset s: StreamId; q: MessageSeq do
  rule "network drops"
    NETWORK_LOSS = 1 & network[s][q]
  ==>
  begin
    network[s][q] := false;
  end;
endruleset;

-- Release, which may stall for any number of steps

ruleset s: StreamId do
  rule "release"
    head_filled(s)
  ==>
  begin
    assert slot[s][expected[s] % SLOTS] = expected[s] "release carries another message";
    undefine slot[s][expected[s] % SLOTS];
    expected[s] := expected[s] + 1;
    if !isundefined(seen_seq[s]) & seen_seq[s] < expected[s] then
      undefine seen_seq[s];
    endif;

    if GAP_RULE = 1 then
      clear_drop(s);
    elsif GAP_RULE = 2 & drop_flag[s] then
      -- Forget a record that can no longer start the timer, to keep the
      -- state space small; a later drop is always higher.
      if drop_seq[s] < expected[s] then
        clear_drop(s);
      endif;
    endif;
  end;
endruleset;

-- Gap timer, abstracted to a timeout at any step while it runs

ruleset s: StreamId do
  rule "gap timeout"
    timer_runs(s) & !pending[s]
  ==>
  begin
    cover "the timer runs on a drop record alone" !later_slot_filled(s);
    pending[s] := true;
  end;
endruleset;

-- Request sender, one credit per slice

ruleset s: StreamId do
  rule "send request"
    pending[s] & request_credit
  ==>
  var count: SlotCount;
  begin
    count := gap_count(s);
    pending[s] := false;
    cover "a request covers the whole window" count = SLOTS;
    cover "a request finds its gap filled" count = 0;

    if count = 0 & WITHDRAW_FILLED = 1 then
      return;
    endif;
    if count = 0 then
      error "request with a count of zero";
    endif;

    if held_valid then
      error "request arrives at a full holding register";
    endif;
    request_credit := false;
    held_valid := true;
    held.stream := s;
    held.first := expected[s];
    held.count := count;
  end;
endruleset;

-- NIC takes the request and replays what it has of the range

rule "NIC replays"
  held_valid
==>
begin
  for q: MessageSeq do
    if q >= held.first & q < held.first + held.count & q < produced[held.stream] then
      network[held.stream][q] := true;
    endif;
  endfor;

  if credit_return then
    error "second credit return in flight";
  endif;
  held_valid := false;
  undefine held;
  credit_return := true;
end;

rule "credit returns"
  credit_return
==>
begin
  if request_credit then
    error "credit returned to a slice that holds it";
  endif;
  credit_return := false;
  request_credit := true;
end;

-- Restart, forward only

ruleset s: StreamId; v: SeqNum do
  rule "restart"
    restarts < RESTARTS & v >= expected[s]
  ==>
  begin
    cover "a restart meets a request held at the top" held_valid & held.stream = s;
    cover "a restart skips a stored message" exists i: SlotIndex do !isundefined(slot[s][i]) endexists;
    restarts := restarts + 1;
    expected[s] := v;
    undefine slot[s];
    clear_drop(s);
    pending[s] := false;
    undefine seen_seq[s];
  end;
endruleset;

-- Quiet end of a run, judged by the invariant below

rule "idle"
  quiescent()
==>
begin
end;

startstate "reset"
begin
  for s: StreamId do
    produced[s] := 0;
    undefine seen_seq[s];
    expected[s] := 0;
    undefine slot[s];
    clear_drop(s);
    pending[s] := false;
    for q: MessageSeq do
      network[s][q] := false;
    endfor;
  endfor;
  request_credit := true;
  held_valid := false;
  undefine held;
  credit_return := false;
  restarts := 0;
end;

-- Properties

invariant "window holds only its own messages"
  forall s: StreamId do
    forall i: SlotIndex do
      isundefined(slot[s][i]) |
      (slot[s][i] % SLOTS = i & slot[s][i] >= expected[s] & slot[s][i] < expected[s] + SLOTS)
    endforall
  endforall;

function seen_missing(s: StreamId): boolean;
begin
  return !isundefined(seen_seq[s]) & seen_seq[s] >= expected[s];
end;

invariant "no stream is stuck"
  !quiescent() |
  forall s: StreamId do
    !seen_missing(s) | head_filled(s) | timer_runs(s) | pending[s]
  endforall;

liveness "every message that reached the slice is released"
  forall s: StreamId do !seen_missing(s) endforall;
