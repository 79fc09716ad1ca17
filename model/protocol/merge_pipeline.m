-- One staging bank's frame, cycle by cycle

const
  -- only the flood runs, with one queue a port, take more than two
  QUEUES : 2;
  LINE_BYTES : 4;
  LINE_RANGE : 2;
  SLOTS : 12;

  -- work offered in one run (the other queue's frames in the held-line
  -- runs); with FLOOD set, every port offers a new tail and the mesh a
  -- snoop whenever they can, for ever
  FRAMES : 2;
  SNOOPS : 1;
  FLOOD : 0;

  -- pop to bank read, on the even edge of the two
  READ_EARLY : 8;
  READ_LATE : 9;

  -- longest wait of a pop for its read edge, with every port on one bank
  MERGE_WAIT_LIMIT : 4 * (QUEUES - 1) + 2;

  -- last pop to its tail update
  TAIL_DELAY : 14;

  -- With HELD set, one queue is shared by two ports: message A on port 0
  -- ends in line L, and the next message B on port 1 completes L. A's last
  -- pop is either a plain new tail of one byte or a one-byte merge into its
  -- own first line behind a byte staged before it, and B's completing pop
  -- may be its last. Both ports' records run through the top's input
  -- registers, B's completing pop may be held, and A's last pop joins it.
  HELD : 0;

  -- design rules, each 1 as planned (check-bad turns one off at a time)
  MERGE_BYPASS : 1;
  NEW_TAIL_BYPASS : 1;
  SNOOP_SPACING : 1;
  -- a pop is held only while the predecessor's next pop is not its last
  HOLD_BEFORE_NEXT_TO_LAST : 1;
  -- a pop is held only if it is not its message's last pop
  HOLD_NOT_LAST_POP : 1;
  -- a pop is held only if the predecessor ends in a plain new tail
  HOLD_AFTER_PLAIN_NEW_TAIL : 1;
  -- the record register takes a pop's own record at the end of pop cycle 7,
  -- before a read at pop + 9
  CAPTURE_AT_POP_7 : 1;
  -- an urgent port leads the turning order, not first_port alone
  URGENT_LEAD : 1;

  -- The pop scheduler numbers four ports, and the model's ports take
  -- QUEUES of those numbers. The flood runs try every choice of them.
  PORT_NUMBERS : 4;
  NUMBERINGS : (FLOOD = 0 | QUEUES = 4 ? 1 : (QUEUES = 3 ? 4 : 6));

  -- a port that lost its read edge is urgent from this age on once a snoop
  -- was seen, and at the last age in any case
  SNOOPED_WAIT_AGE : 2;
  LONG_WAIT_AGE : 15;

type
  queue_t : scalarset(QUEUES);
  line_t : 0..LINE_RANGE - 1;
  offset_t : 0..LINE_BYTES - 1;
  fill_t : 0..LINE_BYTES;
  slot_index_t : 0..SLOTS - 1;

  -- a frame's work as the scheduler reserves it at the pop; its line,
  -- offsets and data follow from the frames of the queue before it; a
  -- completing write is a new tail joined with a successor's held bytes
  kind_t : enum { MERGE, COMPLETE, COMPLETE_SPILL, NEW_TAIL, COMPLETE_WRITE };
  work_t : record
    kind : kind_t;
    queue : queue_t;
    count : 1..LINE_BYTES - 1;
    late : boolean;
  end;

  -- what a port's line record holds, as far as the join needs to know
  record_kind_t : enum { NO_RECORD, A_LAST, B_HELD, OTHER };
  port_index_t : 0..1;
  a_left_t : 0..2;
  b_state_t : enum { B_BEFORE, B_HELD_POP, B_MERGING };

  frame_t : record
    kind : kind_t;
    queue : queue_t;
    line : line_t;
    low : offset_t;
    high : fill_t;
  end;

  snoop_t : record
    queue : queue_t;
    line : line_t;
    left : boolean;
  end;

  use_t : enum { FREE, FRAME, SNOOP };
  slot_t : record
    use : use_t;
    frame : work_t;
    snoop : snoop_t;
  end;

  -- each byte records the queue whose frame wrote it
  line_state_t : record
    line : line_t;
    fill : fill_t;
    tag : array [offset_t] of queue_t;
  end;

  pending_t : record
    valid : boolean;
    kind : kind_t;
    count : 1..LINE_BYTES - 1;
    wait : 0..MERGE_WAIT_LIMIT;
    a_last : boolean;
  end;

  choice_t : enum { NONE, MERGE_ONE, COMPLETE_PLAIN, COMPLETE_WITH_SPILL, NEW_TAIL_ONE, JOIN_HELD };

  port_number_t : 0..PORT_NUMBERS - 1;
  place_t : 0..QUEUES - 1;
  edge_wait_t : record
    waiting : boolean;
    snooped : boolean;
    age : 0..LONG_WAIT_AGE;
    urgent : boolean;
  end;

var
  even : boolean;
  slot : array [slot_index_t] of slot_t;

  -- bank pipeline
  output : slot_t;
  output_data : line_state_t;
  merge : line_state_t;
  merge_queue : queue_t;
  merge_kind : kind_t;
  merge_fresh : boolean;
  new_tail : line_state_t;
  write_valid : boolean;
  write_queue : queue_t;
  write_kind : kind_t;
  egress_valid : boolean;
  egress_queue : queue_t;
  egress_expect : line_state_t;

  -- the bank's tables: index (line, fill) and data
  table : array [queue_t] of line_state_t;

  -- scheduler
  pending : array [queue_t] of pending_t;
  number : array [queue_t] of port_number_t;
  first_port : port_number_t;
  edge_wait : array [queue_t] of edge_wait_t;
  waited_longer : array [queue_t] of array [queue_t] of boolean;
  snoop_waiting : boolean;
  snoop_spacing : 0..3;
  snoop : snoop_t;
  frames_left : array [queue_t] of 0..FRAMES;
  snoops_left : 0..SNOOPS;

  -- what the checker knows: the queue's line after every frame issued and
  -- after every frame merged, and its completed lines not yet sent east
  issued : array [queue_t] of line_state_t;
  merged : array [queue_t] of line_state_t;
  lag : array [queue_t] of 0..3;

  -- held-line scenario: A's kind of last pop, its pops left (2 for more
  -- than one) and edges since its last pop, B's progress, each port's
  -- records on their way to the top's input register, the input registers
  -- and port 1's held-line register
  shared : queue_t;
  a_plain : boolean;
  a_left : a_left_t;
  a_age : 0..2;
  a_joined : boolean;
  next_pop_done : boolean;
  b_state : b_state_t;
  b_more : boolean;
  join_known : boolean;
  join_next : boolean;
  records : array [port_index_t] of array [0..READ_EARLY - 1] of record_kind_t;
  input_register : array [port_index_t] of record_kind_t;
  held_register : record_kind_t;
  held_valid : boolean;
  held_due : 0..READ_EARLY + 1;
  followed : boolean;

  -- B's tail update when its completing pop is its last: edges until it
  -- leaves (0 once sent), and whether A's last pop was decided before
  b_last : boolean;
  b_update : 0..TAIL_DELAY + 1;
  b_after_a : boolean;

function Same(a : line_state_t; b : line_state_t) : boolean;
begin
  if a.fill != b.fill then
    return false;
  end;
  if a.fill = 0 then
    return true;
  end;
  if a.line != b.line then
    return false;
  end;
  for i : offset_t do
    if i < a.fill & a.tag[i] != b.tag[i] then
      return false;
    end;
  end;
  return true;
end;

procedure Empty(var state : line_state_t; line : line_t);
begin
  undefine state;
  state.line := line;
  state.fill := 0;
end;

-- what a frame leaves behind in the bank, from the line it started with
procedure Apply(var state : line_state_t; f : frame_t);
begin
  switch f.kind
  case NEW_TAIL:
    Empty(state, f.line);
    for i : offset_t do
      if i < f.high then
        state.tag[i] := f.queue;
      end;
    end;
    state.fill := f.high;
  case MERGE:
    for i : offset_t do
      if i >= f.low & i < f.high then
        state.tag[i] := f.queue;
      end;
    end;
    state.fill := f.high;
  case COMPLETE, COMPLETE_WRITE:
    Empty(state, (f.line + 1) % LINE_RANGE);
  case COMPLETE_SPILL:
    Empty(state, (f.line + 1) % LINE_RANGE);
    state.tag[0] := f.queue;
    state.fill := 1;
  end;
end;

-- the full line a completing merge sends east
procedure Complete(var state : line_state_t; f : frame_t);
begin
  for i : offset_t do
    if i >= f.low then
      state.tag[i] := f.queue;
    end;
  end;
  state.fill := LINE_BYTES;
end;

function ReadSlot() : slot_index_t;
begin
  if even = (READ_EARLY % 2 = 0) then
    return READ_EARLY;
  end;
  return READ_LATE;
end;

-- the frame that work makes of the line as it stands
function Frame(w : work_t; state : line_state_t) : frame_t;
var f : frame_t;
begin
  undefine f;
  f.kind := w.kind;
  f.queue := w.queue;
  f.line := state.line;
  switch w.kind
  case NEW_TAIL:
    f.low := 0;
    f.high := w.count;
  case COMPLETE_WRITE:
    f.low := 0;
    f.high := LINE_BYTES;
  case MERGE:
    f.low := state.fill;
    f.high := state.fill + w.count;
  else
    f.low := state.fill;
    f.high := LINE_BYTES;
  end;
  return f;
end;

-- a pop's record reaches its port's top input register at the edge
-- before the one that ends pop cycle 7
procedure Send(p : port_index_t; r : record_kind_t);
begin
  records[p][READ_EARLY - 1] := r;
end;

-- B's last pop is decided; its tail update leaves at pop + 14, one edge
-- more than that from the deciding edge
procedure TailUpdate();
begin
  b_update := TAIL_DELAY + 1;
  b_after_a := a_left = 0;
end;

procedure Issue(q : queue_t);
var w : work_t;
var at : slot_index_t;
begin
  at := ReadSlot();
  undefine w;
  w.kind := pending[q].kind;
  w.queue := q;
  cover FLOOD = 0 | pending[q].wait = MERGE_WAIT_LIMIT "pop after the longest wait for its read edge";
  -- A's last pop joins only a hold decided at an earlier edge
  if pending[q].a_last then
    w.late := at = READ_LATE;
    if join_known then
      w.kind := COMPLETE_WRITE;
      a_joined := true;
    end;
    a_left := 0;
    a_age := 0;
    Send(0, A_LAST);
  elsif HELD = 1 & q = shared & b_last then
    TailUpdate();
  end;
  if w.kind = MERGE | w.kind = NEW_TAIL then
    w.count := pending[q].count;
  end;
  slot[at].use := FRAME;
  slot[at].frame := w;
  if w.kind = COMPLETE | w.kind = COMPLETE_SPILL | w.kind = COMPLETE_WRITE then
    lag[q] := lag[q] + 1;
  end;
  Apply(issued[q], Frame(w, issued[q]));
  undefine issued[q].tag;
  undefine pending[q];
  pending[q].valid := false;
end;

procedure Offer(q : queue_t; c : choice_t);
begin
  if FLOOD = 0 then
    frames_left[q] := frames_left[q] - 1;
  end;
  pending[q].valid := true;
  pending[q].wait := 0;
  pending[q].a_last := false;
  switch c
  case MERGE_ONE:
    pending[q].kind := MERGE;
    pending[q].count := 1;
  case COMPLETE_PLAIN:
    pending[q].kind := COMPLETE;
  case COMPLETE_WITH_SPILL:
    pending[q].kind := COMPLETE_SPILL;
  case NEW_TAIL_ONE:
    pending[q].kind := NEW_TAIL;
    pending[q].count := 1;
  case JOIN_HELD:
    pending[q].kind := COMPLETE_WRITE;
  end;
end;

-- a choice is legal for the bytes the scheduler has issued so far
function Legal(q : queue_t; c : choice_t) : boolean;
begin
  switch c
  case NONE:
    return true;
  case MERGE_ONE:
    return issued[q].fill > 0 & issued[q].fill + 1 < LINE_BYTES;
  case COMPLETE_PLAIN, COMPLETE_WITH_SPILL:
    return issued[q].fill > 0;
  else
    return issued[q].fill = 0;
  end;
end;

-- One queue starts with a byte staged and the other with none, as earlier
-- traffic would have left them, so that two frames a queue reach every
-- pair of frame kinds. The held-line run shares the empty queue when A
-- ends in a plain new tail and the other one when A merges behind the
-- staged byte. The turning order may start anywhere.
ruleset plain : boolean; numbering : 0..NUMBERINGS - 1; start_port : port_number_t do
startstate "traffic under way"
var n : 0..QUEUES;
var found : 0..NUMBERINGS;
var size : 0..PORT_NUMBERS;
var rest : 0..15;
var chosen : array [port_number_t] of boolean;
begin
  even := true;
  for i : slot_index_t do
    undefine slot[i];
    slot[i].use := FREE;
  end;
  undefine output;
  output.use := FREE;
  undefine output_data;
  undefine merge;
  undefine merge_queue;
  undefine merge_kind;
  merge_fresh := false;
  undefine new_tail;
  write_valid := false;
  undefine write_queue;
  undefine write_kind;
  egress_valid := false;
  undefine egress_queue;
  undefine egress_expect;
  n := 0;
  for q : queue_t do
    Empty(table[q], 0);
    if n = 0 then
      table[q].fill := 1;
    end;
    n := n + 1;
    for i : offset_t do
      if i < table[q].fill then
        table[q].tag[i] := q;
      end;
    end;
    issued[q] := table[q];
    undefine issued[q].tag;
    merged[q] := table[q];
    undefine pending[q];
    pending[q].valid := false;
    lag[q] := 0;
    frames_left[q] := FRAMES;
  end;
  snoops_left := SNOOPS;

  -- port numbers, the numbering'th set of QUEUES of them
  found := 0;
  for mask := 0 to 15 do
    rest := mask;
    size := 0;
    for b : port_number_t do
      chosen[b] := rest % 2 = 1;
      if chosen[b] then
        size := size + 1;
      end;
      rest := rest / 2;
    end;
    if size = QUEUES & found < NUMBERINGS then
      if found = numbering then
        n := 0;
        for q : queue_t do
          size := 0;
          for b : port_number_t do
            if chosen[b] then
              if size = n then
                number[q] := b;
              end;
              size := size + 1;
            end;
          end;
          n := n + 1;
        end;
      end;
      found := found + 1;
    end;
  end;
  first_port := start_port;
  for q : queue_t do
    edge_wait[q].waiting := false;
    edge_wait[q].snooped := false;
    edge_wait[q].age := 0;
    edge_wait[q].urgent := false;
    for r : queue_t do
      waited_longer[q][r] := false;
    end;
  end;
  snoop_waiting := false;
  snoop_spacing := 0;
  undefine snoop;

  undefine shared;
  a_plain := plain | HELD = 0;
  if HELD = 1 then
    for q : queue_t do
      if (table[q].fill = 0) = a_plain then
        shared := q;
      end;
    end;
  end;
  a_left := 2;
  a_age := 0;
  a_joined := false;
  next_pop_done := false;
  b_state := B_BEFORE;
  b_more := false;
  join_known := false;
  join_next := false;
  for p : port_index_t do
    for j := 0 to READ_EARLY - 1 do
      records[p][j] := NO_RECORD;
    end;
    input_register[p] := NO_RECORD;
  end;
  held_register := NO_RECORD;
  held_valid := false;
  held_due := 0;
  followed := false;
  b_last := false;
  b_update := 0;
  b_after_a := false;
end;
endruleset;

function Allowed(q : queue_t; c : choice_t) : boolean;
begin
  return c = NONE | !(HELD = 1 & q = shared) & !pending[q].valid & frames_left[q] > 0 & Legal(q, c);
end;

-- B's completing pop may be held if it is not B's last pop, A's last pop
-- will be a plain new tail, and that pop is still to come and not A's next
function Holdable(last : boolean) : boolean;
begin
  if HOLD_NOT_LAST_POP = 1 & last then
    return false;
  end;
  if HOLD_AFTER_PLAIN_NEW_TAIL = 1 & !a_plain then
    return false;
  end;
  if HOLD_BEFORE_NEXT_TO_LAST = 1 then
    return a_left = 2;
  end;
  return a_left > 0;
end;

-- One pop of the shared queue's two ports per edge: 1 the pop of A whose
-- next is its last, 2 A's last pop, 3 the first pop of port 0's next
-- message, on another queue, 4 B's completing pop, held or merged, when it
-- is not B's last, 5 the same when it is, and 6 a later pop of port 1. A's
-- earlier pops need nothing and change nothing here.
function PortMove(m : 0..6 * HELD) : boolean;
begin
  switch m
  case 0:
    return true;
  case 1:
    return HELD = 1 & a_left = 2;
  case 2:
    return HELD = 1 & a_left = 1 & !pending[shared].valid;
  case 3:
    return HELD = 1 & a_left = 0 & !next_pop_done;
  case 4, 5:
    return HELD = 1 & b_state = B_BEFORE
           & (Holdable(m = 5) | a_left = 0 & !pending[shared].valid);
  else
    return HELD = 1 & b_state != B_BEFORE & !b_more;
  end;
end;

-- The urgent port that started waiting first leads the turning order in
-- place of first_port. Its waits started in different cycles or in port
-- order, so at most one urgent port has waited longer than all others.
function Lead() : port_number_t;
var longest : boolean;
begin
  if URGENT_LEAD = 1 then
    for p : queue_t do
      if edge_wait[p].urgent then
        longest := true;
        for q : queue_t do
          if q != p & edge_wait[q].urgent & !waited_longer[p][q] then
            longest := false;
          end;
        end;
        if longest then
          return number[p];
        end;
      end;
    end;
  end;
  return first_port;
end;

-- the port at a place of the turning order
function Place(i : place_t) : queue_t;
var lead : port_number_t;
var n : 0..QUEUES;
begin
  lead := Lead();
  n := 0;
  for k : port_number_t do
    for q : queue_t do
      if number[q] = (lead + k) % PORT_NUMBERS then
        if n = i then
          return q;
        end;
        n := n + 1;
      end;
    end;
  end;
  error "turning order has fewer places than ports";
end;

procedure Refuse(q : queue_t);
begin
  if pending[q].wait = MERGE_WAIT_LIMIT then
    error "merge waited past its bound";
  end;
  pending[q].wait := pending[q].wait + 1;
end;

-- One rule is one clock edge. The choices are the work that the ports and
-- the mesh offer in the cycle after it: a pop for the queue at the front
-- of the turning order, a pop for the next one, and a snoop for the queue
-- at place asked - 1 of the order. Under the flood the pops are no choice,
-- and the snoops in the held-line run are for the shared queue.
ruleset first : choice_t; second : choice_t; asked : 0..(SNOOPS > 0 ? QUEUES : 0);
        back : 0..(SNOOPS > 0 ? 1 : 0); move : 0..6 * HELD do
  rule "clock edge"
    (asked > 0 | back = 0) & (asked = 0 | snoops_left > 0 & snoop_spacing = 0)
    & (HELD = 0 | asked = 0 | Place(asked - 1) = shared)
    & PortMove(move)
    & (FLOOD = 0
       & Allowed(Place(0), first) & Allowed(Place(1), second)
       | FLOOD = 1
       & first = NONE & second = NONE & (asked > 0) = (snoop_spacing = 0) & back = 0)
  ==>
  var old_output : slot_t;
  var old_output_data : line_state_t;
  var old_merge : line_state_t;
  var old_merge_queue : queue_t;
  var old_merge_kind : kind_t;
  var old_merge_fresh : boolean;
  var old_new_tail : line_state_t;
  var base : line_state_t;
  var result : line_state_t;
  var f : frame_t;
  var q : queue_t;
  var at : 0..SLOTS;
  var first_queue : queue_t;
  var second_queue : queue_t;
  var idle : array [queue_t] of boolean;
  var granted : array [queue_t] of boolean;
  var stays : array [queue_t] of boolean;
  var starts : array [queue_t] of boolean;
  var open : boolean;
  var snoop_taken : boolean;
  var beyond : boolean;
  var snooped : queue_t;
  var hit : boolean;
  var hold : boolean;
  var joined_late : boolean;
  var joined_early : boolean;
  var b_sent : boolean;
  begin
    -- B's hold is decided on the state before this edge
    hold := HELD = 1 & Holdable(move = 5);
    joined_late := false;
    joined_early := false;
    b_sent := false;
    old_output := output;
    old_output_data := output_data;
    old_merge := merge;
    old_merge_fresh := merge_fresh;
    if merge_fresh then
      old_merge_queue := merge_queue;
      old_merge_kind := merge_kind;
    end;
    old_new_tail := new_tail;
    first_queue := Place(0);
    second_queue := Place(1);
    for r : queue_t do
      idle[r] := !pending[r].valid;
    end;
    if asked > 0 then
      snooped := Place(asked - 1);
    end;

    if HELD = 1 then
      -- A completing write's record register joins A's own record from port
      -- 0's input register with port 1's held line. It is loaded at the end
      -- of pop cycle 7, which is the read edge or, for a read at pop + 9,
      -- the edge before it.
      for j := 0 to 1 do
        if slot[j].use = FRAME & slot[j].frame.kind = COMPLETE_WRITE & slot[j].frame.queue = shared
           & (CAPTURE_AT_POP_7 = 1 & (j = 1 & !even & slot[j].frame.late
                                      | j = 0 & even & !slot[j].frame.late)
              | CAPTURE_AT_POP_7 = 0 & j = 0 & even) then
          if followed then
            if slot[j].frame.late then
              joined_late := true;
            else
              joined_early := true;
            end;
          end;
          if input_register[0] != A_LAST then
            error "completing write took another record for its own bytes";
          end;
          if !held_valid | held_register != B_HELD then
            error "completing write found no held line";
          end;
          held_valid := false;
          held_register := NO_RECORD;
        end;
      end;

      -- held-line register at the end of pop cycle 7 of the held pop
      if held_due = 1 then
        if held_valid then
          error "a port's held-line register loaded twice";
        end;
        held_register := input_register[1];
        held_valid := true;
      end;
      if held_due > 0 then
        held_due := held_due - 1;
      end;

      -- input registers, loaded only with a record
      for p : port_index_t do
        if records[p][0] != NO_RECORD then
          input_register[p] := records[p][0];
        end;
        for j := 0 to READ_EARLY - 2 do
          records[p][j] := records[p][j + 1];
        end;
        records[p][READ_EARLY - 1] := NO_RECORD;
      end;

      join_known := join_known | join_next;
      join_next := false;

      if a_left = 0 & a_age < 2 then
        a_age := a_age + 1;
      end;

      -- B's tail update. L is line 0 of the shared queue, and A's tail
      -- update leaves as long after A's last pop as B's does after B's.
      b_sent := b_update = 1;
      if b_sent then
        if issued[shared].line = 0 | lag[shared] > 0 then
          error "tail update covers bytes not yet written";
        end;
        if !b_after_a then
          error "tail update out of allocation order";
        end;
      end;
      if b_update > 0 then
        b_update := b_update - 1;
      end;
    end;
    cover HELD = 0 | b_sent "tail update of a B whose completing pop was its last";
    cover HELD = 0 | joined_late "join read at pop + 9 with its port's next record already in";
    cover HELD = 0 | joined_early "join read at pop + 8 with its port's next record right behind";

    if even then
      -- egress register takes a completed line at read + 4
      if egress_valid then
        if !Same(old_merge, egress_expect) then
          error "completed line changed before it left east";
        end;
        lag[egress_queue] := lag[egress_queue] - 1;
        egress_valid := false;
        undefine egress_queue;
        undefine egress_expect;
      end;

      -- merge register at read + 2
      merge_fresh := false;
      if old_output.use = FRAME then
        q := old_output.frame.queue;
        f := Frame(old_output.frame, merged[q]);
        base := old_output_data;
        if MERGE_BYPASS = 1 & old_merge_fresh & old_merge_queue = q then
          if NEW_TAIL_BYPASS = 1 & old_merge_kind = COMPLETE_SPILL then
            base := old_new_tail;
          else
            base := old_merge;
          end;
        end;
        -- A completing write reads nothing, and its records carry the line
        -- from A's first byte in it on.
        if f.kind = COMPLETE_WRITE then
          Empty(base, f.line);
        end;
        if f.kind != NEW_TAIL & !Same(base, merged[q]) then
          error "merge did not see the latest bytes of its line";
        end;
        cover FLOOD = 1 | HELD = 1 | f.kind = COMPLETE_WRITE & old_merge_fresh & old_merge_queue = q
          "completing write right behind a frame of its queue";
        cover FLOOD = 1 | HELD = 1 | f.kind != NEW_TAIL & old_merge_fresh & old_merge_queue = q
                          & old_merge_kind = COMPLETE_SPILL
          "merge right behind a completing merge with spill";
        cover FLOOD = 1 | f.kind != NEW_TAIL & old_merge_fresh & old_merge_queue = q
                          & old_merge_kind = NEW_TAIL
          "merge right behind a new tail";
        cover FLOOD = 1 | f.kind != NEW_TAIL & old_merge_fresh & old_merge_queue = q
                          & old_merge_kind = MERGE
          "merge right behind a merge";
        cover FLOOD = 1 | FRAMES = 0 | old_merge_fresh & old_merge_queue != q
          "frame right behind another queue's frame";

        switch f.kind
        case COMPLETE, COMPLETE_SPILL:
          result := base;
          Complete(result, f);
          merge := result;
          egress_valid := true;
          egress_queue := q;
          egress_expect := merged[q];
          Complete(egress_expect, f);
          if f.kind = COMPLETE_SPILL then
            Empty(new_tail, (f.line + 1) % LINE_RANGE);
            new_tail.tag[0] := f.queue;
            new_tail.fill := 1;
          end;
        case MERGE:
          result := base;
          Apply(result, f);
          merge := result;
        case NEW_TAIL:
          Empty(result, f.line);
          Apply(result, f);
          merge := result;
        case COMPLETE_WRITE:
          -- the record register already holds the whole line
          Empty(result, f.line);
          Complete(result, f);
          merge := result;
          egress_valid := true;
          egress_queue := q;
          egress_expect := result;
        end;
        Apply(merged[q], f);
        merge_queue := q;
        merge_kind := f.kind;
        merge_fresh := true;
        write_valid := true;
        write_queue := q;
        write_kind := f.kind;

      elsif old_output.use = SNOOP then
        -- snoop response from the output register
        q := old_output.snoop.queue;
        hit := old_output_data.fill > 0 & old_output_data.line = old_output.snoop.line;
        if hit & old_output.snoop.left then
          error "snoop hit a line that left east before the snoop was taken";
        end;
      end;

      cover SNOOPS = 0 | old_output.use = SNOOP & hit "snoop hits a staged line";
      cover FLOOD = 1 | SNOOPS = 0 | old_output.use = SNOOP & !hit & old_output.snoop.left
        "snoop misses a line that left east";
      cover HELD = 0 | SNOOPS = 0 | old_output.use = SNOOP & old_output.snoop.queue = shared
                       & b_state = B_HELD_POP & !a_joined
        "snoop of the shared queue while B's bytes are held";

      -- read edge
      cover SNOOPS = 0 | slot[0].use = SNOOP & old_output.use = FRAME
            & old_output.frame.queue = slot[0].snoop.queue
        "snoop reads between a frame's read and its write";
      undefine output;
      output.use := FREE;
      undefine output_data;
      if slot[0].use = FRAME then
        output := slot[0];
        output_data := table[slot[0].frame.queue];
      elsif slot[0].use = SNOOP then
        output := slot[0];
        output_data := table[slot[0].snoop.queue];
      end;

    else
      -- write edge at read + 3
      if write_valid then
        q := write_queue;
        switch write_kind
        case COMPLETE_SPILL:
          table[q] := old_new_tail;
        case COMPLETE, COMPLETE_WRITE:
          Empty(table[q], (old_merge.line + 1) % LINE_RANGE);
        else
          table[q] := old_merge;
        end;
        if !Same(table[q], merged[q]) then
          error "bank wrote a line other than the merged one";
        end;
        write_valid := false;
        undefine write_queue;
        undefine write_kind;
      end;
    end;

    -- the next cycle
    for j := 0 to SLOTS - 2 do
      slot[j] := slot[j + 1];
    end;
    undefine slot[SLOTS - 1];
    slot[SLOTS - 1].use := FREE;
    even := !even;

    -- A snoop taken at the last edge reads at the even edge just beyond
    -- the latest one a pop can reserve now, so it goes ahead of every new
    -- reservation and its response comes a fixed time after it was taken.
    cover SNOOPS = 0 | snoop_waiting & slot[ReadSlot()].use = FRAME "snoop edge right behind a frame";
    snoop_taken := snoop_waiting;
    if snoop_waiting then
      at := ReadSlot() + 2;
      if slot[at].use != FREE then
        error "snoop's read edge is already reserved";
      end;
      if SNOOP_SPACING = 1 & slot[at - 2].use = SNOOP then
        error "snoops on neighbouring read edges";
      end;
      slot[at].use := SNOOP;
      slot[at].snoop := snoop;
      snoop_waiting := false;
      undefine snoop;
    end;
    if snoop_spacing > 0 then
      snoop_spacing := snoop_spacing - 1;
    end;

    -- pops, in the turning order on the shared read edge
    at := ReadSlot();
    open := slot[at].use = FREE;
    beyond := slot[at + 2].use = SNOOP;
    cover FLOOD = 0 | URGENT_LEAD = 0 | Lead() != first_port "urgent port leads the order";
    for r : queue_t do
      granted[r] := false;
    end;
    for i : place_t do
      q := Place(i);
      if pending[q].valid then
        if slot[at].use = FREE then
          Issue(q);
          granted[q] := true;
        else
          Refuse(q);
        end;
      end;
    end;

    -- Read-edge waits, as the pop scheduler keeps them. A port claims the
    -- edge when it is free, since every pop here needs a frame. The bank is
    -- the model's only one, so every snoop is for it, and the snoop taken
    -- at this edge has just booked the edge beyond the horizon (at + 2),
    -- which is where the scheduler finds it.
    for r : queue_t do
      stays[r] := !idle[r] & !granted[r];
      starts[r] := stays[r] & !edge_wait[r].waiting & open;
    end;
    for r : queue_t do
      if !stays[r] then
        edge_wait[r].waiting := false;
        edge_wait[r].snooped := false;
        edge_wait[r].age := 0;
        edge_wait[r].urgent := false;
      elsif edge_wait[r].waiting then
        edge_wait[r].snooped := edge_wait[r].snooped | snoop_taken;
        if edge_wait[r].age < LONG_WAIT_AGE then
          edge_wait[r].age := edge_wait[r].age + 1;
        end;
        edge_wait[r].urgent := edge_wait[r].snooped & edge_wait[r].age >= SNOOPED_WAIT_AGE
                               | edge_wait[r].age = LONG_WAIT_AGE;
      elsif starts[r] then
        edge_wait[r].waiting := true;
        edge_wait[r].snooped := beyond;
      end;
      for t : queue_t do
        if starts[r] & starts[t] then
          waited_longer[r][t] := number[r] < number[t];
        elsif starts[r] then
          waited_longer[r][t] := false;
        elsif starts[t] then
          waited_longer[r][t] := true;
        end;
      end;
    end;

    -- Order entries of a port that is not waiting are never read, so the
    -- model clears them to keep one state for each order of the waits.
    for r : queue_t do
      for t : queue_t do
        if r = t | !edge_wait[r].waiting | !edge_wait[t].waiting then
          waited_longer[r][t] := false;
        end;
      end;
    end;
    first_port := (first_port + 1) % PORT_NUMBERS;

    -- new work, taken at this edge
    if first != NONE then
      Offer(first_queue, first);
    end;
    if second != NONE then
      Offer(second_queue, second);
    end;
    if FLOOD = 1 then
      for r : queue_t do
        if idle[r] then
          Offer(r, NEW_TAIL_ONE);
        end;
      end;
    end;
    -- the two ports of the shared queue
    switch move
    case 1:
      Send(0, OTHER);
      a_left := 1;
    case 2:
      pending[shared].valid := true;
      pending[shared].wait := 0;
      if a_plain then
        pending[shared].kind := NEW_TAIL;
      else
        pending[shared].kind := MERGE;
      end;
      pending[shared].count := 1;
      pending[shared].a_last := true;
    case 3:
      -- an empty record, right behind A's joining last one when a_age is 1
      Send(0, OTHER);
      next_pop_done := true;
      followed := a_age = 1 & a_joined;
    case 4, 5:
      b_last := move = 5;
      if hold then
        b_state := B_HELD_POP;
        Send(1, B_HELD);
        held_due := READ_EARLY + 1;
        join_next := true;
        if b_last then
          TailUpdate();
        end;
      else
        b_state := B_MERGING;
        pending[shared].valid := true;
        pending[shared].wait := 0;
        pending[shared].kind := COMPLETE;
        pending[shared].a_last := false;
      end;
    case 6:
      Send(1, OTHER);
      b_more := true;
    end;

    -- A's last pop made a new tail while B's bytes are held
    if HELD = 1 & b_state = B_HELD_POP & a_left = 0 & !a_joined then
      error "held line will never be joined";
    end;

    if asked > 0 then
      if FLOOD = 0 then
        snoops_left := snoops_left - 1;
      end;
      q := snooped;
      snoop_waiting := true;
      -- mesh_snp_ready stays low until the next snoop's edge is two
      -- read edges later, so snoops take at most every other read edge
      if SNOOP_SPACING = 0 then
        snoop_spacing := 1;
      elsif even then
        snoop_spacing := 2;
      else
        snoop_spacing := 3;
      end;
      snoop.queue := q;
      snoop.line := (issued[q].line + LINE_RANGE - back) % LINE_RANGE;
      snoop.left := back = 1 & lag[q] = 0;
    end;
  end;
endruleset;

invariant "the bank's tables hold only committed lines"
  forall q : queue_t do
    table[q].fill < LINE_BYTES
  end;
