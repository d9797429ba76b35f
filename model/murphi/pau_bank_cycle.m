-- ---------------------------------------------------------------------------
-- pau_bank_cycle.m  Cycle model of one bank pipeline
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

-- Vertex v sits in row v / 2 and half v % 2, so vertices 2r and 2r + 1 share
-- a row. In base mode the candidate of a request is its arrival number, which
-- makes every candidate distinct. The switches hold the design, and each other
-- value seeds a fault that make model expects to be found.

const
  ROWS               : 2;
  HALVES             : 2;
  VERTICES           : ROWS * HALVES;
  LANDING_DEPTH      : 2;
  MERGE_DEPTH        : 2;
  CREDITS            : MERGE_DEPTH + 2;
  WINNER_DEPTH       : 2;
  ONES               : 7;

  MIN_MODE           : false;
  REQUESTS           : MIN_MODE ? 4 : 6;
  VALUES             : 3;

  FORWARDING         : true;
  FORWARD_WHOLE_ROW  : true;
  ISSUE_LEAVES_MATCH : true;
  WINNER_RESERVE     : true;
  CREDIT_RETURN      : 2;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  RowId     : 0..ROWS - 1;
  HalfId    : 0..HALVES - 1;
  VertexId  : 0..VERTICES - 1;
  Word      : 0..ONES;
  Candidate : 0..VALUES - 1;
  Sequence  : 0..REQUESTS - 1;
  Count     : 0..REQUESTS;
  Credit    : 0..CREDITS;
  Returned  : 0..2;
  RowData   : array [HalfId] of Word;

  -- bound is the reference word just before acceptance. first and last are
  -- the oldest and youngest requests merged into the entry.
  Request : record
    vertex : VertexId;
    parent : Word;
    seq    : Sequence;
    bound  : Word;
    first  : Sequence;
    last   : Sequence;
  end;

  Stage : record
    valid   : boolean;
    request : Request;
  end;

  Landing : record
    count : 0..LANDING_DEPTH;
    slot  : array [0..LANDING_DEPTH - 1] of Request;
  end;

  -- slot 0 is the oldest entry
  MergeBuffer : record
    count : 0..MERGE_DEPTH;
    slot  : array [0..MERGE_DEPTH - 1] of Request;
  end;

  WriteData : record
    pending : boolean;
    row     : RowId;
    data    : RowData;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- crossbar side
  arrived     : Count;
  credit      : Credit;
  west        : Stage;
  west_credit : Returned;

  -- bank
  bank_credit : Returned;
  landing     : Landing;
  merge       : MergeBuffer;
  read        : Stage;
  write       : WriteData;
  winner      : boolean;
  queued      : 0..WINNER_DEPTH;
  memory      : array [RowId] of RowData;

  -- reference
  reference   : array [VertexId] of Word;
  applied     : array [VertexId] of Sequence;

  -- granted updates of each vertex not yet merged or through the loop
  open        : array [VertexId] of Count;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function RowOf(v : VertexId) : RowId;
begin
  return v / HALVES;
end;

function HalfOf(v : VertexId) : HalfId;
begin
  return v % HALVES;
end;

function AllDone() : boolean;
begin
  return arrived = REQUESTS & !west.valid & west_credit = 0
       & bank_credit = 0 & landing.count = 0 & merge.count = 0
       & !read.valid & !write.pending & !winner & queued = 0
       & credit = CREDITS;
end;

procedure PopLanding();
begin
  for k := 0 to LANDING_DEPTH - 2 do
    landing.slot[k] := landing.slot[k + 1];
  end;
  undefine landing.slot[LANDING_DEPTH - 1];
  landing.count := landing.count - 1;
end;

procedure PopMerge();
begin
  for k := 0 to MERGE_DEPTH - 2 do
    merge.slot[k] := merge.slot[k + 1];
  end;
  undefine merge.slot[MERGE_DEPTH - 1];
  merge.count := merge.count - 1;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

-- An offer of VERTICES is a cycle without a grant. take removes the head of
-- the winner queue at the end of the cycle.
ruleset offer : 0..VERTICES; value : Candidate; take : boolean do
  rule "cycle"
    (offer = VERTICES -> value = 0)
    & (offer < VERTICES -> arrived < REQUESTS & credit > 0 & (MIN_MODE | value = 0))
    & (take -> queued > 0)
  ==>
  var
    do_read     : boolean;
    issued      : Request;
    in_flight   : 0..WINNER_DEPTH + 2;
    row_data    : RowData;
    stored      : Word;
    wins        : boolean;
    next_write  : WriteData;
    head        : Request;
    first_match : 0..MERGE_DEPTH;
    match       : 0..MERGE_DEPTH;
    head_leaves : boolean;
    leaves      : 0..2;
    request     : Request;
    next_west   : Stage;
    next_credit : 0..CREDITS + 2;
    next_queued : 0..WINNER_DEPTH + 1;
  begin
    -- port scheduler
    in_flight := queued;
    if WINNER_RESERVE then
      if read.valid then
        in_flight := in_flight + 1;
      endif;
      if winner then
        in_flight := in_flight + 1;
      endif;
    endif;
    do_read := !write.pending & merge.count > 0 & in_flight < WINNER_DEPTH;
    cover "read waits for the winner queue"
      !write.pending & merge.count > 0 & in_flight >= WINNER_DEPTH;
    if do_read then
      issued := merge.slot[0];
    endif;

    -- compare-and-set loop
    wins := false;
    next_write := write;
    if write.pending then
      next_write.pending := false;
      undefine next_write.row;
      undefine next_write.data;
    endif;
    if read.valid then
      alias r : read.request do
        cover "forward to the same vertex"
          write.pending & write.row = RowOf(r.vertex)
          & write.data[HalfOf(r.vertex)] != memory[RowOf(r.vertex)][HalfOf(r.vertex)];
        cover "forward to the other half"
          write.pending & write.row = RowOf(r.vertex)
          & write.data[HalfOf(r.vertex)] = memory[RowOf(r.vertex)][HalfOf(r.vertex)]
          & write.data[1 - HalfOf(r.vertex)] != memory[RowOf(r.vertex)][1 - HalfOf(r.vertex)];
        row_data := memory[RowOf(r.vertex)];
        if FORWARDING & write.pending & write.row = RowOf(r.vertex) then
          if FORWARD_WHOLE_ROW then
            row_data := write.data;
          else
            row_data[HalfOf(r.vertex)] := write.data[HalfOf(r.vertex)];
          endif;
        endif;
        stored := row_data[HalfOf(r.vertex)];
        if MIN_MODE then
          wins := r.parent < stored;
        else
          wins := stored = ONES;
        endif;

        if !isundefined(applied[r.vertex]) then
          assert r.first > applied[r.vertex] "vertex applied out of acceptance order";
        endif;
        applied[r.vertex] := r.last;
        open[r.vertex] := open[r.vertex] - 1;

        if wins then
          if MIN_MODE then
            assert r.parent < r.bound "winner not below an earlier candidate";
          else
            assert r.parent = reference[r.vertex] "winner is not the first update";
          endif;
          row_data[HalfOf(r.vertex)] := r.parent;
          next_write.pending := true;
          next_write.row := RowOf(r.vertex);
          next_write.data := row_data;
        endif;
      end;
    endif;

    -- SRAM write
    if write.pending then
      memory[write.row] := write.data;
    endif;
    write := next_write;

    -- merge compare on the landing head
    leaves := 0;
    head_leaves := false;
    if landing.count > 0 then
      head := landing.slot[0];
      first_match := 0;
      if ISSUE_LEAVES_MATCH & do_read then
        first_match := 1;
      endif;
      match := MERGE_DEPTH;
      for i := 0 to MERGE_DEPTH - 1 do
        if match = MERGE_DEPTH & i >= first_match & i < merge.count
           & merge.slot[i].vertex = head.vertex then
          match := i;
        endif;
      end;

      cover "head meets the entry whose read issues"
        do_read & issued.vertex = head.vertex;
      cover "head waits for a free entry"
        match = MERGE_DEPTH & merge.count = MERGE_DEPTH;
      if match < MERGE_DEPTH then
        alias entry : merge.slot[match] do
          cover "merge keeps the smaller candidate" !MIN_MODE | head.parent < entry.parent;
          cover "merge of an equal candidate" !MIN_MODE | head.parent = entry.parent;
          assert head.seq > entry.last "merge out of acceptance order";
          open[head.vertex] := open[head.vertex] - 1;
          entry.last := head.seq;
          if MIN_MODE & head.parent < entry.parent then
            entry.parent := head.parent;
            entry.seq := head.seq;
            entry.bound := head.bound;
          endif;
        end;
        head_leaves := true;
        leaves := leaves + 1;
      elsif merge.count < MERGE_DEPTH then
        merge.slot[merge.count] := head;
        merge.count := merge.count + 1;
        head_leaves := true;
      endif;
    endif;

    -- read issue
    if do_read then
      PopMerge();
      read.valid := true;
      read.request := issued;
      leaves := leaves + 1;
    else
      read.valid := false;
      undefine read.request;
    endif;

    -- landing buffer
    cover "two credits in one cycle" leaves = 2;
    if head_leaves then
      PopLanding();
    endif;
    if west.valid then
      if landing.count = LANDING_DEPTH then
        error "request arrives at a full landing buffer";
      endif;
      -- It takes six requests to fill the landing buffer, more than min mode runs.
      cover "landing buffer fills" MIN_MODE | landing.count = LANDING_DEPTH - 1;
      landing.slot[landing.count] := west.request;
      landing.count := landing.count + 1;
    endif;

    -- crossbar grant
    next_west.valid := false;
    undefine next_west.request;
    next_credit := credit + west_credit;
    if offer < VERTICES then
      request.vertex := offer;
      request.seq := arrived;
      request.first := arrived;
      request.last := arrived;
      if MIN_MODE then
        request.parent := value;
        request.bound := reference[offer];
        if value < reference[offer] then
          reference[offer] := value;
        endif;
      else
        request.parent := arrived;
        if reference[offer] = ONES then
          reference[offer] := arrived;
        endif;
      endif;
      open[offer] := open[offer] + 1;
      next_west.valid := true;
      next_west.request := request;
      arrived := arrived + 1;
      next_credit := next_credit - 1;
    endif;
    west := next_west;

    -- credit return
    if next_credit > CREDITS then
      error "crossbar credit above its bound";
    endif;
    credit := next_credit;
    west_credit := bank_credit;
    if leaves > CREDIT_RETURN then
      bank_credit := CREDIT_RETURN;
    else
      bank_credit := leaves;
    endif;

    -- winner queue
    next_queued := queued;
    if take then
      next_queued := next_queued - 1;
    endif;
    if winner then
      next_queued := next_queued + 1;
    endif;
    if next_queued > WINNER_DEPTH then
      error "winner queue overflow";
    endif;
    queued := next_queued;
    winner := wins;
  end;
end;

-- ===========================================================================
-- Start state and properties
-- ===========================================================================

startstate "cleared"
begin
  arrived := 0;
  credit := CREDITS;
  west.valid := false;
  undefine west.request;
  west_credit := 0;
  bank_credit := 0;
  landing.count := 0;
  undefine landing.slot;
  merge.count := 0;
  undefine merge.slot;
  read.valid := false;
  undefine read.request;
  write.pending := false;
  undefine write.row;
  undefine write.data;
  winner := false;
  queued := 0;
  for r : RowId do
    for h : HalfId do
      memory[r][h] := ONES;
    end;
  end;
  for v : VertexId do
    reference[v] := ONES;
    open[v] := 0;
    undefine applied[v];
  end;
end;

cover "every credit out" credit = 0;

invariant "one merge entry per vertex"
  forall i : 0..MERGE_DEPTH - 1 do forall k : 0..MERGE_DEPTH - 1 do
    (i < k & k < merge.count) -> merge.slot[i].vertex != merge.slot[k].vertex
  end end;

invariant "settled word equals the reference"
  forall v : VertexId do
    (open[v] = 0 & !(write.pending & write.row = RowOf(v)))
    -> memory[RowOf(v)][HalfOf(v)] = reference[v]
  end;

liveness "every update completes"
  AllDone();
