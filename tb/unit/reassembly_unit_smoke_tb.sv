`timescale 1ns/1ps

module reassembly_unit_smoke_tb;
  import steer_pkg::*;

  localparam int TIMEOUT_TICKS = 36;
  localparam int TICK_CYCLES   = 256;

  // entry states of the unit
  localparam int ENTRY_FREE    = 0;
  localparam int ENTRY_DROPPED = 2;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5.5555 core_clk = ~core_clk;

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

  reassembly_unit #(.TIMEOUT_TICKS(TIMEOUT_TICKS), .TICK_CYCLES(TICK_CYCLES)) dut (.*);

  int errors = 0;
  int cycle = 0;

  // link and free back-pressure outside the rate runs
  bit stall = 1'b1;
  bit link_hold = 1'b0;

  always @(negedge core_clk) begin
    link_ready = !link_hold && (!stall || $urandom_range(2) != 0);
    free_ready = !stall || $urandom_range(3) != 0;
  end

  always @(posedge core_clk)
    cycle++;

  // cells and links as the packet buffer would keep them
  int next_cell = 1;
  int link_map [int];
  int cell_datagram [int];
  int cell_rank [int];
  int datagram_cells [int];
  int freed_cells = 0;
  int freed [int];
  int handed [int];
  int free_log [$];

  function automatic bit stored_cell(input int at);
    return at > 0 && at < next_cell;
  endfunction

  always @(posedge core_clk) begin
    if (link_valid && link_ready) begin
      if (!stored_cell(int'(link_cell)) || !stored_cell(int'(link_next))) begin
        $error("link from cell %0d to cell %0d names a cell never stored", link_cell, link_next);
        errors++;
      end
      link_map[int'(link_cell)] = int'(link_next);
    end
    if (free_valid && free_ready) begin
      int at;
      at = int'(free_request.first_cell);
      free_log.push_back(at * 64 + int'(free_request.count));
      for (int k = 0; k < int'(free_request.count); k++) begin
        if (!stored_cell(at)) begin
          $error("free request at cell %0d reaches cell %0d, never stored", free_request.first_cell, at);
          errors++;
          break;
        end
        if (freed.exists(at) || handed.exists(at)) begin
          $error("cell %0d freed twice or freed after its hand-off", at);
          errors++;
        end
        freed[at] = 1;
        freed_cells++;
        if (k + 1 < int'(free_request.count)) begin
          if (!link_map.exists(at)) begin
            $error("free request at cell %0d leaves cell %0d by a link not yet taken", free_request.first_cell, at);
            errors++;
            break;
          end
          at = link_map[at];
        end
      end
    end
  end

  function automatic bit freed_as(input int first, input int count);
    foreach (free_log[i])
      if (free_log[i] == first * 64 + count)
        return 1'b1;
    return 1'b0;
  endfunction

  // event counts
  int count_fragment [4];
  int count_reassembled [4];
  int count_drop [4];
  int count_timeout, count_order, count_limit, count_expired;

  always @(posedge core_clk)
    if (!core_reset)
      for (int p = 0; p < 4; p++) begin
        count_fragment[p]    += int'(events[p][RE_FRAGMENT]);
        count_reassembled[p] += int'(events[p][RE_REASSEMBLED]);
        count_drop[p]        += int'(events[p][RE_DROP]);
        count_timeout        += int'(events[p][RE_TIMEOUT]);
        count_order          += int'(events[p][RE_ORDER]);
        count_limit          += int'(events[p][RE_LIMIT]);
        count_expired        += int'(events[p][RE_EXPIRED]);
      end

  // job cycles, from the pick to the next possible pick
  int job_busy = 0;
  int job_kind = 0;
  bit job_walked = 0;
  bit job_complete = 0;
  int job_links = 0;
  int cycles_min [string];
  int cycles_max [string];
  int engine_busy = 0;
  int expiry_jobs = 0;

  // Timer turn: parser jobs taken while a timer job was due since the last timer job, and
  // the cycles from its due flag, or the end of the timer job before, to its start.
  int due_jobs = 0, due_jobs_max = 0;
  int due_start = -1, due_wait_max = 0;
  bit due_before = 1'b0;
  bit timer_dropped [32];

  task automatic note_job(input string kind, input int cycles);
    string name;
    name = stall ? {kind, ", back-pressure"} : kind;
    if (!cycles_min.exists(name) || cycles < cycles_min[name])
      cycles_min[name] = cycles;
    if (!cycles_max.exists(name) || cycles > cycles_max[name])
      cycles_max[name] = cycles;
  endtask

  always @(posedge core_clk)
    if (!core_reset) begin
      if (int'(dut.step) != 0) begin
        if (job_busy == 0) begin
          job_kind = int'(dut.job);
          job_walked = 0;
          job_complete = 0;
          job_links = 0;
          if (job_kind == 2) begin
            due_jobs_max = due_jobs > due_jobs_max ? due_jobs : due_jobs_max;
            due_jobs = 0;
            if (due_start >= 0 && cycle - due_start > due_wait_max)
              due_wait_max = cycle - due_start;
            due_start = -1;
          end else if (due_before) begin
            due_jobs++;
          end
        end
        job_busy++;
        engine_busy++;
        if (int'(dut.step) == 8)
          job_walked = 1;
        if (dut.walk_complete && int'(dut.step) == 8)
          job_complete = 1;
        if (link_valid && link_ready)
          job_links++;
      end else if (job_busy != 0) begin
        if (link_valid && link_ready)
          job_links++;
        case (job_kind)
          0: note_job(job_walked ? "request with drop" : "request", job_busy + 1);
          1: note_job(job_complete ? $sformatf("report completing %0d links", job_links)
                      : job_walked ? "report with drop" : "report", job_busy + 1);
          default: begin
            note_job(job_walked ? "expiry with drop" : "expiry", job_busy + 1);
            expiry_jobs++;
            if (!job_walked && timer_dropped[int'(dut.job_entry)]) begin
              $error("entry %0d dropped by its timer and served by a second timer job", dut.job_entry);
              errors++;
            end
            timer_dropped[int'(dut.job_entry)] = job_walked;
          end
        endcase
        job_busy = 0;
        engine_busy++;
      end
      if (dut.update_open)
        timer_dropped[int'(dut.update_entry)] = 1'b0;
      if (!dut.due_found)
        due_start = -1;
      else if (due_start < 0 && !(int'(dut.step) != 0 && int'(dut.job) == 2))
        due_start = cycle;
      due_before = dut.due_found;
    end

  // answer latency from the cycle the parser raises valid
  int answer_latency_min = 1000, answer_latency_max = 0;
  int report_latency_min = 1000, report_latency_max = 0;

  // one access parser
  task automatic ask(input int p, input int datagram, input int offset, input int length, input bit more,
                     input bit session, input int start_offset, input int header_bytes,
                     output fragment_action_t action, output entry_t entry);
    fragment_request_t r;
    int raised;
    r = '0;
    r.key            = {32'h0a000001, 32'h0a000002, 16'(datagram), 1'b0};
    r.offset         = 13'(offset / 8);
    r.more           = more;
    r.payload_length = 16'(length);
    r.session        = session;
    r.start_offset   = start_offset_t'(start_offset);
    r.header_bytes   = 7'(header_bytes);
    r.tag.index      = 16'(datagram);

    @(negedge core_clk);
    request[p] = r;
    request_valid[p] = 1'b1;
    raised = cycle;
    while (!request_ready[p]) @(negedge core_clk);
    @(negedge core_clk);
    request_valid[p] = 1'b0;
    while (!answer_valid[p]) @(negedge core_clk);
    answer_latency_min = cycle - raised < answer_latency_min ? cycle - raised : answer_latency_min;
    answer_latency_max = cycle - raised > answer_latency_max ? cycle - raised : answer_latency_max;
    action = answer.action;
    entry  = answer.entry;
  endtask

  // Stores the segment of a fragment answered Store and reports it. A bad segment of no cell
  // is reported with cell 0, which the testbench never stores.
  task automatic store(input int p, input int datagram, input int offset, input int length, input entry_t entry,
                       output bit complete, input bit bad = 0, input bit empty = 0);
    segment_report_t s;
    int cells, first, last, raised, held;
    cells = empty ? 0 : (length + (offset == 0 ? 8 : 0) + 63) / 64;
    if (cells == 0 && !empty)
      cells = 1;
    if (next_cell + cells > 2048)
      $fatal(1, "testbench out of cells");
    first = cells == 0 ? 0 : next_cell;
    for (int k = 0; k < cells; k++) begin
      cell_datagram[next_cell] = datagram;
      cell_rank[next_cell] = offset * 64 + k;
      if (k > 0)
        link_map[next_cell - 1] = next_cell;
      next_cell++;
    end
    last = cells == 0 ? 0 : next_cell - 1;
    if (!bad)
      datagram_cells[datagram] = (datagram_cells.exists(datagram) ? datagram_cells[datagram] : 0) + cells;

    s = '0;
    s.entry      = entry;
    s.first_cell = cell_t'(first);
    s.last_cell  = cell_t'(last);
    s.count      = chain_cells_t'(cells);
    s.bad        = bad;
    segment[p] = s;
    segment_valid[p] = 1'b1;
    raised = cycle;
    held = int'(held_cells[p]);
    while (!segment_ready[p]) @(negedge core_clk);
    @(negedge core_clk);
    segment_valid[p] = 1'b0;
    while (!segment_answer_valid[p]) begin
      held = int'(held_cells[p]);
      @(negedge core_clk);
    end
    report_latency_min = cycle - raised < report_latency_min ? cycle - raised : report_latency_min;
    report_latency_max = cycle - raised > report_latency_max ? cycle - raised : report_latency_max;
    if (bad && int'(held_cells[p]) > held) begin
      $error("bad segment of port %0d counted in held cells (%0d, %0d before)", p, held_cells[p], held);
      errors++;
    end
    complete = handoff_complete;
    if (complete) begin
      check_chain(datagram, handoff);
      repeat (2) @(negedge core_clk);
      result_valid[p] = 1'b1;
      @(negedge core_clk);
      result_valid[p] = 1'b0;
    end
  endtask

  task automatic fragment(input int p, input int datagram, input int offset, input int length, input bit more,
                          input bit session, input int start_offset, input int header_bytes,
                          output fragment_action_t action, output bit complete, input bit bad = 0);
    entry_t entry;
    complete = 0;
    ask(p, datagram, offset, length, more, session, start_offset, header_bytes, action, entry);
    if (action != FRAGMENT_STORE)
      return;
    repeat (3) @(negedge core_clk);
    store(p, datagram, offset, length, entry, complete, bad);
  endtask

  task automatic check_chain(input int datagram, input handoff_t h);
    int at, rank;
    at = int'(h.first_cell);
    rank = -1;
    if (int'(h.chain_cells) != datagram_cells[datagram]) begin
      $error("datagram %0d: %0d chain cells, %0d stored", datagram, h.chain_cells, datagram_cells[datagram]);
      errors++;
    end
    for (int k = 0; k < int'(h.chain_cells); k++) begin
      if (!cell_datagram.exists(at) || cell_datagram[at] != datagram || cell_rank[at] <= rank) begin
        $error("datagram %0d: cell %0d out of order at %0d", datagram, at, k);
        errors++;
        return;
      end
      rank = cell_rank[at];
      if (handed.exists(at) || freed.exists(at)) begin
        $error("datagram %0d: cell %0d handed off twice or after its free", datagram, at);
        errors++;
      end
      handed[at] = 1;
      if (k + 1 < int'(h.chain_cells))
        at = link_map.exists(at) ? link_map[at] : -1;
    end
  endtask

  task automatic expect_action(input string what, input fragment_action_t got, input fragment_action_t want);
    if (got != want) begin
      $error("%s: answer %s, expected %s", what, got.name(), want.name());
      errors++;
    end
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      $error("%s: %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  fragment_action_t a0, a1, a2;
  bit c0, c1, c2;
  entry_t e0, e1, e2;
  int datagram = 100;
  int mark, previous, opened;

  task automatic joining_cases;
    // two fragments in order on one port
    fragment(0, 1, 0, 1400, 1, 1, 30, 42, a0, c0);
    fragment(0, 1, 1400, 100, 0, 1, 0, 0, a1, c1);
    expect_action("in order first", a0, FRAGMENT_STORE);
    expect_action("in order last", a1, FRAGMENT_STORE);
    expect_count("in order completion", int'(c1), 1);
    expect_count("in order length", int'(handoff.length), 8 + 1500 - 30);
    repeat (10) @(negedge core_clk);
    expect_count("reassembled on port 0", count_reassembled[0], 1);

    // three fragments, last first, on three ports
    fragment(2, 2, 64, 40, 0, 0, 0, 0, a2, c2);
    fragment(1, 2, 32, 32, 1, 0, 0, 0, a1, c1);
    fragment(0, 2, 0, 32, 1, 0, 2, 38, a0, c0);
    expect_count("reverse order completion", int'(c0), 1);
    expect_count("reverse order length", int'(handoff.length), 8 + 38 + 104);

    // two new fragments of one datagram in the same cycle open one entry
    fork
      fragment(1, 3, 0, 32, 1, 1, 20, 42, a1, c1);
      fragment(3, 3, 32, 16, 0, 1, 0, 0, a2, c2);
    join
    expect_action("same cycle first", a1, FRAGMENT_STORE);
    expect_action("same cycle last", a2, FRAGMENT_STORE);
    expect_count("same cycle completion", int'(c1 || c2), 1);
  endtask

  task automatic drop_cases;
    // overlap drops the datagram, its stored segments freed
    fragment(0, 4, 0, 64, 1, 1, 20, 42, a0, c0);
    fragment(1, 4, 32, 64, 1, 1, 0, 0, a1, c1);
    fragment(2, 4, 128, 8, 0, 1, 0, 0, a2, c2);
    expect_action("overlap", a1, FRAGMENT_DISCARD);
    expect_action("after overlap", a2, FRAGMENT_DISCARD);
    repeat (20) @(negedge core_clk);
    expect_count("overlap drops", count_order, 1);
    expect_count("freed after overlap", freed_cells, 2);

    // length beyond the maximum frame length, and just inside it
    fragment(0, 8, 0, 1400, 1, 1, 20, 42, a0, c0);
    fragment(1, 8, 1400, 154, 0, 1, 0, 0, a1, c1);
    expect_action("limit just met", a1, FRAGMENT_STORE);
    expect_count("limit just met completion", int'(c1), 1);
    fragment(0, 5, 0, 1400, 1, 1, 20, 42, a0, c0);
    fragment(1, 5, 1400, 155, 0, 1, 0, 0, a1, c1);
    expect_action("limit", a1, FRAGMENT_DISCARD);
    repeat (20) @(negedge core_clk);
    expect_count("limit drops", count_limit, 1);

    // length beyond the maximum with 34 header bytes, last fragment first
    fragment(2, 9, 1400, 200, 0, 1, 0, 0, a2, c2);
    fragment(3, 9, 0, 1400, 1, 1, 20, 42, a0, c0);
    expect_action("limit at the last fragment", a2, FRAGMENT_DISCARD);
    expect_action("first fragment of a dropped entry", a0, FRAGMENT_DISCARD);
    repeat (20) @(negedge core_clk);
    expect_count("limit drops", count_limit, 2);
    expect_count("drops on port 2", count_drop[2], 1);

    // beyond the maximum only with the first fragment's headers, which arrive last
    fragment(2, 7, 1400, 160, 0, 1, 0, 0, a2, c2);
    fragment(3, 7, 0, 1400, 1, 1, 20, 42, a0, c0);
    expect_action("last fragment within 34 header bytes", a2, FRAGMENT_STORE);
    expect_action("limit at the first fragment", a0, FRAGMENT_DISCARD);
    repeat (20) @(negedge core_clk);
    expect_count("limit drops", count_limit, 3);
    expect_count("drops on port 3", count_drop[3], 1);

    // bad segment report
    fragment(0, 6, 0, 64, 1, 1, 20, 42, a0, c0, 1);
    repeat (20) @(negedge core_clk);
    expect_count("drops on port 0", count_drop[0], 1);
    expect_count("drops on port 1", count_drop[1], 2);
  endtask

  task automatic entry_cases;
    // twenty entries for one port, then class 6
    for (int d = 0; d < 20; d++) begin
      fragment(0, 200 + d, 8, 8, 1, 1, 0, 0, a0, c0);
      if (a0 != FRAGMENT_STORE) begin
        $error("entry %0d of port 0: %s", d, a0.name());
        errors++;
      end
    end
    fragment(0, 220, 8, 8, 1, 1, 0, 0, a0, c0);
    expect_action("no entry left", a0, FRAGMENT_WHOLE);
    fragment(1, 221, 8, 8, 1, 1, 0, 0, a1, c1);
    expect_action("own entry of port 1", a1, FRAGMENT_STORE);
    expect_count("held cells of port 0", int'(held_cells[0]), 20);

    // every open entry times out
    repeat ((TIMEOUT_TICKS + 2) * TICK_CYCLES) @(negedge core_clk);
    expect_count("timeouts", count_timeout, 21);
    expect_count("held cells after timeouts", int'(held_cells[0]) + int'(held_cells[1]), 0);
    for (int e = 0; e < 32; e++)
      if (int'(dut.state[e]) != ENTRY_FREE) begin
        $error("entry %0d not free after its timeout", e);
        errors++;
      end
  endtask

  task automatic free_cases;
    // bad segment of an open entry, freed by a request of its own and never linked
    mark = next_cell;
    previous = count_drop[2];
    fragment(0, 10, 0, 64, 1, 1, 20, 42, a0, c0);
    fragment(1, 10, 64, 64, 1, 1, 0, 0, a1, c1);
    fragment(2, 10, 128, 64, 1, 1, 0, 0, a2, c2, 1);
    repeat (40) @(negedge core_clk);
    expect_action("bad segment", a2, FRAGMENT_STORE);
    expect_count("drops at a bad segment", count_drop[2] - previous, 1);
    expect_count("dropped chain freed in one request", int'(freed_as(mark, 3)), 1);
    expect_count("bad segment freed by its own request", int'(freed_as(mark + 3, 1)), 1);
    expect_count("link into the bad segment", int'(link_map.exists(mark + 2)), 0);

    // bad segment of no cell
    mark = next_cell;
    fragment(0, 11, 0, 64, 1, 1, 20, 42, a0, c0);
    fragment(1, 11, 64, 64, 1, 1, 0, 0, a1, c1);
    ask(3, 11, 128, 64, 1, 1, 0, 0, a2, e2);
    expect_action("bad segment of no cell", a2, FRAGMENT_STORE);
    store(3, 11, 128, 64, e2, c2, 1, 1);
    repeat (40) @(negedge core_clk);
    expect_count("chain beside a bad segment of no cell", int'(freed_as(mark, 3)), 1);
    expect_count("link after the last reported segment", int'(link_map.exists(mark + 2)), 0);

    // the free request of a dropped chain waits for its last link
    mark = next_cell;
    fragment(0, 12, 0, 64, 1, 1, 20, 42, a0, c0);
    fragment(1, 12, 64, 64, 1, 1, 0, 0, a1, c1);
    link_hold = 1'b1;
    fragment(2, 12, 0, 64, 1, 1, 20, 42, a2, c2);
    expect_action("duplicate first fragment", a2, FRAGMENT_DISCARD);
    repeat (40) @(negedge core_clk);
    if (freed_as(mark, 3) || free_valid && int'(free_request.first_cell) == mark) begin
      $error("free request of a dropped chain issued before its last link was taken");
      errors++;
    end
    link_hold = 1'b0;
    repeat (40) @(negedge core_clk);
    expect_count("dropped chain freed after its link", int'(freed_as(mark, 3)), 1);

    // A datagram whose timer ends with two segments pending. The first report finds the entry
    // dropped, the second frees it at once.
    mark = next_cell;
    ask(0, 13, 0, 64, 1, 1, 20, 42, a0, e0);
    ask(1, 13, 64, 64, 1, 1, 0, 0, a1, e1);
    expect_action("pending first", a0, FRAGMENT_STORE);
    expect_action("pending second", a1, FRAGMENT_STORE);
    previous = count_timeout;
    for (int t = 0; t < (TIMEOUT_TICKS + 2) * TICK_CYCLES && count_timeout == previous; t++)
      @(negedge core_clk);
    repeat (10) @(negedge core_clk);
    expect_count("timeout with two segments pending", count_timeout - previous, 1);
    expect_count("entry dropped by its timer", int'(dut.state[e0]), ENTRY_DROPPED);
    previous = count_expired;
    store(0, 13, 0, 64, e0, c0);
    repeat (2) @(negedge core_clk);
    expect_count("entry with a segment still pending", int'(dut.state[e0]), ENTRY_DROPPED);
    store(1, 13, 64, 64, e1, c1);
    repeat (2) @(negedge core_clk);
    expect_count("entry after its last pending report", int'(dut.state[e0]), ENTRY_FREE);
    repeat (20) @(negedge core_clk);
    expect_count("expired segments", count_expired - previous, 2);
    expect_count("first expired segment freed", int'(freed_as(mark, 2)), 1);
    expect_count("second expired segment freed", int'(freed_as(mark + 2, 1)), 1);
  endtask

  task automatic timer_cases;
    // sixteen entries fall due while four ports send fragments back to back
    opened = cycle;
    previous = count_timeout;
    for (int d = 0; d < 16; d++)
      fragment(d % 4, 300 + d, 8, 8, 1, 1, 0, 0, a0, c0);
    while (cycle - opened < (TIMEOUT_TICKS - 1) * TICK_CYCLES - 300)
      @(negedge core_clk);
    run_rate(2, 80, 0);
    repeat (3 * TICK_CYCLES) @(negedge core_clk);
    expect_count("timeouts against a burst", count_timeout - previous, 16);

    $display("timer jobs: at most %0d parser jobs taken while one was due, longest wait %0d cycles",
             due_jobs_max, due_wait_max);
    if (due_jobs_max > 4 || due_wait_max > 215) begin
      $error("timer job waited beyond four parser jobs or 215 cycles");
      errors++;
    end
  endtask

  initial begin
    repeat (5) @(negedge core_clk);
    core_reset = 1'b0;
    repeat (5) @(negedge core_clk);

    joining_cases();
    drop_cases();
    entry_cases();
    free_cases();

    stall = 1'b0;
    run_rate(2, 200, 15);
    run_rate(3, 100, 15);
    run_rate(8, 50, 15);

    timer_cases();

    // every stored cell freed or handed off once
    repeat (200) @(negedge core_clk);
    for (int c = 1; c < next_cell; c++)
      if (int'(freed.exists(c)) + int'(handed.exists(c)) != 1) begin
        $error("cell %0d: freed %0d, handed off %0d, not exactly one of them", c, freed.exists(c), handed.exists(c));
        errors++;
      end
    $display("%0d cells stored, %0d freed by the unit, %0d timer jobs", next_cell - 1, freed_cells, expiry_jobs);

    expect_count("held cells at the end", int'(held_cells[0] + held_cells[1] + held_cells[2] + held_cells[3]), 0);
    foreach (cycles_min[name])
      $display("job %-28s %3d to %3d cycles", name, cycles_min[name], cycles_max[name]);
    if (errors == 0)
      $display("reassembly_unit_smoke_tb: passed");
    else
      $display("reassembly_unit_smoke_tb: %0d errors", errors);
    $finish;
  end

  // Minimum-size fragments (24 bytes of IP payload) spread over the four ports, one every
  // spacing cycles in all, or back to back on each port when spacing is 0.
  task automatic run_rate(input int fragments, input int datagrams, input int spacing);
    int start, busy_start, lag [4];
    int total;
    answer_latency_min = 1000;
    answer_latency_max = 0;
    report_latency_min = 1000;
    report_latency_max = 0;
    total = fragments * datagrams;
    start = cycle;
    busy_start = engine_busy;
    lag = '{0, 0, 0, 0};
    for (int p = 0; p < 4; p++)
      fork
        automatic int port = p;
        begin
          fragment_action_t action;
          bit complete;
          for (int n = port; n < total; n += 4) begin
            int due, late;
            due = n * spacing;
            while (cycle - start < due) @(negedge core_clk);
            late = cycle - start - due;
            if (late > lag[port])
              lag[port] = late;
            fragment(port, 1000 + datagram + n / fragments, (n % fragments) * 24, n % fragments == fragments - 1 ? 16 : 24,
                     n % fragments != fragments - 1, 1, 20, 42, action, complete);
            if (action != FRAGMENT_STORE) begin
              $error("rate run: fragment %0d answered %s", n, action.name());
              errors++;
            end
          end
        end
      join_none
    wait fork;
    datagram += datagrams + 10;
    repeat (20) @(negedge core_clk);
    $display("rate, %0d fragments a datagram: %0d fragments in %0d cycles, engine busy %0d cycles, largest lag %0d/%0d/%0d/%0d cycles",
             fragments, total, cycle - start, engine_busy - busy_start, lag[0], lag[1], lag[2], lag[3]);
    $display("rate, %0d fragments a datagram: answer %0d to %0d cycles, segment answer %0d to %0d cycles after valid",
             fragments, answer_latency_min, answer_latency_max, report_latency_min, report_latency_max);
  endtask

endmodule
