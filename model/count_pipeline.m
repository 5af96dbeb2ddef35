const
  MESHLETS: 2;
  CHUNKS: 3;
  PRIMS: 2;
  QUEUE_DEPTH: 2;
  MAX_COLLISION: 2;
  FETCHES: 2;
  EARLY_CLOSE: false;

type
  meshlet_t: 0..MESHLETS - 1;
  chunk_t: scalarset(CHUNKS);
  prim_t: 0..PRIMS - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  count_t: 0..PRIMS;
  delta_t: -1..1;
  collision_t: 0..MAX_COLLISION;

  -- transfers at one edge, 0 for none
  prim_input_t: 0..PRIMS * MESHLETS + MESHLETS;
  alloc_input_t: 0..MESHLETS;
  fetch_input_t: 0..PRIMS * (MAX_COLLISION + 1);
  release_input_t: 0..PRIMS;

  -- senders
  dispatch_state_t: enum { UNUSED, OPEN, CLOSED };

  rasterizer_state_t: enum { IDLE, SENT, LIVE };
  rasterizer_t: record
    state: rasterizer_state_t;
    meshlet: meshlet_t;
  end;

  -- block registers
  meshlet_entry_t: record
    open: boolean;
    closing: boolean;
    chunk: chunk_t;
  end;

  chunk_entry_t: record
    allocated: boolean;
    closed: boolean;
    just_freed: boolean;
    count: count_t;
    delta: delta_t;
    owner: meshlet_t;
  end;

  allocation_t: record
    valid: boolean;
    waits: boolean;
    closing: boolean;
    meshlet: meshlet_t;
  end;

  entry_kind_t: enum { PRIMITIVE, CLOSE };
  queue_entry_t: record
    kind: entry_kind_t;
    prim: prim_t;
    meshlet: meshlet_t;
    after_release: boolean;
    released_early: boolean;
  end;

  table_entry_t: record
    live: boolean;
    chunk: chunk_t;
  end;

  release_t: record
    valid: boolean;
    after_prim: boolean;
    after_fetch: boolean;
    prim: prim_t;
  end;

  decrement_t: record
    valid: boolean;
    chunk: chunk_t;
  end;

  waiting_fetch_t: record
    valid: boolean;
    ahead: queue_count_t;
    prim: prim_t;
    collision: collision_t;
  end;

  stage_t: record
    valid: boolean;
    collision: collision_t;
    chunk: chunk_t;
  end;

  block_t: record
    meshlets: array [meshlet_t] of meshlet_entry_t;
    chunks: array [chunk_t] of chunk_entry_t;
    allocation: allocation_t;
    grant_pending: boolean;
    queue: array [queue_index_t] of queue_entry_t;
    queue_count: queue_count_t;
    increment_pending: boolean;
    table: array [prim_t] of table_entry_t;
    release: release_t;
    decrement: decrement_t;
    waiting: waiting_fetch_t;
    f0: stage_t;
    f1: stage_t;
    held: stage_t;
    f2: stage_t;
    f3: stage_t;
  end;

var
  dispatch: array [meshlet_t] of dispatch_state_t;
  rasterizer: array [prim_t] of rasterizer_t;
  now: block_t;
  alloc_offer: alloc_input_t;
  release_offer: release_input_t;

function queued(p: prim_t): queue_count_t;
var total: queue_count_t;
begin
  total := 0;
  for i: queue_index_t do
    if i < now.queue_count & now.queue[i].kind = PRIMITIVE & now.queue[i].prim = p then
      total := total + 1;
    endif;
  end;
  return total;
end;

function references(c: chunk_t): count_t;
var total: count_t;
begin
  total := 0;
  for p: prim_t do
    if now.table[p].live & now.table[p].chunk = c then
      total := total + 1;
    endif;
  end;
  return total;
end;

function free_chunks(): 0..CHUNKS;
var total: 0..CHUNKS;
begin
  total := 0;
  for c: chunk_t do
    if !now.chunks[c].allocated then
      total := total + 1;
    endif;
  end;
  return total;
end;

-- the in-flight vector
function in_flight(c: chunk_t): boolean;
begin
  return (now.f1.valid & now.f1.chunk = c) | (now.held.valid & now.held.chunk = c)
         | (now.f2.valid & now.f2.chunk = c) | (now.f3.valid & now.f3.chunk = c);
end;

-- table read done, bank read still ahead
function reading(c: chunk_t): boolean;
begin
  return (now.f0.valid & now.f0.chunk = c) | (now.f1.valid & now.f1.chunk = c)
         | (now.held.valid & now.held.chunk = c);
end;

function awaiting_grant(m: meshlet_t): boolean;
begin
  return !now.meshlets[m].open & now.allocation.valid & now.allocation.meshlet = m;
end;

function alloc_ready(): boolean;
begin
  return !now.allocation.valid & free_chunks() >= 1;
end;

function fetch_ready(): boolean;
begin
  return !now.waiting.valid & !now.held.valid & !(now.f1.valid & now.f1.collision > 0);
end;

function fetches_in_flight(): 0..6;
var total: 0..6;
begin
  total := 0;
  if now.waiting.valid then
    total := total + 1;
  endif;
  if now.f0.valid then
    total := total + 1;
  endif;
  if now.f1.valid then
    total := total + 1;
  endif;
  if now.held.valid then
    total := total + 1;
  endif;
  if now.f2.valid then
    total := total + 1;
  endif;
  if now.f3.valid then
    total := total + 1;
  endif;
  return total;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.collision;
  undefine s.chunk;
end;

procedure take_effect(var b: block_t; m: meshlet_t);
begin
  b.chunks[b.meshlets[m].chunk].closed := true;
  b.meshlets[m].open := false;
  b.meshlets[m].closing := false;
  undefine b.meshlets[m].chunk;
  if b.allocation.valid & b.allocation.meshlet = m then
    b.allocation.waits := false;
  endif;
end;

startstate
begin
  for m: meshlet_t do
    dispatch[m] := UNUSED;
    now.meshlets[m].open := false;
    now.meshlets[m].closing := false;
    undefine now.meshlets[m].chunk;
  end;
  for c: chunk_t do
    now.chunks[c].allocated := false;
    now.chunks[c].closed := false;
    now.chunks[c].just_freed := false;
    now.chunks[c].count := 0;
    now.chunks[c].delta := 0;
    undefine now.chunks[c].owner;
  end;
  for p: prim_t do
    rasterizer[p].state := IDLE;
    undefine rasterizer[p].meshlet;
    now.table[p].live := false;
    undefine now.table[p].chunk;
  end;
  now.allocation.valid := false;
  now.allocation.waits := false;
  now.allocation.closing := false;
  undefine now.allocation.meshlet;
  now.grant_pending := false;
  for i: queue_index_t do
    undefine now.queue[i];
  end;
  now.queue_count := 0;
  now.increment_pending := false;
  now.release.valid := false;
  now.release.after_prim := false;
  now.release.after_fetch := false;
  undefine now.release.prim;
  now.decrement.valid := false;
  undefine now.decrement.chunk;
  now.waiting.valid := false;
  undefine now.waiting.ahead;
  undefine now.waiting.prim;
  undefine now.waiting.collision;
  clear_stage(now.f0);
  clear_stage(now.f1);
  clear_stage(now.held);
  clear_stage(now.f2);
  clear_stage(now.f3);
  alloc_offer := 0;
  release_offer := 0;
end;

-- allocation and release transfers are chosen ahead of the edge that takes them,
-- so the clock rule has 35 instances instead of 315
ruleset m: meshlet_t do
  rule "offer allocation"
    !now.grant_pending & alloc_offer = 0 & alloc_ready()
    & (dispatch[m] != OPEN | now.queue_count < QUEUE_DEPTH)
  ==>
  begin
    alloc_offer := m + 1;
  end;
end;

ruleset p: prim_t do
  rule "offer release"
    !now.grant_pending & release_offer = 0 & !now.release.valid & rasterizer[p].state != IDLE
  ==>
  begin
    release_offer := p + 1;
  end;
end;

ruleset prim_input: prim_input_t; fetch_input: fetch_input_t do
  rule "clock edge"
    !now.grant_pending
    & (prim_input = 0 | now.queue_count < QUEUE_DEPTH)
    & (prim_input = 0 | prim_input > PRIMS * MESHLETS
       | (rasterizer[(prim_input - 1) / MESHLETS].state = IDLE
          & dispatch[(prim_input - 1) % MESHLETS] = OPEN))
    & (prim_input <= PRIMS * MESHLETS
       | dispatch[prim_input - PRIMS * MESHLETS - 1] = OPEN)
    & (alloc_offer = 0 | dispatch[alloc_offer - 1] != OPEN
       | prim_input = PRIMS * MESHLETS + alloc_offer)
    & (fetch_input = 0
       | (fetch_ready() & fetches_in_flight() < FETCHES
          & rasterizer[(fetch_input - 1) / (MAX_COLLISION + 1)].state != IDLE))
  ==>
  var next: block_t;
      alloc_input: alloc_input_t;
      release_input: release_input_t;
      p: prim_t;
      m: meshlet_t;
      fetch_port_busy: boolean;
      head_write: boolean;
      head_close: boolean;
      head_prim: prim_t;
      head_chunk: chunk_t;
  begin
    next := now;
    alloc_input := alloc_offer;
    release_input := release_offer;
    alloc_offer := 0;
    release_offer := 0;

    -- fetch stages
    next.f3 := now.f2;
    next.f2 := now.f1;
    undefine next.f2.collision;
    if now.f1.valid & now.f1.collision > 0 then
      next.f1.collision := now.f1.collision - 1;
      if now.f0.valid then
        if now.held.valid then
          error "request behind a collision with the hold register full";
        endif;
        next.held := now.f0;
      endif;
    elsif now.held.valid then
      next.f1 := now.held;
      clear_stage(next.held);
      if now.f0.valid then
        next.held := now.f0;
      endif;
    elsif now.f0.valid then
      next.f1 := now.f0;
    else
      clear_stage(next.f1);
    endif;
    clear_stage(next.f0);

    -- table read port
    fetch_port_busy := false;
    if now.waiting.valid & now.waiting.ahead = 0 then
      p := now.waiting.prim;
      if !now.table[p].live then
        error "held fetch found its entry not live";
      endif;
      next.f0.valid := true;
      next.f0.collision := now.waiting.collision;
      next.f0.chunk := now.table[p].chunk;
      next.waiting.valid := false;
      undefine next.waiting.ahead;
      undefine next.waiting.prim;
      undefine next.waiting.collision;
      next.release.after_fetch := false;
      fetch_port_busy := true;
    endif;
    if fetch_input != 0 then
      p := (fetch_input - 1) / (MAX_COLLISION + 1);
      if queued(p) > 0 then
        next.waiting.valid := true;
        next.waiting.ahead := queued(p);
        next.waiting.prim := p;
        next.waiting.collision := (fetch_input - 1) % (MAX_COLLISION + 1);
      elsif now.table[p].live then
        next.f0.valid := true;
        next.f0.collision := (fetch_input - 1) % (MAX_COLLISION + 1);
        next.f0.chunk := now.table[p].chunk;
      else
        error "fetch of a primitive that is neither queued nor live";
      endif;
      fetch_port_busy := true;
    endif;

    -- queue head
    head_write := false;
    head_close := false;
    if now.queue_count > 0 & !awaiting_grant(now.queue[0].meshlet) then
      m := now.queue[0].meshlet;
      if !now.meshlets[m].open then
        error "queue head with its meshlet neither open nor waiting for its grant";
      endif;
      if now.queue[0].kind = PRIMITIVE then
        head_write := !now.queue[0].after_release;
      else
        head_close := !now.increment_pending;
      endif;
    endif;

    if head_write then
      head_prim := now.queue[0].prim;
      head_chunk := now.meshlets[m].chunk;
      if now.table[head_prim].live then
        error "primitive written over a live entry";
      endif;
      if !now.chunks[head_chunk].allocated | now.chunks[head_chunk].owner != m then
        error "primitive written with a chunk its meshlet does not own";
      endif;
      next.table[head_prim].live := true;
      next.table[head_prim].chunk := head_chunk;

      -- live report
      if !now.queue[0].released_early then
        if rasterizer[head_prim].state != SENT | rasterizer[head_prim].meshlet != m then
          error "live report that the rasterizer does not expect";
        endif;
        rasterizer[head_prim].state := LIVE;
      endif;
    endif;
    next.increment_pending := head_write;

    if head_close then
      take_effect(next, m);
    endif;

    if head_write | head_close then
      for i: queue_index_t do
        if i + 1 < now.queue_count then
          next.queue[i] := now.queue[i + 1];
        endif;
      end;
      next.queue_count := now.queue_count - 1;
      undefine next.queue[next.queue_count];
    endif;

    -- release table read and clear
    if now.release.valid & !now.release.after_prim & !now.release.after_fetch
       & !fetch_port_busy & !head_write then
      p := now.release.prim;
      if !now.table[p].live then
        error "release found its entry not live";
      endif;
      next.decrement.valid := true;
      next.decrement.chunk := now.table[p].chunk;
      next.table[p].live := false;
      undefine next.table[p].chunk;
      next.release.valid := false;
      next.release.after_prim := false;
      next.release.after_fetch := false;
      undefine next.release.prim;
      for i: queue_index_t do
        if i < next.queue_count then
          next.queue[i].after_release := false;
        endif;
      end;
    else
      next.decrement.valid := false;
      undefine next.decrement.chunk;
    endif;

    -- counts and deltas
    for c: chunk_t do
      next.chunks[c].count := now.chunks[c].count + now.chunks[c].delta;
      next.chunks[c].delta := 0;
      if head_write & head_chunk = c then
        next.chunks[c].delta := 1;
      endif;
      if now.decrement.valid & now.decrement.chunk = c then
        next.chunks[c].delta := next.chunks[c].delta - 1;
      endif;
    end;

    -- grant
    next.grant_pending := now.allocation.valid & !now.allocation.waits;

    -- free decision
    for c: chunk_t do
      next.chunks[c].just_freed := false;
      if now.chunks[c].allocated & now.chunks[c].closed & now.chunks[c].count = 0
         & now.chunks[c].delta = 0 & !in_flight(c) then
        if references(c) > 0 then
          error "chunk freed while a live primitive references it";
        endif;
        if reading(c) then
          error "chunk freed before a fetch of it has read its bank";
        endif;
        next.chunks[c].allocated := false;
        next.chunks[c].closed := false;
        next.chunks[c].just_freed := next.grant_pending;
        undefine next.chunks[c].owner;
      endif;
    end;

    -- primitive port
    if prim_input != 0 & prim_input <= PRIMS * MESHLETS then
      p := (prim_input - 1) / MESHLETS;
      m := (prim_input - 1) % MESHLETS;
      rasterizer[p].state := SENT;
      rasterizer[p].meshlet := m;
      next.queue[next.queue_count].kind := PRIMITIVE;
      next.queue[next.queue_count].prim := p;
      next.queue[next.queue_count].meshlet := m;
      next.queue[next.queue_count].after_release := next.release.valid & next.release.prim = p;
      next.queue[next.queue_count].released_early := false;
      next.queue_count := next.queue_count + 1;
    endif;

    if prim_input > PRIMS * MESHLETS then
      m := prim_input - PRIMS * MESHLETS - 1;
      dispatch[m] := CLOSED;
      next.queue[next.queue_count].kind := CLOSE;
      next.queue[next.queue_count].meshlet := m;
      next.queue[next.queue_count].after_release := false;
      next.queue[next.queue_count].released_early := false;
      next.queue_count := next.queue_count + 1;
      if next.allocation.valid & next.allocation.meshlet = m then
        next.allocation.closing := true;
      else
        next.meshlets[m].closing := true;

        -- closed bit set at acceptance, ahead of the queued increments
        if EARLY_CLOSE then
          next.chunks[next.meshlets[m].chunk].closed := true;
        endif;
      endif;
    endif;

    -- allocation port
    if alloc_input != 0 then
      m := alloc_input - 1;
      if next.meshlets[m].open & !next.meshlets[m].closing then
        error "allocation of an open meshlet";
      endif;
      dispatch[m] := OPEN;
      next.allocation.valid := true;
      next.allocation.waits := next.meshlets[m].open;
      next.allocation.closing := false;
      next.allocation.meshlet := m;
    endif;

    -- release port
    if release_input != 0 then
      p := release_input - 1;
      if rasterizer[p].state = SENT then
        for i: queue_index_t do
          if i < next.queue_count & next.queue[i].kind = PRIMITIVE & next.queue[i].prim = p then
            next.queue[i].released_early := true;
          endif;
        end;
      endif;
      rasterizer[p].state := IDLE;
      undefine rasterizer[p].meshlet;
      next.release.valid := true;
      next.release.after_prim := queued(p) > 0;
      next.release.after_fetch := next.waiting.valid;
      next.release.prim := p;
    endif;

    -- waiters on the entry written at this edge
    if head_write then
      if next.release.valid & next.release.prim = head_prim then
        next.release.after_prim := false;
      endif;
      if next.waiting.valid & next.waiting.prim = head_prim then
        next.waiting.ahead := next.waiting.ahead - 1;
      endif;
    endif;

    now := next;
  end;
end;

-- the grant completes the edge that set grant_pending and runs before any other rule,
-- and a chunk freed at that edge is not yet in the bitmap that the grant reads
ruleset c: chunk_t do
  rule "grant"
    now.grant_pending & !now.chunks[c].allocated & !now.chunks[c].just_freed
  ==>
  var m: meshlet_t;
  begin
    m := now.allocation.meshlet;
    if now.meshlets[m].open then
      error "grant to an open meshlet";
    endif;
    if reading(c) | (now.f2.valid & now.f2.chunk = c) then
      error "chunk granted again before a fetch of it has read its bank";
    endif;
    now.meshlets[m].open := true;
    now.meshlets[m].closing := now.allocation.closing;
    now.meshlets[m].chunk := c;
    now.chunks[c].allocated := true;
    now.chunks[c].owner := m;
    for d: chunk_t do
      now.chunks[d].just_freed := false;
    end;
    now.allocation.valid := false;
    now.allocation.waits := false;
    now.allocation.closing := false;
    undefine now.allocation.meshlet;
    now.grant_pending := false;
  end;
end;

-- ownership and counts

invariant "a chunk belongs to at most one open meshlet"
  forall m: meshlet_t do forall n: meshlet_t do
    (m != n & now.meshlets[m].open & now.meshlets[n].open)
      -> now.meshlets[m].chunk != now.meshlets[n].chunk
  end end;

invariant "an open meshlet with no close accepted owns its chunk"
  forall m: meshlet_t do
    (now.meshlets[m].open & !now.meshlets[m].closing) ->
      (now.chunks[now.meshlets[m].chunk].allocated
       & now.chunks[now.meshlets[m].chunk].owner = m)
  end;

invariant "a live entry references an allocated chunk"
  forall p: prim_t do
    now.table[p].live -> now.chunks[now.table[p].chunk].allocated
  end;

invariant "count, delta and decrement stage add up to the live references"
  forall c: chunk_t do
    now.chunks[c].allocated ->
      now.chunks[c].count + now.chunks[c].delta
        - (now.decrement.valid & now.decrement.chunk = c ? 1 : 0)
        = references(c)
  end;

-- progress

liveness "every request drains and every chunk frees"
  alloc_offer = 0 & release_offer = 0 & !now.grant_pending
  & !now.allocation.valid & now.queue_count = 0
  & !now.release.valid & !now.decrement.valid & !now.waiting.valid
  & !now.f0.valid & !now.f1.valid & !now.held.valid & !now.f2.valid & !now.f3.valid
  & free_chunks() = CHUNKS;
