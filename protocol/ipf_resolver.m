-- PARAMETERS
const
  NUM_WAVES : 2;
  NUM_IDS : 2;
  PREFETCH_LIMIT : 1;      -- prefetch share of the ORT, 12 of 16 scaled to 1 of 2
  FILL_DEPTH : 2;

  -- Fault selection for the failure runs. 0 is the design as specified.
  --   1  merge stage ignores the filling bit (DR-01)
  --   2  fill write ignores woken waves that have not read (DR-04)
  --   3  waiter mask captured at the fill handshake (M-8)
  --   4  redirect keeps the hold of a woken wave (M-7)
  --   5  redirect cancels the read but not the lookup in the resolver (M-7)
  --   6  stage 5 ignores allocations of the previous and the same cycle (M-10)
  --   7  fill write issued in the cycle after a write to the same slot (M-11)
  FAULT : 0;

type
  Wave : 0..NUM_WAVES-1;
  WaveOrNone : 0..NUM_WAVES;      -- NUM_WAVES is none
  Id : 0..NUM_IDS-1;
  IdOrNone : 0..NUM_IDS;          -- NUM_IDS is none
  Line : enum { LineA, LineB };   -- same bank and set, different tags
  Candidate : 0..2;               -- none, LineA, LineB
  WaveState : enum { Idle, Fetch, Wait, Woken };
  Mask : array [Wave] of boolean;

  OrtEntry : record
    valid : boolean;
    sent : boolean;
    filling : boolean;
    prefetch : boolean;
    line : Line;
    waiters : Mask;
  end;

  WaveEntry : record
    state : WaveState;
    pc : Line;
    epoch : boolean;
    entry : Id;
    hold : boolean;               -- woken and not yet read
  end;

  FillEntry : record
    id : Id;
    data : Line;
    waiters : Mask;               -- fault 3 only
  end;

  FillStage : record
    valid : boolean;
    id : Id;
    waiters : Mask;               -- fault 3 only
  end;

  ReadStage : record
    valid : boolean;
    wave : Wave;
    hit : boolean;
    data : Line;
  end;

  LookupStage : record
    valid : boolean;
    wave : Wave;
    line : Line;
    match : IdOrNone;
  end;

  CandStage : record
    valid : boolean;
    line : Line;
    hit : boolean;
    match : IdOrNone;
  end;

  LineReg : record
    valid : boolean;
    wave : Wave;
    epoch : boolean;
    addr : Line;
    data : Line;
  end;

var
  -- TABLES
  ort : array [Id] of OrtEntry;
  freeList : array [0..NUM_IDS-1] of Id;
  freeCount : 0..NUM_IDS;
  reqQueue : array [0..NUM_IDS-1] of Id;
  reqCount : 0..NUM_IDS;
  slot : record valid : boolean; tag : Line; data : Line; end;
  waves : array [Wave] of WaveEntry;

  -- FILL PATH
  fillInput : array [0..FILL_DEPTH-1] of FillEntry;
  fillCount : 0..FILL_DEPTH;
  wake : FillStage;               -- cycle 2
  release : FillStage;            -- cycle 3

  -- CANDIDATE PATH
  cand3 : CandStage;
  candHold : CandStage;
  cand4 : CandStage;
  cand5 : CandStage;

  -- DEMAND PATH
  read1 : ReadStage;              -- tag compare after the delivery read
  look2 : LookupStage;            -- drop, merge or allocate
  allocPrev : array [Line] of IdOrNone;

  -- LINE PORT
  lineOut : LineReg;

  -- INSTRUCTION CACHE
  held : array [Id] of record valid : boolean; line : Line; end;
  fillPortValid : boolean;
  fillPortId : Id;

  -- SEQUENCER AND INSTRUCTION BUFFER
  expectEpoch : array [Wave] of boolean;
  askedLine : array [Wave] of Line;
  served : array [Wave] of boolean;

-- HELPERS
function lineOf(c : Candidate) : Line;
begin
  if c = 1 then return LineA; else return LineB; endif;
end;

function anyHold() : boolean;
begin
  return exists w : Wave do waves[w].hold endexists;
end;

function ortEmpty() : boolean;
begin
  return forall e : Id do !ort[e].valid endforall;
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

-- With one slot in the model every fill targets the same set.
function writeIssue() : boolean;
begin
  return fillCount > 0
    & (FAULT = 2 | !anyHold())
    & (FAULT = 2 | FAULT = 7 | !wake.valid);
end;

function eligible(w : Wave; redirected : WaveOrNone) : boolean;
begin
  return (waves[w].state = Fetch | waves[w].state = Woken)
    & w != redirected
    & !(read1.valid & read1.wave = w)
    & !(look2.valid & look2.wave = w)
    & !lineOut.valid
    & !read1.valid
    & !writeIssue();
end;

function pickOk(p : WaveOrNone; redirected : WaveOrNone) : boolean;
begin
  if p = NUM_WAVES then
    return forall w : Wave do !eligible(w, redirected) endforall;
  else
    return eligible(p, redirected);
  endif;
end;

function matchOrt(l : Line) : IdOrNone;
begin
  for e : Id do
    if ort[e].valid & ort[e].line = l then return e; endif;
  endfor;
  return NUM_IDS;
end;

function allocate(l : Line; pf : boolean) : Id;
var e : Id;
begin
  e := freeList[0];
  for i : 0..NUM_IDS-2 do
    if i + 1 < freeCount then freeList[i] := freeList[i+1]; endif;
  endfor;
  freeCount := freeCount - 1;
  undefine freeList[freeCount];
  ort[e].valid := true;
  ort[e].sent := false;
  ort[e].filling := false;
  ort[e].prefetch := pf;
  ort[e].line := l;
  for w : Wave do ort[e].waiters[w] := false; endfor;
  reqQueue[reqCount] := e;
  reqCount := reqCount + 1;
  return e;
end;

procedure clearEntry(e : Id);
begin
  ort[e].valid := false;
  ort[e].sent := false;
  ort[e].filling := false;
  ort[e].prefetch := false;
  undefine ort[e].line;
  undefine ort[e].waiters;
end;

procedure clearFillStage(var s : FillStage);
begin
  s.valid := false;
  undefine s.id;
  undefine s.waiters;
end;

procedure clearCand(var s : CandStage);
begin
  s.valid := false;
  undefine s.line;
  undefine s.hit;
  undefine s.match;
end;

-- START
startstate
begin
  for e : Id do
    clearEntry(e);
    freeList[e] := e;
    held[e].valid := false;
    undefine held[e].line;
  endfor;
  freeCount := NUM_IDS;
  undefine reqQueue;
  reqCount := 0;
  slot.valid := false;
  undefine slot.tag;
  undefine slot.data;
  for w : Wave do
    waves[w].state := Idle;
    undefine waves[w].pc;
    waves[w].epoch := false;
    undefine waves[w].entry;
    waves[w].hold := false;
    expectEpoch[w] := false;
    undefine askedLine[w];
    served[w] := true;
  endfor;
  undefine fillInput;
  fillCount := 0;
  clearFillStage(wake);
  clearFillStage(release);
  clearCand(cand3);
  clearCand(candHold);
  clearCand(cand4);
  clearCand(cand5);
  undefine read1;
  read1.valid := false;
  undefine look2;
  look2.valid := false;
  for l : Line do allocPrev[l] := NUM_IDS; endfor;
  undefine lineOut;
  lineOut.valid := false;
  fillPortValid := false;
  undefine fillPortId;
end;

-- ONE CLOCK CYCLE
-- Inputs of the cycle: a redirect (wave rw, or none), a fill the cache
-- starts to present, req_ready, line_ready, the scanner candidate of the
-- line in cycle 2, and the arbiter pick among the eligible waves. Every
-- stage reads the registers as they were at the start of the cycle.
ruleset rw : WaveOrNone; rpc : Line; fp : IdOrNone; reqReady : boolean;
        lineReady : boolean; cand : Candidate; pick : WaveOrNone do
  rule "clock"
    (rw < NUM_WAVES | rpc = LineA)
    & (fp = NUM_IDS | (held[fp].valid & (!fillPortValid | fillCount < FILL_DEPTH)))
    & (!reqReady | reqCount > 0)
    & (!lineReady | lineOut.valid)
    & (cand = 0 | wake.valid)
    & pickOk(pick, rw)
  ==>
  var oldOrt : array [Id] of OrtEntry;
  var oldWaves : array [Wave] of WaveEntry;
  var oldSlot : record valid : boolean; tag : Line; data : Line; end;
  var oldFillCount : 0..FILL_DEPTH;
  var oldRead1 : ReadStage;
  var oldLook2 : LookupStage;
  var oldWake : FillStage;
  var oldRelease : FillStage;
  var oldCand3 : CandStage;
  var oldHold : CandStage;
  var oldCand4 : CandStage;
  var oldCand5 : CandStage;
  var oldAllocPrev : array [Line] of IdOrNone;
  var issue : boolean;
  var tagBusy : boolean;
  var presented : boolean;
  var newEpoch : boolean;
  var newExpect : boolean;
  var lineExpect : boolean;
  var demandLine : Line;
  var demandValid : boolean;
  var m : IdOrNone;
  var e : Id;
  var w : Wave;
  begin
    oldOrt := ort;
    oldWaves := waves;
    oldSlot := slot;
    oldFillCount := fillCount;
    oldRead1 := read1;
    oldLook2 := look2;
    oldWake := wake;
    oldRelease := release;
    oldCand3 := cand3;
    oldHold := candHold;
    oldCand4 := cand4;
    oldCand5 := cand5;
    oldAllocPrev := allocPrev;
    issue := writeIssue();
    for l : Line do allocPrev[l] := NUM_IDS; endfor;
    demandValid := false;
    undefine demandLine;

    -- redirect epoch, from the line presented in this cycle
    if rw < NUM_WAVES then
      presented := lineOut.valid & lineOut.wave = rw;
      if presented then
        newEpoch := !lineOut.epoch;
        newExpect := !lineOut.epoch;
      else
        newEpoch := !waves[rw].epoch;
        newExpect := !expectEpoch[rw];
      endif;
    endif;

    -- line port, the redirect of the same cycle counts first
    if lineReady then
      w := lineOut.wave;
      if rw = w then lineExpect := newExpect; else lineExpect := expectEpoch[w]; endif;
      if lineOut.epoch = lineExpect then
        assert !served[w] "second line for one redirect";
        assert lineOut.addr = askedLine[w] "line is not the one the wave asked for";
        assert lineOut.data = lineOut.addr "line carries another line's data";
        served[w] := true;
        undefine askedLine[w];
      endif;
      undefine lineOut;
      lineOut.valid := false;
    endif;

    -- request port
    if reqReady then
      e := reqQueue[0];
      assert !held[e].valid "request reuses an ID the cache still holds";
      held[e].valid := true;
      held[e].line := ort[e].line;
      ort[e].sent := true;
      for i : 0..NUM_IDS-2 do
        if i + 1 < reqCount then reqQueue[i] := reqQueue[i+1]; endif;
      endfor;
      reqCount := reqCount - 1;
      undefine reqQueue[reqCount];
    endif;

    -- stage 5, demand
    if oldLook2.valid & !(FAULT != 5 & rw = oldLook2.wave) then
      w := oldLook2.wave;
      m := oldLook2.match;
      if m = NUM_IDS & FAULT != 6 then m := oldAllocPrev[oldLook2.line]; endif;
      demandValid := true;
      demandLine := oldLook2.line;
      if m != NUM_IDS then
        assert oldOrt[m].valid & oldOrt[m].line = oldLook2.line "merge into a released entry";
        if oldOrt[m].filling & FAULT != 1 then
          waves[w].state := Fetch;
        else
          ort[m].waiters[w] := true;
          ort[m].prefetch := false;
          waves[w].state := Wait;
          waves[w].entry := m;
        endif;
      elsif freeCount > 0 then
        e := allocate(oldLook2.line, false);
        ort[e].waiters[w] := true;
        waves[w].state := Wait;
        waves[w].entry := e;
        allocPrev[oldLook2.line] := e;
      else
        waves[w].state := Fetch;
      endif;
    endif;
    undefine look2;
    look2.valid := false;

    -- stage 5, candidate
    if oldCand5.valid then
      m := oldCand5.match;
      if m = NUM_IDS & FAULT != 6 then m := oldAllocPrev[oldCand5.line]; endif;
      if m = NUM_IDS
         & !(FAULT != 6 & demandValid & demandLine = oldCand5.line)
         & freeCount > 0 & prefetchCount() < PREFETCH_LIMIT then
        e := allocate(oldCand5.line, true);
        allocPrev[oldCand5.line] := e;
      endif;
    endif;
    clearCand(cand5);

    -- stage 4, demand tag compare and ORT match
    if oldRead1.valid & !(rw = oldRead1.wave & (FAULT != 5 | oldRead1.hit)) then
      w := oldRead1.wave;
      if oldRead1.hit then
        assert oldRead1.data = oldWaves[w].pc "delivered line is not the one the wave asked for";
        lineOut.valid := true;
        lineOut.wave := w;
        lineOut.epoch := oldWaves[w].epoch;
        lineOut.addr := oldWaves[w].pc;
        lineOut.data := oldRead1.data;
        waves[w].state := Idle;
        undefine waves[w].pc;
      else
        look2.valid := true;
        look2.wave := w;
        look2.line := oldWaves[w].pc;
        m := NUM_IDS;
        for x : Id do
          if oldOrt[x].valid & oldOrt[x].line = oldWaves[w].pc then m := x; endif;
        endfor;
        look2.match := m;
      endif;
    endif;
    undefine read1;
    read1.valid := false;

    -- stage 4, candidate
    if oldCand4.valid & !oldCand4.hit then
      cand5.valid := true;
      cand5.line := oldCand4.line;
      m := NUM_IDS;
      for x : Id do
        if oldOrt[x].valid & oldOrt[x].line = oldCand4.line then m := x; endif;
      endfor;
      cand5.match := m;
    endif;
    clearCand(cand4);

    -- stage 3, candidate tag read, the delivery read has the port first
    tagBusy := pick != NUM_WAVES;
    clearCand(candHold);
    if oldHold.valid & !tagBusy then
      cand4.valid := true;
      cand4.line := oldHold.line;
      cand4.hit := oldSlot.valid & oldSlot.tag = oldHold.line;
      tagBusy := true;
    endif;
    if oldCand3.valid then
      if !tagBusy then
        cand4.valid := true;
        cand4.line := oldCand3.line;
        cand4.hit := oldSlot.valid & oldSlot.tag = oldCand3.line;
      else
        candHold.valid := true;
        candHold.line := oldCand3.line;
      endif;
    endif;
    clearCand(cand3);

    -- cycle 3, release
    if oldRelease.valid then
      clearEntry(oldRelease.id);
      freeList[freeCount] := oldRelease.id;
      freeCount := freeCount + 1;
    endif;
    clearFillStage(release);

    -- cycle 2, wake the waiters read from the ORT now
    if oldWake.valid then
      e := oldWake.id;
      for x : Wave do
        if ((FAULT = 3 & oldWake.waiters[x]) | (FAULT != 3 & oldOrt[e].waiters[x])) & x != rw then
          assert oldWaves[x].state = Wait & oldWaves[x].entry = e "woken wave was not waiting on this entry";
          waves[x].state := Woken;
          waves[x].hold := true;
          undefine waves[x].entry;
        endif;
        ort[e].waiters[x] := false;
      endfor;
      release.valid := true;
      release.id := e;
      if cand != 0 then
        cand3.valid := true;
        cand3.line := lineOf(cand);
      endif;
    endif;
    clearFillStage(wake);

    -- cycle 1, data and tag write, entry filling
    if issue then
      e := fillInput[0].id;
      assert fillInput[0].data = ort[e].line "fill data belongs to another line";
      slot.valid := true;
      slot.tag := ort[e].line;
      slot.data := fillInput[0].data;
      ort[e].filling := true;
      wake.valid := true;
      wake.id := e;
      if FAULT = 3 then wake.waiters := fillInput[0].waiters; endif;
      for i : 0..FILL_DEPTH-2 do
        if i + 1 < fillCount then fillInput[i] := fillInput[i+1]; endif;
      endfor;
      fillCount := fillCount - 1;
      undefine fillInput[fillCount];
    endif;

    -- cycle 0, fill handshake, fill_ready registered from the second entry
    if fillPortValid & oldFillCount < FILL_DEPTH then
      assert oldOrt[fillPortId].valid & oldOrt[fillPortId].sent "fill for an ID that was not sent";
      fillInput[fillCount].id := fillPortId;
      fillInput[fillCount].data := oldOrt[fillPortId].line;
      if FAULT = 3 then fillInput[fillCount].waiters := oldOrt[fillPortId].waiters; endif;
      fillCount := fillCount + 1;
      fillPortValid := false;
      undefine fillPortId;
    endif;

    -- cache presents a fill
    if fp != NUM_IDS then
      fillPortValid := true;
      fillPortId := fp;
      held[fp].valid := false;
      undefine held[fp].line;
    endif;

    -- delivery read, invisible to a write issued in the same cycle
    if pick != NUM_WAVES then
      w := pick;
      if oldWaves[w].state = Woken then
        assert oldSlot.valid & oldSlot.tag = oldWaves[w].pc "woken wave finds its line overwritten";
        waves[w].state := Fetch;
        waves[w].hold := false;
      endif;
      read1.valid := true;
      read1.wave := w;
      read1.hit := oldSlot.valid & oldSlot.tag = oldWaves[w].pc;
      if read1.hit then read1.data := oldSlot.data; endif;
    endif;

    -- redirect
    if rw < NUM_WAVES then
      w := rw;
      waves[w].epoch := newEpoch;
      expectEpoch[w] := newExpect;
      for x : Id do
        if ort[x].valid then ort[x].waiters[w] := false; endif;
      endfor;
      if FAULT = 3 then
        if wake.valid then wake.waiters[w] := false; endif;
        for i : 0..FILL_DEPTH-1 do
          if i < fillCount then fillInput[i].waiters[w] := false; endif;
        endfor;
      endif;
      waves[w].state := Fetch;
      waves[w].pc := rpc;
      undefine waves[w].entry;
      if FAULT != 4 then waves[w].hold := false; endif;
      askedLine[w] := rpc;
      served[w] := false;
    endif;
  endrule;
endruleset;

-- OWNERSHIP
function onFreeList(e : Id) : boolean;
begin
  return exists i : 0..NUM_IDS-1 do i < freeCount & freeList[i] = e endexists;
end;

invariant "ID is either free or owned by one entry"
  forall e : Id do ort[e].valid != onFreeList(e) endforall;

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
    held[e].valid -> (ort[e].valid & ort[e].sent & !ort[e].filling & ort[e].line = held[e].line)
  endforall;

invariant "prefetch share"
  prefetchCount() <= PREFETCH_LIMIT;

-- DATA
invariant "slot data matches its tag"
  slot.valid -> slot.data = slot.tag;

invariant "woken wave finds its line in the slot"
  forall w : Wave do
    waves[w].state = Woken -> (slot.valid & slot.tag = waves[w].pc)
  endforall;

-- ORDER
invariant "block and instruction buffer agree on the epoch"
  forall w : Wave do waves[w].epoch = expectEpoch[w] endforall;

-- PROGRESS
ruleset w : Wave do
  liveness "every redirect can be answered" served[w];
endruleset;

liveness "ORT can drain" ortEmpty();

-- REACHED
cover "both entries outstanding" forall e : Id do ort[e].valid endforall;
cover "fill waits behind a woken wave" fillCount > 0 & anyHold();
cover "demand lookup meets a filling entry"
  look2.valid & look2.match != NUM_IDS & ort[look2.match].filling;
cover "demand lookup meets last cycle's allocation"
  look2.valid & look2.match = NUM_IDS & allocPrev[look2.line] != NUM_IDS;
cover "candidate waits for the tag port" candHold.valid;
cover "prefetch entry outstanding" prefetchCount() = 1;
cover "stale line presented" lineOut.valid & lineOut.epoch != waves[lineOut.wave].epoch;
