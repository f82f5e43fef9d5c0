-- Purlin-L2 mesh messages

const
  AGENTS: 2;
  LINES: 2;
  VALUES: 2;
  LINE_BUFFERS: 2;
  HOME_BUFFERS: 2;

type
  Agent: scalarset(AGENTS);
  Line: scalarset(LINES);
  Value: scalarset(VALUES);
  Slot: scalarset(LINE_BUFFERS);
  Entry: scalarset(HOME_BUFFERS);

  Opcode: enum {
    ReadShared, ReadUnique, CompAck, WriteBack,
    SnpRespI, SnpRespS, SnpRespDataI, SnpRespDataS, SnpRespWb,
    FillS, FillE, WbAck, SnpShared, SnpInvalid
  };

  -- Classes toward the home and from it
  TxClass: enum { REQ, ACK, WB, SRSP };
  RxClass: enum { FILL, WBACK, SNP };

  -- One credit per class: a channel holds at most one message, in any
  -- order against the other classes
  Message: record
    valid: boolean;
    op: Opcode;
    line: Line;
    slot: Slot;
    value: Value;
  end;

  -- One set of one way in each agent
  State: enum { I, S, E, M };
  Way: record
    state: State;
    line: Line;
    value: Value;
  end;

  BufferState: enum { BufferFree, SendRead, WaitFill, SendAck };
  LineBuffer: record
    state: BufferState;
    op: Opcode;
    line: Line;
  end;

  WbState: enum { WbFree, SendWb, WaitWbAck };
  WbEntry: record
    state: WbState;
    line: Line;
    value: Value;
  end;

  CoreState: enum { Idle, Waiting, Missing };
  Core: record
    state: CoreState;
    write: boolean;
    line: Line;
    value: Value;
    slot: Slot;
  end;

  Cache: record
    way: Way;
    buffer: array[Slot] of LineBuffer;
    wb: array[Slot] of WbEntry;
    core: Core;
  end;

  -- Home: directory, memory and a bounded request buffer
  HomeState: enum { HomeI, HomeS, HomeE };
  Phase: enum { EntryFree, Queued, SendSnoop, WaitSnoop, WaitWb, SendFill, WaitAck };
  Transaction: record
    phase: Phase;
    requester: Agent;
    op: Opcode;
    line: Line;
    slot: Slot;
    target: Agent;
    snoop: Opcode;
    wb_seen: boolean;
  end;

var
  agent: array[Agent] of Cache;
  tx: array[Agent] of array[TxClass] of Message;
  rx: array[Agent] of array[RxClass] of Message;
  directory: array[Line] of array[Agent] of HomeState;
  memory: array[Line] of Value;
  transaction: array[Entry] of Transaction;
  last_written: array[Line] of Value;

-- Shared functions

procedure ClearMessage(var m: Message);
begin
  m.valid := false;
  undefine m.op;
  undefine m.line;
  undefine m.slot;
  undefine m.value;
end;

procedure ClearBuffer(var b: LineBuffer);
begin
  b.state := BufferFree;
  undefine b.op;
  undefine b.line;
end;

procedure ClearWb(var w: WbEntry);
begin
  w.state := WbFree;
  undefine w.line;
  undefine w.value;
end;

procedure ClearWay(var w: Way);
begin
  w.state := I;
  undefine w.line;
  undefine w.value;
end;

procedure ClearCore(var c: Core);
begin
  c.state := Idle;
  undefine c.write;
  undefine c.line;
  undefine c.value;
  undefine c.slot;
end;

procedure ClearTransaction(var t: Transaction);
begin
  t.phase := EntryFree;
  undefine t.requester;
  undefine t.op;
  undefine t.line;
  undefine t.slot;
  undefine t.target;
  undefine t.snoop;
  t.wb_seen := false;
end;

function Holds(a: Agent; x: Line): boolean;
begin
  return agent[a].way.state != I & agent[a].way.line = x;
end;

function WbMatch(a: Agent; x: Line): boolean;
begin
  return exists s: Slot do
    agent[a].wb[s].state != WbFree & agent[a].wb[s].line = x
  endexists;
end;

function BufferMatch(a: Agent; x: Line): boolean;
begin
  return exists s: Slot do
    agent[a].buffer[s].state != BufferFree & agent[a].buffer[s].line = x
  endexists;
end;

-- A buffer waiting for its fill keeps the way for the install
function WayReserved(a: Agent): boolean;
begin
  return exists s: Slot do
    agent[a].buffer[s].state = SendRead | agent[a].buffer[s].state = WaitFill
  endexists;
end;

function LineBusy(x: Line): boolean;
begin
  return exists e: Entry do
    transaction[e].phase != EntryFree & transaction[e].phase != Queued &
    transaction[e].line = x
  endexists;
end;

procedure Perform(a: Agent);
begin
  alias c: agent[a].core; w: agent[a].way do
    assert w.state != I & w.line = c.line "core operation on a line not held";
    if c.write then
      assert w.state = E | w.state = M "store to a line not held unique";
      w.state := M;
      w.value := c.value;
      last_written[c.line] := c.value;
    else
      assert w.value = last_written[c.line] "read returns a stale value";
    end;
    ClearCore(c);
  end;
end;

-- Core side of each agent

function Hit(a: Agent): boolean;
begin
  return Holds(a, agent[a].core.line) &
         (!agent[a].core.write | agent[a].way.state = E | agent[a].way.state = M);
end;

-- Perform a hit at once. A store always writes a new value, so that a lost
-- store shows.
ruleset a: Agent; x: Line do
  rule "core reads"
    agent[a].core.state = Idle
  ==>
    agent[a].core.state := Waiting;
    agent[a].core.write := false;
    agent[a].core.line := x;
    if Hit(a) then
      Perform(a);
    end;
  end;

  ruleset v: Value do
    rule "core writes"
      agent[a].core.state = Idle &
      v != last_written[x]
    ==>
      agent[a].core.state := Waiting;
      agent[a].core.write := true;
      agent[a].core.line := x;
      agent[a].core.value := v;
      if Hit(a) then
        Perform(a);
      end;
    end;
  end;
end;

ruleset a: Agent do
  rule "hit after a wait"
    agent[a].core.state = Waiting &
    Hit(a)
  ==>
    Perform(a);
  end;
end;

-- Allocate a line buffer for a miss. A clean victim is dropped. A dirty one
-- moves to the write-back table of the same slot, and the read leaves only
-- once its write-back has been sent.
ruleset a: Agent; s: Slot do
  rule "miss"
    agent[a].core.state = Waiting &
    !Hit(a) &
    agent[a].buffer[s].state = BufferFree &
    !WbMatch(a, agent[a].core.line) &
    !BufferMatch(a, agent[a].core.line) &
    !WayReserved(a) &
    !(agent[a].way.state = M & agent[a].way.line != agent[a].core.line &
      agent[a].wb[s].state != WbFree)
  ==>
    alias c: agent[a].core; w: agent[a].way; b: agent[a].buffer[s] do
      if w.state != I & w.line != c.line then
        if w.state = M then
          agent[a].wb[s].state := SendWb;
          agent[a].wb[s].line := w.line;
          agent[a].wb[s].value := w.value;
        end;
        ClearWay(w);
      end;
      b.state := SendRead;
      b.line := c.line;
      if c.write then
        b.op := ReadUnique;
      else
        b.op := ReadShared;
      end;
      c.state := Missing;
      c.slot := s;
    end;
  end;

  rule "send read"
    agent[a].buffer[s].state = SendRead &
    agent[a].wb[s].state != SendWb &
    !tx[a][REQ].valid
  ==>
    tx[a][REQ].valid := true;
    tx[a][REQ].op := agent[a].buffer[s].op;
    tx[a][REQ].line := agent[a].buffer[s].line;
    tx[a][REQ].slot := s;
    agent[a].buffer[s].state := WaitFill;
  end;

  rule "send write-back"
    agent[a].wb[s].state = SendWb &
    !tx[a][WB].valid
  ==>
    tx[a][WB].valid := true;
    tx[a][WB].op := WriteBack;
    tx[a][WB].line := agent[a].wb[s].line;
    tx[a][WB].slot := s;
    tx[a][WB].value := agent[a].wb[s].value;
    agent[a].wb[s].state := WaitWbAck;
  end;

  -- The line buffer and its transaction number stay reserved until the
  -- CompAck has left
  rule "send CompAck"
    agent[a].buffer[s].state = SendAck &
    !tx[a][ACK].valid
  ==>
    tx[a][ACK].valid := true;
    tx[a][ACK].op := CompAck;
    tx[a][ACK].line := agent[a].buffer[s].line;
    tx[a][ACK].slot := s;
    ClearBuffer(agent[a].buffer[s]);
  end;
end;

-- Agent receive side

ruleset a: Agent do
  rule "receive fill"
    rx[a][FILL].valid
  ==>
    alias m: rx[a][FILL]; b: agent[a].buffer[m.slot]; w: agent[a].way do
      if b.state != WaitFill | b.line != m.line then
        error "fill without a waiting line buffer";
      end;
      if m.op = FillS & b.op = ReadUnique then
        error "FillS for a ReadUnique";
      end;
      if m.op != FillS & m.op != FillE then
        error "unexpected opcode in the fill class";
      end;
      assert w.state = I | (w.line = m.line & w.state = S) "fill into an occupied way";
      w.line := m.line;
      w.value := m.value;
      if m.op = FillE then
        w.state := E;
      else
        w.state := S;
      end;
      b.state := SendAck;
      assert agent[a].core.state = Missing & agent[a].core.slot = m.slot "fill without a core operation";
      Perform(a);
      ClearMessage(m);
    end;
  end;

  rule "receive WbAck"
    rx[a][WBACK].valid
  ==>
    alias m: rx[a][WBACK]; w: agent[a].wb[m.slot] do
      if m.op != WbAck | w.state != WaitWbAck | w.line != m.line then
        error "unexpected WbAck";
      end;
      ClearWb(w);
      ClearMessage(m);
    end;
  end;

  -- Snoops are answered from the current state, never waiting on a fill
  rule "receive snoop"
    rx[a][SNP].valid &
    !tx[a][SRSP].valid
  ==>
    alias m: rx[a][SNP]; r: tx[a][SRSP]; w: agent[a].way do
      if m.op != SnpShared & m.op != SnpInvalid then
        error "unexpected opcode in the snoop class";
      end;
      if exists s: Slot do
           agent[a].buffer[s].state = SendAck & agent[a].buffer[s].line = m.line
         endexists then
        error "snoop before the line's CompAck";
      end;
      r.valid := true;
      r.line := m.line;
      if WbMatch(a, m.line) then
        assert !Holds(a, m.line) "line held while its write-back is in flight";
        r.op := SnpRespWb;
      elsif !Holds(a, m.line) then
        r.op := SnpRespI;
      elsif m.op = SnpShared then
        if w.state = M then
          r.op := SnpRespDataS;
          r.value := w.value;
        else
          r.op := SnpRespS;
        end;
        w.state := S;
      else
        if w.state = M then
          r.op := SnpRespDataI;
          r.value := w.value;
        else
          r.op := SnpRespI;
        end;
        ClearWay(w);
      end;
      ClearMessage(m);
    end;
  end;
end;

-- Home

-- Snoop the other holder, if any, before the fill
procedure StartTransaction(e: Entry);
begin
  alias t: transaction[e]; d: directory[transaction[e].line] do
    d[t.requester] := HomeI;
    for o: Agent do
      if o != t.requester then
        if t.op = ReadShared & d[o] = HomeE then
          t.target := o;
          t.snoop := SnpShared;
        elsif t.op = ReadUnique & d[o] != HomeI then
          t.target := o;
          t.snoop := SnpInvalid;
        end;
      end;
    end;
    if isundefined(t.target) then
      t.phase := SendFill;
    else
      t.phase := SendSnoop;
    end;
  end;
end;

ruleset a: Agent; e: Entry do
  rule "home takes a request"
    tx[a][REQ].valid &
    transaction[e].phase = EntryFree
  ==>
    alias m: tx[a][REQ]; t: transaction[e] do
      if m.op != ReadShared & m.op != ReadUnique then
        error "unexpected opcode in the request class";
      end;
      t.phase := Queued;
      t.requester := a;
      t.op := m.op;
      t.line := m.line;
      t.slot := m.slot;
      ClearMessage(m);
      if !LineBusy(t.line) then
        StartTransaction(e);
      end;
    end;
  end;
end;

ruleset e: Entry do
  rule "home starts a queued request"
    transaction[e].phase = Queued &
    !LineBusy(transaction[e].line)
  ==>
    StartTransaction(e);
  end;

  rule "home sends a snoop"
    transaction[e].phase = SendSnoop &
    !rx[transaction[e].target][SNP].valid
  ==>
    alias t: transaction[e]; m: rx[transaction[e].target][SNP] do
      m.valid := true;
      m.op := t.snoop;
      m.line := t.line;
      t.phase := WaitSnoop;
    end;
  end;

  rule "home sends a fill"
    transaction[e].phase = SendFill &
    !rx[transaction[e].requester][FILL].valid
  ==>
    alias t: transaction[e]; m: rx[transaction[e].requester][FILL]; d: directory[transaction[e].line] do
      m.valid := true;
      m.line := t.line;
      m.slot := t.slot;
      m.value := memory[t.line];
      if t.op = ReadUnique |
         forall o: Agent do o = t.requester | d[o] = HomeI endforall then
        m.op := FillE;
        d[t.requester] := HomeE;
      else
        m.op := FillS;
        d[t.requester] := HomeS;
      end;
      t.phase := WaitAck;
    end;
  end;
end;

ruleset a: Agent do
  rule "home takes a snoop response"
    tx[a][SRSP].valid
  ==>
    alias m: tx[a][SRSP]; d: directory[tx[a][SRSP].line] do
      if !exists e: Entry do
            transaction[e].phase = WaitSnoop & transaction[e].target = a &
            transaction[e].line = m.line
          endexists then
        error "snoop response without a snoop";
      end;
      for e: Entry do
        alias t: transaction[e] do
          if t.phase = WaitSnoop & t.target = a & t.line = m.line then
            switch m.op
            case SnpRespI:
              d[a] := HomeI;
              t.phase := SendFill;
            case SnpRespS:
              if t.snoop != SnpShared then
                error "SnpRespS to a SnpInvalid";
              end;
              d[a] := HomeS;
              t.phase := SendFill;
            case SnpRespDataS, SnpRespDataI:
              if m.op = SnpRespDataS & t.snoop != SnpShared |
                 m.op = SnpRespDataI & t.snoop != SnpInvalid then
                error "snoop data response of the wrong kind";
              end;
              if d[a] != HomeE then
                error "data from an agent that cannot own the line";
              end;
              memory[m.line] := m.value;
              if m.op = SnpRespDataS then
                d[a] := HomeS;
              else
                d[a] := HomeI;
              end;
              t.phase := SendFill;
            case SnpRespWb:
              d[a] := HomeI;
              if t.wb_seen then
                t.phase := SendFill;
              else
                t.phase := WaitWb;
              end;
            else
              error "unexpected opcode in the snoop response class";
            end;
            t.wb_seen := false;
          end;
        end;
      end;
      ClearMessage(m);
    end;
  end;

  -- A write-back may come before or after the SnpRespWb that names it
  rule "home takes a write-back"
    tx[a][WB].valid &
    !rx[a][WBACK].valid
  ==>
    alias m: tx[a][WB]; d: directory[tx[a][WB].line] do
      if m.op != WriteBack then
        error "unexpected opcode in the write-back class";
      end;
      if d[a] != HomeE &
         !exists e: Entry do
            transaction[e].phase = WaitWb & transaction[e].target = a &
            transaction[e].line = m.line
          endexists then
        error "write-back from an agent that does not own the line";
      end;
      memory[m.line] := m.value;
      if d[a] = HomeE then
        d[a] := HomeI;
      end;
      for e: Entry do
        alias t: transaction[e] do
          if t.phase = WaitWb & t.target = a & t.line = m.line then
            t.phase := SendFill;
          elsif (t.phase = SendSnoop | t.phase = WaitSnoop) & t.target = a &
                t.line = m.line then
            t.wb_seen := true;
          end;
        end;
      end;
      rx[a][WBACK].valid := true;
      rx[a][WBACK].op := WbAck;
      rx[a][WBACK].line := m.line;
      rx[a][WBACK].slot := m.slot;
      ClearMessage(m);
    end;
  end;

  rule "home takes a CompAck"
    tx[a][ACK].valid
  ==>
    alias m: tx[a][ACK] do
      if m.op != CompAck |
         !exists e: Entry do
            transaction[e].phase = WaitAck & transaction[e].requester = a &
            transaction[e].line = m.line & transaction[e].slot = m.slot
          endexists then
        error "unexpected CompAck";
      end;
      for e: Entry do
        if transaction[e].phase = WaitAck & transaction[e].requester = a &
           transaction[e].line = m.line & transaction[e].slot = m.slot then
          ClearTransaction(transaction[e]);
        end;
      end;
      ClearMessage(m);
    end;
  end;
end;

startstate
begin
  for a: Agent do
    ClearWay(agent[a].way);
    for s: Slot do
      ClearBuffer(agent[a].buffer[s]);
      ClearWb(agent[a].wb[s]);
    end;
    ClearCore(agent[a].core);
    for c: TxClass do
      ClearMessage(tx[a][c]);
    end;
    for c: RxClass do
      ClearMessage(rx[a][c]);
    end;
  end;
  for x: Line do
    for a: Agent do
      directory[x][a] := HomeI;
    end;
    for v: Value do
      memory[x] := v;
      last_written[x] := v;
    end;
  end;
  for e: Entry do
    ClearTransaction(transaction[e]);
  end;
end;

-- Properties

invariant "single writer"
  forall x: Line do
    forall a: Agent do
      (Holds(a, x) & (agent[a].way.state = E | agent[a].way.state = M)) ->
      forall o: Agent do o = a | !Holds(o, x) endforall
    endforall
  endforall;

invariant "every copy holds the last written value"
  forall a: Agent do
    agent[a].way.state != I -> agent[a].way.value = last_written[agent[a].way.line]
  endforall;

liveness "every transaction can complete"
  (forall a: Agent do
     agent[a].core.state = Idle &
     (forall s: Slot do
        agent[a].buffer[s].state = BufferFree & agent[a].wb[s].state = WbFree
      endforall)
   endforall) &
  (forall e: Entry do transaction[e].phase = EntryFree endforall);
