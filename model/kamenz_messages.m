-- kamenz-sched messages, credits and commit

const
  TAG_COUNT: 2;
  CREDITS: 1;
  LIMIT_MAX: 2;
  LIMIT_MIN: 1;
  READ: 0;
  WRITE: 1;
  RESET_RING_EDGES: 2;
  FIRST_SERVED_EDGE: 3;

type
  tag_t: 0..TAG_COUNT - 1;
  kind_t: 0..1;
  generation_t: 0..1;
  credit_t: 0..CREDITS;
  limit_t: 0..LIMIT_MAX;
  phase_t: enum { FREE, QUEUED, AT_LINK, AT_DEVICE, RESPONDED };
  ring_state_t: enum { IDLE, RAISE, LOWER };
  software_t: enum { WRITE_A, WRITE_B, COMMIT, WAIT };

  request_t: record
    phase: phase_t;
    kind: kind_t;
    devload_light: boolean;
  end;

var
  -- Home agent and port
  requests: array [tag_t] of request_t;
  older: array [tag_t] of array [tag_t] of boolean;
  pool: array [kind_t] of credit_t;
  credits_in_flight: array [kind_t] of credit_t;
  outstanding: 0..TAG_COUNT;
  limit: limit_t;

  -- Ring side
  software: software_t;
  next_value: generation_t;
  working_a: generation_t;
  working_b: generation_t;
  ring_state: ring_state_t;
  request: boolean;
  committed: boolean;
  ack_stage1: boolean;
  ack_stage2: boolean;
  loaded_stage1: boolean;
  loaded_stage2: boolean;
  ring_reset: boolean;
  ring_reset_edges: 0..RESET_RING_EDGES;
  ring_edges_after_reset: 0..FIRST_SERVED_EDGE;
  ring_resets_left: 0..1;

  -- Core side
  request_stage1: boolean;
  request_stage2: boolean;
  ack: boolean;
  loaded: boolean;
  copy_a: generation_t;
  copy_b: generation_t;
  core_reset: boolean;
  core_resets_left: 0..1;
  core_edges: 0..2;

function ring_busy(): boolean;
begin
  return ring_state != IDLE | ack_stage2 | (committed & !loaded_stage2);
end;

function queues_empty(): boolean;
begin
  for t: tag_t do
    if requests[t].phase != FREE
       & (requests[t].phase = QUEUED | requests[t].kind = WRITE) then
      return false;
    end;
  end;
  return true;
end;

function draining(): boolean;
begin
  return request_stage2 & !ack;
end;

function ha_ready(): boolean;
begin
  return !core_reset & loaded & !draining();
end;

procedure clear_core();
begin
  for t: tag_t do
    undefine requests[t];
    requests[t].phase := FREE;
    for u: tag_t do
      older[t][u] := false;
    end;
  end;
  for k: kind_t do
    pool[k] := 0;
    credits_in_flight[k] := 0;
  end;
  outstanding := 0;
  limit := 0;
  request_stage1 := false;
  request_stage2 := false;
  ack := false;
  loaded := false;
  undefine copy_a;
  undefine copy_b;
end;

procedure clear_ring();
begin
  ring_state := IDLE;
  request := false;
  committed := false;
  ack_stage1 := false;
  ack_stage2 := false;
  loaded_stage1 := false;
  loaded_stage2 := false;
end;

startstate "power up"
begin
  clear_core();
  clear_ring();
  software := WRITE_A;
  next_value := 0;
  undefine working_a;
  undefine working_b;
  ring_reset := false;
  ring_reset_edges := 0;
  ring_edges_after_reset := FIRST_SERVED_EDGE;
  ring_resets_left := 1;
  core_reset := false;
  core_resets_left := 1;
  core_edges := 2;
end;

-- Core clock edge, with the handshake's core side
rule "core edge"
  true
==>
var
  copy: boolean;
begin
  if core_edges < 2 then
    core_edges := core_edges + 1;
  end;
  if core_reset then
    clear_core();
  else
    copy := request_stage2 & !ack & queues_empty();
    if copy then
      -- A copy with the software half way through a write pair is a mix of two configurations
      assert !isundefined(working_a) & !isundefined(working_b) "copy of unwritten registers";
      copy_a := working_a;
      copy_b := working_b;
      limit := LIMIT_MAX;
      if !loaded then
        pool[READ] := CREDITS;
        pool[WRITE] := CREDITS;
      end;
      ack := true;
      loaded := true;
    elsif !request_stage2 then
      ack := false;
    end;
    request_stage2 := request_stage1;
    request_stage1 := request;
  end;
end;

-- Ring clock edge, at least two core edges after the last one
rule "ring edge"
  core_edges = 2
==>
begin
  core_edges := 0;
  if ring_reset then
    clear_ring();
    if ring_reset_edges < RESET_RING_EDGES then
      ring_reset_edges := ring_reset_edges + 1;
    end;
    ring_edges_after_reset := 0;
  else
    if ring_edges_after_reset < FIRST_SERVED_EDGE then
      ring_edges_after_reset := ring_edges_after_reset + 1;
    end;
    switch ring_state
      case IDLE:
        if committed & !loaded_stage2 & !ack_stage2 then
          ring_state := RAISE;
          request := true;
        end;
      case RAISE:
        if ack_stage2 then
          ring_state := LOWER;
          request := false;
        end;
      case LOWER:
        if !ack_stage2 then
          ring_state := IDLE;
          committed := true;
        end;
    end;
    ack_stage2 := ack_stage1;
    ack_stage1 := ack;
    loaded_stage2 := loaded_stage1;
    loaded_stage1 := loaded;
  end;
end;

-- Software messages, served by the node at a ring edge when it is not busy
rule "software message"
  !ring_reset & ring_edges_after_reset = FIRST_SERVED_EDGE & software != WAIT & !ring_busy()
==>
begin
  switch software
    case WRITE_A:
      working_a := next_value;
      committed := false;
      software := WRITE_B;
    case WRITE_B:
      working_b := next_value;
      committed := false;
      software := COMMIT;
    case COMMIT:
      if ring_state = IDLE then
        ring_state := RAISE;
        request := true;
        software := WAIT;
      end;
  end;
end;

rule "software reads status"
  software = WAIT & !ring_busy() & !ring_reset
==>
begin
  software := WRITE_A;
  next_value := 1 - next_value;
end;

-- Resets, once each, with the link layers and the home agent held with the core
rule "ring reset asserted"
  !ring_reset & ring_resets_left > 0
==>
begin
  ring_reset := true;
  ring_reset_edges := 0;
  ring_resets_left := ring_resets_left - 1;
end;

rule "ring reset released"
  ring_reset & ring_reset_edges = RESET_RING_EDGES
==>
begin
  ring_reset := false;
  if software = WAIT then
    software := COMMIT;
  end;
end;

rule "core reset asserted"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  clear_core();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- Home agent requests
ruleset t: tag_t; kind: kind_t do
  rule "home agent request"
    ha_ready() & requests[t].phase = FREE
    & (kind = WRITE -> forall u: tag_t do !(requests[u].phase != FREE & requests[u].kind = READ) end)
  ==>
  begin
    for u: tag_t do
      older[u][t] := requests[u].phase != FREE;
      older[t][u] := false;
    end;
    requests[t].phase := QUEUED;
    requests[t].kind := kind;
  end;
end;

-- Issue, oldest first, one line and one way
ruleset t: tag_t do
  rule "issue"
    !core_reset & requests[t].phase = QUEUED
    & pool[requests[t].kind] > 0 & outstanding < limit
    & forall u: tag_t do !(requests[u].phase = QUEUED & requests[u].kind = requests[t].kind & older[u][t]) end
    & (requests[t].kind = WRITE -> forall u: tag_t do
         !(u != t & requests[u].phase != FREE & requests[u].phase != QUEUED & requests[u].kind = WRITE) end)
    & (requests[t].kind = READ -> forall u: tag_t do
         !(requests[u].phase != FREE & requests[u].kind = WRITE & older[u][t]) end)
  ==>
  begin
    pool[requests[t].kind] := pool[requests[t].kind] - 1;
    outstanding := outstanding + 1;
    requests[t].phase := AT_LINK;
  end;
end;

-- Link layer forwards a request and returns its credit
ruleset t: tag_t do
  rule "link layer forwards"
    !core_reset & requests[t].phase = AT_LINK
  ==>
  begin
    requests[t].phase := AT_DEVICE;
    credits_in_flight[requests[t].kind] := credits_in_flight[requests[t].kind] + 1;
  end;
end;

ruleset kind: kind_t do
  rule "credit arrives"
    !core_reset & credits_in_flight[kind] > 0
  ==>
  begin
    credits_in_flight[kind] := credits_in_flight[kind] - 1;
    assert pool[kind] < CREDITS "credit returned beyond the loaded value";
    pool[kind] := pool[kind] + 1;
  end;
end;

ruleset t: tag_t; light: boolean do
  rule "device responds"
    !core_reset & requests[t].phase = AT_DEVICE
  ==>
  begin
    requests[t].phase := RESPONDED;
    requests[t].devload_light := light;
  end;
end;

-- Completion taken at the response input, which must expect it
ruleset t: tag_t do
  rule "completion taken"
    !core_reset & requests[t].phase = RESPONDED
  ==>
  begin
    assert outstanding > 0 "completion with none outstanding";
    outstanding := outstanding - 1;
    if requests[t].devload_light then
      if limit < LIMIT_MAX then
        limit := limit + 1;
      end;
    else
      limit := LIMIT_MIN;
    end;
    undefine requests[t];
    requests[t].phase := FREE;
    for u: tag_t do
      older[u][t] := false;
    end;
  end;
end;

invariant "configuration never mixed"
  loaded -> copy_a = copy_b;

invariant "credits within the pool"
  forall k: kind_t do pool[k] + credits_in_flight[k] <= CREDITS end;

invariant "lanes closed in core reset"
  core_reset -> !ha_ready();

liveness "traffic and commits drain"
  software = WAIT & !ring_busy() & forall t: tag_t do requests[t].phase = FREE end;

liveness "lanes open again"
  ha_ready();
