const
  NSEQ  : 4;                        -- sequence numbers 0 to NSEQ-1 in session 0
  NSES  : 2;                        -- sessions 0 and 1
  NLAST : 2;                        -- numbers sent in the last session
  QLEN  : 2;                        -- complete messages a parser holds
  FLAPS : 1;                        -- line-down events per line
  BOGUS : NSEQ;                     -- jumped number that passed the header CRC

type
  line_t  : 0..1;
  ses_t   : 0..NSES-1;
  seq_t   : 0..NSEQ+1;
  state_t : enum { DOWN, REJOINING, LIVE };
  class_t : enum { EXPECTED, BEHIND, AHEAD };
  kind_t  : enum { NORMAL, HOLD_END, RESYNC };

  msg_t : record
    s : ses_t;
    q : seq_t;
  end;

  queue_t : record
    n : 0..QLEN;
    m : array [0..QLEN-1] of msg_t;
  end;

var
  -- FEEDS
  src    : array [line_t] of msg_t; -- next message the line sends
  up     : array [line_t] of boolean;
  flaps  : array [line_t] of 0..FLAPS;
  bogus  : 0..1;
  queue  : array [line_t] of queue_t;

  -- ARBITER
  ls     : array [line_t] of state_t;
  expv   : boolean;
  E      : ses_t;
  Q      : seq_t;

  -- HISTORY
  fwd    : array [ses_t] of array [0..NSEQ-1] of boolean;
  lastv  : boolean;
  last   : msg_t;
  rest   : boolean;

-- FEED HELPERS

function done(m : msg_t) : boolean;
begin
  return m.s = NSES-1 & m.q = NLAST;
end;

procedure advance(l : line_t);
begin
  if src[l].q < NSEQ-1 | src[l].s = NSES-1 then
    src[l].q := src[l].q + 1;
  else
    src[l].s := src[l].s + 1;
    src[l].q := 0;
  end;
end;

procedure push(l : line_t; s : ses_t; q : seq_t);
begin
  queue[l].m[queue[l].n].s := s;
  queue[l].m[queue[l].n].q := q;
  queue[l].n := queue[l].n + 1;
end;

-- a line is down once the monitor reports it lost and nothing of it is left to decide
procedure settle_line(l : line_t);
begin
  if !up[l] & queue[l].n = 0 & ls[l] != DOWN then
    ls[l] := DOWN;
    if ls[1-l] = REJOINING then ls[1-l] := LIVE; end;
  end;
end;

procedure pop(l : line_t);
begin
  for i : 0..QLEN-2 do
    queue[l].m[i] := queue[l].m[i+1];
  end;
  undefine queue[l].m[QLEN-1];
  queue[l].n := queue[l].n - 1;
  settle_line(l);
end;

function below(a : msg_t; b : msg_t) : boolean;
begin
  return a.s < b.s | (a.s = b.s & a.q < b.q);
end;

-- ARBITER HELPERS

function classify(m : msg_t) : class_t;
begin
  if !expv then return EXPECTED; end;
  if m.s < E | (m.s = E & m.q < Q) then return BEHIND; end;
  if m.s = E & m.q = Q then return EXPECTED; end;
  if m.s > E | m.q > Q then return AHEAD; end;
  error "message outside every row of the decision table";
  return AHEAD;
end;

function head_is(l : line_t; c : class_t) : boolean;
begin
  return queue[l].n > 0 & classify(queue[l].m[0]) = c;
end;

function ahead(l : line_t) : boolean;
begin
  return head_is(l, AHEAD);
end;

-- takes and drops go first, a hold ends only once every head is ahead or empty
function settled() : boolean;
begin
  return forall k : line_t do queue[k].n = 0 | ahead(k) end;
end;

-- numbers not yet forwarded lie at or above m
function beyond(m : msg_t) : boolean;
begin
  return forall s : ses_t do forall n : 0..NSEQ-1 do
    fwd[s][n] -> (s < m.s | (s = m.s & n < m.q)) end end;
end;

procedure forward(l : line_t; kind : kind_t);
var m : msg_t;
begin
  m := queue[l].m[0];

  -- history checks
  if m.q < NSEQ then
    assert !fwd[m.s][m.q] "sequence number forwarded twice";
    fwd[m.s][m.q] := true;
  end;
  if kind != RESYNC & lastv then
    assert below(last, m) "sequence number forwarded out of order";
  end;
  lastv := true;
  last := m;

  expv := true;
  E := m.s;
  Q := m.q + 1;
  if ls[l] = REJOINING then ls[l] := LIVE; end;
  pop(l);
end;

-- A hold ends by taking the lower of the ahead heads, a gap within the session and a
-- session change across sessions.
procedure end_hold(h : line_t; timed : boolean);
var l : line_t; t : msg_t; x : msg_t; ordered : boolean;
begin
  l := h;
  if ahead(1-h) & ls[1-h] != DOWN & below(queue[1-h].m[0], queue[h].m[0]) then l := 1-h; end;
  t := queue[l].m[0];

  -- No complete message may lie between the expected number and the one taken.
  -- Messages queued behind a jumped number are out of line order and are left to
  -- resynchronization.
  if t.q != BOGUS then
    for k : line_t do
      ordered := true;
      for i : 0..QLEN-1 do
        if i < queue[k].n & ordered then
          x := queue[k].m[i];
          if x.q = BOGUS then
            ordered := false;
          else
            assert !((x.s > E | (x.s = E & x.q >= Q)) & below(x, t))
              "hold ends past a message that a parser holds complete";
          end;
        end;
      end;

      -- only the timer may leave a lagging live line behind
      if !timed & ls[k] = LIVE & ordered then
        assert !below(src[k], t) "hold ends past numbers that a live line is still to send";
      end;
    end;
  end;

  forward(l, HOLD_END);
end;

-- FEED EVENTS

ruleset l : line_t do

  rule "deliver"
    up[l] & !done(src[l]) & queue[l].n < QLEN
  ==>
  begin
    push(l, src[l].s, src[l].q);
    advance(l);
  end;

  -- a lost packet, or the rest of a packet after a message CRC failure
  rule "lose"
    !done(src[l])
  ==>
  begin
    advance(l);
  end;

  rule "deliver jumped number"
    up[l] & bogus > 0 & !done(src[l]) & queue[l].n < QLEN
  ==>
  begin
    push(l, src[l].s, BOGUS);
    bogus := 0;
  end;

  rule "line down"
    up[l] & flaps[l] > 0
  ==>
  begin
    up[l] := false;
    flaps[l] := flaps[l] - 1;
    settle_line(l);
  end;

  rule "line up"
    !up[l]
  ==>
  begin
    up[l] := true;
    if ls[l] = DOWN then
      if ls[1-l] = LIVE then ls[l] := REJOINING; else ls[l] := LIVE; end;
    end;
  end;

end;

-- ARBITER DECISIONS

ruleset l : line_t do

  rule "take"
    head_is(l, EXPECTED)
  ==>
  begin
    forward(l, NORMAL);
  end;

  rule "drop behind"
    head_is(l, BEHIND)
  ==>
  begin
    if ls[l] = REJOINING then ls[l] := LIVE; end;
    pop(l);
  end;

  rule "hold ends, other line down"
    ls[l] = LIVE & ahead(l) & settled() & ls[1-l] = DOWN
  ==>
  begin
    end_hold(l, false);
  end;

  rule "hold ends, both heads ahead"
    ls[l] = LIVE & ls[1-l] != DOWN & ahead(l) & ahead(1-l)
  ==>
  begin
    end_hold(l, false);
  end;

  -- The timer may expire only while the other line has nothing to decide, which is
  -- how a lag longer than GAP_TIMEOUT looks to the arbiter.
  rule "hold ends, gap timeout"
    ls[l] = LIVE & ahead(l) & ls[1-l] != DOWN & queue[1-l].n = 0
  ==>
  begin
    end_hold(l, true);
  end;

  rule "rejoining hold flushed at the gap timeout"
    ls[l] = REJOINING & ahead(l) & ls[1-l] = LIVE & queue[1-l].n = 0
  ==>
  begin
    pop(l);
  end;

  -- RESYNC_TIMEOUT is far longer than any lag between the lines, so it can only
  -- expire once the lines have passed every number already forwarded.
  rule "resynchronize"
    ls[l] = LIVE & head_is(l, BEHIND) & !head_is(1-l, EXPECTED) & beyond(queue[l].m[0])
  ==>
  begin
    forward(l, RESYNC);
  end;

end;

-- finished with nothing left to decide
rule "idle"
  forall l : line_t do queue[l].n = 0 & done(src[l]) end
==>
begin
  rest := !rest;
end;

-- PROPERTIES

invariant "a line with messages to decide is not down"
  forall l : line_t do queue[l].n > 0 -> ls[l] != DOWN end;

invariant "a rejoining line has a live partner"
  forall l : line_t do ls[l] = REJOINING -> ls[1-l] = LIVE end;

liveness "a held message on a live line leaves"
  forall l : line_t do !(ls[l] = LIVE & ahead(l)) end;

-- RESET

startstate
begin
  for l : line_t do
    src[l].s := 0;
    src[l].q := 0;
    up[l] := false;
    flaps[l] := FLAPS;
    queue[l].n := 0;
    undefine queue[l].m;
    ls[l] := DOWN;
  end;
  bogus := 1;
  expv := false;
  undefine E;
  undefine Q;
  for s : ses_t do
    for q : 0..NSEQ-1 do
      fwd[s][q] := false;
    end;
  end;
  lastv := false;
  undefine last;
  rest := false;
end;
