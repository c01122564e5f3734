module reorder_map_writes_tb;
  import steer_pkg::*;

  localparam longint LONGEST_WAIT   = 7301;
  localparam longint LONGEST_AT_BUS = 1827;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic       write_valid = 1'b0;
  queue_t     write_queue = '0;
  port_t      write_port = '0;
  logic       take;
  logic       done;
  queue_t     head_queue;
  port_t      head_port;
  logic       ready;
  logic       sweep_allowed;
  logic [8:0] pending_count;

  reorder_map_writes dut (.*);

  always #5 clk = !clk;

  // map sequencer: a write takes steps 0 to 7, a sweep step four cycles
  typedef enum int {IDLE, MAP, SWEEP} state_t;
  state_t state = IDLE;
  int     step;

  assign take = state == IDLE && !reset && ready;
  assign done = state == MAP && step == 7;

  always @(posedge clk)
    if (reset)
      state <= IDLE;
    else
      case (state)
        IDLE: begin
          step <= 0;
          if (ready)
            state <= MAP;
          else if (sweep_allowed && $urandom_range(0, 1) == 1)
            state <= SWEEP;
        end
        MAP: begin
          step <= step + 1;
          if (step == 7)
            state <= IDLE;
        end
        default: begin
          step <= step + 1;
          if (step == 3)
            state <= IDLE;
        end
      endcase

  // takes, the longest wait and the most values pending
  int     passed;
  int     failed;
  int     takes;
  int     writes;
  int     most_pending;
  int     most_due;
  longint longest;
  int     head_run;
  longint last_arrival;
  longint last_take;
  int     missed_slots;

  always @(posedge clk)
    if (!reset) begin
      if (dut.arrive_valid)
        last_arrival = dut.cycle;
      if (take) begin
        takes++;
        last_take = dut.cycle;
        if (dut.cycle - dut.queue_first[head_queue] > longest)
          longest = dut.cycle - dut.queue_first[head_queue];
      end
      if (int'(pending_count) > most_pending)
        most_pending = int'(pending_count);
      if (int'(dut.fifo_count) + int'(dut.head_valid) > most_due)
        most_due = int'(dut.fifo_count) + int'(dut.head_valid);
      // a value at the head since five cycles is taken once the spacing allows
      head_run = dut.head_valid ? head_run + 1 : 0;
      if (dut.cycle - last_take >= 25 && head_run >= 5 && !take)
        missed_slots++;
    end

  task automatic write(input int queue, input int port);
    write_valid <= 1'b1;
    write_queue <= queue_t'(queue);
    write_port  <= port_t'(port);
    writes++;
    @(posedge clk);
    write_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start(input string name);
    reset <= 1'b1;
    idle(3);
    reset <= 1'b0;
    takes        = 0;
    writes       = 0;
    most_pending = 0;
    most_due     = 0;
    longest      = 0;
    head_run     = 0;
    last_take    = -25;
    missed_slots = 0;
    idle(1);
    $display("%s", name);
  endtask

  task automatic finish(input string name, input bit ok);
    idle(10000);
    $display("%s: %0d writes, %0d applied, at most %0d pending and %0d due, longest wait %0d cycles", name, writes,
             takes, most_pending, most_due, longest);
    if (ok && pending_count == '0 && missed_slots == 0) begin
      passed++;
    end else begin
      failed++;
      $display("fail: %s, %0d left pending, %0d slots missed", name, pending_count, missed_slots);
    end
  endtask

  // queues 0 to 16, the same queues again, then new queues from cycle 871
  task automatic test_review_pattern();
    start("review_pattern");
    for (int q = 0; q <= 16; q++) begin
      write(q, 1);
      idle(24);
    end
    for (int q = 0; q <= 16; q++) begin
      write(q, 2);
      idle(24);
    end
    for (int q = 100; q < 135; q++) begin
      write(q, 3);
      idle(24);
    end
    finish("review_pattern", most_pending >= 17);
  endtask

  // writes at the bus rate, a third of them to eight queues
  task automatic test_bus_random();
    start("bus_random");
    for (int i = 0; i < 8000; i++) begin
      write(i % 3 == 0 ? $urandom_range(0, 7) : $urandom_range(0, 255), $urandom_range(0, 3));
      idle(24 + ($urandom_range(0, 3) == 0 ? $urandom_range(0, 50) : 0));
    end
    finish("bus_random", longest <= LONGEST_AT_BUS);
  endtask

  // at the bus rate, sets of queues written twice in a row, so that the second
  // values of a set fall due while the next set is written
  task automatic test_due_backlog(input int set_size, input int least_due, input longint least_wait);
    start($sformatf("due_backlog_%0d", set_size));
    for (int set = 0; set < 200; set++)
      for (int i = 0; i < 2 * set_size; i++) begin
        write((set * set_size + i % set_size) % 256, $urandom_range(0, 3));
        idle(24);
      end
    finish($sformatf("due_backlog_%0d", set_size), longest <= LONGEST_AT_BUS && most_due >= least_due
           && longest >= least_wait);
  endtask

  // a second write of a queue registered from three cycles before the take of
  // its first value to three after
  task automatic test_write_at_take();
    bit seen [7];
    start("write_at_take");
    for (int offset = -3; offset <= 3; offset++) begin
      int     takes_before;
      longint first_take;
      takes_before = takes;
      write(10, 1);
      while (takes == takes_before)
        idle(1);
      first_take = last_take;
      write(20, 1);
      while (dut.cycle + 2 < first_take + 25 + offset)
        idle(1);
      write(20, 2 + offset % 2);
      idle(6);
      if (last_arrival - dut.queue_take[20] >= -3 && last_arrival - dut.queue_take[20] <= 3)
        seen[last_arrival - dut.queue_take[20] + 3] = 1'b1;
      idle(3000);
    end
    finish("write_at_take", seen.and() == 1'b1);
  endtask

  // writes two to five cycles apart until every queue holds a value that
  // waits for the spacing of its queue
  task automatic test_all_pending();
    start("all_pending");
    for (int round = 0; round < 6; round++)
      for (int q = 0; q < 256; q++) begin
        write(q, (q + round) % 4);
        idle(1 + round % 2 * $urandom_range(0, 3));
      end
    idle(20000);
    for (int i = 0; i < 8000; i++) begin
      write($urandom_range(0, 255), $urandom_range(0, 3));
      idle($urandom_range(1, 30));
    end
    finish("all_pending", most_pending == 256 && longest > 6000 && longest <= LONGEST_WAIT);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    test_review_pattern();
    test_write_at_take();
    test_bus_random();
    test_due_backlog(18, 18, 900);
    test_due_backlog(24, 16, 1000);
    test_all_pending();
    $display("%0d passed, %0d failed", passed, failed);
    assert (failed == 0) else $fatal(1, "reorder_map_writes test failed");
    $finish;
  end

endmodule
