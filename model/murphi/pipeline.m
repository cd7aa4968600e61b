-- L1D bank pipeline

const
  Configuration: 1;

  -- Line 0 is stored to and probed, line 1 too when LastStored is 1, line 2
  -- shares their set and line 3 is alone in the other set.
  LastStored: (Configuration = 2) ? 1 : 0;
  StoreBudget: (Configuration = 2) ? 2 : 1;
  ProbeBudget: (Configuration = 2) ? 0 : 1;
  LoadThird: Configuration = 1;
  LoadOther: Configuration = 3;

  QueueDepth: 2;
  WaitLimit: 4;
  StallBound: 10;

  -- The head store must write by the cycle after its age reaches this
  HeadBound: 19;

type
  Value: scalarset(2);
  Byte: 0..1;
  Word: array[Byte] of Value;
  Mask: array[Byte] of boolean;
  SetIndex: 0..1;
  Way: scalarset(2);
  Address: 0..3;
  StoredAddress: 0..LastStored;
  QueueIndex: 0..QueueDepth - 1;

  LineState: enum {I, S, E, M, P};
  -- The bank treats E and M grants alike, so the L2 here grants S or M
  Grant: enum {GrantS, GrantM};
  RequestKind: enum {GetS, GetM};
  ProbeKind: enum {PrbInv, PrbShared};
  StoreMask: enum {LowByte, BothBytes};
  OpKind: enum {Load, StoreLookup, ProbeLookup};
  EntryState: enum {Waiting, LookingUp, Ready};
  DataUse: enum {DataIdle, DataLookup, DataStoreWrite, DataMergeRead, DataMergeWrite};

  Tag: record
    state: LineState;
    line: Address;
  end;

  MissRecord: record
    full: boolean;
    line: Address;
    way: Way;
    kind: RequestKind;
    upgrade: boolean;
  end;

  Op: record
    full: boolean;
    kind: OpKind;
    set: SetIndex;
    line: Address;
    entry: QueueIndex;
    stale: boolean;
    dataBusy: boolean;
    found: boolean;
    way: Way;
    state: LineState;
    readable: boolean;
    data: Word;
    valid: Mask;
    recordFree: boolean;
    recordKind: RequestKind;
    recordUpgrade: boolean;
    victim: Way;
    victimTag: Tag;
    victimData: Word;
  end;

  Entry: record
    state: EntryState;
    line: Address;
    mask: StoreMask;
    value: Value;
    way: Way;
    data: Word;
    valid: Mask;
  end;

  FillBuffer: record
    full: boolean;
    set: SetIndex;
    grant: Grant;
    data: Word;
  end;

  MergeEngine: record
    busy: boolean;
    set: SetIndex;
    way: Way;
    grant: Grant;
    fill: Word;
    data: Word;
    valid: Mask;
  end;

  VictimBuffer: record
    full: boolean;
    line: Address;
    data: Word;
  end;

  ProbeInput: record
    full: boolean;
    sent: boolean;
    line: Address;
    kind: ProbeKind;
  end;

  Request: record
    full: boolean;
    line: Address;
    kind: RequestKind;
  end;

  L2Side: record
    data: array[Address] of Word;
    owned: array[Address] of boolean;
    filled: array[SetIndex] of boolean;
    filledLine: array[SetIndex] of Address;
    probing: boolean;
    probeLine: Address;
  end;

var
  tag: array[SetIndex] of array[Way] of Tag;
  data: array[SetIndex] of array[Way] of Word;
  valid: array[SetIndex] of array[Way] of Mask;
  miss: array[SetIndex] of MissRecord;
  stage2: Op;
  stage3: Op;
  queue: array[QueueIndex] of Entry;
  queued: 0..QueueDepth;
  lookupWait: 0..WaitLimit;
  writeWait: 0..WaitLimit;
  fillBuffer: FillBuffer;
  merge: MergeEngine;
  victimBuffer: VictimBuffer;
  probeInput: ProbeInput;
  wakePending: array[SetIndex] of boolean;
  request: array[SetIndex] of Request;
  l2: L2Side;
  written: array[Address] of Word;
  headAge: 0..HeadBound;
  headExcused: boolean;
  replace: array[SetIndex] of Way;
  storesLeft: 0..StoreBudget;
  probesLeft: 0..ProbeBudget;
  stallAge: 0..StallBound;

-- Addresses and masks

function SetOf(a: Address): SetIndex;
begin
  return (a = 3) ? 1 : 0;
end;

function Selected(mask: StoreMask; b: Byte): boolean;
begin
  return mask = BothBytes | b = 0;
end;

function Holds(s: SetIndex; w: Way; a: Address): boolean;
begin
  return tag[s][w].state != I & tag[s][w].line = a;
end;

function Present(a: Address): boolean;
begin
  return exists w: Way do Holds(SetOf(a), w, a) end;
end;

function WayOf(a: Address): Way;
begin
  for w: Way do
    if Holds(SetOf(a), w, a) then
      return w;
    end;
  end;
  error "line not present";
end;

-- Store queue lookups

function StoreHeld(a: Address): boolean;
begin
  return exists i: QueueIndex do i < queued & queue[i].line = a end;
end;

-- A store has read its word but not yet written it
function PendingWrite(a: Address): boolean;
begin
  return exists i: QueueIndex do
    i < queued & queue[i].line = a & queue[i].state != Waiting
  end;
end;

function LookupHeadExists(): boolean;
begin
  return exists i: QueueIndex do i < queued & queue[i].state = Waiting end;
end;

function LookupHead(): QueueIndex;
begin
  for i: QueueIndex do
    if i < queued then
      if queue[i].state = Waiting then
        return i;
      end;
    end;
  end;
  error "no store waiting for lookup";
end;

function WriteHeadReady(): boolean;
begin
  return queued > 0 & queue[0].state = Ready;
end;

function CoreValue(a: Address; b: Byte): Value;
var
  v: Value;
begin
  v := written[a][b];
  for i: QueueIndex do
    if i < queued then
      if queue[i].line = a & Selected(queue[i].mask, b) then
        v := queue[i].value;
      end;
    end;
  end;
  return v;
end;

-- Channels

procedure SendRequest(s: SetIndex; a: Address; kind: RequestKind);
begin
  if request[s].full then
    error "second GetS or GetM for one id";
  end;
  request[s].full := true;
  request[s].line := a;
  request[s].kind := kind;
end;

-- The L2 takes each writeback-channel message as it is sent
procedure L2Writeback(a: Address; word: Word);
begin
  if !l2.owned[a] then
    error "WbData for a line the L2 does not list as owned";
  end;
  l2.data[a] := word;
  l2.owned[a] := false;
end;

procedure L2ProbeAnswer(a: Address);
begin
  if !(l2.probing & l2.probeLine = a) then
    error "probe answer without a probe";
  end;
  l2.owned[a] := false;
  l2.probing := false;
  undefine l2.probeLine;
end;

procedure L2FillAck(s: SetIndex);
begin
  if !l2.filled[s] then
    error "FillAck without a fill";
  end;
  l2.filled[s] := false;
  undefine l2.filledLine[s];
end;

-- Lines

procedure ClearWay(s: SetIndex; w: Way);
begin
  undefine tag[s][w];
  tag[s][w].state := I;
  undefine data[s][w];
  for b: Byte do
    valid[s][w][b] := false;
  end;
end;

procedure CopyWord(var target: Word; source: Word);
begin
  for b: Byte do
    if isundefined(source[b]) then
      undefine target[b];
    else
      target[b] := source[b];
    end;
  end;
end;

-- Read at the B1 edge

procedure ReadSet(var op: Op; dataBusy: boolean);
var
  s: SetIndex;
  w: Way;
begin
  s := SetOf(op.line);
  op.set := s;
  op.dataBusy := dataBusy;
  op.found := Present(op.line);
  op.recordFree := !miss[s].full;
  if miss[s].full then
    op.recordKind := miss[s].kind;
    op.recordUpgrade := miss[s].upgrade;
  end;
  if op.found then
    w := WayOf(op.line);
    op.way := w;
    op.state := tag[s][w].state;
    if !dataBusy then
      CopyWord(op.data, data[s][w]);
      op.valid := valid[s][w];
    end;
  else
    -- Take the pointed way if invalid, else an invalid way, else the pointed way
    w := replace[s];
    if tag[s][w].state != I then
      for x: Way do
        if tag[s][x].state = I then
          w := x;
        end;
      end;
    end;
    op.victim := w;
    op.victimTag := tag[s][w];
    if tag[s][w].state = M & !dataBusy then
      op.victimData := data[s][w];
    end;
  end;
end;

-- Forget what a load's decision in B3 does not use
procedure TrimLoad(var op: Op);
begin
  if !op.readable & (op.found | !op.recordFree) then
    undefine op.line;
  end;
  undefine op.way;
  undefine op.state;
  undefine op.data;
  undefine op.valid;
  undefine op.recordKind;
  undefine op.recordUpgrade;
  if op.readable | op.found | !op.recordFree then
    undefine op.dataBusy;
    undefine op.victim;
    undefine op.victimTag;
    undefine op.victimData;
  elsif op.victimTag.state != M then
    undefine op.dataBusy;
  end;
end;

procedure TrimStore(var op: Op);
begin
  undefine op.readable;
  if op.found then
    undefine op.victim;
    undefine op.victimTag;
    undefine op.victimData;
    if op.state != P then
      undefine op.valid;
      undefine op.recordKind;
      undefine op.recordUpgrade;
    end;
    if op.state != S then
      undefine op.recordFree;
    else
      undefine op.data;
    end;
  else
    undefine op.way;
    undefine op.state;
    undefine op.data;
    undefine op.valid;
    undefine op.recordKind;
    undefine op.recordUpgrade;
    if !op.recordFree then
      undefine op.victim;
      undefine op.victimTag;
      undefine op.victimData;
    end;
  end;
end;

procedure TrimProbe(var op: Op);
begin
  undefine op.readable;
  undefine op.dataBusy;
  undefine op.valid;
  undefine op.recordFree;
  undefine op.recordKind;
  undefine op.recordUpgrade;
  undefine op.victim;
  undefine op.victimTag;
  undefine op.victimData;
  if !op.found then
    undefine op.way;
    undefine op.state;
  end;
  if !op.found | op.state != M then
    undefine op.data;
  end;
end;

-- Decisions in B3

procedure MarkStale(s: SetIndex; var reading: Op);
begin
  if stage2.full then
    if stage2.set = s then
      stage2.stale := true;
    end;
  end;
  if reading.full then
    if reading.set = s then
      reading.stale := true;
    end;
  end;
end;

-- Allocate a way for a miss, evicting its victim. Returns false when the
-- miss must replay or be held instead.
function CanAllocate(op: Op): boolean;
begin
  if !op.recordFree then
    return false;
  end;
  if op.victimTag.state = P then
    error "pending line chosen as victim";
  end;
  if op.victimTag.state = M then
    if op.dataBusy | victimBuffer.full then
      return false;
    end;
    if PendingWrite(op.victimTag.line) then
      return false;
    end;
  end;
  return true;
end;

procedure Allocate(op: Op; kind: RequestKind; var reading: Op);
var
  s: SetIndex;
begin
  s := op.set;
  if op.victimTag.state = M then
    victimBuffer.full := true;
    victimBuffer.line := op.victimTag.line;
    victimBuffer.data := op.victimData;
  end;
  if op.victimTag.state != I then
    for x: Way do
      if x != op.victim then
        replace[s] := x;
      end;
    end;
  end;
  ClearWay(s, op.victim);
  tag[s][op.victim].state := P;
  tag[s][op.victim].line := op.line;
  miss[s].full := true;
  miss[s].line := op.line;
  miss[s].way := op.victim;
  miss[s].kind := kind;
  miss[s].upgrade := false;
  SendRequest(s, op.line, kind);
  MarkStale(s, reading);
end;

procedure HoldStores(var reading: Op);
begin
  -- Hold every younger lookup too, so lookups stay in order
  for i: QueueIndex do
    if i < queued then
      if queue[i].state = LookingUp then
        queue[i].state := Waiting;
      end;
    end;
  end;
  if stage2.full then
    if stage2.kind = StoreLookup then
      undefine stage2;
      stage2.full := false;
    end;
  end;
  if reading.full then
    if reading.kind = StoreLookup then
      undefine reading;
      reading.full := false;
    end;
  end;
end;

-- The core waits for the next wake of this set, so one must be coming
procedure MissResponse(s: SetIndex);
begin
  if !(miss[s].full | wakePending[s]) then
    error "miss response with no wake to come";
  end;
end;

procedure RetireLoad(op: Op; var reading: Op);
var
  s: SetIndex;
begin
  s := op.set;
  if op.stale then
    return;
  end;
  if op.readable then
    error "load hit returned a value older than the core's last store";
  end;
  if op.found | !op.recordFree then
    MissResponse(s);
    return;
  end;
  if CanAllocate(op) then
    Allocate(op, GetS, reading);
    MissResponse(s);
  end;
end;

procedure RetireStore(op: Op; var reading: Op; var excuse: boolean);
var
  s: SetIndex;
  e: QueueIndex;
  old: Word;
  oldValid: Mask;
  final: LineState;
  way: Way;
  held: boolean;
begin
  s := op.set;
  e := op.entry;
  assert queue[e].state = LookingUp & queue[e].line = op.line "store lookup lost its entry";
  held := op.stale;
  undefine old;
  for b: Byte do
    oldValid[b] := false;
  end;

  if !held then
    if !op.found then
      if CanAllocate(op) then
        Allocate(op, GetM, reading);
        final := P;
        way := op.victim;
      else
        held := true;
      end;
    else
      way := op.way;
      switch op.state
      case S:
        if op.recordFree then
          tag[s][way].state := P;
          undefine data[s][way];
          miss[s].full := true;
          miss[s].line := op.line;
          miss[s].way := way;
          miss[s].kind := GetM;
          miss[s].upgrade := false;
          SendRequest(s, op.line, GetM);
          MarkStale(s, reading);
          final := P;
        else
          held := true;
        end;
      case E:
        tag[s][way].state := M;
        MarkStale(s, reading);
        CopyWord(old, op.data);
        final := M;
      case M:
        CopyWord(old, op.data);
        final := M;
      case P:
        if op.recordKind = GetS & !op.recordUpgrade then
          miss[s].upgrade := true;
          MarkStale(s, reading);
        end;
        CopyWord(old, op.data);
        oldValid := op.valid;
        final := P;
      endswitch;
    end;
  end;

  if held then
    if e = 0 & !op.stale then
      excuse := true;
    end;
    HoldStores(reading);
    return;
  end;

  -- Take the word of an older store that has read but not written
  for i: QueueIndex do
    if i < e then
      if queue[i].state = Ready & queue[i].line = op.line then
        CopyWord(old, queue[i].data);
        oldValid := queue[i].valid;
      end;
    end;
  end;

  queue[e].state := Ready;
  queue[e].way := way;
  for b: Byte do
    if Selected(queue[e].mask, b) then
      queue[e].data[b] := queue[e].value;
      queue[e].valid[b] := (final = P);
    elsif final = P & !oldValid[b] then
      undefine queue[e].data[b];
      queue[e].valid[b] := false;
    else
      if isundefined(old[b]) then
        error "merged store word has an unknown byte";
      end;
      queue[e].data[b] := old[b];
      queue[e].valid[b] := (final = P) & oldValid[b];
    end;
  end;
end;

procedure RetireProbe(op: Op; var reading: Op);
var
  s: SetIndex;
  state: LineState;
begin
  s := op.set;
  if op.stale then
    probeInput.sent := false;
    return;
  end;
  state := op.found ? op.state : I;
  switch state
  case I, P, S, E:
    L2ProbeAnswer(op.line);
  case M:
    l2.data[op.line] := op.data;
    L2ProbeAnswer(op.line);
  endswitch;
  if state = S | state = E | state = M then
    if probeInput.kind = PrbInv then
      ClearWay(s, op.way);
      MarkStale(s, reading);
    elsif state != S then
      tag[s][op.way].state := S;
      MarkStale(s, reading);
    end;
  end;
  undefine probeInput;
  probeInput.full := false;
end;

-- Data port users

procedure ForwardWrite(entry: Entry; var op: Op);
begin
  if op.full then
    if op.kind = StoreLookup & op.line = entry.line then
      if op.found then
        if op.state != S then
          CopyWord(op.data, entry.data);
        end;
        if op.state = P then
          op.valid := entry.valid;
        end;
      end;
    end;
  end;
end;

procedure MarkVictimStale(a: Address; var op: Op);
begin
  if op.full then
    if (op.kind = Load | op.kind = StoreLookup) & !op.found then
      if !isundefined(op.victimTag.state) then
        if op.victimTag.state = M & op.victimTag.line = a then
          op.stale := true;
        end;
      end;
    end;
  end;
end;

procedure StoreWrite(var reading: Op);
var
  s: SetIndex;
  w: Way;
begin
  s := SetOf(queue[0].line);
  w := queue[0].way;
  if !(Holds(s, w, queue[0].line) & (tag[s][w].state = M | tag[s][w].state = P)) then
    error "store write to a line that has left its way";
  end;
  for b: Byte do
    if isundefined(queue[0].data[b]) then
      undefine data[s][w][b];
    else
      data[s][w][b] := queue[0].data[b];
    end;
    if Selected(queue[0].mask, b) then
      written[queue[0].line][b] := queue[0].value;
    end;
  end;
  valid[s][w] := queue[0].valid;

  -- A miss that read this line as its victim before the write replays
  MarkVictimStale(queue[0].line, stage2);
  MarkVictimStale(queue[0].line, reading);

  -- A younger store that read this word before the write takes the new word
  ForwardWrite(queue[0], stage2);
  ForwardWrite(queue[0], reading);

  -- Pop the head and renumber lookups in flight
  for i: QueueIndex do
    if i < QueueDepth - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QueueDepth - 1];
  queued := queued - 1;
  if stage2.full then
    if stage2.kind = StoreLookup then
      stage2.entry := stage2.entry - 1;
    end;
  end;
  if reading.full then
    if reading.kind = StoreLookup then
      reading.entry := reading.entry - 1;
    end;
  end;
end;

procedure MergeRead();
var
  s: SetIndex;
  w: Way;
begin
  s := fillBuffer.set;
  if !miss[s].full then
    error "fill without a miss record";
  end;
  w := miss[s].way;
  assert tag[s][w].state = P & tag[s][w].line = miss[s].line "miss record and tag disagree";
  merge.busy := true;
  merge.set := s;
  merge.way := w;
  merge.grant := fillBuffer.grant;
  merge.fill := fillBuffer.data;
  CopyWord(merge.data, data[s][w]);
  merge.valid := valid[s][w];
  undefine fillBuffer;
  fillBuffer.full := false;
end;

procedure MergeWrite(var reading: Op);
var
  s: SetIndex;
  w: Way;
  stored: boolean;
begin
  s := merge.set;
  w := merge.way;
  stored := exists b: Byte do merge.valid[b] end;
  assert miss[s].full & miss[s].way = w "merge lost its miss record";
  for b: Byte do
    if !merge.valid[b] then
      data[s][w][b] := merge.fill[b];
    end;
  end;
  if merge.grant = GrantS & stored then
    -- Fill data beside a stored byte stays unreadable until the GetM fill
    for b: Byte do
      if !merge.valid[b] then
        undefine data[s][w][b];
      end;
    end;
    assert miss[s].kind = GetS & miss[s].upgrade "stored bytes in a line without upgrade";
    miss[s].kind := GetM;
    miss[s].upgrade := false;
    SendRequest(s, miss[s].line, GetM);
  else
    if merge.grant = GrantS then
      tag[s][w].state := S;
    elsif stored then
      tag[s][w].state := M;
    else
      tag[s][w].state := E;
    end;
    for b: Byte do
      valid[s][w][b] := false;
    end;
    undefine miss[s];
    miss[s].full := false;
  end;
  L2FillAck(s);
  wakePending[s] := true;
  MarkStale(s, reading);
  undefine merge;
  merge.busy := false;
end;

-- Arbitration predicates, all on the state before the edge

function ProbeWaiting(): boolean;
begin
  return probeInput.full & !probeInput.sent;
end;

-- Hold a probe while its line is in the writeback buffer, and while a store
-- to its line has read but not written.
function ProbeReady(): boolean;
begin
  return ProbeWaiting()
       & !merge.busy
       & !PendingWrite(probeInput.line)
       & !(victimBuffer.full & victimBuffer.line = probeInput.line);
end;

function FillWaiting(): boolean;
begin
  return fillBuffer.full & !merge.busy;
end;

function MergeReady(): boolean;
begin
  return FillWaiting() & !PendingWrite(miss[fillBuffer.set].line) & !ProbeReady();
end;

function WriteUrgent(): boolean;
begin
  return WriteHeadReady()
       & (writeWait >= WaitLimit
          | (ProbeWaiting() & PendingWrite(probeInput.line))
          | (FillWaiting() & PendingWrite(miss[fillBuffer.set].line)));
end;

function LookupAllowed(): boolean;
begin
  return LookupHeadExists() & !merge.busy & !ProbeWaiting() & !FillWaiting();
end;

procedure AcceptStore(line: Address; mask: StoreMask; value: Value);
begin
  storesLeft := storesLeft - 1;
  undefine queue[queued];
  queue[queued].state := Waiting;
  queue[queued].line := line;
  queue[queued].mask := mask;
  queue[queued].value := value;
  queued := queued + 1;
end;

procedure StartHead();
begin
  if queued > 0 & isundefined(headExcused) then
    headAge := 0;
    headExcused := false;
  end;
end;

-- One clock edge of the bank

procedure Clock(loadOn: boolean; loadLine: Address; loadByte: Byte);
var
  use: DataUse;
  tagUser: enum {TagIdle, TagLoad, TagStore, TagProbe};
  reading: Op;
  lookupSent: boolean;
  writeDone: boolean;
  excuse: boolean;
  stalled: boolean;
  probeWasFull: boolean;
  lookupCould: boolean;
  writeCould: boolean;
  e: QueueIndex;
begin
  -- Deliver one wake, at the earliest in the cycle after the merge
  if wakePending[0] then
    wakePending[0] := false;
  elsif wakePending[1] then
    wakePending[1] := false;
  end;

  lookupCould := LookupAllowed();
  probeWasFull := probeInput.full;
  stalled := FillWaiting()
             | (probeInput.full & !(victimBuffer.full & victimBuffer.line = probeInput.line))
             | WriteUrgent();
  writeCould := WriteHeadReady() & !merge.busy;
  excuse := merge.busy | fillBuffer.full | probeInput.full | victimBuffer.full;

  -- Arbitrate B1
  tagUser := TagIdle;
  if merge.busy then
    use := DataMergeWrite;
    if loadOn then tagUser := TagLoad; end;
  elsif ProbeReady() then
    use := DataLookup;
    tagUser := TagProbe;
  elsif MergeReady() then
    use := DataMergeRead;
    if loadOn then tagUser := TagLoad; end;
  elsif WriteUrgent() then
    use := DataStoreWrite;
  elsif LookupAllowed() & lookupWait >= WaitLimit then
    use := DataLookup;
    tagUser := TagStore;
  elsif loadOn then
    use := DataLookup;
    tagUser := TagLoad;
  elsif WriteHeadReady() & !merge.busy then
    use := DataStoreWrite;
  elsif LookupAllowed() then
    use := DataLookup;
    tagUser := TagStore;
  else
    use := DataIdle;
  end;

  -- Read at the edge
  undefine reading;
  reading.full := false;
  lookupSent := false;
  writeDone := (use = DataStoreWrite);
  switch tagUser
  case TagLoad:
    -- A load that replays, or hits with the right value, leaves no trace in
    -- B2 and B3, so only misses and wrong hits are kept.
    if !StoreHeld(loadLine) then
      reading.full := true;
      reading.kind := Load;
      reading.line := loadLine;
      reading.stale := false;
      ReadSet(reading, use != DataLookup);
      reading.readable := reading.found
                        & (reading.state = S | reading.state = E | reading.state = M
                           | (reading.state = P & valid[SetOf(loadLine)][reading.way][loadByte]));
      if reading.readable then
        if reading.dataBusy
           | data[SetOf(loadLine)][reading.way][loadByte] = CoreValue(loadLine, loadByte) then
          undefine reading;
          reading.full := false;
        end;
      end;
      if reading.full then
        TrimLoad(reading);
      end;
    end;
  case TagStore:
    e := LookupHead();
    reading.full := true;
    reading.kind := StoreLookup;
    reading.line := queue[e].line;
    reading.entry := e;
    reading.stale := false;
    ReadSet(reading, false);
    TrimStore(reading);
    queue[e].state := LookingUp;
    lookupSent := true;
  case TagProbe:
    reading.full := true;
    reading.kind := ProbeLookup;
    reading.line := probeInput.line;
    reading.stale := false;
    ReadSet(reading, false);
    TrimProbe(reading);
    probeInput.sent := true;
  endswitch;

  -- Decide in B3
  if stage3.full then
    switch stage3.kind
    case Load:
      RetireLoad(stage3, reading);
    case StoreLookup:
      RetireStore(stage3, reading, excuse);
    case ProbeLookup:
      RetireProbe(stage3, reading);
    endswitch;
  end;

  -- Data macros
  switch use
  case DataStoreWrite:
    StoreWrite(reading);
  case DataMergeRead:
    MergeRead();
  case DataMergeWrite:
    MergeWrite(reading);
  else
  endswitch;

  -- Watch for work the bank holds but does not move
  if stalled & !(use = DataStoreWrite | use = DataMergeRead | (probeWasFull & !probeInput.full)) then
    if stallAge >= StallBound then
      error "bank holds a fill, probe or store write without progress";
    end;
    stallAge := stallAge + 1;
  else
    stallAge := 0;
  end;

  -- Advance the pipeline
  stage3 := stage2;
  stage2 := reading;

  -- Count the cycles a head could have gone but a load took the slot
  if lookupSent | !LookupHeadExists() then
    lookupWait := 0;
  elsif lookupCould & tagUser = TagLoad & use = DataLookup & lookupWait < WaitLimit then
    lookupWait := lookupWait + 1;
  end;
  if writeDone | !WriteHeadReady() then
    writeWait := 0;
  elsif writeCould & tagUser = TagLoad & use = DataLookup & writeWait < WaitLimit then
    writeWait := writeWait + 1;
  end;

  -- Age the head store unless a fill, probe, victim or held lookup excused it
  excuse := excuse | merge.busy | fillBuffer.full | probeInput.full | victimBuffer.full;
  if writeDone then
    undefine headAge;
    undefine headExcused;
  elsif queued > 0 then
    if excuse then
      headExcused := true;
    end;
    if headExcused then
      undefine headAge;
    else
      if headAge >= HeadBound then
        error "head store not performed within the bound";
      end;
      headAge := headAge + 1;
    end;
  end;
  StartHead();
end;

-- Initial state

ruleset v: Value; first: Way do
  startstate "empty bank"
    undefine tag;
    undefine data;
    for s: SetIndex do
      for w: Way do
        ClearWay(s, w);
      end;
      undefine miss[s];
      miss[s].full := false;
      undefine request[s];
      request[s].full := false;
      wakePending[s] := false;
      replace[s] := first;
    end;
    storesLeft := StoreBudget;
    probesLeft := ProbeBudget;
    stallAge := 0;
    undefine stage2;
    stage2.full := false;
    undefine stage3;
    stage3.full := false;
    undefine queue;
    queued := 0;
    lookupWait := 0;
    writeWait := 0;
    undefine fillBuffer;
    fillBuffer.full := false;
    undefine merge;
    merge.busy := false;
    undefine victimBuffer;
    victimBuffer.full := false;
    undefine probeInput;
    probeInput.full := false;
    undefine l2;
    for a: Address do
      for b: Byte do
        l2.data[a][b] := v;
        written[a][b] := v;
      end;
      l2.owned[a] := false;
    end;
    for s: SetIndex do
      l2.filled[s] := false;
    end;
    l2.probing := false;
    undefine headAge;
    undefine headExcused;
  end;
end;

-- Bank clock with the core's requests of this cycle

function Loadable(a: Address; b: Byte): boolean;
begin
  return a = 0 | (a = 1 & (LastStored = 1 | b = 0))
       | (a = 2 & LoadThird & b = 0) | (a = 3 & LoadOther & b = 0);
end;

ruleset loadOn: boolean; loadLine: Address; loadByte: Byte do
  rule "clock"
    (loadOn | (loadLine = 0 & loadByte = 0))
    & (!loadOn | Loadable(loadLine, loadByte))
  ==>
    Clock(loadOn, loadLine, loadByte);
  end;

  ruleset storeLine: StoredAddress; storeMask: StoreMask; storeValue: Value do
    rule "clock with store"
      (loadOn | (loadLine = 0 & loadByte = 0))
      & (!loadOn | Loadable(loadLine, loadByte))
      & storesLeft > 0 & queued < QueueDepth
    ==>
      Clock(loadOn, loadLine, loadByte);
      AcceptStore(storeLine, storeMask, storeValue);
      StartHead();
    end;
  end;
end;

-- L2 and hubs, between clock edges

ruleset s: SetIndex; grant: Grant do
  rule "l2 fill"
    request[s].full & !l2.filled[s] & !fillBuffer.full
    & !l2.owned[request[s].line]
    & !(l2.probing & l2.probeLine = request[s].line)
    & (request[s].kind = GetM -> grant = GrantM)
  ==>
    fillBuffer.full := true;
    fillBuffer.set := s;
    fillBuffer.grant := grant;
    fillBuffer.data := l2.data[request[s].line];
    l2.filled[s] := true;
    l2.filledLine[s] := request[s].line;
    if request[s].line <= LastStored then
      l2.owned[request[s].line] := (grant != GrantS);
    end;
    undefine request[s];
    request[s].full := false;
  end;
end;

-- No probe for a line between its fill and the FillAck
ruleset a: StoredAddress; kind: ProbeKind do
  rule "l2 probe"
    probesLeft > 0
    & !l2.probing & !(l2.filled[SetOf(a)] & l2.filledLine[SetOf(a)] = a)
  ==>
    probesLeft := probesLeft - 1;
    probeInput.full := true;
    probeInput.sent := false;
    probeInput.line := a;
    probeInput.kind := kind;
    l2.probing := true;
    l2.probeLine := a;
  end;
end;

rule "send victim"
  victimBuffer.full
==>
  L2Writeback(victimBuffer.line, victimBuffer.data);
  undefine victimBuffer;
  victimBuffer.full := false;
end;

-- Properties

invariant "readable bytes hold the newest written value"
  forall s: SetIndex do
    forall w: Way do
      forall b: Byte do
        (tag[s][w].state = S | tag[s][w].state = E | tag[s][w].state = M
         | (tag[s][w].state = P & valid[s][w][b]))
          -> data[s][w][b] = written[tag[s][w].line][b]
      end
    end
  end;

invariant "one pending line per set, held by its miss record"
  forall s: SetIndex do
    (forall w: Way do
       tag[s][w].state = P -> (miss[s].full & miss[s].way = w & tag[s][w].line = miss[s].line)
     end)
    & (miss[s].full -> tag[s][miss[s].way].state = P)
  end;

invariant "a line is held in one way"
  forall s: SetIndex do
    forall w: Way do
      forall x: Way do
        (w != x & tag[s][w].state != I & tag[s][x].state != I) -> tag[s][w].line != tag[s][x].line
      end
    end
  end;

invariant "valid bits only on pending lines"
  forall s: SetIndex do
    forall w: Way do
      forall b: Byte do
        valid[s][w][b] -> tag[s][w].state = P
      end
    end
  end;

invariant "every miss record has its request or fill in flight"
  forall s: SetIndex do
    miss[s].full
      -> (request[s].full
          | (fillBuffer.full & fillBuffer.set = s)
          | (merge.busy & merge.set = s))
  end;
