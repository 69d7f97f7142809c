-- Lane pipeline and forwarding history

const
  PAIRS          : 2;
  SAMPLES        : 2;
  COUNT_LEVELS   : 4;
  FACES_PER_TILE : 3;
  HISTORY_SIZE   : 5;

  -- Design options. The defaults are the design, and the models document
  -- lists what each other setting gives.
  FORWARD_DEPTH     : 6;
  HISTORY_VALID     : true;
  HISTORY_CLEAR     : true;
  COLLIDE_CAPTURE   : true;

type
  pair_t   : 0..PAIRS - 1;
  sample_t : 0..SAMPLES - 1;
  count_t  : 0..COUNT_LEVELS - 1;
  depth_t  : 0..HISTORY_SIZE + 1;
  faces_t  : 0..FACES_PER_TILE;
  drain_t  : 0..7;
  phase_t  : enum { IDLE, LOAD, RUN, DRAIN, OUTPUT };

  -- Stencil word and the mode fields that the lane uses. Sample 0 is always
  -- in slot 0, so only the slot of sample 1 is kept.
  word_t : record
    byte     : array [sample_t] of count_t;
    explicit : boolean;
    slot1    : boolean;
    split    : boolean;
  end;

  beat_t : record
    valid    : boolean;
    pair     : pair_t;
    coverage : array [sample_t] of boolean;
  end;

  read_t : record
    beat    : beat_t;
    collide : boolean;
    written : word_t;
    dout    : word_t;
  end;

  carry_t : record
    beat : beat_t;
    word : word_t;
  end;

  counts_t : array [sample_t] of count_t;

  select_t : record
    valid        : boolean;
    pair         : pair_t;
    write_enable : boolean;
    delta        : counts_t;
    counts       : counts_t;
    mode         : word_t;
    match        : depth_t;
  end;

  -- The loop register and the history hold per-sample counts. The loop
  -- register also carries the mode word for the recompression at A+7.
  result_t : record
    valid        : boolean;
    pair         : pair_t;
    write_enable : boolean;
    counts       : counts_t;
    mode         : word_t;
  end;

var
  phase      : phase_t;
  load_pair  : pair_t;
  faces      : faces_t;
  drain      : drain_t;

  -- macros
  stencil    : array [pair_t] of word_t;

  -- pipeline, named by the edge that loads each register
  accepted   : beat_t;
  read       : read_t;
  captured   : carry_t;
  evaluate1  : carry_t;
  evaluate2  : carry_t;
  selected   : select_t;
  loop       : result_t;
  history    : array [1..HISTORY_SIZE] of result_t;

  -- checker state
  reference  : array [pair_t] of word_t;
  newest     : array [pair_t] of counts_t;

-- Stencil update

function slot_of(w : word_t; s : sample_t) : sample_t;
begin
  if s = 1 & w.slot1 then
    return 1;
  end;
  return 0;
end;

function count_of(w : word_t; s : sample_t) : count_t;
begin
  if w.explicit | w.split then
    return w.byte[s];
  end;
  return w.byte[slot_of(w, s)];
end;

-- Every face is a back face, so a failed test adds one. With the face depth
-- fixed, a test fails for a planar sample in slot 0 and for explicit sample
-- 0, so the result depends on the mode word as in the design.
function face_delta(w : word_t; b : beat_t; s : sample_t) : count_t;
var
  fail : boolean;
begin
  if w.explicit then
    fail := s = 0;
  else
    fail := slot_of(w, s) = 0;
  end;
  if b.coverage[s] & fail then
    return 1;
  end;
  return 0;
end;

function decompress(w : word_t) : counts_t;
var
  counts : counts_t;
begin
  for s : sample_t do
    counts[s] := count_of(w, s);
  end;
  return counts;
end;

function add(counts : counts_t; delta : counts_t) : counts_t;
var
  sum : counts_t;
begin
  for s : sample_t do
    sum[s] := (counts[s] + delta[s]) % COUNT_LEVELS;
  end;
  return sum;
end;

function compress(counts : counts_t; w : word_t) : word_t;
var
  result : word_t;
  even   : boolean;
begin
  result.explicit := w.explicit;
  result.slot1 := w.slot1;

  -- recompress where every slot holds equal counts
  even := w.slot1 | counts[0] = counts[1];
  if !w.explicit & even then
    result.split := false;
    result.byte[0] := counts[0];
    if w.slot1 then
      result.byte[1] := counts[1];
    else
      result.byte[1] := 0;
    end;
  else
    result.split := true;
    for s : sample_t do
      result.byte[s] := counts[s];
    end;
  end;
  return result;
end;

function apply(w : word_t; delta : counts_t) : word_t;
begin
  return compress(add(decompress(w), delta), w);
end;

function beat_deltas(w : word_t; b : beat_t) : counts_t;
var
  delta : counts_t;
begin
  for s : sample_t do
    delta[s] := face_delta(w, b, s);
  end;
  return delta;
end;

function covers(b : beat_t) : boolean;
begin
  return exists s : sample_t do b.coverage[s] endexists;
end;

-- Idle registers

procedure clear_beat(var b : beat_t);
begin
  b.valid := false;
  undefine b.pair;
  undefine b.coverage;
end;

procedure clear_result(var r : result_t);
begin
  r.valid := false;
  undefine r.pair;
  undefine r.write_enable;
  undefine r.counts;
  undefine r.mode;
end;

-- Without valid bits the result registers reset to pair 0 and zero counts.
procedure reset_result(var r : result_t);
begin
  if HISTORY_VALID then
    clear_result(r);
  else
    r.valid := false;
    r.pair := 0;
    r.write_enable := false;
    for s : sample_t do
      r.counts[s] := 0;
    end;
    undefine r.mode;
  end;
end;

procedure clear_pipeline();
begin
  clear_beat(accepted);
  clear_beat(read.beat);
  undefine read.collide;
  undefine read.written;
  undefine read.dout;
  clear_beat(captured.beat);
  undefine captured.word;
  clear_beat(evaluate1.beat);
  undefine evaluate1.word;
  clear_beat(evaluate2.beat);
  undefine evaluate2.word;
  selected.valid := false;
  undefine selected.pair;
  undefine selected.write_enable;
  undefine selected.delta;
  undefine selected.counts;
  undefine selected.mode;
  undefine selected.match;
end;

-- A register that forwards a result. Without valid bits every register
-- that holds a result counts.
function holds(r : result_t; pair : pair_t) : boolean;
begin
  if HISTORY_VALID then
    return r.valid & r.pair = pair;
  end;
  return !isundefined(r.pair) & r.pair = pair;
end;

-- Forwarding match, newest first

function newest_match(pair : pair_t) : depth_t;
begin
  if FORWARD_DEPTH >= 1 & holds(loop, pair) then
    return 1;
  end;
  for h := 1 to HISTORY_SIZE do
    if h + 1 <= FORWARD_DEPTH & holds(history[h], pair) then
      return h + 1;
    end;
  end;
  return 0;
end;

function source(distance : depth_t) : counts_t;
begin
  if distance = 1 then
    return loop.counts;
  end;
  return history[distance - 1].counts;
end;

-- Clock edge

procedure clock_edge(take : boolean; pair : pair_t; cover0 : boolean;
                     cover1 : boolean; last : boolean; load_word : word_t);
var
  beat      : beat_t;
  base      : counts_t;
  written   : word_t;
  distance  : depth_t;
  result    : result_t;
  next      : select_t;
  write     : boolean;
  empty     : boolean;
begin
  empty := !accepted.valid & !read.beat.valid & !captured.beat.valid &
           !evaluate1.beat.valid & !evaluate2.beat.valid & !selected.valid &
           !loop.valid;

  -- recompress and write at A+7
  write := loop.valid & loop.write_enable;
  if write then
    written := compress(loop.counts, loop.mode);
  end;

  -- update at A+6
  if selected.valid then
    if selected.match = 0 then
      base := selected.counts;
    else
      base := source(selected.match);
    end;
    if base != newest[selected.pair] then
      error "update starts from counts that are not the newest for their pair";
    end;
    result.valid := true;
    result.pair := selected.pair;
    result.write_enable := selected.write_enable;
    result.counts := add(base, selected.delta);
    result.mode := selected.mode;
    newest[selected.pair] := result.counts;
  else
    clear_result(result);
  end;

  -- split the read word, test and select at A+5, with the match
  -- registered one stage ahead
  if evaluate2.beat.valid then
    next.valid := true;
    next.pair := evaluate2.beat.pair;
    next.write_enable := covers(evaluate2.beat);
    next.delta := beat_deltas(evaluate2.word, evaluate2.beat);
    next.counts := decompress(evaluate2.word);
    next.mode := evaluate2.word;
    distance := newest_match(next.pair);
    if result.valid & result.pair = next.pair then
      next.match := 1;
    elsif distance = 0 | distance + 1 > FORWARD_DEPTH then
      next.match := 0;
    else
      next.match := distance + 1;
    end;
  else
    next.valid := false;
  end;

  -- shift the history, bubbles included
  for h := HISTORY_SIZE to 2 by -1 do
    history[h] := history[h - 1];
  end;
  history[1] := loop;

  -- capture at A+2, evaluate at A+3 and A+4
  evaluate2 := evaluate1;
  evaluate1 := captured;
  captured.beat := read.beat;
  if !read.beat.valid then
    undefine captured.word;
  elsif COLLIDE_CAPTURE & read.collide then
    captured.word := read.written;
  else
    captured.word := read.dout;
  end;

  -- macro write at A+7 and read at A+1
  if accepted.valid then
    read.beat := accepted;
    read.collide := write & loop.pair = accepted.pair;
    if COLLIDE_CAPTURE & read.collide then
      read.written := written;
    else
      undefine read.written;
    end;
    if read.collide then
      undefine read.dout;
    else
      read.dout := stencil[accepted.pair];
    end;
  else
    clear_beat(read.beat);
    undefine read.collide;
    undefine read.written;
    undefine read.dout;
  end;
  if write then
    stencil[loop.pair] := written;
  end;

  -- registers loaded at this edge
  if !next.valid then
    undefine next.pair;
    undefine next.write_enable;
    undefine next.delta;
    undefine next.counts;
    undefine next.mode;
    undefine next.match;
  end;
  selected := next;

  -- Without valid bits the loop register is only loaded by a result, so it
  -- keeps the last one through bubbles.
  if result.valid | HISTORY_VALID then
    loop := result;
  else
    loop.valid := false;
  end;

  -- step the tile phase
  clear_beat(beat);
  switch phase
  case IDLE:
    phase := LOAD;
    load_pair := 0;
    if HISTORY_CLEAR & HISTORY_VALID then
      loop.valid := false;
      for h := 1 to HISTORY_SIZE do
        history[h].valid := false;
      end;
    end;
  case LOAD:
    stencil[load_pair] := load_word;
    reference[load_pair] := load_word;
    newest[load_pair] := decompress(load_word);
    if load_pair = PAIRS - 1 then
      phase := RUN;
      faces := 0;
    else
      load_pair := load_pair + 1;
    end;
  case RUN:
    if take then
      beat.valid := true;
      beat.pair := pair;
      beat.coverage[0] := cover0;
      beat.coverage[1] := cover1;
      reference[pair] := apply(reference[pair], beat_deltas(reference[pair], beat));
      faces := faces + 1;
      if last | faces = FACES_PER_TILE then
        phase := DRAIN;
        undefine faces;
        drain := 0;
      end;
    end;
  case DRAIN:
    if empty then
      assert drain = 7 "last stencil write does not land at A+7";
      phase := OUTPUT;
      undefine drain;
    else
      assert drain < 7 "DRAIN does not end";
      drain := drain + 1;
    end;
  case OUTPUT:
    for p : pair_t do
      if stencil[p] != reference[p] then
        error "stencil after the tile differs from the faces applied in order";
      end;
    end;
    phase := IDLE;
  end;
  accepted := beat;
end;

-- Each edge either takes a face or not; a face's pair, coverage and
-- last-of-tile flag are free. The load word is used in LOAD only. Pair 0
-- can load a count of 1, so that it differs from a reset register.
ruleset
  take     : boolean;
  pair     : pair_t;
  cover0   : boolean;
  cover1   : boolean;
  last     : boolean;
  explicit : boolean;
  slot1    : boolean;
  loaded   : boolean
do
rule "core_clk edge"
  (take | (pair = 0 & !cover0 & !cover1 & !last)) &
  (take -> phase = RUN) &
  (phase = LOAD | (!explicit & !slot1)) &
  (!loaded | (phase = LOAD & load_pair = 0)) &
  !(explicit & slot1)
==>
var
  load_word : word_t;
begin
  load_word.explicit := explicit;
  load_word.slot1 := slot1;
  load_word.split := explicit;
  load_word.byte[0] := loaded ? 1 : 0;
  load_word.byte[1] := 0;
  clock_edge(take, pair, cover0, cover1, last, load_word);
end;
endruleset;

-- Core reset

rule "core_rst_n asserted"
  true
==>
begin
  phase := IDLE;
  undefine load_pair;
  undefine faces;
  undefine drain;
  clear_pipeline();
  reset_result(loop);
  for h := 1 to HISTORY_SIZE do
    reset_result(history[h]);
  end;
  undefine reference;
  undefine newest;
end;

-- Power-on state

startstate
begin
  phase := IDLE;
  undefine load_pair;
  undefine faces;
  undefine drain;
  undefine stencil;
  clear_pipeline();
  reset_result(loop);
  for h := 1 to HISTORY_SIZE do
    reset_result(history[h]);
  end;
  undefine reference;
  undefine newest;
end;

-- Reachability of the cases that matter

cover "face reads the pair that is written at the same edge"
  read.beat.valid & read.collide;

cover "update forwards from the oldest history entry"
  selected.valid & selected.match = FORWARD_DEPTH;

cover "planar pixel ends a tile split"
  phase = OUTPUT & exists p : pair_t do stencil[p].split & !stencil[p].explicit endexists;

cover "two forwarded results for one pair, the newer one taken"
  selected.valid & selected.match = 1 & history[1].valid & history[1].pair = selected.pair;
