-- Adrastea-SRE request stage, hazard window, shadow and read-check by cycle

const
  -- Both words fall into the one modelled shadow set
  ADDRS: 2;
  WAYS: 2;
  ENTRIES: 2;
  QUEUE_DEPTH: 1;
  READS: 1;
  SKID_DEPTH: 2;
  OUT_DEPTH: 2;

  -- Lookups, updates and upsets in one run
  LOOKUPS: 1;
  UPDATES: 1;
  UPSETS: 2;

  -- Forward only the way of the youngest older write to the set, as the
  -- forwarding rule reads word for word
  FORWARD_ONE_WAY: false;

  -- Deliberate fault, 0 for none:
  --   1 the repair return writes the cancel bit as well as the state
  --   2 no forwarding from the write of the previous cycle
  --   3 the push decision leaves out the push in flight
  --   4 the output register offers its newest entry to the controller
  --   5 a cancelled entry stays in data ready
  FAULT: 0;

type
  Addr: 0..ADDRS-1;
  Way: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Slot: scalarset(READS);
  SkidIndex: 0..SKID_DEPTH-1;
  SkidCount: 0..SKID_DEPTH;
  OutIndex: 0..OUT_DEPTH-1;
  OutCount: 0..OUT_DEPTH;
  Value: 0..1;

  -- One upset position per codeword, so a syndrome is 0 or the column of
  -- that position, and no severity above 1 is reached
  Syndrome: 0..1;
  Level: 0..1;

  HazardState: enum { Free, ReadIssued, DataReady, VerifyDue, VerifyIssued };
  Source: enum { Live, Scrub, Repair, Verify };
  Choice: enum { Clean, ByPatch, AtSyndrome };
  Kind: enum { LiveRead, LiveUpdate, ScrubRead, RepairRead, RepairWrite, VerifyRead };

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

  SetLines: array[Way] of Line;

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
    kind: Kind;
    addr: Addr;
    entry: EntryIndex;
    data: Word;
    pass: boolean;
    seq: boolean;
  end;

  ReturnMessage: record
    valid: boolean;
    source: Source;
    addr: Addr;
    entry: EntryIndex;
    pass: boolean;
    data: Word;
  end;

  -- Read-check stage register (C0 to C3). Fields of later cycles stay
  -- undefined in earlier stages.
  Stage: record
    valid: boolean;
    source: Source;
    addr: Addr;
    entry: EntryIndex;
    pass: boolean;
    data: Word;
    fixed: Word;
    set: SetLines;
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
  leaveSeq: boolean;

  hazard: array[EntryIndex] of HazardEntry;
  queue: array[QueueIndex] of Addr;
  queueCount: QueueCount;
  scrubAddr: Addr;
  scrubPass: boolean;
  scrubOffer: boolean;

  returns: array[Slot] of ReturnMessage;
  c0: Stage;
  c1: Stage;
  c2: Stage;
  c3: Stage;
  lastWrite: ShadowWrite;
  bank: SetLines;

  -- Lookups and upsets still to come
  lookupsLeft: 0..LOOKUPS;
  updatesLeft: 0..UPDATES;
  upsetsLeft: 0..UPSETS;

  -- No more lookups or upsets, and a controller that takes every request
  -- and returns every read at once
  quiet: boolean;

-- Patch choice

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

function correction(choice: Choice; syndrome: Syndrome; patch: Syndrome): Syndrome;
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

-- Hit way, or else the lowest free way
procedure findWay(lines: SetLines; addr: Addr; var hit: boolean; var found: boolean; var way: Way);
begin
  hit := false;
  found := false;
  for w: Way do
    if !found & lines[w].valid & lines[w].tag = addr then
      hit := true;
      found := true;
      way := w;
    end;
  end;
  for w: Way do
    if !found & !lines[w].valid then
      found := true;
      way := w;
    end;
  end;
end;

-- Decisions of cycle 3, also used by the reference at cycle 4
procedure decide(source: Source; addr: Addr; flips: Syndrome; returnPass: boolean;
                 hit: boolean; found: boolean; old: Line; room: boolean; currentPass: boolean;
                 var line: Line; var write: boolean; var push: boolean);
var
  choice: Choice;
  queued: boolean;
  wantPush: boolean;
  needEntry: boolean;
  repush: boolean;
begin
  if hit then
    line := old;
  else
    clearLine(line);
    line.tag := addr;
  end;
  choice := choose(flips, line.patch);
  assert correction(choice, flips, line.patch) = flips "read miscorrected";

  -- Update the patch
  wantPush := false;
  needEntry := false;
  switch choice
  case Clean:
    if !line.failed then
      line.patch := 0;
    end;
    line.level := 0;
  case ByPatch:
    if !line.failed then
      if source = Verify then
        cover "verify read sets the failed bit" true;
        line.failed := true;
      else
        wantPush := true;
      end;
    end;
  case AtSyndrome:
    line.patch := flips;
    line.failed := false;
    wantPush := true;
    needEntry := true;
  end;
  if choice != Clean & line.level = 0 then
    line.level := 1;
    needEntry := true;
  end;

  -- Push, with the queued bit taken as 0 on a verify return
  write := hit | (needEntry & found);
  push := false;
  queued := line.queued & source != Verify;
  repush := source = Scrub & line.queued & line.pass != returnPass;
  if write & repush then
    cover "scrub pushes a word queued in an earlier pass" true;
  end;
  if write & ((wantPush & !queued) | repush) & !room then
    cover "push held back for lack of room" true;
  end;
  if write & ((wantPush & !queued) | repush) & room then
    push := true;
    queued := true;
    line.pass := currentPass;
  end;
  line.queued := queued;
  if !queued then
    line.pass := false;
  end;
  if line.patch = 0 then
    line.failed := false;
  end;

  if line.patch = 0 & !line.queued & line.level = 0 then
    clearLine(line);
  else
    line.valid := true;
  end;
end;

-- Registers

procedure clearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.source;
  undefine stage.addr;
  undefine stage.entry;
  undefine stage.pass;
  undefine stage.data;
  undefine stage.fixed;
  undefine stage.set;
  undefine stage.hit;
  undefine stage.way;
  undefine stage.line;
  undefine stage.write;
  undefine stage.push;
  undefine stage.room;
  undefine stage.scrubPass;
end;

procedure clearSlot(s: Slot);
begin
  returns[s].valid := false;
  undefine returns[s].source;
  undefine returns[s].addr;
  undefine returns[s].entry;
  undefine returns[s].pass;
  undefine returns[s].data;
end;

procedure clearEntry(e: EntryIndex);
begin
  hazard[e].state := Free;
  undefine hazard[e].cancel;
  undefine hazard[e].addr;
  undefine hazard[e].data;
end;

function isInternal(source: Source): boolean;
begin
  return source = Repair | source = Verify;
end;

function scrubInFlight(): boolean;
begin
  return (exists i: OutIndex do i < outCount & out[i].kind = ScrubRead end)
         | (exists t: Slot do returns[t].valid & returns[t].source = Scrub end)
         | (c0.valid & c0.source = Scrub) | (c1.valid & c1.source = Scrub)
         | (c2.valid & c2.source = Scrub) | (c3.valid & c3.source = Scrub);
end;

function isLive(kind: Kind): boolean;
begin
  return kind = LiveRead | kind = LiveUpdate;
end;

-- Start state

startstate "reset and shadow clear done"
begin
  for a: Addr do
    memory[a].value := 0;
    memory[a].flips := 0;
  end;
  for i: SkidIndex do
    undefine skid[i];
  end;
  skidCount := 0;
  undefine encode;
  encodeValid := false;
  for i: OutIndex do
    undefine out[i];
  end;
  outCount := 0;
  takeSeq := false;
  leaveSeq := false;
  for e: EntryIndex do
    clearEntry(e);
  end;
  for i: QueueIndex do
    undefine queue[i];
  end;
  queueCount := 0;
  scrubAddr := 0;
  scrubPass := false;
  scrubOffer := false;
  for s: Slot do
    clearSlot(s);
  end;
  clearStage(c0);
  clearStage(c1);
  clearStage(c2);
  clearStage(c3);
  lastWrite.valid := false;
  undefine lastWrite.way;
  undefine lastWrite.line;
  for w: Way do
    clearLine(bank[w]);
  end;
  lookupsLeft := LOOKUPS;
  updatesLeft := UPDATES;
  upsetsLeft := UPSETS;
  quiet := false;
end;

-- One core clock cycle. The inputs are the lookup request (0 none, 1 lookup,
-- 2 update of word a), mcN_req_ready and a return from slot s.

ruleset op: 0..2; a: Addr; ready: boolean; deliver: boolean; s: Slot do
  rule "cycle"
    (op = 0 -> a = 0)
    & (op != 0 -> skidCount < SKID_DEPTH)
    & (op = 1 -> lookupsLeft > 0)
    & (op = 2 -> updatesLeft > 0)
    & (ready -> outCount > 0)
    & (deliver -> returns[s].valid)
    & (quiet -> ready = (outCount > 0) & deliver = returns[s].valid)
  ==>
  var
    next0: Stage;
    next1: Stage;
    next2: Stage;
    next3: Stage;
    view: SetLines;
    youngest: ShadowWrite;
    hit: boolean;
    found: boolean;
    way: Way;
    line: Line;
    write: boolean;
    push: boolean;
    choice: Choice;
    match: boolean;
    refHit: boolean;
    refFound: boolean;
    refWay: Way;
    refOld: Line;
    refLine: Line;
    refWrite: boolean;
    refPush: boolean;
    head: Request;
    taken: boolean;
    placed: boolean;
    slot: Slot;
    picked: boolean;
    pick: Request;
    pickLive: boolean;
    popped: boolean;
    startCancel: array[EntryIndex] of boolean;
  begin
    -- Return at the east edge (cycle 0)
    clearStage(next0);
    if deliver then
      next0.valid := true;
      next0.source := returns[s].source;
      next0.addr := returns[s].addr;
      next0.data := returns[s].data;
      if isInternal(returns[s].source) then
        next0.entry := returns[s].entry;
      end;
      if returns[s].source = Scrub then
        next0.pass := returns[s].pass;
      end;
      clearSlot(s);
    end;

    -- Controller takes the head of the output register and executes it
    taken := false;
    if outCount > 0 & ready then
      head := out[0];
      if FAULT = 4 then
        head := out[outCount - 1];
      end;
      taken := true;
      if head.kind != LiveUpdate & head.kind != RepairWrite then
        taken := exists t: Slot do !returns[t].valid end;
      end;
    end;
    if taken then
      if isLive(head.kind) then
        assert head.seq = leaveSeq "live requests leave out of order";
        leaveSeq := !leaveSeq;
      end;
      switch head.kind
      case LiveUpdate:
        memory[head.addr].value := 1 - memory[head.addr].value;
        memory[head.addr].flips := 0;
      case RepairWrite:
        assert head.data.value = memory[head.addr].value "repair write overwrites a live update";
        memory[head.addr] := head.data;
      else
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
          returns[slot].data.value := memory[head.addr].value;
        case VerifyRead:
          returns[slot].source := Verify;
          returns[slot].entry := head.entry;
        end;
      end;
    end;

    -- Cycle 3: decide from C2
    clearStage(next3);
    if c2.valid then
      next3 := c2;
      undefine next3.set;
      undefine next3.hit;
      next3.scrubPass := scrubPass;
      if FAULT = 3 then
        next3.room := queueCount < QUEUE_DEPTH;
      else
        next3.room := queueCount + (c3.valid & c3.push ? 1 : 0) < QUEUE_DEPTH;
      end;
      decide(c2.source, c2.addr, c2.data.flips, c2.pass, c2.hit, !isundefined(c2.way), c2.line,
             next3.room, scrubPass, line, write, push);
      next3.write := write;
      if write then
        next3.line := line;
      else
        undefine next3.way;
        undefine next3.line;
      end;
      next3.push := push;
      if c2.source = Repair then
        choice := choose(c2.data.flips, c2.line.patch);
        next3.fixed.value := c2.data.value;
        next3.fixed.flips := c2.data.flips ^ correction(choice, c2.data.flips, c2.line.patch);
      end;
    end;

    -- Cycle 2: set of C1 with the older shadow writes forwarded
    clearStage(next2);
    if c1.valid then
      view := c1.set;
      youngest.valid := false;
      if lastWrite.valid & FAULT != 2 then
        cover "return in cycle 2 takes the write of three returns ahead" true;
        youngest := lastWrite;
        view[lastWrite.way] := lastWrite.line;
      end;
      if c3.valid & c3.write then
        cover "return in cycle 2 takes the write of two returns ahead" true;
        youngest.valid := true;
        youngest.way := c3.way;
        youngest.line := c3.line;
        view[c3.way] := c3.line;
      end;
      if next3.valid & next3.write then
        cover "return in cycle 2 takes the decision of one return ahead" true;
        youngest.valid := true;
        youngest.way := next3.way;
        youngest.line := next3.line;
        view[next3.way] := next3.line;
      end;
      if youngest.valid
         & (lastWrite.valid & lastWrite.way != youngest.way | c3.valid & c3.write & c3.way != youngest.way) then
        cover "return in cycle 2 takes older writes to both ways" true;
      end;
      if FORWARD_ONE_WAY then
        view := c1.set;
        if youngest.valid then
          view[youngest.way] := youngest.line;
        end;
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

    -- Cycle 1: hazard match, and the banks take the set ahead of this edge's write
    clearStage(next1);
    if c0.valid then
      if isInternal(c0.source) then
        match := false;
        if c0.source = Repair & hazard[c0.entry].state = ReadIssued
           | c0.source = Verify & hazard[c0.entry].state = VerifyIssued then
          match := hazard[c0.entry].addr = c0.addr;
        end;
        assert match "internal return that no entry expects";
      end;
      next1 := c0;
      next1.set := bank;
    end;

    for f: EntryIndex do
      startCancel[f] := hazard[f].state != Free & hazard[f].cancel;
    end;

    -- Pick one request when the registered free count allows
    picked := false;
    pickLive := false;
    undefine pick;
    if outCount = OUT_DEPTH & encodeValid then
      cover "full output register holds back the live request" true;
    end;
    if outCount < OUT_DEPTH then
      if encodeValid then
        picked := true;
        pickLive := true;
        pick.addr := encode.addr;
        pick.seq := encode.seq;
        pick.kind := encode.write ? LiveUpdate : LiveRead;
      end;
      if !picked then
        for f: EntryIndex do
          if !picked & hazard[f].state = DataReady & !hazard[f].cancel then
            picked := true;
            pick.kind := RepairWrite;
            pick.addr := hazard[f].addr;
            pick.entry := f;
            pick.data := hazard[f].data;
          end;
        end;
      end;
      if !picked & queueCount > 0 then
        for f: EntryIndex do
          if !picked & hazard[f].state = Free then
            picked := true;
            pick.kind := RepairRead;
            pick.addr := queue[0];
            pick.entry := f;
          end;
        end;
      end;
      if !picked then
        for f: EntryIndex do
          if !picked & hazard[f].state = VerifyDue then
            picked := true;
            pick.kind := VerifyRead;
            pick.addr := hazard[f].addr;
            pick.entry := f;
          end;
        end;
      end;
      if !picked & scrubOffer then
        picked := true;
        pick.kind := ScrubRead;
        pick.addr := scrubAddr;
        pick.pass := scrubPass;
      end;
    end;

    -- Hazard entries: the request side writes the cancel bit, the return side
    -- writes the state on a return
    for f: EntryIndex do
      if hazard[f].state = DataReady & hazard[f].cancel & FAULT != 5 then
        hazard[f].state := VerifyDue;
        undefine hazard[f].data;
      end;
    end;
    if picked then
      switch pick.kind
      case LiveUpdate:
        for f: EntryIndex do
          if hazard[f].state != Free then
            if hazard[f].addr = pick.addr then
              switch hazard[f].state
              case ReadIssued:
                cover "live update cancels an entry in read issued" true;
                if c3.valid & c3.source = Repair & c3.entry = f then
                  cover "live update cancels an entry in the cycle its read fills it" true;
                end;
              case DataReady:
                cover "live update cancels an entry in data ready" true;
              else
                cover "live update meets an entry past its repair write" true;
              end;
            end;
          end;
          if (hazard[f].state = ReadIssued | hazard[f].state = DataReady) & hazard[f].addr = pick.addr then
            hazard[f].cancel := true;
          end;
        end;
      case RepairWrite:
        hazard[pick.entry].state := VerifyDue;
        undefine hazard[pick.entry].data;
      case RepairRead:
        hazard[pick.entry].state := ReadIssued;
        hazard[pick.entry].cancel := false;
        hazard[pick.entry].addr := pick.addr;
      case VerifyRead:
        hazard[pick.entry].state := VerifyIssued;
      else
      end;
    end;

    -- Cycle 4 check: the write and push equal those of returns handled one
    -- at a time in return order
    if c3.valid then
      findWay(bank, c3.addr, refHit, refFound, refWay);
      if refHit then
        refOld := bank[refWay];
      else
        clearLine(refOld);
      end;
      decide(c3.source, c3.addr, c3.data.flips, c3.pass, refHit, refFound, refOld,
             c3.room, c3.scrubPass, refLine, refWrite, refPush);
      assert refWrite = c3.write & refPush = c3.push "read-check differs from returns handled one at a time";
      if refWrite then
        assert refWay = c3.way & refLine = c3.line "read-check differs from returns handled one at a time";
      end;
    end;

    -- Cycle 4: shadow write, push and hazard update take effect
    lastWrite.valid := false;
    undefine lastWrite.way;
    undefine lastWrite.line;
    popped := picked & pick.kind = RepairRead;
    if popped then
      for i: QueueIndex do
        if i + 1 < queueCount then
          queue[i] := queue[i + 1];
        end;
      end;
      queueCount := queueCount - 1;
      undefine queue[queueCount];
    end;
    if c3.valid then
      if c3.write then
        bank[c3.way] := c3.line;
        lastWrite.valid := true;
        lastWrite.way := c3.way;
        lastWrite.line := c3.line;
      end;
      if c3.push then
        assert queueCount < QUEUE_DEPTH "push into a full repair queue";
        queue[queueCount] := c3.addr;
        queueCount := queueCount + 1;
      end;
      if c3.source = Repair then
        hazard[c3.entry].state := DataReady;
        hazard[c3.entry].data := c3.fixed;
        if FAULT = 1 then
          hazard[c3.entry].cancel := startCancel[c3.entry];
        end;
      elsif c3.source = Verify then
        clearEntry(c3.entry);
      end;
    end;

    -- Scrub offer and address
    if picked & pick.kind = ScrubRead then
      scrubOffer := false;
      if scrubAddr = ADDRS - 1 then
        scrubAddr := 0;
        scrubPass := !scrubPass;
      else
        scrubAddr := scrubAddr + 1;
      end;
    end;

    -- Output register
    if taken then
      if FAULT != 4 then
        for i: OutIndex do
          if i + 1 < outCount then
            out[i] := out[i + 1];
          end;
        end;
      end;
      outCount := outCount - 1;
      undefine out[outCount];
    end;
    if picked then
      assert outCount < OUT_DEPTH "pick into a full output register";
      out[outCount] := pick;
      outCount := outCount + 1;
    end;

    -- Encode stage and skid
    if pickLive then
      encodeValid := false;
      undefine encode;
    end;
    if !encodeValid & skidCount > 0 then
      encode := skid[0];
      encodeValid := true;
      for i: SkidIndex do
        if i + 1 < skidCount then
          skid[i] := skid[i + 1];
        end;
      end;
      skidCount := skidCount - 1;
      undefine skid[skidCount];
    end;
    if op != 0 then
      skid[skidCount].write := op = 2;
      skid[skidCount].addr := a;
      skid[skidCount].seq := takeSeq;
      takeSeq := !takeSeq;
      skidCount := skidCount + 1;
      if op = 1 then
        lookupsLeft := lookupsLeft - 1;
      else
        updatesLeft := updatesLeft - 1;
      end;
    end;

    c0 := next0;
    c1 := next1;
    c2 := next2;
    c3 := next3;

    if quiet & !scrubOffer & !scrubInFlight() then
      scrubOffer := true;
    end;
  end;
end;

-- Events between two clock edges: an upset lands before the controller
-- executes the requests of the next cycle, and the scrub interval ends.

ruleset u: Addr do
  rule "upset"
    upsetsLeft > 0 & memory[u].flips = 0
  ==>
  begin
    memory[u].flips := memory[u].flips ^ 1;
    upsetsLeft := upsetsLeft - 1;
  end;
end;

-- The interval is taken as longer than a read takes to return, so one
-- scrub read at a time is in flight
rule "scrub interval ends"
  !quiet & !scrubOffer & !scrubInFlight()
==>
begin
  scrubOffer := true;
end;

rule "go quiet"
  !quiet
==>
begin
  lookupsLeft := 0;
  updatesLeft := 0;
  upsetsLeft := 0;
  quiet := true;
end;

-- Data

invariant "a repair write that can still issue holds the current value"
  forall f: EntryIndex do
    (hazard[f].state = DataReady & !hazard[f].cancel) ->
    hazard[f].data.value = memory[hazard[f].addr].value
  end;

-- Ownership

cover "two hazard entries hold one word"
  hazard[0].state != Free & hazard[1].state != Free & hazard[0].addr = hazard[1].addr;

invariant "one shadow line per word"
  forall w1: Way do
    forall w2: Way do
      (w1 != w2 & bank[w1].valid & bank[w2].valid) -> bank[w1].tag != bank[w2].tag
    end
  end;

-- Deadlock

liveness "every request drains and every patch settles"
  !quiet
  | (skidCount = 0 & !encodeValid & queueCount = 0
     & (!c0.valid | c0.source = Scrub) & (!c1.valid | c1.source = Scrub)
     & (!c2.valid | c2.source = Scrub) & (!c3.valid | c3.source = Scrub)
     & (forall f: EntryIndex do hazard[f].state = Free end)
     & (forall t: Slot do !returns[t].valid | returns[t].source = Scrub end)
     & (forall i: OutIndex do i < outCount -> out[i].kind = ScrubRead end)
     & (forall w: Way do !bank[w].queued & (bank[w].patch = 0 | bank[w].failed) end));
