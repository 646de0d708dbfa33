-- Adrastea-SRE request and return messages

const
  ADDRS: 2;
  ENTRIES: 2;
  QUEUE_DEPTH: 2;
  RETURNS: 2;

  -- Upsets hit only the words below UPSET_ADDRS, at POSITIONS bit positions
  -- of the one codeword of a word. Other words are never repaired, so their
  -- values are not kept.
  UPSET_ADDRS: 1;
  POSITIONS: 1;

  -- Proposed fixes, false to check the plan as written
  RETURN_BOUND: true;
  QUEUED_REFRESH: true;

type
  Addr: 0..ADDRS-1;
  EntryIndex: scalarset(ENTRIES);
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Slot: scalarset(RETURNS);
  SlotCount: 0..RETURNS;
  Value: 0..1;
  Age: 0..2;

  -- Bit 0 is the column of bit position X, bit 1 the column of bit position Y.
  -- Both columns have odd weight, so 3 stands for their even XOR.
  Syndrome: 0..3;

  HazardState: enum { Free, ReadIssued, DataReady, VerifyDue, VerifyIssued };
  Source: enum { Live, Scrub, Repair, Verify };
  Choice: enum { Clean, ByPatch, AtSyndrome, SecondUpset, Uncorrectable };

  Word: record
    value: Value;
    flips: Syndrome;
  end;

  HazardEntry: record
    state: HazardState;
    cancel: boolean;
    addr: Addr;
    data: Word;
  end;

  ShadowEntry: record
    queued: boolean;
    pass: boolean;
    patch: Syndrome;
    failed: boolean;
  end;

  -- A read executed by the controller and not yet returned. The age counts
  -- the core resets since the read was issued, so its tag epoch is the
  -- current epoch when the age is even.
  ReturnMessage: record
    valid: boolean;
    source: Source;
    addr: Addr;
    entry: EntryIndex;
    age: Age;
    pass: boolean;
    data: Word;
  end;

var
  memory: array[Addr] of Word;
  hazard: array[EntryIndex] of HazardEntry;
  queue: array[QueueIndex] of Addr;
  queueCount: QueueCount;
  shadow: array[Addr] of ShadowEntry;
  scrubAddr: Addr;
  scrubPass: boolean;
  epoch: boolean;
  returns: array[Slot] of ReturnMessage;

  -- No more lookups, upsets, resets or queue word faults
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
  if syndrome != 3 then
    return AtSyndrome;
  end;
  if patch != 0 & (syndrome ^ patch) != 3 then
    return SecondUpset;
  end;
  return Uncorrectable;
end;

function correctedBits(choice: Choice; syndrome: Syndrome; patch: Syndrome): Syndrome;
begin
  switch choice
  case Clean:
    return 0;
  case ByPatch:
    return patch;
  case AtSyndrome:
    return syndrome;
  case SecondUpset:
    return patch ^ (syndrome ^ patch);
  else
    return 0;
  end;
end;

-- Controller returns

function freeSlots(): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for s: Slot do
    if !returns[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function freeSlot(): Slot;
begin
  for s: Slot do
    if !returns[s].valid then
      return s;
    end;
  end;
  error "read issued with no room in the controller";
end;

procedure clearSlot(s: Slot);
begin
  returns[s].valid := false;
  undefine returns[s].source;
  undefine returns[s].addr;
  undefine returns[s].entry;
  undefine returns[s].age;
  undefine returns[s].pass;
  undefine returns[s].data;
end;

-- The controller executes requests to one address in issue order, so a read
-- can take its data at issue and a write can update the word at issue.
procedure issueRead(s: Slot; source: Source; addr: Addr);
begin
  returns[s].valid := true;
  returns[s].source := source;
  returns[s].addr := addr;
  returns[s].data.flips := memory[addr].flips;
end;

procedure issueInternal(source: Source; addr: Addr; e: EntryIndex);
var s: Slot;
begin
  s := freeSlot();
  issueRead(s, source, addr);
  if source = Repair then
    returns[s].data.value := memory[addr].value;
  end;
  returns[s].entry := e;
  returns[s].age := 0;
end;

function isInternal(s: Slot): boolean;
begin
  return returns[s].valid & (returns[s].source = Repair | returns[s].source = Verify);
end;

-- Hazard window, queue and shadow

procedure clearEntry(e: EntryIndex);
begin
  hazard[e].state := Free;
  undefine hazard[e].cancel;
  undefine hazard[e].addr;
  undefine hazard[e].data;
end;

procedure clearShadow(a: Addr);
begin
  shadow[a].queued := false;
  undefine shadow[a].pass;
  shadow[a].patch := 0;
  shadow[a].failed := false;
end;

procedure push(a: Addr);
begin
  queue[queueCount] := a;
  queueCount := queueCount + 1;
end;

procedure pop();
begin
  for i: QueueIndex do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

-- Shadow decisions of a handled return
procedure decide(source: Source; addr: Addr; data: Word; returnPass: boolean);
var
  entry: ShadowEntry;
  choice: Choice;
  pending: boolean;
  wantPush: boolean;
  queued: boolean;
  makePush: boolean;
  stalePass: boolean;
begin
  entry := shadow[addr];
  choice := choose(data.flips, entry.patch);
  pending := entry.patch != 0 & !entry.failed;
  wantPush := false;

  -- Check the correction
  if choice != Uncorrectable then
    assert correctedBits(choice, data.flips, entry.patch) = data.flips "read miscorrected";
  end;

  switch choice
  case Clean:
    if pending then
      entry.patch := 0;
    end;
  case ByPatch:
    if pending then
      if source = Verify then
        entry.failed := true;
      else
        wantPush := true;
      end;
    end;
  case AtSyndrome:
    entry.patch := data.flips;
    entry.failed := false;
    wantPush := true;
  case SecondUpset:
    wantPush := true;
  case Uncorrectable:
  end;

  -- End the repair round on a verify return
  if source = Verify then
    entry.queued := false;
    undefine entry.pass;
  end;
  queued := entry.queued;

  stalePass := false;
  if queued & source = Scrub then
    stalePass := entry.pass != returnPass;
  end;

  makePush := wantPush & (!queued | stalePass);

  -- Clear a queued bit left from an earlier scrub pass that no push renews
  if QUEUED_REFRESH & stalePass & !wantPush then
    entry.queued := false;
    undefine entry.pass;
  end;

  if makePush & queueCount < QUEUE_DEPTH then
    push(addr);
    entry.queued := true;
    entry.pass := scrubPass;
  end;

  if entry.patch = 0 then
    entry.failed := false;
  end;
  shadow[addr] := entry;
end;

-- Start state

startstate "power up"
begin
  for a: Addr do
    memory[a].value := 0;
    memory[a].flips := 0;
    clearShadow(a);
  end;
  for e: EntryIndex do
    clearEntry(e);
  end;
  for i: QueueIndex do
    undefine queue[i];
  end;
  queueCount := 0;
  scrubAddr := 0;
  scrubPass := false;
  epoch := false;
  quiet := false;
  for s: Slot do
    clearSlot(s);
  end;
end;

-- Lookup pipeline

ruleset a: Addr do
  rule "issue live read"
    !quiet & freeSlots() > 0
  ==>
  begin
    issueRead(freeSlot(), Live, a);
  end;

  -- Every update writes the other value, so a lost update always shows
  rule "issue live update"
    !quiet
  ==>
  begin
    if a < UPSET_ADDRS then
      memory[a].value := 1 - memory[a].value;
    end;
    memory[a].flips := 0;
    for e: EntryIndex do
      if hazard[e].state = ReadIssued | hazard[e].state = DataReady then
        if hazard[e].addr = a then
          hazard[e].cancel := true;
        end;
      end;
    end;
  end;
end;

-- Scrub

rule "issue scrub read"
  freeSlots() > 0
==>
var s: Slot;
begin
  s := freeSlot();
  issueRead(s, Scrub, scrubAddr);
  returns[s].pass := scrubPass;
  if scrubAddr = ADDRS - 1 then
    scrubAddr := 0;
    scrubPass := !scrubPass;
  else
    scrubAddr := scrubAddr + 1;
  end;
end;

-- Repair round

ruleset e: EntryIndex do
  rule "issue repair read"
    hazard[e].state = Free & queueCount > 0 & freeSlots() > 0
  ==>
  var a: Addr;
  begin
    a := queue[0];
    pop();
    hazard[e].state := ReadIssued;
    hazard[e].cancel := false;
    hazard[e].addr := a;
    issueInternal(Repair, a, e);
  end;

  rule "issue repair write"
    hazard[e].state = DataReady & !hazard[e].cancel
  ==>
  var a: Addr;
  begin
    a := hazard[e].addr;
    assert hazard[e].data.value = memory[a].value "repair write overwrites a live update";
    memory[a] := hazard[e].data;
    hazard[e].state := VerifyDue;
    undefine hazard[e].data;
  end;

  rule "drop cancelled repair write"
    hazard[e].state = DataReady & hazard[e].cancel
  ==>
  begin
    hazard[e].state := VerifyDue;
    undefine hazard[e].data;
  end;

  rule "issue verify read"
    hazard[e].state = VerifyDue & freeSlots() > 0
  ==>
  begin
    hazard[e].state := VerifyIssued;
    issueInternal(Verify, hazard[e].addr, e);
  end;
end;

-- A queue word that fails its check bits is dropped at the pop
rule "drop queue word with check error"
  !quiet & queueCount > 0
==>
begin
  pop();
end;

-- Returns

ruleset s: Slot do
  rule "return"
    returns[s].valid
  ==>
  var
    r: ReturnMessage;
    e: EntryIndex;
    waiting: boolean;
    choice: Choice;
  begin
    r := returns[s];
    clearSlot(s);

    switch r.source
    case Live:
      decide(Live, r.addr, r.data, false);

    case Scrub:
      decide(Scrub, r.addr, r.data, r.pass);

    case Repair, Verify:
      e := r.entry;
      waiting := false;
      if r.age % 2 = 0 & hazard[e].state != Free then
        if hazard[e].addr = r.addr then
          if r.source = Repair then
            waiting := hazard[e].state = ReadIssued;
          else
            waiting := hazard[e].state = VerifyIssued;
          end;
        end;
      end;

      if waiting then
        assert r.age = 0 "return taken by an entry allocated after a core reset";
        choice := choose(r.data.flips, shadow[r.addr].patch);
        if r.source = Repair then
          hazard[e].state := DataReady;
          hazard[e].data.value := r.data.value;
          if choice = Uncorrectable then
            hazard[e].data.flips := r.data.flips;
          else
            hazard[e].data.flips := r.data.flips ^ correctedBits(choice, r.data.flips, shadow[r.addr].patch);
          end;
        end;
        decide(r.source, r.addr, r.data, false);
        if r.source = Verify then
          clearEntry(e);
        end;
      else
        if r.age = 0 then
          error "repair or verify return that no entry waits for";
        end;
      end;
    end;
  end;
end;

-- Environment

ruleset a: 0..UPSET_ADDRS-1; bit: 1..POSITIONS do
  rule "upset"
    !quiet
  ==>
  begin
    memory[a].flips := memory[a].flips ^ bit;
  end;
end;

-- Returns that arrive during the reset and the shadow clear are dropped, which
-- leaves the same state as a read that was never issued, so the reset and the
-- clear are one step. The return bound lets no read outlive two resets.
rule "core reset and shadow clear"
  !quiet
  & forall s: Slot do
      isInternal(s) -> returns[s].age < (RETURN_BOUND ? 1 : 2)
    end
==>
begin
  for e: EntryIndex do
    clearEntry(e);
  end;
  for i: QueueIndex do
    undefine queue[i];
  end;
  queueCount := 0;
  for a: Addr do
    clearShadow(a);
  end;
  scrubAddr := 0;
  scrubPass := false;
  epoch := !epoch;
  for s: Slot do
    if isInternal(s) then
      returns[s].age := returns[s].age + 1;
    end;
  end;
end;

rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Ownership

invariant "a waiting entry has exactly one current return"
  forall e: EntryIndex do
    forall src: Source do
      (src = Repair | src = Verify) ->
      (exists s: Slot do
         isInternal(s) & returns[s].source = src & returns[s].age = 0 & returns[s].entry = e
       end
       = ((src = Repair & hazard[e].state = ReadIssued) | (src = Verify & hazard[e].state = VerifyIssued)))
    end
  end;

invariant "no entry has two current returns"
  forall s1: Slot do
    forall s2: Slot do
      (s1 != s2 & isInternal(s1) & isInternal(s2)) ->
      !(returns[s1].age = 0 & returns[s2].age = 0 & returns[s1].entry = returns[s2].entry)
    end
  end;

invariant "a current return carries its entry's address"
  forall s: Slot do
    (isInternal(s) & returns[s].age = 0) ->
    (hazard[returns[s].entry].state != Free & returns[s].addr = hazard[returns[s].entry].addr)
  end;

-- Data

invariant "a repair write that can still issue holds the current value"
  forall e: EntryIndex do
    (hazard[e].state = DataReady & !hazard[e].cancel) ->
    hazard[e].data.value = memory[hazard[e].addr].value
  end;

-- Deadlock

liveness "every entry drains and every patch settles"
  !quiet
  | (queueCount = 0
     & (forall e: EntryIndex do hazard[e].state = Free end)
     & (forall s: Slot do !returns[s].valid end)
     & (forall a: Addr do !shadow[a].queued & (shadow[a].patch = 0 | shadow[a].failed) end));
