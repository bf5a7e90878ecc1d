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
  BusState : enum { BUS_IDLE, BUS_LIVE, BUS_DISCARD };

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
  head : Slot;
  used : 0..SLOTS;
  cache : array [Way] of CacheWay;
  tracker : array [Entry] of TrackerEntry;

  config : Config;
  config_waiting : boolean;
  config_packets_left : 0..1;

  -- reads on the AXI bus, by ID
  line_bus : array [Entry] of array [ReadKind] of BusState;
  line_bus_line : array [Entry] of array [ReadKind] of Line;
  plist_bus : array [Slot] of BusState;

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
  return (head + o / SURFACES) % SLOTS;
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
  for i : 0..SLOTS - 1 do
    if i < used then
      if slot[(head + i) % SLOTS].header = h then
        return (head + i) % SLOTS;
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
  return (exists e : Entry do exists k : ReadKind do line_bus[e][k] = BUS_DISCARD endexists endexists)
       | (exists k : Slot do plist_bus[k] = BUS_DISCARD endexists);
end;

function loader_surface() : 0..SURFACES;
begin
  for s : Surface do
    if slot[head].ref[s] != ANSWERED then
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
    undefine slot[head];
    slot[head].busy := false;
    head := (head + 1) % SLOTS;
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
  k := (head + used) % SLOTS;
  undefine slot[k];
  slot[k].busy := true;
  slot[k].group := g;
  slot[k].epoch := config;
  slot[k].header := FETCH_QUEUED;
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
  assert first_header(FETCH_ISSUED) = SLOTS | (k + SLOTS - head) % SLOTS > (first_header(FETCH_ISSUED) + SLOTS - head) % SLOTS
    "primitive-list header issued out of ring order";
  slot[k].header := FETCH_ISSUED;
  plist_bus[k] := BUS_LIVE;
end;

ruleset over0 : boolean; over1 : boolean do
rule "primitive-list header returns and is parsed"
  !fabric_in_reset & first_header(FETCH_ISSUED) < SLOTS
==>
var k : Slot;
begin
  k := first_header(FETCH_ISSUED);
  assert plist_bus[k] = BUS_LIVE "primitive-list header returned without a read";
  plist_bus[k] := BUS_IDLE;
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
  assert plist_bus[k] = BUS_LIVE "primitive-list header returned without a read";
  plist_bus[k] := BUS_IDLE;
  slot[k].header := HEADER_ERROR;
end;

ruleset k : Slot do
rule "stale primitive-list header discarded"
  !fabric_in_reset & plist_bus[k] = BUS_DISCARD
==>
begin
  plist_bus[k] := BUS_IDLE;
end;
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
  assert line_bus[e][r] = BUS_IDLE "read ID reused while outstanding";
  tracker[e].read[r] := ISSUED;
  line_bus[e][r] := BUS_LIVE;
  line_bus_line[e][r] := tracker[e].line;
end;

rule "stale line read discarded"
  !fabric_in_reset & line_bus[e][r] = BUS_DISCARD
==>
begin
  line_bus[e][r] := BUS_IDLE;
  undefine line_bus_line[e][r];
end;
end;

ruleset e : Entry; r : ReadKind; okay : boolean do
rule "line read returns"
  !fabric_in_reset & line_bus[e][r] = BUS_LIVE
==>
var w : Way;
begin
  assert tracker[e].busy & tracker[e].read[r] = ISSUED & tracker[e].line = line_bus_line[e][r]
    "fill into a reallocated line";
  w := tracker[e].way;
  assert cache[w].filling & cache[w].line = tracker[e].line "fill into a reallocated line";

  line_bus[e][r] := BUS_IDLE;
  undefine line_bus_line[e][r];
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
  & slot[head].header = PARSED
  & slot[head].overwritten[loader_surface()]
  & slot[head].ref[loader_surface()] != UNWALKED
  & slot[head].ref[loader_surface()] != IN_PIPE
==>
var s : Surface;
begin
  s := loader_surface();
  assert slot[head].ref[s] != HELD "reference leaked on an overwritten surface";
  slot[head].ref[s] := ANSWERED;
  retire_if_done();
end;

rule "loader answered, header error"
  used > 0
  & slot[head].header = HEADER_ERROR
  & slot[head].ref[loader_surface()] = HELD
==>
var s : Surface;
begin
  s := loader_surface();
  slot[head].ref[s] := ANSWERED;
  release(slot[head].way[s]);
  undefine slot[head].way[s];
  retire_if_done();
end;

rule "loader answered from the line"
  used > 0
  & slot[head].header = PARSED
  & !slot[head].overwritten[loader_surface()]
  & slot[head].ref[loader_surface()] = HELD
  & cache[slot[head].way[loader_surface()]].valid
==>
var s : Surface; w : Way;
begin
  s := loader_surface();
  w := slot[head].way[s];
  assert cache[w].line = line_of(slot[head].group, s, slot[head].epoch)
    "tile-surface answered with another line";
  if !cache[w].failed then
    assert cache[w].header_filled & cache[w].clear_filled "line answered before its fill";
  endif;
  slot[head].ref[s] := ANSWERED;
  release(w);
  undefine slot[head].way[s];
  retire_if_done();
end;

-- resets

rule "fabric reset"
  fabric_resets_left > 0 & !fabric_in_reset
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_in_reset := true;
  for e : Entry do
    for r : ReadKind do
      line_bus[e][r] := BUS_IDLE;
      undefine line_bus_line[e][r];
      if tracker[e].busy then
        if tracker[e].read[r] = ISSUED then
          tracker[e].read[r] := QUEUED;
        endif;
      endif;
    endfor;
  endfor;
  for k : Slot do
    plist_bus[k] := BUS_IDLE;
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
    undefine slot[k];
    slot[k].busy := false;
    if plist_bus[k] = BUS_LIVE then
      plist_bus[k] := BUS_DISCARD;
    endif;
  endfor;
  head := 0;
  used := 0;
  for w : Way do
    undefine cache[w];
    cache[w].valid := false;
    cache[w].filling := false;
    cache[w].count := 0;
  endfor;
  for e : Entry do
    free_entry(e);
    for r : ReadKind do
      if line_bus[e][r] = BUS_LIVE then
        line_bus[e][r] := BUS_DISCARD;
      endif;
    endfor;
  endfor;
  config := 0;
  config_waiting := false;
end;

startstate
begin
  for k : Slot do
    undefine slot[k];
    slot[k].busy := false;
    plist_bus[k] := BUS_IDLE;
  endfor;
  head := 0;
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
      line_bus[e][r] := BUS_IDLE;
      undefine line_bus_line[e][r];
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

liveness "every accepted tile completes"
  used = 0;
