-- SIZES
-- Scaled from the slice: quads of 1 or 2 lines over 2 addresses, and pairs only
-- when both quads have a single line (8 of 16 in the slice).
const
  ADDRESSES: 2;
  PAIR_MAX: 1;
  UNION_MAX: 2;
  SLOTS: 4;
  REQUEST_DEPTH: 2;
  REQUEST_CREDITS: 2;    -- per port
  FIFO_DEPTH: 2;
  LANE_CREDITS: 2;

type
  line_t: 0..ADDRESSES-1;
  line_set_t: 0..7;      -- one bit per address
  slot_t: 0..SLOTS-1;
  port_t: 0..1;
  position_t: 0..UNION_MAX-1;
  free_t: 0..UNION_MAX;

  quad_t: record
    valid: boolean;
    view: 0..1;
    lines: line_set_t;
    second: boolean;     -- eye-1 quad of an open pair (S11 only)
    tag: boolean;        -- alternates with every accepted quad
  end;

  request_t: record
    line: line_t;
    slot: slot_t;
  end;

  entry_t: record
    base: slot_t;
    named: array [position_t] of boolean;
    free: free_t;
    tag: boolean;
  end;

  pair_buffer_t: record
    valid: boolean;
    lines: line_set_t;
    base: slot_t;
  end;

var
  stall: boolean;
  s10: quad_t;
  s11: quad_t;
  pair_buffer: pair_buffer_t;
  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  request_credits: array [port_t] of 0..REQUEST_CREDITS;
  fifo: array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count: 0..FIFO_DEPTH;
  lane: array [0..LANE_CREDITS-1] of entry_t;   -- lane link and lane_output, credits taken
  lane_count: 0..LANE_CREDITS;
  ring_head: slot_t;
  ring_used: 0..SLOTS;
  input_tag: boolean;
  filter_tag: boolean;

-- FUNCTIONS
function has_line(lines: line_set_t; line: line_t): boolean;
begin
  return (lines >> line) % 2 = 1;
end;

function size_of(lines: line_set_t): 0..3;
var count: 0..3;
begin
  count := 0;
  for l: line_t do
    if has_line(lines, l) then count := count + 1; end;
  end;
  return count;
end;

-- rank of a line among the lines of a set, in address order
function rank_of(lines: line_set_t; line: line_t): 0..2;
var count: 0..2;
begin
  count := 0;
  for l: line_t do
    if l < line & has_line(lines, l) then count := count + 1; end;
  end;
  return count;
end;

function without(lines: line_set_t; removed: line_set_t): line_set_t;
var result: line_set_t;
begin
  result := 0;
  for l: line_t do
    if has_line(lines, l) & !has_line(removed, l) then result := result + (1 << l); end;
  end;
  return result;
end;

function slot_add(base: slot_t; offset: 0..SLOTS): slot_t;
begin
  return (base + offset) % SLOTS;
end;

function slot_assigned(k: slot_t): boolean;
begin
  return (k + SLOTS - ring_head + ring_used) % SLOTS < ring_used;
end;

function entry_names(e: entry_t; k: slot_t): boolean;
begin
  for i: position_t do
    if e.named[i] & slot_add(e.base, i) = k then
      return true;
    end;
  end;
  return false;
end;

function slot_queued(k: slot_t): boolean;
begin
  for i := 0 to REQUEST_DEPTH - 1 do
    if i < request_count then
      if requests[i].slot = k then return true; end;
    end;
  end;
  return false;
end;

function slot_named(k: slot_t): boolean;
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if entry_names(fifo[i], k) then return true; end;
    end;
  end;
  for i := 0 to LANE_CREDITS - 1 do
    if i < lane_count then
      if entry_names(lane[i], k) then return true; end;
    end;
  end;
  return false;
end;

-- Filter-unit rule, seen from the slice: every line the entry names has left
-- the request queue.
function head_takeable(): boolean;
begin
  if lane_count = 0 then return false; end;
  for i: position_t do
    if lane[0].named[i] & slot_queued(slot_add(lane[0].base, i)) then return false; end;
  end;
  return true;
end;

function opens_pair(): boolean;
begin
  return s11.valid & !s11.second & s11.view = 0 & size_of(s11.lines) <= PAIR_MAX
       & s10.valid & s10.view = 1 & size_of(s10.lines) <= PAIR_MAX;
end;

-- CLOCK
-- One rule is one rising edge. The ruleset picks what the front offers to S10
-- (0 for an empty slot, 1 to 7 an eye-0 quad, 9 to 15 an eye-1 quad, by line
-- set over the addresses in use) and which credit pulses arrive. An offer is
-- taken only when not stalled.
ruleset offer: 0..15; port0_pulse: boolean; port1_pulse: boolean; lane_pulse: boolean do
  rule "clock"
    (offer = 0 | offer % 8 != 0)
    & offer % 8 < (1 << ADDRESSES)
    & (stall -> offer = 0)
    & (port0_pulse -> request_credits[0] < REQUEST_CREDITS)
    & (port1_pulse -> request_credits[1] < REQUEST_CREDITS)
    & (lane_pulse -> head_takeable())
  ==>
  var
    sent: 0..2;
    port_free: array [port_t] of boolean;
    e: entry_t;
    new_lines: line_set_t;
    union_lines: line_set_t;
    base: slot_t;
    issue_count: 0..3;
    opened: boolean;
    need: 0..3;
  begin
    -- REQUEST QUEUE TO PORTS
    -- Up to two requests from the head, the older one on port 0 when it has a credit.
    sent := 0;
    for p: port_t do
      port_free[p] := request_credits[p] > 0;
    end;
    for p: port_t do
      if port_free[p] & sent < request_count then
        assert !isundefined(requests[sent].slot) "request lost in the queue";
        assert slot_assigned(requests[sent].slot) "request for a slot not assigned";
        request_credits[p] := request_credits[p] - 1;
        sent := sent + 1;
      end;
    end;
    for i := 0 to REQUEST_DEPTH - 1 do
      if i + sent < request_count then
        requests[i] := requests[i + sent];
      else
        undefine requests[i];
      end;
    end;
    request_count := request_count - sent;

    if port0_pulse then
      request_credits[0] := request_credits[0] + 1;
    end;
    if port1_pulse then
      request_credits[1] := request_credits[1] + 1;
    end;

    -- LANE TAKEN AND SLOTS FREED
    if lane_pulse then
      e := lane[0];
      assert e.tag = filter_tag "lane data lost, repeated or out of order";
      filter_tag := !filter_tag;
      for i := 0 to LANE_CREDITS - 1 do
        if i + 1 < lane_count then
          lane[i] := lane[i + 1];
        else
          undefine lane[i];
        end;
      end;
      lane_count := lane_count - 1;

      assert e.free <= ring_used "ring freed past its head";
      assert slot_add(ring_head, SLOTS - ring_used) = e.base | e.free = 0 "slots freed out of order";
      ring_used := ring_used - e.free;
      for i := 0 to UNION_MAX - 1 do
        if i < e.free then
          assert !slot_queued(slot_add(e.base, i)) "slot freed with its request still queued";
          assert !slot_named(slot_add(e.base, i)) "slot freed before its last use";
          assert !(pair_buffer.valid & slot_add(e.base, i) = pair_buffer.base) "slot freed while the pair is open";
        end;
      end;
      undefine e;
    end;

    -- FIFO TO LANE LINK
    if fifo_count > 0 & lane_count < LANE_CREDITS then
      lane[lane_count] := fifo[0];
      lane_count := lane_count + 1;
      for i := 0 to FIFO_DEPTH - 1 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        else
          undefine fifo[i];
        end;
      end;
      fifo_count := fifo_count - 1;
    end;

    -- S11 ISSUE
    opened := false;
    if !stall & s11.valid then
      opened := opens_pair();
      if s11.second then
        assert pair_buffer.valid "eye-1 quad of a pair with no pair open";
        new_lines := without(s11.lines, pair_buffer.lines);
        union_lines := pair_buffer.lines + new_lines;
        base := pair_buffer.base;
        assert slot_add(base, size_of(pair_buffer.lines)) = ring_head "pair slots not contiguous";
      else
        assert !pair_buffer.valid "pair left open";
        new_lines := s11.lines;
        union_lines := s11.lines;
        base := ring_head;
      end;
      issue_count := size_of(new_lines);

      assert request_count + issue_count <= REQUEST_DEPTH "request queue overflow";
      assert fifo_count < FIFO_DEPTH "latency FIFO overflow";
      assert ring_used + issue_count <= SLOTS "slot ring overflow";

      -- requests in union order, new lines after the eye-0 lines
      for l: line_t do
        if has_line(new_lines, l) then
          assert !slot_queued(ring_head) & !slot_named(ring_head) "slot reused before its last use";
          requests[request_count].line := l;
          requests[request_count].slot := ring_head;
          request_count := request_count + 1;
          ring_head := slot_add(ring_head, 1);
          ring_used := ring_used + 1;
        end;
      end;

      undefine e;
      e.base := base;
      for i: position_t do
        e.named[i] := false;
      end;
      for l: line_t do
        if has_line(s11.lines, l) then
          if s11.second & has_line(pair_buffer.lines, l) then
            e.named[rank_of(pair_buffer.lines, l)] := true;
          elsif s11.second then
            e.named[size_of(pair_buffer.lines) + rank_of(new_lines, l)] := true;
          else
            e.named[rank_of(s11.lines, l)] := true;
          end;
        end;
      end;
      for i: position_t do
        if e.named[i] then
          assert slot_assigned(slot_add(e.base, i)) "lane data names a slot not assigned";
        end;
      end;
      e.tag := s11.tag;
      if opened then
        e.free := 0;
        pair_buffer.valid := true;
        pair_buffer.lines := s11.lines;
        pair_buffer.base := base;
      else
        e.free := size_of(union_lines);
        undefine pair_buffer;
        pair_buffer.valid := false;
      end;
      fifo[fifo_count] := e;
      fifo_count := fifo_count + 1;
    end;

    -- ADVANCE
    if !stall then
      s11 := s10;
      if s11.valid then
        s11.second := opened;
      end;
      undefine s10;
      s10.valid := false;
      if offer != 0 then
        s10.valid := true;
        s10.view := offer / 8;
        s10.lines := offer % 8;
        s10.tag := input_tag;
        input_tag := !input_tag;
      end;
    end;

    -- STALL REGISTER
    -- Room after this edge for the quad now in S11 at its full line count, even
    -- for a pair's eye-1 quad, and with no credit counted for the next cycle.
    need := s11.valid ? size_of(s11.lines) : 0;
    stall := s11.valid
           & (request_count + need > REQUEST_DEPTH
              | fifo_count + 1 > FIFO_DEPTH
              | ring_used + need > SLOTS);
  end;
end;

-- RESET
startstate
begin
  undefine requests;
  undefine fifo;
  undefine lane;
  undefine s10;
  undefine s11;
  undefine pair_buffer;
  stall := false;
  s10.valid := false;
  s11.valid := false;
  pair_buffer.valid := false;
  request_count := 0;
  request_credits[0] := REQUEST_CREDITS;
  request_credits[1] := REQUEST_CREDITS;
  fifo_count := 0;
  lane_count := 0;
  ring_head := 0;
  ring_used := 0;
  input_tag := false;
  filter_tag := false;
end;

-- PROPERTIES
invariant "pair open only for its eye-1 quad"
  pair_buffer.valid -> s11.valid & s11.second & s11.view = 1;

invariant "eye-1 quad of a pair follows its eye-0 quad"
  s11.valid & s11.second -> pair_buffer.valid;

-- Every queue below the stall drains on its own, so a hold with nothing left
-- below it would last for ever.
invariant "no deadlock"
  stall -> request_count > 0 | fifo_count > 0 | lane_count > 0;
