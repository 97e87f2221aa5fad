const
  IDS: 8;
  OPEN: 4;
  CREDITS: 2;
  MODULUS: 4;
  LINK_DEPTH: 2;

  -- k never exceeds OPEN, so a lost count saturating there changes no
  -- decision
  LOST_MAX: OPEN;

  -- a slot adds at most CREDITS lost scans, so a queue limit of CREDITS
  -- makes a later slot wait for the queue to start, as the limit of 255 can
  OWED_MAX: CREDITS;

type
  id_t: 0..IDS-1;
  count_t: 0..MODULUS-1;
  used_t: 0..CREDITS;
  lost_t: 0..LOST_MAX;
  gap_t: 1..CREDITS;
  offset_t: 0..OPEN;

  -- SHORT is a scan command too short to be read, CONTROL a register write
  -- that resets dec
  kind_t: enum { SCAN, SHORT, REGISTER, CONTROL, IDLE, GAP };

  -- id is a scan command's own id, else the last one the bridge has sent
  frame_t: record
    kind: kind_t;
    seq: count_t;
    id: id_t;
    last_seq: count_t;
  end;

  -- every data slot carries an id, a marker only when an idle frame wrote it
  slot_t: record
    kind: kind_t;
    named: boolean;
    id: id_t;
    lost: gap_t;
    passed: boolean;
    shown: id_t;  -- ghost, an idle frame's last scan id
  end;

  -- what became of each scan command id, as far as the bridge is concerned
  fate_t: enum {
    UNSENT,
    SENT,
    SHORT_SENT,   -- too short to be read, and the rule must find it
    LOST,         -- lost on the link, and the rule must find it
    FOUND,        -- owed or offered by the rule
    DONE,
    FLUSHED,
    GIVEN_UP
  };

var
  -- bridge
  bridge_id: id_t;
  bridge_sent: count_t;
  bridge_freed: count_t;
  bridge_waits: boolean;

  -- link
  link: array [0..LINK_DEPTH-1] of frame_t;
  link_used: 0..LINK_DEPTH;

  -- receive buffer, VC 0
  expected: count_t;
  freed: count_t;
  ring: array [0..CREDITS-1] of slot_t;
  used: used_t;

  -- control channel
  last_id: id_t;
  register_tag: id_t;
  reset_pending: boolean;
  lost: lost_t;
  held: boolean;
  held_id: id_t;
  offer_left: offset_t;
  offer_id: id_t;
  owed_left: offset_t;
  owed_id: id_t;

  -- scheduler, one row group at a time
  busy: boolean;
  running: id_t;

  -- ghost
  fate: array [id_t] of fate_t;
  oldest: id_t;
  since_reset: boolean;
  calm: boolean;

function plus(a: count_t; b: 0..MODULUS): count_t;
begin
  return (a + b) % MODULUS;
end;

function distance(older: count_t; newer: count_t): count_t;
begin
  return (newer + MODULUS - older) % MODULUS;
end;

function next_id(a: id_t; b: 0..IDS): id_t;
begin
  return (a + b) % IDS;
end;

function id_distance(older: id_t; newer: id_t): id_t;
begin
  return (newer + IDS - older) % IDS;
end;

function is_open(x: id_t): boolean;
begin
  return id_distance(oldest, x) < id_distance(oldest, bridge_id);
end;

function is_message(k: kind_t): boolean;
begin
  return k = REGISTER | k = CONTROL;
end;

-- ghost bookkeeping

function room(): boolean;
begin
  return id_distance(oldest, bridge_id) < OPEN;
end;

-- a flushed id stays open until a slot with a later id has been read, so
-- the last id never falls behind the open ids and k cannot alias
procedure retire();
var closed: boolean;
begin
  closed := true;
  while closed & oldest != bridge_id do
    switch fate[oldest]
    case DONE, GIVEN_UP:
      closed := true;
    case FLUSHED:
      closed := is_open(last_id);
    else
      closed := false;
    end;
    if closed then
      fate[oldest] := UNSENT;
      oldest := next_id(oldest, 1);
    end;
  end;
end;

procedure status(x: id_t);
begin
  switch fate[x]
  case UNSENT:
    error "status for a scan command never sent";
  case DONE:
    error "second status for a scan command";
  case FLUSHED:
    error "status for a flushed scan command";
  case LOST, SHORT_SENT:
    error "status for a lost scan command that was not offered";
  case GIVEN_UP:
    error "status for a scan command already given up";
  end;
  for d: offset_t do
    if d > 0 & is_open(next_id(x, d)) & fate[next_id(x, d)] = DONE then
      error "status out of id order";
    end;
  end;
  fate[x] := DONE;
  retire();
end;

procedure offer(x: id_t);
begin
  switch fate[x]
  case LOST, SHORT_SENT:
  else
    error "scan command offered as lost that was not lost";
  end;
  fate[x] := FOUND;
end;

procedure pass_over(x: id_t);
begin
  switch fate[x]
  case LOST:
    error "lost scan command left without a status";
  case SHORT_SENT:
    error "short scan command left without a status";
  case FOUND, FLUSHED, DONE, GIVEN_UP:
  else
    error "scan command skipped that was neither lost nor flushed";
  end;
end;

-- every id that the last id moves past must be found or closed
procedure passed(t: id_t; scan: boolean);
var through: id_t;
begin
  through := id_distance(last_id, t);
  if scan then
    through := through - 1;
  end;
  for d: offset_t do
    if d >= 1 & d <= through then
      pass_over(next_id(last_id, d));
    end;
  end;
end;

-- link

procedure link_push(f: frame_t);
begin
  assert link_used < LINK_DEPTH "link overflow";
  link[link_used] := f;
  link_used := link_used + 1;
end;

procedure link_remove(i: 0..LINK_DEPTH-1);
begin
  for j := 0 to LINK_DEPTH - 2 do
    if j >= i & j + 1 < link_used then
      link[j] := link[j + 1];
    end;
  end;
  link_used := link_used - 1;
  undefine link[link_used];
end;

-- receive buffer

procedure store(s: slot_t);
begin
  assert used < CREDITS "frame or marker stored with no free slot";
  ring[used] := s;
  used := used + 1;
end;

procedure release();
begin
  assert used > 0 "slot released twice";
  for i := 0 to CREDITS - 2 do
    if i + 1 < used then
      ring[i] := ring[i + 1];
    end;
  end;
  used := used - 1;
  undefine ring[used];
  freed := plus(freed, 1);
end;

-- a gap of n frames frees n - 1 slots at once and leaves a marker that
-- carries n
procedure gap(n: gap_t; named: boolean; id: id_t);
var s: slot_t;
begin
  undefine s;
  s.kind := GAP;
  s.named := named;
  if named then
    s.id := id;
  end;
  s.lost := n;
  store(s);
  freed := plus(freed, n - 1);
end;

procedure receive_data(f: frame_t);
var
  n: count_t;
  s: slot_t;
begin
  n := distance(expected, f.seq);
  if n >= CREDITS then
    error "data frame outside its credit window";
  end;
  if n > 0 then
    gap(n, false, 0);
  end;
  undefine s;
  s.kind := f.kind;
  s.named := true;
  s.id := f.id;
  if is_message(f.kind) then
    s.passed := false;
  end;
  store(s);
  expected := plus(f.seq, 1);
end;

procedure receive_idle(f: frame_t);
var n: count_t;
begin
  n := distance(expected, plus(f.last_seq, 1));
  if n > CREDITS then
    error "idle frame reports more frames than credits";
  end;
  if n > 0 then
    cover "idle frame reveals a gap" true;
    gap(n, true, f.id);
    ring[used - 1].shown := f.id;
    expected := plus(f.last_seq, 1);
  end;
end;

-- control channel

function scan_busy(): boolean;
begin
  return held | offer_left > 0 | owed_left > 0;
end;

-- the lost count with the head slot's own frames, a marker's count or the
-- short scan command itself
function head_count(): lost_t;
var own: 0..CREDITS;
begin
  switch ring[0].kind
  case GAP:
    own := ring[0].lost;
  case SHORT:
    own := 1;
  else
    own := 0;
  end;
  return lost + own > LOST_MAX ? LOST_MAX : lost + own;
end;

-- lost scans that the head slot would add to the queue, if it has an id
function head_owes(): offset_t;
var k: id_t;
begin
  if ring[0].kind = SCAN | !ring[0].named then
    return 0;
  end;
  k := id_distance(last_id, ring[0].id);
  if k >= 1 & k <= head_count() then
    return k;
  end;
  return 0;
end;

function head_waits(): boolean;
begin
  if ring[0].kind = SCAN then
    return scan_busy();
  end;
  if ring[0].kind = CONTROL & !ring[0].passed then
    return true;
  end;
  return owed_left > 0 & owed_left + head_owes() > OWED_MAX;
end;

-- Register messages run in order, and ahead of a scan command that waits
-- at the head. Only the CONTROL write's tag is ever read, so any other
-- message at the head is passed as it is released.
function may_pass(i: 0..CREDITS-1): boolean;
begin
  if i >= used | !is_message(ring[i].kind) | ring[i].passed then
    return false;
  end;
  if i = 0 & ring[0].kind = REGISTER then
    return false;
  end;
  if i > 0 & !(ring[0].kind = SCAN & scan_busy()) then
    return false;
  end;
  for j := 0 to CREDITS - 1 do
    if j < i & is_message(ring[j].kind) & !ring[j].passed then
      return false;
    end;
  end;
  return true;
end;

procedure pass(i: 0..CREDITS-1);
begin
  ring[i].passed := true;
  register_tag := ring[i].id;
  if ring[i].kind = CONTROL then
    assert !reset_pending "second dec reset requested";
    reset_pending := true;
  end;
end;

procedure take_id(t: id_t; scan: boolean);
begin
  passed(t, scan);
  last_id := t;
  lost := 0;
  since_reset := false;
end;

procedure offer_after_last(k: id_t);
begin
  for d: offset_t do
    if d >= 1 & d <= k then
      offer(next_id(last_id, d));
    end;
  end;
end;

procedure read_scan(n: id_t);
var k: id_t;
begin
  assert n != last_id & id_distance(last_id, n) <= OPEN "scan command ids alias";
  k := id_distance(last_id, n) - 1;
  if k >= 1 & k <= lost then
    cover "lost scan commands found by a scan command" true;
    offer_after_last(k);
    offer_left := k;
    offer_id := next_id(last_id, 1);
  end;

  held := true;
  held_id := n;
  take_id(n, true);
end;

procedure read_named(t: id_t);
var k: id_t;
begin
  assert id_distance(last_id, t) <= OPEN "scan command ids alias";
  k := id_distance(last_id, t);
  if k >= 1 & k <= lost then
    cover "lost scan commands found by a slot with an id" true;
    cover "lost scan commands found by an idle frame" ring[0].kind = GAP;
    cover "lost scan commands found after the last message" calm;
    cover "lost scans owed while a scan is held" held | offer_left > 0;
    cover "short scan command found" ring[0].kind = SHORT;
    cover "lost scan command found by the first slot after a dec reset" since_reset;
    offer_after_last(k);
    if owed_left = 0 then
      owed_id := next_id(last_id, 1);
    else
      cover "lost scans added to the queue" true;
    end;
    owed_left := owed_left + k;
  end;

  take_id(t, false);
end;

startstate
begin
  bridge_id := 0;
  bridge_sent := 0;
  bridge_freed := 0;
  bridge_waits := false;
  undefine link;
  link_used := 0;
  expected := 0;
  freed := 0;
  undefine ring;
  used := 0;
  last_id := IDS - 1;
  register_tag := IDS - 1;
  reset_pending := false;
  lost := 0;
  held := false;
  undefine held_id;
  offer_left := 0;
  undefine offer_id;
  owed_left := 0;
  undefine owed_id;
  busy := false;
  undefine running;
  for x: id_t do
    fate[x] := UNSENT;
  end;
  oldest := 0;
  since_reset := false;
  calm := false;
end;

-- from here on the bridge sends only idle frames
rule "losses and messages stop"
  !calm
==>
begin
  calm := true;
end;

-- bridge

ruleset kind: kind_t do
  rule "bridge sends a message"
    !calm & !bridge_waits
    & link_used < LINK_DEPTH
    & distance(bridge_freed, bridge_sent) < CREDITS
    & kind != IDLE & kind != GAP
    & (kind = REGISTER | kind = CONTROL | room())
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := kind;
    f.seq := bridge_sent;
    if kind = SCAN | kind = SHORT then
      f.id := bridge_id;
      fate[bridge_id] := kind = SCAN ? SENT : SHORT_SENT;
      bridge_id := next_id(bridge_id, 1);
    else
      f.id := next_id(bridge_id, IDS - 1);
    end;
    link_push(f);
    bridge_sent := plus(bridge_sent, 1);

    -- nothing but idle frames until the reset has ended
    bridge_waits := kind = CONTROL;
  end;
end;

-- an idle frame behind a message tells the engine nothing that one sent
-- after it would not, so idle frames go only into an empty link
rule "bridge sends an idle frame"
  link_used = 0
==>
var f: frame_t;
begin
  undefine f;
  f.kind := IDLE;
  f.last_seq := (bridge_sent + MODULUS - 1) % MODULUS;
  f.id := next_id(bridge_id, IDS - 1);
  link_push(f);
end;

rule "bridge takes the freed count"
  bridge_freed != freed
==>
begin
  assert distance(bridge_freed, freed) <= distance(bridge_freed, bridge_sent)
    "freed count runs ahead of frames sent";
  bridge_freed := freed;
end;

-- losses

ruleset i: 0..LINK_DEPTH-1 do
  rule "frame lost"
    !calm & i < link_used
  ==>
  begin
    if link[i].kind = SCAN | link[i].kind = SHORT then
      fate[link[i].id] := LOST;
    end;

    -- the write resets nothing, and the bridge will time out
    if link[i].kind = CONTROL then
      cover "control write lost" true;
      bridge_waits := false;
    end;
    link_remove(i);
  end;
end;

-- engine

rule "engine takes a frame"
  link_used > 0
==>
var f: frame_t;
begin
  f := link[0];
  link_remove(0);
  if f.kind = IDLE then
    receive_idle(f);
  else
    receive_data(f);
  end;
end;

ruleset i: 0..CREDITS-1 do
  rule "control channel passes a register message"
    may_pass(i)
  ==>
  begin
    cover "register message runs ahead of a scan command" i > 0;
    cover "control write runs ahead of a scan command" i > 0 & ring[i].kind = CONTROL;
    pass(i);
  end;
end;

rule "control channel releases the head slot"
  used > 0 & !head_waits()
==>
begin
  if ring[0].kind = REGISTER & !ring[0].passed then
    pass(0);
  end;

  lost := head_count();
  if ring[0].kind = SCAN then
    read_scan(ring[0].id);
  elsif ring[0].named then
    read_named(ring[0].id);
  end;

  -- every scan command lost ahead of an idle frame is found by its marker
  if ring[0].kind = GAP & !isundefined(ring[0].shown) then
    for x: id_t do
      if is_open(x) & is_open(ring[0].shown)
         & id_distance(oldest, x) <= id_distance(oldest, ring[0].shown)
         & (fate[x] = LOST | fate[x] = SHORT_SENT) then
        error "lost scan command left behind an idle frame";
      end;
    end;
  end;

  release();
  retire();
end;

rule "owed lost scans start"
  owed_left > 0 & offer_left = 0 & !held
==>
begin
  cover "slot waits for the queue to start"
    used > 0 & ring[0].kind != SCAN & owed_left + head_owes() > OWED_MAX;
  offer_left := owed_left;
  offer_id := owed_id;
  owed_left := 0;
  undefine owed_id;
end;

rule "scheduler takes a scan"
  !busy & (offer_left > 0 | held)
==>
begin
  busy := true;
  if offer_left > 0 then
    running := offer_id;
    offer_id := next_id(offer_id, 1);
    offer_left := offer_left - 1;
    if offer_left = 0 then
      undefine offer_id;
    end;
  else
    running := held_id;
    held := false;
    undefine held_id;
  end;
end;

rule "row group ends"
  busy
==>
begin
  status(running);
  busy := false;
  undefine running;
end;

-- The row group in progress gets the reset's status frame, and the scan
-- commands held or in the partition get none. The bridge has sent nothing
-- since the CONTROL write, so the write's tag is its last scan id, and it
-- fails every scan command up to it that has no status.
rule "dec reset"
  reset_pending
==>
begin
  if busy then
    status(running);
    busy := false;
    undefine running;
  end;

  if held then
    fate[held_id] := FLUSHED;
    held := false;
    undefine held_id;
  end;

  for i := 0 to CREDITS - 1 do
    if i < used & (ring[i].kind = SCAN | ring[i].kind = SHORT) then
      cover "scan command flushed" true;
      fate[ring[i].id] := FLUSHED;
    end;
  end;
  freed := plus(freed, used);
  used := 0;
  undefine ring;

  for x: id_t do
    if is_open(x) then
      switch fate[x]
      case LOST, FOUND:
        cover "lost scan command failed by the bridge" true;
        fate[x] := GIVEN_UP;
      case SENT:
        error "scan command sent before the reset left open";
      case SHORT_SENT:
        error "short scan command left without a status";
      end;
    end;
  end;

  offer_left := 0;
  undefine offer_id;
  owed_left := 0;
  undefine owed_id;
  lost := 0;
  last_id := register_tag;
  reset_pending := false;
  bridge_waits := false;
  since_reset := true;
  retire();
end;

-- properties

invariant "every accepted frame is in a slot or freed"
  (freed + used) % MODULUS = expected;

invariant "bridge never exceeds its credits"
  distance(bridge_freed, bridge_sent) <= CREDITS;

invariant "last id is never behind the open ids"
  last_id = next_id(oldest, IDS - 1) | is_open(last_id);

invariant "every lost scan found is owed, offered or running"
  forall x: id_t do
    fate[x] != FOUND
    | (offer_left > 0 & id_distance(offer_id, x) < offer_left)
    | (owed_left > 0 & id_distance(owed_id, x) < owed_left)
    | (busy & running = x)
  endforall;

liveness "every scan command sent is closed"
  calm & link_used = 0 & used = 0 & !busy & !scan_busy()
  & !reset_pending & !bridge_waits
  & bridge_freed = bridge_sent
  & forall x: id_t do
      !is_open(x)
      | (fate[x] != SENT & fate[x] != SHORT_SENT & fate[x] != LOST & fate[x] != FOUND)
    endforall;
