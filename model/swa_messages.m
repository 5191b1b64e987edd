const
  SLOTS: 2;
  CQ_ENTRIES: 4;
  SQ_ENTRIES: 4;
  HALF_RECORDS: 2;

type
  stream_t: scalarset(2);
  slot_t: 0..SLOTS - 1;
  tag_t: scalarset(3);
  seq_t: 0..3;
  cq_t: 0..CQ_ENTRIES - 1;
  sq_t: 0..SQ_ENTRIES - 1;
  half_t: 0..1;
  count_t: 0..HALF_RECORDS;

  kind_t: enum { Data, Index };

  -- a block (stream and block number) or an index half
  command_t: record
    kind: kind_t;
    stream: stream_t;
    seq: seq_t;
    half: half_t;
  end;

  slot_state_t: enum { SlotFree, SlotAnnounced, SlotCommanded, SlotReleasing };
  slot_r: record
    state: slot_state_t;
    seq: seq_t;
  end;

  stream_r: record
    fill: seq_t;
    take: seq_t;
    retire: seq_t;
    slot: array[slot_t] of slot_r;
  end;

  tag_state_t: enum { TagFree, TagIssued, TagComplete };
  tag_r: record
    state: tag_state_t;
    cmd: command_t;
  end;

  sq_r: record
    valid: boolean;
    cid: tag_t;
    cmd: command_t;
  end;

  ssd_state_t: enum { SsdIdle, SsdQueued };
  ssd_r: record
    state: ssd_state_t;
    cmd: command_t;
  end;

  cq_r: record
    phase: boolean;
    known: boolean;
    cid: tag_t;
    posted: boolean;
  end;

  half_state_t: enum { HalfOpen, HalfFull, HalfIssued };
  half_r: record
    state: half_state_t;
    count: count_t;
  end;

var
  stream: array[stream_t] of stream_r;
  tag: array[tag_t] of tag_r;

  sq: array[sq_t] of sq_r;
  sq_tail: sq_t;

  ssd: array[tag_t] of ssd_r;
  ssd_sq_head: sq_t;
  ssd_cq_tail: cq_t;
  ssd_cq_phase: boolean;
  unknown_left: 0..1;

  cq: array[cq_t] of cq_r;
  cq_head: cq_t;
  cq_phase: boolean;

  half: array[half_t] of half_r;
  current: half_t;

  index_next: half_t;

function next_seq(n: seq_t): seq_t;
begin
  return (n + 1) % 4;
end;

function next_sq(n: sq_t): sq_t;
begin
  return (n + 1) % SQ_ENTRIES;
end;

function next_cq(n: cq_t): cq_t;
begin
  return (n + 1) % CQ_ENTRIES;
end;

function index_waiting(): boolean;
begin
  return exists h: half_t do half[h].state = HalfFull endexists;
end;

-- a data command or read still names this slot
function slot_named(s: stream_t; k: slot_t): boolean;
begin
  return (exists t: tag_t do
            ssd[t].state != SsdIdle & ssd[t].cmd.kind = Data &
            ssd[t].cmd.stream = s & ssd[t].cmd.seq % SLOTS = k
          endexists)
       | (exists e: sq_t do
            sq[e].valid & sq[e].cmd.kind = Data &
            sq[e].cmd.stream = s & sq[e].cmd.seq % SLOTS = k
          endexists)
       | (exists t: tag_t do
            tag[t].state != TagFree & tag[t].cmd.kind = Data &
            tag[t].cmd.stream = s & tag[t].cmd.seq % SLOTS = k
          endexists);
end;

function sq_pending(): 0..SQ_ENTRIES;
var n: 0..SQ_ENTRIES;
begin
  n := 0;
  for e: sq_t do
    if sq[e].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure free_tag(t: tag_t);
begin
  tag[t].state := TagFree;
  undefine tag[t].cmd;
end;

procedure write_sq(t: tag_t);
begin
  assert !sq[sq_tail].valid "SQ entry overwritten before the SSD fetched it";
  assert sq_pending() < SQ_ENTRIES - 1 "SQ tail would reach the SSD's head";
  sq[sq_tail].valid := true;
  sq[sq_tail].cid := t;
  sq[sq_tail].cmd := tag[t].cmd;
  sq_tail := next_sq(sq_tail);
end;

startstate
begin
  for s: stream_t do
    stream[s].fill := 0;
    stream[s].take := 0;
    stream[s].retire := 0;
    for k: slot_t do
      stream[s].slot[k].state := SlotFree;
      undefine stream[s].slot[k].seq;
    end;
  end;

  for t: tag_t do
    undefine tag[t];
    tag[t].state := TagFree;
    undefine ssd[t];
    ssd[t].state := SsdIdle;
  end;

  for e: sq_t do
    undefine sq[e];
    sq[e].valid := false;
  end;
  sq_tail := 0;
  ssd_sq_head := 0;

  for e: cq_t do
    undefine cq[e];
    cq[e].phase := false;
    cq[e].posted := false;
  end;
  cq_head := 0;
  cq_phase := true;
  ssd_cq_tail := 0;
  ssd_cq_phase := true;
  unknown_left := 1;

  for h: half_t do
    half[h].state := HalfOpen;
    half[h].count := 0;
  end;
  current := 0;
  index_next := 0;
end;

-- capture closes a block into the next slot and announces it

ruleset s: stream_t do
  rule "capture block"
    stream[s].slot[stream[s].fill % SLOTS].state = SlotFree
  ==>
  var k: slot_t;
  begin
    k := stream[s].fill % SLOTS;
    assert !slot_named(s, k) "capture writes a slot that a command still names";
    stream[s].slot[k].state := SlotAnnounced;
    stream[s].slot[k].seq := stream[s].fill;
    stream[s].fill := next_seq(stream[s].fill);
  end;
end;

-- u_cmd, index half first

ruleset h: half_t; t: tag_t do
  rule "index command"
    half[h].state = HalfFull & h = index_next & tag[t].state = TagFree
  ==>
  begin
    assert h = index_next "index halves issued out of ring order";
    index_next := 1 - index_next;
    tag[t].state := TagIssued;
    undefine tag[t].cmd;
    tag[t].cmd.kind := Index;
    tag[t].cmd.half := h;
    write_sq(t);
    half[h].state := HalfIssued;
  end;
end;

ruleset s: stream_t; t: tag_t do
  rule "block command"
    !index_waiting() & tag[t].state = TagFree &
    stream[s].slot[stream[s].take % SLOTS].state = SlotAnnounced
  ==>
  var k: slot_t;
  begin
    k := stream[s].take % SLOTS;
    assert stream[s].slot[k].seq = stream[s].take "block announced out of order";
    tag[t].state := TagIssued;
    undefine tag[t].cmd;
    tag[t].cmd.kind := Data;
    tag[t].cmd.stream := s;
    tag[t].cmd.seq := stream[s].take;
    write_sq(t);
    stream[s].slot[k].state := SlotCommanded;
    stream[s].take := next_seq(stream[s].take);
  end;
end;

-- SSD fetches the SQ in order and completes in any order

rule "SSD fetches SQ entry"
  ssd_sq_head != sq_tail
==>
var t: tag_t;
begin
  assert sq[ssd_sq_head].valid "SSD fetches an SQ entry that holds no announced command";
  t := sq[ssd_sq_head].cid;
  assert ssd[t].state = SsdIdle "tag used by two commands at once";
  ssd[t].state := SsdQueued;
  ssd[t].cmd := sq[ssd_sq_head].cmd;
  undefine sq[ssd_sq_head];
  sq[ssd_sq_head].valid := false;
  ssd_sq_head := next_sq(ssd_sq_head);
end;

-- a failed command may complete before any of its data is read
ruleset t: tag_t; failed: boolean do
  rule "SSD completes"
    ssd[t].state = SsdQueued & next_cq(ssd_cq_tail) != cq_head
  ==>
  var s: stream_t;
      k: slot_t;
      h: half_t;
  begin
    if !failed then
      if ssd[t].cmd.kind = Data then
        s := ssd[t].cmd.stream;
        k := ssd[t].cmd.seq % SLOTS;
        assert stream[s].slot[k].state = SlotCommanded "data fetched from a slot that is not announced or already released";
        assert stream[s].slot[k].seq = ssd[t].cmd.seq "data fetched from a reused slot";
      else
        h := ssd[t].cmd.half;
        assert half[h].state = HalfIssued "index half fetched while it is not held for its command";
      endif;
    endif;

    cq[ssd_cq_tail].phase := ssd_cq_phase;
    cq[ssd_cq_tail].known := true;
    cq[ssd_cq_tail].cid := t;
    cq[ssd_cq_tail].posted := true;
    ssd_cq_tail := next_cq(ssd_cq_tail);
    if ssd_cq_tail = 0 then
      ssd_cq_phase := !ssd_cq_phase;
    endif;
    undefine ssd[t];
    ssd[t].state := SsdIdle;
  end;
end;

rule "SSD posts an unknown CID"
  unknown_left > 0 & next_cq(ssd_cq_tail) != cq_head
==>
begin
  unknown_left := unknown_left - 1;
  cq[ssd_cq_tail].phase := ssd_cq_phase;
  cq[ssd_cq_tail].known := false;
  undefine cq[ssd_cq_tail].cid;
  cq[ssd_cq_tail].posted := true;
  ssd_cq_tail := next_cq(ssd_cq_tail);
  if ssd_cq_tail = 0 then
    ssd_cq_phase := !ssd_cq_phase;
  endif;
end;

-- u_cpl

rule "u_cpl consumes CQ entry"
  cq[cq_head].phase = cq_phase
==>
var t: tag_t;
    h: half_t;
begin
  assert cq[cq_head].posted "stale CQ entry taken";
  if cq[cq_head].known then
    t := cq[cq_head].cid;
    if tag[t].state = TagIssued then
      if tag[t].cmd.kind = Index then
        h := tag[t].cmd.half;
        assert half[h].state = HalfIssued "index completion for a half not issued";
        half[h].state := HalfOpen;
        half[h].count := 0;
        free_tag(t);
      else
        tag[t].state := TagComplete;
      endif;
    endif;
  endif;
  cq[cq_head].posted := false;
  undefine cq[cq_head].known;
  undefine cq[cq_head].cid;
  cq_head := next_cq(cq_head);
  if cq_head = 0 then
    cq_phase := !cq_phase;
  endif;
end;

ruleset t: tag_t do
  rule "u_cpl retires block"
    tag[t].state = TagComplete & tag[t].cmd.kind = Data &
    tag[t].cmd.seq = stream[tag[t].cmd.stream].retire &
    half[current].state = HalfOpen
  ==>
  var s: stream_t;
      k: slot_t;
  begin
    s := tag[t].cmd.stream;
    k := tag[t].cmd.seq % SLOTS;
    half[current].count := half[current].count + 1;
    if half[current].count = HALF_RECORDS then
      half[current].state := HalfFull;
      current := 1 - current;
    endif;
    assert stream[s].slot[k].state = SlotCommanded "release of a slot that holds no command";
    assert stream[s].slot[k].seq = tag[t].cmd.seq "retired block is not the slot's block";
    stream[s].slot[k].state := SlotReleasing;
    stream[s].retire := next_seq(stream[s].retire);
    free_tag(t);
  end;
end;

ruleset s: stream_t; k: slot_t do
  rule "slot release arrives"
    stream[s].slot[k].state = SlotReleasing
  ==>
  begin
    stream[s].slot[k].state := SlotFree;
    undefine stream[s].slot[k].seq;
  end;
end;

rule "CTRL.flush"
  half[current].state = HalfOpen & half[current].count > 0
==>
begin
  half[current].state := HalfFull;
  current := 1 - current;
end;

-- properties

invariant "at most two blocks of a stream between capture and release"
  forall s: stream_t do
    (stream[s].fill + 4 - stream[s].retire) % 4 <= SLOTS
  endforall;

invariant "a tag holds one command"
  forall t: tag_t do
    ssd[t].state != SsdIdle -> tag[t].state = TagIssued
  endforall;

liveness "every announced block retires and every tag is freed"
  (forall s: stream_t do
     forall k: slot_t do
       stream[s].slot[k].state = SlotFree
     endforall
   endforall)
  & (forall t: tag_t do
       tag[t].state = TagFree
     endforall);
