-- PARAMETERS
const
  NUM_WAVES : 2;
  NUM_IDS : 2;
  PREFETCH_LIMIT : 1;      -- prefetch share of the ORT, 12 of 16 scaled to 1 of 2
  LINE_DEPTH : 2;          -- line output entries seen by the port, presented and next
  FILL_DEPTH : 2;          -- fill input entries

  -- Fault selection for the failure runs. 0 is the design as specified.
  --   1  fill ID check ignores the sent bit (DR-07)
  --   2  redirect always toggles the epoch (M-6)
  --   3  invalidate walks without waiting for the ORT to drain (DR-10)
  --   4  invalidate walks while a woken wave still holds the slot (M-13)
  FAULT : 0;

type
  Wave : 0..NUM_WAVES-1;
  Id : 0..NUM_IDS-1;
  Line : enum { LineA, LineB };   -- same bank and set, different tags
  Candidate : 0..2;               -- none, LineA, LineB
  WaveState : enum { Idle, Fetch, Wait, Woken };
  InvState : enum { InvIdle, InvDrain };

  OrtEntry : record
    valid : boolean;
    sent : boolean;
    prefetch : boolean;
    line : Line;
    stale : boolean;              -- ghost: allocated before the last invalidate
    waiters : array [Wave] of boolean;
  end;

  WaveEntry : record
    state : WaveState;
    pc : Line;
    epoch : boolean;
    entry : Id;
  end;

  FillMsg : record
    id : Id;
    data : Line;
    stale : boolean;
    stray : boolean;              -- ghost: not an answer to any request
    accept : boolean;             -- ID check made at the handshake
  end;

  LineMsg : record
    wave : Wave;
    epoch : boolean;
    addr : Line;
    data : Line;
  end;

var
  -- BLOCK
  ort : array [Id] of OrtEntry;
  freeList : array [0..NUM_IDS-1] of Id;
  freeCount : 0..NUM_IDS;
  lastFreed : Id;                 -- ghost, for the reuse order check
  reqQueue : array [0..NUM_IDS-1] of Id;
  reqCount : 0..NUM_IDS;
  slotValid : boolean;
  slotTag : Line;
  slotData : Line;
  slotStale : boolean;
  waves : array [Wave] of WaveEntry;
  fillInput : array [0..FILL_DEPTH-1] of FillMsg;
  fillCount : 0..FILL_DEPTH;
  lineOut : array [0..LINE_DEPTH-1] of LineMsg;
  lineCount : 0..LINE_DEPTH;
  invalidate : InvState;

  -- INSTRUCTION CACHE
  held : array [Id] of record valid : boolean; line : Line; stale : boolean; end;
  fillPortValid : boolean;
  fillPort : FillMsg;

  -- SEQUENCER AND INSTRUCTION BUFFER
  expectEpoch : array [Wave] of boolean;
  askedLine : array [Wave] of Line;
  served : array [Wave] of boolean;

-- HELPERS
function lineOf(c : Candidate) : Line;
begin
  if c = 1 then return LineA; else return LineB; endif;
end;

function entryFor(l : Line) : 0..NUM_IDS;
begin
  for e : Id do
    if ort[e].valid & ort[e].line = l then return e; endif;
  endfor;
  return NUM_IDS;
end;

function prefetchCount() : 0..NUM_IDS;
var n : 0..NUM_IDS;
begin
  n := 0;
  for e : Id do
    if ort[e].valid & ort[e].prefetch then n := n + 1; endif;
  endfor;
  return n;
end;

function ortEmpty() : boolean;
begin
  return forall e : Id do !ort[e].valid endforall;
end;

function anyWoken() : boolean;
begin
  return exists w : Wave do waves[w].state = Woken endexists;
end;

procedure clearEntry(e : Id);
begin
  ort[e].valid := false;
  ort[e].sent := false;
  ort[e].prefetch := false;
  undefine ort[e].line;
  undefine ort[e].stale;
  undefine ort[e].waiters;
end;

procedure freeId(e : Id);
begin
  clearEntry(e);
  freeList[freeCount] := e;
  freeCount := freeCount + 1;
  if freeCount = NUM_IDS then lastFreed := e; else undefine lastFreed; endif;
end;

function allocate(l : Line; pf : boolean) : Id;
var e : Id;
begin
  e := freeList[0];
  if freeCount = NUM_IDS & !isundefined(lastFreed) then
    assert e != lastFreed "ID reused before the least recently freed one";
  endif;
  for i : 0..NUM_IDS-2 do
    if i + 1 < freeCount then freeList[i] := freeList[i+1]; endif;
  endfor;
  freeCount := freeCount - 1;
  undefine freeList[freeCount];
  undefine lastFreed;
  ort[e].valid := true;
  ort[e].sent := false;
  ort[e].prefetch := pf;
  ort[e].line := l;
  ort[e].stale := false;
  for w : Wave do ort[e].waiters[w] := false; endfor;
  reqQueue[reqCount] := e;
  reqCount := reqCount + 1;
  return e;
end;

procedure pushLine(w : Wave; a : Line; d : Line);
begin
  lineOut[lineCount].wave := w;
  lineOut[lineCount].epoch := waves[w].epoch;
  lineOut[lineCount].addr := a;
  lineOut[lineCount].data := d;
  lineCount := lineCount + 1;
end;

procedure popLine();
begin
  for i : 0..LINE_DEPTH-2 do
    if i + 1 < lineCount then lineOut[i] := lineOut[i+1]; endif;
  endfor;
  lineCount := lineCount - 1;
  undefine lineOut[lineCount];
end;

-- Lines of the wave behind the presented one are dropped.
procedure discardLines(w : Wave);
var keep : 0..LINE_DEPTH;
var kept : array [0..LINE_DEPTH-1] of LineMsg;
begin
  keep := 0;
  undefine kept;
  for i : 0..LINE_DEPTH-1 do
    if i < lineCount then
      if i = 0 | lineOut[i].wave != w then
        kept[keep] := lineOut[i];
        keep := keep + 1;
      endif;
    endif;
  endfor;
  lineOut := kept;
  lineCount := keep;
end;

procedure popFill();
begin
  for i : 0..FILL_DEPTH-2 do
    if i + 1 < fillCount then fillInput[i] := fillInput[i+1]; endif;
  endfor;
  fillCount := fillCount - 1;
  undefine fillInput[fillCount];
end;

-- START
startstate
begin
  for e : Id do
    clearEntry(e);
    freeList[e] := e;
    held[e].valid := false;
    undefine held[e].line;
    undefine held[e].stale;
  endfor;
  freeCount := NUM_IDS;
  undefine lastFreed;
  undefine reqQueue;
  reqCount := 0;
  slotValid := false;
  undefine slotTag;
  undefine slotData;
  undefine slotStale;
  for w : Wave do
    waves[w].state := Idle;
    undefine waves[w].pc;
    waves[w].epoch := false;
    undefine waves[w].entry;
    expectEpoch[w] := false;
    undefine askedLine[w];
    served[w] := true;
  endfor;
  undefine fillInput;
  fillCount := 0;
  undefine lineOut;
  lineCount := 0;
  invalidate := InvIdle;
  fillPortValid := false;
  undefine fillPort;
end;

-- REDIRECT PORT
-- redir_ready is always high, so the redirect is taken in any state.
ruleset w : Wave; pc : Line do
  rule "redirect"
  true
  ==>
  var presented : boolean;
  var presentedEpoch : boolean;
  begin
    presented := lineCount > 0 & lineOut[0].wave = w;
    if presented then presentedEpoch := lineOut[0].epoch; endif;

    if presented & FAULT != 2 then
      waves[w].epoch := !presentedEpoch;
      expectEpoch[w] := !presentedEpoch;
    else
      waves[w].epoch := !waves[w].epoch;
      expectEpoch[w] := !expectEpoch[w];
    endif;

    for e : Id do
      if ort[e].valid then ort[e].waiters[w] := false; endif;
    endfor;
    discardLines(w);
    waves[w].state := Fetch;
    waves[w].pc := pc;
    undefine waves[w].entry;

    askedLine[w] := pc;
    served[w] := false;
  endrule;
endruleset;

-- DELIVERY READ AND DEMAND LOOKUP
ruleset w : Wave do
  rule "read"
  (waves[w].state = Fetch | waves[w].state = Woken) & lineCount < LINE_DEPTH
  ==>
  var e : 0..NUM_IDS;
  begin
    if slotValid & slotTag = waves[w].pc then
      pushLine(w, waves[w].pc, slotData);
      waves[w].state := Idle;
      undefine waves[w].pc;
    else
      assert waves[w].state != Woken "woken wave finds its line overwritten";
      e := entryFor(waves[w].pc);
      if e != NUM_IDS then
        ort[e].waiters[w] := true;
        ort[e].prefetch := false;
        waves[w].state := Wait;
        waves[w].entry := e;
      elsif invalidate != InvDrain & freeCount > 0 then
        e := allocate(waves[w].pc, false);
        ort[e].waiters[w] := true;
        waves[w].state := Wait;
        waves[w].entry := e;
      endif;
    endif;
  endrule;
endruleset;

-- REQUEST PORT
-- The block can only tell a stray fill from an answer by the ORT state at
-- the fill handshake, so the cache takes no request for an ID while it
-- presents a stray fill with that ID.
rule "request handshake"
  reqCount > 0
  & !(fillPortValid & fillPort.stray & fillPort.id = reqQueue[0])
==>
var e : Id;
begin
  e := reqQueue[0];
  assert !held[e].valid "request reuses an ID the cache still holds";
  held[e].valid := true;
  held[e].line := ort[e].line;
  held[e].stale := ort[e].stale;
  ort[e].sent := true;
  for i : 0..NUM_IDS-2 do
    if i + 1 < reqCount then reqQueue[i] := reqQueue[i+1]; endif;
  endfor;
  reqCount := reqCount - 1;
  undefine reqQueue[reqCount];
endrule;

-- CACHE RETURNS FILLS IN ANY ORDER
ruleset e : Id do
  rule "cache fill"
  held[e].valid & !fillPortValid
  ==>
  begin
    fillPortValid := true;
    fillPort.id := e;
    fillPort.data := held[e].line;
    fillPort.stale := held[e].stale;
    fillPort.stray := false;
    undefine fillPort.accept;
    held[e].valid := false;
    undefine held[e].line;
    undefine held[e].stale;
  endrule;
endruleset;

-- A fill for an ID the cache does not hold is a cache error. It is injected
-- to check that the block drops and counts it.
ruleset e : Id do
  rule "stray fill"
  !held[e].valid & !fillPortValid
  ==>
  begin
    fillPortValid := true;
    fillPort.id := e;
    fillPort.data := LineA;
    fillPort.stale := false;
    fillPort.stray := true;
    undefine fillPort.accept;
  endrule;
endruleset;

-- FILL PORT
-- The sent bit is cleared at the handshake, so a second fill with the same
-- ID is dropped even while the first still waits in the fill input.
rule "fill handshake"
  fillPortValid & fillCount < FILL_DEPTH
==>
begin
  fillInput[fillCount] := fillPort;
  fillInput[fillCount].accept := ort[fillPort.id].valid & (ort[fillPort.id].sent | FAULT = 1);
  if ort[fillPort.id].valid then ort[fillPort.id].sent := false; endif;
  fillCount := fillCount + 1;
  fillPortValid := false;
  undefine fillPort;
endrule;

rule "fill drop"
  fillCount > 0 & !fillInput[0].accept
==>
begin
  assert fillInput[0].stray "fill for an outstanding request dropped";
  popFill();
endrule;

-- The head waits while a woken wave holds the slot.
ruleset c : Candidate do
  rule "fill install"
  fillCount > 0 & fillInput[0].accept & !anyWoken()
  ==>
  var e : Id;
  var p : 0..NUM_IDS;
  begin
    e := fillInput[0].id;
    assert !fillInput[0].stray "fill the cache never sent is installed";
    assert fillInput[0].data = ort[e].line "fill data belongs to another line";

    slotValid := true;
    slotTag := ort[e].line;
    slotData := fillInput[0].data;
    slotStale := fillInput[0].stale;

    for w : Wave do
      if ort[e].waiters[w] then
        assert waves[w].state = Wait & waves[w].entry = e "woken wave was not waiting on this entry";
        waves[w].state := Woken;
        undefine waves[w].entry;
      endif;
    endfor;
    freeId(e);
    popFill();

    -- scanner candidate from the new line
    if c != 0 then
      if !(slotValid & slotTag = lineOf(c)) & entryFor(lineOf(c)) = NUM_IDS
         & invalidate != InvDrain & freeCount > 0 & prefetchCount() < PREFETCH_LIMIT then
        p := allocate(lineOf(c), true);
      endif;
    endif;
  endrule;
endruleset;

-- LINE PORT
rule "line handshake"
  lineCount > 0
==>
var w : Wave;
begin
  w := lineOut[0].wave;
  if lineOut[0].epoch = expectEpoch[w] then
    assert !served[w] "second line for one redirect";
    assert lineOut[0].addr = askedLine[w] "line is not the one the wave asked for";
    assert lineOut[0].data = lineOut[0].addr "line carries another line's data";
    served[w] := true;
    undefine askedLine[w];
  endif;
  popLine();
endrule;

-- STREAM-BUFFER INVALIDATE
rule "invalidate write"
  invalidate = InvIdle
==>
begin
  invalidate := InvDrain;
  for e : Id do
    if ort[e].valid then ort[e].stale := true; endif;
    if held[e].valid then held[e].stale := true; endif;
  endfor;
  if fillPortValid then fillPort.stale := true; endif;
  for i : 0..FILL_DEPTH-1 do
    if i < fillCount then fillInput[i].stale := true; endif;
  endfor;
  if slotValid then slotStale := true; endif;
endrule;

rule "invalidate walk"
  invalidate = InvDrain
  & (FAULT = 3 | (ortEmpty() & fillCount = 0))
  & (FAULT = 4 | !anyWoken())
==>
begin
  slotValid := false;
  undefine slotTag;
  undefine slotData;
  undefine slotStale;
  invalidate := InvIdle;
endrule;

-- OWNERSHIP
function onFreeList(e : Id) : boolean;
begin
  return exists i : 0..NUM_IDS-1 do i < freeCount & freeList[i] = e endexists;
end;

invariant "ID is either free or owned by one entry"
  forall e : Id do ort[e].valid != onFreeList(e) endforall
  & forall i : 0..NUM_IDS-1 do forall j : 0..NUM_IDS-1 do
      (i < j & j < freeCount) -> freeList[i] != freeList[j]
    endforall endforall;

invariant "line has at most one outstanding entry"
  forall a : Id do forall b : Id do
    (a != b & ort[a].valid & ort[b].valid) -> ort[a].line != ort[b].line
  endforall endforall;

invariant "waiting wave is in the mask of an entry for its line"
  forall w : Wave do
    waves[w].state = Wait ->
      (ort[waves[w].entry].valid & ort[waves[w].entry].line = waves[w].pc
       & ort[waves[w].entry].waiters[w])
  endforall;

invariant "waiter mask names only waves waiting on that entry"
  forall e : Id do forall w : Wave do
    (ort[e].valid & ort[e].waiters[w]) -> (waves[w].state = Wait & waves[w].entry = e)
  endforall endforall;

invariant "cache holds only sent requests"
  forall e : Id do
    held[e].valid -> (ort[e].valid & ort[e].sent & ort[e].line = held[e].line)
  endforall;

invariant "request queue holds only unsent entries"
  forall i : 0..NUM_IDS-1 do
    i < reqCount -> (ort[reqQueue[i]].valid & !ort[reqQueue[i]].sent)
  endforall;

invariant "prefetch share"
  prefetchCount() <= PREFETCH_LIMIT;

-- DATA
invariant "slot data matches its tag"
  slotValid -> slotData = slotTag;

invariant "woken wave finds its line in the slot"
  forall w : Wave do
    waves[w].state = Woken -> (slotValid & slotTag = waves[w].pc)
  endforall;

invariant "no line from before a finished invalidate"
  (invalidate != InvDrain & slotValid) -> !slotStale;

-- ORDER
invariant "block and instruction buffer agree on the epoch"
  forall w : Wave do waves[w].epoch = expectEpoch[w] endforall;

-- PROGRESS
ruleset w : Wave do
  liveness "every redirect can be answered" served[w];
endruleset;

liveness "invalidate can finish" invalidate != InvDrain;

liveness "ORT can drain" ortEmpty();

-- REACHED
cover "both entries outstanding" forall e : Id do ort[e].valid endforall;
cover "fill input full" fillCount = FILL_DEPTH;
cover "fill waits behind a woken wave" fillCount > 0 & fillInput[0].accept & anyWoken();
cover "stray fill in the fill input" exists i : 0..FILL_DEPTH-1 do i < fillCount & fillInput[i].stray endexists;
cover "invalidate drains with an entry outstanding" invalidate = InvDrain & !ortEmpty();
cover "stale line presented" lineCount > 0 & lineOut[0].epoch != waves[lineOut[0].wave].epoch;
