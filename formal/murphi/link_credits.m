const
  SLOTS: 2;
  MODULUS: 4;
  LINK_DEPTH: 2;
  TRAINING_CYCLES: 2;

type
  count_t: 0..MODULUS-1;
  slot_index_t: 0..SLOTS-1;

  kind_t: enum { DATA, IDLE };

  frame_t: record
    kind: kind_t;
    good: boolean;
    seq: count_t;
  end;

  -- ghost contents of a slot, for the data and ownership checks
  slot_t: record
    marker: boolean;
    seq: count_t;
  end;

  ctl_state_t: enum { CTL_RUN, CTL_STOP, CTL_FLUSH, CTL_RELEASE };

var
  -- bridge and link
  bridge_sent: count_t;
  bridge_freed: count_t;
  link: array [0..LINK_DEPTH-1] of frame_t;
  link_used: 0..LINK_DEPTH;

  -- rx: frame receiver
  header_valid: boolean;
  header: frame_t;
  header_gap: count_t;
  header_drop: boolean;
  commit_pending: boolean;
  commit_seq: count_t;
  training: 0..TRAINING_CYCLES;
  stop_sync: array [0..1] of boolean;
  stopped: boolean;

  -- rx: per-VC state kept through an rx reset
  expected: count_t;
  write_count: count_t;
  gap_count: count_t;

  -- rx: read count synchronizer
  read_sync: array [0..1] of count_t;

  -- dec
  read_count: count_t;
  write_sync: array [0..1] of count_t;
  flush_sync: array [0..1] of boolean;
  flush_done: boolean;
  reader_next: count_t;

  -- freed count, summed in rx and held until tx has taken it; the toggle
  -- handshake is one flag, because the clock rules already cover every delay
  hold: count_t;
  offered: boolean;
  tx_count: count_t;

  -- ctl
  ctl_state: ctl_state_t;

  -- ghost
  ring: array [slot_index_t] of slot_t;
  owned: array [slot_index_t] of boolean;
  calm: boolean;

function plus(a: count_t; b: 0..MODULUS): count_t;
begin
  return (a + b) % MODULUS;
end;

function distance(older: count_t; newer: count_t): count_t;
begin
  return (newer + MODULUS - older) % MODULUS;
end;

function tx_freed(): count_t;
begin
  return tx_count;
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

-- rx commits one slot; the reader must have released it
procedure commit(s: slot_t);
var i: slot_index_t;
begin
  i := write_count % SLOTS;
  assert !owned[i] "writer commits a slot that the reader still owns";
  assert distance(read_count, write_count) < SLOTS "more slots written than exist";
  ring[i] := s;
  owned[i] := true;
  write_count := plus(write_count, 1);
end;

procedure commit_marker(after: count_t);
var s: slot_t;
begin
  s.marker := true;
  s.seq := after;
  commit(s);
end;

-- the writer's own view of free slots, negative when its read count
-- synchronizer holds a value that was never a past read count
function room(): -MODULUS..SLOTS;
begin
  return SLOTS - distance(read_sync[1], write_count);
end;

startstate
begin
  bridge_sent := 0;
  bridge_freed := 0;
  undefine link;
  link_used := 0;
  header_valid := false;
  undefine header;
  undefine header_gap;
  undefine header_drop;
  commit_pending := false;
  undefine commit_seq;
  training := 0;
  stop_sync[0] := false;
  stop_sync[1] := false;
  stopped := false;
  expected := 0;
  write_count := 0;
  gap_count := 0;
  read_sync[0] := 0;
  read_sync[1] := 0;
  read_count := 0;
  write_sync[0] := 0;
  write_sync[1] := 0;
  flush_sync[0] := false;
  flush_sync[1] := false;
  flush_done := false;
  reader_next := 0;
  hold := 0;
  offered := false;
  tx_count := 0;
  ctl_state := CTL_RUN;
  undefine ring;
  for i: slot_index_t do
    owned[i] := false;
  end;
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
  link_used < LINK_DEPTH & distance(bridge_freed, bridge_sent) < SLOTS
==>
begin
  link[link_used].kind := DATA;
  link[link_used].good := true;
  link[link_used].seq := bridge_sent;
  link_used := link_used + 1;
  bridge_sent := plus(bridge_sent, 1);
end;

rule "bridge sends an idle frame"
  link_used = 0
==>
begin
  link[0].kind := IDLE;
  link[0].good := true;
  link[0].seq := (bridge_sent + MODULUS - 1) % MODULUS;
  link_used := 1;
end;

rule "bridge takes the freed count"
  bridge_freed != tx_freed()
==>
begin
  assert distance(bridge_freed, tx_freed()) <= distance(bridge_freed, bridge_sent)
    "freed count runs ahead of frames sent";
  bridge_freed := tx_freed();
end;

ruleset seq: count_t do
  rule "frame fails its CRC"
    !calm & link_used > 0 & link[0].good
  ==>
  begin
    link[0].good := false;
    link[0].seq := seq;
  end;
end;

-- rx clock edge: frame commit, trailer, header, freed count, synchronizers

rule "rx clock edge"
  true
==>
var
  s: slot_t;
  f: frame_t;
  n: count_t;
  written: 0..2;
begin
  written := 0;

  -- frame commit, one cycle after its marker
  if commit_pending then
    s.marker := false;
    s.seq := commit_seq;
    commit(s);
    written := written + 1;
    expected := plus(commit_seq, 1);
    commit_pending := false;
    undefine commit_seq;
  end;

  -- trailer
  if header_valid then
    f := header;
    if f.good & !header_drop then
      if header_gap > 0 then
        written := written + 1;
        gap_count := plus(gap_count, header_gap - 1);
        if f.kind = DATA then
          commit_marker(f.seq);
          expected := f.seq;
          commit_pending := true;
          commit_seq := f.seq;
        else
          commit_marker(plus(f.seq, 1));
          expected := plus(f.seq, 1);
        end;
      elsif f.kind = DATA then
        s.marker := false;
        s.seq := f.seq;
        commit(s);
        written := written + 1;
        expected := plus(f.seq, 1);
      end;
    end;
    header_valid := false;
    undefine header;
    undefine header_gap;
    undefine header_drop;

  -- header
  elsif link_used > 0 & !commit_pending then
    f := link[0];
    link_pop();
    if training > 0 then
      -- the pattern is still on the wire, nothing is framed
    else
      if f.kind = DATA then
        n := distance(expected, f.seq);
      else
        n := distance(expected, plus(f.seq, 1));
      end;
      if f.good & f.kind = DATA & n >= SLOTS then
        error "data frame outside its credit window";
      end;
      if f.good & f.kind = IDLE & n > SLOTS then
        error "idle frame reports more frames than credits";
      end;
      header_valid := true;
      header := f;
      header_gap := n;
      -- the header is not yet checked, so nothing is committed before the
      -- trailer and no payload goes into a slot that the writer cannot see
      -- free
      if f.kind = DATA then
        header_drop := stop_sync[1] | room() < (n > 0 ? 2 : 1);
        if !header_drop then
          assert !owned[(write_count + (n > 0 ? 1 : 0)) % SLOTS]
            "payload written into a slot that the reader still owns";
        end;
      else
        header_drop := stop_sync[1] | (n > 0 & room() < 1);
      end;
    end;
  end;

  -- the freed count is the synchronized read count plus the gap credits,
  -- copied into the held value whenever the last copy has been taken
  if !offered then
    hold := plus(read_sync[1], gap_count);
    offered := true;
  end;

  -- stop from ctl, acknowledged once no frame is half committed
  stopped := stop_sync[1] & (stopped | (!commit_pending & !header_valid));
  stop_sync[1] := stop_sync[0];
  stop_sync[0] := ctl_state = CTL_STOP | ctl_state = CTL_FLUSH;

  if training > 0 then
    training := training - 1;
  end;

  read_sync[1] := read_sync[0];
  read_sync[0] := read_count;

  assert written <= 1 "write count crosses as Gray code and moves twice in a cycle";
end;

-- link recovery: the framer and training restart, and the frame being
-- received is lost. The writer, its synchronizers and the freed count are
-- kept, so a marker's frame is still committed. ctl runs one reset sequence
-- at a time
rule "rx reset"
  !calm & ctl_state = CTL_RUN
==>
begin
  header_valid := false;
  undefine header;
  undefine header_gap;
  undefine header_drop;
  training := TRAINING_CYCLES;
end;

-- dec clock edge: the reader releases at most one slot a cycle

procedure release();
var
  i: slot_index_t;
begin
  i := read_count % SLOTS;
  assert owned[i] "reader releases a slot it does not own";
  owned[i] := false;
  undefine ring[i];
  read_count := plus(read_count, 1);
end;

procedure read_head();
var
  i: slot_index_t;
begin
  i := read_count % SLOTS;
  assert owned[i] "reader reads a slot before it is committed";
  if ring[i].marker then
    reader_next := ring[i].seq;
  else
    -- after a flush any sequence number is taken, because the scheduler
    -- drains up to the next descriptor
    if !isundefined(reader_next) then
      assert ring[i].seq = reader_next "frame missing with no gap marker";
    end;
    reader_next := plus(ring[i].seq, 1);
  end;
  release();
end;

procedure dec_synchronizers();
begin
  write_sync[1] := write_sync[0];
  write_sync[0] := write_count;
  flush_sync[1] := flush_sync[0];
  flush_sync[0] := ctl_state = CTL_FLUSH;
end;

ruleset take: boolean do
  rule "dec clock edge"
    true
  ==>
  var start_read: count_t;
  begin
    start_read := read_count;
    if flush_sync[1] then
      -- flush walks the read count one slot a cycle, so that its Gray code
      -- stays valid and every flushed frame is counted as freed
      if write_sync[1] != read_count then
        release();
      else
        flush_done := true;
      end;
    else
      flush_done := false;
      if take & write_sync[1] != read_count then
        read_head();
      end;
    end;
    dec_synchronizers();
    assert distance(start_read, read_count) <= 1 "read count crosses as Gray code and moves twice in a cycle";
  end;
end;

-- tx clock edge

rule "tx clock edge"
  true
==>
begin
  if offered then
    tx_count := hold;
    offered := false;
  end;
end;

-- ctl: dec reset sequence

rule "dec reset requested"
  !calm & ctl_state = CTL_RUN
==>
begin
  ctl_state := CTL_STOP;
end;

rule "ctl clock edge"
  ctl_state != CTL_RUN
==>
begin
  -- both handshakes return to zero before the next request, because a
  -- late acknowledge of the last reset would otherwise start a flush while
  -- the writer still runs
  if ctl_state = CTL_STOP & stopped then
    ctl_state := CTL_FLUSH;
  elsif ctl_state = CTL_FLUSH & flush_done then
    assert write_count = read_count "flush left a frame in the buffer";
    -- the frames after the flush follow a gap that the scheduler drains
    undefine reader_next;
    ctl_state := CTL_RELEASE;
  elsif ctl_state = CTL_RELEASE & !stopped & !flush_done then
    ctl_state := CTL_RUN;
  end;
end;

-- properties

invariant "every accepted frame is in a slot or freed"
  (write_count + gap_count) % MODULUS = expected;

invariant "slots in use never exceed the partition"
  distance(read_count, write_count) <= SLOTS;

invariant "bridge never exceeds its credits"
  distance(bridge_freed, bridge_sent) <= SLOTS;

invariant "freed count never runs ahead of frames sent"
  distance(plus(read_count, gap_count), bridge_sent) <= SLOTS;

cover "marker and frame committed back to back"
  commit_pending;

cover "flush walks a full partition"
  flush_sync[1] & distance(read_count, write_count) = SLOTS;

liveness "bridge gets every credit back"
  calm & link_used = 0 & ctl_state = CTL_RUN
  & bridge_freed = bridge_sent & bridge_sent = expected;
