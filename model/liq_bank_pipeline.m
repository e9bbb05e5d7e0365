-- ----------------------------------------------------------------------------
-- liq_bank_pipeline.m
-- One tracker bank, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  ROWS            : 2;
  DEPTH           : 2;
  GENERATIONS     : 2;
  SERIALS         : 2;

  -- Each switch is true in the checked model. The Makefile clears one at a
  -- time to show the failure that the mechanism prevents.
  YOUNGEST_MATCH  : true;
  SLOT_ANNOUNCE   : true;
  RESERVE_ENTRIES : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Row         : 0..ROWS-1;
  Generation  : 0..GENERATIONS-1;
  Phase       : 0..3;
  BufferCount : 0..DEPTH;
  Reservation : 0..3;
  Tag         : 0..ROWS*GENERATIONS-1;

  -- The serial alternates between writes to one row. A read that returns an
  -- older write shows already with one write hidden, where serials differ.
  EntryData   : 0..SERIALS-1;

  EntryState : record
    busy       : boolean;
    unsent     : boolean;
    generation : Generation;
    owed       : array [Generation] of boolean;
  end;

  PostedWrite : record
    row        : Row;
    data       : EntryData;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase        : Phase;
  walkPlanned  : boolean;
  walkRow      : Row;
  fenced       : boolean;

  outbound     : array [1..3] of boolean;
  reserved     : Reservation;
  inbound      : array [3..4] of boolean;

  flops        : array [Row] of EntryState;
  sram         : array [Row] of EntryData;
  buffer       : array [0..DEPTH-1] of PostedWrite;
  bufferCount  : BufferCount;

  written      : array [Row] of EntryData;

-- ----------------------------------------------------------------------------
-- Bank functions
-- ----------------------------------------------------------------------------

function isFree(entry : EntryState) : boolean;
begin
  return !entry.busy & exists g : Generation do !entry.owed[g] endexists;
end;

function freeEntries() : 0..ROWS;
var count : 0..ROWS;
begin
  count := 0;
  for r : Row do
    if isFree(flops[r]) then
      count := count + 1;
    end;
  end;
  return count;
end;

function allocationGeneration(entry : EntryState) : Generation;
var generation : Generation;
begin
  generation := entry.generation;
  while entry.owed[generation] do
    generation := (generation + 1) % GENERATIONS;
  end;
  return generation;
end;

function visible(row : Row) : EntryData;
var data  : EntryData;
    found : boolean;
begin
  found := false;
  for i := 0 to DEPTH-1 do
    if i < bufferCount then
      if buffer[i].row = row & (YOUNGEST_MATCH | !found) then
        data := buffer[i].data;
        found := true;
      end;
    end;
  end;
  if !found then
    data := sram[row];
  end;
  return data;
end;

function showsNewest(row : Row) : boolean;
begin
  return isundefined(written[row]) | visible(row) = written[row];
end;

function walkActive() : boolean;
begin
  return fenced | exists r : Row do flops[r].busy & flops[r].unsent endexists;
end;

function reservationAvailable() : boolean;
begin
  if bufferCount + reserved >= DEPTH then
    return false;
  end;
  if RESERVE_ENTRIES then
    return freeEntries() > reserved;
  end;
  return freeEntries() > 0;
end;

procedure freeEntry(row : Row);
begin
  flops[row].busy := false;
  flops[row].unsent := false;
  flops[row].generation := (flops[row].generation + 1) % GENERATIONS;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- SRAM rows are not cleared by reset, so they start undefined.
startstate "reset"
begin
  phase := 0;
  walkPlanned := false;
  walkRow := 0;
  fenced := false;

  for s := 1 to 3 do
    outbound[s] := false;
  end;
  reserved := 0;
  for s := 3 to 4 do
    inbound[s] := false;
  end;

  for r : Row do
    flops[r].busy := false;
    flops[r].unsent := false;
    flops[r].generation := 0;
    for g : Generation do
      flops[r].owed[g] := false;
    end;
  end;
  undefine sram;
  undefine buffer;
  bufferCount := 0;
  undefine written;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- A response's tag reaches nothing before I4, so it is chosen there and the
-- stages before carry a valid bit only.
ruleset issue    : boolean;
        response : boolean;
        tag      : Tag;
        fence    : boolean;
        room     : boolean do
  rule "clock"
    (!issue | reservationAvailable())
    & (inbound[4] | tag = 0)
    & (room | (phase = 1 & walkActive()))
    & (!response | !SLOT_ANNOUNCE | !(phase = 1 & walkActive() & room))
  ==>
  var start      : array [Row] of EntryState;
      plan       : boolean;
      walkSlot   : boolean;
      readEdge   : boolean;
      row        : Row;
      generation : Generation;
      chosen     : boolean;
      newRow     : Row;
      head       : PostedWrite;
  begin
    start := flops;
    plan := phase = 1 & walkActive() & room;

    -- Walk slot
    walkSlot := phase = 3 & walkPlanned;
    assert !(walkSlot & inbound[4]) "lookup in a walk slot";

    -- The mask covers every sent entry while the fence register is set,
    -- since the model keeps no partition in the entry.
    if walkSlot then
      row := walkRow;
      if flops[row].busy then
        assert visible(row) = written[row] "walk misses the newest write";
        if !flops[row].unsent then
          if fenced then
            flops[row].owed[flops[row].generation] := true;
            freeEntry(row);
          end;
        else
          freeEntry(row);
        end;
      end;
      walkRow := (walkRow + 1) % ROWS;
      walkPlanned := false;
    end;

    -- Lookup at I4
    if inbound[4] then
      row := tag / GENERATIONS;
      generation := tag % GENERATIONS;
      if flops[row].busy
         & !flops[row].unsent
         & flops[row].generation = generation then
        assert visible(row) = written[row] "lookup misses the newest write";
        freeEntry(row);
      elsif flops[row].owed[generation] then
        flops[row].owed[generation] := false;
      end;
    end;

    -- Allocation at O3
    -- Row and generation come from the flops as they stood at the start of
    -- the cycle. An entry freed by the walk or a lookup in this cycle is not
    -- free for O3 until the next one.
    chosen := false;
    if outbound[3] then
      for r : Row do
        if !chosen & isFree(start[r]) then
          chosen := true;
          newRow := r;
        end;
      end;
      assert chosen "allocation finds no free entry";
    end;

    -- Posted write drain
    -- The SRAM is single-ported, so a write needs an edge that neither the
    -- walk nor a lookup at I3 has taken for its read.
    readEdge := (phase = 2 & walkPlanned) | inbound[3];
    if !readEdge & bufferCount > 0 then
      head := buffer[0];
      sram[head.row] := head.data;
      for i := 0 to DEPTH-1 do
        if i < DEPTH-1 then
          buffer[i] := buffer[i+1];
        end;
      end;
      undefine buffer[DEPTH-1];
      bufferCount := bufferCount - 1;
    end;

    -- Allocation commit
    if outbound[3] then
      flops[newRow].generation := allocationGeneration(start[newRow]);
      flops[newRow].busy := true;
      flops[newRow].unsent := fenced;
      if isundefined(written[newRow]) then
        written[newRow] := 0;
      else
        written[newRow] := (written[newRow] + 1) % SERIALS;
      end;
      assert bufferCount < DEPTH "write buffer overflow";
      buffer[bufferCount].row := newRow;
      buffer[bufferCount].data := written[newRow];
      bufferCount := bufferCount + 1;
      reserved := reserved - 1;
    end;

    -- Outbound stages
    outbound[3] := outbound[2];
    outbound[2] := outbound[1];
    outbound[1] := issue;
    if issue then
      reserved := reserved + 1;
    end;

    -- Inbound stages
    inbound[4] := inbound[3];
    inbound[3] := response;

    -- Sequencer
    if phase = 1 then
      walkPlanned := plan;
    end;
    fenced := fence;
    phase := (phase + 1) % 4;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every row shows its newest write"
  forall r : Row do showsNewest(r) endforall;

invariant "reservations cover buffer and entries"
  bufferCount + reserved <= DEPTH
  & (!RESERVE_ENTRIES | reserved <= freeEntries());

cover "two writes to one row in the buffer"
  bufferCount = 2 & buffer[0].row = buffer[1].row;

cover "walk slot with a full buffer"
  phase = 3 & walkPlanned & bufferCount = DEPTH;

cover "entry fully owed"
  exists r : Row do
    forall g : Generation do flops[r].owed[g] endforall
  endexists;

liveness "bank drains"
  bufferCount = 0
  & reserved = 0
  & !inbound[3]
  & !inbound[4]
  & forall r : Row do !flops[r].busy endforall;
