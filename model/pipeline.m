const
  WAYS: 3;
  MSHRS: 2;
  TARGETS: 2;
  QUEUE_DEPTH: 2;
  OPERATIONS: 5;

  CORRECTED_ROW_REGISTER: true;
  SECOND_RANK_BYPASS: true;
  SAME_SET_HOLD: true;

type
  line_t: scalarset(4);
  mshr_t: scalarset(MSHRS);
  way_t: 0..WAYS - 1;
  rank_t: 0..WAYS - 1;
  quota_t: 1..WAYS;
  target_t: 0..TARGETS - 1;
  rank_row_t: array [way_t] of rank_t;

  kind_t: enum { READ, WB_FULL, WB_PART, FILL, SCRUB };
  fault_t: enum { NO_FAULT, TRANSIENT, STUCK };

  tag_entry_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;

  request_t: record
    kind: kind_t;
    line: line_t;
    value: boolean;
    waiting: boolean;
    tag_cancels: 0..1;
  end;

  fill_t: record
    mshr: mshr_t;
    line: line_t;
    value: boolean;
    arrived: boolean;
    tag_cancels: 0..1;
  end;

  mshr_entry_t: record
    busy: boolean;
    line: line_t;
    count: 0..TARGETS;
    expect: array [target_t] of boolean;
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    value: boolean;
    mshr: mshr_t;
    tag_collided: boolean;
    hit: boolean;
    allocate: boolean;
    forward: boolean;
    way: way_t;
    ranks: rank_row_t;
    victim_dirty: boolean;
    victim_line: line_t;
    victim_value: boolean;
    data: boolean;
    count: 0..TARGETS;
    expect: array [target_t] of boolean;
  end;

var
  quota: quota_t;

  -- tables
  tags: array [way_t] of tag_entry_t;
  ranks: rank_row_t;
  data: array [way_t] of boolean;
  mshr: array [mshr_t] of mshr_entry_t;

  -- registers beside the tables
  rank_write_valid: boolean;
  rank_write: rank_row_t;
  corrected_valid: boolean;
  fault: fault_t;
  fault_used: boolean;

  -- class queues
  requests: array [0..QUEUE_DEPTH - 1] of request_t;
  request_count: 0..QUEUE_DEPTH;
  fills: array [0..MSHRS - 1] of fill_t;
  fill_count: 0..MSHRS;

  -- pipeline registers
  l1: stage_t;
  l2: stage_t;
  l3: stage_t;
  r: stage_t;

  -- memory side and the latest value written by the cores
  memory: array [line_t] of boolean;
  latest: array [line_t] of boolean;
  sent: 0..OPERATIONS;
  finished: boolean;

-- procedures

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function is_permutation(row: rank_row_t): boolean;
begin
  return forall a: way_t do forall b: way_t do a != b -> row[a] != row[b] end end;
end;

function writes_tags(s: stage_t): boolean;
begin
  return s.valid & (s.kind = WB_FULL | s.kind = WB_PART | s.kind = FILL | s.kind = SCRUB);
end;

function tag_write_now(s: stage_t): boolean;
begin
  return s.valid & (s.kind = SCRUB | s.hit & s.kind != READ | s.allocate & s.kind != READ);
end;

function rank_write_now(s: stage_t): boolean;
begin
  return s.valid & (s.hit | s.allocate & s.kind != READ);
end;

function line_has_mshr(l: line_t): boolean;
begin
  return exists m: mshr_t do mshr[m].busy & mshr[m].line = l end;
end;

function mshr_available(): boolean;
var free: 0..MSHRS;
begin
  free := 0;
  for m: mshr_t do
    if !mshr[m].busy then
      free := free + 1;
    end;
  end;
  if l1.valid & l1.kind = READ then
    return free >= 2;
  end;
  return free >= 1;
end;

function choose_victim(row: rank_row_t): way_t;
var best: way_t;
    found: boolean;
begin
  found := false;
  for w: way_t do
    if !tags[w].valid & (!found | row[w] < row[best]) then
      best := w;
      found := true;
    end;
  end;
  if !found then
    for w: way_t do
      if row[w] = 0 then
        best := w;
      end;
    end;
  end;
  return best;
end;

-- rank update of the operation in L2, from its registered L1 row

function updated_ranks(s: stage_t): rank_row_t;
var row: rank_row_t;
    victim: way_t;
    v: rank_t;
    insert: rank_t;
    promoted: rank_t;
begin
  row := s.ranks;
  if s.hit then
    promoted := row[s.way];
    if promoted < WAYS - 1 then
      for w: way_t do
        if row[w] = promoted + 1 then
          row[w] := promoted;
        end;
      end;
      row[s.way] := promoted + 1;
    end;
  else
    victim := choose_victim(row);
    v := row[victim];
    insert := quota - 1;
    for w: way_t do
      if w != victim then
        if v < insert & row[w] > v & row[w] <= insert then
          row[w] := row[w] - 1;
        elsif v > insert & row[w] >= insert & row[w] < v then
          row[w] := row[w] + 1;
        end;
      end;
    end;
    row[victim] := insert;
  end;
  assert is_permutation(row) "rank row written is not a permutation";
  return row;
end;

-- reset

ruleset q: quota_t do
  startstate "reset"
  begin
    quota := q;
    for w: way_t do
      tags[w].valid := false;
      undefine tags[w].line;
      undefine tags[w].dirty;
      ranks[w] := w;
      undefine data[w];
    end;
    for m: mshr_t do
      mshr[m].busy := false;
      undefine mshr[m].line;
      undefine mshr[m].count;
      undefine mshr[m].expect;
    end;
    rank_write_valid := false;
    undefine rank_write;
    corrected_valid := false;
    fault := NO_FAULT;
    fault_used := false;
    undefine requests;
    request_count := 0;
    undefine fills;
    fill_count := 0;
    clear_stage(l1);
    clear_stage(l2);
    clear_stage(l3);
    clear_stage(r);
    for l: line_t do
      memory[l] := false;
      latest[l] := false;
    end;
    sent := 0;
    finished := false;
  end;
end;

-- cores and memory side

procedure push_request(kind: kind_t; l: line_t; value: boolean);
begin
  sent := sent + 1;
  requests[request_count].kind := kind;
  requests[request_count].line := l;
  requests[request_count].value := value;
  requests[request_count].waiting := false;
  requests[request_count].tag_cancels := 0;
  request_count := request_count + 1;
end;

-- every write changes the line's value, so a read that misses the latest write sees the old one

ruleset l: line_t do
  rule "core sends read"
    request_count < QUEUE_DEPTH & sent < OPERATIONS
  ==>
  begin
    push_request(READ, l, latest[l]);
  end;

  rule "core sends full writeback"
    request_count < QUEUE_DEPTH & sent < OPERATIONS
  ==>
  begin
    latest[l] := !latest[l];
    push_request(WB_FULL, l, latest[l]);
  end;

  rule "core sends partial writeback"
    request_count < QUEUE_DEPTH & sent < OPERATIONS
  ==>
  begin
    latest[l] := !latest[l];
    push_request(WB_PART, l, latest[l]);
  end;
end;

-- the run ends idle; the flag keeps that final state from reading as a deadlock

rule "cores finished"
  sent = OPERATIONS & request_count = 0 & fill_count = 0 & !l1.valid & !l2.valid & !l3.valid & !r.valid
==>
begin
  finished := !finished;
end;

rule "memory returns fill"
  exists i: 0..MSHRS - 1 do i < fill_count & !fills[i].arrived end
==>
var done: boolean;
begin
  done := false;
  for i: 0..MSHRS - 1 do
    if !done & i < fill_count & !fills[i].arrived then
      fills[i].arrived := true;
      done := true;
    end;
  end;
end;

rule "tag bit flips"
  !fault_used
==>
begin
  fault := TRANSIENT;
  fault_used := true;
end;

rule "tag bit sticks"
  !fault_used
==>
begin
  fault := STUCK;
  fault_used := true;
end;

-- one clock cycle

rule "clock"
  true
==>
var
  next1: stage_t;
  next2: stage_t;
  next3: stage_t;
  nextr: stage_t;
  bypass_row: rank_row_t;
  row: rank_row_t;
  held: boolean;
  index: 0..1;
  cancel: boolean;
  tag_error: boolean;
  hit: boolean;
  hit_way: way_t;
  match: boolean;
  matched: mshr_t;
  done: boolean;
begin
  clear_stage(next1);
  clear_stage(next2);
  clear_stage(next3);
  clear_stage(nextr);
  cancel := false;

  if rank_write_now(l2) then
    bypass_row := updated_ranks(l2);
  end;

  -- L0: fills first, same-set hold, MSHR reservation
  held := SAME_SET_HOLD & (writes_tags(l1) | writes_tags(l2));
  if !held then
    index := 0;
    if l1.valid & l1.kind = FILL then
      index := 1;
    end;
    if index < fill_count & fills[index].arrived then
      next1.valid := true;
      next1.kind := FILL;
      next1.line := fills[index].line;
      next1.value := fills[index].value;
      next1.mshr := fills[index].mshr;
    else
      index := 0;
      if l1.valid & l1.kind != FILL then
        index := 1;
      end;
      if index < request_count then
        if (!requests[index].waiting | !line_has_mshr(requests[index].line)) & (requests[index].kind != READ | mshr_available()) then
          next1.valid := true;
          next1.kind := requests[index].kind;
          next1.line := requests[index].line;
          next1.value := requests[index].value;
        end;
      end;
    end;
    if next1.valid then
      next1.tag_collided := tag_write_now(l2);
    end;
  end;

  -- L1: tag read or corrected row, rank bypasses, compare, MSHR match
  if l1.valid then
    tag_error := false;
    if !(CORRECTED_ROW_REGISTER & corrected_valid) then
      if l1.tag_collided then
        error "tag read collided with a tag write";
      end;
      tag_error := fault != NO_FAULT;
    end;

    if rank_write_now(l2) then
      row := bypass_row;
    elsif rank_write_valid then
      if !SECOND_RANK_BYPASS then
        error "rank read collided with a rank write";
      end;
      row := rank_write;
    else
      row := ranks;
    end;

    hit := false;
    for w: way_t do
      if tags[w].valid & tags[w].line = l1.line then
        hit := true;
        hit_way := w;
      end;
    end;
    match := false;
    for m: mshr_t do
      if mshr[m].busy & mshr[m].line = l1.line then
        match := true;
        matched := m;
      end;
    end;

    next2.valid := true;
    next2.kind := l1.kind;
    next2.line := l1.line;
    next2.value := l1.value;
    next2.hit := false;
    next2.allocate := false;
    next2.forward := false;
    next2.ranks := row;

    if tag_error then
      cancel := true;
      clear_stage(next2);
      next2.valid := true;
      next2.kind := SCRUB;
      next2.hit := false;
      next2.allocate := false;
      next2.forward := false;
      if CORRECTED_ROW_REGISTER then
        corrected_valid := true;
      end;
      if l1.kind = FILL then
        if fills[0].tag_cancels = 1 then
          error "fill cancelled twice for a tag error";
        end;
        fills[0].tag_cancels := 1;
      else
        if requests[0].tag_cancels = 1 then
          error "request cancelled twice for a tag error";
        end;
        requests[0].tag_cancels := 1;
      end;
    elsif l1.kind = FILL then
      if !mshr[l1.mshr].busy | mshr[l1.mshr].line != l1.line then
        error "fill for an idle MSHR";
      end;
      if hit then
        error "fill for a line already present";
      end;
      next2.mshr := l1.mshr;
      next2.allocate := true;
      next2.count := mshr[l1.mshr].count;
      next2.expect := mshr[l1.mshr].expect;
    elsif match & (l1.kind != READ | mshr[matched].count = TARGETS) then
      cancel := true;
      clear_stage(next2);
      requests[0].waiting := true;
    elsif l1.kind = READ then
      if hit then
        if match then
          error "hit on a line with an open MSHR";
        end;
        next2.hit := true;
        next2.way := hit_way;
      elsif match then
        mshr[matched].expect[mshr[matched].count] := l1.value;
        mshr[matched].count := mshr[matched].count + 1;
      else
        done := false;
        for m: mshr_t do
          if !done & !mshr[m].busy then
            done := true;
            mshr[m].busy := true;
            mshr[m].line := l1.line;
            mshr[m].count := 1;
            undefine mshr[m].expect;
            mshr[m].expect[0] := l1.value;
            next2.allocate := true;
            next2.mshr := m;
          end;
        end;
        if !done then
          error "read miss without its reserved MSHR";
        end;
      end;
    else
      if hit then
        next2.hit := true;
        next2.way := hit_way;
      elsif l1.kind = WB_FULL then
        next2.allocate := true;
      else
        next2.forward := true;
      end;
    end;

    if cancel then
      clear_stage(next1);
    elsif l1.kind = FILL then
      for i: 0..MSHRS - 1 do
        if i + 1 < MSHRS then
          fills[i] := fills[i + 1];
        end;
      end;
      undefine fills[MSHRS - 1];
      fill_count := fill_count - 1;
    else
      for i: 0..QUEUE_DEPTH - 1 do
        if i + 1 < QUEUE_DEPTH then
          requests[i] := requests[i + 1];
        end;
      end;
      undefine requests[QUEUE_DEPTH - 1];
      request_count := request_count - 1;
    end;
  end;

  -- L2: rank write, victim choice, tag row write, MSHR retire
  if rank_write_now(l2) then
    ranks := bypass_row;
    rank_write := bypass_row;
    rank_write_valid := true;
  else
    rank_write_valid := false;
    undefine rank_write;
  end;

  if l2.valid then
    next3 := l2;
    undefine next3.ranks;
    if l2.allocate & l2.kind != READ then
      next3.way := choose_victim(l2.ranks);
      if tags[next3.way].valid & tags[next3.way].line = l2.line then
        error "line installed twice";
      end;
      next3.victim_dirty := tags[next3.way].valid & tags[next3.way].dirty;
      if next3.victim_dirty then
        next3.victim_line := tags[next3.way].line;
      end;
      tags[next3.way].valid := true;
      tags[next3.way].line := l2.line;
      tags[next3.way].dirty := l2.kind = WB_FULL;
    elsif l2.hit & l2.kind != READ then
      tags[l2.way].dirty := true;
    end;
    if l2.kind = FILL then
      mshr[l2.mshr].busy := false;
      undefine mshr[l2.mshr].line;
      undefine mshr[l2.mshr].count;
      undefine mshr[l2.mshr].expect;
    end;
    if tag_write_now(l2) & fault = TRANSIENT then
      fault := NO_FAULT;
    end;
    if l2.kind = SCRUB then
      clear_stage(next3);
    end;
  end;

  -- L3: data array
  if l3.valid then
    nextr := l3;
    if l3.hit & l3.kind = READ then
      nextr.data := data[l3.way];
    elsif l3.hit then
      data[l3.way] := l3.value;
    elsif l3.allocate & l3.kind != READ then
      if l3.victim_dirty then
        nextr.victim_value := data[l3.way];
      end;
      data[l3.way] := l3.value;
    end;
  end;

  -- R: response, then miss channel in operation order
  if r.valid then
    if r.kind = READ & r.hit then
      if r.data != r.value then
        error "read returned stale data";
      end;
    elsif r.kind = READ & r.allocate then
      if fill_count = MSHRS then
        error "more fills than MSHRs";
      end;
      fills[fill_count].mshr := r.mshr;
      fills[fill_count].line := r.line;
      fills[fill_count].value := memory[r.line];
      fills[fill_count].arrived := false;
      fills[fill_count].tag_cancels := 0;
      fill_count := fill_count + 1;
    elsif r.forward then
      memory[r.line] := r.value;
    elsif r.allocate then
      if r.victim_dirty then
        memory[r.victim_line] := r.victim_value;
      end;
      if r.kind = FILL then
        for t: target_t do
          if t < r.count & r.expect[t] != r.value then
            error "fill returned stale data to a target";
          end;
        end;
      end;
    end;
  end;

  l1 := next1;
  l2 := next2;
  l3 := next3;
  r := nextr;
end;

-- tables

invariant "rank row is a permutation"
  is_permutation(ranks);

invariant "a line is held in one way"
  forall a: way_t do forall b: way_t do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].line != tags[b].line
  end end;

invariant "one MSHR per line"
  forall m: mshr_t do forall n: mshr_t do
    (m != n & mshr[m].busy & mshr[n].busy) -> mshr[m].line != mshr[n].line
  end end;

invariant "no line present while its MSHR is open"
  forall m: mshr_t do forall w: way_t do
    (mshr[m].busy & tags[w].valid) -> tags[w].line != mshr[m].line
  end end;

liveness "every operation leaves its queue"
  request_count = 0 & fill_count = 0;
