const
  NPOS  : 4;                        -- feed positions each line sends

  -- Session 0 sends 1 to 3, the top of a 2-bit number space, and session 1 sends 0. The
  -- expected number is kept as the RTL keeps it, a low part and a top bit set after TOP.
  TOP   : 3;
  GAPLIM: 1;                        -- gap timer limit in cycles
  COPIES: 1;                        -- taken messages the copy engine can hold
  FLAPS : 1;                        -- line-down events on both lines together

type
  line_t  : 0..1;
  pos_t   : 0..NPOS-1;
  src_t   : 0..NPOS;                -- NPOS once the line has sent everything
  ses_t   : 0..1;
  seq_t   : 0..TOP;
  state_t : enum { DOWN, REJOINING, LIVE };
  class_t : enum { EXPECTED, BEHIND, AHEAD };
  act_t   : enum { NONE, TAKE, RESYNC, DROP, HOLD_END, FLUSH };

  -- A line made live by the rejoin timer, until it decides a head. The release is early when
  -- the live line could still hand over a message from before the held head.
  release_t : enum { NOT_RELEASED, RELEASED, RELEASED_EARLY };

  num_t : record
    s : ses_t;
    q : seq_t;
  end;

  -- A jumped message carries TOP in place of its number and passed the header CRC. It is
  -- sent once in a run, in session 0, ahead of the line's next message.
  msg_t : record
    p : pos_t;
    j : boolean;
    w : boolean;                    -- delivered by a live line at or above the expected number
  end;

  slot_t : record
    v : boolean;
    m : msg_t;
  end;

  cmp_t : record
    v : boolean;
    c : class_t;
  end;

  prev_t : record
    v : boolean;
    n : num_t;
  end;

var
  -- FEEDS AND PARSER OUTPUTS
  src     : array [line_t] of src_t;
  line_up : array [line_t] of boolean;
  flaps   : 0..FLAPS;
  bogus   : 0..1;
  desc    : array [line_t] of slot_t;        -- parser queue head, desc_valid and desc

  -- PIPELINE REGISTERS
  head    : array [line_t] of slot_t;        -- loaded on desc_pop
  cmp     : array [line_t] of cmp_t;         -- class of head against the expected number
  a_low   : boolean;                         -- head A at or below head B

  -- ARBITER STATE
  expv    : boolean;
  E       : ses_t;
  Q       : seq_t;                           -- expected_seq
  Qtop    : boolean;                         -- expected_top
  ls      : array [line_t] of state_t;
  gap_timer : array [line_t] of 0..GAPLIM;
  flush_low : array [line_t] of boolean;
  copies  : 0..COPIES;
  log_busy: boolean;
  log_start: boolean;                        -- gap decided, log busy from the next cycle

  -- RESYNC REGISTERS
  resync_reach : boolean;                    -- the count has reached RESYNC_TIMEOUT
  resync_clear_late : boolean;
  resync_held : boolean;
  update_late : boolean;
  previous : array [line_t] of prev_t;       -- last decided head of the line
  load_below : array [line_t] of boolean;    -- head loaded in the last cycle below the previous one
  below_previous : array [line_t] of boolean;
  went_back : array [line_t] of boolean;

  -- REJOIN TIMER
  rejoin_due : boolean;
  live_decided : boolean;                    -- decided on a live line, registered, kept only while a line rejoins

  -- HISTORY
  fwd     : array [pos_t] of boolean;
  back    : array [line_t] of boolean;       -- a head below the line's previous one since the last update
  alone   : array [line_t] of boolean;       -- the other line down or rejoining since the last update
  seen    : array [line_t] of boolean;       -- a head decided since the line was last down
  lone_resync : boolean;                     -- a resync of a line left alone since the reset
  released : array [line_t] of release_t;
  flushed : boolean;                         -- the rejoining line flushed a head since it came up
  at_top  : boolean;                         -- the last forward was TOP
  lastv   : boolean;
  last    : num_t;
  rest    : boolean;                         -- toggled by the clock once all is decided

-- HELPERS

function num(m : msg_t) : num_t;
var n : num_t;
begin
  if m.p = NPOS-1 then
    n.s := 1;
    n.q := 0;
  else
    n.s := 0;
    n.q := m.p + 1;
  end;
  if m.j then n.q := TOP; end;
  return n;
end;

function below(a : num_t; b : num_t) : boolean;
begin
  return a.s < b.s | (a.s = b.s & a.q < b.q);
end;

-- the compare of the RTL, whose high half carries the top bit
function classify(m : msg_t; v : boolean; s : ses_t; q : seq_t; top : boolean) : class_t;
var n : num_t;
begin
  n := num(m);
  if !v then return EXPECTED; end;
  if n.s < s | (n.s = s & (top | n.q < q)) then return BEHIND; end;
  if n.s = s & n.q = q then return EXPECTED; end;
  if n.s > s | n.q > q then return AHEAD; end;
  error "message outside every row of the decision table";
  return AHEAD;
end;

function session_is(m : msg_t; s : ses_t) : boolean;
var n : num_t;
begin
  n := num(m);
  return n.s = s;
end;

function class_is(l : line_t; c : class_t) : boolean;
begin
  return cmp[l].v & cmp[l].c = c;
end;

function at_or_above(m : msg_t) : boolean;
var n : num_t;
begin
  n := num(m);
  return n.s > E | (n.s = E & !Qtop & n.q >= Q);
end;

-- CHECKS

-- Without a jump, a number goes out twice only after a resync of a line left alone, which
-- needs a lag longer than the count.
procedure check_forward(m : msg_t; resync : boolean; lone : boolean);
var n : num_t;
begin
  n := num(m);
  if resync & lone then lone_resync := true; end;
  if !m.j then
    assert !fwd[m.p] | bogus = 0 | lone_resync "message forwarded twice";
    cover fwd[m.p] & bogus > 0 "lagging copy of a line left alone sent twice";
    fwd[m.p] := true;
    cover n.q = TOP "top number forwarded";
  end;
  if !resync & lastv then
    assert below(last, n) "sequence number forwarded out of order";
  end;
  lastv := true;
  last := n;
  at_top := n.q = TOP;
end;

-- A message that a live line delivered at or above the expected number is forwarded before
-- the expected number passes it, unless a jumped message came first.
procedure check_discard(m : msg_t);
begin
  assert !m.w | fwd[m.p] | bogus = 0 "a message delivered by a live line is lost";
end;

procedure check_skip(x : msg_t; t : msg_t);
begin
  assert !(at_or_above(x) & below(num(x), num(t)))
    "hold ends past a message that the arbiter can see";
end;

-- Messages behind a jumped one are out of line order and are left to resynchronization.
-- lag_allowed is set for the gap timer of a live line, which may leave a lagging live line
-- behind, and for a head that the rejoin timer released early.
procedure check_hold_end(t : msg_t; lag_allowed : boolean);
var ordered : boolean; x : msg_t;
begin
  if !t.j then
    for k : line_t do
      ordered := true;
      if head[k].v then
        if head[k].m.j then ordered := false; else check_skip(head[k].m, t); end;
      end;
      if desc[k].v & ordered then
        if desc[k].m.j then ordered := false; else check_skip(desc[k].m, t); end;
      end;
      if !lag_allowed & ls[k] = LIVE & ordered & src[k] < NPOS then
        x.p := src[k];
        x.j := false;
        assert !below(num(x), num(t)) "hold ends past numbers that a live line is still to send";
      end;
    end;
  end;
end;

-- the live line can still hand over a message from before position p
function owes_before(k : line_t; p : pos_t) : boolean;
begin
  return src[k] < p
       | (head[k].v & !head[k].m.j & head[k].m.p < p)
       | (desc[k].v & !desc[k].m.j & desc[k].m.p < p);
end;

function rejoin_waiting() : boolean;
begin
  return exists l : line_t do ls[l] = REJOINING & (desc[l].v | head[l].v) end;
end;

-- FEED AND PARSER EVENTS

ruleset l : line_t do

  -- the parser may still finish a message after line_up falls
  rule "parser delivers"
    src[l] < NPOS & !desc[l].v
  ==>
  begin
    desc[l].v := true;
    desc[l].m.p := src[l];
    desc[l].m.j := false;
    desc[l].m.w := bogus > 0 & ls[l] = LIVE & expv & at_or_above(desc[l].m);
    src[l] := src[l] + 1;
    rest := false;
  end;

  -- the last message of the run is never lost, which stands for a feed that goes on
  rule "message lost"
    src[l] < NPOS-1
  ==>
  begin
    src[l] := src[l] + 1;
    rest := false;
  end;

  rule "parser delivers jumped message"
    line_up[l] & bogus > 0 & src[l] < NPOS-1 & !desc[l].v
  ==>
  begin
    desc[l].v := true;
    desc[l].m.p := src[l];
    desc[l].m.j := true;
    desc[l].m.w := false;
    bogus := 0;
    rest := false;
  end;

  rule "line_up falls"
    line_up[l] & flaps > 0
  ==>
  begin
    line_up[l] := false;
    flaps := flaps - 1;
    rest := false;
  end;

  rule "line_up rises"
    !line_up[l]
  ==>
  begin
    line_up[l] := true;
    rest := false;
  end;

end;

-- RESYNC_TIMEOUT has any length, so the count may reach it in any cycle after it restarts.
rule "resync count reaches the timeout"
  expv & !resync_reach & !resync_clear_late
==>
begin
  resync_reach := true;
  rest := false;
end;

rule "copy engine releases a message"
  copies > 0
==>
begin
  copies := copies - 1;
  rest := false;
end;

rule "gap log entry written"
  log_busy
==>
begin
  log_busy := false;
  rest := false;
end;

-- CORE CLOCK
-- reach is set when the rejoin count reaches RESYNC_TIMEOUT at this edge.

procedure edge(reach : boolean);
var
  act       : act_t;
  x         : line_t;
  room      : boolean;
  expired   : boolean;
  resync_now: array [line_t] of boolean;
  settled   : boolean;
  ends      : array [line_t] of boolean;
  timed     : boolean;
  update    : boolean;
  pop       : array [line_t] of boolean;
  n_head    : array [line_t] of slot_t;
  n_cmp     : array [line_t] of cmp_t;
  n_ls      : array [line_t] of state_t;
  n_timer   : array [line_t] of 0..GAPLIM;
  n_below   : array [line_t] of boolean;
  n_went    : array [line_t] of boolean;
  nx        : num_t;
  fs        : ses_t;
  fq        : seq_t;
  ftop      : boolean;
  hold_live : boolean;
  finished  : boolean;
  restart   : boolean;
  first     : slot_t;
begin
  -- registered classes match the current expected number
  for l : line_t do
    if cmp[l].v then
      assert head[l].v "class without a head";
      assert cmp[l].c = classify(head[l].m, expv, E, Q, Qtop) "class is stale after an update";
    end;
  end;

  -- the rejoin count restarts after a decision of a live line, and while no rejoining line has a message
  restart := !rejoin_waiting() | live_decided;

  -- DECISION
  expired := !update_late & resync_held;
  act := NONE;
  x := 0;
  room := copies < COPIES;
  for l : line_t do
    resync_now[l] := ls[l] = LIVE & expired & went_back[l];
  end;
  for l : line_t do
    if act = NONE & room & class_is(l, EXPECTED) then
      act := TAKE; x := l;
    end;
  end;
  for l : line_t do
    if act = NONE & class_is(l, BEHIND) & resync_now[l] & room then
      act := RESYNC; x := l;
    end;
  end;
  for l : line_t do
    if act = NONE & class_is(l, BEHIND) & !resync_now[l] then
      act := DROP; x := l;
    end;
  end;

  assert act = TAKE | !room | !(class_is(0, EXPECTED) | class_is(1, EXPECTED))
    "an expected message waits while the copy engine has room";

  settled := forall l : line_t do class_is(l, AHEAD) | (!head[l].v & !desc[l].v) end;
  for l : line_t do
    ends[l] := ls[l] = LIVE & class_is(l, AHEAD)
               & (ls[1-l] = DOWN | class_is(1-l, AHEAD) | gap_timer[l] = GAPLIM);
  end;
  timed := false;
  if act = NONE & settled & (ends[0] | ends[1]) then
    if room & !log_busy then
      act := HOLD_END;
      if class_is(0, AHEAD) & class_is(1, AHEAD) then
        if a_low then x := 0; else x := 1; end;
      elsif class_is(0, AHEAD) then
        x := 0;
      else
        x := 1;
      end;
      timed := !class_is(1-x, AHEAD) & ls[1-x] != DOWN;
      cover ls[x] = REJOINING "live hold ended on a lower rejoining head";
      cover ls[1-x] = DOWN & gap_timer[x] < GAPLIM "hold ended at once on the loss of the other line";
    end;
  elsif act = NONE & settled then
    for l : line_t do
      if act = NONE & ls[l] = REJOINING & class_is(l, AHEAD) & flush_low[l] then
        act := FLUSH; x := l;
      end;
    end;
  end;
  update := act = TAKE | act = RESYNC | act = HOLD_END;

  -- HISTORY OF THE DECISION
  if act = RESYNC then
    assert back[x] | alone[x] "resynchronization on a line whose numbers did not go back";
    cover back[x] "resynchronization";
    cover !back[x] & bogus > 0 "resynchronization of a line left alone";
    cover !back[x] & bogus = 0 & ls[1-x] != LIVE "resynchronization of a line left alone after a jump";
  end;
  if act = FLUSH then
    assert flush_low[x] "a rejoining line flushes without space_low";
    cover true "rejoining head flushed";
    flushed := true;
  end;
  if act = TAKE then
    cover ls[x] = REJOINING "rejoining head taken as expected";
  end;
  if act = DROP | act = FLUSH then check_discard(head[x].m); end;
  if act = HOLD_END then
    cover released[x] != NOT_RELEASED "hold ended on a head released by the rejoin timer";
    check_hold_end(head[x].m, (timed & ls[x] = LIVE & released[x] = NOT_RELEASED) | released[x] = RELEASED_EARLY);
  end;

  -- EXPECTED NUMBER
  pop[0] := false;
  pop[1] := false;
  if act != NONE then pop[x] := true; end;

  if update then
    check_forward(head[x].m, act = RESYNC, alone[x]);
    nx := num(head[x].m);
    fs := nx.s;
    if nx.q = TOP then
      fq := 0; ftop := true;
    else
      fq := nx.q + 1; ftop := false;
    end;
    copies := copies + 1;
  end;
  assert !(act = HOLD_END & log_start) "a hold ends while the gap log is starting";
  if log_start then log_busy := true; end;
  log_start := act = HOLD_END & fs = E;

  -- COMPARE, FORWARDING A TAKE OF THIS CYCLE
  -- A hold end or a resync leaves the other class empty for a cycle instead.
  for l : line_t do
    if head[l].v & !pop[l] & act != RESYNC & act != HOLD_END then
      n_cmp[l].v := true;
      if act = TAKE then
        n_cmp[l].c := classify(head[l].m, true, fs, fq, ftop);
      else
        n_cmp[l].c := classify(head[l].m, expv, E, Q, Qtop);
      end;
    else
      n_cmp[l].v := false;
      undefine n_cmp[l].c;
    end;
  end;

  -- WENT BACK
  -- A head is compared with the line's previous decided head in the cycle after its load,
  -- and went_back follows a cycle later. The clear comes from the decision a cycle late,
  -- and a head that went back wins over it. A line that is live alone is marked in every
  -- cycle, and a line forgets its previous head while it is down.
  -- The history keeps its own record of a decided head since the line was down, so that the
  -- resync check does not rest on the previous-head register that it checks.
  for l : line_t do
    n_below[l] := load_below[l];
    n_went[l] := below_previous[l] | ls[1-l] != LIVE | (!resync_clear_late & went_back[l]);
    if update then
      back[l] := load_below[l] & seen[l];
      alone[l] := false;
    else
      if load_below[l] & seen[l] then back[l] := true; end;
      if ls[1-l] != LIVE then alone[l] := true; end;
    end;
    if ls[l] = DOWN then
      previous[l].v := false;
      undefine previous[l].n;
      seen[l] := false;
    elsif pop[l] then
      previous[l].v := true;
      previous[l].n := num(head[l].m);
      seen[l] := true;
    end;
  end;

  -- LINE STATES
  for l : line_t do
    n_ls[l] := ls[l];
    if !line_up[l] & !head[l].v & !desc[l].v then
      n_ls[l] := DOWN;
      cover ls[l] != DOWN & ls[1-l] = REJOINING & class_is(1-l, AHEAD)
        "line lost while the rejoining line leads";
    elsif ls[l] = DOWN then
      if ls[1-l] = LIVE then n_ls[l] := REJOINING; else n_ls[l] := LIVE; end;
    elsif ls[l] = REJOINING then
      if ls[1-l] = DOWN | rejoin_due | (pop[l] & act != FLUSH) then
        n_ls[l] := LIVE;
      end;

      -- release by the timer, early if the live line still owes a message before the held head
      if rejoin_due & ls[1-l] != DOWN & !(pop[l] & act != FLUSH) then
        cover true "rejoining line released by the rejoin timer";
        cover flushed "rejoining line released by the rejoin timer after a flush";
        cover src[1-l] = NPOS & !desc[1-l].v & !head[1-l].v "rejoining line released beside a finished live line";
        if head[l].v & !pop[l] then first := head[l]; else first := desc[l]; end;
        if !first.v then
          released[l] := NOT_RELEASED;
        elsif owes_before(1-l, first.m.p) then
          cover true "rejoining line released early";
          released[l] := RELEASED_EARLY;
        else
          released[l] := RELEASED;
        end;
      end;
    end;
  end;
  if forall l : line_t do n_ls[l] != REJOINING end then flushed := false; end;
  for l : line_t do
    if pop[l] & act != FLUSH then released[l] := NOT_RELEASED; end;
  end;

  -- HEAD LOAD, only into an empty register
  for l : line_t do
    n_head[l] := head[l];
    load_below[l] := false;
    if !head[l].v & desc[l].v then
      n_head[l] := desc[l];
      load_below[l] := previous[l].v & below(num(desc[l].m), previous[l].n);
      desc[l].v := false;
      undefine desc[l].m;
    elsif pop[l] then
      n_head[l].v := false;
      undefine n_head[l].m;
    end;
  end;

  -- TIMERS
  hold_live := false;
  for l : line_t do
    n_timer[l] := 0;
    if class_is(l, AHEAD) & ls[l] = LIVE then
      if gap_timer[l] < GAPLIM then n_timer[l] := gap_timer[l] + 1; else n_timer[l] := GAPLIM; end;
      hold_live := true;
    end;
  end;
  resync_held := !hold_live & !resync_clear_late & resync_reach;
  if resync_clear_late then resync_reach := false; end;
  resync_clear_late := update | hold_live;
  update_late := update;

  -- REJOIN TIMER
  rejoin_due := !restart & (rejoin_due | reach);
  live_decided := (exists l : line_t do pop[l] & n_ls[l] = LIVE end)
                  & (exists l : line_t do n_ls[l] = REJOINING end);

  -- the parser's space flag, modelled as both places of the line full, registered once
  for l : line_t do
    flush_low[l] := head[l].v & desc[l].v;
  end;

  -- REGISTER UPDATE
  if update then
    expv := true;
    E := fs;
    Q := fq;
    Qtop := ftop;
  end;
  head := n_head;
  cmp := n_cmp;
  if head[0].v & head[1].v then
    a_low := !below(num(head[1].m), num(head[0].m));
  else
    undefine a_low;
  end;
  ls := n_ls;
  gap_timer := n_timer;
  below_previous := n_below;
  went_back := n_went;

  -- A rejoining line that leads a finished live line is released by the rejoin timer, so a run
  -- ends only with nothing left to decide.
  finished := act = NONE & forall l : line_t do src[l] = NPOS & !desc[l].v & !head[l].v end;
  if finished then
    rest := !rest;
  end;
end;

-- A held message that never leaves shows as a state that no rule changes, which the
-- verifier reports as a deadlock, so only a finished run may toggle rest.
rule "clock"
  true
==>
begin
  edge(false);
end;

-- RESYNC_TIMEOUT has any length, so the rejoin count may reach it at any edge that does not
-- restart it, with one exception. A rejoining head is classified two cycles after its hand-over,
-- so the count reaches the timeout before the class only when an earlier head was flushed.
rule "clock, rejoin count reaches the timeout"
  !rejoin_due & !live_decided
  & exists l : line_t do
      ls[l] = REJOINING & (class_is(l, AHEAD) | (flushed & !cmp[l].v & (desc[l].v | head[l].v)))
    end
==>
begin
  edge(true);
end;

-- PROPERTIES

invariant "a line with a message to decide is not down"
  forall l : line_t do cmp[l].v -> ls[l] != DOWN end;

invariant "nothing of the session is ahead after its top number"
  forall l : line_t do
    at_top & cmp[l].v & head[l].v & session_is(head[l].m, E) -> cmp[l].c = BEHIND
  end;

-- RESET

startstate
begin
  for l : line_t do
    src[l] := 0;
    line_up[l] := false;
    desc[l].v := false;
    undefine desc[l].m;
    head[l].v := false;
    undefine head[l].m;
    cmp[l].v := false;
    undefine cmp[l].c;
    ls[l] := DOWN;
    gap_timer[l] := 0;
    flush_low[l] := false;
    previous[l].v := false;
    undefine previous[l].n;
    load_below[l] := false;
    below_previous[l] := false;
    went_back[l] := false;
    back[l] := false;
    alone[l] := false;
    seen[l] := false;
    released[l] := NOT_RELEASED;
  end;
  lone_resync := false;
  flushed := false;
  rejoin_due := false;
  live_decided := false;
  undefine a_low;
  flaps := FLAPS;
  bogus := 1;
  expv := false;
  undefine E;
  undefine Q;
  Qtop := false;
  copies := 0;
  log_busy := false;
  log_start := false;
  resync_reach := false;
  resync_clear_late := false;
  resync_held := false;
  update_late := false;
  for p : pos_t do
    fwd[p] := false;
  end;
  at_top := false;
  lastv := false;
  undefine last;
  rest := false;
end;
