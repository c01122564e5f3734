const
  PARSERS: 2;
  SHARED: 1;
  DATAGRAMS: 1;
  FRAGMENTS: 3;
  CELLS: 3;
  FIRST_CELLS: 1;
  DUPLICATES: false;
  NON_SESSION: true;
  LIMIT_DROPS: false;
  PLAIN_FRAMES: true;
  DRAIN_CHECK: false;

  -- rules of the design that the counterexample runs switch off
  ONE_JOB: true;
  OVERLAP_WITH_PENDING: true;
  REUSE_WAITS_FOR_SEGMENTS: true;
  HANDOFF_AFTER_LINKS: true;
  FREE_AFTER_LINKS: true;
  FIRST_FRAGMENT_JOINS: true;
  SESSION_FROM_FIRST: true;
  LINK_FROM_LAST_CELL: true;
  LINK_IN_OFFSET_ORDER: true;
  BAD_SEGMENT_ONCE: true;
  PARSER_WAITS: true;
  RESULT_BEFORE_REQUEST: true;
  HELD_AT_DROP: true;
  DROPPED_SEGMENT_FREED: true;
  FREE_AT_LAST_SEGMENT: true;
  REFUSAL_FREES: true;

  ENTRIES: PARSERS + SHARED;
  LAST: FRAGMENTS - 1;

type
  Parser: 0..PARSERS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryChoice: 0..ENTRIES;
  Datagram: scalarset(DATAGRAMS);
  Fragment: 0..FRAGMENTS-1;
  FragmentChoice: 0..FRAGMENTS;
  Cell: scalarset(CELLS);
  Part: 0..FIRST_CELLS-1;
  Count: 0..CELLS;

  EntryPhase: enum {FREE, OPEN, DROPPED, COMPLETING};
  SlotPhase: enum {EMPTY, PENDING, REPORTED};
  ParserPhase: enum {IDLE, ASKING, STORING, REPORTING, TAGGING};
  JobKind: enum {NO_JOB, COMPLETE, DROP};
  Owner: enum {NOBODY, STORING_PARSER, UNIT_ENTRY, UNIT_FREE, HANDED, WINDOW};

  -- first and last are undefined for a segment without cells
  Slot: record
    phase: SlotPhase;
    port: Parser;
    first: Cell;
    last: Cell;
    count: Count;
    alone: boolean;
    rank: Fragment;
  end;

  Entry: record
    phase: EntryPhase;
    key: Datagram;
    opener: Parser;
    expired: boolean;
    session: boolean;
    slots: array[Fragment] of Slot;
  end;

  ParserState: record
    phase: ParserPhase;
    datagram: Datagram;
    fragment: Fragment;
    entry: EntryIndex;
    first: Cell;
    last: Cell;
    cells: Count;
    bad: boolean;
    session: boolean;
    later_tagged: boolean;
  end;

  Unit: record
    job: JobKind;
    entry: EntryIndex;
    linked: Fragment;
    parser: Parser;
    link_valid: boolean;
    link_cell: Cell;
    link_next: Cell;
    chain_freed: boolean;
    free_valid: boolean;
    free_first: Cell;
    free_count: Count;
  end;

  Network: record
    active: boolean;
    session: boolean;
    too_long: boolean;
    sent: array[Fragment] of boolean;
    duplicate_sent: boolean;
    first_last: boolean;
  end;

  Chain: record
    valid: boolean;
    first: Cell;
    count: Count;
  end;

  -- ghost record of every cell
  CellState: record
    owner: Owner;
    parser: Parser;
    entry: EntryIndex;
    datagram: Datagram;
    fragment: Fragment;
    part: Part;
  end;

var
  parsers: array[Parser] of ParserState;
  entries: array[EntryIndex] of Entry;
  unit: Unit;
  held: array[Parser] of Count;
  results: array[Parser] of boolean;
  network: array[Datagram] of Network;
  window: array[Datagram] of Chain;
  cells: array[Cell] of CellState;
  links: array[Cell] of Cell;

-- entries

function live(e: EntryIndex): boolean;
begin
  return entries[e].phase = OPEN | entries[e].phase = DROPPED;
end;

function match(k: Datagram): EntryChoice;
begin
  for e: EntryIndex do
    if live(e) then
      if entries[e].key = k then return e; endif;
    endif;
  endfor;
  return ENTRIES;
end;

function pending(e: EntryIndex): boolean;
begin
  return exists i: Fragment do entries[e].slots[i].phase = PENDING endexists;
end;

function reusable(e: EntryIndex): boolean;
begin
  return entries[e].phase = DROPPED & (!REUSE_WAITS_FOR_SEGMENTS | !pending(e));
end;

-- own free entry, free shared entry, own dropped entry, dropped shared entry
function choose(p: Parser): EntryChoice;
begin
  if entries[p].phase = FREE then return p; endif;
  for e: EntryIndex do
    if e >= PARSERS & entries[e].phase = FREE then return e; endif;
  endfor;
  if reusable(p) then return p; endif;
  for e: EntryIndex do
    if e >= PARSERS & reusable(e) then return e; endif;
  endfor;
  return ENTRIES;
end;

function in_chain(e: EntryIndex; i: Fragment): boolean;
begin
  return entries[e].slots[i].phase = REPORTED & entries[e].slots[i].count > 0
    & (!entries[e].slots[i].alone | !BAD_SEGMENT_ONCE);
end;

-- rank is the order of the reports and is kept only to link by it
function next_in_chain(e: EntryIndex; after: FragmentChoice): FragmentChoice;
var best: FragmentChoice;
begin
  if LINK_IN_OFFSET_ORDER then
    for i: Fragment do
      if (after = FRAGMENTS | i > after) & in_chain(e, i) then return i; endif;
    endfor;
    return FRAGMENTS;
  endif;
  best := FRAGMENTS;
  for i: Fragment do
    if in_chain(e, i) then
      if after = FRAGMENTS | entries[e].slots[i].rank > entries[e].slots[after].rank then
        if best = FRAGMENTS | entries[e].slots[i].rank < entries[e].slots[best].rank then
          best := i;
        endif;
      endif;
    endif;
  endfor;
  return best;
end;

-- the slot that the next link starts from, FRAGMENTS before the first link
function link_start(): FragmentChoice;
begin
  if isundefined(unit.linked) then
    return next_in_chain(unit.entry, FRAGMENTS);
  endif;
  return unit.linked;
end;

function links_left(): boolean;
var start: FragmentChoice;
begin
  if unit.chain_freed then return false; endif;
  start := link_start();
  return start != FRAGMENTS & next_in_chain(unit.entry, start) != FRAGMENTS;
end;

function chain_cells(e: EntryIndex): Count;
var n: Count;
begin
  n := 0;
  for i: Fragment do
    if in_chain(e, i) then n := n + entries[e].slots[i].count; endif;
  endfor;
  return n;
end;

function complete(e: EntryIndex): boolean;
begin
  return forall i: Fragment do
    entries[e].slots[i].phase = REPORTED & !entries[e].slots[i].alone
  endforall;
end;

procedure clear_entry(e: EntryIndex);
begin
  undefine entries[e];
  entries[e].phase := FREE;
end;

-- cells

-- ownership moves with the records of the units, never along the links
procedure move_cells(source: Owner; p: Parser; e: EntryIndex; i: FragmentChoice;
                     target: Owner; to_parser: Parser; to_entry: EntryIndex);
begin
  for c: Cell do
    if cells[c].owner = source
       & (source != STORING_PARSER & source != HANDED | cells[c].parser = p)
       & (source != UNIT_ENTRY | cells[c].entry = e)
       & (i = FRAGMENTS | cells[c].fragment = i) then
      cells[c].owner := target;
      undefine cells[c].parser;
      undefine cells[c].entry;
      if target = STORING_PARSER | target = HANDED then cells[c].parser := to_parser; endif;
      if target = UNIT_ENTRY then cells[c].entry := to_entry; endif;
    endif;
  endfor;
end;

procedure free_cells(first: Cell; count: Count; source: Owner; p: Parser);
var c: Cell;
    next: Cell;
begin
  c := first;
  for n: 1..CELLS do
    if n <= count then
      assert cells[c].owner = source & (source != HANDED | cells[c].parser = p)
        "cell taken from an owner that does not hold it";
      if n < count then
        assert !isundefined(links[c]) "walk follows a link not yet written";
        next := links[c];
      endif;
      undefine cells[c];
      cells[c].owner := NOBODY;
      undefine links[c];
      if n < count then c := next; endif;
    endif;
  endfor;
end;

function owned(owner: Owner; p: Parser; e: EntryIndex): Count;
var n: Count;
begin
  n := 0;
  for c: Cell do
    if cells[c].owner = owner
       & (owner != STORING_PARSER & owner != HANDED | cells[c].parser = p)
       & (owner != UNIT_ENTRY | cells[c].entry = e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_window(k: Datagram): Count;
var n: Count;
begin
  n := 0;
  for c: Cell do
    if cells[c].owner = WINDOW then
      if cells[c].datagram = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function reported_cells(e: EntryIndex): Count;
var n: Count;
begin
  n := 0;
  for i: Fragment do
    if entries[e].slots[i].phase = REPORTED then n := n + entries[e].slots[i].count; endif;
  endfor;
  return n;
end;

function held_cells(p: Parser): Count;
var n: Count;
begin
  n := 0;
  for e: EntryIndex do
    if entries[e].phase = OPEN then
      for i: Fragment do
        if entries[e].slots[i].phase = REPORTED & !entries[e].slots[i].alone
           & entries[e].slots[i].port = p then
          n := n + entries[e].slots[i].count;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

-- unit jobs

procedure release_held(e: EntryIndex);
begin
  for i: Fragment do
    if entries[e].slots[i].phase = REPORTED & !entries[e].slots[i].alone then
      held[entries[e].slots[i].port] := held[entries[e].slots[i].port] - entries[e].slots[i].count;
    endif;
  endfor;
end;

procedure start_job(kind: JobKind; e: EntryIndex);
begin
  unit.job := kind;
  unit.entry := e;
  undefine unit.linked;
  unit.chain_freed := false;
end;

procedure end_job();
begin
  unit.job := NO_JOB;
  undefine unit.entry;
  undefine unit.linked;
  undefine unit.parser;
  undefine unit.chain_freed;
end;

function job_work(e: EntryIndex): boolean;
begin
  return exists i: Fragment do
    entries[e].slots[i].phase = REPORTED & entries[e].slots[i].count > 0
  endexists;
end;

-- an entry whose timer has ended becomes free with its last pending segment
procedure settle(e: EntryIndex; timer: boolean);
begin
  if (timer | FREE_AT_LAST_SEGMENT) & entries[e].phase = DROPPED & entries[e].expired & !pending(e) then
    clear_entry(e);
  endif;
end;

-- reported segments are freed as one chain, a bad segment and a segment of a
-- dropped entry by a request of their own
procedure drop(e: EntryIndex; timer: boolean);
begin
  if HELD_AT_DROP then release_held(e); endif;
  entries[e].phase := DROPPED;
  for i: Fragment do
    if entries[e].slots[i].phase = REPORTED & entries[e].slots[i].count = 0 then
      undefine entries[e].slots[i];
      entries[e].slots[i].phase := EMPTY;
    endif;
  endfor;
  if job_work(e) then
    start_job(DROP, e);
  else
    settle(e, timer);
  endif;
end;

procedure open_entry(e: EntryIndex; p: Parser; k: Datagram);
begin
  undefine entries[e];
  entries[e].phase := OPEN;
  entries[e].key := k;
  entries[e].opener := p;
  entries[e].expired := false;
  for i: Fragment do
    entries[e].slots[i].phase := EMPTY;
  endfor;
end;

function whole_allowed(p: Parser; k: Datagram): boolean;
begin
  return match(k) = ENTRIES & choose(p) = ENTRIES;
end;

procedure answer_whole(p: Parser);
begin
  assert whole_allowed(p, parsers[p].datagram) "fragment stored whole while the unit could take it";
  parsers[p].phase := IDLE;
  undefine parsers[p].datagram;
  undefine parsers[p].fragment;
end;

procedure answer_discard(p: Parser);
begin
  parsers[p].phase := IDLE;
  undefine parsers[p].datagram;
  undefine parsers[p].fragment;
end;

procedure answer_store(p: Parser; e: EntryIndex);
var i: Fragment;
begin
  i := parsers[p].fragment;
  assert entries[e].slots[i].phase = EMPTY "second segment for one offset";
  entries[e].slots[i].phase := PENDING;
  entries[e].slots[i].port := p;
  if i = 0 & SESSION_FROM_FIRST then
    entries[e].session := network[parsers[p].datagram].session;
  endif;
  parsers[p].phase := STORING;
  parsers[p].entry := e;
  parsers[p].cells := 0;
  parsers[p].bad := false;
end;

function overlaps(e: EntryIndex; i: Fragment): boolean;
begin
  if OVERLAP_WITH_PENDING then
    return entries[e].slots[i].phase != EMPTY;
  endif;
  return entries[e].slots[i].phase = REPORTED;
end;

-- first fragment headers and total length known
function too_long(e: EntryIndex; i: Fragment): boolean;
begin
  return LIMIT_DROPS & network[entries[e].key].too_long
    & (i = 0 | entries[e].slots[0].phase != EMPTY)
    & (i = LAST | entries[e].slots[LAST].phase != EMPTY);
end;

-- a later fragment carries no session flag, which reads as 0
procedure serve_request(p: Parser; m: EntryChoice; e: EntryChoice);
var k: Datagram;
    i: Fragment;
begin
  k := parsers[p].datagram;
  i := parsers[p].fragment;
  if !FIRST_FRAGMENT_JOINS & i = 0 & !network[k].session then
    answer_whole(p);
  elsif m != ENTRIES then
    if entries[m].phase = DROPPED then
      answer_discard(p);
    elsif overlaps(m, i) | too_long(m, i) then
      drop(m, false);
      answer_discard(p);
    else
      answer_store(p, m);
    endif;
  elsif e = ENTRIES then
    answer_whole(p);
  else
    open_entry(e, p, k);
    if !SESSION_FROM_FIRST then
      entries[e].session := (i = 0 ? network[k].session : false);
    endif;
    if too_long(e, i) then
      drop(e, false);
      answer_discard(p);
    else
      answer_store(p, e);
    endif;
  endif;
end;

function unit_free(): boolean;
begin
  return unit.job = NO_JOB;
end;

function may_serve(p: Parser): boolean;
begin
  return !RESULT_BEFORE_REQUEST | !results[p];
end;

-- network

ruleset k: Datagram; session: boolean; too_long: boolean do
  rule "datagram starts"
    (session | NON_SESSION) & (!too_long | LIMIT_DROPS)
    & (!network[k].active
       | (forall i: Fragment do network[k].sent[i] endforall
          & match(k) = ENTRIES & !window[k].valid
          & forall p: Parser do isundefined(parsers[p].datagram) | parsers[p].datagram != k endforall
          & forall c: Cell do cells[c].owner = NOBODY | cells[c].datagram != k endforall))
  ==>
  begin
    network[k].active := true;
    network[k].session := session;
    network[k].too_long := too_long;
    for i: Fragment do network[k].sent[i] := false; endfor;
    network[k].duplicate_sent := false;
    network[k].first_last := false;
  end;
end;

ruleset k: Datagram; i: Fragment; p: Parser do
  rule "fragment arrives"
    network[k].active & parsers[p].phase = IDLE
    & (!network[k].sent[i] | DUPLICATES & !network[k].duplicate_sent)
  ==>
  begin
    if network[k].sent[i] then
      network[k].duplicate_sent := true;
    endif;
    if i = 0 & forall j: Fragment do j = 0 | network[k].sent[j] endforall then
      network[k].first_last := true;
    endif;
    network[k].sent[i] := true;
    parsers[p].phase := ASKING;
    parsers[p].datagram := k;
    parsers[p].fragment := i;
  end;
end;

-- unit: one job at a time

ruleset p: Parser do
  rule "unit answers request"
    unit_free() & parsers[p].phase = ASKING & may_serve(p)
  ==>
  begin
    serve_request(p, match(parsers[p].datagram), choose(p));
  end;
end;

-- two requests decided on the same entry table
rule "unit answers two requests in one cycle"
  !ONE_JOB & unit_free() & PARSERS = 2
  & parsers[0].phase = ASKING & parsers[1].phase = ASKING
==>
var m0: EntryChoice;
    m1: EntryChoice;
    e0: EntryChoice;
    e1: EntryChoice;
begin
  m0 := match(parsers[0].datagram);
  m1 := match(parsers[1].datagram);
  e0 := choose(0);
  e1 := choose(1);
  serve_request(0, m0, e0);
  if unit_free() then
    serve_request(1, m1, e1);
  endif;
end;

ruleset p: Parser do
  rule "unit takes segment report"
    unit_free() & parsers[p].phase = REPORTING
  ==>
  var e: EntryIndex;
      i: Fragment;
      count: Count;
  begin
    e := parsers[p].entry;
    i := parsers[p].fragment;
    count := parsers[p].cells;
    assert live(e) & entries[e].key = parsers[p].datagram
      & entries[e].slots[i].phase = PENDING & entries[e].slots[i].port = p
      "segment report that its entry does not expect";
    if count > 0 then
      move_cells(STORING_PARSER, p, 0, FRAGMENTS, UNIT_ENTRY, 0, e);
    endif;
    entries[e].slots[i].phase := REPORTED;
    entries[e].slots[i].count := count;
    if count > 0 then
      entries[e].slots[i].first := parsers[p].first;
      entries[e].slots[i].last := parsers[p].last;
    endif;
    entries[e].slots[i].alone := parsers[p].bad | entries[e].phase = DROPPED;
    if !LINK_IN_OFFSET_ORDER then
      entries[e].slots[i].rank := 0;
      for j: Fragment do
        if j != i & entries[e].slots[j].phase = REPORTED then
          entries[e].slots[i].rank := entries[e].slots[i].rank + 1;
        endif;
      endfor;
    endif;
    parsers[p].cells := 0;
    undefine parsers[p].first;
    undefine parsers[p].last;

    if entries[e].phase = OPEN & !parsers[p].bad then
      held[p] := held[p] + count;
      if complete(e) then
        release_held(e);
        entries[e].phase := COMPLETING;
        start_job(COMPLETE, e);
        unit.parser := p;
      endif;
    elsif entries[e].phase = OPEN then
      drop(e, false);
    elsif count = 0 then
      undefine entries[e].slots[i];
      entries[e].slots[i].phase := EMPTY;
      settle(e, false);
    elsif DROPPED_SEGMENT_FREED then
      start_job(DROP, e);
    else
      undefine entries[e].slots[i];
      entries[e].slots[i].phase := EMPTY;
      settle(e, false);
    endif;

    if unit.job != COMPLETE then
      parsers[p].phase := IDLE;
      parsers[p].later_tagged := false;
      undefine parsers[p].datagram;
      undefine parsers[p].fragment;
      undefine parsers[p].entry;
      undefine parsers[p].first;
      undefine parsers[p].last;
      parsers[p].cells := 0;
      undefine parsers[p].bad;
    endif;
  end;

  rule "unit counts datagram result"
    unit_free() & results[p]
  ==>
  begin
    results[p] := false;
  end;
end;

-- the timer stops at completion, so an entry being completed has none
ruleset e: EntryIndex do
  rule "entry timer ends"
    unit_free() & live(e) & !entries[e].expired
  ==>
  begin
    entries[e].expired := true;
    if entries[e].phase = OPEN then
      drop(e, true);
    else
      settle(e, true);
    endif;
  end;
end;

rule "unit writes link"
  unit.job != NO_JOB & !unit.link_valid & links_left()
==>
var start: Fragment;
    next: Fragment;
begin
  start := link_start();
  next := next_in_chain(unit.entry, start);
  unit.link_valid := true;
  if LINK_FROM_LAST_CELL then
    unit.link_cell := entries[unit.entry].slots[start].last;
  else
    unit.link_cell := entries[unit.entry].slots[start].first;
  endif;
  unit.link_next := entries[unit.entry].slots[next].first;
  unit.linked := next;
end;

rule "unit hands off datagram"
  unit.job = COMPLETE & !links_left() & (!unit.link_valid | !HANDOFF_AFTER_LINKS)
==>
var e: EntryIndex;
    p: Parser;
begin
  e := unit.entry;
  p := unit.parser;
  assert !parsers[p].later_tagged "datagram tagged after a later frame of its port";
  parsers[p].phase := TAGGING;
  parsers[p].first := entries[e].slots[next_in_chain(e, FRAGMENTS)].first;
  parsers[p].cells := chain_cells(e);
  parsers[p].session := entries[e].session;
  move_cells(UNIT_ENTRY, 0, e, FRAGMENTS, HANDED, p, 0);
  undefine parsers[p].entry;
  undefine parsers[p].last;
  undefine parsers[p].bad;
  clear_entry(e);
  end_job();
end;

rule "unit frees dropped chain"
  unit.job = DROP & !unit.chain_freed & !links_left()
  & next_in_chain(unit.entry, FRAGMENTS) != FRAGMENTS & !unit.free_valid & (!unit.link_valid | !FREE_AFTER_LINKS)
==>
var e: EntryIndex;
    first: Fragment;
begin
  e := unit.entry;
  first := next_in_chain(e, FRAGMENTS);
  unit.free_valid := true;
  unit.free_first := entries[e].slots[first].first;
  unit.free_count := chain_cells(e);
  for i: Fragment do
    if in_chain(e, i) then
      move_cells(UNIT_ENTRY, 0, e, i, UNIT_FREE, 0, 0);
      if !entries[e].slots[i].alone then
        undefine entries[e].slots[i];
        entries[e].slots[i].phase := EMPTY;
      endif;
    endif;
  endfor;
  undefine unit.linked;
  unit.chain_freed := true;
end;

ruleset i: Fragment do
  rule "unit frees segment"
    unit.job = DROP & (unit.chain_freed | next_in_chain(unit.entry, FRAGMENTS) = FRAGMENTS)
    & !unit.free_valid
    & entries[unit.entry].slots[i].phase = REPORTED & entries[unit.entry].slots[i].alone
  ==>
  var e: EntryIndex;
  begin
    e := unit.entry;
    unit.free_valid := true;
    unit.free_first := entries[e].slots[i].first;
    unit.free_count := entries[e].slots[i].count;
    move_cells(UNIT_ENTRY, 0, e, i, UNIT_FREE, 0, 0);
    undefine entries[e].slots[i];
    entries[e].slots[i].phase := EMPTY;
  end;
end;

rule "unit ends drop"
  unit.job = DROP & !job_work(unit.entry)
==>
var e: EntryIndex;
begin
  e := unit.entry;
  end_job();
  settle(e, false);
end;

-- packet buffer

rule "packet buffer takes link"
  unit.link_valid
==>
begin
  links[unit.link_cell] := unit.link_next;
  unit.link_valid := false;
  undefine unit.link_cell;
  undefine unit.link_next;
end;

rule "free list takes unit request"
  unit.free_valid
==>
begin
  free_cells(unit.free_first, unit.free_count, UNIT_FREE, 0);
  unit.free_valid := false;
  undefine unit.free_first;
  undefine unit.free_count;
end;

-- parsers

ruleset p: Parser; c: Cell do
  rule "parser stores cell"
    parsers[p].phase = STORING & cells[c].owner = NOBODY
    & parsers[p].cells < (parsers[p].fragment = 0 ? FIRST_CELLS : 1)
  ==>
  begin
    cells[c].owner := STORING_PARSER;
    cells[c].parser := p;
    cells[c].datagram := parsers[p].datagram;
    cells[c].fragment := parsers[p].fragment;
    cells[c].part := parsers[p].cells;
    if parsers[p].cells = 0 then
      parsers[p].first := c;
    else
      links[parsers[p].last] := c;
    endif;
    parsers[p].last := c;
    parsers[p].cells := parsers[p].cells + 1;
  end;
end;

-- bad: MAC error, short, flushed by a receive reset, no free cell, cell limit
ruleset p: Parser; bad: boolean do
  rule "parser reports segment"
    parsers[p].phase = STORING
    & (bad | parsers[p].cells = (parsers[p].fragment = 0 ? FIRST_CELLS : 1))
  ==>
  begin
    parsers[p].phase := REPORTING;
    parsers[p].bad := bad;
    parsers[p].later_tagged := false;
  end;
end;

ruleset p: Parser do
  rule "parser tags frame"
    PLAIN_FRAMES & (parsers[p].phase = IDLE | !PARSER_WAITS & parsers[p].phase = REPORTING)
  ==>
  begin
    if parsers[p].phase = REPORTING then
      parsers[p].later_tagged := true;
    endif;
  end;

  rule "tagger grants datagram"
    parsers[p].phase = TAGGING
  ==>
  var k: Datagram;
  begin
    k := cells[parsers[p].first].datagram;
    assert parsers[p].session = network[k].session "datagram tagged as its first fragment did not ask";
    assert cells[parsers[p].first].fragment = 0 & cells[parsers[p].first].part = 0
      "chain does not hold the datagram in offset order";
    assert !results[p] "second datagram result before the first was counted";
    move_cells(HANDED, p, 0, FRAGMENTS, WINDOW, 0, 0);
    window[k].valid := true;
    window[k].first := parsers[p].first;
    window[k].count := parsers[p].cells;
    results[p] := true;
    parsers[p].phase := IDLE;
    undefine parsers[p].datagram;
    undefine parsers[p].fragment;
    undefine parsers[p].first;
    undefine parsers[p].session;
    parsers[p].cells := 0;
  end;

  rule "tagger refuses datagram"
    parsers[p].phase = TAGGING
  ==>
  begin
    assert !results[p] "second datagram result before the first was counted";
    if REFUSAL_FREES then
      free_cells(parsers[p].first, parsers[p].cells, HANDED, p);
    endif;
    results[p] := true;
    parsers[p].phase := IDLE;
    undefine parsers[p].datagram;
    undefine parsers[p].fragment;
    undefine parsers[p].first;
    undefine parsers[p].session;
    parsers[p].cells := 0;
  end;
end;

-- framer sends the datagram and frees its chain
ruleset k: Datagram do
  rule "framer sends datagram"
    window[k].valid
  ==>
  var c: Cell;
      next: Cell;
      fragment: FragmentChoice;
      part: Part;
  begin
    c := window[k].first;
    fragment := 0;
    part := 0;
    for n: 1..CELLS do
      if n <= window[k].count then
        assert cells[c].owner = WINDOW "cell taken from an owner that does not hold it";
        assert cells[c].datagram = k & fragment < FRAGMENTS
          & cells[c].fragment = fragment & cells[c].part = part
          "chain does not hold the datagram in offset order";
        if fragment = 0 & part + 1 < FIRST_CELLS then
          part := part + 1;
        else
          fragment := fragment + 1;
          part := 0;
        endif;
        if n < window[k].count then
          assert !isundefined(links[c]) "walk follows a link not yet written";
          next := links[c];
        endif;
        undefine cells[c];
        cells[c].owner := NOBODY;
        undefine links[c];
        if n < window[k].count then c := next; endif;
      endif;
    endfor;
    assert fragment = FRAGMENTS "chain does not hold the datagram in offset order";
    undefine window[k];
    window[k].valid := false;
  end;
end;

startstate
begin
  for p: Parser do
    parsers[p].phase := IDLE;
    parsers[p].cells := 0;
    parsers[p].later_tagged := false;
    held[p] := 0;
    results[p] := false;
  endfor;
  for e: EntryIndex do
    entries[e].phase := FREE;
  endfor;
  unit.job := NO_JOB;
  unit.link_valid := false;
  unit.free_valid := false;
  for k: Datagram do
    network[k].active := false;
    window[k].valid := false;
  endfor;
  for c: Cell do
    cells[c].owner := NOBODY;
  endfor;
end;

-- properties

function idle(): boolean;
begin
  return unit.job = NO_JOB & !unit.link_valid & !unit.free_valid
    & forall p: Parser do parsers[p].phase = IDLE & !results[p] endforall
    & forall e: EntryIndex do entries[e].phase = FREE endforall
    & forall k: Datagram do !window[k].valid endforall
    & forall c: Cell do cells[c].owner = NOBODY endforall;
end;

invariant "one entry per datagram"
  forall e: EntryIndex do forall f: EntryIndex do
    e != f & live(e) & live(f) -> entries[e].key != entries[f].key
  endforall endforall;

invariant "held cells are the cells reported in open entries"
  forall p: Parser do held[p] = held_cells(p) endforall;

invariant "cells of each owner match its count"
  forall p: Parser do
    owned(STORING_PARSER, p, 0)
      = (parsers[p].phase = STORING | parsers[p].phase = REPORTING ? parsers[p].cells : 0)
    & owned(HANDED, p, 0) = (parsers[p].phase = TAGGING ? parsers[p].cells : 0)
  endforall
  & forall e: EntryIndex do
    owned(UNIT_ENTRY, 0, e) = (entries[e].phase = FREE ? 0 : reported_cells(e))
  endforall
  & owned(UNIT_FREE, 0, 0) = (unit.free_valid ? unit.free_count : 0)
  & forall k: Datagram do in_window(k) = (window[k].valid ? window[k].count : 0) endforall;

cover "two requests of one new datagram meet"
  PARSERS = 1
  | exists k: Datagram do
      match(k) = ENTRIES
      & forall p: Parser do parsers[p].phase = ASKING & parsers[p].datagram = k endforall
    endexists;

cover "segment reported to a dropped entry"
  exists p: Parser do
    parsers[p].phase = REPORTING & entries[parsers[p].entry].phase = DROPPED
  endexists;

cover "segment reported to an expired entry"
  exists p: Parser do
    parsers[p].phase = REPORTING & entries[parsers[p].entry].phase = DROPPED
    & entries[parsers[p].entry].expired
  endexists;

cover "bad segment of a datagram opened on another port"
  exists p: Parser do
    parsers[p].phase = REPORTING & parsers[p].bad
    & entries[parsers[p].entry].phase = OPEN & entries[parsers[p].entry].opener != p
  endexists;

cover "hand-off waits for the last link"
  unit.job = COMPLETE & unit.link_valid & !links_left();

cover "non-session datagram completes with its first fragment last"
  !NON_SESSION
  | exists p: Parser do
      parsers[p].phase = TAGGING & !parsers[p].session
      & network[cells[parsers[p].first].datagram].first_last
    endexists;

liveness "all traffic can drain"
  !DRAIN_CHECK | idle();
