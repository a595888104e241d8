const
  -- SWITCHES
  REQUESTER_IN_BACK_INVALIDATE: true;
  SNOOP_WAITS_FOR_RESPONSES: true;
  RESPONSE_WAITS_FOR_SNOOPS: true;
  MESH_KEEPS_LINK_ORDER: true;
  GRANT_AFTER_EARLIER_SNOOPS: true;
  GRANT_AFTER_LATER_SNOOPS: false;
  CHECK_COVERING: true;

  -- SIZES
  CORE_COUNT: 3;
  REQUEST_LIMIT: 2;                              -- requests in flight over all cores
  LINE_COUNT: 2;                                 -- both lines share the one way
  OUT_DEPTH: 8;                                  -- slice response and snoop queues
  MESH_DEPTH: 6;                                 -- flits in flight to one core
  SNOOP_LIMIT: 3;                                -- unanswered snoops of a line at one core

type
  core_id: scalarset(CORE_COUNT);
  line_id: scalarset(LINE_COUNT);
  data_value: scalarset(2);
  out_index: 0..OUT_DEPTH - 1;
  mesh_index: 0..MESH_DEPTH - 1;
  snoop_count: 0..SNOOP_LIMIT;

  cache_state: enum { INVALID, SHARED, UNIQUE, MODIFIED };
  phase_type: enum { IDLE, SENT, WAIT_RESPONSE, WAIT_DATA };
  opcode_type: enum { READ_SHARED, READ_UNIQUE, UPGRADE, EVICT_CLEAN, EVICT_DIRTY };
  status_type: enum { MISS, HIT, HIT_SNOOPED, EVICTED, EVICT_MISS };
  snoop_type: enum { SNOOP_SHARED, SNOOP_INVALIDATE, SNOOP_BACK_INVALIDATE };
  flit_kind: enum { RESPONSE, SNOOP };
  core_set: array[core_id] of boolean;

  -- CORE
  core_line: record
    state: cache_state;
    data: data_value;                            -- undefined while invalid
    phase: phase_type;
    opcode: opcode_type;                         -- undefined while idle
    grant: cache_state;                          -- state taken when the data arrives
    owed: snoop_count;                           -- snoops of the line sent to this core, not yet answered
    wait_for: array[core_id] of snoop_count;     -- snoops that memory must see answered before this read
  end;

  -- SLICE
  filter_entry: record
    valid: boolean;
    tag: line_id;
    exclusive: boolean;
    presence: core_set;
  end;

  flit: record
    kind: flit_kind;
    line: line_id;
    core: core_id;                               -- response destination
    status: status_type;
    snoop: snoop_type;
    target: core_set;                            -- dropped in the mesh
  end;

  -- MESH
  mesh_channel: record
    slot: array[mesh_index] of flit;
    count: 0..MESH_DEPTH;
  end;

var
  cache: array[core_id] of array[line_id] of core_line;
  filter: filter_entry;
  out_queue: array[out_index] of flit;
  out_count: 0..OUT_DEPTH;
  mesh: array[core_id] of mesh_channel;
  memory: array[line_id] of data_value;
  latest: array[line_id] of data_value;

-- FUNCTIONS

function is_read(opcode: opcode_type): boolean;
begin
  return opcode = READ_SHARED | opcode = READ_UNIQUE | opcode = UPGRADE;
end;

function entitled(c: core_id; l: line_id): boolean;
begin
  return cache[c][l].state != INVALID
    | ((cache[c][l].phase = WAIT_RESPONSE | cache[c][l].phase = WAIT_DATA)
       & is_read(cache[c][l].opcode));
end;

-- An INVALIDATE or BACK_INVALIDATE of the line for this core that it has not yet taken.
function losing(c: core_id; l: line_id): boolean;
begin
  for i: out_index do
    if i < out_count then
      if out_queue[i].kind = SNOOP & out_queue[i].line = l
         & out_queue[i].snoop != SNOOP_SHARED & out_queue[i].target[c] then
        return true;
      endif;
    endif;
  endfor;
  for i: mesh_index do
    if i < mesh[c].count then
      if mesh[c].slot[i].kind = SNOOP & mesh[c].slot[i].line = l
         & mesh[c].slot[i].snoop != SNOOP_SHARED then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A core keeps one request in flight, and the cores together keep REQUEST_LIMIT.
function may_request(c: core_id): boolean;
var
  busy: 0..CORE_COUNT * LINE_COUNT;
begin
  busy := 0;
  for k: core_id do
    for l: line_id do
      if cache[k][l].phase != IDLE then
        if k = c then
          return false;
        endif;
        busy := busy + 1;
      endif;
    endfor;
  endfor;
  return busy < REQUEST_LIMIT;
end;

function deliverable(c: core_id; i: mesh_index): boolean;
begin
  if i >= mesh[c].count then
    return false;
  endif;
  if MESH_KEEPS_LINK_ORDER then
    return i = 0;
  endif;
  for j: mesh_index do
    if j < i & mesh[c].slot[j].kind = mesh[c].slot[i].kind then
      return false;
    endif;
  endfor;
  return true;
end;

procedure remove_out(i: out_index);
begin
  for j: out_index do
    if j >= i & j < out_count - 1 then
      out_queue[j] := out_queue[j + 1];
    endif;
  endfor;
  undefine out_queue[out_count - 1];
  out_count := out_count - 1;
end;

procedure remove_mesh(c: core_id; i: mesh_index);
begin
  for j: mesh_index do
    if j >= i & j < mesh[c].count - 1 then
      mesh[c].slot[j] := mesh[c].slot[j + 1];
    endif;
  endfor;
  undefine mesh[c].slot[mesh[c].count - 1];
  mesh[c].count := mesh[c].count - 1;
end;

procedure push_mesh(c: core_id; entry: flit);
begin
  if mesh[c].count = MESH_DEPTH then
    error "mesh channel too small for this model";
  endif;
  mesh[c].slot[mesh[c].count] := entry;
  undefine mesh[c].slot[mesh[c].count].core;
  undefine mesh[c].slot[mesh[c].count].target;
  mesh[c].count := mesh[c].count + 1;
end;

procedure finish(c: core_id; l: line_id);
begin
  alias entry: cache[c][l] do
    entry.phase := IDLE;
    undefine entry.opcode;
    undefine entry.grant;
    for k: core_id do
      entry.wait_for[k] := 0;
    endfor;
  endalias;
end;

procedure send_request(c: core_id; l: line_id; opcode: opcode_type);
begin
  cache[c][l].phase := SENT;
  cache[c][l].opcode := opcode;
end;

-- SLICE LOOKUP

procedure queue_response(c: core_id; l: line_id; status: status_type);
begin
  if out_count = OUT_DEPTH then
    error "slice queues too small for this model";
  endif;
  alias entry: out_queue[out_count] do
    entry.kind := RESPONSE;
    entry.line := l;
    entry.core := c;
    entry.status := status;
  endalias;
  out_count := out_count + 1;
end;

procedure queue_snoop(l: line_id; snoop: snoop_type; target: core_set);
var
  any: boolean;
begin
  any := false;
  for k: core_id do
    if target[k] then
      any := true;
    endif;
  endfor;
  if !any then
    return;
  endif;

  if out_count = OUT_DEPTH then
    error "slice queues too small for this model";
  endif;
  alias entry: out_queue[out_count] do
    entry.kind := SNOOP;
    entry.line := l;
    entry.snoop := snoop;
    entry.target := target;
  endalias;
  out_count := out_count + 1;

  for k: core_id do
    if target[k] then
      if cache[k][l].owed = SNOOP_LIMIT then
        error "snoop count too small for this model";
      endif;
      cache[k][l].owed := cache[k][l].owed + 1;
    endif;
  endfor;
end;

procedure lookup(r: core_id; l: line_id);
var
  opcode: opcode_type;
  hit: boolean;
  others: core_set;
  any_other: boolean;
  victim: core_set;
  victim_line: line_id;
  snoop_due: boolean;
begin
  opcode := cache[r][l].opcode;
  hit := filter.valid & filter.tag = l;
  any_other := false;
  for k: core_id do
    others[k] := hit & filter.presence[k] & k != r;
    if others[k] then
      any_other := true;
    endif;
  endfor;

  if is_read(opcode) then
    if hit then
      if opcode = READ_SHARED then
        snoop_due := filter.exclusive & any_other;
        filter.presence[r] := true;
        filter.exclusive := !any_other;
        queue_response(r, l, snoop_due ? HIT_SNOOPED : HIT);
        if snoop_due then
          queue_snoop(l, SNOOP_SHARED, others);
        endif;
      else
        for k: core_id do
          filter.presence[k] := k = r;
        endfor;
        filter.exclusive := true;
        queue_response(r, l, any_other ? HIT_SNOOPED : HIT);
        queue_snoop(l, SNOOP_INVALIDATE, others);
      endif;
    else
      -- allocate over the one way
      if filter.valid then
        victim_line := filter.tag;
        for k: core_id do
          victim[k] := filter.presence[k] & (REQUESTER_IN_BACK_INVALIDATE | k != r);
        endfor;
        cover "requester holds the victim" filter.presence[r];
      endif;
      cover "miss while a dirty copy is being snooped"
        exists k: core_id do cache[k][l].owed > 0 & cache[k][l].state = MODIFIED endexists;
      filter.tag := l;
      filter.exclusive := true;
      for k: core_id do
        filter.presence[k] := k = r;
      endfor;
      queue_response(r, l, MISS);
      if filter.valid then
        queue_snoop(victim_line, SNOOP_BACK_INVALIDATE, victim);
      endif;
      filter.valid := true;
    endif;

    -- memory holds the read behind every snoop of the line sent so far
    for k: core_id do
      cache[r][l].wait_for[k] := cache[k][l].owed;
    endfor;
  else
    if hit then
      filter.presence[r] := false;
      if !any_other then
        filter.valid := false;
        undefine filter.tag;
        undefine filter.exclusive;
        undefine filter.presence;
      endif;
      queue_response(r, l, EVICTED);
    else
      queue_response(r, l, EVICT_MISS);
    endif;
  endif;

  cache[r][l].phase := WAIT_RESPONSE;
end;

-- CORE SNOOP AND RESPONSE

procedure take_snoop(c: core_id; l: line_id; snoop: snoop_type);
begin
  alias entry: cache[c][l] do
    switch entry.state
    case UNIQUE, MODIFIED:
      if entry.state = MODIFIED then
        memory[l] := entry.data;
      endif;
      if snoop = SNOOP_SHARED then
        entry.state := SHARED;
      else
        entry.state := INVALID;
        undefine entry.data;
      endif;
    case SHARED:
      if snoop = SNOOP_SHARED then
        error "SHARED snoop for a shared copy";
      endif;
      cover "upgrade loses its copy" entry.phase != IDLE;
      entry.state := INVALID;
      undefine entry.data;
    case INVALID:
      -- only a request not yet answered explains a snoop for a line not held
      if entry.phase != SENT & entry.phase != WAIT_RESPONSE then
        error "snoop for a line not held";
      endif;
      cover "eviction crosses a back-invalidation"
        snoop = SNOOP_BACK_INVALIDATE & !is_read(entry.opcode);
    endswitch;

    if entry.owed = 0 then
      error "snoop answered twice";
    endif;
    entry.owed := entry.owed - 1;
  endalias;

  for k: core_id do
    if cache[k][l].wait_for[c] > 0 then
      cache[k][l].wait_for[c] := cache[k][l].wait_for[c] - 1;
    endif;
  endfor;
end;

procedure take_response(c: core_id; l: line_id; status: status_type);
begin
  alias entry: cache[c][l] do
    if entry.phase != WAIT_RESPONSE then
      error "response without a request";
    endif;
    if is_read(entry.opcode) then
      if status = EVICTED | status = EVICT_MISS then
        error "eviction status for a read";
      endif;
      if entry.opcode = READ_SHARED & status != MISS then
        entry.grant := SHARED;
      else
        entry.grant := UNIQUE;
      endif;
      entry.phase := WAIT_DATA;
    else
      if status != EVICTED & status != EVICT_MISS then
        error "read status for an eviction";
      endif;
      finish(c, l);
    endif;
  endalias;
end;

-- RULES

ruleset d: data_value do
startstate
begin
  for c: core_id do
    for l: line_id do
      alias entry: cache[c][l] do
        entry.state := INVALID;
        undefine entry.data;
        entry.phase := IDLE;
        undefine entry.opcode;
        undefine entry.grant;
        entry.owed := 0;
        for k: core_id do
          entry.wait_for[k] := 0;
        endfor;
      endalias;
    endfor;
    mesh[c].count := 0;
    undefine mesh[c].slot;
  endfor;
  filter.valid := false;
  undefine filter.tag;
  undefine filter.exclusive;
  undefine filter.presence;
  out_count := 0;
  undefine out_queue;
  for l: line_id do
    memory[l] := d;
    latest[l] := d;
  endfor;
end;
end;

ruleset c: core_id; l: line_id do

  -- CORE REQUESTS
  rule "read shared"
    may_request(c) & cache[c][l].state = INVALID
  ==>
    send_request(c, l, READ_SHARED);
  end;

  rule "read unique"
    may_request(c) & cache[c][l].state = INVALID
  ==>
    send_request(c, l, READ_UNIQUE);
  end;

  rule "upgrade"
    may_request(c) & cache[c][l].state = SHARED
  ==>
    send_request(c, l, UPGRADE);
  end;

  rule "evict clean"
    may_request(c) & (cache[c][l].state = SHARED | cache[c][l].state = UNIQUE)
  ==>
    cache[c][l].state := INVALID;
    undefine cache[c][l].data;
    send_request(c, l, EVICT_CLEAN);
  end;

  -- The write-back is accepted by memory before the request leaves the core.
  rule "evict dirty"
    may_request(c) & cache[c][l].state = MODIFIED
  ==>
    memory[l] := cache[c][l].data;
    cache[c][l].state := INVALID;
    undefine cache[c][l].data;
    send_request(c, l, EVICT_DIRTY);
  end;

  ruleset d: data_value do
    rule "store"
      cache[c][l].phase = IDLE & cache[c][l].state = UNIQUE & cache[c][l].data != d
    ==>
      cache[c][l].data := d;
      cache[c][l].state := MODIFIED;
      latest[l] := d;
    end;
  end;

  -- SLICE
  rule "lookup"
    cache[c][l].phase = SENT
  ==>
    lookup(c, l);
  end;

  -- MEMORY GRANT
  rule "data"
    cache[c][l].phase = WAIT_DATA
    & (!GRANT_AFTER_EARLIER_SNOOPS | forall k: core_id do cache[c][l].wait_for[k] = 0 endforall)
    & (!GRANT_AFTER_LATER_SNOOPS | forall k: core_id do cache[k][l].owed = 0 endforall)
  ==>
    if cache[c][l].state = INVALID then
      cache[c][l].data := memory[l];
    endif;
    cache[c][l].state := cache[c][l].grant;
    finish(c, l);
  end;
end;

-- OUTPUT LINKS
ruleset i: out_index do
  rule "response link"
    i < out_count & out_queue[i].kind = RESPONSE
    & forall j: out_index do
        j >= i
        | (out_queue[j].kind = SNOOP
           & (!RESPONSE_WAITS_FOR_SNOOPS | out_queue[j].line != out_queue[i].line))
      endforall
  ==>
    push_mesh(out_queue[i].core, out_queue[i]);
    remove_out(i);
  end;

  rule "snoop link"
    i < out_count & out_queue[i].kind = SNOOP
    & forall j: out_index do
        j >= i | (out_queue[j].kind = RESPONSE & !SNOOP_WAITS_FOR_RESPONSES)
      endforall
  ==>
    for k: core_id do
      if out_queue[i].target[k] then
        push_mesh(k, out_queue[i]);
      endif;
    endfor;
    remove_out(i);
  end;
end;

-- CORE INPUTS
ruleset c: core_id; i: mesh_index do
  rule "take response"
    deliverable(c, i) & mesh[c].slot[i].kind = RESPONSE
  ==>
    take_response(c, mesh[c].slot[i].line, mesh[c].slot[i].status);
    remove_mesh(c, i);
  end;

  -- A core holds a snoop of a line while its own read of that line waits for data.
  rule "take snoop"
    deliverable(c, i) & mesh[c].slot[i].kind = SNOOP
    & cache[c][mesh[c].slot[i].line].phase != WAIT_DATA
  ==>
    take_snoop(c, mesh[c].slot[i].line, mesh[c].slot[i].snoop);
    remove_mesh(c, i);
  end;
end;

-- PROPERTIES

invariant "single writer"
  forall l: line_id do
    forall c: core_id do
      forall k: core_id do
        c = k
        | !(cache[c][l].state = UNIQUE | cache[c][l].state = MODIFIED)
        | cache[k][l].state = INVALID
      endforall
    endforall
  endforall;

invariant "filter covers caches"
  !CHECK_COVERING
  | forall c: core_id do
    forall l: line_id do
      !entitled(c, l) | losing(c, l)
      | (filter.valid & filter.tag = l & filter.presence[c])
    endforall
  endforall;

invariant "data value"
  forall c: core_id do
    forall l: line_id do
      cache[c][l].state = INVALID | cache[c][l].data = latest[l]
    endforall
  endforall;

invariant "memory value"
  forall l: line_id do
    (exists c: core_id do cache[c][l].state = MODIFIED endexists)
    | memory[l] = latest[l]
  endforall;

cover "snoop held behind a grant"
  exists c: core_id do
    mesh[c].count > 0 & mesh[c].slot[0].kind = SNOOP
    & cache[c][mesh[c].slot[0].line].phase = WAIT_DATA
  endexists;

liveness "drains"
  out_count = 0
  & forall c: core_id do
      mesh[c].count = 0
      & forall l: line_id do cache[c][l].phase = IDLE endforall
    endforall;
