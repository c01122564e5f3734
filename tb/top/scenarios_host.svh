  // host-side scenarios

  localparam logic [15:0] REG_HASH_SEED = 16'h0013;
  localparam logic [15:0] REG_QUEUE_MAP = 16'h0100;
  localparam logic [15:0] REG_MDIO_COMMAND = 16'h0400;

  bit host_fault = 1'b0;

  initial host_fault = $test$plusargs("host_fault");

  mdio_phy management (
    .mdc          (mdc),
    .mdio         (mdio),
    .card_drives  (dut.mdio_oe),
    .check_enable (model_checks)
  );

  // every good frame of the worker ports with its queue, sequence number and time

  int      output_port[$];
  int      output_queue[$];
  int      output_sequence[$];
  realtime output_start[$];

  for (genvar w = 0; w < PORTS; w++) begin : host_monitor
    initial begin
      int seen;
      int length;
      seen = 0;
      forever begin
        wait (worker[w].received_count > seen);
        length = worker[w].phy.received_length[seen];
        if (worker[w].phy.received_good[seen] && length >= TAG_OFFSET + 8) begin
          output_port.push_back(w);
          output_queue.push_back(worker[w].phy.received_byte(seen, TAG_OFFSET + 1));
          output_sequence.push_back({worker[w].phy.received_byte(seen, TAG_OFFSET + 2),
                                     worker[w].phy.received_byte(seen, TAG_OFFSET + 3)});
          output_start.push_back(worker[w].phy.received_start[seen]);
        end
        seen++;
      end
    end
  end

  // host.txt of a host case, one entry a line

  string host_lines[$];

  task automatic load_host_lines();
    int    file;
    string line;
    file = open_case_file("host.txt");
    if (file == 0) begin
      fail($sformatf("cannot open %s/host.txt", case_dir));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      host_lines.push_back(line);
    end
    $fclose(file);
  endtask

  function automatic string line_key(input string line);
    string key;
    void'($sscanf(line, "%s", key));
    return key;
  endfunction

  function automatic logic [8:0] code_syndrome(input logic [143:0] code);
    logic [8:0] syndrome = '0;
    for (int position = 0; position < 144; position++)
      if (code[position]) syndrome ^= code_column[position];
    return syndrome;
  endfunction

  // context port

  task automatic context_wait(output logic [31:0] command);
    realtime started = $realtime;
    do begin
      read_register(REG_CTX_COMMAND, command);
      if ($realtime - started > 20000.0) begin
        fail($sformatf("CTX_COMMAND busy for 20 us, reads %h", command));
        return;
      end
    end while (command[0]);
  endtask

  task automatic context_read(input int index, output logic [134:0] data, output logic [31:0] command);
    logic [31:0] word;
    write_register(REG_CTX_INDEX, 32'(index));
    write_register(REG_CTX_COMMAND, 32'h1);
    context_wait(command);
    for (int part = 0; part < 5; part++) begin
      read_register(REG_CTX_DATA + 16'(part), word);
      if (part == 4) data[134:128] = word[6:0];
      else data[32 * part +: 32] = word;
    end
  endtask

  task automatic context_write(input int index, input logic [134:0] data);
    logic [31:0] command;
    write_register(REG_CTX_INDEX, 32'(index));
    for (int part = 0; part < 5; part++)
      write_register(REG_CTX_DATA + 16'(part), part == 4 ? 32'(data[134:128]) : data[32 * part +: 32]);
    write_register(REG_CTX_COMMAND, 32'h2);
    context_wait(command);
  endtask


  // mdio

  // One frame through MDIO_COMMAND. A second command written while the first
  // is busy must be ignored.
  task automatic mdio_frame(input int operation, input int phy, input int register, input logic [15:0] data,
                            input bit second, output logic [15:0] result);
    int          frames_before;
    logic [31:0] value;
    realtime     started;
    realtime     begun;
    realtime     last_busy;
    bit          busy_seen;
    frames_before = management.frames;
    busy_seen = 1'b0;
    last_busy = 0.0;
    begun = $realtime;
    write_register(REG_MDIO_COMMAND, {4'd0, 2'(operation), 5'(phy), 5'(register), data});
    if (second) write_register(REG_MDIO_COMMAND, {4'd0, 2'd1, 5'(phy), 5'(register + 1), ~data});
    forever begin
      started = $realtime;
      read_register(REG_MDIO_COMMAND, value);
      if (!value[31]) break;
      busy_seen = 1'b1;
      last_busy = started;
      if ($realtime - begun > 40000.0) begin
        fail("MDIO_COMMAND busy for 40 us");
        return;
      end
      #1000;
    end
    result = value[15:0];

    if (busy_seen) pass();
    else fail("MDIO_COMMAND not busy after a command");
    if (management.frames == frames_before + 1) pass();
    else fail($sformatf("%0d mdio frames for one command", management.frames - frames_before));

    // busy clears when the frame ends, and the read is sampled about 150 ns after it starts
    if (management.frame_last_fall <= started + 250.0 && last_busy < management.frame_last_fall) pass();
    else fail($sformatf("busy cleared out of place: frame ended %.3f us, last busy read %.3f us, idle read %.3f us",
                        management.frame_last_fall / 1000.0, last_busy / 1000.0, started / 1000.0));
    if (management.frame_last_fall - management.frame_first_rise > 25399.0 &&
        management.frame_last_fall - management.frame_first_rise < 25401.0) pass();
    else fail($sformatf("mdio frame took %.1f ns from the first rising to the last falling edge of mdc",
                        management.frame_last_fall - management.frame_first_rise));
    if (management.last_read == (operation == 2) && management.last_phy == 5'(phy) &&
        management.last_register == 5'(register) && (operation == 2 || management.last_data == data)) pass();
    else fail($sformatf("mdio frame read %0d phy %0d register %0d data %h, expected %0d %0d %0d %h",
                        management.last_read, management.last_phy, management.last_register, management.last_data,
                        operation == 2, phy, register, data));
    if (value[30:16] == 0) pass();
    else fail($sformatf("MDIO_COMMAND reads %h, bits 30:16 not zero", value));
  endtask

  task automatic mdio_expect(input int phy, input int register, input logic [15:0] expected, input string what);
    logic [15:0] value;
    mdio_frame(2, phy, register, 16'h0, 1'b0, value);
    if (value === expected) pass();
    else fail($sformatf("mdio read of %s (phy %0d register %0d) gave %h, expected %h", what, phy, register, value,
                        expected));
  endtask

  task automatic scenario_mdio();
    logic [31:0] value;
    logic [15:0] data;
    int          frames_before;

    #10000;
    read_register(REG_MDIO_COMMAND, value);
    if (value === 32'h0) pass();
    else fail($sformatf("MDIO_COMMAND reads %h after reset", value));

    // write, and a second command while busy
    mdio_frame(1, 1, 16, 16'hA5C3, 1'b1, data);
    if (management.registers[1][16] === 16'hA5C3 && management.registers[1][17] === 16'h0) pass();
    else fail($sformatf("phy 1 registers 16 and 17 hold %h and %h", management.registers[1][16],
                        management.registers[1][17]));
    mdio_expect(1, 16, 16'hA5C3, "the written register");
    mdio_expect(2, 2, 16'h0141, "an identifier");
    mdio_expect(8, 3, 16'h0DD8, "an identifier");

    // missing phys read as the pull-up
    mdio_expect(0, 2, 16'hFFFF, "a missing phy");
    mdio_expect(31, 1, 16'hFFFF, "a missing phy");
    mdio_frame(1, 9, 16, 16'h1234, 1'b0, data);
    mdio_expect(9, 16, 16'hFFFF, "a missing phy after a write");

    // read data valid only from 361 ns to 372 ns after the rising edge before it
    management.valid_from = host_fault ? 100.0 : 361.0;
    management.valid_to = host_fault ? 300.0 : 372.0;
    mdio_frame(1, 3, 20, 16'h5A3C, 1'b0, data);
    mdio_expect(3, 20, 16'h5A3C, "data in a narrow window");
    mdio_expect(3, 3, 16'h0DD3, "data in a narrow window");
    management.valid_from = 0.0;
    management.valid_to = 400.0;

    // operations 0 and 3 start no frame
    frames_before = management.frames;
    write_register(REG_MDIO_COMMAND, {4'd0, 2'd0, 5'd1, 5'd16, 16'h1111});
    write_register(REG_MDIO_COMMAND, {4'd0, 2'd3, 5'd1, 5'd16, 16'h2222});
    #2000;
    read_register(REG_MDIO_COMMAND, value);
    if (!value[31] && management.frames == frames_before && management.registers[1][16] === 16'hA5C3) pass();
    else fail($sformatf("an invalid operation started a frame, MDIO_COMMAND %h", value));

    if (management.errors == 0) pass();
    else fail($sformatf("%0d errors reported by the mdio phy model", management.errors));
    note($sformatf("mdio: %0d frames", management.frames));
    wait_done();
  endtask

  // scrub after the core PLL relocks

  task automatic scenario_scrub();
    int           corrected_index;
    int           bad_index;
    logic [143:0] corrected_code;
    logic [143:0] bad_code;
    logic [31:0]  value;
    logic [7:0]   status;

    wait_done();
    check_counters("before the lock loss");
    check_frame_counts();
    for (int number = 0; number < COUNTERS; number++) counter_listed[number] = 1'b0;

    // a single-bit error in a session of the run, a double-bit error in a context outside it
    corrected_index = context_index[0];
    bad_index = -1;
    for (int index = 1; index < 65536 && bad_index < 0; index++)
      if (context_slot[index] < 0 && sram.context_code(index) != '0) bad_index = index;
    if (bad_index < 0) bad_index = 1;
    corrected_code = sram.context_code(corrected_index);
    bad_code = sram.context_code(bad_index) ^ (144'(1) << 3) ^ (144'(1) << 120);
    sram.memory[4 * corrected_index + 2] = sram.memory[4 * corrected_index + 2] ^ (36'(1) << 5);
    sram.memory[4 * bad_index] = sram.memory[4 * bad_index] ^ (36'(1) << 3);
    sram.memory[4 * bad_index + 3] = sram.memory[4 * bad_index + 3] ^ (36'(1) << 12);
    note($sformatf("bit 77 of context %0d and bits 3 and 120 of context %0d flipped", corrected_index, bad_index));

    pll_unlock_request = "pll_core";
    #1000;
    if (pll_unlock_taken == 1) pass();
    else fail("no PLL instance named pll_core took the lock loss");
    wait_core("core PLL lock loss", 1'b1);
    wait_ready("core PLL lock loss");

    // the core reset cleared the counters, and no frame is sent after it
    for (int port = 0; port < PORTS; port++) mark_frame_counts(port, "core PLL lock loss", 0, 0);

    read_register(REG_SCRUB_STATUS, value);
    if (value === {16'(host_fault ? bad_index + 1 : bad_index), 14'd0, 2'b11}) pass();
    else fail($sformatf("SCRUB_STATUS %h, expected context %0d reported uncorrectable", value, bad_index));
    read_register(REG_COUNTER + 16'd102, value);
    if (value == 1) pass();
    else fail($sformatf("scrub corrected count %0d, expected 1", value));
    read_register(REG_COUNTER + 16'd103, value);
    if (value == 1) pass();
    else fail($sformatf("scrub uncorrectable count %0d, expected 1", value));

    // scrub finished and scrub found an uncorrectable context
    read_register(REG_INTERRUPT_STATUS, value);
    if (value === 32'h0000000A) pass();
    else fail($sformatf("INTERRUPT_STATUS %h after the scrub, expected 0000000a", value));
    write_register(REG_INTERRUPT_ENABLE, 32'h8);
    #1000;
    host.read(REG_IDENT, value, status);
    if (host_irq_n === 1'b0 && status[3]) pass();
    else fail($sformatf("scrub interrupt enabled, host_irq_n %b, status byte %h", host_irq_n, status));
    write_register(REG_INTERRUPT_STATUS, 32'h8);
    #1000;
    if (host_irq_n === 1'b1) pass();
    else fail("host_irq_n low after the scrub interrupt was cleared");
    write_register(REG_INTERRUPT_ENABLE, 32'h0);

    // the corrected context is whole again, the uncorrectable one untouched
    if (sram.context_code(corrected_index) === corrected_code) pass();
    else fail($sformatf("context %0d after the scrub: %h, expected %h", corrected_index,
                        sram.context_code(corrected_index), corrected_code));
    if (sram.context_code(bad_index) === bad_code) pass();
    else fail($sformatf("context %0d changed by the scrub: %h, planted %h", bad_index, sram.context_code(bad_index),
                        bad_code));

    // every other counter restarted from zero
    for (int number = 0; number < COUNTERS; number++) begin
      counter_listed[number] = 1'b1;
      counter_expected[number] = number == 102 || number == 103 ? 1 : 0;
    end
  endtask

  // hash seed procedure

  task automatic scenario_seed();
    logic [31:0] seed_value = 32'h0;
    logic [31:0] value;
    int          polls = 0;
    bit          found = 1'b0;

    load_host_lines();
    foreach (host_lines[line])
      if (line_key(host_lines[line]) == "seed") found = $sscanf(host_lines[line], "seed %h", seed_value) == 1;
    if (!found || !phases_present) begin
      fail("seed scenario without a seed in host.txt or without phases.txt");
      return;
    end
    if (host_fault) seed_value ^= 32'h1;

    // the last frame of the first phase has started on every port
    for (int port = 0; port < PORTS; port++)
      wait (access_sent[port] >= phase_start[port] || (access_sent[port] == phase_start[port] - 1 && access_busy[port]));
    #2000;
    for (int port = 0; port < PORTS; port++)
      if (access_sent[port] > phase_start[port]) fail($sformatf("access %0d already in its second phase", port));

    write_register(REG_CONTROL, CONTROL_DEFAULT | 32'h1);
    do begin
      read_register(REG_STATUS, value);
      polls++;
      if (polls > 400) begin
        fail($sformatf("windows not empty 400 reads after the tagger pause, STATUS %h", value));
        break;
      end
    end while (!value[3]);
    if (polls > 1) pass();
    else fail("windows already empty when the tagger was paused, the procedure ran without traffic");
    write_register(REG_HASH_SEED, seed_value);
    check_register(REG_HASH_SEED, seed_value, "hash seed");
    write_register(REG_CONTROL, CONTROL_DEFAULT);
    note($sformatf("hash seed %h written after %0d STATUS reads", seed_value, polls));
    for (int port = 0; port < PORTS; port++)
      if (access_sent[port] > phase_start[port]) fail($sformatf("access %0d sent its second phase before the seed", port));
    wait_done();
  endtask

  // queue remap under PAUSE

  // frames listed a second time for another port are not further lookups
  task automatic uncount_list(input int port, input int queue);
    int offset;
    int index;
    for (int position = 0; position < list_count[port][queue]; position++) begin
      offset = expected_offset[list_first[port][queue] + position];
      index = {expected_data[offset + TAG_OFFSET + 4], expected_data[offset + TAG_OFFSET + 5]};
      if (context_slot[index] >= 0) context_outputs[context_slot[index]]--;
    end
  endtask

  task automatic scenario_remap();
    int      held = -1;
    int      moves = 0;
    int      released_total;
    int      queue [2];
    int      source [2];
    int      target [2];
    int      frames [2];
    int      queue_value;
    int      source_value;
    int      target_value;
    int      frames_value;
    realtime remapped [2];
    realtime remapped_back;
    int      count;
    int      reversed;
    int      late_old;
    int      sent;
    int      held_frames = 0;
    int      fenced;
    int      discarded;
    int      missing;
    logic [31:0] value;

    load_host_lines();
    foreach (host_lines[line]) begin
      if (line_key(host_lines[line]) == "held") void'($sscanf(host_lines[line], "held %d", held));
      if (line_key(host_lines[line]) == "remap" && moves < 2 &&
          $sscanf(host_lines[line], "remap %d %d %d %d", queue_value, source_value, target_value, frames_value) == 4) begin
        queue[moves] = queue_value;
        source[moves] = source_value;
        target[moves] = target_value;
        frames[moves] = frames_value;
        moves++;
      end
    end
    if (held < 0 || moves != 2) begin
      fail("remap scenario without a held port and two remaps in host.txt");
      return;
    end

    // any frame of a remapped queue may be discarded, none reordered
    for (int move = 0; move < 2; move++) begin
      list_boundary[source[move]][queue[move]] = list_count[source[move]][queue[move]];
      list_boundary[target[move]][queue[move]] = list_count[target[move]][queue[move]];
      uncount_list(target[move], queue[move]);
    end
    released_total = counter_expected[112];
    counter_listed[112] = 1'b0;

    // PAUSE of 100 quanta, 51.2 us. Both queues move once the transmit FIFO of
    // the held port is full, so that descriptors also wait in its queue.
    #30000;
    worker_add_pause(held, 100, 1'b0);
    #28000;
    write_register(REG_QUEUE_MAP + 16'(queue[0]), 32'(target[0]));
    remapped[0] = $realtime;
    #8000;
    write_register(REG_QUEUE_MAP + 16'(queue[1]), 32'(target[1]));
    remapped[1] = $realtime;
    check_register(REG_QUEUE_MAP + 16'(queue[0]), 32'(target[0]), "queue map");
    check_register(REG_QUEUE_MAP + 16'(queue[1]), 32'(target[1]), "queue map");
    note($sformatf("queues %0d and %0d of worker %0d remapped to %0d and %0d under PAUSE", queue[0], queue[1], held,
                   target[0], target[1]));

    // the first queue moves back once its fence is long over
    #60000;
    write_register(REG_QUEUE_MAP + 16'(queue[0]), 32'(source[0]));
    remapped_back = $realtime;
    note($sformatf("queue %0d remapped back to worker %0d", queue[0], source[0]));
    wait_done();

    counter_listed[64 + 8 * held + 4] = 1'b1;
    counter_expected[64 + 8 * held + 4] = 1;

    // per queue, in order of the start on the wire, sequence numbers only rise
    missing = 0;
    for (int move = 0; move < 2; move++) begin
      count = 0;
      late_old = 0;
      reversed = 0;
      for (int first = 0; first < output_queue.size(); first++) begin
        if (output_queue[first] != queue[move]) continue;
        count++;
        if (output_port[first] == source[move] && output_start[first] > remapped[move] &&
            (move == 1 || output_start[first] < remapped_back)) late_old++;
        for (int second = 0; second < output_queue.size(); second++)
          if (output_queue[second] == queue[move] && output_start[second] > output_start[first] &&
              output_sequence[second] <= output_sequence[first]) begin
            reversed++;
            if (reversed <= 10)
              fail($sformatf("queue %0d: sequence %0d started on worker %0d at %.3f us, after sequence %0d on worker %0d at %.3f us",
                             queue[move], output_sequence[second], output_port[second], output_start[second] / 1000.0,
                             output_sequence[first], output_port[first], output_start[first] / 1000.0));
          end
      end
      if (reversed == 0 && count > 1) pass();
      note($sformatf("queue %0d: %0d of %0d frames sent, %0d of them by worker %0d while remapped away", queue[move],
                     count, frames[move], late_old, source[move]));
      held_frames += late_old;
      missing += frames[move] - count;
    end

    // the case of the review: a frame past the epoch check waits out the PAUSE at the old port
    if (held_frames > 0) pass();
    else fail("no frame of a remapped queue left the held port after its remap");

    // every frame that did not come out was discarded and counted
    discarded = 0;
    fenced = 0;
    for (int port = 0; port < PORTS; port++) begin
      sent = 0;
      read_register(REG_COUNTER + 16'(64 + 8 * port + 1), value);
      note($sformatf("worker %0d: %0d stale epoch discards", port, value));
      discarded += value;
      read_register(REG_COUNTER + 16'(64 + 8 * port + 3), value);
      note($sformatf("worker %0d: %0d fence discards", port, value));
      discarded += value;
      fenced += value;
      for (int entry = 0; entry < output_port.size(); entry++) if (output_port[entry] == port) sent++;
      read_register(REG_COUNTER + 16'(64 + 8 * port), value);
      if (value == sent) pass();
      else fail($sformatf("worker %0d sent %0d frames, TX_FRAMES reads %0d", port, sent, value));
    end
    if (host_fault) missing++;
    if (discarded == missing) pass();
    else fail($sformatf("%0d frames of the remapped queues missing, %0d counted as stale epoch or fence discards",
                        missing, discarded));
    note($sformatf("%0d frames of the remapped queues discarded and counted", discarded));

    // a fence discard is never released to a descriptor queue
    read_register(REG_COUNTER + 16'd112, value);
    if (value == released_total - fenced) pass();
    else fail($sformatf("COUNTER[112] reads %0d, expected %0d released less %0d fence discards", value,
                        released_total - fenced, fenced));
  endtask

  // queue map written every 2 us during traffic

  localparam logic [15:0] REG_QUEUE_MAP_PENDING = 16'h0008;

  // The model takes a map write as reaching the card within 1 us of its time
  // and a pending read as sampling within 1 us of its time.
  localparam real MAP_LATE_NS = 1000.0;

  // takes of the map sequencer, every queue
  realtime map_take_time[$];
  int      map_take_queue[$];
  int      map_take_port[$];

  always @(posedge dut.core.core_clk)
    if (model_checks && dut.core.windows.windows.map_take === 1'b1) begin
      map_take_time.push_back($realtime);
      map_take_queue.push_back(int'(dut.core.windows.windows.map_pending_queue));
      map_take_port.push_back(int'(dut.core.windows.windows.map_pending_port));
    end

  // Icarus 13 crashes on queues declared inside a task, so these are static
  int  apply_port[$];
  real apply_earliest[$];
  real apply_latest[$];

  task automatic scenario_remap_fast();
    int          queue = -1;
    int          first_port;
    int          last_port;
    int          time_value;
    int          latest_value;
    int          value;
    int          writes = 0;
    int          reads = 0;
    int          takes = 0;
    int          reversed = 0;
    int          last_frame = -1;
    string       key;
    realtime     traffic_start;
    realtime     due;
    logic [31:0] readback;

    // the card spaces the values of one entry itself, so the host model's
    // check of 10 us between writes of one entry is off
    host.map_write_spacing = 0.0;
    traffic_start = $realtime;
    load_host_lines();
    foreach (host_lines[line])
      if (line_key(host_lines[line]) == "queue") void'($sscanf(host_lines[line], "queue %d %d %d", queue, first_port, last_port));
      else if (line_key(host_lines[line]) == "apply" &&
               $sscanf(host_lines[line], "apply %d %d %d", value, time_value, latest_value) == 3) begin
        apply_port.push_back(value);
        apply_earliest.push_back(real'(time_value));
        apply_latest.push_back(real'(latest_value));
      end
    if (queue < 0 || apply_port.size() == 0) begin
      fail("remap_fast scenario without queue and apply lines in host.txt");
      return;
    end

    // writes and pending reads at their times
    foreach (host_lines[line]) begin
      key = line_key(host_lines[line]);
      if (key != "write" && key != "pending") continue;
      if ($sscanf(host_lines[line], "%s %d %d", key, time_value, value) != 3) begin
        fail($sformatf("host.txt: bad line %s", host_lines[line]));
        continue;
      end
      due = traffic_start + real'(time_value);
      if (due > $realtime) #(due - $realtime);
      if (key == "write") begin
        if (host_fault) #(2.0 * MAP_LATE_NS);
        write_register(REG_QUEUE_MAP + 16'(queue), 32'(value));
        if ($realtime - due <= MAP_LATE_NS) pass();
        else fail($sformatf("map write due at %.3f us ended %.0f ns late", time_value / 1000.0, $realtime - due));
        check_register(REG_QUEUE_MAP + 16'(queue), 32'(value), "queue map read while the value is pending");
        writes++;
      end else begin
        read_register(REG_QUEUE_MAP_PENDING, readback);
        if ($realtime - due > MAP_LATE_NS)
          fail($sformatf("QUEUE_MAP_PENDING read due at %.3f us ended %.0f ns late", time_value / 1000.0,
                         $realtime - due));
        else if (readback === 32'(value)) pass();
        else fail($sformatf("QUEUE_MAP_PENDING reads %0d at %.3f us, expected %0d", readback, time_value / 1000.0,
                            value));
        reads++;
      end
    end
    note($sformatf("queue %0d: %0d map writes, %0d pending reads during traffic", queue, writes, reads));
    wait_done();

    // nothing left pending, and the entry holds the last value
    check_register(REG_QUEUE_MAP_PENDING, 32'h0, "QUEUE_MAP_PENDING after the writes");
    check_register(REG_QUEUE_MAP + 16'(queue), 32'(last_port), "queue map after the writes");

    // every take of the queue with its port, in the cycles that the model allows
    takes = 0;
    foreach (map_take_queue[take]) begin
      if (map_take_queue[take] != queue) continue;
      if (takes >= apply_port.size()) begin
        fail($sformatf("queue %0d: take %0d at %.3f us beyond the %0d expected", queue, takes,
                       (map_take_time[take] - traffic_start) / 1000.0, apply_port.size()));
      end else if (map_take_port[take] != apply_port[takes] ||
                   map_take_time[take] - traffic_start < apply_earliest[takes] - 12.0 ||
                   map_take_time[take] - traffic_start > apply_latest[takes] + 12.0) begin
        fail($sformatf("queue %0d: take %0d of port %0d at %.3f us, expected port %0d from %.3f to %.3f us", queue,
                       takes, map_take_port[take], (map_take_time[take] - traffic_start) / 1000.0, apply_port[takes],
                       apply_earliest[takes] / 1000.0, apply_latest[takes] / 1000.0));
      end else begin
        pass();
      end
      note($sformatf("queue %0d: port %0d taken at %.3f us", queue, map_take_port[take],
                     (map_take_time[take] - traffic_start) / 1000.0));
      takes++;
    end
    if (takes == apply_port.size()) pass();
    else fail($sformatf("queue %0d: %0d takes, %0d expected", queue, takes, apply_port.size()));

    // in order across ports, and the last frame on the last written port
    for (int first = 0; first < output_queue.size(); first++) begin
      if (output_queue[first] != queue) continue;
      if (last_frame < 0 || output_start[first] > output_start[last_frame]) last_frame = first;
      for (int second = 0; second < output_queue.size(); second++)
        if (output_queue[second] == queue && output_start[second] > output_start[first] &&
            output_sequence[second] <= output_sequence[first]) begin
          reversed++;
          if (reversed <= 10)
            fail($sformatf("queue %0d: sequence %0d started on worker %0d at %.3f us, after sequence %0d on worker %0d at %.3f us",
                           queue, output_sequence[second], output_port[second], output_start[second] / 1000.0,
                           output_sequence[first], output_port[first], output_start[first] / 1000.0));
        end
    end
    if (reversed == 0 && last_frame >= 0) pass();
    if (last_frame >= 0 && output_port[last_frame] == last_port) pass();
    else fail($sformatf("queue %0d: the last frame did not leave worker %0d", queue, last_port));
    note($sformatf("queue %0d: %0d takes from worker %0d to %0d", queue, takes, first_port, last_port));
  endtask

  // host context write against lookups of the same index

  // Icarus 13 crashes on queues declared inside a task, so these are static
  bit context_sent [65536];
  int frame_sequence [$];
  bit frame_new [$];

  task automatic scenario_context();
    int           index = -1;
    int           queue = -1;
    int           worker_port = -1;
    logic [4:0][31:0] word;
    logic [134:0] old_data;
    logic [134:0] new_data;
    logic [134:0] data;
    logic [31:0]  command;
    logic [31:0]  value;
    int           sequence_value;
    string        kind;
    int           counter_number;
    int           counter_base;
    int           cut;
    int           passed_after;
    int           mismatches;
    int           passes;
    int           wrong;
    bit           expected;
    string        key;

    load_host_lines();
    foreach (host_lines[line]) begin
      key = line_key(host_lines[line]);
      if (key == "index") void'($sscanf(host_lines[line], "index %d", index));
      if (key == "queue") void'($sscanf(host_lines[line], "queue %d %d", queue, worker_port));
      if (key == "old" || key == "new") begin
        void'($sscanf(host_lines[line], "%s %h %h %h %h %h", kind, word[0], word[1], word[2], word[3], word[4]));
        if (key == "old") old_data = {word[4][6:0], word[3], word[2], word[1], word[0]};
        else new_data = {word[4][6:0], word[3], word[2], word[1], word[0]};
      end
      if (key == "frame" && $sscanf(host_lines[line], "frame %d %s", sequence_value, kind) == 2) begin
        frame_sequence.push_back(sequence_value);
        frame_new.push_back(kind == "y");
      end
    end
    if (index < 0 || queue < 0 || frame_sequence.size() == 0) begin
      fail("context scenario without index, queue and frames in host.txt");
      return;
    end
    list_boundary[worker_port][queue] = list_count[worker_port][queue];

    // a read during traffic sees the old context whole
    #40000;
    context_read(index, data, command);
    if (data[107:0] === old_data[107:0] && data[123:108] <= 16'(frame_sequence.size()) && command[2:0] == 0) pass();
    else fail($sformatf("context %0d read during traffic: %h, command %h, expected the old context %h", index, data,
                        command, old_data));

    // the write, and a read right behind it that sees the new context whole
    #40000;
    context_write(index, host_fault ? old_data : new_data);
    note($sformatf("context %0d written", index));
    context_read(index, data, command);
    if (data[107:0] === new_data[107:0] && data[123:108] >= new_data[123:108] &&
        data[123:108] <= new_data[123:108] + 16'(frame_sequence.size()) && command[2:0] == 0) pass();
    else fail($sformatf("context %0d read after the write: %h, command %h, expected the new context %h", index, data,
                        command, new_data));
    wait_done();

    // one cut: the old key passes below it and the new key from it on
    for (int number = 0; number < 65536; number++) context_sent[number] = 1'b0;
    for (int entry = 0; entry < output_queue.size(); entry++)
      if (output_queue[entry] == queue && output_port[entry] == worker_port) begin
        sequence_value = output_sequence[entry];
        context_sent[sequence_value] = 1'b1;
      end
    cut = 65536;
    foreach (frame_sequence[frame]) begin
      sequence_value = frame_sequence[frame];
      if (frame_new[frame] == context_sent[sequence_value] && sequence_value < cut) cut = sequence_value;
    end
    wrong = 0;
    mismatches = 0;
    passes = 0;
    passed_after = 0;
    foreach (frame_sequence[frame]) begin
      sequence_value = frame_sequence[frame];
      expected = frame_new[frame] ? sequence_value >= cut : sequence_value < cut;
      if (context_sent[sequence_value] != expected) begin
        wrong++;
        if (wrong <= 10)
          fail($sformatf("sequence %0d of the %s client %s, the context write took effect at %0d", sequence_value,
                         frame_new[frame] ? "second" : "first", context_sent[sequence_value] ? "passed" : "was dropped",
                         cut));
      end
      if (context_sent[sequence_value]) passes++;
      else mismatches++;
      if (sequence_value >= cut) passed_after++;
    end
    if (cut == 65536) fail("every frame of the session was looked up in the old context");
    else if (wrong == 0) pass();
    note($sformatf("context write took effect at sequence %0d of %0d", cut, frame_sequence.size()));

    // counters that the cut decides
    foreach (host_lines[line])
      if (line_key(host_lines[line]) == "counter" &&
          $sscanf(host_lines[line], "counter %d %d %s", counter_number, counter_base, kind) == 3) begin
        read_register(REG_COUNTER + 16'(counter_number), value);
        if (value == counter_base + (kind == "pass" ? passes : mismatches)) pass();
        else fail($sformatf("COUNTER[%0d] reads %0d, expected %0d", counter_number, value,
                            counter_base + (kind == "pass" ? passes : mismatches)));
      end

    // no write-back from the old words landed after the new context
    context_read(index, data, command);
    if (data[107:0] === new_data[107:0] && data[123:108] === new_data[123:108] + 16'(passed_after) &&
        command[2:0] == 0) pass();
    else fail($sformatf("context %0d after traffic: frame count %h, key %h, expected %h and %h", index,
                        data[123:108], data[107:12], new_data[123:108] + 16'(passed_after), new_data[107:12]));
    if (code_state(sram.context_code(index)) == 0) pass();
    else fail($sformatf("context %0d not clean in the SRAM", index));
  endtask

  // error injector

  task automatic scenario_inject(input bit judge_rate);
    string       name;
    int          end_frame;
    int          address;
    logic [31:0] data;
    int          number;
    int          count;
    logic [31:0] value;
    logic [31:0] before_lookups;
    logic [31:0] before_injected;
    logic [31:0] rate;
    int          flag;
    int          step = 0;
    int          index;
    logic [8:0]  syndrome;
    logic [123:0] bits;
    logic [143:0] code;
    logic [4:0][31:0] word;
    string       key;
    realtime     started;
    real         lookups;
    real         injected;
    real         chance;
    real         expected;
    real         tolerance;
    real         per_word;

    access_paused[0] = 1'b1;
    load_host_lines();
    foreach (host_lines[line]) begin
      key = line_key(host_lines[line]);
      if (key == "step") begin
        void'($sscanf(host_lines[line], "step %s %d", name, end_frame));
        read_register(REG_COUNTER + 16'd96, before_lookups);
        read_register(REG_COUNTER + 16'd101, before_injected);
      end else if (key == "write") begin
        void'($sscanf(host_lines[line], "write %h %h", address, data));

        // the planted fault leaves the seed of the random read step unwritten
        if (!(host_fault && name == "random_read" && address == 16'h0304)) begin
          write_register(16'(address), data);
          check_register(16'(address), data, "injector setting");
        end

      // the step's frames go out once its settings are in
      end else if (key == "check") begin
        if (access_sent[0] < end_frame) begin
          access_paused[0] = 1'b0;
          wait ((access_sent[0] == end_frame - 1 && access_busy[0]) || access_sent[0] >= end_frame);
          access_paused[0] = 1'b1;
          wait (access_sent[0] >= end_frame);
          if (access_sent[0] != end_frame) fail($sformatf("step %s ran past frame %0d", name, end_frame));
        end
        void'($sscanf(host_lines[line], "check %d %d", number, count));
        if (number == 96) begin
          started = $realtime;
          do begin
            read_register(REG_COUNTER + 16'd96, value);
            if ($realtime - started > 50000.0) break;
          end while (value < count);
        end else begin
          read_register(REG_COUNTER + 16'(number), value);
        end
        if (value == count) pass();
        else fail($sformatf("step %s: COUNTER[%0d] reads %0d, expected %0d", name, number, value, count));
      end else if (key == "interrupt") begin
        void'($sscanf(host_lines[line], "interrupt %d", flag));
        read_register(REG_INTERRUPT_STATUS, value);
        if (value[0] == flag[0]) pass();
        else fail($sformatf("step %s: INTERRUPT_STATUS %h, uncorrectable lookup bit expected %0d", name, value, flag));
        if (value[0]) begin
          write_register(REG_INTERRUPT_ENABLE, 32'h1);
          #500;
          if (host_irq_n === 1'b0) pass();
          else fail($sformatf("step %s: host_irq_n high with the uncorrectable interrupt enabled", name));
          write_register(REG_INTERRUPT_STATUS, 32'h1);
          write_register(REG_INTERRUPT_ENABLE, 32'h0);
          #500;
          if (host_irq_n === 1'b1) pass();
          else fail($sformatf("step %s: host_irq_n low after the interrupt was cleared", name));
        end
        step++;

      // binomial bound on the corrupted accesses of the step
      end else if (key == "rate") begin
        void'($sscanf(host_lines[line], "rate %h", rate));
        read_register(REG_COUNTER + 16'd96, value);
        lookups = real'(value - before_lookups);
        read_register(REG_COUNTER + 16'd101, value);
        injected = real'(value - before_injected);
        // per-bit rate, one draw per word, four words per read access
        per_word = 36.0 * real'(rate) / 4294967296.0;
        if (per_word > 1.0) per_word = 1.0;
        chance = 1.0 - (1.0 - per_word) ** 4;
        expected = lookups * chance;
        tolerance = 4.0 * $sqrt(expected * (1.0 - chance)) + 2.0;
        note($sformatf("random injection: %0.0f of %0.0f accesses corrupted at INJECT_RATE %h, %.1f +- %.1f expected",
                       injected, lookups, rate, expected, tolerance));
        if (!judge_rate) note("random injection rate not judged in this scenario");
        else if (injected >= expected - tolerance && injected <= expected + tolerance) pass();
        else fail($sformatf("random injection rate %.4f per access, INJECT_RATE gives %.4f, tolerance %.4f",
                            injected / lookups, chance, tolerance / lookups));
      end
    end
    access_paused[0] = 1'b0;
    wait_done();

    // contexts against the model, bits 123:0 and the error pattern, then repairs
    foreach (host_lines[line]) begin
      key = line_key(host_lines[line]);
      if (key == "context") begin
        void'($sscanf(host_lines[line], "context %d %h %h", index, syndrome, bits));
        code = sram.context_code(index);
        if (code[123:0] === bits && code_syndrome(code) === syndrome) pass();
        else fail($sformatf("context %0d: bits %h syndrome %h, expected %h and %h", index, code[123:0],
                            code_syndrome(code), bits, syndrome));
      end else if (key == "repair") begin
        void'($sscanf(host_lines[line], "repair %d %h %h %h %h %h", index, word[0], word[1], word[2], word[3],
                      word[4]));
        context_write(index, {word[4][6:0], word[3], word[2], word[1], word[0]});
      end
    end
    note($sformatf("%0d injector steps", step));
  endtask
