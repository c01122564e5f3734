const
  QUEUES: 1;
  GROUP_SIZE: 1;
  WINDOW: 2;
  SEQS: 6;
  PICK_FIFO: 4;

  VERDICT_MARKS: false;
  HOLD: true;
  GIVE_WAY: false;
  DROPS: true;
  HOLES: true;

  FORWARD: true;
  WAKE_ON_MARK: true;

type
  Queue: 0..QUEUES-1;
  Group: 0..QUEUES/GROUP_SIZE-1;
  Member: 0..GROUP_SIZE-1;
  Seq: 0..SEQS-1;
  Slot: 0..WINDOW-1;
  Thread: 0..1;
  FifoIndex: 0..PICK_FIFO-1;
  FifoCount: 0..PICK_FIFO;

  Code: enum {EMPTY, GOOD, BAD};
  MarkKind: enum {VERDICT_MARK, END_MARK};
  Look: enum {FIRST_LOOK, SECOND_LOOK};
  Kind: enum {READY, DROPPED, HOLE};

  Entry: record
    verdict: Code;
    ending: Code;
  end;

  QueueState: record
    head: Seq;
    tail: Seq;
    entries: array[Slot] of Entry;
    wake: boolean;
    wake_next: boolean;
    busy: boolean;
    armed: boolean;
  end;

  Choice: record
    any: boolean;
    member: Member;
  end;

  GroupPick: record
    valid: boolean;
    group: Group;
    member: Member;
  end;

  QueuePick: record
    valid: boolean;
    queue: Queue;
  end;

  Pick: record
    valid: boolean;
    queue: Queue;
    head: Seq;
    tail: Seq;
  end;

  ThreadState: record
    active: boolean;
    queue: Queue;
    h: Seq;
    tail: Seq;
    look: Look;
    read: boolean;
    reserved: boolean;
    held: boolean;
    expired: boolean;
    verdict: Code;
    ending: Code;
    ending_run: boolean;
    end_held: boolean;
    end_armed: boolean;
  end;

  Mark: record
    valid: boolean;
    kind: MarkKind;
    queue: Queue;
    seq: Seq;
    code: Code;
    live: boolean;
  end;

  Release: record
    valid: boolean;
    queue: Queue;
    seq: Seq;
  end;

  -- ghost record of a frame: its marks still to come and the marks written for it
  Frame: record
    live: boolean;
    verdict_pending: boolean;
    end_pending: boolean;
    verdict: Code;
    ending: Code;
  end;

  State: record
    phase: Thread;
    queues: array[Queue] of QueueState;
    member_pointer: array[Group] of Member;
    group_pointer: Group;
    p0: array[Group] of Choice;
    p1: GroupPick;
    p2: QueuePick;
    p3: Pick;
    fifo: array[FifoIndex] of Pick;
    fifo_count: FifoCount;
    fifo_out: Pick;
    threads: array[Thread] of ThreadState;
    m1: Mark;
    m2: Mark;
    m3: Mark;
    rel1: Release;
    rel2: Release;
    frames: array[Queue] of array[Seq] of Frame;
    next_release: array[Queue] of Seq;
  end;

var
  st: State;

-- helpers

function slot(s: Seq): Slot;
begin
  return s % WINDOW;
end;

function distance(first: Seq; last: Seq): Seq;
begin
  return (last + SEQS - first) % SEQS;
end;

function queue_of(g: Group; m: Member): Queue;
begin
  return g * GROUP_SIZE + m;
end;

function group_of(q: Queue): Group;
begin
  return q / GROUP_SIZE;
end;

function same(r: Release; q: Queue; s: Seq): boolean;
begin
  return r.valid & r.queue = q & r.seq = s;
end;

function mark_in_pipeline(q: Queue; s: Seq): boolean;
begin
  return (st.m1.valid & st.m1.queue = q & st.m1.seq = s)
       | (st.m2.valid & st.m2.queue = q & st.m2.seq = s)
       | (st.m3.valid & st.m3.queue = q & st.m3.seq = s);
end;

function marks_outstanding(q: Queue; s: Seq): boolean;
begin
  return st.frames[q][s].verdict_pending | st.frames[q][s].end_pending
       | mark_in_pipeline(q, s);
end;

-- a late mark must stay recognisably old, which the 16-bit sequence number
-- guarantees in the design, so the tail stops short of aliasing a pending mark
function may_reserve(q: Queue): boolean;
var t: Seq;
begin
  t := st.queues[q].tail;
  if distance(st.queues[q].head, t) >= WINDOW then
    return false;
  endif;
  for s: Seq do
    if marks_outstanding(q, s) & (s = t | distance(s, t) + 1 > SEQS - WINDOW) then
      return false;
    endif;
  endfor;
  return !st.frames[q][t].live;
end;

function releasable_head(q: Queue): boolean;
var f: Frame;
begin
  if st.next_release[q] = st.queues[q].tail then
    return false;
  endif;
  f := st.frames[q][st.next_release[q]];
  return (f.verdict = GOOD & f.ending = GOOD) | f.verdict = BAD | f.ending = BAD;
end;

-- a mark input is a good verdict, a drop verdict or a good end report; without
-- verdict marks the verdict is written good by the reservation, as for an
-- exception frame, and the drop input is a bad end report
function mark_queue(input: 0..QUEUES * SEQS * 3): Queue;
begin
  return (input - 1) / (SEQS * 3);
end;

function mark_seq(input: 0..QUEUES * SEQS * 3): Seq;
begin
  return ((input - 1) / 3) % SEQS;
end;

function mark_allowed(input: 0..QUEUES * SEQS * 3): boolean;
begin
  if input = 0 then
    return true;
  elsif (!DROPS & (input - 1) % 3 = 1) | (!VERDICT_MARKS & (input - 1) % 3 = 0) then
    return false;
  elsif (input - 1) % 3 = 2 | !VERDICT_MARKS then
    return st.frames[mark_queue(input)][mark_seq(input)].end_pending;
  else
    return st.frames[mark_queue(input)][mark_seq(input)].verdict_pending;
  endif;
end;

function second_look_read(): boolean;
var t: ThreadState;
begin
  t := st.threads[st.phase];
  return t.active & !t.ending_run & t.look = SECOND_LOOK;
end;

-- sequence numbers of a queue are shifted by a multiple of the window so that
-- its next release lies in the first slot group; every comparison is modular and
-- every slot is kept, so the shift changes no behaviour and only merges states
function shifted(s: Seq; offset: Seq): Seq;
begin
  return (s + SEQS - offset) % SEQS;
end;

procedure normalise(var x: State);
var offset: Seq;
    frames: array[Seq] of Frame;
begin
  for q: Queue do
    offset := x.next_release[q] - x.next_release[q] % WINDOW;
    if offset != 0 then
      x.queues[q].head := shifted(x.queues[q].head, offset);
      x.queues[q].tail := shifted(x.queues[q].tail, offset);
      x.next_release[q] := shifted(x.next_release[q], offset);
      for s: Seq do
        frames[shifted(s, offset)] := x.frames[q][s];
      endfor;
      x.frames[q] := frames;
      if x.m1.valid & x.m1.queue = q then x.m1.seq := shifted(x.m1.seq, offset); endif;
      if x.m2.valid & x.m2.queue = q then x.m2.seq := shifted(x.m2.seq, offset); endif;
      if x.m3.valid & x.m3.queue = q then x.m3.seq := shifted(x.m3.seq, offset); endif;
      if x.rel1.valid & x.rel1.queue = q then x.rel1.seq := shifted(x.rel1.seq, offset); endif;
      if x.rel2.valid & x.rel2.queue = q then x.rel2.seq := shifted(x.rel2.seq, offset); endif;
      for i: FifoIndex do
        if i < x.fifo_count then
          if x.fifo[i].queue = q then
            x.fifo[i].head := shifted(x.fifo[i].head, offset);
            x.fifo[i].tail := shifted(x.fifo[i].tail, offset);
          endif;
        endif;
      endfor;
      if x.p3.valid & x.p3.queue = q then
        x.p3.head := shifted(x.p3.head, offset);
        x.p3.tail := shifted(x.p3.tail, offset);
      endif;
      if x.fifo_out.valid & x.fifo_out.queue = q then
        x.fifo_out.head := shifted(x.fifo_out.head, offset);
        x.fifo_out.tail := shifted(x.fifo_out.tail, offset);
      endif;
      for i: Thread do
        if x.threads[i].active then
          if x.threads[i].queue = q then
            x.threads[i].h := shifted(x.threads[i].h, offset);
            x.threads[i].tail := shifted(x.threads[i].tail, offset);
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

-- one rule is one core_clk cycle; its parameters are the inputs of the cycle

ruleset mark_input: 0..QUEUES * SEQS * 3; reserve_input: 0..QUEUES;
        sweep_input: 0..QUEUES; hold: boolean; give_way: boolean; expire: boolean do
rule "cycle"
  (!hold | HOLD)
  & (!give_way | GIVE_WAY)
  & (!expire | (HOLES & second_look_read()))
  & (sweep_input = 0 | (HOLES & st.queues[sweep_input - 1].armed))
  & (reserve_input = 0 | (!st.m3.valid & may_reserve(reserve_input - 1)))
  & mark_allowed(mark_input)
==>
var
  nx: State;
  reader: Thread;
  decider: Thread;
  rel: Release;
  wake_set: array[Queue] of boolean;
  wake_clear: array[Queue] of boolean;
  q: Queue;
  s: Seq;
  g: Group;
  m: Member;
  k: MarkKind;
  code: Code;
  kind: Kind;
  live: boolean;
  eligible: boolean;
  found: boolean;
  ready: boolean;
  dropped: boolean;
  fifo_top: FifoCount;
  popped: boolean;
  t: ThreadState;
begin
  nx := st;
  reader := st.phase;
  decider := 1 - st.phase;
  undefine rel;
  rel.valid := false;
  for i: Queue do
    wake_set[i] := false;
    wake_clear[i] := false;
    nx.queues[i].wake_next := false;
  endfor;

  -- marks enter M0, at most one per cycle, only for a frame that still owes it
  if mark_input = 0 then
    undefine nx.m1;
    nx.m1.valid := false;
  else
    q := mark_queue(mark_input);
    s := mark_seq(mark_input);
    k := (mark_input - 1) % 3 = 2 | !VERDICT_MARKS ? END_MARK : VERDICT_MARK;
    code := (mark_input - 1) % 3 = 1 ? BAD : GOOD;
    if k = VERDICT_MARK then
      nx.frames[q][s].verdict_pending := false;
    else
      nx.frames[q][s].end_pending := false;
    endif;
    nx.m1.valid := true;
    nx.m1.kind := k;
    nx.m1.queue := q;
    nx.m1.seq := s;
    nx.m1.code := code;
    undefine nx.m1.live;
  endif;

  -- M1 reads HEAD_M; the model keeps only the window test of the registered head
  nx.m2 := st.m1;
  if st.m1.valid then
    nx.m2.live := distance(st.queues[st.m1.queue].head, st.m1.seq) < WINDOW;
  endif;

  -- M2 checks the releases of the two previous decisions
  nx.m3 := st.m2;
  if st.m2.valid then
    nx.m3.live := st.m2.live
                  & !same(st.rel1, st.m2.queue, st.m2.seq)
                  & !same(st.rel2, st.m2.queue, st.m2.seq);
  endif;

  -- M3 writes a live mark and sets WAKE
  if st.m3.valid then
    live := st.m3.live & !same(st.rel1, st.m3.queue, st.m3.seq);
    if live then
      q := st.m3.queue;
      s := st.m3.seq;
      assert st.frames[q][s].live "mark written into an entry that was released";
      if st.m3.kind = VERDICT_MARK then
        nx.queues[q].entries[slot(s)].verdict := st.m3.code;
        nx.frames[q][s].verdict := st.m3.code;
      else
        nx.queues[q].entries[slot(s)].ending := st.m3.code;
        nx.frames[q][s].ending := st.m3.code;
      endif;
      if WAKE_ON_MARK then
        nx.queues[q].wake_next := true;
      endif;
    endif;
  endif;

  -- B, decision of the thread that read in the previous cycle
  t := st.threads[decider];
  if t.read then
    q := t.queue;
    ready := t.verdict = GOOD & t.ending = GOOD;
    dropped := t.verdict = BAD | t.ending = BAD;
    nx.threads[decider].read := false;
    undefine nx.threads[decider].reserved;
    undefine nx.threads[decider].held;
    undefine nx.threads[decider].expired;
    undefine nx.threads[decider].verdict;
    undefine nx.threads[decider].ending;
    if !t.held & t.reserved & (ready | dropped | (t.look = SECOND_LOOK & t.expired)) then
      kind := ready ? READY : (dropped ? DROPPED : HOLE);
      s := t.h;
      assert st.frames[q][s].live & st.next_release[q] = s "release out of order or repeated";
      assert !(st.frames[q][s].verdict = GOOD & st.frames[q][s].ending = GOOD) | kind = READY
        "ready entry released as dropped or as a hole";
      assert (st.frames[q][s].ending != EMPTY) = (t.ending != EMPTY)
        "release misses an accepted end report, so its chain is never freed";
      assert st.frames[q][s].verdict = t.verdict & st.frames[q][s].ending = t.ending
        "release decided on marks other than the accepted ones";
      nx.frames[q][s].live := false;
      nx.next_release[q] := (s + 1) % SEQS;
      rel.valid := true;
      rel.queue := q;
      rel.seq := s;
      nx.threads[decider].h := (s + 1) % SEQS;
      nx.threads[decider].look := FIRST_LOOK;
    elsif !t.held & t.reserved & t.look = FIRST_LOOK then
      nx.threads[decider].look := SECOND_LOOK;
    else
      nx.threads[decider].ending_run := true;
      nx.threads[decider].end_held := t.held;
      nx.threads[decider].end_armed := t.reserved;
    endif;
  endif;

  -- M4 compares with the decision made in the cycle of M3, so it is evaluated
  -- here, once that decision is known
  if st.m3.valid then
    live := st.m3.live & !same(st.rel1, st.m3.queue, st.m3.seq) & !same(rel, st.m3.queue, st.m3.seq);
    assert live = nx.frames[st.m3.queue][st.m3.seq].live
      "mark answered against the state of its entry";
  endif;

  -- A, read of the thread in its phase
  t := st.threads[reader];
  popped := false;
  if t.ending_run then
    nx.queues[t.queue].busy := false;
    nx.queues[t.queue].armed := HOLES & t.end_armed;
    if t.end_held then
      wake_set[t.queue] := true;
    endif;
    undefine nx.threads[reader];
    nx.threads[reader].active := false;
    nx.threads[reader].read := false;
    nx.threads[reader].ending_run := false;
    t := nx.threads[reader];
  endif;
  if !t.active & st.fifo_out.valid & !hold then
    q := st.fifo_out.queue;
    assert !(st.threads[decider].active & st.threads[decider].queue = q)
      "queue owned by both threads";
    assert st.fifo_out.head = st.next_release[q] "pick carries a stale head";
    nx.threads[reader].active := true;
    nx.threads[reader].queue := q;
    nx.threads[reader].h := st.fifo_out.head;
    nx.threads[reader].tail := st.fifo_out.tail;
    nx.threads[reader].look := FIRST_LOOK;
    popped := true;
  endif;
  t := nx.threads[reader];
  if t.active & !t.ending_run then
    q := t.queue;
    s := t.h;
    nx.threads[reader].read := true;
    nx.threads[reader].reserved := s != t.tail;
    -- a read that gives way to an urgent queue, or stops an urgent run behind
    -- its first young release, is made as under hold but stops no pop or pick
    nx.threads[reader].held := hold | give_way;
    nx.threads[reader].verdict := st.queues[q].entries[slot(s)].verdict;
    nx.threads[reader].ending := st.queues[q].entries[slot(s)].ending;
    if FORWARD & st.m3.valid & st.m3.queue = q & slot(st.m3.seq) = slot(s)
       & st.m3.live & !same(st.rel1, q, st.m3.seq) then
      if st.m3.kind = VERDICT_MARK then
        nx.threads[reader].verdict := st.m3.code;
      else
        nx.threads[reader].ending := st.m3.code;
      endif;
    endif;
    nx.threads[reader].expired := expire;
  endif;

  -- W, head write-back of the release decided in the previous cycle
  if st.rel1.valid then
    nx.queues[st.rel1.queue].head := (st.rel1.seq + 1) % SEQS;
  endif;

  -- P4 pushes into the pick FIFO, whose registered head is loaded from the
  -- entries present at the start of a cycle in which it is empty or popped
  fifo_top := st.fifo_count;
  if !st.fifo_out.valid | popped then
    if st.fifo_count > 0 then
      nx.fifo_out := st.fifo[0];
      for i: FifoIndex do
        if i + 1 < PICK_FIFO then
          nx.fifo[i] := st.fifo[i + 1];
        endif;
      endfor;
      undefine nx.fifo[PICK_FIFO - 1];
      fifo_top := st.fifo_count - 1;
    else
      undefine nx.fifo_out;
      nx.fifo_out.valid := false;
    endif;
  endif;
  if st.p3.valid then
    nx.fifo[fifo_top] := st.p3;
    fifo_top := fifo_top + 1;
  endif;
  nx.fifo_count := fifo_top;

  -- P3, table read
  if st.p2.valid then
    q := st.p2.queue;
    assert !st.queues[q].busy "queue picked while busy";
    nx.p3.valid := true;
    nx.p3.queue := q;
    nx.p3.head := st.queues[q].head;
    nx.p3.tail := st.queues[q].tail;
    nx.queues[q].busy := true;
    wake_clear[q] := true;
  else
    undefine nx.p3;
    nx.p3.valid := false;
  endif;

  -- P2, queue number
  if st.p1.valid then
    nx.p2.valid := true;
    nx.p2.queue := queue_of(st.p1.group, st.p1.member);
    nx.group_pointer := st.p1.group;
    nx.member_pointer[st.p1.group] := st.p1.member;
  else
    undefine nx.p2;
    nx.p2.valid := false;
  endif;

  -- P1, arbitration between groups
  undefine nx.p1;
  nx.p1.valid := false;
  if !hold & st.fifo_count + (st.fifo_out.valid ? 1 : 0) + (st.p1.valid ? 1 : 0)
             + (st.p2.valid ? 1 : 0) + (st.p3.valid ? 1 : 0) < PICK_FIFO then
    found := false;
    for step := 1 to QUEUES / GROUP_SIZE do
      g := (st.group_pointer + step) % (QUEUES / GROUP_SIZE);
      if !found & st.p0[g].any
         & !(st.p1.valid & st.p1.group = g)
         & !(st.p2.valid & group_of(st.p2.queue) = g) then
        found := true;
        nx.p1.valid := true;
        nx.p1.group := g;
        nx.p1.member := st.p0[g].member;
      endif;
    endfor;
  endif;

  -- P0, round robin within each group
  for i: Group do
    found := false;
    undefine nx.p0[i];
    nx.p0[i].any := false;
    for step := 1 to GROUP_SIZE do
      m := (st.member_pointer[i] + step) % GROUP_SIZE;
      q := queue_of(i, m);
      eligible := st.queues[q].wake & !st.queues[q].busy & !(st.p2.valid & st.p2.queue = q);
      if !found & eligible then
        found := true;
        nx.p0[i].any := true;
        nx.p0[i].member := m;
      endif;
    endfor;
  endfor;

  -- T3, reservation by the tagger, held off while M3 owns the write port
  if reserve_input != 0 then
    q := reserve_input - 1;
    s := st.queues[q].tail;
    nx.queues[q].tail := (s + 1) % SEQS;
    nx.queues[q].entries[slot(s)].verdict := VERDICT_MARKS ? EMPTY : GOOD;
    nx.queues[q].entries[slot(s)].ending := EMPTY;
    nx.frames[q][s].live := true;
    nx.frames[q][s].verdict_pending := VERDICT_MARKS;
    nx.frames[q][s].end_pending := true;
    nx.frames[q][s].verdict := VERDICT_MARKS ? EMPTY : GOOD;
    nx.frames[q][s].ending := EMPTY;
    nx.queues[q].wake_next := true;
  endif;

  -- hole sweeper
  if sweep_input != 0 then
    q := sweep_input - 1;
    wake_set[q] := true;
  endif;

  -- reservations and marks set WAKE one cycle after their write, and a set
  -- that meets the pick's clear wins
  for i: Queue do
    nx.queues[i].wake := wake_set[i] | st.queues[i].wake_next
                         | (st.queues[i].wake & !wake_clear[i]);
  endfor;

  -- the codes of a slot without a reserved frame are never used, because a read
  -- of it ends the run and its next reservation clears it, so they are cleared
  -- here to keep them out of the state
  for i: Queue do
    for j: Seq do
      if !nx.frames[i][j].live then
        nx.frames[i][j].verdict := EMPTY;
        nx.frames[i][j].ending := EMPTY;
      endif;
    endfor;
    for j: Slot do
      if !exists s: Seq do nx.frames[i][s].live & slot(s) = j endexists then
        nx.queues[i].entries[j].verdict := EMPTY;
        nx.queues[i].entries[j].ending := EMPTY;
      endif;
    endfor;
  endfor;

  nx.rel2 := st.rel1;
  nx.rel1 := rel;
  nx.phase := decider;
  normalise(nx);
  st := nx;
end;
end;

startstate
begin
  undefine st;
  st.phase := 0;
  for q: Queue do
    st.queues[q].head := 0;
    st.queues[q].tail := 0;
    for i: Slot do
      st.queues[q].entries[i].verdict := EMPTY;
      st.queues[q].entries[i].ending := EMPTY;
    endfor;
    st.queues[q].wake := false;
    st.queues[q].wake_next := false;
    st.queues[q].busy := false;
    st.queues[q].armed := false;
    for s: Seq do
      st.frames[q][s].live := false;
      st.frames[q][s].verdict_pending := false;
      st.frames[q][s].end_pending := false;
      st.frames[q][s].verdict := EMPTY;
      st.frames[q][s].ending := EMPTY;
    endfor;
    st.next_release[q] := 0;
  endfor;
  for g: Group do
    st.member_pointer[g] := GROUP_SIZE - 1;
    st.p0[g].any := false;
  endfor;
  st.group_pointer := QUEUES / GROUP_SIZE - 1;
  st.p1.valid := false;
  st.p2.valid := false;
  st.p3.valid := false;
  st.fifo_count := 0;
  st.fifo_out.valid := false;
  for i: Thread do
    st.threads[i].active := false;
    st.threads[i].read := false;
    st.threads[i].ending_run := false;
  endfor;
  st.m1.valid := false;
  st.m2.valid := false;
  st.m3.valid := false;
  st.rel1.valid := false;
  st.rel2.valid := false;
end;

invariant "head register trails the last decision by one cycle"
  forall q: Queue do
    distance(st.queues[q].head, st.next_release[q])
      = (st.rel1.valid & st.rel1.queue = q ? 1 : 0)
  endforall;

invariant "window holds at most its size"
  forall q: Queue do distance(st.next_release[q], st.queues[q].tail) <= WINDOW endforall;

-- WAKE is cleared only by the pick that sets BUSY, so a releasable head
-- without either, or a set of WAKE on its way, would wait for the next
-- reservation or the hole sweeper
invariant "no wakeup is lost"
  forall q: Queue do
    releasable_head(q) -> st.queues[q].wake | st.queues[q].wake_next | st.queues[q].busy
  endforall;
