`timescale 1ns/1ps

module reassembly_tb;
  import steer_pkg::*;

  localparam int TICK         = 256;
  localparam int DUE_EARLY    = 35 * TICK;
  localparam int DUE_LATE     = 36 * TICK;
  localparam int ANSWER_BOUND = 375;
  localparam int DUE_WAIT     = 215;
  localparam int SHORTEST_HEADERS = 34;

  // entry and segment states of the model
  localparam int FREE = 0, OPEN = 1, DROPPED = 2;
  localparam int PENDING = 0, REPORTED = 1, BAD = 2, GONE = 3;

  // cell owners: parser p while it stores (1 + p), the unit, parser p after a hand-off (6 + p)
  localparam int OWNER_FREE = 0, OWNER_UNIT = 5;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5.555 core_clk = ~core_clk;

  logic [10:0]             max_frame_length = 11'd1600;
  fragment_request_t [3:0] request = '0;
  logic [3:0]              request_valid = '0;
  logic [3:0]              request_ready;
  fragment_answer_t        answer;
  logic [3:0]              answer_valid;
  segment_report_t [3:0]   segment = '0;
  logic [3:0]              segment_valid = '0;
  logic [3:0]              segment_ready;
  handoff_t                handoff;
  logic                    handoff_complete;
  logic [3:0]              segment_answer_valid;
  logic [3:0]              result_valid = '0;
  logic [3:0]              result_refused = '0;
  logic [3:0][7:0]         held_cells;
  cell_t                   link_cell;
  cell_t                   link_next;
  logic                    link_valid;
  logic                    link_ready = 1'b1;
  free_request_t           free_request;
  logic                    free_valid;
  logic                    free_ready = 1'b1;
  logic [3:0][6:0]         events;

  reassembly_unit dut (.*);

  typedef struct {
    fragment_request_t request;
    int datagram;
    int not_before;
    int store_cycles;
    int bad;
    int bad_cells;
    int scheduled;
  } fragment_t;

  typedef struct {
    int entry;
    int slot;
    fragment_t fragment;
  } store_t;

  // run state
  int    cycle = 0;
  string case_name = "start";
  int    case_errors = 0;
  int    cases_passed = 0;
  int    cases_failed = 0;
  string failed_cases [$];
  int    unsigned random_state = 32'd1;

  function automatic int random(input int range);
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return range <= 1 ? 0 : int'((random_state >> 8) % 32'(range));
  endfunction

  function automatic void fail(input string message);
    case_errors++;
    if (case_errors <= 25) $display("cycle %0d %s: %s", cycle, case_name, message);
  endfunction

  // datagrams of the cases
  bit           dg_session [int];
  int           dg_header [int];
  int           dg_start [int];
  tag_request_t dg_tag [int];
  bit           dg_refuse [int];
  int           dg_result_delay [int];
  int           datagram_count = 0;

  function automatic logic [80:0] datagram_key(input int id);
    return {32'h0A000000 + 32'(id), 32'hC0000201, 16'(id * 13 + 5), 1'(id % 2)};
  endfunction

  function automatic int new_datagram(input bit session, input int header_bytes, input int start_offset);
    int id;
    tag_request_t tag;
    id = datagram_count++;
    dg_session[id] = session;
    dg_header[id] = header_bytes;
    dg_start[id] = session ? start_offset : (8 - header_bytes % 8) % 8;
    tag.key = {32'(random(1 << 24)), 32'(id), 32'(random(1 << 20))};
    tag.index = 16'(random(65536));
    tag.protocol = 6'(random(64));
    tag.encap = session ? encap_t'(2 + random(2)) : ENCAP_NONE;
    tag.frame_class = session ? CLASS_SESSION_DATA : CLASS_FRAGMENT;
    dg_tag[id] = tag;
    dg_refuse[id] = 1'b0;
    dg_result_delay[id] = 1 + random(8);
    return id;
  endfunction

  function automatic fragment_t piece(input int id, input int offset_bytes, input int length, input bit more);
    fragment_t f;
    f.request = '0;
    f.request.key = datagram_key(id);
    f.request.offset = 13'(offset_bytes / 8);
    f.request.more = more;
    f.request.payload_length = 16'(length);
    if (offset_bytes == 0) begin
      f.request.session = dg_session[id];
      f.request.start_offset = 6'(dg_start[id]);
      f.request.header_bytes = 7'(dg_header[id]);
      if (dg_session[id]) f.request.tag = dg_tag[id];
    end
    f.datagram = id;
    f.not_before = 0;
    f.store_cycles = 2 + random(12);
    f.bad = 0;
    f.bad_cells = -1;
    f.scheduled = 0;
    return f;
  endfunction

  // cells of a segment as the parser stores it
  function automatic int fragment_cells(input fragment_t f);
    int bytes;
    if (f.request.offset == 0)
      bytes = f.request.session ? 8 + int'(f.request.payload_length)
                                : 8 + int'(f.request.start_offset) + int'(f.request.header_bytes) + int'(f.request.payload_length);
    else
      bytes = int'(f.request.payload_length);
    return (bytes + 63) / 64;
  endfunction

  // model of the entries
  int           entry_state [32];
  logic [80:0]  entry_key [32];
  int           entry_opener [32];
  int           entry_opened [32];
  bit           entry_timer_ended [32];
  bit           entry_late_reported [32];
  bit           entry_first [32];
  int           entry_header [32];
  bit           entry_session [32];
  int           entry_start [32];
  tag_request_t entry_tag [32];
  bit           entry_end_known [32];
  int           entry_end [32];
  int           entry_datagram [32];
  int           entry_segments [32];
  int           seg_offset [32][8];
  int           seg_length [32][8];
  int           seg_port [32][8];
  int           seg_state [32][8];
  int           seg_first [32][8];
  int           seg_last [32][8];
  int           seg_count [32][8];
  bit           seg_expired [32][8];
  int           model_held [4];

  // packet buffer model
  int cell_owner [2048];
  int cell_link [2048];
  int cell_link_cycle [2048];
  int bench_next [2048];
  int cell_entry [2048];
  int cell_slot [2048];
  int pool [$];
  free_request_t expected_frees [$];
  typedef struct {
    free_request_t merged;
    free_request_t good;
    free_request_t bad;
  } free_pair_t;
  free_pair_t free_pairs [$];
  free_request_t unexplained_frees [$];
  int link_mode = 1;
  int free_mode = 1;
  int link_low_run = 0;
  int free_stall = 0;
  int links_taken = 0;
  int frees_taken = 0;

  // counter events
  int expected_port [4][3];
  int seen_port [4][3];
  int expected_card [7];
  int seen_card [7];
  int result_check_at [4];
  int result_check_bit [4];

  // parser models
  fragment_t send_queue [4][$];
  fragment_t asked [4];
  int        ask_state [4];
  int        ask_start [4];
  store_t    store_queue [4][$];
  store_t    storing [4];
  int        store_state [4];
  int        store_wanted [4];
  int        store_cells [4][$];
  int        store_ready_at [4];
  bit        store_bad [4];
  bit        store_limit [4];
  int        result_at [4];
  bit        result_refuse [4];
  int        handed [4][$];
  int        cell_limit [4] = '{128, 128, 128, 128};
  int        held_check_port = -1;
  int        held_check_value = 0;
  int        held_watch [4] = '{-1, -1, -1, -1};
  int        held_deadline [4] = '{-1, -1, -1, -1};
  logic [3:0] reset_probe = '0;

  // logs and measurements
  string answer_log [4][$];
  string handoff_log [$];
  int    max_latency = 0;
  int    latency_answers = 0;
  int    max_lateness = 0;
  int    last_answer_cycle = 0;
  int    first_request_cycle = -1;
  int    timeout_ages [$];
  int    ambiguous_timeouts = 0;
  int    timer_slack = DUE_WAIT + 50;
  bit    trace = 0;
  int    reset_request = 0;
  int    reset_hold = 6;
  int    reset_cycles = 0;
  bit    first_access_armed = 0;
  int    first_access_port = 0;
  fragment_t first_access;

  // model functions
  function automatic int seg_end(input int e, input int s);
    return seg_offset[e][s] + seg_length[e][s];
  endfunction

  function automatic int pending_count(input int e);
    int count;
    count = 0;
    for (int s = 0; s < entry_segments[e]; s++)
      if (seg_state[e][s] == PENDING) count++;
    return count;
  endfunction

  int order [$];

  // slots of an entry in offset order, into order
  function automatic void sort_slots(input int e);
    order = {};
    for (int s = 0; s < entry_segments[e]; s++) begin
      int at;
      at = order.size();
      while (at > 0 && seg_offset[e][order[at - 1]] > seg_offset[e][s]) at--;
      order.insert(at, s);
    end
  endfunction

  function automatic void clear_entry(input int e);
    entry_state[e] = FREE;
    entry_key[e] = '0;
    entry_segments[e] = 0;
    entry_first[e] = 0;
    entry_end_known[e] = 0;
    entry_timer_ended[e] = 0;
    entry_late_reported[e] = 0;
  endfunction

  function automatic void try_free(input int e);
    if (entry_state[e] == DROPPED && entry_timer_ended[e] && pending_count(e) == 0)
      clear_entry(e);
  endfunction

  // a dropped entry whose timer may or may not have ended by now
  function automatic bit timer_uncertain(input int e);
    return entry_state[e] == DROPPED && !entry_timer_ended[e] && cycle >= entry_opened[e] + DUE_EARLY - 10;
  endfunction

  function automatic void expect_free(input int first, input int count);
    free_request_t item;
    item.first_cell = cell_t'(first);
    item.count = 6'(count);
    foreach (unexplained_frees[index])
      if (unexplained_frees[index] == item) begin
        unexplained_frees.delete(index);
        return;
      end
    expected_frees.push_back(item);
  endfunction

  function automatic void drop_entry(input int e, input int port, input int cause);
    int first;
    int count;
    int bad_slot;
    int good_first;
    int good_count;
    first = -1;
    count = 0;
    bad_slot = -1;
    good_first = -1;
    good_count = 0;
    expected_port[port][RE_DROP]++;
    if (cause >= 0) expected_card[cause]++;
    sort_slots(e);
    foreach (order[index]) begin
      int s;
      s = order[index];
      if (seg_state[e][s] == REPORTED || seg_state[e][s] == BAD) begin
        if (seg_state[e][s] == REPORTED) model_held[seg_port[e][s]] -= seg_count[e][s];
        if (seg_count[e][s] > 0) begin
          if (first < 0) first = seg_first[e][s];
          count += seg_count[e][s];
          if (seg_state[e][s] == BAD) bad_slot = s;
          else begin
            if (good_first < 0) good_first = seg_first[e][s];
            good_count += seg_count[e][s];
          end
        end
        seg_state[e][s] = GONE;
      end else if (seg_state[e][s] == PENDING && cause == RE_TIMEOUT)
        seg_expired[e][s] = 1'b1;
    end
    // the segment of a bad report may join the chain or be freed alone
    if (bad_slot >= 0 && good_count > 0) begin
      free_pair_t pair;
      pair.merged.first_cell = cell_t'(first);
      pair.merged.count = 6'(count);
      pair.good.first_cell = cell_t'(good_first);
      pair.good.count = 6'(good_count);
      pair.bad.first_cell = cell_t'(seg_first[e][bad_slot]);
      pair.bad.count = 6'(seg_count[e][bad_slot]);
      free_pairs.push_back(pair);
      expect_free(good_first, good_count);
      expect_free(seg_first[e][bad_slot], seg_count[e][bad_slot]);
    end else if (count > 0) expect_free(first, count);
    entry_state[e] = DROPPED;
    if (cause == RE_TIMEOUT) entry_timer_ended[e] = 1'b1;
    try_free(e);
  endfunction

  int picks [$];

  // entries that an opening on port p may take, into picks; returns 1 when Whole is possible
  function automatic bit possible_picks(input int p);
    bit found;
    found = 0;
    picks = {};
    for (int pass = 0; pass < 2 && !found; pass++)
      for (int index = 0; index < (pass == 0 ? 4 : 16) && !found; index++) begin
        int e;
        e = pass == 0 ? 4 * p + index : 16 + index;
        if (entry_state[e] == FREE) begin
          picks.push_back(e);
          found = 1;
        end else if (timer_uncertain(e) && pending_count(e) == 0)
          picks.push_back(e);
      end
    for (int pass = 0; pass < 2 && !found; pass++)
      for (int index = 0; index < (pass == 0 ? 4 : 16) && !found; index++) begin
        int e;
        e = pass == 0 ? 4 * p + index : 16 + index;
        if (entry_state[e] == DROPPED && pending_count(e) == 0) begin
          if (!(e inside {picks})) picks.push_back(e);
          found = 1;
        end
      end
    return !found;
  endfunction

  // the drop that a request causes on entry e, -1 for none
  function automatic int request_cause(input int e, input fragment_request_t r);
    int start;
    int stop;
    int furthest;
    int header;
    start = int'(r.offset) * 8;
    stop = start + int'(r.payload_length);
    furthest = stop;
    for (int s = 0; s < entry_segments[e]; s++) begin
      if (start < seg_end(e, s) && seg_offset[e][s] < stop) return RE_ORDER;
      if (seg_end(e, s) > furthest) furthest = seg_end(e, s);
    end
    if (entry_segments[e] >= 8) return RE_ORDER;
    if (!r.more && entry_end_known[e] && entry_end[e] != stop) return RE_ORDER;
    if (entry_end_known[e] && stop > entry_end[e]) return RE_ORDER;
    if (!r.more && furthest > stop) return RE_ORDER;
    if (r.more && r.payload_length % 8 != 0) return RE_ORDER;
    header = entry_first[e] ? entry_header[e] : (r.offset == 0 ? int'(r.header_bytes) : SHORTEST_HEADERS);
    if (furthest + header + 4 > int'(max_frame_length)) return RE_LIMIT;
    return -1;
  endfunction

  function automatic string action_text(input fragment_answer_t a);
    case (a.action)
      FRAGMENT_STORE:   return $sformatf("S%0d", a.entry);
      FRAGMENT_WHOLE:   return "W";
      FRAGMENT_DISCARD: return "D";
      default:          return "?";
    endcase
  endfunction

  // a request answered on port p; returns the model's slot when it stores, else -1
  function automatic int model_request(input int p, input fragment_t f, input fragment_answer_t seen);
    fragment_request_t r;
    int match;
    int cause;
    int e;
    int s;
    string want;
    r = f.request;
    match = -1;
    for (int index = 0; index < 32; index++)
      if (entry_state[index] != FREE && entry_key[index] == r.key) begin
        if (match >= 0) fail($sformatf("model holds one key in entries %0d and %0d", match, index));
        match = index;
      end

    if (match >= 0 && entry_state[match] == DROPPED) begin
      if (seen.action != FRAGMENT_DISCARD && timer_uncertain(match) && pending_count(match) == 0) begin
        entry_timer_ended[match] = 1'b1;
        try_free(match);
        match = -1;
      end else begin
        expected_port[p][RE_FRAGMENT]++;
        if (seen.action != FRAGMENT_DISCARD)
          fail($sformatf("port %0d datagram %0d offset %0d: answer %s, expected D (entry %0d dropped)",
                         p, f.datagram, int'(r.offset) * 8, action_text(seen), match));
        return -1;
      end
    end

    if (match < 0) begin
      bit whole;
      whole = possible_picks(p);
      if (seen.action == FRAGMENT_WHOLE) begin
        if (!whole)
          fail($sformatf("port %0d datagram %0d offset %0d: answer W, expected an opening in one of %p",
                         p, f.datagram, int'(r.offset) * 8, picks));
        return -1;
      end
      if (whole) begin
        fail($sformatf("port %0d datagram %0d offset %0d: answer %s, expected W (no entry left)",
                       p, f.datagram, int'(r.offset) * 8, action_text(seen)));
        return -1;
      end
      // a discard at the opening names no entry, so the model takes the entry that is certain
      e = picks[picks.size() - 1];
      if (seen.action == FRAGMENT_STORE) begin
        if (!(int'(seen.entry) inside {picks}))
          fail($sformatf("port %0d datagram %0d offset %0d: opened entry %0d, expected one of %p",
                         p, f.datagram, int'(r.offset) * 8, seen.entry, picks));
        e = int'(seen.entry);
      end
      if (entry_state[e] != FREE) begin
        // a reused dropped entry drops its old datagram for good
        for (int index = 0; index < entry_segments[e]; index++)
          if (seg_state[e][index] == PENDING) fail($sformatf("entry %0d reused with a pending segment", e));
      end
      clear_entry(e);
      entry_state[e] = OPEN;
      entry_key[e] = r.key;
      entry_opener[e] = p;
      entry_opened[e] = cycle;
      entry_datagram[e] = f.datagram;
      match = e;
    end

    e = match;
    cause = request_cause(e, r);
    expected_port[p][RE_FRAGMENT]++;
    if (cause >= 0) begin
      if (seen.action != FRAGMENT_DISCARD)
        fail($sformatf("port %0d datagram %0d offset %0d length %0d: answer %s, expected D (%s drop of entry %0d)",
                       p, f.datagram, int'(r.offset) * 8, r.payload_length, action_text(seen),
                       cause == RE_ORDER ? string'("overlap") : string'("limit"), e));
      drop_entry(e, p, cause);
      return -1;
    end
    want = $sformatf("S%0d", e);
    if (action_text(seen) != want) begin
      fail($sformatf("port %0d datagram %0d offset %0d length %0d: answer %s, expected %s",
                     p, f.datagram, int'(r.offset) * 8, r.payload_length, action_text(seen), want));
      if (seen.action != FRAGMENT_STORE || int'(seen.entry) != e) return -1;
    end
    s = entry_segments[e]++;
    seg_offset[e][s] = int'(r.offset) * 8;
    seg_length[e][s] = int'(r.payload_length);
    seg_port[e][s] = p;
    seg_state[e][s] = PENDING;
    seg_first[e][s] = 0;
    seg_last[e][s] = 0;
    seg_count[e][s] = 0;
    seg_expired[e][s] = 1'b0;
    if (r.offset == 0) begin
      entry_first[e] = 1'b1;
      entry_header[e] = int'(r.header_bytes);
      entry_session[e] = r.session;
      entry_start[e] = int'(r.start_offset);
      entry_tag[e] = r.tag;
      entry_datagram[e] = f.datagram;
    end
    if (!r.more) begin
      entry_end_known[e] = 1'b1;
      entry_end[e] = seg_end(e, s);
    end
    return s;
  endfunction

  function automatic bit entry_complete(input int e);
    int at;
    if (!entry_first[e] || !entry_end_known[e]) return 0;
    for (int s = 0; s < entry_segments[e]; s++)
      if (seg_state[e][s] != REPORTED) return 0;
    sort_slots(e);
    at = 0;
    foreach (order[index]) begin
      if (seg_offset[e][order[index]] != at) return 0;
      at = seg_end(e, order[index]);
    end
    return at == entry_end[e];
  endfunction

  // the hand-off of entry e to port p, checked against the model and the link table
  function automatic void check_handoff(input int p, input int e);
    int first;
    int chain;
    int length;
    int want [$];
    int at;
    string where;
    sort_slots(e);
    first = seg_first[e][order[0]];
    chain = 0;
    want = {};
    foreach (order[index]) begin
      int cell_number;
      int s;
      s = order[index];
      chain += seg_count[e][s];
      cell_number = seg_first[e][s];
      for (int step = 0; step < seg_count[e][s]; step++) begin
        want.push_back(cell_number);
        cell_number = bench_next[cell_number];
      end
    end
    length = entry_session[e] ? 8 + entry_end[e] - entry_start[e] : 8 + entry_header[e] + entry_end[e];
    where = $sformatf("hand-off of datagram %0d (entry %0d) to port %0d", entry_datagram[e], e, p);
    if (int'(handoff.first_cell) != first) fail($sformatf("%s: first cell %0d, expected %0d", where, handoff.first_cell, first));
    if (int'(handoff.length) != length) fail($sformatf("%s: length %0d, expected %0d", where, handoff.length, length));
    if (int'(handoff.start_offset) != entry_start[e])
      fail($sformatf("%s: start offset %0d, expected %0d", where, handoff.start_offset, entry_start[e]));
    if (int'(handoff.chain_cells) != chain)
      fail($sformatf("%s: chain cells %0d, expected %0d", where, handoff.chain_cells, chain));
    if (handoff.session != entry_session[e])
      fail($sformatf("%s: session %0d, expected %0d", where, handoff.session, entry_session[e]));
    if (entry_session[e] && handoff.tag != entry_tag[e])
      fail($sformatf("%s: tag request fields %h, expected %h", where, handoff.tag, entry_tag[e]));
    handoff_log.push_back($sformatf("p%0d %0d/%0d/%0d", p, length, entry_start[e], chain));

    // the chain as the packet buffer holds it now
    at = first;
    foreach (want[index]) begin
      if (at != want[index]) begin
        fail($sformatf("%s: cell %0d of the chain is %0d, expected %0d", where, index, at, want[index]));
        break;
      end
      if (index + 1 < want.size()) begin
        if (cell_link[at] < 0) begin
          if (link_valid && link_ready && int'(link_cell) == at)
            fail($sformatf("%s: link from cell %0d taken in the cycle of the hand-off", where, at));
          else
            fail($sformatf("%s: no link from cell %0d to cell %0d before the hand-off", where, at, want[index + 1]));
          break;
        end
        at = cell_link[at];
      end
    end

    // the chain passes to the parser of completion
    handed[p] = {};
    foreach (want[index]) begin
      if (cell_owner[want[index]] != OWNER_UNIT)
        fail($sformatf("%s: cell %0d owned by %0d", where, want[index], cell_owner[want[index]]));
      cell_owner[want[index]] = 6 + p;
      handed[p].push_back(want[index]);
    end
    foreach (order[index])
      if (seg_state[e][order[index]] == REPORTED)
        model_held[seg_port[e][order[index]]] -= seg_count[e][order[index]];
    clear_entry(e);
  endfunction

  // a segment report of port p answered; returns 1 when the model expects the hand-off
  function automatic void model_report(input int p, input bit complete_seen);
    int e;
    int s;
    bit complete;
    string where;
    e = storing[p].entry;
    s = storing[p].slot;
    complete = 0;
    where = $sformatf("report of port %0d datagram %0d offset %0d", p, storing[p].fragment.datagram,
                      int'(storing[p].fragment.request.offset) * 8);
    if (s < 0) begin
      fail($sformatf("%s: a segment that the model did not store", where));
      return;
    end
    if (entry_state[e] == OPEN) begin
      if (store_bad[p]) begin
        seg_state[e][s] = BAD;
        drop_entry(e, p, store_limit[p] ? RE_LIMIT : -1);
      end else begin
        seg_state[e][s] = REPORTED;
        model_held[p] += seg_count[e][s];
        complete = entry_complete(e);
      end
    end else if (entry_state[e] == DROPPED) begin
      if (seg_expired[e][s]) expected_card[RE_EXPIRED]++;
      if (seg_count[e][s] > 0) expect_free(seg_first[e][s], seg_count[e][s]);
      seg_state[e][s] = GONE;
      try_free(e);
    end else
      fail($sformatf("%s: entry %0d is free in the model", where, e));

    if (complete_seen != complete)
      fail($sformatf("%s: hand-off %0d, expected %0d (entry %0d)", where, complete_seen, complete, e));
    if (complete && complete_seen)
      check_handoff(p, e);
    else if (complete) begin
      foreach (order[index])
        if (seg_state[e][order[index]] == REPORTED)
          model_held[seg_port[e][order[index]]] -= seg_count[e][order[index]];
      clear_entry(e);
    end
  endfunction

  // a timer drop seen in the events: the open entry that fell due
  int due_candidates [$];
  int due_cycle = 0;

  function automatic void timer_drop(input int e, input int at);
    if (trace) $display("%0d timer drop of entry %0d (datagram %0d) seen at %0d", cycle, e, entry_datagram[e], at);
    timeout_ages.push_back(at - entry_opened[e]);
    if (at > entry_opened[e] + DUE_LATE + timer_slack)
      fail($sformatf("entry %0d dropped by its timer %0d cycles after its opening, bound %0d",
                     e, at - entry_opened[e], DUE_LATE + timer_slack));
    drop_entry(e, entry_opener[e], RE_TIMEOUT);
  endfunction

  function automatic bit has_reported_cells(input int e);
    for (int s = 0; s < entry_segments[e]; s++)
      if (seg_state[e][s] == REPORTED && seg_count[e][s] > 0) return 1;
    return 0;
  endfunction

  // Several entries can fall due together and the order of their timer jobs is free, so the
  // entry is taken from the first link or free request of the drop. A job answered before
  // either means the dropped entry had nothing to walk.
  function automatic void resolve_timeout(input int cell_number);
    int chosen;
    if (due_candidates.size() == 0) return;
    chosen = -1;
    if (cell_number >= 0)
      foreach (due_candidates[index])
        if (cell_entry[cell_number] == due_candidates[index] && cell_owner[cell_number] == OWNER_UNIT)
          chosen = due_candidates[index];
    if (cell_number >= 0 && chosen < 0) return;
    if (chosen < 0)
      foreach (due_candidates[index])
        if (chosen < 0 && !has_reported_cells(due_candidates[index])) chosen = due_candidates[index];
    if (chosen < 0) begin
      chosen = due_candidates[0];
      ambiguous_timeouts++;
    end
    due_candidates = {};
    timer_drop(chosen, due_cycle);
  endfunction

  function automatic void model_timeout(input logic [3:0] drop_ports);
    int candidates [$];
    int preferred [$];
    resolve_timeout(-1);
    candidates = {};
    preferred = {};
    for (int e = 0; e < 32; e++)
      if (entry_state[e] == OPEN && cycle >= entry_opened[e] + DUE_EARLY - 10) begin
        candidates.push_back(e);
        if (drop_ports[entry_opener[e]]) preferred.push_back(e);
      end
    if (preferred.size() > 0) candidates = preferred;
    if (candidates.size() == 0) begin
      fail("timeout event while no open entry is due");
      expected_card[RE_TIMEOUT]++;
      for (int p = 0; p < 4; p++) if (drop_ports[p]) begin expected_port[p][RE_DROP]++; break; end
      return;
    end
    if (candidates.size() == 1) timer_drop(candidates[0], cycle);
    else begin
      due_candidates = candidates;
      due_cycle = cycle;
    end
  endfunction

  task automatic model_reset();
    for (int e = 0; e < 32; e++) clear_entry(e);
    pool = {};
    for (int cell_number = 0; cell_number < 2048; cell_number++) begin
      cell_owner[cell_number] = OWNER_FREE;
      cell_link[cell_number] = -1;
      bench_next[cell_number] = -1;
      cell_entry[cell_number] = -1;
      cell_slot[cell_number] = -1;
      pool.push_back(cell_number);
    end
    for (int p = 0; p < 4; p++) begin
      model_held[p] = 0;
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        expected_port[p][bit_index] = 0;
        seen_port[p][bit_index] = 0;
      end
      send_queue[p] = {};
      store_queue[p] = {};
      store_cells[p] = {};
      handed[p] = {};
      ask_state[p] = 0;
      store_state[p] = 0;
      result_check_at[p] = 0;
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      expected_card[bit_index] = 0;
      seen_card[bit_index] = 0;
    end
    expected_frees = {};
    unexplained_frees = {};
    free_pairs = {};
    held_check_port = -1;
    due_candidates = {};
    for (int p = 0; p < 4; p++) answer_log[p] = {};
    handoff_log = {};
  endtask

  // parser p takes one cell for the segment it stores
  task automatic take_cell(input int p);
    int index;
    int cell_number;
    if (pool.size() == 0) begin
      store_bad[p] = 1'b1;
      store_state[p] = 2;
      return;
    end
    index = random(pool.size());
    cell_number = pool[index];
    pool.delete(index);
    cell_owner[cell_number] = 1 + p;
    cell_link[cell_number] = -1;
    bench_next[cell_number] = -1;
    cell_entry[cell_number] = storing[p].entry;
    cell_slot[cell_number] = storing[p].slot;
    if (store_cells[p].size() > 0) begin
      cell_link[store_cells[p][$]] = cell_number;
      cell_link_cycle[store_cells[p][$]] = cycle;
      bench_next[store_cells[p][$]] = cell_number;
    end
    store_cells[p].push_back(cell_number);
  endtask

  task automatic release_cell(input int cell_number);
    cell_owner[cell_number] = OWNER_FREE;
    pool.push_back(cell_number);
  endtask

  function automatic int unreported(input int p);
    return store_queue[p].size() + ((store_state[p] >= 1 && store_state[p] <= 3) ? 1 : 0);
  endfunction

  // a link written by the unit joins the last cell of a segment it owns to the next one in offset order
  task automatic take_link();
    int from;
    int to;
    int e;
    int s;
    int s2;
    from = int'(link_cell);
    to = int'(link_next);
    links_taken++;
    if (cell_owner[from] != OWNER_UNIT || cell_owner[to] != OWNER_UNIT) begin
      fail($sformatf("link %0d to %0d: cells owned by %0d and %0d, not by the unit", from, to,
                     cell_owner[from], cell_owner[to]));
    end else begin
      e = cell_entry[from];
      s = cell_slot[from];
      s2 = cell_slot[to];
      if (e < 0 || s < 0 || seg_last[e][s] != from)
        fail($sformatf("link %0d to %0d: cell %0d does not end a segment", from, to, from));
      else if (cell_entry[to] != e || s2 < 0 || seg_first[e][s2] != to)
        fail($sformatf("link %0d to %0d: cell %0d does not start a segment of entry %0d", from, to, to, e));
      else begin
        if (seg_offset[e][s2] <= seg_offset[e][s])
          fail($sformatf("link %0d to %0d: offset %0d after offset %0d", from, to, seg_offset[e][s2], seg_offset[e][s]));
        for (int other = 0; other < entry_segments[e]; other++)
          if (seg_count[e][other] > 0 && seg_state[e][other] == REPORTED
              && seg_offset[e][other] > seg_offset[e][s] && seg_offset[e][other] < seg_offset[e][s2])
            fail($sformatf("link %0d to %0d of entry %0d skips the segment at offset %0d", from, to, e,
                           seg_offset[e][other]));
      end
    end
    cell_link[from] = to;
    cell_link_cycle[from] = cycle;
  endtask

  // the free walk of the packet buffer over the link table
  task automatic take_free();
    int at;
    int count;
    bit found;
    count = int'(free_request.count);
    at = int'(free_request.first_cell);
    frees_taken++;
    if (count == 0 || count > 32) fail($sformatf("free request of %0d cells from cell %0d", count, at));
    for (int step = 0; step < count; step++) begin
      if (at < 0) begin
        fail($sformatf("free request %0d/%0d: the chain ends after %0d cells", free_request.first_cell, count, step));
        break;
      end
      if (cell_owner[at] != OWNER_UNIT)
        fail($sformatf("free request %0d/%0d: cell %0d owned by %0d", free_request.first_cell, count, at, cell_owner[at]));
      else
        release_cell(at);
      at = step + 1 < count ? cell_link[at] : -1;
    end
    found = 0;
    foreach (expected_frees[index])
      if (expected_frees[index] == free_request) begin
        expected_frees.delete(index);
        found = 1;
        break;
      end
    // one request for a chain and the bad segment in it stands for both
    if (!found)
      foreach (free_pairs[index])
        if (free_pairs[index].merged == free_request) begin
          for (int item = expected_frees.size() - 1; item >= 0; item--)
            if (expected_frees[item] == free_pairs[index].good || expected_frees[item] == free_pairs[index].bad)
              expected_frees.delete(item);
          free_pairs.delete(index);
          found = 1;
          break;
        end
    if (!found) unexplained_frees.push_back(free_request);
  endtask

  // answers, reports, links, frees and events of one cycle
  task automatic monitor();
    int p;
    logic [3:0] drop_ports;

    if (held_check_port >= 0) begin
      if (int'(held_cells[held_check_port]) != held_check_value) begin
        fail($sformatf("held_cells[%0d] %0d in the cycle after its segment answer, expected %0d", held_check_port,
                       held_cells[held_check_port], held_check_value));
        held_watch[held_check_port] = cycle;
      end
      held_check_port = -1;
    end
    // after a bad report the count falls as the drop's walk passes each segment, within the
    // 37 cycles of the longest bad-report job
    for (p = 0; p < 4; p++)
      if (held_deadline[p] >= 0) begin
        if (int'(held_cells[p]) == model_held[p])
          held_deadline[p] = -1;
        else if (cycle >= held_deadline[p]) begin
          fail($sformatf("held_cells[%0d] %0d 37 cycles after a bad segment answer, expected %0d", p,
                         held_cells[p], model_held[p]));
          held_deadline[p] = -1;
        end
      end
    for (p = 0; p < 4; p++)
      if (held_watch[p] >= 0 && int'(held_cells[p]) == model_held[p]) begin
        if (case_errors <= 25) $display("  held_cells[%0d] as expected %0d cycles later", p, cycle - held_watch[p]);
        held_watch[p] = -1;
      end

    if (answer_valid != 0 || segment_answer_valid != 0) resolve_timeout(-1);

    // fragment answers
    if ($countones(answer_valid) > 1) fail($sformatf("answer_valid %b", answer_valid));
    for (p = 0; p < 4; p++)
      if (answer_valid[p]) begin
        int slot;
        int latency;
        if (ask_state[p] != 2) begin
          fail($sformatf("answer to port %0d without a request", p));
          continue;
        end
        latency = cycle - ask_start[p];
        if (latency > max_latency) max_latency = latency;
        if (latency > ANSWER_BOUND)
          fail($sformatf("answer to port %0d after %0d cycles, bound %0d", p, latency, ANSWER_BOUND));
        latency_answers++;
        last_answer_cycle = cycle;
        answer_log[p].push_back(action_text(answer));
        if (trace) $display("%0d answer p%0d datagram %0d offset %0d length %0d more %0d: %s", cycle, p, asked[p].datagram,
                            int'(asked[p].request.offset) * 8, asked[p].request.payload_length, asked[p].request.more,
                            action_text(answer));
        slot = model_request(p, asked[p], answer);
        if (answer.action == FRAGMENT_STORE) begin
          store_t item;
          item.entry = int'(answer.entry);
          item.slot = slot;
          item.fragment = asked[p];
          store_queue[p].push_back(item);
        end
        ask_state[p] = 0;
      end

    // segment answers
    if ($countones(segment_answer_valid) > 1) fail($sformatf("segment_answer_valid %b", segment_answer_valid));
    for (p = 0; p < 4; p++)
      if (segment_answer_valid[p]) begin
        if (store_state[p] != 4) begin
          fail($sformatf("segment answer to port %0d without a report", p));
          continue;
        end
        last_answer_cycle = cycle;
        if (trace) $display("%0d segment answer p%0d entry %0d count %0d bad %0d limit %0d hand-off %0d held %p", cycle, p,
                            storing[p].entry, store_cells[p].size(), store_bad[p], store_limit[p], handoff_complete, held_cells);
        model_report(p, handoff_complete);
        if (store_bad[p] && !handoff_complete) begin
          for (int port = 0; port < 4; port++)
            held_deadline[port] = cycle + 37;
        end else begin
          held_check_port = p;
          held_check_value = model_held[p];
        end
        if (handoff_complete) begin
          store_state[p] = 5;
          result_at[p] = cycle + dg_result_delay[storing[p].fragment.datagram];
          result_refuse[p] = dg_refuse[storing[p].fragment.datagram];
        end else
          store_state[p] = 0;
      end

    // events
    drop_ports = '0;
    if (trace && events != 0) $display("%0d events %h held %p", cycle, events, held_cells);
    if (trace && link_valid && link_ready) $display("%0d link %0d to %0d", cycle, link_cell, link_next);
    if (trace && free_valid && free_ready) $display("%0d free %0d/%0d", cycle, free_request.first_cell, free_request.count);
    for (p = 0; p < 4; p++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++)
        if (events[p][bit_index]) seen_port[p][bit_index]++;
      drop_ports[p] = events[p][RE_DROP];
      if (result_check_at[p] != 0) begin
        if (events[p][result_check_bit[p]]) result_check_at[p] = 0;
        else if (cycle >= result_check_at[p]) begin
          fail($sformatf("no %s event on port %0d in the two cycles after its datagram result",
                         result_check_bit[p] == RE_REASSEMBLED ? "reassembled" : "drop", p));
          result_check_at[p] = 0;
        end
      end
    end
    for (int bit_index = 3; bit_index < 7; bit_index++) begin
      bit any;
      any = 0;
      for (p = 0; p < 4; p++) any |= events[p][bit_index];
      if (any) seen_card[bit_index]++;
    end
    if (events[0][RE_TIMEOUT] | events[1][RE_TIMEOUT] | events[2][RE_TIMEOUT] | events[3][RE_TIMEOUT])
      model_timeout(drop_ports);

    // link and free ports, links first as the packet buffer orders them
    if (link_valid && link_ready) begin
      resolve_timeout(int'(link_cell));
      take_link();
    end
    if (free_valid && free_ready) begin
      resolve_timeout(int'(free_request.first_cell));
      take_free();
    end

    // timers that must have ended
    for (int e = 0; e < 32; e++) begin
      if (entry_state[e] == OPEN && !entry_late_reported[e] && cycle > entry_opened[e] + DUE_LATE + timer_slack) begin
        fail($sformatf("entry %0d (datagram %0d) open %0d cycles after its opening", e, entry_datagram[e],
                       cycle - entry_opened[e]));
        entry_late_reported[e] = 1'b1;
      end
      if (entry_state[e] == DROPPED && !entry_timer_ended[e] && cycle > entry_opened[e] + DUE_LATE + timer_slack) begin
        entry_timer_ended[e] = 1'b1;
        try_free(e);
      end
    end
  endtask

  // request and store sides of parser p
  task automatic parser_step(input int p);
    if (result_valid[p]) begin
      result_valid[p] <= 1'b0;
      result_refused[p] <= 1'b0;
    end

    // request side
    if (ask_state[p] == 1 && request_valid[p] && request_ready[p]) begin
      request_valid[p] <= 1'b0;
      ask_state[p] = 2;
    end
    if (ask_state[p] == 0 && send_queue[p].size() > 0 && send_queue[p][0].not_before <= cycle && unreported(p) < 5) begin
      asked[p] = send_queue[p].pop_front();
      request[p] <= asked[p].request;
      request_valid[p] <= 1'b1;
      ask_state[p] = 1;
      ask_start[p] = cycle + 1;
      if (first_request_cycle < 0) first_request_cycle = cycle + 1;
      if (asked[p].scheduled != 0 && cycle + 1 - asked[p].not_before > max_lateness)
        max_lateness = cycle + 1 - asked[p].not_before;
    end

    // store side
    case (store_state[p])
      0: if (store_queue[p].size() > 0) begin
        int full;
        storing[p] = store_queue[p].pop_front();
        full = fragment_cells(storing[p].fragment);
        store_wanted[p] = full;
        if (storing[p].fragment.bad != 0 && storing[p].fragment.bad_cells >= 0 && storing[p].fragment.bad_cells < full)
          store_wanted[p] = storing[p].fragment.bad_cells;
        store_cells[p] = {};
        store_bad[p] = storing[p].fragment.bad != 0;
        store_limit[p] = 1'b0;
        store_ready_at[p] = cycle + storing[p].fragment.store_cycles;
        store_state[p] = 1;
      end
      1: begin
        if (store_cells[p].size() < store_wanted[p]) begin
          if (int'(held_cells[p]) + store_cells[p].size() + 1 > cell_limit[p]) begin
            store_bad[p] = 1'b1;
            store_limit[p] = 1'b1;
            store_state[p] = 2;
          end else
            take_cell(p);
        end
        if (store_state[p] == 1 && store_cells[p].size() >= store_wanted[p]) store_state[p] = 2;
      end
      2: if (cycle >= store_ready_at[p]) begin
        segment_report_t report;
        report = '0;
        report.entry = entry_t'(storing[p].entry);
        report.bad = store_bad[p];
        report.limit = store_limit[p];
        report.count = 6'(store_cells[p].size());
        if (store_cells[p].size() > 0) begin
          report.first_cell = cell_t'(store_cells[p][0]);
          report.last_cell = cell_t'(store_cells[p][$]);
        end
        segment[p] <= report;
        segment_valid[p] <= 1'b1;
        store_state[p] = 3;
      end
      3: if (segment_valid[p] && segment_ready[p]) begin
        int e;
        int s;
        segment_valid[p] <= 1'b0;
        foreach (store_cells[p][index]) cell_owner[store_cells[p][index]] = OWNER_UNIT;
        e = storing[p].entry;
        s = storing[p].slot;
        if (s >= 0) begin
          seg_count[e][s] = store_cells[p].size();
          seg_first[e][s] = store_cells[p].size() > 0 ? store_cells[p][0] : -1;
          seg_last[e][s] = store_cells[p].size() > 0 ? store_cells[p][$] : -1;
        end
        store_state[p] = 4;
      end
      5: if (cycle >= result_at[p]) begin
        result_valid[p] <= 1'b1;
        result_refused[p] <= result_refuse[p];
        result_check_bit[p] = result_refuse[p] ? RE_DROP : RE_REASSEMBLED;
        result_check_at[p] = cycle + 3;
        if (result_refuse[p]) expected_port[p][RE_DROP]++;
        else expected_port[p][RE_REASSEMBLED]++;
        foreach (handed[p][index]) begin
          if (cell_owner[handed[p][index]] != 6 + p)
            fail($sformatf("cell %0d of a hand-off to port %0d owned by %0d", handed[p][index], p,
                           cell_owner[handed[p][index]]));
          release_cell(handed[p][index]);
        end
        handed[p] = {};
        store_state[p] = 0;
      end
      default: ;
    endcase
  endtask

  task automatic drive_ports();
    bit ready;
    case (link_mode)
      0: ready = 1'b1;
      2: ready = link_low_run >= 4;
      default: ready = link_low_run >= 4 || random(2) == 0;
    endcase
    link_low_run = ready ? 0 : link_low_run + 1;
    link_ready <= ready;
    if (free_stall > 0) begin
      free_stall--;
      free_ready <= 1'b0;
    end else if (free_mode == 1) begin
      if (random(2000) == 0) free_stall = 100 + random(500);
      free_ready <= random(3) != 0;
    end else
      free_ready <= 1'b1;
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (reset_request > 0) begin
      core_reset <= 1'b1;
      reset_hold = reset_request;
      reset_request = 0;
      if (!core_reset) monitor();
    end else if (core_reset) begin
      reset_cycles++;
      if (reset_cycles > 2) begin
        if (request_ready != 0 || segment_ready != 0)
          fail($sformatf("ready in reset: request_ready %b segment_ready %b", request_ready, segment_ready));
        if (answer_valid != 0 || segment_answer_valid != 0 || link_valid || free_valid)
          fail($sformatf("output in reset: answer %b segment answer %b link %b free %b", answer_valid,
                         segment_answer_valid, link_valid, free_valid));
      end
      for (int p = 0; p < 4; p++) begin
        request_valid[p] <= reset_probe[p];
        segment_valid[p] <= reset_probe[p];
        result_valid[p] <= 1'b0;
      end
      if (--reset_hold <= 0) begin
        core_reset <= 1'b0;
        reset_cycles = 0;
        model_reset();
        for (int p = 0; p < 4; p++) segment_valid[p] <= 1'b0;
        request_valid <= '0;
        if (first_access_armed) begin
          int p;
          p = first_access_port;
          asked[p] = first_access;
          request[p] <= first_access.request;
          request_valid[p] <= 1'b1;
          ask_state[p] = 1;
          ask_start[p] = cycle + 1;
          first_access_armed = 0;
        end
      end
    end else begin
      monitor();
      for (int p = 0; p < 4; p++) parser_step(p);
    end
    drive_ports();
  end

  // scenario tasks
  task automatic send(input int port, input fragment_t f, input int at = 0);
    f.not_before = at;
    send_queue[port].push_back(f);
  endtask

  function automatic bit parsers_idle();
    for (int p = 0; p < 4; p++)
      if (send_queue[p].size() > 0 || ask_state[p] != 0 || store_state[p] != 0 || store_queue[p].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(input int limit = 200000);
    int waited;
    waited = 0;
    while (!parsers_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!parsers_idle()) fail("parsers still busy");
    repeat (20) @(posedge core_clk);
  endtask

  // counts, held cells and frees against the model
  task automatic checkpoint(input string where);
    int waited;
    resolve_timeout(-1);
    waited = 0;
    while ((expected_frees.size() > 0 || unexplained_frees.size() > 0) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (8) @(posedge core_clk);
    foreach (expected_frees[index])
      fail($sformatf("%s: free request %0d/%0d expected, not seen", where, expected_frees[index].first_cell,
                     expected_frees[index].count));
    foreach (unexplained_frees[index])
      fail($sformatf("%s: free request %0d/%0d seen, not expected", where, unexplained_frees[index].first_cell,
                     unexplained_frees[index].count));
    expected_frees = {};
    unexplained_frees = {};
    free_pairs = {};
    for (int p = 0; p < 4; p++) begin
      if (int'(held_cells[p]) != model_held[p])
        fail($sformatf("%s: held_cells[%0d] %0d, expected %0d", where, p, held_cells[p], model_held[p]));
      if (seen_port[p][RE_FRAGMENT] != expected_port[p][RE_FRAGMENT])
        fail($sformatf("%s: REASSEMBLY_FRAGMENTS port %0d %0d, expected %0d", where, p, seen_port[p][RE_FRAGMENT],
                       expected_port[p][RE_FRAGMENT]));
      if (seen_port[p][RE_REASSEMBLED] != expected_port[p][RE_REASSEMBLED])
        fail($sformatf("%s: REASSEMBLED port %0d %0d, expected %0d", where, p, seen_port[p][RE_REASSEMBLED],
                       expected_port[p][RE_REASSEMBLED]));
      if (seen_port[p][RE_DROP] != expected_port[p][RE_DROP])
        fail($sformatf("%s: REASSEMBLY_DROPS port %0d %0d, expected %0d", where, p, seen_port[p][RE_DROP],
                       expected_port[p][RE_DROP]));
    end
    if (seen_card[RE_TIMEOUT] != expected_card[RE_TIMEOUT])
      fail($sformatf("%s: REASSEMBLY_TIMEOUTS %0d, expected %0d", where, seen_card[RE_TIMEOUT], expected_card[RE_TIMEOUT]));
    if (seen_card[RE_ORDER] != expected_card[RE_ORDER])
      fail($sformatf("%s: REASSEMBLY_OVERLAP_DROPS %0d, expected %0d", where, seen_card[RE_ORDER], expected_card[RE_ORDER]));
    if (seen_card[RE_LIMIT] != expected_card[RE_LIMIT])
      fail($sformatf("%s: REASSEMBLY_LIMIT_DROPS %0d, expected %0d", where, seen_card[RE_LIMIT], expected_card[RE_LIMIT]));
    if (seen_card[RE_EXPIRED] != expected_card[RE_EXPIRED])
      fail($sformatf("%s: REASSEMBLY_EXPIRED_FRAGMENTS %0d, expected %0d", where, seen_card[RE_EXPIRED],
                     expected_card[RE_EXPIRED]));
  endtask

  // every entry ends by its timer, then every cell is free
  task automatic drain();
    int waited;
    bit busy;
    wait_idle();
    waited = 0;
    do begin
      busy = 0;
      for (int e = 0; e < 32; e++) if (entry_state[e] != FREE) busy = 1;
      for (int p = 0; p < 4; p++) if (store_state[p] != 0) busy = 1;
      if (busy) @(posedge core_clk);
      waited++;
    end while (busy && waited < DUE_LATE + 20000);
    if (busy) fail("entries still open or dropped after the drain");
    checkpoint("drain");
    for (int cell_number = 0; cell_number < 2048; cell_number++)
      if (cell_owner[cell_number] != OWNER_FREE) begin
        fail($sformatf("cell %0d owned by %0d at the end of the case", cell_number, cell_owner[cell_number]));
        break;
      end
    if (pool.size() != 2048) fail($sformatf("%0d of 2048 cells free at the end of the case", pool.size()));
  endtask

  function automatic string joined(input string items [$]);
    string text;
    text = "";
    foreach (items[index]) text = index == 0 ? items[index] : {text, " ", items[index]};
    return text;
  endfunction

  function automatic string ages_text();
    string text;
    text = "";
    foreach (timeout_ages[index]) text = index == 0 ? $sformatf("%0d", timeout_ages[index])
                                                    : $sformatf("%s %0d", text, timeout_ages[index]);
    return text;
  endfunction

  task automatic expect_answers(input int port, input string want);
    if (joined(answer_log[port]) != want)
      fail($sformatf("answers of port %0d: %s, expected %s", port, joined(answer_log[port]), want));
  endtask

  task automatic expect_handoffs(input string want);
    if (joined(handoff_log) != want) fail($sformatf("hand-offs: %s, expected %s", joined(handoff_log), want));
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    for (int p = 0; p < 4; p++) answer_log[p] = {};
    handoff_log = {};
    timeout_ages = {};
    ambiguous_timeouts = 0;

    // each case is judged on its own counts
    for (int p = 0; p < 4; p++)
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        expected_port[p][bit_index] = 0;
        seen_port[p][bit_index] = 0;
      end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      expected_card[bit_index] = 0;
      seen_card[bit_index] = 0;
    end
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      cases_passed++;
      $display("pass %s", case_name);
    end else begin
      cases_failed++;
      failed_cases.push_back(case_name);
      $display("FAIL %s (%0d errors)", case_name, case_errors);
    end
    case_name = "between cases";
  endtask

  // three fragments of 32, 64 and 20 bytes
  task automatic three_pieces(input int id, output fragment_t first, output fragment_t middle, output fragment_t last);
    first = piece(id, 0, 32, 1);
    middle = piece(id, 32, 64, 1);
    last = piece(id, 96, 20, 0);
  endtask

  // the cases
  task automatic case_in_order();
    fragment_t a, b, c;
    int id;
    begin_case("in_order");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(0, a); send(0, b); send(0, c);
    wait_idle();
    id = new_datagram(1, 38, 40);
    send(0, piece(id, 0, 1000, 1));
    send(0, piece(id, 1000, 480, 1));
    send(0, piece(id, 1480, 60, 0));
    drain();
    expect_answers(0, "S0 S0 S0 S0 S0 S0");
    expect_handoffs("p0 108/16/3 p0 1508/40/25");
    end_case();
  endtask

  task automatic case_last_first();
    fragment_t a, b, c;
    int id;
    begin_case("last_first");
    id = new_datagram(1, 34, 20);
    three_pieces(id, a, b, c);
    send(1, c); send(1, b); send(1, a);
    drain();
    expect_answers(1, "S4 S4 S4");
    expect_handoffs("p1 104/20/3");
    end_case();
  endtask

  task automatic case_middle_first();
    fragment_t a, b, c;
    int id;
    begin_case("middle_first");
    id = new_datagram(1, 34, 8);
    three_pieces(id, a, b, c);
    send(2, b); send(2, a);
    wait_idle();
    send(3, c);
    drain();
    expect_answers(2, "S8 S8");
    expect_answers(3, "S8");
    expect_handoffs("p3 116/8/3");
    end_case();
  endtask

  task automatic case_same_cycle_opening();
    fragment_t a, b, c;
    int id;
    int at;
    begin_case("same_cycle_opening");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    at = cycle + 4;
    send(0, a, at);
    send(1, b, at);
    wait_idle();
    send(2, c);
    drain();
    if (!(joined(answer_log[0]) == "S0" && joined(answer_log[1]) == "S0")
        && !(joined(answer_log[0]) == "S4" && joined(answer_log[1]) == "S4"))
      fail($sformatf("same-cycle openers answered %s and %s, expected one entry (S0 S0 or S4 S4)",
                     joined(answer_log[0]), joined(answer_log[1])));
    expect_handoffs("p2 108/16/3");
    end_case();
  endtask

  task automatic case_same_cycle_copies();
    fragment_t a, b, c;
    int id;
    int at;
    string both;
    begin_case("same_cycle_first_copies");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    at = cycle + 4;
    send(0, a, at);
    send(1, a, at);
    wait_idle();
    send(2, b);
    drain();
    both = {joined(answer_log[0]), " ", joined(answer_log[1])};
    if (both != "S0 D" && both != "D S4")
      fail($sformatf("two copies of a first fragment answered %s, expected S0 D or D S4", both));
    expect_answers(2, "D");
    end_case();
  endtask

  task automatic case_four_ports();
    fragment_t pieces [$];
    int id;
    int ports [8];
    begin_case("four_ports");
    for (int round = 0; round < 6; round++) begin
      id = new_datagram(round % 2 == 0, 34 + 4 * round, 12 + round);
      pieces = {};
      for (int index = 0; index < 8; index++)
        pieces.push_back(piece(id, 64 * index, index == 7 ? 40 - round : 64, index != 7));
      for (int index = 0; index < 8; index++) ports[index] = index % 4;
      for (int index = 7; index > 0; index--) begin
        int other;
        fragment_t swap;
        other = random(index + 1);
        swap = pieces[index];
        pieces[index] = pieces[other];
        pieces[other] = swap;
      end
      for (int index = 0; index < 8; index++) send(ports[index], pieces[index], cycle + 2 + random(30));
      wait_idle();
    end
    drain();
    if (handoff_log.size() != 6) fail($sformatf("%0d hand-offs, expected 6", handoff_log.size()));
    end_case();
  endtask

  task automatic case_non_session_last();
    fragment_t a, b, c;
    int id;
    begin_case("non_session_last");
    id = new_datagram(0, 46, 0);
    a = piece(id, 0, 1200, 1);
    b = piece(id, 1200, 96, 1);
    c = piece(id, 1296, 13, 0);
    send(0, b); send(1, c);
    wait_idle();
    send(2, a);
    drain();
    expect_answers(0, "S0");
    expect_answers(1, "S0");
    expect_answers(2, "S0");
    // 8 + 2 + 46 + 1200 bytes in the first segment
    expect_handoffs("p2 1363/2/23");
    end_case();
  endtask

  task automatic case_overlap();
    fragment_t a, b, c;
    int id;
    begin_case("overlap");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(0, a);
    wait_idle();
    send(1, piece(id, 24, 16, 1));
    wait_idle();
    send(2, c);
    send(2, b);
    drain();
    expect_answers(0, "S0");
    expect_answers(1, "D");
    expect_answers(2, "D D");
    end_case();
  endtask

  task automatic case_duplicate();
    fragment_t a, b, c;
    int id;
    begin_case("duplicate");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(3, b);
    send(3, b);
    send(3, a);
    drain();
    expect_answers(3, "S12 D D");
    end_case();
  endtask

  task automatic case_ninth();
    int id;
    begin_case("ninth");
    id = new_datagram(0, 34, 0);
    for (int index = 0; index < 9; index++) begin
      send(index % 4, piece(id, 8 * index, 8, index != 8));
      wait_idle();
    end
    drain();
    expect_answers(0, "S0 S0 D");
    expect_answers(1, "S0 S0");
    end_case();
  endtask

  task automatic case_length_mismatch();
    fragment_t a, b, c;
    int id;
    begin_case("length_mismatch");
    // a second last fragment with another end
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(0, c);
    wait_idle();
    send(1, piece(id, 120, 8, 0));
    wait_idle();
    // a fragment beyond the known end
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(0, c);
    wait_idle();
    send(1, piece(id, 120, 8, 1));
    wait_idle();
    // a last fragment that ends before a segment
    id = new_datagram(1, 34, 16);
    send(0, piece(id, 96, 32, 1));
    wait_idle();
    send(1, piece(id, 32, 16, 0));
    drain();
    expect_answers(0, "S0 S1 S2");
    expect_answers(1, "D D D");
    end_case();
  endtask

  task automatic case_odd_length();
    fragment_t a, b, c;
    int id;
    begin_case("odd_length");
    id = new_datagram(1, 34, 16);
    send(0, piece(id, 32, 30, 1));
    wait_idle();
    send(0, piece(id, 0, 32, 1));
    wait_idle();
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(1, a);
    wait_idle();
    send(1, piece(id, 32, 60, 1));
    drain();
    expect_answers(0, "D D");
    expect_answers(1, "S4 D");
    end_case();
  endtask

  task automatic case_length_limit();
    int id;
    begin_case("length_limit");
    // first fragment not known: 34 header bytes
    id = new_datagram(1, 34, 16);
    send(0, piece(id, 1480, 84, 0));
    wait_idle();
    id = new_datagram(1, 34, 16);
    send(0, piece(id, 1480, 82, 0));
    wait_idle();
    send(1, piece(id, 0, 1480, 1));
    wait_idle();
    // first fragment known with 60 header bytes
    id = new_datagram(0, 60, 0);
    send(2, piece(id, 0, 1480, 1));
    wait_idle();
    send(3, piece(id, 1480, 60, 0));
    wait_idle();
    // the same datagram with its first fragment last
    id = new_datagram(0, 60, 0);
    send(2, piece(id, 1480, 60, 0));
    wait_idle();
    send(3, piece(id, 0, 1480, 1));
    wait_idle();
    // exactly MAX_FRAME_LENGTH with 52 header bytes
    id = new_datagram(0, 52, 0);
    send(2, piece(id, 1480, 64, 0));
    wait_idle();
    send(3, piece(id, 0, 1480, 1));
    wait_idle();
    // a lowered MAX_FRAME_LENGTH
    max_frame_length = 11'd1000;
    id = new_datagram(1, 34, 16);
    send(1, piece(id, 960, 4, 0));
    wait_idle();
    max_frame_length = 11'd1600;
    drain();
    expect_answers(0, "D S1");
    expect_answers(1, "S1 D");
    expect_answers(2, "S8 S9 S10");
    expect_answers(3, "D D S10");
    expect_handoffs("p1 1554/16/26 p3 1604/4/26");
    end_case();
  endtask

  task automatic case_timeout();
    fragment_t a, b, c;
    int id;
    begin_case("timeout");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(0, a);
    wait_idle();
    drain();
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(1, a);
    send(2, c);
    wait_idle();
    drain();
    if (timeout_ages.size() != 2) fail($sformatf("%0d timeouts, expected 2", timeout_ages.size()));
    $display("  timer drops %s cycles after the opening", ages_text());
    end_case();
  endtask

  task automatic case_timeout_pending();
    fragment_t a, b, c;
    int id;
    begin_case("timeout_pending");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(0, a);
    wait_idle();
    b.store_cycles = DUE_LATE + 600;
    send(1, b);
    drain();
    expect_answers(0, "S0");
    expect_answers(1, "S0");
    if (seen_card[RE_EXPIRED] != 1) fail($sformatf("%0d expired fragments, expected 1", seen_card[RE_EXPIRED]));
    end_case();
  endtask

  task automatic case_dropped_report();
    fragment_t a, b, c;
    int id;
    begin_case("dropped_report");
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    a.store_cycles = 400;
    send(0, a);
    send(1, c, cycle + 40);
    send(2, piece(id, 0, 16, 1), cycle + 80);
    send(3, b, cycle + 120);
    drain();
    expect_answers(0, "S0");
    expect_answers(1, "S0");
    expect_answers(2, "D");
    expect_answers(3, "D");
    if (seen_card[RE_EXPIRED] != 0) fail("a segment of an overlap drop counted as expired");
    end_case();
  endtask

  task automatic case_bad_report();
    fragment_t a, b, c;
    int id;
    begin_case("bad_report");
    // a bad segment with cells after a good one
    id = new_datagram(1, 34, 16);
    a = piece(id, 0, 200, 1);
    b = piece(id, 200, 192, 1);
    c = piece(id, 392, 20, 0);
    send(0, a);
    wait_idle();
    b.bad = 1;
    b.bad_cells = 2;
    send(1, b);
    wait_idle();
    send(2, c);
    wait_idle();
    // a bad segment without cells opens and drops
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    b.bad = 1;
    b.bad_cells = 0;
    send(2, b);
    wait_idle();
    send(2, a);
    wait_idle();
    // a bad report for an entry already dropped
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    a = piece(id, 0, 296, 1);
    a.bad = 1;
    a.bad_cells = 3;
    a.store_cycles = 300;
    send(3, a);
    send(1, piece(id, 288, 8, 1), cycle + 60);
    drain();
    expect_answers(0, "S0");
    expect_answers(1, "S0 D");
    expect_answers(2, "D S8 D");
    expect_answers(3, "S12");
    end_case();
  endtask

  task automatic case_cell_limit();
    fragment_t a, b, c;
    int id;
    begin_case("cell_limit");
    cell_limit[2] = 3;
    id = new_datagram(1, 34, 16);
    send(2, piece(id, 0, 56, 1));
    wait_idle();
    send(2, piece(id, 56, 200, 1));
    wait_idle();
    send(2, piece(id, 256, 8, 0));
    wait_idle();
    cell_limit[3] = 0;
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    send(3, c);
    wait_idle();
    cell_limit[2] = 128;
    cell_limit[3] = 128;
    drain();
    expect_answers(2, "S8 S8 D");
    expect_answers(3, "S12");
    end_case();
  endtask

  task automatic case_entry_order();
    int ids [22];
    string want;
    begin_case("entry_order");
    for (int index = 0; index < 21; index++) begin
      ids[index] = new_datagram(1, 34, 16);
      send(0, piece(ids[index], 64, 64, 1));
    end
    wait_idle();
    // drop own entry 2 and shared entry 17
    send(0, piece(ids[2], 64, 8, 1));
    send(0, piece(ids[5], 96, 8, 1));
    wait_idle();
    for (int index = 0; index < 3; index++) send(0, piece(new_datagram(1, 34, 16), 64, 64, 1));
    wait_idle();
    send(1, piece(new_datagram(1, 34, 16), 64, 64, 1));
    drain();
    want = "S0 S1 S2 S3";
    for (int e = 16; e < 32; e++) want = {want, $sformatf(" S%0d", e)};
    want = {want, " W D D S2 S17 W"};
    expect_answers(0, want);
    expect_answers(1, "S4");
    end_case();
  endtask

  task automatic case_ahead_of_first();
    int ids [8];
    string want;
    begin_case("ahead_of_first");
    for (int index = 0; index < 8; index++) begin
      ids[index] = new_datagram(1, 34, 16);
      send(1, piece(ids[index], 1480, 42, 0));
    end
    wait_idle();
    for (int index = 0; index < 8; index++) send(0, piece(ids[index], 0, 1480, 1));
    drain();
    want = "S4 S5 S6 S7 S16 S17 S18 S19";
    expect_answers(1, want);
    expect_answers(0, want);
    if (handoff_log.size() != 8) fail($sformatf("%0d hand-offs, expected 8", handoff_log.size()));
    end_case();
  endtask

  task automatic case_refusal();
    fragment_t a, b, c;
    int id;
    begin_case("refusal");
    id = new_datagram(1, 34, 16);
    dg_refuse[id] = 1'b1;
    three_pieces(id, a, b, c);
    send(0, a); send(1, b); send(2, c, cycle + 200);
    drain();
    if (seen_port[2][RE_DROP] != 1 || seen_port[2][RE_REASSEMBLED] != 0)
      fail($sformatf("refused datagram: %0d drops and %0d reassembled on port 2, expected 1 and 0",
                     seen_port[2][RE_DROP], seen_port[2][RE_REASSEMBLED]));
    end_case();
  endtask

  task automatic case_timer_stop();
    fragment_t a, b, c;
    int id;
    begin_case("timer_stop");
    id = new_datagram(1, 34, 16);
    dg_result_delay[id] = DUE_LATE + 3000;
    three_pieces(id, a, b, c);
    send(0, a); send(0, b); send(0, c);
    id = new_datagram(1, 34, 16);
    send(1, piece(id, 32, 64, 1));
    wait_idle(DUE_LATE + 5000);
    drain();
    if (seen_card[RE_TIMEOUT] != 1) fail($sformatf("%0d timeouts, expected 1", seen_card[RE_TIMEOUT]));
    if (seen_port[0][RE_REASSEMBLED] != 1) fail("the datagram that waited for its tag was not reassembled");
    end_case();
  endtask

  task automatic case_timer_phase();
    begin_case("timer_phase");
    for (int round = 0; round < 8; round++) begin
      int id;
      while (cycle % TICK != round * 32 + 5) @(posedge core_clk);
      id = new_datagram(1, 34, 16);
      send(round % 4, piece(id, 32, 64, 1), cycle + 1);
      drain();
    end
    $display("  timer drops %s cycles after the opening, due %0d to %0d", ages_text(), DUE_EARLY, DUE_LATE);
    if (timeout_ages.size() != 8) fail($sformatf("%0d timeouts, expected 8", timeout_ages.size()));
    foreach (timeout_ages[index])
      if (timeout_ages[index] < DUE_EARLY - 10 || timeout_ages[index] > DUE_LATE + DUE_WAIT + 50)
        fail($sformatf("timer drop %0d cycles after the opening", timeout_ages[index]));
    end_case();
  endtask

  task automatic case_core_reset();
    fragment_t a, b, c;
    int id;
    begin_case("core_reset");
    for (int index = 0; index < 6; index++) begin
      id = new_datagram(1, 34, 16);
      three_pieces(id, a, b, c);
      if (index == 5) c.store_cycles = 500;
      send(index % 4, a);
      send((index + 1) % 4, c);
    end
    id = new_datagram(1, 34, 16);
    dg_result_delay[id] = 5000;
    three_pieces(id, a, b, c);
    send(3, a); send(3, b); send(3, c);
    repeat (300) @(posedge core_clk);
    // a request and a report held up through the reset, and a request in its first cycle after
    id = new_datagram(1, 34, 16);
    three_pieces(id, a, b, c);
    first_access = a;
    first_access_port = 1;
    first_access_armed = 1;
    reset_probe = 4'b0101;
    reset_request = 12;
    while (!core_reset) @(posedge core_clk);
    while (core_reset) @(posedge core_clk);
    reset_probe = '0;
    send(2, b);
    send(3, c);
    wait_idle();
    drain();
    // the entries ended by the reset never fall due
    repeat (DUE_LATE + DUE_WAIT + 100) @(posedge core_clk);
    checkpoint("after the timeout of the entries before the reset");
    expect_answers(1, "S4");
    expect_answers(2, "S4");
    expect_answers(3, "S4");
    expect_handoffs("p3 108/16/3");
    end_case();
  endtask

  // minimum-size fragments: 24 bytes of payload, 26 in the last, offsets 24 apart
  task automatic minimum_datagram(input int id, input int count, input int skip, output fragment_t pieces [$]);
    pieces = {};
    for (int index = 0; index < count; index++)
      if (index != skip) pieces.push_back(piece(id, 24 * index, index == count - 1 ? 26 : 24, index != count - 1));
  endtask

  task automatic case_rate_burst(input string name, input int mode, input real bound);
    fragment_t pieces [$];
    int fragments;
    int start;
    real rate;
    begin_case(name);
    link_mode = mode;
    free_mode = 0;
    fragments = 0;
    start = cycle + 2;
    first_request_cycle = -1;
    for (int round = 0; round < 24; round++) begin
      int id;
      id = new_datagram(1, 34, 16);
      dg_result_delay[id] = 1;
      minimum_datagram(id, 8, -1, pieces);
      foreach (pieces[index]) begin
        pieces[index].store_cycles = 1;
        send((index + round) % 4, pieces[index], start);
        fragments++;
      end
    end
    wait_idle();
    rate = real'(last_answer_cycle - first_request_cycle) / real'(fragments);
    $display("  %0d fragments in %0d cycles, %0.2f cycles a fragment against %0.2f, longest answer %0d cycles",
             fragments, last_answer_cycle - first_request_cycle, rate, bound, max_latency);
    if (last_answer_cycle - first_request_cycle > int'(bound * fragments) + 10)
      fail($sformatf("%0.2f cycles a fragment, bound %0.2f", rate, bound));
    drain();
    link_mode = 1;
    free_mode = 1;
    end_case();
  endtask

  task automatic case_rate_sustained();
    fragment_t pieces [$];
    fragment_t batch [$];
    int slot [4];
    int start;
    int datagrams;
    int timed_out;
    begin_case("rate_sustained");
    link_mode = 2;
    free_mode = 0;
    timer_slack = 7000;
    max_latency = 0;
    max_lateness = 0;
    start = cycle + 20;
    datagrams = 480;
    timed_out = 0;
    for (int p = 0; p < 4; p++) slot[p] = 0;
    for (int round = 0; round < datagrams; round += 2) begin
      batch = {};
      for (int half = 0; half < 2; half++) begin
        int id;
        int skip;
        id = new_datagram(1, 34, 16);
        dg_result_delay[id] = 2;
        skip = (round + half) % 8 == 3 ? random(8) : -1;
        if (skip >= 0) timed_out++;
        minimum_datagram(id, 8, skip, pieces);
        foreach (pieces[index]) batch.push_back(pieces[index]);
      end
      for (int index = batch.size() - 1; index > 0; index--) begin
        int other;
        fragment_t swap;
        other = random(index + 1);
        swap = batch[index];
        batch[index] = batch[other];
        batch[other] = swap;
      end
      // port p decides a fragment every 60.5 cycles, the ports 15 cycles apart
      foreach (batch[index]) begin
        int p;
        p = (slot[0] + slot[1] + slot[2] + slot[3]) % 4;
        batch[index].scheduled = 1;
        batch[index].store_cycles = 12;
        send(p, batch[index], start + 15 * p + (121 * slot[p]) / 2);
        slot[p]++;
      end
    end
    wait_idle();
    $display("  %0d fragments of %0d datagrams (%0d missing one), longest answer %0d cycles, longest request delay %0d cycles",
             slot[0] + slot[1] + slot[2] + slot[3], datagrams, timed_out, max_latency, max_lateness);
    if (max_lateness > ANSWER_BOUND) fail($sformatf("a request waited %0d cycles to be sent", max_lateness));
    if (handoff_log.size() != datagrams - timed_out)
      fail($sformatf("%0d hand-offs, expected %0d", handoff_log.size(), datagrams - timed_out));
    drain();
    if (seen_card[RE_TIMEOUT] != timed_out) fail($sformatf("%0d timeouts, expected %0d", seen_card[RE_TIMEOUT], timed_out));
    timer_slack = DUE_WAIT + 50;
    link_mode = 1;
    free_mode = 1;
    end_case();
  endtask

  // many datagrams over the four ports in any order, some lost on the way
  task automatic case_random(input int datagrams);
    int base;
    begin_case("random");
    timer_slack = 2000;
    base = cycle + 10;
    for (int round = 0; round < datagrams; round++) begin
      int id;
      int total;
      int count;
      int cuts [$];
      int at;
      int fault;
      fragment_t pieces [$];
      id = new_datagram(random(10) < 7, 34 + 4 * random(7), random(64));
      dg_result_delay[id] = 1 + random(40);
      count = 2 + random(7);
      total = 8 * count + random(1400);
      cuts = {};
      at = 0;
      for (int index = 0; index < count - 1; index++) begin
        int rest;
        rest = total - at - 8 * (count - 1 - index);
        at += 8 * (1 + random(rest / 8 / (count - index) + 1));
        if (at > ((total - 1) / 8) * 8) at = ((total - 1) / 8) * 8;
        cuts.push_back(at);
      end
      pieces = {};
      at = 0;
      foreach (cuts[index]) begin
        if (cuts[index] > at) pieces.push_back(piece(id, at, cuts[index] - at, 1));
        if (cuts[index] > at) at = cuts[index];
      end
      pieces.push_back(piece(id, at, total - at, 0));
      if (dg_session[id] && dg_start[id] > int'(pieces[0].request.payload_length)) begin
        dg_start[id] = int'(pieces[0].request.payload_length);
        pieces[0].request.start_offset = 6'(dg_start[id]);
      end
      fault = random(100);
      if (fault < 6) pieces.delete(random(pieces.size()));
      else if (fault < 10) pieces.push_back(pieces[random(pieces.size())]);
      else if (fault < 13) begin
        int index;
        index = random(pieces.size());
        pieces[index].bad = 1;
        pieces[index].bad_cells = random(3);
      end else if (fault < 15) dg_refuse[id] = 1'b1;
      else if (fault < 17) pieces.push_back(piece(id, 8, 8, 1));
      else if (fault < 19) pieces[pieces.size() - 1].store_cycles = 300 + random(300);
      foreach (pieces[index]) begin
        int swap_index;
        fragment_t swap;
        swap_index = random(pieces.size());
        swap = pieces[index];
        pieces[index] = pieces[swap_index];
        pieces[swap_index] = swap;
      end
      foreach (pieces[index]) send(random(4), pieces[index], base + random(600));
      base += 60 + random(200);
    end
    wait_idle(20 * datagrams * 300);
    $display("  %0d hand-offs, %0d timeouts, %0d overlap and %0d limit drops, %0d links, %0d frees, longest answer %0d cycles, %0d timeouts matched among several due entries",
             handoff_log.size(), seen_card[RE_TIMEOUT], seen_card[RE_ORDER], seen_card[RE_LIMIT], links_taken,
             frees_taken, max_latency, ambiguous_timeouts);
    drain();
    timer_slack = DUE_WAIT + 50;
    end_case();
  endtask

  initial begin
    string only;
    int seed;
    if (!$value$plusargs("test=%s", only)) only = "";
    if ($value$plusargs("seed=%d", seed)) random_state = seed;
    trace = $test$plusargs("trace");
    model_reset();
    while (core_reset) @(posedge core_clk);
    repeat (5) @(posedge core_clk);

    if (only == "" || only == "in_order") case_in_order();
    if (only == "" || only == "last_first") case_last_first();
    if (only == "" || only == "middle_first") case_middle_first();
    if (only == "" || only == "same_cycle_opening") case_same_cycle_opening();
    if (only == "" || only == "same_cycle_first_copies") case_same_cycle_copies();
    if (only == "" || only == "four_ports") case_four_ports();
    if (only == "" || only == "non_session_last") case_non_session_last();
    if (only == "" || only == "overlap") case_overlap();
    if (only == "" || only == "duplicate") case_duplicate();
    if (only == "" || only == "ninth") case_ninth();
    if (only == "" || only == "length_mismatch") case_length_mismatch();
    if (only == "" || only == "odd_length") case_odd_length();
    if (only == "" || only == "length_limit") case_length_limit();
    if (only == "" || only == "timeout") case_timeout();
    if (only == "" || only == "timeout_pending") case_timeout_pending();
    if (only == "" || only == "dropped_report") case_dropped_report();
    if (only == "" || only == "bad_report") case_bad_report();
    if (only == "" || only == "cell_limit") case_cell_limit();
    if (only == "" || only == "entry_order") case_entry_order();
    if (only == "" || only == "ahead_of_first") case_ahead_of_first();
    if (only == "" || only == "refusal") case_refusal();
    if (only == "" || only == "timer_stop") case_timer_stop();
    if (only == "" || only == "timer_phase") case_timer_phase();
    if (only == "" || only == "core_reset") case_core_reset();
    if (only == "" || only == "rate_burst_at_once") case_rate_burst("rate_burst_at_once", 0, 10.5);
    if (only == "" || only == "rate_burst_worst") case_rate_burst("rate_burst_worst", 2, 13.625);
    if (only == "" || only == "rate_sustained") case_rate_sustained();
    if (only == "" || only == "random") case_random(400);

    $display("longest answer %0d cycles over %0d answers", max_latency, latency_answers);
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0) $fatal(1, "reassembly_tb failed: %s", joined(failed_cases));
    $finish;
  end

endmodule
