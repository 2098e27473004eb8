-- Fennel-SCU tag pipeline and ordering table, cycle by cycle

const
  LINES: 2;
  CORES: 2;
  ENTRIES: 1;
  QUEUE_DEPTH: 2;
  SNOOP_DEPTH: 2;
  RECENT: 4;
  -- make model also runs this with ENTRIES 2 and EVENT_CORES 1, since both at once run far past five minutes
  EVENT_CORES: 2;

type
  Line: scalarset(LINES);
  Core: 0..CORES-1;
  EntryId: 0..ENTRIES-1;
  Age: 0..ENTRIES-1;

  -- every cycle lets each core choose, then the edge takes the port's and the back end's choices
  Phase: enum { PH_CORE_0, PH_CORE_1, PH_EDGE };
  Action: enum { A_NONE, A_STORE, A_INSTALL, A_WRITE_BACK, A_FILL_SHARED, A_FILL_OWNED, A_UPGRADE, A_EVICT,
                 A_EVICT_DIRTY };

  CacheState: enum { C_I, C_S, C_E, C_M, C_FILL_S, C_FILL_O };
  EventKind: enum { EV_FILL_SHARED, EV_FILL_OWNED, EV_UPGRADE, EV_EVICT, EV_WRITEBACK };
  Event: record
    kind: EventKind;
    line: Line;
    cancel: boolean;
  end;

  SnoopKind: enum { SN_READ, SN_HOLD, SN_CLOSE_INVALIDATE, SN_CLOSE_UPDATE };
  Snoop: record
    kind: SnoopKind;
    line: Line;
    entry: EntryId;
  end;

  TagState: enum { T_INVALID, T_SHARED, T_OWNED };
  Tag: record
    state: TagState;
    line: Line;
  end;

  Pending: enum { P_NONE, P_FILL, P_WRITEBACK };

  CoreSide: record
    -- the core, one way
    state: CacheState;
    line: Line;
    wb_valid: boolean;
    wb_acked: boolean;
    wb_line: Line;
    hold: array [Line] of boolean;
    channel: boolean;
    offered: Event;
    -- scu_event: queue, event check, pending table, duplicate tag
    count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH-1] of Event;
    check_line: Line;
    busy_line_1: Line;
    busy_1: boolean;
    busy_line: Line;
    busy: boolean;
    pending: array [Line] of Pending;
    tag: Tag;
    -- scu_snoop
    snoops: 0..SNOOP_DEPTH;
    snoop: array [0..SNOOP_DEPTH-1] of Snoop;
  end;

  EntryState: enum { E_FREE, E_WAIT, E_REQUEST, E_FLIGHT, E_RETRY, E_ACTIVE, E_CLOSING };
  OrderEntry: record
    state: EntryState;
    line: Line;
    write: boolean;
    age: Age;
    tail: boolean;
    has_pred: boolean;
    pred: EntryId;
    looked: boolean;
    woken: boolean;
    waiting: array [Core] of boolean;
    held: array [Core] of boolean;
    captured: boolean;
    rank: Age;
  end;

  StageKind: enum { S_NONE, S_LOOKUP, S_EVENT };
  Stage: record
    kind: StageKind;
    entry: EntryId;
    core: Core;
    event: Event;
    hit: array [Core] of TagState;
  end;

  Countdown: 0..RECENT;

var
  phase: Phase;

  -- port line operation register (edge 0)
  port_valid: boolean;
  port_line: Line;
  port_write: boolean;

  -- ordering table and its lookup request register (edge 1)
  entry: array [EntryId] of OrderEntry;
  request_valid: boolean;
  request_entry: EntryId;

  -- tag pipeline: issue (edge 2), macro (edge 3), read data (edge 4), result (edge 5)
  issue: Stage;
  macro: Stage;
  readout: Stage;
  result_valid: boolean;
  result_entry: EntryId;
  result_retry: boolean;
  recent: array [Line] of Countdown;
  lookup_first: boolean;
  event_core: Core;
  wake: boolean;

  core: array [Core] of CoreSide;

  -- choices made in this cycle
  completion: array [Core] of boolean;
  completion_fill: array [Core] of boolean;
  completion_line: array [Core] of Line;
  finish: array [EntryId] of boolean;


-- helpers

function Valid(e: EntryId): boolean;
begin
  return entry[e].state != E_FREE;
end;

function SameLine(e: EntryId; l: Line): boolean;
begin
  return entry[e].state != E_FREE & entry[e].line = l;
end;

function CountValid(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if Valid(e) then n := n + 1; endif;
  endfor;
  return n;
end;

function CopyValid(c: Core): boolean;
begin
  return core[c].state = C_S | core[c].state = C_E | core[c].state = C_M;
end;

function Dirty(c: Core; l: Line): boolean;
begin
  return (core[c].state = C_M & core[c].line = l) | (core[c].wb_valid & core[c].wb_line = l);
end;

function EventOnLine(c: Core; l: Line): boolean;
begin
  if core[c].channel & core[c].offered.line = l then
    return true;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < core[c].count & core[c].queue[i].line = l then
      return true;
    endif;
  endfor;
  if issue.kind = S_EVENT & issue.core = c & issue.event.line = l then
    return true;
  endif;
  return false;
end;

function EventsOutstanding(c: Core): boolean;
begin
  return core[c].channel | core[c].count > 0 | (issue.kind = S_EVENT & issue.core = c);
end;

-- the cores keep coherence between themselves; this stands for that protocol
function CoreHas(c: Core; l: Line): boolean;
begin
  return (core[c].state != C_I & core[c].line = l)
         | (core[c].wb_valid & core[c].wb_line = l)
         | EventOnLine(c, l);
end;

function CoreOwns(c: Core; l: Line): boolean;
begin
  if (core[c].state = C_E | core[c].state = C_M | core[c].state = C_FILL_O) & core[c].line = l then
    return true;
  endif;
  if core[c].wb_valid & core[c].wb_line = l then
    return true;
  endif;
  if core[c].channel & core[c].offered.line = l
     & (core[c].offered.kind = EV_FILL_OWNED | core[c].offered.kind = EV_UPGRADE) then
    return true;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < core[c].count & core[c].queue[i].line = l
       & (core[c].queue[i].kind = EV_FILL_OWNED | core[c].queue[i].kind = EV_UPGRADE) then
      return true;
    endif;
  endfor;
  if issue.kind = S_EVENT & issue.core = c & issue.event.line = l
     & (issue.event.kind = EV_FILL_OWNED | issue.event.kind = EV_UPGRADE) then
    return true;
  endif;
  return false;
end;

-- any entry of the line whose lookup was accepted and which has not retired
function TableBusy(l: Line): boolean;
begin
  return exists e: EntryId do SameLine(e, l) & entry[e].looked endexists;
end;

function RecentLookup(l: Line): boolean;
begin
  return recent[l] > 0;
end;

function EventReady(c: Core): boolean;
var k: EventKind;
    l: Line;
begin
  if core[c].count = 0 then
    return false;
  endif;
  k := core[c].queue[0].kind;
  l := core[c].queue[0].line;
  if k = EV_EVICT then
    return true;
  endif;
  if isundefined(core[c].busy_line) then
    return false;
  endif;
  return core[c].busy_line = l & !core[c].busy & !RecentLookup(l);
end;

function Finishable(e: EntryId): boolean;
begin
  return entry[e].state = E_ACTIVE & forall c: Core do !entry[e].waiting[c] endforall;
end;

function SnoopRoom(): boolean;
begin
  return forall c: Core do core[c].snoops < SNOOP_DEPTH endforall;
end;

procedure PushSnoop(c: Core; k: SnoopKind; l: Line; e: EntryId);
var n: 0..SNOOP_DEPTH;
begin
  n := core[c].snoops;
  assert n < SNOOP_DEPTH "snoop queue overflow";
  core[c].snoop[n].kind := k;
  core[c].snoop[n].line := l;
  core[c].snoop[n].entry := e;
  core[c].snoops := n + 1;
end;

procedure PopSnoop(c: Core);
begin
  for i: 0..SNOOP_DEPTH-2 do
    core[c].snoop[i] := core[c].snoop[i+1];
  endfor;
  undefine core[c].snoop[SNOOP_DEPTH-1];
  core[c].snoops := core[c].snoops - 1;
end;

procedure PopEvent(c: Core);
begin
  for i: 0..QUEUE_DEPTH-2 do
    core[c].queue[i] := core[c].queue[i+1];
  endfor;
  undefine core[c].queue[QUEUE_DEPTH-1];
  core[c].count := core[c].count - 1;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.kind := S_NONE;
end;

procedure Retire(e: EntryId);
begin
  for x: EntryId do
    if x != e & Valid(x) then
      if entry[x].age > entry[e].age then
        entry[x].age := entry[x].age - 1;
      endif;
      if entry[x].line = entry[e].line & entry[x].rank > entry[e].rank then
        entry[x].rank := entry[x].rank - 1;
      endif;
      if entry[x].has_pred & entry[x].pred = e then
        entry[x].has_pred := false;
        undefine entry[x].pred;
      endif;
    endif;
  endfor;
  undefine entry[e];
  entry[e].state := E_FREE;
end;

-- the oldest entry that may be looked up
function PickLookup(): EntryId;
var pick: EntryId;
    found: boolean;
begin
  found := false;
  for e: EntryId do
    if ((entry[e].state = E_WAIT & !entry[e].has_pred) | (entry[e].state = E_RETRY & entry[e].woken))
       & (!found | entry[e].age < entry[pick].age) then
      pick := e;
      found := true;
    endif;
  endfor;
  return pick;
end;

function CanPick(): boolean;
begin
  return exists e: EntryId do
           (entry[e].state = E_WAIT & !entry[e].has_pred) | (entry[e].state = E_RETRY & entry[e].woken)
         endexists;
end;


-- start

startstate
begin
  phase := PH_CORE_0;
  port_valid := false;
  undefine port_line;
  undefine port_write;
  for e: EntryId do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;
  request_valid := false;
  undefine request_entry;
  ClearStage(issue);
  ClearStage(macro);
  ClearStage(readout);
  result_valid := false;
  undefine result_entry;
  undefine result_retry;
  for l: Line do
    recent[l] := 0;
  endfor;
  lookup_first := true;
  event_core := 0;
  wake := false;
  for c: Core do
    core[c].state := C_I;
    undefine core[c].line;
    core[c].wb_valid := false;
    undefine core[c].wb_acked;
    undefine core[c].wb_line;
    for l: Line do
      core[c].hold[l] := false;
      core[c].pending[l] := P_NONE;
    endfor;
    core[c].channel := false;
    undefine core[c].offered;
    core[c].count := 0;
    undefine core[c].queue;
    undefine core[c].check_line;
    undefine core[c].busy_line_1;
    undefine core[c].busy_1;
    undefine core[c].busy_line;
    undefine core[c].busy;
    core[c].tag.state := T_INVALID;
    undefine core[c].tag.line;
    core[c].snoops := 0;
    undefine core[c].snoop;
    completion[c] := false;
    undefine completion_fill[c];
    undefine completion_line[c];
  endfor;
  for e: EntryId do
    finish[e] := false;
  endfor;
end;


-- cores: each cycle a core may act once and take one snoop, acting on its state at the start of the cycle

function CanAct(c: Core; act: Action; l: Line): boolean;
begin
  switch act
  case A_NONE:
    return true;
  case A_STORE:
    return core[c].state = C_E & !core[c].hold[core[c].line];
  case A_INSTALL:
    return core[c].state = C_FILL_S | core[c].state = C_FILL_O;
  case A_WRITE_BACK:
    return core[c].wb_valid & core[c].wb_acked;
  case A_FILL_SHARED, A_FILL_OWNED:
    return !core[c].channel & core[c].state = C_I & !EventsOutstanding(c) & !CoreHas(c, l)
           & !exists d: Core do
                d != c & (act = A_FILL_OWNED ? CoreHas(d, l) : CoreOwns(d, l))
              endexists;
  case A_UPGRADE:
    return !core[c].channel & core[c].state = C_S & core[c].line = l & !EventOnLine(c, l)
           & !exists d: Core do d != c & CoreHas(d, l) endexists;
  case A_EVICT:
    return !core[c].channel & (core[c].state = C_S | core[c].state = C_E) & core[c].line = l
           & !EventOnLine(c, l);
  case A_EVICT_DIRTY:
    return !core[c].channel & core[c].state = C_M & core[c].line = l & !EventOnLine(c, l) & !core[c].wb_valid;
  endswitch;
  return false;
end;

procedure Offer(c: Core; k: EventKind; l: Line);
begin
  core[c].channel := true;
  core[c].offered.kind := k;
  core[c].offered.line := l;
  core[c].offered.cancel := false;
end;

procedure Act(c: Core; act: Action; l: Line);
begin
  switch act
  case A_NONE:

  case A_STORE:
    core[c].state := C_M;

  case A_INSTALL:
    if core[c].pending[core[c].line] != P_FILL then
      error "fill completion with no pending fill";
    endif;
    core[c].state := (core[c].state = C_FILL_S ? C_S : C_E);
    completion[c] := true;
    completion_fill[c] := true;
    completion_line[c] := core[c].line;

  case A_WRITE_BACK:
    if core[c].pending[core[c].wb_line] != P_WRITEBACK then
      error "write-back completion with no pending write-back";
    endif;
    completion[c] := true;
    completion_fill[c] := false;
    completion_line[c] := core[c].wb_line;

  case A_FILL_SHARED:
    Offer(c, EV_FILL_SHARED, l);
  case A_FILL_OWNED:
    Offer(c, EV_FILL_OWNED, l);
  case A_UPGRADE:
    Offer(c, EV_UPGRADE, l);
  case A_EVICT:
    Offer(c, EV_EVICT, l);
    core[c].state := C_I;
    undefine core[c].line;
  case A_EVICT_DIRTY:
    Offer(c, EV_WRITEBACK, l);
    core[c].wb_valid := true;
    core[c].wb_acked := false;
    core[c].wb_line := l;
    core[c].state := C_I;
    undefine core[c].line;
  endswitch;
end;

procedure TakeSnoop(c: Core);
var k: SnoopKind;
    l: Line;
    e: EntryId;
begin
  k := core[c].snoop[0].kind;
  l := core[c].snoop[0].line;
  e := core[c].snoop[0].entry;
  PopSnoop(c);

  switch k
  case SN_READ, SN_HOLD:
    if !(entry[e].state = E_FLIGHT | entry[e].state = E_ACTIVE) | !entry[e].waiting[c] then
      error "snoop answer for an entry that awaits none";
    endif;
    entry[e].waiting[c] := false;
    if k = SN_HOLD then
      if core[c].hold[l] then
        error "hold of a line that is already held";
      endif;
      core[c].hold[l] := true;
    else
      -- a read takes a dirty copy from the core that holds it
      if Dirty(c, l) then
        entry[e].captured := true;
      endif;
    endif;

  case SN_CLOSE_INVALIDATE:
    if !core[c].hold[l] then
      error "closing message for a line that is not held";
    endif;
    if entry[e].state != E_CLOSING | !entry[e].held[c] then
      error "closing message for an entry that is not closing";
    endif;
    core[c].hold[l] := false;
    entry[e].held[c] := false;
    if CopyValid(c) & core[c].line = l then
      core[c].state := C_I;
      undefine core[c].line;
    endif;
    if core[c].wb_valid & core[c].wb_line = l then
      if core[c].wb_acked then
        error "invalidate of a line whose write-back is acknowledged";
      endif;
      core[c].wb_valid := false;
      undefine core[c].wb_acked;
      undefine core[c].wb_line;
    endif;
    -- scu_event compares the accepted close with the event on the channel and those queued
    if core[c].channel & core[c].offered.line = l
       & (core[c].offered.kind = EV_UPGRADE | core[c].offered.kind = EV_WRITEBACK) then
      core[c].offered.cancel := true;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < core[c].count & core[c].queue[i].line = l
         & (core[c].queue[i].kind = EV_UPGRADE | core[c].queue[i].kind = EV_WRITEBACK) then
        core[c].queue[i].cancel := true;
      endif;
    endfor;
  endswitch;
end;

ruleset c: Core; act: Action; l: Line; take: boolean do
  rule "core cycle"
    phase = (c = 0 ? PH_CORE_0 : PH_CORE_1)
    & CanAct(c, act, l)
    & (c >= EVENT_CORES -> act = A_NONE)
    & (act = A_NONE | act = A_STORE | act = A_INSTALL | act = A_WRITE_BACK | act = A_FILL_SHARED
       | act = A_FILL_OWNED | core[c].line = l)
    & (take -> core[c].snoops > 0)
  ==>
  begin
    Act(c, act, l);
    if take then
      TakeSnoop(c);
    endif;
    phase := (c = 0 ? PH_CORE_1 : PH_EDGE);
  end;
endruleset;


-- clock edge

procedure DeliverAck(c: Core; ev: Event);
begin
  if ev.cancel then
    switch ev.kind
    case EV_UPGRADE:
      if CopyValid(c) & core[c].line = ev.line then
        error "upgrade cancelled while the core still holds the line";
      endif;
    case EV_WRITEBACK:
      if core[c].wb_valid & core[c].wb_line = ev.line then
        error "write-back cancelled while the core still holds it";
      endif;
    else
      error "cancel of an event that cannot be cancelled";
    endswitch;
    return;
  endif;

  switch ev.kind
  case EV_FILL_SHARED, EV_FILL_OWNED:
    if core[c].state != C_I then
      error "fill acknowledged into a busy way";
    endif;
    core[c].state := (ev.kind = EV_FILL_SHARED ? C_FILL_S : C_FILL_O);
    core[c].line := ev.line;
  case EV_UPGRADE:
    if !(core[c].state = C_S & core[c].line = ev.line) then
      error "upgrade acknowledged for a line the core lost";
    endif;
    core[c].state := C_E;
  case EV_EVICT:
  case EV_WRITEBACK:
    if !(core[c].wb_valid & core[c].wb_line = ev.line & !core[c].wb_acked) then
      error "write-back acknowledged with no buffered line";
    endif;
    core[c].wb_acked := true;
  endswitch;
end;

procedure TagWrite(c: Core; ev: Event);
begin
  if ev.cancel then
    return;
  endif;
  switch ev.kind
  case EV_FILL_SHARED:
    core[c].tag.state := T_SHARED;
    core[c].tag.line := ev.line;
  case EV_FILL_OWNED:
    core[c].tag.state := T_OWNED;
    core[c].tag.line := ev.line;
  case EV_UPGRADE:
    if core[c].tag.state = T_INVALID | core[c].tag.line != ev.line then
      error "upgrade of a way that the tags do not hold";
    endif;
    core[c].tag.state := T_OWNED;
  case EV_EVICT, EV_WRITEBACK:
    if core[c].tag.state = T_INVALID | core[c].tag.line != ev.line then
      error "eviction of a way that the tags do not hold";
    endif;
    core[c].tag.state := T_INVALID;
    undefine core[c].tag.line;
  endswitch;
end;

-- at most one DMA line finishes in a cycle (finishing = ENTRIES for none)
ruleset offer: boolean; offer_line: Line; offer_write: boolean; finishing: 0..ENTRIES do
rule "clock edge"
  phase = PH_EDGE
  & (offer -> !port_valid)
  & (!offer -> !offer_write)
  & (finishing < ENTRIES -> Finishable(finishing))
==>
var grant_lookup: boolean;
    grant_event: boolean;
    grant_core: Core;
    accepted: EntryId;
    pick: EntryId;
    new: EntryId;
    found: boolean;
    tail: EntryId;
    older_waiting: boolean;
    any_completion: boolean;
    hit: array [Core] of TagState;
    ready: array [Core] of boolean;
    busy_next: array [Core] of boolean;
    line_busy: array [Line] of boolean;
begin
  for e: EntryId do
    finish[e] := (e = finishing);
  endfor;
  if offer then
    port_valid := true;
    port_line := offer_line;
    port_write := offer_write;
  endif;

  -- decisions taken from the registers as they stand before the edge
  older_waiting := CanPick();
  if older_waiting then
    pick := PickLookup();
  endif;
  for l: Line do
    line_busy[l] := TableBusy(l);
  endfor;
  for c: Core do
    ready[c] := EventReady(c);
    if isundefined(core[c].check_line) then
      busy_next[c] := false;
    else
      busy_next[c] := TableBusy(core[c].check_line);
    endif;
  endfor;

  -- partition sees last cycle's lk_wake
  if wake then
    for e: EntryId do
      if entry[e].state = E_FLIGHT | entry[e].state = E_RETRY then
        entry[e].woken := true;
      endif;
    endfor;
  endif;

  -- partition takes last cycle's lookup result
  if result_valid then
    if result_retry then
      entry[result_entry].state := E_RETRY;
    else
      entry[result_entry].state := E_ACTIVE;
      undefine entry[result_entry].woken;
    endif;
  endif;

  -- DMA lines that finish: reads return data, writes go to memory and close
  for e: EntryId do
    if finish[e] then
      assert entry[e].rank = 0 "a DMA line finished ahead of an older one of its line";
      -- a read going to memory must have asked every core that holds the line dirty
      if !entry[e].write then
        for c: Core do
          assert entry[e].captured | !Dirty(c, entry[e].line) | entry[e].held[c]
                 "DMA read missed a dirty copy";
        endfor;
        Retire(e);
      else
        -- a write must hold every core copy, and no acknowledged write-back may follow it to memory
        for c: Core do
          assert !(CopyValid(c) & core[c].line = entry[e].line) | entry[e].held[c]
                 "DMA write left a core copy unheld";
          assert !(core[c].wb_valid & core[c].wb_line = entry[e].line) | (entry[e].held[c] & !core[c].wb_acked)
                 "DMA write raced a core write-back";
        endfor;
        if exists c: Core do entry[e].held[c] endexists then
          entry[e].state := E_CLOSING;
          for c: Core do
            if entry[e].held[c] then
              PushSnoop(c, SN_CLOSE_INVALIDATE, entry[e].line, e);
            endif;
          endfor;
        else
          Retire(e);
        endif;
      endif;
    endif;
  endfor;

  -- cl_done: closing messages accepted by every held core
  for e: EntryId do
    if entry[e].state = E_CLOSING & forall c: Core do !entry[e].held[c] endforall then
      Retire(e);
    endif;
  endfor;

  -- edge 5: lookup result from the read tags and the pending tables, snoop requests
  result_valid := false;
  undefine result_entry;
  undefine result_retry;
  if readout.kind = S_LOOKUP then
    result_valid := true;
    result_entry := readout.entry;
    result_retry := exists c: Core do core[c].pending[entry[readout.entry].line] != P_NONE endexists;
    if !result_retry then
      for c: Core do
        if entry[readout.entry].write then
          if readout.hit[c] != T_INVALID then
            entry[readout.entry].waiting[c] := true;
            entry[readout.entry].held[c] := true;
            PushSnoop(c, SN_HOLD, entry[readout.entry].line, readout.entry);
          endif;
        else
          if readout.hit[c] = T_OWNED then
            entry[readout.entry].waiting[c] := true;
            entry[readout.entry].held[c] := true;
            PushSnoop(c, SN_READ, entry[readout.entry].line, readout.entry);
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- edge 4: read data register
  readout := macro;

  -- edge 3: macros sample; a tag write lands and its acknowledgement leaves
  ClearStage(macro);
  if issue.kind = S_LOOKUP then
    macro := issue;
    for c: Core do
      if core[c].tag.state != T_INVALID & core[c].tag.line = entry[issue.entry].line then
        macro.hit[c] := core[c].tag.state;
      else
        macro.hit[c] := T_INVALID;
      endif;
    endfor;
  elsif issue.kind = S_EVENT then
    TagWrite(issue.core, issue.event);
    DeliverAck(issue.core, issue.event);
  endif;

  -- edge 2: issue stage takes one lookup or one event, priority alternating
  grant_lookup := false;
  grant_event := false;
  for i: 0..CORES-1 do
    if !grant_event & ready[(event_core + i) % CORES] then
      grant_event := true;
      grant_core := (event_core + i) % CORES;
    endif;
  endfor;
  if request_valid & SnoopRoom() & (lookup_first | !grant_event) then
    grant_lookup := true;
    grant_event := false;
  endif;
  if grant_lookup then
    lookup_first := false;
  elsif grant_event then
    lookup_first := true;
  endif;

  -- lines of the lookups accepted in the last RECENT cycles
  for l: Line do
    if recent[l] > 0 then
      recent[l] := recent[l] - 1;
    endif;
  endfor;

  ClearStage(issue);
  if grant_lookup then
    accepted := request_entry;
    issue.kind := S_LOOKUP;
    issue.entry := accepted;
    entry[accepted].state := E_FLIGHT;
    entry[accepted].looked := true;
    entry[accepted].woken := false;
    recent[entry[accepted].line] := RECENT;
    request_valid := false;
    undefine request_entry;
  elsif grant_event then
    issue.kind := S_EVENT;
    issue.core := grant_core;
    issue.event := core[grant_core].queue[0];
    if !issue.event.cancel & issue.event.kind != EV_EVICT then
      assert !line_busy[issue.event.line] "core event issued while a DMA line of it is in flight";
    endif;
    -- pending entry made at issue
    if !issue.event.cancel then
      if issue.event.kind = EV_FILL_SHARED | issue.event.kind = EV_FILL_OWNED then
        core[grant_core].pending[issue.event.line] := P_FILL;
      elsif issue.event.kind = EV_WRITEBACK then
        core[grant_core].pending[issue.event.line] := P_WRITEBACK;
      endif;
    endif;
    PopEvent(grant_core);
    event_core := (grant_core + 1) % CORES;
  endif;

  -- event check: evchk_busy answers two cycles after the address
  for c: Core do
    if isundefined(core[c].busy_line_1) then
      undefine core[c].busy_line;
      undefine core[c].busy;
    else
      core[c].busy_line := core[c].busy_line_1;
      core[c].busy := core[c].busy_1;
    endif;
    if isundefined(core[c].check_line) then
      undefine core[c].busy_line_1;
      undefine core[c].busy_1;
    else
      core[c].busy_line_1 := core[c].check_line;
      core[c].busy_1 := busy_next[c];
    endif;
  endfor;

  -- scu_event takes the offered event into its queue
  for c: Core do
    if core[c].channel & core[c].count < QUEUE_DEPTH then
      core[c].queue[core[c].count] := core[c].offered;
      core[c].count := core[c].count + 1;
      core[c].channel := false;
      undefine core[c].offered;
    endif;
    if core[c].count > 0 then
      core[c].check_line := core[c].queue[0].line;
    else
      undefine core[c].check_line;
    endif;
  endfor;

  -- edge 1: ordering table compares and allocates, and fills the lookup request register
  if port_valid & CountValid() < ENTRIES then
    found := false;
    for x: EntryId do
      if !found & !Valid(x) then
        new := x;
        found := true;
      endif;
    endfor;
    entry[new].state := E_WAIT;
    entry[new].line := port_line;
    entry[new].write := port_write;
    entry[new].age := CountValid() - 1;
    entry[new].rank := 0;
    for x: EntryId do
      if x != new & SameLine(x, port_line) then
        entry[new].rank := entry[new].rank + 1;
      endif;
    endfor;
    entry[new].looked := false;
    entry[new].has_pred := false;
    entry[new].captured := false;
    for c: Core do
      entry[new].waiting[c] := false;
      entry[new].held[c] := false;
    endfor;
    for x: EntryId do
      if x != new & SameLine(x, port_line) & entry[x].tail then
        entry[x].tail := false;
        entry[new].has_pred := true;
        entry[new].pred := x;
      endif;
    endfor;
    entry[new].tail := true;
    port_valid := false;
    undefine port_line;
    undefine port_write;

    -- a free line on an idle table goes straight to the request register
    if !entry[new].has_pred & !older_waiting & !request_valid then
      entry[new].state := E_REQUEST;
      request_valid := true;
      request_entry := new;
    endif;
  endif;
  if !request_valid & older_waiting then
    entry[pick].state := E_REQUEST;
    request_valid := true;
    request_entry := pick;
  endif;

  -- completion events clear pending entries at this edge and pulse lk_wake for the next cycle
  any_completion := false;
  for c: Core do
    if completion[c] then
      any_completion := true;
      core[c].pending[completion_line[c]] := P_NONE;
      if !completion_fill[c] then
        core[c].wb_valid := false;
        undefine core[c].wb_acked;
        undefine core[c].wb_line;
      endif;
    endif;
  endfor;

  wake := any_completion;
  for c: Core do
    completion[c] := false;
    undefine completion_fill[c];
    undefine completion_line[c];
  endfor;
  for e: EntryId do
    finish[e] := false;
  endfor;
  phase := PH_CORE_0;
end;
endruleset;


-- properties

invariant "tags cover every core copy"
  forall c: Core do
    ((core[c].state = C_E | core[c].state = C_M)
       -> (core[c].tag.state = T_OWNED & core[c].tag.line = core[c].line))
    & (core[c].state = C_S -> (core[c].tag.state != T_INVALID & core[c].tag.line = core[c].line))
    & ((core[c].state = C_FILL_S | core[c].state = C_FILL_O) -> core[c].pending[core[c].line] = P_FILL)
    & ((core[c].wb_valid & !core[c].wb_acked)
       -> (core[c].tag.state = T_OWNED & core[c].tag.line = core[c].wb_line))
    & ((core[c].wb_valid & core[c].wb_acked) -> core[c].pending[core[c].wb_line] = P_WRITEBACK)
  endforall;

invariant "one write of a line past lookup"
  forall a: EntryId do forall b: EntryId do
    (a != b & Valid(a) & Valid(b) & entry[a].line = entry[b].line & entry[a].write & entry[b].write)
      -> !(entry[a].looked & entry[b].looked)
  endforall endforall;

-- a retried lookup that missed its wake-up would never be looked up again
invariant "no lost wake-up"
  forall e: EntryId do
    (entry[e].state = E_RETRY & !entry[e].woken)
    -> (wake | exists c: Core do core[c].pending[entry[e].line] != P_NONE endexists)
  endforall;
