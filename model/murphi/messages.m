-- L1D coherence messages

const
  WritebackDepth: 3;

type
  Cache: scalarset(2);
  Value: scalarset(2);
  Byte: 0..1;
  Word: array[Byte] of Value;
  Mask: array[Byte] of boolean;

  LineState: enum {I, S, E, M, P, Merging};
  Grant: enum {GrantS, GrantE, GrantM};
  RequestKind: enum {GetS, GetM};
  ProbeKind: enum {PrbInv, PrbShared};
  WritebackKind: enum {WbData, PrbAck, PrbData, FillAck};
  StoreMask: enum {LowByte, HighByte, BothBytes};
  Directory: enum {Absent, Sharer, Owner};
  Phase: enum {Idle, Probing, Filling};

  Line: record
    state: LineState;
    data: Word;
    valid: Mask;
    kind: RequestKind;
    upgrade: boolean;
  end;

  Fill: record
    full: boolean;
    grant: Grant;
    data: Word;
  end;

  Request: record
    full: boolean;
    kind: RequestKind;
  end;

  Probe: record
    full: boolean;
    kind: ProbeKind;
  end;

  WritebackMessage: record
    kind: WritebackKind;
    data: Word;
  end;

  WritebackChannel: record
    count: 0..WritebackDepth;
    slot: array[0..WritebackDepth - 1] of WritebackMessage;
  end;

  Victim: record
    full: boolean;
    data: Word;
  end;

  CacheNode: record
    line: Line;
    merge: Fill;
    victim: Victim;
    request: Request;
    probe: Probe;
    fill: Fill;
    writeback: WritebackChannel;
    stored: Word;
  end;

  L2Node: record
    data: Word;
    directory: array[Cache] of Directory;
    phase: Phase;
    requester: Cache;
    kind: RequestKind;
    cancelled: boolean;
    awaiting: array[Cache] of boolean;
    probeKind: array[Cache] of ProbeKind;
  end;

var
  cache: array[Cache] of CacheNode;
  l2: L2Node;
  latest: Word;
  resetsAllowed: boolean;

-- Channels

procedure SendRequest(c: Cache; kind: RequestKind);
begin
  assert !cache[c].request.full "request channel overflow";
  cache[c].request.full := true;
  cache[c].request.kind := kind;
end;

procedure SendProbe(c: Cache; kind: ProbeKind);
begin
  assert !cache[c].probe.full "probe channel overflow";
  cache[c].probe.full := true;
  cache[c].probe.kind := kind;
  l2.awaiting[c] := true;
  l2.probeKind[c] := kind;
end;

procedure SendAck(c: Cache; kind: WritebackKind);
begin
  assert cache[c].writeback.count < WritebackDepth "writeback channel overflow";
  cache[c].writeback.slot[cache[c].writeback.count].kind := kind;
  undefine cache[c].writeback.slot[cache[c].writeback.count].data;
  cache[c].writeback.count := cache[c].writeback.count + 1;
end;

procedure SendData(c: Cache; kind: WritebackKind; data: Word);
begin
  assert cache[c].writeback.count < WritebackDepth "writeback channel overflow";
  cache[c].writeback.slot[cache[c].writeback.count].kind := kind;
  cache[c].writeback.slot[cache[c].writeback.count].data := data;
  cache[c].writeback.count := cache[c].writeback.count + 1;
end;

procedure PopWriteback(c: Cache);
begin
  for i: 0..WritebackDepth - 2 do
    cache[c].writeback.slot[i] := cache[c].writeback.slot[i + 1];
  end;
  undefine cache[c].writeback.slot[WritebackDepth - 1];
  cache[c].writeback.count := cache[c].writeback.count - 1;
end;

procedure InvalidateLine(c: Cache);
begin
  undefine cache[c].line;
  cache[c].line.state := I;
end;

function Selected(mask: StoreMask; b: Byte): boolean;
begin
  return mask = BothBytes | (mask = LowByte & b = 0) | (mask = HighByte & b = 1);
end;

function Readable(c: Cache): boolean;
begin
  return cache[c].line.state = S | cache[c].line.state = E | cache[c].line.state = M;
end;

function AnyValid(c: Cache): boolean;
begin
  return exists b: Byte do cache[c].line.valid[b] end;
end;

function HoldsModifiedData(c: Cache): boolean;
begin
  return cache[c].line.state = M
       | cache[c].victim.full
       | exists i: 0..WritebackDepth - 1 do
           i < cache[c].writeback.count
           & (cache[c].writeback.slot[i].kind = WbData | cache[c].writeback.slot[i].kind = PrbData)
         end;
end;

function OtherHolders(c: Cache): boolean;
begin
  return exists d: Cache do d != c & l2.directory[d] != Absent end;
end;

-- Initial state

ruleset v: Value do
  startstate "empty caches"
    for c: Cache do
      undefine cache[c];
      InvalidateLine(c);
      cache[c].merge.full := false;
      cache[c].victim.full := false;
      cache[c].request.full := false;
      cache[c].probe.full := false;
      cache[c].fill.full := false;
      cache[c].writeback.count := 0;
    end;
    undefine l2;
    for b: Byte do
      l2.data[b] := v;
      latest[b] := v;
    end;
    for c: Cache do
      l2.directory[c] := Absent;
      l2.awaiting[c] := false;
    end;
    l2.phase := Idle;
    resetsAllowed := true;
  end;
end;

-- Core side

ruleset c: Cache do

  rule "load miss"
    cache[c].line.state = I
  ==>
    cache[c].line.state := P;
    cache[c].line.kind := GetS;
    cache[c].line.upgrade := false;
    for b: Byte do
      cache[c].line.valid[b] := false;
    end;
    SendRequest(c, GetS);
  end;

  ruleset mask: StoreMask; low: Value; high: Value do
    rule "store"
      cache[c].line.state != Merging
      & (mask != LowByte | high = low)
      & (mask != HighByte | high = low)
    ==>
    var value: Value;
    begin
      switch cache[c].line.state
      case E, M:
        for b: Byte do
          if Selected(mask, b) then
            value := (b = 0) ? low : high;
            cache[c].line.data[b] := value;
            latest[b] := value;
          end;
        end;
        cache[c].line.state := M;

      case I, S:
        -- Bytes without a valid bit are never read, so drop them
        for b: Byte do
          undefine cache[c].line.data[b];
          cache[c].line.valid[b] := false;
        end;
        for b: Byte do
          if Selected(mask, b) then
            value := (b = 0) ? low : high;
            cache[c].line.data[b] := value;
            cache[c].line.valid[b] := true;
            cache[c].stored[b] := value;
          end;
        end;
        cache[c].line.state := P;
        cache[c].line.kind := GetM;
        cache[c].line.upgrade := false;
        SendRequest(c, GetM);

      case P:
        for b: Byte do
          if Selected(mask, b) then
            value := (b = 0) ? low : high;
            cache[c].line.data[b] := value;
            cache[c].line.valid[b] := true;
            cache[c].stored[b] := value;
          end;
        end;
        if cache[c].line.kind = GetS then
          cache[c].line.upgrade := true;
        end;
      endswitch;
    end;
  end;

  rule "evict"
    Readable(c) & (cache[c].line.state != M | !cache[c].victim.full)
  ==>
    if cache[c].line.state = M then
      cache[c].victim.full := true;
      cache[c].victim.data := cache[c].line.data;
    end;
    InvalidateLine(c);
  end;

  rule "send victim"
    cache[c].victim.full
  ==>
    SendData(c, WbData, cache[c].victim.data);
    undefine cache[c].victim;
    cache[c].victim.full := false;
  end;

  -- Hold a probe while its address is in the writeback buffer, so that its
  -- answer follows the victim's WbData in the writeback channel.
  rule "probe"
    cache[c].probe.full
    & cache[c].line.state != Merging
    & !cache[c].victim.full
  ==>
  var kind: ProbeKind;
  begin
    kind := cache[c].probe.kind;
    undefine cache[c].probe;
    cache[c].probe.full := false;
    switch cache[c].line.state
    case I, P:
      SendAck(c, PrbAck);
    case S, E:
      SendAck(c, PrbAck);
      if kind = PrbInv then
        InvalidateLine(c);
      else
        cache[c].line.state := S;
      end;
    case M:
      SendData(c, PrbData, cache[c].line.data);
      if kind = PrbInv then
        InvalidateLine(c);
      else
        cache[c].line.state := S;
      end;
    endswitch;
  end;

  rule "fill"
    cache[c].fill.full
  ==>
    if cache[c].line.state != P then
      error "fill to a line that is not pending";
    end;
    if cache[c].line.kind = GetM & cache[c].fill.grant = GrantS then
      error "S grant to GetM";
    end;
    cache[c].merge := cache[c].fill;
    undefine cache[c].fill;
    cache[c].fill.full := false;
    cache[c].line.state := Merging;
  end;

  rule "merge"
    cache[c].line.state = Merging
  ==>
  var stored: boolean;
  begin
    stored := AnyValid(c);
    assert stored = (cache[c].line.kind = GetM | cache[c].line.upgrade) "valid bits disagree with the request";
    for b: Byte do
      if !cache[c].line.valid[b] then
        cache[c].line.data[b] := cache[c].merge.data[b];
      end;
    end;
    if cache[c].merge.grant = GrantS then
      if stored then
        -- Fill data beside a stored byte stays unreadable until the GetM fill
        for b: Byte do
          if !cache[c].line.valid[b] then
            undefine cache[c].line.data[b];
          end;
        end;
        cache[c].line.state := P;
        cache[c].line.kind := GetM;
        cache[c].line.upgrade := false;
        SendRequest(c, GetM);
      else
        cache[c].line.state := S;
        undefine cache[c].line.valid;
        undefine cache[c].line.kind;
        undefine cache[c].line.upgrade;
      end;
    else
      -- Stored bytes become visible to other caches here
      for b: Byte do
        if cache[c].line.valid[b] then
          latest[b] := cache[c].line.data[b];
        end;
      end;
      cache[c].line.state := stored ? M : E;
      undefine cache[c].line.valid;
      undefine cache[c].line.kind;
      undefine cache[c].line.upgrade;
      undefine cache[c].stored;
    end;
    undefine cache[c].merge;
    cache[c].merge.full := false;
    SendAck(c, FillAck);
  end;

  -- Lose the cache and every message to or from it on a link reset
  rule "link reset"
    resetsAllowed
  ==>
    if HoldsModifiedData(c) then
      latest := l2.data;
    end;
    undefine cache[c];
    InvalidateLine(c);
    cache[c].merge.full := false;
    cache[c].victim.full := false;
    cache[c].request.full := false;
    cache[c].probe.full := false;
    cache[c].fill.full := false;
    cache[c].writeback.count := 0;

    l2.directory[c] := Absent;
    l2.awaiting[c] := false;
    undefine l2.probeKind[c];
    if l2.phase = Filling then
      if l2.requester = c then
        l2.phase := Idle;
        undefine l2.requester;
        undefine l2.kind;
        undefine l2.cancelled;
      end;
    elsif l2.phase = Probing then
      if l2.requester = c then
        l2.cancelled := true;
      end;
    end;
  end;

end;

rule "stop resets"
  resetsAllowed
==>
  resetsAllowed := false;
end;

-- L2 directory, one transaction at a time

ruleset c: Cache do

  -- A requester that the directory lists as owner has evicted its copy,
  -- silently from E or with a WbData still in flight from M, so probe it
  -- too. Its PrbAck follows that WbData.
  rule "l2 accept request"
    l2.phase = Idle & cache[c].request.full
  ==>
  var kind: RequestKind;
  begin
    kind := cache[c].request.kind;
    undefine cache[c].request;
    cache[c].request.full := false;
    l2.phase := Probing;
    l2.requester := c;
    l2.kind := kind;
    l2.cancelled := false;
    for d: Cache do
      if d = c then
        if l2.directory[d] = Owner then
          SendProbe(d, PrbInv);
        end;
      elsif kind = GetM then
        if l2.directory[d] != Absent then
          SendProbe(d, PrbInv);
        end;
      else
        if l2.directory[d] = Owner then
          SendProbe(d, PrbShared);
        end;
      end;
    end;
  end;

  rule "l2 writeback channel"
    cache[c].writeback.count > 0
  ==>
  var message: WritebackMessage;
  begin
    message := cache[c].writeback.slot[0];
    PopWriteback(c);
    switch message.kind
    case WbData:
      if l2.directory[c] != Owner then
        error "WbData from a cache that does not own the line";
      end;
      l2.data := message.data;
      l2.directory[c] := Absent;

    case PrbAck, PrbData:
      if !(l2.phase = Probing & l2.awaiting[c]) then
        error "probe answer without a probe";
      end;
      if message.kind = PrbData then
        l2.data := message.data;
      end;
      if l2.probeKind[c] = PrbInv | l2.directory[c] = Absent then
        l2.directory[c] := Absent;
      else
        l2.directory[c] := Sharer;
      end;
      l2.awaiting[c] := false;
      undefine l2.probeKind[c];

    case FillAck:
      if !(l2.phase = Filling & l2.requester = c) then
        error "FillAck without a fill";
      end;
      l2.phase := Idle;
      undefine l2.requester;
      undefine l2.kind;
      undefine l2.cancelled;
    endswitch;
  end;

end;

rule "l2 drop cancelled request"
  l2.phase = Probing & l2.cancelled & forall d: Cache do !l2.awaiting[d] end
==>
  l2.phase := Idle;
  undefine l2.requester;
  undefine l2.kind;
  undefine l2.cancelled;
end;

ruleset grant: Grant do
  rule "l2 fill"
    l2.phase = Probing & !l2.cancelled
    & (forall d: Cache do !l2.awaiting[d] end)
    & (l2.kind = GetM -> grant = GrantM)
    & (grant != GrantS -> !OtherHolders(l2.requester))
  ==>
    if l2.data != latest then
      error "L2 fills from a stale copy";
    end;
    assert !cache[l2.requester].fill.full "fill channel overflow";
    cache[l2.requester].fill.full := true;
    cache[l2.requester].fill.grant := grant;
    cache[l2.requester].fill.data := l2.data;
    l2.directory[l2.requester] := (grant = GrantS) ? Sharer : Owner;
    l2.phase := Filling;
  end;
end;

-- Properties

invariant "single writer"
  forall c: Cache do
    forall d: Cache do
      (c != d & (cache[c].line.state = E | cache[c].line.state = M)) -> !Readable(d)
    end
  end;

invariant "readable bytes hold the last value written"
  forall c: Cache do
    forall b: Byte do
      Readable(c) -> cache[c].line.data[b] = latest[b]
    end
  end;

invariant "stored bytes survive fills and probes"
  forall c: Cache do
    forall b: Byte do
      ((cache[c].line.state = P | cache[c].line.state = Merging) & cache[c].line.valid[b])
        -> cache[c].line.data[b] = cache[c].stored[b]
    end
  end;

invariant "no probe between fill and FillAck"
  forall c: Cache do
    cache[c].probe.full -> !(cache[c].fill.full | cache[c].line.state = Merging)
  end;

liveness "every miss completes and every channel drains"
  l2.phase = Idle
  & forall c: Cache do
      cache[c].line.state != P & cache[c].line.state != Merging
      & !cache[c].victim.full & !cache[c].request.full & !cache[c].probe.full
      & !cache[c].fill.full & cache[c].writeback.count = 0
    end;
