const
  WAYS : 2;
  ENTRIES : 2;
  LINES : 3;
  REFERENCE_LIMIT : 3;
  FILL_DELAY : 3;

type
  Way : scalarset(WAYS);
  Entry : scalarset(ENTRIES);
  Line : scalarset(LINES);
  Count : 0..REFERENCE_LIMIT;
  Age : 0..FILL_DELAY;

  TrackerEntry : record
    busy : boolean;
    line : Line;
    way : Way;
    issued : boolean;
    age : Age;
  end;

  StageA0 : record
    busy : boolean;
    line : Line;
  end;

  StageA1 : record
    busy : boolean;
    line : Line;
    match : array [Way] of boolean;
    stale : boolean;
  end;

  StageA2 : record
    busy : boolean;
    line : Line;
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
  count : array [Way] of Count;
  tracker : array [Entry] of TrackerEntry;
  a0 : StageA0;
  a1 : StageA1;
  a2 : StageA2;
  a3 : StageA3;

  -- line that each way holds or is being filled with, for the checks only
  owner : array [Way] of Line;

-- table queries

function present(w : Way) : boolean;
begin
  return valid[w] | filling[w];
end;

function victim_ok(w : Way) : boolean;
begin
  return count[w] = 0 & !filling[w];
end;

function tracker_hit(l : Line) : boolean;
begin
  return exists e : Entry do tracker[e].busy & tracker[e].line = l endexists;
end;

function references_in_use() : 0..REFERENCE_LIMIT * 2;
var total : 0..REFERENCE_LIMIT * 2;
begin
  total := 0;
  for w : Way do
    total := total + count[w];
  endfor;
  if a0.busy then total := total + 1; endif;
  if a1.busy then total := total + 1; endif;
  if a2.busy then total := total + 1; endif;
  return total;
end;

-- A2 outcome at the coming edge

function a2_keeps_hit() : boolean;
begin
  if !a2.busy | !a2.hit then
    return false;
  endif;
  if FIX_DROP & !present(a2.way) then
    return false;
  endif;
  return true;
end;

function a2_allocates() : boolean;
begin
  return a2.busy & !a2_keeps_hit() & !tracker_hit(a2.line);
end;

function a2_can_allocate() : boolean;
begin
  return (exists w : Way do victim_ok(w) endexists)
       & (exists e : Entry do !tracker[e].busy endexists);
end;

-- one reference on way w for a lookup of line l

procedure take_reference(w : Way; l : Line);
begin
  assert !isundefined(owner[w]) & owner[w] = l "reference counted on another line";
  assert count[w] < REFERENCE_LIMIT "reference count wraps";
  count[w] := count[w] + 1;
end;

-- clock edge

ruleset v : Way; e : Entry do
rule "clock edge"
  !a2_allocates() | !a2_can_allocate() | (victim_ok(v) & !tracker[e].busy)
==>
var
  port_written : boolean;
  write_lost : boolean;
  a2_leaves : boolean;
  a2_stalls : boolean;
  victim_taken : boolean;
  a1_leaves : boolean;
  a1_rereads : boolean;
  a0_leaves : boolean;
  hit : boolean;
  hit_way : Way;
  merge_way : Way;
  next_a2 : StageA2;
  next_a3 : StageA3;
begin
  port_written := a3.busy;
  write_lost := false;

  -- A2: hit, merge, allocate or stall
  a2_leaves := false;
  a2_stalls := false;
  victim_taken := false;
  if a2.busy then
    if a2_keeps_hit() | tracker_hit(a2.line) | a2_can_allocate() then
      a2_leaves := true;
      victim_taken := a2_allocates();
    else
      a2_stalls := true;
    endif;
  endif;

  -- A1: registered compare, or a repeated tag read after a stall
  a1_leaves := false;
  a1_rereads := false;
  undefine next_a2;
  next_a2.busy := false;
  if a1.busy & (!a2.busy | a2_leaves) then
    if a1.stale then
      if !port_written then
        a1_rereads := true;
      endif;
    else
      hit := false;
      undefine hit_way;
      for w : Way do
        if a1.match[w] & present(w) then
          if !(KEEP_R1 & ((victim_taken & w = v) | (a3.busy & w = a3.way))) then
            hit := true;
            hit_way := w;
          endif;
        endif;
      endfor;
      a1_leaves := true;
      next_a2.busy := true;
      next_a2.line := a1.line;
      next_a2.hit := hit;
      if hit then
        next_a2.way := hit_way;
      endif;
    endif;
  endif;

  -- A0: tag read, held while the port is written
  a0_leaves := false;
  if a0.busy & (!a1.busy | a1_leaves) & !a1_rereads then
    if !port_written then
      a0_leaves := true;
    elsif !KEEP_R2 then
      a0_leaves := true;
      write_lost := true;
    endif;
  endif;

  -- update A2 tables
  undefine next_a3;
  next_a3.busy := false;
  if a2_leaves then
    if a2_keeps_hit() then
      take_reference(a2.way, a2.line);
    elsif tracker_hit(a2.line) then
      undefine merge_way;
      for t : Entry do
        if tracker[t].busy & tracker[t].line = a2.line then
          merge_way := tracker[t].way;
        endif;
      endfor;
      take_reference(merge_way, a2.line);
    else
      owner[v] := a2.line;
      count[v] := 1;
      if FIX_FILLING then
        valid[v] := false;
        filling[v] := true;
      endif;
      tracker[e].busy := true;
      tracker[e].line := a2.line;
      tracker[e].way := v;
      tracker[e].issued := false;
      tracker[e].age := 0;
      next_a3.busy := true;
      next_a3.line := a2.line;
      next_a3.way := v;
    endif;
  endif;

  -- fill delay counts from the edge after allocation
  for t : Entry do
    if tracker[t].busy & tracker[t].age < FILL_DELAY & !(victim_taken & t = e) then
      tracker[t].age := tracker[t].age + 1;
    endif;
  endfor;

  -- A3 tag write
  if a3.busy then
    if !write_lost then
      tag[a3.way] := a3.line;
    endif;
    if !FIX_FILLING then
      valid[a3.way] := false;
      filling[a3.way] := true;
    endif;
  endif;

  -- advance stages
  if a1_rereads then
    for w : Way do
      a1.match[w] := !isundefined(tag[w]) & tag[w] = a1.line;
    endfor;
    a1.stale := false;
  endif;

  if a2_stalls & a1.busy & FIX_REREAD then
    a1.stale := true;
  endif;

  if a2_leaves | !a2.busy then
    a2 := next_a2;
  endif;

  if a1_leaves then
    undefine a1;
    a1.busy := false;
  endif;

  if a0_leaves then
    a1.busy := true;
    a1.line := a0.line;
    a1.stale := false;
    for w : Way do
      a1.match[w] := !isundefined(tag[w]) & tag[w] = a0.line;
    endfor;
    undefine a0;
    a0.busy := false;
  endif;

  a3 := next_a3;
end;
end;

-- accesses from the allocation walk

ruleset l : Line do
rule "access enters A0"
  !a0.busy & references_in_use() < REFERENCE_LIMIT
==>
begin
  a0.busy := true;
  a0.line := l;
end;
end;

-- tracker and fabric

ruleset e : Entry do
rule "line read issued"
  tracker[e].busy & !tracker[e].issued
==>
begin
  tracker[e].issued := true;
end;

rule "line fill complete"
  tracker[e].busy & tracker[e].issued & tracker[e].age = FILL_DELAY & filling[tracker[e].way]
==>
begin
  valid[tracker[e].way] := true;
  filling[tracker[e].way] := false;
  undefine tracker[e];
  tracker[e].busy := false;
end;
end;

-- consume or cancel of one reference

ruleset w : Way do
rule "reference released"
  count[w] > 0
==>
begin
  count[w] := count[w] - 1;

  -- a line with no reference and no read issued is dropped with its entry
  if count[w] = 0 then
    for t : Entry do
      if tracker[t].busy & tracker[t].way = w & !tracker[t].issued then
        valid[w] := false;
        filling[w] := false;
        undefine owner[w];
        undefine tracker[t];
        tracker[t].busy := false;
      endif;
    endfor;
  endif;
end;
end;

startstate
begin
  for w : Way do
    undefine tag[w];
    undefine owner[w];
    valid[w] := false;
    filling[w] := false;
    count[w] := 0;
  endfor;
  for e : Entry do
    undefine tracker[e];
    tracker[e].busy := false;
  endfor;
  undefine a0;
  a0.busy := false;
  undefine a1;
  a1.busy := false;
  undefine a2;
  a2.busy := false;
  undefine a3;
  a3.busy := false;
end;

-- checks

invariant "line held in two ways"
  forall w : Way do forall x : Way do
    w = x | isundefined(owner[w]) | isundefined(owner[x]) | owner[w] != owner[x]
  endforall endforall;

invariant "line tracked twice"
  forall e : Entry do forall f : Entry do
    e = f | !tracker[e].busy | !tracker[f].busy | tracker[e].line != tracker[f].line
  endforall endforall;

invariant "tracker entry points at another line"
  forall e : Entry do
    !tracker[e].busy
    | (!isundefined(owner[tracker[e].way]) & owner[tracker[e].way] = tracker[e].line)
  endforall;

invariant "valid way holds a foreign tag"
  forall w : Way do
    !valid[w] | (!isundefined(owner[w]) & !isundefined(tag[w]) & tag[w] = owner[w])
  endforall;

liveness "pipeline and tracker drain"
  !a0.busy & !a1.busy & !a2.busy & !a3.busy
  & (forall e : Entry do !tracker[e].busy endforall)
  & (forall w : Way do !filling[w] endforall);
