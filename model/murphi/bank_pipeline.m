-- Purlin-L2 bank pipeline

const
  LINES: 2;
  LINE_BUFFERS: 1;
  QUEUE: 2;
  DEPTH: 6;
  REQUESTS: 4;
  SNOOPS: 1;

type
  Line: scalarset(LINES);
  Way: scalarset(2);
  Slot: 0..LINE_BUFFERS-1;
  Position: 0..QUEUE-1;
  Stage: 1..DEPTH;
  Beat: 0..1;

  -- One set: a tag row holds both ways
  MESI: enum { I, S, E, M };
  WayEntry: record
    state: MESI;
    line: Line;
    tag: array[Beat] of boolean;
  end;
  Row: array[Way] of WayEntry;

  -- A beat is one data bit and its capability tag, which lives in the row
  BeatData: record
    value: boolean;
    tag: boolean;
  end;
  LineData: array[Beat] of BeatData;

  Kind: enum { Read, Store, Partial, SnoopShared, SnoopInvalid, Install };

  Request: record
    valid: boolean;
    picked: boolean;
    kind: Kind;
    line: Line;
    beat: Beat;
    wtag: boolean;
  end;

  -- Stage k holds an operation k edges after the arbiter picked it
  Operation: record
    valid: boolean;
    kind: Kind;
    line: Line;
    beat: Beat;
    wtag: boolean;
    queued: boolean;
    merged: boolean;
    hit: boolean;
    dirty: boolean;
    way: Way;
    data: LineData;
  end;

  BufferState: enum { BufferFree, SendRead, WaitFill, FillReady, Installing };
  LineBuffer: record
    state: BufferState;
    kind: Kind;
    line: Line;
    beat: Beat;
    wtag: boolean;
    way: Way;
    exclusive: boolean;
    data: LineData;
  end;

  WbState: enum { WbFree, WbReading, WbSend, WbWaitAck };
  WbEntry: record
    state: WbState;
    line: Line;
    data: LineData;
  end;

  Source: enum { PickNone, PickRequest, PickSnoop, PickFill };

var
  macro: Row;
  pending_valid: boolean;
  pending: Row;
  lookup: Row;
  data_array: array[Way] of array[Beat] of boolean;
  stage: array[Stage] of Operation;
  queue: array[Position] of Request;
  snoop: Request;
  buffer: array[Slot] of LineBuffer;
  wb: array[Slot] of WbEntry;
  memory: array[Line] of LineData;
  expected: array[Line] of LineData;
  requests_left: 0..REQUESTS;
  snoops_left: 0..SNOOPS;

-- Shared functions

procedure ClearEntry(var e: WayEntry);
begin
  e.state := I;
  undefine e.line;
  for b: Beat do
    e.tag[b] := false;
  end;
end;

procedure ClearOperation(var o: Operation);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.line;
  undefine o.beat;
  undefine o.wtag;
  undefine o.queued;
  undefine o.merged;
  undefine o.hit;
  undefine o.dirty;
  undefine o.way;
  undefine o.data;
end;

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.picked;
  undefine r.kind;
  undefine r.line;
  undefine r.beat;
  undefine r.wtag;
end;

procedure ClearBuffer(var b: LineBuffer);
begin
  b.state := BufferFree;
  undefine b.kind;
  undefine b.line;
  undefine b.beat;
  undefine b.wtag;
  undefine b.way;
  undefine b.exclusive;
  undefine b.data;
end;

procedure ClearWb(var e: WbEntry);
begin
  e.state := WbFree;
  undefine e.line;
  undefine e.data;
end;

-- The row that the tag port gives: the pending row while it is unwritten
function CurrentRow(): Row;
begin
  if pending_valid then
    return pending;
  end;
  return macro;
end;

function HasLine(r: Row; x: Line): boolean;
begin
  return exists w: Way do r[w].state != I & r[w].line = x endexists;
end;

function WayOf(r: Row; x: Line): Way;
begin
  for w: Way do
    if r[w].state != I then
      if r[w].line = x then
        return w;
      end;
    end;
  end;
  error "line not in the row";
end;

function BufferMatch(x: Line): boolean;
begin
  return exists s: Slot do buffer[s].state != BufferFree & buffer[s].line = x endexists;
end;

function WbMatch(x: Line): boolean;
begin
  return exists s: Slot do wb[s].state != WbFree & wb[s].line = x endexists;
end;

function WayReserved(w: Way): boolean;
begin
  return exists s: Slot do buffer[s].state != BufferFree & buffer[s].way = w endexists;
end;

function Excluded(w: Way): boolean;
begin
  return WayReserved(w) |
         exists k: Stage do
           stage[k].valid & stage[k].kind = Partial & stage[k].hit & stage[k].way = w
         endexists;
end;

function FreeBuffer(): boolean;
begin
  return exists s: Slot do buffer[s].state = BufferFree endexists;
end;

-- The same-line interlock holds a line from the pick of a partial store
-- until its merged beat is written
function Interlocked(x: Line): boolean;
begin
  return exists k: Stage do
    stage[k].valid & stage[k].kind = Partial & stage[k].line = x
  endexists;
end;

-- Hold any lookup for one edge after a lookup, since any lookup can change
-- the row (a read miss invalidates its victim)
function LookupLastEdge(): boolean;
begin
  return stage[1].valid & !stage[1].merged;
end;

function NextRequest(): Position;
begin
  if queue[0].valid & !queue[0].picked then
    return 0;
  end;
  return 1;
end;

function RequestReady(): boolean;
var p: Position;
begin
  p := NextRequest();
  if !queue[p].valid | queue[p].picked | Interlocked(queue[p].line) then
    return false;
  end;
  if !LookupLastEdge() then
    return true;
  end;
  -- Two full stores to one line back to back share one lookup
  return p = 1 & stage[1].queued & stage[1].kind = Store &
         queue[1].kind = Store & queue[1].line = stage[1].line;
end;

function SnoopReady(): boolean;
begin
  return snoop.valid & !LookupLastEdge() & !Interlocked(snoop.line);
end;

function FillReadySlot(s: Slot): boolean;
begin
  return buffer[s].state = FillReady & !LookupLastEdge() & !Interlocked(buffer[s].line);
end;

-- Commit of the operation in the lookup register

procedure CommitRequest(var o: Operation; var row: Row; var changed: boolean;
                        var replay: boolean; victim: Way);
var
  w: Way;
  present: boolean;
  allocated: boolean;
begin
  present := HasLine(lookup, o.line);
  if present then
    w := WayOf(lookup, o.line);
  end;
  if present & (o.kind = Read | lookup[w].state = E | lookup[w].state = M) then
    o.hit := true;
    o.way := w;
    if o.kind = Read then
      for b: Beat do
        assert lookup[w].tag[b] = expected[o.line][b].tag "read returns a stale capability tag";
      end;
      o.data := expected[o.line];
    else
      expected[o.line][o.beat].value := !expected[o.line][o.beat].value;
      if o.kind = Store then
        expected[o.line][o.beat].tag := o.wtag;
      else
        expected[o.line][o.beat].tag := false;
      end;
      o.data[o.beat].value := expected[o.line][o.beat].value;
      row[w].state := M;
      row[w].tag[o.beat] := expected[o.line][o.beat].tag;
      changed := true;
    end;
    return;
  end;

  -- Miss, or a store to a line held in S
  if BufferMatch(o.line) | WbMatch(o.line) | !FreeBuffer() then
    replay := true;
    return;
  end;
  -- Any way can be the victim, valid or not, but for one that a line buffer
  -- holds and one whose line has a partial store in flight
  if !present then
    if !exists v: Way do !Excluded(v) endexists then
      replay := true;
      return;
    end;
    for v: Way do
      if !Excluded(v) & (v = victim | Excluded(victim)) then
        w := v;
      end;
    end;
    if lookup[w].state = M & !exists e: Slot do wb[e].state = WbFree endexists then
      replay := true;
      return;
    end;
  end;
  o.way := w;
  allocated := false;
  for s: Slot do
    if buffer[s].state = BufferFree & !allocated then
      allocated := true;
      buffer[s].state := SendRead;
      buffer[s].kind := o.kind;
      buffer[s].line := o.line;
      buffer[s].beat := o.beat;
      if o.kind = Store then
        buffer[s].wtag := o.wtag;
      end;
      buffer[s].way := w;
    end;
  end;
  if lookup[w].state != I & lookup[w].line != o.line then
    if lookup[w].state = M then
      -- Read the dirty victim into the write-back table
      o.dirty := true;
      for b: Beat do
        o.data[b].tag := lookup[w].tag[b];
      end;
      allocated := false;
      for s: Slot do
        if wb[s].state = WbFree & !allocated then
          allocated := true;
          wb[s].state := WbReading;
          wb[s].line := lookup[w].line;
        end;
      end;
    end;
    ClearEntry(row[w]);
    changed := true;
  end;
end;

procedure CommitSnoop(var o: Operation; var row: Row; var changed: boolean);
var w: Way;
begin
  if !HasLine(lookup, o.line) | WbMatch(o.line) then
    return;
  end;
  w := WayOf(lookup, o.line);
  o.hit := true;
  o.way := w;
  if lookup[w].state = M then
    o.dirty := true;
    for b: Beat do
      o.data[b].tag := lookup[w].tag[b];
    end;
  end;
  if o.kind = SnoopShared then
    if lookup[w].state != S then
      row[w].state := S;
      changed := true;
    end;
  else
    ClearEntry(row[w]);
    changed := true;
  end;
end;

-- A fill installs into the row it has just read again, never into the
-- copy from its miss
procedure CommitInstall(var o: Operation; var row: Row; var changed: boolean);
var w: Way;
begin
  for s: Slot do
    if buffer[s].state = Installing & buffer[s].line = o.line then
      w := buffer[s].way;
      assert lookup[w].state = I | lookup[w].line = o.line "fill into a way that holds another line";
      o.way := w;
      o.hit := true;
      o.data := buffer[s].data;
      row[w].line := o.line;
      if buffer[s].exclusive then
        row[w].state := E;
      else
        row[w].state := S;
      end;
      for b: Beat do
        row[w].tag[b] := o.data[b].tag;
        assert o.data[b].value = expected[o.line][b].value "fill returns a stale value";
        assert o.data[b].tag = expected[o.line][b].tag "fill returns a stale capability tag";
      end;

      -- Perform the waiting store on the filled line
      if buffer[s].kind = Store | buffer[s].kind = Partial then
        assert buffer[s].exclusive "store filled without ownership";
        expected[o.line][buffer[s].beat].value := !expected[o.line][buffer[s].beat].value;
        if buffer[s].kind = Store then
          expected[o.line][buffer[s].beat].tag := buffer[s].wtag;
        else
          expected[o.line][buffer[s].beat].tag := false;
        end;
        o.data[buffer[s].beat] := expected[o.line][buffer[s].beat];
        row[w].tag[buffer[s].beat] := expected[o.line][buffer[s].beat].tag;
        row[w].state := M;
      end;
      changed := true;
      ClearBuffer(buffer[s]);
    end;
  end;
end;

-- One clock edge

procedure Clock(source: Source; victim: Way; fill: Slot);
var
  port_row: Row;
  new_row: Row;
  changed: boolean;
  replay: boolean;
  picked: Operation;
  position: Position;
  lookup_pick: boolean;
  o: Operation;
  before: array[Way] of array[Beat] of boolean;
begin
  port_row := CurrentRow();
  before := data_array;
  new_row := lookup;
  changed := false;
  replay := false;

  -- Choose this edge's pick from the state before the edge
  ClearOperation(picked);
  lookup_pick := false;
  switch source
  case PickRequest:
    position := NextRequest();
    picked.valid := true;
    picked.kind := queue[position].kind;
    picked.line := queue[position].line;
    picked.beat := queue[position].beat;
    if picked.kind = Store then
      picked.wtag := queue[position].wtag;
    end;
    picked.queued := true;
    picked.merged := LookupLastEdge();
    lookup_pick := !picked.merged;
  case PickSnoop:
    picked.valid := true;
    picked.kind := snoop.kind;
    picked.line := snoop.line;
    picked.queued := false;
    picked.merged := false;
    lookup_pick := true;
    ClearRequest(snoop);
  case PickFill:
    picked.valid := true;
    picked.kind := Install;
    picked.line := buffer[fill].line;
    picked.queued := false;
    picked.merged := false;
    lookup_pick := true;
    buffer[fill].state := Installing;
  end;
  if picked.valid then
    picked.hit := false;
    picked.dirty := false;
  end;

  -- Second data access of the operation leaving stage 3
  if stage[3].valid & !(stage[3].hit & stage[3].kind = Partial) then
    o := stage[3];
    if o.hit & o.kind = Read then
      assert before[o.way][1] = o.data[1].value "read returns a stale value";
    elsif o.hit & o.dirty then
      o.data[1].value := before[o.way][1];
      memory[o.line] := o.data;
    elsif !o.hit & o.dirty then
      o.data[1].value := before[o.way][1];
      for s: Slot do
        if wb[s].state = WbReading then
          wb[s].state := WbSend;
          wb[s].data := o.data;
        end;
      end;
    elsif o.kind = Install then
      data_array[o.way][1] := o.data[1].value;
    end;
    ClearOperation(stage[3]);
  end;

  -- Commit of the lookup register and the first data access
  if stage[2].valid & stage[2].merged & stage[2].hit then
    -- Committed with its partner one edge earlier; write its beat
    data_array[stage[2].way][stage[2].beat] := stage[2].data[stage[2].beat].value;
    ClearOperation(stage[2]);
  elsif stage[2].valid then
    alias c: stage[2] do
      if c.queued then
        assert queue[0].valid & queue[0].picked & queue[0].line = c.line & queue[0].kind = c.kind
          "requests commit out of order";
      end;
      switch c.kind
      case Read, Store, Partial:
        CommitRequest(c, new_row, changed, replay, victim);
      case SnoopShared, SnoopInvalid:
        CommitSnoop(c, new_row, changed);
      case Install:
        CommitInstall(c, new_row, changed);
      end;

      -- Two stores to one line share this lookup and one row write
      if !replay & c.hit & c.kind = Store & stage[1].valid & stage[1].merged then
        alias d: stage[1] do
          d.hit := true;
          d.way := c.way;
          expected[d.line][d.beat].value := !expected[d.line][d.beat].value;
          expected[d.line][d.beat].tag := d.wtag;
          d.data[d.beat].value := expected[d.line][d.beat].value;
          new_row[d.way].tag[d.beat] := d.wtag;
        end;
      end;
      if replay then
        -- Replay the request and every younger one in flight
        queue[0].picked := false;
        if queue[1].valid then
          queue[1].picked := false;
        end;
        ClearOperation(c);
        if stage[1].valid & stage[1].queued then
          ClearOperation(stage[1]);
        end;
        if picked.valid & picked.queued then
          ClearOperation(picked);
        end;
      else
        if c.queued then
          queue[0] := queue[1];
          ClearRequest(queue[1]);
          if picked.valid & picked.queued then
            position := 0;
          end;
          if stage[1].valid & stage[1].merged & stage[1].hit then
            queue[0] := queue[1];
            ClearRequest(queue[1]);
          end;
        end;
        if c.hit & c.kind = Read then
          assert before[c.way][0] = c.data[0].value "read returns a stale value";
        elsif c.dirty then
          c.data[0].value := before[c.way][0];
        elsif c.hit & c.kind = Partial then
          c.data[c.beat].value := !before[c.way][c.beat];
        elsif c.hit & c.kind = Store then
          data_array[c.way][c.beat] := c.data[c.beat].value;
        elsif c.kind = Install then
          data_array[c.way][0] := c.data[0].value;
        end;
        if !(c.hit & (c.kind = Read | c.kind = Partial | c.kind = Install) | c.dirty) then
          ClearOperation(c);
        end;
      end;
    end;
  end;

  -- Merged beat of a partial store, four edges after its read
  if stage[6].valid then
    data_array[stage[6].way][stage[6].beat] := stage[6].data[stage[6].beat].value;
    ClearOperation(stage[6]);
  end;

  -- Tag port: a lookup reads it, otherwise the pending row is written
  if !lookup_pick & pending_valid then
    macro := pending;
    pending_valid := false;
    undefine pending;
  end;
  if changed then
    pending := new_row;
    pending_valid := true;
  end;

  -- Lookup register: the pending row is forwarded over the macro's output
  if !stage[1].valid then
    undefine lookup;
  elsif stage[1].merged then
    lookup := new_row;
  else
    lookup := port_row;
  end;

  -- Advance the stages
  for k := DEPTH to 2 by -1 do
    stage[k] := stage[k - 1];
  end;
  stage[1] := picked;
  if picked.valid & picked.queued then
    queue[position].picked := true;
  end;
end;

-- Arbiter and clock

-- The arbiter never idles while a source is eligible; its priority is free
ruleset v: Way do
  rule "edge without a pick"
    !RequestReady() & !SnoopReady() & !exists s: Slot do FillReadySlot(s) endexists
  ==>
    Clock(PickNone, v, 0);
  end;

  rule "edge picking a core request"
    RequestReady()
  ==>
    Clock(PickRequest, v, 0);
  end;

  rule "edge picking a snoop"
    SnoopReady()
  ==>
    Clock(PickSnoop, v, 0);
  end;

  ruleset s: Slot do
    rule "edge picking a fill"
      FillReadySlot(s)
    ==>
      Clock(PickFill, v, s);
    end;
  end;
end;

-- Core, home and mesh around the bank

ruleset x: Line; p: Position do
  rule "core sends a read"
    !queue[p].valid & (p = 0 | queue[0].valid) & requests_left > 0
  ==>
    queue[p].valid := true;
    queue[p].picked := false;
    requests_left := requests_left - 1;
    queue[p].kind := Read;
    queue[p].line := x;
    queue[p].beat := 0;
  end;

  ruleset b: Beat do
    rule "core sends a partial store"
      !queue[p].valid & (p = 0 | queue[0].valid) & requests_left > 0
    ==>
      queue[p].valid := true;
      queue[p].picked := false;
      requests_left := requests_left - 1;
      queue[p].kind := Partial;
      queue[p].line := x;
      queue[p].beat := b;
    end;

    -- A full store sets its capability tags, a partial store clears them
    rule "core sends a full store"
      !queue[p].valid & (p = 0 | queue[0].valid) & requests_left > 0
    ==>
      queue[p].valid := true;
      queue[p].picked := false;
      requests_left := requests_left - 1;
      queue[p].kind := Store;
      queue[p].line := x;
      queue[p].beat := b;
      queue[p].wtag := true;
    end;
  end;
end;

-- The home sends no snoop for a line between its fill and its CompAck
ruleset x: Line; k: Kind do
  rule "home sends a snoop"
    !snoop.valid & (k = SnoopShared | k = SnoopInvalid) & snoops_left > 0 &
    (HasLine(CurrentRow(), x) | WbMatch(x)) &
    !exists s: Slot do
       (buffer[s].state = FillReady | buffer[s].state = Installing) & buffer[s].line = x
     endexists
  ==>
    snoop.valid := true;
    snoops_left := snoops_left - 1;
    snoop.kind := k;
    snoop.line := x;
  end;
end;

ruleset s: Slot do
  rule "write-back leaves"
    wb[s].state = WbSend
  ==>
    memory[wb[s].line] := wb[s].data;
    wb[s].state := WbWaitAck;
  end;

  rule "WbAck arrives"
    wb[s].state = WbWaitAck
  ==>
    ClearWb(wb[s]);
  end;

  -- A read leaves only after the write-back of its victim
  rule "read leaves"
    buffer[s].state = SendRead &
    !exists e: Slot do wb[e].state = WbReading | wb[e].state = WbSend endexists
  ==>
    buffer[s].state := WaitFill;
  end;

  ruleset exclusive: boolean do
    rule "fill arrives"
      buffer[s].state = WaitFill &
      (exclusive | buffer[s].kind = Read)
    ==>
      buffer[s].state := FillReady;
      buffer[s].exclusive := exclusive;
      buffer[s].data := memory[buffer[s].line];
    end;
  end;
end;

startstate
begin
  for w: Way do
    ClearEntry(macro[w]);
    ClearEntry(pending[w]);
    ClearEntry(lookup[w]);
    for b: Beat do
      data_array[w][b] := false;
    end;
  end;
  undefine pending;
  undefine lookup;
  pending_valid := false;
  for k: Stage do
    ClearOperation(stage[k]);
  end;
  for p: Position do
    ClearRequest(queue[p]);
  end;
  ClearRequest(snoop);
  for s: Slot do
    ClearBuffer(buffer[s]);
    ClearWb(wb[s]);
  end;
  for x: Line do
    for b: Beat do
      memory[x][b].value := false;
      memory[x][b].tag := false;
    end;
  end;
  expected := memory;
  requests_left := REQUESTS;
  snoops_left := SNOOPS;
end;

-- Properties

function Held(w: Way; x: Line): boolean;
var r: Row;
begin
  r := CurrentRow();
  if r[w].state = I then
    return false;
  end;
  return r[w].line = x;
end;

invariant "a line is held in one way at most"
  forall x: Line do
    forall w: Way do forall v: Way do
      (w != v & Held(w, x)) -> !Held(v, x)
    endforall endforall
  endforall;

function AtRest(): boolean;
begin
  return (forall k: Stage do !stage[k].valid endforall) &
         (forall s: Slot do buffer[s].state = BufferFree & wb[s].state = WbFree endforall);
end;

-- At rest every beat is where the scoreboard says, with its capability tag
function LineIntact(x: Line): boolean;
var r: Row;
begin
  r := CurrentRow();
  for w: Way do
    if Held(w, x) then
      for b: Beat do
        if data_array[w][b] != expected[x][b].value | r[w].tag[b] != expected[x][b].tag then
          return false;
        end;
        if r[w].state != M & memory[x][b] != expected[x][b] then
          return false;
        end;
      end;
      return true;
    end;
  end;
  return memory[x] = expected[x];
end;

invariant "no update is lost"
  AtRest() -> forall x: Line do LineIntact(x) endforall;

liveness "every operation can complete"
  AtRest() & !queue[0].valid & !snoop.valid;
