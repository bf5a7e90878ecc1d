const
  SLOTS : 3;
  SURFACES : 2;
  GROUPS : 2;
  LINES : 4;
  WAYS : 2;
  ENTRIES : 2;
  PIPE_DEPTH : 2;
  ORDERS : 6;

type
  Slot : 0..SLOTS - 1;
  Surface : 0..SURFACES - 1;
  Group : 0..GROUPS - 1;
  Line : 0..LINES - 1;
  Order : 0..ORDERS;
  Way : scalarset(WAYS);
  Entry : scalarset(ENTRIES);
  Count : 0..SLOTS;
  Config : 0..1;

  HeaderState : enum { FETCH_QUEUED, FETCH_ISSUED, PARSED, HEADER_ERROR };
  RefState : enum { UNWALKED, IN_PIPE, HELD, SKIPPED, CANCELLED, ANSWERED };
  ReadKind : enum { HEADER_READ, CLEAR_READ };
  ReadState : enum { QUEUED, ISSUED, RETURNED, DROPPED };

  TileSlot : record
    busy : boolean;
    group : Group;
    epoch : Config;
    header : HeaderState;
    overwritten : array [Surface] of boolean;
    ref : array [Surface] of RefState;
    line : array [Surface] of Line;
    way : array [Surface] of Way;
  end;

  CacheWay : record
    line : Line;
    valid : boolean;
    filling : boolean;
    failed : boolean;
    count : Count;
    header_filled : boolean;
    clear_filled : boolean;
  end;

  TrackerEntry : record
    busy : boolean;
    line : Line;
    way : Way;
    read : array [ReadKind] of ReadState;
  end;

var
  slot : array [Slot] of TileSlot;
  used : 0..SLOTS;
  cache : array [Way] of CacheWay;
  tracker : array [Entry] of TrackerEntry;

  config : Config;
  config_waiting : boolean;
  config_packets_left : 0..1;

  -- beats of reads issued before a gpu reset, still owed by the fabric
  stale_line_read : array [Entry] of array [ReadKind] of boolean;
  stale_headers : 0..SLOTS;

  fabric_in_reset : boolean;
  fabric_resets_left : 0..1;
  gpu_resets_left : 0..1;

-- address formation

function line_of(g : Group; s : Surface; c : Config) : Line;
begin
  -- the second configuration swaps the surface bases
  if c = 0 then
    return g * SURFACES + s;
  else
    return g * SURFACES + (SURFACES - 1 - s);
  endif;
end;

-- ring order, oldest tile first and surfaces in order

function slot_at(o : Order) : Slot;
begin
  return o / SURFACES;
end;

function surface_at(o : Order) : Surface;
begin
  return o % SURFACES;
end;

function first_ref(r : RefState) : Order;
begin
  for o : 0..ORDERS - 1 do
    if o / SURFACES < used then
      if slot[slot_at(o)].ref[surface_at(o)] = r then
        return o;
      endif;
    endif;
  endfor;
  return ORDERS;
end;

function refs_in(r : RefState) : 0..ORDERS;
var n : 0..ORDERS;
begin
  n := 0;
  for k : Slot do
    if slot[k].busy then
      for s : Surface do
        if slot[k].ref[s] = r then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function first_header(h : HeaderState) : 0..SLOTS;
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

function held_on(w : Way) : 0..ORDERS;
var n : 0..ORDERS;
begin
  n := 0;
  for k : Slot do
    if slot[k].busy then
      for s : Surface do
        if slot[k].ref[s] = HELD then
          if slot[k].way[s] = w then
            n := n + 1;
          endif;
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

function hit_on(l : Line) : boolean;
begin
  return exists w : Way do present(w) & cache[w].line = l endexists;
end;

function draining() : boolean;
begin
  return stale_headers > 0
       | (exists e : Entry do exists r : ReadKind do stale_line_read[e][r] endexists endexists);
end;

function loader_surface() : 0..SURFACES;
begin
  for s : Surface do
    if slot[0].ref[s] != ANSWERED then
      return s;
    endif;
  endfor;
  return SURFACES;
end;

-- line state updates

procedure invalidate(w : Way);
begin
  assert held_on(w) = 0 "line invalidated while referenced";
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

procedure complete_fill(e : Entry);
var w : Way;
begin
  w := tracker[e].way;
  cache[w].filling := false;
  cache[w].valid := true;
  free_entry(e);
  if cache[w].failed & cache[w].count = 0 then
    invalidate(w);
  endif;
end;

procedure release(w : Way);
var dropped : boolean;
begin
  assert cache[w].count > 0 "reference count wraps below zero";
  cache[w].count := cache[w].count - 1;
  if cache[w].count = 0 then
    if cache[w].filling then
      for e : Entry do
        if tracker[e].busy & tracker[e].way = w then
          if FIX_DROP then
            if tracker[e].read[HEADER_READ] = QUEUED & tracker[e].read[CLEAR_READ] = QUEUED then
              invalidate(w);
              free_entry(e);
            endif;
          else
            dropped := true;
            for k : ReadKind do
              if tracker[e].read[k] = QUEUED then
                tracker[e].read[k] := DROPPED;
              endif;
              if tracker[e].read[k] != DROPPED then
                dropped := false;
              endif;
            endfor;
            if dropped then
              invalidate(w);
              free_entry(e);
            elsif forall k : ReadKind do tracker[e].read[k] = RETURNED | tracker[e].read[k] = DROPPED endforall then
              complete_fill(e);
            endif;
          endif;
        endif;
      endfor;
    elsif cache[w].failed then
      invalidate(w);
    endif;
  endif;
end;

procedure retire_if_done();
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
  endif;
end;

-- command stream

ruleset g : Group do
rule "tile accepted"
  used < SLOTS & !config_waiting
==>
var k : Slot;
begin
  k := used;
  undefine slot[k];
  slot[k].busy := true;
  slot[k].group := g;
  slot[k].epoch := config;
  if fabric_in_reset | draining() | first_header(FETCH_QUEUED) < SLOTS then
    slot[k].header := FETCH_QUEUED;
  else
    slot[k].header := FETCH_ISSUED;
  endif;
  for s : Surface do
    slot[k].ref[s] := UNWALKED;
  endfor;
  used := used + 1;
end;
end;

rule "configuration packet accepted"
  config_packets_left > 0 & !config_waiting
==>
begin
  config_packets_left := config_packets_left - 1;
  config_waiting := true;
end;

rule "configuration applied"
  config_waiting & refs_in(IN_PIPE) = 0 & (!FIX_CONFIG | refs_in(UNWALKED) = 0)
==>
begin
  config := 1 - config;
  config_waiting := false;
end;

-- primitive-list headers, one fixed ID in ring order

rule "primitive-list header issued"
  !fabric_in_reset & !draining() & first_header(FETCH_QUEUED) < SLOTS
==>
var k : Slot;
begin
  k := first_header(FETCH_QUEUED);
  assert forall j : Slot do j <= k | j >= used | slot[j].header != FETCH_ISSUED endforall
    "primitive-list header issued out of ring order";
  slot[k].header := FETCH_ISSUED;
end;

ruleset over0 : boolean; over1 : boolean do
rule "primitive-list header returns and is parsed"
  !fabric_in_reset & first_header(FETCH_ISSUED) < SLOTS
==>
var k : Slot;
begin
  k := first_header(FETCH_ISSUED);
  slot[k].header := PARSED;
  slot[k].overwritten[0] := over0;
  slot[k].overwritten[1] := over1;

  -- cancel what the walk has already counted
  for s : Surface do
    if slot[k].overwritten[s] & slot[k].ref[s] = HELD then
      slot[k].ref[s] := CANCELLED;
      release(slot[k].way[s]);
      undefine slot[k].way[s];
    endif;
  endfor;
end;
end;

rule "primitive-list header returns an error"
  !fabric_in_reset & first_header(FETCH_ISSUED) < SLOTS
==>
var k : Slot;
begin
  k := first_header(FETCH_ISSUED);
  slot[k].header := HEADER_ERROR;
end;

rule "stale primitive-list header discarded"
  !fabric_in_reset & stale_headers > 0
==>
begin
  stale_headers := stale_headers - 1;
end;

-- allocation walk and lookup

rule "walk allocates"
  first_ref(UNWALKED) < ORDERS
==>
var k : Slot; s : Surface;
begin
  k := slot_at(first_ref(UNWALKED));
  s := surface_at(first_ref(UNWALKED));
  if slot[k].header = PARSED & slot[k].overwritten[s] then
    slot[k].ref[s] := SKIPPED;
  elsif refs_in(IN_PIPE) < PIPE_DEPTH then
    slot[k].ref[s] := IN_PIPE;
    slot[k].line[s] := line_of(slot[k].group, s, config);
  endif;
end;

rule "lookup drops an overwritten surface"
  FIX_RECHECK & first_ref(IN_PIPE) < ORDERS
  & slot[slot_at(first_ref(IN_PIPE))].header = PARSED
  & slot[slot_at(first_ref(IN_PIPE))].overwritten[surface_at(first_ref(IN_PIPE))]
==>
var k : Slot; s : Surface;
begin
  k := slot_at(first_ref(IN_PIPE));
  s := surface_at(first_ref(IN_PIPE));
  slot[k].ref[s] := SKIPPED;
  undefine slot[k].line[s];
end;

ruleset w : Way do
rule "lookup hits"
  first_ref(IN_PIPE) < ORDERS
  & !(FIX_RECHECK & slot[slot_at(first_ref(IN_PIPE))].header = PARSED
      & slot[slot_at(first_ref(IN_PIPE))].overwritten[surface_at(first_ref(IN_PIPE))])
  & present(w)
  & cache[w].line = slot[slot_at(first_ref(IN_PIPE))].line[surface_at(first_ref(IN_PIPE))]
==>
var k : Slot; s : Surface;
begin
  k := slot_at(first_ref(IN_PIPE));
  s := surface_at(first_ref(IN_PIPE));
  assert cache[w].count < SLOTS "reference count wraps";
  cache[w].count := cache[w].count + 1;
  slot[k].ref[s] := HELD;
  slot[k].way[s] := w;
  undefine slot[k].line[s];
end;
end;

ruleset w : Way; e : Entry do
rule "lookup misses and allocates"
  first_ref(IN_PIPE) < ORDERS
  & !(FIX_RECHECK & slot[slot_at(first_ref(IN_PIPE))].header = PARSED
      & slot[slot_at(first_ref(IN_PIPE))].overwritten[surface_at(first_ref(IN_PIPE))])
  & !hit_on(slot[slot_at(first_ref(IN_PIPE))].line[surface_at(first_ref(IN_PIPE))])
  & cache[w].count = 0 & !cache[w].filling & !tracker[e].busy
==>
var k : Slot; s : Surface;
begin
  k := slot_at(first_ref(IN_PIPE));
  s := surface_at(first_ref(IN_PIPE));
  assert held_on(w) = 0 "line evicted while referenced";

  undefine cache[w];
  cache[w].line := slot[k].line[s];
  cache[w].valid := false;
  cache[w].filling := true;
  cache[w].failed := false;
  cache[w].count := 1;
  cache[w].header_filled := false;
  cache[w].clear_filled := false;

  tracker[e].busy := true;
  tracker[e].line := slot[k].line[s];
  tracker[e].way := w;
  for r : ReadKind do
    tracker[e].read[r] := QUEUED;
  endfor;

  slot[k].ref[s] := HELD;
  slot[k].way[s] := w;
  undefine slot[k].line[s];
end;
end;

-- line reads, one ID per entry and kind

ruleset e : Entry; r : ReadKind do
rule "line read issued"
  !fabric_in_reset & !draining() & tracker[e].busy & tracker[e].read[r] = QUEUED
==>
begin
  assert !stale_line_read[e][r] "read ID reused while stale beats are owed";
  tracker[e].read[r] := ISSUED;
end;

rule "stale line read discarded"
  !fabric_in_reset & stale_line_read[e][r]
==>
begin
  stale_line_read[e][r] := false;
end;
end;

ruleset e : Entry; r : ReadKind; okay : boolean do
rule "line read returns"
  !fabric_in_reset & tracker[e].busy & tracker[e].read[r] = ISSUED
==>
var w : Way;
begin
  w := tracker[e].way;
  assert cache[w].filling & cache[w].line = tracker[e].line "fill into a reallocated line";

  tracker[e].read[r] := RETURNED;
  if !okay then
    cache[w].failed := true;
  elsif r = HEADER_READ then
    cache[w].header_filled := true;
  else
    cache[w].clear_filled := true;
  endif;

  if forall x : ReadKind do tracker[e].read[x] = RETURNED | tracker[e].read[x] = DROPPED endforall then
    complete_fill(e);
  endif;
end;
end;

-- loader port, in tile and surface order

rule "loader answered, surface overwritten"
  used > 0
  & slot[0].header = PARSED
  & slot[0].overwritten[loader_surface()]
  & slot[0].ref[loader_surface()] != UNWALKED
  & slot[0].ref[loader_surface()] != IN_PIPE
==>
var s : Surface;
begin
  s := loader_surface();
  assert slot[0].ref[s] != HELD "reference leaked on an overwritten surface";
  slot[0].ref[s] := ANSWERED;
  retire_if_done();
end;

rule "loader answered, header error"
  used > 0
  & slot[0].header = HEADER_ERROR
  & slot[0].ref[loader_surface()] = HELD
==>
var s : Surface;
begin
  s := loader_surface();
  slot[0].ref[s] := ANSWERED;
  release(slot[0].way[s]);
  undefine slot[0].way[s];
  retire_if_done();
end;

rule "loader answered from the line"
  used > 0
  & slot[0].header = PARSED
  & !slot[0].overwritten[loader_surface()]
  & slot[0].ref[loader_surface()] = HELD
  & cache[slot[0].way[loader_surface()]].valid
==>
var s : Surface; w : Way;
begin
  s := loader_surface();
  w := slot[0].way[s];
  assert cache[w].line = line_of(slot[0].group, s, slot[0].epoch)
    "tile-surface answered with another line";
  if !cache[w].failed then
    assert cache[w].header_filled & cache[w].clear_filled "line answered before its fill";
  endif;
  slot[0].ref[s] := ANSWERED;
  release(w);
  undefine slot[0].way[s];
  retire_if_done();
end;

-- resets

rule "fabric reset"
  fabric_resets_left > 0 & !fabric_in_reset
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_in_reset := true;
  stale_headers := 0;
  for e : Entry do
    for r : ReadKind do
      stale_line_read[e][r] := false;
      if tracker[e].busy then
        if tracker[e].read[r] = ISSUED then
          tracker[e].read[r] := QUEUED;
        endif;
      endif;
    endfor;
  endfor;
  for k : Slot do
    if slot[k].busy then
      if slot[k].header = FETCH_ISSUED then
        slot[k].header := FETCH_QUEUED;
      endif;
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
  for k : Slot do
    if slot[k].busy then
      if slot[k].header = FETCH_ISSUED then
        stale_headers := stale_headers + 1;
      endif;
    endif;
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
    for r : ReadKind do
      if tracker[e].busy then
        if tracker[e].read[r] = ISSUED then
          stale_line_read[e][r] := true;
        endif;
      endif;
    endfor;
    free_entry(e);
  endfor;
  config := 0;
  config_waiting := false;
end;

startstate
begin
  for k : Slot do
    undefine slot[k];
    slot[k].busy := false;
  endfor;
  used := 0;
  stale_headers := 0;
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
      stale_line_read[e][r] := false;
    endfor;
  endfor;
  config := 0;
  config_waiting := false;
  config_packets_left := 1;
  fabric_in_reset := false;
  fabric_resets_left := 1;
  gpu_resets_left := 1;
end;

-- checks

invariant "reference count differs from references held"
  forall w : Way do cache[w].count = held_on(w) endforall;

invariant "line held in two ways"
  forall w : Way do forall x : Way do
    w = x | !present(w) | !present(x) | cache[w].line != cache[x].line
  endforall endforall;

invariant "filling line without its tracker entry"
  forall w : Way do
    !cache[w].filling
    | exists e : Entry do tracker[e].busy & tracker[e].way = w & tracker[e].line = cache[w].line endexists
  endforall;

