-- Messages between the tracker, one bank and L2, in any order the channels allow

const
  -- 0 is the protocol as specified, 1 to 3 are seeded faults that must fail
  FAULT: 0;

  ENTRIES: 2;
  SLOTS: 3;
  LINES: 3;
  SETS: 2;
  CORRUPTIONS: 2;
  RESETS: 1;

  -- Every slot has at most one READ and every entry at most one INSTALL in the bank.
  REQ_DEPTH: SLOTS + ENTRIES;
  RSP_DEPTH: SLOTS;

type
  Entry: scalarset(ENTRIES);
  Slot: 0..SLOTS-1;
  Line: 0..LINES-1;
  Set: 0..SETS-1;
  Count: 0..SLOTS;

  EntryState: enum { LOOKUP, FETCHING, INSTALLED, FAILED };

  TrackerEntry: record
    valid: boolean;
    state: EntryState;
    line: Line;
    reads: Count;
    slots: Count;
    filled: boolean;
    fill_data: Line;
    refetched: boolean;
    fetch_pending: boolean;
  end;

  SlotState: enum { FREE, AT_F5, READING, WAITING, REPLAY, DONE };

  ReorderSlot: record
    state: SlotState;
    line: Line;
    entry: Entry;
    fault: boolean;
    data: Line;
  end;

  RequestOp: enum { READ, INSTALL };

  Request: record
    op: RequestOp;
    line: Line;
    slot: Slot;
    data: Line;
  end;

  Response: record
    hit: boolean;
    slot: Slot;
    data: Line;
  end;

  Fetch: record
    asked: boolean;
    line: Line;
  end;

  -- The tag word keeps the whole line, which stands in for the bank tag.
  BankSet: record
    valid: boolean;
    parity_ok: boolean;
    line: Line;
    data: Line;
  end;

var
  tracker: array [Entry] of TrackerEntry;
  rob: array [Slot] of ReorderSlot;
  head: Slot;
  tail: Slot;
  requests: array [0..REQ_DEPTH-1] of Request;
  request_count: 0..REQ_DEPTH;
  responses: array [0..RSP_DEPTH-1] of Response;
  response_count: 0..RSP_DEPTH;
  l2: array [Entry] of Fetch;
  bank: array [Set] of BankSet;
  corruptions_left: 0..CORRUPTIONS;
  resets_left: 0..RESETS;

-- Common functions

function SetOf(line: Line): Set;
begin
  if line = LINES-1 then
    return 1;
  endif;
  return 0;
end;

function NextSlot(s: Slot): Slot;
begin
  if s = SLOTS-1 then
    return 0;
  endif;
  return s + 1;
end;

function AtF5(): boolean;
begin
  return exists s: Slot do rob[s].state = AT_F5 endexists;
end;

function TagIntact(line: Line): boolean;
var set: Set;
begin
  set := SetOf(line);
  return bank[set].valid & bank[set].parity_ok & bank[set].line = line;
end;

function AttachedSlots(e: Entry): Count;
var count: Count;
begin
  count := 0;
  for s: Slot do
    if (rob[s].state = READING | rob[s].state = WAITING | rob[s].state = REPLAY) & rob[s].entry = e then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function ReadsInBank(e: Entry): Count;
var count: Count;
begin
  count := 0;
  for i: 0..REQ_DEPTH-1 do
    if i < request_count & requests[i].op = READ & rob[requests[i].slot].entry = e then
      count := count + 1;
    endif;
  endfor;
  for i: 0..RSP_DEPTH-1 do
    if i < response_count & rob[responses[i].slot].entry = e then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure ClearSlot(s: Slot);
begin
  undefine rob[s];
  rob[s].state := FREE;
end;

procedure ClearEntry(e: Entry);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure ClearBank();
begin
  for set: Set do
    undefine bank[set];
    bank[set].valid := false;
  endfor;
end;

procedure FreeIfIdle(e: Entry);
begin
  if tracker[e].reads = 0 & tracker[e].slots = 0 then
    ClearEntry(e);
  endif;
end;

procedure SendRequest(op: RequestOp; line: Line; s: Slot; data: Line);
begin
  assert request_count < REQ_DEPTH "bank request channel overflow";
  requests[request_count].op := op;
  requests[request_count].line := line;
  requests[request_count].slot := s;
  requests[request_count].data := data;
  request_count := request_count + 1;
end;

procedure SendRead(s: Slot);
var e: Entry;
begin
  e := rob[s].entry;
  assert request_count < REQ_DEPTH "bank request channel overflow";
  requests[request_count].op := READ;
  requests[request_count].line := rob[s].line;
  requests[request_count].slot := s;
  request_count := request_count + 1;
  tracker[e].reads := tracker[e].reads + 1;
  rob[s].state := READING;
end;

procedure PopRequest();
begin
  for i: 0..REQ_DEPTH-2 do
    requests[i] := requests[i+1];
  endfor;
  undefine requests[REQ_DEPTH-1];
  request_count := request_count - 1;
end;

procedure PopResponse();
begin
  for i: 0..RSP_DEPTH-2 do
    responses[i] := responses[i+1];
  endfor;
  undefine responses[RSP_DEPTH-1];
  response_count := response_count - 1;
end;

-- Slot completion

procedure CompleteRecord(s: Slot; data: Line);
var e: Entry;
begin
  e := rob[s].entry;
  assert rob[s].state = READING "record for a slot without a READ";
  assert data = rob[s].line "slot returns another line's record";
  rob[s].state := DONE;
  rob[s].fault := false;
  rob[s].data := data;
  tracker[e].slots := tracker[e].slots - 1;
end;

procedure CompleteFault(s: Slot);
var e: Entry;
begin
  e := rob[s].entry;
  assert rob[s].state != FREE & rob[s].state != DONE "slot completes twice";
  rob[s].state := DONE;
  rob[s].fault := true;
  tracker[e].slots := tracker[e].slots - 1;
end;

procedure FailWaiting(e: Entry);
begin
  for s: Slot do
    if rob[s].state = WAITING & rob[s].entry = e then
      CompleteFault(s);
    endif;
  endfor;
end;

startstate "reset"
begin
  for e: Entry do
    ClearEntry(e);
    undefine l2[e];
    l2[e].asked := false;
  endfor;
  for s: Slot do
    ClearSlot(s);
  endfor;
  head := 0;
  tail := 0;
  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
  ClearBank();
  corruptions_left := CORRUPTIONS;
  resets_left := RESETS;
end;

-- Query accepted

ruleset line: Line do
  rule "query"
    rob[tail].state = FREE & !AtF5()
  ==>
  begin
    rob[tail].state := AT_F5;
    rob[tail].line := line;
    tail := NextSlot(tail);
  end;
end;

-- F5 match, then join, allocate or hold

ruleset s: Slot do
  rule "F5 join"
    rob[s].state = AT_F5
    & exists e: Entry do tracker[e].valid & tracker[e].line = rob[s].line endexists
  ==>
  var e: Entry;
  begin
    for candidate: Entry do
      if tracker[candidate].valid & tracker[candidate].line = rob[s].line then
        e := candidate;
      endif;
    endfor;
    rob[s].entry := e;
    tracker[e].slots := tracker[e].slots + 1;
    switch tracker[e].state
      case LOOKUP, INSTALLED:
        SendRead(s);
      case FETCHING:
        rob[s].state := WAITING;
      case FAILED:
        CompleteFault(s);
    endswitch;
  end;

  rule "F5 allocate"
    rob[s].state = AT_F5
    & !exists e: Entry do tracker[e].valid & tracker[e].line = rob[s].line endexists
    & (FAULT = 2 | !exists e: Entry do tracker[e].valid & SetOf(tracker[e].line) = SetOf(rob[s].line) endexists)
    & exists e: Entry do !tracker[e].valid endexists
  ==>
  var e: Entry;
  begin
    for candidate: Entry do
      if !tracker[candidate].valid then
        e := candidate;
      endif;
    endfor;
    tracker[e].valid := true;
    tracker[e].state := LOOKUP;
    tracker[e].line := rob[s].line;
    tracker[e].reads := 0;
    tracker[e].slots := 1;
    tracker[e].filled := false;
    tracker[e].refetched := false;
    tracker[e].fetch_pending := false;
    rob[s].entry := e;
    SendRead(s);
  end;
end;

-- Bank serves its requests in issue order

rule "bank"
  request_count > 0
==>
var request: Request;
    set: Set;
begin
  request := requests[0];
  PopRequest();
  set := SetOf(request.line);
  switch request.op
    case READ:
      assert response_count < RSP_DEPTH "bank response channel overflow";
      responses[response_count].slot := request.slot;
      if bank[set].valid & bank[set].parity_ok & bank[set].line = request.line then
        responses[response_count].hit := true;
        responses[response_count].data := bank[set].data;
      else
        responses[response_count].hit := false;
      endif;
      response_count := response_count + 1;
    case INSTALL:
      for e: Entry do
        assert !(tracker[e].valid & tracker[e].line != request.line & SetOf(tracker[e].line) = set)
          "install evicts a line that a live entry depends on";
      endfor;
      bank[set].valid := true;
      bank[set].parity_ok := true;
      bank[set].line := request.line;
      bank[set].data := request.data;
  endswitch;
end;

-- Tag word loses its parity until the next install

ruleset set: Set do
  rule "corrupt tag"
    corruptions_left > 0 & bank[set].valid & bank[set].parity_ok
  ==>
  begin
    bank[set].parity_ok := false;
    corruptions_left := corruptions_left - 1;
  end;
end;

-- HIT or MISS at the front end

rule "response"
  response_count > 0
==>
var response: Response;
    s: Slot;
    e: Entry;
begin
  response := responses[0];
  PopResponse();
  s := response.slot;
  if rob[s].state != READING then
    error "response for a slot without a READ";
  endif;
  e := rob[s].entry;
  assert tracker[e].valid & tracker[e].line = rob[s].line "response for a freed entry";
  tracker[e].reads := tracker[e].reads - 1;

  if response.hit then
    CompleteRecord(s, response.data);
  else
    switch tracker[e].state
      case LOOKUP:
        tracker[e].state := FETCHING;
        tracker[e].fetch_pending := true;
        rob[s].state := WAITING;
      case FETCHING:
        rob[s].state := WAITING;
      case INSTALLED:
        assert !TagIntact(tracker[e].line) "MISS on an installed line whose tag is intact";
        cover tracker[e].refetched "MISS after the refetch";
        if !tracker[e].refetched then
          tracker[e].state := FETCHING;
          tracker[e].refetched := true;
          tracker[e].fetch_pending := true;
          rob[s].state := WAITING;
        else
          tracker[e].state := FAILED;
          CompleteFault(s);
          FailWaiting(e);
        endif;
      case FAILED:
        CompleteFault(s);
    endswitch;
  endif;

  FreeIfIdle(e);
end;

-- Fetch to L2, tagged with the entry

ruleset e: Entry do
  rule "fetch"
    tracker[e].valid & tracker[e].fetch_pending
  ==>
  begin
    if l2[e].asked then
      error "fetch tag reused while its fetch is outstanding";
    endif;
    l2[e].asked := true;
    l2[e].line := tracker[e].line;
    tracker[e].fetch_pending := false;
  end;
end;

-- Fill or fill error, in any order across tags

ruleset e: Entry; error_fill: boolean do
  rule "fill"
    l2[e].asked
  ==>
  var data: Line;
  begin
    data := l2[e].line;
    undefine l2[e];
    l2[e].asked := false;
    if !tracker[e].valid then
      error "fill for a free entry";
    endif;
    if tracker[e].state != FETCHING | tracker[e].filled | tracker[e].fetch_pending then
      error "fill that the entry does not expect";
    endif;
    if error_fill then
      cover tracker[e].reads > 0 "error fill with a READ in the bank";
      tracker[e].state := FAILED;
      FailWaiting(e);
      FreeIfIdle(e);
    else
      tracker[e].filled := true;
      tracker[e].fill_data := data;
    endif;
  end;
end;

-- INSTALL once no READ of the entry is in the bank

ruleset e: Entry do
  rule "install"
    tracker[e].valid & tracker[e].state = FETCHING & tracker[e].filled
    & (tracker[e].reads = 0 | FAULT = 1)
  ==>
  begin
    SendRequest(INSTALL, tracker[e].line, 0, tracker[e].fill_data);
    tracker[e].state := INSTALLED;
    tracker[e].filled := false;
    undefine tracker[e].fill_data;
    for s: Slot do
      if rob[s].state = WAITING & rob[s].entry = e then
        rob[s].state := REPLAY;
      endif;
    endfor;
  end;
end;

ruleset s: Slot do
  rule "replay"
    rob[s].state = REPLAY
  ==>
  begin
    SendRead(s);
  end;
end;

-- Results leave in acceptance order

rule "result"
  rob[head].state = DONE
==>
begin
  assert rob[head].fault | rob[head].data = rob[head].line "result carries another line's record";
  ClearSlot(head);
  head := NextSlot(head);
end;

-- Core reset, with link-down at L2

rule "core reset"
  resets_left > 0
==>
begin
  cover exists e: Entry do l2[e].asked endexists "core reset with a fetch outstanding";
  for e: Entry do
    ClearEntry(e);
    if FAULT != 3 then
      undefine l2[e];
      l2[e].asked := false;
    endif;
  endfor;
  for s: Slot do
    ClearSlot(s);
  endfor;
  head := 0;
  tail := 0;
  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
  ClearBank();
  resets_left := resets_left - 1;
end;

-- Ownership

invariant "one live entry per line"
  forall e1: Entry do forall e2: Entry do
    e1 = e2 | !tracker[e1].valid | !tracker[e2].valid | tracker[e1].line != tracker[e2].line
  endforall endforall;

-- Counts agree with the slots and the bank channels

invariant "counts match the slots and the bank"
  forall e: Entry do
    tracker[e].valid
      ? tracker[e].slots = AttachedSlots(e) & tracker[e].reads = ReadsInBank(e)
      : AttachedSlots(e) = 0
  endforall;

-- Progress

ruleset s: Slot do
  liveness "slot completes" rob[s].state = FREE;
end;
