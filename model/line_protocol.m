-- protections of the design, each cleared by one variant
const
  CANCEL_ONLY_RECORDED : true;
  LOADER_WAITS_FOR_HEADER : true;
  CANCEL_KEEPS_READS : true;
  DRAIN_AFTER_GPU_RESET : true;
  REISSUE_AFTER_FABRIC_RESET : true;

-- size
const
  SLOTS : 3;
  SURFACES : 2;
  GROUPS : 2;
  WAYS : 2;
  ENTRIES : 2;

-- budgets, raised one at a time by make model because all three together do not finish in five minutes
const
  ERRORS : 0;
  FABRIC_RESETS : 0;
  GPU_RESETS : 0;

type
  Slot : 0..SLOTS - 1;
  Surface : 0..SURFACES - 1;
  Group : scalarset(GROUPS);
  Way : scalarset(WAYS);
  Entry : scalarset(ENTRIES);
  Count : 0..SLOTS;

  Line : record
    group : Group;
    surface : Surface;
  end;

  HeaderState : enum { HEADER_QUEUED, HEADER_ISSUED, HEADER_PARSED, HEADER_FAILED };
  Reference : enum { UNWALKED, HELD, NOT_HELD, ANSWERED };
  ReadKind : enum { LINE_READ, CLEAR_READ };
  ReadState : enum { READ_QUEUED, READ_ISSUED, READ_DONE, READ_DROPPED };

  TileSlot : record
    busy : boolean;
    group : Group;
    parity : boolean;
    header : HeaderState;
    overwritten : array [Surface] of boolean;
    reference : array [Surface] of Reference;
    way : array [Surface] of Way;
  end;

  CacheWay : record
    line : Line;
    valid : boolean;
    filling : boolean;
    failed : boolean;
    complete : boolean;
    count : Count;
  end;

  TrackerEntry : record
    busy : boolean;
    line : Line;
    way : Way;
    read : array [ReadKind] of ReadState;
    read_error : array [ReadKind] of boolean;
  end;

  FabricRead : record
    busy : boolean;
    stale : boolean;
    line : Line;
  end;

var
  slot : array [Slot] of TileSlot;
  used : 0..SLOTS;
  cache : array [Way] of CacheWay;
  tracker : array [Entry] of TrackerEntry;

  fabric_read : array [Entry] of array [ReadKind] of FabricRead;
  fabric_headers : 0..SLOTS;
  stale_headers : 0..SLOTS;
  fabric_in_reset : boolean;

  next_parity : boolean;
  loader_parity : boolean;

  errors_left : 0..ERRORS;
  fabric_resets_left : 0..FABRIC_RESETS;
  gpu_resets_left : 0..GPU_RESETS;

-- queries

function walk_slot() : 0..SLOTS;
begin
  for k : Slot do
    if k < used then
      for s : Surface do
        if slot[k].reference[s] = UNWALKED then
          return k;
        endif;
      endfor;
    endif;
  endfor;
  return SLOTS;
end;

function walk_surface(k : Slot) : Surface;
begin
  for s : Surface do
    if slot[k].reference[s] = UNWALKED then
      return s;
    endif;
  endfor;
  error "walk_surface called on a walked slot";
end;

function oldest_header(h : HeaderState) : 0..SLOTS;
begin
  for k : Slot do
    if k < used then
      if slot[k].header = h then
        return k;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function loader_surface() : 0..SURFACES;
begin
  for s : Surface do
    if slot[0].reference[s] != ANSWERED then
      return s;
    endif;
  endfor;
  return SURFACES;
end;

function references_on(w : Way) : 0..SLOTS * SURFACES;
var n : 0..SLOTS * SURFACES;
begin
  n := 0;
  for k : Slot do
    if slot[k].busy then
      for s : Surface do
        if slot[k].reference[s] = HELD & slot[k].way[s] = w then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function present(w : Way) : boolean;
begin
  return cache[w].valid | cache[w].filling;
end;

function holds(w : Way; k : Slot; s : Surface) : boolean;
begin
  return cache[w].line.group = slot[k].group & cache[w].line.surface = s;
end;

function draining() : boolean;
begin
  return stale_headers > 0
       | exists e : Entry do exists r : ReadKind do
           fabric_read[e][r].busy & fabric_read[e][r].stale
         endexists endexists;
end;

function read_finished(x : ReadState) : boolean;
begin
  return x = READ_DONE | x = READ_DROPPED;
end;

procedure walked(k : Slot);
begin
  -- the group is needed only to form lines, so it is dropped once every surface is walked
  if forall s : Surface do slot[k].reference[s] != UNWALKED endforall then
    undefine slot[k].group;
  endif;
end;

-- line state

procedure invalidate(w : Way);
begin
  if references_on(w) != 0 then
    error "line invalidated while referenced";
  endif;
  undefine cache[w];
  cache[w].valid := false;
  cache[w].filling := false;
  cache[w].count := 0;
end;

procedure free_entry(e : Entry);
begin
  undefine tracker[e];
  tracker[e].busy := false;
end;

procedure fill_complete(e : Entry);
var w : Way;
begin
  w := tracker[e].way;
  cache[w].filling := false;
  cache[w].valid := true;
  cache[w].failed := tracker[e].read_error[LINE_READ] | tracker[e].read_error[CLEAR_READ];
  cache[w].complete := forall r : ReadKind do tracker[e].read[r] = READ_DONE endforall;
  free_entry(e);
  if cache[w].failed & cache[w].count = 0 then
    invalidate(w);
  endif;
end;

-- a reference leaves by consume or cancel
procedure release(w : Way);
begin
  if cache[w].count = 0 then
    error "release of a line with no reference";
  endif;
  cache[w].count := cache[w].count - 1;
  if cache[w].count = 0 then
    if cache[w].filling & !CANCEL_KEEPS_READS then
      for e : Entry do
        if tracker[e].busy & tracker[e].way = w then
          for r : ReadKind do
            if tracker[e].read[r] = READ_QUEUED then
              tracker[e].read[r] := READ_DROPPED;
            endif;
          endfor;
          if forall r : ReadKind do tracker[e].read[r] = READ_DROPPED endforall then
            free_entry(e);
            invalidate(w);
          elsif forall r : ReadKind do read_finished(tracker[e].read[r]) endforall then
            fill_complete(e);
          endif;
        endif;
      endfor;
    elsif cache[w].valid & cache[w].failed then
      invalidate(w);
    endif;
  endif;
end;

-- read request into the AR crossing

procedure issue(e : Entry; r : ReadKind);
begin
  if fabric_read[e][r].busy then
    error "read ID reused while a read is outstanding";
  endif;
  fabric_read[e][r].busy := true;
  fabric_read[e][r].stale := false;
  fabric_read[e][r].line := tracker[e].line;
  tracker[e].read[r] := READ_ISSUED;
end;

-- messages to the line state

procedure hit(k : Slot; s : Surface; w : Way);
begin
  if !present(w) | !holds(w, k, s) then
    error "hit on a way that holds another line";
  endif;
  if cache[w].count = SLOTS then
    error "reference count wraps";
  endif;
  cache[w].count := cache[w].count + 1;
  slot[k].reference[s] := HELD;
  slot[k].way[s] := w;
  undefine slot[k].overwritten[s];
  walked(k);
end;

procedure miss(k : Slot; s : Surface; w : Way; e : Entry);
begin
  if cache[w].count != 0 | cache[w].filling | references_on(w) != 0 then
    error "line evicted while referenced or filling";
  endif;
  if tracker[e].busy then
    error "tracker entry allocated twice";
  endif;

  undefine cache[w];
  cache[w].line.group := slot[k].group;
  cache[w].line.surface := s;
  cache[w].valid := false;
  cache[w].filling := true;
  cache[w].failed := false;
  cache[w].count := 1;

  tracker[e].busy := true;
  tracker[e].line := cache[w].line;
  tracker[e].way := w;
  -- both reads go out at once unless a reset holds them back
  for r : ReadKind do
    tracker[e].read[r] := READ_QUEUED;
    tracker[e].read_error[r] := false;
    if !fabric_in_reset & !draining() then
      issue(e, r);
    endif;
  endfor;

  slot[k].reference[s] := HELD;
  slot[k].way[s] := w;
  undefine slot[k].overwritten[s];
  walked(k);
end;

procedure cancel(k : Slot; s : Surface);
var w : Way;
begin
  switch slot[k].reference[s]
  case HELD:
    w := slot[k].way[s];
    slot[k].reference[s] := NOT_HELD;
    undefine slot[k].way[s];
    release(w);
  case ANSWERED:
    error "cancel after consume";
  case UNWALKED:
    error "cancel of a reference that was never counted";
  case NOT_HELD:
    error "cancel of a reference that was already released";
  endswitch;
end;

procedure consume(k : Slot; s : Surface);
var w : Way;
begin
  if slot[k].reference[s] != HELD then
    error "consume of a reference that is not held";
  endif;
  w := slot[k].way[s];
  if !cache[w].valid then
    error "consume of a line that is not filled";
  endif;
  slot[k].reference[s] := ANSWERED;
  undefine slot[k].way[s];
  release(w);
end;

-- fill data of one read; a header-line burst is one message here

procedure fill(e : Entry; r : ReadKind; l : Line; okay : boolean);
var w : Way;
begin
  if !tracker[e].busy then
    error "fill data for an idle tracker entry";
  endif;
  if tracker[e].line != l then
    error "fill into a reallocated line";
  endif;
  w := tracker[e].way;
  if !cache[w].filling | cache[w].line != l then
    error "fill into a way that holds another line";
  endif;
  if tracker[e].read[r] != READ_ISSUED then
    error "fill data for a read that is not outstanding";
  endif;

  tracker[e].read[r] := READ_DONE;
  tracker[e].read_error[r] := !okay;

  if forall x : ReadKind do read_finished(tracker[e].read[x]) endforall then
    fill_complete(e);
  endif;
end;

-- parser, in ring order

procedure header(okay : boolean; over0 : boolean; over1 : boolean);
var k : 0..SLOTS; overwritten : boolean;
begin
  k := oldest_header(HEADER_ISSUED);
  if k = SLOTS then
    error "primitive-list header with no read outstanding";
  endif;

  if !okay then
    slot[k].header := HEADER_FAILED;
  else
    slot[k].header := HEADER_PARSED;
    for s : Surface do
      if s = 0 then
        overwritten := over0;
      else
        overwritten := over1;
      endif;

      -- the flag is kept only for surfaces that the walk has still to visit
      if slot[k].reference[s] = UNWALKED & CANCEL_ONLY_RECORDED then
        slot[k].overwritten[s] := overwritten;
      elsif overwritten then
        cancel(k, s);
      endif;
    endfor;
  endif;
end;

-- loader answer; the loader checks that it gets the tile-surface it asked for

procedure respond(s : Surface);
begin
  if slot[0].parity != loader_parity | s != loader_surface() then
    error "response out of request order";
  endif;
end;

procedure retire_if_answered();
begin
  if loader_surface() = SURFACES then
    for k : Slot do
      if k < SLOTS - 1 then
        slot[k] := slot[k + 1];
      endif;
    endfor;
    undefine slot[SLOTS - 1];
    slot[SLOTS - 1].busy := false;
    used := used - 1;
    loader_parity := !loader_parity;
  endif;
end;

-- command stream

ruleset g : Group do
rule "tile accepted"
  used < SLOTS
==>
var k : Slot;
begin
  k := used;
  undefine slot[k];
  slot[k].busy := true;
  slot[k].group := g;
  slot[k].parity := next_parity;
  next_parity := !next_parity;
  for s : Surface do
    slot[k].reference[s] := UNWALKED;
  endfor;

  -- header read goes out at once unless older headers wait for reissue
  if fabric_in_reset | draining() | oldest_header(HEADER_QUEUED) < SLOTS then
    slot[k].header := HEADER_QUEUED;
  else
    slot[k].header := HEADER_ISSUED;
    fabric_headers := fabric_headers + 1;
  endif;
  used := used + 1;
end;
end;

-- allocation walk with the lookup done in one step

rule "walk skips an overwritten surface"
  walk_slot() < SLOTS
  & CANCEL_ONLY_RECORDED
  & slot[walk_slot()].header = HEADER_PARSED
  & slot[walk_slot()].overwritten[walk_surface(walk_slot())]
==>
var k : Slot; s : Surface;
begin
  k := walk_slot();
  s := walk_surface(k);
  slot[k].reference[s] := NOT_HELD;
  undefine slot[k].overwritten[s];
  walked(k);
end;

ruleset w : Way do
rule "walk hits"
  walk_slot() < SLOTS
  & !(CANCEL_ONLY_RECORDED
      & slot[walk_slot()].header = HEADER_PARSED
      & slot[walk_slot()].overwritten[walk_surface(walk_slot())])
  & present(w)
  & holds(w, walk_slot(), walk_surface(walk_slot()))
==>
var k : Slot;
begin
  k := walk_slot();
  hit(k, walk_surface(k), w);
end;
end;

ruleset w : Way; e : Entry do
rule "walk misses and allocates"
  walk_slot() < SLOTS
  & !(CANCEL_ONLY_RECORDED
      & slot[walk_slot()].header = HEADER_PARSED
      & slot[walk_slot()].overwritten[walk_surface(walk_slot())])
  & !(exists x : Way do present(x) & holds(x, walk_slot(), walk_surface(walk_slot())) endexists)
  & cache[w].count = 0 & !cache[w].filling & !tracker[e].busy
==>
var k : Slot;
begin
  k := walk_slot();
  miss(k, walk_surface(k), w, e);
end;
end;

-- reads held back by a reset go out together, headers in ring order
rule "queued reads issued"
  !fabric_in_reset & !draining()
  & (oldest_header(HEADER_QUEUED) < SLOTS
     | exists e : Entry do tracker[e].busy
         & exists r : ReadKind do tracker[e].read[r] = READ_QUEUED endexists endexists)
==>
begin
  for k : Slot do
    if k < used then
      if slot[k].header = HEADER_QUEUED then
        slot[k].header := HEADER_ISSUED;
        fabric_headers := fabric_headers + 1;
      endif;
    endif;
  endfor;
  for e : Entry do
    if tracker[e].busy then
      for r : ReadKind do
        if tracker[e].read[r] = READ_QUEUED then
          issue(e, r);
        endif;
      endfor;
    endif;
  endfor;
end;

-- fabric, interleaving IDs and keeping the order within one ID

ruleset e : Entry; r : ReadKind; okay : boolean do
rule "fabric returns a read"
  !fabric_in_reset & fabric_read[e][r].busy & (okay | errors_left > 0)
==>
var l : Line; stale : boolean;
begin
  if !okay then
    errors_left := errors_left - 1;
  endif;
  l := fabric_read[e][r].line;
  stale := fabric_read[e][r].stale;
  undefine fabric_read[e][r];
  fabric_read[e][r].busy := false;

  -- reads issued before a gpu reset are dropped on the fabric side
  if !stale then
    fill(e, r, l, okay);
  endif;
end;
end;

ruleset okay : boolean; over0 : boolean; over1 : boolean do
rule "fabric returns a primitive-list header"
  !fabric_in_reset & fabric_headers > 0 & (okay | (!over0 & !over1 & errors_left > 0))
==>
begin
  if !okay then
    errors_left := errors_left - 1;
  endif;
  fabric_headers := fabric_headers - 1;
  if stale_headers > 0 then
    stale_headers := stale_headers - 1;
  else
    header(okay, over0, over1);
  endif;
end;
end;

-- loader port, oldest tile and lowest surface first

rule "loader answered NO_LOAD"
  used > 0
  & slot[0].header = HEADER_PARSED
  & slot[0].reference[loader_surface()] = NOT_HELD
==>
var s : Surface;
begin
  s := loader_surface();
  respond(s);
  slot[0].reference[s] := ANSWERED;
  retire_if_answered();
end;

rule "loader answered from the line"
  used > 0
  & (slot[0].header = HEADER_PARSED | slot[0].header = HEADER_FAILED | !LOADER_WAITS_FOR_HEADER)
  & slot[0].reference[loader_surface()] = HELD
  & cache[slot[0].way[loader_surface()]].valid
==>
var s : Surface; w : Way;
begin
  s := loader_surface();
  w := slot[0].way[s];
  if cache[w].line.surface != s then
    error "tile-surface answered from another surface's line";
  endif;
  if !cache[w].failed & slot[0].header != HEADER_FAILED & !cache[w].complete then
    error "DATA answered from a line whose fill was cut short";
  endif;
  respond(s);
  consume(0, s);
  retire_if_answered();
end;

-- resets

rule "fabric reset"
  fabric_resets_left > 0 & !fabric_in_reset
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_in_reset := true;

  -- the fabric port resets and every outstanding read ends
  for e : Entry do
    for r : ReadKind do
      undefine fabric_read[e][r];
      fabric_read[e][r].busy := false;
    endfor;
  endfor;
  fabric_headers := 0;
  stale_headers := 0;

  -- the gpu side marks every read that has not completed for reissue
  for e : Entry do
    if tracker[e].busy then
      for r : ReadKind do
        if REISSUE_AFTER_FABRIC_RESET & tracker[e].read[r] = READ_ISSUED then
          tracker[e].read[r] := READ_QUEUED;
        endif;
      endfor;
    endif;
  endfor;
  for k : Slot do
    if REISSUE_AFTER_FABRIC_RESET & slot[k].busy & slot[k].header = HEADER_ISSUED then
      slot[k].header := HEADER_QUEUED;
    endif;
  endfor;
end;

rule "fabric reset ends"
  fabric_in_reset
==>
begin
  fabric_in_reset := false;
end;

rule "gpu reset"
  gpu_resets_left > 0
==>
begin
  gpu_resets_left := gpu_resets_left - 1;

  -- the fabric side drains what is outstanding before any new read
  if DRAIN_AFTER_GPU_RESET then
    for e : Entry do
      for r : ReadKind do
        if fabric_read[e][r].busy then
          fabric_read[e][r].stale := true;
        endif;
      endfor;
    endfor;
    stale_headers := fabric_headers;
  endif;

  for k : Slot do
    undefine slot[k];
    slot[k].busy := false;
  endfor;
  used := 0;
  for w : Way do
    undefine cache[w];
    cache[w].valid := false;
    cache[w].filling := false;
    cache[w].count := 0;
  endfor;
  for e : Entry do
    free_entry(e);
  endfor;
  next_parity := false;
  loader_parity := false;
end;

startstate
begin
  for k : Slot do
    undefine slot[k];
    slot[k].busy := false;
  endfor;
  used := 0;
  for w : Way do
    undefine cache[w];
    cache[w].valid := false;
    cache[w].filling := false;
    cache[w].count := 0;
  endfor;
  for e : Entry do
    undefine tracker[e];
    tracker[e].busy := false;
    for r : ReadKind do
      undefine fabric_read[e][r];
      fabric_read[e][r].busy := false;
    endfor;
  endfor;
  fabric_headers := 0;
  stale_headers := 0;
  fabric_in_reset := false;
  next_parity := false;
  loader_parity := false;
  errors_left := ERRORS;
  fabric_resets_left := FABRIC_RESETS;
  gpu_resets_left := GPU_RESETS;
end;

-- ownership

invariant "reference count differs from the references held"
  forall w : Way do cache[w].count = references_on(w) endforall;

invariant "line held in two ways"
  forall w : Way do forall x : Way do
    w = x | !present(w) | !present(x) | cache[w].line != cache[x].line
  endforall endforall;

invariant "filling line without its tracker entry"
  forall w : Way do
    !cache[w].filling
    | exists e : Entry do tracker[e].busy & tracker[e].way = w & tracker[e].line = cache[w].line endexists
  endforall;

invariant "tracker entry on a way that is not filling"
  forall e : Entry do
    !tracker[e].busy | (cache[tracker[e].way].filling & cache[tracker[e].way].line = tracker[e].line)
  endforall;

-- order

invariant "primitive-list header issued ahead of an older one"
  forall j : Slot do forall k : Slot do
    j >= k | k >= used | slot[j].header != HEADER_QUEUED | slot[k].header != HEADER_ISSUED
  endforall endforall;

-- deadlock

liveness "every tile answered and every read ended"
  used = 0 & !fabric_in_reset & fabric_headers = 0
  & (forall e : Entry do !tracker[e].busy endforall)
  & (forall e : Entry do forall r : ReadKind do !fabric_read[e][r].busy endforall endforall);
