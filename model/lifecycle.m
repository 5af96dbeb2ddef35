const
  MESHLETS: 2;
  CHUNKS: 3;
  PRIMS: 2;
  QUEUE_DEPTH: 2;
  FETCH_DEPTH: 2;
  EARLY_CLOSE: false;

type
  meshlet_t: scalarset(MESHLETS);
  chunk_t: scalarset(CHUNKS);
  prim_t: scalarset(PRIMS);
  generation_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  fetch_index_t: 0..FETCH_DEPTH - 1;
  fetch_count_t: 0..FETCH_DEPTH;
  reference_count_t: 0..PRIMS;

  -- the generation tells two uses of one meshlet index apart
  use_t: record
    meshlet: meshlet_t;
    generation: generation_t;
  end;

  -- senders
  dispatch_state_t: enum { UNUSED, OPEN, CLOSED };
  dispatch_t: record
    state: dispatch_state_t;
    generation: generation_t;
    written: boolean;
  end;

  rasterizer_state_t: enum { IDLE, SENT, LIVE };
  rasterizer_t: record
    state: rasterizer_state_t;
    owner: use_t;
  end;

  -- block
  meshlet_entry_t: record
    open: boolean;
    closing: boolean;
    chunk: chunk_t;
    generation: generation_t;
  end;

  chunk_entry_t: record
    allocated: boolean;
    closed: boolean;
    written: boolean;
    count: reference_count_t;
    owner: use_t;
  end;

  allocation_t: record
    valid: boolean;
    waits: boolean;
    closing: boolean;
    meshlet: meshlet_t;
    generation: generation_t;
  end;

  write_group_t: record
    valid: boolean;
    granted: boolean;
    chunk: chunk_t;
    owner: use_t;
  end;

  entry_kind_t: enum { PRIMITIVE, CLOSE };
  queue_entry_t: record
    kind: entry_kind_t;
    prim: prim_t;
    meshlet: meshlet_t;
    after_write: boolean;
    after_release: boolean;
    released_early: boolean;
  end;

  table_entry_t: record
    live: boolean;
    chunk: chunk_t;
    owner: use_t;
  end;

  release_t: record
    valid: boolean;
    after_fetch: boolean;
    after_prim: boolean;
    prim: prim_t;
  end;

  fetch_entry_t: record
    held: boolean;
    ahead: queue_count_t;
    prim: prim_t;
    chunk: chunk_t;
    owner: use_t;
  end;

var
  dispatch: array [meshlet_t] of dispatch_t;
  rasterizer: array [prim_t] of rasterizer_t;

  meshlets: array [meshlet_t] of meshlet_entry_t;
  chunks: array [chunk_t] of chunk_entry_t;
  allocation: allocation_t;
  write_group: write_group_t;
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  table: array [prim_t] of table_entry_t;
  release: release_t;
  fetches: array [fetch_index_t] of fetch_entry_t;
  fetch_count: fetch_count_t;

function free_chunks(): 0..CHUNKS;
var total: 0..CHUNKS;
begin
  total := 0;
  for c: chunk_t do
    if !chunks[c].allocated then
      total := total + 1;
    endif;
  end;
  return total;
end;

function queued(p: prim_t): queue_count_t;
var total: queue_count_t;
begin
  total := 0;
  for i: queue_index_t do
    if i < queue_count & queue[i].kind = PRIMITIVE & queue[i].prim = p then
      total := total + 1;
    endif;
  end;
  return total;
end;

function references(c: chunk_t): reference_count_t;
var total: reference_count_t;
begin
  total := 0;
  for p: prim_t do
    if table[p].live & table[p].chunk = c then
      total := total + 1;
    endif;
  end;
  return total;
end;

function fetch_held(): boolean;
begin
  return exists i: fetch_index_t do i < fetch_count & fetches[i].held end;
end;

function in_flight(c: chunk_t): boolean;
begin
  return exists i: fetch_index_t do
    i < fetch_count & !fetches[i].held & fetches[i].chunk = c
  end;
end;

function awaiting_grant(m: meshlet_t): boolean;
begin
  return !meshlets[m].open & allocation.valid & allocation.meshlet = m;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_queue(kind: entry_kind_t; m: meshlet_t);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].meshlet := m;
  queue[queue_count].after_write := write_group.valid;
  queue[queue_count].after_release := false;
  queue[queue_count].released_early := false;
  queue_count := queue_count + 1;
end;

procedure pop_fetch();
begin
  for i: fetch_index_t do
    if i + 1 < fetch_count then
      fetches[i] := fetches[i + 1];
    endif;
  end;
  fetch_count := fetch_count - 1;
  undefine fetches[fetch_count];
end;

procedure take_effect(m: meshlet_t);
begin
  chunks[meshlets[m].chunk].closed := true;
  meshlets[m].open := false;
  meshlets[m].closing := false;
  undefine meshlets[m].chunk;
  undefine meshlets[m].generation;
  if allocation.valid & allocation.meshlet = m then
    allocation.waits := false;
  endif;
end;

startstate
begin
  for m: meshlet_t do
    dispatch[m].state := UNUSED;
    dispatch[m].generation := 0;
    dispatch[m].written := false;
    meshlets[m].open := false;
    meshlets[m].closing := false;
    undefine meshlets[m].chunk;
    undefine meshlets[m].generation;
  end;
  for c: chunk_t do
    chunks[c].allocated := false;
    chunks[c].closed := false;
    chunks[c].written := false;
    chunks[c].count := 0;
    undefine chunks[c].owner;
  end;
  for p: prim_t do
    rasterizer[p].state := IDLE;
    undefine rasterizer[p].owner;
    table[p].live := false;
    undefine table[p].chunk;
    undefine table[p].owner;
  end;
  allocation.valid := false;
  allocation.waits := false;
  allocation.closing := false;
  undefine allocation.meshlet;
  undefine allocation.generation;
  write_group.valid := false;
  write_group.granted := false;
  undefine write_group.chunk;
  undefine write_group.owner;
  for i: queue_index_t do
    undefine queue[i];
  end;
  queue_count := 0;
  release.valid := false;
  release.after_fetch := false;
  release.after_prim := false;
  undefine release.prim;
  for i: fetch_index_t do
    undefine fetches[i];
  end;
  fetch_count := 0;
end;

-- allocation port

ruleset m: meshlet_t do
  rule "allocate"
    dispatch[m].state != OPEN & !allocation.valid & free_chunks() >= 1
  ==>
  begin
    if meshlets[m].open & !meshlets[m].closing then
      error "allocation of an open meshlet";
    endif;
    dispatch[m].state := OPEN;
    dispatch[m].generation := 1 - dispatch[m].generation;
    dispatch[m].written := false;
    allocation.valid := true;
    allocation.waits := meshlets[m].closing;
    allocation.closing := false;
    allocation.meshlet := m;
    allocation.generation := dispatch[m].generation;
  end;
end;

ruleset c: chunk_t do
  rule "grant"
    allocation.valid & !allocation.waits & !chunks[c].allocated
  ==>
  var m: meshlet_t;
  begin
    m := allocation.meshlet;
    if meshlets[m].open then
      error "grant to an open meshlet";
    endif;
    meshlets[m].open := true;
    meshlets[m].closing := allocation.closing;
    meshlets[m].chunk := c;
    meshlets[m].generation := allocation.generation;
    chunks[c].allocated := true;
    chunks[c].owner.meshlet := m;
    chunks[c].owner.generation := allocation.generation;
    if write_group.valid & !write_group.granted & write_group.owner.meshlet = m then
      write_group.granted := true;
      write_group.chunk := c;
    endif;
    allocation.valid := false;
    allocation.waits := false;
    allocation.closing := false;
    undefine allocation.meshlet;
    undefine allocation.generation;
  end;
end;

-- write port

ruleset m: meshlet_t do
  rule "write group"
    dispatch[m].state != UNUSED & !dispatch[m].written & !write_group.valid
  ==>
  begin
    dispatch[m].written := true;
    if meshlets[m].open & !meshlets[m].closing then
      write_group.valid := true;
      write_group.granted := true;
      write_group.chunk := meshlets[m].chunk;
      write_group.owner.meshlet := m;
      write_group.owner.generation := dispatch[m].generation;
    elsif allocation.valid & allocation.meshlet = m & !allocation.closing then
      write_group.valid := true;
      write_group.owner.meshlet := m;
      write_group.owner.generation := dispatch[m].generation;
    endif;
  end;
end;

rule "drain write group"
  write_group.valid & write_group.granted
==>
var c: chunk_t;
begin
  c := write_group.chunk;
  if !chunks[c].allocated | chunks[c].owner != write_group.owner then
    error "write group drained into a chunk its meshlet does not own";
  endif;
  chunks[c].written := true;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].after_write := false;
    endif;
  end;
  write_group.valid := false;
  write_group.granted := false;
  undefine write_group.chunk;
  undefine write_group.owner;
end;

-- primitive port

ruleset p: prim_t; m: meshlet_t do
  rule "primitive"
    rasterizer[p].state = IDLE & dispatch[m].state = OPEN & dispatch[m].written
    & queue_count < QUEUE_DEPTH
  ==>
  begin
    rasterizer[p].state := SENT;
    rasterizer[p].owner.meshlet := m;
    rasterizer[p].owner.generation := dispatch[m].generation;
    push_queue(PRIMITIVE, m);
    queue[queue_count - 1].prim := p;
    queue[queue_count - 1].after_release := release.valid & release.prim = p;
  end;
end;

ruleset m: meshlet_t do
  rule "close"
    dispatch[m].state = OPEN & queue_count < QUEUE_DEPTH
  ==>
  begin
    dispatch[m].state := CLOSED;

    -- close taking effect at acceptance, ahead of everything queued before it
    if EARLY_CLOSE & meshlets[m].open & !meshlets[m].closing then
      take_effect(m);
      return;
    endif;

    push_queue(CLOSE, m);
    if allocation.valid & allocation.meshlet = m then
      allocation.closing := true;
    else
      meshlets[m].closing := true;
    endif;
  end;
end;

rule "queue head primitive"
  queue_count > 0 & queue[0].kind = PRIMITIVE & !queue[0].after_write
  & !queue[0].after_release & !awaiting_grant(queue[0].meshlet)
==>
var p: prim_t;
    m: meshlet_t;
    c: chunk_t;
begin
  p := queue[0].prim;
  m := queue[0].meshlet;
  if !meshlets[m].open then
    error "primitive reached the queue head with its meshlet not open";
  endif;
  if table[p].live then
    error "primitive written over a live entry";
  endif;

  c := meshlets[m].chunk;
  table[p].live := true;
  table[p].chunk := c;
  table[p].owner.meshlet := m;
  table[p].owner.generation := meshlets[m].generation;
  chunks[c].count := chunks[c].count + 1;

  if release.valid & release.prim = p then
    release.after_prim := false;
  endif;
  for i: fetch_index_t do
    if i < fetch_count & fetches[i].held & fetches[i].prim = p then
      fetches[i].ahead := fetches[i].ahead - 1;
    endif;
  end;

  -- live report
  if !queue[0].released_early then
    if rasterizer[p].state != SENT | rasterizer[p].owner != table[p].owner then
      error "live report that the rasterizer does not expect";
    endif;
    rasterizer[p].state := LIVE;
  endif;

  pop_queue();
end;

rule "queue head close"
  queue_count > 0 & queue[0].kind = CLOSE & !queue[0].after_write
  & !awaiting_grant(queue[0].meshlet)
==>
begin
  if !meshlets[queue[0].meshlet].open then
    error "close reached the queue head with its meshlet not open";
  endif;
  take_effect(queue[0].meshlet);
  pop_queue();
end;

-- free decision

ruleset c: chunk_t do
  rule "free chunk"
    chunks[c].allocated & chunks[c].closed & chunks[c].count = 0 & !in_flight(c)
  ==>
  begin
    chunks[c].allocated := false;
    chunks[c].closed := false;
    chunks[c].written := false;
    undefine chunks[c].owner;
  end;
end;

-- fetch port

ruleset p: prim_t do
  rule "fetch"
    (rasterizer[p].state = SENT | rasterizer[p].state = LIVE)
    & fetch_count < FETCH_DEPTH & !fetch_held()
  ==>
  begin
    fetches[fetch_count].prim := p;
    if queued(p) > 0 then
      fetches[fetch_count].held := true;
      fetches[fetch_count].ahead := queued(p);
    elsif table[p].live then
      fetches[fetch_count].held := false;
      fetches[fetch_count].chunk := table[p].chunk;
      fetches[fetch_count].owner := table[p].owner;
    else
      error "fetch of a primitive that is neither queued nor live";
    endif;
    fetch_count := fetch_count + 1;
  end;
end;

ruleset i: fetch_index_t do
  rule "held fetch table read"
    i < fetch_count & fetches[i].held & fetches[i].ahead = 0
  ==>
  var p: prim_t;
  begin
    p := fetches[i].prim;
    if !table[p].live then
      error "held fetch found its entry not live";
    endif;
    fetches[i].held := false;
    undefine fetches[i].ahead;
    fetches[i].chunk := table[p].chunk;
    fetches[i].owner := table[p].owner;
    release.after_fetch := false;
  end;
end;

rule "fetch bank read and response"
  fetch_count > 0 & !fetches[0].held
==>
var c: chunk_t;
begin
  c := fetches[0].chunk;
  if !chunks[c].allocated | chunks[c].owner != fetches[0].owner then
    error "fetch read a chunk granted to another meshlet";
  endif;
  if !chunks[c].written then
    error "fetch read a chunk before its meshlet's write";
  endif;
  pop_fetch();
end;

-- release port

ruleset p: prim_t do
  rule "release"
    (rasterizer[p].state = SENT | rasterizer[p].state = LIVE) & !release.valid
  ==>
  begin
    if rasterizer[p].state = SENT then
      for i: queue_index_t do
        if i < queue_count & queue[i].kind = PRIMITIVE & queue[i].prim = p then
          queue[i].released_early := true;
        endif;
      end;
    endif;
    rasterizer[p].state := IDLE;
    undefine rasterizer[p].owner;
    release.valid := true;
    release.after_fetch := fetch_held();
    release.after_prim := queued(p) > 0;
    release.prim := p;
  end;
end;

rule "release table read"
  release.valid & !release.after_fetch & !release.after_prim
==>
var p: prim_t;
    c: chunk_t;
begin
  p := release.prim;
  if !table[p].live then
    error "release found its entry not live";
  endif;
  c := table[p].chunk;
  chunks[c].count := chunks[c].count - 1;
  table[p].live := false;
  undefine table[p].chunk;
  undefine table[p].owner;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].after_release := false;
    endif;
  end;
  release.valid := false;
  undefine release.prim;
end;

-- ownership

invariant "a chunk belongs to at most one open meshlet"
  forall m: meshlet_t do forall n: meshlet_t do
    (m != n & meshlets[m].open & meshlets[n].open) -> meshlets[m].chunk != meshlets[n].chunk
  end end;

invariant "an open meshlet owns its chunk"
  forall m: meshlet_t do
    meshlets[m].open ->
      (chunks[meshlets[m].chunk].allocated & !chunks[meshlets[m].chunk].closed
       & chunks[meshlets[m].chunk].owner.meshlet = m
       & chunks[meshlets[m].chunk].owner.generation = meshlets[m].generation)
  end;

invariant "a live entry references a chunk of its own meshlet"
  forall p: prim_t do
    table[p].live ->
      (chunks[table[p].chunk].allocated & chunks[table[p].chunk].owner = table[p].owner)
  end;

invariant "count equals live references"
  forall c: chunk_t do
    chunks[c].allocated -> chunks[c].count = references(c)
  end;

-- progress

liveness "every request drains and every chunk frees"
  !allocation.valid & queue_count = 0 & !release.valid & fetch_count = 0
  & !write_group.valid & free_chunks() = CHUNKS;
