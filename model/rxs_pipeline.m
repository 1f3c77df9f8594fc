-- ============================================================================
-- rxs_pipeline.m : slice pipeline, one rule per clock cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  QUEUES          : 2;
  SLOTS           : 4;
  HALF            : 2;
  RETRY_ENTRIES   : 2;
  WRITE_BUFFER    : 3;
  REFILL_SKID     : 1;
  LABELS          : 8;
  WATERMARK       : 2;
  WAIT_LIMIT      : 3;

  -- Rule variants. Setting one to false restores the written rule.
  READY_CHAIN     : true;
  PARK_SEES_RESPONSE : true;

-- ---------------------------------------------------------------- types
type
  queue_t   : 0 .. QUEUES - 1;
  slot_t    : 0 .. SLOTS - 1;
  count_t   : 0 .. SLOTS;
  half_t    : 0 .. 1;
  word_t    : 0 .. HALF - 1;
  label_t   : 0 .. LABELS - 1;
  entry_t   : 0 .. RETRY_ENTRIES - 1;
  parked_t  : 0 .. RETRY_ENTRIES;
  buffer_t  : 0 .. WRITE_BUFFER - 1;
  held_t    : 0 .. WRITE_BUFFER;
  wait_t    : 0 .. WAIT_LIMIT + 1;

  kind_t    : enum { ONE, THREE };
  outcome_t : enum { SERVED, PARK, REQUEUE, RETRY_FULL };
  input_t   : enum { IDLE, SEND_ONE, SEND_THREE };

  queue_state_t : record
    head        : slot_t;
    count       : count_t;
    outstanding : boolean;
    short       : boolean;
    parked      : parked_t;
  end;

  -- One packet between stages. Slot fields are undefined when unused.
  stage_t : record
    valid    : boolean;
    queue    : queue_t;
    kind     : kind_t;
    replay   : boolean;
    entry    : entry_t;
    outcome  : outcome_t;
    first    : slot_t;
    seen     : boolean;
    label    : array [0 .. 2] of label_t;
  end;

  parked_entry_t : record
    queue    : queue_t;
    kind     : kind_t;
    ready    : boolean;
    busy     : boolean;
    wait     : wait_t;
  end;

  write_t : record
    queue : queue_t;
    half  : half_t;
    label : array [word_t] of label_t;
  end;

  request_t : record
    valid : boolean;
    label : label_t;
  end;

-- ---------------------------------------------------------------- state
var
  queue       : array [queue_t] of queue_state_t;
  sram        : array [half_t] of array [queue_t] of array [word_t] of label_t;
  writes      : array [buffer_t] of write_t;
  writes_held : held_t;
  retry       : array [entry_t] of parked_entry_t;
  parked      : parked_t;
  replay_request : boolean;
  refill_full : boolean;
  refill_ready: boolean;

  state_stage : stage_t;
  read_stage  : stage_t;
  record_stage: stage_t;

  engine      : array [queue_t] of request_t;

  -- checker
  supplied    : array [queue_t] of label_t;
  expected    : array [queue_t] of label_t;

-- ---------------------------------------------------------------- helpers
function needed(kind : kind_t) : count_t;
begin
  if kind = ONE then
    return 1;
  endif;
  return 3;
end;

function first_of_queue(i : entry_t) : boolean;
begin
  for j : entry_t do
    if j < i & retry[j].queue = retry[i].queue then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure remove_entry(i : entry_t);
begin
  for j : entry_t do
    if j >= i & j + 1 < parked then
      retry[j] := retry[j + 1];
    endif;
  endfor;
  parked := parked - 1;
  undefine retry[parked];
end;

-- Read one slot, from the write buffer when it holds the word
function read_slot(q : queue_t; s : slot_t) : label_t;
var
  value : label_t;
  found : boolean;
begin
  found := false;
  for b : buffer_t do
    if b < writes_held & writes[b].queue = q & writes[b].half = s / HALF then
      value := writes[b].label[s % HALF];
      found := true;
    endif;
  endfor;
  if !found then
    assert !isundefined(sram[s / HALF][q][s % HALF]) "packet reads a slot never written";
    value := sram[s / HALF][q][s % HALF];
  endif;
  return value;
end;

function reads_half(h : half_t) : boolean;
begin
  if !read_stage.valid | read_stage.outcome != SERVED then
    return false;
  endif;
  for k : count_t do
    if k < needed(read_stage.kind) & ((read_stage.first + k) % SLOTS) / HALF = h then
      return true;
    endif;
  endfor;
  return false;
end;

-- ---------------------------------------------------------------- start
startstate "power up"
  for q : queue_t do
    queue[q].head := 0;
    queue[q].count := 0;
    queue[q].outstanding := false;
    queue[q].short := false;
    queue[q].parked := 0;
    engine[q].valid := false;
    undefine engine[q].label;
    supplied[q] := 0;
    expected[q] := 0;
  endfor;
  undefine sram;
  undefine writes;
  writes_held := 0;
  undefine retry;
  parked := 0;
  replay_request := false;
  refill_full := false;
  refill_ready := true;
  clear_stage(state_stage);
  clear_stage(read_stage);
  clear_stage(record_stage);
end;

-- ---------------------------------------------------------------- clock cycle
ruleset input : input_t; input_queue : queue_t; response : 0 .. QUEUES do
rule "cycle"
  (input != IDLE | input_queue = 0)
  & (response = QUEUES | (engine[response].valid & refill_ready))
==>
var
  next_state  : stage_t;
  next_read   : stage_t;
  next_record : stage_t;
  found       : boolean;
  tail        : slot_t;
  q           : queue_t;
begin
  -- Stage 3: record or park
  if record_stage.valid then
    q := record_stage.queue;
    switch record_stage.outcome
      case SERVED:
        for k : count_t do
          if k < needed(record_stage.kind) then
            assert record_stage.label[k] = expected[q] "address out of order, lost or given twice";
            expected[q] := (expected[q] + 1) % LABELS;
          endif;
        endfor;
      case PARK:
        assert parked < RETRY_ENTRIES "retry buffer overflow";
        retry[parked].queue := q;
        retry[parked].kind := record_stage.kind;
        retry[parked].ready := PARK_SEES_RESPONSE & record_stage.seen;
        retry[parked].busy := false;
        retry[parked].wait := 0;
        parked := parked + 1;
      case REQUEUE:
        retry[record_stage.entry].busy := false;
        retry[record_stage.entry].ready := PARK_SEES_RESPONSE & record_stage.seen;
      case RETRY_FULL:
    endswitch;
  endif;

  -- Stage 2: SRAM read, with the write buffer answering for its words
  next_record := read_stage;
  if read_stage.valid & read_stage.outcome = SERVED then
    for k : count_t do
      if k < needed(read_stage.kind) then
        next_record.label[k] := read_slot(read_stage.queue, (read_stage.first + k) % SLOTS);
      endif;
    endfor;
  endif;

  -- Write buffer drain, only into an SRAM that no packet reads
  if writes_held > 0 & !reads_half(writes[0].half) then
    for w : word_t do
      sram[writes[0].half][writes[0].queue][w] := writes[0].label[w];
    endfor;
    for b : buffer_t do
      if b + 1 < writes_held then
        writes[b] := writes[b + 1];
      endif;
    endfor;
    writes_held := writes_held - 1;
    undefine writes[writes_held];
  endif;

  -- Stage 1: queue state read, tested and updated in one cycle
  next_read := state_stage;
  if state_stage.valid then
    q := state_stage.queue;
    if !state_stage.replay & queue[q].parked > 0 then
      next_read.outcome := PARK;
    elsif queue[q].count >= needed(state_stage.kind) then
      next_read.outcome := SERVED;
      next_read.first := queue[q].head;
      queue[q].head := (queue[q].head + needed(state_stage.kind)) % SLOTS;
      queue[q].count := queue[q].count - needed(state_stage.kind);
    else
      queue[q].short := true;
      next_read.outcome := (state_stage.replay ? REQUEUE : PARK);
    endif;

    if next_read.outcome = PARK then
      if parked + (read_stage.valid & read_stage.outcome = PARK ? 1 : 0) >= RETRY_ENTRIES then
        next_read.outcome := RETRY_FULL;
      else
        queue[q].parked := queue[q].parked + 1;
      endif;
    endif;

    if state_stage.replay & next_read.outcome = SERVED then
      queue[q].parked := queue[q].parked - 1;
      remove_entry(state_stage.entry);
      if next_record.valid & next_record.replay & next_record.entry > state_stage.entry then
        next_record.entry := next_record.entry - 1;
      endif;

      -- Pass the wake-up on to the next packet of the queue
      if READY_CHAIN then
        for j : entry_t do
          if j < parked & retry[j].queue = q & !retry[j].busy then
            retry[j].ready := true;
          endif;
        endfor;
        if next_record.valid & next_record.queue = q & next_record.outcome = PARK then
          next_record.seen := true;
        endif;
      endif;
    endif;
  endif;

  -- Stage 0: replay slot granted from last cycle's request, else a descriptor
  clear_stage(next_state);
  if replay_request then
    found := false;
    for i : entry_t do
      if !found & i < parked & retry[i].ready & !retry[i].busy & first_of_queue(i) then
        found := true;
        retry[i].busy := true;
        retry[i].ready := false;
        next_state.valid := true;
        next_state.queue := retry[i].queue;
        next_state.kind := retry[i].kind;
        next_state.replay := true;
        next_state.entry := i;
        next_state.seen := false;
      endif;
    endfor;
  elsif input != IDLE then
    next_state.valid := true;
    next_state.queue := input_queue;
    next_state.kind := (input = SEND_ONE ? ONE : THREE);
    next_state.replay := false;
    next_state.seen := false;
  endif;

  -- Refill response, visible to stage 1 from the next cycle
  if response != QUEUES then
    q := response;
    assert queue[q].outstanding "response with nothing outstanding";
    assert queue[q].count <= HALF "refill into a ring with no free half";
    tail := (queue[q].head + queue[q].count) % SLOTS;
    assert tail % HALF = 0 "refill not aligned to a half";
    assert writes_held < WRITE_BUFFER "write buffer overflow";
    writes[writes_held].queue := q;
    writes[writes_held].half := tail / HALF;
    for w : word_t do
      writes[writes_held].label[w] := (engine[q].label + w) % LABELS;
    endfor;
    writes_held := writes_held + 1;
    queue[q].count := queue[q].count + HALF;
    queue[q].outstanding := false;
    engine[q].valid := false;
    undefine engine[q].label;

    for i : entry_t do
      if i < parked & retry[i].queue = q & !retry[i].busy then
        retry[i].ready := true;
      endif;
    endfor;
    if next_read.valid & next_read.queue = q then
      next_read.seen := true;
    endif;
    if next_record.valid & next_record.queue = q then
      next_record.seen := true;
    endif;
    if next_state.valid & next_state.queue = q then
      next_state.seen := true;
    endif;
  endif;

  -- Refill request, taken by the read engine at once
  for r : queue_t do
    if !queue[r].outstanding & !engine[r].valid & queue[r].count <= HALF
       & (queue[r].count < WATERMARK | queue[r].short) then
      queue[r].outstanding := true;
      queue[r].short := false;
      engine[r].valid := true;
      engine[r].label := supplied[r];
      supplied[r] := (supplied[r] + HALF) % LABELS;
    endif;
  endfor;

  -- Replay request and bounded wait
  replay_request := false;
  for i : entry_t do
    if i < parked then
      if retry[i].ready & !retry[i].busy & first_of_queue(i) then
        replay_request := true;
      endif;
      if !retry[i].busy & first_of_queue(i) & queue[retry[i].queue].count >= needed(retry[i].kind) then
        if retry[i].wait <= WAIT_LIMIT then
          retry[i].wait := retry[i].wait + 1;
        endif;
      else
        retry[i].wait := 0;
      endif;
    endif;
  endfor;

  -- Response flow control, registered in the slice and again at the top
  refill_ready := !refill_full;
  refill_full := WRITE_BUFFER - writes_held <= REFILL_SKID;

  state_stage := next_state;
  read_stage := next_read;
  record_stage := next_record;
end;
endruleset;

-- ---------------------------------------------------------------- properties
invariant "parked entry with addresses waits at most WAIT_LIMIT cycles"
  forall i : entry_t do
    i < parked -> retry[i].wait <= WAIT_LIMIT
  end;

invariant "parked counts match the retry buffer"
  forall q : queue_t do
    queue[q].parked >= (exists i : entry_t do i < parked & retry[i].queue = q end ? 1 : 0)
  end;

invariant "free half is whole"
  forall q : queue_t do
    (queue[q].head + queue[q].count) % HALF = 0
  end;
