-- Slice pipeline, one rule per clock cycle

const
  STREAM_COUNT: 2;
  SLOTS: 2;
  BANKS: 2;
  MESSAGES: 4;
  CREDITS: 2;
  FIFO: 3;
  RESTARTS: 1;

  -- The input queue stops issuing while STOP write-buffer entries are taken.
  -- Two streams on two banks fill at most two entries, so the stop point is
  -- scaled to one, with the slice's two spare entries behind it.
  BUFFER: 3;
  STOP: 1;

  -- Window check forwarding: 0 none, 1 the insert in stage C only,
  -- 2 that insert and the release of the same cycle (the interface's rule)
  FORWARD: 2;

  -- A release served from the write buffer leaves its bank free for writes
  -- (1), or still takes it (0)
  BYPASS_FREES_BANK: 0;

  -- In cycle R the window check judges the restarted stream against its new
  -- expected number and an empty window (1, the interface's rule), or against
  -- its registered state (0)
  RESTART_FORWARD: 1;

  -- A restart discards its stream's insert in stage C and write-buffer
  -- entries (1, the interface's rule), or lets them be written (0)
  RESTART_DISCARDS: 1;

  -- Check that the pipeline drains (1); the wider configurations turn it
  -- off to stay within their run time
  DRAIN_CHECK: 1;

  IDS: STREAM_COUNT * MESSAGES;
  WORDS: STREAM_COUNT * (SLOTS / BANKS);

type
  StreamId: 0..STREAM_COUNT-1;
  SeqNum: 0..MESSAGES;
  MessageId: 0..IDS-1;
  Epoch: 0..RESTARTS;
  SlotIndex: 0..SLOTS-1;
  BankIndex: 0..BANKS-1;
  WordIndex: 0..WORDS-1;
  QueueIndex: 0..CREDITS-1;
  BufferIndex: 0..BUFFER-1;

  -- Stored data is the message and the restart epoch in which its stream
  -- accepted it, so that a write left over from before a restart shows
  Data: 0..(RESTARTS+1)*IDS-1;

var
  -- top side of the insert port
  top_credits: 0..CREDITS;
  credit_pulse: boolean;

  -- port register, input queue and stage C
  port: MessageId;
  queue: array[QueueIndex] of MessageId;
  queue_count: 0..CREDITS;
  commit: Data;

  -- write buffer, oldest first
  buffer: array[BufferIndex] of Data;
  buffer_count: 0..BUFFER;

  -- stream tables
  valid: array[StreamId] of array[SlotIndex] of boolean;
  expected: array[StreamId] of SeqNum;
  head_ready: array[StreamId] of boolean;
  last_grant: StreamId;
  epoch: array[StreamId] of Epoch;
  restarts: 0..RESTARTS;

  -- restart command registered at the configuration port
  restart_valid: boolean;
  restart_stream: StreamId;
  restart_target: SeqNum;

  -- banks, a word is undefined unless it holds a stored message
  bank: array[BankIndex] of array[WordIndex] of Data;

  -- read in flight and output FIFO
  read_pending: boolean;
  fifo_count: 0..FIFO;

-- Message fields

function stream_of(m: MessageId): StreamId;
begin
  return m / MESSAGES;
end;

function seq_of(m: MessageId): SeqNum;
begin
  return m % MESSAGES;
end;

function slot_of(m: MessageId): SlotIndex;
begin
  return seq_of(m) % SLOTS;
end;

function bank_of(m: MessageId): BankIndex;
begin
  return seq_of(m) % BANKS;
end;

function word_of(m: MessageId): WordIndex;
begin
  return stream_of(m) * (SLOTS / BANKS) + (seq_of(m) / BANKS) % (SLOTS / BANKS);
end;

function id_of(d: Data): MessageId;
begin
  return d % IDS;
end;

function epoch_of(d: Data): Epoch;
begin
  return d / IDS;
end;

function bit(b: boolean): 0..1;
begin
  if b then
    return 1;
  else
    return 0;
  endif;
end;

-- Data is live while its slot is valid, it owns that slot and its stream
-- has not been restarted since it was accepted

function live(d: Data): boolean;
var m: MessageId; s: StreamId;
begin
  m := id_of(d);
  s := stream_of(m);
  return valid[s][slot_of(m)] & seq_of(m) >= expected[s] & seq_of(m) < expected[s] + SLOTS &
    epoch_of(d) = epoch[s];
end;

-- Write one bank word; stale data is stored as undefined, which the
-- release check treats as wrong data, to keep the state space small
procedure write_word(d: Data; alive: boolean);
var b: BankIndex; w: WordIndex;
begin
  b := bank_of(id_of(d));
  w := word_of(id_of(d));
  if !isundefined(bank[b][w]) & bank[b][w] != d then
    error "a bank write overwrites a stored message";
  endif;
  if alive then
    bank[b][w] := d;
  else
    undefine bank[b][w];
  endif;
end;

-- A restart command, registered at the port and applied in the next
-- cycle (cycle R)

ruleset stream: StreamId; target: SeqNum do
  rule "restart command"
    !restart_valid & restarts < RESTARTS & target >= expected[stream]
  ==>
  begin
    restart_valid := true;
    restart_stream := stream;
    restart_target := target;
    restarts := restarts + 1;
  end;
endruleset;

-- One clock cycle: the top may send one message and the egress may be ready

ruleset arrival: 0..IDS; ready: boolean do
  rule "cycle"
    arrival = IDS | top_credits + bit(credit_pulse) > 0
  ==>
  var
    restarting: boolean;
    restart: StreamId;
    target: SeqNum;
    grant: boolean;
    granted: StreamId;
    released: MessageId;
    release_bank: BankIndex;
    source: Data;
    bypass: boolean;
    found: boolean;
    issue: boolean;
    from_port: boolean;
    judged: MessageId;
    s: StreamId;
    q: SeqNum;
    window_base: SeqNum;
    slot_taken: boolean;
    accepted: Data;
    bank_busy: array[BankIndex] of boolean;
    drained: array[BufferIndex] of boolean;
    count: 0..BUFFER;
    head_next: array[StreamId] of boolean;
    c_stream: StreamId;
    c_slot: SlotIndex;
  begin
    restarting := restart_valid;
    if restarting then
      restart := restart_stream;
      target := restart_target;
    endif;

    -- Arbitrate over ready heads, round robin, with room for every read
    grant := false;
    if fifo_count + bit(read_pending) < FIFO then
      for k: StreamId do
        s := (last_grant + 1 + k) % STREAM_COUNT;
        if !grant & head_ready[s] & !(restarting & s = restart) then
          grant := true;
          granted := s;
        endif;
      endfor;
    endif;

    -- Read the released slot, from the newest matching buffer entry if any
    bypass := false;
    if grant then
      released := granted * MESSAGES + expected[granted];
      release_bank := bank_of(released);
      for i: BufferIndex do
        if i < buffer_count then
          if bank_of(id_of(buffer[i])) = release_bank &
             word_of(id_of(buffer[i])) = word_of(released) then
            bypass := true;
            source := buffer[i];
          endif;
        endif;
      endfor;
      if !bypass & !isundefined(bank[release_bank][word_of(released)]) then
        source := bank[release_bank][word_of(released)];
      endif;
      if isundefined(source) then
        error "a release reads a word that holds no message";
      endif;
      if source != released + IDS * epoch[granted] then
        error "a release reads another message";
      endif;
      cover "a release takes its data from the write buffer" bypass;
    endif;

    -- Issue from the queue, or straight from the port register
    issue := false;
    from_port := false;
    cover "the queue holds a message while the write buffer stops it"
      buffer_count >= STOP & queue_count > 0;
    if buffer_count < STOP then
      if queue_count > 0 then
        issue := true;
        judged := queue[0];
      elsif !isundefined(port) then
        issue := true;
        from_port := true;
        judged := port;
      endif;
    endif;

    -- Window check with the insert in stage C and this cycle's release,
    -- or against the restarted stream
    undefine accepted;
    if issue then
      s := stream_of(judged);
      q := seq_of(judged);
      window_base := expected[s];
      slot_taken := valid[s][slot_of(judged)];
      if restarting & s = restart & RESTART_FORWARD = 1 then
        window_base := target;
        slot_taken := false;
      else
        if FORWARD = 2 & grant & granted = s then
          window_base := window_base + 1;
          if slot_of(judged) = expected[s] % SLOTS then
            slot_taken := false;
          endif;
        endif;
        if FORWARD >= 1 & !isundefined(commit) then
          if stream_of(id_of(commit)) = s & slot_of(id_of(commit)) = slot_of(judged) then
            slot_taken := true;
          endif;
        endif;
      endif;

      cover "a copy one cycle behind its original"
        !isundefined(commit) & id_of(commit) = judged;
      cover "a copy meets the release of its own slot"
        grant & granted = s & q = expected[s];
      cover "an insert of the next lap meets the release of its slot"
        grant & granted = s & q = expected[s] + SLOTS;
      cover "an insert is judged in the cycle of its stream's restart"
        RESTARTS = 0 | restarting & s = restart;

      if q < window_base then
        -- late drop
      elsif q >= window_base + SLOTS then
        -- window drop
      elsif slot_taken then
        -- duplicate
      elsif restarting & s = restart & RESTART_FORWARD = 1 then
        accepted := judged + IDS * (epoch[s] + 1);
      else
        accepted := judged + IDS * epoch[s];
      endif;
    endif;

    -- Restart: drop the stream's buffer entries and its insert in stage C
    cover "a restart meets write-buffer entries of its stream"
      RESTARTS = 0 |
      restarting &
      exists i: BufferIndex do
        i < buffer_count & stream_of(id_of(buffer[i])) = restart
      endexists;
    cover "a restart meets an insert of its stream in stage C"
      RESTARTS = 0 | restarting & !isundefined(commit) & stream_of(id_of(commit)) = restart;
    cover "a restart meets a release read in flight"
      RESTARTS = 0 | restarting & read_pending & last_grant = restart;
    if restarting & RESTART_DISCARDS = 1 then
      count := 0;
      for i: BufferIndex do
        if i < buffer_count then
          if stream_of(id_of(buffer[i])) != restart then
            buffer[count] := buffer[i];
            count := count + 1;
          endif;
        endif;
      endfor;
      for i: BufferIndex do
        if i >= count then
          undefine buffer[i];
        endif;
      endfor;
      buffer_count := count;

      if !isundefined(commit) then
        if stream_of(id_of(commit)) = restart then
          undefine commit;
        endif;
      endif;
    endif;

    -- Banks taken by the release read
    for b: BankIndex do
      bank_busy[b] := grant & b = release_bank & !(bypass & BYPASS_FREES_BANK = 1);
    endfor;

    -- Drain the oldest buffer entry of each free bank
    for i: BufferIndex do
      drained[i] := false;
    endfor;
    for b: BankIndex do
      if !bank_busy[b] then
        found := false;
        for i: BufferIndex do
          if i < buffer_count & !found then
            if bank_of(id_of(buffer[i])) = b then
              found := true;
              drained[i] := true;
              write_word(buffer[i], live(buffer[i]));
            endif;
          endif;
        endfor;
        bank_busy[b] := found;
      endif;
    endfor;

    -- Commit stage C: set the valid bit, write the bank or the buffer
    if !isundefined(commit) then
      c_stream := stream_of(id_of(commit));
      c_slot := slot_of(id_of(commit));
      if valid[c_stream][c_slot] then
        error "an insert lands on a valid slot";
      endif;
      if grant & granted = c_stream & c_slot = expected[c_stream] % SLOTS then
        error "an insert lands on the slot released in its cycle";
      endif;
    endif;

    -- Compact the buffer, then append the insert of stage C if its bank is taken
    count := 0;
    for i: BufferIndex do
      if i < buffer_count & !drained[i] then
        buffer[count] := buffer[i];
        count := count + 1;
      endif;
    endfor;
    if !isundefined(commit) then
      if bank_busy[bank_of(id_of(commit))] then
        if count = BUFFER then
          error "the write buffer overflows";
        endif;
        -- Two streams give at most two releases in a row on one bank, which
        -- is too few to keep a word's old entry in the buffer
        cover "two buffer entries hold one word"
          STREAM_COUNT < 3 |
          exists i: BufferIndex do
            i < count &
            bank_of(id_of(buffer[i])) = bank_of(id_of(commit)) &
            word_of(id_of(buffer[i])) = word_of(id_of(commit))
          endexists;
        buffer[count] := commit;
        count := count + 1;
        cover "the write buffer fills past the stop point" count = STOP + 1;
      else
        write_word(commit, true);
      endif;
    endif;
    for i: BufferIndex do
      if i >= count then
        undefine buffer[i];
      endif;
    endfor;
    buffer_count := count;

    -- Next head_ready from the head and next slots, with the insert of stage C
    for t: StreamId do
      if grant & granted = t then
        head_next[t] := valid[t][(expected[t] + 1) % SLOTS];
      else
        head_next[t] := valid[t][expected[t] % SLOTS];
      endif;
      if !isundefined(commit) then
        if stream_of(id_of(commit)) = t then
          if grant & granted = t then
            if c_slot = (expected[t] + 1) % SLOTS then
              head_next[t] := true;
            endif;
          else
            if c_slot = expected[t] % SLOTS then
              head_next[t] := true;
            endif;
          endif;
        endif;
      endif;
    endfor;

    -- Update the bitmap and the expected number
    if !isundefined(commit) then
      valid[c_stream][c_slot] := true;
    endif;
    if grant then
      valid[granted][expected[granted] % SLOTS] := false;
      undefine bank[release_bank][word_of(released)];
      expected[granted] := expected[granted] + 1;
      last_grant := granted;
    endif;
    if restarting then
      for i: SlotIndex do
        valid[restart][i] := false;
      endfor;
      for b: BankIndex do
        for w: WordIndex do
          if !isundefined(bank[b][w]) then
            if stream_of(id_of(bank[b][w])) = restart then
              undefine bank[b][w];
            endif;
          endif;
        endfor;
      endfor;
      expected[restart] := target;
      head_next[restart] := false;
      epoch[restart] := epoch[restart] + 1;
      restart_valid := false;
      undefine restart_stream;
      undefine restart_target;
    endif;
    head_ready := head_next;
    if isundefined(accepted) then
      undefine commit;
    else
      commit := accepted;
    endif;

    -- Output FIFO: the read of the last cycle enters, the egress may take one
    cover "the output FIFO is full" fifo_count = FIFO;
    if ready & fifo_count > 0 then
      fifo_count := fifo_count - 1;
    endif;
    if read_pending then
      if fifo_count = FIFO then
        error "the output FIFO overflows";
      endif;
      fifo_count := fifo_count + 1;
    endif;
    read_pending := grant;

    -- Input queue and port register
    if issue & !from_port then
      for i: QueueIndex do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;
    if !isundefined(port) & !from_port then
      if queue_count = CREDITS then
        error "the input queue overflows";
      endif;
      queue[queue_count] := port;
      queue_count := queue_count + 1;
    endif;
    if arrival = IDS then
      undefine port;
    else
      port := arrival;
    endif;

    -- Insert credits: the top counts the pulse and spends one for a send
    top_credits := top_credits + bit(credit_pulse) - bit(arrival != IDS);
    credit_pulse := issue;
  end;
endruleset;

startstate "reset"
begin
  top_credits := CREDITS;
  credit_pulse := false;
  undefine port;
  undefine queue;
  queue_count := 0;
  undefine commit;
  undefine buffer;
  buffer_count := 0;
  for s: StreamId do
    for i: SlotIndex do
      valid[s][i] := false;
    endfor;
    expected[s] := 0;
    head_ready[s] := false;
    epoch[s] := 0;
  endfor;
  last_grant := STREAM_COUNT - 1;
  restarts := 0;
  restart_valid := false;
  undefine restart_stream;
  undefine restart_target;
  undefine bank;
  read_pending := false;
  fifo_count := 0;
end;

-- Properties

invariant "head_ready matches the head slot"
  forall s: StreamId do
    head_ready[s] = (expected[s] < MESSAGES & valid[s][expected[s] % SLOTS])
  endforall;

invariant "every insert credit is accounted for"
  top_credits + bit(credit_pulse) + bit(!isundefined(port)) + queue_count = CREDITS;

liveness "the pipeline drains"
  DRAIN_CHECK = 0 |
  isundefined(port) & queue_count = 0 & isundefined(commit) & buffer_count = 0 &
  !read_pending & fifo_count = 0 &
  forall s: StreamId do !head_ready[s] endforall;
