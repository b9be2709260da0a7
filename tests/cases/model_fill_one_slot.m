-- broken copy of model/protocol.m: a fill reserves one response slot
-- expect: response queue overflow

const
  TXNS: 3;
  MSHRS: 2;
  TARGETS: 2;
  CLASS_DEPTH: 2;
  RSP_SLOTS: 2;
  MISS_SLOTS: 2;

  -- response slots taken by a fill, and whether a read that misses keeps its slot
  FILL_SLOTS: 1;
  MISS_KEEPS_SLOT: false;

type
  line_t: scalarset(2);
  txn_t: scalarset(TXNS);
  mshr_t: scalarset(MSHRS);
  beat_t: 0..1;
  target_t: 0..TARGETS - 1;

  request_t: enum { READ, WB_FULL, WB_PART, CONFIG };
  response_t: enum { LINE, ACK };
  miss_t: enum { MISS_READ, MISS_WRITEBACK, MISS_WRITE_PARTIAL };

  line_data_t: record
    w0: boolean;
    w1: boolean;
  end;

  request_flit_t: record
    op: request_t;
    id: txn_t;
    line: line_t;
    beat: beat_t;
    w: boolean;
  end;

  fill_flit_t: record
    mshr: mshr_t;
    line: line_t;
    beat: beat_t;
    w: boolean;
  end;

  transaction_t: record
    busy: boolean;
    op: request_t;
    line: line_t;
    data: line_data_t;
  end;

  way_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: line_data_t;
  end;

  mshr_entry_t: record
    busy: boolean;
    line: line_t;
    count: 0..TARGETS;
    target: array [target_t] of txn_t;
    held: 0..TARGETS;
  end;

  response_entry_t: record
    kind: response_t;
    id: txn_t;
    data: line_data_t;
  end;

  -- one miss-queue entry holds a read miss or a whole line with its two beats
  miss_entry_t: record
    kind: miss_t;
    line: line_t;
    mshr: mshr_t;
    data: line_data_t;
  end;

  fill_order_t: record
    mshr: mshr_t;
    line: line_t;
    data: line_data_t;
  end;

var
  -- ring stop
  ring_credit: array [0..1] of 0..CLASS_DEPTH;
  txn: array [txn_t] of transaction_t;
  latest: array [line_t] of line_data_t;
  ring_second_beat: boolean;
  ring_second_id: txn_t;
  ring_fill_beat: beat_t;

  -- slice inbound
  clearing: boolean;
  class0: array [0..CLASS_DEPTH - 1] of request_flit_t;
  class0_count: 0..CLASS_DEPTH;
  class1: array [0..CLASS_DEPTH - 1] of fill_flit_t;
  class1_count: 0..CLASS_DEPTH;

  -- slice state
  way: way_t;
  mshr: array [mshr_t] of mshr_entry_t;

  -- response channel
  rsp_queue: array [0..RSP_SLOTS - 1] of response_entry_t;
  rsp_count: 0..RSP_SLOTS;
  rsp_second: boolean;
  receiver_open: boolean;
  receiver_id: txn_t;

  -- miss channel and memory side
  miss_queue: array [0..MISS_SLOTS - 1] of miss_entry_t;
  miss_count: 0..MISS_SLOTS;
  miss_second: boolean;
  memory_open: boolean;
  memory_line: line_t;
  memory: array [line_t] of line_data_t;
  fill_order: array [0..MSHRS - 1] of fill_order_t;
  fill_order_count: 0..MSHRS;

-- resources

function held_slots(): 0..MSHRS * TARGETS;
var total: 0..MSHRS * TARGETS;
begin
  total := 0;
  for m: mshr_t do
    if mshr[m].busy then
      total := total + mshr[m].held;
    end;
  end;
  return total;
end;

function free_slots(): 0..RSP_SLOTS;
begin
  if rsp_count + held_slots() >= RSP_SLOTS then
    return 0;
  end;
  return RSP_SLOTS - rsp_count - held_slots();
end;

function miss_room(): 0..MISS_SLOTS;
begin
  return MISS_SLOTS - miss_count;
end;

function free_mshr(): boolean;
begin
  return exists m: mshr_t do !mshr[m].busy end;
end;

function line_has_mshr(l: line_t): boolean;
begin
  return exists m: mshr_t do mshr[m].busy & mshr[m].line = l end;
end;

function read_must_wait(l: line_t): boolean;
begin
  return exists m: mshr_t do mshr[m].busy & mshr[m].line = l & mshr[m].count = TARGETS end;
end;

-- a fill with both flits present goes first, and holds all of class 0 until it issues
function fill_ready(): boolean;
begin
  return class1_count = 2;
end;

-- queues

procedure push_response(kind: response_t; id: txn_t; data: line_data_t);
begin
  if rsp_count = RSP_SLOTS then
    error "response queue overflow";
  end;
  rsp_queue[rsp_count].kind := kind;
  rsp_queue[rsp_count].id := id;
  rsp_queue[rsp_count].data := data;
  rsp_count := rsp_count + 1;
end;

procedure push_ack(id: txn_t);
begin
  if rsp_count = RSP_SLOTS then
    error "response queue overflow";
  end;
  rsp_queue[rsp_count].kind := ACK;
  rsp_queue[rsp_count].id := id;
  undefine rsp_queue[rsp_count].data;
  rsp_count := rsp_count + 1;
end;

procedure push_miss(kind: miss_t; l: line_t; data: line_data_t);
begin
  if miss_count = MISS_SLOTS then
    error "miss queue overflow";
  end;
  miss_queue[miss_count].kind := kind;
  miss_queue[miss_count].line := l;
  miss_queue[miss_count].data := data;
  undefine miss_queue[miss_count].mshr;
  miss_count := miss_count + 1;
end;

procedure push_miss_read(l: line_t; m: mshr_t);
begin
  if miss_count = MISS_SLOTS then
    error "miss queue overflow";
  end;
  miss_queue[miss_count].kind := MISS_READ;
  miss_queue[miss_count].line := l;
  miss_queue[miss_count].mshr := m;
  undefine miss_queue[miss_count].data;
  miss_count := miss_count + 1;
end;

procedure pop_class0(flits: 1..2);
begin
  for k: 1..2 do
    if k <= flits then
      for i: 0..CLASS_DEPTH - 1 do
        if i + 1 < CLASS_DEPTH then
          class0[i] := class0[i + 1];
        end;
      end;
      undefine class0[CLASS_DEPTH - 1];
      class0_count := class0_count - 1;
      ring_credit[0] := ring_credit[0] + 1;
    end;
  end;
end;

procedure evict_victim();
begin
  if way.valid & way.dirty then
    push_miss(MISS_WRITEBACK, way.line, way.data);
  end;
end;

procedure retire(id: txn_t);
begin
  txn[id].busy := false;
  undefine txn[id].op;
  undefine txn[id].line;
  undefine txn[id].data;
end;

-- reset and credit return

startstate "reset"
begin
  for c: 0..1 do
    ring_credit[c] := 0;
  end;
  for t: txn_t do
    txn[t].busy := false;
    undefine txn[t].op;
    undefine txn[t].line;
    undefine txn[t].data;
  end;
  for l: line_t do
    latest[l].w0 := false;
    latest[l].w1 := false;
    memory[l].w0 := false;
    memory[l].w1 := false;
  end;
  ring_second_beat := false;
  undefine ring_second_id;
  ring_fill_beat := 0;

  clearing := true;
  undefine class0;
  class0_count := 0;
  undefine class1;
  class1_count := 0;

  way.valid := false;
  undefine way.line;
  undefine way.dirty;
  undefine way.data;
  for m: mshr_t do
    mshr[m].busy := false;
    undefine mshr[m].line;
    undefine mshr[m].count;
    undefine mshr[m].target;
    undefine mshr[m].held;
  end;

  undefine rsp_queue;
  rsp_count := 0;
  rsp_second := false;
  receiver_open := false;
  undefine receiver_id;

  undefine miss_queue;
  miss_count := 0;
  miss_second := false;
  memory_open := false;
  undefine memory_line;
  undefine fill_order;
  fill_order_count := 0;
end;

rule "clearing done"
  clearing
==>
begin
  clearing := false;
  ring_credit[0] := CLASS_DEPTH;
  ring_credit[1] := CLASS_DEPTH;
end;

-- ring stop, class 0

procedure accept_request(op: request_t; id: txn_t; beat: beat_t);
begin
  if clearing | class0_count = CLASS_DEPTH then
    error "class 0 flit without queue room";
  end;
  ring_credit[0] := ring_credit[0] - 1;
  class0[class0_count].op := op;
  class0[class0_count].id := id;
  class0[class0_count].beat := beat;
  if op != CONFIG then
    class0[class0_count].line := txn[id].line;
  else
    undefine class0[class0_count].line;
  end;
  undefine class0[class0_count].w;
  class0_count := class0_count + 1;
end;

ruleset id: txn_t do
  ruleset l: line_t do
    rule "ring sends read"
      ring_credit[0] > 0 & !ring_second_beat & !txn[id].busy
    ==>
    begin
      txn[id].busy := true;
      txn[id].op := READ;
      txn[id].line := l;
      txn[id].data := latest[l];
      accept_request(READ, id, 0);
    end;

    ruleset v: boolean do
      rule "ring sends full writeback"
        ring_credit[0] > 0 & !ring_second_beat & !txn[id].busy
      ==>
      begin
        txn[id].busy := true;
        txn[id].op := WB_FULL;
        txn[id].line := l;
        txn[id].data.w0 := v;
        txn[id].data.w1 := v;
        latest[l] := txn[id].data;
        accept_request(WB_FULL, id, 0);
        class0[class0_count - 1].w := v;
        ring_second_beat := true;
        ring_second_id := id;
      end;

      rule "ring sends partial writeback"
        ring_credit[0] > 0 & !ring_second_beat & !txn[id].busy
      ==>
      begin
        txn[id].busy := true;
        txn[id].op := WB_PART;
        txn[id].line := l;
        txn[id].data.w0 := v;
        undefine txn[id].data.w1;
        latest[l].w0 := v;
        accept_request(WB_PART, id, 0);
        class0[class0_count - 1].w := v;
        ring_second_beat := true;
        ring_second_id := id;
      end;
    end;
  end;

  -- a configuration packet addresses a register, not a line
  rule "ring sends configuration packet"
    ring_credit[0] > 0 & !ring_second_beat & !txn[id].busy
  ==>
  begin
    txn[id].busy := true;
    txn[id].op := CONFIG;
    undefine txn[id].line;
    undefine txn[id].data;
    accept_request(CONFIG, id, 0);
  end;
end;

rule "ring sends writeback beat 1"
  ring_credit[0] > 0 & ring_second_beat
==>
var id: txn_t;
begin
  id := ring_second_id;
  accept_request(txn[id].op, id, 1);
  if txn[id].op = WB_FULL then
    class0[class0_count - 1].w := txn[id].data.w1;
  end;
  undefine txn[id].data;
  ring_second_beat := false;
  undefine ring_second_id;
end;

-- ring stop, class 1 (fills from the memory side)

rule "ring sends fill beat"
  ring_credit[1] > 0 & fill_order_count > 0
==>
var beat: beat_t;
begin
  if clearing | class1_count = CLASS_DEPTH then
    error "class 1 flit without queue room";
  end;
  beat := ring_fill_beat;
  ring_credit[1] := ring_credit[1] - 1;
  class1[class1_count].mshr := fill_order[0].mshr;
  class1[class1_count].line := fill_order[0].line;
  class1[class1_count].beat := beat;
  if beat = 0 then
    class1[class1_count].w := fill_order[0].data.w0;
  else
    class1[class1_count].w := fill_order[0].data.w1;
  end;
  class1_count := class1_count + 1;
  if beat = 0 then
    ring_fill_beat := 1;
  else
    ring_fill_beat := 0;
    for i: 0..MSHRS - 1 do
      if i + 1 < MSHRS then
        fill_order[i] := fill_order[i + 1];
      end;
    end;
    undefine fill_order[MSHRS - 1];
    fill_order_count := fill_order_count - 1;
  end;
end;

-- slice issue, class 1

rule "slice issues fill"
  fill_ready() & free_slots() >= FILL_SLOTS & miss_room() >= 1
==>
var m: mshr_t;
    l: line_t;
    data: line_data_t;
begin
  if class1[0].beat != 0 | class1[1].beat != 1 | class1[0].mshr != class1[1].mshr then
    error "fill beats out of order";
  end;
  m := class1[0].mshr;
  l := class1[0].line;
  if !mshr[m].busy | mshr[m].line != l then
    error "fill for an idle MSHR";
  end;
  if way.valid & way.line = l then
    error "fill for a line already present";
  end;
  data.w0 := class1[0].w;
  data.w1 := class1[1].w;

  evict_victim();
  way.valid := true;
  way.line := l;
  way.dirty := false;
  way.data := data;

  for t: target_t do
    if t < mshr[m].count then
      push_response(LINE, mshr[m].target[t], data);
    end;
  end;

  mshr[m].busy := false;
  undefine mshr[m].line;
  undefine mshr[m].count;
  undefine mshr[m].target;
  undefine mshr[m].held;

  undefine class1;
  class1_count := 0;
  ring_credit[1] := ring_credit[1] + 2;
end;

-- slice issue, class 0: every operation takes a response slot, reads and writebacks a miss-queue entry

function request_ready(): boolean;
begin
  if class0_count = 0 | fill_ready() | free_slots() < 1 then
    return false;
  end;
  if class0[0].op = WB_FULL | class0[0].op = WB_PART then
    return class0_count = 2;
  end;
  return true;
end;

rule "slice issues read"
  request_ready() & class0[0].op = READ & free_mshr() & miss_room() >= 1 & !read_must_wait(class0[0].line)
==>
var id: txn_t;
    l: line_t;
    found: boolean;
begin
  id := class0[0].id;
  l := class0[0].line;
  found := false;
  for m: mshr_t do
    if mshr[m].busy & mshr[m].line = l then
      found := true;
      mshr[m].target[mshr[m].count] := id;
      mshr[m].count := mshr[m].count + 1;
      if MISS_KEEPS_SLOT then
        mshr[m].held := mshr[m].held + 1;
      end;
    end;
  end;
  if !found then
    if way.valid & way.line = l then
      push_response(LINE, id, way.data);
    else
      for m: mshr_t do
        if !found & !mshr[m].busy then
          found := true;
          mshr[m].busy := true;
          mshr[m].line := l;
          mshr[m].count := 1;
          mshr[m].target[0] := id;
          mshr[m].held := 0;
          if MISS_KEEPS_SLOT then
            mshr[m].held := 1;
          end;
          push_miss_read(l, m);
        end;
      end;
    end;
  end;
  pop_class0(1);
end;

rule "slice issues writeback"
  request_ready() & (class0[0].op = WB_FULL | class0[0].op = WB_PART) & miss_room() >= 1
  & !line_has_mshr(class0[0].line)
==>
var id: txn_t;
    l: line_t;
    data: line_data_t;
begin
  if class0[1].beat != 1 | class0[1].id != class0[0].id | class0[0].beat != 0 then
    error "writeback beats out of order";
  end;
  id := class0[0].id;
  l := class0[0].line;
  data.w0 := class0[0].w;
  if class0[0].op = WB_FULL then
    data.w1 := class0[1].w;
  end;

  if way.valid & way.line = l then
    way.dirty := true;
    way.data.w0 := data.w0;
    if class0[0].op = WB_FULL then
      way.data.w1 := data.w1;
    end;
  elsif class0[0].op = WB_FULL then
    evict_victim();
    way.valid := true;
    way.line := l;
    way.dirty := true;
    way.data := data;
  else
    push_miss(MISS_WRITE_PARTIAL, l, data);
  end;

  push_ack(id);
  pop_class0(2);
end;

-- configuration packets are not held by MSHRs
rule "slice issues configuration packet"
  request_ready() & class0[0].op = CONFIG
==>
begin
  push_ack(class0[0].id);
  pop_class0(1);
end;

-- response channel: the second beat of a line follows its first

rule "slice sends response flit"
  rsp_count > 0
==>
var id: txn_t;
    last: boolean;
begin
  id := rsp_queue[0].id;
  last := true;

  if !txn[id].busy then
    error "response for an idle transaction";
  end;
  if rsp_queue[0].kind = LINE then
    if txn[id].op != READ then
      error "line response for a non-read";
    end;
    if !rsp_second then
      if receiver_open then
        error "line beats interleaved";
      end;
      if rsp_queue[0].data.w0 != txn[id].data.w0 then
        error "read returned stale word 0";
      end;
      receiver_open := true;
      receiver_id := id;
      rsp_second := true;
      last := false;
    else
      if !receiver_open | receiver_id != id then
        error "beat 1 without its beat 0";
      end;
      if rsp_queue[0].data.w1 != txn[id].data.w1 then
        error "read returned stale word 1";
      end;
      receiver_open := false;
      undefine receiver_id;
      rsp_second := false;
    end;
  else
    if txn[id].op = READ then
      error "acknowledgement for a read";
    end;
    if receiver_open then
      error "acknowledgement inside a line";
    end;
  end;

  if last then
    retire(id);
    for i: 0..RSP_SLOTS - 1 do
      if i + 1 < RSP_SLOTS then
        rsp_queue[i] := rsp_queue[i + 1];
      end;
    end;
    undefine rsp_queue[RSP_SLOTS - 1];
    rsp_count := rsp_count - 1;
  end;
end;

-- miss channel and memory side, served in order

rule "slice sends miss flit"
  miss_count > 0
==>
var entry: miss_entry_t;
    last: boolean;
begin
  entry := miss_queue[0];
  last := true;

  if entry.kind = MISS_READ then
    if memory_open then
      error "miss inside a two-beat write";
    end;
    if fill_order_count = MSHRS then
      error "more misses than MSHRs";
    end;
    fill_order[fill_order_count].mshr := entry.mshr;
    fill_order[fill_order_count].line := entry.line;
    fill_order[fill_order_count].data := memory[entry.line];
    fill_order_count := fill_order_count + 1;
  elsif !miss_second then
    if memory_open then
      error "write beats interleaved";
    end;
    memory[entry.line].w0 := entry.data.w0;
    memory_open := true;
    memory_line := entry.line;
    miss_second := true;
    last := false;
  else
    if !memory_open | memory_line != entry.line then
      error "write beat 1 without its beat 0";
    end;
    if entry.kind = MISS_WRITEBACK then
      memory[entry.line].w1 := entry.data.w1;
    end;
    memory_open := false;
    undefine memory_line;
    miss_second := false;
  end;

  if last then
    for i: 0..MISS_SLOTS - 1 do
      if i + 1 < MISS_SLOTS then
        miss_queue[i] := miss_queue[i + 1];
      end;
    end;
    undefine miss_queue[MISS_SLOTS - 1];
    miss_count := miss_count - 1;
  end;
end;

-- credit loops

invariant "class 0 credit loop"
  clearing | ring_credit[0] + class0_count = CLASS_DEPTH;

invariant "class 1 credit loop"
  clearing | ring_credit[1] + class1_count = CLASS_DEPTH;

-- MSHR ownership

invariant "one MSHR per line"
  forall m: mshr_t do forall n: mshr_t do
    (m != n & mshr[m].busy & mshr[n].busy) -> mshr[m].line != mshr[n].line
  end end;

invariant "no line present while its MSHR is open"
  forall m: mshr_t do
    (mshr[m].busy & way.valid) -> way.line != mshr[m].line
  end;

invariant "MSHR targets are open reads of its line"
  forall m: mshr_t do
    mshr[m].busy -> forall t: target_t do
      t < mshr[m].count -> (txn[mshr[m].target[t]].busy & txn[mshr[m].target[t]].op = READ & txn[mshr[m].target[t]].line = mshr[m].line)
    end
  end;

invariant "fill order names open MSHRs"
  forall i: 0..MSHRS - 1 do
    i < fill_order_count -> (mshr[fill_order[i].mshr].busy & mshr[fill_order[i].mshr].line = fill_order[i].line)
  end;

-- deadlock

liveness "every transaction completes"
  forall t: txn_t do !txn[t].busy end;
