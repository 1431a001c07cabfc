const
  SECTORS: 3;                -- sectors in a region
  TAGS: 2;                   -- regions, both in the one bucket
  RESULT_CREDITS: 2;
  VICTIM_CREDITS: 3;         -- one MAP or TRIM reservation
  HAND_PLACES: 2;
  BUFFER: 5;                 -- VICTIM_CREDITS + HAND_PLACES
  QUEUE: 3;                  -- top victim queue
  SKID: 2;                   -- records that may arrive after vic_ready falls
  WATERMARK: 2;
  COMMANDS: 3;               -- commands that the host sends in one run
  HAND_CHARGE: true;         -- the top charges every eviction that stat_evict reports
  CHARGE_FIRST: true;        -- a hand record leaves only after its charge has reached the top's credits
  CLEAN_PAGE_CHECK: true;
  RETRY_RULE: true;
  PIN_RULE: true;
  CREDIT_CHECK: true;

type
  Tag: 0..TAGS-1;
  Sector: 0..SECTORS-1;
  Base: 0..1;                -- page set, page = base * SECTORS + sector within the tag's pages
  Way: 0..1;
  ResultCount: 0..RESULT_CREDITS;
  VictimCredit: -2 * HAND_PLACES..VICTIM_CREDITS + BUFFER;   -- wide enough to show an over-return
  Places: 0..BUFFER;
  RecordCount: 0..3;
  Pending: 0..BUFFER + QUEUE;

  Content: enum { EMPTY, PAGE0, PAGE1 };

  Entry: record
    valid: boolean;
    tag: Tag;
    start: Sector;
    last: Sector;
    base: Base;
    dirty: boolean;
    pin: boolean;
  end;

  Victim: record
    tag: Tag;
    start: Sector;
    last: Sector;
    base: Base;
  end;

  Kind: enum { SPLIT, OTHER };
  Opcode: enum { LOOKUP, MAP, TRIM, PIN, UNPIN, CLEAN };

  Piece: record
    present: boolean;
    start: Sector;
    last: Sector;
    base: Base;
    dirty: boolean;
    pin: boolean;
    replaces: 0..2;          -- way that the piece replaces, 2 for none
  end;

var
  table: array [Way] of Entry;

  requests: array [0..RESULT_CREDITS-1] of Kind;
  requestCount: ResultCount;
  responses: array [0..RESULT_CREDITS-1] of RecordCount;   -- rsp_vcount, in order
  responseKinds: array [0..RESULT_CREDITS-1] of Kind;
  responseCount: ResultCount;

  -- Records with destage set keep their order. Records with destage clear carry nothing that a
  -- check reads, so they are only counted and may leave in any order among the others.
  buffer: array [0..BUFFER-1] of Victim;
  bufferDirty: Places;
  bufferStale: Places;       -- destage set, but no longer the only copy of anything
  bufferClean: Places;
  bufferHand: 0..HAND_PLACES;
  handCharges: 0..2 * HAND_PLACES;   -- evictions on stat_evict not yet charged by the top
  dirtyOut: Pending;         -- dirty records produced and not yet reported by vic_done
  handParked: boolean;

  resultCredits: ResultCount;
  victimCredits: VictimCredit;
  queue: array [0..QUEUE-1] of Victim;
  queueDirty: 0..QUEUE;
  queueStale: 0..QUEUE;
  queueClean: 0..QUEUE;
  victimReady: boolean;
  skidUsed: 0..SKID;
  donePulses: Pending;       -- vic_done pulses on their way to the bank
  issued: 0..COMMANDS;

  content: array [Tag] of array [Sector] of Content;
  unsaved: array [Tag] of array [Sector] of boolean;
  pinned: array [Tag] of array [Sector] of boolean;

-- PROCEDURES

function Overlaps(e: Entry; tag: Tag; first: Sector; last: Sector): boolean;
begin
  return e.valid & e.tag = tag & e.start <= last & first <= e.last;
end;

function PageOf(base: Base): Content;
begin
  if base = 0 then return PAGE0; else return PAGE1; endif;
end;

function BufferCount(): Places;
begin
  return bufferDirty + bufferStale + bufferClean + bufferHand;
end;

function QueueCount(): 0..QUEUE;
begin
  return queueDirty + queueStale + queueClean;
end;

function SplitsWaiting(): ResultCount;
var n: ResultCount;
begin
  n := 0;
  for i := 0 to RESULT_CREDITS - 1 do
    if i < requestCount then
      if requests[i] = SPLIT then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure Produce(destage: boolean; hand: boolean; tag: Tag; first: Sector; last: Sector; base: Base);
begin
  if BufferCount() = BUFFER | (hand & bufferHand = HAND_PLACES) then
    error "victim record lost at a full bank buffer";
  endif;
  if destage then
    buffer[bufferDirty].tag := tag;
    buffer[bufferDirty].start := first;
    buffer[bufferDirty].last := last;
    buffer[bufferDirty].base := base;
    bufferDirty := bufferDirty + 1;
    dirtyOut := dirtyOut + 1;
  elsif hand then
    bufferHand := bufferHand + 1;
  else
    bufferClean := bufferClean + 1;
  endif;
end;

procedure Respond(kind: Kind; count: RecordCount);
begin
  responses[responseCount] := count;
  responseKinds[responseCount] := kind;
  responseCount := responseCount + 1;
  for i := 0 to RESULT_CREDITS - 2 do
    if i + 1 < requestCount then requests[i] := requests[i + 1]; else undefine requests[i]; endif;
  endfor;
  undefine requests[RESULT_CREDITS - 1];
  requestCount := requestCount - 1;
end;

-- MAP AND TRIM

procedure Split(op: Opcode; tag: Tag; first: Sector; last: Sector; base: Base; dirty: boolean; pin: boolean);
var
  pieces: array [0..2] of Piece;    -- new extent, left remnant, right remnant
  given: array [Way] of boolean;
  overlap: array [Way] of boolean;
  target: array [0..2] of 0..2;     -- way given to each piece, 2 when it leaves
  displaced: array [Way] of boolean;
  lower: 0..2;
  count: RecordCount;
  refused: boolean;
  pick: 0..2;
  old: array [Way] of Entry;
begin
  undefine pieces;
  for w: Way do
    overlap[w] := Overlaps(table[w], tag, first, last);
    given[w] := false;
    displaced[w] := false;
    old[w] := table[w];
  endfor;

  lower := 2;
  for w: Way do
    if overlap[w] & (lower = 2 | table[w].start < table[lower].start) then lower := w; endif;
  endfor;

  -- Pieces in placement order
  for p := 0 to 2 do pieces[p].present := false; endfor;
  if op = MAP then
    pieces[0].present := true;
    pieces[0].start := first;
    pieces[0].last := last;
    pieces[0].base := base;
    pieces[0].dirty := dirty;
    pieces[0].pin := pin;
    pieces[0].replaces := lower;
  endif;
  for w: Way do
    if overlap[w] & table[w].start < first then
      pieces[1].present := true;
      pieces[1].start := table[w].start;
      pieces[1].last := first - 1;
      pieces[1].base := table[w].base;
      pieces[1].dirty := table[w].dirty;
      pieces[1].pin := table[w].pin;
      pieces[1].replaces := w;
    endif;
    if overlap[w] & table[w].last > last then
      pieces[2].present := true;
      pieces[2].start := last + 1;
      pieces[2].last := table[w].last;
      pieces[2].base := table[w].base;
      pieces[2].dirty := table[w].dirty;
      pieces[2].pin := table[w].pin;
      pieces[2].replaces := w;
    endif;
  endfor;

  -- Way choice, rules 1 to 4
  refused := false;
  for p := 0 to 2 do
    target[p] := 2;
    if pieces[p].present then
      pick := 2;
      for w: Way do
        if pick = 2 & !old[w].valid & !given[w] then pick := w; endif;
      endfor;
      if pick = 2 & pieces[p].replaces != 2 then
        if !given[pieces[p].replaces] then pick := pieces[p].replaces; endif;
      endif;
      for w: Way do
        if pick = 2 & old[w].valid & !overlap[w] & !old[w].pin & !old[w].dirty & !given[w] then
          pick := w;
          displaced[w] := true;
        endif;
      endfor;
      for w: Way do
        if pick = 2 & old[w].valid & !overlap[w] & !old[w].pin & old[w].dirty & !given[w] then
          pick := w;
          displaced[w] := true;
        endif;
      endfor;
      if pick != 2 then
        given[pick] := true;
      elsif pieces[p].pin & PIN_RULE then
        refused := true;
      endif;
      target[p] := pick;
    endif;
  endfor;

  if refused then
    Respond(SPLIT, 0);
    return;
  endif;

  -- Records: released ranges, displaced extents, extents that leave
  count := 0;
  for w: Way do
    if overlap[w] then
      Produce(false, false, 0, 0, 0, 0);
      count := count + 1;
    endif;
  endfor;
  for w: Way do
    if displaced[w] then
      Produce(old[w].dirty, false, old[w].tag, old[w].start, old[w].last, old[w].base);
      count := count + 1;
    endif;
  endfor;
  for p := 0 to 2 do
    if pieces[p].present & target[p] = 2 then
      Produce(pieces[p].dirty, false, tag, pieces[p].start, pieces[p].last, pieces[p].base);
      count := count + 1;
    endif;
  endfor;

  -- Table update
  for w: Way do
    if overlap[w] | displaced[w] then
      undefine table[w];
      table[w].valid := false;
    endif;
  endfor;
  for p := 0 to 2 do
    if pieces[p].present & target[p] != 2 then
      alias e: table[target[p]] do
        e.valid := true;
        e.tag := tag;
        e.start := pieces[p].start;
        e.last := pieces[p].last;
        e.base := pieces[p].base;
        e.dirty := pieces[p].dirty;
        e.pin := pieces[p].pin;
      endalias;
    endif;
  endfor;

  -- Newest data of each sector
  for x: Sector do
    if first <= x & x <= last then
      if op = MAP then
        content[tag][x] := PageOf(base);
        unsaved[tag][x] := dirty;
        pinned[tag][x] := pin;
      else
        content[tag][x] := EMPTY;
        unsaved[tag][x] := false;
        pinned[tag][x] := false;
      endif;
    endif;
  endfor;

  Respond(SPLIT, count);
end;

-- LOOKUP, PIN, UNPIN AND CLEAN

procedure Other(op: Opcode; tag: Tag; first: Sector; last: Sector; base: Base);
var
  hit: 0..2;
  x: Sector;
begin
  switch op
  case LOOKUP:
    hit := 2;
    for w: Way do
      if Overlaps(table[w], tag, first, last) & (hit = 2 | table[w].start < table[hit].start) then hit := w; endif;
    endfor;
    if hit != 2 then
      if first > table[hit].start then x := first; else x := table[hit].start; endif;
      if content[tag][x] != PageOf(table[hit].base) then
        error "LOOKUP hit returned a page that is not the newest";
      endif;
    elsif dirtyOut = 0 | !RETRY_RULE then
      for y: Sector do
        if first <= y & y <= last & unsaved[tag][y] then
          error "LOOKUP answered MISS while the newest data of a sector was not on disk";
        endif;
      endfor;
    endif;
  case PIN, UNPIN:
    for w: Way do
      if Overlaps(table[w], tag, first, last) then
        table[w].pin := (op = PIN);
        for y: Sector do
          if table[w].start <= y & y <= table[w].last then pinned[tag][y] := (op = PIN); endif;
        endfor;
      endif;
    endfor;
  case CLEAN:
    -- the host has written page set base of [first, last] to disk
    for y: Sector do
      if first <= y & y <= last & content[tag][y] = PageOf(base) then
        unsaved[tag][y] := false;
      endif;
    endfor;
    for w: Way do
      if Overlaps(table[w], tag, first, last) & first <= table[w].start & table[w].last <= last
         & (table[w].base = base | !CLEAN_PAGE_CHECK) then
        table[w].dirty := false;
      endif;
    endfor;
  endswitch;
  if op != LOOKUP then
    handParked := false;
  endif;
  Respond(OTHER, 0);
end;

function Drained(): boolean;
begin
  return requestCount = 0 & responseCount = 0 & BufferCount() = 0 & QueueCount() = 0 & dirtyOut = 0
    & donePulses = 0 & handCharges = 0 & resultCredits = RESULT_CREDITS & victimCredits = VICTIM_CREDITS;
end;

function Needed(v: Victim): boolean;
begin
  for y: Sector do
    if v.start <= y & y <= v.last & unsaved[v.tag][y] & content[v.tag][y] = PageOf(v.base) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Data of a sector that is neither in the table nor unsaved is never read again, so it is dropped.
-- A dirty record that no longer holds the newest data of an unsaved sector keeps only its place.
procedure Forget();
var covered: boolean;
begin
  for i := BUFFER - 1 to 0 by -1 do
    if i < bufferDirty then
      if !Needed(buffer[i]) then
        for j := i to BUFFER - 2 do
          buffer[j] := buffer[j + 1];
        endfor;
        undefine buffer[BUFFER - 1];
        bufferDirty := bufferDirty - 1;
        bufferStale := bufferStale + 1;
      endif;
    endif;
  endfor;
  for i := QUEUE - 1 to 0 by -1 do
    if i < queueDirty then
      if !Needed(queue[i]) then
        for j := i to QUEUE - 2 do
          queue[j] := queue[j + 1];
        endfor;
        undefine queue[QUEUE - 1];
        queueDirty := queueDirty - 1;
        queueStale := queueStale + 1;
      endif;
    endif;
  endfor;
  for t: Tag do
    for x: Sector do
      covered := false;
      for w: Way do
        if table[w].valid & table[w].tag = t & table[w].start <= x & x <= table[w].last then covered := true; endif;
      endfor;
      if !covered & !unsaved[t][x] then
        content[t][x] := EMPTY;
      endif;
    endfor;
  endfor;
end;

-- HOST AND ROUTER

ruleset kind: Kind do
  rule "router issues a command"
    issued < COMMANDS & resultCredits > 0 & (kind = OTHER | victimCredits >= 3)
  ==>
  begin
    issued := issued + 1;
    resultCredits := resultCredits - 1;
    if kind = SPLIT then
      victimCredits := victimCredits - 3;
    endif;
    requests[requestCount] := kind;
    requestCount := requestCount + 1;
  endrule;
endruleset;

-- Every path ends once the host has sent its commands, so a state with no rule left that is
-- not drained is a deadlock.
rule "engine drained"
  issued = COMMANDS & Drained()
==>
begin
endrule;

rule "router takes a result"
  responseCount > 0
==>
begin
  if responseKinds[0] = SPLIT then
    if responses[0] > 3 then
      error "result reports more records than were reserved";
    endif;
    victimCredits := victimCredits + 3 - responses[0];
  elsif responses[0] != 0 then
    error "result of a command without a reservation reports records";
  endif;
  resultCredits := resultCredits + 1;
  for i := 0 to RESULT_CREDITS - 2 do
    if i + 1 < responseCount then
      responses[i] := responses[i + 1];
      responseKinds[i] := responseKinds[i + 1];
    else
      undefine responses[i];
      undefine responseKinds[i];
    endif;
  endfor;
  undefine responses[RESULT_CREDITS - 1];
  undefine responseKinds[RESULT_CREDITS - 1];
  responseCount := responseCount - 1;
endrule;

-- BANK

ruleset op: Opcode; tag: Tag; first: Sector; last: Sector; base: Base; dirty: boolean; pin: boolean do
  rule "bank takes a command"
    requestCount > 0 & first <= last
    & (requests[0] = SPLIT ? (op = MAP | op = TRIM) : (op != MAP & op != TRIM))
    & (op = MAP | (!dirty & !pin))
    & (op = MAP | op = CLEAN | base = 0)
  ==>
  begin
    if requests[0] = SPLIT then
      Split(op, tag, first, last, base, dirty, pin);
      handParked := false;
    else
      Other(op, tag, first, last, base);
    endif;
    Forget();
  endrule;
endruleset;

rule "hand visits the bucket"
  !handParked & (!table[0].valid ? 1 : 0) + (!table[1].valid ? 1 : 0) < WATERMARK
  & bufferHand = 0 & handCharges <= HAND_PLACES
==>
var progress: boolean;
begin
  progress := false;
  for w: Way do
    if table[w].valid & !table[w].pin & !table[w].dirty then
      Produce(false, true, 0, 0, 0, 0);
      if HAND_CHARGE then
        handCharges := handCharges + 1;
      endif;
      undefine table[w];
      table[w].valid := false;
      progress := true;
    endif;
  endfor;
  if !progress then
    handParked := true;
  endif;
  Forget();
endrule;

-- The top charges stat_evict at E9 and refunds a record at E10 at the earliest, so CHARGE_FIRST holds a record
-- of the hand back until its charge has landed.
rule "top charges the evictions on stat_evict"
  handCharges > 0
==>
begin
  victimCredits := victimCredits - handCharges;
  handCharges := 0;
endrule;

ruleset source: 0..3 do   -- 0 destage set, 1 command, 2 hand, 3 stale with destage set
  rule "bank sends a record"
    (victimReady | skidUsed < SKID)
    & (source = 0 ? bufferDirty > 0 : (source = 1 ? bufferClean > 0 : (source = 2 ? bufferHand > 0 : bufferStale > 0)))
    & (source != 2 | !CHARGE_FIRST | handCharges = 0)
  ==>
  begin
    if QueueCount() = QUEUE then
      error "victim record lost at a full victim queue";
    endif;
    if !victimReady then
      skidUsed := skidUsed + 1;
    endif;
    if source = 0 then
      queue[queueDirty] := buffer[0];
      queueDirty := queueDirty + 1;
      for i := 0 to BUFFER - 2 do
        buffer[i] := buffer[i + 1];
      endfor;
      undefine buffer[BUFFER - 1];
      bufferDirty := bufferDirty - 1;
    elsif source = 3 then
      queueStale := queueStale + 1;
      bufferStale := bufferStale - 1;
    else
      queueClean := queueClean + 1;
      if source = 1 then bufferClean := bufferClean - 1; else bufferHand := bufferHand - 1; endif;
    endif;
    victimCredits := victimCredits + 1;
    victimReady := QUEUE - QueueCount() > SKID;
  endrule;
endruleset;

-- DESTAGE PORT

ruleset source: 0..2 do   -- 0 destage set, 1 destage clear, 2 stale with destage set
  rule "destage port accepts a record"
    source = 0 ? queueDirty > 0 : (source = 1 ? queueClean > 0 : queueStale > 0)
  ==>
  begin
    if source = 0 then
      for y: Sector do
        if queue[0].start <= y & y <= queue[0].last & content[queue[0].tag][y] = PageOf(queue[0].base) then
          unsaved[queue[0].tag][y] := false;
        endif;
      endfor;
      for i := 0 to QUEUE - 2 do
        queue[i] := queue[i + 1];
      endfor;
      undefine queue[QUEUE - 1];
      queueDirty := queueDirty - 1;
    elsif source = 1 then
      queueClean := queueClean - 1;
    else
      queueStale := queueStale - 1;
    endif;
    if source != 1 then
      donePulses := donePulses + 1;
    endif;
    victimReady := QUEUE - QueueCount() > SKID;
    if victimReady then
      skidUsed := 0;
    endif;
    Forget();
  endrule;
endruleset;

rule "bank takes vic_done"
  donePulses > 0
==>
begin
  if dirtyOut = 0 then
    error "vic_done with no dirty record outstanding";
  endif;
  dirtyOut := dirtyOut - 1;
  donePulses := donePulses - 1;
endrule;

startstate
begin
  for w: Way do
    undefine table[w];
    table[w].valid := false;
  endfor;
  undefine requests;
  requestCount := 0;
  undefine responses;
  undefine responseKinds;
  responseCount := 0;
  undefine buffer;
  bufferDirty := 0;
  bufferStale := 0;
  bufferClean := 0;
  bufferHand := 0;
  handCharges := 0;
  dirtyOut := 0;
  handParked := true;
  resultCredits := RESULT_CREDITS;
  victimCredits := VICTIM_CREDITS;
  undefine queue;
  queueDirty := 0;
  queueStale := 0;
  queueClean := 0;
  victimReady := true;
  skidUsed := 0;
  donePulses := 0;
  issued := 0;
  for t: Tag do
    for x: Sector do
      content[t][x] := EMPTY;
      unsaved[t][x] := false;
      pinned[t][x] := false;
    endfor;
  endfor;
endstartstate;

-- PROPERTIES

function Saved(t: Tag; x: Sector): boolean;
begin
  for w: Way do
    if table[w].valid & table[w].tag = t & table[w].start <= x & x <= table[w].last
       & table[w].dirty & content[t][x] = PageOf(table[w].base) then
      return true;
    endif;
  endfor;
  for i := 0 to BUFFER - 1 do
    if i < bufferDirty then
      if buffer[i].tag = t & buffer[i].start <= x & x <= buffer[i].last
         & content[t][x] = PageOf(buffer[i].base) then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to QUEUE - 1 do
    if i < queueDirty then
      if queue[i].tag = t & queue[i].start <= x & x <= queue[i].last
         & content[t][x] = PageOf(queue[i].base) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

invariant "no dirty data lost"
  forall t: Tag do forall x: Sector do
    unsaved[t][x] -> Saved(t, x)
  endforall endforall;

invariant "table holds only the newest data"
  forall w: Way do
    table[w].valid -> forall x: Sector do
      (table[w].start <= x & x <= table[w].last) -> content[table[w].tag][x] = PageOf(table[w].base)
    endforall
  endforall;

invariant "extents of a region never overlap"
  !(table[0].valid & table[1].valid & table[0].tag = table[1].tag
    & table[0].start <= table[1].last & table[1].start <= table[0].last);

invariant "a pinned extent never leaves"
  forall t: Tag do forall x: Sector do
    pinned[t][x] -> exists w: Way do
      table[w].valid & table[w].tag = t & table[w].start <= x & x <= table[w].last & table[w].pin
    endexists
  endforall endforall;

-- Charged hand records may drive the credits below zero. What the router may still reserve, the places that
-- command records hold and the open reservations must fit in the command places.
invariant "victim credits never over-committed"
  !CREDIT_CHECK | (victimCredits > 0 ? victimCredits : 0) + bufferDirty + bufferStale + bufferClean
    + 3 * SplitsWaiting() <= VICTIM_CREDITS;

invariant "dirty records counted"
  dirtyOut = donePulses + bufferDirty + bufferStale + queueDirty + queueStale;
