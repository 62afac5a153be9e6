-- kamenz-sched issue pick, cycle by cycle

const
  WAY_COUNT: 2;
  BUCKET_COUNT: 2;
  LINE_COUNT: 3;
  TAG_COUNT: 3;
  QUEUE_DEPTH: 3;
  HEAD_SLOTS: 2;
  WAY_LIMIT: 2;
  REQ_LOADED: 1;
  RWD_LOADED: 1;
  READ: 0;
  WRITE: 1;

type
  way_t: 0..WAY_COUNT - 1;
  bucket_t: 0..BUCKET_COUNT - 1;
  line_t: 0..LINE_COUNT - 1;
  tag_t: 0..TAG_COUNT - 1;
  choice_t: 0..TAG_COUNT;
  kind_t: 0..1;
  wrap_t: 0..7;
  depth_t: 0..QUEUE_DEPTH;
  slot_t: 0..HEAD_SLOTS;
  credit_t: 0..2;
  phase_t: enum { FREE, QUEUED, ISSUED, COMPLETING };

  request_t: record
    phase: phase_t;
    line: line_t;
    kind: kind_t;
    ticket: wrap_t;
  end;

  queue_t: record
    entries: array [0..QUEUE_DEPTH - 1] of tag_t;
    count: depth_t;
    fetched: slot_t;
    fetching: boolean;
  end;

  filter_t: record
    we: wrap_t;
    wi: wrap_t;
    ws: wrap_t;
  end;

var
  requests: array [tag_t] of request_t;
  older: array [tag_t] of array [tag_t] of boolean;
  queues: array [way_t] of array [kind_t] of queue_t;
  filters: array [way_t] of array [bucket_t] of filter_t;
  outstanding: array [way_t] of 0..TAG_COUNT;
  pool: array [kind_t] of credit_t;
  owed: array [kind_t] of credit_t;
  credit_in: array [kind_t] of boolean;
  response_valid: boolean;
  response_tag: tag_t;

function loaded(kind: kind_t): credit_t;
begin
  if kind = READ then
    return REQ_LOADED;
  end;
  return RWD_LOADED;
end;

function wrap(value: 0..15): wrap_t;
begin
  return value % 8;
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

function same_line(a: tag_t; b: tag_t): boolean;
begin
  return requests[a].line = requests[b].line;
end;

-- Completion taken at the previous edge, seen by this pick
function completes_write(way: way_t; bucket: bucket_t): 0..1;
begin
  if response_valid
     & requests[response_tag].kind = WRITE
     & way_of(requests[response_tag].line) = way
     & bucket_of(requests[response_tag].line) = bucket then
    return 1;
  end;
  return 0;
end;

function completes_way(way: way_t): 0..1;
begin
  if response_valid & way_of(requests[response_tag].line) = way then
    return 1;
  end;
  return 0;
end;

function head_ready(tag: tag_t): boolean;
var
  way: way_t;
  bucket: bucket_t;
  kind: kind_t;
  seen: wrap_t;
begin
  way := way_of(requests[tag].line);
  bucket := bucket_of(requests[tag].line);
  kind := requests[tag].kind;
  if outstanding[way] - completes_way(way) >= WAY_LIMIT then
    return false;
  end;
  if pool[kind] = 0 & !credit_in[kind] then
    return false;
  end;
  seen := wrap(filters[way][bucket].ws + completes_write(way, bucket));
  if kind = WRITE then
    return filters[way][bucket].wi = seen;
  end;
  -- WS may run past the ticket when younger writes of the hash complete first
  return wrap(seen + 8 - requests[tag].ticket) < 4;
end;

procedure check_issue(tag: tag_t);
begin
  for other: tag_t do
    if other != tag
       & requests[other].phase != FREE
       & requests[other].kind = WRITE
       & same_line(other, tag)
       & older[other][tag] then
      if requests[tag].kind = READ then
        assert requests[other].phase = COMPLETING "read passed an older write to its line";
      else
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

-- Shift each filter so that WS is 0, because only differences of the counters matter.
-- This keeps states that differ by a common offset from being stored twice.
procedure rebase();
var
  base: wrap_t;
begin
  for w: way_t do
    for b: bucket_t do
      base := filters[w][b].ws;
      if base != 0 then
        filters[w][b].we := wrap(filters[w][b].we + 8 - base);
        filters[w][b].wi := wrap(filters[w][b].wi + 8 - base);
        filters[w][b].ws := 0;
        for t: tag_t do
          if requests[t].phase = QUEUED & requests[t].kind = READ
             & way_of(requests[t].line) = w & bucket_of(requests[t].line) = b then
            requests[t].ticket := wrap(requests[t].ticket + 8 - base);
          end;
        end;
      end;
    end;
  end;
end;

-- The response timer bounds how far WS can run past a waiting read's ticket
function timer_bound(line: line_t): boolean;
begin
  for t: tag_t do
    if requests[t].phase = QUEUED & requests[t].kind = READ
       & way_of(requests[t].line) = way_of(line) & bucket_of(requests[t].line) = bucket_of(line)
       & wrap(filters[way_of(line)][bucket_of(line)].ws + 8 - requests[t].ticket) >= 2
       & wrap(filters[way_of(line)][bucket_of(line)].ws + 8 - requests[t].ticket) < 4 then
      return true;
    end;
  end;
  return false;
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
  new_tag: tag_t;
  has_response: boolean;
  has_pick: boolean;
  picked: tag_t;
  has_done: boolean;
  best: boolean;
  tag: tag_t;
  way: way_t;
  kind: kind_t;
  written: array [way_t] of array [kind_t] of depth_t;
  refill: kind_t;
  candidates: 0..2;
  done: tag_t;
begin
  -- Pick the oldest ready head
  has_pick := false;
  undefine picked;
  for w: way_t do
    for k: kind_t do
      if queues[w][k].fetched > 0 then
        tag := queues[w][k].entries[0];
        if head_ready(tag) then
          best := true;
          for other_way: way_t do
            for other_kind: kind_t do
              if queues[other_way][other_kind].fetched > 0 then
                if older[queues[other_way][other_kind].entries[0]][tag]
                   & head_ready(queues[other_way][other_kind].entries[0]) then
                  best := false;
                end;
              end;
            end;
          end;
          if best then
            has_pick := true;
            picked := tag;
          end;
        end;
      end;
    end;
  end;

  -- Note the rows written before this edge
  for w: way_t do
    for k: kind_t do
      written[w][k] := queues[w][k].count;
    end;
  end;

  -- Issue into the ll_req register
  if has_pick then
    way := way_of(requests[picked].line);
    kind := requests[picked].kind;
    assert requests[picked].phase = QUEUED "request issued twice";
    check_issue(picked);
    pop(way, kind);
    written[way][kind] := written[way][kind] - 1;
    requests[picked].phase := ISSUED;
    outstanding[way] := outstanding[way] + 1;
    if kind = WRITE then
      filters[way][bucket_of(requests[picked].line)].wi := wrap(filters[way][bucket_of(requests[picked].line)].wi + 1);
    end;
  end;

  -- Retire the completion in the response register
  has_done := response_valid;
  if response_valid then
    done := response_tag;
    way := way_of(requests[done].line);
    assert outstanding[way] > 0 "completion with none outstanding";
    outstanding[way] := outstanding[way] - 1;
    if requests[done].kind = WRITE then
      filters[way][bucket_of(requests[done].line)].ws := wrap(filters[way][bucket_of(requests[done].line)].ws + 1);
    end;
  end;

  -- Update the credit pools with the bypassed returns
  for k: kind_t do
    if credit_in[k] then
      assert pool[k] < loaded(k) | (has_pick & requests[picked].kind = k)
        "credit pool above its loaded value";
      pool[k] := pool[k] + 1;
    end;
    if has_pick & requests[picked].kind = k then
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

  -- Land last cycle's SRAM reads in the head buffers
  for w: way_t do
    for k: kind_t do
      if queues[w][k].fetching then
        assert queues[w][k].fetched < HEAD_SLOTS "head buffer overrun";
        queues[w][k].fetched := queues[w][k].fetched + 1;
        queues[w][k].fetching := false;
      end;
    end;
  end;

  -- Capture one refill address per way SRAM, the emptier head buffer first
  for w: way_t do
    candidates := 0;
    refill := READ;
    for k: kind_t do
      if queues[w][k].fetched < HEAD_SLOTS & written[w][k] > queues[w][k].fetched then
        if candidates = 0 | queues[w][k].fetched < queues[w][refill].fetched then
          refill := k;
        end;
        candidates := candidates + 1;
      end;
    end;
    if candidates > 0 then
      queues[w][refill].fetching := true;
    end;
  end;

  -- Free the completed tag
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
    assert queues[way][new_kind].count < QUEUE_DEPTH "queue overflow";
    queues[way][new_kind].entries[queues[way][new_kind].count] := new_tag;
    queues[way][new_kind].count := queues[way][new_kind].count + 1;
    requests[new_tag].phase := QUEUED;
    requests[new_tag].line := new_line;
    requests[new_tag].kind := new_kind;
    if new_kind = WRITE then
      filters[way][bucket_of(new_line)].we := wrap(filters[way][bucket_of(new_line)].we + 1);
    else
      requests[new_tag].ticket := filters[way][bucket_of(new_line)].we;
    end;
  end;

  -- Take a completion into the response register
  has_response := respond != TAG_COUNT;
  response_valid := has_response;
  if has_response then
    requests[respond].phase := COMPLETING;
    response_tag := respond;
  else
    undefine response_tag;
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
      if queues[w][k].fetching then
        return true;
      end;
      if queues[w][k].fetched > 0 then
        if head_ready(queues[w][k].entries[0]) then
          return true;
        end;
      end;
      if queues[w][k].fetched < HEAD_SLOTS & queues[w][k].count > queues[w][k].fetched then
        return true;
      end;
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
    for k: kind_t do
      undefine queues[w][k].entries;
      queues[w][k].count := 0;
      queues[w][k].fetched := 0;
      queues[w][k].fetching := false;
    end;
    for b: bucket_t do
      filters[w][b].we := 0;
      filters[w][b].wi := 0;
      filters[w][b].ws := 0;
    end;
  end;
  for k: kind_t do
    pool[k] := loaded(k);
    owed[k] := 0;
    credit_in[k] := false;
  end;
  response_valid := false;
  undefine response_tag;
end;

-- Tags are interchangeable, so a new request always takes the lowest free one
ruleset new_line: line_t; new_kind: kind_t; respond: choice_t do
ruleset has_new: boolean; return_req: boolean; return_rwd: boolean do
  rule "clock"
    (!has_new -> new_line = 0 & new_kind = READ)
    & (has_new -> any_free() & (new_kind = WRITE -> !write_blocked_by_read(new_line) & !timer_bound(new_line)))
    & (return_req -> owed[READ] > 0)
    & (return_rwd -> owed[WRITE] > 0)
    & (respond != TAG_COUNT -> requests[respond].phase = ISSUED)
  ==>
  begin
    clock_edge(has_new, new_line, new_kind, return_req, return_rwd, respond);
    rebase();
  end;
end;
end;

invariant "credits conserved"
  forall k: kind_t do
    pool[k] + owed[k] + (credit_in[k] ? 1 : 0) = loaded(k)
  end;

invariant "one write outstanding per way and hash"
  forall w: way_t do forall b: bucket_t do
    wrap(filters[w][b].wi + 8 - filters[w][b].ws) <= 1
  end end;

invariant "outstanding counts match"
  forall w: way_t do
    outstanding[w] = issued_in(w)
  end;

-- Once the link layers have nothing left to return, the pick alone must make progress
invariant "no deadlock when the link layers are quiet"
  quiet() -> progress();
