-- kamenz-sched issue pick, cycle by cycle

const
  WAY_COUNT: 2;
  BUCKET_COUNT: 2;
  LINE_COUNT: 3;
  TAG_COUNT: 3;
  QUEUE_DEPTH: 3;
  HEAD_SLOTS: 2;
  HEAD_COUNT: 4;
  WAY_LIMIT: 2;
  REQ_LOADED: 1;
  RWD_LOADED: 1;
  COUNT_MODULUS: 4;
  READ: 0;
  WRITE: 1;

type
  way_t: 0..WAY_COUNT - 1;
  bucket_t: 0..BUCKET_COUNT - 1;
  line_t: 0..LINE_COUNT - 1;
  tag_t: 0..TAG_COUNT - 1;
  choice_t: 0..TAG_COUNT;
  kind_t: 0..1;
  head_t: 0..HEAD_COUNT - 1;
  count_t: 0..COUNT_MODULUS - 1;
  depth_t: 0..QUEUE_DEPTH;
  slot_t: 0..HEAD_SLOTS;
  credit_t: 0..2;
  phase_t: enum { FREE, QUEUED, ISSUED, COMPLETING };

  request_t: record
    phase: phase_t;
    line: line_t;
    kind: kind_t;
    note: count_t;
  end;

  queue_t: record
    entries: array [0..QUEUE_DEPTH - 1] of tag_t;
    count: depth_t;
    fetched: slot_t;
    fetching: boolean;
  end;

  -- WS holds the tag of the outstanding write, which stands for its stamp
  filter_t: record
    we: count_t;
    wi: count_t;
    wo: boolean;
    ws: tag_t;
  end;

  flops_t: record
    read_ready: boolean;
    read_clear: boolean;
    write_ready: boolean;
    at_limit: boolean;
  end;

var
  requests: array [tag_t] of request_t;
  older: array [tag_t] of array [tag_t] of boolean;
  queues: array [way_t] of array [kind_t] of queue_t;
  filters: array [way_t] of array [bucket_t] of filter_t;
  ways: array [way_t] of flops_t;
  matrix: array [head_t] of array [head_t] of boolean;
  outstanding: array [way_t] of 0..TAG_COUNT;
  pool: array [kind_t] of credit_t;
  owed: array [kind_t] of credit_t;
  credit_in: array [kind_t] of boolean;
  response_valid: boolean;
  response_tag: tag_t;
  held_edges: array [way_t] of 0..3;

function loaded(kind: kind_t): credit_t;
begin
  if kind = READ then
    return REQ_LOADED;
  end;
  return RWD_LOADED;
end;

function wrap(value: 0..15): count_t;
begin
  return value % COUNT_MODULUS;
end;

-- Lines 0 and 1 share way 0 and bucket 0, and line 2 is in way 1 and bucket 1
function way_of(line: line_t): way_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function bucket_of(line: line_t): bucket_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function tag_bucket(tag: tag_t): bucket_t;
begin
  return bucket_of(requests[tag].line);
end;

-- Read heads come first, as in the pick
function head_of(way: way_t; kind: kind_t): head_t;
begin
  return kind * WAY_COUNT + way;
end;

function head_way(head: head_t): way_t;
begin
  return head % WAY_COUNT;
end;

function head_kind(head: head_t): kind_t;
begin
  return head / WAY_COUNT;
end;

-- Only the upper half of the age matrix is stored
function head_older(first: head_t; second: head_t): boolean;
begin
  if first < second then
    return matrix[first][second];
  end;
  return !matrix[second][first];
end;

function credit(kind: kind_t): boolean;
begin
  return pool[kind] > 0 | credit_in[kind];
end;

function in_use(way: way_t; kind: kind_t): 0..HEAD_SLOTS + 1;
begin
  if queues[way][kind].fetching then
    return queues[way][kind].fetched + 1;
  end;
  return queues[way][kind].fetched;
end;

function unfetched(way: way_t; kind: kind_t): boolean;
begin
  return queues[way][kind].count > in_use(way, kind);
end;

function room(way: way_t; kind: kind_t): boolean;
begin
  return in_use(way, kind) <= 1;
end;

function hold_valid(way: way_t; kind: kind_t): boolean;
begin
  return in_use(way, kind) >= 1;
end;

function shift_valid(way: way_t; kind: kind_t): boolean;
begin
  return in_use(way, kind) >= 2;
end;

-- Completion in the response register, which the filter drops at this edge
function done_hit(way: way_t; bucket: bucket_t): boolean;
begin
  return response_valid
         & requests[response_tag].kind = WRITE
         & way_of(requests[response_tag].line) = way
         & tag_bucket(response_tag) = bucket;
end;

function kept(way: way_t; bucket: bucket_t): boolean;
begin
  return filters[way][bucket].wo & !done_hit(way, bucket);
end;

-- Term (b) for the filter after this edge, with or without the write head issuing
function read_blocked(way: way_t; tag: tag_t; write_issue: boolean): boolean;
var
  bucket: bucket_t;
  writer: tag_t;
begin
  bucket := tag_bucket(tag);
  if write_issue then
    writer := queues[way][WRITE].entries[0];
    if tag_bucket(writer) = bucket then
      return older[writer][tag];
    end;
  end;
  return kept(way, bucket) & older[filters[way][bucket].ws][tag];
end;

-- Term (a) without the write head comparison, which the pick adds
function read_clear(way: way_t; tag: tag_t; write_issue: boolean; write_empty: boolean): boolean;
var
  bucket: bucket_t;
  issued: count_t;
begin
  bucket := tag_bucket(tag);
  issued := filters[way][bucket].wi;
  if write_issue then
    if tag_bucket(queues[way][WRITE].entries[0]) = bucket then
      issued := wrap(issued + 1);
    end;
  end;
  return issued = requests[tag].note | write_empty;
end;

function head_ready(head: head_t): boolean;
var
  way: way_t;
begin
  way := head_way(head);
  if ways[way].at_limit then
    return false;
  end;
  if head_kind(head) = WRITE then
    return ways[way].write_ready & credit(WRITE);
  end;
  if !ways[way].read_ready | !credit(READ) then
    return false;
  end;
  return ways[way].read_clear | (queues[way][WRITE].fetched > 0 & head_older(head, head_of(way, WRITE)));
end;

-- Compute the ready flops of one way for each outcome of the pick, as the way does
procedure register_ready(way: way_t; read_grant: boolean; write_grant: boolean; write_enqueue: boolean);
var
  writes: 0..QUEUE_DEPTH + 1;
  valid: boolean;
  tag: tag_t;
  writer: tag_t;
begin
  writes := queues[way][WRITE].count;
  if write_enqueue then
    writes := writes + 1;
  end;

  if read_grant then
    valid := shift_valid(way, READ);
    if valid then
      tag := queues[way][READ].entries[1];
    end;
  else
    valid := hold_valid(way, READ);
    if valid then
      tag := queues[way][READ].entries[0];
    end;
  end;

  -- Read head
  ways[way].read_ready := valid & !read_blocked(way, tag, write_grant);
  if valid then
    if write_grant then
      ways[way].read_clear := read_clear(way, tag, true, writes = 1);
    else
      ways[way].read_clear := read_clear(way, tag, false, writes = 0);
    end;
  else
    undefine ways[way].read_clear;
  end;

  -- Write head
  if write_grant then
    valid := shift_valid(way, WRITE);
    if valid then
      writer := queues[way][WRITE].entries[1];
      ways[way].write_ready := !kept(way, tag_bucket(writer))
                               & tag_bucket(writer) != tag_bucket(queues[way][WRITE].entries[0]);
    else
      ways[way].write_ready := false;
    end;
  else
    valid := hold_valid(way, WRITE);
    if valid then
      ways[way].write_ready := !kept(way, tag_bucket(queues[way][WRITE].entries[0]));
    else
      ways[way].write_ready := false;
    end;
  end;
end;

procedure check_issue(tag: tag_t);
begin
  for other: tag_t do
    if other != tag
       & requests[other].phase != FREE
       & requests[other].kind = WRITE
       & older[other][tag] then
      if requests[tag].kind = READ then
        if requests[other].line = requests[tag].line then
          assert requests[other].phase = COMPLETING "read passed an older write to its line";
        end;
        if way_of(requests[other].line) = way_of(requests[tag].line)
           & tag_bucket(other) = tag_bucket(tag) then
          assert requests[other].phase = COMPLETING "read passed an older write of its hash";
        end;
      elsif requests[other].line = requests[tag].line then
        assert requests[other].phase = ISSUED | requests[other].phase = COMPLETING
          "write passed an older write to its line";
        assert requests[other].phase = COMPLETING "two writes of one line outstanding";
      end;
    end;
  end;
end;

procedure pop(way: way_t; kind: kind_t);
begin
  for slot: 0..QUEUE_DEPTH - 2 do
    if slot + 1 < queues[way][kind].count then
      queues[way][kind].entries[slot] := queues[way][kind].entries[slot + 1];
    end;
  end;
  queues[way][kind].count := queues[way][kind].count - 1;
  undefine queues[way][kind].entries[queues[way][kind].count];
  queues[way][kind].fetched := queues[way][kind].fetched - 1;
end;

-- Shift each filter so that WI is 0, because the design only compares counts for equality.
-- States that differ by a common offset are then stored once.
procedure rebase();
var
  base: count_t;
begin
  for w: way_t do
    for b: bucket_t do
      base := filters[w][b].wi;
      if base != 0 then
        filters[w][b].we := wrap(filters[w][b].we + COUNT_MODULUS - base);
        filters[w][b].wi := 0;
        for t: tag_t do
          if requests[t].phase = QUEUED & requests[t].kind = READ
             & way_of(requests[t].line) = w & tag_bucket(t) = b then
            requests[t].note := wrap(requests[t].note + COUNT_MODULUS - base);
          end;
        end;
      end;
    end;
  end;
end;

function any_free(): boolean;
begin
  for t: tag_t do
    if requests[t].phase = FREE then
      return true;
    end;
  end;
  return false;
end;

function lowest_free(): tag_t;
begin
  for t: tag_t do
    if requests[t].phase = FREE then
      return t;
    end;
  end;
  error "no free tag";
end;

procedure clock_edge(has_new: boolean; new_line: line_t; new_kind: kind_t;
                     return_req: boolean; return_rwd: boolean; respond: choice_t);
var
  has_pick: boolean;
  picked: head_t;
  picked_tag: tag_t;
  best: boolean;
  granted: array [head_t] of boolean;
  next_valid: array [head_t] of boolean;
  next_tag: array [head_t] of tag_t;
  loads: array [head_t] of boolean;
  fetch: array [way_t] of array [kind_t] of boolean;
  take_read: boolean;
  take_write: boolean;
  has_done: boolean;
  done: tag_t;
  new_tag: tag_t;
  way: way_t;
  kind: kind_t;
  bucket: bucket_t;
begin
  -- Grant the oldest ready head
  has_pick := false;
  for h: head_t do
    granted[h] := false;
  end;
  for h: head_t do
    if head_ready(h) then
      best := true;
      for other: head_t do
        if other != h & head_ready(other) & !head_older(h, other) then
          best := false;
        end;
      end;
      if best then
        assert !has_pick "two heads granted";
        has_pick := true;
        picked := h;
      end;
    end;
  end;
  if has_pick then
    granted[picked] := true;
  end;

  -- Choose each way's SRAM read, the issuing queue first and then the read queue
  for w: way_t do
    take_read := granted[head_of(w, READ)] & unfetched(w, READ);
    take_write := granted[head_of(w, WRITE)] & unfetched(w, WRITE);
    fetch[w][READ] := take_read | (!take_write & unfetched(w, READ) & room(w, READ));
    fetch[w][WRITE] := !fetch[w][READ] & (take_write | (unfetched(w, WRITE) & room(w, WRITE)));
  end;

  -- Find the next head of every queue
  for h: head_t do
    way := head_way(h);
    kind := head_kind(h);
    if granted[h] then
      assert queues[way][kind].fetched > 0 "issue from an empty head buffer";
      next_valid[h] := shift_valid(way, kind);
      loads[h] := next_valid[h];
      if next_valid[h] then
        next_tag[h] := queues[way][kind].entries[1];
      end;
    else
      next_valid[h] := hold_valid(way, kind);
      loads[h] := queues[way][kind].fetched = 0 & queues[way][kind].fetching;
      if next_valid[h] then
        next_tag[h] := queues[way][kind].entries[0];
      end;
    end;
  end;

  -- Register the ready flops from the state before the edge
  for w: way_t do
    register_ready(w, granted[head_of(w, READ)], granted[head_of(w, WRITE)],
                   has_new & way_of(new_line) = w & new_kind = WRITE);
  end;

  -- Register the age matrix for the pairs whose heads load
  for i: head_t do
    for j: head_t do
      if i < j then
        if next_valid[i] & next_valid[j] then
          if loads[i] | loads[j] then
            matrix[i][j] := older[next_tag[i]][next_tag[j]];
          end;
        else
          undefine matrix[i][j];
        end;
      end;
    end;
  end;

  -- Issue into the ll_req register
  if has_pick then
    way := head_way(picked);
    kind := head_kind(picked);
    picked_tag := queues[way][kind].entries[0];
    assert requests[picked_tag].phase = QUEUED "request issued twice";
    check_issue(picked_tag);
    pop(way, kind);
    requests[picked_tag].phase := ISSUED;
    undefine requests[picked_tag].note;
    outstanding[way] := outstanding[way] + 1;
  end;

  -- Retire the completion in the response register
  has_done := response_valid;
  if response_valid then
    done := response_tag;
    way := way_of(requests[done].line);
    assert outstanding[way] > 0 "completion with none outstanding";
    outstanding[way] := outstanding[way] - 1;
    if requests[done].kind = WRITE then
      bucket := tag_bucket(done);
      assert filters[way][bucket].wo & filters[way][bucket].ws = done "write completion not outstanding";
      filters[way][bucket].wo := false;
      undefine filters[way][bucket].ws;
    end;
  end;

  -- Count the issued write
  if has_pick then
    if head_kind(picked) = WRITE then
      way := head_way(picked);
      bucket := tag_bucket(picked_tag);
      assert !filters[way][bucket].wo "two writes of one way and hash outstanding";
      filters[way][bucket].wi := wrap(filters[way][bucket].wi + 1);
      filters[way][bucket].wo := true;
      filters[way][bucket].ws := picked_tag;
    end;
  end;

  -- Update the credit pools with the registered returns
  for k: kind_t do
    if credit_in[k] then
      assert pool[k] < loaded(k) | (has_pick & head_kind(picked) = k)
        "credit pool above its loaded value";
      pool[k] := pool[k] + 1;
    end;
    if has_pick & head_kind(picked) = k then
      assert pool[k] > 0 "credit pool below zero";
      pool[k] := pool[k] - 1;
      owed[k] := owed[k] + 1;
    end;
  end;
  credit_in[READ] := return_req;
  credit_in[WRITE] := return_rwd;
  if return_req then
    owed[READ] := owed[READ] - 1;
  end;
  if return_rwd then
    owed[WRITE] := owed[WRITE] - 1;
  end;

  -- Land last cycle's SRAM reads and capture the new read addresses
  for w: way_t do
    for k: kind_t do
      if queues[w][k].fetching then
        assert queues[w][k].fetched < HEAD_SLOTS "head buffer overrun";
        queues[w][k].fetched := queues[w][k].fetched + 1;
        queues[w][k].fetching := false;
      end;
      if fetch[w][k] then
        assert queues[w][k].count > queues[w][k].fetched "refill beyond the tail";
        queues[w][k].fetching := true;
      end;
    end;
  end;

  -- Free the retired tag
  if has_done then
    undefine requests[done];
    requests[done].phase := FREE;
    for other: tag_t do
      older[other][done] := false;
      older[done][other] := false;
    end;
  end;

  -- Write a new request into the queue SRAM, younger than every live one
  if has_new then
    new_tag := lowest_free();
    for other: tag_t do
      older[other][new_tag] := requests[other].phase != FREE;
      older[new_tag][other] := false;
    end;
    way := way_of(new_line);
    bucket := bucket_of(new_line);
    assert queues[way][new_kind].count < QUEUE_DEPTH "queue overflow";
    queues[way][new_kind].entries[queues[way][new_kind].count] := new_tag;
    queues[way][new_kind].count := queues[way][new_kind].count + 1;
    requests[new_tag].phase := QUEUED;
    requests[new_tag].line := new_line;
    requests[new_tag].kind := new_kind;
    if new_kind = WRITE then
      filters[way][bucket].we := wrap(filters[way][bucket].we + 1);
    else
      requests[new_tag].note := filters[way][bucket].we;
    end;
  end;

  -- Take a response into the response register
  response_valid := respond != TAG_COUNT;
  if response_valid then
    requests[respond].phase := COMPLETING;
    response_tag := respond;
  else
    undefine response_tag;
  end;

  -- Register the limit compare on the new counts
  for w: way_t do
    ways[w].at_limit := outstanding[w] >= WAY_LIMIT;
  end;
end;

function write_blocked_by_read(line: line_t): boolean;
begin
  for other: tag_t do
    if requests[other].phase != FREE
       & requests[other].kind = READ
       & requests[other].line = line then
      return true;
    end;
  end;
  return false;
end;

function issued_in(way: way_t): 0..TAG_COUNT;
var
  total: 0..TAG_COUNT;
begin
  total := 0;
  for t: tag_t do
    if (requests[t].phase = ISSUED | requests[t].phase = COMPLETING) & way_of(requests[t].line) = way then
      total := total + 1;
    end;
  end;
  return total;
end;

function queued_writes(way: way_t; bucket: bucket_t): 0..TAG_COUNT;
var
  total: 0..TAG_COUNT;
begin
  total := 0;
  for t: tag_t do
    if requests[t].phase = QUEUED & requests[t].kind = WRITE
       & way_of(requests[t].line) = way & tag_bucket(t) = bucket then
      total := total + 1;
    end;
  end;
  return total;
end;

function write_out(way: way_t; bucket: bucket_t): choice_t;
var
  found: choice_t;
begin
  found := TAG_COUNT;
  for t: tag_t do
    if (requests[t].phase = ISSUED | requests[t].phase = COMPLETING) & requests[t].kind = WRITE
       & way_of(requests[t].line) = way & tag_bucket(t) = bucket then
      if found != TAG_COUNT then
        error "two writes of one way and hash outstanding";
      end;
      found := t;
    end;
  end;
  return found;
end;

function filter_matches(way: way_t; bucket: bucket_t): boolean;
var
  writer: choice_t;
begin
  writer := write_out(way, bucket);
  if wrap(filters[way][bucket].we + COUNT_MODULUS - filters[way][bucket].wi) != wrap(queued_writes(way, bucket)) then
    return false;
  end;
  if writer = TAG_COUNT then
    return !filters[way][bucket].wo;
  end;
  return filters[way][bucket].wo & filters[way][bucket].ws = writer;
end;

function matrix_matches(): boolean;
var
  first: tag_t;
  second: tag_t;
begin
  for i: head_t do
    for j: head_t do
      if i < j
         & queues[head_way(i)][head_kind(i)].fetched > 0
         & queues[head_way(j)][head_kind(j)].fetched > 0 then
        first := queues[head_way(i)][head_kind(i)].entries[0];
        second := queues[head_way(j)][head_kind(j)].entries[0];
        if matrix[i][j] != older[first][second] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function older_write_left(way: way_t; tag: tag_t): boolean;
begin
  for t: tag_t do
    if requests[t].phase != FREE & requests[t].kind = WRITE
       & way_of(requests[t].line) = way & tag_bucket(t) = tag_bucket(tag)
       & older[t][tag] then
      return true;
    end;
  end;
  return false;
end;

-- A write that enters an empty write queue makes the empty term false before the
-- age-matrix bit can stand in for it, so the read head waits until that write lands.
function younger_write_landing(way: way_t): boolean;
begin
  return queues[way][WRITE].count > 0 & queues[way][WRITE].fetched = 0;
end;

function read_free_to_go(way: way_t): boolean;
begin
  if queues[way][READ].fetched = 0 then
    return true;
  end;
  if older_write_left(way, queues[way][READ].entries[0]) then
    return true;
  end;
  if ways[way].at_limit | !credit(READ) | younger_write_landing(way) then
    return true;
  end;
  return head_ready(head_of(way, READ));
end;

-- Count the edges at which a read head with nothing older to wait for is held back
procedure count_held();
var
  tag: tag_t;
begin
  for w: way_t do
    if queues[w][READ].fetched > 0 & !ways[w].at_limit & credit(READ) & !head_ready(head_of(w, READ)) then
      tag := queues[w][READ].entries[0];
      if !older_write_left(w, tag) then
        held_edges[w] := held_edges[w] + 1;
      else
        held_edges[w] := 0;
      end;
    else
      held_edges[w] := 0;
    end;
  end;
end;

function quiet(): boolean;
begin
  if response_valid | credit_in[READ] | credit_in[WRITE] | owed[READ] > 0 | owed[WRITE] > 0 then
    return false;
  end;
  for t: tag_t do
    if requests[t].phase = ISSUED | requests[t].phase = COMPLETING then
      return false;
    end;
  end;
  return true;
end;

function progress(): boolean;
begin
  for w: way_t do
    for k: kind_t do
      if queues[w][k].fetching | (unfetched(w, k) & room(w, k)) then
        return true;
      end;
    end;
  end;
  for h: head_t do
    if head_ready(h) then
      return true;
    end;
  end;
  for t: tag_t do
    if requests[t].phase != FREE then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  for t: tag_t do
    undefine requests[t];
    requests[t].phase := FREE;
    for u: tag_t do
      older[t][u] := false;
    end;
  end;
  for w: way_t do
    outstanding[w] := 0;
    ways[w].read_ready := false;
    undefine ways[w].read_clear;
    ways[w].write_ready := false;
    ways[w].at_limit := false;
    for k: kind_t do
      undefine queues[w][k].entries;
      queues[w][k].count := 0;
      queues[w][k].fetched := 0;
      queues[w][k].fetching := false;
    end;
    for b: bucket_t do
      filters[w][b].we := 0;
      filters[w][b].wi := 0;
      filters[w][b].wo := false;
      undefine filters[w][b].ws;
    end;
  end;
  undefine matrix;
  for k: kind_t do
    pool[k] := loaded(k);
    owed[k] := 0;
    credit_in[k] := false;
  end;
  response_valid := false;
  undefine response_tag;
  for w: way_t do
    held_edges[w] := 0;
  end;
end;

-- Tags are interchangeable, so a new request always takes the lowest free one
ruleset new_line: line_t; new_kind: kind_t; respond: choice_t do
ruleset has_new: boolean; return_req: boolean; return_rwd: boolean do
  rule "clock"
    (!has_new -> new_line = 0 & new_kind = READ)
    & (has_new -> any_free() & (new_kind = WRITE -> !write_blocked_by_read(new_line)))
    & (return_req -> owed[READ] > 0)
    & (return_rwd -> owed[WRITE] > 0)
    & (respond != TAG_COUNT -> requests[respond].phase = ISSUED)
  ==>
  begin
    clock_edge(has_new, new_line, new_kind, return_req, return_rwd, respond);
    rebase();
    count_held();
  end;
end;
end;

invariant "credits conserved"
  forall k: kind_t do
    pool[k] + owed[k] + (credit_in[k] ? 1 : 0) = loaded(k)
  end;

invariant "filter matches the requests"
  forall w: way_t do forall b: bucket_t do
    filter_matches(w, b)
  end end;

invariant "outstanding counts match"
  forall w: way_t do
    outstanding[w] = issued_in(w)
  end;

invariant "no way above its limit"
  forall w: way_t do
    outstanding[w] <= WAY_LIMIT
  end;

invariant "age matrix matches the ages"
  matrix_matches();

invariant "no read held by a younger write"
  forall w: way_t do
    read_free_to_go(w)
  end;

invariant "no read held for more than two edges"
  forall w: way_t do
    held_edges[w] <= 2
  end;

-- Once the link layers have nothing left to return, the pick alone must make progress
invariant "no deadlock when the link layers are quiet"
  quiet() -> progress();
