-- ============================================================================
-- pipeline.m  Cycle model of the lookup pipeline and tracker
-- ============================================================================

const
  SetCount     : 2;
  WayCount     : 1;
  AddressCount : 3;
  EntryCount   : 2;
  FillDepth    : 1;
  RingBudget   : 2;
  SnoopBudget  : 2;
  DrainLimit   : 64;

type
  SetIndex : 0..SetCount-1;
  Way      : 0..WayCount-1;
  Address  : 0..AddressCount-1;
  EntryId  : 0..EntryCount-1;
  FillId   : 0..FillDepth-1;
  TagState : enum { I, S, E, M };

  TagWord : record
    address : Address;
    state   : TagState;
  end;

  SetWords : array [Way] of TagWord;

  Source   : enum { Snoop, Fill, Update, Ring };
  RingKind : enum { Rd, RdOwn };
  Response : enum { Hold, RspCnflt, RspIWb, RspFwdI, RspI };
  Status   : enum { Empty, Ready, Issued };

  Lookup : record
    valid    : boolean;
    source   : Source;
    address  : Address;
    kind     : RingKind;
    fill     : FillId;
    entry    : EntryId;
    replay   : boolean;
    words    : SetWords;
    tagError : boolean;
    response : Response;
    writes   : boolean;
    writeWay : Way;
    newWord  : TagWord;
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

  Head : record
    status  : Status;
    address : Address;
    kind    : RingKind;
    replay  : boolean;
  end;

  -- At most one external event per cycle
  Event : enum { NoEvent, SnoopArrives, RingArrives, DataArrives, HomeCmp, HomeCmpFwd };

var
  tags      : array [SetIndex] of SetWords;
  stage1    : Lookup;
  stage2    : Lookup;
  stage3    : Lookup;
  entries   : array [EntryId] of Entry;
  fills     : array [FillId] of FillSlot;
  snoop     : Head;
  ring      : Head;
  holdFirst : boolean;
  ringLeft  : 0..RingBudget;
  snoopLeft : 0..SnoopBudget;
  drain     : 0..DrainLimit;
  idle      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

-- The last address is alone in set 1; the others share set 0.
function SetOf(address : Address) : SetIndex;
begin
  if address = AddressCount - 1 then
    return 1;
  endif;
  return 0;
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

function BusySet(s : SetIndex) : boolean;
begin
  return (stage1.valid & SetOf(stage1.address) = s)
       | (stage2.valid & SetOf(stage2.address) = s)
       | (stage3.valid & SetOf(stage3.address) = s);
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
    if !entries[e].valid then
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
    if !done & !entries[e].valid then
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
end;

procedure ClearLookup(var lookup : Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure ClearHead(var head : Head);
begin
  undefine head;
  head.status := Empty;
end;

function Quiet() : boolean;
begin
  return snoop.status = Empty & ring.status = Empty
         & !stage1.valid & !stage2.valid & !stage3.valid
         & (forall f : FillId do fills[f].status = Empty endforall)
         & (forall e : EntryId do !entries[e].valid endforall);
end;

-- A ring lookup proceeds at A2 only if its miss can allocate.
function RingProceeds(lookup : Lookup) : boolean;
var s : SetIndex;
var way : Way;
begin
  if EntryMatch(lookup.address, Miss) | EntryMatch(lookup.address, Writeback)
     | FillMatch(lookup.address) then
    return false;
  endif;
  s := SetOf(lookup.address);
  if IsHit(lookup.words, lookup.address) then
    way := HitWay(lookup.words, lookup.address);
    if lookup.kind = Rd | lookup.words[way].state != S then
      return true;
    endif;
    return FreeEntries() > 0;
  endif;
  if !exists w : Way do !Locked(s, w) endexists then
    return false;
  endif;
  if FreeEntries() = 0 then
    return false;
  endif;
  -- Two entries if every unlocked way holds a modified line
  if FreeEntries() < 2
     & forall w : Way do Locked(s, w) | lookup.words[w].state = M endforall then
    return false;
  endif;
  return true;
end;

-- ============================================================================
-- A2 to A3: decision, allocation, tag word
-- ============================================================================

-- A ring miss chooses its victim among the unlocked ways. A free choice
-- stands in for SRRIP.
function Decide(lookup : Lookup; victimChoice : Way) : Lookup;
var next : Lookup;
var s : SetIndex;
var way : Way;
var victim : Way;
var found : boolean;
begin
  next := lookup;
  next.writes := false;
  s := SetOf(lookup.address);

  -- The rewrite of the corrected words is one write of way 0 here, which
  -- occupies the write slot as the full rewrite does.
  if lookup.tagError then
    next.writes := true;
    next.writeWay := 0;
    next.newWord := lookup.words[0];
    return next;
  endif;

  switch lookup.source
  case Fill:
    return next;

  case Snoop, Update:
    if lookup.source = Snoop & lookup.response = Hold then
      return next;
    endif;
    if IsHit(lookup.words, lookup.address) then
      way := HitWay(lookup.words, lookup.address);
      next.writes := true;
      next.writeWay := way;
      undefine next.newWord;
      next.newWord.state := I;
    endif;

  case Ring:
    if IsHit(lookup.words, lookup.address) then
      way := HitWay(lookup.words, lookup.address);
      if lookup.kind = Rd | lookup.words[way].state = M then
        return next;
      endif;
      if lookup.words[way].state = E then
        next.writes := true;
        next.writeWay := way;
        next.newWord := lookup.words[way];
        next.newWord.state := M;
        return next;
      endif;
      -- Upgrade of S locks its own way, which the fill rewrites
      Allocate(Miss, lookup.address, way, lookup.kind);
      return next;
    endif;

    found := false;
    if !Locked(s, victimChoice)
       & (lookup.words[victimChoice].state != M | FreeEntries() >= 2) then
      victim := victimChoice;
      found := true;
    endif;
    for w : Way do
      if !found & !Locked(s, w) & (lookup.words[w].state != M | FreeEntries() >= 2) then
        victim := w;
        found := true;
      endif;
    endfor;
    assert found "miss proceeded without a victim";
    Allocate(Miss, lookup.address, victim, lookup.kind);
    if lookup.words[victim].state = M then
      Allocate(Writeback, lookup.words[victim].address, victim, lookup.kind);
    endif;
    if lookup.words[victim].state != I then
      next.writes := true;
      next.writeWay := victim;
      undefine next.newWord;
      next.newWord.state := I;
    endif;
  endswitch;
  return next;
end;

-- ============================================================================
-- A1 to A2: the snoop's response from the tracker and the tags
-- ============================================================================

function SnoopResponse(lookup : Lookup) : Response;
var way : Way;
begin
  if FillMatch(lookup.address) then
    return Hold;
  endif;
  -- The entry has answered its Cmp_Fwd message and waits for its state
  -- update, so the snoop is answered after the update, like after a fill.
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
      return RspFwdI;
    endif;
  endif;
  return RspI;
end;

-- True when a snoop that registers its match at this edge hits the entry.
function SnoopMatchesNow(e : EntryId; next2 : Lookup) : boolean;
begin
  return next2.valid & next2.source = Snoop & !next2.tagError
         & next2.response = RspCnflt & next2.address = entries[e].address;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset event : Event; entry : EntryId; address : Address; kind : RingKind;
        grant : TagState;
        victimChoice : Way; tagError : boolean do
rule "clock"
  !(ringLeft = 0 & snoopLeft = 0 & Quiet())
  -- Unused parameters take their first value, so that no two rules are alike
  & (event != DataArrives -> grant = I)
  & (event != RingArrives -> kind = Rd)
  & (event != SnoopArrives & event != RingArrives -> address = 0)
  & (event != DataArrives & event != HomeCmp & event != HomeCmpFwd -> entry = 0)
  & (event = SnoopArrives -> (snoop.status = Empty & snoopLeft > 0))
  & (event = RingArrives -> (ring.status = Empty & ringLeft > 0))
  & (event = DataArrives -> (entries[entry].valid & entries[entry].kind = Miss
                             & !entries[entry].filled & FreeFillSlot()
                             & (entries[entry].request = RdOwn -> grant = M)
                             & (entries[entry].request = Rd -> (grant = E | grant = S))))
  & (event = HomeCmp -> (entries[entry].valid
                         & (entries[entry].kind = Writeback
                            | (entries[entry].filled & entries[entry].update = Empty))))
  & (event = HomeCmpFwd -> (entries[entry].valid & entries[entry].kind = Miss
                            & entries[entry].filled & entries[entry].update = Empty
                            & !exists f : FillId do
                                fills[f].status != Empty
                                & fills[f].address = entries[entry].address
                              endexists))
  & (!(stage2.valid & stage2.source = Ring & !stage2.tagError
        & SetOf(stage2.address) = 0) -> victimChoice = 0)
==>
var next1 : Lookup;
var next2 : Lookup;
var next3 : Lookup;
var s : SetIndex;
var done : boolean;
var writeSlot : boolean;
var replaying : boolean;
var conflict : boolean;
var lateConflict : boolean;
begin
  ClearLookup(next1);

  -- The entry's release below sees its flags as registered before this edge
  if entries[entry].valid & entries[entry].kind = Miss then
    conflict := entries[entry].conflict;
    lateConflict := entries[entry].lateConflict;
  endif;

  -- Tag write slot
  writeSlot := stage3.valid & stage3.writes;
  if writeSlot then
    s := SetOf(stage3.address);
    if !stage3.tagError then
      assert tags[s][stage3.writeWay] = stage3.words[stage3.writeWay]
             "tag word changed between the read and the write";
    endif;
    tags[s][stage3.writeWay] := stage3.newWord;
  endif;

  -- A3
  if stage2.valid then
    next3 := Decide(stage2, victimChoice);
  else
    ClearLookup(next3);
  endif;

  -- A2: syndrome and match; the source's head leaves only if it proceeds
  if stage1.valid then
    next2 := stage1;
    switch stage1.source
    case Snoop:
      if stage1.tagError then
        snoop.status := Ready;
        snoop.replay := true;
      else
        next2.response := SnoopResponse(stage1);
        if next2.response = Hold then
          snoop.status := Ready;
          holdFirst := true;
        else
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
          ClearHead(snoop);
        endif;
      endif;
    case Ring:
      if stage1.tagError then
        ring.status := Ready;
        ring.replay := true;
      elsif RingProceeds(stage1) then
        ClearHead(ring);
      else
        ring.status := Ready;
        ring.replay := false;
        undefine next2;
        next2.valid := false;
      endif;
    case Update:
      if stage1.tagError then
        entries[stage1.entry].update := Ready;
        entries[stage1.entry].replay := true;
      else
        ClearEntry(stage1.entry);
      endif;
    case Fill:
    endswitch;
  else
    ClearLookup(next2);
  endif;

  -- A fill leaves its slot after A3
  if stage3.valid & stage3.source = Fill then
    undefine fills[stage3.fill];
    fills[stage3.fill].status := Empty;
  endif;

  -- A0: arbiter, in priority order; nothing starts in the write slot, and
  -- only the replay starts while one is pending.
  replaying := (snoop.status = Ready & snoop.replay)
               | (ring.status = Ready & ring.replay)
               | exists e : EntryId do
                   entries[e].valid & entries[e].kind = Miss
                   & entries[e].update = Ready & entries[e].replay
                 endexists;
  if !writeSlot then
    done := false;
    if snoop.status = Ready & !holdFirst & !BusySet(SetOf(snoop.address))
       & (!replaying | snoop.replay) then
      next1.source := Snoop;
      next1.address := snoop.address;
      next1.replay := snoop.replay;
      snoop.status := Issued;
      snoop.replay := false;
      done := true;
    endif;
    for f : FillId do
      if !done & !replaying & fills[f].status = Ready
         & !BusySet(SetOf(fills[f].address)) then
        next1.source := Fill;
        next1.address := fills[f].address;
        next1.fill := f;
        next1.replay := false;
        fills[f].status := Issued;
        done := true;
      endif;
    endfor;
    for e : EntryId do
      if !done & entries[e].valid & entries[e].kind = Miss
         & entries[e].update = Ready & (!replaying | entries[e].replay)
         & !BusySet(SetOf(entries[e].address)) then
        next1.source := Update;
        next1.address := entries[e].address;
        next1.entry := e;
        next1.replay := entries[e].replay;
        entries[e].update := Issued;
        entries[e].replay := false;
        holdFirst := false;
        done := true;
      endif;
    endfor;
    if !done & ring.status = Ready & (!replaying | ring.replay)
       & !BusySet(SetOf(ring.address)) then
      next1.source := Ring;
      next1.address := ring.address;
      next1.kind := ring.kind;
      next1.replay := ring.replay;
      ring.status := Issued;
      ring.replay := false;
      done := true;
    endif;

    -- A1: a fill writes its tag word in place of a read
    if done then
      next1.valid := true;
      next1.writes := false;
      s := SetOf(next1.address);
      if next1.source = Fill then
        assert tags[s][fills[next1.fill].way].state = I
               | tags[s][fills[next1.fill].way].address = next1.address
               "fill overwrites a valid line of another address";
        tags[s][fills[next1.fill].way].address := next1.address;
        tags[s][fills[next1.fill].way].state := fills[next1.fill].state;
        holdFirst := false;
        next1.tagError := false;
      else
        next1.words := tags[s];
        next1.tagError := tagError & !next1.replay;
      endif;
    endif;
  endif;

  -- External events
  switch event
  case SnoopArrives:
    snoopLeft := snoopLeft - 1;
    snoop.status := Ready;
    snoop.address := address;
    snoop.replay := false;
  case RingArrives:
    ringLeft := ringLeft - 1;
    ring.status := Ready;
    ring.address := address;
    ring.kind := kind;
    ring.replay := false;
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

  -- Drop fields that later stages do not read
  if next3.valid & !next3.writes then
    undefine next3.words;
    undefine next3.writeWay;
    undefine next3.newWord;
  endif;
  if next3.valid then
    undefine next3.response;
  endif;

  stage3 := next3;
  stage2 := next2;
  stage1 := next1;

  -- Once the link has delivered every message, the pipeline must empty
  -- within a bounded time, which rules out retry loops.
  if ringLeft = 0 & snoopLeft = 0 & !Quiet()
     & forall e : EntryId do
         !entries[e].valid | (entries[e].kind = Miss & entries[e].update != Empty)
       endforall then
    assert drain < DrainLimit "pipeline does not drain";
    drain := drain + 1;
  else
    drain := 0;
  endif;

  -- Checks on a snoop that registers its response at this edge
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
endrule;
endruleset;

-- ============================================================================
-- Start state and properties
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
    ClearEntry(e);
  endfor;
  undefine fills;
  for f : FillId do
    fills[f].status := Empty;
  endfor;
  ClearHead(snoop);
  ClearHead(ring);
  holdFirst := false;
  ringLeft := RingBudget;
  snoopLeft := SnoopBudget;
  drain := 0;
  idle := false;
end;

-- Way 0 of each set starts with a line in any state, so that short runs
-- reach victims and hits.
ruleset first : TagState; second : TagState do
  startstate "preloaded tags"
    Reset();
    if first != I then
      tags[0][0].address := 1;
      tags[0][0].state := first;
    endif;
    if second != I then
      tags[1][0].address := AddressCount - 1;
      tags[1][0].state := second;
    endif;
  endstartstate;
endruleset;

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

-- Once every request of a run has finished, the model only toggles this
-- bit, so that deadlock detection flags any other state without progress.
rule "run finished"
  ringLeft = 0 & snoopLeft = 0 & Quiet()
==>
  idle := !idle;
endrule;
