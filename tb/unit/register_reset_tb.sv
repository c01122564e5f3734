`timescale 1ns/1ps

module register_reset_tb;
  import steer_pkg::*;

  localparam logic [15:0] IDENT            = 16'h0000;
  localparam logic [15:0] MAX_FRAME_LENGTH = 16'h0010;
  localparam logic [15:0] RX_DELAY         = 16'h0030;
  localparam logic [15:0] CTX_COMMAND      = 16'h0201;
  localparam logic [15:0] MDIO_COMMAND     = 16'h0400;
  localparam logic [15:0] COUNTER          = 16'h1000;

  localparam int INITIAL_TAPS = 39;
  localparam int DELAY_PORT   = 5;
  localparam int COUNTED      = 37;
  localparam int ANSWER_LIMIT = 200;

  // cycles after the end of the core reset in which a request is placed
  localparam int PLACEMENTS = 14;
  localparam int PLACED_AT [PLACEMENTS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 40};

  typedef enum int {SETTING, COUNT, DELAY, CONTEXT, MANAGEMENT, KINDS} kind_t;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;

  always #5.556 core_clk = !core_clk;

  // cycle 0 is the first cycle with core_reset low
  int cycle = 0;

  always @(posedge core_clk)
    cycle <= core_reset ? 0 : cycle + 1;

  // bus side of the request crossing, held low by a core reset as in qspi_front
  logic         request_toggle = 1'b0;
  logic         request_write = 1'b0;
  logic [15:0]  request_addr = '0;
  logic [31:0]  request_data = '0;
  logic         done_toggle;
  logic [31:0]  read_data;

  // units behind the register file
  config_t             cfg;
  logic                ctx_command_valid;
  logic                ctx_command_ready;
  logic                ctx_write;
  logic [15:0]         ctx_index;
  logic [134:0]        ctx_write_data;
  logic                ctx_response_valid = 1'b0;
  logic                counter_request;
  logic [6:0]          counter_index;
  logic                counter_valid;
  logic [31:0]         counter_value;
  logic [COUNTERS-1:0] count_events;
  logic                mdio_start;
  logic                mdio_read;
  logic [4:0]          mdio_phy;
  logic [4:0]          mdio_register;
  logic [15:0]         mdio_write_data;
  logic                mdio_busy;
  logic [15:0]         mdio_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  register_file #(.RX_DELAY_VALUE(INITIAL_TAPS)) registers (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .done_toggle        (done_toggle),
    .read_data          (read_data),
    .dummy_cycles       (),
    .cfg                (cfg),
    .injector           (),
    .injector_arm       (),
    .map_write_valid    (),
    .map_queue          (),
    .map_port           (),
    .ctx_command_valid  (ctx_command_valid),
    .ctx_command_ready  (ctx_command_ready),
    .ctx_write          (ctx_write),
    .ctx_index          (ctx_index),
    .ctx_write_data     (ctx_write_data),
    .ctx_response_valid (ctx_response_valid),
    .ctx_read_data      ('0),
    .ctx_corrected      (1'b0),
    .ctx_uncorrectable  (1'b0),
    .scrub_done         (1'b0),
    .scrub_bad_seen     (1'b0),
    .scrub_first_bad    ('0),
    .scrub_clear        (1'b0),
    .scrub_progress     ('0),
    .pll_core_locked    (1'b1),
    .pll_tx_locked      (1'b1),
    .windows_empty      (1'b1),
    .map_pending_count  ('0),
    .free_cells         ('0),
    .access_clock_lost  ('0),
    .access_flush       ('0),
    .worker_clock_lost  ('0),
    .worker_clock_held  ('0),
    .uncorrectable_event(1'b0),
    .counter_request    (counter_request),
    .counter_index      (counter_index),
    .counter_valid      (counter_valid),
    .counter_value      (counter_value),
    .mdio_start         (mdio_start),
    .mdio_read          (mdio_read),
    .mdio_phy           (mdio_phy),
    .mdio_register      (mdio_register),
    .mdio_write_data    (mdio_write_data),
    .mdio_busy          (mdio_busy),
    .mdio_read_data     (mdio_read_data),
    .rx_delay_loadn     (),
    .rx_delay_move      (),
    .rx_delay_direction (),
    .rx_delay_flag      ('0),
    .host_irq           ()
  );

  statistics #(.COUNTERS(COUNTERS)) counters (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .events       (count_events),
    .host_request (counter_request),
    .host_index   (counter_index),
    .host_valid   (counter_valid),
    .host_value   (counter_value)
  );

  mdio_master management (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .start      (mdio_start),
    .read       (mdio_read),
    .phy        (mdio_phy),
    .register   (mdio_register),
    .write_data (mdio_write_data),
    .busy       (mdio_busy),
    .read_data  (mdio_read_data),
    .mdc        (),
    .mdio_out   (),
    .mdio_oe    (),
    .mdio_in    (1'b1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // one counter counts in every cycle out of reset, as card_core gates them
  assign count_events = core_reset ? '0 : COUNTERS'(1) << COUNTED;

  longint unsigned expected_count = 0;

  always @(posedge core_clk)
    if (core_reset)
      expected_count = 0;
    else if (count_events[COUNTED])
      expected_count = expected_count + 1;

  // Context port as session_lookup gives it: closed while core_reset is high
  // and while the unit's own reset, core_reset through two flops, is high.
  logic lookup_reset_meta = 1'b1;
  logic lookup_reset = 1'b1;
  logic ctx_pending = 1'b0;
  int   ctx_wait = 0;
  int   ctx_writes = 0;
  int   ctx_reads = 0;
  int   ctx_protocol_errors = 0;
  logic [15:0]  ctx_last_index;
  logic [134:0] ctx_last_data;
  logic         ctx_valid_last = 1'b0;

  always @(posedge core_clk)
    {lookup_reset, lookup_reset_meta} <= {lookup_reset_meta, core_reset};

  assign ctx_command_ready = !lookup_reset && !core_reset && !ctx_pending;

  always @(posedge core_clk) begin
    if (ctx_valid_last && !core_reset && !ctx_command_valid)
      ctx_protocol_errors++;
    ctx_valid_last <= ctx_command_valid && !ctx_command_ready;
    ctx_response_valid <= 1'b0;
    if (core_reset) begin
      ctx_pending <= 1'b0;
    end else if (ctx_command_valid && ctx_command_ready) begin
      ctx_pending <= 1'b1;
      ctx_wait    <= 6;
      if (ctx_write) begin
        ctx_writes++;
        ctx_last_index = ctx_index;
        ctx_last_data  = ctx_write_data;
      end else begin
        ctx_reads++;
      end
    end else if (ctx_pending) begin
      if (ctx_wait == 0) begin
        ctx_pending        <= 1'b0;
        ctx_response_valid <= 1'b1;
      end else begin
        ctx_wait <= ctx_wait - 1;
      end
    end
  end

  // captures of the register file, MDIO starts, and receive delay commands
  // that meet a busy controller, which drops them
  int captures = 0;
  int mdio_starts = 0;
  int delay_dropped = 0;

  always @(posedge core_clk) begin
    if (registers.capture)
      captures++;
    if (mdio_start)
      mdio_starts++;
  end

  for (genvar n = 0; n < 8; n++) begin : delay_watch
    always @(posedge core_clk)
      if (!core_reset && registers.rx_delay[n].command_valid && registers.rx_delay_status[n][15])
        delay_dropped++;
  end

  // bus side
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic reset_core(input int cycles);
    next_cycle();
    core_reset = 1'b1;
    request_toggle = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_reset = 1'b0;
  endtask

  // places a request in the current cycle and waits for its answer, which the
  // bus side sees from the cycle after the done toggle has changed
  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] value, output bit answered, output int answer_cycle);
    request_write  = write;
    request_addr   = addr;
    request_data   = data;
    request_toggle = !request_toggle;
    answered = 1'b0;
    answer_cycle = -1;
    for (int n = 0; n < ANSWER_LIMIT && !answered; n++) begin
      next_cycle();
      answered = done_toggle == request_toggle;
    end
    if (answered)
      answer_cycle = cycle;
    value = read_data;
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    bit answered;
    int answer_cycle;
    transfer(write, addr, data, value, answered, answer_cycle);
    check(answered, $sformatf("%s of 0x%04h answered", write ? "write" : "read", addr));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    check(value == expected, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  function automatic string kind_name(input kind_t kind);
    case (kind)
      SETTING:    return "MAX_FRAME_LENGTH";
      COUNT:      return "COUNTER";
      DELAY:      return "RX_DELAY";
      CONTEXT:    return "CTX_COMMAND";
      default:    return "MDIO_COMMAND";
    endcase
  endfunction

  function automatic logic [15:0] kind_address(input kind_t kind);
    case (kind)
      SETTING:    return MAX_FRAME_LENGTH;
      COUNT:      return COUNTER + 16'(COUNTED);
      DELAY:      return RX_DELAY + 16'(DELAY_PORT);
      CONTEXT:    return CTX_COMMAND;
      default:    return MDIO_COMMAND;
    endcase
  endfunction

  function automatic logic [31:0] kind_write_data(input kind_t kind, input int at);
    case (kind)
      SETTING:    return 32'd1000 + 32'(at);
      COUNT:      return 32'hFFFF_FFFF;
      DELAY:      return 32'h2;
      CONTEXT:    return 32'h2;
      default:    return {4'd0, 2'd1, 5'd3, 5'd5, 16'hA5C3};
    endcase
  endfunction

  int answer_cycles [KINDS][2][PLACEMENTS];

  // One request placed in cycle at after a core reset. Every request must be
  // answered, must have been captured exactly once by then, and must have
  // been carried out as far as its unit shows at the answer.
  task automatic place_after_reset(input kind_t kind, input bit write, input int slot);
    int              at;
    string           what;
    logic [15:0]     addr;
    logic [31:0]     data;
    logic [31:0]     value;
    bit              answered;
    int              answer_cycle;
    int              captures_before;
    int              ctx_writes_before;
    int              mdio_starts_before;
    longint unsigned count_low;

    at = PLACED_AT[slot];
    addr = kind_address(kind);
    data = kind_write_data(kind, at);
    what = $sformatf("%s of %s placed in cycle %0d", write ? "write" : "read", kind_name(kind), at);

    // read data differs from every answer expected below
    expect_register(IDENT, 32'h4642_4E47, "before the reset");

    reset_core(3 + slot % 4);
    repeat (at) next_cycle();
    check(cycle == at, $sformatf("%s: placed in cycle %0d", what, cycle));

    captures_before    = captures;
    ctx_writes_before  = ctx_writes;
    mdio_starts_before = mdio_starts;
    count_low          = expected_count;
    transfer(write, addr, data, value, answered, answer_cycle);
    answer_cycles[kind][write][slot] = answer_cycle;
    check(answered, $sformatf("%s: answered within %0d cycles", what, ANSWER_LIMIT));
    if (!answered)
      return;
    check(captures - captures_before == 1,
          $sformatf("%s: captured %0d times before the answer in cycle %0d", what, captures - captures_before,
                    answer_cycle));

    // at the answer
    case (kind)
      SETTING:
        if (write)
          check(cfg.max_frame_length == 11'(data), $sformatf("%s: cfg.max_frame_length %0d at the answer", what,
                                                            cfg.max_frame_length));
        else
          check(value == 32'd1600, $sformatf("%s: read 0x%08h", what, value));
      COUNT:
        if (!write)
          check(value >= 32'(count_low) && value <= 32'(expected_count),
                $sformatf("%s: read %0d, window %0d to %0d", what, value, count_low, expected_count));
      DELAY:
        if (write)
          check(registers.rx_delay_status[DELAY_PORT][15] || registers.rx_delay_status[DELAY_PORT][6:0] != 7'(INITIAL_TAPS),
                $sformatf("%s: controller neither busy nor stepped at the answer", what));
        else
          check(value == 32'(INITIAL_TAPS), $sformatf("%s: read 0x%08h", what, value));
      CONTEXT:
        if (write)
          check(registers.ctx_busy || ctx_writes == ctx_writes_before + 1,
                $sformatf("%s: command neither pending nor taken at the answer", what));
        else
          check(value == 32'd0, $sformatf("%s: read 0x%08h", what, value));
      default:
        if (write)
          check(mdio_busy && mdio_starts == mdio_starts_before + 1,
                $sformatf("%s: MDIO frame not started at the answer", what));
        else
          check(value == 32'd0, $sformatf("%s: read 0x%08h", what, value));
    endcase

    // carried out
    case (kind)
      SETTING:
        expect_register(addr, write ? data : 32'd1600, what);
      COUNT: begin
        count_low = expected_count;
        access(1'b0, addr, 32'd0, value);
        check(value >= 32'(count_low) && value <= 32'(expected_count),
              $sformatf("%s: read back %0d, window %0d to %0d", what, value, count_low, expected_count));
      end
      DELAY: begin
        repeat (8) next_cycle();
        expect_register(addr, 32'(write ? INITIAL_TAPS + 1 : INITIAL_TAPS), what);
      end
      CONTEXT: begin
        repeat (20) next_cycle();
        expect_register(addr, 32'd0, what);
        check(ctx_writes == ctx_writes_before + 32'(write), $sformatf("%s: %0d context commands taken", what,
                                                                      ctx_writes - ctx_writes_before));
        if (write)
          check(ctx_last_index == 16'd0 && ctx_last_data == '0, $sformatf("%s: context command fields", what));
      end
      default: begin
        check(mdio_starts == mdio_starts_before + 32'(write), $sformatf("%s: %0d MDIO frames started", what,
                                                                        mdio_starts - mdio_starts_before));
        expect_register(addr, write ? 32'h8000_0000 : 32'd0, what);
      end
    endcase
  endtask

  initial begin
    $display("register file reset testbench");
    repeat (5) next_cycle();
    core_reset = 1'b0;
    repeat (20) next_cycle();

    for (int kind = 0; kind < KINDS; kind++)
      for (int write = 0; write < 2; write++)
        for (int slot = 0; slot < PLACEMENTS; slot++)
          place_after_reset(kind_t'(kind), write[0], slot);

    check(delay_dropped == 0, $sformatf("%0d receive delay commands met a busy controller", delay_dropped));
    check(ctx_protocol_errors == 0, "context command held until accepted");

    for (int kind = 0; kind < KINDS; kind++)
      for (int write = 0; write < 2; write++) begin
        string line;
        line = $sformatf("answer cycles, %-5s %-16s", write != 0 ? "write" : "read", kind_name(kind_t'(kind)));
        for (int slot = 0; slot < PLACEMENTS; slot++)
          line = {line, $sformatf(" %0d:%0d", PLACED_AT[slot], answer_cycles[kind][write][slot])};
        $display("%s", line);
      end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "register file reset testbench failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "register file reset testbench timed out");
  end

endmodule
