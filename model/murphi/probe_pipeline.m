-- Reference cache probe and read pipeline, one rule per clock cycle

const
  BYPASS: true;

  SETS: 2;
  WAYS: 2;
  MISSES: 3;
  QDEPTH: 3;
  BUFDEPTH: 2;
  FIFODEPTH: 4;
  LINES: 4;
  LOOKUPS: 4;

  NONE: LINES;
  INVALIDATE: LINES + 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  id_t: 0..MISSES-1;
  line_t: 0..LINES-1;
  beat_t: 0..1;
  seq_t: 0..LOOKUPS-1;
  fidx_t: 0..FIFODEPTH-1;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  -- both ways of a set sit in one tag word
  word_t: array [way_t] of tag_t;

  lookup_t: record
    line: line_t;
    seq: seq_t;
  end;

  -- tag read issued at the last edge, and what the macro returns
  read_t: record
    valid: boolean;
    index: fidx_t;
    word: word_t;
  end;

  -- tag data with the probe's ways in use, gathered during the tag read
  tagdata_t: record
    valid: boolean;
    word: word_t;
    rest: array [way_t] of boolean;
    head: array [way_t] of boolean;
    pushed: array [way_t] of boolean;
    miss_match: array [id_t] of boolean;
    dec_same: boolean;
    last_same: boolean;
    popped: boolean;
  end;

  decision_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    write: boolean;
    word: word_t;
    wait: boolean;
    id: id_t;
    line: line_t;
    seq: seq_t;
  end;

  lastwrite_t: record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;

  miss_t: record
    busy: boolean;
    issued: boolean;
    beat: beat_t;
    line: line_t;
    set: set_t;
    way: way_t;
  end;

  address_t: record
    valid: boolean;
    id: id_t;
  end;

  -- miss hand-off register
  request_t: record
    valid: boolean;
    id: id_t;
    line: line_t;
    set: set_t;
    way: way_t;
  end;

  fabric_t: record
    left: 0..2;
    line: line_t;
  end;

  port_t: record
    valid: boolean;
    id: id_t;
    line: line_t;
  end;

  beat_msg_t: record
    id: id_t;
    set: set_t;
    way: way_t;
    beat: beat_t;
    line: line_t;
  end;

  fill_t: record
    valid: boolean;
    id: id_t;
    set: set_t;
    way: way_t;
    beat: beat_t;
    line: line_t;
  end;

  entry_t: record
    set: set_t;
    way: way_t;
    wait: boolean;
    id: id_t;
    line: line_t;
    seq: seq_t;
  end;

  issue_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    line: line_t;
    seq: seq_t;
  end;

  state_t: record
    -- probe
    fifo: array [fidx_t] of lookup_t;
    fcount: 0..FIFODEPTH;
    rp: 0..FIFODEPTH;
    read: read_t;
    tagdata: tagdata_t;
    decision: decision_t;
    lastwrite: lastwrite_t;
    tags: array [set_t] of word_t;
    inv_req: boolean;
    inv_active: boolean;
    inv_set: set_t;
    -- lookup queue
    queue: array [0..QDEPTH-1] of entry_t;
    qcount: 0..QDEPTH;
    -- miss unit and fabric
    request: request_t;
    misses: array [id_t] of miss_t;
    arq: array [0..MISSES-1] of id_t;
    arcount: 0..MISSES;
    ar: address_t;
    fabric: array [id_t] of fabric_t;
    port: port_t;
    rready: boolean;
    buffer: array [0..BUFDEPTH-1] of beat_msg_t;
    bcount: 0..BUFDEPTH;
    fill: fill_t;
    -- read stage and data macros
    e1: issue_t;
    data: array [set_t] of array [way_t] of array [beat_t] of line_t;
    seq_in: 0..LOOKUPS;
    seq_out: 0..LOOKUPS;
    inv_used: boolean;
    finished: boolean;
  end;

var
  st: state_t;

function set_of(l: line_t): set_t;
begin
  if l = LINES - 1 then
    return 1;
  end;
  return 0;
end;

-- The compare's view of the head's tag word, through the bypass
function view_of(): word_t;
var
  view: word_t;
begin
  view := st.tagdata.word;
  if BYPASS then
    if st.lastwrite.valid & st.tagdata.last_same then
      view := st.lastwrite.word;
    end;
    if st.decision.valid & st.decision.write & st.tagdata.dec_same then
      view := st.decision.word;
    end;
  end;
  return view;
end;

-- The victim comes from the choice of the cycle only when the head misses
-- and every way of its view is valid. Every other cycle takes choice 0.
function victim_open(): boolean;
var
  view: word_t;
begin
  if !st.tagdata.valid then
    return false;
  end;
  view := view_of();
  for w: way_t do
    if !view[w].valid | view[w].line = st.fifo[0].line then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  undefine st;
  st.fcount := 0;
  st.rp := 0;
  st.read.valid := false;
  st.tagdata.valid := false;
  st.decision.valid := false;
  st.lastwrite.valid := false;
  for s: set_t do
    for w: way_t do
      st.tags[s][w].valid := false;
    end;
  end;
  st.request.valid := false;
  st.inv_req := false;
  st.inv_active := false;
  st.qcount := 0;
  for m: id_t do
    st.misses[m].busy := false;
    st.misses[m].issued := false;
    st.fabric[m].left := 0;
  end;
  st.arcount := 0;
  st.ar.valid := false;
  st.port.valid := false;
  st.rready := true;
  st.bcount := 0;
  st.fill.valid := false;
  st.e1.valid := false;
  st.seq_in := 0;
  st.seq_out := 0;
  st.inv_used := false;
  st.finished := false;
end;

-- Inputs of one cycle: a lookup line (or none, or an invalidation request),
-- the ID of a returning beat (or none), and pix_credit. The run is bounded
-- by its number of lookups and has at most one invalidation. The victim
-- among ways in use is the first free way from choice, which stands for the
-- set's own pointer, so every free way is tried.

ruleset lookup: 0..LINES+1; beat: 0..MISSES; credit: boolean; choice: way_t do
rule "cycle"
  !st.finished &
  (choice = 0 | victim_open()) &
  (lookup = NONE |
   (lookup = INVALIDATE & !st.inv_req & !st.inv_used) |
   (lookup < LINES & st.seq_in < LOOKUPS & !st.inv_req & st.fcount < FIFODEPTH &
    !st.inv_active)) &
  (beat = MISSES | (st.rready & st.fabric[beat].left > 0))
==>
var
  o: state_t;
  fill_done: boolean;
  s: set_t;
  line: line_t;
  view: word_t;
  hit: boolean;
  hit_way: way_t;
  used: array [way_t] of boolean;
  direct_view: word_t;
  direct_used: array [way_t] of boolean;
  direct_wait: boolean;
  read_set: set_t;
  found: boolean;
  victim: way_t;
  candidate: way_t;
  miss_ready: boolean;
  free_id: id_t;
  complete: boolean;
  replay: boolean;
  allocate: boolean;
  wait: boolean;
  wait_id: id_t;
  present: boolean;
  conflict: boolean;
  pop: boolean;
  grant: boolean;
  stray: boolean;
  push_beat: boolean;
  leave: boolean;
  tag_read: boolean;
  capture_index: 0..1;
  drained: boolean;
  decision: decision_t;
  entry: entry_t;
  gathered: tagdata_t;
  taken: array [id_t] of boolean;
  taken_set: array [id_t] of set_t;
  taken_way: array [id_t] of way_t;
begin
  o := st;

  -- Comb: a miss register is taken from the edge that loads the hand-off
  -- register, with the hand-off's set and way
  for m: id_t do
    taken[m] := o.misses[m].busy;
    if o.misses[m].busy then
      taken_set[m] := o.misses[m].set;
      taken_way[m] := o.misses[m].way;
    end;
  end;
  if o.request.valid then
    taken[o.request.id] := true;
    taken_set[o.request.id] := o.request.set;
    taken_way[o.request.id] := o.request.way;
  end;

  -- Comb: fill done
  fill_done := o.fill.valid & o.fill.beat = 1;

  -- Comb: compare and allocate (stage P3) on the head of the lookup FIFO
  complete := false;
  replay := false;
  allocate := false;
  undefine decision;
  decision.valid := false;
  if o.tagdata.valid then
    assert o.fcount > 0 "tag data without a lookup";
    line := o.fifo[0].line;
    s := set_of(line);

    view := view_of();
    direct_view := o.tagdata.word;
    if BYPASS then
      if o.lastwrite.valid & o.lastwrite.set = s then
        direct_view := o.lastwrite.word;
      end;
      if o.decision.valid & o.decision.write & o.decision.set = s then
        direct_view := o.decision.word;
      end;
    end;
    assert view = direct_view "bypass select differs from the set compare";

    hit := false;
    for w: way_t do
      if view[w].valid & view[w].line = line then
        hit := true;
        hit_way := w;
      end;
    end;

    -- ways in use from the gathered tables, with the last edge folded in
    for w: way_t do
      used[w] := o.tagdata.rest[w] | (o.tagdata.head[w] & !o.tagdata.popped) | o.tagdata.pushed[w];
      for m: id_t do
        if o.tagdata.miss_match[m] & taken[m] & taken_way[m] = w then
          used[w] := true;
        end;
      end;
      if o.decision.valid & o.tagdata.dec_same & o.decision.way = w then
        used[w] := true;
      end;
    end;

    for w: way_t do
      direct_used[w] := false;
      for i := 0 to QDEPTH - 1 do
        if i < o.qcount & o.queue[i].set = s & o.queue[i].way = w then
          direct_used[w] := true;
        end;
      end;
      for m: id_t do
        if taken[m] & taken_set[m] = s & taken_way[m] = w then
          direct_used[w] := true;
        end;
      end;
      if o.decision.valid & o.decision.set = s & o.decision.way = w then
        direct_used[w] := true;
      end;
      assert used[w] = direct_used[w] "gathered ways in use differ";
    end;

    miss_ready := false;
    for m: id_t do
      if !miss_ready & !taken[m] then
        miss_ready := true;
        free_id := m;
      end;
    end;

    found := false;
    if !hit then
      for w: way_t do
        if !found & !view[w].valid then
          found := true;
          victim := w;
        end;
      end;
      for k := 0 to WAYS - 1 do
        candidate := (choice + k) % WAYS;
        if !found & !used[candidate] then
          found := true;
          victim := candidate;
        end;
      end;
    end;

    if o.qcount + (o.decision.valid ? 1 : 0) >= QDEPTH then
      replay := true;
    elsif hit then
      complete := true;
    elsif found & miss_ready then
      complete := true;
      allocate := true;
    else
      replay := true;
    end;

    if complete then
      decision.valid := true;
      decision.set := s;
      decision.line := line;
      decision.seq := o.fifo[0].seq;
      if hit then
        decision.way := hit_way;
        decision.write := false;
        wait := false;
        for m: id_t do
          if o.tagdata.miss_match[m] & taken[m] & taken_way[m] = hit_way then
            if !(fill_done & o.fill.id = m) then
              wait := true;
            end;
            wait_id := m;
          end;
        end;
        if o.decision.valid & o.decision.write & o.tagdata.dec_same & o.decision.way = hit_way then
          wait := true;
          wait_id := o.decision.id;
        end;
        direct_wait := false;
        for m: id_t do
          if taken[m] & taken_set[m] = s & taken_way[m] = hit_way & !(fill_done & o.fill.id = m) then
            direct_wait := true;
          end;
        end;
        assert wait = direct_wait "gathered wait differs";
        decision.wait := wait;
        if wait then
          decision.id := wait_id;
        end;
      else
        assert !used[victim] "victim in use";
        decision.way := victim;
        decision.write := true;
        decision.word := view;
        decision.word[victim].valid := true;
        decision.word[victim].line := line;
        decision.wait := true;
        decision.id := free_id;
      end;
    end;
  end;

  -- Comb: read stage arbitration with the fill
  present := o.qcount > 0 & !o.queue[0].wait & credit;
  conflict := present & o.bcount > 0 & o.buffer[0].way = o.queue[0].way;
  pop := present & !(conflict & o.bcount = BUFDEPTH);
  grant := o.bcount > 0 & !(conflict & o.bcount < BUFDEPTH);

  -- Comb: beat at the port register
  stray := false;
  push_beat := false;
  leave := false;
  if o.port.valid then
    stray := !(o.misses[o.port.id].busy & o.misses[o.port.id].issued);
    push_beat := !stray & (o.bcount < BUFDEPTH | grant);
    leave := stray | push_beat;
  end;
  assert !stray "stray beat without a core reset";

  -- Comb: tag read, never in a cycle that writes the tags
  tag_read := o.rp < o.fcount & !(o.decision.valid & o.decision.write) & !o.inv_active;

  drained := o.fcount = 0 & !o.tagdata.valid & !o.decision.valid & o.qcount = 0 &
             !o.read.valid & !o.request.valid;
  for m: id_t do
    if o.misses[m].busy then
      drained := false;
    end;
  end;

  -- Edge: tag macro write and bypass register
  if o.decision.valid & o.decision.write then
    st.tags[o.decision.set] := o.decision.word;
    st.lastwrite.valid := true;
    st.lastwrite.set := o.decision.set;
    st.lastwrite.word := o.decision.word;
  else
    undefine st.lastwrite;
    st.lastwrite.valid := false;
  end;

  -- Edge: invalidation, one set a cycle
  if o.inv_active then
    for w: way_t do
      st.tags[o.inv_set][w].valid := false;
      undefine st.tags[o.inv_set][w].line;
      undefine st.data[o.inv_set][w];
    end;
    if o.inv_set = SETS - 1 then
      st.inv_active := false;
      st.inv_req := false;
      undefine st.inv_set;
    else
      st.inv_set := o.inv_set + 1;
    end;
  elsif o.inv_req & drained then
    st.inv_active := true;
    st.inv_set := 0;
  end;
  if lookup = INVALIDATE then
    st.inv_req := true;
    st.inv_used := true;
  end;

  -- Edge: data macros, read first and then the fill write
  if o.e1.valid then
    assert !(o.fill.valid & o.fill.way = o.e1.way) "read and fill on one data macro";
    assert o.e1.seq = o.seq_out "lookups out of order";
    assert o.data[o.e1.set][o.e1.way][0] = o.e1.line "read of another line, word 0";
    assert o.data[o.e1.set][o.e1.way][1] = o.e1.line "read of another line, word 1";
    st.seq_out := o.seq_out + 1;
  end;
  if o.fill.valid then
    assert o.misses[o.fill.id].busy "fill for a miss that is not waiting";
    assert o.tags[o.fill.set][o.fill.way].valid &
           o.tags[o.fill.set][o.fill.way].line = o.fill.line "fill into a way the miss does not own";
    for i := 0 to QDEPTH - 1 do
      if i < o.qcount & o.queue[i].set = o.fill.set & o.queue[i].way = o.fill.way then
        assert o.queue[i].wait & o.queue[i].id = o.fill.id "fill under a lookup that reads the way";
      end;
    end;
    st.data[o.fill.set][o.fill.way][o.fill.beat] := o.fill.line;
  end;

  -- Edge: read stage
  if pop then
    st.e1.valid := true;
    st.e1.set := o.queue[0].set;
    st.e1.way := o.queue[0].way;
    st.e1.line := o.queue[0].line;
    st.e1.seq := o.queue[0].seq;
  else
    undefine st.e1;
    st.e1.valid := false;
  end;

  -- Edge: lookup queue
  st.qcount := o.qcount;
  if pop then
    for i := 0 to QDEPTH - 2 do
      if i + 1 < o.qcount then
        st.queue[i] := o.queue[i + 1];
      else
        undefine st.queue[i];
      end;
    end;
    undefine st.queue[QDEPTH - 1];
    st.qcount := o.qcount - 1;
  end;
  if fill_done then
    for i := 0 to QDEPTH - 1 do
      if i < st.qcount & st.queue[i].wait & st.queue[i].id = o.fill.id then
        st.queue[i].wait := false;
        undefine st.queue[i].id;
      end;
    end;
  end;
  if o.decision.valid then
    entry.set := o.decision.set;
    entry.way := o.decision.way;
    entry.line := o.decision.line;
    entry.seq := o.decision.seq;
    entry.wait := o.decision.wait;
    if o.decision.wait then
      entry.id := o.decision.id;
      if fill_done & o.fill.id = o.decision.id then
        entry.wait := false;
        undefine entry.id;
      end;
    else
      undefine entry.id;
    end;
    assert st.qcount < QDEPTH "lookup queue overflow";
    st.queue[st.qcount] := entry;
    st.qcount := st.qcount + 1;
  end;

  -- Edge: miss registers and the AR channel (arready is always 1 here)
  if fill_done then
    st.misses[o.fill.id].busy := false;
    st.misses[o.fill.id].issued := false;
    undefine st.misses[o.fill.id].beat;
    undefine st.misses[o.fill.id].line;
    undefine st.misses[o.fill.id].set;
    undefine st.misses[o.fill.id].way;
  end;
  if o.ar.valid then
    assert st.misses[o.ar.id].busy & !st.misses[o.ar.id].issued "AR for a register that is not waiting";
    st.misses[o.ar.id].issued := true;
    assert o.fabric[o.ar.id].left = 0 "ID already outstanding";
    st.fabric[o.ar.id].left := 2;
    st.fabric[o.ar.id].line := o.misses[o.ar.id].line;
  end;
  st.arcount := o.arcount;
  if o.arcount > 0 then
    st.ar.valid := true;
    st.ar.id := o.arq[0];
    for i := 0 to MISSES - 2 do
      if i + 1 < o.arcount then
        st.arq[i] := o.arq[i + 1];
      else
        undefine st.arq[i];
      end;
    end;
    undefine st.arq[MISSES - 1];
    st.arcount := o.arcount - 1;
  else
    undefine st.ar;
    st.ar.valid := false;
  end;

  -- Edge: the hand-off register takes its miss register, and its AR goes
  -- straight to the AR register when the AR queue is empty
  if o.request.valid then
    assert !o.misses[o.request.id].busy "miss register taken twice";
    st.misses[o.request.id].busy := true;
    st.misses[o.request.id].issued := false;
    st.misses[o.request.id].beat := 0;
    st.misses[o.request.id].line := o.request.line;
    st.misses[o.request.id].set := o.request.set;
    st.misses[o.request.id].way := o.request.way;
    if o.arcount = 0 then
      st.ar.valid := true;
      st.ar.id := o.request.id;
    else
      st.arq[st.arcount] := o.request.id;
      st.arcount := st.arcount + 1;
    end;
  end;
  undefine st.request;
  st.request.valid := false;
  if allocate then
    assert !taken[free_id] "miss register taken twice";
    st.request.valid := true;
    st.request.id := free_id;
    st.request.line := line;
    st.request.set := s;
    st.request.way := victim;
    undefine st.data[s][victim];
  end;

  -- Edge: beat buffer, fill register and R port register
  st.bcount := o.bcount;
  if grant then
    st.fill.valid := true;
    st.fill.id := o.buffer[0].id;
    st.fill.set := o.buffer[0].set;
    st.fill.way := o.buffer[0].way;
    st.fill.beat := o.buffer[0].beat;
    st.fill.line := o.buffer[0].line;
    for i := 0 to BUFDEPTH - 2 do
      if i + 1 < o.bcount then
        st.buffer[i] := o.buffer[i + 1];
      else
        undefine st.buffer[i];
      end;
    end;
    undefine st.buffer[BUFDEPTH - 1];
    st.bcount := o.bcount - 1;
  else
    undefine st.fill;
    st.fill.valid := false;
  end;
  if push_beat then
    st.buffer[st.bcount].id := o.port.id;
    st.buffer[st.bcount].set := o.misses[o.port.id].set;
    st.buffer[st.bcount].way := o.misses[o.port.id].way;
    st.buffer[st.bcount].beat := o.misses[o.port.id].beat;
    st.buffer[st.bcount].line := o.port.line;
    st.bcount := st.bcount + 1;
    st.misses[o.port.id].beat := (o.misses[o.port.id].beat + 1) % 2;
  end;
  if beat < MISSES then
    assert !o.port.valid | leave "beat taken while the port register is held";
    st.port.valid := true;
    st.port.id := beat;
    st.port.line := o.fabric[beat].line;
    st.fabric[beat].left := o.fabric[beat].left - 1;
    if o.fabric[beat].left = 1 then
      undefine st.fabric[beat].line;
    end;
  elsif leave then
    undefine st.port;
    st.port.valid := false;
  end;
  st.rready := !(st.port.valid & st.bcount = BUFDEPTH);

  -- Edge: probe pipeline
  if complete then
    st.decision := decision;
    for i := 0 to FIFODEPTH - 2 do
      if i + 1 < o.fcount then
        st.fifo[i] := o.fifo[i + 1];
      else
        undefine st.fifo[i];
      end;
    end;
    undefine st.fifo[FIFODEPTH - 1];
    st.fcount := o.fcount - 1;
  else
    st.decision := decision;
    st.fcount := o.fcount;
  end;

  capture_index := complete ? 1 : 0;
  undefine st.tagdata;
  st.tagdata.valid := false;
  if !replay & o.read.valid then
    assert o.read.index = capture_index "tag data for no lookup";
    read_set := set_of(o.fifo[o.read.index].line);
    gathered.valid := true;
    gathered.word := o.read.word;
    for w: way_t do
      gathered.rest[w] := false;
      for i := 1 to QDEPTH - 1 do
        if i < o.qcount & o.queue[i].set = read_set & o.queue[i].way = w then
          gathered.rest[w] := true;
        end;
      end;
      gathered.head[w] := o.qcount > 0 & o.queue[0].set = read_set & o.queue[0].way = w;
      gathered.pushed[w] := o.decision.valid & o.decision.set = read_set & o.decision.way = w;
    end;
    for m: id_t do
      gathered.miss_match[m] := taken[m] & taken_set[m] = read_set;
    end;
    gathered.dec_same := complete & s = read_set;
    gathered.last_same := o.decision.valid & o.decision.write & o.decision.set = read_set;
    gathered.popped := pop;
    st.tagdata := gathered;
  end;

  undefine st.read;
  st.read.valid := false;
  if replay then
    st.rp := 0;
  else
    st.rp := o.rp - (complete ? 1 : 0);
    if tag_read then
      st.read.valid := true;
      st.read.index := o.rp - (complete ? 1 : 0);
      st.read.word := o.tags[set_of(o.fifo[o.rp].line)];
      st.rp := st.rp + 1;
    end;
  end;

  if lookup < LINES then
    st.fifo[st.fcount].line := lookup;
    st.fifo[st.fcount].seq := o.seq_in;
    st.fcount := st.fcount + 1;
    st.seq_in := o.seq_in + 1;
  end;
end;
end;

-- Properties

-- A tag as it stands once the pending tag write has landed
function tag_holds(s: set_t; w: way_t; l: line_t): boolean;
begin
  if st.decision.valid & st.decision.write & st.decision.set = s then
    return st.decision.word[w].valid & st.decision.word[w].line = l;
  end;
  return st.tags[s][w].valid & st.tags[s][w].line = l;
end;

invariant "one copy of a line per set"
  forall s: set_t do
    forall l: line_t do !(tag_holds(s, 0, l) & tag_holds(s, 1, l)) end
  end;

invariant "miss owns its way"
  forall m: id_t do
    !st.misses[m].busy |
    tag_holds(st.misses[m].set, st.misses[m].way, st.misses[m].line)
  end;

invariant "hand-off owns its way"
  !st.request.valid | tag_holds(st.request.set, st.request.way, st.request.line);

invariant "waiting lookup has its miss"
  forall i: 0..QDEPTH-1 do
    i >= st.qcount | !st.queue[i].wait |
    (st.misses[st.queue[i].id].busy &
     st.misses[st.queue[i].id].set = st.queue[i].set &
     st.misses[st.queue[i].id].way = st.queue[i].way &
     st.misses[st.queue[i].id].line = st.queue[i].line)
  end;

invariant "present lookup has its tag"
  forall i: 0..QDEPTH-1 do
    i >= st.qcount | st.queue[i].wait |
    tag_holds(st.queue[i].set, st.queue[i].way, st.queue[i].line)
  end;

-- Once every lookup has left and the pipeline is empty the run is over. The
-- rule toggles a flag so that this end state does not count as a deadlock,
-- while any other state whose every transition stutters does.

function drained(): boolean;
begin
  if st.fcount != 0 | st.qcount != 0 | st.bcount != 0 | st.port.valid | st.fill.valid |
     st.decision.valid | st.request.valid | st.e1.valid | st.inv_req | st.seq_out != LOOKUPS then
    return false;
  end;
  for m: id_t do
    if st.misses[m].busy then
      return false;
    end;
  end;
  return true;
end;

rule "end of run"
  drained()
==>
begin
  st.finished := !st.finished;
end;
