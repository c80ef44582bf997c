-- The slice pipeline, one clock rule firing per clk_core cycle: intake, hit map,
-- builder, shadow and active lanes, the vote queue, the two bin memories and the
-- readout. Every register is computed from the state before the edge (old).
-- The source, the neighbors' end marks, the votes, trig_ready, RUN and the
-- memory accesses of the register port are free to choose in every cycle.

const
  LANES: 2;
  TREES: 4;
  DRAIN: 1;
  QUEUE_DEPTH: LANES;
  HITS: 2;
  BINS: 2;
  OUTPUT_DEPTH: 2;
  EVENTS_IN_FLIGHT: 3;
  TAGS: EVENTS_IN_FLIGHT + 2;
  -- one digit of BINS + 1 for each of the two lanes
  VOTE_CODES: (BINS + 1) * (BINS + 1);
  IDLE_DELAY: 3;
  ACCESS_DELAY: 2;

type
  tag_t: 0..TAGS-1;
  parity_t: 0..1;
  lane_t: 0..LANES-1;
  bin_t: 0..BINS-1;
  hit_count_t: 0..HITS;
  tree_t: 0..TREES-1;
  word_t: 0..2;
  vote_code_t: 0..VOTE_CODES-1;
  access_delay_t: 1..ACCESS_DELAY;

  -- shadow and active lane slots, an end token has hit = false
  item_t: record
    full: boolean;
    hit: boolean;
    last: boolean;
    tag: tag_t;
  end;

  pass_t: array[lane_t] of item_t;

  -- one vote queue entry for each hit that votes or ends its event
  entry_t: record
    tag: tag_t;
    votes: boolean;
    bin: bin_t;
    last: boolean;
  end;

  builder_state_t: enum { BUILDER_IDLE, BUILDER_READ, BUILDER_OFFER };
  macro_state_t: enum { MACRO_FREE, MACRO_VOTING, MACRO_CLOSED, MACRO_READING };

  macro_t: record
    state: macro_state_t;
    owner: tag_t;
    written: array[bin_t] of boolean;
    value: array[bin_t] of hit_count_t;
  end;

  trigger_word_t: record
    is_end: boolean;
    tag: tag_t;
    bin: bin_t;
    value: hit_count_t;
    count: 0..BINS;
  end;

  state_t: record
    run_before: boolean;
    hit_ready: boolean;
    writing: boolean;
    intake_tag: tag_t;
    released: array[parity_t] of boolean;
    written: array[parity_t] of boolean;
    neighbor_end: array[parity_t] of boolean;
    neighbor_may_end: array[parity_t] of boolean;
    map_count: array[parity_t] of hit_count_t;
    map_tag: array[parity_t] of tag_t;

    builder: builder_state_t;
    build_tag: tag_t;
    build_index: hit_count_t;
    offer: item_t;

    shadow: pass_t;
    active: pass_t;
    running: boolean;
    tree: tree_t;
    draining: boolean;
    drain_cycles: 0..DRAIN;
    drain: pass_t;
    restart_cycles: 1..DRAIN+1;

    queue_count: 0..QUEUE_DEPTH;
    queue: array[0..QUEUE_DEPTH-1] of entry_t;
    voting: boolean;
    vote: entry_t;
    macro: array[parity_t] of macro_t;

    reading: boolean;
    readout_tag: tag_t;
    readout_bin: 0..BINS;
    readout_count: 0..BINS;
    output_count: 0..OUTPUT_DEPTH;
    output: array[0..OUTPUT_DEPTH-1] of trigger_word_t;

    expected: array[tag_t] of array[bin_t] of hit_count_t;
    check_tag: tag_t;
    check_bin: 0..BINS;
    check_count: 0..BINS;

    drain_votes: vote_code_t;
    event_done: boolean;
    quiet_cycles: 0..IDLE_DELAY;
    access_request: boolean;
    access_wait: access_delay_t;
  end;

var
  s: state_t;

-- Tags count events from the oldest one that has not yet left on trig_*,
-- rounded down to even so that a tag keeps its parity. When two events have
-- left, every tag moves down by two.
procedure move_down(var t: tag_t);
begin
  if !isundefined(t) then
    assert t >= 2 "event still in the slice after it left";
    t := t - 2;
  endif;
end;

procedure move_pass_down(var x: pass_t);
begin
  for l: lane_t do
    move_down(x[l].tag);
  endfor;
end;

procedure rebase();
begin
  move_down(s.intake_tag);
  for p: parity_t do
    move_down(s.map_tag[p]);
    move_down(s.macro[p].owner);
  endfor;
  move_down(s.build_tag);
  move_down(s.offer.tag);
  move_pass_down(s.shadow);
  move_pass_down(s.active);
  move_pass_down(s.drain);
  for i: 0..QUEUE_DEPTH-1 do
    move_down(s.queue[i].tag);
  endfor;
  move_down(s.vote.tag);
  move_down(s.readout_tag);
  for i: 0..OUTPUT_DEPTH-1 do
    move_down(s.output[i].tag);
  endfor;
  move_down(s.check_tag);
  for t: tag_t do
    if t + 2 < TAGS then
      s.expected[t] := s.expected[t + 2];
    else
      for b: bin_t do
        s.expected[t][b] := 0;
      endfor;
    endif;
  endfor;
end;

function later(t: tag_t; n: 0..2): tag_t;
begin
  assert t + n < TAGS "more events in flight than the model has tags";
  return t + n;
end;

function shadow_count(x: pass_t): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if x[l].full then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- The source offers a word only when the intake can take it. Builder reads
-- have priority on the hit-map banks, so no hit is taken while the builder reads.
function word_taken(word: word_t): boolean;
var p: parity_t;
begin
  p := s.intake_tag % 2;
  if word = 0 then
    return true;
  elsif !s.hit_ready then
    return false;
  elsif !s.writing & !(s.released[p] & s.intake_tag < s.check_tag + EVENTS_IN_FLIGHT) then
    return false;
  elsif word = 1 then
    return s.builder != BUILDER_READ & (!s.writing | s.map_count[p] < HITS);
  else
    return true;
  endif;
end;

-- digit l of the vote code is lane l's bin plus one, or 0 for no vote
function vote_choice(code: vote_code_t; l: lane_t): 0..BINS;
var c: vote_code_t;
begin
  c := code;
  for i: lane_t do
    if i < l then
      c := c / (BINS + 1);
    endif;
  endfor;
  return c % (BINS + 1);
end;

function sums_final(): boolean;
begin
  return s.draining & s.drain_cycles = 0 & s.queue_count = 0;
end;

function votes_possible(code: vote_code_t): boolean;
begin
  for l: lane_t do
    if vote_choice(code, l) > 0 & !(s.drain[l].full & s.drain[l].hit) then
      return false;
    endif;
  endfor;
  return true;
end;

-- events from the event_end word at the intake to the end word on trig_*, as
-- core_registers counts them, whose decrement lags the transfer by a cycle
function events_held(): 0..TAGS;
begin
  if s.event_done then
    return s.intake_tag - s.check_tag + 1;
  else
    return s.intake_tag - s.check_tag;
  endif;
end;

-- The word at the pins is written in the cycle that takes it, so the intake's
-- push term is covered by the count of events held.
function idle_status(run: boolean): boolean;
begin
  return !run & !s.writing & !s.hit_ready & events_held() = 0;
end;

function slice_empty(): boolean;
begin
  for p: parity_t do
    if !s.released[p] | s.written[p] | s.macro[p].state != MACRO_FREE then
      return false;
    endif;
  endfor;
  return !s.writing
         & s.builder = BUILDER_IDLE
         & shadow_count(s.shadow) = 0
         & shadow_count(s.active) = 0
         & !s.running
         & !s.draining
         & s.queue_count = 0
         & !s.voting
         & !s.reading
         & s.output_count = 0;
end;

procedure push_entry(t: tag_t; votes: boolean; b: bin_t; last: boolean);
begin
  if s.queue_count = QUEUE_DEPTH then
    error "vote queue overflow, votes lost";
  endif;
  alias e: s.queue[s.queue_count] do
    e.tag := t;
    e.votes := votes;
    if votes then
      e.bin := b;
    else
      undefine e.bin;
    endif;
    e.last := last;
  end;
  s.queue_count := s.queue_count + 1;
end;

procedure pop_entry();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < s.queue_count then
      s.queue[i] := s.queue[i + 1];
    endif;
  endfor;
  s.queue_count := s.queue_count - 1;
  undefine s.queue[s.queue_count];
end;

procedure push_output(w: trigger_word_t);
begin
  assert s.output_count < OUTPUT_DEPTH "trigger output overrun";
  s.output[s.output_count] := w;
  s.output_count := s.output_count + 1;
end;

procedure pop_output();
begin
  for i: 0..OUTPUT_DEPTH-2 do
    if i + 1 < s.output_count then
      s.output[i] := s.output[i + 1];
    endif;
  endfor;
  s.output_count := s.output_count - 1;
  undefine s.output[s.output_count];
end;

procedure clear_pass(var x: pass_t);
begin
  for l: lane_t do
    x[l].full := false;
    undefine x[l].hit;
    undefine x[l].last;
    undefine x[l].tag;
  endfor;
end;

-- scoreboard on every word that leaves on trig_*
procedure check_output(w: trigger_word_t);
var nonzero: 0..BINS;
begin
  assert w.tag = s.check_tag "trigger word out of event order";
  if w.is_end then
    nonzero := 0;
    for b: bin_t do
      if s.expected[w.tag][b] > 0 then
        nonzero := nonzero + 1;
      endif;
      s.expected[w.tag][b] := 0;
    endfor;
    assert w.count = s.check_count "end word count differs from the bin words sent";
    assert w.count = nonzero "bin lost from the readout";
    s.check_tag := later(s.check_tag, 1);
    s.check_bin := 0;
    s.check_count := 0;
  else
    assert w.bin >= s.check_bin "bins out of order";
    assert w.value = s.expected[w.tag][w.bin] "bin value differs, a vote was lost or mixed in";
    s.check_bin := w.bin + 1;
    s.check_count := s.check_count + 1;
  endif;
end;

startstate
begin
  undefine s;
  s.run_before := false;
  s.hit_ready := false;
  s.writing := false;
  s.intake_tag := 0;
  for p: parity_t do
    s.released[p] := true;
    s.written[p] := false;
    s.neighbor_end[p] := false;
    s.neighbor_may_end[p] := true;
    s.macro[p].state := MACRO_FREE;
    for b: bin_t do
      s.macro[p].written[b] := false;
    endfor;
  endfor;
  s.builder := BUILDER_IDLE;
  s.build_tag := 0;
  clear_pass(s.shadow);
  clear_pass(s.active);
  s.running := false;
  s.draining := false;
  clear_pass(s.drain);
  s.queue_count := 0;
  s.voting := false;
  s.reading := false;
  s.readout_tag := 0;
  s.output_count := 0;
  for t: tag_t do
    for b: bin_t do
      s.expected[t][b] := 0;
    endfor;
  endfor;
  s.check_tag := 0;
  s.check_bin := 0;
  s.check_count := 0;
  s.event_done := false;
  s.quiet_cycles := 0;
  s.access_request := false;
end;

-- The votes of a finished pass and a memory access are chosen by rules of
-- their own ahead of the clock edge, which keeps the clock rule's choices few.
ruleset votes: vote_code_t do
rule "votes of the finished pass"
  sums_final() & isundefined(s.drain_votes) & votes_possible(votes)
==>
begin
  s.drain_votes := votes;
end;
end;

-- Only an access that can find the slice idle is offered, since a refused one
-- changes nothing.
rule "tree or map access"
  !s.access_request & isundefined(s.access_wait) & idle_status(false)
==>
begin
  s.access_request := true;
end;

-- word: 0 none, 1 hit, 2 event end (marker word)
-- neighbor: 0 nothing, 1 both end marks of parity 0, 2 of parity 1
-- run: the RUN bit in this cycle
-- Choices that change nothing in a state are ruled out.
ruleset word: word_t; trig_ready: boolean; neighbor: 0..2; run: boolean do
rule "clock"
  (!trig_ready | s.output_count > 0)
  & (neighbor = 0 | s.neighbor_may_end[neighbor - 1])
  & word_taken(word)
  & !(sums_final() & isundefined(s.drain_votes))
==>
var old: state_t;
var idle: boolean;
var quiet: boolean;
var p: parity_t;
var m: parity_t;
var dispatch_valid: boolean;
var dispatch_ready: boolean;
var completing: boolean;
var start: boolean;
var found: boolean;
var next_bin: bin_t;
var w: trigger_word_t;
var v: 0..BINS;
begin
  old := s;
  idle := idle_status(run);

  -- status
  if idle then
    assert slice_empty() "IDLE while an event is open or held";
  endif;
  quiet := !run & !old.writing & !old.hit_ready & old.intake_tag = old.check_tag;
  if quiet then
    if old.quiet_cycles = IDLE_DELAY then
      assert idle "IDLE still 0 three cycles after the slice stopped and drained";
    else
      s.quiet_cycles := old.quiet_cycles + 1;
    endif;
  else
    s.quiet_cycles := 0;
  endif;

  -- memory access, refused unless IDLE, and the macro is used ACCESS_DELAY
  -- cycles after the check
  if old.access_request then
    s.access_request := false;
    if idle then
      s.access_wait := ACCESS_DELAY;
    endif;
  elsif !isundefined(old.access_wait) then
    if old.access_wait = 1 then
      assert old.builder != BUILDER_READ "map load meets a builder read";
      assert !old.running "tree load meets a tree read";
      undefine s.access_wait;
    else
      s.access_wait := old.access_wait - 1;
    endif;
  endif;

  dispatch_valid := old.builder = BUILDER_OFFER;
  dispatch_ready := shadow_count(old.shadow) < LANES;

  -- neighbor end marks
  if neighbor > 0 then
    assert !old.neighbor_end[neighbor - 1] "end marks of a parity before its buffer was released";
    s.neighbor_end[neighbor - 1] := true;
    s.neighbor_may_end[neighbor - 1] := false;
  endif;

  -- A word is taken at the pins only while hit_ready is 1. The boundary that
  -- hit_ready sees is one cycle late, because the pins are registered, so with
  -- RUN at 0 it rises only after a cycle at 0.
  s.run_before := run;
  s.hit_ready := run | (!old.hit_ready & old.writing);

  -- intake, an event starts only when the builder has released its buffers
  p := old.intake_tag % 2;
  if word > 0 & !old.writing then
    assert old.run_before "event started after RUN was cleared";
    s.writing := true;
    s.released[p] := false;
    s.map_count[p] := 0;
    s.map_tag[p] := old.intake_tag;
  endif;
  if word = 1 then
    if old.builder != BUILDER_IDLE & old.build_tag % 2 = p then
      error "hit written into a hit-map buffer that the builder holds";
    endif;
    s.map_count[p] := s.map_count[p] + 1;
  elsif word = 2 then
    s.written[p] := true;
    s.writing := false;
    s.intake_tag := later(old.intake_tag, 1);
  endif;

  -- builder
  p := old.build_tag % 2;
  switch old.builder
  case BUILDER_IDLE:
    if old.written[p] & old.neighbor_end[p] then
      assert old.map_tag[p] = old.build_tag "builder reads a buffer of another event";
      s.build_index := 0;
      if old.map_count[p] = 0 then
        s.builder := BUILDER_OFFER;
        s.offer.full := true;
        s.offer.hit := false;
        s.offer.last := true;
        s.offer.tag := old.build_tag;
      else
        s.builder := BUILDER_READ;
      endif;
    endif;
  case BUILDER_READ:
    s.builder := BUILDER_OFFER;
    s.offer.full := true;
    s.offer.hit := true;
    s.offer.last := old.build_index + 1 = old.map_count[p];
    s.offer.tag := old.build_tag;
  case BUILDER_OFFER:
    if dispatch_ready then
      undefine s.offer;
      if old.offer.last then
        s.released[p] := true;
        s.written[p] := false;
        s.neighbor_end[p] := false;
        s.neighbor_may_end[p] := true;
        undefine s.map_count[p];
        undefine s.map_tag[p];
        s.builder := BUILDER_IDLE;
        undefine s.build_index;
        s.build_tag := later(old.build_tag, 1);
      else
        s.builder := BUILDER_READ;
        s.build_index := old.build_index + 1;
      endif;
    endif;
  endswitch;

  -- sequencer and lanes
  -- The sums of a finished pass stay in the lanes until the vote queue is
  -- empty, and a pass starts only while the queue is empty.
  completing := old.running & old.tree = TREES - 1;
  start := (!old.running | completing)
           & shadow_count(old.shadow) > 0
           & (shadow_count(old.shadow) = LANES | !dispatch_valid)
           & old.queue_count = 0;
  if old.running & !completing then
    s.tree := old.tree + 1;
  endif;
  if completing then
    assert !old.draining "a pass ended while the sums of the one before still wait";
    s.draining := true;
    s.drain_cycles := DRAIN;
    s.drain := old.active;
  endif;

  -- the first tree of a new pass restarts the lane sums
  if !isundefined(old.restart_cycles) then
    if old.restart_cycles = 1 then
      if old.draining & !(old.drain_cycles = 0 & old.queue_count = 0) then
        error "lane sums restarted before the vote queue took them";
      endif;
      undefine s.restart_cycles;
    else
      s.restart_cycles := old.restart_cycles - 1;
    endif;
  endif;
  if start then
    s.active := old.shadow;
    clear_pass(s.shadow);
    s.running := true;
    s.tree := 0;
    s.restart_cycles := DRAIN + 1;
  elsif completing then
    clear_pass(s.active);
    s.running := false;
    undefine s.tree;
  endif;
  if dispatch_valid & dispatch_ready then
    found := false;
    for l: lane_t do
      if !found & !s.shadow[l].full then
        s.shadow[l] := old.offer;
        found := true;
      endif;
    endfor;
  endif;

  -- bin memory port, the second cycle of a vote writes the bin
  if old.voting then
    m := old.vote.tag % 2;
    assert s.macro[m].state = MACRO_VOTING & s.macro[m].owner = old.vote.tag
      "vote written into a bin memory that another event holds";
    if old.macro[m].written[old.vote.bin] then
      s.macro[m].value[old.vote.bin] := old.macro[m].value[old.vote.bin] + 1;
    else
      s.macro[m].value[old.vote.bin] := 1;
    endif;
    s.macro[m].written[old.vote.bin] := true;
    if old.vote.last then
      s.macro[m].state := MACRO_CLOSED;
    endif;
    s.voting := false;
    undefine s.vote;
  endif;

  -- vote queue head, in order; a vote of E waits while its memory holds E-2
  if !old.voting & old.queue_count > 0 then
    alias head: old.queue[0] do
      m := head.tag % 2;
      if old.macro[m].state = MACRO_FREE
         | (old.macro[m].state = MACRO_VOTING & old.macro[m].owner = head.tag) then
        pop_entry();
        s.macro[m].owner := head.tag;
        if head.votes then
          s.macro[m].state := MACRO_VOTING;
          s.voting := true;
          s.vote := head;
        else
          s.macro[m].state := MACRO_CLOSED;
        endif;
      else
        assert old.macro[m].state != MACRO_VOTING "votes of two events in one bin memory";
        assert later(old.macro[m].owner, 2) = head.tag "bin memory held by an event other than E-2";
      endif;
    end;
  endif;

  -- sums are final DRAIN cycles after the last tree and enter the empty queue
  if old.draining then
    if old.drain_cycles > 0 then
      s.drain_cycles := old.drain_cycles - 1;
    elsif old.queue_count = 0 then
      for l: lane_t do
        alias item: old.drain[l] do
          if item.full then
            v := 0;
            if item.hit then
              v := vote_choice(old.drain_votes, l);
            endif;
            if v > 0 then
              s.expected[item.tag][v - 1] := s.expected[item.tag][v - 1] + 1;
              push_entry(item.tag, true, v - 1, item.last);
            elsif item.last then
              push_entry(item.tag, false, 0, true);
            endif;
          endif;
        end;
      endfor;
      s.draining := false;
      undefine s.drain_cycles;
      undefine s.drain_votes;
      clear_pass(s.drain);
    endif;
  endif;

  -- trigger output
  s.event_done := false;
  if trig_ready then
    s.event_done := old.output[0].is_end;
    check_output(old.output[0]);
    pop_output();
  endif;

  -- readout in event order, after the last vote of the event
  m := old.readout_tag % 2;
  if !old.reading then
    if old.macro[m].state = MACRO_CLOSED & old.macro[m].owner = old.readout_tag then
      s.macro[m].state := MACRO_READING;
      s.reading := true;
      s.readout_bin := 0;
      s.readout_count := 0;
    endif;
  elsif old.output_count < OUTPUT_DEPTH then
    found := false;
    for b: bin_t do
      if !found & b >= old.readout_bin & old.macro[m].written[b] then
        found := true;
        next_bin := b;
      endif;
    endfor;
    undefine w;
    w.tag := old.readout_tag;
    if found then
      w.is_end := false;
      w.bin := next_bin;
      w.value := old.macro[m].value[next_bin];
      s.readout_bin := next_bin + 1;
      s.readout_count := old.readout_count + 1;
    else
      w.is_end := true;
      w.count := old.readout_count;
      s.reading := false;
      undefine s.readout_bin;
      undefine s.readout_count;
      s.readout_tag := later(old.readout_tag, 1);
      s.macro[m].state := MACRO_FREE;
      undefine s.macro[m].owner;
      for b: bin_t do
        s.macro[m].written[b] := false;
        undefine s.macro[m].value[b];
      endfor;
    endif;
    push_output(w);
  endif;

  if s.check_tag = 2 then
    rebase();
  endif;
end;
end;

liveness "the slice can stop and drain with RUN toggling"
  !s.run_before & !s.writing & !s.hit_ready & events_held() = 0;
