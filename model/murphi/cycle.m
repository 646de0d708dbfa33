-- Adrastea-SRE request stage, hazard window, shadow and read-check by cycle

const
  -- Both words fall into the one modelled shadow set
  ADDRS: 2;
  WAYS: 2;
  ENTRIES: 2;
  QUEUE_DEPTH: 2;
  RETURNS: 2;
  SKID_DEPTH: 2;
  OUT_DEPTH: 2;

  -- Proposed fixes, false to check the plan as written
  FORWARD_ALL_WAYS: true;
  QUEUED_REFRESH: true;

  -- Let the controller hold mcN_req_ready low
  MC_BACKPRESSURE: true;

type
  Addr: 0..ADDRS-1;
  Way: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Slot: scalarset(RETURNS);
  SkidIndex: 0..SKID_DEPTH-1;
  SkidCount: 0..SKID_DEPTH;
  OutIndex: 0..OUT_DEPTH-1;
  OutCount: 0..OUT_DEPTH;
  Value: 0..1;
  Level: 0..2;

  -- One upset position per codeword, so a syndrome is 0 or the column of
  -- that position (1)
  Syndrome: 0..1;

  HazardState: enum { Free, ReadIssued, DataReady, VerifyDue, VerifyIssued };
  Source: enum { Live, Scrub, Repair, Verify };
  Choice: enum { Clean, ByPatch, AtSyndrome, Uncorrectable };
  RequestKind: enum { LiveRead, LiveUpdate, ScrubRead, RepairRead, RepairWrite, VerifyRead };

  Word: record
    value: Value;
    flips: Syndrome;
  end;

  -- An invalid line holds fixed field values, so that lines compare whole
  Line: record
    valid: boolean;
    tag: Addr;
    queued: boolean;
    pass: boolean;
    patch: Syndrome;
    failed: boolean;
    level: Level;
  end;

  SetContents: array[Way] of Line;

  HazardEntry: record
    state: HazardState;
    cancel: boolean;
    addr: Addr;
    data: Word;
  end;

  LiveRequest: record
    write: boolean;
    addr: Addr;
    seq: boolean;
  end;

  Request: record
    kind: RequestKind;
    addr: Addr;
    entry: EntryIndex;
    data: Word;
    pass: boolean;
    seq: boolean;
  end;

  -- A read executed by the controller. Current means issued since the last
  -- core reset, so its tag epoch is the current one.
  ReturnMessage: record
    valid: boolean;
    source: Source;
    addr: Addr;
    entry: EntryIndex;
    current: boolean;
    pass: boolean;
    data: Word;
  end;

  -- One return in the read-check pipeline (C0 to C3)
  Stage: record
    valid: boolean;
    source: Source;
    addr: Addr;
    entry: EntryIndex;
    current: boolean;
    pass: boolean;
    data: Word;
    match: boolean;
    set: SetContents;
    hit: boolean;
    way: Way;
    line: Line;
    write: boolean;
    push: boolean;
    room: boolean;
    scrubPass: boolean;
  end;

  ShadowWrite: record
    valid: boolean;
    way: Way;
    line: Line;
  end;

var
  memory: array[Addr] of Word;

  skid: array[SkidIndex] of LiveRequest;
  skidCount: SkidCount;
  encode: LiveRequest;
  encodeValid: boolean;
  out: array[OutIndex] of Request;
  outCount: OutCount;
  takeSeq: boolean;
  acceptSeq: boolean;

  hazard: array[EntryIndex] of HazardEntry;
  queue: array[QueueIndex] of Addr;
  queueCount: QueueCount;
  scrubAddr: Addr;
  scrubPass: boolean;

  returns: array[Slot] of ReturnMessage;
  c0: Stage;
  c1: Stage;
  c2: Stage;
  c3: Stage;
  lastWrite: ShadowWrite;
  bank: SetContents;

  -- No more lookups, upsets or resets
  quiet: boolean;

-- Syndrome and patch choice

function choose(syndrome: Syndrome; patch: Syndrome): Choice;
begin
  if syndrome = 0 then
    return Clean;
  end;
  if patch != 0 & syndrome = patch then
    return ByPatch;
  end;
  return AtSyndrome;
end;

function correctedBits(choice: Choice; syndrome: Syndrome; patch: Syndrome): Syndrome;
begin
  switch choice
  case ByPatch:
    return patch;
  case AtSyndrome:
    return syndrome;
  else
    return 0;
  end;
end;

function severity(choice: Choice): Level;
begin
  switch choice
  case Clean:
    return 0;
  case ByPatch, AtSyndrome:
    return 1;
  else
    return 2;
  end;
end;

-- Shadow lines

procedure clearLine(var line: Line);
begin
  line.valid := false;
  line.tag := 0;
  line.queued := false;
  line.pass := false;
  line.patch := 0;
  line.failed := false;
  line.level := 0;
end;

procedure findWay(set: SetContents; addr: Addr; var hit: boolean; var found: boolean; var way: Way);
begin
  hit := false;
  found := false;
  for w: Way do
    if !found & set[w].valid & set[w].tag = addr then
      hit := true;
      found := true;
      way := w;
    end;
  end;
  for w: Way do
    if !found & !set[w].valid then
      found := true;
      way := w;
    end;
  end;
end;

-- Decisions of cycle 3 for a handled return, shared with the reference
procedure decide(source: Source; addr: Addr; flips: Syndrome; returnPass: boolean;
                 hit: boolean; found: boolean; old: Line; room: boolean; currentPass: boolean;
                 var line: Line; var write: boolean; var push: boolean);
var
  choice: Choice;
  pending: boolean;
  wantPush: boolean;
  stalePass: boolean;
  makePush: boolean;
begin
  if hit then
    line := old;
  else
    clearLine(line);
    line.tag := addr;
  end;
  choice := choose(flips, line.patch);
  pending := line.patch != 0 & !line.failed;
  wantPush := false;

  if choice != Uncorrectable then
    assert correctedBits(choice, flips, line.patch) = flips "read miscorrected";
  end;

  switch choice
  case Clean:
    if pending then
      line.patch := 0;
    end;
  case ByPatch:
    if pending then
      if source = Verify then
        line.failed := true;
      else
        wantPush := true;
      end;
    end;
  case AtSyndrome:
    line.patch := flips;
    line.failed := false;
    wantPush := true;
  else
  end;

  if choice = Clean then
    line.level := 0;
  elsif severity(choice) > line.level then
    line.level := severity(choice);
  end;

  if source = Verify then
    line.queued := false;
    line.pass := false;
  end;

  stalePass := source = Scrub & line.queued & line.pass != returnPass;
  makePush := wantPush & (!line.queued | stalePass);

  if QUEUED_REFRESH & stalePass & !wantPush then
    line.queued := false;
    line.pass := false;
  end;

  push := makePush & room;
  if push then
    line.queued := true;
    line.pass := currentPass;
  end;

  if line.patch = 0 then
    line.failed := false;
  end;

  if line.patch = 0 & !line.queued & line.level = 0 then
    clearLine(line);
    write := hit;
  else
    line.valid := true;
    write := hit | found;
  end;
end;

-- Pipeline registers

procedure clearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.source;
  undefine stage.addr;
  undefine stage.entry;
  undefine stage.current;
  undefine stage.pass;
  undefine stage.data;
  undefine stage.match;
  undefine stage.set;
  undefine stage.hit;
  undefine stage.way;
  undefine stage.line;
  undefine stage.write;
  undefine stage.push;
  undefine stage.room;
  undefine stage.scrubPass;
end;

procedure clearWrite(var shadowWrite: ShadowWrite);
begin
  shadowWrite.valid := false;
  undefine shadowWrite.way;
  undefine shadowWrite.line;
end;

procedure clearSlot(s: Slot);
begin
  returns[s].valid := false;
  undefine returns[s].source;
  undefine returns[s].addr;
  undefine returns[s].entry;
  undefine returns[s].current;
  undefine returns[s].pass;
  undefine returns[s].data;
end;

function freeSlots(): 0..RETURNS;
var count: 0..RETURNS;
begin
  count := 0;
  for s: Slot do
    if !returns[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clearEntry(e: EntryIndex);
begin
  hazard[e].state := Free;
  undefine hazard[e].cancel;
  undefine hazard[e].addr;
  undefine hazard[e].data;
end;

procedure clearRequest(i: OutIndex);
begin
  undefine out[i];
end;

procedure clearLive(var request: LiveRequest);
begin
  undefine request.write;
  undefine request.addr;
  undefine request.seq;
end;

procedure coreReset();
begin
  for i: SkidIndex do
    clearLive(skid[i]);
  end;
  skidCount := 0;
  clearLive(encode);
  encodeValid := false;
  for i: OutIndex do
    clearRequest(i);
  end;
  outCount := 0;
  takeSeq := false;
  acceptSeq := false;
  for e: EntryIndex do
    clearEntry(e);
  end;
  for i: QueueIndex do
    undefine queue[i];
  end;
  queueCount := 0;
  scrubAddr := 0;
  scrubPass := false;
  clearStage(c0);
  clearStage(c1);
  clearStage(c2);
  clearStage(c3);
  clearWrite(lastWrite);
  for w: Way do
    clearLine(bank[w]);
  end;
end;

-- Start state

startstate "power up"
begin
  for a: Addr do
    memory[a].value := 0;
    memory[a].flips := 0;
  end;
  for s: Slot do
    clearSlot(s);
  end;
  coreReset();
  quiet := false;
end;

-- One core clock cycle. The lookup input is idle (0), a lookup (1), an update
-- (2) or an upset of the word (3). The controller may take the request at its
-- port (ready), and may present one return (deliver, from slot s).

ruleset op: 0..3; a: Addr; ready: boolean; deliver: boolean; s: Slot; scrubDue: boolean do
  rule "cycle"
    (op = 0 -> a = 0)
    & (quiet -> op = 0)
    & (op = 1 | op = 2 -> skidCount < SKID_DEPTH)
    & (MC_BACKPRESSURE | ready)
    & (deliver -> returns[s].valid)
  ==>
  var
    oldC3: Stage;
    oldWrite: ShadowWrite;
    next0: Stage;
    next1: Stage;
    next2: Stage;
    next3: Stage;
    view: SetContents;
    youngest: ShadowWrite;
    hit: boolean;
    found: boolean;
    way: Way;
    line: Line;
    write: boolean;
    push: boolean;
    choice: Choice;
    refHit: boolean;
    refFound: boolean;
    refWay: Way;
    refLine: Line;
    refWrite: boolean;
    refPush: boolean;
    startState: array[EntryIndex] of HazardState;
    startCancel: array[EntryIndex] of boolean;
    picked: boolean;
    pick: Request;
    head: Request;
    accepted: boolean;
    moveToEncode: boolean;
    slot: Slot;
    placed: boolean;
  begin
    oldC3 := c3;
    oldWrite := lastWrite;
    for e: EntryIndex do
      startState[e] := hazard[e].state;
      if hazard[e].state != Free then
        startCancel[e] := hazard[e].cancel;
      else
        startCancel[e] := false;
      end;
    end;

    -- Upset before the controller reads the word
    if op = 3 then
      memory[a].flips := memory[a].flips ^ 1;
    end;

    -- Cycle 3: decide from C2
    clearStage(next3);
    if c2.valid then
      next3 := c2;
      undefine next3.set;
      next3.room := queueCount + (oldC3.valid & oldC3.push ? 1 : 0) < QUEUE_DEPTH;
      next3.scrubPass := scrubPass;
      decide(c2.source, c2.addr, c2.data.flips, c2.pass, c2.hit, !isundefined(c2.way), c2.line,
             next3.room, scrubPass, line, write, push);
      next3.line := line;
      next3.write := write & !isundefined(c2.way);
      next3.push := push;
      if next3.source = Repair then
        choice := choose(c2.data.flips, c2.line.patch);
        next3.data.flips := c2.data.flips ^ correctedBits(choice, c2.data.flips, c2.line.patch);
      end;
    end;

    -- Cycle 2: bank read of C1 with the older shadow writes forwarded
    clearStage(next2);
    if c1.valid then
      view := c1.set;
      clearWrite(youngest);
      if oldWrite.valid then
        youngest := oldWrite;
        if FORWARD_ALL_WAYS then
          view[oldWrite.way] := oldWrite.line;
        end;
      end;
      if oldC3.valid & oldC3.write then
        youngest.valid := true;
        youngest.way := oldC3.way;
        youngest.line := oldC3.line;
        if FORWARD_ALL_WAYS then
          view[oldC3.way] := oldC3.line;
        end;
      end;
      if next3.valid & next3.write then
        youngest.valid := true;
        youngest.way := next3.way;
        youngest.line := next3.line;
        if FORWARD_ALL_WAYS then
          view[next3.way] := next3.line;
        end;
      end;
      if !FORWARD_ALL_WAYS & youngest.valid then
        view[youngest.way] := youngest.line;
      end;

      next2 := c1;
      undefine next2.set;
      findWay(view, c1.addr, hit, found, way);
      next2.hit := hit;
      if found then
        next2.way := way;
      end;
      if hit then
        next2.line := view[way];
      else
        clearLine(next2.line);
      end;
    end;

    -- Cycle 1: hazard match, and the banks take the set before this edge's write
    clearStage(next1);
    if c0.valid then
      next1 := c0;
      next1.match := false;
      if c0.source = Repair | c0.source = Verify then
        if c0.current & hazard[c0.entry].state != Free then
          if hazard[c0.entry].addr = c0.addr then
            if c0.source = Repair then
              next1.match := hazard[c0.entry].state = ReadIssued;
            else
              next1.match := hazard[c0.entry].state = VerifyIssued;
            end;
          end;
        end;
        if c0.current & !next1.match then
          error "repair or verify return that no entry waits for";
        end;
      end;
      -- Drop a repair or verify return that no entry waits for
      if (c0.source = Repair | c0.source = Verify) & !next1.match then
        clearStage(next1);
      else
        next1.set := bank;
      end;
    end;

    -- Cycle 0: return at the port
    clearStage(next0);
    if deliver then
      next0.valid := true;
      next0.source := returns[s].source;
      next0.addr := returns[s].addr;
      next0.data := returns[s].data;
      if returns[s].source = Repair | returns[s].source = Verify then
        next0.entry := returns[s].entry;
        next0.current := returns[s].current;
      end;
      if returns[s].source = Scrub then
        next0.pass := returns[s].pass;
      end;
      clearSlot(s);
    end;

    -- Controller takes the request at its port and executes it in order
    accepted := false;
    if outCount > 0 & ready then
      head := out[0];
      if head.kind = LiveUpdate | head.kind = RepairWrite then
        accepted := true;
      else
        accepted := freeSlots() > 0;
      end;
    end;
    if accepted then
      switch head.kind
      case LiveUpdate:
        assert head.seq = acceptSeq "live requests leave out of order";
        acceptSeq := !acceptSeq;
        memory[head.addr].value := 1 - memory[head.addr].value;
        memory[head.addr].flips := 0;
      case RepairWrite:
        assert head.data.value = memory[head.addr].value "repair write overwrites a live update";
        memory[head.addr] := head.data;
      else
        if head.kind = LiveRead then
          assert head.seq = acceptSeq "live requests leave out of order";
          acceptSeq := !acceptSeq;
        end;
        placed := false;
        for t: Slot do
          if !placed & !returns[t].valid then
            slot := t;
            placed := true;
          end;
        end;
        returns[slot].valid := true;
        returns[slot].addr := head.addr;
        returns[slot].data.flips := memory[head.addr].flips;
        switch head.kind
        case LiveRead:
          returns[slot].source := Live;
        case ScrubRead:
          returns[slot].source := Scrub;
          returns[slot].pass := head.pass;
        case RepairRead:
          returns[slot].source := Repair;
          returns[slot].entry := head.entry;
          returns[slot].current := true;
          returns[slot].data.value := memory[head.addr].value;
        case VerifyRead:
          returns[slot].source := Verify;
          returns[slot].entry := head.entry;
          returns[slot].current := true;
        end;
      end;
      for i: OutIndex do
        if i + 1 < outCount then
          out[i] := out[i + 1];
        end;
      end;
      outCount := outCount - 1;
      clearRequest(outCount);
    end;

    -- Pick one request in priority order when the registered free count allows
    picked := false;
    undefine pick;
    if OUT_DEPTH - outCount + (accepted ? 1 : 0) > 0 & OUT_DEPTH - (outCount + (accepted ? 1 : 0)) >= 0 then
    end;
    if outCount + (accepted ? 1 : 0) < OUT_DEPTH then
      if encodeValid then
        picked := true;
        pick.addr := encode.addr;
        pick.seq := encode.seq;
        if encode.write then
          pick.kind := LiveUpdate;
          for e: EntryIndex do
            if (startState[e] = ReadIssued | startState[e] = DataReady) & hazard[e].addr = encode.addr then
              hazard[e].cancel := true;
            end;
          end;
        else
          pick.kind := LiveRead;
        end;
      end;
      for e: EntryIndex do
        if !picked & startState[e] = DataReady & !startCancel[e] then
          picked := true;
          pick.kind := RepairWrite;
          pick.addr := hazard[e].addr;
          pick.entry := e;
          pick.data := hazard[e].data;
          hazard[e].state := VerifyDue;
          undefine hazard[e].data;
        end;
      end;
      if !picked & queueCount > 0 then
        for e: EntryIndex do
          if !picked & startState[e] = Free then
            picked := true;
            pick.kind := RepairRead;
            pick.addr := queue[0];
            pick.entry := e;
            hazard[e].state := ReadIssued;
            hazard[e].cancel := false;
            hazard[e].addr := queue[0];
            for i: QueueIndex do
              if i + 1 < queueCount then
                queue[i] := queue[i + 1];
              end;
            end;
            queueCount := queueCount - 1;
            undefine queue[queueCount];
          end;
        end;
      end;
      for e: EntryIndex do
        if !picked & startState[e] = VerifyDue then
          picked := true;
          pick.kind := VerifyRead;
          pick.addr := hazard[e].addr;
          pick.entry := e;
          hazard[e].state := VerifyIssued;
        end;
      end;
      if !picked & scrubDue then
        picked := true;
        pick.kind := ScrubRead;
        pick.addr := scrubAddr;
        pick.pass := scrubPass;
        if scrubAddr = ADDRS - 1 then
          scrubAddr := 0;
          scrubPass := !scrubPass;
        else
          scrubAddr := scrubAddr + 1;
        end;
      end;
    end;

    -- A cancelled entry skips its repair write
    for e: EntryIndex do
      if startState[e] = DataReady & startCancel[e] then
        hazard[e].state := VerifyDue;
        undefine hazard[e].data;
      end;
    end;

    if picked then
      out[outCount] := pick;
      outCount := outCount + 1;
    end;

    -- Cycle 4: check C3 against a reference that handles returns one at a time
    if oldC3.valid then
      findWay(bank, oldC3.addr, refHit, refFound, refWay);
      if refHit then
        refLine := bank[refWay];
      else
        clearLine(refLine);
      end;
      decide(oldC3.source, oldC3.addr, oldC3.data.flips, oldC3.pass, refHit, refFound, refLine,
             oldC3.room, oldC3.scrubPass, refLine, refWrite, refPush);
      refWrite := refWrite & refFound;
      assert refWrite = oldC3.write "shadow write differs from the sequential reference";
      if refWrite then
        assert refWay = oldC3.way & refLine = oldC3.line "shadow write differs from the sequential reference";
      end;
      assert refPush = oldC3.push "queue push differs from the sequential reference";
    end;

    -- Cycle 4: shadow write, push and hazard update take effect
    clearWrite(lastWrite);
    if oldC3.valid then
      if oldC3.write then
        bank[oldC3.way] := oldC3.line;
        lastWrite.valid := true;
        lastWrite.way := oldC3.way;
        lastWrite.line := oldC3.line;
      end;
      if oldC3.push then
        assert queueCount < QUEUE_DEPTH "push into a full queue";
        queue[queueCount] := oldC3.addr;
        queueCount := queueCount + 1;
      end;
      if oldC3.source = Repair then
        assert hazard[oldC3.entry].state = ReadIssued "repair return fills an entry that does not wait";
        hazard[oldC3.entry].state := DataReady;
        hazard[oldC3.entry].data.value := oldC3.data.value;
        hazard[oldC3.entry].data.flips := oldC3.data.flips;
      elsif oldC3.source = Verify then
        assert hazard[oldC3.entry].state = VerifyIssued "verify return frees an entry that does not wait";
        clearEntry(oldC3.entry);
      end;
    end;

    -- Encode stage and skid
    moveToEncode := skidCount > 0 & (!encodeValid | (picked & pick.kind = LiveRead | picked & pick.kind = LiveUpdate));
    if picked & (pick.kind = LiveRead | pick.kind = LiveUpdate) then
      encodeValid := false;
      clearLive(encode);
    end;
    if moveToEncode then
      encode := skid[0];
      encodeValid := true;
      for i: SkidIndex do
        if i + 1 < skidCount then
          skid[i] := skid[i + 1];
        end;
      end;
      skidCount := skidCount - 1;
      clearLive(skid[skidCount]);
    end;
    if op = 1 | op = 2 then
      skid[skidCount].write := op = 2;
      skid[skidCount].addr := a;
      skid[skidCount].seq := takeSeq;
      takeSeq := !takeSeq;
      skidCount := skidCount + 1;
    end;

    c0 := next0;
    c1 := next1;
    c2 := next2;
    c3 := next3;
  end;
end;

-- Returns of requests issued before a core reset may arrive after it. The
-- return bound lets no read outlive two resets.
rule "core reset and shadow clear"
  !quiet & forall s: Slot do returns[s].valid & (returns[s].source = Repair | returns[s].source = Verify) -> returns[s].current end
==>
begin
  coreReset();
  for s: Slot do
    if returns[s].valid & (returns[s].source = Repair | returns[s].source = Verify) then
      returns[s].current := false;
    end;
  end;
end;

rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Data

invariant "a repair write that can still issue holds the current value"
  forall e: EntryIndex do
    (hazard[e].state = DataReady & !hazard[e].cancel) ->
    hazard[e].data.value = memory[hazard[e].addr].value
  end;

invariant "one shadow line per word"
  forall w1: Way do
    forall w2: Way do
      (w1 != w2 & bank[w1].valid & bank[w2].valid) -> bank[w1].tag != bank[w2].tag
    end
  end;

-- Deadlock

liveness "every entry drains and every patch settles"
  !quiet
  | (skidCount = 0 & !encodeValid & outCount = 0 & queueCount = 0
     & !c0.valid & !c1.valid & !c2.valid & !c3.valid
     & (forall e: EntryIndex do hazard[e].state = Free end)
     & (forall s: Slot do !returns[s].valid end)
     & (forall w: Way do !bank[w].queued & (bank[w].patch = 0 | bank[w].failed) end));
