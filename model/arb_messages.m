const
  NPOS  : 7;                        -- feed positions of a restart run, one more than the others

  -- Session 0 fills a 2-bit number space, so its top value is sent, and an expected number of
  -- TOP+1 stands for 2^64 in the RTL. A restart run sends 1 to 3 and then 0 to 3 again.
  TOP   : 3;
  QLEN  : 2;                        -- complete messages a parser holds, its whole buffer
  FLAPS : 1;                        -- line-down events per line
  RPOS  : 3;                        -- first position after a restart

type
  line_t  : scalarset(2);
  pos_t   : 0..NPOS-1;
  src_t   : 0..NPOS;                -- finish() once the line has sent everything
  ses_t   : 0..1;
  seq_t   : 0..TOP+1;
  state_t : enum { DOWN, REJOINING, LIVE };
  class_t : enum { EXPECTED, BEHIND, AHEAD };
  kind_t  : enum { NORMAL, HOLD_END, RESYNC };

  -- A line made live by the rejoin timer, until it decides a head. The release is early when
  -- the live line could still hand over a message from before the held head.
  release_t : enum { NOT_RELEASED, RELEASED, RELEASED_EARLY };

  -- A run sends one feed. A jump adds one message that carries TOP in place of its number
  -- and passed the header CRC. A restart sends positions RPOS on with lower numbers of the
  -- same session on both lines.
  mode_t  : enum { PLAIN, JUMP, RESTART };

  -- All a line needs to know of the message it delivered last, to tell whether the next one
  -- went back: nothing yet, a message before the restart, the jumped message, or anything
  -- else.
  before_t : enum { NOTHING, OLD, JUMPED, OTHER };

  -- The line of a jumped message that ended a hold was lost before either line sent TOP of
  -- that session, and then the session was resynchronized.
  left_t : enum { NOT_LEFT, LEFT, FOLLOWED };

  num_t : record
    s : ses_t;
    q : seq_t;
  end;

  msg_t : record
    p : pos_t;
    j : boolean;                    -- jumped
    b : boolean;                    -- below the message before it on its line, not yet cleared
    w : boolean;                    -- delivered by a live line at or above the expected number
  end;

  queue_t : record
    n : 0..QLEN;
    m : array [0..QLEN-1] of msg_t;
  end;

var
  -- FEEDS
  mode   : mode_t;
  src    : array [line_t] of src_t; -- next position the line sends
  up     : array [line_t] of boolean;
  flaps  : array [line_t] of 0..FLAPS;
  bogus  : 0..1;
  jses   : ses_t;                   -- session of the jumped message
  queue  : array [line_t] of queue_t;
  before : array [line_t] of before_t; -- what the line delivered last

  -- ARBITER
  ls     : array [line_t] of state_t;
  expv   : boolean;
  E      : ses_t;
  Q      : seq_t;
  rexp   : boolean;                 -- resync count expired
  wb     : array [line_t] of boolean; -- went_back

  -- HISTORY
  fwd    : array [pos_t] of boolean;
  back   : array [line_t] of boolean; -- the line went back since the last update
  alone  : array [line_t] of boolean; -- the other line was down or rejoining since the last update
  early  : boolean;                 -- the count expired before a line passed a forwarded position
  lone_early : boolean;             -- the same, for a line whose partner was down or rejoining
  left_old : array [line_t] of boolean; -- down after a number before the restart, nothing since
  rejoined : array [line_t] of boolean; -- came back from that with a restarted number
  synced : boolean;                 -- a restarted position was forwarded
  jline  : line_t;                  -- line of a jumped hold end, while it is the last forward
  jump_left : left_t;
  at_top : boolean;                 -- the last forward was TOP
  fwdv   : boolean;
  last   : num_t;
  rest   : boolean;
  released : array [line_t] of release_t;
  flushed : boolean;                -- the rejoining line flushed a head since it came up

-- FEED HELPERS

function other(l : line_t) : line_t;
begin
  for k : line_t do
    if k != l then return k; end;
  end;
  error "a line has no partner";
  return l;
end;

function num(m : msg_t) : num_t;
var n : num_t;
begin
  if mode = RESTART & m.p >= RPOS then
    n.s := 0;
    n.q := m.p - RPOS;
  elsif mode = RESTART then
    n.s := 0;
    n.q := m.p + 1;
  elsif m.p > TOP then
    n.s := 1;
    n.q := m.p - TOP - 1;
  else
    n.s := 0;
    n.q := m.p;
  end;
  if m.j then n.q := TOP; end;
  return n;
end;

function session_at(p : pos_t) : ses_t;
var m : msg_t; n : num_t;
begin
  m.p := p;
  m.j := false;
  n := num(m);
  return n.s;
end;

function below(a : num_t; b : num_t) : boolean;
begin
  return a.s < b.s | (a.s = b.s & a.q < b.q);
end;

function finish() : src_t;
begin
  if mode = RESTART then return NPOS; else return NPOS-1; end;
end;

function restarted(p : src_t) : boolean;
begin
  return mode = RESTART & p >= RPOS;
end;

-- the feed has jumped or restarted on some line
function disordered() : boolean;
begin
  return (mode = JUMP & bogus = 0) | exists l : line_t do restarted(src[l]) end;
end;

-- A message of the other generation, or behind a jumped message, is out of line order.
function ordered(m : msg_t; t : msg_t) : boolean;
begin
  return !m.j & restarted(m.p) = restarted(t.p);
end;

-- ARBITER HELPERS

function classify(m : msg_t) : class_t;
var n : num_t;
begin
  n := num(m);
  if !expv then return EXPECTED; end;
  if n.s < E | (n.s = E & n.q < Q) then return BEHIND; end;
  if n.s = E & n.q = Q then return EXPECTED; end;
  if n.s > E | n.q > Q then return AHEAD; end;
  error "message outside every row of the decision table";
  return AHEAD;
end;

function head_is(l : line_t; c : class_t) : boolean;
begin
  return queue[l].n > 0 & classify(queue[l].m[0]) = c;
end;

function same_session(l : line_t) : boolean;
var n : num_t;
begin
  if queue[l].n = 0 then return false; end;
  n := num(queue[l].m[0]);
  return n.s = E;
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

-- a live hold restarts the resync count and clears went_back for as long as it lasts
function live_hold() : boolean;
begin
  return exists k : line_t do ls[k] = LIVE & ahead(k) end;
end;

function expired() : boolean;
begin
  return rexp & !live_hold();
end;

-- the lowest position a line has still to hand over
function next_pos(l : line_t) : src_t;
var p : src_t;
begin
  p := src[l];
  for i : 0..QLEN-1 do
    if i < queue[l].n then
      if !queue[l].m[i].j & queue[l].m[i].p < p then p := queue[l].m[i].p; end;
    end;
  end;
  return p;
end;

-- every forwarded position lies before what the line has still to hand over
function passed(l : line_t) : boolean;
begin
  return forall p : pos_t do fwd[p] -> p < next_pos(l) end;
end;

-- A feed goes on after a restart, and after a jump that only a lost line carried, with more
-- numbers behind the expected one. The model sends the last restarted position, or TOP after
-- such a jump, again and again into an empty queue until the feed is followed, so a line that
-- is never allowed to resynchronize shows as a stall and not as the end of a short run.
function repeats(l : line_t) : boolean;
begin
  return (mode = RESTART & src[l] = NPOS-1 & !synced)
       | (mode = JUMP & jump_left = LEFT & src[l] = TOP);
end;

-- A line whose partner is down or rejoining has went_back set whatever its own state, so a
-- line that was down beside a lost partner keeps the mark into its rejoin.
procedure mark_alone();
begin
  for k : line_t do
    if ls[other(k)] != LIVE then
      wb[k] := true;
      alone[k] := true;
    end;
  end;
end;

-- count expired behind a lone line
procedure note_lone();
begin
  if mode = PLAIN & rexp & exists l : line_t do alone[l] & !passed(l) end then
    lone_early := true;
  end;
end;

-- A rejoining line becomes live on a take or drop of its own, on the loss of the live line
-- and on the rejoin timer.
procedure go_live(l : line_t);
begin
  ls[l] := LIVE;
  flushed := false;
end;

-- QUEUES

-- A line is down once the monitor reports it lost and nothing of it is left to decide. It
-- forgets what it delivered last, so its first message after a rejoin never went back.
procedure settle_line(l : line_t);
begin
  if !up[l] & queue[l].n = 0 & ls[l] != DOWN then
    ls[l] := DOWN;
    cover ls[other(l)] = REJOINING & ahead(other(l)) "line lost while the rejoining line leads";
    if ls[other(l)] = REJOINING then go_live(other(l)); end;
    left_old[l] := mode = RESTART & before[l] = OLD;
    before[l] := NOTHING;
    if !isundefined(jline) then
      if jline = l then
        if up[other(l)] & src[other(l)] <= TOP & src[l] <= TOP then jump_left := LEFT; end;
        undefine jline;
      end;
    end;
    mark_alone();
    note_lone();
  end;
end;

procedure push(l : line_t; p : pos_t; j : boolean);
var m : msg_t; n : num_t;
begin
  m.p := p;
  m.j := j;
  n := num(m);
  m.b := (before[l] = JUMPED & n.s = jses & n.q < TOP) | (before[l] = OLD & restarted(p));
  m.w := !disordered() & !j & ls[l] = LIVE & expv & !(n.s < E | (n.s = E & n.q < Q));
  if left_old[l] & restarted(p) then
    rejoined[l] := true;
    cover true "line rejoined after the restart";
  end;
  left_old[l] := false;
  queue[l].m[queue[l].n] := m;
  queue[l].n := queue[l].n + 1;
  if j then
    before[l] := JUMPED;
  elsif mode = RESTART & !restarted(p) then
    before[l] := OLD;
  else
    before[l] := OTHER;
  end;
  if m.b then back[l] := true; end;
end;

-- A decided head that went back sets went_back for the heads after it. A message that a
-- live line delivered at or above the expected number is forwarded before the expected
-- number passes it, unless the feed jumped or restarted.
procedure pop(l : line_t);
begin
  assert !queue[l].m[0].w | fwd[queue[l].m[0].p] | disordered()
    "a message delivered by a live line is lost";
  if queue[l].m[0].b then wb[l] := true; end;
  released[l] := NOT_RELEASED;
  for i : 0..QLEN-2 do
    queue[l].m[i] := queue[l].m[i+1];
  end;
  undefine queue[l].m[QLEN-1];
  queue[l].n := queue[l].n - 1;
  settle_line(l);
end;

-- A take, hold end or resync restarts the count and clears went_back. A head that went back
-- and is still undecided is cleared with it, and the messages queued behind it set the flag
-- when they are decided.
procedure clear_resync();
begin
  rexp := false;
  for k : line_t do
    wb[k] := false;
    alone[k] := false;
    if queue[k].n > 0 then queue[k].m[0].b := false; end;
    back[k] := exists i : 0..QLEN-1 do i < queue[k].n & queue[k].m[i].b end;
  end;
  mark_alone();
end;

procedure forward(l : line_t; kind : kind_t);
var m : msg_t; n : num_t;
begin
  m := queue[l].m[0];
  n := num(m);

  -- history checks
  if kind = RESYNC then
    assert back[l] | alone[l] "resynchronization on a line whose numbers did not go back";
    assert !(rejoined[l] & fwd[m.p] & !alone[l])
      "a line that rejoined behind after the restart sends a number twice";
    cover jump_left = LEFT "resynchronization of the line left after a jump";
    if jump_left = LEFT then jump_left := FOLLOWED; end;
  end;
  cover kind = RESYNC & mode = JUMP & back[l] "resynchronization after a jump";
  cover kind = RESYNC & mode = RESTART & back[l] "resynchronization after a restart";
  cover kind = RESYNC & mode = RESTART & !back[l] "resynchronization of a line alone after a restart";
  cover kind = NORMAL & ls[l] = REJOINING "rejoining head taken as expected";
  cover !m.j & n.q = TOP "top number forwarded";
  if !m.j then
    assert !fwd[m.p] | (mode != PLAIN & early) | lone_early "message forwarded twice";
    cover fwd[m.p] & mode = PLAIN "lagging copy of a line left alone sent twice";
    fwd[m.p] := true;
    if restarted(m.p) then synced := true; end;
  end;
  if kind != RESYNC & fwdv then
    assert below(last, n) "sequence number forwarded out of order";
  end;
  fwdv := true;
  last := n;
  at_top := n.q = TOP;

  expv := true;
  E := n.s;
  Q := n.q + 1;
  if m.j & kind = HOLD_END then
    jline := l;
  else
    undefine jline;
  end;
  if ls[l] = REJOINING then go_live(l); end;
  clear_resync();
  pop(l);
end;

-- A hold ends by taking the lower of the ahead heads, a gap within the session and a
-- session change across sessions.
procedure end_hold(h : line_t; timed : boolean);
var l : line_t; t : msg_t; x : msg_t; nx : num_t; inorder : boolean; lag_allowed : boolean;
begin
  l := h;
  if ahead(other(h)) & ls[other(h)] != DOWN & below(num(queue[other(h)].m[0]), num(queue[h].m[0])) then l := other(h); end;
  t := queue[l].m[0];
  cover ls[l] = REJOINING "live hold ended on a lower rejoining head";
  cover released[l] != NOT_RELEASED "hold ended on a head released by the rejoin timer";

  -- The gap timer may leave a lagging live line behind, but not on a head that the rejoin
  -- timer released within the lag.
  lag_allowed := (timed & ls[l] = LIVE & released[l] = NOT_RELEASED) | released[l] = RELEASED_EARLY;

  -- No complete message may lie between the expected number and the one taken. Messages
  -- out of line order are left to resynchronization.
  if !t.j then
    for k : line_t do
      inorder := true;
      for i : 0..QLEN-1 do
        if i < queue[k].n & inorder then
          x := queue[k].m[i];
          if !ordered(x, t) then
            inorder := false;
          else
            nx := num(x);
            assert !((nx.s > E | (nx.s = E & nx.q >= Q)) & below(nx, num(t)))
              "hold ends past a message that a parser holds complete";
          end;
        end;
      end;

      if !lag_allowed & ls[k] = LIVE & inorder & src[k] < finish() then
        x.p := src[k];
        x.j := false;
        if ordered(x, t) then
          assert !below(num(x), num(t)) "hold ends past numbers that a live line is still to send";
        end;
      end;
    end;
  end;

  forward(l, HOLD_END);
end;

-- FEED EVENTS

ruleset l : line_t do

  rule "deliver"
    up[l] & src[l] < finish() & queue[l].n < QLEN & !(repeats(l) & queue[l].n > 0)
    & !(jump_left = LEFT & src[l] > TOP)
  ==>
  begin
    push(l, src[l], false);
    if !repeats(l) then src[l] := src[l] + 1; end;
  end;

  -- A lost packet, or the rest of a packet after a message CRC failure. The last position,
  -- the restarted positions and a repeating TOP are never lost.
  rule "lose"
    src[l] < finish()-1 & !restarted(src[l]) & !repeats(l)
  ==>
  begin
    src[l] := src[l] + 1;
  end;

  rule "deliver jumped message"
    mode = JUMP & up[l] & bogus > 0 & src[l] <= TOP & queue[l].n < QLEN
  ==>
  begin
    jses := session_at(src[l]);
    push(l, src[l], true);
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
      if ls[other(l)] = LIVE then ls[l] := REJOINING; else ls[l] := LIVE; end;
      mark_alone();
      note_lone();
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
    head_is(l, BEHIND) & !(ls[l] = LIVE & expired() & wb[l])
  ==>
  begin
    if ls[l] = REJOINING then go_live(l); end;
    pop(l);
  end;

  rule "hold ends, other line down"
    ls[l] = LIVE & ahead(l) & settled() & ls[other(l)] = DOWN
  ==>
  begin
    end_hold(l, false);
  end;

  rule "hold ends, both heads ahead"
    ls[l] = LIVE & ls[other(l)] != DOWN & ahead(l) & ahead(other(l))
  ==>
  begin
    end_hold(l, false);
  end;

  -- The timer may expire only while the other line has nothing to decide, which is how a
  -- lag longer than GAP_TIMEOUT looks to the arbiter.
  rule "hold ends, gap timeout"
    ls[l] = LIVE & ahead(l) & ls[other(l)] != DOWN & queue[other(l)].n = 0
  ==>
  begin
    end_hold(l, true);
  end;

  -- A rejoining line flushes its held head only when its buffer is full, and only once the
  -- live line has nothing to decide, since a live head ahead ends its hold first.
  rule "rejoining hold flushed for room"
    ls[l] = REJOINING & ahead(l) & queue[l].n = QLEN & queue[other(l)].n = 0
  ==>
  begin
    assert queue[l].n = QLEN "a rejoining line flushes without space_low";
    cover true "rejoining head flushed";
    flushed := true;
    pop(l);
  end;

  rule "resynchronize"
    ls[l] = LIVE & head_is(l, BEHIND) & expired() & wb[l] & !head_is(other(l), EXPECTED)
  ==>
  begin
    forward(l, RESYNC);
  end;

  -- A decision of the live line only restarts the timer, and RESYNC_TIMEOUT has any length,
  -- so the timer may expire in any step while the rejoining line holds its head. It expires
  -- early when the live line can still hand over a message from before the held head, which
  -- is a lag longer than RESYNC_TIMEOUT.
  rule "rejoin timer expires"
    ls[l] = REJOINING & ahead(l)
  ==>
  begin
    cover true "rejoining line released by the rejoin timer";
    cover flushed "rejoining line released by the rejoin timer after a flush";
    cover src[other(l)] = finish() & queue[other(l)].n = 0 "rejoining line released beside a finished live line";
    if next_pos(other(l)) < queue[l].m[0].p then
      cover true "rejoining line released early";
      released[l] := RELEASED_EARLY;
    else
      released[l] := RELEASED;
    end;
    go_live(l);
  end;

end;

-- The count runs for RESYNC_TIMEOUT, of any length, from the last update and while no live
-- line holds. A run with a jump or a restart lets it expire only from the first message that
-- can go back, which keeps those runs small. Until then they are plain runs, and a line left
-- alone before the jump or restart is checked there.
rule "resync count expires"
  expv & !rexp & !live_hold()
  & (mode = PLAIN | disordered())
==>
begin
  rexp := true;
  if mode != PLAIN & exists l : line_t do !passed(l) end then early := true; end;
  note_lone();
end;

-- A rejoining line that leads a finished live line is released by the rejoin timer, so a run
-- ends only with nothing left to decide.
rule "idle"
  forall l : line_t do src[l] = finish() & queue[l].n = 0 end
==>
begin
  rest := !rest;
end;

-- PROPERTIES

invariant "a line with messages to decide is not down"
  forall l : line_t do queue[l].n > 0 -> ls[l] != DOWN end;

invariant "a rejoining line has a live partner"
  forall l : line_t do ls[l] = REJOINING -> ls[other(l)] = LIVE end;

invariant "nothing of the session is ahead after its top number"
  forall l : line_t do at_top & same_session(l) -> head_is(l, BEHIND) end;

liveness "a held message on a live line leaves"
  forall l : line_t do !(ls[l] = LIVE & ahead(l)) end;

liveness "a restarted feed is followed"
  mode != RESTART | synced;

liveness "a jump that only a lost line carried is followed"
  jump_left != LEFT;

-- RESET

ruleset m : mode_t do
  startstate
  begin
    mode := m;
    for l : line_t do
      src[l] := 0;
      up[l] := false;
      flaps[l] := FLAPS;
      queue[l].n := 0;
      undefine queue[l].m;
      before[l] := NOTHING;
      ls[l] := DOWN;
      wb[l] := false;
      back[l] := false;
      alone[l] := false;
      left_old[l] := false;
      rejoined[l] := false;
      released[l] := NOT_RELEASED;
    end;
    bogus := 1;
    undefine jses;
    expv := false;
    undefine E;
    undefine Q;
    rexp := false;
    for p : pos_t do
      fwd[p] := false;
    end;
    early := false;
    lone_early := false;
    synced := false;
    undefine jline;
    jump_left := NOT_LEFT;
    at_top := false;
    fwdv := false;
    undefine last;
    rest := false;
    flushed := false;
  end;
end;
