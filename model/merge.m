-- SIZES
const
  TICKS : 64;             -- timestamp modulus
  FRAME : 2;              -- ticks per 320 ns frame
  WINDOW : 4;             -- 640 ns
  CYCLES : 11;            -- core cycles per frame, 0.45 words per cycle as in the chip
  DET_DEPTH : 12;
  RF_DEPTH : 6;
  LATE : WINDOW + 4 * FRAME;  -- ticks a word may trail the latest RF word

type
  tick : 0..TICKS-1;
  span : -TICKS..TICKS;
  skew : -WINDOW-1..WINDOW+1; -- start of a detector's two-tick slot against its RF word
  lane : 0..2;                -- detectors 0 and 1, then RF, which has the highest channel number
  word : 0..6*TICKS-1;        -- time * 6 + lane * 2 + filler
  queue : record
    count : 0..DET_DEPTH;
    slot : array [0..DET_DEPTH-1] of word;
  end;
  buffer : record
    count : 0..2;
    slot : array [0..1] of word;
  end;

var
  enabled : array [lane] of boolean;
  leaf : array [lane] of queue;
  node : array [0..1] of buffer;        -- detector node, final node
  slot_start : array [0..1] of skew;
  last_out : word;                      -- latest word to leave that is not a filler
  balance : array [lane] of 0..DET_DEPTH+4;

-- WORDS
function make(t : tick; l : lane; is_filler : boolean) : word;
begin
  return t * 6 + l * 2 + (is_filler ? 1 : 0);
end;

function time_of(w : word) : tick;
begin
  return w / 6;
end;

function lane_of(w : word) : lane;
begin
  return (w / 2) % 3;
end;

-- A filler is the marker queued for a frame whose two words were dropped.
function filler(w : word) : boolean;
begin
  return w % 2 = 1;
end;

-- TIME AND ORDER
function wrapped(a : tick; b : tick) : span;
var d : span;
begin
  d := (a - b + TICKS) % TICKS;
  if d >= TICKS / 2 then
    d := d - TICKS;
  endif;
  return d;
end;

-- x - y modulo TICKS in the upper half means x is older.
function older(x : word; y : word) : boolean;
var d : span;
begin
  d := (x / 6 - y / 6 + TICKS) % TICKS;
  if d >= TICKS / 2 then
    return true;
  endif;
  return d = 0 & (x / 2) % 3 < (y / 2) % 3;
end;

-- Times are kept against the RF word of the latest frame, so a new RF word
-- is always at time 0 and every stored time moves back one frame. The nodes
-- see only differences modulo TICKS, so nothing is lost, and the queues hold
-- times on both sides of the wrap.
function earlier(w : word) : word;
begin
  return (w + 6 * (TICKS - FRAME)) % (6 * TICKS);
end;

function depth(i : lane) : 0..DET_DEPTH;
begin
  return i = 2 ? RF_DEPTH : DET_DEPTH;
end;

-- The final node input from the detector node counts as disabled only when
-- both detectors are, else it would wait for words that never come.
function detectors_enabled() : boolean;
begin
  return enabled[0] | enabled[1];
end;

-- FIFO AND BUFFER
procedure push_leaf(i : lane; t : tick; is_filler : boolean);
var n : 0..DET_DEPTH;
begin
  n := leaf[i].count;
  assert n < depth(i) "leaf FIFO overflow";
  cover "a detector FIFO takes its last free slot" i < 2 & n = DET_DEPTH - 1;
  cover "the RF FIFO takes a fourth word" i = 2 & n = 3;
  leaf[i].slot[n] := make(t, i, is_filler);
  leaf[i].count := n + 1;
  balance[i] := balance[i] + 1;
end;

procedure pop_leaf(i : lane);
var n : 0..DET_DEPTH;
begin
  n := leaf[i].count;
  for k := 1 to DET_DEPTH - 1 do
    if k < n then
      leaf[i].slot[k - 1] := leaf[i].slot[k];
    endif;
  end;
  undefine leaf[i].slot[n - 1];
  leaf[i].count := n - 1;
end;

procedure push_node(b : 0..1; w : word);
begin
  assert node[b].count < 2 "node buffer overrun";
  node[b].slot[node[b].count] := w;
  node[b].count := node[b].count + 1;
end;

procedure pop_node(b : 0..1);
begin
  if node[b].count = 2 then
    node[b].slot[0] := node[b].slot[1];
  endif;
  node[b].count := node[b].count - 1;
  undefine node[b].slot[node[b].count];
end;

-- OUTPUT CHECKS
procedure leave(w : word; var left : boolean);
var d : span;
begin
  left := true;
  balance[lane_of(w)] := balance[lane_of(w)] - 1;
  assert wrapped(time_of(w), 0) >= -LATE "word left too late";
  cover "a filler leaves as late as allowed" filler(w) & wrapped(time_of(w), 0) = -LATE;
  if !filler(w) then
    if !isundefined(last_out) then
      d := wrapped(time_of(w), time_of(last_out));
      assert d > 0 | (d = 0 & lane_of(w) >= lane_of(last_out)) "hits leave out of order";
    endif;
    last_out := w;
  endif;
end;

-- ONE CORE CYCLE
-- Every choice is made from the registered state, then applied.
procedure cycle(var left : boolean; var moved : boolean);
var
  emit : boolean;
  out : word;
  final_take : 0..2;      -- none, detector node, RF FIFO
  final_word : word;
  det_take : 0..2;        -- none, detector 0, detector 1
  det_word : word;
  has_a : boolean;
  has_b : boolean;
begin
  emit := node[1].count > 0;
  if emit then
    out := node[1].slot[0];
  endif;

  -- final node
  final_take := 0;
  has_a := node[0].count > 0;
  has_b := enabled[2] & leaf[2].count > 0;
  if node[1].count < 2 & (has_a | !detectors_enabled()) & (has_b | !enabled[2]) then
    if has_a & has_b then
      if older(node[0].slot[0], leaf[2].slot[0]) then
        final_take := 1;
      else
        final_take := 2;
      endif;
    elsif has_a then
      final_take := 1;
    elsif has_b then
      final_take := 2;
    endif;
  endif;

  -- detector node
  det_take := 0;
  has_a := enabled[0] & leaf[0].count > 0;
  has_b := enabled[1] & leaf[1].count > 0;
  if node[0].count < 2 & (has_a | !enabled[0]) & (has_b | !enabled[1]) then
    if has_a & has_b then
      if older(leaf[0].slot[0], leaf[1].slot[0]) then
        det_take := 1;
      else
        det_take := 2;
      endif;
    elsif has_a then
      det_take := 1;
    elsif has_b then
      det_take := 2;
    endif;
  endif;

  -- apply
  moved := emit | final_take != 0 | det_take != 0;
  if emit then
    pop_node(1);
    leave(out, left);
  endif;
  if final_take = 1 then
    final_word := node[0].slot[0];
    pop_node(0);
    push_node(1, final_word);
  elsif final_take = 2 then
    final_word := leaf[2].slot[0];
    pop_leaf(2);
    push_node(1, final_word);
  endif;
  if det_take != 0 then
    det_word := leaf[det_take - 1].slot[0];
    pop_leaf(det_take - 1);
    push_node(0, det_word);
  endif;
end;

-- FRAME INPUT
-- A detector's two words lie in a two-tick slot (one frame) that may drift
-- by a tick per frame. Lane 1 is at the slot start too, or a tick later.
function input_allowed(c : 0..1; drift : -1..1; spread : 0..1) : boolean;
begin
  if !enabled[c] then
    return drift = 0 & spread = 0;
  endif;
  return slot_start[c] + drift >= -WINDOW - 1 & slot_start[c] + drift <= WINDOW + 1;
end;

function in_step(d : span) : boolean;
begin
  return d >= -WINDOW & d <= WINDOW;
end;

procedure deliver(c : 0..1; drift : -1..1; spread : 0..1);
var
  start : skew;
  first : span;
  second : span;
begin
  if enabled[c] then
    start := slot_start[c] + drift;
    first := start;
    second := start + spread;
    if in_step(first) then
      push_leaf(c, (first + TICKS) % TICKS, false);
    endif;
    if in_step(second) then
      push_leaf(c, (second + TICKS) % TICKS, false);
    endif;
    if !in_step(first) & !in_step(second) then
      push_leaf(c, TICKS - WINDOW, true);
    endif;
    slot_start[c] := start;
  endif;
end;

procedure age_one_frame();
begin
  for i : lane do
    for k := 0 to DET_DEPTH - 1 do
      if k < leaf[i].count then
        leaf[i].slot[k] := earlier(leaf[i].slot[k]);
      endif;
    end;
  end;
  for b := 0 to 1 do
    for k := 0 to 1 do
      if k < node[b].count then
        node[b].slot[k] := earlier(node[b].slot[k]);
      endif;
    end;
  end;
  if !isundefined(last_out) then
    last_out := earlier(last_out);
  endif;
end;

procedure check_waiting();
begin
  for i : lane do
    for k := 0 to DET_DEPTH - 1 do
      if k < leaf[i].count then
        assert wrapped(time_of(leaf[i].slot[k]), 0) >= -LATE "word waits too long";
      endif;
    end;
  end;
  for b := 0 to 1 do
    for k := 0 to 1 do
      if k < node[b].count then
        assert wrapped(time_of(node[b].slot[k]), 0) >= -LATE "word waits too long";
      endif;
    end;
  end;
end;

-- START
-- The RF channel cannot be disabled.
ruleset on_a : boolean; on_b : boolean; a_start : skew; b_start : skew do
  startstate "enables and skews"
  begin
    enabled[0] := on_a;
    enabled[1] := on_b;
    enabled[2] := true;
    slot_start[0] := on_a ? a_start : 0;
    slot_start[1] := on_b ? b_start : 0;
    for i : lane do
      leaf[i].count := 0;
      undefine leaf[i].slot;
      balance[i] := 0;
    end;
    for b := 0 to 1 do
      node[b].count := 0;
      undefine node[b].slot;
    end;
    undefine last_out;
  end;
end;

-- FRAME
ruleset a_drift : -1..1; a_spread : 0..1; b_drift : -1..1; b_spread : 0..1 do
  rule "frame"
    input_allowed(0, a_drift, a_spread) & input_allowed(1, b_drift, b_spread)
  ==>
  var
    left : boolean;
    moved : boolean;
  begin
    age_one_frame();
    deliver(0, a_drift, a_spread);
    deliver(1, b_drift, b_spread);
    if enabled[2] then
      push_leaf(2, 0, false);
    endif;

    -- An idle cycle changes nothing, so the rest of the frame is skipped.
    left := false;
    moved := true;
    for k := 1 to CYCLES do
      if moved then
        cycle(left, moved);
      endif;
    end;
    assert left "no word left in a frame";

    check_waiting();
    if !isundefined(last_out) then
      if wrapped(time_of(last_out), 0) < -LATE then
        undefine last_out;
      endif;
    endif;
  end;
end;

-- BOOKKEEPING
invariant "every queued word is accounted for"
  forall i : lane do
    balance[i] = leaf[i].count
      + (node[0].count > 0 & lane_of(node[0].slot[0]) = i ? 1 : 0)
      + (node[0].count > 1 & lane_of(node[0].slot[1]) = i ? 1 : 0)
      + (node[1].count > 0 & lane_of(node[1].slot[0]) = i ? 1 : 0)
      + (node[1].count > 1 & lane_of(node[1].slot[1]) = i ? 1 : 0)
  end;

-- REACHED CASES
cover "a filler is queued" exists i : 0..1 do exists k : 0..DET_DEPTH-1 do
  k < leaf[i].count & filler(leaf[i].slot[k]) end end;
cover "detector 0 aligned, detector 1 a window behind"
  enabled[0] & enabled[1] & slot_start[0] = 0 & slot_start[1] = -WINDOW & leaf[0].count >= 4;
cover "detector heads tie"
  leaf[0].count > 0 & leaf[1].count > 0 & time_of(leaf[0].slot[0]) = time_of(leaf[1].slot[0]);
cover "detector and RF heads tie"
  node[0].count > 0 & leaf[2].count > 0 & time_of(node[0].slot[0]) = time_of(leaf[2].slot[0]);
cover "heads on both sides of the wrap"
  leaf[0].count > 0 & leaf[1].count > 0 & time_of(leaf[0].slot[0]) >= TICKS / 2 & time_of(leaf[1].slot[0]) < WINDOW;
