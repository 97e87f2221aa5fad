const
  VCS: 2;
  SLOTS: 2;
  MODULUS: 4;
  FRAMES: 2;
  PAGES: 2;
  LINK_DEPTH: 2;
  BACK_DEPTH: 2;

type
  vc_t: 0..VCS-1;
  count_t: 0..MODULUS-1;
  used_t: 0..SLOTS;
  page_t: 0..PAGES-1;
  index_t: 0..FRAMES-1;

  -- row group relative to the one the scheduler is on, so that absolute
  -- ids never appear in the state and cannot alias
  group_t: -3..2;

  kind_t: enum { DATA, IDLE, PATTERN };

  frame_t: record
    kind: kind_t;
    vc: vc_t;
    seq: count_t;
    first: boolean;
    last: boolean;
    group: group_t;
    page: page_t;
    index: index_t;
    last_seq: array [vc_t] of count_t;
  end;

  slot_t: record
    marker: boolean;
    first: boolean;
    last: boolean;
    group: group_t;
    page: page_t;
    index: index_t;
  end;

  back_t: enum { TRAIN_REQUEST, LINK_UP };

  rx_state_t: enum { RX_UP, RX_DOWN, RX_TRAINING };

var
  -- bridge
  bridge_up: boolean;
  bridge_sent: array [vc_t] of count_t;
  bridge_freed: array [vc_t] of count_t;
  bridge_group: group_t;
  bridge_page: page_t;
  bridge_index: index_t;

  -- links
  link: array [0..LINK_DEPTH-1] of frame_t;
  link_used: 0..LINK_DEPTH;
  back: array [0..BACK_DEPTH-1] of back_t;
  back_used: 0..BACK_DEPTH;

  -- engine receive side
  rx_state: rx_state_t;
  link_up_pending: boolean;
  dec_reset: boolean;
  expected: array [vc_t] of count_t;
  freed: array [vc_t] of count_t;
  ring: array [vc_t] of array [0..SLOTS-1] of slot_t;
  used: array [vc_t] of used_t;

  -- scheduler
  in_page: boolean;
  page: page_t;
  next_index: index_t;
  intact: boolean;
  drain: array [vc_t] of boolean;
  pending: array [vc_t] of boolean;

  -- set once to stop losses, faults and resets for the liveness check
  calm: boolean;

function vc_of(n: page_t): vc_t;
begin
  return n % VCS;
end;

function plus(a: count_t; b: 0..MODULUS): count_t;
begin
  return (a + b) % MODULUS;
end;

function distance(older: count_t; newer: count_t): count_t;
begin
  return (newer + MODULUS - older) % MODULUS;
end;

-- links

procedure link_push(f: frame_t);
begin
  assert link_used < LINK_DEPTH "link overflow";
  link[link_used] := f;
  link_used := link_used + 1;
end;

procedure link_pop();
begin
  for i := 0 to LINK_DEPTH - 2 do
    if i + 1 < link_used then
      link[i] := link[i + 1];
    end;
  end;
  link_used := link_used - 1;
  undefine link[link_used];
end;

procedure back_push(m: back_t);
begin
  back[back_used] := m;
  back_used := back_used + 1;
end;

procedure back_pop();
begin
  for i := 0 to BACK_DEPTH - 2 do
    if i + 1 < back_used then
      back[i] := back[i + 1];
    end;
  end;
  back_used := back_used - 1;
  undefine back[back_used];
end;

-- receive buffer

procedure store(v: vc_t; s: slot_t);
begin
  assert used[v] < SLOTS "frame or marker stored with no free slot";
  ring[v][used[v]] := s;
  used[v] := used[v] + 1;
end;

procedure store_marker(v: vc_t);
var s: slot_t;
begin
  undefine s;
  s.marker := true;
  store(v, s);
end;

procedure release(v: vc_t);
begin
  assert used[v] > 0 "slot released twice";
  for i := 0 to SLOTS - 2 do
    if i + 1 < used[v] then
      ring[v][i] := ring[v][i + 1];
    end;
  end;
  used[v] := used[v] - 1;
  undefine ring[v][used[v]];
  freed[v] := plus(freed[v], 1);
end;

procedure flush(v: vc_t);
begin
  freed[v] := plus(freed[v], used[v]);
  used[v] := 0;
  undefine ring[v];
end;

-- a gap of n frames frees n - 1 slots at once and leaves a marker for the
-- last
procedure gap(v: vc_t; n: count_t);
begin
  store_marker(v);
  freed[v] := plus(freed[v], n - 1);
end;

procedure receive_data(f: frame_t);
var
  v: vc_t;
  n: count_t;
  s: slot_t;
begin
  v := f.vc;
  n := distance(expected[v], f.seq);
  if n >= SLOTS then
    error "data frame outside its credit window";
  end;
  if n > 0 then
    gap(v, n);
  end;
  s.marker := false;
  s.first := f.first;
  s.last := f.last;
  s.group := f.group;
  s.page := f.page;
  s.index := f.index;
  store(v, s);
  expected[v] := plus(f.seq, 1);
end;

procedure receive_idle(f: frame_t);
var n: count_t;
begin
  for v: vc_t do
    n := distance(expected[v], plus(f.last_seq[v], 1));
    if n > SLOTS then
      error "idle frame reports more frames than credits";
    end;
    if n > 0 then
      cover "idle frame reveals a gap" true;
      gap(v, n);
      expected[v] := plus(f.last_seq[v], 1);
    end;
  end;
end;

-- scheduler

procedure shift_groups();
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < link_used & link[i].kind = DATA then
      assert link[i].group > -2 "row group ids alias in the link";
      link[i].group := link[i].group - 1;
    end;
  end;
  for v: vc_t do
    for i := 0 to SLOTS - 1 do
      if i < used[v] & !ring[v][i].marker then
        assert ring[v][i].group > -2 "row group ids alias in the buffer";
        ring[v][i].group := ring[v][i].group - 1;
      end;
    end;
  end;
  assert bridge_group > -2 "bridge fell behind the scheduler";
  bridge_group := bridge_group - 1;
end;

-- every remaining page of the row group fails, and both VCs are drained up
-- to the first frame of a later row group
procedure abort_chunk();
begin
  in_page := false;
  page := 0;
  undefine next_index;
  undefine intact;
  for v: vc_t do
    drain[v] := true;
  end;
  shift_groups();
end;

procedure next_page();
begin
  in_page := false;
  undefine next_index;
  undefine intact;
  if page = PAGES - 1 then
    page := 0;
    shift_groups();
  else
    page := page + 1;
  end;
end;

procedure fail_page(v: vc_t);
begin
  drain[v] := true;
  next_page();
end;

startstate
begin
  bridge_up := true;
  for v: vc_t do
    bridge_sent[v] := 0;
    bridge_freed[v] := 0;
    expected[v] := 0;
    freed[v] := 0;
    used[v] := 0;
    drain[v] := false;
    pending[v] := false;
  end;
  bridge_group := 0;
  bridge_page := 0;
  bridge_index := 0;
  undefine link;
  link_used := 0;
  undefine back;
  back_used := 0;
  rx_state := RX_UP;
  link_up_pending := false;
  dec_reset := false;
  undefine ring;
  in_page := false;
  page := 0;
  undefine next_index;
  undefine intact;
  calm := false;
end;

rule "losses stop"
  !calm
==>
begin
  calm := true;
end;

-- bridge

rule "bridge sends a data frame"
  bridge_up
  & link_used < LINK_DEPTH
  & bridge_group <= 1
  & distance(bridge_freed[vc_of(bridge_page)], bridge_sent[vc_of(bridge_page)]) < SLOTS
==>
var
  f: frame_t;
  v: vc_t;
begin
  v := vc_of(bridge_page);
  undefine f;
  f.kind := DATA;
  f.vc := v;
  f.seq := bridge_sent[v];
  f.first := bridge_index = 0;
  f.last := bridge_index = FRAMES - 1;
  f.group := bridge_group;
  f.page := bridge_page;
  f.index := bridge_index;
  link_push(f);
  bridge_sent[v] := plus(bridge_sent[v], 1);
  if bridge_index < FRAMES - 1 then
    bridge_index := bridge_index + 1;
  else
    bridge_index := 0;
    if bridge_page < PAGES - 1 then
      bridge_page := bridge_page + 1;
    else
      bridge_page := 0;
      bridge_group := bridge_group + 1;
    end;
  end;
end;

-- an idle frame queued behind a data frame tells the engine nothing that it
-- would not learn from one sent after the data frame is taken, so idle and
-- pattern frames are sent only into an empty link
rule "bridge sends an idle frame"
  bridge_up
  & link_used = 0
  & !(bridge_group <= 1
      & distance(bridge_freed[vc_of(bridge_page)], bridge_sent[vc_of(bridge_page)]) < SLOTS)
==>
var f: frame_t;
begin
  undefine f;
  f.kind := IDLE;
  for v: vc_t do
    f.last_seq[v] := (bridge_sent[v] + MODULUS - 1) % MODULUS;
  end;
  link_push(f);
end;

rule "bridge sends the training pattern"
  !bridge_up & link_used = 0
==>
var f: frame_t;
begin
  undefine f;
  f.kind := PATTERN;
  link_push(f);
end;

ruleset v: vc_t do
  rule "bridge takes a freed count"
    bridge_freed[v] != freed[v]
  ==>
  begin
    assert distance(bridge_freed[v], freed[v]) <= distance(bridge_freed[v], bridge_sent[v])
      "freed count runs ahead of frames sent";
    bridge_freed[v] := freed[v];
  end;
end;

rule "bridge takes a control frame"
  back_used > 0
==>
begin
  switch back[0]
  case TRAIN_REQUEST:
    bridge_up := false;
  case LINK_UP:
    bridge_up := true;
  end;
  back_pop();
end;

-- losses

rule "frame to the engine lost"
  !calm & link_used > 0
==>
begin
  link_pop();
end;

rule "frame to the bridge lost"
  !calm & back_used > 0
==>
begin
  back_pop();
end;

-- engine receive side

rule "engine takes a frame"
  link_used > 0
==>
var f: frame_t;
begin
  f := link[0];
  link_pop();
  switch rx_state
  case RX_DOWN:
  case RX_TRAINING:
    if f.kind = PATTERN then
      cover "training ends" true;
      rx_state := RX_UP;
      link_up_pending := true;
    end;
  case RX_UP:
    switch f.kind
    case PATTERN:
      -- the bridge took a late training request and waits for link up
      link_up_pending := true;
    case DATA:
      link_up_pending := false;
      if !dec_reset then
        receive_data(f);
      end;
    case IDLE:
      link_up_pending := false;
      if !dec_reset then
        receive_idle(f);
      end;
    end;
  end;
end;

rule "link goes down"
  !calm & rx_state != RX_DOWN
==>
begin
  rx_state := RX_DOWN;
  link_up_pending := false;
  if in_page then
    fail_page(vc_of(page));
  end;
end;

rule "rx reset ends"
  rx_state = RX_DOWN
==>
begin
  rx_state := RX_TRAINING;
end;

rule "engine asks for training"
  rx_state != RX_UP & back_used = 0
==>
begin
  back_push(TRAIN_REQUEST);
end;

rule "engine reports link up"
  rx_state = RX_UP & link_up_pending & back_used < BACK_DEPTH
==>
begin
  back_push(LINK_UP);
end;

rule "dec reset starts"
  !calm & !dec_reset & bridge_group >= 0
==>
begin
  dec_reset := true;
  abort_chunk();
  for v: vc_t do
    flush(v);
    pending[v] := false;
  end;
end;

rule "dec reset ends"
  dec_reset
==>
begin
  dec_reset := false;
end;

-- scheduler

-- the host sends a row group's scan command before its pages, so the
-- scheduler never starts a row group that the bridge has not begun
function scan_issued(): boolean;
begin
  return bridge_group > 0
    | (bridge_group = 0 & (bridge_page > 0 | bridge_index > 0));
end;

function page_open(v: vc_t): boolean;
begin
  return in_page & vc_of(page) = v;
end;

-- a released marker may hide the descriptor of any later page on its VC,
-- so it is kept as a pending loss until a first frame reaches the head of
-- that VC and shows where the bridge is
ruleset v: vc_t do
  rule "scheduler drains a VC"
    !dec_reset & drain[v] & used[v] > 0 & !page_open(v)
  ==>
  begin
    if ring[v][0].marker then
      release(v);
      pending[v] := true;
    elsif ring[v][0].first then
      pending[v] := false;
      if ring[v][0].group >= 0 then
        drain[v] := false;
      else
        release(v);
      end;
    else
      release(v);
    end;
  end;
end;

-- a marker outside a page waits at the head of its VC until the VC's turn
rule "scheduler aborts on a gap marker"
  !dec_reset & !in_page & scan_issued()
  & !drain[vc_of(page)] & used[vc_of(page)] > 0 & ring[vc_of(page)][0].marker
==>
begin
  cover "chunk aborted on a gap marker" true;
  abort_chunk();
end;

-- the model has no time, so the loss bound can end at any step in which
-- the VC is empty at its turn with the link up
rule "scheduler gives up on a pending loss"
  !dec_reset & !in_page & scan_issued() & rx_state = RX_UP
  & pending[vc_of(page)] & used[vc_of(page)] = 0
==>
begin
  cover "chunk aborted on a pending loss" true;
  abort_chunk();
end;

rule "scheduler reads a descriptor"
  !dec_reset & !in_page & scan_issued()
  & !drain[vc_of(page)] & used[vc_of(page)] > 0 & !ring[vc_of(page)][0].marker
==>
var
  v: vc_t;
  s: slot_t;
begin
  v := vc_of(page);
  s := ring[v][0];
  if s.first & s.group = 0 & s.page = page then
    release(v);
    in_page := true;
    intact := s.index = 0;
    next_index := 1;
  else
    cover "chunk aborted on a missing page" true;
    abort_chunk();
  end;
end;

rule "scheduler reads a page frame"
  !dec_reset & in_page & used[vc_of(page)] > 0
==>
var
  v: vc_t;
  s: slot_t;
begin
  v := vc_of(page);
  s := ring[v][0];
  if s.marker then
    cover "page failed by a gap marker" true;
    release(v);
    pending[v] := true;
    fail_page(v);
  elsif s.first | s.group != 0 | s.page != page then
    error "frame of another page inside a page with no gap marker";
  else
    release(v);
    intact := intact & s.index = next_index;
    if s.last then
      assert intact "page delivered good with a missing frame";
      cover "page delivered good" true;
      next_page();
    else
      next_index := next_index + 1;
    end;
  end;
end;

-- properties

invariant "every accepted frame is in a slot or freed"
  forall v: vc_t do
    (freed[v] + used[v]) % MODULUS = expected[v]
  end;

invariant "bridge never exceeds its credits"
  forall v: vc_t do
    distance(bridge_freed[v], bridge_sent[v]) <= SLOTS
  end;

invariant "bridge is never behind its own freed count"
  forall v: vc_t do
    distance(freed[v], bridge_sent[v]) <= SLOTS
  end;

cover "ring full behind a marker"
  exists v: vc_t do used[v] = SLOTS & ring[v][0].marker end;

liveness "link returns to a clean start of a row group"
  calm & bridge_up & rx_state = RX_UP & !dec_reset
  & link_used = 0 & back_used = 0
  & !in_page & page = 0
  & bridge_group = 0 & bridge_page = 0 & bridge_index = 0
  & forall v: vc_t do
      used[v] = 0 & !drain[v] & !pending[v] & bridge_freed[v] = bridge_sent[v]
    end;
