-- Adrastea-SRE request and return messages

const
  ADDRS: 2;
  ENTRIES: 2;
  QUEUE_DEPTH: 1;
  READS: 2;

  -- Upsets hit the one modelled codeword of a word at POSITIONS bit positions
  POSITIONS: 1;
  UPSET_ADDRS: 1;

  -- Core resets that a read may outlive at the controller. At 2 a late return
  -- carries the current epoch again.
  RESETS_OUTLIVED: 1;

  -- Deliberate fault, 0 for none:
  --   1 the repair return writes the cancel bit as well as the state
  --   2 an internal return is taken without the epoch compare
  --   3 the entry is freed when its repair write issues
  --   4 a cancelled entry stays in data ready
  --   5 the controller executes a repair write after requests issued later
  FAULT: 0;

type
  Addr: 0..ADDRS-1;
  EntryIndex: scalarset(ENTRIES);
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Slot: scalarset(READS);
  SlotCount: 0..READS;
  Value: 0..1;
  Age: 0..RESETS_OUTLIVED;

  -- Bit 0 is the column of position X, bit 1 the column of position Y. Both
  -- columns have odd weight, so 3 is their even XOR and no column.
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

  -- A read that the controller has executed and not yet returned. The age
  -- counts the core resets since its issue, so the epoch in its tag is the
  -- current one when the age is even.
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

-- Bits that the correction flips
function correction(choice: Choice; syndrome: Syndrome; patch: Syndrome): Syndrome;
begin
  switch choice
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

-- Controller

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
  error "read issued with no room at the controller";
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

-- The controller executes the requests to one address in issue order, so a
-- request is executed when it is issued: a read takes its data and a write
-- updates the word. Only the return order is left open.
procedure issueRead(source: Source; addr: Addr): Slot;
var s: Slot;
begin
  s := freeSlot();
  returns[s].valid := true;
  returns[s].source := source;
  returns[s].addr := addr;
  returns[s].data.flips := memory[addr].flips;
  return s;
end;

procedure issueInternal(source: Source; addr: Addr; e: EntryIndex);
var s: Slot;
begin
  s := issueRead(source, addr);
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

-- Decide a handled return
procedure decide(source: Source; addr: Addr; flips: Syndrome; returnPass: boolean);
var
  entry: ShadowEntry;
  choice: Choice;
  queued: boolean;
  wantPush: boolean;
  repush: boolean;
begin
  entry := shadow[addr];
  choice := choose(flips, entry.patch);

  -- Check the correction against the upsets
  if choice != Uncorrectable then
    assert correction(choice, flips, entry.patch) = flips "read miscorrected";
  end;

  -- Update the patch
  wantPush := false;
  switch choice
  case Clean:
    if !entry.failed then
      entry.patch := 0;
    end;
  case ByPatch:
    if !entry.failed then
      if source = Verify then
        cover "verify read sets the failed bit" true;
        entry.failed := true;
      else
        wantPush := true;
      end;
    end;
  case AtSyndrome:
    entry.patch := flips;
    entry.failed := false;
    wantPush := true;
  case SecondUpset:
    if source != Verify then
      wantPush := true;
    elsif !entry.failed then
      entry.failed := true;
    end;
  case Uncorrectable:
  end;

  -- Push, with the queued bit taken as 0 on a verify return
  queued := entry.queued & source != Verify;
  repush := source = Scrub & entry.queued & entry.pass != returnPass;
  if repush then
    cover "scrub pushes a word queued in an earlier pass" true;
  end;
  if (wantPush & !queued) | repush then
    if queueCount = QUEUE_DEPTH then
      cover "push refused by a full queue" true;
    end;
    if queueCount < QUEUE_DEPTH then
      push(addr);
      queued := true;
      entry.pass := scrubPass;
    end;
  end;
  entry.queued := queued;
  if !queued then
    undefine entry.pass;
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
  for s: Slot do
    clearSlot(s);
  end;
  quiet := false;
end;

-- Lookup pipeline

ruleset a: Addr do
  rule "issue live read"
    !quiet & freeSlots() > 0
  ==>
  var s: Slot;
  begin
    s := issueRead(Live, a);
  end;

  -- Every update writes the other value, so a lost update always shows
  rule "issue live update"
    !quiet
  ==>
  begin
    memory[a].value := 1 - memory[a].value;
    memory[a].flips := 0;
    for e: EntryIndex do
      if hazard[e].state != Free then
        if hazard[e].addr = a then
          switch hazard[e].state
          case ReadIssued:
            cover "live update cancels an entry in read issued" true;
          case DataReady:
            cover "live update cancels an entry in data ready" true;
          else
            cover "live update meets an entry past its repair write" true;
          end;
        end;
      end;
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
  s := issueRead(Scrub, scrubAddr);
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
    if FAULT != 5 then
      assert hazard[e].data.value = memory[a].value "repair write overwrites a live update";
      memory[a] := hazard[e].data;
    end;
    if FAULT = 3 then
      if freeSlots() > 0 then
        issueInternal(Verify, a, e);
      end;
      clearEntry(e);
    else
      hazard[e].state := VerifyDue;
      if FAULT != 5 then
        undefine hazard[e].data;
      end;
    end;
  end;

  rule "skip cancelled repair write"
    hazard[e].state = DataReady & hazard[e].cancel & FAULT != 4
  ==>
  begin
    hazard[e].state := VerifyDue;
    undefine hazard[e].data;
  end;

  rule "issue verify read"
    hazard[e].state = VerifyDue & freeSlots() > 0
  ==>
  begin
    if FAULT = 5 & !isundefined(hazard[e].data.value) then
      assert hazard[e].data.value = memory[hazard[e].addr].value "repair write overwrites a live update";
      memory[hazard[e].addr] := hazard[e].data;
      undefine hazard[e].data;
    end;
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
    expected: boolean;
    choice: Choice;
  begin
    r := returns[s];
    clearSlot(s);

    switch r.source
    case Live:
      decide(Live, r.addr, r.data.flips, false);

    case Scrub:
      decide(Scrub, r.addr, r.data.flips, r.pass);

    case Repair, Verify:
      e := r.entry;

      -- An internal return is taken only by the entry that waits for it
      expected := false;
      if hazard[e].state != Free then
        if hazard[e].addr = r.addr & (r.age % 2 = 0 | FAULT = 2) then
          if r.source = Repair then
            expected := hazard[e].state = ReadIssued;
          else
            expected := hazard[e].state = VerifyIssued;
          end;
        end;
      end;

      if expected then
        assert r.age = 0 "return taken by an entry allocated after a core reset";
        if r.source = Repair then
          choice := choose(r.data.flips, shadow[r.addr].patch);
          hazard[e].state := DataReady;
          if FAULT = 1 then
            hazard[e].cancel := false;
          end;
          hazard[e].data.value := r.data.value;
          hazard[e].data.flips := r.data.flips ^ correction(choice, r.data.flips, shadow[r.addr].patch);
        end;
        decide(r.source, r.addr, r.data.flips, false);
        if r.source = Verify then
          clearEntry(e);
        end;
      elsif r.age = 0 then
        error "internal return that no entry expects";
      else
        cover "late return of an earlier epoch dropped" true;
      end;
    end;
  end;
end;

-- Environment

ruleset a: 0..UPSET_ADDRS-1; bit: 1..POSITIONS do
  rule "upset"
    !quiet & (memory[a].flips / bit) % 2 = 0
  ==>
  begin
    memory[a].flips := memory[a].flips ^ bit;
  end;
end;

-- Returns that arrive during the reset and the shadow clear are dropped,
-- which leaves the state of a read never issued, so the reset and the clear
-- are one step
rule "core reset and shadow clear"
  !quiet
  & forall s: Slot do
      isInternal(s) -> returns[s].age < RESETS_OUTLIVED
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

cover "two hazard entries hold one word"
  exists e1: EntryIndex do
    exists e2: EntryIndex do
      e1 != e2 & hazard[e1].state != Free & hazard[e2].state != Free & hazard[e1].addr = hazard[e2].addr
    end
  end;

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

invariant "a current return carries the address of its entry"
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
