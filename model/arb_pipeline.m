const
  NSEQ  : 4;                        -- sequence numbers 0 to NSEQ-1 in session 0
  NSES  : 2;                        -- sessions 0 and 1
  NLAST : 1;                        -- numbers sent in the last session
  GAPLIM: 1;                        -- gap timer limit in cycles
  COPIES: 1;                        -- taken messages the copy engine can hold
  FLAPS : 1;                        -- line-down events on both lines together
  BOGUS : NSEQ;                     -- jumped number that passed the header CRC

type
  line_t  : 0..1;
  ses_t   : 0..NSES-1;
  seq_t   : 0..NSEQ+1;
  state_t : enum { DOWN, REJOINING, LIVE };
  class_t : enum { EXPECTED, BEHIND, AHEAD };
  act_t   : enum { NONE, TAKE, RESYNC, DROP, HOLD_END, FLUSH };

  msg_t : record
    s : ses_t;
    q : seq_t;
  end;

  slot_t : record
    v : boolean;
    m : msg_t;
  end;

  cmp_t : record
    v : boolean;
    c : class_t;
  end;

var
  -- FEEDS AND PARSER OUTPUTS
  src     : array [line_t] of msg_t;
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
  Q       : seq_t;
  ls      : array [line_t] of state_t;
  gap_timer : array [line_t] of 0..GAPLIM;
  resync_expired : boolean;
  copies  : 0..COPIES;
  log_busy: boolean;
  log_start: boolean;                        -- gap decided, log busy from the next cycle

  -- HISTORY
  fwd     : array [ses_t] of array [0..NSEQ-1] of boolean;
  lastv   : boolean;
  last    : msg_t;
  rest    : boolean;                         -- toggled by the clock once all is decided

-- HELPERS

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

function below(a : msg_t; b : msg_t) : boolean;
begin
  return a.s < b.s | (a.s = b.s & a.q < b.q);
end;

function classify(m : msg_t; v : boolean; s : ses_t; q : seq_t) : class_t;
begin
  if !v then return EXPECTED; end;
  if m.s < s | (m.s = s & m.q < q) then return BEHIND; end;
  if m.s = s & m.q = q then return EXPECTED; end;
  if m.s > s | m.q > q then return AHEAD; end;
  error "message outside every row of the decision table";
  return AHEAD;
end;

function class_is(l : line_t; c : class_t) : boolean;
begin
  return cmp[l].v & cmp[l].c = c;
end;

-- numbers not yet forwarded lie at or above m
function beyond(m : msg_t) : boolean;
begin
  return forall s : ses_t do forall n : 0..NSEQ-1 do
    fwd[s][n] -> (s < m.s | (s = m.s & n < m.q)) end end;
end;

procedure check_forward(m : msg_t; resync : boolean);
begin
  if m.q < NSEQ then
    assert !fwd[m.s][m.q] "sequence number forwarded twice";
    fwd[m.s][m.q] := true;
  end;
  if !resync & lastv then
    assert below(last, m) "sequence number forwarded out of order";
  end;
  lastv := true;
  last := m;
end;

procedure check_skip(x : msg_t; t : msg_t);
begin
  assert !((x.s > E | (x.s = E & x.q >= Q)) & below(x, t))
    "hold ends past a message that the arbiter can see";
end;

procedure check_hold_end(t : msg_t; timed : boolean);
var ordered : boolean;
begin
  if t.q != BOGUS then
    for k : line_t do
      ordered := true;
      if head[k].v then
        if head[k].m.q = BOGUS then ordered := false; else check_skip(head[k].m, t); end;
      end;
      if desc[k].v & ordered then
        if desc[k].m.q = BOGUS then ordered := false; else check_skip(desc[k].m, t); end;
      end;
      if !timed & ls[k] = LIVE & ordered then
        assert !below(src[k], t) "hold ends past numbers that a live line is still to send";
      end;
    end;
  end;
end;

-- FEED AND PARSER EVENTS

ruleset l : line_t do

  -- the parser may still finish a message after line_up falls
  rule "parser delivers"
    !done(src[l]) & !desc[l].v
  ==>
  begin
    desc[l].v := true;
    desc[l].m := src[l];
    advance(l);
    rest := false;
  end;

  rule "message lost"
    !done(src[l])
  ==>
  begin
    advance(l);
    rest := false;
  end;

  rule "parser delivers jumped number"
    line_up[l] & bogus > 0 & !done(src[l]) & !desc[l].v
  ==>
  begin
    desc[l].v := true;
    desc[l].m.s := src[l].s;
    desc[l].m.q := BOGUS;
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

-- RESYNC_TIMEOUT is far longer than any lag between the lines, so the counter can
-- only expire once the lines have passed every number already forwarded.
rule "resync timer expires"
  expv & !resync_expired
  & forall l : line_t do
      (!head[l].v | beyond(head[l].m)) & (!desc[l].v | beyond(desc[l].m)) & beyond(src[l])
    end
==>
begin
  resync_expired := true;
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
-- A held message that never leaves shows as a state that no rule changes, which the
-- verifier reports as a deadlock, so only a finished run may toggle rest.

rule "clock"
  true
==>
var
  act       : act_t;
  x         : line_t;
  room      : boolean;
  settled   : boolean;
  ends      : array [line_t] of boolean;
  timed     : boolean;
  pop       : array [line_t] of boolean;
  n_head    : array [line_t] of slot_t;
  n_cmp     : array [line_t] of cmp_t;
  n_ls      : array [line_t] of state_t;
  n_timer   : array [line_t] of 0..GAPLIM;
  fs        : ses_t;
  fq        : seq_t;
  hold_live : boolean;
begin
  -- registered classes match the current expected number
  for l : line_t do
    if cmp[l].v then
      assert head[l].v "class without a head";
      assert cmp[l].c = classify(head[l].m, expv, E, Q) "class is stale after an update";
    end;
  end;

  -- DECISION
  act := NONE;
  x := 0;
  room := copies < COPIES;
  for l : line_t do
    if act = NONE & room & class_is(l, EXPECTED) then
      act := TAKE; x := l;
    end;
  end;
  for l : line_t do
    if act = NONE & class_is(l, BEHIND) & ls[l] = LIVE & resync_expired & room then
      act := RESYNC; x := l;
    end;
  end;
  for l : line_t do
    if act = NONE & class_is(l, BEHIND) & !(ls[l] = LIVE & resync_expired) then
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
    end;
  elsif act = NONE & settled then
    for l : line_t do
      if act = NONE & ls[l] = REJOINING & class_is(l, AHEAD) & gap_timer[l] = GAPLIM then
        act := FLUSH; x := l;
      end;
    end;
  end;

  -- EXPECTED NUMBER
  pop[0] := false;
  pop[1] := false;
  if act != NONE then pop[x] := true; end;

  if act = HOLD_END then check_hold_end(head[x].m, timed); end;
  if act = TAKE | act = RESYNC | act = HOLD_END then
    check_forward(head[x].m, act = RESYNC);
    fs := head[x].m.s;
    fq := head[x].m.q + 1;
    copies := copies + 1;
  end;
  assert !(act = HOLD_END & log_start) "a hold ends while the gap log is starting";
  if log_start then log_busy := true; end;
  log_start := act = HOLD_END & head[x].m.s = E;

  -- COMPARE, FORWARDING A TAKE OF THIS CYCLE
  -- A hold end or a resync leaves the other class empty for a cycle instead.
  for l : line_t do
    if head[l].v & !pop[l] & act != RESYNC & act != HOLD_END then
      n_cmp[l].v := true;
      if act = TAKE then
        n_cmp[l].c := classify(head[l].m, true, fs, fq);
      else
        n_cmp[l].c := classify(head[l].m, expv, E, Q);
      end;
    else
      n_cmp[l].v := false;
      undefine n_cmp[l].c;
    end;
  end;

  -- HEAD LOAD, only into an empty register
  for l : line_t do
    n_head[l] := head[l];
    if !head[l].v & desc[l].v then
      n_head[l] := desc[l];
      desc[l].v := false;
      undefine desc[l].m;
    elsif pop[l] then
      n_head[l].v := false;
      undefine n_head[l].m;
    end;
  end;

  -- LINE STATES
  for l : line_t do
    n_ls[l] := ls[l];
    if !line_up[l] & !head[l].v & !desc[l].v then
      n_ls[l] := DOWN;
    elsif ls[l] = DOWN then
      if ls[1-l] = LIVE then n_ls[l] := REJOINING; else n_ls[l] := LIVE; end;
    elsif ls[l] = REJOINING then
      if ls[1-l] = DOWN | (pop[l] & act != FLUSH) then
        n_ls[l] := LIVE;
      end;
    end;
  end;

  -- TIMERS
  hold_live := false;
  for l : line_t do
    n_timer[l] := 0;
    if class_is(l, AHEAD) & (ls[l] = LIVE | (ls[l] = REJOINING & ls[1-l] = LIVE)) then
      if gap_timer[l] < GAPLIM then n_timer[l] := gap_timer[l] + 1; else n_timer[l] := GAPLIM; end;
    end;
    if ls[l] = LIVE & class_is(l, AHEAD) then hold_live := true; end;
  end;
  if act = TAKE | act = RESYNC | act = HOLD_END | hold_live then
    resync_expired := false;
  end;

  -- REGISTER UPDATE
  if act = TAKE | act = RESYNC | act = HOLD_END then
    expv := true;
    E := fs;
    Q := fq;
  end;
  head := n_head;
  cmp := n_cmp;
  if head[0].v & head[1].v then
    a_low := !below(head[1].m, head[0].m);
  else
    undefine a_low;
  end;
  ls := n_ls;
  gap_timer := n_timer;

  -- finished with nothing left to decide
  if forall l : line_t do done(src[l]) & !desc[l].v & !head[l].v end & act = NONE then
    rest := !rest;
  end;
end;

-- PROPERTIES

invariant "a line with a message to decide is not down"
  forall l : line_t do cmp[l].v -> ls[l] != DOWN end;


-- RESET

startstate
begin
  for l : line_t do
    src[l].s := 0;
    src[l].q := 0;
    line_up[l] := false;
    desc[l].v := false;
    undefine desc[l].m;
    head[l].v := false;
    undefine head[l].m;
    cmp[l].v := false;
    undefine cmp[l].c;
    ls[l] := DOWN;
    gap_timer[l] := 0;
  end;
  undefine a_low;
  flaps := FLAPS;
  bogus := 1;
  expv := false;
  undefine E;
  undefine Q;
  resync_expired := false;
  copies := 0;
  log_busy := false;
  log_start := false;
  for s : ses_t do
    for q : 0..NSEQ-1 do
      fwd[s][q] := false;
    end;
  end;
  lastv := false;
  undefine last;
  rest := false;
end;
