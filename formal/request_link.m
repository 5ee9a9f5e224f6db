-- SIZES
const
  SLICES: 2;
  BANKS: 2;
  LINES: 2;
  SLOTS: 4;
  PORTS: 2;
  GROUP_MAX: 2;          -- lines issued by one lone quad or pair
  REQUEST_CREDITS: 2;    -- also the depth of each spine request port queue
  LANE_DEPTH: 2;         -- latency FIFO, lane link and lane_output together

type
  slice_t: scalarset(SLICES);
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  port_t: 0..PORTS-1;
  index_t: 0..GROUP_MAX-1;
  group_size_t: 1..GROUP_MAX;
  free_t: 0..GROUP_MAX;

  request_t: record
    line: line_t;
    slot: slot_t;
  end;

  entry_t: record
    base: slot_t;
    named: array [index_t] of boolean;
    free: free_t;
  end;

  slice_state_t: record
    ring_head: slot_t;
    ring_used: 0..SLOTS;
    request_credits: array [port_t] of 0..REQUEST_CREDITS;
  end;

  -- link and spine queue of one request port, oldest first
  port_queue_t: record
    entries: array [0..REQUEST_CREDITS-1] of request_t;
    count: 0..REQUEST_CREDITS;
  end;

  -- latency FIFO, lane link and lane_output queue of one slice
  lane_queue_t: record
    entries: array [0..LANE_DEPTH-1] of entry_t;
    count: 0..LANE_DEPTH;
  end;

  bank_register_t: record
    valid: boolean;
    line: line_t;
    mask: array [slice_t] of boolean;
    slot: array [slice_t] of slot_t;
  end;

  -- lines the filter unit holds, by slot, and where it expects the next entry
  filter_state_t: record
    stored: array [slot_t] of line_t;
    tail: slot_t;
  end;

var
  slice: array [slice_t] of slice_state_t;
  port: array [slice_t] of array [port_t] of port_queue_t;
  lane: array [slice_t] of lane_queue_t;
  bank: array [bank_t] of bank_register_t;
  filter: array [slice_t] of filter_state_t;
  outstanding: array [slice_t] of array [slot_t] of boolean;
  requested: array [slice_t] of array [slot_t] of line_t;

-- FUNCTIONS
function bank_of(line: line_t): bank_t;
begin
  return line % BANKS;
end;

function slot_add(base: slot_t; offset: 0..SLOTS): slot_t;
begin
  return (base + offset) % SLOTS;
end;

function entry_names(e: entry_t; k: slot_t): boolean;
begin
  for i: index_t do
    if e.named[i] & slot_add(e.base, i) = k then
      return true;
    end;
  end;
  return false;
end;

function request_copies(s: slice_t; k: slot_t): 0..8;
var copies: 0..8;
begin
  copies := 0;
  for p: port_t do
    for i := 0 to REQUEST_CREDITS - 1 do
      if i < port[s][p].count then
        if port[s][p].entries[i].slot = k then copies := copies + 1; end;
      end;
    end;
  end;
  for b: bank_t do
    if bank[b].valid then
      if bank[b].mask[s] then
        if bank[b].slot[s] = k then copies := copies + 1; end;
      end;
    end;
  end;
  return copies;
end;

function slot_in_use(s: slice_t; k: slot_t): boolean;
begin
  if request_copies(s, k) > 0 | outstanding[s][k] | !isundefined(filter[s].stored[k]) then
    return true;
  end;
  for i := 0 to LANE_DEPTH - 1 do
    if i < lane[s].count then
      if entry_names(lane[s].entries[i], k) then return true; end;
    end;
  end;
  return false;
end;

-- between the ring tail and head
function slot_assigned(s: slice_t; k: slot_t): boolean;
begin
  return (k + SLOTS - slice[s].ring_head + slice[s].ring_used) % SLOTS < slice[s].ring_used;
end;

function head_matches(s: slice_t; p: port_t; line: line_t): boolean;
begin
  return port[s][p].count > 0 & port[s][p].entries[0].line = line;
end;

-- Leaving the spine queue returns the credit at once. A later return only
-- narrows what the slice may do, so it is not modelled.
procedure pop_port(s: slice_t; p: port_t);
begin
  for i := 0 to REQUEST_CREDITS - 2 do
    if i + 1 < port[s][p].count then
      port[s][p].entries[i] := port[s][p].entries[i + 1];
    else
      undefine port[s][p].entries[i];
    end;
  end;
  undefine port[s][p].entries[REQUEST_CREDITS - 1];
  port[s][p].count := port[s][p].count - 1;

  assert slice[s].request_credits[p] < REQUEST_CREDITS "request credit beyond its count";
  slice[s].request_credits[p] := slice[s].request_credits[p] + 1;
end;

procedure push_lane(s: slice_t; e: entry_t);
begin
  assert lane[s].count < LANE_DEPTH "latency FIFO overflow";
  lane[s].entries[lane[s].count] := e;
  lane[s].count := lane[s].count + 1;
end;

procedure push_request(s: slice_t; p: port_t; line: line_t; k: slot_t);
begin
  assert !slot_in_use(s, k) "slot reused before its last use";
  assert slice[s].request_credits[p] > 0 "request sent without a credit";
  assert port[s][p].count < REQUEST_CREDITS "request port queue overflow";
  port[s][p].entries[port[s][p].count].line := line;
  port[s][p].entries[port[s][p].count].slot := k;
  port[s][p].count := port[s][p].count + 1;
  slice[s].request_credits[p] := slice[s].request_credits[p] - 1;
  outstanding[s][k] := true;
  requested[s][k] := line;
end;

-- SLICE ISSUE
-- One lone quad or one pair leaves S11 with the stall having made room, and
-- its requests go out on the ports given (one credit each). The lines of a
-- group are distinct, so with two addresses the second line is the other one.
-- A pair's first entry names the eye-0 lines (the first split slots). The
-- second names the whole union, because naming fewer shared lines changes
-- nothing once the first entry has waited for them.
ruleset s: slice_t; size: group_size_t; first: line_t; paired: boolean; split: group_size_t;
        first_port: port_t; second_port: port_t do
  rule "issue group"
    size <= SLOTS - slice[s].ring_used
    & (paired ? 2 : 1) <= LANE_DEPTH - lane[s].count
    & split <= size
    & (!paired -> split = 1)
    & (size = 1 -> second_port = 0)
    & (size = 1 | first_port != second_port
       ? slice[s].request_credits[first_port] > 0 & slice[s].request_credits[second_port] > 0
       : slice[s].request_credits[first_port] = REQUEST_CREDITS)
  ==>
  var
    e: entry_t;
    base: slot_t;
  begin
    base := slice[s].ring_head;

    push_request(s, first_port, first, base);
    if size = 2 then
      push_request(s, second_port, (first + 1) % LINES, slot_add(base, 1));
    end;
    slice[s].ring_head := slot_add(base, size);
    slice[s].ring_used := slice[s].ring_used + size;

    -- lone or first entry
    e.base := base;
    for i: index_t do
      e.named[i] := i < (paired ? split : size);
    end;
    e.free := paired ? 0 : size;
    push_lane(s, e);

    -- second entry of a pair
    if paired then
      for i: index_t do
        e.named[i] := i < size;
      end;
      e.free := size;
      push_lane(s, e);
    end;
  end;
end;

-- CROSSBAR ARBITRATION
-- The winner is any head for the bank, which covers every round-robin order.
-- The other slice joins with a head that holds the same line. When both of its
-- heads do, joined picks which one, to cover either choice.
ruleset b: bank_t; s: slice_t; p: port_t; joined: port_t do
  rule "bank arbitration"
    !bank[b].valid & port[s][p].count > 0 & bank_of(port[s][p].entries[0].line) = b
  ==>
  var line: line_t;
  begin
    line := port[s][p].entries[0].line;
    bank[b].valid := true;
    bank[b].line := line;
    for t: slice_t do
      bank[b].mask[t] := false;
    end;

    bank[b].mask[s] := true;
    bank[b].slot[s] := port[s][p].entries[0].slot;
    pop_port(s, p);

    for t: slice_t do
      if t != s then
        if head_matches(t, joined, line) then
          bank[b].mask[t] := true;
          bank[b].slot[t] := port[t][joined].entries[0].slot;
          pop_port(t, joined);
        elsif head_matches(t, 1 - joined, line) then
          bank[b].mask[t] := true;
          bank[b].slot[t] := port[t][1 - joined].entries[0].slot;
          pop_port(t, 1 - joined);
        end;
      end;
    end;
  end;
end;

-- L1 BANKS
-- A granted line reaches the filter unit of every slice in the mask.
ruleset b: bank_t do
  rule "bank grant"
    bank[b].valid
  ==>
  begin
    for t: slice_t do
      if bank[b].mask[t] then
        assert outstanding[t][bank[b].slot[t]] "request granted twice";
        assert isundefined(filter[t].stored[bank[b].slot[t]]) "line returned into a slot still holding one";
        outstanding[t][bank[b].slot[t]] := false;
        filter[t].stored[bank[b].slot[t]] := bank[b].line;
      end;
    end;
    undefine bank[b];
    bank[b].valid := false;
  end;
end;

-- LANE DATA
ruleset s: slice_t do
  -- The filter unit takes the head only when every line it names has come
  -- back, and forgets the lines of the slots that the entry frees. The
  -- lane_credit pulse frees the same slots in the slice ring.
  rule "filter takes lane data"
    lane[s].count > 0
    & forall i: index_t do
        lane[s].entries[0].named[i] -> !isundefined(filter[s].stored[slot_add(lane[s].entries[0].base, i)])
      end
  ==>
  var e: entry_t;
  begin
    e := lane[s].entries[0];
    assert e.base = filter[s].tail "lane data out of order";
    for i: index_t do
      if e.named[i] then
        assert slot_assigned(s, slot_add(e.base, i)) "lane data names a slot not assigned";
        assert filter[s].stored[slot_add(e.base, i)] = requested[s][slot_add(e.base, i)] "filter read a line of another quad";
      end;
    end;

    for i := 0 to GROUP_MAX - 1 do
      if i < e.free then
        undefine filter[s].stored[slot_add(e.base, i)];
        undefine requested[s][slot_add(e.base, i)];
      end;
    end;
    filter[s].tail := slot_add(e.base, e.free);

    for i := 0 to LANE_DEPTH - 2 do
      if i + 1 < lane[s].count then
        lane[s].entries[i] := lane[s].entries[i + 1];
      else
        undefine lane[s].entries[i];
      end;
    end;
    undefine lane[s].entries[LANE_DEPTH - 1];
    lane[s].count := lane[s].count - 1;

    assert e.free <= slice[s].ring_used "ring freed past its head";
    slice[s].ring_used := slice[s].ring_used - e.free;
  end;
end;

-- RESET
startstate
begin
  undefine slice;
  undefine port;
  undefine lane;
  undefine bank;
  undefine filter;
  undefine requested;
  for s: slice_t do
    slice[s].ring_head := 0;
    slice[s].ring_used := 0;
    for p: port_t do
      slice[s].request_credits[p] := REQUEST_CREDITS;
      port[s][p].count := 0;
    end;
    lane[s].count := 0;
    filter[s].tail := 0;
    for k: slot_t do
      outstanding[s][k] := false;
    end;
  end;
  for b: bank_t do
    bank[b].valid := false;
  end;
end;

-- PROPERTIES
invariant "request credits conserved"
  forall s: slice_t do forall p: port_t do
    slice[s].request_credits[p] + port[s][p].count = REQUEST_CREDITS
  end end;

invariant "slots in flight are assigned"
  forall s: slice_t do forall k: slot_t do
    (outstanding[s][k] | !isundefined(filter[s].stored[k])) -> slot_assigned(s, k)
  end end;

-- Without new groups every other rule moves a message on, so a slice with
-- work in flight and nothing able to move is a deadlock.
function progress_possible(): boolean;
begin
  for b: bank_t do
    if bank[b].valid then return true; end;
  end;
  for s: slice_t do
    for p: port_t do
      if port[s][p].count > 0 then
        if !bank[bank_of(port[s][p].entries[0].line)].valid then return true; end;
      end;
    end;
    if lane[s].count > 0 then
      if forall i: index_t do
           lane[s].entries[0].named[i] -> !isundefined(filter[s].stored[slot_add(lane[s].entries[0].base, i)])
         end then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "no deadlock"
  (exists s: slice_t do slice[s].ring_used > 0 end) -> progress_possible();
