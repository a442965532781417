const
  HANDLE_COUNT : 3;
  ENTRY_COUNT  : 2;
  SLOT_COUNT   : 2;
  FRONT_DEPTH  : 2;    -- front-end FREE queue, presented without gaps
  STORE_DEPTH  : 2;    -- bypass flop and one free-queue row
  DRAIN_CYCLES : 2;    -- covers FRONT_DEPTH presentations
  FREES_HELD   : 5;    -- port, two queue places, handle and match registers

type
  handle_t : scalarset(HANDLE_COUNT);
  entry_t  : scalarset(ENTRY_COUNT);
  slot_t   : 0..SLOT_COUNT-1;
  slab_t   : enum { SOURCE, TARGET, OTHER };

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

  -- REWRITER
  free_t : record
    object : object_t;
    place  : place_t;
  end;
  match_t : array [entry_t] of boolean;

  entry_state_t : enum { EMPTY, MOVING, CANCELLED, COMMITTED };
  write_state_t : enum { UNWRITTEN, WRITING, WRITTEN };
  pmt_entry_t : record
    state    : entry_state_t;
    object   : object_t;
    source   : slot_t;
    target   : slot_t;
    write    : write_state_t;
    accepted : boolean;
    drain    : 0..DRAIN_CYCLES;
    behind   : 0..FREES_HELD;              -- frees held at expiry
  end;

  commit_kind_t : enum { MOVE, FREE_ACK, RELEASE };
  commit_t : record
    kind   : commit_kind_t;
    object : object_t;
    place  : place_t;
    source : slot_t;
    entry  : entry_t;
  end;

  scan_t : record
    slot   : slot_t;
    handle : handle_t;
    freed  : boolean;
  end;

  -- MOVER AND AXI EVENTS
  event_kind_t : enum {
    NOTHING, SCAN, WRITE_ISSUE, CRC_ERROR, MOVE_ISSUE, WRITE_RESPONSE,
    ERROR_RESPONSE, MAP_RESPONSE, WRITEBACK_RESPONSE, JOB_END
  };
  event_t : record
    kind  : event_kind_t;
    entry : entry_t;
    place : place_t;
  end;

  phase_t : enum { RUNNING, WRITING_BACK, DONE, IN_RESET };

var
  front        : array [handle_t] of front_handle_t;
  front_queue  : array [0..FRONT_DEPTH-1] of free_t;
  front_count  : 0..FRONT_DEPTH;

  free_ready   : boolean;
  port_valid   : boolean;
  port         : free_t;
  store        : array [0..STORE_DEPTH-1] of free_t;
  store_count  : 0..STORE_DEPTH;
  store_flop   : boolean;               -- head sits in the bypass flop
  head_valid   : boolean;
  head         : free_t;
  match_valid  : boolean;
  match_free   : free_t;
  match        : match_t;
  out_valid    : boolean;
  out          : commit_t;

  pmt          : array [entry_t] of pmt_entry_t;
  scan_read    : scan_t;                -- bit and back-pointer read
  scan_ready   : scan_t;                -- bounds checked, insert requested
  phase        : phase_t;

  map          : array [slab_t] of array [slot_t] of boolean;
  clearing     : array [slab_t] of array [slot_t] of boolean;
  released     : array [slab_t] of boolean;
  backpointer  : array [slot_t] of handle_t;
  memory       : array [slab_t] of array [slot_t] of object_t;
  owner        : array [slab_t] of array [slot_t] of owner_t;   -- reference only
  resets_open  : boolean;                                       -- reference only

-- QUERIES

function holds(e : entry_t; h : handle_t) : boolean;
begin
  return (pmt[e].state = MOVING | pmt[e].state = COMMITTED) & pmt[e].object.handle = h;
end;

function in_table(h : handle_t) : boolean;
begin
  return exists e : entry_t do pmt[e].state != EMPTY & pmt[e].object.handle = h endexists;
end;

function compare(h : handle_t) : match_t;
var result : match_t;
begin
  for e : entry_t do
    result[e] := holds(e, h);
  endfor;
  return result;
end;

function matched(e : entry_t) : boolean;
begin
  return match_valid & match[e];
end;

function counting(e : entry_t) : boolean;
begin
  return pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].drain > 0;
end;

function resident(s : slab_t) : boolean;
begin
  return s != OTHER & phase = RUNNING;
end;

function held_slab(s : slab_t) : boolean;
begin
  return s != OTHER & phase = WRITING_BACK;
end;

function occupied(s : slab_t) : boolean;
begin
  return exists k : slot_t do owner[s][k].kind != VACANT endexists;
end;

function pending_writes(s : slab_t) : boolean;
begin
  return (exists k : slot_t do clearing[s][k] endexists)
       | (s = TARGET & exists e : entry_t do pmt[e].state != EMPTY & pmt[e].write = WRITING endexists);
end;

function source_busy(k : slot_t) : boolean;
begin
  return (exists e : entry_t do
            (pmt[e].state = MOVING | pmt[e].state = CANCELLED) & pmt[e].source = k
          endexists)
       | (out_valid & out.kind = MOVE & out.source = k)
       | (!isundefined(scan_read.slot) & scan_read.slot = k)
       | (!isundefined(scan_ready.slot) & scan_ready.slot = k);
end;

function place_at(s : slab_t; k : slot_t) : place_t;
var p : place_t;
begin
  p.slab := s;
  p.slot := k;
  return p;
end;

-- The slot that the free in the match register will clear.
function decided_place() : place_t;
var p : place_t;
begin
  p := match_free.place;
  for e : entry_t do
    if match[e] & pmt[e].state = COMMITTED & p.slab = SOURCE & p.slot = pmt[e].source then
      p := place_at(TARGET, pmt[e].target);
    endif;
  endfor;
  return p;
end;

-- Bits of entries that changed this cycle are compared again after the change.
function corrected(vector : match_t; h : handle_t; changed : match_t) : match_t;
var result : match_t;
begin
  for e : entry_t do
    if changed[e] then
      result[e] := holds(e, h);
    else
      result[e] := vector[e];
    endif;
  endfor;
  return result;
end;

-- SLOT UPDATES

procedure free_slot(p : place_t; o : object_t);
begin
  assert !released[p.slab] "FREE of a released slab";
  assert owner[p.slab][p.slot].kind = HELD & owner[p.slab][p.slot].object = o
    "slot freed twice or by another handle";
  owner[p.slab][p.slot].kind := VACANT;
  undefine owner[p.slab][p.slot].object;
  undefine memory[p.slab][p.slot];
  map[p.slab][p.slot] := false;
  if !resident(p.slab) then
    clearing[p.slab][p.slot] := true;
  endif;
  if p.slab = SOURCE then
    undefine backpointer[p.slot];
  endif;
end;

procedure return_target(e : entry_t);
var k : slot_t;
begin
  k := pmt[e].target;
  assert owner[TARGET][k].kind = RESERVED "returned slot was not reserved";
  owner[TARGET][k].kind := VACANT;
  map[TARGET][k] := false;
  undefine memory[TARGET][k];
end;

procedure clear_entry(e : entry_t);
begin
  undefine pmt[e];
  pmt[e].state := EMPTY;
end;

procedure send(kind : commit_kind_t; o : object_t; p : place_t);
begin
  undefine out;
  out.kind := kind;
  out.object := o;
  out.place := p;
  out_valid := true;
end;

-- FRONT END

procedure accept_commit();
var h : handle_t;
    e : entry_t;
    k : slot_t;
begin
  switch out.kind
  case MOVE:
    h := out.object.handle;
    assert front[h].state != IDLE & front[h].life = out.object.life
      "MOVE for a freed or reused handle";
    if front[h].state = LIVE then
      assert owner[TARGET][out.place.slot].kind = HELD
           & owner[TARGET][out.place.slot].object = out.object
        "MOVE points a live handle at a slot it does not own";
    endif;
    front[h].place := out.place;
    k := out.source;
    owner[SOURCE][k].kind := VACANT;
    undefine owner[SOURCE][k].object;
    undefine memory[SOURCE][k];
    undefine backpointer[k];
    map[SOURCE][k] := false;
    e := out.entry;
    if pmt[e].state = COMMITTED & !pmt[e].accepted then
      pmt[e].accepted := true;
      pmt[e].drain := DRAIN_CYCLES;
    endif;
  case FREE_ACK:
    h := out.object.handle;
    assert front[h].state = FREEING & front[h].life = out.object.life "FREE_ACK without a FREE";
    assert front[h].place = out.place "FREE_ACK names another slot";
    front[h].state := IDLE;
    front[h].life := !front[h].life;
    undefine front[h].place;
  case RELEASE:
    for g : handle_t do
      assert front[g].state = IDLE | front[g].place.slab != out.place.slab
        "RELEASE of a slab with a live object";
    endfor;
  endswitch;
  undefine out;
  out_valid := false;
end;

ruleset h : handle_t do
  rule "front end sends FREE"
    front[h].state = LIVE & front_count < FRONT_DEPTH & phase != IN_RESET
  ==>
  begin
    front_queue[front_count].object.handle := h;
    front_queue[front_count].object.life := front[h].life;
    front_queue[front_count].place := front[h].place;
    front_count := front_count + 1;
    front[h].state := FREEING;
  end;
endruleset;

-- A slot outside the window stands for a slab that the front end has had back,
-- refilled and closed again. Its RELEASE follows the last FREE_ACK and every
-- engine write to it, so it is taken only after both.
ruleset h : handle_t; k : slot_t do
  rule "front end reuses a handle"
    front[h].state = IDLE & owner[OTHER][k].kind = VACANT & !clearing[OTHER][k]
    & phase != IN_RESET
    & (forall g : handle_t do
         front[g].state = IDLE | front[g].place.slab != OTHER | front[g].place.slot != k
       endforall)
  ==>
  begin
    front[h].state := LIVE;
    front[h].place := place_at(OTHER, k);
    owner[OTHER][k].kind := HELD;
    owner[OTHER][k].object.handle := h;
    owner[OTHER][k].object.life := front[h].life;
    memory[OTHER][k] := owner[OTHER][k].object;
    map[OTHER][k] := true;
  end;
endruleset;

-- CLOCK

procedure clock(event : event_t; ready : boolean);
var
  commit_accept : boolean;
  out_free      : boolean;
  move_issue    : boolean;
  decide        : boolean;
  hit           : boolean;
  hit_entry     : entry_t;
  freed         : place_t;
  changed       : match_t;
  expired       : match_t;
  head_match    : match_t;
  scanned       : handle_t;
  insert        : boolean;
  drop_scan     : boolean;
  free_entry    : entry_t;
  target_slot   : slot_t;
  released_now  : boolean;
  release_slab  : slab_t;
  nothing       : object_t;
  messages      : 0..FREES_HELD;
begin
  -- STAGE 3 COMPARE AND SCAN READ
  undefine head_match;
  if head_valid then
    head_match := compare(head.object.handle);
  endif;
  undefine scanned;
  if event.kind = SCAN then
    scanned := backpointer[event.place.slot];
  endif;

  -- STAGE 4 SELECT
  commit_accept := out_valid & ready;
  out_free := !out_valid | commit_accept;
  move_issue := event.kind = MOVE_ISSUE;
  undefine freed;
  if match_valid then
    freed := decided_place();
  endif;
  decide := match_valid & out_free & !move_issue;
  if decide then
    decide := !held_slab(freed.slab);
  endif;
  hit := false;
  undefine hit_entry;
  if decide then
    for e : entry_t do
      if match[e] then
        assert !hit "two entries hold one handle";
        hit := true;
        hit_entry := e;
      endif;
    endfor;
  endif;

  -- DRAIN COUNT AND RETIRE
  for e : entry_t do
    changed[e] := false;
    expired[e] := false;
    if free_ready & counting(e) then
      pmt[e].drain := pmt[e].drain - 1;
      expired[e] := pmt[e].drain = 0;
    elsif pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].drain = 0
          & pmt[e].behind = 0 & !matched(e) then
      clear_entry(e);
      changed[e] := true;
    elsif decide & pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].drain = 0
          & pmt[e].behind > 0 then
      pmt[e].behind := pmt[e].behind - 1;
    endif;
  endfor;

  -- MOVER AND AXI EVENT
  switch event.kind
  case WRITE_ISSUE:
    pmt[event.entry].write := WRITING;
  case WRITE_RESPONSE:
    memory[TARGET][pmt[event.entry].target] := pmt[event.entry].object;
    pmt[event.entry].write := WRITTEN;
    if pmt[event.entry].state = CANCELLED then
      return_target(event.entry);
      clear_entry(event.entry);
      changed[event.entry] := true;
    endif;
  case ERROR_RESPONSE, CRC_ERROR:
    return_target(event.entry);
    clear_entry(event.entry);
    changed[event.entry] := true;
  case MOVE_ISSUE:
    pmt[event.entry].state := COMMITTED;
    pmt[event.entry].accepted := false;
    owner[TARGET][pmt[event.entry].target].kind := HELD;
    owner[TARGET][pmt[event.entry].target].object := pmt[event.entry].object;
  case MAP_RESPONSE:
    clearing[event.place.slab][event.place.slot] := false;
  case WRITEBACK_RESPONSE:
    phase := DONE;
  case JOB_END:
    phase := WRITING_BACK;
  else
  endswitch;

  -- FREE DECISION
  if decide then
    if hit & pmt[hit_entry].state = MOVING then
      assert match_free.place = place_at(SOURCE, pmt[hit_entry].source)
        "FREE of a moving handle names another slot";
      free_slot(freed, match_free.object);
      if pmt[hit_entry].write = WRITING then
        pmt[hit_entry].state := CANCELLED;
      else
        return_target(hit_entry);
        clear_entry(hit_entry);
      endif;
      changed[hit_entry] := true;
    elsif hit then
      free_slot(freed, match_free.object);
      clear_entry(hit_entry);
      changed[hit_entry] := true;
    else
      free_slot(freed, match_free.object);
    endif;
    if freed.slab = SOURCE then
      if !isundefined(scan_read.slot) & scan_read.slot = freed.slot then
        scan_read.freed := true;
      endif;
      if !isundefined(scan_ready.slot) & scan_ready.slot = freed.slot then
        scan_ready.freed := true;
      endif;
    endif;
  endif;

  -- MOVE INSERT
  insert := false;
  drop_scan := false;
  if !isundefined(scan_ready.slot) then
    if scan_ready.freed then
      drop_scan := true;
    elsif !in_table(scan_ready.handle) then
      undefine free_entry;
      for e : entry_t do
        if pmt[e].state = EMPTY & !changed[e] then
          free_entry := e;
        endif;
      endfor;
      undefine target_slot;
      for k : slot_t do
        if isundefined(target_slot) & !map[TARGET][k] then
          target_slot := k;
        endif;
      endfor;
      insert := !isundefined(free_entry) & !isundefined(target_slot);
    endif;
  endif;
  if insert then
    assert owner[SOURCE][scan_ready.slot].kind = HELD
         & owner[SOURCE][scan_ready.slot].object.handle = scan_ready.handle
      "move inserted for a slot that the handle no longer holds";
    owner[TARGET][target_slot].kind := RESERVED;
    map[TARGET][target_slot] := true;
    pmt[free_entry].state := MOVING;
    pmt[free_entry].object := owner[SOURCE][scan_ready.slot].object;
    pmt[free_entry].source := scan_ready.slot;
    pmt[free_entry].target := target_slot;
    pmt[free_entry].write := UNWRITTEN;
    changed[free_entry] := true;
  endif;

  -- SCAN REGISTERS
  if insert | drop_scan then
    undefine scan_ready;
  endif;
  if isundefined(scan_ready.slot) & !isundefined(scan_read.slot) then
    scan_ready := scan_read;
    undefine scan_read;
  endif;
  if event.kind = SCAN then
    scan_read.slot := event.place.slot;
    scan_read.handle := scanned;
    scan_read.freed := decide & freed = event.place;
  endif;

  -- COMMIT REGISTER
  if commit_accept then
    accept_commit();
  endif;
  if move_issue then
    send(MOVE, pmt[event.entry].object, place_at(TARGET, pmt[event.entry].target));
    out.source := pmt[event.entry].source;
    out.entry := event.entry;
  elsif decide then
    send(FREE_ACK, match_free.object, freed);
  elsif !out_valid then
    released_now := false;
    undefine release_slab;
    for s : slab_t do
      if s != OTHER & phase = DONE & !released[s] & !occupied(s) & !pending_writes(s) then
        released_now := true;
        release_slab := s;
      endif;
    endfor;
    if released_now then
      released[release_slab] := true;
      undefine nothing;
      send(RELEASE, nothing, place_at(release_slab, 0));
    endif;
  endif;

  -- MATCH REGISTER
  if decide then
    match_valid := false;
    undefine match_free;
    undefine match;
  endif;
  if match_valid then
    match := corrected(match, match_free.object.handle, changed);
  elsif head_valid then
    match_valid := true;
    match_free := head;
    match := corrected(head_match, head.object.handle, changed);
    head_valid := false;
    undefine head;
  endif;

  -- FREE QUEUE AND HANDLE REGISTER
  -- The single-port row is read only when the port register does not write it.
  if !head_valid & store_count > 0 & (store_flop | !port_valid | store_count = 1) then
    head_valid := true;
    head := store[0];
    for i : 0..STORE_DEPTH-1 do
      if i > 0 then
        store[i - 1] := store[i];
      endif;
    endfor;
    undefine store[STORE_DEPTH - 1];
    store_count := store_count - 1;
    store_flop := false;
  endif;
  if port_valid then
    assert store_count < STORE_DEPTH "free queue overrun";
    if store_count = 0 then
      store_flop := true;
    endif;
    store[store_count] := port;
    store_count := store_count + 1;
    port_valid := false;
    undefine port;
  endif;

  -- DEMAND PORT
  if free_ready & front_count > 0 then
    port_valid := true;
    port := front_queue[0];
    for i : 0..FRONT_DEPTH-1 do
      if i > 0 then
        front_queue[i - 1] := front_queue[i];
      endif;
    endfor;
    undefine front_queue[FRONT_DEPTH - 1];
    front_count := front_count - 1;
  endif;
  free_ready := phase != IN_RESET & store_count + (port_valid ? 1 : 0) < STORE_DEPTH;

  -- DRAIN EXPIRY
  messages := (port_valid ? 1 : 0) + store_count + (head_valid ? 1 : 0) + (match_valid ? 1 : 0);
  for e : entry_t do
    if expired[e] & pmt[e].state = COMMITTED then
      pmt[e].behind := messages;
    endif;
  endfor;
end;

procedure cycle(kind : event_kind_t; ready : boolean);
var event : event_t;
begin
  undefine event;
  event.kind := kind;
  clock(event, ready);
end;

procedure entry_cycle(kind : event_kind_t; e : entry_t; ready : boolean);
var event : event_t;
begin
  undefine event;
  event.kind := kind;
  event.entry := e;
  clock(event, ready);
end;

procedure place_cycle(kind : event_kind_t; p : place_t; ready : boolean);
var event : event_t;
begin
  undefine event;
  event.kind := kind;
  event.place := p;
  clock(event, ready);
end;

-- CYCLES

ruleset ready : boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(NOTHING, ready);
  end;

  rule "cycle with write-back response"
    phase = WRITING_BACK
  ==>
  begin
    cycle(WRITEBACK_RESPONSE, ready);
  end;

  -- A job ends only after every MOVE it issued has been accepted.
  rule "cycle with job end"
    phase = RUNNING
    & (forall e : entry_t do pmt[e].state != MOVING & pmt[e].state != CANCELLED endforall)
    & isundefined(scan_read.slot) & isundefined(scan_ready.slot)
    & !(out_valid & out.kind = MOVE)
  ==>
  begin
    cycle(JOB_END, ready);
  end;
endruleset;

ruleset ready : boolean; k : slot_t do
  rule "cycle with source scan"
    phase = RUNNING & map[SOURCE][k] & !source_busy(k) & isundefined(scan_read.slot)
  ==>
  begin
    place_cycle(SCAN, place_at(SOURCE, k), ready);
  end;
endruleset;

ruleset ready : boolean; s : slab_t; k : slot_t do
  rule "cycle with map byte write response"
    clearing[s][k]
  ==>
  begin
    place_cycle(MAP_RESPONSE, place_at(s, k), ready);
  end;
endruleset;

ruleset ready : boolean; e : entry_t do
  rule "cycle with object write issue"
    pmt[e].state = MOVING & pmt[e].write = UNWRITTEN
  ==>
  begin
    entry_cycle(WRITE_ISSUE, e, ready);
  end;

  -- An error on an entry that a free has matched waits for the free's decision.
  rule "cycle with CRC error"
    pmt[e].state = MOVING & pmt[e].write = UNWRITTEN & !matched(e)
  ==>
  begin
    entry_cycle(CRC_ERROR, e, ready);
  end;

  rule "cycle with MOVE issue"
    pmt[e].state = MOVING & pmt[e].write = WRITTEN & (!out_valid | ready)
  ==>
  begin
    entry_cycle(MOVE_ISSUE, e, ready);
  end;

  rule "cycle with write response"
    (pmt[e].state = MOVING | pmt[e].state = CANCELLED) & pmt[e].write = WRITING
  ==>
  begin
    entry_cycle(WRITE_RESPONSE, e, ready);
  end;

  rule "cycle with error response"
    ((pmt[e].state = MOVING & !matched(e)) | pmt[e].state = CANCELLED) & pmt[e].write = WRITING
  ==>
  begin
    entry_cycle(ERROR_RESPONSE, e, ready);
  end;
endruleset;

-- RESET

-- rst_n clears the rewriter, the mover, both links and the controller port. The
-- engine then holds no slab, and the front end frees its pending handles itself.
rule "rst_n"
  resets_open & phase != IN_RESET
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
    for k : slot_t do
      if owner[s][k].kind = RESERVED then
        owner[s][k].kind := VACANT;
        undefine memory[s][k];
      endif;
      if owner[s][k].kind = HELD & !(exists h : handle_t do
           front[h].state = LIVE & front[h].place.slab = s & front[h].place.slot = k
         endexists) then
        owner[s][k].kind := VACANT;
        undefine owner[s][k].object;
        undefine memory[s][k];
      endif;
      map[s][k] := owner[s][k].kind = HELD;
      clearing[s][k] := false;
    endfor;
  endfor;
  undefine front_queue;
  front_count := 0;
  free_ready := false;
  port_valid := false;
  undefine port;
  undefine store;
  store_count := 0;
  store_flop := false;
  head_valid := false;
  undefine head;
  match_valid := false;
  undefine match_free;
  undefine match;
  out_valid := false;
  undefine out;
  for e : entry_t do
    clear_entry(e);
  endfor;
  undefine scan_read;
  undefine scan_ready;
  undefine backpointer;
  phase := IN_RESET;
end;

-- Progress is judged only on paths without a reset, which this rule chooses.
rule "no further resets"
  resets_open
==>
begin
  resets_open := false;
end;

-- START

startstate "full source"
var k : 0..HANDLE_COUNT;
    p : place_t;
begin
  undefine front;
  undefine memory;
  undefine backpointer;
  for s : slab_t do
    released[s] := false;
    for t : slot_t do
      undefine owner[s][t];
      owner[s][t].kind := VACANT;
      clearing[s][t] := false;
    endfor;
  endfor;
  k := 0;
  for h : handle_t do
    if k < SLOT_COUNT then
      p := place_at(SOURCE, k);
      backpointer[k] := h;
    else
      p := place_at(OTHER, k - SLOT_COUNT);
    endif;
    front[h].state := LIVE;
    front[h].life := false;
    front[h].place := p;
    owner[p.slab][p.slot].kind := HELD;
    owner[p.slab][p.slot].object.handle := h;
    owner[p.slab][p.slot].object.life := false;
    memory[p.slab][p.slot] := owner[p.slab][p.slot].object;
    k := k + 1;
  endfor;
  for s : slab_t do
    for t : slot_t do
      map[s][t] := owner[s][t].kind = HELD;
    endfor;
  endfor;
  undefine front_queue;
  front_count := 0;
  free_ready := true;
  port_valid := false;
  undefine port;
  undefine store;
  store_count := 0;
  store_flop := false;
  head_valid := false;
  undefine head;
  match_valid := false;
  undefine match_free;
  undefine match;
  out_valid := false;
  undefine out;
  for e : entry_t do
    clear_entry(e);
  endfor;
  undefine scan_read;
  undefine scan_ready;
  phase := RUNNING;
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

invariant "window matches owners"
  phase != RUNNING
  | (forall s : slab_t do forall k : slot_t do
       map[s][k] = (owner[s][k].kind != VACANT)
     endforall endforall);

invariant "no transfer in reset"
  phase != IN_RESET | (!free_ready & !out_valid & !port_valid);

liveness "pipeline drains without a reset"
  !resets_open & front_count = 0 & !port_valid & store_count = 0 & !head_valid
  & !match_valid & !out_valid
  & (forall h : handle_t do front[h].state != FREEING endforall)
  & (forall e : entry_t do pmt[e].state = EMPTY endforall);

-- REACHED CASES

cover "scan dropped for a slot freed after its read"
  !isundefined(scan_ready.slot) & scan_ready.freed;

cover "match register holds a hit on a moving entry"
  match_valid & (exists e : entry_t do match[e] & pmt[e].state = MOVING endexists);

cover "stale FREE of a committed entry in the match register"
  match_valid & (exists e : entry_t do
    match[e] & pmt[e].state = COMMITTED
    & match_free.place.slab = SOURCE & match_free.place.slot = pmt[e].source
  endexists);

cover "free waits behind a full commit register"
  match_valid & out_valid;

cover "cancel waits for B"
  exists e : entry_t do pmt[e].state = CANCELLED endexists;

cover "drain expired with frees behind"
  exists e : entry_t do
    pmt[e].state = COMMITTED & pmt[e].accepted & pmt[e].drain = 0 & pmt[e].behind > 0
  endexists;

cover "free held by a write-back"
  match_valid & phase = WRITING_BACK & match_free.place.slab != OTHER;

cover "free_ready low"
  !free_ready & phase != IN_RESET;

cover "slab released"
  exists s : slab_t do released[s] endexists;
