-- Front-end tracker, request scheduler and bank pipeline, one rule firing per clock cycle

const
  -- 0 is the design as specified, 1 to 4 are seeded faults that must fail
  FAULT: 0;

  ENTRIES: 2;
  SLOTS: 3;
  LINES: 3;
  SETS: 2;
  CORRUPTIONS: 1;

  -- req_ register (L0) to the front-end response register (L7)
  LATENCY: 7;
  SRAM_STAGE: 3;

type
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Line: 0..LINES-1;
  Set: 0..SETS-1;
  Count: 0..SLOTS;
  Stage: 0..LATENCY;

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

  -- Ahead of the SRAMs a stage holds the request, after them the response.
  PipeStage: record
    valid: boolean;
    op: RequestOp;
    line: Line;
    slot: Slot;
    hit: boolean;
    data: Line;
  end;

  Fetch: record
    asked: boolean;
    line: Line;
  end;

  BankSet: record
    valid: boolean;
    parity_ok: boolean;
    line: Line;
    data: Line;
  end;

  F5Action: enum { EMPTY, HOLD, JOIN_READ, JOIN_WAIT, JOIN_FAULT, ALLOCATE };

var
  tracker: array [Entry] of TrackerEntry;
  rob: array [Slot] of ReorderSlot;
  head: Slot;
  tail: Slot;
  f5_valid: boolean;
  f5_slot: Slot;
  pipe: array [Stage] of PipeStage;
  l2: array [Entry] of Fetch;
  bank: array [Set] of BankSet;
  corruptions_left: 0..CORRUPTIONS;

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

function ReadsInPipe(e: Entry): Count;
var count: Count;
begin
  count := 0;
  for k: Stage do
    if pipe[k].valid & pipe[k].op = READ then
      if rob[pipe[k].slot].entry = e then
        count := count + 1;
      endif;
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

procedure ClearStage(k: Stage);
begin
  undefine pipe[k];
  pipe[k].valid := false;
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
  f5_valid := false;
  undefine f5_slot;
  for k: Stage do
    ClearStage(k);
  endfor;
  for set: Set do
    undefine bank[set];
    bank[set].valid := false;
  endfor;
  corruptions_left := CORRUPTIONS;
end;

-- One clock cycle. The inputs are a new query (LINES for none), a fill pulse
-- (ENTRIES for none) and a tag corruption (SETS for none).

ruleset query: 0..LINES; fill_entry: 0..ENTRIES; fill_error: boolean; corrupt: 0..SETS do
  rule "cycle"
    (query = LINES | rob[tail].state = FREE)
    & (fill_entry = ENTRIES ? !fill_error : l2[fill_entry].asked)
    & (corrupt = SETS | (corruptions_left > 0 & bank[corrupt].valid & bank[corrupt].parity_ok))
  ==>
  var
    old_tracker: array [Entry] of TrackerEntry;
    old_rob: array [Slot] of ReorderSlot;
    response: PipeStage;
    s: Slot;
    e: Entry;
    f5_line: Line;
    f5_entry: Entry;
    f5_action: F5Action;
    f5_advance: boolean;
    f5_joined: boolean;
    install_valid: boolean;
    install_entry: Entry;
    replay_valid: boolean;
    replay_slot: Slot;
    request: PipeStage;
    set: Set;
    data: Line;
    fetch_sent: boolean;
    slots_seen: -1..SLOTS;
    reads_seen: -1..SLOTS;
  begin
    -- Registered state, read by every decision in this cycle
    old_tracker := tracker;
    old_rob := rob;

    -- Result port
    if old_rob[head].state = DONE then
      assert old_rob[head].fault | old_rob[head].data = old_rob[head].line "result carries another line's record";
      ClearSlot(head);
      head := NextSlot(head);
    endif;

    -- F5 match against the registered tracker
    f5_action := EMPTY;
    if f5_valid then
      f5_line := rob[f5_slot].line;
      f5_action := HOLD;
      if exists x: Entry do old_tracker[x].valid & old_tracker[x].line = f5_line endexists then
        for x: Entry do
          if old_tracker[x].valid & old_tracker[x].line = f5_line then
            f5_entry := x;
          endif;
        endfor;
        switch old_tracker[f5_entry].state
          case LOOKUP, INSTALLED:
            f5_action := JOIN_READ;
          case FETCHING:
            f5_action := JOIN_WAIT;
          case FAILED:
            f5_action := JOIN_FAULT;
        endswitch;
      elsif !exists x: Entry do old_tracker[x].valid & SetOf(old_tracker[x].line) = SetOf(f5_line) endexists then
        for x: Entry do
          if !old_tracker[x].valid & f5_action = HOLD then
            f5_entry := x;
            f5_action := ALLOCATE;
          endif;
        endfor;
      endif;
    endif;

    -- Request scheduler: INSTALL, then replay, then the F5 READ
    install_valid := false;
    for x: Entry do
      if !install_valid & old_tracker[x].valid & old_tracker[x].state = FETCHING & old_tracker[x].filled
         & (old_tracker[x].reads = 0 | FAULT = 1) then
        install_valid := true;
        install_entry := x;
      endif;
    endfor;
    replay_valid := false;
    for x: Slot do
      if !replay_valid & old_rob[x].state = REPLAY then
        replay_valid := true;
        replay_slot := x;
      endif;
    endfor;

    undefine request;
    request.valid := false;
    f5_advance := f5_action = JOIN_WAIT | f5_action = JOIN_FAULT;
    if install_valid then
      request.valid := true;
      request.op := INSTALL;
      request.line := old_tracker[install_entry].line;
      request.data := old_tracker[install_entry].fill_data;
    elsif replay_valid then
      request.valid := true;
      request.op := READ;
      request.line := old_rob[replay_slot].line;
      request.slot := replay_slot;
    elsif f5_action = JOIN_READ | f5_action = ALLOCATE then
      request.valid := true;
      request.op := READ;
      request.line := f5_line;
      request.slot := f5_slot;
      f5_advance := true;
    endif;

    -- HIT or MISS in the front-end response register (L7)
    response := pipe[LATENCY];
    if response.valid then
      s := response.slot;
      if old_rob[s].state != READING then
        error "response for a slot without a READ";
      endif;
      e := old_rob[s].entry;
      assert old_tracker[e].valid & old_tracker[e].line = old_rob[s].line "response for a freed entry";
      tracker[e].reads := tracker[e].reads - 1;
      if response.hit then
        CompleteRecord(s, response.data);
      else
        switch old_tracker[e].state
          case LOOKUP:
            tracker[e].state := FETCHING;
            tracker[e].fetch_pending := true;
            rob[s].state := WAITING;
          case FETCHING:
            rob[s].state := WAITING;
          case INSTALLED:
            assert !TagIntact(old_tracker[e].line) "MISS on an installed line whose tag is intact";
            if !old_tracker[e].refetched then
              tracker[e].state := FETCHING;
              tracker[e].refetched := true;
              tracker[e].fetch_pending := true;
              rob[s].state := WAITING;
            else
              tracker[e].state := FAILED;
              CompleteFault(s);
              for x: Slot do
                if rob[x].state = WAITING & rob[x].entry = e then
                  CompleteFault(x);
                endif;
              endfor;
            endif;
          case FAILED:
            CompleteFault(s);
        endswitch;
      endif;
    endif;

    -- F5 join or allocate
    f5_joined := false;
    if f5_advance then
      rob[f5_slot].entry := f5_entry;
      if f5_action = ALLOCATE then
        tracker[f5_entry].valid := true;
        tracker[f5_entry].state := LOOKUP;
        tracker[f5_entry].line := f5_line;
        tracker[f5_entry].reads := 0;
        tracker[f5_entry].slots := 0;
        tracker[f5_entry].filled := false;
        tracker[f5_entry].refetched := false;
        tracker[f5_entry].fetch_pending := false;
      endif;
      tracker[f5_entry].slots := tracker[f5_entry].slots + 1;
      f5_joined := true;
      switch f5_action
        case JOIN_READ, ALLOCATE:
          tracker[f5_entry].reads := tracker[f5_entry].reads + 1;
          rob[f5_slot].state := READING;
        case JOIN_WAIT:
          rob[f5_slot].state := WAITING;
        case JOIN_FAULT:
          CompleteFault(f5_slot);
      endswitch;
      f5_valid := false;
      undefine f5_slot;
    endif;

    -- Replay READ
    if !install_valid & replay_valid then
      e := old_rob[replay_slot].entry;
      tracker[e].reads := tracker[e].reads + 1;
      rob[replay_slot].state := READING;
    endif;

    -- INSTALL issued. A slot that starts waiting on the entry in this same
    -- cycle is marked for replay too, or it would wait for good.
    if install_valid then
      e := install_entry;
      tracker[e].state := INSTALLED;
      tracker[e].filled := false;
      undefine tracker[e].fill_data;
      for x: Slot do
        if rob[x].state = WAITING & rob[x].entry = e & (FAULT != 2 | old_rob[x].state = WAITING) then
          rob[x].state := REPLAY;
        endif;
      endfor;
    endif;

    -- Fill pulse from the top, with the same same-cycle rule for an error fill
    if fill_entry != ENTRIES then
      e := fill_entry;
      data := l2[e].line;
      undefine l2[e];
      l2[e].asked := false;
      if !tracker[e].valid then
        error "fill for a free entry";
      endif;
      if old_tracker[e].state != FETCHING | old_tracker[e].filled | old_tracker[e].fetch_pending then
        error "fill that the entry does not expect";
      endif;
      if fill_error then
        tracker[e].state := FAILED;
        for x: Slot do
          if rob[x].state = WAITING & rob[x].entry = e & (FAULT != 4 | old_rob[x].state = WAITING) then
            CompleteFault(x);
          endif;
        endfor;
      else
        tracker[e].filled := true;
        tracker[e].fill_data := data;
      endif;
    endif;

    -- Free an entry whose counts reach zero, counting this cycle's join
    for x: Entry do
      if tracker[x].valid then
        slots_seen := tracker[x].slots;
        reads_seen := tracker[x].reads;
        if FAULT = 3 & f5_joined & x = f5_entry & old_tracker[x].valid then
          slots_seen := slots_seen - 1;
          if f5_action = JOIN_READ then
            reads_seen := reads_seen - 1;
          endif;
        endif;
        if slots_seen = 0 & reads_seen = 0 then
          ClearEntry(x);
        endif;
      endif;
    endfor;

    -- Same-cycle races that must be reached
    if response.valid then
      e := old_rob[response.slot].entry;
      cover !response.hit & f5_joined & f5_entry = e "MISS in the cycle F5 joins the entry";
      cover !response.hit & fill_entry = e & !fill_error "fill in the cycle of a MISS";
      cover !response.hit & fill_entry = e & fill_error "error fill in the cycle of a MISS";
      cover !response.hit & old_tracker[e].state = INSTALLED "MISS on an installed entry";
    endif;
    cover f5_joined & old_tracker[f5_entry].valid & tracker[f5_entry].valid
          & tracker[f5_entry].slots = 1 & (tracker[f5_entry].reads = 0 | (f5_action = JOIN_READ & tracker[f5_entry].reads = 1))
          "counts reach zero in the cycle F5 joins";
    cover install_valid & f5_joined & f5_entry = install_entry "INSTALL in the cycle F5 joins the entry";
    cover fill_error & f5_joined & f5_entry = fill_entry "error fill in the cycle F5 joins the entry";

    -- One fetch a cycle
    fetch_sent := false;
    for x: Entry do
      if !fetch_sent & old_tracker[x].valid & old_tracker[x].fetch_pending & tracker[x].valid then
        if l2[x].asked then
          error "fetch tag reused while its fetch is outstanding";
        endif;
        l2[x].asked := true;
        l2[x].line := old_tracker[x].line;
        tracker[x].fetch_pending := false;
        fetch_sent := true;
      endif;
    endfor;

    -- Bank SRAMs, clocked as the request enters L3
    if pipe[SRAM_STAGE-1].valid then
      set := SetOf(pipe[SRAM_STAGE-1].line);
      if pipe[SRAM_STAGE-1].op = READ then
        pipe[SRAM_STAGE-1].hit := TagIntact(pipe[SRAM_STAGE-1].line);
        if pipe[SRAM_STAGE-1].hit then
          pipe[SRAM_STAGE-1].data := bank[set].data;
        endif;
        undefine pipe[SRAM_STAGE-1].line;
      else
        for x: Entry do
          assert !(tracker[x].valid & tracker[x].line != pipe[SRAM_STAGE-1].line & SetOf(tracker[x].line) = set)
            "install evicts a line that a live entry depends on";
        endfor;
        bank[set].valid := true;
        bank[set].parity_ok := true;
        bank[set].line := pipe[SRAM_STAGE-1].line;
        bank[set].data := pipe[SRAM_STAGE-1].data;
        ClearStage(SRAM_STAGE-1);
      endif;
    endif;

    -- Tag word loses its parity until the next install
    if corrupt != SETS then
      bank[corrupt].parity_ok := false;
      corruptions_left := corruptions_left - 1;
    endif;

    -- Advance the request and response stations
    for k := LATENCY to 1 by -1 do
      pipe[k] := pipe[k-1];
    endfor;
    pipe[0] := request;

    -- Next query into F5, after F1 to F4 allocated its slot
    if !f5_valid & query != LINES & rob[tail].state = FREE then
      f5_valid := true;
      f5_slot := tail;
      rob[tail].state := AT_F5;
      rob[tail].line := query;
      tail := NextSlot(tail);
    endif;
  end;
end;

-- Ownership

invariant "one live entry per line"
  forall e1: Entry do forall e2: Entry do
    e1 = e2 | !tracker[e1].valid | !tracker[e2].valid | tracker[e1].line != tracker[e2].line
  endforall endforall;

-- Counts agree with the slots and the bank pipeline

invariant "counts match the slots and the bank"
  forall e: Entry do
    tracker[e].valid
      ? tracker[e].slots = AttachedSlots(e) & tracker[e].reads = ReadsInPipe(e)
      : AttachedSlots(e) = 0
  endforall;

-- Progress

ruleset s: Slot do
  liveness "slot completes" rob[s].state = FREE;
end;
