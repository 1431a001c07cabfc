const
  BUCKETS: 2;
  DEPTH: 7;                  -- E2 to E8
  WINDOW: 4;                 -- outcome registers of E6 to E9
  CREDITS: 4;
  VERSIONS: 16;
  TRAFFIC: 0;                -- 0 any mix, 1 one command every 4th edge to bucket 0
  HAND: true;
  STATUS_WRITE: 6;           -- edges from the E2 load to the status write of a LOOKUP, PIN, UNPIN, CLEAN or visit
  RETIRE_DELAY: 2;           -- edges from the last SRAM write to retirement
  WAY_SLOT: true;            -- no E2 load whose read meets a way write
  INTERLOCK: true;
  MAX_WAIT: 3;

type
  Bucket: 0..BUCKETS-1;
  Stage: 0..DEPTH-1;
  Version: 0..VERSIONS-1;
  Seq: 0..CREDITS-1;
  Count: 0..CREDITS;
  Phase: 0..3;
  Life: 0..4;
  Age: 0..DEPTH + 1;

  -- STATUS stands for LOOKUP, PIN, UNPIN and CLEAN, SPLIT for MAP and TRIM
  Kind: enum { STATUS, SPLIT, VISIT };

  Command: record
    kind: Kind;
    bucket: Bucket;
    seq: Seq;                -- older commands not yet at E8, undefined for a visit of the hand
    wantWays: Version;       -- versions left by every older command
    wantStatus: Version;
    readWays: Version;       -- SRAM word taken at E3
    readStatus: Version;     -- undefined after a read during a write
  end;

  Slot: record
    busy: boolean;
    cmd: Command;
  end;

  Request: record
    busy: boolean;
    kind: Kind;
    bucket: Bucket;
    seq: Seq;
  end;

  Entry: record
    bucket: Bucket;
    ways: Version;
    status: Version;
    life: Life;              -- edges left before retirement
    age: Age;                -- edges since the publishing command was loaded
  end;

var
  pipe: array [Stage] of Slot;
  window: array [0..WINDOW-1] of Entry;
  windowCount: 0..WINDOW;
  router: Request;           -- top register E1
  waiting: array [0..CREDITS-1] of Request;
  waitCount: Count;
  resultCount: Count;
  credits: Count;
  issueSeq: Count;           -- commands issued and not yet at E8
  sramWays: array [Bucket] of Version;
  sramStatus: array [Bucket] of Version;
  nextWays: array [Bucket] of Version;
  nextStatus: array [Bucket] of Version;
  phase: Phase;
  headWait: 0..7;            -- edges the oldest waiting command has waited

-- EDGE OFFSETS FROM THE E2 LOAD

function PublishEdge(kind: Kind): Stage;
begin
  if kind = SPLIT then return 5; else return 4; endif;
end;

function StatusWriteEdge(kind: Kind): Stage;
begin
  if kind = SPLIT then return 6; else return STATUS_WRITE; endif;
end;

function LifeOf(kind: Kind): Life;
begin
  return StatusWriteEdge(kind) + RETIRE_DELAY - PublishEdge(kind);
end;

-- E2 LOAD RULES

-- Checked after the shift, so an older command at stage k was loaded k edges ago.
function MayLoad(bucket: Bucket; kind: Kind): boolean;
begin
  for k: Stage do
    if k > 0 & pipe[k].busy then
      if INTERLOCK & pipe[k].cmd.bucket = bucket & PublishEdge(pipe[k].cmd.kind) > k + 2 then
        return false;
      endif;
      if WAY_SLOT & pipe[k].cmd.kind = SPLIT & k = 5 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure Load(request: Request);
var b: Bucket;
begin
  b := request.bucket;
  pipe[0].busy := true;
  pipe[0].cmd.kind := request.kind;
  pipe[0].cmd.bucket := b;
  if request.kind != VISIT then
    pipe[0].cmd.seq := request.seq;
  endif;
  pipe[0].cmd.wantWays := nextWays[b];
  pipe[0].cmd.wantStatus := nextStatus[b];
  assert nextStatus[b] < VERSIONS - 1 "version range too small";
  nextStatus[b] := nextStatus[b] + 1;
  if request.kind = SPLIT then
    assert nextWays[b] < VERSIONS - 1 "version range too small";
    nextWays[b] := nextWays[b] + 1;
  endif;
end;

-- VERSION NORMALIZATION

-- Versions are shifted down so that the oldest live one is zero, to keep the state space finite.
procedure Normalize();
var low: Version;
begin
  for b: Bucket do
    low := sramWays[b];
    for k: Stage do
      if pipe[k].busy & pipe[k].cmd.bucket = b then
        if pipe[k].cmd.wantWays < low then low := pipe[k].cmd.wantWays; endif;
        if !isundefined(pipe[k].cmd.readWays) & pipe[k].cmd.readWays < low then low := pipe[k].cmd.readWays; endif;
      endif;
    endfor;
    for i := 0 to WINDOW - 1 do
      if i < windowCount & window[i].bucket = b & window[i].ways < low then low := window[i].ways; endif;
    endfor;
    sramWays[b] := sramWays[b] - low;
    nextWays[b] := nextWays[b] - low;
    for k: Stage do
      if pipe[k].busy & pipe[k].cmd.bucket = b then
        pipe[k].cmd.wantWays := pipe[k].cmd.wantWays - low;
        if !isundefined(pipe[k].cmd.readWays) then pipe[k].cmd.readWays := pipe[k].cmd.readWays - low; endif;
      endif;
    endfor;
    for i := 0 to WINDOW - 1 do
      if i < windowCount & window[i].bucket = b then window[i].ways := window[i].ways - low; endif;
    endfor;

    low := sramStatus[b];
    for k: Stage do
      if pipe[k].busy & pipe[k].cmd.bucket = b then
        if pipe[k].cmd.wantStatus < low then low := pipe[k].cmd.wantStatus; endif;
        if !isundefined(pipe[k].cmd.readStatus) & pipe[k].cmd.readStatus < low then low := pipe[k].cmd.readStatus; endif;
      endif;
    endfor;
    for i := 0 to WINDOW - 1 do
      if i < windowCount & window[i].bucket = b & window[i].status < low then low := window[i].status; endif;
    endfor;
    sramStatus[b] := sramStatus[b] - low;
    nextStatus[b] := nextStatus[b] - low;
    for k: Stage do
      if pipe[k].busy & pipe[k].cmd.bucket = b then
        pipe[k].cmd.wantStatus := pipe[k].cmd.wantStatus - low;
        if !isundefined(pipe[k].cmd.readStatus) then pipe[k].cmd.readStatus := pipe[k].cmd.readStatus - low; endif;
      endif;
    endfor;
    for i := 0 to WINDOW - 1 do
      if i < windowCount & window[i].bucket = b then window[i].status := window[i].status - low; endif;
    endfor;
  endfor;
end;

-- ONE CLOCK EDGE

procedure Edge(issue: boolean; kind: Kind; bucket: Bucket; visit: boolean; visitBucket: Bucket; resultReady: boolean);
var
  arriving: Request;
  candidate: Request;
  fromQueue: boolean;
  found: boolean;
  seenWays: Version;
  seenStatus: Version;
  statusWriters: 0..2;
  writeBucket: Bucket;
  writeStatus: Version;
  wayWriter: boolean;
  wayBucket: Bucket;
  wayVersion: Version;
begin
  -- Window compare, E4 to E5
  if pipe[2].busy then
    alias c: pipe[2].cmd do
      found := false;
      for i := 0 to WINDOW - 1 do
        if i < windowCount & window[i].bucket = c.bucket then
          found := true;
          seenWays := window[i].ways;
          seenStatus := window[i].status;
        endif;
      endfor;
      if !found then
        if isundefined(c.readStatus) then
          error "status word read during its own write reached E5 with no window entry";
        endif;
        seenWays := c.readWays;
        seenStatus := c.readStatus;
      endif;
      if seenWays != c.wantWays then
        error "entries read without the effect of an older command";
      endif;
      if seenStatus != c.wantStatus then
        error "status read without the effect of an older command";
      endif;
      undefine c.readWays;
      undefine c.readStatus;
    endalias;
  endif;

  -- Window retirement
  for i := 0 to WINDOW - 1 do
    if i < windowCount then
      window[i].life := window[i].life - 1;
      window[i].age := window[i].age + 1;
    endif;
  endfor;
  for i := WINDOW - 1 to 0 by -1 do
    if i < windowCount & window[i].life = 0 then
      for j := i to WINDOW - 2 do
        window[j] := window[j + 1];
      endfor;
      undefine window[WINDOW - 1];
      windowCount := windowCount - 1;
    endif;
  endfor;

  -- Pipeline advance
  for k := DEPTH - 1 to 1 by -1 do
    pipe[k] := pipe[k - 1];
  endfor;
  undefine pipe[0];
  pipe[0].busy := false;

  -- E2 load, oldest waiting command first
  arriving := router;
  fromQueue := waitCount > 0;
  if fromQueue then
    candidate := waiting[0];
  else
    candidate := arriving;
  endif;
  if candidate.busy & MayLoad(candidate.bucket, candidate.kind) then
    Load(candidate);
    if fromQueue then
      for i := 0 to CREDITS - 2 do
        waiting[i] := waiting[i + 1];
      endfor;
      undefine waiting[CREDITS - 1];
      waitCount := waitCount - 1;
    else
      arriving.busy := false;
    endif;
  endif;
  if candidate.busy & !pipe[0].busy then
    headWait := headWait + 1;
    if headWait > MAX_WAIT then
      error "a command waited too long at the bank input";
    endif;
  else
    headWait := 0;
  endif;
  if arriving.busy then
    if TRAFFIC = 1 & !HAND then
      error "spread traffic waited at the bank input";
    endif;
    assert waitCount < CREDITS "bank input queue overflow";
    waiting[waitCount] := arriving;
    waitCount := waitCount + 1;
  endif;

  -- Hand visit, only in a cycle with no command at the input
  if HAND & visit & !candidate.busy then
    candidate.busy := true;
    candidate.kind := VISIT;
    candidate.bucket := visitBucket;
    undefine candidate.seq;
    if MayLoad(visitBucket, VISIT) then
      Load(candidate);
    endif;
  endif;

  -- Window publish, older command first
  -- A LOOKUP-type command one edge behind a MAP or TRIM publishes at the same edge into its own stage register.
  for k := DEPTH - 1 to 0 by -1 do
    if pipe[k].busy & k = PublishEdge(pipe[k].cmd.kind) then
      if windowCount = WINDOW then
        error "window overflow";
      endif;
      window[windowCount].bucket := pipe[k].cmd.bucket;
      window[windowCount].status := pipe[k].cmd.wantStatus + 1;
      if pipe[k].cmd.kind = SPLIT then
        window[windowCount].ways := pipe[k].cmd.wantWays + 1;
      else
        window[windowCount].ways := pipe[k].cmd.wantWays;
      endif;
      window[windowCount].life := LifeOf(pipe[k].cmd.kind);
      window[windowCount].age := k;
      windowCount := windowCount + 1;
    endif;
  endfor;

  -- SRAM writes due at this edge
  statusWriters := 0;
  wayWriter := false;
  for k: Stage do
    if pipe[k].busy & k = StatusWriteEdge(pipe[k].cmd.kind) then
      statusWriters := statusWriters + 1;
      writeBucket := pipe[k].cmd.bucket;
      writeStatus := pipe[k].cmd.wantStatus + 1;
      if pipe[k].cmd.kind = SPLIT then
        wayWriter := true;
        wayBucket := pipe[k].cmd.bucket;
        wayVersion := pipe[k].cmd.wantWays + 1;
      endif;
    endif;
  endfor;
  if statusWriters > 1 then
    error "two writes at the status write port in one edge";
  endif;

  -- SRAM read at E3
  if pipe[1].busy then
    alias c: pipe[1].cmd do
      if wayWriter then
        error "way read and way write meet at a single-port macro";
      endif;
      c.readWays := sramWays[c.bucket];
      if statusWriters = 1 & writeBucket = c.bucket then
        undefine c.readStatus;
      else
        c.readStatus := sramStatus[c.bucket];
      endif;
    endalias;
  endif;

  if statusWriters = 1 then
    sramStatus[writeBucket] := writeStatus;
  endif;
  if wayWriter then
    sramWays[wayBucket] := wayVersion;
  endif;

  -- Router register E1, from the credit count before this edge
  undefine router;
  router.busy := false;
  if TRAFFIC = 1 & phase = 0 & credits = 0 then
    error "spread traffic found no result credit";
  endif;
  if issue & credits > 0 then
    router.busy := true;
    router.kind := kind;
    router.bucket := bucket;
    router.seq := issueSeq;
    issueSeq := issueSeq + 1;
    credits := credits - 1;
  endif;
  phase := (phase + 1) % 4;

  -- Result port and credit return
  if resultReady & resultCount > 0 then
    resultCount := resultCount - 1;
    credits := credits + 1;
  endif;

  -- Result register E8
  if pipe[6].busy & pipe[6].cmd.kind != VISIT then
    if pipe[6].cmd.seq != 0 then
      error "results out of command order";
    endif;
    for k := 0 to DEPTH - 2 do
      if pipe[k].busy & pipe[k].cmd.kind != VISIT then
        pipe[k].cmd.seq := pipe[k].cmd.seq - 1;
      endif;
    endfor;
    for i := 0 to CREDITS - 1 do
      if i < waitCount then
        waiting[i].seq := waiting[i].seq - 1;
      endif;
    endfor;
    if router.busy then
      router.seq := router.seq - 1;
    endif;
    issueSeq := issueSeq - 1;
    assert resultCount < CREDITS "result buffer overflow";
    resultCount := resultCount + 1;
  endif;
  undefine pipe[6];
  pipe[6].busy := false;

  Normalize();
end;

-- RULES

ruleset kind: Kind; bucket: Bucket; visitBucket: Bucket do
  rule "edge with a command"
    TRAFFIC = 0 & kind != VISIT & credits > 0
  ==>
  begin
    Edge(true, kind, bucket, false, visitBucket, true);
  endrule;

  rule "edge with a command and a stalled result port"
    TRAFFIC = 0 & kind != VISIT & credits > 0
  ==>
  begin
    Edge(true, kind, bucket, false, visitBucket, false);
  endrule;

  rule "edge with a command and a visit"
    TRAFFIC = 0 & kind != VISIT & credits > 0 & HAND
  ==>
  begin
    Edge(true, kind, bucket, true, visitBucket, true);
  endrule;

  rule "idle edge"
    TRAFFIC = 0 & kind = VISIT & bucket = 0
  ==>
  begin
    Edge(false, STATUS, 0, false, visitBucket, true);
  endrule;

  rule "idle edge with a stalled result port"
    TRAFFIC = 0 & kind = VISIT & bucket = 0
  ==>
  begin
    Edge(false, STATUS, 0, false, visitBucket, false);
  endrule;

  rule "idle edge with a visit"
    TRAFFIC = 0 & kind = VISIT & bucket = 0 & HAND
  ==>
  begin
    Edge(false, STATUS, 0, true, visitBucket, true);
  endrule;

  rule "spread edge"
    TRAFFIC = 1 & bucket = 0 & (phase = 0 ? kind != VISIT : kind = STATUS)
  ==>
  begin
    Edge(phase = 0, kind, 0, false, visitBucket, true);
  endrule;

  rule "spread edge with a visit"
    TRAFFIC = 1 & HAND & bucket = 0 & (phase = 0 ? kind != VISIT : kind = STATUS)
  ==>
  begin
    Edge(phase = 0, kind, 0, true, visitBucket, true);
  endrule;
endruleset;

startstate
begin
  for k: Stage do
    undefine pipe[k];
    pipe[k].busy := false;
  endfor;
  undefine window;
  windowCount := 0;
  undefine router;
  router.busy := false;
  undefine waiting;
  waitCount := 0;
  resultCount := 0;
  credits := CREDITS;
  issueSeq := 0;
  for b: Bucket do
    sramWays[b] := 0;
    sramStatus[b] := 0;
    nextWays[b] := 0;
    nextStatus[b] := 0;
  endfor;
  phase := 0;
  headWait := 0;
endstartstate;

-- PROPERTIES

invariant "credits count every command in flight"
  credits + waitCount + resultCount + (router.busy ? 1 : 0)
    + (pipe[0].busy & pipe[0].cmd.kind != VISIT ? 1 : 0)
    + (pipe[1].busy & pipe[1].cmd.kind != VISIT ? 1 : 0)
    + (pipe[2].busy & pipe[2].cmd.kind != VISIT ? 1 : 0)
    + (pipe[3].busy & pipe[3].cmd.kind != VISIT ? 1 : 0)
    + (pipe[4].busy & pipe[4].cmd.kind != VISIT ? 1 : 0)
    + (pipe[5].busy & pipe[5].cmd.kind != VISIT ? 1 : 0) = CREDITS;

-- The window compare gives the lowest stage register priority, which is right only while stage order is age order.
invariant "window entries in age order"
  forall i: 0..WINDOW-2 do
    i + 1 < windowCount -> window[i].age > window[i + 1].age
  endforall;
