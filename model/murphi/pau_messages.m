-- ---------------------------------------------------------------------------
-- pau_messages.m  Message-level model of the update path
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

-- Bank 0 holds MERGE_DEPTH + 1 vertices, the fewest that can fill its merge
-- buffer and still block the landing head. Bank 1 holds one vertex. The two
-- banks stand for banks j and j + 4, which share egress lane j, and the second
-- egress lane is used only when LANE_BY_BANK is false. In base mode the
-- candidate of a request is its acceptance number, which makes every candidate
-- distinct. The switches hold the design, and each other value seeds a fault
-- that make model expects to be found.

const
  LANES           : 2;
  LANE_DEPTH      : 2;
  BANKS           : 2;
  MERGE_DEPTH     : 2;
  VERTICES        : MERGE_DEPTH + 2;
  LANDING_DEPTH   : 2;
  CREDITS         : MERGE_DEPTH + 2;
  WINNER_DEPTH    : 2;
  EGRESS_LANES    : 2;
  EGRESS_DEPTH    : 2;
  ONES            : 7;

  MIN_MODE        : false;
  REQUESTS        : MIN_MODE ? 4 : 5;
  VALUES          : 2;

  GRANT_OLDEST    : true;
  LANE_BY_BANK    : true;
  MERGE_CREDIT    : true;
  ENTRY_CREDIT    : false;
  MERGE_KEEPS_MIN : true;
  TIE_TO_OLDER    : true;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  LaneId      : 0..LANES - 1;
  BankId      : 0..BANKS - 1;
  VertexId    : 0..VERTICES - 1;
  EgressId    : 0..EGRESS_LANES - 1;
  Word        : 0..ONES;
  Candidate   : 0..VALUES - 1;
  Sequence    : 0..REQUESTS - 1;
  Count       : 0..REQUESTS;
  CreditCount : 0..CREDITS;

  -- bound is the reference word just before acceptance
  Request : record
    vertex : VertexId;
    parent : Word;
    seq    : Sequence;
    bound  : Word;
  end;

  -- first and last are the oldest and youngest requests merged in
  Entry : record
    vertex : VertexId;
    parent : Word;
    seq    : Sequence;
    bound  : Word;
    first  : Sequence;
    last   : Sequence;
  end;

  Winner : record
    vertex : VertexId;
    parent : Word;
    seq    : Sequence;
  end;

  LaneBuffer : record
    count : 0..LANE_DEPTH;
    slot  : array [0..LANE_DEPTH - 1] of Request;
  end;

  Channel : record
    count : 0..CREDITS;
    slot  : array [0..CREDITS - 1] of Request;
  end;

  Landing : record
    count : 0..LANDING_DEPTH;
    slot  : array [0..LANDING_DEPTH - 1] of Request;
  end;

  MergeBuffer : record
    count : 0..MERGE_DEPTH;
    slot  : array [0..MERGE_DEPTH - 1] of Entry;
  end;

  WinnerQueue : record
    count : 0..WINNER_DEPTH;
    slot  : array [0..WINNER_DEPTH - 1] of Winner;
  end;

  EgressBuffer : record
    count : 0..EGRESS_DEPTH;
    slot  : array [0..EGRESS_DEPTH - 1] of Winner;
  end;

  Fate : enum { Unborn, Live, Won, Done };

-- ===========================================================================
-- State
-- ===========================================================================

var
  next_seq  : Count;
  lane      : array [LaneId] of LaneBuffer;
  credit    : array [BankId] of CreditCount;
  channel   : array [BankId] of Channel;
  returning : array [BankId] of CreditCount;
  landing   : array [BankId] of Landing;
  merge     : array [BankId] of MergeBuffer;
  word      : array [VertexId] of Word;
  winners   : array [BankId] of WinnerQueue;
  egress    : array [EgressId] of EgressBuffer;

  -- reference and bookkeeping
  reference : array [VertexId] of Word;
  applied   : array [VertexId] of Sequence;
  sent      : array [VertexId] of Sequence;
  fate      : array [Sequence] of Fate;

  -- accepted updates of each vertex not yet merged or applied
  open      : array [VertexId] of Count;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function BankOf(v : VertexId) : BankId;
begin
  if v = VERTICES - 1 then
    return 1;
  endif;
  return 0;
end;

function EgressOf(b : BankId) : EgressId;
begin
  return 0;
end;

function MatchIndex(b : BankId; v : VertexId) : 0..MERGE_DEPTH;
begin
  for i := 0 to MERGE_DEPTH - 1 do
    if i < merge[b].count & merge[b].slot[i].vertex = v then
      return i;
    endif;
  end;
  return MERGE_DEPTH;
end;

function CanAdvance(b : BankId) : boolean;
begin
  return landing[b].count > 0
       & (MatchIndex(b, landing[b].slot[0].vertex) < MERGE_DEPTH
          | merge[b].count < MERGE_DEPTH);
end;

function AllDone() : boolean;
begin
  return next_seq = REQUESTS
       & (forall l : LaneId do lane[l].count = 0 end)
       & (forall b : BankId do
            channel[b].count = 0 & landing[b].count = 0 & merge[b].count = 0
            & winners[b].count = 0 & returning[b] = 0 & credit[b] = CREDITS
          end)
       & (forall j : EgressId do egress[j].count = 0 end);
end;

procedure ReturnCredit(b : BankId);
begin
  if returning[b] = CREDITS then
    error "more credits returning than the bank holds";
  endif;
  returning[b] := returning[b] + 1;
end;

procedure RemoveLaneSlot(l : LaneId; i : 0..LANE_DEPTH - 1);
begin
  for k := 0 to LANE_DEPTH - 2 do
    if k >= i then
      lane[l].slot[k] := lane[l].slot[k + 1];
    endif;
  end;
  undefine lane[l].slot[LANE_DEPTH - 1];
  lane[l].count := lane[l].count - 1;
end;

procedure PopChannel(b : BankId);
begin
  for k := 0 to CREDITS - 2 do
    channel[b].slot[k] := channel[b].slot[k + 1];
  end;
  undefine channel[b].slot[CREDITS - 1];
  channel[b].count := channel[b].count - 1;
end;

procedure PopLanding(b : BankId);
begin
  for k := 0 to LANDING_DEPTH - 2 do
    landing[b].slot[k] := landing[b].slot[k + 1];
  end;
  undefine landing[b].slot[LANDING_DEPTH - 1];
  landing[b].count := landing[b].count - 1;
end;

procedure PopMerge(b : BankId);
begin
  for k := 0 to MERGE_DEPTH - 2 do
    merge[b].slot[k] := merge[b].slot[k + 1];
  end;
  undefine merge[b].slot[MERGE_DEPTH - 1];
  merge[b].count := merge[b].count - 1;
end;

procedure PopWinner(b : BankId);
begin
  for k := 0 to WINNER_DEPTH - 2 do
    winners[b].slot[k] := winners[b].slot[k + 1];
  end;
  undefine winners[b].slot[WINNER_DEPTH - 1];
  winners[b].count := winners[b].count - 1;
end;

procedure PopEgress(j : EgressId);
begin
  for k := 0 to EGRESS_DEPTH - 2 do
    egress[j].slot[k] := egress[j].slot[k + 1];
  end;
  undefine egress[j].slot[EGRESS_DEPTH - 1];
  egress[j].count := egress[j].count - 1;
end;

-- Landing head into the merge buffer
procedure Advance(b : BankId);
var
  head  : Request;
  match : 0..MERGE_DEPTH;
begin
  head := landing[b].slot[0];
  match := MatchIndex(b, head.vertex);
  if match < MERGE_DEPTH then
    alias entry : merge[b].slot[match] do
      assert head.seq > entry.last "merge out of acceptance order";
      open[head.vertex] := open[head.vertex] - 1;
      entry.last := head.seq;
      cover "merge keeps the smaller candidate" !MIN_MODE | head.parent < entry.parent;
      cover "merge of an equal candidate" !MIN_MODE | head.parent = entry.parent;
      if MIN_MODE & MERGE_KEEPS_MIN
         & (head.parent < entry.parent
            | (!TIE_TO_OLDER & head.parent = entry.parent)) then
        fate[entry.seq] := Done;
        entry.parent := head.parent;
        entry.seq := head.seq;
        entry.bound := head.bound;
      else
        fate[head.seq] := Done;
      endif;
    end;
    if MERGE_CREDIT then
      ReturnCredit(b);
    endif;
  else
    alias entry : merge[b].slot[merge[b].count] do
      entry.vertex := head.vertex;
      entry.parent := head.parent;
      entry.seq := head.seq;
      if MIN_MODE then
        entry.bound := head.bound;
      endif;
      entry.first := head.seq;
      entry.last := head.seq;
    end;
    merge[b].count := merge[b].count + 1;
    if ENTRY_CREDIT then
      ReturnCredit(b);
    endif;
  endif;
  PopLanding(b);
end;

-- ===========================================================================
-- Ingress
-- ===========================================================================

ruleset l : LaneId; v : VertexId; c : Candidate do
  rule "accept"
    next_seq < REQUESTS & lane[l].count < LANE_DEPTH & (MIN_MODE | c = 0)
  ==>
  var
    request : Request;
  begin
    request.vertex := v;
    request.seq := next_seq;
    if MIN_MODE then
      request.parent := c;
      request.bound := reference[v];
      if c < reference[v] then
        reference[v] := c;
      endif;
    else
      request.parent := next_seq;
      if reference[v] = ONES then
        reference[v] := next_seq;
      endif;
    endif;
    lane[l].slot[lane[l].count] := request;
    lane[l].count := lane[l].count + 1;
    fate[next_seq] := Live;
    open[v] := open[v] + 1;
    next_seq := next_seq + 1;
  end;
end;

-- ===========================================================================
-- Crossbar
-- ===========================================================================

-- Without GRANT_OLDEST the first entry found from lane 0 upward is granted.
ruleset b : BankId do
  rule "grant"
    credit[b] > 0
    & exists l : LaneId do exists i : 0..LANE_DEPTH - 1 do
        i < lane[l].count & BankOf(lane[l].slot[i].vertex) = b
      end end
  ==>
  var
    found     : boolean;
    pick_lane : LaneId;
    pick_slot : 0..LANE_DEPTH - 1;
  begin
    found := false;
    for l : LaneId do
      for i := 0 to LANE_DEPTH - 1 do
        if i < lane[l].count & BankOf(lane[l].slot[i].vertex) = b then
          if !found
             | (GRANT_OLDEST
                & lane[l].slot[i].seq < lane[pick_lane].slot[pick_slot].seq) then
            found := true;
            pick_lane := l;
            pick_slot := i;
          endif;
        endif;
      end;
    end;

    cover "grant of the last credit" credit[b] = 1;
    cover "older entry on a higher lane"
      exists i : 0..LANE_DEPTH - 1 do
        pick_lane > 0 & i < lane[0].count & BankOf(lane[0].slot[i].vertex) = b
      end;

    if channel[b].count = CREDITS then
      error "crossbar channel overflow";
    endif;
    channel[b].slot[channel[b].count] := lane[pick_lane].slot[pick_slot];
    channel[b].count := channel[b].count + 1;
    RemoveLaneSlot(pick_lane, pick_slot);
    credit[b] := credit[b] - 1;
  end;
end;

ruleset b : BankId do
  rule "credit home"
    returning[b] > 0
  ==>
  begin
    if credit[b] = CREDITS then
      error "crossbar credit above its bound";
    endif;
    credit[b] := credit[b] + 1;
    returning[b] := returning[b] - 1;
  end;
end;

-- ===========================================================================
-- Bank
-- ===========================================================================

-- The bank never stalls its input. A full landing buffer can take the next
-- request only in the cycle its head leaves, so the head moves first here.
ruleset b : BankId do
  rule "land"
    channel[b].count > 0
  ==>
  begin
    cover "arrival behind a blocked head" landing[b].count > 0 & !CanAdvance(b);
    if landing[b].count = LANDING_DEPTH then
      if CanAdvance(b) then
        Advance(b);
      else
        error "request arrives at a full landing buffer";
      endif;
    endif;
    landing[b].slot[landing[b].count] := channel[b].slot[0];
    landing[b].count := landing[b].count + 1;
    PopChannel(b);
  end;
end;

ruleset b : BankId do
  rule "merge compare"
    CanAdvance(b)
  ==>
  begin
    Advance(b);
  end;
end;

-- Read, compare-and-set and write of the oldest entry, taken as one step
ruleset b : BankId do
  rule "apply"
    merge[b].count > 0 & winners[b].count < WINNER_DEPTH
  ==>
  var
    entry  : Entry;
    winner : Winner;
    wins   : boolean;
  begin
    entry := merge[b].slot[0];
    PopMerge(b);
    ReturnCredit(b);
    open[entry.vertex] := open[entry.vertex] - 1;

    if !isundefined(applied[entry.vertex]) then
      assert entry.first > applied[entry.vertex] "vertex applied out of acceptance order";
    endif;
    applied[entry.vertex] := entry.last;

    if MIN_MODE then
      wins := entry.parent < word[entry.vertex];
    else
      wins := word[entry.vertex] = ONES;
    endif;

    if wins then
      if MIN_MODE then
        assert entry.parent < entry.bound "winner not below an earlier candidate";
      else
        assert entry.parent = reference[entry.vertex] "winner is not the first update";
      endif;
      word[entry.vertex] := entry.parent;
      winner.vertex := entry.vertex;
      winner.parent := entry.parent;
      winner.seq := entry.seq;
      winners[b].slot[winners[b].count] := winner;
      winners[b].count := winners[b].count + 1;
      fate[entry.seq] := Won;
    else
      fate[entry.seq] := Done;
    endif;
  end;
end;

-- ===========================================================================
-- Compaction and egress
-- ===========================================================================

ruleset b : BankId; j : EgressId do
  rule "compact"
    winners[b].count > 0
    & (!LANE_BY_BANK | j = EgressOf(b))
    & egress[j].count < EGRESS_DEPTH
  ==>
  begin
    egress[j].slot[egress[j].count] := winners[b].slot[0];
    egress[j].count := egress[j].count + 1;
    PopWinner(b);
  end;
end;

ruleset j : EgressId do
  rule "egress transfer"
    egress[j].count > 0
  ==>
  var
    winner : Winner;
  begin
    winner := egress[j].slot[0];
    PopEgress(j);
    if fate[winner.seq] != Won then
      error "winner sent that was not applied, or sent twice";
    endif;
    fate[winner.seq] := Done;
    cover "second winner of a vertex" !MIN_MODE | !isundefined(sent[winner.vertex]);
    if !isundefined(sent[winner.vertex]) then
      assert winner.seq > sent[winner.vertex] "winners of a vertex leave out of applied order";
    endif;
    sent[winner.vertex] := winner.seq;
  end;
end;

-- The drained end state keeps one rule enabled, so that a stuck state is a
-- deadlock.
rule "finished"
  AllDone()
==>
begin
end;

-- ===========================================================================
-- Start state and properties
-- ===========================================================================

startstate "cleared"
begin
  next_seq := 0;
  for l : LaneId do
    lane[l].count := 0;
    undefine lane[l].slot;
  end;
  for b : BankId do
    credit[b] := CREDITS;
    returning[b] := 0;
    channel[b].count := 0;
    undefine channel[b].slot;
    landing[b].count := 0;
    undefine landing[b].slot;
    merge[b].count := 0;
    undefine merge[b].slot;
    winners[b].count := 0;
    undefine winners[b].slot;
  end;
  for j : EgressId do
    egress[j].count := 0;
    undefine egress[j].slot;
  end;
  for v : VertexId do
    word[v] := ONES;
    reference[v] := ONES;
    open[v] := 0;
    undefine applied[v];
    undefine sent[v];
  end;
  for s : Sequence do
    fate[s] := Unborn;
  end;
end;

cover "apply waits for the winner queue"
  exists b : BankId do merge[b].count > 0 & winners[b].count = WINNER_DEPTH end;

cover "both banks share the egress lane"
  egress[0].count = EGRESS_DEPTH
  & BankOf(egress[0].slot[0].vertex) != BankOf(egress[0].slot[1].vertex);

invariant "one merge entry per vertex"
  forall b : BankId do
    forall i : 0..MERGE_DEPTH - 1 do forall k : 0..MERGE_DEPTH - 1 do
      (i < k & k < merge[b].count) -> merge[b].slot[i].vertex != merge[b].slot[k].vertex
    end end
  end;

invariant "settled word equals the reference"
  forall v : VertexId do open[v] = 0 -> word[v] = reference[v] end;

invariant "every update retired"
  AllDone() -> forall s : Sequence do fate[s] = Done end;
