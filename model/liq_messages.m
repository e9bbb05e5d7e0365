-- ----------------------------------------------------------------------------
-- liq_messages.m
-- Request tracker and quarantine walk, message level
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  ENTRIES       : 2;
  GENERATIONS   : 2;
  PARTITIONS    : 2;
  REQUESTERS    : 3;
  LINK_CREDITS  : 1;
  ERROR_DEPTH   : 1;
  OUTPUT_DEPTH  : 1;

  -- Each switch is true in the checked model. The Makefile clears one at a
  -- time to show the failure that the mechanism prevents.
  OWED_MARKS    : true;
  CREDIT_RETURN : true;
  DONE_AT_PORT  : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  EntryIndex   : 0..ENTRIES-1;
  Generation   : 0..GENERATIONS-1;
  Partition    : 0..PARTITIONS-1;
  StepCount    : 0..ENTRIES;
  CreditCount  : 0..LINK_CREDITS;
  ErrorCount   : 0..ERROR_DEPTH;
  OutputCount  : 0..OUTPUT_DEPTH;

  -- The value PARTITIONS stands for a line address that hits no range.
  Target       : 0..PARTITIONS;

  -- A requester has one request at a time and issues again only once no
  -- message of the last one is in flight. It therefore names the transaction
  -- ID and source node of exactly one live request.
  Requester    : scalarset(REQUESTERS);

  RequestPhase : enum { Idle, Waiting, Answered };
  MessagePlace : enum { NoMessage, OnLink, AtPeer };
  ResponseKind : enum { Forwarded, ErrorCompletion };

  TrackerEntry : record
    busy       : boolean;
    unsent     : boolean;
    generation : Generation;
    owed       : array [Generation] of boolean;
    requester  : Requester;
    target     : Target;
  end;

  -- walked is set when the walk answers a request whose message is still
  -- in flight. Only the checks and the guard of OWED_CLEAR read it.
  Request : record
    phase      : RequestPhase;
    place      : MessagePlace;
    index      : EntryIndex;
    generation : Generation;
    walked     : boolean;
  end;

  Response : record
    kind       : ResponseKind;
    requester  : Requester;
    target     : Target;
    sent       : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  entry        : array [EntryIndex] of TrackerEntry;
  request      : array [Requester] of Request;
  linkCredits  : CreditCount;

  fenced       : array [Partition] of boolean;
  stepsLeft    : array [Partition] of StepCount;
  circleDone   : array [Partition] of boolean;
  done         : array [Partition] of boolean;
  walkRow      : EntryIndex;

  errorQueue   : array [0..ERROR_DEPTH-1] of Response;
  errorCount   : ErrorCount;
  outputQueue  : array [0..OUTPUT_DEPTH-1] of Response;
  outputCount  : OutputCount;

-- ----------------------------------------------------------------------------
-- Tracker functions
-- ----------------------------------------------------------------------------

function entryFree(index : EntryIndex) : boolean;
begin
  return !entry[index].busy
       & exists g : Generation do !entry[index].owed[g] endexists;
end;

function allocationGeneration(index : EntryIndex) : Generation;
var generation : Generation;
begin
  generation := entry[index].generation;
  while entry[index].owed[generation] do
    generation := (generation + 1) % GENERATIONS;
  end;
  return generation;
end;

function targetFenced(target : Target) : boolean;
begin
  if target = PARTITIONS then
    return false;
  end;
  return fenced[target];
end;

function targetMasked(target : Target) : boolean;
begin
  if target = PARTITIONS then
    return false;
  end;
  return stepsLeft[target] > 0;
end;

function walkRuns() : boolean;
begin
  return (exists p : Partition do stepsLeft[p] > 0 endexists)
       | (exists i : EntryIndex do entry[i].busy & entry[i].unsent endexists);
end;

function errorPending(p : Partition) : boolean;
begin
  for i := 0 to ERROR_DEPTH-1 do
    if i < errorCount then
      if errorQueue[i].sent & errorQueue[i].target = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function errorAtOutput(p : Partition) : boolean;
begin
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < outputCount then
      if outputQueue[i].kind = ErrorCompletion
         & outputQueue[i].sent & outputQueue[i].target = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function requestsOnLink() : 0..REQUESTERS;
var count : 0..REQUESTERS;
begin
  count := 0;
  for who : Requester do
    if request[who].place = OnLink then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure freeEntry(index : EntryIndex);
begin
  entry[index].busy := false;
  entry[index].unsent := false;
  entry[index].generation := (entry[index].generation + 1) % GENERATIONS;
  undefine entry[index].requester;
  undefine entry[index].target;
end;

procedure answer(who : Requester);
begin
  assert request[who].phase = Waiting "request answered twice";
  request[who].phase := Answered;
end;

procedure clearMessage(who : Requester);
begin
  request[who].place := NoMessage;
  request[who].walked := false;
  undefine request[who].index;
  undefine request[who].generation;
end;

-- ----------------------------------------------------------------------------
-- Queues toward the mesh
-- ----------------------------------------------------------------------------

procedure pushOutput(response : Response);
begin
  assert outputCount < OUTPUT_DEPTH "mesh response queue overflow";
  outputQueue[outputCount] := response;
  outputCount := outputCount + 1;
end;

procedure pushError(response : Response);
begin
  assert errorCount < ERROR_DEPTH "error-response queue overflow";
  errorQueue[errorCount] := response;
  errorCount := errorCount + 1;
end;

function popError() : Response;
var head : Response;
begin
  head := errorQueue[0];
  for i := 0 to ERROR_DEPTH-1 do
    if i < ERROR_DEPTH-1 then
      errorQueue[i] := errorQueue[i+1];
    end;
  end;
  undefine errorQueue[ERROR_DEPTH-1];
  errorCount := errorCount - 1;
  return head;
end;

function popOutput() : Response;
var head : Response;
begin
  head := outputQueue[0];
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < OUTPUT_DEPTH-1 then
      outputQueue[i] := outputQueue[i+1];
    end;
  end;
  undefine outputQueue[OUTPUT_DEPTH-1];
  outputCount := outputCount - 1;
  return head;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i : EntryIndex do
    entry[i].busy := false;
    entry[i].unsent := false;
    entry[i].generation := 0;
    for g : Generation do
      entry[i].owed[g] := false;
    end;
    undefine entry[i].requester;
    undefine entry[i].target;
  end;

  for who : Requester do
    request[who].phase := Idle;
    clearMessage(who);
  end;

  linkCredits := LINK_CREDITS;

  for p : Partition do
    fenced[p] := false;
    stepsLeft[p] := 0;
    circleDone[p] := false;
    done[p] := false;
  end;
  walkRow := 0;

  undefine errorQueue;
  errorCount := 0;
  undefine outputQueue;
  outputCount := 0;
end;

-- ----------------------------------------------------------------------------
-- Outbound request
-- ----------------------------------------------------------------------------

-- The link credit is taken at O0 for every header. A header blocked at O3
-- hands it back, because nothing goes out on the link for it.
ruleset who : Requester; target : Target; index : EntryIndex do
  rule "issue request"
    request[who].phase = Idle
    & request[who].place = NoMessage
    & linkCredits > 0
    & entryFree(index)
  ==>
  var blocked : boolean;
  begin
    blocked := target = PARTITIONS | targetFenced(target);

    entry[index].busy := true;
    entry[index].unsent := blocked;
    entry[index].generation := allocationGeneration(index);
    entry[index].requester := who;
    entry[index].target := target;
    request[who].phase := Waiting;

    if blocked then
      if !CREDIT_RETURN then
        linkCredits := linkCredits - 1;
      end;
    else
      linkCredits := linkCredits - 1;
      request[who].place := OnLink;
      request[who].index := index;
      request[who].generation := entry[index].generation;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Peer
-- ----------------------------------------------------------------------------

ruleset who : Requester do
  rule "peer takes request"
    request[who].place = OnLink
  ==>
  begin
    request[who].place := AtPeer;
    linkCredits := linkCredits + 1;
  end;

  -- A faulted partition may never answer. Only a request that the walk has
  -- already answered may lose its response, since any other would hang.
  rule "peer loses response"
    request[who].place = AtPeer & request[who].walked
  ==>
  begin
    clearMessage(who);
  end;
end;

-- ----------------------------------------------------------------------------
-- Response lookup
-- ----------------------------------------------------------------------------

ruleset who : Requester do
  rule "response arrives"
    request[who].place = AtPeer & outputCount < OUTPUT_DEPTH
  ==>
  var index      : EntryIndex;
      generation : Generation;
      response   : Response;
  begin
    index := request[who].index;
    generation := request[who].generation;

    if entry[index].busy
       & !entry[index].unsent
       & entry[index].generation = generation then
      assert entry[index].requester = who
        "response delivered to another request";
      answer(entry[index].requester);
      response.kind := Forwarded;
      response.requester := entry[index].requester;
      undefine response.target;
      undefine response.sent;
      pushOutput(response);
      freeEntry(index);

    elsif entry[index].owed[generation] then
      assert request[who].walked "late response of a request not walked";
      entry[index].owed[generation] := false;

    else
      assert !OWED_MARKS "stale response from a peer that answers once";
    end;

    clearMessage(who);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fences and walk
-- ----------------------------------------------------------------------------

ruleset p : Partition do
  rule "fence rises"
    !fenced[p]
  ==>
  begin
    fenced[p] := true;
    stepsLeft[p] := ENTRIES;
    circleDone[p] := false;
  end;

  rule "fence falls"
    fenced[p]
  ==>
  begin
    fenced[p] := false;
    stepsLeft[p] := 0;
    circleDone[p] := false;
    done[p] := false;
  end;

  rule "quarantine done"
    fenced[p]
    & circleDone[p]
    & !done[p]
    & !errorPending(p)
    & !(DONE_AT_PORT & errorAtOutput(p))
  ==>
  begin
    done[p] := true;
  end;
end;

rule "walk step"
  walkRuns() & errorCount < ERROR_DEPTH
==>
var index    : EntryIndex;
    owner    : Requester;
    response : Response;
begin
  index := walkRow;

  if entry[index].busy
     & (entry[index].unsent | targetMasked(entry[index].target)) then
    owner := entry[index].requester;
    answer(owner);
    response.kind := ErrorCompletion;
    response.requester := owner;
    response.target := entry[index].target;
    response.sent := !entry[index].unsent;
    pushError(response);

    if !entry[index].unsent then
      assert request[owner].place != NoMessage "sent entry without a message";
      request[owner].walked := true;
      if OWED_MARKS then
        entry[index].owed[entry[index].generation] := true;
      end;
    end;
    freeEntry(index);
  end;

  for p : Partition do
    if stepsLeft[p] > 0 then
      stepsLeft[p] := stepsLeft[p] - 1;
      if stepsLeft[p] = 0 then
        circleDone[p] := true;
      end;
    end;
  end;
  walkRow := (walkRow + 1) % ENTRIES;
end;

-- ----------------------------------------------------------------------------
-- Mesh response channel
-- ----------------------------------------------------------------------------

rule "error response joins mesh queue"
  errorCount > 0 & outputCount < OUTPUT_DEPTH
==>
begin
  pushOutput(popError());
end;

rule "response leaves on mesh"
  outputCount > 0
==>
var head : Response;
begin
  head := popOutput();
  assert request[head.requester].phase = Answered "completion without answer";
  request[head.requester].phase := Idle;
end;

-- ----------------------------------------------------------------------------
-- OWED_CLEAR
-- ----------------------------------------------------------------------------

-- Software writes the register only once no walked request can still be
-- answered. The write clears the marks of every partition.
rule "owed clear"
  (exists i : EntryIndex do
     exists g : Generation do entry[i].owed[g] endexists endexists)
  & !(exists who : Requester do
        request[who].place != NoMessage & request[who].walked endexists)
==>
begin
  for i : EntryIndex do
    for g : Generation do
      entry[i].owed[g] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "link credits are conserved"
  linkCredits + requestsOnLink() = LINK_CREDITS;

invariant "entry and request agree"
  forall i : EntryIndex do
    entry[i].busy -> request[entry[i].requester].phase = Waiting
  endforall
  & forall who : Requester do
      request[who].phase = Waiting
      -> exists i : EntryIndex do
           entry[i].busy & entry[i].requester = who
         endexists
    endforall;

invariant "message carries its entry's tag"
  forall who : Requester do
    (request[who].place != NoMessage & !request[who].walked)
    -> (entry[request[who].index].busy
        & !entry[request[who].index].unsent
        & entry[request[who].index].generation = request[who].generation
        & entry[request[who].index].requester = who)
  endforall;

invariant "done only after the partition's errors have left"
  forall p : Partition do
    done[p]
    -> (!errorPending(p)
        & !errorAtOutput(p)
        & forall i : EntryIndex do
            !(entry[i].busy & !entry[i].unsent & entry[i].target = p)
          endforall)
  endforall;

cover "late response still in flight after done"
  exists p : Partition do
    done[p]
    & exists who : Requester do
        request[who].walked & request[who].place != NoMessage
      endexists
  endexists;

cover "entry fully owed"
  exists i : EntryIndex do
    forall g : Generation do entry[i].owed[g] endforall
  endexists;

cover "tracker full while a request waits"
  (forall i : EntryIndex do !entryFree(i) endforall)
  & exists who : Requester do
      request[who].phase = Idle & request[who].place = NoMessage
    endexists;

liveness "tracker drains and credits return"
  linkCredits = LINK_CREDITS
  & errorCount = 0
  & outputCount = 0
  & forall i : EntryIndex do !entry[i].busy endforall
  & forall who : Requester do
      request[who].phase = Idle & request[who].place = NoMessage
    endforall;
