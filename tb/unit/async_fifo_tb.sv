`timescale 1ns/1ps

module async_fifo_tb #(
  parameter bit FIXED_LATENCY = 1'b0
);

  localparam int WIDTH = 36;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("%0t: %s", $time, message);
    end
  endtask

  // clocks with adjustable periods, either can be stopped
  real write_half = 4.0;
  real read_half  = 5.55;
  bit  write_run  = 1;
  bit  read_run   = 1;
  logic write_clk = 0;
  logic read_clk  = 0;

  always begin
    #(write_half);
    if (write_run)
      write_clk = !write_clk;
  end

  always begin
    #(read_half);
    if (read_run)
      read_clk = !read_clk;
  end

  // resets, synchronized for release as the design expects
  logic write_reset_request = 1;
  logic read_reset_request  = 1;
  logic write_reset;
  logic read_reset;

  reset_sync write_reset_sync (.clk(write_clk), .reset_in(write_reset_request), .reset_out(write_reset));
  reset_sync read_reset_sync  (.clk(read_clk),  .reset_in(read_reset_request),  .reset_out(read_reset));

  // dut
  logic [WIDTH-1:0] write_data;
  logic             write_valid;
  logic             write_ready;
  logic             write_mark;
  logic             write_held;
  logic [9:0]       write_used;
  logic [WIDTH-1:0] read_data;
  logic             read_valid;
  logic             read_ready;
  logic             read_data_valid;
  logic             read_mark;
  logic             read_marked;
  logic             read_held;

  async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(9), .FIXED_LATENCY(FIXED_LATENCY)) dut (.*);

  // writer: an increasing sequence, every fifth value marked
  int unsigned next_value = 1;
  int          write_percent = 80;
  int unsigned reset_boundary = 0;
  int unsigned boundary_pending = 0;
  int          marks_written = 0;
  int          marks_read = 0;
  int          marks_read_before = 0;
  bit          write_held_last = 0;

  function automatic bit is_marked(input int unsigned value);
    return value % 5 == 0;
  endfunction

  assign write_data = {4'h5, next_value};
  assign write_mark = is_marked(next_value);

  always @(posedge write_clk) begin
    if (write_reset)
      check(!write_ready, "write_ready high during write reset");
    if (write_valid && write_ready) begin
      next_value <= next_value + 1;
      if (write_mark)
        marks_written <= marks_written + 1;
    end
    if (write_held && !write_held_last)
      boundary_pending <= next_value;
    write_held_last <= write_held;
    write_valid <= $urandom_range(99) < write_percent;
  end

  // reader: strictly increasing, gaps only across a pair reset, and nothing
  // written before the last pair reset is read after it
  int unsigned last_value = 0;
  int          read_percent = 80;
  bit          reset_since_read = 1;
  bit          read_held_last = 0;
  int          values_read = 0;
  logic        word_seen;
  logic [1:0]  takes = '0;

  // A word is checked when it is transferred, or with a fixed latency when it
  // arrives two cycles after its transfer.
  assign word_seen = FIXED_LATENCY ? read_data_valid : read_valid && read_ready;
  assign read_mark = is_marked(read_data[31:0]) && (!FIXED_LATENCY || read_data_valid);

  always @(posedge read_clk) begin
    if (read_reset)
      check(!read_valid, "read_valid high during read reset");
    if (read_held) begin
      reset_since_read <= 1;
      check(!read_valid, "read_valid high while the read side is held");
      check(!read_data_valid, "read_data_valid high while the read side is held");
    end
    if (FIXED_LATENCY) begin
      takes <= {takes[0], read_valid && read_ready};
      check(!read_data_valid || takes[1], "a word arrived without a transfer two cycles earlier");
      check(!takes[1] || read_held || read_held_last || read_data_valid,
            "a word transferred two cycles earlier did not arrive");
    end
    if (read_held_last && !read_held)
      reset_boundary <= boundary_pending;
    read_held_last <= read_held;
    if (word_seen) begin
      values_read <= values_read + 1;
      check(read_data[35:32] == 4'h5, "read data corrupted");
      check(read_data[31:0] > last_value, $sformatf("value %0d after %0d", read_data[31:0], last_value));
      check(reset_since_read || read_data[31:0] == last_value + 1,
            $sformatf("value %0d after %0d without a reset", read_data[31:0], last_value));
      check(read_data[31:0] >= reset_boundary,
            $sformatf("value %0d written before the pair reset at %0d", read_data[31:0], reset_boundary));
      last_value       <= read_data[31:0];
      reset_since_read <= 0;
      if (read_mark)
        marks_read <= marks_read + 1;
    end
    // read_marked may still count a mark read in the cycle before
    if (read_marked && !read_held)
      check(marks_written > marks_read_before, "read_marked without a marked word");
    marks_read_before <= marks_read;
    read_ready <= $urandom_range(99) < read_percent;
  end

  // one side in reset must hold the other within a few of its cycles
  task automatic reset_write(input int cycles);
    write_reset_request = 1;
    repeat (4) @(posedge read_clk);
    check(read_held && !read_valid, "read side not held during write reset");
    repeat (cycles) @(posedge write_clk);
    write_reset_request = 0;
  endtask

  task automatic reset_read(input int cycles);
    read_reset_request = 1;
    repeat (4) @(posedge write_clk);
    check(write_held && !write_ready, "write side not held during read reset");
    repeat (cycles) @(posedge read_clk);
    read_reset_request = 0;
  endtask

  task automatic wait_running();
    int count = 0;
    while ((read_held || write_held) && count < 1000) begin
      @(posedge read_clk);
      count++;
    end
    check(count < 1000, "pair reset did not complete");
  endtask

  task automatic traffic(input int cycles);
    repeat (cycles) @(posedge read_clk);
  endtask

  initial begin
    write_valid = 0;
    read_ready = 0;
    #100;
    write_reset_request = 0;
    read_reset_request  = 0;
    wait_running();

    // random rates with either clock faster
    for (int phase = 0; phase < 4; phase++) begin
      write_half    = phase[0] ? 5.55 : 4.0;
      read_half     = phase[0] ? 4.0 : 5.55;
      write_percent = phase[1] ? 95 : 40;
      read_percent  = phase[1] ? 30 : 90;
      traffic(20000);
      for (int n = 0; n < 30; n++) begin
        traffic($urandom_range(3000, 200));
        if ($urandom_range(1) == 1)
          reset_write($urandom_range(20, 1));
        else
          reset_read($urandom_range(20, 1));
        wait_running();
      end
    end

    // both sides at once
    write_half = 4.0;
    read_half  = 5.55;
    for (int n = 0; n < 10; n++) begin
      traffic($urandom_range(2000, 200));
      write_reset_request = 1;
      read_reset_request  = 1;
      traffic($urandom_range(10, 1));
      write_reset_request = 0;
      traffic($urandom_range(10, 0));
      read_reset_request = 0;
      wait_running();
    end

    // fill to full and drain
    read_percent  = 0;
    write_percent = 100;
    traffic(2000);
    check(dut.write_pointer - dut.read_pointer == 10'd512 && !write_ready, "fifo does not fill to 512 words");
    read_percent  = 100;
    write_percent = 0;
    traffic(2000);
    check(!read_valid && last_value == next_value - 1, "fifo does not drain");

    // write clock stopped during a write reset: the read side stays held until it runs again
    write_percent = 70;
    read_percent  = 70;
    traffic(1000);
    write_run = 0;
    write_reset_request = 1;
    traffic(500);
    check(read_held && !read_valid, "read side runs while the write clock is stopped");
    write_reset_request = 0;
    traffic(500);
    check(read_held, "read side released before the write clock returned");
    write_run = 1;
    wait_running();
    traffic(5000);

    // read clock stopped while the write side resets: the write side must not
    // resume before the read side has seen the reset
    repeat (5) begin
      traffic($urandom_range(2000, 500));
      @(posedge read_clk);
      read_run = 0;
      write_reset_request = 1;
      #($urandom_range(100, 20));
      write_reset_request = 0;
      #2000;
      check(write_held && !write_ready, "write side runs while the read clock is stopped");
      read_run = 1;
      wait_running();
    end

    // write clock stopped while the read side resets
    repeat (5) begin
      traffic($urandom_range(2000, 500));
      @(posedge write_clk);
      write_run = 0;
      read_reset_request = 1;
      #($urandom_range(100, 20));
      read_reset_request = 0;
      #2000;
      check(read_held && !read_valid, "read side runs while the write clock is stopped");
      write_run = 1;
      wait_running();
    end
    traffic(5000);
    check(values_read > 100000, $sformatf("only %0d values read", values_read));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "async_fifo_tb failed");
    $finish;
  end

endmodule
