-- Reference cache miss protocol: probe, miss registers, AXI read fabric,
-- beat buffer, fills, lookup queue, invalidation and core reset

const
  SETS: 2;
  WAYS: 2;
  MISSES: 3;
  QDEPTH: 3;
  BUFDEPTH: 2;
  LINES: 4;
  SEQS: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  id_t: 0..MISSES-1;
  line_t: 0..LINES-1;
  beat_t: 0..1;
  seq_t: 0..SEQS-1;
  qcount_t: 0..QDEPTH;
  bcount_t: 0..BUFDEPTH;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  miss_state_t: enum { M_FREE, M_ALLOC, M_WAIT };

  miss_t: record
    state: miss_state_t;
    line: line_t;
    set: set_t;
    way: way_t;
    beats: 0..2;
  end;

  entry_t: record
    set: set_t;
    way: way_t;
    wait: boolean;
    id: id_t;
    line: line_t;
    seq: seq_t;
  end;

  lookup_t: record
    valid: boolean;
    line: line_t;
    seq: seq_t;
  end;

  -- one outstanding read per ID, as the fabric sees it
  read_t: record
    left: 0..2;
    line: line_t;
    stale: boolean;
  end;

  beat_msg_t: record
    id: id_t;
    beat: beat_t;
    data: line_t;
  end;

var
  tags: array [set_t] of array [way_t] of tag_t;
  data: array [set_t] of array [way_t] of array [beat_t] of line_t;
  incoming: lookup_t;
  misses: array [id_t] of miss_t;
  queue: array [0..QDEPTH-1] of entry_t;
  qcount: qcount_t;
  buffer: array [0..BUFDEPTH-1] of beat_msg_t;
  bcount: bcount_t;
  fabric: array [id_t] of read_t;
  seq_in: seq_t;
  seq_out: seq_t;
  inv_pending: boolean;
  clearing: boolean;
  reset_used: boolean;
  stray_seen: boolean;

function set_of(l: line_t): set_t;
begin
  if l = LINES - 1 then
    return 1;
  end;
  return 0;
end;

function way_used(s: set_t; w: way_t): boolean;
begin
  for i := 0 to QDEPTH - 1 do
    if i < qcount & queue[i].set = s & queue[i].way = w then
      return true;
    end;
  end;
  for m: id_t do
    if misses[m].state != M_FREE & misses[m].set = s & misses[m].way = w then
      return true;
    end;
  end;
  return false;
end;

function busy_count(): 0..MISSES;
var n: 0..MISSES;
begin
  n := 0;
  for m: id_t do
    if misses[m].state != M_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_tags();
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].line;
      undefine data[s][w];
    end;
  end;
end;

procedure free_miss(m: id_t);
begin
  misses[m].state := M_FREE;
  undefine misses[m].line;
  undefine misses[m].set;
  undefine misses[m].way;
  undefine misses[m].beats;
end;

procedure pop_queue();
begin
  for i := 0 to QDEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QDEPTH - 1];
  qcount := qcount - 1;
end;

procedure pop_buffer();
begin
  for i := 0 to BUFDEPTH - 2 do
    buffer[i] := buffer[i + 1];
  end;
  undefine buffer[BUFDEPTH - 1];
  bcount := bcount - 1;
end;

procedure reset_block();
begin
  clear_tags();
  undefine incoming;
  incoming.valid := false;
  for m: id_t do
    free_miss(m);
  end;
  undefine queue;
  qcount := 0;
  undefine buffer;
  bcount := 0;
  seq_in := 0;
  seq_out := 0;
  inv_pending := false;
end;

startstate
begin
  reset_block();
  for m: id_t do
    fabric[m].left := 0;
    undefine fabric[m].line;
    fabric[m].stale := false;
  end;
  clearing := false;
  reset_used := false;
  stray_seen := false;
end;

-- Lookup from the fetch planner

ruleset l: line_t do
  rule "lookup"
    !incoming.valid & !inv_pending & !clearing
  ==>
  begin
    incoming.valid := true;
    incoming.line := l;
    incoming.seq := seq_in;
    seq_in := (seq_in + 1) % SEQS;
  end;
end;

-- Probe: hit, or allocate a way and a miss register, then queue the lookup

function probe_hit(l: line_t): boolean;
begin
  for w: way_t do
    if tags[set_of(l)][w].valid & tags[set_of(l)][w].line = l then
      return true;
    end;
  end;
  return false;
end;

-- A miss takes the first invalid way. With every way valid it may take any
-- way that is not in use, which covers every pointer policy.
function victim_allowed(s: set_t; v: way_t): boolean;
begin
  for w: way_t do
    if !tags[s][w].valid then
      return w = v;
    end;
  end;
  return !way_used(s, v);
end;

function miss_free(): boolean;
begin
  for m: id_t do
    if misses[m].state = M_FREE then
      return true;
    end;
  end;
  return false;
end;

-- A miss stalls while every way of its set is in use or no miss register
-- is free, so the rule is disabled then. A hit takes victim 0 only.

ruleset victim: way_t do
rule "probe"
  incoming.valid & qcount < QDEPTH &
  ((probe_hit(incoming.line) & victim = 0) |
   (!probe_hit(incoming.line) & victim_allowed(set_of(incoming.line), victim) & miss_free()))
==>
var
  s: set_t;
  way: way_t;
  found: boolean;
  m: id_t;
  entry: entry_t;
begin
  s := set_of(incoming.line);
  entry.set := s;
  entry.line := incoming.line;
  entry.seq := incoming.seq;

  if probe_hit(incoming.line) then
    for w: way_t do
      if tags[s][w].valid & tags[s][w].line = incoming.line then
        way := w;
      end;
    end;
    entry.way := way;
    entry.wait := false;
    undefine entry.id;
    for n: id_t do
      if misses[n].state != M_FREE & misses[n].set = s & misses[n].way = way then
        entry.wait := true;
        entry.id := n;
      end;
    end;
  else
    way := victim;
    assert !way_used(s, way) "victim in use";

    found := false;
    for n: id_t do
      if !found & misses[n].state = M_FREE then
        found := true;
        m := n;
      end;
    end;

    tags[s][way].valid := true;
    tags[s][way].line := incoming.line;
    undefine data[s][way];
    misses[m].state := M_ALLOC;
    misses[m].line := incoming.line;
    misses[m].set := s;
    misses[m].way := way;
    misses[m].beats := 0;
    entry.way := way;
    entry.wait := true;
    entry.id := m;
  end;

  queue[qcount] := entry;
  qcount := qcount + 1;
  undefine incoming;
  incoming.valid := false;
end;
end;

-- AR request, any order

ruleset m: id_t do
  rule "ar"
    misses[m].state = M_ALLOC & !clearing
  ==>
  begin
    assert fabric[m].left = 0 "ID reused while a beat of it is on the wire";
    misses[m].state := M_WAIT;
    fabric[m].left := 2;
    fabric[m].line := misses[m].line;
    fabric[m].stale := false;
  end;
end;

-- Beats of any ID, reordered and interleaved, while rready is high

ruleset m: id_t do
  rule "beat"
    fabric[m].left > 0 & bcount < BUFDEPTH
  ==>
  begin
    if misses[m].state = M_WAIT then
      assert misses[m].beats < 2 "beat beyond the burst";
      buffer[bcount].id := m;
      buffer[bcount].beat := misses[m].beats;
      buffer[bcount].data := fabric[m].line;
      bcount := bcount + 1;
      misses[m].beats := misses[m].beats + 1;
    else
      stray_seen := true;
    end;
    fabric[m].left := fabric[m].left - 1;
    if fabric[m].left = 0 then
      undefine fabric[m].line;
      fabric[m].stale := false;
    end;
  end;
end;

-- Fill from the head of the beat buffer

rule "fill"
  bcount > 0
==>
var
  m: id_t;
  s: set_t;
  w: way_t;
begin
  m := buffer[0].id;
  assert misses[m].state = M_WAIT "fill for a miss that is not waiting";
  s := misses[m].set;
  w := misses[m].way;
  assert tags[s][w].valid & tags[s][w].line = misses[m].line "fill into a way the miss does not own";
  for n: id_t do
    if n != m & misses[n].state != M_FREE then
      assert !(misses[n].set = s & misses[n].way = w) "two misses own one way";
    end;
  end;
  for i := 0 to QDEPTH - 1 do
    if i < qcount & queue[i].set = s & queue[i].way = w then
      assert queue[i].wait & queue[i].id = m "fill under a lookup that reads the way";
    end;
  end;

  data[s][w][buffer[0].beat] := buffer[0].data;
  if buffer[0].beat = 1 then
    for i := 0 to QDEPTH - 1 do
      if i < qcount & queue[i].wait & queue[i].id = m then
        queue[i].wait := false;
        undefine queue[i].id;
      end;
    end;
    free_miss(m);
  end;
  pop_buffer();
end;

-- Read stage takes the head once its line is present

rule "read"
  qcount > 0 & !queue[0].wait
==>
begin
  assert queue[0].seq = seq_out "lookups out of order";
  assert data[queue[0].set][queue[0].way][0] = queue[0].line "read of another line, word 0";
  assert data[queue[0].set][queue[0].way][1] = queue[0].line "read of another line, word 1";
  seq_out := (seq_out + 1) % SEQS;
  pop_queue();
end;

-- Picture start: request, then invalidation once drained

rule "invalidate request"
  !inv_pending & !clearing
==>
begin
  inv_pending := true;
end;

rule "invalidate"
  inv_pending & !incoming.valid & qcount = 0 & busy_count() = 0
==>
begin
  clear_tags();
  inv_pending := false;
end;

-- Core reset: the block and the fabric's port are reset together. A beat
-- already on the wire can still arrive while the tags are being cleared.

rule "core reset"
  !reset_used
==>
begin
  reset_used := true;
  reset_block();
  clearing := true;
  for m: id_t do
    if fabric[m].left > 0 then
      fabric[m].left := 1;
      fabric[m].stale := true;
    end;
  end;
end;

rule "clear done"
  clearing
==>
begin
  clearing := false;
  for m: id_t do
    fabric[m].left := 0;
    undefine fabric[m].line;
    fabric[m].stale := false;
  end;
end;

-- Properties

invariant "one copy of a line per set"
  forall s: set_t do
    !(tags[s][0].valid & tags[s][1].valid & tags[s][0].line = tags[s][1].line)
  end;

invariant "miss owns its way"
  forall m: id_t do
    misses[m].state = M_FREE |
    (tags[misses[m].set][misses[m].way].valid &
     tags[misses[m].set][misses[m].way].line = misses[m].line)
  end;

invariant "waiting lookup has its miss"
  forall i: 0..QDEPTH-1 do
    i >= qcount | !queue[i].wait |
    (misses[queue[i].id].state != M_FREE &
     misses[queue[i].id].set = queue[i].set &
     misses[queue[i].id].way = queue[i].way &
     misses[queue[i].id].line = queue[i].line)
  end;

invariant "present lookup has its tag"
  forall i: 0..QDEPTH-1 do
    i >= qcount | queue[i].wait |
    (tags[queue[i].set][queue[i].way].valid &
     tags[queue[i].set][queue[i].way].line = queue[i].line)
  end;

liveness "drains"
  !incoming.valid & qcount = 0 & busy_count() = 0 & bcount = 0;
