const
  HANDLE_COUNT : 2;
  SLAB_COUNT   : 3;
  SLOT_COUNT   : 2;
  ENTRY_COUNT  : 2;
  LINK_DEPTH   : 2;    -- front-end side of the demand link
  QUEUE_DEPTH  : 1;    -- free queue behind free_ready
  WINDOW_SLABS : 2;
  DRAIN_CYCLES : 2;

type
  handle_t : scalarset(HANDLE_COUNT);
  slab_t   : scalarset(SLAB_COUNT);
  slot_t   : scalarset(SLOT_COUNT);
  entry_t  : scalarset(ENTRY_COUNT);

  place_t : record
    slab : slab_t;
    slot : slot_t;
  end;

  -- one life of a handle (the life bit is not on the wire)
  object_t : record
    handle : handle_t;
    life   : boolean;
  end;

  owner_kind_t : enum { VACANT, HELD, RESERVED };
  owner_t : record
    kind   : owner_kind_t;
    object : object_t;
  end;

  -- FRONT END
  handle_state_t : enum { IDLE, LIVE, FREEING };
  front_handle_t : record
    state : handle_state_t;
    life  : boolean;
    place : place_t;
  end;
  front_slab_t : enum { POOL, OPEN, CLOSED };

  -- ENGINE
  slot_bits_t : array [slot_t] of boolean;
  home_t : enum { IN_DRAM, IN_WINDOW, WRITING_BACK };
  engine_slab_t : record
    managed  : boolean;
    home     : home_t;
    window   : slot_bits_t;
    snapshot : slot_bits_t;                -- map write-back awaiting B
    clearing : slot_bits_t;                -- map byte write awaiting B
  end;

  entry_state_t : enum { EMPTY, MOVING, CANCELLED, COMMITTED };
  write_state_t : enum { UNWRITTEN, WRITING, WRITTEN };
  pmt_entry_t : record
    state    : entry_state_t;
    object   : object_t;
    source   : place_t;
    target   : place_t;
    write    : write_state_t;
    data     : object_t;
    accepted : boolean;
    drain    : 0..DRAIN_CYCLES;
    stale    : 0..LINK_DEPTH;              -- FREEs sent before acceptance
    behind   : 0..QUEUE_DEPTH;             -- FREEs queued at expiry
  end;

  -- LINK MESSAGES
  demand_kind_t : enum { FREE, CLOSE };
  demand_t : record
    kind   : demand_kind_t;
    object : object_t;
    place  : place_t;
  end;

  commit_kind_t : enum { MOVE, FREE_ACK, RELEASE };
  commit_t : record
    kind   : commit_kind_t;
    object : object_t;
    place  : place_t;
    source : place_t;
    entry  : entry_t;
  end;

var
  front        : array [handle_t] of front_handle_t;
  front_slabs  : array [slab_t] of front_slab_t;

  link         : array [0..LINK_DEPTH-1] of demand_t;
  link_count   : 0..LINK_DEPTH;
  free_queue   : array [0..QUEUE_DEPTH-1] of demand_t;
  queue_count  : 0..QUEUE_DEPTH;
  commit       : commit_t;
  commit_valid : boolean;

  slabs        : array [slab_t] of engine_slab_t;
  pmt          : array [entry_t] of pmt_entry_t;
  job_active   : boolean;
  job_source   : slab_t;
  job_target   : slab_t;

  dram_map     : array [slab_t] of slot_bits_t;
  backpointers : array [slab_t] of array [slot_t] of handle_t;
  memory       : array [slab_t] of array [slot_t] of object_t;
  owner        : array [slab_t] of array [slot_t] of owner_t;   -- reference only
  resets_open  : boolean;                                       -- reference only

-- QUERIES

function occupied(s : slab_t) : boolean;
begin
  return exists k : slot_t do owner[s][k].kind != VACANT endexists;
end;

function data_writes_to(s : slab_t) : boolean;
begin
  return exists e : entry_t do
    pmt[e].state != EMPTY & pmt[e].write = WRITING & pmt[e].target.slab = s
  endexists;
end;

function writes_pending(s : slab_t) : boolean;
begin
  return slabs[s].home = WRITING_BACK
       | data_writes_to(s)
       | (exists k : slot_t do slabs[s].clearing[k] endexists);
end;

function resident_count() : 0..SLAB_COUNT;
var count : 0..SLAB_COUNT;
begin
  count := 0;
  for s : slab_t do
    if slabs[s].home = IN_WINDOW then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function is_active(s : slab_t) : boolean;
begin
  return job_active & (s = job_source | s = job_target);
end;

function holds(e : entry_t; h : handle_t) : boolean;
begin
  return (pmt[e].state = MOVING | pmt[e].state = COMMITTED)
       & pmt[e].object.handle = h;
end;

function in_table(h : handle_t) : boolean;
begin
  return exists e : entry_t do
    pmt[e].state != EMPTY & pmt[e].object.handle = h
  endexists;
end;

function source_busy(s : slab_t; k : slot_t) : boolean;
begin
  return (exists e : entry_t do
            pmt[e].state = MOVING & pmt[e].source.slab = s & pmt[e].source.slot = k
          endexists)
       | (commit_valid & commit.kind = MOVE & commit.source.slab = s & commit.source.slot = k);
end;

function counting(e : entry_t) : boolean;
begin
  return pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].drain > 0;
end;

-- The slab that a FREE at the queue head will clear, for the hold checks.
function freed_slab(m : demand_t) : slab_t;
begin
  for e : entry_t do
    if holds(e, m.object.handle) & pmt[e].state = COMMITTED & pmt[e].source = m.place then
      return pmt[e].target.slab;
    endif;
  endfor;
  return m.place.slab;
end;

-- SLOT UPDATES

procedure free_slot(p : place_t; o : object_t);
begin
  assert slabs[p.slab].managed "FREE of a slab the engine does not hold";
  assert owner[p.slab][p.slot].kind = HELD & owner[p.slab][p.slot].object = o
    "slot freed twice or by another handle";
  owner[p.slab][p.slot].kind := VACANT;
  undefine owner[p.slab][p.slot].object;
  undefine memory[p.slab][p.slot];
  undefine backpointers[p.slab][p.slot];
  if slabs[p.slab].home = IN_WINDOW then
    slabs[p.slab].window[p.slot] := false;
  else
    slabs[p.slab].clearing[p.slot] := true;
  endif;
end;

procedure return_target(e : entry_t);
var p : place_t;
begin
  p := pmt[e].target;
  assert owner[p.slab][p.slot].kind = RESERVED "returned slot was not reserved";
  assert slabs[p.slab].home = IN_WINDOW "destination left the window with a reservation";
  owner[p.slab][p.slot].kind := VACANT;
  slabs[p.slab].window[p.slot] := false;
  undefine memory[p.slab][p.slot];
end;

-- The source slot is cleared only when its MOVE is accepted, because until then
-- the front end still reads the object there.
procedure clear_source(p : place_t);
begin
  assert slabs[p.slab].home = IN_WINDOW "source left the window before its MOVE was accepted";
  owner[p.slab][p.slot].kind := VACANT;
  undefine owner[p.slab][p.slot].object;
  undefine memory[p.slab][p.slot];
  undefine backpointers[p.slab][p.slot];
  slabs[p.slab].window[p.slot] := false;
end;

procedure clear_entry(e : entry_t);
begin
  undefine pmt[e];
  pmt[e].state := EMPTY;
end;

-- LINK QUEUES

procedure send_commit(kind : commit_kind_t; o : object_t; p : place_t);
begin
  assert !commit_valid "commit register overwritten";
  undefine commit;
  commit.kind := kind;
  commit.object := o;
  commit.place := p;
  commit_valid := true;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i > 0 then
      free_queue[i - 1] := free_queue[i];
    endif;
  endfor;
  undefine free_queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  for e : entry_t do
    if pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].drain = 0 & pmt[e].behind > 0 then
      pmt[e].behind := pmt[e].behind - 1;
    endif;
  endfor;
end;

procedure send_demand(kind : demand_kind_t; o : object_t; p : place_t);
begin
  assert link_count < LINK_DEPTH "demand link overrun";
  link[link_count].kind := kind;
  link[link_count].object := o;
  link[link_count].place := p;
  link_count := link_count + 1;
end;

-- FRONT END

ruleset s : slab_t do
  -- One open slab at a time, as for one size class.
  rule "front end opens a slab"
    front_slabs[s] = POOL & !(exists t : slab_t do front_slabs[t] = OPEN endexists)
  ==>
  begin
    front_slabs[s] := OPEN;
    for k : slot_t do
      dram_map[s][k] := false;
    endfor;
  end;

  rule "front end closes a slab"
    front_slabs[s] = OPEN & link_count < LINK_DEPTH
  ==>
  var o : object_t;
      p : place_t;
  begin
    undefine o;
    undefine p;
    p.slab := s;
    front_slabs[s] := CLOSED;
    send_demand(CLOSE, o, p);
  end;
endruleset;

ruleset h : handle_t; s : slab_t; k : slot_t do
  rule "front end allocates"
    front[h].state = IDLE & front_slabs[s] = OPEN & !dram_map[s][k]
  ==>
  begin
    assert owner[s][k].kind = VACANT "front end allocated an owned slot";
    front[h].state := LIVE;
    front[h].place.slab := s;
    front[h].place.slot := k;
    owner[s][k].kind := HELD;
    owner[s][k].object.handle := h;
    owner[s][k].object.life := front[h].life;
    memory[s][k] := owner[s][k].object;
    backpointers[s][k] := h;
    dram_map[s][k] := true;
  end;
endruleset;

ruleset h : handle_t do
  rule "front end frees"
    front[h].state = LIVE & front_slabs[front[h].place.slab] = CLOSED
    & link_count < LINK_DEPTH
  ==>
  var o : object_t;
  begin
    o.handle := h;
    o.life := front[h].life;
    front[h].state := FREEING;
    send_demand(FREE, o, front[h].place);
  end;
endruleset;

rule "front end accepts a commit message"
  commit_valid
==>
var h : handle_t;
    e : entry_t;
begin
  switch commit.kind
  case MOVE:
    h := commit.object.handle;
    assert front[h].state != IDLE & front[h].life = commit.object.life
      "MOVE for a freed or reused handle";
    if front[h].state = LIVE then
      assert owner[commit.place.slab][commit.place.slot].kind = HELD
           & owner[commit.place.slab][commit.place.slot].object = commit.object
        "MOVE points a live handle at a slot it does not own";
    endif;
    front[h].place := commit.place;
    clear_source(commit.source);
    e := commit.entry;
    if pmt[e].state = COMMITTED & !pmt[e].accepted then
      pmt[e].accepted := true;
      pmt[e].drain := DRAIN_CYCLES;
      pmt[e].stale := link_count;
    endif;
  case FREE_ACK:
    h := commit.object.handle;
    assert front[h].state = FREEING & front[h].life = commit.object.life
      "FREE_ACK without a FREE";
    assert front[h].place = commit.place "FREE_ACK names another slot";
    front[h].state := IDLE;
    front[h].life := !front[h].life;
    undefine front[h].place;
  case RELEASE:
    assert front_slabs[commit.place.slab] = CLOSED "RELEASE of a slab the engine does not hold";
    for g : handle_t do
      assert front[g].state = IDLE | front[g].place.slab != commit.place.slab
        "RELEASE of a slab with a live object";
    endfor;
    front_slabs[commit.place.slab] := POOL;
  endswitch;
  undefine commit;
  commit_valid := false;
end;

-- DEMAND LINK

rule "free link transfer"
  link_count > 0 & queue_count < QUEUE_DEPTH
==>
begin
  free_queue[queue_count] := link[0];
  queue_count := queue_count + 1;
  for i : 0..LINK_DEPTH-1 do
    if i > 0 then
      link[i - 1] := link[i];
    endif;
  endfor;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
  for e : entry_t do
    if counting(e) & pmt[e].stale > 0 then
      pmt[e].stale := pmt[e].stale - 1;
    endif;
  endfor;
end;

-- The front end presents every FREE sent before a MOVE's acceptance within
-- DRAIN_CYCLES cycles with free_ready high, so the last count is refused while
-- such a FREE is still on the link.
rule "cycle with free_ready high"
  queue_count < QUEUE_DEPTH
  & (exists e : entry_t do counting(e) endexists)
  & (forall e : entry_t do !counting(e) | pmt[e].drain > 1 | pmt[e].stale = 0 endforall)
==>
begin
  for e : entry_t do
    if counting(e) then
      pmt[e].drain := pmt[e].drain - 1;
      if pmt[e].drain = 0 then
        pmt[e].behind := queue_count;
        undefine pmt[e].stale;
      endif;
    endif;
  endfor;
end;

-- FREE QUEUE HEAD

rule "close at queue head"
  queue_count > 0 & free_queue[0].kind = CLOSE
==>
var s : slab_t;
begin
  s := free_queue[0].place.slab;
  assert !slabs[s].managed "CLOSE of a managed slab";
  slabs[s].managed := true;
  slabs[s].home := IN_DRAM;
  pop_queue();
end;

rule "free misses"
  queue_count > 0 & free_queue[0].kind = FREE & !commit_valid
  & !(exists e : entry_t do holds(e, free_queue[0].object.handle) endexists)
  & slabs[free_queue[0].place.slab].home != WRITING_BACK
==>
var m : demand_t;
begin
  m := free_queue[0];
  free_slot(m.place, m.object);
  send_commit(FREE_ACK, m.object, m.place);
  pop_queue();
end;

ruleset e : entry_t do
  rule "free hits entry"
    queue_count > 0 & free_queue[0].kind = FREE & !commit_valid
    & holds(e, free_queue[0].object.handle)
    & slabs[freed_slab(free_queue[0])].home != WRITING_BACK
  ==>
  var m : demand_t;
  begin
    m := free_queue[0];
    if pmt[e].state = MOVING then
      assert m.place = pmt[e].source "FREE of a moving handle names another slot";
      free_slot(m.place, m.object);
      send_commit(FREE_ACK, m.object, m.place);
      if pmt[e].write = WRITING then
        pmt[e].state := CANCELLED;
      else
        return_target(e);
        clear_entry(e);
      endif;
    else
      if m.place = pmt[e].source then
        free_slot(pmt[e].target, m.object);
        send_commit(FREE_ACK, m.object, pmt[e].target);
      else
        free_slot(m.place, m.object);
        send_commit(FREE_ACK, m.object, m.place);
      endif;
      clear_entry(e);
    endif;
    pop_queue();
  end;
endruleset;

ruleset e : entry_t do
  rule "drained entry retires"
    pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].drain = 0 & pmt[e].behind = 0
  ==>
  begin
    clear_entry(e);
  end;
endruleset;

-- WINDOW AND DRAM WRITES

ruleset s : slab_t do
  rule "window load"
    slabs[s].managed & slabs[s].home = IN_DRAM & !writes_pending(s)
    & resident_count() < WINDOW_SLABS
  ==>
  begin
    slabs[s].home := IN_WINDOW;
    slabs[s].window := dram_map[s];
    undefine dram_map[s];
  end;

  rule "window write-back"
    slabs[s].home = IN_WINDOW & !is_active(s) & !writes_pending(s)
  ==>
  begin
    slabs[s].home := WRITING_BACK;
    slabs[s].snapshot := slabs[s].window;
    undefine slabs[s].window;
  end;

  rule "write-back response"
    slabs[s].home = WRITING_BACK
  ==>
  begin
    dram_map[s] := slabs[s].snapshot;
    undefine slabs[s].snapshot;
    slabs[s].home := IN_DRAM;
  end;

  rule "release"
    slabs[s].managed & !occupied(s) & !is_active(s) & !writes_pending(s) & !commit_valid
  ==>
  var o : object_t;
      p : place_t;
  begin
    undefine o;
    undefine p;
    p.slab := s;
    send_commit(RELEASE, o, p);
    slabs[s].managed := false;
    slabs[s].home := IN_DRAM;
    undefine slabs[s].window;
    undefine dram_map[s];
  end;
endruleset;

ruleset s : slab_t; k : slot_t do
  rule "map byte write response"
    slabs[s].clearing[k]
  ==>
  begin
    dram_map[s][k] := false;
    slabs[s].clearing[k] := false;
  end;
endruleset;

-- MOVER

ruleset source : slab_t; target : slab_t do
  rule "job starts"
    !job_active & source != target
    & slabs[source].home = IN_WINDOW & slabs[target].home = IN_WINDOW
    & !writes_pending(source) & !writes_pending(target)
    & occupied(source) & occupied(target)
    & (exists k : slot_t do !slabs[target].window[k] endexists)
  ==>
  begin
    job_active := true;
    job_source := source;
    job_target := target;
  end;
endruleset;

rule "job ends"
  job_active & !(commit_valid & commit.kind = MOVE)
  & (forall e : entry_t do pmt[e].state != MOVING & pmt[e].state != CANCELLED endforall)
==>
begin
  job_active := false;
  undefine job_source;
  undefine job_target;
end;

ruleset k : slot_t; j : slot_t; e : entry_t do
  rule "move inserted"
    job_active & pmt[e].state = EMPTY
    & slabs[job_source].window[k] & !slabs[job_target].window[j]
    & !source_busy(job_source, k)
    & !in_table(backpointers[job_source][k])
  ==>
  begin
    assert owner[job_source][k].kind = HELD
         & owner[job_source][k].object.handle = backpointers[job_source][k]
      "back-pointer names another object";
    assert owner[job_target][j].kind = VACANT "reserved an owned slot";
    owner[job_target][j].kind := RESERVED;
    slabs[job_target].window[j] := true;
    pmt[e].state := MOVING;
    pmt[e].object := owner[job_source][k].object;
    pmt[e].source.slab := job_source;
    pmt[e].source.slot := k;
    pmt[e].target.slab := job_target;
    pmt[e].target.slot := j;
    pmt[e].write := UNWRITTEN;
  end;
endruleset;

ruleset e : entry_t do
  rule "object write issued"
    pmt[e].state = MOVING & pmt[e].write = UNWRITTEN
  ==>
  begin
    pmt[e].data := memory[pmt[e].source.slab][pmt[e].source.slot];
    pmt[e].write := WRITING;
  end;

  rule "object write response"
    (pmt[e].state = MOVING | pmt[e].state = CANCELLED) & pmt[e].write = WRITING
  ==>
  begin
    memory[pmt[e].target.slab][pmt[e].target.slot] := pmt[e].data;
    undefine pmt[e].data;
    pmt[e].write := WRITTEN;
    if pmt[e].state = CANCELLED then
      return_target(e);
      clear_entry(e);
    endif;
  end;

  rule "MOVE issued"
    pmt[e].state = MOVING & pmt[e].write = WRITTEN & !commit_valid
  ==>
  var source : place_t;
      target : place_t;
  begin
    source := pmt[e].source;
    target := pmt[e].target;
    assert memory[target.slab][target.slot] = pmt[e].object "moved data differs";
    send_commit(MOVE, pmt[e].object, target);
    commit.entry := e;
    owner[target.slab][target.slot].kind := HELD;
    owner[target.slab][target.slot].object := pmt[e].object;
    backpointers[target.slab][target.slot] := pmt[e].object.handle;
    commit.source := source;
    pmt[e].state := COMMITTED;
    pmt[e].accepted := false;
  end;
endruleset;

-- RESET

-- rst_n clears the engine, both links and the controller port together. The
-- front end takes back every slab it closed and frees its pending handles itself.
rule "rst_n"
  resets_open
==>
begin
  for h : handle_t do
    if front[h].state = FREEING then
      front[h].state := IDLE;
      front[h].life := !front[h].life;
      undefine front[h].place;
    endif;
  endfor;
  for s : slab_t do
    if front_slabs[s] != POOL then
      front_slabs[s] := OPEN;
    endif;
    for k : slot_t do
      owner[s][k].kind := VACANT;
      undefine owner[s][k].object;
      dram_map[s][k] := false;
      undefine backpointers[s][k];
      slabs[s].clearing[k] := false;
    endfor;
    slabs[s].managed := false;
    slabs[s].home := IN_DRAM;
    undefine slabs[s].window;
    undefine slabs[s].snapshot;
    if front_slabs[s] = POOL then
      undefine dram_map[s];
    endif;
  endfor;
  for s : slab_t do
    for k : slot_t do
      if !(exists h : handle_t do
             front[h].state = LIVE & front[h].place.slab = s & front[h].place.slot = k
           endexists) then
        undefine memory[s][k];
      endif;
    endfor;
  endfor;
  for h : handle_t do
    if front[h].state = LIVE then
      owner[front[h].place.slab][front[h].place.slot].kind := HELD;
      owner[front[h].place.slab][front[h].place.slot].object.handle := h;
      owner[front[h].place.slab][front[h].place.slot].object.life := front[h].life;
      dram_map[front[h].place.slab][front[h].place.slot] := true;
      backpointers[front[h].place.slab][front[h].place.slot] := h;
    endif;
  endfor;
  undefine link;
  link_count := 0;
  undefine free_queue;
  queue_count := 0;
  undefine commit;
  commit_valid := false;
  for e : entry_t do
    clear_entry(e);
  endfor;
  job_active := false;
  undefine job_source;
  undefine job_target;
end;

-- Progress is judged only on paths without a reset, which this rule chooses.
rule "no further resets"
  resets_open
==>
begin
  resets_open := false;
end;

-- START

startstate "empty"
begin
  for h : handle_t do
    front[h].state := IDLE;
    front[h].life := false;
    undefine front[h].place;
  endfor;
  for s : slab_t do
    front_slabs[s] := POOL;
    slabs[s].managed := false;
    slabs[s].home := IN_DRAM;
    undefine slabs[s].window;
    undefine slabs[s].snapshot;
    for k : slot_t do
      slabs[s].clearing[k] := false;
      owner[s][k].kind := VACANT;
      undefine owner[s][k].object;
    endfor;
  endfor;
  undefine dram_map;
  undefine backpointers;
  undefine memory;
  undefine link;
  link_count := 0;
  undefine free_queue;
  queue_count := 0;
  undefine commit;
  commit_valid := false;
  for e : entry_t do
    clear_entry(e);
  endfor;
  job_active := false;
  undefine job_source;
  undefine job_target;
  resets_open := true;
end;

-- PROPERTIES

invariant "no slot holds two live handles"
  forall g : handle_t do forall h : handle_t do
    g = h | front[g].state = IDLE | front[h].state = IDLE | front[g].place != front[h].place
  endforall endforall;

invariant "live handle owns its slot"
  forall h : handle_t do
    front[h].state != LIVE
    | (owner[front[h].place.slab][front[h].place.slot].kind = HELD
       & owner[front[h].place.slab][front[h].place.slot].object.handle = h)
  endforall;

invariant "live handle finds its data"
  forall h : handle_t do
    front[h].state != LIVE
    | (!isundefined(memory[front[h].place.slab][front[h].place.slot].handle)
       & memory[front[h].place.slab][front[h].place.slot].handle = h
       & memory[front[h].place.slab][front[h].place.slot].life = front[h].life)
  endforall;

invariant "engine map matches owners"
  forall s : slab_t do forall k : slot_t do
    !slabs[s].managed
    | (slabs[s].home = IN_WINDOW & slabs[s].window[k] = (owner[s][k].kind != VACANT))
    | (slabs[s].home = WRITING_BACK
       & (slabs[s].clearing[k] | slabs[s].snapshot[k] = (owner[s][k].kind != VACANT)))
    | (slabs[s].home = IN_DRAM & (slabs[s].clearing[k] | dram_map[s][k] = (owner[s][k].kind != VACANT)))
  endforall endforall;

invariant "front-end map matches owners"
  forall s : slab_t do forall k : slot_t do
    front_slabs[s] != OPEN | slabs[s].managed
    | dram_map[s][k] = (owner[s][k].kind != VACANT)
  endforall endforall;

liveness "links drain without a reset"
  !resets_open & link_count = 0 & queue_count = 0 & !commit_valid
  & (forall h : handle_t do front[h].state != FREEING endforall)
  & (forall e : entry_t do pmt[e].state = EMPTY endforall);

-- REACHED CASES

cover "cancel waits for B"
  exists e : entry_t do pmt[e].state = CANCELLED endexists;

cover "stale FREE at head of a committed entry"
  queue_count > 0 & free_queue[0].kind = FREE
  & (exists e : entry_t do
       pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].source = free_queue[0].place
     endexists);

cover "FREE of a new place at head of a committed entry"
  queue_count > 0 & free_queue[0].kind = FREE
  & (exists e : entry_t do
       holds(e, free_queue[0].object.handle) & pmt[e].state = COMMITTED
       & pmt[e].source != free_queue[0].place
     endexists);

cover "drain waits for a stale FREE"
  exists e : entry_t do counting(e) & pmt[e].drain = 1 & pmt[e].stale > 0 endexists;

cover "free held by a write-back"
  queue_count > 0 & free_queue[0].kind = FREE
  & slabs[free_queue[0].place.slab].home = WRITING_BACK;

cover "reused handle while its old entry waits"
  exists e : entry_t do
    pmt[e].state != EMPTY & front[pmt[e].object.handle].state != IDLE
    & front[pmt[e].object.handle].life != pmt[e].object.life
  endexists;

cover "released slab reopened with a write outstanding elsewhere"
  exists s : slab_t do front_slabs[s] = OPEN & (exists t : slab_t do writes_pending(t) endexists) endexists;

cover "insert refused for a handle in the table"
  job_active & (exists k : slot_t do
    slabs[job_source].window[k] & !source_busy(job_source, k)
    & in_table(backpointers[job_source][k])
  endexists);
