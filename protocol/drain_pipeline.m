-- Engine drain pipeline D0..D4, cycle by cycle

-- The region is a 3 x 2 interior with its halo (5 x 4 words) and J, I in
-- 0..2. Three levels are the fewest at which a stale read can lower J. With
-- a 2 x 2 interior every pixel neighbours every other, so the first pop
-- lifts all of them and hides a missing set written at the sample edge; the
-- 3 x 2 interior is the smallest in which taking away any one of the three
-- forwarded write sets lets J fall. Two configurations set by the Makefile
-- cover what this one cannot: a 4 x 1 interior puts two written pixels in
-- one bank at different addresses, and one-entry sub-queues make pushes
-- drop, so the overflow repeat runs.
--
-- Halo words hold J = I = 0, as beyond a frame edge. The drain never tests
-- or writes them. Start states are every interior J <= I with the queue
-- holding, in anti-raster order, every pixel that can lift an interior
-- neighbour. An anti-raster pass leaves exactly such a queue, and in
-- addition no pixel that can lift its left or upper neighbours, which the
-- model does not assume.

const
  WIDTH: 3;
  HEIGHT: 2;
  PIXELS: WIDTH * HEIGHT;
  TOP: 2;
  DEPTH: 32;
  MAX_PASSES: 15;
  BANK_ROW: 44;

  -- (TOP + 1) to the power 2 * PIXELS, one start code per J and I pattern
  CODES: 531441;

  -- 1 compares every pop's forwarded window with the sequential view;
  -- 0 leaves only the checks on J, to show what a missing set does to it
  EACH_POP: 1;

  -- planted fault of a broken variant, 0 in the real model
  --   1 the set in D4 now is not forwarded
  --   2 the set written one cycle before is not forwarded
  --   3 the set written at the sample edge is not forwarded and the
  --     colliding read is taken as the old word
  --   4 the set written at the sample edge is merged by the larger J instead
  --     of replacing the read word
  --   5 drops while the queue is filled by the anti-raster pass are not
  --     counted for the overflow repeat
  --   6 forwarding matches the bank only, not the address within it
  PLANTED: 0;

type
  value_t: 0 .. TOP;
  pixel_t: 0 .. PIXELS - 1;
  coord_t: 0 .. WIDTH + 1;
  bank_t: 0 .. 8;
  address_t: 0 .. BANK_ROW * 22 - 1;
  dir_t: 0 .. 7;
  sub_t: 0 .. 7;

  word_t: record
    undefined: boolean;
    j: value_t;
    i: value_t;
  end;
  window_t: array [bank_t] of word_t;

  write_t: record
    valid: boolean;
    address: address_t;
    j: value_t;
    i: value_t;
  end;
  write_set_t: array [bank_t] of write_t;

  pop_t: record
    valid: boolean;
    p: pixel_t;
    window: window_t;
  end;

  write_back_t: record
    valid: boolean;
    writes: write_set_t;
    pushes: array [dir_t] of record valid: boolean; q: pixel_t; end;
  end;

  sub_queue_t: record
    count: 0 .. DEPTH;
    entry: array [0 .. DEPTH - 1] of pixel_t;
  end;

var
  j: array [pixel_t] of value_t;
  i: array [pixel_t] of value_t;
  target: array [pixel_t] of value_t;
  queue: array [sub_t] of sub_queue_t;
  next_sub: sub_t;
  d1: pop_t;
  d2: pop_t;
  d3: pop_t;
  d4: write_back_t;
  written_1: write_set_t;
  written_2: write_set_t;
  dropped: boolean;
  passes: 0 .. MAX_PASSES;
  finished: boolean;

-- geometry and bank mapping

function x_of(p: pixel_t): coord_t;
begin
  return p % WIDTH + 1;
end;

function y_of(p: pixel_t): coord_t;
begin
  return p / WIDTH + 1;
end;

function dx(d: dir_t): -1 .. 1;
begin
  switch d
    case 1, 2, 3: return 1;
    case 5, 6, 7: return -1;
  else
    return 0;
  end;
end;

function dy(d: dir_t): -1 .. 1;
begin
  switch d
    case 0, 1, 7: return -1;
    case 3, 4, 5: return 1;
  else
    return 0;
  end;
end;

function interior(x: -1 .. WIDTH + 2; y: -1 .. HEIGHT + 2): boolean;
begin
  return x >= 1 & x <= WIDTH & y >= 1 & y <= HEIGHT;
end;

function has(p: pixel_t; d: dir_t): boolean;
begin
  return interior(x_of(p) + dx(d), y_of(p) + dy(d));
end;

function step(p: pixel_t; d: dir_t): pixel_t;
begin
  return (y_of(p) + dy(d) - 1) * WIDTH + x_of(p) + dx(d) - 1;
end;

function bank(x: coord_t; y: coord_t): bank_t;
begin
  return (y % 3) * 3 + x % 3;
end;

function address(x: coord_t; y: coord_t): address_t;
begin
  return (y / 3) * BANK_ROW + x / 3;
end;

-- address that the window of a pixel at (x, y) reads in bank b
function address_of_bank(x: coord_t; y: coord_t; b: bank_t): address_t;
begin
  for ddy := -1 to 1 do
    for ddx := -1 to 1 do
      if bank(x + ddx, y + ddy) = b then
        return address(x + ddx, y + ddy);
      end;
    end;
  end;
  error "bank not in the window";
end;

-- forwarding compare of one bank
function hits(w: write_t; x: coord_t; y: coord_t; b: bank_t): boolean;
begin
  return w.valid & (PLANTED = 6 | w.address = address_of_bank(x, y, b));
end;

-- stored word at a region position, halo reads as J = I = 0
function stored(x: coord_t; y: coord_t): word_t;
var w: word_t;
begin
  w.undefined := false;
  if interior(x, y) then
    w.j := j[(y - 1) * WIDTH + x - 1];
    w.i := i[(y - 1) * WIDTH + x - 1];
  else
    w.j := 0;
    w.i := 0;
  end;
  return w;
end;

function can_lift(jp: value_t; q: word_t): boolean;
begin
  return q.j < jp & q.j < q.i;
end;

function min(a: value_t; b: value_t): value_t;
begin
  if a < b then return a; end;
  return b;
end;

function max(a: value_t; b: value_t): value_t;
begin
  if a > b then return a; end;
  return b;
end;

procedure push(s: sub_t; p: pixel_t; full: boolean; counted: boolean);
begin
  if full then
    if counted then
      dropped := true;
    end;
  else
    queue[s].entry[queue[s].count] := p;
    queue[s].count := queue[s].count + 1;
  end;
end;

function queue_empty(): boolean;
begin
  return forall s: sub_t do queue[s].count = 0 end;
end;

-- The scan pass with its queue test, used for the overflow repeat.
-- Anti-raster order, causal set right, lower-right, down, lower-left.
procedure anti_raster_pass();
var p: pixel_t;
    m: value_t;
    w: word_t;
    push_p: boolean;
begin
  for y := HEIGHT to 1 by -1 do
    for x := WIDTH to 1 by -1 do
      p := (y - 1) * WIDTH + x - 1;
      m := j[p];
      for d: dir_t do
        if d = 2 | d = 3 | d = 4 | d = 5 then
          w := stored(x + dx(d), y + dy(d));
          m := max(m, w.j);
        end;
      end;
      j[p] := min(m, i[p]);
      push_p := false;
      for d: dir_t do
        if (d = 2 | d = 3 | d = 4 | d = 5) & has(p, d) then
          w := stored(x + dx(d), y + dy(d));
          if can_lift(j[p], w) then
            push_p := true;
          end;
        end;
      end;
      if push_p then
        push(x % 8, p, queue[x % 8].count = DEPTH, PLANTED != 5);
      end;
    end;
  end;
end;

-- least fixed point above the start, by plain iteration
procedure fixed_point();
var changed: boolean;
    w: word_t;
begin
  target := j;
  changed := true;
  while changed do
    changed := false;
    for p: pixel_t do
      for d: dir_t do
        if has(p, d) then
          w.undefined := false;
          w.j := target[step(p, d)];
          w.i := i[step(p, d)];
          if can_lift(target[p], w) then
            target[step(p, d)] := min(target[p], w.i);
            changed := true;
          end;
        end;
      end;
    end;
  end;
end;

-- start states

function start_codes(): 0 .. 1 << 30;
var n: 0 .. 1 << 30;
begin
  n := 1;
  for k := 1 to 2 * PIXELS do
    n := n * (TOP + 1);
  end;
  return n;
end;

ruleset code: 0 .. CODES - 1 do
  startstate "after the anti-raster pass"
  var w: word_t;
      p: pixel_t;
      lifts: boolean;
      rest: 0 .. CODES - 1;
  begin
    assert CODES = start_codes() "CODES does not match the region and values";
    rest := code;
    for k: pixel_t do
      j[k] := rest % (TOP + 1);
      rest := rest / (TOP + 1);
      i[k] := rest % (TOP + 1);
      rest := rest / (TOP + 1);
    end;
    undefine queue;
    for s: sub_t do
      queue[s].count := 0;
    end;
    dropped := false;

    -- codes with J above I are discarded by the assumption below
    if forall k: pixel_t do j[k] <= i[k] end then
      for y := HEIGHT to 1 by -1 do
        for x := WIDTH to 1 by -1 do
          p := (y - 1) * WIDTH + x - 1;
          lifts := false;
          for d: dir_t do
            if has(p, d) then
              w := stored(x + dx(d), y + dy(d));
              if can_lift(j[p], w) then
                lifts := true;
              end;
            end;
          end;
          if lifts then
            push(x % 8, p, queue[x % 8].count = DEPTH, PLANTED != 5);
          end;
        end;
      end;
      fixed_point();
    else
      target := j;
    end;

    next_sub := 0;
    undefine d1;
    d1.valid := false;
    undefine d2;
    d2.valid := false;
    undefine d3;
    d3.valid := false;
    undefine d4;
    d4.valid := false;
    for b: bank_t do
      written_1[b].valid := false;
      undefine written_1[b].address;
      undefine written_1[b].j;
      undefine written_1[b].i;
    end;
    written_2 := written_1;
    passes := 0;
    finished := false;
  end;
end;

assume "mask above marker" forall p: pixel_t do j[p] <= i[p] end;

-- one clock cycle, every stage at once

rule "cycle"
  !finished & (!queue_empty() | d1.valid | d2.valid | d3.valid | d4.valid)
==>
var next1: pop_t;
    next2: pop_t;
    next4: write_back_t;
    sequential: window_t;
    w: word_t;
    x, y: coord_t;
    qx, qy: coord_t;
    b: bank_t;
    s: sub_t;
    found: boolean;
    full: array [sub_t] of boolean;
begin
  -- a push is dropped when its sub-queue was full at the start of the cycle
  for k: sub_t do
    full[k] := queue[k].count = DEPTH;
  end;

  -- D3: forward the three sets written since the sample, then test
  undefine next4;
  next4.valid := false;
  if d3.valid then
    x := x_of(d3.p);
    y := y_of(d3.p);
    for b: bank_t do
      if PLANTED != 3 then
        if hits(written_2[b], x, y, b) then
          if PLANTED = 4 then
            if !d3.window[b].undefined then
              d3.window[b].j := max(d3.window[b].j, written_2[b].j);
            end;
          else
            d3.window[b].undefined := false;
            d3.window[b].j := written_2[b].j;
            d3.window[b].i := written_2[b].i;
          end;
        end;
      end;
      if PLANTED != 2 then
        if hits(written_1[b], x, y, b) then
          d3.window[b].j := max(d3.window[b].j, written_1[b].j);
        end;
      end;
      if PLANTED != 1 & d4.valid then
        if hits(d4.writes[b], x, y, b) then
          d3.window[b].j := max(d3.window[b].j, d4.writes[b].j);
        end;
      end;
    end;

    -- every pop must see the writes of every earlier pop
    for d: dir_t do
      qx := x + dx(d);
      qy := y + dy(d);
      b := bank(qx, qy);
      if d3.window[b].undefined then
        error "window word still undefined in D3";
      end;
      sequential[b] := stored(qx, qy);
      if d4.valid then
        if d4.writes[b].valid & d4.writes[b].address = address(qx, qy) then
          sequential[b].j := d4.writes[b].j;
        end;
      end;
      if EACH_POP = 1
         & (d3.window[b].j != sequential[b].j
            | d3.window[b].i != sequential[b].i) then
        error "pop does not see an earlier pop's write";
      end;
    end;
    b := bank(x, y);
    if d3.window[b].undefined then
      error "window centre still undefined in D3";
    end;
    w := stored(x, y);
    if d4.valid then
      if d4.writes[b].valid & d4.writes[b].address = address(x, y) then
        w.j := d4.writes[b].j;
      end;
    end;
    if EACH_POP = 1 & d3.window[b].j != w.j then
      error "pop does not see an earlier pop's write to its centre";
    end;

    next4.valid := true;
    for b2: bank_t do
      next4.writes[b2].valid := false;
    end;
    for d: dir_t do
      next4.pushes[d].valid := false;
      if has(d3.p, d) then
        qx := x + dx(d);
        qy := y + dy(d);
        b := bank(qx, qy);
        if can_lift(d3.window[bank(x, y)].j, d3.window[b]) then
          if next4.writes[b].valid then
            error "two writes to one bank";
          end;
          next4.writes[b].valid := true;
          next4.writes[b].address := address(qx, qy);
          next4.writes[b].j := min(d3.window[bank(x, y)].j, d3.window[b].i);
          next4.writes[b].i := d3.window[b].i;
          next4.pushes[d].valid := true;
          next4.pushes[d].q := step(d3.p, d);
        end;
      end;
    end;
  end;

  -- D1: the window is sampled at the end of this cycle, at the same edge
  -- as the writes of D4
  undefine next2;
  next2.valid := false;
  if d1.valid then
    next2.valid := true;
    next2.p := d1.p;
    x := x_of(d1.p);
    y := y_of(d1.p);
    for ddy := -1 to 1 do
      for ddx := -1 to 1 do
        b := bank(x + ddx, y + ddy);
        if !isundefined(next2.window[b].j) then
          error "window touches a bank twice";
        end;
        next2.window[b] := stored(x + ddx, y + ddy);
        if d4.valid & PLANTED != 3 then
          if d4.writes[b].valid
             & d4.writes[b].address = address(x + ddx, y + ddy) then
            next2.window[b].undefined := true;
            undefine next2.window[b].j;
            undefine next2.window[b].i;
          end;
        end;
      end;
    end;
  end;

  -- D0: round robin over the sub-queues as they stood at the start of the
  -- cycle
  undefine next1;
  next1.valid := false;
  found := false;
  for k: 0 .. 7 do
    s := (next_sub + k) % 8;
    if !found & queue[s].count > 0 then
      found := true;
      next1.valid := true;
      next1.p := queue[s].entry[0];
      for e: 0 .. DEPTH - 1 do
        if e + 1 < queue[s].count then
          queue[s].entry[e] := queue[s].entry[e + 1];
        end;
      end;
      queue[s].count := queue[s].count - 1;
      undefine queue[s].entry[queue[s].count];
      next_sub := (s + 1) % 8;
    end;
  end;

  -- D4: write on port B and push, both at the end of the cycle
  written_2 := written_1;
  for b: bank_t do
    written_1[b].valid := false;
    undefine written_1[b].address;
    undefine written_1[b].j;
    undefine written_1[b].i;
  end;
  if d4.valid then
    for d: dir_t do
      if d4.pushes[d].valid then
        alias q: d4.pushes[d].q do
          b := bank(x_of(q), y_of(q));
          if d4.writes[b].j < j[q] then
            error "J decreased";
          end;
          if d4.writes[b].j > i[q] then
            error "J rose above I";
          end;
          j[q] := d4.writes[b].j;
          push(d, q, full[d], true);
        end;
      end;
    end;
    written_1 := d4.writes;
  end;

  d4 := next4;
  d3 := d2;
  d2 := next2;
  d1 := next1;
end;

-- drain end, then the overflow repeat or the final check

rule "drain ends"
  !finished & queue_empty() & !d1.valid & !d2.valid & !d3.valid & !d4.valid
==>
begin
  if dropped then
    if passes = MAX_PASSES then
      error "overflow repeats do not end";
    end;
    passes := passes + 1;
    dropped := false;
    anti_raster_pass();
    next_sub := 0;
    for b: bank_t do
      written_1[b].valid := false;
      undefine written_1[b].address;
      undefine written_1[b].j;
      undefine written_1[b].i;
    end;
    written_2 := written_1;
  else
    for p: pixel_t do
      if j[p] != target[p] then
        error "drain ended away from the fixed point";
      end;
    end;
    finished := true;
  end;
end;

invariant "J within the mask" forall p: pixel_t do j[p] <= i[p] end;

liveness "the drain ends" finished;
