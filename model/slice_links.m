-- Link protocol between three slices in a ring. In a ring of three every slice
-- is the west or east neighbor of both others, so the slices are a scalarset and
-- all state is indexed by the neighbor's id. A word may take any number of steps
-- to arrive, and the words on one link stay in order.
--
-- A slice can ignore a neighbor (WEST_OFF or EAST_OFF). It then drops every
-- word from that side, sends it none, and holds that side's credits and end
-- marks for both parities. A pair with both facing sides off must keep
-- scoring. Where one slice turns its side off alone, while it is idle, the
-- live neighbor must stop without an error until the core reset.

const
  TAGS: 4;
  LINK_DEPTH: 6;

type
  slice_t: scalarset(3);
  parity_t: 0..1;
  tag_t: 0..TAGS-1;

  kind_t: enum { END_MARK, RELEASE };
  mode_t: enum { ALL_LIVE, PAIR_OFF, ONE_OFF };

  -- the tag is not sent on the link, it only checks the data
  word_t: record
    kind: kind_t;
    parity: parity_t;
    tag: tag_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    word: array[0..LINK_DEPTH-1] of word_t;
  end;

  halo_t: record
    valid: boolean;
    tag: tag_t;
  end;

  slice_state_t: record
    writing: boolean;
    intake_tag: tag_t;
    credit: array[slice_t] of array[parity_t] of boolean;
    released: array[parity_t] of boolean;
    written: array[parity_t] of boolean;
    end_seen: array[slice_t] of array[parity_t] of boolean;
    halo: array[slice_t] of array[parity_t] of halo_t;
    building: boolean;
    build_tag: tag_t;
  end;

var
  slice: array[slice_t] of slice_state_t;
  link: array[slice_t] of array[slice_t] of link_t;

  mode: mode_t;

  -- off[s][n]: slice s ignores neighbor n
  off: array[slice_t] of array[slice_t] of boolean;

  -- one side off: the slice that turns it off and its live neighbor
  off_slice: slice_t;
  live_side: slice_t;

-- the event of parity p that the builder of r reads next
function expected_tag(r: slice_t; p: parity_t): tag_t;
begin
  if slice[r].build_tag % 2 = p then
    return slice[r].build_tag;
  else
    return (slice[r].build_tag + 1) % TAGS;
  endif;
end;

procedure send(s: slice_t; r: slice_t; k: kind_t; p: parity_t; t: tag_t);
begin
  if off[s][r] then
    return;
  endif;
  assert link[s][r].count < LINK_DEPTH "more link words in flight than the model holds";
  alias w: link[s][r].word[link[s][r].count] do
    w.kind := k;
    w.parity := p;
    if k = RELEASE then
      undefine w.tag;
    else
      w.tag := t;
    endif;
  end;
  link[s][r].count := link[s][r].count + 1;
end;

procedure send_both(s: slice_t; k: kind_t; p: parity_t; t: tag_t);
begin
  for r: slice_t do
    if r != s then
      send(s, r, k, p, t);
    endif;
  endfor;
end;

procedure pop(s: slice_t; r: slice_t);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < link[s][r].count then
      link[s][r].word[i] := link[s][r].word[i + 1];
    endif;
  endfor;
  link[s][r].count := link[s][r].count - 1;
  undefine link[s][r].word[link[s][r].count];
end;

-- An edge hit is written into the neighbor's halo buffer in the step that starts
-- its event, the earliest step at which it can arrive. The neighbor can not take
-- or release that buffer before the end mark that follows the hit on the same
-- link, so a later arrival would find the buffer in the same state.
procedure write_halo(s: slice_t; r: slice_t; p: parity_t; t: tag_t);
begin
  if slice[r].building & slice[r].build_tag % 2 = p then
    error "edge hit written into a halo buffer that the builder holds";
  endif;
  if slice[r].end_seen[s][p] then
    error "edge hit after the end mark of its event";
  endif;
  if slice[r].halo[s][p].valid then
    error "edge hit into a halo buffer that still holds an event";
  endif;
  assert t = expected_tag(r, p) "edge hit of another event";
  slice[r].halo[s][p].valid := true;
  slice[r].halo[s][p].tag := t;
end;

-- An edge hit reaches the neighbor only while neither side ignores the other.
-- A slice turns a side off only while idle, and the hits of that side already
-- in its halo stay there for their events.
procedure send_hit(s: slice_t; r: slice_t; p: parity_t; t: tag_t);
begin
  if !off[s][r] & !off[r][s] then
    write_halo(s, r, p, t);
  endif;
end;

function idle(s: slice_t): boolean;
begin
  return !slice[s].writing & !slice[s].building & slice[s].intake_tag = slice[s].build_tag;
end;

function holds_credits(s: slice_t; p: parity_t): boolean;
begin
  for n: slice_t do
    if n != s & !slice[s].credit[n][p] then
      return false;
    endif;
  endfor;
  return true;
end;

function ends_seen(s: slice_t; p: parity_t): boolean;
begin
  for n: slice_t do
    if n != s & !slice[s].end_seen[n][p] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure start();
begin
  undefine slice;
  undefine link;
  for s: slice_t do
    alias sl: slice[s] do
      sl.writing := false;
      sl.intake_tag := 0;
      sl.building := false;
      sl.build_tag := 0;
      for p: parity_t do
        sl.released[p] := true;
        sl.written[p] := false;
      endfor;
      for n: slice_t do
        if n != s then
          for p: parity_t do
            sl.credit[n][p] := true;
            sl.end_seen[n][p] := false;
            sl.halo[n][p].valid := false;
          endfor;
          link[s][n].count := 0;
        endif;
      endfor;
    end;
  endfor;
  mode := ALL_LIVE;
  for s: slice_t do
    for n: slice_t do
      off[s][n] := false;
    endfor;
  endfor;
  undefine off_slice;
  undefine live_side;
end;

-- a = b leaves every slice live
ruleset a: slice_t; b: slice_t do

  startstate "a pair with both facing sides off"
  begin
    start();
    if a != b then
      mode := PAIR_OFF;
      off[a][b] := true;
      off[b][a] := true;
      for p: parity_t do
        slice[a].end_seen[b][p] := true;
        slice[b].end_seen[a][p] := true;
      endfor;
    endif;
  end;

  startstate "one side to be turned off"
  begin
    start();
    if a != b then
      mode := ONE_OFF;
      off_slice := a;
      live_side := b;
    endif;
  end;

end;

ruleset s: slice_t do

  -- intake
  rule "start event"
    !slice[s].writing
    & slice[s].released[slice[s].intake_tag % 2]
    & holds_credits(s, slice[s].intake_tag % 2)
  ==>
  var p: parity_t;
  begin
    p := slice[s].intake_tag % 2;
    slice[s].writing := true;
    slice[s].released[p] := false;
    for n: slice_t do
      if n != s then
        slice[s].credit[n][p] := off[s][n];
        send_hit(s, n, p, slice[s].intake_tag);
      endif;
    endfor;
  end;

  rule "process event end"
    slice[s].writing
  ==>
  var p: parity_t;
  begin
    p := slice[s].intake_tag % 2;
    send_both(s, END_MARK, p, slice[s].intake_tag);
    slice[s].written[p] := true;
    slice[s].writing := false;
    slice[s].intake_tag := (slice[s].intake_tag + 1) % TAGS;
  end;

  -- builder
  rule "take ready event"
    !slice[s].building
    & slice[s].written[slice[s].build_tag % 2]
    & ends_seen(s, slice[s].build_tag % 2)
  ==>
  var p: parity_t;
  begin
    p := slice[s].build_tag % 2;
    for n: slice_t do
      if n != s then
        assert slice[s].halo[n][p].valid | off[s][n] "edge hit lost";
        if slice[s].halo[n][p].valid then
          assert slice[s].halo[n][p].tag = slice[s].build_tag "halo holds another event";
        endif;
      endif;
    endfor;
    slice[s].building := true;
  end;

  -- The halo valid bits and the end marks of the parity are cleared in the
  -- step that sends the release, because the neighbor may answer at once.
  rule "release event"
    slice[s].building
  ==>
  var p: parity_t;
  begin
    p := slice[s].build_tag % 2;
    for n: slice_t do
      if n != s then
        slice[s].halo[n][p].valid := false;
        undefine slice[s].halo[n][p].tag;
        slice[s].end_seen[n][p] := off[s][n];
      endif;
    endfor;
    slice[s].written[p] := false;
    slice[s].released[p] := true;
    slice[s].building := false;
    slice[s].build_tag := (slice[s].build_tag + 1) % TAGS;
    send_both(s, RELEASE, p, 0);
  end;

  -- link delivery from slice s to slice r
  ruleset r: slice_t do
    rule "deliver link word"
      r != s & link[s][r].count > 0
    ==>
    var w: word_t;
    begin
      w := link[s][r].word[0];
      pop(s, r);
      if off[r][s] then
        return;
      endif;
      switch w.kind
      case END_MARK:
        if slice[r].end_seen[s][w.parity] then
          error "second end mark for one parity";
        endif;
        assert w.tag = expected_tag(r, w.parity) "end mark of another event";
        slice[r].end_seen[s][w.parity] := true;
      case RELEASE:
        if slice[r].credit[s][w.parity] then
          error "release for a credit that is already held";
        endif;
        slice[r].credit[s][w.parity] := true;
      endswitch;
    end;
  end;

end;

-- The credits and end marks of the side read as held from the step that sets
-- the bit, and the words from it that are still on the link are dropped. The
-- bit is written a register access after the slice went idle, long after its
-- own last word has arrived. It is set only at event number 1, because a shift
-- of every event number by one, with the parities swapped, maps the reachable
-- states onto themselves, so the other numbers add copies of the same cases.
rule "turn one side off"
  mode = ONE_OFF & !off[off_slice][live_side] & idle(off_slice)
  & slice[off_slice].intake_tag = 1 & link[off_slice][live_side].count = 0
==>
begin
  off[off_slice][live_side] := true;
  for p: parity_t do
    slice[off_slice].credit[live_side][p] := true;
    slice[off_slice].end_seen[live_side][p] := true;
  endfor;
end;

-- With one side off the ring stops, and only the shared core reset, which
-- clears the bit, starts it again.
rule "core reset of the ring"
  mode = ONE_OFF & off[off_slice][live_side]
==>
var a: slice_t;
var b: slice_t;
begin
  a := off_slice;
  b := live_side;
  start();
  mode := ONE_OFF;
  off_slice := a;
  live_side := b;
end;

ruleset s: slice_t do
  liveness "every slice keeps scoring" slice[s].building;
end;

invariant "intake at most two events ahead of its own builder"
  forall s: slice_t do
    (slice[s].intake_tag + TAGS - slice[s].build_tag) % TAGS <= 2
  endforall;
