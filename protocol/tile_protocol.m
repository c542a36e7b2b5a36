-- Tile scheduler, frame DMA, engines and one SDRAM channel, as messages

-- Requests of neighbouring tiles collide only while both tiles are busy.
-- The wavefront serializes first visits, so in a frame of two tiles one can
-- only be dirtied by a commit of the other and their visits never overlap.
-- Three tile rows in one column are the smallest frame where they do: the
-- middle tile is dirtied by the bottom one while the top one is still being
-- revisited, and the top one then commits into a busy tile. A 2 x 2 frame
-- is the smallest with diagonal neighbours and an upper-right wavefront
-- dependency, and in a 2 x 3 frame one tile waits for all four tiles of the
-- wavefront. Three tiles with two live contexts, and the 2 x 2 frame with
-- every side free to rise, run far past five minutes. The Makefile
-- therefore checks two contexts of two tile rows (the defaults below), one
-- context of three tile rows, one context of two tile rows whose sides can
-- rise twice, and one context of 2 x 2 and of 2 x 3 tiles whose frames may
-- raise two sides and one side (RAISES).
--
-- Pixel data is abstracted as ring versions. rings[d] of a tile counts the
-- raises of its ring on side d that could lift the neighbour on that side as
-- the tile loaded it (the ring rule), so a raise is exactly a flag. Messages
-- carry their context and tile only. A message that outlives its frame or
-- its tile's busy period breaks an ownership invariant at once.

const
  ROWS: 2;
  COLS: 1;
  TILES: ROWS * COLS;
  SIDES: 2;
  ENGINES: 2;
  CONTEXTS: 2;
  TOP: 1;

  -- raises a frame may make in all, 0 for no limit beyond TOP a side
  RAISES: 0;

  FAULTS: 1;
  DEPTH: 10;

  -- planted fault of a broken variant, 0 in the real model
  --   1 commit at the completion record, write acknowledgements ignored
  --   2 flagged neighbours marked dirty before visited is set
  --   3 clearing busy also clears dirty, losing a mark made while busy
  --   4 first visit waits for its own tile row only, not the last halo line
  --   5 abandoned context freed at once
  --   6 busy cleared before the flagged neighbours are marked dirty
  --   7 engine reset abandons only frames with a job inside an engine
  --   8 wavefront without the upper-right tile
  --   9 first visits wait for the line count only, no wavefront
  PLANTED: 0;

  -- what the wavefront guarantees is checked when a first commit sets
  -- visited (1) or when it marks the flagged neighbours (2). 0 leaves the
  -- check out, so that a variant without the wavefront shows what happens to
  -- the data.
  WAVEFRONT: 1;

  -- 0 leaves out the liveness property
  PROGRESS: 1;

type
  tile_t: 0 .. TILES - 1;
  tile_or_none_t: -1 .. TILES - 1;
  dir_t: 0 .. 7;
  side_t: 0 .. 8;
  ctx_t: scalarset(CONTEXTS);
  engine_t: scalarset(ENGINES);
  version_t: 0 .. TOP;
  chunk_t: 0 .. ROWS - 1;
  count_t: 0 .. DEPTH;
  rings_t: array [dir_t] of version_t;
  flags_t: array [dir_t] of boolean;

  job_t: record
    ctx: ctx_t;
    tile: tile_t;
  end;

  ctx_state_t: enum { FREE, ACTIVE, ABANDONED, SENDING };
  phase_t: enum { IDLE, BUSY, GOT_DONE, GOT_ACK, COMMIT, VISITED_SET,
                   DIRTY_MARKED };

  -- scheduler bits, then the completion waiting for its commit, then ghosts
  -- that only the checks read
  tile_state_t: record
    visited: boolean;
    dirty: boolean;
    phase: phase_t;
    flags: flags_t;
    loaded: rings_t;
    rings: rings_t;
    seen: rings_t;
    committed: rings_t;
    first: boolean;
  end;

  frame_t: record
    state: ctx_state_t;
    sent: 0 .. ROWS;
    lines: 0 .. ROWS;
    raises: 0 .. RAISES;
    tile: array [tile_t] of tile_state_t;
  end;

  stored_t: record
    valid: boolean;
    rings: rings_t;
  end;

  engine_state_t: record
    loading: boolean;
    job: job_t;
    issued: boolean;
    waiting: boolean;
    own: rings_t;
    halo: rings_t;
  end;

  store_entry_t: record
    full: boolean;
    job: job_t;
    rings: rings_t;
  end;

  done_entry_t: record
    full: boolean;
    job: job_t;
    flags: flags_t;
    halo: rings_t;
    rings: rings_t;
  end;

  kind_t: enum { CAMERA_WRITE, LOAD_READ, TILE_WRITE, RESULT_READ };

  request_t: record
    kind: kind_t;
    ctx: ctx_t;
    chunk: chunk_t;
    engine: engine_t;
    tile: tile_t;
    from_sdram: boolean;
    halos: flags_t;
    rings: rings_t;
    cancelled: boolean;
  end;

  ack_t: record
    camera: boolean;
    ctx: ctx_t;
    chunk: chunk_t;
    tile: tile_t;
  end;

var
  frame: array [ctx_t] of frame_t;
  mask: array [ctx_t] of array [chunk_t] of boolean;
  result: array [ctx_t] of array [tile_t] of stored_t;
  engine: array [engine_t] of engine_state_t;
  store: array [engine_t] of store_entry_t;
  done: array [engine_t] of done_entry_t;
  requests: array [0 .. DEPTH - 1] of request_t;
  request_count: count_t;
  acks: array [0 .. DEPTH - 1] of ack_t;
  ack_count: count_t;
  faults: 0 .. FAULTS;

-- geometry

function neighbour(t: tile_t; d: dir_t): tile_or_none_t;
var row, column: -1 .. ROWS + COLS;
begin
  row := t / COLS;
  column := t % COLS;
  switch d
    case 0: row := row - 1;
    case 1: row := row - 1; column := column + 1;
    case 2: column := column + 1;
    case 3: row := row + 1; column := column + 1;
    case 4: row := row + 1;
    case 5: row := row + 1; column := column - 1;
    case 6: column := column - 1;
    case 7: row := row - 1; column := column - 1;
  end;
  if row < 0 | row >= ROWS | column < 0 | column >= COLS then
    return -1;
  end;
  return row * COLS + column;
end;

function opposite(d: dir_t): dir_t;
begin
  return (d + 4) % 8;
end;

function has(t: tile_t; d: dir_t): boolean;
begin
  return neighbour(t, d) != -1;
end;

-- position of side d among the sides tile t has
function side(t: tile_t; d: dir_t): side_t;
var k: side_t;
begin
  k := 0;
  for i: dir_t do
    if i < d & has(t, i) then
      k := k + 1;
    end;
  end;
  return k;
end;

function sides(t: tile_t): side_t;
begin
  return side(t, 7) + (has(t, 7) ? 1 : 0);
end;

function bit(value: 0 .. 255; k: side_t): boolean;
begin
  return ((value >> k) & 1) = 1;
end;

function bits(value: 0 .. 255): side_t;
var k: side_t;
begin
  k := 0;
  for i: 0 .. 7 do
    if bit(value, i) then
      k := k + 1;
    end;
  end;
  return k;
end;

-- chunk k holds the mask lines of tile row k, so the last halo line of row
-- r lies in chunk r + 1
function last_halo_chunk(t: tile_t): chunk_t;
begin
  if PLANTED = 4 | t / COLS = ROWS - 1 then
    return t / COLS;
  end;
  return t / COLS + 1;
end;

-- queues

procedure push_request(r: request_t);
begin
  assert request_count < DEPTH "controller queue too short for the model";
  requests[request_count] := r;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0 .. DEPTH - 2 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure push_ack(a: ack_t);
begin
  assert ack_count < DEPTH "acknowledge queue too short for the model";
  acks[ack_count] := a;
  ack_count := ack_count + 1;
end;

procedure pop_ack();
begin
  for i: 0 .. DEPTH - 2 do
    if i + 1 < ack_count then
      acks[i] := acks[i + 1];
    end;
  end;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
end;

procedure clear_engine(e: engine_t);
begin
  engine[e].loading := false;
  undefine engine[e].job;
  undefine engine[e].issued;
  undefine engine[e].waiting;
  undefine engine[e].own;
  undefine engine[e].halo;
end;

procedure clear_store(e: engine_t);
begin
  store[e].full := false;
  undefine store[e].job;
  undefine store[e].rings;
end;

procedure clear_done(e: engine_t);
begin
  done[e].full := false;
  undefine done[e].job;
  undefine done[e].flags;
  undefine done[e].halo;
  undefine done[e].rings;
end;

-- A context that stops processing keeps only what its state still uses, so
-- that old bits do not multiply the states. An abandoned frame's data is
-- dropped everywhere; its jobs still run and retire without data.
procedure leave_frame(c: ctx_t; state: ctx_state_t);
begin
  frame[c].state := state;
  undefine frame[c].sent;
  undefine frame[c].lines;
  undefine frame[c].raises;
  undefine frame[c].tile;
  undefine mask[c];
  if state != SENDING then
    undefine result[c];
  end;
  if state = ABANDONED then
    for e: engine_t do
      if engine[e].loading & engine[e].job.ctx = c then
        undefine engine[e].own;
        undefine engine[e].halo;
      end;
      if store[e].full & store[e].job.ctx = c then
        undefine store[e].rings;
      end;
      if done[e].full & done[e].job.ctx = c then
        undefine done[e].flags;
        undefine done[e].halo;
        undefine done[e].rings;
      end;
    end;
    for i: 0 .. DEPTH - 1 do
      if i < request_count then
        if requests[i].ctx = c then
          undefine requests[i].from_sdram;
          undefine requests[i].halos;
          undefine requests[i].rings;
        end;
      end;
    end;
  end;
end;

-- frame state

function camera_busy(): boolean;
begin
  return exists c: ctx_t do
    frame[c].state = ACTIVE & frame[c].sent < ROWS
  end;
end;

function any_busy(c: ctx_t): boolean;
begin
  return exists t: tile_t do frame[c].tile[t].phase != IDLE end;
end;

function engine_holds(c: ctx_t): boolean;
begin
  return exists e: engine_t do engine[e].loading & engine[e].job.ctx = c end;
end;

function in_flight(c: ctx_t): boolean;
begin
  return (exists e: engine_t do
            (engine[e].loading & engine[e].job.ctx = c)
            | (store[e].full & store[e].job.ctx = c)
            | (done[e].full & done[e].job.ctx = c)
          end)
       | (exists i: 0 .. DEPTH - 1 do
            i < request_count & requests[i].ctx = c
          end)
       | (exists i: 0 .. DEPTH - 1 do
            i < ack_count & acks[i].ctx = c
          end);
end;

-- line count, then the wavefront: left, upper-left, up and upper-right
-- must have committed their first visits
function first_visit_ready(c: ctx_t; t: tile_t): boolean;
var n: tile_or_none_t;
begin
  if frame[c].lines <= last_halo_chunk(t) then
    return false;
  end;
  for d: dir_t do
    if PLANTED != 9 & (d = 6 | d = 7 | d = 0 | (d = 1 & PLANTED != 8)) then
      n := neighbour(t, d);
      if n != -1 then
        if !frame[c].tile[n].visited then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function phase_of(j: job_t): phase_t;
begin
  return frame[j.ctx].tile[j.tile].phase;
end;

procedure mark_flagged(c: ctx_t; t: tile_t);
begin
  for d: dir_t do
    if has(t, d) then
      if frame[c].tile[t].flags[d] then
        frame[c].tile[neighbour(t, d)].dirty := true;
      end;
    end;
  end;
end;

-- The wavefront lets a tile's first visit start only after the first
-- visits ahead of it have committed, so a raise of one of those never finds
-- it dispatched. Directions 2 to 5 point at the tiles for which t is left,
-- upper-left, up or upper-right.
procedure check_wavefront(c: ctx_t; t: tile_t; first: boolean);
var u: tile_or_none_t;
begin
  if first then
    for d: dir_t do
      if d >= 2 & d <= 5 & has(t, d) then
        u := neighbour(t, d);
        if frame[c].tile[t].flags[d]
           & (frame[c].tile[u].visited | frame[c].tile[u].phase != IDLE) then
          error "first visit ran ahead of the wavefront and is repeated";
        end;
      end;
    end;
  end;
end;

-- One start state for each fault budget. Faults spend the budget, so a
-- frame stuck after its faults cannot be rescued by a later abandonment in
-- the run that spent all of them, and the liveness check sees it.

ruleset budget: 0 .. FAULTS do
  startstate "power-up"
  begin
    assert forall t: tile_t do sides(t) <= SIDES end "SIDES below a tile's sides";
    undefine frame;
    undefine mask;
    undefine result;
    for c: ctx_t do
      frame[c].state := FREE;
    end;
    for e: engine_t do
      clear_engine(e);
      clear_store(e);
      clear_done(e);
    end;
    undefine requests;
    request_count := 0;
    undefine acks;
    ack_count := 0;
    faults := budget;
  end;
end;

-- camera and frame contexts

ruleset c: ctx_t do
  rule "start of frame"
    frame[c].state = FREE & !camera_busy()
  ==>
  begin
    frame[c].state := ACTIVE;
    frame[c].sent := 0;
    frame[c].lines := 0;
    if RAISES > 0 then
      frame[c].raises := 0;
    end;
    for t: tile_t do
      alias s: frame[c].tile[t] do
        s.visited := false;
        s.dirty := true;
        s.phase := IDLE;
        undefine s.first;
        undefine s.flags;
        undefine s.loaded;
        undefine s.rings;
        undefine s.seen;
        for d: dir_t do
          if has(t, d) then
            s.committed[d] := 0;
          else
            undefine s.committed[d];
          end;
        end;
      end;
      -- the buffers hold an older frame
      result[c][t].valid := false;
      undefine result[c][t].rings;
    end;
    for k: chunk_t do
      mask[c][k] := false;
    end;
  end;

  rule "camera writes a tile row of lines"
    frame[c].state = ACTIVE & frame[c].sent < ROWS
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := CAMERA_WRITE;
    r.ctx := c;
    r.chunk := frame[c].sent;
    r.cancelled := false;
    push_request(r);
    frame[c].sent := frame[c].sent + 1;
  end;

  -- camera error, lost clock, overrun, or a cam or rx domain reset
  rule "abandon frame"
    faults > 0 & frame[c].state = ACTIVE
  ==>
  begin
    leave_frame(c, ABANDONED);
    faults := faults - 1;
  end;

  rule "free abandoned context"
    frame[c].state = ABANDONED & (PLANTED = 5 | !in_flight(c))
  ==>
  begin
    leave_frame(c, FREE);
  end;
end;

-- An eng domain reset empties the engines and both ends of their crossings.
-- Requests already queued at the controller still run, and the DMA drops
-- the read data of the lost jobs.
rule "engine domain reset"
  faults > 0
==>
begin
  for c: ctx_t do
    if frame[c].state = ACTIVE
       & ((PLANTED != 7 & any_busy(c)) | (PLANTED = 7 & engine_holds(c))) then
      leave_frame(c, ABANDONED);
    end;
  end;
  for e: engine_t do
    clear_engine(e);
    clear_store(e);
    clear_done(e);
  end;
  for i: 0 .. DEPTH - 1 do
    if i < request_count then
      if requests[i].kind = LOAD_READ then
        requests[i].cancelled := true;
      end;
    end;
  end;
  faults := faults - 1;
end;

-- scheduler dispatch

ruleset c: ctx_t; t: tile_t; e: engine_t do
  rule "dispatch"
    frame[c].state = ACTIVE
    & frame[c].tile[t].phase = IDLE
    & frame[c].tile[t].dirty
    & !engine[e].loading
    & (frame[c].tile[t].visited | first_visit_ready(c, t))
  ==>
  begin
    frame[c].tile[t].dirty := false;
    frame[c].tile[t].phase := BUSY;
    engine[e].loading := true;
    engine[e].job.ctx := c;
    engine[e].job.tile := t;
    engine[e].issued := false;
    engine[e].waiting := false;
    undefine engine[e].own;
    undefine engine[e].halo;
  end;
end;

-- A load's data goes to its engine only, and nothing but earlier requests
-- changes what it reads, so a load runs as soon as it reaches the head of
-- the queue.
procedure run_load(r: request_t);
var c: ctx_t;
    t: tile_t;
    n: tile_t;
    e: engine_t;
    low, high: -1 .. ROWS;
begin
  c := r.ctx;
  e := r.engine;
  t := r.tile;
  if r.cancelled then
    -- data of a reset engine, dropped by the DMA
  elsif !engine[e].loading | engine[e].job.ctx != c
        | engine[e].job.tile != t | !engine[e].waiting then
    error "read data for a job the engine does not hold";
  elsif frame[c].state = ABANDONED then
    engine[e].waiting := false;
  else
    low := t / COLS - 1;
    high := t / COLS + 1;
    for k: chunk_t do
      if k >= low & k <= high & !mask[c][k] then
        error "mask read before the camera line was written";
      end;
    end;
    for d: dir_t do
      if has(t, d) then
        if r.from_sdram then
          if !result[c][t].valid then
            error "own data read from a buffer never written";
          end;
          engine[e].own[d] := result[c][t].rings[d];
        else
          engine[e].own[d] := 0;
        end;
        if engine[e].own[d] != frame[c].tile[t].committed[d] then
          error "load missed the tile's own last write-back";
        end;
      end;
    end;
    for d: dir_t do
      if has(t, d) then
        if r.halos[d] then
          n := neighbour(t, d);
          if !result[c][n].valid then
            error "halo read from a neighbour never written";
          end;
          if result[c][n].rings[opposite(d)]
             < frame[c].tile[n].committed[opposite(d)] then
            error "halo read overtook a committed write-back";
          end;
          engine[e].halo[d] := result[c][n].rings[opposite(d)];
        end;
      end;
    end;
    engine[e].waiting := false;
  end;
end;

-- frame DMA and engines

ruleset e: engine_t do
  -- The DMA decides every halo source when it takes the job, after
  -- dispatch has set busy. The reads of the load go to the controller as
  -- one request, so no write falls between them.
  rule "load issues its reads"
    engine[e].loading & !engine[e].issued
  ==>
  var r: request_t;
      c: ctx_t;
      t: tile_t;
  begin
    alias en: engine[e] do
      c := en.job.ctx;
      t := en.job.tile;
      undefine r;
      r.kind := LOAD_READ;
      r.ctx := c;
      r.engine := e;
      r.tile := t;
      r.cancelled := false;
      if frame[c].state = ACTIVE then
        r.from_sdram := frame[c].tile[t].visited;
        for d: dir_t do
          if has(t, d) then
            r.halos[d] := frame[c].tile[neighbour(t, d)].visited;
            if !r.halos[d] then
              -- marker generator, from the mask lines the region read brings
              en.halo[d] := 0;
            end;
          end;
        end;
      end;
      en.issued := true;
      en.waiting := true;
      push_request(r);
      if request_count = 1 then
        pop_request();
        run_load(r);
      end;
    end;
  end;

  -- raise lists the sides, in direction order, on which the ring rule flags
  ruleset raise: 0 .. (1 << SIDES) - 1 do
    rule "visit ends"
      engine[e].loading & engine[e].issued & !engine[e].waiting
      & !store[e].full & !done[e].full
      & raise < (1 << sides(engine[e].job.tile))
      & (frame[engine[e].job.ctx].state = ABANDONED -> raise = 0)
      & ((RAISES > 0 & frame[engine[e].job.ctx].state = ACTIVE) ->
         frame[engine[e].job.ctx].raises + bits(raise) <= RAISES)
      & (frame[engine[e].job.ctx].state = ACTIVE ->
         forall d: dir_t do
           (has(engine[e].job.tile, d)
            & bit(raise, side(engine[e].job.tile, d)))
           -> engine[e].own[d] < TOP
         end)
    ==>
    var t: tile_t;
        up: boolean;
    begin
      alias en: engine[e] do
        t := en.job.tile;
        store[e].full := true;
        store[e].job := en.job;
        done[e].full := true;
        done[e].job := en.job;
        undefine store[e].rings;
        undefine done[e].flags;
        undefine done[e].halo;
        undefine done[e].rings;
        if frame[en.job.ctx].state = ACTIVE then
          if RAISES > 0 then
            frame[en.job.ctx].raises := frame[en.job.ctx].raises + bits(raise);
          end;
          done[e].halo := en.halo;
          for d: dir_t do
            if has(t, d) then
              up := bit(raise, side(t, d));
              store[e].rings[d] := en.own[d] + (up ? 1 : 0);
              done[e].flags[d] := up;
            end;
          end;
          done[e].rings := store[e].rings;
        end;
      end;
      clear_engine(e);
    end;
  end;

  rule "store reaches the controller"
    store[e].full
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := TILE_WRITE;
    r.ctx := store[e].job.ctx;
    r.engine := e;
    r.tile := store[e].job.tile;
    r.rings := store[e].rings;
    r.cancelled := false;
    push_request(r);
    clear_store(e);
  end;

  rule "scheduler takes a completion"
    done[e].full
  ==>
  var c: ctx_t;
      t: tile_t;
  begin
    c := done[e].job.ctx;
    t := done[e].job.tile;
    if frame[c].state = ABANDONED then
      -- discarded, the job has retired
    elsif frame[c].state != ACTIVE then
      error "completion for a context that is not live";
    else
      alias s: frame[c].tile[t] do
        if s.phase != BUSY & s.phase != GOT_ACK then
          error "completion the tile does not expect";
        end;
        s.flags := done[e].flags;
        s.loaded := done[e].halo;
        s.rings := done[e].rings;
        if s.phase = GOT_ACK | PLANTED = 1 then
          s.phase := COMMIT;
        else
          s.phase := GOT_DONE;
        end;
      end;
    end;
    clear_done(e);
  end;
end;

-- SDRAM controller, requests run in order

rule "controller runs a request"
  request_count > 0
==>
var r: request_t;
    a: ack_t;
    c: ctx_t;
begin
  r := requests[0];
  pop_request();
  c := r.ctx;
  undefine a;
  switch r.kind
  case CAMERA_WRITE:
    if frame[c].state = FREE then
      error "camera write into a buffer that was given away";
    end;
    if frame[c].state != ABANDONED then
      mask[c][r.chunk] := true;
    end;
    a.camera := true;
    a.ctx := c;
    a.chunk := r.chunk;
    push_ack(a);

  case TILE_WRITE:
    if frame[c].state = FREE then
      error "tile write into a buffer that was given away";
    end;
    if frame[c].state != ABANDONED then
      result[c][r.tile].valid := true;
      result[c][r.tile].rings := r.rings;
    end;
    a.camera := false;
    a.ctx := c;
    a.tile := r.tile;
    push_ack(a);

  case RESULT_READ:
    if frame[c].state != SENDING then
      error "result read the frame does not expect";
    end;
    for i: tile_t do
      if !result[c][i].valid then
        error "result read found a tile never written";
      end;
    end;
    if in_flight(c) then
      error "frame sent with work still in flight";
    end;
    leave_frame(c, FREE);

  case LOAD_READ:
    run_load(r);
  end;

  -- reads that reach the head run at once
  while request_count > 0 & requests[0].kind = LOAD_READ do
    r := requests[0];
    pop_request();
    run_load(r);
  end;
end;

-- write acknowledgements, late but in order

rule "acknowledge a write"
  ack_count > 0
==>
var a: ack_t;
    c: ctx_t;
begin
  a := acks[0];
  pop_ack();
  c := a.ctx;
  if frame[c].state = ABANDONED then
    -- discarded
  elsif frame[c].state != ACTIVE then
    error "acknowledge for a context that is not live";
  elsif a.camera then
    if frame[c].lines != a.chunk then
      error "line acknowledgements out of order";
    end;
    frame[c].lines := frame[c].lines + 1;
  elsif PLANTED = 1 then
    -- the broken scheduler committed at the completion
  else
    alias s: frame[c].tile[a.tile] do
      if s.phase = GOT_DONE then
        s.phase := COMMIT;
      elsif s.phase = BUSY then
        s.phase := GOT_ACK;
      else
        error "write acknowledge the tile does not expect";
      end;
    end;
  end;
end;

-- commit, once both the completion and the write acknowledge are in

ruleset c: ctx_t; t: tile_t do
  rule "commit sets visited"
    frame[c].state = ACTIVE & frame[c].tile[t].phase = COMMIT & PLANTED != 2
  ==>
  begin
    alias s: frame[c].tile[t] do
      if WAVEFRONT = 1 then
        check_wavefront(c, t, !s.visited);
      elsif WAVEFRONT = 2 then
        s.first := !s.visited;
      end;
      s.visited := true;
      for d: dir_t do
        if has(t, d) then
          s.seen[d] := s.loaded[d];
          s.committed[d] := s.rings[d];
        end;
      end;
      s.phase := VISITED_SET;
    end;
  end;

  rule "commit marks flagged neighbours dirty"
    frame[c].state = ACTIVE & frame[c].tile[t].phase = VISITED_SET
    & PLANTED != 2 & PLANTED != 6
  ==>
  begin
    if WAVEFRONT = 2 then
      check_wavefront(c, t, frame[c].tile[t].first);
      undefine frame[c].tile[t].first;
    end;
    mark_flagged(c, t);
    frame[c].tile[t].phase := DIRTY_MARKED;
  end;

  rule "commit clears busy"
    frame[c].state = ACTIVE & frame[c].tile[t].phase = DIRTY_MARKED
  ==>
  begin
    alias s: frame[c].tile[t] do
      s.phase := IDLE;
      if PLANTED = 3 then
        s.dirty := false;
      end;
      undefine s.flags;
      undefine s.loaded;
      undefine s.rings;
    end;
  end;

  -- planted fault 2 marks first, then sets visited
  rule "commit marks before visited"
    PLANTED = 2 & frame[c].state = ACTIVE & frame[c].tile[t].phase = COMMIT
  ==>
  begin
    if WAVEFRONT = 2 then
      check_wavefront(c, t, !frame[c].tile[t].visited);
    end;
    mark_flagged(c, t);
    frame[c].tile[t].phase := VISITED_SET;
  end;

  rule "commit sets visited after marking"
    PLANTED = 2 & frame[c].state = ACTIVE
    & frame[c].tile[t].phase = VISITED_SET
  ==>
  begin
    alias s: frame[c].tile[t] do
      if WAVEFRONT = 1 then
        check_wavefront(c, t, !s.visited);
      end;
      s.visited := true;
      for d: dir_t do
        if has(t, d) then
          s.seen[d] := s.loaded[d];
          s.committed[d] := s.rings[d];
        end;
      end;
      s.phase := DIRTY_MARKED;
    end;
  end;

  -- planted fault 6 clears busy first, then marks
  rule "commit clears busy before marking"
    PLANTED = 6 & frame[c].state = ACTIVE
    & frame[c].tile[t].phase = VISITED_SET
  ==>
  begin
    frame[c].tile[t].phase := IDLE;
  end;

  rule "late marks of a busy-cleared commit"
    PLANTED = 6 & frame[c].state = ACTIVE
    & frame[c].tile[t].phase = IDLE
    & (exists d: dir_t do
         has(t, d) & !isundefined(frame[c].tile[t].flags[d])
       end)
  ==>
  begin
    mark_flagged(c, t);
    undefine frame[c].tile[t].flags;
    undefine frame[c].tile[t].loaded;
    undefine frame[c].tile[t].rings;
  end;
end;

-- convergence and sending

ruleset c: ctx_t do
  rule "frame converges"
    frame[c].state = ACTIVE & frame[c].lines = ROWS
    & (forall t: tile_t do
         frame[c].tile[t].visited & !frame[c].tile[t].dirty
         & frame[c].tile[t].phase = IDLE
       end)
  ==>
  var r: request_t;
      n: tile_t;
  begin
    for t: tile_t do
      for d: dir_t do
        if has(t, d) then
          n := neighbour(t, d);
          if frame[c].tile[t].seen[d] != result[c][n].rings[opposite(d)] then
            error "frame converged but a tile missed a neighbour's last ring";
          end;
        end;
      end;
    end;
    leave_frame(c, SENDING);
    undefine r;
    r.kind := RESULT_READ;
    r.ctx := c;
    r.cancelled := false;
    push_request(r);
  end;
end;

-- ownership

invariant "engine work belongs to a live frame and its busy tile"
  forall e: engine_t do
    (engine[e].loading ->
       (frame[engine[e].job.ctx].state = ABANDONED
        | (frame[engine[e].job.ctx].state = ACTIVE
           & phase_of(engine[e].job) = BUSY)))
    & (store[e].full ->
       (frame[store[e].job.ctx].state = ABANDONED
        | (frame[store[e].job.ctx].state = ACTIVE
           & (phase_of(store[e].job) = BUSY
              | phase_of(store[e].job) = GOT_DONE))))
    & (done[e].full ->
       (frame[done[e].job.ctx].state = ABANDONED
        | (frame[done[e].job.ctx].state = ACTIVE
           & (phase_of(done[e].job) = BUSY
              | phase_of(done[e].job) = GOT_ACK))))
  end;

invariant "queued requests belong to a live frame and its busy tile"
  forall i: 0 .. DEPTH - 1 do
    i < request_count ->
      (frame[requests[i].ctx].state != FREE
       & (requests[i].kind = RESULT_READ
          -> frame[requests[i].ctx].state = SENDING)
       & (requests[i].kind != RESULT_READ
          -> frame[requests[i].ctx].state != SENDING)
       & ((requests[i].kind = TILE_WRITE
           & frame[requests[i].ctx].state = ACTIVE)
          -> (frame[requests[i].ctx].tile[requests[i].tile].phase = BUSY
              | frame[requests[i].ctx].tile[requests[i].tile].phase
                = GOT_DONE)))
  end;

invariant "pending acknowledges belong to a live frame and its busy tile"
  forall i: 0 .. DEPTH - 1 do
    i < ack_count ->
      (frame[acks[i].ctx].state = ABANDONED
       | (frame[acks[i].ctx].state = ACTIVE
          & (acks[i].camera
             | frame[acks[i].ctx].tile[acks[i].tile].phase = BUSY
             | frame[acks[i].ctx].tile[acks[i].tile].phase = GOT_DONE)))
  end;

invariant "one engine per tile"
  forall e1: engine_t do forall e2: engine_t do
    (e1 != e2 & engine[e1].loading & engine[e2].loading)
      -> !(engine[e1].job.ctx = engine[e2].job.ctx
           & engine[e1].job.tile = engine[e2].job.tile)
  end end;

-- deadlock

ruleset c: ctx_t do
  liveness "every frame ends" PROGRESS = 0 | frame[c].state = FREE
end;
