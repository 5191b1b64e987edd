const
  SLOTS: 2;
  TAGS: 3;
  CQ_ENTRIES: 4;
  CQ_ROWS: 8;
  HALF_RECORDS: 2;

  -- set to 0 for the deadlock check, since a core reset reaches the idle state from anywhere
  RESETS: 1;

type
  stream_t: 0..1;
  slot_t: 0..SLOTS - 1;
  tag_t: scalarset(TAGS);
  cq_t: 0..CQ_ENTRIES - 1;
  row_t: 0..CQ_ROWS;
  half_t: 0..1;
  count_t: 0..HALF_RECORDS;

  -- dword 3 of a completion entry, stale for a command from before a core reset
  word_r: record
    phase: boolean;
    cid: tag_t;
    stale: boolean;
  end;

  entry_r: record
    word: word_r;
    posted: boolean;
    first_row: boolean;
  end;

  read_r: record
    valid: boolean;
    word: word_r;
  end;

  kind_t: enum { Data, Index };
  tag_state_t: enum { TagFree, TagIssued, TagComplete };
  tag_r: record
    state: tag_state_t;
    kind: kind_t;
    stream: stream_t;
    slot: slot_t;
    half: half_t;
  end;

  record_r: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
  end;

  release_r: record
    valid: boolean;
    slot: slot_t;
  end;

  doorbell_r: record
    valid: boolean;
    value: cq_t;
  end;

  write_state_t: enum { WrIdle, WrRow0, WrRow1 };

  half_state_t: enum { HalfOpen, HalfFull, HalfIssued };
  half_r: record
    state: half_state_t;
    count: count_t;
  end;

  slot_state_t: enum { SlotFree, SlotHeld };
  ssd_state_t: enum { SsdNone, SsdLive, SsdStale };

  port_r: record
    valid: boolean;
    entry: cq_t;
    word: word_r;
  end;

var
  -- CQ memory, one entry per pair of rows
  cq: array[cq_t] of entry_r;

  -- u_cpl
  clear_row: row_t;
  cq_open: boolean;
  write_state: write_state_t;
  write_entry: cq_t;
  write_word: word_r;
  read1: read_r;
  read2: read_r;
  head: cq_t;
  expect: boolean;
  doorbell: doorbell_r;
  tag: array[tag_t] of tag_r;
  retire: array[stream_t] of slot_t;
  pending: record_r;
  release: array[stream_t] of release_r;

  -- u_index and u_cmd
  half: array[half_t] of half_r;
  current: half_t;
  index_next: half_t;
  run: boolean;

  -- partitions
  slot: array[stream_t] of array[slot_t] of slot_state_t;
  fill: array[stream_t] of slot_t;

  -- SSD and software
  ssd: array[tag_t] of ssd_state_t;
  port: port_r;
  ssd_tail: cq_t;
  ssd_phase: boolean;
  ssd_head: cq_t;
  queues: boolean;

  -- order of index records per stream
  recorded: array[stream_t] of slot_t;

  -- the tag argument of a clock edge that issues or posts nothing
  nobody: tag_t;

function next_cq(n: cq_t): cq_t;
begin
  return (n + 1) % CQ_ENTRIES;
end;

function next_slot(n: slot_t): slot_t;
begin
  return (n + 1) % SLOTS;
end;

function index_waiting(): boolean;
begin
  return exists h: half_t do half[h].state = HalfFull endexists;
end;

function is_oldest(t: tag_t; s: stream_t): boolean;
begin
  return tag[t].state = TagComplete & tag[t].kind = Data &
         tag[t].stream = s & tag[t].slot = retire[s];
end;

function can_retire(s: stream_t): boolean;
begin
  return !pending.valid & half[current].state = HalfOpen &
         exists t: tag_t do is_oldest(t, s) endexists;
end;

function slot_named(s: stream_t; k: slot_t): boolean;
begin
  return exists t: tag_t do
    (tag[t].state != TagFree | ssd[t] = SsdLive) & tag[t].kind = Data &
    tag[t].stream = s & tag[t].slot = k
  endexists;
end;

procedure reset_core();
begin
  clear_row := 0;
  cq_open := false;
  write_state := WrIdle;
  undefine write_entry;
  undefine write_word;
  undefine read1;
  read1.valid := false;
  undefine read2;
  read2.valid := false;
  head := 0;
  expect := true;
  undefine doorbell;
  doorbell.valid := false;
  for t: tag_t do
    undefine tag[t];
    tag[t].state := TagFree;
  end;
  undefine pending;
  pending.valid := false;
  for s: stream_t do
    retire[s] := 0;
    undefine release[s];
    release[s].valid := false;
    fill[s] := 0;
    recorded[s] := 0;
    for k: slot_t do
      slot[s][k] := SlotFree;
    end;
  end;
  for h: half_t do
    half[h].state := HalfOpen;
    half[h].count := 0;
  end;
  current := 0;
  index_next := 0;
  run := false;
end;

startstate
begin
  reset_core();
  clear_row := CQ_ROWS;
  cq_open := true;
  run := true;
  for e: cq_t do
    undefine cq[e];
    cq[e].word.phase := false;
    cq[e].word.stale := false;
    cq[e].posted := false;
    cq[e].first_row := true;
  end;
  for t: tag_t do
    ssd[t] := SsdNone;
  end;
  undefine port;
  port.valid := false;
  ssd_tail := 0;
  ssd_phase := true;
  ssd_head := 0;
  queues := true;
  undefine nobody;
end;

-- one clk_core edge with what u_cmd, software and the SSD do in that cycle
-- command 1 and 2 issue a block of stream 0 and 1, and 3 an index half, with tag n
-- post 1 puts a completion of tag t on cpl_, and 2 an abort of stale tag t
-- memory 1 is a fetch read of the index memory, and 2 a write of CTRL.flush

function command_allowed(command: 0..3; n: tag_t): boolean;
begin
  return run & tag[n].state = TagFree &
         ((command = 3 & half[index_next].state = HalfFull) |
          (command < 3 & !index_waiting() &
           slot[command - 1][fill[command - 1]] = SlotFree));
end;

function post_allowed(post: 0..2; t: tag_t): boolean;
begin
  return (!port.valid | (clear_row = CQ_ROWS & write_state != WrRow0)) &
         next_cq(ssd_tail) != ssd_head &
         ((post = 1 & ssd[t] = SsdLive) | (post = 2 & ssd[t] = SsdStale));
end;

function memory_allowed(memory: 0..2): boolean;
begin
  return (memory != 1 | pending.valid) &
         (memory != 2 | (half[current].state = HalfOpen & half[current].count > 0) | pending.valid);
end;

procedure clock(command: 0..3; post: 0..2; memory: 0..2; var n: tag_t; var t: tag_t);
var read: boolean;
    flush: boolean;
    ready: boolean;
    accept: boolean;
    issue: boolean;
    consume: boolean;
    retiring: boolean;
    winner: stream_t;
    retired: tag_t;
    done: tag_t;
    poll_word: word_r;
    new_word: word_r;
    arrive: array[stream_t] of release_r;
    ring: doorbell_r;
    row: 0..CQ_ROWS - 1;
    k: slot_t;
    h: half_t;
    s: stream_t;
begin
  read := memory = 1;
  flush := memory = 2;

  -- values seen in this cycle
  ready := clear_row = CQ_ROWS & write_state != WrRow0;
  accept := port.valid & ready;
  issue := clear_row = CQ_ROWS & write_state = WrIdle & cq_open;
  poll_word := cq[head].word;
  if poll_word.phase != expect then
    undefine poll_word.cid;
    undefine poll_word.stale;
  endif;
  consume := read2.valid & read2.word.phase = expect;

  retiring := false;
  if can_retire(0) then
    retiring := true;
    winner := 0;
  elsif can_retire(1) then
    retiring := true;
    winner := 1;
  endif;
  if retiring then
    for u: tag_t do
      if is_oldest(u, winner) then
        retired := u;
      endif;
    end;
  endif;

  for s2: stream_t do
    arrive[s2] := release[s2];
  end;
  ring := doorbell;

  -- CQ macro: clear, entry rows, poll read
  if clear_row < CQ_ROWS then
    row := clear_row;
    cq[row / 2].word.phase := false;
    undefine cq[row / 2].word.cid;
    cq[row / 2].word.stale := false;
    cq[row / 2].posted := false;
    cq[row / 2].first_row := true;
    clear_row := clear_row + 1;
  elsif write_state = WrRow0 then
    cq[write_entry].first_row := true;
    write_state := WrRow1;
  elsif write_state = WrRow1 then
    cq[write_entry].word := write_word;
    cq[write_entry].posted := !write_word.stale;
    write_state := WrIdle;
    undefine write_entry;
    undefine write_word;
  endif;

  -- completion port
  -- after a core reset, entries are taken and dropped until CTRL.run is set, because stale ones can still arrive
  if accept & !cq_open then
    undefine port;
    port.valid := false;
  elsif accept then
    write_state := WrRow0;
    write_entry := port.entry;
    write_word := port.word;
    cq[port.entry].first_row := false;
    undefine port;
    port.valid := false;
  endif;

  -- compare stage
  if consume then
    assert !cq[head].word.stale "stale completion taken after core reset";
    assert cq[head].posted "CQ entry taken that the SSD has not posted";
    assert cq[head].first_row "CQ entry taken before its first row is written";
    done := read2.word.cid;
    if tag[done].state = TagIssued then
      assert ssd[done] = SsdNone "tag completed while the SSD still holds its command";
      if tag[done].kind = Index then
        h := tag[done].half;
        assert half[h].state = HalfIssued "index completion for a half not issued";
        half[h].state := HalfOpen;
        half[h].count := 0;
        undefine tag[done];
        tag[done].state := TagFree;
      else
        tag[done].state := TagComplete;
      endif;
    endif;
    cq[head].posted := false;
    undefine cq[head].word.cid;
    head := next_cq(head);
    if head = 0 then
      expect := !expect;
    endif;
    doorbell.valid := true;
    doorbell.value := head;
  else
    undefine doorbell;
    doorbell.valid := false;
  endif;

  -- poll address and read register
  read2 := read1;
  if issue then
    read1.valid := true;
    read1.word := poll_word;
  else
    undefine read1;
    read1.valid := false;
  endif;

  -- reads issued before the head moved are dropped, or one entry would be taken twice
  if consume then
    undefine read1;
    read1.valid := false;
    undefine read2;
    read2.valid := false;
  endif;

  -- record write, then flush
  -- a flush in the cycle that a retirement starts can close the half, so the record waits for an open one
  if pending.valid & !read & half[current].state = HalfOpen then
    assert half[current].state = HalfOpen "record written into a half held for its command";
    assert pending.slot = recorded[pending.stream] "index record out of announcement order";
    recorded[pending.stream] := next_slot(recorded[pending.stream]);
    half[current].count := half[current].count + 1;
    if half[current].count = HALF_RECORDS then
      half[current].state := HalfFull;
      current := 1 - current;
    endif;
    undefine pending;
    pending.valid := false;
  endif;
  if flush & half[current].state = HalfOpen & half[current].count > 0 then
    half[current].state := HalfFull;
    current := 1 - current;
  endif;

  -- retirement
  for s2: stream_t do
    undefine release[s2];
    release[s2].valid := false;
  end;
  if retiring then
    pending.valid := true;
    pending.stream := winner;
    pending.slot := tag[retired].slot;
    release[winner].valid := true;
    release[winner].slot := tag[retired].slot;
    retire[winner] := next_slot(retire[winner]);
    undefine tag[retired];
    tag[retired].state := TagFree;
  endif;

  -- slot release at the partitions
  for s2: stream_t do
    if arrive[s2].valid then
      k := arrive[s2].slot;
      assert slot[s2][k] = SlotHeld "release of a slot that holds no block";
      slot[s2][k] := SlotFree;
    endif;
  end;

  -- u_cmd
  if command = 3 then
    h := index_next;
    tag[n].state := TagIssued;
    tag[n].kind := Index;
    undefine tag[n].stream;
    undefine tag[n].slot;
    tag[n].half := h;
    half[h].state := HalfIssued;
    index_next := 1 - index_next;
    ssd[n] := SsdLive;
  elsif command > 0 then
    s := command - 1;
    k := fill[s];
    assert !slot_named(s, k) "capture writes a slot that a command still names";
    slot[s][k] := SlotHeld;
    tag[n].state := TagIssued;
    tag[n].kind := Data;
    tag[n].stream := s;
    tag[n].slot := k;
    undefine tag[n].half;
    fill[s] := next_slot(fill[s]);
    ssd[n] := SsdLive;
  endif;

  -- SSD
  if ring.valid then
    ssd_head := ring.value;
  endif;
  if post > 0 then
    undefine new_word;
    new_word.phase := ssd_phase;
    new_word.cid := t;
    new_word.stale := post = 2;
    if post = 1 then
      if tag[t].kind = Data then
        assert slot[tag[t].stream][tag[t].slot] = SlotHeld "data fetched from a released slot";
      else
        assert half[tag[t].half].state = HalfIssued "index half fetched while it is not held for its command";
      endif;
    endif;
    ssd[t] := SsdNone;
    port.valid := true;
    port.entry := ssd_tail;
    port.word := new_word;
    ssd_tail := next_cq(ssd_tail);
    if ssd_tail = 0 then
      ssd_phase := !ssd_phase;
    endif;
  endif;
end;

ruleset memory: 0..2 do
  rule "clk_core"
    memory_allowed(memory)
  ==>
  begin
    clock(0, 0, memory, nobody, nobody);
  end;
end;

ruleset command: 1..3; n: tag_t; memory: 0..2 do
  rule "clk_core, u_cmd issues"
    command_allowed(command, n) & memory_allowed(memory)
  ==>
  begin
    clock(command, 0, memory, n, nobody);
  end;
end;

ruleset post: 1..2; t: tag_t; memory: 0..2 do
  rule "clk_core, SSD posts"
    post_allowed(post, t) & memory_allowed(memory)
  ==>
  begin
    clock(0, post, memory, nobody, t);
  end;
end;

ruleset command: 1..3; n: tag_t; post: 1..2; t: tag_t; memory: 0..2 do
  rule "clk_core, u_cmd issues, SSD posts"
    command_allowed(command, n) & post_allowed(post, t) & memory_allowed(memory)
  ==>
  begin
    clock(command, post, memory, n, t);
  end;
end;

-- every unit returns to idle, and the SSD keeps its commands as stale ones

rule "core reset"
  RESETS = 1
==>
begin
  reset_core();
  for t: tag_t do
    if ssd[t] = SsdLive then
      ssd[t] := SsdStale;
    endif;
  end;
  if port.valid then
    port.word.stale := true;
  endif;
  queues := false;
end;

-- software creates the I/O queues again once every entry that the SSD posted before has reached cpl_
rule "queues created again"
  !queues & !port.valid
==>
begin
  for t: tag_t do
    ssd[t] := SsdNone;
  end;
  ssd_tail := 0;
  ssd_phase := true;
  ssd_head := 0;
  queues := true;
end;

rule "CTRL.run set"
  queues & !run & clear_row = CQ_ROWS
==>
begin
  run := true;
  cq_open := true;
end;

-- properties

invariant "a tag holds one command"
  forall t: tag_t do
    ssd[t] = SsdLive -> tag[t].state = TagIssued
  endforall;

liveness "every block retires and every tag is freed"
  RESETS = 1 |
  run &
  (forall s: stream_t do
     forall k: slot_t do
       slot[s][k] = SlotFree
     endforall
   endforall) &
  (forall t: tag_t do
     tag[t].state = TagFree
   endforall);
