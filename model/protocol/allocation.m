-- Allocation and staging protocol: ports, allocator, staging and mesh

const
  PORTS : 2;
  QUEUES : 2;
  MESSAGES : 2;
  LINE_BYTES : 4;
  FLIT_BYTES : 2;
  QUEUE_BYTES : 8;
  POINTER_RANGE : 16;
  LINE_RANGE : 4;
  MAX_LENGTH : 5;
  BUFFER_DEPTH : 2;
  ORDER_DEPTH : 4;
  -- resets and ring disables in one run, together
  EVENTS : 1;

  -- design rules, each 1 as planned (check-bad turns one off at a time)
  ORDER_RULE : 1;
  LAST_POP_WAITS : 1;
  HOLD_RULE : 1;
  READY_ON_CORE_RESET : 1;
  ABORT_COMPLETION : 1;
  LENGTH_LIMIT : 1;
  EMPTY_POP : 1;

type
  port_t : scalarset(PORTS);
  queue_t : scalarset(QUEUES);
  message_t : 0..MESSAGES - 1;
  message_count_t : 0..MESSAGES;
  pointer_t : 0..POINTER_RANGE - 1;
  line_t : 0..LINE_RANGE - 1;
  offset_t : 0..LINE_BYTES - 1;
  fill_t : 0..LINE_BYTES - 1;
  length_t : 0..MAX_LENGTH;
  flit_count_t : 0..MAX_LENGTH;
  credit_t : 0..BUFFER_DEPTH;

  id_t : record
    port : port_t;
    message : message_t;
  end;

  claim_t : record
    valid : boolean;
    port : port_t;
  end;

  entry_kind_t : enum { HEADER, PAYLOAD };
  entry_t : record
    kind : entry_kind_t;
    message : message_t;
    read : boolean;
  end;

  message_state_t : enum { UNSENT, SENT, REQUESTED, GRANTED, DROPPED, DONE, LOST };

  link_t : record
    ready : boolean;
    credits : credit_t;
    sent : message_count_t;
    left : flit_count_t;
  end;

  port_state_t : record
    link : link_t;
    owed : boolean;
    count : 0..BUFFER_DEPTH;
    entry : array [0..BUFFER_DEPTH - 1] of entry_t;
    state : array [message_t] of message_state_t;
    queue : array [message_t] of queue_t;
    length : array [message_t] of length_t;
    popped : array [message_t] of flit_count_t;
    start : array [message_t] of pointer_t;
    aborted : array [message_t] of boolean;
  end;

  line_record_t : record
    id : id_t;
    has_line : boolean;
    line : line_t;
    low : offset_t;
    high : 1..LINE_BYTES;
    spill : 0..FLIT_BYTES - 1;
    last : boolean;
    abort : boolean;
    end_pointer : pointer_t;
  end;

  staged_t : record
    line : line_t;
    fill : fill_t;
    tag : array [offset_t] of id_t;
  end;

  -- a successor's bytes of the line it shares with its predecessor
  held_t : record
    valid : boolean;
    queue : queue_t;
    line : line_t;
    low : offset_t;
    id : id_t;
  end;

  id_list_t : record
    count : 0..ORDER_DEPTH;
    entry : array [0..ORDER_DEPTH - 1] of id_t;
  end;

  consumer_t : record
    released : pointer_t;
    seen : pointer_t;
    written : array [line_t] of boolean;
  end;

var
  core_ready : boolean;
  events : 0..EVENTS;
  finished : boolean;
  port : array [port_t] of port_state_t;

  enable : array [queue_t] of boolean;
  tail : array [queue_t] of pointer_t;
  head : array [queue_t] of pointer_t;
  hold : array [queue_t] of claim_t;
  order : array [queue_t] of id_list_t;
  staged : array [queue_t] of staged_t;
  held : array [port_t] of held_t;

  -- what the mesh and the checker know
  consumer : array [queue_t] of consumer_t;
  expect : array [queue_t] of id_list_t;
  owner : array [queue_t] of array [pointer_t] of id_t;
  failed : array [queue_t] of claim_t;

-- pointer arithmetic and message counts

function Distance(a : pointer_t; b : pointer_t) : pointer_t;
begin
  return (b + POINTER_RANGE - a) % POINTER_RANGE;
end;

function LineOf(pointer : pointer_t) : line_t;
begin
  return (pointer / LINE_BYTES) % LINE_RANGE;
end;

function Flits(length : length_t) : flit_count_t;
begin
  return (length + FLIT_BYTES - 1) / FLIT_BYTES;
end;

function Pops(length : length_t) : flit_count_t;
begin
  if length = 0 then
    return EMPTY_POP;
  end;
  return Flits(length);
end;

function Id(p : port_t; k : message_t) : id_t;
var id : id_t;
begin
  id.port := p;
  id.message := k;
  return id;
end;

function Claimed(claim : claim_t; p : port_t) : boolean;
begin
  return claim.valid & claim.port = p;
end;

procedure Claim(var claim : claim_t; p : port_t);
begin
  claim.valid := true;
  claim.port := p;
end;

procedure Unclaim(var claim : claim_t);
begin
  claim.valid := false;
  undefine claim.port;
end;

function Offered(length : length_t) : boolean;
begin
  return length = 0 | length = 1 | length = 3 | length = 4 | length = MAX_LENGTH;
end;

function TooLong(length : length_t) : boolean;
begin
  if LENGTH_LIMIT = 1 then
    return length > QUEUE_BYTES - LINE_BYTES;
  end;
  return length > QUEUE_BYTES;
end;

function Granted(p : port_t) : 0..MESSAGES;
var n : 0..MESSAGES;
begin
  n := 0;
  for k : message_t do
    if port[p].state[k] = GRANTED then
      n := n + 1;
    end;
  end;
  return n;
end;

function Requesting(p : port_t) : boolean;
begin
  return exists k : message_t do port[p].state[k] = REQUESTED end;
end;

procedure DropFront(p : port_t);
begin
  for i := 0 to BUFFER_DEPTH - 2 do
    port[p].entry[i] := port[p].entry[i + 1];
  end;
  undefine port[p].entry[BUFFER_DEPTH - 1];
  port[p].count := port[p].count - 1;
  port[p].link.credits := port[p].link.credits + 1;
end;

-- Headers already read leave the buffer when they reach its front.
procedure Compact(p : port_t);
begin
  while port[p].count > 0 & port[p].entry[0].kind = HEADER & port[p].entry[0].read do
    DropFront(p);
  end;
end;

procedure Push(p : port_t; kind : entry_kind_t; k : message_t);
begin
  if port[p].count = BUFFER_DEPTH then
    error "flit pushed into a full buffer";
  end;
  port[p].entry[port[p].count].kind := kind;
  port[p].entry[port[p].count].message := k;
  if kind = HEADER then
    port[p].entry[port[p].count].read := false;
  end;
  port[p].count := port[p].count + 1;
end;

procedure Flush(p : port_t);
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    undefine port[p].entry[i];
  end;
  port[p].count := 0;
end;

procedure ListRemove(var list : id_list_t; id : id_t);
var index : 0..ORDER_DEPTH;
begin
  index := ORDER_DEPTH;
  for i := 0 to ORDER_DEPTH - 1 do
    if index = ORDER_DEPTH & i < list.count then
      if list.entry[i] = id then
        index := i;
      end;
    end;
  end;
  if index = ORDER_DEPTH then
    error "message missing from its queue's grant order";
  end;
  for i := 0 to ORDER_DEPTH - 2 do
    if i >= index & i + 1 < list.count then
      list.entry[i] := list.entry[i + 1];
    end;
  end;
  undefine list.entry[list.count - 1];
  list.count := list.count - 1;
end;

-- forget a finished message, so equal states compare equal
procedure Retire(p : port_t; k : message_t; state : message_state_t);
begin
  port[p].state[k] := state;
  undefine port[p].queue[k];
  undefine port[p].length[k];
  undefine port[p].popped[k];
  undefine port[p].start[k];
  undefine port[p].aborted[k];
end;

procedure ListAppend(var list : id_list_t; id : id_t);
begin
  if list.count = ORDER_DEPTH then
    error "grant order list overflow";
  end;
  list.entry[list.count] := id;
  list.count := list.count + 1;
end;

procedure ClearQueueState();
begin
  for q : queue_t do
    enable[q] := false;
    tail[q] := 0;
    head[q] := 0;
    Unclaim(hold[q]);
    Unclaim(failed[q]);
    undefine order[q];
    order[q].count := 0;
    undefine expect[q];
    expect[q].count := 0;
    undefine staged[q];
    staged[q].line := 0;
    staged[q].fill := 0;
    consumer[q].released := 0;
    consumer[q].seen := 0;
    for l : line_t do
      consumer[q].written[l] := false;
    end;
    undefine owner[q];
  end;
  for p : port_t do
    undefine held[p];
    held[p].valid := false;
  end;
end;

startstate "reset"
begin
  core_ready := true;
  events := 0;
  finished := false;
  for p : port_t do
    undefine port[p];
    port[p].link.ready := true;
    port[p].link.credits := BUFFER_DEPTH;
    port[p].link.sent := 0;
    port[p].link.left := 0;
    port[p].owed := false;
    port[p].count := 0;
    for k : message_t do
      port[p].state[k] := UNSENT;
    end;
  end;
  ClearQueueState();
  for q : queue_t do
    enable[q] := true;
  end;
end;

-- link

ruleset p : port_t; q : queue_t; length : length_t do
  rule "link sends a header"
    port[p].link.ready & port[p].link.credits > 0 & port[p].link.left = 0
    & port[p].link.sent < MESSAGES & Offered(length)
  ==>
  var k : message_t;
  begin
    k := port[p].link.sent;
    Push(p, HEADER, k);
    port[p].link.credits := port[p].link.credits - 1;
    port[p].state[k] := SENT;
    port[p].queue[k] := q;
    port[p].length[k] := length;
    port[p].link.left := Flits(length);
    port[p].link.sent := port[p].link.sent + 1;
  end;
endruleset;

ruleset p : port_t do
  rule "link sends a payload flit"
    port[p].link.ready & port[p].link.credits > 0 & port[p].link.left > 0
  ==>
  begin
    Push(p, PAYLOAD, port[p].link.sent - 1);
    port[p].link.credits := port[p].link.credits - 1;
    port[p].link.left := port[p].link.left - 1;
  end;
endruleset;

-- framer

ruleset p : port_t do
  rule "framer reads the next header"
    core_ready & !Requesting(p) & Granted(p) < 2
    & exists i : 0..BUFFER_DEPTH - 1 do
        i < port[p].count
        & !(port[p].entry[i].kind = HEADER & port[p].entry[i].read)
        & !(port[p].entry[i].kind = PAYLOAD & port[p].state[port[p].entry[i].message] != SENT
            & port[p].state[port[p].entry[i].message] != LOST)
      end
  ==>
  var i : 0..BUFFER_DEPTH;
  var k : message_t;
  begin
    i := 0;
    while port[p].entry[i].kind = HEADER & port[p].entry[i].read
          | port[p].entry[i].kind = PAYLOAD & port[p].state[port[p].entry[i].message] != SENT
            & port[p].state[port[p].entry[i].message] != LOST do
      i := i + 1;
    end;
    if port[p].entry[i].kind = PAYLOAD then
      error "payload flit where the framer expects a header";
    end;
    k := port[p].entry[i].message;
    if port[p].state[k] != SENT then
      error "header of a message that is not in flight";
    end;
    port[p].entry[i].read := true;
    port[p].state[k] := REQUESTED;
    port[p].aborted[k] := false;
    Compact(p);
  end;
endruleset;

ruleset p : port_t do
  rule "framer discards a dropped message's payload"
    core_ready & port[p].count > 0 & port[p].entry[0].kind = PAYLOAD
    & port[p].state[port[p].entry[0].message] = DROPPED
  ==>
  var k : message_t;
  begin
    k := port[p].entry[0].message;
    DropFront(p);
    Compact(p);
    port[p].popped[k] := port[p].popped[k] + 1;
    if port[p].popped[k] = Flits(port[p].length[k]) then
      Retire(p, k, DONE);
    end;
  end;
endruleset;

-- allocator

ruleset p : port_t; k : message_t do
  rule "allocator drops a request"
    core_ready & port[p].state[k] = REQUESTED
    & (!enable[port[p].queue[k]] | TooLong(port[p].length[k]))
  ==>
  var q : queue_t;
  begin
    q := port[p].queue[k];
    cover !enable[q] "drop for a disabled queue";
    cover enable[q] "drop for length";
    cover Claimed(hold[q], p) "held request dropped";
    if Claimed(hold[q], p) then
      Unclaim(hold[q]);
    end;
    if Claimed(failed[q], p) then
      Unclaim(failed[q]);
    end;
    port[p].popped[k] := 0;
    port[p].state[k] := DROPPED;
    if port[p].aborted[k] | Flits(port[p].length[k]) = 0 then
      Retire(p, k, DONE);
    end;
  end;

  rule "allocator grants a request"
    core_ready & port[p].state[k] = REQUESTED
    & enable[port[p].queue[k]] & !TooLong(port[p].length[k])
    & (HOLD_RULE = 0 | !hold[port[p].queue[k]].valid | Claimed(hold[port[p].queue[k]], p))
    & port[p].length[k] <= QUEUE_BYTES - Distance(head[port[p].queue[k]], tail[port[p].queue[k]])
  ==>
  var q : queue_t;
  var length : length_t;
  begin
    q := port[p].queue[k];
    length := port[p].length[k];
    if failed[q].valid & !Claimed(failed[q], p) then
      error "a request held for space was overtaken on its queue";
    end;
    if length > QUEUE_BYTES - Distance(consumer[q].released, tail[q]) then
      error "grant overlaps bytes the consumer has not released";
    end;
    for b := 0 to MAX_LENGTH - 1 do
      if b < length then
        owner[q][(tail[q] + b) % POINTER_RANGE] := Id(p, k);
      end;
    end;
    cover Claimed(hold[q], p) "request granted after holding its queue";
    cover order[q].count > 0 & order[q].entry[0].port != p "grant queued behind another port's message";
    port[p].start[k] := tail[q];
    tail[q] := (tail[q] + length) % POINTER_RANGE;
    port[p].popped[k] := 0;
    port[p].state[k] := GRANTED;
    ListAppend(order[q], Id(p, k));
    ListAppend(expect[q], Id(p, k));
    if Claimed(hold[q], p) then
      Unclaim(hold[q]);
    end;
    if Claimed(failed[q], p) then
      Unclaim(failed[q]);
    end;
  end;

  rule "allocator finds no space"
    core_ready & port[p].state[k] = REQUESTED
    & enable[port[p].queue[k]] & !TooLong(port[p].length[k])
    & port[p].length[k] > QUEUE_BYTES - Distance(head[port[p].queue[k]], tail[port[p].queue[k]])
    & (!failed[port[p].queue[k]].valid | HOLD_RULE = 1 & !hold[port[p].queue[k]].valid)
  ==>
  var q : queue_t;
  begin
    q := port[p].queue[k];
    if !failed[q].valid then
      Claim(failed[q], p);
    end;
    if HOLD_RULE = 1 & !hold[q].valid then
      Claim(hold[q], p);
    end;
  end;
endruleset;

-- mesh side of the east edge

procedure LineWrite(q : queue_t; line : line_t; tag : array [offset_t] of id_t);
var pointer : pointer_t;
begin
  if consumer[q].written[line] then
    error "line written twice";
  end;
  for b : offset_t do
    pointer := (line * LINE_BYTES + b) % POINTER_RANGE;
    if isundefined(owner[q][pointer].port) then
      error "line carries a byte that was never allocated";
    end;
    if owner[q][pointer] != tag[b] then
      error "byte landed outside its allocation";
    end;
  end;
  consumer[q].written[line] := true;
end;

procedure TailUpdate(q : queue_t; end_pointer : pointer_t; abort : boolean);
var id : id_t;
var p : port_t;
var k : message_t;
var base : pointer_t;
begin
  if expect[q].count = 0 then
    error "tail update with no message granted";
  end;

  -- every whole line from the last tail seen to this one has gone east
  base := consumer[q].seen - consumer[q].seen % LINE_BYTES;
  for i := 0 to LINE_RANGE - 1 do
    if i < Distance(base, end_pointer) / LINE_BYTES
       & !consumer[q].written[(LineOf(base) + i) % LINE_RANGE] then
      error "tail update covers bytes not yet written";
    end;
  end;

  id := expect[q].entry[0];
  p := id.port;
  k := id.message;
  if end_pointer != (port[p].start[k] + port[p].length[k]) % POINTER_RANGE then
    error "tail update out of allocation order";
  end;
  if abort != port[p].aborted[k] then
    error "tail update abort flag wrong";
  end;
  cover abort "aborted message completes with its tail update";
  cover port[p].length[k] = 0 "zero-length message posts its tail update";
  cover end_pointer < port[p].start[k] "tail update after the pointer wraps";
  ListRemove(expect[q], id);
  consumer[q].seen := end_pointer;
end;

-- staging bank: the pop pipeline has a fixed latency, so a queue's records
-- reach its bank in pop order; the model applies each record at its pop

procedure NewTail(q : queue_t; line : line_t; fill : fill_t; id : id_t);
begin
  if staged[q].fill != 0 then
    error "new line would overwrite staged bytes";
  end;
  undefine staged[q].tag;
  staged[q].line := line;
  staged[q].fill := fill;
  for b : offset_t do
    if b < fill then
      staged[q].tag[b] := id;
    end;
  end;
end;

-- A full line goes east through its port's line holder and leaves the bank
-- alone; only a spill of a last pop becomes a new tail.
procedure Stage(q : queue_t; r : line_record_t; join : boolean; h : held_t);
var tag : array [offset_t] of id_t;
begin
  if join & !(r.has_line & r.low = 0 & r.high < LINE_BYTES) then
    error "held bytes left without a join";
  end;
  if r.has_line then
    cover r.low > 0 & r.high < LINE_BYTES "merge into a partial line";
    cover r.low = 0 & r.high < LINE_BYTES & !join "new tail";
    cover r.low > 0 & r.high = LINE_BYTES & r.spill = 0 "completing merge";
    cover r.low > 0 & r.high = LINE_BYTES & r.spill > 0 "completing merge with spill";
    cover r.low = 0 & r.high = LINE_BYTES "full line";
    if r.low = 0 & r.high = LINE_BYTES then
      for b : offset_t do
        tag[b] := r.id;
      end;
      LineWrite(q, r.line, tag);
      if r.spill > 0 then
        NewTail(q, (r.line + 1) % LINE_RANGE, r.spill, r.id);
      end;
    elsif r.low > 0 then
      if staged[q].fill != r.low | staged[q].line != r.line then
        error "merge does not match the staged line";
      end;
      for b : offset_t do
        if b >= r.low & b < r.high then
          staged[q].tag[b] := r.id;
        end;
      end;
      if r.high = LINE_BYTES then
        LineWrite(q, r.line, staged[q].tag);
        undefine staged[q].tag;
        staged[q].fill := 0;
        if r.spill > 0 then
          NewTail(q, (r.line + 1) % LINE_RANGE, r.spill, r.id);
        end;
      else
        staged[q].fill := r.high;
      end;
    elsif join then
      -- completing write: the new tail and the successor's held bytes
      if staged[q].fill != 0 then
        error "new line would overwrite staged bytes";
      end;
      if h.line != r.line | h.low != r.high then
        error "held bytes do not meet their predecessor's last bytes";
      end;
      for b : offset_t do
        if b < r.high then
          tag[b] := r.id;
        else
          tag[b] := h.id;
        end;
      end;
      LineWrite(q, r.line, tag);
    else
      NewTail(q, r.line, r.high, r.id);
    end;
  end;
  if r.last then
    TailUpdate(q, r.end_pointer, r.abort);
  end;
end;

-- scheduler: one pop of the oldest granted message of a port

-- the line record of message k's next pop
function PopRecord(p : port_t; k : message_t) : line_record_t;
var length : length_t;
var t : 0..31;
var first : 0..31;
var last_byte : 0..31;
var boundary : 0..35;
var line_start : 0..31;
var i : flit_count_t;
var last : boolean;
var r : line_record_t;
begin
  length := port[p].length[k];
  t := port[p].start[k];
  i := port[p].popped[k];
  last := i + 1 = Pops(length);

  undefine r;
  r.id := Id(p, k);
  r.last := last;
  r.abort := port[p].aborted[k];
  r.end_pointer := (t + length) % POINTER_RANGE;
  r.has_line := false;

  if length > 0 then
    first := t + i * FLIT_BYTES;
    last_byte := t + length;
    if i * FLIT_BYTES + FLIT_BYTES < length then
      last_byte := first + FLIT_BYTES;
    end;
    boundary := (first / LINE_BYTES + 1) * LINE_BYTES;
    if boundary <= last_byte then
      -- this pop completes a line
      r.has_line := true;
      r.line := (boundary / LINE_BYTES - 1) % LINE_RANGE;
      line_start := boundary - LINE_BYTES;
      if t > line_start then
        r.low := t - line_start;
      else
        r.low := 0;
      end;
      r.high := LINE_BYTES;
      r.spill := 0;
      if last then
        r.spill := last_byte - boundary;
      end;
    elsif last then
      -- the partial line the message ends in
      r.has_line := true;
      line_start := ((last_byte - 1) / LINE_BYTES) * LINE_BYTES;
      r.line := (line_start / LINE_BYTES) % LINE_RANGE;
      if t > line_start then
        r.low := t - line_start;
      else
        r.low := 0;
      end;
      r.high := last_byte - line_start;
      r.spill := 0;
    end;
  end;
  return r;
end;

-- The last pop of message k is a plain new tail: at least one byte, in a
-- line the message did not start inside, not completing it.
function PlainEnd(p : port_t; k : message_t) : boolean;
var start : offset_t;
var finish : offset_t;
var length : length_t;
begin
  length := port[p].length[k];
  start := port[p].start[k] % LINE_BYTES;
  finish := (port[p].start[k] + length) % LINE_BYTES;
  return length > 0 & finish != 0
         & finish >= (length - 1) % FLIT_BYTES + 1
         & (start = 0 | start + length >= LINE_BYTES);
end;

function Place(q : queue_t; id : id_t) : 0..ORDER_DEPTH;
var place : 0..ORDER_DEPTH;
begin
  place := ORDER_DEPTH;
  for i := 0 to ORDER_DEPTH - 1 do
    if place = ORDER_DEPTH & i < order[q].count then
      if order[q].entry[i] = id then
        place := i;
      end;
    end;
  end;
  if place = ORDER_DEPTH then
    error "message missing from its queue's grant order";
  end;
  return place;
end;

-- A completing pop of the message's first line may be held when the
-- predecessor's last pop is a plain new tail and not its next pop.
function Holdable(id : id_t) : boolean;
begin
  return PlainEnd(id.port, id.message)
         & port[id.port].popped[id.message] + 1 < Pops(port[id.port].length[id.message]);
end;

-- Held: a pop of a message with a predecessor on its queue that completes
-- its first line and is not its last.
function Held(p : port_t; k : message_t; r : line_record_t) : boolean;
begin
  return ORDER_RULE = 1 & Place(port[p].queue[k], Id(p, k)) > 0
         & r.has_line & r.low > 0 & !r.last;
end;

function MayPop(p : port_t; k : message_t) : boolean;
var q : queue_t;
var place : 0..ORDER_DEPTH;
var r : line_record_t;
begin
  if ORDER_RULE = 0 then
    return true;
  end;
  q := port[p].queue[k];
  place := Place(q, Id(p, k));
  if place = 0 then
    return true;
  end;
  r := PopRecord(p, k);
  if r.last then
    return LAST_POP_WAITS = 0;
  end;
  if !r.has_line | r.low = 0 then
    return true;
  end;
  return Holdable(order[q].entry[place - 1]);
end;

ruleset p : port_t; k : message_t do
  rule "scheduler pops a flit"
    core_ready & port[p].state[k] = GRANTED
    & !(exists j : message_t do j < k & port[p].state[j] = GRANTED end)
    & port[p].popped[k] < Pops(port[p].length[k])
    & (port[p].aborted[k] | port[p].length[k] = 0
       | port[p].count > 0 & port[p].entry[0].kind = PAYLOAD & port[p].entry[0].message = k)
    & MayPop(p, k)
  ==>
  var q : queue_t;
  var r : line_record_t;
  var place : 0..ORDER_DEPTH;
  var join : boolean;
  var h : held_t;
  begin
    q := port[p].queue[k];
    r := PopRecord(p, k);
    place := Place(q, Id(p, k));

    if !port[p].aborted[k] & port[p].length[k] > 0 then
      DropFront(p);
      Compact(p);
    end;
    port[p].popped[k] := port[p].popped[k] + 1;

    if Held(p, k, r) then
      cover port[p].aborted[k] "aborted message's zero-filled line held";
      if held[p].valid then
        error "a port holds two lines";
      end;
      held[p].valid := true;
      held[p].queue := q;
      held[p].line := r.line;
      held[p].low := r.low;
      held[p].id := r.id;
    else
      -- a last pop joins its successor's held bytes
      join := false;
      undefine h;
      if r.last & place + 1 < order[q].count then
        for s : port_t do
          if held[s].valid & held[s].id = order[q].entry[place + 1] then
            join := true;
            h := held[s];
            undefine held[s];
            held[s].valid := false;
          end;
        end;
      end;
      cover join "last pop joins its successor's held bytes";
      cover join & port[p].aborted[k] "aborted message joins held bytes";
      if r.last then
        ListRemove(order[q], Id(p, k));
      end;
      Stage(q, r, join, h);
    end;
    if r.last then
      Retire(p, k, DONE);
    end;
  end;
endruleset;

-- A snoop reads the bank between frames and changes nothing, so it is
-- checked in every state without adding any.

ruleset q : queue_t; back : 0..1 do
  rule "mesh snoops a line"
    core_ready
  ==>
  var line : line_t;
  var left : boolean;
  var hit : boolean;
  var seen : pointer_t;
  var pointer : pointer_t;
  begin
    seen := consumer[q].seen;
    line := (LineOf(seen) + LINE_RANGE - back) % LINE_RANGE;
    left := consumer[q].written[line];
    hit := staged[q].fill > 0 & staged[q].line = line;
    cover hit "snoop hits a staged line";
    cover !hit & left "snoop misses a line written east";
    if hit then
      if left then
        error "snoop hit a line already written east";
      end;
      for b : offset_t do
        if b < staged[q].fill then
          pointer := (line * LINE_BYTES + b) % POINTER_RANGE;
          if isundefined(owner[q][pointer].port) then
            error "snoop returned an unallocated byte";
          end;
          if owner[q][pointer] != staged[q].tag[b] then
            error "snoop returned a byte of another message";
          end;
        end;
      end;
      if line = LineOf(seen) & staged[q].fill < seen % LINE_BYTES then
        error "snoop missed bytes whose tail update was seen";
      end;
    else
      if line = LineOf(seen) & seen % LINE_BYTES > 0 & !consumer[q].written[line] then
        error "snoop missed a staged line whose tail update was seen";
      end;
    end;
  end;
endruleset;

-- A release passes through a small buffer that every later grant reads
-- through. A grant that misses it is the same as a grant made just before
-- it, so the model takes each release at once.

ruleset q : queue_t; lines : 1..2 do
  rule "mesh releases lines"
    core_ready
    & lines * LINE_BYTES <= Distance(consumer[q].released, consumer[q].seen)
                            - consumer[q].seen % LINE_BYTES
  ==>
  var h : pointer_t;
  begin
    h := (consumer[q].released + lines * LINE_BYTES) % POINTER_RANGE;
    for i := 0 to 1 do
      if i < lines then
        if !consumer[q].written[(LineOf(consumer[q].released) + i) % LINE_RANGE] then
          error "release of a line not yet written";
        end;
        consumer[q].written[(LineOf(consumer[q].released) + i) % LINE_RANGE] := false;
      end;
    end;
    if Distance(head[q], h) > Distance(head[q], tail[q]) then
      error "release beyond the tail";
    end;
    for b := 0 to QUEUE_BYTES - 1 do
      if b < lines * LINE_BYTES then
        undefine owner[q][(consumer[q].released + b) % POINTER_RANGE];
      end;
    end;
    consumer[q].released := h;
    head[q] := h;
  end;
endruleset;

-- Ring commands pass through the allocator pipeline in grant slots, so each
-- is ordered with the grants, and the model applies it at once.

ruleset q : queue_t do
  rule "ring sets a queue's enable"
    core_ready & !enable[q]
  ==>
  begin
    enable[q] := true;
  end;

  rule "ring clears a queue's enable"
    core_ready & enable[q] & events < EVENTS
  ==>
  begin
    events := events + 1;
    enable[q] := false;
  end;
endruleset;

-- resets

ruleset p : port_t do
  rule "rx reset"
    events < EVENTS
  ==>
  begin
    events := events + 1;
    port[p].link.ready := false;
    port[p].link.credits := 0;
    port[p].link.left := 0;
    Flush(p);
    port[p].owed := true;
    for k : message_t do
      switch port[p].state[k]
      case SENT:
        Retire(p, k, LOST);
      case REQUESTED:
        port[p].aborted[k] := true;
      case GRANTED:
        if ABORT_COMPLETION = 1 then
          port[p].aborted[k] := true;
        end;
      case DROPPED:
        Retire(p, k, DONE);
      else
      end;
    end;
  end;

  rule "rx side ready again"
    port[p].owed & core_ready
  ==>
  begin
    port[p].owed := false;
    port[p].link.ready := true;
    if port[p].link.credits + BUFFER_DEPTH > BUFFER_DEPTH then
      error "link holds more credits than the buffer has entries";
    end;
    port[p].link.credits := port[p].link.credits + BUFFER_DEPTH;
  end;
endruleset;

rule "core reset"
  events < EVENTS
==>
begin
  events := events + 1;
  core_ready := false;
  for p : port_t do
    if READY_ON_CORE_RESET = 1 then
      port[p].link.ready := false;
      port[p].link.credits := 0;
      port[p].link.left := 0;
    end;
    Flush(p);
    port[p].owed := true;
    for k : message_t do
      if port[p].state[k] != UNSENT & port[p].state[k] != DONE then
        Retire(p, k, LOST);
      end;
    end;
  end;
  ClearQueueState();
end;

rule "core side finishes clearing the queues"
  !core_ready
==>
begin
  core_ready := true;
end;

-- properties

cover "a request waits while another port holds its queue"
  exists q : queue_t do
    hold[q].valid
    & exists p : port_t do
        exists k : message_t do
          p != hold[q].port & port[p].state[k] = REQUESTED & port[p].queue[k] = q
        end
      end
  end;

function Finished() : boolean;
begin
  for p : port_t do
    if port[p].link.sent < MESSAGES | port[p].link.left > 0 | port[p].count > 0 then
      return false;
    end;
    for k : message_t do
      if port[p].state[k] != DONE & port[p].state[k] != LOST then
        return false;
      end;
    end;
  end;
  for q : queue_t do
    if order[q].count > 0 | expect[q].count > 0 then
      return false;
    end;
  end;
  for p : port_t do
    if held[p].valid then
      return false;
    end;
  end;
  return true;
end;

invariant "credits and buffered flits never exceed the buffer"
  forall p : port_t do
    port[p].link.credits + port[p].count <= BUFFER_DEPTH
  end;

invariant "staged bytes belong to the messages allocated there"
  forall q : queue_t do
    forall b : offset_t do
      b < staged[q].fill
      -> !isundefined(owner[q][(staged[q].line * LINE_BYTES + b) % POINTER_RANGE].port)
         & owner[q][(staged[q].line * LINE_BYTES + b) % POINTER_RANGE] = staged[q].tag[b]
    end
  end;

invariant "a staged line is never released"
  forall q : queue_t do
    staged[q].fill > 0
    -> Distance(consumer[q].released, staged[q].line * LINE_BYTES) < QUEUE_BYTES
  end;

invariant "a held line waits for its predecessor's last pop"
  forall p : port_t do
    held[p].valid
    -> exists i : 1..ORDER_DEPTH - 1 do
         i < order[held[p].queue].count & order[held[p].queue].entry[i] = held[p].id
       end
  end;

invariant "a held queue belongs to a pending request for it"
  forall q : queue_t do
    hold[q].valid
    -> exists k : message_t do
         port[hold[q].port].state[k] = REQUESTED & port[hold[q].port].queue[k] = q
       end
  end;

-- The model has no cycles other than this one, so a state where no rule
-- changes anything and the run has not finished is a deadlock, which the
-- checker reports as such.
rule "everything finished"
  Finished()
==>
begin
  finished := !finished;
end;
