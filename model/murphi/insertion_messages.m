-- -----------------------------------------------------------------------------
-- insertion_messages.m : insertion engine message protocol
-- -----------------------------------------------------------------------------

const
  -- Protocol options, both on in the engine. Each is cleared in one
  -- deliberate failing run.
  RESERVE_AT_DISPATCH : true;
  FAILED_WALK_NO_WRITE : true;

  -- Head reads may fail as well as entry reads. The testbench can inject
  -- only into entry writes, so the failing runs clear this.
  HEAD_READ_ERRORS : true;

  LANES         : 2;
  BANKS         : 2;
  BUCKETS       : 3;
  VALUES        : 4;
  SLOTS         : 3;
  RETIRE_DEPTH  : 2;
  DISPATCHES    : 4;
  READ_ERRORS   : 1;
  COLUMN_RESETS : 1;

type
  LaneId     : scalarset(LANES);
  BankId     : 0 .. BANKS - 1;
  BucketId   : 0 .. BUCKETS - 1;
  ValueId    : 0 .. VALUES - 1;
  SlotId     : 0 .. SLOTS - 1;
  SlotCount  : 0 .. SLOTS;
  Sequence   : 0 .. DISPATCHES;
  QueueIndex : 0 .. RETIRE_DEPTH - 1;

  Outcome : enum { FOUND, MISSED, ECC_ERROR, WALK_LIMIT };

  Pointer : record
    valid : boolean;
    slot  : SlotId;
  end;

  Entry : record
    value : ValueId;
    next  : Pointer;
    last  : boolean;
  end;

  -- ===========================================================================
  -- Messages
  -- ===========================================================================
  MessageKind : enum {
    LOOKUP, READ_RESPONSE, RESULT, ALLOCATE, ENTRY_WRITE, HEAD_WRITE,
    WRITE_DONE, LOCK_RELEASE, HEAD_CLEAR, CLEARED
  };

  Message : record
    kind          : MessageKind;
    lane          : LaneId;
    bank          : BankId;
    head          : boolean;
    bucket        : BucketId;
    slot          : SlotId;
    pointer       : Pointer;
    value         : ValueId;
    last          : boolean;
    uncorrectable : boolean;
    sequence      : Sequence;
    outcome       : Outcome;
  end;

  -- ===========================================================================
  -- Unit state
  -- ===========================================================================
  LaneState : enum { LANE_IDLE, LANE_HEAD, LANE_ENTRY, LANE_HOLD };

  Lane : record
    state    : LaneState;
    value    : ValueId;
    bucket   : BucketId;
    sequence : Sequence;
    old_head : Pointer;
    steps    : SlotCount;
    outcome  : Outcome;
    code     : SlotId;
  end;

  QueueState : enum { QUEUE_FREE, QUEUE_RESERVED, QUEUE_FILLED };

  QueueEntry : record
    state    : QueueState;
    sequence : Sequence;
    value    : ValueId;
    bucket   : BucketId;
    old_head : Pointer;
    outcome  : Outcome;
    code     : SlotId;
  end;

  Writer : record
    active        : boolean;
    entry_pending : boolean;
    head_pending  : boolean;
  end;

  ResetPhase : enum { RESET_OPEN, RESET_DRAIN, RESET_CLEAR };

var
  -- one slot a channel, as on a valid and ready interface
  lookup_channel   : array [LaneId] of Message;
  response_channel : array [LaneId] of Message;
  result_channel   : array [LaneId] of Message;
  allocate_channel : Message;
  entry_channel    : array [BucketId] of Message;
  head_channel     : array [BucketId] of Message;
  entry_done       : array [BucketId] of Message;
  head_done        : array [BucketId] of Message;
  release_channel  : array [BucketId] of Message;
  clear_channel    : array [BankId] of Message;
  cleared_channel  : array [BankId] of Message;

  lanes          : array [LaneId] of Lane;
  queue          : array [QueueIndex] of QueueEntry;
  allocate_busy  : boolean;
  retired        : Sequence;
  codes_used     : SlotCount;
  writers        : array [BucketId] of Writer;
  locked         : array [BucketId] of boolean;
  holder         : array [BucketId] of Sequence;

  heads          : array [BucketId] of Pointer;
  entries        : array [SlotId] of Entry;

  dispatched     : Sequence;
  read_errors    : 0 .. READ_ERRORS;
  resets_left    : 0 .. COLUMN_RESETS;
  reset_phase    : ResetPhase;
  clear_pending  : array [BankId] of boolean;

  -- reference model, sequence order
  reference_code : array [ValueId] of SlotId;
  reference_used : SlotCount;
  pending_head   : array [BucketId] of boolean;
  pending_entry  : array [SlotId] of boolean;

-- =============================================================================
-- Functions
-- =============================================================================
function bucket_of(v : ValueId) : BucketId;
begin
  -- v0 and v1 share bucket 0, so chains of two entries occur
  if v <= 1 then return 0; else return v - 1; endif;
end;

function bank_of_bucket(b : BucketId) : BankId;
begin
  return b % BANKS;
end;

function bank_of_slot(s : SlotId) : BankId;
begin
  return s % BANKS;
end;

function empty(m : Message) : boolean;
begin
  return isundefined(m.kind);
end;

procedure send(var channel : Message; m : Message);
begin
  if !empty(channel) then
    error "message sent into a full channel";
  endif;
  channel := m;
end;

procedure send_lookup(l : LaneId; head : boolean; b : BucketId; s : SlotId);
var m : Message;
begin
  undefine m;
  m.kind := LOOKUP;
  m.lane := l;
  m.head := head;
  if head then
    m.bucket := b;
    m.bank   := bank_of_bucket(b);
  else
    m.slot := s;
    m.bank := bank_of_slot(s);
  endif;
  send(lookup_channel[l], m);
end;

procedure send_release(b : BucketId);
var m : Message;
begin
  undefine m;
  m.kind   := LOCK_RELEASE;
  m.bucket := b;
  send(release_channel[b], m);
end;

procedure send_result(l : LaneId);
var m : Message;
begin
  undefine m;
  m.kind     := RESULT;
  m.sequence := lanes[l].sequence;
  m.value    := lanes[l].value;
  m.bucket   := lanes[l].bucket;
  m.outcome  := lanes[l].outcome;
  if m.outcome = FOUND then m.slot := lanes[l].code; endif;
  if m.outcome = MISSED then m.pointer := lanes[l].old_head; endif;
  send(result_channel[l], m);
  undefine lanes[l];
  lanes[l].state := LANE_IDLE;
end;

-- End of a walk. The context is freed and the result goes to the queue
-- entry reserved for it, or waits in the lane for a free entry when the
-- queue is not reserved at dispatch.
procedure finish_walk(l : LaneId; outcome : Outcome);
begin
  lanes[l].outcome := outcome;
  if RESERVE_AT_DISPATCH then
    send_result(l);
  else
    lanes[l].state := LANE_HOLD;
  endif;
end;

function engine_empty() : boolean;
begin
  return (forall l : LaneId do
           empty(lookup_channel[l]) & empty(response_channel[l])
           & empty(result_channel[l])
         endforall)
       & (forall b : BucketId do
           empty(entry_channel[b]) & empty(head_channel[b])
           & empty(entry_done[b]) & empty(head_done[b])
           & empty(release_channel[b])
         endforall)
       & (forall k : BankId do
           empty(clear_channel[k]) & empty(cleared_channel[k])
         endforall)
       & empty(allocate_channel)
       & (forall l : LaneId do lanes[l].state = LANE_IDLE endforall)
       & (forall q : QueueIndex do queue[q].state = QUEUE_FREE endforall)
       & (forall b : BucketId do !locked[b] & !writers[b].active endforall)
       & !allocate_busy;
end;

function finished() : boolean;
begin
  return dispatched = DISPATCHES & reset_phase = RESET_OPEN & engine_empty();
end;

function reaches(b : BucketId; s : SlotId) : boolean;
var p : Pointer;
begin
  p := heads[b];
  for step : 0 .. SLOTS - 1 do
    if !p.valid then return false; endif;
    if p.slot = s then return true; endif;
    if entries[p.slot].last then return false; endif;
    p := entries[p.slot].next;
  endfor;
  return false;
end;

function chain_ends(b : BucketId) : boolean;
var p : Pointer;
begin
  p := heads[b];
  for step : 0 .. SLOTS do
    if !p.valid then return true; endif;
    if p.slot >= codes_used then return false; endif;
    if entries[p.slot].last then return true; endif;
    p := entries[p.slot].next;
  endfor;
  return false;
end;

-- =============================================================================
-- Dispatch and duplicate filter
-- =============================================================================
ruleset v : ValueId; l : LaneId do
  rule "dispatch value"
    reset_phase = RESET_OPEN
    & dispatched < DISPATCHES
    & lanes[l].state = LANE_IDLE
    & empty(result_channel[l])
    & !locked[bucket_of(v)]
    & (!RESERVE_AT_DISPATCH
       | queue[dispatched % RETIRE_DEPTH].state = QUEUE_FREE)
  ==>
  var b : BucketId;
  begin
    b := bucket_of(v);
    locked[b] := true;
    holder[b] := dispatched;

    if RESERVE_AT_DISPATCH then
      queue[dispatched % RETIRE_DEPTH].state    := QUEUE_RESERVED;
      queue[dispatched % RETIRE_DEPTH].sequence := dispatched;
    endif;

    undefine lanes[l];
    lanes[l].state    := LANE_HEAD;
    lanes[l].value    := v;
    lanes[l].bucket   := b;
    lanes[l].sequence := dispatched;
    lanes[l].steps    := 0;
    send_lookup(l, true, b, 0);

    dispatched := dispatched + 1;
  end;
end;

-- =============================================================================
-- Column reset
-- =============================================================================
rule "column reset request"
  reset_phase = RESET_OPEN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_phase := RESET_DRAIN;
end;

rule "column reset clear"
  reset_phase = RESET_DRAIN & engine_empty()
==>
var m : Message;
begin
  for k : BankId do
    undefine m;
    m.kind := HEAD_CLEAR;
    m.bank := k;
    send(clear_channel[k], m);
    clear_pending[k] := true;
  endfor;
  undefine reference_code;
  reference_used := 0;
  reset_phase := RESET_CLEAR;
end;

-- =============================================================================
-- Message delivery
-- =============================================================================
ruleset failed : boolean; i : LaneId do
    rule "bank lookup"
      !empty(lookup_channel[i])
      & (!failed | (read_errors > 0
                    & (HEAD_READ_ERRORS | !lookup_channel[i].head)))
    ==>
    var request : Message;
    var m : Message;
    begin
      request := lookup_channel[i];
      undefine lookup_channel[i];
      if request.kind != LOOKUP then error "bank read port message not expected"; endif;

      if reset_phase = RESET_CLEAR then
        error "lookup at a bank while heads are cleared";
      endif;

      undefine m;
      m.kind := READ_RESPONSE;
      m.lane := request.lane;
      m.head := request.head;
      m.uncorrectable := failed;
      if failed then read_errors := read_errors - 1; endif;

      if request.head then
        if pending_head[request.bucket] then
          error "head read before its write is performed";
        endif;
        if !locked[request.bucket]
           | holder[request.bucket] != lanes[request.lane].sequence then
          error "head read by a walk that does not hold the bucket";
        endif;
        m.pointer := heads[request.bucket];
      else
        if request.slot >= codes_used then
          error "read of an unallocated slot";
        endif;
        if pending_entry[request.slot] then
          error "entry read before its write is performed";
        endif;
        m.slot    := request.slot;
        m.value   := entries[request.slot].value;
        m.pointer := entries[request.slot].next;
        m.last    := entries[request.slot].last;
      endif;

      -- an uncorrectable word carries no usable data
      if failed then
        undefine m.pointer;
        undefine m.value;
        undefine m.last;
      endif;
      send(response_channel[request.lane], m);
    end;
end;

ruleset i : LaneId do
  rule "lane read response"
    !empty(response_channel[i])
  ==>
  var m : Message;
  var l : LaneId;
  begin
    m := response_channel[i];
    undefine response_channel[i];
    l := m.lane;

    if lanes[l].state = LANE_HEAD & m.head then
      if m.uncorrectable then
        if FAILED_WALK_NO_WRITE then
          finish_walk(l, ECC_ERROR);
        else
          lanes[l].old_head.valid := false;
          finish_walk(l, MISSED);
        endif;
      else
        lanes[l].old_head := m.pointer;
        if m.pointer.valid then
          lanes[l].state := LANE_ENTRY;
          lanes[l].steps := 1;
          send_lookup(l, false, 0, m.pointer.slot);
        else
          finish_walk(l, MISSED);
        endif;
      endif;

    elsif lanes[l].state = LANE_ENTRY & !m.head then
      if m.uncorrectable then
        if FAILED_WALK_NO_WRITE then
          finish_walk(l, ECC_ERROR);
        else
          finish_walk(l, MISSED);
        endif;
      elsif m.value = lanes[l].value then
        lanes[l].code := m.slot;
        finish_walk(l, FOUND);
      elsif m.last then
        finish_walk(l, MISSED);
      elsif lanes[l].steps = SLOTS then
        finish_walk(l, WALK_LIMIT);
      else
        lanes[l].steps := lanes[l].steps + 1;
        send_lookup(l, false, 0, m.pointer.slot);
      endif;

    else
      error "read response not expected by the lane";
    endif;
  end;
end;

ruleset i : LaneId do
  rule "queue result"
    !empty(result_channel[i])
  ==>
  var m : Message;
  var found : boolean;
  begin
    m := result_channel[i];
    undefine result_channel[i];
    if m.kind != RESULT then error "queue message not expected"; endif;

    found := false;
    for q : QueueIndex do
      if !found & queue[q].state = QUEUE_RESERVED
         & queue[q].sequence = m.sequence then
        found := true;
        if RESERVE_AT_DISPATCH & q != m.sequence % RETIRE_DEPTH then
          error "result in the wrong queue entry";
        endif;
        queue[q].state    := QUEUE_FILLED;
        queue[q].value    := m.value;
        queue[q].bucket   := m.bucket;
        queue[q].outcome  := m.outcome;
        if m.outcome = FOUND then queue[q].code := m.slot; endif;
        if m.outcome = MISSED then queue[q].old_head := m.pointer; endif;
      endif;
    endfor;
    if !found then
      error "result without a queue entry";
    endif;
  end;
end;

rule "allocator allocate"
    !empty(allocate_channel)
  ==>
  var m : Message;
  var w : Message;
  var code : SlotId;
  begin
    m := allocate_channel;
    undefine allocate_channel;
    if m.kind != ALLOCATE then error "allocator message not expected"; endif;
    allocate_busy := false;

    if m.sequence != retired then
      error "retirement out of sequence order";
    endif;
    retired := retired + 1;

    if m.outcome = FOUND then
      if isundefined(reference_code[m.value])
         | reference_code[m.value] != m.slot then
        error "found value retires with a code that is not its own";
      endif;
      send_release(m.bucket);

    elsif m.outcome = MISSED then
      if !isundefined(reference_code[m.value]) then
        if codes_used < SLOTS then
          error "second code allocated for one value";
        else
          error "value in the table retires as TABLE_FULL";
        endif;
      endif;
      if codes_used < SLOTS then
        code := codes_used;
        codes_used := codes_used + 1;
        if code != reference_used then
          error "code not allocated in dispatch order";
        endif;
        reference_code[m.value] := code;
        reference_used := reference_used + 1;

        writers[m.bucket].active        := true;
        writers[m.bucket].entry_pending := true;
        writers[m.bucket].head_pending  := true;
        pending_entry[code]    := true;
        pending_head[m.bucket] := true;

        undefine w;
        w.kind    := ENTRY_WRITE;
        w.bank    := bank_of_slot(code);
        w.slot    := code;
        w.bucket  := m.bucket;
        w.value   := m.value;
        w.pointer := m.pointer;
        w.last    := !m.pointer.valid;
        send(entry_channel[m.bucket], w);

        undefine w;
        w.kind          := HEAD_WRITE;
        w.bank          := bank_of_bucket(m.bucket);
        w.bucket        := m.bucket;
        w.pointer.valid := true;
        w.pointer.slot  := code;
        send(head_channel[m.bucket], w);
      else
        -- TABLE_FULL, no write
        send_release(m.bucket);
      endif;

    else
      -- ECC_ERROR and WALK_LIMIT retire without a code or a write
      send_release(m.bucket);
    endif;
  end;

ruleset i : BucketId do
  rule "bank entry write"
    !empty(entry_channel[i])
  ==>
  var m : Message;
  var done : Message;
  begin
    m := entry_channel[i];
    undefine entry_channel[i];
    if m.kind != ENTRY_WRITE then error "bank write port message not expected"; endif;
    if reset_phase = RESET_CLEAR then
      error "entry write while heads are cleared";
    endif;

    entries[m.slot].value := m.value;
    entries[m.slot].last  := m.last;
    if m.last then
      undefine entries[m.slot].next;
    else
      entries[m.slot].next := m.pointer;
    endif;
    pending_entry[m.slot] := false;

    undefine done;
    done.kind   := WRITE_DONE;
    done.head   := false;
    done.bucket := m.bucket;
    send(entry_done[m.bucket], done);
  end;
end;

ruleset i : BucketId do
  rule "bank head write"
    !empty(head_channel[i])
  ==>
  var m : Message;
  var done : Message;
  begin
    m := head_channel[i];
    undefine head_channel[i];
    if m.kind != HEAD_WRITE then error "bank write port message not expected"; endif;
    if reset_phase = RESET_CLEAR then
      error "head write while heads are cleared";
    endif;

    heads[m.bucket] := m.pointer;
    pending_head[m.bucket] := false;

    undefine done;
    done.kind   := WRITE_DONE;
    done.head   := true;
    done.bucket := m.bucket;
    send(head_done[m.bucket], done);
  end;
end;

ruleset i : BucketId; head : boolean do
  rule "allocator write done"
    (head & !empty(head_done[i])) | (!head & !empty(entry_done[i]))
  ==>
  var m : Message;
  var b : BucketId;
  begin
    if head then
      m := head_done[i];
      undefine head_done[i];
    else
      m := entry_done[i];
      undefine entry_done[i];
    endif;
    if m.kind != WRITE_DONE then error "allocator message not expected"; endif;
    b := m.bucket;

    if !writers[b].active then
      error "write-done for a bucket with no write";
    endif;
    if m.head then
      if !writers[b].head_pending then error "second head write-done"; endif;
      writers[b].head_pending := false;
    else
      if !writers[b].entry_pending then error "second entry write-done"; endif;
      writers[b].entry_pending := false;
    endif;

    if !writers[b].head_pending & !writers[b].entry_pending then
      writers[b].active := false;
      send_release(b);
    endif;
  end;
end;

ruleset i : BucketId do
  rule "filter lock release"
    !empty(release_channel[i])
  ==>
  var m : Message;
  begin
    m := release_channel[i];
    undefine release_channel[i];
    if m.kind != LOCK_RELEASE then error "filter message not expected"; endif;
    if !locked[m.bucket] then
      error "release of a bucket that is not locked";
    endif;
    locked[m.bucket] := false;
    undefine holder[m.bucket];
  end;
end;

ruleset i : BankId do
  rule "bank clear"
    !empty(clear_channel[i])
  ==>
  var m : Message;
  var done : Message;
  begin
    m := clear_channel[i];
    undefine clear_channel[i];
    if m.kind != HEAD_CLEAR then error "bank clear message not expected"; endif;
    if reset_phase != RESET_CLEAR then
      error "clear outside a column reset";
    endif;

    for b : BucketId do
      if bank_of_bucket(b) = m.bank then
        heads[b].valid := false;
        undefine heads[b].slot;
      endif;
    endfor;

    undefine done;
    done.kind := CLEARED;
    done.bank := m.bank;
    send(cleared_channel[m.bank], done);
  end;
end;

ruleset i : BankId do
  rule "sequencer clear done"
    !empty(cleared_channel[i])
  ==>
  var m : Message;
  begin
    m := cleared_channel[i];
    undefine cleared_channel[i];
    if m.kind != CLEARED then error "sequencer message not expected"; endif;
    if !clear_pending[m.bank] then
      error "clear-done not expected";
    endif;
    clear_pending[m.bank] := false;

    -- allocator and lock table restart with the new column
    if forall k : BankId do !clear_pending[k] endforall then
      codes_used := 0;
      for b : BucketId do
        locked[b] := false;
        undefine holder[b];
      endfor;
      reset_phase := RESET_OPEN;
    endif;
  end;
end;

-- =============================================================================
-- Lanes and retirement queue
-- =============================================================================
ruleset l : LaneId do
  rule "lane result to free queue entry"
    lanes[l].state = LANE_HOLD
    & exists q : QueueIndex do queue[q].state = QUEUE_FREE endexists
  ==>
  var claimed : boolean;
  begin
    claimed := false;
    for q : QueueIndex do
      if !claimed & queue[q].state = QUEUE_FREE then
        claimed := true;
        queue[q].state    := QUEUE_RESERVED;
        queue[q].sequence := lanes[l].sequence;
      endif;
    endfor;
    send_result(l);
  end;
end;

ruleset q : QueueIndex do
  rule "queue retire"
    queue[q].state = QUEUE_FILLED & queue[q].sequence = retired
    & !allocate_busy
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind     := ALLOCATE;
    m.sequence := queue[q].sequence;
    m.value    := queue[q].value;
    m.bucket   := queue[q].bucket;
    m.outcome  := queue[q].outcome;
    if m.outcome = FOUND then m.slot := queue[q].code; endif;
    if m.outcome = MISSED then m.pointer := queue[q].old_head; endif;
    send(allocate_channel, m);
    allocate_busy := true;

    undefine queue[q];
    queue[q].state := QUEUE_FREE;
  end;
end;

rule "idle after the last retirement"
  finished()
==>
begin
end;

-- =============================================================================
-- Start state
-- =============================================================================
startstate
begin
  undefine lookup_channel;
  undefine response_channel;
  undefine result_channel;
  undefine allocate_channel;
  undefine entry_channel;
  undefine head_channel;
  undefine entry_done;
  undefine head_done;
  undefine release_channel;
  undefine clear_channel;
  undefine cleared_channel;
  for l : LaneId do
    undefine lanes[l];
    lanes[l].state := LANE_IDLE;
  endfor;
  for q : QueueIndex do
    undefine queue[q];
    queue[q].state := QUEUE_FREE;
  endfor;
  allocate_busy := false;
  retired := 0;
  codes_used := 0;
  for b : BucketId do
    writers[b].active        := false;
    writers[b].entry_pending := false;
    writers[b].head_pending  := false;
    locked[b]       := false;
    pending_head[b] := false;
  endfor;
  undefine holder;
  undefine heads;
  for b : BucketId do heads[b].valid := false; endfor;
  undefine entries;
  for s : SlotId do pending_entry[s] := false; endfor;

  dispatched  := 0;
  read_errors := READ_ERRORS;
  resets_left := COLUMN_RESETS;
  reset_phase := RESET_OPEN;
  for k : BankId do clear_pending[k] := false; endfor;

  undefine reference_code;
  reference_used := 0;
end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "one walk per bucket"
  forall l1 : LaneId do forall l2 : LaneId do
    (l1 != l2 & lanes[l1].state != LANE_IDLE & lanes[l2].state != LANE_IDLE)
    -> lanes[l1].bucket != lanes[l2].bucket
  endforall endforall
  & forall l : LaneId do forall q : QueueIndex do
    (lanes[l].state != LANE_IDLE & queue[q].state = QUEUE_FILLED)
    -> lanes[l].bucket != queue[q].bucket
  endforall endforall
  & forall q1 : QueueIndex do forall q2 : QueueIndex do
    (q1 != q2 & queue[q1].state = QUEUE_FILLED & queue[q2].state = QUEUE_FILLED)
    -> queue[q1].bucket != queue[q2].bucket
  endforall endforall;

invariant "walks hold their bucket lock"
  (forall l : LaneId do
     lanes[l].state != LANE_IDLE
     -> (locked[lanes[l].bucket] & holder[lanes[l].bucket] = lanes[l].sequence)
   endforall)
  & (forall q : QueueIndex do
     queue[q].state = QUEUE_FILLED
     -> (locked[queue[q].bucket] & holder[queue[q].bucket] = queue[q].sequence)
   endforall);

invariant "every code names exactly one value"
  forall s1 : SlotId do forall s2 : SlotId do
    (s1 < s2 & s2 < codes_used & !pending_entry[s1] & !pending_entry[s2])
    -> entries[s1].value != entries[s2].value
  endforall endforall;

invariant "inserted values reachable from their head"
  forall v : ValueId do
    (!isundefined(reference_code[v]) & !writers[bucket_of(v)].active)
    -> reaches(bucket_of(v), reference_code[v])
  endforall;

invariant "chains end within the table"
  reset_phase = RESET_CLEAR
  | forall b : BucketId do writers[b].active | chain_ends(b) endforall;

invariant "walk limit never reached on a sound chain"
  forall l : LaneId do
    lanes[l].state = LANE_HOLD -> lanes[l].outcome != WALK_LIMIT
  endforall
  & forall q : QueueIndex do
    queue[q].state = QUEUE_FILLED -> queue[q].outcome != WALK_LIMIT
  endforall;

liveness "engine drains" finished();
