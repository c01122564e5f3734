const
  QUEUES: 1;
  GROUP_SIZE: 1;
  WINDOW: 2;
  SEQS: 6;
  PICK_FIFO: 4;

  VERDICT_MARKS: false;
  MAP_WRITES: true;
  MAP_QUEUES: QUEUES;
  GIVE_WAY: false;
  DROPS: true;
  HOLES: true;
  MARKS: true;
  SWEEP_CHECK: false;
  SWEEP_SKIPS_RUNS: true;

  URGENT_FIFO: false;
  RETRY_FIFO: 4;

  FORWARD: true;
  WAKE_ON_MARK: true;
  BUSY_CHECK: true;

  ARMING: true;
  ARM_DELAY: 3;
  ARMING_WINS: true;
  TAIL_EACH_DECISION: true;
  PICKS_TAKE_RESERVATIONS: true;
  PASS_OVER: true;
  STAGED_HELD_LIMIT: 2;

  MARK_KINDS: (VERDICT_MARKS ? 2 : 1) + (DROPS ? 1 : 0);

type
  Queue: 0..QUEUES-1;
  Group: 0..QUEUES/GROUP_SIZE-1;
  Member: 0..GROUP_SIZE-1;
  Seq: 0..SEQS-1;
  Slot: 0..WINDOW-1;
  Thread: 0..1;
  FifoIndex: 0..PICK_FIFO-1;
  FifoCount: 0..PICK_FIFO;
  UrgentIndex: 0..QUEUES-1;
  UrgentCount: 0..QUEUES;
  RetryIndex: 0..RETRY_FIFO-1;
  RetryCount: 0..RETRY_FIFO;

  Code: enum {EMPTY, GOOD, BAD};
  MarkKind: enum {VERDICT_MARK, END_MARK};
  Look: enum {FIRST_LOOK, SECOND_LOOK};
  Kind: enum {READY, DROPPED, HOLE};
  Writer: enum {END_WRITER, TAGGER_WRITER};
  ArmIndex: 1..ARM_DELAY;

  Entry: record
    verdict: Code;
    ending: Code;
  end;

  -- the sequence number of a HOLE entry stands for the tagging time of its entry
  Hole: record
    armed: boolean;
    seq: Seq;
  end;

  QueueState: record
    head: Seq;
    tail: Seq;
    entries: array[Slot] of Entry;
    wake: boolean;
    wake_next: boolean;
    busy: boolean;
    hole_end: Hole;
    hole_tagger: Seq;
    hole_writer: Writer;
    urgent: boolean;
    urgent_run: boolean;
  end;

  Choice: record
    any: boolean;
    member: Member;
  end;

  GroupPick: record
    valid: boolean;
    urgent: boolean;
    queue: Queue;
    group: Group;
    member: Member;
  end;

  QueuePick: record
    valid: boolean;
    urgent: boolean;
    queue: Queue;
  end;

  Pick: record
    valid: boolean;
    urgent: boolean;
    queue: Queue;
    head: Seq;
    tail: Seq;
  end;

  QueueEntry: record
    valid: boolean;
    queue: Queue;
  end;

  Stage: record
    valid: boolean;
    queue: Queue;
    free: boolean;
    held: boolean;
  end;

  ThreadState: record
    active: boolean;
    urgent: boolean;
    queue: Queue;
    h: Seq;
    tail: Seq;
    look: Look;
    read: boolean;
    reserved: boolean;
    held: boolean;
    retry: boolean;
    expired: boolean;
    verdict: Code;
    ending: Code;
    ending_run: boolean;
    end_held: boolean;
    end_retry: boolean;
    end_armed: boolean;
    released: boolean;
    end_released: boolean;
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

  SweepWord: record
    valid: boolean;
    queue: Queue;
    seq: Seq;
    skip: boolean;
    served: boolean;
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
    urgent_fifo: array[UrgentIndex] of Queue;
    urgent_stored: UrgentCount;
    urgent_out: QueueEntry;
    urgent_mask: QueueEntry;
    retry_fifo: array[RetryIndex] of Queue;
    retry_stored: RetryCount;
    retry_out: QueueEntry;
    staged: Stage;
    park: Stage;
    streak: 0..3;
    urgent_waiting: boolean;
    threads: array[Thread] of ThreadState;
    m1: Mark;
    m2: Mark;
    m3: Mark;
    rel1: Release;
    rel2: Release;
    arm: array[ArmIndex] of Release;
    map_hold: QueueEntry;
    map_first: boolean;
    map_ended: QueueEntry;
    reserved_late: Release;
    frames: array[Queue] of array[Seq] of Frame;
    next_release: array[Queue] of Seq;
    staged_held: 0..STAGED_HELD_LIMIT + 1;
    sweep_read: SweepWord;
    sweep_found: SweepWord;
    sweep_push: QueueEntry;
  end;

var
  st: State;

-- functions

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

-- HOLE is two tables, one per writer, and a bit per queue that selects the
-- table written last; the table not selected is undefined
function hole_armed(q: Queue): boolean;
begin
  return st.queues[q].hole_writer = TAGGER_WRITER | st.queues[q].hole_end.armed;
end;

function hole_seq(q: Queue): Seq;
begin
  if st.queues[q].hole_writer = TAGGER_WRITER then
    return st.queues[q].hole_tagger;
  else
    return st.queues[q].hole_end.seq;
  endif;
end;

function held(q: Queue): boolean;
begin
  return st.map_hold.valid & st.map_hold.queue = q;
end;

function arm_pending(q: Queue; s: Seq): boolean;
begin
  return exists i: ArmIndex do st.arm[i].valid & st.arm[i].queue = q & st.arm[i].seq = s endexists;
end;

-- the tagger reserves at most once in four cycles, so no reservation is made
-- while the arming write of the last one is in flight
function arming(): boolean;
begin
  return exists i: ArmIndex do st.arm[i].valid endexists;
end;

-- the sweeper checks a queue once in 32 cycles, so never while its last check
-- is still on its way to the urgent fifo
function sweeping(q: Queue): boolean;
begin
  return (st.sweep_read.valid & st.sweep_read.queue = q)
         | (st.sweep_found.valid & st.sweep_found.queue = q)
         | (st.sweep_push.valid & st.sweep_push.queue = q);
end;

-- a queue in a run is BUSY from P3 of its pick, so only P1 and P2 are added
function in_run_or_pick(q: Queue): boolean;
begin
  return st.queues[q].busy
         | (st.p1.valid & st.p1.queue = q)
         | (st.p2.valid & st.p2.queue = q);
end;

-- a mark input is a good verdict, a drop verdict or a good end report; without
-- verdict marks the verdict is written good by the reservation, as for an
-- exception frame, and the drop input is a bad end report. Only the kinds of
-- the run are numbered, so no rule instance is built for a kind that is off.
function mark_class(input: 1..QUEUES * SEQS * MARK_KINDS): 0..2;
var k: 0..2;
begin
  k := (input - 1) % MARK_KINDS;
  if !VERDICT_MARKS then
    k := k + 1;
  endif;
  if !DROPS & k >= 1 then
    k := k + 1;
  endif;
  return k;
end;

function mark_queue(input: 1..QUEUES * SEQS * MARK_KINDS): Queue;
begin
  return (input - 1) / (SEQS * MARK_KINDS);
end;

function mark_seq(input: 1..QUEUES * SEQS * MARK_KINDS): Seq;
begin
  return ((input - 1) / MARK_KINDS) % SEQS;
end;

function mark_allowed(input: 0..QUEUES * SEQS * MARK_KINDS): boolean;
begin
  if input = 0 then
    return true;
  elsif mark_class(input) = 2 | !VERDICT_MARKS then
    return st.frames[mark_queue(input)][mark_seq(input)].end_pending;
  else
    return st.frames[mark_queue(input)][mark_seq(input)].verdict_pending;
  endif;
end;

-- the registered choice of a group is not used while an ordinary pick of
-- the group is in P2 or P3
function group_request(g: Group): boolean;
begin
  return st.p0[g].any
         & !(st.p1.valid & !st.p1.urgent & st.p1.group = g)
         & !(st.p2.valid & !st.p2.urgent & group_of(st.p2.queue) = g);
end;

function second_look_read(): boolean;
var t: ThreadState;
begin
  t := st.threads[st.phase];
  return t.active & !t.ending_run & t.look = SECOND_LOOK;
end;

-- the read of the thread in its phase continues an urgent run after a release
function urgent_advance_read(): boolean;
var t: ThreadState;
begin
  t := st.threads[st.phase];
  return t.active & !t.ending_run & t.urgent & t.look = FIRST_LOOK;
end;

function urgent_queued(): FifoCount;
var n: FifoCount;
begin
  n := 0;
  for i: FifoIndex do
    if i < st.fifo_count then
      if st.fifo[i].urgent then
        n := n + 1;
      endif;
    endif;
  endfor;
  if st.fifo_out.valid then
    if st.fifo_out.urgent then
      n := n + 1;
    endif;
  endif;
  return n;
end;

-- places in which a queue waits for its urgent pick, up to P3 of the pick
function urgent_waits(q: Queue): 0..QUEUES + RETRY_FIFO + 6;
var n: 0..QUEUES + RETRY_FIFO + 6;
begin
  n := 0;
  for i: UrgentIndex do
    if i < st.urgent_stored then
      if st.urgent_fifo[i] = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: RetryIndex do
    if i < st.retry_stored then
      if st.retry_fifo[i] = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  if st.urgent_out.valid then if st.urgent_out.queue = q then n := n + 1; endif; endif;
  if st.urgent_mask.valid then if st.urgent_mask.queue = q then n := n + 1; endif; endif;
  if st.retry_out.valid then if st.retry_out.queue = q then n := n + 1; endif; endif;
  if st.staged.valid then if st.staged.queue = q then n := n + 1; endif; endif;
  if st.park.valid then if st.park.queue = q then n := n + 1; endif; endif;
  if st.p1.valid then if st.p1.urgent & st.p1.queue = q then n := n + 1; endif; endif;
  if st.p2.valid then if st.p2.urgent & st.p2.queue = q then n := n + 1; endif; endif;
  return n;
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
      if x.sweep_read.valid & x.sweep_read.queue = q then
        x.sweep_read.seq := shifted(x.sweep_read.seq, offset);
      endif;
      if x.sweep_found.valid & x.sweep_found.queue = q then
        x.sweep_found.seq := shifted(x.sweep_found.seq, offset);
      endif;
      if x.reserved_late.valid & x.reserved_late.queue = q then
        x.reserved_late.seq := shifted(x.reserved_late.seq, offset);
      endif;
      for i: ArmIndex do
        if x.arm[i].valid & x.arm[i].queue = q then x.arm[i].seq := shifted(x.arm[i].seq, offset); endif;
      endfor;
      if x.queues[q].hole_writer = TAGGER_WRITER then
        x.queues[q].hole_tagger := shifted(x.queues[q].hole_tagger, offset);
      elsif x.queues[q].hole_end.armed then
        x.queues[q].hole_end.seq := shifted(x.queues[q].hole_end.seq, offset);
      endif;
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

-- an input that the run switches off has the single value 0, so no rule
-- instance is built for it
ruleset mark_input: 0..(MARKS ? QUEUES * SEQS * MARK_KINDS : 0); reserve_input: 0..QUEUES;
        sweep_input: 0..(HOLES ? QUEUES : 0); map_input: 0..(MAP_WRITES ? MAP_QUEUES + 1 : 0);
        give_way_input: 0..(GIVE_WAY | URGENT_FIFO ? 1 : 0); expire_input: 0..(HOLES ? 1 : 0) do
rule "cycle"
  mark_allowed(mark_input)
  & (expire_input = 0 | second_look_read())
  & (give_way_input = 0 | GIVE_WAY | urgent_advance_read())
  & (sweep_input = 0 | (hole_armed(sweep_input - 1)
                        & (SWEEP_CHECK | (!st.queues[sweep_input - 1].urgent
                                          & !st.queues[sweep_input - 1].urgent_run))
                        & !sweeping(sweep_input - 1)))
  & (reserve_input = 0 | (!st.m3.valid & may_reserve(reserve_input - 1) & !arming()))
  & (map_input = 0 | (map_input <= MAP_QUEUES & !st.map_hold.valid)
     | (map_input = MAP_QUEUES + 1 & st.map_hold.valid))
==>
var
  give_way: boolean;
  expire: boolean;
  nx: State;
  reader: Thread;
  decider: Thread;
  rel: Release;
  wake_set: array[Queue] of boolean;
  wake_clear: array[Queue] of boolean;
  urgent_set: array[Queue] of boolean;
  urgent_clear: array[Queue] of boolean;
  retry_push: boolean;
  retry_queue: Queue;
  stage: boolean;
  urgent_present: boolean;
  check_busy: boolean;
  request: boolean;
  ordinary_due: boolean;
  take_urgent: boolean;
  take_ordinary: boolean;
  pick: boolean;
  urgent_load: boolean;
  count: 0..QUEUES + RETRY_FIFO;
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
  head_after: Seq;
  end_write: boolean;
  end_queue: Queue;
  end_hole: Hole;
  arm_write: boolean;
  passing: boolean;
  park_back: boolean;
  swept: 0..QUEUES;
  end_served: boolean;
  skips: array[Queue] of boolean;
begin
  if !SWEEP_CHECK then
    swept := sweep_input;
  elsif st.sweep_push.valid then
    swept := st.sweep_push.queue + 1;
  else
    swept := 0;
  endif;
  give_way := give_way_input = 1;
  expire := expire_input = 1;
  nx := st;
  reader := st.phase;
  decider := 1 - st.phase;
  undefine rel;
  rel.valid := false;
  retry_push := false;
  undefine retry_queue;
  end_write := false;
  end_served := false;
  undefine end_queue;
  undefine end_hole;
  for i: Queue do
    wake_set[i] := false;
    wake_clear[i] := false;
    urgent_set[i] := false;
    urgent_clear[i] := false;
    nx.queues[i].wake_next := false;
  endfor;

  -- marks enter M0, at most one per cycle, only for a frame that still owes it
  if mark_input = 0 then
    undefine nx.m1;
    nx.m1.valid := false;
  else
    q := mark_queue(mark_input);
    s := mark_seq(mark_input);
    k := mark_class(mark_input) = 2 | !VERDICT_MARKS ? END_MARK : VERDICT_MARK;
    code := mark_class(mark_input) = 1 ? BAD : GOOD;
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
    undefine nx.threads[decider].retry;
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
      assert !(held(q) & !st.map_first) & !(st.map_ended.valid & st.map_ended.queue = q)
        "release decided in steps 1 to 8 of a map write of its queue";
      nx.frames[q][s].live := false;
      nx.next_release[q] := (s + 1) % SEQS;
      rel.valid := true;
      rel.queue := q;
      rel.seq := s;
      nx.threads[decider].h := (s + 1) % SEQS;
      nx.threads[decider].look := FIRST_LOOK;
      if SWEEP_CHECK then
        nx.threads[decider].released := true;
      endif;
      if TAIL_EACH_DECISION then
        nx.threads[decider].tail := st.queues[q].tail;
      endif;
    elsif !t.held & t.reserved & t.look = FIRST_LOOK then
      nx.threads[decider].look := SECOND_LOOK;
      if TAIL_EACH_DECISION then
        nx.threads[decider].tail := st.queues[q].tail;
      endif;
    else
      nx.threads[decider].ending_run := true;
      nx.threads[decider].end_held := t.held;
      nx.threads[decider].end_retry := t.retry;
      nx.threads[decider].end_armed := t.reserved;
      if SWEEP_CHECK then
        nx.threads[decider].end_released := t.released;
      endif;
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
    nx.queues[t.queue].urgent_run := false;
    if HOLES then
      end_write := true;
      end_queue := t.queue;
      end_served := SWEEP_CHECK & t.end_released;
      end_hole.armed := t.end_armed;
      if t.end_armed then
        end_hole.seq := t.h;
      endif;
    endif;
    if t.end_retry then
      urgent_set[t.queue] := true;
      retry_push := true;
      retry_queue := t.queue;
    elsif t.end_held then
      wake_set[t.queue] := true;
    endif;
    undefine nx.threads[reader];
    nx.threads[reader].active := false;
    nx.threads[reader].read := false;
    nx.threads[reader].ending_run := false;
    t := nx.threads[reader];
  endif;
  if !t.active & st.fifo_out.valid then
    q := st.fifo_out.queue;
    assert !(st.threads[decider].active & st.threads[decider].queue = q)
      "queue owned by both threads";
    assert st.fifo_out.head = st.next_release[q] "pick carries a stale head";
    nx.threads[reader].active := true;
    nx.threads[reader].urgent := st.fifo_out.urgent;
    nx.threads[reader].queue := q;
    nx.threads[reader].h := st.fifo_out.head;
    nx.threads[reader].tail := st.fifo_out.tail;
    nx.threads[reader].look := FIRST_LOOK;
    if SWEEP_CHECK then
      nx.threads[reader].released := false;
    endif;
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
    nx.threads[reader].held := held(q) | give_way | (URGENT_FIFO & !t.urgent & st.urgent_waiting);
    nx.threads[reader].retry := held(q) & t.urgent;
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
    nx.p3.urgent := st.p2.urgent;
    nx.p3.queue := q;
    nx.p3.head := st.queues[q].head;
    nx.p3.tail := st.queues[q].tail;
    nx.queues[q].busy := true;
    wake_clear[q] := true;
    if st.p2.urgent then
      urgent_clear[q] := true;
      nx.queues[q].urgent_run := true;
    endif;
  else
    undefine nx.p3;
    nx.p3.valid := false;
  endif;

  -- P2, queue number
  if st.p1.valid then
    nx.p2.valid := true;
    nx.p2.urgent := st.p1.urgent;
    nx.p2.queue := st.p1.queue;
    if !st.p1.urgent then
      nx.group_pointer := st.p1.group;
      nx.member_pointer[st.p1.group] := st.p1.member;
    endif;
  else
    undefine nx.p2;
    nx.p2.valid := false;
  endif;

  -- P1, urgent stage and arbitration between groups
  -- a staged queue found held moves to the park register, and the parked queue
  -- goes back ahead of both fifos once its hold has ended
  passing := PASS_OVER & st.staged.valid & st.staged.held;
  park_back := st.park.valid & !st.park.held;
  stage := (!st.staged.valid | passing) & !park_back & (st.retry_out.valid | st.urgent_mask.valid);
  urgent_present := st.staged.valid | st.retry_out.valid | st.urgent_mask.valid | park_back;
  request := false;
  for i: Group do
    if group_request(i) then
      request := true;
    endif;
  endfor;
  ordinary_due := st.streak = 3 & request;
  take_urgent := st.staged.valid & (st.staged.free | !BUSY_CHECK)
                 & !(st.p1.valid & !st.p1.urgent) & !ordinary_due;
  take_ordinary := request & (!urgent_present | ordinary_due);
  pick := (take_urgent | take_ordinary)
          & st.fifo_count + (st.fifo_out.valid ? 1 : 0) + (st.p1.valid ? 1 : 0)
            + (st.p2.valid ? 1 : 0) + (st.p3.valid ? 1 : 0) < PICK_FIFO;
  undefine nx.p1;
  nx.p1.valid := false;
  if pick & take_urgent then
    q := st.staged.queue;
    assert !(held(q) & !st.map_first) & !(st.map_ended.valid & st.map_ended.queue = q)
      "pick in steps 1 to 8 of a map write of its queue";
    assert !st.queues[q].busy & !(st.p1.valid & st.p1.queue = q) & !(st.p2.valid & st.p2.queue = q)
      "urgent pick of a busy queue";
    nx.p1.valid := true;
    nx.p1.urgent := true;
    nx.p1.queue := q;
  elsif pick then
    found := false;
    for step := 1 to QUEUES / GROUP_SIZE do
      g := (st.group_pointer + step) % (QUEUES / GROUP_SIZE);
      if !found & group_request(g) then
        found := true;
        nx.p1.valid := true;
        nx.p1.urgent := false;
        nx.p1.group := g;
        nx.p1.member := st.p0[g].member;
        nx.p1.queue := queue_of(g, st.p0[g].member);
        assert !(held(nx.p1.queue) & !st.map_first)
               & !(st.map_ended.valid & st.map_ended.queue = nx.p1.queue)
          "pick in steps 1 to 8 of a map write of its queue";
      endif;
    endfor;
  endif;
  if pick & take_ordinary then
    nx.streak := 0;
  elsif pick & st.streak != 3 then
    nx.streak := st.streak + 1;
  endif;

  -- urgent stage, its fifos and the give-way flag, left out of the runs
  -- without the urgent fifo
  if URGENT_FIFO then
    -- the staged queue is checked against BUSY and the picks in P2 and P3, and
    -- the result is registered
    check_busy := st.staged.valid
                  & (st.queues[st.staged.queue].busy
                     | (st.p1.valid & st.p1.queue = st.staged.queue)
                     | (st.p2.valid & st.p2.queue = st.staged.queue));
    if (!st.staged.valid | passing) & park_back then
      nx.staged.valid := true;
      nx.staged.queue := st.park.queue;
      nx.staged.free := false;
      nx.staged.held := false;
      undefine nx.park;
      nx.park.valid := false;
    elsif stage then
      nx.staged.valid := true;
      nx.staged.queue := st.retry_out.valid ? st.retry_out.queue : st.urgent_mask.queue;
      nx.staged.free := false;
      nx.staged.held := held(nx.staged.queue);
    elsif pick & take_urgent | passing then
      undefine nx.staged;
      nx.staged.valid := false;
    elsif st.staged.valid then
      nx.staged.free := !check_busy & !held(st.staged.queue);
      nx.staged.held := held(st.staged.queue);
    endif;
    if passing then
      assert !st.park.valid | park_back "park register overflow";
      nx.park.valid := true;
      nx.park.queue := st.staged.queue;
      nx.park.held := held(st.staged.queue);
      undefine nx.park.free;
    elsif st.park.valid & !park_back then
      nx.park.held := held(st.park.queue);
    endif;

    -- retry fifo, ahead of the urgent fifo
    count := st.retry_stored;
    if st.retry_stored > 0 & (!st.retry_out.valid | (stage & st.retry_out.valid)) then
      nx.retry_out.valid := true;
      nx.retry_out.queue := st.retry_fifo[0];
      for i: RetryIndex do
        if i + 1 < st.retry_stored then
          nx.retry_fifo[i] := st.retry_fifo[i + 1];
        else
          undefine nx.retry_fifo[i];
        endif;
      endfor;
      count := count - 1;
    elsif stage & st.retry_out.valid then
      undefine nx.retry_out;
      nx.retry_out.valid := false;
    endif;
    if retry_push then
      assert st.retry_stored + (st.retry_out.valid ? 1 : 0) < RETRY_FIFO | (stage & st.retry_out.valid)
        "urgent retry fifo overflow";
      nx.retry_fifo[count] := retry_queue;
      count := count + 1;
    endif;
    nx.retry_stored := count;

    -- urgent fifo and the mask register at its head
    urgent_load := st.urgent_out.valid & (!st.urgent_mask.valid | (stage & !st.retry_out.valid));
    if urgent_load then
      nx.urgent_mask := st.urgent_out;
    elsif stage & !st.retry_out.valid then
      undefine nx.urgent_mask;
      nx.urgent_mask.valid := false;
    endif;
    count := st.urgent_stored;
    if st.urgent_stored > 0 & (!st.urgent_out.valid | urgent_load) then
      nx.urgent_out.valid := true;
      nx.urgent_out.queue := st.urgent_fifo[0];
      for i: UrgentIndex do
        if i + 1 < st.urgent_stored then
          nx.urgent_fifo[i] := st.urgent_fifo[i + 1];
        else
          undefine nx.urgent_fifo[i];
        endif;
      endfor;
      count := count - 1;
    elsif urgent_load then
      undefine nx.urgent_out;
      nx.urgent_out.valid := false;
    endif;
    if URGENT_FIFO & swept != 0 then
      assert st.urgent_stored + (st.urgent_out.valid ? 1 : 0) < QUEUES | urgent_load
        "urgent fifo overflow";
      nx.urgent_fifo[count] := swept - 1;
      count := count + 1;
    endif;
    nx.urgent_stored := count;

    -- ordinary runs give way while urgent work waits
    nx.urgent_waiting := (exists i: Queue do st.queues[i].urgent endexists)
                         | (st.p1.valid & st.p1.urgent) | (st.p2.valid & st.p2.urgent)
                         | (st.p3.valid & st.p3.urgent) | urgent_queued() > 0;
  endif;

  -- P0, round robin within each group
  for i: Group do
    found := false;
    undefine nx.p0[i];
    nx.p0[i].any := false;
    for step := 1 to GROUP_SIZE do
      m := (st.member_pointer[i] + step) % GROUP_SIZE;
      q := queue_of(i, m);
      eligible := st.queues[q].wake & !st.queues[q].urgent & !st.queues[q].busy
                  & !(st.p2.valid & st.p2.queue = q) & !held(q);
      if !found & eligible then
        found := true;
        nx.p0[i].any := true;
        nx.p0[i].member := m;
      endif;
    endfor;
  endfor;

  -- a reservation reaches the picks in the pick fifo one cycle later
  if st.reserved_late.valid then
    q := st.reserved_late.queue;
    for i: FifoIndex do
      if i < nx.fifo_count then
        if nx.fifo[i].queue = q then
          nx.fifo[i].tail := st.reserved_late.seq;
        endif;
      endif;
    endfor;
    if nx.fifo_out.valid & nx.fifo_out.queue = q then
      nx.fifo_out.tail := st.reserved_late.seq;
    endif;
  endif;
  undefine nx.reserved_late;
  nx.reserved_late.valid := false;

  -- arming writes in flight
  for i: ArmIndex do
    if i > 1 then
      nx.arm[i] := st.arm[i - 1];
    endif;
  endfor;
  undefine nx.arm[1];
  nx.arm[1].valid := false;

  -- T3, reservation by the tagger, held off while M3 owns the write port
  if reserve_input != 0 then
    q := reserve_input - 1;
    s := st.queues[q].tail;
    nx.queues[q].tail := (s + 1) % SEQS;
    nx.queues[q].entries[slot(s)].verdict := VERDICT_MARKS ? EMPTY : GOOD;
    nx.queues[q].entries[slot(s)].ending := EMPTY;
    nx.frames[q][s].live := true;
    nx.frames[q][s].verdict_pending := MARKS & VERDICT_MARKS;
    nx.frames[q][s].end_pending := MARKS;
    nx.frames[q][s].verdict := VERDICT_MARKS ? EMPTY : GOOD;
    nx.frames[q][s].ending := EMPTY;
    nx.queues[q].wake_next := true;

    -- head after every release decided up to this cycle
    head_after := st.queues[q].head;
    if st.rel1.valid & st.rel1.queue = q then
      head_after := (st.rel1.seq + 1) % SEQS;
    endif;
    if rel.valid & rel.queue = q then
      head_after := (rel.seq + 1) % SEQS;
    endif;
    if HOLES & ARMING & s = head_after then
      nx.arm[1].valid := true;
      nx.arm[1].queue := q;
      nx.arm[1].seq := s;
    endif;

    if PICKS_TAKE_RESERVATIONS then
      if nx.p3.valid & nx.p3.queue = q then
        nx.p3.tail := (s + 1) % SEQS;
      endif;
      nx.reserved_late.valid := true;
      nx.reserved_late.queue := q;
      nx.reserved_late.seq := (s + 1) % SEQS;
    endif;
  endif;

  -- HOLE writes, where the arming write of a reservation wins over the end of
  -- a run of the same queue
  arm_write := st.arm[ARM_DELAY].valid;
  if end_write & !(arm_write & st.arm[ARM_DELAY].queue = end_queue & ARMING_WINS) then
    nx.queues[end_queue].hole_end := end_hole;
    nx.queues[end_queue].hole_writer := END_WRITER;
    undefine nx.queues[end_queue].hole_tagger;
  endif;
  if arm_write & !(end_write & st.arm[ARM_DELAY].queue = end_queue & !ARMING_WINS) then
    q := st.arm[ARM_DELAY].queue;
    nx.queues[q].hole_tagger := st.arm[ARM_DELAY].seq;
    nx.queues[q].hole_writer := TAGGER_WRITER;
    undefine nx.queues[q].hole_end;
  endif;

  -- sweeper check, with its words read in the cycle before and its report
  -- registered; a word whose queue is armed by a reservation, or written by
  -- the end of a run that released an entry, in the cycle of the read, the
  -- check or the report is not reported
  if SWEEP_CHECK then
    for i: Queue do
      skips[i] := (arm_write & st.arm[ARM_DELAY].queue = i)
                  | (end_write & end_served & end_queue = i)
                  | (SWEEP_SKIPS_RUNS
                     & exists j: Thread do
                         st.threads[j].active & st.threads[j].queue = i & st.threads[j].released
                       endexists);
    endfor;

    undefine nx.sweep_read;
    nx.sweep_read.valid := false;
    undefine nx.sweep_found;
    nx.sweep_found.valid := false;
    undefine nx.sweep_push;
    nx.sweep_push.valid := false;

    if st.sweep_found.valid then
      q := st.sweep_found.queue;
      if !skips[q] then
        assert !st.sweep_found.served "sweeper reports a served entry";
        nx.sweep_push.valid := true;
        nx.sweep_push.queue := q;
      endif;
    endif;

    if st.sweep_read.valid then
      q := st.sweep_read.queue;
      if !st.sweep_read.skip & !skips[q]
         & !st.queues[q].urgent & !st.queues[q].urgent_run then
        nx.sweep_found := st.sweep_read;
        nx.sweep_found.served := distance(st.next_release[q], st.sweep_read.seq)
                                 >= distance(st.next_release[q], st.queues[q].tail);
      endif;
    endif;

    if sweep_input != 0 then
      q := sweep_input - 1;
      nx.sweep_read.valid := true;
      nx.sweep_read.queue := q;
      nx.sweep_read.seq := hole_seq(q);
      nx.sweep_read.skip := skips[q];
    endif;
  endif;

  -- hole sweeper, whose push into the urgent fifo is made under P1
  if swept != 0 then
    q := swept - 1;
    if URGENT_FIFO then
      urgent_set[q] := true;
    else
      wake_set[q] := true;
    endif;
  endif;

  -- reservations and marks set WAKE one cycle after their write, and a set
  -- that meets the pick's clear wins
  for i: Queue do
    nx.queues[i].wake := wake_set[i] | st.queues[i].wake_next
                         | (st.queues[i].wake & !wake_clear[i]);
    nx.queues[i].urgent := urgent_set[i] | (st.queues[i].urgent & !urgent_clear[i]);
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

  -- a held queue may stay staged for the two cycles of the registered match
  if st.staged.valid & held(st.staged.queue) then
    assert st.staged_held < STAGED_HELD_LIMIT "held staged queue blocks the urgent picks";
    nx.staged_held := st.staged_held + 1;
  else
    nx.staged_held := 0;
  endif;

  -- map sequencer, from step 0, the MAP read, to step 7, the MAP write
  undefine nx.map_ended;
  nx.map_ended.valid := false;
  if map_input = MAP_QUEUES + 1 then
    nx.map_ended := st.map_hold;
    undefine nx.map_hold;
    nx.map_hold.valid := false;
    undefine nx.map_first;
  elsif map_input != 0 then
    nx.map_hold.valid := true;
    nx.map_hold.queue := map_input - 1;
    nx.map_first := true;
  elsif st.map_hold.valid then
    nx.map_first := false;
  endif;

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
    st.queues[q].hole_end.armed := false;
    st.queues[q].hole_writer := END_WRITER;
    st.queues[q].urgent := false;
    st.queues[q].urgent_run := false;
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
  st.urgent_stored := 0;
  st.urgent_out.valid := false;
  st.urgent_mask.valid := false;
  st.retry_stored := 0;
  st.retry_out.valid := false;
  st.staged.valid := false;
  st.park.valid := false;
  st.streak := 0;
  st.urgent_waiting := false;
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
  for i: ArmIndex do
    st.arm[i].valid := false;
  endfor;
  st.map_hold.valid := false;
  st.map_ended.valid := false;
  st.reserved_late.valid := false;
  st.sweep_read.valid := false;
  st.sweep_found.valid := false;
  st.sweep_push.valid := false;
  st.staged_held := 0;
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
    releasable_head(q)
      -> st.queues[q].wake | st.queues[q].wake_next | st.queues[q].busy | st.queues[q].urgent
  endforall;

-- URGENT is cleared only by the urgent pick, in P3, which sets BUSY
invariant "an urgent queue waits for exactly one urgent pick"
  !URGENT_FIFO | forall q: Queue do urgent_waits(q) = (st.queues[q].urgent ? 1 : 0) endforall;

-- the urgent run must reach a staged queue that is BUSY, which the runs
-- without the urgent fifo meet trivially
cover "staged urgent queue busy"
  !URGENT_FIFO | (st.staged.valid & st.queues[st.staged.queue].busy);

-- the reservation arms a head that no run or pick will reach, and the end of a
-- run arms the entry at which it stopped
invariant "a reserved head out of every run and pick is armed with its own stamp"
  !HOLES | forall q: Queue do
    !in_run_or_pick(q)
      -> ((st.next_release[q] != st.queues[q].tail
           -> (hole_armed(q) & hole_seq(q) = st.next_release[q]) | arm_pending(q, st.next_release[q]))
          & (hole_armed(q) -> hole_seq(q) = st.next_release[q]))
  endforall;

cover "held staged queue parked"
  !URGENT_FIFO | !MAP_WRITES | st.park.valid;

cover "urgent pick of another queue while a held queue is parked"
  !URGENT_FIFO | !MAP_WRITES | QUEUES = 1
  | (st.park.valid & st.p1.valid & st.p1.urgent & st.p1.queue != st.park.queue);

cover "arming write meets the end of a run of its queue"
  !HOLES | !ARMING
  | (st.arm[ARM_DELAY].valid & st.threads[st.phase].ending_run
     & st.threads[st.phase].queue = st.arm[ARM_DELAY].queue);
