-- Fennel-SCU message model: one DMA port, the ordering table, the duplicate tags and two cores

const
  LINES: 2;
  CORES: 2;
  -- a second way per core or a third entry takes the check far past five minutes
  WAYS: 1;
  ENTRIES: 2;
  GROUPS: 2;
  EVENT_DEPTH: 2;
  SNOOP_DEPTH: 2;
  SHARED_ENTRIES: 0;

type
  Line: scalarset(LINES);
  Core: scalarset(CORES);
  Way: scalarset(WAYS);
  EntryId: scalarset(ENTRIES);
  Group: 0..GROUPS-1;
  Rank: 0..ENTRIES-1;

  -- a data copy holds, per group of bytes, whether it equals the latest value written
  Bytes: array [Group] of boolean;

  CacheState: enum { C_I, C_S, C_E, C_M, C_FILL_S, C_FILL_O };
  CacheWay: record
    state: CacheState;
    line: Line;
    data: Bytes;
  end;

  WbState: enum { WB_NONE, WB_WAIT_ACK, WB_ACKED };
  WbBuffer: record
    state: WbState;
    data: Bytes;
  end;

  EventKind: enum { EV_FILL_SHARED, EV_FILL_OWNED, EV_UPGRADE, EV_EVICT, EV_WRITEBACK };
  Event: record
    kind: EventKind;
    line: Line;
    way: Way;
    cancel: boolean;
  end;
  EventQueue: record
    count: 0..EVENT_DEPTH;
    slot: array [0..EVENT_DEPTH-1] of Event;
  end;

  SnoopKind: enum { SN_READ, SN_HOLD, SN_HOLD_DATA, SN_CLOSE_INVALIDATE, SN_CLOSE_UPDATE, SN_RELEASE };
  Snoop: record
    kind: SnoopKind;
    line: Line;
    entry: EntryId;
  end;
  SnoopQueue: record
    count: 0..SNOOP_DEPTH;
    slot: array [0..SNOOP_DEPTH-1] of Snoop;
  end;

  TagState: enum { T_INVALID, T_SHARED, T_OWNED };
  Tag: record
    state: TagState;
    line: Line;
  end;

  Pending: enum { P_NONE, P_FILL, P_WRITEBACK };

  CoreSide: record
    -- the core itself
    way: array [Way] of CacheWay;
    wb: array [Line] of WbBuffer;
    hold: array [Line] of boolean;
    events: EventQueue;
    snoops: SnoopQueue;
    -- the block's copy of its tags and its pending fills and write-backs
    tag: array [Way] of Tag;
    pending: array [Line] of Pending;
  end;

  EntryState: enum { E_FREE, E_ORDERED, E_RETRY, E_SNOOP, E_MEMORY, E_CLOSE };
  OrderEntry: record
    state: EntryState;
    line: Line;
    write: boolean;
    mask: Bytes;
    seen: Bytes;
    depends: boolean;
    read_done: boolean;
    has_pred: boolean;
    pred: EntryId;
    tail: boolean;
    looked: boolean;
    woken: boolean;
    waiting: array [Core] of boolean;
    held: array [Core] of boolean;
    forwarded: boolean;
    fwd: Bytes;
    finished: boolean;
    failed: boolean;
    written: Bytes;
    stored: boolean;
    age: Rank;
    rank: Rank;
  end;

var
  update_mode: boolean;
  memory: array [Line] of Bytes;
  core: array [Core] of CoreSide;
  entry: array [EntryId] of OrderEntry;


-- helpers

function Valid(e: EntryId): boolean;
begin
  return entry[e].state != E_FREE;
end;

function SameLine(e: EntryId; l: Line): boolean;
begin
  return entry[e].state != E_FREE & entry[e].line = l;
end;

-- every W beat of the line is in
function WDone(e: EntryId): boolean;
begin
  return forall g: Group do entry[e].mask[g] -> entry[e].seen[g] endforall;
end;

-- every byte of the line has been seen with its strobe set (lk_req_full)
function StrobesFull(e: EntryId): boolean;
begin
  return forall g: Group do entry[e].seen[g] endforall;
end;

function HasCopy(c: Core; w: Way; l: Line): boolean;
begin
  return (core[c].way[w].state = C_S | core[c].way[w].state = C_E | core[c].way[w].state = C_M)
         & core[c].way[w].line = l;
end;

function WayHolds(c: Core; w: Way; l: Line): boolean;
begin
  return core[c].way[w].state != C_I & core[c].way[w].line = l;
end;

function EventOnLine(c: Core; l: Line): boolean;
begin
  for i: 0..EVENT_DEPTH-1 do
    if i < core[c].events.count & core[c].events.slot[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function FillOnWay(c: Core; w: Way): boolean;
begin
  for i: 0..EVENT_DEPTH-1 do
    if i < core[c].events.count & core[c].events.slot[i].way = w
       & (core[c].events.slot[i].kind = EV_FILL_SHARED | core[c].events.slot[i].kind = EV_FILL_OWNED
          | core[c].events.slot[i].kind = EV_UPGRADE) then
      return true;
    endif;
  endfor;
  return false;
end;

-- the cores keep coherence between themselves; these stand for that protocol
function CoreHas(c: Core; l: Line): boolean;
begin
  return exists w: Way do WayHolds(c, w, l) endexists
         | core[c].wb[l].state != WB_NONE
         | EventOnLine(c, l);
end;

function CoreOwns(c: Core; l: Line): boolean;
begin
  if exists w: Way do
       WayHolds(c, w, l) & (core[c].way[w].state = C_E | core[c].way[w].state = C_M
                            | core[c].way[w].state = C_FILL_O)
     endexists then
    return true;
  endif;
  if core[c].wb[l].state != WB_NONE then
    return true;
  endif;
  for i: 0..EVENT_DEPTH-1 do
    if i < core[c].events.count & core[c].events.slot[i].line = l
       & (core[c].events.slot[i].kind = EV_FILL_OWNED | core[c].events.slot[i].kind = EV_UPGRADE) then
      return true;
    endif;
  endfor;
  return false;
end;

function DirtyCopy(c: Core; l: Line): boolean;
begin
  return exists w: Way do HasCopy(c, w, l) & core[c].way[w].state = C_M endexists
         | core[c].wb[l].state = WB_WAIT_ACK | core[c].wb[l].state = WB_ACKED;
end;

function CleanCopy(c: Core; l: Line): boolean;
begin
  return exists w: Way do HasCopy(c, w, l) endexists;
end;

function DirtyData(c: Core; l: Line): Bytes;
var d: Bytes;
begin
  for g: Group do
    d[g] := false;
  endfor;
  for w: Way do
    if HasCopy(c, w, l) then
      d := core[c].way[w].data;
    endif;
  endfor;
  if core[c].wb[l].state = WB_WAIT_ACK | core[c].wb[l].state = WB_ACKED then
    d := core[c].wb[l].data;
  endif;
  return d;
end;

function Fresh(d: Bytes): boolean;
begin
  return forall g: Group do d[g] endforall;
end;

-- a DMA write holding this line in the core has already changed memory
function HeldAndChanged(c: Core; l: Line): boolean;
begin
  return core[c].hold[l]
         & exists e: EntryId do
             SameLine(e, l) & entry[e].write & entry[e].finished & entry[e].held[c]
           endexists;
end;

-- a DMA line operation of this line is past its lookup (evchk_busy)
function Busy(l: Line): boolean;
begin
  return exists e: EntryId do SameLine(e, l) & entry[e].looked endexists;
end;

function TagHit(c: Core; l: Line; owned: boolean): boolean;
begin
  return exists w: Way do
           core[c].tag[w].state != T_INVALID & core[c].tag[w].line = l
           & (!owned | core[c].tag[w].state = T_OWNED)
         endexists;
end;

function SnoopRoom(): boolean;
begin
  return forall c: Core do core[c].snoops.count < SNOOP_DEPTH endforall;
end;

function AnyPending(l: Line): boolean;
begin
  return exists c: Core do core[c].pending[l] != P_NONE endexists;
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

function CountKind(write: boolean): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if Valid(e) & entry[e].write = write then n := n + 1; endif;
  endfor;
  return n;
end;

function CountLine(l: Line): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if SameLine(e, l) then n := n + 1; endif;
  endfor;
  return n;
end;

-- per-port quota: one read and one write entry reserved, the rest shared
function QuotaAllows(write: boolean): boolean;
var own, others, shared: 0..ENTRIES;
begin
  own := CountKind(write);
  others := CountKind(!write);
  if own = 0 then
    return true;
  endif;
  shared := own - 1;
  if others > 0 then
    shared := shared + others - 1;
  endif;
  return shared < SHARED_ENTRIES;
end;

-- an older operation of the line has not yet taken effect
function OlderOpen(e: EntryId): boolean;
begin
  return exists x: EntryId do
           x != e & SameLine(x, entry[e].line) & entry[x].rank < entry[e].rank
           & (entry[e].write | entry[x].write)
           & !(entry[x].write & entry[x].finished)
         endexists;
end;


-- ghost data: a new value for one group makes every other copy stale

procedure Supersede(l: Line; g: Group);
begin
  memory[l][g] := false;
  for c: Core do
    for w: Way do
      if HasCopy(c, w, l) then
        core[c].way[w].data[g] := false;
      endif;
    endfor;
    if core[c].wb[l].state = WB_WAIT_ACK | core[c].wb[l].state = WB_ACKED then
      core[c].wb[l].data[g] := false;
    endif;
  endfor;
  for e: EntryId do
    if SameLine(e, l) then
      if entry[e].forwarded then
        entry[e].fwd[g] := false;
      endif;
      if entry[e].write & entry[e].finished & !entry[e].failed then
        entry[e].written[g] := false;
      endif;
    endif;
  endfor;
end;


-- queues

procedure PushSnoop(c: Core; k: SnoopKind; l: Line; e: EntryId);
var n: 0..SNOOP_DEPTH;
begin
  n := core[c].snoops.count;
  assert n < SNOOP_DEPTH "snoop queue overflow";
  core[c].snoops.slot[n].kind := k;
  core[c].snoops.slot[n].line := l;
  core[c].snoops.slot[n].entry := e;
  core[c].snoops.count := n + 1;
end;

procedure PopSnoop(c: Core);
begin
  for i: 0..SNOOP_DEPTH-2 do
    core[c].snoops.slot[i] := core[c].snoops.slot[i+1];
  endfor;
  undefine core[c].snoops.slot[SNOOP_DEPTH-1];
  core[c].snoops.count := core[c].snoops.count - 1;
end;

procedure PushEvent(c: Core; k: EventKind; l: Line; w: Way);
var n: 0..EVENT_DEPTH;
begin
  n := core[c].events.count;
  core[c].events.slot[n].kind := k;
  core[c].events.slot[n].line := l;
  core[c].events.slot[n].way := w;
  core[c].events.slot[n].cancel := false;
  core[c].events.count := n + 1;
end;

procedure PopEvent(c: Core);
begin
  for i: 0..EVENT_DEPTH-2 do
    core[c].events.slot[i] := core[c].events.slot[i+1];
  endfor;
  undefine core[c].events.slot[EVENT_DEPTH-1];
  core[c].events.count := core[c].events.count - 1;
end;


-- ordering table

procedure Retire(e: EntryId);
var l: Line;
begin
  l := entry[e].line;
  for x: EntryId do
    if x != e & Valid(x) then
      if entry[x].age > entry[e].age then
        entry[x].age := entry[x].age - 1;
      endif;
      if entry[x].line = l & entry[x].rank > entry[e].rank then
        entry[x].rank := entry[x].rank - 1;
      endif;
      if entry[x].has_pred & entry[x].pred = e then
        entry[x].has_pred := false;
        undefine entry[x].pred;
      endif;
      -- a copy engine's write data waits for a read issued after it
      if !entry[e].write & entry[x].write & entry[x].depends & entry[x].age < entry[e].age then
        entry[x].read_done := true;
      endif;
    endif;
  endfor;
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure Allocate(e: EntryId; l: Line; write: boolean; full: boolean; depends: boolean);
var tail: EntryId;
    late: EntryId;
    found: boolean;
    bypass: boolean;
begin
  found := false;
  for x: EntryId do
    if SameLine(x, l) & entry[x].tail then
      tail := x;
      found := true;
    endif;
  endfor;

  entry[e].state := E_ORDERED;
  entry[e].line := l;
  entry[e].write := write;
  entry[e].age := CountValid() - 1;
  entry[e].rank := CountLine(l) - 1;
  entry[e].tail := true;
  entry[e].looked := false;
  entry[e].has_pred := false;
  for c: Core do
    entry[e].waiting[c] := false;
    entry[e].held[c] := false;
  endfor;
  entry[e].forwarded := false;
  entry[e].finished := false;
  entry[e].failed := false;
  if write then
    entry[e].mask[0] := true;
    entry[e].mask[1] := full;
    entry[e].seen[0] := false;
    entry[e].seen[1] := false;
    entry[e].depends := depends;
    entry[e].read_done := false;
  else
    entry[e].stored := false;
  endif;

  -- A read goes ahead of the oldest write of its line that still waits for W data, because the
  -- master may be holding that data until this read returns. The write then waits for the read.
  bypass := false;
  if !write then
    for x: EntryId do
      if SameLine(x, l) & entry[x].write & !WDone(x)
         & (!bypass | entry[x].age < entry[late].age) then
        late := x;
        bypass := true;
      endif;
    endfor;
  endif;

  if bypass then
    entry[e].tail := false;
    entry[e].has_pred := entry[late].has_pred;
    if entry[late].has_pred then
      entry[e].pred := entry[late].pred;
    endif;
    entry[late].has_pred := true;
    entry[late].pred := e;
    entry[e].rank := entry[late].rank;
    for x: EntryId do
      if x != e & SameLine(x, l) & entry[x].rank >= entry[e].rank then
        entry[x].rank := entry[x].rank + 1;
      endif;
    endfor;
  elsif found then
    entry[tail].tail := false;
    entry[e].has_pred := true;
    entry[e].pred := tail;
  endif;
end;

procedure Lookup(e: EntryId);
var l: Line;
    snoop: boolean;
begin
  l := entry[e].line;
  entry[e].looked := true;
  entry[e].woken := false;
  if AnyPending(l) then
    entry[e].state := E_RETRY;
    return;
  endif;
  undefine entry[e].woken;

  snoop := false;
  for c: Core do
    if !entry[e].write then
      if TagHit(c, l, true) then
        snoop := true;
        entry[e].waiting[c] := true;
        PushSnoop(c, SN_READ, l, e);
      endif;
    else
      if TagHit(c, l, false) then
        snoop := true;
        entry[e].waiting[c] := true;
        entry[e].held[c] := true;
        if TagHit(c, l, true) & !StrobesFull(e) then
          PushSnoop(c, SN_HOLD_DATA, l, e);
        else
          PushSnoop(c, SN_HOLD, l, e);
        endif;
      endif;
    endif;
  endfor;
  entry[e].state := (snoop ? E_SNOOP : E_MEMORY);
end;

procedure Wake();
begin
  for e: EntryId do
    if entry[e].state = E_RETRY then
      entry[e].woken := true;
    endif;
  endfor;
end;

procedure Answer(c: Core; e: EntryId; data: boolean; d: Bytes);
begin
  if entry[e].state != E_SNOOP | !entry[e].waiting[c] then
    error "snoop answer for an entry that awaits none";
  endif;
  entry[e].waiting[c] := false;
  if data then
    assert Fresh(d) "a core answered with stale data";
    entry[e].forwarded := true;
    entry[e].fwd := d;
  endif;
  if forall x: Core do !entry[e].waiting[x] endforall then
    if !entry[e].write & entry[e].forwarded then
      assert !OlderOpen(e) "read overtook an older write of its line";
      Retire(e);
    else
      entry[e].state := E_MEMORY;
    endif;
  endif;
end;


-- start

ruleset update: boolean do
startstate
begin
  update_mode := update;
  for l: Line do
    for g: Group do
      memory[l][g] := true;
    endfor;
  endfor;
  for c: Core do
    for w: Way do
      core[c].way[w].state := C_I;
      undefine core[c].way[w].line;
      undefine core[c].way[w].data;
      core[c].tag[w].state := T_INVALID;
      undefine core[c].tag[w].line;
    endfor;
    for l: Line do
      core[c].wb[l].state := WB_NONE;
      undefine core[c].wb[l].data;
      core[c].hold[l] := false;
      core[c].pending[l] := P_NONE;
    endfor;
    core[c].events.count := 0;
    undefine core[c].events.slot;
    core[c].snoops.count := 0;
    undefine core[c].snoops.slot;
  endfor;
  for e: EntryId do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;
end;
endruleset;


-- DMA port

ruleset e: EntryId; l: Line; write: boolean; full: boolean; depends: boolean do
  rule "port issues a line operation"
    (write | (!full & !depends))
    & !Valid(e)
    & QuotaAllows(write)
  ==>
  begin
    Allocate(e, l, write, full, depends);
  end;
endruleset;

ruleset e: EntryId; g: Group do
  rule "port writes a W beat"
    Valid(e) & entry[e].write & entry[e].mask[g] & !entry[e].seen[g]
    & (g = 0 | entry[e].seen[0])
    & (!entry[e].depends | entry[e].read_done)
    & !exists x: EntryId do
         Valid(x) & entry[x].write & entry[x].age < entry[e].age & !WDone(x)
       endexists
  ==>
  begin
    entry[e].seen[g] := true;
  end;
endruleset;


-- tag lookup

ruleset e: EntryId do
  rule "lookup"
    ((entry[e].state = E_ORDERED & !entry[e].has_pred)
     | (entry[e].state = E_RETRY & entry[e].woken))
    & SnoopRoom()
  ==>
  begin
    Lookup(e);
  end;
endruleset;


-- memory

ruleset e: EntryId do
  rule "memory read"
    entry[e].state = E_MEMORY & !entry[e].write
  ==>
  begin
    for g: Group do
      assert memory[entry[e].line][g] | entry[e].stored "DMA read returned stale memory";
    endfor;
    assert !OlderOpen(e) "read overtook an older write of its line";
    Retire(e);
  end;
endruleset;

ruleset e: EntryId; ok: boolean do
  rule "memory write"
    entry[e].state = E_MEMORY & entry[e].write & WDone(e)
    & !entry[e].has_pred
    & SnoopRoom()
  ==>
  var l: Line;
      close: boolean;
  begin
    l := entry[e].line;
    assert !OlderOpen(e) "write overtook an older operation of its line";
    entry[e].finished := true;
    entry[e].failed := !ok;
    if ok then
      for g: Group do
        if entry[e].mask[g] then
          Supersede(l, g);
          memory[l][g] := true;
          entry[e].written[g] := true;
        elsif entry[e].forwarded then
          memory[l][g] := entry[e].fwd[g];
        endif;
      endfor;
    endif;
    close := false;
    for c: Core do
      if entry[e].held[c] then
        close := true;
        if !ok then
          PushSnoop(c, SN_RELEASE, l, e);
        elsif update_mode then
          PushSnoop(c, SN_CLOSE_UPDATE, l, e);
        else
          PushSnoop(c, SN_CLOSE_INVALIDATE, l, e);
        endif;
      endif;
    endfor;
    if close then
      entry[e].state := E_CLOSE;
    else
      Retire(e);
    endif;
  end;
endruleset;


-- core: events

ruleset c: Core; l: Line; w: Way; owned: boolean do
  rule "core presents a fill"
    core[c].events.count < EVENT_DEPTH
    & core[c].way[w].state = C_I & !FillOnWay(c, w)
    & !CoreHas(c, l)
    & !exists d: Core do d != c & (owned ? CoreHas(d, l) : CoreOwns(d, l)) endexists
  ==>
  begin
    PushEvent(c, (owned ? EV_FILL_OWNED : EV_FILL_SHARED), l, w);
  end;
endruleset;

ruleset c: Core; l: Line; w: Way do
  rule "core presents an upgrade"
    core[c].events.count < EVENT_DEPTH
    & core[c].way[w].state = C_S & core[c].way[w].line = l
    & !EventOnLine(c, l)
    & !exists d: Core do d != c & CoreHas(d, l) endexists
  ==>
  begin
    PushEvent(c, EV_UPGRADE, l, w);
  end;

  rule "core evicts a clean line"
    core[c].events.count < EVENT_DEPTH
    & (core[c].way[w].state = C_S | core[c].way[w].state = C_E) & core[c].way[w].line = l
    & !EventOnLine(c, l)
  ==>
  begin
    core[c].way[w].state := C_I;
    undefine core[c].way[w].line;
    undefine core[c].way[w].data;
    PushEvent(c, EV_EVICT, l, w);
  end;

  rule "core writes a dirty line back"
    core[c].events.count < EVENT_DEPTH
    & core[c].way[w].state = C_M & core[c].way[w].line = l
    & !EventOnLine(c, l)
  ==>
  begin
    core[c].wb[l].state := WB_WAIT_ACK;
    core[c].wb[l].data := core[c].way[w].data;
    core[c].way[w].state := C_I;
    undefine core[c].way[w].line;
    undefine core[c].way[w].data;
    PushEvent(c, EV_WRITEBACK, l, w);
  end;
endruleset;

ruleset c: Core; w: Way do
  rule "core stores"
    (core[c].way[w].state = C_E | core[c].way[w].state = C_M)
    & !core[c].hold[core[c].way[w].line]
  ==>
  var l: Line;
  begin
    l := core[c].way[w].line;
    -- a read in flight may return the value from before this store
    for e: EntryId do
      if SameLine(e, l) & !entry[e].write & entry[e].looked then
        entry[e].stored := true;
      endif;
    endfor;
    Supersede(l, 1);
    core[c].way[w].data[1] := true;
    core[c].way[w].state := C_M;
  end;
endruleset;

ruleset c: Core; w: Way do
  rule "core installs a fill"
    core[c].way[w].state = C_FILL_S | core[c].way[w].state = C_FILL_O
  ==>
  var l: Line;
  begin
    l := core[c].way[w].line;
    assert Fresh(memory[l]) "core filled stale memory";
    core[c].way[w].data := memory[l];
    core[c].way[w].state := (core[c].way[w].state = C_FILL_S ? C_S : C_E);
    if core[c].pending[l] != P_FILL then
      error "fill completion with no pending fill";
    endif;
    core[c].pending[l] := P_NONE;
    Wake();
  end;
endruleset;

ruleset c: Core; l: Line do
  rule "core write-back completes"
    core[c].wb[l].state = WB_ACKED
  ==>
  begin
    memory[l] := core[c].wb[l].data;
    core[c].wb[l].state := WB_NONE;
    undefine core[c].wb[l].data;
    if core[c].pending[l] != P_WRITEBACK then
      error "write-back completion with no pending write-back";
    endif;
    core[c].pending[l] := P_NONE;
    Wake();
  end;
endruleset;


-- block: core events in order, acknowledged at the tag write

ruleset c: Core do
  rule "event issues"
    core[c].events.count > 0
    & (core[c].events.slot[0].kind = EV_EVICT | !Busy(core[c].events.slot[0].line))
  ==>
  var k: EventKind;
      l: Line;
      w: Way;
  begin
    k := core[c].events.slot[0].kind;
    l := core[c].events.slot[0].line;
    w := core[c].events.slot[0].way;

    if core[c].events.slot[0].cancel then
      -- cancelled: no tag write, nothing pending, the core undoes its side
      switch k
      case EV_UPGRADE:
        if WayHolds(c, w, l) then
          error "upgrade cancelled while the core still holds the line";
        endif;
      case EV_WRITEBACK:
        if core[c].wb[l].state != WB_NONE then
          error "write-back cancelled while the core still holds it";
        endif;
      else
        error "cancel of an event that cannot be cancelled";
      endswitch;
    else
      switch k
      case EV_FILL_SHARED, EV_FILL_OWNED:
        core[c].tag[w].state := (k = EV_FILL_SHARED ? T_SHARED : T_OWNED);
        core[c].tag[w].line := l;
        if core[c].pending[l] != P_NONE then
          error "second pending entry for one line";
        endif;
        core[c].pending[l] := P_FILL;
        if core[c].way[w].state != C_I then
          error "fill acknowledged into a busy way";
        endif;
        core[c].way[w].state := (k = EV_FILL_SHARED ? C_FILL_S : C_FILL_O);
        core[c].way[w].line := l;
      case EV_UPGRADE:
        if core[c].tag[w].state = T_INVALID | core[c].tag[w].line != l then
          error "upgrade of a way that the tags do not hold";
        endif;
        core[c].tag[w].state := T_OWNED;
        if !(core[c].way[w].state = C_S & core[c].way[w].line = l) then
          error "upgrade acknowledged for a line the core lost";
        endif;
        core[c].way[w].state := C_E;
      case EV_EVICT:
        if core[c].tag[w].state = T_INVALID | core[c].tag[w].line != l then
          error "evict of a way that the tags do not hold";
        endif;
        core[c].tag[w].state := T_INVALID;
        undefine core[c].tag[w].line;
      case EV_WRITEBACK:
        if core[c].tag[w].state != T_OWNED | core[c].tag[w].line != l then
          error "write-back of a way that the tags do not show owned";
        endif;
        core[c].tag[w].state := T_INVALID;
        undefine core[c].tag[w].line;
        if core[c].pending[l] != P_NONE then
          error "second pending entry for one line";
        endif;
        core[c].pending[l] := P_WRITEBACK;
        if core[c].wb[l].state != WB_WAIT_ACK then
          error "write-back acknowledged with no buffered line";
        endif;
        core[c].wb[l].state := WB_ACKED;
      endswitch;
    endif;
    PopEvent(c);
  end;
endruleset;


-- core: snoops, answered in order

ruleset c: Core do
  rule "core takes a snoop"
    core[c].snoops.count > 0
  ==>
  var k: SnoopKind;
      l: Line;
      e: EntryId;
      d: Bytes;
  begin
    k := core[c].snoops.slot[0].kind;
    l := core[c].snoops.slot[0].line;
    e := core[c].snoops.slot[0].entry;
    PopSnoop(c);

    switch k
    case SN_READ:
      d := DirtyData(c, l);
      Answer(c, e, DirtyCopy(c, l), d);

    case SN_HOLD, SN_HOLD_DATA:
      if core[c].hold[l] then
        error "hold of a line that is already held";
      endif;
      core[c].hold[l] := true;
      d := DirtyData(c, l);
      Answer(c, e, k = SN_HOLD_DATA & DirtyCopy(c, l), d);

    case SN_CLOSE_INVALIDATE, SN_CLOSE_UPDATE, SN_RELEASE:
      if !core[c].hold[l] then
        error "closing message for a line that is not held";
      endif;
      if entry[e].state != E_CLOSE | !entry[e].held[c] then
        error "closing message for an entry that is not closing";
      endif;
      core[c].hold[l] := false;

      if k = SN_CLOSE_INVALIDATE then
        for w: Way do
          if HasCopy(c, w, l) then
            core[c].way[w].state := C_I;
            undefine core[c].way[w].line;
            undefine core[c].way[w].data;
          endif;
        endfor;
        if core[c].wb[l].state = WB_ACKED then
          error "invalidate of a line whose write-back is acknowledged";
        endif;
        if core[c].wb[l].state = WB_WAIT_ACK then
          core[c].wb[l].state := WB_NONE;
          undefine core[c].wb[l].data;
        endif;
        for i: 0..EVENT_DEPTH-1 do
          if i < core[c].events.count & core[c].events.slot[i].line = l
             & (core[c].events.slot[i].kind = EV_UPGRADE | core[c].events.slot[i].kind = EV_WRITEBACK) then
            core[c].events.slot[i].cancel := true;
          endif;
        endfor;
      elsif k = SN_CLOSE_UPDATE then
        for g: Group do
          if entry[e].mask[g] then
            for w: Way do
              if HasCopy(c, w, l) then
                core[c].way[w].data[g] := entry[e].written[g];
              endif;
            endfor;
            if core[c].wb[l].state = WB_WAIT_ACK then
              core[c].wb[l].data[g] := entry[e].written[g];
            endif;
          endif;
        endfor;
      endif;

      entry[e].held[c] := false;
      if forall x: Core do !entry[e].held[x] endforall then
        Retire(e);
      endif;
    endswitch;
  end;
endruleset;


-- properties

-- a copy that a core can read is the latest, except a held line that the DMA write has already changed
invariant "core copies are current"
  forall c: Core do forall w: Way do forall g: Group do
    (core[c].way[w].state = C_S | core[c].way[w].state = C_E | core[c].way[w].state = C_M)
    -> (core[c].way[w].data[g] | HeldAndChanged(c, core[c].way[w].line))
  endforall endforall endforall;

invariant "latest value is kept"
  forall l: Line do forall g: Group do
    memory[l][g]
    | exists c: Core do
        (exists w: Way do HasCopy(c, w, l) & core[c].way[w].data[g] endexists)
        | ((core[c].wb[l].state = WB_WAIT_ACK | core[c].wb[l].state = WB_ACKED) & core[c].wb[l].data[g])
      endexists
  endforall endforall;

invariant "tags cover every core copy"
  forall c: Core do forall w: Way do
    ((core[c].way[w].state = C_E | core[c].way[w].state = C_M)
       -> (core[c].tag[w].state = T_OWNED & core[c].tag[w].line = core[c].way[w].line))
    & (core[c].way[w].state = C_S
       -> (core[c].tag[w].state != T_INVALID & core[c].tag[w].line = core[c].way[w].line))
    & ((core[c].way[w].state = C_FILL_S | core[c].way[w].state = C_FILL_O)
       -> core[c].pending[core[c].way[w].line] = P_FILL)
  endforall endforall;

invariant "buffered write-backs are covered"
  forall c: Core do forall l: Line do
    (core[c].wb[l].state = WB_WAIT_ACK -> TagHit(c, l, true))
    & (core[c].wb[l].state = WB_ACKED -> core[c].pending[l] = P_WRITEBACK)
  endforall endforall;

invariant "one write of a line past lookup"
  forall l: Line do
    forall a: EntryId do forall b: EntryId do
      (a != b & SameLine(a, l) & SameLine(b, l) & entry[a].write & entry[b].write)
        -> !(entry[a].looked & entry[b].looked)
    endforall endforall
  endforall;

liveness "every event, DMA line and pending entry completes"
  forall e: EntryId do !Valid(e) endforall
  & forall c: Core do
      core[c].events.count = 0 & core[c].snoops.count = 0
      & forall l: Line do core[c].pending[l] = P_NONE endforall
    endforall;
