-- broken copy of model/pipeline.m: no rank bypass from the write register
-- expect: rank row updated from a stale read

const
  WAYS: 3;
  MSHRS: 2;
  TARGETS: 2;
  CLASS0_DEPTH: 3;
  RSP_SLOTS: 3;
  MISS_SLOTS: 2;
  OPERATIONS: 4;

  CORRECTED_ROW_REGISTER: true;
  SECOND_RANK_BYPASS: false;
  SAME_SET_HOLD: true;

type
  line_t: scalarset(4);
  way_t: scalarset(WAYS);
  mshr_t: scalarset(MSHRS);
  rank_t: 0..WAYS - 1;
  quota_t: 1..WAYS;
  target_t: 0..TARGETS - 1;
  count_t: 0..TARGETS;
  rank_row_t: array [way_t] of rank_t;
  way_set_t: array [way_t] of boolean;

  kind_t: enum { READ, WB_FULL, WB_PART, CONFIG, FILL };
  outcome_t: enum { JOIN, READ_HIT, READ_ALLOCATE, WB_HIT, WB_ALLOCATE, WB_FORWARD, FILL_GO, CONFIG_DONE, CORRECTION };
  fault_t: enum { NO_FAULT, TRANSIENT, STUCK };
  miss_kind_t: enum { MISS_READ, MISS_WRITEBACK, MISS_WRITE_PARTIAL };

  -- word 0 is written by every writeback, word 1 by full ones only
  data_t: record
    low: boolean;
    high: boolean;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;

  tag_row_t: array [way_t] of entry_t;

  tag_register_t: record
    valid: boolean;
    row: tag_row_t;
  end;

  rank_register_t: record
    valid: boolean;
    row: rank_row_t;
  end;

  -- a read carries its expected data, a writeback its write data and expected quota, a configuration write its quota
  request_t: record
    kind: kind_t;
    line: line_t;
    data: data_t;
    quota: quota_t;
    tag_cancels: 0..1;
    waits: 0..1;
  end;

  fill_t: record
    mshr: mshr_t;
    line: line_t;
    data: data_t;
    arrived: boolean;
    tag_cancels: 0..1;
  end;

  mshr_entry_t: record
    busy: boolean;
    line: line_t;
    count: count_t;
    expect: array [target_t] of data_t;
  end;

  l1_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    mshr: mshr_t;
    corrected_use: boolean;
    tag_blocked: boolean;
    rank_dropped: boolean;
  end;

  l2_t: record
    valid: boolean;
    ranked: boolean;
    kind: kind_t;
    line: line_t;
    hit: boolean;
    way: way_t;
    correctable: boolean;
    match: boolean;
    index: mshr_t;
    fill_ok: boolean;
    row: tag_row_t;
    candidate: way_set_t;
    ranks: rank_row_t;
  end;

  l3_t: record
    valid: boolean;
    outcome: outcome_t;
    full: boolean;
    line: line_t;
    way: way_t;
    mshr: mshr_t;
    expect: data_t;
  end;

  victim_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
    dirty: boolean;
  end;

  l4_t: record
    write: boolean;
    victim: boolean;
    forward: boolean;
    way: way_t;
    miss_index: 0..MISS_SLOTS - 1;
  end;

  l5_t: record
    victim: boolean;
    forward: boolean;
    miss_index: 0..MISS_SLOTS - 1;
  end;

  push_t: record
    valid: boolean;
    count: count_t;
    from_line: boolean;
    from_fill: boolean;
    expect: array [target_t] of data_t;
  end;

  miss_entry_t: record
    kind: miss_kind_t;
    line: line_t;
    mshr: mshr_t;
    data: data_t;
    complete: boolean;
  end;

var
  quota: quota_t;

  -- macros and MSHRs
  tags: tag_row_t;
  ranks: rank_row_t;
  data: array [way_t] of data_t;
  mshr: array [mshr_t] of mshr_entry_t;
  fault: fault_t;

  -- registers beside the tag and rank macros
  tag_write: tag_register_t;
  corrected: tag_register_t;
  rank_write: rank_register_t;
  rank_last: rank_register_t;
  victim: victim_t;

  -- registers beside the data macros
  macro_out: data_t;
  line_load: boolean;
  line_register: data_t;
  write_data: data_t;
  write_line: data_t;
  write_word: data_t;

  -- class queues, with the head and the issue position
  requests: array [0..CLASS0_DEPTH - 1] of request_t;
  request_count: 0..CLASS0_DEPTH;
  request_issued: 0..CLASS0_DEPTH;
  fills: array [0..MSHRS - 1] of fill_t;
  fill_count: 0..MSHRS;
  fill_issued: 0..MSHRS;

  -- pipeline registers
  l1: l1_t;
  l2: l2_t;
  l3: l3_t;
  l4: l4_t;
  l5: l5_t;
  push: push_t;
  wait_valid: boolean;
  wait_index: mshr_t;

  -- reservation counters and their delayed returns
  rsp_available: 0..RSP_SLOTS;
  miss_available: 0..MISS_SLOTS;
  mshr_available: 0..MSHRS;
  rsp_give: 0..2 * TARGETS;
  miss_give: 0..3;
  mshr_give: 0..2;

  -- response and miss queues
  rsp_line: array [0..RSP_SLOTS - 1] of boolean;
  rsp_count: 0..RSP_SLOTS;
  rsp_second: boolean;
  rsp_freed: boolean;
  misses: array [0..MISS_SLOTS - 1] of miss_entry_t;
  miss_count: 0..MISS_SLOTS;
  miss_second: boolean;
  miss_freed: boolean;

  -- memory side and the latest values sent by the cores
  memory: array [line_t] of data_t;
  latest: array [line_t] of data_t;
  latest_quota: quota_t;
  sent: 0..OPERATIONS;
  finished: boolean;

-- kinds

function is_writeback(k: kind_t): boolean;
begin
  return k = WB_FULL | k = WB_PART;
end;

function is_writer(k: kind_t): boolean;
begin
  return k = WB_FULL | k = WB_PART | k = FILL;
end;

function uses_tags(k: kind_t): boolean;
begin
  return k != CONFIG;
end;

function is_permutation(row: rank_row_t): boolean;
begin
  return forall a: way_t do forall b: way_t do a != b -> row[a] != row[b] end end;
end;

function rows_equal(a: tag_row_t; b: tag_row_t): boolean;
begin
  return forall w: way_t do
    a[w].valid = b[w].valid & (a[w].valid -> (a[w].line = b[w].line & a[w].dirty = b[w].dirty))
  end;
end;

function data_equal(a: data_t; b: data_t): boolean;
begin
  return a.low = b.low & a.high = b.high;
end;

procedure clear_l1(var s: l1_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_l2(var s: l2_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_l3(var s: l3_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_l4(var s: l4_t);
begin
  undefine s;
  s.write := false;
  s.victim := false;
  s.forward := false;
end;

procedure clear_l5(var s: l5_t);
begin
  undefine s;
  s.victim := false;
  s.forward := false;
end;

procedure clear_push(var s: push_t);
begin
  undefine s;
  s.valid := false;
end;

-- rank update of the L2 operation, as the rank unit forms it from its L2 row

function promoted_row(s: l2_t; promote: boolean): rank_row_t;
var row: rank_row_t;
    hit_rank: rank_t;
begin
  row := s.ranks;
  if promote then
    hit_rank := s.ranks[s.way];
    if hit_rank < WAYS - 1 then
      for w: way_t do
        if s.ranks[w] = hit_rank + 1 then
          row[w] := s.ranks[w] - 1;
        elsif w = s.way then
          row[w] := s.ranks[w] + 1;
        end;
      end;
    end;
  end;
  return row;
end;

function candidate_below(s: l2_t; w: way_t): boolean;
begin
  return exists u: way_t do s.candidate[u] & s.ranks[u] < s.ranks[w] end;
end;

function victim_way(s: l2_t): way_t;
var found: boolean;
    choice: way_t;
begin
  found := false;
  for w: way_t do
    if s.candidate[w] & !candidate_below(s, w) then
      if found then
        error "two victims in one row";
      end;
      found := true;
      choice := w;
    end;
  end;
  if !found then
    error "no victim in the row";
  end;
  return choice;
end;

function inserted_row(s: l2_t; q: quota_t): rank_row_t;
var row: rank_row_t;
    insert: rank_t;
    below: boolean;
    above: boolean;
    v: way_t;
begin
  row := s.ranks;
  insert := q - 1;
  v := victim_way(s);
  below := exists u: way_t do s.candidate[u] & s.ranks[u] < insert end;
  above := !(exists u: way_t do s.candidate[u] & s.ranks[u] <= insert end);
  for w: way_t do
    if w = v then
      row[w] := insert;
    elsif below & candidate_below(s, w) & s.ranks[w] <= insert then
      row[w] := s.ranks[w] - 1;
    elsif above & !candidate_below(s, w) & s.ranks[w] >= insert then
      row[w] := s.ranks[w] + 1;
    end;
  end;
  return row;
end;

function idle(): boolean;
begin
  return request_count = 0 & fill_count = 0 & !l1.valid & !l2.valid & !l3.valid & !l4.write & !l4.victim
    & !l4.forward & !l5.victim & !l5.forward & !push.valid & rsp_count = 0 & !rsp_second & !rsp_freed
    & miss_count = 0 & !miss_second & !miss_freed & rsp_give = 0 & miss_give = 0 & mshr_give = 0;
end;

-- reset, with two lines in the set (the dirty one at rank 0), its top way free and the tag fault present from the
-- start

ruleset q: quota_t; f: fault_t do
  startstate "reset"
  var r: 0..WAYS;
      placed: boolean;
  begin
    quota := q;
    fault := f;
    for l: line_t do
      memory[l].low := false;
      memory[l].high := false;
      latest[l].low := false;
      latest[l].high := false;
    end;
    r := 0;
    for w: way_t do
      ranks[w] := r;
      r := r + 1;
      tags[w].valid := false;
      undefine tags[w].line;
      undefine tags[w].dirty;
      undefine data[w];
    end;
    r := 0;
    for l: line_t do
      placed := false;
      for w: way_t do
        if !placed & r < WAYS - 1 & ranks[w] = r then
          placed := true;
          tags[w].valid := true;
          tags[w].line := l;
          tags[w].dirty := r = 0;
          if r = 0 then
            latest[l].low := true;
            latest[l].high := true;
          end;
          data[w] := latest[l];
          r := r + 1;
        end;
      end;
    end;
    for m: mshr_t do
      mshr[m].busy := false;
      undefine mshr[m].line;
      undefine mshr[m].count;
      undefine mshr[m].expect;
    end;

    undefine tag_write;
    tag_write.valid := false;
    undefine corrected;
    corrected.valid := false;
    undefine rank_write;
    rank_write.valid := false;
    undefine rank_last;
    rank_last.valid := false;
    undefine victim;
    victim.valid := false;

    undefine macro_out;
    line_load := false;
    undefine line_register;
    undefine write_data;
    undefine write_line;
    undefine write_word;

    undefine requests;
    request_count := 0;
    request_issued := 0;
    undefine fills;
    fill_count := 0;
    fill_issued := 0;

    clear_l1(l1);
    clear_l2(l2);
    clear_l3(l3);
    clear_l4(l4);
    clear_l5(l5);
    clear_push(push);
    wait_valid := false;
    undefine wait_index;

    rsp_available := RSP_SLOTS;
    miss_available := MISS_SLOTS;
    mshr_available := MSHRS;
    rsp_give := 0;
    miss_give := 0;
    mshr_give := 0;

    undefine rsp_line;
    rsp_count := 0;
    rsp_second := false;
    rsp_freed := false;
    undefine misses;
    miss_count := 0;
    miss_second := false;
    miss_freed := false;

    latest_quota := q;
    sent := 0;
    finished := false;
  end;
end;

-- cores

procedure push_request(kind: kind_t; l: line_t);
begin
  sent := sent + 1;
  requests[request_count].kind := kind;
  requests[request_count].line := l;
  requests[request_count].tag_cancels := 0;
  requests[request_count].waits := 0;
  if kind = READ then
    requests[request_count].data := latest[l];
  elsif kind = WB_FULL then
    latest[l].low := !latest[l].low;
    latest[l].high := !latest[l].high;
    requests[request_count].data := latest[l];
    requests[request_count].quota := latest_quota;
  else
    latest[l].low := !latest[l].low;
    requests[request_count].data.low := latest[l].low;
  end;
  request_count := request_count + 1;
end;

ruleset l: line_t do
  rule "core sends read"
    request_count < CLASS0_DEPTH & sent < OPERATIONS
  ==>
  begin
    push_request(READ, l);
  end;

  rule "core sends full writeback"
    request_count < CLASS0_DEPTH & sent < OPERATIONS
  ==>
  begin
    push_request(WB_FULL, l);
  end;

  rule "core sends partial writeback"
    request_count < CLASS0_DEPTH & sent < OPERATIONS
  ==>
  begin
    push_request(WB_PART, l);
  end;
end;

-- a configuration write moves the quota on by one, which is all that the pipeline can see of it

rule "core sends configuration write"
  request_count < CLASS0_DEPTH & sent < OPERATIONS
==>
begin
  sent := sent + 1;
  latest_quota := latest_quota % WAYS + 1;
  requests[request_count].kind := CONFIG;
  requests[request_count].quota := latest_quota;
  requests[request_count].tag_cancels := 0;
  requests[request_count].waits := 0;
  request_count := request_count + 1;
end;

-- the run ends idle, and the flag keeps that final state from reading as a deadlock

rule "cores finished"
  sent = OPERATIONS & idle()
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

-- one clock cycle, with every value read before the edge and written at it

rule "clock"
  true
==>
var
  -- L2 decision
  tag_error: boolean;
  match_full: boolean;
  conflict: boolean;
  cancel: boolean;
  pass: boolean;
  correction: boolean;
  outcome: outcome_t;
  promote: boolean;
  insert: boolean;
  tag_write_now: boolean;
  allocate: boolean;
  new_dirty: boolean;
  l2_read: boolean;
  l2_victim: way_t;
  next_tags: tag_row_t;
  next_ranks: rank_row_t;
  free_found: boolean;
  free_index: mshr_t;
  corrected_load: boolean;

  -- L1 lookup
  row: tag_row_t;
  rank_row: rank_row_t;
  row_error: boolean;
  hit: boolean;
  hit_way: way_t;
  match: boolean;
  match_index: mshr_t;
  any_invalid: boolean;
  l1_move: boolean;

  -- L0 issue
  fill_ready: boolean;
  request_ready: boolean;
  candidate: kind_t;
  l1_writer: boolean;
  l2_writer: boolean;
  l3_writer: boolean;
  same_set: boolean;
  data_port: boolean;
  config_ahead: boolean;
  fill_hazard: boolean;
  request_hazard: boolean;
  wait_block: boolean;
  go_fill: boolean;
  go_request: boolean;
  issue: boolean;

  -- L3
  victim_writeback: boolean;
  line_copy: boolean;

  -- queues and counters
  rsp_start: boolean;
  rsp_pop: boolean;
  miss_start: boolean;
  miss_pop: boolean;
  miss_push: boolean;
  miss_tail: 0..MISS_SLOTS;
  rsp_take: 0..TARGETS;
  rsp_return: 0..2 * TARGETS;
  miss_take: 0..1;
  miss_return: 0..3;
  miss_return_l3: 0..1;
  mshr_take: 0..1;
  mshr_return: 0..2;
  level: -8..16;
  access: 0..3;

  next1: l1_t;
  next2: l2_t;
  next3: l3_t;
  next4: l4_t;
  next5: l5_t;
  next_push: push_t;
  next_victim: victim_t;
  next_tag_write: tag_register_t;
  next_rank_write: rank_register_t;
  next_macro_out: data_t;
  next_line_register: data_t;
  next_write_data: data_t;
  next_write_line: data_t;
  next_write_word: data_t;
  head: request_t;
  fill_head: fill_t;
begin
  clear_l1(next1);
  clear_l2(next2);
  clear_l3(next3);
  clear_l4(next4);
  clear_l5(next5);
  clear_push(next_push);
  undefine next_victim;
  next_victim.valid := false;
  undefine next_tag_write;
  next_tag_write.valid := false;
  undefine next_rank_write;
  next_rank_write.valid := false;
  undefine next_macro_out;
  undefine next_line_register;
  undefine next_write_data;
  undefine next_write_line;
  undefine next_write_word;
  tag_write_now := false;
  l2_read := false;
  corrected_load := false;
  promote := false;
  insert := false;

  free_found := false;
  for m: mshr_t do
    if !free_found & !mshr[m].busy then
      free_found := true;
      free_index := m;
    end;
  end;

  -- L2: pass or cancel from the registered lookup
  tag_error := false;
  conflict := false;
  cancel := false;
  pass := false;
  correction := false;
  if l2.valid then
    tag_error := (l2.kind = READ | is_writeback(l2.kind) | l2.kind = FILL & l2.fill_ok) & l2.correctable;
    match_full := false;
    if l2.match then
      match_full := mshr[l2.index].count = TARGETS;
    end;
    conflict := l2.match & (is_writeback(l2.kind) | l2.kind = READ & match_full);
    cancel := tag_error | conflict;
    pass := !cancel;
    correction := tag_error;

    if correction then
      outcome := CORRECTION;
    elsif !pass then
      undefine outcome;
    elsif l2.kind = READ then
      if l2.match then
        outcome := JOIN;
      elsif l2.hit then
        outcome := READ_HIT;
      else
        outcome := READ_ALLOCATE;
      end;
    elsif is_writeback(l2.kind) then
      if l2.hit then
        outcome := WB_HIT;
      elsif l2.kind = WB_FULL then
        outcome := WB_ALLOCATE;
      else
        outcome := WB_FORWARD;
      end;
    elsif l2.kind = FILL then
      if !l2.fill_ok then
        error "fill for an idle MSHR";
      end;
      outcome := FILL_GO;
    else
      outcome := CONFIG_DONE;
    end;

    if pass then
      if l2.kind = FILL then
        fill_head := fills[0];
        if fill_head.line != l2.line | fill_head.mshr != l2.index then
          error "fill at L2 is not the head of class 1";
        end;
      else
        head := requests[0];
        if head.kind != l2.kind | (l2.kind != CONFIG & head.line != l2.line) then
          error "operation at L2 is not the head of class 0";
        end;
      end;
    end;

    promote := pass & (outcome = READ_HIT | outcome = WB_HIT);
    insert := pass & (outcome = WB_ALLOCATE | outcome = FILL_GO);
    tag_write_now := correction | pass & (outcome = WB_HIT | outcome = WB_ALLOCATE | outcome = FILL_GO);
    allocate := insert;
    new_dirty := pass & (outcome = WB_HIT | outcome = WB_ALLOCATE);
    l2_read := pass & (outcome = READ_HIT | outcome = WB_HIT & l2.kind = WB_PART);
  end;

  -- L1: tag row from the macro or the corrected row, rank row by bypass, compare, MSHR match
  if l1.valid then
    row_error := false;
    if l1.corrected_use then
      if !corrected.valid then
        error "corrected row used before it was written";
      end;
      row := corrected.row;
    else
      if l1.tag_blocked & uses_tags(l1.kind) then
        error "tag read collided with a tag write";
      end;
      row := tags;
      row_error := fault != NO_FAULT;
    end;

    -- a configuration packet uses neither row
    if l1.kind != CONFIG then
      if l2.valid & l2.ranked then
        rank_row := promoted_row(l2, promote);
      elsif rank_write.valid & SECOND_RANK_BYPASS then
        rank_row := rank_write.row;
      elsif rank_last.valid then
        rank_row := rank_last.row;
      else
        if l1.rank_dropped then
          error "rank read collided with a rank write";
        end;
        rank_row := ranks;
      end;

      hit := false;
      any_invalid := false;
      for w: way_t do
        if row[w].valid then
          if row[w].line = l1.line then
            hit := true;
            hit_way := w;
          end;
        else
          any_invalid := true;
        end;
      end;

      match := false;
      for m: mshr_t do
        if mshr[m].busy & mshr[m].line = l1.line then
          match := true;
          match_index := m;
        end;
      end;
      -- a read at L2 that may allocate stands in for the MSHR it writes at this edge
      if l2.valid & l2.kind = READ & !l2.hit & !l2.match & l2.line = l1.line then
        match := true;
        match_index := free_index;
      end;
    end;
  end;

  l1_move := l1.valid & !cancel;
  if l1_move then
    next2.valid := true;
    next2.kind := l1.kind;
    next2.correctable := row_error;
    next2.hit := false;
    next2.match := false;
    if l1.kind != CONFIG then
      next2.line := l1.line;
      next2.hit := hit;
      if hit then
        next2.way := hit_way;
      end;
      next2.match := match;
      if l1.kind = FILL then
        next2.index := l1.mshr;
        next2.fill_ok := false;
        if mshr[l1.mshr].busy then
          next2.fill_ok := mshr[l1.mshr].line = l1.line;
        end;
      elsif match then
        next2.index := match_index;
      end;
      next2.ranked := true;
      next2.ranks := rank_row;
      -- the row register keeps what a tag write or a victim choice needs
      if l1.kind != READ | row_error then
        next2.row := row;
      end;
      if l1.kind != READ then
        for w: way_t do
          next2.candidate[w] := !any_invalid | !row[w].valid;
        end;
      end;
    else
      next2.ranked := false;
    end;
    if insert & next2.ranked then
      error "operation on the set of an insert one stage behind it";
    end;
  end;

  -- L0: class arbitration, hazards and reservations
  fill_ready := false;
  if fill_issued < fill_count then
    fill_ready := fills[fill_issued].arrived;
  end;
  request_ready := request_issued < request_count;
  l1_writer := l1.valid & is_writer(l1.kind);
  l2_writer := l2.valid & (is_writer(l2.kind) | l2.correctable);
  l3_writer := l3.valid & (l3.outcome = WB_HIT | l3.outcome = WB_ALLOCATE | l3.outcome = FILL_GO
                          | l3.outcome = CORRECTION);
  same_set := SAME_SET_HOLD & (l1_writer | l2_writer | l3_writer);
  config_ahead := l1.valid & l1.kind = CONFIG | l2.valid & l2.kind = CONFIG;
  wait_block := false;
  if wait_valid then
    wait_block := mshr[wait_index].busy;
  end;

  -- a fill reads its victim at L3 and writes at L4, and takes the write data register
  fill_hazard := same_set | tag_write.valid | l1_writer;
  go_fill := fill_ready & !fill_hazard & rsp_available >= TARGETS & miss_available != 0;

  go_request := false;
  if request_ready then
    candidate := requests[request_issued].kind;
    data_port := (candidate = READ | is_writeback(candidate)) & (l1_writer | l2.valid & is_writer(l2.kind))
               | is_writeback(candidate) & l1_writer;
    request_hazard := uses_tags(candidate) & (same_set | tag_write.valid) | data_port
                    | is_writeback(candidate) & l1_writer
                    | (candidate = READ | is_writeback(candidate)) & config_ahead;
    go_request := !fill_ready & !request_hazard & !wait_block & rsp_available != 0
                & (candidate != READ | mshr_available != 0)
                & (candidate = CONFIG | miss_available != 0);
  end;
  issue := go_fill | go_request;
  corrected_load := CORRECTED_ROW_REGISTER & tag_write_now & (correction | corrected.valid);

  if issue & !cancel then
    next1.valid := true;
    if go_fill then
      next1.kind := FILL;
      next1.line := fills[fill_issued].line;
      next1.mshr := fills[fill_issued].mshr;
    else
      next1.kind := requests[request_issued].kind;
      if next1.kind != CONFIG then
        next1.line := requests[request_issued].line;
      end;
    end;
    -- the corrected row is chosen at L0, by a write of it at this edge or by its set
    next1.corrected_use := corrected_load | CORRECTED_ROW_REGISTER & corrected.valid;
    next1.tag_blocked := tag_write.valid;
    next1.rank_dropped := rank_write.valid;
  end;

  -- L2 effects: rows, victim, MSHR allocate or join, data read, write data, configuration
  if l2.valid then
    if tag_write_now then
      if tag_write.valid then
        if !rows_equal(l2.row, tag_write.row) then
          error "tag row written from a stale read";
        end;
      elsif !rows_equal(l2.row, tags) then
        error "tag row written from a stale read";
      end;
      next_tags := l2.row;
      if allocate then
        l2_victim := victim_way(l2);
        if l2.row[l2_victim].valid & l2.row[l2_victim].line = l2.line then
          error "line installed twice";
        end;
        for w: way_t do
          if l2.row[w].valid & l2.row[w].line = l2.line then
            error "line installed twice";
          end;
        end;
        next_victim.valid := true;
        next_victim.way := l2_victim;
        next_victim.dirty := l2.row[l2_victim].valid & l2.row[l2_victim].dirty;
        if next_victim.dirty then
          next_victim.line := l2.row[l2_victim].line;
        end;
        next_tags[l2_victim].valid := true;
        next_tags[l2_victim].line := l2.line;
        next_tags[l2_victim].dirty := new_dirty;
      elsif outcome = WB_HIT then
        next_tags[l2.way].dirty := true;
      end;
      next_tag_write.valid := true;
      next_tag_write.row := next_tags;
    end;

    if l2.ranked & (promote | insert) then
      if !is_permutation(ranks) then
        error "rank macro row is not a permutation";
      end;
      if !(forall w: way_t do l2.ranks[w] = (rank_write.valid ? rank_write.row[w] : ranks[w]) end) then
        error "rank row updated from a stale read";
      end;
      if insert then
        if l2.kind != FILL then
          if quota != head.quota then
            error "insert did not use the quota in force at its arrival";
          end;
        end;
        next_ranks := inserted_row(l2, quota);
      else
        next_ranks := promoted_row(l2, true);
      end;
      if !is_permutation(next_ranks) then
        error "rank row written is not a permutation";
      end;
      next_rank_write.valid := true;
      next_rank_write.row := next_ranks;
    end;

    if pass & outcome = READ_HIT then
      for m: mshr_t do
        if mshr[m].busy & mshr[m].line = l2.line then
          error "hit on a line with an open MSHR";
        end;
      end;
    end;

    if pass & (is_writeback(l2.kind) | l2.kind = FILL) then
      if l2.kind = FILL then
        next_write_data := fill_head.data;
      else
        next_write_data := head.data;
      end;
    end;
  end;

  -- L3: victim read, write line and word, MSHR retire, response and miss pushes
  victim_writeback := false;
  line_copy := false;
  if l3.valid then
    victim_writeback := (l3.outcome = WB_ALLOCATE | l3.outcome = FILL_GO) & victim.dirty;
    line_copy := l3.outcome = WB_HIT | l3.outcome = WB_ALLOCATE | l3.outcome = WB_FORWARD | l3.outcome = FILL_GO;
    if line_copy then
      next_write_line := write_data;
      if l3.outcome = WB_HIT & !l3.full then
        next_write_word.low := write_data.low;
        next_write_word.high := macro_out.high;
      else
        next_write_word := write_data;
      end;
    end;

    if l3.outcome = READ_HIT | l3.outcome = WB_HIT | l3.outcome = WB_ALLOCATE | l3.outcome = WB_FORWARD
     | l3.outcome = CONFIG_DONE | l3.outcome = FILL_GO then
      next_push.valid := true;
      next_push.from_line := l3.outcome = READ_HIT;
      next_push.from_fill := l3.outcome = FILL_GO;
      if l3.outcome = FILL_GO then
        next_push.count := mshr[l3.mshr].count;
        for t: target_t do
          if t < mshr[l3.mshr].count then
            next_push.expect[t] := mshr[l3.mshr].expect[t];
          end;
        end;
      else
        next_push.count := 1;
        if l3.outcome = READ_HIT then
          next_push.expect[0] := l3.expect;
        end;
      end;
    end;

    next4.write := l3.outcome = WB_HIT | l3.outcome = WB_ALLOCATE | l3.outcome = FILL_GO;
    next4.victim := victim_writeback;
    next4.forward := l3.outcome = WB_FORWARD;
    if next4.write then
      if l3.outcome = WB_HIT then
        next4.way := l3.way;
      else
        next4.way := victim.way;
      end;
    end;
  end;

  -- data array, one access a cycle
  access := 0;
  if l2_read then
    access := access + 1;
    next_macro_out := data[l2.way];
  end;
  if victim_writeback then
    access := access + 1;
    next_macro_out := data[victim.way];
  end;
  if l4.write then
    access := access + 1;
  end;
  if access > 1 then
    error "data array accessed twice in one cycle";
  end;
  if line_load then
    next_line_register := macro_out;
  end;
  -- the write line register holds for a forwarded write's L5
  if l4.forward & !line_copy then
    next_write_line := write_line;
  end;

  -- response queue, with the receiver's credits in hand: a line leaves in two cycles, and a push into the empty
  -- queue sends its first beat in the same cycle
  if rsp_second then
    rsp_pop := true;
    rsp_start := false;
  elsif rsp_count = 0 then
    rsp_start := push.valid;
    rsp_pop := push.valid & !(push.from_line | push.from_fill);
  else
    rsp_start := true;
    rsp_pop := !rsp_line[0];
  end;
  if push.valid then
    if push.from_line then
      if !data_equal(line_register, push.expect[0]) then
        error "read returned stale data";
      end;
    elsif push.from_fill then
      for t: target_t do
        if t < push.count & !data_equal(write_line, push.expect[t]) then
          error "fill returned stale data to a target";
        end;
      end;
    end;
    if rsp_count + push.count > RSP_SLOTS then
      error "response queue overflow";
    end;
  end;

  -- miss queue: send of the head, push at L3, data of a victim or forwarded write at L5
  if miss_second then
    miss_pop := true;
    miss_start := false;
  else
    miss_start := miss_count > 0 & misses[0].complete;
    miss_pop := miss_start & misses[0].kind = MISS_READ;
  end;
  miss_push := l3.valid & (l3.outcome = READ_ALLOCATE | l3.outcome = WB_FORWARD) | victim_writeback;
  if miss_push & miss_count = MISS_SLOTS then
    error "miss queue overflow";
  end;

  -- reservations, with the returns decided at L2 counted a cycle later
  rsp_take := 0;
  miss_take := 0;
  mshr_take := 0;
  if issue & !cancel then
    if go_fill then
      rsp_take := TARGETS;
      miss_take := 1;
    else
      rsp_take := 1;
      if candidate = READ then
        mshr_take := 1;
      end;
      if candidate != CONFIG then
        miss_take := 1;
      end;
    end;
  end;
  rsp_return := 0;
  miss_return := 0;
  mshr_return := 0;
  if cancel then
    rsp_return := (l2.kind = FILL ? TARGETS : 1);
    miss_return := 1;
    if l2.kind = READ then
      mshr_return := 1;
    end;
    if l1.valid then
      rsp_return := rsp_return + (l1.kind = FILL ? TARGETS : 1);
      if l1.kind != CONFIG then
        miss_return := miss_return + 1;
      end;
      if l1.kind = READ then
        mshr_return := mshr_return + 1;
      end;
    end;
  elsif pass then
    if l2.kind = FILL then
      rsp_return := TARGETS - mshr[l2.index].count;
    elsif outcome = JOIN | outcome = READ_ALLOCATE then
      rsp_return := 1;
    end;
    if outcome = READ_HIT | outcome = JOIN | outcome = WB_HIT then
      miss_return := 1;
    end;
    if outcome = READ_HIT | outcome = JOIN then
      mshr_return := 1;
    end;
  end;
  miss_return_l3 := 0;
  if l3.valid & (l3.outcome = WB_ALLOCATE | l3.outcome = FILL_GO) & !victim.dirty then
    miss_return_l3 := 1;
  end;

  if issue & !cancel & go_fill & rsp_available < TARGETS then
    error "fill issued without its response slots";
  end;
  if issue & !cancel & go_request & rsp_available = 0 then
    error "response slot underflow";
  end;
  if miss_take = 1 & miss_available = 0 then
    error "miss queue reservation underflow";
  end;
  if mshr_take = 1 & mshr_available = 0 then
    error "MSHR reservation underflow";
  end;

  -- writes at the edge

  -- counters
  level := rsp_available - rsp_take + rsp_give + (rsp_freed ? 1 : 0);
  if level < 0 | level > RSP_SLOTS then
    error "response reservations out of range";
  end;
  rsp_available := level;
  level := miss_available - miss_take + miss_give + miss_return_l3 + (miss_freed ? 1 : 0);
  if level < 0 | level > MISS_SLOTS then
    error "miss queue reservations out of range";
  end;
  miss_available := level;
  level := mshr_available - mshr_take + mshr_give + ((l3.valid & l3.outcome = FILL_GO) ? 1 : 0);
  if level < 0 | level > MSHRS then
    error "MSHR reservations out of range";
  end;
  mshr_available := level;
  rsp_give := rsp_return;
  miss_give := miss_return;
  mshr_give := mshr_return;

  -- response queue
  rsp_second := rsp_start & !rsp_pop;
  if push.valid then
    for t: target_t do
      if t < push.count then
        rsp_line[rsp_count + t] := push.from_line | push.from_fill;
      end;
    end;
    rsp_count := rsp_count + push.count;
  end;
  if rsp_pop then
    for i: 0..RSP_SLOTS - 1 do
      if i + 1 < rsp_count then
        rsp_line[i] := rsp_line[i + 1];
      end;
    end;
    undefine rsp_line[rsp_count - 1];
    rsp_count := rsp_count - 1;
  end;
  rsp_freed := rsp_pop;

  -- miss queue: the head leaves for the memory side
  if miss_pop then
    if misses[0].kind = MISS_READ then
      if fill_count = MSHRS then
        error "more fills than MSHRs";
      end;
      fills[fill_count].mshr := misses[0].mshr;
      fills[fill_count].line := misses[0].line;
      fills[fill_count].data := memory[misses[0].line];
      fills[fill_count].arrived := false;
      fills[fill_count].tag_cancels := 0;
      fill_count := fill_count + 1;
    elsif misses[0].kind = MISS_WRITEBACK then
      memory[misses[0].line] := misses[0].data;
    else
      memory[misses[0].line].low := misses[0].data.low;
    end;
    for i: 0..MISS_SLOTS - 1 do
      if i + 1 < MISS_SLOTS then
        misses[i] := misses[i + 1];
      end;
    end;
    undefine misses[MISS_SLOTS - 1];
    miss_count := miss_count - 1;
  end;
  miss_freed := miss_pop;
  miss_second := miss_start & !miss_pop;

  -- L5 completes its entry, which moved up if the head left
  if l5.victim | l5.forward then
    level := l5.miss_index - (miss_pop ? 1 : 0);
    if level < 0 | level >= miss_count | misses[level].complete then
      error "miss queue entry completed out of place";
    end;
    if l5.victim then
      misses[level].data := line_register;
    else
      misses[level].data.low := write_line.low;
    end;
    misses[level].complete := true;
  end;

  miss_tail := miss_count;
  if miss_push then
    if l3.outcome = READ_ALLOCATE then
      misses[miss_tail].kind := MISS_READ;
      misses[miss_tail].line := l3.line;
      misses[miss_tail].mshr := l3.mshr;
      misses[miss_tail].complete := true;
    elsif l3.outcome = WB_FORWARD then
      misses[miss_tail].kind := MISS_WRITE_PARTIAL;
      misses[miss_tail].line := l3.line;
      misses[miss_tail].complete := false;
    else
      misses[miss_tail].kind := MISS_WRITEBACK;
      misses[miss_tail].line := victim.line;
      misses[miss_tail].complete := false;
    end;
    miss_count := miss_count + 1;
  end;
  if l4.victim | l4.forward then
    next5.victim := l4.victim;
    next5.forward := l4.forward;
    next5.miss_index := l4.miss_index - (miss_pop ? 1 : 0);
  end;
  if victim_writeback | l3.valid & l3.outcome = WB_FORWARD then
    next4.miss_index := miss_tail;
  end;

  -- data macro write at L4
  if l4.write then
    data[l4.way] := write_word;
  end;

  -- MSHR allocate or join at L2, retire at L3
  if l3.valid & l3.outcome = FILL_GO then
    mshr[l3.mshr].busy := false;
    undefine mshr[l3.mshr].line;
    undefine mshr[l3.mshr].count;
    undefine mshr[l3.mshr].expect;
  end;
  if pass & outcome = READ_ALLOCATE then
    if !free_found then
      error "MSHR allocated with none free";
    end;
    for m: mshr_t do
      if mshr[m].busy & mshr[m].line = l2.line then
        error "MSHR allocated for a line that has one";
      end;
    end;
    mshr[free_index].busy := true;
    mshr[free_index].line := l2.line;
    mshr[free_index].count := 1;
    undefine mshr[free_index].expect;
    mshr[free_index].expect[0] := head.data;
  elsif pass & outcome = JOIN then
    if l3.valid & l3.outcome = FILL_GO & l3.mshr = l2.index then
      error "MSHR joined while it retires";
    end;
    if mshr[l2.index].count = TARGETS then
      error "MSHR joined beyond its targets";
    end;
    mshr[l2.index].expect[mshr[l2.index].count] := head.data;
    mshr[l2.index].count := mshr[l2.index].count + 1;
  end;

  -- queue heads wait for the MSHR they could not join, once at most
  if l2.valid & conflict then
    if requests[0].waits = 1 then
      error "request cancelled twice on an MSHR";
    end;
    requests[0].waits := 1;
    wait_valid := true;
    wait_index := l2.index;
  elsif !wait_block then
    wait_valid := false;
    undefine wait_index;
  end;

  -- at most one tag-error cancel per operation
  if correction then
    if l2.kind = FILL then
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
  end;

  -- class queues: pop at L2, issue position back to the head on a cancel
  if pass then
    if l2.kind = FILL then
      for i: 0..MSHRS - 1 do
        if i + 1 < MSHRS then
          fills[i] := fills[i + 1];
        end;
      end;
      undefine fills[MSHRS - 1];
      fill_count := fill_count - 1;
      fill_issued := fill_issued - 1;
    else
      for i: 0..CLASS0_DEPTH - 1 do
        if i + 1 < CLASS0_DEPTH then
          requests[i] := requests[i + 1];
        end;
      end;
      undefine requests[CLASS0_DEPTH - 1];
      request_count := request_count - 1;
      request_issued := request_issued - 1;
    end;
  end;
  if cancel then
    fill_issued := 0;
    request_issued := 0;
  elsif go_fill then
    fill_issued := fill_issued + 1;
  elsif go_request then
    request_issued := request_issued + 1;
  end;

  -- configuration register
  if pass & outcome = CONFIG_DONE then
    quota := head.quota;
  end;

  -- tag macro and its registers
  if tag_write.valid then
    tags := tag_write.row;
    if fault = TRANSIENT then
      fault := NO_FAULT;
    end;
  end;
  if corrected_load then
    corrected.valid := true;
    corrected.row := next_tags;
  end;
  tag_write := next_tag_write;

  -- rank macro and its registers
  if rank_write.valid then
    ranks := rank_write.row;
  end;
  rank_last := rank_write;
  rank_write := next_rank_write;

  -- L3 operation
  if l2.valid & (pass | correction) then
    next3.valid := true;
    next3.outcome := outcome;
    if outcome = READ_ALLOCATE | outcome = WB_FORWARD then
      next3.line := l2.line;
    end;
    if outcome = WB_HIT then
      next3.way := l2.way;
      next3.full := l2.kind = WB_FULL;
    end;
    if outcome = READ_ALLOCATE then
      next3.mshr := free_index;
    elsif outcome = FILL_GO then
      next3.mshr := l2.index;
    end;
    if outcome = READ_HIT then
      next3.expect := head.data;
    end;
  end;

  victim := next_victim;
  macro_out := next_macro_out;
  line_load := l2_read | victim_writeback;
  line_register := next_line_register;
  write_data := next_write_data;
  write_line := next_write_line;
  write_word := next_write_word;

  l1 := next1;
  l2 := next2;
  l3 := next3;
  l4 := next4;
  l5 := next5;
  push := next_push;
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

invariant "reservations return when the slice is idle"
  idle() -> (rsp_available = RSP_SLOTS & miss_available = MISS_SLOTS & mshr_available = MSHRS);

invariant "every line holds its latest value when the slice is idle"
  idle() -> forall l: line_t do
    (forall w: way_t do (tags[w].valid & tags[w].line = l) -> data_equal(data[w], latest[l]) end)
    & ((forall w: way_t do !(tags[w].valid & tags[w].line = l) end) -> data_equal(memory[l], latest[l]))
  end;
