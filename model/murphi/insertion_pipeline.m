-- -----------------------------------------------------------------------------
-- insertion_pipeline.m : chain-walk pipeline, one rule per core clock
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
  WRITERS       : 2;
  DISPATCHES    : 5;
  READ_ERRORS   : 1;
  COLUMN_RESETS : 1;
  HEAD_ROWS     : 2;

type
  LaneId     : 0 .. LANES - 1;
  LaneChoice : 0 .. LANES;
  BankId     : 0 .. BANKS - 1;
  BucketId   : 0 .. BUCKETS - 1;
  ValueId    : 0 .. VALUES - 1;
  ValueInput : 0 .. VALUES;
  SlotId     : 0 .. SLOTS - 1;
  SlotCount  : 0 .. SLOTS;
  Sequence   : 0 .. DISPATCHES;
  QueueIndex : 0 .. RETIRE_DEPTH - 1;
  WriterId   : 0 .. WRITERS - 1;
  HeadRow    : 0 .. HEAD_ROWS - 1;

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
  -- Pipeline registers
  -- ===========================================================================
  -- A lane requests the read port of one bank until it is granted, and the
  -- read data is held in the lane for one clock after the grant edge.
  LaneState : enum {
    LANE_IDLE, LANE_HEAD_REQUEST, LANE_ENTRY_REQUEST,
    LANE_HEAD_DATA, LANE_ENTRY_DATA, LANE_HOLD
  };

  Lane : record
    state         : LaneState;
    value         : ValueId;
    bucket        : BucketId;
    sequence      : Sequence;
    old_head      : Pointer;
    slot          : SlotId;
    steps         : SlotCount;
    data_pointer  : Pointer;
    data_value    : ValueId;
    data_last     : boolean;
    uncorrectable : boolean;
    outcome       : Outcome;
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

  -- ===========================================================================
  -- Write path
  -- ===========================================================================
  -- One entry write and one head write leave the allocator a clock, each on
  -- its own port of every bank.
  EntryWrite : record
    valid : boolean;
    slot  : SlotId;
    word  : Entry;
  end;

  HeadWrite : record
    valid  : boolean;
    bucket : BucketId;
    slot   : SlotId;
  end;

  -- Trackers are taken and freed in retirement order, and the write-done
  -- pulses carry no bucket, only a position in that order.
  Tracker : record
    valid         : boolean;
    entry_pending : boolean;
    head_pending  : boolean;
    bucket        : BucketId;
  end;

  ResetPhase : enum { RESET_OPEN, RESET_DRAIN, RESET_CLEAR };

var
  lanes          : array [LaneId] of Lane;
  queue          : array [QueueIndex] of QueueEntry;
  retired        : Sequence;
  codes_used     : SlotCount;

  entry_request  : EntryWrite;
  entry_port     : EntryWrite;
  entry_done     : boolean;
  head_staged    : HeadWrite;
  head_request   : HeadWrite;
  head_port      : HeadWrite;
  head_done      : boolean;

  trackers       : array [WriterId] of Tracker;
  writer_tail    : WriterId;
  writer_oldest  : WriterId;
  entry_done_at  : WriterId;
  head_done_at   : WriterId;

  locked         : array [BucketId] of boolean;
  holder         : array [BucketId] of Sequence;
  just_released  : array [BucketId] of boolean;

  heads          : array [BucketId] of Pointer;
  entries        : array [SlotId] of Entry;

  dispatched     : Sequence;
  read_errors    : 0 .. READ_ERRORS;
  resets_left    : 0 .. COLUMN_RESETS;
  reset_phase    : ResetPhase;
  clear_row      : HeadRow;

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

function requests(l : LaneId) : boolean;
begin
  return lanes[l].state = LANE_HEAD_REQUEST
       | lanes[l].state = LANE_ENTRY_REQUEST;
end;

function request_bank(l : LaneId) : BankId;
begin
  if lanes[l].state = LANE_HEAD_REQUEST then
    return bank_of_bucket(lanes[l].bucket);
  else
    return bank_of_slot(lanes[l].slot);
  endif;
end;

function engine_empty() : boolean;
begin
  return (forall l : LaneId do lanes[l].state = LANE_IDLE endforall)
       & (forall q : QueueIndex do queue[q].state = QUEUE_FREE endforall)
       & (forall b : BucketId do !locked[b] endforall)
       & (forall w : WriterId do !trackers[w].valid endforall)
       & !entry_request.valid & !entry_port.valid & !entry_done
       & !head_staged.valid & !head_request.valid & !head_port.valid
       & !head_done;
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

procedure free_lane(l : LaneId);
begin
  undefine lanes[l];
  lanes[l].state := LANE_IDLE;
end;

-- Result into the queue at the end of the walk. Without reservation the
-- lane keeps its result until an entry is free.
procedure finish_walk(l : LaneId; outcome : Outcome; code : SlotId);
var q : QueueIndex;
var claimed : boolean;
begin
  lanes[l].outcome := outcome;
  claimed := false;

  if RESERVE_AT_DISPATCH then
    q := lanes[l].sequence % RETIRE_DEPTH;
    if queue[q].state != QUEUE_RESERVED
       | queue[q].sequence != lanes[l].sequence then
      error "walk ends without its reserved queue entry";
    endif;
    claimed := true;
  else
    for i : QueueIndex do
      if !claimed & queue[i].state = QUEUE_FREE then
        q := i;
        claimed := true;
      endif;
    endfor;
  endif;

  if claimed then
    queue[q].state    := QUEUE_FILLED;
    queue[q].sequence := lanes[l].sequence;
    queue[q].value    := lanes[l].value;
    queue[q].bucket   := lanes[l].bucket;
    queue[q].outcome  := outcome;
    if outcome = FOUND then queue[q].code := code; endif;
    if outcome = MISSED then queue[q].old_head := lanes[l].old_head; endif;
    free_lane(l);
  else
    lanes[l].state := LANE_HOLD;
    undefine lanes[l].data_pointer;
    undefine lanes[l].data_value;
    undefine lanes[l].data_last;
    undefine lanes[l].uncorrectable;
    if outcome = FOUND then
      lanes[l].slot := code;
    else
      undefine lanes[l].slot;
    endif;
  endif;
end;

procedure release(b : BucketId);
begin
  if !locked[b] then
    error "release of a bucket that is not locked";
  endif;
  locked[b] := false;
  undefine holder[b];
  just_released[b] := true;
end;

procedure clear_entry_write(var stage : EntryWrite);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_head_write(var stage : HeadWrite);
begin
  undefine stage;
  stage.valid := false;
end;

-- =============================================================================
-- Core clock
-- =============================================================================
-- Every register below is updated at one edge from the values it held in
-- the clock before. Reads are taken before the writes of the same edge,
-- because the RAM returns the old word when both address it.
ruleset input : ValueInput; winner : LaneId; failing : LaneChoice;
        reset_request : boolean do
  rule "core clock"
    (failing = LANES | (read_errors > 0 & requests(failing)
                        & (HEAD_READ_ERRORS
                           | lanes[failing].state = LANE_ENTRY_REQUEST)))
    & (!reset_request | (reset_phase = RESET_OPEN & resets_left > 0))
    & (input = VALUES | (reset_phase = RESET_OPEN & dispatched < DISPATCHES))
  ==>
  var granted       : array [LaneId] of boolean;
  var was_request   : array [LaneId] of boolean;
  var was_data      : array [LaneId] of boolean;
  var was_hold      : array [LaneId] of boolean;
  var dispatch_lane : LaneChoice;
  var retire_queue  : QueueIndex;
  var retire_now    : boolean;
  var drained       : boolean;
  var b             : BucketId;
  var s             : SlotId;
  var code          : SlotId;
  var inserts       : boolean;
  var new_word      : Entry;
  var freeing       : boolean;
  begin
    -- -------------------------------------------------------------------------
    -- Decisions from the registers of this clock
    -- -------------------------------------------------------------------------
    for l : LaneId do
      was_request[l] := requests(l);
      was_data[l]    := lanes[l].state = LANE_HEAD_DATA
                        | lanes[l].state = LANE_ENTRY_DATA;
      was_hold[l]    := lanes[l].state = LANE_HOLD;
    endfor;

    for l : LaneId do
      granted[l] := was_request[l]
        & (l = winner
           | !(exists k : LaneId do
                 k != l & was_request[k] & request_bank(k) = request_bank(l)
               endexists));
    endfor;

    -- The candidate register compares locks a clock ahead, so a lock freed
    -- at the last edge still holds its bucket for this clock.
    dispatch_lane := LANES;
    if input != VALUES & !locked[bucket_of(input)]
       & !just_released[bucket_of(input)]
       & (!RESERVE_AT_DISPATCH
          | queue[dispatched % RETIRE_DEPTH].state = QUEUE_FREE) then
      for l : LaneId do
        if dispatch_lane = LANES & lanes[l].state = LANE_IDLE then
          dispatch_lane := l;
        endif;
      endfor;
    endif;

    retire_now := false;
    if !(forall w : WriterId do trackers[w].valid endforall)
       & reset_phase != RESET_CLEAR then
      for q : QueueIndex do
        if queue[q].state = QUEUE_FILLED & queue[q].sequence = retired then
          retire_now := true;
          retire_queue := q;
        endif;
      endfor;
    endif;

    drained := engine_empty();
    freeing := trackers[writer_oldest].valid
               & !trackers[writer_oldest].entry_pending
               & !trackers[writer_oldest].head_pending;
    for k : BucketId do just_released[k] := false; endfor;
    inserts := false;

    -- -------------------------------------------------------------------------
    -- Bank read ports
    -- -------------------------------------------------------------------------
    for l : LaneId do
      if granted[l] then
        if reset_phase = RESET_CLEAR then
          error "bank read while heads are cleared";
        endif;
        lanes[l].uncorrectable := failing = l;
        if failing = l then read_errors := read_errors - 1; endif;

        if lanes[l].state = LANE_HEAD_REQUEST then
          b := lanes[l].bucket;
          if pending_head[b] then
            error "head read before its write is performed";
          endif;
          if !locked[b] | holder[b] != lanes[l].sequence then
            error "head read by a walk that does not hold the bucket";
          endif;
          lanes[l].state := LANE_HEAD_DATA;
          if failing != l then lanes[l].data_pointer := heads[b]; endif;
        else
          s := lanes[l].slot;
          if s >= codes_used then
            error "read of an unallocated slot";
          endif;
          if pending_entry[s] then
            error "entry read before its write is performed";
          endif;
          lanes[l].state := LANE_ENTRY_DATA;
          if failing != l then
            lanes[l].data_value := entries[s].value;
            lanes[l].data_last  := entries[s].last;
            if !entries[s].last then
              lanes[l].data_pointer := entries[s].next;
            endif;
          endif;
        endif;
      endif;
    endfor;

    -- -------------------------------------------------------------------------
    -- Walk step on read data
    -- -------------------------------------------------------------------------
    for l : LaneId do
      if was_data[l] then
        if lanes[l].uncorrectable then
          if FAILED_WALK_NO_WRITE then
            finish_walk(l, ECC_ERROR, 0);
          else
            if lanes[l].state = LANE_HEAD_DATA then
              lanes[l].old_head.valid := false;
            endif;
            finish_walk(l, MISSED, 0);
          endif;

        elsif lanes[l].state = LANE_HEAD_DATA then
          lanes[l].old_head := lanes[l].data_pointer;
          if lanes[l].data_pointer.valid then
            lanes[l].state := LANE_ENTRY_REQUEST;
            lanes[l].slot  := lanes[l].data_pointer.slot;
            lanes[l].steps := 1;
            undefine lanes[l].data_pointer;
            undefine lanes[l].uncorrectable;
          else
            finish_walk(l, MISSED, 0);
          endif;

        elsif lanes[l].data_value = lanes[l].value then
          finish_walk(l, FOUND, lanes[l].slot);
        elsif lanes[l].data_last then
          finish_walk(l, MISSED, 0);
        elsif lanes[l].steps = SLOTS then
          finish_walk(l, WALK_LIMIT, 0);
        else
          lanes[l].state := LANE_ENTRY_REQUEST;
          lanes[l].slot  := lanes[l].data_pointer.slot;
          lanes[l].steps := lanes[l].steps + 1;
          undefine lanes[l].data_pointer;
          undefine lanes[l].data_value;
          undefine lanes[l].data_last;
          undefine lanes[l].uncorrectable;
        endif;

      elsif was_hold[l] then
        if lanes[l].outcome = FOUND then
          finish_walk(l, FOUND, lanes[l].slot);
        else
          finish_walk(l, lanes[l].outcome, 0);
        endif;
      endif;
    endfor;

    -- -------------------------------------------------------------------------
    -- Retirement and code allocation
    -- -------------------------------------------------------------------------
    if retire_now then
      if queue[retire_queue].sequence != retired then
        error "retirement out of sequence order";
      endif;
      retired := retired + 1;
      b := queue[retire_queue].bucket;

      switch queue[retire_queue].outcome
      case FOUND:
        if isundefined(reference_code[queue[retire_queue].value])
           | reference_code[queue[retire_queue].value]
             != queue[retire_queue].code then
          error "found value retires with a code that is not its own";
        endif;
        release(b);

      case MISSED:
        if !isundefined(reference_code[queue[retire_queue].value]) then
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
          reference_code[queue[retire_queue].value] := code;
          reference_used := reference_used + 1;

          inserts := true;
          undefine new_word;
          new_word.value := queue[retire_queue].value;
          new_word.last  := !queue[retire_queue].old_head.valid;
          if !new_word.last then
            new_word.next := queue[retire_queue].old_head;
          endif;
          pending_entry[code] := true;
          pending_head[b]     := true;
        else
          -- TABLE_FULL, no write
          release(b);
        endif;

      else
        -- ECC_ERROR and WALK_LIMIT retire without a code or a write
        release(b);
      endswitch;

      undefine queue[retire_queue];
      queue[retire_queue].state := QUEUE_FREE;
    endif;

    -- -------------------------------------------------------------------------
    -- Write trackers
    -- -------------------------------------------------------------------------
    if freeing then
      release(trackers[writer_oldest].bucket);
      undefine trackers[writer_oldest];
      trackers[writer_oldest].valid := false;
      writer_oldest := (writer_oldest + 1) % WRITERS;
    endif;

    if entry_done then
      if !trackers[entry_done_at].valid
         | !trackers[entry_done_at].entry_pending then
        error "entry write-done without a pending entry write";
      endif;
      trackers[entry_done_at].entry_pending := false;
      entry_done_at := (entry_done_at + 1) % WRITERS;
    endif;

    if head_done then
      if !trackers[head_done_at].valid
         | !trackers[head_done_at].head_pending then
        error "head write-done without a pending head write";
      endif;
      trackers[head_done_at].head_pending := false;
      head_done_at := (head_done_at + 1) % WRITERS;
    endif;

    if inserts then
      if trackers[writer_tail].valid then
        error "write tracker taken while in use";
      endif;
      trackers[writer_tail].valid         := true;
      trackers[writer_tail].entry_pending := true;
      trackers[writer_tail].head_pending  := true;
      trackers[writer_tail].bucket        := b;
      writer_tail := (writer_tail + 1) % WRITERS;
    endif;

    -- -------------------------------------------------------------------------
    -- Head write port
    -- -------------------------------------------------------------------------
    head_done := head_port.valid;
    if head_port.valid then
      if reset_phase = RESET_CLEAR then
        error "head write while heads are cleared";
      endif;
      heads[head_port.bucket].valid := true;
      heads[head_port.bucket].slot  := head_port.slot;
      pending_head[head_port.bucket] := false;
    endif;

    head_port := head_request;
    head_request := head_staged;

    if inserts then
      head_staged.valid  := true;
      head_staged.bucket := b;
      head_staged.slot   := code;
    else
      clear_head_write(head_staged);
    endif;

    -- -------------------------------------------------------------------------
    -- Entry write port
    -- -------------------------------------------------------------------------
    entry_done := entry_port.valid;
    if entry_port.valid then
      if reset_phase = RESET_CLEAR then
        error "entry write while heads are cleared";
      endif;
      entries[entry_port.slot] := entry_port.word;
      pending_entry[entry_port.slot] := false;
    endif;

    entry_port := entry_request;

    if inserts then
      entry_request.valid := true;
      entry_request.slot  := code;
      entry_request.word  := new_word;
    else
      clear_entry_write(entry_request);
    endif;

    -- -------------------------------------------------------------------------
    -- Dispatch and duplicate filter
    -- -------------------------------------------------------------------------
    if dispatch_lane != LANES then
      b := bucket_of(input);
      locked[b] := true;
      holder[b] := dispatched;
      if RESERVE_AT_DISPATCH then
        queue[dispatched % RETIRE_DEPTH].state    := QUEUE_RESERVED;
        queue[dispatched % RETIRE_DEPTH].sequence := dispatched;
      endif;
      undefine lanes[dispatch_lane];
      lanes[dispatch_lane].state    := LANE_HEAD_REQUEST;
      lanes[dispatch_lane].value    := input;
      lanes[dispatch_lane].bucket   := b;
      lanes[dispatch_lane].sequence := dispatched;
      lanes[dispatch_lane].steps    := 0;
      dispatched := dispatched + 1;
    endif;

    -- -------------------------------------------------------------------------
    -- Column reset
    -- -------------------------------------------------------------------------
    if reset_phase = RESET_CLEAR then
      for k : BucketId do
        if k / BANKS = clear_row then
          heads[k].valid := false;
          undefine heads[k].slot;
        endif;
      endfor;
      if clear_row = HEAD_ROWS - 1 then
        codes_used := 0;
        undefine clear_row;
        reset_phase := RESET_OPEN;
      else
        clear_row := clear_row + 1;
      endif;
    elsif reset_phase = RESET_DRAIN & drained then
      undefine reference_code;
      reference_used := 0;
      clear_row := 0;
      reset_phase := RESET_CLEAR;
    endif;

    if reset_request then
      resets_left := resets_left - 1;
      reset_phase := RESET_DRAIN;
    endif;
  end;
end;

-- =============================================================================
-- Start state
-- =============================================================================
startstate
begin
  for l : LaneId do free_lane(l); endfor;
  for q : QueueIndex do
    undefine queue[q];
    queue[q].state := QUEUE_FREE;
  endfor;
  retired    := 0;
  codes_used := 0;

  clear_entry_write(entry_request);
  clear_entry_write(entry_port);
  entry_done := false;
  clear_head_write(head_staged);
  clear_head_write(head_request);
  clear_head_write(head_port);
  head_done := false;

  for w : WriterId do
    undefine trackers[w];
    trackers[w].valid := false;
  endfor;
  writer_tail   := 0;
  writer_oldest := 0;
  entry_done_at := 0;
  head_done_at  := 0;

  undefine holder;
  undefine heads;
  for b : BucketId do
    locked[b]        := false;
    just_released[b] := false;
    heads[b].valid   := false;
    pending_head[b]  := false;
  endfor;
  undefine entries;
  for s : SlotId do pending_entry[s] := false; endfor;

  dispatched  := 0;
  read_errors := READ_ERRORS;
  resets_left := COLUMN_RESETS;
  reset_phase := RESET_OPEN;
  undefine clear_row;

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

invariant "writes pending only under the bucket lock"
  (forall b : BucketId do pending_head[b] -> locked[b] endforall)
  & (forall w : WriterId do
       trackers[w].valid -> locked[trackers[w].bucket]
     endforall);

invariant "every code names exactly one value"
  forall s1 : SlotId do forall s2 : SlotId do
    (s1 < s2 & s2 < codes_used & !pending_entry[s1] & !pending_entry[s2])
    -> entries[s1].value != entries[s2].value
  endforall endforall;

invariant "inserted values reachable from their head"
  forall v : ValueId do
    (!isundefined(reference_code[v]) & !pending_head[bucket_of(v)])
    -> reaches(bucket_of(v), reference_code[v])
  endforall;

invariant "heads name written entries"
  forall b : BucketId do
    heads[b].valid -> !pending_entry[heads[b].slot]
  endforall;

invariant "chains end within the table"
  reset_phase = RESET_CLEAR
  | forall b : BucketId do pending_head[b] | chain_ends(b) endforall;

invariant "walk limit never reached on a sound chain"
  forall q : QueueIndex do
    queue[q].state = QUEUE_FILLED -> queue[q].outcome != WALK_LIMIT
  endforall;

liveness "engine drains" finished();
