-- ============================================================================
-- protocol.m  Message model of two slices and one home
-- ============================================================================

const
  AgentCount : 2;
  ValueCount : 3;
  HomDepth   : 4;

type
  Agent     : scalarset(AgentCount);
  Value     : 0..ValueCount-1;
  LineState : enum { I, S, E, F, M };

  Opcode : enum {
    SnpData, SnpInvOwn, SnpInvItoE,
    RdData, RdInvOwn, InvItoE, WbMtoI,
    RspI, RspS, RspFwdS, RspFwdI, RspCnflt, RspIWb, AckCnflt,
    Cmp, CmpFwdCode, CmpFwdInvOwn, CmpFwdInvItoE,
    DataC_E, DataC_F, DataC_M, DataC_S, WbIData
  };

  Message : record
    opcode    : Opcode;
    requester : Agent;
    value     : Value;
    forceAck  : boolean;
    withCmp   : boolean;
  end;

  CoreRequest : enum { Idle, Rd, RdOwn, Wb };

  MissEntry : record
    valid        : boolean;
    request      : Opcode;
    snoopSent    : boolean;
    requestSent  : boolean;
    hasData      : boolean;
    hasCmp       : boolean;
    grant        : LineState;
    value        : Value;
    forceAck     : boolean;
    conflict     : boolean;
    filled       : boolean;
    lateConflict : boolean;
  end;

  WritebackEntry : record
    valid    : boolean;
    value    : Value;
    dataSent : boolean;
  end;

  FillSlot : record
    valid : boolean;
    state : LineState;
    value : Value;
  end;

  Slice : record
    state     : LineState;
    value     : Value;
    locked    : boolean;
    core      : CoreRequest;
    waiting   : boolean;
    miss      : MissEntry;
    writeback : WritebackEntry;
    fill      : FillSlot;
  end;

  -- Responses that name one requester. A Cmp_Fwd message sent for the
  -- requester adds one expected answer to the peer's snoop response.
  Responses : record
    count     : 0..2;
    expected  : 1..2;
    forwarded : boolean;
    shared    : boolean;
    conflict  : boolean;
    writeback : boolean;
  end;

  HomePhase : enum { Collect, WaitAck, WaitConflictor };

  Home : record
    memory         : Value;
    queue          : array [0..AgentCount-1] of Agent;
    count          : 0..AgentCount;
    request        : array [Agent] of Opcode;
    phase          : HomePhase;
    responses      : array [Agent] of Responses;
    writebackOpen  : array [Agent] of boolean;
    writebackEarly : array [Agent] of boolean;
    lateAck        : Agent;
  end;

  HomChannel : record
    items : array [0..HomDepth-1] of Message;
    count : 0..HomDepth;
  end;

var
  slices              : array [Agent] of Slice;
  home                : Home;
  hom                 : array [Agent] of HomChannel;
  snoopChannel        : array [Agent] of Message;
  completion          : array [Agent] of Message;
  writebackCompletion : array [Agent] of boolean;
  homeData            : array [Agent] of Message;
  peerData            : array [Agent] of Message;
  writebackData       : array [Agent] of Message;
  latest              : Value;

-- ============================================================================
-- Helpers
-- ============================================================================

function Peer(a : Agent) : Agent;
begin
  for b : Agent do
    if b != a then
      return b;
    endif;
  endfor;
  error "no peer";
end;

function NextValue(v : Value) : Value;
begin
  if v = ValueCount - 1 then
    return 0;
  endif;
  return v + 1;
end;

function IsEmpty(m : Message) : boolean;
begin
  return isundefined(m.opcode);
end;

procedure Deliver(var slot : Message; m : Message);
begin
  if !isundefined(slot.opcode) then
    error "second message in a channel slot";
  endif;
  slot := m;
end;

procedure SendHom(a : Agent; m : Message);
begin
  if hom[a].count = HomDepth then
    error "HOM channel overflow";
  endif;
  hom[a].items[hom[a].count] := m;
  hom[a].count := hom[a].count + 1;
end;

procedure SendResponse(a : Agent; opcode : Opcode; requester : Agent);
var m : Message;
begin
  undefine m;
  m.opcode := opcode;
  m.requester := requester;
  SendHom(a, m);
end;

procedure ForwardData(requester : Agent; opcode : Opcode; value : Value);
var m : Message;
begin
  undefine m;
  m.opcode := opcode;
  m.value := value;
  m.withCmp := false;
  Deliver(peerData[requester], m);
end;

function EffectiveState(a : Agent) : LineState;
begin
  if slices[a].fill.valid then
    return slices[a].fill.state;
  endif;
  return slices[a].state;
end;

function EffectiveValue(a : Agent) : Value;
begin
  if slices[a].fill.valid then
    return slices[a].fill.value;
  endif;
  return slices[a].value;
end;

procedure SetLine(a : Agent; state : LineState);
begin
  slices[a].state := state;
  if state = I then
    undefine slices[a].value;
  endif;
end;

procedure ClearMiss(a : Agent);
begin
  undefine slices[a].miss;
  slices[a].miss.valid := false;
end;

-- A modified line leaves the slice only as forwarded data or a writeback.
procedure OpenWriteback(a : Agent; value : Value);
var m : Message;
begin
  if !slices[a].writeback.valid then
    slices[a].writeback.valid := true;
    slices[a].writeback.value := value;
    slices[a].writeback.dataSent := false;
    undefine m;
    m.opcode := WbMtoI;
    SendHom(a, m);
  endif;
end;

-- Answer a snoop (or a Cmp_Fwd message) from the given state and line.
-- Sends forwarded data and the response, and returns the state after.
function AnswerSnoop(a : Agent; snoop : Opcode; requester : Agent;
                     state : LineState; value : Value) : LineState;
begin
  switch snoop
  case SnpData:
    switch state
    case M:
      ForwardData(requester, DataC_M, value);
      SendResponse(a, RspFwdI, requester);
      return I;
    case F:
      ForwardData(requester, DataC_F, value);
      SendResponse(a, RspFwdS, requester);
      return S;
    case E, S:
      SendResponse(a, RspS, requester);
      return S;
    else
      SendResponse(a, RspI, requester);
      return I;
    endswitch;
  case SnpInvOwn:
    switch state
    case M:
      ForwardData(requester, DataC_M, value);
      SendResponse(a, RspFwdI, requester);
    case F:
      ForwardData(requester, DataC_E, value);
      SendResponse(a, RspFwdI, requester);
    else
      SendResponse(a, RspI, requester);
    endswitch;
    return I;
  else
    if state = M then
      OpenWriteback(a, value);
      SendResponse(a, RspIWb, requester);
    else
      SendResponse(a, RspI, requester);
    endif;
    return I;
  endswitch;
end;

function SnoopFor(request : Opcode) : Opcode;
begin
  switch request
  case RdData:   return SnpData;
  case RdInvOwn: return SnpInvOwn;
  else           return SnpInvItoE;
  endswitch;
end;

function ForwardFor(request : Opcode) : Opcode;
begin
  switch request
  case RdData:   return CmpFwdCode;
  case RdInvOwn: return CmpFwdInvOwn;
  else           return CmpFwdInvItoE;
  endswitch;
end;

function SnoopOfForward(forward : Opcode) : Opcode;
begin
  switch forward
  case CmpFwdCode:   return SnpData;
  case CmpFwdInvOwn: return SnpInvOwn;
  else               return SnpInvItoE;
  endswitch;
end;

-- ============================================================================
-- Home helpers
-- ============================================================================

procedure ClearResponses(r : Agent);
begin
  home.responses[r].count := 0;
  home.responses[r].expected := 1;
  home.responses[r].forwarded := false;
  home.responses[r].shared := false;
  home.responses[r].conflict := false;
  home.responses[r].writeback := false;
end;

procedure HomeDequeue();
begin
  home.count := home.count - 1;
  for i : 0..AgentCount-2 do
    if i < home.count then
      home.queue[i] := home.queue[i+1];
    endif;
  endfor;
  undefine home.queue[home.count];
  if home.count = 0 then
    undefine home.phase;
  else
    home.phase := Collect;
  endif;
end;

-- A late AckCnflt is answered once the request that it conflicted with is
-- the active one.
procedure HomeLateForward();
var m : Message;
var q : Agent;
begin
  if !isundefined(home.lateAck) & home.count > 0 then
    q := home.queue[0];
    if q != home.lateAck & home.phase = Collect then
      undefine m;
      m.opcode := ForwardFor(home.request[q]);
      m.requester := q;
      Deliver(completion[home.lateAck], m);
      home.responses[q].expected := 2;
      undefine home.lateAck;
    endif;
  endif;
end;

procedure HomeRetire(r : Agent);
begin
  undefine home.request[r];
  ClearResponses(r);
  HomeDequeue();
  HomeLateForward();
end;

-- Send the head the Cmp_Fwd message for the second request in the queue.
-- The head's answer is then the response for that request.
procedure HomeForward();
var m : Message;
var r : Agent;
var q : Agent;
begin
  r := home.queue[0];
  q := home.queue[1];
  undefine m;
  m.opcode := ForwardFor(home.request[q]);
  m.requester := q;
  Deliver(completion[r], m);
  home.responses[q].expected := 2;
  HomeRetire(r);
end;

-- ============================================================================
-- Cores and lookups
-- ============================================================================

ruleset a : Agent do

  rule "core issues RD"
    slices[a].core = Idle
  ==>
    slices[a].core := Rd;
  endrule;

  rule "core issues RD_OWN"
    slices[a].core = Idle
  ==>
    slices[a].core := RdOwn;
  endrule;

  rule "core issues WB"
    slices[a].core = Idle
  ==>
    slices[a].core := Wb;
  endrule;

  -- Retry while an entry or a fill holds the line.
  rule "lookup of core request"
    slices[a].core != Idle & !slices[a].waiting
    & !slices[a].miss.valid & !slices[a].writeback.valid & !slices[a].fill.valid
  ==>
  var request : Opcode;
  var allocate : boolean;
  begin
    allocate := false;
    switch slices[a].core
    case Rd:
      if slices[a].state = I then
        allocate := true;
        request := RdData;
      else
        assert slices[a].value = latest "read hit returns a stale value";
        slices[a].core := Idle;
      endif;
    case RdOwn:
      if slices[a].state = M | slices[a].state = E then
        assert slices[a].value = latest "RD_OWN hit returns a stale value";
        slices[a].state := M;
        slices[a].core := Idle;
      else
        allocate := true;
        request := RdInvOwn;
      endif;
    case Wb:
      if slices[a].state = M | slices[a].state = E then
        latest := NextValue(latest);
        slices[a].state := M;
        slices[a].value := latest;
        slices[a].core := Idle;
      else
        allocate := true;
        request := InvItoE;
      endif;
    endswitch;
    if allocate then
      if slices[a].state != I then
        slices[a].locked := true;
      endif;
      slices[a].waiting := true;
      undefine slices[a].miss;
      slices[a].miss.valid := true;
      slices[a].miss.request := request;
      slices[a].miss.snoopSent := false;
      slices[a].miss.requestSent := false;
      slices[a].miss.hasData := false;
      slices[a].miss.hasCmp := false;
      slices[a].miss.forceAck := false;
      slices[a].miss.conflict := false;
      slices[a].miss.filled := false;
      slices[a].miss.lateConflict := false;
    endif;
  endrule;

  -- A miss to another line of the set picks this line as its victim. The
  -- way stays locked while the line's own entry is valid, also after its
  -- fill, because the entry may still forward the line.
  rule "evict clean line"
    slices[a].state != I & slices[a].state != M
    & !slices[a].locked & !slices[a].fill.valid & !slices[a].miss.valid
  ==>
    SetLine(a, I);
  endrule;

  rule "evict modified line"
    slices[a].state = M & !slices[a].locked & !slices[a].fill.valid
    & !slices[a].miss.valid
  ==>
  begin
    assert !slices[a].writeback.valid "second writeback of one line";
    OpenWriteback(a, slices[a].value);
    SetLine(a, I);
  endrule;

-- ============================================================================
-- Tracker entries
-- ============================================================================

  rule "entry sends snoop"
    slices[a].miss.valid & !slices[a].miss.snoopSent
  ==>
  var m : Message;
  begin
    undefine m;
    m.opcode := SnoopFor(slices[a].miss.request);
    m.requester := a;
    Deliver(snoopChannel[Peer(a)], m);
    slices[a].miss.snoopSent := true;
  endrule;

  rule "entry sends request"
    slices[a].miss.valid & slices[a].miss.snoopSent & !slices[a].miss.requestSent
  ==>
  var m : Message;
  begin
    undefine m;
    m.opcode := slices[a].miss.request;
    m.requester := a;
    SendHom(a, m);
    slices[a].miss.requestSent := true;
  endrule;

  -- Data and completion are in: answer the core and queue the fill.
  rule "entry completes"
    slices[a].miss.valid & !slices[a].miss.filled & slices[a].miss.hasCmp
    & (slices[a].miss.hasData | slices[a].miss.request = InvItoE)
  ==>
  var state : LineState;
  var m : Message;
  begin
    switch slices[a].miss.request
    case RdData:
      assert slices[a].miss.value = latest "read miss returns a stale value";
      state := slices[a].miss.grant;
    case RdInvOwn:
      assert slices[a].miss.value = latest "RD_OWN miss returns a stale value";
      state := M;
    else
      latest := NextValue(latest);
      slices[a].miss.value := latest;
      state := M;
    endswitch;
    slices[a].miss.grant := state;
    slices[a].core := Idle;
    slices[a].waiting := false;
    slices[a].fill.valid := true;
    slices[a].fill.state := state;
    slices[a].fill.value := slices[a].miss.value;
    if slices[a].miss.conflict | slices[a].miss.forceAck then
      slices[a].miss.filled := true;
      undefine m;
      m.opcode := AckCnflt;
      SendHom(a, m);
    else
      ClearMiss(a);
    endif;
  endrule;

  rule "fill writes line"
    slices[a].fill.valid
  ==>
  begin
    slices[a].state := slices[a].fill.state;
    slices[a].value := slices[a].fill.value;
    slices[a].locked := false;
    undefine slices[a].fill;
    slices[a].fill.valid := false;
  endrule;

  rule "writeback sends WbIData"
    slices[a].writeback.valid & !slices[a].writeback.dataSent
  ==>
  var m : Message;
  begin
    undefine m;
    m.opcode := WbIData;
    m.value := slices[a].writeback.value;
    Deliver(writebackData[a], m);
    slices[a].writeback.dataSent := true;
  endrule;

-- ============================================================================
-- Messages received by a slice
-- ============================================================================

  -- A snoop that matches the fill queue waits for the fill.
  rule "slice receives snoop"
    !IsEmpty(snoopChannel[a]) & !slices[a].fill.valid
  ==>
  var m : Message;
  begin
    m := snoopChannel[a];
    undefine snoopChannel[a];
    -- The copy is dropped, not downgraded: the home may grant E to the
    -- snooper before this entry's own request is served.
    if slices[a].miss.valid then
      SendResponse(a, RspCnflt, m.requester);
      slices[a].miss.conflict := true;
      if slices[a].miss.filled then
        slices[a].miss.lateConflict := true;
      endif;
      SetLine(a, I);
    elsif slices[a].writeback.valid then
      SendResponse(a, RspIWb, m.requester);
    else
      SetLine(a, AnswerSnoop(a, m.opcode, m.requester,
                             slices[a].state, slices[a].value));
    endif;
  endrule;

  rule "slice receives Cmp"
    !IsEmpty(completion[a]) & completion[a].opcode = Cmp
  ==>
  var m : Message;
  begin
    m := completion[a];
    undefine completion[a];
    if !slices[a].miss.valid then
      error "Cmp without a tracker entry";
    elsif slices[a].miss.filled then
      -- A snoop answered RspCnflt after the AckCnflt: the home did not know
      -- of it, so the entry acknowledges again and keeps the line.
      if slices[a].miss.lateConflict then
        slices[a].miss.lateConflict := false;
        undefine m;
        m.opcode := AckCnflt;
        SendHom(a, m);
      else
        ClearMiss(a);
      endif;
    elsif slices[a].miss.hasCmp then
      error "second completion";
    else
      slices[a].miss.hasCmp := true;
      slices[a].miss.forceAck := m.forceAck;
    endif;
  endrule;

  -- The entry answers from the state that its fill installed and from its
  -- buffer. It acts only after its fill is written, so that the state change
  -- reaches the slice's copy.
  rule "slice receives Cmp_Fwd"
    !IsEmpty(completion[a]) & completion[a].opcode != Cmp & !slices[a].fill.valid
  ==>
  var m : Message;
  var after : LineState;
  begin
    m := completion[a];
    undefine completion[a];
    if !slices[a].miss.valid | !slices[a].miss.filled then
      error "Cmp_Fwd to an entry that sent no AckCnflt";
    endif;
    after := AnswerSnoop(a, SnoopOfForward(m.opcode), m.requester,
                         slices[a].miss.grant, slices[a].miss.value);
    if slices[a].state != I then
      SetLine(a, after);
    endif;
    ClearMiss(a);
  endrule;

  rule "slice receives writeback Cmp"
    writebackCompletion[a]
  ==>
  begin
    writebackCompletion[a] := false;
    if !slices[a].writeback.valid | !slices[a].writeback.dataSent then
      error "writeback Cmp without an open writeback";
    endif;
    undefine slices[a].writeback;
    slices[a].writeback.valid := false;
  endrule;

  rule "slice receives data from home"
    !IsEmpty(homeData[a])
  ==>
  var m : Message;
  begin
    m := homeData[a];
    undefine homeData[a];
    if !slices[a].miss.valid | slices[a].miss.filled
       | slices[a].miss.hasData | slices[a].miss.hasCmp then
      error "data from home not expected";
    endif;
    if slices[a].miss.request = InvItoE then
      error "data for an InvItoE";
    endif;
    if slices[a].miss.request = RdInvOwn & m.opcode != DataC_E & m.opcode != DataC_M then
      error "shared data for an RdInvOwn";
    endif;
    slices[a].miss.hasData := true;
    slices[a].miss.hasCmp := true;
    slices[a].miss.value := m.value;
    slices[a].miss.forceAck := m.forceAck;
    switch m.opcode
    case DataC_E: slices[a].miss.grant := E;
    case DataC_F: slices[a].miss.grant := F;
    case DataC_M: slices[a].miss.grant := M;
    else          slices[a].miss.grant := S;
    endswitch;
  endrule;

  rule "slice receives forwarded data"
    !IsEmpty(peerData[a])
  ==>
  var m : Message;
  begin
    m := peerData[a];
    undefine peerData[a];
    if !slices[a].miss.valid | slices[a].miss.filled | slices[a].miss.hasData then
      error "forwarded data not expected";
    endif;
    if slices[a].miss.request = InvItoE then
      error "forwarded data for an InvItoE";
    endif;
    if slices[a].miss.request = RdInvOwn & m.opcode != DataC_E & m.opcode != DataC_M then
      error "shared data for an RdInvOwn";
    endif;
    slices[a].miss.hasData := true;
    slices[a].miss.value := m.value;
    switch m.opcode
    case DataC_E: slices[a].miss.grant := E;
    case DataC_F: slices[a].miss.grant := F;
    case DataC_M: slices[a].miss.grant := M;
    else          slices[a].miss.grant := S;
    endswitch;
  endrule;

-- ============================================================================
-- Home
-- ============================================================================

  rule "home takes HOM message"
    hom[a].count > 0
  ==>
  var m : Message;
  var r : Agent;
  var q : Agent;
  begin
    m := hom[a].items[0];
    hom[a].count := hom[a].count - 1;
    for i : 0..HomDepth-2 do
      if i < hom[a].count then
        hom[a].items[i] := hom[a].items[i+1];
      endif;
    endfor;
    undefine hom[a].items[hom[a].count];

    switch m.opcode
    case RdData, RdInvOwn, InvItoE:
      if !isundefined(home.request[a]) then
        error "second request from one agent";
      endif;
      home.request[a] := m.opcode;
      home.queue[home.count] := a;
      home.count := home.count + 1;
      if home.count = 1 then
        home.phase := Collect;
      endif;
      HomeLateForward();

    -- WbIData travels on DRS and can overtake its WbMtoI.
    case WbMtoI:
      if home.writebackOpen[a] then
        error "second WbMtoI";
      endif;
      if home.writebackEarly[a] then
        home.writebackEarly[a] := false;
        writebackCompletion[a] := true;
      else
        home.writebackOpen[a] := true;
      endif;

    case AckCnflt:
      q := Peer(a);
      if home.count > 0 & home.queue[0] = a then
        if home.phase != WaitAck then
          error "AckCnflt before the completion";
        endif;
        if !isundefined(home.request[q]) then
          HomeForward();
        elsif home.responses[q].conflict then
          home.phase := WaitConflictor;
        else
          undefine m;
          m.opcode := Cmp;
          m.forceAck := false;
          Deliver(completion[a], m);
          HomeRetire(a);
        endif;
      elsif !isundefined(home.request[a]) then
        error "AckCnflt from a queued request";
      elsif !isundefined(home.lateAck) then
        error "second late AckCnflt";
      elsif home.responses[q].conflict then
        -- The completed request of a saw the snoop of q: a forwards to q.
        home.lateAck := a;
        HomeLateForward();
      else
        undefine m;
        m.opcode := Cmp;
        m.forceAck := false;
        Deliver(completion[a], m);
      endif;

    else
      r := m.requester;
      if r = a then
        error "response naming its own sender";
      endif;
      if home.responses[r].count = home.responses[r].expected then
        error "response not expected";
      endif;
      home.responses[r].count := home.responses[r].count + 1;
      switch m.opcode
      case RspFwdS, RspFwdI: home.responses[r].forwarded := true;
      case RspS:             home.responses[r].shared := true;
      case RspCnflt:         home.responses[r].conflict := true;
      case RspIWb:           home.responses[r].writeback := true;
      else
      endswitch;
      if m.opcode = RspFwdS then
        home.responses[r].shared := true;
      endif;
    endswitch;
  endrule;

  rule "home takes WbIData"
    !IsEmpty(writebackData[a])
  ==>
  begin
    if home.writebackEarly[a] then
      error "second WbIData";
    endif;
    home.memory := writebackData[a].value;
    undefine writebackData[a];
    if home.writebackOpen[a] then
      home.writebackOpen[a] := false;
      if writebackCompletion[a] then
        error "second writeback completion";
      endif;
      writebackCompletion[a] := true;
    else
      home.writebackEarly[a] := true;
    endif;
  endrule;

endruleset;

-- The head request has every response it needs.
rule "home completes request"
  home.count > 0 & home.phase = Collect
  & home.responses[home.queue[0]].count = home.responses[home.queue[0]].expected
  & !(home.responses[home.queue[0]].writeback
      & home.writebackOpen[Peer(home.queue[0])])
  & !(home.responses[home.queue[0]].conflict
      & home.responses[home.queue[0]].expected = 1
      & isundefined(home.request[Peer(home.queue[0])]))
  & !home.responses[Peer(home.queue[0])].forwarded
==>
var r : Agent;
var m : Message;
var forceAck : boolean;
begin
  r := home.queue[0];
  forceAck := home.responses[r].conflict | home.count > 1;
  undefine m;
  m.forceAck := forceAck;
  if home.responses[r].forwarded then
    m.opcode := Cmp;
    Deliver(completion[r], m);
  elsif home.request[r] = InvItoE then
    m.opcode := Cmp;
    Deliver(completion[r], m);
  else
    if home.request[r] = RdData & home.responses[r].shared then
      m.opcode := DataC_S;
    else
      m.opcode := DataC_E;
    endif;
    m.value := home.memory;
    m.withCmp := true;
    Deliver(homeData[r], m);
  endif;
  if forceAck then
    home.phase := WaitAck;
    ClearResponses(r);
  else
    HomeRetire(r);
  endif;
endrule;

-- The head forwarded its line to the second request before it sent its
-- own request, so the second request goes first.
rule "home serves forwarded request first"
  home.count > 1 & home.phase = Collect
  & home.responses[home.queue[1]].forwarded
==>
var r : Agent;
begin
  r := home.queue[0];
  home.queue[0] := home.queue[1];
  home.queue[1] := r;
endrule;

rule "home forwards to arrived conflictor"
  home.count > 1 & home.phase = WaitConflictor
==>
begin
  HomeForward();
endrule;

-- ============================================================================
-- Start states
-- ============================================================================

procedure ResetSystem();
begin
  undefine slices;
  for a : Agent do
    slices[a].state := I;
    slices[a].locked := false;
    slices[a].core := Idle;
    slices[a].waiting := false;
    slices[a].miss.valid := false;
    slices[a].writeback.valid := false;
    slices[a].fill.valid := false;
  endfor;
  undefine home;
  home.memory := 0;
  home.count := 0;
  for a : Agent do
    ClearResponses(a);
    home.writebackOpen[a] := false;
    home.writebackEarly[a] := false;
  endfor;
  undefine hom;
  for a : Agent do
    hom[a].count := 0;
  endfor;
  undefine snoopChannel;
  undefine completion;
  undefine homeData;
  undefine peerData;
  undefine writebackData;
  for a : Agent do
    writebackCompletion[a] := false;
  endfor;
  latest := 0;
end;

startstate "all invalid"
  ResetSystem();
endstartstate;

ruleset a : Agent do
  startstate "one F copy and one S copy"
    ResetSystem();
    slices[a].state := F;
    slices[a].value := 0;
    slices[Peer(a)].state := S;
    slices[Peer(a)].value := 0;
  endstartstate;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "single owner"
  forall a : Agent do
    (EffectiveState(a) = M | EffectiveState(a) = E)
    -> forall b : Agent do b = a | EffectiveState(b) = I endforall
  endforall
  &
  forall a : Agent do
    EffectiveState(a) = F
    -> forall b : Agent do b = a | EffectiveState(b) != F endforall
  endforall;

invariant "every copy holds the latest value"
  forall a : Agent do
    EffectiveState(a) != I -> EffectiveValue(a) = latest
  endforall;

invariant "modified data is never lost"
  home.memory = latest
  | exists a : Agent do
      EffectiveState(a) = M
      | slices[a].writeback.valid
      | (slices[a].miss.valid & slices[a].miss.filled & slices[a].miss.grant = M)
      | (slices[a].miss.valid & slices[a].miss.hasData & slices[a].miss.grant = M)
      | (!IsEmpty(peerData[a]) & peerData[a].opcode = DataC_M)
    endexists;

liveness "every request completes"
  forall a : Agent do
    slices[a].core = Idle & !slices[a].miss.valid & !slices[a].writeback.valid
  endforall
  & home.count = 0;
