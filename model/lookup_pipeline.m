-- protections of the design, each cleared by one variant
const
  HIT_ON_VICTIM_IS_MISS : true;
  TAG_WRITE_HOLDS_A0 : true;
  REPLAY_AFTER_HOLD : true;
  A2_READS_OVERWRITTEN : true;
  A2_RECHECKS_HIT_WAY : true;

-- size
const
  WAYS : 2;
  ENTRIES : 2;
  LINES : 3;
  ACCESSES : 3;
  FILL_DELAY : 2;

type
  Way : scalarset(WAYS);
  Entry : scalarset(ENTRIES);
  Line : scalarset(LINES);
  Access : scalarset(ACCESSES);
  Position : 0..ACCESSES - 1;
  Count : 0..ACCESSES;
  Age : 0..FILL_DELAY;

  AccessState : enum { IDLE, QUEUED, HELD, RELEASING };

  -- one tile-surface on its way through the walk queue and the pipeline
  AccessRecord : record
    state : AccessState;
    line : Line;
    way : Way;
    parsed : boolean;
    overwritten : boolean;
  end;

  TrackerEntry : record
    busy : boolean;
    line : Line;
    way : Way;
    age : Age;
  end;

  Stage : record
    busy : boolean;
    access : Access;
  end;

  -- A1 holds the tag read of its access
  StageA1 : record
    busy : boolean;
    access : Access;
    match : array [Way] of boolean;
  end;

  StageA2 : record
    busy : boolean;
    access : Access;
    hit : boolean;
    way : Way;
  end;

  StageA3 : record
    busy : boolean;
    line : Line;
    way : Way;
  end;

var
  tag : array [Way] of Line;
  valid : array [Way] of boolean;
  filling : array [Way] of boolean;
  failed : array [Way] of boolean;
  count : array [Way] of Count;
  tracker : array [Entry] of TrackerEntry;

  access : array [Access] of AccessRecord;
  queue : array [Position] of Access;
  queued : 0..ACCESSES;
  issued : 0..ACCESSES;

  a0 : Stage;
  a1 : StageA1;
  a2 : StageA2;
  a3 : StageA3;

  consume_taken : boolean;
  parse_taken : boolean;

  -- line on which the references of a way are counted, from the A2 allocation on
  owner : array [Way] of Line;

-- queries

function present(w : Way) : boolean;
begin
  return valid[w] | filling[w];
end;

function free(w : Way) : boolean;
begin
  return count[w] = 0 & !filling[w];
end;

function tracked(l : Line) : boolean;
begin
  return exists e : Entry do tracker[e].busy & tracker[e].line = l endexists;
end;

function references_on(w : Way) : Count;
var n : Count;
begin
  n := 0;
  for x : Access do
    if (access[x].state = HELD | access[x].state = RELEASING) & access[x].way = w then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function skipped_in_a2() : boolean;
begin
  return A2_READS_OVERWRITTEN & access[a2.access].parsed & access[a2.access].overwritten;
end;

function hit_in_a2() : boolean;
begin
  return a2.hit & (!A2_RECHECKS_HIT_WAY | present(a2.way));
end;

function a2_needs_line() : boolean;
begin
  return a2.busy & !skipped_in_a2() & !hit_in_a2() & !tracked(access[a2.access].line);
end;

function a2_can_allocate() : boolean;
begin
  return (exists w : Way do free(w) endexists) & (exists e : Entry do !tracker[e].busy endexists);
end;

-- reference taken in A2
procedure count_reference(w : Way; x : Access);
begin
  if isundefined(owner[w]) | owner[w] != access[x].line then
    error "reference counted on another line";
  endif;
  if count[w] = ACCESSES then
    error "reference count wraps";
  endif;
  count[w] := count[w] + 1;
  access[x].state := HELD;
  access[x].way := w;
end;

procedure retire(x : Access);
begin
  undefine access[x];
  access[x].state := IDLE;
end;

procedure invalidate(w : Way);
begin
  if references_on(w) != 0 then
    error "line invalidated while referenced";
  endif;
  valid[w] := false;
  undefine failed[w];
  undefine owner[w];
end;

-- clock edge; v and e are the victim way and tracker entry if A2 allocates

ruleset v : Way; e : Entry do
rule "clock edge"
  !a2_needs_line() | !a2_can_allocate() | (free(v) & !tracker[e].busy)
==>
var
  tag_port_written : boolean;
  a2_holds : boolean;
  a2_leaves : boolean;
  a2_allocates : boolean;
  a1_leaves : boolean;
  a0_leaves : boolean;
  hit : boolean;
  hit_way : Way;
  next_a2 : StageA2;
  next_a3 : StageA3;
  x : Access;
begin
  tag_port_written := a3.busy;

  -- A2 decision, on registered state
  a2_holds := a2_needs_line() & !a2_can_allocate();
  a2_leaves := a2.busy & !a2_holds;
  a2_allocates := a2_leaves & a2_needs_line();

  -- A1 compare; a hit on the way being replaced is a miss
  a1_leaves := a1.busy & !a2_holds;
  undefine next_a2;
  next_a2.busy := false;
  if a1_leaves then
    hit := false;
    undefine hit_way;
    for w : Way do
      if a1.match[w] & present(w) then
        if !(HIT_ON_VICTIM_IS_MISS & ((a2_allocates & w = v) | (a3.busy & w = a3.way))) then
          hit := true;
          hit_way := w;
        endif;
      endif;
    endfor;
    next_a2.busy := true;
    next_a2.access := a1.access;
    next_a2.hit := hit;
    if hit then
      next_a2.way := hit_way;
    endif;
  endif;

  -- A0 tag read, held while A3 writes the port
  a0_leaves := a0.busy & (!a1.busy | a1_leaves) & (!tag_port_written | !TAG_WRITE_HOLDS_A0);

  -- A2 commits in walk order
  undefine next_a3;
  next_a3.busy := false;
  if a2_leaves then
    x := a2.access;
    if queue[0] != x then
      error "allocation committed out of walk order";
    endif;
    for p : Position do
      if p + 1 < queued then
        queue[p] := queue[p + 1];
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
    issued := issued - 1;

    if skipped_in_a2() then
      retire(x);
    elsif hit_in_a2() then
      count_reference(a2.way, x);
    elsif tracked(access[x].line) then
      for t : Entry do
        if tracker[t].busy & tracker[t].line = access[x].line then
          count_reference(tracker[t].way, x);
        endif;
      endfor;
    else
      if count[v] != 0 | filling[v] | references_on(v) != 0 then
        error "line evicted while referenced or filling";
      endif;
      owner[v] := access[x].line;
      count_reference(v, x);
      tracker[e].busy := true;
      tracker[e].line := access[x].line;
      tracker[e].way := v;
      tracker[e].age := 0;
      next_a3.busy := true;
      next_a3.line := access[x].line;
      next_a3.way := v;
    endif;
  endif;

  -- consumes and cancels of this cycle
  for y : Access do
    if access[y].state = RELEASING then
      count[access[y].way] := count[access[y].way] - 1;
      retire(y);
    endif;
  endfor;

  -- A3 tag write
  if a3.busy then
    if tag_port_written & (TAG_WRITE_HOLDS_A0 | !a0_leaves) then
      tag[a3.way] := a3.line;
    endif;
    valid[a3.way] := false;
    filling[a3.way] := true;
    undefine failed[a3.way];
  endif;

  -- a line whose read failed is dropped once nothing refers to it
  for w : Way do
    if valid[w] & failed[w] & count[w] = 0 then
      invalidate(w);
    endif;
  endfor;

  for t : Entry do
    if tracker[t].busy & tracker[t].age < FILL_DELAY & !(a2_allocates & t = e) then
      tracker[t].age := tracker[t].age + 1;
    endif;
  endfor;

  -- stage registers
  if a2_holds then
    if REPLAY_AFTER_HOLD then
      undefine a1;
      a1.busy := false;
      undefine a0;
      a0.busy := false;
      issued := 1;
    endif;
  else
    a2 := next_a2;
    if a1_leaves then
      undefine a1;
      a1.busy := false;
    endif;
    if a0_leaves then
      a1.busy := true;
      a1.access := a0.access;
      for w : Way do
        a1.match[w] := !isundefined(tag[w]) & tag[w] = access[a0.access].line;
      endfor;
      undefine a0;
      a0.busy := false;
    endif;
    if !a0.busy & issued < queued then
      a0.busy := true;
      a0.access := queue[issued];
      issued := issued + 1;
    endif;
  endif;

  a3 := next_a3;
  consume_taken := false;
  parse_taken := false;
end;
end;

-- allocation walk

ruleset x : Access; l : Line do
rule "walk queues an access"
  access[x].state = IDLE & queued < ACCESSES
==>
begin
  access[x].state := QUEUED;
  access[x].line := l;
  access[x].parsed := false;
  undefine access[x].overwritten;
  queue[queued] := x;
  queued := queued + 1;
end;
end;

-- fill return, at the earliest FILL_DELAY edges after the allocation

ruleset t : Entry; okay : boolean do
rule "fill completes"
  tracker[t].busy & tracker[t].age = FILL_DELAY & filling[tracker[t].way]
==>
var w : Way;
begin
  w := tracker[t].way;
  if isundefined(owner[w]) | owner[w] != tracker[t].line then
    error "fill into a reallocated line";
  endif;
  valid[w] := true;
  filling[w] := false;
  failed[w] := !okay;
  undefine tracker[t];
  tracker[t].busy := false;
  if failed[w] & count[w] = 0 then
    invalidate(w);
  endif;
end;
end;

-- parser and loader, one event of each per cycle, registered at the next edge

ruleset x : Access; overwritten : boolean do
rule "header parsed"
  !parse_taken & (access[x].state = QUEUED | access[x].state = HELD) & !access[x].parsed
==>
begin
  parse_taken := true;
  access[x].parsed := true;
  access[x].overwritten := overwritten;
  if overwritten & access[x].state = HELD then
    access[x].state := RELEASING;
  endif;
end;
end;

ruleset x : Access do
rule "loader consumes"
  !consume_taken & access[x].state = HELD & access[x].parsed & !access[x].overwritten
  & valid[access[x].way]
==>
begin
  consume_taken := true;
  access[x].state := RELEASING;
end;
end;

startstate
begin
  for w : Way do
    undefine tag[w];
    undefine owner[w];
    undefine failed[w];
    valid[w] := false;
    filling[w] := false;
    count[w] := 0;
  endfor;
  for t : Entry do
    undefine tracker[t];
    tracker[t].busy := false;
  endfor;
  for x : Access do
    undefine access[x];
    access[x].state := IDLE;
  endfor;
  undefine queue;
  queued := 0;
  issued := 0;
  undefine a0;
  a0.busy := false;
  undefine a1;
  a1.busy := false;
  undefine a2;
  a2.busy := false;
  undefine a3;
  a3.busy := false;
  consume_taken := false;
  parse_taken := false;
end;

-- ownership

invariant "reference count differs from the references held"
  forall w : Way do count[w] = references_on(w) endforall;

invariant "line held in two ways"
  forall w : Way do forall x : Way do
    w = x | isundefined(owner[w]) | isundefined(owner[x]) | owner[w] != owner[x]
  endforall endforall;

invariant "line tracked twice"
  forall t : Entry do forall u : Entry do
    t = u | !tracker[t].busy | !tracker[u].busy | tracker[t].line != tracker[u].line
  endforall endforall;

invariant "tracker entry on a way that holds another line"
  forall t : Entry do
    !tracker[t].busy | (!isundefined(owner[tracker[t].way]) & owner[tracker[t].way] = tracker[t].line)
  endforall;

-- data

invariant "valid way holds a foreign tag"
  forall w : Way do
    !valid[w] | (a3.busy & a3.way = w)
    | (!isundefined(owner[w]) & !isundefined(tag[w]) & tag[w] = owner[w])
  endforall;

invariant "reference held on another line"
  forall x : Access do
    access[x].state != HELD
    | (!isundefined(owner[access[x].way]) & owner[access[x].way] = access[x].line)
  endforall;

invariant "overwritten surface keeps its reference"
  forall x : Access do
    access[x].state != HELD | !access[x].parsed | !access[x].overwritten
  endforall;

-- deadlock

liveness "pipeline drained and every reference released"
  queued = 0 & !a3.busy
  & (forall x : Access do access[x].state = IDLE endforall)
  & (forall t : Entry do !tracker[t].busy endforall);
