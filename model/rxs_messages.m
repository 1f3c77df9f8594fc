-- ============================================================================
-- rxs_messages.m : allocation, refill and replay messages of one slice
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  QUEUES          : 2;
  POOLS           : 2;
  SLOTS           : 4;
  HALF            : 2;
  RETRY_ENTRIES   : 2;
  PAUSE_LOOP      : 1;
  RECORD_DEPTH    : 1;
  MAX_RESETS      : 2;
  LABELS          : 8;
  STALE           : LABELS - 1;
  RESPONSES       : 6;

  SMALL           : 0;
  LARGE           : 1;

  -- Rule variants. Setting one to false restores the rule as first written.
  SHORT_RULE      : true;
  DISABLED_PARKS  : true;
  READY_CHAIN     : true;

  -- Configuration. The model runs once with core resets and once with
  -- queue disable and policy changes, to stay within five minutes.
  FLUSH           : false;
  START_PARK      : true;

-- ---------------------------------------------------------------- types
type
  queue_t    : 0 .. QUEUES - 1;
  pool_t     : 0 .. POOLS - 1;
  slot_t     : 0 .. SLOTS - 1;
  count_t    : 0 .. SLOTS;
  label_t    : 0 .. LABELS - 1;
  epoch_t    : 0 .. MAX_RESETS;
  entry_t    : 0 .. RETRY_ENTRIES - 1;
  parked_t   : 0 .. RETRY_ENTRIES;
  credit_t   : 0 .. RECORD_DEPTH;
  loop_t     : 0 .. PAUSE_LOOP;
  watermark_t: 1 .. HALF;
  response_index_t : 0 .. RESPONSES - 1;
  held_t     : 0 .. RESPONSES;

  kind_t     : enum { ONE, THREE };
  status_t   : enum { OK, DROPPED, RETRY_FULL };

  pool_state_t : record
    head        : slot_t;
    count       : count_t;
    outstanding : boolean;
    short       : boolean;
    slot        : array [slot_t] of label_t;
  end;

  queue_state_t : record
    enable : boolean;
    park   : boolean;
    pool   : array [pool_t] of pool_state_t;
  end;

  parked_entry_t : record
    queue    : queue_t;
    kind     : kind_t;
    ready    : boolean;
  end;

  response_t : record
    queue : queue_t;
    pool  : pool_t;
    tag   : epoch_t;
    label : label_t;
  end;

-- ---------------------------------------------------------------- state
var
  watermark  : array [pool_t] of watermark_t;
  queue      : array [queue_t] of queue_state_t;
  retry      : array [entry_t] of parked_entry_t;
  parked     : parked_t;
  queued     : credit_t;
  epoch      : epoch_t;
  responses  : array [response_index_t] of response_t;
  held       : held_t;

  -- classifier
  paused     : array [queue_t] of boolean;
  late       : loop_t;

  -- Address labels count from the next address that a pool must hand out,
  -- so that the checker holds no absolute count.
  supplied   : array [queue_t] of array [pool_t] of label_t;

-- ---------------------------------------------------------------- helpers
-- ONE fits the small pool and falls back to the large one. THREE has a
-- tail that only a large buffer holds, so it needs three large buffers.
function needed_large(kind : kind_t) : count_t;
begin
  switch kind
    case ONE:   return 0;
    case THREE: return 3;
  endswitch;
end;

function tail_slot(q : queue_t; p : pool_t) : slot_t;
begin
  return (queue[q].pool[p].head + queue[q].pool[p].count) % SLOTS;
end;

function parked_in(q : queue_t) : parked_t;
var n : parked_t;
begin
  n := 0;
  for i : entry_t do
    if i < parked & retry[i].queue = q then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function low(q : queue_t) : boolean;
begin
  for p : pool_t do
    if queue[q].pool[p].count < watermark[p] | queue[q].pool[p].outstanding then
      return true;
    endif;
  endfor;
  return false;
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


-- ---------------------------------------------------------------- response pool
-- Responses are kept sorted so that one set of responses in flight is one
-- state, whatever the order in which the requests were made.
function response_key(r : response_t) : 0 .. 1023;
begin
  return ((r.tag * QUEUES + r.queue) * POOLS + r.pool) * LABELS + r.label;
end;

procedure add_response(r : response_t);
var
  i : held_t;
  t : response_t;
begin
  responses[held] := r;
  i := held;
  held := held + 1;
  while i > 0 & response_key(responses[i]) < response_key(responses[i - 1]) do
    t := responses[i];
    responses[i] := responses[i - 1];
    responses[i - 1] := t;
    i := i - 1;
  endwhile;
end;

procedure remove_response(i : response_index_t);
begin
  for j : response_index_t do
    if j >= i & j + 1 < held then
      responses[j] := responses[j + 1];
    endif;
  endfor;
  held := held - 1;
  undefine responses[held];
end;

-- ---------------------------------------------------------------- pause
procedure update_pause();
var pause : boolean;
begin
  for q : queue_t do
    pause := parked_in(q) > 0
             | (RETRY_ENTRIES - parked <= PAUSE_LOOP & queue[q].park & low(q));
    if pause & !paused[q] then
      late := PAUSE_LOOP;
    endif;
    paused[q] := pause;
  endfor;
end;

-- ---------------------------------------------------------------- address cache
procedure take(q : queue_t; p : pool_t);
var head : slot_t;
begin
  head := queue[q].pool[p].head;
  assert !isundefined(queue[q].pool[p].slot[head]) "empty slot handed out";
  assert queue[q].pool[p].slot[head] = 0 "address out of order, lost or given twice";
  undefine queue[q].pool[p].slot[head];
  queue[q].pool[p].head := head + 1;
  queue[q].pool[p].count := queue[q].pool[p].count - 1;

  -- Rotate the ring by a half once the head leaves the first half. The two
  -- halves behave alike, and the rotation halves the state count per pool.
  if head + 1 = HALF then
    for k : slot_t do
      if k < HALF & !isundefined(queue[q].pool[p].slot[k + HALF]) then
        queue[q].pool[p].slot[k] := queue[q].pool[p].slot[k + HALF];
        undefine queue[q].pool[p].slot[k + HALF];
      endif;
    endfor;
    queue[q].pool[p].head := 0;
  endif;

  for k : slot_t do
    if !isundefined(queue[q].pool[p].slot[k]) & queue[q].pool[p].slot[k] != STALE then
      queue[q].pool[p].slot[k] := queue[q].pool[p].slot[k] - 1;
    endif;
  endfor;
  for r : response_index_t do
    if r < held & responses[r].queue = q & responses[r].pool = p & responses[r].label != STALE then
      assert responses[r].label > 0 "response holds an address already handed out";
      responses[r].label := responses[r].label - 1;
    endif;
  endfor;
  supplied[q][p] := supplied[q][p] - 1;
end;

procedure discard_cache(q : queue_t);
begin
  for p : pool_t do
    queue[q].pool[p].head := 0;
    queue[q].pool[p].count := 0;
    queue[q].pool[p].short := false;
    undefine queue[q].pool[p].slot;
    supplied[q][p] := 0;
    for r : response_index_t do
      if r < held & responses[r].queue = q & responses[r].pool = p then
        responses[r].label := STALE;
      endif;
    endfor;
  endfor;
end;

-- Buffer choice with fallback, taking the addresses when served
function choose_buffers(q : queue_t; kind : kind_t) : boolean;
var
  large : count_t;
  small : count_t;
begin
  large := queue[q].pool[LARGE].count;
  small := queue[q].pool[SMALL].count;

  if kind = ONE & small > 0 then
    take(q, SMALL);
    return true;
  endif;

  if kind = ONE & large > 0 then
    take(q, LARGE);
    return true;
  endif;

  if kind = THREE & large >= needed_large(kind) then
    for i : count_t do
      if i < needed_large(kind) then
        take(q, LARGE);
      endif;
    endfor;
    return true;
  endif;

  queue[q].pool[LARGE].short := true;
  return false;
end;

-- ---------------------------------------------------------------- records
-- Parked entries are kept in arrival order, so a new packet overtakes
-- exactly when its queue has an entry, and a replay only when it is not the
-- first entry of its queue.
procedure push_record(q : queue_t; status : status_t; replay : boolean; overtakes : boolean);
begin
  assert queued < RECORD_DEPTH "record queue overflow";
  if overtakes then
    assert !replay "replay overtakes an older parked packet of its queue";
    assert status = RETRY_FULL | !queue[q].park "record overtakes a parked packet of its queue";
  endif;
  queued := queued + 1;
end;

procedure park(q : queue_t; kind : kind_t);
begin
  if parked = RETRY_ENTRIES then
    push_record(q, RETRY_FULL, false, parked_in(q) > 0);
  else
    retry[parked].queue := q;
    retry[parked].kind := kind;
    retry[parked].ready := !queue[q].enable;
    parked := parked + 1;
  endif;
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

-- ---------------------------------------------------------------- start
startstate "power up"
  watermark[SMALL] := 1;
  watermark[LARGE] := HALF;
  for q : queue_t do
    queue[q].enable := true;
    queue[q].park := START_PARK;
    for p : pool_t do
      queue[q].pool[p].outstanding := false;
    endfor;
    paused[q] := false;
  endfor;
  undefine retry;
  parked := 0;
  queued := 0;
  epoch := 0;
  late := 0;
  undefine responses;
  held := 0;
  for q : queue_t do
    discard_cache(q);
  endfor;
end;

-- ---------------------------------------------------------------- classifier
ruleset q : queue_t; kind : kind_t do
rule "descriptor"
  queued < RECORD_DEPTH
  & (!paused[q] | late > 0)
==>
var behind : boolean;
begin
  behind := parked_in(q) > 0;
  if late > 0 then
    late := late - 1;
  endif;

  if !queue[q].enable then
    if DISABLED_PARKS & behind then
      park(q, kind);
    else
      push_record(q, DROPPED, false, behind);
    endif;
  elsif queue[q].park & behind then
    park(q, kind);
  elsif choose_buffers(q, kind) then
    push_record(q, OK, false, behind);
  elsif queue[q].park then
    park(q, kind);
  else
    push_record(q, DROPPED, false, behind);
  endif;

  update_pause();
end;
endruleset;

-- ---------------------------------------------------------------- replay
ruleset i : entry_t do
rule "replay"
  i < parked & retry[i].ready & first_of_queue(i) & queued < RECORD_DEPTH
==>
var q : queue_t;
begin
  q := retry[i].queue;
  if !queue[q].enable then
    push_record(q, DROPPED, true, !first_of_queue(i));
    remove_entry(i);
  elsif choose_buffers(q, retry[i].kind) then
    push_record(q, OK, true, !first_of_queue(i));
    remove_entry(i);

    -- Pass the wake-up on to the next entry of the queue. It may have parked
    -- behind this one after the last response, and no response may follow.
    if READY_CHAIN then
      for j : entry_t do
        if j >= i & j < parked & retry[j].queue = q & first_of_queue(j) then
          retry[j].ready := true;
        endif;
      endfor;
    endif;
  else
    retry[i].ready := false;
  endif;
  update_pause();
end;
endruleset;

-- ---------------------------------------------------------------- record drain
rule "record taken"
  queued > 0
==>
begin
  queued := queued - 1;
end;

-- ---------------------------------------------------------------- refill request
ruleset q : queue_t; p : pool_t do
rule "refill request"
  queue[q].enable
  & !queue[q].pool[p].outstanding
  & queue[q].pool[p].count <= HALF
  & (queue[q].pool[p].count < watermark[p] | (SHORT_RULE & queue[q].pool[p].short))
  & held < RESPONSES
==>
var response : response_t;
begin
  queue[q].pool[p].outstanding := true;
  queue[q].pool[p].short := false;
  response.queue := q;
  response.pool := p;
  response.tag := epoch;
  response.label := supplied[q][p];
  supplied[q][p] := supplied[q][p] + HALF;
  add_response(response);
  update_pause();
end;
endruleset;

-- ---------------------------------------------------------------- refill response
ruleset r : response_index_t do
rule "refill response"
  r < held
==>
var
  response : response_t;
  q        : queue_t;
  p        : pool_t;
  tail     : slot_t;
begin
  response := responses[r];
  remove_response(r);
  q := response.queue;
  p := response.pool;
  assert response.tag <= epoch "response from a later epoch";

  if response.tag = epoch then
    assert queue[q].pool[p].outstanding "response with nothing outstanding";
    queue[q].pool[p].outstanding := false;

    if queue[q].enable then
      assert queue[q].pool[p].count <= HALF "refill into a ring with no free half";
      tail := tail_slot(q, p);
      assert tail % HALF = 0 "refill not aligned to a half";
      for k := 0 to HALF - 1 do
        assert isundefined(queue[q].pool[p].slot[(tail + k) % SLOTS]) "refill overwrites a cached address";
        queue[q].pool[p].slot[(tail + k) % SLOTS] := (response.label + k) % LABELS;
      endfor;
      queue[q].pool[p].count := queue[q].pool[p].count + HALF;

      for i : entry_t do
        if i < parked & retry[i].queue = q then
          retry[i].ready := true;
        endif;
      endfor;
    endif;
  endif;

  update_pause();
end;
endruleset;

-- ---------------------------------------------------------------- software
ruleset q : queue_t do
rule "queue disable"
  FLUSH & queue[q].enable
==>
begin
  queue[q].enable := false;
  discard_cache(q);
  for i : entry_t do
    if i < parked & retry[i].queue = q then
      retry[i].ready := true;
    endif;
  endfor;
  update_pause();
end;

rule "queue enable"
  !queue[q].enable
  & parked_in(q) = 0
  & !queue[q].pool[SMALL].outstanding
  & !queue[q].pool[LARGE].outstanding
==>
begin
  queue[q].enable := true;
  update_pause();
end;

rule "policy change"
  FLUSH
==>
begin
  queue[q].park := !queue[q].park;
  update_pause();
end;
endruleset;

-- ---------------------------------------------------------------- core reset
rule "core reset"
  epoch < MAX_RESETS
==>
begin
  epoch := epoch + 1;
  for q : queue_t do
    queue[q].enable := true;
    queue[q].park := false;
    for p : pool_t do
      queue[q].pool[p].outstanding := false;
    endfor;
    discard_cache(q);
  endfor;
  undefine retry;
  parked := 0;
  queued := 0;
  late := 0;
  update_pause();
end;

-- ---------------------------------------------------------------- properties
invariant "cache counts match the slots held"
  forall q : queue_t do forall p : pool_t do forall k : slot_t do
    (k < queue[q].pool[p].count)
      = !isundefined(queue[q].pool[p].slot[(queue[q].pool[p].head + k) % SLOTS])
  end end end;

invariant "free half is whole"
  forall q : queue_t do forall p : pool_t do
    tail_slot(q, p) % HALF = 0
  end end;

liveness "every parked packet is replayed"
  parked = 0 | epoch < MAX_RESETS;

cover "retry full outside the pause loop"
  parked = RETRY_ENTRIES & late = 0 & exists q : queue_t do !paused[q] & queue[q].park end;
