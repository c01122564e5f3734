module lookup_tb #(
  // sram_clk lag behind core_clk in eighths of the 450 MHz VCO period, as in card_top
  parameter int SRAM_PHASE = 9
);
  timeunit 1ns;
  timeprecision 1ps;

  import steer_pkg::*;
  import hsiao_pkg::*;

  // core_clk at 90 MHz
  localparam realtime PERIOD = 1000.0 / 90.0;
  localparam realtime PHASE = real'(SRAM_PHASE) * (1000.0 / 450.0) / 8.0;
  localparam longint  LOOKUP_CYCLES = 6;
  localparam longint  SAME_CONTEXT_PERIOD = 15;
  localparam int TEST_BASE = 65000;

  // Stimulus changes with nonblocking assignments after a clock edge, so that
  // it never races the edge that samples it. The monitors keep their own
  // bookkeeping with blocking assignments.
  /* verilator lint_off INITIALDLY */
  /* verilator lint_off BLKSEQ */

  logic core_clk;
  logic sram_clk;
  logic core_reset;

  // unit, i/o cells and sram
  lookup_request_t  request;
  logic             request_valid;
  logic             request_ready;
  verdict_t         verdict;
  logic             verdict_valid;
  logic             ctx_command_valid;
  logic             ctx_command_ready;
  logic             ctx_write;
  logic [15:0]      ctx_index;
  logic [134:0]     ctx_write_data;
  logic             ctx_response_valid;
  logic [134:0]     ctx_read_data;
  logic             ctx_corrected;
  logic             ctx_uncorrectable;
  injector_config_t injector;
  logic             injector_arm;
  logic             scrub_done;
  logic             scrub_bad_seen;
  logic [15:0]      scrub_first_bad;
  logic             scrub_clear;
  logic [16:0]      scrub_progress;
  logic [18:0]      sram_addr;
  logic             sram_ce_n;
  logic             sram_we_n;
  logic             sram_adv_ld;
  logic [35:0]      sram_dq_out;
  logic             sram_dq_oe;
  logic [35:0]      sram_dq_in;
  logic [7:0]       events;

  logic        pin_clk;
  logic [18:0] pin_addr;
  logic        pin_ce_n;
  logic        pin_we_n;
  logic        pin_adv_ld;
  wire  [35:0] pin_dq;

  session_lookup #(.SRAM_PHASE(SRAM_PHASE)) dut (
    .core_clk, .core_reset, .request, .request_valid, .request_ready, .verdict, .verdict_valid,
    .ctx_command_valid, .ctx_command_ready, .ctx_write, .ctx_index, .ctx_write_data,
    .ctx_response_valid, .ctx_read_data, .ctx_corrected, .ctx_uncorrectable,
    .injector, .injector_arm, .scrub_done, .scrub_bad_seen, .scrub_first_bad, .scrub_clear, .scrub_progress,
    .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_dq_out, .sram_dq_oe, .sram_dq_in,
    .events
  );

  sram_io io (
    .core_clk, .sram_clk,
    .addr (sram_addr), .ce_n (sram_ce_n), .we_n (sram_we_n), .adv_ld (sram_adv_ld),
    .dq_out (sram_dq_out), .dq_oe (sram_dq_oe), .dq_in (sram_dq_in),
    .pin_clk, .pin_addr, .pin_ce_n, .pin_we_n, .pin_adv_ld, .pin_dq
  );

  sram_nbl_model sram (
    .clk (pin_clk), .addr (pin_addr), .ce_n (pin_ce_n), .we_n (pin_we_n), .adv_ld (pin_adv_ld),
    .dq (pin_dq), .controller_drive (!io.pad_tristate[0])
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("%t fail: %s", $realtime, what);
    end
  endfunction

  // reference contexts
  typedef struct {
    logic [134:0] data;
    logic [143:0] error;
    int           seen;
  } context_t;

  context_t contexts [int];

  typedef struct {
    logic [15:0]  index;
    logic [95:0]  key;
    encap_t       encap;
    port_t        port;
  } probe_t;

  typedef struct {
    logic drop;
    logic corrected;
    seq_t seq;
    queue_t queue;
  } expect_t;

  typedef struct {
    bit           write;
    logic [15:0]  index;
    logic [134:0] data;
  } host_t;

  typedef struct {
    logic [134:0] data;
    logic         corrected;
    logic         uncorrectable;
    bit           write;
  } response_t;

  probe_t    probe_queue [$];
  expect_t   verdict_queue [$];
  host_t     host_queue [$];
  response_t response_queue [$];
  int        event_count [8];
  int        lookup_gap = 0;
  bit        check_verdicts = 1'b1;
  bit        record_verdicts = 1'b0;
  logic [1:0] recorded [$];
  int        taken_together;
  int        host_meets_scrub;
  int        blank_lookups;
  seq_t      next_seq;
  longint    cycle;
  longint    last_verdict_cycle;

  function automatic int weight(input logic [143:0] value);
    int count = 0;
    for (int i = 0; i < 144; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [143:0] code_of(input logic [134:0] data);
    return {encode(data), data};
  endfunction

  function automatic void store(input int index, input logic [143:0] code);
    for (int w = 0; w < 4; w++) sram.poke(19'(index * 4 + w), code[36*w +: 36]);
  endfunction

  function automatic logic [143:0] load(input int index);
    logic [143:0] code;
    for (int w = 0; w < 4; w++) code[36*w +: 36] = sram.peek(19'(index * 4 + w));
    return code;
  endfunction

  function automatic logic [10:0] time_now();
    return 11'(cycle >> 20);
  endfunction

  function automatic logic [134:0] random_context(input bit any_port);
    logic [134:0] data;
    logic [47:0]  key;
    data = '0;
    key = {$urandom(), 16'($urandom())};
    data[CTX_VALID] = 1'b1;
    data[CTX_ENCAP +: 2] = 2'($urandom_range(1, 2));
    data[CTX_PORT +: 2] = 2'($urandom());
    data[CTX_FLAGS + CTX_FLAG_ANY_PORT] = any_port;
    data[CTX_KEY +: 96] = {48'd0, key};
    data[CTX_FRAME_COUNT +: 16] = 16'($urandom());
    data[CTX_LAST_SEEN +: 11] = 11'($urandom());
    return data;
  endfunction

  // place a context in memory and in the reference, with an error mask
  function automatic void place(input int index, input logic [134:0] data, input logic [143:0] error);
    context_t entry;
    entry.data = data;
    entry.error = error;
    entry.seen = 0;
    contexts[index] = entry;
    store(index, code_of(data) ^ error);
  endfunction

  function automatic logic [143:0] random_error(input int bits);
    logic [143:0] error = '0;
    int a = $urandom_range(0, 143);
    int b;
    if (bits >= 1) error[a] = 1'b1;
    if (bits >= 2) begin
      do b = $urandom_range(0, 143); while (b == a);
      error[b] = 1'b1;
    end
    return error;
  endfunction

  // probe of a context, matching or not
  // a lookup carries only some of the context fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic probe_t probe_of(input int index, input logic [134:0] data);
    probe_t probe;
    probe.index = 16'(index);
    probe.key = data[CTX_KEY +: 96];
    probe.encap = encap_t'(data[CTX_ENCAP +: 2]);
    probe.port = data[CTX_PORT +: 2];
    return probe;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic probe_t make_probe(input int index, input int mismatch);
    probe_t probe = probe_of(index, contexts[index].data);
    case (mismatch)
      1: probe.key ^= 96'd1 << $urandom_range(0, 47);
      2: probe.key ^= 96'd1 << $urandom_range(48, 95);
      3: probe.encap = encap_t'(probe.encap ^ 2'b11);
      4: probe.port = probe.port ^ 2'(1 + $urandom_range(0, 2));
      default: ;
    endcase
    return probe;
  endfunction

  // the reference takes every lookup at its acceptance
  function automatic expect_t take_lookup(input probe_t probe, input seq_t seq, input queue_t queue);
    expect_t result;
    context_t entry;
    logic [134:0] data;
    int errors;
    result.seq = seq;
    result.queue = queue;
    if (!contexts.exists(int'(probe.index))) begin
      result.drop = 1'bx;
      result.corrected = 1'bx;
      return result;
    end
    entry = contexts[int'(probe.index)];
    data = entry.data;
    errors = weight(entry.error);
    if (errors >= 2) begin
      result.drop = 1'b1;
      result.corrected = 1'b0;
      return result;
    end
    result.corrected = errors == 1;
    result.drop = !data[CTX_VALID] || data[CTX_ENCAP +: 2] != probe.encap ||
                  (!data[CTX_FLAGS + CTX_FLAG_ANY_PORT] && data[CTX_PORT +: 2] != probe.port) ||
                  data[CTX_KEY +: 96] != probe.key;
    data[CTX_FRAME_COUNT +: 16] = data[CTX_FRAME_COUNT +: 16] + 16'd1;
    data[CTX_LAST_SEEN +: 11] = time_now();
    entry.data = data;
    entry.error = '0;
    entry.seen++;
    contexts[int'(probe.index)] = entry;
    return result;
  endfunction

  function automatic bit same_context(input logic [134:0] actual, input logic [134:0] expected);
    logic [10:0] difference;
    difference = actual[CTX_LAST_SEEN +: 11] - expected[CTX_LAST_SEEN +: 11];
    return actual[123:0] == expected[123:0] &&
           (difference == 11'd0 || difference == 11'd1 || difference == 11'h7FF);
  endfunction

  // memory against the reference
  task automatic check_memory(input string what);
    foreach (contexts[index]) begin
      logic [143:0] code = load(index);
      logic [8:0] value = syndrome(code);
      logic [134:0] repaired = 135'(code ^ flip(value));
      logic [143:0] expected_error = contexts[index].error;
      if (weight(expected_error) >= 2) begin
        check(code == (code_of(contexts[index].data) ^ expected_error),
              $sformatf("%s: uncorrectable context %0d was written", what, index));
      end else begin
        check((value == 9'd0) == (expected_error == '0) && correctable(value) &&
              same_context(repaired, contexts[index].data),
              $sformatf("%s: context %0d is %h, expected %h", what, index, code[134:0],
                        contexts[index].data));
      end
    end
  endtask

  // drivers and monitors
  bit quiet = 1'b0;

  always @(posedge core_clk) begin
    automatic bit accepted;
    automatic bit taken;

    cycle <= cycle + 1;

    accepted = request_valid && request_ready;
    if (accepted && !quiet) begin
      automatic probe_t probe;
      automatic expect_t expected;
      probe.index = request.index;
      probe.key = request.key;
      probe.encap = request.encap;
      probe.port = request.port;
      if (dut.table_cleared) begin
        expected = take_lookup(probe, request.seq, request.queue);
      end else begin
        expected.seq = request.seq;
        expected.queue = request.queue;
        expected.drop = 1'b1;
        expected.corrected = 1'b0;
        blank_lookups++;
      end
      verdict_queue.push_back(expected);
      void'(probe_queue.pop_front());
    end

    taken = ctx_command_valid && ctx_command_ready;
    if (taken && accepted) taken_together++;
    if (taken && dut.start_scrub) host_meets_scrub++;
    if (taken && !quiet) begin
      automatic response_t response;
      automatic host_t command = host_queue.pop_front();
      response.write = command.write;
      response.data = '0;
      response.corrected = 1'b0;
      response.uncorrectable = 1'b0;
      if (command.write) begin
        automatic context_t entry;
        entry.data = command.data;
        entry.error = '0;
        entry.seen = 0;
        contexts[int'(command.index)] = entry;
      end else if (contexts.exists(int'(command.index))) begin
        response.data = contexts[int'(command.index)].data;
        response.uncorrectable = weight(contexts[int'(command.index)].error) >= 2;
        response.corrected = weight(contexts[int'(command.index)].error) == 1;
      end
      response_queue.push_back(response);
    end

    // next request, with random gaps
    if (quiet) begin
      request_valid <= 1'b0;
    end else if (!request_valid || accepted) begin
      request_valid <= 1'b0;
      if (probe_queue.size() > 0 && (lookup_gap == 0 || $urandom_range(0, lookup_gap) == 0)) begin
        request_valid <= 1'b1;
        request.index <= probe_queue[0].index;
        request.key <= probe_queue[0].key;
        request.encap <= probe_queue[0].encap;
        request.port <= probe_queue[0].port;
        request.queue <= queue_t'($urandom());
        request.seq <= next_seq;
        next_seq <= next_seq + 16'd1;
      end
    end

    if (quiet) begin
      ctx_command_valid <= 1'b0;
    end else if (!ctx_command_valid || taken) begin
      ctx_command_valid <= 1'b0;
      if (host_queue.size() > 0) begin
        ctx_command_valid <= 1'b1;
        ctx_write <= host_queue[0].write;
        ctx_index <= host_queue[0].index;
        ctx_write_data <= host_queue[0].data;
      end
    end

    if (verdict_valid && !quiet) begin
      last_verdict_cycle <= cycle;
      if (record_verdicts) recorded.push_back({verdict.drop, verdict.corrected});
      if (verdict_queue.size() == 0) begin
        check(1'b0, "verdict without a request");
      end else begin
        automatic expect_t expected = verdict_queue.pop_front();
        if (check_verdicts && expected.drop !== 1'bx) begin
          check(verdict.seq == expected.seq && verdict.queue == expected.queue &&
                verdict.drop == expected.drop && verdict.corrected == expected.corrected,
                $sformatf("verdict seq %0d drop %b corrected %b, expected seq %0d drop %b corrected %b",
                          verdict.seq, verdict.drop, verdict.corrected, expected.seq, expected.drop,
                          expected.corrected));
        end
      end
    end

    if (ctx_response_valid && !quiet) begin
      if (response_queue.size() == 0) begin
        check(1'b0, "host response without a command");
      end else begin
        automatic response_t expected = response_queue.pop_front();
        if (!expected.write) begin
          check(expected.uncorrectable ? ctx_uncorrectable && !ctx_corrected :
                same_context(ctx_read_data, expected.data) && ctx_corrected == expected.corrected &&
                !ctx_uncorrectable,
                $sformatf("host read %h corrected %b uncorrectable %b, expected %h %b %b",
                          ctx_read_data, ctx_corrected, ctx_uncorrectable, expected.data,
                          expected.corrected, expected.uncorrectable));
        end else begin
          check(!ctx_corrected && !ctx_uncorrectable, "host write response flags");
        end
      end
    end

    for (int e = 0; e < 8; e++) event_count[e] += int'(events[e]);

    if (core_reset && (request_ready || ctx_command_ready || verdict_valid || ctx_response_valid))
      check(1'b0, "port open during core_reset");
  end

  // no command queue may be left waiting
  always @(posedge core_clk) begin
    if (!core_reset && dut.burst_start && dut.slot_busy[dut.slot_tail])
      check(1'b0, "slot table overflow");
    if (dut.engine_load && dut.group_mask != 4'b0000 && !dut.group_last)
      check(1'b0, "write group loaded while the engine is busy");
  end

  // commands at the sram pins
  typedef enum logic [1:0] {PIN_DESELECT, PIN_READ, PIN_WRITE} pin_command_t;

  int           read_after_write;
  int           write_deselect_read;
  pin_command_t pin_last;
  pin_command_t pin_before;

  always @(posedge pin_clk) begin
    automatic pin_command_t command = pin_ce_n ? PIN_DESELECT : pin_we_n ? PIN_READ : PIN_WRITE;
    if (command == PIN_READ && pin_last == PIN_WRITE) read_after_write++;
    if (command == PIN_READ && pin_last == PIN_DESELECT && pin_before == PIN_WRITE) write_deselect_read++;
    pin_before = pin_last;
    pin_last = command;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // A drain that does not settle is a failure. The unit is then reset, so that
  // the phases behind it still run.
  task automatic drain_within(input int limit, input string what);
    int idle = 0;
    int spent = 0;
    while (idle < 40 && spent < limit) begin
      @(posedge core_clk);
      spent++;
      if (probe_queue.size() == 0 && host_queue.size() == 0 && verdict_queue.size() == 0 &&
          response_queue.size() == 0 && !request_valid && !ctx_command_valid)
        idle++;
      else
        idle = 0;
    end
    check(idle == 40, $sformatf("%s: traffic settled within %0d cycles", what, limit));
    if (idle < 40) begin
      $display("%t %s: %0d lookups, %0d host commands, %0d verdicts and %0d responses left",
               $realtime, what, probe_queue.size(), host_queue.size(), verdict_queue.size(),
               response_queue.size());
      quiet = 1'b1;
      core_reset <= 1'b1;
      cycles(4);
      forget_traffic();
      core_reset <= 1'b0;
      quiet = 1'b0;
      cycles(4);
    end
  endtask

  task automatic drain();
    drain_within(500_000, "drain");
  endtask

  task automatic hold_reset(input int length);
    core_reset <= 1'b1;
    cycles(length);
    core_reset <= 1'b0;
  endtask

  function automatic void clear_counts();
    for (int e = 0; e < 8; e++) event_count[e] = 0;
  endfunction

  function automatic void forget_traffic();
    probe_queue.delete();
    verdict_queue.delete();
    host_queue.delete();
    response_queue.delete();
  endfunction

  task automatic lookup(input int index, input int mismatch);
    probe_queue.push_back(make_probe(index, mismatch));
  endtask

  // scrub expectations from the memory as it is
  task automatic expect_scrub(output int corrected, output int uncorrectable, output int first_bad);
    corrected = 0;
    uncorrectable = 0;
    first_bad = -1;
    for (int index = 0; index < CONTEXTS; index++) begin
      logic [8:0] value = syndrome(load(index));
      if (!correctable(value)) begin
        uncorrectable++;
        if (first_bad < 0) first_bad = index;
      end else if (value != 9'd0) begin
        corrected++;
      end
    end
  endtask

  task automatic wait_scrub(input string what);
    int limit = 0;
    while (!scrub_done && limit < 2_000_000) begin
      @(posedge core_clk);
      limit++;
    end
    check(scrub_done, $sformatf("%s: scrub finished", what));
  endtask

  // test sets
  int test_indices [$];

  task automatic make_test_set(input int count, input bit with_errors);
    test_indices.delete();
    for (int i = 0; i < count; i++) begin
      int index = TEST_BASE + i;
      int kind = with_errors && i < 3 ? i : $urandom_range(0, 9);
      logic [134:0] data = random_context(1'($urandom_range(0, 3) == 0));
      if (kind == 0) data[CTX_VALID] = 1'b0;
      place(index, data, with_errors && kind == 1 ? random_error(1) :
                         with_errors && kind == 2 ? random_error(2) : '0);
      test_indices.push_back(index);
    end
  endtask

  task automatic random_lookups(input int count);
    for (int i = 0; i < count; i++) begin
      int index = test_indices[$urandom_range(0, test_indices.size() - 1)];
      int mismatch = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
      lookup(index, mismatch);
    end
  endtask

  // phases

  // A clear cut short by a reset starts again from context 0. Lookups during
  // the clear are dropped as invalid, a host write and a host read wait for its
  // end, and the table is left with every context invalid under a correct code.
  task automatic power_up_clear();
    int          corrected;
    int          uncorrectable;
    int          first_bad;
    int          chased;
    longint      started;
    longint      ended;
    longint      response_cycle;
    host_t       command;
    logic [134:0] written;

    expect_scrub(corrected, uncorrectable, first_bad);
    $display("power-up memory: %0d correctable, %0d uncorrectable contexts", corrected, uncorrectable);
    check(uncorrectable > 1000, "power-up memory holds uncorrectable contexts");
    clear_counts();

    // alone, then cut short by a reset
    check(!dut.table_cleared, "table marked cleared at configuration");
    started = cycle;
    core_reset <= 1'b0;
    cycles(4002);
    check(scrub_clear && !scrub_done && scrub_progress >= 17'd995 && scrub_progress <= 17'd1000,
          $sformatf("clear alone: %0d contexts after 4,000 cycles, clear %b done %b", scrub_progress,
                    scrub_clear, scrub_done));
    hold_reset(4);
    cycles(3);
    check(scrub_clear && scrub_progress < 17'd4, $sformatf("cut clear restarted at %0d", scrub_progress));
    check(load(TEST_BASE) != code_of('0), "cut clear reached the test contexts");

    // lookups, a host write, a host read and a read one-shot during the clear
    make_test_set(48, 1'b0);
    lookup_gap = 3;
    random_lookups(2000);
    written = random_context(1'b0);
    command.write = 1'b1;
    command.index = 16'(TEST_BASE + 100);
    command.data = written;
    host_queue.push_back(command);
    command.write = 1'b0;
    command.index = 16'(TEST_BASE + 101);
    command.data = '0;
    place(TEST_BASE + 101, '0, '0);
    host_queue.push_back(command);
    response_cycle = 0;
    fork
      begin
        while (!ctx_response_valid) @(posedge core_clk);
        response_cycle = cycle;
        check(dut.table_cleared, "host command carried out during the clear");
      end
      set_injector(INJECT_ONE, 1'b0, 1'b0, 60, 0, 0, 1);
    join_none
    for (int spent = 0; spent < 50_000 && (probe_queue.size() > 0 || verdict_queue.size() > 0); spent++)
      @(posedge core_clk);
    check(probe_queue.size() == 0 && verdict_queue.size() == 0, "lookups during the clear answered");

    // lookups that chase the clear
    chased = 0;
    while (!dut.table_cleared && chased < 300) begin
      int index = int'(dut.clear_index);
      if (index < 65000 && index > 0) begin
        contexts[index - 1] = contexts[TEST_BASE];
        contexts[index] = contexts[TEST_BASE];
        lookup(index - 1, 0);
        lookup(index, 0);
        chased++;
      end
      cycles(200);
    end
    check(chased == 300, $sformatf("%0d lookups chased the clear", chased));
    drain();
    wait_scrub("clear");
    ended = cycle;
    drain();
    $display("clear: %0d cycles from the first release, %0d lookups during it, host response at cycle %0d",
             ended - started, blank_lookups, response_cycle - started);
    check(blank_lookups > 2000, $sformatf("%0d lookups answered during the clear", blank_lookups));
    check(response_cycle > 0, "host commands answered after the clear");

    // results
    check(scrub_done && scrub_clear && !scrub_bad_seen && scrub_first_bad == 16'd0 && scrub_progress == 17'h10000,
          $sformatf("clear status done %b clear %b bad %b first %0d progress %0d", scrub_done, scrub_clear,
                    scrub_bad_seen, scrub_first_bad, scrub_progress));
    check(event_count[CNT_SCRUB_CORRECTED] == 0 && event_count[CNT_SCRUB_UNCORRECTABLE] == 0 &&
          event_count[CNT_CORRECTED] == 0 && event_count[CNT_UNCORRECTABLE] == 0 &&
          event_count[CNT_KEY_MISMATCHES] == 0 && event_count[CNT_INJECTED] == 0,
          $sformatf("clear reported errors: %p", event_count));
    check(event_count[CNT_LOOKUPS] == blank_lookups && event_count[CNT_INVALID_CONTEXTS] == blank_lookups,
          $sformatf("%0d lookups and %0d invalid contexts for %0d lookups during the clear",
                    event_count[CNT_LOOKUPS], event_count[CNT_INVALID_CONTEXTS], blank_lookups));
    uncorrectable = 0;
    for (int index = 0; index < CONTEXTS; index++) begin
      logic [143:0] expected = index == TEST_BASE + 100 ? code_of(written) : code_of('0);
      if (load(index) != expected) begin
        uncorrectable++;
        if (uncorrectable <= 3) check(1'b0, $sformatf("context %0d after the clear: %h", index, load(index)));
      end
    end
    check(uncorrectable == 0, $sformatf("%0d contexts not as cleared or written", uncorrectable));

    // the one-shot armed during the clear corrupts the first lookup after it
    contexts.delete();
    place(TEST_BASE, random_context(1'b0), '0);
    expect_next(TEST_BASE, 1'b0, 1'b1, "read one-shot on the first lookup after the clear");
    check(event_count[CNT_INJECTED] == 1, "read one-shot counted once after the clear");
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, 0, 1);

    // a later reset scrubs
    hold_reset(4);
    cycles(3);
    check(!scrub_clear, "clear again after a core reset");
    wait_scrub("scrub after the clear");
    check(scrub_done && !scrub_clear && !scrub_bad_seen && scrub_progress == 17'h10000,
          "scrub after the clear found the table clean");
  endtask

  task automatic power_up_scrub();
    int corrected;
    int uncorrectable;
    int first_bad;

    core_reset <= 1'b1;
    cycles(8);
    contexts.delete();
    for (int address = 0; address < 4 * CONTEXTS; address++) sram.poke(19'(address), {4'($urandom()), $urandom()});
    make_test_set(48, 1'b0);
    expect_scrub(corrected, uncorrectable, first_bad);
    $display("memory before the scrub: %0d correctable, %0d uncorrectable contexts, first bad %0d",
             corrected, uncorrectable, first_bad);
    clear_counts();
    cycles(2);
    core_reset <= 1'b0;

    lookup_gap = 3;
    random_lookups(2000);
    wait_scrub("power-up");
    drain();

    check(event_count[CNT_SCRUB_CORRECTED] == corrected && event_count[CNT_SCRUB_UNCORRECTABLE] == uncorrectable,
          $sformatf("power-up scrub counted %0d corrected %0d uncorrectable, expected %0d %0d",
                    event_count[CNT_SCRUB_CORRECTED], event_count[CNT_SCRUB_UNCORRECTABLE],
                    corrected, uncorrectable));
    check(scrub_bad_seen == (uncorrectable != 0) && int'(scrub_first_bad) == first_bad,
          $sformatf("power-up scrub first bad %0d, expected %0d", scrub_first_bad, first_bad));
    check(event_count[CNT_LOOKUPS] == 2000, "lookups during the scrub");
    expect_scrub(corrected, uncorrectable, first_bad);
    check(corrected == 0, $sformatf("%0d correctable contexts left after the scrub", corrected));
    check_memory("power-up");
  endtask

  task automatic lookups_with_errors();
    clear_counts();
    make_test_set(40, 1'b1);
    lookup_gap = 0;
    random_lookups(3000);
    drain();
    lookup_gap = 4;
    make_test_set(12, 1'b1);
    random_lookups(1000);
    drain();
    check(event_count[CNT_LOOKUPS] == 4000, "lookup count");
    check_memory("errors");

    // a corrected word is written back just before the next lookup reads it
    for (int bit_number = 0; bit_number < 144; bit_number += 5) begin
      place(TEST_BASE, random_context(1'b0), 144'd1 << bit_number);
      for (int i = 0; i < 3; i++) lookup(TEST_BASE, 0);
      drain();
    end
    check_memory("back-to-back after a correction");
    check(sram.errors == 0, $sformatf("%0d sram protocol errors", sram.errors));
  endtask

  // context key of encapsulation 3: LAC address in bits 95:64, a 4-byte cookie in bits 31:0
  function automatic logic [95:0] l2tpv3_key(input logic [31:0] lac, input int cookie_bytes,
                                             input logic [63:0] cookie);
    case (cookie_bytes)
      0: return {lac, 64'd0};
      4: return {lac, 32'd0, cookie[31:0]};
      default: return {lac, cookie};
    endcase
  endfunction

  task automatic expect_probe(input probe_t probe, input bit drop, input string what);
    int previous = event_count[CNT_LOOKUPS];
    check_verdicts = 1'b0;
    probe_queue.push_back(probe);
    while (verdict_queue.size() == 0) @(posedge core_clk);
    while (!verdict_valid) @(posedge core_clk);
    check(verdict.drop == drop && !verdict.corrected,
          $sformatf("%s: drop %b corrected %b, expected %b 0", what, verdict.drop, verdict.corrected, drop));
    drain();
    check_verdicts = 1'b1;
    check(event_count[CNT_LOOKUPS] == previous + 1, $sformatf("%s: one lookup", what));
  endtask

  task automatic l2tpv3_keys();
    int cookie_sizes [3] = '{0, 4, 8};
    int mismatches = 0;
    int lookups = 0;
    clear_counts();
    foreach (cookie_sizes[c]) begin
      for (int round = 0; round < 4; round++) begin
        int index = TEST_BASE + 4 * c + round;
        int cookie_bytes = cookie_sizes[c];
        logic [31:0] lac = $urandom();
        logic [63:0] cookie = {$urandom(), $urandom()};
        logic [134:0] data = random_context(round == 3);
        string form = $sformatf("encapsulation 3, %0d-byte cookie, round %0d", cookie_bytes, round);
        probe_t probe;
        probe_t wrong;
        cookie[31:0] |= 32'd1;
        data[CTX_ENCAP +: 2] = ENCAP_L2TPV3;
        data[CTX_KEY +: 96] = l2tpv3_key(lac, cookie_bytes, cookie);
        place(index, data, '0);
        probe = probe_of(index, data);
        expect_probe(probe, 1'b0, {form, ", matching key"});

        // a wrong cookie: another bit of it, or one where no cookie is sent
        wrong = probe;
        if (cookie_bytes == 0)
          wrong.key[63:0] = cookie;
        else
          wrong.key ^= 96'd1 << $urandom_range(0, 8 * cookie_bytes - 1);
        expect_probe(wrong, 1'b1, {form, ", wrong cookie"});
        mismatches++;

        // a 4-byte cookie laid out in the upper half of the cookie field
        if (cookie_bytes == 4) begin
          wrong = probe;
          wrong.key[63:0] = {cookie[31:0], 32'd0};
          expect_probe(wrong, 1'b1, {form, ", cookie in bits 63:32"});
          mismatches++;
        end

        // another LAC address
        wrong = probe;
        wrong.key ^= 96'd1 << (64 + $urandom_range(0, 31));
        expect_probe(wrong, 1'b1, {form, ", wrong LAC address"});
        mismatches++;

        // encapsulation 2 with the same key bits
        wrong = probe;
        wrong.encap = ENCAP_L2TPV2;
        expect_probe(wrong, 1'b1, {form, ", looked up as encapsulation 2"});
        mismatches++;
        lookups += cookie_bytes == 4 ? 5 : 4;
      end
    end

    // encapsulation 3 against a context of encapsulation 2 with the same key bits
    for (int round = 0; round < 4; round++) begin
      int index = TEST_BASE + 12 + round;
      logic [134:0] data = random_context(round == 3);
      probe_t probe;
      data[CTX_ENCAP +: 2] = ENCAP_L2TPV2;
      data[CTX_KEY +: 96] = l2tpv3_key($urandom(), 4 * (round % 3), {$urandom(), $urandom()});
      place(index, data, '0);
      probe = probe_of(index, data);
      expect_probe(probe, 1'b0, $sformatf("encapsulation 2 context with a 96-bit key, round %0d", round));
      probe.encap = ENCAP_L2TPV3;
      expect_probe(probe, 1'b1, $sformatf("encapsulation 3 against an encapsulation 2 context, round %0d", round));
      mismatches++;
      lookups += 2;
    end

    check(event_count[CNT_LOOKUPS] == lookups && event_count[CNT_KEY_MISMATCHES] == mismatches &&
          event_count[CNT_INVALID_CONTEXTS] == 0 && event_count[CNT_UNCORRECTABLE] == 0 &&
          event_count[CNT_CORRECTED] == 0,
          $sformatf("encapsulation 3 keys: %0d lookups, %0d key mismatches, %0d invalid, expected %0d and %0d",
                    event_count[CNT_LOOKUPS], event_count[CNT_KEY_MISMATCHES],
                    event_count[CNT_INVALID_CONTEXTS], lookups, mismatches));
    check_memory("encapsulation 3 keys");
  endtask

  // the host command meets the tail of a stream of lookups of its context
  task automatic host_race();
    int passes = 0;
    clear_counts();
    make_test_set(8, 1'b1);
    lookup_gap = 1;
    for (int round = 0; round < 300; round++) begin
      int index = test_indices[$urandom_range(0, test_indices.size() - 1)];
      int tail = $urandom_range(0, 3);
      host_t command;
      probe_t probe;
      random_lookups($urandom_range(0, 4));
      for (int i = 0; i < 4; i++) lookup(index, 0);
      while (probe_queue.size() > tail) @(posedge core_clk);
      command.write = $urandom_range(0, 3) != 0;
      command.index = 16'(index);
      command.data = random_context(1'($urandom_range(0, 1)));
      host_queue.push_back(command);
      probe = probe_of(index, command.data);
      for (int i = 0; i < 3; i++) probe_queue.push_back(probe);
      cycles($urandom_range(0, 12));
    end
    drain();
    check_memory("host race");
    check(event_count[CNT_CORRECTED] > 0 && event_count[CNT_UNCORRECTABLE] > 0,
          $sformatf("host race saw %0d corrected and %0d uncorrectable contexts",
                    event_count[CNT_CORRECTED], event_count[CNT_UNCORRECTABLE]));
    passes = event_count[CNT_LOOKUPS] - event_count[CNT_UNCORRECTABLE] - event_count[CNT_KEY_MISMATCHES] -
             event_count[CNT_INVALID_CONTEXTS];
    $display("host race: %0d lookups, %0d passed the checks, %0d key mismatches",
             event_count[CNT_LOOKUPS], passes, event_count[CNT_KEY_MISMATCHES]);
    check(passes > 300, "host race lookups that carry the new key pass");
  endtask

  task automatic host_read_keeps_errors();
    host_t command;
    logic [143:0] previous;
    place(TEST_BASE, random_context(1'b0), random_error(1));
    previous = load(TEST_BASE);
    command.write = 1'b0;
    command.index = 16'(TEST_BASE);
    command.data = '0;
    host_queue.push_back(command);
    drain();
    check(load(TEST_BASE) == previous, "host read wrote the context back");
  endtask

  // bit numbers, rate and seed first, then the mode with its one-shot arm, as
  // the register file presents a write of each register
  task automatic set_injector(input logic [1:0] mode, input bit target_write, input bit continuous,
                              input logic [7:0] bit_a, input logic [7:0] bit_b,
                              input logic [31:0] rate, input logic [31:0] seed);
    injector.bit_a <= bit_a;
    injector.bit_b <= bit_b;
    injector.rate <= rate;
    injector.seed <= seed;
    cycles(3);
    injector.mode <= mode;
    injector.target_write <= target_write;
    injector.continuous <= continuous;
    injector_arm <= mode != INJECT_OFF && !continuous;
    cycles(1);
    injector_arm <= 1'b0;
    cycles(2);
  endtask

  task automatic expect_next(input int index, input bit drop, input bit corrected, input string what);
    int previous = event_count[CNT_LOOKUPS];
    check_verdicts = 1'b0;
    lookup(index, 0);
    while (verdict_queue.size() == 0) @(posedge core_clk);
    while (!verdict_valid) @(posedge core_clk);
    check(verdict.drop == drop && verdict.corrected == corrected,
          $sformatf("%s: drop %b corrected %b, expected %b %b", what, verdict.drop,
                    verdict.corrected, drop, corrected));
    drain();
    check_verdicts = 1'b1;
    check(event_count[CNT_LOOKUPS] == previous + 1, $sformatf("%s: one lookup", what));
  endtask

  // An uncorrectable read injection leaves the frame count as it was, which
  // the reference does not know.
  function automatic void resync(input int index);
    logic [143:0] code = load(index);
    check(syndrome(code) == 9'd0, $sformatf("context %0d clean after a read injection", index));
    contexts[index].data = code[134:0];
    contexts[index].error = '0;
  endfunction

  // error left in memory against the reference, taken into the reference
  function automatic logic [143:0] take_error(input int index);
    logic [143:0] error = load(index) ^ code_of(contexts[index].data);
    contexts[index].error = error;
    return error;
  endfunction

  task automatic injection();
    int injected;
    int hits;
    int lookups;
    int expected_injections;
    longint start;
    longint spent;
    host_t command;

    for (int i = 0; i < 4; i++) place(TEST_BASE + i, random_context(1'b0), '0);
    lookup_gap = 0;
    clear_counts();

    // one chosen bit on a read, once
    for (int bit_a = 0; bit_a < 144; bit_a += 13) begin
      set_injector(INJECT_ONE, 1'b0, 1'b0, 8'(bit_a), 0, 0, 1);
      expect_next(TEST_BASE, 1'b0, 1'b1, $sformatf("read bit %0d", bit_a));
      expect_next(TEST_BASE, 1'b0, 1'b0, "one-shot spent");
    end

    // two chosen bits on a read
    set_injector(INJECT_TWO, 1'b0, 1'b0, 7, 140, 0, 1);
    expect_next(TEST_BASE, 1'b1, 1'b0, "read bits 7 and 140");
    expect_next(TEST_BASE, 1'b0, 1'b0, "context intact after a read injection");
    resync(TEST_BASE);
    check(event_count[CNT_INJECTED] == 13, $sformatf("%0d read injections counted",
                                                    event_count[CNT_INJECTED]));

    // a chosen bit of word 3 on the next write
    set_injector(INJECT_ONE, 1'b1, 1'b0, 130, 0, 0, 1);
    expect_next(TEST_BASE, 1'b0, 1'b0, "write injection armed");
    check(take_error(TEST_BASE) == 144'd1 << 130, "lookup wrote bit 130 flipped");
    expect_next(TEST_BASE, 1'b0, 1'b1, "written bit 130 corrected");
    expect_next(TEST_BASE, 1'b0, 1'b0, "written bit repaired");

    // a chosen bit of word 0 is written by the next lookup
    set_injector(INJECT_ONE, 1'b1, 1'b0, 3, 0, 0, 1);
    expect_next(TEST_BASE + 1, 1'b0, 1'b0, "word 0 write injection armed");
    check(take_error(TEST_BASE + 1) == 144'd1 << 3, "lookup wrote bit 3 flipped");
    expect_next(TEST_BASE + 1, 1'b0, 1'b1, "written bit 3 corrected");
    expect_next(TEST_BASE + 1, 1'b0, 1'b0, "written bit 3 repaired");

    // a host write is not a lookup access, the lookup after it takes the one-shot
    set_injector(INJECT_ONE, 1'b1, 1'b0, 5, 0, 0, 1);
    command.write = 1'b1;
    command.index = 16'(TEST_BASE + 2);
    command.data = random_context(1'b0);
    host_queue.push_back(command);
    drain();
    check(load(TEST_BASE + 2) == code_of(command.data), "one-shot write injection spent on a host write");
    expect_next(TEST_BASE + 2, 1'b0, 1'b0, "write one-shot after a host write");
    check(take_error(TEST_BASE + 2) == 144'd1 << 5, "lookup after the host write wrote bit 5 flipped");
    expect_next(TEST_BASE + 2, 1'b0, 1'b1, "written bit 5 corrected");

    // a host read is not a lookup access either
    set_injector(INJECT_ONE, 1'b0, 1'b0, 20, 0, 0, 1);
    command.write = 1'b0;
    command.index = 16'(TEST_BASE + 3);
    host_queue.push_back(command);
    drain();
    expect_next(TEST_BASE + 3, 1'b0, 1'b1, "read one-shot after a host read");

    // a group that would write all four words is left alone
    place(TEST_BASE + 1, contexts[TEST_BASE + 1].data, 144'd1 << 80);
    set_injector(INJECT_TWO, 1'b1, 1'b0, 10, 50, 0, 1);
    expect_next(TEST_BASE + 1, 1'b0, 1'b1, "corrected word 2 with bits of words 0 and 1 armed");
    check(take_error(TEST_BASE + 1) == '0, "four-word group injected");
    expect_next(TEST_BASE + 1, 1'b0, 1'b0, "write one-shot of words 0 and 1 on the next lookup");
    check(take_error(TEST_BASE + 1) == (144'd1 << 10 | 144'd1 << 50), "lookup wrote bits 10 and 50 flipped");
    expect_next(TEST_BASE + 1, 1'b1, 1'b0, "written bits 10 and 50 uncorrectable");
    place(TEST_BASE + 1, contexts[TEST_BASE + 1].data, '0);

    // two chosen bits in word 3 on a write
    set_injector(INJECT_TWO, 1'b1, 1'b0, 110, 141, 0, 1);
    expect_next(TEST_BASE + 3, 1'b0, 1'b0, "double write injection armed");
    expect_next(TEST_BASE + 3, 1'b1, 1'b0, "double written bits uncorrectable");
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, 0, 1);
    place(TEST_BASE + 3, contexts[TEST_BASE + 3].data, '0);
    check(event_count[CNT_INJECTED] == 19, $sformatf("%0d injections counted", event_count[CNT_INJECTED]));

    // every written word hit
    set_injector(INJECT_RANDOM, 1'b1, 1'b1, 0, 0, '1, 77);
    expect_next(TEST_BASE, 1'b0, 1'b0, "random write, first");
    for (int i = 0; i < 8; i++) expect_next(TEST_BASE, 1'b0, 1'b1, "random write, every word hit");
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, 0, 1);
    expect_next(TEST_BASE, 1'b0, 1'b1, "random write off, last hit repaired");
    expect_next(TEST_BASE, 1'b0, 1'b0, "random write off, clean");

    // three-word groups of back-to-back lookups, each context looked up once
    make_test_set(40, 1'b1);
    place(TEST_BASE + 3, contexts[TEST_BASE + 3].data, 144'd1 << 40);
    drain();
    clear_counts();
    expected_injections = 0;
    foreach (test_indices[i]) begin
      logic [143:0] error = contexts[test_indices[i]].error;
      if (weight(error) == 0 || (weight(error) == 1 && (error & {36'd0, 36'd0, {36{1'b1}}, 36'd0}) == '0))
        expected_injections++;
    end
    set_injector(INJECT_TWO, 1'b1, 1'b1, 10, 90, 0, 1);
    start = cycle;
    foreach (test_indices[i]) lookup(test_indices[i], 0);
    drain();
    spent = last_verdict_cycle - start;
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, 0, 1);
    $display("40 lookups with three-word write groups in %0d cycles, %0d injected", spent,
             event_count[CNT_INJECTED]);
    check(event_count[CNT_INJECTED] == expected_injections,
          $sformatf("%0d three-word groups injected, expected %0d", event_count[CNT_INJECTED],
                    expected_injections));
    foreach (test_indices[i]) place(test_indices[i], contexts[test_indices[i]].data, '0);
    for (int i = 0; i < 4; i++) place(TEST_BASE + i, random_context(1'b0), '0);

    // random read flips at one word in 32
    clear_counts();
    check_verdicts = 1'b0;
    set_injector(INJECT_RANDOM, 1'b0, 1'b1, 0, 0, 3728270, 12345);
    lookups = 800;
    for (int i = 0; i < lookups; i++) lookup(TEST_BASE + (i % 4), 0);
    hits = 0;
    while (event_count[CNT_LOOKUPS] < lookups) begin
      @(posedge core_clk);
      if (verdict_valid && (verdict.drop || verdict.corrected)) hits++;
    end
    drain();
    check_verdicts = 1'b1;
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, 0, 1);
    injected = event_count[CNT_INJECTED];
    $display("random read injection: %0d of %0d lookups hit, %0d words expected",
             injected, lookups, lookups * 4 / 32);
    check(injected == hits, $sformatf("%0d injections, %0d hit verdicts", injected, hits));
    check(injected > lookups * 4 / 32 / 2 && injected < lookups * 4 / 32 * 2,
          "random read injection rate");
    for (int i = 0; i < 4; i++) begin
      logic [143:0] code = load(TEST_BASE + i);
      check(syndrome(code) == 9'd0, "random read injection left memory clean");
      contexts[TEST_BASE + i].data = code[134:0];
    end
  endtask

  // reference of the random mode: hit words of each lookup of a clean context
  typedef int hit_list_t [$];

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic hit_list_t random_hits(input logic [31:0] seed, input logic [31:0] rate, input int count);
    hit_list_t hits;
    logic [63:0] value = {~seed, seed};
    logic [37:0] word_rate = 38'(rate) * 38'd36;
    for (int l = 0; l < count; l++) begin
      int words = 0;
      for (int w = 0; w < 4; w++) begin
        if ({6'd0, value[31:0]} < word_rate) words++;
        value = xorshift(value);
      end
      hits.push_back(words);
    end
    return hits;
  endfunction

  // continuous random mode follows the sequence of the seed last written
  task automatic run_random_reads(input hit_list_t hits, input string what);
    int mismatches = 0;
    recorded.delete();
    record_verdicts = 1'b1;
    check_verdicts = 1'b0;
    foreach (hits[i]) lookup(TEST_BASE + (i % 4), 0);
    drain();
    record_verdicts = 1'b0;
    check_verdicts = 1'b1;
    check(recorded.size() == hits.size(), $sformatf("%s: %0d verdicts", what, recorded.size()));
    foreach (hits[i]) begin
      logic [1:0] expected = hits[i] == 0 ? 2'b00 : hits[i] == 1 ? 2'b01 : 2'b10;
      if (i < recorded.size() && recorded[i] != expected) mismatches++;
    end
    check(mismatches == 0, $sformatf("%s: %0d of %0d verdicts off the seed's sequence", what,
                                     mismatches, hits.size()));
  endtask

  // one word in 16 hit
  task automatic seed_load();
    logic [31:0] rate = 32'd7456540;
    hit_list_t hits;
    logic [31:0] seed = 32'd1000;
    int singles;
    int doubles;
    int triples;

    // a seed whose first lookups have one or two hit words, never three
    do begin
      seed++;
      hits = random_hits(seed, rate, 64);
      singles = 0;
      doubles = 0;
      triples = 0;
      foreach (hits[i]) begin
        if (hits[i] == 1) singles++;
        if (hits[i] == 2) doubles++;
        if (hits[i] >= 3) triples++;
      end
    end while (triples != 0 || doubles < 2 || singles < 8);
    $display("seed %0d: %0d lookups with one hit word and %0d with two of 64", seed, singles, doubles);

    for (int i = 0; i < 4; i++) place(TEST_BASE + i, random_context(1'b0), '0);
    lookup_gap = 0;
    set_injector(INJECT_RANDOM, 1'b0, 1'b1, 0, 0, rate, seed);
    run_random_reads(hits, "seed written");
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, rate, seed + 1);
    set_injector(INJECT_RANDOM, 1'b0, 1'b1, 0, 0, rate, seed);
    run_random_reads(hits, "seed written again after another");
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, 0, 1);
    for (int i = 0; i < 4; i++) check(syndrome(load(TEST_BASE + i)) == 9'd0, "random reads left memory clean");
  endtask

  // a read right after a write would meet the write data on the bus
  task automatic turnaround();
    int reads_before = read_after_write;
    int turnarounds = write_deselect_read;
    int overlaps = sram.overlaps;
    make_test_set(40, 1'b0);
    drain();
    lookup_gap = 0;
    foreach (test_indices[i]) lookup(test_indices[i], 0);
    drain();
    $display("40 back-to-back lookups: %0d reads right after a write, %0d write, deselect, read, %0d overlapping drivers",
             read_after_write - reads_before, write_deselect_read - turnarounds, sram.overlaps - overlaps);
    check(read_after_write == reads_before, "read right after a write");
    check(write_deselect_read - turnarounds >= 30, "back-to-back lookups reach the write to read turnaround");
    check(sram.overlaps == overlaps, "overlapping drivers on the sram data bus");
    check_memory("turnaround");
  endtask

  // a host command and a lookup taken in one cycle
  task automatic same_cycle_host();
    host_t command;
    int together = taken_together;
    make_test_set(4, 1'b0);
    drain();
    lookup_gap = 0;

    command.write = 1'b0;
    command.index = 16'(TEST_BASE + 1);
    command.data = '0;
    lookup(TEST_BASE, 0);
    host_queue.push_back(command);
    drain_within(2000, "lookup and host read in one cycle");

    command.write = 1'b1;
    command.index = 16'(TEST_BASE + 2);
    command.data = random_context(1'b0);
    lookup(TEST_BASE + 2, 0);
    host_queue.push_back(command);
    drain_within(2000, "lookup and host write of its context in one cycle");

    check(taken_together == together + 2, $sformatf("%0d of 2 host commands taken with a lookup",
                                                    taken_together - together));
    check_memory("same-cycle host commands");
  endtask

  // The host writes a new context in the cycle after a lookup of the same
  // index has issued its four reads. The host write must wait for the word 3
  // write of that lookup, and the next lookup must see the new context.
  int watch_index = -1;
  int watch_writes [$];

  always @(posedge core_clk)
    if (watch_index >= 0 && !sram_ce_n && !sram_we_n && int'(sram_addr[17:2]) == watch_index)
      watch_writes.push_back(int'(sram_addr[1:0]));

  task automatic host_write_during_lookup();
    host_t command;
    int index = TEST_BASE + 5;
    int uncorrectable = event_count[CNT_UNCORRECTABLE];
    int corrected = event_count[CNT_CORRECTED];
    int guard = 0;
    drain();
    lookup_gap = 0;
    place(index, random_context(1'b0), '0);
    watch_index = index;
    watch_writes.delete();
    recorded.delete();
    record_verdicts = 1'b1;

    lookup(index, 0);
    while (!(!sram_ce_n && sram_we_n && sram_addr == {1'b0, 16'(index), 2'd3}) && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 200, "host write during lookup: the lookup issued its reads");
    command.write = 1'b1;
    command.index = 16'(index);
    command.data = random_context(1'b0);
    host_queue.push_back(command);
    drain_within(2000, "host write during a lookup");

    lookup(index, 0);
    drain_within(2000, "lookup after the host write");
    record_verdicts = 1'b0;
    watch_index = -1;

    check(watch_writes.size() == 6 && watch_writes[0] == 3 && watch_writes[1] == 0 && watch_writes[2] == 1 &&
          watch_writes[3] == 2 && watch_writes[4] == 3 && watch_writes[5] == 3,
          $sformatf("host write during lookup: words written %p, expected word 3, host words 0 to 3, word 3",
                    watch_writes));
    check(recorded.size() == 2 && recorded[0] == 2'b00 && recorded[1] == 2'b00,
          $sformatf("host write during lookup: verdicts %p, expected two passes", recorded));
    check(event_count[CNT_UNCORRECTABLE] == uncorrectable && event_count[CNT_CORRECTED] == corrected,
          "host write during lookup: a lookup found an error");
    check_memory("host write during lookup");
  endtask

  // A host read taken in the first cycle after a reset meets the first scrub
  // burst. A read one-shot armed during the scrub waits for a lookup.
  task automatic host_after_reset();
    host_t command;
    int meets = host_meets_scrub;
    quiet = 1'b1;
    core_reset <= 1'b1;
    cycles(4);
    forget_traffic();
    contexts.delete();
    for (int i = 0; i < 4; i++) place(TEST_BASE + i, random_context(1'b0), '0);
    quiet = 1'b0;
    command.write = 1'b0;
    command.index = 16'(TEST_BASE);
    command.data = '0;
    host_queue.push_back(command);
    cycles(2);
    clear_counts();
    core_reset <= 1'b0;
    drain_within(2000, "host read in the first cycle after reset");
    check(host_meets_scrub == meets + 1, "host read taken with the first scrub burst");

    command.index = 16'(TEST_BASE + 1);
    host_queue.push_back(command);
    lookup(TEST_BASE, 0);
    drain_within(5000, "host read and lookup after the first one");

    set_injector(INJECT_ONE, 1'b0, 1'b0, 60, 0, 0, 1);
    cycles(400);
    check(event_count[CNT_INJECTED] == 0, "read one-shot spent on a scrub read");
    command.index = 16'(TEST_BASE + 2);
    host_queue.push_back(command);
    drain_within(5000, "host read with a read one-shot armed");
    check(event_count[CNT_INJECTED] == 0, "read one-shot spent on a host read");
    expect_next(TEST_BASE + 2, 1'b0, 1'b1, "read one-shot on the lookup after scrub and host reads");
    check(event_count[CNT_INJECTED] == 1, "read one-shot counted once");
    set_injector(INJECT_OFF, 1'b0, 1'b0, 0, 0, 0, 1);
    wait_scrub("after the host read");
  endtask

  // Four reads, a write and the deselect between the write and the next read
  // make six cycles per lookup.
  task automatic throughput();
    longint start;
    longint spent;
    make_test_set(256, 1'b0);
    drain();
    lookup_gap = 0;
    for (int i = 0; i < 1024; i++) lookup(test_indices[i % 256], 0);
    start = cycle;
    drain();
    spent = last_verdict_cycle - start;
    $display("1024 lookups of distinct contexts in %0d cycles, %0.2f M lookups per second at 90 MHz",
             spent, 1024.0 * 90.0 / real'(spent));
    check(spent <= 1024 * LOOKUP_CYCLES + 40, "distinct lookups at one per six cycles");

    for (int i = 0; i < 128; i++) lookup(TEST_BASE, 0);
    start = cycle;
    drain();
    spent = last_verdict_cycle - start;
    $display("128 lookups of one context in %0d cycles", spent);
    check(spent <= 128 * SAME_CONTEXT_PERIOD + 40, "same context at one per period");
  endtask

  // R11: a reset in every cycle of the lookup pipeline
  int resets_in_group;
  int resets_with_write_data;

  logic previous_reset;

  always @(posedge core_clk) begin
    previous_reset <= dut.reset;
    if (dut.reset && !previous_reset) begin
      if (dut.group_mask != 4'b0000) resets_in_group++;
      if (dut.write_oe_1 || dut.write_oe_2 || dut.write_oe_3) resets_with_write_data++;
    end
  end

  task automatic reset_sweep();
    for (int offset = 0; offset < 32; offset++) begin
      host_t command;
      make_test_set(6, 1'b0);
      for (int i = 0; i < 4; i++) place(TEST_BASE + i, contexts[TEST_BASE + i].data, random_error(1));
      lookup_gap = 0;
      for (int i = 0; i < 6; i++) lookup(TEST_BASE + (i % 4), 0);
      command.write = 1'b1;
      command.index = 16'(TEST_BASE + 5);
      command.data = random_context(1'b0);
      host_queue.push_back(command);
      for (int i = 0; i < 3; i++) lookup(TEST_BASE + 5, 0);
      cycles(offset);
      core_reset <= 1'b1;
      quiet = 1'b1;
      cycles(3 + offset % 3);
      forget_traffic();
      core_reset <= 1'b0;
      quiet = 1'b0;

      // an access in the first cycle after the reset
      lookup(TEST_BASE + 4, 0);
      @(posedge core_clk);
      check(!request_ready, "ready while the unit leaves reset");
      drain();

      for (int i = 0; i < 6; i++) begin
        check(correctable(syndrome(load(TEST_BASE + i))),
              $sformatf("reset at offset %0d left context %0d uncorrectable", offset, TEST_BASE + i));
      end
    end
    $display("reset sweep: %0d resets during a write group, %0d with write data in flight",
             resets_in_group, resets_with_write_data);
    check(resets_in_group > 0 && resets_with_write_data > 0, "reset sweep reached the write groups");
    check(sram.errors == 0, $sformatf("%0d sram protocol errors", sram.errors));
  endtask

  // last-seen time in units of 2^20 cycles, counted from power-up
  task automatic last_seen();
    logic [10:0] seen;
    while (cycle < (3 << 20) + 100) @(posedge core_clk);
    contexts.delete();
    place(TEST_BASE, random_context(1'b0), '0);
    lookup(TEST_BASE, 0);
    drain();
    seen = 11'(load(TEST_BASE) >> CTX_LAST_SEEN);
    check(seen == 11'd3, $sformatf("last-seen time %0d, expected 3", seen));
    check_memory("last-seen");
  endtask

  task automatic planted_scrub();
    int corrected;
    int uncorrectable;
    int first_bad;
    core_reset <= 1'b1;
    cycles(8);
    contexts.delete();
    for (int index = 0; index < CONTEXTS; index++) store(index, code_of(135'({4{$urandom()}})));
    for (int i = 0; i < 200; i++) begin
      int index = i * 327 + $urandom_range(0, 300);
      store(index, load(index) ^ random_error(i % 5 == 2 ? 2 : 1));
    end
    expect_scrub(corrected, uncorrectable, first_bad);
    clear_counts();
    cycles(2);
    core_reset <= 1'b0;
    wait_scrub("planted");
    check(event_count[CNT_SCRUB_CORRECTED] == corrected && event_count[CNT_SCRUB_UNCORRECTABLE] == uncorrectable,
          $sformatf("planted scrub counted %0d corrected %0d uncorrectable, expected %0d %0d",
                    event_count[CNT_SCRUB_CORRECTED], event_count[CNT_SCRUB_UNCORRECTABLE],
                    corrected, uncorrectable));
    check(scrub_bad_seen && int'(scrub_first_bad) == first_bad,
          $sformatf("planted scrub first bad %0d, expected %0d", scrub_first_bad, first_bad));
    expect_scrub(corrected, uncorrectable, first_bad);
    check(corrected == 0 && uncorrectable == 40,
          $sformatf("after the scrub %0d correctable %0d uncorrectable", corrected, uncorrectable));
  endtask

  task automatic phase(input string name);
    $display("cycle %0d, %s, %0d checks so far, %0d of them failing", cycle, name, passed + failed, failed);
    $fflush();
  endtask

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PHASE);
    forever #(PERIOD / 2) sram_clk = ~sram_clk;
  end

  initial begin
    core_clk = 1'b0;
    sram_clk = 1'b0;
    core_reset = 1'b1;
    previous_reset = 1'b1;
    resets_in_group = 0;
    resets_with_write_data = 0;
    taken_together = 0;
    host_meets_scrub = 0;
    blank_lookups = 0;
    read_after_write = 0;
    write_deselect_read = 0;
    pin_last = PIN_DESELECT;
    pin_before = PIN_DESELECT;
    request_valid = 1'b0;
    request = '0;
    ctx_command_valid = 1'b0;
    ctx_write = 1'b0;
    ctx_index = '0;
    ctx_write_data = '0;
    injector = '0;
    injector_arm = 1'b0;
    next_seq = '0;
    cycle = 0;
    last_verdict_cycle = 0;
  end

  // +only=NAME runs the power-up clear, the first scrub and the one phase of that name
  string only_phase = "";

  function automatic bit selected(input string name);
    return only_phase == "" || only_phase == name;
  endfunction

  initial begin
    void'($value$plusargs("only=%s", only_phase));
    void'($urandom(2026));
    cycles(6);

    phase("power-up clear");
    power_up_clear();
    phase("scrub of arbitrary memory");
    power_up_scrub();
    if (selected("lookups with errors")) begin
      phase("lookups with errors");
      lookups_with_errors();
    end
    if (selected("l2tpv3 keys")) begin
      phase("l2tpv3 keys");
      l2tpv3_keys();
    end
    if (selected("host race")) begin
      phase("host race");
      host_race();
    end
    if (selected("host read")) begin
      phase("host read");
      host_read_keeps_errors();
    end
    if (selected("host command and lookup in one cycle")) begin
      phase("host command and lookup in one cycle");
      same_cycle_host();
    end
    if (selected("host write during a lookup")) begin
      phase("host write during a lookup");
      host_write_during_lookup();
    end
    if (selected("host read after reset")) begin
      phase("host read after reset");
      host_after_reset();
    end
    if (selected("injection")) begin
      phase("injection");
      injection();
    end
    if (selected("seed")) begin
      phase("seed");
      seed_load();
    end
    if (selected("turnaround")) begin
      phase("turnaround");
      turnaround();
    end
    if (selected("throughput")) begin
      phase("throughput");
      throughput();
    end
    if (selected("reset sweep")) begin
      phase("reset sweep");
      reset_sweep();
    end
    if (selected("last-seen time")) begin
      phase("last-seen time");
      last_seen();
    end
    if (selected("planted scrub")) begin
      phase("planted scrub");
      planted_scrub();
    end

    check(sram.errors == 0, $sformatf("%0d sram protocol errors", sram.errors));
    check(read_after_write == 0, $sformatf("%0d reads right after a write", read_after_write));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
