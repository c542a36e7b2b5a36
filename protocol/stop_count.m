-- Camera stop count and the close at a stop of PCLK, as events

-- Time is abstract. A PCLK edge, a rise of clock_lost, the close, the parser
-- taking one FIFO word and a clk_sys reset are each one atomic step in any
-- order, so PCLK can stop for any time or run any number of edges, and a
-- reset can come anywhere. A rise comes either long after the last edge,
-- with an exact echo of clk_cam's first flop, or just as an edge arrives that
-- clk_sys has not seen yet, with the echo from before or after that edge and
-- the close called off. A step at the same instant as an edge is covered by
-- the two orders of the rise and the edge. A sample is reduced to a start
-- part written two edges after it and an end part (beat, end of line, end of
-- frame) written three edges after it, each tagged before or after the stop.
-- A close tags every sample still in the front end as before it, and a
-- clk_sys reset clears the tags because it also ends the dropping, so no
-- bound on samples is needed. The FIFO has the RTL's 16 words.
--
-- Left out: frame contents, the parser's own words at the close and its
-- in-frame test (the RTL skips a close with no open frame and no start to
-- come, which leaves only words that the parser ignores), FIFO refusals and
-- the markers that wait for them or merge, the camera reset, and the settle
-- cycles after a rise. An edge waits for room in the FIFO, and a clk_sys
-- reset is a single step. With PROMPT the parser reads every word within one
-- watchdog period, so the FIFO is empty at a rise but for the word of an edge
-- just arriving. Without it a lost marker that waits through two steps of
-- the count reads as the newest one, and the dropping ends too early.

const
  DEPTH: 16;

  -- 1 the FIFO holds no older word at a rise of clock_lost
  PROMPT: 1;

  -- 1 allows a rise as an edge arrives that clk_sys has not seen yet
  LATE: 1;

  -- checks, 2 for all of them. 1 leaves out the invariants on the count
  -- and clk_cam's flops, and 0 the checks at the close as well, so that a
  -- broken variant shows what happens further on.
  CHECKS: 2;

  -- scenario whose first occurrence is reported as an error, to show that
  -- the passing run reaches it, 0 in the real model
  --   1 a close while words are still dropped for an earlier stop
  --   2 a close with three lost markers still to come
  --   3 dropping ended by the target's own marker
  --   4 a clk_sys reset while words are dropped
  --   5 a rise on the echo from before an edge that clk_sys has not seen,
  --     which differs from the first flop
  REACH: 0;

  -- planted fault of a broken variant, 0 in the real model
  --   1 the count steps at every rise, without the echo test
  --   2 the echo is of clk_cam's second flop
  --   3 a clk_sys reset clears the count to 00
  --   4 dropping ends at the first lost marker of any count
  --   5 dropping ends only at a marker strictly past the target
  PLANTED: 0;

type
  gray_t: 0 .. 3;
  fill_t: 0 .. DEPTH;
  part_t: enum { NONE, BEFORE, AFTER };

  word_t: record
    end_part: part_t;
    lost: boolean;
    count: gray_t;
    start_part: part_t;
  end;

var
  -- clk_sys
  stop_count: gray_t;
  clock_lost: boolean;
  stop_held: boolean;
  discarding: boolean;
  stop_target: gray_t;
  fifo: array [0 .. DEPTH - 1] of word_t;
  fill: fill_t;

  -- clk_cam, samples[0] the newest
  stop_first: gray_t;
  stop_seen: gray_t;
  stop_previous: gray_t;
  samples: array [0 .. 2] of part_t;

  -- echo before the latest edge, whether clk_sys may not have seen that edge
  -- yet, and the words it wrote
  echo_before: gray_t;
  edge_unseen: boolean;
  edge_words: 0 .. 1;

-- gray code 00, 01, 11, 10

function value(g: gray_t): gray_t;
begin
  switch g
    case 0: return 0;
    case 1: return 1;
    case 3: return 2;
  else
    return 3;
  end;
end;

function next(g: gray_t): gray_t;
begin
  switch g
    case 0: return 1;
    case 1: return 3;
    case 3: return 2;
  else
    return 0;
  end;
end;

-- steps from a to b, modulo 4
function steps(a: gray_t; b: gray_t): gray_t;
begin
  return (value(b) + 4 - value(a)) % 4;
end;

function behind(g: gray_t): gray_t;
begin
  return steps(g, stop_count);
end;

function echo(): gray_t;
begin
  if PLANTED = 2 then
    return stop_seen;
  end;
  return stop_first;
end;

procedure step_at_rise(echoed: gray_t);
begin
  if REACH = 5 & echoed != echo() then
    error "reached: rise on a stale echo";
  end;
  if PLANTED = 1 | echoed = stop_count then
    stop_count := next(stop_count);
  end;
end;

-- checks on the parser's words

procedure parse(p: part_t);
begin
  if p = BEFORE then
    error "event of a sample before the stop parsed after its close";
  end;
end;

procedure drop(p: part_t);
begin
  if p = AFTER then
    error "event of a sample after the stop dropped";
  end;
end;

-- PCLK

rule "PCLK edge"
  fill < DEPTH
==>
var word: word_t;
begin
  word.end_part := samples[2];
  word.lost := stop_seen != stop_previous;
  word.count := word.lost ? stop_seen : 0;
  word.start_part := samples[1];
  if word.lost | word.end_part != NONE | word.start_part != NONE then
    fifo[fill] := word;
    fill := fill + 1;
    edge_words := 1;
  else
    edge_words := 0;
  end;

  echo_before := echo();
  stop_previous := stop_seen;
  stop_seen := stop_first;
  stop_first := stop_count;

  samples[2] := samples[1];
  samples[1] := samples[0];
  samples[0] := AFTER;

  -- the edge clears the watchdog and calls off a close
  clock_lost := false;
  stop_held := false;
  edge_unseen := true;
end;

-- watchdog

rule "clock_lost rises"
  !clock_lost & (PROMPT = 0 | fill = 0)
==>
begin
  step_at_rise(echo());
  clock_lost := true;
  stop_held := true;
  edge_unseen := false;
  undefine echo_before;
  edge_words := 0;
end;

-- The edge is seen a few cycles later, which clears clock_lost again and
-- calls off the close.
ruleset stale: boolean do
  rule "clock_lost rises as an edge arrives"
    LATE = 1 & edge_unseen & !clock_lost & (PROMPT = 0 | fill <= edge_words)
  ==>
  begin
    step_at_rise(stale ? echo_before : echo());
    edge_unseen := false;
    undefine echo_before;
    edge_words := 0;
  end;
end;

-- parser

rule "parser closes at the stop"
  stop_held & clock_lost & fill = 0
==>
begin
  -- lost markers still to come carry seen, first and the count where each
  -- differs from the flop behind it
  if CHECKS >= 1 & stop_seen != stop_previous & stop_first != stop_count & stop_seen = stop_count then
    error "two lost markers still to come carry one count";
  end;
  if CHECKS >= 1 & stop_previous = stop_count & stop_seen = stop_count & stop_first = stop_count then
    error "no lost marker still to come carries the count";
  end;
  if REACH = 1 & discarding then
    error "reached: close while dropping";
  end;
  if REACH = 2 & steps(stop_previous, stop_count) = 3 then
    error "reached: close with three markers to come";
  end;

  for k := 0 to 2 do
    if samples[k] != NONE then
      samples[k] := BEFORE;
    end;
  end;
  discarding := true;
  stop_target := stop_count;
  stop_held := false;
end;

rule "parser takes a word"
  fill > 0
==>
var word: word_t;
begin
  word := fifo[0];
  for k := 0 to DEPTH - 2 do
    fifo[k] := fifo[k + 1];
  end;
  fill := fill - 1;
  undefine fifo[fill];

  -- within a word: end part, lost marker, start part
  if !discarding then
    parse(word.end_part);
    parse(word.start_part);
  elsif word.lost & (PLANTED = 4 | PLANTED != 5 & behind(word.count) <= behind(stop_target) |
                    PLANTED = 5 & behind(word.count) < behind(stop_target)) then
    drop(word.end_part);
    parse(word.start_part);
    if REACH = 3 & word.count = stop_target then
      error "reached: dropping ended at the target";
    end;
    discarding := false;
    undefine stop_target;
  else
    drop(word.end_part);
    drop(word.start_part);
  end;
end;

-- The count and clk_cam are out of its reach, so a reset only ends the
-- parser's work and starts the watchdog again.
rule "clk_sys reset"
begin
  if REACH = 4 & discarding then
    error "reached: reset while dropping";
  end;
  undefine fifo;
  fill := 0;
  discarding := false;
  undefine stop_target;
  stop_held := false;
  clock_lost := false;
  edge_unseen := false;
  undefine echo_before;
  edge_words := 0;
  if PLANTED = 3 then
    stop_count := 0;
  end;

  for k := 0 to 2 do
    if samples[k] = BEFORE then
      samples[k] := AFTER;
    end;
  end;
end;

startstate "power-up"
begin
  stop_count := 0;
  stop_first := 0;
  stop_seen := 0;
  stop_previous := 0;
  clock_lost := false;
  stop_held := false;
  discarding := false;
  undefine stop_target;
  undefine fifo;
  fill := 0;
  for k := 0 to 2 do
    samples[k] := NONE;
  end;
  undefine echo_before;
  edge_unseen := false;
  edge_words := 0;
end;

-- stop count against clk_cam's flops

invariant "span from clk_cam's last flop to the count over three steps"
  CHECKS < 2 |
  steps(stop_previous, stop_seen) + steps(stop_seen, stop_first) + steps(stop_first, stop_count) <= 3;

invariant "stop count more than one step ahead of clk_cam's first flop"
  CHECKS < 2 | steps(stop_first, stop_count) <= 1;
