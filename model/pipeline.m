-- ============================================================================
-- pipeline.m  Cycle model of the lookup pipeline, release 1.1
-- ============================================================================

const
  SetCount      : 3;
  WayCount      : 1;
  AddressCount  : 4;
  EntryCount    : 2;
  FillDepth     : 1;
  HoldCount     : 3;
  PlaceCount    : 2;
  RingBudget    : 3;
  SnoopBudget   : 4;
  MessageBudget : 3;
  ErrorBudget   : 2;
  RetryDelay    : 3;
  DrainLimit    : 20;

  -- Entry EntryCount is the spare, kept for snoop writebacks
  Spare         : EntryCount;

type
  SetIndex  : 0..SetCount-1;
  PairWord  : 0..(SetCount-1)/2;
  Way       : 0..WayCount-1;
  Address   : 0..AddressCount-1;
  EntryId   : 0..EntryCount;
  FillId    : 0..FillDepth-1;
  HoldId    : 0..HoldCount-1;
  PlaceId   : 0..PlaceCount-1;
  RingId    : 0..RingBudget-1;
  RingCount : 0..RingBudget;
  SnoopId   : 0..SnoopBudget-1;
  SnoopCount: 0..SnoopBudget;
  TagState  : enum { I, S, E, M };

  TagWord : record
    address : Address;
    state   : TagState;
  end;

  SetWords : array [Way] of TagWord;

  Source    : enum { Snoop, Fill, Update, Place, Ring };
  RingKind  : enum { Rd, RdOwn };
  SnoopKind : enum { InvOwn, InvItoE };
  Response  : enum { Hold, RspCnflt, RspIWb, RspFwdI, WritebackNeeded, RspI };
  Status    : enum { Empty, Ready, Issued, Draining };

  Lookup : record
    valid       : boolean;
    source      : Source;
    address     : Address;
    ringKind    : RingKind;
    snoopKind   : SnoopKind;
    snoop       : SnoopId;
    ring        : RingId;
    fill        : FillId;
    entry       : EntryId;
    place       : PlaceId;
    second      : boolean;
    replay      : boolean;
    words       : SetWords;
    tagError    : boolean;
    response    : Response;
    matched     : boolean;
    writes      : boolean;
    writeWay    : Way;
    newWord     : TagWord;
    replacement : boolean;
  end;

  EntryKind : enum { Miss, Writeback };

  Entry : record
    valid        : boolean;
    kind         : EntryKind;
    address      : Address;
    way          : Way;
    request      : RingKind;
    conflict     : boolean;
    filled       : boolean;
    lateConflict : boolean;
    update       : Status;
    replay       : boolean;
  end;

  FillSlot : record
    status  : Status;
    address : Address;
    way     : Way;
    state   : TagState;
  end;

  RingRequest : record
    address : Address;
    kind    : RingKind;
  end;

  RetryPlace : record
    full    : boolean;
    ring    : RingId;
    address : Address;
    kind    : RingKind;
    timer   : 0..RetryDelay;
    replay  : boolean;
  end;

  SnoopRequest : record
    address : Address;
    kind    : SnoopKind;
  end;

  HoldSlot : record
    full   : boolean;
    snoop  : SnoopId;
    replay : boolean;
  end;

  Choice : record
    valid  : boolean;
    source : Source;
    index  : 0..3;
    queue  : boolean;
  end;

  Event : enum { NoEvent, SnoopArrives, RingArrives, DataArrives, HomeCmp, HomeCmpFwd };

var
  tags          : array [SetIndex] of SetWords;
  stage1        : Lookup;
  stage2        : Lookup;
  stage3        : Lookup;
  entries       : array [EntryId] of Entry;
  fills         : array [FillId] of FillSlot;

  ringRequests  : array [RingId] of RingRequest;
  ringDone      : array [RingId] of boolean;
  ringHead      : RingCount;
  ringArrived   : RingCount;
  headReplay    : boolean;
  headNoEntry   : boolean;
  places        : array [PlaceId] of RetryPlace;

  snoopRequests : array [SnoopId] of SnoopRequest;
  answered      : array [SnoopId] of boolean;
  snoopStart    : SnoopCount;
  snoopArrived  : SnoopCount;
  holds         : array [HoldId] of HoldSlot;

  replayPending : boolean;
  saved         : SetWords;
  errorsLeft    : 0..ErrorBudget;

  drain         : 0..DrainLimit;
  progress      : boolean;
  idle          : boolean;

-- ============================================================================
-- Tables
-- ============================================================================

-- Lines 0 and 1 share set 0, line 2 is in set 1 and line 3 in set 2. Sets 0
-- and 1 share one replacement word.
function SetOf(address : Address) : SetIndex;
begin
  if address <= 1 then
    return 0;
  endif;
  return address - 1;
end;

function WordOf(s : SetIndex) : PairWord;
begin
  return s / 2;
end;

function IsHit(words : SetWords; address : Address) : boolean;
begin
  return exists w : Way do
    words[w].state != I & words[w].address = address
  endexists;
end;

function HitWay(words : SetWords; address : Address) : Way;
var result : Way;
begin
  undefine result;
  for w : Way do
    if words[w].state != I then
      if words[w].address = address then
        result := w;
      endif;
    endif;
  endfor;
  return result;
end;

function EntryMatch(address : Address; kind : EntryKind) : boolean;
begin
  return exists e : EntryId do
    entries[e].valid & entries[e].kind = kind & entries[e].address = address
  endexists;
end;

function FillMatch(address : Address) : boolean;
begin
  return exists f : FillId do
    fills[f].status != Empty & fills[f].address = address
  endexists;
end;

-- A way stays locked until its fill is written and its entry has ended.
function Locked(s : SetIndex; w : Way) : boolean;
begin
  return (exists e : EntryId do
            entries[e].valid & entries[e].kind = Miss
            & SetOf(entries[e].address) = s & entries[e].way = w
          endexists)
       | (exists f : FillId do
            fills[f].status != Empty & SetOf(fills[f].address) = s & fills[f].way = w
          endexists);
end;

function FreeEntries() : 0..EntryCount;
var count : 0..EntryCount;
begin
  count := 0;
  for e : EntryId do
    if e != Spare & !entries[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function FreeFillSlot() : boolean;
begin
  return exists f : FillId do fills[f].status = Empty endexists;
end;

procedure Allocate(kind : EntryKind; address : Address; way : Way; request : RingKind);
var done : boolean;
begin
  done := false;
  for e : EntryId do
    if !done & e != Spare & !entries[e].valid then
      entries[e].valid := true;
      entries[e].kind := kind;
      entries[e].address := address;
      if kind = Miss then
        entries[e].way := way;
        entries[e].request := request;
        entries[e].conflict := false;
        entries[e].filled := false;
        entries[e].lateConflict := false;
        entries[e].update := Empty;
        entries[e].replay := false;
      endif;
      done := true;
    endif;
  endfor;
  assert done "allocation without a free entry";
end;

procedure ClearEntry(e : EntryId);
begin
  if !isundefined(entries[e].lateConflict) then
    assert !entries[e].lateConflict
      "entry ends with a conflict that it has not acknowledged";
  endif;
  undefine entries[e];
  entries[e].valid := false;
  progress := true;
end;

procedure ClearLookup(var lookup : Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

-- ============================================================================
-- Sources
-- ============================================================================

function RingQueued() : boolean;
begin
  return ringHead < ringArrived;
end;

function SnoopQueued() : boolean;
begin
  return snoopStart < snoopArrived;
end;

function HoldsFull() : boolean;
begin
  return exists k : HoldId do holds[k].full endexists;
end;

function PlacesFull() : boolean;
begin
  return forall p : PlaceId do places[p].full endforall;
end;

function PlaceDue(p : PlaceId) : boolean;
begin
  return places[p].full & (places[p].timer = 0 | places[p].replay);
end;

function IsRingLookup(lookup : Lookup) : boolean;
begin
  return lookup.valid & (lookup.source = Ring | lookup.source = Place);
end;

function PlaceInFlight() : boolean;
begin
  return (stage1.valid & stage1.source = Place) | (stage2.valid & stage2.source = Place);
end;

function UpdateInFlight() : boolean;
begin
  return (stage1.valid & stage1.source = Update) | (stage2.valid & stage2.source = Update);
end;

-- A held snoop waits until the fill or state update of its line has written
-- the tag.
function SnoopWaits(address : Address) : boolean;
begin
  return (exists f : FillId do
            fills[f].status = Ready & fills[f].address = address
          endexists)
       | (exists e : EntryId do
            entries[e].valid & entries[e].kind = Miss
            & entries[e].address = address & entries[e].update = Ready
          endexists);
end;

function UpdateReplayPending() : boolean;
begin
  return exists e : EntryId do
    entries[e].valid & entries[e].kind = Miss & entries[e].update = Ready
    & entries[e].replay
  endexists;
end;

-- The set is free in A1, A2 and A3, and the lookup in A3 does not write the
-- set's replacement word.
function CanStart(address : Address) : boolean;
var s : SetIndex;
begin
  s := SetOf(address);
  if stage1.valid & SetOf(stage1.address) = s then return false; endif;
  if stage2.valid & SetOf(stage2.address) = s then return false; endif;
  if stage3.valid & SetOf(stage3.address) = s then return false; endif;
  if stage3.valid & stage3.replacement
     & WordOf(SetOf(stage3.address)) = WordOf(s) then
    return false;
  endif;
  return true;
end;

-- A snoop, fill or ring head whose own set is free waits for the replacement
-- write of the paired set.
function PairStall() : boolean;
var waiting : boolean;
begin
  if !(stage3.valid & stage3.replacement) | (stage3.valid & stage3.writes) then
    return false;
  endif;
  waiting := false;
  for a : Address do
    if SetOf(a) != SetOf(stage3.address) & WordOf(SetOf(a)) = WordOf(SetOf(stage3.address))
       & !(stage1.valid & SetOf(stage1.address) = SetOf(a))
       & !(stage2.valid & SetOf(stage2.address) = SetOf(a))
       & ((SnoopQueued() & !HoldsFull() & snoopRequests[snoopStart].address = a)
          | (exists f : FillId do fills[f].status = Ready & fills[f].address = a endexists)
          | (RingQueued() & ringRequests[ringHead].address = a)) then
      waiting := true;
    endif;
  endfor;
  return waiting;
end;

-- A miss that failed for want of an entry waits until the tracker has more
-- free entries than the ring lookups in A1 and A2 could claim.
function EntriesForRetry() : boolean;
var claims : 0..2;
begin
  claims := 0;
  if IsRingLookup(stage1) then claims := claims + 1; endif;
  if IsRingLookup(stage2) then claims := claims + 1; endif;
  return FreeEntries() > claims;
end;

-- ============================================================================
-- A0: arbiter
-- ============================================================================

function Arbitrate() : Choice;
var choice : Choice;
var position : 0..1;
var id : RingCount;
begin
  undefine choice;
  choice.valid := false;

  -- Tag write slot
  if stage3.valid & stage3.writes then
    return choice;
  endif;

  -- 1. Snoop hold slots, then the snoop queue head
  if HoldsFull() then
    for k : HoldId do
      if !choice.valid & holds[k].full & holds[k].replay
         & CanStart(snoopRequests[holds[k].snoop].address) then
        choice.valid := true;
        choice.source := Snoop;
        choice.index := k;
        choice.queue := false;
      endif;
    endfor;
    if !replayPending then
      for k : HoldId do
        if !choice.valid & holds[k].full
           & !SnoopWaits(snoopRequests[holds[k].snoop].address)
           & CanStart(snoopRequests[holds[k].snoop].address) then
          choice.valid := true;
          choice.source := Snoop;
          choice.index := k;
          choice.queue := false;
        endif;
      endfor;
    endif;
  elsif !replayPending & SnoopQueued() then
    if CanStart(snoopRequests[snoopStart].address) then
      choice.valid := true;
      choice.source := Snoop;
      choice.index := 0;
      choice.queue := true;
    endif;
  endif;
  if choice.valid then return choice; endif;

  -- 2. Fill queue
  if !replayPending then
    for f : FillId do
      if !choice.valid & fills[f].status = Ready & CanStart(fills[f].address) then
        choice.valid := true;
        choice.source := Fill;
        choice.index := f;
      endif;
    endfor;
  endif;
  if choice.valid then return choice; endif;

  -- 3. Tracker state updates; other entries' updates may start beside the
  -- replay of an update
  if !UpdateInFlight() then
    for e : EntryId do
      if !choice.valid & entries[e].valid & entries[e].kind = Miss
         & entries[e].update = Ready
         & (!replayPending | entries[e].replay | UpdateReplayPending())
         & CanStart(entries[e].address) then
        choice.valid := true;
        choice.source := Update;
        choice.index := e;
      endif;
    endfor;
  endif;
  if choice.valid then return choice; endif;

  -- 4. Retry places
  if !IsRingLookup(stage1) & !IsRingLookup(stage2) then
    for p : PlaceId do
      if !choice.valid & PlaceDue(p) & (!replayPending | places[p].replay)
         & CanStart(places[p].address) then
        choice.valid := true;
        choice.source := Place;
        choice.index := p;
      endif;
    endfor;
  endif;
  if choice.valid then return choice; endif;

  -- 5. Ring head, or the second request while the head's lookup is in A2.
  -- The head's replay goes ahead of a due retry place, which cannot start
  -- while the replay is pending, to avoid a deadlock.
  if (!replayPending | headReplay)
     & (headReplay | !(exists p : PlaceId do PlaceDue(p) endexists))
     & !PlaceInFlight() & !IsRingLookup(stage1) then
    if stage2.valid & stage2.source = Ring then
      position := 1;
    else
      position := 0;
    endif;
    id := ringHead + position;
    if id < ringArrived then
      if (position = 1 | !headNoEntry | EntriesForRetry())
         & CanStart(ringRequests[id].address) then
        choice.valid := true;
        choice.source := Ring;
        choice.index := position;
      endif;
    endif;
  endif;
  return choice;
end;

-- True when the arbiter would start a lookup that reads and checks the tags
function ErrorPossible() : boolean;
var choice : Choice;
begin
  choice := Arbitrate();
  if !choice.valid | choice.source = Fill then
    return false;
  endif;
  switch choice.source
  case Snoop:
    return choice.queue | !holds[choice.index].replay;
  case Update:
    return !entries[choice.index].replay;
  case Place:
    return !places[choice.index].replay;
  case Ring:
    return choice.index = 1 | !headReplay;
  else
    return false;
  endswitch;
end;

-- ============================================================================
-- A1 to A2: syndromes and tracker match registered
-- ============================================================================

function SnoopResponse(lookup : Lookup) : Response;
var way : Way;
begin
  if FillMatch(lookup.address) then
    return Hold;
  endif;
  -- The entry has answered its Cmp_Fwd message and waits for its state update
  if exists e : EntryId do
       entries[e].valid & entries[e].kind = Miss
       & entries[e].address = lookup.address & entries[e].update != Empty
     endexists then
    return Hold;
  endif;
  if EntryMatch(lookup.address, Miss) then
    return RspCnflt;
  endif;
  if EntryMatch(lookup.address, Writeback) then
    return RspIWb;
  endif;
  if IsHit(lookup.words, lookup.address) then
    way := HitWay(lookup.words, lookup.address);
    if lookup.words[way].state = M then
      if lookup.snoopKind = InvOwn then
        return RspFwdI;
      endif;
      return WritebackNeeded;
    endif;
  endif;
  return RspI;
end;

-- The head compares its line with every retry place, a place with the older
-- ones.
function RingMatch(lookup : Lookup) : boolean;
var match : boolean;
begin
  match := EntryMatch(lookup.address, Miss) | EntryMatch(lookup.address, Writeback)
           | FillMatch(lookup.address);
  for p : PlaceId do
    if places[p].full & places[p].address = lookup.address
       & (lookup.source = Ring | p < lookup.place) then
      match := true;
    endif;
  endfor;
  return match;
end;

-- True when a snoop that registers its match at this edge hits the entry.
function SnoopMatchesNow(e : EntryId; next2 : Lookup) : boolean;
begin
  return next2.valid & next2.source = Snoop & !next2.tagError
         & next2.response = RspCnflt & next2.address = entries[e].address;
end;

-- ============================================================================
-- A2 to A3: decision, allocation and tag word
-- ============================================================================

procedure Answer(id : SnoopId);
begin
  assert !answered[id] "snoop answered twice";
  for j : SnoopId do
    if j < id & !answered[j] then
      assert snoopRequests[j].address != snoopRequests[id].address
        "snoop answered before an older snoop to its line";
    endif;
  endfor;
  answered[id] := true;
  progress := true;
  undefine snoopRequests[id];
end;

procedure MoveToHold(id : SnoopId; replay : boolean);
var done : boolean;
begin
  done := false;
  for k : HoldId do
    if !done & !holds[k].full then
      holds[k].full := true;
      holds[k].snoop := id;
      holds[k].replay := replay;
      done := true;
    endif;
  endfor;
  assert done "snoop does not proceed and every hold slot is full";
end;

procedure SaveForReplay(var lookup : Lookup);
begin
  assert !replayPending "second replay pending";
  replayPending := true;
  saved := lookup.words;

  -- The rewrite of the corrected words is one write of way 0 here, which
  -- occupies the write slot as the full rewrite does.
  lookup.writes := true;
  lookup.writeWay := 0;
  lookup.newWord := lookup.words[0];
end;

procedure Invalidate(var lookup : Lookup);
begin
  lookup.writes := true;
  lookup.writeWay := HitWay(lookup.words, lookup.address);
  undefine lookup.newWord;
  lookup.newWord.state := I;
end;

procedure SnoopDecision(var lookup : Lookup);
begin
  if lookup.tagError then
    if replayPending then
      MoveToHold(lookup.snoop, false);
    else
      SaveForReplay(lookup);
      MoveToHold(lookup.snoop, true);
    endif;
    return;
  endif;

  if lookup.response = Hold then
    MoveToHold(lookup.snoop, false);
    return;
  endif;

  -- SnpInvItoE on M writes the line back through the spare entry
  if lookup.response = WritebackNeeded then
    if entries[Spare].valid then
      MoveToHold(lookup.snoop, false);
      return;
    endif;
    entries[Spare].valid := true;
    entries[Spare].kind := Writeback;
    entries[Spare].address := lookup.address;
    lookup.response := RspIWb;
  endif;

  Answer(lookup.snoop);
  if IsHit(lookup.words, lookup.address) then
    Invalidate(lookup);
  endif;
end;

procedure RemovePlace(p : PlaceId);
begin
  for q : PlaceId do
    if q >= p & q < PlaceCount - 1 then
      places[q] := places[q + 1];
    endif;
  endfor;
  undefine places[PlaceCount - 1];
  places[PlaceCount - 1].full := false;
end;

procedure Serve(id : RingId);
begin
  assert !ringDone[id] "ring request served twice";
  for j : RingId do
    if j < id & !ringDone[j] & !isundefined(ringRequests[j].address) then
      assert ringRequests[j].address != ringRequests[id].address
        "ring request served before an older request to its line";
    endif;
  endfor;
  ringDone[id] := true;
  progress := true;
  undefine ringRequests[id];
end;

procedure LeaveQueue(id : RingId);
begin
  assert id = ringHead "ring request leaves the queue from behind the head";
  ringHead := ringHead + 1;
  headReplay := false;
  headNoEntry := false;
end;

-- Returns true when the head left the ring request queue.
function RingDecision(var lookup : Lookup) : boolean;
var s : SetIndex;
var way : Way;
var need : 0..2;
var fromPlace : boolean;
var parked : boolean;
begin
  fromPlace := lookup.source = Place;
  s := SetOf(lookup.address);
  assert !lookup.second "cancelled lookup reached A2";

  if lookup.tagError then
    if replayPending then
      if fromPlace then
        places[lookup.place].timer := RetryDelay;
      else
        headNoEntry := false;
      endif;
    else
      SaveForReplay(lookup);
      if fromPlace then
        places[lookup.place].replay := true;
      else
        headReplay := true;
        headNoEntry := false;
      endif;
    endif;
    return false;
  endif;

  -- A line that matches, or a set with every way locked, parks
  if lookup.matched
     | (!IsHit(lookup.words, lookup.address)
        & forall w : Way do Locked(s, w) endforall) then
    if fromPlace then
      places[lookup.place].timer := RetryDelay;
      return false;
    endif;
    if PlacesFull() then
      headNoEntry := false;
      return false;
    endif;
    parked := false;
    for p : PlaceId do
      if !parked & !places[p].full then
        places[p].full := true;
        places[p].ring := lookup.ring;
        places[p].address := lookup.address;
        places[p].kind := lookup.ringKind;
        places[p].timer := RetryDelay;
        places[p].replay := false;
        parked := true;
      endif;
    endfor;
    LeaveQueue(lookup.ring);
    return true;
  endif;

  -- Entries needed: one for an upgrade of S, one for a miss and one more for
  -- a modified victim
  need := 0;
  if IsHit(lookup.words, lookup.address) then
    way := HitWay(lookup.words, lookup.address);
    if lookup.ringKind = RdOwn & lookup.words[way].state = S then
      need := 1;
    endif;
  else
    way := 0;
    for w : Way do
      if !Locked(s, w) then
        way := w;
      endif;
    endfor;
    need := 1;
    if lookup.words[way].state = M then
      need := 2;
    endif;
  endif;
  if FreeEntries() < need then
    if fromPlace then
      places[lookup.place].timer := RetryDelay;
    else
      headNoEntry := true;
    endif;
    return false;
  endif;

  -- Proceed
  lookup.replacement := true;
  if IsHit(lookup.words, lookup.address) then
    if lookup.ringKind = RdOwn & lookup.words[way].state = E then
      lookup.writes := true;
      lookup.writeWay := way;
      lookup.newWord := lookup.words[way];
      lookup.newWord.state := M;
    elsif lookup.ringKind = RdOwn & lookup.words[way].state = S then
      -- The upgrade locks its own way, which the fill rewrites
      Allocate(Miss, lookup.address, way, lookup.ringKind);
    endif;
  else
    Allocate(Miss, lookup.address, way, lookup.ringKind);
    if lookup.words[way].state = M then
      Allocate(Writeback, lookup.words[way].address, way, lookup.ringKind);
    endif;
    if lookup.words[way].state != I then
      lookup.writes := true;
      lookup.writeWay := way;
      undefine lookup.newWord;
      lookup.newWord.state := I;
    endif;
  endif;

  Serve(lookup.ring);
  if fromPlace then
    RemovePlace(lookup.place);
    return false;
  endif;
  LeaveQueue(lookup.ring);
  return true;
end;

procedure UpdateDecision(var lookup : Lookup);
begin
  if lookup.tagError then
    if !replayPending then
      SaveForReplay(lookup);
      entries[lookup.entry].replay := true;
    endif;
    entries[lookup.entry].update := Ready;
    return;
  endif;
  if IsHit(lookup.words, lookup.address) then
    Invalidate(lookup);
  endif;
  ClearEntry(lookup.entry);
end;

-- ============================================================================
-- Run state
-- ============================================================================

-- A run without ring requests takes one more snoop, so that three snoops
-- can be held at once.
function Delivered() : boolean;
begin
  return (ringArrived > 0 & ringArrived + snoopArrived = MessageBudget)
         | snoopArrived = SnoopBudget | ringArrived = RingBudget;
end;

function Quiet() : boolean;
begin
  return !RingQueued() & !SnoopQueued() & !HoldsFull()
         & !(exists p : PlaceId do places[p].full endexists)
         & !stage1.valid & !stage2.valid & !stage3.valid & !replayPending
         & (forall f : FillId do fills[f].status = Empty endforall)
         & (forall e : EntryId do !entries[e].valid endforall);
end;

-- Where an unanswered snoop is: the queue, a hold slot, A1 or A2
function SnoopCopies(id : SnoopId) : 0..HoldCount+3;
var count : 0..HoldCount+3;
begin
  count := 0;
  if id >= snoopStart & id < snoopArrived then count := count + 1; endif;
  for k : HoldId do
    if holds[k].full & holds[k].snoop = id then count := count + 1; endif;
  endfor;
  if stage1.valid & stage1.source = Snoop & stage1.snoop = id then count := count + 1; endif;
  if stage2.valid & stage2.source = Snoop & stage2.snoop = id then count := count + 1; endif;
  return count;
end;

-- Where an unserved ring request is: the queue or a retry place
function RingCopies(id : RingId) : 0..PlaceCount+1;
var count : 0..PlaceCount+1;
begin
  count := 0;
  if id >= ringHead & id < ringArrived then count := count + 1; endif;
  for p : PlaceId do
    if places[p].full & places[p].ring = id then count := count + 1; endif;
  endfor;
  return count;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure Clock(event : Event; entry : EntryId; address : Address;
                ringKind : RingKind; snoopKind : SnoopKind; grant : TagState;
                tagError : boolean);
var choice : Choice;
var next1 : Lookup;
var next2 : Lookup;
var next3 : Lookup;
var s : SetIndex;
var id : RingCount;
var writeSlot : boolean;
var replacementWrite : boolean;
var headLeft : boolean;
var free : 0..EntryCount;
var conflict : boolean;
var lateConflict : boolean;
var done : boolean;
begin
  -- The arbiter sees the registers of this cycle
  choice := Arbitrate();
  cover !choice.valid & PairStall() "lookup held for its paired set";
  if choice.valid & choice.source = Ring then
    id := ringHead + choice.index;
  endif;

  -- Releases below see the entry's flags as registered before this edge
  if entries[entry].valid & entries[entry].kind = Miss then
    conflict := entries[entry].conflict;
    lateConflict := entries[entry].lateConflict;
  endif;

  -- Tag and replacement writes from the A3 register
  writeSlot := stage3.valid & stage3.writes;
  if writeSlot then
    s := SetOf(stage3.address);
    if !stage3.tagError then
      assert tags[s][stage3.writeWay] = stage3.words[stage3.writeWay]
             "tag word changed between the read and the write";
    endif;
    tags[s][stage3.writeWay] := stage3.newWord;
  endif;
  replacementWrite := stage3.valid & stage3.replacement;

  -- A1 to A2
  ClearLookup(next2);
  if stage1.valid then
    if stage1.source = Ring & stage1.second then
      -- The head stayed in the queue, so its second is cancelled
      assert stage1.ring = ringHead + 1 & !ringDone[stage1.ring]
        "cancelled request is not queued behind the head";
      cover headReplay "second request behind a head that replays";
      cover !headReplay "second request behind a head that stays";
    else
      next2 := stage1;
      switch stage1.source
      case Snoop:
        if !stage1.tagError then
          next2.response := SnoopResponse(stage1);
          if next2.response = RspCnflt then
            for e : EntryId do
              if entries[e].valid & entries[e].kind = Miss
                 & entries[e].address = stage1.address then
                entries[e].conflict := true;
                if entries[e].filled then
                  entries[e].lateConflict := true;
                endif;
              endif;
            endfor;
          endif;
        endif;
      case Ring, Place:
        next2.matched := RingMatch(stage1);
      else
      endswitch;
    endif;
  endif;

  -- A2 to A3
  headLeft := false;
  cover forall k : HoldId do holds[k].full endforall "three hold slots full";
  if stage2.valid then
    next3 := stage2;
    next3.writes := false;
    next3.replacement := false;
    switch stage2.source
    case Snoop:
      if !stage2.tagError then
        if stage2.response = WritebackNeeded then
          cover entries[Spare].valid & stage3.valid & stage3.source = Snoop
                & !isundefined(stage3.response) & stage3.response = RspIWb
                & entries[Spare].address = stage3.address
            "two snoops need the spare entry in consecutive cycles";
        endif;
      endif;
      SnoopDecision(next3);
      cover answered[stage2.snoop] & stage3.valid & stage3.source = Snoop
            & !isundefined(stage3.response)
        "snoops answered in consecutive cycles";
      if !answered[stage2.snoop] then
        cover stage1.valid & stage1.source = Snoop
          "snoop fails at A2 with a younger snoop in A1";
        cover stage1.valid & stage1.source = Snoop & choice.valid & choice.source = Snoop
          "snoop fails at A2 with younger snoops in A1 and A0";
      endif;
    case Ring, Place:
      free := FreeEntries();
      headLeft := RingDecision(next3);
      if stage2.source = Ring & choice.valid & choice.source = Ring then
        cover headLeft & FreeEntries() < free
          "second request behind a head that allocates";
        cover headLeft & !next3.replacement
          "second request behind a head that parks";
      endif;
    case Update:
      UpdateDecision(next3);
    case Fill:
      next3.replacement := true;
    endswitch;
  else
    ClearLookup(next3);
  endif;

  -- A fill slot is freed as its fill passes A5
  for f : FillId do
    if fills[f].status = Draining then
      undefine fills[f];
      fills[f].status := Empty;
    endif;
  endfor;
  if stage3.valid & stage3.source = Fill then
    fills[stage3.fill].status := Draining;
  endif;

  -- A0 to A1: the chosen lookup registers its set index
  ClearLookup(next1);
  if choice.valid then
    next1.valid := true;
    next1.replay := false;
    next1.second := false;
    switch choice.source
    case Snoop:
      next1.source := Snoop;
      if choice.queue then
        next1.snoop := snoopStart;
        snoopStart := snoopStart + 1;
      else
        next1.snoop := holds[choice.index].snoop;
        next1.replay := holds[choice.index].replay;
        undefine holds[choice.index];
        holds[choice.index].full := false;
      endif;
      next1.address := snoopRequests[next1.snoop].address;
      next1.snoopKind := snoopRequests[next1.snoop].kind;
    case Fill:
      next1.source := Fill;
      next1.fill := choice.index;
      next1.address := fills[choice.index].address;
      fills[choice.index].status := Issued;
    case Update:
      next1.source := Update;
      next1.entry := choice.index;
      next1.address := entries[choice.index].address;
      next1.replay := entries[choice.index].replay;
      entries[choice.index].update := Issued;
      entries[choice.index].replay := false;
    case Place:
      next1.source := Place;
      next1.place := choice.index;
      next1.ring := places[choice.index].ring;
      next1.address := places[choice.index].address;
      next1.ringKind := places[choice.index].kind;
      next1.replay := places[choice.index].replay;
      places[choice.index].replay := false;
    case Ring:
      next1.source := Ring;
      next1.ring := id;
      next1.address := ringRequests[id].address;
      next1.ringKind := ringRequests[id].kind;
      next1.second := choice.index = 1 & !headLeft;
      next1.replay := choice.index = 0 & headReplay;
      if choice.index = 0 then
        headReplay := false;
      endif;
    endswitch;

    s := SetOf(next1.address);
    if replacementWrite & next1.source != Fill then
      assert WordOf(SetOf(stage3.address)) != WordOf(s)
        "replacement word read while it is written";
    endif;

    if next1.source = Fill then
      -- A fill writes its tag word in place of a read
      assert tags[s][fills[next1.fill].way].state = I
             | tags[s][fills[next1.fill].way].address = next1.address
             "fill overwrites a valid line of another address";
      tags[s][fills[next1.fill].way].address := next1.address;
      tags[s][fills[next1.fill].way].state := fills[next1.fill].state;
      progress := true;
      next1.tagError := false;
    elsif next1.replay then
      -- The replay compares the words saved by its first pass
      assert replayPending "replay without a pending replay";
      for w : Way do
        assert saved[w] = tags[s][w]
               | (next1.source = Update & saved[w].address != next1.address
                  & tags[s][w].address != next1.address)
               "replay's saved words differ from the tags";
      endfor;
      next1.words := saved;
      next1.tagError := false;
      replayPending := false;
      undefine saved;
    else
      next1.words := tags[s];
      next1.tagError := tagError;
      if tagError then
        errorsLeft := errorsLeft - 1;
      endif;
    endif;
  endif;
  cover stage1.valid & stage1.source = Snoop & stage2.valid & stage2.source = Snoop
        & stage3.valid & stage3.source = Snoop
    "snoops in A1, A2 and A3";

  -- External events
  switch event
  case SnoopArrives:
    snoopRequests[snoopArrived].address := address;
    snoopRequests[snoopArrived].kind := snoopKind;
    answered[snoopArrived] := false;
    snoopArrived := snoopArrived + 1;
  case RingArrives:
    ringDone[ringArrived] := false;
    ringRequests[ringArrived].address := address;
    ringRequests[ringArrived].kind := ringKind;
    ringArrived := ringArrived + 1;
  case DataArrives:
    done := false;
    for f : FillId do
      if !done & fills[f].status = Empty then
        fills[f].status := Ready;
        fills[f].address := entries[entry].address;
        fills[f].way := entries[entry].way;
        fills[f].state := grant;
        done := true;
      endif;
    endfor;
    -- A snoop matching in this same cycle keeps the entry
    if conflict | SnoopMatchesNow(entry, next2) then
      entries[entry].filled := true;
      entries[entry].lateConflict := false;
    else
      ClearEntry(entry);
    endif;
  case HomeCmp:
    if entries[entry].kind = Miss
       & (lateConflict | SnoopMatchesNow(entry, next2)) then
      entries[entry].lateConflict := false;
    else
      ClearEntry(entry);
    endif;
  case HomeCmpFwd:
    entries[entry].update := Ready;
    entries[entry].lateConflict := false;
  else
  endswitch;

  -- Retry place timers
  for p : PlaceId do
    if places[p].full & places[p].timer > 0 then
      places[p].timer := places[p].timer - 1;
    endif;
  endfor;

  -- Drop fields that later stages do not read
  if next2.valid then
    undefine next2.writes;
    undefine next2.writeWay;
    undefine next2.newWord;
    undefine next2.replacement;
    if next2.source != Ring & next2.source != Place then
      undefine next2.matched;
    endif;
  endif;
  if next3.valid then
    if next3.source != Snoop | !answered[stage2.snoop] then
      undefine next3.response;
    endif;
    undefine next3.matched;
    undefine next3.snoop;
    undefine next3.ring;
    undefine next3.place;
    undefine next3.entry;
    undefine next3.second;
    undefine next3.ringKind;
    undefine next3.snoopKind;
    undefine next3.replay;
    if next3.source != Fill then
      undefine next3.fill;
    endif;
    if !next3.writes then
      undefine next3.words;
      undefine next3.writeWay;
      undefine next3.newWord;
      undefine next3.tagError;
    endif;
  endif;

  stage3 := next3;
  stage2 := next2;
  stage1 := next1;

  -- Once the link has delivered every message, a snoop must be answered, a
  -- ring request served, an entry ended or a fill written within a bounded
  -- time, which rules out retry and hold loops.
  if Delivered() & !Quiet() & !progress
     & forall e : EntryId do
         !entries[e].valid | (entries[e].kind = Miss & entries[e].update != Empty)
       endforall then
    assert drain < DrainLimit "pipeline does not drain";
    drain := drain + 1;
  else
    drain := 0;
  endif;

  progress := false;

  -- Checks on a snoop that registers its match at this edge
  if stage2.valid & stage2.source = Snoop & !stage2.tagError then
    if FillMatch(stage2.address) & !EntryMatch(stage2.address, Miss) then
      assert stage2.response = Hold
        "snoop answered while its line waits in the fill queue";
    endif;
    if EntryMatch(stage2.address, Miss) then
      assert stage2.response = RspCnflt | stage2.response = Hold
        "snoop misses an older ring miss";
    endif;
    if EntryMatch(stage2.address, Writeback) then
      assert stage2.response = RspIWb | stage2.response = Hold
        "snoop misses a modified victim's writeback";
    endif;
    if stage2.response = RspCnflt then
      assert exists e : EntryId do
               entries[e].valid & entries[e].kind = Miss
               & entries[e].address = stage2.address & entries[e].conflict
             endexists
        "RspCnflt without an entry that will send AckCnflt";
    endif;
  endif;
end;

-- ============================================================================
-- Clock edges, each with at most one event from the link or the ring
-- ============================================================================

function Running() : boolean;
begin
  return !(Delivered() & Quiet());
end;

function ErrorAllowed() : boolean;
begin
  return errorsLeft > 0 & ErrorPossible();
end;

ruleset tagError : boolean do
  rule "clock"
    Running() & (tagError -> ErrorAllowed())
  ==>
    Clock(NoEvent, 0, 0, Rd, InvOwn, I, tagError);
  endrule;

  ruleset address : Address; kind : SnoopKind do
    rule "snoop arrives"
      !Delivered() & snoopArrived < SnoopBudget & (tagError -> ErrorAllowed())
    ==>
      Clock(SnoopArrives, 0, address, Rd, kind, I, tagError);
    endrule;
  endruleset;

  ruleset address : Address; kind : RingKind do
    rule "ring request arrives"
      !Delivered() & ringArrived + snoopArrived < MessageBudget
      & (tagError -> ErrorAllowed())
    ==>
      Clock(RingArrives, 0, address, kind, InvOwn, I, tagError);
    endrule;
  endruleset;

  ruleset entry : EntryId; grant : TagState do
    rule "data and completion arrive"
      entries[entry].valid & entries[entry].kind = Miss & !entries[entry].filled
      & FreeFillSlot()
      & (entries[entry].request = RdOwn -> grant = M)
      & (entries[entry].request = Rd -> (grant = E | grant = S))
      & (tagError -> ErrorAllowed())
    ==>
      Clock(DataArrives, entry, 0, Rd, InvOwn, grant, tagError);
    endrule;
  endruleset;

  ruleset entry : EntryId do
    rule "home sends Cmp"
      entries[entry].valid
      & (entries[entry].kind = Writeback
         | (entries[entry].filled & entries[entry].update = Empty))
      & (tagError -> ErrorAllowed())
    ==>
      Clock(HomeCmp, entry, 0, Rd, InvOwn, I, tagError);
    endrule;

    rule "home sends Cmp_Fwd"
      entries[entry].valid & entries[entry].kind = Miss
      & entries[entry].filled & entries[entry].update = Empty
      & !FillMatch(entries[entry].address)
      & (tagError -> ErrorAllowed())
    ==>
      Clock(HomeCmpFwd, entry, 0, Rd, InvOwn, I, tagError);
    endrule;
  endruleset;
endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

procedure Reset();
begin
  undefine tags;
  for s : SetIndex do
    for w : Way do
      tags[s][w].state := I;
    endfor;
  endfor;
  ClearLookup(stage1);
  ClearLookup(stage2);
  ClearLookup(stage3);
  for e : EntryId do
    undefine entries[e];
    entries[e].valid := false;
  endfor;
  undefine fills;
  for f : FillId do
    fills[f].status := Empty;
  endfor;
  undefine ringRequests;
  undefine ringDone;
  ringHead := 0;
  ringArrived := 0;
  headReplay := false;
  headNoEntry := false;
  undefine places;
  for p : PlaceId do
    places[p].full := false;
  endfor;
  undefine snoopRequests;
  undefine answered;
  snoopStart := 0;
  snoopArrived := 0;
  undefine holds;
  for k : HoldId do
    holds[k].full := false;
  endfor;
  replayPending := false;
  undefine saved;
  errorsLeft := ErrorBudget;
  drain := 0;
  progress := false;
  idle := false;
end;

-- Set 0 starts with line 1 in any state, sets 1 and 2 with their line in I
-- or M, so that short runs reach victims, hits and snoop writebacks.
ruleset first : TagState; second : TagState; third : TagState do
  startstate "preloaded tags"
    assume (second = I | second = M) & (third = I | third = M);
    Reset();
    if first != I then
      tags[0][0].address := 1;
      tags[0][0].state := first;
    endif;
    if second != I then
      tags[1][0].address := 2;
      tags[1][0].state := second;
    endif;
    if third != I then
      tags[2][0].address := 3;
      tags[2][0].state := third;
    endif;
  endstartstate;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one line per address in the tags"
  forall s : SetIndex do
    forall w : Way do
      forall v : Way do
        (w != v & tags[s][w].state != I & tags[s][v].state != I)
        -> tags[s][w].address != tags[s][v].address
      endforall
    endforall
  endforall;

invariant "no way locked twice"
  forall e : EntryId do
    forall f : EntryId do
      (e != f & entries[e].valid & entries[f].valid
       & entries[e].kind = Miss & entries[f].kind = Miss)
      -> !(SetOf(entries[e].address) = SetOf(entries[f].address)
           & entries[e].way = entries[f].way)
    endforall
  endforall;

invariant "a modified line has a single place"
  forall s : SetIndex do
    forall w : Way do
      (tags[s][w].state = M
       & !(stage3.valid & stage3.writes & SetOf(stage3.address) = s
           & stage3.writeWay = w))
      -> !EntryMatch(tags[s][w].address, Writeback)
    endforall
  endforall;

invariant "a retry place's lookup has no other ring lookup beside it in A1 and A2"
  !(IsRingLookup(stage1) & IsRingLookup(stage2)
    & (stage1.source = Place | stage2.source = Place));

invariant "every snoop is answered once or kept in exactly one place"
  forall j : SnoopId do
    j < snoopArrived
    -> (answered[j] -> SnoopCopies(j) = 0) & (!answered[j] -> SnoopCopies(j) = 1)
  endforall;

invariant "every ring request is served once or kept in exactly one place"
  forall j : RingId do
    j < ringArrived
    -> (ringDone[j] -> RingCopies(j) = 0) & (!ringDone[j] -> RingCopies(j) = 1)
  endforall;

invariant "snoops in flight and held have different sets"
  forall k : HoldId do
    forall l : HoldId do
      (k != l & holds[k].full & holds[l].full)
      -> SetOf(snoopRequests[holds[k].snoop].address)
         != SetOf(snoopRequests[holds[l].snoop].address)
    endforall
    & ((holds[k].full & stage1.valid & stage1.source = Snoop)
       -> SetOf(snoopRequests[holds[k].snoop].address) != SetOf(stage1.address))
    & ((holds[k].full & stage2.valid & stage2.source = Snoop)
       -> SetOf(snoopRequests[holds[k].snoop].address) != SetOf(stage2.address))
  endforall
  & ((stage1.valid & stage1.source = Snoop & stage2.valid & stage2.source = Snoop)
     -> SetOf(stage1.address) != SetOf(stage2.address));

-- Once every request of a run has finished, the model only toggles this
-- bit, so that deadlock detection flags any other state without progress.
rule "run finished"
  Delivered() & Quiet()
==>
  idle := !idle;
endrule;
